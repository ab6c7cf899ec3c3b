add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_floor [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set slice_height [expr {double([[[ord::get_db] findMaster rtmr_slice] getHeight]) / $dbu}]
set pair_pitch [expr {2 * $slice_height + $pair_channel + $pair_gap}]
set lowest_channel [expr {$south_margin + $slice_height + $pair_channel / 2}]

# rails in the channels, band and strips, lifted by M5 straps that stop at the slices
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset

# One M6 pair a pair period apart lands in the middle of every channel, and one more in
# the north band, so that M6 stays free for signals over the slices.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pair_pitch \
    -offset [expr {$lowest_channel - $core_floor - 0.192}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -number_of_straps 1 -pitch $north_band \
    -offset [expr {8 * $slice_height + $pair_channel * 4 + $pair_gap * 3 + $south_margin + $north_band / 2 - $core_floor - 0.192}]

# mesh over the whole die
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M5 strap pins meet the M8 mesh
define_pdn_grid -name slices -macro -cells rtmr_slice -halo "$slice_halo $slice_halo $slice_halo $slice_halo"
add_pdn_connect -grid slices -layers {M5 M8}

pdngen
