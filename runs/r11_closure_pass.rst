Run 11: closure pass from the floorplan
=======================================

Run 11 is one pass from the floorplan with every fix that Run 10's reports justified: the power grid
and feed points, the clock tree's leaf clusters and branch balancing, the SRAM clock lead, and repair
margins by stage. The RTL is unchanged (c012b4d, ``LANES`` = 3). Synthesis ran again only because the
stage stamps now hash the flow's fields of ``design.json`` instead of the whole file; its netlist
is the same design. The first session took the pass through the clock tree. The second ran global
routing and detailed routing (no violations after six iterations) and filled the rows; the ECO stage,
the finish and the whole sign-off run are still to come, so the routed figures of this pass are not yet
known.

Static IR drop
--------------

Run 10's sign-off gave VDD 4.65% (32.5 mV) and VSS 2.73% (19.1 mV), with the worst VDD node at bank
0's SRAM. The drop was not local to the SRAMs: the mean VDD node sat at 18.6 mV and the mean VSS node
at 8.7 mV, under equal currents, and even the quietest VDD corner dropped 11 mV. Sign-off's segment
currents (``ir/VDD.current.csv``) showed where. Summed over segments, M9 carried 2,960 mA on VDD
against 1,030 mA on VSS, and along the VDD strap at x = 39.66 um each feed point sent its current
north along M9 to the next VDD M8 strap, 19 um away, instead of to the one 6 um south:

.. code-block:: text

   VDD M9 strap x=39.66, segment currents (y um: mA)
   22:+0.57 28:+5.20 35:+5.20 41:+5.20 46:+0.18      feed at 27.15, M8 straps at 20.91 and 45.91

The feed points had been placed by rule (VDD 25 um above the core edge, VSS 50 um) and landed between
the M8 straps of their rail, so every bump fed the grid through up to 19 um of 1.6 um M9, about
0.25 ohm/um. On the VSS side the rows happened to fall 6 um from a VSS strap. Bank 0 added its own
share: it sits at the southwest corner under a VSS M9 strap, 21 um from the nearest VDD one, which is
why VDD read 32.5 mV there and VSS 14.4 mV.

The fix is in the grid and the feed points together. M8 now runs in VDD and VSS pairs 3 um apart
every 25 um (``flow/floorplan/pdn.tcl``), so that a bump array with one rail half a pitch from the
other can put every bump on a crossing of its own rail's M8 and M9 straps, and
``scripts/power_sources.tcl`` writes the feed points there: 36 per rail, 50 um apart, VDD rows at
11.41 um and every 50 um above, VSS rows 22 um higher and 25 um aside. M5 to M7 are unchanged, so the
fix takes no signal tracks. The integration notes give the bump positions.

Sign-off's ``ir`` check extracts the signal wires first and fails on a placed database ("extraction
found no routed net", scratch run on Run 10's ``3_place.odb``). The grid was therefore judged with
``scripts/ir_placed.tcl``, which solves the same grid with the same feed points, sheet and via
resistances taken from the platform's ``setRC.tcl`` and the power of each instance from a sign-off
run's ``power/instances.tsv``, with 4 mW added to each SRAM's own power as sign-off adds it. On Run 10's
final database and feed points it gave the same figures as sign-off:

============================================ =========================== ============================
case                                         VDD                         VSS
============================================ =========================== ============================
Run 10 final, sign-off's ``ir``              32.5 mV, 4.65%              19.1 mV, 2.73%
Run 10 final, ``ir_placed.tcl``              32.50 mV, 4.64%             19.10 mV, 2.73%
Run 10 final, VDD feeds on its M8 crossings  9.50 mV, 1.36%              not comparable (12 points)
Run 11 placed, new grid and feed points      10.70 mV, 1.53%             8.20 mV, 1.17%
============================================ =========================== ============================

The placed database draws 72.2 mW against the routed design's 84.5 mW (no clock tree and no hold
buffers yet; 6,990 of its 140,000 instances took the median power of their cell type), so the routed
figure should rise by about a sixth, to near 1.8% on VDD. The worst nodes are still the west banks 4
and 0 on VDD (10.7 and 8.9 mV), 21 um from the nearest VDD M9 strap. The maps are
``r11_ir_placed_VDD.png`` and ``r11_ir_placed_VSS.png``.

