Bowsprit-ACQ specification
==========================

Bowsprit-ACQ is the acquisition and tracking baseband of a satellite asset-tracking
terminal. It takes 4-bit I/Q samples from the RF transceiver at 26 MHz, decimates them
by 16 to 1.625 MS/s, captures snapshots of up to 16,384 samples, searches 256 code
phases by two frequency slices by 16 Doppler bins, keeps the eight strongest hypotheses
and tracks up to four of them on the live stream. A host steers it over SPI. The chip
is one flat level, ``bowsprit``, with the core ``bowsprit_core`` inside a 54-pad ring,
built in IHP SG13G2.

Ports, registers, frames and the outcome of colliding requests are given in the
interface specification. This document gives the function, the number formats, the
sequencing and the implementation plan.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - func, bist
     - shift
     - Drives
   * - ``clk``
     - ``clk``
     - 8.695 ns (115 MHz)
     - 50 ns
     - every unit except the front end and the TAP
   * - ``sample_clk``
     - ``sample_clk``
     - 38.461 ns (26 MHz)
     - 50 ns
     - ``frontend``, write side of ``sample_fifo``
   * - ``tck``
     - ``tck``
     - 100 ns
     - 100 ns
     - ``jtag_tap``

The three clocks are asynchronous to each other in func and bist. In shift the tester
drives ``clk`` and ``sample_clk`` with one 20 MHz waveform and they are timed as one
synchronous pair. There are no generated clocks. Rate changes use clock enables.

* func: normal operation.
* bist: the TAP has started the memory BIST, ``clk`` runs at 115 MHz and every macro
  has its BIST port selected.
* shift: ``test_mode`` and ``scan_en`` are high. Every ``reset_sync`` passes ``rst_n``
  straight through and every ``clock_gate`` is open. The bypass is a kit mux cell
  (``sg13g2_mux2_1``), so that synthesis cannot merge ``rst_n`` into the released
  reset of the functional path. Every memory wrapper holds its macro's enables inactive
  (section DFT).

In a capture cycle the tester may pulse ``clk`` and ``sample_clk`` together. The paths
between them, the ``sample_fifo`` storage into the ``clk`` domain among them, are timed
as one synchronous pair on the routed layout with extracted parasitics at the slow and
fast corners (``make capture-routed``), and every check there must pass.

Data flow
---------

The pipeline runs from the west edge (transceiver) to the north-east (accumulation
memories).

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``frontend``
     - ``sample_clk``
     - pad registers, live count, two third-order CIC decimators by 16, rounding to
       4 bits, AGC and the registered gain word ``trx_agc``
   * - ``sample_fifo``
     - both
     - asynchronous FIFO, 8 entries, Gray pointers, one decimated sample and its live
       count an entry
   * - ``snapshot_store``
     - ``clk``
     - four 512x64 macros, packs 8 samples a word on capture, streams one word every
       two cycles during a pass
   * - ``code_store``
     - ``clk``
     - 256x32 replica macro, arbitration between the search stream, host and channels
   * - ``carrier_rotator``
     - ``clk``
     - four sample rotators a cycle, NCO of the current slice
   * - ``correlator_array``
     - ``clk``
     - ``NUM_PHASES`` code phases with I and Q accumulators and a shadow chain
   * - ``partial_store``
     - ``clk``
     - ping-pong pair of 512x32 macros
   * - ``fft16``
     - ``clk``
     - streaming 16-point FFT across the partials of one phase
   * - ``power_accum``
     - ``clk``
     - squared magnitude, scaling, saturating read-modify-write into four 512x64
       macros
   * - ``peak_sort``
     - ``clk``
     - eight strongest bins of the last dwell
   * - ``search_ctrl``
     - ``clk``
     - dwell, slice, group and pass sequencing, memory grants, search settings
   * - ``track_channel`` (x4)
     - ``clk``
     - carrier and code NCOs, early, prompt and late correlators
   * - ``track_loop``
     - ``clk``
     - shared discriminators and loop filters, one channel at a time
   * - ``spi_slave``, ``regfile``
     - ``clk``
     - oversampled SPI mode 0, registers, memory windows, interrupt
   * - ``jtag_tap``
     - ``tck``
     - IEEE 1149.1 TAP with BYPASS, IDCODE and MBIST
   * - ``mbist``
     - ``clk``
     - March C- on every macro through its BIST port

SRAMs, clock gates and synchronizers are used only through the wrappers ``sram_*``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``. Each SRAM wrapper ties ``A_DLY`` high
and registers ``A_DOUT`` in a flop at the macro's pin edge, so a read returns its data
two cycles after the request. Each SRAM wrapper also ANDs the memory, write and read
enables of both macro ports with the inverse of its input ``shift_hold``, so that the
macro stays idle while the scan chains shift (section DFT). ``NUM_PHASES`` (``N``
below) is a parameter of ``bowsprit_core`` and is one of 24, 26, 29 and 32.

