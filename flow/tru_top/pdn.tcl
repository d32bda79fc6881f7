# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The bands and channels have M1 and M2 rails, M5 straps running north and M6
# straps running east, like the partitions. M7 straps run north across the
# whole strip and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 offset keeps a VDD strap clear of the partitions' halo at the top of
# the south band: at 0.513 um pdngen dropped it, and the band's top rows hung
# on the M5 straps.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.459
# The M7 straps carry the partitions' current from the feed points. Every
# 10.8 um they gave most of the rebuild's 3.69% drop; every 3.6 um they take
# 38% of M7, which the signals hardly use. The deck allows M7 no wider than
# 0.64 um, and no even multiple of the minimum width.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 3.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces M6-M7 cuts 34 nm apart where the rules want 45 nm, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
# Each partition's supply pins are its M6 straps, which the M7 straps cross.
# The rows stop 1.08 um from every partition, and the core grid's straps stop
# about half a micron short of their halo. With a halo of a whole row, the last
# row below or above a partition lost its rail's vias to the M5 straps, so the
# halo is a single row at the long edges and two sites more at the channels.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {tru_tx tru_bank} \
  -halo {0.54 0.27 0.54 0.27}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
