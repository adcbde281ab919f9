add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which are also the block's supply pins
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# the straps cross each SRAM's M4 supply stripes
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
