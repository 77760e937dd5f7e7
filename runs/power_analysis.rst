Power analysis of release 1.0 at the workload
=============================================

Release 1.0's final database (run close3, release 1.0 commit af45fe2) draws 113.7 mW at the
workload. We split that figure by group and by unit, and measured, for every register group of
eight or more flops, the share of clock edges in which it may load. The clock gating of release
2.0 follows from these tables, as the architecture's section "Release 2.0: clock power recovery,
as an all-layer revision" requires.

What was read
-------------

Sign-off's power step of run close3 computed the power of every leaf instance at the typical
corner (typ_1p20V_25C), with the SDC's port loads, the extracted parasitics of the final database
and the activity of the gate-level workload run (``+test=workload``, 1,135 us, no window). Its
per-instance table has 218,456 rows, and every pin carried an annotated activity:

.. code-block:: text

   PINS 152787
   SCRIPT FINISHED
   unannotated.txt: 0 lines

The run's figures in its report:

.. code-block:: text

   "power_mw": 113.72432593568304,
   "clock_power_mw": 19.692922707087153,
   "sequential_power_mw": 18.36539067639553,
   "combinational_power_mw": 2.7569422206551653,
   "macro_power_mw": 0.661252790450817,
   "pad_power_mw": 72.24781754108561,
   "workload_ns": 1135213.562,

The register and clock-network sets are the timer's own, from the GROUP lines of sign-off's clock
step (``power/clocks.log``). Connectivity comes from the final netlist (``layout/final.v``).

Power by group
--------------

The groups are formed in the timer's order: a macro is a macro, a pad cell is a pad, a cell with a
clock on an output is clock network, a remaining register is a register, and everything else is
logic. With that order every figure of the report is reproduced to the last digit.

================ ======= ======== ========= ======= ======== =====
group            cells   internal switching leakage total    share
                         (mW)     (mW)      (mW)    (mW)
================ ======= ======== ========= ======= ======== =====
clock network    2,062   11.301   8.391     0.001   19.693   17.3%
registers        4,808   18.094   0.268     0.003   18.365   16.1%
logic            211,272 0.746    1.895     0.117   2.757    2.4%
macros           12      0.654    0.005     0.002   0.661    0.6%
pads             302     8.652    63.596    0.000   72.248   63.5%
core                                                41.477
chip             218,456                            113.724
================ ======= ======== ========= ======= ======== =====

Note the following about the definitions:

- The clock network (19.7 mW) contains 2,026 tree buffers and inverters (clkbuf_*, clkload_*,
  clock_leaf_buffer_*, sram_clock_buffer_*, link_fall_inverter_*, the wire buffers on the clock
  trunk) at 19.631 mW, the 31 clock gates at 0.054 mW and 5 clock multiplexers at 0.007 mW. Three
  sg13g2_IOPadIn cells drive clocks too, but they count as pads.
- The switching power of a clock net, which includes the register clock-pin capacitance, is
  booked on the buffer that drives it. The register group holds the internal power of the flops,
  and their clock pins make most of it.
- The logic group holds every unnamed cell, the repair and hold buffers, and 145,132 decap, fill
  and antenna cells (0.112 mW, leakage only).
- The core figure (41.5 mW) is the chip minus the pads. The 302 pad instances include the IO
  fillers and corners.

A free-running register whose value does not change still draws its clock-pin internal power. The
272 flops of the register file's event counters hold their value through the whole workload, and
their median internal power is 5.07 uW per sg13g2_sdfrbpq_1 at the core clock. The read data
registers, whose data changes in about 2% of the cycles, draw 3.9 to 4.0 uW per flop. Of the
18.1 mW of register internal power, roughly 17 mW is therefore clock-pin power.

The core clock tree below the root has 1,683 cells drawing 19.231 mW and clocks 3,697 sinks, which
is 5.20 uW per sink. The 1,308 leaf buffers and their dummy loads, on the nets that reach the
clock pins, draw 12.343 mW (3.34 uW per sink). A closed clock gate draws 1.76 uW (median of the
31 existing gates).

Power by unit
-------------

Registers and macros belong to the unit in their instance name. Every clock-network cell is shared
among the registers and macros that it clocks, directly or through the cells below it, in
proportion to their number. A dummy load is shared like the leaf buffer that drives its net. The
unnamed logic and the repair buffers take the unit of the registers and macros that their outputs
reach (by majority), and failing that the unit of their drivers. The three panels are listed one
by one, since their figures differ by up to 15%.

