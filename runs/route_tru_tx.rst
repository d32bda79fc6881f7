tru_tx from placement to GDS
============================

We took tru_tx through the clock tree, global and detailed routing, fill, GDS
and its abstract views with ``make abstract-tru_tx`` (ORFS, asap7, 4 threads)
and the same stage scripts as tru_bank (see the tru_bank routing record), and
signed it off with ``signoff run signoff/tru_tx.toml -j 8``. The first full
run went to GDS on the first power grid. The second, with M5 straps over the
register files, was stopped in detailed routing when the M6 straps changed,
and the third ran from the floorplan on the final grid in 1 h 54 min,
1 h 30 min of it in detailed routing. Its sign-off run took 12 min.

Clock tree and repair
---------------------

The tree has 37 clock gates below the root, and the tree builder hung them and
both register files on its macro tree, balanced against the registers. After
the tree, cts_repair.tcl reads the SDC again with the tree built and repairs
setup and hold at SS and FF (margins 20 and 15 ps), with the HB delay cells
free for hold. It added 1,616 hold cells, against 2,660 BUFx2 in a
trial with the platform's cell list.

At global route the repair found 65 setup endpoints under the 20 ps margin::

    [INFO RSZ-0094] Found 65 endpoints with setup violations.

All of them were scan_en into the clock gates' test enables, which the flow
times because its SDC leaves scan_en free, and which neither sign-off mode
has, since both hold scan_en constant. Resizing on the scan_en tree took them
to +27 ps; nothing else was near the margin.

.. list-table:: Clock tree of the last run
   :header-rows: 1

   * - Corner
     - Mean latency
     - Register spread
     - Port registers from the mean
   * - SS
     - 255.0 ps
     - 234.0 to 267.6 ps
     - -8.3 to +12.6 ps
   * - TT
     - 194.7 ps
     - 175.8 to 206.9 ps
     - -9.8 to +12.2 ps
   * - FF
     - 160.9 ps
     - 142.9 to 173.5 ps
     - -10.5 to +12.6 ps

Clock slew at the registers is at most 23.6 ps at TT (limit 60 ps).

Routing
-------

Global routing had no overflow. M2 and M3 carry most of the wire, so detailed
routing is slow here: the first run took 1 h 44 min, from 7,078 violations
after the first pass through 1,210, 893 and 14 to none, mostly end-of-line
keep-outs on M2 by the cell pins. The last run's congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              168874         71405           42.28%             0 /  0 /  0
    M3              244568        103501           42.32%             0 /  0 /  0
    M4              188228         28686           15.24%             0 /  0 /  0
    M5              184475         11589            6.28%             0 /  0 /  0
    M6               80252           175            0.22%             0 /  0 /  0

The last run's detailed routing went the same way, from 7,125 violations
through 1,043, 835 and 20 to none, in 1 h 30 min.

Static IR drop
--------------

The sources are the crossings of the top's M7 straps with T's M6 straps, at
T's place in the top's floorplan. The first run dropped 1.49% on VDD and
1.41% on VSS, at the snoop response queue::

    fail drop/VDD: 1.4906 % (at most 1), 10.4 mV at u_responses.u_queue.u_macro (5.26, 35.28)

The register files, like the SRAMs of tru_bank, take their supply on thin M4
bars and draw it along the M6 straps over them, so the same two changes
serve: M5 straps 1.08 um apart over every macro, and M6 straps 0.544 um wide
and 2.7 um apart.

Structure
---------

The first run found 72 constant outputs. They are constant by the slot format
and the packer: field bits [60:44] are zero in every slot kind, slot 3 only
ever carries a read (the packer fills slots with grants, writebacks, snoop
responses and reads in that order, at most one of each), so its bits 63, 43
and 42 are zero too, and notices are sent for reads alone, whose class codes
are 0 and 1. They are listed under ``[[allow]]`` with that reason, together
with the unread test_mode input.

Results
-------

