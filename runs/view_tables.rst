Partition views as tables over the pins' transitions
====================================================

Probes of 2026-12-27 on the layouts of the build of 81fb9ee's files (its
build folder, runs/release.rst, section Build at 81fb9ee with the top's B
routing mended), before and after flow/common/abstract.tcl wrote its views as
tables. The scripts are in runs/view_tables/; none is run by the build.

The views before
----------------

write_timing_model gave each check arc and each clock tree arc of a
partition's view one figure, and each clock-to-output arc a table over the
load alone, all at the transitions of the view's own session: the SDC is read
without a driving cell, so every port had none. In tru_bank's slow view,
search_partial[9] had a setup figure of -26.2 ps (falling data).

top_pins.tcl on the top's sign-off layout at SS, func mode, with those views:

- the top's tree reaches the clock pins at 20.8 ps (u_bank0), 21.2 ps
  (u_bank3) and 16.7 ps (u_tx);
- of 1572 partition input pins, the top drives 1395 above 25 ps, 780 above
  50 ps, 442 above 75 ps, 86 above 100 ps and 1 above 125 ps;
- u_snoop.search_partial[9] into u_bank0 reads +25.2 ps, its data arriving at
  the pin at 1347.0 ps with a 108.6 ps transition.

Flat timing of the same layout (checks/flat_timing.tcl, with a
report_checks through that pin added to a copy) reads the path at -8.6 ps.
Behind the pin, the bank's hold cell hold3842 (HB4xp67) takes 140.5 ps at a
108.7 ps input transition, ahead of the input buffer input337.

The views now
-------------

abstract.tcl writes the model at clock pin transitions of 0, 10, 20 and
40 ps. Every check arc becomes a table over the data pin's transition (0, 25,
50, 75, 100, 150 and 200 ps) and the clock pin's; every clock-to-output arc a
table over the clock pin's transition and the load; the clock tree arcs a
table over the clock pin's transition. A check figure is the model's own at
that clock transition, moved by the derate there and by what the data
transition adds, derated, to the port's worst path.

tru_bank's slow view written so from the routed database (3 min 38 s on four
threads): 1352 check arcs, 1248 delay tables, 4 clock tree figures. The setup
figure of search_partial[9], falling, is -26.2 ps at no transition, +2.8 ps at
100 ps of data and 20 ps of clock transition, and +22.6 ps at 150 and 20.

top_pins.tcl with that view: the path reads -7.2 ps, against -8.6 ps flat.

bank_port.tcl on tru_bank's routed database gives the derated margin of the
port's worst setup path at 108.7 ps of data and 18.9 ps of clock transition
(flat timing's transitions at the pin and at the bank's first clock buffer)
as -25.30 ps; the table's points at 100 and 150 ps put it at -25.5 ps, so
linear interpolation over the table costs about 0.2 ps there. Of the 1.4 ps
by which the view still reads the path better than flat timing, 0.9 ps is the
capture clock's arrival at the bank's pin (1343.0 ps through the view, whose
clock pin capacitance of 2.48 fF is one lumped figure, against 1342.1 ps
flat, where the net inside is distributed), and 0.5 ps lies in the check
figure.

The top's flow repairs setup to a margin of 20 ps (SETUP_SLACK_MARGIN in the
top's configuration). Whether the top built on these views passes flat timing
is for the build to show (runs/release.rst).