===================================== ======= ======= ======= ======= =======
unit                                  clock   regs    logic   macros  total
                                      (mW)    (mW)    (mW)    (mW)    (mW)
===================================== ======= ======= ======= ======= =======
pads                                  0.000   0.000   0.000   0.000   72.248
u_reg_file                            1.902   1.732   0.021   0.000   3.655
g_panel[0].u_panel.u_loop             1.565   1.378   0.004   0.000   2.948
g_panel[0].u_panel.u_writer           1.413   1.400   0.124   0.000   2.936
g_panel[1].u_panel.u_writer           1.348   1.409   0.049   0.000   2.805
g_panel[2].u_panel.u_loop             1.352   1.448   0.003   0.000   2.804
g_panel[2].u_panel.u_writer           1.199   1.412   0.170   0.000   2.781
g_panel[1].u_panel.u_loop             1.305   1.375   0.009   0.000   2.688
g_panel[0].u_panel.u_reader           1.204   0.878   0.197   0.000   2.280
g_panel[2].u_panel.u_reader           1.110   0.868   0.154   0.000   2.131
g_panel[1].u_panel.u_bank             0.829   0.552   0.367   0.221   1.968
g_panel[1].u_panel.u_reader           0.899   0.871   0.115   0.000   1.884
g_panel[0].u_panel.u_bank             1.000   0.556   0.034   0.220   1.809
u_cdc_fifo                            0.639   0.830   0.320   0.000   1.789
g_panel[2].u_panel.u_bank             0.864   0.553   0.022   0.220   1.658
spare cells                           0.943   0.619   0.000   0.000   1.562
u_pkt_parser                          0.388   0.469   0.171   0.000   1.027
g_panel[1].u_panel.u_phase            0.190   0.203   0.117   0.000   0.510
g_panel[2].u_panel.u_phase            0.178   0.195   0.126   0.000   0.500
g_panel[0].u_panel.u_phase            0.161   0.190   0.135   0.000   0.486
g_panel[0].u_panel.u_timing           0.182   0.210   0.068   0.000   0.459
g_panel[1].u_panel.u_timing           0.194   0.211   0.049   0.000   0.454
g_panel[2].u_panel.u_timing           0.180   0.210   0.046   0.000   0.436
u_framelock                           0.186   0.202   0.000   0.000   0.388
u_link_rx                             0.076   0.191   0.092   0.000   0.359
g_port[0].u_port_out                  0.080   0.110   0.105   0.000   0.296
g_port[2].u_port_out                  0.084   0.107   0.079   0.000   0.270
g_port[1].u_port_out                  0.069   0.118   0.068   0.000   0.255
physical cells (decap, fill, antenna) 0.000   0.000   0.112   0.000   0.112
u_mbist                               0.064   0.012   0.001   0.000   0.077
u_spi_slave                           0.047   0.010   0.000   0.000   0.057
u_core_reset_sync                     0.012   0.011   0.000   0.000   0.023
g_panel[1].u_panel                    0.012   0.011   0.000   0.000   0.023
g_panel[2].u_panel                    0.010   0.010   0.000   0.000   0.020
g_panel[0].u_panel                    0.007   0.010   0.000   0.000   0.017
u_link_reset_sync                     0.003   0.005   0.000   0.000   0.008
u_core                                0.000   0.000   0.000   0.000   0.001
sum                                                                   113.724
===================================== ======= ======= ======= ======= =======

Register duty at the workload
-----------------------------

A register group is the set of flops written by one assignment target (a vector, or one entry of
an array) under one load condition. Its duty is the share of clock edges, out of reset, at which
that condition holds, synchronous clears and zero loads included. We read the conditions from the
RTL with release 1.1 folded in (commit dce7864), wrote them as expressions on each instance's own
signals, and counted them in the locked bench's workload run (``+test=workload``, seed 1, clk
period 8.51 ns) with a probe module bound into the bench top. The probe samples every condition
at the clock edge, before the edge's updates, and counts only while the rst_n pin is high. It
counted 133,374 clk edges, 56,751 link_clk edges and 1,440 spi_sclk edges, and the run ended in
BENCH PASS.

The duties of the panels that synchronous clears dominate come from the panel and link soft
resets. These are held in 4.88% of the clk edges, during the configuration at the start of the
workload, while a line starts in only 0.0225% of them. Other measured rates:

