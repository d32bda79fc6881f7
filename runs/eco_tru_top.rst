tru_top stepping B
==================

The top's B is made as the partitions' is (eco/eco.tcl), on the routed A
database of the top with the parasitics that A's sign-off run extracted, and
with the partitions' B views. The top alone has three additions: drivers of
nets over 95 ps first change flavor where that alone mends the net
(eco/vt_slew.tcl), a full global route comes ahead of the incremental one
(eco/full_route.tcl), and a last step by flavor holds setup on the extracted
B routes (eco/top_setup.tcl).

Incremental global route that did not end
------------------------------------------

The first runs of the top's ECO, on 7725abc's routed top, read the database
and went straight to ``global_route -start_incremental``. After repair
(806 of 33,462 instances touched at 95 ps and a 5% slew margin),
``global_route -end_incremental`` ran FastRoute's maze routing on one thread
for over 40 minutes with the platform's layer adjustments (25% on M4 to M7)
and over 10 minutes with the top's own 15%. Neither had ended when the run
was stopped, and the session ended with no B database.

The top's own global route stage ends the same kind of incremental route in
seconds. In the release build's 5_1_grt log::

    Took 88 seconds: global_route -congestion_report_file ... -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
    Took 6 seconds: global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt

There the incremental route starts from a full global route of the same
session, so the ECO was first changed to run a full global route with the
top's settings ahead of ``-start_incremental``. On the release build's top
that global route routed nothing::

    [INFO GRT-0001] Minimum degree: 2147483647
    [INFO GRT-0002] Maximum degree: 1
    [INFO GRT-0018] Total wirelength: 0 um
    [INFO GRT-0014] Routed nets: 0

A global route skips every net that already has wires, so it gave the
incremental route no state, and ``-end_incremental`` again ran for over 20
minutes without ending, until it was stopped. A separate session that read
the top's route.guide with ``read_guides`` before ``-start_incremental`` had
not ended ``-end_incremental`` after two minutes (against 6 seconds in the
flow) when it was stopped.

The ECO now opens no incremental route at the top (eco/full_route.tcl). The
nets that repair changes are estimated from placement, with the extracted
parasitics read again over all others, and after legalization the touched
nets and their neighbours lose their wires and a plain global route with the
top's settings routes just those::

    ECO touched: added 374, removed 2, resized 429, moved 0 of 33462 instances
    ECO nets to route: 7460, 7086 of them with wires
    [INFO GRT-0014] Routed nets: 7460
    [INFO GRT-0303] Global routing runtime = 00:01:50

Trials on tru_bank
------------------

No routed top existed when the first change was written, so two routings
were tried on the release build's routed tru_bank (3 threads, the flow's own
SPEF, B's SDC), with the top's path forced on.

