# signal nets named by a marker of a router report
proc marked_nets {report} {
    set block [ord::get_db_block]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "marker names $name, which is no net of the block"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc marker_count {report} {
    set handle [open $report]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}

# Each round takes up the nets of the last markers afresh: their wires go, the global
# router gives them new guides, and the detailed router routes them again. Returns the
# last round's report.
proc repair_markers {report prefix} {
    global repair_rounds repair_iteration
    set markers [marker_count $report]
    puts "router markers: $markers"
    for {set round 1} {$round <= $repair_rounds && $markers > 0} {incr round} {
        set nets [marked_nets $report]
        puts "round $round: $markers markers on [llength $nets] nets"
        global_route -start_incremental
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        set report ${prefix}_$round.rpt
        detailed_route -output_drc $report -droute_end_iter $repair_iteration -verbose 1
        set before $markers
        set markers [marker_count $report]
        puts "round $round: $markers markers left"
        if {$markers >= $before} {
            break
        }
    }
    return $report
}
