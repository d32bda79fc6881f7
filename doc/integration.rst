Manakin-TRU integration notes
=============================

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one
die-to-die coherent link, built for ASAP7 with clk_core at 943 ps.
It is a 5:1 strip, 633.96 x 126.9 um at commit 7725abc, that stands between
the die-to-die adapter (south edge) and the coherent mesh (north edge), with
AXI4-Lite, clocks, resets and scan on the west edge.
Inside it are one tru_tx, four tru_bank and the logic of the top, 14 SRAM
macros in all.
What each port means, cycle by cycle, is in the interface specification
(*Manakin-TRU interface*), and these notes do not repeat it.

Stepping A is signed off at every level.
Both partitions and the top end SIGNOFF PASS, the top at 7725abc and again, with the bank clock stage, at 58f87ef.
In stepping B both partitions end SIGNOFF PASS. The top's B ECO completed on
the release build's top, and its B sign-off fails on two routing markers and
one DRC marker, each between a signal wire and a clock wire, and on 22 pins
over the 100 ps transition limit, so the top's B views are not signed off
(run record *tru_top stepping B*, last section).
One ``make signoff`` from an empty build folder at 58f87ef (run record
*Release build from an empty build folder*, last section) signed off A at
every level and B of both partitions, and our checks passed on its finals.
Release 1.0 is that state, with the top's B not signed off.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Level
     - Folder
     - Commit
     - Verdict
     - Setup at SS
     - Hold at FF
   * - tru_bank, A
     - build/signoff/tru_bank
     - d759bd7, signed again at 1f137a7 with the feed points of the top's grid
     - SIGNOFF PASS
     - +104.2 ps
     - +7.4 ps
   * - tru_tx, A
     - build/signoff/tru_tx
     - d759bd7, signed again at 1f137a7
     - SIGNOFF PASS
     - +122.9 ps
     - +9.0 ps
   * - tru_top, A
     - build/signoff/tru_top
     - 58f87ef (release build); 7725abc before the bank clock stage
     - SIGNOFF PASS, 29 checks
     - +20.7 ps (+8.7 ps at 7725abc)
     - +3.8 ps
   * - tru_bank, B
     - build/signoff/tru_bank_b
     - d759bd7, signed again at 1f137a7
     - SIGNOFF PASS, 29 checks
     - +97.1 ps
     - +3.6 ps
   * - tru_tx, B
     - build/signoff/tru_tx_b
     - d759bd7, signed again at 1f137a7
     - SIGNOFF PASS, 29 checks
     - +123.3 ps
     - +3.5 ps
   * - tru_top, B
     - build/signoff/tru_top_b
     - 58f87ef (release build), scripts of 5d87ac3
     - SIGNOFF FAIL, 27 checks passed; routing, DRC and electrical fail
     - +5.8 ps
     - +3.1 ps

The B runs time hold with B's 10 ps of uncertainty.
The top's runs at 7725abc and 58f87ef also read 34.5 ps of clock slew at TT, no pin over
the 150 ps transition limit, no DRC marker on the 167 of the die's 832 windows
judged, and a passing LVS (the metal traced to the cells' pins, since the kit
has no LVS deck).
Its record is the last section of the run record *Top closure after the
first sign-off in the new shape*.
The partitions' runs are recorded in the last sections of *tru_bank stepping
B, first ECO trial* and *tru_tx stepping B, first ECO trial*.
Our checks beside sign-off (flat timing, targets, scan chains and scan shift)
ran on the final netlists of the release build at 58f87ef and all passed
(run record *Release build from an empty build folder*, last section).
Flat timing, which had missed setup by 8.8 ps at SS on 7725abc's finals,
passes there at SS and FF in both modes (setup +3.5 ps at SS, hold +3.8 ps
at FF), since the top's final stage now makes the clock later at u_bank0 and
u_bank3 by five buffers one flavor slower (run record *Flat timing probe*,
last section).

Pins
----

