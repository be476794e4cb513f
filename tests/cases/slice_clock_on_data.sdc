# ============================================================================
# slice_clock_on_data.sdc  Bad input: clk defined on a data port
# ============================================================================

# The clock named clk starts at ts_tick, which reaches no register clock
# pin, so the clock tree check finds no sinks.
create_clock -name clk -period 1000 [get_ports ts_tick]
