source flow/setup.tcl
file mkdir $lib_dir/asap7

# yosys and abc read the slow cell libraries unpacked
foreach lib $cell_libs(SS) copy $synth_libs {
    if {[string match *.gz $lib]} {
        set in [open $lib rb]
        zlib push gunzip $in
        set out [open $copy wb]
        fcopy $in $out
        close $in
        close $out
    } else {
        file copy -force $lib $copy
    }
}

# The kit's fakeregfile views carry a placeholder clock energy (1.345 pJ an edge) and
# 129 uW of leakage. Strip both so that the specification's macro power estimates are
# the only SRAM power counted.
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set i [string first "\{" $text $start]} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return $i
                }
            }
        }
    }
    error "unbalanced group after offset $start"
}

foreach macro {fakeregfile_32x46 fakeregfile_64x64} {
    set in [open $kit_lib_dir/$macro.lib]
    set text [read $in]
    close $in

    foreach clock {rclk wclk} {
        set pin [string first "pin($clock)" $text]
        if {$pin < 0} {
            error "$macro: no pin $clock"
        }
        set power [string first "internal_power" $text $pin]
        if {$power < 0 || $power > [group_end $text $pin]} {
            error "$macro: pin $clock has no internal_power group"
        }
        set line_start [expr {[string last "\n" $text $power] + 1}]
        set text [string replace $text $line_start [expr {[group_end $text $power] + 1}] ""]
    }

    if {![regsub {(\s)cell_leakage_power\s*:\s*[0-9.]+\s*;} $text {\1cell_leakage_power : 0.0;} text]} {
        error "$macro: no cell_leakage_power"
    }

    set out [open $lib_dir/$macro.lib w]
    puts -nonewline $out $text
    close $out
}
