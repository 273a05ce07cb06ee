#!/bin/sh
# Clock tree report
# Restart under OpenROAD, which passes no arguments to its script, so they travel in the environment \
exec env REPORT_ARGS="$*" openroad -no_init -no_splash -exit -threads 4 "$0"

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(PROJECT_ROOT)]} { set ::env(PROJECT_ROOT) $root }
set usage "usage: clock_tree_report.tcl --corner ss|tt|ff --out FILE \[--db FILE\] \[--spef FILE\]\
\[--max-insertion NS\] \[--max-skew NS\] \[--extra-sdc FILE\]"

# Read the options
set options [dict create \
    db [file join $root build/flow/6_final.odb] \
    spef "" \
    max-insertion 3.5 \
    max-skew 0.6 \
    extra-sdc ""]
set arguments {}
if {[info exists ::env(REPORT_ARGS)]} { set arguments $::env(REPORT_ARGS) }
if {[llength $arguments] % 2} {
    puts "clock_tree: FAIL: $usage"
    exit 2
}
foreach {name value} $arguments {
    set key [string range $name 2 end]
    if {![string match --* $name] || $key ni {corner out db spef max-insertion max-skew extra-sdc}} {
        puts "clock_tree: FAIL: unknown option $name. $usage"
        exit 2
    }
    dict set options $key $value
}
foreach key {corner out} {
    if {![dict exists $options $key]} {
        puts "clock_tree: FAIL: --$key is missing. $usage"
        exit 2
    }
}
set corner [dict get $options corner]
set out [dict get $options out]
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
if {![dict exists $libraries $corner]} {
    puts "clock_tree: FAIL: corner $corner is not one of ss, tt, ff"
    exit 2
}
foreach key {max-insertion max-skew} {
    if {![string is double -strict [dict get $options $key]]} {
        puts "clock_tree: FAIL: --$key [dict get $options $key] is not a number"
        exit 2
    }
}
set max_insertion [dict get $options max-insertion]
set max_skew [dict get $options max-skew]

# Write the report and leave, also when an input is missing
set failures {}
set lines {}
proc finish {} {
    global failures lines out
    if {[llength $failures]} {
        lappend lines "" "Result: FAIL"
        foreach failure $failures { lappend lines "  $failure" }
    } else {
        lappend lines "" "Result: PASS"
    }
    file mkdir [file dirname $out]
    set channel [open $out w]
    puts $channel [join $lines \n]
    close $channel
    if {[llength $failures]} {
        foreach failure [lrange $failures 0 19] { puts "clock_tree: FAIL: $failure" }
        if {[llength $failures] > 20} { puts "clock_tree: FAIL: [expr {[llength $failures] - 20}] more in the report" }
        puts "clock_tree: FAIL ($out)"
        exit 1
    }
    puts "clock_tree: PASS ($out)"
    exit 0
}

# Check the inputs
set kit_dir [file join $root build/flow/kit]
if {[info exists ::env(KIT_DIR)]} { set kit_dir $::env(KIT_DIR) }
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner].lib
set sram_libs [lsort [glob -nocomplain [file join $kit_dir *_TT_1p8V_25C.lib]]]
set db [dict get $options db]
set spef [dict get $options spef]
set sdc_files [list $root/constraints/func.sdc $root/constraints/interface.sdc]
if {[dict get $options extra-sdc] ne ""} { lappend sdc_files [dict get $options extra-sdc] }
set inputs [list $cell_lib $db {*}$sdc_files]
if {$spef ne ""} { lappend inputs $spef }
foreach input $inputs {
    if {![file readable $input]} { lappend failures "missing file $input" }
}
if {[llength $sram_libs] != 2} { lappend failures "expected two SRAM Liberty views in $kit_dir, found [llength $sram_libs]" }
lappend lines "Clock tree at $corner" "" \
    "Database    [file normalize $db]" \
    "Parasitics  [expr {$spef eq "" ? "placement estimate" : [file normalize $spef]}]" ""
if {[llength $failures]} finish

# Load the design at one corner
puts "clock_tree: reading $corner Liberty and [file tail $db]"
read_liberty $cell_lib
foreach lib $sram_libs { read_liberty $lib }
read_db $db
set ::clock_tree_built 1
read_sdc [lindex $sdc_files 0]
foreach extra [lrange $sdc_files 2 end] { read_sdc $extra }
if {$spef eq ""} {
    puts "clock_tree: no SPEF given, estimating placement parasitics"
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
} else {
    puts "clock_tree: reading [file tail $spef]"
    read_spef $spef
}
set block [ord::get_db_block]

