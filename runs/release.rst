Release build from an empty build folder
========================================

We ran ``make signoff`` in a clean clone with an empty build folder on
2026-12-22. The partitions' stages were started first with ``make -j2
abstract-tru_tx abstract-tru_bank`` at 07c9e41, and ``make signoff`` at
a1fdfca joined them four minutes later, waiting on the stage locks and
keeping what the first command had stamped. The clone was moved to caf07bc
at 17:08 and to ee68d82 at 17:16, before the top's B ECO and our checks had
started. Those commits change only eco/eco.mk, eco/full_route.tcl,
eco/top_setup.tcl, the hand-off manifest, the integration notes and the flat
timing report, none of which a stage that had already run reads, and every
later stage was judged by the content of its inputs.

The steps ran side by side as the release targets of the Makefile allow.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - tru_bank to GDS (4 threads)
     - 16:18
     - route clean
   * - tru_tx to GDS (8 threads)
     - 16:27
     - route clean
   * - tru_bank sign-off
     - 16:28
     - SIGNOFF PASS, 28 checks
   * - tru_tx sign-off
     - 16:41
     - SIGNOFF PASS, 28 checks
   * - tru_bank B (ECO, GDS, views, sign-off)
     - 16:58
     - SIGNOFF PASS, 29 checks
   * - tru_top global route (3 threads, 40 min)
     - 17:17
     - no overflow, setup +17.9 ps at SS, hold +15.1 ps at FF
   * - tru_top detailed route (8 threads)
     - 17:50
     - 0 violations
   * - tru_top GDS
     - 17:56
     - flavor ECO changed 10 cells, flow setup +6.7 ps
   * - tru_top sign-off
     - 18:10
     - SIGNOFF PASS, 29 checks
   * - scan shift, flat timing, targets
     - about 18:30
     - scan shift PASS, targets PASS, flat timing FAIL (functional mode at SS)
   * - tru_tx B (ECO, GDS, views, sign-off)
     - 18:20
     - SIGNOFF PASS, 29 checks
   * - tru_top B ECO
     - stopped
     - see the top's stepping B record