Number formats
--------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right (floor).
Saturation clips to the range of the result.

Front end
~~~~~~~~~

Raw samples ``trx_i`` and ``trx_q`` are 4-bit signed (-8 to 7). Raw sample ``m`` is the
value registered by the pad register at the ``m``-th rising edge of ``sample_clk`` at
which the ``sample_clk`` domain is out of reset. The ``reset_sync`` of that domain
releases at the second rising edge after ``rst_n`` rises, so raw sample 0 is the value
at the pads at the third rising edge after ``rst_n`` rises.

The live count is a 36-bit counter on the ungated branch of ``sample_clk``. Only
``rst_n`` resets it. Its low 4 bits are the decimation phase (raw sample ``m`` has phase
``m mod 16``) and its upper 32 bits are the count ``n`` of the decimated sample being
formed, so the count wraps after 2^32 samples (44 minutes).

Each decimator is a CIC of order 3, rate 16 and differential delay 1, with 16-bit
modular integrators and combs. It is equivalent to the 46-tap filter
``h = b * b * b`` (``b`` a boxcar of 16 ones, ``*`` convolution). The decimated value
of sample ``n`` is

``o[n] = sum(h[k] * x[16n + 15 - k], k = 0..45)``

and is exact in 16 bits (``|o| <= 32768``). It is rounded and saturated to 4 bits:

``s[n] = sat4((o[n] + 512) >>> 10)``

The decimator output is pushed into ``sample_fifo`` with its count ``n`` only when all
46 raw samples of the window were integrated while the decimator was enabled and out of
reset. After an enable or a front-end reset the first three decimated samples are
therefore dropped, and the fourth is exact. The reference model starts at ``s[n]``.

The AGC counts, over windows of 1,024 decimated samples, the I and Q values whose
magnitude is 4 or more (``s <= -4`` or ``s >= 4``), 0 to 2,048 a window. The windows
count the samples that are pushed into ``sample_fifo``. They start when the AGC is
enabled, from the manual gain, and after every front-end reset, from the reset gain
of 16. The enable and the manual gain cross into ``sample_clk`` together, so the AGC
starts from the manual gain written with the enable, whether or not the front end
runs. The first window starts with the first or the second sample pushed after the
write that enables the AGC. At the end of a
window the gain word drops by one if the count is above ``AGC_HIGH`` and rises by one
if it is below ``AGC_LOW``, within 0 to 31. ``trx_agc`` resets to 16 and holds the
manual value of ``AGC_CTRL`` while the AGC is disabled. The AGC settings are static: the
host changes them only while the AGC is disabled.

Snapshot
~~~~~~~~

A snapshot holds ``S = 16 L`` samples, with ``L`` from 104 to 1,024 in steps of 8.
Sample ``t`` of the snapshot (``t = 0`` is the first captured) is stored in word
``w = t >> 3`` at byte ``t mod 8`` (bits ``8(t mod 8) + 7`` down to ``8(t mod 8)``),
with I in the upper nibble and Q in the lower. Word ``w`` lies in macro
``u_snap[w >> 9]`` at address ``w mod 512``.

Replica
~~~~~~~

The replica has one bit per sample over a code period of ``P`` samples, ``P`` a
multiple of 32 from 256 to 8,192. Replica bit ``k`` lies in ``u_code`` word ``k >> 5``,
bit ``k mod 32``. Bit value 0 stands for +1 and 1 for -1. Replica indices are taken
modulo ``P``.

Carrier rotation
~~~~~~~~~~~~~~~~

An NCO phase ``theta`` is a 32-bit unsigned fraction of a cycle, a frequency word ``F`` a
32-bit signed step a sample (``F * 1.625 MHz / 2^32``). The rotation index is
``theta[31:28]``. The table gives ``C = round(7 cos(2 pi i / 16))`` and
``S = round(7 sin(2 pi i / 16))``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - C
     - 7
     - 6
     - 5
     - 3
     - 0
     - -3
     - -5
     - -6
     - -7
     - -6
     - -5
     - -3
     - 0
     - 3
     - 5
     - 6
   * - S
     - 0
     - 3
     - 5
     - 6
     - 7
     - 6
     - 5
     - 3
     - 0
     - -3
     - -5
     - -6
     - -7
     - -6
     - -5
     - -3

A sample ``(I, Q)`` is multiplied by ``exp(-j theta)``:

