Antennas across the partitions' edges
=====================================

Run R35 ran a stricter copy of the kit's antenna deck on the top's GDS of run R32, which equals that of
release 1.0 (R34) and holds the four partitions' layouts. The sign-off command reads the partitions
through their abstracts, which carry no antenna figures, and the kit's own deck passes a gate whose driver
only a higher metal joins. The copy drops the deck's shortcut for nets with a diode, and counts a diode
only where its area exceeds 0.16 um2::

  D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
  klayout -b -r strict.drc -rd input=final.gds -rd topcell=write_formatter -rd report=top.lyrdb

It read 8.75 million poly and 15.4 million Metal1 shapes, and 1,784 diodes, in 9 minutes on one core, and
reported no item in any rule (Ant.a to Ant.i, every metal and via layer). No net breaks the ratio of 200,
including those through the partitions' edges, where the top places a diode beside each partition input
and beside each gate that a partition drives.

The run is not part of ``make signoff``, and this copy of the deck was not tried on a layout with a known
antenna fault.
