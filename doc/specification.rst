===========================
Zofingen-DHUB specification
===========================

Zofingen-DHUB is a three-panel display framelock hub, built as a full chip in IHP SG13G2. It receives
a packet stream from the head unit's link deserializer and drives three panel bridges (A, B and C)
with regenerated pixel timing, so that the three panels start their frames on one shared vsync. The
core runs on one clock of 117.5 MHz (8.510 ns). The chip is one flat level, ``dhub`` with core
``dhub_core``, of about 32,000 standard cells, twelve RM_IHPSG13_1P_512x32_c2_bm_bist macros and
98 pads.

What is seen at the pins and registers is given in the Zofingen-DHUB interface document. This
document gives the architecture, the floorplan and the budgets behind it.

Data flow
=========

Data moves in one direction, from the west edge to the other three.

#. The link receiver captures ``link_data`` and ``link_ctl`` on both edges of ``link_clk``. It pairs
   each falling-edge capture with the next rising-edge capture and writes one 34-bit entry per link
   cycle into an asynchronous FIFO (depth 8, Gray pointers).
#. The packet parser reads at most one entry per core cycle. It frames packets by ``link_ctl``,
   checks the header check bits on the first entry before it steers anything, checks the CRC-16
   over 32 bits per cycle and steers the payload to the line writer of the packet's virtual channel
   (VC 0, 1 and 2 for panels A, B and C). VC 3 is dropped and counted.
#. Each panel has a bank of four macros, used as one ring of 2,048 words. A line is placed at the
   ring position that its line number gives. The writer packs two pixels into each 32-bit word and
   commits the line with a tag when its CRC word has been checked.
#. Each line reader prefetches words of the line on display, unpacks them and hands one pixel per
   tick to the port. A line whose tag is missing or bad is shown black, so a lost packet costs one
   line and never shifts the lines after it.
#. Each fill loop samples the bank fill once per output line and steers the phase increment of the
   panel's 32-bit phase accumulator. The carry of the accumulator is the pixel tick.
#. Each timing generator counts ticks into lines and frames and produces DE. The framelock
   controller fires one shared vsync per frame, and the three timing generators restart on it in
   the same cycle.
#. Each port registers data and DE on its panel clock (``clk``/2) at the pads, with a forwarded
   clock from a falling-edge ``clk`` register.

The SPI slave, register file, interrupt, MBIST controller and test control sit in the centre-west.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - name
     - value
     - meaning
   * - LINES
     - 4
     - macros per bank, lines buffered per panel
   * - RING_WORDS
     - 2,048
     - LINES x 512 words per bank
   * - POS_BITS
     - 24
     - ring positions are kept modulo 2^24, so a frame of the largest size (4,095 lines of 512 words)
       fits four times over
   * - TAGS
     - 8
     - tag entries per bank, indexed by the line's place in the line sequence modulo 8

LINES is the parameter that moves the size most. We keep it at 4, which gives the twelve macros and
absorbs LINES-1 = 3 lines of source frame skew. LINES = 3 would be taken only if trial synthesis
showed that the die cannot close at 4. The cell count of the trial synthesis is recorded in the
runs records.

.. list-table:: Planned cells
   :header-rows: 1
   :widths: 34 18 48

   * - unit
     - cells
     - job
   * - link_rx, cdc_fifo
     - 1,300
     - DDR capture, pairing, FIFO
   * - pkt_parser, crc16, hdr_check
     - 1,500
     - framing, header check, CRC, VC steering, error counts
   * - line_writer x3
     - 1,800
     - ring position, space check, tags, commit
   * - sram_bank x3, sram_wrap x12
     - 4,500
     - arbitration, read registers, MBIST mux and compare
   * - line_reader x3
     - 3,000
     - prefetch, unpacking, black lines, underrun
   * - fill_loop x3
     - 7,500
     - PI filter with two 16 x 16 multiplies and the integrator
   * - phase_acc x3
     - 900
     - 32-bit accumulator and tick
   * - timing_gen x3
     - 1,500
     - line and frame counters, DE, frame restart
   * - framelock
     - 400
     - frame-start rounds, shared vsync, skew fault
   * - port_out x3
     - 600
     - divider, port registers, forwarded clock
   * - spi_slave
     - 300
     - SPI mode 0 frames
   * - reg_file
     - 2,800
     - control, status, counters, interrupt
   * - mbist
     - 800
     - March C- over all twelve macros
   * - test_ctrl and wrappers
     - 300
     - test clock muxes, reset bypass, synchronisers, clock gates
   * - spare groups, pads
     - 1,200
     - ECO spares, 98 pads

The sum is about 28,000 cells before buffering and hold repair, which leaves room within the planned
32,000.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - pad ``clk``
     - 8.510 ns (40.0 ns in shift)
     - core, MBIST, scan
   * - ``link_clk``
     - pad ``link_clk``
     - 20.0 ns
     - link capture on both edges
   * - ``spi_sclk``
     - pad ``spi_sclk``
     - 100.0 ns
     - SPI mode 0
   * - ``pa_pclk``, ``pb_pclk``, ``pc_pclk``
     - divide-by-2 of ``clk``
     - 17.020 ns
     - port registers, defined on a buffer after the divider flop
   * - ``pa_clk``, ``pb_clk``, ``pc_clk``
     - falling-edge ``clk`` register
     - 17.020 ns
     - forwarded clocks, rising 12.765 ns after the data launch

``clk``, ``link_clk`` and ``spi_sclk`` are mutually asynchronous. Every crossing keeps a bound
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``), and no clock groups are
declared.

Each port has its own divide-by-2 flop. The dividers are reset only by the core reset, not by
PANEL_RESET, so the three panel clocks run in phase whenever the chip is out of reset. Beside each
divider flop sits a twin flop that feeds only the core, and its output is ``panel_step``. It is high
in the ``clk`` cycle that ends with the fall of ``pclk``. The panel's pixel registers (``pix_de``,
``pix_data``) and the port hold flag load on that edge, one ``clk`` cycle before ``pclk`` rises and the
port registers capture them. The core-to-port path is therefore a plain one-cycle path from the
``clk`` edge to the next ``clk`` edge and needs no multicycle constraint.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist``
     - ``clk`` period
   * - func
     - 0
     - 0
     - 0
     - 8.510 ns
   * - shift
     - 1
     - 1
     - 0
     - 40.0 ns
   * - capture
     - 1
     - 0
     - 0
     - 8.510 ns
   * - mbist
     - 0
     - 0
     - 1
     - 8.510 ns

``mbist`` is the MBIST-running register in the ``mbist`` unit, and the mbist mode sets a case
analysis on its output net. In test mode, test clock muxes (wrapper ``clock_mux``) put the
``link_clk``, ``spi_sclk`` and panel-clock registers on ``clk``, and the asynchronous resets come
from the ``rst_n`` pin through a bypass mux in ``test_ctrl``.

Link and packets
================

