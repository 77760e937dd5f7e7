=======================
Zofingen-DHUB interface
=======================

Zofingen-DHUB takes line packets from one DDR link and drives three panel ports, each 16-bit data
plus DE and a forwarded clock. It is configured and observed through an SPI register port, and it
raises one level interrupt. This document gives everything that is seen at the pins and in the
registers of release 2.0, and section Earlier releases lists where the earlier ones differ. The
architecture behind it is in the Zofingen-DHUB specification.

Pins
====

Every port goes through a pad. The 98 pads are 80 signal pads and 18 supply pads.

.. list-table::
   :header-rows: 1
   :widths: 22 8 26 9 35

   * - pin
     - dir
     - pad cell
     - edge
     - function
   * - ``clk``
     - in
     - sg13g2_IOPadIn
     - west
     - core clock, 117.5 MHz. Scan shift clock (25 MHz) in test mode
   * - ``rst_n``
     - in
     - sg13g2_IOPadIn
     - west
     - asynchronous reset, active low
   * - ``test_mode``
     - in
     - sg13g2_IOPadIn
     - west
     - 1 selects scan test (shift and capture)
   * - ``irq``
     - out
     - sg13g2_IOPadOut4mA
     - west
     - interrupt, active high level
   * - ``link_clk``
     - in
     - sg13g2_IOPadIn
     - west
     - forwarded link clock, 50 MHz
   * - ``link_ctl``
     - in
     - sg13g2_IOPadIn
     - west
     - packet framing, one bit per link word. ``scan_en`` in test mode
   * - ``link_data[15:0]``
     - in
     - sg13g2_IOPadIn
     - west
     - link words. ``link_data[k]`` is ``scan_in[k]`` in test mode
   * - ``pa_clk``, ``pa_de``, ``pa_data[15:0]``
     - out
     - sg13g2_IOPadOut16mA
     - north
     - panel A
   * - ``pb_clk``, ``pb_de``, ``pb_data[15:0]``
     - out
     - sg13g2_IOPadOut16mA
     - east
     - panel B
   * - ``pc_clk``, ``pc_de``, ``pc_data[15:0]``
     - out
     - sg13g2_IOPadOut16mA
     - south
     - panel C. ``pc_data[k]`` is ``scan_out[k]`` in test mode
   * - ``spi_sclk``
     - in
     - sg13g2_IOPadIn
     - south
     - SPI clock, 10 MHz
   * - ``spi_cs_n``
     - in
     - sg13g2_IOPadIn
     - south
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - sg13g2_IOPadIn
     - south
     - SPI data in
   * - ``spi_miso``
     - out
     - sg13g2_IOPadTriOut4mA
     - south
     - SPI data out, driven only while ``spi_cs_n`` is low
   * - core supply
     - 
     - sg13g2_IOPadVdd x5, sg13g2_IOPadVss x5
     - all
     - VDD and VSS
   * - I/O supply
     - 
     - sg13g2_IOPadIOVdd x4, sg13g2_IOPadIOVss x4
     - all
     - IOVDD and IOVSS

No signal pin is bidirectional. Every output drives in test mode as well, the panel pins included,
so the tester must never drive an output pin.

Link
====

Link timing
-----------

``link_clk`` is a 50 MHz (20.0 ns) forwarded clock, asynchronous to ``clk``. A word is launched on
each edge. ``link_data`` and ``link_ctl`` are valid from 4.0 ns after the launching edge until 1.0 ns
after the next edge (input delay 1.0 ns minimum, 4.0 ns maximum), so the word launched on an edge is
captured by the next edge of the other polarity.

The first word of a packet is launched on a rising edge. Its word is captured by the falling edge
10 ns later, and the second word, launched on that falling edge, is captured by the following rising
edge. The receiver pairs each falling-edge capture with the next rising-edge capture and writes one
34-bit entry per link cycle at that rising edge:

    entry = {ctl_first, word_first[15:0], ctl_second, word_second[15:0]}

where *first* is the word launched on the rising edge. An entry is written on every link cycle, idle
entries included, into a FIFO of depth 8. If the FIFO is full the entry is dropped and
LINK_STATUS.FIFO_OVERFLOW is set. That can't happen at 50 MHz against 117.5 MHz in normal operation.

Packet format
-------------

A packet is a run of entries with ``ctl`` high in both halves, for a payload of L pixels:

.. list-table::
   :header-rows: 1

   * - entry
     - first word
     - second word
   * - 0
     - header word 0
     - header word 1
   * - 1 to L/2
     - pixel 2i-2
     - pixel 2i-1
   * - L/2 + 1
     - CRC word
     - pad word 0x0000 (ignored)
   * - L/2 + 2
     - idle (``ctl`` low in both halves)
     - 

At least one idle entry follows every packet, and every packet must follow an idle entry.

.. list-table:: Header fields
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - [15:14]
     - VC (0, 1, 2 for panels A, B, C; 3 is dropped)
   * - 0
     - [13:12]
     - type, must be 0
   * - 0
     - [11:0]
     - line number
   * - 1
     - [15:5]
     - length L in pixels (11 bits)
   * - 1
     - [4:0]
     - header check

Header check
    CRC-5 with polynomial x^5 + x^2 + 1 (0x05), initial value 0x1F, no reflection and no final XOR,
    computed MSB first over the 27 bits ``{word0[15:0], word1[15:5]}``. Every single-bit error in the
    32 header bits is detected.
CRC word
    CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR), MSB
    first, over header word 0, header word 1 and every payload word in link order. The pad word is
    not included. The check value of the ASCII string ``123456789`` is 0x29B1.

A header is valid when all of these hold:

* the header check matches
* type is 0
* L is even and 2 <= L <= 1,024
* L equals H_ACTIVE of the addressed panel (VC 0 to 2)
* the line number is below V_ACTIVE of that panel

A header with a good check on VC 3 is dropped and counted in VC3_PACKETS without further checks. Any
other invalid header is counted in HEADER_ERRORS and the packet is discarded. The header is checked on
entry 0, before entry 1 is steered to a bank.

Framing errors
--------------

Each of these is counted in FRAMING_ERRORS:

* an entry with ``ctl`` high in one half only
* ``ctl`` low before the CRC entry (short packet)
* ``ctl`` high in the entry after the CRC entry (overlong packet)
* a packet that starts without an idle entry before it

An entry that meets more than one of these rules counts once. After a framing error, an invalid
header or a VC 3 header, every entry is discarded until an idle entry is seen. While the parser waits
for an idle entry it counts nothing, so a packet that follows a VC 3 packet, a framing error or an
invalid header with no idle entry between is lost uncounted.

Commit
------

A line is committed good at the idle entry that follows its CRC entry when the CRC matched, and
LINES_ACCEPTED counts it. It is committed bad when the CRC mismatched (CRC_ERRORS) or when the entry
after the CRC entry is not idle. A line aborted by LINK_RESET or by a framing error before its CRC
entry is never committed, and its panel shows it black.

Throughput
----------

An 800-pixel line takes 403 link cycles, so the link carries up to 99.26 Mpixel/s of payload. At
least 98 Mpixel/s is committed good with back-to-back packets on VCs 0, 1 and 2.

Panel ports
===========

Port timing
-----------

Each panel port has a panel clock at ``clk``/2 (17.020 ns). Data and DE are launched on the rising
edge of the internal panel clock. The forwarded clock ``p?_clk`` rises 12.765 ns after the launch and
the receiver samples on its rising edge. The port meets 7.0 ns setup and 2.0 ns hold at the receiver,
into 10 pF. The three panel clocks run in phase whenever the chip is out of reset, and they keep
running while a panel is held in PANEL_RESET.

DE and pixels
-------------

DE is a pixel valid per panel clock. It is high for exactly one panel clock per pixel, with the pixel
on ``p?_data``. Between pixels DE is low and data is 0x0000. The pixel rate is set by the panel's
phase increment. It is at most one pixel per panel clock, and one pixel every second panel clock at
the nominal increment 0x80000000.

* A line is exactly H_ACTIVE pixels. A vsync during the active lines cuts the line on display, so it
  has fewer than H_ACTIVE pixels, and up to four pixels already in the output stages come out with DE
  high and data 0x0000. They are not counted as underruns.
* The longest gap between two pixels of a line is ceil(2^32 / INC_MIN) - 1 panel clocks, 3 panel
  clocks at the reset value of INC_MIN.
* The shortest gap between the last pixel of a line and the first of the next is H_BLANK ticks.
* Bridges must count valid pixels to find the end of a line. A DE-mode bridge that takes DE low as
  the end of a line is not supported.
