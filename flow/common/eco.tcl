# Timing ECO on the routed database
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl
if {[file exists $flow_dir/$::env(LEVEL)/eco_settings.tcl]} {
  source $flow_dir/$::env(LEVEL)/eco_settings.tcl
}
set start [clock seconds]

# load the routed database and its parasitics, or a first round's result for a second round
set start_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
load_stage $build_dir/$start_stage.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${start_stage}_$corner.spef
}

# count the port budgets from the registers' mean clock arrival on the routed wires, where the level asks for it
# Read ahead of the parasitics, the constraints take their reference register from estimated wires. The parasitics
# are read again after the constraints, which time a later load wrongly until they are.
proc reread_constraints {stem} {
  global eco_routed_budgets
  if {![info exists eco_routed_budgets] || !$eco_routed_budgets} return
  read_constraints $::env(SDC_FILE)
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
reread_constraints $build_dir/$start_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]
report_stage eco_before

# record each cell's master, location and orientation
proc placement_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}

# locate a pin in microns
proc pin_location {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    # a port: take the middle of its shape
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  lassign [$db_pin getAvgXY] found x y
  return [list [um $x] [um $y]]
}

# note the placement ahead of the edits
remove_fillers
set before [placement_record]

# buffer drivers near their load limit
# Each output loaded over 90% of its Liberty limit at the slow corner gets a buffer right at its pin. These are SRAM
# read-data pins, which cannot be sized, and their long routes to the capture flops exceed the macro's 64 fF.
set load_cell sg13g2_buf_2
set load_share [expr {[info exists eco_load_share] ? $eco_load_share : 0.90}]
report_check_types -max_capacitance -scenes slow -max_count 100000 -digits 5 > $reports/eco_before_capacitance.rpt
set handle [open $reports/eco_before_capacitance.rpt]
set listed 0
set loaded {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ } $line -> name limit load]} {
    incr listed
    if {$load > $load_share * $limit} {
      lappend loaded $name
    }
  }
}
close $handle
if {$listed == 0} {
  utl::error FLW 30 "no pin loads read from $reports/eco_before_capacitance.rpt"
}
foreach name $loaded {
  set pin [sta::find_pin $name]
  insert_buffer -buffer_cell $load_cell -net [get_nets -of_objects $pin] -location [pin_location $pin] \
    -buffer_name eco_load -net_name eco_load_net
}
puts "eco: [llength $loaded] outputs over [expr {round(100 * $load_share)}]% of their load limit buffered"

# buffer the edge into macro pins near their slew limit, where the level asks for it
# A macro input at the end of a long route can see an edge past its Liberty limit (0.607 ns against 0.595 ns at
# A_DIN[7] of the top's merger buffer), and a buffer beside the pin gives it a short stub of its own.
if {[info exists eco_slew_share]} {
  report_check_types -max_slew -scenes slow -max_count 100000 -digits 5 > $reports/eco_before_slew.rpt
  set handle [open $reports/eco_before_slew.rpt]
  set listed 0
  set steep {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ } $line -> name limit slew]} {
      incr listed
      set pin [sta::find_pin $name]
      if {$slew <= $eco_slew_share * $limit || $pin eq "NULL"} continue
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && [$db_pin isInputSignal] && [[[$db_pin getInst] getMaster] isBlock]} {
        lappend steep $name
      }
    }
  }
  close $handle
  if {$listed == 0} {
    utl::error FLW 31 "no pin slews read from $reports/eco_before_slew.rpt"
  }
  foreach name $steep {
    set pin [sta::find_pin $name]
    insert_buffer -buffer_cell $load_cell -load_pins [list $pin] -location [pin_location $pin] \
      -buffer_name eco_slew -net_name eco_slew_net
  }
  puts "eco: [llength $steep] macro inputs over [expr {round(100 * $eco_slew_share)}]% of their slew limit buffered"
}

