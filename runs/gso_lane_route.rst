gso_lane routing, ECO and final layout
======================================

The lane's global-route database (commit 888da9b's flow, RTL of 1fdc1d2 with
the later lane fixes, see runs.rst) was taken through detailed routing, fill
cells, metal fill, the final report and GDS with ``make lane-final`` (8
threads). Detailed routing ended clean after 60 minutes:

::

  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0195] Start 6th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 211273 um.
  Total number of vias = 392485.

The final report, on OpenRCX parasitics at SS and FF, left setup 6.6 ps short
(TNS -48.8 ps) and hold 1.4 ps short at FF. The setup misses all start at the
core_rst_n input, whose 600 ps outside budget leaves 400 ps for the input
buffer, an AND gate, a fanout buffer and the next-state logic of the drain
registers. The hold miss runs between two gated clock branches (hold_key into
u_gcm.key).

ECO
---

``flow/common/eco.tcl`` (``make lane-eco``, commit d4ab548) reads the routed
database with its SPEF at both corners and the lane SDC, repairs setup and
hold with 5 ps margins, lets only new and resized cells move, destroys the
wires of their nets and routes those again:

::

  worst slack max -8.59
  worst slack min -1.94
  [INFO RSZ-0051] Resized 11 instances: 0 up, 0 up match, 0 down, 11 VT
  [INFO RSZ-0032] Inserted 88 hold buffers.
  eco: 111 cells changed, 230 nets rerouted
  [INFO DRT-0199]   Number of violations = 0.

=========================  ==================  ==================
figure                     routed              after ECO
=========================  ==================  ==================
setup WNS at SS            -6.6 ps             +10.3 ps
setup TNS                  -48.8 ps            0.0 ps
hold WNS at FF             -1.4 ps             +3.5 ps
standard cells             37,701              37,801
router violations          0                   0
utilization (with macros)  49.9%               49.9%
=========================  ==================  ==================

A second ECO run (commit 1c373d8) also buffers the 18 scan ports that
sign-off's electrical check had found bare, and replaces the first:

::

  eco: 18 scan ports buffered
  eco: 133 cells changed, 271 nets rerouted
  [INFO DRT-0199]   Number of violations = 0.

Its final report gives setup +10.3 ps and hold +4.3 ps, and it is the lane's
final layout from here on.

Figures are the flow's own final report. The ECO's detailed route starts with
a full pass of the router and took 35 minutes at 4 threads. The layout
picture of the final lane is runs/gso_lane_final.png.

Sign-off of the base layout
---------------------------

A whole ``signoff run`` on the routed layout before the ECO (out folder
lane_base) passed placement, grid, macros, equiv, lvs, crossings, routing,
power and bench, and failed two checks:

::

  FAIL  ir    drop/VDD: 0.76757 % (at most 0.4), 5.37 mV at clkbuf_1_1__f_core_clk (25.92, 96.93)
              drop/VSS: 0.64114 % (at most 0.4), 4.49 mV at clkbuf_1_1__f_core_clk (25.92, 96.66)
  FAIL  rtl   9 of 3916 registers' next states differ from the RTL: u_header.u_cipher_sum.masked_word[56] ...

The rtl miss comes from two register bits that never change, sum_mask[7] of
lane_gcm and second_addr[0] of lane_loader. Synthesis had replaced them by
constants, while the random-cycle comparison gave the RTL's copies random
values. Both are constants in the RTL since commit 4ebced4, which the routed
netlist already implements, so the layout was kept.

The drop is worst at the large clock buffers. The lane grid feeds the M1 and
M2 rails from M5 straps at a 5.4 um pitch, half the density of the platform
grid, and that is the first change to try in the next pass. It was not
changed in this pass, because it restarts the lane from its floorplan.

