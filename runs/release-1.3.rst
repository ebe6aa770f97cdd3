Release 1.3
===========

Release 1.3 is release 1.2's design laid out again for three kinds of fault in its GDS
that the kit's rules forbid and that sign-off, as configured for release 1.2, did not
report: the core ring's TopMetal2 lines 4 um apart (TM2.bR), GatPoly fill across the
edges of Activ fill (GFil.j), and metal fill narrower or closer than the kit allows
(MnFil.a1, MnFil.b). The RTL, constraints, floorplan and every stage before the grid are
release 1.2's.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault in release 1.2's GDS
     - Mend
     - How it was found, and what the new GDS gives
   * - TM2.bR: the ring's two 10 um TopMetal2 lines on the north and south sides ran
       4 um apart over 2,334 um, where the kit asks 5 um beside a line wider than 5 um
       over a run of more than 50 um
     - ``d86f6b1``: the ring's lines stand 6 um apart
     - the kit's deck as installed reports no TM2.bR marker for them (its topmetal2
       table on the whole release 1.2 GDS, and on a two-line test GDS); the own rule
       ``checks/rules/tm2_wide_space.drc`` finds exactly two, centred at (1542.24,
       373.12) and (1542.24, 2711.36) um, and none in the new GDS. Sign-off runs it as
       an own deck.
   * - GFil.j: GatPoly fill squares stood across the edges of Activ fill squares with
       less than the 0.18 um end cap (1,762 markers in a 300 x 150 um window)
     - ``58fc41d``: GatPoly crosses each Activ fill square as a 4.0 x 1.4 um strip with
       0.3 um caps; its own squares keep 1.2 um from Activ fill
     - the kit's extra rules (``sg13g2_maximal.drc``), which sign-off had left out at
       this size (``extra_rules = false``); sign-off now runs them on every run
   * - MnFil.a1 and MnFil.b: gap fill on Metal2 to Metal4 opened to 0.2 um and cut
       from cells 0.4 um apart, and squares of different sizes closer than 0.42 um at
       one tile edge on Metal1 and Metal5
     - ``670bc1e``: gap fill opened to 1.0 um from cells 0.5 um apart, pieces with a
       narrower part or within 0.5 um of another dropped, each tile's fill kept clear
       of the tiles before it
     - sign-off with the extra rules on the first layout of this release (run 2):
       207,854, 91,406 and 38,401 width markers and 116,627, 99,959 and 50,129 space
       markers on Metal2 to Metal4, 3 on Metal1 and 155 on Metal5

Runs
----

#. **First layout** (``make gds`` with the ring and GatPoly mends on release 1.2's
   build): the flow repeated release 1.2's figures up to global route (setup +0.331 ns,
   2 gcell edges over the adjusted capacity) and the ECO round added 1,596 cells
   (1,585 in release 1.2); final DEF MD5 ``9b7f2787``. The GDS took 14 min 18 s.
#. **make signoff SIGNOFF_RECORD=--record** on a clean checkout of ``cbf9bd9`` with that
   build folder copied in (the GDS was rebuilt, since its make rules changed). Sign-off
   ran the kit's extra rules for the first time::

       PASS  lock, design, size, structure, placement, bench, antenna, grid, equiv,
             crossings, macros, parasitics, coverage, electrical, slack, corners (by 347 s)
       PASS  clocks, constrained, sdc, exceptions                          (by 967 s)
       PASS  lvs          27 of 27 items passed, 4068 s
       PASS  routing      6 of 6 items passed, 4657 s
       PASS  gatesim      18 of 18 items passed, 6166 s
       PASS  mutants      2 of 2 items passed, 6392 s
               note: all: 83.3% by the design's own bench alone, which is what binds at a release
       PASS  rtl          7 of 7 items passed, 6608 s
       FAIL  drc          4 of 12 items passed, 7697 s
               fail rule/M1Fil.b: 3 of 'Min. Metal1:filler space = 0.42' at (618.70, 1646.30) ...
               fail rule/M2Fil.a1: 207854 of 'Min. Metal2:filler width = 1.00' ...
               fail rule/M2Fil.b: 116627 of 'Min. Metal2:filler space = 0.42' ...
               fail rule/M3Fil.a1: 91406, M3Fil.b: 99959, M4Fil.a1: 38401, M4Fil.b: 50129
               fail rule/M5Fil.b: 155 of 'Min. Metal5:filler space = 0.42' at (1999.10, 1646.30) ...
               note: not counted: 693 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
       PASS  power        4 of 4 items passed, 10267 s
       PASS  ir           2 of 2 items passed, 10424 s
       PASS  goals        2 of 2 items passed, 0 s
       N/A   record       20 figures were written to runs/signoff.csv, not compared
       SIGNOFF FAIL bowsprit (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

   Every check other than drc passed, with no GFil.j and no TM2.bR marker: the worst
   setup +0.314 ns (func and bist) and +0.325 ns (shift), the worst hold +0.090 ns
   (func and bist) and +0.012 ns (shift, ``scan_in`` at the fast corner), static drop
   0.523% (6.28 mV) at 53.61 mW, 53,557 logic cells, utilization 53.2%. make stopped
   on the failing verdict, before the own checks. ``runs/signoff.csv`` is this run's
   record.
#. **The kit's whole DRC** (``checks/kit_drc.py``, 8 parts) on the first layout's GDS:
   all 38 tables and the density deck ended; the extra-rules deck ran single-threaded
   for 95 minutes beside sign-off and was killed by the kernel for memory, which the
   check reported as "the deck's log ... has no line saying that the run completed".
   The tables' markers were only Pad.fR (693, the kit's bond pad against its I/O cells)
   and metal1_pin_Offgrid (9,728, inside the kit's SRAM macros); both are listed in
   ``checks/kit_drc_known.toml``.
#. **Second GDS** (``670bc1e``, ``make gds`` on the same DEF): 14 min 20 s; gap fill
   0.199, 0.162 and 0.108 mm2 on Metal2 to Metal4. The kit's extra rules on four
   windows (at the markers of run 2 and at the tile edge) reported nothing away from
   the windows' cut edges.
#. **Sign-off drc and lvs** on the second GDS (``signoff run --only drc,lvs`` in a clean
   checkout of ``670bc1e`` holding that build)::

       PASS  lvs          27 of 27 items passed, 3078 s
       PASS  drc          4 of 4 items passed, 5268 s
               note: not counted: 693 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
       SIGNOFF PARTIAL bowsprit (not signed off): 2 passed; not run: lock, design, ...

   The drc check ran 863 KLayout rules with density (591 without the extra rules in
   release 1.2), and the own TM2.bR rule; it took 88 minutes beside runs 6 and 7.

