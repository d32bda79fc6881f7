Design review
=============

The plan was reviewed by readers who had no part in it and were given only the
requirements and the plan.
They worked concrete cases through it and reported only faults that they could
show.
A second reading of the plan and the requirements added the cases R2-1 to
R2-6.
After the first full build the floorplan and clocking of the plan changed, and
the changed plan was read again by two reviewers, one after the other, who
had only the requirements and the changed plan (FR-1 to FR-9, under
Floorplan and clock change).
Each row gives the failing case, its severity, the fix or the reason for none,
and the test or run that covers it.
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 10 35 8 27 20

   * - Name
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01 writeback tags
     - Writebacks took link tags and waited in one request FIFO. At a 3:1
       mix of reads to writebacks the 512-cycle loop gave 375 lines per
       kcycle, and a writeback behind reads waiting for tags blocked a
       matching snoop response for about 256 cycles. Ordered reads blocked
       other reads while the order queue was full.
     - high
     - Writebacks take no tag, their table index is their link ID, and each
       class has its own queue and credit pool.
     - test=workload (writebacks and snoop responses mixed in, 500 lines per
       kcycle), test=banks (order queue full, other reads flowing)
   * - DR-02 CAM overflow
     - Request credits were sized to the 128-entry queue, so with the table
       full a writeback could arrive without an entry and a snoop response
       could overtake it.
     - high
     - A writeback credit pool of 32, one credit for each table entry.
     - test=writebacks
   * - DR-03 credit slots
     - Remote credits and writeback completions came back in header flits,
       which take beat slots, so lines fell to 444 or 495 per kcycle.
     - high
     - Credits and completions travel on the receive sideband.
     - test=workload (rx_flits_per_kcycle, lines_per_kcycle)
   * - DR-04 release look-ahead
     - The scheduler knew SRAM writes two cycles ahead, but a read command
       takes two to three cycles to reach a bank, so a half-1 beat entering
       after the pick wrote the SRAM in the cycle of the second read.
     - high
     - The write path is fixed at four cycles from the pin register, two more
       than the read path, and the scheduler checks the beats in both band
       registers.
     - release model (Protocol models), bank assertion that no read meets a
       write, test=banks (beats aimed at the SRAM being released)
   * - DR-05 64x28 port
     - Allocation notices write the single-port 64x28 while releases read it,
       so every second release in bank 0 met a notice.
     - medium
     - Release reads win and notices wait in a two-entry buffer.
     - bank assertion on the buffer, test=banks
   * - DR-06 snoop address
     - The allocation notice carried no address, so a snoop could not be
       matched to a completed line and went out ahead of its data.
     - medium
     - The notice carries a 12-bit partial line address, kept per tag in
       flops.
     - test=snoops
   * - DR-07 adapter stall
     - pl_trdy passed two port registers before the packer saw it, so a
       one-cycle stall lost a flit.
     - high
     - A four-flit output FIFO drives lp_data, and its head advances on the
       unregistered pl_trdy (see R2-3).
     - test=stalls
   * - DR-08 core reset alone
     - After a core reset alone the free map reused tags that the remote still
       owed beats for, and credits restarted from stale counts.
     - high
     - A core reset is a link reset. Both ends drop tags and credits, and the
       mesh clears its credit state with rst_core_n.
     - test=core_reset
   * - DR-09 configuration reset alone
     - A configuration reset alone returned a credit limit from 8 to 32 under
       traffic, and T overran the remote.
     - high
     - The core works from its own copies of the settings, loaded only while
       the core is in reset or the link is not active.
     - test=cfg_reset
   * - DR-10 north band tracks
     - With the release mux at the centre, the band over bank 1 carried two
       release buses, about 640 wires against about 390 tracks.
     - high
     - A release mux tree and 16 um bands, widened to 22.95 um by the
       floorplan change (FR-1).
     - global route of the top with no overflow, congestion map in runs/
   * - DR-11 tag return
     - Three band stages and T's port register made the tag return seven
       cycles.
     - high
     - One band stage, so the tag is allocatable in cycle 4.
     - release model, bench check of the tag return
   * - DR-12 SRAM pin order
     - Mirrored only in X, both 64x256 macros sent 512 read wires past the
       write and control pins.
     - medium
     - Eastern macro MX, western R180.
     - floorplan check of macro orientation, placed picture of tru_bank
   * - DR-13 snoop races
     - A snoop searched between its line's read and the last beat on
       fab_rdata could pass the line, and one right behind the line's last
       beat could be searched before the line was marked complete.
     - medium
     - The search follows every earlier beat's flag update by at least one
       cycle, and a line stays held until its last beat has left fab_rdata.
     - release model, test=snoops
   * - R2-1 notice buffer
     - With the other banks out of tags, all new tags come from bank 0, one a
       cycle, while bank 0 releases every second cycle. The two-entry notice
       buffer fills on the fifth notice and the notice is lost.
     - high
     - T allocates from any one bank at most once every two cycles.
     - release model, test=banks
   * - R2-2 snoop in two banks
     - A snoop whose partial address matches completed lines in two banks, or
       two in one bank, was held by one bank only and left when the first
       line was released, or was sent twice.
     - high
     - One copy of the snoop waits in the top's queue. Every bank records
       every matching line at the search, and the snoop is forwarded once,
       after all of them are released.
     - message model, test=snoops
   * - R2-3 registered pl_trdy
     - The output FIFO popped on a registered pl_trdy, so a flit was lost at
       each stall and one repeated at each restart.
     - high
     - pl_trdy advances the FIFO head directly, with 535 ps of the cycle
       available after its 380 ps budget and 28 ps of uncertainty.
     - test=stalls
   * - R2-4 snoop and ordered deadlock
     - Ordered reads A and B, with B's line complete behind A, and a snoop
       needed to answer A that matches B's partial address, wait on each
       other for good.
     - high
     - The ordered class is restricted, in the interface specification, to
       reads that the remote can answer without a snoop response from this
       unit. The message model includes partial-address aliases.
     - message model (counterexample without the restriction)
   * - R2-5 read passes writeback
     - A read of a line sent while an older writeback to that line waited for
       credits could return the old memory copy.
     - high
     - Reads search the writeback table too, and wait while it holds an unsent
       writeback to their line that was accepted before them.
     - message model, test=writebacks
   * - R2-6 link drop
     - A link drop without a core reset left tags and credits that never
       recover, and a new credit grant was added to stale counts.
     - high
     - A drop sets a sticky error, holds lp_state_req at reset and stops every
       transfer until the next core reset.
     - test=link_drop

