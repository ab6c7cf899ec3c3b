# A DEF carries no dont_touch. The spare gates, ties and tie nets, the revision tie block
# and the unread inputs' nets get it back as the flow set it; the spare flops stay free.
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

# tie block and unread inputs
foreach inst [[ord::get_db_block] getInsts] {
    set tie_block [expr {[regexp {\.u_(high|low)$} [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]}]
    if {!$tie_block && ![string match spare_port_* [$inst getName]]} {
        continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ($tie_block || [llength [$net getBTerms]])} {
            $net setDoNotTouch 1
        }
    }
}

