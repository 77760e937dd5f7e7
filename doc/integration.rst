=================
Integration notes
=================

Zofingen-DHUB is one square die of 2,670 um in IHP SG13G2, with a seal ring and a ring of 98 pads of
the kit's sg13g2_io library: 80 signal pads and 18 supply pads. The core of 1,950 um holds the logic
and twelve SRAM macros. Every pad has a 70 x 70 um bond pad on TopMetal2, and the bond pad centres
lie on a square 105 um inside the die edge. These notes give what a board or package team and a chip
team need to place, bond, supply, clock, reset and test the part. Pins, registers and the packet
format are specified in the Zofingen-DHUB interface document.

Pads
====

The tables give the pads in the order that the floorplan places them, the west and east edges from
south to north and the north and south edges from west to east. Coordinates are bond pad centres
from the die's lower-left corner, read from the placed pad ring. Signal pads stand 80 um apart on
the west and south edges and 82 to 83 um apart on the north and east edges. Each supply pad has a
5 um filler on either side, because the kit's supply pads break its spacing rules where they abut
another pad.

No signal pin is bidirectional. Every output pad drives in every mode, test mode included, so a
tester must never drive an output pin. The last column names the pin's use in scan test.

.. table:: West edge, 25 pads, bond pad centres at x = 105 um

   == ====== ================= ================== =======================
   #  y (um) pin               pad cell           in test mode
   == ====== ================= ================== =======================
   1  360    ``link_data[0]``  sg13g2_IOPadIn     ``scan_in[0]``
   2  440    ``link_data[1]``  sg13g2_IOPadIn     ``scan_in[1]``
   3  520    ``link_data[2]``  sg13g2_IOPadIn     ``scan_in[2]``
   4  600    ``link_data[3]``  sg13g2_IOPadIn     ``scan_in[3]``
   5  685    VDD               sg13g2_IOPadVdd
   6  770    ``link_data[4]``  sg13g2_IOPadIn     ``scan_in[4]``
   7  850    ``link_data[5]``  sg13g2_IOPadIn     ``scan_in[5]``
   8  930    ``link_data[6]``  sg13g2_IOPadIn     ``scan_in[6]``
   9  1,010  ``link_data[7]``  sg13g2_IOPadIn     ``scan_in[7]``
   10 1,090  ``link_clk``      sg13g2_IOPadIn
   11 1,170  ``link_ctl``      sg13g2_IOPadIn     ``scan_en``
   12 1,250  ``link_data[8]``  sg13g2_IOPadIn     ``scan_in[8]``
   13 1,330  ``link_data[9]``  sg13g2_IOPadIn     ``scan_in[9]``
   14 1,410  ``link_data[10]`` sg13g2_IOPadIn     ``scan_in[10]``
   15 1,490  ``link_data[11]`` sg13g2_IOPadIn     ``scan_in[11]``
   16 1,575  VSS               sg13g2_IOPadVss
   17 1,660  ``link_data[12]`` sg13g2_IOPadIn     ``scan_in[12]``
   18 1,740  ``link_data[13]`` sg13g2_IOPadIn     ``scan_in[13]``
   19 1,820  ``link_data[14]`` sg13g2_IOPadIn     ``scan_in[14]``
   20 1,900  ``link_data[15]`` sg13g2_IOPadIn     ``scan_in[15]``
   21 1,980  ``clk``           sg13g2_IOPadIn     shift and capture clock
   22 2,060  ``rst_n``         sg13g2_IOPadIn     held at 1
   23 2,145  IOVDD             sg13g2_IOPadIOVdd
   24 2,230  ``test_mode``     sg13g2_IOPadIn     held at 1
   25 2,310  ``irq``           sg13g2_IOPadOut4mA
   == ====== ================= ================== =======================