Every port is registered next to its pin, except pl_trdy, which advances the
transmit register in the same cycle (*Manakin-TRU interface*, first
section).
The north and south pins are on M5 and the west pins on M4.
The positions were read on the placed database of 29a7961, and the pin script
has not changed since (x from the west edge of the 633.96 um strip).

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - In
     - Out
     - Position
   * - north
     - Fabric inbound
     - fab_req_*, fab_srsp_*
     - 130
     - 4
     - over T, x = 15.9 to 83.3 um
   * - north
     - Fabric outbound, read data
     - fab_rdata*
     - 1
     - 284
     - centre, x = 354.7 to 384.6 um, over the last stage of the release mux
   * - north
     - Fabric outbound, snoops
     - fab_out_*
     - 1
     - 65
     - over bank 3, x = 594.9 to 601.2 um, beside the snoop queue
   * - south
     - Link transmit
     - lp_valid, lp_data, pl_trdy
     - 1
     - 257
     - under T, x = 74.9 to 106.4 um
   * - south
     - Link receive
     - pl_valid, pl_data, pl_beat, pl_tag, pl_half, pl_crd_*, pl_wbc_*
     - 279
     - 0
     - centre, x = 309.7 to 417.7 um
   * - south
     - Link state
     - lp_state_req, pl_state_sts
     - 4
     - 4
     - centre, among the receive pins
   * - west
     - Configuration
     - axi_*
     - 65
     - 41
     - along the edge
   * - west
     - Clocks and resets
     - clk_core, clk_cfg, rst_core_n, rst_cfg_n
     - 4
     - 0
     - along the edge
   * - west
     - Test
     - scan_en, test_mode, scan_in[23:0], scan_out[23:0]
     - 26
     - 24
     - along the edge
   * - all
     -
     -
     - 511
     - 679
     - 1,190 pins: 485 north, 545 south, 160 west

The signals are specified under Fabric inbound, Fabric outbound, Link
transmit, Link receive, Link state, Configuration and Test of the interface
specification.
By that specification 25 outputs are constant (fab_out_hdr[61:44] and
[35:34], lp_state_req[3:1], axi_bresp[0], axi_rresp[0]) and 31 inputs are
never read (axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:8],
axi_wstrb[3:1]).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Ports on it
   * - clk_core
     - 943 ps (1.06 GHz)
     - west pin
     - the link and fabric ports
   * - clk_cfg
     - 1886 ps
     - west pin, clk_core divided by two outside the block
     - axi_*

The two clocks are timed as one synchronous pair, with no clock groups.
The configuration copies (clk_cfg to clk_core) and the status (clk_core to
clk_cfg) cross as ordinary timed paths.
The SDC (flow/tru_top/tru_top.sdc) defines each clock at its pin with
rising edges at time zero and the same uncertainty (setup 28 ps, hold 5 ps in
A and 10 ps in B).
Paths between the two clocks take 25 ps more uncertainty for setup and for
hold, in both directions, which is the skew allowed between the pins.
The chip must therefore provide the following:

- clk_cfg at half the frequency of clk_core, with each rising edge of clk_cfg
  on a rising edge of clk_core at the block's pins.
- Each rising edge of clk_cfg within 25 ps of its clk_core edge at the pins,
  earlier or later, beside the jitter that the uncertainty covers.
- In shift mode, both clocks at 100 MHz with the same phase, within the same
  25 ps.

Inside the block, the clock tree step delays clk_cfg until it is as late
against clk_core at SS as it is early at FF, and hold repair on the clk_cfg to
clk_core paths works to 90 ps of uncertainty at global routing, in the flow
only.
The top's sign-off times the paths between the clocks with the 25 ps of
allowed skew at SS and FF.
In the build of df71d20 every such path passes at SS and FF in A
(runs/release.rst, last section); stepping B, which adds the skew to 10 ps,
had not been signed off on that build.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pins, and the chip's clock tree has to allow for the
insertion delay inside the block.
The last recorded mean arrivals of clk_core are 592.9 ps at SS and 397.6 ps at
FF on the extracted routes of 901e38a, and 410.0 ps at FF on the routes of
52deaf8.
7725abc was built on 52deaf8's placement and clock tree, with buffers added at
far clock pins, and its mean arrivals are not recorded.
Its clock skew is 61.7 ps at SS.
The hand-off SDC names the register pin nearest the mean arrival at each
corner (see Views handed over), so it carries the arrival of the layout it was
written from.

Resets
------

