# LATER CLOCK AT u_bank0 AND u_bank3
# Sourced by flow/tru_top/pre_global_route.tcl, so that repair at global
# routing and every later stage time the banks' ports with this clock.
#
# Why: flat timing (checks/flat_timing.tcl) missed setup at SS by 8.8 ps on
# the release build's finals at 7b5b832, on scan_in ports into u_bank3's scan
# inputs and on u_snoop into u_bank0, paths that the top's sign-off with the
# partitions' views passes. The budgets of clk_core's ports count from the
# register nearest the mean clock arrival, and u_bank0's port registers were
# clocked 16.4 ps before that mean; the tru_bank view holds u_bank3's own
# scan input path and tree at nominal delay, without the 5% derate that flat
# timing applies (runs/flat_timing_probe.rst). Every top cell on the scan_in
# path is already SLVT, so the fix is a later clock at those two banks.
#
# The change was first made in the final stage, after repair. There it cost
# the paths out of u_bank3 what it gave the paths into it: in the build of
# df71d20 the flow read scan_out[17] from u_bank3's chain at -1.5 ps and
# u_bank3's offer at the scheduler at +4.5 ps (-1.5 ps in flat timing), both
# over 39 ps at global routing.
#
# What: the chain of buffers that drives a bank's clock pin alone (each net
# with one driver and one sink) is found by query from the pin, and its
# buffers nearest the pin go one flavor slower (L to R, SL to L). A change of
# flavor keeps each cell's outline and pins, so no wire changes. The counts
# are measured: with the release build's finals and sign-off parasitics,
# two at u_bank0 and three at u_bank3 (BUFx4 L to R) made the clock 15.7 ps
# later at u_bank0's pin and 23.4 ps at u_bank3's at SS, flat timing passed
# in both modes at SS and FF (setup +3.5 ps at SS, hold +3.8 ps at FF), and
# the top's own timing on the views kept setup at +20.7 ps and hold at
# +3.8 ps at FF with no new transition miss. Of the other sets measured so,
# one at u_bank0 and two at u_bank3 passed by +2.2 ps, all four at both
# banks missed by 1.3 ps (into u_tx: the budgets' mean moves later too), and
# all four at u_bank3 alone missed by 4.4 ps and broke port clock skew.
set bank_clock_slower {u_bank0 2 u_bank3 3}

set block [ord::get_db_block]
set slower {L R SL L}
set changed 0
foreach {part count} $bank_clock_slower {
  set partition [$block findInst $part]
  if {$partition eq "NULL"} {
    error "Bank clock: no instance $part"
  }
  set net [[$partition findITerm clk_core] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set sinks {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $sinks] != 1 || [llength $drivers] != 1 || [llength [$net getBTerms]]} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  puts "Bank clock: $part's clock pin alone is driven by [llength $chain] buffers: [join [lmap inst $chain {$inst getName}] {, }]"
  if {[llength $chain] < $count} {
    error "Bank clock: $part has [llength $chain] buffers of its own, fewer than $count"
  }
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavor]} {
      error "Bank clock: [$inst getName] ($master) has no slower flavor"
    }
    set new [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower $flavor]]
    if {$new eq "NULL"} {
      error "Bank clock: no master ${base}_ASAP7_75t_[dict get $slower $flavor]"
    }
    if {![$inst swapMaster $new]} {
      error "Bank clock: [$inst getName] could not take [$new getName]"
    }
    puts "Bank clock: [$inst getName] $master -> [$new getName]"
    incr changed
  }
}
puts "Bank clock: $changed buffers one flavor slower"
