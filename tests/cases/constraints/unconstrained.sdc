# Partition clock without port budgets
create_clock -name clk -period 8.695 [get_ports clk]