================================= =========
signal (each panel alike)         share
================================= =========
panel_reset, link_reset           0.0488
step (panel cycle)                0.5000
step and tick (pixel tick)        0.3207
read_grant, read_valid            0.0900
write_enable                      0.0900
line_start, sample, line_begin    0.000225
FIFO not empty (parser entries)   0.4047
take_word                         0.2699
================================= =========

The three panels give the same duty to four places, so each group is listed once with its count.
A row marked "(useful)" is the condition under which a register that loads every cycle today
takes a value that matters. It is the condition that a gate would use:

- The read data register loads A_DOUT at every edge, and A_DOUT changes only at the edge after the
  macro was enabled for a read (A_MEN and A_REN, MBIST reads included, since the port select
  comes first). Each macro is read in 2.1 to 2.3% of the edges (all four of a bank in 9.0%).
- The fill loop's filter stages move one sample down the pipeline per displayed line. error_q,
  the product registers, proportional_q and total_q take a new value one to four edges after
  the sample strobe, and integral and increment load only on their update strobe. Each stage
  therefore has one real update per line.
- The writer's write_data matters only with word_valid.
- v_count is assigned only at a line end, inside the counting branch that it shares with h_count.
  Its own duty is 0.049. Behind one gate with h_count it has the shared duty of 0.30.

The synthesis merged line_q into last_line (same data, same enable), so line_q has no flops of
its own. The tick rate of the timing generators is 0.32 of the clk edges, and their counters load
in 0.30 of the edges, clears and vsync included.

