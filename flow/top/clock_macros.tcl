# Partitions and memories on the built tree
# Each memory joins the nearest leaf of the register tree. Each partition gets a buffer of its own, fed from the
# tree net whose arrival leaves room for the partition's inner latency, so that its registers meet the top's.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

proc slow_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk slow]} {
    return ""
  }
  return [dict get $arrival clk slow]
}

proc clock_tree_path {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> early
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> late
  return [expr {($early + $late) / 2 * 1e-9}]
}

# latencies at the slow corner
lassign [::clock_arrival::measure clk] name pins means
set top_latency [dict get $means slow]
set inner_latency [clock_tree_path [lindex $block_libs(slow) 0]]
set buffer_delay 0.15e-9
set target [expr {$top_latency - $inner_latency - $buffer_delay}]
puts [format "cts: top registers at %.3f ns, partition inside %.3f ns, partition feed target %.3f ns" \
  [expr {$top_latency * 1e9}] [expr {$inner_latency * 1e9}] [expr {$target * 1e9}]]

# buffers of the taps' trees with a free output
# Branches behind a clock gate are left out, since their clock stops with the gate's enable.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf*clock_tap_net* [$inst getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
  set arrival [slow_arrival [$inst getName]/X]
  if {$arrival eq ""} continue
  lassign [$inst getLocation] x y
  lappend candidates [list $inst $net $arrival $x $y [string match clkbuf_leaf* [$inst getName]]]
}

proc pick_candidate {x y target leaf_only} {
  global candidates
  set best ""
  set best_score 1e9
  foreach candidate $candidates {
    lassign $candidate inst net arrival cx cy leaf
    if {$leaf_only && !$leaf} continue
    if {[llength [$net getITerms]] > 8} continue
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
    set score [expr {($target eq "" ? 0 : abs($arrival - $target) * 1e12) + $distance}]
    if {$score < $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  return $best
}

# hang each pin
set index 0
foreach iterm $macro_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$inst getMaster] getName] eq $partition_master} {
    lassign [pick_candidate $x $y $target 0] source net arrival
    set feed [odb::dbInst_create $block $buffer_master clock_partition_$index]
    set feed_net [odb::dbNet_create $block clock_partition_net_$index]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $net
    [$feed findITerm X] connect $feed_net
    $iterm connect $feed_net
    set outline [$inst getBBox]
    set rows [expr {$y < ([$outline yMin] + [$outline yMax]) / 2 ? -3 : 2}]
    $feed setLocation $x [expr {$y + $rows * 3780}]
    $feed setPlacementStatus PLACED
    puts [format "cts: %s fed from %s at %.3f ns" [$inst getName] [$source getName] [expr {$arrival * 1e9}]]
  } else {
    lassign [pick_candidate $x $y "" 1] source net arrival
    $iterm connect $net
    puts [format "cts: %s on leaf %s" [$inst getName] [$net getName]]
  }
  incr index
}
global_connect
detailed_placement {*}$placement_options
