# tree limits in the library's time unit
# without -max_skew the tree builder spends skew on timing
proc tree_limits {skew slew} {
    list -max_skew $skew -max_slew $slew
}
