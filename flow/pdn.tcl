# Partition power grid: rails on M1 and M2 under the rows, straps on M5 that are
# also the partition's supply pins, where the top's M6 straps land

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell rows and straps
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -dont_use_vias {M5_M4widePWR*}

# SRAMs: their supply bars on M4 join the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5} -dont_use_vias {M5_M4widePWR*}

pdngen
