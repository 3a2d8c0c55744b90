# Gated branches on the built tree
# The tree builder hangs each clock gate on the root's tree as a sink of its own and leaves the branch below it
# unbalanced, so its registers came out 0.8 ns ahead of the rest. Buffers ahead of the gate's clock pin bring them
# to the mean of the top's registers.

# register clock pins below a gate, through the tree's buffers and the gates nested under it
proc branch_pins {start_net} {
  global clock_gate_cells
  set found {}
  set nets [list $start_net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $clock_gate_cells} {
        if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[$inst findITerm X] ne "NULL" && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]} {
        set next [[$inst findITerm X] getNet]
      } else {
        dict set found "[$inst getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return $found
}

proc branch_mean {pins below} {
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [dict exists $below "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Add buffers ahead of a branch until it reaches the mean, as many at a time as its lead covers at about 0.14 ns
# each, since every measurement times the whole top.
proc balance_branch {label pin_name x y below clock} {
  global placement_options
  set index 0
  for {set round 0} {$round < 12} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [branch_mean $pins $below]
    set early [expr {[dict get $means slow] - $mean}]
    puts [format "cts: %s branch %.3f ns ahead of the mean" $label [expr {$early * 1e9}]]
    if {$early < 0.06e-9 || $index >= 40} break
    set count [expr {max(1, int($early / 0.14e-9))}]
    for {set added 0} {$added < $count} {incr added} {
      set buffer [string map {\\ {} . _ [ _ ] _ / _} $label]_delay$index
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin $pin_name]] \
        -location [list [um $x] [um $y]] -buffer_name $buffer -net_name ${buffer}_net
      incr index
    }
    detailed_placement {*}$placement_options
    estimate_parasitics -placement
  }
}

# number of clock gates between a gate and the root
# Walk up the tree from the gate's clock pin through buffers and count the gates passed.
proc gate_depth {inst} {
  global clock_gate_cells
  set depth 0
  set current $inst
  for {set step 0} {$step < 200} {incr step} {
    set net [[$current findITerm [expr {[[$current getMaster] getName] in $clock_gate_cells ? "CLK" : "A"}]] getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set current [$driver getInst]
    set master [[$current getMaster] getName]
    if {$master in $clock_gate_cells} {
      incr depth
    } elseif {[$current findITerm A] eq "NULL"} {
      break
    }
  }
  return $depth
}

# Balance the gates nearest the root first, because a buffer ahead of a gate also delays every gate below it.
set ranked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_gate_cells} {
    lappend ranked [list [gate_depth $inst] [$inst getName] $inst]
  }
}
set gates [lmap item [lsort -integer -index 0 [lsort -index 1 $ranked]] {lindex $item 2}]
puts "cts: [llength $gates] clock gates, [llength [lsearch -all -index 0 $ranked 0]] on the root's tree"

foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set gate [$inst getName]
  lassign [$inst getLocation] x y

  set below [branch_pins $gated]

  # find the clock of the branch, since the APB slave's gates are on pclk
  set gate_clock ""
  foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[branch_mean $pins $below] ne ""} {
      set gate_clock $clock
      break
    }
  }
  if {$gate_clock eq ""} {
    utl::error FLW 12 "no registers found behind clock gate $gate"
  }

  balance_branch $gate $gate/CLK $x $y $below $gate_clock
}

# The always-on registers of clk hang on a tree of their own below the root, well ahead of the gated branches, so
# that tree is delayed in the same way at its first buffer.
set regs_net [$block findNet clock_root_net_regs]
if {$regs_net eq "NULL"} {
  utl::error FLW 20 "no tree of the always-on registers (clock_root_net_regs)"
}
set regs_root [[$regs_net getFirstOutput] getInst]
lassign [$regs_root getLocation] x y
balance_branch [$regs_root getName] [$regs_root getName]/A $x $y [branch_pins $regs_net] clk

# Clock the named port registers later, one buffer at a time until each is within the limit of the mean, since a
# buffer at a register's clock pin adds 0.12 to 0.2 ns by its load
foreach inst_name $cts_port_registers {
  set clock_pin [sta::find_pin $inst_name/CLK]
  lassign [[$block findInst $inst_name] getLocation] x y
  for {set index 0} {$index < 10} {incr index} {
    lassign [::clock_arrival::measure clk] name pins means
    if {$clock_pin eq "NULL" || ![dict exists $pins $clock_pin]} {
      utl::error FLW 21 "no clock arrival at $inst_name/CLK"
    }
    set lead [expr {[dict get $means slow] - [dict get $pins $clock_pin slow]}]
    puts [format "cts: %s %.3f ns ahead of the mean" $inst_name [expr {$lead * 1e9}]]
    if {$lead < $cts_port_skew_limit} break
    set buffer [string map {. _} $inst_name]_port_delay$index
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $clock_pin] -location [list [um $x] [um $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    detailed_placement {*}$placement_options
    estimate_parasitics -placement
  }
}
