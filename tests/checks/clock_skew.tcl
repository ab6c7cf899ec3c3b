set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "rtmr_slice"}]
source flow/setup.tcl
source flow/$level/setup.tcl

# flop skew, and the register files' lead on the flops' mean, in ps
set clock_skew_limit 30
set register_file_lead_limit 55

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/$level/4_cts.odb"}]
set process_corners {slow SS fast FF typical TT}
if {![dict exists $process_corners $corner]} {
    puts "FAIL unknown corner $corner"
    exit 1
}
foreach file [list $odb_file $sdc] {
    if {![file exists $file]} {
        puts "FAIL $file not found"
        exit 1
    }
}

read_timing_views [dict get $process_corners $corner]
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer

# three buffers ahead of the registers of one leaf net, which must fail
if {[info exists ::env(FAULT)] && $::env(FAULT)} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    set flop [lindex [lsort $names] 0]
    set leaf [get_full_name [get_nets -of_objects [get_pins $flop/CLK]]]
    puts "fault: three buffers on $leaf"
    for {set k 0} {$k < 3} {incr k} {
        set loads [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $leaf -load_pins $loads \
            -buffer_name fault_delay_$k -net_name fault_net_$k
        set leaf [get_full_name [get_nets -of_objects [get_pins $flop/CLK]]]
    }
}

if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# flop clock pins, and every clock pin of the register files, whose read clock is no
# register clock to the timer
set register_files {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend register_files $pin
            }
        }
    }
}
if {$register_files eq {}} {
    puts "FAIL no register file clock pins found"
    exit 1
}
set flops {}
foreach pin [all_registers -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macros} {
        lappend flops $pin
    }
}

# rising edge, midway between early and late arrival
set arrivals {}
foreach {kind pins} [list flop $flops register_file $register_files] {
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set clocks [get_property $pin clocks]
        if {$early eq "" || $late eq "" || $clocks eq ""} {
            puts "FAIL no clock arrival at [get_full_name $pin]"
            exit 1
        }
        foreach clock $clocks {
            dict lappend arrivals [get_name $clock],$kind [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
        }
    }
}

# The flops' skew is held to the limit. Each register file is clocked ahead of its
# flops on purpose, by at most the lead limit and never behind their mean.
set failed 0
foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    if {![dict exists $arrivals $clock,flop]} {
        puts "FAIL no register of $clock found"
        set failed 1
        continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $clock,flop]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set sum 0.0
    foreach entry $sorted {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $sorted]}]
    puts [format "%s %s: %d flops, earliest %.1f ps (%s), latest %.1f ps (%s), mean %.1f ps, skew %.1f ps" \
        $clock $corner [llength $sorted] $earliest $earliest_pin $latest $latest_pin $mean $skew]
    if {$skew > $clock_skew_limit} {
        puts [format "FAIL %s skew %.1f ps at %s is over %.0f ps" $clock $skew $corner $clock_skew_limit]
        set failed 1
    }
    if {[dict exists $arrivals $clock,register_file]} {
        foreach entry [dict get $arrivals $clock,register_file] {
            lassign $entry arrival pin
            set lead [expr {$mean - $arrival}]
            puts [format "%s %s: %s at %.1f ps, %.1f ps ahead of the flops' mean" $clock $corner $pin $arrival $lead]
            if {$lead < 0 || $lead > $register_file_lead_limit} {
                puts [format "FAIL %s lead %.1f ps at %s is outside 0 to %.0f ps" $pin $lead $corner $register_file_lead_limit]
                set failed 1
            }
        }
    }
}
exit $failed
