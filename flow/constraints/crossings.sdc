# Clock-domain crossings and asynchronous resets

# Bound APB to core paths to one core period, ignoring clock latency. The handshake holds each word
# until its toggle has passed a two-flop synchronizer, so the word settles a cycle before it is taken.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]

# Drop hold on APB to core paths, because the two clocks have no phase relation
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Bound core to APB paths to one core period, ignoring clock latency. Status words are held until
# their toggle has passed the APB synchronizer, ten times longer than the bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]

# Drop hold on core to APB paths, because the two clocks have no phase relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Bound the asynchronous core reset to one core period into its synchronizer, ignoring clock latency
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# Drop hold on the core reset, which the synchronizer releases in step with clk
set_false_path -hold -from [get_ports rst_n]

# Bound the asynchronous APB reset to one core period into its synchronizer, ignoring clock latency
set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_rst_n]

# Drop hold on the APB reset, which the synchronizer releases in step with apb_clk
set_false_path -hold -from [get_ports apb_rst_n]
