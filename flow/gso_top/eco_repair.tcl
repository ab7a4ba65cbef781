# Slew and capacitance repair with a margin (ECO on the routed top). The
# flow's extraction of the routed top read 86 slew misses before its ECO,
# and sign-off's own extraction of the same layout read 122 pins over the
# 320 ps limit at SS (worst 422 ps), so the flow's figures run below
# sign-off's. This repair keeps 20% of the limits in hand; the ECO's own
# repair_design, setup and hold repair follow it.
repair_design -slew_margin 20 -cap_margin 20
