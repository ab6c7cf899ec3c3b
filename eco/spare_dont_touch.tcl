# A DEF carries no dont_touch. The spare gates, ties and tie nets get it back as the flow
# set it; the spare flops stay free.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^spare_.*_(low|high)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