* A frame begins with one blank line after the shared vsync (H_ACTIVE + H_BLANK ticks with DE low).
  The first pixel of line 0 comes H_ACTIVE + H_BLANK + 1 ticks after the vsync, in the same cycle on
  panels with equal H_ACTIVE, H_BLANK and increments that left PANEL_RESET in one CONTROL write.
* The remaining vertical blanking (V_BLANK lines, then a wait with DE low for the next vsync) follows
  the last active line.
* A line shown black still has H_ACTIVE pixels with DE high, each with data 0x0000.

VS is not a pin. The frame start is seen at the pins as the first pixel after vertical blanking.

SPI
===

The port is SPI mode 0 (CPOL 0, CPHA 0), at most 10 MHz. MOSI is sampled on the rising edge of
``spi_sclk`` and MISO changes on the falling edge, MSB first. A frame is 48 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47
     - R: 1 reads, 0 writes
   * - 46:40
     - word address (7 bits)
   * - 39:32
     - turnaround, 8 bits, don't care
   * - 31:0
     - data, MSB first

* ``spi_miso`` is driven only while ``spi_cs_n`` is low, and floats while it is high. The host must
  sample MISO only in the data phase (bits 31 to 0). The output enable follows ``spi_cs_n`` with a
  timing budget of two ``spi_sclk`` periods, so MISO is defined from the data phase on. Once driven it
  is 0 up to the data phase.
* For a read, the first data bit (bit 31) is on MISO after the falling edge that follows the last
  turnaround bit.
* The read value is captured in the ``clk`` domain after the address is complete (bit 40), so it is
  the register value at some cycle between bit 40 and the start of the data phase.
* A write takes effect only if all 48 bits were received before ``spi_cs_n`` rises. Bits after the
  48th are ignored. A frame aborted earlier does nothing.
* The register is written 3 to 4 ``clk`` cycles after the write request has been synchronised into
  the ``clk`` domain, within about 10 ``clk`` cycles of the 48th rising edge of ``spi_sclk``.
* ``spi_cs_n`` must stay high for at least 100 ns between frames.
* A frame sent while the ``clk`` domain is in reset is ignored, and a write in it is lost.

Registers
=========

Registers are 32 bits at word addresses. Unused bits read 0, unlisted addresses read 0, and writes
to them and to read-only registers are ignored. Access types: RO read only, RW read and write, W1C
write 1 to clear, RW0 a counter that any write clears. The RW0 counters are 16 bits (bits [15:0])
and saturate at 0xFFFF.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - addr
     - name
     - access
     - bits
   * - 0x00
     - ID
     - RO
     - 0x44480204 (design id, [15:8] revision 2, [7:0] LINES = 4)
   * - 0x01
     - CONTROL
     - RW
     - [0] LINK_RESET (reset 1), [3:1] PANEL_RESET[2:0] for panels C, B, A (bit 1 is panel A, reset
       111)
   * - 0x02
     - MBIST_CTRL
     - RW
     - [0] START, write 1 to request a run, reads 0
   * - 0x03
     - MBIST_STATUS
     - RO
     - [0] BUSY, [1] DONE, [2] REFUSED (sticky until the next accepted start), [15:4] DONE per macro,
       [27:16] FAIL per macro. Macro order A0 to A3, B0 to B3, C0 to C3 from the low bit
   * - 0x04
     - IRQ_STATUS
     - W1C
     - [0] VSYNC, [1] SKEW_FAULT, [2] MBIST_DONE, [3] LINK_ERROR, [4] PANEL_ERROR, [5] MBIST_REFUSED
   * - 0x05
     - IRQ_ENABLE
     - RW
     - same bits as IRQ_STATUS, reset 0
   * - 0x06
     - FRAMELOCK_STATUS
     - RO, W1C
     - [2:0] SKEW_FAULT per panel (W1C, bit 0 is panel A), [6:4] CONFIG_REFUSED per panel (W1C, bit 4
       is panel A), [18:16] LAST_SET, the panels of the round that fired the last vsync (RO)
   * - 0x07
     - FRAME_COUNT
     - RO
     - [15:0] vsync count, wraps from 0xFFFF to 0
   * - 0x08
     - CRC_ERRORS
     - RW0
     - lines committed with a CRC mismatch
   * - 0x09
     - HEADER_ERRORS
     - RW0
     - bad header check, type, length or line number
   * - 0x0A
     - FRAMING_ERRORS
     - RW0
     - framing errors
   * - 0x0B
     - VC3_PACKETS
     - RW0
     - packets on VC 3
   * - 0x0C
     - LINES_ACCEPTED
     - RW0
     - good commits, all VCs
   * - 0x0D
     - LINK_STATUS
     - RO
     - [0] FIFO_OVERFLOW, sticky, cleared by LINK_RESET

