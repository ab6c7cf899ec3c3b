set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_db $out_dir/5_3_eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Spare tie nets, nets between spare cells and the tie block's bit nets must keep to M1
# to M3, so that a metal-only change on them leaves the masks from V3 up as they are. The
# detailed router takes some of them up to M4 although their guides stay on M2 and M3
# (route-16: five of the slice's 44 tie nets), so those are routed again here with
# every other wire held and the top layer at M3.
proc spare_nets {} {
    global block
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
        if {$spare_pins == [llength [$net getITerms]] || $tie_block} {
            lappend nets $net
        }
    }
    return $nets
}

proc above_m3 {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] > 3} {
            return 1
        }
    }
    return 0
}

set nets [spare_nets]
set high {}
foreach net $nets {
    if {[above_m3 $net]} {
        lappend high $net
    }
}
puts "spare route: [llength $high] of [llength $nets] spare and tie block nets reach V3 or above"

if {[llength $high]} {
    set work $out_dir/spare_route
    file delete -force $work
    file mkdir $work
    write_def $work/routed.def
    set handle [open $work/nets.txt w]
    puts $handle [join [lmap net $high {$net getName}] "\n"]
    close $handle
    close [open $work/extended.txt w]
    puts [exec python3 eco/held_nets.py hold M3 $tech_lef $work/routed.def $work/nets.txt $work/nets.txt \
        $work/extended.txt $work/scratch.def]

    # OpenROAD can abort in its teardown once the DEF is written and then hang, so the
    # route counts as done with its DEF complete, and is stopped a minute after that.
    set pid [exec env LEVEL=$level SCRATCH=$work/scratch.def ROUTED=$work/scratch_routed.def DRC=$work/drc.rpt \
        TOP_LAYER=M3 openroad -no_init -exit eco/held_route.tcl > $work/route.log 2>@1 &]
    set waited 0
    while {![catch {open /proc/$pid/stat} handle]} {
        set state [lindex [split [read $handle]] 2]
        close $handle
        if {$state eq "Z"} {
            break
        }
        if {[file exists $work/scratch_routed.def.done]} {
            incr waited 5
            if {$waited >= 60} {
                catch {exec kill -9 $pid}
            }
        }
        after 5000
    }
    if {![file exists $work/scratch_routed.def.done]} {
        error "spare route: no routed DEF, see $work/route.log"
    }
    set handle [open $work/drc.rpt]
    set markers [regexp -all {violation type:} [read $handle]]
    close $handle
    if {$markers} {
        error "spare route: $markers routing violations in $work/drc.rpt"
    }
    puts [exec python3 eco/held_nets.py wires $tech_lef $work/scratch_routed.def $work/nets.txt $work/wires.txt]

    # the new wiring replayed onto the nets
    set handle [open $work/wires.txt]
    set encoder [odb::dbWireEncoder]
    set net NULL
    while {[gets $handle line] >= 0} {
        set values [lrange [split $line] 1 end]
        switch [lindex [split $line] 0] {
            net {
                if {$net ne "NULL"} {
                    $encoder end
                }
                set net [$block findNet [lindex $values 0]]
                if {$net eq "NULL"} {
                    error "spare route: no net [lindex $values 0]"
                }
                odb::dbWire_destroy [$net getWire]
                $encoder begin [odb::dbWire_create $net]
            }
            path {
                $encoder newPath [$tech findLayer [lindex $values 0]] ROUTED
            }
            point {
                $encoder addPoint {*}$values
            }
            via {
                $encoder addTechVia [$tech findVia [lindex $values 0]]
            }
            rect {
                $encoder addRect {*}$values
            }
        }
    }
    if {$net ne "NULL"} {
        $encoder end
    }
    close $handle

    foreach net $high {
        if {[above_m3 $net]} {
            error "spare route: [$net getName] still reaches V3 or above"
        }
    }
    puts "spare route: [llength $high] nets routed again on M1 to M3"
}

write_db $out_dir/5_4_spare_route.odb
