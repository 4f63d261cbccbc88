# Layout picture, in OpenROAD, with DEF and IMAGE

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram_256x64 fakeram_32x46 fakeregfile_64x64}
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "eou64_lane"} {
    set sram_masters {fakeram_256x128 fakeram_32x46}
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_def $::env(DEF)

# Cells, macros and pins; supply rails, and signal wires unless asked, left out
set wires [expr {[info exists ::env(WIRES)] && $::env(WIRES)}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $wires] -display_option [list Nets/Clock $wires]]
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}] {*}$options $::env(IMAGE)