LINES_ACCEPTED and CRC_ERRORS count the parser's commits, lines that the space check drops or whose
panel is in reset included.

Panel registers
---------------

Panel p (A = 0, B = 1, C = 2) has sixteen registers at 0x10 + 0x10 x p + k: panel A at 0x10 to 0x1F,
panel B at 0x20 to 0x2F and panel C at 0x30 to 0x3F.

.. list-table::
   :header-rows: 1
   :widths: 6 18 8 24 44

   * - k
     - name
     - access
     - reset
     - bits
   * - 0
     - H_ACTIVE
     - RW
     - 800
     - [10:0] pixels per line, even, 512 to 1,024
   * - 1
     - H_BLANK
     - RW
     - 160
     - [11:0] blank ticks per line, at least 4
   * - 2
     - V_ACTIVE
     - RW
     - 480
     - [11:0] active lines, 1 to 4,095
   * - 3
     - V_BLANK
     - RW
     - 20
     - [11:0] blank lines after the last active line, with V_ACTIVE + V_BLANK at least 4 (not
       checked by the chip)
   * - 4
     - NOMINAL_INC
     - RW
     - 0x80000000
     - [31:0] nominal phase increment, must lie within INC_MIN to INC_MAX
   * - 5
     - KP
     - RW
     - 0
     - [15:0] proportional gain, unsigned
   * - 6
     - KI
     - RW
     - 0
     - [15:0] integral gain, unsigned
   * - 7
     - I_LIMIT
     - RW
     - 0x01000000
     - [30:0] integrator clamp, +/- I_LIMIT
   * - 8
     - INC_MIN
     - RW
     - 0x40000000
     - [31:0] lowest increment, above 0
   * - 9
     - INC_MAX
     - RW
     - 0xFFFFFFFF
     - [31:0] highest increment, not below INC_MIN
   * - 10
     - INCREMENT
     - RO
     - NOMINAL_INC
     - [31:0] current increment
   * - 11
     - FILL
     - RO
     - 0
     - [11:0] last fill sample, [27:16] reference
   * - 12
     - LINES_DROPPED
     - RW0
     - 0
     - lines dropped by the space check (ring full or late)
   * - 13
     - LINES_BLACK
     - RW0
     - 0
     - lines shown black (bad or missing)
   * - 14
     - UNDERRUNS
     - RW0
     - 0
     - missing lines and empty-prefetch pixels
   * - 15
     - FRAME_RESTARTS
     - RW0
     - 0
     - vsyncs during active lines

The ID register's low byte gives LINES and bits [15:8] give the revision.

Settings writes
---------------

H_ACTIVE to INC_MAX (k = 0 to 9) are the panel's settings. A write to them is taken only while
CONTROL.PANEL_RESET[p] reads 1. Otherwise the write is refused:

* the register keeps its value, and the panel's timing, loop and port run on undisturbed
* CONFIG_REFUSED[p] in FRAMELOCK_STATUS is set. It is sticky, cleared by writing 1 to it and by
  ``rst_n``, and raises no interrupt

Writes to the counters (k = 12 to 15) clear them whether the panel runs or not, and writes to
INCREMENT and FILL (k = 10, 11) are ignored. Neither sets CONFIG_REFUSED.

The rule reads CONTROL.PANEL_RESET[p] in the ``clk`` cycle in which the settings write takes effect. A
CONTROL write takes effect in its own cycle, and SPI writes reach the registers one at a time, at
least 48 ``spi_sclk`` periods apart. The first settings write after a CONTROL write that clears
PANEL_RESET[p] is therefore refused, and the first one after a CONTROL write that sets it is taken.

While MBIST runs, the panels are held in reset whatever CONTROL holds, but CONTROL keeps the value
written and still decides. A settings write during the run is taken when PANEL_RESET[p] reads 1 and
refused when it reads 0.

Fill loop
---------

The increment follows the PI update of the specification (section Fill loop and phase accumulator).
For verification the update is:

* fill = (E_newest - r) modulo 4,096 when that is at most 2,048, else 0 (a full ring reads 2,048)
* LINK_RESET and PANEL_RESET set E_newest to 0.
* The fill is sampled 4 ``clk`` cycles after the accumulator step whose carry is the line's first
  active tick. INCREMENT takes the result exactly 5 ``clk`` cycles after the sample, so the
  accumulator first adds it on the fifth panel clock after that step.
