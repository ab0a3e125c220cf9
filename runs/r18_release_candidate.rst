Run 18: a second release 1.1 candidate, with the register skew mended on the routed database
==============================================================================================

Run 18 is the second whole run with the recovery of release 1.1: a ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from an empty build folder on a clean clone of 61aab9a, which lies beside
the locked files, started at 02:24 on 2026-12-27. Against Run 17 (838c8b9) its tree stage also sizes
the clock buffers that the builder left at BUFx24 and feeds each SRAM's clock buffer from a net
within 100 um (788d1ab), and repairs slew once the scan chains are ordered again (9a07a0d); its ECO
recovery takes back whole fan-in cones (1866289). While the run was in detailed routing, the clone
was brought forward to 64d24e2 (eaf5020 and 64d24e2), which change only the ECO's files
(``flow/eco``), a new report target and Run 17's record: the stages from the extraction on run at
64d24e2, those before it at 61aab9a. No stage before the ECO reads a file that those commits
changed: the stamps of synthesis, floorplan, placement, tree and routing, written afresh at 64d24e2
in a folder of their own, equal the run's own, so a run from an empty folder at 64d24e2 builds the
same stages from the same inputs.

This record was written while the run went on. The ECO's repair step found nothing to repair
(setup +5.0 ps, hold +5.2 ps, no endpoint under its margins) and wrote the database as it was at
07:29; the stream-out followed, and sign-off's own run (``signoff run --record``) began at about
07:37. Its results up to 08:20 are below (Sign-off, so far): electrical fails on one scan link's
three pins, and every other check that had ended passes, slack in both modes at every corner among
them. The rest of sign-off and the project's own checks had not finished when the working session
ended, and the session's end stops them; the build folder keeps every stage's database, so the same
``make signoff`` in a clone at the same commit goes on from sign-off.

Why the ECO changed
-------------------

Run 17's routed database missed the register skew (118.6 ps at SS against 100 ps) and setup
(-24.2 ps before the ECO), and its record put the cause on the leaf wires. A measurement made for
this run shows otherwise. ``make clock-arrivals`` (``scripts/clock_arrivals.tcl``, new in eaf5020)
writes each clock pin's late arrival at SS in the functional mode, and ``scripts/clock_shift.py``
compares two such files. On Run 17's tree database with wires estimated (clock wires on M5, as the
tree stage estimates them) against its routed database with the ECO's extraction:

============================================ =========================================
figure (Run 17, 18,506 register clock pins)  value
============================================ =========================================
spread, estimated wires                      86.1 ps (473.2 to 559.3 ps)
spread, routed                               124.4 ps (426.5 to 551.0 ps)
shift, routed less estimated                 -52.3 to +8.9 ps, median -23.2 ps
shift, 1st to 99th percentile                40.9 ps
of it in the leaf stage                      -5.4 to +9.7 ps, median +0.6 ps
bank 6's read gate, mean shift               -44.2 ps
bank 7's read gate                           -32.6 ps
plain registers                              -27.1 ps
crossbar                                     -11.6 ps
clock wires estimated on M3 / M7 instead     median shift -50.9 / +8.4 ps, spread
                                             (1st to 99th percentile) 57.2 / 38.6 ps
============================================ =========================================

The leaf stages (a leaf driver and its wire) moved by a few picoseconds; whole branches moved
against each other, by up to 33 ps on their means, in the tree above the leaves. A different wire
layer in the tree stage's estimate moves every branch together and leaves that spread, so the tree
stage cannot balance it away from placement's wires. The ECO sees the routed wires, and every Vt
flavour of a clock buffer has its footprint, so eaf5020 mends it there:

- **Register skew.** Each turn takes the earliest and the latest register, lists the clock cells on
  each one's path from the clock port that the other's path does not share, and tries them from the
  top of the tree down, a slower flavour at the early end and a faster one at the late end. A swap
  stays only if the spread falls, every SRAM keeps its lead at the fast corner at 35 ps (or its
  figure before, if lower), and the slack, hold and slew guard of the earlier swaps holds. A cell
  high in the tree moves a whole branch in one swap, where the leaf drivers' swaps of Run 17 moved
  ten registers each.
