Design review
=============

The plan was reviewed before design work against the requirements, by working concrete
cases through it. Each row gives the failing case, its severity, the fix now in the
specification and the bench run, check or flow stage that covers it. Bench runs are
named by their plusargs (``test=NAME``). A cover marked *planned* does not exist yet.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At L = 1,024 and P = 8,192 dwell 2 starts 926 samples after dwell 1 ends, so a
       signal at phase 100 in dwell 1 lies 926 phases away in dwell 2 and the
       accumulation adds different hypotheses.
     - serious
     - Each capture latches its count ``C_d``, every pass adds ``(C_d - C_1) mod P``
       (with the code Doppler) to its replica start, and ``C_1`` is kept with the list.
     - ``test=dwells`` and ``test=workload`` check the list and accumulation words of
       multi-dwell searches against the model.
   * - DR-2
     - Channels seeded at L = 1,024 lost lock when a search at L = 128 cut their dumps
       to 79 us.
     - serious
     - Each channel latches its own integration length at the seed.
     - ``test=short`` seeds four channels at TRACK_L = 512, runs a search at L = 128
       and checks that they stay in lock and match the model.
   * - DR-3
     - The old workload spent 6% of its time searching, so it measured neither the
       throughput nor full-load power.
     - serious
     - The workload runs two dwells at L = 1,024 with four channels tracking, bounds
       the power window to the second dwell and prints ``grid_cycles``.
     - ``test=workload`` and the locked goal ``bench_grid_cycles``.
   * - DR-4
     - A sort after the last dwell adds 512 to 8,192 cycles.
     - minor
     - ``peak_sort`` takes each final value as it is written.
     - ``bench_grid_cycles`` goal.
   * - DR-5
     - With every unit gated in idle, a start frame over SPI is never seen.
     - serious
     - An always-on set (SPI, registers, interrupts, gate enables, BIST start detector,
       live count, TAP) opens unit gates on demand.
     - ``test=idle`` ends by waking the chip over SPI and running a search.
   * - DR-6
     - A BIST start during tracking takes the macros between replica fetches and breaks
       the channels and SPI accesses.
     - serious
     - BIST preempts the search and channels, windows answer busy, guard cycles around
       ``A_BIST_EN``, status bit and interrupt for lost memories.
     - ``test=jtag`` starts BIST during a search with channels tracking; an assertion in
       the SRAM wrappers checks the guard cycles at every macro.
   * - DR-7
     - A random TAP state or ``rst_n`` alone can start a march, and a readout during a
       reset can read a false pass.
     - serious
     - Four-phase start handshake with an edge detector that resets to the state seen;
       results in ``tck`` flops cleared only by ``trst_n`` or a new start.
     - ``test=resets_chip`` (``rst_n`` alone after a BIST, during a readout, swept over
       the start handshake, TAP left without ``trst_n``) and ``test=jtag``.
   * - DR-8
     - The live count stopped in idle and slipped across a front-end reset, so a seed
       100 us after a search was 162 samples off.
     - serious
     - The live count runs on the ungated branch, only ``rst_n`` resets it, and a
       front-end reset marks every channel out of lock.
     - ``test=track`` and ``test=workload`` (seed after a 100 us idle gap),
       ``test=resets_fe`` (front-end reset while tracking) and ``test=live`` (the count
       read past 2^21 decimated samples, with ``clk`` held low meanwhile; sign-off runs
       it as an extra bench).
   * - DR-9
     - A strong peak saturates 16 bits after a few dwells and the tie rule then fills
       the list with one cluster.
     - minor
     - Host-set right shift before accumulation and a sticky saturation bit.
     - ``test=dwells`` checks the list and ``SATURATED`` against the model.
   * - DR-10
     - Some phase counts cost cells without shortening the search.
     - minor
     - ``NUM_PHASES`` is one of 24, 26, 29 and 32.
     - First-synthesis run record.
   * - DR-11
     - A code period below 256 searches each hypothesis twice.
     - minor
     - ``P`` runs from 256 to 8,192, a start with a smaller ``P`` is refused.
     - ``test=spi`` (register rules) checks the refusal.
   * - DR-12
     - Metal5 stripes cannot reach the supply bars of macros turned by 90 degrees.
     - serious
     - A macro grid for each orientation, TopMetal1 with via stacks on R90 and R270.
     - The flow's supply check in CI (``flow-ci-bad`` drops a supply pin and fails) and
       sign-off's grid and macros checks, which pass.
   * - DR-13
     - March C- on all eleven macros at once draws about 66 mW, against 37 mW at full
       load.
     - serious
     - At most two 512x64 macros march at once.
     - The own power check on the routed netlist (``checks/power.py``), which times
       each march phase and counts the memories' clock edges: on the layout of
       ``76acbc8`` the first phase, with the small macros beside two 512x64 macros, drew
       101.5% of full load. Commit ``47d7fe7`` gives the small macros a phase of their
       own, and on the layout of ``a0a7fd3`` the highest phase draws 80.2% of full load
       (``runs/full-signoff-3.rst``).
   * - DR-14
     - Centred macro pairs leave 21 um where a 40 um halo is needed.
     - serious
     - Pinwheel with each pair butted into a corner.
     - The floorplan check in CI.
   * - DR-15
     - SRAM address hold reaches 1.38 ns at slow-corner clock slews.
     - minor
     - Macros clocked about 1.1 ns ahead of their logic.
     - Sign-off's slack check: hold +0.072 ns at the fast corner, with the macros
       clocked 1.0 ns ahead of their logic at the slow corner.
   * - DR-16
     - 1.6% drop at full load is exactly 2% at 1.25 times it, with no margin.
     - minor
     - Grid designed for 1.4%.
     - Sign-off's ir check, not reached in the first full run.
   * - DR-17
     - A code-window bit reaches about 48 pins against the fan-out limit of 8.
     - minor
     - Copies in the RTL and buffer trees.
     - Sign-off's electrical check, which passes with a fanout limit of 8.
   * - DR-18
     - TAP flops cannot shift at 20 MHz with the chains.
     - minor
     - The TAP is left off the chains.
     - ``make check-scan`` traces and shifts every chain and finds no TAP flop on any.
   * - DR-19
     - At 10 MHz only five or six ``clk`` edges remain for a window read.
     - minor
     - A read frame has a status byte as turnaround.
     - ``test=spi`` reads the accumulation window at 10 MHz during a search.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - With 20 ppm of Doppler the code slips 32.5 samples a second, so later dwells and
       seeds drift by whole cells.
     - serious
     - ``CODE_AID`` adds the code Doppler of the slice (and of the seed's frequency) to
       each dwell's replica shift and to the seed, and aids the code NCO.
     - ``test=workload`` and ``test=dwells`` with code Doppler in the stimulus.
   * - DR-21
     - The live count crosses to ``clk`` apart from the samples, so ``C_d`` can be one
       sample off the first stored sample.
     - serious
     - Each FIFO entry carries its count, and ``C_d`` and seeds use the consumed
       entry's count.
     - ``test=short`` and ``test=workload`` check ``C_1`` and the list bit-exactly.
   * - DR-22
     - Seeding after a new search was configured converts the bin with the new ``L``
       and slices.
     - serious
     - ``L``, ``P``, ``O``, both slice words and the bin step are kept with the list and
       replaced only with it.
     - ``test=track`` seeds two channels while a search with a new L, offset and slice
       words runs, and checks their seeded frequency, rate and code index against the
       settings kept with the old list.
   * - DR-23
     - A front-end reset during a capture leaves a spliced snapshot.
     - serious
     - The capture is discarded and restarted, or the timed search ends as late.
     - ``test=resets_fe`` (front-end reset during a timed and an untimed capture).
   * - DR-24
     - A repeated BIST can show the previous run's pass on its first poll.
     - serious
     - Each start clears done and the results on both sides, and the ``tck`` side
       accepts done only after the acknowledge and a low done.
     - ``test=jtag`` (a second march must not show the first's result early).
   * - DR-25
     - In scan capture, ``sample_clk`` and ``clk`` flops exchange data with no hold
       check.
     - minor
     - The two clocks are timed as one pair in capture mode on the routed layout with
       extracted parasitics, so patterns may pulse both in one capture cycle.
     - ``make capture-routed`` in ``make signoff`` fails on any failing endpoint at the
       slow or fast corner, and ``capture-routed-bad`` shows it failing; none fails
       on release 1.2 (release 1.2 record).
   * - DR-26
     - Sign-off's RTL comparison names the bits of unpacked register arrays by flat
       index and synthesis by element, so 1,488 correlator registers paired by no
       name and the check stayed undecided.
     - minor
     - The correlator's register arrays are declared packed (RTL change after
       freeze, with the sign-off report as its reason).
     - rtl check of full sign-off 4, with no renamed registers listed.
   * - DR-27
     - In shift and capture, ``rst_n`` reaches every clear through the reset bypass
       with no recovery or removal check, and a change on the clock edge fails
       removal at the synchronizers' first flops.
     - minor
     - The specification's DFT section allows ``rst_n`` to change only while the
       clocks are stopped or 5 ns to 10 ns after their rising edge.
     - ``make shift-reset`` in ``make signoff`` times that window at both corners and
       fails on any failing endpoint; ``shift-reset-bad`` shows it failing.
   * - DR-28
     - The interface specification gave the host 15 ns of ``spi_miso`` setup with the
       pads included, but counted only the ``clk`` cycles.
     - minor
     - The figure is 7 ns at a 50 ns low phase, with the input path, the output flop
       and the pad counted, as the integration notes derive.
     - Follows from the SPI pad bounds of func, bist and shift, which sign-off's
       slack check holds, and ``spi-bounds-bad`` shows the timing failing beyond
       them; not simulated with delays.
   * - DR-29
     - In scan shift every memory's functional and BIST enables follow the shifting
       flops, so the memories are accessed at random and the shift draws 102.2% of
       full load (power check of release 1.0, 9.87 mW in the memories).
     - minor
     - The memory wrappers hold all six enables of each macro low while
       ``test_mode`` and ``scan_en`` are both high (RTL change after freeze, with the
       power report as its reason), made as a functional ECO on the release 1.0
       layout (release 1.1) and part of the RTL of release 1.2's new layout.
     - The scan shift check asserts at every shift edge that no macro enable is
       high, and fails on a copy of the final netlist with one enable tied high
       (``make check-scan-hold-bad``); the power check's shift bench and sign-off's
       equiv and rtl checks run on the final netlist (release 1.1 and 1.2
       records).
