# Jungfrau-CE

Jungfrau-CE is the sidelink multi-transmitter channel estimator of an NR V2X handset modem. It takes
frequency-domain resource elements from the receive FFT, stores the DMRS of each subchannel in its own
SRAM bank, and runs a pool of estimator lanes that descramble each transmitter's pilots, measure and
remove its timing and frequency offsets, and interpolate the channel over its subchannels. It is one flat
ASAP7 block with eight `fakeram7_256x256` banks, a 1.0 GHz core clock and a 100 MHz APB clock.

![Final placement of Run 20, the release 1.1 run, by unit](runs/r20_layout_units.png)

Release 1.1 (tag `v1.1`) is the current release and the layout that is handed off. Its RTL mends
six defects that releases 1.0 and 1.0.1 show at the ports: descriptors and configuration of a slot
whose mark waits for a half, a `POOL` mask of 10 to 12 symbols that is taken, `CFG_STATE[0]` read
right after a write, and the offset loop at five and six lanes; and the specification now asks a
core reset of at least 6 `apb_clk` cycles, which the status handshake needs (`doc/release.rst`,
Known defects of releases 1.0 and 1.0.1). Each mend has a bench test that fails on the released
RTL.

Run 20 laid the mended RTL out from synthesis on the frozen outline: `make signoff NUM_CORES=14
SIGNOFF_ARGS=--record` from an empty build folder on a clean clone beside the locked files gave
SIGNOFF PASS at `jungfrau_ce` in both modes (28 checks, lock 3 of 3), and every one of the
project's own checks passed on the same database (`runs/r20_mended_rtl.rst`). The run went on over
two working sessions from its saved databases, and its stages from the ECO on ran at 0571952, which
mends an endpoint lookup that had stopped the ECO. It carries the power and area recovery that Runs
16 to 19 measured: 2,065 hold buffers in the final database (release 1.0: 12,436), the logic's leakage
at SS 0.89 mW (release 1.0: 2.20 mW), and 80.7 mW at the workload at TT (release 1.0: 86.4 mW), each
from sign-off's power check. Its margins are thin: +5.4 ps of setup at SS, +9.5 ps of hold (at SS; +10.6
ps at FF) and data slew 319.8 ps against 320 ps. The table below gives its figures, and the picture
is its final placement, its 138,997 logic cells coloured by unit.

Release 1.0.1 (tag `v1.0.1`), release 1.0's layout of Run 14 with reports added in Run 15, has
those six defects and is kept for reference (`doc/release.rst`).

## RTL freeze

The RTL is frozen at commit c012b4d with `LANES` = 3. That netlist gives 128,857 synthesized cells and
130,696 placed cells (Run 06), 154,649 components with taps, clock tree and repair buffers at detailed
routing (Run 09). The outline that the 46% utilization gives is fixed for the rest of the work: die
300.2 um square, core 295.9 x 295.7 um (aspect ratio 1.00), utilization 46.4% at the floorplan (Run 06).
Since 12d7bb6 the flow gives it as the die and core areas, so that a later netlist keeps it.