A packet is a sequence of link entries with ``link_ctl`` high in both halves: one header entry,
L/2 payload entries and one CRC entry, followed by at least one idle entry. The first word of a
packet is launched on a rising edge of ``link_clk``. Header word 0 carries the VC, the type and the
12-bit line number, and header word 1 carries the 11-bit length in pixels and a 5-bit header check.
The header check is a CRC-5 (polynomial 0x05, initial value 0x1F) over the 27 header bits. The CRC
word is a CRC-16/CCITT-FALSE over both header words and the payload. The bit fields, the validity
rules and the framing errors are given in the Zofingen-DHUB interface document, section Link.

The parser checks the header before it steers the first payload entry, so a flipped VC bit, a bad
length or a line number that its panel does not expect never reaches a bank. After any framing
error or bad header, the parser discards entries until an idle entry is seen.

Throughput
----------

An 800-pixel line is 400 payload entries plus the header, CRC and idle entries, so it takes 403 link
cycles (806 words). At 50 MHz the link therefore offers:

    800 / 806 x 100 Mwords/s = 99.26 Mpixel/s

The throughput goal is 98 Mpixel/s of payload committed good (figure ``link_mpps`` of the workload
run), which leaves a margin of 1.3%. The core drains the FIFO at up to 117.5 M entries/s against
50 M written, so the FIFO never fills in normal operation. The three ports can take up to
3 x 58.75 Mpixel/s.

Each bank's single port sees at most 50 M writes/s (one VC streaming at full link rate) and at most
29.4 M reads/s (one pixel per two core cycles, two pixels per word). That is a load of:

    (50 + 29.375) / 117.5 = 0.68

of the core cycles, even when writer and reader share a macro. The writer wins the arbitration and the
reader's four-word prefetch FIFO absorbs the lost cycles.

Banks and ring
==============

Bank p has four macros. Ring word w (11 bits) is macro ``w[10:9]`` at address ``w[8:0]``. A line of
H_ACTIVE pixels takes WPL = H_ACTIVE/2 words, 256 to 512 words for H_ACTIVE of 512 to 1,024 pixels.
Each SRAM word is ``{pixel 2i+1, pixel 2i}``, with the first pixel in the low half.

Ring placement
--------------

Ring positions are 24-bit and count modulo 2^24. The writer keeps ``frame_base`` (24 bits, reset 0),
``frame_id`` (2 bits, reset 0), ``tag_offset`` (3 bits, reset 0), ``last_line`` (12 bits) and
``started`` (reset 0). Panel reset and link reset both clear them.

* A header-valid line n for this VC starts a new frame when ``started`` is 0, when n is 0 or when n is
  below ``last_line``. For every new frame except the first after reset, ``frame_base`` advances by
  V_ACTIVE x WPL, ``frame_id`` by 1 and ``tag_offset`` by V_ACTIVE (modulo 8). The
  first line after reset uses ``frame_base`` = 0, ``frame_id`` = 0 and ``tag_offset`` = 0. A new frame
  raises ``frame_start`` to the framelock for one cycle.
* Line n starts at P = ``frame_base`` + n x WPL and ends at E = P + WPL (both modulo 2^24).
  Word i of the line is written at ring address (P + i) modulo 2,048, for at most WPL words.
* ``last_line`` takes n for every header-valid line, accepted or dropped.

The frame base is carried across frames, so positions run on without a jump at the frame boundary.
At 480 lines of 400 words the base advances by 192,000 per frame.

Space check
-----------

At header time the writer compares the line's start P with the reader's position r. With
d = (P - r) modulo 2^24, the line is accepted only if d + WPL <= 2,048. Otherwise it is dropped and
counted (LINES_DROPPED), and nothing is written. Both positions carry 24 bits, so d is the true
distance even when the reader stands still for a whole frame and the source writes more than the
ring ahead of it. A line that would overlap words the reader has not read is therefore always
dropped, as long as the writer stays less than 2^24 - 2,048 words ahead of r or behind it. A dropped line still counts for the
new-frame detection (``frame_base``, ``frame_id``, ``tag_offset``, ``frame_start`` and ``last_line``).
A line whose frame start fires a vsync is checked against r before that vsync. From LINK_RESET until
the next vsync r has no tie to the restarted writer, so a line of a frame that began with line 0 since
the LINK_RESET is checked against that frame's base instead, where the vsync it fires puts the reader.
Every other line is checked against r.

Tags
----

Each bank has eight tags ``{valid, good, line[11:0], frame_id[1:0]}``. Line n of a frame uses slot
(n + ``tag_offset``) modulo 8, which is the line's place in the sequence of all lines since reset,
modulo 8. Eight consecutive lines of that sequence therefore never share a slot, across frame
boundaries too, whatever V_ACTIVE is. With slots taken by n modulo 8 alone, the first lines of a frame
would take the slots of the previous frame's last lines whenever V_ACTIVE is not a multiple of 8.

On acceptance the line's slot is invalidated. At the commit the slot takes
``{1, crc_ok, n, frame_id}``. When the writer starts a frame, every slot that holds the new
``frame_id`` is invalidated too. Such a slot holds a line of the frame four back, which the new frame's
lost line in that slot would otherwise match (line n of frames k and k+4 share a slot whenever
4 x V_ACTIVE is a multiple of 8). A line aborted before its CRC entry (framing error or link reset) is
never committed and its slot stays invalid. Panel reset and link reset clear the tags.

Arbitration
-----------

Per macro the writer wins and the reader uses the remaining cycles. MBIST owns all twelve macros
while it runs.

Skew capacity
-------------

Source frame skew is absorbed by the ring. The timing generator counts one blank line after the
shared vsync before line 0 (section Reader, timing generator and port), and the leading source keeps
writing through it. With three lines of skew and 800-pixel lines, the leader's line 5 arrives while
its reader is still in line 0, so that line needs up to 2,035 words ahead of the reader:

    2,035 of 2,048 words

LINES-1 = 3 lines of skew therefore fit with 13 words to spare. Longer lines absorb less, and above
804 pixels the leader drops lines at three lines of skew. At LINES = 3 (1,536 words) the blank line
costs the two lines of skew that the smaller ring would otherwise absorb, which is one more reason to
keep LINES at 4.

The reference model checks these figures with a line-level simulation of the three banks: three
sources on one link served round robin, the reader freeing words as it reads, the space check, the
tags, the stale-frame rule, the framelock rules and the fill loop's freeze and reference. The
increment is held at NOMINAL_INC. The table below was made by ``python3 model/dhub_model.py skew``.
*peak* is the largest occupancy of the leading bank at a commit, *need* the largest d + WPL of an
accepted line, *band* the largest ``|fill - ref|`` of any bank over the samples taken while its loop
regulates, and the *dropped* and *black* columns count lines per bank over three frames. The last
block repeats two cases with line 0 at the first tick after vsync.

