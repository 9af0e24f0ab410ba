# Setup repair without long buffer chains.
# repair_timing can string many rebuffer cells one after another, each driving only the next, on
# a path it then fails to close; the chains add delay and take placement space. Read on the clock
# tree database of run P10: setup repair ended at -0.945 ns and the hold repair after it left
# -1.443 ns (TNS -508 ns), with a chain of 26 rebuffer cells of 2.2 ns on the worst path. Removing
# the 60 cells in such chains and repairing setup again with sizing, pin swaps, cloning and buffer
# removal only (no new buffers) gave -0.453 ns and TNS -17.1 ns on the same database.
# remove_buffers strips every buffer of the design when it is given no names, so it is called only
# with a non-empty list.

# the output pin of a one-input buffer whose output is on a net, or "" for any other cell
proc lb_buffer_output {inst} {
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    if {$inputs != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || $output eq "" \
            || [$output getNet] eq "NULL"} {
        return ""
    }
    return $output
}

# rebuffer cells in chains of at least `shortest`, each link driving the next link alone
proc lb_buffer_chain_cells {{shortest 3}} {
    set next_of {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set output [lb_buffer_output $inst]
        if {$output eq ""} {
            continue
        }
        set net [$output getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
            set load [lindex $loads 0]
            if {[string match rebuffer* [$load getName]] && [lb_buffer_output $load] ne ""} {
                dict set next_of [$inst getName] [$load getName]
            }
        }
    }
    set heads [dict keys $next_of]
    foreach link [dict values $next_of] {
        set heads [lsearch -all -inline -not -exact $heads $link]
    }
    set names {}
    foreach head $heads {
        set chain [list $head]
        set current $head
        while {[dict exists $next_of $current]} {
            set current [dict get $next_of $current]
            lappend chain $current
        }
        if {[llength $chain] >= $shortest} {
            lappend names {*}$chain
        }
    }
    return $names
}

# setup repair, chains out, setup repair with no new buffers, hold repair, and a last setup pass
# that only sizes and swaps pins, so that it neither adds delay nor removes a hold buffer;
# parasitics is the estimate_parasitics option after the removal, or {} to keep the loaded ones
proc lb_repair_timing {parasitics} {
    repair_timing_helper -setup
    set names [lb_buffer_chain_cells]
    utl::info FLW 932 "[llength $names] rebuffer cells in chains of three or more removed"
    if {[llength $names]} {
        remove_buffers {*}$names
        # on the routed database the extracted parasitics stay, and the resizer estimates the
        # nets that it changes
        if {[llength $parasitics]} {
            estimate_parasitics {*}$parasitics
        }
        repair_timing_helper -setup -sequence "unbuffer,sizeup,swap,clone"
    }
    repair_timing_helper -hold
    repair_timing_helper -setup -sequence "sizeup,swap"
}