.. list-table:: Sign-off figures by run
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3 (M5 over macros, wide M6)
   * - Setup WNS, SS (func)
     - +62.7 ps
     - +73.7 ps
   * - Setup WNS, FF (func)
     - +270.6 ps
     - +267.0 ps
   * - Hold WNS, FF
     - +9.9 ps
     - +11.8 ps
   * - Hold WNS, SS
     - +35.1 ps
     - +28.9 ps
   * - TNS, setup and hold
     - 0
     - 0
   * - IR drop VDD, VSS
     - 1.49%, 1.41%
     - 0.68%, 0.61%
   * - Clock skew, latency (SS)
     - 40 ps, 257 ps
     - 34 ps, 255 ps
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Cells placed, cell area
     - 22,317, 3,725 um2
     - 22,505, 3,741 um2
   * - Utilization
     - 58.7%
     - 58.9%
   * - Power
     - 27.3 mW
     - 27.3 mW

The tightest setup path that sign-off times is pl_trdy, which moves the
output FIFO's head unregistered, into a FIFO clock gate's enable. Utilization
rose from 53.3% at placement to 58.9% with the clock tree and the hold
cells.

Run 3, with ``--record``, passed every check but gatesim and wrote
tru_tx's row of runs/signoff.csv. Gatesim failed in all 20 runs, each only
from the second random start, and in the bank's RTL rather than in T::

    [0] %Error: tru_bank_release.sv:67: Assertion failed in tru_tb.dut.u_bank2.u_release.release_spacing: 'assert' failed.

The assertion is gated by the bank's registered reset and by its rst_n
input, and at 0 ns both still hold their random start values, before the
top's reset fan-out has put the bank in reset. The tru_tx netlist plays no
part, and the same runs passed from the other starts and at the bank's own
level. It stood in signoff/pending until the RTL change e123eed, which the
rebuild below was made with.

Rebuild from an empty build folder
----------------------------------

The databases of the runs above were lost with the build folder, so the
level was built again from the sources at commit 4aaa612 with
``make abstract-tru_tx``, now on 8 threads, and signed off with
``make signoff-tru_tx`` (6 threads). Detailed routing took 55 min, its passes
ending at 4,777, 865, 680, 20 and 0 violations. Global routing's congestion
report was the same as the third run's, line for line.