================================================= ======= ====================================================================================================== ============= ===========
register                                          flops   load condition                                                                                         duty          state
================================================= ======= ====================================================================================================== ============= ===========
u_link_rx.fall_data                               16      rst_n (link_clk edges)                                                                                 0.9512        every cycle
u_link_rx.rise_data                               16      rst_n (link_clk edges)                                                                                 0.9512        every cycle
u_link_rx.first_data                              16      rst_n (link_clk edges)                                                                                 0.9512        every cycle
u_cdc_fifo.memory[k]                              8 x 34  !full and write_pointer[2:0] == k (link_clk edges)                                                     0.1189-0.1677 enable mux
u_cdc_fifo.read_data                              34      !empty                                                                                                 0.4047        enable mux
u_pkt_parser.words_left                           10      link_reset or start_line or take_word                                                                  0.3194        enable mux
u_pkt_parser.crc                                  16      !link_reset and (start_line or take_word)                                                              0.2706        enable mux
u_pkt_parser.line_number                          12      start_line                                                                                             0.0007        enable mux
u_pkt_parser.word_data                            32      take_word                                                                                              0.2699        enable mux
u_framelock.frame_count                           16      !link_reset and fire                                                                                   0.000037      enable mux
g_panel[p].u_panel.u_writer.last_line             3 x 12  clear or line_start                                                                                    0.0490        enable mux
g_panel[p].u_panel.u_writer.line_q                3 x 12  clear or line_start                                                                                    0.0490        enable mux
g_panel[p].u_panel.u_writer.frame_base            3 x 12  clear or (line_start and new_frame and started)                                                        0.0488        enable mux
g_panel[p].u_panel.u_writer.position_sum_q        3 x 12  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_writer.position_carry_q      3 x 12  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_writer.frame_size            3 x 12  !header_q                                                                                              0.9998        enable mux
g_panel[p].u_panel.u_writer.next_base             3 x 12  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_writer.space_limit           3 x 12  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_writer.write_data            3 x 32  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_writer.write_data            3 x 32  clear or word_valid                                                                                    0.1388        (useful)
g_panel[p].u_panel.u_writer.write_position        3 x 12  clear or header_q or (!line_start and !commit_q and !abort_q and write_enable)                         0.1390        enable mux
g_panel[p].u_panel.u_writer.words_left            3 x 10  clear or header_q or (!line_start and !commit_q and !abort_q and write_enable)                         0.1390        enable mux
g_panel[p].u_panel.u_writer.newest_end            3 x 12  clear or (commit_accepted and good_q)                                                                  0.0490        enable mux
g_panel[p].u_panel.u_writer.valid_table           3 x 8   clear or commit_accepted or (header_q and space_ok)                                                    0.0493        enable mux
g_panel[p].u_panel.u_writer.good_table            3 x 8   clear or commit_accepted                                                                               0.0490        enable mux
g_panel[p].u_panel.u_writer.frame_table           3 x 16  clear or commit_accepted                                                                               0.0490        enable mux
g_panel[p].u_panel.u_writer.line_table[k]         24 x 12 clear or (commit_accepted and line_slot == k)                                                          0.0488        enable mux
g_panel[p].u_panel.u_bank.g_macro[m].u_wrap.rdata 12 x 32 1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_bank.g_macro[m].u_wrap.rdata 12 x 32 past(1, macro_men and macro_ren)                                                                       0.0209-0.0230 (useful)
g_panel[p].u_panel.u_reader.read_position         3 x 12  clear or (vsync and !frame_repeat) or (!vsync and (black_skip or read_grant))                          0.1388        enable mux
g_panel[p].u_panel.u_reader.words_to_fetch        3 x 11  clear or vsync or (line_begin and tag_match) or read_grant                                             0.1390        enable mux
g_panel[p].u_panel.u_reader.fifo_word[k]          12 x 32 !clear and !vsync and push_word and fifo_write == k                                                    0.0225        enable mux
g_panel[p].u_panel.u_reader.pix_data              3 x 16  clear or step                                                                                          0.5244        enable mux
g_panel[p].u_panel.u_loop.fill_sample             3 x 12  clear or sample                                                                                        0.0490        enable mux
g_panel[p].u_panel.u_loop.fill_ref                3 x 12  clear or (sample and resume)                                                                           0.0488        enable mux
g_panel[p].u_panel.u_loop.error_q                 3 x 13  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_loop.error_q                 3 x 13  clear or past(1, sample)                                                                               0.0490        (useful)
g_panel[p].u_panel.u_loop.p_sum_q                 3 x 29  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_loop.p_sum_q                 3 x 29  clear or past(2, sample)                                                                               0.0488        (useful)
g_panel[p].u_panel.u_loop.p_carry_q               3 x 29  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_loop.p_carry_q               3 x 29  clear or past(2, sample)                                                                               0.0488        (useful)
g_panel[p].u_panel.u_loop.i_sum_q                 3 x 34  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_loop.i_sum_q                 3 x 34  clear or past(2, sample)                                                                               0.0488        (useful)
g_panel[p].u_panel.u_loop.i_carry_q               3 x 34  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_loop.i_carry_q               3 x 34  clear or past(2, sample)                                                                               0.0488        (useful)
g_panel[p].u_panel.u_loop.integral                3 x 32  clear or (update[3] and !hold[3])                                                                      0.0489        enable mux
g_panel[p].u_panel.u_loop.proportional_q          3 x 32  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_loop.proportional_q          3 x 32  clear or past(3, sample)                                                                               0.0488        (useful)
g_panel[p].u_panel.u_loop.total_q                 3 x 34  1'b1                                                                                                   1.0000        every cycle
g_panel[p].u_panel.u_loop.total_q                 3 x 34  clear or past(4, sample)                                                                               0.0488        (useful)
g_panel[p].u_panel.u_loop.increment               3 x 32  clear or update[5]                                                                                     0.0489        enable mux
g_panel[p].u_panel.u_phase.phase                  3 x 32  clear or step                                                                                          0.5244        enable mux
g_panel[p].u_panel.u_timing.h_count               3 x 12  clear or vsync or (step and tick and frame_state != 2'd0)                                              0.3008        enable mux
g_panel[p].u_panel.u_timing.v_count               3 x 12  clear or vsync or (step and tick and frame_state != 2'd0)                                              0.3008        enable mux
g_panel[p].u_panel.u_timing.v_count               3 x 12  clear or vsync or (step and tick and frame_state != 2'd0 and horizontal_blank and blank_end)           0.0491        (useful)
g_panel[p].u_panel.u_timing.line_number           3 x 12  clear or step                                                                                          0.5244        enable mux
g_port[p].u_port_out.port_data                    3 x 16  rst_n (pclk edges)                                                                                     1.0000        every cycle
u_reg_file.read_value                             32      read_strobe                                                                                            0.0001        enable mux
u_reg_file.link_count[k]                          5 x 16  write_link_count[k] or (link_event[k] and link_count[k] != 16'hFFFF)                                   0.0000-0.0007 enable mux
u_reg_file.panel_count[p][j]                      12 x 16 panel_clear[j] or (panel_event[j] and panel_count[p][j] != 16'hFFFF)                                   0.0000        enable mux
u_reg_file.g_settings[p].h_active_q               3 x 11  load[0]                                                                                                0.0000        clock gate
u_reg_file.g_settings[p].h_blank_q                3 x 12  load[1]                                                                                                0.0000        clock gate
u_reg_file.g_settings[p].v_active_q               3 x 12  load[2]                                                                                                0.000007      clock gate
u_reg_file.g_settings[p].v_blank_q                3 x 12  load[3]                                                                                                0.000007      clock gate
u_reg_file.g_settings[p].nominal_inc_q            3 x 32  load[4]                                                                                                0.000007      clock gate
u_reg_file.g_settings[p].kp_q                     3 x 16  load[5]                                                                                                0.0000        clock gate
u_reg_file.g_settings[p].ki_q                     3 x 16  load[6]                                                                                                0.0000        clock gate
u_reg_file.g_settings[p].i_limit_q                3 x 31  load[7]                                                                                                0.0000        clock gate
u_reg_file.g_settings[p].inc_min_q                3 x 32  load[8]                                                                                                0.0000        clock gate
u_reg_file.g_settings[p].inc_max_q                3 x 32  load[9]                                                                                                0.0000        clock gate
u_spi_slave.shift                                 31      frame_rst_n (spi_sclk edges)                                                                           1.0000        every cycle
u_spi_slave.read_shift                            32      frame_rst_n (spi_sclk edges)                                                                           1.0000        every cycle
u_spi_slave.write_data                            32      frame_done and !read_frame (spi_sclk edges)                                                            0.0083        enable mux
u_mbist.address                                   9       running or start                                                                                       0.0000        clock gate
u_mbist.mem_address                               9       running or start                                                                                       0.0000        clock gate
u_mbist.fail                                      12      running or start                                                                                       0.0000        clock gate
================================================= ======= ====================================================================================================== ============= ===========

Groups to gate
--------------

A group is gated when it has eight flops or more, one load condition and a duty below 0.5. The
pixel registers (pix_data, 0.52), the phase accumulator (0.52), the timing generators'
line_number (0.52), the port registers, the link capture registers and the synchronisers stay on
their free-running clocks. The register file's settings and the MBIST controller are gated
already. The following 37 kinds of group, 152 gates over 3,084 flops, pass the rule.

We estimate each saving as follows. For each flop, the clock-pin power is its own internal power,
capped at the idle figure of its cell (5.07 uW). The tree share per flop is 3.34 uW for the leaf
level alone (low) or 5.20 uW for the whole tree (high). A gated group keeps the duty's share of
both. Each gate then adds its own closed-gate power (1.76 uW) and one tree sink. Link-domain
groups are scaled to 50 MHz.

================================================= ===== ===== ============= ======== =========
group                                             gates flops duty          low (mW) high (mW)
================================================= ===== ===== ============= ======== =========
g_panel[p].u_panel.u_bank.g_macro[m].u_wrap.rdata 12    384   0.0209-0.0230 2.717    3.394
g_panel[p].u_panel.u_reader.fifo_word[k]          12    384   0.0225        2.681    3.358
g_panel[p].u_panel.u_writer.line_table[k]         24    288   0.0488        2.130    2.596
u_reg_file.panel_count[p][j]                      12    192   0.0000        1.554    1.889
g_panel[p].u_panel.u_loop.total_q                 3     102   0.0488        0.795    0.970
g_panel[p].u_panel.u_loop.integral                3     96    0.0489-0.0490 0.753    0.917
u_cdc_fifo.memory[k]                              8     272   0.1189-0.1677 0.751    0.934
g_panel[p].u_panel.u_loop.increment               3     96    0.0489-0.0490 0.750    0.915
g_panel[p].u_panel.u_loop.i_sum_q                 3     90    0.0488        0.687    0.841
g_panel[p].u_panel.u_loop.proportional_q          3     87    0.0488        0.680    0.829
g_panel[p].u_panel.u_loop.p_sum_q                 3     87    0.0488        0.663    0.811
g_panel[p].u_panel.u_writer.write_data            3     96    0.1388        0.649    0.797
u_reg_file.link_count[k]                          5     80    0.0000-0.0007 0.640    0.779
g_panel[p].u_panel.u_loop.i_carry_q               3     81    0.0488        0.592    0.730
g_panel[p].u_panel.u_loop.p_carry_q               3     75    0.0488        0.550    0.678
g_panel[p].u_panel.u_writer.frame_table           3     48    0.0490        0.321    0.400
g_panel[p].u_panel.u_loop.error_q                 3     39    0.0490        0.281    0.344
g_panel[p].u_panel.u_loop.fill_ref                3     36    0.0488        0.270    0.328
g_panel[p].u_panel.u_timing.v_count               3     36    0.0491        0.265    0.323
g_panel[p].u_panel.u_writer.last_line             3     36    0.0490        0.264    0.322
g_panel[p].u_panel.u_loop.fill_sample             3     36    0.0490        0.263    0.321
u_reg_file.read_value                             1     32    0.0001        0.262    0.320
g_panel[p].u_panel.u_writer.frame_base            3     36    0.0488        0.251    0.309
g_panel[p].u_panel.u_writer.newest_end            3     36    0.0490        0.245    0.303
g_panel[p].u_panel.u_writer.write_position        3     36    0.1390        0.218    0.271
g_panel[p].u_panel.u_reader.read_position         3     36    0.1388        0.213    0.265
g_panel[p].u_panel.u_reader.words_to_fetch        3     33    0.1390        0.206    0.253
g_panel[p].u_panel.u_writer.words_left            3     30    0.1390        0.195    0.237
u_pkt_parser.word_data                            1     32    0.2699        0.183    0.225
g_panel[p].u_panel.u_timing.h_count               3     36    0.3008        0.179    0.220
g_panel[p].u_panel.u_writer.good_table            3     24    0.0490        0.163    0.200
u_cdc_fifo.read_data                              1     34    0.4047        0.162    0.198
g_panel[p].u_panel.u_writer.valid_table           3     24    0.0493        0.162    0.199
u_framelock.frame_count                           1     16    0.0000        0.126    0.154
u_pkt_parser.line_number                          1     12    0.0007        0.093    0.113
u_pkt_parser.crc                                  1     16    0.2706        0.089    0.109
u_pkt_parser.words_left                           1     10    0.3194        0.049    0.060
total                                             152   3084                21.05    25.91
================================================= ===== ===== ============= ======== =========

The expected candidates of the architecture's release 2.0 section (read data registers, fill loop filter, writer's write_data,
timing counters, crossing FIFO entries and the register file's read value) give 11.1 mW low and
13.7 mW high. The goal asks for 6.2 mW (power_mw at most 107.5 from 113.7), so these groups alone
cover it about twice over. The full list gives 21.1 to 25.9 mW. All of it comes from the core.
Gating does not change the pads' 72.2 mW.

These figures only rank the groups and size the margin. They assume that the tree's power scales
with the number of clocked sinks. A rebuilt tree with a subtree under every gate will not do that
exactly. The estimate also leaves out the enable logic, the registered enables and matching
pipeline stages, any hold buffers that the gated subtrees need, and the output toggles that
gating removes (the writer's write_data follows the parser's word bus today in every panel). Only
sign-off's power step on release 2.0's database gives the figure.

Not measured
------------

- The duties come from the RTL workload run with behavioural models of the kit cells (pads, the
  clock multiplexer, the gating cell) and the kit's SRAM model. They do not come from the gate-level
  run that sign-off annotates. Both runs use the same bench and seed, and they count 133,374 and
  133,396 clk edges.
- The port registers (own divided clock), the SPI shift registers and the link capture registers
  load at every edge of their own clocks. Their duty is given per edge of that clock and not per
  clk edge. None of them is a candidate.
- The workload runs no MBIST and few SPI accesses, so the register file counters, read_value and
  the MBIST gate show duties near zero. A different workload would change these figures and
  nothing else.
- The clock-pin share of the register power is estimated from idle flops. No characterisation of
  the flop's clock pin alone was run.
- No power run of a gated database was made.

Regenerating the tables
-----------------------

The duty table is written by ``scripts/duty.py``, which generates the probe, compiles it with
Verilator beside the bench (the design description's file list, timescale and plusargs) and runs
the workload. ``OUT`` is a scratch folder, and ``ROOT`` is a tree whose rtl/ holds the RTL to be
measured (rtl/, tb/, tests/ and design.json of commit dce7864 here):

.. code-block:: sh

   python3 scripts/duty.py OUT ROOT        # writes OUT/duty.tsv and OUT/signals.tsv, about 4 min

The group, unit and saving tables are printed by ``scripts/power_groups.py`` from sign-off's power
step and clock step and the final netlist of the run:

.. code-block:: sh

   python3 scripts/power_groups.py SIGNOFF/power/instances.tsv SIGNOFF/power/clocks.log \
       SIGNOFF/layout/final.v OUT/duty.tsv

The conditions in ``scripts/duty.py`` name the signals of the release 1.1 RTL. A group that
release 2.0 renames or restructures must be renamed there before the script is run on release
2.0's RTL.

