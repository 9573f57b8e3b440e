Integration
===========

Cinnabar-RLP is handed to chip integration as a complete die: a square pad
ring of 74 pads around one flat core, with seal ring and fill in the GDS. The
board connects the sample port to the receive front end, the line port and
SPI to the host, and the TAP to the production test connector. What each pin
does is specified in the Interface chapter.

Release 1.1 keeps the pins, the pad order and the functional behaviour of
release 1.0.
Its die is 2,378 um square against 2,393 um, because the floorplan sizes the
core from the smaller netlist, so the pad coordinates of the Pad map chapter
differ, and its full-load power is 43.21 mW against 53.74 mW.

Pad map
-------

The pads run counterclockwise seen from above: the west side from north to
south, the south side from west to east, the east side from south to north and
the north side from east to west. Bus bits follow in rising order along the
ring, which is also the order of the boundary register. North and south carry
19 pads, east and west 18. The Floorplan chapter gives the slot of every pad,
supplies included.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - side
     - signal pads in ring order
     - supply pads
   * - west
     - ``smp_clk``, ``smp_valid``, ``smp_data[0]`` .. ``smp_data[11]``
     - VDD, VSS, IOVDD, IOVSS
   * - south
     - ``smp_data[12]`` .. ``smp_data[15]``, ``smp_word[0]``,
       ``smp_word[1]``, ``smp_ping``, ``clk``, ``rst_n``, ``scan_in[0]`` ..
       ``scan_in[3]``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
   * - east
     - ``line_clk``, ``line_data[0]`` .. ``line_data[7]``, ``line_valid``,
       ``line_start``, ``irq``, ``scan_en``, ``test_mode``
     - VDD, VSS, IOVDD, IOVSS
   * - north
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``tck``,
       ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_out[0]`` ..
       ``scan_out[3]``
     - 2 VDD, 2 VSS, IOVDD, IOVSS

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - pads
     - cell
     - RTL instance
   * - inputs
     - ``sg13g2_IOPadIn``
     - ``u_pad_<port>``, ``u_pad_<port>_<bit>``
   * - outputs
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_<port>``, ``u_pad_<port>_<bit>``
   * - ``spi_miso``, ``tdo``
     - ``sg13g2_IOPadTriOut16mA``
     - ``u_pad_spi_miso``, ``u_pad_tdo``
   * - core supply
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - ``u_pad_vdd_<side><k>``, ``u_pad_vss_<side><k>``
   * - I/O supply
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - ``u_pad_iovdd_<side>``, ``u_pad_iovss_<side>``
   * - corners, gaps
     - ``sg13g2_Corner``, ``sg13g2_Filler*``
     -

The outputs are ``line_clk``, ``line_data[7:0]``, ``line_valid``,
``line_start``, ``irq``, ``scan_out[3:0]``, ``spi_miso`` and ``tdo``. Every
other signal pad is an input.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - supply
     - nominal
     - pads
     - feeds
   * - VDD, VSS
     - 1.2 V
     - 6 and 6
     - core ring and mesh, standard cells, SRAM ``VDD`` and ``VDDARRAY``
   * - IOVDD, IOVSS
     - 3.3 V
     - 4 and 4
     - pad drivers and receivers, one pair on each side

The core is timed from 1.08 V to 1.32 V and the I/O from 3.0 V to 3.6 V. The
design adds no rule on the order of the two supplies beyond that of the kit's
pad cells, and ``rst_n`` and ``trst_n`` must be held low until both are
stable.

Hand-off views
--------------

``make handoff-g118`` (release 1.6, 118 MHz) and ``make handoff-g130``
(release 2.2, 130 MHz) write the views below into
``build/cinnabar_g118/handoff`` and ``build/cinnabar_g130/handoff`` from the
grade's final layout, after ``make signoff-g118`` or ``make signoff`` has
passed on it. None of them is
committed: each is rebuilt by make from the committed sources. The timing models and the constraints cover the die as it
was routed, with the clocks propagated through the built tree.