.. list-table::
   :header-rows: 1

   * - Routing after repair
     - Nets routed
     - Router
     - Setup WNS at SS after (ECO's timing)
     - Pins over 100 ps after
   * - every signal net's wires destroyed, fresh global route, full detailed route
     - 12,125
     - 3,451 violations in the first pass, 0 after 7 passes
     - +1.4 ps (from +59.3 ps)
     - 11
   * - full global route (routing nothing), then incremental, touched nets and their neighbours
     - 4,581
     - 3,762 in the first pass, 0 after 5 passes, 21 min in all
     - +27.5 ps
     - 0

Routing every net again cost the worst path 58 ps, against about 9 ps of
setup to spare at the top, so only the touched nets and their neighbours are
routed again. The setup step (eco/top_setup.tcl) found no path under its
5 ps margin on the bank and changed nothing. On the bank the incremental
route ended in seconds, so the trial did not show that the top's would not.

The top in the release build
----------------------------

We ran the top's B in the release build's clone at eb374a7 with the recipe
of the release target (``make eco-gds-tru_top``, then B's sign-off), after
the release's own attempt at caf07bc had been stopped in
``-end_incremental``. The tool's lines of the first pass::

    ECO before slow: setup WNS -12.3 ps, hold WNS 29.9 ps
    ECO before fast: setup WNS 228.5 ps, hold WNS -1.2 ps
    ECO before: 721 pins over the transition limit, 0 over capacitance
    ECO slew by flavor: 341 drivers made faster
    ECO after the flavor changes: 484 pins over the transition limit, 0 over capacitance
    ECO before repair, extracted parasitics read again slow: setup WNS -12.3 ps, hold WNS 29.9 ps
    [INFO RSZ-0038] Inserted 310 buffers in 294 nets.
    [INFO RSZ-0032] Inserted 64 hold buffers.
    ECO touched: added 374, removed 2, resized 429, moved 0 of 33462 instances

The figures after the placement estimate and the second reading of the
extracted parasitics equal those before it, as they must. The 805 touched
instances are 2.41% of the top, inside the 3% of the requirements.

The ECO's timing reads setup at -12.3 ps with B's SDC and the partitions' B
views, where A's sign-off read +8.7 ps with A's. The difference was not
traced; the setup step after the second pass works on the ECO's own reading.

The global route of the 7,460 nets knew nothing of the wires that stayed,
and the router's first pass left 26,165 violations. It then came down slowly::

    [INFO DRT-0199]   Number of violations = 26165.
    [INFO DRT-0199]   Number of violations = 970.
    [INFO DRT-0199]   Number of violations = 477.
    [INFO DRT-0199]   Number of violations = 54.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 27.

From about 20 violations (metal spacing on M2 most of them, a few shorts on M4 to
M6), it moved between 20 and 33 in the router's guide-tile passes of about three
minutes each, and the run was still going when this record was written, so the second pass, the setup
step, B's GDS and B's sign-off of the top have not run. Nothing of the top's
B is signed off.

That run was stopped at landing, still in the router's guide-tile passes.

Touched nets alone, a bounded router and a repair stage
--------------------------------------------------------

In the next session the routing step was changed (eco/full_route.tcl,
eco/router_retry.tcl), each change run on the release build's top with the
recipe of the release target, from A's routed database as before.

.. list-table::
   :header-rows: 1

   * - Commit
     - Nets routed again
     - Router
     - End
   * - 9a6b682: nets of the touched cells only, 20 passes, markers' nets routed again
     - 1,463 (1,089 with wires)
     - 13,371 violations after the first pass, 336 after the third
     - stopped with DRT-0206 after 1,312 s: net22006 and net21722 "1 pin not visited"
   * - 86f0f18, 21b2a86: as above, and every net whose pins changed in repair; cells that only changed flavor keep their wires
     - 864 (490 with wires): 862 of touched cells, 317 flavor-only cells left out, 2 nets whose pins changed
     - 7,348 after the first pass, 41 after the third, 7 from pass 8 to 16, 10 after pass 20 (1,704 s)
     - repair round 1 destroyed the 3 named nets' wires and routed again (924 s): the same 10 markers at the same places; stopped in round 2

The two nets of DRT-0206 were those that setup repair had joined when it
removed two buffers: they kept their old wires and took new pins, and no
touched cell named them. Their drivers, wire22007 and place21723, are A's
buffers. So every net whose pins differ from those before repair is now
routed again, and the router wrapper meets DRT-0206 by routing the named nets
again.

Global routing of the 864 nets took 9 s, against 1 min 50 s for 7,460. The
first two router passes still sweep the whole top (9 min 33 s and 8 min 45 s
on eight threads); the later passes took 14 s to 1 min 44 s each.

All 10 markers left after 20 passes are on three clock trunk nets, which no
step of the ECO destroyed: the router ripped and laid them again to make room::

    violation type: Metal Spacing  srcs: net:VSS net:clock_trunk_6_net  (433.8940, 114.4890) - (433.9310, 114.5160) on Layer M2
    violation type: Rect Only      srcs: net:clock_trunk_pin_net        (74.0640, 114.5040) - (74.0880, 114.5520) on Layer M4   (3 markers)
    violation type: Rect Only      srcs: net:clock_trunk_4_net          (390.5280, 117.9540) - (390.5460, 117.9900) on Layer M3  (3 markers)
    violation type: Rect Only      srcs: net:clock_trunk_pin_net        (2.8500, 117.8910) - (2.8680, 117.9180) on Layer M2     (3 markers)

Rect Only is the technology LEF's LEF58_RECTONLY rule, which the trunk's
wide non-default rule breaks where its wires meet vias. The top's own route
met the same kind of marker on the trunk (clock_trunk_6_net, clock_trunk_pin_net,
clock_tap_u_bank1_6_net after 20 passes) and cleared them only at pass 43 of 64.
Destroying the three nets' wires and routing them again gave the same 10
markers at the same coordinates, so the repair round now also destroys the
signal nets of every cell within 3 um of each marker, and the router runs
A's 64 passes (7b5b832, twelve threads).

Checks written here were seen to fail on bad input: the report reader stops
on a source line before any marker and on a marker without box, and on a
missing report.

With 64 passes and twelve threads (7b5b832), from the same first pass
(7,348 violations, the same count as on eight threads), the router cleared
its last markers at its 27th pass, 1,309 s in all (the first two passes
6 min 16 s and 5 min 26 s)::

    [INFO DRT-0199]   Number of violations = 7348.
    [INFO DRT-0199]   Number of violations = 426.
    ...
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    ECO routing: router attempt 1 ended after 1309 s
    ECO routing: no marker left before repair round 1
    ECO after slow: setup WNS -6.7 ps, hold WNS 21.2 ps
    ECO after fast: setup WNS 235.9 ps, hold WNS 4.6 ps
    ECO after: 50 pins over the transition limit, 0 over capacitance

That database still had two clock nets open. A session that read the first
pass's database and SPEF (6_final.odb and 6_final.spef of B, copied before
the second pass overwrote them) and ran report_parasitic_annotation found::

    Found 2 partially unannotated drivers.
     clock_tap_u_bank1_6/Y
      clock_tap_u_bank1_7/A
     clock_trunk_6/Y
      clock_tap_u_bank2_7/A

The router had ripped and laid again parts of these trunk nets, which the ECO
had not given it, and ended with no marker and no message; the top's route
ECO at 7725abc had left two other trunk nets open the same way
(runs/route_tru_top.rst). The second pass's router found them::

    ECO second pass touched: added 96, removed 0, resized 5, moved 0 of 33834 instances
    ECO nets to route: 194, 98 of them with wires
    ECO routing: router attempt 1 stopped with DRT-0206 after 748 s
    ECO routing: DRT-0206 on 1 nets (clock_tap_u_bank1_6_net); the wires of 1 of them destroyed
    ECO routing: router attempt 2 stopped with DRT-0206 after 694 s
    ECO routing: DRT-0206 on 1 nets (clock_trunk_6_net); the wires of 1 of them destroyed
    ECO routing: router attempt 3 ended after 1410 s
    ECO routing repair round 1: 81 markers on 18 nets, 2539 signal nets of cells within 3 um; the wires of 2551 of them destroyed

Laid again from its guides with its wide rule, clock_trunk_6_net brought 108
markers (54 Rect Only on M3 and M4), and 64 passes left 81.

The same 81 markers came back after each of the two repair rounds (984 s and
817 s), each of which had destroyed the wires of 2,551 nets (the 18 named nets
and the signal nets of every cell within 3 um of a marker), so the router
laid the same place the same way again. The second pass then wrote B::

    ECO routing: 81 markers left after repair
    ECO after slow: setup WNS -1.0 ps, hold WNS 27.0 ps
    ECO after fast: setup WNS 249.6 ps, hold WNS -5.5 ps
    ECO after: 23 pins over the transition limit, 0 over capacitance

and the setup step by flavor found one path end under its 5 ps margin
(u_bank3/rst_n, -1.0 ps on its own reading) and made 17 cells faster::

    ECO setup before: setup WNS -1.0 ps at slow; hold WNS 27.0 ps at slow, 4.9 ps at fast; 23 pins over the transition limit
    ECO setup after: setup WNS 18.3 ps at slow; hold WNS 27.0 ps at slow, 4.9 ps at fast; 23 pins over the transition limit
    ECO setup by flavor: 17 cells made faster

B's sign-off of the top (eight threads, build/signoff/tru_top_b of the
release build, scripts of 7b5b832; its figures are the tru_top_b rows of
runs/signoff.csv)::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 23 pins over; worst u_bank2/beat_data[125] 0.1177 ns (at most 0.1), load_slew22490/A 0.1176 ns (at most 0.1)
    FAIL  parasitics   0 of 3 items passed
            fail SS: 1 of 29737 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_5_net
    FAIL  lvs          6 of 7 items passed
            fail opens: 1 of 29770 nets open: clock_trunk_5_net (clock_tap_u_bank1_6/A on M1 at 385.749 114.345 um does not reach clock_trunk_6/A)
    FAIL  routing      3 of 7 items passed
            fail rules/Metal_Spacing/M4: 15 ... clock_tap_u_bank0_5_net and net19814 at 284.772 116.328 um, ...
            fail rules/Metal_Spacing/M6: 2 ... clock_tap_u_bank0_5_net and net19260 at 284.580 116.384 um, clock_trunk_1_net and net17753 at 130.840 112.576 um
            fail rules/Min_Area/M4: 2 ... clock_trunk_5_net at 397.953 114.348 um, clock_trunk_5_net at 401.733 114.348 um
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.5: 4 of 'Min. horizontal width of M4 : 44nm' at (397.93, 114.35) in tru_top, ...
    SIGNOFF FAIL tru_top_b (not signed off): 25 passed; failed: routing, drc, lvs, parasitics, electrical

