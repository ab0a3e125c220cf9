# Jungfrau-CE

Jungfrau-CE is the sidelink multi-transmitter channel estimator of an NR V2X handset modem. It takes
frequency-domain resource elements from the receive FFT, stores the DMRS of each subchannel in its own
SRAM bank, and runs a pool of estimator lanes that descramble each transmitter's pilots, measure and
remove its timing and frequency offsets, and interpolate the channel over its subchannels. It is one flat
ASAP7 block with eight `fakeram7_256x256` banks, a 1.0 GHz core clock and a 100 MHz APB clock.

![Final placement of Run 14, the release run, by unit](runs/r14_layout_units.png)

Release 1.0.1 (tag `v1.0.1`) is the current release and the last layout signed off. Release 1.0's
release run (Run 14), a whole `make signoff` from an empty build folder on a clean clone of commit
156405d, gave SIGNOFF PASS at `jungfrau_ce` in both modes, and every one of the project's own checks
passed on the same database (`runs/r14_release.rst`). Release 1.0.1 adds power and static IR at SS,
TT and FF, the worst paths and the tool's release bars, all read on that database (Run 15,
`doc/release.rst`). Its margins are thin: +5.1 ps of setup at SS, +5.2 ps of hold at FF and data
slew 318.3 ps against 320 ps. The table below gives its figures, and the picture is its final
placement, its 147,107 logic cells coloured by unit.

**Main is not signed off.** Its RTL mends six defects that releases 1.0 and 1.0.1 show at the ports:
descriptors and configuration of a slot whose mark waits for a half, a `POOL` mask of 10 to 12
symbols that is taken, `CFG_STATE[0]` read right after a write, and the offset loop at five and six
lanes; and the specification now asks a core reset of at least 6 `apb_clk` cycles, which the status
handshake needs (`doc/release.rst`, Known defects). Each mend has a bench test that fails on the
released RTL. The mended RTL is laid out again from synthesis in Run 20 (`runs/r20_mended_rtl.rst`),
with the flow's current settings on the frozen outline: it met the tree stage's and global route's
setup and hold margins (+10.0 ps each at global route, 0 overflow, 1,575 hold buffers), and its
detailed routing ended with 0 violations (1,343,071 um of wire) as the working session had to land,
so its fill, extraction, ECO, finish and sign-off are still to run. Until a whole run of it gives SIGNOFF PASS, the
hand-off is release 1.0.1's, with those defects.

Work towards release 1.1, a power and area recovery, stopped where Run 19 left it
(`runs/r19_release.rst`). With the clock tree sized by level, the scan chains ordered again by the
tree's branches and a leakage recovery in the ECO, that run routed with 1,454 hold buffers (release
1.0: 12,436), and its sign-off passed slack in both modes at every corner but failed electrical on
eight loads of one net at FF (321.8 ps against 320 ps). Runs 16 to 18 measured and tried each
change (`runs/index.rst`). Those settings are the flow's defaults since 838c8b9 and 788d1ab, and
Run 20 uses them, with a slew margin of 10% at global route for that miss (fb08602).

## RTL freeze

The RTL is frozen at commit c012b4d with `LANES` = 3. That netlist gives 128,857 synthesized cells and
130,696 placed cells (Run 06), 154,649 components with taps, clock tree and repair buffers at detailed
routing (Run 09). The outline that the 46% utilization gives is fixed for the rest of the work: die
300.2 um square, core 295.9 x 295.7 um (aspect ratio 1.00), utilization 46.4% at the floorplan (Run 06).
Since 12d7bb6 the flow gives it as the die and core areas, so that a later netlist keeps it.

