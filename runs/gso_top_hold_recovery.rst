Top hold and clock recovery
===========================

Release 1.0's top (17745db, signed in top sign-off 7 and top release 2)
carries 6,879 hold buffers, all BUFx2_ASAP7_75t_R, in 35,788 placed cells,
and its hold at FF is thin (+2.6 ps in sign-off, +1.4 ps flat). This record
follows the work on that netlist: where the buffers sit, why the flow's own
view disagreed with sign-off, which clock and scan structures made the
repair necessary, and the trial top built on the changed flow. The lane is
release 1.0's layout throughout; no cause found here lies inside it.

Release 1.0 baseline
--------------------

Hold buffers of the final top by the stage that inserted them and the group
of endpoints that their chain serves. A chain that ends on a gate counts for
the endpoints behind that gate. Written by ``make hold-census``
(scripts/hold_buffers.tcl, scripts/hold_census.py) on release 1.0's build;
the stages are those of make signoff 2, whose layout release 1.0 signs.

=============================================  =====  ============  =====  =====
group                                          tree   global route  ECO    total
=============================================  =====  ============  =====  =====
scan shift paths                               1,547  272           2,304  4,123
SRAM pins (1,082 of them write data)           911    29            160    1,100
flow-state registers (stage3_key, read_config) 501    126           191    818
lane outputs into the egress                   15     299           31     345
ingress and other input ports                  242    2             4      248
other registers                                51     29            77     157
crossings (register port, TAP, resets)         37     1             45     83
lane inputs                                    1      0             4      5
total                                          3,305  758           2,816  6,879
=============================================  =====  ============  =====  =====

No buffer was added by the detailed route. Top release 2 gave these figures
for the same layout:

==================================  =================================
cells at synthesis / placed         26,439 / 35,788
standard-cell area                  5,270.4 um2
workload power (TT)                 172.2 mW, of which SRAMs 157.1 mW,
                                    leakage 0.82 mW (0.5%)
MBIST power (TT)                    144.9 mW, of which SRAMs 127.6 mW,
                                    leakage 0.82 mW
==================================  =================================

======== ===== ===== ===== ===== ===== =====
mode     setup                hold
-------- ----------------- -----------------
\        SS    TT    FF    SS    TT    FF
======== ===== ===== ===== ===== ===== =====
func     25.9  152.3 218.9 7.5   8.7   2.6
shift    510.9 599.2 638.1 7.5   8.7   2.6
capture  510.9 599.2 638.1 7.5   8.7   2.6
mbist    25.9  152.3 218.9 7.5   8.7   2.6
======== ===== ===== ===== ===== ===== =====

(worst slack in ps). The base route of release 1.0 stopped after its first
repair round, by design, with about 1,300 violations; the ECO then routed
all 23,462 signal nets again from the guides (80 minutes at 11 threads).

Correlation
-----------

Three ways of reading the same final layout (release 1.0's eco_vt
database and its 6_final.spef, worst slack in ps):

==========================================  =============  ===========
session                                     setup SS       hold FF
==========================================  =============  ===========
SDC, then SPEF per corner (the ECO and the  16.5           10.6
threshold-flavor stage of release 1.0)
SPEF per corner, then SDC                   26.4           3.3
sign-off (one corner a session, SPEF first) 25.9           2.6
==========================================  =============  ===========

