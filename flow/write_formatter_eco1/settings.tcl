# FUNCTIONAL ECO
# New flip-flops by name, and the chains of their clock tree that they may join
set eco_scan_groups {
  u_underflow_flags.* {24}
  u_host_interface.* {20 21}
}
# The cells' fanout limit, which binds the clock leaves too
set eco_fanout_limit 8
# Passes that move each new cell towards the nets that it joins
set eco_place_passes 6
# Buffer that takes the new loads of a released gate
set eco_isolation_cell sg13g2_buf_2
# Names of the cells and nets that the stage adds
set eco_prefix eco1_
# Cells that pass a value on unchanged or inverted, with their pins
set eco_repeater_cells {
  sg13g2_buf_* A X 0
  sg13g2_dlygate* A X 0
  sg13g2_inv_* A Y 1
}
# Setup margin of the new paths at the slow corner, as the released spine kept at sign-off
set eco_new_path_margin 0.6
