tru_bank stepping B, first ECO trial
===================================

We ran ``make eco-tru_bank`` at 8d4e7e7 (ORFS, asap7, 3 threads) on the
routed A database of the route_tru_bank rebuild (sign-off PASS), with the
parasitics that its sign-off run extracted. A's stages were all kept
(``inputs unchanged, kept``), so the ECO started from that database as make
rebuilds it.

Repair
------

B's SDC puts 458 pins over the 100 ps transition limit at SS, all on data
nets, the worst at 145.6 ps. Hold at 10 ps of uncertainty was already met
(+6.9 ps at FF in the ECO's own timing). The tool's lines::

    ECO before slow: setup WNS 56.6 ps, hold WNS 10.5 ps
    ECO before fast: setup WNS 220.4 ps, hold WNS 6.9 ps
    ECO before: 458 pins over the transition limit, 0 over capacitance
    [INFO RSZ-0034] Found 79 slew violations.
    [INFO RSZ-0039] Resized 10 instances.
    [INFO RSZ-0038] Inserted 125 buffers in 77 nets.
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO RSZ-0098] No setup violations found
    ECO touched: added 126, removed 0, resized 10, moved 0 of 12638 instances

The legalizer moved all 136 new and resized cells (diamond moves, at most
3.6 um), with every other cell locked.

Routing
-------

The first attempt destroyed only the wires of the 223 nets on touched cells.
The router's second iteration stopped with::

    [ERROR DRT-1231] Pin u_tags.partial\[164\]$_DFFE_PP_/SI does not have access point
    [ERROR DRT-1231] Pin u_snoop.recorded_q\[32\]$_SDFF_PN0_/SI does not have access point

Both are scan inputs of untouched flops whose nets the router ripped up near
new buffers. In an ECO the router computes access points only on the pins of
the nets that it routes, so eco.tcl now also reroutes the nets of every cell
within 1 um of a touched cell in its row (983 more nets, 1,206 in all), and
when DRT-1231 still stops the router, it destroys the named pin's net and runs
the router again. The DRT-1231 handler of that attempt also failed, since the
router prints instance names with escaped brackets and the handler looked them
up unescaped; it now tries both.

With the halo, u_tags.partial[164] routed, and the router stopped once more on
u_snoop.recorded_q[32] in its second pass (after 2,705 and then 152
violations). The second round started again from its first pass (2,865
violations) and ended with 152 markers that no further pass removed::

    [INFO DRT-0199]   Number of violations = 152.
    [INFO DRT-0198] Complete detail routing.

48 are metal spacing, 40 end-of-line keep-out, 37 recheck, 17 shorts. 34 of
them lie on clock nets (clk_core, clk_core_tree3907, u_lines.beat_clk), whose
wires the halo had destroyed because a clock pin sits beside a new buffer.
Sign-off's own routing check found none of them (see below). eco.tcl now
leaves clock nets out of the halo all the same, so that the frozen tree keeps
A's wiring. That change has not been run yet.

The trial also showed that ``repair_design`` takes the HB delay cells, once
they are freed for hold repair, as slew buffers: 58 of the 125 new buffers
are HB1xp67, and it resized three of A's HB4xp67 hold cells. HB cells drive
weakly, and sign-off found 32 pins over the limit at SS, the worst on the HB
slew buffer wire5196 and the gate it drives. eco.tcl now frees the
HB cells only after ``repair_design``. That change has not been run yet either.

Figures
-------

