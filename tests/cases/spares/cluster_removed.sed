/^COMPONENTS /,/^END COMPONENTS/{
/^ *- spare_c00_/d
}
s/ ( spare_c00_[^ ]* [^ ]* )//g
