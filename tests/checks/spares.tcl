source flow/setup.tcl
set failures {}
set checked 0

# A metal-only revision names the spares it uses and the net of each pin it wires; those
# pins are checked against it, the spares' other pins as for an unused spare. The scan
# pins of its new flops are the scan shift check's.
set used {}
if {[info exists ::env(PATCH)]} {
    set handle [open $::env(PATCH)]
    while {[gets $handle line] >= 0} {
        if {[lindex $line 0] eq "scan"} {
            dict set used [lindex $line 1] SI scan
            dict set used [lindex $line 1] SE scan
        }
        if {[lindex $line 0] eq "use"} {
            foreach assignment [lrange $line 3 end] {
                lassign [split $assignment =] pin net
                dict set used [lindex $line 1] $pin $net
            }
        }
    }
    close $handle
}

# every stage after global placement that exists
foreach level {rtmr_slice rtmr_top} {
    set record_file $build_dir/$level/spares.txt
    foreach stage {3_place 4_cts 5_1_grt 6_final} {
        set odb_file $build_dir/$level/$stage.odb
        if {![file exists $odb_file]} {
            continue
        }
        if {![file exists $record_file]} {
            lappend failures "$level: $stage.odb but no spares.txt"
            continue
        }
        set db [odb::dbDatabase_create]
        odb::read_db $db $odb_file
        set block [[$db getChip] getBlock]

        # one gate moved by a site, one flop resized and one port spare tied low, which must fail
        if {[info exists ::env(FAULT)] && $::env(FAULT)} {
            foreach inst [$block getInsts] {
                if {[string match spare_*_nand2 [$inst getName]]} {
                    lassign [$inst getLocation] x y
                    $inst setPlacementStatus PLACED
                    $inst setLocation [expr {$x + 54}] $y
                    $inst setPlacementStatus FIRM
                    break
                }
            }
            foreach inst [$block getInsts] {
                if {[string match spare_*_flop_* [$inst getName]] && [string match SDFHx1* [[$inst getMaster] getName]]} {
                    $inst swapMaster [$db findMaster SDFHx2_ASAP7_75t_R]
                    break
                }
            }
            set port_spare [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_port_*]
            if {$port_spare ne ""} {
                set input [[$block findInst $port_spare] findITerm A]
                [$input getNet] setDoNotTouch 0
                [$input getInst] setDoNotTouch 0
                $input disconnect
                foreach net [$block getNets] {
                    if {[string match spare_*_low [$net getName]]} {
                        $net setDoNotTouch 0
                        $input connect $net
                        break
                    }
                }
                [$input getInst] setDoNotTouch 1
            }
        }

        set recorded {}
        set handle [open $record_file]
        set ports {}
        while {[gets $handle line] >= 0} {
            lassign [split $line] name master x y orient port
            dict set recorded $name [list $master $x $y $orient]
            if {$port ne ""} {
                dict set ports $name $port
            }
        }
        close $handle
        if {![dict size $recorded]} {
            lappend failures "$level: no spares recorded"
        }

        # spares, and the tie block, which the record holds as well
        set found 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match spare_* $name] && ![dict exists $recorded $name]} {
                continue
            }
            incr found
            if {![dict exists $recorded $name]} {
                lappend failures "$level $stage: $name is not in the record"
                continue
            }
            lassign [dict get $recorded $name] master x y orient
            set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            if {$now ne [list $master $x $y $orient]} {
                lappend failures "$level $stage: $name is $now, placed as $master $x $y $orient"
            }
            if {[$inst getPlacementStatus] ne "FIRM"} {
                lappend failures "$level $stage: $name is [$inst getPlacementStatus]"
            }
            set flop [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
            if {[$inst isDoNotTouch] == $flop} {
                lappend failures "$level $stage: $name is [expr {$flop ? "a dont_touch flop" : "a gate without dont_touch"}]"
            }

            # inputs on the cluster's ties, a clock or the recorded port, outputs open, or as the
            # revision wires them
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                set net [$iterm getNet]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$level eq "rtmr_slice" && [dict exists $used $name [$mterm getName]]} {
                    set wanted [dict get $used $name [$mterm getName]]
                    if {$wanted eq "scan"} {
                        continue
                    }
                    set actual [expr {$net eq "NULL" ? "no net" : [string map {\\ {}} [$net getName]]}]
                    if {$actual ne $wanted} {
                        lappend failures "$level $stage: $name/[$mterm getName] is on $actual, not on $wanted"
                    }
                    continue
                }
                if {[$mterm getIoType] eq "INPUT"} {
                    if {$net eq "NULL"} {
                        lappend failures "$level $stage: $name/[$mterm getName] is open"
                    } elseif {[dict exists $ports $name]} {
                        set bterm [$block findBTerm [dict get $ports $name]]
                        if {$bterm eq "NULL" || [$bterm getNet] ne $net} {
                            lappend failures "$level $stage: $name/[$mterm getName] is on [$net getName], not on port [dict get $ports $name]"
                        }
                    } elseif {[$mterm getSigType] ne "CLOCK" && ![string match spare_*_low [$net getName]] \
                        && ![string match spare_*_high [$net getName]]} {
                        lappend failures "$level $stage: $name/[$mterm getName] is on [$net getName]"
                    }
                } elseif {$net ne "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
                    lappend failures "$level $stage: $name/[$mterm getName] drives [$net getName]"
                }
            }
        }
        if {$found != [dict size $recorded]} {
            lappend failures "$level $stage: $found spares, [dict size $recorded] recorded"
        }
        puts "$level $stage: $found spares checked against the record"
        incr checked
        odb::dbDatabase_destroy $db
    }
}

if {!$checked} {
    lappend failures "no database after global placement to check"
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 39] {
        puts "FAIL $failure"
    }
    puts "spares: [llength $failures] failures"
    exit 1
}
puts "spares: every spare where it was placed, with its master and ties"
