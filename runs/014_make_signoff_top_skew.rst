Run 014: make signoff with the top's skew ECO
=============================================

``make -j2 signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` was run again in the
clone of run 013, brought to commit ``2610e02``. That commit changed the ECO
script and the top's back-end settings, so the partition's ECO stage ran
again and wrote the same database as before, and its later stages stood by
their stamps. The top's tree, routes and ECO were built afresh, and both
levels were signed off again. The run took 1 h 6 min.

::

  SIGNOFF PASS mltc_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mltc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's tree and routes came out as in run 013. The skew step of its ECO
stage clocked 50 registers later, and setup now meets at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - this run
   * - top verdict
     - OPEN
     - PASS
   * - setup, slow, func (ns)
     - -0.089 on 4 endpoints
     - +0.032
   * - hold, fast (ns)
     - +0.008
     - +0.008
   * - placed cells
     - 14,766
     - 14,816
   * - DRC, LVS
     - clean
     - clean

Every own check passed except flat timing: the approved-list check on both
levels' netlists, databases and GDS, the hold-buffer check (0.61% and 2.01%),
port skew at all three corners of both levels (worst 0.325 ns, limit
0.5 ns), the scan shift simulation of all 24 chains, the reset X-check, the
floorplan checks and the 18 negative tests. Flat timing read:

::

  group                endpoints   WNS (ns)   TNS (ns)  violating
  inside                   27176      0.145      0.000          0     (slow, setup)
  top_to_partition          1028      1.091      0.000          0
  partition_to_top           151      0.585      0.000          0
  top_only                  6187     -0.188     -2.746         35
  inside                   27176      0.031      0.000          0     (fast, hold)
  top_to_partition          1028      0.098      0.000          0
  partition_to_top           151      0.407      0.000          0
  top_only                  6176     -0.007     -0.014          3

The sign-off command times the top with the partitions as their views and
counts the port budgets from the mean over the top's own registers, and it
passes. Flat timing counts the budgets from the mean over both levels'
registers, 0.15 ns later, which costs the ``sc_ready`` port paths that much,
and it reads the reset from the top's synchronizer into the partitions'
registers as netlist paths. Its misses on the top's own paths stand in
``signoff/pending``; how far each cause accounts for them was not traced.
