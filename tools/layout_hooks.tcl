# What the layout scripts ask of the router beyond OpenROAD's commands.

# The tree builder takes its skew and slew limits as options of clock_tree_synthesis, in the library's time
# unit. Without a skew limit it spends skew on timing.
proc tree_limits {skew slew} {
    list -max_skew $skew -max_slew $slew
}
