Worst paths of the final layout
===============================

Excerpts from the final stage's reports (flow/final.tcl, reports
6_final_setup_slow.rpt and 6_final_hold_fast.rpt) of the clean run of commit
452e9bf (Third pass, in runs/), timed on the extraction of the routed
database in function mode. The sign-off command's own figures, which agree
with these (+37.3 ps of setup at SS, +1.96 ps of hold at FF), are in the
README.

Setup at SS
-----------

The worst setup path is the classifier's product stage, from a pair register
through about 1,030 ps of logic to a product register. It meets with 37.3 ps
to spare. The launch clock takes a leaf of tap 3_4 and the capture clock a
leaf of tap 1_2, whose tap buffer (clkbuf_h3_9, six loads) the balancing
pass sized down to BUFx4, the smallest on its ladder, to bring its sinks
toward the median arrival.

::

    Startpoint: u_classify.pair_t[30]_reg
                (rising edge-triggered flip-flop clocked by pix_clk)
    Endpoint: u_classify.product_high[143]_reg
              (rising edge-triggered flip-flop clocked by pix_clk)
    Path Group: pix_clk
    Path Type: max
    Corner: slow

    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
                              0.00    0.00   clock pix_clk (rise edge)
                              0.00    0.00   clock source latency
         1    4.45   27.21   10.58   10.58 ^ pix_clk (in)
         1   18.04   15.63   31.20   41.77 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
         4   35.49   36.68   66.72  108.50 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
         4   21.96   29.09   50.26  158.75 ^ clkbuf_h1_2/Y (BUFx16f_ASAP7_75t_L)
         4   15.26   23.66   34.39  193.15 ^ clkbuf_h2_9/Y (BUFx12f_ASAP7_75t_L)
        25   44.20   56.93   52.27  245.42 ^ clkbuf_h3_37/Y (BUFx12_ASAP7_75t_L)
        18   11.93   30.26   46.11  291.53 ^ clkbuf_leaf_3_4_176/Y (BUFx8_ASAP7_75t_L)
                     34.00    5.82  297.35 ^ u_classify.pair_t[30]_reg/CLK (SDFHx1_ASAP7_75t_R)
         2    1.88   45.69   99.09  396.43 v u_classify.pair_t[30]_reg/QN (SDFHx1_ASAP7_75t_R)
         5   11.37   26.54   32.96  429.40 v place18779/Y (BUFx6f_ASAP7_75t_L)
         4    3.31   12.28   40.31  469.70 v place18776/Y (BUFx6f_ASAP7_75t_L)
         2    1.16   14.28   30.07  499.77 v _084593_/Y (OA22x2_ASAP7_75t_L)
         3    1.70   26.93   48.45  548.22 v _084595_/Y (OR4x1_ASAP7_75t_L)
         3    1.81   20.27   28.39  576.61 v _084597_/Y (AND3x1_ASAP7_75t_L)
         3    1.93   18.03   36.47  613.08 v _084601_/Y (OA22x2_ASAP7_75t_L)
         2    1.44   21.92   37.90  650.98 v _084603_/Y (OR3x1_ASAP7_75t_L)
         3    1.88   11.77   26.09  677.07 v place15063/Y (BUFx3_ASAP7_75t_L)
         2    1.32   15.00   32.03  709.10 v _084641_/Y (MAJx2_ASAP7_75t_L)
         2    1.85   85.53   46.72  755.81 ^ _084688_/Y (A2O1A1O1Ixp25_ASAP7_75t_L)
         2    2.15   69.30   42.15  797.97 v _084743_/Y (A2O1A1O1Ixp25_ASAP7_75t_L)
         2    1.72   55.88   39.79  837.76 ^ _084897_/Y (OAI31xp67_ASAP7_75t_L)
         2    1.86   90.97   53.92  891.68 v _084919_/Y (NAND5xp2_ASAP7_75t_L)
         2    1.70   52.35   31.65  923.33 ^ _084959_/Y (AOI211x1_ASAP7_75t_L)
         2    1.88   59.24   39.29  962.62 v _084997_/Y (OAI211xp5_ASAP7_75t_L)
         2    1.61   76.95   47.28 1009.90 ^ _085033_/Y (A2O1A1O1Ixp25_ASAP7_75t_L)
         2    1.57   57.84   40.05 1049.95 v _085069_/Y (OAI211xp5_ASAP7_75t_L)
         3    2.73  115.22   65.73 1115.68 ^ _085123_/Y (A2O1A1O1Ixp25_ASAP7_75t_L)
         1    1.17   16.58   38.09 1153.77 ^ place12604/Y (BUFx2_ASAP7_75t_L)
         2    1.71   46.29   19.53 1173.30 v _085146_/Y (AOI31xp67_ASAP7_75t_L)
         2    1.52   51.05   32.14 1205.45 ^ _085288_/Y (O2A1O1Ixp5_ASAP7_75t_L)
         2    1.85   58.11   35.63 1241.08 v _085335_/Y (A2O1A1O1Ixp25_ASAP7_75t_L)
         2    1.39   51.55   31.89 1272.97 ^ _085354_/Y (O2A1O1Ixp5_ASAP7_75t_L)
         1    0.82   54.46   28.89 1301.86 v _085462_/Y (NAND4xp25_ASAP7_75t_L)
         1    0.58   28.28   23.32 1325.18 ^ _085467_/Y (NAND2xp5_ASAP7_75t_L)
                     28.28    0.04 1325.22 ^ u_classify.product_high[143]_reg/D (SDFHx1_ASAP7_75t_R)
                                   1325.22   data arrival time

                           1176.00 1176.00   clock pix_clk (rise edge)
                              0.00 1176.00   clock source latency
         1    3.88   24.89    8.35 1184.35 ^ pix_clk (in)
         1   17.47   15.50   27.58 1211.93 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
         4   33.04   34.63   58.49 1270.42 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
         4   22.16   28.86   43.13 1313.55 ^ clkbuf_h1_0/Y (BUFx16f_ASAP7_75t_L)
         4    7.75   15.08   27.70 1341.26 ^ clkbuf_h2_2/Y (BUFx12f_ASAP7_75t_L)
         6    3.73   19.65   30.29 1371.55 ^ clkbuf_h3_9/Y (BUFx4_ASAP7_75t_L)
        17   11.46   44.14   39.22 1410.76 ^ clkbuf_leaf_1_2_44/Y (BUFx4_ASAP7_75t_L)
                     44.27    1.39 1412.15 ^ u_classify.product_high[143]_reg/CLK (SDFHx1_ASAP7_75t_R)
                            -35.00 1377.15   clock uncertainty
                             14.08 1391.23   clock reconvergence pessimism
                            -28.71 1362.52   library setup time
                                   1362.52   data required time
    -----------------------------------------------------------------------------
                                   1362.52   data required time
                                   -1325.22   data arrival time
    -----------------------------------------------------------------------------
                                     37.30   slack (MET)

