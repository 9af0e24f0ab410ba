# Routed repair in rounds. Each round times the routed database on its extracted parasitics,
# repairs it, legalises the new and resized cells among locked ones and routes again only the nets
# whose pins changed or moved. It runs ahead of the filler cells.
#
# Earlier forms of this stage, and what they gave:
# - R1: repair, a free detailed placement, then an incremental route of the 4,653 touched nets;
#   the incremental global route ran for more than two hours in its maze rounds without ending.
# - R2 to R6: every signal wire taken out and the design routed again. The repair judged its nets
#   by their placement estimate and the new route changed every net, so the two parted: R6's repair
#   ended at -0.054 ns by its estimate and sign-off read -0.981 ns.
# - R7 and R8: rounds as below, but a net of a resized cell kept its placement estimate for the rest
#   of the round. Measured on R8's final database against sign-off's extraction, the estimate is
#   right on average (extracted/estimated wire capacitance 1.02 over 1,663 sampled nets, median
#   1.09) but not on nets that the router took round a detour: the net that _222692_ (a22oi_1)
#   drives on R8's worst path reads 98.6 fF extracted and 39.3 fF estimated. Resizing a cell on it
#   swapped the first for the second, so the repair judged the path met (+0.053 ns) and sign-off
#   read -0.2235 ns. Now each pass of the repair is followed by a re-annotation: every net whose
#   pins are those of the last extraction takes its extracted parasitics again, and only nets with
#   new or changed pins are estimated.
set ::eco_block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LB_SDC_FILE)

# Each chain ends on a scan_out buffer that is not to be touched. With scan_mode free, repair_design
# stopped with RSZ-3006 when it would buffer in front of one (R15, scan_out_gated_3), so the nets
# between the chains' gates and those buffers stay as built; the gates may still be resized.
set scan_out_nets [get_nets -quiet scan_out_gated_*]
if {[llength $scan_out_nets]} {
    set_dont_touch $scan_out_nets
}


# Nets that a round changes are estimated from their placement and every other net keeps its
# extracted parasitics. Without an estimate the resizer gives a changed net no wire (EST-0027).
estimate_parasitics -placement

# extraction in a session of its own, capacitance scaled as sign-off scales it
proc eco_parasitics {stage} {
    set ::env(LB_EXTRACT_ODB) $::env(RESULTS_DIR)/5_2_eco_$stage.odb
    set ::env(LB_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_2_eco_$stage.spef
    write_db $::env(LB_EXTRACT_ODB)
    exec openroad -no_splash -no_init -threads 1 -exit $::env(LB_FLOW_DIR)/extract.tcl \
        >& $::env(LOG_DIR)/5_2_eco_extract_$stage.log
    set source [open $::env(LB_EXTRACT_SPEF)]
    set text [read $source]
    close $source
    # the extraction by net, for the re-annotation after each repair pass
    set start [string first "\n*D_NET " $text]
    if {$start < 0} {
        utl::error FLW 950 "routed repair: no net in the extraction of $stage"
    }
    set ::eco_spef_header [string range $text 0 $start]
    array unset names
    array unset ::eco_spef_index
    foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $::eco_spef_header] {
        set names($index) $name
        set ::eco_spef_index([eco_key $name]) $index
    }
    set ::eco_spef_nets [dict create]
    set position [expr {$start + 1}]
    while {$position >= 0} {
        set next [string first "\n*D_NET " $text $position]
        set chunk [string range $text $position [expr {$next < 0 ? "end" : $next}]]
        if {![regexp {^\*D_NET \*(\d+) } $chunk -> index] || ![info exists names($index)]} {
            utl::error FLW 951 "routed repair: unparsed net in the extraction of $stage"
        }
        dict set ::eco_spef_nets [eco_key $names($index)] $chunk
        set position [expr {$next < 0 ? -1 : $next + 1}]
    }
    eco_read_spef [dict values $::eco_spef_nets]
    file delete $::env(LB_EXTRACT_ODB) $::env(LB_EXTRACT_SPEF)
    # The port budgets' reference pins (at_mean_arrival) are chosen again on the extracted clock tree,
    # as sign-off chooses them. Chosen once at the stage's start, mem_ready's stood on
    # u_lane1.oq_addr[26] (2.306 ns at slow on R16's final extraction) where sign-off took
    # u_lane3.entry[0].slots[2] (2.352 ns): the repair read +0.025 ns and sign-off -0.020 ns. Read
    # again on that extraction in a scratch session, the SDC took sign-off's pin and read -0.0202 ns.
    read_sdc $::env(LB_SDC_FILE)
    eco_report "extracted, $stage"
}

