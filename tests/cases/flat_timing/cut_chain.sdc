# Stand-in constraints with one chain crossing cut
source tests/cases/flat_timing/standin.sdc

# cut the hold paths of one chain into the second copy
set_false_path -hold -through [get_pins {u_beam1/scan_in[0]}]
