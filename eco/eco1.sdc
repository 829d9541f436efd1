# Change 1: constraints added to each mode

# The flag's first synchroniser stage is the flop whose D pin the net eco1_clip_status reaches.
set clip_stage [get_pins -of_objects [get_nets eco1_clip_status] -filter "direction == input"]
# Bound the flag into its synchroniser to one clk period, as the other status bits.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_clocks clk] -to $clip_stage
# The flag crosses between asynchronous clocks, so it takes no hold check.
set_false_path -hold -from [get_clocks clk] -to $clip_stage
