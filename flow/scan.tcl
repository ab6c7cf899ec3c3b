# execute_dft_plan and scan_replace don't serve ASAP7 (no lockups, wrong flop types), so
# flops are swapped and stitched here by odb.

# Every DFFHQN becomes the SDFH of the same drive. Both give QN as the inverse of the
# captured bit, so the function is unchanged and each chain inverts at every flop.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "no scan_en net"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $term] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "swapped $swapped flops to SDFH"
}

# Orders chain elements in vertical strips, west to east, up one strip and down the
# next. Each element is a list {instance input output}: a scan flop {name SI QN}, or a
# hardened block's own chain {name scan_in[i] scan_out[i]}. A synchronizer's first
# stage is moved off the end of the chain.
proc order_scan_elements {elements first_stage_pattern} {
    set block [ord::get_db_block]
    set strip [expr {10 * [$block getDbUnitsPerMicron]}]

    # one sort key: the strip, then the height up or down it
    set height [[$block getDieArea] yMax]
    set keyed {}
    foreach element $elements {
        set box [[$block findInst [lindex $element 0]] getBBox]
        set column [expr {([$box xMin] + [$box xMax]) / 2 / $strip}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend keyed [list [expr {$column * ($height + 1) + ($column % 2 ? $height - $y : $y)}] $element]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $item 1]
    }

    set last [expr {[llength $ordered] - 1}]
    for {set i $last} {$i >= 0 && [string match $first_stage_pattern [lindex $ordered $i 0]]} {incr i -1} {}
    if {$i < 0} {
        error "a chain of synchronizer first stages only"
    }
    if {$i != $last} {
        set ordered [concat [lreplace $ordered $i $i] [list [lindex $ordered $i]]]
    }
    return $ordered
}

# The port buffer that a net meets alone, or NULL. Floorplans name them *_buffer_*.
proc port_buffer {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return NULL
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match *_buffer_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
    }
    return $inst
}

# Links the elements in the order given from a scan-in port to a scan-out port, and
# writes one line a link to the chain file.
proc stitch_scan_chain {chain scan_in scan_out elements chain_file} {
    set block [ord::get_db_block]

    set in_term [$block findBTerm $scan_in]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        $in_term connect $net
    }
    set buffer [port_buffer $net]
    if {$buffer ne "NULL"} {
        set net [[$buffer findITerm Y] getNet]
    }
    set position 0
    puts $chain_file "$chain $position $scan_in"
    foreach element $elements {
        lassign $element name input output
        set inst [$block findInst $name]
        set in_iterm [$inst findITerm $input]
        if {[$in_iterm getNet] ne $net} {
            $in_iterm disconnect
            $in_iterm connect $net
        }
        set out_iterm [$inst findITerm $output]
        set net [$out_iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_scan_net"]
            $out_iterm connect $net
        }
        puts $chain_file "$chain [incr position] $name"
    }

    # the RTL ties the port low until the chain is stitched, behind its buffer if it has one
    set sink [$block findBTerm $scan_out]
    set old_net [$sink getNet]
    if {$old_net ne "NULL" && [port_buffer $old_net] ne "NULL"} {
        set sink [[port_buffer $old_net] findITerm A]
        set old_net [$sink getNet]
    }
    if {$old_net ne $net} {
        $sink disconnect
        $sink connect $net
        if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$old_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } else {
                    lappend ties [$iterm getInst]
                }
            }
            if {$loads == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $old_net
            }
        }
    }
    puts $chain_file "$chain [incr position] $scan_out"
    puts "chain $chain: $scan_in to $scan_out through [llength $elements] elements"
}
