set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(DATABASE) holds [$block getName], not $level"
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A routed database is extracted with the kit's rules, a placed one is
# estimated from its placement. Both give one set of parasitics, which then
# serves the slow and the fast corner alike.
set spef [file join $out_dir $level.spef]
if {$routed} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
} else {
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement -spef_file $spef
}
write_verilog [file join $out_dir $level.v]
puts "parasitics of $level: [expr {$routed ? {extracted} : {estimated}}], $spef"
