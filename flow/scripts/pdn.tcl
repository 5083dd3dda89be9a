# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# bump mesh
# the bumps stand on a 50 um checkerboard from (25, 25) on the die. M8 and M9 carry no signals, so both are filled
# with 2 um pairs (the widest the rules allow) every 6.25 um, which puts a VSS strap 1.5 um left of each bump column
# and a VDD strap 1.5 um right of it. a bump takes two straps of its own net under its pad. the fourth run's grid,
# 1.6 um pairs every 12.5 um on M8 and every 25 um on M9, dropped 55.4 mV at the southeast SRAMs
set core [[ord::get_db_block] getCoreArea]
set mesh_x [expr {fmod(25.0 - 1.5, 6.25) - [ord::dbu_to_microns [$core xMin]]}]
set mesh_y [expr {fmod(12.5 - 1.5, 6.25) - [ord::dbu_to_microns [$core yMin]]}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset $mesh_y
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset $mesh_x

# M5 meets M8 in via stacks with short M7 landings. V6 and V7 cuts need 45 nm of spacing and V8 cuts more room for
# the GDS, so the arrays get their own cut pitch. the M6 landing takes the width of the M8 strap, over the
# 640 nm that M6 allows (M6.W.2 in the fourth run), so the stacks keep six rows of cuts
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# the core straps stop at the halo. with 2 um they stopped 5 nm short of the via on the last rail below the weight
# SRAMs, so that row was fed along its rail alone. the macros' M4 supply stripes are 96 nm wide, so the M5 pairs
# over them stand every 1.35 um
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram7_64x256 fakeram7_128x64} -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
