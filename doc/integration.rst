Moroni-GSO integration notes
============================

Moroni-GSO is delivered as one hard block, gso_top, which contains four
placements of the hardened cipher lane gso_lane. The NIC carries two blocks,
one for each 50 GbE port. The block is fed from bumps directly, uses every
metal layer up to M9 and leaves no routing resource over its area to the
chip. Coordinates are in um from the block's lower-left corner, north up.

Measured figures come from release 1.0.1 (commit 47834ef): the lane of
release 1.0 and the top that make signoff 4 built from the mended RTL, with
the route repair of make signoff 5, signed by make signoff 5 and by both
release runs (runs/make_signoff_5.rst), unless a row says otherwise. The LEF abstract of
the final layout is the reference for every coordinate.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - value
   * - die
     - 372.600 x 248.400 um (3:2, 92,554 um2)
   * - core
     - inset 1.08 um from the die edge on every side
   * - keep-out for the thermal monitor
     - x 124.200 to 164.200, y 208.400 to 248.400, on the north edge
   * - signal layers
     - M1 to M7 at the top, M1 to M6 inside a lane
   * - supply layers
     - M1 and M2 rails, M5 to M9 straps, bump pads on M9
   * - lanes
     - 110.592 x 117.180 um each, u_lane0 north-west (MY), u_lane1 north-east
       (R0), u_lane2 south-west (R180), u_lane3 south-east (MX)

The previous layout's die was 375.840 x 250.560 um with no core inset. With
the core on the die edge the first row's VSS rails had no via to the grid,
and the inset moves every row inside it.

The keep-out holds no cells of the block and no metal of M1 to M7. The
block's M8 and M9 straps pass over it, and one VSS bump stands over it (see
Bump map). The monitor's wiring must therefore reach it from the north edge
on M7 or below.

Pins
----

Signal pins lie on three edges, and the north edge has none.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 10 42

   * - edge
     - band
     - layers
     - pins
     - interfaces
   * - west
     - y 118.260 to 130.140
     - M4, M6
     - 156
     - ingress
   * - east
     - y 118.260 to 130.140
     - M4, M6
     - 148
     - egress, out_abort
   * - south
     - x 120.592 to 252.008
     - M5, M7
     - 219
     - scan, register port, clocks, resets, TAP

The west and east bands are the mouths of the channels between the lanes
through which the ingress and egress buses cross the block, so the DMA should
approach from the west and the MAC from the east. The south band spans the
column between the two south lanes. Within a band the pins alternate between
the two layers, each pin on a track and two tracks clear of the last pin on
its layer.

The pin order is written by flow/common/pin_order.tcl from the final layout
when ``make handoff`` runs, into build/handoff/gso_top/gso_top_pins.csv and
build/handoff/gso_lane/gso_lane_pins.csv. Each row gives the edge, the
position along it (south to north, or west to east), the pin, its direction,
its layer and its centre. The order along each edge is the following:

* west, from south: in_tdata[0] to in_tdata[127], in_tkeep[0] to
  in_tkeep[15], in_tlast, in_tuser[0] to in_tuser[8], in_tvalid, in_tready
* east, from south: out_tdata[0] to out_tdata[127], out_tkeep[0] to
  out_tkeep[15], out_tlast, out_tvalid, out_abort, out_tready
* south, from west: scan_en, test_mode, scan_in[0] to scan_in[63], reg_req,
  reg_we, reg_addr[0] to reg_addr[11], reg_wdata[0] to reg_wdata[31],
  reg_ack, reg_rdata[0] to reg_rdata[31], core_clk, reg_clk, core_rst_n,
  reg_rst_n, tck, trst_n, tms, tdi, tdo, tdo_en, scan_out[0] to
  scan_out[63]

``make handoff`` writes the pin orders of the final layouts (523 top pins,
705 lane pins), byte for byte the files in handoff/. gso_lane has 705 pins, all on its west edge between y 1.08 and
55 um of its own frame, on M4 and M6, each 1 um long into the lane so that
the top can land a via on it from M7.

Bump map
--------

