# BEFORE DETAILED ROUTING
# The clock trunk's rule (clock_trunk.tcl) doubles width and spacing on every
# layer. Detailed routing of the global route of 29a7961 stood at 29 markers
# from its ninth pass on: 24 Rect Only on M5, notches of about 24 by 27 nm
# where the trunk's 48 nm M5 meets its vias at the turns of clock_trunk_4_net,
# clock_trunk_6_net and clock_tap_u_bank1_6_net, and at clk_core's west pin
# 3 Rect Only and 2 Metal Spacing on M4, where the 48 nm wire joins the
# 24 nm pin between the pins of scan_en and axi_wstrb[3].
# So M5, which the trunk uses only for its short turns between the bands'
# M4 and M6 runs, takes the default width under the rule and keeps double
# spacing; and clk_core, the few microns from the pin to the trunk's first
# buffer, takes the default rule. The global route's guides, made with the
# wider rule, stay as they are.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL" || $trunk_rule eq ""} {
  error "pre_detail_route: no non-default rule clock_trunk in the database"
}
# M4 and M6 take three times the minimum width. The deck forbids a width
# that is an even multiple of the minimum on them (M4.W.3, M6.W.3), and the
# rule's double width gave 16 such markers in the north band at sign-off.
foreach name {M4 M6} {
  set layer [$tech findLayer $name]
  set rule [$trunk_rule getLayerRule $layer]
  if {$rule eq "NULL" || $rule eq ""} {
    error "pre_detail_route: the rule clock_trunk has no $name entry"
  }
  $rule setWidth [expr {3 * [$layer getWidth]}]
}

set m5 [$tech findLayer M5]
set m5_rule [$trunk_rule getLayerRule $m5]
if {$m5_rule eq "NULL" || $m5_rule eq ""} {
  error "pre_detail_route: the rule clock_trunk has no M5 entry"
}
set old_width [$m5_rule getWidth]
$m5_rule setWidth [$m5 getWidth]
set pin_net [$block findNet clk_core]
if {$pin_net eq "NULL" || $pin_net eq ""} {
  error "pre_detail_route: no net clk_core"
}
$pin_net setNonDefaultRule NULL
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
puts [format "Clock trunk rule: M5 width %d -> %d dbu (spacing %d kept); clk_core on the default rule; %d nets keep the rule" \
  $old_width [$m5_rule getWidth] [$m5_rule getSpacing] $ruled]
