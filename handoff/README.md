# Pin orders

The files here are generated and committed for the chip team. Each is the pin
order of one level's final layout, as flow/common/pin_order.tcl writes it in
`make handoff` (build/handoff/NAME/NAME_pins.csv): the edge, the order along
it, the pin, its direction and layer, and its centre in um from the block's
origin.

| file | layout | commit |
|---|---|---|
| gso_lane_pins.csv | lane ECO 3, signed in lane sign-off 4 and lane sign-off 5 | 19da3f9 |
| gso_top_pins.csv | the top after its ECO round and threshold-flavor stage, signed in top sign-off 6 (make signoff 1) and top sign-off 7 (make signoff 2) | 84a0536 |

Both files were first written at the commits of earlier layouts (the top's
at 943adfd, from the third ECO round of an older flow, with make told (-o)
to take that round's GDS as built). make signoff 1 (commit 84a0536, a clean
checkout with an empty build folder, no make -o) ran `make handoff` on the
final layouts of both levels, and the pin orders it wrote are byte for byte
the committed files (523 pins at the top, 705 at the lane).
make signoff 2 (commit 51fdb1d, the top rebuilt from synthesis on a new
flow, no make -o) wrote the top's pin order again, and it too is byte for
byte the committed file; the lane's layout and hand-off were unchanged.

`make handoff` writes one SPEF per corner for each level (NAME_slow.spef,
NAME_fast.spef, NAME_typical.spef in build/handoff/NAME), each the flow's
final extraction of that level: the kit has one extraction model
(rcx_patterns.rules) and one set of layer RC values, so the three files of a
level are the same file, each named for the corner whose Liberty
they go with. Sign-off extracts each corner itself (build/signoff/NAME/parasitics), with
the same model: in top sign-off 6 its SS and FF files were byte for byte the
same.
