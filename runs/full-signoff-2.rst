Second full sign-off, frozen RTL
================================

The whole sign-off (``signoff run signoff/bowsprit.toml -j 8 --record``) was run on the
routed, sealed and filled layout of the frozen RTL, built by ``make gds`` from commit
``76acbc8`` with the testbench of ``61c1e52``. Every input that the report lists equals
the committed file. The run started at 10:04 and ended after 99 minutes. It is the first
full run that reached every check.

.. image:: layout-76acbc8.png
   :width: 320
   :alt: routed layout of commit 76acbc8

Changes since the first full run
--------------------------------

* The TAP raises the BIST request only in the Update-DR state that starts a march. Its
  pending-request flop, which only ``trst_n`` cleared, had started a march after
  ``rst_n`` from an all-ones start.
* The ``reset_sync`` bypass is a kit mux cell. Written as logic, synthesis had added the
  consensus term ``rst_n & stage2``, which no case analysis on ``test_mode`` removes, so
  the raw reset reached about 7,250 clears in every mode. Sign-off's func mode also
  holds ``test_mode`` and ``scan_en`` at 0 (``constraints/func_static.sdc``).
* The core side is fixed at 2,298.24 um (``CORE_SIDE``).
* The ECO stage unroutes the nets of the router's last markers and their macro-pin
  neighbours and routes them again first (one Metal2 spacing marker at ``u_snap0``'s
  address pins on the first build of this RTL, none on this one).
* Chains end on a flop with a reset, so that ``scan_out`` is known after ``rst_n``.
* The bench waits on events instead of ``wait()``, which brought its run time in
  sign-off from 44.9 s to 29.3 s.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, placement, grid, antenna, macros
     - pass (53,617 logic cells and 11,953 registers by sign-off's count)
   * - bench
     - pass, nine runs in 29.3 s, ``grid_cycles`` 90,563
   * - coverage
     - pass, 99.46% lines, 96.83% branches
   * - mutants
     - pass, 27 of 30 caught and 16 of 20 in control logic
   * - gatesim
     - every run passes on both netlists from three random starts and from all ones
       (72 runs); failed only on the pending row, which is now removed
   * - crossings
     - pass, 17 of 17
   * - equiv
     - pass, 6 of 6
   * - rtl
     - open: 1,488 registers of the correlator array without a partner (see below)
   * - slack, clocks, sdc, constrained, exceptions, electrical, corners, parasitics
     - pass, setup +1.068 ns (func, slow), hold +0.091 ns (fast)
   * - routing
     - pass, 0 opens, 0 shorts, 0 violations of 73,391 signal nets
   * - drc, with density
     - pass, 591 rules
   * - lvs
     - pass, 246,308 instances, 73,395 nets and 40 ports
   * - power, ir
     - 43.61 mW at full load, static drop 0.44% (5.3 mV, limit 1.6%); failed only on
       their pending rows, now removed
   * - goals
     - pass, ``bench_grid_cycles`` 90,563 (at most 91,000)
   * - record
     - ``runs/signoff.csv`` written with 20 figures; failed only on its pending row

Lines from the report::

    PASS  crossings    17 of 17 items passed, 168 s
    PASS  bench        14 of 14 items passed, 171 s
    PASS  slack        60 of 60 items passed, 195 s
    PASS  drc          3 of 3 items passed, 2030 s
    PASS  lvs          27 of 27 items passed, 2564 s
    PASS  routing      6 of 6 items passed, 3505 s
    FAIL  gatesim      18 of 19 items passed, 5309 s
            fail pending/*: nothing fails under the pending row bowsprit:gatesim: remove the row
    PASS  mutants      2 of 2 items passed, 5519 s
    OPEN  rtl          4 of 6 items passed, 5851 s
            error registers: 318 of 10599 registers' next states are undecided, with differences elsewhere
            fail macros: 64 of 2738 macro inputs differ from the RTL: u_core.u_part1.u_macro/A_DIN[0] ...
            note: 1488 registers of the RTL have no partner: u_core.u_correlator_array.acc_i[377] ...
    FAIL  ir           2 of 3 items passed, 5912 s
    SIGNOFF FAIL bowsprit (not signed off): 25 passed; failed: gatesim, power, ir, record; open: rtl

Register names of the correlator array
--------------------------------------

The rtl check pairs registers by name. It names the bits of the correlators' unpacked
arrays ``acc_i``, ``acc_q``, ``shadow_i`` and ``shadow_q`` by their flat index
(``acc_i[377]``) and the shadow chain's last word by the net that it drives
(``part0_din``), while synthesis keeps the element index (``acc_i[0][10]``). Every
difference that the check found comes through those registers: the partial memories'
data inputs and the 318 undecided registers downstream of the partials. The equivalence
check of the placed netlist against the RTL (``make equiv``) proves them. They are listed
under ``[[retimed]]`` in the sign-off configuration, so that what they feed rests on the
check's random runs. The third full run judged that (``runs/full-signoff-3.rst``).

Not run or not judged here
--------------------------

The sign-off power figure counts the memories' access energy with the static
probabilities of their enables and gives them 0.77 mW. The project's power check counts
the memories' clock edges (``checks/README.rst``) and finds about 5.7 mW for them at full
load, so the static drop at that power lies somewhat above 0.44%. The drop was not
analysed at the BIST run's power. The kit's extra DRC rules were not run
(``decks.extra_rules`` is false at this size), and the stricter antenna deck of the
closing notes was not run on this GDS.
