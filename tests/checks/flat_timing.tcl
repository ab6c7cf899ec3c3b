set mode $::env(MODE)
set corner $::env(CORNER)
set parasitics $::env(PARASITICS)
source flow/setup.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# cells at one corner and the register files' only view
suppress_msg 1212
foreach lib [concat $cell_libs([dict get {slow SS fast FF} $corner]) $macro_libs] {
    read_liberty $lib
}

# both levels' netlists, linked flat
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rtmr_top
set slices [get_cells u_slice_*]
if {[llength $slices] != 8} {
    puts "FAIL [llength $slices] slice instances in the flat netlist"
    exit 1
}

if {$parasitics ne "none"} {
    read_spef $::env(TOP_SPEF)
    foreach slice $slices {
        read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
}

# clocks propagate once both levels have a tree
set ::clock_tree_built $::env(TREES)
read_sdc constraints/rtmr_top_$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# In shift the scan enable holds every clock gate's SE at 1, where the timer passes no
# edge from CLK to GCLK and leaves the gated registers unclocked. The gates' SE pins are
# taken at 0 instead, with their enables free, so that the gated clocks reach them.
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
    if {![llength $gates]} {
        puts "FAIL no clock gates in the flat netlist"
        exit 1
    }
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    puts "shift: SE of [llength $gates] clock gates taken at 0"
}

# The slices' own crossing bounds. A receive clock reaches only its own slice, so each
# clock pair bounds exactly one instance's crossings.
set receive_clocks {a_rx_clk_00 a_rx_clk_01 b_rx_clk_00 b_rx_clk_01 a_rx_clk_10 a_rx_clk_11 b_rx_clk_10 b_rx_clk_11}
foreach clock $receive_clocks {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks tx_clk]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks tx_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks $clock]
}

