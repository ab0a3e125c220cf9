Run 20: the mended RTL from synthesis, release 1.1
==================================================

Run 20 is release 1.1's release run. It lays out the RTL with the six mends of 01d0717, 9ec3eda,
2a5d765, 183f969 and 28f0add (release notes, Known defects of releases 1.0 and 1.0.1), and gave
SIGNOFF PASS in both modes with every own check passing (Sign-off and Own checks, below).
``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from an
empty build folder on a clean clone, which lies beside the locked files so that sign-off's ``lock``
check compares them. The flow is Run 19's, with the release 1.1 settings on by default, and one
change: global route repairs slew to 10% under each limit (fb08602), for the eight loads that Run
19's routed database put over 320 ps at FF.

The run was started four times, and only the last start counts; the earlier ones were stopped
before detailed routing, each at a cause that the next start mends (Earlier starts, below).

=========================== ============ =========== =================================================
start                       commit       stopped in  cause
=========================== ============ =========== =================================================
21:17 on 2026-12-27         91c48b6,     global      the tree stage left setup at -28.8 ps on the
                            fb08602 from route       angle unit's sum table, behind 2a5d765's
                            placement                three-operand add; 183f969 adds the pair of
                                                     reports in a cycle of its own
22:05                       183f969      placement   a CI rehearsal failed the floorplan check: the
                                                     die had been sized from utilization to 300.963
                                                     um; 12d7bb6 gives the frozen outline
22:23, from the floorplan   12d7bb6      global      the tree stage left setup at -46.5 ps on the
(synthesis kept)                         route       same table: its select by tag sat before the
                                                     add, into sum registers whose gated clock came
                                                     84 ps early; 28f0add selects a cycle ahead
23:18, from empty           28f0add                  the run of this record
=========================== ============ =========== =================================================

The last start runs at 14 threads (``NUM_CORES=14``) in place of the 8 of every earlier run, so
that detailed routing can end within the working session; the stages repeat exactly at a fixed
thread count, and the run is resumed at 14. A 16 GB swap file is on as a guard for detailed
routing's memory.

Stages
------

The last start began at 23:18 on 2026-12-27 with the build folder
empty, in a clone at ``/work/rel20`` whose build folder is a link to a cache folder of its own. A CI
rehearsal ran beside synthesis and placement, which slowed global placement.

============================= ================ ============= ===================================
stage                         ended            elapsed       Run 19 (8 threads)
============================= ================ ============= ===================================
synthesis                     23:24:56         7 min 6 s     6 min 29 s
floorplan, macros, taps, grid 23:26:11         about 1 min   1 min 47 s
placement                     23:46            about 20 min  14 min 57 s
clock tree and its repairs    00:15            25 min 37 s   17 min 49 s
global route and its repairs  00:49            35 min 52 s   24 min 56 s
detailed route                02:42            1 h 56 min    3 h 3 min
============================= ================ ============= ===================================