The sign-off checks of the RTL's side passed on the final netlist in the whole runs of Runs 09 and 10:
size, structure (with the twelve `apb_prdata` bits that no register has listed as constant outputs),
equiv (6 of 6), crossings (9 of 9), gatesim (22 of 22), rtl (7 of 7), bench (15 of 15), coverage and
mutants. After the freeze the RTL changed once, for the six mends above (01d0717, 9ec3eda and
2a5d765, with the angle unit's two pipeline steps of 183f969 and 28f0add, which keep its sums within
the period). Run 20 laid that RTL out from synthesis on the same outline: 130,532 synthesized cells,
138,997 logic cells in the final database, and the same checks pass on its final netlist (equiv 6
of 6, crossings 9 of 9, gatesim 24 of 24, rtl 7 of 7, bench 16 of 16). The size, nearly three
times the plan's 50,000 cells, is what the block costs in routing time: detailed routing alone took
1 h 56 min at 14 threads in Run 20.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock `clk` at SS (0.63 V, 100 C) | 1.000 ns, 30 ps setup uncertainty, 5% OCV | worst setup slack +5.4 ps at SS (the angle unit's pair sums into its sum table), +107.6 ps at TT, +158.2 ps at FF, sign-off's extraction of the final database, both modes; release 1.0: +5.1 ps at SS (Run 14) | Run 20 (release 1.1), 28f0add and 0571952 |
| hold at FF, 8 ps uncertainty | no negative slack | +10.6 ps at FF (a scan link inside the angle unit), +9.5 ps at SS (bank 2's SRAM output into its read register), +19.4 ps at TT, both modes; the ECO stage keeps 5 ps and reads the same parasitics and port budgets as sign-off; release 1.0: +5.2 ps at FF (Run 14) | Run 20 (release 1.1), 28f0add and 0571952 |
| clock slew at register clock pins | at most 60 ps at TT | 44.4 ps at TT on 18,925 pins, none over (sign-off's clocks check), and at most 51.9 ps at SS (`make clock-tree`); release 1.0: 36.0 ps at TT | Run 20 (release 1.1), 28f0add and 0571952 |
| register clock skew | within 5% of the period of the mean (the specification's bound for port registers), so 100 ps | 90.7 ps over 18,848 registers at SS (379.8 to 470.5 ps), 76.7 ps at TT, 68.8 ps at FF (`make clock-tree`, sign-off's parasitics), after the ECO's register-skew step (111.5 to 96.0 ps in its own reading); sign-off's own bound on port registers passes, 44.6 ps at SS against 50; release 1.0: 88.2 ps at SS | Run 20 (release 1.1), 28f0add and 0571952 |
| SRAM clock lead at FF (design review R10) | at least 30 ps ahead of the bank registers | 48.9 ps (bank 4) to 85.0 ps (bank 2) at FF; release 1.0: 69.1 ps at least | Run 20 (release 1.1), 28f0add and 0571952 |
| global routing | no overflow | 0 overflow, 21.58% of tracks, 0 antenna violations; setup and hold repaired to 10 ps margins. The final database holds 2,065 hold buffers, counted by name (release 1.0: 12,436) | Run 20 (release 1.1), 28f0add and 0571952 |
| `apb_clk` | 10 ns, asynchronous | met at placement | Run 06, 8f19afb |
| port budgets | FFT in 450 ps, descriptors 400 ps, estimates 500 ps, APB 4 ns | `signoff --early` passes sdc, constrained and exceptions in both modes at three corners | Run 04, 9918150 |
| slot timeline, full pool | `bench_estimate_cycles` at most 14,000 | 11,411 with three lanes (the same before and after the mends; sign-off's goals check) | Run 20 (release 1.1), 28f0add; bench, c012b4d |
| function | bit-exact to the reference model | 12 of 12 bench runs pass on the mended RTL (16 of 16 items) in sign-off's bench, gatesim 24 of 24 on the final netlist, and `make offset-loop` passes at `LANES` 3 to 6; release 1.0's RTL passed its 11 runs. Since Run 21 the `pscch_not_first` run has a third slot, with a pattern spacing of 5 and PSCCH pilots that differ by place, which catches a lost PSCCH place and a wrong R(5). All 12 runs pass with it on the same RTL and on the synthesized netlist; the final netlist's gate-level run with it has not run | Run 20 (release 1.1), 28f0add and 0571952; CI rehearsal, 84eefa0; Run 21, 9b0fc07 and its CI rehearsal, 0a6640f |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 on the mended RTL, the same two survivors (3 and 93), which `make proofs` proves equivalent; on release 1.0's RTL the same, and the second draw (`--seed 2`) 29 of 30 and 16 of 20. With Run 21's bench: 29 of 30 and 19 of 20, and in the second draw 29 of 30 and 17 of 20 | Run 20 (release 1.1), 28f0add and 0571952; Run 12, 0c52426; Run 21, 9b0fc07 |
| coverage | 90% of lines and branches | 100% and 100% on the mended RTL | Run 20 (release 1.1), 28f0add; Run 02, 9918150 |
| size | about 50,000 placed cells | 138,997 logic cells in the final database with `LANES` = 3 (130,532 synthesized); release 1.0: 147,107 | Run 20 (release 1.1), 28f0add and 0571952 |
| outline | aspect 0.9 to 1.1 at 46% | die 300.2 x 300.2 um, core 295.9 x 295.7 um, 46.38% at the floorplan (frozen since Run 06, given as die and core areas since 12d7bb6) | Run 20 (release 1.1), 28f0add and 0571952 |
| keep-out | 25 x 25 um at the northeast corner, no cells, no M1 to M4 | no cells or rows inside, a hard placement blockage and obstructions on M1 to M4 | Run 20 (release 1.1), 28f0add and 0571952 |
| pin edges | FFT and descriptors west, estimates east, APB and scan south | 643 ports, none on a wrong edge | Run 20 (release 1.1), 28f0add and 0571952 |
| scan | 16 chains, 15 on `clk`, one on `apb_clk` | 15 chains of 1,256 or 1,257 flip-flops and one of 73, 18,918 in all and none off a chain; `make scan-shift` shifts a pattern through all 16 on the final netlist (16 of 16) | Run 20 (release 1.1), 28f0add and 0571952 |
| SLVT share | at most 25% of cells | 2.9% of 138,997 logic cells (4,021 SLVT; LVT 40,388, RVT 21,841, SRAM Vt 72,747 after the ECO's leakage recovery; fill, decap and tap left out) | Run 20 (release 1.1), 28f0add and 0571952 |
| routing layers | signals on M1 to M7, M8 and M9 for power | 1,343,071 um of signal wire on M2 to M7 (M3 458,731 um, M4 294,660, M2 248,404, M5 175,128, M6 145,575, M7 20,573), none on M1, M8 or M9; 0 router violations after 8 iterations; sign-off's routing check 6 of 6 | Run 20 (release 1.1), 28f0add and 0571952 |
| static IR drop | 3% per rail at every corner, 4 mW per SRAM | sign-off's `ir` at the 36 feed points of each rail, against each corner's supply: VDD 1.89% (11.9 mV of 0.63 V) at SS, 1.54% (10.8 mV) at TT, 1.28% (9.8 mV of 0.77 V) at FF; VSS 1.47%, 1.20% and 1.01%; worst at bank 4's SRAM (VDD) and bank 3's (VSS) at every corner. The top is left 1.11 points of VDD at SS, 1.46 at TT and 1.72 at FF (`doc/integration.rst`); release 1.0: VDD 2.10% at SS. Maps `runs/r20_ir_SS_VDD.png` and `runs/r20_ir_SS_VSS.png` | Run 20 (release 1.1), 28f0add and 0571952 |
| power at the workload | none; an estimate for integration | 76.4 mW at SS, 80.7 mW at TT, 88.8 mW at FF, of which 54.8 mW the SRAMs' at every corner (their typical-only Liberty plus 4 mW a bank) and 21.6, 26.0 and 34.0 mW the logic's; logic leakage 0.89 mW at SS and 100 C (LVT 0.56, SLVT 0.27, RVT and SRAM Vt 0.06), 0.11 mW at TT. Release 1.0: 86.4 mW at TT, logic leakage 2.20 mW at SS. Every figure rests on the typical-only SRAM Liberty and is an estimate | Run 20 (release 1.1), 28f0add and 0571952 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass in both modes at SS, TT and FF, lock 3 of 3 from the release clone beside the locked files, lvs 7 of 7 and drc 3 of 3 on the final GDS among them. Own checks on the same database all pass: scan shift 16 of 16, the reset check, floorplan targets 43 of 43, placed targets 63 of 63, the clock-tree report at SS, TT and FF in both modes, the views and the proofs (3 of 3). `signoff run --release` on the same database (`make release-check`): SIGNOFF PASS, 29 checks with lock 3 of 3 and record 16 of 16 | Run 20 (release 1.1), 28f0add and 0571952 |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the bench, coverage, mutants, proofs and `make offset-loop` beside the flow through global placement, then the constraint and floorplan checks and `signoff run --early` side by side |
| `make synth`, `make floorplan`, `make global-place`, `make place` | the flow stages, each saved as a database under `build/jungfrau_ce/results` |
| `make cts`, `make global-route` | the clock tree with its repairs, and global routing with its repairs, each saved as a database |
| `make route` | detailed routing and fill (`5_3_fillcell.odb`), then the ECO stage: extraction of the routed wires, a count of setup and hold misses at both corners, Vt swaps for clock slew, register skew and hold (`5_4_eco_swap.odb`, `logs/5_4_eco_swap.log`), and a repair of what they leave with new cells and incremental routing (`5_route.odb`, `logs/5_4_eco_repair.log`; see below) |
| `make finish`, `make signoff` | the final database and GDS, then the whole sign-off run, the power and drop at SS and FF (`make corner-power`) and every own check; `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | after a whole sign-off run, the hand-off views of the final database in `build/jungfrau_ce/views` (`VIEWS=DIR` elsewhere): the LEF abstract, checked by `scripts/check_abstract.py`; the netlist with and without physical cells; sign-off's SPEF of each corner; for each corner and mode the SDC as signed off and the Liberty; clock and worst-path reports at SS and FF, and the 20 worst setup and hold endpoints with their clock arrivals, in `views/reports` |
| `make clock-tree` | insertion delay, register skew (gated and plain branches apart from the SRAMs), register clock-pin slew and the SRAM lead at each corner and mode, `reports/clock_tree.rpt` |
| `make release-check` | after a whole sign-off run, `signoff run --release` on the final database into `build/jungfrau_ce/signoff_release`: the tool's release bars, under which nothing may be open. A release run is cloned beside the locked files, so that the lock check compares them, and reads these bars on its database |
| `make corner-power` | after a whole sign-off run, sign-off's `power` and `ir` checks at SS and FF on the final database (`signoff/jungfrau_ce_SS.toml`, `signoff/jungfrau_ce_FF.toml`, each `--only power,ir` into `build/jungfrau_ce/signoff_corner/CORNER`), then for SS, TT and FF a summary (`scripts/power_report.py`: power by component, leakage by Vt flavour, each rail's drop and nearest feed point) and drop maps in `views/reports`; `make signoff` runs it |
| `make power-classes` | after `make corner-power`, each corner's per-instance power split by class: the clock network by level with its cell sizes and loads, the registers by unit and clock gate, the hold buffers by the endpoint that they serve and by the clock branches of launch and capture (`views/reports/power_classes_CORNER.rpt`) |
| `make image`, `make congestion-map`, `make ir-map` | pictures in `build/jungfrau_ce/reports`: the placement by unit, the tracks used in each gcell of the global-routed database, and each rail's static drop from sign-off's `ir` folder |
| `scripts/ir_placed.tcl` | the static drop of a placed database, on sign-off's feed points with a sign-off run's instance power, for judging the grid before routing (sign-off's own `ir` needs routed wires) |
| `python3 scripts/pin_table.py build/jungfrau_ce/views/jungfrau_ce.lef doc/integration.rst` | regenerates the pin table of the integration notes from the abstract |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases` from the reference model |
| `scripts/reset_xcheck.sh` | the four-state reset simulation in Icarus |
| `make offset-loop` | the bench's `offset_loop` run, built with Verilator at each accepted lane count (3 to 6); the angle unit's assertion fails a lone transmitter's offset loop over 20 cycles. `make ci` runs it |

`build/` may be a link to a folder elsewhere. A stage reruns when the content of its inputs changes.
`.ci/run` on a clean clone of 0a6640f with an empty `HOME` took 19 minutes 5 seconds and passed,
with nothing else running on a machine that had replaced Run 20's (84eefa0 took 14 minutes 42
seconds there, beside Run 20's own checks). Synthesis runs beside the bench, coverage, mutants, proofs
and `make offset-loop`; global placement runs without its timing-driven rounds, and the constraint,
early and floorplan checks run side by side after it. CI removes its build folder when it passes.

The ECO stage extracts the routed wires in a session of its own (`flow/eco/extract_routed.tcl`),
since extraction removes the router's patch wires from the database that it reads. It gives the cut
layers the via resistances of the platform's `setRC.tcl`, which the technology LEF leaves at zero
and sign-off's extraction also sets, so that its SPEF is sign-off's. `flow/eco/repair_routed.tcl`
reads that SPEF once for each corner and times against `func.sdc` with the tree built, as sign-off
does, in two steps that each save a database. The swap step (`5_4_eco_swap.odb`,
`flow/eco/vt_swaps.tcl`) swaps cells between Vt flavours, which share footprints and pin shapes, so
that placement and routing stand: the driver of any register clock pin over 57 ps of slew gets a
faster flavour; the leaf drivers at the two ends of `clk`'s register spread get a faster flavour
at the late end and a slower one at the early end until the spread of late arrivals at the slow
corner is 96 ps; and the data-path cells of each hold miss under 5 ps get slower ones (LVT, RVT, SRAM
Vt), hold buffers first and the launching scan flip-flop last, each swap kept only if no slack falls
below its margin and no endpoint is added below one. The repair step (`5_route.odb`) repairs what the
swaps leave with new hold buffers and sizing, places only the new and resized cells, routes again
only their nets, and stops if the router leaves a violation; `ECO_REPAIR=0` writes the swapped
database with its misses instead. The stages from the ECO on read the RVT and SRAM-Vt libraries too
(`FINAL_VT` in the Makefile). The stream-out splits any routed path that ends with a
short segment with its own extension (`scripts/def_wire_ends.py`), which a merged path otherwise loses
in the GDS.

The repository needs these installed tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, SymbiYosys (`sby`, with its `abc pdr`
engine) for `make proofs`, Python 3.11, and the Python in `$PYTHON_EXE` with the KLayout module and
NumPy for the abstract check and the pictures. The design is one flat
level, so sign-off's flat timing across a hierarchy has nothing to judge.

## Documents

| document | content |
|---|---|
| `doc/spec.rst` | the specification: function bit by bit, slot timeline, resets, sizes and floorplan |
| `doc/interface.rst` | ports, registers and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | placing the block at the top: outline, pins, keep-out, power grid, clocks, port budgets, resets, scan, Vt mix |
| `doc/release.rst` | what releases 1.0, 1.0.1 and 1.1 contain, the state of each part and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
