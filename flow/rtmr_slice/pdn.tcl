add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M5 straps, which are also the slice's supply pins
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# register files: their M4 supply bars meet the straps crossing them
define_pdn_grid -name sram -macro -cells {fakeregfile_32x46 fakeregfile_64x64} \
    -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# pdngen also pins the M1 and M2 rail ends on the east and west edges. The slice's
# supply pins are its M5 straps alone, so the pins are rebuilt from those.
foreach supply {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $supply]
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    foreach strap $straps {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$strap
        $bpin setPlacementStatus FIRM
    }
}
