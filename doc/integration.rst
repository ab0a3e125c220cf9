Jungfrau-CE integration
=======================

Jungfrau-CE is placed in the modem as one hard block of 300.2 um square. It holds 138,997 logic cells
and eight ``fakeram7_256x256`` SRAMs, runs its core on ``clk`` at 1.0 GHz and its configuration
registers on ``apb_clk`` at 100 MHz, and takes its power from your M8 and M9 grid. The block is
signed off (SIGNOFF PASS), and these notes go with release 1.1 (Jungfrau-CE release 1.1).

The figures in these notes come from Run 20's final database, the release run of release 1.1, and
from the views that ``make views`` wrote from it in the same run (``runs/r20_mended_rtl.rst``). A
figure from another run names that run; release 1.0's figures (Runs 13 to 15) stand beside some of
them for comparison.

Views
-----

``make views`` writes the hand-off views into ``build/jungfrau_ce/views``. It reads sign-off's own
extraction of each corner, so that the views time as sign-off does, and so runs after a whole
sign-off run (``make signoff`` runs it in that order).

================================================ ==============================================================
file                                             use
================================================ ==============================================================
``jungfrau_ce.lef``                              abstract for placement and routing at the top
``jungfrau_ce.v``                                netlist for simulation and timing, without taps, fill and decap
``jungfrau_ce_physical.v``                       netlist with every cell and the VDD and VSS pins, for LVS
``jungfrau_ce_{SS,TT,FF}.spef``                  parasitics of each corner, for flat timing with the netlist
``jungfrau_ce_{func,scan_shift}_{SS,TT,FF}.sdc`` each mode's constraints as signed off, port budgets resolved at
                                                 that corner
``jungfrau_ce_{func,scan_shift}_{SS,TT,FF}.lib`` timing model of each mode at each corner
``reports/``                                     clock arrivals (``clocks.rpt``), the worst paths by clock
                                                 pair and interface at SS and FF (``timing_*.rpt``,
                                                 ``timing_summary.rpt``), the 20 worst setup and hold
                                                 endpoints with their clock arrivals
                                                 (``endpoints_*.rpt``), and, after ``make
                                                 corner-power``, power and drop at SS, TT and FF
                                                 (``power_ir_*.rpt``, maps in ``ir_*``)
================================================ ==============================================================

The SDC and Liberty files count time in ps and capacitance in fF, as the kit's own Liberty does. The
GDS is ``build/jungfrau_ce/results/6_final.gds``.

Outline and orientation
-----------------------

The die is 300.201 x 300.201 um with its origin at the lower-left corner, and the core is inset by
2.16 um on every side. Place the block in R0. The pins then face the data flow: the FFT stream and
the descriptors on the west edge, the estimates on the east edge toward the equalizer, and APB,
scan, clocks and resets on the south edge. The north edge has no pins. In any other orientation the
pin edges and the northeast keep-out move with the block, and its M9 straps must still land on your
grid.

Pins
----

Every signal pin is a rectangle on the block's edge: 0.084 x 0.024 um on M4 and 0.069 x 0.032 um on
M6 (west and east), 0.024 x 0.084 um on M5 and 0.032 x 0.069 um on M7 (south). The table gives each
port's edge, layers and the span of its pin centres along that edge, measured from the block's
lower-left corner. The table is generated from the abstract by ``scripts/pin_table.py``, which
rewrites it between its two marks in this file:

.. code-block:: text

   python3 scripts/pin_table.py build/jungfrau_ce/views/jungfrau_ce.lef doc/integration.rst

.. pin table begins

