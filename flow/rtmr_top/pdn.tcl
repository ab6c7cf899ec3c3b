add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_floor [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set core_ceiling [expr {double([[$block getCoreArea] yMax]) / $dbu}]

# slice frames from south to north
set frames {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtmr_slice"} {
        set box [$inst getBBox]
        lappend frames [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set frames [lsort -real -index 0 $frames]

# M6 pair centres: the south margin, each channel and gap, the north band, and three
# rows over each slice, which feed the slice's M5 supply straps
set pair_centres [list [expr {($core_floor + [lindex $frames 0 0]) / 2}]]
foreach lower [lrange $frames 0 end-1] upper [lrange $frames 1 end] {
    lappend pair_centres [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
}
lappend pair_centres [expr {([lindex $frames end 1] + $core_ceiling) / 2}]
foreach frame $frames {
    lassign $frame bottom top
    foreach fraction {0.1667 0.5 0.8333} {
        lappend pair_centres [expr {$bottom + $fraction * ($top - $bottom)}]
    }
}

define_pdn_grid -name core -pins M9

# rails, lifted by M5 straps that stop at the slices
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset

# The M6 pairs lie only where they serve. A 6 um channel holds no more than one net's
# M8 strap, so each pair reaches the mesh through the M7 straps.
foreach centre $pair_centres {
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -number_of_straps 1 \
        -pitch 1.0 -offset [expr {$centre - $core_floor - 0.192}]
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 4.0

# mesh over the whole die
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0 -extend_to_boundary

# Default via arrays between M6 and M7 stand 34 nm apart, and V6 spacing is 45 nm.
# Between M8 and M9 the default arrays break the cut rules of the GDS.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M5 strap pins meet the M6 pairs over them
define_pdn_grid -name slices -macro -cells rtmr_slice -halo "$slice_halo $slice_halo $slice_halo $slice_halo"
add_pdn_connect -grid slices -layers {M5 M6}

pdngen