Synthesis gives 38,932 um2 of cells (the frozen netlist's outline holds it at 46.3% utilization at
the floorplan, against the floorplan check's 46% +- 2). The die is the frozen 300.201 um square, with
the core from 2.160 to 298.026 um in x and 297.810 um in y. Placement's repair ended at +15.0 ps of
setup with ideal clocks (the worst endpoint in lane 0) after 2,586 resized cells, 2,528 of them Vt
swaps.

The tree stage sized 458 clock buffers down and kept 805 larger than BUFx6f; balancing took the
registers from 374.0 to 513.4 ps at the slow corner to 436.1 to 533.5 ps with 252 buffers. The scan
chains ordered again by branch (15 chains of 1,256 or 1,257 flip-flops on ``clk`` and one of 73 on ``apb_clk``) needed 133
buffers on 56 nets for slew. Setup repair started at -79.4 ps (``u_angle_unit/pair_sums[26]``) and
ended at +20.0 ps, the stage's margin, with one endpoint at it; hold repair inserted 1,147 hold
buffers (Run 19: 1,230) and ended at +10.0 ps::

        final |       0 |    1278 |      469 |      8 |    93 |    +0.1% |   19.994 | ... | u_angle_unit/pair_sums\[111\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1147 hold buffers.

Global routing used 21.58% of the tracks with 0 overflow and 1,578,332 um of wire. Its slew repair,
now 10% under each limit, found 9 pins over that and inserted 11 buffers on 9 nets
(``repair_design -verbose -slew_margin 10``). Setup repair started at -34.6 ps (lane 0's
multiplier) and ended at +10.0 ps, the stage's margin, with 903 cells resized and 222 buffers
inserted; hold repair started at -15.2 ps (``g_bank[1].u_bank_port/read_data[38]``) and inserted 428
hold buffers, 1,575 in all with the tree stage's. The database has 138,997 cells at the end of the
stage (Run 19: 136,507)::

    Total         10762419       2322383           21.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1578332 um
        final |       2 |     903 |      222 |      8 |   148 |    +0.1% |   10.002 | ... | u_angle_unit/rotation\[0\]\[154\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 428 hold buffers.

Detailed routing ran at 14 threads with a peak near the machine's memory: the logger read 0.73
GB available at the lowest (01:40, iteration 1) and 659 MB of the swap guard in use. By iteration,
against Run 19 at 8 threads:

========= ============ ================ ==============
iteration violations   elapsed          Run 19
========= ============ ================ ==============
0         48,201       about 24 min     48,014, 47 min
1         6,359        about 36 min     6,341, 62 min
2         4,010        about 23 min     4,497, 41 min
3         72           about 10 min     129, 20 min
4 to 7    15,13,13,0   about 12 min     3, 1, 1, 0
========= ============ ================ ==============

The router ended with 0 violations at 02:42 (``[INFO DRT-0198] Complete detail routing.``), after
1 h 56 min 34 s by the time command at a peak of 48,889,220 kB (the router's own figure: 47,743.38
MB; Run 19 at 8 threads 48,049,964 kB), with 1,343,071 um of signal wire and 1,532,277 vias (Run
19: 1,325,911 um and 1,502,610). Fill had just run (18 s) when the working session ended, which
stopped extraction.

From fill on
------------

The next session found the build folder as it was left, and at 03:00 on 2026-12-28 the same
``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` went on from the saved databases: the stamps of
synthesis to route were unchanged, so only extraction and the stages after it ran. Extraction took
about 2 minutes. The ECO stage's first attempt stopped after 15 minutes, in the leakage recovery's
40 ps tier::

    Error: repair_routed.tcl, 98 eco: recovery: endpoint est_tuser[3] not found

The cone step had looked up an output port with escaped brackets, which the tool reads as a
literal name and never as a bus index; this was the first run with a port endpoint under the
recovery's 10 ps margin. 0571952 looks endpoints up by one procedure that tries the pin and then
the port by its own name, and the ECO stage ran again from the same SPEF (its stamp changed, the
extraction's did not). Every stage before the ECO is 28f0add's; the ECO and the stages after it
are 0571952's.

============================= ================ ============= ===================================
stage                         ended            elapsed       figures
============================= ================ ============= ===================================
extraction                    03:02:00         about 2 min   sign-off's via resistances
ECO, swap step                03:59:37         about 33 min  setup +5.4 ps, hold +9.5 ps, 0 slew
ECO, repair step              04:06:41         about 7 min   nothing to repair
finish, report                04:21:02         13 min 43 s
stream-out                    04:21:51         23 s
============================= ================ ============= ===================================

The ECO read the filled database at setup -1.3 ps (5 endpoints under 5 ps) and hold +3.2 ps (6
under 5 ps) at its corners. The leakage recovery kept 167,624 swaps of one flavour each (a cell
can take two, LVT to RVT to SRAM Vt) in five tiers of slack (300 to 40 ps), taking back swaps on
every path under its 10 ps margin, and brought the block's leakage at the slow corner in its own
power report (SRAMs, fill and taps included) from 2.860 to 1.870 mW; sign-off's power check at SS
gives the logic 0.89 mW and the SRAMs 1.03 mW. The register-skew step
took the spread of late arrivals at the slow corner from 111.5 to 96.0 ps with 5 clock cells, one
clock cell more was swapped for setup, and no data-slew driver or hold swap was needed::

    eco: recovery: 167624 swaps kept; leakage 1.870 mW at slow, from 2.860 mW; ...
    eco: register skew on late arrivals at the slow corner 96.0 ps, from 111.5 ps, with 5 clock cells swapped in 25 trials (aim 96 ps); ...
    eco: after the Vt swaps, setup: worst slack 5.4 ps, 0 endpoints below 5 ps
    eco: after the Vt swaps, hold: worst slack 9.5 ps, 0 endpoints below 5 ps
    eco: after the Vt swaps, slew: 0 pins over their limit

The repair step extracted the swapped database again, read setup +5.2 ps and hold +9.5 ps, and
wrote it unchanged (``eco: nothing to repair; the database is written as it is``). The sign-off
run began at 04:21:51.

At 04:30, a second ``make`` in the same clone, started to run the floorplan check on a copy of the
final database beside sign-off, was given no ``NUM_CORES``. The thread count is part of each stage's
stamp, so the default of 8 made synthesis start again in the build folder; it was stopped within a
minute, before it wrote a database. It had rewritten the synthesis stamp, the canonical RTLIL and the
synthesis log; the stamp was set back to its 14-thread content and time, checked against the same
hash taken by hand, and the synthesis figures above come from the log as it stood before. The
checks were then run with ``NUM_CORES=14``, which rebuilt nothing.

Sign-off
--------

``signoff run signoff/jungfrau_ce.toml -j 14 --record`` ran from 04:21:51 to 05:12:58 (51 min) on
the final database and gave SIGNOFF PASS, the lock check comparing the locked files (3 of 3)::

    SIGNOFF PASS jungfrau_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not applicable, by the tool's reasons: the configuration freezes nothing, the kit has no antenna
rules (the router's own antenna check found 0 net and 0 pin violations), no rebuilt view or fault
is listed, no macro is a hardened block, and ``record`` wrote its 14 figures to
``runs/signoff.csv`` (committed with this record) rather than comparing them. The figures that
the targets ask for, from ``build/signoff/jungfrau_ce/report.json``:

=================================== =================================================================
item                                Run 20
=================================== =================================================================
setup, ``func``                     +5.4 ps at SS (``u_angle_unit/pair_sums[116]`` to
                                    ``g_sums[2].kept[138]``), +107.6 ps at TT, +158.2 ps at FF
hold, both modes                    +9.5 ps at SS (bank 2's SRAM output into its read register),
                                    +19.4 ps at TT, +10.6 ps at FF (a scan link inside the angle unit)
setup, ``scan_shift``               +198.3 ps at SS
data slew                           319.8 ps at SS (``g_bank[0].u_bank_port/_0718_/A``), 287.3 ps
                                    at TT, 300.7 ps at FF; limit 320 ps; 0 pins over
clock slew at TT                    44.39 ps on 18,925 register clock pins, limit 60 ps
port register skew, SS              44.6 ps on ``clk`` (limit 50 ps), 4.3 ps on ``apb_clk``
power at the workload, TT           80.73 mW, of which 54.76 mW the SRAMs'
static IR drop, TT                  VDD 1.54% (10.8 mV at bank 4), VSS 1.20% (8.4 mV at bank 3)
routing                             6 of 6: 0 of 140,685 nets open, 0 shorts, 0 violations
lvs, drc                            7 of 7, 3 of 3 on the final GDS
function                            bench 16 of 16, gatesim 24 of 24, equiv 6 of 6, crossings 9 of
                                    9, rtl 7 of 7, coverage 100% and 100%, mutants 29 of 30 and 19
                                    of 20 (survivors 3 and 93)
size                                130,532 synthesized cells, 138,997 placed, 18,955 registers
=================================== =================================================================

The fix of fb08602 held: the data slew at FF, 321.8 ps on eight loads of one net in Run 19, is
300.7 ps here. The slew at SS, 319.8 ps against 320 ps, is as thin as release 1.0's 318.3 ps.

Power and drop at each corner
-----------------------------

``make corner-power`` ran sign-off's ``power`` and ``ir`` checks at SS (05:13 to 05:28) and FF (to
05:43) through ``signoff/jungfrau_ce_SS.toml`` and ``signoff/jungfrau_ce_FF.toml``; both passed, and
``scripts/power_report.py`` wrote each corner's summary (``views/reports/power_ir_CORNER.rpt``)::

    corner  power   logic   clock  logic leakage  VDD drop         VSS drop
    SS      76.37   21.62   6.44   0.892          11.9 mV, 1.89%   9.3 mV, 1.47%
    TT      80.73   25.97   7.74   0.106          10.8 mV, 1.54%   8.4 mV, 1.20%
    FF      88.78   34.02  10.35   0.064           9.8 mV, 1.28%   7.8 mV, 1.01%

(mW; the SRAMs' 54.76 mW and 1.03 mW of leakage at every corner are their typical view's, with 4
mW a bank added.) Against release 1.0 (Runs 14 and 15) the logic draws 5.7 mW less at TT (31.7
mW), its clock network 4.5 mW less (12.2 mW), and the logic's leakage at SS is 0.89 mW against 2.20
mW: 0.56 mW in the 40,388 LVT cells, 0.27 mW in the 4,021 SLVT cells and 0.06 mW in the 94,588
RVT and SRAM-Vt cells. The worst drop is at bank 4's SRAM on VDD and bank 3's on VSS at every
corner (release 1.0: a bank clock buffer between banks 6 and 7). The maps at SS are
``r20_ir_SS_VDD.png`` and ``r20_ir_SS_VSS.png``.

.. image:: r20_ir_SS_VDD.png
.. image:: r20_ir_SS_VSS.png

``make power-classes`` (run by hand after the corner runs) splits each corner's power by class;
at SS, of the logic's 21.6 mW without the SRAMs' fixed 4 mW a bank, the clock network's leaf
drivers take 3.37 mW (2,047 cells), its trunk 2.19 mW (522), the registers 5.45 mW (18,925) and
the 2,065 hold buffers 0.06 mW.

Own checks
----------

``make signoff`` then ran the project's own checks on the final database, in turn:

=================== ======================================================================
check               result
=================== ======================================================================
views               every step passed: the abstract (outline, 643 pins on their edges, the
                    keep-out open on M1 to M4, M9 straps 50 um apart), both netlists, the
                    SPEF of each corner and the Liberty of each mode at each corner
scan shift          16 of 16 chains shift a pattern on the final netlist; 15 chains of
                    1,256 or 1,257 flip-flops on ``clk`` and one of 73, 18,918 in all
reset check         passed
floorplan targets   43 of 43 on the floorplan, 63 of 63 on the final database (SLVT 2.9%)
clock tree          every corner and mode passed; register skew 90.7 ps at SS, 76.7 at TT,
                    68.8 at FF; clock slew at the registers at most 51.9 ps at SS, 44.4 at
                    TT; SRAM lead at FF 48.9 ps (bank 4) to 85.0 ps (bank 2)
proofs              3 of 3
=================== ======================================================================

The checks ran first, between 04:30 and 05:40, beside sign-off and on a copy of the final database
(``CHECKED_ODB`` outside the results folder, the views into a folder of their own), so that the
documents could be written while the run went on; the figures above come from those runs.
``make signoff`` then ran each of them again on the final database itself, and each passed with
the same lines (the clock-tree report, the views' timing summary, clock report, abstract and SS
Liberty byte-equal to the early runs'). ``make signoff`` ended at 06:27:51 with no check failed,
7 h 10 min after the start of the counted run, of which 17 min lay between the two working
sessions and 15 min went to the ECO's first attempt.

Release check
-------------

``make release-check`` (``signoff run --release`` on the final database, eight jobs, into
``build/jungfrau_ce/signoff_release``) ran beside the corner runs from 05:13 to 06:04::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS jungfrau_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock check passed 3 of 3, and ``record`` found every figure equal to the ``runs/signoff.csv``
that the sign-off run had written. ``make release-compare`` was not run: it needs release 1.0's
build folder, which was lost with a replaced machine.

Placement picture
-----------------

The global-routed database's placement by unit (``scripts/layout_image.tcl`` and
``scripts/layout_image.py``, run by hand on a copy of ``5_1_grt.odb``) is ``r20_layout_units.png``.
``make image`` on a copy of the final database drew a PNG byte-equal to it: the ECO only swapped
flavours, which keep each cell's place, and its repair step added nothing, so the picture is the
final placement too. The angle unit lies in two parts, on either side of lane 1, which the placer
did not draw together.

.. image:: r20_layout_units.png

The RTL's side
--------------

Before the run, on main's RTL with the mends, sign-off's function checks passed (``signoff run
--only lock,design,bench,coverage,mutants``): bench 15 of 15 items with the 11 runs of the time,
coverage 100% of lines and branches, mutants 29 of 30 over all modules and 19 of 20 in the control
logic, with the two survivors that Run 12's record already lists (3 and 93, both proved equivalent
by ``make proofs``). The bench figure ``bench_estimate_cycles`` stays 11,411.

The bench's new tests each failed on the released RTL and pass on the mended one:

==================================== ============================================= =====================
test                                 on the released RTL                           mended
==================================== ============================================= =====================
``held_mark`` (new run)              "unexpected estimate beat ... slot 2 tid 9"   pass (9ec3eda)
``pool_symbol_count_check``          "POOL with 10 symbols: write of 000207fe ...  pass (01d0717)
(``apb_config``)                     gave pslverr 0, expected 1"
``cfg_state_after_pool_write_check`` "gave 00000002 ..., expected 3"               pass (01d0717)
(``apb_config``)
``status_after_core_reset_sweep``    DESC_LATE missing in 16 of 407 trials with    0 of 407 with the
(``core_reset``)                     ``rst_n`` at the old 4-cycle minimum          60-cycle minimum
``make offset-loop``                 LANES 5 and 6 stop: "offset loop of tag 0     pass at LANES 3 to 6
                                     took 21 cycles"                               (2a5d765)
==================================== ============================================= =====================

The core reset's mend is the specification's new minimum of 6 ``apb_clk`` cycles, so the RTL of
``config_crossing``'s status handshake is unchanged; the bench now holds ``rst_n`` for 60 cycles
wherever it tests a core reset at its minimum, and the reset check for 60 ns.

Earlier starts
--------------

The first start's clone was brought forward from 91c48b6 to fb08602 during placement, before the global-route
stage read its settings. Synthesis, floorplan and placement took 19 minutes. Placement's repair
started at -142.2 ps on the angle unit's sum registers and ended at +3.3 ps with 2,514 cells resized
(2,392 of them Vt swaps). The tree stage's repair could not close them::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   | ...
      final |       0 |    1541 |      520 |     11 |   199 |    +0.1% |  -28.788 | ... |     55 | u_angle_unit/g_sums\[3\].kept\[165\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Timed on the placed database with ideal clocks, the worst such path ran from ``take_tag`` through
the sum table's select (146 ps to the adder's inputs) and the three-operand add of 2a5d765, 931.7 ps
of the 946.1 ps required. The tree's skew took the rest. 183f969 adds the two taken reports in a
cycle of their own and the pair to the sums in the next, so that each add has two operands, as
before 2a5d765. The offset loop takes one cycle more: 18 cycles for a lone transmitter with at most
two lanes reporting at once, 19 with three or four lanes reporting together and 20 with five or six,
within the requirement's 20 (``make offset-loop`` at LANES 3 to 6 passes; the figures were read with
the bound lowered in a scratch copy of the RTL).

The third start's tree stage ended at -46.5 ps with 58 endpoints below 0, all but two at the sum
table. Timed on its database with the tree's clocks, the worst path launched at ``pair_tag`` at
526.9 ps and was captured at ``g_sums[1].kept[27]`` at 442.8 ps, behind the sum gate's ICG, and
spent about 225 ps of its 930 ps in the select by tag before the add::

    u_angle_unit/pair_tag[1]$_DFF_P_/CLK      526.9
    u_angle_unit/g_sums[1].kept[27]$_DFF_P_/D 1457.0  data arrival time
    u_angle_unit/g_sums[1].kept[27]$_DFF_P_/CLK 1442.8
                                              1401.4  data required time
                                               -55.6  slack (VIOLATED)

28f0add moves the select beside the pair's add, into a register of its own, with a bypass of the sum
being written when a pair of the same transmitter is one cycle ahead; the add then starts from
registers. The loop's length is unchanged. The earlier starts' build folders are kept apart, and no
figure of the run below comes from them.