- **Setup by clock cells.** For each endpoint under the 5 ps margin, the same cells of the capturing
  register's path (slower) and of the launching one's (faster), kept only if the endpoint's slack
  rises and the skew stays at 96 ps or its figure before; then the data path's cells to a faster
  flavour.
- **Hold.** The leakage recovery takes back a flip-flop that captures a hold miss, since a slower
  flip-flop needs more hold time (SDFHx1's hold table at FF reaches +15.7 ps in SRAM Vt against
  -12.3 ps in LVT); Run 17's recovery had left 18 endpoints under the hold margin against 8 before
  it. An SRAM's output that feeds a bank register directly has no data cell to slow: its SRAM's
  clock buffer is taken slower under the lead check.

Tried on Run 17's routed database (its ``5_3_fillcell.odb`` and extraction, the swap step alone, in
build folders of their own):

=============================== ============== ================ ================
swap step on Run 17's database  Run 17 (flow   eaf5020, without eaf5020, with
                                of 838c8b9)    the recovery     the recovery
=============================== ============== ================ ================
leakage at SS, the step's own   1.880 mW       not run          1.890 mW
estimate (SRAMs' 1.03 included)
register skew, the step's own   109.3 ps       95.3 ps          94.9 ps
figure (late arrivals)
clock cells swapped (trials)    11 leaf        6 (12) for skew, 5 (28) for skew,
                                drivers        6 (29) for setup 6 (28) for setup
setup after the swaps           -12.1 ps, 3    +11.6 ps, 0      +5.3 ps, 0
                                under 5 ps
hold after the swaps            -6.3 ps, 18    +5.1 ps, 0       +5.1 ps, 0
                                under 5 ps
=============================== ============== ================ ================

The step with the recovery ran 42 minutes. On its database the clock-tree report (``make
clock-tree`` at SS and FF in the functional mode, the extraction as SPEF) passed every check:
register skew 89.5 ps at SS and 71.8 ps at FF, register clock slew 49.0 ps at worst, each SRAM
59.0 ps or more ahead of its bank's registers at FF. The data-slew pins still over their limit (22)
are Run 17's scan links, which 9a07a0d repairs at the tree stage for later runs.

Stages
------

The run started at 02:24:32 with the build folder empty, in a clone at ``/work/rel18`` whose build
folder is a link to a cache folder of its own. The stages, from the logs' own times:

============================= ================ ============= ===================================
stage                         ended            elapsed       Run 17
============================= ================ ============= ===================================
synthesis                     02:32:22         7 min 50 s    5 min 16 s
floorplan, macros, taps, grid 02:34:44         2 min 22 s    1 min 25 s
placement                     02:56:43         22 min 0 s    13 min 54 s
clock tree                    03:17:14         20 min 31 s   16 min 45 s
global routing                03:43:58         26 min 44 s   27 min 40 s
detailed routing              06:53:25         3 h 9 min     2 h 21 min
fill                          06:53:53         27 s          22 s
============================= ================ ============= ===================================

The machine was not idle: until 04:00 the ECO trials above (two sessions of eight threads at
times) and the arrival measurements ran beside the run's first stages, which slowed synthesis,
placement and the tree stage. Detailed routing ran with nothing else beside it but the editing of
this record, and took 48 minutes longer than Run 17's: its iterations 1 and 2 took 60 and 41
minutes against 43 and 32.

Detailed routing's peak memory was 47,476,000 KB by the time command (the router's own figure:
46,363.28 MB), against Run 17's 47,923,168 KB (46,799.97 MB) and release 1.0's 47,766,592 KB
(46,647.06 MB): 0.6% lower than release 1.0 by the time command, with 1,446 hold buffers inserted
in place of 12,436. Fewer cells lowered the peak by under 300 MB; the router's memory stays near
47 GB. Violations after each iteration: 47,663, 6,172, 4,205, 138, 9, 2,
2, 0 (Run 17: 47,588, 6,366, 4,540, 149, 23, 0). A 16 GB swap file was on from 02:26 as a guard
and stayed unused.