=============== ========= ==== ===== ====== ==============
port            direction bits edge  layers position (um)
=============== ========= ==== ===== ====== ==============
``desc_data``   input     64   west  M4, M6 92.8 to 213.7
``desc_valid``  input     1    west  M6     122.6
``desc_ready``  output    1    west  M6     123.0
``fft_tdata``   input     256  west  M4, M6 126.9 to 212.0
``fft_tuser``   input     9    west  M4     128.1 to 134.6
``fft_tready``  output    1    west  M4     133.2
``fft_tvalid``  input     1    west  M4     133.5
``fft_tlast``   input     1    west  M4     133.9
``apb_prdata``  output    32   south M5     98.7 to 151.8
``scan_out``    output    16   south M5, M7 98.9 to 201.4
``scan_in``     input     16   south M5, M7 99.4 to 201.4
``apb_paddr``   input     12   south M5     100.9 to 149.6
``clk``         input     1    south M5     101.1
``scan_en``     input     1    south M5     101.2
``apb_clk``     input     1    south M5     139.2
``rst_n``       input     1    south M7     140.6
``apb_rst_n``   input     1    south M5     142.1
``scan_mode``   input     1    south M5     142.4
``apb_pstrb``   input     4    south M5     144.2 to 150.3
``apb_pwdata``  input     32   south M5     144.3 to 150.5
``apb_pready``  output    1    south M5     145.1
``apb_psel``    input     1    south M5     148.1
``apb_penable`` input     1    south M5     148.2
``apb_pwrite``  input     1    south M5     148.3
``apb_irq``     output    1    south M5     149.5
``apb_pslverr`` output    1    south M5     151.1
``est_tuser``   output    50   east  M4, M6 86.4 to 114.6
``est_tdata``   output    128  east  M4, M6 90.0 to 123.3
``est_tvalid``  output    1    east  M4     96.0
``est_tready``  input     1    east  M4     96.1
``est_tlast``   output    1    east  M6     99.6
``est_tid``     output    4    east  M6     100.8 to 102.5
=============== ========= ==== ===== ====== ==============

.. pin table ends

Keep-out
--------

The northeast corner, x and y from 275.201 to 300.201 um, is kept free for the modem's temperature
and process monitor. The block has no cells, rows or M1 to M4 wires there, and its floorplan holds a
routing obstruction on M1 to M4 over it. The abstract leaves M1 to M4 open in that square, so that
you can place the monitor there and route it on M1 to M4 out through the block's north and east
edges. M5 to M8 stay obstructed over the keep-out, because the block's own supply straps cross it
on M5 to M9.

Power grid
----------

The block's grid runs from the M1 and M2 rails through straps on M5 to M7 up to M8 and M9, which
stand for your chip grid. VDD and VSS are pins on the block's M9 straps, 1.6 um wide and running north
to south from y = 2.151 to 297.819 um. Each rail has an M9 strap every 50 um, and the two rails
alternate 25 um apart. From Run 11 on, M8 runs in VDD and VSS pairs every 25 um, VSS 3 um below VDD,
so that each of your bumps can land on a crossing of its own rail's M8 and M9 straps.

===== ==================================================== ==========================================
rail  M9 strap centres, x (um)                             M8 strap centres, y (um), Run 11 on
===== ==================================================== ==========================================
VDD   39.66, 89.66, 139.66, 189.66, 239.66, 289.66         11.41, then every 25 um
VSS   14.66, 64.66, 114.66, 164.66, 214.66, 264.66         8.41, then every 25 um
===== ==================================================== ==========================================

Run your M9 straps over the block on these centres and feed them from your bumps. The abstract
obstructs M8 over the whole block, because the block's own M8 straps carry the grid there, so stop
your M8 at the block's edge.

The drop analysis assumes one bump per rail every 50 um in both directions, each on a crossing of its
rail's straps: VDD at the VDD M9 centres and y = 11.41 + 50k um, VSS at the VSS M9 centres and
y = 33.41 + 50k um (36 each, ``signoff/power_sources.toml``). Place your bumps there. Run 10's
bumps stood by rule between the M8 straps of their rail, and current ran up to 19 um along M9 to the
next one, which was most of its VDD drop. The figures so far:

