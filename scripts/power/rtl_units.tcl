# Units of the RTL top
yosys -import

set top $::env(DESIGN_TOP)

# read cells, macros and partitions as black boxes
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty -lib $liberty
}
set slang_options [list --top $top --keep-hierarchy]
foreach name $::env(BLACKBOX_MODULES) {
  lappend slang_options --blackboxed-module $name
}
read_slang {*}$slang_options {*}$::env(RTL_FILES)
hierarchy -check -top $top

# keep the top module alone, with its unit instances and wires
select -module $top
write_json -selected $::env(OUT_FILE)