The B column is from the ECO's own timing on B's extracted SPEF and from
checks/eco_touch.py on the two databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - A (B's SDC)
     - B, first trial
   * - Hold WNS at FF, 10 ps uncertainty
     - +6.9 ps
     - +5.9 ps
   * - Pins over 100 ps at SS
     - 458
     - 32
   * - Setup WNS at SS
     - +56.6 ps (+71.4 ps in A's sign-off)
     - +53.9 ps
   * - Instances touched
     - the start
     - 136 of 12,638 (1.08%): 126 added, 10 resized, 0 moved
   * - Hold buffer share of cell area
     - 6.74% (1,214 cells)
     - 6.90% (1,273 cells, the 58 HB slew buffers among them)
   * - SLVT share
     - 5.6%
     - 5.6%
   * - Router markers
     - 0
     - 152 (the router's), 0 (sign-off's routing check)
   * - Sign-off verdict
     - SIGNOFF PASS (A's limits)
     - not finished; electrical fails (see below)

The ECO's setup figure reads 15 ps below sign-off's on the same A database
(54 ps for tru_tx). Sign-off reads its own corrected copies of the SEQ views,
and the cause was not traced further.

Sign-off
--------

``signoff run signoff/tru_bank_b.toml -j 3 --out build/signoff/tru_bank_b
--record`` (through ``make signoff-tru_bank_b``) was still running when this
record was written. These checks had ended::

    PASS  frozen       6 of 6 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  slack        36 of 36 items passed, 311 s
    PASS  routing      5 of 5 items passed, 353 s
    FAIL  electrical   9 of 13 items passed, 311 s
            fail slew/func/SS: 32 pins over; worst _14954_/A 0.1514 ns (at most 0.1), wire5196/Y 0.151 ns (at most 0.1)
            fail slew/func/TT: 1 pins over; worst _14954_/A 0.1 ns (at most 0.1)

lock, placement, grid, size, structure, crossings, design, lvs, parasitics,
corners, rtl, macros, exceptions, clocks, constrained, sdc (with B's SDC as
make writes it), bench and power passed too; coverage, mutants, gatesim, ir
and drc had not ended. So hold at 10 ps of uncertainty and setup are met in every
mode and corner, the frozen table holds, and B is proved equal to A's
synthesized netlist; only the slew misses stand in the way so far. The run's
rows in runs/signoff.csv are not committed, since B's database will be rebuilt
with the two fixes above.

On the rebuilt tru_bank
-----------------------

The ECO ran again, with both fixes, on the routed A database of the 78.84 um
rebuild, after A's sign-off at commit 29b06e1 (``make signoff-tru_bank_b``,
3 threads). Its own figures, with B's SDC and A's sign-off parasitics before,
and its own extraction after::

    ECO before slow: setup WNS 59.3 ps, hold WNS 28.5 ps
    ECO before fast: setup WNS 214.2 ps, hold WNS 2.4 ps
    ECO before: 410 pins over the transition limit, 0 over capacitance
    ECO touched: added 153, removed 0, resized 29, moved 0 of 12366 instances
    ECO after slow: setup WNS 41.3 ps, hold WNS 28.5 ps
    ECO after fast: setup WNS 211.3 ps, hold WNS 3.9 ps
    ECO after: 5 pins over the transition limit, 0 over capacitance

182 of 12,366 instances were touched (1.5%, against 3%). The router stopped
once with DRT-1231 on u_release.second_half_q's scan input and routed again
with that net's wires destroyed. Five pins stay over 100 ps after routing,
so B's electrical check is expected to fail on them.

Its sign-off (``signoff run signoff/tru_bank_b.toml -j 3 --out
build/signoff/tru_bank_b --record``) ended::

    SIGNOFF FAIL tru_bank_b (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  electrical   11 of 13 items passed, 222 s
            fail slew/func/SS: 5 pins over; worst _12217_/B 0.1009 ns (at most 0.1), _11538_/B 0.1009 ns (at most 0.1)

Slack (hold with 10 ps of uncertainty and setup at every corner), frozen,
equivalence, LVS, DRC, routing, IR, clocks, bench, coverage, mutants and
gatesim passed. The five slew pins, 0.9 ps over, are the one miss
(signoff/pending).

Second round: slew margin 10%
-----------------------------

Commit 1adb490 raised the ECO's slew margin from 5% to 10% of B's 100 ps
(eco/eco.mk), since the routed wires had added the last picosecond to
pins that the ECO had left just under the limit on its own parasitics. The
ECO ran again from the same A database and the same A sign-off parasitics
(`make eco-gds-tru_bank`, four threads); its log reads::

    ECO before: 410 pins over the transition limit, 0 over capacitance
    ECO touched: added 321, removed 0, resized 43, moved 0 of 12366 instances
    ECO neighbours' nets to route: 2031
    ECO nets to route: 2612
    ECO after slow: setup WNS 32.8 ps, hold WNS 24.2 ps
    ECO after fast: setup WNS 201.6 ps, hold WNS 3.7 ps
    ECO after: 0 pins over the transition limit, 0 over capacitance

B's GDS is now made as A's is, with the partition's own cells renamed
(15 cells with the prefix tru_bank_; 151 platform cells as the platform
draws them). checks/eco_touch.py on A's and B's final databases::

    PASS touched tru_bank: 364 of 12366 instances, 2.94% (limit 3%): added 321, removed 0, resized 43, moved 0
    PASS slvt tru_bank: 7.1% SLVT in B (825 of 11688 cells; A 6.4%), limit 35%
    PASS hold tru_bank: hold buffers 6.36% of cell area in B (1144 cells; A 6.49%, 1142 cells), limit 10%

The first sign-off run of this round failed only on the pending row
tru_bank_b:electrical, which no longer had a miss under it; with the row
removed, `make signoff-tru_bank_b` (three threads) ended::

    SIGNOFF PASS tru_bank_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +97.4 ps at SS and hold +3.7 ps at FF, both with B's 10 ps of hold
uncertainty; IR drop 0.75%. The round used 2.94% of the 3% touch budget, where
the first used 1.5%. Sign-off's own figures list 10 cells as moved
(cells_moved), where eco_touch.py counts none; with them the count would be
374 (3.02%). The difference was not traced.

Third run: the second pass in the same session
----------------------------------------------

With 6bd07cb's script, which extracted the first pass's routes in the same
session to decide on a second pass, the ECO on the same A database repeated
the second round's first pass exactly (321 added, 43 resized, 0 router
violations), found B's limits met on its routes (0 pins over 100 ps, hold
+3.7 ps at FF) and repaired nothing more. Its database, written after that
extraction, then failed sign-off's routing rules across the block, where the
same routes written before the extraction had passed::

    fail rules/Min_Area/M2: 8059 in .../tru_bank_b/routing/violations.txt
    fail rules/Corner_Spacing/M3: 742 in .../tru_bank_b/routing/violations.txt
    fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 5.283 um

The run was stopped before its summary. The second pass is now a run of its
own on the first pass's written database and SPEF (fbb60ad), so no database
is written after an extraction in its session. The rerun with that script
repeated the first pass, and its second pass found nothing to repair::

    ECO before: 0 pins over the transition limit, 0 over capacitance
    ECO second pass: B's limits are met on the first pass's routes, nothing to repair

Its sign-off run passed 20 checks (lock, placement, grid, size, structure,
frozen, design, crossings, lvs, equiv, macros, parasitics, electrical, slack,
corners, power, exceptions, clocks, constrained, sdc) and failed routing
only on the pending row tru_bank_b:routing, under which nothing failed; the
row was removed. Its other checks had not finished when this record was
written.

The sign-off run was then made again in full at 6d1ed11 on the same B
database (``make signoff-tru_bank_b``; every A and B stage kept, its inputs
unchanged)::

    PASS  routing      5 of 5 items passed, 512 s
    PASS  ir           2 of 2 items passed, 1050 s
    figures: ... setup_slack_ns=0.097375 hold_slack_ns=0.00372 timed_endpoints=10492 ...
    SIGNOFF PASS tru_bank_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

So tru_bank's B is signed off on the present ECO script: setup +97.4 ps at
SS, hold +3.7 ps at FF with B's 10 ps of uncertainty.

From an empty build at d759bd7
------------------------------

The machine's build folder was empty at the start of this run, so A and B
were made again from the committed files (``make abstract-tru_bank`` on four
threads, 35 minutes to the views; ``make signoff-tru_bank``; then ``make
signoff-tru_bank_b``). A repeated itself: the flow's final report gave setup
+104.2 ps at SS and hold +7.4 ps at FF, A's sign-off ended SIGNOFF PASS with
28 checks passed and its row of runs/signoff.csv did not change.

d759bd7 changed the ECO's routing (eco/procs.tcl): the nets of cells beside a
touched cell are now taken from the rows above and below as well, and
pin_access gives every pin its access points before the router runs with
-no_pin_access. The first pass repeated its repair and the router ended with
no violation and no DRT-1231, on more nets than before::

    ECO touched: added 321, removed 0, resized 43, moved 0 of 12366 instances
    ECO neighbours' nets to route: 4000     (983 with the row alone)
    ECO nets to route: 4581
    pass 0: 3,762 violations    pass 1: 309  ...  0
    ECO after slow: setup WNS 27.5 ps, hold WNS 24.1 ps
    ECO after fast: setup WNS 203.4 ps, hold WNS 3.6 ps
    ECO after: 0 pins over the transition limit, 0 over capacitance
    ECO second pass: B's limits are met on the first pass's routes, nothing to repair

checks/eco_touch.py on A's and B's final databases::

    PASS touched tru_bank: 364 of 12366 instances, 2.94% (limit 3%): added 321, removed 0, resized 43, moved 0
    PASS slvt tru_bank: 7.1% SLVT in B (825 of 11688 cells; A 6.4%), limit 35%
    PASS hold tru_bank: hold buffers 6.36% of cell area in B (1144 cells; A 6.49%, 1142 cells), limit 10%

B's sign-off (three threads, 15 minutes; the ECO's two passes took 23)::

    figures: ... setup_slack_ns=0.097078 hold_slack_ns=0.003573 ... wire_length_um=89242.1 ...
    SIGNOFF PASS tru_bank_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

So tru_bank's B is signed off at d759bd7: setup +97.1 ps at SS, hold +3.6 ps
at FF with B's 10 ps of uncertainty.
