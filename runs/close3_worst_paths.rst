Worst paths of run close3
=========================

Excerpts of sign-off's timing reports for run close3 (flow d1c5ef6, RTL efd5c5b), with extracted
parasitics, one mode and corner a session. Clock tree buffers (``clkbuf_*``) are left out of the
clock paths; their delays are in the running times. The full reports were in
``build/signoff/full/timing/MODE/CORNER/``.

Worst setup, capture mode, slow corner
--------------------------------------

The tester drives ``link_data`` 2.0 to 4.0 ns after the ``clk`` edge, and the link receiver's
falling-edge register samples it half a capture period later. The path is run close2's, on the
same route-stage fanout buffer and hold delay cell, at +0.0503 ns against +0.0508::

    Startpoint: link_data[7] (input port clocked by clk)
    Endpoint: u_core.u_link_rx.fall_data[7]$_DFF_NN0_
              (rising edge-triggered flip-flop clocked by clk')
    Path Group: clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock network delay (propagated)
                                  4.0000    4.0000 v input external delay
         2  232.7840    0.3080    0.2463    4.2463 v link_data[7] (in)
         3   54.0827    0.2580    0.8698    5.1161 v u_pad_w_link_data_7/p2c (sg13g2_IOPadIn)
         8   58.5900    0.3076    0.3935    5.5095 v fanout16832/X (sg13g2_buf_1)
         1   14.6187    0.1176    0.8417    6.3513 v hold14856/X (sg13g2_dlygate4sd3_1)
                        0.1178    0.0016    6.3529 v u_core.u_link_rx.fall_data[7]$_DFF_NN0_/D (sg13g2_sdfrbpq_1)
                                            6.3529   data arrival time
                                  4.2550    4.2550   clock clk' (rise edge)
                                  0.0000    4.2550   clock source latency
         2  196.9440    0.2636    0.1910    4.4460 v clk (in)
         1  107.8724    0.3573    0.8239    5.2699 v u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  161.6852    0.0650    0.2413    5.5112 v wire14428/X (sg13g2_buf_16)
         1    8.9125    0.0737    0.2217    6.6957 v u_core.u_link_clock_mux.u_mux/X (sg13g2_mux2_1)
         6   55.2464    0.1090    0.1199    6.9946 ^ link_fall_inverter_1/Y (sg13g2_inv_4)
                        0.1091    0.0033    6.9979 ^ u_core.u_link_rx.fall_data[7]$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500    6.7479   clock uncertainty
                                  0.0000    6.7479   clock reconvergence pessimism
                                 -0.3446    6.4032   library setup time
                                            6.4032   data required time
    -------------------------------------------------------------------------------------
                                            6.4032   data required time
                                           -6.3529   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0503   slack (MET)

Worst setup, func mode, slow corner
-----------------------------------

An SRAM read of bank B into its read data register; mbist mode has the same path and slack::

    Startpoint: u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.u_macro
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.rdata[9]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.3980    0.2974    0.2974 ^ clk (in)
         1  108.4990    0.3168    0.2282    0.5257 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  162.3089    0.0696    0.2496    0.7753 ^ wire14428/X (sg13g2_buf_16)
         1    5.8478    0.0390    0.3345    3.4453 ^ sram_clock_buffer_7/X (sg13g2_buf_8)
                        0.0520    0.0003    3.4456 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
         1   18.1020    0.0847    6.7624   10.2080 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.u_macro/A_DOUT[9] (RM_IHPSG13_1P_512x32_c2_bm_bist)
         1   52.4681    0.1759    0.2401   10.4481 ^ wire16517/X (sg13g2_buf_2)
         2   28.1453    0.0725    0.2473   10.6954 ^ wire16516/X (sg13g2_buf_4)
         1   57.4443    0.1126    0.2213   10.9167 ^ wire13047/X (sg13g2_buf_4)
                        0.1134    0.0080   10.9247 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.rdata[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           10.9247   data arrival time
                                  8.5100    8.5100   clock clk (rise edge)
                                  0.0000    8.5100   clock source latency
         2  194.7150    0.3215    0.2181    8.7281 ^ clk (in)
         1  108.4990    0.3150    0.2064    8.9345 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  162.3089    0.0695    0.2254    9.1598 ^ wire14428/X (sg13g2_buf_16)
                        0.0529    0.0030   11.4431 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.rdata[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   11.1931   clock uncertainty
                                  0.1609   11.3539   clock reconvergence pessimism
                                 -0.3439   11.0101   library setup time
                                           11.0101   data required time
    -------------------------------------------------------------------------------------
                                           11.0101   data required time
                                          -10.9247   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0853   slack (MET)

Worst hold, func mode, fast corner
----------------------------------

The MBIST read enable into an SRAM of bank B, both on ``clk``, at +0.0220 ns, as in run close2
(+0.0345 ns there). Shift, capture and mbist mode have the same path at the fast corner within
0.00001 ns::

    Startpoint: u_core.u_mbist.read_enable$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.g_panel[1].u_panel.u_bank.g_macro[0].u_wrap.u_macro
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  196.2620    0.1356    0.0913    0.0913 ^ clk (in)
         1   91.1243    0.1208    0.0710    0.1622 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  133.4243    0.0230    0.0971    0.2593 ^ wire14428/X (sg13g2_buf_16)
         1   10.3895    0.0356    0.0914    0.7562 ^ u_core.u_mbist.u_gate.u_gate/GCLK (sg13g2_slgcp_1)
                        0.0209    0.0025    0.9583 ^ u_core.u_mbist.read_enable$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   14.1756    0.0419    0.1423    1.1006 v u_core.u_mbist.read_enable$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    6.8636    0.0330    0.2560    1.3566 v hold14514/X (sg13g2_dlygate4sd3_1)
         8  152.5312    0.2058    0.1296    1.4862 ^ _56027_/Y (sg13g2_nand2_2)
         2    9.9563    0.0528    0.1140    1.6001 v _57039_/Y (sg13g2_nand2_2)
                        0.0704    0.0010    1.6012 v u_core.g_panel[1].u_panel.u_bank.g_macro[0].u_wrap.u_macro/A_REN (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                            1.6012   data arrival time
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.1639    0.1213    0.1213 ^ clk (in)
         1   91.1243    0.1213    0.0785    0.1998 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  133.4243    0.0231    0.1074    0.3072 ^ wire14428/X (sg13g2_buf_16)
         1    5.2880    0.0148    0.0975    1.4486 ^ sram_clock_buffer_4/X (sg13g2_buf_8)
                        0.0198    0.0003    1.4490 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[0].u_wrap.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                  0.0500    1.4990   clock uncertainty
                                 -0.0479    1.4511   clock reconvergence pessimism
                                  0.1280    1.5791   library hold time
                                            1.5791   data required time
    -------------------------------------------------------------------------------------
                                            1.5791   data required time
                                           -1.6012   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0220   slack (MET)
