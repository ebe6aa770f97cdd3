Fourth full sign-off, closure on the frozen design
==================================================

``make signoff SIGNOFF_RECORD=--record`` was run on a clean checkout of commit ``d9fb00a``
with an empty ``build/``. It rebuilt the layout from synthesis to the sealed and filled
GDS, ran the whole sign-off (``signoff run signoff/bowsprit.toml -j 8 --out
build/signoff/full --record``) and then the project's own checks on the final netlist.
The flow took 15 minutes, sign-off 145 minutes beside another sign-off run on the same
machine, and the own checks 32 minutes.

.. image:: layout-d9fb00a.png
   :width: 320
   :alt: routed layout of release 1.0

Changes since the third full run
--------------------------------

* The locked limits hold a goal on the die area, and ``signoff/bowsprit.limits.toml``
  is the locked copy again (``b3b9989``).
* The correlator array's accumulator and shadow arrays and the other register arrays
  are packed, so that the rtl check's reader and synthesis name their bits alike
  (``8dd0ec0``). The ``[[retimed]]`` entry is gone. This was an RTL change after
  freeze, made for the rtl check of the third run. Bench, equivalence and gate-level
  runs pass on it.
* Sign-off's power check adds the counted memory access power to each macro
  (``[power] macro_mw``, ``d1cab5a``), so that the IR check runs at no less than the
  project's full-load power.
* Routed scan capture with both clocks, ``rst_n`` timed in shift and a census of every
  timing exception (``2a463f3``); the specification gained its Size section and the
  two pattern rules (``609effb``).
* The short case reads every word of one accumulation-window half in its second
  search, which catches mutant 99 in the code store's replica ring (``d9fb00a``).

The layout is that of ``8dd0ec0``: no later commit changes a stage of the layout, and
the final DEF and netlist of this build equal, byte for byte, those of a build of
``98ac2bd`` made the same day in another clean checkout.

Verdicts
--------

The run ends SIGNOFF PASS: 29 checks pass, and frozen, rebuilt, levels, faults and
record have nothing to judge (record because this run wrote ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, antenna, macros
     - pass (53,696 logic cells and 11,954 registers by sign-off's count, utilization
       52.1%)
   * - bench
     - pass, nine runs in 47 s on the loaded machine (see below), ``grid_cycles``
       90,563
   * - coverage
     - pass, 99.46% lines, 96.83% branches
   * - mutants
     - pass, 26 of 30 caught (bar 85%) and 17 of 20 in control logic (bar 70%)
   * - gatesim
     - pass, every run on both netlists from three random starts and from all ones
   * - crossings, equiv, rtl
     - pass, 17 of 17, 6 of 6 and 7 of 7; rtl proves 11,900 of 12,009 next states and
       every output, clock, reset and macro input, and finds no difference in 64 random
       runs of 20,000 cycles
   * - slack, clocks, sdc, constrained, exceptions, electrical, corners, parasitics
     - pass, setup +1.243 ns (func and bist, slow), +2.712 ns (shift, slow), hold
       +0.086 ns (fast)
   * - routing
     - pass, 0 opens, 0 shorts, 0 violations
   * - drc, with density; lvs
     - pass, 591 rules; 27 of 27 items
   * - power, ir
     - pass, 51.76 mW at full load with the counted memory power, static drop 0.506%
       on VDD and 0.355% on VSS (limit 1.6%)
   * - goals
     - pass, ``bench_grid_cycles`` 90,563 (at most 91,000)

Lines from the report::

    PASS  drc          3 of 3 items passed, 2452 s
    PASS  lvs          27 of 27 items passed, 3428 s
    PASS  routing      6 of 6 items passed, 5078 s
    PASS  gatesim      18 of 18 items passed, 6131 s
    PASS  mutants      2 of 2 items passed, 6383 s
            all : 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent, 1 set aside)
            control : 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 6647 s
    PASS  power        4 of 4 items passed, 8570 s
    PASS  ir           2 of 2 items passed, 8718 s
            drop/VDD : 0.50567 % (at most 1.6), 6.07 mV
            drop/VSS : 0.35542 % (at most 1.6), 4.26 mV
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bowsprit: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The static drop is judged at 51.76 mW, above the project's counted full load of
49.71 mW (power check below). At 1.25 times full load, 62.14 mW, the drop scales to
0.61% on VDD and 0.43% on VSS, against the requirement of 2%.

The bench's note reads ``the runs took 47 s in all; over 40 s makes gatesim and mutants
slow``. Two sign-off runs and the own checks shared the machine then. In the CI trial on
``9983128`` the same nine runs gave no such note. The note is advice, and the check
passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run, ``a0a7fd3``
     - This run
   * - Verdict
     - SIGNOFF OPEN, rtl open
     - SIGNOFF PASS
   * - Worst setup, func and bist (slow)
     - +1.464 ns
     - +1.243 ns
   * - Worst setup, shift (slow)
     - +2.356 ns
     - +2.712 ns
   * - Worst hold (fast)
     - +0.094 ns
     - +0.086 ns
   * - rtl check
     - open, undecided behind the ``[[retimed]]`` registers
     - pass, 11,900 of 12,009 next states proved, 109 points on random cycles
   * - Mutants caught, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - Sign-off power at full load
     - 44.36 mW
     - 51.76 mW, counted memory access included
   * - Static drop, VDD and VSS
     - 0.445%, 0.318%
     - 0.506% (6.07 mV), 0.355% (4.26 mV)
   * - Logic cells, registers
     - 53,696, 11,954
     - 53,696, 11,954
   * - Standard-cell area
     - 1.378 mm2
     - 1.344 mm2
   * - Wire length
     - 5.150 m
     - 5.120 m

