set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(DATABASE)
if {[[ord::get_db_block] getName] ne $level} {
  error "$::env(DATABASE) holds [[ord::get_db_block] getName], not $level"
}

# Estimates come from the placement and the kit's layer resistance and
# capacitance, and serve both corners until the routed extraction exists.
source $::env(RC_SETTINGS)
estimate_parasitics -placement -spef_file [file join $out_dir $level.spef]
write_verilog [file join $out_dir $level.v]