The paths that moved are all port paths: out_tready into the egress skid
buffer for setup, in_tdata[77] and the scan inputs for hold. The port
budgets (the sign-off command's at_mean_arrival) pick the register nearest
the mean clock arrival as the input delay's reference pin when the SDC is
read, so read before the extraction they pick it from an unextracted tree.
The ECO and the threshold-flavor stage therefore saw the ports 7 ps better
in hold and 10 ps worse in setup than sign-off, which is why a 15 ps ECO
margin left +2.6 ps. Both scripts now read the SPEF first
(ECO_SDC_AFTER_SPEF at the top; the lane's ECO keeps its order so that it
rebuilds release 1.0's lane).

The remaining 0.7 ps at FF come from loading both corners in one session:
the reference register that is nearest the mean at both corners is not the
one that sign-off picks at FF alone. The hand-off SDCs, written from a
two-corner session, read the same 3.28 ps (doc/integration.rst).

The extraction is the same in both: the flow's 6_final.spef and sign-off's
parasitics file differ only in their date line at both levels, since the
platform's layer setup already holds sign-off's via resistances for V1 to
V8 and no signal uses V9.

The flow's last timing report is now flow/common/timing_report.tcl
(``make top-timing``): one corner and one mode a session, SPEF first, with
the kit's Liberty that has the clock-gate condition taken out, as flat
timing and the hand-off use it. With the stock Liberty the ICGs pass no
clock once test_mode sets their test enable, the gated registers drop out
of the mean arrival, and shift mode read the ingress hold 5 ps high (7.6
against 2.6 ps). On
release 1.0's layout it gives sign-off's worst slack in every path group:

=========  =========  ==========  ============  ============
mode       group      check       report (ps)   sign-off (ps)
=========  =========  ==========  ============  ============
func       core_clk   setup SS    25.9          25.9
func       path delay setup SS    78.0          78.0
func       core_clk   hold FF     2.6           2.6
func       reg_clk    hold FF     15.1          15.1
func       tck        hold FF     18.7          18.7
func       core_clk   hold SS     7.5           7.5
shift      path delay setup SS    510.9         510.9
shift      core_clk   hold FF     2.6           2.6
=========  =========  ==========  ============  ============

Margins set from these measurements:

- ECO_HOLD_MARGIN 7 ps (was 15): the +5 ps target, the 0.7 ps of the
  two-corner session, and 1.3 ps for the new wires of the nets that the ECO
  routes again.
- The 10 ps of extra hold uncertainty on the registers that capture lane
  outputs stays. Measured on release 1.0 between top release 2 (timing
  views) and flat timing of make signoff 3: u_lane1/ct_data[24] into
  lane_data[152] 26.7 against 15.1 ps, lane 3's ct_data[29] into
  lane_data[413] 27.6 against 17.2, lane 2's 38.2 against 27.7, lane 0's
  39.4 against 27.5, so the views read 10.4 to 11.9 ps high. With the ECO's
  7 ps over the flow's 18 ps uncertainty, the views hold at least 17 ps
  and flat timing at least 5 ps.
- HOLD_SLACK_MARGIN 5 ps at the tree and global route stages stays; the ECO
  repairs what extraction adds (see the trial below).

Causes
------

The buffers were taken out of release 1.0's final netlist in an analysis
session (remove_buffers on every hold* instance, routed parasitics kept on
the other nets, FF only, flow mode); 4,388 endpoints then fell below 15 ps.

- Scan shift paths (4,123 buffers). The stitching after global placement
  runs a serpentine over 4 um stripes, so 3,038 of the 6,497 links joined
  flops on different clock leaves, at a median skew of 11 ps against a
  clock-to-output of about 15 ps at FF; with the ECO's 15 ps margin half
  the links took buffers. flow/gso_top/scan_reorder.tcl, in the tree stage
  before repair, orders each single-clock run of a chain leaf by leaf, the
  latest leaf first, nearest flop within a leaf, keeping the run's members,
  its first flop and its last. On release 1.0's tree (hold buffers removed,
  placement parasitics)::

    scan reorder: 105 buffers left without a load removed
    scan reorder: 6497 links, 5520 reconnected; links between leaves 3038 before, 860 after
    SI hold fast: endpoints under 5 ps 707 before, 153 after; under 15 ps 2404 before, 1064 after

- SRAM write data (1,082). The fakeram model asks 50 ps of hold at every
  corner, against a data path of about 45 ps at FF from the register
  port's key pipeline (g_stage word registers) through the write mux. The
  SRAM clock pins stand 0 to 20 ps after those registers. Clocking the
  SRAMs earlier is barred by their address setup: +28.5 ps at SS into
  u_config1's addr_in, from u_flow_state.sweeping, one flop that selects
  the address of all six SRAMs. Left as is.
- stage3_key (about 500 of the flow-state group). The gated tree of
  u_flow_state.stage3_clk has a branch behind a long-wire buffer of the
  clock repair (wire8540) whose seven leaves arrive 340 to 379 ps at FF,
  against 278 to 296 ps for the gate's other leaves and 294.6 ps mean for
  the SRAM read registers (mbist_rdata_key*) that launch into stage3_key.
  Moving that buffer's input up the gated tree brought its leaves to the
  others, but the long wire then slowed the gate itself and every leaf
  came 53 to 70 ps later, so the attempt was not kept.
- Ingress (248). The ingress registers sit 36 ps after the mean clock
  arrival from which the port budgets count (about 298 against 258 ps at
  FF), and the input's minimum delay is 0.
- Lane outputs (345). These follow from the 10 ps of extra uncertainty
  above; without it flat timing read lane outputs at 5 ps.

A third attempt, delaying leaves whose registers launch short paths by
buffers in front of them (as far as the hold into them and the setup out of
them allowed, ports and lane-facing registers left alone), was tried on the
trial's tree with its hold buffers removed. It changed 26 leaves by one
BUFx4 each (20 to 27 ps) and took the FF hold deficit below 5 ps from
18,827 to 15,487 ps summed over endpoints (1,167 to 1,106 endpoints) in 704
seconds; the buffer's smallest step was larger than the room left at most
leaves, so it was not kept.

Trial top
---------

The flow of c2b33ae from release 1.0's placement (placement and everything
before it unchanged): scan reorder in the tree stage, base route to no
violations, ECO with the SDC after the SPEF, a 7 ps hold margin and
rerouting of only the changed nets and their row neighbours.