Tree stage and global routing
-----------------------------

The tree stage repeated the second tree trial of Run 17's record (788d1ab with 9a07a0d, there from
Run 14's placement) in its figures: 478 clock buffers downsized (351 BUFx24 to BUFx12f, 127 to
BUFx6f), the registers at 371.3 to 511.3 ps at the slow corner before the branches were balanced
and 444.8 to 523.9 ps after (269 balancing buffers), 487 links between clock gates and 2,924
between leaf drivers once the chains were ordered again, 102 slew and capacitance violations after
that and 0 after their repair (70 buffers), setup +20.0 ps with none under its 20 ps margin, and
1,230 hold buffers with every hold endpoint at +10.0 ps. Each SRAM's clock led its
bank's registers by 42 to 83 ps at the tree stage's own measure (bank 3 and bank 7 kept their nets,
no earlier one lying within 100 um). Global routing: 0 overflow, 21.30% of the tracks (M2 29.23%,
M3 30.94%), setup +10.0 ps with no endpoint under the 10 ps margin, and 216 hold buffers (267
buffers and 837 resized cells for setup). Hold buffers inserted in all: 1,446 (Run 17: 2,395;
release 1.0: 12,436); the count of hold cells in the final netlist comes with sign-off's power
classes.

Routed database
---------------

