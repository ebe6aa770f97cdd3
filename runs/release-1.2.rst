Release 1.2
===========

Release 1.2 is a new layout of the whole design from synthesis. Its RTL is release
1.1's, whose patch is folded into ``rtl/`` and the unit tests (``08099a9``), with five
functional faults mended and the SPI pad paths bounded in every signed mode. A new
layout was chosen over a second ECO because the mends add and change registers
(``agc_running``, the BIST engine's result flags, the list's load edge), and the ECO
patch of release 1.1 copies combinational cones only. Release 1.1's ECO scripts stay in
the tree and run at ``89d2ac6``.

Mends and their tests
---------------------

Each test went into the project's benches before its mend and failed there.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and what it gave before the mend
   * - A decimated sample held across a closed front-end gate became the first sample
       of the next untimed capture
     - ``aac9e77``: the gate stays open while ``push`` is high
     - idle run, front end stopped just after the decimation strobe, then an untimed
       start: ``C_1 1156 with the live count at 1197 when START was written``,
       ``LIST_C1: expected 000004b0, seen 00000484`` and wrong list and accumulation
       words
   * - A seed in the cycle after the list swap took the old entry with the new
       settings
     - ``e8bb67f``: the entries and ``list_valid`` load at the edge of ``C_1`` and
       the settings
     - track run, 12 searches with a seed aimed from 10 cycles before to 1 after the
       swap: ``seed of entry 3 at offset -7 gives ... a seed of the old entry with the
       new list's settings``
   * - BIST done never taken with ``tck`` stopped in a march; ``rst_n`` at the end of
       a failing march reported all passing; ``rst_n`` in or just after the start
       left the TAP running for good
     - ``90c1473``: the engine acknowledges only a start that it takes and drops
       done then, the TAP takes done after the acknowledge has fallen, and done and
       the fail flags are kept through ``rst_n``; a march cut by ``rst_n`` reads
       0x0001
     - jtag run: ``second march with tck stopped: MBIST 0002 after 4 polls, expected
       1ffd``; resets_chip run: ``march cut by rst_n: MBIST 0002 after 4 polls,
       expected 0001``; unit bench ``tb_jtag_mbist``: ``failing march, rst_n 10 ns
       after a tck edge past done: 00001ffd, expected 00000001`` (68 errors)
   * - The AGC started from a stale gain
     - ``fec655e``: enable and manual gain cross together through the two-equal-samples
       filter, and the gate opens while the disabled AGC's gain differs from the
       manual one
     - idle run: ``trx_agc 0 with the AGC enabled from manual gain 7`` (front end off)
       and ``trx_agc 15 with the AGC enabled from manual gain 5`` (front end on)
   * - The SRAM wrappers' guard assertions fired after ``rst_n`` in a march
     - ``f2e7555``: the assertions sample the clock ahead of the unit's gate and rest
       in ``rst_n``
     - resets_fe run: ``Assertion failed in bowsprit_tb.dut.u_core.u_part0: ... an
       enable is high at or before a change of bist_en``
   * - The routed capture and shift-reset reports could not fail
     - ``ce38752``: each fails on any failing endpoint; ``a77f12e`` gives
       ``capture.sdc`` the 5 pF ``tdo`` load
     - ``capture-routed-bad`` and ``shift-reset-bad`` (``922d465``) ended "the check
       passed" before the mend, with hold at -4.080 ns and removal at -1.508 ns
   * - The SPI host timing of the interface rested on one layout
     - ``5a94812``: in func, bist and shift the SPI inputs reach their first
       synchronizer flop within 2.0 ns and ``spi_miso`` its pin within 6.1 ns
     - ``spi-bounds-bad`` (``76a4561``), 1.5 ns more on each input and 15 pF on
       ``spi_miso``, must fail at the SPI bounds

The bench grew by the track run's 12 searches (5 ms to 21 ms simulated) and the
unit bench's sweeps. The RTL bench of the merged design, ``tests/bench/run_all.sh``,
passed every run (workload 16.0 s, track 11.6 s, 45.6 s in all).

Runs
----

#. **Folded RTL, before the mends** (``32949a3``, ``make gds``): synthesis to the sealed
   and filled GDS in 14 min 36 s, 74 spare groups within 177 um of every row point.
   Sign-off's slack (+1.177 ns setup, +0.094 ns hold) and electrical checks passed,
   and so did all 18 logic and layout checks run with ``--only`` (drc, lvs 27 of 27,
   rtl 7 of 7 in 1,754 s, routing, crossings, equiv and the rest). The function checks
   passed, mutants 25 of 30 by the design's bench alone.
