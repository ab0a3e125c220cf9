Run 09: detailed routing of Run 08
==================================

Run 08's global-routed database (``5_1_grt.odb``, flow of commit 25fcc9b, Makefile of 5d24327) was
taken into detailed routing with ``make route`` on eight threads, the flow's stock settings (up to 64
iterations) and M2 to M7 for signals. The figures are the router's own lines from ``build/make_drt_r09.log``.

========= ============ ================= ===========================================================
iteration elapsed      violations after  largest kinds
========= ============ ================= ===========================================================
pin acc.  14 min       n/a               n/a
0         75 min       47,320            M2 end-of-line keep-out 14,445, M2 recheck 9,031, M2 short
                                         4,194, M3 recheck 5,377, M3 spacing 2,377
1         91 min       6,087             n/a (not tabulated here)
2         61 min       4,052             M2 end-of-line keep-out 1,572, M3 spacing 660, M2 recheck
                                         301, M2 end-of-line 319, M2 short 173, M3 short 132
3         25 min       121               n/a
4         3 min        10                n/a
5         11 s         0                 n/a
========= ============ ================= ===========================================================

The router's memory rose to 30 GB within the first tenth of iteration 0 and peaked at 45.9 GB in
iteration 1, against 47 GB on this machine. A 24 GB swap file was enabled on the machine during the
run as a guard against the kernel's out-of-memory kill; the run had not used it when these lines were
written. The swap file is not part of the repository's build.
Wire length after iteration 2 was 1,305,049 um, 15% under global routing's 1,535,416 um.

Diagnosis. Three quarters of the violations of iteration 0 sit on M2, where the cells' pins are
reached, and most of the rest on M3. The block has 154,649 components and 146,520 nets, three times
the plan's size (Run 01, Run 06), and the router's time and memory follow that count: about four hours
to the end of iteration 2 on eight threads. Eight threads are the most that fit in memory, so the
routing alone takes most of a working session.

Detailed routing ended after iteration 5 with no violation, and ``check_antennas`` found 0 net and 0
pin violations. The step took 4 h 30 min (``Elapsed time: 4:30:36``, peak memory 47.0 GB by ``time``)
and wrote 1,305,048 um of wire on M2 to M7, nothing on M1, M8 or M9.

ECO stage
---------

``flow/eco/repair_routed.tcl`` extracted the routed wires with the platform's rules (146,520 nets) and
counted, at the 5 ps margins:

.. code-block:: text

   eco: routed, setup: worst slack 1.2 ps, 4 endpoints below 5 ps
   eco: routed, hold: worst slack -9.4 ps, 37 endpoints below 5 ps
   eco: repair not requested; the routed database is written with these misses, and with its fill

The repair path was not run (see the README on its DRT-0206 trial).

Sign-off on the routed database
-------------------------------

A scratch copy of the configuration pointed at ``5_3_fillcell.odb`` and ran ``signoff run --only
timing,placement,macros,grid,routing,antenna -j 6``. Sign-off extracts the layout itself, so its
timing is that of the final routing; the final database differs only by the joined fill supplies.

=================== =================================================================================
check               result
=================== =================================================================================
placement           pass, 4 of 4
macros              pass, 7 of 7
grid                fail, 6 of 7: "517990 supply pins are on no net of their kind": the fill cells,
                    which the fill step places without joining their supplies. The ECO stage now joins
                    them (commit 3755d50); not yet judged again.
antenna             N/A, "the kit has no antenna rules"
electrical          pass, 13 of 13
parasitics          pass, 3 of 3
corners             pass, 11 of 11
slack               fail, 34 of 36: hold at FF in both modes, -8.1 ps, 10 of 39,417 endpoints
=================== =================================================================================

Worst slack by mode and corner, from sign-off's ``sta.tsv``:

========== ======= ========== =========
mode       corner  setup (ps) hold (ps)
========== ======= ========== =========
func       SS      +1.2       +4.3
func       TT      +93.2      +1.9
func       FF      +131.1     -8.1
scan_shift SS      +536.5     +4.3
scan_shift TT      +652.6     +1.9
scan_shift FF      +711.8     -8.1
========== ======= ========== =========

The ten hold misses at FF: eight scan-input links, six of them from lane 0's ``second_b`` and
``third_b`` registers to lane 2's ``product_high`` and ``product_low`` (worst -8.1 ps,
``third_b[0][22]`` to ``product_high[3][16]``), one inside bank port 6 (-0.2 ps) and one from bank
port 6 to the angle unit (-0.1 ps); and two descriptor inputs, ``desc_data[42]`` (-2.8 ps) and
``desc_data[35]`` (-1.0 ps), into the descriptor queue's port register. Global routing's repair had
left hold at its +10 ps margin on estimated wires; the extracted wires take 8 to 18 ps from it at these
endpoints.

The remaining timing checks of that run: sdc (21 of 21), constrained (19 of 19) and exceptions (3 of
3) pass; clocks fails 14 of 16 on clock slew at TT, 61.2 ps against 60 ps on 5 of 18,583 pins, worst
``g_lane[2].u_lane/operand_symbol_first``, in both modes.

Finish and the whole sign-off run
---------------------------------

``make finish`` then wrote ``6_final.odb`` and ``6_final.gds`` (finish 21 min after the ECO stage).
The flow's own static drop analysis at SS, with its default activity (0.268 W) and its own feed points,
read 6.06% worst on VDD and 5.92% on VSS; sign-off's ``ir`` check, at the typical corner with the
workload's power and the bump feed points, had not reported.

The whole ``signoff run --record`` on the final database was started and had not ended when these files
were written. Its results so far: lock, design (14 of 14), size, bench (15 of 15), structure (7 of 7,
with the 12 listed constant outputs), coverage, placement, equiv (6 of 6) and grid (7 of 7, the fill
supplies now joined) pass; antenna, rebuilt and frozen are N/A; lvs fails 6 of 7 on ``gds/wires``: "21
wires, vias or pins of the database are missing from the GDS", all on M2; crossings passes 9 of 9.

The project's own checks on the final database: ``make views`` wrote the LEF, netlist, SPEF at SS, TT
and FF, both SDC files and the three Liberty views (10 passed, 0 failed); ``make scan-shift`` shifted a
pattern through all 16 chains (16 passed, 0 failed); ``scripts/reset_xcheck.sh`` passed; ``make
check-floorplan`` passed 43 of 43 on the floorplan (utilization 46.04%) and 62 of 62 on the final
database (SLVT 1.6% of 404,299 cells, fill cells included). The clock-tree report on the final SPEF was
still running when these files were written. The picture (``layout.png``) is this run's routed and filled database; at this scale the
fill cells cover every row.

The whole sign-off run
----------------------

``make signoff-run SIGNOFF_ARGS=--record`` on the final database and GDS of commit cc0347d (started
again in a later session, eight jobs) ended after 2 h 3 min with SIGNOFF FAIL: 22 checks passed,
routing, ir, drc and record failed, and lvs, slack and clocks stayed open under their pending rows.

