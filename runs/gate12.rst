=======================
Release 2.0, run gate12
=======================

Run gate12 is the build of the ECO route's two mends for run gate11's misses: the slew step
now tries every stronger size that fits and otherwise splits the loads over their limit behind
a new buffer (cad34d7, a7af60c), and every clock tree pin is read on the extracted final wires at
the slow corner and repaired over a bound of 0.175 ns (``ECO_CLOCK_SLEW_BOUND``). It is ``make
route NUM_CORES=10`` on an empty build folder at cad34d7's parent 046a3c3 (the stages up to
detailed routing equal 8e996c0's flow), then ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record``
at a7af60c, on a machine of 15 cores. **It did not finish**: the ECO route completed its
repairs and wrote its database, then stopped on a script error at its last line, because
``flow/eco_route.tcl`` was edited (84db1f4, 1a264b3) while the stage ran: the error names line
798, which only the edited file has (a7af60c's has 793), so the running session went on reading
the edited file. The stage is therefore marked failed, and final, GDS, sign-off and the own
checks did not run. The last finished layout stays run gate11, of commit 8e996c0.

What ran
========

========================== ========== ==================================================================
stage                      finished   note
========================== ========== ==================================================================
synthesis to clock tree    23:06      ``make route`` started at 22:50
global route               23:20
detailed route             00:09
ECO passes                 00:47      ``make signoff`` started at 00:26 (a first start at 00:10, at
                                      cad34d7, was stopped in the ECO passes to add the split
                                      step's fallbacks of a7af60c)
ECO route, full reroute    about      DRT-1010 on read-back wires as in gate11; the reroute took
and antenna rounds         03:36      3,994 s, its antenna rounds 1,931, 1,871 and 1,539 s (63, 6, 1,
                                      0 nets)
ECO route, repair round 1  04:13      7 changes; the round's detailed route took 1,934 s, 0 violations
ECO route, round 2         04:14      nothing left to change; the stage then stopped with ``invalid
                                      command name "tInsts]"`` at line 798 of the edited script
========================== ========== ==================================================================

A continuous-integration run ran beside the ECO stage: ``.ci/run`` in a fresh clone of a7af60c
with an empty HOME, ``NUM_CORES=4`` and ``nice -n 10``, passed in 2,859 s.

The ECO route's repairs on the final wires
==========================================

Before the repairs, the extracted reroute read +0.078 ns of setup and the same slew misses as run
gate11: panel A's SRAM A_DIN[25] pins of macros 2 and 0 at 0.75 and 0.66 ns (limit 0.60 ns at the
slow corner) behind place11566, and four of panel A's reader registers at 2.67 ns behind
``_52216_`` (sg13g2_a22oi_1). Round 1 of the new steps (``5_5_eco_route.log``)::

    [INFO FLW-0950] Round 1: 2 nets over a slew or load limit on the routed wires.
    [INFO FLW-0949] slew_repeater_0 (sg13g2_buf_8, 50.0% of the way) takes 4 loads over their limit off u_core.g_panel\[0\].u_panel.read_data\[27\] (_52216_, sg13g2_a22oi_1).
    [WARNING FLW-0977] No room for sg13g2_buf_16 at place11566.
    [WARNING FLW-0977] No room for sg13g2_buf_8 at place11566.
    [INFO FLW-0949] slew_repeater_1 (sg13g2_buf_8, 50.0% of the way) takes 2 loads over their limit off net11565 (place11566, sg13g2_buf_4).
    [INFO FLW-0951] Worst clock tree pin 0.221 ns at clock_repeater_95/A at the slow corner, 3 tree nets with a pin over 0.175 ns.
    [WARNING FLW-0977] No room for sg13g2_buf_16 at clock_repeater_94.
    [INFO FLW-0953] slew_repeater_2 (sg13g2_buf_16, 50.0% of the way) takes 1 tree pins over the bound off clock_repeated_94.
    [WARNING FLW-0977] No room for sg13g2_buf_16 at clock_repeater_90.
    [INFO FLW-0953] slew_repeater_3 (sg13g2_buf_16, 50.0% of the way) takes 1 tree pins over the bound off clock_repeated_90.
    [INFO FLW-0953] slew_repeater_4 (sg13g2_buf_16, 60.0% of the way) takes 1 tree pins over the bound off clock_repeated_421.
    [INFO FLW-0948] Round 1: 1 endpoints within 0.10 ns of a setup miss on the routed wires.

The three chains are gate11's: clock_repeater_95 behind clock_repeater_94, clock_repeater_407
behind clock_repeater_90, and clock_repeater_422 behind clock_repeater_421, each about 210 um
straight down from y = 907 to 915 um to y = 694 to 701 um at x = 1,463 to 1,556 um. After the
round's route and extraction, the stage's own reading (func mode, slow corner)::

    Slew, load and setup on the routed wires, after round 1, 7 changes in all
    worst slack max 0.225
    [INFO FLW-0950] Round 2: 0 nets over a slew or load limit on the routed wires.
    [INFO FLW-0951] Worst clock tree pin 0.160 ns at clock_repeater_319/A at the slow corner, 0 tree nets with a pin over 0.175 ns.
    [INFO FLW-0948] Round 2: 0 endpoints within 0.10 ns of a setup miss on the routed wires.
    [INFO FLW-0955] Left: 0 nets over a slew or load limit, 0 tree nets over 0.175 ns at the slow corner (worst 0.160 ns at clock_repeater_319/A).

The slew report after round 1 lists only the pad pins (``*/pad``, the board loads that sign-off
reads under its macro-pin settings), as before the round. These are the flow's own figures on
its own extraction, in func mode at the slow corner alone: sign-off's electrical check, the own
clock-slew check at the typical corner in every mode, hold and the other modes were not run,
and no figure of sign-off came from this run.

The cause of the clock misses
=============================

The same log shows why those wires came out long::

    [INFO GRT-0019] Found 0 clock nets.

The route stage's global route (``5_1_grt.log``) found 2,489. The ECO route's session reads no
Liberty and no SDC before its full reroute, so the global router took every tree net for a
signal net and ``clock_layers.tcl``'s rule (clock nets on Metal4 and above) did not apply: the
tree was routed from Metal2 up, around the SRAMs, as in run gate3 before that rule. 84db1f4
reads the session's libraries and the route stage's SDC before the reroute. A global route of
the route stage's database after that, in a session of its own (4 threads, every signal wire
destroyed, as the reroute does), found 2,489 clock nets and no overflow (13.15% of the resources
used). Reading ``dhub.sdc`` and ``func.sdc`` on top of the route stage's SDC, as the repair
rounds do after the reroute, gave the same worst slack (+0.516 ns on the placement estimate) and
the same 9 clocks as reading them alone. No layout has been made with 84db1f4.

Trials
======

- The repair procedures on the clock tree database of this build (``4_cts.odb``, placement
  estimate) at a test bound of 0.100 ns: 2,499 tree nets and 8,064 tree loads found, every load
  pin found in the timing graph, 33 nets repaired and the placement legal. The first version
  overlapped a new buf_16 with a register: ``free_spot`` had skipped cells 100 to 111 um away,
  and now sees every cell that a candidate place can reach.
- The whole ECO route on the route stage's database at cad34d7, at a test bound of 0.150 ns,
  found no room halfway on ``clock_repeated_421`` after the round's other repairs; a7af60c tries
  further points and a smaller buffer. That trial then stopped where this database's wires are
  read back into the router (DRT-1010), which the real stage avoids by routing in its own session.

After the stop
==============

The ECO route's database, ``5_route.odb``, was extracted again with the flow's own extraction and
timed at the slow corner (``gate12_worst_paths.rst``): func setup +0.225 ns and hold +0.148 ns,
shift setup +0.034 ns (the spi_miso output, gate11's +0.032 ns at sign-off) and hold +0.313 ns.
Its picture is ``dhub_gate12_eco_route.png`` (``make layout-image IMAGE_STAGE=5_route``).