==== ========================== ============================ ==================================== ==============
rail Run 10, routed, sign-off   Run 13, routed, sign-off, TT Run 20, routed, sign-off, TT         limit
==== ========================== ============================ ==================================== ==============
VDD  4.65% (32.5 mV), bank 0    1.94% (13.6 mV), a bank      1.54% (10.8 mV), bank 4's SRAM       3% per rail
                                clock buffer near the east
                                banks
VSS  2.73% (19.1 mV)            1.47% (10.3 mV), beside it   1.20% (8.4 mV), bank 3's SRAM        3% per rail
==== ========================== ============================ ==================================== ==============

Each is sign-off's ``ir`` check on a final database; from Run 11 on, at the feed points above. Run
20's is release 1.1's, whose logic draws 26.0 mW at TT against release 1.0's 31.7 mW.

The drop at each corner
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``power`` and ``ir`` checks ran on the release database at SS and FF as well as at TT
(Run 20, ``make corner-power``), with the same feed points, workload and SRAM power. Each corner's
drop is taken against its own supply:

====== ======= =============== =============== ==================== ====================
corner supply  VDD drop        VSS drop        left to you, VDD     left to you, VSS
====== ======= =============== =============== ==================== ====================
SS     0.63 V  11.9 mV, 1.89%  9.3 mV, 1.47%   1.11 points, 7.0 mV  1.53 points, 9.6 mV
TT     0.70 V  10.8 mV, 1.54%  8.4 mV, 1.20%   1.46 points, 10.2 mV 1.80 points, 12.6 mV
FF     0.77 V  9.8 mV, 1.28%   7.8 mV, 1.01%   1.72 points, 13.2 mV 1.99 points, 15.3 mV
====== ======= =============== =============== ==================== ====================

The worst points are the same at every corner: on VDD bank 4's SRAM at the west edge, 21.6 um from
the nearest VDD feed point, and on VSS bank 3's SRAM at the east edge, 19.8 um from the nearest VSS
feed point. These drops are the block's alone, from ideal feed points. Your grid's drop to those
points adds to them, because the drops of the levels add, and the specification's 3% must be shared
between the levels at each corner. The block leaves you the least at SS: 1.11 points of VDD (7.0 mV)
and 1.53 of VSS (release 1.0: 0.90 and 1.41). The SRAMs' power is the same at every corner, so their
current against the lowest supply makes SS the tightest corner.

Power
~~~~~

The power behind these figures is an estimate. Each SRAM was given the 4 mW a bank assumed for the
drop analysis on top of its own power from the typical-only SRAM Liberty, so the SRAMs' 54.8 mW is the
same at every corner. On the testbench's sustained workload (sign-off's power check, Run 20 at each
corner):

====== ======== ======== ========= ======= ======= ============= ===============
corner total    logic    internal  switch. clock   logic leakage SRAM leakage
====== ======== ======== ========= ======= ======= ============= ===============
SS     76.4 mW  21.6 mW  34.0 mW   8.4 mW  6.4 mW  0.89 mW       1.03 mW
TT     80.7 mW  26.0 mW  36.8 mW   10.8 mW 7.7 mW  0.11 mW       1.03 mW
FF     88.8 mW  34.0 mW  41.9 mW   13.8 mW 10.3 mW 0.06 mW       1.03 mW
====== ======== ======== ========= ======= ======= ============= ===============

Logic is the total less the SRAMs. The logic's leakage at SS and 100 C, the figure for a standby
budget, is 0.89 mW (release 1.0: 2.20 mW): 0.56 mW in the 40,388 LVT cells, 0.27 mW in the 4,021
SLVT cells, and 0.06 mW in the 94,588 RVT and SRAM-Vt cells. The SRAMs' leakage is their typical
view's at every corner, and real SRAM leakage at 100 C would be higher.
``views/reports/power_ir_CORNER.rpt`` gives every figure of each corner, and ``views/reports/ir_CORNER``
its drop maps.

Clocks
------