.. code-block:: text

   skew runs: 480 active lines, 3 source frames, increment held at NOMINAL_INC
   line 0 one line (H_ACTIVE + H_BLANK ticks) after vsync
   LINES  ring  pixels  skew  leading  peak  need  band  dropped A/B/C  black A/B/C    skew fault
   4      2048  800     0     A        835   953   0     0/0/0          0/0/0          none
   4      2048  800     0     C        678   800   0     0/0/0          0/0/0          none
   4      2048  800     3     A        1878  2000  0     0/0/0          0/0/0          none
   4      2048  800     3     C        2000  2035  400   0/0/0          0/0/0          none
   3      1536  800     2     A        1360  1478  1200  1399/0/0       1399/0/0       none
   3      1536  800     2     C        1241  1360  1200  0/0/1413       0/0/1413       none
   4      2048  800     4     A        2000  2000  2000  1425/0/0       1425/0/0       none
   4      2048  800     4     C        2000  2000  2000  475/0/1425     480/0/1425     A
   4      2048  800     5     A        2000  2000  2000  1425/0/955     1425/0/1435    C
   4      2048  800     5     C        2000  2000  2000  955/0/1425     1435/0/1425    A
   3      1536  800     3     A        1200  1200  1200  1431/0/0       1431/0/0       none
   3      1536  800     3     C        1200  1200  1200  957/0/1431     957/0/1431     A
   4      2048  1024    3     A        2048  2048  2048  1428/0/0       1428/0/0       none
   4      2048  1024    3     C        2048  2048  2048  0/0/1428       0/0/1428       none
   4      2048  1024    4     A        2048  2048  2048  1428/515/0     1428/515/0     none
   4      2048  1024    4     C        2048  2048  2048  0/0/1428       0/0/1428       none
   line 0 at the first tick after vsync
   LINES  ring  pixels  skew  leading  peak  need  band  dropped A/B/C  black A/B/C    skew fault
   4      2048  800     0     A        435   553   0     0/0/0          0/0/1440       none
   4      2048  800     0     C        400   400   0     0/0/0          0/0/1440       none
   4      2048  800     3     A        1478  1600  0     0/0/0          0/0/1440       none
   4      2048  800     3     C        1600  1635  400   0/0/0          1235/0/0       none

We read the runs as follows.

* At LINES = 4 with 800 pixels, no bank drops a line or shows one black up to three lines of skew, in
  both VC orders, and the fill stays within one line (400 words) of the reference.
* With line 0 at the first tick after vsync, the panel whose frame start completes the round shows
  every line black, even at zero skew. Its line 0 is checked at the first tick after vsync, but that
  vsync was fired by the same line's header, and the line commits one packet time (8.06 us) later.
  Because the source's line rate equals the panel's, every later line is late as well. The blank line
  after vsync removes this (design review, DR-16).
* Beyond the limit the leader drops lines. At exactly LINES lines of skew the skew fault depends on
  the link order. With A leading, the lagging source's first header can come before the leader's
  header of line 4, and then no fault is raised. A bench run beyond the limit must therefore use
  C leading or more than four lines.
* A flagged panel's next frame is stale, so its reader stands still at the base of the frame to come
  while its source writes that whole frame. Every line that does not fit ahead of the standing reader
  is dropped, which is why the dropped and black counts of the flagged panel nearly agree.
* The timeout fires on the header of line LINES whether or not that line fits the ring, so it also
  fires at LINES = 3 and for lines too long to fit (LINES = 3, three lines of skew, C leading).

Reader, timing generator and port
=================================

The timing generator of each panel counts ticks. The registers H_ACTIVE (pixels), H_BLANK (ticks,
at least 4), V_ACTIVE (lines, 1 to 4,095) and V_BLANK (lines, with V_ACTIVE + V_BLANK at least
LINES) set the frame.

* On the shared vsync the generator restarts and counts one blank line (H_ACTIVE + H_BLANK ticks,
  DE low). The first active tick of line 0 comes H_ACTIVE + H_BLANK + 1 ticks after the vsync
  reaches the generator.
* Each line is H_ACTIVE active ticks followed by H_BLANK blank ticks. After V_ACTIVE lines the
  generator counts the remaining vertical blanking, V_BLANK blank lines, and then waits with DE low
  for the next vsync.
* A vsync during the active lines restarts the frame and is counted (FRAME_RESTARTS). A vsync during
  the leading blank line, the trailing blank lines or the wait restarts the frame without being
  counted.
* After panel reset DE stays low until the first vsync.

The leading blank line is there for the panel whose frame start completes a round. Its vsync is
fired by the header of its own line 0, which commits one packet time (8.06 us) later. With line 0 at
the first tick after vsync that line, and at equal line rates every later one, would be checked
before its commit and shown black. One line is the least that covers the packet time, and every
further blank line after vsync would cost ring space, because the leading source keeps writing.

At the first active tick of output line v (v below V_ACTIVE) the reader checks ``tag[v mod 8]``. The
line is shown when the tag is valid and good, holds line v and holds the ``frame_id`` latched at
vsync. The reader then fetches the line's WPL words from ``base`` + v x WPL through a four-word
prefetch FIFO and unpacks them, low half first. Otherwise the line is shown black (data 0x0000, DE
still high on every active tick) and counted in LINES_BLACK. A tag that is valid for line v but bad
counts as bad. An invalid tag or a mismatch of line or frame counts as missing, and a missing line is
an underrun for the fill loop (UNDERRUNS). An empty prefetch FIFO when a pixel is due shows that pixel
as 0 and counts an underrun.

At vsync the reader latches ``base``, ``frame_id`` and ``tag_offset`` from the writer, which belong to
the newest frame that the writer has started, or to its first frame while it has started none.
Output line v then checks slot (v + ``tag_offset``) modulo 8. The reader position r is ``base`` + v x WPL plus the words already
fetched. Before the first vsync r is 0, and during the leading blank line r is ``base``. A black line
advances r by WPL at its end, and after the last line r = ``base`` + V_ACTIVE x WPL. Panel reset sets
r to 0. The writer uses r for its space check.

A frame is stale at a vsync when the writer's ``frame_id`` equals the latched one and a line of the
latched frame has begun on the port. After ``rst_n`` or PANEL_RESET the latch holds ``frame_id`` 0 at
``base`` 0, the writer's first frame. The source's last lines of a stale frame may have overwritten
its first lines once the reader had passed them, so the frame is shown black, every line counted as
missing. r is kept where it is, with no rewind to ``base``, and the black lines of a stale frame do
not advance it. The frame after it is latched as usual at the next vsync.

LINK_RESET clears the writers' frame state (``frame_base``, ``frame_id``, ``tag_offset``) and tags and
aborts open lines, while the readers keep the frame they latched and their position r. Because the
writers count positions from 0 again, it clears bits [23:12] of r. From LINK_RESET until the next
vsync a reader matches no tag, so every line is black, and no line marks the latched frame as begun
for the stale rule. The reader keeps its stale flag, so a stale frame's black lines still leave r
alone. The next vsync therefore latches the writer's newest frame and re-aligns the reader with it.

