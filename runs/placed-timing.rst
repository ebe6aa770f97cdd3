Placed timing in every mode
===========================

The detailed-placement database of commit ``dca7d99`` (``NUM_PHASES = 24``, scan flops
swapped and stitched, clock gates in place) was timed at the slow corner with
placement parasitics, ideal clocks, 5% derates early and late on cells and nets and
the locked uncertainties, one session a mode (``make timing``).

Before and after
----------------

The first run, on the layout before commit ``a90ac04``, missed setup on five output
ports. Its paths were three cells long: ``irq`` and ``scan_out[3:0]`` used 4 mA pads,
which take 9.95 ns into the 10 pF board load with a 14.2 ns edge. The architecture
gives 16 mA pads for 10 pF outputs, and commit ``a90ac04`` uses them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS before
     - Setup TNS before
     - Setup WNS after
     - Setup TNS after
     - Hold WNS after
   * - func
     - -2.996
     - -11.686
     - +0.571
     - 0
     - -0.559
   * - bist
     - -2.996
     - -11.686
     - +0.571
     - 0
     - -0.559
   * - shift
     - -0.878
     - -0.878
     - +0.654
     - 0
     - -0.559

All figures are in ns. Hold is repaired after the clock tree: every hold miss here is
the snapshot packing register into the snapshot macros' data pins, which the tree
serves by clocking the macros early.

Worst paths after the change (func)::

    0.571 clk max u_acc0           u_acc0          1  0  u_core.u_acc0.u_macro/A_DOUT[2] -> u_core.u_acc0.dout[2]/D
    0.654 clk max top              u_correlator_array 37 2  rst_n -> u_core.u_correlator_array.shadow_i[21][7]/RESET_B
    0.802 clk max u_snapshot_store u_search_ctrl  55 52  u_core.u_snapshot_store.capture_count[0]/Q -> u_core.u_search_ctrl.capture_target[31]/D

The SRAM read path is the one the plan's budget names: only the wire and the wrapper's
flop follow ``A_DOUT``. The deepest logic path (52 levels) is the capture count into
the timed-capture target and meets by 0.80 ns.

Not checked here: timing after the clock tree and routing, which the routed sign-off
runs cover.