# Walk a clock network from its port through buffers, inverters and clock gates.
# Each sink is a register or SRAM clock pin, kept with its own active edge and the
# port edge that drives it. Any other load is returned as unexpected.
proc walk_clock {block port} {
    set network [list $port]
    set sinks {}
    set unexpected {}
    set depth 0
    set level [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $level]} {
        set next {}
        foreach entry $level {
            lassign $entry net inverted
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                set name "[$inst getName]/$pin"
                lappend network $name
                if {![$iterm isInputSignal] || [regexp {__diode} $master]} continue
                set output ""
                if {[regexp {__(clk)?inv|__bufinv} $master]} {
                    set output [list Y [expr {!$inverted}]]
                } elseif {[regexp {__(clk)?buf|__clkdlybuf|__dlygate} $master]} {
                    set output [list X $inverted]
                } elseif {[regexp {__s?dlclkp} $master] && $pin eq "CLK"} {
                    set output [list GCLK $inverted]
                } elseif {[regexp {^sky130_fd_sc_hd__s?e?df} $master] && $pin in {CLK CLK_N}} {
                    set edge [expr {$pin eq "CLK" ? "rise" : "fall"}]
                    lappend sinks [list $name $edge [expr {$inverted == ($edge eq "fall") ? "rise" : "fall"}] $depth]
                } elseif {[regexp {^sky130_sram_} $master] && $pin eq "clk0"} {
                    lappend sinks [list $name rise [expr {$inverted ? "fall" : "rise"}] $depth]
                } else {
                    lappend unexpected $name
                }
                if {$output ne ""} {
                    lassign $output output_pin output_inverted
                    set output_term [$inst findITerm $output_pin]
                    if {$output_term eq "NULL"} {
                        lappend unexpected "$name (no pin $output_pin on $master)"
                    } elseif {[$output_term getNet] ne "NULL"} {
                        lappend network "[$inst getName]/$output_pin"
                        lappend next [list [$output_term getNet] $output_inverted]
                    }
                }
            }
        }
        set level $next
        incr depth
        if {$depth > 64} {
            lappend unexpected "$port network deeper than 64 levels"
            break
        }
    }
    return [list $network $sinks $unexpected]
}

# Check that every clock exists and is propagated
foreach clock {core_clk fb_clk ring_clk} {
    set object [get_clocks -quiet $clock]
    if {$object eq ""} {
        lappend failures "clock $clock is not defined"
    } elseif {![$object is_propagated]} {
        lappend failures "clock $clock is ideal, not propagated"
    }
}
if {[llength $failures]} finish

# Find the core_clk sinks
puts "clock_tree: tracing core_clk, fb_clk and ring_clk from their ports"
set networks {}
foreach clock {core_clk fb_clk ring_clk} {
    lassign [walk_clock $block $clock] network sinks unexpected
    dict set networks $clock $network
    foreach name $unexpected { lappend failures "$clock reaches $name, which is neither a clock cell nor a sink" }
    if {$clock eq "core_clk"} { set core_sinks $sinks }
}
set flop_count 0
set sram_count 0
set deepest 0
foreach sink $core_sinks {
    if {[string match */clk? [lindex $sink 0]]} { incr sram_count } else { incr flop_count }
    set deepest [expr {max($deepest, [lindex $sink 3])}]
}
puts "clock_tree: core_clk has $flop_count flip-flop and $sram_count SRAM clock pins, at most $deepest cells deep"
if {![llength $core_sinks]} {
    lappend failures "no core_clk sink found"
    finish
}
if {$sram_count != 6} { lappend failures "core_clk reaches $sram_count SRAM clock pins, not the clk0 pins of six macros" }
set on_port 0
foreach sink $core_sinks { if {[lindex $sink 3] == 0} { incr on_port } }
if {$on_port} { lappend failures "core_clk has no clock tree, $on_port sinks hang on the port net" }

# Read the late arrival of each sink's active edge, less the time of the port edge that launches it
set waveform [[get_clocks core_clk] waveform]
set edge_time [dict create rise [expr {[lindex $waveform 0] * 1e9}] fall [expr {[lindex $waveform 1] * 1e9}]]
set insertions {}
set missing 0
foreach sink $core_sinks {
    lassign $sink name edge source
    set arrival [get_property [sta::find_pin $name] arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr missing
        if {$missing <= 5} { lappend failures "no core_clk arrival at $name" }
        continue
    }
    lappend insertions [list $name [expr {$arrival - [dict get $edge_time $source]}]]
}
if {$missing > 5} { lappend failures "[expr {$missing - 5}] more sinks without an arrival" }
if {![llength $insertions]} {
    lappend failures "no core_clk sink has an arrival"
    finish
}

