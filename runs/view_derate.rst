Derate in the partition views
=============================

What was run
------------

tru_bank A was built from an empty build folder to its final database and
views (``make abstract-tru_bank``, 4 threads, about 33 minutes). In the
ORFS environment of that build, sessions read the database, the final SPEF
and the SDC as flow/common/abstract.tcl does, one corner a session, and
wrote views with write_timing_model with the SDC's derates set and after
unset_timing_derate. A bare sta session then read each view as a cell of a
small wrapper netlist, with the top's 5% derates, propagated clocks and
no input delay, and reported the setup and hold constraint that it reads
from scan_in[1] and the clock-to-output of done_valid at 4 fF.

Findings
--------

* The views written with and without the derates were equal byte for byte
  at SS and at FF, so write_timing_model ignores set_timing_derate.
* A path search (report_checks or find_timing_paths) ahead of
  write_timing_model changed the view's clock-to-output tables (done_valid
  at 1.44 fF, 316.19 to 328.05 ps at SS) and none of its check arcs. The
  view is written first.
* Read as a cell, the view's delay arcs take the reading level's derate
  (done_valid 340.42 ps late and 308.00 ps early at SS, against 340.78 ps in
  the partition's own derated timing), and its check arcs take none.

scan_in[1] at SS, in the partition's own timing: the worst setup path (data
falling) has 136.91 ps of input path and 160.55 ps of tree nominal, 143.75
and 152.52 ps derated, and an 18.63 ps library setup.

.. list-table::
   :header-rows: 1

   * - scan_in[1] as the top reads it (ps)
     - Old view
     - New view
     - Partition, derated
   * - setup, data falling, SS
     - -5.01
     - +9.87
     - +9.86
   * - setup, data rising, SS
     - -25.96
     - -12.43
     - -12.43
   * - hold, data rising, SS
     - +53.65
     - +67.41
     - +67.41
   * - setup, data falling, FF
     - -35.05
     - -26.22
     - not reported
   * - hold, data falling, FF
     - +59.38
     - +68.38
     - not reported

The old view differs by 0.05 x (136.91 + 160.55) = 14.87 ps, the share of
the derate that the top never applied.

Fix
---

flow/common/abstract.tcl writes the view as before, then finds every input
port's worst setup and hold path for each transition and capture clock with
the derates and without, and moves each check table by the difference. On
tru_bank all 1,352 check tables moved, and no delay table changed:

.. list-table::
   :header-rows: 1

   * - Tables
     - Shift at SS (ps)
     - Shift at FF (ps)
   * - 676 setup
     - 9.3 to 21.0 (mean 14.0)
     - 5.4 to 10.3 (mean 8.5)
   * - 676 hold
     - 11.2 to 17.9 (mean 14.3)
     - 7.6 to 10.5 (mean 8.7)

The placed views (ABSTRACT_FROM=place) moved by up to 12.8 ps at SS.

Not run
-------

tru_tx's and the top's views, the top's flow and sign-off on the new views,
and flat timing of either stepping.
