# The slice is six times as wide as it is tall, so M2 and M4 carry most of the load and
# M5 almost none. M2 is cut back most, since cell pins and rails crowd it. At 0.3 one
# M4 track overflowed where the pair-edge pins meet the odd bank's corner.
set layer_adjustments {M2 0.25 M3 0.1 M4 0.0 M5 0.0}

# The router's markers stop falling after about ten passes in the middle of the slice.
set route_end_iteration 10

# repair: rounds of rerouting the nets of the last markers, and router passes a round
set repair_rounds 4
set repair_iteration 8

# Each register file leaves M4 free in a 0.1 um strip along both side edges; its pins lie
# in the strip on one side. On the other side the detailed router dropped M4-M5 vias into
# the strip, which then broke spacing and end-of-line rules against the M4 obstruction
# beside it (route-13: net _02279_ at the odd bank's east edge, two markers that four
# rounds of rerouting kept: its M5 guide ran in the column of global-route cells across
# the edge, and the router changed M5 tracks there by an M4 jog inside the strip). With
# no global-route capacity on M4 and M5 there, no guide leads over the pinless strip.
# The router cuts only the global-route cells that lie wholly inside a region (a region
# of the strip alone changed no guide), and the cells are 0.57 um wide here, so the
# region reaches 0.6 um beyond the strip on both sides to hold the column across the
# edge. It covers the bank's height only, so the tracks just above and below the bank
# keep their capacity.
proc pinless_regions {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set strips {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        set pin_x 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pins
        }
        if {$pins == 0} {
            error "[$inst getName]: no signal pins"
        }
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$pin_x / $pins < $middle} {
            set x0 [expr {[$box xMax] - 0.7 * $dbu}]
            set x1 [expr {[$box xMax] + 0.6 * $dbu}]
        } else {
            set x0 [expr {[$box xMin] - 0.6 * $dbu}]
            set x1 [expr {[$box xMin] + 0.7 * $dbu}]
        }
        lappend strips [list [$inst getName] [expr {double($x0) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double($x1) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    return $strips
}
foreach strip [pinless_regions] {
    lassign $strip name x0 y0 x1 y1
    puts "pinless region of $name: $x0 $y0 $x1 $y1"
    foreach layer {M4 M5} {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
    }
}
