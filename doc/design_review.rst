Moroni-GSO design review
========================

The plan was reviewed against the requirements before design work began, by
readers who had no part in it, and the changes that followed were reviewed
in turn. Each row is a case that was worked through the plan and failed,
with the change that it led to. Rows R1 to R11 come from the first review
and rows S1 to S6 from the second, made on the trial netlist. The design in
the Moroni-GSO specification holds all their fixes.

Rows C1 to C24 are the faults that the layout and sign-off runs of closure
found, kept in the same form. They were not found by a review. Each names
the run that showed it. The runs of C1 to C13 and C15 to C24 are recorded in
runs/, and C14 was found when the unit benches were built again for this table.

A finding is high when wrong data, a reused nonce or a lost datagram reaches
the ports, or when the block cannot be built, and medium when a target or a
margin is missed. Bench runs are named by their
plusargs in design.json (``+test=...``). A row is fixed when the runs that
cover it pass, and open when a covering run has not been made on the present
design or its figure misses the target.

Every bench run passes on the RTL with the two changes of closure
(Moroni-GSO specification, section RTL freeze), with sign-off's bench check
at 17 of 17 items at the top and 15 of 15 at the lane. Every unit
bench in tb/unit has a rule under make unit, which passes only on the bench's
own pass line, and all twelve runs pass on the same RTL (among them 5,182
register accesses, 14 MBIST runs through the TAP, 6,851 records through
segmenter and dispatch, and 4,488 flow-state lookups). The
layouts named below as previous are lane ECO 2 (lane sign-off 2) and the
first top ECO round (top sign-off run 1). The final layouts are those of
make signoff 1 (84a0536, runs/make_signoff_1.rst): lane ECO 3 rebuilt byte
for byte (lane sign-off 5) and the top built by main's flow through one ECO
round and the threshold-flavor stage (top sign-off 6), both SIGNOFF PASS.
The top's layout before it, the third ECO round of an older flow (top
sign-off run 4), is named below where a row was judged on it.

