tru_tx stepping B, first ECO trial
=================================

We ran ``make eco-tru_tx`` at 8d4e7e7 (ORFS, asap7, 3 threads) on the routed
A database of the route_tru_tx rebuild (sign-off PASS), with the parasitics
that its sign-off run extracted. A's stages were all kept, so the ECO started
from that database as make rebuilds it. The script already rerouted the nets
beside every touched cell (see the tru_bank record for why).

Repair
------

B's SDC puts 992 pins over the 100 ps transition limit at SS, the worst at
141.8 ps in A's sign-off. Hold at 10 ps of uncertainty was met already (+5.8
ps at FF in the ECO's own timing). Setup at SS has the least room of the two
partitions (+19.3 ps in the ECO's timing), and repair_timing found no setup
violation after the slew and hold repair. The tool's lines::

    ECO before slow: setup WNS 19.3 ps, hold WNS 23.9 ps
    ECO before fast: setup WNS 164.8 ps, hold WNS 5.8 ps
    ECO before: 992 pins over the transition limit, 0 over capacitance
    [INFO RSZ-0034] Found 211 slew violations.
    [INFO RSZ-0039] Resized 17 instances.
    [INFO RSZ-0038] Inserted 365 buffers in 207 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO RSZ-0098] No setup violations found
    ECO touched: added 366, removed 0, resized 17, moved 0 of 23603 instances
    ECO neighbours' nets to route: 2724
    ECO nets to route: 3330

The legalizer moved the new and resized cells at most 2.3 um.

Routing
-------

