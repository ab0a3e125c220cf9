Run 15: power and static IR of the release database at SS, TT and FF, its hold buffers, and the release check
==============================================================================================================

Run 15 reads the release database of Run 14 (flow of 156405d) and changes nothing in it: no stage
of the flow ran, and the layout, the RTL, the testbench and the locked limits are 1.0's. It makes
the reports of release 1.0.1. This record gives sign-off's power and static IR at the three corners;
``r15_worst_paths.rst`` gives the worst paths and what limits the period. The release check (``signoff run --release``) is under
`Release check`_ below.

Set-up
------

Run 14's build folder was kept on this machine. A clean clone of 68e8c98 was made beside the
locked files, so that sign-off's ``lock`` check finds them, and its ``build`` was linked to Run 14's
build folder. The clone was brought to ea5a559 (the views' endpoint report) before ``make views``
ran; no file that a sign-off check reads differs between 156405d and ea5a559 but the two new
corner configurations.

Sign-off's ``power`` and ``ir`` checks take their corner from ``[power] corner``, the typical one by
default. Each extra corner therefore has a configuration of its own, ``signoff/jungfrau_ce_SS.toml``
and ``signoff/jungfrau_ce_FF.toml``, which includes ``signoff/jungfrau_ce.toml`` whole (limits, feed
points, the 4 mW a bank, the workload, the modes) and adds only the corner and a name,
``jungfrau_ce-SS`` or ``jungfrau_ce-FF``. A row that one of them puts into ``signoff/pending`` is
then keyed to that variant, and the main run never meets it (design review P2). A ``-D`` variable
could not serve: the corner is not a path, and ``[vars]`` fills paths only. ``make corner-power``
runs both with ``--only power,ir``, each into a folder of its own, and writes each corner's summary
(``scripts/power_report.py``) and drop maps beside the views' reports; ``make signoff`` runs it after
the main sign-off run, so that a release run makes these reports from the database that it signs
off. The typical corner's figures are the main run's own. ``scripts/power_report.py`` stops on
anything that it cannot read or that does not add up; told that Run 14's typical folder was the SS
corner, it refused it ("the power check ran at corner TT, not SS").

Commands, from the clone, between 15:36 and 16:23 on 2026-12-26:

.. code-block:: text

   make corner-power-run-SS NUM_CORES=4      15:36 to 15:59, SIGNOFF PARTIAL, power and ir pass
   make corner-power-run-FF NUM_CORES=4      16:01 to 16:18, SIGNOFF PARTIAL, power and ir pass
   make corner-power-report-TT               Run 14's main sign-off folder
   make corner-power-report-SS
   make corner-power-report-FF

The two corner runs used four threads each, beside the release check (eight threads) and ``make
views``; the machine's available memory stayed above 19.6 GB. Each run's own lines:

.. code-block:: text

   signoff 1.6d: jungfrau_ce-SS (block, asap7)
   PASS  power        4 of 4 items passed, 551 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1105 s
           note: static, with ideal supplies: VDD at the 36 points of power.sources; VSS at the 36 points of power.sources
   figures: power_mw=82.869
   SIGNOFF PARTIAL jungfrau_ce-SS (not signed off): 2 passed; not run: lock, design, ...

   signoff 1.6d: jungfrau_ce-FF (block, asap7)
   PASS  power        4 of 4 items passed, 472 s
   PASS  ir           2 of 2 items passed, 939 s
   figures: power_mw=97.253
   SIGNOFF PARTIAL jungfrau_ce-FF (not signed off): 2 passed; not run: lock, design, ...

Every run simulated the same bench run, ``+test=workload``, for 53,875.6 ns, on the final netlist,
and annotated 100% of its 514,556 pins. The drop is taken against each corner's own supply, which
sign-off's ``ir`` reads from the corner's Liberty (0.63 V at SS, 0.70 V at TT, 0.77 V at FF).

Power by corner
---------------

Sign-off's figures, in mW, on the bench's sustained workload:

============================== ======== ======== ========
component                      SS       TT       FF
============================== ======== ======== ========
total                          82.87    86.45    97.25
internal                       38.83    41.85    49.49
switching                      8.81     11.32    14.59
leakage                        3.23     1.28     1.17
clock network                  10.49    12.19    16.77
sequential                     5.91     6.70     8.63
combinational                  11.72    12.81    17.10
SRAM macros                    54.75    54.75    54.75
logic (total less SRAM macros) 28.12    31.70    42.51
============================== ======== ======== ========

The SRAM macros' 54.75 mW is the same at every corner: it is 8 times the 4 mW a bank that the drop
analysis assumes, plus each bank's 2.84 mW from the ``fakeram7_256x256`` Liberty, which has one
typical view only. Every total, and every drop below, rests on that view and is an estimate. The
logic's own share follows the corner: 28.1 mW at SS, where the supply is lowest, and 42.5 mW at FF.

Leakage by flavour
------------------

From each instance's leakage in sign-off's ``power/instances.tsv``, in uW. Logic is the 147,107
cells that are not fill, decap, tap or SRAM; the 264,076 fill, decap and tap cells leak nothing in
their Liberty. The corners' temperatures are Liberty's: 100 C at SS, 25 C at TT, 0 C at FF.

=============== ======== ========== ========== ==========
flavour         cells    SS, 100 C  TT, 25 C   FF, 0 C
=============== ======== ========== ========== ==========
LVT             141,084  1,792.8    181.0      97.3
SLVT            5,970    404.8      68.1       44.2
RVT             47       below 0.1  below 0.1  below 0.1
SRAM-Vt         6        below 0.1  below 0.1  below 0.1
logic           147,107  2,197.7    249.1      141.5
SRAM macros     8        1,031.2    1,031.2    1,031.2
=============== ======== ========== ========== ==========

The figure that a standby budget reads is the logic's leakage at SS and 100 C: 2.20 mW, 8.8 times
its typical value. The SRAMs' 1.03 mW is their typical view's at every corner, an estimate; real
SRAM leakage at 100 C would be higher.

Static IR drop by corner
------------------------

Sign-off's ``ir`` at the 36 feed points of each rail (``signoff/power_sources.toml``), limit 3% of
the corner's supply:

====== ======= ============== ============== ===================== ====================
corner supply  VDD drop       VSS drop       left to the top, VDD  left to the top, VSS
====== ======= ============== ============== ===================== ====================
SS     0.63 V  13.2 mV, 2.10% 10.0 mV, 1.59% 0.90 points (5.7 mV)  1.41 points (8.9 mV)
TT     0.70 V  13.6 mV, 1.94% 10.3 mV, 1.47% 1.06 points (7.4 mV)  1.53 points (10.7 mV)
FF     0.77 V  15.0 mV, 1.95% 11.7 mV, 1.52% 1.05 points (8.1 mV)  1.48 points (11.4 mV)
====== ======= ============== ============== ===================== ====================

Every rail is within 3% at every corner, so ``signoff/pending`` gets no row. The worst point is the
same at every corner: on VDD, ``bank_clock_buffer_6`` at (214.8, 224.4) um, between banks 6 and 7 at
the north edge, 28.0 um from the nearest VDD feed point at (239.7, 211.4); on VSS, ``delaybuf_3_clk``
beside it at (214.8, 224.6) um, 8.8 um from the VSS point at (214.7, 233.4). The SRAMs drop 6.2 to
12.0 mV on VDD at SS (bank 4 the most) and 5.3 to 9.9 mV at FF.

At SS the drop is lowest in millivolts, because the logic's power is, but highest as a share of the
supply, since the SRAMs' fixed 54.75 mW draws its current against 0.63 V. The top's share is
therefore smallest at SS: 0.90 points on VDD, against the 1.06 that the integration notes gave from
the typical corner (design review P5, which expected about 2.2% at SS).

.. code-block:: text

   VDD: worst drop 13.2 mV (2.10% of 0.63 V) at bank_clock_buffer_6 (214.8, 224.4) um; limit 18.9 mV (3%); 0 of 411191 nodes over; mean 3.6 mV
   VSS: worst drop 10.0 mV (1.59% of 0.63 V) at delaybuf_3_clk (214.8, 224.6) um; limit 18.9 mV (3%); 0 of 411191 nodes over; mean 3.5 mV
   VDD: worst drop 15.0 mV (1.95% of 0.77 V) at bank_clock_buffer_6 (214.8, 224.4) um; limit 23.1 mV (3%); 0 of 411191 nodes over; mean 4.0 mV
   VSS: worst drop 11.7 mV (1.52% of 0.77 V) at delaybuf_3_clk (214.8, 224.6) um; limit 23.1 mV (3%); 0 of 411191 nodes over

Drop maps at SS (VDD, VSS) and FF (VDD, VSS), each rail's drop from sign-off's node voltages with
the feed points and the SRAMs. The typical corner's maps are ``r11_ir_VDD.png`` and
``r11_ir_VSS.png``: ``make ir-map`` on Run 14's database draws them byte for byte.

.. image:: r15_ir_SS_VDD.png
.. image:: r15_ir_SS_VSS.png
.. image:: r15_ir_FF_VDD.png
.. image:: r15_ir_FF_VSS.png

Hold buffers, counted
---------------------

The records and notes up to Run 14 gave 2,593 hold buffers for Runs 11 to 14: 957 from the clock
tree stage and 1,636 from global routing, the numbers of the repairs' ``Inserted N hold buffers``
lines. Counted in Run 14's databases, by cells whose instance name is ``hold`` and a number at any
level of the hierarchy:

================== ================ ===================================================
database           hold buffers     cells
================== ================ ===================================================
3_place            0
4_1_cts            10,800           10,800 HB4xp67 (LVT)
5_1_grt            12,436           10,799 HB4xp67, 1,636 BUFx2, 1 BUFx4 (one HB4xp67
                                    resized)
6_final            12,436           the same cells; the ECO's swaps moved 29 HB4xp67 and
                                    15 BUFx2 to RVT or SRAM Vt, and one HB4xp67 to SLVT
================== ================ ===================================================

The clock tree stage's repair ran in four passes, and its buffer count started again at each: the
log's table shows about 838, 2,101, 6,891 and 957 buffers at the passes' ends, and the closing line
``Inserted 957 hold buffers`` gives the last pass alone. Global routing's repair ran in one pass,
and its 1,636 is its cells. The final database of Runs 11, 13 and 14 thus holds 12,436 hold buffers,
of 147,107 logic cells; the records now give that figure. A count of every cell whose name holds
``hold`` gives 12,461: it takes in the 25 clock buffers of the net ``u_dmrs_extractor/hold_clk``,
which are tree buffers, not hold buffers.

Run 11's record compared 2,593 hold buffers with Run 10's 11,113 and concluded that the fewer
buffers had not lowered the router's memory. With 12,436, Run 11 held more than Run 10, and that
comparison says nothing on the question; the record is corrected.

Release check
-------------

From the same clone, at 68e8c98, beside the locked files and on Run 14's database:

.. code-block:: text

   signoff run signoff/jungfrau_ce.toml --release -j 8 --out build/signoff_release

It ran from 15:36 to 16:38 on 2026-12-26 beside the two corner runs and ``make views``, and gave
SIGNOFF PASS under the release bars, with nothing open. Its lock lines, its verdict and the checks
that had nothing to judge:

.. code-block:: text

   signoff 1.6d: jungfrau_ce (block, asap7); logs in .../build/signoff_release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   ...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS jungfrau_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check's items, from its ``report.json``: ``files``, 0 of 10 locked files are missing or
changed; ``pending``, 0 pending rows are not on the locked list; ``limits``, 0 locked limits files of
this name are not included. Its report gives ``release: true``. Every figure of the report equals
Run 14's sign-off report but the RTL simulation's time (6.63 s against 5.71 s), and ``record``
compared the figures with ``runs/signoff.csv`` of 156405d and found them equal. The release run
itself (Run 14) had 27 checks pass, with ``lock`` and ``record`` having nothing to compare; this run,
from a clone beside the locked files, has 29.

From release 1.0.1 on, a release run is cloned where the locked files are found, its record shows
the lock check's lines, and ``signoff run --release`` is read on its database.
