Runs
====

One row per run that decided something. Setup figures are at SS with 5%
derates and 28 ps of uncertainty; until the clock tree is built they use ideal
clocks and placement parasitics. Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - place_tru_bank
     - tru_bank
     - 0bf0335
     - detailed placement
     - +229.1
     - 0
     - not run
     - not run
     - not run
     - 4,682
   * - place_tru_tx
     - tru_tx
     - 0bf0335
     - detailed placement
     - +181.4
     - 0
     - not run
     - not run
     - not run
     - 3,856
   * - place_tru_top (routability-driven placement)
     - tru_top
     - before 0bf0335
     - detailed placement
     - -450.4
     - -45,700
     - not run
     - about 1,150 at global placement
     - not run
     - not recorded
   * - place_tru_top
     - tru_top
     - 0bf0335
     - detailed placement
     - +90.2
     - 0
     - not run
     - not run
     - not run
     - 2,632 own cells
