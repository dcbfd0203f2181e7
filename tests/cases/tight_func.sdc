# ============================================================================
# tight_func.sdc  Functional constraints with an unmeetable clock margin
# ============================================================================

source $::env(PROJECT_ROOT)/constraints/lashio_srp/func.sdc

# Uncertainty of most of the period, which no layout of this design meets
set_clock_uncertainty -setup 600 [get_clocks clk]
