Bowsprit-ACQ interface
======================

The host reaches every register, the replica memory, the sorted list and a read
window onto the accumulation memory over SPI. The tester reaches the TAP over JTAG and
the scan chains over their own pads. All figures below are at the pads.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Side
     - Dir
     - Clock
     - Description
   * - ``clk``
     - north
     - in
     - 
     - core clock, 115 MHz
   * - ``rst_n``
     - north
     - in
     - async
     - chip reset, active low, 100 ns minimum
   * - ``spi_sck``
     - north
     - in
     - async
     - SPI clock, mode 0, up to 10 MHz
   * - ``spi_cs_n``
     - north
     - in
     - async
     - SPI chip select, active low
   * - ``spi_mosi``
     - north
     - in
     - async
     - SPI data in, sampled on the rising edge of ``spi_sck``
   * - ``spi_miso``
     - north
     - out
     - ``clk``
     - SPI data out, changes 3 to 4 ``clk`` cycles after the falling edge of ``spi_sck``,
       26 to 43 ns at the pins
   * - ``irq``
     - north
     - out
     - ``clk``
     - interrupt, level, active high: any bit of ``IRQ_STATUS & IRQ_MASK``
   * - ``sample_clk``
     - west
     - in
     - 
     - sample clock from the TCXO buffer, 26 MHz
   * - ``trx_i[3:0]``
     - west
     - in
     - ``sample_clk``
     - I sample, signed, 25 ns input delay
   * - ``trx_q[3:0]``
     - west
     - in
     - ``sample_clk``
     - Q sample, signed, 25 ns input delay
   * - ``trx_agc[4:0]``
     - west
     - out
     - ``sample_clk``
     - gain word to the transceiver, 25 ns output delay, 10 pF
   * - ``tck``
     - east
     - in
     - 
     - JTAG clock, 10 MHz
   * - ``tms``
     - east
     - in
     - ``tck``
     - JTAG mode select, 40 ns input delay
   * - ``tdi``
     - east
     - in
     - ``tck``
     - JTAG data in, 40 ns input delay
   * - ``tdo``
     - east
     - out
     - ``tck`` fall
     - JTAG data out, tristate, 35 ns output delay
   * - ``trst_n``
     - east
     - in
     - async
     - TAP reset, active low
   * - ``test_mode``
     - east
     - in
     - static
     - scan test mode: resets from ``rst_n`` directly, clock gates under ``scan_en``,
       every memory enable held low while ``scan_en`` is high (section Memory wrappers)
   * - ``scan_en``
     - east
     - in
     - static
     - scan shift enable
   * - ``scan_in[3:0]``
     - east
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - east
     - out
     - ``clk``
     - scan chain outputs

SPI
---

Frames
~~~~~~

SPI mode 0 (clock idles low, data sampled on the rising edge, changed after the
falling edge), most significant bit first, up to 10 MHz. A frame starts when
``spi_cs_n`` falls and ends when it rises.

.. list-table::
   :header-rows: 1

   * - Byte
     - Write frame
     - Read frame
   * - 0
     - ``0 SSS AAAA``: bit 7 is 0, space ``S`` in bits 6 to 4, address bits 11 to 8
     - ``1 SSS AAAA``
   * - 1
     - address bits 7 to 0
     - address bits 7 to 0
   * - 2
     - data word, bits 31 to 24
     - status byte (turnaround)
   * - 3 to 5
     - data word, bits 23 to 0
     - data word, bits 31 to 8
   * - 6
     - next word at address + 1
     - data word, bits 7 to 0
   * - 7 on
     - 
     - next word at address + 1

Words follow each other while ``spi_cs_n`` stays low, and the address increments after
each word, wrapping from 0xFFF to 0x000 of the same space. A write takes effect when the
last bit of its word has been sampled. A read frame reads its first word at the last
address bit and each later word when the word before it starts to shift out. A word
cut short by ``spi_cs_n`` rising is discarded. ``spi_miso`` is 0 outside the status
byte and the data of a read frame.

The status byte is ``1010 0 B S W``: ``B`` the BIST runs, ``S`` a search runs, ``W``
the window refused this frame (its data then reads as 0 and its writes are dropped).

The SPI inputs are oversampled through ``sync_2ff`` on ``clk``. ``spi_sck`` must stay
high and low for at least 45 ns each, ``spi_cs_n`` must fall at least 50 ns before the
first rising edge of ``spi_sck`` and rise at least 50 ns after its last falling edge,
and ``spi_cs_n`` stays high for at least 100 ns between frames. With ``spi_sck`` low
for 50 ns the host samples ``spi_miso`` at least 7 ns after it has changed at the pin.
The integration notes (section Host SPI) derive that figure from 4 ``clk`` cycles and
the constrained bounds of the ``spi_sck`` input path (2.0 ns) and the ``spi_miso``
output path (6.1 ns).

