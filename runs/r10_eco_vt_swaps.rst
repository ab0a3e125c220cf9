Run 10: ECO by Vt swaps on Run 09's routing, with the router's patches kept
===========================================================================

Run 09's detailed-routed database (``5_3_fillcell.odb``, routed at commit 5d24327) went through the
ECO stage of commit d5b5a1e, ``make finish`` and the whole sign-off run. Placement and routing are
Run 09's; no wire was moved.

What changed in the flow
------------------------

* The ECO stage extracts in a session of its own (``flow/eco/extract_routed.tcl``) and the stage
  proper reads that SPEF. Run 09's stage had extracted the database that it then wrote, and
  ``extract_parasitics`` removes the router's patch wires from the database that it reads: the routed
  database held 235,043 patches, Run 09's final database none. Run 10's ``5_route.odb`` holds all
  235,043 (counted in a DEF written from it).
* The ECO stage swaps cells between Vt flavours, which share footprints and pin shapes, so the
  routing stands. Clock drivers whose register clock pins read over 57 ps of slew (the
  specification's 60 ps at TT, less the 1 to 4 ps by which the slow and fast corners read higher on
  Run 09) get a faster flavour; on each hold miss below the 5 ps margin, the data path's cells get a
  slower one (LVT, RVT, then SRAM Vt), hold buffers first and the launching scan flip-flop last. A
  swap stands only if no worst slack falls below both its old value and its margin and no more
  endpoints fall below a margin. The stages from the ECO on read the RVT and SRAM-Vt libraries too
  (``FINAL_VT`` in the Makefile); the stages before it map to LVT and SLVT alone.
* The stream-out splits a routed path at a point before a last point with its own extension
  (``scripts/def_wire_ends.py``). On Run 09's merged paths this restored the 21 M2 wire ends that
  sign-off's lvs found missing (a scratch ``--only lvs`` run passed ``gds/wires``); on Run 10's
  database, whose DEF has one path per segment, it split nothing.

ECO stage
---------