.. table:: North edge, 24 pads, bond pad centres at y = 2,565 um

   == ====== =============== =================== ============
   #  x (um) pin             pad cell            in test mode
   == ====== =============== =================== ============
   1  362    ``pa_data[0]``  sg13g2_IOPadOut16mA
   2  444    ``pa_data[1]``  sg13g2_IOPadOut16mA
   3  527    ``pa_data[2]``  sg13g2_IOPadOut16mA
   4  609    ``pa_data[3]``  sg13g2_IOPadOut16mA
   5  696    VDD             sg13g2_IOPadVdd
   6  784    ``pa_data[4]``  sg13g2_IOPadOut16mA
   7  866    ``pa_data[5]``  sg13g2_IOPadOut16mA
   8  949    ``pa_data[6]``  sg13g2_IOPadOut16mA
   9  1,031  ``pa_data[7]``  sg13g2_IOPadOut16mA
   10 1,114  ``pa_clk``      sg13g2_IOPadOut16mA
   11 1,196  ``pa_de``       sg13g2_IOPadOut16mA
   12 1,283  VSS             sg13g2_IOPadVss
   13 1,371  ``pa_data[8]``  sg13g2_IOPadOut16mA
   14 1,453  ``pa_data[9]``  sg13g2_IOPadOut16mA
   15 1,536  ``pa_data[10]`` sg13g2_IOPadOut16mA
   16 1,618  ``pa_data[11]`` sg13g2_IOPadOut16mA
   17 1,705  VDD             sg13g2_IOPadVdd
   18 1,793  ``pa_data[12]`` sg13g2_IOPadOut16mA
   19 1,875  ``pa_data[13]`` sg13g2_IOPadOut16mA
   20 1,958  ``pa_data[14]`` sg13g2_IOPadOut16mA
   21 2,040  ``pa_data[15]`` sg13g2_IOPadOut16mA
   22 2,127  IOVDD           sg13g2_IOPadIOVdd
   23 2,215  IOVSS           sg13g2_IOPadIOVss
   24 2,302  IOVDD           sg13g2_IOPadIOVdd
   == ====== =============== =================== ============

.. table:: East edge, 24 pads, bond pad centres at x = 2,565 um

   == ====== =============== =================== ============
   #  y (um) pin             pad cell            in test mode
   == ====== =============== =================== ============
   1  362    ``pb_data[0]``  sg13g2_IOPadOut16mA
   2  444    ``pb_data[1]``  sg13g2_IOPadOut16mA
   3  527    ``pb_data[2]``  sg13g2_IOPadOut16mA
   4  609    ``pb_data[3]``  sg13g2_IOPadOut16mA
   5  696    VSS             sg13g2_IOPadVss
   6  784    ``pb_data[4]``  sg13g2_IOPadOut16mA
   7  866    ``pb_data[5]``  sg13g2_IOPadOut16mA
   8  949    ``pb_data[6]``  sg13g2_IOPadOut16mA
   9  1,031  ``pb_data[7]``  sg13g2_IOPadOut16mA
   10 1,114  ``pb_clk``      sg13g2_IOPadOut16mA
   11 1,196  ``pb_de``       sg13g2_IOPadOut16mA
   12 1,283  VDD             sg13g2_IOPadVdd
   13 1,371  ``pb_data[8]``  sg13g2_IOPadOut16mA
   14 1,453  ``pb_data[9]``  sg13g2_IOPadOut16mA
   15 1,536  ``pb_data[10]`` sg13g2_IOPadOut16mA
   16 1,618  ``pb_data[11]`` sg13g2_IOPadOut16mA
   17 1,705  VSS             sg13g2_IOPadVss
   18 1,793  ``pb_data[12]`` sg13g2_IOPadOut16mA
   19 1,875  ``pb_data[13]`` sg13g2_IOPadOut16mA
   20 1,958  ``pb_data[14]`` sg13g2_IOPadOut16mA
   21 2,040  ``pb_data[15]`` sg13g2_IOPadOut16mA
   22 2,127  IOVSS           sg13g2_IOPadIOVss
   23 2,215  IOVDD           sg13g2_IOPadIOVdd
   24 2,302  IOVSS           sg13g2_IOPadIOVss
   == ====== =============== =================== ============