``clk`` (1.0 GHz) and ``apb_clk`` (100 MHz) are asynchronous, and the block needs no phase relation
between them. Every path between the two domains goes through a handshake with two-flop
synchronizers, and the constraints bound each such path to 1 ns with the clock latency ignored and
drop its hold check. Do not balance the two trees against each other.

Each clock enters at its south pin and has its own tree inside the block. The insertion delays
below are the clock's arrival at the register clock pins, midway between early and late, counted
from the clock pin, on the final database with sign-off's parasitics (``make clock-tree``, Run 20).
The skew is the difference between the latest and the earliest register; the eight SRAMs
are not registers here, since their clocks are taken early on purpose, so that the SRAMs' hold needs
no buffers on their inputs (Jungfrau-CE specification, Clocks, scan and clock gating). Each SRAM's
clock leads its bank's earliest register by 48.9 ps at least at FF (bank 4; 85.0 ps for bank 2).
Both modes give the same figures.

====== ======== ========= ============= ============== ============= ========== ==================
corner clock    registers earliest (ps) mean (ps)      latest (ps)   skew (ps)  SRAM clocks (ps)
====== ======== ========= ============= ============== ============= ========== ==================
SS     clk      18,848    379.8         409.4          470.5         90.7       217.9 to 304.2
TT     clk      18,848    287.0         312.1          363.7         76.7       174.3 to 238.9
FF     clk      18,848    234.3         257.0          303.2         68.8       149.6 to 202.6
SS     apb_clk  77        117.1         121.3          125.9         8.8        none
TT     apb_clk  77        87.2          90.2           94.4          7.2        none
FF     apb_clk  77        70.1          72.4           76.5          6.4        none
====== ======== ========= ============= ============== ============= ========== ==================

The mean counts the eight SRAM clock pins with the registers.
Sign-off's own measure of the clock skew on the same run is 90.7 ps, and its port registers lie
within 44.6 ps of the mean at SS in the functional mode (limit 50 ps). The Liberty views carry the
insertion delay as the clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path``, so that your
tree builder can balance your registers against the block's.

Port budgets
------------

The constraints give each interface a share of the clock period outside the block. An input delay is
the time after the clock edge at which the data may arrive at the port, and an output delay is the
time that the data must still be valid before the next edge. Both count from the clock's arrival
at the block's registers, not at its pin: the written SDC names the register nearest the mean
arrival with ``-reference_pin``. Balance your tree to the block's mean insertion delay (the table
above) and these budgets are what your paths get. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. Uncertainty is 30 ps for setup and 8 ps for
hold, and the derate is 5% early and late (10% on the SRAMs, whose Liberty has a typical view only).

=================== ======================================= =========== ========= ========= ========== ==========
interface           ports                                   clock       input max input min output max output min
=================== ======================================= =========== ========= ========= ========== ==========
FFT stream          ``fft_*``                               ``clk``     450 ps    0         450 ps     0
descriptors         ``desc_*``                              ``clk``     400 ps    0         400 ps     0
estimates           ``est_*``                               ``clk``     500 ps    0         500 ps     0
APB                 ``apb_*``                               ``apb_clk`` 4 ns      0         4 ns       0
scan chains 0 to 14 ``scan_in[14:0]``, ``scan_out[14:0]``   ``clk``     400 ps    0         400 ps     0
scan chain 15       ``scan_in[15]``, ``scan_out[15]``       ``apb_clk`` 4 ns      0         4 ns       0
=================== ======================================= =========== ========= ========= ========== ==========

``rst_n`` and ``apb_rst_n`` are bounded to 1 ns into their synchronizers, with no hold check. In
scan shift both clocks run at 10 ns, and every port has 4 ns each way against its own clock
(``scan_in[15]``, ``scan_out[15]`` and APB against ``apb_clk``, all others against ``clk``).

The worst slack at each interface, in the functional mode, with these budgets (``make views``,
Run 20):