# Sum up insertion and skew
set sorted [lsort -real -index 1 $insertions]
set earliest [lindex $sorted 0 1]
set latest [lindex $sorted end 1]
set total 0.0
foreach entry $sorted { set total [expr {$total + [lindex $entry 1]}] }
set mean [expr {$total / [llength $sorted]}]
set skew [expr {$latest - $earliest}]
lappend lines \
    "core_clk sinks: $flop_count flip-flop clock pins, $sram_count SRAM clock pins, up to $deepest clock cells deep" \
    "Late arrivals, with the constraints' derates, from the port edge to each sink's active edge" "" \
    [format "%-16s %9s %9s" Measure ns Limit] \
    [format "%-16s %9.3f %9.3f" "insertion max" $latest $max_insertion] \
    [format "%-16s %9.3f" "insertion min" $earliest] \
    [format "%-16s %9.3f" "insertion mean" $mean] \
    [format "%-16s %9.3f %9.3f" skew $skew $max_skew] "" \
    "Earliest sinks"
foreach entry [lrange $sorted 0 4] { lappend lines [format "  %9.3f  %s" [lindex $entry 1] [string map {\\ ""} [lindex $entry 0]]] }
lappend lines "Latest sinks"
foreach entry [lreverse [lrange $sorted end-4 end]] { lappend lines [format "  %9.3f  %s" [lindex $entry 1] [string map {\\ ""} [lindex $entry 0]]] }
puts [format "clock_tree: insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $earliest $latest $mean $skew]
if {$latest > $max_insertion} { lappend failures [format "core_clk insertion %.3f ns exceeds %.3f ns" $latest $max_insertion] }
if {$skew > $max_skew} { lappend failures [format "core_clk skew %.3f ns exceeds %.3f ns" $skew $max_skew] }

# Find clock-path transition limits in the constraints
set slew_limits {}
foreach file $sdc_files {
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text \n] {
        if {![regexp {^\s*set_max_transition\s(.*)} $line -> rest] || ![string match *-clock_path* $rest]} continue
        set value ""
        foreach word [regexp -all -inline {\S+} $rest] {
            if {[string is double -strict $word]} {
                set value $word
                break
            }
        }
        set named [regexp -inline {get_clocks\s+\{?([^\]\}]*)} $rest]
        set clocks [expr {[llength $named] ? [lindex $named 1] : {core_clk fb_clk ring_clk}}]
        if {$value eq ""} {
            lappend failures "cannot read the limit in [file tail $file]: [string trim $line]"
            continue
        }
        foreach clock $clocks {
            if {![dict exists $slew_limits $clock] || $value < [dict get $slew_limits $clock]} { dict set slew_limits $clock $value }
        }
    }
}

# Check the slew at every pin of the three clock networks
lappend lines ""
if {![dict size $slew_limits]} {
    puts "clock_tree: the constraints set no clock-path max transition, so the slew check has no limit to apply"
    lappend lines "Clock slew: no clock-path max transition in the constraints, no limit to apply"
} else {
    lappend lines "Clock slew" [format "  %-10s %6s %9s %9s %s" Clock Pins "Worst ns" Limit "Worst pin"]
}
foreach clock {core_clk fb_clk ring_clk} {
    if {![dict exists $slew_limits $clock]} continue
    set limit [dict get $slew_limits $clock]
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [lsort -unique [dict get $networks $clock]]
    foreach name $pins {
        set slew [get_property [sta::find_pin $name] slew_max]
        if {![string is double -strict $slew]} {
            lappend failures "no slew at $name"
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $limit} { incr over }
    }
    set worst_pin [string map {\\ ""} $worst_pin]
    lappend lines [format "  %-10s %6d %9.3f %9.3f %s" $clock [llength $pins] $worst $limit $worst_pin]
    puts [format "clock_tree: %s slew at most %.3f ns over %d pins, limit %.3f ns" $clock $worst [llength $pins] $limit]
    if {$over} { lappend failures [format "%d %s pins over the %.3f ns clock transition limit, worst %.3f ns at %s" $over $clock $limit $worst $worst_pin] }
}

finish
