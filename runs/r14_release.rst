Run 14: the release run
=======================

The release run is the whole ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone
of commit 156405d into an empty build folder, asked for with the hand-off. The RTL is the frozen
c012b4d (``LANES`` = 3), and the flow is Run 13's: from b8809fb to 156405d only records and
documents changed.

Earlier attempt
---------------

A first release run started at 18:03 on 2026-12-25 from an empty build folder and a clone of
f1eae20, and reached global routing at 19:56. Its detailed routing began at 03:12 on 2026-12-26 and
was ended by a stop of the machine at about 03:40, before it saved a database. The machine was then
replaced, and its build cache, with that run's saved stages, went with it. Nothing of that attempt
is used here.

Stages
------

The run started at 03:42 on 2026-12-26 on the new machine, with the build folder empty, ran without
a stop and ended at 09:36 (5 h 54 min) with every check passed. Every stage was built by this run:

============================= ================ ============= =====================================
stage                         ended, Dec 26    elapsed       on the earlier machine
============================= ================ ============= =====================================
synthesis                     03:48:58         6 min 40 s    9 min (earlier release attempt)
floorplan, macros, taps, grid 03:50:33         1 min 35 s    about 2 min (earlier release attempt)
placement                     04:04:27         13 min 54 s   18 min (earlier release attempt)
clock tree                    04:22:37         18 min 7 s    30 min (earlier release attempt)
global routing                04:58:36         35 min 57 s   64 min 52 s (Run 11)
detailed routing              07:36:04         2 h 37 min    4 h 47 min (Run 11)
fill, extraction, ECO         07:51:14         15 min 10 s   22 min (Run 13)
finish, stream-out            08:01:24         10 min 10 s   15 min (Run 13)
sign-off run                  08:55            54 min        78 min (Run 13)
own checks                    09:36:10         41 min        55 min (Run 13)
============================= ================ ============= =====================================

This machine runs the stages about twice as fast as the one that made Runs 11 and 13 (pin access
6 min 13 s against 14 min 43 s, iteration 0 of detailed routing 42 min against 76 min, at the
same eight threads). A rehearsal of continuous integration (``.ci/run`` on a clean clone of 156405d
with an empty ``HOME``) ran beside global routing's hold repair from 04:39 to 04:54 and passed
(14 min 46 s); it shares no file with the release run, and global routing's results equal Run 11's
(below).

Equality with Run 11
--------------------

Run 11's databases were on the replaced machine and could not be compared byte for byte. The logs
give the same figures at every stage that Run 11's record names:

=========================================== ================== ==================
figure                                      Run 11 (13)        release run
=========================================== ================== ==================
clock tree's hold repair, last pass's line  957                957
global routing, wire before the repairs     1,531,584 um       1,531,584 um
global route's hold endpoints and buffers   1,469 and 1,636    1,469 and 1,636
detailed routing, violations by iteration   46,927, 6,398,     46,927, 6,398,
                                            4,434, 156, 2, 0   4,434, 156, 2, 0
detailed routing, wire and vias             1,302,402 um,      1,302,402 um,
                                            1,531,716          1,531,716
ECO before the swaps, setup and hold        +5.1 and -5.8 ps,  +5.1 and -5.8 ps,
                                            52 below 5 ps      52 below 5 ps
ECO swaps (skew, data slew, data cells)     4, 2, 57           4, 2, 57
ECO after the swaps, setup and hold         +5.1 and +5.0 ps   +5.1 and +5.0 ps
=========================================== ================== ==================

The flow is deterministic at a fixed thread count, and the faster machine changed only the times.

The tree stage's "Inserted 957 hold buffers" counts only the last of its hold repair's four passes.
Counted in the databases (Run 15), this run's tree stage holds 10,800 HB4xp67 hold buffers, global
routing adds 1,636 BUFx2, and the final database holds 12,436 cells named as hold buffers.

Detailed routing
----------------

Detailed routing ran on eight threads, as in Runs 09 and 11, and ended with no violations after six
iterations, each with Run 11's count (above):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 18:27:51, elapsed time = 02:28:53, memory = 41079.55 (MB), peak = 46647.06 (MB)
   Total wire length = 1302402 um.
   Total number of vias = 1531716.
   Elapsed time: 2:37:26[h:]min:sec. CPU time: user 68022.08 sys 1979.07 (741%). Peak memory: 47766592KB.

========= ======================= =================
iteration release run elapsed     Run 11 elapsed
========= ======================= =================
pin acc.  6 min 13 s              14 min 43 s
0         42 min 7 s              76 min 37 s
1         56 min 10 s             94 min 59 s
2         33 min 2 s              60 min 39 s
3         15 min 17 s             32 min 30 s
4         2 min 3 s               3 min 26 s
5         8 s                     13 s
========= ======================= =================

Memory
------

The stage's peak was 47,766,592 kB (Run 11: 47,789,384 kB) against the machine's 49,487,520 kB. A
logger read the machine's available memory and the swap in use every 30 s from 05:00 to the end of
the stage: the available memory fell to 1.05 GB at 06:33, in iteration 1, with no other job running.
A 16 GB swap file was enabled on the machine at 05:00, two minutes into the stage, as a guard against
the kernel's out-of-memory kill, as in Run 11. It was never used (0 kB at all 313 readings) and was
switched off and removed at 07:37, after the stage. The stage fits this machine from committed files
with about 1 GB to spare, as Run 11 found; the thread count cannot lower that (Run 11's record,
Detailed routing: time and memory).