The port registers data and DE on ``pclk``. DE is a pixel valid per panel clock: it is high for exactly
one panel clock per active tick, with the pixel on data, and between ticks DE is low and data is
0x0000. The pixel and DE reach the pins a fixed number of panel clocks after the tick.

Fill loop and phase accumulator
===============================

Each panel's loop holds the bank fill at the level that it had at the last vsync, so every panel
settles at its own skew and none of them fights the framelock.

* The fill (12 bits, words) is (E_newest - r) modulo 4,096 when that is at most 2,048, and 0
  otherwise. E_newest is the end of the newest good line that the writer has committed, in any
  frame. A full ring reads 2,048, and a result above 2,048 (no good line ahead of r) reads 0.
* The fill is sampled once per output line, 4 ``clk`` cycles after the accumulator step whose carry
  is the line's first active tick, and never in vertical blanking.
* The reference ``ref`` is the fill sampled at the first good output line after each vsync. That
  sample makes no update, because its error is zero by definition.
* The error e = fill - ref is an exact 13-bit signed difference. Both values lie in 0 to 2,048, so e
  lies in -2,048 to 2,048 and needs no saturation.

With the registers NOMINAL_INC (32 bits), KP and KI (16 bits unsigned), I_LIMIT (31 bits unsigned),
INC_MIN and INC_MAX (32 bits unsigned), one update is:

* P = KP x e, signed 32 bits, exact.
* I = clamp(I + KI x e, -I_LIMIT, +I_LIMIT), signed 32 bits. The sum is formed wide enough that it
  never wraps before the clamp.
* increment = clamp(NOMINAL_INC + P + I, INC_MIN, INC_MAX), formed at 34 bits signed, where I is the
  integrator just updated. A sum below INC_MIN gives INC_MIN and a sum above INC_MAX gives INC_MAX.

INC_MIN must not exceed INC_MAX, and INC_MIN must be above 0. The reference model's ``loop_step``
gives the exact result of one update, and the loop vectors in ``tests/cases`` exercise both clamps,
including sums that would wrap 32 bits without them.

Hold and freeze
---------------

* Integrator hold (I unchanged, P still applies): the sampled line is missing (underrun), or the link
  is in reset.
* Freeze (increment and I unchanged): every vsync freezes the loop until the first good output line
  after it, whose sample loads ``ref``. Updates start with the next sample.
* The writer's commit of line V_ACTIVE-1, good or bad, freezes the loop (writer signal
  ``last_line_commit``) until the first good line after the next vsync. A line dropped by the space
  check or aborted before its CRC entry freezes nothing. Without this freeze the fill falls through
  the source's vertical blanking while the reader drains the last lines, and the loop would pull the
  panel rate every frame.
* Reset and panel reset enter the same frozen state, so the loop starts at the first good line after
  the first vsync. Panel reset sets I = 0, the increment to NOMINAL_INC and the accumulator to 0.

After lock, ``|fill - ref|`` stays within one line (WPL words) on every sample taken while the loop
regulates. A committed line moves the fill by WPL words at once, so the band can't be narrower.
Samples taken while the loop is frozen are not judged, because the fill runs down through the
source's blanking by design. The model's skew run shows a band of at most 400 words with 800-pixel
lines.

Latency
-------

The increment register takes the result exactly 5 ``clk`` cycles after the fill sample register:

#. error e = fill - ref, 13 bits exact
#. radix-4 Booth partial products (seven rows and a row of negation bits) and carry-save trees for
   KP x e and KI x e
#. integrator add with the KI product merged in carry-save form, then the clamp (the only loop)
#. NOMINAL_INC + P + I by a 3:2 row and one carry-propagate add
#. clamp into the increment register

Assertions in ``fill_loop`` check in every simulation that an update lands exactly 5 cycles after
its sample, that the increment stays within INC_MIN to INC_MAX and that the integrator stays within
+/-I_LIMIT.

Phase accumulator
-----------------

On every panel cycle (``panel_step``) the accumulator adds the increment, ``acc <= acc + increment``,
and the carry out is the tick. This is a one-cycle 32-bit add, so a port carries at most one pixel
every two core cycles (58.75 Mpixel/s). At NOMINAL_INC = 0x80000000 a tick comes every second panel
clock.

Framelock and shared vsync
==========================

