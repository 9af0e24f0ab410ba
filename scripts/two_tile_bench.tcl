#!/usr/bin/env tclsh
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root scripts bench_build.tcl]

proc fail {message} {
    puts "two_tile_bench: FAIL: $message"
    exit 1
}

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
set seeds {1 2 3}

set description [bench_description $root]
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

# build with the options of the sign-off bench
set binary [bench_build $root $description $sources $work "with TILES of 2"]

# one run per seed, judged as the sign-off judges a run
set status 0
foreach seed $seeds {
    set log [file join $work run_seed$seed.log]
    lassign [bench_run $binary $description [list +test=screen_cover +seed=$seed] $log] passed reason output
    set latency [expr {[regexp -line {^FIGURE offscreen_vertex_to_block_cycles (\d+)} $output -> value] ? $value : "none"}]
    if {$passed} {
        puts "pass two_tile_bench: screen_cover seed $seed with TILES of 2, off-screen latency $latency"
    } else {
        puts "FAIL two_tile_bench: screen_cover seed $seed with TILES of 2: $reason (see $log)"
        set status 1
    }
}
exit $status
