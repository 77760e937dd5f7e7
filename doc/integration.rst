=================
Integration notes
=================

Zofingen-DHUB is one square die of 2,640 um with 98 pads and a seal ring. These notes cover what the
board and the system software must provide. The pins, registers and timing are given in the
Zofingen-DHUB interface document.

Pads and supplies
=================

* The link, core clock, reset, test mode and interrupt pads are on the west edge. Panel A is on the
  north edge, panel B on the east edge, and panel C with the SPI port on the south edge.
* The core supply is 1.20 V on five VDD and five VSS pads, spread over all four edges. Every one of
  them must be bonded, because the IR budget assumes all ten.
* The I/O supply uses four IOVDD and four IOVSS pads.
* The panel outputs are 16 mA pads rated for a board load of 10 pF per pin. Keep the 18 lines of a
  port matched in length, because the forwarded clock leaves about 4 ns of setup and 2.5 ns of hold
  margin at the bridge.
* ``test_mode`` must be tied low on the board in normal use. In test mode the panel A pins become
  inputs (scan data and scan enable).

Clocks at the pins
==================

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - requirement
   * - ``clk``
     - 117.5 MHz
     - free running from the board. It also clocks scan shift at 25 MHz
   * - ``link_clk``
     - 50 MHz
     - forwarded with the link data, data valid 4.0 ns after to 1.0 ns after the next edge
   * - ``spi_sclk``
     - up to 10 MHz
     - SPI mode 0, runs only inside a frame
   * - ``pa_clk``, ``pb_clk``, ``pc_clk``
     - 58.75 MHz
     - outputs, one per panel, in phase with each other

The three input clocks are asynchronous to one another, and no phase relation is required.

Reset and bring-up
==================

#. Hold ``rst_n`` low for at least 100 ns. The clocks need not run.
#. Release ``rst_n`` and wait at least 100 ns before the first SPI frame.
#. Read ID (0x00) and check 0x44480104.
#. Optionally run MBIST now, while the chip is still in its reset state: write MBIST_CTRL.START, poll
   MBIST_STATUS until DONE (about 44 us) and check that FAIL is 0. MBIST is accepted only while
   LINK_RESET and all PANEL_RESET bits are set.
#. Clear CONTROL.LINK_RESET (keep PANEL_RESET at 111). The link is accepted after the next idle
   entry.
#. Program each panel's geometry (H_ACTIVE, H_BLANK, V_ACTIVE, V_BLANK) and loop registers
   (NOMINAL_INC, KP, KI, I_LIMIT, INC_MIN, INC_MAX) while its PANEL_RESET is set.
#. Clear the panel's PANEL_RESET bit. The panel's DE stays low until the first shared vsync. A panel
   released while its source is in mid-frame joins the framelock at its source's next line 0.
#. Enable the wanted interrupts in IRQ_ENABLE, then clear IRQ_STATUS and the counters.

Every soft reset needs two SPI frames between set and clear, which meets the minimum lengths of the
link and panel resets. To stop one panel, set its PANEL_RESET bit. Its port then drives DE and data
low while the other two panels continue.

Software rules
==============

* Write the geometry and loop registers only while the panel is held in PANEL_RESET.
* Keep INC_MIN above 0 and no higher than INC_MAX.
* H_ACTIVE of a panel must equal the length of its VC's packets, or every header is rejected.
* The source frame skew must stay within 3 lines at 800 pixels per line. Beyond that, lines are
  dropped and FRAMELOCK_STATUS flags the late panel. Longer lines absorb less skew (below 3 lines
  above 804 pixels).
* A frame starts on the panels with one blank line after the shared vsync. The rest of the vertical
  blanking (V_BLANK lines) follows the last active line.
* After a LINK_RESET the panels show black lines until the next shared vsync.
* The host must sample ``spi_miso`` only in the data phase of a read (bits 31 to 0).
