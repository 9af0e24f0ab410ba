# The clock tree builder of this OpenROAD gives the upper half of every tree a non-default rule
# (359 nets in the release run R1). When global routing overflows, this router drops the rule of one
# such net at a time and starts its 30 overflow rounds again after each, so a few overflowing edges
# in the macro channels turned global routing of P13 and R1 into hours of restarts. The rules are
# dropped here, before global routing, so the clock nets route at the default width and spacing,
# as the rest of the design does, the designed upper levels of the tree (flow/clock_tree.tcl) among
# them.
set block [ord::get_db_block]

# The layer reserves of flow/routing.tcl are stored in the database at the floorplan, so they are
# set again here: a change to them then takes effect from global routing on.
source $::env(FASTROUTE_TCL)

set cleared 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 940 "non-default routing rules dropped from $cleared clock nets"