Placement
---------

Run 10's global placement ran its routability loop for 30 rounds and 40 minutes. The loop never reached
its congestion target (1.23 at best), reverted to its best round and had inflated cells by under 1%,
while global routing later used 21% of the tracks with no overflow. Run 11 places without it
(``GPL_ROUTABILITY_DRIVEN = 0``), and global placement took 21 minutes instead of 46. Setup is now
repaired to a 30 ps margin at placement, since global routing's repair in Run 10 started from -86 ns
of total slack and ran 40 minutes: after 500 iterations the placed design stands at +14.8 ps, with
118 endpoints inside the margin.

Clock tree
----------

Run 10 missed the clock slew at TT on five register clock pins (60.6 ps), all below two small clock
gates whose trees the builder had made without leaf clusters, so that leaf wires ran 72 to 79 um.
The tree now clusters leaves at most 10 registers and 20 um across (``CTS_CLUSTER_SIZE``,
``CTS_CLUSTER_DIAMETER``) for every net, the gated ones included. On Run 10's placement this took the
worst slew of any register clock pin well under the limit in a trial (``cts_trial``), and the
clock-tree report now holds every register clock pin to 60 ps at every corner, SS included.

The skew over registers was not reported before. The report now gives it with the SRAMs apart, and
the gated and plain branches apart. On Run 10's final database at SS, with sign-off's extraction:

.. code-block:: text

   registers all    18506  min   351.9  mean   417.7  max   482.7 ps
   registers plain   2202  min   392.0  mean   407.5  max   456.9 ps
   registers gated  16304  min   351.9  mean   419.1  max   482.7 ps
   FAIL clk register skew: 130.9 ps over 18506 registers (at most 60 ps)

16,304 of the 18,506 registers sit behind 144 clock gates. The tree builder builds the tree to the
gates first and each gate's own tree afterwards, so it cannot balance a gate's branch against the
others: on Run 10's placement the gates' own clock arrivals spread from 260 to 399 ps at SS, and the
branch means from 415 to 508 ps. ``flow/cts/balance_branches.tcl`` now measures the mean arrival of
each branch after the tree is built, and puts BUFx2 steps of about 19 to 24 ps ahead of each gate (and
ahead of the plain registers' tree) until its branch is within 60% of a step of the latest branch.

The first Run 11 tree, with the clusters and the branch balancing only, still failed the report at
SS: 115.8 ps of register skew and 133.7 ps of register clock slew (placement estimate). The slow pins
were registers that the builder had hung on nets between tree levels, or under leaf drivers that
stood 50 to 70 um from their cluster, as in lane 0's and lane 1's ``beat_clk`` trees. The balancing
step now first gives every register on a trunk net, or over 25 um from its driver, a BUFx4 leaf of
its own (165 registers behind 75 buffers), and the tree was built again. A trial on the first tree
also leveled the leaves inside each wide branch (1,156 buffers in all) and gained only 12 ps, since
the bank read registers stretch over up to 130 x 170 um towards the lanes; it was not kept.

``make clock-tree`` items on the tree as built (``4_cts.odb``, func, wires estimated from placement
with clock wires on M5), against Run 10's routed database with sign-off's extraction:

============================= =================== =================== ===================
item                          Run 10, SS (routed) Run 11, SS          Run 11, FF
============================= =================== =================== ===================
register arrivals             351.9 to 482.7 ps   472.5 to 559.2 ps   299.3 to 360.6 ps
register skew (limit 100 ps)  130.9 ps            86.7 ps             61.2 ps
gated and plain means         419.1 / 407.5 ps    512.6 / 519.1 ps    325.7 / 329.6 ps
register clock slew (60 ps)   not reported        35.1 ps             26.4 ps
least SRAM lead at FF (30 ps) 23.5 ps             n/a                 65.3 ps
============================= =================== =================== ===================

At TT the skew is 69.6 ps and the worst register slew 28.5 ps. The tree has 3,808 cells (3,385 in
Run 10), 359 of them balancing buffers, and its insertion delay at SS rose from a mean of 418 to 513
ps. The skew target follows the specification's bound on the registers of port paths, within 5% of
the period of their mean at every corner, applied to every register: at most 100 ps between the
earliest and the latest. These are estimates before routing; the routed figures come with the next
stretch.

After the tree, repair met the 20 ps setup margin on all but 12 endpoints (worst +16.0 ps at SS)
and reported "Inserted 957 hold buffers" (Run 10: 643), leaving one scan input of lane 2 at -28.9 ps, which
global routing's repair takes up. That line counts only the last of the repair's four passes: the
tree stage's database holds 10,800 HB4xp67 hold buffers (corrected in Run 15). The stage took 38 minutes.

Repair margins
--------------

Each stage now repairs to a margin that stands for what the next stage takes. Placement repairs setup
to 30 ps, the tree to 20 ps of setup and 10 ps of hold, and global routing to 10 ps of setup and 15 ps
of hold, all beyond the specification's uncertainties (30 ps setup, 8 ps hold). The global-route
margins come from comparing Run 10's global-route estimate with the extraction of its routing,
endpoint by endpoint (``r10_extraction_gap.rst``): the 99th percentile of the change on critical
endpoints was 7.5 ps for hold and 7.2 ps for setup, and 15 ps of hold margin was the least that left
no input port below zero at sign-off in a repair model checked against Run 10's sign-off slacks. The
ECO stage keeps 5 ps on the routed database and now reads the routed parasitics for each corner and
the functional constraints as sign-off does, so that its reading of ports agrees with sign-off's.

Detailed routing: time and memory
---------------------------------

Run 09's detailed route took 4 h 30 min at eight threads and peaked at 47.0 GB against the machine's
47 GB, with a swap file made by hand. Two probes on Run 10's global-route database (``detailed_route
-droute_end_iter 1`` in a scratch session, stopped at the first progress mark) measured the memory at
10% of iteration 0:

===================================== ============== ==================
probe                                 elapsed        memory at 10%
===================================== ============== ==================
Run 09, eight threads                 4 min 19 s     17.6 GB
four threads                          13 min 11 s    15.6 GB
four threads, ``MALLOC_ARENA_MAX=2``  15 min 10 s    15.6 GB
===================================== ============== ==================

The thread count barely moves the memory. The detailed router's source (the OpenROAD detailed
router, its optimization flow for one iteration; read in the public repository, not in the build on
this machine) explains why: an iteration cuts the die into route boxes of 7 x 7 gcells, groups them
into four checkerboard sets and splits each set into batches; the workers of a batch route in
parallel, each freeing its search grid when it finishes, and each keeps its routed result until the
whole batch is written back into the design. The memory held at once is therefore set by the number
of route boxes in a batch and by what each result holds, not by the threads that work through
them. At 526 x 526 gcells of 0.57 um this block has 76 x 76 = 5,776 route boxes, and Run 09's
memory rose within the first fifth of iteration 0 (17.6 GB at 10%, 32.3 GB at 20%) and then stayed
nearly flat until 60%, as a first large batch would make it. The batch size is not a setting of the
``detailed_route`` command in this build. What is left to the flow is what each result holds: the
shapes and the violations in it. Run 09 had 47,320 violations after iteration 0, three quarters of
them on M2 at pins, and Run 10's final database holds 11,113 hold buffers among its 145,304 logic
cells, against 12,436 in Run 11 before detailed routing (10,800 from the tree stage's repair and
1,636 from global route's, below; this record first gave 2,593, the repairs' log lines, corrected in
Run 15). The stage stays at
eight threads; whether it fits the machine without a swap file is measured by this run.

Global routing
--------------

Global routing started from the second tree. Its setup
repair found 117 endpoints under the 10 ps margin and met it in minutes (+10.0 ps), against Run 10's
start from -86 ns of total slack and 40 minutes. Its hold repair found 4,642 endpoints under the 15 ps
margin (worst -28.3 ps against the margin). After 1,550 iterations it had inserted 1,872 buffers
while its total slack against the margin stood at -64.4 ps from the first hundred iterations on, and
one scan input of lane 2 (``count[3]``) stayed at -14.1 ps against the margin throughout. Global
routing itself used 20.9% of the tracks with no overflow, 1,531,584 um of wire, before the repairs.