``r18_layout_units.png`` is the routed and filled database (``5_3_fillcell.odb``), 136,459 placed
cells coloured by unit (Run 17: 137,526; release 1.0's final database: 147,107), drawn by the two
scripts of ``make image`` from another clone.

ECO swap step
-------------

The extraction ended at 06:56:03 and the swap step at 07:20:25 (24 min 22 s, the leakage recovery
8 min 31 s of it). It read the routed database with its own typical extraction:

=============================== ===================== ===================== =====================
ECO figure (its own estimates)  Run 14 (release 1.0)  Run 17 (838c8b9)      Run 18 (64d24e2)
=============================== ===================== ===================== =====================
setup as read, SS               +5.1 ps, 0 under 5 ps -24.2 ps, 12 under    -6.6 ps, 4 under
hold as read, FF                -5.8 ps, 52 under     -4.0 ps, 8 under      -1.4 ps, 53 under
slew pins over their limit      not recorded          89                    22
leakage at SS (SRAMs' 1.03 mW   no recovery           2.850 to 1.880 mW     2.800 to 1.830 mW
included), before and after
recovery swaps kept             none                  163,382               164,165
register skew, late arrivals    not recorded          124.4 to 109.3 ps     97.2 to 95.1 ps
SS, before and after its step                         (11 leaf drivers)     (2 clock cells in 11
                                                                            trials)
setup by clock cells            no such step          no such step          1 cell in 11 trials
setup after the swaps           +5 ps or better       -12.1 ps, 3 under     +5.0 ps, 0 under
hold after the swaps            +5 ps or better       -6.3 ps, 18 under     +5.2 ps, 0 under
slew pins after the swaps       not recorded          26                    3
=============================== ===================== ===================== =====================

With the sized tree the routed register skew came out at 97.2 ps on the step's measure, against
Run 17's 124.4 ps, and two swaps in lane 0's second-stage branch brought it under the 96 ps aim;
one swap in lane 0's sample branch took the last setup endpoint from -3.3 ps to +5.0 ps. After the
recovery no hold endpoint was under the margin any more (hold +5.2 ps at the first skew swap's
guard), so the hold step had nothing to do; the recovery's slower data cells lengthen the short
paths, which is the likely reason, not measured path by path.

The clock-tree report on the swapped database (``make clock-tree`` at SS and FF in the functional
mode, from another clone, with the ECO's extraction as SPEF) passed every check: register skew
90.7 ps at SS and 59.6 ps at FF, register clock slew 46.4 ps at worst (SS), every clock pin within
its limit, and each SRAM 57.9 ps or more ahead of its bank's registers at FF (bank 0, 57.9 ps; bank
5, 85.9 ps).

Three pins stay over their slew limit, all on one scan link: the scan output of bank 4's
``request_addr[1]`` (``QN``, through ``_1092_``) to the scan input of bank 0's
``read_data[252]``, which the ECO's data-slew swaps took to SLVT without bringing it under
320 ps. The link joins two banks' registers; it was there in Run 17 too (487 ps at the same scan
input). In the swapped database the net has its three pins and nothing else: the SDFHx1 at (47.8,
144.2) um drives bank 4's inverter ``_1092_`` 23 um away and bank 0's scan input at (46.3, 41.9) um,
102 um further south, and no repair inserted a buffer on it, neither the tree stage's slew repair
after the chains are ordered again (9a07a0d, on placement's estimated wires) nor global routing's. The swap step cannot mend it, and the repair step repairs setup and
hold only, so sign-off's electrical check will find these pins. The cause to take up next is the
chain order that joins two distant banks in one link.

Power of the swapped database
-----------------------------

Sign-off's own power check ran on the swapped database from the clone beside the locked files, at
TT with the main configuration (``signoff run signoff/jungfrau_ce.toml --only power -D
stage=5_4_eco_swap``, in a folder of its own; PASS, SIGNOFF PARTIAL as ``--only`` gives), while
the run went on with the ECO's repair step. The workload is the locked bench's ``+test=workload``,
``workload_ns`` 53,875.6 as in release 1.0. ``scripts/power_classes.tcl`` and ``.py`` split it by
class on the same database. The database lacks nothing of a finished one in cells or wires: the
repair step that followed changed nothing. These are measurements of a database whose sign-off has
not run.

============================== ================ ================= ================= =================
figure at TT                   Run 14 (1.0)     Run 17, swapped   Run 18, swapped   target of 1.1
============================== ================ ================= ================= =================
power, all                     86.4 mW          81.07 mW          80.22 mW
SRAMs' part (estimate)         54.7 mW          54.75 mW          54.77 mW
logic                          31.7 mW          26.32 mW          25.45 mW (-20%)   at most 26.9 mW
clock network                  11.96 mW         8.01 mW           7.27 mW
  leaf drivers                 6.873 mW         4.148 mW          3.894 mW
  trunk and delay buffers      4.143 mW         3.055 mW          2.575 mW
  branch balancing             0.647 mW         0.508 mW          0.484 mW
registers                      6.699 mW         6.389 mW          6.395 mW
data buffers and inverters     4.391 mW         4.241 mW          4.206 mW
other logic                    8.410 mW         7.587 mW          7.537 mW
hold buffers, power            0.237 mW         0.090 mW          0.047 mW
hold buffers, cells            12,436           2,395             1,446             at most 6,230
logic leakage                  0.25 mW          0.11 mW           0.10 mW
============================== ================ ================= ================= =================

The hold-buffer count is that of the cells named as hold buffers in the swapped netlist, which
equals the two repairs' insertions (1,230 and 216). The clock network's leaf drivers are 1,280
BUFx6f, 346 BUFx24, 314 BUFx12f and 75 BUFx4 (trial C's tree, which Run 17 repeated: 619 BUFx24
among its leaf drivers), and the clock network takes 0.74 mW less than Run 17's; the tree stage's
buffer sizing (788d1ab) is the change to the tree in between. The angle unit's 793 plain registers
still take 0.907 mW.

At SS, with ``signoff/jungfrau_ce_SS.toml`` on the same database (PASS, SIGNOFF PARTIAL), the
power was 75.92 mW (Run 17: 76.73 mW) and the logic's leakage 0.854 mW, 61% below release 1.0.1's
2.20 mW (the target: at most 1.32 mW, 40% below), split by flavour from the same check's
per-instance figures:

========== ================ ================ ================
flavour    cells            leakage at SS    Run 17, swapped
========== ================ ================ ================
LVT        40,298           557.1 uW         591.3 uW
SLVT       3,356            240.3 uW         262.2 uW
RVT        21,672           30.3 uW          32.6 uW
SRAM Vt    71,133           26.4 uW          26.0 uW
========== ================ ================ ================

The fill, decap and tap cells (269,277) leak nothing in the Liberty views. SLVT's 3,356 cells still
take 28% of the logic's leakage.

Sign-off, so far
----------------

Sign-off's own run on the final database (``make signoff``'s ``signoff run --record``, eight jobs),
as far as it had gone at 08:20:

