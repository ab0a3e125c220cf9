Jungfrau-CE releases
====================

Jungfrau-CE is the sidelink multi-transmitter channel estimator as one flat ASAP7 block. Release
1.1 is the current release: the RTL with six defects of releases 1.0 and 1.0.1 mended, laid out from
synthesis with the power and area recovery, in Run 20. Release 1.0.1's layout and sign-off are
release 1.0's, with reports of that layout added. Each figure here names the run that made it.

Known defects of releases 1.0 and 1.0.1
----------------------------------------

Releases 1.0 and 1.0.1 are built from the RTL of 156405d, which has the defects below. Each is seen at
the ports with legal input, and each is mended on main with a bench test that fails on the released
RTL. Release 1.1 holds the mends.

============================================== ==========================================================
defect in releases 1.0 and 1.0.1               mend in release 1.1
============================================== ==========================================================
descriptors of a slot whose mark waits for a   they wait at the head of the queue until the slot is
half are dropped as late, the slot is never    handed to estimation (Jungfrau-CE specification,
closed, and a second such slot stops the FFT   Descriptors)
input until a core reset
a slot whose mark waited is stored and judged  the slot keeps the configuration in force at its mark
under the configuration present when it gets
its half
a core reset of 4 ``clk`` cycles that cuts a   the minimum length of ``rst_n`` is 6 ``apb_clk`` cycles
status transfer can lose the next status       (Jungfrau-CE specification, Resets); the RTL is unchanged
event
``POOL`` takes a mask of 10 to 12 symbols      refused with ``apb_pslverr``, ``POOL`` unchanged
``CFG_STATE[0]`` reads 0 in the access right   reads 1
after a ``POOL`` write
with five or six lanes, a lone transmitter's   at most 20 cycles at every lane count from three to six;
offset loop takes 21 or 22 cycles              releases 1.0 and 1.0.1 have three lanes, where it takes 19
============================================== ==========================================================

Release 1.1
-----------

Release 1.1 is tag ``v1.1``. Its database is made by Run 20 (``runs/r20_mended_rtl.rst``): ``make
signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from an empty build folder on a clean clone beside the
locked files. It gave SIGNOFF PASS at ``jungfrau_ce`` in both modes at SS, TT and FF, with 28 checks
passing and lock 3 of 3, and every one of the project's own checks passed on the same database.

What is new against release 1.0.1:

- **The six mends** above: RTL of 01d0717, 9ec3eda, 2a5d765, 183f969 and 28f0add, the bench tests
  that fail on the released RTL (``held_mark``, ``pool_symbol_count_check``,
  ``cfg_state_after_pool_write_check``, ``status_after_core_reset_sweep``, ``make offset-loop`` at
  ``LANES`` 3 to 6), and the specification's and interface's rows. For integration, ``rst_n``
  must now be held low for at least 6 ``apb_clk`` cycles (Jungfrau-CE integration, Resets).
- **The power and area recovery** that Runs 16 to 19 measured, on by default since 838c8b9 and
  788d1ab: the tree stage sizes clock buffers to their loads and orders the scan chains again by
  the tree's branches, and the ECO stage takes cells with slack to slower Vt flavours. The final
  database holds 2,065 hold buffers (release 1.0: 12,436) and 138,997 logic cells (147,107).
- **Flow.** The floorplan gives the frozen die and core as areas (12d7bb6), so that a new netlist
  keeps the outline; global route repairs slew to 10% under each limit (fb08602); the ECO finds an
  endpoint that is an output port (0571952).

How Run 20 departs from the release process below: it ran at 14 threads, not 8, so that detailed
routing (1 h 56 min) fitted a working session; it went on over two sessions from its saved
databases; and its first ECO attempt stopped on the endpoint lookup, so that the stages from the
ECO on ran at 0571952 and those before at 28f0add, whose flow files for those stages are the same.
The tag's commit changes only documents and records from 0571952.

Results
~~~~~~~

===================== =========================================================== ===============
figure                value                                                       run
===================== =========================================================== ===============
setup, ``clk``        +5.4 ps at SS, +107.6 ps at TT, +158.2 ps at FF              Run 20
hold                  +9.5 ps at SS, +19.4 ps at TT, +10.6 ps at FF                Run 20
scan shift            setup +198.3 ps at SS, hold +9.5 ps at SS                    Run 20
clock slew            44.4 ps at TT, limit 60 ps                                  Run 20
register skew, clk    90.7 ps at SS, 76.7 ps at TT, 68.8 ps at FF, target 100 ps  Run 20
SRAM clock lead       48.9 ps at FF at least, target 30 ps                        Run 20
data slew             319.8 ps at SS, 300.7 ps at FF, limit 320 ps                Run 20
static IR drop        VDD 1.89% at SS, 1.54% at TT, 1.28% at FF; VSS 1.47%,       Run 20
                      1.20%, 1.01%; limit 3% a rail at each corner
