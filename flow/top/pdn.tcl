add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the top's rows, M6 to M9 over the whole die, M9 straps as supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# The rows of a channel are 9.828 um wide between the bank halos. At a 5.4 um pitch a strap of each
# rail could fall into a halo and leave the channel one strap per rail, so the pitch is 2.7 um:
# every channel gets three or four of each rail, and no cell is more than 2.7 um from one.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# Sign-off feeds each bank's whole current into its M5 supply pins at the bank's middle row, where
# its logic sits between the SRAM pairs. The M6 pair there straddles that row (offset 2.364), so
# both rails' V5 arrays stand within 0.34 um of it on every pin, and M6 is at its widest width.
# M7 at half the pitch halves the way along M6 to the next V6 array.
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.364
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 arrays at pdngen's own pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# a V5 array wherever an M6 strap crosses a bank's M5 supply pin, 13 along each pin
define_pdn_grid -name bank -voltage_domains CORE -macro -cells stlb_bank -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

# rails, straps and bank supply pins all joined
check_power_grid -net VDD
check_power_grid -net VSS