# A net's name without escapes: the extraction writes u_alloc\.advanced\[10\] for the database's
# u_alloc.advanced\[10\].
proc eco_key {name} {
    string map {\\ {}} $name
}

# reads the given nets of the last extraction, capacitance scaled for each corner as sign-off scales it
proc eco_read_spef {chunks} {
    set body [join $chunks ""]
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $::env(RESULTS_DIR)/5_2_eco_$corner.spef
        set target [open $scaled w]
        puts -nonewline $target [regsub {\*C_UNIT 1 PF} $::eco_spef_header "*C_UNIT $scale PF"]
        puts -nonewline $target $body
        close $target
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}

# After a repair pass: the nets whose pins are those of the last extraction take its parasitics again
# (a resized cell keeps its name and pin names, so the nets of cells resized in place are among them),
# and nets with new or changed pins are estimated from their placement. Reading a SPEF replaces every
# net's parasitics, so the estimate comes after it.
proc eco_reannotate {} {
    set chunks {}
    set estimated {}
    set swapped 0
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set key [eco_key $name]
        if {![dict exists $::eco_spef_nets $key] || ![info exists ::eco_pins($name)]} {
            lappend estimated $name
            continue
        }
        set pins [eco_net_pins $net]
        if {$::eco_pins($name) eq $pins} {
            lappend chunks [dict get $::eco_spef_nets $key]
            continue
        }
        set chunk [eco_swapped_chunk [dict get $::eco_spef_nets $key] $::eco_pins($name) $pins]
        if {$chunk ne ""} {
            lappend chunks $chunk
            incr swapped
        } else {
            lappend estimated $name
        }
    }
    eco_read_spef $chunks
    foreach name $estimated {
        set net [get_nets -quiet $name]
        if {$net ne ""} {
            est::estimate_parasitic_net $net
        }
    }
    utl::info FLW 952 "routed repair: [llength $chunks] nets re-annotated from the extraction ($swapped of them with swapped pins), [llength $estimated] estimated"
}

# A net whose pins moved between the inputs of the same cells, by the repair's pin swaps, keeps its
# wire: its extraction is read with the pin names changed. In the trial of the passes on R8's
# database, the net that _222692_ drives across lane 0's block0 SRAM (98.6 fF extracted, 39.3 fF
# estimated, since the estimate does not see the macro it routes round) lost its extraction when
# the load's inputs were swapped, and the path read +0.043 ns where the next extraction read
# -0.184 ns. Returns nothing where the cells differ or a cell meets the net on two pins.
proc eco_swapped_chunk {chunk before after} {
    if {[llength $before] != [llength $after]} {
        return ""
    }
    foreach list [list $before $after] side {before after} {
        set map($side) [dict create]
        foreach pin $list {
            set slash [string last / $pin]
            set owner [expr {$slash < 0 ? "port $pin" : [string range $pin 0 [expr {$slash - 1}]]}]
            if {[dict exists $map($side) $owner]} {
                return ""
            }
            dict set map($side) $owner [string range $pin [expr {$slash + 1}] end]
        }
    }
    if {[lsort [dict keys $map(before)]] ne [lsort [dict keys $map(after)]]} {
        return ""
    }
    dict for {owner pin} $map(before) {
        set now [dict get $map(after) $owner]
        if {$now eq $pin} {
            continue
        }
        if {![regexp {^\w+$} $pin] || ![regexp {^\w+$} $now] || ![info exists ::eco_spef_index([eco_key $owner])]} {
            return ""
        }
        set index $::eco_spef_index([eco_key $owner])
        regsub -all "\\*${index}:${pin}(?=\\s)" $chunk "*${index}:${now}" chunk
    }
    return $chunk
}

