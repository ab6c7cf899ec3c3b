set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline at the planned utilization, cells counted as scan flops already
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set outline [expr {$cell_area / $utilization}]

# The die is 1.5 times as tall as wide, with eight slice rows in its height and a slice
# spanning its width between the strips, so w = a h + b. The core leaves one row free at
# the north and south edges, where the rails would lose their vias to the straps, and
# holds the cells: w (h - 2 inset) = outline.
set stack [expr {$north_band + 4 * $pair_channel + 3 * $pair_gap + $south_margin}]
set a [expr {8.0 / $die_aspect}]
set b [expr {$stack / $die_aspect - 2 * $side_strip}]
set inset $row_height
set p [expr {$b - 2 * $inset * $a}]
set q [expr {-2 * $inset * $b - $outline}]
set exact_height [expr {(-$p + sqrt($p * $p - 4 * $a * $q)) / (2 * $a)}]
set row_pairs [expr {int(ceil(($exact_height - 2 * $inset) / (2 * $row_height)))}]
set height [expr {2 * $row_pairs * $row_height + 2 * $inset}]
set sites [expr {int(round(($a * $height + $b) / $site_width))}]
set width [expr {$sites * $site_width}]
set core_area [expr {$width * ($height - 2 * $inset)}]
puts [format "slice outline %.3f x %.3f um for %.1f um2 of cells and macros, %.1f%% utilization" \
    $width $height $cell_area [expr {100.0 * $cell_area / $core_area}]]
if {$height < $min_height} {
    error [format "slice height %.2f um is under the %.1f um that the correction buffer needs" $height $min_height]
}

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $inset $width [expr {$height - $inset}]" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macros by master
set correction_buffers {}
set banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_64x64 { lappend correction_buffers [$inst getName] }
        fakeregfile_32x46 { lappend banks [$inst getName] }
    }
}
if {[llength $correction_buffers] != 1 || [llength $banks] != 2} {
    error "expected one fakeregfile_64x64 and two fakeregfile_32x46, found $correction_buffers $banks"
}
set banks [lsort $banks]

# The correction buffer stands east of the alignment and syndrome units, which take
# the full core height at the receive pins. Their width comes from their synthesized
# area at the planned utilization.
set front_end_area 0.0
set stat [open $out_dir/1_synth.modules.stat]
foreach line [split [read $stat] "\n"] {
    if {[regexp {Chip area for module '[^$']*\$rtmr_slice\.([^.']+)[^']*': ([0-9.]+)} $line -> unit area]
        && $unit in $front_end_units} {
        set front_end_area [expr {$front_end_area + $area}]
    }
}
close $stat
if {$front_end_area == 0.0} {
    error "no area for the front end units $front_end_units in 1_synth.modules.stat"
}
set core_height [expr {$height - 2 * $inset}]
set front_end_width [expr {$front_end_area / $utilization / $core_height}]
set buffer_x [expr {round(($front_end_width + $macro_halo) / $site_width) * $site_width}]
puts [format "front end %.1f um2, %.2f um wide, correction buffer at x = %.3f um" \
    $front_end_area $front_end_width $buffer_x]

# Macro pins all lie on the LEF's left edge, so MY turns them east, toward the corrector.
set correction_buffer [lindex $correction_buffers 0]
place_macro -macro_name $correction_buffer -location "$buffer_x $inset" -orientation MY
set buffer_box [[$block findInst $correction_buffer] getBBox]
set buffer_east [expr {[$buffer_box xMax] / double($dbu)}]
set buffer_north [expr {[$buffer_box yMax] / double($dbu)}]

# Every net that passes the correction buffer runs in the band between it and the outer
# edge, so the band holds no cells, whose pins would take its M2 tracks.
create_blockage -region "[expr {$buffer_x - $macro_halo}] $buffer_north [expr {$buffer_east + $macro_halo}] $height"

# elastic buffer banks against the north row, pins facing each other across the realign logic
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_y [expr {floor(($height - $inset - $bank_height) / 0.048) * 0.048}]
set west_bank_x [expr {round(($width - $bank_gap) / 2 / $site_width) * $site_width - $bank_width}]
set east_bank_x [expr {$west_bank_x + $bank_width + $bank_gap}]
place_macro -macro_name [lindex $banks 0] -location "$west_bank_x $bank_y" -orientation MY
place_macro -macro_name [lindex $banks 1] -location "$east_bank_x $bank_y" -orientation R0
foreach name [concat $correction_buffers $banks] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep standard cells below half density beside every macro pin edge, so that hold
# buffers at the SRAM inputs (about five an input) can sit next to the pins later.
set room_west [expr {$buffer_east + $macro_halo}]
create_blockage -region "$room_west 0 [expr {$room_west + $hold_room}] [expr {$buffer_north + $macro_halo}]" \
    -max_density $hold_room_density
set room_west [expr {$west_bank_x + $bank_width + $macro_halo}]
create_blockage -region "$room_west [expr {$bank_y - $macro_halo}] [expr {$room_west + $hold_room}] $height" \
    -max_density $hold_room_density
set room_east [expr {$east_bank_x - $macro_halo}]
create_blockage -region "[expr {$room_east - $hold_room}] [expr {$bank_y - $macro_halo}] $room_east $height" \
    -max_density $hold_room_density

# pins
source flow/pins.tcl

# Receive pins spread over the receive edge on M4, the clock in the middle, at the
# widest whole-track pitch that fits the core height.
set receive_pins [linsert [lreverse [bus_order {rx_data[*]}]] 20 rx_clk rx_rst_n]
set receive_pitch [expr {floor($core_height / [llength $receive_pins] / $m4_pitch) * $m4_pitch}]
set run [expr {([llength $receive_pins] - 1) * $receive_pitch}]
puts [format "receive pins every %.3f um, %d M4 tracks" $receive_pitch [expr {round($receive_pitch / $m4_pitch)}]]
place_pin_run $receive_pins west [expr {$height / 2 + $run / 2}] -$receive_pitch

# transmit data at mid height of the east edge
set transmit_pins [lreverse [bus_order {tx_data[*]}]]
set run [expr {([llength $transmit_pins] - 1) * $transmit_pin_pitch}]
place_pin_run $transmit_pins east [expr {$height / 2 + $run / 2}] -$transmit_pin_pitch

# pair edge, transmit clock in the middle, register path and test to the west, arbiter and status to the east
set middle [expr {$width / 2}]
place_pin_run tx_clk south $middle $pair_pin_pitch
set west_run [concat tx_rst_n [lreverse [bus_order reg_rsp_*]] [lreverse [bus_order reg_req_*]] \
    scan_en test_mode [bus_order {scan_in[*]}] [bus_order {scan_out[*]}]]
place_pin_run $west_run south [expr {$middle - $pair_pin_pitch}] -$pair_pin_pitch
set east_run [concat [bus_order comp_req_*] [bus_order {comp_err[*]}] comp_active [bus_order comp_dec_*] \
    [bus_order comp_rsp_*] stat_lane_up [bus_order {stat_event[*]}]]
place_pin_run $east_run south [expr {$middle + $pair_pin_pitch}] $pair_pin_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

# Every port that switches gets a buffer, placed with the logic. The clocks go to the
# tree, scan enable and test mode hold one value in each mode, and unread inputs stay
# unbuffered. The scan ports get theirs now, and the chains are stitched behind them.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in {rx_clk tx_clk scan_en test_mode}} {
        continue
    }
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ![string match scan_in* $name] && ($net eq "NULL" || ![llength [$net getITerms]])} {
        continue
    }
    buffer_port $bterm port
}

# taps, rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/rtmr_slice/pdn.tcl
