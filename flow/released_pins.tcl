# RELEASED PINS
# A release that takes the place of another in the chip keeps each signal pin
# of the released layout, with its layer, box and status.
set tech [[ord::get_db] getTech]
set channel [open $::env(RELEASED_PINS)]
set released 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name status layer x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  require {$bterm ne "NULL"} "released pin $name is not a port"
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  # The database calls the DEF's FIXED status FIRM.
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  incr released
}
close $channel
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
require {$released == $signal_ports} "$released released pins for $signal_ports signal ports"
puts "pins: $released at their released places"
