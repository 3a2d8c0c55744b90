# Top power grid
source [file dirname [file dirname [info script]]]/common/setup.tcl
source $flow_dir/common/procs.tcl

# load the scan floorplan
read_db $build_dir/floorplan_scan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# The SRAMs' array supply joins the periphery supply, since the chip has one rail.
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, TopMetal2 for power only
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions joined from TopMetal2
define_pdn_grid -name partitions -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMs crossed on Metal5
define_pdn_grid -name memories -macro -cells $sram_macros -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer Metal5 -width $strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
write_stage floorplan
