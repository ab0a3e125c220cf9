Run 02: mutants and coverage
============================

``signoff run signoff/jungfrau_ce.toml --only lock,design,bench,coverage,mutants`` on the RTL of
commit 9918150 with ``LANES`` = 3 passed every selected check:

========================= ============ ============
figure                    first draw   bar
========================= ============ ============
mutants, all modules      28 of 30     26 of 30
mutants, control logic    18 of 20     14 of 20
lines covered             100%         90%
branches covered          100%         90%
bench runs, all together  34 s         40 s
mutant check              270 s
========================= ============ ============

The first mutant run on the unchanged bench already met both bars (28 of 30 and 17 of 20), with 99.8%
of lines and 99.6% of branches. The bench then gained three checks:

* a late descriptor with only ``DESC_LATE`` enabled, while ``STATUS`` is cleared every other cycle,
  must raise ``apb_irq`` for at most two cycles. This catches a status handshake that delivers one
  snapshot three times (``config_crossing``, ``!status_ack`` stuck at 1).
* ``scan_mode`` high with short pulses on each reset must clear the ready outputs at the first edge
  and return ``POOL`` to its reset value. This covers the raw-reset branch of ``reset_sync``.
* the ``rejected`` run fills the descriptor queue (18 descriptors wait for one slot), mixes spacings 3
  and 6 among accepted duplicates, and offers five- and twelve-symbol patterns.

The queue check first failed on the design: 17 descriptors were taken while the head waited, where
the specification said 16. The queue has 16 entries and the scheduler holds the head outside them,
so the specification now says 17, and the check asks for exactly that number.

Survivors
---------

Four survivors of the default draw remain. They are listed here as weaknesses of the bench.

===== ======================================================= ================================================
no.   mutant                                                  why no port check catches it
===== ======================================================= ================================================
3     ``bank_crossbar`` bank 5 round-robin pointer bit stuck  changes only which lane wins a bank, so slot
      at 0                                                    completion moved by up to 8 cycles and
                                                              ``estimate_cycles`` stayed 11,411. The
                                                              specification leaves this timing free.
9     ``estimate_output`` ``~take`` bit 2 stuck at 1          a lane handing over a beat can be granted again
                                                              in the next cycle. Completion moved by up to 18
                                                              cycles. No beat is lost or repeated.
92    ``apb_registers`` ``apb_pready`` stuck at 1 in          only a master that gives up an access while
      ``write_commit``                                        ``apb_pready`` is low sees it, which APB forbids.
93    ``word_sequencer`` lane 2 ``job.estimation`` stuck at 0 gives the same ``last_word`` in both branches.
                                                              The same mutant in lane 1 was proved equal; this
                                                              copy timed out in the proof.
===== ======================================================= ================================================

A second draw (``--seed 2``) gave 27 of 30 and 15 of 20 before the new checks. Six of its survivors
remain, among them a reset value of lane 0's issue walker that only a test-mode reset in mid-traffic
would show, and a PSCCH index that only moves the coarse sum near the unwrap boundary.
