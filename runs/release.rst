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
