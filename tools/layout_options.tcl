# Options of the layout tool that OpenROAD's commands do not have. The flow scripts call these
# procedures, so that only this file holds them.

# Clock tree builder: skew bound and slew target, in the library's time unit.
proc clock_tree_limits {max_skew max_slew} {
    return [list -max_skew $max_skew -max_slew $max_slew]
}
