# RELEASE PATH
# Left to itself, global placement pulls both first stages of the mux tree to
# the centre stage, and the release scheduler into the band over R1, so that
# the north band there carries two 256-bit buses and the scheduler's logic side
# by side, and overflows. Each stage is held in a region of the north band: the
# west stage over R1's rdata pins, the east stage over R2's, and the centre
# stage over the channel between R1 and R2, around the span of the fab_rdata
# pins (pins.tcl). The scheduler and its logic are held in the band from the
# middle of T to R0's rdata pins, where it carries no bus; held any tighter,
# the scheduler alone overflows the band.
# A region holds the unit's flops, its clock gates and the gate that drives
# each flop's D pin, but never a partition that drives one directly.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc pin_span {block inst_name pattern} {
  set left {}
  set right {}
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {$left eq {} || [$box xMin] < $left} {
      set left [$box xMin]
    }
    if {$right eq {} || [$box xMax] > $right} {
      set right [$box xMax]
    }
  }
  return [list $left $right]
}

# A gate of the fan-in that also drives another unit's registers directly
# stays out of a cone: the snoop queue's cone took a gate of the reset logic
# that the configuration unit shares, 420 um away at the other end of the
# north band, and the configuration's clock gate enable then ran there and
# back (-54.4 ps at global routing).
proc drives_other_unit {inst unit} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set other [$load getInst]
      set master [$other getMaster]
      if {([$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]])
          && ![string match "$unit.*" [$other getName]]} {
        return 1
      }
    }
  }
  return 0
}

# The region's sides are put on the site grid, since the detailed placer's
# check finds a cell that crosses a side that lies between sites. With cones
# set, the region also takes the whole combinational fan-in of the unit's
# flops, up to other flops, ports and partitions.
proc hold_in_region {block unit left right bottom top {cones 0}} {
  set origin [[$block getCoreArea] xMin]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set left [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
  set right [expr {$origin + (($right - $origin) / $site) * $site}]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region $unit]
  set pending {}
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]]} {
      continue
    }
    $group addInst $inst
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      lappend pending [$data getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {!$cones && [llength [$net getITerms]] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$driver getGroup] ne "NULL" || [$master isBlock] || [$master isSequential]
          || [string match ICG* [$master getName]]} {
        continue
      }
      if {$cones && [drives_other_unit $driver $unit]} {
        continue
      }
      $group addInst $driver
      if {$cones} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  puts [format "Region %s: %d cells in x %.1f to %.1f um" $unit [llength [$group getInsts]] \
    [ord::dbu_to_microns $left] [ord::dbu_to_microns $right]]
}

# The regions span the band's height.
set margin [ord::microns_to_dbu 3.0]
set band_bottom [[[$block findInst u_bank1] getBBox] yMax]
set band_top [$core yMax]

lassign [pin_span $block u_bank1 rdata*] left right
hold_in_region $block u_release_west [expr {$left - $margin}] [expr {$right + $margin}] $band_bottom $band_top
lassign [pin_span $block u_bank2 rdata*] left right
hold_in_region $block u_release_east [expr {$left - $margin}] [expr {$right + $margin}] $band_bottom $band_top

set width [ord::microns_to_dbu 40.0]
set centre [expr {([[[$block findInst u_bank1] getBBox] xMax] + [[[$block findInst u_bank2] getBBox] xMin]) / 2}]
hold_in_region $block u_release_centre [expr {$centre - $width / 2}] [expr {$centre + $width / 2}] $band_bottom $band_top

# The west end of the band stays free for the configuration unit, which would
# otherwise be pushed into the channel at the west edge and block the wires
# that run down it.
set transmit [[$block findInst u_tx] getBBox]
set west [expr {([$transmit xMin] + [$transmit xMax]) / 2 - [ord::microns_to_dbu 5.0]}]
lassign [pin_span $block u_bank0 rdata*] left right
hold_in_region $block u_release_scheduler $west [expr {$left - $margin}] $band_bottom $band_top 1

# RECEIVE PATH
# Left to itself, global placement packed the receive registers and the snoop
# queue into the 60 um of the south band just west of the centre, at over 80%
# cell density, and global routing overflowed there and sent beat buses round
# through the centre channel and the north band. The receive unit is held over
# the 120 um span of the receive pins (pins.tcl).
set south_bottom [$core yMin]
set south_top [[[$block findInst u_bank1] getBBox] yMin]
set span [ord::microns_to_dbu 60.0]
hold_in_region $block u_receive [expr {$centre - $span}] [expr {$centre + $span}] $south_bottom $south_top

# SNOOP QUEUE
# Left free, the snoop queue settled in the centre channel and the north band
# over it, beside the release unit's centre stage and the fab_rdata pins, and
# global routing sent its read-mux nets round the partitions (477 ps of setup
# missed). It is held with its whole fan-in in the north band east of R3's
# rdata pins, under the fab_out pins, where no release bus runs. The header bus
# from the receive registers is the one long route it adds, with a register at
# each end.
lassign [pin_span $block u_bank3 rdata*] left right
hold_in_region $block u_snoop [expr {$right + $margin}] [$core xMax] $band_bottom $band_top 1

# The receive unit's snoop slot registers feed only the queue's entry enables,
# so they are held with the queue: in the receive unit's region the enables
# started 400 ps of wire away from their clock gates (-149.5 ps at global
# routing).
set snoop_group [$block findGroup u_snoop]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_receive.snoop_valid*} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  [$inst getGroup] removeInst $inst
  $snoop_group addInst $inst
  incr moved

  # The gate at D takes the reset, which reaches the queue anyway, so it
  # moves too and the long wire carries only the slot kinds.
  set data [[$inst findITerm D] getNet]
  foreach iterm [$data getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [$driver getGroup] ne "NULL" && [llength [$data getITerms]] == 2} {
      [$driver getGroup] removeInst $driver
      $snoop_group addInst $driver
    }
  }
}
if {$moved == 0} {
  error "Region u_snoop: no snoop slot register of the receive unit found"
}
puts "Region u_snoop: $moved snoop slot registers of the receive unit"

# The slot registers take the link state from a copy of link_active held here
# too. Through link_active itself, which stays by the scheduler at the west end
# of the band, their path crossed both bands by way of the receive pin
# register (-143.7 ps at SS in the sign-off of c9445b8).
set copies 0
foreach inst [$block getInsts] {
  if {[string match {u_link_state.snoop_link_active*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $snoop_group addInst $inst
    incr copies
  }
}
if {$copies != 1} {
  error "Region u_snoop: $copies copies of link_active found, not one"
}
