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
