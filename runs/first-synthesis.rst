First synthesis and the phase count
===================================

The whole chip was synthesized at the slow corner (1.08 V, 125 C, 8.695 ns) at each of
the four accepted phase counts, from the RTL of commit ``88448f3``, with the project's
synthesis settings (registers kept, clock gating on the kit's scan clock gate, three
threads). ``make synth`` writes the unit table into ``build/flow/synth/units.rpt``.

Cells by unit
-------------

Cells include inferred clock gates, buffers and inverters. The plan's figures are those
of the architecture's size table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - N = 24
     - N = 26
     - N = 29
     - N = 32
   * - ``correlator_array``
     - 10,000
     - 11,471
     - 12,415
     - 13,812
     - 15,232
   * - ``carrier_rotator``, ``snapshot_store``, ``code_store``, ``partial_store``
     - 2,000
     - 3,356
     - 3,385
     - 3,378
     - 3,361
   * - ``fft16``, ``power_accum``, ``peak_sort``
     - 7,000
     - 12,226
     - 12,253
     - 12,285
     - 12,241
   * - ``track_channel`` x4, ``track_loop``, ``track_seed``
     - 6,500
     - 15,985
     - 16,048
     - 15,972
     - 15,965
   * - ``frontend``, ``sample_fifo``
     - 1,500
     - 3,592
     - 3,584
     - 3,577
     - 3,621
   * - ``spi_slave``, ``regfile``, ``search_ctrl``
     - 3,000
     - 6,813
     - 6,833
     - 6,886
     - 6,793
   * - ``jtag_tap``, ``mbist``
     - 2,000
     - 1,235
     - 1,254
     - 1,263
     - 1,234
   * - wrappers, gates, reset synchronizers, pads, glue
     - 
     - 1,788
     - 1,782
     - 1,813
     - 1,772
   * - Total
     - 32,000
     - 56,466
     - 57,554
     - 58,986
     - 60,219
   * - Logic cells (no buffers, ties, pads or macros)
     - 32,000
     - 53,548
     - 54,517
     - 55,860
     - 57,119

Synthesis reported the clock missed by 0.02 ns by its own layout estimate at every
count::

    [FLOW-040] 56466 cells, 11951 of them registers, area 3219766.0; the clock of 8.69 ns is missed by 0.02 ns

Decision
--------

Every count lies far above the planned 32,000 logic cells, so the rule of the plan
(nearest to 32,000) picks ``NUM_PHASES = 24``. A dwell then takes 22 passes, 37.5% more
search time than at 32, and the throughput goal of 91,000 cycles a dwell at L = 1,024
was set for exactly this count.

The overrun is spread over the units and does not come from the phase count. The main
causes, from the unit synthesis runs:

* Tracking holds about 4,150 registers: each channel carries about 540 bits of state
  (two NCOs, six accumulators and their dump copy, a three-word replica window) and the
  published dump registers are 948 bits. The plan counted about a third of that.
* ``fft16`` alone is 6,000 cells. Its datapath is sized for any 16-bit partial, while
  the rotated samples bound a partial to 10,240; sizing it by that bound would save
  about 1,000 cells without changing a result.
* The correlator array costs about 400 cells a phase, 115 for each 16-bit accumulator
  with its select and 80 for the shadow chain stage.
* ``regfile``'s read mux has about 2,260 input bits.

Not run here: layout growth, which the floorplan allows for with a factor of 1.25, and
any gate-level check of these netlists.
