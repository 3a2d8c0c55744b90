# Partitions and memories on the built tree
# Each macro gets a buffer of its own beside its clock pin, fed from the tree net whose arrival gives the wanted
# latency. A partition's registers must meet the top's on average, so its pin runs ahead by the mean latency of its
# registers. A memory runs ahead of the top's registers by sram_advance, which its read path needs and its input
# hold allows.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set buffer_delay 0.15e-9

# latencies at the slow corner
# The partitions aim early by partition_clock_lead, because the ECO stage can only add delay to their feeds when it
# balances them on the routed wires.
lassign [::clock_arrival::measure clk] name pins means
set top_latency [dict get $means slow]
set inner_latency [expr {[register_latency $block_view_dir/${partition_master}_slow_clock.txt] + $partition_clock_lead}]
puts [format "cts: top registers at %.3f ns, partition inside %.3f ns with its lead" [expr {$top_latency * 1e9}] \
  [expr {$inner_latency * 1e9}]]

# buffers of the register tree with a free output
# Branches behind a clock gate are left out, since their clock stops with the gate's enable.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf*clock_root_net* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set arrival [slow_arrival [$inst getName]/X]
  if {$arrival eq ""} continue
  lassign [$inst getLocation] x y
  lappend candidates [list $inst $net $arrival $x $y]
}
set root_inst [$block findInst clock_root]
lassign [$root_inst getLocation] x y
lappend candidates [list $root_inst [[$root_inst findITerm X] getNet] [slow_arrival clock_root/X] $x $y]

# the nearest tree net that arrives early enough, or the earliest one
proc pick_candidate {x y latest} {
  global candidates
  set best ""
  set best_score 1e18
  foreach candidate $candidates {
    lassign $candidate inst net arrival cx cy
    if {[llength [$net getITerms]] > 8} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    set score [expr {$arrival <= $latest ? $distance : 1e12 + $arrival * 1e18}]
    if {$score < $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  return $best
}

# one feed buffer a macro, a few rows off its pin edge, fed early
# The wire from the tree to the feed is long for the west partitions, so the source is picked with room for it, and
# buffers ahead of the feed then make up the difference.
set feeds {}
set index 0
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] getName] eq $partition_master} {
    set wanted [expr {$top_latency - $inner_latency}]
  } else {
    set wanted [expr {$top_latency - $sram_advance}]
  }
  set feed [odb::dbInst_create $block $buffer_master clock_macro_$index]
  set feed_net [odb::dbNet_create $block clock_macro_net_$index]
  $feed_net setSigType CLOCK
  [$feed findITerm X] connect $feed_net
  $iterm connect $feed_net
  set outline [$inst getBBox]
  set rows [expr {$y < ([$outline yMin] + [$outline yMax]) / 2 ? -3 : 2}]
  set feed_y [expr {$y + $rows * 3780}]
  $feed setLocation $x $feed_y
  $feed setPlacementStatus PLACED
  lassign [pick_candidate $x $y [expr {$wanted - $buffer_delay - $feed_allowance}]] source net arrival
  [$feed findITerm A] connect $net
  lappend feeds [list $feed $iterm $wanted $x $feed_y $index]
  incr index
}
global_connect
detailed_placement {*}$placement_options

# repeat the long feed wires
# A west partition's feed lies up to 1.2 mm from its source, and that wire alone took 1.5 ns. repair_clock_nets
# cannot serve here, since it also tries the unbuffered channel wire.
estimate_parasitics -placement
foreach entry $feeds {
  lassign $entry feed iterm wanted x y index
  set driver [[[$feed findITerm A] getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] source_x source_y
  set count [expr {int((abs($source_x - $x) + abs($source_y - $y)) / $dbu / $feed_wire_length)}]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set location [list [um [expr {$source_x + ($x - $source_x) * $fraction}]] \
      [um [expr {$source_y + ($y - $source_y) * $fraction}]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta::find_pin [$feed getName]/A]] -location $location \
      -buffer_name clock_macro_${index}_repeater$step -net_name clock_macro_${index}_repeater_net$step
    estimate_parasitics -placement
  }
  puts "cts: $count repeaters ahead of [$feed getName]"
}
detailed_placement {*}$placement_options
estimate_parasitics -placement

# delay the register tree until no partition's registers come late
# A partition's feed is at least as late as the root, its repeaters and the feed buffer. If that is later than the
# top's registers less the partition's inner latency, the top's registers are delayed instead, with the memories
# whose feeds hang on their tree.
set root_net [[$block findInst clock_root] findITerm X]
set root_net [$root_net getNet]
for {set count 0} {$count < 20} {incr count} {
  lassign [::clock_arrival::measure clk] name pins means
  set top_latency [dict get $means slow]
  set late 0.0
  foreach entry $feeds {
    lassign $entry feed iterm wanted
    if {[[[$iterm getInst] getMaster] getName] ne $partition_master} continue
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set late [expr {max($late, [slow_arrival $pin_name] + $inner_latency - $top_latency)}]
  }
  puts [format "cts: latest partition %.3f ns behind the top's registers" [expr {$late * 1e9}]]
  if {$late < 0.06e-9} break
  set tree_pins {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_macro_* [[$iterm getInst] getName]]} {
      lappend tree_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [[$block findInst clock_root] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $tree_pins -location [list [um $x] [um [expr {$y + 2 * 3780}]]] \
    -buffer_name clock_tree_delay$count -net_name clock_tree_delay_net$count
  detailed_placement {*}$placement_options
  estimate_parasitics -placement
}

# add buffers ahead of each feed until its macro's pin meets the wanted arrival
lassign [::clock_arrival::measure clk] name pins means
set top_latency [dict get $means slow]
foreach entry $feeds {
  lassign $entry feed iterm wanted x y index
  if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
    set wanted [expr {$top_latency - $inner_latency}]
  } else {
    set wanted [expr {$top_latency - $sram_advance}]
  }
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  for {set count 0} {$count < 30} {incr count} {
    set arrival [slow_arrival $pin_name]
    if {$arrival eq ""} {
      utl::error FLW 13 "no clock arrival at $pin_name"
    }
    if {$arrival > $wanted - 0.06e-9} break
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin [$feed getName]/A]] \
      -location [list [um $x] [um $y]] -buffer_name clock_macro_${index}_delay$count \
      -net_name clock_macro_${index}_delay_net$count
    detailed_placement {*}$placement_options
    estimate_parasitics -placement
  }
  puts "cts: $count buffers ahead of [$feed getName]"
}

# report each macro's clock against its wanted arrival
foreach entry $feeds {
  lassign $entry feed iterm wanted
  if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
    set wanted [expr {$top_latency - $inner_latency}]
  } else {
    set wanted [expr {$top_latency - $sram_advance}]
  }
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts [format "cts: %s at %.3f ns, wanted %.3f ns, from %s" $pin_name [expr {[slow_arrival $pin_name] * 1e9}] \
    [expr {$wanted * 1e9}] [[[$feed findITerm A] getNet] getName]]
}
