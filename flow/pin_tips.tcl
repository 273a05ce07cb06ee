# Pin tips on the router's gcell lines
#
# The detailed router works in boxes whose edges lie on the gcell grid. When it starts on a
# layout that already has wires (the ECO and the antenna stage), its first pass takes every
# pin that a wire of a net in the box touches, and stops with DRT-1231 ("does not have
# access point") if none of that pin's access points lies inside the box. The RESET_B pin of
# the sdfrtp cells is a met1 bar with access points only near its ends; where its east end
# passes a gcell line by 55 nm, the via on the east access point reaches over the line and
# the box east of it takes the pin. All five such stops seen in this project's runs (r11,
# r17) were of this kind: the bar's end 55 nm past x = 6.9 um * k.
#
# clear_pin_tips moves each such cell by one to three sites along its row to a free place
# where no listed pin ends within tip_limit of a gcell line, or else mirrors it in place,
# and reports the cells left. It reads the gcell grid of the block, so it runs after global
# routing.

# Master pattern and pin of the pins whose access points lie at the bar's ends only
set tip_pins {sky130_fd_sc_hd__sdfrtp_* RESET_B}
# How far past a gcell line a pin may end and still need moving (nm)
set tip_limit 145

proc pin_tip_lines {} {
    global block
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "clear_pin_tips: the block has no gcell grid"
    }
    set lines [lsort -integer [$grid getGridX]]
    if {[llength $lines] < 2} {
        error "clear_pin_tips: the gcell grid has no x lines"
    }
    return $lines
}

# Does the span lo..hi end within the limit past one of the lines?
proc pin_tip_at {lines lo hi} {
    global tip_limit
    foreach b $lines {
        if {$b <= $lo} continue
        if {$b >= $hi} break
        if {$hi - $b <= $tip_limit || $b - $lo <= $tip_limit} { return 1 }
    }
    return 0
}

# The listed pin spans of an instance, shifted by dx
proc pin_tip_found {lines inst dx} {
    global tip_pins
    foreach {pattern pin} $tip_pins {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        if {[pin_tip_at $lines [expr {[$box xMin] + $dx}] [expr {[$box xMax] + $dx}]]} { return 1 }
    }
    return 0
}

proc clear_pin_tips {insts} {
    global block padded_masters
    set lines [pin_tip_lines]
    set found {}
    foreach inst $insts {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
        if {[pin_tip_found $lines $inst 0]} { lappend found $inst }
    }
    if {[llength $found] == 0} {
        puts "clear_pin_tips: no pin ends on a gcell line"
        return 0
    }

    # Rows by their lower edge, and the cells in each, padded as the placer pads them
    set rows [dict create]
    set row_height 0
    foreach row [$block getRows] {
        set row_height [[$row getSite] getHeight]
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
    }
    set wanted [dict create]
    foreach inst $found { dict set wanted [[$inst getBBox] yMin] 1 }
    set cells [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set y [$box yMin]
        if {![dict exists $wanted $y] && ![[$inst getMaster] isBlock]} continue
        set pad 0
        foreach pattern $padded_masters {
            if {[string match $pattern [[$inst getMaster] getName]]} { set pad 1 }
        }
        if {[[$inst getMaster] isBlock]} {
            # A macro with its halo takes part in every row it covers
            set lo [$box xMin]; set hi [$box xMax]; set bottom [$box yMin]; set top [$box yMax]
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                set lo [expr {$lo - [$halo xMin]}]; set hi [expr {$hi + [$halo xMax]}]
                set bottom [expr {$bottom - [$halo yMin]}]; set top [expr {$top + [$halo yMax]}]
            }
            foreach ry [dict keys $wanted] {
                if {$ry < $top && $ry + $row_height > $bottom} {
                    dict lappend cells $ry [list [$inst getName] $lo $hi 0]
                }
            }
            continue
        }
        dict lappend cells $y [list [$inst getName] [$box xMin] [$box xMax] $pad]
    }
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        lappend blockages [[$blockage getBBox] getBox]
    }

    set moved 0
    set mirrored 0
    set stuck {}
    foreach inst $found {
        set box [$inst getBBox]
        set y [$box yMin]
        set name [$inst getName]
        set done 0
        foreach row [dict get $rows $y] {
            lassign $row row_lo row_hi site
            if {[$box xMin] < $row_lo || [$box xMax] > $row_hi} continue
            foreach steps {1 -1 2 -2 3 -3} {
                set dx [expr {$steps * $site}]
                set lo [expr {[$box xMin] + $dx}]
                set hi [expr {[$box xMax] + $dx}]
                if {$lo < $row_lo || $hi > $row_hi} continue
                if {[pin_tip_found $lines $inst $dx]} continue
                set free 1
                foreach cell [dict get $cells $y] {
                    lassign $cell other other_lo other_hi pad
                    if {$other eq $name} continue
                    set gap [expr {$pad * $site}]
                    if {$lo < $other_hi + $gap && $hi > $other_lo - $gap} { set free 0; break }
                }
                foreach blocked $blockages {
                    if {$lo < [$blocked xMax] && $hi > [$blocked xMin] &&
                        $y < [$blocked yMax] && $y + [$box dy] > [$blocked yMin]} { set free 0; break }
                }
                if {!$free} continue
                lassign [$inst getLocation] x0 y0
                $inst setLocation [expr {$x0 + $dx}] $y0
                set kept {}
                foreach cell [dict get $cells $y] {
                    if {[lindex $cell 0] eq $name} {
                        lappend kept [list $name $lo $hi [lindex $cell 3]]
                    } else {
                        lappend kept $cell
                    }
                }
                dict set cells $y $kept
                incr moved
                set done 1
                break
            }
            break
        }
        if {!$done} {
            # Mirror the cell in place about its vertical axis, which moves the bar
            set orient [$inst getOrient]
            set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
            lassign [$inst getLocation] x0 y0
            $inst setOrient $flipped
            set shifted [$inst getBBox]
            $inst setLocation [expr {$x0 + [$box xMin] - [$shifted xMin]}] $y0
            if {[pin_tip_found $lines $inst 0]} {
                $inst setOrient $orient
                $inst setLocation $x0 $y0
                lappend stuck $name
            } else {
                incr mirrored
            }
        }
    }
    puts "clear_pin_tips: [llength $found] pins ended on a gcell line, $moved cells moved, $mirrored mirrored, [llength $stuck] left"
    foreach name $stuck {
        puts "clear_pin_tips: no free place for $name"
    }
    return [expr {$moved + $mirrored}]
}