.. table:: South edge, 25 pads, bond pad centres at y = 105 um

   == ====== =============== ===================== ================
   #  x (um) pin             pad cell              in test mode
   == ====== =============== ===================== ================
   1  360    ``spi_sclk``    sg13g2_IOPadIn
   2  440    ``spi_cs_n``    sg13g2_IOPadIn
   3  520    ``spi_mosi``    sg13g2_IOPadIn
   4  600    ``spi_miso``    sg13g2_IOPadTriOut4mA
   5  685    VDD             sg13g2_IOPadVdd
   6  770    ``pc_data[0]``  sg13g2_IOPadOut16mA   ``scan_out[0]``
   7  850    ``pc_data[1]``  sg13g2_IOPadOut16mA   ``scan_out[1]``
   8  930    ``pc_data[2]``  sg13g2_IOPadOut16mA   ``scan_out[2]``
   9  1,010  ``pc_data[3]``  sg13g2_IOPadOut16mA   ``scan_out[3]``
   10 1,095  IOVSS           sg13g2_IOPadIOVss
   11 1,180  ``pc_data[4]``  sg13g2_IOPadOut16mA   ``scan_out[4]``
   12 1,260  ``pc_data[5]``  sg13g2_IOPadOut16mA   ``scan_out[5]``
   13 1,340  ``pc_data[6]``  sg13g2_IOPadOut16mA   ``scan_out[6]``
   14 1,420  ``pc_data[7]``  sg13g2_IOPadOut16mA   ``scan_out[7]``
   15 1,500  ``pc_clk``      sg13g2_IOPadOut16mA
   16 1,580  ``pc_de``       sg13g2_IOPadOut16mA
   17 1,660  ``pc_data[8]``  sg13g2_IOPadOut16mA   ``scan_out[8]``
   18 1,740  ``pc_data[9]``  sg13g2_IOPadOut16mA   ``scan_out[9]``
   19 1,820  ``pc_data[10]`` sg13g2_IOPadOut16mA   ``scan_out[10]``
   20 1,900  ``pc_data[11]`` sg13g2_IOPadOut16mA   ``scan_out[11]``
   21 1,985  VSS             sg13g2_IOPadVss
   22 2,070  ``pc_data[12]`` sg13g2_IOPadOut16mA   ``scan_out[12]``
   23 2,150  ``pc_data[13]`` sg13g2_IOPadOut16mA   ``scan_out[13]``
   24 2,230  ``pc_data[14]`` sg13g2_IOPadOut16mA   ``scan_out[14]``
   25 2,310  ``pc_data[15]`` sg13g2_IOPadOut16mA   ``scan_out[15]``
   == ====== =============== ===================== ================

Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - net
     - voltage
     - pads
     - edges
   * - VDD
     - 1.20 V (1.08 to 1.32 V)
     - 5 x sg13g2_IOPadVdd
     - west 1, south 1, north 2, east 1
   * - VSS
     - 0 V
     - 5 x sg13g2_IOPadVss
     - west 1, south 1, north 1, east 2
   * - IOVDD
     - 3.3 V (3.0 to 3.6 V)
     - 4 x sg13g2_IOPadIOVdd
     - west 1, north 2, east 1
   * - IOVSS
     - 0 V
     - 4 x sg13g2_IOPadIOVss
     - south 1, north 1, east 2

The ranges are those of the timing corners: slow at 1.08 V, 3.0 V and 125 C, typical at 1.20 V,
3.3 V and 25 C, fast at 1.32 V, 3.6 V and -40 C. VDD feeds the core and the macros through a core
ring and Metal5 and TopMetal1 straps. IOVDD feeds only the pad ring. The specification sets no order
between the two supplies at power-up.

Bond every one of the ten core supply pads. The IR drop below is computed with the core grid fed at
these ten pads and nowhere else, so a missing bond wire raises the drop near its edge.

Board load and drive
====================

The chip is timed with every output pin but ``spi_miso`` loaded by 10 pF, ``spi_miso`` by 9.5 pF,
and every input pin driven as by a sg13g2_buf_4 at the pad. The figures below come from the kit's pad Liberty.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - pins
     - pad cell
     - board side
   * - ``pa_*``, ``pb_*``, ``pc_*`` (54)
     - sg13g2_IOPadOut16mA
     - 10 pF timed, delay tables up to 15 pF
   * - ``irq``
     - sg13g2_IOPadOut4mA
     - 10 pF timed, delay tables up to 10 pF
   * - ``spi_miso``
     - sg13g2_IOPadTriOut4mA
     - 9.5 pF timed, delay tables up to 10 pF with the pad's own 0.17 pF, floats while
       ``spi_cs_n`` is high
   * - every input (24)
     - sg13g2_IOPadIn
     - about 0.22 pF at the pad, input transition tabled up to 2.5 ns

The Liberty capacitance limit of the output pads (4.2 pF for the 16 mA pad and 1.1 pF for the 4 mA
pads at the typical corner) lies below any board load. Sign-off therefore holds those pins to the
range of their delay tables instead. Keep ``irq`` at 10 pF or less and ``spi_miso`` at 9.5 pF or
less, since that is the end of their tables. ``spi_miso`` needs a pull resistor on the board if the host's input must not
float between frames.