The packing of the arrays gave synthesis the same logic with about 2.4% less cell area
and moved the worst setup path to the SPI bus read into the register file
(``u_spi_slave.bus_addr[4]`` to ``u_regfile.bus_rdata[19]``).

Mutant survivors
----------------

Mutant 99 (``rtl/code_store.sv`` line 237, the write enable of bit 41 of the replica
ring's pair stuck at 1) now fails the short run: with it on, nine window words of the
second search read wrong (``search 2: accumulation 290 reads 00100024, expected
00110025``). Seven survivors remain. Each was traced through the RTL and the bench,
without a formal proof. The trace found no run that the specification allows in which it
changes an output:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output changes
   * - 12
     - ``rtl/fft16.sv`` line 41, bit 4 of ``phases`` stuck at 1 on ``job_start``
     - every job loads ``phases`` with ``NUM_PHASES = 24``, which has bit 4 set, and
       ``phases`` is not read before the first ``job_start``
   * - 14
     - ``rtl/frontend.sv`` line 179, ``comb_delay_q`` never reset
     - three decimated strobes flush it before the warm-up count reaches 3 and the
       first sample is pushed
   * - 15
     - ``rtl/sync_2ff.sv`` line 11, first stage of live-count Gray bit 21 stuck at 0
     - that bit first rises 1.29 s after reset, far past every run; a test would need a
       run of more than a second of ``sample_clk``
   * - 32
     - ``rtl/power_accum.sv`` line 250, ``acc_rd_data`` never reset
     - it is read only with ``acc_rd_ack``, which loads it at the same edge
   * - 91
     - ``rtl/mbist.sv`` line 49, ``done`` never reset
     - the TAP acts on ``done`` only after an acknowledged start, which clears it
   * - 106
     - ``rtl/track_channel.sv`` line 469, channel 1 ``cancel`` stuck at 0 in the dump
       logic
     - the change reaches only ``dump_data``, which every dump loads again before the
       host can read it
   * - 108
     - ``rtl/sample_fifo.sv`` line 32, ``full`` stuck at 0
     - at the specified clocks (at least 60 ``clk`` cycles a decimated sample) the
       8-entry FIFO never fills, so ``full`` never rises

Mutant 15 can change an output, but only after more than a second of running. The
design was not changed for any of them.

The project's own checks on the final netlist
---------------------------------------------

All passed (``make signoff``'s second half, on ``build/flow/stages/final.v``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, four chains of 2,971 to 2,972 flops, one lockup latch, TAP off the chains,
       3,172 shift cycles simulated
   * - four-state reset
     - pass, no output unknown in 2,935 samples over 25 us
   * - clock gating
     - pass, 97.4% of 11,954 flops behind a gate, none outside its unit's root gate
   * - floorplan (placed database)
     - pass, utilization 50.7% before the clock tree
   * - ``sample_clk`` insertion
     - pass, 1.676 ns largest and 1.623 ns mean over 750 registers (limit 3.5 ns);
       1.303 ns largest on the layout of ``a0a7fd3``
   * - exception census, and its bad case
     - pass; func and bist 432, shift 21,860 excepted endpoints, 22,724 in all, and no
       exception covers a register-to-register path inside one clock; the bad case's
       false path inside ``clk`` is found
   * - routed scan capture (``make capture-routed``)
     - pass, slow setup +2.712 ns and hold +0.288 ns, fast setup +6.229 ns and hold
       +0.086 ns; between the two clocks the least hold is +0.422 ns
   * - ``rst_n`` in shift (``make shift-reset``)
     - pass at all 10,839 clears, recovery +35.760 ns (slow) and +37.464 ns (fast),
       removal +3.718 ns and +4.383 ns
   * - views, pinout and read-back, with their bad cases
     - pass; the committed pinout equals the rebuilt one, the LEF and Liberty views hold
       the 36 signal ports, the read-back gives setup +1.239 ns and hold +0.086 ns in
       func; the altered pinout and the renamed port are found
   * - power
     - pass: full load 49.71 mW, idle cells 6.6%, tracking alone 26.33%, highest march
       phase 79.69% (phase 4); scan shift at 20 MHz 50.79 mW, 102.2% of full load, has
       no budget

The strict antenna deck of the kit's antenna rules (closing notes of the sign-off
command, section ihp-sg13g2) ran once on the final GDS of this build and reported
0 items in 28 minutes.

Not run or not judged here
--------------------------

* The kit's extra DRC rules were not run (``decks.extra_rules`` is false at this size).
* No scan test patterns were generated. The chains were checked by the shift
  simulation, and capture by timing alone.
* The IR check leaves out the pads' own current and does not analyse IOVDD and IOVSS.
  The drop was not analysed at the scan shift's power, which is 2.2% above full load.
* Seven mutants survive and are explained above by reasoning, without a proof.
* The rtl check rests 109 of 38,643 compare points (products inside ``fft16``) on its
  random cycles instead of a proof. The equivalence check proves the netlist equal to
  the RTL with scan held off.
* Power figures rest on the SRAM macros' Liberty views and are estimates.
