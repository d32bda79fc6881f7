# ROUTER STOPS
# The router stops with DRT-1231 ("Pin ... does not have access point") when
# it rips up a net that it was not given, whose pins then have no access
# points. In the top's first route ECO, route_touched's fallback (eco/procs.tcl)
# then rerouted all 21,536 signal nets on their old guides (2 h 7 min), which
# laid the header bus longer and took setup from -49.3 to -180.5 ps. So here
# the router is called through route_with_retry: on DRT-1231 the wires of the
# named pins' nets, and of the nets of every cell within 2 um of their cells,
# are destroyed, and the router runs again with its own pin access, at most
# four runs in all, before the error goes on to the caller. The pins are read
# from the run's log, since the error that reaches Tcl holds only its code.
# The router's check at the end of its passes stops it with DRT-0206 where a
# net's wires leave a pin unreached ("checkConnectivity break, net NAME"); the
# top's B ECO met it on nets whose old wires stayed after repair joined them
# (eco/full_route.tcl). Those nets lose their wires too, and the router runs
# again within the same four runs.
# Sourced by eco/full_route.tcl (the top's B) and flow/tru_top/route_eco.tcl;
# they need eco/procs.tcl's is_fill.
#
# route_with_retry ROUTER LABEL ARGS: ROUTER is the command that runs the
# router (detailed_route, or a renamed one), LABEL starts each printed line.
proc route_with_retry {router label args} {
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set own_access [lsearch -all -inline -not -exact $args -no_pin_access]
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu 2.0]
  set handled {}
  for {set attempt 1} {1} {incr attempt} {
    set started [clock seconds]
    set failed [catch {$router {*}[expr {$attempt == 1 ? $args : $own_access}]} message]
    puts "$label: router attempt $attempt [expr {$failed ? "stopped with $message" : "ended"}] after [expr {[clock seconds] - $started}] s"
    if {!$failed} {
      return
    }
    if {!([string match *DRT-1231* $message] || [string match *DRT-0206* $message]) || $attempt == 4} {
      error $message
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {[string match *DRT-0206* $message]} {
      set nets {}
      foreach {line name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
        if {$name in $handled} {
          continue
        }
        lappend handled $name
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "$label: no net $name named by DRT-0206"
        }
        dict set nets $name $net
      }
      if {![dict size $nets]} {
        error "$label: DRT-0206 named no new net in $log"
      }
      set destroyed 0
      dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      puts "$label: DRT-0206 on [dict size $nets] nets ([join [dict keys $nets] {, }]); the wires of $destroyed of them destroyed"
      continue
    }
    set insts {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      if {$pin in $handled} {
        continue
      }
      lappend handled $pin
      regsub {/[^/]*$} $pin {} name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "$label: no instance for the pin $pin named by DRT-1231"
      }
      lappend insts $inst
    }
    if {![llength $insts]} {
      error "$label: DRT-1231 named no new pin in $log"
    }
    set nets {}
    foreach named $insts {
      set area [$named getBBox]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[is_fill $inst] || [$box xMax] < [$area xMin] - $reach || [$box xMin] > [$area xMax] + $reach
            || [$box yMax] < [$area yMin] - $reach || [$box yMin] > [$area yMax] + $reach} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$label: DRT-1231 on [llength $insts] pins; the wires of [dict size $nets] nets of their cells and those within 2 um destroyed"
  }
}