#. **The kit's whole DRC** on the second GDS (``checks/kit_drc.py --parts 3 --known
   checks/kit_drc_known.toml``, from 21:15): all 38 tables and the density deck ended,
   with markers of the two known misses only (Pad.fR 693, metal1_pin_Offgrid 9,728)
   and densities within the kit's bounds (Metal1 39.01%, GatPoly 17.01%, Activ
   39.36%). The extra-rules deck had not ended after 2 h 7 min (13 GB) when this record
   was written, so the check has no verdict on this GDS yet; sign-off's drc of run 5
   ran the same extra rules, in parts, and passed.

#. **Own checks** of ``make signoff`` on the final layout (``make -k -j3`` of every own
   check but ``check-kit-drc`` in the checkout of run 5, with run 2's sign-off folder
   for the parasitics): all passed (exit 0). Scan shift 0 of 209,352 macro-port edges
   enabled, four-state reset run, gating 97.3% of 11,952 flops, mutant proofs,
   floorplan, sample clock insertion 1.363 ns largest over 753 registers, census and its
   bad case, routed capture and shift reset with no failing endpoint (shift hold
   +0.012 ns fast) and their bad cases, SPI bounds bad case, views and read-back
   (SPI inputs +0.325 ns, ``spi_miso`` +0.940 ns at the slow corner), pinout and
   read-back bad cases, power (idle 6.7%, tracking 27.16%, highest BIST phase 79.56% of
   51.572 mW; scan shift 83.2%; 1,908 s), scan hold bad case, spare report (each kind
   within 178.6 um) and its bad case. ``doc/power.rst`` is generated from this power
   check.
#. **CI** (``.ci/run`` on a clean clone of ``670bc1e``, empty home folder, beside runs
   5 and 6): exit 0 in 16 min 31 s. The kit's DRC and the own TM2.bR rule failed on
   their bad GDS as they must; the mutant check passed with 25 of 30 by the design's
   bench alone and 18 of 20 in control logic. Again on ``24c7535``, the README of this
   release: exit 0 in 16 min 44 s.

Figures
-------

The final layout's files (SHA-256, first 16 digits): DEF ``38d2e748488ec014``, netlist
``469f4f2bf694a773``, GDS ``1d1ae819f6da8188`` (the GDS of ``670bc1e``; KLayout writes
the date into a GDS, so a rebuild of the same content gives another digest).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``3e0e1ae``)
     - Release 1.3
   * - worst setup, sign-off
     - +0.313 ns
     - +0.314 ns
   * - worst hold, sign-off
     - +0.014 ns (shift), +0.090 ns (func)
     - +0.012 ns (shift), +0.090 ns (func)
   * - cells added by the ECO round
     - 1,585
     - 1,596
   * - static drop
     - 0.522%
     - 0.523%
   * - GatPoly fill
     - 0.416 mm2
     - 0.410 mm2
   * - gap fill, Metal2 to Metal4
     - 0.235, 0.204, 0.114 mm2
     - 0.199, 0.162, 0.108 mm2
   * - global density, Metal2 (the kit's density deck)
     - not read
     - 42.46% (least of Metal1 to Metal5: Metal1 39.01%)
   * - the kit's extra rules
     - not run by sign-off
     - see run 5