power at the workload 76.4 mW at SS, 80.7 mW at TT, 88.8 mW at FF, an estimate:   Run 20
                      the SRAM Liberty is typical only, and 4 mW a bank is added
logic leakage         0.89 mW at SS and 100 C (release 1.0: 2.20 mW)               Run 20
routing               6 of 6; 1,343,071 um of signal wire on M2 to M7             Run 20
lvs and drc           7 of 7 and 3 of 3 on the final GDS                          Run 20
function              bench 16 of 16, equiv 6 of 6, crossings 9 of 9, gatesim 24  Run 20
                      of 24, rtl 7 of 7; ``make offset-loop`` 4 of 4
size                  138,997 placed cells and 8 SRAMs on a 300.2 um square die   Run 20
release bars          SIGNOFF PASS with ``--release``, 29 checks, lock 3 of 3,     Run 20
                      record 16 of 16
===================== =========================================================== ===============

Open items
~~~~~~~~~~

No check stands open against release 1.1, and none is waived. These are weak or were not run:

============================ ==============================================================================
item                         what and why
============================ ==============================================================================
thin margins                 setup +5.4 ps at SS, data slew 319.8 ps against 320 ps at SS
offset loop                  20 of the requirements' 20 cycles with five or six lanes reporting together
                             (the block has three lanes, where it takes at most 19)
routing memory               detailed routing peaked at 48.9 GB at 14 threads with 0.73 GB left and 659
                             MB of a swap file in use
comparison with release 1.0  ``make release-compare`` needs release 1.0's build folder, which was lost
                             with a replaced machine; the figures above are set against release 1.0's by
                             hand from the records
whole rebuild at ``v1.1``    not run in one stretch: Run 20 is the only run of this database
estimates                    every power and drop figure rests on the typical-only SRAM Liberty
bench after the release      the ``pscch_not_first`` run gained a third slot after Run 20, which catches a
                             lost PSCCH place and a wrong R(5) (``runs/r21_pscch_places_spacing_five.rst``).
                             The RTL is release 1.1's, and all 12 runs pass with it on the RTL and on the
                             synthesized netlist; gate-level runs with it on the final netlist have not run
============================ ==============================================================================

Rebuilding
~~~~~~~~~~

From a clean clone of ``v1.1`` beside the locked files, with an empty build folder: ``make signoff
NUM_CORES=14`` (Run 20's stages, sign-off, corner power and the own checks took about 6 h 40 min of
machine time; detailed routing peaked at 48,889,220 kB with a 16 GB swap file on as a guard), then
``make release-check``. The stages repeat exactly at a fixed thread count, so the thread count must
be 14 to give Run 20's database. Release 1.1's tag is on the commit that completes these notes; its
flow files are 0571952's.

Release 1.0.1
-------------

Release 1.0.1 is tag ``v1.0.1``. The RTL, the flow, the constraints, the testbench and the locked
limits are release 1.0's: from 156405d to ``v1.0.1`` the flow's stages and sign-off's main
configuration are unchanged, and the database is release 1.0's, made by the release run (Run 14).
What is new reads that database (Run 15, ``runs/r15_corner_power.rst`` and
``runs/r15_worst_paths.rst``):

- **Power and static IR at SS, TT and FF.** Sign-off's own ``power`` and ``ir`` checks ran at SS and
  FF through ``signoff/jungfrau_ce_SS.toml`` and ``signoff/jungfrau_ce_FF.toml``, which include the
  main configuration whole and move only the power corner, under the names ``jungfrau_ce-SS`` and
  ``jungfrau_ce-FF``; TT is the main run's. ``make corner-power`` runs them after the main sign-off
  run and writes each corner's summary and drop maps beside the views' reports; ``make signoff``
  now runs it, so that a release run makes these reports from the database that it signs off.
- **The worst paths.** ``make views`` now also writes the 20 worst setup and hold endpoints of each
  mode at SS and FF with their clock arrivals, unit and register groups, and gives each path's wire
  delays on lines of their own. Its other views came back byte-equal to release 1.0's.
- **Release check.** ``signoff run --release`` on the release database, from a clean clone beside
  the locked files: SIGNOFF PASS, 29 checks pass and nothing is open; the lock check passes 3 of
  3 and ``record`` finds every figure equal to release 1.0's.
- **Hold-buffer count corrected.** The final database holds 12,436 hold buffers (10,800 from the
  tree stage, 1,636 from global routing), not the 2,593 that the records gave from the repairs' log
  lines.

Added results
~~~~~~~~~~~~~

