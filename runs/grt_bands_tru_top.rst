Top global route on 22.95 um bands
==================================

The first routed top had 16.2 um bands and ended global routing with 468
of total overflow in the centre of both bands, with the beat buses detoured
(runs/route_tru_top.rst). Before the partitions were rebuilt in their new
shape, we placed and globally routed the top alone with the old partitions
(86.4 um tall) on a die of 582.66 x 134.46 um, so that both bands are 22.95
um (85 rows). These runs were made in the working tree of commit dd4ef49
(trial 1 and trial 2) with the stock tree builder and the old cts_repair.tcl;
none of them went past global routing.

What changed from the first routed top in every trial:

- scan_en and test_mode are free in the flow (the SDC's flow mode), so repair
  buffers the scan enable; placement repair inserted 255 buffers in 129 nets,
  against none on scan_en before,
- the partitions' grid halo is one row at the long edges, and no rail of the
  bands is left without a via to a strap (floorplan check, power grid item),
- global routing runs without -allow_congestion, with repair on its
  parasitics and antenna repair back on.

Trial 1: the stock layer adjustment
-----------------------------------

Global routing ran its 30 congestion passes in 34 minutes and stopped the
stage::

    M4              878949        303432           34.52%             2 /  0 / 23
    M6              544126        119418           21.95%             2 /  0 /  8
    Total          4836570       1234334           25.52%             6 /  3 / 55
    [ERROR GRT-0116] Global routing finished with congestion.

A total overflow of 55 is left, against 468 on the 16.2 um bands. The
congestion report of pass 25 (193 congested gcells) puts them in three places: the south
band at x = 300 to 320 um (beat_data, pl_data, the snoop queue's clock
gates), and the north band at the two channels where the release tree merges
(x = 210 to 230 and 450 to 460 um: u_release_west.far_data and
u_release_east.far_data beside beat_data). Beat data nets in the north band
are detours: the router took them up a channel and back.

The cell density of the placed top, in 20 um slices of the south band, reads
81% at x = 280 um, 91% at 300 um and 82% at 320 um (u_receive and u_snoop
together), and under 4% everywhere else in that band. The 256 pl_data pins,
free to move anywhere in their 120 um span, had been put in 27 um at its west
end (x = 279.8 to 306.8 um), and the receive registers and the snoop queue
followed them.

Trial 2: more tracks for the global router
------------------------------------------

The same database with the global router's layer adjustment at 0.15 on M4 to
M7 in place of the platform's 0.25. The hot spot did not go: the congested gcells fell
faster in the first passes (718 at pass 10 against 1,110) and then
rose again (739 at pass 25), with the beat data detoured through the north
band at the centre channel (x = 320 to 350 um). It ended with a total overflow of 91. The adjustment was set back to the platform's.

Diagnosis
---------

The overflow is local: the receive unit and the snoop queue crowd into 60 um
of the south band, where the pins, the receive registers, the beat broadcast
and the header path to T all meet. The band as a whole carries about 60% of
its M4 and M6 tracks in long nets (runs/band_tracks.rst), and the rest of it is
nearly empty.

Trial 3: receive pins spread, receive unit and snoop queue held apart
--------------------------------------------------------------------

Trial 3 ran in a worktree of commit efb0d48 (the designed clock trunk of
clock_trunk.tcl in place of the stock tree, and the top's own scan stitch),
with each byte of pl_data pins given an equal slice of the 120 um span, and
global placement holding u_receive over that span and u_snoop over the 80 um
of the south band east of it.

The clock came out as planned (mean 619.6 ps at SS after the tree, skew 41.9
ps, port registers within 18.1 ps of the mean), but the header bus from
u_receive to the 704 entry registers of the snoop queue took 25 levels with
19 buffers, and setup after the tree was -204.1 ps (291 endpoints). Global
routing was far worse: 5,070 congested gcells at pass 10 and 7,045 at pass
15, most of them over the partitions and the channels between x = 300 and
480 um, on the snoop queue's wires and the beat data. The run was stopped at
pass 15.

Fix for the next run
--------------------

- Each byte of pl_data pins keeps its slice of the span (pins.tcl), and
  u_receive is held over the span during global placement
  (release_tree.tcl); the snoop queue is left free beside it.
- Global routing may still end with congestion (pre_global_route.tcl), and the
  overflow at that stage is recorded, since no trial so far reached zero.

.. list-table::
   :header-rows: 1

   * - Run
     - Bands
     - Layer adjustment M4 to M7
     - Congested gcells at pass 10
     - Total overflow at the end
     - Global route time
   * - first routed top (ef5375a)
     - 16.2 um
     - 0.25
     - not recorded
     - 468 (with -allow_congestion)
     - 26 min
   * - trial 1
     - 22.95 um
     - 0.25
     - 1,110
     - 55, GRT-0116
     - 34 min
   * - trial 2
     - 22.95 um
     - 0.15
     - 718
     - 91, GRT-0116
     - 21 min
   * - trial 3 (regions)
     - 22.95 um
     - 0.25
     - 5,070
     - stopped at pass 15
     - not finished

Setup at global routing was not reached in any trial, since the stage
stopped before its timing report.

The top in its new shape
------------------------

The partitions were rebuilt 78.84 um tall (runs/route_tru_bank.rst,
runs/route_tru_tx.rst; both SIGNOFF PASS on their renamed GDS), and the top
was built on its new floorplan, 633.96 x 126.9 um with 22.95 um bands, from
commit 126c70c (the designed clock trunk of clock_trunk.tcl, the receive pins
by byte and the receive unit's region, the top's own scan stitch, global
routing allowed to end with congestion). Cell density in 20 um slices of the
bands now peaks at 49% in the south band (u_receive and u_snoop at x = 300 um)
and 58% in the north band over T (the release scheduler).

Global routing ended its congestion passes with no overflow on any layer, in
11 minutes::

    M4              932356        277682           29.78%             0 /  0 /  0
    M6              576579        147428           25.57%             0 /  0 /  0
    Total          5130847       1002734           19.54%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 624530 um

The pass reports listed 522 congested gcells at pass 5, 122 at pass 10 and
35 at pass 25, and none at the end. The count of long nets (checks/band_tracks.py
on this 3_place.odb) still reads 85% of the M4 and M6 tracks at the south
band's fullest point and 100% at the north band's, so the router carries part
of the long nets on M2, which that count leaves out.

The congestion map committed with this record was of this route (it has since been
replaced by the map of 4e46ef5's route, below): the stage
was stopped in its hold repair, so the route was made again from the same
4_cts.odb with the channel buffers and the same global_route arguments, and
gave the same demand (1,002,734) and no overflow. The bands run at 60 to 90%
of their capacity over R1 and R2, and the centre channel is the fullest
vertical path.

After the route, repair on global route parasitics put 974 buffers in 389 nets
(repair_design) and took setup from 438 failing endpoints to 31, worst
-278.9 ps at u_snoop.fab_out_hdr[33]; hold repair then started on 862
endpoints, worst -132 ps into the snoop queue's entries, and was stopped
after about ten minutes. The register latencies after the tree
(timing_cts.rpt of this run) explain the hold: the snoop queue's entries
hang on gated branches at 678 to 682 ps at SS, about 120 ps after the mean of
562 ps, and the root balance of cts_repair.tcl only delays roots that are
early. The queue's output registers stand in the north band by the fab_out
pins while its entries lie in the south band and the centre channel.

The setup misses at global routing all lay on the snoop queue. A second run of
the new shape (79d6434) held u_receive and u_snoop together in one region of
the south band, 180 um wide, so that the queue would stay in one place.
Placement spread the queue over the whole region instead: the header bus into
its entry gates took 28 levels with 20 buffers, setup at placement read
-718.4 ps, and after the tree the setup repair was still at -649.1 ps on 858
endpoints after 910 passes, so the run was stopped in the tree stage. The
region was taken back out (release_tree.tcl as at 126c70c). Holding the queue
compact beside the header registers, with its output registers, is the next
change to try.

Closing runs of the new shape
-----------------------------

Three changes went into the run of 1adb490 and 7b94735, each from the
findings above:

- The channels were taken out of global placement. Placement blockages made
  global placement diverge (GPL-0305): it counted the blockages' whole area
  into every region's fixed area (u_release_west: 3,852.9 um2 fixed in a
  region of 998.9 um2, utilization -5.1%). The rows inside the six gaps of
  the partition row were taken out instead and put back, as they were, before
  repair (7b94735).
- The top's clock gates became the partitions' SLVT ICGx2 (clock_gates.tcl),
  since one RVT ICGx1 took 127.8 ps at SS in the run of 126c70c.
- The root balance aimed at the latest of the top's roots as well as the
  partitions, so that the gated branches stop arriving after the rest.

With the channels closed, the snoop queue went into the south band on both
sides of the receive unit's region (463 of its registers at x = 280 to
320 um, 244 at x = 400 to 460 um) with its output registers in the north
band, and setup at placement read -219.1 ps (u_snoop.queue_head to
fab_out_hdr, 43 endpoints). After the tree the register means spread only
from 760.8 to 800.1 ps at SS and the port registers from -15.5 to +8.9 ps of
the mean, but the mean had grown to 777.1 ps: the target was set by gated
roots of two registers each at the east end (clock_gate7_south4_root,
697.2 ps), and taken again after each pass it crept to 767.8 ps. Hold repair
then put 3,353 cells into the tree stage, 9.6% of the cell area, 1,355 of
them on paths into the snoop queue and 997 into the receive unit. Global
routing did not end: after 30 passes it turned the trunk's rule off
(GRT-0273) and began 30 more, and the run was stopped. A route of the same
tree database with 3 passes located the overflow (2,673 in total): 1,748 in
the south band at x = 300 to 320 and 420 to 460 um, the snoop queue's two
halves, and 585 in the north band at x = 360 to 400 um. The bands' horizontal
layers are the scarce ones (M5 held 6.7% and M7 0.1% of their capacity), and
in the centre channel the queue had used the vertical layers.

Two side trials on the same scripts (in a build of their own, at four
threads) were not adopted:

- The snoop queue with the whole fan-in of its registers held in the middle
  40 um of the receive span, and the receive unit on both sides of it: setup
  at placement -335.4 ps, the entry gates' enables 20 cells deep with 11
  buffers, and 704 entry registers at -267.2 ps.
- Delay shared on each region's feed before the roots' own (so that the
  roots of one region share more of their clock path): the register means
  spread from 695.9 to 1,215.9 ps. The cause was not traced; a feed chain
  inserted on a net that also drives another region's feed would do it.

The run of 4e46ef5 opens the channels again (placement as at 126c70c) and
keeps the SLVT gates and the balance to the latest root, with the target
held as first measured. At placement setup reads +44.9 ps at SS. After the
tree the target was 652.0 ps (the latest roots, clock_gate19_north3_root and
clock_gate12_north3_root of the snoop queue's entry gates, at 652.0 ps before
balance, against 499.1 ps for the partitions), and the flow's tree report reads::

    Standard cells 27421 (flops 3546, clock buffers 500, hold cells 2564, other buffers 7605, taps 6009), 3441.9 um2
      slow     setup WNS   652.3 ps  TNS       0.0 ps  failing 0
      slow     hold  WNS    75.2 ps  TNS       0.0 ps  failing 0
      fast     hold  WNS    31.9 ps  TNS       0.0 ps  failing 0
      slow     mean  658.6 ps, all  639.1 to  677.0 (skew  37.9), port registers  -10.5 to  +16.1 of the mean
      fast     mean  426.4 ps, all  399.3 to  471.9 (skew  72.5), port registers  -25.1 to  +37.3 of the mean
    Clock slew at registers, typical: worst 28.7 ps at u_snoop.search_age[1]$_SDFFE_PP0P_/CLK

(the setup WNS line shows the asynchronous group's slack when nothing fails,
as noted before). Hold cells are 8.0% of the cell area, against 9.6% in the
run of 7b94735. Global routing ended with no overflow on any layer after 28
passes, in 13 minutes::

    Total          5130847       1046948           20.40%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 653246 um

Repair on global route parasitics then put 1,338 buffers in 448 nets
(repair_design) and started setup repair on 768 endpoints. After 1,235
passes it stood at -477.1 ps (u_snoop.fab_out_hdr[33]) with 676 endpoints
failing; the worst slack had not moved since pass 566, and the run was stopped: detailed
routing was not started.

The cause, read from a global route of the same tree database (the same
demand and wirelength, 653,246 um), with global route parasitics before any
repair: the worst path, u_snoop.queue_head[0] to fab_out_hdr[33], reads
-1,455.5 ps. Its read-mux net _06858_ joins two cells in the north band,
x = 377 to 414 um at y = 106 um, 37 um apart, but its route guides reach
from (372.8, 14.3) to (496.5, 118.0) um: down the centre channel, east along
the south band and back up at x = 496 um, mostly on M2 and M3, for 74.9 fF.
The north band over the channel between R1 and R2 holds the release unit's
centre stage and the fab_rdata pins, and its horizontal tracks are full there,
so the router sends the snoop queue's read mux, whose output registers stand
by the fab_out pins in the same stretch, round the partitions. The global
route has no overflow because of these detours.

The congestion map of that route (then runs/tru_top_congestion.png, since
replaced by G's, below) was made by
flow/tru_top/congestion_image.tcl from the same route of the tree database,
since the stage was stopped before it wrote its own. It was close to the map
of 126c70c: the bands run at 60 to 90% and more of their capacity over R1 and
R2, and the centre channel and the north band over it are the fullest.

Two placements that keep the queue's read mux out of that stretch were taken
to placement or global routing in a build of their own (four threads):

- The snoop queue's registers (flops, clock gates and the gates that feed
  them) held in the centre channel: setup at placement -1,106.6 ps, the
  header bus into the entries 42 cells deep with 36 buffers. Stopped.
- Only the queue's 45 output registers held in the top 23 um of the centre
  channel: setup at placement -189.6 ps (fab_out_hdr, 44 endpoints); after
  the tree, the stage's own hold refit found no endpoint missing setup or
  hold, and the register means spread from 640.3 to 676.6 ps at SS. Global
  routing did not clear its overflow in 30 passes,
  turned the rule of clock_tap_u_bank1_6_net off (GRT-0273) and began again,
  and was stopped.
- The fab_out pins moved 74 um west along the north edge, to x = 269.6 to
  279.6 um (pins.tcl), west of the release unit's west stage, so that the
  queue's output no longer meets the fab_rdata bus: the queue placed compact
  in the south band at x = 240 to 320 um (777 of its registers), setup at
  placement read +48.7 ps with no snoop path among the worst, and after the
  tree the target fell to 602.8 ps, the register means spread from 593.4 to
  621.1 ps at SS (port registers -8.4 to +17.4 ps, -20.5 to +26.4 ps at FF),
  hold cells were 2,350 and setup missed at one endpoint by 12.3 ps. But
  global routing ended its 30 passes with an overflow of 5,700 (M2 2,524,
  M3 2,630), nearly all of it in and beside the centre channel between the
  bands (x = 320 to 400 um, y = 24 to 103 um), and was stopped in its repair.

- The fab_out pins moved west as above, and the channels closed to global
  placement as in 7b94735: setup at placement +29.0 ps; after the tree setup
  and hold met at every corner, register means 596.4 to 627.3 ps at SS (skew
  30.9 ps), port registers -13.3 to +10.7 ps at SS and -24.0 to +29.0 ps at
  FF, clock slew 26.4 ps at TT and 2,426 hold cells (7.4% of the cell area).
  Global routing did not clear its overflow in 30 passes, turned the rule of
  clock_trunk_5_net off (GRT-0273) and began again, and was stopped, so where
  its overflow lay was not reported.

So no placement tried so far gives both a global route without overflow and
setup near met at global routing. What the runs show: the centre channel and
the north band over it are the top's narrowest passage; the snoop queue in
the channel keeps the channel's vertical layers busy but leaves the north
band over it full, and the queue anywhere else leaves the channel full with
what crosses between the bands. The committed flow is that of 4e46ef5 (no
overflow, setup -477.1 ps after repair at global routing), and detailed
routing was not started.

The snoop queue at the east end
-------------------------------

The queue's read mux and output registers belong beside the fab_out pins, and
the north band over the centre channel has no room for them, so the pins and
the queue were moved where the north band is nearly empty. On the placement of
4e46ef5 the north band east of bank 3's rdata pins held 1 to 3% of its area
in cells, against 13 to 21% over the centre channel. The queue itself is 810
cells and 293.6 um2.

Four placements were taken in builds of their own at six threads, on the same
floorplan and views as 4e46ef5. The fab_out pins stand at x = 594.8 to
619.8 um on the north edge in all four, and the queue is held with the whole
combinational fan-in of its registers (2,200 cells) in:

- E: the north band east of bank 3's rdata pins, x = 590.4 to 632.9 um.
- Y: the south band east of bank 3's beat pins, x = 589.1 to 632.9 um.
- C: the two boxes of E and Y joined by the channel east of bank 3.
- C2: the box of E and the channel east of bank 3.

Without the fan-in, E's timing-driven global placement stopped on the scan
enable's input buffer::

    [CRITICAL RSZ-2008] buffering pin input494/Y: wire step options empty

and a queue held in the south band next to the receive unit (x = 429.7 to
503.3 um) placed at -547.6 ps, or -470.8 ps with its fan-in, since its cells
spread to x = 584 um. Both were dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - E
     - Y
     - C
     - C2
   * - setup at placement (ps)
     - -49.4
     - -116.9
     - -69.3
     - -98.6
   * - setup after the tree, SS (ps)
     - met
     - -13.1 (1 end)
     - -11.4 (1 end)
     - -40.1 (16 ends)
   * - hold after the tree, FF (ps)
     - +43.6
     - +27.5
     - +56.4
     - -21.6 (1 end)
   * - register mean at SS (ps), skew
     - 554.3, 27.0
     - 559.3, 27.6
     - 578.4, 32.7
     - 596.8, 29.3
   * - port registers from the mean, SS (ps)
     - -15.7 to +8.7
     - -10.6 to +17.0
     - -11.7 to +12.1
     - -8.9 to +14.1
   * - hold cells
     - 1,930
     - 1,941
     - 1,888
     - 1,816
   * - global route overflow after 5, 10, 15 passes
     - 164, 119, 105
     - 706, 656, 667
     - 3,876, 3,423, -
     - 637, 318, 280

Y, C and C2 were stopped in global routing. Their overflow stayed where the
header bus meets other traffic: in the south band at the east end of the
receive unit (Y), in the south-east corner that C filled with the queue's
cells, and in the channel east of bank 3 (C2).

E's overflow moved from the receive unit's east end (x = 420 to 440 um, south
band) to the north end of the channel between banks 2 and 3, where the header
bits, which are the receive register's own beat_data bits, climb the channel
and turn east::

    Horizontal congestion 503.8800 103.7400 22 beat_data\[206\] beat_data\[215\] ...
    Vertical congestion 499.3200 104.3100 25 beat_data\[138\] beat_data\[141\] ...

After 30 passes 20 remained, and repair on the global route's parasitics then
took 25 minutes for 17,000 of 23,537 nets, since every incremental route ran
its congestion passes again; it was stopped. The overflow was still falling,
so the stage now runs up to 100 passes: the same tree database then routed
with no overflow after 30.5 minutes (19 after 30 passes, 13 after 35, 2
after 40)::

    Total          5130942       1151941           22.45%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 715191 um

Repair on the global route's parasitics then took the worst setup path from
-485.6 to -163.1 ps in its first passes and no further (stage's own report,
run of the E placement)::

    slow     setup WNS  -191.7 ps  TNS   -3804.8 ps  failing 51
    slow     hold  WNS   100.4 ps  TNS       0.0 ps  failing 0
    fast     hold  WNS    43.4 ps  TNS       0.0 ps  failing 0
    slow     mean  587.1 ps, all  566.7 to  603.0 (skew  36.4), port registers  -14.5 to   +4.9 of the mean

The snoop queue's paths are gone from the worst. The worst is now the
receive register to bank 0, u_receive.beat_data[140] to u_bank0/beat_data[140]:
813 ps of data path, 13 BUFx12f in a row. Read from the guides of the
path's nets, the route leaves the receive unit at x = 408 um, runs east along
the south band to the east edge (x = 627 um), up the channel east of bank 3,
west along the north band to the centre channel (x = 369 um), down it, and
west along the south band to bank 0's pin at x = 164 um, and repair buffered
it along that way. The first passes of this global route had their overflow
at the receive unit's east end (x = 420 to 440 um, south band), where the
header bus for the queue leaves the receive registers eastward beside the
receive bus, and the router cleared it by sending beat nets round the strip.
So E moves the snoop queue's problem from the north band over the centre
channel to the south band at the receive unit's east end. Of the top's
figures after the tree, hold cells fell from 2,564 to 1,930 and the register
mean from 652.0 to 554.3 ps at SS, since the queue's gated branches no longer
set the target.

E is the committed flow (pins.tcl and release_tree.tcl), and the top's
placement, tree and global route stages run on six threads.

Detailed routing of E's global route (the same database in the project's
build, route stage on eight threads) was started to see how the new shape
routes, knowing that setup misses. Its first pass ended with 10,020
violations, the fifth with 48, and from the tenth stubborn-tile pass on 29
stayed (report 5_route_drc.rpt-10.rpt, about 1 hour 50 minutes in)::

    27 violation type: Rect Only      (M5, on clock_trunk_6_net and clock_tap_u_bank1_6_net)
     2 violation type: Metal Spacing  (M4, clk_core beside scan_en and axi_wstrb[3] at the west edge, y = 123 um)