::

    scan reorder: 6497 links, 5521 reconnected; links between leaves 3038 before, 860 after
    tree stage:   [INFO RSZ-0032] Inserted 2235 hold buffers.     (release 1.0: 3305)
    global route: [INFO RSZ-0032] Inserted 761 hold buffers.      (758), no overflow
    detailed route: [INFO DRT-0199]   Number of violations = 0.   (76:47 at 11 threads)
    eco:          worst slack max 11.80 / min -15.17 before repair
    eco: 616 cells changed, 2943 nets rerouted, 0 of them for the source's route violations
    [INFO DRT-0199]   Number of violations = 10247.       (the ECO route's first pass, 23:26)
    [INFO DRT-0199]   Number of violations = 689.         (first repair round)
    [ERROR DRT-1231] Pin u_egress.u_skid.out_tdata\[102\]$_DFFE_PP_/SE does not have access point
    eco: route stopped at u_egress.u_skid.out_tdata\[102\]$_DFFE_PP_/SE without an access point; 40 nets near it freed, attempt 2

The tree stage's scan reorder cut that stage's scan buffers from 1,547 to
342 and its hold buffers from 3,305 to 2,235; global route added 761, about
as many as before. The base route now runs to no violations (76:47 at 11
threads, against 52:58 for the two rounds of release 1.0), and the ECO,
reading the extraction as sign-off does, changed 616 cells where release
1.0's changed 3,092, and freed 2,943 nets where release 1.0's freed every
one of 23,462.

The ECO's route of only those nets met the router's DRT-1231 in its second
repair round, on the scan enable pin of an unchanged egress flop, as the
full reroute of release 1.0 was written to avoid. The ECO's own handling
freed the 40 nets within 1 um of the pin and started the route again,
which passed the second round this time::

    [INFO DRT-0199]   Number of violations = 13503.       (first pass of the second attempt)
    [INFO DRT-0199]   Number of violations = 1749.        (first repair round)
    [INFO DRT-0199]   Number of violations = 1300.        (second repair round)

It then stalled and ran out its 64 repair rounds with violations left::

    [INFO DRT-0195] Start 64th optimization iteration.
    [INFO DRT-0199]   Number of violations = 417.

about 100 minutes after the ECO's route first started, against 80 minutes
in all for release 1.0's full reroute from the guides, which ended clean.
make went on through the threshold-flavor stage and the GDS, so the trial's
final layout carries those 417 violations and is not one to sign. The
threshold-flavor stage read it (flow SDC, SPEF before SDC)::

    vt swap: before, setup 15.72 ps, hold -1.56 ps

so the ECO's 7 ps hold margin was not held on that unfinished route; the
margin is to be judged again on a clean one. The
router cannot yet route only the changed nets of this top: the next run
keeps the full reroute (ECO_REROUTE_ALL = 1, with the 7 ps margin and the
SDC after the SPEF), which is what release 1.0 used and why.

Release 1.0 against the trial so far. The trial's figures are those of its
ECO round's placed database (6_eco_placed.odb, before its route), counted
the same way as sign-off counts placed cells and area; no sign-off run has
read the trial yet, so its timing, power and drop are not measured.

==============================================  ============  ==========================
figure                                          release 1.0   trial (ECO round, placed)
==============================================  ============  ==========================
hold buffers                                    6,879         3,344
  tree / global route / ECO                     3,305 / 758   2,235 / 761 / 348
                                                / 2,816
  scan shift paths                              4,123         631
  SRAM pins                                     1,100         1,059
  flow-state registers                          818           869
  lane outputs into the egress                  345           344
  ingress and other input ports                 248           259
  other registers, crossings, lane inputs       245           182
placed cells                                    35,788        32,188
standard-cell area                              5,270.4 um2   5,010.4 um2
base route                                      2 rounds,     76:47 to 0 violations
                                                ~1,300 left
ECO                                             3,092 cells,  616 cells, 2,943 nets;
                                                23,462 nets   route met DRT-1231, retried,
                                                from guides   417 left after 64 rounds
==============================================  ============  ==========================

The job's targets against these figures: hold buffers at most 3,439 (half
of release 1.0's) is met by the trial's 3,344 at its ECO round; hold at
FF of +5 ps, setup at SS of +15 ps, cell area and workload power below
release 1.0's, and the other targets wait for the trial's routed layout and
a sign-off run on it. Not run on the trial: its ECO route's end, the
threshold-flavor stage, ``make top-timing``, any ``signoff run``, flat
timing, and the own checks.

The census tables come from ``make hold-census`` (scripts/hold_buffers.tcl
and scripts/hold_census.py, run on release 1.0's build and on the trial's
databases). The other analysis sessions quoted here (the netlist with its
hold buffers removed, the reading orders, the reorder and leaf-delay
trials) ran in openroad on the named databases, and their scripts are not
part of the repository.