* ref = the fill sampled at the first good output line after each vsync, a sample that makes no
  update
* e = fill - ref, exact, -2,048 to 2,048
* I = clamp(I + KI x e, -I_LIMIT, +I_LIMIT), without wrap before the clamp
* INCREMENT = clamp(NOMINAL_INC + KP x e + I, INC_MIN, INC_MAX), with the new I, without wrap
* INCREMENT reads NOMINAL_INC while PANEL_RESET[p] is set and until the first update.

Under hold the integrator keeps its value and the proportional term still applies. Under freeze both
keep their values. Every vsync freezes the loop until the reference sample. The writer's commit of
line V_ACTIVE-1, good or bad, freezes it until the reference sample after the next vsync. A line
dropped by the space check or aborted before its CRC entry freezes nothing.

Interrupt
=========

``irq`` is high while any bit of IRQ_STATUS & IRQ_ENABLE is set. The IRQ_STATUS bits are set by:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - VSYNC
     - a shared vsync fires
   * - 1
     - SKEW_FAULT
     - a panel is flagged in FRAMELOCK_STATUS
   * - 2
     - MBIST_DONE
     - MBIST sets DONE
   * - 3
     - LINK_ERROR
     - a CRC, header or framing error
   * - 4
     - PANEL_ERROR
     - an event of any panel's LINES_DROPPED, LINES_BLACK, UNDERRUNS or FRAME_RESTARTS
   * - 5
     - MBIST_REFUSED
     - a START is refused

Each error sets its bit, also when its counter is saturated.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 36 18 26

   * - reset
     - holds
     - minimum length
     - first access after release
   * - ``rst_n`` low
     - the whole chip, asynchronously. Registers take their reset values
     - 100 ns, with clocks running or not
     - first ``spi_cs_n`` fall 100 ns after ``rst_n`` rises
   * - ``spi_cs_n`` high
     - the SPI frame logic
     - 100 ns
     - the frame that ``spi_cs_n`` falling opens
   * - CONTROL.LINK_RESET
     - link capture, FIFO, parser, the writers' frame state and tags, open lines aborted. The panels
       show black lines until the next vsync
     - 4 ``link_clk`` cycles (any two SPI writes)
     - the first packet after an idle entry, once 2 ``link_clk`` edges have passed
   * - CONTROL.PANEL_RESET[p]
     - writer, reader, fill loop, accumulator, timing generator, tags and port of panel p.
       DE and data are driven low
     - 4 ``clk`` cycles
     - the next valid header on the panel's VC. DE stays low until the first vsync

While a domain is in reset, its port accepts nothing: link words are dropped and SPI frames are
ignored. A panel's counters count nothing while it is in reset. The panel clocks and forwarded clocks
keep running under PANEL_RESET. While MBIST is busy, the link and panel resets stay asserted whatever
CONTROL holds.

MBIST
=====

A write of 1 to MBIST_CTRL.START starts a run only if LINK_RESET and all three PANEL_RESET bits are
set in CONTROL. Otherwise REFUSED and IRQ_STATUS.MBIST_REFUSED are set and nothing runs. An accepted
start clears REFUSED, DONE, the per-macro DONE bits and the FAIL bits and sets BUSY. The run takes
5,120 memory operations plus the pipeline, about 44 us. At the end BUSY clears and DONE, the
per-macro DONE bits and IRQ_STATUS.MBIST_DONE are set. A FAIL bit stays set until the next accepted
start. The banks are all-zero afterwards. Software must not write START while BUSY is set.

Scan test
=========

``test_mode`` high selects scan test. Every register is then clocked by ``clk``, and the asynchronous
resets follow the ``rst_n`` pin, which the tester holds high while it shifts and captures.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - scan signal
     - pin
     - use
   * - ``scan_en``
     - ``link_ctl``
     - 1 shifts the chains, 0 captures
   * - ``scan_in[k]``
     - ``link_data[k]``
     - head of chain k, k = 0 to 15
   * - ``scan_out[k]``
     - ``pc_data[k]``
     - tail of chain k, the port register of ``pc_data[k]``
   * - shift and capture clock
     - ``clk``
     - 40.0 ns (25 MHz) in shift, 8.510 ns capture pulses

