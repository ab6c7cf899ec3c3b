# The patched and routed slice from its DEF: database, netlist, stream settings and
# extracted parasitics, with the timing of the new paths and the level's worst.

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
read_corner_views
set ::clock_tree_built 1
read_constraints $sdc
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

define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_final.spef
}

# the new paths: every pin of the spares the patch used, then the level's worst
set spares [get_cells -quiet [split $::env(USED_SPARES)]]
report_checks -path_delay max -scenes slow -through [get_pins -of_objects $spares] -group_path_count 4 -format full_clock_expanded
report_checks -path_delay min -scenes slow -through [get_pins -of_objects $spares] -group_path_count 4
report_checks -path_delay min -scenes fast -through [get_pins -of_objects $spares] -group_path_count 4 -format full_clock_expanded
report_checks -path_delay max -scenes slow -group_path_count 1
report_checks -path_delay min -scenes slow -group_path_count 1
report_checks -path_delay min -scenes fast -group_path_count 1
report_stage 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/6_final.png