#. **First layout of the mended RTL** (``d2bff83``): sign-off's slack failed in func and
   bist at the slow corner::

       fail setup/func/slow_1p08V_125C: -0.24938 ns (at least 0),
         u_core.u_spi_slave.bus_addr[2]$_DFFE_PN0P_/Q to u_core.u_regfile.bus_rdata[8]$_DFFE_PN0P_/D

   The flow's own timing of the same database gave that path +0.45 ns. The register
   file's read path is 8.2 ns of small cells (``nand4_1``, ``nor4_1``) with wire load,
   and sign-off times it with 1.12 times the extracted RC, which the flow's extraction
   does not scale. The ECO round now repairs setup to 1.0 ns (``ECO_SETUP_MARGIN``,
   ``3e0e1ae``). Rerun from the ECO round on the same database: slack +0.313 ns setup
   and +0.014 ns hold, electrical passed.
#. **Release run** on a clean clone of ``3e0e1ae`` with empty build and home folders:
   ``make signoff SIGNOFF_RECORD=--record SIGNOFF_CORES=9``, pinned to 9 of the 15
   cores, from 23:10. The layout took about 15 minutes and sign-off 80 minutes,
   and the whole run stopped after 98 minutes in the own checks (below). Sign-off's
   verdict, in the order the checks ended (seconds from its start)::

       PASS  lock, design, size, structure, placement, bench, equiv, grid, antenna,
             parasitics, electrical, corners, slack, crossings            (by 379 s)
       PASS  clocks, sdc, exceptions, constrained                         (by 596 s)
       PASS  coverage     3 of 3 items passed, 716 s
               note: lines: 99.5% by the design's own bench alone, which is what binds at a release
               note: branches: 97.0% by the design's own bench alone, which is what binds at a release
       PASS  macros       15 of 15 items passed, 2762 s
       PASS  drc          3 of 3 items passed, 2991 s
       PASS  routing      6 of 6 items passed, 3145 s
       PASS  lvs          27 of 27 items passed, 3870 s
       PASS  gatesim      18 of 18 items passed, 4176 s
       PASS  mutants      2 of 2 items passed, 4533 s
               note: all: 83.3% by the design's own bench alone, which is what binds at a release
               note: control: 90.0% by the design's own bench alone, which is what binds at a release
               note: nothing fails under the pending row bowsprit:mutants:all in signoff 1.6d: remove the row if its fault is mended
       PASS  rtl          7 of 7 items passed, 4660 s
               note: not a full proof: 110 of 38568 compare points rest on 20000 random cycles
       PASS  power        4 of 4 items passed, 4680 s
       PASS  ir           2 of 2 items passed, 4784 s
       PASS  goals        2 of 2 items passed, 0 s
       N/A   record       20 figures were written to runs/signoff.csv, not compared
       SIGNOFF PASS bowsprit: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   The worst setup is +0.313 ns in func and bist (register file read) and +0.325 ns in
   shift (``spi_cs_n`` to its synchronizer), the worst hold +0.090 ns in func and bist
   and +0.014 ns in shift (``scan_in[3]`` at the fast corner). The static drop is
   0.522% on VDD (6.26 mV) at 53.61 mW. The final netlist's workload simulations took
   about 15 minutes each here.

   The own checks that ``make signoff`` runs next passed through ``own-checks``,
   ``check-floorplan``, ``check-insertion``, ``census``, ``census-bad``,
   ``capture-routed``, ``capture-routed-bad``, ``shift-reset`` and
   ``shift-reset-bad``, and stopped at ``spi-bounds-bad``: ``bad case spi-bounds:
   failed for another reason``. Its input, 15 pF more on ``spi_miso``, left that pin
   passing on this layout, where it meets its 6.1 ns bound by 0.94 ns, so only the
   three inputs failed. ``b4d17c8`` gives the bad case 1.5 ns of output delay on
   ``spi_miso`` in place of the load. On a copy of this build, all four SPI paths then
   fail (``spi_miso`` by 0.560 ns) and the bad case passes.
