set level $::env(LEVEL)
set mode $::env(MODE)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set failures {}

read_db $out_dir/$::env(STAGE).odb
read_timing_views SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints as sign-off reads them
utl::teeStringBegin
read_sdc constraints/${design}_$mode.sdc
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects} $line]} {
        lappend failures "$mode constraint matches nothing: $line"
    }
}

# OpenSTA passes no edge through a clock gate whose test enable is held high, so in
# shift mode the gated registers and the chain links that they launch stay unclocked
# here. Sign-off times them, so only those endpoints are let through.
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            dict set gated [[$iterm getInst] getName] 1
        }
    }
}
proc launched_by_gated {pin_name} {
    global block gated
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term]} {
        return 0
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return 0
    }
    if {[dict exists $gated [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [dict exists $gated [[$iterm getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}

utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
set header ""
set gated_endpoints 0
foreach line [split $messages "\n"] {
    if {[regexp {^Warning} $line]} {
        set header $line
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        if {$mode eq "shift" && [regexp {unconstrained endpoints} $header] && [launched_by_gated $name]} {
            incr gated_endpoints
            continue
        }
        lappend failures "$mode $header $name"
    } elseif {[string trim $line] ne ""} {
        lappend failures "$mode check_setup: $line"
    }
}

# macros legal: fixed, inside the die, on the manufacturing grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name leaves the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macros] && $level eq "rtmr_slice"} {
    lappend failures "no macros found"
}

# every supply pin on its net, and each grid whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Before legalization the cells sit off the rails, so then only the grid itself is traced.
set grid_options [expr {[string match *gpl $::env(STAGE)] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend failures "$net grid: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    puts "[llength $failures] failures"
    exit 1
}
if {$gated_endpoints} {
    puts "$mode: $gated_endpoints endpoints behind clock gates left to sign-off"
}
puts "$level $mode at $::env(STAGE): constraints, macros and supplies pass"
