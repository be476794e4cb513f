# ============================================================================
# ddp_slice_interfaces.sdc  Slice derates, drive, load and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros come with a typical view only, so their delays carry
# twice the cell derate at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set spine_inputs [get_ports {srst_n lq_ready lk_valid lk_data[*] vr_valid[*] vr_data[*]
                             cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] ts_tick}]
set spine_outputs [get_ports {lq_valid lq_data[*] lk_credit vd_valid vd_data[*]
                              cfg_rdata[*] cfg_ack}]
set stream_inputs [get_ports {rx_valid rx_data[*] rx_bytes[*] rx_sop rx_eop rx_err
                              rx_prof[*] tx_ready}]
set stream_outputs [get_ports {rx_ready tx_valid tx_data[*] tx_bytes[*] tx_sop tx_eop
                               tx_err st_valid st_dup}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the slice's registers once
# the tree is built, and from the clock port before.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine side (lq, lk, vd, vr, cfg, ts_tick, srst_n)
set_input_delay  {*}$outside -max 650 $spine_inputs
set_input_delay  {*}$outside -min   0 $spine_inputs
set_output_delay {*}$outside -max 650 $spine_outputs
set_output_delay {*}$outside -min   0 $spine_outputs

# Port side (rx, tx, st)
set_input_delay  {*}$outside -max 480 $stream_inputs
set_input_delay  {*}$outside -min   0 $stream_inputs
set_output_delay {*}$outside -max 480 $stream_outputs
set_output_delay {*}$outside -min   0 $stream_outputs

# Scan chains
set_input_delay  {*}$outside -max 450 $scan_inputs
set_input_delay  {*}$outside -min   0 $scan_inputs
set_output_delay {*}$outside -max 450 $scan_outputs
set_output_delay {*}$outside -min   0 $scan_outputs