The sign-off checks of the RTL's side pass on the final netlist in the whole runs of Runs 09 and 10:
size, structure (with the twelve `apb_prdata` bits that no register has listed as constant outputs),
equiv (6 of 6), crossings (9 of 9), gatesim (22 of 22), rtl (7 of 7), bench (15 of 15), coverage and
mutants. After the freeze the RTL changed once, for the six mends above (01d0717, 9ec3eda and
2a5d765, with the angle unit's two pipeline steps of 183f969 and 28f0add, which keep its sums within
the period), and they need a new layout from synthesis on the same outline (Run 20). The size, three times
the plan's 50,000 cells, is what the block costs in routing time: detailed routing alone takes most
of a working session.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock `clk` at SS (0.63 V, 100 C) | 1.000 ns, 30 ps setup uncertainty, 5% OCV | worst setup slack +5.1 ps at SS, +128.8 ps at TT, +179.9 ps at FF, sign-off's extraction of the final database, both modes (Run 10: +1.2 ps at SS) | Run 14 (release), 156405d |
| hold at FF, 8 ps uncertainty | no negative slack | +5.2 ps at FF (a scan link from lane 1 into the angle unit), +8.4 ps at SS, +12.2 ps at TT, both modes; the ECO stage keeps 5 ps and read the same parasitics and port budgets as sign-off (Run 10: -1.0 ps on `desc_data[35]`) | Run 14 (release), 156405d |
| clock slew at register clock pins | at most 60 ps at TT | 36.0 ps at TT on 18,583 pins, none over, and at most 38.5 ps at SS (Run 10: 60.6 ps on 5 pins) | Run 14 (release), 156405d |
| register clock skew | within 5% of the period of the mean (the specification's bound for port registers), so 100 ps | 88.2 ps over 18,506 registers at SS (451.6 to 539.8 ps), 76.2 ps at TT, 74.4 ps at FF (`make clock-tree`, sign-off's parasitics), after the ECO's register-skew step (Run 11: 100.5 ps at SS); sign-off's own bound on port registers passes, 27.4 ps at SS; Run 10: 130.9 ps at SS | Run 14 (release), 156405d |
| SRAM clock lead at FF (design review R10) | at least 30 ps ahead of the bank registers | 69.1 ps (bank 0) to 94.9 ps (bank 1) at FF (Run 11: 65.8 ps for bank 2; Run 10: 23.5 ps for bank 0) | Run 14 (release), 156405d |
| global routing | no overflow | 0 overflow, 20.9% of tracks, 0 antenna violations; setup and hold repaired to 10 ps margins with 1,636 hold buffers (Run 11 the same). The final database holds 12,436 hold buffers: 10,800 from the tree stage, whose log line gives only its last pass's 957, and these 1,636 (counted in Run 15; records up to Run 14 gave 2,593) | Run 14 (release), 156405d; count Run 15 |
| `apb_clk` | 10 ns, asynchronous | met at placement | Run 06, 8f19afb |
| port budgets | FFT in 450 ps, descriptors 400 ps, estimates 500 ps, APB 4 ns | `signoff --early` passes sdc, constrained and exceptions in both modes at three corners | Run 04, 9918150 |
| slot timeline, full pool | `bench_estimate_cycles` at most 14,000 | 11,411 with three lanes (the same before and after the mends) | bench, c012b4d and 28f0add |
| function | bit-exact to the reference model | 12 of 12 bench runs pass on main's mended RTL (16 of 16 items), and `make offset-loop` passes at `LANES` 3 to 6; release 1.0's RTL passed its 11 runs | bench, 28f0add (CI rehearsal); c012b4d |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 on the mended RTL, the same two survivors (3 and 93), which `make proofs` proves equivalent; on release 1.0's RTL the same, and the second draw (`--seed 2`) 29 of 30 and 16 of 20 | 28f0add (CI rehearsal); Run 12, 0c52426 |
| coverage | 90% of lines and branches | 100% and 100% | Run 02, 9918150 |
| size | about 50,000 placed cells | 130,696 placed cells with `LANES` = 3 | Run 06, 8f19afb |
| outline | aspect 0.9 to 1.1 at 46% | die 300.2 x 300.2 um, core 295.9 x 295.7 um, 46.4% | Run 06, 8f19afb |
| keep-out | 25 x 25 um at the northeast corner, no cells, no M1 to M4 | no cells or rows inside, blockages on M1 to M4 | Run 06, 8f19afb |
| pin edges | FFT and descriptors west, estimates east, APB and scan south | 643 ports, none on a wrong edge | Run 06, 8f19afb |
| scan | 16 chains, 15 on `clk`, one on `apb_clk` | 15 chains of 1,233 or 1,234 flip-flops and one of 73; `make scan-shift` shifts a pattern through all 16 on the final netlist (16 of 16) | Run 06, 8f19afb; Run 14 (release), 156405d |
| SLVT share | at most 25% of cells | 4.1% of 147,107 logic cells (5,970 SLVT; fill, decap and tap left out) | Run 14 (release), 156405d |
| routing layers | signals on M1 to M7, M8 and M9 for power | 1,302,403 um of signal wire on M2 to M7 (M3 431,401 um, M4 270,752, M2 244,048, M5 175,423, M6 150,649, M7 30,129), none on M1, M8 or M9; 0 router violations after 6 iterations; sign-off's routing check 6 of 6 | Run 14 (release), 156405d |
| static IR drop | 3% per rail at every corner, 4 mW per SRAM | sign-off's `ir` at the 36 feed points of each rail, against each corner's supply: VDD 2.10% (13.2 mV of 0.63 V) at SS, 1.94% (13.6 mV) at TT, 1.95% (15.0 mV of 0.77 V) at FF; VSS 1.59%, 1.47% and 1.52%; worst at a bank clock buffer between banks 6 and 7 at every corner. The top is left 0.90 points of VDD at SS, 1.06 at TT and 1.05 at FF (`doc/integration.rst`). Maps `runs/r15_ir_SS_VDD.png` and the rest; TT `runs/r11_ir_VDD.png`, `runs/r11_ir_VSS.png`, which Run 14's database redraws byte for byte | Run 15 (SS, FF) and Run 14 (TT), 156405d |
| power at the workload | none; an estimate for integration | 82.9 mW at SS, 86.4 mW at TT, 97.3 mW at FF, of which 54.7 mW the SRAMs' at every corner (their typical-only Liberty plus 4 mW a bank) and 28.1, 31.7 and 42.5 mW the logic's; logic leakage 2.20 mW at SS and 100 C (LVT 1.79, SLVT 0.40), 0.25 mW at TT. Every figure rests on the typical-only SRAM Liberty and is an estimate | Run 15 (SS, FF) and Run 14 (TT), 156405d |
| sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass in both modes at SS, TT and FF (the lock check had nothing to compare in the release clone, and `signoff lock` passes in the working checkout; Run 13: 28 with lock), lvs 7 of 7 and drc 3 of 3 on the final GDS among them. Own checks on the same database all pass: scan shift 16 of 16, the reset check, floorplan targets 43 of 43, placed targets 63 of 63, the clock-tree report at SS, TT and FF in both modes, the views and the proofs (3 of 3). From a clean clone beside the locked files, `signoff run --release` on the same database: SIGNOFF PASS, 29 checks with lock 3 of 3 and record 16 of 16 (Run 15) | Run 14 (release), 156405d; release check Run 15 |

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
`.ci/run` on a clean clone of 28f0add with an empty `HOME` took 15 minutes 43 seconds and passed,
beside Run 20's placement. Synthesis runs beside the bench, coverage, mutants, proofs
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
| `doc/release.rst` | what releases 1.0 and 1.0.1 contain, the state of each part and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