# balance each partition's clock against the top's registers
# The tree stage aims every partition early, since the placement estimate misjudges the long feed wires. On the
# routed wires each step now sizes the feed buffer or one of the ECO's buffers ahead of it, or puts a buffer ahead of
# an early feed, whichever leaves the smallest offset between the mean arrival at the partition's registers and at the
# top's own. This comes ahead of the hold buffers, which must see the final clocks.
# The partition's registers follow its pin by a latency that grows with the pin's edge (2.490 ns at 0.03 ns, 2.529 ns
# at the views' 0.12 ns, slow), so it is read at the edge that this pin sees.
proc latency_table {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set table {}
  foreach {line slew latency} [regexp -all -inline {slew_ns ([0-9.]+) mean_register_latency_ns ([0-9.]+)} $text] {
    lappend table [list [expr {$slew * 1e-9}] [expr {$latency * 1e-9}]]
  }
  if {[llength $table] < 2} {
    utl::error FLW 32 "$path gives no mean register latency against the clock pin's edge"
  }
  return [lsort -real -index 0 $table]
}

# interpolate between the nearest two edges, and beyond the ends along the end segments
proc latency_at_edge {table slew} {
  set index 1
  while {$index < [llength $table] - 1 && $slew > [lindex $table $index 0]} {
    incr index
  }
  lassign [lindex $table [expr {$index - 1}]] slew_low latency_low
  lassign [lindex $table $index] slew_high latency_high
  return [expr {$latency_low + ($slew - $slew_low) * ($latency_high - $latency_low) / ($slew_high - $slew_low)}]
}

proc partition_offset {pin_name} {
  global inner_latencies top_latency
  set arrival [slow_arrival $pin_name]
  set slew [[lindex [[sta::find_pin $pin_name] vertices] 0] slew rise max]
  return [expr {$arrival + [latency_at_edge $inner_latencies $slew] - $top_latency}]
}

proc size_cell {inst cell} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
}

# find the free span of a cell's row between the cells that legalization keeps in place
proc row_room {inst} {
  global before
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
      set left [$row_box xMin]
      set right [$row_box xMax]
      break
    }
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![dict exists $before [$other getName]]} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[$other_box xMax] <= [$box xMin]} {
      set left [expr {max($left, [$other_box xMax])}]
    } elseif {[$other_box xMin] >= [$box xMax]} {
      set right [expr {min($right, [$other_box xMin])}]
    }
  }
  return [list $left $right]
}

proc fits_room {room cell} {
  lassign $room left right
  return [expr {[[[ord::get_db] findMaster $cell] getWidth] <= $right - $left}]
}

# keep a resized cell in its own row, moved along it only as far as its new width needs
proc place_in_room {inst room x} {
  lassign $room left right
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {max($left, min($x, $right - $width))}] [lindex [$inst getLocation] 1]
}

