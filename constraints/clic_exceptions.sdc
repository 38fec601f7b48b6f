# ==============================================================================
# clic_exceptions.sdc
# Clock crossings and asynchronous resets
# ==============================================================================

# ---------------------------------------------------------------- clk and ring_clk

# The clocks are asynchronous; every crossing is a held bus behind a two-stage synchronizer, bounded so that the bus settles within one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# As above for the configuration bus and its request from the ring node to the core.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold between asynchronous edges has no meaning; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold between asynchronous edges has no meaning; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ---------------------------------------------------------------- resets

# rst_n asserts asynchronously and is released through its synchronizer, so its paths are bounded by one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# The assertion of rst_n has no hold requirement against any clock edge.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n asserts asynchronously and is released through its synchronizer, so its paths are bounded by one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]

# The assertion of ring_rst_n has no hold requirement against any clock edge.
set_false_path -hold -from [get_ports ring_rst_n]
