Worst paths of run close2
=========================

Excerpts of sign-off's timing reports for run close2 (flow d520901, RTL efd5c5b), with extracted
parasitics. Clock tree buffers between the pad and the register are left out. The full reports were
in ``build/signoff/full/timing/MODE/CORNER/``.

Worst setup, capture mode, slow corner
--------------------------------------

The tester drives ``link_data`` 2.0 to 4.0 ns after the ``clk`` edge, and the link receiver's
falling-edge register samples it half a period later. Here the pad feeds a fanout buffer of the
route stage and a hold delay cell. Run close's worst path, on ``link_data[3]``, had in addition the
ECO's sg13g2_buf_1 behind six antenna diodes and -0.577 ns, and that buffer is gone::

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
         3   57.0468    0.2637    0.8738    5.1200 v u_pad_w_link_data_7/p2c (sg13g2_IOPadIn)
         8   54.5405    0.2871    0.3800    5.5000 v fanout16832/X (sg13g2_buf_1)
         1   17.9787    0.1371    0.8502    6.3502 v hold14856/X (sg13g2_dlygate4sd3_1)
                        0.1372    0.0021    6.3522 v u_core.u_link_rx.fall_data[7]$_DFF_NN0_/D (sg13g2_sdfrbpq_1)
                                            6.3522   data arrival time
                                  4.2550    4.2550   clock clk' (rise edge)
                                  0.0000    4.2550   clock source latency
         2  196.9440    0.2636    0.1910    4.4460 v clk (in)
         1  107.6300    0.3568    0.8237    5.2697 v u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  160.3761    0.0631    0.2387    5.5084 v wire14428/X (sg13g2_buf_16)
         1    8.9070    0.0737    0.2225    6.7035 v u_core.u_link_clock_mux.u_mux/X (sg13g2_mux2_1)
         6   54.6750    0.1079    0.1190    7.0012 ^ link_fall_inverter_1/Y (sg13g2_inv_4)
                        0.1081    0.0032    7.0045 ^ u_core.u_link_rx.fall_data[7]$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500    6.7545   clock uncertainty
                                  0.0000    6.7545   clock reconvergence pessimism
                                 -0.3515    6.4030   library setup time
                                            6.4030   data required time
    -------------------------------------------------------------------------------------
                                            6.4030   data required time
                                           -6.3522   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0508   slack (MET)

Worst hold, func mode, fast corner
----------------------------------

The MBIST read enable into an SRAM of bank B, both on ``clk``, at +0.0345 ns. Shift mode's worst
hold at the fast corner is the same to within 0.00001 ns (+0.034524 ns)::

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
         1   90.9338    0.1206    0.0709    0.1622 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  132.3957    0.0221    0.0960    0.2582 ^ wire14428/X (sg13g2_buf_16)
         1   10.3523    0.0356    0.0930    0.7610 ^ u_core.u_mbist.u_gate.u_gate/GCLK (sg13g2_slgcp_1)
                        0.0204    0.0024    0.9620 ^ u_core.u_mbist.read_enable$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   14.2491    0.0420    0.1424    1.1044 v u_core.u_mbist.read_enable$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    6.6911    0.0327    0.2556    1.3600 v hold14514/X (sg13g2_dlygate4sd3_1)
         6  152.0964    0.2053    0.1303    1.4904 ^ _56027_/Y (sg13g2_nand2_2)
         2    9.7527    0.0522    0.1113    1.6016 v _57039_/Y (sg13g2_nand2_2)
                        0.0696    0.0008    1.6025 v u_core.g_panel[1].u_panel.u_bank.g_macro[0].u_wrap.u_macro/A_REN (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                            1.6025   data arrival time
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.1639    0.1213    0.1213 ^ clk (in)
         1   90.9338    0.1211    0.0785    0.1998 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  132.3957    0.0221    0.1062    0.3060 ^ wire14428/X (sg13g2_buf_16)
         1    5.3066    0.0141    0.0827    1.4376 ^ sram_clock_buffer_4/X (sg13g2_buf_8)
                        0.0188    0.0003    1.4379 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[0].u_wrap.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                  0.0500    1.4879   clock uncertainty
                                 -0.0478    1.4401   clock reconvergence pessimism
                                  0.1278    1.5679   library hold time
                                            1.5679   data required time
    -------------------------------------------------------------------------------------
                                            1.5679   data required time
                                           -1.6025   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0345   slack (MET)
