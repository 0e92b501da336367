source flow/write_formatter/clock_tree.tcl

# PARTITION PIN LEAVES
# The tree builder gave one copy's wclk pin a weaker leaf than the others (a
# buf_4, 40 ps later at the slow corner), and in scan shift that partition's
# write tree then trailed its host tree. Every leaf that drives a partition's
# clock pin takes one cell and is kept from repair, so all copies see both
# clocks alike.
foreach name $partitions {
  set inst [$block findInst $name]
  foreach pin {host_clk wclk} {
    set leaf ""
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    require {$leaf ne ""} "no driver on $name/$pin"
    if {[[$leaf getMaster] getName] ne $partition_leaf_cell} {
      puts "leaves: [$leaf getName] at $name/$pin from [[$leaf getMaster] getName] to $partition_leaf_cell"
      $leaf swapMaster [$db findMaster $partition_leaf_cell]
    }
    $leaf setDoNotTouch 1
  }
}
detailed_placement
