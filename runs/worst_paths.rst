Worst paths of the final layout
===============================

Excerpts from the final stage's reports (flow/final.tcl, reports
6_final_setup_slow.rpt and 6_final_hold_fast.rpt) of release 1.2, the clean
run of commit acf15a2, timed on the extraction of the routed database in
function mode. The sign-off command's own figures, which agree with these
(+32.7 ps of setup at SS, +14.55 ps of hold at FF), are in the README. The
paths of release 1.1 (commit 452e9bf) were +37.3 and +1.96 ps.

Setup at SS
-----------

The worst setup path is still the classifier's product stage, from a pair
register through about 1,030 ps of logic to a product register. It meets
with 32.7 ps to spare. The launch clock takes a leaf buffer of tap 3_4 and
the capture clock one of tap 1_2, whose tap buffer (clkbuf_h3_9, five
loads) the balancing pass sized down to BUFx4, the smallest on its ladder.
The capture clock arrives 68.5 ps earlier than the launch clock in this
late against early reading, of which CRPR gives back 14.5 ps.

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
         1    4.45   27.22   10.58   10.58 ^ pix_clk (in)
         1   20.30   16.03   31.30   41.88 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
         4   35.86   37.35   70.71  112.60 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
         4   21.79   28.97   50.54  163.14 ^ clkbuf_h1_2/Y (BUFx16f_ASAP7_75t_L)
        13   33.35   44.60   40.96  204.10 ^ clkbuf_h2_9/Y (BUFx12f_ASAP7_75t_L)
         8   13.42   48.09   60.67  264.77 ^ clkbuf_h3_37/Y (BUFx4_ASAP7_75t_L)
        18   11.46   30.77   34.41  299.19 ^ clkbuf_leaf_3_4_163/Y (BUFx6f_ASAP7_75t_L)
                     32.55    4.16  303.35 ^ u_classify.pair_t[30]_reg/CLK (SDFHx1_ASAP7_75t_R)
         2    1.85   45.27   98.25  401.60 v u_classify.pair_t[30]_reg/QN (SDFHx1_ASAP7_75t_R)
         5   10.69   26.64   32.85  434.46 v place18779/Y (BUFx6f_ASAP7_75t_L)
         4    3.26   12.08   38.63  473.09 v place18776/Y (BUFx6f_ASAP7_75t_L)
         2    1.14   14.20   30.02  503.11 v _084593_/Y (OA22x2_ASAP7_75t_L)
         3    1.73   27.23   48.61  551.72 v _084595_/Y (OR4x1_ASAP7_75t_L)
         3    1.82   20.42   28.49  580.21 v _084597_/Y (AND3x1_ASAP7_75t_L)
         3    1.92   18.00   36.56  616.77 v _084601_/Y (OA22x2_ASAP7_75t_L)
         2    1.42   21.77   37.79  654.56 v _084603_/Y (OR3x1_ASAP7_75t_L)
         3    1.88   11.77   26.04  680.60 v place15063/Y (BUFx3_ASAP7_75t_L)
         2    1.47   15.68   32.52  713.11 v _084641_/Y (MAJx2_ASAP7_75t_L)
         2    1.83   84.46   46.54  759.65 ^ _084688_/Y (A2O1A1O1Ixp25_ASAP7_75t_L)
         2    2.17   69.60   42.42  802.08 v _084743_/Y (A2O1A1O1Ixp25_ASAP7_75t_L)
         2    1.77   56.77   40.33  842.40 ^ _084897_/Y (OAI31xp67_ASAP7_75t_L)
         2    1.89   92.03   54.58  896.98 v _084919_/Y (NAND5xp2_ASAP7_75t_L)
         2    1.78   53.66   32.36  929.34 ^ _084959_/Y (AOI211x1_ASAP7_75t_L)
         2    1.84   58.70   39.11  968.45 v _084997_/Y (OAI211xp5_ASAP7_75t_L)
         2    1.59   76.39   46.94 1015.39 ^ _085033_/Y (A2O1A1O1Ixp25_ASAP7_75t_L)
         2    1.57   57.68   39.93 1055.32 v _085069_/Y (OAI211xp5_ASAP7_75t_L)
         3    2.71  114.64   65.43 1120.75 ^ _085123_/Y (A2O1A1O1Ixp25_ASAP7_75t_L)
         1    1.17   16.57   38.12 1158.87 ^ place12604/Y (BUFx2_ASAP7_75t_L)
         2    1.70   46.16   19.48 1178.35 v _085146_/Y (AOI31xp67_ASAP7_75t_L)
         2    1.54   51.53   32.36 1210.72 ^ _085288_/Y (O2A1O1Ixp5_ASAP7_75t_L)
         2    1.86   58.46   35.84 1246.55 v _085335_/Y (A2O1A1O1Ixp25_ASAP7_75t_L)
         2    1.37   51.25   31.64 1278.19 ^ _085354_/Y (O2A1O1Ixp5_ASAP7_75t_L)
         1    0.75   52.57   27.86 1306.05 v _085462_/Y (NAND4xp25_ASAP7_75t_L)
         1    0.57   27.71   22.85 1328.90 ^ _085467_/Y (NAND2xp5_ASAP7_75t_L)
                     27.71    0.04 1328.94 ^ u_classify.product_high[143]_reg/D (SDFHx1_ASAP7_75t_R)
                                   1328.94   data arrival time

                           1176.00 1176.00   clock pix_clk (rise edge)
                              0.00 1176.00   clock source latency
         1    3.88   24.90    8.35 1184.35 ^ pix_clk (in)
         1   19.73   15.93   27.67 1212.02 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
         4   33.41   35.37   62.12 1274.14 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
         4   22.07   28.89   43.42 1317.56 ^ clkbuf_h1_0/Y (BUFx16f_ASAP7_75t_L)
         4    7.81   15.15   27.74 1345.30 ^ clkbuf_h2_2/Y (BUFx12f_ASAP7_75t_L)
         5    2.15   15.17   27.90 1373.20 ^ clkbuf_h3_9/Y (BUFx4_ASAP7_75t_L)
        17   10.87   43.10   37.02 1410.23 ^ clkbuf_leaf_1_2_43/Y (BUFx4_ASAP7_75t_L)
                     43.13    0.63 1410.86 ^ u_classify.product_high[143]_reg/CLK (SDFHx1_ASAP7_75t_R)
                            -35.00 1375.86   clock uncertainty
                             14.46 1390.32   clock reconvergence pessimism
                            -28.69 1361.63   library setup time
                                   1361.63   data required time
    -----------------------------------------------------------------------------
                                   1361.63   data required time
                                   -1328.94   data arrival time
    -----------------------------------------------------------------------------
                                     32.69   slack (MET)