The bumps form one array at 50 um pitch, centred on the die, with VDD and
VSS alternating in both directions. It has as many columns and rows as fit
with every 16 um pad inside the die, which is 8 by 5 on this die. Bump
(i, j) stands at x = 11.3 + 50i, y = 24.2 + 50j, for i = 0 to 7 and j = 0
to 4, and is VDD when i + j is even, so each rail has 20 bumps.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 11.3
     - 61.3
     - 111.3
     - 161.3
     - 211.3
     - 261.3
     - 311.3
     - 361.3
   * - 224.2
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 174.2
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 124.2
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 74.2
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 24.2
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Bump (3, 4) at (161.3, 224.2) is a VSS bump over the keep-out. Its current
runs on M8 and M9 and reaches M7 outside the keep-out.

Each pad is taken as 16 um square on M9. M8 and M9 are covered by straps
1.5 um wide with 1.0 um spacing, VDD and VSS alternating at 5 um a pair, M8
running east-west and M9 north-south. The mesh is offset from the die so
that on M9 a VSS strap is centred 1.25 um west of each bump centre and a VDD
strap 1.25 um east of it, and on M8 likewise 1.25 um south and north. Three
straps of a bump's own rail therefore lie under its pad, and the chip's bump
vias must land only on those. Sign-off feeds each rail at nine points under
each of its pads (three straps, three points each), 180 points a rail.

The chip's bump grid must fall on these positions. If it lands elsewhere,
the map moves with it, and the block's mesh offset and its drop run are
redone for the new positions.

The M6 tracks of both levels start at the 12 nm offset of M4 instead of the
platform's 16 nm, so that a lane mirrored in y keeps its pins on track. The
chip's track plan over the block must use the same offset.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V typical, 0.63 V at the slow
corner and 0.77 V at the fast corner.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 20 66

   * - layer
     - level
     - use
   * - M1, M2
     - both
     - rails on every row
   * - M5
     - both
     - straps 0.12 um wide, at 5.4 um in the top's column and 2.7 um in the
       lane, and over the SRAMs to join their M4 rails
   * - M6
     - both
     - straps 0.288 um wide at 5.4 um, which in a lane are its supply pins
   * - M7
     - top
     - straps 0.544 um wide at 10.8 um over the whole die, lanes included,
       stopping at the keep-out
   * - M8, M9
     - top
     - the mesh under the bumps described above

A lane has no supply layer above M6. The top's M7 straps cross the lanes and
drop vias onto the lanes' M6 straps, which is the only path by which a lane
is fed. The chip must not route over the block, because M7 to M9 carry
the block's own supply and signals everywhere.

The static drop on each rail, from the bump pads to the cells, must be at
most 3% at 1.25 times the greater of the workload power and the MBIST power.
At workload power the limit is therefore 2.4%, shared as 2.0% for the top
(bump pads to the lanes' M6 straps, 14 mV) and 0.4% for the lane (its M6
straps to its cells, 2.8 mV). The drops of the two levels add, because a
lane is fed through the top's grid. The drop in the package and the bumps is
the chip's and is not part of these shares.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - figure
     - value
     - run
   * - workload power, gso_top with its lanes
     - 172.1 mW
     - top sign-off 10
   * - workload power, one gso_lane
     - 28.0 mW
     - lane sign-off 9
   * - MBIST power
     - 144.9 mW top, 20.6 mW lane, below the workload at both levels
     - MBIST power runs on the same layouts (make check-power)
   * - top drop at workload power
     - VDD 1.52%, VSS 1.49%
     - top sign-off 10
   * - lane drop at workload power
     - VDD 0.240%, VSS 0.281%
     - lane sign-off 9
   * - drops at 1.25 times the greater power
     - top 1.897% (share 2.5%), both levels 2.248% (at most 3%)
     - make check-power in make signoff 5

At 0.7 V the workload draws about 250 mA, which is about 12 mA for each VDD
bump. Every figure in the table is an estimate, because the SRAMs' power is
the fixed 3 mW for each 256x64 and 8 mW for each 256x256 macro and their
Liberty is typical only.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 30 30

   * - clock
     - func, mbist
     - shift, capture
     - insertion delay, slow corner
     - insertion delay, fast corner
   * - core_clk
     - 1.0 GHz
     - 100 MHz
     - 347 to 494 ps
     - 238 to 361 ps
   * - reg_clk
     - 200 MHz
     - 100 MHz
     - 56 to 64 ps
     - 37 to 43 ps
   * - tck
     - 50 MHz
     - 50 MHz
     - 113 to 120 ps rising, 134 to 143 ps falling
     - 82 to 87 ps rising, 94 to 99 ps falling