The 18 lines of a panel port (clock, DE and 16 data) should be matched in length and load, because
the port's setup and hold margins at the bridge assume identical pads into identical loads.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - pin
     - frequency
     - notes
   * - ``clk``
     - 117.5 MHz
     - 8.510 ns, free running. 25 MHz (40.0 ns) for scan shift
   * - ``link_clk``
     - 50 MHz
     - 20.0 ns, forwarded with the link data, both edges used
   * - ``spi_sclk``
     - 10 MHz at most
     - SPI mode 0, runs only inside a frame
   * - ``pa_clk``, ``pb_clk``, ``pc_clk``
     - 58.75 MHz
     - outputs, ``clk``/2, in phase with each other whenever the chip is out of reset

The three input clocks are asynchronous to each other, and no phase relation between them is
needed. Every clock was timed with a 50% duty cycle. The forwarded panel clocks are launched on the
falling edge of ``clk`` and the link is captured on both edges of ``link_clk``, so a distorted duty
cycle takes directly from those margins.

Timing at the pins
==================

All budgets hold at the pins with the loads above, at every corner.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - interface
     - reference
     - requirement
   * - ``link_data``, ``link_ctl``
     - each edge of ``link_clk``
     - valid from 4.0 ns after the launching edge until 1.0 ns after the next edge. The first word
       of a packet is launched on a rising edge
   * - ``p?_data``, ``p?_de``
     - rising edge of ``p?_clk``
     - 7.0 ns setup and 2.0 ns hold at the bridge. The forwarded clock rises 12.765 ns after the
       data launch
   * - ``spi_mosi``, ``spi_cs_n``
     - falling edge of ``spi_sclk``
     - the host changes them at most 20 ns after the falling edge. The chip samples MOSI on the
       rising edge
   * - ``spi_miso``
     - rising edge of ``spi_sclk``
     - valid at least 20 ns before the rising edge on which the host samples it, driven only while
       ``spi_cs_n`` is low. The host samples it only in the data phase of a read
   * - ``spi_cs_n``
     - 
     - high for at least 100 ns between frames
   * - ``irq``
     - none
     - active high level, at most 17.02 ns from its register to the pin, sampled by the host without
       a clock of ours
   * - ``rst_n``
     - none
     - asynchronous, active low, at least 100 ns

In the signed-off run (run close3 at flow commit d1c5ef6, from an empty build, SIGNOFF PASS)
every port budget above was met in every mode at every corner. Its worst setup slack was +0.085 ns
in func and mbist and +0.050 ns in capture (a ``link_data`` input into its falling-edge register),
and its worst hold slack +0.022 ns at the fast corner.

Reset and first access
======================

``rst_n`` low resets the whole chip asynchronously, with the clocks running or not. The ``clk`` and
``link_clk`` domains release through their own two-flop synchronisers. The SPI frame logic is held
in reset while ``spi_cs_n`` is high and is released by the ``spi_cs_n`` fall, so the first frame
after reset is decoded from its first bit.

#. Hold ``rst_n`` low for at least 100 ns.
#. Release ``rst_n`` and wait at least 100 ns before the first ``spi_cs_n`` fall. ``clk`` must run
   by then, because a frame sent while the ``clk`` domain is in reset is ignored.
#. Read ID (0x00) and check 0x44480204 for releases 2.0 and 1.1 or 0x44480104 for release 1.0
   (bits [15:8] give the revision).
#. If wanted, run MBIST now (section Test access), while LINK_RESET and all PANEL_RESET bits still
   hold their reset value 1.
#. Clear CONTROL.LINK_RESET and keep PANEL_RESET at 111. The parser takes the first packet after an
   idle link entry, once two ``link_clk`` edges have passed.
#. For each panel, write H_ACTIVE, H_BLANK, V_ACTIVE, V_BLANK and the loop registers (NOMINAL_INC,
   KP, KI, I_LIMIT, INC_MIN, INC_MAX) while its PANEL_RESET bit is set. Releases 1.1 and 2.0
   refuse these writes otherwise and set CONFIG_REFUSED in FRAMELOCK_STATUS.
#. Clear the panel's PANEL_RESET bit. DE stays low until the first shared vsync. A panel released
   while its source is in mid-frame joins the framelock at its source's next line 0.
#. Set IRQ_ENABLE, then clear IRQ_STATUS and the counters.