proc eco_report {title} {
    puts "routed timing, $title:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 2
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Drivers over the cells' fanout limit of 8, on every net, clocks too, as sign-off counts them:
# antenna diodes add capacitance but are not loads. The timer counts the diodes, so a clock buffer
# with 8 loads and 17 diodes (R13) stood as a violation that no repair could remove.
proc eco_fanout_violations {} {
    set count 0
    foreach net [$::eco_block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* [$master getName]]} {
                continue
            }
            incr loads
        }
        if {$loads > 8} {
            incr count
        }
    }
    return $count
}

# Slew, capacitance and fanout as sign-off counts them: each pin against its Liberty limit (the SDC
# sets none), and fanout with antenna diodes aside.
proc eco_clean {} {
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [eco_fanout_violations]}]
    expr {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0 && $violations == 0}
}

# The slow corner's Liberty capacitance limit of each cell's outputs, for the margin below.
if {![info exists ::env(SLOW_LIB_FILES)]} {
    utl::error FLW 965 "routed repair: SLOW_LIB_FILES is not set, so the capacitance limits cannot be read"
}
set ::eco_cap_limit [dict create]
foreach lib_file $::env(SLOW_LIB_FILES) {
    set channel [open $lib_file]
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            continue
        }
        if {$cell ne "" && ![dict exists $::eco_cap_limit $cell] \
                && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
            dict set ::eco_cap_limit $cell $limit
        }
    }
    close $channel
}
if {![dict exists $::eco_cap_limit sg13g2_inv_1]} {
    utl::error FLW 966 "routed repair: no capacitance limit read for sg13g2_inv_1 from SLOW_LIB_FILES"
}

# Cell outputs over 98% of their Liberty limit on nets that the repair may change (not the dont_touch
# nets into the scan_out buffers). Sign-off read 300.8 fF at an output with a 300 fF limit that this
# stage's extraction held under it (R14), so a round is judged with this margin. Every limit is
# 300 fF or more, so the timer's report at a design limit of 294 fF lists every such pin.
proc eco_margin_pins {} {
    set_max_capacitance 0.294 [current_design]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -digits 4
    set text [sta::redirect_string_end]
    set_max_capacitance 10.0 [current_design]
    set pins {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> name cap]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[dict exists $::eco_cap_limit $master] && $cap > 0.98 * [dict get $::eco_cap_limit $master]} {
            lappend pins $name
        }
    }
    return $pins
}

# Drive for a weak output pin: a 1x or 2x buffer is raised to 4x in place (returns raised), and any
# other cell gets a sg13g2_buf_4 beside it that takes all its loads (returns inserted); a net to a
# port is left (returns none).
proc eco_give_drive {pin buffer_name net_name} {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        return raised
    }
    set sta_net [get_nets -of_objects $pin]
    set loads {}
    foreach load [get_pins -quiet -of_objects $sta_net] {
        if {$load ne $pin} {
            lappend loads $load
        }
    }
    if {![llength $loads] || [llength [get_ports -quiet -of_objects $sta_net]]} {
        return none
    }
    set box [$iterm getBBox]
    set dbu [$::eco_block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name $buffer_name -net_name $net_name
    return inserted
}

# Drive for the outputs within the margin: a 1x or 2x buffer is raised to 4x in place, and any other
# cell gets a 4x buffer beside it that takes its loads, so that the long wire hangs on a 1.2 pF limit.
# A buffer at the loads would leave the driver its wire (in R16's second try, at a flat 294 fF, the
# same drivers took a new one in every pass). Each net is treated once.
set ::eco_cap_driven [dict create]
proc eco_cap_drivers {round pass} {
    set raised 0
    set inserted 0
    foreach name [eco_margin_pins] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {[dict exists $::eco_cap_driven [$net getName]]} {
            continue
        }
        dict set ::eco_cap_driven [$net getName] 1
        set next [expr {$inserted + 1}]
        switch [eco_give_drive $pin cap_drive_${round}_${pass}_$next cap_drive_net_${round}_${pass}_$next] {
            raised {incr raised}
            inserted {incr inserted}
        }
    }
    utl::info FLW 967 "routed repair, round $round, pass $pass: $raised buffers raised to 4x and $inserted 4x buffers put beside drivers within 2% of their capacitance limit"
}

