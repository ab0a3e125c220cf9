Run 16: where release 1.0's power goes, and a first clock-tree trial
====================================================================

Run 16 measures release 1.0's database (Run 14, flow of 156405d) for the power and area recovery
of release 1.1, and tries one change at the clock tree stage. It changes no committed flow setting.
The power figures are sign-off's own per-instance power of the workload run (``power/instances.tsv``)
at TT from Run 14's sign-off run and at SS and FF from Run 15's corner runs; ``make power-classes``
(``scripts/power_classes.tcl`` and ``.py``, added with this run) splits them by class on the same
database. The table's totals leave out the 4 mW a bank that sign-off adds to the SRAMs, so the SRAM
rows show only their Liberty's 2.84 mW a bank.

Power by class
--------------

At TT, on the bench's sustained workload, in mW (total of the table 54.45 mW, of which the logic's
31.70 mW):

================================ ======== ========= ===========
class                            cells    power     leakage, uW
================================ ======== ========= ===========
clock network: leaf drivers      2,015    6.873     23.3
clock network: trunk and delay   529      4.143     5.5
clock network: branch balancing  359      0.647     0.2
clock network: SRAM clocks       8        0.201     0.1
clock network: clock gates       145      0.097     0.4
registers                        18,583   6.699     53.4
data buffers and inverters       26,882   4.391     40.2
other logic                      86,150   8.410     122.0
hold buffers                     12,436   0.237     4.0
SRAM macros (Liberty only)       8        22.748    1,031.2
================================ ======== ========= ===========

