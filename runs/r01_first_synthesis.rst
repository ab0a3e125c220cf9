Run 01: first synthesis and the choice of LANES
===============================================

The first full RTL (commit 1ef0362, ``LANES`` = 4) was synthesized with the flow's Yosys step
(``make synth``, LVT, hierarchical, the platform's adder map, CORNER WC). The count is before scan
replacement and before any placement buffers.

==================== ====== ========= ============= ==============
unit                 copies cells     planned cells cells a copy
==================== ====== ========= ============= ==============
``estimator_lane``   4      93,043    10,500 each   about 23,300
``angle_unit``       1      14,041    3,000         14,041
``bank_crossbar``    1      8,756     5,500         8,756
``bank_port``        8      8,585     3,500 in all  about 1,070
``dmrs_extractor``   1      3,333     2,000         3,333
``estimate_output``  1      2,076     1,500         2,076
``lane_scheduler``   1      1,973     2,000         1,973
``descriptor_queue`` 1      1,658     1,500         1,658
registers, crossing  1      568       1,500         568
and resets
total                       143,578   about 63,000
==================== ====== ========= ============= ==============

``1_2_yosys.v`` holds 21,718 flip-flops. The standard-cell area is 17,467 um2 of the 39,811 um2
that the report gives, the rest being the eight SRAMs.

Diagnosis
---------

A lane is more than twice its plan. Its eight multipliers take about 4,500 cells, and the other
18,000 are the rounding, saturation, interpolation and sequencing around them, with 2,800
flip-flops of pipeline and buffer. The angle unit holds the partial sums of four transmitters and
18 CORDIC iterations of 20-bit add-subtract in three copies of X, Y and z. The plan underestimated
both. The bank ports are over because each keeps a 256-bit write-data register beside its macro.

Decision
--------

Each lane adds about 25,500 cells with its share of the crossbar and the output unit. Three lanes,
about 118,000 cells, come nearest the planned 50,000 placed cells, so ``LANES`` is 3 from commit
dc48df3. The function was neither cut nor padded. The planned size in the specification's sense is
corrected to about 120,000 synthesized cells, which the locked ``cells`` setting of 100,000 admits
(sign-off's size check allows 1.5 times). The outline follows from this count at 46% utilization.

The testbench measured ``FIGURE estimate_cycles 8748`` with four lanes on the workload run (bench
run of commit c3c00f2, before the increment fix), so three lanes are expected near 11,700 cycles,
under the 14,000 of the slot timeline.