A soft reset must last at least 4 ``link_clk`` cycles (LINK_RESET) or 4 ``clk`` cycles
(PANEL_RESET). Any two SPI writes between setting and clearing the bit meet both. To stop one panel,
set its PANEL_RESET bit. Its port then drives DE and data low while its clocks keep running and the
other two panels continue. After a LINK_RESET the panels show black lines until the next shared
vsync.

Software must keep these rules:

* Write a panel's geometry and loop registers only while its PANEL_RESET bit is set.
* Keep INC_MIN above 0 and no higher than INC_MAX.
* NOMINAL_INC must lie within INC_MIN to INC_MAX.
* H_ACTIVE of a panel must equal the pixel length of its VC's packets, or every header is rejected.

Panel bridge
============

Each port carries 16-bit data, DE and the forwarded clock. VS is not a pin, and the bridge must run
in DE mode with the rules below.

* DE is a pixel valid per panel clock. It is high for exactly one panel clock per pixel, with the
  pixel on ``p?_data``. Between pixels DE is low and data is 0x0000.
* The pixel rate follows the panel's phase increment. It is at most one pixel per panel clock
  (58.75 Mpixel/s) and one pixel every second panel clock at the nominal increment 0x80000000.
* Within a line the longest gap between two pixels is ceil(2^32 / INC_MIN) - 1 panel clocks, which
  is 3 panel clocks at the reset value of INC_MIN (0x40000000).
* A line is exactly H_ACTIVE pixels. The bridge must count valid pixels to find the end of a line,
  because DE also goes low between the pixels of a line. A bridge that takes DE low as the end of a
  line is not supported.
* A vsync during the active lines cuts the line on display, so it has fewer than H_ACTIVE pixels,
  and up to four pixels already in the output stages come out with DE high and data 0x0000.
* Between the last pixel of a line and the first of the next there are at least H_BLANK pixel
  ticks.
* A frame begins with one blank line (H_ACTIVE + H_BLANK ticks with DE low) after the shared vsync.
  Its first pixel comes in the same cycle on panels with equal H_ACTIVE, H_BLANK and increments that
  left PANEL_RESET in one CONTROL write. V_BLANK blank lines follow the last active line, and DE
  then stays low until the next shared vsync. The chip bounds that wait only by the sources, so
  while no source delivers a frame DE stays low.
* The frame start is seen at the pins as the first pixel after the vertical blanking.
* A line that was lost or failed its CRC is shown black, with H_ACTIVE pixels of data 0x0000 and
  DE high.

Power, IR drop and current density
==================================

The peak load of the specification is the link at full rate, with packets back to back, while all
three panels stream. The workload run of the testbench reaches it only within each source frame,
because it also holds reset, the register writes, two blank line times per frame and a drain, and
over its whole length the link carries packets 63.7% of the time. Sign-off therefore computes the
peak load's power over a window of that run, the fourth frame from the first pixel on all three
ports to the end of the frame's last packet (681,787 to 786,295 ns), in which the link carries
packets 99.8% of the time (``signoff/dhub_peak.toml``, checked against the pins by
``scripts/power_window.py``). Power is computed from the bench's activity on the final netlist at the
typical corner, with the SDC's loads and extracted parasitics, and the static IR drop at that power
with the core grid fed only at the VDD and VSS pads. The targets apply at 1.25 times the peak load's
power: at most 2% static drop per rail, and supply current density under 70% of the technology LEF's
DCCURRENTDENSITY. The release 2.0 power goal is a comparison with release 1.0 over the whole workload
run and keeps that basis. Drop and current scale with the power, so the figures at 1.25 times it below are
the measured ones multiplied by 1.25.

The figures are those of run close3 at flow commit d1c5ef6, taken over the whole workload run and
not at the peak load, with TopMetal1 straps of 2.5 um every
20 um and a clock tree of sg13g2_buf_8, whose nets over 600 um are driven by sg13g2_buf_16.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - figure
     - over the whole workload run
     - at 1.25 times it
     - limit there
   * - power, whole chip
     - 113.7 mW
     - 142.2 mW
     - 
   * - of it in the pads
     - 72.2 mW
     - 90.3 mW
     - 
   * - of it in the core supply VDD
     - 41.5 mW (34.6 mA at 1.20 V)
     - 51.8 mW
     - 
   * - static IR drop, VDD
     - 0.29% (3.43 mV)
     - 0.36% (4.29 mV)
     - 2%
   * - static IR drop, VSS
     - 0.21% (2.57 mV)
     - 0.27%
     - 2%
   * - current density, worst segment (a VSS Metal1 rail), share of DCCURRENTDENSITY
     - 40.0%
     - 50.0%
     - 70%
   * - current density, every other layer and cut, share of DCCURRENTDENSITY
     - at most 8.3% (TopMetal1)
     - at most 10.4%
     - 70%

