Release 1.1 from a clean checkout, second run on the new machine
================================================================

The clean run of ``7663d87`` (``runs/release-1.1-clean.rst``) ended SIGNOFF FAIL at
both levels on this machine: the final netlist's workload simulation needed about 70
minutes against sign-off's 20-minute limit at ``patience = 3``, and release 1.1's mutant
2 ended undecided at the fixed CPU limit of sign-off's proof. Three commits answer
them:

* ``94e6b09`` sets ``patience = 15`` in both sign-off configurations, which gives each
  netlist simulation 100 minutes.
* ``8caedd5`` adds the own check ``make check-mutant-proofs`` (``checks/mutant_proofs.py``
  and ``checks/mutant_proofs.toml``), which proves mutants 2, 12 and 32 equivalent, with
  its bad table ``tests/checks/mutant_proofs_bad.toml``.
* ``760446e`` adds ``signoff/pending`` with the row ``bowsprit-eco:mutants:all``, whose
  reason starts with ``tool:`` (README, section Using the repository).

What was run
------------

#. A clone of ``94e6b09`` with ``build`` linked to an empty folder, and ``make eco-gds``
   with an empty home folder: both levels from synthesis to the sealed and filled GDS in
   46 min 28 s, on a machine otherwise idle but for the mutant proofs' trials.
#. In the same clone, ``git pull`` to ``760446e``, which changes no file that a layout
   stage reads (the stages' content stamps found every input unchanged and nothing was
   rebuilt), then ``make signoff`` at 07:01: sign-off of both levels side by side, 7
   cores each, then the own checks of each level.
#. Beside it, in a clean clone of ``760446e`` with an empty home folder and build
   folder: ``make check-mutant-proofs check-mutant-proofs-bad``, ``make eco-source`` and
   ``make LEVEL=eco check-mutant-proofs``.

Same layout
-----------

The clean build gave byte-identical final DEF and netlist at both levels, and the same
synthesis of the patched copy, as the earlier clean run and the levels record:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16)
   * - release 1.0 ``final.def``
     - ``f485306e3ad9b327``
   * - release 1.0 ``final.v``
     - ``ba2a8ae910ced610``
   * - release 1.1 ``final.def``
     - ``6c3782dd67974e13``
   * - release 1.1 ``final.v``
     - ``4f29449221591e67``
   * - synthesis of the patched copy
     - ``5e6d0c0c6068ff38``

The layout picture ``runs/layout.png`` therefore still shows release 1.1.

Sign-off of the frozen design
-----------------------------

``make signoff-level``, the frozen design's half of ``make signoff`` (release 1.0's RTL
and layout), ended SIGNOFF PASS at 12:00, 5 h after its start:

.. code-block:: text

    PASS  lock, design, size, structure, placement, antenna, equiv, crossings, coverage,
          grid, parasitics, electrical, slack, corners                      (by 3573 s)
    PASS  bench        14 of 14 items passed, 5560 s
            note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
    PASS  constrained, clocks, sdc, exceptions                              (5895 s)
    PASS  drc, routing, macros, lvs                                         (by 7643 s)
    PASS  gatesim      18 of 18 items passed, 10325 s
    PASS  mutants      2 of 2 items passed, 11527 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  rtl          7 of 7 items passed, 11974 s
            note: not a full proof: 108 of 38643 compare points rest on 20000 random cycles
    PASS  power        4 of 4 items passed, 17632 s
    PASS  ir           2 of 2 items passed, 17949 s
    PASS  goals        2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS bowsprit: 30 passed; not applicable: frozen, rebuilt, levels, faults

It is the first SIGNOFF PASS on this machine. Its power check's activity simulation of
the workload on the final netlist ran about 2 hours (09:51 to 11:55), and release 1.1's
6,785 s.

Sign-off of release 1.1
-----------------------

``make signoff-eco``, the release 1.1 half of ``make signoff``, in the order the
checks ended (seconds from the start at 07:01):

