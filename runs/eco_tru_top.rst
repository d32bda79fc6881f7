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

What is left to try, in order: give the plain global route the usage of the
wires that stay (for example by routing the touched nets with the others'
wires as blockages), so that the router's first pass starts near A's count;
and, if the router still ends with violations, a scripted repair stage that
runs the router once more on the routed B database.
