# Laitila-DDP slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                 # twice the planned 27,000 cells of one slice

[timing]
max_delay_ns = 1.0            # longest bound on a path from an asynchronous input

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0               # 1.0 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0              # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "*"                    # every port in every mode: outside driver and load
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.75            # the slice's share of the 3% static drop per rail

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.5 }

[[goal]]
figure = "die_area_um2"       # slice outline at 52% utilization (186.57 x 154.44 um)
max = 28900
