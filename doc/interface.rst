Moroni-GSO interface
====================

This is the interface of gso_top and of its cipher lane gso_lane. Byte 0 of
every stream beat is ``tdata[7:0]`` and is the first byte on the wire.
Multi-byte protocol fields are big-endian on the wire. Every port is
synchronous to the clock given in its table.

Top ports
---------

===================  =====  ===========  =========================================
port                 dir    clock        meaning
===================  =====  ===========  =========================================
core_clk             in                  1.0 GHz datapath clock
reg_clk              in                  200 MHz register-port clock
tck                  in                  50 MHz TAP clock
core_rst_n           in     async        core reset, active low
reg_rst_n            in     async        register-port reset, active low
trst_n               in     async        TAP reset, active low, acts asynchronously
in_tvalid            in     core_clk     ingress beat valid
in_tready            out    core_clk     ingress beat accepted
in_tdata[127:0]      in     core_clk     ingress data
in_tkeep[15:0]       in     core_clk     valid bytes, used on the last beat only
in_tlast             in     core_clk     last beat of a host buffer
in_tuser[8:0]        in     core_clk     flow ID, taken at the first beat
out_tvalid           out    core_clk     egress beat valid
out_tready           in     core_clk     egress beat accepted
out_tdata[127:0]     out    core_clk     egress data
out_tkeep[15:0]      out    core_clk     valid bytes, all ones except on the last beat
out_tlast            out    core_clk     last beat of a datagram
out_abort            out    core_clk     high while the egress is in reset
reg_req              in     reg_clk      access request, held until reg_ack
reg_we               in     reg_clk      1 write, 0 read
reg_addr[11:0]       in     reg_clk      word address
reg_wdata[31:0]      in     reg_clk      write data
reg_ack              out    reg_clk      one-cycle acknowledge
reg_rdata[31:0]      out    reg_clk      read data, valid with reg_ack
tms, tdi             in     tck          IEEE 1149.1
tdo                  out    tck          changes on the falling edge of tck
tdo_en               out    tck          high in Shift-IR and Shift-DR
scan_en              in     core_clk     scan shift enable
test_mode            in     static       1 in shift and capture
scan_in[63:0]        in     core_clk     scan chain inputs
scan_out[63:0]       out    core_clk     scan chain outputs
===================  =====  ===========  =========================================

Ingress
~~~~~~~

A transfer takes place at a rising edge of core_clk at which in_tvalid and
in_tready are both high. A host buffer is the run of beats up to and
including the one with in_tlast. Every beat but the last carries 16 bytes.
The last beat carries 1 + (index of the highest set bit of in_tkeep) bytes,
or none if in_tkeep is zero, and the source must keep in_tkeep contiguous
from bit 0. in_tuser is read at the first beat only.

Egress
~~~~~~

A transfer takes place at a rising edge at which out_tvalid and out_tready
are both high. out_tvalid may drop inside a datagram. On the last beat
out_tkeep is contiguous from bit 0. out_abort is high in every cycle in
which the egress is in reset, and out_tvalid is low whenever out_abort is
high. The MAC must discard a frame that it has partly received when it sees
out_abort high.

The datagrams of one flow leave in the order of their sequence numbers. The
order between datagrams of different flows is free. The egress sends the
oldest record that is finished, at the head of its lane and first of its
flow.

Register port
~~~~~~~~~~~~~

The host raises reg_req with reg_we, reg_addr and reg_wdata stable, and holds
all four until reg_ack is high. reg_ack is high for exactly one reg_clk
cycle, and reg_rdata is valid in that cycle. The host must drop reg_req in
the cycle after reg_ack, and the port starts no new access until it has seen
reg_req low.

On a core that is out of reset and finishing no earlier access, with or
without traffic, reg_ack rises at the third rising
edge of reg_clk after the edge that takes reg_req, or the fourth when that
sample is metastable, for every access other than COMMIT and FLOW_SELECT.
On a write, reg_rdata holds what a read of that address returns, which is 0
for a write-only register.

