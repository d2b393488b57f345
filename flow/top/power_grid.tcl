add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, mesh on M7, M8 and M9, supply pins on M9
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M7}
add_pdn_connect -grid core_grid -layers {M7 M8}
# M8 to M9 cuts at the default pitch break the wire rules in the GDS
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# partitions join from their M6 pins
# default V6 arrays stand closer than the DRC deck's cut spacing
define_pdn_grid -name partition_grid -macro -cells qrd_partition -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078

# channel buffer rams get their own M5 and M6 straps, joined to the M7 mesh
define_pdn_grid -name ram_grid -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_stripe -grid ram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid ram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid ram_grid -layers {M4 M5}
add_pdn_connect -grid ram_grid -layers {M5 M6}
add_pdn_connect -grid ram_grid -layers {M6 M7} -cut_pitch 0.078

pdngen
