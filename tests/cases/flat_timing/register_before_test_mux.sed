# The second stage of the wclk_a side's reset synchronizer takes wclk_a straight from its port, ahead of the test mux, so scan_clk never reaches it.
/^ *sg13g2_sdf[a-z0-9_]* \\u_side_a_reset_sync\.stage2_q\$_DFF/,/;/s/\.CLK([^)]*)/.CLK(wclk_a)/
