# {PORT,CHECK {direction slack endpoint startpoint}} of the worst path from
# each input and to each output, for CHECK setup (every max path) and hold
# (every min path). Clock ports start and end no data path and are left out.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      dict set clock_ports [get_full_name $pin] 1
    }
  }
  set slacks {}
  foreach {direction option ports} [list input -from [all_inputs] output -to [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {[dict exists $clock_ports $name]} {
        continue
      }
      foreach {side check} {max setup min hold} {
        set worst {}
        foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set slack [expr {[$end slack] * 1e9}]
          if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
          }
        }
        if {[llength $worst]} {
          dict set slacks $name,$check [list $direction {*}$worst]
        }
      }
    }
  }
  return $slacks
}
