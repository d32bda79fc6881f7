# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 follow the rails, M5 straps run north and M6 straps east. The M6
# straps are the partition's supply pins, where the top's M7 straps land.
# The top feeds them only every 10.8 um, so an SRAM between two M7 straps
# draws its current along the M6 straps over it: at 0.288 um every 5.4 um
# that took 6.3 of the 8.4 mV that the 64x28 dropped. They are as wide as the
# layer allows and twice as dense.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs' supply pins are M4 bars across the whole macro. At the core's
# 5.4 um pitch the M5 straps left a point of the 64x28 up to 2.7 um of thin
# M4 bar away from a via, so M5 straps 1.08 um apart run over every macro,
# with vias down to each bar and up to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
define_pdn_grid -name sram_turned -voltage_domains CORE -macro -default \
  -orient {R90 R270 MXR90 MYR90} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram_turned -layers {M4 M5}
