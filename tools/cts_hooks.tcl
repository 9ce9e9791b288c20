# Options that only laypnr's tree builder takes, added to clock_tree_synthesis by the flow

# The tree builder spends skew on slack unless its skew is bounded, so every level's tree gets
# the bound from its settings.
set cts_tool_options [list -max_skew $cts_max_skew]

# A level's leaf slew from its settings, where it has one
if {[info exists cts_leaf_slew]} {
    lappend cts_tool_options -max_slew $cts_leaf_slew
}
