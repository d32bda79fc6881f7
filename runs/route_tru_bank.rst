tru_bank from placement to GDS
==============================

We took tru_bank through the clock tree, global and detailed routing, fill,
GDS and its abstract views with ``make abstract-tru_bank`` (ORFS, asap7, 4
threads), and signed it off with ``signoff run signoff/tru_bank.toml -j 8``.
Each stage runs again only when the content of its inputs changes. Three full
runs were made: the second started at synthesis because the RTL gained
assertion ports, the third at the floorplan for the power grid. The last run
took 46 min from the floorplan, 31 min of it in detailed routing, and
its sign-off run 12 min.

Clock tree and repair
---------------------

The tree is the stock one with clock wires estimated on M5. After it,
cts_repair.tcl reads the SDC again with the tree built, so that the port
budgets count from the registers' mean arrival, and repairs setup and hold at
SS and FF with a 20 ps setup and a 15 ps hold margin. The flow's SDC leaves
scan_en and test_mode free, so the shift paths get their hold repair too.

The first trial of this repair on the placed database stopped::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2270 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Below the 15 ps margin at FF were 558 D pins (among them the 330 port inputs,
whose -min 0 delay counts from the reference register's early arrival while
the capturing register takes its late one), 291 scan inputs and 342 SRAM
inputs (50 ps of hold). Each BUFx2 covered only a few picoseconds. The
platform bars the HB delay cells along with the weak ``*xp*`` cells; freed for
this repair they cover the same endpoints with 1,132 cells (1,024 at a 10 ps
margin), mostly HB4xp67. The 15 ps margin stays, since stepping B adds 5 ps
of hold uncertainty.

The SRAMs stayed on the tree builder's macro tree. Its delay buffers put
their clock pins at 158 to 167 ps at FF, within the registers' 152 to 170 ps, so
hanging them on a register leaf gains nothing, and an earlier tap would cost
the request queue's read address in tru_tx its setup margin.

Two electrical faults were found on the way. The BUFx2 that the SDC puts on
clk_core drove the wire to both tree roots with 155.9 ps of slew at SS, over
the 150 ps limit, so a BUFx12 now stands at the pin (``clkbuf_port``). The
scan ports had no buffer, because ORFS buffers the ports before the chains are
stitched; cts_repair.tcl adds one to each.

.. list-table:: Clock tree of the last run
   :header-rows: 1

   * - Corner
     - Mean latency
     - Register spread
     - Port registers from the mean
   * - SS
     - 252.0 ps
     - 242.2 to 262.7 ps
     - -9.5 to +10.7 ps
   * - TT
     - 192.3 ps
     - 184.8 to 202.3 ps
     - -7.1 to +6.8 ps
   * - FF
     - 158.9 ps
     - 151.9 to 169.6 ps
     - -5.9 to +5.8 ps

Clock slew at the registers is at most 22.4 ps at TT (limit 60 ps).

Routing
-------

Global routing had no overflow in any run. The last run's congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              161503         40214           24.90%             0 /  0 /  0
    M3              217022         51243           23.61%             0 /  0 /  0
    M4              167219         27845           16.65%             0 /  0 /  0
    M5              177752         17747            9.98%             0 /  0 /  0
    M6              100292          7796            7.77%             0 /  0 /  0

Setup at global route was +20 ps at SS on scan_en into the clock gates'
test enables, a path that only the flow times, since both sign-off modes hold
scan_en constant. Detailed routing started with 3,526 violations, mostly
end-of-line keep-outs and shorts on M2 and M3 by the cell pins, and ended with
none after four more passes (338, 209, 9, 0). Fill and decap cells went in
after routing, and sign-off's router check found no marker near them.

Static IR drop
--------------

The limit at a partition is 1.0%. The top feeds a partition only where its
M7 straps, 10.8 um apart, cross the partition's M6 straps, so those crossings
are the sources in the configuration. The first run dropped 1.33% on VDD and
1.30% on VSS, at the centre of the 64x28::

    fail drop/VDD: 1.3271 % (at most 1), 9.29 mV at u_requesters.u_store.u_macro (55.321, 68.208)

Its supply pins are M4 bars 0.096 um wide, and the core's M5 straps, 5.4 um
apart, left its centre up to 2.7 um of bar from a via. M5 straps 1.08 um
apart over every macro brought it to 1.21%. The current file of that run then
showed where the rest went: the one M6 strap over the 64x28 carried up to
1.85 mA from the M7 crossings 5 to 6 um either side, about 6.3 of the 8.4 mV.
The M6 straps became 0.544 um wide, the widest the layer allows, and 2.7 um
apart, which took M6's routing resource from 155k to 100k tracks at 8% use.

Results
-------

