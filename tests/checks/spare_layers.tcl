source flow/setup.tcl
set failures {}

# Spare tie nets, nets whose every pin is on a spare cell, and the tie block's bit nets.
# Nets of one pin, such as a tie block's open outputs, carry no wiring.
proc spare_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} {
            continue
        }
        set spare_pins 0
        set tie_block 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            incr spare_pins [string match spare_* [$inst getName]]
            if {[$iterm isOutputSignal] && [regexp {\.u_(high|low)$} [$inst getName]]
                    && [string match TIE* [[$inst getMaster] getName]]} {
                set tie_block 1
            }
        }
        if {[regexp {^spare_.*_(low|high)$} [$net getName]] || $spare_pins == [llength [$net getITerms]] || $tie_block} {
            lappend nets $net
        }
    }
    return $nets
}

# a wire's vias from V3 up, and the layers of its segments and patches from M4 up
proc high_shapes {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set high {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
        }
        if {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
            if {[[$via getTopLayer] getRoutingLevel] >= 4} {
                lappend high [$via getName]
            }
            continue
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] >= 4} {
            lappend high [$layer getName]
        }
    }
    return $high
}
set checked 0

foreach level {rtmr_slice rtmr_top} {
    set odb_file $build_dir/$level/6_final.odb
    if {![file exists $odb_file]} {
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb_file
    set block [[$db getChip] getBlock]
    set nets [spare_nets $block]
    if {![llength $nets]} {
        lappend failures "$level: no spare or tie block net found"
    }

    # one tie net taken up to M4 at a pin, which must fail
    if {[info exists ::env(FAULT)] && $::env(FAULT)} {
        set tech [$db getTech]
        foreach net $nets {
            if {[string match spare_*_low [$net getName]] && [$net getWire] ne "NULL"} {
                lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
                set encoder [odb::dbWireEncoder]
                $encoder append [$net getWire]
                $encoder newPath [$tech findLayer M3] ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia [$tech findVia VIA34]
                $encoder addPoint [expr {$x + 432}] $y
                $encoder end
                break
            }
        }
    }

    set routed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend failures "$level: [$net getName] has no wiring"
            continue
        }
        set high [high_shapes $wire]
        if {[llength $high]} {
            lappend failures "$level: [$net getName] has [llength $high] shapes on V3 and above ([lsort -unique $high])"
        }
        incr routed
    }
    puts "$level: $routed spare and tie block nets checked for layers"
    incr checked
    odb::dbDatabase_destroy $db
}

if {!$checked} {
    lappend failures "no routed database to check"
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 39] {
        puts "FAIL $failure"
    }
    puts "spare layers: [llength $failures] failures"
    exit 1
}
puts "spare layers: every spare and tie block net on M1 to M3"
