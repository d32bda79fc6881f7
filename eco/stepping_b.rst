Stepping B
==========

Stepping B raises the hold uncertainty to 10 ps at both corners and lowers the
transition limit to 100 ps. Both steppings are delivered, so A's RTL, SDC and
scripts stay as they are and make rebuilds A's databases from them. B is an ECO
on each level's routed A database, with its own SDC, its own sign-off
configuration (signoff/LEVEL_b.toml, which includes the locked B limits) and
its own results in the FLOW_VARIANT ``b`` of the level's ORFS build.

Building B
----------

The rules are in eco/eco.mk. Each of B's stages is stamped like A's and runs
again only when the content of its inputs changes (eco/stamp.py, manifests in
build/LEVEL/stamps/b-STAGE.inputs).

.. list-table::
   :header-rows: 1

   * - Target
     - What it makes
   * - ``eco-LEVEL``
     - B's database, DEF, netlist, SPEF and SDC from A's 6_final.odb
   * - ``eco-gds-LEVEL``
     - B's GDS (ORFS ``do-gds`` on B's DEF)
   * - ``eco-abstract-LEVEL``
     - a partition's B views: LEF and Liberty at slow, typical and fast, one
       corner a session
   * - ``eco-views-tru_top``
     - the top's copy of the partitions' B views and GDS, in build/tru_top/views_b
   * - ``signoff-LEVEL_b``
     - the sign-off run of B, in build/signoff/LEVEL_b, recorded in runs/signoff.csv
   * - ``signoff-b``
     - every level's B sign-off run, then checks/eco_touch.py on all three levels

``eco-LEVEL`` depends on A's final stage, so A is rebuilt first where its
sources changed. The ECO reads the parasitics that A's own sign-off run
extracted (build/signoff/LEVEL/parasitics), and eco/start_check.py stops it
when that run was not on the current A database. The ECO uses 3 threads
(ECO_CORES) and sign-off 3 (ECO_SIGNOFF_CORES).

B's SDC is A's SDC followed by eco/stepping_b.sdc, which sets the hold
uncertainty of every clock to 10 ps and the transition limit to 100 ps. Make
writes it as build/LEVEL/results/asap7/LEVEL/b/LEVEL_b.sdc, and the ECO, B's
views and B's sign-off modes all read that copy. B's configuration takes A's
supply feeds, which eco/power_sources.py copies from A's configuration into
the same folder.

The ECO
-------

eco/eco.tcl runs in the level's ORFS environment:

1. A's database is read, with A's sign-off parasitics at SS and FF, and B's SDC.
2. Fill is removed and global routing is opened for incremental changes.
3. ``repair_design`` fixes slew against 100 ps (5% margin), then
   ``repair_timing -hold`` repairs hold at 10 ps of uncertainty (3 ps margin,
   at most 2% of the instances as buffers, HB delay cells allowed as in A),
   and ``repair_timing -setup`` recovers setup without new buffers.
4. Every cell that A placed and the repair left alone is locked for
   ``detailed_placement``, so that only new and resized cells move.
5. The wires of every net on a new, resized or moved cell are destroyed, and
   so are those of the cells within 1 um of such a cell in its row, because the
   router finds access points only on the pins of the nets that it routes and
   otherwise stops with DRT-1231 when it rips up a neighbour's net. Incremental
   global routing routes the changed nets, and ``detailed_route`` all of them.
   When the router still stops with DRT-1231, the named pin's net is destroyed
   as well and the router runs again.
6. Fill is placed, supplies are connected, and B's database, DEF, netlist and
   SPEF are written. The log gives the worst slack and the pins over the
   transition limit before and after, and the touched instances.

Clock buffers are left alone, since ``repair_design`` and ``repair_timing`` do
not size the clock nets, and no flop, macro or pin is edited.

At the top
----------

The top's ECO (``ECO_FULL_ROUTE``, eco/full_route.tcl) differs from the
partitions' in its routing and in three settings:

- Every pass estimates the nets that repair makes from placement and reads
  the extracted parasitics again over all others, recovers setup by sizing,
  and a pass after the first also runs where setup alone is missed.
- The touched nets lose their wires and get guides from a plain global
  route. The router then runs in a session of its own with every clock net
  held as special wiring (eco/held_route.tcl), so that it cannot move the
  clock tree's wires. Since it judges its wires against special wiring
  without the corner spacing and end-of-line rules, the clock nets then get
  their wires back, the router's own check judges the block in another
  session (eco/route_check.tcl), and each marker between a held clock net
  and a net that the session routed sends that net back to the router with the clock
  net's nearby shapes on M3 and above and the marker's own box on M2 and
  above as obstructions grown by 0.05 um, routed in a session of its own
  (eco/keepout_route.tcl), since the router reads obstructions only when it
  first reads the block; three rounds at most (eco/clock_keepout.tcl). The
  result is spliced into the ECO's database shape by shape.
- In the first pass, a clock net with an input over 95 ps loses its wire
  and is routed again at the default width on M6 and M7, the layers of
  least resistance that the top routes on; no cell of the tree changes.
- Three passes run, then eco/finish.tcl changes the flavor of drivers of
  nets still over 95 ps and of cells on setup paths under 5 ps, where that
  alone mends them; drivers of nets still over B's 100 ps are tried against
  that limit, and cells on hold paths under 1 ps go one flavor slower where
  that helps and keeps setup.

Frozen design
-------------

Each B configuration freezes, against A's 6_final.odb, the ports and their
pins and order, the outline, the logic (so only sizes, buffers and like swaps
may differ, and every register keeps its name) and the clock tree. Placement,
the base layers and the netlist are not frozen, since the ECO adds cells and
moves new ones.

Limits of the ECO
-----------------

checks/eco_touch.py compares A's and B's databases of each level and fails when
more than 3% of A's instances (fill and decap aside) were added, removed,
resized or moved, when SLVT is over 35% of the kit cells with a flavor, or when
hold buffers (hold repair's ``hold*`` cells and every HB cell) take over 10% of
the standard cell area, taps aside::

    openroad -python -no_splash -exit checks/eco_touch.py \
      tru_bank=build/tru_bank/results/asap7/tru_bank/base/6_final.odb,build/tru_bank/results/asap7/tru_bank/b/6_final.odb

A limit can be tightened with ``--touch-limit``, ``--slvt-limit`` and
``--hold-limit``, never loosened.

Run time
--------

In the first trials (runs/eco_tru_bank.rst, runs/eco_tru_tx.rst) the repair
took a few minutes, but the router passes over the whole partition however
few nets changed: about 10 minutes a pass for tru_bank and over 20 for tru_tx
on 3 threads, as long as A's own detailed routing.