The insertion delays are the shortest and longest clock tree paths, from a
rising edge at the pin, in the Liberty views that ``make handoff`` wrote in
make signoff 5 from the layout of top sign-off 10, one corner a session.
For tck the second range is that of the registers clocked on its falling
edge (the TAP's instruction register, MBIST_CTRL and its start request,
tdo and tdo_en), from a falling edge at the pin. The three clocks are
asynchronous to each other in functional use, and the block synchronizes
every crossing.
Uncertainty is 30 ps for setup and 8 ps for hold on every clock.

In shift and capture the tester drives core_clk and reg_clk from one 100 MHz
edge. In capture it must pulse the two clocks in separate cycles, because
their trees differ by about 370 ps at the slow corner (mean register
arrivals of 441.8 and 74.0 ps in make flat-timing) and the paths between
them have no hold check in that mode.

The lanes are clocked early. The top's tree reaches each lane's core_clk pin
ahead of the mean arrival at the top's registers by the lane's insertion
delay, taken as the mean register latency that the lane's views record at
each corner (206.9 ps at the slow corner and 138.3 ps at the fast corner;
make flat-timing reads 206.5 to 207.4 ps and 133.7 to 133.9 ps for the four
lanes of the final top). Each lane is fed from the clock port apart from
the register tree, and buffers at its pin set its arrival at every corner.
Lane and top registers are then clocked together, which keeps hold at the
lane boundary from needing thousands of delay cells. The balance is not
exact. On the final top (make flat-timing in make signoff 5) the mean
arrival at the top's core_clk registers is 441.8 ps at the slow corner and
291.1 ps at the fast corner; the lanes' registers are 3.8 to 4.9 ps late
against it at the slow corner and 7.8 ps early to 3.5 ps late at the fast
corner. Flat setup and hold meet in every mode at both corners (setup
+26.7 ps at the slow corner, hold +3.6 ps at the fast corner). The port
registers inside the lanes sit 35.2 to 36.8 ps from the mean of the top
registers that face them at the slow corner and 21.5 to 28.1 ps at the fast
corner, against the 50 ps port-register skew, and make clock-check
passes.

The clock pins of the six SRAMs at the top stay on the tree builder's own
tree (flow/gso_top/clock_prepare.tcl takes only the lanes' clock pins off
before the tree is built). An earlier build that hung the SRAMs on the
nearest register leaf afterwards clocked them up to 300 ps after the
registers that write them, and its hold repair then needed thousands of
buffers (runs/gso_top_closure.rst, section Clock tree).

Resets
------

core_rst_n, reg_rst_n and trst_n are asynchronous pins, active low. The
block passes both the assertion and the release of core_rst_n and reg_rst_n
through a two-stage synchronizer in their own clock domain, so both need
their clocks running while they are low.

.. list-table::
   :header-rows: 1
   :widths: 14 18 22 46

   * - reset
     - clocks running
     - minimum length
     - takes effect
   * - core_rst_n
     - core_clk, reg_clk
     - 24 core_clk cycles (24 ns)
     - top logic at the third rising edge after the pin changes, or the
       fourth when the first sample is metastable, and the lanes two edges
       later
   * - reg_rst_n
     - reg_clk, core_clk
     - 4 reg_clk cycles (20 ns)
     - at the third rising edge of reg_clk, or the fourth
   * - trst_n
     - none
     - 1 ns, released with TMS high
     - at once, asynchronously

The lanes take the synchronized core reset from a register of the top and
register it again at their own port, so they enter and leave reset two
core_clk edges after the top's own logic. The 24-cycle minimum covers those
two edges. Each minimum is derived in the Moroni-GSO specification, section
Minimum reset lengths. With a shorter core reset, reg_ack for an access
performed before the reset can come after the pin rises.

At power-up all three resets are asserted together, with core_clk and
reg_clk running, for at least their minimum lengths. They may be released in
any order. In shift and capture, test_mode takes each reset pin directly.

