Manakin-TRU integration notes
=============================

Manakin-TRU is the transaction-layer ordering and tag reorder unit of one
die-to-die coherent link, built for ASAP7 at 943 ps.
It is a 5:1 strip that stands between the die-to-die adapter (south edge) and
the coherent mesh (north edge), with AXI4-Lite, clocks, resets and scan on the
west edge.
Inside it are one tru_tx, four tru_bank and the top's own logic, 14 SRAM
macros in all.
These notes give the chip integrator what the block needs from its
surroundings and what it hands over.
What each port means, cycle by cycle, is in the interface specification
(Manakin-TRU interface), and the notes do not repeat it.

The block is not signed off.
The partitions, rebuilt 78.84 um tall, pass sign-off.
The top has been rebuilt on its changed floorplan (633.96 x 126.9 um) but is
not signed off, so every top-level layout figure below except the pin
positions is from its first build, whose outline is 582.66 x 120.96 um, and
will change with the rebuild.

Figures and their runs
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Folder
     - Commit
     - Verdict
   * - tru_bank sign-off
     - build/signoff/tru_bank
     - layout of the 78.84 um rebuild (e48c908), signed off at 29b06e1
     - SIGNOFF PASS
   * - tru_tx sign-off
     - build/signoff/tru_tx
     - layout of the 78.84 um rebuild (e48c908), signed off at 29b06e1
     - SIGNOFF PASS
   * - tru_top sign-off
     - build/signoff/tru_top
     - sign-off at f8ad308 on the layout built at ef5375a
     - SIGNOFF FAIL
   * - Scan shift simulation of the top
     - build/checks/scan_shift/tru_top
     - the final netlists of the three sign-off runs above
     - SCAN SHIFT PASS, 24 chains

Pins
----

Every port is registered next to its pin, except pl_trdy, which enables the
transmit head register in the same cycle (Manakin-TRU interface, first
section).
The north and south pins are on M5 and the west pins on M4.
The positions are from the placed database of the rebuild at commit 29a7961
(x from the west edge of the 633.96 um strip).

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
The SDC defines both clocks at their own pins with rising edges at time zero
and the same uncertainty (setup 28 ps, hold 5 ps).
The integrator must therefore guarantee the following.

- clk_cfg is exactly half the frequency of clk_core, and every rising edge of
  clk_cfg coincides with a rising edge of clk_core at the block's pins.
- The two pins are skew-free, since the SDC gives the pair no skew allowance
  beyond the clock uncertainty, which also has to cover jitter.
  The allowed skew of the pair is not yet stated in the specification, and
  the design review asks for a figure with a check (finding FR-5).
- In shift mode both clocks run at 100 MHz with the same phase.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pins, so the chip's clock tree has to allow for the
block's own insertion delay.
In the top's sign-off run (f8ad308) the mean arrivals were:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk_core
     - 858.4 ps
     - 672.6 ps
     - 567.7 ps
   * - clk_cfg
     - 746.9 ps
     - 552.9 ps
     - 438.0 ps