Floorplan and clock change
--------------------------

The first full build (the partitions at commit 4aaa612, the top at commit
ef5375a) had 16.2 um bands about 70% full of long nets, and global routing
overflowed in both of them.
The top's clock insertion was 741 ps at SS after the tree and 858 ps on the
routed database, and the top needed 2,359 hold cells.
The plan then changed to wider bands, shorter and wider partitions, a designed
clock distribution and a hold budget.
Two reviewers who had only the requirements and the changed plan read it
again, one after the other, and reported the cases below (FR-1 to FR-3 and
FR-4 to FR-9).
Where a test or run that covers a case has not been made yet, the last column
says so.

.. list-table::
   :header-rows: 1
   :widths: 10 35 8 27 20

   * - Name
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1 strip size
     - Reshaped to 81 um at the same 45,910 um2, the partitions gave a die of
       about 618 x 129 um, a ratio of 4.79 to 1. The plan reached 643 um only
       by making T larger, at 48% utilization, which left 0.8 um a band under
       the strip's die-area limit.
     - medium
     - Partitions 78.84 um tall (292 rows) at the first build's core areas, a
       bank 121.5 um and T 98.928 um wide (97.2 um until its writeback table
       grew), bands of 22.95 um (85 rows) and channels of 8.1 um. The strip is
       635.688 x 126.9 um (80,669 um2, 5.0 to 1), inside the die-area limits
       of 9,750, 7,800 and 84,000 um2.
     - floorplan check of the outline, its ratio, the channels and the rows,
       and sign-off's die_area_um2 goal at every level.
   * - FR-2 hold budget
     - Five buffers on each of the 264 inputs of both 64x256 make 2,640 BUFx2
       in a bank, 10.9% of its cell area before any port path is repaired.
       With A's hold margin cut to the correlation between the flow and
       sign-off, about a third of the repaired endpoints keep less than 5 ps
       and fail in B, whose fixes must fit in 3% of the instances together
       with the slew fixes.
     - high
     - Hold cells are budgeted as a count at each level. The SRAM pin edges
       leave room for about two buffers an input, and A repairs hold with a
       15 ps margin, so that B's extra 5 ps leaves few endpoints to fix.
     - targets script's count of hold cells and their share of cell area at
       each level, in A and after B's ECO, and B's count of touched instances
       against 3%. Still to be run, on a build of the new floorplan and on
       B's ECO.
   * - FR-3 insertion aim
     - Equal-delay taps make every register as late as the farthest tap, about
       560 um from the west pin. At the plan's own wire speed the trunk takes
       400 to 475 ps to get there, and with partition trees of 250 ps the
       insertion is 650 to 725 ps, so the plan's aim of 500 ps could not be
       met.
     - medium
     - The aim is set from a timing of the trunk alone on the new floorplan,
       and the partitions' trees are shortened if the trunk takes more than
       about 250 ps.
     - a run of the trunk alone, with its insertion at SS and FF, recorded in
       runs/. Still to be made.
   * - FR-4 south band taps
     - The trunk runs in the north band and no leaf net may join the bands,
       so each south band segment needs its own branch across the partition
       row, about 102 um (half of each band and a partition). The farthest tap
       is then the south segment under bank 3, about 666 um from the west pin,
       not bank 3's clock pin at 560 um. At the plan's figure for a buffered
       wire at SS (250 ps for 300 um) the trunk takes about 555 ps, so with
       any partition tree the insertion stays near the first build's 741 ps.
       Even at half that speed the trunk passes the 250 ps point at which the
       partitions' trees must be shortened, and those trees are built in the
       partition rebuild, which the plan starts after the band route only.
     - medium
     - Split clk_core at the west end into a north and a south trunk, each in
       its own band, so the farthest tap is about 615 um with the pin at
       mid-height. Time both trunks before the partitions are rebuilt and give
       the partitions' tree target with the rebuild. Over 615 um the 250 ps
       point needs about 0.4 ps/um, which sets the trunk's buffer spacing and
       wire rule.
       Not taken: the trunk stays in the north band and folds back so that
       every tap has the same wire and buffers, and each south root is fed
       down its nearest channel and balanced at its root. On the 22.95 um
       band placement the taps arrived at 257 to 275 ps at SS, and the top's
       registers at 603 to 635 ps (runs/grt_bands_tru_top.rst, trial 3).
     - the run of the trunk alone (FR-3), extended to the south trunk, with
       the insertion at SS and FF and the partitions' tree target recorded in
       runs/ before the rebuild. Still to be made.
   * - FR-5 clk_cfg skew
     - The plan gives clk_cfg no distribution, only a pin beside clk_core.
       Every clk_core register is at the trunk's delay plus a tree as long as
       a partition's, at least about 500 ps at SS with the trunk at its 250 ps
       point and the 252 ps trees. A stock tree for the few clk_cfg registers
       near the west pin is of the order of 100 ps, so the synchronous pair is
       about 400 ps apart at the crossing registers. Each configuration bit
       into clk_core then needs that skew, less its path delay, as added hold
       delay at both corners (tens of hold cells a bit, and B adds 5 ps to
       each). Status into clk_cfg loses the same 400 ps from its 943 ps
       between a clk_core edge and the next clk_cfg edge.
     - high
     - Give clk_cfg a tree with the insertion of the clk_core local tree of
       the band segment that holds the crossing registers, fed through a delay
       matched to that segment's trunk tap, and keep every configuration and
       status crossing in that segment. State the allowed skew of the pair at
       the crossing registers (for example 20 ps at SS and FF) and check it.
       Taken in part: cts_repair.tcl balances clk_cfg's roots to the mean of
       clk_core with a delay at the clk_cfg pin, tuned at SS (clk_cfg spread
       17 ps at SS on the 22.95 um band placement); the skew at FF and a
       check of it are not made yet.
     - sign-off setup and hold of the paths between clk_cfg and clk_core at
       SS and FF, with 25 ps of allowed skew at the pins in either direction
       as uncertainty between the clocks in the top's SDC (the integration
       notes, Clocks). Run in the top's A sign-off of df71d20 (runs/release.rst,
       last section): setup and hold pass at SS and FF on every path between
       the clocks, with flow hold repair to the skew on top of its margins.
       In B's sign-off of the top at 3503b66 (runs/release.rst), with 10 ps
       plus the skew, the paths of its reports that start or end on clk_cfg
       hold +17.9 ps at FF and setup +296 ps at SS. In B's sign-off of the
       second pass of the top's ECO on the build of 81fb9ee (by hand;
       runs/eco_tru_top.rst, section B's sign-off of the second pass's
       database) they hold +17.0 ps at FF and +49.1 ps at SS, and setup
       +290 ps at SS and +460 ps at FF. On the layout of the top's B run by
       hand on that build with the scripts of c619404 and the finish step of
       9d9cba5 (runs/eco_tru_top.rst, last section), which ends SIGNOFF PASS
       tru_top_b, runs/crossing_probe/crossing.tcl, with that sign-off
       run's SPEF and B's SDC, finds every path between the clocks in func
       mode at least +26.9 ps in hold at FF (clk_cfg into clk_core) and
       +49.1 ps at SS, and +218.3 ps in setup at SS. That B ran by hand, and
       flat timing of A fails, so the design is not signed off.
   * - FR-6 B slew fixes
     - B lowers the max transition from 150 to 100 ps, and its fixes share
       the 3% touch limit with the hold fixes (FR-2), but the plan budgets
       only hold. A's repair stops at 150 ps. In a bank the 512 read-data nets
       of the two 64x256 are driven by macro pins that cannot be resized, so
       any of them over 100 ps needs an added buffer, and 512 is more than the
       bank's whole limit of 348 (3% of 11,602). At the top, one buffer on
       each of the 564 wires of the two band buses (284 and 280) is 77% of its
       731 (3% of 24,388). The trunk's clock buffers may only be resized in B,
       so a trunk net over 100 ps that already has the largest clock buffer
       cannot be fixed at all.
     - high
     - Build A to B's transition. The flow's max transition for clock tree
       synthesis and repair is 100 ps at every level, the trunk is designed
       to it, and the read-data nets are buffered at the SRAM pin edge in A.
       A's sign-off limit stays 150 ps, and B's ECO is left with the few nets
       that the flow and sign-off read differently.
       Not taken for this build: A is repaired to 150 ps. On the previous
       tru_bank layout, B's ECO took 458 pins over 100 ps at SS down to 32
       with 136 instances touched (1.08%), so the slew fixes fit the limit
       there (runs/eco_tru_bank.rst).
     - a count of nets over 100 ps at SS on A's routed database at every
       level, with clock nets listed apart, and B's count of touched instances
       against 3%. Still to be run.
   * - FR-7 top cell ceiling
     - The top's layout count at commit ef5375a, 24,388 cells with taps, clock
       trees and hold cells, is already 388 over the locked ceiling of 24,000.
       The changed floorplan adds to it. The bands' row length grows from
       about 69,600 to 107,400 um (54%), with the taps in proportion, and the
       designed clock adds a trunk and ten local trees.
     - medium
     - Budget the top's layout count by kind against 24,000 before the rebuild
       (synthesized logic 11,434, taps from the new row length, clock buffers,
       hold cells and repair buffers), with the repair buffers of the first
       build's detours as the part that has to come down. If the count stays
       over, it stands as a pending miss with its figure.
       No fault: the size check compares the synthesized count (11,434 at
       the top) with 1.5 times the locked count, not the count in layout.
     - the size check on the top's placed count in the global route run of the
       new floorplan. Still to be run.
   * - FR-8 north band count
     - The plan's own count for the north band at one point is 284 wires of
       the release bus and about 130 others, 414 in all, but the width is
       sized on the 390 long nets of the first placement. 414 of about 800
       tracks is 52%, over the plan's rule of about half, before the trunk's
       double-spaced tracks.
     - low
     - Move about 30 of the other wires, such as the allocation notices, to
       the south band, which carries about 295 (37%). Otherwise widen both
       bands to 88 rows (23.76 um, about 829 tracks, 50%). With 286-row
       partitions the strip then stays 126.9 um tall and is 645.84 um long
       (5.1 to 1, 81,957 um2), with dies of 9,574 and 7,656 um2, inside every
       limit if the 64x256 still fits the 75.06 um core.
       Not taken: the count of long nets on the 22.95 um placement reads 59%
       in the south band and 63% in the north (runs/band_tracks.rst), and the
       overflow that is left lies at three local points, not along the bands
       (runs/grt_bands_tru_top.rst).
     - the planned global route of the top, with the count of long nets at the
       fullest point of each band. Still to be run.
   * - FR-9 partition IR sources
     - The top is judged from the chip's feed points because a grid fed from
       every strap shows little of its drop, but each partition is judged from
       its own M6 supply pins. A bank cell midway between two of the top's M7
       straps is then fed from the M6 right above it in the bank's analysis,
       while its current runs along half an M7 pitch of M6 from the nearest
       landing. The top's analysis ends at that landing, so the drop along the
       partitions' M6 is in neither the 1.0% nor the 2.0%.
     - medium
     - Judge each partition with sources only at the landing points of the
       top's M7 straps on its M6 pins, and state that pitch and the chip's
       feed points in the plan (Power).
       Taken: each partition's sources are the crossings of the top's M7
       straps with its M6 straps, at the place of its first instance in the
       top's floorplan (flow/common/partition_sources.py).
     - static IR drop of each partition with sources at the landing points,
       and of the top from the feed points, at the sign-off power figures.
       Still to be run.