A frame that starts while ``rst_n`` is low, or whose ``spi_cs_n`` falls before the
third rising edge of ``clk`` after ``rst_n`` rises, is ignored until ``spi_cs_n``
rises. A frame whose ``spi_cs_n`` falls 100 ns or more after ``rst_n`` rises is
accepted. In between either can happen, because ``spi_cs_n`` is asynchronous.

Spaces
~~~~~~

.. list-table::
   :header-rows: 1

   * - Space
     - Name
     - Address
     - Access
   * - 0
     - registers
     - register number
     - read and write
   * - 1
     - replica memory
     - word 0 to 255, higher addresses alias word (address mod 256)
     - read and write
   * - 2
     - accumulation window
     - ``{m[1:0], a[8:0], half}``: macro ``u_acc[m]``, word ``a``, half 1 for bits 63
       to 32
     - read
   * - 3 to 7
     - none
     - 
     - reads 0, writes dropped

Registers
---------

Registers are 32 bits. Unlisted bits read 0 and ignore writes. Unlisted addresses read
0.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CHIP_ID``
     - R
     - 0xB05A0001
     - 
   * - 0x01
     - ``CTRL``
     - W
     - 0
     - 0 ``START``, 1 ``ABORT``, 2 ``FE_RESET``, 3 ``MEM_LOST_CLEAR`` (each acts when
       written as 1 and reads 0). ``ABORT`` with no search running does nothing.
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - 0 ``SEARCH_BUSY``, 1 ``LIST_VALID``, 2 ``SATURATED``, 3 ``FE_RESET_BUSY``,
       4 ``BIST_ACTIVE``, 5 ``MEM_LOST``, 6 ``CAPTURING``, 11:8 channel in lock,
       15:12 channel running, 23:16 current dwell (1 to ``D``, 0 when idle)
   * - 0x03
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - 0 ``SEARCH_DONE``, 1 ``SEARCH_ABORTED``, 2 ``START_REJECTED``,
       3 ``CODE_WRITE_REJECTED``, 4 ``BIST_DONE``, 5 ``CAPTURE_DONE`` (each capture's
       last sample stored), 6 ``CAPTURE_LATE``, 11:8 ``CH_LOST_LOCK``,
       15:12 ``SEED_LATE``, 19:16 ``SEED_REJECTED``
   * - 0x04
     - ``IRQ_MASK``
     - RW
     - 0
     - as ``IRQ_STATUS``
   * - 0x05
     - ``FE_CTRL``
     - RW
     - 0
     - 0 ``ON``: keeps the front end running in idle
   * - 0x06
     - ``LIVE_COUNT``
     - R
     - 0
     - the live count ``n`` of the sample being formed, through a Gray-coded
       synchronizer, so it runs in idle too and may lag by one sample
   * - 0x08
     - ``SEARCH_L``
     - RW
     - 1024
     - 10:3 ``L / 8``
   * - 0x09
     - ``CODE_PERIOD``
     - RW
     - 8192
     - 13:5 ``P / 32``
   * - 0x0A
     - ``PHASE_OFFSET``
     - RW
     - 0
     - 12:0 ``O``
   * - 0x0B
     - ``SLICE0_FREQ``
     - RW
     - 0
     - ``F0``
   * - 0x0C
     - ``SLICE1_FREQ``
     - RW
     - 0
     - ``F1``
   * - 0x0D
     - ``DWELLS``
     - RW
     - 1
     - 7:0 ``D``
   * - 0x0E
     - ``POWER_SHIFT``
     - RW
     - 0
     - 5:0
   * - 0x0F
     - ``CODE_AID``
     - RW
     - 0
     - 15:0, unsigned
   * - 0x10
     - ``LIST_C1``
     - R
     - 0
     - ``C_1`` kept with the list
   * - 0x11
     - ``LIST_SETTINGS``
     - R
     - 0
     - 10:3 ``L / 8``, 29:21 ``P / 32``, of the list
   * - 0x12
     - ``TRACK_L``
     - RW
     - 1024
     - 10:0 integration length of the next seed, 8 to 1,024
   * - 0x13
     - ``LOOP_GAINS``
     - RW
     - 0x0A0A
     - 4:0 ``FLL_SHIFT``, 12:8 ``DLL_SHIFT``
   * - 0x14
     - ``LOCK_THRESH``
     - RW
     - 0
     - 
   * - 0x15
     - ``AGC_CTRL``
     - RW
     - 0x0010
     - 4:0 manual gain, 8 ``ENABLE``
   * - 0x16
     - ``AGC_LIMITS``
     - RW
     - 0x02BC0190
     - 11:0 ``AGC_LOW`` (400), 27:16 ``AGC_HIGH`` (700)
   * - 0x17
     - ``AGC_GAIN``
     - R
     - 16
     - 4:0 current gain word
   * - 0x18
     - ``CAPTURE_MODE``
     - RW
     - 0
     - 0 ``TIMED``: captures start at set counts
   * - 0x19
     - ``CAPTURE_AT``
     - RW
     - 0
     - count of the first sample of dwell 1 when ``TIMED``
   * - 0x1A
     - ``DWELL_SPACING``
     - RW
     - 0
     - counts from ``C_d`` to ``C_(d+1)`` when ``TIMED``
   * - 0x20 + e
     - ``LIST_VALUE[e]``
     - R
     - 0
     - 15:0 value of entry ``e`` (0 the largest)
   * - 0x28 + e
     - ``LIST_HYP[e]``
     - R
     - 0
     - 7:0 hypothesis ``h``, 11:8 bin, 12 slice, 31 entry valid
   * - 0x40 + 16c
     - ``CH_CTRL[c]``
     - W
     - 0
     - 0 ``SEED``, 1 ``STOP``, 6:4 list entry (acts when written with bit 0 or 1 set)
   * - 0x41 + 16c
     - ``CH_START[c]``
     - RW
     - 0
     - start count ``Ns`` of the next seed
   * - 0x42 + 16c
     - ``CH_STATUS[c]``
     - R
     - 0
     - 0 running, 1 in lock, 2 armed, 6:4 miss count, 15:8 list entry
   * - 0x43 + 16c
     - ``CH_DUMPS[c]``
     - R
     - 0
     - dumps since the seed
   * - 0x44 + 16c
     - ``CH_FREQ[c]``
     - R
     - 0
     - carrier word ``F`` after the last dump's update
   * - 0x45 + 16c
     - ``CH_RATE[c]``
     - R
     - 0
     - code rate adjustment ``a`` after the last update
   * - 0x46 + 16c
     - ``CH_CODE[c]``
     - R
     - 0
     - 12:0 code index of the last dump's last sample
   * - 0x47 + 16c
     - ``CH_PROMPT[c]``
     - R
     - 0
     - 31:16 ``Ip``, 15:0 ``Qp`` of the last dump
   * - 0x48 + 16c
     - ``CH_PPOW[c]``
     - R
     - 0
     - ``Pp`` of the last dump
   * - 0x49 + 16c
     - ``CH_EPOW[c]``
     - R
     - 0
     - ``Pe``
   * - 0x4A + 16c
     - ``CH_LPOW[c]``
     - R
     - 0
     - ``Pl``