The plan's designed clock trunk is meant to bring these well below the first
build's, so they will change.
Note that clk_cfg's registers sit 111.5 ps earlier than clk_core's at SS in
this build.
In that run the worst hold path from a clk_cfg register into a clk_core
register (u_config.credit_limit[11] to u_config.copy_credit_limit[11]) misses
by 207.2 ps at SS and 257.1 ps at FF, with the pins taken as skew-free.
Any skew that puts clk_cfg ahead of clk_core at the pins adds to that miss.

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
What the chip must do around them:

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
in the first cycle after the reset (runs test=core_reset and test=cfg_reset).
Both passed in the top's sign-off run at f8ad308, together with test=link_drop.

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
reset (counted in the top's final netlist).
The 24 chains are reached only from the top's pins, and each stays within one
clock domain.
The kit's scan flop has only an inverted output, so most chains deliver their
data inverted.
The flop counts below are from the scan shift simulation of the top on the
sign-off runs' final netlists (build/checks/scan_shift/tru_top/scan.log,
``SCAN SHIFT PASS tru_top: 24 chains, 2354 shifts``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Clock
     - Flops per chain
     - Delivered inverted
   * - scan_in/scan_out[3:0]
     - tru_tx
     - clk_core
     - 1,099 each
     - all four
   * - [4b+7:4b+4] for bank b
     - tru_bank b
     - clk_core
     - 546, 547, 547, 547
     - all but the first of the four
   * - [21:20]
     - top
     - clk_core
     - 1,145 each
     - both
   * - [22]
     - top
     - clk_cfg
     - 106
     - no
   * - [23]
     - top
     - clk_core
     - 1,144
     - no

That makes 16,684 scan flops, and the longest chain takes 1,145 shift cycles
(11.45 us at 100 MHz).
The top's chains have been restitched since (commit c7aa415) and the top is to
be rebuilt on the changed floorplan, so the top's chain lengths and order on
the final layout are not measured yet.
The partitions' chains are as signed off.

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
Every input is driven by a BUFx2_ASAP7_75t_R (its Y pin), and every output
drives 4 fF, both in the SDC and in sign-off.
A chip-level net with a weaker driver or a larger load needs a buffer beside
the pin, or the block has to be timed again with it.
Max transition is 150 ps in stepping A and 100 ps in B.
Sign-off also holds the port registers within 47.2 ps (5% of the period) of
the mean arrival.
In the first build they spread up to 187.0 ps at SS (signoff/pending).

Power and IR drop
-----------------

The levels' drops add, so the specification's 3% of static IR drop is shared
as 1.0% in each partition and 2.0% at the top.
The top is judged with the chip grid's real feed points, never with every
strap as a source.
We assume bumps on a 50 um lattice for each rail, with VSS offset from VDD by
25 um in both directions.
A bump's pad covers the M7 straps of its rail within 8 um of its centre, and
each such strap is fed at the bump's height.
On the first build that gave 34 VDD and 48 VSS feed points.
The partitions are fed where the top's M7 straps, 10.8 um apart, cross their
M6 straps.
A chip grid with other bumps needs the top's sign-off run again.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - tru_bank
     - 1.0%
     - 0.75% (5.23 mV)
     - 0.45% (3.18 mV)
     - build/signoff/tru_bank, 29b06e1
   * - tru_tx
     - 1.0%
     - 0.52% (3.66 mV)
     - 0.54% (3.76 mV)
     - build/signoff/tru_tx, 29b06e1
   * - tru_top
     - 2.0%
     - 5.54% (38.8 mV)
     - 55.49% (388 mV)
     - build/signoff/tru_top, f8ad308 on ef5375a

The top's VSS drop comes from a rail under u_bank1 that has no via to its M5
straps where they end at the partitions' grid halo (signoff/pending).

Sign-off's power is taken at TT on the activity of the testbench's sustained
workload (test=workload, 5,231 ns).
The SRAMs count with the specification's figures (3 mW per 64x256, 0.5 mW per
64x28, 1.5 mW per register file), and their Liberty is typical-only, so every
power figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - tru_bank, each
     - 20.65 mW
     - build/signoff/tru_bank, 29b06e1
   * - tru_tx
     - 26.91 mW
     - build/signoff/tru_tx, 29b06e1
   * - tru_top
     - 44.65 mW
     - build/signoff/tru_top, f8ad308 on ef5375a

The top's 44.65 mW is its own 17.31 mW plus tru_tx's 27.34 mW from that
partition's run of the first build.
The four banks count 0 W in it, and the run notes that tru_bank's power there
is only what its Liberty states.
Adding the rebuilt bank's own figure four times gives about 127 mW for the
block, with the top's figure from its first build.
That sum has not been measured as one run.

