Run 018: partition tie cells split at placement
===============================================

The partition's registers without a reset share the tie-high cell that
synthesis leaves for each constant, and until run 014 the flow split those
nets only at the clock tree stage, after placement repair had buffered
them. This run moved the split into the placement stage, ahead of repair,
at both levels, and rebuilt the partition from placement to its views in a
clone at ``f59b73c`` with the changes of run 017 applied. Placement added
522 tie cells:

::

  ties: 522 tie cells added
  place: WNS 0.055 ns, TNS 0.000 ns

Placed timing matched run 014's, but the partition then lost setup at every
later stage, and repair at global routing and the ECO stage did not win it
back:

.. list-table::
   :header-rows: 1

   * - stage, slow setup (ns)
     - run 014
     - run 018
   * - placement, ideal clocks
     - +0.055
     - +0.055
   * - clock tree, after repair
     - +0.026
     - -0.010
   * - global route, after repair
     - -0.210
     - -0.367
   * - detailed route, extracted
     - +0.047
     - -0.291
   * - ECO stage
     - +0.048
     - -0.289

The worst paths run from ``in_tag[5]`` through a hold buffer that the clock
tree stage put on the input, and a ``sg13g2_nor2b_2`` that drives 0.227 pF
with a slew of 1.46 ns, into the tag registers:

::

  0.365    7.963 v hold1980/X (sg13g2_buf_1)
  0.490    8.453 ^ _14480_/Y (sg13g2_nor2_1)
  1.156    9.811 ^ _14507_/Y (sg13g2_nor2b_2)
  0.382   10.193 v _29371_/Y (sg13g2_o21ai_1)
          -0.289   slack (VIOLATED)

Why the split moved these paths was not traced. The partition therefore
splits its tie nets at the clock tree stage again, as in run 014, and only
the top splits them at placement (``tie_split_stage`` in each level's
settings). The top's half of the change ran in run 017. The top of this
run, built on this partition, was stopped during its detailed route and is
not reported.
