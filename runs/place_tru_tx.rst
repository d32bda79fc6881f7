tru_tx through placement
========================

We took tru_tx from RTL through global placement, repair_design and detailed
placement with ``make place-tru_tx`` (ORFS, asap7, 4 threads), with the same
synthesis, scan and timing settings as tru_bank: 943 ps, SS, 5% derates, 28 ps
of setup uncertainty, ideal clocks, placement parasitics, functional mode.
Synthesis took 2 min 8 s, and floorplan and placement 10 min 6 s.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 19,282
   * - Without buffers
     - 17,678
   * - Without buffers and ties
     - 17,676
   * - Flops
     - 4,396
   * - Buffers
     - 1,604
   * - Clock gates (tru_clock_gate)
     - 37
   * - Standard cell area
     - 2,931 um2
   * - Flavors (LVT, RVT, SLVT)
     - 25.7%, 55.8%, 18.6%

Outline
-------

The first outline, 85.32 x 86.4 um, came from an earlier synthesis of 2,807 um2
and placed at 52.5%. The RTL then grew to 2,931 um2 and 4,396 flops, and the
same outline placed at 55.0%, so T was widened to 88.56 x 86.4 um (core 86.40 x
84.24 um), which places at 53.0%.

.. list-table::
   :header-rows: 1

   * - Outline
     - Utilization
     - WNS
   * - 85.32 x 86.4 um
     - 55.0%
     - +171.6 ps
   * - 88.56 x 86.4 um
     - 53.0%
     - +181.4 ps

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells placed
     - 20,884 (4,396 flops, 1,912 buffers, 1,096 taps)
   * - Standard cell area
     - 3,341 um2
   * - Register files (LEF)
     - 515 um2
   * - Utilization (cells, taps and register files over the core)
     - 53.0%
   * - Scan chains
     - 1,099 flops each
   * - WNS, TNS at SS
     - +181.4 ps, 0 ps

The worst paths, grouped by start and end with bit indices and Yosys suffixes
dropped; depth counts the cells after the launch, buffers and inverters in
brackets::

      slack  depth   ends  path
      181.4  14(3)      6  u_requests.loaded_valid_q/QN -> u_requests.ordered_stored_q[3]/D
      204.4  12(3)      5  u_requests.loaded_valid_q/QN -> u_requests.ordered_head_q[4]/D
      223.7   5(0)      3  pl_trdy -> u_fifo.total_q[1]/D
      227.0  15(5)      1  u_requests.loaded_q[11]/QN -> u_requests.u_other.head_busy/D
      228.2  15(5)      1  u_requests.loaded_q[11]/QN -> u_requests.u_ordered.head_busy/D
      234.3  12(3)      1  u_responses.loaded_q[21]/QN -> u_responses.u_head.head_busy/D
      248.4  12(5)      7  u_requests.loaded_valid_q/QN -> u_requests.u_queue.u_macro/raddr_in[1]

The request queue's head logic is the deepest, at 14 to 15 cells, and still
has 180 ps. pl_trdy, which moves the output FIFO's head unregistered, has
224 ps left against its 410 ps budget. Paths into and out of the register
files rest on the typical-only fakeregfile Liberty with a 10% derate, so their
slack is an estimate; in the narrower outline the worst path started at the
request queue's read data (+97.5 ps in an earlier synthesis).

Not run
-------

Clock tree, routing and the shift mode's timing were not run.
