# The patched region of a routed slice, for the run record: the pair edge from the
# register block to the buffer read logic, where the revision's spares stand. Only the
# wiring of the nets that the revision changed is drawn; the session saves nothing.
read_db $::env(ODB)
set changed {}
set handle [open $::env(NETS)]
while {[gets $handle name] >= 0} {
    dict set changed $name 1
}
close $handle
foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -area {80 0 136 16} -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
