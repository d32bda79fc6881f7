# Splices a routed DEF into the database before the router (prep.tcl's
# pre2.odb) by splice_routes, and counts the open nets after.
read_db /tmp/np/hr/pre2.odb
source /work/main/eco/procs.tcl
source /work/main/eco/full_route.tcl
source /work/main/eco/net_parts.tcl
set block [ord::get_db_block]
splice_routes $block $::env(DEF)
set nets {}
foreach net [$block getNets] { if {![$net isSpecial]} { lappend nets $net } }
puts "after splice: open [net_parts::open_nets $nets]"