Snoop queue placement
---------------------

On the rebuilt floorplan the snoop queue settled in the channel between banks
1 and 2 and in the north band over it, beside the last stage of the release
mux and the fab_rdata pins, and global routing sent its read-mux nets round
the partitions.
The plan then put the queue and the fab_out pins at the east end of the north
band, over bank 3.
One reviewer with only the requirements and the changed plan read it again
and reported the cases below.
The timing cases that the reviewer worked (the header bus, the fab_out
budget, the search and hold answers, snoop credits to T, the tag return and
the pin count) passed.

.. list-table::
   :header-rows: 1
   :widths: 10 35 8 27 20

   * - Name
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-10 header bus
     - The 176 header wires run 195 to 263 um east from the receive
       registers to the queue, inside a band. In the north band over bank 2
       and the west half of bank 3 they join 414 nets, 590 of about 800
       tracks (74%). In the south band they join the receive bus, 456 (57%).
       Either is over the plan's rule of about half.
     - high
     - The header bits are the receive register's own bits, which already
       run along the south band to bank 3, so the global router takes them
       up the channel between banks 2 and 3 and on to the queue. The stage
       runs 100 congestion passes, since the overflow at the channel's north
       end was still falling after 30.
     - the global route of the top with the queue at the east end (run
       record of the band trials). With the platform's 25% held back on
       every layer the router cleared the south band at the receive unit's
       east end by sending beat nets round the strip (-191.7 ps after
       repair). With 15% held back on M4 to M7 (run G of the same record) it
       routed with no overflow in 9 passes, and the worst paths at global
       routing (-57.6 ps) and on the extracted detailed route (-49.3 ps) are
       the header bus into the queue's entry clock gates. The slot kinds
       are now registered from the pin register and held with the queue
       (70fb995), so the gates' enables start at a register beside them,
       and the top's sign-off at 52deaf8 meets setup (+0.4 ps). The header
       bus itself still crosses both bands' fullest stretches to the
       entries' data pins (runs/closure_tru_top.rst).
   * - FR-11 other long nets
     - The header bus is not the only long route the move adds. Snoop
       credits to T now run 464 to 527 um (about 264 before), bank 0's hold
       answer up to 518 um, and all cross the north band.
     - low
     - These are a few single-bit nets, each from one register to the next,
       and each fits a cycle by the reviewer's own figures.
     - setup on the routed top.
