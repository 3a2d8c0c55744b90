Run 033: clock gating in the RTL, checked against an ungated copy
=================================================================

Release 2.0 starts from sources that contain ``OUTPUT_STATUS``. The fixed
top bench and its cases equal the release 1.1 patch series applied to the
sources, and ``make cases`` reproduces them exactly, so ``signoff lock``
passes. The clock gates were then added at both levels, as the clock-gating
section of the specification lists them, and ``make test-gating`` was
written beside them. Commits ``b11a3ee`` to ``ea0bb9d``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells before
     - cells after
     - clock gates
     - registers behind a gate
   * - ``mltc_beam``
     - 18,530
     - 18,558
     - 71 to 72
     - all 3,285
   * - ``mltc_top``
     - 8,371
     - 6,933
     - 2 to 57
     - 2,781 of 2,816 (98.8%)

The top lost 1,438 cells because registers that loaded under a condition
now hold behind a gate of their own, so synthesis drops their hold
multiplexers. The 35 top registers on the always-on branches are the reset
synchronizers, the register port's and APB slave's handshake, the join's
resynchronization state and the gate control registers (``data_enable``,
``table_enable``, ``in_flight``).

Function
--------

``signoff run --only lock,design,bench,coverage,mutants`` on the merged
sources (CI of commit ``ea0bb9d``):

::

  mltc_beam  bench 12 of 12, lines 261 of 261, branches 71 of 71, mutants 27 of 30 (90%), control 20 of 20
  mltc_top   bench 13 of 13, lines 681 of 681, branches 229 of 229, mutants 25 of 30 (83.3%), control 18 of 20

The top misses the 85% bar by one mutant. Two of its five survivors hold a
clock gate open (``u_beam3.u_gate_core``'s ``in_valid || wt_valid`` stuck
at 1, and ``table_take`` stuck at 1 in the weight table's enable), which
changes power and no output. The command's equivalence proof does not
finish on the top, so it counts them. They stand in ``tb/pending`` as a
row whose reason starts with ``tool:``, and ``make test-gating`` stands in
for the proof. The partition's new survivors are of the same kind
(``wt_valid`` stuck at 0, ``!in_ready`` stuck at 1).

Gated against ungated
---------------------

``make test-gating`` runs every run of both fixed benches and eight
directed cases with the gated design and an ungated copy side by side, and
compares every output in every ``clk`` and ``pclk`` cycle. It took 43 s of
simulation and about 2 minutes with the builds on 4 threads:

::

  gating: PASS beam bursts (0.1 s): mltc_beam: 30507 clk cycles, no difference
  gating: PASS top interval (1.4 s): mltc_top: 56329 clk and 19594 pclk cycles, no difference
  gating: PASS negative in_flight (0.1 s): fails as expected: GATING FAIL clk cycle 3111 (27048.908 ns): sc_tag gated 00, ungated 30
  gating: 38 passed, 0 failed, 43 s in all

What it found while the RTL was written:

- On the merged top every run differed at ``apb_prdata`` in the first
  read. The top's gates inside its units (13 instance names, one per
  generate loop) are load enables, whose registers hold by the gate alone,
  so opening them changes the register between reads. They stay as designed
  in the copy, with the 6 older load-enable names of the partition and the
  merger (``tests/gating/load_enable_gates.txt``),
  and every other gate, ``u_gate_core`` and the top's root and framer gates
  among them, passes the clock in the copy.
- The fixed benches miss four enable faults that the directed cases catch:
  ``u_gate_core`` without its back-line term or without ``out_valid``
  (caught only with the compound half in short bursts), the datapath
  enable without ``in_flight`` (caught only with bursts at the lanes), and
  the datapath enable without ``sc_valid`` (caught only with bursts and
  random output stalls). Each is a negative case now. Eleven negative
  cases fail as they must.

Not checked here: the gates' timing, which the layouts judge, and the
power, which the interval runs measure.
