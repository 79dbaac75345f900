# Clock domain crossings

# The APB bridge passes requests and acknowledges through sync_2ff and holds address, data and
# direction stable while the other domain samples them. Bound every path between the two
# clocks by one sample period, without the clock latencies of two unrelated trees.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks apb_clk] -to [get_clocks sample_clk]
# The same bound holds from the sample domain back to the bridge.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks sample_clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks sample_clk]
# The same holds from the sample domain back to the bridge.
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks apb_clk]
