# ----------------------------------------------------------------------
# clock_tree_late_group.sdc   One engine clock group made late
# ----------------------------------------------------------------------

# The top's constraints, with the clock gate of one comparator's
# configuration registers in engine 0 given 1.2 ns in place of its own
# delay. That group then lies far behind the engine's root-level
# registers, and the clock tree check must fail on it.
source constraints/tse_top.sdc

set late_gate u_engine0/u_config.g_comparator\[3\].u_clock_gate.u_gate
set_assigned_delay -cell -rise -from [get_pins $late_gate/CLK] -to [get_pins $late_gate/GCLK] 1.2