After a core reset the block sweeps every flow's config word to invalid (256
cycles), then raises in_tready and opens the flow table, and STATUS[20] reads
1. The host must commit its flows again. In the four-state simulation of the
RTL, with core_rst_n released at 24.1 ns, STATUS[20] first read 1 at
322.5 ns. The first host buffer after the reset is discarded up to its
in_tlast and counted as dropped, so the DMA need not align the reset with a
buffer boundary.

DMA and MAC
-----------

The ingress and egress buses are registered next to their pins. The budgets
below are the delays that the chip's own paths may take outside the block,
within each clock's period. Sign-off drives every input from a BUFx4 and
loads every output with 4 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 18 40 14 28

   * - interface
     - ports
     - clock
     - input and output delay
   * - ingress
     - in_tvalid, in_tready, in_tdata, in_tkeep, in_tlast, in_tuser
     - core_clk
     - 450 ps
   * - egress
     - out_tvalid, out_tready, out_tdata, out_tkeep, out_tlast, out_abort
     - core_clk
     - 400 ps
   * - register port
     - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - reg_clk
     - 2.2 ns
   * - TAP
     - tms, tdi, tdo, tdo_en
     - tck
     - 8 ns
   * - scan
     - scan_en, scan_in, scan_out
     - core_clk
     - 4 ns in shift and capture
   * - clocks and resets
     - core_clk, reg_clk, tck, core_rst_n, reg_rst_n, trst_n
     -
     - resets asynchronous

The datagram on the egress carries no FCS, so the MAC appends it. Within a
frame out_tvalid can drop, because a lane delivers 8 bytes a cycle, which
is above the 50 GbE line rate but below one beat every cycle. out_abort is
high in every cycle in which the egress is in reset, and out_tvalid is then
low. The MAC must discard a frame that it has partly received when it sees
out_abort high, because a core reset alone can cut a datagram, and the next
datagram would otherwise be joined to it. The ingress and egress formats are
given in the Moroni-GSO interface.

Estimates
---------

These figures rest on models that are not sign-off quality, and are
estimates wherever they appear:

* timing of every path through an SRAM macro, because the kit's macro
  Liberty is typical only (0.7 V, 25 C), and sign-off applies 10% of derate
  to it
* the macros' power, which is the fixed 3 mW and 8 mW above
* the top's timing, power and drop with the lanes as abstracts (LEF and
  Liberty views of the routed lane), which the flat timing run checks by
  reading both final netlists together with their own parasitics
* the block's own Liberty views, which model the block's ports for the chip
  and are written one corner a session from the top's constraints

Test access
-----------

The block has 64 scan chains, from scan_in[63:0] to scan_out[63:0], with
scan_en and test_mode, shifted at 100 MHz. Chain 16k + j runs from its
scan_in pin through a top segment, a lockup latch clocked by the top's
core_clk, and chain j of lane k, which ends on the lane's own lockup latch,
then back to the top's scan_out pin. Lane 0 is the north-west lane, lane 1
the north-east, lane 2 the south-west and lane 3 the south-east. The flops of
the TAP and of the two reset synchronizers are on no chain. The stitching
places a buffer (BUFx2) at each of the 128 scan pins after global placement,
so that the routed scan nets are repaired with the rest.

.. list-table:: Scan chains of the final top (make scan-shift-top in make signoff 5)
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - scan flops
     - 21,731, of which 3,791 in each lane
   * - flops a chain
     - 338 to 340, a lane chain of 236 or 237 among them
   * - lockup latches
     - 130, two on each chain and one more on chains 32 and 48
   * - shift cycles for one pattern
     - 744 at 100 MHz
   * - scan shift simulation
     - 64 of 64 chains pass

The TAP joins the chip's JTAG chain. It has a 4-bit IR, captured as 0001
and reset to IDCODE. EXTEST and SAMPLE/PRELOAD select BYPASS, because the
chip's pad ring holds the boundary cells. tdo changes on the falling edge of
tck, and tdo_en is high in Shift-IR and Shift-DR for the chip's tdo
multiplexer.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 10 20 10 60

   * - IR
     - register
     - bits
     - contents
   * - 0x0
     - EXTEST
     - 1
     - selects BYPASS
   * - 0x1
     - IDCODE
     - 32
     - 0x16550001
   * - 0x2
     - SAMPLE
     - 1
     - selects BYPASS
   * - 0x8
     - MBIST_CTRL
     - 1
     - bit 0, start request, cleared by Test-Logic-Reset
   * - 0x9
     - MBIST_STATUS
     - 32
     - [0] done, [1] busy, [15:2] fail per macro, [31:16] core cycles of the
       last run
   * - other
     - BYPASS
     - 1
     -