rst_core_n and rst_cfg_n are asynchronous active-low inputs.
Each is deasserted inside through a two-flop synchronizer, and test_mode takes
both around their synchronizers.
Both must be asserted together at power-up.
After that, either can be asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
     - First cycle after it
   * - rst_core_n
     - A link reset. lp_state_req is 0 during the reset and until the core's
       copy of CTRL.LINK_EN is 1. Both ends drop their tags and credits,
       requests and lines held in the unit are lost, and the unit holds no
       fab_out or fab_rdata credit. INFO, STATUS, ERRORS and the counters
       return to their reset values. When the link next becomes active, the
       unit grants the mesh its initial fabric credits, one a cycle on each
       credit output, and the remote grants its link credits on pl_crd_*.
     - The fourth rising edge of clk_core after deassertion is the last one
       in reset, and every core input is sampled from the fifth.
   * - rst_cfg_n
     - The AXI4-Lite ready outputs are held low, and CTRL, TAG_LIMIT and the
       credit limits return to their reset values. Traffic goes on unchanged
       with the core's copies, which are loaded from the registers only while
       the core is in reset or the link is not active.
     - The second rising edge of clk_cfg after deassertion is the last one in
       reset, and the AXI4-Lite inputs are sampled from the third.

These behaviours are specified in Clocks and resets and in Link state of the
interface specification.
The chip must do the following around them:

- The mesh must clear its fab_* credit state while rst_core_n is asserted.
  After a core reset it holds no fab_req or fab_srsp credit, and it grants
  fab_out and fab_rdata credits again from zero, up to 31 of each.
- The remote die must drop its tags and credits when lp_state_req requests
  reset.
- CTRL resets to 0xF, so LINK_EN is 1 and the unit requests an active link as
  soon as a core reset ends. Software that wants the link held down after a
  core reset must clear LINK_EN before that reset ends, which at power-up
  means releasing rst_cfg_n first.
- A clk_cfg reset alone does not bring the reset values into the core. They
  take effect at the next core reset or while the link is down.

The testbench resets each domain alone in mid-traffic and accesses the ports
in the first cycle after the reset (test=core_reset and test=cfg_reset).
Both are in the bench of the top's sign-off run at 7725abc, together with
test=link_drop, and that run passed.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk_core 943 ps, clk_cfg 1886 ps
   * - shift
     - 1
     - 1
     - both 100 MHz, in phase

