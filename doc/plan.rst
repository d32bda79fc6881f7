Manakin-TRU implementation plan
===============================

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one
die-to-die coherent link.
It gives each read from the coherent mesh a link tag, packs request and snoop
response headers into 256-bit flits for the die-to-die adapter, reassembles
the half-line beats that return out of order into 64-byte lines, and releases
the lines to the mesh, ordered-class reads in request order and the rest in
turn across four banks.
It runs on clk_core at 943 ps (1.06 GHz) in ASAP7 and is built as a top level
with two hardened partitions.
This note is the specification of the implementation.
What is seen at the ports and registers is in the interface specification
(Manakin-TRU interface), and the partition ports and pipeline timing in
Partition interfaces and pipeline timing.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - clk_core
     - 943 ps, setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
   * - clk_cfg
     - 1886 ps, clk_core divided by two outside the block, synchronous
   * - Uncertainty
     - setup 28 ps, hold 5 ps
   * - Port budgets
     - link 380 ps, fabric 470 ps, AXI4-Lite 850 ps, from the mean clock
       arrival; 3 ns in scan shift at 100 MHz
   * - Max transition
     - 150 ps
   * - SLVT share
     - at most 35% of cells at each level
   * - Utilization
     - 53% in each partition, standard cells and macros over the core area
       at placement
   * - Die area
     - at most 9,750 um2 for tru_bank, 7,800 um2 for tru_tx and 84,000 um2
       for tru_top
   * - Channels between partitions
     - at most 12 um
   * - Routing layers
     - M2 to M6 in partitions, M2 to M7 at the top
   * - Static IR drop
     - 3% in all, shared as 1.0% in each partition and 2.0% at the top
   * - Throughput
     - one flit a cycle each way, one line every two cycles, with tag round
       trips up to twice the tag total in cycles
   * - Tag return
     - a tag is allocatable at most six cycles after its line's last beat
       leaves fab_rdata
   * - Ordered head advance
     - one cycle

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - First estimate
     - Synthesized
     - In layout
     - Macros
   * - tru_tx (partition T)
     - u_tx
     - 21,000
     - 19,282
     - 22,505
     - fakeregfile_128x64 (request queues), fakeregfile_64x64 (snoop
       response queue)
   * - tru_bank (partition R)
     - u_bank0 to u_bank3
     - 19,000 each
     - 9,057 each
     - 11,602 each
     - two fakeram7_64x256 (line halves), one fakeram7_64x28 (requester and
       class)
   * - tru_top
     - top
     - 12,000
     - 11,434
     - 24,388
     - none of its own
   * - All levels
     -
     - 109,000
     - 66,944
     - 93,301
     - 14

The sizing parameter is TAGS_PER_BANK in tru_pkg, planned at 64 and accepted
from 48 to 64.
It is a package constant, so the partitions are instantiated without parameter
overrides and every bank is the same hardened block.
Tags are {bank[1:0], index[5:0]}.

Our first estimate was 109,000 cells.
At 64 tags per bank, the largest value accepted, synthesis gives about 67,000
cells, and the layout about 93,000 with taps, clock trees and hold cells (fill
left out).
The partitions' counts come from their sign-off runs of the rebuild at commit
4aaa612, and the top's from its layout built at commit ef5375a.
The bank estimate was high because a bank keeps its lines in the SRAMs, and
its per-tag state in flops is small (two beat flags, the ordered and completed
flags and a 12-bit partial address a tag).
T and the top came out close to their estimates.
The planned size is corrected to these figures, and no logic is added to
reach the first estimate.
The locked sign-off limits still carry planned cell counts of 42,000 for
tru_tx, 38,000 for tru_bank and 24,000 for tru_top, twice each level's first
estimate.
The size check uses them as a ceiling, not as a target.

Data flow
---------

Requests enter T from the mesh on fab_req, one header a cycle, and wait in one
of three circular queues of the 128x64 regfile (32 ordered reads, 64 other
reads, 32 writebacks), each with its own credit pool.
Snoop responses wait in the 64x64 regfile.
A read takes a tag from T's 256-bit free map as it leaves its queue, and T
sends the owning bank an allocation notice with the requester, class and
partial line address.
A writeback takes no tag.
It holds an entry of the 32-entry writeback table from its acceptance until its
completion returns, and the entry's index is its link ID.
Reads and snoop responses at the head of their queues wait while the table
holds an unsent writeback to the same line that was accepted before them.
Each table entry keeps the tail of every header queue at its acceptance, and a
sticky flag marks it older than every header of a queue once that queue has
loaded its head buffer up to that tail, so an entry keeps its age however
often a queue wraps while it waits.
A header takes its matches as it enters its head buffer, and later writebacks,
which are younger, never join them.
T's packer puts up to four headers a cycle into a flit, against per-class
remote credits, into a four-flit FIFO whose head register drives lp_data.

