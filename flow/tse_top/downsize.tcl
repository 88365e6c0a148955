# ----------------------------------------------------------------------
# downsize.tcl          Top level settings of the downsizing stage
# ----------------------------------------------------------------------

# The top's constraints hold every data pin to 1.0 ns. Against the kit's
# 1.5 ns, downsizing took 4,119 cells one size down, setup in the flow
# mode fell from +0.727 to +0.111 ns, and sign-off read four pins up to
# 1.069 ns.
set data_slew_limit 1.0