``rI = (I C + Q S + 4) >>> 3``, ``rQ = (Q C - I S + 4) >>> 3``

Both lie in -10 to 10 and are held as 5-bit values.

Correlation and partials
~~~~~~~~~~~~~~~~~~~~~~~~

In a pass the NCO starts at ``theta = 0`` on snapshot sample 0 and advances by the
slice's frequency word every sample, so sample ``t`` uses ``theta = t F`` modulo 2^32.
For the hypothesis of replica start ``r``, partial ``j`` (0 to 15) is

``X_j = sum((rI[t] + j rQ[t]) * c[(r + t) mod P], t = jL .. jL + L - 1)``

with ``c`` the replica as +1 and -1. Both parts fit 16 bits (``|X| <= 10,240``) and are
stored as one 32-bit word, I in bits 31 to 16 and Q in bits 15 to 0.

FFT
~~~

The 16 partials ``x_j`` of one phase go through a radix-4 by radix-4 FFT. With
``j = 4a + b`` and bin ``k = k1 + 4 k2`` (``a``, ``b``, ``k1``, ``k2`` in 0 to 3):

1. ``Y[b][k1] = sum(x[4a + b] (-j)^(a k1), a = 0..3)``, exact in 18 bits.
2. ``Z[b][k1] = round(Y[b][k1] W^(b k1))`` with ``W = exp(-2 pi j / 16)`` held as
   ``Wr = round(16384 cos)``, ``Wi = round(-16384 sin)`` (16-bit signed, table by
   exponent 0 to 9), and
   ``Zr = (Yr Wr - Yi Wi + 8192) >>> 14``, ``Zi = (Yr Wi + Yi Wr + 8192) >>> 14``.
   ``Z`` fits 19 bits. For exponent 0, ``Z = Y``.
3. ``X[k1 + 4 k2] = sum(Z[b][k1] (-j)^(b k2), b = 0..3)``, exact in 21 bits.

The bins leave in natural order, 0 to 15. Bin ``k`` stands for the frequency offset
``k' / (16 L)`` cycles a sample, with ``k' = k`` for ``k < 8`` and ``k - 16`` otherwise.

Power and accumulation
~~~~~~~~~~~~~~~~~~~~~~

``pw = Xr^2 + Xi^2`` (42-bit unsigned), ``v = min(pw >> POWER_SHIFT, 65535)``. The first
dwell of a search writes ``v``. Later dwells write ``min(old + v, 65535)``. Any clipping
in either step sets the status bit ``SATURATED``, which stays set until the next accepted
start.

Accumulation memory ``u_acc[m]`` (``m`` 0 to 3) holds bins ``4m`` to ``4m + 3`` of one
hypothesis in one 64-bit word at address ``{slice, h}`` (``h`` the hypothesis, 0 to 255),
bin ``4m + l`` in bits ``16 l + 15`` down to ``16 l``.

Search
------

Settings
~~~~~~~~

A start latches ``L``, ``P``, the phase offset ``O``, the slice frequency words
``F0`` and ``F1``, the dwell count ``D``, ``POWER_SHIFT``, ``CODE_AID`` and the capture
timing, and computes
the bin step ``B = floor(2^28 / L)``. A start is refused (interrupt ``START_REJECTED``)
while a search or the memory BIST runs, or when ``L``, ``P``, ``O`` or ``D`` is out of
range: ``L`` outside 104 to 1,024, ``P`` outside 256 to 8,192, ``O >= P`` or ``D = 0``.
The low three bits of ``L`` and the low five of ``P`` are ignored.

Hypotheses
~~~~~~~~~~

Hypothesis ``h`` (0 to 255) is the replica phase ``p = (O + h) mod P``. With
``G = ceil(256 / N)`` groups, a dwell runs ``2 G`` passes, ``q = 0 .. 2G - 1``: slice
``q div G`` (slice 0 first) and group ``g = q mod G``, which covers hypotheses ``g N`` to
``g N + N - 1``. Hypotheses of 256 and above are computed and dropped, and their
clipping does not set ``SATURATED``.

Dwells
~~~~~~

Dwell ``d`` (1 to ``D``) captures a fresh snapshot and latches the count of its first
sample as ``C_d``. The count always comes from the FIFO entry that is stored, never
from the live counter itself. Dwell 1 is requested by the start, and dwell ``d + 1``
when the last pass of dwell ``d`` has read the snapshot, so its capture overlaps the
last FFT and accumulation.

* Untimed (``CAPTURE_MODE.TIMED`` = 0): the capture starts at the first sample that
  leaves ``sample_fifo`` after the request. The FIFO drains whenever it holds an entry,
  so that sample is at most one sample period old.
