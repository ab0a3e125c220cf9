Run 06: placement of the committed design
=========================================

A clean worktree of commit 8f19afb (RTL of c012b4d, with the lane's symbol phase as one product) was
built from an empty folder with ``make place`` on eight threads: synthesis, floorplan, global placement,
placement repair and detailed placement. Timing is setup at SS with placement parasitics, scan
flip-flops, clock gates, 5% OCV, 30 ps uncertainty and ideal clocks.

============================ ================ ================
figure                       Run 04           Run 06
============================ ================ ================
synthesized cells            129,101          128,857
worst slack, global place    -70 ps           -89 ps
TNS, global place            -2.92 ns         -4.66 ns
failing endpoints repaired   114              152
worst slack, detailed place  -4 ps            -3.6 ps
TNS, detailed place          -0.011 ns        -0.014 ns
placed cells                 131,472          130,696
SLVT share of cells          1.2%             1.2%
standard-cell area           18,386 um2       18,268 um2
utilization                  46.5%            46.4%
die                          300.5 um square  300.2 um square
============================ ================ ================

The phase set-up path of Run 04 is gone. The worst path after detailed placement now runs in the angle
unit, from the tag of the report being taken to the kept partial sums (``take_tag`` to
``g_sums[1].kept[55]``), 3.6 ps short. ``scripts/check_floorplan.tcl`` passed all 67 items on this
database: outline, macro orientation and legality, channels, keep-out, pin edges, routing layer
setting, 16 scan chains (15 of 1,233 or 1,234 flip-flops on ``clk`` and one of 73 on ``apb_clk``),
supplies and SLVT share.

``scripts/scan_shift_sim.sh`` on the same database shifted a pseudo-random pattern through all 16
chains at 100 MHz and got every bit back after each chain's length: 16 passed, 0 failed. It builds the
netlist in Verilator in about six minutes.

The picture (``layout.png``) is this run's detailed placement.

Not run here: clock tree, routing, hold, and sign-off timing on extracted parasitics.