The scan enable is ``test_mode`` AND ``link_ctl``. With ``test_mode`` low, ``link_ctl`` only frames
packets and the chains never shift. The tester changes ``link_data``, ``link_ctl``, ``spi_mosi`` and
``spi_cs_n`` 2.0 to 4.0 ns after a rising edge of ``clk`` and strobes the outputs 36 ns into the
40 ns cycle, never between capture pulses.

The stitching report of the final netlist gives each chain's length and its falling-edge flops. A
chain that starts with falling-edge flops takes its first bit in the cycle in which it is driven, so
it shifts in one cycle less than its length.

Colliding requests
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests that meet
     - outcome
   * - writer and reader on one macro in one cycle
     - The writer wins. The reader's four-word prefetch absorbs the lost cycles, and no pixel is lost
       at the bank load of 0.68.
   * - SPI W1C write and a hardware set of the same bit in one cycle
     - The bit stays set.
   * - SPI write to a counter and an increment in one cycle
     - The counter reads 0 afterwards.
   * - SPI read of a counter while it increments
     - Either value may be returned. The order is free.
   * - MBIST START during traffic (any soft reset clear)
     - Refused. REFUSED and IRQ_STATUS.MBIST_REFUSED are set, and traffic is not disturbed.
   * - LINK_RESET set in mid-packet
     - The open line is aborted and never committed (its tag stays invalid, the panel shows it
       black). Link words are dropped until release, and after it until an idle entry is on the pins.
   * - PANEL_RESET set in mid-frame or mid-packet
     - The panel's open line is aborted and never committed. The port drives DE and data low. The
       other panels continue.
   * - LINK_RESET or PANEL_RESET cleared while MBIST is busy
     - The release is deferred until MBIST ends.
   * - a line arriving while the ring is full (or too late)
     - The line is dropped and counted in LINES_DROPPED. Nothing is written.
   * - vsync during active lines
     - The frame restarts at line 0 and FRAME_RESTARTS counts it. The vsync cuts the line on display,
       which then has fewer than H_ACTIVE pixels, and up to four pixels already in the output stages
       come out with DE high and data 0x0000.
   * - vsync during the leading blank line, the trailing blank lines or the wait
     - The frame restarts with its leading blank line. Nothing is counted.
   * - vsync at which the frame is stale, that is, the writer's ``frame_id`` equals the latched one
       and a line of the latched frame has begun (specification, section Reader, timing generator
       and port)
     - The frame is shown black (lines counted in LINES_BLACK and UNDERRUNS) and the read position
       stays where it is.
   * - commit of line v and the reader's tag check for line v in one cycle
     - The line is shown or black. The order is free.
   * - frame start of the last panel of a round and the round's timeout in one cycle
     - One vsync fires, and the panel is not flagged.
   * - a panel released from PANEL_RESET in mid-frame
     - Its first frame start counts for the framelock only from line 0, so it does not open a round
       for the other panels.
   * - SPI write to a settings register (k = 0 to 9) while PANEL_RESET[p] reads 0
     - Refused. The register keeps its value, the panel runs on and CONFIG_REFUSED[p] is set.
   * - refused settings write and a W1C clear of CONFIG_REFUSED[p] in one cycle
     - The flag stays set. From the pins the two cannot meet, because both are SPI writes and arrive
       at least 48 ``spi_sclk`` periods apart. A clear after a refused write clears the flag, and a refused write after a
       clear sets it again.
   * - settings write in the first cycle after PANEL_RESET[p] clears
     - Refused, and CONFIG_REFUSED[p] is set.
   * - settings write in the first cycle after PANEL_RESET[p] is set
     - Taken.
   * - settings write while MBIST is busy
     - Decided by CONTROL.PANEL_RESET[p] as it reads, not by the reset that MBIST holds.

Earlier releases
================

Release 1.1 has exactly the pins, timing and register behaviour of release 2.0, and the same ID
0x44480204. Release 2.0 differs only inside the chip, in its clock gating and power.

Release 1.0 has the same pins, timing and registers, with three differences:

* ID reads 0x44480104 (revision 1).
* A write to a settings register (k = 0 to 9) is taken whether or not PANEL_RESET[p] is set. Its
  effect on a running panel is not defined, so software must write the settings only under
  PANEL_RESET.
* FRAMELOCK_STATUS [6:4] reads 0, and writes to it do nothing.

Software tells release 1.0 from the later ones by ID bits [15:8].
