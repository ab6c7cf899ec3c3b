# A copy of the placed slice's netlist in which the middle flop of the transmit chain is
# bypassed, so that the chain is one flop short. The scan shift check must fail on it.
set level rtmr_slice
source flow/setup.tcl
set out_dir $build_dir/checks/fault
file mkdir $out_dir

set links {}
set handle [open $build_dir/$level/scan_chains.txt]
while {[gets $handle line] >= 0} {
    lassign [split $line " "] chain position name
    if {$chain == 1} {
        lappend links $name
    }
}
close $handle

read_db $build_dir/$level/$::env(STAGE).odb
set block [ord::get_db_block]
set middle [expr {[llength $links] / 2}]
set bypassed [$block findInst [lindex $links $middle]]
set next [$block findInst [lindex $links [expr {$middle + 1}]]]
set chain_net [[$bypassed findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $chain_net
puts "bypassed [$bypassed getName]"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/bypassed_flop.v
