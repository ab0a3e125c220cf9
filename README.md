# Jungfrau-CE

Jungfrau-CE is the sidelink multi-transmitter channel estimator of an NR V2X handset modem. It takes
frequency-domain resource elements from the receive FFT, stores the DMRS of each subchannel in its own
SRAM bank, and runs a pool of estimator lanes that descramble each transmitter's pilots, measure and
remove its timing and frequency offsets, and interpolate the channel over its subchannels. It is one flat
ASAP7 block with eight `fakeram7_256x256` banks, a 1.0 GHz core clock and a 100 MHz APB clock.

![Routed layout](runs/layout.png)

The block is **not signed off**. Run 09 routed it in detail with no violation (4 h 30 min on eight
threads), and sign-off's timing on that routed database meets setup at every corner and misses hold at
FF by 8.1 ps on 10 endpoints. The final database, GDS and the whole sign-off run are still open.

## RTL freeze

The RTL is frozen at commit c012b4d with `LANES` = 3. That netlist gives 128,857 synthesized cells and
130,696 placed cells (Run 06), 154,649 components with taps, clock tree and repair buffers at detailed
routing (Run 09). The outline that the 46% utilization gives is fixed for the rest of the work: die
300.2 um square, core 295.9 x 295.7 um (aspect ratio 1.00), utilization 46.4% at the floorplan (Run 06).

These sign-off checks of the RTL's side passed on the global-routed netlist of Run 08, in a scratch copy
of the configuration (`signoff run --only size,structure,crossings,equiv,rtl,gatesim`): size, structure
(once the twelve `apb_prdata` bits that no register has were listed as constant outputs), equiv,
crossings (9 of 9) and gatesim (22 of 22). The `rtl` check did not finish there: it was stopped to keep
memory for the detailed route, and has not run on a routed netlist. No run so far calls for an RTL
change. The size, three times the plan's 50,000 cells, is what the block costs in routing time: detailed
routing alone takes most of a working session.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock `clk` at SS (0.63 V, 100 C) | 1.000 ns, 30 ps setup uncertainty, 5% OCV | worst setup slack +1.2 ps, sign-off's extraction of the routed database; TT +93.2 ps, FF +131.1 ps | Run 09, 5d24327 |
| hold at FF, 8 ps uncertainty | no negative slack | -8.1 ps, 10 of 39,417 endpoints (8 scan inputs, 2 descriptor inputs), sign-off's extraction of the routed database; SS +4.3 ps, TT +1.9 ps | Run 09, 5d24327, open (signoff/pending) |
| SRAM clock lead at FF (design review R10) | at least 30 ps ahead of the bank registers | 41 to 71 ps for seven banks, 12 ps for bank 4, placement parasitics | Run 08, 25fcc9b, open |
| global routing | no overflow | 0 overflow, 21% of tracks, 0 antenna violations | Run 08, 25fcc9b |
| `apb_clk` | 10 ns, asynchronous | met at placement | Run 06, 8f19afb |
| port budgets | FFT in 450 ps, descriptors 400 ps, estimates 500 ps, APB 4 ns | `signoff --early` passes sdc, constrained and exceptions in both modes at three corners | Run 04, 9918150 |
| slot timeline, full pool | `bench_estimate_cycles` at most 14,000 | 11,411 with three lanes | bench, c012b4d |
| function | bit-exact to the reference model | 11 of 11 bench runs pass | bench, c012b4d |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | Run 02, 9918150 |
| coverage | 90% of lines and branches | 100% and 100% | Run 02, 9918150 |
| size | about 50,000 placed cells | 130,696 placed cells with `LANES` = 3 | Run 06, 8f19afb |
| outline | aspect 0.9 to 1.1 at 46% | die 300.2 x 300.2 um, core 295.9 x 295.7 um, 46.4% | Run 06, 8f19afb |
| keep-out | 25 x 25 um at the northeast corner, no cells, no M1 to M4 | no cells or rows inside, blockages on M1 to M4 | Run 06, 8f19afb |
| pin edges | FFT and descriptors west, estimates east, APB and scan south | 643 ports, none on a wrong edge | Run 06, 8f19afb |
| scan | 16 chains, 15 on `clk`, one on `apb_clk` | 15 chains of 1,233 or 1,234 flip-flops and one of 73, all 16 shifting a pattern through in `make scan-shift` | Run 06, 8f19afb |
| SLVT share | at most 25% of cells | 1.2% | Run 06, 8f19afb |
| routing layers | signals on M1 to M7, M8 and M9 for power | 1,305,048 um of signal wire on M2 to M7, none on M8 or M9; 0 router violations after 5 iterations, 0 antenna violations | Run 09, 5d24327 |
| static IR drop | 3% per rail, 4 mW per SRAM | sign-off's `ir` not reported yet; the flow's own analysis at SS with default activity (0.268 W) and its own feed points read 6.06% on VDD and 5.92% on VSS | Run 09, open |
| sign-off | SIGNOFF PASS | no whole run has ended. On the routed database: placement, macros, electrical, parasitics, corners, sdc, constrained and exceptions pass; slack fails on hold at FF and clocks on 5 clock pins at 61.2 ps against 60 ps at TT. The whole run on the final database, not ended: lock, design, size, bench, structure, coverage, placement, equiv, grid and crossings pass, lvs fails on 21 M2 shapes missing from the GDS. Own checks on the final database: views, scan shift (16 of 16), reset check, floorplan targets (62 of 62) pass | Run 09, open (signoff/pending) |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage, mutants, the flow through global placement, the constraint and floorplan checks and `signoff run --early` |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages, each saved as a database under `build/jungfrau_ce/results` |
| `make cts`, `make global-route` | the clock tree with its repairs, and global routing with its repairs, each saved as a database |
| `make route` | detailed routing and fill (`5_3_fillcell.odb`), then the ECO stage: extraction of the routed wires and a count of setup and hold misses at both corners (`logs/5_4_eco.log`); its repair path runs only with `ECO_REPAIR=1` (see below) |
| `make finish`, `make signoff` | the final database and GDS, then the whole sign-off run and every own check; `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases` from the reference model |
| `scripts/reset_xcheck.sh` | the four-state reset simulation in Icarus |

`build/` may be a link to a folder elsewhere. A stage reruns when the content of its inputs changes.
`make ci` from an empty build folder took 77 minutes on a clean clone of commit 10ab48a, 46 of them in
global placement, and passed.

The ECO stage (`flow/eco/repair_routed.tcl`) repairs hold with buffers and setup by sizing, places
only the new and resized cells, and routes again the nets whose pins changed, but only with
`ECO_REPAIR=1`. On the platform's gcd design, with 19 hold buffers and two resized cells, its detailed
route stopped with DRT-0206 (pins not visited on nets beside the moved cells), while a detailed route of
the same database without the edits passed. Until that is solved the stage only measures, and the
routed database goes on unchanged with whatever misses it counts, except that the stage joins the fill
cells' supplies, which the fill step leaves unconnected.

The repository needs these installed tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13 and Python 3.11. The design is one flat
level, so sign-off's flat timing across a hierarchy has nothing to judge.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification: function bit by bit, slot timeline, resets, sizes and floorplan |
| `doc/interface.rst` | ports, registers and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `runs/` | the table of runs and a record of each run that decided something |
