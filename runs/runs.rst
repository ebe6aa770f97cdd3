Runs
====

One row a run that decided something. WNS, TNS and hold are at the slow corner in func
unless the row says otherwise. Records of the runs are the other files of this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (mm2)
   * - first-synthesis (N = 24)
     - 88448f3
     - synthesis
     - -0.02 (estimate)
     - 
     - 
     - 
     - 
     - 1.03
   * - placed-timing, before (4 mA output pads)
     - 6454247
     - detailed placement
     - -2.996
     - -11.686
     - -0.611
     - 
     - 
     - 
   * - placed-timing
     - dca7d99
     - detailed placement
     - +0.571
     - 0
     - -0.559 (before the tree)
     - 
     - 
     - 
   * - full-signoff
     - 25b46e3
     - GDS, sealed and filled
     - +1.025
     - 0
     - +0.072 (fast)
     - 0
     - 0 (drc pass)
     - 2.77 (52%)
   * - full-signoff, timing of the rebuild
     - 379ceb7
     - GDS, sealed and filled
     - +0.778
     - 0
     - +0.072 (fast)
     - 0
     - 
     - 
   * - full-signoff-2 (frozen RTL)
     - 76acbc8
     - GDS, sealed and filled
     - +1.068
     - 0
     - +0.091 (fast)
     - 0
     - 0 (drc pass)
     - 1.37 (52.8%)
   * - full-signoff-3 (five-phase BIST)
     - a0a7fd3
     - GDS, sealed and filled
     - +1.464
     - 0
     - +0.094 (fast)
     - 0
     - 0 (drc pass)
     - 1.38 (52.8%)
   * - full-signoff-4 and release-1.0 (SIGNOFF PASS)
     - d9fb00a
     - GDS, sealed and filled
     - +1.243
     - 0
     - +0.086 (fast)
     - 0
     - 0 (drc pass)
     - 1.34 (52.1%)
   * - release-1.1 (functional ECO on release 1.0; SIGNOFF OPEN, mutants)
     - 6acfee2
     - GDS, sealed and filled
     - +1.225
     - 0
     - +0.090 (fast)
     - 0
     - 0 (drc pass)
     - 1.36 (52.4%)
   * - release-1.1 again (make signoff SIGNOFF PASS; release run SIGNOFF FAIL, mutants)
     - 6a3bf14
     - GDS, sealed and filled
     - +1.225
     - 0
     - +0.090 (fast)
     - 0
     - 0 (drc pass)
     - 1.36 (52.4%)
   * - release-1.1-levels (frozen design and ECO as two levels; make signoff SIGNOFF PASS at both)
     - 8455f32
     - GDS, sealed and filled, both levels
     - +1.243 (1.0), +1.225 (1.1)
     - 0
     - +0.086, +0.090 (fast)
     - 0
     - 0 (drc pass)
     - 1.34, 1.36
   * - release-1.1-clean (clean checkout on a new machine; make signoff SIGNOFF FAIL at both levels: netlist simulation time-out, and release 1.1's mutant 2 undecided)
     - 7663d87
     - GDS, sealed and filled, both levels, byte-identical to 8455f32's
     - slack check passed; figures not read (same layout as the row above)
     - 
     - 
     - 
     - 0 (drc pass)
     - not read (same layout)
   * - release-1.1-clean-2 (clean checkout, patience 15, pending row for release 1.1's mutant item; frozen design SIGNOFF PASS; release 1.1 SIGNOFF FAIL on the rtl check's second reading, which passes alone, mutants open)
     - 94e6b09 (build), 760446e (sign-off)
     - GDS, sealed and filled, both levels, byte-identical to 8455f32's
     - slack check passed; record check 22 of 22 within 2% (release 1.1)
     - 
     - 
     - 
     - 0 (drc pass)
     - not read (same layout)
   * - release-1.2, folded RTL before the mends (quick sign-off checks and 18 logic and layout checks passed)
     - 32949a3
     - GDS, sealed and filled
     - +1.177
     - 0
     - +0.094 (fast)
     - 3 gcell edges at global route
     - 0 (drc pass)
     - 1.35
   * - release-1.2, first layout of the mended RTL (sign-off slack FAIL, register file read path)
     - d2bff83
     - GDS, sealed and filled
     - -0.249
     - -0.249
     - +0.076 (fast)
     - 2 gcell edges at global route
     - not run
     - not read
   * - release-1.2 (make signoff SIGNOFF PASS, 29 passed; its own checks stopped at the SPI bounds bad case, mended in b4d17c8)
     - 3e0e1ae
     - GDS, sealed and filled
     - +0.313
     - 0
     - +0.090 (fast, func), +0.014 (fast, shift)
     - 2 gcell edges at global route
     - 0 (drc pass)
     - 1.40 (53.2%)
   * - release-1.2 again (make signoff SIGNOFF PASS, 30 passed with record; every own check passed)
     - 1d65f08
     - GDS, sealed and filled, same final DEF as 3e0e1ae's
     - +0.313
     - 0
     - +0.090 (fast, func), +0.014 (fast, shift)
     - 2 gcell edges at global route
     - 0 (drc pass)
     - 1.40 (53.2%)
   * - release-1.3, first layout (make signoff SIGNOFF FAIL: drc with the kit's extra rules, on the metal fill; 28 passed)
     - cbf9bd9
     - GDS, sealed and filled
     - +0.314
     - 0
     - +0.090 (fast, func), +0.012 (fast, shift)
     - 2 gcell edges at global route
     - 604,534 fill markers (MnFil.a1, MnFil.b)
     - 1.40 (53.2%)
   * - release-1.3, mended fill (sign-off drc and lvs on the new GDS of the same DEF; own checks passed)
     - 670bc1e
     - GDS, sealed and filled, same final DEF as cbf9bd9's
     - +0.314
     - 0
     - +0.090 (fast, func), +0.012 (fast, shift)
     - 2 gcell edges at global route
     - 0 (drc pass, 863 rules with the extra rules)
     - 1.40 (53.2%)