The framelock controller works in rounds. Its inputs are ``frame_start[2:0]`` from the writers,
``live[2:0]`` (the inverse of each panel's effective reset), the link reset and the header-valid
lines with their line numbers, taken before the space check.

* A frame start counts only if its line number is below LINES. After a panel's reset (panel or link),
  its first frame start counts only if its line number is 0. A panel released mid-frame starts its
  writer's frame on whatever line comes next, and that must not open a round for the others.
* The controller is idle until a live panel's frame start counts. The set of the round is the set of
  live panels at that moment.
* vsync fires when every panel of the set has started in this round.
* vsync also fires (timeout) when the leader has run LINES lines ahead: when a started panel of the
  set receives a header-valid line with number LINES or above, accepted or dropped; or, since a
  panel with V_ACTIVE of LINES or less sends no line LINES, when such a panel of the set has counted
  LINES line times of its own H_ACTIVE + H_BLANK pixel ticks since its frame start in this round.
  Each started panel counts for itself, so the round ends whichever panels leave the set. The
  header counts even when the line does not fit the ring, so the timeout also fires for lines too
  long to be held. The panels that had not started are flagged (SKEW_FAULT per panel, sticky,
  interrupt), and their late frame start before the next round is ignored.
* Panels in reset are not in the set and ignore vsync.
* FRAME_COUNT (16 bits) counts the vsyncs.

The skew limit is therefore LINES-1 lines for every setting that the register table allows. The
timeout also keeps the other panels running when one panel's source is absent. A panel's frame
after a vsync lasts V_ACTIVE + V_BLANK + 1 lines, and its source's frame period must cover it.
V_ACTIVE + V_BLANK must be at least LINES, so that period is longer than LINES line times and the
round ends before a started panel's next frame begins.

vsync is registered in the framelock and then passes two equal register stages per panel, placed near
each timing generator, so the three timing generators see it in the same cycle. An assertion in
``dhub_core`` checks in every simulation that the panels which have been out of reset for the last
three cycles see the shared vsync in the same cycle.

Resets
======

Every reset is asserted asynchronously and released synchronously in its own domain. While a domain
is in reset its port accepts nothing: link words are dropped (the parser then waits for an idle entry
before it frames a packet), and SPI frames are ignored while ``clk`` is in reset. The link capture's
control bits reset high, so the entries written before the pins reach the capture are never idle, and
the first idle entry the parser sees is one on the pins.

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 28

   * - reset
     - clears
     - minimum length
     - first access after release
   * - ``rst_n`` pin
     - everything. ``clk`` and ``link_clk`` domains release through two-flop synchronisers
       (wrapper ``reset_sync``)
     - 100 ns, with clocks running or not
     - first ``spi_cs_n`` fall at least 100 ns after ``rst_n`` rises
   * - SPI frame reset
     - SPI frame logic, held while ``rst_n`` is low or ``spi_cs_n`` is high. The write-request toggle
       and its address and data registers are reset by ``rst_n`` only
     - ``spi_cs_n`` high for 100 ns between frames
     - the frame that the ``spi_cs_n`` fall opens
   * - CONTROL.LINK_RESET (reset 1)
     - link domain (released after 2 ``link_clk`` edges), the FIFO on both sides, the parser, the
       writers' open lines (aborted, never committed), the writers' frame state (``frame_base``,
       ``frame_id``, ``tag_offset``) and tags, the framelock round. The panels show black lines until
       the next vsync
     - 4 ``link_clk`` cycles, met by any two SPI writes
     - the first packet after an idle entry
   * - CONTROL.PANEL_RESET[p] (reset 1)
     - writer, reader, fill loop, accumulator, timing generator, tags and port of panel p. The port
       drives DE and data low
     - 4 ``clk`` cycles
     - the next header-valid line of the VC, placed at ``frame_base`` 0

The effective soft reset of a domain is its register bit or MBIST busy, so soft resets can't be
released while MBIST runs. The SPI frame logic is released by the ``spi_cs_n`` fall, which in mode 0
comes at least half an ``spi_sclk`` period before the first rising edge. A two-flop synchroniser on
``spi_sclk`` would not work, because ``spi_sclk`` runs only inside a frame. Because the request
toggle sits outside the ``spi_cs_n`` reset, a frame end or an abort can neither clear nor repeat a
request.

Test
====

``test_mode`` is a static strap on a pad without a pull. The board must tie it low in functional
use. It may change only while ``rst_n`` is low, and a reset must follow. A floating ``test_mode``
would let ``link_ctl``, which is high for most link cycles, assert the scan enable, and it would
switch the test clock muxes and the reset bypass (design review, DR-24).

Scan
----

* 16 chains, stitched by location after placement. Chain k starts at the ``link_data[k]`` pad input
  (``scan_in[k]``), runs through the scan flops of the k-th slice of the core counted from the west
  edge and ends at the port register of ``pc_data[k]`` (``scan_out[k]``). The port registers are the
  chain ends, so no mux sits between a port register and its pad, and no chain ends on the first
  stage of a synchroniser.
* ``scan_en`` is ``test_mode`` AND ``link_ctl``, formed by one gate (``scan_enable_and``) placed
  beside the ``link_ctl`` pad. With ``test_mode`` low, ``link_ctl`` only frames packets.
* Scan inputs and scan enable use the link input pads (sg13g2_IOPadIn, west edge). Besides the D
  pins of the link capture registers, each ``link_data`` pad input reaches exactly one SCD pin, the
  head of its chain.
* The requirements put the scan chains on panel pins. Only the scan outputs are there, on
  ``pc_data``. The scan inputs and the scan enable come in on input pads, because an input on a panel
  pin would need a bidirectional pad. This is a deliberate departure (design review, DR-17 and
  DR-19).
* Every panel pad is an output pad, so panel A drives its pins in test mode like panels B and C.
* Shift at 25 MHz (40 ns) on the ``clk`` pad. In test mode every register is on ``clk``.
* The falling-edge flops of a slice (link capture and forwarded clocks) come first in its chain,
  ahead of every rising-edge flop, so no lockup latch is needed. A chain that starts with them
  takes its first bit in the cycle in which it is driven.
* The flop ahead of each port register in a chain is on the core clock, so the port register's SCD
  path in func is a timed ``clk`` path and not a crossing.
* Clock gates are ``sg13g2_slgcp_1`` with TE on ``scan_en``.

The tester drives ``link_data``, ``link_ctl``, ``spi_mosi`` and ``spi_cs_n`` 2.0 to 4.0 ns after each
``clk`` edge and strobes the outputs 4 ns before the next shift edge, 36 ns into the 40 ns cycle.
Between a change of ``link_ctl`` (the scan enable) and the next capture pulse or shift edge at least
one whole 40 ns shift cycle must pass.

Shift and capture hold the scan enable by case analysis on the ``link_ctl`` pad input (1 in shift,
0 in capture), so its switching is timed in neither mode. The flow's constraints bound every path
from ``link_ctl`` to the scan enable (SCE) and clock-gate enable pins by the 20 ns half shift cycle,
so placement, clock tree and routing repair hold the enable tree to it. Sign-off does not check that
bound (design review, DR-20).

The timer keeps the SCD check whatever SE holds. In func, mbist and capture the paths from the
``link_data`` pads to the chain heads' SCD pins are therefore bounded by the 20 ns half shift cycle
that a falling-edge chain head leaves them (``set_max_delay`` to the SCD pins). Because the bound
names the SCD pins, the paths to the link capture registers keep their input budget. Shift
checks setup and hold of the same paths against ``clk``.

In capture the link registers take ``link_data`` from the tester's 2.0 to 4.0 ns window on the test
clock. A rise register wants delay on its input for hold at the next rising edge, and a fall
register bounds that delay by setup at the falling edge half a capture cycle (4.255 ns) later. The
pads' falling output is about 0.7 ns slower than their rising one at the slow corner, which
narrows the window further. The flow repairs hold one mode at a time, so its shift passes carry the
fall registers' capture setup as a budget (half the capture period less 0.3 ns) and put the rise
registers' and chain heads' delay after the split to the fall register. A last pass for
``link_clk`` alone, at the clock tree stage and after routing, then repairs the fall registers' own
hold in func with the smaller delay cells. The link clock multiplexer takes ``clk`` two buffer
stages above the leaves and the SPI multiplexer three, which keeps the link and SPI registers
within the port skew limits in capture and shift.

MBIST
-----

The MBIST runs March C- on ``clk`` at speed over all twelve macros at once, through the functional
port via the mux in ``sram_wrap``, so the march also covers the functional pins. The sequence is
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) with the backgrounds 0x00000000 and
0xFFFFFFFF. That is 10 x 512 = 5,120 operations plus the pipeline, about 44 us. It starts only while
LINK_RESET and all PANEL_RESET bits are set and shows march data on no port. The banks end
all-zero, and the panel resets clear the tags before the banks are used again. A bench run drives
it, so the gate-level simulation of the sign-off repeats it on the final netlist.

Memories
========

Each RM_IHPSG13_1P_512x32_c2_bm_bist is 416.64 x 191.34 um, with its pins on one edge and Metal1 to
Metal4 blocked. A line of up to 1,024 pixels fits one macro's 512 words, and the nominal 800 pixels
use 400. ``A_DLY`` is tied to 1 and ``A_BM`` to all ones (full-word writes). ``A_BIST_EN`` is tied low
and the other ``A_BIST_`` inputs are tied off. ``A_DOUT`` goes into a register in ``sram_wrap`` with no
logic in front, because clock to ``A_DOUT`` is 6.38 ns at the slow corner.

