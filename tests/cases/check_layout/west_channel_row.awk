# Adds one row at the core's west edge beside the first SRAM of a DEF read
# twice (awk -f west_channel_row.awk DEF DEF), in the channel that must keep
# no rows.
FNR == NR {
  if ($1 == "ROW" && (west == "" || $4 + 0 < west)) {
    west = $4 + 0
  }
  if (sram_y == "" && $1 == "-" && $3 ~ /^RM_IHPSG13_/) {
    sram_y = $8 + 1000
  }
  next
}
$1 == "ROW" && !done {
  print "ROW ROW_WEST_CHANNEL CoreSite " west " " sram_y " N DO 20 BY 1 STEP 480 0 ;"
  done = 1
}
{ print }