The Rect Only markers lie on the clock trunk's wide wires where they turn on
M5, and the two spacing markers on the clock pin's neighbours at the west
edge. Neither is crowding: the trunk's rule and the west pin spacing are the
causes to fix. The run was still in its stubborn-tile passes when this record
was written, so it has no final database, GDS or sign-off.

The detailed route of E, restarted with the trunk's rule narrowed on M5 and
taken off clk_core (flow/tru_top/pre_detail_route.tcl; the ten markers read
from 5_route_drc.rpt-10.rpt were 24 Rect Only on M5 at clock_trunk_4_net,
clock_trunk_6_net and clock_tap_u_bank1_6_net, and 3 Rect Only and 2 spacing
on M4 at clk_core's pin), reached 1,269 violations after its second pass and
was stopped for G below; it gives no figure on whether the markers went.

G: less held back on M4 to M7
-----------------------------

The platform's global route holds back 25% of every layer. The bands' long
nets and the clock trunk run on M4 to M7, where no standard cell has a pin,
so trial G held back 15% on M4 to M7 alone (a line in
pre_global_route.tcl) and ran only the global route stage from E's tree
database, in a build of its own on three threads (worktree at 9c819ce with
29a7961's top scripts). From timing_grt.rpt and 5_1_grt.log::

    E  (25%):  100 passes, 30.5 min; WL 715,191 um; after repair -191.7 ps SS (51 endpoints, TNS -3,804.8 ps)
    G  (15%):    9 passes,  2.5 min; WL 613,207 um; after repair  -57.6 ps SS (17 endpoints, TNS   -660.9 ps)

    G  slow   hold  WNS   100.3 ps;  fast  hold WNS  43.3 ps
    G  slow   mean  584.1 ps, all 565.3 to 595.9 (skew 30.7), port registers -13.3 to +5.7 of the mean
    G  fast   mean  374.1 ps, all 355.7 to 393.1 (skew 37.4), port registers -14.9 to +13.9 of the mean
    G  clock slew at registers, typical: worst 36.6 ps
    G  27,948 standard cells (hold cells 1,986), utilization 62.7%

    Final congestion report (G): no overflow on any layer; usage M2 30.0%, M3 14.1%,
    M4 29.1%, M5 7.3%, M6 23.0%, M7 1.4%

The stage ended 20 minutes after it started, where E's took 71. The beat
nets are no longer sent round the strip: the worst paths now run from
u_receive.header_data to the snoop queue's entry clock gates at the east end
of the north band (u_snoop.g_entry[14].u_entry_gate.u_icg/ENA, -57.6 ps):
300 ps of buffers along the header bus, the queue's match logic, and the
gate's clock 219 ps earlier than the launching register's, as at every
clock gate at the root of a gated branch.

runs/tru_top_congestion.png is now G's map (flow/tru_top/congestion_image.tcl
on G's 5_1_grt.odb). Against the 15% hold-back, both bands run at 80 to 100%
from about x = 130 um to the east end, with the north band fullest over R1 to
R3 and the south band over R2 and at the receive unit's east end (x = 420 to
440 um), where a darker upright stripe marks the header and beat buses
leaving the receive registers; the channels stay below 60%.

The stage's global routes no longer need -allow_congestion, which
pre_global_route.tcl had added to every one of them since the trial
placement's route ended with 55 of overflow. G's stage was run again without
it, from the same tree database on the same three threads: no GRT-0116 and a
5_1_grt.log equal line by line apart from run times and the database's
digest, and the same timing_grt.rpt figures. The wrapper is gone from the
flow; the project's build keeps the database of the first G run, stamped
against the script without the wrapper.

G is the committed flow (pre_global_route.tcl). Its global route database was
stamped into the project's build with stage.py, as E's was, and detailed
routing of it started on eight threads. G's stage ran on three threads, and
the flow now runs the top's global route stage on three (FLOW_CORES_tru_top_grt
in flow.mk), so that a rebuild repeats it.