The run was stopped there. A 15 ps hold margin had been chosen while the ECO stage still read the
ports against global route's reference pins; now that it reads them as sign-off does, the
extraction study's model needs 10 ps, and every buffer that the larger margin adds is one more that
detailed routing carries. Global routing was started again with a 10 ps hold margin; that session's
stop ended it in its hold repair (569 buffers after 400 iterations).

The next session ran global routing a third time from the same ``4_cts.odb`` under the same inputs
(``make global-route``, eight threads, 64 min 52 s, peak 4.8 GB). Routing and the setup repair
repeated the second run exactly (20.86% of tracks, no overflow, 1,531,584 um; 117 endpoints to
+10.0 ps). The hold repair then ran to its end:

.. code-block:: text

   [INFO RSZ-0046] Found 1469 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -28.344 | -1357.646 | g_bank[3].u_bank_port/read_data[23]$_DFF_P_/SI
        1540 |       0 |    1626 |            0 |    +0.3% |   5.260 |   0.000 | g_lane[2].u_lane/count[3]$_SDFFE_PP0P_
       final |       0 |    1636 |            0 |    +0.3% |  10.001 |   0.000 | g_lane[0].u_lane/g_buffer[2].stored_word[205]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1636 hold buffers.
   Took 2520 seconds: repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose
   [INFO ANT-0002] Found 0 net violations.

Every endpoint ended at or above both 10 ps margins, with 1,636 hold buffers (with the tree
stage's 10,800, 12,436 in all, counted in the database in Run 15; Run 10 carried 11,113 into its
final database). The lane-2 scan input ``count[3]``, which the first
run's log showed at -14.1 ps against the margin for 1,550 iterations, was not beyond repair: the
repair reaches endpoints in its own order, and this one was fixed near iteration 1,480, after which
the worst slack rose to the margin within 60 iterations. Its launching register is lane 1's
``estimating``, whose functional path to lane 1's rounding had +1.9 ps of setup at SS after the
tree (placement parasitics), and the link crosses from lane 1's branch of the tree to lane 2's,
42.7 ps later at FF.

The congestion map of this database (``make congestion-map``) is ``r11_congestion.png``:

.. code-block:: text

   congestion: 0 of 276676 gcells (526 x 526, 0.57 um) over capacity on some layer; outside the SRAMs and the keep-out, worst gcell 100.0% of its V tracks at (38.19, 213.18) um, 64 gcells at 95% or more, 864 at 90% or more, mean 54.6%

The densest gcells lie along the west banks' read buses and in the lane logic west of the centre,
as in Run 10.

Detailed routing
----------------

``make route`` took the global-routed database into detailed routing on eight threads with the same
settings as Run 09. The router ended with no violations after six iterations:

========= ================ ================= ================ =================
iteration Run 11 elapsed   Run 11 violations Run 09 elapsed   Run 09 violations
========= ================ ================= ================ =================
pin acc.  14 min 43 s      n/a               14 min           n/a
0         76 min 37 s      46,927            75 min           47,320
1         94 min 59 s      6,398             91 min           6,087
2         60 min 39 s      4,434             61 min           4,052
3         32 min 30 s      156               25 min           121
4         3 min 26 s       2                 3 min            10
5         13 s             0                 11 s             0
========= ================ ================= ================ =================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 33:28:43, elapsed time = 04:28:33, memory = 39707.36 (MB), peak = 46669.32 (MB)
   Total wire length = 1302402 um.
   Total number of vias = 1531716.
   Elapsed time: 4:47:24[h:]min:sec. CPU time: user 126466.02 sys 1989.62 (744%). Peak memory: 47789384KB.

Iteration 0 had the same kinds as Run 09, mostly on M2 at the pins (end-of-line keep-out 14,925,
recheck 8,221, shorts 4,080) and on M3 (recheck 4,861, spacing 2,418). This record first read the
router's time and memory against a quarter of Run 10's hold buffers (2,593 against 11,113). The
2,593 were the repairs' log lines; the database holds 12,436 hold buffers, more than Run 10's, so
the two runs say nothing on whether fewer hold buffers would lower the router's memory (corrected in
Run 15, which could not recount Run 10's database: it went with the replaced machine, and this record
does not say how its 11,113 were counted).

