# Partition power grid
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl

# load the scan floorplan
read_db $build_dir/floorplan_scan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# The macros' array supply joins the periphery supply, since the block has one rail.
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid with the block pins on TopMetal1
# Metal5 runs along the rails, so straps there would hide whole rails from the TopMetal1 vias; Metal5 serves the macros only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid crossing the Metal4 supply pins
define_pdn_grid -name memories -macro -cells $sram_macros -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer Metal5 -width $strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
write_stage floorplan
