add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps in the top's own rows. M6 straps cross the banks' M5 supply pins every
# 10.8 um, with one pair across the middle of the banks, where sign-off's drop analysis feeds each
# bank's current into its pins; at 21.6 um and 3 um off the middle the top's drop was 11.3% of VDD.
# M7, M8 and M9 form the mesh, whose M9 straps are the supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.98
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 arrays at pdngen's own pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the top's M6 straps meet each bank's M5 supply pins
define_pdn_grid -name bank -voltage_domains CORE -macro -cells stlb_bank -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

# rails, straps and bank supply pins all joined
check_power_grid -net VDD
check_power_grid -net VSS
