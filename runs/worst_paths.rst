Worst paths of the final layout
===============================

Excerpts from the final stage's reports (flow/final.tcl, reports
6_final_setup_slow.rpt and 6_final_hold_fast.rpt) on the layout of commit
980d5cd, timed on the extraction of the routed database in function mode.
The sign-off command's own figures are in the README.

Setup at SS
-----------

The worst setup path is the classifier's product stage, from a pair register
through about 1,000 ps of logic. It meets with 44 ps to spare.

::

    Startpoint: u_hist.g_set[0].g_bank[2].u_bank.u_ram
                (rising edge-triggered flip-flop clocked by pix_clk)
    Endpoint: u_hist.g_set[0].g_bank[2].u_bank.u_ram
              (rising edge-triggered flip-flop clocked by pix_clk)
    Path Group: pix_clk
    Path Type: max
    Corner: slow
    
    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
                              0.00    0.00   clock pix_clk (rise edge)
                              0.00    0.00   clock source latency
         1    4.44   27.21   10.58   10.58 ^ pix_clk (in)
         1   17.99   15.52   31.18   41.75 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
         4   35.39   36.69   67.43  109.18 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
         4   24.06   29.97   49.99  159.17 ^ clkbuf_h1_0/Y (BUFx16f_ASAP7_75t_L)
         3    8.58   16.35   32.52  191.69 ^ clkbuf_h2_0/Y (BUFx12f_ASAP7_75t_L)
         5    8.36   33.43   41.54  233.23 ^ clkbuf_h3_3/Y (BUFx4_ASAP7_75t_L)
         1   25.70   72.11   57.00  290.23 ^ clkbuf_leaf_1_1_31/Y (BUFx5_ASAP7_75t_L)
                     55.21    6.09  296.32 ^ u_hist.g_set[0].g_bank[2].u_bank.u_ram/clk (fakeram7_256x32)
         2    1.46    7.44  239.80  536.12 ^ u_hist.g_set[0].g_bank[2].u_bank.u_ram/rd_out[0] (fakeram7_256x32)
         2    1.63   40.43   23.63  559.75 v _090307_/Y (NAND2xp5_ASAP7_75t_R)
         2    1.73   68.93   36.78  596.53 ^ _090309_/Y (MAJIxp5_ASAP7_75t_L)
         2    1.73   44.62   30.93  627.45 v _090311_/Y (MAJIxp5_ASAP7_75t_L)
         2    1.61   53.22   36.24  663.69 ^ _090312_/Y (MAJIxp5_ASAP7_75t_L)
         2    1.80   42.04   29.43  693.13 v _090313_/Y (MAJIxp5_ASAP7_75t_L)
         2    1.33   62.25   32.90  726.02 ^ _090315_/Y (MAJIxp5_ASAP7_75t_L)
         2    4.09   81.12   52.36  778.39 v _090317_/Y (MAJIxp5_ASAP7_75t_L)
         2    1.59   69.73   42.62  821.01 ^ _090319_/Y (MAJIxp5_ASAP7_75t_L)
         2    2.02   75.08   35.73  856.74 v _090320_/Y (AOI221x1_ASAP7_75t_L)
         2    1.09   69.99   39.49  896.23 ^ _090332_/Y (AOI211xp5_ASAP7_75t_L)
         2    3.27   27.62   40.46  936.69 ^ _090333_/Y (AND2x2_ASAP7_75t_L)
         2    1.23   26.96   46.01  982.70 ^ _090334_/Y (AND3x1_ASAP7_75t_R)
         2    1.65   33.06   48.39 1031.08 ^ _090335_/Y (AND3x1_ASAP7_75t_R)
         2    4.30   61.77   67.29 1098.37 ^ _090336_/Y (AND5x1_ASAP7_75t_L)
         2    2.50   40.96   60.14 1158.51 ^ _090337_/Y (AND5x1_ASAP7_75t_L)
         3    2.18   36.00   26.95 1185.47 v _090338_/Y (NAND4xp75_ASAP7_75t_L)
         3    5.15   36.34   56.94 1242.40 v _090339_/Y (OR3x2_ASAP7_75t_L)
         1    0.63   44.78   28.74 1271.14 ^ _090347_/Y (AOI21xp5_ASAP7_75t_R)
         1    0.69   67.00   29.59 1300.73 v _090348_/Y (O2A1O1Ixp5_ASAP7_75t_R)
         1    5.29   23.39   42.06 1342.79 v place12030/Y (BUFx3_ASAP7_75t_L)
                     17.57    0.57 1343.35 v u_hist.g_set[0].g_bank[2].u_bank.u_ram/wd_in[29] (fakeram7_256x32)
                                   1343.35   data arrival time
    
                           1176.00 1176.00   clock pix_clk (rise edge)
                              0.00 1176.00   clock source latency
         1    3.88   24.89    8.34 1184.34 ^ pix_clk (in)
         1   17.42   15.38   27.56 1211.91 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
         4   32.95   34.63   59.13 1271.04 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
         4   21.94   28.76   43.03 1314.07 ^ clkbuf_h1_0/Y (BUFx16f_ASAP7_75t_L)
         3    8.11   15.68   28.19 1342.26 ^ clkbuf_h2_0/Y (BUFx12f_ASAP7_75t_L)
         5    6.57   28.02   34.91 1377.17 ^ clkbuf_h3_3/Y (BUFx4_ASAP7_75t_L)
         1   25.70   71.96   49.99 1427.15 ^ clkbuf_leaf_1_1_31/Y (BUFx5_ASAP7_75t_L)
                     55.10    5.51 1432.66 ^ u_hist.g_set[0].g_bank[2].u_bank.u_ram/clk (fakeram7_256x32)
                            -35.00 1397.66   clock uncertainty
                             39.66 1437.32   clock reconvergence pessimism
                            -50.00 1387.32   library setup time
                                   1387.32   data required time
    -----------------------------------------------------------------------------
                                   1387.32   data required time
                                   -1343.35   data arrival time
    -----------------------------------------------------------------------------
                                     43.97   slack (MET)

