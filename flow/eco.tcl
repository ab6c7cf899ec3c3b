set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_db $out_dir/5_2_repair.odb
source flow/$level/routing.tcl
read_corner_views

# Extraction drops the router's patches, which the detailed router then takes for broken
# nets, so the parasitics come from a session of their own. They are read ahead of the
# SDC, as in sign-off, so that the budgets count from the register that sign-off takes.
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/5_2_repair.spef
}
set ::clock_tree_built 1
read_constraints $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $dont_use
set block [ord::get_db_block]

proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc worst {side} {
    set slack 1e30
    foreach corner {slow fast} {
        set slack [expr {min($slack, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]])}]
    }
    return $slack
}

set setup_before [worst max]
set hold_before [worst min]
set limits_before [limit_violations]
puts [format "eco: setup %.1f ps, hold %.1f ps before, hold floor %.1f ps and target %.1f ps" $setup_before $hold_before \
    $eco_hold_floor $eco_hold_margin]
puts "eco: $limits_before slew and capacitance violations before"

# placement of every cell, and the pins of every signal net
proc cell_states {} {
    global block
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach term [$net getITerms] {
            lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Data nets whose loads exceed the slew or capacitance limit with extracted parasitics.
# The resizer judges slew at the driver with its own wire estimate, which put a routed
# net of 86 loads at 241 ps where extraction read 363.
proc limit_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets {}
    set read 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            incr read
            set pin [get_pins -quiet $name]
            if {[llength $pin] && ![get_property $pin is_clock]} {
                dict set nets [get_full_name [get_nets -of_objects $pin]] 1
            }
        }
    }

    # a report in another layout would otherwise pass as clean
    if {!$read && [limit_violations] > 0} {
        error "eco: [limit_violations] slew and capacitance violations counted, no line of report_check_types read"
    }
    return [dict keys $nets]
}

# Splits the loads of a net into groups of neighbours, each behind a buffer of its own.
proc split_loads {net_name group_size} {
    global dbu
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list $x $y [get_full_name $pin]]
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil(double([llength $loads]) / $group_size))}]
    set per_group [expr {int(ceil(double([llength $loads]) / $groups))}]
    set tag [string map {. _ / _ [ _ ] _} $net_name]
    for {set k 0} {$k < $groups} {incr k} {
        set group [lrange $loads [expr {$k * $per_group}] [expr {($k + 1) * $per_group - 1}]]
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach load $group {
            lassign $load x y name
            incr sum_x $x
            incr sum_y $y
            lappend pins $name
        }
        set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
        insert_buffer -buffer_cell $::eco_split_buffer -net $net_name -load_pins [get_pins $pins] -location $location \
            -buffer_name eco_split_${tag}_$k -net_name eco_split_net_${tag}_$k
    }
    puts "eco: [llength $loads] loads of $net_name in $groups groups"
}

set dbu [$block getDbUnitsPerMicron]
set eco_split_buffer BUFx4_ASAP7_75t_R

if {$limits_before > 0 || $setup_before < 0 || $hold_before < $eco_hold_floor} {
    set before [cell_states]
    set pins_before [net_pins]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    if {$limits_before > 0} {
        foreach net [limit_nets] {
            split_loads $net 24
        }
    }
    if {$setup_before < 0} {
        repair_timing -setup -setup_margin 0
    }
    repair_timing -hold -hold_margin $eco_hold_margin

    # Only the new and resized cells move. The unchanged ones are freed again afterwards.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement {*}$legalize_options
    check_placement -verbose

    # Every net whose pins changed, or that touches a resized or moved cell, loses its
    # wires and is routed again.
    set touched {}
    set pins_after [net_pins]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $pins_after $name] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name])} {
            dict set touched $name $net
        }
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        set box [$inst getBBox]
        lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $before $name]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    # The detailed router found no access point on the pin of an untouched flop beside
    # the patch (route-14: DRT-1231 on u_corr_log.entries[575]$_DFF_P_/D, which stopped the
    # stage), so the nets of every cell within 2 um and one row of a new or changed cell
    # are routed again too.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach_x [expr {2 * $dbu}]
    set reach_y [[[lindex [$block getRows] 0] getSite] getHeight]
    set neighbours 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $changed {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] >= $x0 - $reach_x && [$box xMin] <= $x1 + $reach_x
                    && [$box yMax] >= $y0 - $reach_y && [$box yMin] <= $y1 + $reach_y} {
                incr neighbours
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        dict set touched [$net getName] $net
                    }
                }
                break
            }
        }
    }
    puts "eco: [llength $changed] new or changed cells, $neighbours cells beside them"
    puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, [dict size $touched] nets rerouted"
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    # The router can stop on a pin without an access point that lies away from the patch,
    # on a net routed again whole (route-20: DRT-1231 on u_corr_log.entries[194]$_DFF_P_/SE,
    # whose 17-pin scan enable net a neighbour shared). Every net is then routed again on
    # its global route, and the nets of the markers left get the repair stage's rounds.
    if {[catch {detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        puts "eco: the router stopped on a pin without an access point, so every net is routed again"
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
        source flow/route_markers.tcl
        set report [repair_markers $out_dir/5_3_eco_drc.rpt $out_dir/5_3_eco_drc_repair]
        if {[marker_count $report] > 0} {
            error "eco: [marker_count $report] router markers left in $report"
        }
    }
    check_antennas -report_file $out_dir/5_3_eco_antennas.rpt

    write_db $out_dir/5_3_eco.odb

    # figures after the patch, from a fresh extraction
    define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/5_3_eco.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/5_3_eco.spef
    }
    puts [format "eco: setup %.1f ps, hold %.1f ps after" [worst max] [worst min]]
    puts "eco: [limit_violations] slew and capacitance violations after"
} else {
    puts "eco: nothing to patch"
    write_db $out_dir/5_3_eco.odb
}

report_stage 5_3_eco
