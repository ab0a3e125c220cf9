Jungfrau-CE design review
=========================

The plan was reviewed before design work by working concrete cases through it. Each row gives the failing
case, its severity, the fix now in the specification or the reason for none, and the bench run or flow run
that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

==== ========= ============================================== ============================================ ==============================
id   severity  failing case                                   fix                                          covered by
==== ========= ============================================== ============================================ ==============================
R1   serious   One transmitter on all eight subchannels. If   A lane runs the correlation of all its       ``one_tx_eight_sub``,
               the angle unit waits for the whole             subchannels of one transmitter into one set  bit-exact, and its cycle count
               transmitter, no lane is free and the block     of accumulators. The angle unit fires when
               deadlocks. If it fires per group, subchannels  the group's last lane reports and keeps the
               4 to 7 get offsets without a coarse sum.       increments by transmitter. Estimation units
                                                              go to any free lane.
R2   serious   A slot with no transmitter sends no            Descriptors carry the slot number and a      ``empty_and_late``
               descriptor, so its half is never returned and  last-of-slot flag. An empty slot is closed
               the FFT port stalls two slots later. A late    by an end-of-slot descriptor. A descriptor
               descriptor could run on newer data.            for a slot not held is dropped as late.
R3   serious   ``est_tready`` captured in a flip-flop loses   ``est_tready`` drives the output register's  ``backpressure``, output port
               or repeats a beat when the equalizer drops     load enable directly. The skid buffer sits   timing at SS
               ready.                                         behind the output register.
R4   serious   Lanes planned at 7,000 cells cannot hold their Multipliers shared between passes, eight a   first synthesis cell count in
               multipliers. Four lanes would far exceed       lane, descrambling as sign change and swap,  runs/, ``LANES`` decision
               50,000 placed cells.                           lane planned at 10,500 cells, ``LANES`` set
                                                              from the first synthesis.
R5   serious   CORDIC at four iterations a cycle needs about  Three iterations a cycle in the plan. Built  offset-loop assertion in the
               1,100 ps against 840 ps available.             with two a cycle, eight stages, since three  angle unit (every bench run),
                                                              missed by about 200 ps in a unit trial. The  placed timing at SS
                                                              offset loop is 18 to 20 cycles.
R6   moderate  A transmitter on subchannels 2 to 4 would sum  PSCCH words are read only in the first       ``pscch_not_first``
               PSSCH data in PSCCH places as pilots, and mix  subchannel. Timing uses pilots two
               two spacings in the timing sum.                subcarriers apart within a word.
R7   moderate  A pool allowing the two- and four-symbol       The pool register names up to four stored    ``rejected``
               patterns needs five stored symbols, more than  symbols. Other patterns are rejected with a
               the 72-word area.                              status bit.
R8   moderate  A reset alone in mid-traffic clears the logic  Ready outputs fall one cycle before the      ``core_reset``, ``apb_reset``
               while ready is still high, so a transfer is    logic enters reset and rise only after it
               counted and lost.                              leaves.
R9   moderate  A configuration written at symbol 3 splits a   The configuration reaches a core shadow and  ``apb_config``
               slot between two layouts.                      takes effect at a slot mark. Each half keeps
                                                              its own.
R10  moderate  A 30 ps macro clock lead at SS shrinks to      The lead is at least 30 ps at FF.            hold report at FF on the macro
               17 ps at FF, and the SRAM's 50 ps hold fails                                                pins after the clock tree, and
               on up to 2,128 inputs.                                                                      ``make clock-tree`` at FF (its
                                                                                                           SRAM lead item). Closed by
                                                                                                           Run 11 (3945c6f): on the
                                                                                                           final database with sign-off's
                                                                                                           parasitics every bank leads its
                                                                                                           registers by 65.8 to 94.9 ps
                                                                                                           at FF, and sign-off's hold at
                                                                                                           FF passes (+5.2 ps, none at an
                                                                                                           SRAM pin). Run 10 read 23.5 ps
                                                                                                           for bank 0. Run 13 (b8809fb),
                                                                                                           the final database: 69.1 to
                                                                                                           94.9 ps at FF
                                                                                                           (release 1.0); Run 20, release
                                                                                                           1.1's database: 48.9 to 85.0
                                                                                                           ps at FF
R11  moderate  Throughput quoted without the 18% allowance    Estimation in units of 864 cycles. Three     ``workload``, its
               leaves 2.4% margin for three lanes.            lanes accepted only below 14,000 measured.   ``FIGURE estimate_cycles``
R12  moderate  B3 at x = 217 ends outside a 250 um core.      Macro positions come from the LEF width and  the flow's floorplan check and
                                                              the core size.                               ``scripts/check_floorplan``