reg_ack stays low while the register port is in reset, and while the core
state that the access needs is in reset, sweeping or under MBIST. The access
is then delayed, not lost. An accepted COMMIT and a FLOW_SELECT need the flow
table, which is not ready during the sweep after a core reset and during an
MBIST run. A COMMIT that is refused needs only the staging, so it is
acknowledged without waiting for the flow table. Every other access needs
only the core to be out of reset.

Resets
~~~~~~

The assertion and the release of core_rst_n and reg_rst_n pass a two-stage
synchronizer in their clock domain. The logic behind enters reset at the third
rising edge after the pin falls and leaves it at the third rising edge after
the pin rises, one edge later when the first sample is metastable. Transfers
can still take place up to and including the edge at which it enters reset,
and a beat taken then belongs to the buffer or frame that the reset cuts.
While the core is in reset, in_tready and out_tvalid are low, out_abort is
high and the core takes no new access. After a core reset the config
words are swept to invalid before in_tready rises, and the segmenter then
discards ingress beats up to and including the first in_tlast and counts one
dropped buffer, because the source may be in the middle of a buffer.

An access is performed before a core reset when the core acknowledged it
before the reset took effect, or when it is a COMMIT whose bank write was
done by then. Its reg_ack still comes, while core_rst_n is low when the pin
is held for the minimum length. The reset then clears what such an access
wrote to the registers, but the key and sequence words of a COMMIT stay in
the flow table. Any other access that the core has taken is performed once
after the reset, on the state that the reset left, so a COMMIT is then
refused for missing words. Every reg_ack after core_rst_n rises belongs to an
access performed after the reset.

An access that was not acknowledged when reg_rst_n fell may have been
performed once. If reg_req is still high after the reset, the port starts
the access afresh. trst_n resets the TAP at once, with or without tck.

The minimum length of each reset, and what each one clears, are given in the
Moroni-GSO specification, section Resets.

Host buffer and datagram
------------------------

A host buffer is a 42-byte header template followed by the payload. The
template is Ethernet II (14 bytes), IPv4 without options (20 bytes) and UDP
(8 bytes). A host buffer may be of any length. A buffer of 42 bytes or fewer
has no payload, and is dropped and counted.

The payload is cut into records of the flow's record size S (1 to 1,968
bytes), and the last record holds the remainder. S is taken from the flow
when the buffer's first record is looked up. Each record of L bytes becomes
one datagram of L + 79 bytes:

=========  =========================================================
offset     contents
=========  =========================================================
0-13       Ethernet header, from the template
14-33      IPv4 header, from the template, with total length = L + 65,
           identification = sequence[15:0] and a new header checksum
34-41      UDP header, from the template, with length = L + 45 and a
           new checksum (0x0000 is sent as 0xFFFF)
42         content type 23
43-44      version 0xFE 0xFD
45-46      epoch
47-52      48-bit sequence number
53-54      length = L + 24
55-62      explicit nonce (epoch and sequence, the same 8 bytes as 45-52)
63..       L bytes of ciphertext
63+L..     16-byte GCM tag
=========  =========================================================

Each record takes its flow's next sequence number, and the flow's next
sequence number then advances by one. A record whose flow is invalid or
exhausted is not sent. The rest of its buffer, up to in_tlast, is discarded
and counted as one dropped buffer, while the records of that buffer sent
before it stand.

AES-128-GCM
~~~~~~~~~~~

Key K and subkey H = E(K, 0^128) come from the flow's key word. The IV (12
bytes) is salt (4) || epoch (2) || sequence (6). The additional data (13
bytes) is epoch (2) || sequence (6) || 23 || 0xFE 0xFD || L (2). J0 is
IV || 0x00000001, and the first payload block uses inc32(J0). The tag is
GHASH(H, A, C) xor E(K, J0), 16 bytes.

Checksums
~~~~~~~~~

The IPv4 header checksum covers offsets 14-33. The UDP checksum covers the
pseudo-header (source and destination address from offsets 26-33, zero, the
protocol byte from offset 23 and the UDP length) and offsets 34 to the end,
padded with a zero byte to even length. The template's own length,
identification and checksum fields are ignored.