* Timed: dwell 1 starts at the sample whose count is ``CAPTURE_AT`` and dwell ``d + 1``
  at ``C_d + DWELL_SPACING``. If the first sample seen after the request is already
  past that count (signed 32-bit comparison), the search ends as aborted with the
  interrupts ``CAPTURE_LATE`` and ``SEARCH_ABORTED``. Timed captures make every dwell repeatable, which the
  bench and the reference model rely on.

A front-end reset during a capture discards it. Untimed, the capture restarts with the
first sample after the reset and latches a new ``C_d``. Timed, the search ends with
``CAPTURE_LATE``, because its count has passed. A front-end reset before a timed dwell's
first sample leaves the dwell waiting for its count, and the search ends late only if the
reset dropped that sample.

Every pass of dwell ``d`` uses, for slice ``s`` with frequency word ``F_s``, the shift

``E = (C_d - C_1) mod 2^32``

``delta = (E F_s CODE_AID + 2^55) >>> 56``

``Sh = (E + delta) mod P``

so that a cell of the accumulation memory holds the same hypothesis in every dwell,
including the code Doppler of the slice (``CODE_AID`` is the ratio of the sample rate to
the carrier, times 2^24). For dwell 1 the shift is 0. Phase ``k`` of group ``g`` uses the
replica start ``r = (O + g N + k + Sh) mod P``.

The shifts are computed during the capture.

Pass timing
~~~~~~~~~~~

A pass streams the snapshot four samples a cycle. Each phase accumulates ``L`` samples
into one partial. At every partial boundary the accumulators load the shadow chain and
restart, and the chain writes one word a cycle into the half ``q mod 2`` of
``partial_store`` at address ``{j, k}``. Draining needs ``N`` cycles, so the array waits
when ``L / 4 < N``. While pass ``q`` runs, ``fft16`` reads pass ``q - 1`` from the other
half, phase by phase, 16 reads a phase, which takes ``16 N`` cycles.

A pass therefore takes ``max(4L, 16N + 32)`` cycles, the 32 being the FFT's and the
accumulation's pipeline, which one job must leave before the next starts. Passes of one dwell follow each other
without a gap, and the dwell adds at most 64 cycles of fill and the last FFT and
accumulation (``16 N + 32`` cycles). At ``L = 1024`` and ``N = 32`` a dwell takes
65,536 cycles of passes and about 66,150 in all, from the end of its capture to the last
write.

Accumulation and the sorted list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``power_accum`` collects the four bins of one word, reads the word, adds and writes it
back. A bin reaches its write within eight cycles of leaving the FFT, and two writes to
one word are never in flight together. During the last dwell every final value also
enters ``peak_sort`` in write order: pass, then phase ``k``, then bin. The list holds the
eight largest values with their slice, bin and hypothesis, sorted from the largest. A
new value enters only if it is strictly larger than an entry, so ties keep the earlier
hypothesis. Empty entries take any value.

The new list is built aside. When the last write of the last dwell is done, the list,
``C_1`` and the settings latched at the start (``L``, ``P``, ``O``, ``F0``, ``F1``,
``B``) replace the old list and its settings at one edge of ``clk``, at which
``LIST_VALID`` is set and ``SEARCH_BUSY`` falls, and the interrupt ``SEARCH_DONE`` is
raised. Until then the old list stays readable and seedable. An abort (host or BIST)
keeps the old list.

Tracking
--------

Seeding
~~~~~~~

The host seeds channel ``c`` from list entry ``e`` with a start count ``Ns``. The seed
uses the settings kept with the list and the current ``TRACK_L``, ``CODE_AID``,
``FLL_SHIFT``, ``DLL_SHIFT`` and ``LOCK_THRESH``, which the channel keeps until its next
seed:

* ``F = F_slice + k' B`` (32-bit modular), with ``k'`` the signed bin of the entry.
* ``p = (O + h) mod P``, ``E = (Ns - C_1) mod 2^32``,
  ``delta = (E F CODE_AID + 2^55) >>> 56``, code index ``i = (p + E + delta) mod P``,
  code fraction 2^31. A search peak at index ``i`` places the code anywhere from
  ``i`` to ``i + 1``, so the channel starts in the middle of that sample.
* Rate adjustment ``a = (F CODE_AID) >>> 24`` (32-bit, in 2^-32 samples a sample).
* Carrier phase 0, integration length ``Lt = TRACK_L``, miss count 0 (in lock).

The channel then waits for the sample whose count is ``Ns`` and integrates from it. If
the first sample it sees after the seed has a count past ``Ns`` (signed 32-bit
comparison), the seed is late: the channel stays stopped and raises ``SEED_LATE``.