==== ========= ============================================== ============================================ ==============================

Second review
-------------

==== ========= ============================================== ============================================ ==============================
id   severity  failing case                                   fix                                          covered by
==== ========= ============================================== ============================================ ==============================
S1   serious   NR's PSSCH DMRS in symbol 1 coincides with     In a transmitter's first subchannel only the ``workload`` (pool symbols 1,
               PSCCH. In the first subchannel the stored      pattern symbols above the PSCCH length are   4, 7, 10 with PSCCH length 3),
               symbol-1 words hold PSCCH, and were used as    used. A pattern needs two such symbols. The  ``pscch_not_first``
               PSSCH pilots. The model agreed, so no test     model follows the same rule.
               saw it.
S2   serious   A work unit of one antenna cannot fill an      A unit is one subchannel, both antennas and  every bench run checks each
               output beat, which carries both antennas.      three PSSCH symbols, still 864 estimates.    beat's four estimates
S3   serious   A rejected descriptor carrying the             Rejection cancels only the estimation. The   ``rejected``
               last-of-slot flag would leave its slot open    last-of-slot flag still closes the slot.
               and stall the FFT port two slots later.
S4   serious   A core reset in mid-slot clears the queue,     ``fft_tuser[8]`` marks a slot's first beat.  ``core_reset``
               and the half of the interrupted slot would     After a core reset the extractor discards
               wait for descriptors that were already sent.   beats until that mark, both halves are
               Beat counting would also restart mid-symbol.   free, and descriptors of the interrupted
                                                              slot are late.
S5   serious   A core reset alone returns the core shadow to  After a core reset the APB side sends the    ``core_reset``, ``both_resets``
               its reset value while the APB register keeps   whole configuration again, and
               the written one.                               ``fft_tready`` and ``desc_ready`` stay low
                                                              until the shadow holds it.
==== ========= ============================================== ============================================ ==============================

Review of the work orders after release 1.0
-------------------------------------------

The work orders for release 1.0.1 and release 1.1 were reviewed by reading before either was
started (Jungfrau-CE design review of the architecture plan, section "Review of the work orders
after release 1.0"). P2 and P5 concern release 1.0.1 and are covered below; P1, P3 and P4 concern
release 1.1 and get their rows with its runs.

==== ========= ============================================== ============================================ ==============================
id   severity  failing case                                   fix                                          covered by
==== ========= ============================================== ============================================ ==============================
P2   serious   A corner run under the level's own name puts   Each extra corner runs as a variant of its   Run 15: ``make corner-power``
               its SS drop miss into ``signoff/pending``;     own name, ``jungfrau_ce-SS`` and             ran both variants on the
               the main run then finds nothing failing under  ``jungfrau_ce-FF``                           release database (power and ir
               that row and fails, and two lists of open      (``signoff/jungfrau_ce_SS.toml``,            pass at each, SIGNOFF PARTIAL
               items stop sign-off.                           ``signoff/jungfrau_ce_FF.toml``), so that    with ``--only``); no rail
                                                              its rows carry the variant's name. One list  missed, so ``signoff/pending``
                                                              of open items, ``signoff/pending``.          has no row; the main run's
                                                                                                           ``--release`` check on the
                                                                                                           same database passes (29
                                                                                                           checks)
P4   serious   Release 1.0 rebuilt at a release 1.1 commit by Release 1.0 is rebuilt from its own commit,  The release notes'
               turning flow settings back is judged against   156405d, in a clean clone beside the locked  "Rebuilding" section gives the
               release 1.1's ``runs/signoff.csv`` and fails   files, whose ``runs/signoff.csv`` and RTL    commands, and the Makefile's
               ``record``, and a release 1.1 RTL change could are that commit's. The release 1.1 switches  switches say that they do not
               not be set back by a setting.                  compare trials and do not rebuild it.        rebuild release 1.0. No
                                                                                                           rebuild of 156405d has run
                                                                                                           since Run 14.
P5   serious   The integration notes left the top 1.06 points The top's share of the 3% is given at each   Run 15: the integration notes
               of VDD drop, taken at TT. At SS the SRAMs'     corner. Release 1.1 keeps each corner's      give it at SS, TT and FF: VDD
               fixed power is judged against 0.63 V, so the   drop no worse than release 1.0.1's.          0.90, 1.06 and 1.05 points,
               block's drop rises, and block plus top could                                                VSS 1.41, 1.53 and 1.48; the
               exceed 3% while each passes its own check.                                                  block's VDD drop at SS is
                                                                                                           2.10%. Release 1.1's half is
                                                                                                           open until its run
==== ========= ============================================== ============================================ ==============================
