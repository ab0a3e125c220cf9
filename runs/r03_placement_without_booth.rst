Run 03: first placement, multipliers in series
==============================================

The RTL of commit ad84070 (``LANES`` = 3, CORDIC at two iterations a cycle) went through synthesis,
floorplan, global placement and placement repair with the flow then in use, which mapped adders as
Kogge-Stone but left multipliers to Yosys's default structure. The core is 296.8 x 296.7 um from 46%
utilization, 130,597 synthesized cells.

Global placement left the worst path at -261 ps, TNS -47.7 ns (``3_global_place.rpt``):

::

  Startpoint: g_lane[0].u_lane/operand_a[3][1]$_DFF_P_
  Endpoint: g_lane[0].u_lane/product_low[3][23]$_DFF_P_
  ...
   1197.05   data arrival time
  -261.42   slack (VIOLATED)

The path is one 16 x 8 half product of a lane multiplier, 27 cells deep, chains of ``OA211``,
``AO221`` and ``OR4`` that add the partial products one after another. Timing repair could not recover
it: after ``3_4_place_resized`` the worst slack was -87 ps (739 endpoints failing, TNS -16.0 ns), and
after detailed placement -95 ps, TNS -16.1 ns.

Diagnosis and fix
-----------------

The ideal-wire timing of the synthesized netlist told the same story. With ``SYNTH_ARGS = -noabc
-booth``, Yosys builds each multiplier as Booth-encoded partial products in a carry-save tree, and the
unplaced worst slack at SS moved from -214 ps (TNS -31.8 ns) to -65 ps (TNS -0.86 ns), with 129,101
cells instead of 130,597. The remaining unplaced paths were the lane's symbol-phase set-up, the CORDIC
stage and the angle unit's sum table. The next run, Run 04, uses the Booth setting.