Per sample
~~~~~~~~~~

For each sample with the channel running, in this order:

1. Rotate by ``theta`` (table above) to ``(rI, rQ)``.
2. Early uses replica bit ``i + 1``, prompt ``i``, late ``i - 1``, each modulo ``P``.
   Each adds ``(rI, rQ) * c`` into its 16-bit I and Q accumulators.
3. ``theta = theta + F``. The fraction and index advance:
   ``u = frac + a`` as a 33-bit signed sum, ``frac = u mod 2^32``,
   ``i = (i + 1 + floor(u / 2^32)) mod P``.

After ``Lt`` samples the channel dumps its six accumulators and restarts them with the
next sample.

Loop update
~~~~~~~~~~~

For a dump whose last sample has count ``M``:

* ``Pp = Ip^2 + Qp^2``, ``Pe``, ``Pl`` alike (32-bit unsigned).
* FLL, from the second dump after a seed on: ``cross = Ip' Qp - Qp' Ip`` and
  ``dot = Ip' Ip + Qp' Qp`` with the previous prompt ``(Ip', Qp')``;
  ``F = F + ((dot >= 0 ? cross : -cross) >>> FLL_SHIFT)``.
* DLL: ``a = ((F CODE_AID) >>> 24) + ((Pe - Pl) >>> DLL_SHIFT)`` with the new ``F``.
* Lock: the miss count is cleared when ``Pp >= LOCK_THRESH`` and otherwise counts up to
  4. The channel is in lock while it is armed or running and the count is below 4. The
  step from 3 to 4 raises ``CH_LOST_LOCK`` for the channel.

The new ``F`` and ``a`` are used from step 3 of the sample with count ``M + 4`` on.
Samples ``M + 1`` to ``M + 3`` still advance with the old values. A channel out of lock
keeps running and dumping. Its miss count stays at 4 until a dump reaches
``LOCK_THRESH``, which clears it without an interrupt. The results of
the dump (the registers of the interface specification) are published together, with
the dump counter, before that sample. ``track_loop`` serves the four channels in turn and
needs at most 40 cycles a channel, so four dumps on one sample finish within three
sample periods at any ``clk`` of at least 60 cycles a sample.

Replica words
~~~~~~~~~~~~~

A channel keeps the replica words that hold bits ``i - 1`` to ``i + 1`` and the next
word, and fetches one word from ``code_store`` about every 32 samples. The search stream
reads one word in eight cycles and has priority, then the host, then the channels in
turn, so a channel waits at most 16 cycles for its word.

Host, test and reset
--------------------

Always-on set and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPI synchronizers and frame logic, ``regfile``, the interrupt logic, the gate
enables, the BIST start handshake and result flags, the live count with the decimation
phase and the pad registers, and the TAP stay clocked in idle. Every other unit has one
``clock_gate`` at its root, which the always-on set opens on demand:

.. list-table::
   :header-rows: 1

   * - Gate
     - Open while
   * - front end (decimators, AGC, FIFO write side)
     - a search, a channel armed or running, or ``FE_CTRL.ON``, and until a sample formed
       before it closes is stored
   * - search units (snapshot, rotator, correlators, partials, FFT, power, sort,
       search control datapath)
     - a search runs or the BIST runs
   * - ``code_store`` and ``sample_fifo`` read side
     - a search, a channel, a host code access or the BIST
   * - channel ``c``
     - channel ``c`` armed or running
   * - ``track_loop``
     - any channel running
   * - ``mbist``
     - the BIST runs

Synthesis infers gates on the registers below these. In idle every macro has
``A_MEN`` low.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through one ``reset_sync`` (two
flops) in each of ``clk`` and ``sample_clk``. It clears every flop of both domains, the
live count included, except the BIST done and fail flags (section Memory BIST). The TAP
keeps its state. The minimum low time of ``rst_n`` is 100 ns: assertion acts without a
clock, and 100 ns covers the pad and the reset tree with margin and two ``sample_clk``
periods, so that every synchronizer of ``sample_clk`` has seen the reset before it is
released.

``trst_n`` is asserted asynchronously and clears the TAP and its ``tck``-side BIST
handshake and results. Five ``tck`` periods with ``tms`` high do the same as required
by IEEE 1149.1. A TAP reset during a march leaves the march running to its end
(``BIST_DONE``, ``MEM_LOST``). The board asserts ``trst_n`` at power-up. Its minimum low
time is one ``tck`` period (100 ns).

