Run 19: the release run of release 1.1
======================================

Run 19 is release 1.1's release run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from an
empty build folder on a clean clone of dbceb2e, which lies beside the locked files so that
sign-off's ``lock`` check compares them. Against Run 18's flow (64d24e2) its tree stage repairs
the scan links ordered again with a 20% slew margin (f40c6f5); every other flow file is Run 18's.
From dbceb2e on, only records, documents and report scripts have changed.

This record is written while the run goes on, and says at each section how far it had got.

Stages
------

The run started at 08:37:18 on 2026-12-27 with the build folder empty, in a clone at
``/work/rel19`` whose build folder is a link to a cache folder of its own. The stages, from the
logs' own times:

============================= ================ ============= ===================================
stage                         ended            elapsed       Run 18
============================= ================ ============= ===================================
synthesis                     08:43:47         6 min 29 s    7 min 50 s
floorplan, macros, taps, grid 08:45:34         1 min 47 s    2 min 22 s
placement                     09:00:31         14 min 57 s   22 min 0 s
clock tree                    09:18:20         17 min 49 s   20 min 31 s
global routing                09:43:16         24 min 56 s   26 min 44 s
detailed routing              12:46:52         3 h 3 min     3 h 9 min
fill                          12:47:20         28 s          27 s
============================= ================ ============= ===================================

Until 09:47 a scratch sign-off run of Run 18's database (four jobs; Run 18's record) ran beside the
first stages. It was stopped when detailed routing began, and nothing else ran beside detailed
routing but a logger of the machine's memory (every 30 s) and the editing of this record.

Synthesis, floorplan and placement are Run 18's: the netlist is byte-equal to Run 18's, and the
placed database's hash in the placement log is the same (``f817a937...``).

Tree stage and global routing
-----------------------------

The tree stage repeats Run 18's up to the repair of the links ordered again: 478 clock buffers
downsized (351 BUFx24 to BUFx12f, 125 BUFx24 and 2 BUFx12f to BUFx6f), 75 leaf buffers for 166
registers far from their drivers, the registers at 371.3 to 511.3 ps at the slow corner before the
branches were balanced and 444.8 to 523.9 ps after (269 balancing buffers), and 487 links between
clock gates and 2,924 between leaf drivers once the chains were ordered again (from 10,267 and
14,165). With the 20% slew margin the repair of those links found 102 slew and capacitance
violations and inserted 133 buffers on 55 nets (Run 18: 70 buffers), with none left. The setup
repair then reached +20.0 ps with no endpoint under its 20 ps margin (420 buffers, 883 resized
cells), and the hold repair inserted 1,230 hold buffers, every hold endpoint at +10.0 ps.

Each SRAM's clock led its bank's registers by 42 to 83 ps at the tree stage's own measure (bank 3
and bank 7 kept their nets).

Global routing: 0 overflow on 21.29% of the tracks, 1,554,541 um of wire, setup +10.0 ps with no
endpoint under its 10 ps margin (249 buffers, 800 resized cells), and 224 hold buffers from a worst
hold of -23.9 ps to +10.0 ps. Hold buffers inserted in all: 1,454 (Run 18: 1,446; release 1.0:
12,436).

Detailed routing
----------------

Detailed routing ran on eight threads with nothing beside it, and ended with no violation after
eight iterations (log ``5_2_route``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:34:19, elapsed time = 02:54:32, memory = 42017.11 (MB), peak = 46923.79 (MB)
   Total wire length = 1325911 um.
   Total number of vias = 1502610.
   Elapsed time: 3:03:35[h:]min:sec. CPU time: user 78884.15 sys 2318.18 (737%). Peak memory: 48049964KB.

========= ============ ================ ============== =====================================
iteration violations   elapsed          Run 18         release 1.0 (Run 14), elapsed
========= ============ ================ ============== =====================================
pin acc.               5 min 54 s                      6 min 13 s
0         48,014       47 min 1 s       47,663         46,927, 42 min 7 s
1         6,341        61 min 54 s      6,172          6,398, 56 min 10 s
2         4,497        41 min 2 s       4,205          4,434, 33 min 2 s
3         129          20 min 1 s       138            156, 15 min 17 s
4 to 7    3, 1, 1, 0   4 min 24 s       9, 2, 2, 0     2, 0 (iterations 4 and 5)
========= ============ ================ ============== =====================================

Signal wire: 1,325,911 um on M2 to M7 (M2 246,933, M3 428,623, M4 269,407, M5 185,197, M6 155,276,
M7 40,473), none on M1, M8 or M9; 1,502,610 vias. Release 1.0 had 1,302,403 um and 1,531,716 vias:
the scan chains ordered again after the tree add wire (Run 16's record: about 2.3% at global
routing), and the 10,982 fewer hold buffers take vias away.

Router memory
~~~~~~~~~~~~~

The stage's peak was 48,049,964 kB by the time command (the router's own figure: 46,923.79 MB),
against release 1.0's 47,766,592 kB (46,647.06 MB) and Run 18's 47,476,000 kB (46,363.28 MB): 0.6%
above release 1.0 with 1,454 hold buffers in place of 12,436 and 136,507 cells at global routing's
end in place of 147,107 (Run 18: 136,459). Fewer cells did not lower the peak: between Runs 14,
18 and 19 it moved within 0.6% of 47.8 GB either way, and its size follows the routing grid and the
wire, which these runs share, more than the cell count. The logger read the machine's available
memory at 0.95 GB at the lowest (11:26, in iteration 1). A 16 GB swap file was on as a guard from
the start of the run; 112 kB of it were in use from iteration 0 on.