=========== ========================================================================================
check       result
=========== ========================================================================================
lock        pass, 2 of 2
size        pass, 2 of 2
design      pass, 14 of 14
bench       pass, 15 of 15
structure   pass, 7 of 7
coverage    pass, 3 of 3
placement   pass, 4 of 4
equiv       pass, 6 of 6, compared with scan_en = 0 and scan_mode = 0
mutants     pass, 2 of 2 (the four survivors of Run 02 remain)
crossings   pass, 9 of 9
gatesim     pass, 22 of 22
rtl         pass, 7 of 7
grid        pass, 7 of 7
macros      pass, 7 of 7
power       pass, 4 of 4; 84.5 mW
electrical  pass, 13 of 13
parasitics  pass, 3 of 3
corners     pass, 11 of 11
sdc         pass, 21 of 21
constrained pass, 19 of 19
exceptions  pass, 3 of 3
goals       pass, 1 of 1
lvs         open, 6 of 7: the 21 M2 wire ends missing from the GDS (pending row)
slack       open, 34 of 36: hold at FF in both modes, -8.1 ps on 10 of 39,417 endpoints (pending rows)
clocks      open, 14 of 16: slew at TT, 61.2 ps against 60 ps on 5 of 18,583 pins (pending rows)
ir          fail, 1 of 2: VDD drop 4.65% (32.5 mV) against 3%, worst at bank 0's SRAM (18.8, 44.1 um);
            VSS passes. Static, at the 36 VDD and 30 VSS bump points of ``power.sources``
drc         fail, 2 of 9 (193 of the die's 961 windows): ``gds/wires`` (the 21 wire ends), V1.M2.EN.2
            54,636, M3.S.6 4,136, M2.S.6 776, V1.S.3 24, M4.S.2 2, M2.S.2 1; 85,421 more markers
            in 17 rules that stock blocks break too, not judged
routing     fail, 5 of 22: corner spacing on M2 (1,495), M3 (9,562), M4 (1,601), M5 (65) and M6
            (2), end-of-line keep-out on M2 to M4 (36), end-of-line spacing and metal spacing (21),
            and 5 more items; sign-off notes that no wire has a patch
record      fail: it wrote 14 figures to ``runs/signoff.csv`` and found the pending row ``record``
            with nothing under it
N/A         rebuilt, frozen, antenna, levels and faults
=========== ========================================================================================

Diagnosis of drc and routing. All 300 sampled V1.M2.EN.2 markers lie on V1 cuts whose only M2 is
the 28 by 18 nm pad of a via, mostly a V1 and V2 stacked at one point: the pad reaches exactly 5 nm
past the cut, and the deck wants more. The M2.S.6, M3.S.6 and V1.S.3 markers sampled lie between the
pads of neighbouring stacked vias. The router had drawn patch wires there: the detailed-routed
database (``5_3_fillcell.odb``) holds 235,043 of them, and the final database none. The ECO stage's
extraction (``extract_parasitics``) drops them from the database it works on, and the stage then
wrote that database. The same extraction merged segments into paths, which is where the 21 wire ends
that the GDS lacked came from. Both are mended in the flow of Run 10: the stage extracts in a session
of its own, and the stream-out splits such wire ends (commits 3b17d6e and d5b5a1e).

The ir miss is the grid's: the flow's own analysis had read about 6% on both rails. It needs a
denser grid near the SRAMs or more feed points, which changes the floorplan stage and every stage
after it.

Sign-off of the netlist, in parallel
------------------------------------

While the router ran, ``signoff run --only size,structure,crossings,equiv,rtl,gatesim`` judged a copy
of the global-routed database through a scratch copy of the configuration:

=========== ================================================================================
check       result
=========== ================================================================================
size        pass, 2 of 2, 70 s
structure   fail, 6 of 7: "12 constant outputs not listed under [[allow]] what =
            "constant_output": apb_prdata[14], apb_prdata[15], apb_prdata[18] ..."
equiv       pass, 6 of 6, 150 s, compared with scan_en = 0 and scan_mode = 0
crossings   pass, 9 of 9, 185 s
gatesim     pass, 22 of 22, 858 s
rtl         not finished: stopped when free memory fell under 5 GB, to keep the router alive
=========== ================================================================================

The twelve bits are those that no register has (``POOL`` ends at bit 17, the other registers below
bit 14, and ``ID``'s constant 0x4A43 in bits 31:16 is 0 there), so every read returns 0 on them as the
interface specifies. They are now listed under ``[[allow]]`` with that reason (commit e75923a); the
structure check has not been run again since.
