Release 1.1 as two levels
=========================

The requirements ask that an ECO leave the frozen design's RTL and scripts as they
are, so that make rebuilds its database, that any RTL or test change stand as a patch
in ``eco/`` that make applies to a copy, and that the ECO have a sign-off configuration
of its own with the same limits and a ``[frozen]`` table. Release 1.1 as first built
(``6a3bf14``, ``runs/release-1.1.rst``) changed ``rtl/`` in place, rebuilt release 1.0
from a checkout of its commit ``d9fb00a`` inside the build folder, and kept
``[frozen]`` in the one configuration. This run record covers the arrangement that
replaced it. The layout of both releases is unchanged.

The arrangement
---------------

* ``rtl/``, ``design.json``, ``flow/eco.tcl`` and the host unit bench are back at their
  release 1.0 content. The make stamps of every layout stage of the frozen design then
  equal those of the ``d9fb00a`` build, so the working tree's scripts build release
  1.0 in ``build/flow`` with no checkout of an old commit.
* ``eco/release-1.1.patch`` holds the RTL change of ``1ebb15a`` and the unit-test
  changes that go with it (the host bench's ``shift_hold`` ports and the tie-cell
  models). ``make eco-source`` copies ``rtl/`` and the unit tests to ``build/eco/src``
  and applies it with ``patch -p1``. ``eco/design.json`` describes the patched copy.
* ``LEVEL=eco`` selects the ECO level of the Makefile: its synthesis reads the copy,
  its ECO round (``flow/release.mk``) starts from ``build/flow/stages/eco.odb``, and its
  results go to ``build/eco``. ``make eco-gds`` builds it after the frozen design.
* ``signoff/bowsprit.toml`` configures the frozen design and
  ``signoff/bowsprit-eco.toml`` release 1.1 with the ``[frozen]`` table. Both include
  the locked limits and ``signoff/bowsprit-common.toml``.
* ``make signoff`` runs both levels side by side at 7 cores each. The frozen design has
  release 1.0's own checks. Release 1.1 adds ``check-scan-hold-bad`` and the spare
  report. The scan shift check asserts the enable hold only with ``--macro-hold``,
  which the ECO level passes, and the exception census leaves the held macro pins out
  of the shift mode only when ``MACRO_SHIFT_HOLD`` is set there.
* ``make ci`` runs the frozen design's checks and, for release 1.1, sign-off's function
  checks on the copy and the equivalence of its synthesis with the copy. The parts run
  side by side.

The ECO round's stamp was read before its patch and spare plan were written. A clean
build therefore ran the round once more in the next make, and a patch written anew
with the same content reran it by date. The stamp now follows both files, and the
round follows the stamp alone. With ``flow/release.mk`` touched, a second ``make
LEVEL=eco gds`` rewrote the patch and reran nothing.

Same layout
-----------

A clean clone of the new arrangement (``8455f32``) with an empty build folder ran
``make gds eco-gds``. Its final DEF and netlist of both levels are byte-identical to those of the
``6a3bf14`` build of the release run, and so is the synthesis of the patched copy:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16)
     - Equal to
   * - release 1.0 ``final.def``
     - ``f485306e3ad9b327``
     - the ``d9fb00a`` build inside the release run
   * - release 1.0 ``final.v``
     - ``ba2a8ae910ced610``
     - the same
   * - release 1.1 ``final.def``
     - ``6c3782dd67974e13``
     - the ``6a3bf14`` build
   * - release 1.1 ``final.v``
     - ``4f29449221591e67``
     - the same
   * - synthesis of the patched copy
     - ``5e6d0c0c6068ff38``
     - the synthesis of ``6a3bf14``'s ``rtl/``

