# ============================================================================
# slice_sdc_unmatched.sdc  Bad input: a constraint that matches nothing
# ============================================================================

source constraints/ddp_slice_func.sdc
set_input_delay -clock clk 100 [get_ports no_such_port]
