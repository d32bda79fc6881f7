# NET NAMES APART FROM INSTANCE NAMES
# insert_buffer numbers the buffer and the net that it is given from one
# count, so cts_repair.tcl's delay buffers (-buffer_name X_delay -net_name
# X_delay) left nets named as other instances, such as
# clock_core_north2_root_delay23456. A Verilog netlist cannot hold a wire and
# a cell of one name (sign-off's equivalence check stopped in yosys on it),
# and a SPEF reader takes such a net for the instance (STA-1652). Each such
# net of RESULTS_DIR/6_1_fill.odb gets the suffix _net, and the database is
# written again; the layout is unchanged.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    error "net names: $new is taken"
  }
  $net rename $new
  incr renamed
}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net names: [$net getName] is still an instance's name"
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Net names: $renamed nets renamed apart from instances"