Setup is +18.4 ps at SS and hold +4.9 ps at FF with B's 10 ps of
uncertainty; frozen, equiv, clocks, ir and the rest pass. The ECO touched 919
of 33,462 instances (2.75%: 470 added, 2 removed, 447 resized), SLVT is 11.0%
of cells and hold buffers 5.73% of cell area (checks/eco_touch.py: ECO TOUCH
PASS). Every routing, DRC, LVS and parasitics marker is on a clock trunk or
tap net, or between one and a signal net; the router's Rect Only markers do
not appear among sign-off's rules. The 23 slew pins are what the second
pass's routing left.

Diagnosis and next attempt
--------------------------

The touched nets alone route cleanly at the top (0 markers after 27 passes),
so the routing step itself is now sound. What fails is the clock trunk: the
router rips and lays again parts of the trunk's wide-rule nets that the ECO
never gave it, and either leaves them open without a message (first pass) or,
once told to lay a whole trunk net again, leaves spacing, width and area
markers that neither 64 passes nor two repair rounds clear. The next attempt
holds every clock net as fixed wiring while the ECO routes (in a session of
its own, the clock nets made special with their shapes as special wires, the
touched nets routed, and their wiring taken back into B's database), so that
the router cannot move the trunk; and it runs a third repair pass on the
extracted routes for the pins left over 100 ps. Neither was run.

The clock held while the ECO routes (d8fdfb5)
----------------------------------------------

The same release build's top (A as above), with the scripts of d8fdfb5: the
router runs in a session of its own read from DEF, with the 569 clock nets
with wires held as special wiring (eco/held_route.tcl), and its wires are
spliced back shape by shape (splice_routes in eco/full_route.tcl). The first
pass repaired as before (the same 805 touched cells and 864 nets); then::

    held route: ECO held routing: 569 clock nets held as special wiring (27704 shapes)
    held route: ECO routing: router attempt 1 ended after 881 s
    held route: ECO routing: no marker left before repair round 1
    ECO routing spliced: 1196 nets with new wires, 27876 unchanged, 569 clock nets held
    ECO after slow: setup WNS 0.9 ps, hold WNS 31.1 ps
    ECO after fast: setup WNS 227.2 ps, hold WNS 2.8 ps
    ECO after: 53 pins over the transition limit, 0 over capacitance

and the second::

    ECO second pass touched: added 97, removed 0, resized 5, moved 0 of 33834 instances
    held route: ECO routing: router attempt 1 ended after 801 s
    ECO routing spliced: 293 nets with new wires, 28876 unchanged, 569 clock nets held
    ECO after: 19 pins over the transition limit, 0 over capacitance
    ECO setup after: setup WNS 14.7 ps at slow; hold WNS 31.1 ps at slow, 3.4 ps at fast; 19 pins over the transition limit
    ECO setup by flavor: 17 cells made faster

Each router run ended with no marker, with no DRT-1231 or DRT-0206 stop and
no crash, in under 15 minutes. B's sign-off (eight threads)::

    PASS  slack        42 of 42 items passed
    PASS  frozen       6 of 6 items passed
    OPEN  routing      4 of 8 items passed
            fail rules/Corner_Spacing/M2: 1 ... _02630_ and clknet_4_5__leaf_clock_core_south3_root_net at 376.049 11.673 um
            fail rules/Corner_Spacing/M3: 24 ... _00255_ and clknet_leaf_27_clock_core_north1_root_net at 132.723 107.161 um, ...
            fail rules/Lef58EolKeepOut/M4: 3 ... clock_tap_u_bank1_7_net and net31620 at 304.601 114.000 um, ...
            fail rules/Lef58SpacingEndOfLine/M4: 1 ... clock_tap_u_bank1_7_net and net31620 at 304.601 114.012 um
    OPEN  drc          3 of 6 items passed
            fail rule/M2.S.6: 1 ...; fail rule/M3.S.6: 21 ...; fail rule/M4.S.2: 2 ...
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 19 pins over; worst load_slew22490/A 0.1273 ns (at most 0.1), u_bank2/beat_data[125] 0.1271 ns (at most 0.1)
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row tru_top_b:lvs: remove the row
    FAIL  parasitics   3 of 4 items passed
            fail pending/*: nothing fails under the pending row tru_top_b:parasitics: remove the row
    SIGNOFF FAIL tru_top_b (not signed off): 25 passed; failed: lvs, parasitics; open: routing, drc, electrical

So no net is open any more (LVS and parasitics pass, and fail only because
their pending rows are now empty), setup is +11.1 ps at SS and hold +3.4 ps
at FF with B's 10 ps, and the ECO touched 920 of 33,462 instances (2.75%).
Every routing and DRC marker lies between a new signal wire and a held clock
wire: the router, which ended with no marker, judges its wires against
special wiring without the corner spacing and end-of-line rules that it
applies between nets. The 19 slew pins are 11 sinks of one clock net,
clock_tap_u_bank3_delay_net23187 (110.0 ps at SS in A's sign-off too, to
u_snoop's 16 entry gates and a north root; the ECO never repairs clock
nets), and 8 signal nets that repair had buffered (up to 127.3 ps). Timed on
A's extracted routes with masters swapped, every size of that clock net's
driver (BUFx12f to BUFx24, L and SL) and of its gates left it at 100.5 to
110 ps, so its wire sets its slew.

Next attempt (7c88d64): the held route gives the clock nets their wires
back and runs the router once more with every net free, so that it sees and
mends those markers; a clock net over the slew target takes the trunk's rule
(double width and spacing) and is routed again; a third pass repairs what
the second pass's routes leave; and top_setup.tcl stops the ECO on any net
whose parasitics reach only part of its pins.

The release in a session of its own (trial on the platform's example)
----------------------------------------------------------------------

Before the top's A database of this build existed, the routing sessions of
7c88d64 were tried on the platform's gcd example routed by the flow, with
every tenth signal net's wire destroyed and globally routed again (scripts in
runs/release_route_trial). The held route routed the 42 nets with no marker;
the release, in the same session, then stopped with DRT-0218 ("Guide is not
connected to design") on all six clock nets with the guides that the session
had noted given back, and with no guides it ended clean but wrote the clock
nets without wires. The count of connected parts then written
(eco/net_parts.tcl) had skipped nets without wires and called them whole;
it now counts a net's pins too, and named all six nets open in that DEF
(clk 2 parts, clknet_0_clk 5, the leaves 8 to 13), while the flow's own
routed database and the router's results counted none open. Moving one clock
buffer by 2 um in a routed database made both its nets two parts.

So the release now runs in a session of its own (eco/release_route.tcl) on
the held route's result with the clock nets given back their wires and the
guides of the database before the router, as the flow's own router reads
them. On gcd: the held route ended with no marker, the release with every
clock net whole before and after its router (two of them changed), the
release's DEF replaced the held one, and its splice into the database before
the router gave 46 nets new wires (2 clock nets) with no net open. With
clkbuf_0_clk moved in the DEF before the held route, the release found clk
and clknet_0_clk open before its router and left the held route's result,
byte for byte. The release runs from the second ECO pass on.

Held route, release and a third pass, in the release build at 58f87ef
---------------------------------------------------------------------

The top's B in the release build of 58f87ef (runs/release.rst, last
section), with the scripts of 5d87ac3: three ECO passes, each routing its
touched nets with the 569 clock nets held (eco/held_route.tcl), the second
and third then routing once more with the clock nets free
(eco/release_route.tcl), and the setup step. Twelve threads, from 07:12 to
08:46. The first pass repaired as before and gave one clock net the trunk's
rule::

    ECO touched: added 374, removed 0, resized 429, moved 0 of 33462 instances
    ECO routing: clock net clock_tap_u_bank3_delay_net23187 at 110.0 ps takes the trunk's rule
    held route: ECO routing: router attempt 1 ended after 876 s
    ECO routing spliced: 1235 nets with new wires (1 of them clock nets), 27840 unchanged, 568 still held
    ECO after slow: setup WNS -2.3 ps, hold WNS 31.1 ps
    ECO after fast: setup WNS 209.9 ps, hold WNS 3.3 ps
    ECO after: 64 pins over the transition limit, 0 over capacitance

The second pass (94 buffers added, 4 cells resized) held the clock nets while
it routed (680 s, no marker), then released them: the release's router found
45 markers on its first iteration, where the held router had seen none, and
ended with none after 1,489 s, with every clock net whole before and after::

    release route: ECO release routing: 569 clock nets whole before the router
    release route: ECO release routing: 569 clock nets whole after the router
    ECO routing spliced: 859 nets with new wires (55 of them clock nets), 28878 unchanged, 0 still held
    ECO after slow: setup WNS 6.4 ps, hold WNS 9.9 ps
    ECO after fast: setup WNS 233.5 ps, hold WNS -0.7 ps
    ECO after: 23 pins over the transition limit, 0 over capacitance

The 55 clock nets that the release laid again moved hold at FF from +3.3 to
-0.7 ps. The third pass mended that with 50 hold buffers and buffered 22 slew
nets (71 cells added); its held route ended with no marker (575 s), and its
release began with 28 markers and ended with none after 1,785 s, but left a
trunk net open, so the check kept the held route's result::

    ECO release routing: 1 clock nets open after the router (net, parts: clock_trunk_3_net 2); the held route's result stands
    ECO after slow: setup WNS 5.8 ps, hold WNS 10.6 ps
    ECO after fast: setup WNS 235.1 ps, hold WNS 3.1 ps
    ECO after: 22 pins over the transition limit, 0 over capacitance
    ECO setup by flavor: 0 cells made faster

B's sign-off (eight threads)::

    PASS  slack        42 of 42 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 22 pins over; worst wire22404/A 0.1931 ns (at most 0.1), wire31867/Y 0.1579 ns (at most 0.1)
            fail slew/func/FF: 20 pins over; worst u_snoop.g_entry[9].u_entry_gate.u_icg/CLK 0.1463 ns (at most 0.1), ...
    FAIL  routing
            fail rules/Corner_Spacing/M3: 1 ...: clknet_0_clock_gate5_north3_root_net and net28252 at 440.091 106.733 um
            fail rules/Corner_Spacing/M4: 1 ...: clknet_2_1__leaf_clock_gate19_north4_root_net and u_snoop.lane[85] at 608.191 115.668 um
    FAIL  drc          3 of 4 items passed
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (440.09, 106.73) in tru_top
    SIGNOFF FAIL tru_top_b (not signed off): 27 passed; failed: routing, drc, electrical

Setup is +5.8 ps at SS and hold +3.1 ps at FF with B's 10 ps; LVS,
parasitics, frozen and equivalence pass. The touch report::

    PASS touched tru_top: 971 of 33462 instances, 2.90% (limit 3%): added 539, removed 0, resized 432, moved 0
    PASS slvt tru_top: 10.9% SLVT in B (3064 of 27987 cells; A 9.4%), limit 35%
    PASS hold tru_top: hold buffers 5.84% of cell area in B (2336 cells; A 5.62%, 2222 cells), limit 10%

What is left, and why:

- Routing and DRC: the two corner spacing markers lie between a signal wire
  of the third pass and a clock wire that its router held as special wiring,
  the kind of marker that the release mends (45 to none in the second
  pass). The third pass's release mended them too, but its router left
  clock_trunk_3_net in two parts, the third time that this router has opened
  a trunk net it was given free (7725abc, 7b5b832), so the held result
  stood, with these markers.
- Electrical: 17 of the 22 pins are the sinks of
  clock_tap_u_bank3_delay_net23187 (u_snoop's 16 entry gates and
  clock_core_north4_root_delay23202), which was at 110.0 ps at SS in A and
  after the trunk's rule and a new route in the first pass reads 141.5 ps at
  SS and 146.3 ps at FF. Read from both databases, its wire in A had 63 um
  at the minimum width (47.3 um on M4, 9.1 on M5, 4.9 on M3) and 59 vias; in
  B it has 71 um at the rule's double width (23.9 um on M4, 23.5 on M6, 12.9
  on M3, 9.6 on M5) and 81 vias. Its driver is the same BUFx12f at the same
  place. So the new route is longer, with more vias and more of it on M3,
  and the wider wire did not make it faster; the parasitics of the two
  routes were not compared. The other five are
  signal nets that every pass buffers on placement estimates and finds over
  the limit again once routed (wire22404/A 193.1 ps, wire31867/Y 157.9 ps,
  load_slew22490/A 131.3 ps, u_bank2/beat_data[125] 130.8 ps, place19811/A
  104.1 ps at SS); load_slew22490 and u_bank2/beat_data[125] were among the
  eight of d8fdfb5 too.

This was the third attempt at the top's B (after 7b5b832 and d8fdfb5), each
with a different routing of the touched nets; each ended with slack, LVS and
the touch limit met and a few routing markers and slew pins left. The
misses stand in signoff/pending with these figures. Not tried: a route of
that clock net on upper layers alone, or its driver moved toward u_snoop;
repair of the five signal nets on extracted routes of their own; and the
release's router given only the nets near its first markers, so that it
leaves the trunk alone.

Keep-outs round the held clock wiring, and estimates in every pass (81fb9ee's A, scripts of 44f89a5 to 4dd193b)
-------------------------------------------------------------------------------------------------------------

On the build of 3503b66 the release route of the second and third passes
left clock nets open, so the held routes stood with 25 routing and 21 DRC
markers between new signal wires and held clock wires; the later passes
repaired on the extracted parasitics alone and took setup from -0.9 to
-103.0 ps on their own routes; and the clock net from u_bank3's tap to
u_snoop's entry gates, given the trunk's rule and routed again, read up to
143 ps. The scripts were changed in four ways (eco/full_route.tcl,
eco/held_route.tcl, eco/clock_keepout.tcl, eco/route_check.tcl, eco/eco.tcl):

- No release route. After the held route the clock nets get their wires
  back, the router's own check (drt::check_drc) judges the whole block in a
  session of its own, and each marker between a held clock net and a signal
  net sends the signal net back to the router with obstructions on the
  marker's layer (M3 and up): the marker's box and the clock net's nearby
  segments, grown by 0.05 um. Two rounds at most, each routed in a session
  of its own (eco/keepout_route.tcl).
- Every pass estimates the nets that repair makes from placement, as the
  first pass did, and recovers setup by sizing.
- The slow clock net is routed again at the default width on M6 and M7.

Trials before the top's run (runs/keepout_trial):

- On the platform's gcd example routed by the flow, whose router ended with
  no marker, drt::check_drc found 5 markers (between signal nets or within
  one). On tru_bank's A final database of this build, which passes
  sign-off's routing check, it found 134 (86 end-of-line keep-out, 25 metal
  spacing, 10 corner spacing, 10 end-of-line spacing, 3 minimum width) in
  120 s on two threads. So only markers that name a held clock net and a
  signal net together are acted on.
- keep.tcl: a made-up marker between a held clock shape and a signal net,
  added to the check's markers on gcd, went through a round (one net, one
  then two obstructions) and was gone from the next check.
- obstruction.tcl: three signal nets on gcd, each with an obstruction over
  one of its M3 segments grown by 0.05 um, were routed again with no shape
  inside their obstruction. With -no_pin_access in a session whose router
  had not run, the router stopped with DRT-0218, so the keep-out round falls
  back to a route without its obstructions where the router stops.
- obstruction_second.tcl: as obstruction.tcl, with the obstructions made
  after a first run of the router in the same session. Two of the three
  nets came back with a shape inside their obstruction, with and without
  -no_pin_access: the router reads obstructions only when it first reads
  the block in a session.
- later_pass_estimate.tcl on tru_bank's written B after its first pass, with
  a limit of 70 ps to make repair work: the estimate did not stop
  repair_design (1,352 buffers) and no driver had parasitics on part of its
  net after it.
- clock_layers.tcl on the top's final A database and its own extraction,
  with B's SDC at SS: clock_tap_u_bank3_delay_net22940 reads 108.3 ps;
  routed again globally, with parasitics estimated from that route, 107.2 ps
  on M4 to M7, 87.2 ps on M5 to M7 and 84.2 ps on M6 and M7.

First run of the top's B (d5a8bec), from 14:42: the first pass repaired
(291 added, 375 resized, 320 drivers made faster by flavor before that), the
held route ended with no marker after 817 s, and the session then stopped in
its check: the clock net routed on M6-M7 had a wire after the router and was
held again with the others, which the check counts (583 against 582).
2f32809 holds again only the nets that were held.

Second run (2f32809), from 15:13: the held route ended with no marker after
881 s; the router's check (79 s) found 748 markers, 33 of them between held
clock wiring and signal nets (27 corner spacing on M3, 2 on M2, 3 end-of-line
keep-out and 1 end-of-line spacing on M4, all at clock_tap_u_bank1_7_net
and net19286). The first keep-out round (30 nets, 35 obstructions round
clock segments, 619 s) left 20, 16 of them at the same places as before:
those markers lie at corners of the clock wires' via pads, which the
segments do not cover. The run was stopped in its second round, and 4dd193b
adds each marker's own box, grown, to the obstructions.

Third run (4dd193b), from 15:45: the same 33 markers after the held route;
the first keep-out round, now with the markers' boxes as well (66
obstructions), again left 20, the same as before. The router had not seen
the obstructions at all: they were made in the session whose router had
already run (obstruction_second.tcl above). Stopped in its second round.

Fourth run (c05654f), from 16:17, each keep-out round in a session of its
own. The first pass, from the ECO's own lines::

    ECO before: 583 pins over the transition limit, 0 over capacitance
    ECO slew by flavor: 320 drivers made faster
    ECO touched: added 291, removed 0, resized 375, moved 0 of 35670 instances
    ECO routing: clock net clock_tap_u_bank3_delay_net22940 at 108.3 ps is routed again on M6-M7
    ECO nets to route: 641, 350 of them with wires
    held route: ECO routing: router attempt 1 ended after 893 s
    held route: ECO held routing: the router's check (check0) found 748 markers
    held route: ECO held routing: keep-out round 1: 33 markers between held clock wiring and signal nets, 30 signal nets lose their wires (30 had wires), 66 obstructions round held clock shapes; 715 other markers
    held route: keep-out round 1: ECO keep-out route: router attempt 1 ended after 717 s
    held route: ECO routing spliced: 167 nets with new wires (0 of them clock nets), 31060 unchanged, 0 still held
    held route: ECO held routing: the router's check (check1) found 728 markers
    held route: ECO held routing: keep-out round 2: 4 markers between held clock wiring and signal nets, 4 signal nets lose their wires (4 had wires), 7 obstructions round held clock shapes; 724 other markers
    held route: keep-out round 2: ECO keep-out route: router attempt 1 ended after 620 s
    held route: ECO held routing: after the keep-out repair the router's check finds 2 markers between held clock wiring and signal nets, 724 others
    ECO routing: the held route ended after 2517 s
    ECO after slow: setup WNS 0.3 ps, hold WNS 37.0 ps
    ECO after fast: setup WNS 247.1 ps, hold WNS -1.2 ps
    ECO after: 32 pins over the transition limit, 0 over capacitance

The two markers left are a corner spacing on M2 (no obstruction is made
there) and one on M3 at u_snoop's entry gates. A probe on the first pass's
database and SPEF with B's SDC listed the nets over 100 ps: 28 signal nets
from 100.3 to 117.2 ps (24 of them driven by buffers named place* with one
or two loads; the worst, beat_data[138], from an INVx4), and no clock net.
The first pass of 3503b66 left 62 pins over.

The second pass (83 buffers added, none resized; its held route made no new
marker against held clock wiring, and its keep-out rounds took the two left
by the first pass to one, the corner spacing on M2)::

    ECO second pass touched: added 83, removed 0, resized 0, moved 0 of 35961 instances
    held route: ECO held routing: after the keep-out repair the router's check finds 1 markers between held clock wiring and signal nets, 730 others
    ECO routing spliced: 248 nets with new wires (0 of them clock nets), 31061 unchanged, 583 still held
    ECO after slow: setup WNS -1.3 ps, hold WNS 37.0 ps
    ECO after fast: setup WNS 252.4 ps, hold WNS -1.6 ps
    ECO after: 4 pins over the transition limit, 0 over capacitance

The third pass (20 added, 1 removed) held-routed and found that marker
again; its keep-out route, a second openroad session of about 18 GB beside
the held session's own, was killed by the kernel for want of memory after
179 s (dmesg: "Out of memory: Killed process ... openroad.bin", 19 GB),
while B's sign-off of the second pass's database ran beside it (below). The
ECO stopped there, so B has no finished database from make on this build,
and the finish step, B's flat timing and the touch report did not run.

B's sign-off of the second pass's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run by hand while the third pass ran: the second pass's 6_final.odb, .def,
.v and .spef, copied at 17:47 with B's SDC and power.toml into the build
folder of a third worktree at 9178bab (whose B scripts equal c05654f's),
with A's top results, the partitions' B views and their B sign-off reports
copied from the build; the GDS made there with ``make run-eco-gds-tru_top``;
then ``signoff run signoff/tru_top_b.toml -j 3``. From its summary::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 4 pins over; worst wire21855/A 0.1054 ns (at most 0.1), place18550/A 0.1047 ns (at most 0.1)
            fail slew/shift/SS: 4 pins over; worst wire21855/A 0.1054 ns (at most 0.1), place18550/A 0.1047 ns (at most 0.1)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.001286 ns (at least 0), u_receive.beat_data[48]$_DFF_P_/QN to u_bank3/beat_data[48]; 1 of 8719 endpoints miss, by 0.001286 ns in all
    FAIL  routing      4 of 6 items passed
            fail rules/Corner_Spacing/M2: 1 ...: _02012_ and clknet_2_0__leaf_clock_gate14_north4_root_net at 601.878 110.367 um
            fail rules/Corner_Spacing/M3: 1 ...: clock_gate15_driver_net and clock_tap_u_bank3_delay_net22940 at 593.667 117.979 um
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (601.88, 110.37) in tru_top
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (593.67, 117.98) in tru_top
    SIGNOFF FAIL tru_top_b (not signed off): 27 passed; failed: routing, drc, slack, electrical; not applicable: antenna, rebuilt, faults

Hold at FF is +0.2 ps with B's 10 ps (the ECO's own extraction read
-1.6 ps). The run's frozen figures count 374 cells added, 375 resized and 37
moved against A's database; checks/eco_touch.py did not run on it. The two
DRC errors lie at the two routing markers.

Against the B sign-off of 3503b66 (24 pins up to 143.1 ps, setup -18.1 ps,
25 routing markers and 21 DRC errors), the second pass leaves 4 pins up to
105.4 ps at SS, setup -1.3 ps on one endpoint, 2 routing markers and 2 DRC
errors; hold passes at every corner with B's 10 ps. The M2 marker is the one that the
keep-out rounds do not cover (no obstruction on M1 and M2). The M3 marker
lies between a held clock net and the clock net that the first pass routed
on M6-M7, which the check had counted among the others, since only signal
nets were sent back; 7b08a0b sends back every net that the session routes.
That mend is not in a built layout.

The top's B on the tables views, with three keep-out rounds (c619404)
---------------------------------------------------------------------

Run by hand from 21:44 to 23:54 on 2026-12-27, in a worktree at 7d79bab with
flow/tru_top/cts_repair.tcl and flow/tru_top/channel_buffers.tcl as at
81fb9ee, whose build folder was a copy of the build of 81fb9ee's files
(runs/release.rst, section Build at 81fb9ee with the top's B routing
mended). So every stage of A was kept by its stamp (the top's A views are
the scalar ones of that build: the partitions' A view stages were held back
with make's -o), and so were both partitions' B. The partitions' B views
were written again by abstract.tcl of 2cc5068, as tables over the pins'
transitions (21:44 to 22:09). The top's B scripts are c619404's: the
marker's own box as an obstruction on M2, and three keep-out rounds. The
commands are make's own targets (``make -o abstract-tru_bank -o
abstract-tru_tx eco-gds-tru_top build/tru_top/results/asap7/tru_top/b/power.toml``),
then the top's B sign-off as ``make signoff`` runs it (``signoff run
signoff/tru_top_b.toml -j 8 --out build/signoff/tru_top_b --record``),
``make flat-timing-b`` and checks/eco_touch.py, one after the other; nothing
else large ran beside them.

From the ECO's own lines (its own extraction, B's SDC)::

    ECO before slow: setup WNS -7.6 ps, hold WNS 37.0 ps
    ECO before fast: setup WNS 246.5 ps, hold WNS -3.7 ps
    ECO before: 583 pins over the transition limit, 0 over capacitance
    ECO slew by flavor: 320 drivers made faster
    ECO touched: added 291, removed 0, resized 375, moved 0 of 35670 instances
    ECO routing: clock net clock_tap_u_bank3_delay_net22940 at 108.3 ps is routed again on M6-M7
    ECO held routing: keep-out round 1: 34 markers between held clock wiring and signal nets, 31 signal nets lose their wires (31 had wires), 70 obstructions round held clock shapes; 714 other markers
    ECO held routing: keep-out round 2: 4 markers between held clock wiring and signal nets, 4 signal nets lose their wires (4 had wires), 8 obstructions round held clock shapes; 723 other markers
    ECO held routing: keep-out round 3: 1 markers between held clock wiring and signal nets, 1 signal nets lose their wires (1 had wires), 2 obstructions round held clock shapes; 723 other markers
    ECO held routing: after the keep-out repair the router's check finds 0 markers between held clock wiring and signal nets, 723 others
    ECO after slow: setup WNS -1.3 ps, hold WNS 37.0 ps
    ECO after fast: setup WNS 247.6 ps, hold WNS -1.1 ps
    ECO after: 32 pins over the transition limit, 0 over capacitance

    (second pass, ended 23:19)
    ECO second pass touched: added 83, removed 1, resized 0, moved 0 of 35961 instances
    ECO held routing: after the keep-out repair the router's check finds 0 markers between held clock wiring and signal nets, 727 others
    ECO after slow: setup WNS -2.6 ps, hold WNS 37.0 ps
    ECO after fast: setup WNS 250.3 ps, hold WNS -1.5 ps
    ECO after: 5 pins over the transition limit, 0 over capacitance

    (third pass, ended 23:33)
    ECO second pass touched: added 22, removed 1, resized 0, moved 0 of 36043 instances
    ECO held routing: after the keep-out repair the router's check finds 0 markers between held clock wiring and signal nets, 735 others
    ECO after slow: setup WNS -12.4 ps, hold WNS 37.0 ps
    ECO after fast: setup WNS 250.0 ps, hold WNS -1.3 ps
    ECO after: 2 pins over the transition limit, 0 over capacitance

    (finish, ended 23:35)
    ECO finish after setup: setup WNS 6.5 ps at slow; hold WNS 37.0 ps at slow, -1.3 ps at fast; 1 pins over the transition limit
    ECO finish by flavor: 3 cells made faster

The first pass ended at 23:04, its held route's check having found the
markers of the first round at about 22:25. In the second and third passes
the held route left no marker against held clock wiring, so no keep-out
round ran. The held session and a keep-out round's session ran side by
side at up to 19.9 and 17.3 GB; the machine's memory in use peaked at
40.2 GB (a sampler of ``free`` every 30 s, 22:48).

B's sign-off, 23:35 to 23:51, from its summary::

    FAIL  electrical
            fail slew/func/SS: 1 pins over; worst wire25837/A 0.1013 ns (at most 0.1)
            fail slew/shift/SS: 1 pins over; worst wire25837/A 0.1013 ns (at most 0.1)
    FAIL  slack
            fail hold/func/FF: -0.000239 ns (at least 0), pl_trdy to u_tx/pl_trdy; 1 of 8717 endpoints miss, by 0.000239 ns in all
            fail hold/shift/FF: -0.000239 ns (at least 0), pl_trdy to u_tx/pl_trdy; 1 of 8717 endpoints miss, by 0.000239 ns in all
    FAIL  routing      5 of 6 items passed
            fail pending/*: nothing fails under the pending row tru_top_b:routing: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row tru_top_b:drc: remove the row
    SIGNOFF FAIL tru_top_b (not signed off): 26 passed; failed: routing, drc; open: slack, electrical; not applicable: antenna, rebuilt, faults, record

So routing and DRC are clean; each fails only on a pending row that no
longer covers a miss. Setup is +6.5 ps at SS, hold -0.24 ps at FF on one
endpoint (the input port pl_trdy through input484, a BUFx6f_ASAP7_75t_SL,
into u_tx/pl_trdy), and one pin is over 100 ps: wire25837/A at 101.3 ps,
a BUFx16f_ASAP7_75t_R at 243.4, 46.7 um in the channel between u_bank0 and
u_bank1, driven by wire25838, a BUFx12f_ASAP7_75t_R. IR drop 1.72%, port
skew 30.4 ps, clock slew 30.1 ps at TT. The frozen check counts 395 cells
added, 1 removed, 376 resized and 37 moved against A's database.

B's flat timing passes in both modes: setup +5.2 ps at SS and hold +3.5 ps
at FF in func mode, and shift mode at SS and FF. checks/eco_touch.py
passes: the top 772 of 35,670 instances (2.16%: 395 added, 1 removed, 376
resized), tru_tx 421 (1.76%), tru_bank 152 (1.10%); SLVT 10.5%, 11.1% and
7.1%; hold buffers 8.15%, 4.54% and 6.15% of cell area.

runs/crossing_probe/crossing.tcl on this sign-off run's layout, SPEF and SDC
(B's, with 25 ps of allowed skew between the clocks as uncertainty), in func
mode::

    SS clk_cfg -> clk_core setup: 45 endpoints, worst +218.3 ps at u_config.errors[4]$_SDFF_PN0_/D
    SS clk_cfg -> clk_core hold: 45 endpoints, worst +181.9 ps at scan_out[20]
    SS clk_core -> clk_cfg setup: 33 endpoints, worst +290.0 ps at u_config.axi_rdata[8]$_SDFF_PN0_/D
    SS clk_core -> clk_cfg hold: 33 endpoints, worst +49.1 ps at u_config.axi_rdata[2]$_SDFF_PN0_/D
    FF clk_cfg -> clk_core setup: 45 endpoints, worst +606.2 ps at u_config.errors[0]$_SDFF_PN0_/D
    FF clk_cfg -> clk_core hold: 45 endpoints, worst +26.9 ps at u_config.errors[7]$_SDFF_PN0_/D
    FF clk_core -> clk_cfg setup: 33 endpoints, worst +459.5 ps at u_config.axi_rdata[31]$_SDFF_PN0_/SI
    FF clk_core -> clk_cfg hold: 33 endpoints, worst +43.2 ps at u_config.axi_rdata[2]$_SDFF_PN0_/D

The finish step again, with slew to the limit and hold by flavor (9d9cba5)
--------------------------------------------------------------------------

On the database of the run above, after its finish step, by hand in the same
worktree (00:00 to 00:41 on 2026-12-28): eco/finish.tcl of 9d9cba5 with
make's settings for the top (ECO_FINISH_SLEW=95 ECO_FINISH_SLEW_LIMIT=100
ECO_FINISH_SETUP=1 ECO_FINISH_HOLD=1, RUN_LOG_NAME_STEM=eco_finish_again),
``make run-eco-gds-tru_top``, B's sign-off, ``make flat-timing-b`` and
checks/eco_touch.py. A ``make signoff`` from the passes on would run the new
finish step once, on the third pass's database, in place of the old one and
this one; that was not run. From the step's lines::

    ECO finish before: setup WNS 6.5 ps at slow; hold WNS 37.0 ps at slow, -1.3 ps at fast; 1 pins over the transition limit
    VT swap, slew: 4 nets with inputs over 95 ps; 0 drivers made faster mend theirs, 4 nets left to repair
    VT swap, slew: 1 nets with inputs over 100 ps; 1 drivers made faster mend theirs, 0 nets left to repair
    ECO finish after slew to the limit: setup WNS 6.5 ps at slow; hold WNS 37.0 ps at slow, -1.3 ps at fast; 0 pins over the transition limit
    VT swap, hold at fast: 1 ends under 1.0 ps, worst -1.3 ps
    ECO finish after hold: setup WNS 6.5 ps at slow; hold WNS 37.0 ps at slow, -0.3 ps at fast; 0 pins over the transition limit
    ECO finish by flavor: 2 cells changed flavor

B's sign-off (00:02 to 00:17) found nothing failing but the four pending rows
of the run before (tru_top_b's electrical, slack, routing and drc), which
it asked to be removed. With those rows gone from signoff/pending, B's
sign-off again (00:25 to 00:41)::

    PASS  electrical   13 of 13 items
    PASS  slack        42 of 42 items
    PASS  routing      5 of 5 items
    PASS  drc          3 of 3 items
    PASS  lvs          7 of 7 items
    PASS  frozen       6 of 6 items
    SIGNOFF PASS tru_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +6.5 ps at SS, hold +0.74 ps at FF with B's 10 ps, IR drop 1.72%,
port skew 30.4 ps, clock slew 30.1 ps at TT; the frozen check counts 395
cells added, 1 removed, 378 resized and 37 moved. B's flat timing passes in
both modes (setup +5.2 ps at SS, hold +3.5 ps at FF in func mode). The
touch report passes: the top 774 of 35,670 instances (2.17%: 395 added, 1
removed, 378 resized), tru_tx 1.76%, tru_bank 1.10%.

runs/crossing_probe/crossing.tcl on this sign-off run's layout, SPEF and SDC
gives the figures of the run above, path for path: between clk_cfg and
clk_core, hold at least +26.9 ps at FF and +49.1 ps at SS, setup at least
+218.3 ps at SS and +459.5 ps at FF, with 25 ps of allowed skew.