The dump registers of a channel (0x43 to 0x4A) change together, once a dump. A host
reads ``CH_DUMPS`` before and after the others and repeats if it moved. The loop ends
only when a dump period (``TRACK_L`` samples of 615 ns) is longer than the time from the
first read of ``CH_DUMPS`` to the second, about 28.2 us at 10 MHz with the eight words in
one frame and the second read in the next. Below ``TRACK_L`` 46 the loop cannot be
relied on to end, and the words of one burst may come from different dumps.

After a seed and until its first dump, ``CH_DUMPS`` reads 0, ``CH_FREQ``, ``CH_RATE``
and ``CH_CODE`` hold the seed's ``F``, ``a`` and ``i``, and ``CH_PROMPT`` and the three
powers read 0. They hold these values within 109 ``clk`` cycles of the ``spi_sck`` edge
that samples the last bit of the ``CH_CTRL`` write, so any later frame reads them.

Search settings (0x08 to 0x0F) may be written at any time. A search uses the values
latched at its start, and a later write takes effect at the next start.

Seeding
~~~~~~~

``CH_CTRL.SEED`` arms channel ``c`` with the list entry and ``CH_START``. A seed is
refused (``SEED_REJECTED``) while the list is not valid, the entry is empty or the BIST
runs. A seed of a running channel restarts it. ``STOP`` stops the channel without an
interrupt. The channel then reads out of lock and keeps its dump registers.

Interrupts
~~~~~~~~~~

