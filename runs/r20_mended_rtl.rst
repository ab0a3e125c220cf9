Run 20: the mended RTL from synthesis
=====================================

Run 20 lays out the RTL with the six mends of 01d0717, 9ec3eda and 2a5d765 (release notes, Known
defects of releases 1.0 and 1.0.1): ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from an
empty build folder on a clean clone of 91c48b6, which lies beside the locked files so that
sign-off's ``lock`` check compares them. The flow is Run 19's, with the release 1.1 settings on by
default, and one change: global route repairs slew to 10% under each limit (fb08602), for the
eight loads that Run 19's routed database put over 320 ps at FF. The clone was brought forward to
fb08602 during placement, before the global-route stage read its settings; that commit and the
later ones change no file of synthesis, floorplan, placement or the tree stage.

This record is written while the run goes on, and says at each section how far it had got.

The RTL's side
--------------

Before the run, on main's RTL with the mends, sign-off's function checks passed (``signoff run
--only lock,design,bench,coverage,mutants``): bench 15 of 15 items with the 11 runs of the time,
coverage 100% of lines and branches, mutants 29 of 30 over all modules and 19 of 20 in the control
logic, with the two survivors that Run 12's record already lists (3 and 93, both proved equivalent
by ``make proofs``). The bench figure ``bench_estimate_cycles`` stays 11,411.

The bench's new tests each failed on the released RTL and pass on the mended one:

==================================== ============================================= =====================
test                                 on the released RTL                           mended
==================================== ============================================= =====================
``held_mark`` (new run)              "unexpected estimate beat ... slot 2 tid 9"   pass (9ec3eda)
``pool_symbol_count_check``          "POOL with 10 symbols: write of 000207fe ...  pass (01d0717)
(``apb_config``)                     gave pslverr 0, expected 1"
``cfg_state_after_pool_write_check`` "gave 00000002 ..., expected 3"               pass (01d0717)
(``apb_config``)
``status_after_core_reset_sweep``    DESC_LATE missing in 16 of 407 trials with    0 of 407 with the
(``core_reset``)                     ``rst_n`` at the old 4-cycle minimum          60-cycle minimum
``make offset-loop``                 LANES 5 and 6 stop: "offset loop of tag 0     pass at LANES 3 to 6
                                     took 21 cycles"                               (2a5d765)
==================================== ============================================= =====================

The core reset's mend is the specification's new minimum of 6 ``apb_clk`` cycles, so the RTL of
``config_crossing``'s status handshake is unchanged; the bench now holds ``rst_n`` for 60 cycles
wherever it tests a core reset at its minimum, and the reset check for 60 ns.
