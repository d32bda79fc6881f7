Top closure after the first sign-off in the new shape
=====================================================

The top's sign-off run at 4afd856 ended SIGNOFF FAIL on slack, electrical,
IR drop and DRC (runs/route_tru_top.rst, last sections). We read each miss
back to its cause on that run's reports and on the flow's databases of the
same build, and changed the flow and, in one place, the RTL. All runs here
were made on this machine from the build of 4afd856's partitions, which did
not change.

Causes found
------------

- Setup, -49.3 ps on 16 snoop entry clock gates: the gates' enable came from
  the header bits of the receive unit's first band register (u_receive
  band1_data), which cross both bands to the queue, and the gates hang on the
  tap about 210 ps before the registers' mean. The slot kinds are now decoded
  from the pin register and registered beside band1_data (the RTL change of
  70fb995), and the placement regions hold those four registers and the gate
  at their D pin with the snoop queue.
- Setup, -13.0 ps on the snoop search bus into u_bank0: the same path read
  +16.8 ps on the global route of that build, so it lost 29.8 ps to the
  detailed routes. Not treated on its own.
- Hold, -16.6 ps at FF on 10 clk_cfg to clk_core paths in u_config: clk_cfg
  was balanced to clk_core at SS only. Its delay chain is all cell delay, so
  at FF it came 59 ps before clk_core. On the global route the worst of these
  paths read +15.2 ps at FF with FF loaded alone, and the trunk came 18.6 ps
  later on the extracted routes. cts_repair.tcl now adds chain buffers until
  clk_cfg is as late at SS as it is early at FF (one buffer in this build:
  +29.9 ps at SS, -9.9 ps at FF on placement parasitics).
- The flow's own timing reports: with no failing path, the worst slack printed
  for a corner was the worst of the first path group only. The fast corner's
  hold at global routing read +43.3 ps where the worst path had +15.2 ps. The
  report now sorts by slack. The figures of earlier records that come from
  these reports at typical and fast are not corrected.
- Removal, -83.4 ps in shift mode on rst_cfg_n at the clk_cfg reset
  synchronizer: the flow's SDC made the reset ports false paths for hold, so
  no repair saw it. The flow mode now keeps the removal checks of shift mode.
- Slew, 348 pins over 150 ps at SS, the worst at scan_out[23] (330 ps):
  repair judges no slew at an output port, and on the global route of that
  build scan_out[23] already had 622 ps over 230 um of wire from a BUFx16f.
  Scan ports get a buffer at their pins after the chains are stitched, and
  every output port whose driver pin stands more than 20 um away gets one
  before global routing. After setup repair at global routing, repair_design
  runs again at 20% inside the limits, because setup repair had sized up loads
  and left 59 pins over (a BUFx5 driving 56 inputs at 208 ps).
- DRC, 16 width markers (M4.W.3, M6.W.3): the clock trunk's rule was twice
  the minimum width on M4 and M6. It is three times now, as in the trial of
  runs/route_tru_top.rst.
- IR drop, 3.69% on VDD: see the next section.
- The delay buffers of cts_repair.tcl got net names equal to other instances'
  names. They are now named apart at the source; net_names.tcl stays as a
  guard.

IR drop of the top grid
-----------------------

We rebuilt the top grid of 4afd856's final database with variants of pdn.tcl
(pdngen on the database with its supply wires taken off) and solved the static
drop with analyze_power_grid, with the same instance power, layer resistance
and feed points as that sign-off run. Note that this used a copy of the
sign-off run's generated IR script, outside the repository, for the what-if.
Rebuilt as it stood, the grid read 3.69% on VDD and 2.67% on VSS, as in
sign-off. pdngen skipped no via in any variant, but it ignores the signal
wires, so the what-if is optimistic where straps now cross routed wires.

On the strap that feeds the VDD hot spot, M7 alone dropped 16.1 mV of the
25.8 mV. The south band's top rows (y = 18.3 to 24.0 um) also had no VDD M6
strap: at an offset of 0.513 um it fell 0.04 um from the partitions' halo and
pdngen dropped it, so those rows hung on the 0.12 um M5 straps.

.. list-table::
   :header-rows: 1

   * - M7 straps
     - M6 offset (um)
     - VDD worst
     - VSS worst
     - M7 tracks taken
   * - 0.544 um every 10.8 um (as built)
     - 0.513
     - 3.69%
     - 2.67%
     - 12.8%
   * - 1.184 um every 5.4 um
     - 0.513
     - 1.83%
     - 1.64%
     - 49.2%
   * - 0.608 um every 5.4 um
     - 0.459
     - 2.02%
     - 2.01%
     - 27.9%
   * - 0.544 um every 10.8 um
     - 0.459
     - 3.15%
     - 2.67%
     - 12.8%
   * - 0.544 um every 3.6 um (adopted)
     - 0.459
     - 1.79%
     - 1.60%
     - 38.0%
   * - 0.544 um every 2.7 um
     - 0.459
     - 1.71%
     - 1.57%
     - 51.2%