.. code-block:: text

    PASS  lock, design, size, placement, structure, antenna, bench, crossings, equiv,
          parasitics, electrical, slack, corners, grid                      (by 673 s)
    PASS  frozen       7 of 7 items passed, 738 s
    PASS  clocks, exceptions, constrained, sdc, coverage                    (by 2278 s)
    PASS  lvs          27 of 27 items passed, 4752 s
    PASS  drc          3 of 3 items passed, 5654 s
    PASS  macros       15 of 15 items passed, 5982 s
    PASS  routing      6 of 6 items passed, 6528 s
    PASS  gatesim      18 of 18 items passed, 10941 s
    OPEN  mutants      1 of 2 items passed, 11937 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside) [open: tool: ...]
            note: all: 80.0% by the design's own bench alone, which is what binds at a release
    FAIL  rtl          5 of 6 items passed, 12154 s
            fail registers: 1504 of 9095 registers' next states differ from the RTL: u_core.g_track[0].u_track_channel.dump_data[0], ...
            note: 2849 registers of the RTL have no partner: u_core.g_track[3].u_track_channel.ring[79], ...
            note: 2849 registers of the final netlist have no partner: u_core.g_track[0].u_track_channel.ring[0][0], ...
    PASS  power        4 of 4 items passed, 14247 s
    PASS  ir           2 of 2 items passed, 14620 s
    PASS  goals        2 of 2 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL bowsprit-eco (not signed off): 29 passed; failed: rtl; open: mutants; not applicable: rebuilt, levels, faults

The record check found all 22 recorded figures within 2% of ``runs/signoff.csv``, so
the layout's figures are those of the levels record.

**The rtl check of release 1.1.** The same check passed on the same RTL and final
netlist in the levels record (old machine) and in this run on the frozen design. Here
its folder shows two readings of the RTL: the first (``read_slang-written``, 07:02)
and a second (``read_slang-optimised``, 09:45) after which the proof ran with a
conflict limit of 100 (``&fraig -x -C 100`` in its logged command) where the frozen
design's ran with 3,000. The second reading maps the track channels' ``ring`` memories
and the power accumulator's ``value_delay`` to registers named ``ring[79]``, which do
not pair with the netlist's ``ring[0][0]``, and all 1,504 differences come through
those 2,849 unpaired registers. In the earlier clean run, stopped at 03:19, the check of
release 1.1 was still in its first proof (``-C 3000``) at 03:08. The second reading
appears to follow the first proof not ending in sign-off's time on the loaded machine;
what sets it off is not stated in the command's help and was not read from its code.
An ``--only rtl`` run of release 1.1 on the same build, started at 11:12 with 4 cores
on a machine then nearly idle, passed with the first reading alone:

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 1669 s
            note: not a full proof: 108 of 38574 compare points rest on 20000 random cycles (u_core.u_fft16.product_imag_first[15], ...)

So the failure in ``make signoff`` came from the check's run on a loaded machine, not
from the netlist. No pending row was added for it: a row on that item would also leave
a true difference open. The rtl check of release 1.1 has therefore passed on this build
alone, and failed inside ``make signoff``.

Netlist simulation
------------------

With ``patience = 15``, sign-off's gatesim ran every run of the design's bench on both
netlists of both levels from three random starts and from all ones: 36 runs on the
synthesized netlist and 36 on the final netlist at each level, all BENCH PASS. The
longest were the workload runs on the final netlist, with 7 cores a level shared with
the other checks:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized netlist, workload runs
     - Final netlist, workload runs
   * - frozen design (1.0)
     - 982 to 1,166 s
     - 3,038 to 3,349 s
   * - release 1.1
     - 1,049 to 1,238 s
     - 3,330 to 3,892 s

The limit at ``patience = 15`` is 100 minutes a run (6,000 s), five times the 20
minutes that ``patience = 3`` gave in the earlier clean run.

Mutants
-------

The draws are those of every earlier run. The frozen design: 2 proved equivalent by
sign-off, survivors 12, 14 and 32 and the live-count mutant 15, which the extra live
bench catches; 26 of 30 by the design's bench alone. Release 1.1: mutant 2 ended
undecided at sign-off's CPU limit again, so the survivors are 2, 12, 15, 24 and 32, and
16, which the live bench catches: 25 of 30 with the live bench, below the bar of 26, and
24 of 30 by the design's bench alone. That item is the one under the pending row, and
it is open, not passed. The control draw passed at both levels (17 of 20, survivors 91,
106 and 108).

The own proofs (``make check-mutant-proofs``) in the clean clone of ``760446e``:

.. code-block:: text

    pass  proof 2: proved equivalent in 2 s
    pass  proof 12: proved equivalent in 57 s
    pass  proof 32: proved equivalent in 7 s
    pass  proof 32, its reader: proved equivalent in 0 s (no register left after reduction)
    pass  fact 12: u_fft16.job_phases is the constant 24
    pass  fact 32: u_power_accum.acc_rd_data and u_regfile.acc_rd_data are one net
    pass  fact 32: u_power_accum.acc_rd_ack and u_regfile.acc_rd_ack are one net
    pass  fact 32: u_power_accum.acc_rd_data is read only by logic of rtl/power_accum.sv and rtl/regfile.sv
    mutant_proofs PASS: 8 items, 0 problems

