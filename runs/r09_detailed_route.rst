Run 09: detailed routing of Run 08
==================================

Run 08's global-routed database (``5_1_grt.odb``, flow of commit 25fcc9b, Makefile of 5d24327) was
taken into detailed routing with ``make route`` on eight threads, the flow's stock settings (up to 64
iterations) and M2 to M7 for signals. The figures are the router's own lines from ``build/make_drt_r09.log``.

========= ============ ================= ===========================================================
iteration elapsed      violations after  largest kinds
========= ============ ================= ===========================================================
pin acc.  14 min       n/a               n/a
0         75 min       47,320            M2 end-of-line keep-out 14,445, M2 recheck 9,031, M2 short
                                         4,194, M3 recheck 5,377, M3 spacing 2,377
1         91 min       6,087             n/a (not tabulated here)
2         61 min       4,052             M2 end-of-line keep-out 1,572, M3 spacing 660, M2 recheck
                                         301, M2 end-of-line 319, M2 short 173, M3 short 132
========= ============ ================= ===========================================================

The router's memory rose to 30 GB within the first tenth of iteration 0 and peaked at 45.9 GB in
iteration 1, against 47 GB on this machine. A 24 GB swap file was enabled on the machine during the
run as a guard against the kernel's out-of-memory kill; the run had not used it when these lines were
written. The swap file is not part of the repository's build.
Wire length after iteration 2 was 1,305,049 um, 15% under global routing's 1,535,416 um.

Diagnosis. Three quarters of the violations of iteration 0 sit on M2, where the cells' pins are
reached, and most of the rest on M3. The block has 154,649 components and 146,520 nets, three times
the plan's size (Run 01, Run 06), and the router's time and memory follow that count: about four hours
to the end of iteration 2 on eight threads. Eight threads are the most that fit in memory, so the
routing alone takes most of a working session.

State when these files were written: iteration 3 was running. There is no routed database yet, so no
ECO measurement, final database, GDS, extracted timing or whole sign-off run, and the picture in
``layout.png`` is still Run 06's placement.

Sign-off of the netlist, in parallel
------------------------------------

While the router ran, ``signoff run --only size,structure,crossings,equiv,rtl,gatesim`` judged a copy
of the global-routed database through a scratch copy of the configuration:

=========== ================================================================================
check       result
=========== ================================================================================
size        pass, 2 of 2, 70 s
structure   fail, 6 of 7: "12 constant outputs not listed under [[allow]] what =
            "constant_output": apb_prdata[14], apb_prdata[15], apb_prdata[18] ..."
equiv       pass, 6 of 6, 150 s, compared with scan_en = 0 and scan_mode = 0
crossings   pass, 9 of 9, 185 s
gatesim     pass, 22 of 22, 858 s
rtl         not finished: stopped when free memory fell under 5 GB, to keep the router alive
=========== ================================================================================

The twelve bits are those that no register has (``POOL`` ends at bit 17, the other registers below
bit 14, and ``ID``'s constant 0x4A43 in bits 31:16 is 0 there), so every read returns 0 on them as the
interface specifies. They are now listed under ``[[allow]]`` with that reason (commit e75923a); the
structure check has not been run again since.
