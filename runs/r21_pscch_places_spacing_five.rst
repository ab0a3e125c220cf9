Run 21: a lost PSCCH place and a wrong R(5)
============================================

Two one-line faults passed every bench run on release 1.1's RTL:

=========== ========================================== ===============================================
fault       change                                     why no run saw it
=========== ========================================== ===============================================
PSCCH tail  ``pscch_tail <= head_data[127:64];``       The coarse angle only picks the turn count of
            removed from ``rtl/dmrs_extractor.sv``,    the fine angle. While every PSCCH pilot turns
            so place 3 of every PSCCH word keeps its   alike, a sum over three quarters of them has
            old value                                  nearly the same angle, and the count stays.
R(5)        ``4'd5: return 17'd13108;`` in             No run had a pattern with a spacing of 5.
            ``spacing_reciprocal`` of
            ``rtl/jungfrau_ce_pkg.sv``, one too large
=========== ========================================== ===============================================

Both show at the ports through ``omega`` in ``est_tuser`` and through the derotated estimates, so the
RTL is unchanged and the bench has a test for each (9b0fc07). The ``pscch_not_first`` run now writes
``POOL`` during slot 6 (symbols 1, 6 and 11, PSCCH length 3) and sends a third slot, slot 7, after
12,000 idle cycles, so that its mark never waits for a half:

* Transmitter 5 (subchannels 0 and 1, pattern 1, 6, 11) turns 16,000 of 65,536 a symbol (88
  degrees). Its fine angle over 5 symbols wraps once to a positive angle, so R(5) scales more than a
  cycle and one more in R(5) raises ``omega`` from 16,006 to 16,007.
* Transmitter 6 (subchannels 3 and 4, pattern 6, 11) has PSCCH pilots that turn 75 degrees a symbol
  more than its PSSCH pilots in places 0 and 2 of each PSCCH word and 75 degrees less in places 1 and
  3. The sum over all places keeps the common angle, and any place left out moves it by over a fifth
  of a cycle, which the spacing of 5 turns into another turn count.

The generator (``model/gen_cases.py``) checks that each fault named for such a transmitter changes its
beats, and stops otherwise. It stopped at a first choice of 9,000 for transmitter 5's offset, where
the fine angle wrapped to a negative angle and R(5) one too large still rounded to ``omega`` 8,999.
Its lines for slot 7:

.. code-block:: text

   pscch_not_first:   slot  7 tid  5 with R(5) one too large: omega 16007 against 16006, coarse angle 16048 against 16048
   pscch_not_first:   slot  7 tid  6 with PSCCH place 0 zero: omega -8527 against 4580, coarse angle -4806 against 4698
   pscch_not_first:   slot  7 tid  6 with PSCCH place 1 zero: omega 17687 against 4580, coarse angle 14008 against 4698
   pscch_not_first:   slot  7 tid  6 with PSCCH place 2 zero: omega -8527 against 4580, coarse angle -4636 against 4698
   pscch_not_first:   slot  7 tid  6 with PSCCH place 3 zero: omega 17687 against 4580, coarse angle 13952 against 4698
   pscch_not_first:   slot  7 tid  6 with PSCCH places 0, 1, 2 zero: omega -8527 against 4580, coarse angle -9024 against 4698

The vectors of slots 5 and 6 and of every other run are unchanged: all runs were generated again into
a separate folder and compared with ``tests/cases`` file by file. ``model/test_model.py`` passes 14 of
14, its vector check now taking the ``POOL`` writes of ``apb.mem``.

The faults against the bench
----------------------------

Each fault was applied to a copy of ``rtl/`` and the bench was built with Verilator as
``make offset-loop`` builds it, at ``LANES`` = 3, and run once for each of the twelve runs of
``design.json``. In both, ``pscch_not_first`` fails and the other eleven pass; on the RTL as it
stands all twelve pass.

.. code-block:: text

   tail register lost:  BENCH FAIL: 1728 errors, first: estimate mismatch at cycle 26537: expected slot 7 tid 6 sub 3 symbol 1 pair 0 last 0 tau 166 omega 4580 ...; seen ... omega 17687 ...
   R(5) one too large:  BENCH FAIL: 1728 errors, first: estimate mismatch at cycle 24459: expected slot 7 tid 5 sub 0 symbol 1 pair 0 last 0 tau -498 omega 16006 ...; seen ... omega 16007 ...

Verilator starts the unloaded tail register at zero, which the generator's "place 3 zero" case
matches (``omega`` 17,687). A simulator that starts it at X or at another value gives another
``omega``; that case was not run.

Function checks after the change
--------------------------------

On the working tree of 9b0fc07, with an empty build folder on this machine:

.. code-block:: text

   signoff run signoff/jungfrau_ce.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_ci
   signoff run signoff/jungfrau_ce.toml --only design,bench,coverage,mutants --seed 2 -j 4 --out build/signoff_seed2
   make synth
   signoff run signoff/jungfrau_ce.toml --only gatesim -j 6 --out build/signoff_gatesim

========================= ============================== ===============================
figure                    value                          bar
========================= ============================== ===============================
bench                     16 of 16 items, 12 of 12 runs  every run passes
bench runs, all together  14.2 s (``rtl_simulation_s``)  40 s
``estimate_cycles``       11,411                         14,000
lines, branches           1,448 of 1,448, 725 of 725     90%
mutants, draw 1           29 of 30, 19 of 20             26 of 30, 14 of 20
mutants, draw 2           29 of 30, 17 of 20             26 of 30, 14 of 20
gatesim, synthesized      12 of 12 runs, from three      every run passes
netlist                   random starts and all ones
gatesim, final netlist    not run                        every run passes
========================= ============================== ===============================

The first command gave SIGNOFF PARTIAL with lock 3 of 3 and every selected check passing. Draw 1
keeps the survivors 3 and 93, which ``make proofs`` proves equivalent. Draw 2 leaves 9, 100, 104
and 105; Run 12 gave 16 of 20 in that draw on release 1.0's RTL, and whether the new slot or the
mends since then caught the difference was not looked into. The synthesized netlist has 130,540
cells, the 8 SRAMs with 130,532 others, Run 20's count.

``.ci/run`` on a clean clone of 0a6640f, this record's commit before this paragraph, with an empty
``HOME`` passed in 19 min 5 s: bench 16 of 16, coverage, mutants, proofs 3 of 3, ``make offset-loop``
at ``LANES`` 3 to 6, and the constraint, early and floorplan checks.

What was not run
----------------

* Gate-level simulation on release 1.1's final netlist with the new slot. The build folder of Run 20
  was lost with the machine, and a final netlist needs the whole flow (about 6 h 40 min at 14 threads).
  The gatesim check therefore ended in ERROR on the missing ``6_final.odb`` and is not a pass. The RTL
  is unchanged since Run 20, whose sign-off passed gatesim 24 of 24 and equiv 6 of 6 with the earlier
  vectors.