#. **Own checks** in a second clone of ``3e0e1ae`` on a copy of the release run's
   build folder (the same files, checked by SHA-256), with ``make -k -j2`` on 3 cores
   from 23:25, so that they end before the release run reaches them. All passed (exit 0): scan shift 0 of 209,352 macro-port
   edges enabled, four-state reset run, gating 97.3% of 11,952 flops, mutant proofs,
   floorplan (50.7% placed), sample clock insertion 1.363 ns largest over 753
   registers, census (0 register paths inside one clock) and its bad case, views and
   read-back (+0.325 ns setup, +0.090 ns and +0.013 ns hold against sign-off's figures),
   pinout and read-back bad cases, power (3 budgets: idle 6.7%, tracking 27.16%, highest
   BIST phase 79.56% of 51.570 mW; scan shift 83.2%, in 1,997 s), scan hold bad case
   (3,172 of 209,352 edges on the tied pin alone), spare report (each kind within
   178.6 um) and its bad case. In a third copy, the routed capture report found no
   failing endpoint at either corner (least hold +0.305 ns slow, +0.014 ns fast), the
   shift reset report none (removal +3.535 ns and +4.259 ns), and both bad cases
   passed.
#. **CI**: ``.ci/run`` on a clean clone of ``3e0e1ae`` with an empty home folder, on 3
   cores beside the other runs: exit 0 in 32 min 15 s. Its mutant check passed with 25
   of 30 by the design's bench alone (survivors 12, 15, 24 and 31) and 18 of 20 in
   control logic.

#. **CI again** on clean clones with empty home folders: ``b4d17c8`` exit 0 in 31 min
   22 s (its mutant check caught 26 of 30 by the design's bench alone, with mutant 12
   set aside by rule), and ``537c140``, the README of this release, exit 0 in 32 min
   27 s.
#. **Second release run**: ``make signoff`` on a clean checkout of ``1d65f08``, which
   holds the mended bad case and the recorded figures, from 00:59, to run sign-off and
   every own check in one sequence. It rebuilt the same final DEF (MD5 ``32d3a630``)
   and ended SIGNOFF PASS with 30 checks passed, the record check among them::

       PASS  gatesim      18 of 18 items passed, 2542 s
       PASS  lvs          27 of 27 items passed, 2772 s
       PASS  mutants      2 of 2 items passed, 2822 s
               note: all: 83.3% by the design's own bench alone, which is what binds at a release
               note: control: 90.0% by the design's own bench alone, which is what binds at a release
       PASS  rtl          7 of 7 items passed, 3024 s
       PASS  power        4 of 4 items passed, 4417 s
       PASS  ir           2 of 2 items passed, 4566 s
       PASS  record       22 of 22 items passed, 0 s
       SIGNOFF PASS bowsprit: 30 passed; not applicable: frozen, rebuilt, levels, faults

   Every own check that ``make signoff`` runs next passed, the SPI bounds bad case
   included (all four SPI paths failing, ``spi_miso`` by 0.560 ns), with the same
   figures as run 4 (power 3 budgets in 1,691 s), and ``make signoff`` exited 0 after
   120 minutes. This is the run that signs release 1.2 off.

``doc/power.rst`` is generated from the power check of run 4 (``make power-report``).
The clean layout is the same as the working build's (final DEF SHA-256
``06a2f3c4e5e71c4f``, netlist ``17a5651a3a438c1f``, GDS ``9c6caaef231305d9``, synthesis
``d2390dcf39a71475``, first 16 digits).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Folded RTL (``32949a3``)
     - Release 1.2 (``3e0e1ae``)
   * - worst setup, sign-off
     - +1.243 ns
     - +1.177 ns
     - +0.313 ns
   * - worst hold, sign-off
     - +0.086 ns
     - +0.094 ns
     - +0.014 ns (shift), +0.090 ns (func)
   * - spare reach
     - 222 um
     - 177 um
     - 179 um
   * - mutants by the design's bench alone
     - 24 or 25 of 30
     - 25 of 30
     - 25 of 30

SPI pad bounds
--------------

Slack of the SPI pad paths against their bounds in func on the layout of ``3e0e1ae``,
from sign-off's timing reports (bist and shift hold the same bounds and give the same
input figures). The interface's host timing rests on these bounds, not on one layout.

.. list-table::
   :header-rows: 1

   * - Corner, check
     - ``spi_sck``
     - ``spi_mosi``
     - ``spi_cs_n``
     - ``spi_miso``
   * - slow, setup (bounds 2.0 ns and 6.1 ns)
     - +0.472
     - +0.342
     - +0.325
     - +0.940
   * - fast, setup
     - +1.391
     - +1.327
     - +1.320
     - +3.901
   * - slow, hold
     - +0.667
     - +0.786
     - +0.805
     - +4.384
   * - fast, hold
     - +0.266
     - +0.322
     - +0.329
     - +1.645

Noticed and left
----------------

* The flow's routed timing counts the bond pad's metal on each port net (1.85 pF on
  ``spi_mosi``), which sign-off leaves out. It shows the SPI inputs 2.7 ns over their
  bound after routing where sign-off finds them met, and the ECO round spends buffers
  on them.
* The worst hold slack, +0.014 ns at sign-off, is thinner than release 1.1's.
* Synthesis joins the loads of IDCODE version bits 1 to 3 onto bit 1's tie-low cell,
  and the repair of the detailed placement stage removes the two version tie cells
  whose nets have no load and no name (bits 2 and 3's tie-low cells), although the
  stitch stage now keeps them (``32949a3``). Six of the eight cells remain. Every
  version value can still be set in metal by moving a gate pin to the tie cell of the
  other value beside the readers (specification, section DFT), but the arrangement of
  one pair of cells per bit, which release 1.1's ECO placed, is not that of this
  layout.
* The IDCODE version stays 1 in this release.
* ``signoff run --release`` was not run.