The front-end reset is requested by the host (``CTRL.FE_RESET``). The ``clk`` side holds
the request until the ``sample_clk`` side acknowledges that it has held the decimators,
the AGC and the FIFO write side in reset for four ``sample_clk`` cycles. The FIFO read
side is held in reset for the same time. The live count keeps running. Every channel is
marked out of lock, ``CH_LOST_LOCK`` is raised for each channel that was in lock, and a
capture in progress restarts. A running channel keeps running and takes the next pushed
sample as its next, so its code and carrier slip by the samples that the reset drops.
``STATUS.FE_RESET_BUSY`` reads 1 until the handshake ends.

No port accepts a transfer while the logic behind it is in reset: SPI frames are
ignored while ``rst_n`` is low and until ``spi_cs_n`` has been high after the release;
``spi_miso`` and ``irq`` are 0 in reset; ``tdo`` is disabled while ``trst_n`` is low;
``trx_agc`` holds 16 while the front end is in reset.

Memory BIST
~~~~~~~~~~~

The TAP's ``MBIST`` register starts a March C- run on every macro (0 and 1
backgrounds): up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0. The engine
marches at most two 512x64 macros at once, in five phases: ``u_snap0``, ``u_snap1``;
then ``u_snap2``, ``u_snap3``; then the small macros ``u_code``, ``u_part0``,
``u_part1``; then ``u_acc0``, ``u_acc1``; then ``u_acc2``, ``u_acc3``. The small macros
march alone because with the first pair they drew 101.5% of full-load power (the power
check on the layout of ``76acbc8``), and no phase may draw more than the full load that
sizes the grid. Each macro has a comparator and a sticky fail flag. A run takes about
25,700 cycles.

The start crosses from ``tck`` to ``clk`` as a four-phase request and acknowledge. The
``tck`` side raises the request in the Update-DR state that starts the march and holds
it until it sees the acknowledge. The ``clk`` side raises the acknowledge when it starts
the march, after any march that is still running, and drops it when the request falls.
In the same cycle it clears its done flag and every fail flag. The ``tck`` side clears
its done bit and results when it issues the start, and takes done only after the
acknowledge has risen and fallen again, so the done it sees is that of its own start
whether or not ``tck`` ran during the march. It latches the results while the
synchronized done is high. Only ``trst_n`` and a new start clear them.

``rst_n`` leaves the done and fail flags as they are, so the TAP never latches results
that a reset is changing. The ``clk`` side starts no march on leaving reset. A request
that is high once its synchronizer has refilled is acknowledged without a march, so
neither a random TAP state nor ``rst_n`` alone starts one. That request, or a march that
the reset cut, ends with done and every fail flag set, and the ``MBIST`` register then
reads 0x0001 (done, no pass bit). The next start runs a march.

The BIST preempts the functional users: the search is aborted (``SEARCH_ABORTED``),
every channel stops and is marked out of lock (``CH_LOST_LOCK`` for each channel that
was in lock), the SPI memory windows answer busy and a
start or seed is refused. ``A_MEN`` and ``A_BIST_MEN`` are low for one cycle on each
side of every ``A_BIST_EN`` change that the engine makes. The scan-shift hold of the
wrappers (section DFT) acts only while ``test_mode`` and ``scan_en`` are both high and
leaves the march and these guard cycles as they are. An ``rst_n`` during a march
clears ``A_BIST_EN`` at once, without the guard cycles, and the march's memories are
lost as at its normal end. At the end ``STATUS.MEM_LOST`` and the interrupt
``BIST_DONE`` tell the host that every memory has lost its content.

DFT
~~~

Full scan in four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, inserted after
synthesis, with a lockup latch where a chain passes between ``clk`` and ``sample_clk``.
The TAP is left off the chains and is tested through its own port, and the spare cells
(section Floorplan) are on no chain. No chain ends on the first stage of a synchronizer.
The RTL carries the scan ports, with ``scan_out`` tied low until stitching.

With ``test_mode`` high, ``rst_n`` reaches the clear of every flop through the bypass of
its ``reset_sync``. Patterns must change ``rst_n`` only while ``clk`` and ``sample_clk``
are stopped, or between 5 ns and 10 ns after their rising edge at the pads. ``make
shift-reset`` times that window for recovery and removal at every clear on the routed
layout. A change on the edge itself fails removal at the synchronizers' first flops (by
1.8 ns at the slow corner on the layout of ``a0a7fd3``).

While ``test_mode`` and ``scan_en`` are both high (scan shift), every SRAM macro has its
functional enables (``A_MEN``, ``A_WEN``, ``A_REN``) and its BIST enables
(``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``) held inactive by its wrapper.
``bowsprit_core`` makes ``shift_hold = test_mode & scan_en`` once and feeds it to every
SRAM wrapper, which ANDs each of the six enables with its inverse. In capture
(``scan_en`` low), in func and in bist ``shift_hold`` is low and the enables pass
unchanged.

