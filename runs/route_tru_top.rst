tru_top from placement to GDS
=============================

We took the top from placement through the clock tree, global and detailed
routing to GDS, and ran its sign-off. The partitions stand in as the views that
their own flow wrote from their routed databases (tru_bank's run that signed
off, and tru_tx's routed database of the same hour), copied beside the top by
``make run-views-tru_top`` so that a later partition run changes nothing under
a top run. The clock tree was developed on views written from the partitions'
tree databases, with the same pins; every figure below comes from the final
views unless it says otherwise. Timing through the partitions' SRAMs rests on
their typical-only Liberty, so those paths are estimates.

The stages ran as ``make run-synth-tru_top run-floorplan-tru_top
run-place-tru_top run-cts-tru_top run-grt-tru_top run-route-tru_top
run-final-tru_top run-gds-tru_top`` (the stamped targets ``cts-tru_top`` to
``gds-tru_top`` run the same steps when their inputs change), then
``make congestion-image-tru_top`` and the routed picture.

Band congestion at global route
-------------------------------

On the placement as it stood, global routing ended with overflow after all 50
congestion passes and took 31 minutes::

    [INFO GRT-0096] Final congestion report:
    Total          3702322        766389           20.70%             2 /  0 /  9
    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0303] Global routing runtime = 00:31:01

Every overflowing gcell lay on one column of the north band at x = 255 um,
over R1 and west of its rdata pins. Counted from the route guides, the band
carried 574 nets there against about 560 tracks, where the plan expects about
415. Global placement had pulled both first stages of the release mux tree to
the centre stage (their flops at x = 303 to 400 um, the centre at 339 um), so
R0's and R1's buses ran side by side over R1, which is the case of DR-10. The
release scheduler's 783 flops sat on the same stretch.

We held the tree's stages and the scheduler in regions of the north band
during global placement (``release_tree.tcl``): the west stage over R1's rdata
pins, the east stage over R2's, the centre stage over the R1 to R2 channel with
the fab_rdata pins narrowed to the same 30 um (``pins.tcl``), and the scheduler
with its combinational fan-in from the middle of T to R0's rdata pins, where
the band carries no bus. The regions guide global placement only and are
removed before repair, because the detailed placer keeps every other cell out
of a region. Each idea was judged on a global route of the placement:

.. list-table::
   :header-rows: 1

   * - Placement
     - Passes
     - Overflow
     - Where
   * - As placed
     - 50
     - 9
     - north band over R1, two buses and the scheduler
   * - Tree stages held
     - 50
     - 1,422
     - scheduler over R1's west part, fab_out wires beside the centre stage
   * - Scheduler flops over R0, west of its pins
     - 8
     - 11,335
     - the scheduler's 34 um
   * - Scheduler over T, flops and input gates
     - 8
     - 25,238
     - the scheduler's logic, which piled at the region's east end
   * - Scheduler and its fan-in over T and R0
     - 8
     - 759
     - none in the bands; nets crossing partitions
   * - Same, west end of the band left to the configuration unit
     - 8
     - 455
     - three nets crossing partitions

Two faults of the tools came up on the way. A scheduler region over T stopped
global placement (``GPL-0304``) because the gate list of its flops' D pins took
in the banks, whose outputs some flops register directly; regions now never
take a partition. And the global router, which can pass over a partition on no
layer, left nets whose pins line up across one on blocked edges through every
pass; ``channel_buffers.tcl`` now gives each such net a buffer where its
detour starts (50 nets on the final tree), and the global route is told to
report rather than stop on congestion, since the detailed router sees the real
obstructions.

