# Detailed routing of a routed layout

# Route with the given options. A pin that a new session finds without an access point
# stops the router with DRT-1231, even on a net that nothing changed (r11's layout had four
# such pins), because the net's wire ends on the pin away from the points that the session
# computes. That net is then taken up as well and the routing started again.
proc route_again {args} {
    global block
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch { detailed_route {*}$args } message]
        set output [utl::teeStringEnd]
        if {!$failed} return
        if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
            error $message
        }
        set net [[$block findITerm $pin] getNet]
        puts "route_again: $pin has no access point, routing [$net getName] again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# Nets whose extracted parasitics reach only some of their pins, that is, open wires.
# Read after extraction.
proc open_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set nets {}
    set partial 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set partial 1
        } elseif {[string match Found* $line]} {
            set partial 0
        } elseif {$partial && [regexp {^ (\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} { error "open_nets: no pin $name" }
            lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
        }
    }
    return $nets
}