Reviews of the plan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 22 14

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - Records A and B of one flow start three cycles apart. B reads the
       macro before A's write-back lands, and when B merges nothing of A is
       in flight any more, so both records take sequence S and the GCM
       nonce repeats. In the same way a host sequence write taken at edge 2
       of a lookup is overwritten by that lookup's stale write-back.
     - high
     - The merge at edge 3 takes the write-back buffer entry, the
       write-back taken by the macro at the edge before the merge and its
       own read data, and a commit cancels the write-backs of older lookups
       of its flow.
     - make model (flow_pipeline runs, fault runs pipeline_compare_none and
       pipeline_buffer_bypass), +test=r1 (the closest spacings the ports
       allow, a commit at every pipeline offset, two flows of one bank, a
       burst with a host commit)
     - fixed in the design, spacings below 8 cycles in make unit (C14)
   * - R2
     - Flow 10 has a 1,200-byte record F1 in lane 0 and its 100-byte
       remainder F2 in lane 1 buffer A, and flow 14 has a record in lane 1
       buffer B. The scoreboard picks flow 14, but lane 1 drains buffer A,
       so F2 leaves before F1.
     - high
     - Only the oldest undrained record of each lane can be chosen.
     - make model (egress_order, fault runs egress_head_only and
       egress_head_hang), +test=r2, egress unit bench (make unit)
     - fixed in the design
   * - R3
     - A rekey takes three commits (key, sequence, config). A record of the
       flow that falls between them, some 120 core cycles, is encrypted
       under the new key with the old epoch and salt.
     - medium
     - 384-bit staging, and one commit writes the key, sequence and config
       words in one bank cycle.
     - +test=regport (rekey under line-rate traffic of the flow),
       +test=random (rekeys in random traffic)
     - fixed in the design
   * - R4
     - The board holds trst_n and TCK low. Through a synchronizer the reset
       never acts, so the TAP and MBIST_CTRL power up random, and a start
       bit of 1 lets March C- overwrite keys and buffers under traffic.
     - high
     - trst_n resets the TAP asynchronously, Test-Logic-Reset clears
       MBIST_CTRL, and an MBIST run holds off the ports and ends with the
       flow-table sweep.
     - +test=trst (trst_n with TCK stopped, then a TMS sequence from the
       first TCK edge), +test=resets +part=each, tb/unit/mbist_tap_tb.sv,
       four-state simulation (make fourstate, make fourstate-gates, which
       passed on the previous layouts)
     - fixed in the design
   * - R5
     - core_rst_n pulses at beat 30 of a 78-beat buffer. Beat 31's in_tuser
       becomes the flow, and 42 payload bytes become the Ethernet, IPv4 and
       UDP header of every datagram that follows.
     - high
     - After a core reset the segmenter discards beats up to and including
       the first in_tlast and counts a dropped buffer.
     - +test=resets +part=each (core_rst_n inside a buffer, the next
       buffer checked byte for byte)
     - fixed in the design
   * - R6
     - Eight staging writes are acknowledged, core_rst_n pulses, and the
       commit stores key 0 and subkey 0 to a valid flow.
     - high
     - Written-word mask. A commit without all twelve words is refused and
       flagged in STATUS.
     - +test=resets +part=each and +part=transfer (reset of each domain
       between staging and commit), tb/unit/reg_port_tb.sv (a reset of
       each domain and of both in every core cycle of an access)
     - fixed in the design
   * - R7
     - A record size of 2,000 wraps the 8-bit buffer address over the
       template, a size of 0 cuts empty records without end, and a flow
       never written may read as valid after power-up.
     - medium
     - A commit of a valid flow with size 0 or above 1,968 is refused. The
       config words are swept to invalid after each core reset and each
       MBIST run.
     - +test=sizes (commits at 0, 1, 1,968 and 1,969, traffic to a flow
       never written after reset)
     - fixed in the design
   * - R8
     - With VDD and VSS bumps alternating on the 50 um array there is one
       VDD bump per 5,000 um2. At about 1.6 W/mm2 the top alone drops about
       2.6%, above the 2.4% for both levels.
     - high
     - The split stands at 0.4% for the lane and 2.0% for the top. The
       separate offset arrays first chosen were withdrawn by S2, so the top
       share is met by M8 and M9 covered with straps under the bumps of the
       alternating map.
     - signoff ir at both levels with sources at the bump pads
       (scripts/bump_sources.py). On the previous layouts the top read VDD
       1.58% with VSS not computed (C3), and both rails passed on the second
       ECO round. The lane read 0.77% (C1). No grid-only drop run of the
       top is recorded.
     - open, the rebuilt layouts' drop is to be measured
   * - R9
     - An 84 um key macro between the ingress row (y 113) and the keep-out
       (y 174) has 61 um. With W = 3h + 18 the keep-out lies h - w - 4 from
       the NW lane, only 3 um in the first cut, and a squarer lane makes
       them overlap.
     - medium
     - Key macros side by side below the middle line, the four small macros
       in one row east of the keep-out, lanes enough taller than wide for
       a clearance of at least 2 um, which the floorplan script enforces.
     - floorplan check (scripts/check_floorplan.tcl) in CI, make
       check-targets-top. The clearance was 2.528 um on the previous
       outline and is 3.608 um in the arithmetic of the rebuilt top.
     - fixed in the design
   * - R10
     - The lane's flops are clocked 85 ps after the top's. About 2,100
       lane inputs then need some 60 ps of hold delay each at FF, some
       12,800 cells.
     - medium
     - The top's tree reaches each lane's clock pin early by the lane's
       insertion delay from its timing view, the lane's constraints give its
       ports a hold budget, and 4 to 6 ps are kept in the lane.
     - make flat-timing and make clock-check at every corner, sign-off's
       port-register skew. The previous top needed 7,413 hold buffers in
       its clock tree and global route, and its lanes were 28 to 85 ps
       early (C9).
     - open
   * - R11
     - The ``cells`` limits of 48,000 and 24,000 let synthesis deliver
       72,000 and 36,000 cells, twice the estimates.
     - medium
     - Not changed. The limit is a ceiling for a gross error, because
       synthesis settings alone move the count by half. The size is held by
       GHASH_DIGIT_BITS, the 52% lane utilization and the die-area goals.
     - sign-off's goals check (die area at most 13,100 um2 for the lane and
       94,200 um2 for the top). The rebuilt outlines give 12,959 um2 and
       92,554 um2 by their floorplan arithmetic. Synthesis gives 34,894
       cells in the lane and 26,494 in the top.
     - open, both levels are above their estimates (Moroni-GSO
       specification, section Known weaknesses) and within the limits
   * - S1
     - A commit lands between the read and the merge of lookup A. If A
       merges the committed sequence word, record A goes out with key K1
       and epoch 2. If A instead ignores every write since its read, it
       misses the update of the older lookup B, and A and B share key and
       nonce.
     - high
     - A lookup that read before the commit leaves the commit's write out
       of its compare set but still sees older lookups' updates. The commit
       cancels the sequence write-backs of those older lookups, in the
       pipeline and in the write-back buffer. Lookups after the commit see
       the committed words.
     - make model (fault runs pipeline_commit_compare,
       pipeline_cancel_pipeline and pipeline_cancel_buffer), +test=r1 (a
       commit at every pipeline edge), +test=regport
     - fixed in the design, spacings below 8 cycles in make unit (C14)
   * - S2
     - The two bump arrays, each at 50 um pitch with VSS offset by 25 um in
       x and y, put neighbouring bumps 35 um apart, which no 50 um bump
       pitch allows.
     - high
     - One array at 50 um pitch with VDD and VSS alternating, 20 bumps a
       rail on the die of 372.600 x 248.400 um. The grid and the sign-off
       sources follow that map.
     - top ir with 180 sources a rail at the pads of the map, which passed
       on the second ECO round, and the bump map in the Moroni-GSO
       integration notes
     - open until the rebuilt top's drop is measured
   * - S3
     - core_rst_n pulses while a datagram is half sent. The MAC holds the
       first part of the frame and joins the next datagram to it.
     - high
     - out_abort is high while the egress is in reset, and the MAC discards
       a frame that it has partly received when it sees it.
     - +test=resets +part=each (core_rst_n inside a datagram),
       +test=resets +part=all, egress unit bench (frames cut by a reset)
     - fixed in the design
   * - S4
     - core_rst_n asserted asynchronously into synchronous-reset flops
       falls just before a core_clk edge. Some flops take the reset at that
       edge and others one edge later, and the path is not timed.
     - medium
     - Assertion and release of core_rst_n and reg_rst_n both pass
       reset_sync, and those cycles count in each reset's minimum length.
       Only trst_n acts asynchronously.
     - +test=resets +part=each, +part=all and +part=transfer (each reset
       at its minimum length, alone and together, in each cycle of a
       register transfer), tb/unit/reg_port_tb.sv, sign-off's crossings
       check (13 of 13 in top sign-off run 1)
     - fixed in the design
   * - S5
     - The MAC holds out_tready low while the egress still holds the tail
       of a datagram whose last beat its lane has given up. The lane's
       buffer is free and dsc_ready rises, but the record's scoreboard entry
       is still held, so a dispatch that looks only at dsc_ready sends a
       ninth record to an eight-entry scoreboard and its place in the
       flow's order is lost.
     - high
     - A descriptor is sent only when the lane has a free buffer and the
       scoreboard has a free entry. An entry is freed when the record's
       last beat is taken from the lane.
     - make model (fault run egress_ninth_record), +test=backpressure (the
       egress stalls two beats before the end of a datagram while a ninth
       record arrives)
     - fixed in the design
   * - S6
     - MBIST starts while lane 1 drains a datagram and the segmenter is in
       mid-buffer. March C- overwrites the buffer under the drain, the MAC
       receives test patterns, and after the run the scoreboard waits for
       records that are gone.
     - high
     - A start closes in_tready and flow-table access, lets the records
       already dispatched drain to the MAC, and only then runs March C-.
       Both reopen after the config words are swept to invalid. A host
       buffer cut by the stop is discarded to its in_tlast and counted as
       dropped.
     - +test=mbist (a start under traffic, with the source resting at a
       record end, beside a commit and during a core reset),
       tb/unit/segmenter_dispatch_tb.sv (20 MBIST stops), make mbist-sim
       on the gate-level netlists (passed on the previous layouts)
     - fixed in the design

