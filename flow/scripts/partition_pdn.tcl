# Partition supply grid, M1 to M6, with the supply pins on the M6 straps

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# standard cell rows and straps
# M1 and M2 follow the rails. M5 straps every 5.4 um and M6 straps every
# 8.64 um carry the current down from the top's M7 vias on the M6 pins. At
# 2.16 and 4.32 um the lane dropped only 0.3% of VDD, but the router's
# markers were twice as dense beside the M5 straps' via stacks, and the
# dematcher's global route overflowed on M6.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {1.5}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {8.64} -offset {0.5}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# memories
# Their supply bars run along M4 across the whole macro. Denser M5 straps
# cross them and land on the M6 straps above.
define_pdn_grid -name {memories} -voltage_domains {CORE} -macro \
  -cells {fakeram7_64x256 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {memories} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.5}
add_pdn_connect -grid {memories} -layers {M4 M5}
add_pdn_connect -grid {memories} -layers {M5 M6}
