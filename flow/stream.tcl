# The stream reads the LEFs named in this technology file relative to the DEF's folder.
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
    set relative [exec realpath --relative-to=[file normalize $out_dir] [file normalize $lef]]
    append lef_entries "<lef-files>$relative</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set handle [open $out_dir/klayout.lyt w]
puts -nonewline $handle $technology
close $handle
