# Layer and via resistance and capacitance as the start database carries them: the flow
# sets them on its technology, and a technology read from the LEF alone has none, which
# would extract every via as a short.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
foreach layer [[$start_db getTech] getLayers] {
    set target [[ord::get_db_tech] findLayer [$layer getName]]
    if {$target eq "NULL"} {
        error "layer [$layer getName] of the start database is not in the technology"
    }
    $target setResistance [$layer getResistance]
    $target setCapacitance [$layer getCapacitance]
}
odb::dbDatabase_destroy $start_db
