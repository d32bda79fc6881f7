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

Global routing to its end
~~~~~~~~~~~~~~~~~~~~~~~~~

At commit ef5375a (this record's third run) the stage ran to its end. On the
way it stopped twice after the full route, after 24 and 30 minutes:

- the stage's incremental route after power recovery is called without
  ``-allow_congestion`` and stopped it (``[ERROR GRT-0116] Global routing
  finished with congestion``); pre_global_route.tcl now gives every later
  ``global_route`` call of the stage that option;
- antenna repair found nothing (``Found 0 net violations``) and left the
  design without global routes (``[ERROR EST-0005] Run global_route before
  estimating parasitics for global routing``); it is skipped at the top
  (SKIP_ANTENNA_REPAIR), and the detailed route stage, which found no antenna
  violation either, keeps its own.

Repair on global route parasitics (SKIP_INCREMENTAL_REPAIR) is skipped too:
in the run before, repair_design had worked through half of the 21,000 nets
after more than 40 minutes. That was a mistake for this placement, as the
timing below shows: it leaves the detours of the global route unrepaired.

The same stage gives the core reset synchronizer a clock buffer of its own:
its two flops stand at the west edge 89.5 um from their leaf driver::

    Reset synchronizer u_core_reset_sync: 2 clock pins 89.5 um from clkbuf_leaf_66_clk_core_regs, buffered by u_core_reset_sync_clock_buffer17799 on clknet_leaf_66_clk_core_regs_u_core_reset_sync17794

In the sign-off run's path reports, the clock slew at
u_core_reset_sync.u_sync.q is now 14.6 ps at SS and 9.9 ps at TT, behind that
buffer (84.7 ps at TT before, on placement parasitics).

The route took 28.9 minutes on 14 threads (25.7 of them in the 30
congestion passes) and ended as before, with 468 gcells of overflow. The
congestion map (runs/tru_top_congestion.png, from the global route database)
shows both bands crowded over most of their length and darkest between about
x = 220 and 350 um, over u_bank1 and the channel east of it.

With global route parasitics the flow's timing report read::

    slow     setup WNS -2367.0 ps  TNS -218792.3 ps  failing 443
    fast     hold  WNS  -379.0 ps  TNS -173325.3 ps  failing 1007
    slow     mean  901.8 ps, all  785.5 to 1252.1 (skew 466.6), port registers -115.3 to +208.2 of the mean
    Clock slew at registers, typical: worst 1353.4 ps at u_release_east.out_valid$_SDFF_PN0_/CLK

against a mean of 741.0 ps and a skew of 60.5 ps after the tree on placement
parasitics. Two causes were read from the database:

- Long detours. The worst setup path is a beat data bit from u_receive to
  u_bank3: one INVx4 drives a net of 145.0 fF, and the buffer at its end
  arrives 2,744.5 ps later. The global router can pass over a partition on
  no layer, and in the full bands such nets go far round.
- Clock nets across the channels. clknet_leaf_44_clk_core_regs, 82.5 um of
  half-perimeter, has route guides whose lengths add up to 456 um over all
  layers: its driver and three port
  registers of u_snoop sit in the 8.1 um channel between u_bank1 and u_bank2,
  and its fifth sink is u_release_east.out_valid in the north band.
  clknet_leaf_42_clk_core_regs carries u_snoop.fab_out_hdr[0] from the same
  channel, 88 um from its driver in the north band, where cts_repair.tcl had
  moved it as a port register near the mean. delaynet_19_clk_core runs from
  the south band to the north band. The tree builder and cts_repair.tcl
  judge distance with no regard to the partitions between the bands.

Detailed routing, fill and GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing went on from that global route, since this pass is to show
every failure. It took 67 minutes on 14 threads (4,019 s), from 10,930
violations after the first pass through 2,957, 2,187, 190, 108 and 74 to
13, where it stayed over its last passes (the 57th was the last to start)::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 10930 violations.
    ...
        Completing 100% with 13 violations.

Twelve of the 13 are shorts of two nets, net10497 and
clknet_3_5_0_clk_core_regs, routed on M6 over u_bank1's east end (x = 317 to
334 um, y = 81 to 97 um) into the bank's obstruction and the top's VDD and
VSS straps; the last is a cut spacing on V6 of net10497. Post-route antenna
repair found nothing. Fill, the final database with its extraction, and the
GDS merge with the partitions' GDS followed (``make gds-tru_top``).