Every flop is a scan flop except six on the reset path, which are the four
flops of the two reset synchronizers and the two fan-out flops of the core
reset (read in the top's RTL).
The 24 chains are reached only from the top's pins, and each stays within one
clock domain.
The kit's scan flops pass data on from their inverted output, so a chain can
deliver its data inverted.
The scan chain report of the release build gives each chain's polarity.
In each bank chain 0 delivers its data as shifted in and chains 1 to 3
inverted, every tru_tx chain inverts, and the top's own four chains deliver
their data as shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Clock
     - Flops per chain
     - Run
   * - scan_in/scan_out[3:0]
     - tru_tx
     - clk_core
     - 1,099 each
     - release build
   * - [4b+7:4b+4] for bank b
     - tru_bank b
     - clk_core
     - 546, 547, 547, 547
     - release build
   * - [23:20]
     - top
     - three on clk_core, one on clk_cfg
     - 106 on scan_in[20] (clk_cfg), 1,146 on each of [23:21]; the longest
       has 2,666 um of wire
     - release build

The lengths are from the scan chain report on the final netlists and DEFs of
the release build. The scan shift simulation passed through all 24 chains of
the top there (2,356 shifts), and the longest chain takes 1,146 shift cycles
(11.46 us at 100 MHz).

Port budgets and environment
----------------------------

Each budget is the time taken outside the block, counted from the mean clock
arrival at the block's registers.
An input must arrive no later than its budget after that arrival, and an
output must be captured outside within its budget.
The minimum delays are 0, so no input may change earlier than that mean
arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - lp_*, pl_* (adapter)
     - clk_core
     - 380 ps
     - 3 ns
   * - fab_* (fabric)
     - clk_core
     - 470 ps
     - 3 ns
   * - axi_* (AXI4-Lite)
     - clk_cfg
     - 850 ps
     - 3 ns
   * - scan_in, scan_out, scan_en, test_mode
     - clk_core
     - 200 ps, with scan_en and test_mode constant
     - 3 ns
   * - rst_core_n, rst_cfg_n
     - own clock
     - one period to the synchronizer, no hold check
     - 3 ns, timed as ports

pl_trdy has the adapter's 380 ps, although it is used in the same cycle.
Each input is driven by a BUFx2_ASAP7_75t_R (its Y pin), and each output
drives 4 fF, both in the SDC and in sign-off.
A chip-level net with a weaker driver or a larger load needs a buffer beside
the pin, or the block has to be timed again with it.
Max transition is 150 ps in stepping A and 100 ps in B.

Sign-off holds the port registers within 47.15 ps (5% of the period) of the
mean arrival.
They stand within 27.0 ps in the top's run at 7725abc, and within 17.8 ps
(tru_bank) and 14.2 ps (tru_tx) in the partitions' runs at d759bd7
(*Manakin-TRU*, Targets and results).
Flat timing across the three levels on the finals of 58f87ef passes the port
registers of all levels (2,948 at SS within -19.7 to +41.4 ps of their mean).

Power and IR drop
-----------------

The levels' drops add, so the specification's 3% of static IR drop is shared
as 1.0% in each partition and 2.0% at the top.
The top is judged with the chip grid's real feed points, not with all its
straps as sources.
We assume bumps on a 50 um lattice for each rail, with VSS offset from VDD by
25 um in both directions.
A bump's pad covers the M7 straps of its rail within 8 um of its centre, and
each such strap is fed at the bump's height.
With the top's M7 straps 0.544 um wide every 3.6 um, that gives 116 VDD and
165 VSS feed points.
Each partition is fed where the top's M7 straps pass over the partition's M6
straps, taken where its first instance (u_tx, u_bank0) stands in the top's
floorplan.
A chip grid with other bumps needs the top's sign-off run again.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Worst drop
     - Run
   * - tru_bank
     - 1.0%
     - 0.74%
     - build/signoff/tru_bank, 1f137a7
   * - tru_tx
     - 1.0%
     - 0.53%
     - build/signoff/tru_tx, 1f137a7
   * - tru_top
     - 2.0%
     - 1.79% on VDD (12.5 mV, worst inside u_tx), 1.52% on VSS
     - build/signoff/tru_top, 7725abc

Added to the drop of each partition, the top's gives 2.32% with tru_tx and
2.54% with tru_bank, against the 3% in all (targets script on 7725abc's
finals).

Sign-off takes power on the activity of the testbench's sustained workload
(test=workload) at the signed-off period.
In the same runs the workload carried 1000 received and 1000 sent flits and
500 released lines per 1000 cycles.
The SRAMs count with the specification's figures (3 mW per 64x256, 0.5 mW per
64x28, 1.5 mW per register file), and their Liberty is typical-only, so the
power figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - tru_bank, each
     - 20.65 mW
     - build/signoff/tru_bank, d759bd7
   * - tru_tx
     - 26.91 mW
     - build/signoff/tru_tx, d759bd7
   * - tru_top, whole block
     - 129.0 mW
     - build/signoff/tru_top, 7725abc

Of the top's 129.0 mW, 109.5 mW lies in the five partition instances, which is
four times tru_bank's figure plus tru_tx's, and the logic of the top takes
the rest.
In stepping B the partitions read 20.67 mW (tru_bank) and 26.95 mW (tru_tx)
in their B runs at d759bd7.
The top's B sign-off run on a layout that is not signed off read 129.23 mW
(release build at 58f87ef).

Views handed over
-----------------

``make handoff`` builds the views of both steppings, stepping A's in
build/handoff/LEVEL and stepping B's in build/handoff/LEVEL_b, from each
level's final database.
The views are built, never committed.
On the release build at 58f87ef, ``make handoff`` built every view of both
steppings at every level; the top's B views come from the B layout that its
sign-off did not pass, and the manifest gives that verdict.

.. list-table::
   :header-rows: 1

   * - View
     - tru_bank, tru_tx
     - tru_top
   * - GDS
     - final layout, the partition's cells prefixed with its name
     - final layout, merged with the partitions' GDS
   * - Netlist
     - final netlist
     - final netlist
   * - LEF
     - abstract, as the top reads it
     - abstract, written by the same script
   * - Liberty
     - abstract at SS, TT and FF, as the top reads it
     - abstract at SS, TT and FF, one corner a session, without a driving
       cell
   * - SPEF
     - SS, TT and FF, as the level's sign-off run extracted them
     - SS, TT and FF, as the level's sign-off run extracted them
   * - SDC
     - func and shift at SS, TT and FF
     - func and shift at SS, TT and FF
   * - Stepping B only
     - the ECO scripts, B's SDC override and the count of touched instances
     - the ECO scripts, B's SDC override and the count of touched instances

