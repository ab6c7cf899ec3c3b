# The patched and routed slice from its DEF: database, netlist and stream settings. Its
# parasitics are extracted afterwards from the written database, as the flow's extract
# stage does.

set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $out_dir/6_final.def

source eco/spare_dont_touch.tcl
source eco/tech_rc.tcl
check_placement -verbose

write_db $out_dir/6_final.odb
write_verilog $out_dir/6_final.v

# The stream reads the LEFs named in this technology file relative to the DEF's folder.
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    set relative [exec realpath --relative-to=[file normalize $out_dir] [file normalize $lef]]
    append lef_entries "<lef-files>$relative</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set handle [open $out_dir/klayout.lyt w]
puts -nonewline $handle $technology
close $handle
