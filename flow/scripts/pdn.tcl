set input $::env(BUILD_DIR)/2_1_floorplan.odb
source flow/scripts/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, rails on M1 and M2 up to a mesh on M8 and M9
# M8 and M9 carry no signals, so their straps are as wide as M8 allows and dense enough to spread each bump's
# current within a few microns of its feed point
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(supply_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $pdn(mesh_width) -spacing $pdn(mesh_spacing) -pitch $pdn(mesh_pitch) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $pdn(mesh_width) -spacing $pdn(mesh_spacing) -pitch $pdn(mesh_pitch) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the kit's V6 and V8 spacing rules need wider via pitches than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories, their M4 supply rails joined by dense M5 straps to the core's M6
# a register file draws about 9 mA through an 8.4 um width, which the core's M5 pitch would pass through a dozen
# two-cut V5 vias. The grid's halo is below the placement halo so that the core's M5 straps reach the first
# full-width rail beside each macro.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $kit(macros) -halo [lrepeat 4 $pdn(macro_halo)]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn(macro_strap_pitch) -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/2_2_pdn.odb
