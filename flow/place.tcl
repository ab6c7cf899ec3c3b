set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_db $out_dir/3_1_gpl.odb
read_timing_views SS
read_constraints $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use

estimate_parasitics -placement
repair_design
global_connect

detailed_placement {*}$legalize_options
optimize_mirroring
check_placement -verbose

# slow corner, ideal clocks
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flavors {R 0 L 0 SL 0}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set report [open $out_dir/3_place.rpt w]
puts $report [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report "cells $cells (taps and macros not counted)"
puts $report [format "SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" \
    [expr {100.0 * [dict get $flavors SL] / $cells}] [expr {100.0 * [dict get $flavors L] / $cells}] \
    [expr {100.0 * [dict get $flavors R] / $cells}]]
puts $report [format "utilization %.1f%% (%.1f um2 of cells, taps and macros in %.1f um2 of core)" \
    [expr {100.0 * $area / $core_area}] $area $core_area]
close $report
puts [exec cat $out_dir/3_place.rpt]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}

write_db $out_dir/3_place.odb
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/3_place.png
