Worst paths of run base at flow 2f196c0
========================================

Excerpts of sign-off's timing reports from the whole run of ``make signoff``
on run base (flow 2f196c0, routed database after the ECO stage). The lines
of the clock-tree buffers between the clock root and the last buffer
(``clkbuf_N_M_...``) are left out; every other line is the tool's own.

Setup, capture mode, slow corner (the chip's worst setup slack)
---------------------------------------------------------------

Report ``timing/capture/slow_1p08V_125C/setup.rpt``::

    Startpoint: link_data[1] (input port clocked by clk)
    Endpoint: u_core.u_link_rx.fall_data[1]$_DFF_NN0_
              (rising edge-triggered flip-flop clocked by clk')
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock network delay (propagated)
                                  4.0000    4.0000 v input external delay
         2  232.7840    0.3080    0.2463    4.2463 v link_data[1] (in)
         2   58.4140    0.2655    0.8760    5.1223 v u_pad_w_link_data_1/p2c (sg13g2_IOPadIn)
         1   70.0481    0.3817    1.0287    6.1510 v hold15745/X (sg13g2_dlygate4sd3_1)
                        0.3823    0.0140    6.1650 v u_core.u_link_rx.fall_data[1]$_DFF_NN0_/D (sg13g2_sdfrbpq_1)
                                            6.1650   data arrival time
    
                                  4.2550    4.2550   clock clk' (rise edge)
                                  0.0000    4.2550   clock source latency
         2  196.9440    0.2636    0.1910    4.4460 v clk (in)
         1  111.7770    0.3635    0.8283    5.2744 v u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  144.8450    0.0666    0.2432    5.5176 v wire13910/X (sg13g2_buf_16)
         4  103.3164    0.0597    0.2403    6.4880 v clkbuf_leaf_11_core_clk/X (sg13g2_buf_16)
         1   16.4969    0.1119    0.2469    6.7349 v u_core.u_link_clock_mux.u_mux/X (sg13g2_mux2_1)
         5   20.8494    0.0508    0.0735    6.9787 ^ link_fall_inverter_0/Y (sg13g2_inv_4)
                        0.0509    0.0014    6.9800 ^ u_core.u_link_rx.fall_data[1]$_DFF_NN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500    6.7300   clock uncertainty
                                  0.0000    6.7300   clock reconvergence pessimism
                                 -0.4530    6.2770   library setup time
                                            6.2770   data required time
    -------------------------------------------------------------------------------------
                                            6.2770   data required time
                                           -6.1650   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1121   slack (MET)

Setup, func mode, slow corner
-----------------------------

Report ``timing/func/slow_1p08V_125C/setup.rpt``::

    Startpoint: u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.u_macro
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.rdata[20]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.3980    0.2974    0.2974 ^ clk (in)
         1  112.4036    0.3254    0.2333    0.5307 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  146.0982    0.0717    0.2524    0.7832 ^ wire13910/X (sg13g2_buf_16)
         1   18.2440    0.0340    0.2227    1.0058 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
         1    4.7872    0.0436    0.4420    3.4059 ^ sram_clock_buffer_7/X (sg13g2_buf_16)
                        0.0581    0.0001    3.4060 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
         1   50.7221    0.1851    6.8307   10.2367 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.u_macro/A_DOUT[20] (RM_IHPSG13_1P_512x32_c2_bm_bist)
         2   71.5939    0.1361    0.2798   10.5164 ^ wire15502/X (sg13g2_buf_4)
                        0.1371    0.0100   10.5264 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.rdata[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           10.5264   data arrival time
    
                                  8.5100    8.5100   clock clk (rise edge)
                                  0.0000    8.5100   clock source latency
         2  194.7150    0.3215    0.2181    8.7281 ^ clk (in)
         1  112.4036    0.3235    0.2109    8.9390 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  146.0982    0.0716    0.2279    9.1669 ^ wire13910/X (sg13g2_buf_16)
         1   18.2440    0.0340    0.2015    9.3684 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
         4   32.7245    0.0353    0.1193   11.2115 ^ clkbuf_leaf_408_core_clk_regs/X (sg13g2_buf_16)
                        0.0353    0.0006   11.2120 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.rdata[20]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.9620   clock uncertainty
                                  0.1581   11.1201   clock reconvergence pessimism
                                 -0.3554   10.7647   library setup time
                                           10.7647   data required time
    -------------------------------------------------------------------------------------
                                           10.7647   data required time
                                          -10.5264   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2383   slack (MET)

Hold, func mode, fast corner (the chip's worst hold slack)
----------------------------------------------------------

Report ``timing/func/fast_1p32V_m40C/hold.rpt``::

    Startpoint: u_core.g_panel[1].u_panel.u_writer.write_data[31]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.u_macro
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  196.2620    0.1356    0.0913    0.0913 ^ clk (in)
         1   94.1922    0.1237    0.0728    0.1640 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  126.5415    0.0237    0.0974    0.2615 ^ wire13910/X (sg13g2_buf_16)
         1   20.2096    0.0176    0.1198    0.3813 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
         8   56.4703    0.0200    0.0886    1.2396 ^ clkbuf_leaf_364_core_clk_regs/X (sg13g2_buf_16)
                        0.0276    0.0100    1.2496 ^ u_core.g_panel[1].u_panel.u_writer.write_data[31]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2    8.6328    0.0304    0.1344    1.3840 v u_core.g_panel[1].u_panel.u_writer.write_data[31]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1    4.4726    0.0285    0.2455    1.6295 v hold13865/X (sg13g2_dlygate4sd3_1)
         1    5.3474    0.0215    0.0242    1.6536 ^ _56565_/Y (sg13g2_inv_1)
         1    4.7145    0.0273    0.0382    1.6918 v _56566_/Y (sg13g2_o21ai_1)
         4   73.7791    0.0509    0.0667    1.7585 v place10318/X (sg13g2_buf_4)
         3   65.4325    0.0471    0.0957    1.8542 v place10317/X (sg13g2_buf_4)
                        0.0693    0.0110    1.8651 v u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.u_macro/A_DIN[31] (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                            1.8651   data arrival time
    
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.1639    0.1213    0.1213 ^ clk (in)
         1   94.1922    0.1242    0.0805    0.2018 ^ u_pad_w_clk/p2c (sg13g2_IOPadIn)
         2  126.5415    0.0237    0.1078    0.3096 ^ wire13910/X (sg13g2_buf_16)
         1   20.2096    0.0176    0.1325    0.4420 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
         1    4.6777    0.0240    0.2865    1.6027 ^ sram_clock_buffer_7/X (sg13g2_buf_16)
                        0.0320    0.0001    1.6028 ^ u_core.g_panel[1].u_panel.u_bank.g_macro[3].u_wrap.u_macro/A_CLK (RM_IHPSG13_1P_512x32_c2_bm_bist)
                                  0.0500    1.6528   clock uncertainty
                                 -0.1069    1.5459   clock reconvergence pessimism
                                  0.2831    1.8290   library hold time
                                            1.8290   data required time
    -------------------------------------------------------------------------------------
                                            1.8290   data required time
                                           -1.8651   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0361   slack (MET)

