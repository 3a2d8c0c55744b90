# Fill and final database
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/$::env(LEVEL)/backend.tcl

# load the routed database
read_db $::env(ROUTED_ODB)

# rename instances that share a name with a net
# Tie cells that the resizer splits off take their net's name, and a netlist
# reader then sees one identifier as both a wire and a cell.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    $inst rename "cell_$name"
    incr renamed
  }
}
puts "finish: $renamed instances renamed apart from their nets"

# fill empty sites with plain fill cells
# Decap cells are left out because their Metal1 breaks M1.b in the kit's deck.
filler_placement $filler_cells
global_connect
check_placement -verbose

# write the final database, DEF and netlist
write_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v
puts [format "finish: %d instances, cell area %.0f um2" [llength [[ord::get_db_block] getInsts]] [cell_area]]
