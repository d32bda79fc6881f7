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

The congestion map (runs/tru_top_congestion.png) is of this route: the stage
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
