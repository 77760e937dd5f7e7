=======================
Run gate7, worst paths
=======================

Excerpts from run gate7's sign-off reports (``build/signoff/full/timing/MODE/CORNER``), made by
``python3 scripts/worst_paths.py REPORT --count 1`` with clock-tree lines left out. The capture
path's 89 ``rebuffer*`` cells are cut to their first and last three lines. Together they take
13.38 ns of its 19.03 ns arrival, against 13.15 ns required. The worst func setup path is a
recovery check on the reset tree; the worst hold paths carry the ECO stage's delay cells.

::

    capture/slow_1p08V_125C/setup.rpt
      group clk, slack -5.8810 ns
      from u_core.g_port[0].u_port_out.port_data[0]$_DFF_PN0_
      to   u_core.g_port[0].u_port_out.port_data[6]$_DFF_PN0_
           1   10.3557    0.0667    0.1809    4.8318 ^ u_core.g_port[0].u_port_out.u_pclk_mux.u_mux/X (sg13g2_mux2_2)
                          0.0506    0.0056    5.2267 ^ u_core.g_port[0].u_port_out.port_data[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
           2   21.8604    0.1627    0.4204    5.6471 ^ u_core.g_port[0].u_port_out.port_data[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
           1    6.4998    0.0591    0.1751    5.8221 ^ rebuffer15684/X (sg13g2_buf_1)
           1   15.9177    0.1129    0.1716    5.9937 ^ rebuffer15683/X (sg13g2_buf_1)
           1   18.9045    0.1313    0.2141    6.2078 ^ rebuffer15682/X (sg13g2_buf_1)
           ... 83 more rebuffer*/X (sg13g2_buf_1) ...
           1    2.5609    0.0325    0.0932   18.7383 ^ rebuffer15598/X (sg13g2_buf_1)
           1    9.1765    0.0713    0.1248   18.8631 ^ rebuffer15597/X (sg13g2_buf_1)
           1   13.3110    0.0971    0.1664   19.0295 ^ rebuffer13954/X (sg13g2_buf_1)
                          0.0971    0.0011   19.0307 ^ u_core.g_port[0].u_port_out.port_data[6]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_2)


    func/slow_1p08V_125C/setup.rpt
      group asynchronous, slack +0.0904 ns
      from u_core.u_core_reset_sync.rst_sync_n$_DFF_PN0_
      to   u_core.g_panel[1].u_panel.u_loop.p_sum_q[11]$_DFF_PN0_
                          0.0575    0.0043    3.9609 ^ u_core.u_core_reset_sync.rst_sync_n$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
           2   10.3324    0.0933    0.3605    4.3214 ^ u_core.u_core_reset_sync.rst_sync_n$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
           1    3.8770    0.0425    0.0709    4.3923 v _71828_/Y (sg13g2_inv_1)
           4   30.7951    0.5692    0.4373    4.8296 ^ _71831_/Y (sg13g2_o21ai_1)
           5  213.9378    0.3520    0.5567    5.3863 ^ place11275/X (sg13g2_buf_4)
           8   49.5595    0.3205    0.4587    5.8450 ^ place11090/X (sg13g2_buf_1)
           6  100.1141    0.6368    0.6410    6.4861 ^ place11089/X (sg13g2_buf_1)
           8   44.5382    0.2905    0.5037    6.9898 ^ place11088/X (sg13g2_buf_1)
           8   82.3998    0.5250    0.5600    7.5498 ^ place11087/X (sg13g2_buf_1)
           5   40.1553    0.2631    0.4469    7.9967 ^ place11086/X (sg13g2_buf_1)
           8   71.9456    0.4576    0.5090    8.5057 ^ place11085/X (sg13g2_buf_1)
           7   44.2412    0.2879    0.4441    8.9499 ^ place11084/X (sg13g2_buf_1)
           8   98.6149    0.3201    0.4420    9.3919 ^ place11083/X (sg13g2_buf_2)
           6  118.4396    0.3822    0.5106    9.9025 ^ place11082/X (sg13g2_buf_2)
           6   92.8755    0.5891    0.6473   10.5498 ^ place11072/X (sg13g2_buf_1)
           6   93.9199    0.5972    0.6835   11.2333 ^ place11070/X (sg13g2_buf_1)
           8  123.4080    0.3987    0.5823   11.8155 ^ place11069/X (sg13g2_buf_2)
                          0.3989    0.0080   11.8236 ^ u_core.g_panel[1].u_panel.u_loop.p_sum_q[11]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)


    func/fast_1p32V_m40C/hold.rpt
      group pc_pclk, slack +0.0386 ns
      from u_core.g_panel[2].u_panel.u_reader.pix_de$_DFFE_PN0P_
      to   u_core.g_port[2].u_port_out.port_de$_DFF_PN0_
                          0.0252    0.0010    1.5766 ^ u_core.g_panel[2].u_panel.u_reader.pix_de$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
           3   15.0189    0.0437    0.1454    1.7221 v u_core.g_panel[2].u_panel.u_reader.pix_de$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
           1    8.4673    0.0364    0.2608    1.9829 v hold14544/X (sg13g2_dlygate4sd3_1)
           1   51.8437    0.1419    0.1110    2.0938 ^ _71676_/Y (sg13g2_nand2_1)
           3   60.0600    0.1630    0.3863    2.4801 ^ hold14545/X (sg13g2_dlygate4sd3_1)
           1    3.6138    0.0353    0.0509    2.5310 v _71677_/Y (sg13g2_inv_1)
                          0.0353    0.0001    2.5311 v u_core.g_port[2].u_port_out.port_de$_DFF_PN0_/D (sg13g2_sdfrbpq_2)


    shift/fast_1p32V_m40C/hold.rpt
      group clk, slack +0.0415 ns
      from u_core.g_panel[0].u_panel.u_writer.write_data[13]$_DFF_PN0_
      to   u_core.g_panel[0].u_panel.u_bank.g_macro[3].u_wrap.u_macro
                          0.0165    0.0005    1.5831 ^ u_core.g_panel[0].u_panel.u_writer.write_data[13]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
           2    7.3615    0.0279    0.1282    1.7113 v u_core.g_panel[0].u_panel.u_writer.write_data[13]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
           1    2.5350    0.0248    0.2397    1.9509 v hold14184/X (sg13g2_dlygate4sd3_1)
           1    2.2808    0.0243    0.2376    2.1886 v hold13868/X (sg13g2_dlygate4sd3_1)
           1    3.9827    0.0275    0.2412    2.4297 v hold14185/X (sg13g2_dlygate4sd3_1)
           1    5.4058    0.0215    0.0242    2.4540 ^ _51041_/Y (sg13g2_inv_1)
           3   12.1267    0.0554    0.0586    2.5126 v _51042_/Y (sg13g2_o21ai_1)
           2   56.2611    0.1227    0.1250    2.6375 v place10322/X (sg13g2_buf_1)
                          0.0536    0.0023    2.7416 v u_core.g_panel[0].u_panel.u_bank.g_macro[3].u_wrap.u_macro/A_DIN[13] (RM_IHPSG13_1P_512x32_c2_bm_bist)


    shift/slow_1p08V_125C/hold.rpt
      group clk, slack +0.0527 ns
      from link_data[14]
      to   u_core.u_link_rx.rise_data[14]$_DFF_PN0_
                                    2.0000    2.0000 ^ input external delay
           1   25.7906    0.1873    0.6735    3.0144 ^ hold14385/X (sg13g2_dlygate4sd3_1)
           1   22.2469    0.1727    0.7453    3.9907 ^ hold14635/X (sg13g2_dlygate4sd3_1)
                          0.1728    0.0022    3.9929 ^ u_core.u_link_rx.rise_data[14]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
