==========================
Kit's extra DRC rule decks
==========================

The release configurations leave the kit's extra rule decks out, as signoff does at a release of
over 10,000 cells. They were run once on each release's merged GDS with their own configuration,
``signoff/dhub_decks.toml``, which sets ``decks.extra_rules = true`` and checks nothing but DRC:

    signoff run signoff/dhub_decks.toml --only drc -D variant=base --out build/signoff/decks_1_0
    signoff run signoff/dhub_decks.toml --only drc -D variant=eco1 --out build/signoff/decks_1_1

(release 1.1's variant eco1 lives in the build of its commit, ``make release-1.1``).

Release 1.0
===========

Run on release 1.0's ``6_final.gds`` (run close3, commit af45fe2) at commit 6d9d05c: 863 KLayout
rules with density, 2,226 s, one deck at a time on one thread each.

::

    FAIL  drc          3 of 4 items passed, 2226 s
            fail rule/M2Fil.b: 27 of 'Min. Metal2:filler space = 0.42' at (516.85, 1107.45) in dhub,
              (599.19, 1219.74) in dhub, (599.19, 1219.74) in dhub and 24 more
            note: not counted: 1171 markers inside black boxes, where a bond pad meets its I/O cell
              (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Every M2Fil.b marker lies between two squares of the project's own Metal2 fill, which the GDS
merge adds in the top cell. For example, at (516.85, 1107.45) the squares (517.035, 1106.615;
518.035, 1107.615) and (515.665, 1107.295; 516.665, 1108.295) stand 0.37 um apart. The merge fills
each free polygon of Metal2 from its own grid origin, so squares of two polygons on either side of
a gap narrower than the fill spacing can come closer than 0.42 um. No marker lies inside a kit
cell apart from the bond pad markers that signoff does not count. Release 1.0 stays as it is, so
the 27 markers stand for it.

Release 1.1 fixes the cause in metal: after the merge, every Metal2 fill square of a pair closer
than 0.42 um is taken out (``eco/fill_spacing.py``). On release 1.0's GDS the step finds the same
27 pairs and takes out 38 squares.

Release 1.1
===========

Run on release 1.1's ``6_final.gds`` (run eco1, commit 81f8b9e), in which ``eco/fill_spacing.py``
took out 36 fill squares of 26 pairs after the merge: 863 KLayout rules with density, 2,661 s
while other runs shared the machine.

::

    PASS  drc          3 of 3 items passed, 2661 s
            note: not counted: 1171 markers inside black boxes, where a bond pad meets its I/O cell
              (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

No marker remains in the project's own shapes. The only markers are the bond pad ones inside the
kit's pad cells that signoff does not count, the same 1,171 as in release 1.0: they come from the
kit's bond pad meeting its I/O cell (rules Pad.fR_M2 to Pad.fR_TM2) and are not the project's
shapes.

Release 2.0, run gate2
======================

Run on ``6_final.gds`` of run gate2 (commit 3e9b3fd), which is not signed off, at commit cb31407:

    signoff run signoff/dhub_decks.toml --only drc -D variant=base --out build/signoff/decks_2_0

The main flow's GDS merge now ends with the Metal2 fill-spacing step (``flow/fill_spacing.py``),
which took out 30 fill squares of 21 pairs in this build. 863 KLayout rules with density, 2,295 s
while another build shared the machine:

::

    PASS  drc          3 of 3 items passed, 2295 s
            note: not counted: 1171 markers inside black boxes, where a bond pad meets its I/O cell
              (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

No marker lies in the project's own shapes. The run stands for release 2.0's layout style only:
the signed-off build of release 2.0 will differ in its ECO cells and wires, and the decks run again
on its GDS.

Runs that did not finish
------------------------

Two earlier runs of the extra decks on intermediate 1.1 databases (before run eco1) were stopped
by hand when their database was replaced, so they gave no result and are not counted here.