The same eight items passed on release 1.1's patched copy (``make LEVEL=eco
check-mutant-proofs``), and the bad table failed as it must:

.. code-block:: text

    FAIL  proof bad 2: NOT equivalent: the outputs differ in frame 58
    FAIL  proof bad 32: NOT equivalent: the outputs differ in frame 7
    FAIL  fact bad 12: u_fft16.job_phases is not the constant 23: bits ['0', '0', '0', '1', '1', '0']
    mutant_proofs FAIL: 3 items, 3 problems

Had sign-off's proofs decided mutants 2, 12 and 32, it would have replaced them with
new draws, whose verdicts are not known. Release 1.1's survivors by the design's bench
alone would then be 15 and 24, explained by reasoning in ``runs/release-1.1.rst``, and
16, with the new draws still to be judged. A proof of mutant 15 on ``frontend`` was
tried with a 600 s limit while the check was written and ended undecided; it is not in
the table. A proof of mutant 15 or 24 on the flattened core was not tried; one of mutant
32 on the flattened core (sign-off's scope, 58,000 registers) ended undecided after 600
s, which is why the table proves it module by module.

CI
--

A CI trial of ``0c92f8c`` (which adds only README text to ``760446e``): a clean clone
with empty home and build folders, ``.ci/run``, confined to 13 of the 15 cores while
both sign-off runs above and an ``--only rtl`` run went on beside it. It passed in 34
min 31 s. The frozen design's function checks ended SIGNOFF PARTIAL with 5 passed;
release 1.1's ended SIGNOFF PARTIAL with 4 passed and the mutant item open (mutant 2
undecided again); the mutant proofs passed on both levels' RTL and failed on the bad
table as they must.

Own checks
----------

``make signoff`` stops a level after a failing verdict, so release 1.1's own checks ran
as ``make LEVEL=eco own-checks-level`` on the same build from 11:21. The frozen design's
ran inside ``make signoff`` after its SIGNOFF PASS, from 12:00. Both levels' power
checks were still simulating their workloads when this record was last committed
(12:57); every own check of release 1.1 before the power check in make's order passed:

.. code-block:: text

    scan_shift PASS 4 chains, 2971/2972/2972/2972 flops, 0 of 209352 macro-port edges enabled, 152 s
    xprop PASS 0 unknown or wrong in 2935 samples over 25 us, 3 s
    clock_gating PASS 97.4% of 11954 flops gated
    mutant_proofs PASS: 8 items, 0 problems
    floorplan check: pass
    insertion: PASS  (750 registers, largest 1.676 ns, mean 1.627 ns)
    census: func 21 exceptions, 1 register path inside one clock; census bad case found
    capture and shift reset reports written (slow and fast)
    views written (typ, slow, fast); read-back: LEF and the three Liberty views hold the 36 ports
    bad case pinout: the altered table is found
    bad case read-back: the renamed port is found

Release 1.1's remaining own checks then ended too, and ``make LEVEL=eco
own-checks-level`` exited 0 at 13:21 after 2 h 00 min:

.. code-block:: text

    power PASS idle standard cells 3.295 mW = 6.6% of full load 49.904 mW (limit 15%), 0 macros enabled
    power PASS tracking alone 13.113 mW = 26.28% of full load 49.904 mW (limit 30%), 1 macros enabled
    power PASS BIST phase4 (u_acc0, u_acc1) 40.216 mW = 80.59% of full load 49.904 mW (limit 100%), the highest of 5 march phases
    power info: scan shift at 20 MHz 42.894 mW = 86.0% of full load, no budget
    power PASS 3 budgets, 6414 s
    scan-hold bad case (release 1.0's netlist): 80718 enabled macro-port edges of 209352 in shift, FAIL as it must
    spare: cells 814, groups 74, ungrouped 0

These equal the figures of the levels record. The frozen design's own checks had
passed every step up to its power check (its output shows the census, capture, shift
reset, views, read-back and both bad cases), which was still simulating at 13:24, when
this record was last committed.

Not run
-------

* ``signoff run --release`` on this build: not run. It would take about five more hours
  on this machine, and it cannot end SIGNOFF PASS for release 1.1 while its mutant item
  is open; at a release the design's bench alone catches 24 or 25 of 30 (bar 26).
* ``make signoff`` with the two levels one after the other, which would keep the
  machine's load lower during release 1.1's rtl check.