# Output pins over a capacitance limit, from the timer's report with the design's limit set to it
# for the report alone, and on nets that the repair may change.
proc eco_cap_pins {cap_limit} {
    set_max_capacitance $cap_limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -digits 4
    set text [sta::redirect_string_end]
    set_max_capacitance 10.0 [current_design]
    set pins {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] == 1} {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
                continue
            }
        }
        lappend pins $name
    }
    return $pins
}


# A buffer at the loads of each net over its capacitance limit. repair_design leaves such a net where
# it can neither resize the driver within its footprint nor find a buffer place on its estimate: in
# R8 and in the trial of these passes on R8's database, u_lane1.block2_address[1]$_DFFE_PP_/Q drove
# 0.32 pF to two loads about 550 um away, and each pass reported the violation and inserted nothing.
# Standing at the loads' centre, the buffer takes the short wires, and the driver the long one.
proc eco_cap_buffers {round pass} {
    set dbu [$::eco_block getDbUnitsPerMicron]
    set inserted 0
    foreach name [eco_cap_pins 10.0] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} {
            utl::warn FLW 953 "routed repair: capacitance violation on $name left to the repair"
            continue
        }
        set loads {}
        set sx 0.0
        set sy 0.0
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $load direction] ne "input"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $load]
            if {$iterm eq "NULL"} {
                set loads {}
                break
            }
            set box [$iterm getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
            lappend loads $load
        }
        if {![llength $loads]} {
            utl::warn FLW 955 "routed repair: capacitance violation on $name, a net to a port, left to the repair"
            continue
        }
        incr inserted
        set x [expr {$sx / [llength $loads] / $dbu}]
        set y [expr {$sy / [llength $loads] / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
            -buffer_name cap_buffer_${round}_${pass}_$inserted -net_name cap_net_${round}_${pass}_$inserted
    }
    utl::info FLW 954 "routed repair, round $round, pass $pass: $inserted buffers at the loads of nets over their capacitance limit"
}

# Drive on the failing paths. Where a stage of a failing path drives a long wire weakly (over 0.35 ns
# of slew into 40 fF or more), a 1x or 2x buffer is raised to 4x in place, and any other cell gets a
# 4x buffer beside it that takes its loads. The resizer cannot be left to it: a net whose cell it
# resizes loses its extraction for the placement estimate, which does not see a macro that the route
# goes round. On R8's worst path _222692_ (a22oi_1, no larger size) drove 104 fF across lane 0's
# block0 SRAM at 1.36 ns of slew, estimated at 39 fF; in the trial of the passes on R8's database
# every pass sized a cell on the path, read +0.05 ns, and the re-annotation read -0.19 ns again.
# Each net is treated once.
set ::eco_driven [dict create]
proc eco_drive_buffers {round pass} {
    set corner [sta::find_scene slow]
    set raised 0
    set inserted 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
            -slack_max 0.0] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set name [$net getName]
            if {[$net getSigType] ne "SIGNAL" || [dict exists $::eco_driven $name]} {
                continue
            }
            set sta_net [get_nets -of_objects $pin]
            if {[get_property $pin slew_max] < 0.35 || [$sta_net capacitance $corner max] < 40e-15} {
                continue
            }
            dict set ::eco_driven $name 1
            set next [expr {$inserted + 1}]
            switch [eco_give_drive $pin drive_buffer_${round}_${pass}_$next drive_net_${round}_${pass}_$next] {
                raised {incr raised}
                inserted {incr inserted}
            }
        }
    }
    utl::info FLW 956 "routed repair, round $round, pass $pass: $raised buffers raised to 4x and $inserted 4x buffers put beside weak drivers on failing paths"
}

