#!/usr/bin/env tclsh
# Fault bench: the testbench built on a copy of the RTL in which a sed script from tests/cases/ has
# put one fault into one file, and one bench run that must fail with a given message. It shows that
# the run holds a test for that fault. The script fails if the sed script changes nothing, if the
# bench does not build, if the run passes, or if it fails without the message.
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root scripts bench_build.tcl]

proc fail {message} {
    puts "FAIL fault_bench: $message"
    exit 1
}

set usage "usage: tclsh scripts/fault_bench.tcl -sed SCRIPT -file RTL_FILE -run PLUSARGS -expect TEXT ?-work DIRECTORY?"
array set option {-sed "" -file "" -run "" -expect "" -work ""}
if {[llength $argv] % 2} {
    fail $usage
}
foreach {name value} $argv {
    if {![info exists option($name)]} {
        fail $usage
    }
    set option($name) $value
}
foreach name {-sed -file -run -expect} {
    if {$option($name) eq ""} {
        fail $usage
    }
}
set sed [file normalize $option(-sed)]
set fault [file rootname [file tail $sed]]
set work [expr {$option(-work) eq "" ? [file join $root build fault_bench $fault] : [file normalize $option(-work)]}]

set description [bench_description $root]
file delete -force $work
file mkdir [file join $work rtl]
set sources {}
set changed 0
foreach file [dict get $description files] {
    set source [file join $root $file]
    if {![file readable $source]} {
        fail "$source is missing"
    }
    if {$file eq $option(-file)} {
        set copy [file join $work rtl [file tail $file]]
        if {[catch {exec sed -f $sed $source > $copy} message]} {
            fail "sed -f $sed on $file: $message"
        }
        if {[catch {exec cmp -s $source $copy}]} {
            set changed 1
        }
        set source $copy
    }
    lappend sources $source
}
if {!$changed} {
    fail "$option(-sed) changes nothing in $option(-file), or the file is not among the design's files"
}

set binary [bench_build $root $description $sources $work "with the fault of $option(-sed)"]
set log [file join $work run.log]
lassign [bench_run $binary $description $option(-run) $log] passed reason output
if {$passed} {
    fail "$fault: the run '$option(-run)' passes with the fault (see $log)"
}
set lines {}
foreach line [split $output \n] {
    if {[string match "BENCH FAIL*" $line] && [string first $option(-expect) $line] >= 0} {
        lappend lines $line
    }
}
if {[llength $lines] == 0} {
    fail "$fault: the run '$option(-run)' fails, but not with '$option(-expect)': $reason (see $log)"
}
puts "pass fault_bench: $fault: the run '$option(-run)' fails as it must: [lindex $lines 0]"