ECO and finish
--------------

Fill took 23 s. The ECO stage read the filled database at both corners and made Run 13's swaps, in
the same order, with the same figures (log ``5_4_eco_swap``, summary lines):

.. code-block:: text

   eco: read, 5_3_fillcell.odb, setup: worst slack 5.1 ps, 0 endpoints below 5 ps
   eco: read, 5_3_fillcell.odb, hold: worst slack -5.8 ps, 52 endpoints below 5 ps
   eco: register skew on late arrivals at the slow corner 94.5 ps, from 107.3 ps, with 4 leaf drivers swapped (aim 96 ps)
   eco: 2 drivers swapped for data slew; 0 pins still over their limit:
   eco: 0 clock drivers for slew, 4 for register skew, 2 data-slew drivers and 57 data cells swapped to another Vt flavour
   eco: after the Vt swaps, setup: worst slack 5.1 ps, 0 endpoints below 5 ps
   eco: after the Vt swaps, hold: worst slack 5.0 ps, 0 endpoints below 5 ps
   eco: after the Vt swaps, slew: 0 pins over their limit

The repair step found nothing to repair (``eco: nothing to repair; the database is written as it
is``), and the finish wrote ``6_final.odb``, its GDS with fill and its SPEF.

Sign-off
--------

The sign-off run (``signoff run signoff/jungfrau_ce.toml -j 8 --record``, 08:01 to 08:55):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 510 s
   PASS  electrical   13 of 13 items passed, 806 s
   PASS  slack        36 of 36 items passed, 814 s
   PASS  ir           2 of 2 items passed, 1451 s
   PASS  clocks       16 of 16 items passed, 1684 s
   PASS  drc          3 of 3 items passed, 2162 s
   PASS  routing      6 of 6 items passed, 2710 s
   SIGNOFF PASS jungfrau_ce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check had nothing to compare in this run: it looks for the locked files beside the
project's folder, and the release clone lies in the build cache, where they are not. Run 13's run,
from the working checkout, passed it. ``signoff lock`` in the working checkout at 156405d gives
``LOCK PASS`` (0 of 1 locked files missing or changed), and the release clone's
``signoff/jungfrau_ce.limits.toml`` equals that checkout's, so the limits that this run judged
against are the locked ones. The next release run should be cloned beside the locked files.

``--record`` wrote ``runs/signoff.csv`` again, and the file equals the committed one, Run 13's,
byte for byte. Every figure of the report that Run 13's record names is equal too:

.. code-block:: text

   setup_slack_func_SS_ns  0.00505   hold_slack_func_FF_ns  0.005177   hold_slack_func_SS_ns  0.008386
   setup_slack_func_TT_ns  0.128797  setup_slack_func_FF_ns 0.179862   hold_slack_func_TT_ns  0.012223
   clock_skew_ns           0.08824   ir_drop_pct            1.9384     power_mw               86.4476
   placed_cells            147107    wire_length_um         1302402.9  vias                   1531716

No figure differs from Run 13's, and none from Run 11's other than those that Run 13's register-skew
step moved (Run 13's record, Sign-off).

Own checks on the final database
--------------------------------

The same ``make signoff`` then ran the project's scripts on the same ``6_final.odb`` and sign-off's
SPEF of each corner:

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

These are Run 13's figures (Run 13's record, Own checks on the final database), and the scan-shift
mode gives the same. The views' path summaries of the functional mode at SS and FF (excerpt below)
equal the lines that Run 13's record quotes and the interface table of the integration notes; Run
13's view files themselves were on the replaced machine and were not compared.

.. code-block:: text

   views_timing_SS_func.log
   PASS paths clk to clk: setup +5.1 ps, hold +8.4 ps
   PASS paths fft_ in: setup +196.2 ps, hold +45.1 ps
   PASS paths est_ in: setup +22.2 ps, hold +109.3 ps
   PASS paths SRAM out: setup +579.0 ps, hold +8.4 ps
   views_timing_FF_func.log
   PASS paths clk to clk: setup +179.9 ps, hold +5.2 ps
   PASS paths fft_ in: setup +351.8 ps, hold +5.5 ps
   PASS paths desc_ in: setup +402.1 ps, hold +5.9 ps
   PASS paths scan_ in: setup +402.8 ps, hold +8.6 ps
   PASS paths apb_ in: setup +5666.4 ps, hold +10.0 ps

Pictures
--------

``r14_layout_units.png`` is the placement of this run's ``6_final.odb`` by unit, drawn by the two
scripts of ``make image`` run by hand on that database (147,107 cells; taps, fill and decap left
out). The cells lie where Run 11's picture of its final database shows them, but the two files differ
and the new one draws the cells denser, with the drawing scripts unchanged since Run 11; whether the
drawing library of the new machine or the database causes that was not looked into. The congestion map and the drop maps of Run 11 were not drawn again: global routing and
sign-off's ``ir`` gave the same figures here (20.86% of tracks with no overflow; VDD 1.94%, 13.6 mV).

What was not run
----------------

``signoff run --release``, the tool's release bars, was not run on this database. The configuration
lists no fault or extra bench that only those bars would judge, so no check is known to differ, but
that verdict was not read. The ``lock`` check is covered above.

