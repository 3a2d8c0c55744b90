Run 016: route correlation of the top
=====================================

The top's global-route and routed databases of run 014 were loaded in
sessions of their own, and no stage was run through make. One session
estimated parasitics from the global routes as the global-route stage does,
and the other read the routed database with its extracted slow and fast
SPEF. Each wrote the worst setup path of every endpoint at the slow corner,
with its launch and capture times and the nets on it, and the length of
every net per layer. Both views share 9,396 endpoints.

Routed timing is worse than the estimate by up to 0.90 ns, more than the
0.56 ns of run 012. Over the 200 endpoints that are worst after routing, the
slack falls by 0.49 ns on average. The loss is on the data path. The clock
tree reads about 0.25 ns earlier after routing at both ends of a path, which
nearly cancels. The worst paths run from the output stage's skid flag to the
skid data, through 4.0 mm of wire on 21 nets (-0.90 ns), and from
``sc_ready`` into the output stage (-0.68 ns).

.. list-table:: Routed minus estimated slack, 200 worst endpoints after routing (ns)
   :header-rows: 1

   * - paths
     - endpoints
     - mean
     - worst
     - 5th percentile
   * - all
     - 200
     - -0.492
     - -0.899
     - -0.870
   * - port paths
     - 40
     - -0.555
     - -0.682
     - -0.673
   * - register to register, over 1 mm of wire
     - 159
     - -0.475
     - -0.899
     - -0.874
   * - partition or memory paths
     - 1
     - -0.745
     - -0.745
     - -0.745

Every one of these paths carries more than 1 mm of wire, since the
400 um limit on wire length splits the long nets into buffered pieces.

The routes themselves agree. Detailed routing follows the guides closely.
It keeps the layers and the detours of global routing and runs 3% shorter,
so layer assignment and guides are not the cause.

.. list-table:: The 50 longest signal nets of run 014
   :header-rows: 1

   * - figure
     - global route
     - detailed route
   * - length (mm)
     - 59.2
     - 57.5
   * - length over half-perimeter
     - 1.13
     - 1.10
   * - share on Metal4, Metal5 and TopMetal1
     - 72%
     - 72%
   * - vias
     - 522
     - 605
   * - capacitance per micron, slow (fF/um)
     - 0.133
     - 0.196
   * - resistance per micron, vias included (ohm/um)
     - 1.04
     - 0.64

The difference is in the wire model. Its per-layer values are the generic fit
that the kit ships for its reference flow, and they disagree with the kit's
own extraction rules. A least-squares fit of the extracted parasitics of the
3,347 routed signal nets of 150 um and more against their length per layer
gives the values below. Capacitance is quoted at nominal, the slow SPEF
divided by its 1.12 scale.

.. list-table:: Per-layer values, resistance in ohm/um, capacitance in fF/um
   :header-rows: 1

   * - layer
     - model R
     - extraction R
     - LEF R
     - model C
     - extraction C
     - LEF C, isolated
   * - Metal2
     - 2.535
     - 0.437
     - 0.515
     - 0.169
     - 0.168
     - 0.093
   * - Metal3
     - 1.543
     - 0.442
     - 0.515
     - 0.183
     - 0.181
     - 0.092
   * - Metal4
     - 0.631
     - 0.430
     - 0.515
     - 0.166
     - 0.151
     - 0.092
   * - Metal5
     - 0.684
     - 0.439
     - 0.515
     - 0.086
     - 0.195
     - 0.089
   * - via, per cut
     - 2.0
     - 20.0
     - 20.0
     -
     -
     -

Metal5 carries 43% of the wire on the top's nets over 400 um, because the die
is wide and the long nets run east to west, and the model gives it less than
half of its extracted capacitance. The rules give Metal5 the same coupling and fringe
tables as Metal2 to Metal4. The model also reads every layer at nominal
capacitance where the slow SPEF is scaled by 1.12. Its Metal2 and Metal3
resistance is 3.5 to 5.8 times too high, which hides part of the error on
mid-layer nets and slows the clock tree in the estimate. The per-stage delay
of a net driven into its loads shows the effect:

::

  stage delay, estimate minus routed (ns), the flow's model:
     250-400  um  1864 nets  error mean -0.0493  spread 0.0627
     400-800  um   449 nets  error mean -0.0687  spread 0.0689
     800-5000 um   127 nets  error mean -0.0736  spread 0.0713
  stage delay, estimate minus routed (ns), values fitted to extraction:
     250-400  um  1864 nets  error mean +0.0038  spread 0.0344
     400-800  um   449 nets  error mean +0.0011  spread 0.0344
     800-5000 um   127 nets  error mean -0.0102  spread 0.0475

