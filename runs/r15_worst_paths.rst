Run 15: the worst paths of the release database, and what limits the period
============================================================================

Run 15 reads the release database of Run 14 (flow of 156405d) and changes nothing in it. Its power
and drop reports, the hold-buffer count and the release check are in ``r15_corner_power.rst``. This
record gives the worst paths from the views' reports and says what limits the period.

Source
------

``make views`` ran again on Run 14's final database from a clean clone of ea5a559 beside the locked
files (16:01 to 16:22 on 2026-12-26, eight threads). Since Run 14, ``scripts/views_timing.tcl``
reports each path with its input pins, so that a wire's delay and the slew at the far pin stand on
lines of their own, and writes ``reports/endpoints_MODE_CORNER.rpt``: the 20 worst setup and the 20
worst hold endpoints, one path each, with the launch clock's arrival at the start register, the
capture clock's at the end register, the unit, and the start and end register groups (the
instance name without its last level's bit indices). Every view that the script writes besides the
reports (the LEF, both netlists, the SDC and Liberty of each corner and mode) came back byte-equal to
Run 14's, and the summary of slacks by group and interface and the clock report are equal line for
line. Times are in ps, capacitances in fF; the Vt flavour is the cell name's suffix (``_L`` LVT,
``_SL`` SLVT, ``_R`` RVT).

The worst setup path at SS
--------------------------

Mode func, SS (0.63 V, 100 C), sign-off's extraction, 5% OCV derates, 30 ps uncertainty:

