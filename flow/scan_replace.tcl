# Scan flip-flop replacement

source [file join [file dirname [info script]] open.tcl]

# Swap every plain flip-flop, load-enable ones (edf) included, for its scan twin, keeping
# its name and nets. OpenROAD's
# scan_replace would do this, but the chains are stitched by this flow's own script.
set library [lindex [[ord::get_db] getLibs] 0]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster sky130_fd_sc_hd__sdfxtp_1] ne "NULL"} { set library $lib }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?)df(.*)$} $master_name -> enable suffix]} continue
    set scan_master [$library findMaster sky130_fd_sc_hd__s${enable}df$suffix]
    if {$scan_master eq "NULL"} { error "scan_replace: no scan twin of $master_name" }

    # Record the signal pins, then build the twin under the same name
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set pins [[$iterm getMTerm] getName] $net
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins { [$twin findITerm $pin] connect $net }

    # Enable the shift path; scan data is stitched after global placement
    [$twin findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan_replace: $replaced flip-flops replaced"

# Connect the new cells' supplies
global_connect

write_db $::env(OUTPUT_DB)