The stage's peak was 47,789,384 kB against the machine's 49,487,516 kB, higher than Run 09's
46,965,832 kB. A logger read the machine's available memory every minute: it fell to 1.10 GB in
iteration 1, with no other job running. At that point, 2 h 40 min into the stage, a 16 GB swap file
was enabled on the machine as a guard against the kernel's out-of-memory kill. It was never used
(0 kB at every reading, every 30 s to the end of the stage) and was switched off and removed after
the stage. The stage therefore fits this machine from committed files, with about 1 GB to spare,
which is too little to call safe: a larger design or a few more violations in iteration 1 would not
fit. The thread count cannot lower it (see above), so the remedy, if the stage must fit with room,
is fewer route boxes in a batch, which this build of the router does not expose.

ECO stage
---------

The ECO stage extracted the routed database and read it at both corners against the functional
constraints. Its first count, before any swap (the session that routed, stage as of 490e9dc):

.. code-block:: text

   eco: routed, setup: worst slack 5.1 ps, 0 endpoints below 5 ps
   eco: routed, hold: worst slack -19.3 ps, 148 endpoints below 5 ps

Setup kept its margin through routing. Hold lost more than global route's 10 ps margin on about 150
endpoints, nearly all input-port registers: the FFT data registers of the extractor
(``u_dmrs_extractor/port_data``) and the descriptor queue's (``u_descriptor_queue/port_data``), the
class of Run 10's one miss. That session ended with the swaps still running.

The next session took the worst path, ``fft_tdata[145]`` into ``u_dmrs_extractor/port_data[145]``
at FF, apart with two probes that read the functional SDC the way the stage did: on the global-route
database with global route's estimate, and on the routed database with the stage's extraction.

============================================ ================ ================
item (FF, ps)                                global route     routed
============================================ ================ ================
hold buffer ``hold39335`` (HB4xp67, LVT)     47.7 (4.0 fF)    41.0 (2.2 fF)
input buffer ``input278``                    16.2             13.9
capture clock, later than the launch         61.9             64.7
hold slack                                   -4.4             -19.3
============================================ ================ ================

Two causes add up. The wires that global route's estimate gave the hold buffers' short nets are
twice the extracted capacitance, so the data path lost 12.2 ps, and the capturing register's clock,
behind the extractor's port clock gate, came 2.8 ps later against the reference. Both are the
extraction gap that ``r10_extraction_gap.rst`` measured (up to 18 ps on input ports). The larger part
was the stage's own reading: it read the SDC before the SPEF, so the port budgets' reference register
(the register nearest the mean arrival, which sign-off's ``at_mean_arrival`` picks when the SDC is
read) was chosen from clock arrivals without wires. Sign-off reads its SPEF before the SDC. A third
probe on the routed database read both orders:

.. code-block:: text

   sdc first: reference clk,g_lane[1].u_lane/rounded_i[10]$_DFF_P_/CLK
   sdc first: fast hold slack -19.3 ps
   spef first: reference clk,g_lane[2].u_lane/g_buffer[3].stored_word[34]$_DFF_P_/CLK
   spef first: fast hold slack -5.8 ps

The stage now reads the SPEF, then the SDC, then the SPEF again (5e3386f), as sign-off does. It also
extracts in a stage of its own, with the platform's via resistances on the cut layers as sign-off
sets them (the first reading did not move by 0.1 ps with them), and saves the swapped database before
the repair step. The SPEF of the 18:05 extraction was made by the same extraction inputs as the new
stage's and was marked current rather than extracted again. Its log (``logs/5_4_eco_swap.log``):

.. code-block:: text

   eco: read, 5_3_fillcell.odb, setup: worst slack 5.1 ps, 0 endpoints below 5 ps
   eco: read, 5_3_fillcell.odb, hold: worst slack -5.8 ps, 52 endpoints below 5 ps
   eco: 0 clock drivers and 58 data cells swapped to another Vt flavour
   eco: after the Vt swaps, setup: worst slack 5.1 ps, 0 endpoints below 5 ps
   eco: after the Vt swaps, hold: worst slack 5.0 ps, 0 endpoints below 5 ps

