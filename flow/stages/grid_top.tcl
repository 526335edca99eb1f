# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The top's own rows take M1 and M2 rails with M5 and M6 straps as in the partitions. M7 straps run north
# over the whole die and land on every partition's M6 straps; M8 and M9 carry the supply to its pins on M9.
# The M6 to M7 and M8 to M9 cut pitches keep the vias at the spacing that the rule deck wants.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cce_slice cce_seq} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
