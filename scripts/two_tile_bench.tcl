#!/usr/bin/env tclsh
package require json

proc fail {message} {
    puts "two_tile_bench: FAIL: $message"
    exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
set rtl_directory [file join $root rtl]
set work [file join $root build bench_tiles2]
if {[llength $argv] % 2} {
    fail "usage: tclsh scripts/two_tile_bench.tcl ?-rtl DIRECTORY? ?-work DIRECTORY?"
}
foreach {option value} $argv {
    switch -- $option {
        -rtl {set rtl_directory [file normalize $value]}
        -work {set work [file normalize $value]}
        default {fail "usage: tclsh scripts/two_tile_bench.tcl ?-rtl DIRECTORY? ?-work DIRECTORY?"}
    }
}
set pdk [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set seeds {1 2 3}

set channel [open [file join $root design.json]]
set description [json::json2dict [read $channel]]
close $channel
set bench [dict get $description bench]
file delete -force $work
file mkdir [file join $work rtl]

# The sign-off bench builds the design at its default TILES of 4, so the top is copied here with a
# default of 2 and compiled in place of its own.
set sources {}
foreach file [dict get $description files] {
    set source [file join $rtl_directory [file tail $file]]
    if {![file readable $source]} {
        fail "$source is missing"
    }
    if {[file tail $file] eq "[dict get $description top].v"} {
        set channel [open $source]
        set text [read $channel]
        close $channel
        if {[regsub -all -line {^(\s*parameter\s+TILES\s*=\s*)4$} $text {\12} text] != 1} {
            fail "$source has no single line setting TILES to 4"
        }
        set source [file join $work rtl [file tail $file]]
        set channel [open $source w]
        puts -nonewline $channel $text
        close $channel
    }
    lappend sources $source
}
foreach file [dict get $bench files] {
    lappend sources [file join $root $file]
}

# macro and clock gate models
set stdcell [file join $pdk ihp-sg13g2 libs.ref sg13g2_stdcell verilog]
set sram [file join $pdk ihp-sg13g2 libs.ref sg13g2_sram verilog]
set models [list [file join $stdcell sg13g2_stdcell.v] [file join $stdcell sg13g2_udp.v]]
foreach name {RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v
              RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v} {
    lappend models [file join $sram $name]
}
foreach file $models {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# build with the options of the sign-off bench
set includes {}
foreach folder [dict get $bench inc] {
    lappend includes -I[file join $root $folder]
}
set log [file join $work build.log]
set command [list verilator --binary --timing --timescale [dict get $bench timescale] -Wno-fatal -Wno-lint \
    -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --top-module [dict get $bench top] --Mdir [file join $work obj] \
    -o bench -j 4 {*}$includes {*}$models {*}$sources]
if {[catch {exec {*}$command >& $log}]} {
    fail "the bench does not build with TILES of 2, see $log"
}

# one run per seed, judged as the sign-off judges a run
set period [dict get [lindex [dict get $description clocks] 0] period_ns]
set status 0
foreach seed $seeds {
    set log [file join $work run_seed$seed.log]
    catch {exec [file join $work obj bench] +verilator+seed+1 +test=screen_cover +seed=$seed \
        +period_ns=$period >& $log}
    set channel [open $log]
    set output [read $channel]
    close $channel
    set lines {}
    foreach line [split $output \n] {
        if {[string trim $line] ne "" && ![regexp {^(FIGURE |- )} $line]} {
            lappend lines [string trim $line]
        }
    }
    set latency [expr {[regexp -line {^FIGURE offscreen_vertex_to_block_cycles (\d+)} $output -> value] ? $value : "none"}]
    if {[lindex $lines end] eq "BENCH PASS" && ![regexp {BENCH FAIL|%Error|%Fatal} $output]} {
        puts "pass two_tile_bench: screen_cover seed $seed with TILES of 2, off-screen latency $latency"
    } else {
        set reason [lindex [regexp -all -inline -line {^(?:BENCH FAIL|.*%Error).*$} $output] 0]
        if {$reason eq ""} {
            set reason "last line [lindex $lines end]"
        }
        puts "FAIL two_tile_bench: screen_cover seed $seed with TILES of 2: $reason (see $log)"
        set status 1
    }
}
exit $status
