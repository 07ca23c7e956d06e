# Dewberry-DME clock-domain crossings
# Read by every mode. Times in ps.

# Synchronizers between clk and fclk
# The request, acknowledge, core reset state and interrupt each enter the
# other domain through the first stage of a two-flop synchronizer. Bound the
# path from the other domain's register into that stage to one period of
# the faster clock, clk at 1.2 GHz (833 ps) in both grades, without clock
# latency, and drop its hold check, since the stage samples an
# unrelated clock's data. In shift the core reset synchronizer is bypassed,
# so rst_n reaches one first stage straight from its pin, which the shift
# constraints time with the scan budget instead.
set first_stages [get_pins u_regs.u_*_sync.first_stage*/D]
set_max_delay 833 -ignore_clock_latency -from [all_registers -clock_pins] -to $first_stages
set_false_path -hold -to $first_stages

# Held request, from fclk into clk
# The address, write flag and data load a fclk cycle before the request
# rises and hold until it is acknowledged, and the core side takes them only
# after the request has passed its synchronizer. Bound them like the
# synchronizers and drop their hold checks into clk. Their own feedback in
# fclk stays timed.
set held_request [get_pins u_regs.held_*/CLK]
set_max_delay 833 -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Held read data, from clk into fclk
# The read data load in the access cycle and hold while the acknowledge
# passes its synchronizer, and the fabric side takes them only after that.
# Only the paths into fclk are bound.
set held_read [get_pins u_regs.read_data*/CLK]
set_max_delay 833 -ignore_clock_latency -from $held_read -to [get_clocks fclk]
set_false_path -hold -from $held_read -to [get_clocks fclk]
