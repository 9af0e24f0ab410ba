# Worst setup and hold slack at every port of a final database, with one corner and its parasitics
# loaded and the SDC read after them, as sign-off times the block. The SDC is LB_PORTS_SDC: the
# project's constraints or a view's stand-alone SDC. One line per port in LB_PORTS_OUT:
# direction, port, setup slack, hold slack in ns, '-' where no path is timed.
set corner $::env(CORNERS)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(LB_VIEW_ODB)
read_spef -corner $corner $::env(LB_VIEW_STEM)_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(LB_PORTS_SDC)

set out [open $::env(LB_PORTS_OUT) w]
foreach direction {in out} {
    set names {}
    foreach port [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] {
        lappend names [get_full_name $port]
    }
    foreach port [lsort $names] {
        set row "$direction $port"
        foreach delay {max min} {
            set side [expr {$direction eq "in" ? "-from" : "-to"}]
            set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
            if {[llength $paths] == 0} {
                append row " -"
            } else {
                append row [format " %.4f" [expr {1e9 * [[lindex $paths 0] slack]}]]
            }
        }
        puts $out $row
    }
}
close $out
