# Gated branches on the built tree
# The tree builder hangs each clock gate on the root's tree as a sink of its own and leaves the branch below it
# unbalanced, so its registers came out 0.8 ns ahead of the rest. Buffers ahead of the gate's clock pin bring them
# to the mean of the top's registers.

proc branch_mean {pins net_name} {
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [string first $net_name [$net getName]] >= 0} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set gate [$inst getName]
  lassign [$inst getLocation] x y

  # find the clock of the branch, since the APB slave's gates are on pclk
  set gate_clock ""
  foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[branch_mean $pins [$gated getName]] ne ""} {
      set gate_clock $clock
      break
    }
  }
  if {$gate_clock eq ""} {
    utl::error FLW 12 "no registers found behind clock gate $gate"
  }

  # add one buffer at a time until the branch reaches the mean
  for {set index 0} {$index < 20} {incr index} {
    lassign [::clock_arrival::measure $gate_clock] name pins means
    set mean [branch_mean $pins [$gated getName]]
    set early [expr {[dict get $means slow] - $mean}]
    puts [format "cts: %s branch %.3f ns ahead of the mean" $gate [expr {$early * 1e9}]]
    if {$early < 0.06e-9} break
    set buffer [string map {. _ [ _ ] _} $gate]_delay$index
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin $gate/CLK]] \
      -location [list [um $x] [um $y]] -buffer_name $buffer -net_name ${buffer}_net
    detailed_placement {*}$placement_options
    estimate_parasitics -placement
  }
}