Each SDC is the level's SDC (for B, with eco/stepping_b.sdc read after
it) read in one mode at one corner with that corner's SPEF and written out by
OpenSTA.
Its port delays name the register nearest the mean clock arrival, so it needs
none of our scripts.
Each level's rule first checks that its sign-off run judged the same database
and GDS, and stops otherwise, since the SPEF holds only for that layout.
The target then writes build/handoff/MANIFEST.csv, with every file's digest,
the commit and each run's sign-off verdict, and fails on a missing or
unexpected file.
Timing through the SRAMs and register files rests on the kit's typical-only
Liberty with a 10% derate, so those paths are estimates in all views.

Each Liberty view holds the level's own part of every path that crosses its
edge.
Its setup and hold arcs include the 5% derate of that part (the input path
late and the tree early for setup, the reverse for hold), since the reading
level's set_timing_derate does not reach timing checks.
Its clock-to-output and clock tree arcs are nominal, and the reading level
must derate them as cell delays, as our SDCs do with set_timing_derate
-cell_delay.
The views are written at clock pin transitions of 0, 10, 20 and 40 ps (the
top's tree reaches the partitions' clock pins at about 17 to 21 ps at SS).
Each check arc is a table for a port, a transition and a corner over the data
pin's transition (0 to 200 ps) and the clock pin's, taken from the port's
worst path, so paths to other registers behind the same port are timed
against that worst one.
A figure is the model's own at that clock transition, moved by the derate
there and by what the data transition adds, derated, to the port's worst
path; a slow transition into a hold cell ahead of a bank's input buffer, for
one, lengthens that cell in the view as in flat timing.
Clock-to-output arcs are tables over the clock pin's transition and the load,
and the clock tree arcs over the clock pin's transition.
The top's sign-off reads the partitions through these views, and only flat
timing (checks/flat_timing.tcl, ``make flat-timing`` for A and
``make flat-timing-b`` for B) times each path across a partition edge from
the netlists.
A view still differs from flat timing by what a lumped model leaves out: the
clock pin's capacitance is one figure, where the net inside is distributed.
On the top's sign-off layout of 81fb9ee, a probe read the path from
u_snoop.search_partial[9] into u_bank0 at -7.2 ps through the new tru_bank
view at SS, against -8.6 ps flat (+25.2 ps through the view before): 0.9 ps
of the difference is the clock pin's arrival, 0.5 ps the table's figure.

Stepping B
----------

Stepping B raises the hold uncertainty from 5 to 10 ps at both corners and
lowers the max transition from 150 to 100 ps.
Pins, ports, budgets, loads and drivers stay as in A, and A ships without
either change.
B is made by an ECO on each level's routed A database.
Its sign-off freezes the ports, their pins and order, the outline, the logic
(every register keeps its name) and the clock tree against A's final
database.
The ECO may add cells, resize them or change their threshold flavor, and it
may touch at most 3% of the instances of a level.
For the chip, B keeps A's outline, ports and pins, and changes the netlist,
the GDS, the SPEF and the timing in the Liberty views.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances touched
     - SLVT
     - Hold buffers
     - Run
   * - tru_bank
     - 364 of 12,366 (2.94%), 321 added and 43 resized
     - 7.1%
     - 6.36% of cell area
     - d759bd7
   * - tru_tx
     - 554 of 22,978 (2.41%), 532 added and 22 resized
     - 14.1%
     - 3.87% of cell area
     - d759bd7
   * - tru_top
     - 971 of 33,462 (2.90%), 539 added and 432 resized
     - 10.9%
     - 5.84% of cell area
     - 58f87ef (release build), scripts of 5d87ac3