Hold at FF
----------

The worst hold path misses by 0.33 ps. The launch flop and the capture flop
sit behind clones of two different clock gates, and the capture clone drives
a heavier load, so its clock arrives 49 ps later (32 ps once the common path pessimism is removed), with one RVT inverter
between the flops. RVT is the slowest Vt in the flow, so no same-footprint swap
can slow the inverter, and the routed-database ECO cannot add a delay cell
(see the run record of the second pass).

::

    Startpoint: u_regs.g_template[11].u_word.q[22]_reg
                (rising edge-triggered flip-flop clocked by pix_clk)
    Endpoint: cfg[493]_reg (rising edge-triggered flip-flop clocked by pix_clk)
    Path Group: pix_clk
    Path Type: min
    Corner: fast
    
      Delay    Time   Description
    ---------------------------------------------------------
       0.00    0.00   clock pix_clk (rise edge)
       0.00    0.00   clock source latency
       4.59    4.59 ^ pix_clk (in)
      15.45   20.04 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
      43.29   63.33 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
      29.86   93.19 ^ clkbuf_h1_2/Y (BUFx16f_ASAP7_75t_L)
      18.79  111.98 ^ clkbuf_h2_9/Y (BUFx12f_ASAP7_75t_L)
      21.96  133.94 ^ clkbuf_h3_38/Y (BUFx24_ASAP7_75t_L)
      23.29  157.23 ^ u_regs.g_template[11].u_word.u_gate_word.u_icg_tap2_5_121/GCLK (ICGx5_ASAP7_75t_L)
       3.05  160.28 ^ u_regs.g_template[11].u_word.q[22]_reg/CLK (SDFHx1_ASAP7_75t_R)
      42.21  202.49 ^ u_regs.g_template[11].u_word.q[22]_reg/QN (SDFHx1_ASAP7_75t_R)
       6.65  209.15 v _056856_/Y (INVx1_ASAP7_75t_R)
       0.03  209.18 v cfg[493]_reg/D (SDFHx1_ASAP7_75t_R)
             209.18   data arrival time
    
       0.00    0.00   clock pix_clk (rise edge)
       0.00    0.00   clock source latency
       5.72    5.72 ^ pix_clk (in)
      17.35   23.07 ^ clkbuf_port_pix_clk/Y (BUFx24_ASAP7_75t_L)
      49.37   72.44 ^ clkbuf_h0/Y (BUFx24_ASAP7_75t_L)
      34.74  107.18 ^ clkbuf_h1_2/Y (BUFx16f_ASAP7_75t_L)
      21.72  128.90 ^ clkbuf_h2_9/Y (BUFx12f_ASAP7_75t_L)
      26.07  154.98 ^ clkbuf_h3_39/Y (BUFx24_ASAP7_75t_L)
      40.99  195.96 ^ u_regs.u_gate_commit.u_icg_tap3_5_200/GCLK (ICGx5_ASAP7_75t_L)
      13.37  209.34 ^ cfg[493]_reg/CLK (SDFHx1_ASAP7_75t_R)
       8.00  217.34   clock uncertainty
     -16.93  200.41   clock reconvergence pessimism
       9.10  209.51   library hold time
             209.51   data required time
    ---------------------------------------------------------
             209.51   data required time
            -209.18   data arrival time
    ---------------------------------------------------------
              -0.33   slack (VIOLATED)