Floorplan
=========

Pads and die
------------

The 98 pads are placed by edge as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - signal pads
     - supply pads
     - total
   * - west
     - 22 (clock, reset, test, interrupt, link)
     - VDD, VSS, IOVDD
     - 25
   * - south
     - 22 (panel C, SPI)
     - VDD, VSS, IOVSS
     - 25
   * - north
     - 18 (panel A)
     - 2 VDD, VSS, 2 IOVDD, IOVSS
     - 24
   * - east
     - 18 (panel B)
     - VDD, 2 VSS, IOVDD, 2 IOVSS
     - 24

No signal pad is bidirectional. Inputs use sg13g2_IOPadIn, the 54 panel pads sg13g2_IOPadOut16mA,
``irq`` sg13g2_IOPadOut4mA and ``spi_miso`` sg13g2_IOPadTriOut4mA. Every output pin but ``spi_miso``
is specified for a 10 pF board load. The kit tables every tristate pad only up to 10 pF of total
load, and sg13g2_IOPadTriOut4mA adds its own 0.17 pF pin, so ``spi_miso`` is specified for a board
load of at most 9.5 pF. The requirements give no SPI load. The Liberty capacitance and transition limits of the output pads lie below that
load (2.1 to 6.5 pF for sg13g2_IOPadOut16mA over the corners), so the load is bounded by the pads'
delay tables instead, and sign-off holds the output pad pins to them (design review, DR-18). The
delay tables of sg13g2_IOPadOut16mA reach 15 pF and those of the 4 mA pads 10 pF. The kit tables its
bidirectional pads only up to 10 pF of total load, and sg13g2_IOPadInOut16mA adds its own 0.27 pF
input pin to the board load, so a panel pin can't double as a scan input. The scan inputs use the
link input pads instead (section Scan). The floorplan check holds every port to its pad cell and
edge.

The longest edge has 25 pads. With 80 um pads, a 5 um I/O filler on each side of a supply pad that
meets another pad (six on the west and south edges), 180 um corner cells and a 140 um offset for the
bond pads and the seal ring on each side, the die edge is:

    25 x 80 + 6 x 5 + 2 x 180 + 2 x 140 = 2,670 um

The core is what remains inside the pad ring (180 um), the offset and a 40 um clearance for the core
power ring on each side:

    2,670 - 2 x (140 + 180 + 40) = 1,950 um