.. list-table:: Sign-off figures by run
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2 (M5 over macros)
     - Run 3 (wide M6)
   * - Setup WNS, SS (func)
     - +68.8 ps
     - +70.8 ps
     - +84.4 ps
   * - Setup WNS, FF (func)
     - +240.1 ps
     - +243.5 ps
     - +253.4 ps
   * - Hold WNS, FF
     - +11.7 ps
     - +10.7 ps
     - +13.2 ps
   * - Hold WNS, SS
     - +30.6 ps
     - +34.0 ps
     - +37.3 ps
   * - TNS, setup and hold
     - 0
     - 0
     - 0
   * - IR drop VDD, VSS
     - 1.33%, 1.30%
     - 1.21%, 1.17%
     - 0.90%, 0.63%
   * - Clock skew, latency (SS)
     - 38 ps, 246 ps
     - 29 ps, 246 ps
     - 20 ps, 252 ps
   * - Router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Cells placed, cell area
     - 11,650, 1,764 um2
     - 11,630, 1,759 um2
     - 11,637, 1,761 um2
   * - Utilization
     - 54.6%
     - 54.6%
     - 54.6%
   * - Power
     - 21.0 mW
     - 20.9 mW
     - 20.9 mW

No TNS remained at any corner in either mode. Shift mode's setup slack is
over 6.5 ns and its hold equals functional mode's. The flow's own final
report, with the SPEF read for each corner, gave the same hold slack at FF as
sign-off to within 0.1 ps.

Run 3 passed every check but record, which had no row yet in
runs/signoff.csv. A second sign-off run of the same layout with ``--record``
wrote that row and ended ``SIGNOFF PASS tru_bank: 27 passed``. Run 1 also
failed structure, on test_mode, which the partition never reads and which is
now allowed with that reason, and gatesim, on an assertion of the release
scheduler that fired from random starts before reset; the RTL change behind
run 2 made the assertions wait for reset, and gatesim has passed since.

Rebuild from an empty build folder
----------------------------------

The databases of runs 1 to 3 were lost with the build folder, so the level
was built again from the sources at commit 4aaa612 (RTL e123eed, whose only
change from run 3's is a simulation-only flag of the assertions) with
``make abstract-tru_bank`` on 4 threads, and signed off with
``make signoff-tru_bank`` (6 threads). Synthesis to the views took about an hour, 39 min
of it in detailed routing (3,526 violations in run 3's first pass; here the
passes ended at 245, 141, 1, 6, 6 and 0). Global routing again had no
overflow (M2 24.6%, M3 22.7%, M4 17.3%).

.. list-table:: Sign-off figures of the rebuild (run 4)
   :header-rows: 1

   * - Figure
     - Run 4
   * - Setup WNS, SS / TT / FF (func)
     - +71.4 / +181.9 / +242.7 ps
   * - Hold WNS, SS / TT / FF
     - +32.1 / +20.3 / +12.4 ps
   * - Shift mode setup WNS, SS
     - +6,598 ps
   * - TNS, setup and hold
     - 0
   * - IR drop
     - 0.94% (6.57 mV)
   * - Clock skew, latency (SS), port skew
     - 27 ps, 249 ps, 13 ps
   * - Clock slew at the registers
     - 21.2 ps
   * - Router and DRC violations
     - 0, 0
   * - Synthesized cells, placed cells, cell area
     - 9,057, 11,602, 1,756 um2 (macros 3,200 um2)
   * - Utilization
     - 54.5%
   * - Power
     - 20.9 mW
   * - Lines and branches covered, mutants caught
     - 100%, 100%, 86.7% (control 90%)

The run ended::

    SIGNOFF PASS tru_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

and wrote tru_bank's row of runs/signoff.csv.

Rebuild in the shorter, wider shape
-----------------------------------

The top's bands grew to 23 um, so every partition became 78.84 um tall (292
rows, a core of 284) at its old placement area, and tru_bank 121.5 um wide
(die 9,579 um2 against the goal of 9,750 um2). The SRAMs keep their places
against the core's top corners and their orientations, and the hold buffer
strips along the 64x256 pin edges shrank from 2.16 to 0.864 um, room for two
BUFx2 an input, because five an input would be 11% of the bank's cell area.
clk_core moved to the north edge for the top's clock trunk. It was first put
at the exact middle of the central column, x = 60.73 um, right on top of a VSS
M5 strap that runs to the core's top edge, and detailed routing stalled on
the pin's wire::

    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M5
    Metal Spacing        1

The run was stopped in its 19th stubborn-tiles iteration. pins.tcl now keeps
the pin 1 um clear of such straps and otherwise takes the middle of the
nearest gap between them, x = 58.19 um (the pin spans 58.176 to 58.200 um on
M5 at y = 78.84 um), 2.6 um west of the column's middle.