MBIST tests all 14 macros together with March C-, with core_clk at 1.0 GHz.
A run goes as follows:

#. Release the resets after their minimum lengths and wait for the sweep
   (STATUS[20], or about 300 ns).
#. Load IR 0x8 and shift 1 into MBIST_CTRL. The run starts at Update-DR.
   The block closes in_tready and the flow table, drains the records already
   in the lanes to the MAC and then runs March C-.
#. Load IR 0x9 and poll MBIST_STATUS until busy reads 0 and done reads 1.
#. Read MBIST_STATUS. Bits 2 to 15 are the fail bits of lane 0 buffer A,
   lane 0 buffer B, lane 1 A, lane 1 B, lane 2 A, lane 2 B, lane 3 A,
   lane 3 B, key bank 0, key bank 1, sequence bank 0, sequence bank 1,
   config bank 0 and config bank 1, and bits 16 to 31 the cycle count.
#. Commit the flows again, because the run ends by sweeping every config
   word to invalid.

A passing block reads 0x0a070001, that is done, no fail bit and 2,567
cycles, against 10,000 allowed. The fail bits and the cycle count read 0
unless done reads 1. The MBIST check on the gate-level netlists (make
mbist-sim, scripts/mbist_sim.py) runs this procedure through the TAP. On the
final netlists, in make signoff 5, it passed for all 14 macros in 2,567
cycles and reported a stuck bit planted in lane 2 buffer B for that macro
alone (runs/make_signoff_5.rst).

Views
-----

``make handoff`` writes these views of both levels into build/handoff.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - view
     - gso_top
     - gso_lane
   * - GDS
     - final layout, lanes included
     - final layout
   * - LEF abstract
     - pins, obstructions on M1 to M9
     - pins, obstructions on M1 to M6, M6 supply straps
   * - Liberty
     - slow, fast and typical corners
     - slow, fast and typical corners
   * - Verilog netlist
     - final netlist, lanes as instances
     - final netlist
   * - SPEF
     - gso_top.spef, the final layout's extraction, for every corner
     - gso_lane.spef, as for the top
   * - SDC
     - gso_top_func.sdc, gso_top_shift.sdc, gso_top_capture.sdc,
       gso_top_mbist.sdc
     - gso_lane_func.sdc, gso_lane_shift.sdc, gso_lane_capture.sdc,
       gso_lane_mbist.sdc
   * - pin order
     - gso_top_pins.csv
     - gso_lane_pins.csv

The scan shift and MBIST simulation results are kept in runs/.

Parasitics
----------

Each level has one SPEF, the flow's final extraction, which goes with the
slow, fast and typical Liberty alike. The kit has one extraction model
(rcx_patterns.rules, one process corner), so there is nothing to extract
per corner. Sign-off extracts each level again after setting the via
resistances. On the final layouts its SS, TT and FF files are the flow's
file byte for byte apart from the date line, 34,374 nets at the top and
36,957 in the lane, because the flow's layer setup (the kit's setRC.tcl) already gives V1
to V8 the same resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2
on V6 and V7, 6.3 on V8). The one value that differs is V9, 6.3 ohm in
sign-off and none in the flow, and no signal net reaches it.

.. list-table:: Nets in the flow's and sign-off's extraction
   :header-rows: 1
   :widths: 14 30 28 28

   * - level
     - net
     - total capacitance
     - resistance
   * - gso_top
     - out_tready
     - 5.826 fF
     - 1,100.6 ohm
   * - gso_top
     - core_clk
     - 13.469 fF
     - 2,177.9 ohm
   * - gso_top
     - pt_east_keep[13], the largest
     - 58.254 fF
     - 4,701.2 ohm
   * - gso_lane
     - core_clk
     - 9.571 fF
     - 1,453.7 ohm
   * - gso_lane
     - ct_ready
     - 1.750 fF
     - 290.4 ohm
   * - gso_lane
     - net3598, the largest
     - 32.648 fF
     - 6,976.5 ohm

The figures are the same in both files.

Timing constraints
------------------