The clock network takes 11.96 mW, 38% of the logic's power; its buffers are BUFx24 but for 75
BUFx4 leaf drivers (the flow's own, for registers far from their cluster), one BUFx12f and the 359
BUFx2 balancing steps. The leaf drivers each drive 9.2 registers on average (9.6 loads) over a pin
span of 14.8 um: a BUFx24 where a load of about ten flip-flop clock pins within 20 um would take a
BUFx4 or so. The trunk and the tree builder's delay buffers, 528 BUFx24, drive 4.8 loads each over
34 um. The hold buffers, 12,436 cells, take only 0.24 mW: they are an area and cell-count cost, not a
power one.

At SS the classes keep their order (clock leaf drivers 5.98 mW, trunk 3.48 mW, registers 5.91 mW,
other logic 7.97 mW); the logic's leakage at SS is 2.20 mW, of which other logic 1.02 mW, registers
0.49 mW, data buffers 0.31 mW and the clock network 0.34 mW (``views/reports/power_classes_SS.rpt``).

Leakage by flavour
------------------

Run 15's figures, in uW, logic only:

======== ======== =========== ========== =========
flavour  cells    SS, 100 C   TT, 25 C   FF, 0 C
======== ======== =========== ========== =========
LVT      141,084  1,792.8     181.0      97.3
SLVT     5,970    404.8       68.1       44.2
RVT      47       below 0.1   below 0.1  below 0.1
SRAM-Vt  6        below 0.1   below 0.1  below 0.1
======== ======== =========== ========== =========

The SLVT cells are 4.1% of the cells and 18% of the leakage at SS. In the kit's SS Liberty an
INVx2 leaks 12.3 nW in LVT, 1.9 nW in RVT, 0.5 nW in SRAM Vt and 77.6 nW in SLVT (a BUFx4 18.1,
2.5, 0.3 and 117 nW; the first state of each cell's leakage table), so moving a cell with slack from
LVT to RVT takes about 85% of its leakage away, and from SLVT to LVT about as much.

Registers by unit
-----------------

Registers' own power at TT, in mW, apart for the registers behind a clock gate and the plain ones:

======================== ============= ==============
unit                     plain         behind a gate
======================== ============= ==============
each lane (three)        192, 0.24     2,765, 1.02
angle unit               793, 0.94     672, 0.00
DMRS extractor           112, 0.14     1,065, 0.36
estimate output          193, 0.29     366, 0.16
lane scheduler           251, 0.31     306, 0.00
bank crossbar            70, 0.09      768, 0.14
descriptor queue         85, 0.10      736, 0.00
each bank port (eight)   11, 0.01      512, 0.03
config crossing          60, 0.04      0
======================== ============= ==============

The angle unit's 793 plain registers take 0.94 mW, the largest share of any plain group and more
than a lane's 2,765 gated ones take apiece. Whether they load while the unit is idle is for the
bench's activity to show; this run did not look.

Hold buffers by endpoint
------------------------

Each hold buffer's output was followed through further buffers to the pin that it serves, and its
input back to the cell that launches the path:

====================================== ======= ==========================================
endpoint                               cells   launch and capture clocks
====================================== ======= ==========================================
scan input of a register               10,552  nearly all between different gated
                                               branches
data input from a port                 399     the FFT and descriptor input registers
other data input                       734
input of a gate before a register      751
SRAM input                             0       the SRAM's clock lead covers them
====================================== ======= ==========================================

By the clock branches of launch and capture: 10,039 hold buffers serve paths between registers of
different gated branches, 490 between registers of one gate (or both plain) on different leaf
drivers, one on a path within one leaf driver's cluster, and 1,155 paths launched at a port or an
SRAM. 85% of the hold buffers thus serve scan links, and the chains' order, stitched by location
after global placement and before the tree exists, is their cause: a link between two clock
branches whose arrivals differ by tens of picoseconds needs that much delay (the worst hold paths
at FF in ``r15_worst_paths.rst`` are such links).

Expected gains
--------------

Estimates from these tables, before any run of the whole flow:

================================= =============================================== ===================
recovery                          reason                                          expected, TT
================================= =============================================== ===================
clock buffers sized to load       leaf drivers of 9.2 registers over 14.8 um on   about 4 mW of the
                                  BUFx24; trunk BUFx24 on 4.8 loads               11.96 (trial below)
scan chains by clock branch       85% of the hold buffers serve scan links        about 10,000 hold
                                  between gated branches; chains ordered again    cells, 0.15 mW
                                  after the tree
hold repair re-set                what the new tree and chains leave              with the above
Vt recovery on paths with slack   LVT leaks six to seven times RVT at SS; 96%     most of 1.79 mW of
                                  of the cells are LVT                            LVT leakage at SS;
                                                                                  some dynamic
================================= =============================================== ===================

Clock tree and scan trials
--------------------------

Each trial rebuilt the clock tree stage (``make cts``, eight threads) from Run 14's placed database
(``3_place.odb``, copied into a build folder of its own) with one change, and was judged there: by
the tree stage's own log, by ``make clock-tree`` on its ``4_cts.odb`` with wires estimated from
placement, and by the tree's power, which a timing session on each ``4_cts.odb`` summed over the
clock network's cells (``scripts/power_classes.tcl`` names them) at SS with estimated wires and the
clocks' own activity. These power figures compare trials with one another; they are not sign-off's.
Run 14's own ``4_cts.odb`` was measured the same way.

The tree builder took BUFx24 for the root, the tree levels and the leaf clusters alike (``Root
buffer is BUFx24``, ``Sink buffer is BUFx24``): with no buffer list it takes the strongest. A buffer
list alone (BUFx4 to BUFx24) changed nothing, since the builder still characterised and built with
BUFx24. Naming the root, tree and leaf buffers (``-root_buf``, ``-tree_buf``,
``-sink_clustering_buffer``) did:

============================== ============ ============ ============ ============
tree stage                     Run 14       B: BUFx4     C: BUFx6f    B with the
                                            leaves       leaves       chains
                                                                      ordered again
============================== ============ ============ ============ ============
leaf drivers                   BUFx24 1,940 BUFx4 1,227, BUFx6f 1,153 as B
                                            BUFx12f 168, BUFx12f 168,
                                            BUFx24 619   BUFx24 619
trunk and delay buffers        BUFx24 528   BUFx24 320,  BUFx24 312,  as B
                                            BUFx12f 165  BUFx12f 165
tree power, SS, estimated      16.19 mW     9.94 mW      11.56 mW     as B
register clock slew, SS        35.1 ps      68.3 ps      47.9 ps      not run
register skew, SS / TT / FF    86.7 / 69.6  91.0 / 67.9  80.2 / 60.3  not run
                               / 61.2 ps    / 55.0 ps    / 53.3 ps
SRAM lead at FF, lower bound   46.5 ps      54.6 ps      54.0 ps      not run
setup after repair, 20 ps      +16.0 ps,    +10.7 ps,    +20.0 ps,    +8.5 ps,
                               12 under     28 under     none under   55 under
hold endpoints under 10 ps     12,630       13,129       2,780        3,781
hold buffers of the stage      10,800       11,055       1,851        2,789
worst hold after the repair    -28.9 ps     -21.1 ps     +10.0 ps     +10.0 ps
============================== ============ ============ ============ ============

The SRAM lead's lower bound is the earliest register clock less the latest SRAM clock; the
clock-tree report's own check of each bank's lead against 30 ps passed in every trial. Trial C also
ordered the chains again (below), as B's last column did. BUFx4 leaf drivers cut the
tree's power by 39% but left a bank register's clock pin at 68.3 ps at SS, over the 60 ps that the
project holds at every corner; BUFx6f ones cut it by 29% and keep every register clock pin under
48 ps. The registers' skew stays within 100 ps in both.

The scan chains were then ordered again after the tree (``flow/cts/scan_restitch.tcl``, sourced
before the tree stage's repair): each chain keeps its strip, its length, its ports and its scan_out
gate, and its flip-flops are ordered by the clock gate above them, then by leaf driver, then by
place. The links between flip-flops of two clock gates fell from 10,267 to 487, and those between
two leaf drivers from 14,165 to 2,924. ``make scan-shift`` on trial B's re-ordered ``4_cts.odb``
shifted a pattern through all 16 chains (16 passed, 0 failed). The hold repair of the tree stage then
found 2,780 to 3,781 endpoints under its margin instead of about 13,000, ended every one at +10.0 ps
in one pass, and inserted 1,851 to 2,789 hold buffers instead of 10,800.

Trial B with the re-ordered chains went on through global routing (``make global-route``): 0
overflow (21.5% of the tracks, against Run 14's 20.9%), 1,570,595 um of wire before the repairs
(Run 14: 1,531,584 um; the re-ordered chains' links are longer), setup and hold repaired to their
10 ps margins with 627 hold endpoints and 636 hold buffers (Run 14: 1,469 and 1,636), in 24 minutes
(Run 14: 36). Its hold buffers in all: 3,425, against Run 14's 12,436.

Trial C with the re-ordered chains went through global routing the same way: 0 overflow (21.5% of
the tracks), 1,567,416 um of wire before the repairs, 552 hold endpoints and 544 hold buffers, every
hold endpoint at +10.0 ps, setup at +9.0 ps with 4 endpoints under the 10 ps margin (the worst at
the angle unit's sums), in 29 minutes. Its hold buffers in all: 2,395, 19% of Run 14's 12,436 and
within the half that release 1.1 aims at. The same stage with both switches off (a fourth build
folder, flow of 64cd056) repeated Run 14's tree stage in every figure that its log gives: 3,604
resized, 214 inserted and 7 cloned cells in the setup repair to +16.0 ps with 12 endpoints under the
margin, 12,630 hold endpoints, the last pass's 957 hold buffers and -28.9 ps left at lane 2's
``count[3]``, and 10,800 hold buffers in its database.

Leakage recovery on the routed database
---------------------------------------

``flow/eco/vt_recovery.tcl`` runs in the ECO's swap step ahead of its clock-slew, register-skew,
hold and data-slew swaps when ``ECO_VT_RECOVERY=1``. It moves data-path cells with setup slack one
flavour slower (SLVT to LVT, LVT to RVT, RVT to SRAM Vt), which keeps footprints and wires, in tiers
of falling slack (300, 200, 120, 70 and 40 ps at the slow corner): a tier swaps every cell with that
much slack, times again, and takes its own swaps back on the worst path of every endpoint below a
10 ps margin and at every new slew violation, round after round, or takes the whole tier back if it
has not settled. Clock gates, SRAMs and every cell that drives a clock net are left alone, and the
step fails if the register clock arrivals move (by more than 0.5 ps when flip-flops may move).

It ran on Run 14's routed database (``5_3_fillcell.odb`` with Run 14's extraction, copied into a
folder of its own) through the swap step alone, with both corners loaded as the ECO loads them. The
first version, with six rounds a tier and no register, gave:

.. code-block:: text

   eco: read, 5_3_fillcell.odb, setup: worst slack 5.1 ps, 0 endpoints below 5 ps
   eco: read, 5_3_fillcell.odb, hold: worst slack -5.8 ps, 52 endpoints below 5 ps
   eco: recovery: 124690 candidate cells, 4 endpoints below 10 ps, 3 slew pins, leakage 3.090 mW at slow
   eco: recovery tier 300 ps: 47101 cells one flavour slower, worst setup 5.4 ps, 40 s so far
   eco: recovery tier 200 ps: 60055 cells one flavour slower, worst setup 6.4 ps, 80 s so far
   eco: recovery tier 120 ps: 33433 cells one flavour slower, worst setup 7.8 ps, 138 s so far
   eco: recovery tier 70 ps, round 7: 29274 swaps taken back
   eco: recovery tier 40 ps, round 7: 35266 swaps taken back
   eco: recovery: 140589 swaps kept; leakage 2.570 mW at slow, from 3.090 mW; register clock arrivals unchanged (344.864 585.021 ps)
   eco: register skew on late arrivals at the slow corner 94.5 ps, from 107.3 ps, with 4 leaf drivers swapped (aim 96 ps)
   eco: after the Vt swaps, setup: worst slack 7.8 ps, 0 endpoints below 5 ps
   eco: after the Vt swaps, hold: worst slack 5.2 ps, 0 endpoints below 5 ps
   eco: after the Vt swaps, slew: 0 pins over their limit

The leakage is the timer's own at the slow corner, the SRAMs' 1.03 mW included, so the logic's
fell from about 2.06 to 1.54 mW, by a quarter; release 1.1 aims at 40% by sign-off's figure at SS.
The swaps count each step of a cell, so one cell may count twice (LVT to RVT, then RVT to SRAM Vt).
The 70 and 40 ps tiers did not settle within six rounds and were taken back whole; the register
skew step and the hold and slew swaps ended as on Run 14's own ECO, and setup rose from +5.1 to
+7.8 ps. The first attempt of this step looked each cell up by name and took about 0.1 s a cell
(113 s for 1,000 cells in a timing session on the same database), and was stopped after 24 minutes;
the step now reads the cells once from the timing graph and took 7 minutes in all.

The committed version takes up to twelve rounds a tier and, with ``ECO_VT_RECOVERY_REGISTERS=1``,
moves flip-flops too, within 0.5 ps of movement of the register clock arrivals. Its run on the same
database, registers included:

.. code-block:: text

   eco: recovery: 143273 candidate cells, 4 endpoints below 10 ps, 3 slew pins, leakage 3.090 mW at slow
   eco: recovery tier 300 ps: 62152 cells one flavour slower, worst setup 5.4 ps, 48 s so far
   eco: recovery tier 200 ps: 73528 cells one flavour slower, worst setup 6.3 ps, 103 s so far
   eco: recovery tier 120 ps: 30584 cells one flavour slower, worst setup 7.4 ps, 179 s so far
   eco: recovery tier 70 ps: 0 cells one flavour slower, worst setup 7.4 ps, 344 s so far
   eco: recovery tier 40 ps: 0 cells one flavour slower, worst setup 7.4 ps, 565 s so far
   eco: recovery: 166264 swaps kept; leakage 2.160 mW at slow, from 3.090 mW; register clock arrivals 344.864 584.719 ps
   eco: register skew on late arrivals at the slow corner 95.9 ps, from 107.1 ps, with 3 leaf drivers swapped (aim 96 ps)
   eco: after the Vt swaps, setup: worst slack 7.4 ps, 0 endpoints below 5 ps
   eco: after the Vt swaps, hold: worst slack 2.4 ps, 9 endpoints below 5 ps
   eco: after the Vt swaps, slew: 0 pins over their limit

The logic's leakage at the slow corner fell from about 2.06 to 1.13 mW, by 45%, and the latest
register clock arrival moved by 0.3 ps. The 70 ps tier came down to 22 swaps to take back in its
twelfth round and was then taken back whole, as was the 40 ps tier, so more rounds or a narrower
take-back would keep more. Nine hold endpoints stayed under the ECO's 5 ps margin after its hold
swaps (worst +2.4 ps), which the ECO's repair step, not run here, would meet with new hold buffers
and incremental routing; without the registers the swaps alone had met every one.

What is left
------------

None of the tree-stage trials has been routed in detail, so neither sign-off's power nor the
routed timing, skew, slew, drop or the router's memory is known for them: a detailed route of trial C
was started and stopped 25 minutes in, during its first iteration (36 GB), to give the machine's
memory to the leakage recovery trial, and gives no figure. The leakage recovery was tried on release
1.0's routed database only, and sign-off has not read its result. Trial C's setup at global routing
(+9.0 ps, 4 endpoints under the margin) is thinner than Run 14's (+10.0 ps) and is for the routed
ECO to hold at 5 ps. The re-ordered chains add about 36,000 um of wire (2.3%). A recovery before routing
that may also size cells down, and the hold repair's new settings, are not written yet; the ECO's
recovery leaves the clock network alone and checks its arrivals (design review P3), and the RTL is
unchanged. ``CLOCK_TREE_SIZING``, ``SCAN_RESTITCH`` and ``ECO_VT_RECOVERY`` stay off by default
until a whole run with them signs off.