# Each feed, and the ECO's buffers ahead of it from an earlier round, are only sized to what fits their places, and keep
# them through legalization, since the estimate has no wires for the moves. In run 036 legalization put u_beam3's
# feed, sized up to buf_16 in a full row, 94 um from its pin, which left that copy 0.15 ns later than the estimate.
set pinned {}
set merged_nets {}
if {[info exists eco_balance_cells]} {
  set inner_latencies [latency_table $block_view_dir/${partition_master}_slow_clock_edges.txt]
  lassign [::clock_arrival::measure clk] name pins means
  set top_latency [dict get $means slow]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set pin_name [$inst getName]/clk
    set feed [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set feed_cell [[$feed getMaster] getName]
    set feed_room [row_room $feed]
    set feed_x [lindex [$feed getLocation] 0]

    # the ECO's buffers of earlier rounds ahead of the feed, nearest first
    set chain {}
    set driver [[[[$feed findITerm A] getNet] getFirstOutput] getInst]
    while {[string match eco_clock_balance* [$driver getName]]} {
      dict set chain [$driver getName] [list $driver [[$driver getMaster] getName] [row_room $driver] \
        [lindex [$driver getLocation] 0]]
      set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    set offset [partition_offset $pin_name]
    set start_offset $offset
    set added 0
    for {set step 0} {$step < $eco_balance_limit && abs($offset) > $eco_balance_tolerance} {incr step} {

      # try each size of the feed
      set best_offset $offset
      set best_move {}
      foreach cell $eco_feed_cells {
        if {![fits_room $feed_room $cell]} continue
        size_cell $feed $cell
        set trial [partition_offset $pin_name]
        if {abs($trial) < abs($best_offset)} {
          set best_offset $trial
          set best_move [list feed $cell]
        }
      }
      size_cell $feed $feed_cell

      # try each size of each ECO buffer ahead of the feed, with each size of the feed
      dict for {name record} $chain {
        lassign $record buffer buffer_cell buffer_room
        foreach cell $eco_balance_cells {
          if {![fits_room $buffer_room $cell]} continue
          size_cell $buffer $cell
          foreach size $eco_feed_cells {
            if {![fits_room $feed_room $size]} continue
            size_cell $feed $size
            set trial [partition_offset $pin_name]
            if {abs($trial) < abs($best_offset)} {
              set best_offset $trial
              set best_move [list chain $size $cell $name]
            }
          }
        }
        size_cell $feed $feed_cell
        size_cell $buffer $buffer_cell
      }

      # try a buffer of each size ahead of an early feed, with each size of the feed
      if {$offset < 0} {
        set feed_pin [sta::find_pin [$feed getName]/A]
        insert_buffer -buffer_cell [lindex $eco_balance_cells 0] -load_pins [list $feed_pin] \
          -location [pin_location $feed_pin] -buffer_name eco_clock_balance -net_name eco_clock_balance_net
        set buffer [[[[$feed findITerm A] getNet] getFirstOutput] getInst]
        foreach cell $eco_balance_cells {
          size_cell $buffer $cell
          foreach size $eco_feed_cells {
            if {![fits_room $feed_room $size]} continue
            size_cell $feed $size
            set trial [partition_offset $pin_name]
            if {abs($trial) < abs($best_offset)} {
              set best_offset $trial
              set best_move [list buffer $size $cell]
            }
          }
        }
        size_cell $feed $feed_cell
        if {[lindex $best_move 0] eq "buffer"} {
          size_cell $buffer [lindex $best_move 2]
          incr added
        } else {
          remove_buffers [$buffer getName]
        }
      }

      # try taking out one of the ECO's buffers of an earlier round ahead of a late feed
      # Legalization can put an earlier round's buffer far from the feed where the rows are full, and its wires then
      # make the copy later than that round's estimate (u_beam3 0.137 ns late on the routed wires in run 039). Taking
      # a buffer out saves about the delay from its input to its load's pin, and is kept where that estimate betters
      # the best move by more than the tolerance, since a buffer taken out cannot be tried and put back.
      if {$offset > 0} {
        set best_removal ""
        dict for {name record} $chain {
          set buffer [lindex $record 0]
          set load [lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
          set saving [expr {1e-9 * ([get_property [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] \
            arrival_max_rise] - [get_property [sta::find_pin $name/A] arrival_max_rise])}]
          set estimate [expr {$offset - $saving}]
          if {abs($estimate) < abs($best_offset) - $eco_balance_tolerance} {
            set best_offset $estimate
            set best_removal $name
          }
        }
        if {$best_removal ne "" && [$block findInst $best_removal] ne "NULL"} {
          set removed_load [lindex [lmap iterm [[[[$block findInst $best_removal] findITerm X] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
          remove_buffers $best_removal
          # the merged net keeps the wires of one of its halves, so it is routed again below
          lappend merged_nets [$removed_load getNet]
          set chain [dict remove $chain $best_removal]
          size_cell $feed $feed_cell
          set offset [partition_offset $pin_name]
          puts [format "eco: %s took out %s, %.3f ns" [$inst getName] $best_removal [expr {$offset * 1e9}]]
          continue
        }
      }

      # keep the best move
      if {![llength $best_move]} break
      if {[lindex $best_move 0] eq "chain"} {
        lassign $best_move kind size cell name
        size_cell [lindex [dict get $chain $name] 0] $cell
        dict set chain $name [lreplace [dict get $chain $name] 1 1 $cell]
      }
      set feed_cell [lindex $best_move 1]
      size_cell $feed $feed_cell
      set offset $best_offset
    }
    place_in_room $feed $feed_room $feed_x
    lappend pinned $feed
    set sizes {}
    dict for {name record} $chain {
      lassign $record buffer buffer_cell buffer_room buffer_x
      place_in_room $buffer $buffer_room $buffer_x
      lappend pinned $buffer
      lappend sizes "$name $buffer_cell"
    }
    puts [format "eco: %s clock offset %.3f ns, %.3f ns after %d buffers, feed %s%s" [$inst getName] \
      [expr {$start_offset * 1e9}] [expr {$offset * 1e9}] $added $feed_cell \
      [expr {[llength $sizes] ? ", [join $sizes {, }]" : ""}]]
    if {abs($offset) > $eco_balance_tolerance} {
      utl::warn FLW 31 "[$inst getName] stays [format %.3f [expr {$offset * 1e9}]] ns off the top's registers"
    }
  }
}

# mend the clock edge at registers, where the level asks for it
# Sign-off bounds the edge at every register's clock pin at the typical corner (0.150 ns). A register that
# placement put 600 um from the rest of its tree leaf, g_lane[0].u_framer.queue[74]_reg, saw 0.154 ns there and
# 0.219 ns at slow (run 039). A register whose clock pin sees more than eco_clock_slew at slow gets its leaf buffer
# sized up where its row has room, kept in place, and where the edge stays above the bound, a buffer of its own
# beside the pin.
if {[info exists eco_clock_slew]} {
  set slow_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {![string match *df* [$master getName]]} continue
    set pin [sta::find_pin [$inst getName]/CLK]
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > 1e9 * $eco_clock_slew} {
      lappend slow_pins [list $slew [$inst getName]]
    }
  }
  set resized 0
  set buffered 0
  foreach item [lsort -real -decreasing -index 0 $slow_pins] {
    lassign $item slew name
    set pin [sta::find_pin $name/CLK]
    set slew [get_property $pin slew_max]
    if {$slew <= 1e9 * $eco_clock_slew} continue
    set leaf [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
    if {$leaf ne "NULL"} {
      set driver [$leaf getInst]
      set driver_cell [[$driver getMaster] getName]
      set sizes [lrange $eco_feed_cells [expr {[lsearch -exact $eco_feed_cells $driver_cell] + 1}] end]
      if {[lsearch -exact $eco_feed_cells $driver_cell] >= 0 && [llength $sizes]} {
        set room [row_room $driver]
        set x [lindex [$driver getLocation] 0]
        foreach cell $sizes {
          if {![fits_room $room $cell]} continue
          size_cell $driver $cell
          place_in_room $driver $room $x
          lappend pinned $driver
          incr resized
          puts [format "eco: %s clock edge %.3f ns, leaf %s sized to %s, %.3f ns" $name $slew [$driver getName] \
            $cell [get_property $pin slew_max]]
          break
        }
      }
    }
    if {[get_property $pin slew_max] > 1e9 * $eco_clock_slew} {
      insert_buffer -buffer_cell $eco_skew_cell -load_pins [list $pin] -location [pin_location $pin] \
        -buffer_name eco_clock_edge -net_name eco_clock_edge_net
      incr buffered
      puts [format "eco: %s clock edge %.3f ns, a buffer of its own beside the pin" $name $slew]
    }
  }
  puts "eco: [llength $slow_pins] register clock pins over [format %.3f [expr {1e9 * $eco_clock_slew}]] ns at slow,\
    $resized leaf buffers sized up, $buffered buffers added"
}

# delay endpoints short of hold
# Buffers go right in front of each endpoint's own pin, so that other loads of the net, such as a memory enable, keep
# their timing. A buffer that takes the endpoint below the setup margin is removed again.
set hold_cell sg13g2_buf_1
set hold_chain 3
set endpoints {}
set hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
  lappend endpoints [$path_end pin]
}
set added 0
foreach pin $endpoints {
  set name [get_full_name $pin]
  for {set count 0} {$count < $hold_chain && [get_property $pin slack_min] < $hold_margin} {incr count} {
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [pin_location $pin] \
      -buffer_name eco_hold -net_name eco_hold_net
    if {[get_property $pin slack_max] < $setup_margin} {
      remove_buffers [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
        -filter "direction==output"]]]
      puts "eco: $name keeps its hold miss, another buffer would break its setup margin"
      break
    }
    incr added
  }
}
puts [format "eco: %d hold buffers on %d endpoints under %.3f ns" $added [llength $endpoints] $hold_margin]

# delay the clock of registers short of setup, where the level asks for it
# A buffer right ahead of a capture register's clock pin gives its paths the buffer's delay. It is placed only where
# the register's hold and the setup of the paths it launches keep room for that delay.
if {[info exists eco_skew_cell]} {
  set skewed 0
  set late {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $eco_skew_slack -group_path_count 100 \
      -endpoint_path_count 1] {
    lappend late [get_full_name [$path_end pin]]
  }
  foreach name $late {
    set data_pin [sta::find_pin $name]
    if {$data_pin eq "NULL" || [sta::sta_to_db_pin $data_pin] eq "NULL"} continue
    set inst [[sta::sta_to_db_pin $data_pin] getInst]
    set clock_iterm [$inst findITerm CLK]
    set output_iterm [$inst findITerm Q]
    if {$clock_iterm eq "NULL" || $output_iterm eq "NULL"} continue
    set output_pin [sta::find_pin [$inst getName]/Q]
    if {[get_property $data_pin slack_min] < $hold_margin + $eco_skew_hold_room
        || [get_property $output_pin slack_max] < $eco_skew_setup_room} {
      puts "eco: [get_full_name $data_pin] keeps its setup miss, its register has no room for a later clock"
      continue
    }
    set clock_pin [sta::find_pin [$inst getName]/CLK]
    insert_buffer -buffer_cell $eco_skew_cell -load_pins [list $clock_pin] -location [pin_location $clock_pin] \
      -buffer_name eco_skew -net_name eco_skew_net
    incr skewed
  }
  puts "eco: $skewed registers clocked later by $eco_skew_cell"
}

# clock port registers that run far ahead of the mean later, where the level asks for it
# The port budgets count from the mean clock arrival, so a port register well ahead of it is judged against a clock
# that it does not see. Buffers ahead of its clock pin bring it to within the limit of the mean, where its hold keeps
# room for them, and no further, since every buffer costs the paths that it launches.
if {[info exists eco_port_skew_limit]} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means slow]
  # registers that drive an output or take an input, through at most two buffers
  set port_registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set nets [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach current $nets {
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} continue
          set output [expr {[$iterm isOutputSignal]}]
          if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
            if {$output || [[$iterm getMTerm] getName] eq "D"} {
              dict set port_registers [$inst getName] $inst
            }
          } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL"} {
            set other [expr {$output ? [$inst findITerm A] : [$inst findITerm X]}]
            if {$other ne $iterm && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  foreach inst_name [expr {[info exists eco_port_registers] ? $eco_port_registers : {}}] {
    dict set port_registers $inst_name [$block findInst $inst_name]
  }
  set delayed 0
  puts [format "eco: %d port registers, mean clock arrival %.3f ns" [dict size $port_registers] [expr {$mean * 1e9}]]
  dict for {inst_name inst} $port_registers {
    set clock_pin [sta::find_pin $inst_name/CLK]
    if {![dict exists $pins $clock_pin]} continue
    set lead [expr {$mean - [dict get $pins $clock_pin slow]}]
    if {$inst_name in [expr {[info exists eco_port_registers] ? $eco_port_registers : {}}]} {
      puts [format "eco: %s %.3f ns ahead of the mean" $inst_name [expr {$lead * 1e9}]]
    }
    if {$lead < $eco_port_skew_limit} continue
    set count [expr {int(($lead - $eco_port_skew_limit) / 0.12e-9) + 1}]
    set data_pin [sta::find_pin $inst_name/D]
    if {$data_pin ne "NULL" && [get_property $data_pin slack_min] < $hold_margin + $count * 0.12e-9} {
      puts "eco: $inst_name stays [format %.3f [expr {$lead * 1e9}]] ns ahead, its hold has no room"
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $eco_skew_cell -load_pins [list [sta::find_pin $inst_name/CLK]] \
        -location [pin_location [sta::find_pin $inst_name/CLK]] -buffer_name eco_port_skew -net_name eco_port_skew_net
    }
    puts [format "eco: %s %.3f ns ahead of the mean, %d buffers ahead of its clock pin" $inst_name [expr {$lead * 1e9}] $count]
    incr delayed
  }
  puts "eco: $delayed port registers clocked later"
}

# count all hold buffers against the cell area
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(hold|eco_hold)[0-9]+$} [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set hold_area [cell_area $hold_buffers]
puts [format "eco: %d hold buffers in all, %.0f um2, %.2f%% of cell area" [llength $hold_buffers] $hold_area \
  [expr {100.0 * $hold_area / [cell_area]}]]
if {$hold_area > $hold_buffer_share * [cell_area]} {
  utl::warn FLW 10 "hold buffers exceed [expr {100 * $hold_buffer_share}]% of cell area"
}

# size cells on paths short of setup, where the level asks for it
# Cells are only resized, and the wires of every resized cell's nets are routed again below.
if {[info exists eco_setup_sizing] && $eco_setup_sizing} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_pin_swap -max_utilization $repair_utilization
}
report_stage eco_placed

