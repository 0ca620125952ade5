# ============================================================================
# flow_lowpower.sdc : layout constraints of release 1.4
# ============================================================================
# Units: ps and fF, as the ASAP7 libraries.

source constraints/flow_1ghz.sdc

# ============================================================================
# Multiply and add stages
# ============================================================================

# Stage budget
# The stages' worst paths must end within 12% of the period of each other
# post-route at SS. Repair never lengthens a path that meets its clock, and
# on release 1.4's first routed layouts the third multiply and add stages
# came out near 74% of the period while the first ones stayed near 90%. Each
# stage's register inputs are therefore held to 84% of the period from the
# launching clock pin, which leaves the spread about 10% with room for the
# routed parasitics. Sign-off times these paths against the clock alone.
set stage_budget [expr {0.84 * $core_period}]
set stage_registers [get_cells -quiet {
  lanes*.lane.multiplier.m1_* lanes*.lane.multiplier.m2_* lanes*.lane.multiplier.result*
  banks*.bank.adder.a1_*      banks*.bank.adder.a2_*      banks*.bank.adder.result*
}]
if {[llength $stage_registers] == 0} {
  error "flow_lowpower.sdc: no multiply or add stage register found"
}
set_max_delay $stage_budget -ignore_clock_latency -to [get_pins -of_objects $stage_registers -filter "direction == input && name == D"]
