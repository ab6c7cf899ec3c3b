set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set lib_dir $build_dir/lib

# cell libraries by corner, RVT first
set threshold_flavors {RVT LVT SLVT}
foreach process_corner {SS FF TT} {
    set cell_libs($process_corner) {}
    foreach vt $threshold_flavors {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend cell_libs($process_corner) $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${process_corner}_nldm_$date.lib.gz
        }
        lappend cell_libs($process_corner) $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${process_corner}_nldm_220123.lib
    }
}
set macro_libs [list $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeregfile_64x64.lib]

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeregfile_32x46.lef $platform_dir/lef/fakeregfile_64x64.lef]

# synthesis
set synth_libs {}
foreach lib $cell_libs(SS) {
    lappend synth_libs $lib_dir/asap7/[file tail [string map {.gz {}} $lib]]
}
set flop_lib $lib_dir/asap7/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx2_ASAP7_75t_R

# floorplan
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
set place_density 0.62
set place_options {}
set legalize_options {}

# clock tree and timing repair, in ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set setup_margin 10
set hold_margin 10
set leaf_reach 20

# early derate of the hardened slices' timing views in the flow, empty for the SDC's
set block_early_derate {}

# repair at global route: an empty slew limit keeps the library's
set route_max_transition {}
set route_hold_margin 10

# ECO on the routed database, which patches when setup misses or hold falls below the
# floor, the 5 ps that the slice keeps in sign-off, since hold inside a block reads up to
# 6 ps worse on the flat netlist than alone. It then repairs hold to the margin, because
# the ECO's new wires have given up to 3 ps less hold than the resizer estimated. Route-20
# came out of routing at 7.9 ps, and an ECO for 0.1 ps stopped on a pin far from its patch.
set eco_hold_floor 5
set eco_hold_margin 8

# Fill in every threshold flavor, because the placer matches each filler's implant to
# the cells beside it.
set fill_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# die stack from north to south: band, eight slice rows with a channel inside each pair
# and a gap between pairs, margin; a buffer strip on each side edge
set north_band 8.0
set pair_channel 6.0
set pair_gap 2.0
set south_margin 2.0
set side_strip 5.0
set die_aspect 1.5

proc read_timing_views {corner} {
    global platform_dir cell_libs macro_libs block_libs
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat $cell_libs($corner) $macro_libs] {
        read_liberty $lib
    }
    if {[dict exists $block_libs $corner]} {
        read_liberty [dict get $block_libs $corner]
    }
}

# From the clock tree on, both corners are loaded together. The fast views name some
# XOR and XNOR arcs differently (STA-1111), and those arcs keep the slow tables.
proc read_corner_views {} {
    global platform_dir cell_libs macro_libs block_libs
    source $platform_dir/liberty_suppressions.tcl
    suppress_message STA 1111
    suppress_message STA 1140
    define_corners slow fast
    foreach {corner process_corner} {slow SS fast FF} {
        foreach lib [concat $cell_libs($process_corner) $macro_libs] {
            read_liberty -corner $corner $lib
        }
        if {[dict exists $block_libs $process_corner]} {
            read_liberty -corner $corner [dict get $block_libs $process_corner]
        }
    }
}

# Scan enable and test mode stay free in the flow, so that shift paths get hold repair.
# Sign-off holds them by case analysis in each mode.
proc read_constraints {sdc} {
    global block_early_derate
    array unset ::corner_reference
    read_sdc $sdc
    unset_case_analysis [get_ports {scan_en test_mode}]
    if {$block_early_derate ne "" && ![info exists ::timing_model]} {
        set_timing_derate -early $block_early_derate -cell_delay [get_lib_cells */rtmr_slice]
    }
}

