set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die from the slice outline: eight slice rows and the stack in its height, the side
# strips beside a slice in its width
set slice_master [[ord::get_db] findMaster rtmr_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set stack [expr {$north_band + 4 * $pair_channel + 3 * $pair_gap + $south_margin}]
set width [expr {$slice_width + 2 * $side_strip}]
set height [expr {$stack + 8 * $slice_height}]
puts [format "die %.3f x %.3f um, aspect %.3f" $width $height [expr {$height / $width}]]
if {abs($height / $width - $die_aspect) > 0.01} {
    error "slice outline gives an aspect of [expr {$height / $width}], not $die_aspect"
}

set inset $row_height
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $inset $width [expr {$height - $inset}]" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# The slices' pins lie on their own M4 and M5 tracks (pitch 0.048 um, offset 0.012),
# which must meet the top's in every orientation. A mirrored edge puts a pin at
# origin + size - offset, so the origin is moved by less than a track to suit.
proc on_track {value flipped size} {
    set pitch 0.048
    set residue [expr {$flipped ? fmod(0.024 - $size + 1000 * $pitch, $pitch) : 0.0}]
    return [format %.3f [expr {$residue + round(($value - $residue) / $pitch) * $pitch}]]
}

# Slice k goes to row k from the north. Pair p takes rows 2p and 2p + 1, facing each
# other across its channel: R0 and MX for A to B, MY and R180 for B to A.
set orientations {R0 MX MY R180}
set slices {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice_master} {
        lappend slices [$inst getName]
    }
}
if {[llength $slices] != 8} {
    error "found [llength $slices] slices"
}
foreach name $slices {
    if {![regexp {_([0-7])$} $name -> row]} {
        error "no slice index in $name"
    }
    set pair [expr {$row / 2}]
    set north_edge [expr {$height - $north_band - $row * $slice_height \
        - ($pair + $row % 2) * $pair_channel - $pair * $pair_gap}]
    set orientation [lindex $orientations [expr {$row % 4}]]
    set x [on_track $side_strip [expr {$orientation in {MY R180}}] $slice_width]
    set y [on_track [expr {$north_edge - $slice_height}] [expr {$orientation in {MX R180}}] $slice_height]
    place_macro -macro_name $name -location "$x $y" -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# Taps go in before any cell is placed, since a row that holds a placed cell is not cut
# around the slices. Rows stop a row short of the halo at which the grid's M5 straps
# stop, so that every row's outer rail meets the straps. A row whose rail lay on the
# halo's edge got no via and read 83 mV of VSS drop.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $slice_halo -halo_width_y [expr {$slice_halo + $row_height}]

# Each PHY port sits on its side edge level with the slice pin that it serves, found
# through the port's net and at most one gate (the receive reset's AND).
proc slice_pin_of {bterm} {
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq "rtmr_slice"} {
                    return $iterm
                }
                if {[$iterm isInputSignal]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return ""
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^[ab]_(rx|tx)_} $name]} {
        continue
    }
    set iterm [slice_pin_of $bterm]
    if {$iterm eq ""} {
        error "no slice pin behind port $name"
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[string index $name 0] eq "a"} {
        place_pin -pin_name $name -layer $phy_pin_layer -location "0.096 $y" -pin_size {0.192 0.024}
    } else {
        place_pin -pin_name $name -layer $phy_pin_layer -location "[expr {$width - 0.096}] $y" -pin_size {0.192 0.024}
    }
}

# north edge: transmit clock in the middle, configuration to either side, then reset and status
source flow/pins.tcl

set pitch 0.192
set middle [expr {$width / 2}]
place_pin_run tx_clk north $middle $pitch
place_pin_run [concat cfg_in_valid cfg_in_ready [bus_order {cfg_in_data[*]}] rst_n] north [expr {$middle - $pitch}] -$pitch
place_pin_run [concat cfg_out_valid cfg_out_ready [bus_order {cfg_out_data[*]}] stat_irq [bus_order {stat_lane_up[*]}]] \
    north [expr {$middle + $pitch}] $pitch

# south edge: test
set test_pins [concat scan_en test_mode [bus_order {scan_in[*]}] [bus_order {scan_out[*]}]]
place_pin_run $test_pins south [expr {$middle - ([llength $test_pins] - 1) * $pitch / 2}] $pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

# The grid goes in before the strip buffers and the seeds: pdngen splits the rails over
# cells already standing on them and leaves the pieces without vias.
source flow/rtmr_top/pdn.tcl

# One buffer per PHY data and reset pin, in the strip level with the pin. Receive
# clocks are left to the clock tree.
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set buffer_width [$buffer_master getWidth]
set strip_buffers {west {} east {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^([ab])_(rx_data|rx_rst_n|tx_data)_} $name -> side]} {
        continue
    }
    set buffer [buffer_port $bterm phy]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set row [expr {int((([$pin_box yMin] + [$pin_box yMax]) / 2) / ($row_height * $dbu))}]
    dict lappend strip_buffers [expr {$side eq "a" ? "west" : "east"}] [list $row $buffer]
}

# Every other port that switches gets a buffer too, placed with the logic. Scan enable
# and test mode hold one value in each mode, and tx_clk goes to the clock tree.
set scan_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [regexp {^([ab]_|tx_clk$|scan_en$|test_mode$)} [$bterm getName]]} {
        continue
    }
    set buffer [buffer_port $bterm port]
    if {[string match scan_* [$bterm getName]]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend scan_buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] $buffer]
    }
}