Received flits are registered at the pins in the middle of the south edge and
broadcast along the south band.
Each bank takes the beats of its own tags into two 64x256 SRAMs, one for each
half, and keeps the beat flags, class and partial address of every tag in
flops.
Remote credits and writeback completions travel on the receive sideband and go
to T.
Snoops from header flits wait in the top's snoop queue.

The top's release scheduler picks one line every two cycles from the head of
the 64-entry order queue and the banks' offers.
The head and the offers take turns while both are ready, and the banks'
offers take turns among themselves.
Each bank keeps offering one complete other line until it is picked, and
offers the next one beside it, which goes while the first is on its way to
release.
The two beats of a line leave on fab_rdata in consecutive cycles through a mux
tree along the north band, and the line's tag returns to T.

Sizes and margins
-----------------

SRAM port schedule.
Each 64x256 has one port, and the receive stream cannot stall, so writes
always win.
A beat is written four cycles after it is held in the pin register, and a
release reads its first half two cycles after the pick.
The reads of a pick in cycle d are at the ends of cycles d+2 and d+3, and the
only writes that can meet them come from beats held in the pin register in
cycles d-2 and d-1, which the scheduler sees in the two south band registers in
cycle d.
With a write latency one cycle shorter, the beat of cycle d would write in
cycle d+3 while it is still on the pins, where the scheduler cannot see it.
So the write latency is at least the read latency plus two.
When both half orders meet a write, the scheduler takes another line, or waits
a cycle.
The 64x28 is read at the end of R0 with the first half; allocation notices wait
for a free cycle in a two-entry buffer.
A bank is read at most once every two cycles and T allocates from a bank at
most once every two cycles, so the buffer drains one notice in every two
cycles and never holds more than two.

Tag return.
Cycle 0 has a line's last beat in the fab_rdata register, in the middle of
the north band.
The tag crosses about 300 um of the north band to T with one register stage
(at most about 250 ps for a buffered M4 or M6 wire at SS), and is held in T's
input register in cycle 2.
The free map shows it in cycle 3 and T can allocate it in cycle 4, two cycles
inside the limit of six.

Tag loop.
The round trip in the requirements is a tag's whole loop, from its allocation
to the cycle in which it is allocatable again.
With 256 tags and one line every two cycles, the loop can last 512 cycles at
full bandwidth.
The unit's own share is the allocation to lp_data (at most three cycles
through the FIFO), pl_data to the SRAM write (four cycles), completion to pick
(about three cycles through the done or offer registers, plus waiting for the
scheduler), pick to the last beat on fab_rdata (seven cycles) and the tag return
(four cycles), about 21 cycles without waiting and planned at no more than 32.
The remote's turnaround is the rest of the 512 cycles.
The workload of the testbench runs at that limit.

Ordered head advance.
The head pointer selects one of 64 done flags and the incremented pointer is
written back in the same cycle.
A 64-to-1 mux and a 6-bit increment are about eight gate levels, well inside a
cycle, and the loop stays in one place beside the release mux.

Band width.
Partitions route only up to M6 and M7 runs vertically, so every long
east-west wire of the top runs in one of the two bands, on M4 (48 nm pitch)
and M6 (64 nm pitch).
At any point the north band carries one 256-bit release bus with its
requester, half and valid (284 wires), because the mux tree merges bank 0 into
bank 1 above bank 1 and bank 3 into bank 2 above bank 2, and about 130 other
wires (notices, release commands, offers, done notices, snoop holds and the
tag return).
The south band carries the receive bus with its tag, half, valid and search
(about 280 wires) east and west from the pins in the middle, and the sideband
to T (about 15 wires).

The first build had bands of 16.2 um, about 560 M4 and M6 tracks after the M6
straps.
On its placement the north band carried up to about 390 long nets at a point,
70% of the tracks, before the top's own logic took its share.
Global routing overflowed in the centre of both bands (468 gcells at commit
ef5375a), the beat buses went far round, and the top missed setup by
1,883.6 ps at sign-off (run record tru_top from placement to GDS).
A band that also holds logic should be at most about half full of long nets.
At 22.95 um (85 rows) a band has about 478 M4 and 358 M6 tracks, about 800
after the straps, and 390 long nets fill 49% of them.
This width is to be confirmed by a global route of the top with the present
partitions before the partitions are rebuilt in the new shape.