The 1.184 um strap breaks the deck's rule M7.W.2 (no wider than 0.64 um);
it was in the first global route trial below before the deck was read for it.
With the adopted grid the worst VDD point is inside u_tx (at 57.8, 62.7 um),
and the worst top cell reads 1.51%. The feed points of the top and the
partitions' crossing points were generated again from the new floorplan.

Global route trials
-------------------

Each trial ran from the floorplan or placement to the end of global routing,
with repair, on six threads for placement and three for global routing. The
trials marked "old grid" ran beside them in a second working tree on four
threads, with M7 at 0.544 um every 10.8 um and the M6 offset at 0.513 um. G is
the rebuild of 4afd856 (runs/grt_bands_tru_top.rst).

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - What changed from the row above
     - Congestion passes
     - Wire (um)
     - Setup at SS (ps)
     - Failing
   * - G
     - old
     - (the rebuild)
     - 9
     - 613,207
     - -57.6
     - 17
   * - 1
     - M7 1.184 um every 5.4 um
     - the fixes above, with a setup margin of 40 ps, slew and capacitance margins of 20% at placement, and 40 ps of hold uncertainty on clk_cfg to clk_core in the flow
     - 30
     - 639,086
     - -281.7
     - 47
   * - 2
     - adopted
     - adopted grid
     - 26
     - 623,192
     - -149.5
     - 29
   * - 2'
     - old
     - as 2
     - 19
     - 603,177
     - -96.5
     - 22
   * - 3
     - adopted
     - the snoop slot registers held with the queue
     - 25
     - 632,230
     - -162.7
     - 21
   * - 3'
     - old
     - as 3
     - 20
     - 610,958
     - -130.2
     - 6
   * - 4
     - adopted
     - margins as in G, no hold uncertainty, clk_cfg balanced between corners
     - 23
     - 617,412
     - -94.0
     - 5
   * - 4'
     - old
     - as 4
     - 12
     - 605,688
     - -149.6
     - 5
   * - 5'
     - adopted
     - the gate at the slot registers' D pin held with them
     - 38
     - 662,591
     - -539.3
     - 22
   * - 5
     - adopted
     - as 5', and the regions' cones stop at gates that drive other units' registers
     - 11
     - 609,444
     - +7.1
     - 0

In trial 1 the header bus into the snoop entries ran through the channels
three times (header_data[3] to entry[3]: 26 buffers, 1,050 ps of wire), and
in trials 2 and 2' the slot registers, still held in the receive unit's
region, took 400 ps of wire to the entry clock gates. In trials 3 to 4' the
worst paths started at top_rst_n: the snoop queue's region, which takes the
whole fan-in of the queue's registers, had taken a gate of the reset logic
that the configuration unit and the receive unit share, and their paths ran
to the east end of the north band and back (u_config's copy gate enable at
-54.4 ps in trial 4). With the cones stopped at such gates (trial 5) global
routing needed 11 passes and met setup; hold read +15.1 ps at FF and +23.8 ps
at SS. Trial 5' shows that the grid change alone did not cause the rest:
with the adopted grid and the cones as before, it was the worst of all.

Trial 5 left 59 pins over the slew limit after repair (lp_state_req[0] at
244 ps, an output port driven over 135 um, and a BUFx5 driving 56 inputs at
208 ps after setup repair had sized them up), which the port buffers and the
second repair_design are for. A first version of that step ran after the
incremental start of global routing and stopped with EST-0104 (inconsistent
parasitics state); the port buffers now go in before global routing.

Routed at 901e38a and its sign-off
----------------------------------

Trial 5's flow with the port buffers before global routing and repair_design
after setup repair was routed to the end (901e38a; detailed routing 33 min on
eight threads, 0 violations after its passes). Its flow reports, on global
route parasitics and on the extracted routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Extracted routes
   * - setup at SS
     - -20.8 ps (1 endpoint, scan_in[18] into u_bank3)
     - -25.0 ps (7)
   * - hold at FF
     - +7.6 ps
     - -31.7 ps (21, clk_cfg to clk_core in u_config)
   * - clk_core mean at SS / FF
     - 587.7 / 376.1 ps
     - 592.9 / 397.6 ps
   * - clock slew at TT
     - 61.9 ps
     - 47.6 ps
   * - standard cells
     - 29,337
     - 29,337 (2,033 hold cells)