The flow's report on the extracted final database::

    Standard cells 24388 (flops 3546, clock buffers 538, hold cells 2359, other buffers 5223, taps 5494), 3113.6 um2; fill and decap 73099
    Utilization 71.1% (standard cells and macros over the core)
    slow     setup WNS -1883.6 ps  TNS -181455.0 ps  failing 385
    slow     hold  WNS  -237.6 ps  TNS -133380.0 ps  failing 838
    fast     hold  WNS  -271.3 ps  TNS -146784.9 ps  failing 964
    slow     mean  858.4 ps, all  764.2 to 1127.4 (skew 363.2), port registers  -93.0 to +187.0 of the mean
    Clock slew at registers, typical: worst 1050.1 ps at u_release_east.out_valid$_SDFF_PN0_/CLK

The routed layout is runs/tru_top_routed.png.

Sign-off
~~~~~~~~

``make signoff-tru_top SIGNOFF_RUN_CORES=11`` at commit f8ad308 (this commit's
configuration), 55 minutes, 50 of them in drc::

    FAIL  routing      3 of 6 items passed, 783 s
    FAIL  ir           0 of 2 items passed, 1071 s
            fail drop/VDD: 5.5431 % (at most 2), 38.8 mV at place11196 (337.068, 18.63)
            fail drop/VSS: 55.494 % (at most 2), 388 mV at place10780 (281.853, 16.2)
    FAIL  drc          2 of 4 items passed, 2997 s
            fail gds/cells: 1 cells differ between the GDS and the database: tru_bank is not drawn as in its library
            fail rule/M6.AUX.3: 6 of 'M6 may not bend' at (544.81, 54.34) in tru_top, (544.91, 54.34) in tru_top, (550.21, 54.34) in tru_top and 3 more; stock blocks have none
    FAIL  lvs          1 of 3 items passed, 751 s
            fail gds/cells: 1 cells differ between the GDS and the database: tru_bank is not drawn as in its library
    FAIL  slack        22 of 42 items passed, 146 s
            fail setup/func/SS: -1.8836 ns (at least 0), u_receive.beat_data[2]$_DFF_P_/QN to u_bank3/beat_data[2]; 558 of 8651 endpoints miss, by 185.2 ns in all
            fail hold/func/FF: -0.27128 ns (at least 0), u_bank2/rdata_valid to u_release_east.out_valid$_SDFF_PN0_/D; 963 of 8649 endpoints miss, by 146.8 ns in all
    FAIL  clocks       11 of 16 items passed, 558 s
            fail port_skew/func/SS/clk_core: 0.18699 ns (at most 0.04715), u_release_centre.out_data[77]$_DFF_P_/CLK at 1.045, mean 0.8584; 607 of 620 port registers over
            fail slew/func/TT: 1050.1 ps (at most 60), u_release_east.out_valid$_SDFF_PN0_/CLK; 8 of 3546 pins over
    FAIL  electrical   1 of 13 items passed, 146 s
            fail slew/func/SS: 5249 pins over; worst u_release_centre.out_data[64]$_DFF_P_/SE 270.4 ns (at most 0.15), ...
            fail capacitance/func/SS: 15 pins over; worst place14331/Y 146.9 fF (at most 92.16), place14326/Y 138.7 fF (at most 92.16)
    FAIL  levels       1 of 2 items passed, 0 s
            fail tru_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL tru_top (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Lock, placement, size, structure, grid, design, crossings, equiv, parasitics,
corners, macros, coverage, bench, gatesim, exceptions, constrained, sdc,
power, mutants, rtl and goals passed. Its figures are in runs/signoff.csv.

What each miss comes from, as far as it was read:

- slack, clocks, electrical (capacitance): the detours and the clock nets
  across the channels above; the worst hold paths are bank read data into
  the release stages, whose capture clocks are now late.
- electrical (slew): the top's scan_en port drives 3,568 pins with no buffer;
  in tru_tx's placed timing report, the worst scan enable paths pass through
  four buffers. The partitions' SDC has a flow mode, its default, that leaves
  scan_en free; the top's defaults to func, which holds scan_en at 0 by case
  analysis. On the top's global placement (3_3_place_gp.odb), repair_design
  as the place stage runs it inserted 146 buffers in 101 nets and left the
  3,568 pins on scan_en; with the case analysis on scan_en and test_mode
  taken off first, it inserted 842 buffers in 104 nets and left 2 pins on
  scan_en. The top's SDC needs the partitions' flow mode.
- ir: the VSS rail at y = 16.2 um, the last row below u_bank1, has M1 and M2
  followpins along the whole strip and no via to an M5 strap between
  x = 270 and 295 um, where the M5 straps end at the partitions' grid halo;
  VDD's rail at y = 15.9 um has its vias. The rest of the band was not
  inspected.
- routing: the 12 shorts and the cut spacing that detailed routing left.
- drc M6.AUX.3: six markers over u_bank3, cause not traced.
- levels: tru_bank's GDS had been streamed again by its gds stage after
  the sign-off run that judged it, so no run had judged the file that the
  top merged. Its sign-off ran again on that file (``make
  signoff-tru_bank``, SIGNOFF PASS, the same figures in runs/signoff.csv).
- drc and lvs gds/cells: both partitions' GDS carry a generated via cell
  named VIA_VIA56_2_2_66_58, with an M6 box 0.648 um tall in tru_bank and
  0.712 um tall in tru_tx. The top's GDS merge joins same-named cells, so
  the merged cell holds both boxes (12 shapes against 6 in each partition),
  and tru_bank's copy is no longer drawn as its own GDS draws it (read with
  KLayout's Python module from the three GDS files). The partitions' own
  cells need names of their own before the merge.

After tru_bank's sign-off had run again, ``signoff run signoff/tru_top.toml
--only lvs,levels,drc -j 10`` on the same layout gave::

    FAIL  lvs          1 of 3 items passed, 515 s
            fail gds/cells: 1 cells differ between the GDS and the database: tru_bank is not drawn as in its library
    FAIL  drc          2 of 4 items passed, 2644 s
            fail gds/cells: 1 cells differ between the GDS and the database: tru_bank is not drawn as in its library
            fail rule/M6.AUX.3: 6 of 'M6 may not bend' at (544.81, 54.34) in tru_top, (544.91, 54.34) in tru_top, (550.21, 54.34) in tru_top and 3 more; stock blocks have none
    PASS  levels       2 of 2 items passed, 0 s

so levels is met, and lvs and drc stay open for the merged via cell and the
M6 markers (signoff/pending).

Own checks on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift-tru_top`` on the three levels' final netlists passed::

    SCAN SHIFT PASS tru_top: 24 chains, 2354 shifts

``make flat-timing`` (each level's final netlist and extracted SPEF, every
bank copy by -path) failed in both modes at SS and FF, with these figures in
functional mode::

    FAIL setup/func/SS: WNS -2383.8 ps, TNS -230661.6 ps
    FAIL hold/func/SS: WNS -254.8 ps, TNS -142905.9 ps
    PASS head advance/func/SS: worst +82.1 ps against a required time of 1715.2 ps (982.9 ps after the capture clock's 732.3 ps) in a 943 ps cycle, 43 cell outputs
    FAIL port clock/SS: 2913 port registers of all levels at a mean clock arrival of 890.4 ps, -82.5 to +304.7 ps from it (skew 387.2 ps), against +/-47.2 ps
    FAIL setup/func/FF: WNS -1618.1 ps, TNS -120582.7 ps
    FAIL hold/func/FF: WNS -276.4 ps, TNS -152059.6 ps
    FAIL port clock/FF: 2909 port registers of all levels at a mean clock arrival of 580.2 ps, -67.8 to +325.7 ps from it (skew 393.5 ps), against +/-47.2 ps

In shift mode setup passes (+4,571.8 ps at SS) and hold fails as in
functional mode. The worst setup path flat runs into u_bank1 (-2,383.8 ps,
against -1,883.6 ps at the top's own run, which times the banks by their
views). The first flat run had failed the head advance on this same path;
its rule counted the capture clock's latency into the cycle, and commit
989aa25 takes it out (a two-cycle exception added to the SDC now fails it at
1,925.9 ps).

``make targets`` failed on tru_tx's utilization (58.9%) and on the top's IR
drop (55.49%, and 56.18% and 56.43% with tru_tx's and tru_bank's own); the
channels (8.10 to 8.11 um), the top's SLVT share (7.4%), the tag return (at
most 6 cycles) and the head advance passed.

The rebuild: detailed routing, route ECO and final database
-----------------------------------------------------------

The rebuild's top (snoop queue at the east end of the north band, 29a7961's
placement and tree) was routed globally as run G of runs/grt_bands_tru_top.rst
(15% of M4 to M7 held back), and then in detail, on eight threads, with
flow/tru_top/pre_detail_route.tcl narrowing the clock trunk's rule to the
default width on M5 and taking it off clk_core. From 5_2_route.log::

    pass 0: 10,839 violations (Rect Only: 6 M2, 7 M3, 158 M4, 0 M5, 5 M6)
    pass 1:  1,422     pass 2: 1,015     pass 3: 128     pass 4: 20
    pass 5:      6     pass 6:     6     pass 7 (stubborn tiles): 0
    Total wire length = 569060 um, 275,610 vias; 0 antenna violations (check_antennas)
    Elapsed time: 1:10:44