=================================== ================ ================ ===============================================
interface                           setup at SS (ps) hold at FF (ps)  worst endpoint
=================================== ================ ================ ===============================================
``fft_`` inputs                     +11.6            +40.2            extractor input register
``fft_tready``                      +41.2            +159.2           port
``desc_`` inputs                    +49.1            +34.6            descriptor queue input register
``desc_ready``                      +209.8           +123.3           port
``est_tready``                      +6.1             +67.5            ``est_`` output register load enable (setup)
``est_`` outputs                    +11.7            +74.7            port
APB inputs                          +4,894.5         +27.3            APB registers
APB outputs                         +5,706.7         +74.0            port
``scan_in``                         +41.0            +34.4            scan input of the first flip-flop
resets into their synchronizers     +873.3           none             core reset synchronizer
=================================== ================ ================ ===============================================

``est_tready`` is the tightest setup, because it drives the load enable of the ``est_`` output
register within the cycle. The ECO stage's leakage recovery slows every cell with slack to spare,
the port paths' among them, until a path comes within 10 ps of its margin, so the ``fft_`` and
``est_`` interfaces keep only about 10 ps of setup at SS: budget no more than the constraints'
input and output delays at the top. Hold keeps 27 ps or more at FF at every interface (release
1.0: about 5 ps at the FFT and descriptor inputs). The views' ``reports/timing_summary.rpt`` gives
every group, both modes, and the endpoints.

Timing views
------------

Each Liberty file models one mode at one corner, from a session with only that corner loaded. It was
written from the mode's constraints as signed off, less the port drivers, because
``write_timing_model`` would otherwise count the driver into every arc. It gives you, for each
port against ``clk`` or ``apb_clk``: setup and hold at the inputs, clock to output at the outputs,
the pin capacitances and the insertion delay of each clock pin.

The model leaves out:

* every path inside the block (register to register, the SRAMs, the crossings between the clocks);
  these are signed off with the block
* the clock uncertainty and the OCV derates of the block's constraints, which
  ``write_timing_model`` does not carry into the arcs (seen on a small netlist with OpenROAD 26Q2);
  apply your own at the top
* the port drivers and output loads of the block's constraints: use your own
* arcs from an input straight to an output: the models have none, because the only such path,
  ``scan_en`` through the ``scan_out`` gates, is held by case analysis in both modes
* the other mode: ``func`` holds ``scan_en`` and ``scan_mode`` at 0, ``scan_shift`` at 1
* noise, power and any check on slew or capacitance inside the block

For timing across the boundary with every wire, read ``jungfrau_ce.v`` with the corner's SPEF and
the mode's SDC instead. In the scan shift mode, OpenSTA leaves the registers behind the clock gates
untimed, because it disables the gate's clock arc when ``SE`` is held at 1. Set ``set_logic_dc`` on
the ``SE`` pins of every ``ICG`` cell before you read the SDC, as ``make views`` does. Sign-off
times those registers.

Resets
------

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the ``apb_clk`` domain. Both are active low and
asynchronous at the pins; each is synchronized in its own domain and then acts synchronously, so
its clock must run while it is held.

1. Hold ``rst_n`` low for at least 6 ``apb_clk`` cycles (60 ``clk`` cycles) and ``apb_rst_n`` low for
   at least 4 ``apb_clk`` cycles, with both clocks running. Either may be asserted and released alone and at any time.
2. One cycle before its logic enters reset, each ready output falls (``fft_tready``, ``desc_ready``,
   ``apb_pready``), so that no port takes a transfer on the edge where its logic is reset.
3. After ``apb_rst_n`` is released, ``apb_pready`` rises again, the registers hold their reset values
   and the APB side sends the configuration to the core by itself. An access begun during the reset
   waits (Jungfrau-CE interface, Where requests meet).
4. After ``rst_n`` is released, ``fft_tready`` and ``desc_ready`` stay low until the core holds a
   configuration, which ``CFG_STATE[1]`` shows. They rise within 16 ``apb_clk`` cycles after the later
   of the two resets ends. FFT beats before the first slot mark are accepted and
   discarded.

