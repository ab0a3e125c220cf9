Run 08: clock tree and global route of Run 06
=============================================

Run 06's placed database (commit 8f19afb) was taken through ``make cts`` and ``make global-route`` with
the flow of commit 25fcc9b on eight threads: the tree, the SRAM clock buffers by measured arrival, setup
repair at SS and hold repair at FF with a 10 ps margin, then global routing and the same repairs on
global-route parasitics, and antenna repair. Figures are the flow's own, with placement or global-route
parasitics, 5% OCV and the specification's uncertainty.

============================== ======================== ==========================
figure                         clock tree               global route
============================== ======================== ==========================
setup endpoints repaired       187, from -98.6 ps       361, from -55.5 ps
worst setup slack, SS          +0.1 ps                  +0.1 ps
hold endpoints repaired        10,616, from -92.7 ps    1,337, from -35.1 ps
worst hold slack, FF           -36.4 ps                 +10.0 ps (the margin)
hold repair time               694 s                    2,443 s
hold buffers                   area +2.3%               1,749
overflow                       n/a                      0, 21% of tracks used
wire length                    n/a                      1,535,416 um, 144,536 nets
antenna violations             n/a                      0 nets, 0 pins
stage time                     18 min                   60 min
============================== ======================== ==========================

After the tree, the clock repair left 194 hold misses, all on scan inputs (``RSZ-0064 Unable to repair
all hold checks within margin``). The worst, ``g_lane[1].u_lane/product_fine`` at -36 ps, is a chain
link from a plain register clocked at 258 ps to a register behind a lane clock gate at 348 ps, with
823 ps of setup to spare. The repair at global route cleared all of them.

The SRAM clock buffers stood at these leads over the earliest bank register at FF, with placement
parasitics:

===== ===== ===== ===== ===== ===== ===== =====
bank  0     1     2     3     4     5     6     7
===== ===== ===== ===== ===== ===== ===== =====
lead  48    71    53    44    12    56    60    41
===== ===== ===== ===== ===== ===== ===== =====

Bank 4 is short of the 30 ps of design review R10, and its inputs took hold buffers instead.

Not run here: detailed routing was started on this database and had not finished when these files
were written, so there is no routed database, GDS, sign-off timing on extracted parasitics or
whole sign-off run yet.