The project's current-density check reports each segment against 56% of DCCURRENTDENSITY at the
peak load's current, which sign-off's peak-load run gives. On run close3's whole-run currents it
read 71.4% on the worst Metal1 segment (a VSS rail at 363.2, 1,580.4 um) and
at most 14.9% on TopMetal1. The table gives the same figures as shares of DCCURRENTDENSITY. With
4 um straps every 40 um and a tree of sg13g2_buf_16 (run base at 2f196c0) the worst Metal1 segment,
under two large clock buffers in adjacent rows, read 139%.

Test access
===========

Scan
----

``test_mode`` high selects scan test. Every register is then clocked by ``clk``, and the
asynchronous resets follow the ``rst_n`` pin, which the tester holds high while it shifts and
captures. ``test_mode`` is a static strap and its pad has no pull, so it must be tied low on the
board in normal use. Left floating, it lets ``link_ctl``, which is high for most link cycles, assert
the scan enable, and it switches the test clock muxes and the reset bypass. ``test_mode`` may change
only while ``rst_n`` is low, and a reset must follow the change.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - scan signal
     - pin
     - use
   * - ``scan_en``
     - ``link_ctl``
     - 1 shifts the chains, 0 captures. The enable is ``test_mode`` AND ``link_ctl``
   * - ``scan_in[k]``
     - ``link_data[k]``
     - head of chain k, k = 0 to 15
   * - ``scan_out[k]``
     - ``pc_data[k]``
     - tail of chain k, the port register of ``pc_data[k]``
   * - shift and capture clock
     - ``clk``
     - 40.0 ns period in shift, capture pulses at 8.510 ns

There are 16 chains, stitched by location from the west edge. The tester drives ``link_data``,
``link_ctl``, ``spi_mosi`` and ``spi_cs_n`` 2.0 to 4.0 ns after a rising edge of ``clk`` and strobes
the outputs 36 ns into the 40 ns cycle, never between capture pulses. After every change of
``link_ctl`` (the scan enable) at least one whole 40 ns shift cycle must pass before the next capture
pulse or shift edge. The enable's switching is not timed at sign-off, and the flow holds its tree
to half a shift cycle. The stitching report of the
final netlist gives each chain's length and its falling-edge flops. A chain that starts with
falling-edge flops takes its first bit in the cycle in which it is driven, so it shifts in one cycle
less than its length. In run close3 the chains hold 294 or 295 flops, from the link_data pads to
the pc_data port registers, and all 16 shift intact on the final netlist.

MBIST
-----

MBIST runs March C- at speed on ``clk`` over all twelve macros at once and is driven over SPI.

#. Leave CONTROL.LINK_RESET and all three PANEL_RESET bits set, as after reset. A start request
   while any of them is clear is refused and sets MBIST_STATUS.REFUSED and IRQ_STATUS.MBIST_REFUSED.
#. Write 1 to MBIST_CTRL.START.
#. Poll MBIST_STATUS until DONE is set, or wait for IRQ_STATUS.MBIST_DONE. A run takes 5,120 memory
   operations plus the pipeline, about 44 us at 117.5 MHz.
#. Read the FAIL bits [27:16] of MBIST_STATUS, one per macro in the order A0 to A3, B0 to B3,
   C0 to C3. All zero is a pass.

The banks are all zero afterwards, and no march data appears on any port. Do not write START while
BUSY is set.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the final routed database
(``6_final.odb``) and the merged GDS beside it, and from nothing else. It builds nothing of the chip,
and it stops with an error when either input is missing. Every view is named after the design, and
each openroad session runs on 4 threads with its log in ``build/handoff/logs/``. Nothing under
``build/`` is committed. ``HANDOFF_ODB``, ``HANDOFF_GDS`` and ``HANDOFF_SDC`` point the target at
another database and constraint set.

