# Synthesis
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(OUT_DIR)
set liberty $::env(LIB_SLOW)
source $::env(CELLS_TCL)

# The top keeps its units apart until every cell is mapped and named after its unit, so that placement can find
# the units. Flattening first would also merge the equal registers that feed the four partitions into one.
set keep_units [expr {$top eq "mltc_top"}]

# read cells and macros as black boxes
read_liberty -lib $liberty
foreach macro_lib $::env(MACRO_LIBS) {
  read_liberty -lib $macro_lib
}

# read the RTL
set slang_options [list --top $top]
if {$keep_units} {
  lappend slang_options --keep-hierarchy
}
foreach name $::env(BLACKBOX_MODULES) {
  lappend slang_options --blackboxed-module $name
}
read_slang {*}$slang_options {*}$::env(RTL_FILES)
hierarchy -check -top $top

# drop assertions, which have no cells
chformal -remove

# elaborate and optimize
if {$keep_units} {
  synth -top $top -run begin:fine
} else {
  synth -top $top -flatten -run begin:fine
}
opt -full -purge

# infer clock gates
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 4
opt_clean

# tie the inferred gates' test enable to scan_en, which only the top module has
proc connect_test_enables {out} {
  tee -q -o $out/clock_gates.txt select -list t:sg13g2_slgcp_1
  set handle [open $out/clock_gates.txt]
  set gate_names [split [string trim [read $handle]] "\n"]
  close $handle
  foreach gate $gate_names {
    set gate [lindex [split $gate /] end]
    if {![string match {*clockgate*} $gate]} continue
    connect -port $gate SCE scan_en
  }
}
if {!$keep_units} {
  connect_test_enables $out
}

# map generic logic
synth -top $top -run fine:check
set removed_options {}
foreach cell $removed_cells {
  lappend removed_options -dont_use $cell
}
dfflibmap -liberty $liberty {*}$removed_options
opt

# map combinational logic for delay
set period_ps [expr {int($::env(CLOCK_PERIOD) * 1000)}]
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_2"
puts $handle "set_load 0.02"
close $handle
abc -D $period_ps -constr $constraint_file -liberty $liberty {*}$removed_options
opt_clean -purge

# drop parameters from black-box instances, which the netlist readers of the flow don't take
foreach name $::env(BLACKBOX_MODULES) {
  tee -q -o $out/blackbox_cells.txt dump t:$name
  set handle [open $out/blackbox_cells.txt]
  set parameters {}
  foreach {match parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $handle]] {
    lappend parameters $parameter
  }
  close $handle
  foreach parameter [lsort -unique $parameters] {
    setparam -unset $parameter t:$name
  }
}

# name the cells inside each unit, then flatten, which puts the unit's path in front of every name
if {$keep_units} {
  splitnets
  yosys rename -wire -suffix _reg t:sg13g2_*dfrbp* t:sg13g2_*dfbbp*
  yosys rename -enumerate -pattern clockgate_% t:sg13g2_slgcp_1
  yosys rename -enumerate -pattern _%_ t:*
  flatten
  opt_clean -purge
  connect_test_enables $out
}

# tie constants and split buses
setundef -zero
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# name cells after the registers they drive
if {!$keep_units} {
  yosys rename -wire -suffix _reg t:sg13g2_*dfrbp* t:sg13g2_*dfbbp*
}

# count and write
tee -q -o $out/synth_stat.txt stat -liberty $liberty
tee -q -o $out/synth_stat.json stat -json -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
