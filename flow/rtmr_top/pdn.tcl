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

# M6 pair centres: the middle of each span of rows between the slices' halos and the
# core's edges, where the pair fits, and three rows over each slice, which feed the
# slice's M5 supply straps
set pair_height 0.672
set pair_centres {}
set floor $core_floor
foreach frame [concat $frames [list [list $core_ceiling $core_ceiling]]] {
    lassign $frame bottom top
    set ceiling [expr {$bottom < $core_ceiling ? $bottom - $slice_halo : $core_ceiling}]
    if {$ceiling - $floor >= $pair_height} {
        lappend pair_centres [expr {($floor + $ceiling) / 2}]
    }
    set floor [expr {$top + $slice_halo}]
}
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
