# Session setup
set_thread_count 4

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $::env(CELLS_TCL)
source $flow_dir/$::env(LEVEL)/config.tcl

# corner names and files
set corner_names {slow fast}
set cell_libs(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_libs(typ) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C

proc read_physical {} {
  global kit sram_macros block_lefs
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $sram_macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

proc read_timing_libraries {{corners {}}} {
  global kit corner_names cell_libs sram_corner sram_macros block_libs
  if {$corners eq ""} {
    set corners $corner_names
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_libs($corner)
    foreach macro $sram_macros {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$sram_corner($corner).lib
    }
    if {[info exists block_libs($corner)]} {
      foreach lib $block_libs($corner) {
        if {[file exists $lib]} {
          read_liberty -corner $corner $lib
        } else {
          puts "setup: no $corner timing view $lib yet, the block stays a black box"
        }
      }
    }
  }
}

# restrict tools to the approved list
proc restrict_cells {} {
  global removed_cells clock_gate_cells
  foreach cell $removed_cells {
    set_dont_use [get_lib_cells */$cell]
  }
  # The kit marks the clock gates dont_use, and the flow must still keep and size them.
  foreach cell $clock_gate_cells {
    unset_dont_use [get_lib_cells */$cell]
  }
}

# read constraints, failing on names that match nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {^.*(not found|matches nothing|no .* matched).*$} $log]
  if {$misses} {
    utl::error FLW 1 "$sdc: $misses constraints match nothing"
  }
}

proc set_parasitics_model {} {
  global flow_dir
  source $flow_dir/common/rc.tcl
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# fail on unconstrained endpoints, unclocked registers and open supplies
proc judge_design {} {
  utl::teeStringBegin
  check_setup -verbose
  set setup_log [utl::teeStringEnd]
  set problems [regexp -all -line {^Warning: There (is|are) \d+} $setup_log]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "judge: supply $net: $message"
      incr problems
    }
  }
  if {$problems} {
    utl::error FLW 2 "$problems constraint or supply problems, see above"
  }
  puts "judge: constraints complete and supplies connected"
}