# The flow times the chains at the functional clock, where repair took the buffer off
# scan_out[8], and a scan buffer placed far from its pin left a long port net. The scan
# buffers stand side by side in the south row under their pins, fixed, clear of the
# taps, each with room beside it to be sized up to twice its width. The scan-out
# buffers are kept from repair once placement has buffered the long chain ends that
# they take. Hold repair needs the scan-in buffers' port nets.
set south_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [[$block getCoreArea] yMin] && [$box xMin] <= [lindex [lsort -integer -index 0 $scan_buffers] 0 0]} {
        set south_row $row
    }
}
if {$south_row eq ""} {
    error "no south row under the scan pins"
}
set row_floor [[$south_row getBBox] yMin]
set site_dbu [expr {round($site_width * $dbu)}]
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] == $row_floor} {
        lappend taken [list [$box xMin] [$box xMax]]
    }
}
set cursor 0
foreach entry [lsort -integer -index 0 $scan_buffers] {
    lassign $entry pin_x buffer
    set x [expr {max($cursor, ($pin_x - $buffer_width / 2) / $site_dbu * $site_dbu)}]
    foreach span [lsort -integer -index 0 $taken] {
        if {$x < [lindex $span 1] && $x + 2 * $buffer_width > [lindex $span 0]} {
            set x [lindex $span 1]
        }
    }
    $buffer setOrient [$south_row getOrient]
    $buffer setLocation $x $row_floor
    $buffer setPlacementStatus FIRM
    set cursor [expr {$x + 2 * $buffer_width}]
}

# Buffers sit in the row of their pin, side by side from the die edge inwards between
# the row's end caps, and stay fixed. The strips get no fence: a region without movable
# cells stops the global placer, and the seeds below keep the top logic away.
set site [expr {round($site_width * $dbu)}]
set cap_sites [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / $site}]
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set strip_sites [expr {int(($side_strip - $slice_halo) / $site_width) - $cap_sites}]
dict for {side entries} $strip_buffers {
    set used {}
    foreach entry [lsort -integer -index 0 $entries] {
        lassign $entry row buffer
        while {[dict exists $used $row] && [dict get $used $row] + $buffer_width / $site > $strip_sites} {
            incr row
        }
        set column [expr {[dict exists $used $row] ? [dict get $used $row] : $cap_sites}]
        dict set used $row [expr {$column + $buffer_width / $site}]
        if {$side eq "west"} {
            set x [expr {$column * $site}]
        } else {
            set x [expr {round($width * $dbu) - ($column * $site + $buffer_width)}]
            set x [expr {$x / $site * $site}]
        }
        set y [expr {round($row * $row_height * $dbu)}]
        $buffer setOrient [dict get $row_orients $y]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
    }
}

# The slices fill the die but for thin channels, so global placement starts from seeds:
# each top cell at the mean of the slice pins on its nets, else at its module's mean,
# moved to the nearest channel or the band.
set lanes [list [expr {($height - $north_band / 2) * $dbu}]]
set ordered_slices [lsort -dictionary $slices]
for {set p 0} {$p < 4} {incr p} {
    set upper [[$block findInst [lindex $ordered_slices [expr {2 * $p}]]] getBBox]
    set lower [[$block findInst [lindex $ordered_slices [expr {2 * $p + 1}]]] getBBox]
    lappend lanes [expr {([$upper yMin] + [$lower yMax]) / 2}]
}

set seeds {}
set module_sums {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "NONE"} {
        continue
    }
    set count 0
    set x_sum 0
    set y_sum 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                set box [$other getBBox]
                incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    set module [lindex [split [$inst getName] .] 0]
    if {$count} {
        dict set seeds [$inst getName] [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
        if {![dict exists $module_sums $module]} {
            dict set module_sums $module {0 0 0}
        }
        lassign [dict get $module_sums $module] x_total y_total pins
        dict set module_sums $module [list [expr {$x_total + $x_sum}] [expr {$y_total + $y_sum}] [expr {$pins + $count}]]
    } else {
        dict set seeds [$inst getName] $module
    }
}

# cells spread around their seed, 0.2 um and a row apart
set index 0
dict for {name seed} $seeds {
    if {[llength $seed] == 1} {
        if {[dict exists $module_sums $seed]} {
            lassign [dict get $module_sums $seed] x_total y_total pins
            set seed [list [expr {$x_total / $pins}] [expr {$y_total / $pins}]]
        } else {
            set seed [list [expr {round($width / 2 * $dbu)}] [lindex $lanes 0]]
        }
    }
    lassign $seed x y
    set lane [lindex $lanes 0]
    foreach candidate $lanes {
        if {abs($candidate - $y) < abs($lane - $y)} {
            set lane $candidate
        }
    }
    set x [expr {min(max($x + (($index % 21) - 10) * 0.2 * $dbu, ($side_strip + 1) * $dbu), ($width - $side_strip - 2) * $dbu)}]
    set y [expr {round($lane + ((($index / 21) % 5) - 2) * $row_height * $dbu)}]
    set inst [$block findInst $name]
    $inst setLocation [expr {round($x)}] $y
    $inst setPlacementStatus PLACED
    incr index
}

global_connect
