# ============================================================================
# ddp_top_interfaces.sdc  Top-level port budgets, crossings and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins and derates
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk ring_clk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean arrival of each clock at its registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# clk: port streams (rx, tx, st)
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {rx?_valid rx?_data* rx?_bytes* rx?_sop rx?_eop rx?_err rx?_prof* tx?_ready}]
set stream_outputs [get_ports {rx?_ready tx?_valid tx?_data* tx?_bytes* tx?_sop tx?_eop tx?_err st?_valid st?_dup}]

set_input_delay  {*}$core_clock -min 0   $stream_inputs
set_input_delay  {*}$core_clock -max 400 $stream_inputs
set_output_delay {*}$core_clock -min 0   $stream_outputs
set_output_delay {*}$core_clock -max 400 $stream_outputs

# ----------------------------------------------------------------------------
# clk: replication bus
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_clock -min 0   [get_ports {rep_in*}]
set_input_delay  {*}$core_clock -max 550 [get_ports {rep_in*}]
set_output_delay {*}$core_clock -min 0   [get_ports {rep_out*}]
set_output_delay {*}$core_clock -max 500 [get_ports {rep_out*}]

# ----------------------------------------------------------------------------
# clk and ring_clk: scan chains
# ----------------------------------------------------------------------------
# Chain 135 holds the ring_clk flops; every other chain is on clk.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 135} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core_clock -min 0                $core_scan_inputs
set_input_delay  {*}$core_clock -max $scan_port_delay $core_scan_inputs
set_output_delay {*}$core_clock -min 0                $core_scan_outputs
set_output_delay {*}$core_clock -max $scan_port_delay $core_scan_outputs
set_input_delay  {*}$ring_clock -min 0                [get_ports {scan_in[135]}]
set_input_delay  {*}$ring_clock -max $scan_port_delay [get_ports {scan_in[135]}]
set_output_delay {*}$ring_clock -min 0                [get_ports {scan_out[135]}]
set_output_delay {*}$ring_clock -max $scan_port_delay [get_ports {scan_out[135]}]

# ----------------------------------------------------------------------------
# ring_clk: ring
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]

set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_input_delay  {*}$ring_clock -max 4500 $ring_inputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs

# ring_id is a board strap that is stable whenever the ring is out of reset.
# It is timed as an ordinary ring input with the ring budget, which it meets
# by construction, so it needs no exception.
set_input_delay  {*}$ring_clock -min 0    [get_ports {ring_id*}]
set_input_delay  {*}$ring_clock -max 4500 [get_ports {ring_id*}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The resets are referred to the clock of their synchronizers only so that
# every input has a delay. The bound below replaces that clocked check. The
# delay is given against the clock itself, not its mean arrival, because
# -ignore_clock_latency leaves a reference pin's latency in the arrival, and
# the bound is meant for the way in from the pin alone.
set_input_delay -clock clk      0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# rst_n and ring_rst_n may change at any time and reach only their two-flop
# synchronizers, so the way in is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizers resolve any hold violation of the reset pins.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# clk and ring_clk crossings
# ----------------------------------------------------------------------------
# The ring node crosses by a four-phase handshake through two-flop
# synchronizers and holds its fields stable while req or ack is high, so each
# crossing needs only a bound of one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same crossing, ring side to core side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the return direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
