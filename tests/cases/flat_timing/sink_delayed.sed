# The clock of the first output register of every partition passes eight delay cells, about 5 ns at the slow corner.
/^ *sg13g2_sdf[a-z0-9_]* \\u_pipeline\.phy_slot\[0\]\$_DFF/,/;/{
  /\.CLK(/{
    h
    s/\.CLK([^)]*)/.CLK(delayed_clock[8])/
  }
}
/^endmodule/{
  x
  /\.CLK(/{
    s/^.*\.CLK(\([^)]*\)).*$/ wire [8:1] delayed_clock;\n sg13g2_dlygate4sd3_1 delayed_clock_1 (.A(\1), .X(delayed_clock[1]));/
    s/$/\n sg13g2_dlygate4sd3_1 delayed_clock_2 (.A(delayed_clock[1]), .X(delayed_clock[2]));/
    s/$/\n sg13g2_dlygate4sd3_1 delayed_clock_3 (.A(delayed_clock[2]), .X(delayed_clock[3]));/
    s/$/\n sg13g2_dlygate4sd3_1 delayed_clock_4 (.A(delayed_clock[3]), .X(delayed_clock[4]));/
    s/$/\n sg13g2_dlygate4sd3_1 delayed_clock_5 (.A(delayed_clock[4]), .X(delayed_clock[5]));/
    s/$/\n sg13g2_dlygate4sd3_1 delayed_clock_6 (.A(delayed_clock[5]), .X(delayed_clock[6]));/
    s/$/\n sg13g2_dlygate4sd3_1 delayed_clock_7 (.A(delayed_clock[6]), .X(delayed_clock[7]));/
    s/$/\n sg13g2_dlygate4sd3_1 delayed_clock_8 (.A(delayed_clock[7]), .X(delayed_clock[8]));/
    p
  }
  x
}