Flow table words
----------------

Flows 0 to 511 sit in two banks, with bank = flow[0] and word = flow[8:1].

=============  =========  =============================================
macro          word bits  contents
=============  =========  =============================================
key word       255:128    AES key K, key byte 0 at bits 255:248
               127:0      GHASH subkey H, byte 0 at bits 127:120
sequence word  63:48      epoch
               47:0       next sequence number
config word    31:0       salt, salt byte 0 (first IV byte) at bits 31:24
               47:32      record size S in bytes
               48         flow valid
               63:49      zero (other values are stored and ignored)
=============  =========  =============================================

A flow whose next sequence number is 2^48 - 1 is exhausted. That number is
never used, so the stored value never wraps.

Register map
------------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes,
and every access is acknowledged.

=========  ===============  ======  ===========================================
address    name             access  contents
=========  ===============  ======  ===========================================
0x000-007  STAGE_KEY0-7     W       key word bits [32i+31:32i] for i = 0..7
0x008-009  STAGE_SEQ0-1     W       sequence word bits [31:0], [63:32]
0x00A-00B  STAGE_CFG0-1     W       config word bits [31:0], [63:32]
0x010      COMMIT           W       wdata[8:0] = flow, commits the staging
0x011      STATUS           R       [11:0] written-word mask (bit i = word i)
                                    [16] last commit refused
                                    [17] refused, a staging word not written
                                    [18] refused, record size out of range
                                    [20] flow table ready (no reset sweep, no MBIST)
0x012      COMMIT_COUNT     R       accepted commits since core reset
0x013      REFUSE_COUNT     R       refused commits since core reset
0x014      DROP_COUNT       R       dropped host buffers since core reset
0x015      RECORD_COUNT     R       records dispatched since core reset
0x018      FLOW_SELECT      W       wdata[8:0] = flow, reads its sequence and
                                    config words into FLOW_SEQ and FLOW_CFG
0x019      FLOW_SEQ_LO      R       sequence word [31:0] of the selected flow
0x01A      FLOW_SEQ_HI      R       sequence word [63:32]
0x01B      FLOW_CFG_LO      R       config word [31:0]
0x01C      FLOW_CFG_HI      R       config word [63:32]
0x0FF      ID               R       0x47534F01
=========  ===============  ======  ===========================================

STATUS bits that are not listed read 0. The counters are 32 bits wide and
wrap. COMMIT and FLOW_SELECT ignore wdata[31:9].

Staging words read as 0, so keys are write-only. A staging write sets its
bit in the written-word mask. A commit is refused unless all twelve mask
bits are set and, when the config word's valid bit is 1, its record size is
1 to 1,968. A refused commit sets STATUS[16] with its reasons, counts in
REFUSE_COUNT and changes nothing else, so the staging and the mask stay as
they are. STATUS[17] and STATUS[18] give the reasons for the last refusal,
and both can be set. An accepted commit writes the key,
sequence and config words of the flow in one bank cycle, clears the mask and
STATUS[18:16], leaves the staging words as they are, and is acknowledged
after the write.

A core reset clears the staging, the mask, the counters, FLOW_SEQ and
FLOW_CFG, and FLOW_SEQ_LO to FLOW_CFG_HI read 0 until the first FLOW_SELECT
after the reset. FLOW_SEQ shows the next sequence number as the next lookup of that
flow would see it at the time of the FLOW_SELECT write.

Ordering where requests meet
----------------------------

* A commit and a lookup of the same flow. A lookup that read the macros
  before the commit's write keeps the old key, epoch, salt and sequence
  continuity. Its sequence write-back is cancelled, and so are those of all
  older lookups of that flow still in the pipeline or in the write-back
  buffer. Every lookup that reads after the commit sees the committed words.
  Which side of the commit a record falls on is free.
* An accepted commit or a FLOW_SELECT during the sweep after a core reset,
  or during MBIST, waits with reg_ack low until the flow table is ready. A
  refused commit is acknowledged without that wait.
