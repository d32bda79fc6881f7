Trial: the top's B routing with the clock nets held
===================================================

What was run
------------

runs/clock_hold_trial/hold_clock_route.py (openroad -python, twelve threads)
on the first pass's database before its router (eco_pass1_pre_route.odb of
the release build's top B, scripts of 7b5b832: the 864 touched nets with
guides and no wires). Each of the 569 clock nets with wires got its wire's
27,704 shapes as special wiring, its guides saved and cleared, its wire
detached and the net made special; then set_routing_layers -signal M2-M7 and
detailed_route with 64 passes. A first try without clearing the guides
stopped with DRT-0218 ("Guide is not connected to design") on the clock
nets; a second ran the router on one thread (no set_thread_count) and was
stopped.

Result
------

With the clock nets held, the router went::

    [INFO DRT-0199]   Number of violations = 7358.
    [INFO DRT-0199]   Number of violations = 401.
    [INFO DRT-0199]   Number of violations = 247.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

that is no marker after its 6th pass (10 min 51 s), against 27 passes
(1,309 s) in the ECO whose router could move the trunk. The three markers
of passes 4 and 5 were M4 to M6 spacing between signal nets and u_bank1's
obstruction, not clock nets. Then the session crashed (signal 11) in the
router's post-processing, before the script removed the special wiring and
attached the clock wires again, so no routed database was written, and
whether the clock nets stay connected (the check of
runs/clock_hold_trial/check_opens.tcl) was not run.

So holding the clock wiring lets the touched nets route clean and fast; the
crash and the return of the wires are what remain to be made to work (for
example by the route of the guide, in a session of its own from the DEF, with
the held nets' wiring taken back afterwards). The trial changes no file of
the flow.

From the DEF (d8fdfb5)
----------------------

The same holding, written as eco/held_route.tcl, ran in an openroad session
(Tcl, twelve threads) that read the platform's and the partitions' LEFs, the
same first-pass database written as DEF, and its guides (write_guides), in
place of the .odb; the script was run by hand on the release build's
eco_pass1_pre_route.odb (environment as the ECO gives it). It held the same
569 clock nets (27,704 shapes), and the router ended::

    [INFO DRT-0199]   Number of violations = 7613.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    ECO routing: router attempt 1 ended after 992 s
    ECO routing: no marker left before repair round 1
    ECO held routing: written /tmp/t/held/routed.def

with no crash. The splice (splice_routes in eco/full_route.tcl), in a
session that read eco_pass1_pre_route.odb and the routed DEF as a second
chip, took 13 s::

    ECO routing spliced: 1196 nets with new wires, 27876 unchanged, 569 clock nets held

and left no net of two or more pins without a wire. Before that, the same
session read the unrouted DEF back as a second chip and compared every
net's wire shape by shape with the database's: 28,777 equal, none
different, none missing, so the DEF round trip itself changes no wire. The
copy of a wire between the two chips (dbWire append) was checked shape by
shape on every copied net. The router's connectivity check at its end is
the held session's; sign-off's routing, LVS and parasitics checks judge the
result in B's run (runs/eco_tru_top.rst).
