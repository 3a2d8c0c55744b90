# Clock taps of the top
# The top's registers sit in the spine between the partition rows and in the east strip. A tree over all of them
# puts its branch buffers on the partitions, and legalization then drags them hundreds of um away. Each region
# gets a tap of its own instead, and the tree builder works below the taps only.
set tap_master [[ord::get_db] findMaster $cts_root_buffer]
set strip_left 0
foreach iterm $macro_pins {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
    set strip_left [expr {max($strip_left, [$box xMax])}]
  }
}

proc region_of {x} {
  global strip_left root_x dbu
  if {$x >= $strip_left} {
    return strip
  }
  return [expr {$x < $root_x * $dbu ? "west" : "east"}]
}

# sort the root's loads by region
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  dict lappend loads [region_of $x] [list $iterm $x $y]
}

# one tap at the middle of each region's loads
set taps {}
foreach region [dict keys $loads] {
  set members [dict get $loads $region]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap [odb::dbInst_create $block $tap_master clock_tap_$region]
  set tap_net [odb::dbNet_create $block clock_tap_net_$region]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $root_net
  [$tap findITerm X] connect $tap_net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
  $tap setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $tap setPlacementStatus PLACED
  dict set taps $region $tap
  puts "cts: tap $region drives [llength $members] clock pins"
}
detailed_placement {*}$placement_options

# the nets to build: taps, the clock gates' outputs and pclk
set tree_nets [lmap region [dict keys $taps] {string cat clock_tap_net_$region}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_gate_cells} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend tree_nets [$net getName]
    }
  }
}
lappend tree_nets pclk

# add buffers ahead of the earlier taps until the regions' mean latencies meet
proc balance_taps {} {
  global taps
  set latencies [dict get [lindex [::clock_arrival::measure clk] 1]]
  set sums {}
  set counts {}
  foreach pin [dict keys $latencies] {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set region [region_of $x]
    dict incr counts $region
    if {![dict exists $sums $region]} {
      dict set sums $region 0.0
    }
    dict set sums $region [expr {[dict get $sums $region] + [dict get $latencies $pin slow]}]
  }
  set means {}
  dict for {region sum} $sums {
    dict set means $region [expr {$sum / [dict get $counts $region]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {region mean} $means {
    set count [expr {int(round(($latest - $mean) / 0.1e-9))}]
    puts [format "cts: tap %s at %.3f ns, %d buffers ahead" $region [expr {$mean * 1e9}] $count]
    set tap [dict get $taps $region]
    lassign [$tap getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta::find_pin [$tap getName]/A]] \
        -location [list [um $x] [um $y]] -buffer_name clock_tap_${region}_delay$index \
        -net_name clock_tap_${region}_delay_net$index
    }
  }
  detailed_placement {*}$::placement_options
  estimate_parasitics -placement
}
