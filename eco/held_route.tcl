# Routes the changed nets of a metal-only ECO in a scratch session. Every other net is
# routing blockage here, so the detailed router leaves its wiring as it is. The scratch
# DEF is read into a database of its own: special signal nets made in the routed database
# stop the router.

set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(SCRATCH)

# The pass's top layer: M3 keeps the masks from V3 up, a port pass needs the port's layer.
set_routing_layers -signal $min_layer-$::env(TOP_LAYER) -clock $min_layer-$::env(TOP_LAYER)

# the level's own global-route adjustments, since the held wiring crowds M2 as the full
# route did
source flow/$level/routing.tcl
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -verbose
detailed_route -output_drc $::env(DRC) -droute_end_iter 20 -verbose 1
check_antennas -report_file $::env(DRC).antennas

write_def $::env(ROUTED)
close [open $::env(ROUTED).done w]