============ ====== ===========================================================================
check        result figures
============ ====== ===========================================================================
lock, size,  PASS   lock 3 of 3; design 14 of 14; structure 7 of 7; bench 15 of 15; coverage 3 of
placement,          3; grid 7 of 7; equiv 6 of 6; crossings 9 of 9; lvs 7 of 7; macros 7 of 7;
design, ...         mutants 2 of 2; parasitics 3 of 3; corners 11 of 11; gatesim 22 of 22
electrical   FAIL   11 of 13: slew at SS in both modes, 3 pins over, the scan link above:
                    ``read_data[252]/SI`` 361.9 ps and ``_1092_/A`` 340.5 ps against 320 ps
slack        PASS   36 of 36; func setup +5.0 ps SS, +130.5 ps TT, +188.9 ps FF; hold +5.2 ps SS,
                    +21.3 ps TT, +10.8 ps FF; scan_shift setup +92.7, +416.0, +592.6 ps, hold as
                    func
power        PASS   80.22 mW at TT, as on the swapped database
ir           PASS   2 of 2 at TT: VDD 1.54%, VSS 1.19% of the supply
============ ====== ===========================================================================

The ECO's log gives that scan input at 603.1 ps, and sign-off reads 361.9 ps. The two figures are
of different drivers. The leakage recovery had taken bank 4's ``request_addr[1]`` flip-flop to SRAM
Vt, and the data-slew step read the pin once, with that driver, before its loop; its three swaps
(SRAM Vt to RVT, LVT and SLVT, ``5_4_eco_swap.log`` lines 946 to 948) each print the figure read
before the loop, not the slew after the swap. Sign-off reads the link with the SLVT driver. The
step's log line, not the slew, is what differed; the line stays as it is in the ECO's script for
now, since a change there reruns the ECO stage of a run under way.

The rest of sign-off's checks ran afterwards on the same final database in a scratch run from the
clone (``signoff run signoff/jungfrau_ce.toml --only
drc,routing,antenna,rtl,clocks,sdc,exceptions,constrained,goals -j 4``, in a folder of its own,
started at 08:39 on 2026-12-27): routing 6 of 6, clocks 16 of 16, sdc 21 of 21, constrained 19 of
19 and exceptions 3 of 3 pass, and antenna is not applicable (the kit has no antenna rules). It was
stopped at 09:47, after 68 minutes, so that the release run's detailed routing had the machine's
memory to itself: drc, rtl and goals had not ended, and are not known for this database.

``r18_excerpts.txt`` holds the lines of the logs and reports that these figures come from.

Change after the run: the scan links' slew margin
-------------------------------------------------

f40c6f5 gives the tree stage's repair of the links ordered again a 20% slew margin
(``SCAN_RESTITCH_SLEW_MARGIN``). The failing link was estimated at 306 ps from placement, under
the 320 ps limit, so no repair buffered it. From Run 18's placement (the tree stage alone, in a
build folder of its own) the repair with the margin buffered 55 nets with 133 buffers, against 30
nets and 70 buffers without it, that link among them (a BUFx4f 18 um from its driver); setup after
the tree's repair stayed at +20.0 ps and its hold buffers at 1,230.

What is open
------------

- Sign-off of this database: drc, rtl and goals and the project's own checks were not run to the
  end (above); the release run (Run 19) takes their place.
- One scan link over its slew limit (three pins, above): sign-off's electrical check fails on it.
  f40c6f5 buffers it at the tree stage; a run with that commit has not been routed.
- Release 1.1 itself: the release run, ``signoff run --release``, the hand-off views, the integration
  notes, the release notes and the design review's rows P1 and P3 come with a database that signs
  off.
