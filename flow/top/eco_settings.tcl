# Top ECO settings

# A port register more than 0.3 ns ahead of the mean gets buffers ahead of its clock. With each gate's branch balanced
# as a whole, sc_valid and skid_valid, clocked straight by the output stage's gate, stood 0.756 ns ahead (port skew
# limit 0.5 ns). Six buffers on skid_valid cost its path to the skid gate's enable 0.06 ns too much.
set eco_port_skew_limit 0.3e-9
# The output stage's sc_valid and skid_valid registers are not reached through the port's buffers, so they are named.
set eco_port_registers {u_output_stage.sc_valid_reg u_output_stage.skid_valid_reg}

# A macro input whose edge passes 90% of its slew limit gets a buffer beside it.
set eco_slew_share 0.90

# Registers within 0.10 ns of a setup miss get a later clock. The sign-off command's 5% OCV read sc_ready to
# u_status.stall_count[13], a 4 ns path across the die, 0.065 ns worse than the flow's timing (run 037).
set eco_skew_slack 0.10

# Cells on paths within the setup margin are resized after the hold buffers. The enable of lane 0's framer gate,
# 1.8 mm from its bf_valid pin, read -0.006 ns in flat timing and +0.003 ns at sign-off without it (run 037).
set eco_setup_sizing 1

# The port budgets count from the mean clock arrival on the routed wires. Read on estimated wires, sc_ready to
# u_status.stall_count[14] read +0.130 ns in the ECO and -0.052 ns at sign-off (run 038).
set eco_routed_budgets 1

# A register clock pin whose edge passes 0.19 ns at slow has its leaf buffer sized up, or gets a buffer of its own.
# Sign-off's bound is 0.150 ns at the typical corner, which reads about 1.42 times less than slow on these leaves
# (g_lane[0].u_framer.queue[74]_reg: 0.154 ns typical, 0.219 ns slow, run 039).
set eco_clock_slew 0.19e-9
