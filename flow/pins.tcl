proc bus_order {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Places pins in list order from a start point along one edge, on the tracks of M4 for
# the side edges and M5 for the north and south edges. M5 pins skip the M5 supply
# straps, of which pdngen centres the first of each pair on the offset, and slots that
# an earlier run took.
proc place_pin_run {names edge start step} {
    global width height strap_pitch strap_offset strap_width strap_spacing used_slots
    if {![info exists used_slots]} {
        set used_slots {}
    }
    set track 0.048
    set clearance 0.072
    set position $start
    foreach name $names {
        while 1 {
            set slot [expr {0.012 + round(($position - 0.012) / $track) * $track}]
            set phase [expr {fmod($slot - $strap_offset + $strap_width / 2 + $clearance + 10 * $strap_pitch, $strap_pitch)}]
            set free [expr {![dict exists $used_slots $edge,[format %.3f $slot]]}]
            if {$free && ($edge in {west east} || $phase > 2 * $strap_width + $strap_spacing + 2 * $clearance)} {
                break
            }
            set position [expr {$position + ($step > 0 ? $track : -$track)}]
        }
        switch $edge {
            west { place_pin -pin_name $name -layer M4 -location "0.096 $slot" -pin_size {0.192 0.024} }
            east { place_pin -pin_name $name -layer M4 -location "[expr {$width - 0.096}] $slot" -pin_size {0.192 0.024} }
            south { place_pin -pin_name $name -layer M5 -location "$slot 0.096" -pin_size {0.024 0.192} }
            north { place_pin -pin_name $name -layer M5 -location "$slot [expr {$height - 0.096}]" -pin_size {0.024 0.192} }
        }
        dict set used_slots $edge,[format %.3f $slot] $name
        set position [expr {$slot + $step}]
    }
}

# Puts a buffer between a port and the logic it meets.
proc buffer_port {bterm prefix} {
    global buffer_cell
    set block [ord::get_db_block]
    set tag [string map {[ _ ] {}} [$bterm getName]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set inner [odb::dbNet_create $block ${prefix}_$tag]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] ${prefix}_buffer_$tag]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    return $buffer
}
