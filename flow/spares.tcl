# Spare cells for metal-only fixes, in clusters over the units' placed logic, and a buffer
# on each unread input. They are added after scan stitching, so no chain holds them, and
# stand fixed from here on, as does the tie block.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The kit has no 2:1 mux. AO22 with the cluster's inverter on the select serves as one.
set spare_gates {
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    inv INVx1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    mux2 AO22x1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
}

# the masters that carry the registers: scan flops, and the reset synchronizers' flop
set spare_flops {
    flop SDFHx1_ASAP7_75t_R
    reset_flop DFFASRHQNx1_ASAP7_75t_R
}
set active_low_pins {SETN RESETN}

# clock nets before the tree, from each clock's source port
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            dict set clock_nets [get_property $clock name] [$bterm getNet]
        }
    }
}

# flops by clock
set flop_clock {}
foreach clock [dict keys $clock_nets] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set flop_clock [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

# row segments and what already stands on them: fixed cells, hard blockages, and each
# macro grown by the keep-out, which covers its halo and hold room
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
}
set keepout [expr {round($spare_keepout * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $keepout : 0}]
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] >= 100} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set taken {}
for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row_x0 row_y0 row_x1 row_y1
    set spans {}
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < $row_y1 && $y1 > $row_y0 && $x0 < $row_x1 && $x1 > $row_x0} {
            lappend spans [list $x0 $x1]
        }
    }
    dict set taken $index $spans
}

# Puts cells side by side, in the given order, on the free sites nearest the point, in
# the row's orientation, and marks the sites taken.
proc place_spare {insts x y} {
    global rows taken
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
        lassign [lindex $rows $index] row_x0 row_y0 row_x1 row_y1 site orient
        set row_distance [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
        if {[llength $best] && $row_distance >= [lindex $best 0]} {
            continue
        }
        set start $row_x0
        foreach span [concat [lsort -integer -index 0 [dict get $taken $index]] [list [list $row_x1 $row_x1]]] {
            lassign $span span_x0 span_x1
            set first [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
            set last [expr {$row_x0 + (($span_x0 - $width - $row_x0) / $site) * $site}]
            if {$last >= $first} {
                set wanted [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
                set cell_x [expr {min(max($wanted, $first), $last)}]
                set cost [expr {$row_distance + abs($cell_x + $width / 2 - $x)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $index $cell_x $row_y0 $orient]
                }
            }
            set start [expr {max($start, $span_x1)}]
        }
    }
    if {![llength $best]} {
        error "no free site for [lmap inst $insts {$inst getName}]"
    }
    lassign $best cost index cell_x cell_y orient
    dict lappend taken $index [list $cell_x [expr {$cell_x + $width}]]
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        incr cell_x [[$inst getMaster] getWidth]
    }
}

proc tie_inputs {inst low high} {
    global active_low_pins
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        $iterm connect [expr {[$mterm getName] in $active_low_pins ? $high : $low}]
    }
}

set record [open $out_dir/spares.txt w]
set spare_count 0
set tie_count 0
set spare_area 0.0
set untouched {}

foreach {region prefixes clocks clusters} $spare_regions {
    # the region's flops and the clocks among them
    set points {}
    set domains {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $flop_clock $name] || [dict get $flop_clock $name] ni $clocks} {
            continue
        }
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} {
                lassign [$inst getLocation] x y
                lappend points [list $x $y]
                dict set domains [dict get $flop_clock $name] 1
                break
            }
        }
    }
    if {[llength $points] < $clusters} {
        error "spare region $region: [llength $points] flops of $prefixes on $clocks"
    }

    # Clusters start at even steps along the region's longer side and gather its flops
    # by nearest centre. Each cluster then stands at the flop nearest its centre, so it
    # never lands between two groups of logic.
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set centres {}
    for {set k 0} {$k < $clusters} {incr k} {
        lappend centres [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $clusters)}]]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set sums [lrepeat $clusters {0 0 0}]
        foreach point $points {
            lassign $point x y
            set nearest 0
            set best -1
            for {set k 0} {$k < $clusters} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {hypot($x - $cx, $y - $cy)}]
                if {$best < 0 || $distance < $best} {
                    set nearest $k
                    set best $distance
                }
            }
            lassign [lindex $sums $nearest] sx sy n
            lset sums $nearest [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
        }
        for {set k 0} {$k < $clusters} {incr k} {
            lassign [lindex $sums $k] sx sy n
            if {$n} {
                lset centres $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
            }
        }
    }

    for {set k 0} {$k < $clusters} {incr k} {
        lassign [lindex $centres $k] cx cy
        set target {}
        set best -1
        foreach point $points {
            set distance [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
            if {$best < 0 || $distance < $best} {
                set target $point
                set best $distance
            }
        }
        lassign $target tx ty
        set tag spare_${region}_$k

        # ties in the middle, the gates and flops around them
        set low [odb::dbNet_create $block ${tag}_low]
        set high [odb::dbNet_create $block ${tag}_high]
        set members {}
        foreach {kind master net pin} [list tie_low [lindex $tie_low 0] $low [lindex $tie_low 1] \
            tie_high [lindex $tie_high 0] $high [lindex $tie_high 1]] {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_$kind]
            [$inst findITerm $pin] connect $net
            lappend members $inst
            incr tie_count
        }
        foreach {kind master} $spare_gates {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_$kind]
            tie_inputs $inst $low $high
            lappend members $inst
            incr spare_count
        }
        foreach clock [lsort [dict keys $domains]] {
            set domain [string map {_clk {}} $clock]
            foreach {kind master} $spare_flops {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${tag}_${kind}_$domain]
                tie_inputs $inst $low $high
                [$inst findITerm CLK] connect [dict get $clock_nets $clock]
                lappend members $inst
                incr spare_count
            }
        }

        foreach inst $members {
            place_spare $inst $tx $ty
            set master [$inst getMaster]
            if {[$master getName] ni [dict values $spare_flops]} {
                lappend untouched $inst
            }
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
            lassign [$inst getLocation] x y
            puts $record "[$inst getName] [$master getName] $x $y [$inst getOrient]"
        }
        lappend untouched $low $high
        puts [format "spares %s: %d cells at %.1f %.1f um on %s" $tag [llength $members] \
            [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}] [lsort [dict keys $domains]]]
    }
}

