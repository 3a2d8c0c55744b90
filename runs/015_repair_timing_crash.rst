Run 015: repair_timing on the routed top
========================================

The top's ECO stage (``flow/common/eco.tcl``) works on ``build/top/route.odb``
and never resizes a cell. It was written that way because OpenROAD's
``repair_timing`` crashed on the routed database, and because the incremental
global route around it stopped on RSZ-0074. Both failures were reproduced
with the installed OpenROAD, which reports version 26Q2, on the routed top of
run 014 in a clone at commit ``f59b73c``, RSZ-0074 only under the conditions
given below. Each case loads the database as the ECO stage does, with
``load_stage`` (both corners' libraries and ``flow/sdc/mltc_top.sdc``) and
the route stage's two SPEF files, and then runs one repair command. The
scripts were kept in a scratch folder outside the clone (``repro/`` below),
and every run had a 30 min limit.

::

  $ export LEVEL=top BUILD_DIR=build/top CELLS_TCL=build/tech/cells.tcl \
      SDC_FILE=flow/sdc/mltc_top.sdc BLOCK_VIEW_DIR=build/beam/views
  $ md5sum build/top/route.odb
  c7f0fe42354b3f36e2994b90258f436a  build/top/route.odb
  $ timeout 30m openroad -no_splash -exit -threads 4 repro/crash.tcl
  $ timeout 30m openroad -no_splash -exit -threads 4 repro/incremental.tcl

The crash needs no more than a setup repair of one pass:

::

  source flow/common/setup.tcl
  source $flow_dir/common/procs.tcl
  source $flow_dir/common/backend.tcl
  source $flow_dir/top/backend.tcl
  load_stage $build_dir/route.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route_$corner.spef
  }
  repair_timing -setup -max_passes 1
  puts "crash: repair_timing returned"

The repair finds the 50 endpoints that the ECO stage's ``eco_before`` figures
list (WNS -0.254 ns at the slow corner). Its first upsize, on the path to
``u_output_stage.skid_data[66]_reg/D``, ends the session with signal 11 and
exit status 139:

::

         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.254 |      -24.9 |       -2.8 |     50 | u_output_stage.skid_data\[66\]_reg/D
  Signal 11 received
  Stack trace:
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
   5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
   6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

It crashed the same way in four runs, with and without the ECO stage's
routing layers and layer adjustments. A hold repair on the same load returned
with 69 buffers inserted. The setup repair also went through when
``global_route -start_incremental`` ran first, and upsized three cells. That
points at the router's database callback firing while the router holds no
routes in the session, but the tool's source was not read to confirm it.

The incremental mode did not fail while the SPEF files gave the parasitics.
One pass, the flow's 0.4 ns margin at 90% utilization, two rounds in a row
and the sequence that the ECO stage ran before commit ``585866d``
(``repair_design``, setup repair with ``-skip_buffering``, hold repair,
legalization and 249 nets unrouted) all
ended with the routes rebuilt. RSZ-0074 appears once the parasitics come
from the global routes, which the router restores from the guides stored
with the routed database:

::

  source flow/common/setup.tcl
  source $flow_dir/common/procs.tcl
  source $flow_dir/common/backend.tcl
  source $flow_dir/top/backend.tcl
  load_stage $build_dir/route.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route_$corner.spef
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design
  global_route -end_incremental
  puts "incremental: routes rebuilt"

``estimate_parasitics`` warns 250 times (EST-0026) of missing routes to pins
on 125 nets, and ``repair_design`` stops on the first net it rebuilds, which
is not among them:

::

  [WARNING EST-0026] Missing route to pin max_length2050/X in net net2046.
  [WARNING EST-0026] Missing route to pin hold4204/X in net net4200.
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_lane\[3\].u_fifo._93_/X' and net '_2445_' at grid (2581200, 1105200): found route to 1 pins, expected 2
  Error: incremental.tcl, 11 RSZ-0074

``repair_timing`` did not reach this error. On global-route parasitics the
top reads +0.876 ns of setup slack, so a setup repair at the flow's 0.4 ns
margin found nothing to do. At a 1.0 ns margin it upsized four cells and
warned RSZ-0075 (``makeBufferedNet failed for driver u_beam3/scan_out[0]``)
without stopping. A hold repair there returned, and ``-end_incremental`` then
stopped on GRT-0116 (congestion).

.. list-table::
   :header-rows: 1

   * - parasitics
     - command
     - result
     - time (s)
   * - SPEF
     - ``repair_timing -setup -max_passes 1``
     - signal 11 at the first upsize
     - 15 to 20 (4 runs)
   * - SPEF
     - ``repair_timing -hold -hold_margin 0.03 -max_passes 1``
     - 69 buffers, returned
     - 24
   * - SPEF, incremental
     - ``repair_timing -setup -max_passes 1``
     - 3 cells upsized, routes rebuilt
     - 23
   * - SPEF, incremental
     - ECO sequence before ``585866d``
     - routes rebuilt
     - 34
   * - global routes, incremental
     - ``repair_design``
     - RSZ-0074 on the first net
     - 17 to 25 (4 runs)
   * - global routes, incremental
     - ``repair_timing -setup -setup_margin 0.4 -max_passes 1``
     - no violations found
     - 24
   * - global routes, incremental
     - ``repair_timing -hold -hold_margin 0.03 -max_passes 1``
     - GRT-0116 at ``-end_incremental``
     - 90

The ECO stage therefore sizes no cell and adds buffers with
``insert_buffer``, which placed 184 cells on the top in run 014 without a
fault. It buffers outputs over 90% of their load limit at the pin, puts up to
three ``sg13g2_buf_1`` in front of each endpoint short of hold, and at the top
clocks late registers one ``sg13g2_buf_4`` later. New cells are then
legalized with every other cell locked, and the touched nets are routed again
after a global route from scratch.

Both failures are limits of the installed tool and no sign-off item, since
the sign-off run judges the layout that the ECO stage writes. The partition's
routed database, where the RSZ-0074 note in the ECO script first came from,
was not tried. The slack that ``repair_timing`` reported inside the
incremental mode (+0.085 ns after three upsizes) was not checked by
extraction. The crash could not be tried on placement estimates, because
the top has no setup violation on them, and no report went to the tool's
maintainers.
