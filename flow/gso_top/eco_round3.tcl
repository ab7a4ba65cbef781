# Third ECO round on the routed top, on the second round's extracted layout.
# Top sign-off run 3 on the second round passed slack, crossings and clocks,
# and failed only electrical: two pins over the 320 ps slew limit at SS, on
# one net (_27143_/B at 334 ps, driven by the wire buffer wire14408 at 332
# ps). This round repairs slew and capacitance with a 10% margin under the
# flow's dont-use list, and nothing else: the make rule gives no setup or hold
# margin, since sign-off's slack passed on the second round (the flow's own
# view then reads hold at +8.0 ps and setup only on its scan_en bound), and
# only the changed nets and their neighbours are routed again.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