.. list-table::
   :header-rows: 1
   :widths: 20 28 30 22

   * - file
     - content and maker
     - checked against
     - limits
   * - ``cinnabar.gds``
     - mask layout with seal ring and fill, top cell ``cinnabar``; the
       flow's GDS stage (``flow/gds.py``, the kit's seal ring script)
     - the sign-off command's DRC, LVS and density checks
     - the kit's extra DRC rules as listed in the README
   * - ``cinnabar.v``
     - final netlist with the scan chains; the finishing stage
     - sign-off equivalence and gate-level runs, the own scan, BIST and
       boundary register simulations
     - no supplies, no physical cells
   * - ``cinnabar_lvs.v``
     - netlist with supplies that the sign-off command's LVS compared the
       GDS against, copied from its last whole run on this layout
     - the GDS, by that LVS
     - bond pads, corners and pad fillers are black boxes
   * - ``cinnabar.cdl``
     - the same netlist in CDL over the kit's CDL of cells, pads and SRAMs;
       ``flow/handoff.tcl``
     - not compared by LVS here
     - bond pads left out, as they have no CDL
   * - ``cinnabar_<corner>.spef``
     - parasitics at the slow, typical and fast corners; the finishing stage
     - the SDF writer fails on a SPEF net that the layout lacks, and the own
       clock-path slew check on a clock driver without parasitics
     - one extraction, capacitance scaled by corner
   * - ``cinnabar_<mode>.sdc``
     - flat constraints of ``func``, ``shift``, ``mbist`` and ``bscan``, with
       the clocks propagated; ``flow/handoff.tcl``
     - written from the constraints that sign-off timed
     - module pins mapped to leaf pins
   * - ``cinnabar_<corner>.lib``
     - timing model of the die at each corner from the ``func``
       constraints; ``flow/handoff.tcl``, one corner a session
     - not compared with flat timing here
     - see below
   * - ``cinnabar.lef``
     - abstract of the die: outline, pins on the bond pads, obstructions;
       ``flow/handoff.tcl``
     - not checked here
     - for outline and pins only, never for routing over the die
   * - ``pad_map.csv``
     - pad map for the board: pad and bond-pad centres, pad cell, direction,
       drive, board load, supply domain and boundary cells;
       ``scripts/pad_map.py``
     - the final DEF and the RTL's boundary register; the committed Pad map
       chapter must equal it
     - drive and load from Liberty and the constraints, not measured
   * - ``cinnabar.bsdl``
     - IEEE 1149.1-2001 BSDL of the die, pins numbered as in the pad map;
       ``scripts/pad_map.py``
     - the boundary register simulation of the final netlist, which reads
       its cell order and opcodes from it
     - IDCODE manufacturer 0x000, no compliance pattern

The supplies appear as four nets, VDD, VSS, IOVDD and IOVSS, with their bond
pads as pins. The bond pads are left out of the LVS netlist, because they
hold no devices and the kit has no CDL for them. Decap and fill cells are
included.

Each timing model is written with one corner loaded and no driving cell on
the inputs, so the board's drivers are not counted into its arcs. The models
leave out the exceptions that end at outputs or pass through pins, and give
the pads' own load limits (about 2.1 pF) on the outputs, below the 8 pF board
load. The line port is timed against ``clk``, since a forwarded clock cannot
be expressed in a model. The constraints files hold the budgets of
``line_clk``. The SPEF files come from one extraction with the kit's rules,
written with the capacitance 12% up at the slow corner and 12% down at the
fast one, as the sign-off command does.

The pad map and the BSDL are written together from the RTL's boundary
register and the final layout, so their cell numbers agree, and the boundary
register simulation of the final netlist takes its cell order and opcodes
from the BSDL. The BSDL's IDCODE has the manufacturer field 0x000 until the
customer's JEDEC code replaces it in the RTL and the BSDL together.
``test_mode`` and ``scan_en`` are ordinary boundary inputs, which the board
ties low, and the BSDL names no compliance pattern. No BSDL syntax checker
other than the project's own reader has parsed the file.

The abstract covers every layer over the die, the bond pads included. It
serves for outline, pins and placement in a package or a multi-die
assembly, never for routing over the die.

Clocks, ports and modes
-----------------------

The integrator constrains the chip's pins with the clocks and budgets below.
``clk``, ``smp_clk``, ``spi_sclk`` and ``tck`` are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - period
     - source and use
   * - ``clk``
     - 8.474 ns in releases 1.0 to 1.6, 7.692 ns in releases 2.0 to 2.2 (the
       130 MHz grade); 40 ns in ``shift``
     - pad ``clk``, the core clock
   * - ``line_clk``
     - 33.896 ns in releases 1.0 to 1.6, 30.768 ns in releases 2.0 to 2.2
     - ``clk`` / 4, generated on the output port ``line_clk`` and forwarded
       with the line port
   * - ``smp_clk``
     - 50 ns
     - from the front end, sample port
   * - ``spi_sclk``
     - 100 ns
     - from the host, running only while ``spi_cs_n`` is low
   * - ``tck``
     - 100 ns
     - from the test connector, TAP and boundary register

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - ports
     - reference
     - budget at the pins
   * - ``smp_data``, ``smp_word``, ``smp_valid``, ``smp_ping``
     - ``smp_clk`` rising
     - input delay 0 to 22 ns
   * - ``line_data``, ``line_valid``, ``line_start``
     - ``line_clk`` rising
     - output delay 0 to 15 ns
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` rising
     - input delay 0 to 45 ns
   * - ``spi_miso``
     - ``spi_sclk`` rising
     - output delay 0 to 45 ns
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - IEEE 1149.1, ``tdo`` changes on the falling edge
   * - ``rst_n``, ``trst_n``
     - none
     - asynchronous
   * - ``test_mode``
     - none
     - static
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` in ``shift``
     - as the ``shift`` constraints give

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - mode
     - pins held
     - use
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - normal operation
   * - ``shift``
     - ``test_mode`` = 1
     - scan shift and capture at 25 MHz, chosen by ``scan_en``
   * - ``mbist``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - memory BIST at the core clock (118 or 130 MHz), started from the TAP
   * - ``bscan``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - boundary scan at ``tck``

