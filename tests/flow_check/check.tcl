set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set utilization_bound 0.58
set failures {}

read_db $::env(ODB)
read_timing_views SS
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# utilization in the partition
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {$area / $core_area}]
puts [format "utilization %.1f%% (planned %.0f%%, bound %.0f%%)" [expr {100 * $placed_utilization}] \
    [expr {100 * $utilization}] [expr {100 * $utilization_bound}]]
if {$placed_utilization > $utilization_bound} {
    lappend failures [format "utilization %.1f%% is over %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $utilization_bound}]]
}

# macros: correction buffer east of the front end with its pins east, banks facing each other
set correction_buffer {}
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { lappend correction_buffer $inst }
        fakeregfile_32x46 { lappend banks $inst }
    }
}
if {[llength $correction_buffer] != 1 || [llength $banks] != 2} {
    lappend failures "expected one fakeregfile_64x64 and two fakeregfile_32x46"
} else {
    set buffer_box [$correction_buffer getBBox]
    if {[$correction_buffer getOrient] ne "MY"} {
        lappend failures "correction buffer is [$correction_buffer getOrient], pins must face east (MY)"
    }
    set alignment_flops 0
    set west_of_buffer 0
    foreach inst [$block getInsts] {
        if {[regexp {^u_rx_align\.} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            incr alignment_flops
            if {[[$inst getBBox] xMax] <= [$buffer_box xMin]} {
                incr west_of_buffer
            }
        }
    }
    puts [format "correction buffer at x = %.1f um, %d of %d alignment flops west of it" \
        [um [expr {[$buffer_box xMin] - [$die xMin]}]] $west_of_buffer $alignment_flops]
    if {$alignment_flops == 0 || $west_of_buffer < 0.9 * $alignment_flops} {
        lappend failures "the alignment unit's flops are not west of the correction buffer"
    }
    set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
    lassign $banks west_bank east_bank
    if {[$west_bank getOrient] ne "MY" || [$east_bank getOrient] ne "R0"} {
        lappend failures "banks are [$west_bank getOrient] and [$east_bank getOrient], pins must face each other (MY, R0)"
    }
    set gap [um [expr {[[$east_bank getBBox] xMin] - [[$west_bank getBBox] xMax]}]]
    set middle [um [expr {([[$east_bank getBBox] xMin] + [[$west_bank getBBox] xMax]) / 2 - [$die xMin]}]]
    puts [format "banks %.1f um apart around x = %.1f um of %.1f" $gap $middle [um [$die dx]]]
    if {abs($middle - [um [$die dx]] / 2) > 0.2 * [um [$die dx]]} {
        lappend failures "elastic buffer banks are not near the middle"
    }
}

# keep-outs: no cell inside a macro or its halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach macro [concat $correction_buffer $banks] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
            incr intruders
            if {$intruders <= 5} {
                lappend failures "[$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
puts "cells in macro keep-outs: $intruders"

# pin sides
set receive_y {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set sides {}
    if {[$box xMin] == [$die xMin]} { lappend sides west }
    if {[$box xMax] == [$die xMax]} { lappend sides east }
    if {[$box yMin] == [$die yMin]} { lappend sides south }
    if {[$box yMax] == [$die yMax]} { lappend sides north }
    switch -glob $name {
        rx_* { set wanted west }
        tx_data* { set wanted east }
        default { set wanted south }
    }
    if {$sides ne $wanted} {
        lappend failures "pin $name is on '$sides', wanted $wanted"
    }
    if {$wanted eq "west"} {
        lappend receive_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set receive_y [lsort -integer $receive_y]
set closest [um [$die dy]]
foreach lower [lrange $receive_y 0 end-1] upper [lrange $receive_y 1 end] {
    set closest [expr {min($closest, [um [expr {$upper - $lower}]])}]
}
puts [format "receive pins at least %.3f um apart" $closest]
if {$closest < 0.384} {
    lappend failures [format "receive pins %.3f um apart, closer than eight M4 tracks" $closest]
}
set clock_box [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
set offset [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]]
puts [format "rx_clk %.2f um from the middle of the receive edge" $offset]
if {abs($offset) > 1.0} {
    lappend failures "rx_clk is not in the middle of the receive edge"
}
set clock_box [[lindex [[$block findBTerm tx_clk] getBPins] 0] getBBox]
set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
puts [format "tx_clk %.2f um from the middle of the pair edge" $offset]
if {abs($offset) > 1.0} {
    lappend failures "tx_clk is not in the middle of the pair edge"
}

# routing layers: pins, supply straps and any wires at or below the slice's top layer
if {$max_layer ne "M5"} {
    lappend failures "flow routes the slice up to $max_layer, not M5"
}
set top_level [[[[ord::get_db] getTech] findLayer M5] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend failures "pin [$bterm getName] on [$layer getName]"
            }
            if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne "M5"} {
                lappend failures "supply pin [$bterm getName] on [$layer getName], not M5"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend failures "[$net getName] strap on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
foreach supply {VDD VSS} {
    if {![llength [[$block findBTerm $supply] getBPins]]} {
        lappend failures "no $supply pins"
    }
}

# chains: two, each from its own ports through one clock domain, every scan flop once
# the flop or input port that drives a net, through any repair buffers
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set domain {}
foreach clock {rx_clk tx_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set chains {}
set handle [open $out_dir/scan_chains.txt]
while {[gets $handle line] >= 0} {
    lassign [split $line " "] chain position name
    dict lappend chains $chain $name
}
close $handle
if {[lsort [dict keys $chains]] ne {0 1}} {
    lappend failures "chains [dict keys $chains], wanted 0 and 1"
}
set seen {}
dict for {chain links} $chains {
    set clocks {}
    set previous [lindex $links 0]
    if {$previous ne "scan_in\[$chain\]"} {
        lappend failures "chain $chain starts at $previous"
    }
    foreach name [lrange $links 1 end-1] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            lappend failures "chain $chain holds $name, which is no scan flop"
            continue
        }
        if {[dict exists $seen $name]} {
            lappend failures "$name is in chains [dict get $seen $name] and $chain"
        }
        dict set seen $name $chain
        dict set clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}] 1
        if {[net_source [[$inst findITerm SI] getNet]] ne $previous} {
            lappend failures "chain $chain: $name/SI is not driven from $previous"
        }
        set previous $name
    }
    set scan_out [lindex $links end]
    if {$scan_out ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain ends at $scan_out"
    }
    if {[net_source [[$block findBTerm $scan_out] getNet]] ne $previous} {
        lappend failures "chain $chain: $scan_out is not driven from $previous"
    }
    if {[string match $sync_first_stage $previous]} {
        lappend failures "chain $chain ends on a synchronizer's first stage"
    }
    puts "chain $chain: [expr {[llength $links] - 2}] flops on [dict keys $clocks]"
    if {[dict size $clocks] != 1 || [dict exists $clocks none]} {
        lappend failures "chain $chain spans clocks [dict keys $clocks]"
    }
}

# spare flops stay off the chains
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        if {[dict exists $seen [$inst getName]]} {
            lappend failures "spare [$inst getName] is in chain [dict get $seen [$inst getName]]"
        }
        continue
    }
    incr scan_flops
    if {![dict exists $seen [$inst getName]]} {
        lappend failures "[$inst getName] is in no chain"
    }
}
puts "scan flops $scan_flops, chained [dict size $seen], spare flops $spare_flops"

if {[llength $failures]} {
    foreach failure [lrange $failures 0 39] {
        puts "FAIL $failure"
    }
    puts "flow check: [llength $failures] failures"
    exit 1
}
puts "flow check passes"
