# Kit views and settings shared by the layout stages

set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x64 fakeram_32x46 fakeregfile_64x64}
if {$level eq "eou64_lane"} {
    set sram_masters {fakeram_256x128 fakeram_32x46}
}
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Slow corner for setup, fast corner for hold, every Vt at each
set corner_codes {slow SS fast FF}
if {[info exists ::env(CORNERS)]} {
    set corner_codes $::env(CORNERS)
}
define_corners {*}[dict keys $corner_codes]
dict for {corner code} $corner_codes {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $code]
        }
    }
    # The SRAMs have only a typical view; the SDC derates it by 10% each way
    foreach master $sram_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}

# Cells that the repairs may not use: the weak drives as in the kit's platform but for
# the hold delay cells, and every sequential cell, since the flops come from synthesis
# and the scan swap
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
unset_dont_use {HB*xp67_ASAP7*}

proc read_kit_lef {} {
    global platform sram_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Constraints, failing on any SDC warning such as a name that matches nothing
proc read_constraints {sdc} {
    tee -quiet -variable sdc_log "read_sdc $sdc"
    puts $sdc_log
    if {[regexp {\[ERROR STA-|\[WARNING STA-[0-9]+\][^\n]* not found} $sdc_log]} {
        error "constraints $sdc: every command must match and run cleanly"
    }
}

# Steps that use the router's own options are defined in the hook file (LAYOUT_HOOKS);
# where it does not define one, the plain command stands in
proc source_hooks {} {
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        uplevel #0 [list source $::env(LAYOUT_HOOKS)]
    }
}

# Hold repair to the margin
proc flow_repair_hold {margin} {
    if {[info commands hook_repair_hold] ne ""} {
        hook_repair_hold $margin
    } else {
        repair_timing -hold -hold_margin $margin
    }
}

# Setup repair once the clock tree is built
proc flow_repair_setup {margin} {
    if {[info commands hook_repair_setup] ne ""} {
        hook_repair_setup $margin
    } else {
        repair_timing -setup -setup_margin $margin
    }
}

proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    # Clock wires go on M5, whose resistance is well under the platform's clock estimate
    set_wire_rc -clock -layer M5
}

proc save_stage {name} {
    global out_dir level
    write_db $out_dir/$name.odb
    write_def $out_dir/$name.def
}
