# Pin orders

The files here are generated and committed for the chip team. Each is the pin
order of one level's final layout, as flow/common/pin_order.tcl writes it in
`make handoff` (build/handoff/NAME/NAME_pins.csv): the edge, the order along
it, the pin, its direction and layer, and its centre in um from the block's
origin.

| file | layout | commit |
|---|---|---|
| gso_lane_pins.csv | lane ECO 3, signed in lane sign-off 4 and lane sign-off 5 | 19da3f9 |
| gso_top_pins.csv | the top after its ECO round and threshold-flavor stage, signed in top sign-off 6 (make signoff 1) and top sign-off 7 (make signoff 2); the same pin order in top sign-off 10 (make signoff 5, release 1.0.1) | 84a0536 |

Both files were first written at the commits of earlier layouts (the top's
at 943adfd, from the third ECO round of an older flow, with make told (-o)
to take that round's GDS as built). make signoff 1 (commit 84a0536, a clean
checkout with an empty build folder, no make -o) ran `make handoff` on the
final layouts of both levels, and the pin orders it wrote are byte for byte
the committed files (523 pins at the top, 705 at the lane).
make signoff 2 (commit 51fdb1d, the top rebuilt from synthesis on a new
flow, no make -o) wrote the top's pin order again, and it too is byte for
byte the committed file; the lane's layout and hand-off were unchanged.
make signoff 5 (release 1.0.1, the mended top built from synthesis in make
signoff 4 and repaired after its ECO) wrote both pin orders again, byte for
byte the committed files.

`make handoff` also writes, in build/handoff/NAME, one SPEF for each level
(NAME.spef), the flow's final extraction and the same extraction as
sign-off's, and one SDC for each mode (NAME_func.sdc, NAME_shift.sdc,
NAME_capture.sdc, NAME_mbist.sdc). OpenSTA's write_sdc writes each SDC from
the final layout with every value resolved, and make reads it back into sta
with the netlist and SPEF before the hand-off is complete. The integration
notes (doc/integration.rst, sections Parasitics and Timing constraints)
give the files' conventions and the read-back figures against sign-off's.
