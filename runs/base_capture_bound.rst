Run base: capture mode re-timed with the scan-input bound
=========================================================

The first whole sign-off run of run base read capture setup at -4.73 ns from
``pa_data`` to the scan inputs (SCD) of the chain heads. In capture the DE
pad holds every SE pin low (``scripts/check_scan_enable.tcl``), so those
inputs are never captured there, as in func. ``constraints/capture.sdc`` now
bounds them by the 20 ns half shift cycle, as ``constraints/dhub.sdc`` does for
func.

Command, on the same ``6_final.odb``::

    signoff run signoff/dhub.toml --only slack,sdc,constrained,exceptions --out build/lead/slack

========================== ============================== ===============================
item                        first whole run                with the capture bound
========================== ============================== ===============================
setup/capture/slow          -4.73 ns, pa_data to SCD       -2.04 ns, 25 endpoints
setup/capture/typ           -1.43 ns, pa_data to SCD       met
sdc, constrained,           pass                           pass (40, 33 and 3 items)
exceptions
========================== ============================== ===============================

The capture miss left is on the panel port registers behind the chains of
hold delay cells that the flow's repair inserted with test_mode free::

    fail setup/capture/slow_1p08V_125C: -2.0445 ns (at least 0),
      u_core.g_port[2].u_port_out.hold$_DFFE_PN1P_/Q to u_core.g_port[2].u_port_out.port_data[11]$_DFF_PN0_/D;
      25 of 9994 endpoints miss, by 28.32 ns in all

Run func, whose repair after the tree reads the functional SDC, adds 40 hold
cells instead of 1,451 and should remove most of these chains; it was not
signed off in this session. Func, mbist and shift slack are unchanged.

Worst paths in that sign-off timing run
---------------------------------------

The other slack items that stay open on run base, as sign-off printed them::

    fail setup/func/slow_1p08V_125C: -0.45271 ns (at least 0), u_core.u_mbist.expect_one[2]$_DFF_PN0_/Q
      to u_core.u_mbist.fail[11]$_DFFE_PN0P_/D; 8 of 10027 endpoints miss, by 0.9848 ns in all
    fail removal/func/slow_1p08V_125C: -0.71321 ns (at least 0), spi_cs_n to u_core.u_spi_slave.miso$_DFF_NN0_/RESET_B;
      1 of 4313 endpoints miss, by 0.7132 ns in all
    fail hold/func/fast_1p32V_m40C: -0.027631 ns (at least 0), u_core.g_panel[1].u_panel.u_writer.write_position[2]$_DFFE_PN0P_/Q
      to u_core.g_panel[1].u_panel.u_bank.g_macro[0].u_wrap.u_macro/A_ADDR[2]; 4 of 9224 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.12896 ns (at least 0), spi_mosi to u_core.u_spi_slave.shift[0]$_DFF_PN0_/D

The layout picture of this database is ``dhub_base_final.png``.
