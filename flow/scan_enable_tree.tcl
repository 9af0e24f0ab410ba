# Sourced by clock_tree.tcl, whose procedures place the buffers.
#
# scan_en reaches 16,089 pins. The flow leaves its setup untimed (the shift mode times it against
# the 40 ns shift clock), so the placer's repair_design fixed its fanout by peeling off seven loads
# a buffer and passing the rest on: in R14 the worst scan flip-flop sat behind a chain of about
# 90 sg13g2_buf_1, 19.3 ns over the shift budget at slow. Here the chain is removed and the loads
# are grouped by place into a tree, at most eight loads to a buffer, as the clock nets are split.
# The port's own input buffer stays.

proc lb_ct::scan_enable_tree {limit} {
    variable block
    variable count
    set port_net [[$block findBTerm scan_en] getNet]
    set input_buffer {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [string match input* [[$iterm getInst] getName]]} {
            set input_buffer [$iterm getInst]
        }
    }
    if {$input_buffer eq ""} {
        utl::error FLW 960 "scan_en has no input buffer"
    }
    set root [[$input_buffer findITerm X] getNet]

    # the placer's buffers below the input buffer
    set chain {}
    set todo [list $root]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf_[0-9]+|dlygate\S+)$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend chain [$inst getName]
                lappend todo [[$inst findITerm X] getNet]
            }
        }
    }
    # remove_buffers with no names removes every buffer in the design
    if {[llength $chain]} {
        remove_buffers {*}$chain
    }

    # groups of at most limit loads by place, each under a buffer at its centre, level by level
    set levels 0
    set added 0
    while {1} {
        set items {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lappend items [concat [pin_point $iterm] [list $iterm]]
            }
        }
        if {[llength $items] <= $limit} {
            break
        }
        foreach group [groups_of $items $limit] {
            incr count
            lassign [centroid $group] x y
            set buffer [new_buffer "se_tree_b$count" sg13g2_buf_8 $x $y]
            set below [odb::dbNet_create $block "se_tree_n$count"]
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $below
            }
            [$buffer findITerm A] connect $root
            [$buffer findITerm X] connect $below
            incr added
        }
        incr levels
    }
    global_connect

    # the input buffer's wire to the top buffers spans the die: repair gives it repeaters and drive
    estimate_parasitics -placement
    repair_design
    utl::info FLW 961 "scan_en: [llength $chain] placed buffers removed, $added buffers in $levels levels, at most $limit loads each"
}

lb_ct::scan_enable_tree 8
