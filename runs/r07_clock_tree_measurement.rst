Run 07: clock tree on Run 06, measured before repair
====================================================

Run 05 had left the cause of its hold misses open. The flow's clock tree step was run again on Run 06's
placed database (commit 8f19afb), on four threads and without timing repair, and the clock arrival at
every register, clock gate and SRAM clock pin was read at both corners with placement parasitics and
the M5 clock wire model.

================================== ================== ===================
figure, before repair              slow corner (SS)   fast corner (FF)
================================== ================== ===================
plain registers on ``clk``         mean 458 ps        mean 263 ps
registers behind clock gates       mean 477 ps        n/a
clock gate inputs                  67 to 439 ps       n/a
SRAM clock, banks 4 and 5          622 and 602 ps     415 ps (bank 4)
SRAM clock, other banks            436 to 492 ps      n/a
worst setup slack                  -293 ps            n/a
worst hold slack                   n/a                -219 ps
hold-violating endpoints           n/a                6,776
================================== ================== ===================

The tree builder had balanced gated against plain branches on average. It built the gate inputs as a
tree of their own, added 67 delay buffers ahead of the plain register tree, and left both groups within
20 ps of each other in the mean. The earlier reading of a 490 ps offset between them came from the
SRAM hook, not from the tree.

The hook hung each SRAM clock pin on the nearest tree net. For banks 4 and 5 that net was
``clknet_4_5_0_clk_regs``, an upper net with twelve loads, and the long branch to the macros slowed the
whole net. The bank registers below it arrived at 673 ps, the macro clocks at 622 and 602 ps
(199 ps of wire after the buffer). Their write-data inputs missed hold by up to 213 ps, and the scan
inputs of the late bank registers by up to 219 ps. Of the 6,776 hold misses, 3,699 were scan inputs, 1,009 functional data inputs and the rest
SRAM inputs. Most were within 40 ps.

The worst setup path was not a design path. ``scan_mode`` is timed in the flow's constraints as a
core-clock input from the tree's mean arrival, and it reaches the APB registers through the reset
bypass under a 1 ns maximum delay, 302 ps short once the tree exists.

Fix
---

``flow/cts/repair_timing.tcl`` now gives each SRAM a clock buffer of its own, placed beside the driver
of a plain tree net that arrives at the fast corner at least ``BANK_CLOCK_LEAD`` (40 ps) ahead of the
earliest register that drives the macro. The long wire then loads only that buffer. The shortfall is
measured after each placement of the buffers, and a bank that is short moves to an earlier net, in up
to three rounds. On this tree the leads at FF came out as follows:

===== ===== ===== ===== ===== ===== ===== =====
bank  0     1     2     3     4     5     6     7
===== ===== ===== ===== ===== ===== ===== =====
lead  54    76    58    43    21    62    66    46
===== ===== ===== ===== ===== ===== ===== =====

Bank 4 stays short of the 30 ps of design review R10. Its earlier nets stand near the middle of the
die, and the longer wire from them ate what they gained. Its inputs are left to hold repair.

Of the setup misses, 1,909 were scan-enable pins, timed from ``scan_en`` at 1 GHz, which neither
sign-off mode asks for (func holds it at 0, scan_shift runs at 100 MHz). The same hook therefore holds
``scan_mode`` at 0 from the clock tree on, takes ``scan_en`` out of setup repair but not hold repair,
each with its reason in the script, and frees the hold-buffer cells (``HB1xp67`` to ``HB4xp67``) for
hold repair, which the platform's list of barred cells otherwise keeps out. The stock metrics report,
which took ten minutes of the stage, is skipped in the clock tree and routing stages.

Not run here: timing repair, which follows in the full run.
