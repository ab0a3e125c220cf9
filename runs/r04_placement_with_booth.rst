Run 04: placement with Booth multipliers
========================================

The RTL of commit 9918150 went through synthesis with ``SYNTH_ARGS = -noabc -booth``, floorplan, global
placement and placement repair, with the flow settings committed in 33d1105, four threads. Timing is at
SS (0.63 V, 100 C) with placement parasitics, scan flip-flops, clock gates, 5% OCV, 30 ps setup
uncertainty and ideal clocks.

============================ ================ ================
figure                       Run 03           Run 04
============================ ================ ================
synthesized cells            130,597          129,101
worst slack, global place    -261 ps          -70 ps
TNS, global place            -47.7 ns         -2.92 ns
worst slack, after repair    -87 ps           0 ps
worst slack, detailed place  -95 ps           -4 ps
TNS, detailed place          -16.1 ns         -0.011 ns
placed cells                                  131,472
SLVT share of cells                           1.2%
utilization at placement     48%              47%
============================ ================ ================

Repair found 114 failing endpoints and met them all, resizing 1,592 cells, 1,541 of them to SLVT.
After detailed placement the worst path is again the lane's symbol-phase set-up
(``job_register`` to ``phase``), which commit c012b4d rebuilds as one product. Global placement took
40 minutes on four threads.

The picture (``layout.png``) shows the eight banks in facing pairs at the four corners of the core,
the northeast keep-out, and the logic gathered at the center between the bank rows, with the bank
ports in the channels between each pair. Congestion was not judged: it needs global routing.

``signoff run signoff/jungfrau_ce.toml --early`` on this run's ``3_place.odb`` passed lock, placement
(taps), sdc, constrained and exceptions in both modes at three corners, with 79,286 timed endpoints and
12 exceptions. It noted that the two reset pins are timed by ``set_max_delay`` alone, with no port budget.
``scripts/check_floorplan.tcl`` passed all 67 of its items on the same database.

Not run here: clock tree, routing, hold repair, and sign-off's timing on extracted parasitics.