On the towfish board ``test_mode`` and ``scan_en`` are tied low.

Power-up and reset
------------------

1. Hold ``rst_n`` and ``trst_n`` low while the supplies ramp.
2. Start ``clk``. The release of ``rst_n`` needs two ``clk`` edges to reach
   the core.
3. Release ``trst_n``. The TAP is not reset by ``rst_n``, and a TAP left in an
   unknown state could hold EXTEST and drive the pads from the boundary
   register. A pull-down on ``trst_n`` keeps it in reset at power-up.
4. Release ``rst_n`` after at least its minimum length, given in the
   Interface chapter, section Resets. ``line_clk`` starts, and ``CTRL.RUN`` is
   0, so samples are discarded until the host sets it.

Host bring-up
-------------

Every step is an SPI register or memory write unless it says otherwise. The
memory windows are served only while the engine is stopped, which holds after
reset.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - step
     - action
     - addresses
   * - 1
     - read ``ID`` and check 0x524C5002 (0x524C5001 before release 1.5)
     - 0x0000
   * - 2
     - load the twiddle table, 256 words
     - 0x1000 .. 0x10FF
   * - 3
     - load the replica spectra of both sides, 1,024 halves
     - 0x2000 .. 0x23FF
   * - 4
     - load the gain curve, 256 words
     - 0x3000 .. 0x30FF
   * - 5
     - set ``FWD_SCALE``, ``INV_SCALE``, ``THRESHOLD``, ``GATE``, ``BLANK``,
       ``TRACK_SHIFT``, ``MISS_LIMIT``, ``LINE_SHIFT`` and ``IRQ_ENABLE``,
       and clear ``FLAGS``
     - 0x0003 .. 0x000C
   * - 6
     - write ``CTRL`` = 1 (RUN)
     - 0x0001
   * - 7
     - start the front end's pings, at least 2,439 samples apart and at most
       2.5 MS/s per side (2.75 MS/s in the 130 MHz grade)
     -

The 1,536 memory writes take about 9 ms at 10 MHz. Each accepted ping then
gives a port and a starboard line on the line port, and ``PING_DONE`` is set
when the starboard line has been sent.

To reload a table in operation, the host stops the pings, waits for
``PING_DONE`` of the last ping, clears ``CTRL.RUN``, waits until ``STATUS``
bit 0 is clear, makes the writes and sets ``CTRL.RUN`` again.

Memory BIST
-----------

BIST is started by loading the MBIST instruction (code 1000) into the TAP. It
waits for a hold, granted at a block boundary with the tracker and resampler
idle, and then runs on all eleven memories. The host or tester shifts the
12-bit BIST register until ``done`` reads 1 and then reads the fail bits, in
the order given in the Interface chapter, section JTAG. BIST overwrites every
memory.

Leaving BIST takes three steps in this order:

1. Load another instruction, or reset the TAP. BIST stops and the hold is
   released.
2. Pulse ``rst_n``, which clears the BIST controller and the registers.
3. Repeat the host bring-up from step 2, since the reset has cleared the
   registers and BIST has overwritten the replica, twiddle and gain memories.

Known limitations
-----------------

* The IDCODE manufacturer field is 0x000 and must be replaced by the
  customer's JEDEC code, in the RTL and the BSDL together.
* The LVS netlist leaves out the bond pads, which hold no devices and have no
  CDL in the kit, and the timing models of the padded die carry the limits
  given under Hand-off views.
* No ATPG patterns are delivered. The four chains are checked by a shift
  simulation through each chain.
* Pings closer than 2,439 samples are ignored and set ``PING_EARLY``. The
  throughput is specified for at most 2.5 MS/s per side (2.75 MS/s in the
  130 MHz grade). Above it blocks can be dropped (``BLOCK_DROP``) and lines
  overrun (``LINE_OVERRUN``), a block that waited for the engine is computed
  from partly overwritten samples without a flag, and a ping can give no
  lines and leave the tracker as it was.
* In releases 1.0 to 1.5, 2.0 and 2.1 ``CTRL.RUN`` is cleared only while no ping is in
  progress, as in the reload sequence above, because a ping that the clear
  ends can flag the next ping's lines.
* The replica, twiddle and gain memories can be read and written only while
  the engine is stopped.
* BIST destroys every memory's contents, and leaving it needs ``rst_n`` and a
  full reload.
* ``spi_miso`` and ``tdo`` are at high impedance outside their data phases. A
  board that shares the bus provides the pull.
* The line port budget is met at the chip's pins. Skew between ``line_clk``
  and the data on the board comes out of the host's margin.
* The SRAM timing views of the kit's fast corner are characterized at -55 C,
  while the standard cells' fast corner is -40 C. Hold at the fast corner is
  judged with those views.
