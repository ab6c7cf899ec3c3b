# Applies a gate-level patch file to a routed database: spare cells are wired in from
# their tie nets, pins of existing cells move, and new flops join a scan chain. Writes the
# patched database, its DEF, the list of nets whose pins changed and the new chain list.
# Any patch line that can't be applied exactly stops the script with a line saying why.

set start $::env(START)
set patch_file $::env(PATCH)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $start
set block [ord::get_db_block]

proc fail {message} {
    puts "ECO FAIL $message"
    exit 1
}

# names in the patch are written as the netlist prints them
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

# A net that loses a pin or is new is routed again whole; one that only gains pins keeps
# its wiring and gets a branch to each new pin.
set changed {}
set rerouted {}
set added {}
proc note_lost {net} {
    global changed rerouted
    if {$net ne "NULL"} {
        dict set changed [$net getName] 1
        dict set rerouted [$net getName] 1
    }
}
proc note_added {net iterm} {
    global changed added
    dict set changed [$net getName] 1
    dict lappend added [$net getName] "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

proc find_or_create_net {name} {
    global block
    foreach candidate [list $name [escaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    if {![string match eco_* $name]} {
        fail "net $name does not exist, and only eco_* nets are new"
    }
    set net [odb::dbNet_create $block $name]
    note_lost $net
    return $net
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# Spares, their tie nets and the nets of some cells are dont_touch; the flag is lifted for
# the edit and set again after it.
proc reconnect {iterm net} {
    set objects [list [$iterm getInst] $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
    }
    set flags [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    note_lost [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    note_added $net $iterm
    foreach object $objects flag $flags {
        $object setDoNotTouch $flag
    }
}

# A spare is unused while every input except its clock sits on a spare tie net, or for a
# port spare on its port's net, and no output is connected.
proc check_spare {inst name master} {
    if {$inst eq "NULL"} {
        fail "spare $name does not exist"
    }
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
        fail "spare $name is a $actual, not a $master"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {[string match spare_port_* $name] && $net ne "NULL" && [llength [$net getBTerms]]} {
                continue
            }
            if {$net eq "NULL" || ![regexp {^spare_.*_(low|high)$} [$net getName]]} {
                fail "spare $name is already used: [$mterm getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        } elseif {$net ne "NULL"} {
            fail "spare $name is already used: [$mterm getName] drives [$net getName]"
        }
    }
}

# chains as the flow listed them: chain, position, name
set chains {}
set handle [open [file join [file dirname $start] scan_chains.txt]]
while {[gets $handle line] >= 0} {
    lassign $line chain position name
    dict lappend chains $chain $name
}
close $handle

set used 0
set moved 0
set stitched 0
set handle [open $patch_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
        use {
            lassign $words - name master
            set inst [find_inst $name]
            check_spare $inst $name $master
            foreach assignment [lrange $words 3 end] {
                if {![regexp {^([^=]+)=(.+)$} $assignment -> pin net_name]} {
                    fail "line $number: $assignment is not PIN=NET"
                }
                reconnect [find_iterm $inst $pin] [find_or_create_net $net_name]
            }
            incr used
        }
        move {
            lassign $words - name pin net_name
            set inst [find_inst $name]
            if {$inst eq "NULL"} {
                fail "line $number: no instance $name"
            }
            reconnect [find_iterm $inst $pin] [find_or_create_net $net_name]
            incr moved
        }
        scan {
            lassign $words - name after
            set inst [find_inst $name]
            if {$inst eq "NULL"} {
                fail "line $number: no instance $name"
            }
            set found 0
            dict for {chain names} $chains {
                set index [lsearch -exact $names $after]
                if {$index >= 0} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                fail "line $number: $after is in no scan chain"
            }
            set next_inst [find_inst [lindex $names [expr {$index + 1}]]]
            if {$next_inst eq "NULL"} {
                fail "line $number: $after ends its chain, and only a flop may follow a new one"
            }
            set output [[find_iterm $inst QN] getNet]
            if {$output eq "NULL"} {
                fail "line $number: $name has no QN net to pass the chain on"
            }
            set next_si [find_iterm $next_inst SI]
            set link [$next_si getNet]
            reconnect [find_iterm $inst SI] $link
            reconnect [find_iterm $inst SE] [[find_iterm $next_inst SE] getNet]
            reconnect $next_si $output
            dict set chains $chain [linsert $names [expr {$index + 1}] $name]
            incr stitched
        }
        default {
            fail "line $number: unknown command [lindex $words 0]"
        }
    }
}
close $handle

# A net left with one pin, such as a tie cell's output that a patch moved off a revision
# bit, loses its wiring and is not routed.
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict unset rerouted $name
        dict unset added $name
        puts "eco: $name keeps one pin and no wiring"
    }
}

write_db $out_dir/patched.odb
write_def $out_dir/patched.def

set handle [open $out_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $handle $name
}
close $handle

# nets routed again whole, and the new pins of the nets that keep their wiring
set handle [open $out_dir/rerouted_nets.txt w]
foreach name [lsort [dict keys $rerouted]] {
    puts $handle $name
}
close $handle
# nets with a port, whose pin lies on the partition's top layer, are routed in a pass of
# their own with the upper layers
set handle [open $out_dir/port_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    if {[llength [[$block findNet $name] getBTerms]]} {
        puts $handle $name
    }
}
close $handle
set handle [open $out_dir/extended_nets.txt w]
foreach name [lsort [dict keys $added]] {
    if {[dict exists $rerouted $name]} {
        continue
    }
    foreach pin [dict get $added $name] {
        puts $handle "$name $pin"
    }
}
close $handle

set handle [open $out_dir/scan_chains.txt w]
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $handle "$chain $position $name"
        incr position
    }
}
close $handle

puts "eco: $used spares used, $moved pins moved, $stitched flops stitched, [dict size $changed] nets changed,\
    [dict size $rerouted] of them routed again whole"