===================== =========================================================== ===============
figure                value                                                       run
===================== =========================================================== ===============
static IR drop, VDD   2.10% at SS (13.2 mV of 0.63 V), 1.94% at TT, 1.95% at FF   Run 15, Run 14
                      (15.0 mV of 0.77 V); limit 3% a rail at each corner
static IR drop, VSS   1.59% at SS, 1.47% at TT, 1.52% at FF                       Run 15, Run 14
left to the top       VDD 0.90 points at SS, 1.06 at TT, 1.05 at FF; VSS 1.41,    Run 15, Run 14
                      1.53, 1.48
power at the workload 82.9 mW at SS, 86.4 mW at TT, 97.3 mW at FF; the SRAMs'      Run 15, Run 14
                      54.7 mW at each, an estimate (typical-only Liberty and 4 mW
                      a bank)
logic leakage         2.20 mW at SS and 100 C (LVT 1.79 mW, SLVT 0.40 mW), 0.25   Run 15, Run 14
                      mW at TT, 0.14 mW at FF
worst setup path, SS  +5.1 ps, lane 0's multiplier, operand to product: 827.5 ps   Run 15
                      of cells, 77.7 ps of wire, 28.2 ps of clock skew
worst hold path, FF   +5.2 ps, a scan link from lane 1 into the angle unit,       Run 15
                      captured 51.9 ps after launch
hold buffers          12,436 in the final database                                Run 15
release bars          SIGNOFF PASS with ``--release``, 29 checks, lock 3 of 3     Run 15
===================== =========================================================== ===============

Closed and open
~~~~~~~~~~~~~~~

Closed by release 1.0.1: the drop and power at each corner (every rail within 3% at SS, TT and FF,
so ``signoff/pending`` has no row), the release run's missing lock comparison and its unread release
bars (both read now on the release database, above), and the hold-buffer figure. Open, as in
release 1.0: the thin margins, and the router's memory headroom (below). Every power and drop figure
rests on the typical-only SRAM Liberty and is an estimate.

Rebuilding
~~~~~~~~~~

Release 1.0.1's database is release 1.0's. It is rebuilt from release 1.0's own commit, 156405d, in
a clean clone beside the locked files, so that the lock check finds them and ``record`` compares
with that commit's ``runs/signoff.csv``: ``make signoff NUM_CORES=8`` from an empty build folder
(about 5 h 15 min to 6 h on this machine), then ``make corner-power`` and ``make views`` from a
clone of ``v1.0.1`` with its ``build`` linked to the same folder, as Run 15 did. ``make signoff`` at
``v1.0.1`` itself runs the same flow files but has not been run whole.

Making a release
~~~~~~~~~~~~~~~~

From release 1.0.1 on, a release run is a clean clone of the release commit that lies beside the
locked files, so that sign-off's ``lock`` check compares them, with an empty build folder:
``make signoff`` at the release's thread count, ``NUM_CORES=8`` up to release 1.0.1 and 14 from
release 1.1 (sign-off, the power and drop at SS and FF, and every own check), then
``make release-check`` (``signoff run --release`` on the same database) and ``make power-classes``.
Its record shows the lock check's lines and the release bars' verdict. The last two targets came
after tag ``v1.0.1``, whose release check Run 15 ran by hand with the same command.

Release 1.0
-----------

Release 1.0 of Jungfrau-CE is the sidelink multi-transmitter channel estimator as one flat ASAP7 block.
It contains the RTL, its testbench and reference model, the constraints of each mode, the flow that
builds the block from the RTL to GDS, the sign-off configuration, the documents, and the hand-off
views that ``make views`` writes from the final database.

Release 1.0 is made by the release run, Run 14: a whole ``make signoff`` from an empty build folder
on a clean clone of commit 156405d, in one stretch of machine time (03:42 to 09:36 on 2026-12-26). It
gave SIGNOFF PASS at ``jungfrau_ce`` in both modes, every one of the project's own checks passes on
the same database, and the hand-off views below come from that final database
(``runs/r14_release.rst``). Every figure of the release run equals Run 13's, the last run of the
closure work, which resumed at the ECO stage from Run 11's saved databases. Each figure here names
the run that made it.

Contents
~~~~~~~~

====================== ================================================== ================================================
item                   where                                              state
====================== ================================================== ================================================
RTL                    ``rtl/``, 19 modules, one a file, listed in        frozen at commit c012b4d
                       ``design.json``; ``LANES`` = 3
reference model        ``model/``, bench vectors in ``tests/cases/``      11 of 11 bench runs bit-exact (bench, c012b4d)
testbench              ``tb/jungfrau_ce_tb.sv`` with its SRAM model       bench 15 of 15 and gatesim 22 of 22 (Run 14);
                                                                          lines and branches 100%, mutants 29 of 30 and 19
                                                                          of 20 (Run 12)