* A register access during a core reset waits with reg_ack low until the
  core is out of reset.
* An MBIST start meets traffic. The core stops at once, even when the
  source rests between two beats of a buffer. in_tready falls in the cycle
  after the core takes the start, the flow table takes no lookup or commit,
  and the segmenter cuts no further beat. A record is dispatched once its
  last plaintext beat has reached its lane (it then counts in
  RECORD_COUNT). Dispatched records drain to the MAC, and only then does
  March C- start. Records cut but not dispatched when the stop came are
  discarded and never sent. After the run every config word is swept to
  invalid, and in_tready reopens. A host buffer is cut by the stop when at
  least one of its beats was transferred (in_tvalid and in_tready high)
  before in_tready fell and its in_tlast was not. Its remaining beats,
  including those sent after the run, are discarded up to its in_tlast, and
  it counts as one dropped buffer. Every other buffer that loses a record to
  the stop also counts as one dropped buffer, and no buffer is counted
  twice. Records dispatched before the stop stand. A buffer of which no beat
  was transferred before in_tready fell is taken after the run like any
  other buffer.
* A commit meets an MBIST start. It is performed either before the run,
  and is then swept to invalid, or after the sweep. Which one is free.
* An MBIST start is written during a core reset. It stays pending and runs
  after the sweep that follows the reset.
* After a core reset the segmenter discards ingress beats up to and
  including the first in_tlast and counts one dropped buffer.
* Ingress and egress backpressure only stall, and nothing is dropped.

TAP
---

The IR is 4 bits, captured as 0001 and reset to IDCODE.

=====  ============  =====  ===============================================
IR     register      bits   contents
=====  ============  =====  ===============================================
0x0    EXTEST        1      selects BYPASS (the pad ring holds the cells)
0x1    IDCODE        32     0x16550001
0x2    SAMPLE        1      selects BYPASS
0x8    MBIST_CTRL    1      bit 0 start request, captured as its current value,
                            cleared by Test-Logic-Reset
0x9    MBIST_STATUS  32     [0] done, [1] busy, [15:2] fail per macro,
                            [31:16] core cycles of the last run
0xF    BYPASS        1
other  BYPASS        1
=====  ============  =====  ===============================================

A run starts when MBIST_CTRL changes from 0 to 1 at the falling edge of tck
in Update-DR, and it needs no further tck edge. in_tready and the flow table
reopen after the sweep whether or not tck runs. Busy reads 1 from that
Update-DR until the run and the sweep after it have ended and the TAP's
start request has fallen. The request falls once the TAP has seen busy,
which needs tck. Done then reads 1 until the next start or a core reset. The
fail bits and the cycle count read 0 unless done reads 1. A start while busy
reads 1 is ignored. A start during a core reset or the sweep after it waits, and runs
after the sweep. Test-Logic-Reset cancels a start that has not begun. The fail bits, from bit 2, belong to lane 0 buffer A,
lane 0 buffer B, lane 1 A, lane 1 B, lane 2 A, lane 2 B, lane 3 A, lane 3 B,
key bank 0, key bank 1, sequence bank 0, sequence bank 1, config bank 0 and
config bank 1. The cycle count runs from the first March operation to the
last.

Lane ports
----------

Every lane input and output is registered at the lane boundary, core_rst_n
included (outside test mode), so the lane enters and leaves reset one edge
after its core_rst_n pin changes. The lane has
no parameter that the top overrides.

