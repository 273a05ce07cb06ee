# Scan chain stitching by location

source [file join [file dirname [info script]] open.tcl]

# Trace a clock pin back to its port through buffers, inverters and clock gates,
# returning the port and whether the register sees its falling edge
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {__(clk)?inv} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp {__(clk)?buf|__clkdlybuf} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[regexp {__s?dlclkp} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
    }
    error "scan_stitch: cannot trace the clock of [[$iterm getInst] getName]"
}

# Sort the scan flip-flops by domain; those with a CLK_N pin take the falling edge
set domains {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__se?df} $master]} continue
    set clock_pin [$inst findITerm CLK]
    set falling [expr {$clock_pin eq "NULL"}]
    if {$falling} { set clock_pin [$inst findITerm CLK_N] }
    lassign [clock_source $clock_pin] port inverted
    if {$falling} { set inverted [expr {!$inverted}] }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inverted]
}
dict for {port members} $domains { puts "scan_stitch: $port has [llength $members] scan flip-flops" }
foreach port [dict keys $domains] {
    if {$port ni {core_clk fb_clk ring_clk}} { error "scan_stitch: scan flip-flops on unexpected clock $port" }
}

# Order flip-flops in a snake of horizontal bands, so that neighbours in a chain are close
set band [expr {round(50.0 * $dbu)}]
proc snake {members band} {
    set ordered {}
    set rows {}
    foreach member $members { dict lappend rows [expr {[lindex $member 2] / $band}] $member }
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 1 [dict get $rows $row]]
        if {!$forward} { set sorted [lreverse $sorted] }
        lappend ordered {*}$sorted
        set forward [expr {!$forward}]
    }
    return $ordered
}

# Split core_clk into vertical strips of equal count, one chain each
set chains {}
set core_members [lsort -integer -index 1 [dict get $domains core_clk]]
set count [llength $core_members]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [snake [lrange $core_members $first $last] $band]
}

# Put the falling-edge flip-flops first on the fb_clk chain, so that every shift
# step goes from a falling edge to a later rising one and no lockup latch is needed
set falling {}
set rising {}
foreach member [dict get $domains fb_clk] {
    if {[lindex $member 3]} { lappend falling $member } else { lappend rising $member }
}
lappend chains [concat [snake $falling $band] [snake $rising $band]]
lappend chains [snake [dict get $domains ring_clk] $band]

# Remove a net that drives nothing, with any cell that then drives nothing
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return 1 } }
    return 0
}
proc sweep {block net} {
    if {[has_loads $net]} return
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        $iterm disconnect
        set used 0
        set inputs {}
        foreach pin [$cell getITerms] {
            set other [$pin getNet]
            if {$other eq "NULL"} continue
            if {[$pin isOutputSignal] && [has_loads $other]} { set used 1 }
            if {[$pin isInputSignal]} { lappend inputs $other }
        }
        if {$used} continue
        odb::dbInst_destroy $cell
        foreach input $inputs { sweep $block $input }
    }
    odb::dbNet_destroy $net
}

# Stitch each chain from scan_in to scan_out. A chain never ends on a synchronizer's
# first stage, whose output would then leave the block before it settles.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set last [lindex $members end]
    if {[string match {*stage_q?\[0?\]*} [[lindex $last 0] getName]]} {
        set members [linsert [lrange $members 0 end-1] end-1 $last]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} { sweep $block $tied }
    puts "scan_stitch: chain $chain has [llength $members] flip-flops"
}

write_db $::env(OUTPUT_DB)
