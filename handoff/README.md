# Pin orders

The files here are generated and committed for the chip team. Each is the pin
order of one level's final layout, as flow/common/pin_order.tcl writes it in
`make handoff` (build/handoff/NAME/NAME_pins.csv): the edge, the order along
it, the pin, its direction and layer, and its centre in um from the block's
origin.

| file | layout | commit |
|---|---|---|
| gso_lane_pins.csv | lane ECO 3, signed in lane sign-off 4 | 19da3f9 |
| gso_top_pins.csv | top ECO 5 (the third ECO round), the layout of top sign-off run 4 | 943adfd |

The top's file (523 pins) was written at commit 943adfd by the top's rule of `make handoff`, with make told (-o) to take the third round's GDS as it was built.
