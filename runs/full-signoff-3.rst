Third full sign-off, five-phase BIST
====================================

The whole sign-off (``signoff run signoff/bowsprit.toml -j 8 --record``) was run on the
routed, sealed and filled layout built by ``make gds`` from commit ``a0a7fd3``. It
started at 12:35 and ended after 98 minutes.

.. image:: layout-d9fb00a.png
   :width: 320
   :alt: routed layout of commit a0a7fd3

Changes since the second full run
---------------------------------

* The memory BIST marches the small macros (``u_code``, ``u_part0``, ``u_part1``) in a
  phase of their own (``47d7fe7``). The power check had found the first phase, where
  they marched beside two 512x64 macros, at 101.5% of full load.
* No clock segment of a scan chain ends on a synchronizer's first stage. On the first
  layout of ``47d7fe7`` the ``sample_clk`` segment of chain 0 ended on
  ``u_reset_sync_sample.stage1``, which then fed the lockup latch too, and the reset
  crossing check failed (``--only crossings`` on that layout).
* The correlator array's registers are listed under ``[[retimed]]`` for the rtl check.
* The routing stages take the router's own options from a hook in ``tools/``. A rebuild
  with the hook reproduced the second run's layout bit for bit.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, antenna, macros
     - pass (53,696 logic cells and 11,954 registers by sign-off's count)
   * - bench
     - pass, nine runs in 26.0 s, ``grid_cycles`` 90,563
   * - coverage
     - pass, 99.46% lines, 96.83% branches
   * - mutants
     - pass, 26 of 30 caught (bar 85%) and 16 of 20 in control logic; a new survivor in
       ``fft16``'s pass count (``rtl/fft16.sv`` line 41, bit 4 stuck at 1) has no test yet
   * - gatesim
     - pass, every run on both netlists from three random starts and from all ones,
       the jtag run's five-phase marches included (72 runs)
   * - crossings, equiv
     - pass, 17 of 17 and 6 of 6
   * - slack, clocks, sdc, constrained, exceptions, electrical, corners, parasitics
     - pass, setup +1.464 ns (func and bist, slow), +2.356 ns (shift), hold +0.094 ns
       (fast)
   * - routing
     - pass, 0 opens, 0 shorts, 0 violations
   * - drc, with density; lvs
     - pass, 591 rules; 27 of 27 items
   * - power, ir
     - pass, 44.36 mW at full load, static drop 0.445% (5.3 mV, limit 1.6%)
   * - goals
     - pass, ``bench_grid_cycles`` 90,563 (at most 91,000)
   * - record
     - ``runs/signoff.csv`` written with 20 figures
   * - rtl
     - open: nothing behind the ``[[retimed]]`` registers changed in the check's
       random cycles (see below)

Lines from the report::

    PASS  crossings    17 of 17 items passed, 131 s
    PASS  slack        60 of 60 items passed, 198 s
    PASS  drc          3 of 3 items passed, 1844 s
    PASS  lvs          27 of 27 items passed, 2476 s
    PASS  routing      6 of 6 items passed, 2823 s
    PASS  gatesim      18 of 18 items passed, 5156 s
    PASS  mutants      2 of 2 items passed, 5298 s
    PASS  power        4 of 4 items passed, 5449 s
    PASS  ir           2 of 2 items passed, 5555 s
    OPEN  rtl          0 of 1 items passed, 5900 s
            error run: nothing behind [[retimed]] changed in the random cycles (u_core.u_part1.u_macro/A_DIN[0], ...)
    SIGNOFF OPEN bowsprit (not signed off): 28 passed; open: rtl

The rtl check
-------------

The check pairs registers by name. Its RTL reader names the bits of the correlators'
unpacked arrays (``acc_i``, ``acc_q``, ``shadow_i``, ``shadow_q``) by their flat index
and synthesis by the element index, so 1,488 registers had no partner in the second run.
Listed under ``[[retimed]]``, what they feed rests on the check's random cycles at the
pads, and random pad inputs never set up and start a search over SPI, so the correlator
array never writes the partial memories and the check cannot decide. The equivalence
check of the placed netlist against the RTL (``make equiv``, in CI) proves these
registers. The fix is to declare those arrays packed, so that both readers give the same
names; that is an RTL change for the next run, and the item stays in
``signoff/pending``.

The project's own checks on the same final netlist
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass, four chains of 2,971 to 2,972 flops, one lockup latch
   * - four-state reset
     - pass, no output unknown in 2,935 samples over 25 us
   * - clock gating
     - pass, 97.4% of 11,954 flops
   * - floorplan (placed database)
     - pass
   * - ``sample_clk`` insertion
     - pass, 1.303 ns largest, 1.287 ns mean (limit 3.5 ns)
   * - power
     - pass: full load 50.28 mW, idle cells 6.4%, tracking alone 27.23%, highest march
       phase 80.18%
   * - utilization
     - 52.8% (1.378 mm2 of standard cells without fill, 1.410 mm2 of macros)

Not run or not judged here
--------------------------

The sign-off power figure counts the memories' access energy with the static
probabilities of their enables, and the IR drop rests on it. The project's power check
finds about 4.9 mW more for the memories at full load, so the drop at that power lies
somewhat above the reported figure; it was not analysed at the BIST run's power. The
kit's extra DRC rules were not run (``decks.extra_rules`` is false at this size), nor the
stricter antenna deck of the closing notes.
