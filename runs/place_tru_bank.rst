tru_bank through placement
==========================

We took tru_bank from RTL through global placement, repair_design and detailed
placement with ``make place-tru_bank`` (ORFS, asap7, 4 threads). Synthesis ran
at 943 ps with the adder map off, ``-noabc`` and LVT, RVT and SLVT offered.
Scan flops were swapped in after the floorplan and stitched into four chains
after global placement. The run took 8 min 42 s from RTL, 1 min 48 s of it in
global placement; ``make ci-place`` from the macro placement through the
placement check took 5 min 28 s. Timing is at SS with the 5% derates, 28 ps of setup
uncertainty, ideal clocks and placement parasitics, in functional mode.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 9,107
   * - Without buffers
     - 8,432
   * - Without buffers and ties
     - 8,431
   * - Flops
     - 2,187
   * - Buffers
     - 675
   * - Clock gates (tru_clock_gate)
     - 3
   * - Standard cell area
     - 1,304 um2
   * - Flavors (LVT, RVT, SLVT)
     - 26.1%, 60.3%, 13.6%

Outline
-------

The outline is 110.7 x 86.4 um, with a core of 108.54 x 84.24 um (312 rows).
The width was set from the synthesized area: standard cells plus the scan swap
(0.073 um2 more a flop) and about 8% for taps and repair, plus 3,200 um2 of
SRAMs (two 64x256 and one 64x28 by their LEF), at 53% of the core.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells placed
     - 11,085 (2,187 flops, 1,621 buffers, 1,033 taps)
   * - Standard cell area
     - 1,577 um2
   * - Utilization (cells, taps and SRAMs over the core)
     - 52.2%
   * - Scan chains
     - 546, 547, 547, 547 flops
   * - WNS, TNS at SS
     - +229.1 ps, 0 ps

The worst paths, grouped by start and end with bit indices dropped (Yosys
suffixes such as ``$_DFF_P_`` are left out here). Depth counts the cells after
the launching register, with buffers and inverters of them in brackets::

      slack  depth   ends  path
      229.1   4(4)      6  u_offer.offer_index[0]/QN -> offer_index[0]
      288.2   2(2)      1  u_tags.drop_duplicate/QN -> drop_duplicate
      296.5  10(2)      6  release_valid_q/QN -> u_offer.offer_index[0]/D
      298.1   2(2)    256  u_lines.rdata[231]/QN -> rdata[231]
      307.5  12(4)      1  beat_index_q[0]/QN -> u_tags.drop_duplicate/D
      309.7  11(3)      1  release_valid_q/QN -> u_offer.offer_valid/D
      313.1   9(6)    280  notice_valid_q/QN -> u_tags.partial[688]/D

The tightest are output ports against their 470 ps budget; the deepest
register path has 12 cells. Nothing needs an RTL change at this stage. Paths
through the SRAMs rest on the typical-only fakeram Liberty with a 10% derate,
so their slack is an estimate.

Two fixes on the way
--------------------

The first detailed placement stopped::

    [WARNING DPL-0004] Placed in rows check failed (348).
    [ERROR DPL-0033] detailed placement checks failed.

The 348 cells were the endcaps of the rows beside the line SRAMs. We had held a
strip along each SRAM pin edge at 50% density with ``create_blockage
-max_density``, for the hold buffers that the SRAM inputs will need, and the
detailed placer treats such a blockage as a hard one. The strips became soft
blockages 2.16 um wide beyond the halo: global placement stays out, and the
legalizer and the later hold repair may still use them.

The first placement check then found 3,274 supply pins unconnected, on every
buffer that repair_design had added after the power grid. A
``global_connect`` after detailed placement (supply_connect.tcl) cleared them,
and ``make ci-place`` now reports ``Placement check: clean``.

Not run
-------

Clock tree, routing and the shift mode's timing were not run. In shift mode
OpenSTA leaves the registers behind clock gates unclocked (1,792 endpoints),
because the gates' SE pin is held at 1; our own placement check runs the
functional mode only.
