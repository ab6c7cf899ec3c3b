# The top's database for the revision: release 1.1's routed top, read from its DEF over
# the revision's slice abstract. Nothing of the top's own layout changes.
set level rtmr_top
source flow/setup.tcl
source flow/$level/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(BASE_DEF)
source eco/spare_dont_touch.tcl
source eco/tech_rc.tcl
write_db $build_dir/$level/6_final.odb