Findings of closure
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 22 14

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - C1
     - Lane sign-off 2 reads a static drop of 0.77% on VDD and 0.64% on VSS
       against the lane's 0.4%, at the first-level clock buffer in the
       10 um channel between the two buffer SRAMs. The channel's short M1
       rails are fed only where its two M5 straps cross them, and M5 at
       2.7 um instead of 5.4 um still read 0.575%.
     - medium
     - No rows in the channel (rows keep 5 um from a macro's sides), so no
       cell is placed there. M5 stays at 2.7 um.
     - signoff ir on the lane: 0.309% and 0.254% on the channel trial
       before its ECO (out folder trial/lane_ch_ir)
     - fixed in the flow, to be measured on the rebuilt lane
   * - C2
     - Both detailed routes of the top and the second ECO round leave one
       short at lane 2's pin ct_data[77] (net ct_data[333] on M6, at x
       122.55 to 122.67 um), next to a 0.128 x 0.032 um pin inside the
       lane's M6 obstruction. Blocking M7 over the pin did not remove it.
     - high
     - Lane pins are 1 um long into the lane, so that the top can land a
       via on the pin itself from M7. The short-fix ECO script was removed.
       Where the router's M6 shape came from was not read from the route,
       so only the rebuilt top's route can show the fix.
     - sign-off's routing, drc and lvs checks of the rebuilt top
     - fixed in the flow, to be checked on the rebuilt top
   * - C3
     - The top's core filled its die, and pdngen gave the first row's VSS
       M1 and M2 rails no via to the grid. In top sign-off run 1 the grid
       check finds 162 pins cut off, lvs finds VSS open at output510, and
       the VSS drop cannot be computed.
     - high
     - Core inset of 1.08 um on every side, with the die grown by it and
       3:2 kept. The floorplan check holds the inset, and the rail-fix ECO
       script was removed.
     - sign-off's grid check passed 7 of 7 on a trial of the inset
       floorplan through the clock tree on the previous lane (out folder
       trial/t1/grid_cts), then grid, lvs and ir of the rebuilt top
     - fixed in the flow, to be checked on the rebuilt top
   * - C4
     - The first top ECO round buffered 69 scan ports on the routed top
       (BUFx2), and its slew repair ran before those nets had wires.
       Sign-off run 1 finds 63 pins over the 320 ps slew limit at SS, and
       the second round's repair left 47 other pins over.
     - medium
     - The stitching buffers all 128 scan ports after global placement, so
       that the flow's repair and routing see those nets. The scan-fix ECO
       script was removed.
     - sign-off's electrical check of the rebuilt top
     - fixed in the flow, to be measured on the rebuilt top
   * - C5
     - Scan chain 4's top segment ended on u_reg_port.u_core.cap_address[0],
       which captures a reg_clk word in core_clk, so the chain ended on a
       synchronizer's first stage and the scan shift check failed it.
     - medium
     - The stitching ends no segment on a synchronizer's first stage. The
       nearest flop of the same clock takes the end instead.
     - make scan-shift-top (64 of 64 chains on the previous layouts with
       the ECO's fix, runs/scan_results.rst)
     - fixed in the flow, to be run on the rebuilt top
   * - C6
     - Sign-off's equivalence check of top sign-off run 1 finds 64 lane
       inputs that differ, the lanes' scan inputs, which the stitching
       drives and the synthesized top ties low.
     - medium
     - The top's configuration holds the lanes' scan inputs low in the
       comparison. A lane reads them only with scan_en at 1, and the lane's
       own sign-off compares it with them free.
     - ``signoff run --only equiv`` passed 6 of 6 (out folder trial/top_eq)
     - fixed in the configuration, to be confirmed in a whole run
   * - C7
     - Sign-off's rtl check of top sign-off run 1 finds 662 registers of
       the RTL without a partner in the netlist (u_egress.u_scoreboard.older
       and others), and then 1,463 next states and 1,195 lane inputs that
       differ. Synthesis's memory pass had merged the ports of the
       scoreboard's register arrays and widened them (8 x 32 sum into
       2 x 128, and five more), so 478 flops took the names of the wide
       words.
     - medium
     - Top synthesis maps every register array to flops, one RTL entry a
       word, before the memory pass.
     - ``signoff run --only rtl`` on the synthesized top passed 7 of 7
       (trial/t2_rtl) and failed 4 of 6 with the old script
       (trial/t2_rtl_old), then a whole run on the rebuilt top
     - fixed in synthesis, to be confirmed on the rebuilt top
   * - C8
     - make flat-timing on the previous layouts reads setup -86.2 ps in func
       and mbist at SS on paths from the top's lockup latches into the
       lanes' scan flops. The top's false path to the lanes' scan_in pins
       matches no endpoint in the flat session, where those are
       hierarchical pins, so paths that only shift uses are timed at 1 ns.
     - medium
     - The exception is written so that it holds flat as well as on the
       lane's abstract.
     - make flat-timing on the rebuilt layouts
     - open, being worked on
   * - C9
     - make flat-timing and make clock-check on the previous layouts find
       the lanes clocked 28 to 85 ps before the top's mean, and the
       boundary registers of lanes 1 and 3 at 76.9 and 93.1 ps of port
       skew against 50 ps. The lanes were hung on the clock port's net, and
       nothing balanced their arrival at each corner.
     - medium
     - Each lane's clock pin is balanced against the lane's insertion
       delay from its Liberty view at every corner.
     - make clock-check and make flat-timing on the rebuilt layouts,
       sign-off's clocks check
     - open, being worked on
   * - C10
     - make flat-timing on the previous layouts reads hold -12.5 ps at SS
       and -22.0 ps at FF on SI and D pins of top registers, such as
       u_dispatch.pt_west_data[67], which the top's own sign-off passes
       (+1.4 ps at worst). Paths across the lane boundary pass (+5.2 ps at
       FF).
     - medium
     - The cause is not yet found. The flat script's sequential Liberty
       and its mean clock arrival, which includes the lanes' registers, are
       being compared with sign-off's.
     - make flat-timing
     - open, being worked on
   * - C11
     - The lane's core_rst_n was its one input not registered at the
       boundary. Its 600 ps outside budget left 400 ps for an input
       buffer, an AND gate, a fanout buffer and the drain's next-state
       logic, and lane route 1 missed setup by 6.6 ps on those paths.
     - medium
     - core_rst_n is registered at the lane port (RTL change after the
       freeze, Moroni-GSO specification, section RTL freeze). The lane now
       enters and leaves reset two edges after the top's own logic, which
       the 24-cycle minimum core reset covers.
     - bench at both levels, +test=resets at the minimum lengths, lane unit
       bench (make unit), sign-off's slack check of the rebuilt lane
     - fixed in the RTL, timing to be measured on the rebuilt lane
   * - C12
     - The lane's ct_keep output and the drain's keep logic were read by
       nothing, because the egress derives out_tkeep from the record
       length. Sixteen lane pins and their logic served no function.
     - medium
     - ct_keep is removed from the lane, with the drain's keep logic and
       the egress input (RTL change after the freeze). The lane has 705
       pins instead of 721.
     - bench at both levels, egress unit bench, sign-off's macros check of
       the rebuilt top against the new lane LEF
     - fixed in the RTL
   * - C13
     - Six mutants survive sign-off's default draw on the RTL with the
       closure changes, 30, 102 and 106 at the top and 4, 102 and 104 in
       the lane.
     - medium
     - None changes what the specification defines at a port. Each is
       argued in the Moroni-GSO specification, section Known weaknesses,
       and the lane unit bench catches top mutants 102 and 106 and checks
       the conditions on which lane mutants 4 and 102 rest.
     - sign-off's mutants check at both levels (2 of 2 items, trial/fn_top
       and trial/fn_lane), lane unit bench (make unit)
     - accepted
   * - C14
     - tb/unit/flow_state_tb.sv, the only test of lookup spacings below
       8 cycles (R1, S1), does not build on the present RTL. It connects a
       ct_valid port that dispatch has not had since commit e8e555f, and no
       make rule runs it. A copy with that connection removed builds and
       fails at 968 ns (a descriptor of sequence 0x2d pushed as 0x33, key
       of another commit), then on its watchdog.
     - medium
     - The bench was at fault. Its MBIST stand-in still expected every
       descriptor to reach the scoreboard, while the specification (section
       MBIST) drops a held descriptor or a partly loaded record at
       bist_start; the stale 0x2d was then compared with a correct lookup.
       The bench now drops them as the lanes do, checks each descriptor's
       epoch against the commit before its read edge, and adds 48 commits
       0 to 7 cycles after a lookup of their own flow. No RTL fault was
       found. Four flow-state mutants (no cancel at edge 2, no cancel at the
       commit edge, no last-write bypass, no write-back bypass) each fail it.
     - make unit (flow_state, seeds 1 and 2), fixed
     - open
   * - C15
     - The stage3 clock branch's first-level buffer east of the key SRAMs
       feeds five leaf buffers on their west side; the routed wire runs
       round the SRAMs (about 156 um on M4 and M5), the leaves read 344 to
       352 ps of input slew at SS and clock their registers about 100 ps
       after the branch's others. Hold at stage3_key missed at FF, and
       stage3_key[185], head of scan chain 35, stood 79.3 ps after the port
       registers' mean against 50 ps.
     - medium
     - First ECO round: a repeater at the middle of that route; it gained
       5 ps (74.4 ps in top sign-off run 2). Second round: hold repaired on
       the extracted layout with a 15 ps margin, and chain 35 starts on an
       earlier-clocked flop. Hold is +5.2 ps at FF and the port skew
       38.4 ps in top sign-off run 4. In the rebuild on branch rebuild
       (d7166c0, runs/gso_top_rebuild.rst) the ECO finds such wires itself
       and places the repeater halfway along the guides, but hold repair in
       the same round reads its wires as pi models, and the routed leaves
       came out later (hold -23.7 ps at FF, port skew 66.2 ps). A second
       round on that extraction meets hold there, and the port skew stays
       (66.4 ps). Since 422f13b the tree stage places the repeaters from a
       trial global route, legalizes them and joins their supplies; in the
       rebuild it found the stage3 group and one core_clk_regs group, the
       global route needed 1,232 hold buffers (1,987 with the ECO's
       repeater), and after one ECO round hold passes in sign-off (+4.5 ps
       at FF, top partial s-o 5).
     - sign-off's clocks and slack checks (trial/base_clocks, top sign-off
       runs 2 to 4, top partial s-o 5)
     - fixed at the source in the flow since 422f13b, which built the
       signed tops of release 1.0 (top sign-off 7) and 1.0.1 (top sign-off
       10)
   * - C16
     - The tree stage marks the lanes' clock delay buffers do-not-touch
       before its global_connect, which skips such cells (ODB-0383): 24
       supply pins on no net in the routed top.
     - medium
     - The first ECO round joins the supply pins of do-not-touch cells. On
       branch rebuild the tree stage joins them before it marks the chains
       do-not-touch (grid 7 of 7 on the rebuilt top, trial/rebuild_eco1).
     - sign-off's grid check: fails on the routed top (trial/base_misc),
       7 of 7 in top sign-off run 2
     - fixed in the ECO
   * - C17
     - eco.tcl reads the database itself, so the ECO's repairs ran without
       the flow's dont-use list: 77 wire buffers of the first top round are
       HB1xp67, and 106 pins were over the slew limit after its reroute.
       The lane's ECO has the same gap (537 HB4xp67 hold buffers, signed in
       lane sign-off 4).
     - medium
     - The top's second and third rounds set the list in their hooks;
       electrical passes in top sign-off run 4. On branch rebuild eco.tcl
       sets the list that its make rule gives (ECO_DONT_USE); the lane's
       rule gives none, so that the signed lane stays what it rebuilds.
     - sign-off's electrical check (top sign-off runs 2 to 4)
     - fixed in the top's ECO, open in eco.tcl
   * - C18
     - The top stitching checks only a chain's last flop for a
       synchronizer's first stage. Chain 48's last reg_clk flop before its
       lockup latch is u_reg_port.u_front.u_ack_sync.stage1, which then
       feeds the latch besides its second stage.
     - medium
     - The second ECO round moves that first stage before its own second
       stage; crossings passes in top sign-off runs 3 and 4. On branch
       rebuild the stitching ends every run of one clock on a flop that is
       no first stage (crossings 13 of 13 on the rebuilt top,
       trial/rebuild_eco1).
     - sign-off's crossings check (top sign-off runs 2 to 4)
     - fixed in the ECO
   * - C19
     - mbist_top's mbist_busy and mbist_hold are set and cleared together;
       synthesis keeps one flop for both, which the rebuilt synthesis names
       mbist_hold, so the crossing entry that named mbist_busy matched
       nothing.
     - medium
     - The top's sign-off configuration names mbist_hold, with the reason.
     - sign-off's crossings check (trial/base_misc; top sign-off run 2
       passes that entry)
     - fixed in the configuration
   * - C20
     - Flat timing reads the top's input hold about 16 ps harsher than the
       top's sign-off: each port budget counts from the register nearest
       the mean clock arrival, and flat that mean takes in the lanes'
       registers, which are clocked 8.8 to 40.0 ps before the top's mean at
       FF (R10), while the top's sign-off sees the lanes as abstracts. On
       the second ECO round flat hold misses by 1.3 ps at FF on in_tdata
       into u_ingress.skid_data and by 3.6 ps in capture on scan_en into
       stage3_key[137]/SE, and on the third round (the final layout) by
       1.4 ps at FF in every mode on the same inputs; the top's own hold
       passes there.
     - medium
     - Not mended on the final top. Two further causes were found: the
       balance took the midpoint of the view's clock tree paths, 6.5 ps
       above the lane's mean register latency at SS and 10.0 ps at FF, and
       a chain built early moved when later chains changed its shared feed
       (lanes 0 and 1 read 25 ps early). On branch rebuild the views carry
       the mean latency, every chain is balanced twice in the tree stage
       and again in the ECO on the extracted wires: the four lanes lie
       within 3 ps of each other and 3 to 5 ps of due. In make signoff 1,
       on main's flow, flat hold meets in every mode at both corners
       (+3.0 ps at FF, equal to the top's sign-off figure) and no
       ingress input misses; the lanes then sit 6.2 ps early to 1.3 ps
       late at FF, 12.3 to 17.4 ps late at SS (C24).
     - make flat-timing on top sign-off runs 3 and 4 (runs/gso_top_closure.rst)
       and in make signoff 1 (runs/make_signoff_1.rst)
     - fixed for hold; the skew that remains is C24
   * - C21
     - The ECO's scan-head move looked only for heads clocked late. After
       the rebuild's ECO round, chain 4's head u_flow_state.dsc_west_seq[11]
       on a west-gate leaf stood 50.8 ps before the port registers' mean at
       SS (1 of 516 over 50 ps).
     - medium
     - The move now also takes a core_clk head clocked more than 50 ps
       before the flops' mean to a flop down its chain within 40 ps before
       it (4cb7c08). On the routed layout, where that move needs a new
       route, the threshold-flavor stage gives such a head's leaf buffer a
       slower flavor (flow/gso_top/vt_scan_heads.tcl). In make signoff 1
       the round moved chains 0, 4 and 35 and the stage slowed chain 7's
       leaf (50.3 ps early); port skew 41.5 ps at the worst.
     - sign-off's clocks check (top partial s-o 5, trial/trial_vt; passes
       in top partial s-o 6, top sign-off run 5 and top sign-off 6)
     - fixed
   * - C22
     - make in an empty build folder found no rule for the lane ECO's
       final database, which the lane's views read; every earlier build
       had it from the GDS rule, so make signoff from a clean checkout
       stopped at its first step.
     - high
     - The database has a rule of its own (4dc80c1). make lane-abstract in
       a fresh clone then rebuilt the lane with every database byte for
       byte that of lane sign-off 4's build.
     - lane clean 1 (runs/gso_top_rebuild.rst)
     - fixed
   * - C23
     - The top ECO round routes every signal net again from the guides,
       and two nets that reach two lanes came out longer than its repair
       had estimated (331 and 328 ps of slew against 320), while out_tready
       into the egress skid buffer missed setup by 10.5 ps in sign-off
       (5.5 ps in the flow's view).
     - medium
     - A last stage swaps cells to a faster threshold flavor of the same
       outline and pins, with no metal change (flow/common/vt_swap.tcl,
       6af6a86): seven cells on the rebuilt round; electrical 25 of 25 and
       slack 84 of 84 in a whole sign-off run on it (trial/trial_vt).
       In make signoff 1 the stage swapped seven cells (setup -14.4 to
       +20.5 ps in the flow's view, no slew pin over); top sign-off 6
       passes electrical 25 of 25 and slack 84 of 84 (setup +17.5 ps).
     - sign-off's electrical and slack checks (top partial s-o 5,
       trial/trial_vt, top sign-off 6)
     - fixed
   * - C24
     - Flat, the port registers inside lanes 0 and 2 sit 51.6 and 52.7 ps
       after the mean of the top registers that face them at SS (limit
       50), in make signoff 1's layouts; at FF the boundary stays within
       31 ps. Three parts add up: the top registers facing lanes 0 and 2
       are clocked 15.8 to 17.6 ps before the top's mean, at which the lane
       balance aims; the lanes' pins read 4.9 to 13.6 ps after due flat;
       and lanes 0 and 2 read their insertion 6.6 and 9.2 ps longer than
       the mean register latency of the lane's slow view, which is written
       with an ideal edge at the clock pin: their chains end in a BUFx2
       and a BUFx4 with 83 and 68 ps of slew at SS, those of lanes 1 and
       3, within 0.5 ps, in a BUFx8 with 29 and 33 ps. Setup and hold meet
       flat everywhere.
     - medium
     - Mended in 51fdb1d: the buffer driving each lane's clock pin is a
       BUFx8 (L or SL); the flow SDC gives the top registers that capture
       lane outputs 18 ps of hold uncertainty (flat read lane 1's worst
       output path 5.1 ps against 15.5 ps in the flow's view); the
       threshold-flavor stage swaps a lane's chain buffers to faster
       flavors while the lane stands more than 12 ps after the top
       registers facing it at the slow corner, keeping 5 ps of hold on the
       lane's outputs (runs/lane_clock_trial.rst). In make signoff 2 the
       lane-boundary skew is 31.3 to 36.7 ps at SS and 19.7 to 25.5 ps at
       FF; flat hold 1.4 ps at FF at the least.
     - make flat-timing and make clock-check in make signoff 1
       (runs/make_signoff_1.rst) and make signoff 2 (runs/make_signoff_2.rst)
     - fixed
