Jungfrau-CE runs
================

Timing is setup at SS with 5% OCV and 30 ps uncertainty, from the flow's own reports; from Run 09 on,
setup and hold are sign-off's on its own extraction, and DRC is the router's violation count. Hold, overflow and
DRC are reported once the clock tree and routing exist. Area is the standard-cell area in um2 and the
utilization over the core, SRAMs included.

===== ========= ======================= ========= ========== ====== ========= ===== ================= ==============================
run   commit    stage reached           WNS (ps)  TNS (ns)   hold   overflow  DRC   area              record
===== ========= ======================= ========= ========== ====== ========= ===== ================= ==============================
01    1ef0362   synthesis, LANES = 4    n/a       n/a        n/a    n/a       n/a   17,467            r01_first_synthesis.rst
03    ad84070   detailed placement      -95       -16.1      n/a    n/a       n/a   48% utilization   r03_placement_without_booth.rst
04    9918150   detailed placement      -4        -0.011     n/a    n/a       n/a   18,386, 47%       r04_placement_with_booth.rst
06    8f19afb   detailed placement      -3.6      -0.014     n/a    n/a       n/a   18,268, 46.4%     r06_placement_release.rst
05    ad84070   clock tree              -78       n/a        -279   n/a       n/a   n/a               r05_clock_tree_trial.rst
07    8f19afb   clock tree, no repair   -293      n/a        -219   n/a       n/a   n/a               r07_clock_tree_measurement.rst
08    25fcc9b   global route            +0.1      0          +10    0         n/a   n/a               r08_clock_tree_and_global_route.rst
09    5d24327   detailed route          +1.2      0          -8.1   n/a       0     n/a               r09_detailed_route.rst
10    d5b5a1e   ECO, finish, sign-off   +1.2      0          -1.0   n/a       0     n/a               r10_eco_vt_swaps.rst
11    3945c6f   ECO, finish, sign-off   +5.1      0          +5.2   0         0     20,738, 49.6%     r11_closure_pass.rst
13    b8809fb   ECO, finish, sign-off   +5.1      0          +5.2   0         0     20,738, 49.6%     r13_register_skew.rst
14    156405d   release: whole run      +5.1      0          +5.2   0         0     20,738, 49.6%     r14_release.rst
15    ea5a559   reports of Run 14's db  +5.1      0          +5.2   n/a       n/a   20,738, 49.6%     r15_corner_power.rst,
                                                                                                      r15_worst_paths.rst
16    64cd056   global route, trial C   +9.0      0          +10.0  0         n/a   n/a               r16_power_measure.rst
17    838c8b9   ECO swap step           -12.1     n/a        -6.3   0         0     n/a               r17_release_candidate.rst
18    64d24e2   ECO repair step         +5.0      n/a        +5.2   0         0     n/a               r18_release_candidate.rst
19    11c9957   release run, sign-off   +5.7      n/a        +5.1   0         0     n/a               r19_release.rst
20    0571952   release 1.1: whole run  +5.4      0          +9.5   0         0     19,580, 48.2%     r20_mended_rtl.rst
===== ========= ======================= ========= ========== ====== ========= ===== ================= ==============================

Run 02 (r02_mutants_coverage.rst), Run 12 (r12_mutants.rst) and Run 21
(r21_pscch_places_spacing_five.rst) are sign-off runs of the function checks and have no layout. Run 11's row is its whole sign-off run, SIGNOFF PASS, on the flow of
3945c6f; its overflow is global route's. Run 13 resumed from Run 11's saved databases at the ECO
stage, with a register-skew step added (b8809fb): SIGNOFF PASS again, and every own check passes on
its database, the clock-tree report's register skew at SS among them (88.2 ps against 100 ps); its
overflow is Run 11's global route. Run 14 is the release
run: a whole ``make signoff`` from an empty build folder on a clean clone of 156405d, in one stretch;
SIGNOFF PASS, every own check passes, and every figure equals Run 13's. Run 15 ran no flow stage: it read Run 14's release database for release 1.0.1, with sign-off's
power and drop at SS and FF, the views' worst paths and endpoints, a count of the hold buffers, and
``signoff run --release``. Run 16 measured Run 14's power by class and tried clock buffers sized to
their load and scan chains ordered again after the tree, from Run 14's placed database through
global routing in build folders of their own; its row is trial C at global route (the flow's own
estimate), flow of 64cd056 with both switches on. Run 17 is a whole run with the release 1.1
switches on (838c8b9), stopped in the ECO's repair step to free the machine; its row is the
ECO's own reading after the Vt swaps at the slow and fast corners (setup at SS -12.1 ps, hold -6.3
ps), not sign-off's, and its overflow and DRC are global and detailed routing's. Run 18 is a whole
run from an empty build folder at 61aab9a, brought forward to 64d24e2 (ECO files only) during
detailed routing; its row is the ECO's own reading after the Vt swaps (setup at SS +5.0 ps, hold
+5.2 ps, none under the 5 ps margins), not sign-off's, which had not finished when the session
ended. Run 19 was meant as release 1.1's release run, when that release was the power and area
recovery alone: a whole run from an empty build folder at
dbceb2e, which went on from the ECO stage at 11c9957 after that stage's clock check was corrected;
its row is the ECO's own reading after the Vt swaps; sign-off, as far as it had run, passed slack
and failed electrical on eight slew pins at FF, and its build folder was lost with the machine
before it could go on. Run 20 is release 1.1's release run: the mended RTL from an empty build folder at 28f0add, at 14
threads, which went on in a second working session from its saved databases, with the ECO stage and
those after it at 0571952 after an endpoint lookup had stopped the ECO; SIGNOFF PASS, and every own
check passes. Three earlier starts were stopped before detailed routing. Its overflow is global
route's, and its area sign-off's standard-cell area and utilization.