The first sign-off of the rebuild failed only on the pending row for
gatesim, since all 20 gate-level runs now passed after the RTL change
e123eed (the bank's assertions wait until the partition has seen its reset)::

    FAIL  gatesim      20 of 21 items passed, 1115 s
            fail pending/*: nothing fails under the pending row tru_tx:gatesim: remove the row

With the row removed, the second ended::

    SIGNOFF PASS tru_tx: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Sign-off figures of the rebuild (run 4)
   :header-rows: 1

   * - Figure
     - Run 4
   * - Setup WNS, SS / TT / FF (func)
     - +73.7 / +202.4 / +267.0 ps
   * - Hold WNS, SS / TT / FF
     - +28.9 / +18.2 / +11.8 ps
   * - Shift mode setup WNS, SS
     - +6,541 ps
   * - TNS, setup and hold
     - 0
   * - IR drop
     - 0.68% (4.78 mV)
   * - Clock skew, latency (SS), port skew
     - 34 ps, 255 ps, 13 ps
   * - Clock slew at the registers
     - 23.6 ps
   * - Router and DRC violations
     - 0, 0
   * - Synthesized cells, placed cells, cell area
     - 19,282, 22,505, 3,741 um2 (macros 515 um2)
   * - Utilization
     - 58.9%
   * - Power
     - 27.3 mW
   * - Lines and branches covered, mutants caught
     - 100%, 98.8%, 93.3% (control 100%)

The slack, IR, skew and area figures equal run 3's to the last digit given,
though detailed routing ran on 8 threads here and on 4 there.

Rebuild in the shorter, wider shape
-----------------------------------

The top's bands grew to 23 um, so every partition became 78.84 um tall (292
rows, a core of 284) at its old placement area, and tru_tx 97.2 um wide (die
7,663 um2 against the goal of 7,800 um2). The register files stand against
the west edge as before, stacked from the core's top, and the hold buffer
strips along their pin edges shrank from 2.16 to 0.648 um, room for two BUFx2
on each of the about 140 inputs that switch. clk_core moved from the east
edge to the north edge for the top's clock trunk, above the mean x of the
4,396 flops after global placement without pins: the pin spans 51.216 to
51.240 um on M5 at y = 78.84 um, 1 um clear of the nearest M5 strap.

The tree settings are tru_bank's (see its record): SLVT BUFx24 throughout,
clusters of up to 30 flops within 50 um, an SLVT BUFx24 at the port and SLVT
ICGx2 cells in place of the RTL's 37 RVT ICGx1 gates. A trial of the tree
alone on the first placement, without the gate swap, gave a mean of 224.3 ps
at SS and 151.1 ps at FF against 251.8 and 156.4 ps for the stock tree.

The flow's timing reports after global routing now hold scan_en and
test_mode at 0, as sign-off's func mode does. Before, their worst setup path
at SS was scan_en into the clock gates' test enables, which no sign-off mode
times, and the flow read 16.2 ps where sign-off read 73.7 ps.

Global routing had no overflow (M2 42.9%, M3 39.1%, M4 17.8%). Detailed
routing took 1 h 42 min on 4 threads beside other runs, its passes ending at
7,851, 1,037, 865, 30, 2, 2 and 0 violations.

Hold repair after the tree inserted 1,300 cells (1,616 before) and global
route 149 more.

.. list-table:: Before (run 4) and after the rebuild
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Outline, die area
     - 88.56 x 86.4 um, 7,652 um2
     - 97.2 x 78.84 um, 7,663 um2
   * - Utilization at placement, final
     - 53.4%, 58.9%
     - 53.2%, 57.7%
   * - Cells placed at the end (cell area)
     - 22,505 (3,741 um2)
     - 21,978 (3,659 um2)
   * - Insertion at SS, min / mean / max
     - 234.0 / 255.0 / 267.6 ps
     - 189.7 / 199.7 / 216.8 ps
   * - Insertion at FF, min / mean / max
     - 142.9 / 160.9 / 173.5 ps
     - 129.3 / 138.3 / 155.2 ps
   * - Setup WNS at SS (func), sign-off / flow
     - +73.7 / +16.2 ps
     - +122.9 / +124.7 ps
   * - Hold WNS at FF, sign-off / flow
     - +11.8 / +12.0 ps
     - +9.0 / +7.7 ps
   * - Hold cells, area, share of cell area
     - 1,759, 174.9 um2, 4.7%
     - 1,449, 143.5 um2, 3.9%
   * - IR drop, worst rail
     - 0.68%
     - 0.54% (VSS)
   * - Router and DRC violations
     - 0, 0
     - 0, 0

Insertion is the flow's final report on the extracted SPEF, and hold cells
are counted as in tru_bank's record. The worst hold endpoints at FF in the
flow's final report are the fab_req and fab_srsp header input registers
(+7.7 to +8.3 ps), which met the 15 ps margin at global route.

Sign-off ran on this layout with its GDS renamed per partition
(``make signoff-tru_tx`` at commit 29b06e1): SIGNOFF PASS, 28 checks passed.
The flow's final figures and sign-off's differ by 1.8 ps in setup and 1.3 ps
in hold.

Not run
-------

The scan shift simulation and flat timing were not run on the rebuild. The IR sources are the top's M7 crossings at u_tx in the top's new
floorplan (flow/common/partition_sources.py), which for tru_tx are the same
as in the old one. No global-route layer adjustment was tried to speed up detailed
routing. Stepping B's 10 ps of hold uncertainty was not run. Paths through
the register files rest on the typical-only fakeregfile Liberty with a 10%
derate, so their slack is an estimate.
