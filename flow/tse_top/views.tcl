# ----------------------------------------------------------------------
# views.tcl             Top level settings of the hand-off views
# ----------------------------------------------------------------------

# The bist mode differs from func only in test_bist_mode, so the timing
# view leaves that input free and carries the arcs of both, those of
# test_bist_done and test_bist_fail included.
set model_free_inputs {test_bist_mode}