own checks             ``tests/scan_shift/``, ``tests/reset_xcheck/``,    scan shift 16 of 16 chains, reset check,
                       ``scripts/``                                       floorplan targets 43 and 63 of 63, clock-tree
                                                                          report at every corner and mode, views: all
                                                                          pass (Run 14)
formal proofs          ``tests/proofs/prove.sh``, ``make proofs``         3 of 3 pass (Run 12, and every CI run); one rests
                                                                          on an unproven assumption (``r12_mutants.rst``)
constraints            ``flow/constraints/func.sdc`` and                  sdc 21 of 21, constrained 19 of 19, exceptions 3
                       ``scan_shift.sdc`` for sign-off, ``flow.sdc`` for  of 3 (Run 14)
                       implementation
flow                   ``Makefile``, ``flow/config.mk``, ``flow/stages/`` Run 14, the release run, built the database
                       and the stage scripts under ``flow/``              from an empty build folder in 5 h 54 min
                                                                          without a stop
sign-off configuration ``signoff/jungfrau_ce.toml``, its limits and       SIGNOFF PASS (Run 14), nothing pending
                       ``signoff/power_sources.toml``
documents              the specification, the interface, the design       current for Run 14
                       review, the integration notes, these notes,
                       ``runs/``
hand-off views         ``make views``, into ``build/jungfrau_ce/views``   written from Run 14's final database
====================== ================================================== ================================================

Hand-off views
~~~~~~~~~~~~~~

``make views`` reads the final database and sign-off's parasitics of each corner and writes these
files. The integration notes tell you how to use each one.

======================================== =====================================================================
file                                     content
======================================== =====================================================================
``jungfrau_ce.lef``                      abstract: outline, signal pins on their edges, VDD and VSS on the M9
                                         straps, obstructions on M1 to M8 with the keep-out open on M1 to M4
``jungfrau_ce.v``                        netlist without taps, fill and decap
``jungfrau_ce_physical.v``               netlist with every cell and its supply pins
``jungfrau_ce_SS.spef`` and TT, FF       sign-off's extraction of each corner
``jungfrau_ce_func_SS.sdc`` and the rest each mode's constraints as signed off, resolved at each corner
``jungfrau_ce_func_SS.lib`` and the rest timing model of each mode at each corner
``reports/``                             clock arrivals, and the worst paths by clock pair and interface at SS
                                         and FF
======================================== =====================================================================

The GDS is the flow's own, ``build/jungfrau_ce/results/6_final.gds``.

Results
~~~~~~~

===================== =========================================================== ===============
figure                value                                                       run
===================== =========================================================== ===============
setup, ``clk``        +5.1 ps at SS, +128.8 ps at TT, +179.9 ps at FF             Run 14
hold                  +8.4 ps at SS, +12.2 ps at TT, +5.2 ps at FF                Run 14
scan shift            setup +480.5 ps at SS, hold +5.2 ps at FF                   Run 14
clock slew            36.0 ps at TT, limit 60 ps                                  Run 14
register skew, clk    88.2 ps at SS, 76.2 ps at TT, 74.4 ps at FF, target 100 ps  Run 14
SRAM clock lead       69.1 ps at FF at least, target 30 ps                        Run 14
data slew             318.3 ps at SS, limit 320 ps                                Run 14
static IR drop        VDD 1.94%, VSS 1.47%, limit 3% a rail                       Run 14
power at the workload 86.4 mW at TT, an estimate: the SRAM Liberty is typical     Run 14
                      only, and 4 mW a bank is added
routing               6 of 6; 1,302,403 um of signal wire on M2 to M7             Run 14
lvs and drc           7 of 7 and 3 of 3 on the final GDS                          Run 14
function              bench 15 of 15, equiv 6 of 6, crossings 9 of 9, gatesim 22  Run 14
                      of 22
size                  147,107 placed cells and 8 SRAMs on a 300.2 um square die   Run 14
===================== =========================================================== ===============

Open items
~~~~~~~~~~

No check stands open against release 1.0, and none is waived. These were not run or are weak
(release 1.0.1 closes the first two):

============================ ==============================================================================
item                         what and why
============================ ==============================================================================
lock in the release run      the release clone lay in the build cache, away from the locked files, so its
                             ``lock`` check had nothing to compare. Closed in release 1.0.1: from a clone
                             beside them, lock passes 3 of 3 on the release database (Run 15)
``signoff run --release``    not run on the release database in release 1.0. Closed in release 1.0.1:
                             SIGNOFF PASS under the release bars, 29 checks (Run 15)
thin margins                 setup +5.1 ps at SS, hold +5.2 ps at FF, data slew 318.3 ps against 320 ps
routing memory               detailed routing peaks at 47.8 GB on a 49.5 GB machine at eight threads,
                             with about 1 GB to spare; the thread count does not lower it
============================ ==============================================================================
