Flat timing probe: u_bank0's clock and the scan inputs of u_bank3
=================================================================

What was run
------------

The flat timing check (checks/flat_timing.tcl, unchanged) on the release
build's finals and sign-off SPEF (runs/release.rst), through a wrapper
(runs/flat_timing_probe/probe.tcl, run by runs/flat_timing_probe/run.sh) that
adds X ps to the arc of u_bank0_clock_delay23270, the last of the four
buffers that drive u_bank0's clock pin alone (clock_pin_u_bank0_1, then
u_bank0_clock_delay23225, 23269 and 23270), before the SDC is read. This sta
has no set_annotated_delay, so the wrapper reads the arc's delays and sets
them again with set_assigned_delay, plus X; the added delay is derated as any
cell delay (+15.7 ps late and +14.3 ps early at SS for X = 15), and carries no
change of slew or load. One sta session at a time, 4 threads, about a minute
and 1.5 GB each. Nothing in the design, flow or check was changed. With X = 0
the wrapper's logs equal the release build's line for line.

u_bank0's clock later
---------------------

Functional mode at SS (ps). The budget reference is the pin that the check
prints; its late clock arrival is what the input delays count from.

.. list-table::
   :header-rows: 1

   * - X
     - Setup WNS / TNS
     - Setup / hold across u_bank0
     - u_bank0's port registers from the mean
     - Budget reference (late arrival)
   * - 0
     - -8.8 / -27.2
     - -4.4 / +70.3
     - -16.4
     - u_bank3/u_lines.rdata[247] (649.0)
   * - 5
     - -8.5 / -18.5
     - +0.3 / +75.1
     - -11.7
     - u_bank0/u_tags.partial[335] (648.7)
   * - 10
     - -8.9 / -20.1
     - +5.1 / +79.8
     - -7.1
     - u_bank0/u_tags.ordered[54] (649.1)
   * - 15
     - -13.5 / -38.4
     - +9.8 / +84.6
     - -2.5
     - u_snoop.g_entry[4].entry[42] (653.7)

Hold at SS stays +22.0 ps and the head advance +81.2 ps at every X. At FF,
functional mode passes at every X: hold into u_bank0 falls from +39.5 to
+29.0 ps between X = 5 and 15, and the design's worst hold (+3.8 ps) is on a
path through no partition pin and does not move. Shift mode passes at SS and
FF at every X.

So about 10 ps more clock delay on u_bank0's own branch closes the u_bank0
crossing (-4.4 to +5.1 ps), but not the worst path, scan_in[17] into
u_bank3's scan input, which only moves with the budget reference (the mean of
all registers moves about 0.13 ps per ps of X, the reference pin changes at
every X, and at X = 15 the chosen register's wider early-to-late spread starts
every input 4.7 ps later).

scan_in[17] into u_bank3: flat -8.8 ps, sign-off +8.7 ps
--------------------------------------------------------

Both read the same top SDC: scan inputs get 200 ps in functional mode,
counted from the register whose clock latency is nearest the mean
(at_mean_arrival). The gap of 17.5 ps between the two readings splits so:

.. list-table::
   :header-rows: 1

   * - Cause
     - ps
   * - budget reference: flat, u_bank3/u_lines.rdata[247] at 649.0 ps late; in the top's sign-off, where the partitions are views, u_release_scheduler.order_tag[2][28] at 647.2 ps
     - 1.8
   * - clock arrival at u_bank3's clock pin (1341.0 in sign-off, 1340.2 flat)
     - 0.8
   * - u_bank3's own scan input path (148.0 ps: a 103.8 ps hold buffer HB4xp67 and an input buffer) and its clock tree from the pin (156.1 ps) carry 5% OCV flat; the tru_bank view's setup constraint on scan_in[1] is a single -5.0 ps, which equals those delays without derate (-4.8 ps)
     - 15.0
   * - total
     - 17.6

So the budget reference accounts for about 2 ps. Most of the gap is that the
partition's Liberty view (write_timing_model) holds its input paths and tree
at nominal delay, without the 5% derate that both sign-off and the flat run
apply to cells: the top's sign-off on views reads paths into a partition up
to about 5% of the partition's own input path and tree optimistic. This is a
weakness of the views as the top's sign-off reads them, and is listed in the
README.

The top's part of the path (461.5 ps from the port to place21711/Y) is the
same in both readings.

What was not run
----------------

No delay on the other three buffers of u_bank0's branch, no real clock ECO
(a slower buffer or an added delay cell, with its slew), and no report of the
FF hold path (+3.8 ps). What would close flat timing, from these figures:
about 10 ps more on u_bank0's branch, and about 10 ps of setup on the scan
input paths into the banks in functional mode (the bank's 104 ps hold buffer
behind scan_in, or the top's 461.5 ps from the port), with the views written
so that they carry the derate. Each changes A's layout at a partition and the
top, and none was made.

Closing it by flavor (65faf32)
------------------------------

A further probe on the same finals and SPEF, through a copy of the check
that swaps masters (replace_cell) before the SDC is read, tried flavors on
the top's cells alone. Every top cell on scan_in[17]'s path was already
SLVT, so the scan_in path could move only with the clock of u_bank3. The
set that passed: in the chain of buffers that drives a bank's clock pin
alone, the two nearest u_bank0's pin and the three nearest u_bank3's go from
BUFx4 L to R (15.7 ps later at u_bank0's pin and 23.4 ps at u_bank3's, at
SS). Worst setup and hold, ps:

.. list-table::
   :header-rows: 1

   * - Flat run
     - Before
     - After
   * - func SS
     - -8.8 / +22.0 (FAIL)
     - +3.5 / +22.0
   * - func FF
     - +223.1 / +3.8
     - +221.7 / +3.8
   * - shift SS
     - +6248.2 / +22.0
     - +6265.2 / +22.0
   * - shift FF
     - +6485.0 / +3.8
     - +6490.3 / +3.8

The crossing into u_bank0 went from -4.4 to +10.2 ps and scan_in[17] into
u_bank3 from -8.8 to +8.2 ps; the worst path became fab_srsp_hdr[52] into
u_tx (+3.5 ps), since the mean clock arrival that the input budgets count
from moved 5.2 ps later. The top's own timing on the views, in the same
probe: setup +8.7 to +20.7 ps at SS, hold +3.8 ps at FF unchanged, no pin
over the transition limit. Other sets: one at u_bank0 and two at u_bank3
passed by +2.2 ps; all four at both banks missed by 1.3 ps (into u_tx); all
four at u_bank3 alone missed by 4.4 ps and broke port clock skew.

These five changes are now part of the top's final stage
(flow/tru_top/bank_clock.tcl, after the flavor ECO). A sign-off run of a
top built with them was cut off by a machine restart before it ended, so
these figures are the probe's only.