The repair step (``logs/5_4_eco_repair.log``) found nothing under either margin and wrote the
database as it was, so no cell was added and no net routed again. No register clock pin was over the
stage's 57 ps slew figure at either corner. The swap step took 9 minutes and the repair step 8,
most of it reading the design and the SPEF.

A separate trial on the platform's small ``gcd`` design looked into the ECO's repair with new cells,
which is off in the flow because an earlier trial stopped with DRT-0206. That stop came from the
earlier trial script, which extracted in the same session as it routed: the extraction writes every
routed wire afresh and the router then finds pins that those wires do not reach, with or without an
ECO between (51 nets on ``gcd``). The stage as committed extracts in a session of its own, and on
``gcd`` its repair inserted 19 hold buffers, resized two cells and routed again to no violations. It
has not been tried on this block.

First whole sign-off: data slew
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the database of that ECO (flow of 5e3386f) passed hold at
every corner in both modes (+5.2 ps at FF, +8.4 ps at SS), setup at SS (+5.1 ps), clock slew at TT
(36.0 ps), the drop (VDD 1.94%, VSS 1.47%), lvs (7 of 7) and drc (3 of 3). Its verdict was SIGNOFF
FAIL on two kinds of item: the five pending rows of Run 10, under which nothing failed any more
("nothing fails under the pending row ...: remove the row"), and a check that Run 10 had passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1747 s
           fail slew/func/SS: 3 pins over; worst g_bank[2].u_bank_port/place35856/A 0.3409 ns (at most 0.32), g_bank[1].u_bank_port/read_data[17]$_DFF_P_/D 0.3282 ns (at most 0.32)

The three pins were on two nets of long wire that global route's estimate had under-counted: a scan
flip-flop of bank 2's read register (``read_data[232]``, SDFHx1) drives 22.6 fF of wire to a buffer
65 um away, and a hold buffer (``hold44173``, HB4xp67) stands 70 um from bank 1's ``read_data[17]``
with 16.5 fF of wire between. The ECO stage judged only setup, hold and clock slew. Its swap step
now also reads every pin over its Liberty slew limit at either corner, swaps the pin's driver to a
faster flavour while the pin stays over, and refuses any swap (for hold too) that adds a pin over its
limit (b951ea4). The stage read the same figures as sign-off, to the hundredth of a picosecond, and
two swaps cleared all three pins:

.. code-block:: text

   eco: g_bank[2].u_bank_port/read_data[232]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (slew 340.92 ps against 320.00 ps at g_bank[2].u_bank_port/place35856/A): worst setup 5.1, hold 5.0 ps; below the margins 0, 0; 2 slew pins
   eco: hold44173 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL (slew 328.17 ps against 320.00 ps at g_bank[1].u_bank_port/read_data[17]$_DFF_P_/D): worst setup 5.1, hold 5.0 ps; below the margins 0, 0; 0 slew pins
   eco: 0 clock drivers, 2 data-slew drivers and 58 data cells swapped to another Vt flavour
   eco: after the Vt swaps, slew: 0 pins over their limit

That run was stopped before its own checks, once its sign-off verdict was known, so that the whole
run below could start on the mended database.

Sign-off
--------

The whole ``make signoff SIGNOFF_ARGS=--record`` then ran on the flow of b951ea4 with the pending
file removed (committed as 3945c6f). ``make`` rebuilt the ECO's swap and repair steps, the finish
and the stream-out, and ran the sign-off run and the project's own checks on that database
(20:28 to 22:05 for the sign-off run, finish included):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1343 s
   PASS  slack        36 of 36 items passed, 1359 s
   PASS  ir           2 of 2 items passed, 2224 s
   PASS  clocks       16 of 16 items passed, 3011 s
   PASS  drc          3 of 3 items passed, 3962 s
   PASS  routing      6 of 6 items passed, 4750 s
   SIGNOFF PASS jungfrau_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO stage's SPEF and sign-off's SS SPEF of this run differ, once the hierarchy divider and its
escaping are written alike, in 120 lines, all ``*D`` cell names of the 60 cells that the swaps changed
(compared with ``diff``); every resistance and capacitance is the same, so the stage's parasitics are
sign-off's.

