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

source flow/stream.tcl