Without the hold the macros' enables follow the scan flops while the chains shift. On
the layout of ``d9fb00a`` (release 1.0, which has no hold) the power check found scan
shift at 20 MHz drawing 50.79 mW, 102.2% of full load, with 9.87 mW of it in the
memories against 5.65 mW at full load (the power document, section Workloads).

Bits 31 to 28 of the IDCODE are its version field, 1 in this release, so the IDCODE
stays 0x1B05A001 (the interface specification, section JTAG). The field comes from tie
cells in ``idcode_version``, one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for each bit.
Synthesis reads their outputs as constants and joins the loads of bits 1 to 3 onto the
tie-low cell of bit 1, so four gate pins read the field: one on bit 0's tie-high cell
and three on that tie-low cell, side by side with them. The layout keeps six of the
eight cells, and the four without a load (the tie-high cells of bits 1 to 3 and the
tie-low cell of bit 0) stand about 550 um from the readers.

A metal-only revision can set any version value by moving the gate pin of each changed
bit to the net of the tie cell of the other value beside it, in the metal and via layers
alone. The base layers (active, poly, implants and contacts) stay as they are. The
reconnection is made on Metal1 and Metal2 with Via1, 3 masks against a full mask set for
a change in the base layers. A revision that also mends other logic with the spare cells
(section Floorplan) may need more metal and via layers.

Size
----

The requirements ask for about 32,000 standard cells, and the plan split that figure
over the units. The first synthesis of the complete RTL found every unit but the TAP
and BIST above its share, at each accepted phase count (the first-synthesis record,
section Cells by unit). The overrun comes from the state that the function needs and
not from the phase count. Tracking holds about 4,150 registers, the correlator array
costs about 400 cells a phase, ``fft16`` is sized for any 16-bit partial and the
register file's read mux has about 2,260 inputs. Synthesis also keeps every register
as written (about 5% more cells), so that the register-by-register checks find them.

The planned size is therefore about 54,000 logic cells at ``NUM_PHASES = 24``, which
is the first synthesis's 53,548 rounded up. Logic cells are the standard cells other
than buffers, ties, pads, fill and macros, as sign-off counts them. The design is
neither padded nor cut to reach a figure.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - First synthesis, ``N = 24``
   * - ``correlator_array``
     - 10,000
     - 11,471
   * - rotator, snapshot, code and partial stores
     - 2,000
     - 3,356
   * - ``fft16``, ``power_accum``, ``peak_sort``
     - 7,000
     - 12,226
   * - tracking (four channels, loop, seed)
     - 6,500
     - 15,985
   * - ``frontend``, ``sample_fifo``
     - 1,500
     - 3,592
   * - ``spi_slave``, ``regfile``, ``search_ctrl``
     - 3,000
     - 6,813
   * - ``jtag_tap``, ``mbist``
     - 2,000
     - 1,235
   * - wrappers, gates, synchronizers, pads, glue
     - 
     - 1,788
   * - all cells
     - 32,000
     - 56,466
   * - logic cells
     - 32,000
     - 53,548

Floorplan
---------

The core is square and is sized from the synthesized standard-cell area for 52%
utilization, counting standard cells without fill and the macros. Scan, the clock
trees and timing repair add to the cells after synthesis, so the sizing multiplies the
synthesized area by 1.25, and rounds the side up to whole rows and site columns
(30.24 um steps).

The RTL is frozen at commit ``abd0428``. The core and die below are derived from the
netlist of that RTL and are fixed in the flow settings (``CORE_SIDE``), so that later
netlists keep the floorplan. A later RTL change needs a reason from a report, a review
finding or a failing test. Three such changes followed. ``47d7fe7`` gives the small
macros a BIST phase of their own, because the power check found the first phase above
full load. Its netlist (1.032 mm2 of standard cells) gives the same side. ``8dd0ec0``
packs the correlator's register arrays, so that sign-off's RTL comparison pairs their
registers by name. ``1ebb15a`` (release 1.1) holds the memory enables off in scan shift,
because the power check of release 1.0 found the shift above full load, and takes the
IDCODE version from tie cells. Release 1.1 was made as a functional ECO on the layout of
release 1.0. Release 1.2 is a new layout of the present RTL on the same floorplan
settings, and release 1.3 lays it out again with the core ring's TopMetal2 lines 6 um
apart and a fill drawn to the kit's filler rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - synthesized standard cells
     - 1.034 mm2 (56,639 cells, 53,616 without buffers, ties, pads and macros)
     - synthesis of the frozen RTL at ``NUM_PHASES = 24``
   * - macros
     - 1.410 mm2
     - eleven macros of the memory table
   * - placed area at 52%
     - (1.034 x 1.25 + 1.410) / 0.52 = 5.20 mm2
     - 
   * - core side
     - 2,298.24 um (76 steps; 2,279.7 um before rounding)
     - square root, rounded up
   * - pad ring on each side
     - 393.12 um
     - 60 um to the core, 180 um pad, 70 um bond pad, 70 um seal-ring space, rounded
   * - die side
     - 3,084.48 um
     - core plus two rings

