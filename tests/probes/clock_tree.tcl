# Probe of the clock trees' structure: for each clock port of the level, the buffers,
# inverters and clock gates above its flip-flops (the register files' branches aside),
# each flip-flop's count of those cells between it and the port (its level), and the
# latest flip-flops at the corner.
# It judges nothing; the run record quotes it. An unparsed tree stops it with FAIL.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "rtmr_slice"}]
source flow/setup.tcl
source flow/$level/setup.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/$level/6_final.odb"}]
set latest_count 5
foreach file [list $odb_file $sdc] {
    if {![file exists $file]} {
        puts "FAIL $file not found"
        exit 1
    }
}
read_timing_views [dict get {slow SS fast FF typical TT} $corner]
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
}

# The cell that drives an input pin's net, and that cell's clock input: A for a buffer
# or an inverter, CLK for a clock gate. A port ends the walk.
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[llength [$net getBTerms]] > 0} {
        return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set inst [$other getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set input CLK
            } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
                set input A
            } else {
                return [list other [$inst getName] $master]
            }
            return [list cell $inst [$inst findITerm $input]]
        }
    }
    return {}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match SDF* [$master getName]] && ![string match DFF* [$master getName]]} {
        continue
    }
    set term [$inst findITerm CLK]
    set depth 0
    set cells {}
    while 1 {
        set found [driver_of $term]
        if {$found eq {}} {
            puts "FAIL no driver on the clock path of [$inst getName]"
            set failed 1
            break
        }
        if {[lindex $found 0] eq "port"} {
            set port [lindex $found 1]
            break
        }
        if {[lindex $found 0] eq "other"} {
            puts "FAIL [$inst getName]: clock path through [lindex $found 1] ([lindex $found 2])"
            set failed 1
            break
        }
        set cell [lindex $found 1]
        lappend cells [$cell getName]
        incr depth
        set term [lindex $found 2]
    }
    if {$found eq {} || [lindex $found 0] ne "port"} {
        continue
    }
    foreach name $cells {
        dict set tree $port $name 1
    }
    set pin [get_pins [$inst getName]/CLK]
    dict lappend arrivals $port [list [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}] [$inst getName] $depth]
}
if {$failed} {
    exit 1
}

foreach port [lsort [dict keys $arrivals]] {
    set buffers 0
    set gates 0
    foreach name [dict keys [dict get $tree $port]] {
        if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
            incr gates
        } else {
            incr buffers
        }
    }
    set histogram {}
    foreach entry [dict get $arrivals $port] {
        dict incr histogram [lindex $entry 2]
    }
    set counts {}
    foreach depth [lsort -integer [dict keys $histogram]] {
        lappend counts "$depth: [dict get $histogram $depth]"
    }
    puts [format "%s %s: %d flip-flops, %d buffers and inverters, %d clock gates; flip-flops by cells above them: %s" \
        $port $corner [llength [dict get $arrivals $port]] $buffers $gates [join $counts {, }]]
    set sorted [lsort -real -decreasing -index 0 [dict get $arrivals $port]]
    foreach entry [lrange $sorted 0 [expr {$latest_count - 1}]] {
        lassign $entry arrival name depth
        set loc [[$block findInst $name] getLocation]
        puts [format "%s %s: latest %.1f ps %s, %d cells above, at (%.1f, %.1f) um" $port $corner $arrival $name $depth \
            [expr {double([lindex $loc 0]) / $dbu}] [expr {double([lindex $loc 1]) / $dbu}]]
    }
    lassign [lindex $sorted end] arrival name depth
    puts [format "%s %s: earliest %.1f ps %s, %d cells above" $port $corner $arrival $name $depth]
}
exit 0
