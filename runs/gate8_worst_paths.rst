=======================
Run gate8, worst paths
=======================

Excerpts from run gate8's sign-off reports (``build/signoff/full/timing/MODE/CORNER``), made by
``python3 scripts/worst_paths.py REPORT --count 1`` for each report below, with clock-tree lines
left out: the worst func setup path at the slow corner (capture's is the same path), the worst
shift hold path at the slow corner (the one hold miss), and the worst func hold path at the fast
corner.

::

    build/signoff/full/timing/func/slow_1p08V_125C/setup.rpt
      group clk, slack -0.1624 ns
      from u_core.g_panel[2].u_panel.u_reader.words_to_fetch[1]$_DFFE_PN0P_
      to   u_core.g_panel[2].u_panel.u_reader.read_position[22]$_DFFE_PN0P_
                          0.0480    0.0040    4.2348 ^ u_core.g_panel[2].u_panel.u_reader.words_to_fetch[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
           6   40.3728    0.2675    0.5062    4.7409 ^ u_core.g_panel[2].u_panel.u_reader.words_to_fetch[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
           2    6.6735    0.0859    0.1338    4.8748 v _66470_/Y (sg13g2_inv_1)
           3   18.0320    0.1413    0.1604    5.0352 ^ _66473_/Y (sg13g2_nand3_1)
           1    3.1765    0.0726    0.0868    5.1220 v _66475_/Y (sg13g2_nor2_1)
           3   16.2915    0.1172    0.1289    5.2509 ^ _66476_/Y (sg13g2_inv_1)
           3   14.3961    0.1298    0.1382    5.3892 v _66477_/Y (sg13g2_nor2_1)
           3   15.3333    0.1301    0.1626    5.5518 ^ _66483_/Y (sg13g2_nand3_1)
           1    2.9866    0.0587    0.0824    5.6342 v _66485_/Y (sg13g2_nor2_1)
           3   14.1978    0.1028    0.1111    5.7453 ^ _66486_/Y (sg13g2_inv_1)
           2    6.0249    0.0790    0.0900    5.8352 v _66487_/Y (sg13g2_nor2_1)
           3   13.8916    0.1035    0.1199    5.9552 ^ _66488_/Y (sg13g2_inv_1)
           2    7.9698    0.0918    0.0996    6.0547 v _66489_/Y (sg13g2_nor2_1)
           2   34.1614    0.2277    0.2284    6.2831 ^ _66492_/Y (sg13g2_nand2_1)
           4   48.4542    0.6790    0.6737    6.9569 v _66498_/Y (sg13g2_nand3_1)
           4   25.4611    0.4424    0.5810    7.5379 ^ _66505_/Y (sg13g2_nor2_1)
           1    3.3732    0.1650    0.2159    7.7538 v _66511_/Y (sg13g2_nand3_1)
           1    3.1323    0.0373    0.1674    7.9212 v _66515_/X (sg13g2_and2_1)
           4   38.2136    0.2602    0.2195    8.1407 ^ _66516_/Y (sg13g2_nand2_1)
           7   78.0768    0.4169    0.4907    8.6314 v _66518_/Y (sg13g2_inv_1)
           2    8.2310    0.1897    0.2476    8.8790 ^ _75220_/Y (sg13g2_nor2_1)
           2   19.1219    0.2380    0.2638    9.1427 v _75336_/Y (sg13g2_nand2_1)
          17  161.2674    2.3995    1.9475   11.0902 ^ _75344_/Y (sg13g2_o21ai_1)
           7   28.1315    0.1643    0.6953   11.7855 ^ place10263/X (sg13g2_buf_2)
           7   29.4913    0.1097    0.2387   12.0242 ^ place10262/X (sg13g2_buf_2)
           1    3.9978    0.1025    0.0837   12.1079 v _78582_/Y (sg13g2_a21oi_1)
           1    3.8652    0.1154    0.1549   12.2628 ^ _78585_/Y (sg13g2_a22oi_1)
                          0.1154    0.0003   12.2631 ^ u_core.g_panel[2].u_panel.u_reader.read_position[22]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    

    build/signoff/full/timing/shift/slow_1p08V_125C/hold.rpt
      group clk, slack -0.0770 ns
      from link_data[13]
      to   u_core.g_panel[2].u_panel.u_bank.g_macro[3].u_wrap.rdata[27]$_DFF_PN0_
                                    2.0000    2.0000 ^ input external delay
           1    4.4800    0.0648    0.5644    2.9049 ^ hold17039/X (sg13g2_dlygate4sd3_1)
           1    9.0676    0.0902    0.5798    3.4847 ^ hold16321/X (sg13g2_dlygate4sd3_1)
           1   26.4108    0.1907    0.6818    4.1665 ^ hold15801/X (sg13g2_dlygate4sd3_1)
           1  169.7424    0.0814    0.1866    4.3531 ^ hold15800/X (sg13g2_buf_16)
           4  349.9380    0.1605    0.2746    4.6277 ^ hold15802/X (sg13g2_buf_16)
                          0.1810    0.0414    4.6691 ^ u_core.g_panel[2].u_panel.u_bank.g_macro[3].u_wrap.rdata[27]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2)
    

    build/signoff/full/timing/func/fast_1p32V_m40C/hold.rpt
      group clk, slack +0.0345 ns
      from u_core.g_panel[2].u_panel.u_writer.write_data[23]$_DFF_PN0_
      to   u_core.g_panel[2].u_panel.u_bank.g_macro[2].u_wrap.u_macro
                          0.0173    0.0007    1.6423 ^ u_core.g_panel[2].u_panel.u_writer.write_data[23]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
           2   21.9149    0.0589    0.1550    1.7973 v u_core.g_panel[2].u_panel.u_writer.write_data[23]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
           1    4.9021    0.0291    0.2602    2.0575 v hold15195/X (sg13g2_dlygate4sd3_1)
           1    4.7295    0.0202    0.0233    2.0807 ^ _66862_/Y (sg13g2_inv_1)
           1    3.9810    0.0245    0.0358    2.1165 v _66863_/Y (sg13g2_o21ai_1)
           1   11.5696    0.0305    0.0533    2.1698 v place11114/X (sg13g2_buf_1)
           1   53.7663    0.1176    0.1172    2.3539 v place11111/X (sg13g2_buf_1)
                          0.0345    0.0019    2.4476 v u_core.g_panel[2].u_panel.u_bank.g_macro[2].u_wrap.u_macro/A_DIN[23] (RM_IHPSG13_1P_512x32_c2_bm_bist)
    