On the placement with the regions, the north band carries at most about 390
nets at any point (from the placement's pin boxes), against 682 before.

Clock tree
----------

The tree builder balances each partition's clock pin by the insertion delay in
its view, but it landed the top's registers about 60 ps after the partitions'
own at SS, left the gated branches and the west end up to 160 ps apart, and
clk_cfg (about a hundred registers at the west end) some 560 ps early. After
the tree, ``cts_repair.tcl`` therefore

- buffers both clock pins,
- delays each early leaf net by BUFx24 at its root to within half a buffer of
  the latest tenth of the registers,
- moves any free port register more than 15 ps from the mean to a nearby
  leaf near the mean,
- delays clk_cfg at its root until its mean meets that of clk_core,
- reads the SDC again, so that the port budgets count from the finished tree,
- buffers each partition's clock pin until the pin's arrival plus the middle
  of its view's insertion delay meets the top's mean, and
- repairs setup and hold at both corners, with the HB delay cells allowed.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Tree as built
     - After the fixes
   * - clk_core registers
     - 721 to 791 ps after leaf balance (160 ps wide before)
     - 707 to 779 ps, mean 722 ps
   * - Port registers from the mean
     - up to +79 ps
     - -13 to +31 ps (-8 to +39 ps at FF)
   * - clk_cfg mean
     - 169 ps
     - 710 ps, after 22 buffers
   * - Partition pins, arrival plus view insertion
     - about 60 ps before the top's registers
     - 711 to 731 ps against the mean of 721 ps

Hold repair used 2,343 buffers. The port paths see the 5% derates on about
720 ps of clock path at either end, with no reconvergence credit between a
reference pin and a port register, and that pessimism is most of the hold
that the inputs need at FF. With the platform's buffers alone, hold repair
stopped at its buffer limit (``RSZ-0060`` at 4,426).

Rebuild from an empty build folder
----------------------------------

The databases above were lost with the build folder. The top was built again
at commit 386a8c3 from the views of the rebuilt, signed-off partitions
(runs/route_tru_bank.rst, runs/route_tru_tx.rst), on 8 threads up to and including
global routing. This run did not reach detailed routing within the
session; what it showed follows.

Placement
~~~~~~~~~

Synthesis gave 11,434 cells. The placed top has 21,298 standard cells (5,494
taps, 5,169 buffers, 3,546 flops) and 70.4% of the core in cells and macros,
with a setup WNS of +105.5 ps at SS on placement parasitics and ideal clocks,
on the release scheduler's order head. An earlier global route of the top,
from a one-off script outside the flow, on a placement against the placed partitions' views and before
any clock tree, ended without overflow after 12 congestion passes; that
placement is not this one.

First clock tree
~~~~~~~~~~~~~~~~

The tree and cts_repair.tcl gave, from the flow's report of the tree::

    slow     mean  741.0 ps, all  727.9 to  788.4 (skew  60.5), port registers  -12.7 to  +37.4 of the mean
    fast     mean  466.0 ps, all  442.8 to  528.0 (skew  85.2), port registers   -6.1 to  +52.9 of the mean
    Clock slew at registers, typical: worst 84.7 ps at u_core_reset_sync.u_sync.first_stage$_DFF_PN0_/CLK

Hold repair inserted 2,178 cells. The clock slew at the reset synchronizers
is over the 60 ps limit: their leaf net, clknet_leaf_66_clk_core_regs, has
22.7 fF of wire and a CKINVDCx20 load that the tree builder added to balance
it. The flow's report on the SDC that ORFS writes after the tree gave a setup
WNS of -90.2 ps on 35 endpoints at SS. Read as sign-off reads it (the SDC
sourced with the tree built), 49 endpoints missed setup at SS, by up to
113.8 ps, all of them link receive inputs (pl_data, pl_tag, pl_half) into
u_receive's pin registers::

    pl_data[60] (in)                                    1176.5
    hold17054/Y (HB4xp67_ASAP7_75t_R)        153.4      1329.9
    hold14859/Y (HB4xp67_ASAP7_75t_R)        175.1      1507.5
    input427/Y (BUFx2_ASAP7_75t_L)            47.5      1556.8
    hold14860/Y (HB4xp67_ASAP7_75t_R)        126.6      1684.7
    slack (VIOLATED)                                    -113.8 (sign-off reading), -90.2 (flow report)

The same path had +145.9 ps of hold at FF. With its three HB4 cells taken
out, hold at FF was -63.8 ps when the SDC was read after the placement
parasitics (as cts_repair.tcl reads it) and -38.0 ps when read before them:
the port budget's reference arrival at FF is 437.4 ps in the first reading
and 463.2 ps in the second. Either way two HB4 cells (55 ps each at FF, about
150 ps at SS) meet hold with the 15 ps margin, and the third costs the setup.

Global routing of this tree did not converge. It turned off the double-spacing
rule of one clock root net after another (``GRT-0273 Disabled NDR (to reduce
congestion)``) and ran its 30 congestion passes again each time, over 100
passes in 50 minutes. The overflow lay at x = 280 to 340 um in the south band
(y = 0 to 40 um), where the link receive pins, their hold cells and the beat
buses to the banks meet, and a little in the north band. The run was stopped.

Second clock tree
~~~~~~~~~~~~~~~~~

Commit 34fd0ca builds the tree with ``-apply_ndr none`` and adds
hold_refit.tcl after repair: for each register that misses setup at SS, or
that an input feeds with more hold than one HB4 to spare, it takes out the
chain of single-load HB cells in front of the D pin and puts back HB4 cells
only while hold at either corner is under the margin. It refitted 278
registers, taking out 613 cells and putting back 621, and left no setup or
hold miss in the repair's own reading::

    Hold refit: 278 registers, 613 HB cells taken out, 621 HB4 put back; endpoints now missing setup at SS: 0, hold: 0

The tree itself came out as before (mean 741.0 ps at SS). The flow's report,
on the SDC as ORFS writes it, still shows -104.4 ps on 16 endpoints at SS; the
two readings of the port budgets differ, and only sign-off's counts.

Global routing then ended after its 30 passes in 22 minutes, with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              687789        255826           37.20%             2 /  0 / 141
    M3              872637        205202           23.52%             1 /  1 / 47
    M4              669594        243876           36.42%             2 /  0 / 164
    M5              639156        100709           15.76%             1 /  1 / 37
    M6              424618        121938           28.72%             2 /  0 / 76
    M7              408212         12048            2.95%             1 /  1 /  3
    Total          3702006        939599           25.38%             9 /  3 / 468

The global route is told to go on with congestion, for the detailed router.

Not run
~~~~~~~

Detailed routing, GDS and the top's sign-off run did not finish within the
session, so the top has no routed layout picture and no sign-off figures, and
flat timing and the top's scan shift simulation, which read the top's final
netlist, were not run on it. What closure has to fix, from this run: the
reset synchronizers' clock slew, the congestion at the centre of the south
band (the link receive pins, their hold cells and the beat buses), and the
setup of the link receive inputs, which the two readings of the port budgets
judge differently.