# A 20 ns delay, read as SDF, on a gate that feeds a scan flop inside u_slice_5. Only a
# timing run that sees into the slice can find it.
if {[info exists ::env(FAULT)] && $::env(FAULT)} {
    set gate ""
    foreach flop [get_cells -filter "ref_name =~ SDFH*" u_slice_5/*] {
        set data_net [get_nets -of_objects [get_pins -of_objects $flop -filter "lib_pin_name == D"]]
        set driver [get_pins -of_objects $data_net -filter "direction == output"]
        set gate [get_cells -of_objects $driver]
        if {[regexp {^u_slice_5/_[0-9]+_$} [get_full_name $gate]]} {
            break
        }
        set gate ""
    }
    if {$gate eq ""} {
        puts "FAIL no gate found for the fault"
        exit 1
    }
    set input [lindex [get_pins -of_objects $gate -filter "direction == input"] 0]
    set sdf [open $out_dir/fault.sdf w]
    puts $sdf "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"rtmr_top\") (DIVIDER /) (TIMESCALE 1ps)"
    puts $sdf "  (CELL (CELLTYPE \"[get_property $gate ref_name]\") (INSTANCE [get_full_name $gate])"
    puts $sdf "    (DELAY (ABSOLUTE (IOPATH [get_property $input lib_pin_name] [get_property $driver lib_pin_name] (20000) (20000))))))"
    close $sdf
    read_sdf $out_dir/fault.sdf
    puts "fault: 20 ns from [get_full_name $input] to [get_full_name $driver]"
}

if {$parasitics ne "none"} {
    report_parasitic_annotation
}
foreach {check side} {setup max hold min} {
    set report $out_dir/${mode}_${corner}_$check.rpt
    report_checks -path_delay $side -sort_by_slack -format full_clock_expanded > $report
    report_checks -path_delay $side -group_path_count 3 -format end >> $report
}
# PHY and configuration ports, the paths that the top's own analysis times against the
# slice views
set interfaces [dict create \
    rx_data [list -from [get_ports {a_rx_data_* b_rx_data_*}]] \
    tx_data [list -to [get_ports {a_tx_data_* b_tx_data_*}]] \
    cfg_in [list -from [get_ports {cfg_in_valid cfg_in_data[*] cfg_out_ready}]] \
    cfg_out [list -to [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*]}]]]
set report $out_dir/${mode}_${corner}_ports.rpt
file delete $report
foreach {check side} {setup max hold min} {
    dict for {interface selection} $interfaces {
        report_checks -path_delay $side {*}$selection -format full_clock_expanded >> $report
        set path [lindex [find_timing_paths -path_delay $side {*}$selection] 0]
        puts [format "interface %s %s %s %.1f ps, %s to %s" $interface $check $corner \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}

report_check_types -max_slew -max_capacitance -violators > $out_dir/${mode}_${corner}_design_rules.rpt

set heading "$mode at the $corner corner, run $::env(FLAT_RUN)"

proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc append_line {file text} {
    set handle [open $file a]
    puts $handle $text
    close $handle
}

proc clock_name {path property} {
    set clock [get_property $path $property]
    if {$clock in {"" NULL}} {
        return "-"
    }
    return [get_full_name $clock]
}

# worst slack of each slice instance on its own receive clock and on tx_clk
set summary [open $out_dir/${mode}_${corner}_instances.rpt w]
puts $summary "# slack in ps of the paths that end in each slice, $heading"
puts $summary [format "%-10s %-12s %12s %12s %12s %12s" instance receive_clock \
    setup_receive setup_tx_clk hold_receive hold_tx_clk]
set paths_report $out_dir/${mode}_${corner}_instance_paths.rpt
file delete $paths_report
foreach slice $slices {
    set name [get_full_name $slice]
    set clock_loads [get_pins -of_objects [[[get_pins $name/rx_clk] term] net]]
    set receive [get_property [lindex $clock_loads 0] clocks]
    if {[llength $receive] != 1} {
        puts "FAIL $name/rx_clk carries [llength $receive] clocks"
        exit 1
    }
    set receive [get_full_name $receive]

    set cells [get_cells $name/*]
    set figures {}
    foreach {check side} {setup max hold min} {
        set worst [dict create $receive "" tx_clk ""]
        foreach path [find_timing_paths -to $cells -path_delay $side] {
            set clock [clock_name $path endpoint_clock]
            set slack [get_property $path slack]
            if {![dict exists $worst $clock] || [dict get $worst $clock] eq "" || $slack < [dict get $worst $clock]} {
                dict set worst $clock $slack
            }
        }
        dict for {clock slack} $worst {
            if {$slack eq ""} {
                puts "FAIL no $check path ends in $name on $clock"
                exit 1
            }
            if {$clock ni [list $receive tx_clk]} {
                puts "FAIL a $check path ends in $name on $clock, which is neither its receive clock nor tx_clk"
                exit 1
            }
        }
        dict set figures $check $worst
        append_line $paths_report "$name $check, $heading"
        report_checks -to $cells -path_delay $side -group_path_count 3 -format full_clock_expanded >> $paths_report
    }
    puts $summary [format "%-10s %-12s %12.1f %12.1f %12.1f %12.1f" $name $receive \
        [dict get $figures setup $receive] [dict get $figures setup tx_clk] \
        [dict get $figures hold $receive] [dict get $figures hold tx_clk]]
    puts [format "instance %s: %s setup %.1f ps, hold %.1f ps; tx_clk setup %.1f ps, hold %.1f ps" $name $receive \
        [dict get $figures setup $receive] [dict get $figures hold $receive] \
        [dict get $figures setup tx_clk] [dict get $figures hold tx_clk]]
}
close $summary

# compensation loop of each pair: requests from both slices into the arbiter, and its
# decisions and responses back into both slices
set report $out_dir/${mode}_${corner}_comp.rpt
file delete $report
foreach pair {0 1 2 3} {
    set arbiter [get_cells -quiet u_comp_arb_$pair.*]
    if {![llength $arbiter]} {
        puts "FAIL no cells of u_comp_arb_$pair in the flat netlist"
        exit 1
    }
    foreach {check side} {setup max hold min} {
        set figures {}
        foreach direction {requests decisions} {
            set slack_by_slice {}
            foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
                set slice u_slice_$index
                if {$direction eq "requests"} {
                    set pins [get_pins "$slice/comp_req_* $slice/comp_err\[*\] $slice/comp_active"]
                    set selection [list -through $pins -to $arbiter]
                } else {
                    set pins [get_pins "$slice/comp_dec_* $slice/comp_rsp_*"]
                    set selection [list -from $arbiter -through $pins]
                }
                set path [worst_path [find_timing_paths -path_delay $side {*}$selection]]
                if {$path eq ""} {
                    puts "FAIL no $check path of the $direction between u_comp_arb_$pair and $slice"
                    exit 1
                }
                lappend slack_by_slice [format "%.1f ps (%s)" [get_property $path slack] $slice]

                # report_checks frees the paths that find_timing_paths returned
                append_line $report "pair $pair, $direction of $slice, $check, $heading"
                report_checks -path_delay $side {*}$selection -format full_clock_expanded >> $report
            }
            lappend figures "$direction [join $slack_by_slice {, }]"
        }
        puts "pair $pair $check: [join $figures {; }]"
    }
}

# The slice's own budgets are read from its SDC for this mode, in a separate interpreter
# whose timer commands only record the port delays, case values and port exceptions.
set slice_ports {}
set directions {}
foreach pin [get_pins u_slice_0/*] {
    lappend slice_ports [get_property $pin lib_pin_name]
    dict set directions [get_property $pin lib_pin_name] [get_property $pin direction]
}
set reader [interp create]
$reader eval [list set slice_ports $slice_ports]
$reader eval {
    set budgets {}

    proc get_ports {args} {
        global slice_ports
        set found {}
        foreach pattern [concat {*}$args] {
            if {[string match -* $pattern]} {
                error "get_ports $pattern"
            }
            set glob [string map {[ \\[ ] \\]} $pattern]
            set count 0
            foreach port $slice_ports {
                if {[string match $glob $port] || [string match $glob [regsub {\[[0-9]+\]$} $port {}]]} {
                    lappend found [list port $port]
                    incr count
                }
            }
            if {!$count} {
                error "no slice port matches $pattern"
            }
        }
        return $found
    }
    proc get_clocks {args} {
        set found {}
        foreach name [concat {*}$args] {
            lappend found [list clock $name]
        }
        return $found
    }
    proc all_inputs {args} {
        return [get_ports *]
    }
    proc all_outputs {args} {
        return [get_ports *]
    }
    proc all_clocks {args} {
        return {}
    }
    proc get_lib_cells {args} {
        return {}
    }
    proc at_mean_arrival {clock} {
        return [list -clock $clock]
    }
    # the mode's SDC sources the sign-off helpers, left out here, and the budget block
    rename source source_file
    proc source {file} {
        switch -- [file tail $file] {
            sdc.tcl {}
            rtmr_slice_budgets.sdc {
                uplevel #0 [list source_file constraints/rtmr_slice_budgets.sdc]
            }
            default {
                error "source $file"
            }
        }
    }
    foreach command {set_units set_clock_uncertainty set_timing_derate set_driving_cell set_load} {
        proc $command {args} {}
    }

    proc note {objects text} {
        global budgets
        foreach object $objects {
            if {[lindex $object 0] eq "port"} {
                dict update budgets [lindex $object 1] entry {
                    dict lappend entry notes $text
                }
            }
        }
    }
    proc create_clock {args} {
        note [lindex $args end] clock
    }
    proc set_case_analysis {value objects} {
        note $objects constant_$value
    }
    proc set_max_delay {value args} {
        foreach option {-from -to} {
            set index [lsearch -exact $args $option]
            if {$index >= 0} {
                note [lindex $args $index+1] max_delay_$value
            }
        }
    }
    proc set_false_path {args} {
        foreach option {-from -to} {
            set index [lsearch -exact $args $option]
            if {$index >= 0} {
                note [lindex $args $index+1] [expr {"-hold" in $args ? "no_hold" : "false_path"}]
            }
        }
    }
    proc port_delay {direction arguments} {
        global budgets
        set clock -
        set sides {max min}
        set words {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            switch -- $word {
                -clock {
                    set clock [lindex $arguments [incr index]]
                    if {[llength [lindex $clock 0]] == 2} {
                        set clock [lindex $clock 0 1]
                    }
                }
                -reference_pin {
                    incr index
                }
                -max - -min {
                    set sides [string range $word 1 end]
                }
                -add_delay {
                }
                default {
                    if {[string match -* $word]} {
                        error "$direction delay option $word"
                    }
                    lappend words $word
                }
            }
        }
        lassign $words value objects
        foreach object $objects {
            set port [lindex $object 1]
            dict set budgets $port direction $direction
            dict set budgets $port clock $clock
            foreach side $sides {
                dict set budgets $port $side $value
            }
        }
    }
    proc set_input_delay {args} {
        port_delay input $args
    }
    proc set_output_delay {args} {
        port_delay output $args
    }
}
set sdc_file constraints/rtmr_slice_$mode.sdc
set handle [open $sdc_file]
if {[catch {$reader eval [read $handle]} message]} {
    puts "FAIL $sdc_file could not be read for the slice budgets: $message"
    exit 1
}
close $handle
set budgets [$reader eval {set budgets}]
interp delete $reader

# port limits from the [[timing.port]] entries of the slice's sign-off configuration,
# each in ps as -min at most and -max at least
set toml_file signoff/rtmr_slice.toml
set limits {}
set in_port 0
set handle [open $toml_file]
foreach line [concat [split [read $handle] \n] {{[end]}}] {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
        if {$in_port && ![dict exists $entry name]} {
            puts "FAIL $toml_file: a \[\[timing.port\]\] entry without a name"
            exit 1
        }
        if {$in_port && (![dict exists $entry modes] || $mode in [dict get $entry modes])} {
            lappend limits $entry
        }
        set in_port [expr {$line eq {[[timing.port]]}}]
        set entry {}
        continue
    }
    if {!$in_port || $line eq "" || [string match #* $line]} {
        continue
    }
    if {[regexp {^name\s*=\s*"([^"]+)"$} $line -> name]} {
        dict set entry name $name
    } elseif {[regexp {^modes\s*=\s*\[([^\]]*)\]$} $line -> names]} {
        dict set entry modes [regexp -all -inline {[a-z_]+} $names]
    } elseif {[regexp {^(input|output)_ns\s*=\s*\[\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]$} $line -> direction least most]} {
        dict set entry $direction [list [expr {1000 * $least}] [expr {1000 * $most}]]
    } elseif {![regexp {^[a-z_]+\s*=\s*("[^"]*"|[-0-9.]+|true|false)$} $line]} {
        puts "FAIL $toml_file: a \[\[timing.port\]\] line that is not read here: $line"
        exit 1
    }
}
close $handle

# one row for each bus, or for each bit where the bits of a bus differ
set rows {}
foreach port [lsort -dictionary $slice_ports] {
    set bus [regsub {\[[0-9]+\]$} $port {}]
    if {[dict exists $budgets $port notes] && "clock" in [dict get $budgets $port notes]} {
        continue
    }
    set attributes [list [dict get $directions $port]]
    foreach key {clock max min notes} {
        lappend attributes [expr {[dict exists $budgets $port $key] ? [dict get $budgets $port $key] : "-"}]
    }
    set limit -
    foreach entry $limits {
        set direction [dict get $directions $port]
        if {![dict exists $entry $direction] || ![string match [dict get $entry name] $port]} {
            continue
        }
        lassign [dict get $entry $direction] least most
        if {$limit ne "-"} {
            set least [expr {min($least, [lindex $limit 0])}]
            set most [expr {max($most, [lindex $limit 1])}]
        }
        set limit [list $least $most]
    }
    lappend attributes $limit
    dict lappend bus_bits $bus $port
    dict set bus_attributes $bus $port $attributes
}
dict for {bus bits} $bus_bits {
    set kinds [lsort -unique [dict values [dict get $bus_attributes $bus]]]
    if {[llength $kinds] == 1 && [llength $bits] > 1} {
        set indices [lmap bit $bits {regsub {^.*\[([0-9]+)\]$} $bit {\1}}]
        set label "$bus\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
        lappend rows [list $label $bits [lindex $kinds 0]]
    } else {
        foreach bit $bits {
            lappend rows [list $bit [list $bit] [dict get $bus_attributes $bus $bit]]
        }
    }
}

# worst slack through each row's pins over the eight placed slices
set report [open $out_dir/${mode}_${corner}_slice_ports.rpt w]
puts $report "# slice port budgets in ps and the worst slack through the ports of the eight slices, $heading"
set columns "%-20s %-9s %-8s %6s %6s %-10s %9s %-11s %-12s %9s %-11s %-12s %s"
puts $report [format $columns port direction clock max min limit setup setup_slice setup_clock \
    hold hold_slice hold_clock notes]
set detail {}
set overall {}
set untimed {}
foreach row $rows {
    lassign $row label bits attributes
    lassign $attributes direction clock max min notes limit
    set slice_side [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]
    set row_pins {}
    foreach slice $slices {
        set name [get_full_name $slice]
        dict set row_pins $name [get_pins [lmap bit $bits {string cat $name/ $bit}]]
    }
    set figures {}
    foreach {check side} {setup max hold min} {
        set worst ""
        set line [format "%-6s %-20s" $check $label]
        dict for {name pins} $row_pins {
            set path [worst_path [find_timing_paths -path_delay $side -through $pins]]
            if {$path eq ""} {
                append line [format " %9s" -]
                continue
            }
            set slack [get_property $path slack]
            append line [format " %9.1f" $slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $name [clock_name $path $slice_side]]
            }
        }
        lappend detail $line
        if {$worst eq ""} {
            lappend figures - - -
            continue
        }
        lappend figures [format %.1f [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]
        if {![dict exists $overall $check] || [lindex $worst 0] < [lindex [dict get $overall $check] 0]} {
            dict set overall $check [list [lindex $worst 0] $label [lindex $worst 1]]
        }
    }
    if {$max ne "-" && ([lindex $figures 0] eq "-" || ([lindex $figures 3] eq "-" && "no_hold" ni $notes))} {
        lappend untimed $label
    }
    puts $report [format $columns $label $direction $clock $max $min \
        [expr {$limit eq "-" ? "-" : [join [lmap value $limit {format %g $value}] /]}] \
        {*}$figures [expr {$notes eq "-" ? "-" : [join $notes ,]}]]
}
puts $report ""
puts $report [format "%-6s %-20s%s" check port [join [lmap slice $slices {format " %9s" [get_full_name $slice]}] ""]]
puts $report [join $detail \n]
close $report
foreach check {setup hold} {
    if {![dict exists $overall $check]} {
        puts "FAIL no $check path through any slice port"
        exit 1
    }
}
set port_summary [format "slice ports: %d rows, worst setup %.1f ps at %s of %s, worst hold %.1f ps at %s of %s" \
    [llength $rows] {*}[dict get $overall setup] {*}[dict get $overall hold]]
if {[llength $untimed]} {
    append port_summary ", no timed path through budgeted [join $untimed {, }]"
}
puts $port_summary

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "FIGURE flat_setup_slack_ns_%s_%s %.3f" $mode $corner $setup]
puts [format "FIGURE flat_hold_slack_ns_%s_%s %.3f" $mode $corner $hold]
