tru_top through placement
=========================

We took the top through global placement, repair_design and detailed
placement with ``make place-tru_top``, the partitions standing in as abstracts
of their placed databases (one LEF, and one Liberty view for each of the slow,
typical and fast corners, each written in a session of its own from an SDC
without a driving cell). The run took 8 min 8 s from RTL. Timing is at SS with the 5% derates, 28 ps of setup
uncertainty, ideal clocks and placement parasitics, in functional mode. Every
figure that involves a partition rests on its pre-CTS abstract, and the
partitions' SRAM paths on the typical-only fakeram Liberty, so they are
estimates.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 11,428
   * - Without buffers
     - 10,614
   * - Without buffers and ties
     - 10,612
   * - Flops
     - 3,546 (3,542 scan, 4 in the reset synchronizers)
   * - Buffers
     - 814
   * - Clock gates (tru_clock_gate)
     - 23
   * - Standard cell area
     - 1,821 um2
   * - Flavors (LVT, RVT, SLVT)
     - 32.2%, 52.8%, 15.0%

Floorplan
---------

The outline is 582.66 x 120.96 um. The south band runs from 1.08 to 17.28 um
and the north band from 103.68 to 119.88 um; between them T and the four banks
stand in one row, all R0, with channels of 8.10 to 8.59 um after place_macro
moved each partition onto the M5 track grid. Fabric pins are on the north edge
(fab_req and fab_srsp over T, fab_out and fab_rdata within 60 um of the R1 to
R2 channel), link pins on the south edge (lp_data and pl_trdy under T, the
receive and link state pins at the centre), and AXI4-Lite, clocks, resets and
scan on the west edge. M7 straps cross the whole strip and land on the
partitions' M6 supply pins.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells placed
     - 21,315 (3,546 flops, 5,175 buffers, 5,494 taps)
   * - Standard cell area
     - 2,632 um2
   * - Scan chains 21 to 23 (clk_core)
     - 1,146, 1,145, 1,145 flops
   * - Scan chain 20 (clk_cfg)
     - 106 flops
   * - WNS, TNS at SS
     - +90.2 ps, 0 ps

The worst paths, grouped by start and end with bit indices and Yosys suffixes
dropped; depth counts the cells after the launch, buffers and inverters in
brackets::

      slack  depth   ends  path
       90.2  12(6)     44  u_snoop.queue_head[0]/QN -> u_snoop.fab_out_hdr[43]/D
      111.6  15(6)      6  u_release_scheduler.order_head[4]/QN -> u_release_scheduler.order_head_plus_one[1]/D
      118.3  14(6)    704  u_receive.band1_header/QN -> u_snoop.g_entry[14].entry[15]/D
      120.6  15(6)      7  u_release_scheduler.order_head[4]/QN -> u_release_scheduler.order_head[0]/D
      174.1  13(7)     64  u_release_scheduler.done_index_q[2]/QN -> u_release_scheduler.order_done[6]/D

The ordered head advance (order_head through the done flags to the next
pointer) has 111.6 ps at 15 cells. The scan chains of the top run the length
of the strip and back, up to 4,750 um of hops on chain 22.

Routability mode of global placement
------------------------------------

With the stock routability-driven global placement, the top's placement fell
apart. Global placement reported overflow throughout::

    [INFO GPL-0041] Total routing overflow: 1158.6746
    [INFO GPL-0106] Timing-driven: worst slack -8.5e-10

The bands are meant to carry the 256-bit receive and release buses and hold
little logic, so the routability estimate finds them over capacity at any
placement, inflates the cells and spreads the top's logic along the whole
strip. The paths then crossed the strip through long buffer chains (27 of 32
cells on the worst). With ``GPL_ROUTABILITY_DRIVEN = 0`` for the top, on the
same abstracts and an RTL one edit later (11,428 cells against 11,431):

.. list-table::
   :header-rows: 1

   * - Global placement
     - Buffers placed
     - WNS
     - TNS
   * - Routability-driven
     - 9,494
     - -450.4 ps
     - -45,709 ps
   * - Wirelength and timing only
     - 5,267
     - +89.1 ps
     - 0 ps

The bands' capacity is left to global routing, which was not run.

Constant outputs of T
---------------------

An early sign-off run of the top reported::

    fail endpoints/func: 72 endpoints are unconstrained: lp_data[108], lp_data[109], ...

Field bits [60:44] of each link slot are zero for every slot kind, so T drives
them, and notice_class[1], from tie cells, and its abstract had no arc to them.
The abstract script now traces each output port back through buffers, and
where a tie drives it, gives the pin the tie's value as its Liberty function.
The top then propagates those pins as constants, and the early run's
``constrained`` group passes.

Not run
-------

Clock tree, routing and the shift mode's timing were not run. The
utilization of 70.4% that the placement report prints counts the partitions
and is no target at this level.
