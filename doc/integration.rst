Bowsprit-ACQ integration notes
==============================

Bowsprit-ACQ is a die of 3,084.48 um square in IHP SG13G2, with 54 pads around one
flat core and eleven SRAM macros. It needs a core supply and a pad supply, three clocks
and two resets. A host steers it over SPI, the RF transceiver exchanges samples and a
gain word with it, and a tester reaches its memory BIST over JTAG and its four scan
chains over their own pads. These notes are for the board and the test set-up.

Every figure names the run that made it. Unless another run is named, figures are from
the release 1.0 run (``runs/release-1.0.rst``), which rebuilt the layout from an empty
build folder on the release commit and ran sign-off and the project's own checks on its
final netlist. Figures that rest on the SRAM macros' Liberty views are marked as
estimates.

Supplies
--------

The core and the macros run from VDD, and the pad drivers and receivers from IOVDD.
VSS and IOVSS are separate nets on the chip. The voltages are those of the kit's
corners at which timing was signed off. The slow corner is at 125 C and the fast one at
-40 C (the SRAM macros' fast view is characterized at -55 C).

.. list-table::
   :header-rows: 1

   * - Rail
     - Pads
     - Feeds
     - Slow, typical, fast
   * - VDD, VSS
     - 5 each (one on the north, west and east sides, two on the south)
     - core ring on TopMetal1 and TopMetal2, standard cells, the macros' ``VDD!`` and
       ``VDDARRAY!``, core side of every pad
     - 1.08, 1.20, 1.32 V
   * - IOVDD, IOVSS
     - 4 each (one a side)
     - I/O rail of the pad ring
     - 3.0, 3.3, 3.6 V

The pad positions are in the Pinout document, which is generated from the final layout.
No order for powering the two supplies was found in the kit's I/O documents, and the
pads with one supply missing have not been analysed. The board therefore holds
``rst_n`` and ``trst_n`` low until both supplies are up.

At full load the chip draws 51.572 mW at the typical corner (estimate, power check on
the final netlist of release 1.3), 42.91 mA from VDD and 0.03 mA from IOVDD. A
scan shift at 20 MHz draws 42.93 mW, 83.2% of full load, because the
memories' enables are held off while the chains shift. The power of each workload is in the power document. The IOVDD
figure is the I/O side of the pads in the power check's window. No check of the
project analyses the IOVDD rail itself.

Static IR drop
~~~~~~~~~~~~~~

The requirement is a static drop of at most 2% per rail at 1.25 times full-load power.
A static drop grows in proportion to the current, so sign-off holds it as 1.6% per rail
at full load. The grid was designed for 1.4% (the design review, DR-16).

Sign-off's IR check solves VDD and VSS with ideal supplies at the five pin shapes of
each net on TopMetal2, at the pads. It leaves out the pads' own current, and it does not
analyse IOVDD and IOVSS, which feed no logic cell or macro. Package and board must keep
the voltage at the pads within the corner range.

.. list-table::
   :header-rows: 1

   * - Run
     - Power analysed
     - VDD
     - VSS
     - Limit
   * - release run, sign-off's IR check
     - 51.76 mW
     - 0.506% (6.07 mV)
     - 0.355% (4.26 mV)
     - 1.6%
   * - scaled to 1.25 times full load
     - 62.14 mW
     - 0.61%
     - 0.43%
     - 2%

Both rows are estimates. Sign-off's power tool finds only about a seventh of the
memories' access power that the power check counts edge by edge. Sign-off therefore adds
to every macro the largest shortfall of its type at full load, 7.94 mW over the eleven,
so that the drop is judged at 51.76 mW, above the counted full load of 49.71 mW. The
second row scales the first by the power, as a static drop does.

Clocks
------

Each clock enters through its own input pad. Timing assumed a 50% duty cycle on every
clock, because the constraints give no waveform. The hold uncertainty is 0.05 ns on
every clock, and cell and net delays are derated by 5% either way.

.. list-table::
   :header-rows: 1

   * - Clock
     - func, bist
     - Setup uncertainty
     - shift
   * - ``clk``
     - 115 MHz (8.695 ns)
     - 0.26 ns
     - 20 MHz, 1.5 ns
   * - ``sample_clk``
     - 26 MHz (38.461 ns)
     - 1.154 ns
     - 20 MHz on the waveform of ``clk``, 1.5 ns
   * - ``tck``
     - 10 MHz (100 ns)
     - 3.0 ns
     - 10 MHz, 3.0 ns

In func and bist the three clocks are asynchronous to each other. Data crosses between
them only through two-flop synchronizers, Gray-coded pointers and counts and four-phase
handshakes, so the sources need no phase relation. The function needs at least 60
``clk`` cycles a decimated sample (the specification, section Loop update), which
115 MHz meets with 70.8 at a 26 MHz ``sample_clk``. The bench runs ``clk`` at 115 MHz only.
In shift the tester drives ``clk`` and ``sample_clk`` with one waveform, and they are
timed as one synchronous pair. ``tck`` stays asynchronous in every mode.

The transceiver budgets count from ``sample_clk`` at its pad, so its insertion delay to
the port registers is part of them. The project's insertion check on the final netlist
measured 1.676 ns at most and 1.623 ns on average over the 750 ``sample_clk``
registers at the slow corner, against a limit of 3.5 ns.

Timing assumed every input driven by a buffer of the kit's drive 4, whose edges are
fast. The input pad accepts edges of up to 3.5 ns (its Liberty limit), and a slow edge
delays it. At the slow corner a falling input takes 0.68 ns through the pad with a
0.12 ns edge and 2.39 ns with a 3.5 ns edge.

Resets
------

``rst_n`` clears every flop of the ``clk`` and ``sample_clk`` domains at once and
without a clock, the live count included, except the BIST done and fail flags, and
leaves the TAP alone. It is released through one ``reset_sync`` of two flops in each
domain, so a domain leaves reset at the second rising edge of its clock after ``rst_n``
rises, or at the third if the first edge falls in the flop's aperture. That is within 26.1 ns for ``clk`` and 115.4 ns for
``sample_clk``. The minimum low time spans two ``sample_clk`` periods (76.9 ns), so
that every synchronizer of the slower domain has seen the reset, plus the pad and the
reset tree, rounded up to 100 ns (the specification, section Resets).

``trst_n`` clears the TAP, its side of the BIST handshake and the BIST results. It
acts on the TAP flops directly, with no synchronizer, so one ``tck`` period (100 ns)
is its minimum low time. Its release is constrained to 20 ns, which the release run met
with at least 16.02 ns to spare at the slow corner.

Power-up runs as follows:

1. The board holds ``rst_n`` and ``trst_n`` low while VDD and IOVDD come up. On the
   application board ``test_mode`` and ``scan_en`` are tied low and ``scan_in`` to a
   fixed level.
2. ``clk`` and ``sample_clk`` start, and ``rst_n`` stays low for at least 100 ns more
   with both running.
3. ``rst_n`` rises. Raw sample 0 is the value at the ``trx`` pads at the third rising
   edge of ``sample_clk`` after that.
4. The host keeps ``spi_cs_n`` high and starts its first frame 100 ns or more after
   ``rst_n`` rises (the interface specification, section SPI).
5. Without a tester ``trst_n`` stays low, so the TAP rests in Test-Logic-Reset and
   ``tdo`` stays off. A tester releases ``trst_n`` with ``tms`` high.

The host resets the front end alone by writing ``CTRL.FE_RESET``. The decimators, the
AGC and both sides of the sample FIFO are held in reset for four ``sample_clk`` cycles
and ``trx_agc`` returns to 16, while the live count keeps running. Every channel is
marked out of lock and a capture in progress restarts, or ends as late if timed.
``STATUS.FE_RESET_BUSY`` reads 1 until the handshake between the two clocks is done.

Host SPI
--------

The port is SPI mode 0, most significant bit first, up to 10 MHz. Frames, the status
byte and the timing of ``spi_cs_n`` are given in the interface specification, section
SPI. The chip samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` through three equal
two-flop synchronizers on ``clk``. It detects a rising edge of ``spi_sck`` when that
synchronizer's output changes, and takes ``spi_mosi`` from its own synchronizer at the
same ``clk`` edge. ``spi_mosi`` must therefore be steady over the whole span in which
the edge of ``spi_sck`` can be caught, which is one ``clk`` period plus the difference
of the two input paths.

``spi_miso`` changes at the third ``clk`` edge after the first synchronizer flop has
caught the falling edge, 3 to 4 ``clk`` cycles after the edge reaches that flop. At
the pins the input path and the output flop and pad add to them.

The constraints of every signed mode bound the pad paths, and sign-off checks the
bounds at every corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``: pin to the first synchronizer flop,
       its setup included
     - at most 2.0 ns, and no shorter than the flop's hold time
   * - ``spi_miso``: clock pin of its flop to the pin, 10 pF
     - 0 to 6.1 ns

The figures below follow from these bounds. The latest ``spi_miso`` change is
4 x 8.695 + 2.0 + 6.1 = 42.9 ns after the falling edge of ``spi_sck`` and the
earliest 3 x 8.695 = 26.1 ns. ``spi_mosi`` must be steady from 2.0 ns before the
rising edge, its own bound, to 10.7 ns after it, one ``clk`` period and the
``spi_sck`` bound. The derivation takes the synchronizer flops and the ``spi_miso``
flop at one clock arrival. No constraint checks the difference, and the 7 ns of
``spi_miso`` setup leave 0.12 ns for it. The bounds also assume the drive-4 edges of
section Clocks, and a slower host edge adds its pad delay to every input path. The
kit's I/O Liberty gives these pad delays:

.. list-table::
   :header-rows: 1

   * - Pad
     - Load
     - Slow
     - Typical
     - Fast
   * - ``sg13g2_IOPadIn``, rise and fall
     - 24 to 48 fF, 0.12 to 0.24 ns edge
     - 0.13 to 0.16, 0.68 to 0.75 ns
     - 0.08 to 0.10, 0.45 to 0.52 ns
     - 0.05 to 0.06, 0.30 to 0.37 ns
   * - ``sg13g2_IOPadOut16mA``
     - 10 pF, 0.02 to 0.17 ns edge
     - 4.05 to 4.29 ns
     - 2.25 to 2.63 ns
     - 1.49 to 1.87 ns

At 10 MHz with a symmetric ``spi_sck`` the figures at the chip's pins are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``spi_mosi`` setup before the rising edge of ``spi_sck``
     - 2 ns needed, 50 ns given by a host that changes it on the falling edge
   * - ``spi_mosi`` hold after the rising edge
     - 11 ns needed, 50 ns given
   * - ``spi_miso`` change after the falling edge
     - 26 to 43 ns
   * - ``spi_miso`` setup at the host's rising edge, 50 ns low
     - 7 ns
   * - ``spi_miso`` hold after the host's rising edge
     - 76 ns

The setup and hold needed are derived, not simulated with delays. Board traces and the
host's own input setup come out of the 7 ns of ``spi_miso`` setup. A host that needs
more lengthens the low phase of ``spi_sck``, which adds to the setup one for one.

``irq`` is a level, active high, the OR of ``IRQ_STATUS & IRQ_MASK`` registered on
``clk``, and 0 while ``rst_n`` is low. Its constraint bounds it to reach its pin within
one ``clk`` period (8.695 ns) of its clock edge. It is asynchronous to the host, which
takes it as a level interrupt and clears the status bits by writing 1 to them.

Transceiver port
----------------

The budgets count from the rising edge of ``sample_clk`` at its pad. Every output,
``trx_agc`` included, drives a 10 pF board load through a 16 mA pad.

.. list-table::
   :header-rows: 1

   * - Port
     - Budget at the pins
     - Slack, release run
   * - ``trx_i[3:0]``, ``trx_q[3:0]`` (in)
     - valid at most 25 ns after the edge, changing no earlier than the edge
     - setup +8.62 ns (slow), hold +0.72 ns (fast)
   * - ``trx_agc[4:0]`` (out, 10 pF)
     - valid at least 25 ns before the next edge, changing no earlier than the edge
     - setup +4.43 ns (slow), hold +2.38 ns (fast)

The output budget leaves 38.461 - 25 - 1.154 = 12.3 ns for the clock from the pad,
the flop, the output pad and the wire (the specification, section Timing budgets). With
the slacks above, ``trx_agc`` changes between 2.4 and 7.9 ns after the edge at the
pins. A transceiver that drives ``trx_i`` and ``trx_q`` from the rising edge of
``sample_clk`` with a clock-to-output of 0 to 25 ns, board included, meets the input
budget.

The 10 pF load lies above the output pads' Liberty limit of maximum capacitance
(2.10 pF slow, 4.21 pF typical, 6.50 pF fast for ``sg13g2_IOPadOut16mA``), and its
edges of 3.5 to 3.8 ns at the slow corner lie above the library's default transition
limit of 1.2 ns. It lies inside the pads' delay tables, which run to 15 pF, so the
delays are characterized. Sign-off exempts the pads' outside pins from the capacitance
limit for that reason, and the constraints allow 4.0 ns edges. What the kit's limit
protects has not been analysed.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no
boundary-scan register, so board interconnect tests cannot use this chip's pins, and
the chip sits in a board chain as a device with IDCODE and BYPASS only.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Register
   * - ``IDCODE``
     - 0001, selected after reset
     - 32 bits, 0x1B05A001
   * - ``MBIST``
     - 1000
     - 13 bits: done, running and one pass bit a macro
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

The manufacturer field of the IDCODE is 0 and is to be assigned by chip integration,
which is an RTL change. The version field (bits 31 to 28) is 1 in release 1.1 and comes
from a tie-high and a tie-low cell per bit, placed side by side beside the TAP, so that a
metal-only revision can set another value (specification, section DFT). ``CHIP_ID``
of the register map is a constant of the RTL and does not follow such a change. The bit layout of ``MBIST`` is in the interface specification,
section JTAG.

The memory BIST needs ``rst_n`` high and ``clk`` at speed. It runs as follows:

1. Reset the TAP with ``trst_n`` or five ``tck`` periods with ``tms`` high, and read
   the IDCODE.
2. Shift 1000 into the instruction register.
3. Shift 13 bits with bit 0 at 1. Update-DR starts the march.
4. Wait, or poll by shifting 13 zeros, which starts nothing, until bit 0 (done) reads 1.
   ``tck`` may stop low in Run-Test/Idle during the march. Once it runs again, done
   reads 1 by the second poll after the march has ended.
5. A passing run reads 0x1FFD: done 1, running 0 and every pass bit 1. A pass bit at 0
   names the macro that failed. An ``rst_n`` during the march, or just after the
   Update-DR that starts it, ends it with 0x0001 (done, no pass bit), and the next start
   runs a new march.

A run takes about 25,700 ``clk`` cycles in five phases, about 223 us at 115 MHz. In
the power check's simulation of the final netlist, 222.97 us passed
from Update-DR to the rise of ``irq`` for ``BIST_DONE``, both at the pads. The bench
polls every 20 us and gives up after 600 us. The march takes every macro from the search
and the channels, and the host sees ``STATUS.MEM_LOST`` and ``BIST_DONE`` at the end
because every memory has lost its content.

``tdo`` changes on the falling edge of ``tck`` and is driven only in Shift-IR and
Shift-DR, so a pull resistor on the board keeps the line defined otherwise. It drives
the short trace to the JTAG header through the tristate 16 mA pad, and timing assumed
5 pF for that trace. The pad's delay tables end at 10 pF, which the pad's own pin and
a 10 pF load would pass. At 5 pF the pad takes 3.4 to 3.5 ns at the slow corner.

Timing gave ``tdo`` 35 ns of output delay before the rising edge, so it must be valid
within 12 ns of the falling edge, and it met that with +5.91 ns at the slow corner
(release run). ``tdi`` and ``tms`` were timed as valid at most 40 ns after the rising
edge and changing no earlier than it, and met that with a setup slack of +52.7 ns
(slow) and a hold slack of +0.57 ns (fast). A tester that changes them on
the falling edge of ``tck`` lands later than the 40 ns, and that setup slack covers it.

Scan test
---------

Full scan runs in four chains between ``scan_in[3:0]`` and ``scan_out[3:0]``. The TAP
is on no chain and the SRAM macros are tested by the memory BIST. The project's scan
check traced the chains of the final netlist and shifted 3,172 cycles through them:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Clock domains in shift order
   * - 0
     - 2,971
     - 749 ``sample_clk``, lockup latch, 2,222 ``clk``
   * - 1, 2, 3
     - 2,972 each
     - ``clk``

The lockup latch (``scan_lockup_0``) stands where chain 0 passes from ``sample_clk`` to
``clk`` and adds no shift cycle. A load takes 2,972 shift cycles, 148.6 us at 20 MHz.
No test patterns have been generated yet. The chains were checked only by the shift
simulation.

The tester holds ``test_mode`` high for a whole test. ``test_mode`` passes ``rst_n``
straight through every ``reset_sync`` and puts the clock gates under ``scan_en``.
``scan_en`` high shifts. Timing takes both as constants in each mode, so patterns must
change ``scan_en`` only while the clocks are at rest. In shift the tester drives ``clk``
and ``sample_clk`` with one 20 MHz waveform, timed with 1.5 ns of uncertainty. ``scan_in``
must be valid within 10 ns of the rising edge of ``clk`` at the pins, and ``scan_out``
is valid at least 10 ns before the next rising edge. The tester holds ``trst_n`` low and
``tck`` still during scan tests, so that the TAP rests in a known state.

Patterns must follow two rules of the specification (section DFT, and section Clocks and
modes):

* A capture cycle may pulse ``clk`` and ``sample_clk`` together. The routed capture
  check (``make capture-routed``) times them as one synchronous pair with the
  parasitics of the final layout and passes at both corners. Its worst slacks are
  +2.712 ns setup and +0.288 ns hold at the slow corner, and +6.229 ns setup and
  +0.086 ns hold at the fast one. Between the two clocks the least hold slack is
  +0.422 ns (``sample_clk`` to ``clk``, fast corner).
* ``rst_n`` must change only while ``clk`` and ``sample_clk`` are stopped, or 5 ns to
  10 ns after their rising edge at the pads. In test mode it reaches every clear through
  the reset bypass. ``make shift-reset`` times that window as a tester input at all
  10,839 clears. Recovery passes with +35.760 ns (slow) and +37.464 ns (fast), and removal
  with +3.718 ns (slow) and +4.383 ns (fast). A change on the clock edge itself fails
  removal at the synchronizers' first flops.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/flow/views``, with a
SHA-256 list of all of them, and stops when the committed pinout differs from the one
rebuilt from the layout.

* GDS, sealed and filled, for the mask data.
* Abstract LEF (outline, pins and blockages), for the package and bond plan.
* Liberty at the slow, typical and fast corners, for board-level timing at the pins.
  They are written from the routed layout with its clock tree and the functional
  constraints.
* Verilog netlist, for gate-level simulation with the kit's cell, pad and SRAM models
  and for test pattern generation.
* SPEF at each corner, for timing the netlist again with its parasitics.
* SDC of func, bist and shift, as sign-off reads them, with propagated clocks.
* The pinout, for the bonding diagram and the board's footprint.
* The checksums, which show that a set of views belongs together.

The kit's extraction rules hold one nominal corner. The slow and fast SPEF and Liberty
views take that extraction with 12% more and 12% less capacitance, the margins that
sign-off's extraction applies. The views leave out the port nets, which join each bond
pad to its pad cell by abutment, so a package or board model takes the bond pad's
capacitance from the pad data. Read back in a fresh session, the netlist with its SPEF
and SDC gives sign-off's worst setup and hold again. The read-back found +1.239 ns of
setup at the slow corner and +0.086 ns of hold at the fast one in func and bist, against
sign-off's +1.243 ns and +0.086 ns, so the views agree with sign-off within 5 ps. Its
LEF and each Liberty view hold the 36 signal ports of the pinout with their
directions.

Open items
----------

Release 1.2 is a new layout (``runs/release-1.2.rst``), and its sign-off figures are
in that record. Figures in these notes that come from an earlier layout name its run.
These points remain for integration and test:

* The chip holds 53,745 logic cells by sign-off's count. That is above the
  requirements' figure of about 32,000 standard cells and within the specification's
  corrected plan of about 54,000 (section Size).
* The IDCODE manufacturer field is 0 until chip integration assigns one, which is an
  RTL change.
* No scan test patterns have been generated. The chains were checked by the shift
  simulation only.
* A scan shift at 20 MHz draws 83.2% of full load. The specification sets no
  budget for it. The IR drop is judged at full load, which is above it.
* 74 groups of spare cells stand over the rows for metal-only fixes (specification,
  section Floorplan), each kind within 179 um of every row point in release 1.3.
* Synthesis joins the loads of IDCODE version bits 1 to 3 onto one tie-low cell, and
  the layout keeps six of the eight version tie cells. A metal-only change of the
  version moves each changed bit's gate pin to the tie cell of the other value beside
  the readers (specification, section DFT).
* ``CHIP_ID`` does not follow a metal-only change of the IDCODE version.
* The order of the two supplies at power-up, the pads with one supply missing and the
  IOVDD rail have not been analysed.
* The output pads drive 10 pF, above their Liberty capacitance limit and inside their
  delay tables. What the kit's limit protects has not been analysed.
