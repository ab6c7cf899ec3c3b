set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
read_timing_views SS
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints $sdc

source flow/scan.tcl
swap_scan_flops

source flow/$level/floorplan.tcl

write_db $out_dir/2_floorplan.odb