The closest margins are thin. Setup at SS is +5.1 ps (``g_lane[0]``'s multiplier,
``operand_a[2][2]`` to ``product_low[1][23]``), hold at FF +5.2 ps (a scan link from lane 1's
``report_sums[23]`` to the angle unit), hold at SS +8.4 ps (bank 5's SRAM output into its read
register), and data slew 318.3 ps at SS on another pin of bank 2's read buses and 316.9 ps at FF on a
scan-enable pin of lane 0, against 320 ps. Nothing was tuned against sign-off's figures beyond the
ECO's 5 ps margins and the slew limit itself.

Before and after
----------------

Run 10's column is its whole sign-off run (d5b5a1e); Run 11's is the whole run above.

====================================== ========================= =========================
item (limit)                           Run 10                    Run 11
====================================== ========================= =========================
verdict                                SIGNOFF FAIL              SIGNOFF PASS
setup at SS (0 ps)                     +1.2 ps                   +5.1 ps
hold at FF, both modes (0 ps)          -1.0 ps, 1 endpoint       +5.2 ps
hold at SS                             +9.8 ps                   +8.4 ps
clock slew at TT (60 ps)               60.6 ps, 5 pins           36.0 ps
port register skew at SS, func (50)    46.8 ps                   27.4 ps
data slew at SS (320 ps)               passed                    318.3 ps
VDD drop (3%)                          4.65%, 32.5 mV            1.94%, 13.6 mV
VSS drop (3%)                          2.73%, 19.1 mV            1.47%, 10.3 mV
lvs, drc on the final GDS              fail (SRAM-Vt cells)      7 of 7, 3 of 3
power (workload, TT)                   84.5 mW                   86.4 mW
signal wire                            1,305,048 um              1,302,402 um
cell area                              20,430 um2                20,738 um2
hold buffers in the final database     11,113                    12,436 (ECO added none)
====================================== ========================= =========================

The VDD drop's worst node moved from bank 0's SRAM to the clock buffers near the east banks' centre
(``bank_clock_buffer_6``, 214.8, 224.4 um), with the SRAMs at 5.7 to 10.8 mV; the maps are
``r11_ir_VDD.png`` and ``r11_ir_VSS.png``, and the placement by unit is ``r11_layout_units.png``.

Own checks on the final database
--------------------------------

The project's own scripts read the same ``6_final.odb`` and sign-off's SPEF of each corner (views
copy them). The whole ``make signoff`` ran them after the sign-off run and ended at 23:03 with exit
status 2, from the clock-tree report at SS alone (``make: clock_tree_SS_func failed``); scan shift,
the reset check, the floorplan and placed targets and the clock tree at SS, TT and FF were also run
in a second ``make`` beside it while the views were written, with the same results:

========================================== ===========================================================
check                                      result
========================================== ===========================================================
scan shift (``make scan-shift``)           16 of 16 chains, 18,576 scan flip-flops, none off a chain
four-state reset simulation                passed: every control output known after reset
floorplan targets, placed targets          43 of 43 and 63 of 63; SLVT 4.1% of 147,107 logic cells
clock tree, TT and FF, both modes          12 of 12 and 13 of 13
clock tree, SS, both modes                 11 of 12: register skew 100.5 ps against 100 ps
hand-off views (``make views``)            abstract 16 of 16, layout 10 of 10, timing and model
                                           sessions of each corner and mode all pass
========================================== ===========================================================

.. code-block:: text

   corner mode  clock registers reg_min reg_max reg_skew SRAM_ps     reg_slew
   SS     func  clk       18506   444.6   545.2    100.5 323.0-337.9     38.5
   TT     func  clk       18506   341.8   423.8     82.0 255.0-268.6     36.0
   FF     func  clk       18506   282.8   360.9     78.1 215.9-229.0     36.3
   PASS clk SRAM lead: 8 of 8 SRAMs lead their bank's registers by at least 30 ps; least 65.8 ps