Hold at FF
----------

The worst hold path is a scan shift step between two template words, QN of
one flop straight into SI of the next. The capture word's gate clone
(ICGx5, tap 2_5) delivers its clock 45 ps after the launch's clone at the
same tap. It meets with 1.96 ps to spare. The global route stage left
every endpoint at 18.9 ps or more at FF on its estimate, so this path lost
at least 17 ps between that estimate and extraction.

::

    Startpoint: u_regs.g_template[10].u_word.q[23]_reg
                (rising edge-triggered flip-flop clocked by pix_clk)
    Endpoint: u_regs.g_template[11].u_word.q[23]_reg
              (rising edge-triggered flip-flop clocked by pix_clk)
    Path Group: pix_clk
    Path Type: min
    Corner: fast

      Delay    Time   Description
    ---------------------------------------------------------
       0.00    0.00   clock pix_clk (rise edge)
       0.00    0.00   clock source latency
       4.59    4.59 ^ pix_clk (in)
      15.45   20.04 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
      42.75   62.79 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
      29.90   92.69 ^ clkbuf_h1_2/Y (BUFx16f_ASAP7_75t_L)
      18.72  111.41 ^ clkbuf_h2_9/Y (BUFx12f_ASAP7_75t_L)
      20.98  132.40 ^ clkbuf_h3_38/Y (BUFx24_ASAP7_75t_L)
      25.75  158.15 ^ u_regs.g_template[10].u_word.u_gate_word.u_icg_tap2_5_134/GCLK (ICGx5_ASAP7_75t_L)
       2.47  160.62 ^ u_regs.g_template[10].u_word.q[23]_reg/CLK (SDFHx1_ASAP7_75t_R)
      41.64  202.26 v u_regs.g_template[10].u_word.q[23]_reg/QN (SDFHx1_ASAP7_75t_R)
       0.12  202.39 v u_regs.g_template[11].u_word.q[23]_reg/SI (SDFHx1_ASAP7_75t_R)
             202.39   data arrival time

       0.00    0.00   clock pix_clk (rise edge)
       0.00    0.00   clock source latency
       5.73    5.73 ^ pix_clk (in)
      17.35   23.08 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
      48.78   71.86 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
      34.79  106.65 ^ clkbuf_h1_2/Y (BUFx16f_ASAP7_75t_L)
      21.63  128.27 ^ clkbuf_h2_9/Y (BUFx12f_ASAP7_75t_L)
      24.66  152.94 ^ clkbuf_h3_38/Y (BUFx24_ASAP7_75t_L)
      48.57  201.50 ^ u_regs.g_template[11].u_word.u_gate_word.u_icg_tap2_5_135/GCLK (ICGx5_ASAP7_75t_L)
       3.98  205.48 ^ u_regs.g_template[11].u_word.q[23]_reg/CLK (SDFHx1_ASAP7_75t_R)
       8.00  213.48   clock uncertainty
     -20.54  192.94   clock reconvergence pessimism
       7.48  200.43   library hold time
             200.43   data required time
    ---------------------------------------------------------
             200.43   data required time
            -202.39   data arrival time
    ---------------------------------------------------------
               1.96   slack (MET)
