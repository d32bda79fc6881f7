# SLVT CLOCK GATES
# The RTL's gates are ICGx1 in RVT, and every gated register waits for one.
# An SLVT ICGx2 in its place cuts about 20 ps from the whole tree at SS, since
# the tree builder balances the other registers to the gated ones.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [$inst getName] ICGx2_ASAP7_75t_SL
  }
}