``irq`` is the OR of ``IRQ_STATUS & IRQ_MASK``, registered on ``clk``. Status bits are
set by their event and cleared by writing 1. An event in the same cycle as the clearing
write keeps its bit set.

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Request
     - Meets
     - Outcome
   * - replica write
     - a search running (``SEARCH_BUSY``, through the last accumulation)
     - dropped, ``CODE_WRITE_REJECTED`` set
   * - replica write
     - channels tracking
     - written in a cycle that the search leaves free; the channels read whichever word
       the memory holds at their fetch, so the order is free
   * - replica read
     - search or channels
     - served in a free cycle within 16 cycles
   * - accumulation read
     - a search running
     - served in a cycle between read-modify-writes; the word read is the value as it
       stands, before or after any update of the same word in that cycle (order free)
   * - any window access
     - memory BIST running
     - status byte ``W`` set, data 0, writes dropped. Words of a frame read after a march
       has started read 0, though its status byte showed ``W`` 0; ``BIST_DONE`` and
       ``MEM_LOST`` follow.
   * - register write
     - a search running
     - takes effect at the next start (search settings) or at once (all others)
   * - ``START``
     - a search or BIST running
     - ignored, ``START_REJECTED``
   * - ``SEED`` or ``START``
     - the front-end reset
     - accepted; the capture or the channel starts with the first sample after it
   * - ``SEED``
     - the end of a search
     - the entry and the settings kept with it come from one list, the old or the new
   * - SPI frame
     - ``rst_n`` low
     - ignored until ``spi_cs_n`` rises after the release
   * - BIST start
     - search, channels, host
     - BIST wins: search aborted, channels stopped and out of lock, windows busy

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan
register. ``tdo`` changes on the falling edge of ``tck`` and is enabled only in
Shift-IR and Shift-DR. Capture-IR loads ``0001``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001 (after reset)
     - 32 bits, 0x1B05A001: version 1 (bits 31 to 28), part 0xB05A, manufacturer
       field 0 (assigned by chip integration)
   * - ``MBIST``
     - 1000
     - 13 bits, below
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit, captures 0

MBIST register, bit 0 nearest ``tdo``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Capture-DR
     - Update-DR
   * - 0
     - done
     - 1 starts a march
   * - 1
     - running (start issued, done not yet seen)
     - 
   * - 12:2
     - pass of ``u_snap0`` to ``u_snap3``, ``u_code``, ``u_part0``, ``u_part1``,
       ``u_acc0`` to ``u_acc3``, in that order from bit 2
     - 

A pass bit is valid once done reads 1, whether or not ``tck`` ran during the march. A
start while running is ignored. A start made while a march runs that a TAP reset left
waits for that march to end and then runs its own. After an ``rst_n`` that cuts a
march, or that meets a start before its march begins, the register reads 0x0001 (done,
no pass bit).

The version field of the IDCODE comes from tie cells that a metal-only revision can
reconnect (the specification, section DFT).

Memory wrappers
---------------

Inside ``bowsprit_core`` each SRAM macro sits behind a wrapper: ``sram_256x32`` for
``u_code``, ``sram_512x32`` for ``u_part0`` and ``u_part1``, and ``sram_512x64`` for
``u_snap0`` to ``u_snap3`` and ``u_acc0`` to ``u_acc3``. The three have one port list.
The address has ``A`` bits (8 for ``sram_256x32``, 9 for the others) and the data ``W``
bits (32, or 64 for ``sram_512x64``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Macro pin
     - Description
   * - ``clk``
     - in
     - ``A_CLK``, ``A_BIST_CLK``
     - clock of both macro ports and of the output register
   * - ``shift_hold``
     - in
     - 
     - ``test_mode & scan_en``, made in ``bowsprit_core``. While it is high, the six
       enables below are held low at the macro.
   * - ``men``, ``wen``, ``ren``
     - in
     - ``A_MEN``, ``A_WEN``, ``A_REN``
     - functional memory, write and read enables, each ANDed with ``~shift_hold``
   * - ``addr[A-1:0]``, ``din[W-1:0]``
     - in
     - ``A_ADDR``, ``A_DIN``
     - functional address and write data
   * - ``dout[W-1:0]``
     - out
     - ``A_DOUT``
     - read data, registered on ``clk``, two cycles after the request
   * - ``bist_en``
     - in
     - ``A_BIST_EN``
     - selects the BIST port, not held by ``shift_hold``
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - BIST memory, write and read enables, each ANDed with ``~shift_hold``
   * - ``bist_addr[A-1:0]``, ``bist_din[W-1:0]``
     - in
     - ``A_BIST_ADDR``, ``A_BIST_DIN``
     - BIST address and write data
   * - ``ungated_clk``
     - in
     - 
     - ``clk`` ahead of the unit's clock gate, for the guard checks only
   * - ``rst_n``
     - in
     - 
     - the ``clk`` domain's reset, for the guard checks only
