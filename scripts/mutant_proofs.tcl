# usage: yosys -c scripts/mutant_proofs.tcl -- NUMBER ?CHANGE?
# CHANGE is a Tcl file that alters the mutation before it is applied (tests/cases/mutant_*_bad.tcl)

proc fail {message} {
    puts "FAIL mutant $::number: $message"
    exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
set number [lindex $argv 0]
set change [lindex $argv 1]
cd $root

# surviving mutants of the sign-off, each a cell found by type, source line and the signal on one pin
set mutants {
    94 {
        type $mux source rtl/lb_setup.v:432.* port S reads {\u_setup.stage_two} hold {\u_setup.carry_negative}
        bit 0 value 1 probe 1 induction 1
        blacklist {u_setup.carry_negative u_setup.setup_carry_negative setup_carry_negative
                   u_walker.setup_carry_negative u_walker.entry_carry u_setup.u_probe.carry_negative}
    }
}
if {![dict exists $mutants $number]} {
    fail "no such mutant, expected one of [dict keys $mutants]"
}
set mutant [dict get $mutants $number]
set work [file join $root build mutants $number]
if {$change ne ""} {
    if {![file readable $change]} {
        fail "$change is missing"
    }
    source $change
    set work [file join $root build mutants [file rootname [file tail $change]]]
}
file mkdir $work

# design read as the sign-off reads it
set pdk [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set libraries [list \
    $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
    $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
set channel [open design.json]
set sources [lmap file [regexp -all -inline {"rtl/[^"]+\.v"} [read $channel]] {string trim $file \"}]
close $channel
if {[dict get $mutant probe]} {
    lappend sources tb/lb_setup_probe.sv
}
foreach file [concat $libraries $sources] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

yosys read_liberty -lib {*}$libraries
yosys read_slang --top lobster_bin -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing \
    --ignore-assertions --unroll-limit 100000 -Itb -Irtl -I. {*}$sources
yosys setattr -unset keep_hierarchy -unset keep
yosys setattr -mod -unset keep_hierarchy -unset keep
yosys proc
yosys flatten
yosys setattr -set keep 1 w:u_setup.u_probe.*
yosys chformal -remove
yosys delete t:\$print t:\$scopeinfo
yosys tribuf
yosys opt_expr -mux_undef -mux_bool
yosys opt_clean
yosys opt_reduce -fine
yosys wreduce
yosys opt_expr -mux_undef -mux_bool
yosys opt_clean
yosys wreduce
yosys opt_clean

# mutated cell
set text_file [file join $work candidates.txt]
yosys tee -q -o $text_file dump t:[dict get $mutant type] a:src=[dict get $mutant source] %i
set channel [open $text_file]
set cells {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*cell \S+ (\S+)} $line -> name]} {
        set pins {}
    }
    if {[regexp {^\s*connect \\(\S+) (.+)$} $line -> pin signal]} {
        dict set pins $pin $signal
    }
    if {[regexp {^\s*parameter \\(\S+) (\S+)$} $line -> parameter setting]} {
        dict set pins $parameter $setting
    }
    if {[regexp {^\s*end$} $line]} {
        dict set cells $name $pins
    }
}
close $channel

set port [dict get $mutant port]
set found {}
dict for {name pins} $cells {
    if {![dict exists $pins $port] || [dict get $pins $port] ne [dict get $mutant reads]} {
        continue
    }
    if {[dict exists $mutant hold] && [dict get $pins A] ne [dict get $mutant hold]} {
        continue
    }
    lappend found $name
}
if {[llength $found] != 1} {
    fail "expected one [dict get $mutant type] cell reading [dict get $mutant reads] on $port, found [llength $found]"
}
set cell [lindex $found 0]
set pins [dict get $cells $cell]
set width [expr {[dict exists $pins ${port}_WIDTH] ? [dict get $pins ${port}_WIDTH] : 1}]
set bit [dict get $mutant bit]
puts "mutant $number: cell $cell, pin $port bit $bit of $width ([dict get $mutant reads]) stuck at [dict get $mutant value]"

# a signal as yosys commands take it, parts joined by commas from the most significant
proc command_signal {signal} {
    set signal [string trim $signal "{} "]
    regsub -all { \[} $signal {[} signal
    regsub -all {\\} $signal {} signal
    return [join $signal ,]
}

# The probe compares the stage-3 carry with the value that its enable selects. It is wired
# to the mux input here because that value exists only inside the netlist.
if {[dict get $mutant probe]} {
    yosys cd lobster_bin
    yosys connect -set u_setup.u_probe.carry_negative_next [command_signal [dict get $pins B]]
    yosys cd
}

# mutant copy
yosys copy lobster_bin gate
yosys rename lobster_bin gold
yosys cd gate
yosys add -wire mutant_pin $width
yosys connect -set mutant_pin [command_signal [dict get $mutant reads]]
set pin {}
if {$bit < $width - 1} {
    lappend pin "mutant_pin\[[expr {$width - 1}]:[expr {$bit + 1}]\]"
}
lappend pin "1'b[dict get $mutant value]"
if {$bit > 0} {
    lappend pin "mutant_pin\[[expr {$bit - 1}]:0\]"
}
yosys connect -port $cell $port [join $pin ,]
yosys cd
yosys tee -q -o [file join $work mutated_cell.txt] dump gate/$cell

# The original loads the carry only with stage_two, so the claim that it matches the selected
# value is made for the mutant alone, against a constant zero in the original.
if {[dict get $mutant probe]} {
    yosys cd gold
    yosys connect -set u_setup.u_probe.carry_negative_stale 3'b000
    yosys cd
}

# equivalence
yosys memory_collect
yosys memory_map
yosys async2sync
yosys opt_clean
set blacklist [file join $work blacklist.txt]
set channel [open $blacklist w]
puts $channel [join [dict get $mutant blacklist] \n]
close $channel
yosys equiv_make -blacklist $blacklist gold gate equiv
yosys hierarchy -top equiv

# Logic that is alike in both copies is merged, so only points that differ in structure reach
# the solver. The points are kept first because opt_clean drops those that nothing reads.
yosys setattr -set keep 1 t:\$equiv
yosys opt_merge
yosys opt_clean
yosys tee -q -o [file join $work merged.txt] equiv_status
yosys equiv_simple
yosys tee -q -o [file join $work simple.txt] equiv_status

# Cells of the kit have no SAT model. Leaving them out of the induction only frees their
# outputs, which can make the proof fail but never pass wrongly.
if {[dict get $mutant induction]} {
    yosys equiv_induct -seq 1 * t:sg13g2_* %d t:RM_IHPSG13_* %d
}

set status_file [file join $work status.txt]
yosys tee -q -o $status_file equiv_status
set channel [open $status_file]
set status [read $channel]
close $channel
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
    fail "no equivalence status in $status_file"
}
if {$unproven > 0 || $proven == 0} {
    set first none
    regexp {Unproven \$equiv \S+: (\S+)} $status -> first
    fail "$unproven of [expr {$proven + $unproven}] equivalence points unproven, the first $first"
}
yosys equiv_status -assert
puts "pass mutant $number: equivalent to the design, $proven equivalence points proven"
