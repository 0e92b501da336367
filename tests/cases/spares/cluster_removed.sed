/^COMPONENTS /,/^END COMPONENTS/{
/^ *- spare_c00_/d
}
/^GROUPS /,/^END GROUPS/{
s/ spare_c00_[^ ;]*//g
}
s/ ( spare_c00_[^ ]* [^ ]* )//g