The SRAM lead at FF is 65.8 ps (bank 2) to 94.9 ps (bank 1), which closes design review R10, and the
register clock slew is at most 38.5 ps at SS. The register skew at SS is the one miss: 100.5 ps from
bank 2's earliest read register (444.6 ps) to the latest gated register (545.2 ps), against the
target of 100 ps that this record derived from the specification's bound on port registers. The
tree read 86.7 ps at SS on placement parasitics; the routed wires added 14 ps. Sign-off's own clock
checks pass (port registers within 27.4 ps of the mean at SS, 50 ps allowed). A probe on the same
database and parasitics listed the register arrivals at SS: the skew rests on a few registers at
each end. Bank 0's read registers behind two single-register BUFx4 leaves that the balancing step
added for far registers (``clock_leaf_2338241`` and ``clock_leaf_2438242``, 543.1 to 545.2 ps, 7
registers over 540 ps) are the latest, and bank 2's ``read_data[221]`` behind another such leaf
(``clock_leaf_2638244``, 444.6 ps) is the earliest; the next register is 5.6 ps later. The miss stays
listed in the README and in the release notes. Its next step is in the ECO stage: a faster flavour
for the latest registers' leaf drivers and a slower one for the earliest's, judged with the
report's own figure, which costs a new ECO, finish and whole sign-off run (about three hours) and
was not started in this session. Run 13 took that step on this run's saved databases: the
register skew at SS is 88.2 ps there, and every own check passes (``r13_register_skew.rst``).

Hand-off views
--------------

``make views``, run by the whole ``make signoff``, wrote the views of the final database into
``build/jungfrau_ce/views`` (abstract, netlists, sign-off's SPEF of each corner, the SDC and Liberty
of each corner and mode, and the path reports at SS and FF). Excerpt of the timing sessions' path
summary, functional mode:

.. code-block:: text

   views_timing_SS_func.log
   PASS paths clk to clk: setup +5.1 ps, hold +8.4 ps
   PASS paths fft_ in: setup +196.2 ps, hold +45.1 ps
   PASS paths desc_ in: setup +251.7 ps, hold +46.6 ps
   PASS paths est_ in: setup +22.2 ps, hold +109.3 ps
   PASS paths est_ out: setup +196.6 ps, hold +103.7 ps
   PASS paths SRAM out: setup +579.0 ps, hold +8.4 ps
   views_timing_FF_func.log
   PASS paths clk to clk: setup +179.9 ps, hold +5.2 ps
   PASS paths fft_ in: setup +351.8 ps, hold +5.5 ps
   PASS paths desc_ in: setup +402.1 ps, hold +5.9 ps
   PASS paths scan_ in: setup +402.8 ps, hold +8.6 ps
   PASS paths SRAM out: setup +595.2 ps, hold +78.5 ps

The FFT and descriptor inputs keep 5.5 and 5.9 ps of hold at FF, the class that Run 10 missed. The
slacks equal sign-off's figures of the same run (setup +5.1 ps at SS, hold +5.2 ps at FF).

Stages and where the pass resumes
---------------------------------

Rebuilt in the first session: synthesis (stamp change only), floorplan, placement, clock tree
(twice). Rebuilt in the second: global routing (third run) and detailed routing with fill, on the
inputs committed at 490e9dc; the flow's files did not change between them. The third session
resumed at the ECO stage: the extraction (5e3386f), the swap and repair steps (twice: 5e3386f, then
b951ea4 with the slew swaps), the finish, the stream-out and the whole sign-off run. Every stage
up to detailed routing with fill is Run 11's own, from the saved databases of the earlier sessions.

Release run
-----------

The release run started at 18:03 in the third session, from an empty build folder and a clean clone
of f1eae20, with ``make global-route`` (eight threads), and reached global routing at 19:56 with
exit 0. Its synthesis, placement and clock-tree databases equal Run 11's byte for byte. Its
global-route log equals Run 11's line for line apart from paths and times (117 setup endpoints and
98 buffers, 1,469 hold endpoints and 1,636 hold buffers, 1,531,584 um), and a dump of both
databases' instances (name, master, location, orientation) and nets (name, pins, guides) is equal;
the two files differ in length by 20 bytes, which that dump does not explain. Detailed routing
needs the whole machine for almost five hours and was not started in this session; the release run
resumes there from the same folder on the release commit, whose files up to global routing are
those of f1eae20.
