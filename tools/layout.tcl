# Options of the layout tool (laypnr) beyond OpenROAD's commands. The flow's
# scripts call these procedures, so a change of tool touches only this file.

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
proc clock_tree_limits {} {
    list -max_skew $::env(CTS_MAX_SKEW)
}
