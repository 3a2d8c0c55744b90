# Probe of run 028: timing of the output-status ECO's new registers at placement and after routing
# Run from the project's root with the environment of the ECO's place stage (LEVEL, BUILD_DIR, CELLS_TCL, SDC_FILE,
# BLOCK_VIEW_DIR, DESIGN_TOP) and PROBE_MODE, PROBE_OUT:
#   estimate  the ECO's placed database with every net estimated, as the place stage times it; also writes the
#             estimate as PROBE_OUT/estimate_slow.spef and _fast.spef
#   merged    the placed database with PROBE_OUT/merged_slow.spef (merge_spef.py)
#   routed    the routed database with the route stage's extraction
source flow/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl
set out $::env(PROBE_OUT)
set mode $::env(PROBE_MODE)

# worst setup slack at slow into each new register, with its start, and the full path into wait_count[12]
proc summary {label} {
  global out
  set handle [open $out/slack_$label.txt w]
  foreach pin [get_pins {u_status.*count*_reg/D u_status.stall_sticky*_reg/D}] {
    set path [find_timing_paths -to $pin -path_delay max -corner slow]
    if {$path eq ""} continue
    puts $handle [format "%-40s %8.3f %s" [get_full_name $pin] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  close $handle
  report_checks -path_delay max -corner slow -to [get_pins u_status.wait_count\[12\]_reg/D] \
    -format full_clock_expanded -fields {cap slew} -digits 3 > $out/path_$label.rpt
}

switch $mode {
  estimate {
    load_stage $build_dir/place.odb
    estimate_parasitics -placement -spef_file $out/estimate.spef
    summary estimate
  }
  merged {
    load_stage $build_dir/place.odb
    read_spef -corner slow $out/merged_slow.spef
    summary merged
  }
  routed {
    load_stage $build_dir/route.odb
    read_spef -corner slow $build_dir/route_slow.spef
    read_spef -corner fast $build_dir/route_fast.spef
    summary routed
  }
  default {
    error "PROBE_MODE is estimate, merged or routed"
  }
}
