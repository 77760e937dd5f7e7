=======================
Run gate9, worst paths
=======================

Excerpts from run gate9's sign-off reports (``build/signoff/full/timing/MODE/CORNER``), made by
``python3 scripts/worst_paths.py REPORT --count 1`` for each report below, with clock-tree lines
left out: the worst func setup path at the slow corner (capture's is the same path), the worst
shift hold path at the slow corner, and the worst func hold path at the fast corner.

::

    build/signoff/full/timing/func/slow_1p08V_125C/setup.rpt
      group clk, slack -0.5587 ns
      from u_core.g_panel[0].u_panel.u_writer.words_left[0]$_DFFE_PN0P_
      to   u_core.g_panel[0].u_panel.u_reader.read_position[9]$_DFFE_PN0P_
                          0.0654    0.0086    4.1295 ^ u_core.g_panel[0].u_panel.u_writer.words_left[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
           4   19.6920    0.1281    0.4183    4.5479 v u_core.g_panel[0].u_panel.u_writer.words_left[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
           3   12.6832    0.1893    0.2243    4.7721 ^ _52102_/Y (sg13g2_nor2_1)
           2    6.6754    0.1058    0.1524    4.9245 v _52106_/Y (sg13g2_nand2_1)
           3   10.9706    0.1839    0.1882    5.1127 ^ _52107_/Y (sg13g2_nor2_1)
           2    8.0718    0.1164    0.1630    5.2758 v _52111_/Y (sg13g2_nand2_1)
           3   12.9698    0.1964    0.2125    5.4882 ^ _52112_/Y (sg13g2_nor2_1)
           2    6.4047    0.1049    0.1520    5.6402 v _52116_/Y (sg13g2_nand2_1)
           3   12.5300    0.1893    0.2038    5.8440 ^ _52117_/Y (sg13g2_nor2_1)
           2    6.3685    0.1033    0.1495    5.9935 v _52121_/Y (sg13g2_nand2_1)
           2    6.1841    0.1143    0.1390    6.1324 ^ _52122_/Y (sg13g2_nor2_1)
           1    3.0634    0.0573    0.6349    6.7673 ^ hold17430/X (sg13g2_dlygate4sd3_1)
           2   24.2999    0.1809    0.2176    6.9849 ^ _52124_/Y (sg13g2_nand3b_1)
           1   20.5558    0.1621    0.7715    7.7564 ^ hold17431/X (sg13g2_dlygate4sd3_1)
           2   10.2196    0.0858    0.1306    7.8870 v _52126_/Y (sg13g2_inv_1)
           1    3.4630    0.0484    0.0731    7.9602 ^ _52133_/Y (sg13g2_nand2_1)
           2    6.9175    0.0778    0.6182    8.5784 ^ hold15539/X (sg13g2_dlygate4sd3_1)
           2    5.7898    0.0599    0.0778    8.6562 v _52134_/Y (sg13g2_nor2_1)
           1    4.8391    0.2085    0.2265    8.8827 ^ _52140_/Y (sg13g2_a221oi_1)
           1    5.2690    0.0685    0.6936    9.5762 ^ hold17335/X (sg13g2_dlygate4sd3_1)
           5   45.7866    0.4359    0.3942    9.9704 v _52152_/Y (sg13g2_nand2_1)
           6   65.9364    0.4585    0.5736   10.5441 ^ _52156_/Y (sg13g2_inv_1)
           2   11.0008    0.1479    0.2223   10.7663 v _77498_/Y (sg13g2_nor2_1)
           2   25.2322    0.2038    0.2217   10.9880 ^ _77599_/Y (sg13g2_nand2_1)
           5   42.6107    0.4124    0.4502   11.4382 v _77699_/Y (sg13g2_nand2_1)
           7   33.3792    0.1829    0.3572   11.7954 v place10543/X (sg13g2_buf_1)
           7   28.8723    0.1579    0.2778   12.0732 v place10542/X (sg13g2_buf_1)
           8   31.4539    0.1702    0.2741   12.3474 v place10541/X (sg13g2_buf_1)
           1    3.3894    0.1106    0.1563   12.5037 ^ _81026_/Y (sg13g2_a21oi_1)
           1    3.6065    0.1372    0.1209   12.6246 v _81031_/Y (sg13g2_a22oi_1)
                          0.1372    0.0003   12.6249 v u_core.g_panel[0].u_panel.u_reader.read_position[9]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    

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
    