# diodes for block pins whose nets the buffers above changed
source $flow_dir/common/antenna_guard.tcl
antenna_guard::apply $antenna_cell $antenna_guard_skip_clocks
global_connect

# legalize with only new and resized cells free to move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $pinned {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$placement_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# drop the wires of every net whose pins changed or moved
set after [placement_record]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $merged_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: rerouting [dict size $touched] nets"

# Route globally from scratch, which takes seconds. In incremental mode, repair on parasitics from the global routes
# stopped with RSZ-0074 (run 015).
global_route -congestion_iterations 100 -congestion_report_file $reports/eco_congestion.rpt

# route the changed nets and repair antennas
set_thread_count $route_threads
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set round 0
while {[set antennas [check_antennas -report_file $reports/eco_antenna.rpt]] > 0 && $round < $antenna_rounds} {
  incr round
  puts "eco: antenna round $round on $antennas nets"
  repair_antennas $antenna_cell -iterations 3
  check_placement -verbose
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set_thread_count 4
puts "eco: $antennas antenna nets left after $round repair rounds"

# count the router's markers
set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "eco: $markers DRC markers"

# save before extraction, which drops the router's patches
global_connect
write_stage eco

# time the new wires
extract_corners $build_dir/eco [list slow fast] [list slow fast]
reread_constraints $build_dir/eco
report_stage eco

# read each partition's clock offset again on the new wires
# The balance above has no wires for its moves, and legalization can put a new buffer far from its feed where the rows
# are full, so this reading, not the estimate, is what flat timing will see.
if {[info exists eco_balance_cells]} {
  lassign [::clock_arrival::measure clk] name pins means
  set top_latency [dict get $means slow]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set offset [partition_offset [$inst getName]/clk]
    puts [format "eco: %s clock offset %.3f ns on the routed wires" [$inst getName] [expr {$offset * 1e9}]]
    if {abs($offset) > $eco_balance_tolerance} {
      utl::warn FLW 33 "[$inst getName] is [format %.3f [expr {$offset * 1e9}]] ns off the top's registers on the\
        routed wires"
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 5 > $reports/eco_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 5

puts "eco: done in [expr {([clock seconds] - $start) / 60}] min"