# Each input that no logic reads gets a buffer of its own beside the logic that reads the
# rest of its bus, its output open, so that a later change takes the bit from there on
# the lower layers. The record names the port as a sixth field.
set unread {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"
            || [llength [$net getITerms]]} {
        continue
    }
    dict lappend unread [regsub {\[[0-9]+\]$} [$bterm getName] {}] $bterm
}
set port_spares 0
dict for {bus bterms} $unread {
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach sibling [$block getBTerms] {
        if {[regsub {\[[0-9]+\]$} [$sibling getName] {}] ne $bus || [$sibling getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$sibling getNet] getITerms] {
            set inst [$iterm getInst]
            set targets [list $iterm]
            if {[string match port_buffer_* [$inst getName]]} {
                set targets [[[$inst findITerm Y] getNet] getITerms]
            }
            foreach target $targets {
                if {![$target isInputSignal] || [string match port_buffer_* [[$target getInst] getName]]} {
                    continue
                }
                lassign [[$target getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr loads
            }
        }
    }
    if {!$loads} {
        error "unread input bus $bus: no other bit is read"
    }
    set bus_x [expr {round($sum_x / $loads)}]
    set bus_y [expr {round($sum_y / $loads)}]
    foreach bterm [lsort -dictionary [lmap bterm $bterms {$bterm getName}]] {
        set bterm [$block findBTerm $bterm]
        set name spare_port_0_[string map {[ _ ] {}} [$bterm getName]]
        set inst [odb::dbInst_create $block [$db findMaster $buffer_cell] $name]
        [$inst findITerm A] connect [$bterm getNet]
        place_spare $inst $bus_x $bus_y
        lappend untouched $inst [$bterm getNet]
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        lassign [$inst getLocation] x y
        puts $record "$name [$master getName] $x $y [$inst getOrient] [$bterm getName]"
        incr spare_count
        incr port_spares
    }
    puts [format "spares: %d unread bits of %s at %.1f %.1f um" [llength $bterms] $bus \
        [expr {double($bus_x) / $dbu}] [expr {double($bus_y) / $dbu}]]
}

# A tie block holds a tie-high and a tie-low cell a bit, NAME.u_high and NAME.u_low, with
# the bit's value on one of them. Each pair stands beside the logic that its bit feeds and
# keeps its place and nets, so that a later change flips the bit by moving one connection
# on the lower layers. The record holds the pairs too.
set tie_blocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq [lindex $tie_high 0] && [regexp {^(.+)\.u_high$} [$inst getName] -> bit]} {
        set partner [$block findInst $bit.u_low]
        if {$partner eq "NULL" || [[$partner getMaster] getName] ne [lindex $tie_low 0]} {
            error "tie block bit $bit: no [lindex $tie_low 0] beside its [lindex $tie_high 0]"
        }
        dict set tie_blocks $bit [list $inst $partner]
    }
}
dict for {bit pair} $tie_blocks {
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach inst $pair {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lassign [[$load getInst] getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr loads
                }
            }
            lappend untouched $net
        }
    }
    if {!$loads} {
        error "tie block bit $bit: nothing reads it"
    }
    place_spare $pair [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    lappend untouched {*}$pair
    foreach inst $pair {
        lassign [$inst getLocation] x y
        puts $record "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
}
close $record
if {[dict size $tie_blocks]} {
    puts "spares: [dict size $tie_blocks] tie block bits placed beside their loads"
}

# The open output of a port spare or of the tie block gets M2 to itself until the level is
# routed, since other nets' M2 wires held over such a pin can leave a later change no
# access to it. The spare gates and flops are left out, because their own tie net
# crosses the cell on M2.
set open_outputs 0
set spare_cells [concat {*}[dict values $tie_blocks]]
foreach inst [$block getInsts] {
    if {[string match spare_port_* [$inst getName]]} {
        lappend spare_cells $inst
    }
}
foreach inst $spare_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
            set box [$iterm getBBox]
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M2] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr open_outputs
        }
    }
}
puts "spares: $open_outputs open outputs keep M2 to themselves until routed"

# Gates, ties, tie nets, port buffers with their port nets, and the tie block are kept
# from repair. The flops stay free, because the clock tree builder must move their clock
# pins to its leaves. Supplies go on first, since global_connect skips a cell that is
# dont_touch.
global_connect
foreach object $untouched {
    $object setDoNotTouch 1
}
puts [format "spares: %d cells and %d ties, %d of the cells on unread inputs, %.1f um2" $spare_count $tie_count \
    $port_spares $spare_area]
