Worst paths of run eco1
=======================

Excerpts of sign-off's timing reports for run eco1 (release 1.1, commit 81f8b9e, RTL efd5c5b with
``eco/rtl.patch``), with extracted parasitics, one mode and corner a session. Clock tree buffers
(``clkbuf_*``) are left out of the clock paths; their delays are in the running times. The full
reports were in ``build/signoff/eco1/timing/MODE/CORNER/``. The three worst paths are release
1.0's (``close3_worst_paths.rst``) and run through no added cell. The closest path through an
added cell is read_value[6]'s status term at +0.287 ns (``eco1.rst``, section Timing before and
after).

Worst setup, func mode, slow corner
-----------------------------------

An SRAM read of bank B into its read-data register, +0.0832 ns against +0.085 in release 1.0
(mbist mode gives the same path)::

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
         2  165.9772    0.0699    0.2497    0.7754 ^ wire14428/X (sg13g2_buf_16)
         1    5.8478    0.0390    0.3345    3.4564 ^ sram_clock_buffer_7/X (sg13g2_buf_8)
                        0.0520    0.0003    3.4567 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
         1   18.1020    0.0847    6.7624   10.2191 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.u_macro/A_DOUT[9] (RM_IHPSG13_1P_512x32_c2_bm_bist)
         1   52.4681    0.1759    0.2401   10.4592 ^ wire16517/X (sg13g2_buf_2)
         2   28.1453    0.0725    0.2473   10.7065 ^ wire16516/X (sg13g2_buf_4)
         1   57.4443    0.1126    0.2213   10.9278 ^ wire13047/X (sg13g2_buf_4)
                        0.1134    0.0080   10.9358 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.rdata[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           10.9358   data arrival time
    
                                  8.5100    8.5100   clock clk (rise edge)
                                  0.0000    8.5100   clock source latency
         2  194.7150    0.3215    0.2181    8.7281 ^ clk (in)
         1  108.4990    0.3150    0.2064    8.9345 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  165.9772    0.0698    0.2254    9.1599 ^ wire14428/X (sg13g2_buf_16)
                        0.0529    0.0030   11.4513 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.rdata[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   11.2013   clock uncertainty
                                  0.1616   11.3629   clock reconvergence pessimism
                                 -0.3439   11.0190   library setup time
                                           11.0190   data required time
    -------------------------------------------------------------------------------------
                                           11.0190   data required time
                                          -10.9358   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0832   slack (MET)

Worst setup, capture mode, slow corner
--------------------------------------

The tester's ``link_data[7]`` into the link receiver's falling-edge register, +0.0559 ns against
+0.0503 in release 1.0::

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
         2  165.3535    0.0651    0.2414    5.5114 v wire14428/X (sg13g2_buf_16)
         1    8.9125    0.0737    0.2217    6.7012 v u_core.u_link_clock_mux.u_mux/X (sg13g2_mux2_1)
         6   55.2464    0.1090    0.1199    7.0002 ^ link_fall_inverter_1/Y (sg13g2_inv_4)
                        0.1091    0.0033    7.0034 ^ u_core.u_link_rx.fall_data[7]$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500    6.7534   clock uncertainty
                                  0.0000    6.7534   clock reconvergence pessimism
                                 -0.3446    6.4088   library setup time
                                            6.4088   data required time
    -------------------------------------------------------------------------------------
                                            6.4088   data required time
                                           -6.3529   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0559   slack (MET)

Worst hold, fast corner
-----------------------

The MBIST read enable into a bank B SRAM, +0.0205 ns against +0.022 in release 1.0; func, mbist,
shift and capture give the same path within 1 ps. Shown from shift mode::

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
         2  136.3066    0.0231    0.0971    0.2593 ^ wire14428/X (sg13g2_buf_16)
         1   10.3895    0.0356    0.0914    0.7588 ^ u_core.u_mbist.u_gate.u_gate/GCLK (sg13g2_slgcp_1)
                        0.0207    0.0024    0.9613 ^ u_core.u_mbist.read_enable$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   14.0849    0.0417    0.1421    1.1034 v u_core.u_mbist.read_enable$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    6.8636    0.0330    0.2559    1.3593 v hold14514/X (sg13g2_dlygate4sd3_1)
         8  152.5312    0.2058    0.1296    1.4888 ^ _56027_/Y (sg13g2_nand2_2)
         2    9.9563    0.0528    0.1140    1.6028 v _57039_/Y (sg13g2_nand2_2)
                        0.0704    0.0010    1.6038 v u_core.g_panel[1].u_panel.u_bank.g_macro[0].u_wrap.u_macro/A_REN (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                            1.6038   data arrival time
    
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.1639    0.1213    0.1213 ^ clk (in)
         1   91.1243    0.1213    0.0785    0.1998 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  136.3066    0.0231    0.1074    0.3072 ^ wire14428/X (sg13g2_buf_16)
         1    5.2880    0.0148    0.0975    1.4529 ^ sram_clock_buffer_4/X (sg13g2_buf_8)
                        0.0198    0.0003    1.4532 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[0].u_wrap.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                  0.0500    1.5032   clock uncertainty
                                 -0.0479    1.4553   clock reconvergence pessimism
                                  0.1280    1.5834   library hold time
                                            1.5834   data required time
    -------------------------------------------------------------------------------------
                                            1.5834   data required time
                                           -1.6038   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0205   slack (MET)
