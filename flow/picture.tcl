# Layout picture, in OpenROAD, with DEF and IMAGE

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(DEF)

# Cells and macros, pins and supply straps; signal wires only where asked
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible [expr {[info exists ::env(WIRES)] && $::env(WIRES)}]
gui::set_display_controls "Nets/Clock" visible [expr {[info exists ::env(WIRES)] && $::env(WIRES)}]
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}] $::env(IMAGE)
