Jungfrau-CE release 1.0
=======================

Release 1.0 of Jungfrau-CE is the sidelink multi-transmitter channel estimator as one flat ASAP7 block.
It contains the RTL, its testbench and reference model, the constraints of each mode, the flow that
builds the block from the RTL to GDS, the sign-off configuration, the documents, and the hand-off
views that ``make views`` writes from the final database.

Run 13's whole sign-off run gave SIGNOFF PASS at ``jungfrau_ce`` in both modes on the flow of
commit b8809fb, every one of the project's own checks passes on the same database, and the hand-off
views below come from that final database. Run 13 resumed at the ECO stage from Run 11's saved
databases. Release 1.0 itself is not yet made: its release run, a whole ``make signoff`` from an
empty build folder, has reached global routing, where its databases hold the same cells, places and
nets as Run 11's, and its detailed routing, ECO, finish and sign-off are still to run. Each figure
here names the run that made it, so that the release run's figures can take their place without a
change to the text.

Contents
--------

====================== ================================================== ================================================
item                   where                                              state
====================== ================================================== ================================================
RTL                    ``rtl/``, 19 modules, one a file, listed in        frozen at commit c012b4d
                       ``design.json``; ``LANES`` = 3
reference model        ``model/``, bench vectors in ``tests/cases/``      11 of 11 bench runs bit-exact (bench, c012b4d)
testbench              ``tb/jungfrau_ce_tb.sv`` with its SRAM model       bench 15 of 15 and gatesim 22 of 22 (Run 13);
                                                                          lines and branches 100%, mutants 29 of 30 and 19
                                                                          of 20 (Run 12)
own checks             ``tests/scan_shift/``, ``tests/reset_xcheck/``,    scan shift 16 of 16 chains, reset check,
                       ``scripts/``                                       floorplan targets 43 and 63 of 63, clock-tree
                                                                          report at every corner and mode, views: all
                                                                          pass (Run 13)
formal proofs          ``tests/proofs/prove.sh``, ``make proofs``         3 of 3 pass (Run 12, and every CI run); one rests
                                                                          on an unproven assumption (``r12_mutants.rst``)
constraints            ``flow/constraints/func.sdc`` and                  sdc 21 of 21, constrained 19 of 19, exceptions 3
                       ``scan_shift.sdc`` for sign-off, ``flow.sdc`` for  of 3 (Run 13)
                       implementation
flow                   ``Makefile``, ``flow/config.mk``, ``flow/stages/`` Run 11 built the database in one pass from the
                       and the stage scripts under ``flow/``              floorplan over three sessions; Run 13 redid
                                                                          its ECO stage and what follows
sign-off configuration ``signoff/jungfrau_ce.toml``, its limits and       SIGNOFF PASS (Run 13), nothing pending
                       ``signoff/power_sources.toml``
documents              the specification, the interface, the design       current for Run 13
                       review, the integration notes, these notes,
                       ``runs/``
hand-off views         ``make views``, into ``build/jungfrau_ce/views``   written from Run 13's final database
====================== ================================================== ================================================

Hand-off views
--------------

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
-------

===================== =========================================================== ===============
figure                value                                                       run
===================== =========================================================== ===============
setup, ``clk``        +5.1 ps at SS, +128.8 ps at TT, +179.9 ps at FF             Run 13
hold                  +8.4 ps at SS, +12.2 ps at TT, +5.2 ps at FF                Run 13
scan shift            setup +480.5 ps at SS, hold +5.2 ps at FF                   Run 13
clock slew            36.0 ps at TT, limit 60 ps                                  Run 13
register skew, clk    88.2 ps at SS, 76.2 ps at TT, 74.4 ps at FF, target 100 ps  Run 13
SRAM clock lead       69.1 ps at FF at least, target 30 ps                        Run 13
data slew             318.3 ps at SS, limit 320 ps                                Run 13
static IR drop        VDD 1.94%, VSS 1.47%, limit 3% a rail                       Run 13
power at the workload 86.4 mW at TT, an estimate: the SRAM Liberty is typical     Run 13
                      only, and 4 mW a bank is added
routing               6 of 6; 1,302,403 um of signal wire on M2 to M7             Run 13
lvs and drc           7 of 7 and 3 of 3 on the final GDS                          Run 13
function              bench 15 of 15, equiv 6 of 6, crossings 9 of 9, gatesim 22  Run 13
                      of 22
size                  147,107 placed cells and 8 SRAMs on a 300.2 um square die   Run 13
===================== =========================================================== ===============

Open items
----------

These items stand against release 1.0, and none of them is waived.

============================ ==============================================================================
item                         cause and next step
============================ ==============================================================================
release run                  a whole ``make signoff`` from an empty build folder; at global routing, with
                             the same cells, places and nets as Run 11 there, on a clone brought to
                             b8809fb, whose changes no stage up to global routing reads. Detailed routing
                             takes the whole machine for about five hours, and the rest about two and a
                             half.
============================ ==============================================================================