.. list-table::
   :header-rows: 1
   :widths: 18 32 18 32

   * - view
     - made by
     - corner or mode
     - leaves out
   * - ``dhub.gds``
     - a copy of ``6_final.gds``, the file that sign-off's DRC and LVS read
     - 
     - nothing. Seal ring, fill and pad ring are merged under the top cell ``dhub``
   * - ``dhub.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - 
     - the inside of the chip. It gives the 2,670 um outline as a CLASS BLOCK macro, each port as
       its 70 x 70 um bond pad on TopMetal2 (VDD and VSS with five each, IOVDD and IOVSS with four
       each) and one obstruction from 70 to 2,600 um on every layer from Metal1 to TopMetal2. It
       carries no antenna figures
   * - ``dhub.v``
     - ``write_verilog``
     - 
     - supply connections. The flat netlist holds every instance, physical cells too (fill, decap,
       antenna diodes, tied spares, bond pads). ``bondpad_70x70`` has no model in the kit, and an
       empty module serves for simulation
   * - ``dhub_pg.v``
     - ``write_verilog -include_pwr_gnd``
     - 
     - nothing of the above. Supply pins are connected as in the database, for LVS and power-aware
       simulation
   * - ``dhub_slow.spef``, ``dhub_typ.spef``, ``dhub_fast.spef``
     - one extraction with the kit's rules (``extract_parasitics`` with IHP_rcx_patterns.rules),
       written three times with the capacitance unit scaled 1.12, 1.0 and 0.88, as sign-off reads
       it
     - slow, typical and fast
     - resistance spread between the corners (only capacitance is scaled) and the supply nets. A
       file whose names hold a slash has ``|`` as its divider, since the netlist is flat
   * - ``dhub_func_slow.lib``, ``dhub_func_typ.lib``, ``dhub_func_fast.lib``
     - ``write_timing_model``, one openroad session a corner, with that corner's standard-cell, pad
       and SRAM Liberty, that corner's SPEF, propagated clocks and the func constraints
       (``constraints/dhub.sdc`` and ``constraints/func.sdc``) without ``set_driving_cell``
     - func at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C (SRAM view at -55 C, the kit's
       only fast one)
     - see below
   * - ``dhub_func.sdc``, ``dhub_shift.sdc``, ``dhub_capture.sdc``, ``dhub_mbist.sdc``
     - the files that the sign-off configuration lists for the mode, concatenated in its order under
       a generated header line
     - func, shift, capture and mbist
     - nothing that sign-off reads. The files name leaf pins of the flat netlist and carry the
       board assumptions above (sg13g2_buf_4 drivers, 10 pF loads), the 0.25 ns and 0.05 ns
       uncertainty and the 5% derates

