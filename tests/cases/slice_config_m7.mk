# ============================================================================
# slice_config_m7.mk  Bad input: slice flow settings that route to M7
# ============================================================================

export DIE_AREA          = 0 0 186.57 154.44
export CORE_AREA         = 1.08 1.08 185.49 153.36
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
