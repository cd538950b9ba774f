# bgs_top power grid

source flow/lib/flow.tcl
source flow/$level/setup.tcl

read_libraries $macro_lefs $macro_libs
open_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails and M5/M6 straps serve the top's own cells. M7 to M9 straps cover the whole outline,
# lanes included, and the M9 straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16 -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.16 -extend_to_boundary
# Straps of 1.6 um on M8 and M9 need 1 um to their neighbour by the wide-metal spacing rule.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 4.32 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 4.32 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the deck's cut spacing, so the cuts get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes
# Each lane brings its own grid up to its M6 supply pins. The top's M7 straps drop onto them.
define_pdn_grid -name lanes -macro -cells bgs_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# model buffers
# Their supply pins are M4 bars, picked up by M5 straps over each macro. The grid halo stays
# inside the 2 um that tapcell keeps free of rows, or the first rail beside a macro loses its vias.
define_pdn_grid -name buffers -macro -cells {fakeram_256x128 fakeram7_64x256} -halo {1 1 1 1} -voltage_domains CORE
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen
global_connect
check_supply pdn
save_stage pdn