The routed layout of ``a0a7fd3`` holds 1.378 mm2 of standard cells without fill, a
growth of 1.34 over synthesis, and reaches 52.8% utilization (``runs/full-signoff-3.rst``).

* The eight 512x64 macros stand two to an edge, flush with the core, pins facing inward,
  in a pinwheel. Each pair is butted into one corner and the two macros of a pair leave
  120 um in the middle of the edge, where that side's pad signals enter. Snapshot
  memories take the west (R90) and south (MX) edges and accumulation memories the north
  (R0) and east (R270) edges.
* ``u_code`` stands in the south-west interior next to the correlator array. The two
  ``u_part`` macros sit at the centre, pins toward a 100 um channel shared by the
  array's shadow chain and the FFT input.
* Spare cells for metal-only revisions stand in 74 groups of 11 cells (814 in all),
  set on a grid of 10 by 10 points over the rows, 229.8 um apart both ways. A grid
  point that falls on a macro moves to the nearest row and is dropped within 180 um of
  a group already placed. A group holds an inverter, a buffer, a 2-input NAND, a
  2-input NOR, an AND-OR-invert, an OR-AND-invert, a 2:1 mux, a non-scan flip-flop with
  reset and three tie-low cells that hold every input. Their outputs are left open and
  their instance names contain ``spare``. The groups are planned on the detailed
  placement and legalized at the start of the clock tree stage, and every point of the
  core's rows lies within about 200 um of each kind.
* Macros keep a 40 um halo. Signals route on Metal1 to Metal5. The grid has a core ring
  on TopMetal1 and TopMetal2 fed from the supply pads, its two lines 10 um wide and 6 um
  apart (the kit asks 5 um beside a TopMetal2 line wider than 5 um), Metal1 rails,
  TopMetal1 straps every 25.2 um and TopMetal2 straps every 50.4 um. The macros' supply bars are Metal4
  along their short side, so the R0 and MX macros get Metal5 straps across them and the
  R90 and R270 macros TopMetal1 straps with via stacks, each orientation in its own
  macro grid.

Pads
~~~~

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
   * - North
     - ``clk``, ``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``
     - 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
   * - West
     - ``sample_clk``, ``trx_i[3:0]``, ``trx_q[3:0]``, ``trx_agc[4:0]``
     - 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
   * - East
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[3:0]``, ``scan_out[3:0]``
     - 1 VDD, 1 VSS, 1 IOVDD, 1 IOVSS
   * - South
     - none
     - 2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS

Every output but ``tdo`` drives a 10 pF board load, so every output uses a 16 mA pad (a
4 mA pad takes about 10 ns into 10 pF). ``tdo`` uses the tristate 16 mA pad and drives
the short trace to the JTAG header, taken as 5 pF, because the pad's own pin and 10 pF
lie beyond its delay tables.

Timing budgets
--------------

All figures are at the slow corner (1.08 V, 125 C) with the locked uncertainties.

* Transceiver output: 38.461 - 25 - 1.154 leaves 12.3 ns for the clock from the pad,
  clock to output, the output pad (about 4.3 ns into 10 pF) and the wire. The port
  registers therefore sit on an ungated branch of ``sample_clk`` near the west pads and
  the unit gates hang below that branch. Insertion from the pad is at most 3.5 ns.
* Transceiver input: the minimum input delay is taken as zero, so the hold check at the
  pad register sees the whole insertion and the eight inputs get hold buffers.
* ``tdo``: launched on the falling edge, 50 - 35 - 3 leaves 12 ns for the clock, the
  flop and the tristate pad.
* SRAM reads: 8.695 - 0.26 - 6.45 x 1.05 - 0.15 leaves about 1.5 ns for the wire and skew
  to the wrapper's output flop, so only a wire may follow ``A_DOUT``.
* SRAM inputs: the macros' input hold is up to 1.4 ns at slow-corner clock slews, so
  each macro is clocked about 1.1 ns ahead of its logic.
* Correlators: the four-sample sum and the accumulate finish in one cycle. The rotated
  samples are registered once for each group of eight phases, and each phase registers
  its replica signs, so no net drives more than eight loads.
* FFT and power: every multiply and square is pipelined over two stages.