The top's wire model was changed to the extracted values, with capacitance
scaled per corner as the extraction scales it and the LEF's via resistance.
TopMetal1 takes the rules' resistance and the LEF's capacitance, which is
what the estimate read before, since the layer carries too little wire for a
fit. On run 014's own global routes the estimate then reads -0.375 ns where
routing gave -0.254 ns, and the worst loss on the 200 worst endpoints falls
from 0.90 to 0.14 ns. The new model errs on the slow side on average (+0.10
ns), because global routing makes nets under 150 um 1.4 to 1.7 times longer
than routing does.

The global-route stage was then run again in a session of its own from run
014's clock tree, with the new model and a setup margin of 0.15 ns in place of
0.4 ns. Its detailed route ran as the route stage does, on 4 threads instead
of 8, and was extracted with the kit's rules. A session that ran the stage
with the old model and margin gave run 014's figures exactly
(``route_global_repaired: slow setup WNS 0.351 ns``, 14,608 instances).

::

  route_global_repaired: slow setup WNS 0.148 ns TNS 0.000 ns, hold WNS 0.165 ns TNS 0.000 ns
  route_global_repaired: fast setup WNS 2.698 ns TNS 0.000 ns, hold WNS 0.019 ns TNS 0.000 ns
  trial: detailed route took 15 min
  trial: 0 antenna nets left after 1 repair rounds
  trial: 0 DRC markers
  route: slow setup WNS 0.036 ns TNS 0.000 ns, hold WNS 0.052 ns TNS 0.000 ns
  route: fast setup WNS 2.639 ns TNS 0.000 ns, hold WNS -0.016 ns TNS -0.063 ns

.. list-table::
   :header-rows: 1

   * - figure
     - run 014
     - trial
   * - setup margin at global route (ns)
     - 0.4
     - 0.15
   * - repair at global route
     - 49 resized, 27 pin swaps, 24 hold buffers
     - 65 resized, 3 removed, 30 pin swaps, 53 hold buffers
   * - estimated setup, slow, after repair (ns)
     - +0.351
     - +0.148
   * - routed setup, slow, before the ECO (ns)
     - -0.254, TNS -2.832
     - +0.036, TNS 0
   * - routed hold, fast, before the ECO (ns)
     - -0.041, TNS -0.472
     - -0.016, TNS -0.063
   * - routed minus estimated slack, 200 worst after routing (ns)
     - mean -0.492, worst -0.899
     - mean +0.174, worst -0.155
   * - ``sc_ready`` paths, routed minus estimated (ns)
     - worst -0.682
     - worst -0.027
   * - instances, cell area after routing
     - 14,639, 322,016 um2
     - 14,675, 322,375 um2

The repair at global route brings each endpoint to the margin by the
estimate, so the margin must cover the largest loss from estimate to route.
With the new model that loss was 0.139 ns on run 014's routes and 0.155 ns on
the trial's. The 0.155 ns fell on ``scan_out[6]``, a port path that the
estimate read at +0.19 ns, so it ended at +0.036 ns. The 5th percentile of
the loss was 0.108 and 0.044 ns. A margin of 0.15 ns covers every endpoint
seen, and a margin of 0.11 ns would leave a few ``sc_ready`` endpoints up to
0.03 ns short for the ECO stage's skew step. The old model would have needed
0.90 ns, which sizing alone cannot reach.

Most of what remains is the clock. The estimate reads the tree 0.35 ns late.
Of that, 0.29 ns lies at the clock port and the root buffer, because the
1 mm clock net across the channel runs alone and extracts at 0.085 fF/um at
the slow corner, half of what the model gives it. This cancels between
register paths and matters only where one end is a port or the other clock.

The partition keeps the old model. On the partition's own routes of run 014
the old model reads its 200 worst endpoints 0.06 ns slower than routing on
average (worst loss 0.21 ns). The top's values read them 0.24 ns slower
(worst loss 0.06 ns), because the partition's paths run through many short
nets and its Metal5 extracts at 0.13 fF/um. A fit of the partition's own
(Metal2 to Metal5 at 0.152, 0.177, 0.163 and 0.130 fF/um) reads them 0.13 ns
slower with a worst loss of 0.11 ns. None of these was tried through the
partition's routing.

Not checked: the ECO, finish, views and sign-off stages did not run on the
trial. The placement estimate (``set_wire_rc``) is unchanged. On run 014's
routed netlist it reads the 200 worst endpoints 0.69 ns faster than routing
on average, and a signal wire of 0.48 ohm/um and 0.204 fF/um at nominal, scaled
per corner like the layers, brought that to 0.00 ns with a worst of 0.50 ns.
That change would move placement and the clock tree's repair and was not
tried. The trial's detailed route used 4 threads where the stage uses 8. The
hold margin and the fit itself come from this one layout.
