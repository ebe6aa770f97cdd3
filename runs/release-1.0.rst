Release 1.0
===========

Release 1.0 is the layout of the fourth full sign-off, handed off with its views. Two
runs decide it, both on one build from an empty ``build/`` folder in a clean checkout:

* ``make signoff SIGNOFF_RECORD=--record`` on commit ``d9fb00a``, which rebuilt the
  layout, ran the whole sign-off and then the project's own checks on the final netlist
  (``runs/full-signoff-4.rst``).
* ``signoff run signoff/bowsprit.toml --release -j 8 --out build/signoff/release`` on
  commit ``9983128``, which adds only the renewed ``runs/signoff.csv`` of the first run,
  on the same build.

Both end SIGNOFF PASS. The first passed 29 checks, with record not compared because it
wrote the record. The release run passed 30, record among them (22 of 22 figures
within 2% of the committed ``runs/signoff.csv``), with frozen, rebuilt, levels and
faults having nothing to judge. It took 136 minutes at ``-j 8``. Lines from its
report::

    PASS  drc          3 of 3 items passed, 2082 s
    PASS  lvs          27 of 27 items passed, 3264 s
    PASS  routing      6 of 6 items passed, 4010 s
    PASS  gatesim      18 of 18 items passed, 5960 s
    PASS  mutants      2 of 2 items passed, 6181 s
    PASS  rtl          7 of 7 items passed, 6383 s
    PASS  ir           2 of 2 items passed, 8154 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bowsprit: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release run on the layout's earlier build at ``98ac2bd``, before the record was
renewed, passed every other check and failed record only, on the figures that the
packed arrays and the counted memory power had moved (cell area, power and setup
slack against the third run's record). That is why the record was committed before
this release run.

Release 1.0 is named by two commits, as the repository keeps no tags. Its layout and
design are those of ``d9fb00a``. Its documents are those of ``afe24cf``, the commit that
adds this record, the record of the fourth full run and the README's figures. The power
document and the integration notes with the release build's figures were committed just
before it (``97046ab``, ``45db427``). Between ``9983128`` and ``afe24cf`` no file
changes that the build, sign-off or the own checks read
(``git diff --stat 9983128 afe24cf`` lists the Makefile, whose one change only sets
``CHECKS`` earlier, and files in ``doc/``, ``runs/`` and the README).

The project's own checks
------------------------

Every own check passed on the final netlist of the ``make signoff`` run: scan shift,
four-state reset, clock gating, floorplan, ``sample_clk`` insertion (1.676 ns largest),
the exception census and its bad case, routed scan capture at both corners, ``rst_n``
timed in shift, the views with the pinout and its bad case, the read-back and its bad
case, and power (full load 49.71 mW, idle 6.6%, tracking alone 26.33%, highest march
phase 79.69%). ``runs/full-signoff-4.rst`` gives the figures.

The read-back loaded the abstract LEF and the three Liberty views in a fresh session of
the router and found the 36 signal ports of the pinout, with their directions, in each.
The view netlist, with the kit's slow and fast libraries, the slow and fast SPEF views
and each mode's SDC view, gave:

.. list-table::
   :header-rows: 1

   * - Mode
     - Read-back setup (slow)
     - Sign-off setup (slow)
     - Read-back hold (fast)
     - Sign-off hold (fast)
   * - func, bist
     - +1.239 ns
     - +1.243 ns
     - +0.086 ns
     - +0.086 ns
   * - shift
     - +2.704 ns
     - +2.712 ns
     - +0.086 ns
     - +0.086 ns

The views agree with sign-off within 10 ps in every mode. The strict antenna deck
(closing notes of the sign-off command, section ihp-sg13g2) found 0 items in the final
GDS.

Hand-off views
--------------

``make views`` wrote these files into ``build/flow/views`` with the SHA-256 list
``bowsprit.sha256``::

    b6f02929d51b883896a9d68e614157242834a27c2c6a8ccc96faafe354f19f76  bowsprit.gds
    ba2a8ae910ced610ba48d1268aa811f804f744912da09453c976d519f0acf5da  bowsprit.v
    31cd92814c44e1343e2d75bc0fc67d6525a59111353d104c796110548776a304  bowsprit.lef
    8a703ef0b358075290561c58c34ced1ca9b03dcdafba08bd8118908ede77b332  pinout.rst
    c5c515e3ab5333b69f1c7dca4a8b3e473f2ee0645c0df34e563f7c52cfaff54d  bowsprit_slow.lib
    6c2854963eabac5835362dcaf6cc163b1fa150cc267a9c4e506e2019b809881e  bowsprit_slow.spef
    a0cba3ae0dbec5c1adff9f6706970457b5f208b430ba9e832696d2895b8622eb  bowsprit_typ.lib
    b38715a260121fbdbcf640f91b933f614eb93ca5fee040a224eba7baf03cf097  bowsprit_typ.spef
    9c5b4750f2351fd141681fbe97d99a2b2e3fec801ad1f18a4f31b9a24b1d7b84  bowsprit_fast.lib
    ec01b047facf9d7bfc0076d6dd6efc428eb40aaa4ceb6e237e08dd152341b783  bowsprit_fast.spef
    2b9fb7c213f378e157e165b12f2a994fe8166eca2a6901ad51aa2eb28fc2b096  bowsprit_func.sdc
    c32052e50999bc170d4129e91f4548a460024b2b4a09456eac56825efe5f29be  bowsprit_bist.sdc
    fe87dfaeb55849517f69d442bb2b5160c667c4e8fc1c6bb36de487ab0acc622e  bowsprit_shift.sdc

Not run or not judged
---------------------

* The kit's extra DRC rules (``decks.extra_rules`` is false at this size).
* Scan test patterns, which have not been generated.
* The IR drop at the scan shift's power (2.2% above full load) and on IOVDD and IOVSS.
* A proof for the seven mutant survivors, which are explained by reasoning in
  ``runs/full-signoff-4.rst``.
* Power rests on the SRAM macros' Liberty views, and its figures are estimates.
