# ============================================================================
# rsq_probe.eco.sdc : eco repair budget of mem_ready on the frozen top
# ============================================================================
# The frozen top reaches mem_ready through a hold delay cell (HB1xp67, about
# 40 ps at SS) where the probe's budget allows 20 ps for its strip. The late
# change repairs its new cells against that path; sign-off keeps the budget.
set frozen_top_strip_east 45.0
probe_top_inputs {mem_ready} [expr {$budget_memory + $late_derate * $frozen_top_strip_east}]
