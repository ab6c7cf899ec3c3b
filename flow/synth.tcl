yosys -import

set level $::env(LEVEL)
source flow/setup.tcl
source flow/$level/setup.tcl
set out_dir $build_dir/$level
file mkdir $out_dir

# cell and macro views
foreach lib [concat $synth_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# design
set slang_args [list --top $design --keep-hierarchy --ignore-assertions]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
foreach dir $rtl_dirs {
    lappend slang_args {*}[lsort [glob $dir/*.v]]
}
read_slang {*}$slang_args
setattr -unset init
hierarchy -check -top $design

# Registers keep their RTL names and partners: no state machine recoding, and no merging
# of equal registers, such as the top bits of a binary and a Gray count.
yosys proc
opt_clean
setattr -set keep 1 t:$*dff*

# generic synthesis, each module on its own so that flattening keeps the instance paths
synth -top $design -noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire

# flops, RVT only
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# combinational mapping for delay
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.898"
close $handle
set abc_libs {}
foreach lib $synth_libs {
    if {[lsearch -exact $abc_flavors [lindex [split [file tail $lib] _] 2]] >= 0} {
        lappend abc_libs -liberty $lib
    }
}
setundef -zero
abc -script $abc_script {*}$abc_libs {*}$dont_use_args -constr $constraints -D $abc_delay_target

# clean netlist
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# area by module for the floorplan, which places the macros after the units that feed them
set stat_args {}
foreach lib [concat $synth_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $out_dir/1_synth.modules.stat stat -top $design {*}$stat_args

flatten
opt_clean -purge
check -assert -mapped

# Black boxes keep their RTL parameters, which the netlist readers of the later stages
# can't take. Hardened blocks are instantiated with their defaults, so the parameters go.
foreach module $blackboxes {
    foreach line [split [tee -q -s result.string dump t:$module] "\n"] {
        if {[regexp {^\s*parameter \\(\S+)} $line -> parameter]} {
            setparam -unset $parameter t:$module
        }
    }
}

tee -o $out_dir/1_synth.stat stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
