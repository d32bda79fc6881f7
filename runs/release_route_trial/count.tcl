# Counts the open nets of a DEF by eco/net_parts.tcl.
set P /opt/orfs/flow/platforms/asap7
read_lef $P/lef/asap7_tech_1x_201209.lef
read_lef $P/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $::env(DEF)
source /work/main/eco/net_parts.tcl
set nets {}
set nowire 0
foreach net [[ord::get_db_block] getNets] { if {![$net isSpecial]} { lappend nets $net; if {[$net getWire] eq "NULL"} {incr nowire} } }
puts "count: [llength $nets] nets, $nowire without wire, open: [net_parts::open_nets $nets]"