The partitions' B layouts were signed again at 1f137a7 with the feed points
of the top's grid, on the same databases (SIGNOFF PASS, 29 checks each).
At the top, the ECO routes again only the touched cells' nets, in three
passes, with every clock net held as fixed wiring; the router's own check
then judges the block with every net a net, and the signal nets of its
markers against held clock wiring are routed again with keep-outs round the
clock shapes (eco/full_route.tcl, eco/held_route.tcl, eco/clock_keepout.tcl,
eco/keepout_route.tcl; eco/stepping_b.rst, At the top). Up to the build of
3503b66 the later passes routed once more with the clock nets free instead
(eco/release_route.tcl, which the build no longer runs).
In the release build at 58f87ef it touched 971 of 33,462 instances (2.90%).
B's sign-off of the top reads setup +5.8 ps at SS and hold +3.1 ps at FF with
10 ps of uncertainty, and fails routing and DRC on three markers between
signal and clock wires, and electrical on 22 pins up to 193.1 ps (run record
*tru_top stepping B*, last section). The top's B is not signed off.

Misses that stand
-----------------

The pending list of the sign-off configuration and the open list of the
project overview (*Manakin-TRU*, Open) are the current record.
When these notes were written they held the following.

.. list-table::
   :header-rows: 1

   * - Miss
     - Figure
     - Run
   * - Long nets across the bands
     - 98% of the M4 and M6 tracks at the south band's fullest point
       (x = 428.5 um, over u_bank2) and 74% in the north band, against an aim
       of 50%. Global routing had no overflow and detailed routing ended with
       no violation.
     - placement of 7725abc
   * - Antennas
     - Antenna repair is skipped, because the platform has no diode cell,
       and sign-off's antenna check finds no antenna rules in the kit.
     - every level
   * - Feed points of banks 1 to 3
     - tru_bank is judged at u_bank0's phase of the M7 straps only. Banks 1
       to 3 stand at other phases, and their drop there has not been judged.
     - 1f137a7
   * - Stepping B of the top
     - SIGNOFF FAIL: two corner spacing markers (M3, M4) and one M3.S.6
       marker, each between a signal wire and a clock wire; 22 pins over
       100 ps at SS, 17 of them on clock_tap_u_bank3_delay_net23187 (up to
       141.5 ps) and five on signal nets (up to 193.1 ps). Slack, LVS,
       parasitics, frozen, equivalence, clocks and IR pass, and 2.90% of
       instances are touched. Third attempt, after 7b5b832 and d8fdfb5.
     - release build at 58f87ef, scripts of 5d87ac3
   * - Release
     - v1.0 is tagged, with the top's B not signed off.
     - 58f87ef

Bounds the specification leaves open
------------------------------------

The interface specification says that after a link drop the unit drives
lp_state_req to 0 within four cycles and then stops, but not how soon each
transfer stops.
We read the RTL for what it does now.
Let cycle c be the cycle in which pl_state_sts first shows a value other than
1 on its pins.
The top's link state register sees the drop in c+1, and the top's logic is
stopped from c+2.
Partition T registers the link state once more at its edge, so it is stopped
from c+3.

.. list-table::
   :header-rows: 1

   * - Port
     - Last activity after the drop
   * - lp_state_req
     - 0 from c+2
   * - pl_valid, pl_crd_*, pl_wbc_*
     - accepted when on the pins in cycle c or earlier, dropped from c+1
       (flits counted in DROP_LINK_DOWN)
   * - fab_out_valid
     - last high in c+2 (last forward in c+1)
   * - fab_rdata_valid
     - the last line is picked in c+1, and its beats are on fab_rdata in c+7
       and c+8
   * - lp_valid
     - can be high, and a flit can be taken, up to c+3, low from c+4, with
       the transmit FIFO emptied
   * - fab_req_credit, fab_srsp_credit
     - last pulse in c+3

The snoop search rate is the other open bound.
Snoops are searched one at a time, in the order received.
A search that starts in cycle s sees every bank's snoop_hold for it in s+5,
and the snoop is forwarded in that cycle if no bank holds it and a fab_out
credit is there.
The next search can start in s+6.
A snoop held in the pin register in cycle c is therefore on fab_out at the
earliest in c+8, and fab_out carries at most one snoop every six cycles
(about 167 in 1000 cycles).
The remote holds 16 snoop credits against the 16 entries of the snoop queue,
so a full queue takes at least 96 cycles to drain.
A snoop that a bank holds behind a completed, unreleased line keeps every
snoop behind it waiting until that line's last beat has left fab_rdata.
The interface specification bounds neither rate.
