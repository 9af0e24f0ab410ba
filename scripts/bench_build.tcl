# Procedures shared by the own benches that build the testbench outside the sign-off: the build with
# the sign-off bench's Verilator options and the judgement of a run as the sign-off judges it (its
# last line BENCH PASS, with no BENCH FAIL, %Error or %Fatal). Sourced by two_tile_bench.tcl and
# fault_bench.tcl, whose fail procedure reports a failure.
package require json

proc bench_description {root} {
    set channel [open [file join $root design.json]]
    set description [json::json2dict [read $channel]]
    close $channel
    return $description
}

# Builds WORK/obj/bench from the kit's cell and SRAM models, the given RTL sources and the bench files.
proc bench_build {root description sources work what} {
    set bench [dict get $description bench]
    set pdk [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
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
    foreach file [dict get $bench files] {
        lappend sources [file join $root $file]
    }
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
        fail "the bench does not build $what, see $log"
    }
    return [file join $work obj bench]
}

# Runs the bench once with the first clock's period added last and returns {passed reason output}.
proc bench_run {binary description plusargs log} {
    set period [dict get [lindex [dict get $description clocks] 0] period_ns]
    catch {exec $binary +verilator+seed+1 {*}$plusargs +period_ns=$period >& $log}
    set channel [open $log]
    set output [read $channel]
    close $channel
    set lines {}
    foreach line [split $output \n] {
        if {[string trim $line] ne "" && ![regexp {^(FIGURE |- )} $line]} {
            lappend lines [string trim $line]
        }
    }
    if {[lindex $lines end] eq "BENCH PASS" && ![regexp {BENCH FAIL|%Error|%Fatal} $output]} {
        return [list 1 "" $output]
    }
    set reason [lindex [regexp -all -inline -line {^(?:BENCH FAIL|.*%Error|.*%Fatal).*$} $output] 0]
    if {$reason eq ""} {
        set reason "last line [lindex $lines end]"
    }
    return [list 0 $reason $output]
}
