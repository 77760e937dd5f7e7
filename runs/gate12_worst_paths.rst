========================
Run gate12, worst paths
========================

Run gate12 stopped before sign-off, so these are not sign-off's reports. They come from the ECO
route's database (``5_route.odb``, written after its repair rounds), extracted again with the
flow's own extraction (``flow/extract.tcl``, slow scaling) and timed at the slow corner alone, one
mode per session, by ``report_checks -path_delay max -group_path_count 1 -fields {slew cap
fanout}``. Func mode uses ``dhub.sdc`` and ``func.sdc``, shift ``shift.sdc`` and ``test.sdc``. Worst
slack at the slow corner: func setup +0.225 ns and hold +0.148 ns; shift setup +0.034 ns and
hold +0.313 ns. Neither the fast corner nor capture or mbist was timed.

Shift, slow corner, the worst setup path (clock-network lines kept, reference lines cut)::

    Startpoint: u_core.u_spi_slave.miso$_DFF_NN0_
    Endpoint: spi_miso (output port clocked by clk)
    Fanout       Cap      Slew     Delay      Time   Description
                        0.0354    0.0000   25.3981 ^ u_core.u_spi_slave.miso$_DFF_NN0_/CLK (sg13g2_sdfrbpq_2)
         2    0.2659    0.8533    0.8960   26.2941 ^ u_core.u_spi_slave.miso$_DFF_NN0_/Q (sg13g2_sdfrbpq_2)
         1    0.1181    0.0951    0.4342   26.7283 ^ place11691/X (sg13g2_buf_16)
         2    9.6709   13.7086    8.9879   35.7163 ^ u_pad_s_spi_miso/pad (sg13g2_IOPadTriOut4mA)
                                           35.7500   data required time
                                            0.0337   slack (MET)

Func, slow corner, the worst setup path::

    Startpoint: u_core.g_panel[2].u_panel.u_writer.words_left[0]$_DFFE_PN0P_
    Endpoint: u_core.g_panel[2].u_panel.u_reader.words_to_fetch[10]$_DFFE_PN0P_
                                           12.2054   data arrival time
                                           12.4308   data required time
                                            0.2254   slack (MET)

Both are run gate11's worst paths (``gate11_worst_paths.rst``), at sign-off +0.0322 and
+0.2254 ns there.