Partition and strip size.
The first estimate was 0.12 um2 a cell at 53% utilization.
The first synthesis fixed the outlines instead.
In the first build every partition was 86.4 um tall, a bank 110.7 um wide and
T 88.56 um wide, which put the placed cells and macros at about 53% of a core
1.08 um inside the die (52.2% in the bank's placement run).
To keep the 5:1 outline with the taller bands, the partitions become shorter
and wider at the same core areas.
At 78.84 um (292 rows) and with the same margin, the core is 76.68 um tall.
A bank then needs a core 119.24 um wide for its 9,143 um2, so it is 121.5 um
wide (2,250 sites).
T needed 94.92 um for its first 7,278 um2 and was 97.2 um wide.
Since its writeback table keeps the queue positions of each writeback, its
placed cells and register files grew to 4,124 um2, and T is now the widest die
that its area limit allows, 98.928 um (1,832 sites), with a core 0.54 um
inside the die (288 rows), which puts it at 54.2% at placement.
The strip has a margin of 1.08 um at each end, six channels of 8.1 um (west of
T, between the partitions and east of bank 3), T and four banks, so it is
635.688 um long.
It is 126.9 um tall (the margins, two bands and a partition), which gives
80,669 um2 and a ratio of 5.0 to 1.

At RTL freeze the die areas became the specification's limits (Targets), with
2% for rounding to rows and sites over what 53% at placement gives.
The outlines above are inside them (9,579 um2 for a bank, 7,799 um2 for T),
and the strip has about 3,330 um2 (4.0%) to spare.

Hold budget.
Stepping B keeps hold cells within 10% of cell area and may touch at most 3%
of the instances of a level, so A's hold cells must stay well under 10% of
cell area, and A must leave few endpoints that B's extra 5 ps of hold
uncertainty breaks.
We therefore budget hold cells as a count at each level, and the targets
script reports that count and its share of cell area, in A and after B's ECO.

- Every SRAM input needs about 50 ps of hold at each corner, and the SRAM pin
  edges leave room for about two buffers an input.
  Two BUFx2 (0.073 um2 each) on each of the 264 inputs of both 64x256 make
  1,056 cells in a bank, about 77 um2 or 4.4% of the bank's 1,756 um2 of cell
  area at commit 4aaa612, where five would make about 11%.
- A's hold repair keeps a margin of 15 ps, 10 ps over A's uncertainty, so an
  endpoint repaired in A keeps about 10 ps in B, less the difference between
  the flow's reading and sign-off's.
  The partitions signed off with +12.4 ps (tru_bank) and +11.8 ps (tru_tx) at
  FF.
- At the top (2,359 hold cells at commit ef5375a) the 5% derates on the whole
  clock insertion were most of the hold that the port inputs needed at FF, so
  the shorter insertion of the designed clock distribution is part of the
  budget.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - clk_core
     - 943 ps
     - west pin
   * - clk_cfg
     - 1886 ps
     - west pin, clk_core divided by two outside the block, rising edges
       aligned

clk_cfg is its own port and is timed with clk_core as a synchronous pair.
Configuration values cross to clk_core, and status crosses to clk_cfg, as
ordinary timed paths.
The partitions have only clk_core.

Clock distribution.
The top's clock is a distribution of our own, not the stock tree alone.
clk_core enters at the west pin and runs east along the north band as a trunk
of large clock buffers, on a wide, double-spaced routing rule.
The trunk has taps at equal delay to each partition's clock pin, on the
partition's north edge, and to a local tree for each band segment between two
channels.
No leaf net crosses a channel or joins the two bands.
Each local tree is as long as a partition's own tree, so the top's registers
and the partitions' registers see the same arrival.

In the first build the stock tree put the top's registers at a mean of 741 ps
at SS after the tree and 858 ps on the routed database (commit ef5375a), and
the partitions' own trees took 252 ps (tru_bank) and 255 ps (tru_tx) at SS.
The 5% derates act on the whole insertion at both ends of a port path, with
no common path to credit, so at that insertion they are most of the hold that
the port paths need and most of the spread at the port registers.
The insertion must come well below the first build's.
Equal-delay taps make every register as late as the farthest tap, bank 3's
clock pin about 560 um from the west pin.
The insertion aim is therefore set from a timing of the trunk alone on the
new floorplan, at SS and FF, and if the trunk takes more than about 250 ps
the partitions' trees are shortened.
The aim is to be filled in from that run, which has not been made yet.
Until then the plan holds only the first build's figures above and the aim to
come well below them.

rst_core_n and rst_cfg_n are asynchronous active-low inputs.
Each is deasserted through a two-flop synchronizer in the top, and all other
flops are reset synchronously.
Partitions get the synchronized core reset and register it once at their
edge.
test_mode bypasses the synchronizers.

The func mode has scan_en and test_mode at 0.
The shift mode has both at 1 and runs clk_core and clk_cfg at 100 MHz with the
same phase.
Every flop except the reset synchronizers is a scan flop.
Chains stay within one clock domain: four in T, four in each bank and four in
the top, 24 at the top's pins.

Floorplan
---------

The block is a 5:1 strip between the die-to-die adapter (south) and the
coherent mesh (north), 635.688 um by 126.9 um.
The partitions stand in one row, T at the west end and banks 0 to 3 eastward,
all 78.84 um tall, with channels of 8.1 um (the limit is 12 um).
A top-level band of 22.95 um runs along each long edge and carries the top's
long east-west buses.
The sizes are derived under Sizes and margins.

.. code-block:: text

    north pins: fab_req, fab_srsp (over T)   fab_rdata (centre)   fab_out (R3)
   +----------------------------------------------------------------------+
   | north band: order queue, release mux, tag return         snoop queue |
   +------+  +----------+  +----------+  +----------+  +----------+       |
   |  T   |  |    R0    |  |    R1    |  |    R2    |  |    R3    |       |
   +------+  +----------+  +----------+  +----------+  +----------+       |
   | south band: receive registers and broadcast, sideband to T           |
   +----------------------------------------------------------------------+
    south pins: lp_* (under T)                    pl_* (centre)
    west: axi_*, clk_core, clk_cfg, rst_*, scan_*

The receive pins and the release port sit between banks 1 and 2, so no bank's
centre is more than about 195 um from them.
The snoop queue and the fab_out pins sit at the east end of the north band,
over bank 3 and east of its rdata pins, where no release bus runs.
The north band over the centre channel is full with the last stage of the
release mux and the fab_rdata pins, and a snoop queue there had its read-mux
nets routed round the partitions.
The header bus from the receive registers to the queue (176 wires) is then the
one long route that the queue adds, and it runs from one register to the next
in a cycle.
In T the two regfiles stand against the west edge with their pins facing
east, and the packer and output FIFO sit by the south edge, above the lp_*
pins.
In each bank the two 64x256 SRAMs face each other across a central logic
column, with write data entering from the south and release data leaving
north.
Their pins lie on one edge in M4 with rd_out lowest, so the eastern macro is
placed MX and the western one R180, which puts rd_out at the north end of both.
Their pin edges keep room for about two hold buffers an input (Hold budget).

Power
-----

Partitions have M1 and M2 rails, M5 and M6 straps, and supply pins on M6.
The top adds M7 straps over the whole strip, landing on the partitions' M6
pins, and M6 straps in the bands.
The drops of the levels add, so the 3% limit on static IR drop is shared as
1.0% in each partition and 2.0% at the top.
The top's drop is judged with the chip grid's feed points on the M7 straps,
not with every strap as a source, since a grid fed from every strap shows
little of its drop.
Each SRAM instance adds its power from the requirements: 3 mW for a 64x256,
0.5 mW for the 64x28 and 1.5 mW for each regfile.

Memories
--------

Every SRAM is used through a wrapper (tru_sram_64x256, tru_sram_64x28,
tru_rf_128x64, tru_rf_64x64).
The kit ships no usable simulation model of these macros, so the project has
its own behavioural models.
The fakeram7 macros are single-port.
The fakeregfiles have one write and one read port, both on clk_core.
Their Liberty views are typical-only, so timing through them is derated by 10%
and figures that rest on them are estimates.
Clock gates use a wrapper around the kit's ICG cell with a test enable, and
synchronizers a wrapper of two flops.

Verification
------------

The interface specification and a Python reference model come before the
RTL.
Two Murphi models check the protocol: one of the messages and one of the
release pipeline, cycle by cycle (Protocol models).
The self-checking top-level testbench is written from the interface
specification by an author other than the RTL's.
The partitions are tested where they stand, inside the top.
Its sustained workload runs the remote at the longest round trip that still
gives full bandwidth and reports rx_flits_per_kcycle, tx_flits_per_kcycle and
lines_per_kcycle over its measurement window.