Denser M5 grid (trial, not the lane's layout)
---------------------------------------------

The lane was built again from synthesis with the flow of commit 046ac2e: M5
straps at 2.7 um, the outline held at the top's 112.752 x 119.340 um
(LANE_DIE_SIZE; the frozen RTL alone computes one width step less), 4 threads.
It ran in a work folder of its own, so the lane's layout above and the views
that the top reads stayed as they were.

::

  place report: utilization 47.4% with taps and macros
  place report: WNS 42.6 ps, TNS 0.0 ps, hold WNS 9.7 ps
  4_cts report: WNS 7.0 ps, TNS 0.0 ps, hold WNS 4.9 ps
  [INFO DRT-0199]   Number of violations = 0.
  worst slack max 1.74
  worst slack min 0.54

A ``signoff run --only ir`` on that routed database, before its ECO (out
folder trial/lane_ir_ir, its toml a copy of the lane's pointed at the trial's
files):

::

  FAIL  ir  drop/VDD: 0.575 % (at most 0.4), 4.02 mV at clkbuf_1_1__f_core_clk (25.92, 99.09)
            drop/VSS: 0.47886 % (at most 0.4), 3.35 mV at clkbuf_1_1__f_core_clk (25.92, 98.82)

The denser grid took a quarter off the drop, not enough. The worst point is
again the BUFx24 of the clock tree's first level, which the tree builder put
in the 10 um channel between the two buffer SRAMs (x 18.9 to 28.9 um), where
one M5 pair crosses the rails. Further density would not reach 0.4% there;
the next run should keep that buffer out of the channel or split it (a
smaller largest clock buffer). The trial's ECO was stopped, and the lane
stays the layout above in this pass, since its views and GDS are what the
routed top was built on.

Buffer channel without rows (trial, not yet the lane's layout)
--------------------------------------------------------------

The drop picture of the M5 trial showed where the current goes: the worst
cells sit on the M1 rails of the 10 um channel between the two buffer SRAMs,
1.7 um east of the channel's last M5 strap (x 24.25 um), with the rail's
voltage falling monotonically from the strap to the clock tree's root and
first-level BUFx24 (clkbuf_0_core_clk at y 80.19 um, clkbuf_1_1__f_core_clk
at y 99.09 um). Over the SRAMs there is no core M6, so the channel's short M1
rails are fed only where its two M5 straps cross them.

The lane was built again (commit 9b4cfe8, own work folder, 4 threads) with
MACRO_ROWS_HALO_X = 5, so that the channel has no row and holds no cell. A
first try with a hard placement blockage over the channel stopped in
detailed placement (DPL-0033: 328 endcaps of the channel's rows inside the
blockage), so the rows are cut instead.

::

  place report: utilization 47.4% with taps and macros
  place report: WNS 24.0 ps, TNS 0.0 ps, hold WNS 9.5 ps
  4_cts report: utilization 49.5% with taps and macros
  4_cts report: WNS 5.8 ps, TNS 0.0 ps, hold WNS 4.8 ps
  [INFO DRT-0199]   Number of violations = 0.     (detailed route, 2 h 4 min at 4 threads)
  worst slack max -3.30                           (the routed lane, flow SDC, ahead of its ECO)
  worst slack min 0.63

``signoff run --only ir`` on that routed lane before its ECO (out folder
trial/lane_ch_ir):

::

  PASS  ir  drop/VDD 0.30914 % (at most 0.4), 2.16 mV at clkbuf_4_8_0_core_clk_regs (41.31, 72.63)
            drop/VSS 0.25414 % (at most 0.4), 1.78 mV at u_buffer_a.u_mem (10.52, 95.952)

This is the first layout of the lane whose drop meets its share. It is a
trial: the lane's signed layout and the views that the top reads are still
those of lane ECO 2. Adopting it needs the lane's ECO, its views (LEF and
Liberty one corner a session, GDS), a whole sign-off run of the lane, and the
top's GDS and sign-off again on those views; none of that ran in this pass.
The detailed route was slowed by the top's runs beside it.