For comparison, a core at 53% utilisation would hold the twelve macros (12 x 416.64 x 191.34 um =
0.957 mm^2) and about 0.49 mm^2 of standard cells, with the keep-out's 4% of the core left out, in
1.45 / 0.53 / 0.96 = 2.85 mm^2, an edge of about 1,688 um. The pad ring therefore sets the outline,
a square die of 2,670 um (7,128,900 um^2, the specification's die-area limit). The outline is fixed
at RTL freeze.

Keep-out
--------

The north-east corner of the core, a square of one fifth of the core edge (1,950 / 5 = 390 um), is
reserved for the process and temperature monitor of the automotive-grade revision. It has a hard
placement blockage and routing blockages on Metal1 to TopMetal1, so only TopMetal2 crosses it.

Placement
---------

Core coordinates are given from the lower-left corner of the core.

.. code-block:: text

    y 1950 +----------------------------------+--------+
           | port A band                      |  keep- |
           |   [A0][A1]   bank A, pins south  |  out   |
           |   [A2][A3]                       | 390 um |
           |   panel A logic                  +--------+
    west   | link rx,                [B0][B1] port B  |  east
    pads   | parser,   SPI, regs,    [B2][B3] band    |  pads
           | framelock, MBIST        panel B logic    |
           |   panel C logic                          |
           |   [C0][C1]   bank C, pins north          |
           |   [C2][C3]   port C band                 |
    y 0    +------------------------------------------+
         x 0                                       x 1950

* Each bank is two rows of two macros, with a 50 um channel beside every pin edge and a 40 um gap
  between the columns. A bank is 2 x 416.64 + 40 = 873 um wide.
* Macros are placed R0 or MX only, never rotated. Banks A and B face their pins south and bank C
  faces north. A quarter turn would put the macros' Metal4 supply stripes parallel to the Metal5
  straps.
* Bank A sits against the north port band west of the keep-out, bank C against the south port band,
  and bank B against the east port band below the keep-out, with panel B's logic below it.
* Each panel's writer, reader, loop, accumulator and timing generator sit on the pin side of their
  bank. Its port registers and divider sit in a 100 um band along its pad edge.
* The link receiver sits against the west edge at the link pads, with the ``link_clk`` root and the
  capture flops within 100 um of their pads. Parser, register file, framelock and MBIST sit in the
  centre-west, so the write buses to the three banks and the shared vsync run outward from the
  middle.
* Spare groups (flops, NAND, NOR, mux, inverters, inputs tied) sit on a grid of at most 350 um pitch,
  so every cell is within 250 um of one (half the diagonal of a 350 um square is 247 um).
* Decap of at least 8% of the standard-cell area is spread across the core before detailed routing.

Power grid
==========

* Metal1 rails, Metal5 horizontal and TopMetal1 vertical straps over the whole core and over the
  macros, a core ring, and TopMetal2 where it lowers the drop. Each supply pad joins the ring.
* The core ring is a VDD and a VSS ring, each 10 um wide on TopMetal2 (north and south) and
  TopMetal1 (east and west), 5.0 um apart: the kit's recommended rule TM2.bR asks 5.0 um beside a
  TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um.
* TopMetal1 straps are 2.5 um wide at a 20 um pitch. The Metal1 rails are fed only at the via
  stacks under these straps, so the pitch sets how many cells share one rail segment. With 4 um
  straps every 40 um and a clock tree of sg13g2_buf_16, a VSS rail segment under two clock buffers
  of adjacent rows carried 139% of the current-density limit. The finer straps halve the cells per
  segment, and their via stacks take 12.5% of the vertical tracks. Narrower straps leave no room
  for a TopVia1 onto the Metal5 straps.
* The clock tree is built from sg13g2_buf_8, with sg13g2_buf_4 where the tree builder clusters
  leaves, to lower the current into those rail segments and the clock power. Tree nets that run
  more than 600 um are driven by sg13g2_buf_16, because a register near the driver of such a net
  saw 164.6 ps of clock slew at the typical corner behind a sg13g2_buf_8. Loads beyond 250 um are
  reached through chains of sg13g2_buf_16 repeaters with no wire over 250 um, the last at the
  centre of its loads. The chains are measured on a legal placement and measured again once the
  repeaters are legal, since legalisation moves cells that land over an SRAM by up to 110 um. Where the net's driver is weak (a pad, a clock gate, a multiplexer) or the
  net also clocks registers, the chain starts with a sg13g2_buf_8 beside the driver. A
  sg13g2_buf_8 with a load beyond 250 um becomes a sg13g2_buf_16. The own current-density check
  reads the rail segments under these drivers.
* Clock nets that drive only buffers, gates and multiplexers are routed on Metal4 and above, so
  they cross the SRAMs (which block Metal1 to Metal4) on Metal5 and TopMetal1 instead of running
  around them on Metal2 and Metal3. The router keeps the nets that clock registers on the signal
  layers. The clock multiplexers are sg13g2_mux2_2, and each panel divider's loads beyond 50 um
  sit behind the buffer that drives its clock multiplexer input.
* Each clock gate stands beside the one buffer it drives, and each SRAM's read registers stand at
  its A_DOUT pins. The SRAM clock is taken ahead of the read-data gate (section Clock gating).
  The tree builder keeps its buffers out of the channels between the SRAMs, so a leaf whose
  registers all lie more than 150 um from it moves to their centre; the net that feeds it grows
  instead. Tree buffers of size 2 or 4 with a load beyond 150 um become sg13g2_buf_8.
* Five VDD and five VSS core pads feed the grid, on all four edges. The I/O ring has four IOVDD and
  four IOVSS pads.
* The macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are vertical Metal4 stripes, and most of ``VDD!``
  lies in a 38.8 um band at the pin edge. The Metal5 pitch over the macros puts straps of each net
  across that band and across every full-height stripe, and the floorplan script checks that every
  macro supply stripe has vias.

The targets apply at 1.25 times the power of the peak load, the window of the workload run in which
the link runs at full rate and all three panels stream. Static IR drop must stay within 2% per rail
at that power. Because the drop scales with the current, the limit at the peak load's own power is:

    2% / 1.25 = 1.6%, or 19.2 mV at 1.20 V

Current density must stay under 70% of the technology LEF's DCCURRENTDENSITY at 1.25 times the power,
so the limit at the peak load's current is 70% / 1.25 = 56%. It is checked on every wire and cut from
the sign-off's current files.

Clock gating
============

Every register group of eight or more flops that shares a load condition, and loads in fewer than
half of the workload's cycles, is clocked through a ``clock_gate`` wrapper around the kit cell
``sg13g2_slgcp_1``. A gated register has no enable multiplexer: it loads its next value at every
edge of its gated clock. A group's duty counts every cycle in which it may change, so its
synchronous clears and zero loads open the gate as well. The duty below is the share of core
cycles (of ``link_clk`` cycles for the FIFO entries, of ``spi_sclk`` cycles for the SPI write data)
in which the load condition is true, measured in the workload run of the testbench.

Each enable is taken from a register or from a few gates after one, because the gate's clock pin
is reached earlier than its registers by the insertion delay of its subtree (0.3 to 0.5 ns at a
period of 8.510 ns). Where the exact load condition ends in a deep compare, the gate opens on a
wider condition that is timed early, and the register keeps that compare as its own next-state
logic. These groups are marked "wide" in the table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 34 12

   * - unit
     - registers
     - flops
     - gate enable
     - duty
   * - ``sram_wrap`` (12)
     - ``rdata``
     - 32 each
     - ``read_pending``, a flop set from ``A_MEN`` and ``A_REN`` of the edge before (MBIST reads
       included)
     - 0.021 to 0.023
   * - ``cdc_fifo``
     - ``memory`` entry k (8)
     - 34 each
     - not full and write pointer at k
     - 0.119 to 0.168
   * - ``cdc_fifo``
     - ``read_data``
     - 34
     - not empty
     - 0.405
   * - ``pkt_parser``
     - ``words_left``, ``crc``
     - 26
     - link reset, a header word or a payload word (wide)
     - 0.319
   * - ``pkt_parser``
     - ``line_number``
     - 12
     - a header word (wide)
     - 0.0007
   * - ``pkt_parser``
     - ``word_data``
     - 32
     - ``take_word``
     - 0.270
   * - ``framelock``
     - ``frame_count``
     - 16
     - no link reset, and a round open or a frame start (wide)
     - 0.00004
   * - ``line_writer`` (3)
     - ``write_data``
     - 32
     - clear or the panel's ``word_valid``
     - 0.139
   * - ``line_writer`` (3)
     - ``started``, ``last_line``, ``line_q``, ``line_slot``, ``frame_base``, ``frame_id``,
       ``tag_offset``
     - 45
     - clear or ``line_start`` (wide for the frame registers)
     - 0.049
   * - ``line_writer`` (3)
     - ``write_position``, ``words_left``
     - 22
     - clear, ``header_q`` or ``write_enable``
     - 0.139
   * - ``line_writer`` (3)
     - ``newest_end``
     - 12
     - clear, or a good line committed
     - 0.049
   * - ``line_writer`` (3)
     - ``valid_table``
     - 8
     - clear, a commit or ``header_q`` (wide)
     - 0.049
   * - ``line_writer`` (3)
     - ``line_table``, ``frame_table``, ``good_table`` of slot k (8)
     - 15 each
     - clear, or a commit into slot k
     - 0.049
   * - ``line_reader`` (3)
     - ``read_position``, ``words_to_fetch``
     - 23
     - clear, vsync, line begin, line end or ``read_request`` (wide)
     - 0.139
   * - ``line_reader`` (3)
     - ``fifo_word`` entry k (4)
     - 32 each
     - a push into entry k, outside clear and vsync
     - 0.022
   * - ``fill_loop`` (3)
     - ``fill_sample``
     - 12
     - clear or ``sample``
     - 0.049
   * - ``fill_loop`` (3)
     - ``fill_ref``
     - 12
     - clear, or ``sample`` with ``resume``
     - 0.049
   * - ``fill_loop`` (3)
     - ``error_q``
     - 13
     - clear or ``stage_load[1]``
     - 0.049
   * - ``fill_loop`` (3)
     - ``p_sum_q``, ``p_carry_q``, ``i_sum_q``, ``i_carry_q``
     - 126
     - clear or ``stage_load[2]``
     - 0.049
   * - ``fill_loop`` (3)
     - ``proportional_q``
     - 32
     - clear or ``stage_load[3]``
     - 0.049
   * - ``fill_loop`` (3)
     - ``integral``
     - 32
     - clear, or ``update[3]`` without ``hold[3]``
     - 0.049
   * - ``fill_loop`` (3)
     - ``total_q``
     - 34
     - clear or ``stage_load[4]``
     - 0.049
   * - ``fill_loop`` (3)
     - ``increment``
     - 32
     - clear or ``update[5]``
     - 0.049
   * - ``timing_gen`` (3)
     - ``frame_state``, ``horizontal_blank``, ``h_count``, ``v_count``
     - 27
     - clear, vsync, or a step with a tick outside WAIT_VSYNC
     - 0.301
   * - ``reg_file``
     - ``read_value``, ``read_ack``
     - 33
     - ``read_strobe``
     - 0.0001
   * - ``reg_file``
     - ``link_count`` i (5)
     - 16 each
     - a write to the counter or its event
     - below 0.001
   * - ``reg_file``
     - ``panel_count`` of each panel and event (12)
     - 16 each
     - a write to the counter or its event
     - below 0.001
   * - ``spi_slave``
     - ``write_data``, ``write_toggle``
     - 33
     - the last bit of a write frame
     - 0.008

We add 125 gates for 3,244 flops to the 31 that release 1.1 has (the ten settings gates of each
panel and the MBIST controller's). The fill loop's ``stage_load`` is a four-flop shift register on
the free-running clock. A sample or a clear sets its first stage, and a clear sets all four. A
filter stage is clocked on the edge after its inputs changed. The settings change only while
PANEL_RESET is set, so the clear carries them through every stage.

The SRAM read data register loads ``A_DOUT`` only on the edge after a read, which is the only time
the macro changes ``A_DOUT``. Every user of the read data (the line reader and the MBIST compare)
samples it two edges after the read was issued, as before. The macros themselves stay on the
free-running clock. Each A_CLK is driven from the net at its read-data gate's clock pin, through a
chain that copies the tree stages between the gate and the read registers with a sg13g2_buf_8 in
place of the gate. A macro clocked below the gate would get an edge only while its read data loads,
and every write would be lost, so the flow stops when a macro clock pin lies below any clock gate.
The read registers are clocked a little after the macro, which adds to the read path's setup time.

Registers that stay on the free-running clock
---------------------------------------------

- The line readers' pixel registers load DE and data, or zero, at every step. A gated copy would
  hold the last pixel while DE is low, where the interface requires 0x0000.
- The phase accumulators (a one-cycle loop at a duty of 0.52) and the timing generators' pixel
  outputs load at every step.
- The line writers' position product, frame size and next base load in every cycle.
- Synchronisers (``sync2``, ``reset_sync`` and the FIFO pointer synchronisers) and the link
  capture registers are never gated.

Test enable and reset
---------------------

The test enable of every gate is ``scan_en`` (``clock_gate_test_enable`` of test control), so every
gate is open during scan shift, and in capture each gate follows its own enable.

Every gated register has an asynchronous reset, or none at all (the FIFO entries and the FIFO read
register, and the parser's word and line number), so no gate needs to be open while ``rst_n`` is
low. Synchronous clears (PANEL_RESET, LINK_RESET and the counter clears) are part of the enables.
The settings gates and the MBIST gate are the exception, because their reset values must also load
on a clock edge, and they keep their test enable ORed with the inverted reset.

Budgets
=======

All budgets are at the slow corner (1.08 V, 125 C) with 5% OCV, 0.25 ns setup uncertainty and 50 ps
hold uncertainty.

SRAM read
    8.510 - 0.25 (uncertainty) - 6.48 x 1.05 (access at a realistic clock slew and load, with OCV)
    - 0.33 (scan-flop setup) = 1.1 ns for wire and skew, so ``A_DOUT`` goes to a register within about
    100 um. Address and data into the macro have over 4 ns. Their hold of 0.85 to 0.91 ns needs
    buffering on about 528 pins (12 macros x 44 input pins).
Phase accumulator
    One 32-bit add in one cycle, 8.510 - 0.25 = 8.26 ns less 5% OCV. A hand-written prefix adder is
    used if synthesis does not meet it.
Fill loop
    Exactly 5 cycles from the fill sample register to the increment register, in the five stages
    above. The integrator add and its clamp (stage 3) is the only loop. The ``fill_loop`` assertions
    check the latency and both clamps in every bench run.
Shared vsync
    One register in the framelock and two equal register stages per panel, the last two placed near
    each timing generator. Each stage has a full cycle, and the three timing generators see vsync in
    the same cycle, which the ``dhub_core`` assertion checks in every bench run.
Link capture
    Data is valid from 4.0 ns after each ``link_clk`` edge until 1.0 ns after the next edge. The
    capturing edge comes 10.0 ns after the launching edge, so setup has 10.0 - 4.0 = 6.0 ns and hold
    has 1.0 ns, before uncertainty and the clock insertion delay. The capture flops sit at the pads on
    a short ``link_clk`` tree, and hold is met at the fast corner by data delay, not by a slower
    clock.
Panel output
    The receiver needs data 7.0 ns before and 2.0 ns after the rising edge of ``p?_clk``, so that edge
    must land between 7.0 and 15.02 ns after the data launch. The falling-edge ``clk`` register puts
    it at 8.510 + 4.255 = 12.765 ns. Setup has 12.765 - 7.0 = 5.765 ns and hold has
    17.020 - 12.765 - 2.0 = 2.255 ns. After 0.25 ns uncertainty, 0.43 ns OCV on two 4.3 ns pad delays
    and about 0.7 ns of extra data-side delay (leaf buffer and clock to output), about 4.4 ns of setup
    margin remains, and the hold margin is about 2.5 ns (the extra data delay helps hold, the
    OCV and 0.05 ns uncertainty cost it). A forwarded clock from the falling edge of ``pclk``
    (8.51 ns) would leave only 1.51 ns of window. Each port register sits at its pad on a balanced
    ``pclk`` tree and drives identical 16 mA pads into 10 pF.
Hold
    Hold is closed at the fast corner with 50 ps uncertainty. The SRAM inputs and the link capture are
    the known hold paths.

Releases
========

Release 2.0 is an all-layer revision. It carries the register behaviour of release 1.1 unchanged
and recovers core power by clock gating (section Clock gating). Its pins, timing at the pins and
registers are those of release 1.1, and ID reads 0x44480204 in both.

Settings writes
---------------

Since release 1.1 a write to a panel's settings (H_ACTIVE to INC_MAX, k = 0 to 9) is taken only
while CONTROL.PANEL_RESET[p] reads 1. Otherwise the register keeps its value, so the panel's timing
and loop run on undisturbed, and the sticky flag CONFIG_REFUSED[p] is set at FRAMELOCK_STATUS
[6:4]. The flag is cleared by writing 1 to it and by ``rst_n``, a hardware set wins over a clear in
the same cycle, and it raises no interrupt. Counter clears and the ignored writes to INCREMENT and
FILL keep their rules. ID bits [15:8] give the revision (1 in release 1.0, 2 since release 1.1).

Each panel's ten settings clock gates take their enable from one gated copy of the panel's write
decode, (write to the panel) AND CONTROL.PANEL_RESET[p]. The decode itself stays ungated, because
it also clears the counters.

Release 1.1 as a metal change
-----------------------------

Release 1.1 was built from release 1.0's final layout and changed no layer below the metal stack.
Its added logic (34 gates and three flags) sat on spare cells of the spare groups, and only the
changed nets were routed. Its three flags were on no scan chain, so the tester masks bits [6:4]
of a FRAMELOCK_STATUS read in release 1.1's scan patterns. In release 2.0 the flags are ordinary
scan flops.
