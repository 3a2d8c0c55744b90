Run 028: the ECO's placement estimate against its routed extraction
===================================================================

Runs 024 and 025 left open why the output-status ECO's place stage read its
new paths up to 0.9 ns faster than the first timing after routing: the
worst new register, ``u_status.wait_count[12]``, had -0.074 ns of setup
slack at placement and -0.966 ns once routed and extracted. This run traced
it on the ECO layout of run 025 (the scratch checkout of runs 024 and 025,
commit ``78b93df``), with the probe scripts in
``scripts/probe/eco_estimate/``:

- ``timing.tcl`` times the new registers at slow three ways: the placed
  database with every net estimated, as the place stage does; the placed
  database with the start's extraction for every net that the edit did not
  touch and the estimate for the rest (one SPEF written by
  ``merge_spef.py``); and the routed database with the route stage's
  extraction;
- ``compare_nets.py`` sets each new net's estimated wire capacitance beside
  its routed one, and its routed length beside the pins' half-perimeter.

Setup slack at slow (ns), worst first after routing:

.. list-table::
   :header-rows: 1

   * - endpoint
     - estimated
     - start's extraction for untouched nets
     - routed
   * - ``u_status.wait_count[12]``
     - -0.074
     - -0.057
     - -0.966
   * - ``u_status.wait_count[13]``
     - -0.074
     - -0.057
     - -0.905
   * - ``u_status.wait_count[11]``
     - -0.025
     - -0.008
     - -0.839
   * - ``u_status.wait_count[9]``
     - +0.285
     - +0.302
     - -0.496

Cause
-----

- The untouched nets are not the cause. Timed with their extracted
  parasitics, the new registers gain only 0.017 to 0.050 ns over the full
  estimate. The estimate reads the whole clock tree about 0.38 ns late, but
  launch and capture move together.
- The new nets are. The 956 nets that the edit made or touched carry
  32.09 pF estimated and 44.29 pF routed. For the 275 of them over 50 fF,
  routed capacitance is a median 1.40 times the estimate, from two parts:

  - the routed wires are longer: 154.7 mm against an estimated 133.4 mm and
    a half-perimeter of 132.2 mm, a median 1.08 times the half-perimeter
    per net;
  - each micron carries more: a median 0.216 fF/um routed at slow, against
    the 0.173 fF/um of the placement wire model (``set_wire_rc -signal`` in
    ``flow/common/rc.tcl``). That model is not scaled by corner, so it lacks
    the factor 1.12 that extraction and the top's global-route model apply
    at slow; the remaining 12% was not split further (coupling to the
    start's wires and the layers that the router chose are both in it).

- After routing the worst path also changes its start: it runs from
  ``u_register_port.table_address[0]`` through the new decode of the
  register port and its long repeater nets (loads of 0.14 to 0.31 pF each
  routed) to
  the counters, where the estimate had put a path from the lane FIFOs
  first.

What follows
------------

No stage was changed. For a later ECO, the place stage could time with the
wire model scaled by corner and the new wires' extracted capacitance per
micron (about 0.19 fF/um at the nominal corner), or judge the new nets after
a global route. Release 1.1's ECO closes the gap in its repair rounds after
routing, which judge on extraction.
