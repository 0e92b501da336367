# The first TopMetal1 wire of a signal net moved to TopMetal2
/^NETS /, /^END NETS/ {
  if (!moved && $0 ~ /^ *(\+ ROUTED|NEW) TopMetal1 \([^)]*\) \(/) {
    sub(/TopMetal1/, "TopMetal2")
    moved = 1
  }
}

{ print }