Each mode of each level has its own SDC, written by OpenSTA's write_sdc
(scripts/handoff_sdc.tcl) from the final layout after constraints/NAME.sdc
has been read as sign-off reads it. Every value is resolved, so a file
sources nothing and reads no environment variable. The clocks are
propagated, times are in ps and capacitances in fF, and the file opens
with set_units to say so.

The port budgets are counted from the register whose clock arrival is
nearest the mean arrival of its clock (``-reference_pin``). The file is
written from one session that holds the SS and FF corners, so that register
is the one that stays nearest the mean at both. Sign-off times one corner a
session and takes the register nearest the mean at that corner, so a worst
path through a port can read a fraction of a picosecond differently (table
below). On release 1.0's top, a file written from the SS corner alone gave
sign-off's SS figures exactly, but it read the top's hold at FF as 4.58 ps
against sign-off's 2.59 ps. Each SRAM derate appears twice, once for the copy of the SRAM
Liberty read for each corner.

Sign-off also times recovery and removal and clock-gating checks, which are
tool settings and not part of an SDC. Where the SDC is read into OpenSTA
with the kit's Liberty, the condition on the clock gate's falling arc
(ICGx*, ``when : "(ENA) + (!ENA * SE)"``) must be taken out of the SEQ
files, as sign-off and make flat-timing do. Otherwise OpenSTA drops the
rising arc as well wherever scan_en or test_mode holds the gate open, and
the registers behind the gate are unclocked.

``make handoff`` reads each file back into sta with the hand-off's netlist
and SPEF, one corner a session (scripts/check_sdc.tcl). It fails when a
command in the file gives any message, such as an error or an object that
matches nothing, or when the worst setup or hold slack differs from the
writing session's by more than 1 ps. The read-back figures on the final
layouts (make handoff in make signoff 5) are below, in ps, against
sign-off's runs lane release 2 (the same lane) and top sign-off 10. The
func and mbist modes give the same figures, as do shift and capture.

.. list-table:: Worst slack read back from the hand-off SDC
   :header-rows: 1
   :widths: 12 12 10 14 14 19 19

   * - level
     - mode
     - corner
     - setup
     - hold
     - sign-off setup
     - sign-off hold
   * - gso_lane
     - func
     - SS
     - 21.46
     - 15.83
     - 21.21
     - 16.01
   * - gso_lane
     - func
     - FF
     - 162.56
     - 4.75
     - 162.26
     - 4.75
   * - gso_lane
     - shift
     - SS
     - 4,192.36
     - 15.83
     - 4,192.60
     - 16.01
   * - gso_lane
     - shift
     - FF
     - 4,273.86
     - 4.75
     - 4,274.16
     - 4.75
   * - gso_lane
     - capture
     - SS
     - 4,192.36
     - 15.83
     - 4,192.60
     - 16.01
   * - gso_lane
     - capture
     - FF
     - 4,273.86
     - 4.75
     - 4,274.16
     - 4.75
   * - gso_lane
     - mbist
     - SS
     - 21.46
     - 15.83
     - 21.21
     - 16.01
   * - gso_lane
     - mbist
     - FF
     - 162.56
     - 4.75
     - 162.26
     - 4.75
   * - gso_top
     - func
     - SS
     - 29.66
     - 11.32
     - 28.99
     - 10.96
   * - gso_top
     - func
     - FF
     - 254.28
     - 4.82
     - 254.28
     - 4.77
   * - gso_top
     - shift
     - SS
     - 430.92
     - 11.32
     - 430.92
     - 10.96
   * - gso_top
     - shift
     - FF
     - 579.53
     - 4.82
     - 579.53
     - 4.77
   * - gso_top
     - capture
     - SS
     - 430.92
     - 11.32
     - 430.92
     - 10.96
   * - gso_top
     - capture
     - FF
     - 579.53
     - 4.82
     - 579.53
     - 4.77
   * - gso_top
     - mbist
     - SS
     - 29.66
     - 11.32
     - 28.99
     - 10.96
   * - gso_top
     - mbist
     - FF
     - 254.28
     - 4.82
     - 254.28
     - 4.77

The largest difference from sign-off is the top's setup at SS in func and
mbist, 0.67 ps above sign-off's, because that worst path starts at an input
port (out_tready), whose budget counts from the reference register. The
typical corner is not read back.