No Rect Only marker stood on M5 in any pass, where E's route had 151 in its
first pass and 24 to the end; the M4 ones cleared by the fifth pass.

The final stage then ran the route ECO (flow/tru_top/route_eco.tcl) on the
fill step's database and its own extraction (flow/common/extract.tcl, a
session of its own). From the stage's log, before repair, with the flow's SDC
(scan enable and test mode free)::

    Route ECO before slow: setup WNS -49.3 ps, hold WNS 20.7 ps
    Route ECO before fast: setup WNS 248.3 ps, hold WNS -12.5 ps
    Route ECO before: 348 pins over the transition limit, 0 over capacitance
    tns max -575.8   (34 endpoints, the snoop queue's entry clock gates and bank 0's search_partial)

Repair inserted 189 buffers on 191 nets for slew, 12 buffers and 26 resized
cells for setup (the resizer's own figure after it: +2.0 ps, with new nets
estimated from placement) and 8 hold buffers (+2.7 ps at its end, under the
flow's 15 ps margin): 293 cells added and 20 resized of 27,953, none moved.
Detailed routing of the 1,942 nets of those cells and their neighbours stopped
with DRT-1231 on u_release_east.out_data[154]$_DFF_P_/SE, a pin that the ECO
did not touch, on a net that it rerouted, so the script destroyed the wires of
all 21,536 signal nets and routed them again on their guides::

    pass 0: 10,645    pass 1: 906    pass 2: 489    pass 3: 93
    pass 4 onward: 72, 41, 41, 14, 14, 7, 7, 7, 26, 9 ... 3 from pass 27, 0 at pass 35 (stubborn tiles)
    detailed_route: elapsed time = 02:06:48 (eight threads)

Fill, check_placement and global_connect followed, and the stage's report
(6_report, its own extraction) and our timing report (timing_final.rpt) read::

    slow     setup WNS  -180.5 ps  TNS   -3662.9 ps  failing 41
    slow     hold  WNS    -4.8 ps  TNS      -7.8 ps  failing 2
    fast     hold  WNS   -15.0 ps  TNS    -255.5 ps  failing 44
    slow     mean  559.0 ps, all  510.1 to  586.8 (skew  76.7), port registers  -33.1 to  +23.6 of the mean
    fast     mean  367.7 ps, all  322.9 to  399.5 (skew  76.6), port registers  -33.8 to  +23.9 of the mean
    Clock slew at registers, typical: worst 30.0 ps
    Standard cells 28241 (flops 3546, clock buffers 411, hold cells 2078, other buffers 8971, taps 6009), 3471.9 um2
    Utilization 62.7% (standard cells and macros over the core)

So the route ECO left the top worse than it found it: -180.5 ps against
-49.3 ps before it. The worst path is again the header bus into the snoop
queue (u_receive.header_data[87] to u_snoop.g_entry[1].entry[23]), where a
BUFx2 now drives 54.6 fF with a 346 ps slew and the next buffer takes
489.9 ps: the full reroute on the old guides laid that net far longer than
the repair had estimated it. The register skew rose from 30.7 ps at global
routing to 76.7 ps; whether the reroute or the extraction of the real clock
wires moved it was not traced (the ECO printed no skew before it). Each
extraction of this top also warns 153 times (STA-1652 in 6_report.log) that
a SPEF pin is not found, on clock nets whose name is also an instance's name
(clock_tap_u_tx_delay23403, clock_core_north3_root_delay23477), so a few
clock nets' parasitics are read only in part; not traced either.

What this says for the next run: the route ECO needs what B's ECO has, a
second pass on its own routes (extract, repair what still breaks, route only
what that touches), and a way past DRT-1231 that does not reroute the whole
top on its old guides.

From an empty build: the route ECO with retries, and a second pass
-------------------------------------------------------------------

The machine's build folder was empty at the start of this run, so every
level was made again from the committed files (d759bd7 for the top's stages
to detailed routing). Both partitions repeated their figures and sign-off
verdicts. The top repeated G: the same global route (9 passes) and the same
figures after repair at global routing (-57.6 ps, 17 endpoints; hold
+100.3 ps at SS and +43.3 ps at FF; 27,948 cells). Its detailed route, again
on eight threads, took 34 minutes on this machine where it had taken 1 h 11
min, with the same violation counts (10,839 after the first pass, 0 after
the seventh).

The final stage's route ECO (d759bd7, 3a417bf) then ran with three changes:
pin_access before the router, the neighbours' nets of the rows above and
below, and a wrapper round the router that, on DRT-1231, destroys the wires
of the named pin's nets and of the nets of every cell within 2 um and runs
the router again with its own pin access. Its first pass repaired exactly as
before (the same before figures, 293 added and 20 resized) and routed 3,632
nets::

    Route ECO: router attempt 1 stopped with DRT-1231 after 177 s   (u_release_east.out_data[154]/SE, as before)
    Route ECO: DRT-1231 on 1 pins; the wires of 557 nets of their cells and those within 2 um destroyed
    pass 0: 13,083   then 747, 385, 117, 79, 50, 40, 40, 7 ... 0
    Route ECO: router attempt 2 ended after 2789 s

So the retry got past DRT-1231 without a full reroute. The second extraction
of that database read::

    Route ECO second pass before slow: setup WNS -161.3 ps, hold WNS -8.2 ps
    Route ECO second pass before fast: setup WNS 203.9 ps, hold WNS -8.3 ps
    Route ECO second pass before: 48 pins over the transition limit, 0 over capacitance

The worst path is the one the full reroute had broken before, now read in
full (sta on the first pass's database and its extraction)::

    u_receive.header_data[87]/QN   2 fanout    7.8 fF  107.1 ps slew   671.3 ps
    place18666/Y (BUFx2)           1 fanout   53.2 fF  338.5 ps slew   754.2 ps
    place18665/A (BUFx3)                               872.3 ps slew  1040.7 ps   (286.5 ps of wire)
    ... five buffers, OA222, OAI21
    u_snoop.g_entry[1].entry[23]/D                                    1588.9 ps   required 1427.6, slack -161.3

place18666 is a buffer from placement on the header bus, and the wire that it
drives to the next buffer now holds 53.2 fF and takes 286.5 ps; the router
laid that net anew, since its pins or a neighbour's were among the nets that
the ECO or the retry gave it. Repair had estimated such nets from placement
with the platform's signal layer values, so it saw none of this. The same
bit fans out to all 16 entries, and 37 endpoints fail in all.

The second pass, on that extraction, stopped in repair_design with EST-0104
(inconsistent parasitics state) after estimate_parasitics -placement; run
again with the extracted parasitics alone (as stepping B's second pass reads
them), it inserted 27 slew buffers, resized 72 cells for setup (its own
estimate -22.1 ps after) and inserted 60 hold buffers: 87 added and 39
resized, 1,701 nets to route. Its router stopped twice::

    Route ECO second pass: router attempt 1 stopped with DRT-1231 after 1245 s   (u_receive.beat_data[198]/SE)
    Route ECO second pass: DRT-1231 on 1 pins; the wires of 178 nets of their cells and those within 2 um destroyed
    Route ECO second pass: router attempt 2 stopped with DRT-0206 after 1428 s
    Error: checkConnectivity break, net clock_trunk_4_net
    Error: checkConnectivity break, net clock_tap_u_bank0_5_net

Both are clock trunk nets (signal type CLOCK, rule clock_trunk), which the
ECO never destroys; the router had changed their wiring itself and left them
open. The second pass wrote nothing, so the final stage now runs the first
pass alone (flow.mk) and the final database is the first pass's. The stage
was finished by hand with the recipe's remaining steps (6_final.sdc,
6_report, timing_report.tcl) and stamped with stage.py. timing_final.rpt::

    slow     setup WNS  -161.3 ps  TNS   -3083.6 ps  failing 37
    slow     hold  WNS    -8.2 ps  TNS     -12.4 ps  failing 2
    fast     hold  WNS    -8.3 ps  TNS     -13.5 ps  failing 2
    slow     mean  539.2 ps, all  512.0 to  557.2 (skew  45.2), port registers  -14.2 to  +11.2 of the mean
    fast     mean  352.6 ps, all  327.0 to  371.5 (skew  44.5), port registers  -15.2 to  +14.3 of the mean
    Clock slew at registers, typical: worst 29.9 ps
    Standard cells 28241 (flops 3546, clock buffers 411, hold cells 2078, other buffers 8971, taps 6009), 3471.9 um2
    Utilization 62.7% (standard cells and macros over the core)

Sign-off on that database (two runs, both stopped before their end) showed
two things more. The first run stopped in yosys on every netlist read
(equiv, rtl, structure, crossings, power)::

    ERROR: Cannot add cell `\clock_core_north2_root_delay23456' because a signal with the same name was already created

insert_buffer numbers a buffer and the net it is given from one count, and
cts_repair.tcl gives both the same stem, so four nets of the tree carried an
instance's name (the same clash as the STA-1652 warnings above). The final
stage now renames such nets (flow/tru_top/net_names.tcl: 4 nets). The second
run then passed equiv, structure, crossings and the rest that had ended, and
failed parasitics::

    fail SS: 2 of 24059 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_4_net, clock_tap_u_bank0_5_net

the two trunk nets of the second pass's DRT-0206. So the first pass's router
had already left them open, without a message. The route ECO is taken out of
the final stage (flow.mk; route_eco.tcl stays for the next attempt), and the
final database is again the fill step's, with the nets renamed; its sign-off
follows.

What this says: every DRT-1231 seen, at every level, named a scan input or
scan enable of a flop that the ECO had not touched, and pin_access did not
prevent it. Retrying on the named nets works but costs a router run each,
and any net that the ECO hands the router may be laid far worse than repair
estimated, since the resizer's estimate does not know the layers the router
will use. A route ECO on this top therefore trades the misses it repairs for
new ones on the long header nets. The fix at the cause stays the one named in
the design review's FR-10: a header register copy for the snoop queue at the
receive unit's east end, so that the long wire lies ahead of a register and
the entry paths are short. It was not made in this run.

Sign-off of the rebuild without the route ECO
---------------------------------------------

The final stage at 4afd856 (fill step's database, 4 nets renamed, then the
final report) gave, in timing_final.rpt::

    slow     setup WNS   -49.3 ps  TNS    -575.8 ps  failing 19
    slow     hold  WNS    85.2 ps
    fast     hold  WNS   -16.6 ps  TNS     -64.0 ps  failing 14
    slow     mean  584.3 ps, all  560.2 to  602.6 (skew  42.4), port registers  -22.6 to  +10.4 of the mean
    fast     mean  391.2 ps, all  373.8 to  406.4 (skew  32.6), port registers  -14.7 to   +8.5 of the mean
    Clock slew at registers, typical: worst 30.1 ps
    Standard cells 27948 (flops 3546, clock buffers 411, hold cells 1986, other buffers 8770, taps 6009), 3436.0 um2

``make gds-tru_top`` and ``make signoff-tru_top`` (twelve threads, about 10
minutes) then gave the top's first sign-off in this shape::

    PASS  parasitics, equiv, structure, crossings, grid, placement, size, design, corners, bench, macros,
          gatesim, power, coverage, constrained, exceptions, sdc, rtl, mutants, lock (and clocks, routing, lvs
          but for their pending rows)
    FAIL  clocks / routing / lvs: nothing fails under the pending row ...: remove the row
    OPEN  slack: setup/func/SS -0.049289 ns, u_receive.header_data[61]/QN to u_snoop.g_entry[14].u_entry_gate.u_icg/ENA, 19 of 8651 endpoints
          hold/func/FF -0.016611 ns, u_config.write_word[3] to u_config.errors_clear_seen, 10 endpoints
          removal/shift/SS -0.083377 ns, rst_cfg_n to u_cfg_reset_sync.u_sync.first_stage/RESETN, 6 endpoints
    OPEN  electrical: slew/func/SS 348 pins over; worst scan_out[23] 0.3304 ns (at most 0.15)
    OPEN  ir: drop/VDD 3.6881 % (at most 2) at place16826 (435.456, 21.87); drop/VSS 2.6696 % at place17374 (372.33, 26.46)
    OPEN  drc: rule/M4.W.3 6 and rule/M6.W.3 10 'width may not be an even integer multiple of its minimum width',
          at (386.10, 115.12), (133.20, 113.94) ...; the deck ran on 167 of the die's 832 windows
    SIGNOFF FAIL tru_top (not signed off): 22 passed; failed: routing, lvs, clocks; open: ir, drc, slack, electrical

The three stale rows were removed. The width markers lie in the north band,
where the clock trunk runs; its non-default rule (clock_trunk in the DEF) is
48 nm wide on M4 and 64 nm on M6, twice each layer's minimum, which the deck
forbids; 24 nm on M5 (narrowed by pre_detail_route.tcl) gives none. The
removal miss is new in this shape and was not traced. Power reads 127.8 mW
against 44.6 mW in the first build's run; not traced either.

Own checks on the finals of 4afd856
-----------------------------------

``make flat-timing``, ``make targets``, ``make scan-chains`` and ``make
scan-shift`` on the final netlists, DEFs and SPEF of the three levels'
sign-off runs (tru_tx and tru_bank at d759bd7, tru_top at 4afd856)::

    FLAT TIMING FAIL func SS: setup/func/SS (WNS -49.3 ps), setup across u_bank0 (-37.6 ps), setup across u_bank3 (-11.1 ps)
    FLAT TIMING FAIL func FF: hold/func/FF (WNS -16.6 ps)
    FLAT TIMING FAIL shift SS / FF: hold/shift (WNS -83.4 ps at SS, -53.3 ps at FF)
    PASS port clock/SS: 2942 port registers of all levels, -23.1 to +25.7 ps from the mean (skew 48.8 ps), against +/-47.2 ps
    PASS head advance/func/SS: worst +71.9 ps
    TARGETS FAIL: ir tru_top (3.69% against 2.0%), ir tru_top+tru_tx (4.22%), ir tru_top+tru_bank (4.43%)
    PASS hold cells tru_top: 1986 of 27948 cells, 5.8% of standard cell area
    PASS tru_top chain 23 length: 1145 flops, 2615 um (the longest), 1.99 lengths of the die
    SCAN SHIFT PASS tru_top: 24 chains, 2354 shifts     (and tru_tx: 4 chains, 2262; tru_bank: 4 chains, 1158)

Trial: the clock trunk's rule at three times the minimum width on M4 and M6
---------------------------------------------------------------------------

The 16 width markers of 4afd856's sign-off lie where the clock trunk's rule
is twice the minimum width (48 nm on M4, 64 nm on M6), which the deck's
M4.W.3 and M6.W.3 forbid. A trial, not adopted in the flow, routed the same
global route (a copy of the build in a folder of its own, eight threads)
with pre_detail_route.tcl given these lines before its M5 change::

    foreach name {M4 M6} {
      set layer [$tech findLayer $name]
      set rule [$trunk_rule getLayerRule $layer]
      $rule setWidth [expr {3 * [$layer getWidth]}]
    }

and then ran fa18571's final stage, GDS merge and ``signoff run
signoff/tru_top.toml --only drc,routing,parasitics,slack,clocks,electrical``
(its own --out) in a worktree whose build folder was that copy::

    detailed route: pass 0 10,818, pass 1 1,446 ... 0 violations (about 24 minutes)
    PASS  routing, parasitics, clocks (16 of 16)
    FAIL  drc: nothing fails under the pending row tru_top:drc (the same 167 of 832 windows)
    OPEN  slack: setup/func/SS -47.2 ps (19 endpoints); hold/func/FF -23.6 ps (25 endpoints); removal/shift/SS -84.5 ps
    OPEN  electrical: 352 pins over at SS
    timing_final.rpt: slow mean 591.9 ps (skew 41.7), against 584.3 ps (skew 42.4) with the double-width rule

So the wider rule clears the width markers in the windows judged and routes
as cleanly, for 2.1 ps more setup slack and 7.0 ps less hold slack at FF
(the registers' clock is 7.6 ps later at SS). It is the change to make in
the flow with the next top run; this run had no time left to sign off the
whole top on it.
