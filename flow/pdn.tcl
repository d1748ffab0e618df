source flow/common.tcl
load_stage 2_floorplan

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps become the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[concat {*}[lmap {key value} $strap_m5 {list -$key $value}]] -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 {*}[concat {*}[lmap {key value} $strap_m6 {list -$key $value}]] -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 bars across their width. The core's M5 straps run over the macros,
# and this grid drops vias from them onto the bars.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# RESULTS
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
