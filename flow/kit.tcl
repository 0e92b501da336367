# Plain flip-flops and the scan flip-flops that replace them, pin for pin.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_output_pin Q

# Cells that a clock passes through on its way to the flip-flops, with the
# pins it enters and leaves by and whether it inverts.
set clock_path_cells {
  sg13g2_buf_* A X 0
  sg13g2_inv_* A Y 1
  sg13g2_slgcp_* CLK GCLK 0
  sg13g2_lgcp_* CLK GCLK 0
}

# Lockup latch (cell, data, active-low enable, output, reset) and tie-high cell.
set lockup_cell_pins {sg13g2_dllrq_1 D GATE_N Q RESET_B}
set tie_high_cell {sg13g2_tiehi L_HI}

# Output pins of the kit's cells, which a DEF does not mark.
set cell_output_pins {X Y Q Q_N GCLK L_HI L_LO}