Each model session's log (``build/handoff/logs/model_CORNER.log``) begins with the worst setup and
hold slack under the model's own constraints, which leave out the board's drivers and set no
source latency (on run close3's database, -0.226 and -0.860 ns at the slow corner). These differ
from sign-off's figures, and their paths were not analysed; they are not timing results of the
chip. Sign-off's are in the README.

The timing model gives, at one corner, the clock tree insertion delay at ``clk``, ``link_clk`` and
``spi_sclk``, setup and hold checks from each input to its clock and clock-to-output arcs, from the
routed and extracted layout. Output arcs are tabled over the load range of the pad's own tables. A
model written from the floorplan database of the current flow showed what the writer leaves out:

* The panel ports. Their registers run on the panel clocks, which are divided inside the chip, and
  the writer relates no output to a clock generated inside. ``p?_data`` and ``p?_de`` get no arc at
  all, and the forwarded clocks ``p?_clk`` get arcs related only to themselves. A top that uses the
  model must time the panel ports from ``dhub.v``, the SPEF and ``dhub_func.sdc``, or take the
  budgets of section Timing at the pins as met.
* Timing exceptions as such. The ``rst_n`` bound becomes setup checks against ``clk``, ``link_clk``
  and ``spi_sclk`` with no hold check, ``irq`` an arc from ``clk``, and the ``spi_miso`` enable a
  combinational arc from ``spi_cs_n`` without its multicycle. The crossings' bounds lie inside the
  chip.
* ``test_mode``, which func holds at 0, so it has no arc.
* Any path inside the chip, clock crossings included. Sign-off closes them.
* Modes other than func. Scan shift, capture and MBIST need the netlist, the SPEF and their SDC.
* The board's driving cell. The model is written without ``set_driving_cell``, because the writer
  would count the clock port's driver into every arc. Input checks are single values for a sharp
  edge at the pin, and the top's own drivers add their delay.
* OCV derates and clock uncertainty. The top applies its own.

Known limits
============

* Release 2.0 is not signed off yet. Its latest build, run gate11 (RTL 6517ab5), draws 99.4 mW
  over the whole workload run, 72.2 mW of it in the pads, against the release 2.0 power goal of
  107.5 mW. The slew at two of panel A's SRAM data pins (0.755 ns against 0.595 ns), the setup
  goal (+0.032 ns against +0.050 ns) and the clock slew at two tree pins (170.4 ps against
  150 ps) are still open (``tb/pending``), so its hand-off views are for planning only. The
  flow's mends of the slew and clock-slew misses are not yet in a finished layout.
* The power, IR drop, current density and slack figures elsewhere in these notes come from run
  close3 (flow d1c5ef6), the signed-off database of release 1.0. Its margins are small: +0.050 ns of setup in
  capture mode on the ``link_data`` inputs and +0.022 ns of hold at the fast corner (the MBIST read
  enable into a bank B SRAM).
* spi_miso's tristate pad is tabled to 10 pF in total, so with its own 0.17 pF pin the board must
  load MISO with at most 9.5 pF, the load it is timed with.
* Source frame skew up to 3 lines is absorbed at 800 pixels per line, for every V_ACTIVE, where
  V_ACTIVE + V_BLANK is at least 4 as the register table requires (specification, section
  Framelock and shared vsync). Longer lines absorb less, and above 804 pixels a panel drops lines
  at 3 lines of skew. Beyond the limit lines are dropped and FRAMELOCK_STATUS flags the late
  panel.
* While one panel's source is silent, each round ends on a timeout, and in frames longer than 4
  lines that is the leader's line 4, one line beyond the skew limit. The other panels then drop
  every line after their line 4 (specification, section Skew capacity) until the silent panel is
  put into PANEL_RESET. The bench's ``opener_reset`` shows this at V_ACTIVE 8.
* A panel released from PANEL_RESET in mid-frame writes the rest of that frame from the ring's
  base, where its reader stands. At V_ACTIVE 8 and 800 pixels the bench saw the whole of its next
  source frame dropped, and the panel's first whole frame came one source frame later.
* A DE-mode bridge that ends a line on DE low is not supported (section Panel bridge).
* In release 1.0 the geometry and loop registers of a running panel must not be written. Release
  1.1 refuses such a write and sets CONFIG_REFUSED (interface, section Settings writes).
* No simultaneous switching budget has been derived or checked for the 54 panel outputs at 16 mA on
  four IOVDD and four IOVSS pads. The kit gives no package or pad ring resistance data for it.
* The Liberty timing models carry no arcs for the panel ports (section Hand-off views).
* The kit has no SRAM Liberty view at -40 C. The fast corner uses the one at -55 C.
* The north-east corner of the core (a 390 um square) holds no cells and no wires below TopMetal2.
  It is reserved for the process and temperature monitor of the automotive-grade revision.
* The kit's extra DRC rule decks were run once on each release's GDS (``runs/extra_decks.rst``).
  Release 1.0's merged Metal2 fill breaks the fill spacing M2Fil.b at 27 places. Release 1.1 takes
  those fill squares out.
* Releases 1.0 and 1.1 break the kit's recommended rule TM2.bR (``dhub:drc:rule/TM2.bR``): their
  10 um core rings stand 4.0 um apart on TopMetal2 along the north and south core edges, where
  the rule asks 5.0 um. On a floorplan drawn with their ring settings, the own check
  ``own-topmetal2-space`` reports 2 places, (1334.88, 346.88) and (1334.88, 2325.58), 4.00 um
  over 1,983.76 um each (``runs/gate11.rst``); the check was not run on the releases' own GDS.
  Sign-off's deck does not report it. Release 2.0's rings stand 5.0 um apart.
* Release 1.1 (run eco1) was release 1.0's layout with 35 spare cells wired in and 78 nets routed
  again, and ``make release-1.1`` rebuilds it from its commit. Its timing differs from release
  1.0's by a few picoseconds: setup +0.083 ns in func and +0.056 ns in capture, hold +0.020 ns at
  the fast corner. Its ``make eco1-handoff`` writes the views into ``build/handoff_eco1`` of that
  checkout, in the same form as release 1.0's. Its three CONFIG_REFUSED flags are on no scan chain,
  so the tester masks bits [6:4] of a FRAMELOCK_STATUS read in release 1.1's scan patterns. In
  release 2.0 they are ordinary scan flops.