The trees were made as short as the tree builder allows here. Trials of the
tree alone on the first placement in this shape (tree, port buffer and
legalization, placement parasitics, mean register arrival):

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean at SS
     - Mean at FF
     - Clock buffers
   * - stock (LVT BUFx24), BUFx12 at the port
     - 241.9 ps
     - 149.8 ps
     - 154
   * - SLVT BUFx24 throughout
     - 214.8 ps
     - 144.5 ps
     - 152
   * - the same, clusters of 30 within 50 um
     - 217.1 ps
     - 145.7 ps
     - 108
   * - the same without the port buffer
     - 231.1 ps
     - 144.7 ps
     - 107
   * - clusters of 30, SLVT ICGx2 for the RTL's RVT ICGx1
     - 196.1 ps
     - 133.9 ps
     - 104

The tree builder balances the free registers to the gated ones, adding delay
buffers ahead of the register tree, so the clock gate sets the whole tree's
insertion. The flow now builds the last of these (CTS_ARGS in partition.mk,
clock_gates.tcl before the tree, an SLVT BUFx24 at the port). Cluster size
alone changed nothing but the buffer count. Larger clusters also lengthen
the leaf wires: the worst clock slew at the registers at TT was 35.5 ps at
global route and 32.7 ps in the flow's final report (21.2 ps before), against
sign-off's limit of 60 ps.

The flow's timing reports after global routing now hold scan_en and
test_mode at 0, as sign-off's func mode does (signoff_mode.tcl, after the
last repair). Before, their worst setup path was scan_en into the scan flops'
SE pins, which no sign-off mode times, and the flow read 58.2 ps where
sign-off read 71.4 ps.

Hold repair after the tree found 1,094 endpoints under the 15 ps margin at
FF on the first placement and inserted 1,071 cells; on the final placement::

    [INFO RSZ-0032] Inserted 1046 hold buffers.

and global route added 96. Global routing had no overflow (M2 26.4%, M3
24.0%, M4 20.6%, M6 10.7%), and detailed routing ended clean in 38 min, its
passes ending at 3,571, 366, 293, 6 and 0 violations.

.. list-table:: Before (run 4) and after the rebuild
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Outline, die area
     - 110.7 x 86.4 um, 9,564 um2
     - 121.5 x 78.84 um, 9,579 um2
   * - Utilization at placement, final
     - 52.3%, 54.5%
     - 52.3%, 54.1%
   * - Cells placed at the end (cell area)
     - 11,602 (1,756 um2)
     - 11,367 (1,721 um2)
   * - Insertion at SS, min / mean / max
     - 235.6 / 248.6 / 263.0 ps
     - 176.1 / 193.9 / 205.6 ps
   * - Insertion at FF, min / mean / max
     - 144.5 / 157.0 / 167.7 ps
     - 118.5 / 133.3 / 144.6 ps
   * - Setup WNS at SS (func), sign-off / flow
     - +71.4 / +58.2 ps
     - +104.2 / +104.2 ps
   * - Hold WNS at FF, sign-off / flow
     - +12.4 / +11.2 ps
     - +7.4 / +7.4 ps
   * - Hold cells, area, share of cell area
     - 1,214, 118.4 um2, 6.7%
     - 1,142, 111.7 um2, 6.5%
   * - IR drop, worst rail
     - 0.94%
     - 0.75% (VDD; VSS 0.45%)
   * - Router and DRC violations
     - 0, 0
     - 0 (routing check passed)

Insertion is the flow's final report on the extracted SPEF (register clock
pins, the mean of early and late arrival). Hold cells are the HB cells and
the BUFx2 named hold* that hold repair inserted; cell area leaves out taps,
fill and decap. The flow's final report now equals sign-off to 0.1 ps in
setup at SS and hold at FF, since both read the func mode.

Sign-off (``signoff run signoff/tru_bank.toml -j 3 --out build/signoff/tru_bank
--record``) ran on commit e48c908's layout. Its slack came out::

    timing/func/SS/setup.rpt:     0.1042   slack (MET)
    timing/func/FF/hold.rpt:      0.0074   slack (MET)

and the IR drop 5.23 mV (0.75%) on VDD and 0.48% on VSS, with the M7
crossings kept at the first top floorplan's phase. It ran again on the GDS
renamed per partition, with the crossings at u_bank0's place in the top's new
floorplan (``make signoff-tru_bank`` at commit 29b06e1): SIGNOFF PASS, the same
slack, and 0.75% on VDD and 0.45% on VSS.

The shorter tree did not bring the hold slack up: the worst hold endpoints at
FF are now scan inputs in u_tags (SI, +7.4 to +9.5 ps), which sat above the
15 ps margin with global route parasitics and lost 5 to 8 ps once extracted.
Stepping B's 5 ps more uncertainty leaves +2.4 ps there, but not the 4 to 6 ps
that flat timing can take as well, so B's ECO may need a few of these.

Not run
-------

The scan shift simulation and flat timing were not run on the rebuild. The IR sources are the top's M7 crossings at u_bank0 in the top's new
floorplan; the other three banks stand at other phases of the M7 pitch. No global-route layer adjustment was tried, since nothing overflowed.
Stepping B's 10 ps of hold uncertainty was not run. Paths through the SRAMs
rest on the typical-only fakeram Liberty with a 10% derate, so their slack is
an estimate.
