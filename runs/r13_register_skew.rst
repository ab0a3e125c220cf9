Run 13: register skew by Vt swaps, and the whole sign-off
=========================================================

Run 11's whole sign-off passed, and one of the project's own checks did not: the clock-tree report
read 100.5 ps of register skew on ``clk`` at SS against the project's 100 ps target. Run 13 adds a
register-skew step to the ECO stage's Vt swaps and runs the whole ``make signoff
SIGNOFF_ARGS=--record`` again on the flow of b8809fb, in the same build folder, resuming from Run 11's
saved databases. The RTL is unchanged (c012b4d, ``LANES`` = 3).

Cause
-----

The report takes each register's arrival midway between early and late at one corner. At SS the
spread ran from bank 2's ``read_data[221]`` (444.6 ps) to bank 0's latest read registers (543.1 to
545.2 ps). A probe on Run 11's routed database, with the ECO stage's session (both corners loaded,
the functional constraints, the stage's SPEF), listed the registers of ``clk`` by their late arrival
at the slow corner and their leaf drivers:

.. code-block:: text

   earliest:
     477.7 g_bank[2].u_bank_port/read_data[221]  clock_leaf_2638244  BUFx4_ASAP7_75t_L
     483.7 g_bank[2].u_bank_port/read_data[219]  clock_leaf_2738245  BUFx4_ASAP7_75t_L
     485.3 g_bank[2].u_bank_port/read_data[112]  clkbuf_leaf_35_g_bank[2].u_bank_port/read_clk  BUFx24
   latest:
     579.8 u_dmrs_extractor/pssch_hold[37]       clock_leaf_6838286  BUFx4_ASAP7_75t_L
     582.8 g_bank[0].u_bank_port/read_data[220]  clock_leaf_2338241  BUFx4_ASAP7_75t_L
     585.0 g_bank[0].u_bank_port/read_data[255]  clock_leaf_2438242  BUFx4_ASAP7_75t_L

Both ends sit behind single-register BUFx4 leaves that the tree's balancing step added for far
registers; every register behind the large BUFx24 leaves lies inside the spread. The late arrivals carry the functional
constraints' 5% late derate and spread over 107.3 ps where the report read 100.5 ps. In the same
probe, ``clock_leaf_2338241`` and ``clock_leaf_2438242`` as SLVT and ``clock_leaf_2638244`` as RVT
took the late spread to 96.1 ps, with the worst setup and hold slack unchanged (+5.1 and +5.0 ps).

Fix
---

``flow/eco/vt_swaps.tcl`` gains a register-skew step after the clock-slew swaps. It lists the
registers of ``clk`` (SRAMs apart) by their late arrival, takes the end of the spread whose driver
stands further from the next driver's registers, and swaps that end's leaf driver, to the faster
flavour at the late end and the slower at the early end, through the same guard as every other
swap (no worst slack below its old value and the 5 ps margins, no new endpoint below a margin, no
new slew violator). Each driver is tried once. It aims at 96 ps on the late arrivals, about 90 ps by
the report's measure, and stops there or when neither end has an untried driver.

The stage's log (5_4_eco_swap):

.. code-block:: text

   eco: read, 5_3_fillcell.odb, setup: worst slack 5.1 ps, 0 endpoints below 5 ps
   eco: read, 5_3_fillcell.odb, hold: worst slack -5.8 ps, 52 endpoints below 5 ps
   eco: clock_leaf_2638244 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R (register skew 107.3 ps, early end) ...
   eco: clock_leaf_2438242 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL (register skew 101.3 ps, late end) ...
   eco: clock_leaf_2338241 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL (register skew 99.2 ps, late end) ...
   eco: clock_leaf_2738245 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R (register skew 96.1 ps, early end) ...
   eco: register skew on late arrivals at the slow corner 94.5 ps, from 107.3 ps, with 4 leaf drivers swapped (aim 96 ps)
   eco: 0 clock drivers for slew, 4 for register skew, 2 data-slew drivers and 57 data cells swapped to another Vt flavour
   eco: after the Vt swaps, setup: worst slack 5.1 ps, 0 endpoints below 5 ps
   eco: after the Vt swaps, hold: worst slack 5.0 ps, 0 endpoints below 5 ps
   eco: after the Vt swaps, slew: 0 pins over their limit

The hold swaps then took 57 data cells, one fewer than in Run 11, and the repair step found nothing
to repair and added no cell.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` started at 23:57 and rebuilt the ECO's swap and repair
steps (23:58 to 00:20), the finish and the stream-out (to 00:35), then ran the sign-off run (to
01:53) and the project's own checks on that database:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 850 s
   PASS  electrical   13 of 13 items passed, 1388 s
   PASS  slack        36 of 36 items passed, 1404 s
   PASS  ir           2 of 2 items passed, 2291 s
   PASS  clocks       16 of 16 items passed, 2608 s
   PASS  drc          3 of 3 items passed, 3356 s
   PASS  routing      6 of 6 items passed, 4195 s
   SIGNOFF PASS jungfrau_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures equal Run 11's (``runs/signoff.csv``; the power differs by 0.1 uW) apart from
these, read from the two runs' reports:

=================================== ================= =================
figure                              Run 11            Run 13
=================================== ================= =================
sign-off's ``clock_skew_ns``        0.1005            0.0882
setup at TT                         +127.2 ps         +128.8 ps
setup at SS, hold at FF and SS      +5.1, +5.2, +8.4  +5.1, +5.2, +8.4
data slew at SS                     318.3 ps          318.3 ps
=================================== ================= =================

Own checks on the final database
--------------------------------

The same ``make signoff`` then ran the project's scripts on the same ``6_final.odb`` and sign-off's
SPEF of each corner, and ended at 02:48 with exit status 0 (2 h 51 min in all):

========================================== ===========================================================
check                                      result
========================================== ===========================================================
scan shift (``make scan-shift``)           16 of 16 chains, 18,576 scan flip-flops, none off a chain
four-state reset simulation                passed: every control output known after reset
floorplan targets, placed targets          43 of 43 and 63 of 63; SLVT 4.1% of 147,107 logic cells
                                           (5,970 SLVT, 47 RVT, 6 SRAM-Vt)
clock tree, SS, TT and FF, both modes      12 of 12 at SS and TT, 13 of 13 at FF (the SRAM lead)
hand-off views (``make views``)            abstract 16 of 16, layout 10 of 10, every timing and model
                                           session of each corner and mode passes
formal proofs (``make proofs``)            3 of 3
========================================== ===========================================================

.. code-block:: text

   corner mode  clock registers reg_min reg_max reg_skew SRAM_ps     reg_slew
   SS     func  clk       18506   451.6   539.8     88.2 323.0-337.9     38.5
   TT     func  clk       18506   347.6   423.8     76.2 255.0-268.6     36.0
   FF     func  clk       18506   286.5   360.9     74.4 215.9-229.0     36.3
   PASS clk SRAM lead: 8 of 8 SRAMs lead their bank's registers by at least 30 ps; least 69.1 ps

The register skew is 88.2 ps at SS against 100 ps (Run 11: 100.5 ps), and 76.2 and 74.4 ps at TT and
FF (82.0 and 78.1). The ECO session's estimate, 94.5 ps on late arrivals, is 88.5 ps by the report's
measure at the 107.3 to 100.5 ratio of Run 11, against the 88.2 ps read. The scan-shift mode gives
the same figures. The SRAM lead at FF is now 69.1 ps (bank 0) to 94.9 ps (bank 1): bank 2's earliest
register moved 6.9 ps later at SS, and its lead at FF rose from 65.8 to 69.5 ps. Register clock slew
is unchanged (at most 38.5 ps at SS).

Hand-off views
--------------

``make views``, run by the same ``make signoff``, wrote the views of this final database into
``build/jungfrau_ce/views``. Excerpt of the timing sessions' path summary, functional mode (the
scan-shift mode's hold figures equal these; its setup counts from the 10 ns shift clock):

.. code-block:: text

   views_timing_SS_func.log
   PASS paths clk to clk: setup +5.1 ps, hold +8.4 ps
   PASS paths fft_ in: setup +196.2 ps, hold +45.1 ps
   PASS paths desc_ in: setup +251.7 ps, hold +46.6 ps
   PASS paths est_ in: setup +22.2 ps, hold +109.3 ps
   PASS paths est_ out: setup +196.6 ps, hold +103.7 ps
   PASS paths SRAM out: setup +579.0 ps, hold +8.4 ps
   views_timing_FF_func.log
   PASS paths clk to clk: setup +179.9 ps, hold +5.2 ps
   PASS paths fft_ in: setup +351.8 ps, hold +5.5 ps
   PASS paths desc_ in: setup +402.1 ps, hold +5.9 ps
   PASS paths scan_ in: setup +402.8 ps, hold +8.6 ps
   PASS paths SRAM out: setup +595.2 ps, hold +79.3 ps

Of the 72 path-summary lines of the four timing sessions, compared with Run 11's by ``diff``, only
the SRAM outputs' hold at FF differs, in both modes: +79.3 ps against +78.5 ps.

Pictures
--------

The swaps change no cell's place and no wire, and sign-off's ``ir`` figures equal Run 11's (VDD
1.94%, 13.6 mV; VSS 1.47%). The placement picture and drop maps of Run 11 (``r11_layout_units.png``,
``r11_ir_VDD.png``, ``r11_ir_VSS.png``) therefore show this database too, and were not drawn again.

Stages and where the run resumed
--------------------------------

The build folder held Run 11's saved databases. ``make`` found the inputs of every stage up to the
extraction unchanged and resumed at the ECO's swap step (``make: inputs of stage eco changed``), on
Run 11's ``5_3_fillcell.odb`` and its SPEF. Rebuilt: the swap and repair steps, the finish, the
stream-out, the sign-off run, the views and the own checks. Synthesis to detailed routing with fill
are Run 11's own (``r11_closure_pass.rst``, Stages and where the pass resumes).

Release run
-----------

The release run's clone was brought to b8809fb; from f1eae20 to there only the ECO's scripts and
the Makefile changed, which no stage up to global routing reads, so its saved global-route database
stands. Its detailed routing needs the whole machine for almost five hours (47.8 GB peak, Run 11),
and with the ECO, finish and sign-off about seven and a half hours in all, which one stretch of
machine time does not hold after this run. It was not started in this session.