Every sign-off ran with ``--record`` and left runs/signoff.csv unchanged: all
five runs reproduced the figures recorded from the earlier builds (A at
d759bd7 and 7725abc, the partitions' B as re-run on the day before), since
every level was built at the same thread counts from the same inputs. The
flow's own reports agree too: the top's global route again read +17.9 ps
and +15.1 ps, and its flavor ECO again changed 10 cells.

The scan chain report read every chain of every level (4 in tru_bank of 546
or 547 flops, 4 in tru_tx of 1,099, and 24 at the top, the longest of 1,146
flops and 2,666 um) and the scan shift simulation passed at every level (the
top's 24 chains in 2,356 shifts).

The tru_tx B ECO's router stopped with DRT-1231 on an untouched pin and
routed every signal net again, as in its earlier runs. tru_bank's B routed
without a stop.

Flat timing
-----------

Flat timing fails setup in functional mode at SS, as on 7725abc's finals,
and passes every other item::

    budget reference: u_bank3/u_lines.rdata[247]$_DFF_P_/CLK
    budget reference: u_config.read_word[0]$_DFFE_PP_/CLK
    FAIL setup/func/SS: WNS -8.8 ps, TNS -27.2 ps
    FAIL setup across u_bank0/func/SS: worst -4.4 ps
              -4.4 ps  u_snoop.search_partial[7]$_DFF_P_/QN -> u_bank0/search_partial_q[7]$_DFF_P_/D
    FAIL setup across u_bank3/func/SS: worst -8.8 ps
         u_bank0    352 port registers, arrival 618.2 to 645.9 ps, mean 626.9 ps (-16.4 ps from the mean of all)

The check now prints the registers that its port budgets count from. In the
flat netlist, the register nearest the mean clock arrival of clk_core is a
register inside u_bank3; the top's sign-off, which sees the partitions only
as views, counts from u_release_scheduler.order_tag[2][28] (its
effective SDC at SS). So the two runs time the scan_in ports against
different clock references, which accounts for the scan_in paths into
u_bank3 (-8.8 ps) failing flat only. The second miss is a register path, not
a budget: u_bank0's port registers are clocked 16.4 ps before the mean of all
port registers in the flat netlist, while the top balanced u_bank0 by the
insertion delay of its view, so the path from the snoop queue into u_bank0
loses that much at capture. Neither is changed by this run. The threshold
voltage ECO at a 25 ps margin on 7725abc (earlier record) did not close it,
and closing it needs the partitions' insertion delay and the top's taps
balanced on the flat netlist, which means rebuilding the levels.

A later probe on these finals (runs/flat_timing_probe.rst) measured the
split of the scan_in path's 17.5 ps between flat timing and the top's
sign-off: 1.8 ps come from the budget reference, 0.8 ps from the bank's clock
pin, and 15.0 ps from the tru_bank view, which holds the bank's own scan
input path and clock tree at nominal delay, without the 5% derate. So the
budget reference is the smaller cause of the scan_in miss; the u_bank0 miss
is as written above (about 10 ps more on u_bank0's branch closes it).

Top's B and the hand-off, next session
--------------------------------------

On this build, with the scripts of 7b5b832 (only the top's B scripts
changed), the recipe of release-b-tru_top ran the top's B ECO, its GDS and B's
sign-off (SIGNOFF FAIL on the clock trunk and 23 slew pins; runs/eco_tru_top.rst),
and the touch report (ECO TOUCH PASS: tru_top 919 of 33,462, 2.75%). Every A
stage and both partitions' B stages were kept by their stamps. ``make
handoff`` then built every view of both steppings, its parts as they became
possible: the partitions' A and B and the top's A while the top's B ran
(``make -o gds-tru_top handoff-tru_bank handoff-tru_tx handoff-tru_bank_b
handoff-tru_tx_b handoff-tru_top``, since the top's B held the top's stage
lock), then ``make handoff`` with those targets marked done (``-o``), which
built the top's B views and wrote the manifest::

    build/handoff/MANIFEST.csv: 107 files of 6 levels and steppings, at 7b5b832

No ``make signoff`` was run again at this commit, and no release is tagged.


Release build at 58f87ef
------------------------

The machine was replaced between sessions, and its build folders with it, so
every level was built again from an empty build folder: ``make signoff`` in
a clean clone, started at 04:40 on 2026-12-23 at 3bc2caf. The clone moved to
5d87ac3 at 04:57 and 58f87ef at 04:59, which change only the top's B
scripts (eco/) and signoff/pending, and to d19ec4a at 07:14, which changes
only signoff/pending, after the top's A sign-off and before the top's B
sign-off; no stage that had run reads those files. The stage is judged by the
content of its inputs, so each stage ran once.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - tru_bank to GDS (4 threads)
     - 05:01
     - route clean
   * - tru_tx to GDS (8 threads)
     - 05:09
     - route clean
   * - tru_bank sign-off
     - 05:10
     - SIGNOFF PASS, 28 checks
   * - tru_tx sign-off
     - 05:21
     - SIGNOFF PASS, 28 checks
   * - tru_bank B (ECO, GDS, views, sign-off)
     - 05:42
     - SIGNOFF PASS, 29 checks
   * - tru_top global route (3 threads)
     - 06:02
     - no overflow; hold +15.1 ps at FF after repair
   * - tru_top detailed route (8 threads)
     - 06:38
     - 0 violations
   * - tru_top GDS
     - 06:46
     - flavor ECO changed 10 cells (flow setup -13.8 to +6.7 ps), then the
       bank clock stage: 5 buffers one flavor slower
   * - tru_top sign-off
     - 07:01
     - SIGNOFF PASS, 29 checks
   * - flat timing
     - 07:06
     - FLAT TIMING PASS in func and shift mode at SS and FF
   * - tru_tx B (ECO, GDS, views, sign-off)
     - 07:08
     - SIGNOFF PASS, 29 checks
   * - scan chains, scan shift, targets
     - about 07:25
     - scan shift PASS at every level, TARGETS PASS
   * - tru_top B ECO (12 threads, three passes)
     - 08:46
     - 971 of 33,462 instances touched; 22 pins over 100 ps
   * - tru_top B sign-off
     - about 09:05
     - SIGNOFF FAIL, 27 checks passed; routing, DRC and electrical fail

The partitions' sign-off figures and both partitions' B figures are those of
the earlier release build, digit for digit (runs/signoff.csv unchanged in
their rows). The top's sign-off differs from 7725abc's only where the bank
clock stage acts: setup +20.7 ps at SS (+8.7 ps before), power 128.979 mW
(128.981), with hold +3.8 ps at FF, clock slew 34.5 ps at TT, port registers
within 27.0 ps of the mean (FF), IR drop 1.79% (VDD) and 1.52% (VSS), DRC 0
markers on the 167 windows judged, and LVS with 0 of 29,302 nets open, as
before.

Flat timing now passes every item::

    FLAT TIMING PASS func SS   setup +3.5 ps, hold +22.0 ps
    FLAT TIMING PASS func FF   setup +221.7 ps, hold +3.8 ps
    FLAT TIMING PASS shift SS
    FLAT TIMING PASS shift FF
    PASS setup across u_bank0/func/SS: worst +10.2 ps
    PASS port clock/SS: 2948 port registers of all levels at a mean clock
         arrival of 648.5 ps, -19.7 to +41.4 ps from it (skew 61.1 ps)

These are the figures that the probe of runs/flat_timing_probe.rst measured
on the earlier finals with the same five flavor changes. The targets script
gave the figures of the README's table again (hold cells 1,142, 1,449 and
2,222; SLVT 6.4%, 13.9% and 9.4%; IR sums 2.32% and 2.54%; tag return at most
6 cycles; head advance +81.2 ps). The top's scan shift passed its 24 chains
in 2,356 shifts.

The top's B is recorded in the last section of runs/eco_tru_top.rst. Its
sign-off failed, so the recipe stopped before the touch report, which was run
by hand on the same databases (ECO TOUCH PASS: tru_bank 2.94%, tru_tx 2.41%,
tru_top 2.90%). ``make handoff`` then built every view, its parts as they
became possible (the partitions' A and B and the top's A while the top's B
ran), and wrote the manifest::

    build/handoff/MANIFEST.csv: 110 files of 6 levels and steppings, at d19ec4a-dirty

(the clone's runs/signoff.csv held the sign-off runs' new rows). The runs'
rows are in runs/signoff.csv: the top's A rows changed in setup
(+0.020744 ns) and power (128.979 mW), and the top's B rows are this run's.


Build of the mended RTL at c9445b8
----------------------------------

The machine had been replaced, so the build folder was empty. The RTL had
changed at all three levels since 58f87ef: the release scheduler shares
picks between the order queue head and the banks' offers, a bank's offer
stays on a line until it is picked, a bank opens a reused tag to beats only
from the cycle in which the new read's first legal beat can arrive, the
writeback table holds a header only behind writebacks sampled before it, and
the ERRORS clear no longer takes the configuration reset. The partitions'
views carry the 5% derate in their setup and hold arcs (runs/view_derate.rst),
and the top's SDC gives the paths between clk_core and clk_cfg 25 ps more
uncertainty. ``make signoff`` was started in a clean clone at c9445b8 at
21:57 on 2026-12-23.

The writeback table's queue positions made tru_tx larger: at the old outline
its placement reached 56.6% (the floorplan check's band is 51 to 55%), so
c9445b8 gives T the widest die under its 7,800 um2 limit and a core 0.54 um
inside it (54.2% at placement, floorplan check PASS), and the strip grows to
635.688 um.

Two faults stopped the first pass, and each was mended at its cause:

- tru_bank's sign-off failed electrical with 9 pins over 150 ps at SS
  (worst place3513/A, 160.3 ps), all on the net of notice_partial_q[9], a
  flop's QN that drives the 64 tag registers of one partial address bit.
  Global routing had left it under the limit. 2b2ce91 runs repair_design
  again 20% inside the limit after the repair at global routing (8 nets found,
  14 buffers), then timing repair, in flow/tru_bank/post_global_route.tcl.
  The make was stopped, and the bank was built again from global routing.
- tru_tx's sign-off stopped in ir: ``power.sources: ['M6', 1.736, 2.233] lies
  on no wire of VDD``. The partitions' feed points are generated from the
  top's floorplan, and T's new core moved its M6 straps, while the banks moved
  1.728 um east under the top's M7 straps. b74854b generates them again from
  the new top floorplan (the top's own bump feeds came out unchanged), and
  both partitions were signed off again by hand (``make signoff-tru_bank``,
  ``make signoff-tru_tx``), since the stopped make had marked their sign-off
  failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - tru_tx to GDS (8 threads)
     - 22:42
     - route clean
   * - tru_bank to GDS again from global routing (4 threads)
     - 23:09
     - route clean
   * - tru_bank sign-off
     - 23:27
     - SIGNOFF PASS, 28 checks
   * - tru_tx sign-off
     - 23:32
     - SIGNOFF PASS, 28 checks
   * - tru_bank B (ECO, GDS, views, sign-off)
     - 00:04
     - SIGNOFF PASS, 29 checks
   * - tru_top global route (3 threads)
     - 00:17
     - no overflow; setup -162.7 ps at SS on 4 endpoints after repair, hold
       +10.0 ps at FF
   * - tru_top detailed route (8 threads)
     - 00:48
     - 0 violations
   * - tru_top final and GDS
     - 00:53
     - flavor ECO changed 231 cells (setup -143.7 ps unchanged, hold at FF
       -2.6 to -0.7 ps), then the bank clock stage: 5 buffers one flavor
       slower
   * - tru_top sign-off
     - 01:17
     - SIGNOFF FAIL, 28 checks passed; slack fails: setup -143.7 ps at SS (4 endpoints), output setup -1.6 ps (scan_out[16]), hold -0.7 ps at FF (2 endpoints, clk_cfg to clk_core)

The partitions' figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - tru_bank
     - tru_tx
   * - setup at SS
     - +114.7 ps
     - +120.9 ps
   * - hold at FF
     - +9.8 ps
     - +8.7 ps
   * - IR drop
     - 0.67%
     - 0.57%
   * - clock slew at TT
     - 33.3 ps
     - 33.1 ps
   * - port registers against the mean
     - 17.2 ps
     - 15.5 ps
   * - cells synthesized, placed
     - 9,226, 11,538
     - 19,968, 22,927

tru_bank's B (ECO of eco/eco.tcl on that database) found 499 pins over
100 ps at SS and touched 427 of 12,537 instances (348 added, 79 resized),
which is 3.41% and over the 3% limit; its B sign-off passed 29 checks (setup
+111.2 ps at SS, hold +2.9 ps at FF with 10 ps of uncertainty). tru_tx's B
found 842 pins and touched 415 of 23,941 (1.73%); its first pass left 5 pins over 100 ps and hold -0.8 ps at FF, and its second pass and B sign-off had not ended when this record was written.

The top misses setup at SS on the four snoop slot registers of u_receive
(band1_snoop, the registers behind snoop_valid), and the flow's final report
reads::

    u_receive.snoop_valid[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1501.62 1645.33 -143.72 (VIOLATED)
    u_receive.snoop_valid[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1501.82 1641.62 -139.81 (VIOLATED)
    scan_out[16] (output)                1369.55 1373.26   -3.71 (VIOLATED)

The path, read on the global route database with placement parasitics,
starts at u_link_state.link_active in the north band (x = 239.8 um), goes to
the gate of flit_accepted beside the receive pin register in the south band
(x = 308.1 um), and ends at the registers' AND gate at x = 589.3 um in the
north band, beside the snoop queue, whose clock root (north4) clocks them.
It crosses both bands through 14 buffers. The RTL of this path did not
change; the placement did, with T's new width, the derated views and the
clock pair's uncertainty. 58f87ef's database is gone, so its placement of
these registers was not compared. The mend needs a new top placement (for
example a placement region that keeps the snoop kind registers beside the
pin register, or link_active registered beside them), which was not tried.

The top's sign-off (``make signoff-tru_top`` by hand, since the stopped make
had marked the partitions' runs failed) reads::

    FAIL  slack        38 of 42 items passed, 93 s
        fail setup/func/SS: -0.14372 ns (at least 0), u_link_state.link_active$_SDFF_PN0_/QN to u_receive.snoop_valid[1]$_SDFF_PN0_/D; 4 of 8661 endpoints miss
        fail output_setup/func/SS: -0.001595 ns (at least 0), u_bank3/scan_out[0] to scan_out[16]; 2 of 583 endpoints miss
        fail hold/func/FF: -0.000681 ns (at least 0), u_config.credit_limit[18]$_SDFFE_PN0P_/QN to u_config.copy_credit_limit[18]$_DFF_P_/D; 2 of 8659 endpoints miss
    SIGNOFF FAIL tru_top (not signed off): 28 passed; failed: slack

Every other check passed, DRC, LVS, IR drop (1.70%), electrical and clocks
(clock slew 38.5 ps at TT) among them. The hold miss is on a path from
clk_cfg to clk_core, timed with the 25 ps of allowed skew between the clocks
on top of the 5 ps of uncertainty; the flow repaired these paths to 65 ps at
global routing, and the routed trunk and the flavor ECO took 0.7 ps more.
An own timing session on the flow's final database and SPEF at SS (``sta``
with the top's SDC in func mode; not the sign-off's parasitics) read the
worst paths between the clocks at SS as: clk_core to clk_cfg setup +267.8 ps,
hold +60.5 ps; clk_cfg to clk_core setup +93.0 ps, hold +133.9 ps. The top's
flat timing, scan shift and targets scripts were not run on this build, nor
any part of the top's stepping B. The runs' rows are in runs/signoff.csv.

Build of the offer, tag map and link state mends at df71d20
-----------------------------------------------------------

We ran ``make signoff`` in a clean worktree at df71d20 with an empty build
folder, on a machine shared with the model and bench runs (load average 12 to
20 on 15 cores). The worktree was moved to b5fc899 and then 7db6a25 before the
partitions' sign-off runs began; those commits change only the bench, the
documents and the release model, so every stage's inputs are df71d20's and
the sign-off runs read the final bench. The build carries the tag map mend
(bf88607), the bank's second offer (ca9ad7a), the copy of link_active for the
snoop slot registers (afad4cd, 1d03cfb), hold repair between the clocks that
holds the allowed skew (f05e8ff), the flavor ECO's setup margin of 20 ps
(6ec1998) and tru_bank's slew repair at 90 ps (df71d20).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - tru_bank to GDS and views (4 threads)
     - 03:08
     - global route: setup +22.8 ps at SS, hold +15.1 ps at FF; final +11.7 ps
   * - tru_tx to GDS and views (4 threads)
     - 03:18
     - global route: setup +84.1 ps at SS, hold +13.7 ps at FF; final +99.9 ps
   * - tru_bank sign-off
     - 03:18
     - SIGNOFF PASS, 28 checks
   * - tru_tx sign-off
     - 03:28
     - SIGNOFF PASS, 28 checks
   * - tru_bank B (ECO, GDS, views, sign-off)
     - 04:18
     - SIGNOFF PASS, 29 checks; 152 of 13,853 instances touched (1.10%)
   * - tru_top global route (3 threads)
     - 04:18
     - no overflow (19.2% of all resources); setup +30.7 ps at SS, hold
       +1.8 ps at FF after repair
   * - tru_top detailed route (8 threads)
     - 04:52
     - 0 violations
   * - tru_top final and GDS
     - 05:00
     - flavor ECO changed 133 cells; setup -9.5 ps unchanged (scan_out[17]),
       hold at FF -13.5 to -11.0 ps (pl_trdy), one pin at 152.9 ps left
   * - tru_top sign-off
     - 05:19
     - SIGNOFF FAIL, 27 checks passed; electrical fails, slack open

The partitions' figures from their sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - tru_bank
     - tru_tx
   * - setup at SS
     - +11.7 ps
     - +99.4 ps
   * - hold at FF
     - +9.2 ps
     - +10.3 ps
   * - IR drop
     - 0.88%
     - 0.51%
   * - clock slew at TT
     - 35.6 ps
     - 40.5 ps
   * - port registers against the mean
     - 16.7 ps
     - 13.2 ps
   * - cells synthesized, placed
     - 10,050, 12,854
     - 19,868, 22,855
   * - mutants, control mutants
     - 93.3%, 85.0%
     - 96.7%, 100%

tru_bank's worst path is new: u_offer.offer_next_index, the second
candidate, whose search clears the lowest candidate bit (a 64-bit decrement)
ahead of a find-first; the bank's setup at SS fell from +114.7 ps at c9445b8
to +11.7 ps, and its synthesized cells rose by 824. tru_bank's B found 30 pins
over 100 ps at SS (499 at c9445b8, where A's repair worked to 120 ps) and
touched 1.10% of its instances; its B sign-off passed with setup +12.9 ps at
SS and hold +3.5 ps at FF with 10 ps of uncertainty.

The top's sign-off reads::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _13932_/A2 0.1529 ns (at most 0.15)
    setup/func/SS pass 0.004542 ns (at least 0), u_bank3/offer_valid to u_release_scheduler.offer_valid_q[3]$_SDFF_PN0_/D
    output_setup/func/SS fail -0.003403 ns (at least 0), u_bank3/scan_out[1] to scan_out[17]; 1 of 583 endpoints miss
    hold/func/FF fail -0.009609 ns (at least 0), pl_trdy to u_tx/pl_trdy; 1 of 8717 endpoints miss
    SIGNOFF FAIL tru_top (not signed off): 27 passed; failed: electrical; open: slack

The copy of link_active took the snoop slot registers off the worst paths:
the register paths at SS pass by 4.5 ps, the worst now from u_bank3's offer
to the scheduler's input register at the west end of the north band. The
hold paths from clk_cfg to clk_core, repaired to 90 ps at global routing,
pass at FF with the 25 ps of allowed skew. Three pins still miss, each by
little, and each read in a session of our own on the flow's final database
and SPEF (``openroad`` with the top's SDC in func mode, the flow's extraction):

* _13932_/A2 at 152.9 ps: a BUFx3 in SLVT (place18074) drives 81 um of wire
  (24.1 fF) to one OAI22 input. Global routing's repair worked to 90 ps; the
  detailed route took the net longer, and the flavor ECO has no faster
  flavor for it.
* pl_trdy to u_tx/pl_trdy at FF, -9.6 ps: the pin's path holds one hold
  buffer and the port buffer (both RVT), and has 57.4 ps of setup slack at
  SS. Repair at global routing left it at +1.8 ps against its 15 ps margin
  (RSZ-0064), and the routes took 13 ps more.
* scan_out[17] in func mode, -3.4 ps: u_bank3's chain output crosses the strip
  to the west pins through 13 buffers. The flavor ECO found it at -9.5 ps and
  had nothing left to swap on it in its second round.

Each needs a changed cell and a route: a larger driver, a delay cell, a
faster buffer of another size. The flavor ECO cannot do any of them, and the
top has no routed ECO stage of A.

Every other check passed, DRC, LVS, IR drop (1.71%), clocks (clock slew
30.9 ps at TT, port registers within 22.2 ps of the mean), crossings,
equivalence, bench, coverage (100% lines, 99.2% branches) and mutants (96.7%,
100% in control) among them. The top has 11,733 cells synthesized and 27,592
in the sign-off run, and 130.4 mW at the workload.

The release checks ran on A's layouts by hand (``make -o release-signoff-tru_top
release-checks``, since make skips them once the top's sign-off fails):

* scan-chains and scan-shift pass at every level (tru_top: 24 chains, 2,620
  shifts, every bit delivered);
* targets pass (utilization at placement 53.4% and 54.3%, SLVT 6.9%, 11.0%
  and 9.4%, hold cells 6.1%, 4.5% and 5.0% of cell area, IR drop 2.59% and
  2.23% added up, tag return at most 6 cycles, ordered head advance +56.8 ps);
* flat timing fails by little::

      FAIL setup/func/SS: WNS -1.5 ps, TNS -1.5 ps
          -1.5 ps  u_bank3/u_offer.offer_valid$_SDFF_PN0_/QN -> u_release_scheduler.offer_valid_q[3]$_SDFF_PN0_/D
      FAIL hold/func/FF: WNS -0.1 ps, TNS -0.1 ps
          -0.1 ps  u_config.copy_credit_limit[3]$_DFF_P_/QN -> u_tx/credit_limit_q[3]$_DFF_P_/D

  Flat timing reads pl_trdy's hold and scan_out[17] (+5.1 ps) as met, where
  the top's sign-off through the views fails them, and the offer path 6.0 ps
  worse than the views do.

tru_tx's B sign-off fails electrical on 13 scan enable pins of
u_cam.g_line[14] at up to 105.2 ps (one net of 36 loads behind a BUFx10);
its second pass had buffered that net and routed it again, and read 13 pins
over on its own extraction, as sign-off did. Its setup (+98.8 ps at SS) and
hold (+4.3 ps at FF with 10 ps) pass.

The mutant draws of the sign-off runs left three survivors in the second
offer's logic: tru_bank 19 (a stuck index bit of u_offer.u_second_any) and 27
(bit 24 of candidate_below), and the top's 4 (a stuck index bit of
u_bank2.u_offer.u_second_any). The bench of d6d54d5 adds patterns of one
bank's lines that reach both paths (the only line at or after the offer, the
rest below it, at every index) while the bank releases alone. On that bench
``signoff run --only bench,mutants`` caught all three: tru_bank 30 of 30 and
18 of 20 in control (98 and 103, the two resets named in the README, still
survive), the top 30 of 30 and 20 of 20. Those runs are not the build's
sign-off runs, whose figures stand above.

The top's B ran by hand (``make -o release-signoff-tru_top -o
release-b-tru_bank -o release-b-tru_tx release-b-tru_top``), from 05:20, on
A's database and the sign-off parasitics of its failed A run. From the ECO's
own lines::

    ECO before: 692 pins over the transition limit, 0 over capacitance
    ECO slew by flavor: 320 drivers made faster
    ECO touched: added 356, removed 1, resized 396, moved 0 of 33606 instances
    ECO after slow: setup WNS 6.4 ps, hold WNS 31.8 ps
    ECO after fast: setup WNS 240.4 ps, hold WNS -20.2 ps
    ECO after: 54 pins over the transition limit, 0 over capacitance
    ECO second pass touched: added 84, removed 0, resized 1, moved 0 of 33961 instances
    ECO before slow: setup WNS -6.4 ps, hold WNS 31.8 ps        (third pass)
    ECO before fast: setup WNS 232.2 ps, hold WNS -6.4 ps
    ECO before: 36 pins over the transition limit, 0 over capacitance
    ECO second pass touched: added 37, removed 0, resized 6, moved 0 of 34045 instances
    ECO routing repair round 1: 57 markers on 43 nets, 5168 signal nets of cells within 3 um; the wires of 5183 of them destroyed

The third pass's held route stayed at 57 markers through its last passes
(761 s). Its first repair round stopped with DRT-1231 on 2 pins after 739 s,
destroyed the wires of 159 nets around them and was routing again at 07:15,
when this record was written; B's sign-off, flat timing of B and the touch
report did not run.
The first pass touched 2.24% of the instances, under the 3% limit, and the
passes after it add to that.

Build of the top's repair mends at 1fb3322 to 08d2d58
------------------------------------------------------

We ran ``make signoff`` in a clean worktree at 1fb3322 with an empty build
folder from 09:12. The partitions were built and signed off as before (no
partition input changed since df71d20). The top's global route stopped at
EST-0104: the bank clock's flavor changes, made in the database after a
parasitics estimate, stop repair_design even when the estimate is made again.
358dcb2 makes them ahead of global routing, and the top was built again from
global routing with ``make -o abstract-tru_tx -o abstract-tru_bank
gds-tru_top`` (10:51 to 12:29) and signed off with ``make -o gds-tru_top -o
release-signoff-tru_bank -o release-signoff-tru_tx release-signoff-tru_top``.
tru_tx's B had started on the make of 1fb3322, before its third pass was
added (4e120ec); it was built again with ``make eco-tru_tx`` and signed off
with ``make signoff-tru_tx_b`` at 08d2d58 and 6e688ef. The commits after
358dcb2 change only stepping B's recipes, the Makefile's touch report and
the pending list, so the top's stages are 358dcb2's.

What changed for the top, each from the sign-off of df71d20:

* The later clock at u_bank0 and u_bank3 is made before global routing, in
  place of the final stage, so repair sees it. At df71d20 it had taken
  scan_out[17] from over +39 ps at global routing to -3.4 ps in sign-off,
  and u_bank3's offer to the scheduler to -1.5 ps in flat timing.
* A hold pass to 25 ps with a setup floor of 20 ps after the timing repair at
  global routing, for pl_trdy into u_tx (-9.6 ps at df71d20).
* repair_design once more after timing repair at global routing, since
  timing repair had left net18073 at 117 ps against the 90 ps target, and
  its route took the load to 152.9 ps.

From the flow's own lines::

    [INFO RSZ-0046] Found 1979 endpoints with hold violations.      (the hold pass to 25 ps)
            0 |       0 |       0 |            0 |    +0.0% |   1.674 |   0.000 | u_tx/pl_trdy
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    [INFO RSZ-0034] Found 115 slew violations.                       (repair_design after it)
    [INFO RSZ-0038] Inserted 209 buffers in 110 nets.
    Total          5329984       1026919           19.27%             0 /  0 /  0
    VT ECO before: setup WNS 2.9 ps at slow; hold WNS 34.5 ps at slow, -16.5 ps at fast; 0 pins over the transition limit
    VT ECO after: setup WNS 21.0 ps at slow; hold WNS 39.6 ps at slow, -14.0 ps at fast; 0 pins over the transition limit

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - df71d20
     - 358dcb2
   * - setup at global routing, after repair
     - +30.7 ps
     - +31.1 ps
   * - flow's setup on the extracted routes, after the flavor ECO
     - -9.5 ps (scan_out[17])
     - +21.0 ps
   * - pins over 150 ps in sign-off
     - 1 (152.9 ps)
     - 0
   * - scan_out[17] output setup in sign-off
     - -3.4 ps
     - met
   * - pl_trdy hold at FF in sign-off
     - -9.6 ps
     - -11.3 ps

The hold pass's worst stayed at +1.7 ps on pl_trdy through every
iteration, and it kept 12 hold buffers elsewhere. Its log does not say what
stopped it on that path, and we did not read the path's setup at global
routing (57.4 ps at SS in the sign-off of df71d20). tru_tx's view asks
108.1 ps of hold at that pin at FF, with u_tx's clock pin 67 ps earlier
than the registers' mean from which the port's budget counts. So pl_trdy is
the top's one miss in A after two attempts (repair at global routing to
15 ps, then to 25 ps). A delay on pl_trdy inside tru_tx, whose own hold
repair sees its registers' late clock, was not tried.

tru_tx's B, with the third pass and the flavor finish, from the ECO's own
lines::

    ECO touched: added 381, removed 0, resized 17, moved 0 of 23869 instances
    ECO second pass touched: added 19, removed 0, resized 0, moved 0 of 24250 instances
    ECO after: 13 pins over the transition limit, 0 over capacitance         (second pass)
    ECO second pass touched: added 9, removed 0, resized 0, moved 0 of 24269 instances   (third pass)
    ECO after: 0 pins over the transition limit, 0 over capacitance
    VT swap, slew: 2 nets with inputs over 95 ps; 2 drivers made faster mend theirs, 0 nets left to repair
    ECO finish by flavor: 2 cells made faster

The third pass split the scan enable net of 36 loads that the second left at
105.2 ps; 429 of 23,869 instances were touched in all (1.80%).

The top's A sign-off reads::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row tru_top:electrical: remove the row
    OPEN  slack        40 of 42 items passed
            fail hold/func/FF: -0.01129 ns (at least 0), pl_trdy to u_tx/pl_trdy; 1 of 8717 endpoints miss
    SIGNOFF FAIL tru_top (not signed off): 27 passed; failed: electrical; open: slack

Its setup at SS is +22.1 ps, IR drop 1.71%, clock slew 27.9 ps at TT, port
registers within 29.1 ps of the mean, mutants 100% and 100% in control, and
29,733 cells in the sign-off run (27,592 at df71d20). The electrical fail is
the pending row of the old transition miss, which this build no longer has;
the row is removed. tru_tx's B sign-off ended ``SIGNOFF FAIL`` for the same
reason on its electrical row, which was removed, and then ``SIGNOFF PASS
tru_tx_b: 29 passed`` (setup +97.5 ps at SS, hold +4.4 ps at FF).

Flat timing of A (``make flat-timing``) passes in both modes::

    PASS setup/func/SS: WNS +2.4 ps, TNS +0.0 ps
    PASS hold/func/FF: WNS +5.2 ps, TNS +0.0 ps
    PASS hold/shift/FF: WNS +5.2 ps, TNS +0.0 ps

So flat timing reads pl_trdy's hold as met where tru_tx's view reads it at
-11.3 ps. The targets script passes (``TARGETS PASS``); the top's hold cells
are now 8.1% of its cell area (5.0% at df71d20), SLVT 8.8%. Scan chains and
scan shift pass at every level (the top: 24 chains, 2,620 shifts). The top's stepping B, B's flat timing and the touch report across
the levels did not run on this build.

Build of pl_trdy's delay inside tru_tx at cf12b43 and b8341ee
-------------------------------------------------------------

At the build of 358dcb2 the top's one miss in A was pl_trdy's hold at FF
(-11.3 ps). tru_tx's view asked 108.1 ps of hold at that pin, because the
top aligns u_tx's clock pin with its own registers at SS, and at FF that pin
is then only about 67 ps ahead of the top's mean while tru_tx's own tree
takes about 138 ps. An input straight from a top pin meets tru_tx's
registers about 70 ps later than its budget of 0 ps assumes. The top adds
that delay in its band, but pl_trdy has only about 57 ps of setup at SS
there, and two hold passes at global routing stopped at +1.7 ps
(RSZ-0064).

The third attempt gives tru_tx the delay instead: a minimum input delay of
-40 ps in tru_tx's SDC, so that tru_tx's own hold repair adds it inside the
partition.

First try (cf12b43): every input straight from a top pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

cf12b43 set the -40 ps on pl_trdy and on the fab_req and fab_srsp inputs.
``make signoff`` ran in a clean worktree with an empty build folder from
21:20. tru_tx's hold repair after the tree started at -73.0 ps on the fab
header registers and ended at +9.0 ps, mostly with HB4xp67 delay cells::

        0 |       0 |       0 |            0 |    +0.0% | -72.961 | -12853.578 | fab_srsp_hdr_q[5]$_DFF_P_/D
    final |       1 |      12 |            0 |    +4.2% |   8.952 |   0.000 | fab_req_hdr_q[16]$_DFF_P_/D

Those cells take about 127 ps at SS for about 40 ps at FF, so the view's
setup arc of fab_req_hdr[5] grew to 126.9 ps at SS, and at the top's global
routing the worst setup after repair was on those pins::

    final |       0 |     195 |       11 |      0 |     2 |    +0.0% |   -5.306 |   -46291.2 |      -16.0 |     86 | u_tx/fab_req_hdr[5]

pl_trdy's hold arc in tru_tx's fast view fell from 108.1 to 64.8 ps. The
top's A sign-off on the routed top then passed every timing item (setup
+9.2 ps at SS, scan_in[18] into u_bank3, then fab_req_hdr[5] into u_tx at
+11.1 ps and pl_trdy at +15.9 ps; hold +6.7 ps at FF) and failed only on the
stale pending row::

    FAIL  slack        42 of 43 items passed, 70 s
            fail pending/*: nothing fails under the pending row tru_top:slack: remove the row

Flat timing, scan shift (24 chains at the top, 2,620 shifts) and the
targets script passed on that build (hold cells 7.6% at the top, 4.8% in
tru_tx). The top's B of that build did not run: tru_tx's B ECO lost its
routes to DRT-1231 in its second pass and was routing every signal net
again when we stopped it, to give the cores to the second try.

Second try (b8341ee): pl_trdy alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric inputs have the setup room at the top to take their hold delay
as ordinary buffers in the band, as in every earlier build, and their
delay cells inside tru_tx cost the top far more setup at SS than they gave
hold at FF. b8341ee keeps the -40 ps on pl_trdy alone, the one input whose
top path has no such room, and ``make signoff`` ran from an empty build
folder in a second worktree from 22:35, moved at 00:25 to 3503b66, which
only removes the pending row of the old miss.

.. list-table::
   :header-rows: 1

   * - Step (b8341ee, moved to 3503b66 at 00:25)
     - Ended
     - Result
   * - tru_bank to GDS (4 threads), sign-off
     - 22:59, 23:11
     - SIGNOFF PASS, setup +11.7 ps at SS, hold +9.2 ps at FF
   * - tru_tx to GDS (8 threads), sign-off
     - 23:11, 23:30
     - SIGNOFF PASS, setup +54.1 ps at SS (pl_trdy into the output
       FIFO), hold +9.9 ps at FF
   * - tru_bank's B (ECO, views, sign-off)
     - 00:05
     - SIGNOFF PASS tru_bank_b, 152 of 13,853 instances touched
   * - the top's global route (3 threads)
     - 00:32
     - setup after repair +23.9 ps, worst on u_tx/pl_trdy
   * - the top to GDS, sign-off
     - 01:10, 01:25
     - SIGNOFF PASS tru_top, setup +16.9 ps at SS, hold +7.2 ps at FF
   * - tru_tx's B (ECO, views, sign-off)
     - 01:23
     - SIGNOFF PASS tru_tx_b, 421 of 23,877 instances touched in two passes
   * - flat timing of A
     - 01:26
     - fails setup in func mode at SS by 11.1 ps; passes func at FF and
       shift at both corners

pl_trdy's hold arc in tru_tx's fast view is now 64.8 ps (108.1 ps at
358dcb2), and tru_tx's hold repair put its delay on the short branches
behind pl_trdy (an HB4xp67 after the input buffer, 151 ps at SS).
tru_tx's own setup fell from +99.4 to +54.1 ps on that path, and the top
reads it at +17.4 ps flat at SS. The top's A sign-off passes every check::

    SIGNOFF PASS tru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst setup at SS is u_receive.beat_data[48] into u_bank3 (+16.9 ps),
and its worst hold at FF pl_data[10] into the receive pin register
(+7.2 ps). IR drop is 1.71%, port registers within 32.3 ps of the mean and
clock slew 29.9 ps at TT, with 29,656 cells in the sign-off run.

Flat timing
~~~~~~~~~~~

Flat timing of A fails one path in func mode at SS::

    FAIL setup across u_bank0/func/SS: worst -11.1 ps over the paths through the pins of u_bank0 (tru_bank)
             -11.1 ps  u_snoop.search_partial[9]$_DFF_P_/QN -> u_bank0/search_partial_q[9]$_DFF_P_/D
              +9.8 ps  u_snoop.search_partial[11]$_DFF_P_/QN -> u_bank0/search_partial_q[11]$_DFF_P_/D

The top's sign-off, which reads u_bank0 through tru_bank's view, has that
path at +20.7 ps or more. The flat path report (an sta session with the
flat timing script's inputs, func at SS) shows why. The top's last buffer,
place19238 (BUFx3_ASAP7_75t_SL, 18.5 fF), reaches u_bank0's pin with a
108.7 ps transition, and the first cell behind the bank's pin is a hold
cell that tru_bank's repair put ahead of its input buffer::

    108.7   32.0 1343.8 v u_bank0/hold3842/A (HB4xp67_ASAP7_75t_R)
     36.2  140.5 1484.2 v u_bank0/hold3842/Y (HB4xp67_ASAP7_75t_R)
     10.3   29.1 1513.5 v u_bank0/input337/Y (BUFx2_ASAP7_75t_L)

The view's setup and hold arcs are one figure for each port and transition
(scalar tables), taken at the view's own input transition, so the top's
timing never sees a slow transition at a bank pin lengthen the cells
behind it. Here the view reads the path at least 31.8 ps better than flat
timing does. The other bits of the same bus reach their pins faster and
pass (+9.8 ps and up). This build is therefore not signed off: flat timing
is one of the scripts that sign-off needs. It is listed under
flat_timing in signoff/pending.

Two probes measured how far this reaches. In the flat session at SS, 48 of
the partitions' scalar input pins were read (the bus pins were not, since
the probe's net lookup missed their escaped names): 23 had a transition over
40 ps and 2 over 100 ps (u_bank1/release_first_half 117.1 ps, u_bank2/
beat_valid 106.2 ps), and the first cell behind every one of the 12 slowest
was an HB4xp67 hold cell. In tru_bank's own session on its final database
and SPEF at SS, with the SDC's derates, the worst setup slack from each of
338 input ports fell with the input transition (a set_input_transition on
every input but the clock):

.. list-table::
   :header-rows: 1

   * - Input transition
     - Median loss
     - 90th percentile
     - Largest
   * - 40 ps
     - 11.6 ps
     - 11.6 ps
     - 15.4 ps
   * - 60 ps
     - 18.7 ps
     - 18.8 ps
     - 22.8 ps
   * - 100 ps
     - 33.7 ps
     - 33.8 ps
     - 35.7 ps

So the views read most paths into a bank better than the layout by about a
third of the transition at the pin, and only the margins of the top's paths
kept flat timing from failing more of them. A view whose setup arcs are
taken at a stated transition, with that transition as the pin's limit for
the top, would remove the gap; with a hold cell as each pin's first cell,
that costs the top about 19 ps on every path into a bank at 60 ps, so the
partitions' input pins would first need a cell that a slow edge slows less.
Neither was built in this session.

Stepping B
~~~~~~~~~~

The top's B started at 01:25 on A's routed database, with twelve threads.
From the ECO's own lines::

    ECO before: 571 pins over the transition limit, 0 over capacitance
    ECO slew by flavor: 327 drivers made faster
    ECO touched: added 280, removed 0, resized 384, moved 0 of 35670 instances
    ECO after slow: setup WNS -0.9 ps, hold WNS 37.3 ps
    ECO after fast: setup WNS 245.7 ps, hold WNS -2.9 ps
    ECO after: 62 pins over the transition limit, 0 over capacitance
    ECO second pass touched: added 88, removed 0, resized 2, moved 0 of 35950 instances
    release route: ECO routing: 3 markers left after repair
    release route: ECO release routing: 2 clock nets open after the router (net, parts: clock_tap_u_bank3_delay_net22940 2 clock_trunk_2_net 2); the held route's result stands
    ECO after slow: setup WNS -52.2 ps, hold WNS 37.3 ps
    ECO after fast: setup WNS 250.6 ps, hold WNS -0.6 ps
    ECO after: 33 pins over the transition limit, 0 over capacitance
    ECO second pass touched: added 38, removed 0, resized 5, moved 0 of 36038 instances   (third pass)

The third pass and the finish, from the ECO's own lines::

    release route: ECO release routing: 3 clock nets open after the router (net, parts: clock_tap_u_bank3_delay_net22940 2 clock_tap_u_tx_6_net 2 clock_trunk_2_net 2); the held route's result stands
    ECO after slow: setup WNS -103.0 ps, hold WNS 37.3 ps
    ECO after fast: setup WNS 250.3 ps, hold WNS -0.6 ps
    ECO after: 24 pins over the transition limit, 0 over capacitance
    ECO finish: no driver with parasitics on part of its net
    ECO finish after setup: setup WNS -18.1 ps at slow; hold WNS 37.3 ps at slow, -0.6 ps at fast; 24 pins over the transition limit
    ECO finish by flavor: 26 cells made faster

In both later passes the release route opened clock nets, as on earlier
builds, so the held routes stood. The ECO's own setup fell from -0.9 to
-52.2 and -103.0 ps over the passes; the paths were not read, and its finish
step reports nets without parasitics, so these figures may not be the
layout's. B's sign-off (04:29)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 24 pins over; worst wire25950/A 0.1431 ns (at most 0.1), wire25758/A 0.1423 ns (at most 0.1)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.018051 ns (at least 0), u_receive.beat_data[222]$_DFF_P_/QN to u_bank0/beat_data[222]; 1 of 8719 endpoints miss
    FAIL  routing      4 of 8 items passed
            (20 Corner_Spacing markers on M3 between signal and clock wires, 5 on M4 at clock_tap_u_bank1_7_net)
    FAIL  drc          3 of 6 items passed
            (17 of M3.S.6, 2 of M4.S.2, 2 of M7.W.3)
    SIGNOFF FAIL tru_top_b (not signed off): 26 passed; failed: routing, drc, slack, electrical

Hold passes at FF with B's 10 ps (+1.3 ps). Among the paths of its reports
that start or end on clk_cfg, the worst hold is +17.9 ps at FF and the worst
setup +296 ps at SS, with the 25 ps of allowed skew as uncertainty. B's flat
timing fails setup at SS by 25.3 ps on the same receive bit into u_bank0
(u_receive.beat_data[222] into u_lines.beat_data_q[222]) and passes hold
(+3.5 ps at FF) and shift mode. The touch report passes at every level::

    PASS touched tru_bank: 152 of 13853 instances, 1.10% (limit 3%): added 136, removed 0, resized 16, moved 0
    PASS touched tru_tx: 421 of 23877 instances, 1.76% (limit 3%): added 402, removed 0, resized 19, moved 0
    PASS touched tru_top: 808 of 35670 instances, 2.27% (limit 3%): added 406, removed 0, resized 402, moved 0
    PASS hold tru_top: hold buffers 8.12% of cell area in B (3873 cells; A 8.17%, 3859 cells), limit 10%
    ECO TOUCH PASS

``make signoff`` ended at 04:32 with its failures: flat timing of A and of
B, and the top's B sign-off.

Build at 81fb9ee with the top's B routing mended (44f89a5 to 2f32809)
---------------------------------------------------------------------

One ``make signoff`` from an empty build folder in a second worktree, started
at 11:45 on 81fb9ee. The worktree was moved to 44f89a5 at about 12:15, before
any stage of stepping B had started, to d5a8bec at 14:25 and to 2f32809 at
15:10. These commits change only stepping B's scripts of the top
(eco/full_route.tcl, eco/held_route.tcl, eco/clock_keepout.tcl,
eco/route_check.tcl, eco/eco.tcl), the ECO's inputs in eco/eco.mk, the list
of B's hand-off scripts, and records. eco/eco.tcl is read by the partitions'
B too; its changes act only where ECO_FULL_ROUTE is set (the top), and both
partitions' B ran on 44f89a5's copy. So every stage of A ran from files
equal to 81fb9ee's.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - tru_bank to GDS, sign-off
     - 12:17
     - SIGNOFF PASS, setup +11.7 ps at SS, hold +9.2 ps at FF
   * - tru_tx to GDS, sign-off
     - 12:31
     - SIGNOFF PASS, setup +54.1 ps at SS, hold +9.9 ps at FF
   * - tru_bank's B (ECO, views, sign-off)
     - 13:10
     - SIGNOFF PASS tru_bank_b, 152 of 13,853 instances touched, setup
       +12.9 ps at SS, hold +3.5 ps at FF
   * - the top's global route (3 threads)
     - 13:47
     -
   * - the top to GDS
     - 14:27
     -
   * - tru_tx's B (ECO, views, sign-off)
     - 14:31
     - SIGNOFF PASS tru_tx_b, 421 of 23,877 instances touched, setup
       +76.5 ps at SS, hold +4.9 ps at FF
   * - the top's sign-off
     - 14:40
     - SIGNOFF PASS tru_top, setup +14.5 ps at SS, hold +3.8 ps at FF, IR
       1.71%, port skew 32.0 ps, clock slew 30.0 ps at TT
   * - flat timing of A, scan shift (the top's from 14:41), targets
     - 14:45, 15:05, then the targets script
     - flat timing fails setup in func mode at SS by 8.6 ps
       (u_snoop.search_partial[9] into u_bank0/search_partial_q[9]) and
       passes func at FF (hold +9.2 ps) and shift at SS and FF; scan shift
       passes at every level; the targets script passes

The partitions' figures equal those of the build of 3503b66. The top's
differ a little (setup +14.5 against +16.9 ps, hold +3.8 against +7.2 ps at
FF) from the same files; the cause was not looked into.

The top's B started at 14:42 on d5a8bec's scripts and stopped in its first
pass on a fault of the new check (mended by 2f32809); it was run again by
hand (``make -o release-signoff-tru_top -o release-b-tru_bank -o
release-b-tru_tx release-b-tru_top``, which keeps every stage of A), stopped
twice more while its keep-out rounds were mended (4dd193b, c05654f), and
started for the fourth time at 16:17 on c05654f's scripts. Its third pass
was killed for want of memory at about 18:01, while the second pass's
database was signed off by hand beside it (SIGNOFF FAIL: electrical 4 pins
up to 105.4 ps, setup -1.3 ps at SS, routing 2, DRC 2). So this build has no
finished B of the top, and B's flat timing and the touch report did not run.
The runs are in runs/eco_tru_top.rst, last section.