# Port budgets count from the register nearest the mean clock arrival, which sign-off
# finds at each corner in a session of its own. With both corners loaded, at_mean_arrival
# takes one register for both, and the flow read the slice's receive input hold 9 ps better
# than sign-off did. Here a budget counts from sign-off's register of one corner and moves
# by its offset from each latency the budget must keep to, in the direction that tightens
# the check. A session with one corner, or a budget at a slice's clock pin, keeps the SDC's.
proc budget {direction words side value ports} {
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set index [lsearch -exact $words -reference_pin]
    if {$index >= 0} {
        set pin [lindex $words $index+1]
        set chosen [info exists ::clock_arrival::chosen($clock,[get_full_name $pin])]
    }
    if {$index < 0 || !$chosen} {
        set_${direction}_delay {*}$words $side $value $ports
        return
    }
    if {![info exists ::corner_reference($clock,$pin)]} {
        set ::corner_reference($clock,$pin) [corner_reference $clock]
    }
    lassign $::corner_reference($clock,$pin) reference offsets
    if {$reference eq ""} {
        set_${direction}_delay {*}$words $side $value $ports
        return
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set shift [dict get [list input,-min [expr {-$high}] input,-max [expr {-$low}] \
        output,-min $low output,-max $high] $direction,$side]
    set_${direction}_delay -clock $clock -reference_pin $reference $side [expr {$value + $shift}] $ports
}

# The latency that sign-off counts a clock's budgets from at each corner: that of the
# register nearest the mean, ranked as at_mean_arrival ranks them in a session of one
# corner. Where the clock also enters hardened slices, flat timing counts from the mean
# over the slices' registers too, which the views' insertion and flop counts give, so the
# flow keeps to both. Returns the register, of sign-off's ones, whose offset from these
# latencies varies least over the corners, with its offsets in ps.
proc corner_reference {clock} {
    global block_libs
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] < 2} {
        return {}
    }
    set rising {}
    dict for {pin corners} $pins {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $times $name]} {
            dict set rising $pin [dict get $times $name]
        }
    }
    set targets {}
    set candidates {}
    dict for {corner mean} $means {
        set ranked {}
        dict for {pin times} $rising {
            lappend ranked [list [expr {abs([dict get $times $corner] - $mean)}] [get_full_name $pin] $pin]
        }
        set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
        lappend targets [list $corner [dict get $rising $nearest $corner] "sign-off"]
        lappend candidates $nearest
    }

    # flat timing's mean over the top's and the slices' registers
    set slice_pins {}
    if {[dict exists $block_libs SS]} {
        source [file rootname [dict get $block_libs SS]].latency.tcl
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock] || ![string match rtmr_slice [[$inst getMaster] getName]]} {
                continue
            }
            foreach port [dict keys $clock_insertion] {
                set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/$port] vertices] 0] rise 1]
                if {[dict exists $times $name]} {
                    lappend slice_pins [list $port [dict get $times $name]]
                }
            }
        }
    }
    if {[llength $slice_pins]} {
        dict for {corner mean} $means {
            source [file rootname [dict get $block_libs [dict get {slow SS fast FF} $corner]]].latency.tcl
            set total [expr {$mean * [dict size $pins]}]
            set count [dict size $pins]
            foreach entry $slice_pins {
                lassign $entry port times
                set view [dict get $clock_insertion $port]
                set insertion [expr {1e-12 * ([dict get $view early] + [dict get $view late]) / 2}]
                set total [expr {$total + [dict get $view registers] * ([dict get $times $corner] + $insertion)}]
                incr count [dict get $view registers]
            }
            lappend targets [list $corner [expr {$total / $count}] "flat"]
        }
    }

    set best {}
    foreach candidate [lsort -unique $candidates] {
        set offsets [lmap target $targets {
            lassign $target corner latency
            sta::time_sta_ui [expr {[dict get $rising $candidate $corner] - $latency}]
        }]
        set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
        if {![llength $best] || $spread < [lindex $best 0]} {
            set best [list $spread $candidate $offsets]
        }
    }
    lassign $best spread reference offsets
    set report [lmap target $targets offset $offsets {format "%s %s %.1f" [lindex $target 0] [lindex $target 2] $offset}]
    puts "budget: $name counts from [get_full_name $reference], offsets in ps [join $report {, }]"
    return [list $reference $offsets]
}

# Writes the stage's figures beside its database: setup at the slow corner, hold at
# the fast one, cells without taps, fill and macros.
proc report_stage {stage} {
    global out_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set report [open $out_dir/$stage.rpt w]
    puts $report [format "setup WNS %.1f ps, TNS %.1f ps (slow)" \
        [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
    puts $report [format "hold WNS %.1f ps, TNS %.1f ps (fast)" \
        [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
    puts $report [format "hold WNS %.1f ps (slow)" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
    puts $report [format "cells %d, %.1f um2 (taps, fill and macros not counted)" $cells $area]
    close $report
    puts [exec cat $out_dir/$stage.rpt]
}