Its sign-off run (SIGNOFF FAIL, runs/signoff.csv) passes IR drop (1.792% on
VDD, worst inside u_tx; 1.635% on VSS), DRC (0 markers on the 167 windows
judged, with the trunk's rule at three times the minimum width), routing,
LVS and clocks (clock slew 47.6 ps at TT, port registers within 29.7 ps of
the mean), and the removal of rst_cfg_n in shift mode. Open:

- slack: setup -13.9 ps at SS (6 endpoints, from top_rst_n into the snoop
  queue's search registers, and u_bank3's scan_out[0] to scan_out[16] at
  -19.0 ps), hold -31.7 ps at FF (21 endpoints, clk_cfg to clk_core in
  u_config),
- electrical: 92 pins over 150 ps at SS, the worst 177.5 ps.

The trunk's routes made the registers of clk_core 21.5 ps later at FF than
the global route estimate, and clk_cfg did not move; that is the hold miss.
The next run (f8f90d8) gives hold repair 40 ps of uncertainty on those paths
in the flow only, repairs setup at global routing to 40 ps, repairs slew
again at 40% inside the limit after setup repair, and takes the buffers off
the scan_in ports.

The second repair at 40%, and timing repair after it
----------------------------------------------------

At f8f90d8 the repair after setup repair ran at 40% inside the slew and
capacitance limits. It found 2,639 slew misses and inserted 5,020 buffers in
2,520 nets (33,356 standard cells in all), and with no timing repair after
it global routing ended at -39.4 ps of setup (10 endpoints, u_bank3's
notice_requester pins the worst) and -11.9 ps of hold at FF, against -20.8 ps
and +7.6 ps at 901e38a. The run was stopped in detailed routing. At 52deaf8
the repair runs at 30% (2,672 buffers in 1,386 nets) and is followed by
setup and hold repair: global routing then read -1.2 ps of setup at SS (one
endpoint, scan_in[2] into u_bank3), +15.0 ps of hold at FF, one pin over the
slew limit (152.6 ps) and 31,037 standard cells.

Routed at 52deaf8 and its sign-off
----------------------------------

Detailed routing of 52deaf8's global route took 39 min on eight threads; it
stood at 6 to 9 violations for about 20 of its later passes and ended at 0.
Flow reports and sign-off (SIGNOFF FAIL, 26 checks passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - 901e38a (sign-off)
     - 52deaf8 (global route)
     - 52deaf8 (sign-off)
   * - setup at SS
     - -13.9 ps (6 endpoints), -19.0 ps on scan_out[16]
     - -1.2 ps (1)
     - +0.4 ps
   * - hold at FF
     - -31.7 ps (21)
     - +15.0 ps
     - -11.0 ps (12, clk_cfg to clk_core in u_config)
   * - pins over 150 ps at SS
     - 92 (up to 177.5 ps)
     - 1
     - 11 (up to 171.5 ps)
   * - clock slew at TT
     - 47.6 ps
     - 68.1 ps
     - 62.8 ps (4 pins over 60 ps)
   * - IR drop VDD / VSS
     - 1.79% / 1.64%
     -
     - 1.79% / 1.57%
   * - DRC markers (167 windows), routing, LVS
     - 0, pass, pass
     -
     - 0, pass, pass
   * - standard cells
     - 29,337
     - 31,037
     - 31,037

The clk_core registers came 32.1 ps later at FF on the routes than on the
global route (mean 377.9 ps to 410.0 ps), so the 40 ps of hold uncertainty
that the flow gave the clk_cfg to clk_core paths left them 11.0 ps short.
Note that the flow's final report reads the stage's written SDC, which
carries that flow-only uncertainty, so it printed -46.0 ps for the path that
sign-off times at -11.0 ps. The clock slew miss is a leaf of
clock_core_north1 whose 15 registers span 86 um of the north band over u_tx;
the tree builder made it at the tree stage (41.2 ps at TT there). A trial
with -sink_clustering_max_diameter 40 on the same placement read 58.3 ps at
the tree stage and was not taken further.

Own checks on the finals of 52deaf8's sign-off runs: flat timing fails setup
at SS (-19.6 ps across u_bank3, -2.9 ps across u_tx) and hold at FF
(-11.0 ps, the same paths as sign-off), and passes shift mode at SS, the port
registers of all levels and the head advance (+125.4 ps); the targets script
passes (top hold cells 2,125, 5.5% of cell area; IR 2.32% and 2.54% with each
partition's own). The scan chain report passes at every level (the longest
top chain 1,146 flops over 2,666 um), and the scan shift simulation passes at
the top on the three levels' final netlists (24 chains, 2,356 shifts).

The timing report now takes the hold uncertainty between clocks off after it
reads the SDC in functional mode. Run again on 52deaf8's final database it
reads -11.0 ps of hold at FF (12 endpoints), as sign-off does; its setup
figure (-14.5 ps at SS, two paths from scan_in ports into u_bank3) still
differs from sign-off's +0.4 ps, not traced.

Far clock pins, slew repair for stepping B, and a flavor ECO (7725abc)
----------------------------------------------------------------------

Three changes to the top's flow, each judged at global routing on 52deaf8's
placement and tree, then routed and signed off.

- Far clock pins (pre_global_route.tcl): the clock slew miss of 52deaf8 was
  a leaf whose driver stood 55 to 57 um west of 4 of its 15 registers
  (u_notice_route.bank_notice_valid[1..3], u_link_state.link_up); the global
  route estimate had already read 68.1 ps at TT there. Register clock pins
  more than 40 um from their leaf driver now get a BUFx4 of their own at
  their centre, as the reset synchronizers did. On this tree it found that
  one leaf only.
- Slew repair after setup repair at global routing runs 40% inside the
  limit (90 ps) in place of 30%, for stepping B: on 52deaf8's extracted
  routes 1,988 input pins on 1,067 nets were over B's 100 ps at SS, and a
  trial that made each of their drivers faster by flavor (a copy of the
  final database, /var/cache, not committed) left 491 nets over, where B
  may touch about 950 instances.
- Hold repair on clk_cfg to clk_core works to 65 ps of uncertainty at global
  routing (it was 40 at the tree): the routed trunk made clk_core 32.1 ps
  later at FF than the estimate at 52deaf8, and B adds 5 ps.
- The final stage extracts the routed database in a session of its own and
  runs flow/tru_top/vt_eco.tcl on it: drivers of inputs over 140 ps made
  faster, setup ends under 10 ps at SS given faster cells, hold ends under
  8 ps given slower ones, each kept only where its figure improves and the
  others stay in bounds (flow/common/vt_swap.tcl). A flavor change keeps
  every outline and pin, so no wire changes. Tried on 52deaf8's final
  database with its final SPEF, it changed 82 cells and took setup from
  +1.3 to +15.6 ps at SS, the pins over 150 ps from 11 to 1, and hold at FF
  from -11.0 to -8.3 ps (the miss is on paths whose cells are mostly R
  already).
- The flow's timing report read the SDC again before the parasitics, so the
  port budgets counted from a mean clock arrival taken on the stage's
  estimate; it now reads the parasitics first and again after. On 52deaf8's
  final database it reads +1.3 ps of setup where it read -14.5 ps, and
  sign-off read +0.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 52deaf8 (global route)
     - 7725abc (global route)
     - 7725abc (flow, final, after the flavor ECO)
     - 7725abc (sign-off)
   * - setup at SS
     - -1.2 ps
     - +17.9 ps
     - +6.7 ps (-13.8 ps before the ECO, 2 ends)
     - +8.7 ps
   * - hold at FF
     - +15.0 ps
     - +15.1 ps
     - +3.8 ps
     - +3.8 ps
   * - pins over 150 ps at SS
     - 1
     - 1 (155.2 ps)
     - 0
     - 0
   * - clock slew at TT
     - 68.1 ps
     - 37.1 ps
     - 34.5 ps
     - 34.5 ps
   * - clock skew at SS
     - 39.6 ps
     - 59.9 ps
     - 61.7 ps
     - 61.7 ps
   * - standard cells
     - 31,037
     - 33,457
     - 33,457 (10 changed flavor)
     - 27,448 placed cells without taps
   * - utilization
     -
     - 63.5%
     -
     - 63.5%

Global routing took 42 min on three threads, 35 of them in the repair at 40%
(2,615 slew misses, 5,008 buffers in 2,502 nets, 577 cells resized), with no
overflow on any layer (18.4% of the resources used). Detailed routing took
35.5 min on eight threads and ended at 0 violations. The flavor ECO changed
10 cells (3 for slew, 6 for setup, 1 for hold); the 67 hold ends under 8 ps
at FF kept their flavors, as no swap improved them within the setup bound.
The first sign-off run failed only on the three pending rows whose misses had
gone (slack, clocks, electrical); with the rows removed, the run again: ``SIGNOFF PASS tru_top: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record``. Its figures: setup +8.7 ps at SS
(+6.27 ns in shift mode), hold +3.8 ps at FF and +32.7 ps at SS, clock slew
34.5 ps at TT, port registers within 27.0 ps of the mean, IR drop 1.79%
(12.5 mV), DRC 0 markers, 0 router violations, 567,747 um of wire, power
129.0 mW (109.5 mW of it the macros). These are the tru_top rows of
runs/signoff.csv. The pictures runs/tru_top_routed.png and
runs/tru_top_congestion.png are of this build (the congestion map at global
routing, after repair).