.. code-block:: text

   === clk to clk, setup
   Startpoint: g_lane[0].u_lane/operand_a[2][2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[0].u_lane/product_low[1][23]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
        1   10.3   43.1   23.2   23.2 ^ clk (in)
                   53.3    0.0   23.2 ^ wire38217/A (BUFx12f_ASAP7_75t_SL)
        2   15.1   20.0   23.3   46.5 ^ wire38217/Y (BUFx12f_ASAP7_75t_SL)
                   46.7   14.0   60.5 ^ clkbuf_0_clk/A (BUFx24_ASAP7_75t_L)
        2   11.7   17.9   37.2   97.7 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
                   20.8    3.8  101.6 ^ clkbuf_1_1_0_clk/A (BUFx24_ASAP7_75t_L)
        2   10.7   16.0   29.8  131.4 ^ clkbuf_1_1_0_clk/Y (BUFx24_ASAP7_75t_L)
                   16.2    0.9  132.3 ^ delaybuf_33_clk/A (BUFx24_ASAP7_75t_L)
        1    3.0   11.6   26.6  158.8 ^ delaybuf_33_clk/Y (BUFx24_ASAP7_75t_L)
                   11.6    0.5  159.4 ^ delaybuf_34_clk/A (BUFx24_ASAP7_75t_L)
        1    2.9   11.5   25.2  184.5 ^ delaybuf_34_clk/Y (BUFx24_ASAP7_75t_L)
                   11.6    0.5  185.0 ^ clkbuf_2_3_0_clk/A (BUFx24_ASAP7_75t_L)
        3   22.6   23.1   29.1  214.1 ^ clkbuf_2_3_0_clk/Y (BUFx24_ASAP7_75t_L)
                   26.8    4.4  218.6 ^ delaybuf_10_clk/A (BUFx24_ASAP7_75t_L)
        1    3.9   12.5   30.0  248.5 ^ delaybuf_10_clk/Y (BUFx24_ASAP7_75t_L)
                   12.7    1.3  249.8 ^ delaybuf_11_clk/A (BUFx24_ASAP7_75t_L)
        2   10.6   15.9   27.4  277.2 ^ delaybuf_11_clk/Y (BUFx24_ASAP7_75t_L)
                   17.0    1.9  279.1 ^ delaybuf_9_clk/A (BUFx24_ASAP7_75t_L)
        4   21.7   24.4   30.9  310.0 ^ delaybuf_9_clk/Y (BUFx24_ASAP7_75t_L)
                   32.6    7.8  317.8 ^ clkbuf_leaf_31_clk/A (BUFx24_ASAP7_75t_L)
        2    5.3   13.6   32.1  349.9 ^ clkbuf_leaf_31_clk/Y (BUFx24_ASAP7_75t_L)
                   13.6    0.3  350.2 ^ g_lane[0].u_lane/delaybuf_0_clk/A (BUFx24_ASAP7_75t_L)
        3    8.4   14.8   27.3  377.5 ^ g_lane[0].u_lane/delaybuf_0_clk/Y (BUFx24_ASAP7_75t_L)
                   15.6    1.9  379.4 ^ g_lane[0].u_lane/u_operand_gate/clock_balance_11838411/A (BUFx2_ASAP7_75t_L)
        1    2.1   17.7   25.3  404.7 ^ g_lane[0].u_lane/u_operand_gate/clock_balance_11838411/Y (BUFx2_ASAP7_75t_L)
                   17.7    0.1  404.8 ^ g_lane[0].u_lane/u_operand_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
        1    2.4   32.8   27.3  432.1 ^ g_lane[0].u_lane/u_operand_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
                   32.8    0.3  432.4 ^ clkbuf_0_g_lane[0].u_lane/operand_clk/A (BUFx24_ASAP7_75t_L)
        8   26.1   27.9   36.2  468.5 ^ clkbuf_0_g_lane[0].u_lane/operand_clk/Y (BUFx24_ASAP7_75t_L)
                   37.9    9.1  477.7 ^ clkbuf_3_3__f_g_lane[0].u_lane/operand_clk/A (BUFx24_ASAP7_75t_L)
       10   10.5   16.8   35.2  512.9 ^ clkbuf_3_3__f_g_lane[0].u_lane/operand_clk/Y (BUFx24_ASAP7_75t_L)
                   16.9    0.3  513.1 ^ g_lane[0].u_lane/operand_a[2][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        4    4.3   57.6   82.4  595.6 v g_lane[0].u_lane/operand_a[2][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                   57.6    1.0  596.6 v g_lane[0].u_lane/place35113/A (BUFx10_ASAP7_75t_SL)
       51   52.9   37.0   39.7  636.4 v g_lane[0].u_lane/place35113/Y (BUFx10_ASAP7_75t_SL)
                  210.4   69.5  705.8 v g_lane[0].u_lane/_34348_/B (OR3x1_ASAP7_75t_SL)
        1    0.5   20.9   60.1  765.9 v g_lane[0].u_lane/_34348_/Y (OR3x1_ASAP7_75t_SL)
                   20.9    0.0  766.0 v g_lane[0].u_lane/_34349_/C (OA211x2_ASAP7_75t_L)
        2    3.1   28.0   54.8  820.8 v g_lane[0].u_lane/_34349_/Y (OA211x2_ASAP7_75t_L)
                   28.1    0.7  821.5 v g_lane[0].u_lane/_34380_/A (XNOR2x2_ASAP7_75t_L)
        2    2.0   19.5   39.9  861.4 ^ g_lane[0].u_lane/_34380_/Y (XNOR2x2_ASAP7_75t_L)
                   19.5    0.2  861.6 ^ g_lane[0].u_lane/_34381_/B (XNOR2x2_ASAP7_75t_L)
        2    1.5   15.8   43.6  905.2 v g_lane[0].u_lane/_34381_/Y (XNOR2x2_ASAP7_75t_L)
                   15.8    0.1  905.3 v g_lane[0].u_lane/_34417_/C (OA211x2_ASAP7_75t_L)
        1    0.7   18.0   44.9  950.1 v g_lane[0].u_lane/_34417_/Y (OA211x2_ASAP7_75t_L)
                   18.0    0.1  950.2 v g_lane[0].u_lane/_34418_/A2 (OA21x2_ASAP7_75t_L)
        1    0.9   12.3   29.7  979.9 v g_lane[0].u_lane/_34418_/Y (OA21x2_ASAP7_75t_L)
                   12.3    0.0  980.0 v g_lane[0].u_lane/_34419_/B (AO31x2_ASAP7_75t_L)
        1    0.9   10.2   23.6 1003.6 v g_lane[0].u_lane/_34419_/Y (AO31x2_ASAP7_75t_L)
                   10.2    0.1 1003.7 v g_lane[0].u_lane/_34420_/B (XNOR2x2_ASAP7_75t_L)
        2    1.1   14.7   33.8 1037.4 ^ g_lane[0].u_lane/_34420_/Y (XNOR2x2_ASAP7_75t_L)
                   14.7    0.0 1037.5 ^ g_lane[0].u_lane/_34459_/A1 (OA21x2_ASAP7_75t_L)
        2    1.5   16.0   27.0 1064.5 ^ g_lane[0].u_lane/_34459_/Y (OA21x2_ASAP7_75t_L)
                   16.0    0.2 1064.7 ^ g_lane[0].u_lane/_34460_/C (AO221x1_ASAP7_75t_L)
        1    0.6   16.3   23.6 1088.3 ^ g_lane[0].u_lane/_34460_/Y (AO221x1_ASAP7_75t_L)
                   16.3    0.1 1088.3 ^ g_lane[0].u_lane/_34461_/B2 (AO22x1_ASAP7_75t_L)
        2    2.2   32.8   35.7 1124.0 ^ g_lane[0].u_lane/_34461_/Y (AO22x1_ASAP7_75t_L)
                   32.8    0.3 1124.3 ^ g_lane[0].u_lane/_34462_/C (MAJx2_ASAP7_75t_L)
        2    1.9   19.1   33.0 1157.3 ^ g_lane[0].u_lane/_34462_/Y (MAJx2_ASAP7_75t_L)
                   19.2    0.3 1157.6 ^ g_lane[0].u_lane/_34463_/B (NOR2x1_ASAP7_75t_L)
        2    1.2   18.7   14.9 1172.5 v g_lane[0].u_lane/_34463_/Y (NOR2x1_ASAP7_75t_L)
                   18.7    0.1 1172.6 v g_lane[0].u_lane/_34471_/A1 (OA21x2_ASAP7_75t_L)
        2    1.7   15.6   31.4 1204.0 v g_lane[0].u_lane/_34471_/Y (OA21x2_ASAP7_75t_L)
                   15.6    0.2 1204.2 v g_lane[0].u_lane/_34472_/C (MAJx2_ASAP7_75t_L)
        3    2.4   19.8   37.5 1241.7 v g_lane[0].u_lane/_34472_/Y (MAJx2_ASAP7_75t_L)
                   19.8    0.3 1242.1 v g_lane[0].u_lane/_34529_/A1 (OA211x2_ASAP7_75t_L)
        2    1.7   21.6   40.9 1283.0 v g_lane[0].u_lane/_34529_/Y (OA211x2_ASAP7_75t_L)
                   21.6    0.3 1283.2 v g_lane[0].u_lane/_34638_/A1 (AO32x1_ASAP7_75t_L)
        2    1.4   21.2   38.4 1321.6 v g_lane[0].u_lane/_34638_/Y (AO32x1_ASAP7_75t_L)
                   21.2    0.2 1321.8 v g_lane[0].u_lane/_34648_/A1 (OA21x2_ASAP7_75t_L)
        2    2.2   17.7   33.4 1355.1 v g_lane[0].u_lane/_34648_/Y (OA21x2_ASAP7_75t_L)
                   17.7    0.1 1355.3 v g_lane[0].u_lane/_34651_/A (NAND2x1_ASAP7_75t_L)
        1    1.0   22.3   18.3 1373.6 ^ g_lane[0].u_lane/_34651_/Y (NAND2x1_ASAP7_75t_L)
                   22.3    0.1 1373.7 ^ g_lane[0].u_lane/_34652_/C (MAJx2_ASAP7_75t_L)
        1    5.4   40.7   40.9 1414.5 ^ g_lane[0].u_lane/_34652_/Y (MAJx2_ASAP7_75t_L)
                   41.8    3.8 1418.3 ^ g_lane[0].u_lane/product_low[1][23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1418.3   data arrival time
   
                        1000.0 1000.0   clock clk (rise edge)
                           0.0 1000.0   clock source latency
        1    9.8   41.4   20.1 1020.1 ^ clk (in)
                   50.6    0.0 1020.1 ^ wire38217/A (BUFx12f_ASAP7_75t_SL)
        2   13.9   18.9   20.6 1040.7 ^ wire38217/Y (BUFx12f_ASAP7_75t_SL)
                   43.2   11.7 1052.4 ^ clkbuf_0_clk/A (BUFx24_ASAP7_75t_L)
        2   10.6   17.0   32.8 1085.2 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
                   19.4    3.1 1088.3 ^ clkbuf_1_1_0_clk/A (BUFx24_ASAP7_75t_L)
        2    9.6   15.3   26.4 1114.6 ^ clkbuf_1_1_0_clk/Y (BUFx24_ASAP7_75t_L)
                   15.5    0.7 1115.3 ^ delaybuf_33_clk/A (BUFx24_ASAP7_75t_L)
        1    2.4   11.2   23.7 1139.0 ^ delaybuf_33_clk/Y (BUFx24_ASAP7_75t_L)
                   11.3    0.4 1139.4 ^ delaybuf_34_clk/A (BUFx24_ASAP7_75t_L)
        1    2.4   11.2   22.5 1161.9 ^ delaybuf_34_clk/Y (BUFx24_ASAP7_75t_L)
                   11.2    0.3 1162.2 ^ clkbuf_2_3_0_clk/A (BUFx24_ASAP7_75t_L)
        3   19.6   20.9   25.6 1187.8 ^ clkbuf_2_3_0_clk/Y (BUFx24_ASAP7_75t_L)
                   24.4    3.6 1191.4 ^ delaybuf_10_clk/A (BUFx24_ASAP7_75t_L)
        1    3.4   12.1   26.3 1217.8 ^ delaybuf_10_clk/Y (BUFx24_ASAP7_75t_L)
                   12.2    1.0 1218.8 ^ delaybuf_11_clk/A (BUFx24_ASAP7_75t_L)
        2    9.5   15.2   24.4 1243.2 ^ delaybuf_11_clk/Y (BUFx24_ASAP7_75t_L)
                   16.0    1.4 1244.6 ^ delaybuf_9_clk/A (BUFx24_ASAP7_75t_L)
        4   19.4   22.6   27.3 1271.9 ^ delaybuf_9_clk/Y (BUFx24_ASAP7_75t_L)
                   30.0    6.4 1278.3 ^ clkbuf_leaf_31_clk/A (BUFx24_ASAP7_75t_L)
        2    4.6   13.1   28.2 1306.5 ^ clkbuf_leaf_31_clk/Y (BUFx24_ASAP7_75t_L)
                   13.1    0.8 1307.3 ^ g_lane[0].u_lane/u_product_gate/clock_balance_7438367/A (BUFx2_ASAP7_75t_L)
        1    0.5    8.9   17.9 1325.2 ^ g_lane[0].u_lane/u_product_gate/clock_balance_7438367/Y (BUFx2_ASAP7_75t_L)
                    8.9    0.0 1325.3 ^ g_lane[0].u_lane/u_product_gate/clock_balance_21038503/A (BUFx2_ASAP7_75t_L)
        1    1.4   13.6   19.2 1344.4 ^ g_lane[0].u_lane/u_product_gate/clock_balance_21038503/Y (BUFx2_ASAP7_75t_L)
                   13.6    0.1 1344.5 ^ g_lane[0].u_lane/u_product_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
        1    2.0   27.4   21.8 1366.3 ^ g_lane[0].u_lane/u_product_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
                   27.4    0.3 1366.5 ^ clkbuf_0_g_lane[0].u_lane/product_clk/A (BUFx24_ASAP7_75t_L)
       16   37.7   37.1   32.5 1399.0 ^ clkbuf_0_g_lane[0].u_lane/product_clk/Y (BUFx24_ASAP7_75t_L)
                   46.5    9.0 1408.0 ^ clkbuf_4_11_0_g_lane[0].u_lane/product_clk/A (BUFx24_ASAP7_75t_L)
       10    8.5   16.2   33.1 1441.1 ^ clkbuf_4_11_0_g_lane[0].u_lane/product_clk/Y (BUFx24_ASAP7_75t_L)
                   16.2    0.4 1441.5 ^ g_lane[0].u_lane/product_low[1][23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -30.0 1411.5   clock uncertainty
                          43.4 1454.9   clock reconvergence pessimism
                         -31.5 1423.4   library setup time
                               1423.4   data required time
   -------------------------------------------------------------------------
                               1423.4   data required time
                               -1418.3   data arrival time
   -------------------------------------------------------------------------
                                  5.1   slack (MET)

The worst hold path at FF
-------------------------

Mode func, FF (0.77 V, 0 C), 8 ps uncertainty. Scan shift has the same worst hold path.

.. code-block:: text

   === clk to clk, hold
   Startpoint: g_lane[1].u_lane/report_sums[23]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_angle_unit/g_sums[1].kept[113]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
        1   10.3   21.0   13.5   13.5 ^ clk (in)
                   37.5    0.0   13.5 ^ wire38217/A (BUFx12f_ASAP7_75t_SL)
        2   14.8    9.1   12.2   25.7 ^ wire38217/Y (BUFx12f_ASAP7_75t_SL)
                   40.7   11.9   37.6 ^ clkbuf_0_clk/A (BUFx24_ASAP7_75t_L)
        2   11.5   11.2   20.6   58.2 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
                   14.9    3.3   61.5 ^ clkbuf_1_1_0_clk/A (BUFx24_ASAP7_75t_L)
        2   10.5    9.3   16.2   77.7 ^ clkbuf_1_1_0_clk/Y (BUFx24_ASAP7_75t_L)
                   15.5    4.0   81.7 ^ clkbuf_2_2_0_clk/A (BUFx24_ASAP7_75t_L)
        3   16.6    9.6   16.3   97.9 ^ clkbuf_2_2_0_clk/Y (BUFx24_ASAP7_75t_L)
                   14.4    2.9  100.8 ^ delaybuf_30_clk/A (BUFx24_ASAP7_75t_L)
        1    2.9    7.1   15.3  116.1 ^ delaybuf_30_clk/Y (BUFx24_ASAP7_75t_L)
                    7.2    0.6  116.8 ^ delaybuf_31_clk/A (BUFx24_ASAP7_75t_L)
        1    2.9    7.0   13.8  130.5 ^ delaybuf_31_clk/Y (BUFx24_ASAP7_75t_L)
                    7.1    0.7  131.2 ^ delaybuf_32_clk/A (BUFx24_ASAP7_75t_L)
        4   25.9   14.8   15.6  146.8 ^ delaybuf_32_clk/Y (BUFx24_ASAP7_75t_L)
                   18.3    3.1  149.9 ^ delaybuf_28_clk/A (BUFx24_ASAP7_75t_L)
        1    2.8    7.2   16.1  166.0 ^ delaybuf_28_clk/Y (BUFx24_ASAP7_75t_L)
                    7.2    0.6  166.6 ^ delaybuf_29_clk/A (BUFx24_ASAP7_75t_L)
        3   23.2   14.6   15.4  182.0 ^ delaybuf_29_clk/Y (BUFx24_ASAP7_75t_L)
                   17.4    2.9  184.8 ^ delaybuf_27_clk/A (BUFx24_ASAP7_75t_L)
        3   17.1   11.0   17.0  201.9 ^ delaybuf_27_clk/Y (BUFx24_ASAP7_75t_L)
                   13.5    2.1  203.9 ^ delaybuf_26_clk/A (BUFx24_ASAP7_75t_L)
        1    2.5    6.9   15.1  219.0 ^ delaybuf_26_clk/Y (BUFx24_ASAP7_75t_L)
                    6.9    0.4  219.4 ^ clkbuf_leaf_21_clk/A (BUFx24_ASAP7_75t_L)
        4   13.2   10.8   15.0  234.3 ^ clkbuf_leaf_21_clk/Y (BUFx24_ASAP7_75t_L)
                   12.2    1.9  236.2 ^ g_lane[1].u_lane/u_timing_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
        1    2.3   14.8   12.1  248.3 ^ g_lane[1].u_lane/u_timing_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
                   14.8    0.3  248.6 ^ clkbuf_0_g_lane[1].u_lane/sum_clk[0]/A (BUFx24_ASAP7_75t_L)
        4   11.6   10.3   16.5  265.1 ^ clkbuf_0_g_lane[1].u_lane/sum_clk[0]/Y (BUFx24_ASAP7_75t_L)
                   11.3    1.4  266.5 ^ clkbuf_2_2__f_g_lane[1].u_lane/sum_clk[0]/A (BUFx24_ASAP7_75t_L)
       17   10.9    9.9   15.8  282.3 ^ clkbuf_2_2__f_g_lane[1].u_lane/sum_clk[0]/Y (BUFx24_ASAP7_75t_L)
                   10.0    0.4  282.7 ^ g_lane[1].u_lane/report_sums[23]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        9    7.5   43.7   44.4  327.1 v g_lane[1].u_lane/report_sums[23]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                   43.7    0.5  327.6 v u_angle_unit/g_sums[1].kept[113]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                327.6   data arrival time
   
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
        1   10.8   21.4   15.6   15.6 ^ clk (in)
                   39.3    0.0   15.6 ^ wire38217/A (BUFx12f_ASAP7_75t_SL)
        2   16.0    9.4   13.8   29.4 ^ wire38217/Y (BUFx12f_ASAP7_75t_SL)
                   43.9   14.2   43.5 ^ clkbuf_0_clk/A (BUFx24_ASAP7_75t_L)
        2   12.6   11.6   23.3   66.8 ^ clkbuf_0_clk/Y (BUFx24_ASAP7_75t_L)
                   16.0    4.0   70.8 ^ clkbuf_1_1_0_clk/A (BUFx24_ASAP7_75t_L)
        2   11.6    9.7   18.3   89.1 ^ clkbuf_1_1_0_clk/Y (BUFx24_ASAP7_75t_L)
                   16.9    4.8   93.9 ^ clkbuf_2_2_0_clk/A (BUFx24_ASAP7_75t_L)
        3   18.3    9.9   18.4  112.2 ^ clkbuf_2_2_0_clk/Y (BUFx24_ASAP7_75t_L)
                   15.5    3.5  115.7 ^ delaybuf_30_clk/A (BUFx24_ASAP7_75t_L)
        1    3.5    7.4   17.3  133.0 ^ delaybuf_30_clk/Y (BUFx24_ASAP7_75t_L)
                    7.5    0.9  133.9 ^ delaybuf_31_clk/A (BUFx24_ASAP7_75t_L)
        1    3.5    7.2   15.4  149.2 ^ delaybuf_31_clk/Y (BUFx24_ASAP7_75t_L)
                    7.4    0.9  150.1 ^ delaybuf_32_clk/A (BUFx24_ASAP7_75t_L)
        4   28.2   15.8   17.5  167.6 ^ delaybuf_32_clk/Y (BUFx24_ASAP7_75t_L)
                   19.8    3.9  171.5 ^ delaybuf_28_clk/A (BUFx24_ASAP7_75t_L)
        1    3.3    7.5   18.2  189.7 ^ delaybuf_28_clk/Y (BUFx24_ASAP7_75t_L)
                    7.5    0.8  190.5 ^ delaybuf_29_clk/A (BUFx24_ASAP7_75t_L)
        3   24.9   15.4   17.1  207.6 ^ delaybuf_29_clk/Y (BUFx24_ASAP7_75t_L)
                   26.9    7.4  215.0 ^ clkbuf_leaf_22_clk/A (BUFx24_ASAP7_75t_L)
        4    3.6    7.9   19.5  234.5 ^ clkbuf_leaf_22_clk/Y (BUFx24_ASAP7_75t_L)
                    7.9    0.3  234.8 ^ u_angle_unit/g_sums[1].u_sum_gate/clock_balance_8438377/A (BUFx2_ASAP7_75t_L)
        1    0.6    4.8   11.0  245.9 ^ u_angle_unit/g_sums[1].u_sum_gate/clock_balance_8438377/Y (BUFx2_ASAP7_75t_L)
                    4.8    0.0  245.9 ^ u_angle_unit/g_sums[1].u_sum_gate/clock_balance_21838511/A (BUFx2_ASAP7_75t_L)
        1    2.5    9.6   13.0  258.9 ^ u_angle_unit/g_sums[1].u_sum_gate/clock_balance_21838511/Y (BUFx2_ASAP7_75t_L)
                    9.6    0.2  259.1 ^ u_angle_unit/g_sums[1].u_sum_gate/u_icg/CLK (ICGx1_ASAP7_75t_L)
        1    2.9   18.3   14.7  273.7 ^ u_angle_unit/g_sums[1].u_sum_gate/u_icg/GCLK (ICGx1_ASAP7_75t_L)
                   18.3    0.4  274.2 ^ clkbuf_0_u_angle_unit/sum_clk[1]/A (BUFx24_ASAP7_75t_L)
       16   56.7   29.3   22.4  296.6 ^ clkbuf_0_u_angle_unit/sum_clk[1]/Y (BUFx24_ASAP7_75t_L)
                   41.8   10.4  307.0 ^ clkbuf_4_0_0_u_angle_unit/sum_clk[1]/A (BUFx24_ASAP7_75t_L)
       13   14.1   11.9   23.1  330.1 ^ clkbuf_4_0_0_u_angle_unit/sum_clk[1]/Y (BUFx24_ASAP7_75t_L)
                   17.6    4.5  334.6 ^ u_angle_unit/g_sums[1].kept[113]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           8.0  342.6   clock uncertainty
                         -25.6  317.0   clock reconvergence pessimism
                           5.5  322.4   library hold time
                                322.4   data required time
   -------------------------------------------------------------------------
                                322.4   data required time
                               -327.6   data arrival time
   -------------------------------------------------------------------------
                                  5.2   slack (MET)

The 20 worst setup endpoints at SS
----------------------------------

.. code-block:: text

   side  rank  slack_ps launch_ps capture_ps  unit                         end register group                       start register group
   setup    1      +5.1     513.1     441.5  g_lane[0].u_lane             g_lane[0].u_lane/product_low[][]         g_lane[0].u_lane/operand_a[][]
   setup    2      +8.4     513.1     441.1  g_lane[0].u_lane             g_lane[0].u_lane/product_low[][]         g_lane[0].u_lane/operand_a[][]
   setup    3      +9.8     513.1     441.6  g_lane[0].u_lane             g_lane[0].u_lane/product_low[][]         g_lane[0].u_lane/operand_a[][]
   setup    4      +9.8     526.3     435.1  g_lane[1].u_lane             g_lane[1].u_lane/product_low[][]         g_lane[1].u_lane/operand_a[][]
   setup    5     +10.3     529.5     443.6  g_lane[1].u_lane             g_lane[1].u_lane/product_low[][]         g_lane[1].u_lane/operand_b[][]
   setup    6     +11.4     529.5     444.1  g_lane[1].u_lane             g_lane[1].u_lane/product_low[][]         g_lane[1].u_lane/operand_b[][]
   setup    7     +11.5     523.5     435.7  g_lane[0].u_lane             g_lane[0].u_lane/third_a[][]             g_lane[0].u_lane/sample_raw[]
   setup    8     +11.9     529.5     442.3  g_lane[1].u_lane             g_lane[1].u_lane/product_low[][]         g_lane[1].u_lane/operand_b[][]
   setup    9     +13.7     525.2     434.2  g_lane[1].u_lane             g_lane[1].u_lane/product_low[][]         g_lane[1].u_lane/operand_b[][]
   setup   10     +14.4     525.2     434.7  g_lane[1].u_lane             g_lane[1].u_lane/product_low[][]         g_lane[1].u_lane/operand_b[][]
   setup   11     +16.0     525.6     325.6  g_bank[6].u_bank_port        g_bank[6].u_bank_port/u_write_gate/u_icg u_dmrs_extractor/write_bank[]
   setup   12     +16.1     525.8     435.1  g_lane[1].u_lane             g_lane[1].u_lane/product_high[][]        g_lane[1].u_lane/operand_b[][]
   setup   13     +16.8     513.1     441.1  g_lane[0].u_lane             g_lane[0].u_lane/product_low[][]         g_lane[0].u_lane/operand_a[][]
   setup   14     +17.0     531.2     443.2  g_lane[1].u_lane             g_lane[1].u_lane/product_low[][]         g_lane[1].u_lane/operand_a[][]
   setup   15     +17.4     525.8     435.3  g_lane[1].u_lane             g_lane[1].u_lane/product_high[][]        g_lane[1].u_lane/operand_b[][]
   setup   16     +17.7     513.1     441.5  g_lane[0].u_lane             g_lane[0].u_lane/product_low[][]         g_lane[0].u_lane/operand_a[][]
   setup   17     +18.6     520.1     433.3  g_lane[0].u_lane             g_lane[0].u_lane/second_a[][]            g_lane[0].u_lane/rounded_i[]
   setup   18     +19.2     530.1     443.3  g_lane[1].u_lane             g_lane[1].u_lane/product_high[][]        g_lane[1].u_lane/operand_a[][]
   setup   19     +19.3     513.4     446.5  g_lane[0].u_lane             g_lane[0].u_lane/product_high[][]        g_lane[0].u_lane/operand_a[][]
   setup   20     +19.6     523.5     434.4  g_lane[0].u_lane             g_lane[0].u_lane/second_a[][]            g_lane[0].u_lane/sample_raw[]
   

By unit: lane 1 has 10, lane 0 has 9, and bank 6's write clock gate one. By end register group: 16
are the multipliers' products (``product_low`` 12, ``product_high`` 4), three the lanes' correlation
stages (``third_a``, ``second_a``), one the enable of bank 6's write clock gate. By start group: 16
start at the multipliers' operand registers (``operand_a`` 7, ``operand_b`` 9), two at
``sample_raw``, one at ``rounded_i`` and one at the extractor's ``write_bank``. Lane 2 has none
among the 20.

Every one of the 16 multiplier paths is launched late and captured early: the operand registers
hang behind the lane's operand clock gate and reach 513 to 531 ps, the product registers behind
the product clock gate reach 434 to 446 ps, 70 to 95 ps earlier. A timing session on the same
database and extraction took each of the 20 paths apart into cells and wires: from the launching
flip-flop's clock pin to the end pin, cells take 786 to 863 ps (clock to output included) and wires
6 to 81 ps, over 14 to 26 cells. Eight of the 20 pass a net with 51 or 64 loads (one operand bit,
buffered once), where the wire to the far pin takes 65 to 70 ps and its slew reaches 202 to 210 ps.

The 20 worst hold endpoints at FF
---------------------------------

.. code-block:: text

   side  rank  slack_ps launch_ps capture_ps  unit                         end register group                       start register group
   hold     1      +5.2     282.7     334.6  u_angle_unit                 u_angle_unit/g_sums[].kept[]             g_lane[1].u_lane/report_sums[]
   hold     2      +5.3     300.6     345.9  g_bank[5].u_bank_port        g_bank[5].u_bank_port/request_data[]     g_bank[4].u_bank_port/request_ce
   hold     3      +5.4     298.4     332.3  u_angle_unit                 u_angle_unit/rotation[][]                g_bank[6].u_bank_port/read_data[]
   hold     4      +5.4     291.6     387.5  g_bank[3].u_bank_port        g_bank[3].u_bank_port/read_data[]        u_dmrs_extractor/write_data[]
   hold     5      +5.4     289.6     341.0  u_lane_scheduler             u_lane_scheduler/stale[]                 u_lane_scheduler/entry[]
   hold     6      +5.4     285.6     333.1  g_lane[1].u_lane             g_lane[1].u_lane/operand_b[][]           g_lane[2].u_lane/g_history[].kept[]
   hold     7      +5.5         -     338.3  u_dmrs_extractor             u_dmrs_extractor/port_data[]             fft_tdata[]
   hold     8      +5.5     288.1     341.3  g_lane[0].u_lane             g_lane[0].u_lane/g_history[].kept[]      g_lane[0].u_lane/g_history[].kept[]
   hold     9      +5.6     290.8     382.7  g_bank[3].u_bank_port        g_bank[3].u_bank_port/read_data[]        u_dmrs_extractor/write_data[]
   hold    10      +5.6         -     339.1  u_dmrs_extractor             u_dmrs_extractor/port_data[]             fft_tdata[]
   hold    11      +5.7     283.3     329.7  g_lane[2].u_lane             g_lane[2].u_lane/third_high[][]          g_bank[6].u_bank_port/read_data[]
   hold    12      +5.7     302.2     371.5  g_bank[1].u_bank_port        g_bank[1].u_bank_port/read_data[]        u_descriptor_queue/g_entry[].stored[]
   hold    13      +5.7     292.1     334.4  u_angle_unit                 u_angle_unit/g_sums[].kept[]             g_bank[2].u_bank_port/read_data[]
   hold    14      +5.8     287.9     340.6  u_angle_unit                 u_angle_unit/g_sums[].kept[]             g_bank[2].u_bank_port/read_data[]
   hold    15      +5.8     289.5     375.8  g_bank[1].u_bank_port        g_bank[1].u_bank_port/read_data[]        u_lane_scheduler/entry[]
   hold    16      +5.9         -     345.1  u_descriptor_queue           u_descriptor_queue/port_data[]           desc_data[]
   hold    17      +5.9     296.8     333.3  u_angle_unit                 u_angle_unit/rotation[][]                g_bank[6].u_bank_port/read_data[]
   hold    18      +5.9     281.7     375.3  g_bank[0].u_bank_port        g_bank[0].u_bank_port/read_data[]        g_bank[0].u_bank_port/read_data[]
   hold    19      +5.9     291.9     385.1  g_bank[3].u_bank_port        g_bank[3].u_bank_port/read_data[]        u_dmrs_extractor/write_data[]
   hold    20      +5.9     283.7     333.4  g_lane[2].u_lane             g_lane[2].u_lane/g_buffer[].stored_word[] g_lane[2].u_lane/g_buffer[].stored_word[]

All 20 lie within 0.8 ps of the 5 ps margin that the ECO stage keeps. Seventeen are scan inputs
(``SI``) fed straight from another flip-flop's ``QN``: 13 from another unit (lane 1 to the angle
unit, bank 6 to lane 2 and the angle unit, the extractor to bank 3, bank 4 to bank 5) and four
within one. Their capture clock comes 34 to 96 ps after the launch clock, because the chain joins
registers of different clock branches. The other three are the FFT and descriptor input registers
(``fft_tdata[84]``, ``fft_tdata[76]``, ``desc_data[12]``). The pin names come from a timing session
on the same database, extraction and constraints at FF.
At SS the worst hold endpoints are the
read-data registers of banks 4 and 5 (+8.4 ps), whose SRAM's clock leads their registers.

Each interface at SS and FF
---------------------------

The worst setup and hold slack of each clock pair, interface class, register group and SRAM side,
mode func; each group's whole path stands in ``views/reports/timing_func_SS.rpt`` and
``timing_func_FF.rpt``.

.. code-block:: text

   corner mode       group               setup_ps   hold_ps  worst setup endpoint; worst hold endpoint
   SS     func       clk to clk              +5.1      +8.4  g_lane[0].u_lane/product_low[1][23]$_DFF_P_/D; g_bank[5].u_bank_port/read_data[56]$_DFF_P_/D
   SS     func       clk to apb_clk        +725.4         -  u_config_crossing/u_configured_sync/meta$_DFF_P_/D; -
   SS     func       apb_clk to clk        +731.0         -  u_config_crossing/core_cfg_pscch_len[1]$_SDFFE_PP0P_/D; -
   SS     func       apb_clk to apb_clk   +5397.1     +27.3  u_apb_registers/apb_pslverr$_SDFF_PP0_/D; u_apb_registers/pool_dmrs_mask[2]$_SDFFE_PP0P_/SI
   SS     func       fft_ in               +196.2     +45.1  u_dmrs_extractor/port_data[17]$_DFF_P_/D; u_dmrs_extractor/port_data[84]$_DFF_P_/D
   SS     func       fft_ out              +291.3    +182.1  fft_tready; fft_tready
   SS     func       desc_ in              +251.7     +46.6  u_descriptor_queue/port_data[31]$_DFF_P_/D; u_descriptor_queue/port_data[12]$_DFF_P_/D
   SS     func       desc_ out             +374.6    +145.7  desc_ready; desc_ready
   SS     func       est_ in                +22.2    +109.3  u_estimate_output/est_tuser[35]$_DFFE_PP_/D; u_estimate_output/est_tuser[49]$_DFFE_PP_/D
   SS     func       est_ out              +196.6    +103.7  est_tuser[37]; est_tdata[61]
   SS     func       apb_ in              +5397.1     +29.8  u_apb_registers/apb_pslverr$_SDFF_PP0_/D; u_apb_registers/pool_dmrs_mask[11]$_SDFFE_PP0P_/D
   SS     func       apb_ out             +5811.8     +97.4  apb_pready; apb_prdata[6]
   SS     func       scan_ in              +259.0     +31.7  g_bank[1].u_bank_port/read_data[102]$_DFF_P_/SI; g_lane[1].u_lane/beat_data[7]$_DFF_P_/SI
   SS     func       scan_ out                  -         -  -; -
   SS     func       resets                +907.0         -  u_core_reset/u_sync/meta$_DFF_P_/D; -
   SS     func       reg to reg              +5.1      +8.4  g_lane[0].u_lane/product_low[1][23]$_DFF_P_/D; g_bank[5].u_bank_port/read_data[56]$_DFF_P_/D
   SS     func       SRAM in               +426.1    +144.3  g_bank[7].u_bank_port/u_sram/u_macro/addr_in[7]; g_bank[2].u_bank_port/u_sram/u_macro/addr_in[0]
   SS     func       SRAM out              +579.0      +8.4  g_bank[3].u_bank_port/read_data[24]$_DFF_P_/D; g_bank[5].u_bank_port/read_data[56]$_DFF_P_/D

   corner mode       group               setup_ps   hold_ps  worst setup endpoint; worst hold endpoint
   FF     func       clk to clk            +179.9      +5.2  u_estimate_output/est_tdata[87]$_DFFE_PP_/D; u_angle_unit/g_sums[1].kept[113]$_DFF_P_/SI
   FF     func       clk to apb_clk        +854.3         -  u_config_crossing/u_configured_sync/meta$_DFF_P_/D; -
   FF     func       apb_clk to clk        +837.5         -  u_config_crossing/core_cfg_pscch_len[1]$_SDFFE_PP0P_/D; -
   FF     func       apb_clk to apb_clk   +5666.4     +10.0  u_apb_registers/apb_pslverr$_SDFF_PP0_/D; u_apb_registers/status[3]$_SDFF_PP0_/D
   FF     func       fft_ in               +351.8      +5.5  u_dmrs_extractor/port_data[17]$_DFF_P_/D; u_dmrs_extractor/port_data[84]$_DFF_P_/D
   FF     func       fft_ out              +404.3     +94.4  fft_tready; fft_tready
   FF     func       desc_ in              +402.1      +5.9  u_descriptor_queue/port_data[31]$_DFF_P_/D; u_descriptor_queue/port_data[12]$_DFF_P_/D
   FF     func       desc_ out             +469.2     +80.0  desc_ready; desc_ready
   FF     func       est_ in               +179.9     +58.6  u_estimate_output/est_tdata[87]$_DFFE_PP_/D; u_estimate_output/est_tuser[49]$_DFFE_PP_/D
   FF     func       est_ out              +307.8     +52.4  est_tuser[16]; est_tdata[81]
   FF     func       apb_ in              +5666.4     +10.0  u_apb_registers/apb_pslverr$_SDFF_PP0_/D; u_apb_registers/status[3]$_SDFF_PP0_/D
   FF     func       apb_ out             +5889.8     +48.0  apb_pready; apb_prdata[6]
   FF     func       scan_ in              +402.8      +8.6  g_bank[2].u_bank_port/request_we$_SDFF_PP0_/SI; g_bank[1].u_bank_port/request_data[3]$_DFF_P_/SI
   FF     func       scan_ out                  -         -  -; -
   FF     func       resets                +943.3         -  u_core_reset/u_sync/meta$_DFF_P_/D; -
   FF     func       reg to reg            +382.7      +5.2  u_angle_unit/g_sums[1].kept[27]$_DFF_P_/D; u_angle_unit/g_sums[1].kept[113]$_DFF_P_/SI
   FF     func       SRAM in               +635.2     +51.0  g_bank[7].u_bank_port/u_sram/u_macro/addr_in[3]; g_bank[2].u_bank_port/u_sram/u_macro/addr_in[0]
   FF     func       SRAM out              +595.2     +79.3  g_bank[3].u_bank_port/read_data[108]$_DFF_P_/D; g_bank[5].u_bank_port/read_data[56]$_DFF_P_/D

What limits the period
----------------------

The worst setup path at SS spends the 1,000 ps period as follows (from its report above):

========================================================== ========
item                                                       ps
========================================================== ========
data, launch clock pin to D: 22 cells                      827.5
data, wires                                                77.7
clock skew against the path, after reconvergence           28.2
clock uncertainty                                          30.0
library setup time                                         31.5
slack                                                      5.1
========================================================== ========

It lies in lane 0's multiplier, near the die's centre: the operand register at (123.1, 147.7) um,
the product register at (144.3, 135.5) um, and the 52 pins of the operand's buffered net within
x = 114.1 to 137.1 um and y = 118.0 to 141.8 um (cell origins from the database). So:

- **Logic depth** limits the period first. The product of one of the lane's multipliers is a
  single-cycle adder tree: after the flip-flop's 82.4 ps clock to output and the operand's buffer
  (39.7 ps), 20 logic cells (OR3, OA211, XNOR2, MAJ and AO/OA cells, all but the first LVT) take
  705.4 ps. The other 15 multiplier paths among the 20 worst have 22 to 26 cells of the same kind,
  the flip-flop counted; over all 20 paths cells take 786 to 863 ps.
- **Wire** is local, not across the floorplan. The one long wire is the operand bit's net: one
  BUFx10 (SLVT) drives 51 loads spread over 23 x 24 um, and the wire to the far pin, an OR3x1, takes
  69.5 ps and arrives with a 210.4 ps slew, which then slows the OR3x1 to 60.1 ps. Eight of the 20
  worst paths pass such a net (51 or 64 loads, 65 to 70 ps of wire); the other wires of the path add
  8.2 ps.
- **Clock skew** takes 28.2 ps. The launch clock reaches the operand register at 513.1 ps through
  the lane's operand clock gate, the capture clock the product register at 441.5 ps through the
  product clock gate: 71.6 ps apart, of which 43.4 ps is the derates' difference on the trunk that
  both share up to ``clkbuf_leaf_31_clk`` and comes back as reconvergence pessimism. Below that
  buffer the launch branch takes 163.2 ps (a lane delay buffer, one balancing BUFx2, the gate and two
  BUFx24) and the capture branch 135.0 ps (two balancing BUFx2, the gate and two BUFx24). The same
  holds for all 16 multiplier paths among the 20, launched at 513 to 531 ps and captured at 434 to
  446 ps.
- **Derates** (5% OCV, the specification's) are inside the figures above: about 43 ps on the data
  path and 15 ps of the 28.2 ps skew (the branches below the shared trunk, late on launch and early
  on capture). Without derates the branches differ by 13.3 ps.

The next 50 ps of setup margin at SS would take two changes together; these are estimates from the
report, not measured by a run:

- Split the high-fanout operand nets (a fanout bound in placement's repair, or the operand register
  duplicated for each half of the multiplier), so that the far pins see a sharp edge: about 60 to
  80 ps on the 8 paths that pass such a net (69.5 ps of wire and about 30 ps of the OR3x1's slow
  input edge, less a buffer stage), and nothing on the other 12.
- Balance the operand and product gated branches of each lane at the tree stage, or give the product
  registers the later clock on purpose: about 13 ps without derates, 28 ps with them, on all 16
  multiplier paths, provided the paths out of the product registers and the hold of the paths into
  them keep their margins.

Both together move the worst of the 20 by about 25 to 30 ps where only skew helps (the correlation
stages ``second_a`` and ``third_a``, and the multiplier paths without a high-fanout net) and by more
where both help. A clear 50 ps on every path would need the multiplier's adder tree shortened: a
pipeline register inside the multiplier, an RTL change that the freeze at c012b4d excludes for
release 1.0.x.