=================  =====  ===============================================
port               dir    meaning
=================  =====  ===============================================
core_clk           in     clock
core_rst_n         in     synchronous reset, active low, from the top, low for at least one cycle
test_mode          in     static test mode (clock-gate test enable)
scan_en            in     scan shift enable
scan_in[15:0]      in     scan chain inputs
scan_out[15:0]     out    scan chain outputs
dsc_valid          in     one-cycle descriptor strobe
dsc_ready          out    the lane can take a descriptor
dsc_key[255:0]     in     key word (K in 255:128, H in 127:0)
dsc_seq[63:0]      in     epoch in 63:48, sequence number of this record in 47:0
dsc_salt[31:0]     in     salt
pt_valid           in     plaintext beat valid
pt_ready           out    plaintext beat accepted
pt_data[127:0]     in     plaintext beat
pt_keep[15:0]      in     valid bytes, read on the last beat only
pt_last            in     last beat of the record
ct_valid           out    datagram beat valid
ct_ready           in     datagram beat accepted
ct_data[127:0]     out    datagram beat
ct_last            out    last beat of the datagram
ct_done            out    one-cycle pulse, a record is finished
ct_sum[31:0]       out    partial checksums, valid with ct_done
bist_start         in     one-cycle pulse, run March C- on both buffers
bist_done          out    high from the end of a run to the next start
bist_fail[1:0]     out    buffer A, buffer B failed, valid with bist_done
=================  =====  ===============================================

Descriptor
~~~~~~~~~~

dsc_ready high means that the holding register is empty and a buffer is
free. The lane takes a descriptor at an edge at which dsc_valid is high, and
dsc_ready is then low from the next edge on unless the lane can take
another. The top sends dsc_valid only when it has seen dsc_ready high and
has not sent a descriptor to that lane in the two cycles before.

Plaintext beats
~~~~~~~~~~~~~~~

After a descriptor the top sends that record's beats to the same lane. They
are three template beats (16, 16 and 10 bytes, template bytes 0 to 41) and
then the payload from its first byte, 16 bytes a beat, the last beat with
pt_keep and pt_last. pt_ready is low until the lane holds a descriptor. A
transfer is an edge at which pt_valid and pt_ready are both high. The lane
raises pt_ready for single cycles with at least one low cycle between them,
so it takes at most one beat every two cycles, and the top must hold
pt_valid and the beat until a transfer.

The lane takes the record's payload length L (1 to 1,968) from the beats.
Every payload beat but the last carries 16 bytes. The last carries 1 +
(index of the highest set bit of pt_keep) bytes, never more than 16, and
pt_keep must be contiguous from bit 0. The lane loads the whole record
before it encrypts it, so L is known before the additional data is hashed
and before the DTLS header, the tag and the checksums are written.

Datagram beats
~~~~~~~~~~~~~~

The ``ct_`` beats carry the lane buffer from byte 0, which is a pad byte of zero
followed by the datagram, L + 80 bytes in all, 16 a beat. The lane drains its
buffers in the order in which it loaded them. It shows ct_valid for its
oldest finished buffer, and the egress raises ct_ready for the lane that it
has chosen. The lane reads its buffer at one beat every two cycles, so
ct_valid may drop inside a datagram, and ct_ready may be held high. After a
stall the beats queued in the drain leave on consecutive edges. The buffer is
free once its last beat is taken.

ct_done pulses once for each record, when its buffer is finished and at
least three cycles before the first ct_valid of that record. ct_sum holds two 16-bit one's complement sums,
with the end carries folded in:

* ct_sum[31:16], the IPv4 partial sum over datagram offsets 14-33, with
  16-19 and 24-25 taken as zero
* ct_sum[15:0], the UDP partial sum over offsets 26-33, the protocol byte
  (as 0x00, proto), offsets 34-37, and offsets 42 to the end, padded to even
  length

A sum that is zero may read 0x0000 or 0xFFFF. The egress adds the total
length and identification to the first sum and twice the UDP length to the
second, and complements both. Datagram offsets 16-19, 24-25 and 38-41 hold
the template's bytes, which the egress replaces.

Lane buffer
~~~~~~~~~~~

The datagram's byte n sits at buffer byte n + 1, so the payload starts at
byte 64 (word 8). Buffer byte 8w + k is bits [8k+7:8k] of word w. Byte 0 is
written as zero.

MBIST
~~~~~

bist_start is sent only while no dispatched record of the lane is still in
the lane. It may meet a lane that holds a descriptor without its beats, or a
record that is partly loaded. bist_start returns the lane to its reset state
apart from bist_done and bist_fail, which drops that descriptor or record.
After a run both buffers are free and dsc_ready is high.