A reset of the core alone keeps the APB registers, and the APB side sends their configuration again.
A reset of the APB side alone returns the registers to their reset values, clears ``STATUS``, and
sends the reset configuration to the core, which applies it from the next slot mark. The interface
document (Jungfrau-CE interface, Registers) gives the register map.

Scan
----

Every flip-flop but the synchronizers' first stages is a scan flip-flop on one of 16 chains. Chains
0 to 14 shift on ``clk`` and chain 15 on ``apb_clk``, and no chain mixes clocks. Shift runs at
100 MHz on both clocks. The lengths below were counted from Run 20's final database by the chain
tracer of the scan shift test (``tests/scan_shift/scan_chains.tcl``), which follows each chain from
``scan_in`` to ``scan_out``. The ASAP7 scan flip-flop has only an inverting output, so a
chain with an odd number of stages returns its data inverted at ``scan_out``.

================================== =========== ================ =====================
chains                             clock       flip-flops each  data at ``scan_out``
================================== =========== ================ =====================
0, 1, 3, 4, 6, 7, 9, 10, 12, 13    ``clk``     1,256            as shifted in
2, 5, 8, 11, 14                    ``clk``     1,257            inverted
15                                 ``apb_clk`` 73               inverted
================================== =========== ================ =====================

The 16 chains hold 18,918 scan flip-flops, and none is left off a chain.

``scan_en`` is the shift enable and also the test enable of every clock gate. ``scan_mode`` routes
``rst_n`` and ``apb_rst_n`` around their synchronizers to every synchronous reset, so that the tester
drives the resets directly. ``scan_out`` is gated by ``scan_en`` and stays low in the functional mode.

=========== =============== =============== ========================================================
mode        ``scan_en``     ``scan_mode``   resets
=========== =============== =============== ========================================================
func        0               0               ``rst_n`` and ``apb_rst_n`` through the synchronizers
scan_shift  1               1               raw, held inactive (high) by the tester while it shifts
=========== =============== =============== ========================================================

Sign-off's functional comparison holds both at 0 as well. Tie them to 0 in the mission mode.

Threshold flavours
------------------

The logic cells of Run 20's final database by flavour (the placed-design check of ``make
check-floorplan``). Taps, fill and decap (270,095 cells) and the eight SRAMs are not counted.

============ ========= ===========
flavour      cells     share
============ ========= ===========
LVT          40,388    29.06%
SLVT         4,021     2.89%
RVT          21,841    15.71%
SRAM Vt      72,747    52.34%
all logic    138,997
============ ========= ===========

The specification allows at most 25% SLVT. Synthesis and the repairs map to LVT and SLVT. The ECO
stage's leakage recovery then takes every cell with setup slack to spare one flavour slower, in
tiers from 300 to 40 ps of slack, and takes a swap back wherever a path falls under 10 ps: the RVT
and SRAM-Vt cells are those. The block's leakage at SS in the ECO's own power report, SRAMs, fill and
taps included, fell from 2.860 to 1.870 mW; sign-off's power check gives the logic 0.89 mW at SS
(Power, above). The ECO's register-skew step moved five clock cells, and one more for setup.

What was not checked
--------------------

* Timing with your top: the block has been timed alone, and no top exists yet.
* The Liberty views against flat timing, arc by arc. They come from sessions set up like the timing
  reports, whose worst slacks equal sign-off's, but no top has been timed with them.
* Scan capture: only the functional and scan shift modes are constrained and signed off.
* The drop with your grid, and electromigration at your feed points.
* Crosstalk: sign-off's extraction grounds coupling below 0.1 fF, and no noise analysis was run.
* Antennas across the block's edge: the abstract has no antenna values (the kit's cell LEFs have
  none either).
* The keep-out's emptiness was checked in the database (cells, supply wires and the routing
  obstruction), not in the GDS.