# Hold delay stands at the sink. The repair puts its buffers at the driver, where in R6 they drove
# the long wire (hold55191/X at 410.8 fF, 16 pins over 300 fF); moved beside their loads they drive a
# short one, and the driver the wire it drove before. Each pass moves the round's new hold buffers
# again, to the same place unless their loads changed.
proc eco_move_hold_buffers {round} {
    set moved 0
    foreach inst [$::eco_block getInsts] {
        if {[info exists ::eco_before([$inst getName])] || ![string match hold* [$inst getName]]} {
            continue
        }
        set sx 0
        set sy 0
        set count 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                set box [$load getBBox]
                incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sx / $count}] [expr {$sy / $count}]
            incr moved
        }
    }
    utl::info FLW 947 "routed repair, round $round: $moved hold buffers moved to their loads"
}

# repair_design, except that RSZ-0074 (no global route reaching every pin of a net, met once in R16
# at the repair after a hold buffer had been moved to its loads) skips the call with a warning: the
# pass's re-annotation extracts every changed net, and the next pass or round repairs what it shows.
# Any other error stops the stage.
proc eco_repair_design {design_args} {
    if {[catch {repair_design {*}$design_args} message options]} {
        if {![string match "*RSZ-0074*" $message] && ![string match "*RSZ-0074*" [dict get $options -errorinfo]]} {
            return -options $options $message
        }
        utl::warn FLW 963 "routed repair: repair_design skipped: $message"
    }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
# Up to LB_ECO_ROUNDS rounds, and up to two more while the extraction still shows a violation: in
# R13 the last round's antenna diodes took a scan_en tree net to 426.9 fF after the round's last
# timing pass, and the flow went on to sign-off with it.
set rounds [expr {[info exists ::env(LB_ECO_ROUNDS)] ? $::env(LB_ECO_ROUNDS) : 3}]
set rounds [expr {$rounds + ([info exists ::env(LB_ECO_EXTRA_ROUNDS)] ? $::env(LB_ECO_EXTRA_ROUNDS) : 2)}]
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

for {set round 1} {$round <= $rounds} {incr round} {
    eco_parasitics round$round
    # A round is judged as sign-off judges the design, and with every cell output 2% under its
    # capacitance limit (eco_margin_pins).
    set margin_pins [llength [eco_margin_pins]]
    utl::info FLW 964 "routed repair, round $round: $margin_pins cell outputs within 2% of their capacitance limit or over it"
    if {[eco_clean] && !$margin_pins} {
        utl::info FLW 946 "routed repair: round $round found nothing to repair"
        break
    }

    # each instance's master and place, and each net's pins, before the repair
    array unset ::eco_before
    array unset ::eco_pins
    foreach inst [$::eco_block getInsts] {
        set ::eco_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [$::eco_block getNets] {
        if {![$net isSpecial]} {
            set ::eco_pins([$net getName]) [eco_net_pins $net]
        }
    }

    if {$round == 1} {
        source $::env(LB_FLOW_DIR)/channel_buffers.tcl
    }
    source $::env(LB_FLOW_DIR)/sram_pin_buffers.tcl

    # Small margins, since the nets that a pass changes are estimated until the re-annotation: slew
    # 10% and capacitance 10% for their routes, setup 0.05 ns and hold 0.08 ns. In R7 hold repaired
    # to +0.030 ns by the estimate read -0.050 ns once extracted. Buffers are not removed, so that
    # the cells of the routed database stay where they are. Each pass ends with the re-annotation,
    # and the next pass repairs what that shows; the passes stop when it shows nothing to repair.
    set design_args {-slew_margin 10 -cap_margin 10 -match_cell_footprint}
    set timing_args [list -match_cell_footprint -repair_tns 100]
    set passes [expr {[info exists ::env(LB_ECO_PASSES)] ? $::env(LB_ECO_PASSES) : 4}]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        eco_cap_buffers $round $pass
        eco_cap_drivers $round $pass
        eco_drive_buffers $round $pass
        eco_repair_design $design_args
        # The flow holds scan_mode low, where some of the test logic is constant and its fanout goes
        # unchecked; sign-off's shift mode found a NAND2 with 13 loads (fanout limit 8) in R3 and R4.
        unset_case_analysis [get_ports scan_mode]
        eco_repair_design $design_args
        set_case_analysis 0 [get_ports scan_mode]
        repair_timing {*}$timing_args -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer" -skip_buffer_removal
        repair_timing {*}$timing_args -hold -hold_margin 0.08 -setup_margin 0.0
        eco_move_hold_buffers $round
        eco_repair_design $design_args
        eco_report "round $round, pass $pass, repaired, changed nets estimated"
        eco_reannotate
        eco_report "round $round, pass $pass, re-annotated"
        if {[eco_clean] && ![llength [eco_margin_pins]]} {
            break
        }
    }

    # Cells that the repair left as they were are locked while the new and resized ones are legalised,
    # except those that a new or resized cell now overlaps, which may make room for it. With every
    # unchanged cell locked, a resized flip-flop was left overlapping the tie cell beside it (DPL-0033
    # on R2's database); freeing every cell within 4 um of a change freed 8,153 cells, and the moves
    # put 6,564 nets into the incremental route.
    set bin 10.0
    set dbu [$::eco_block getDbUnitsPerMicron]
    set margin [expr {int(0.5 * $dbu)}]
    set changed {}
    set bins {}
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {![info exists ::eco_before($name)] || [lindex $::eco_before($name) 0] ne [[$inst getMaster] getName]} {
            dict set changed $name $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            set box [$inst getBBox]
            for {set x [expr {int([$box xMin] / $dbu / $bin)}]} {$x <= int([$box xMax] / $dbu / $bin)} {incr x} {
                dict lappend bins "$x,[expr {int([$box yMin] / $dbu / $bin)}]" $inst
            }
        }
    }
    set free {}
    foreach inst [dict values $changed] {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $margin}]
        set x2 [expr {[$box xMax] + $margin}]
        set y1 [expr {[$box yMin] - $margin}]
        set y2 [expr {[$box yMax] + $margin}]
        for {set x [expr {int($x1 / $dbu / $bin)}]} {$x <= int($x2 / $dbu / $bin)} {incr x} {
            for {set y [expr {int($y1 / $dbu / $bin)}]} {$y <= int($y2 / $dbu / $bin)} {incr y} {
                if {![dict exists $bins "$x,$y"]} {
                    continue
                }
                foreach other [dict get $bins "$x,$y"] {
                    set obox [$other getBBox]
                    if {[$obox xMin] < $x2 && [$obox xMax] > $x1 && [$obox yMin] < $y2 && [$obox yMax] > $y1} {
                        dict set free [$other getName] 1
                    }
                }
            }
        }
    }
    set locked {}
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed $name] || [dict exists $free $name]} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    utl::info FLW 943 "routed repair, round $round: [dict size $changed] new or resized cells placed with [dict size $free] unchanged cells that they overlap; [llength $locked] locked"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # nets whose pins changed, or that reach a new, moved or resized cell
    set touched {}
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[info exists ::eco_before($name)] && $::eco_before($name) eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$::eco_block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && ![dict exists $touched $name]
                && (![info exists ::eco_pins($name)] || $::eco_pins($name) ne [eco_net_pins $net])} {
            dict set touched $name $net
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 941 "routed repair, round $round: [dict size $touched] nets routed again"

    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
    detailed_route {*}$route_args
    for {set antenna_round 0} {$antenna_round < 3 && [check_antennas]} {incr antenna_round} {
        repair_antennas -allow_congestion
        detailed_route {*}$route_args
    }
    if {$round < $rounds} {
        global_route -start_incremental -allow_congestion
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
# the last round's estimate against the extraction that sign-off makes of the same wires
if {![info exists ::env(LB_ECO_FINAL_EXTRACT)] || $::env(LB_ECO_FINAL_EXTRACT)} {
    eco_parasitics final
    # a violation left here fails sign-off, so it stops the flow
    set margin_pins [eco_margin_pins]
    if {[llength $margin_pins]} {
        utl::warn FLW 968 "routed repair: [llength $margin_pins] cell outputs within 2% of their capacitance limit or over it at the end: [lrange $margin_pins 0 9]"
    }
    if {![eco_clean]} {
        utl::error FLW 958 "routed repair: the final extraction still shows a setup, hold, slew, capacitance or fanout violation"
    }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