From ``logs/5_4_eco.log`` (the stage's own typical extraction, both corners loaded):

.. code-block:: text

   eco: routed, setup: worst slack 1.2 ps, 4 endpoints below 5 ps
   eco: routed, hold: worst slack -9.4 ps, 37 endpoints below 5 ps
   eco: 5 clock drivers and 43 data cells swapped to another Vt flavour
   eco: after the Vt swaps, setup: worst slack 1.2 ps, 4 endpoints below 5 ps
   eco: after the Vt swaps, hold: worst slack 5.1 ps, 0 endpoints below 5 ps

The second line's count is of swaps: 37 data cells changed, six of them twice (to the SRAM Vt).

============================== ========================== =======
cells                          swap                       count
============================== ========================== =======
HB4xp67 hold buffers           LVT to RVT                 20
BUFx2, BUFx3, BUFx5            LVT to RVT                 10
of those, and one HB4xp67      RVT to SRAM Vt             6
SDFHx1 launching flip-flops    LVT to RVT                 4
INVx1, AND2x2                  LVT to RVT                 3
BUFx24 leaf clock drivers      LVT to SLVT                5
============================== ========================== =======

One more clock driver (lane 2's ``product_clk`` leaf) was left in LVT: its swap added an endpoint
below a margin. The four launching flip-flops are bank-port read registers of banks 2 and 6 and lane
0's ``product_symbol_first``, whose scan links into the angle unit and lane 2 had no cell between
the flip-flops.

Three trials before this one are not kept: the first swapped cells of the launching clock tree too
(the path's pins include it; a bus index in a net name hid those nets from the clock test), one
stopped on a segmentation fault in the hold pass, which then read each path pin's clocks, and one missed the launching flip-flop (the
clock's port was taken for a data input). Each is mended in the committed script.

Clock slew. The two leaf drivers of the five pins that sign-off had found over 60 ps at TT (lane 1's
``beat_clk``, lane 2's ``operand_clk``) are in SLVT now. A probe with OpenSTA at TT on the stage's
SPEF read 60.6 ps at ``g_lane[2].u_lane/operand_symbol_first`` and 60.1 to 60.5 ps at lane 1's four
``beat_symbol`` registers: about 0.6 ps better. The slew is the wire's, so these pins stay over.

Finish
------

``make finish`` wrote ``6_final.odb`` and the DEF, split nothing in the DEF and streamed the GDS with
the L, SL, R and SRAM cell libraries. The flow's own static drop at SS, default activity and its own
feed points: 6.06% (unchanged from Run 09). The picture ``layout.png`` is Run 09's routed
database, whose placement and routing this run keeps.

Sign-off
--------

``make signoff-run SIGNOFF_ARGS=--record`` on the final database and GDS of commit d5b5a1e (eight
jobs, 1 h 27 min) ended with SIGNOFF FAIL: 23 checks passed; drc, lvs and slack failed; ir and clocks
stayed open under their pending rows. It wrote ``runs/signoff.csv``.

=========== ========================================================================================
check       result
=========== ========================================================================================
lock        pass, 2 of 2
design      pass, 14 of 14
size        pass, 2 of 2
bench       pass, 15 of 15
structure   pass, 7 of 7
placement   pass, 4 of 4
coverage    pass, 3 of 3
grid        pass, 7 of 7
equiv       pass, 6 of 6, compared with scan_en = 0 and scan_mode = 0
crossings   pass, 9 of 9
mutants     pass, 2 of 2 (the four survivors of Run 02 remain)
macros      pass, 7 of 7
electrical  pass, 13 of 13
parasitics  pass, 3 of 3
power       pass, 4 of 4; 84.5 mW
corners     pass, 11 of 11
gatesim     pass, 22 of 22
exceptions  pass, 3 of 3
constrained pass, 19 of 19
sdc         pass, 21 of 21
rtl         pass, 7 of 7
routing     pass, 6 of 6 (Run 09 failed 17 of 22 items without the patches)
goals       pass, 1 of 1
slack       fail, 34 of 36: hold at FF in both modes, -1.0 ps on 1 of 39,417 endpoints,
            ``desc_data[35]`` to ``u_descriptor_queue/port_data[33]``
clocks      open, 14 of 16: slew at TT, 60.6 ps against 60 ps on 5 of 18,583 pins
ir          open, 1 of 2: VDD drop 4.65% (32.5 mV) at bank 0's SRAM; VSS passes
lvs         fail, 1 of 3: ``gds/cells``, the four SRAM-Vt cells off their places in the GDS (below)
drc         fail, 2 of 11: ``gds/cells`` as lvs, and 17 markers in 8 rules, all at two of those
            four cells (211 to 213, 174 to 186 um); 85,591 markers in 18 rules that stock blocks
            break too, not judged. V1.M2.EN.2, M2.S.6 and M3.S.6, 59,000 markers on Run 09, are gone
N/A         rebuilt, frozen, antenna, levels, faults and record (no pending row)
=========== ========================================================================================

Worst slack by mode and corner, from sign-off's ``sta.tsv``:

========== ======= ========== =========
mode       corner  setup (ps) hold (ps)
========== ======= ========== =========
func       SS      +1.2       +9.8
func       TT      +92.7      +10.3
func       FF      +131.1     -1.0
scan_shift SS      +536.5     +9.8
scan_shift TT      +652.6     +10.3
scan_shift FF      +711.8     -1.0
========== ======= ========== =========

The hold miss. The ECO stage read ``desc_data[35]`` at +6.3 ps, above its 5 ps margin, so it left
the path alone. Two probes on the ECO's output with the stage's own SPEF, one with the SDC that the
flow wrote at global route and one with the mode SDC read as sign-off reads it, gave +6.3 and
+5.9 ps, so the constraints are not the cause. Sign-off's report of the path (``hold.rpt`` at FF)
differs in the capturing clock: the register's clock pin at 300.4 ps against 290.3 ps in the
stage, on the long ``clk_regs`` branch with its delay buffers, while launch and data differ by 2 to
3 ps. The stage extracts once with the platform's typical rules; sign-off extracts each corner with
its own (``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``). The next ECO round is to read those.

The misplaced cells. The four cells that the ECO gave the SRAM Vt are mirrored (MX). The stream-out
read the LEF of the L, SL and R flavours but not the SRAM-Vt one, which the platform's Vt list does
not know, and KLayout placed those four by their GDS outline, 44 nm taller than the LEF site. The
Makefile now names that LEF for the stream-out (commit 17d8443). The GDS streamed again with it,
under a scratch copy of the configuration (``signoff run --only lvs,drc``), gives lvs 7 of 7 and
drc 3 of 3 (the same 193 of 961 windows; 85,587 markers in 17 rules that stock blocks break
too, not judged). The GDS in the build folder is now that one, streamed by ``make finish``.

Own checks
----------

Run in parallel with the sign-off run, on the final database (``make views``, then ``make
clock-tree``, ``make scan-shift`` and ``make check-floorplan`` with ``CHECKED_ODB`` the final
database, and ``scripts/reset_xcheck.sh``):

================= ===============================================================================
check             result
================= ===============================================================================
views             pass, 10 of 10: LEF, netlist, SPEF at SS, TT and FF, SDC and model SDC (406
                  ``set_driving_cell`` lines left out of the model SDC), Liberty at SS, TT and FF,
                  each corner's Liberty in a session of its own
clock-tree        fails at FF in both modes on the SRAM lead item; 8 of 8 other items pass at every
                  corner and mode, and no tree pin is over its Liberty limit
scan-shift        pass, 16 of 16 chains on the final netlist, with the cell models of all four
                  flavours (20 Liberty files)
reset_xcheck      pass
check-floorplan   pass, 43 of 43 on the floorplan and 62 of 62 on the final database; SLVT 1.6% of
                  404,299 cells, fill included
================= ===============================================================================

The clock-tree summary, from ``reports/clock_tree.rpt`` (arrivals are the mean of early and late;
skew spans registers and SRAMs, whose clocks are set early on purpose):

.. code-block:: text

   corner mode       clock    registers SRAMs  cells  min_ps mean_ps  max_ps skew_ps       SRAM_ps
   SS     func       clk          18506     8   3385   247.7   417.6   482.7   235.1   247.7-318.6
   SS     func       apb_clk         77     0     25   139.3   142.5   144.4     5.0             -
   TT     func       clk          18506     8   3385   208.0   324.8   375.5   167.5   208.0-252.2
   TT     func       apb_clk         77     0     25   103.2   107.4   109.6     6.4             -
   FF     func       clk          18506     8   3385   180.7   272.2   315.3   134.6   180.7-214.0
   FF     func       apb_clk         77     0     25    82.7    87.4    89.9     7.2             -

scan_shift reads the same figures. The SRAM lead at FF, each SRAM's clock arrival against the
earliest register of its bank:

.. code-block:: text

   lead: g_bank[0]  SRAM at 208.5 ps, earliest bank register at 232.0 ps, lead 23.5 ps
   lead: g_bank[1]  SRAM at 183.7 ps, earliest bank register at 235.6 ps, lead 51.8 ps
   lead: g_bank[2]  SRAM at 200.8 ps, earliest bank register at 229.7 ps, lead 29.0 ps
   lead: g_bank[3]  SRAM at 192.9 ps, earliest bank register at 237.2 ps, lead 44.3 ps
   lead: g_bank[4]  SRAM at 185.4 ps, earliest bank register at 263.6 ps, lead 78.1 ps
   lead: g_bank[5]  SRAM at 214.0 ps, earliest bank register at 270.4 ps, lead 56.4 ps
   lead: g_bank[6]  SRAM at 180.7 ps, earliest bank register at 240.2 ps, lead 59.5 ps
   lead: g_bank[7]  SRAM at 190.6 ps, earliest bank register at 240.0 ps, lead 49.5 ps
   FAIL clk SRAM lead: 6 of 8 SRAMs lead their bank's registers by at least 30 ps; least 23.5 ps,
        short: g_bank[2], g_bank[0]

The item is new in this session. Its first run, on Run 09's final database, failed on the same two
banks with the same figures, which is the failing input that it has been seen to catch. Sign-off's
hold at FF has no miss at an SRAM pin, which is what the lead is for; the lead stays a listed miss
of design review R10.

The clock-slew leaves. The two leaf drivers of the five pins over 60 ps sit 72 and 79 um (Manhattan)
from their farthest sinks (``clkbuf_4_1__f`` of lane 1's ``beat_clk`` at 215.5, 88.6 um, 7 sinks;
``clkbuf_3_0__f`` of lane 2's ``operand_clk`` at 123.7, 174.7 um, 8 sinks), against 66 um for lane 0's
``beat_clk`` leaf and 10 and 28 um for the ``operand_clk`` leaves of lanes 0 and 1. The registers of those leaves are spread over the die, so the next
clock tree needs a limit on the leaf clusters' diameter or wire.