The router's first pass left 7,431 violations, against 2,705 in tru_bank,
since nearly three times as many nets were rerouted. Its second pass took over
30 minutes on 3 threads and stood at 2,257 violations at 90%, when we stopped
the run: the tru_bank trial had by then shown that the halo rerouted clock
nets and that ``repair_design`` used HB delay cells as slew buffers, and this
run had both faults. No B database was written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A (B's SDC)
     - B, first trial
   * - Hold WNS at FF, 10 ps uncertainty
     - +5.8 ps (ECO's timing on A's SPEF)
     - not measured, run stopped
   * - Pins over 100 ps at SS
     - 992
     - not measured, run stopped
   * - Setup WNS at SS
     - +19.3 ps (ECO's timing), +73.7 ps (A's sign-off)
     - not measured, run stopped
   * - Instances touched
     - the start
     - 383 of 23,603 (1.62%): 366 added, 17 resized (ECO's count before routing)
   * - Hold buffer share of cell area
     - 4.68% (1,759 cells, checks/eco_touch.py)
     - not measured, run stopped
   * - SLVT share
     - 12.0%
     - not measured, run stopped
   * - Sign-off verdict
     - SIGNOFF PASS (A's limits)
     - not run

No sign-off run of B was made, and no row of runs/signoff.csv was written.

On the rebuilt tru_tx
---------------------

The ECO ran again, with both fixes, on the routed A database of the 78.84 um
rebuild, after A's sign-off at commit 29b06e1 (``make signoff-tru_tx_b``, 3
threads)::

    ECO before slow: setup WNS 49.8 ps, hold WNS 26.7 ps
    ECO before fast: setup WNS 195.2 ps, hold WNS 4.0 ps
    ECO before: 1093 pins over the transition limit, 0 over capacitance
    ECO touched: added 389, removed 0, resized 15, moved 0 of 22978 instances

404 of 22,978 instances were touched before routing (1.8%). The router
stopped once with DRT-1231 on a scan input in u_tags and started its second
round; that round had not ended when this record was written, so B of tru_tx
has no database, timing after routing or sign-off yet.

Second round: slew margin 10%
-----------------------------

With the slew margin at 10% (1adb490), the ECO on the same A database and
parasitics (`make eco-gds-tru_tx`, four threads) reported::

    ECO before: 1093 pins over the transition limit, 0 over capacitance
    ECO touched: added 659, removed 0, resized 34, moved 0 of 22978 instances
    ECO neighbours' nets to route: 4017
    ECO nets to route: 5082

693 of 22,978 instances is 3.02%, over B's budget of 3%, where the 5% margin
had touched 404 (1.8%). Detailed routing then stopped with DRT-1231 twice,
the second time on u_fifo.g_store[2].data_q[20]$_DFF_P_/SE, a scan enable
pin that the ECO had not touched; each round took about an hour on four
threads, and the third had 9,822 violations at 40% of its first pass when it
was stopped. tru_tx has no B layout. Two changes are indicated: a slew margin
for tru_tx between 5% and 10%, within the touch budget, and, after the first
DRT-1231, a routing round that destroys every signal wire and keeps the
guides, as the sign-off command's notes describe for this router.

Third round: slew margin 7%, full reroute after DRT-1231
--------------------------------------------------------

With the slew margin at 7% for tru_tx alone and the new routing fallback
(9c819ce), the ECO on the same A database reported::

    ECO touched: added 498, removed 0, resized 22, moved 0 of 22978 instances
    [ERROR DRT-1231] Pin u_tags.free_q\[3\]\[7\]$_DFFE_PP_/SI does not have access point
    ECO routing stopped with DRT-1231: the wires of all 18203 signal nets destroyed
    ECO after slow: setup WNS -43.8 ps, hold WNS 16.3 ps
    ECO after fast: setup WNS 159.5 ps, hold WNS -2.4 ps
    ECO after: 5 pins over the transition limit, 0 over capacitance

520 of 22,978 instances (2.26%) were touched, and the full reroute on four
threads took about an hour. Sign-off (``make signoff-tru_tx_b``) passed 27
checks and failed two::

    fail slew/func/SS: 5 pins over; worst place6126/A 0.116 ns (at most 0.1), place6199/A 0.1118 ns (at most 0.1)
    fail hold/func/FF: -0.002418 ns (at least 0), u_responses.loaded_q[21]$_DFF_P_/QN to u_cam.g_line[5].line_q[29]$_DFF_P_/SI; 1 of 8987 endpoints miss
    SIGNOFF FAIL tru_tx_b (not signed off): 27 passed; failed: slack, electrical

Setup passed in sign-off, where the ECO's own figure read -43.8 ps. The
router's new wiring slowed a few nets past B's limits, so the ECO now
extracts its routes and, where B's slew or hold limits are still broken,
repairs once more and routes only what that pass touches (6bd07cb).

Fourth round: the second pass
-----------------------------

The same ECO with its second pass (fbb60ad's script, ``make
signoff-tru_tx_b`` at 6d1ed11, four threads) on the same A database repeated
the third round's first pass exactly (498 added, 22 resized, DRT-1231 on
u_tags.free_q[3][7]/SI, every signal net routed again; ECO after: setup
-43.8 ps SS, hold -2.4 ps FF, 5 pins over 100 ps). Its second pass, a session
of its own on the first pass's database and SPEF::

    ECO before fast: setup WNS 160.1 ps, hold WNS -2.4 ps
    ECO before: 5 pins over the transition limit, 0 over capacitance
    RSZ-0034 Found 18 slew violations; RSZ-0038 Inserted 33 buffers in 18 nets; RSZ-0032 Inserted 1 hold buffers
    ECO second pass touched: added 34, removed 0, resized 1, moved 0 of 23476 instances
    ECO nets to route: 392 (338 of them neighbours')
    ECO after fast: setup WNS 143.8 ps, hold WNS -1.3 ps
    ECO after: 0 pins over the transition limit, 0 over capacitance

Its routes needed no full reroute. checks/eco_touch.py on A's and B's final
databases::

    PASS touched tru_tx: 554 of 22978 instances, 2.41% (limit 3%): added 532, removed 0, resized 22, moved 0
    PASS slvt tru_tx: 14.1% SLVT in B (3179 of 22510 cells; A 13.9%), limit 35%
    PASS hold tru_tx: hold buffers 3.87% of cell area in B (1451 cells; A 3.92%, 1449 cells), limit 10%

Sign-off failed only on the two pending rows that this round made stale
(tru_tx_b:electrical and tru_tx_b:slack: "nothing fails under the pending
row"); every other check passed, 27 in all, with setup +121.6 ps at SS and
hold +3.2 ps at FF::

    SIGNOFF FAIL tru_tx_b (not signed off): 27 passed; failed: slack, electrical

The rows were removed and the sign-off command run again on the same layout
(``signoff run signoff/tru_tx_b.toml``, the recipe of make's target, since
the ECO's procedures had meanwhile moved to eco/procs.tcl and make would run
the ECO again).

That rerun was cut short when the machine stopped, so it gave no verdict.

From an empty build at d759bd7
------------------------------

The machine's build folder was empty at the start of this run, so A and B
were made again from the committed files. ``make abstract-tru_tx`` on eight
threads took 48 minutes to the views, and the flow's final report read setup
+118.9 ps at SS and hold +9.3 ps at FF; A's sign-off (``make signoff-tru_tx``,
three threads, 20 minutes) ended SIGNOFF PASS with 28 checks passed and left
its row of runs/signoff.csv unchanged (setup +122.9 ps, hold +9.0 ps).

``make signoff-tru_tx_b`` (four threads for the ECO) then ran the ECO with
d759bd7's routing (neighbours' nets from the rows above and below as well,
pin_access before the router). The first pass repeated its repair, and the
router, now on 7,362 nets (6,561 of them neighbours'), still stopped at the
start of its first pass on the same pin::

    ECO touched: added 498, removed 0, resized 22, moved 0 of 22978 instances
    [ERROR DRT-1231] Pin u_tags.free_q\[3\]\[7\]$_DFFE_PP_/SI does not have access point
    ECO routing stopped with DRT-1231: the wires of all 14845 signal nets destroyed
    ECO after slow: setup WNS -74.8 ps ...   (first pass, its own figures)

So pin_access before the router does not give that pin an access point: the
full reroute ran as before (the first pass took 71 minutes in all). The
second pass found 5 pins over 100 ps and a hold miss of 2.4 ps at FF, added
34 cells and resized one, and routed its 884 nets without DRT-1231::

    ECO second pass touched: added 34, removed 0, resized 1, moved 0 of 23476 instances
    ECO after slow: setup WNS -74.8 ps, hold WNS 25.0 ps
    ECO after fast: setup WNS 143.2 ps, hold WNS -0.9 ps
    ECO after: 0 pins over the transition limit, 0 over capacitance

checks/eco_touch.py on A's and B's final databases gave the fourth round's
counts again (554 of 22,978 touched, 2.41%; SLVT 14.1%; hold buffers 3.87% of
cell area). B's sign-off (three threads, 20 minutes)::

    figures: ... cell_area_um2=3709.4 wire_length_um=1.2371e+05 power_mw=26.954 ... setup_slack_ns=0.12331 hold_slack_ns=0.0035 ...
    SIGNOFF PASS tru_tx_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

So tru_tx's B is signed off at d759bd7: setup +123.3 ps at SS and hold
+3.5 ps at FF with B's 10 ps of uncertainty. The ECO's own figures (setup
-74.8 ps, hold -0.9 ps at FF) read below sign-off's on the same database, as
in every earlier round; the gap was not traced.
