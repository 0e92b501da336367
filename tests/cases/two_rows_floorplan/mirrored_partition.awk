# u_partition_2 mirrored about the y axis (MY), and phy3_slot[0] moved to the
# west edge at its own height
/^COMPONENTS /, /^END COMPONENTS/ {
  if ($2 == "u_partition_2") {
    sub(/ N ;$/, " FN ;")
  }
}

/^PINS /, /^END PINS/ {
  if ($1 == "-") {
    moving = ($2 == "phy3_slot[0]")
  }
  if (moving && $0 ~ /(PLACED|FIXED) \(/ && match($0, /\( -?[0-9]+ /)) {
    $0 = substr($0, 1, RSTART - 1) "( 360 " substr($0, RSTART + RLENGTH)
    moving = 0
  }
}

{ print }
