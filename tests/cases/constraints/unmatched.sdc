# Partition constraints with a misspelt port
source flow/sdc/mltc_beam.sdc
set_false_path -hold -from [get_ports wt_vaild]
