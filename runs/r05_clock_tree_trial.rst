Run 05: first clock tree, on Run 03's placement
===============================================

The placed database of Run 03 (commit ad84070, multipliers in series) was taken through the flow's clock
tree stage: ``clock_tree_synthesis`` on an M5 wire model, the SRAM clock hook, then setup and hold repair
against the re-read constraints. The stage took 52.8 minutes on eight threads.

============================ ==================
figure                       after the tree
============================ ==================
worst setup slack, SS        -78 ps
worst hold slack, FF         -279 ps
hold buffers inserted        15,170
============================ ==================

Diagnosis
---------

The tree builder balanced the gated subtrees badly against the plain register tree: it added delay
buffers so that plain registers are clocked about 490 ps after the clock-gate outputs. Registers behind
a gate then launch early into ungated registers and scan inputs, which is the -279 ps hold. The SRAM
clock hook hangs each macro's clock pin one buffer ahead of the nearest ungated register. On bank 4 it
put the macro clock later than the bank's own gated write-data registers, which left -236 ps of hold on
its write-data pins (design review R10 asks for the macro clock at least 30 ps ahead at FF).
``-balance_levels`` and ``-no_insertion_delay`` did not help on a smaller trial netlist.

Next
----

The clock tree has to be built with the gated branches balanced against the plain ones, and the SRAM
clock taken from the tree by measured arrival. This run's netlist is superseded by Run 04's, so its
setup figure is not carried forward. Routing was not attempted.