Views handed over
-----------------

``make handoff`` builds the views of every level in build/handoff/LEVEL from
its final database.
They are never committed.
The table gives what the target builds today.

.. list-table::
   :header-rows: 1

   * - View
     - tru_bank, tru_tx
     - tru_top
   * - GDS
     - final layout
     - final layout, merged with the partitions' GDS
   * - Netlist
     - final netlist
     - final netlist
   * - LEF
     - abstract
     - abstract
   * - Liberty
     - abstract at SS, TT and FF
     - abstract at SS, TT and FF, written as the partitions' are
   * - SPEF
     - SS, TT and FF from the sign-off run's extraction
     - SS, TT and FF from the sign-off run's extraction
   * - SDC
     - func and shift at SS, TT and FF
     - func and shift at SS, TT and FF

Each SDC is the level's own SDC read in one mode at one corner with that
corner's SPEF and written out by OpenSTA, so its port delays name the register
nearest the mean clock arrival and it needs none of our scripts.
The target does the same for stepping B and writes a manifest of every file
with its digest, commit and sign-off verdict.
Stepping B's views do not exist yet, because no ECO has been run.
Timing through the SRAMs and register files rests on the kit's typical-only
Liberty with a 10% derate, so those paths in every view are estimates.

Stepping B
----------

Stepping B raises the hold uncertainty from 5 to 10 ps at both corners and
lowers the max transition from 150 to 100 ps.
Pins, ports, budgets, loads and drivers stay as in A, and A ships without
either change.
B is made by an ECO on each level's routed A database, with macros, pins,
flops and the clock-tree topology frozen, touching at most 3% of the
instances of each level.
The specification's limits for B are locked beside A's, but no sign-off
configuration of B exists yet.
No ECO has been run, so the count of instances touched at each level is not
measured yet.

Misses that stand
-----------------

signoff/pending is the current list, and each row there carries its figure
and cause.
When these notes were written it held:

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
   * - tru_top:slack
     - setup -1,883.6 ps at SS (558 endpoints), hold -271.3 ps at FF (963
       endpoints)
   * - tru_top:clocks
     - port registers up to 187.0 ps from the mean (limit 47.2 ps), clock slew
       1,050.1 ps (limit 60 ps)
   * - tru_top:electrical
     - 5,249 pins over 150 ps of slew, most on the unbuffered scan_en
   * - tru_top:ir
     - 55.5% on VSS, 5.5% on VDD (limit 2%)
   * - tru_top:routing
     - 13 router markers over u_bank1
   * - tru_top:drc
     - 6 markers of M6.AUX.3 over u_bank3
   * - tru_top:lvs
     - not traced, because the top's GDS merge joins a via cell of the same
       name from both partitions
   * - locked_cells
     - the locked planned cell counts are twice the specification's

Beyond these, tru_tx's utilization is 58.9%, outside the band that the
targets script allows around the specification's 53%, and the changed
floorplan and clock trunk are still to be built and checked.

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
     - can be high, and a flit can be taken, up to c+3; low from c+4, with
       the transmit FIFO emptied
   * - fab_req_credit, fab_srsp_credit
     - last pulse in c+3

The snoop search rate is the other open bound.
Snoops are searched one at a time, in the order received.
A search that starts in cycle s sees every bank's snoop_hold for it in s+5,
and the snoop is forwarded in that cycle if no bank holds it and a fab_out
credit is there.
The next search can start in s+6.
So a snoop held in the pin register in cycle c is on fab_out at the earliest
in c+8, and fab_out carries at most one snoop every six cycles (about 167 in
1000 cycles).
The remote holds 16 snoop credits against the 16 entries of the snoop queue,
so a full queue takes at least 96 cycles to drain.
A snoop that a bank holds behind a completed, unreleased line keeps every
snoop behind it waiting until that line's last beat has left fab_rdata.
The interface specification bounds neither rate.