The GDS files of both levels differ from those builds only in the dates of their
library and structure records. A record-by-record comparison with the dates left out,
a short script run by hand and not kept, found them equal, and the same comparison of
the 1.1 GDS with the 1.0 GDS found them different.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` was run on commit ``8455f32``. Its build folder
was first filled with the build of the release run on ``6a3bf14``: release 1.0's stages
in ``build/flow`` and release 1.1's in ``build/eco/flow``. make then redid only the
steps whose inputs' content had changed. These were the GDS of release 1.0 (its stamp
reads ``flow/route.mk``), the synthesis of the patched copy (new paths), and the ECO
round and GDS of release 1.1 (new stamp inputs), which ran twice for the stamp fault
above. The clean build of the section above gave the same files.

Both levels ended SIGNOFF PASS, with 7 cores each, side by side:

.. code-block:: text

    SIGNOFF PASS bowsprit: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bowsprit-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 1154 s      (bowsprit-eco)
    PASS  mutants      2 of 2 items passed, 8812 s      (bowsprit)
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 8521 s      (bowsprit-eco)
            note: all: 83.3% by the design's own bench alone, which is what binds at a release

The figures of ``bowsprit-eco`` equal those of the ``6a3bf14`` run in all 132 fields of
the report but the RTL simulation time. Those of ``bowsprit`` are release 1.0's.
``runs/signoff.csv`` now holds 20 figures of each configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design (1.0)
     - Release 1.1
   * - setup slack, slow corner
     - +1.243 ns
     - +1.225 ns
   * - hold slack, fast corner
     - +0.086 ns
     - +0.090 ns
   * - logic cells (sign-off size)
     - 53,696
     - 53,745
   * - IR drop at sign-off's power
     - 0.506% (51.76 mW)
     - 0.507% (51.95 mW)
   * - mutants by the design's bench (release bar 26 of 30)
     - 26 of 30
     - 25 of 30
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 
     - 1,121, 7, 0, 0; 936

The frozen design's RTL passes the mutant bar of a release. Release 1.1's misses it by
one mutant, with the same draw and survivors as in the release run of ``6a3bf14``
(12, 15, 24 and 32, and 16, which only the live-count run catches).

The project's own checks
------------------------

The frozen design's own checks stopped before they ran: ``SIGNOFF_OUT`` was set after
the routed capture rules had expanded their parasitics path. The fix (``6a29723``)
changes the Makefile alone and was put into the run's checkout while release 1.1's
sign-off still ran, so the ECO level's own checks in the same ``make signoff`` started
with it. ``make own-checks-level`` then ran the frozen design's. Every one passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design (1.0)
     - Release 1.1
   * - scan shift
     - PASS, 4 chains of 2,971 to 2,972 flops, 80,718 of 209,352 macro-port edges
       enabled (not asserted at this level)
     - PASS with ``--macro-hold``, 0 of 209,352 enabled
   * - scan shift with ``--macro-hold`` on release 1.0's netlist
     - 
     - fails as it must, on the 80,718 enabled edges alone
   * - four-state reset, clock gating
     - PASS, 97.4% of 11,954 flops gated
     - PASS, 97.4%, 74 spare flip-flops left out
   * - floorplan, ``sample_clk`` insertion
     - pass; largest 1.676 ns, mean 1.623 ns
     - pass (release 1.0's placement); largest 1.676 ns, mean 1.627 ns
   * - census, shift mode
     - 12 exceptions, 0 register paths inside one clock
     - the same, with 2,956 macro input pins untimed under the hold
   * - routed capture, slow and fast
     - +2.712 and +6.229 ns setup, +0.288 and +0.086 ns hold
     - +2.710 and +6.229 ns setup, +0.289 and +0.090 ns hold
   * - power: idle, tracking, highest BIST phase, scan shift
     - 6.6%, 26.33%, 79.69%, 102.2% of 49.711 mW
     - 6.6%, 26.28%, 80.59%, 86.0% of 49.904 mW
   * - spare report
     - 
     - pass, 814 cells in 74 groups, utilization 40.81% (40.49% without)
   * - views and read-back
     - pass; 12 checksums equal release 1.0's record, the GDS differs by its dates
     - pass; 12 checksums equal the ``6a3bf14`` build's, the GDS differs by its dates

The bad cases of the census, pinout, read-back and spare report failed as they must
at both levels.

CI
--

``.ci/run`` on a clean clone with an empty home folder passed in 16 min 45 s on
``4569a2d`` with a first text of this record on top and the machine otherwise idle, and in 24 min on ``6983adc`` while two layout
runs shared it (35 min before the parts ran side by side). Its
function checks of release 1.1 pass on the copy, with the same mutant draw and
survivors as before (83.3% of the 30 by the design's bench alone). Those of the frozen
design catch 86.7% by the design's bench alone. The early sign-off of the ECO level on
its synthesized netlist was tried and failed on four exceptions of the scan ports that
match no path before scan insertion. CI does not run it: release 1.1 uses the frozen
design's constraint files, which the early sign-off holds on the placed frozen design.

Not run
-------

* ``signoff run --release`` was not repeated on the present arrangement. The release
  run of ``6a3bf14`` (same layout and RTL) ended SIGNOFF FAIL on the mutant check
  alone, and this run's notes give the same 83.3% for release 1.1.
* The build folder of the sign-off run was filled from the release run's build, as
  described above. The clean build of the new arrangement ran to the GDS of both
  levels, not through sign-off.
* The unit benches and the lint ran on both levels (``make unit-tests`` and ``make
  unit-tests-eco``, all passing) after two fixes that followed: the copy links the tool
  hooks, the model and the cases, which its benches read, and the lint and the search
  datapath bench waive SELRANGE on the correlator's drain chain, where the select past
  the last phase sits in a branch that a constant test leaves out below 32 phases.
  Before them the searchA bench failed its Verilator builds at 24, 26 and 29 phases, on
  ``rtl/`` as on the copy, so that ``make unit-tests`` stopped there.
