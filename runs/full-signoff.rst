First full sign-off
===================

The whole sign-off (``signoff run signoff/bowsprit.toml -j 8``) was run on the routed,
sealed and filled layout of commit ``25b46e3`` (``NUM_PHASES = 24``), from a clean
checkout of that commit. It started at 07:32 and was stopped after about 100 minutes
with the gate-level checks still running. The checks below had reported by then.

.. image:: layout-379ceb7.png
   :width: 320
   :alt: routed layout of commit 379ceb7

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 25b46e3
     - Commit 379ceb7 (timing only)
   * - lock, design, size, structure
     - pass
     - 
   * - bench (nine runs, 46 s)
     - pass
     - 
   * - coverage
     - pass (99.3% lines, 96.6% branches)
     - 
   * - placement, grid, antenna, macros
     - pass
     - 
   * - equiv
     - pass
     - 
   * - routing
     - pass (6 of 6, no open, no short)
     - 
   * - drc, with density
     - pass (3 of 3)
     - 
   * - lvs
     - pass (27 of 27)
     - 
   * - parasitics, corners
     - pass
     - 
   * - slack
     - pass, setup +1.03 ns, hold +0.07 ns
     - pass, setup +0.778 ns, hold +0.072 ns
   * - clocks, constrained, exceptions
     - pass
     - pass
   * - sdc
     - fail: port delays against the mean clock arrival
     - pass (31 of 31)
   * - electrical
     - fail: ``tdo`` pad pin at 10.25 pF
     - pass (28 of 28)
   * - crossings
     - fail: reset/rst_n
     - fail: reset/rst_n
   * - gatesim, power, ir, rtl, mutants, goals, record
     - not finished
     - not run

Lines from the reports::

    PASS  slack        63 of 63 items passed, 848 s
    PASS  drc          3 of 3 items passed, 1735 s
            note: not counted: 693 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          27 of 27 items passed, 3114 s
    FAIL  sdc          25 of 31 items passed, 1468 s
            fail input_delay/func: tdi, tms: [1.349, 41.35] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 40)
    FAIL  electrical   19 of 28 items passed, 844 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tdo/pad 1.025e+04 fF (at most 1e+04)
    FAIL  crossings    16 of 17 items passed, 204 s
            fail reset/rst_n: ... stage 1 of 2 (u_core.u_mbist.bist_en[0]) must feed one flip-flop of its own clock ...

Causes and fixes
----------------

The SDC wrote the transceiver, JTAG and scan port delays against the mean clock arrival
at the registers, while the locked port limits count from the clock at its pad. After the
tree this added the insertion (1.35 to 1.55 ns) to each budget. Commit ``379ceb7`` writes
the delays against the clock alone. The ``tdo`` pad's own pin and the assumed 10 pF board
load went past its delay tables. The requirements give no ``tdo`` load, and timing now
takes 5 pF for the JTAG header trace. The timing checks on the layout rebuilt from
``379ceb7`` pass: sdc, electrical, slack, clocks, constrained and exceptions.

The reset crossing check takes about 7,250 flops (``u_core.fe_enable``, the channels'
``code_addr`` and others) as first stages of a synchronizer that the raw ``rst_n``
reaches, and fails them because each feeds more than one flop. The failure was first
read as the ``reset_sync`` bypass left open by a free ``test_mode``, but holding
``test_mode`` and ``scan_en`` at 0 in func, tried on the layout of ``379ceb7``, gave the
same failure, so that change was not kept. The cause is not yet found; the bist failures of the first run
were on the macros' BIST select registers, which the case analysis on ``A_BIST_EN`` cut
off, and that case analysis is gone since ``379ceb7``.

The gate-level runs are the bottleneck: a workload start (24 ms simulated) takes over
40 minutes. By the stop, 35 of the 36 runs on the synthesized netlist had passed, the
jtag run's marches among them, and 26 of the 27 ended runs on the final netlist. The one
failure on each netlist is ``test=resets_chip`` from the all-ones start::

    BENCH FAIL: 5981.744 ns resets_chip: rst_n from a random TAP state: the BIST runs (STATUS 00000010, status byte 10100100)

From all ones the TAP's side of the start handshake, which only ``trst_n`` clears, holds
a pending start, and the march runs after ``rst_n``. The specification has the board
assert ``trst_n`` at power-up, but it also says that no random TAP state starts a march,
so this is a fault of the TAP's handshake for the next RTL change. Power and IR drop need
the workload's activity run, which had not ended either.

Not run: the synthesized netlist's gate-level runs, the mutant and rtl checks of this run
(the mutant check passes in CI: 27 of 30 and 16 of 20 in control logic), goals and record.
