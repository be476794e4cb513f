# Laitila-DDP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                 # twice the planned 16,000 cells of the spine

[timing]
max_delay_ns = 1.0            # bound on each clk/ring_clk crossing and asynchronous reset input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0               # 1.0 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0              # ring at 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "rep_*"                # replication bus
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ring_in_*"            # ring from the west
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"           # ring to the east
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "rx*"                  # ingress streams
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "tx*"                  # egress streams
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "st*"                  # verdict strobes
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"                    # every port in every mode: outside driver and load
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 2.25            # the top's share of the 3% static drop per rail

[[goal]]
figure = "bench_port_mbeat_s" # lowest port's accepted rate in the workload run
min = 882

[[goal]]
figure = "bench_verdict_cycles" # largest verdict latency in the latency run
max = 15

[[goal]]
figure = "die_area_um2"       # eight slice outlines, 80 um spine band, channels of at most 12 um
max = 328000
