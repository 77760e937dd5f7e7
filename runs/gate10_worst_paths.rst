========================
Run gate10, worst paths
========================

Excerpts from run gate10's sign-off reports (``build/signoff/full/timing/MODE/CORNER``), made by
``python3 scripts/worst_paths.py REPORT --count 1`` for each report below, with clock-tree lines
left out: the worst func setup path at the slow corner (capture's is the same path), the worst
shift hold path at the slow corner, and the worst func hold path at the fast corner.

::

    build/signoff/full/timing/func/slow_1p08V_125C/setup.rpt
      group clk, slack -0.2568 ns
      from u_core.g_panel[0].u_panel.u_writer.words_left[0]$_DFFE_PN0P_
      to   u_core.g_panel[0].u_panel.u_reader.words_to_fetch[9]$_DFFE_PN0P_
                          0.0653    0.0086    4.1295 ^ u_core.g_panel[0].u_panel.u_writer.words_left[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
           4   20.2234    0.1309    0.4210    4.5505 v u_core.g_panel[0].u_panel.u_writer.words_left[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
           3   12.6832    0.1896    0.2253    4.7758 ^ _52102_/Y (sg13g2_nor2_1)
           2    6.6754    0.1058    0.1525    4.9283 v _52106_/Y (sg13g2_nand2_1)
           3   10.9706    0.1839    0.1882    5.1165 ^ _52107_/Y (sg13g2_nor2_1)
           2    8.0718    0.1164    0.1630    5.2795 v _52111_/Y (sg13g2_nand2_1)
           3   12.9698    0.1964    0.2125    5.4920 ^ _52112_/Y (sg13g2_nor2_1)
           2    6.4047    0.1049    0.1520    5.6440 v _52116_/Y (sg13g2_nand2_1)
           3   12.5260    0.1893    0.2037    5.8477 ^ _52117_/Y (sg13g2_nor2_1)
           2    6.3496    0.1032    0.1493    5.9970 v _52121_/Y (sg13g2_nand2_1)
           2    6.1704    0.1141    0.1388    6.1358 ^ _52122_/Y (sg13g2_nor2_1)
           1    3.2292    0.0582    0.6358    6.7716 ^ hold17430/X (sg13g2_dlygate4sd3_1)
           1    4.9355    0.0780    0.1275    6.8990 ^ _52124_/Y (sg13g2_nand3b_1)
           2   23.7500    0.0623    0.1806    7.0796 ^ slew_buffer_0/X (sg13g2_buf_4)
           1   20.5558    0.1620    0.7078    7.7874 ^ hold17431/X (sg13g2_dlygate4sd3_1)
           2   10.2196    0.0858    0.1305    7.9180 v _52126_/Y (sg13g2_inv_1)
           1    3.4630    0.0484    0.0731    7.9911 ^ _52133_/Y (sg13g2_nand2_1)
           2    6.9175    0.0778    0.6182    8.6093 ^ hold15539/X (sg13g2_dlygate4sd3_1)
           2    5.7898    0.0599    0.0778    8.6871 v _52134_/Y (sg13g2_nor2_1)
           1    4.8391    0.2085    0.2265    8.9136 ^ _52140_/Y (sg13g2_a221oi_1)
           1    7.9791    0.0838    0.7093    9.6229 ^ hold17335/X (sg13g2_dlygate4sd3_1)
           5   44.1295    0.2453    0.2388    9.8617 v _52152_/Y (sg13g2_nand2_2)
           2   10.0608    0.1973    0.2308   10.0925 ^ _77516_/Y (sg13g2_nor2_1)
           2    7.1899    0.1396    0.2569   10.3493 ^ _77517_/X (sg13g2_xor2_1)
           2    8.5659    0.1685    0.2012   10.5506 v _77520_/Y (sg13g2_nand3_1)
           3   15.7836    0.2865    0.1956   10.7462 ^ _77522_/Y (sg13g2_o21ai_1)
           2    8.9284    0.0816    0.2923   11.0385 ^ _80894_/X (sg13g2_a21o_1)
           1    5.4478    0.0855    0.1058   11.1443 v _80896_/Y (sg13g2_nand2_1)
           2   10.4351    0.2063    0.2270   11.3713 ^ _80898_/Y (sg13g2_o21ai_1)
           1    3.1472    0.1128    0.1605   11.5319 v _80900_/Y (sg13g2_nand3_1)
           2   13.0825    0.1070    0.1349   11.6668 ^ _80902_/Y (sg13g2_nand2_1)
           2    6.9266    0.1501    0.1718   11.8386 v _80903_/Y (sg13g2_nand3_1)
           1    3.2094    0.0857    0.1468   11.9855 ^ _80906_/Y (sg13g2_a21oi_1)
           1    5.6018    0.0900    0.1458   12.1313 ^ _80910_/Y (sg13g2_nand3b_1)
           1    3.4554    0.1060    0.1273   12.2586 v _80913_/Y (sg13g2_nand3_1)
           1    3.4544    0.1457    0.0882   12.3468 ^ _80914_/Y (sg13g2_o21ai_1)
                          0.1457    0.0001   12.3469 ^ u_core.g_panel[0].u_panel.u_reader.words_to_fetch[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    

    build/signoff/full/timing/shift/slow_1p08V_125C/hold.rpt
      group clk, slack +0.1095 ns
      from link_data[2]
      to   u_core.g_panel[2].u_panel.u_reader.read_position[14]$_DFFE_PN0P_
                                    2.0000    2.0000 ^ input external delay
           1    9.3609    0.0919    0.6150    2.9847 ^ hold17380/X (sg13g2_dlygate4sd3_1)
           1   17.5616    0.1425    0.6395    3.6242 ^ hold16070/X (sg13g2_dlygate4sd3_1)
           2   45.0303    0.3023    0.7864    4.4107 ^ hold16060/X (sg13g2_dlygate4sd3_1)
                          0.3024    0.0047    4.4153 ^ u_core.g_panel[2].u_panel.u_reader.read_position[14]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
    

    build/signoff/full/timing/func/fast_1p32V_m40C/hold.rpt
      group pc_pclk, slack +0.0617 ns
      from u_core.g_panel[2].u_panel.u_reader.pix_data[6]$_DFFE_PN0P_
      to   u_core.g_port[2].u_port_out.port_data[6]$_DFF_PN0_
                          0.0248    0.0010    2.1290 ^ u_core.g_panel[2].u_panel.u_reader.pix_data[6]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
           3   10.7846    0.0347    0.1374    2.2664 v u_core.g_panel[2].u_panel.u_reader.pix_data[6]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
           1    5.5191    0.0304    0.2499    2.5162 v hold15990/X (sg13g2_dlygate4sd3_1)
           1    1.9321    0.0177    0.0232    2.5394 ^ _70466_/Y (sg13g2_nand2_1)
           1    3.4987    0.0240    0.2334    2.7727 ^ hold15991/X (sg13g2_dlygate4sd3_1)
           1    4.9408    0.0164    0.0216    2.7943 v _70467_/Y (sg13g2_inv_1)
                          0.0164    0.0003    2.7946 v u_core.g_port[2].u_port_out.port_data[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
    

