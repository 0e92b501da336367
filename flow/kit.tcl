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
  sg13g2_dlygate* A X 0
  sg13g2_inv_* A Y 1
  sg13g2_slgcp_* CLK GCLK 0
  sg13g2_lgcp_* CLK GCLK 0
}

set clock_gate_cells sg13g2_*lgcp_*
set clock_gate_clock_pin CLK
set clock_gate_output_pin GCLK

# Buffers and inverters that repair puts on a wire, with their pins
set repeater_cells {
  sg13g2_buf_* A X 0
  sg13g2_inv_* A Y 1
}

# Constant drivers
set tie_masters {sg13g2_tiehi sg13g2_tielo}

# Output pins of the kit's cells, which a DEF does not mark.
set cell_output_pins {X Y Q Q_N GCLK L_HI L_LO}

# Fill without decap, whose layout breaks the Metal1 spacing rule beside some
# cells, and the antenna diode.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_cells sg13g2_fill_*
set antenna_cell {sg13g2_antennanp A}

# Capacitance of routed wires at each corner against the kit's nominal
# extraction rules, as far apart as the kit's other rule sets
set spef_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
