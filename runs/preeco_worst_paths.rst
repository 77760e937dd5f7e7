Worst paths of run preeco
=========================

Excerpts of sign-off's timing reports for run preeco (flow af633bb, RTL efd5c5b), the closure
rebuild's routed database before its ECO stage, with extracted parasitics at the slow corner.
Clock tree buffers between the pad and the register are left out. The full reports were in
``build/signoff/preeco/timing/MODE/CORNER/``.

Worst setup, capture mode, slow corner
--------------------------------------

In capture the SPI registers run on clk at 8.51 ns. The path goes from the SPI address register
through the register file's read decode, and three hold delay cells sit on it::

    Startpoint: u_core.u_spi_slave.address[0]$_DFFE_PN0P_
    Endpoint: u_core.u_reg_file.read_value[15]$_DFFE_PN0P_
                        0.0571    0.0047    3.3176 ^ u_core.u_spi_slave.address[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         6   56.6169    0.3677    0.5839    3.9014 ^ u_core.u_spi_slave.address[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         4   16.8279    0.2174    0.3191    4.2205 v _59223_/Y (sg13g2_nand2_1)
         7  102.8032    1.3151    1.1194    5.3399 ^ _59609_/Y (sg13g2_nor2_1)
         8  126.4865    0.8018    0.9338    6.2737 ^ place10279/X (sg13g2_buf_1)
         5  104.2716    0.6795    0.9293    7.2031 v _59611_/Y (sg13g2_inv_1)
         8   99.2586    0.5153    0.6681    7.8711 v place10110/X (sg13g2_buf_1)
         1   18.4836    0.3470    0.4244    8.2955 ^ _78388_/Y (sg13g2_nor2_1)
         1    5.6339    0.1195    0.2052    8.5007 v _78392_/Y (sg13g2_nor4_1)
         1    8.8896    0.1362    0.1253    8.6260 ^ _78402_/Y (sg13g2_nand4_1)
         1   11.4790    0.1047    0.6954    9.3213 ^ hold15488/X (sg13g2_dlygate4sd3_1)
         1    4.5522    0.1712    0.1414    9.4628 v _78416_/Y (sg13g2_a22oi_1)
         1    5.1358    0.0682    0.7128   10.1756 v hold15489/X (sg13g2_dlygate4sd3_1)
         1    3.1372    0.1145    0.1190   10.2946 ^ _78417_/Y (sg13g2_a22oi_1)
         1    4.7579    0.0661    0.6447   10.9393 ^ hold15490/X (sg13g2_dlygate4sd3_1)
                        0.0661    0.0003   10.9396 ^ u_core.u_reg_file.read_value[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           10.9396   data arrival time
                        0.0505    0.0016   11.4074 ^ u_core.u_reg_file.read_value[15]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   11.1574   clock uncertainty
                                  0.1222   11.2796   clock reconvergence pessimism
                                           10.9515   data required time
                                           10.9515   data required time
                                          -10.9396   data arrival time
                                            0.0119   slack (MET)

Worst hold, func mode, slow corner
----------------------------------

Panel A's reader register into its port register. The port register is clocked through the
panel clock divider and its test multiplexer, 1.27 ns after the reader register, and the data path
has two gates. The ECO stage's hold passes repair this path; that stage did not finish in run
base::

    Startpoint: u_core.g_panel[0].u_panel.u_reader.pix_data[2]$_DFFE_PN0P_
    Endpoint: u_core.g_port[0].u_port_out.port_data[2]$_DFF_PN0_
         7  290.1190    0.1249    0.2938    3.0921 ^ wire14458/X (sg13g2_buf_16)
                        0.0546    0.0017    3.3881 ^ u_core.g_panel[0].u_panel.u_reader.pix_data[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         3   18.3085    0.1207    0.3666    3.7547 v u_core.g_panel[0].u_panel.u_reader.pix_data[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         1    6.2808    0.0733    0.1005    3.8552 ^ _55874_/Y (sg13g2_nand2_1)
         1    4.0688    0.0393    0.0578    3.9130 v _55875_/Y (sg13g2_inv_1)
                        0.0393    0.0001    3.9131 v u_core.g_port[0].u_port_out.port_data[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            3.9131   data arrival time
                        0.0628    0.0020    3.5603 ^ u_core.g_port[0].u_port_out.pclk_state$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         3   20.2962    0.1533    0.4184    3.9787 ^ u_core.g_port[0].u_port_out.pclk_state$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1   10.9214    0.0979    0.2450    4.2237 ^ u_core.g_port[0].u_port_out.u_pclk_mux.u_mux/X (sg13g2_mux2_1)
                        0.0690    0.0053    4.6544 ^ u_core.g_port[0].u_port_out.port_data[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    4.7044   clock uncertainty
                                 -0.2575    4.4469   clock reconvergence pessimism
                                 -0.2241    4.2228   library hold time
                                            4.2228   data required time
                                            4.2228   data required time
                                           -3.9131   data arrival time
                                           -0.3097   slack (VIOLATED)
