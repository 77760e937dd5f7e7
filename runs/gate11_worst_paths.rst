========================
Run gate11, worst paths
========================

Excerpts from run gate11's sign-off reports (``build/signoff/full/timing/MODE/CORNER``), made by
``python3 scripts/worst_paths.py REPORT --count 1`` for each report below, with clock-tree lines
left out: the worst setup path of all (shift, slow corner, the spi_miso output), the worst func
setup path at the slow corner (capture's is the same path), the worst shift hold path at the slow
corner, and the worst func hold path at the fast corner.

::

    build/signoff/full/timing/shift/slow_1p08V_125C/setup.rpt
      group clk, slack +0.0322 ns
      from u_core.u_spi_slave.miso$_DFF_NN0_
      to   spi_miso
           1    3.2021    0.0354    0.0542   25.3980 ^ _81200__15442/Y (sg13g2_inv_1)
                          0.0354    0.0001   25.3981 ^ u_core.u_spi_slave.miso$_DFF_NN0_/CLK (sg13g2_sdfrbpq_2)
           2  266.5503    0.8553    0.8970   26.2951 ^ u_core.u_spi_slave.miso$_DFF_NN0_/Q (sg13g2_sdfrbpq_2)
           1  118.1486    0.0952    0.4347   26.7299 ^ place11691/X (sg13g2_buf_16)
                         10.2814    0.0000   35.7178 ^ spi_miso (out)
    

    build/signoff/full/timing/func/slow_1p08V_125C/setup.rpt
      group clk, slack +0.2254 ns
      from u_core.g_panel[2].u_panel.u_writer.words_left[0]$_DFFE_PN0P_
      to   u_core.g_panel[2].u_panel.u_reader.words_to_fetch[10]$_DFFE_PN0P_
                          0.0545    0.0052    4.2711 ^ u_core.g_panel[2].u_panel.u_writer.words_left[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
           4   15.0818    0.1043    0.3889    4.6600 v u_core.g_panel[2].u_panel.u_writer.words_left[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
           3   12.3359    0.1852    0.2120    4.8720 ^ _66531_/Y (sg13g2_nor2_1)
           2    6.2266    0.1015    0.1468    5.0188 v _66535_/Y (sg13g2_nand2_1)
           3   14.5728    0.2134    0.2226    5.2414 ^ _66536_/Y (sg13g2_nor2_1)
           2    6.6469    0.1097    0.1585    5.3999 v _66540_/Y (sg13g2_nand2_1)
           3   12.7012    0.1921    0.2071    5.6070 ^ _66541_/Y (sg13g2_nor2_1)
           2    7.2015    0.1106    0.1578    5.7648 v _66545_/Y (sg13g2_nand2_1)
           3   13.1989    0.1982    0.2127    5.9775 ^ _66546_/Y (sg13g2_nor2_1)
           2    6.4851    0.1058    0.1531    6.1306 v _66550_/Y (sg13g2_nand2_1)
           2    7.4158    0.1289    0.1523    6.2829 ^ _66551_/Y (sg13g2_nor2_1)
           2    8.1337    0.0916    0.1768    6.4596 ^ _66553_/Y (sg13g2_nand3b_1)
           1    4.3575    0.0642    0.6301    7.0897 ^ hold18738/X (sg13g2_dlygate4sd3_1)
           2   37.4878    0.1971    0.2002    7.2898 v _66555_/Y (sg13g2_inv_1)
           2    6.9168    0.0883    0.1325    7.4224 ^ _66601_/Y (sg13g2_nand2_1)
           1    3.3969    0.0590    0.6225    8.0449 ^ hold15756/X (sg13g2_dlygate4sd3_1)
           4   69.5839    0.3613    0.3196    8.3645 v _66602_/Y (sg13g2_nor2_1)
           1    3.9115    0.1905    0.3167    8.6812 ^ _66606_/Y (sg13g2_a221oi_1)
           3   47.4516    0.4556    0.4738    9.1549 v _66618_/Y (sg13g2_nand2_1)
           2   19.6973    0.3502    0.4254    9.5804 ^ _75715_/Y (sg13g2_nor2_1)
           2    6.0888    0.1321    0.2946    9.8750 ^ _75716_/X (sg13g2_xor2_1)
           2    6.9115    0.1477    0.1798   10.0547 v _75719_/Y (sg13g2_nand3_1)
           2   20.2774    0.3531    0.2164   10.2711 ^ _75721_/Y (sg13g2_o21ai_1)
           2    7.4463    0.1402    0.2038   10.4750 v _75726_/Y (sg13g2_nand2_1)
           3   13.5193    0.2532    0.2870   10.7620 ^ _75729_/Y (sg13g2_o21ai_1)
           1    3.2101    0.1220    0.1730   10.9350 v _75749_/Y (sg13g2_nand3_1)
           2   13.3041    0.1099    0.1402   11.0752 ^ _75751_/Y (sg13g2_nand2_1)
           1    3.7563    0.1065    0.1380   11.2132 v _75768_/Y (sg13g2_nand3_1)
           2   10.6752    0.0912    0.1193   11.3324 ^ _75770_/Y (sg13g2_nand2_1)
           1    3.7220    0.0636    0.1105   11.4429 v _75771_/Y (sg13g2_nand2b_1)
           1    9.5307    0.1919    0.2070   11.6499 ^ _75773_/Y (sg13g2_o21ai_1)
           1    5.2304    0.1328    0.2074   11.8573 ^ _75774_/Y (sg13g2_xnor2_1)
           1    4.9407    0.1061    0.0930   11.9503 v _75775_/Y (sg13g2_nor2_1)
           1    3.4458    0.1170    0.1552   12.1055 ^ _75780_/Y (sg13g2_o21ai_1)
           1    3.2782    0.0871    0.0996   12.2052 v _75781_/Y (sg13g2_o21ai_1)
                          0.0871    0.0002   12.2054 v u_core.g_panel[2].u_panel.u_reader.words_to_fetch[10]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    

    build/signoff/full/timing/shift/slow_1p08V_125C/hold.rpt
      group clk, slack +0.3134 ns
      from link_data[11]
      to   u_core.u_link_rx.rise_data[11]$_DFF_PN0_
                                    2.0000    2.0000 ^ input external delay
           1    6.1075    0.0726    0.7475    3.2425 ^ hold16706/X (sg13g2_dlygate4sd3_1)
           1    9.8022    0.0945    0.5881    3.8305 ^ hold16069/X (sg13g2_dlygate4sd3_1)
           1    9.6090    0.0934    0.5996    4.4301 ^ hold16707/X (sg13g2_dlygate4sd3_1)
                          0.0934    0.0007    4.4308 ^ u_core.u_link_rx.rise_data[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    

    build/signoff/full/timing/func/fast_1p32V_m40C/hold.rpt
      group pa_pclk, slack +0.0643 ns
      from u_core.g_panel[0].u_panel.u_reader.pix_data[11]$_DFFE_PN0P_
      to   u_core.g_port[0].u_port_out.port_data[11]$_DFF_PN0_
                          0.0281    0.0022    2.1966 ^ u_core.g_panel[0].u_panel.u_reader.pix_data[11]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
           3   17.3833    0.0488    0.1508    2.3474 v u_core.g_panel[0].u_panel.u_reader.pix_data[11]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
           1    4.0173    0.0276    0.2529    2.6003 v hold16035/X (sg13g2_dlygate4sd3_1)
           1    4.1343    0.0222    0.0265    2.6268 ^ _70546_/Y (sg13g2_nand2_1)
           1    5.2929    0.0168    0.0218    2.6486 v _70547_/Y (sg13g2_inv_1)
                          0.0168    0.0003    2.6489 v u_core.g_port[0].u_port_out.port_data[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    