Hold at FF
----------

The worst hold path is a scan shift step between two template words, QN of
one flop straight into SI of the next, as in release 1.1. Both gate clones
sit at tap 3_5, now on two of its four tap buffers (clkbuf_h3_39_3 and
clkbuf_h3_39_2, both BUFx24). The capture clock arrives 32.1 ps after the
launch clock in this early against late reading. CRPR gives back 17.7 ps,
the spread above the common point (clkbuf_h2_9). Below it the capture
branch is 14.4 ps slower: about 5 ps is the derate spread on those 50 to 60
ps, and the rest is the two tap buffers and clones themselves. It meets
with 14.55 ps to spare.

::

    Startpoint: u_regs.g_template[10].u_word.q[10]_reg
                (rising edge-triggered flip-flop clocked by pix_clk)
    Endpoint: u_regs.g_template[7].u_word.q[10]_reg
              (rising edge-triggered flip-flop clocked by pix_clk)
    Path Group: pix_clk
    Path Type: min
    Corner: fast

      Delay    Time   Description
    ---------------------------------------------------------
       0.00    0.00   clock pix_clk (rise edge)
       0.00    0.00   clock source latency
       4.59    4.59 ^ pix_clk (in)
      15.48   20.07 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
      45.56   65.63 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
      30.09   95.72 ^ clkbuf_h1_2/Y (BUFx16f_ASAP7_75t_L)
      20.67  116.39 ^ clkbuf_h2_9/Y (BUFx12f_ASAP7_75t_L)
      26.15  142.53 ^ clkbuf_h3_39_3/Y (BUFx24_ASAP7_75t_L)
      19.53  162.06 ^ u_regs.g_template[10].u_word.u_gate_word.u_icg_tap3_5_210/GCLK (ICGx5_ASAP7_75t_L)
       3.19  165.25 ^ u_regs.g_template[10].u_word.q[10]_reg/CLK (SDFHx1_ASAP7_75t_R)
      43.99  209.25 v u_regs.g_template[10].u_word.q[10]_reg/QN (SDFHx1_ASAP7_75t_R)
       0.14  209.39 v u_regs.g_template[7].u_word.q[10]_reg/SI (SDFHx1_ASAP7_75t_R)
             209.39   data arrival time

       0.00    0.00   clock pix_clk (rise edge)
       0.00    0.00   clock source latency
       5.73    5.73 ^ pix_clk (in)
      17.38   23.11 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
      51.88   74.98 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
      35.01  109.99 ^ clkbuf_h1_2/Y (BUFx16f_ASAP7_75t_L)
      24.09  134.08 ^ clkbuf_h2_9/Y (BUFx12f_ASAP7_75t_L)
      31.70  165.79 ^ clkbuf_h3_39_2/Y (BUFx24_ASAP7_75t_L)
      28.57  194.35 ^ u_regs.g_template[7].u_word.u_gate_word.u_icg_tap3_5_205/GCLK (ICGx5_ASAP7_75t_L)
       2.99  197.35 ^ u_regs.g_template[7].u_word.q[10]_reg/CLK (SDFHx1_ASAP7_75t_R)
       8.00  205.35   clock uncertainty
     -17.70  187.65   clock reconvergence pessimism
       7.19  194.84   library hold time
             194.84   data required time
    ---------------------------------------------------------
             194.84   data required time
            -209.39   data arrival time
    ---------------------------------------------------------
              14.55   slack (MET)
