Moroni-GSO specification
========================

Moroni-GSO is the DTLS datagram segmentation offload engine of a media-server
NIC, one block for each 50 GbE port. It takes host buffers from a 128-bit
AXI4-Stream, cuts the payload of each buffer into DTLS 1.2 records of the
flow's record size, encrypts each record with AES-128-GCM in one of four
cipher lanes and sends it to the MAC as one UDP datagram. The datagrams of a
flow leave in sequence order. The block is built in ASAP7 for 1.0 GHz and is
handed to chip integration as a hard block. Its ports, formats and registers
are specified in the Moroni-GSO interface, and what chip integration must
know is in the Moroni-GSO integration notes.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 14 22 10

   * - level
     - module
     - instances
     - cells, estimate
     - cells, first synthesis
     - macros
   * - top
     - gso_top
     - 1
     - 12,000
     - 26,504
     - 6
   * - cipher lane
     - gso_lane
     - u_lane0 to u_lane3
     - 24,000 each
     - 34,965 each (3,681 flops)
     - 2 each

The lane is hardened once and placed four times. Everything else is flat in
the top. The lane's RTL stays in the top's design with no parameter override,
and the lane is tested where it stands by the top's testbench. The lane's
power is that of instance dut.u_lane0 in the workload run (+test=workload).
The lane parameter GHASH_DIGIT_BITS sets how many bits of the GHASH operand
are taken in a cycle. It must divide 128, so it is 16 or 32. Either keeps
the throughput, so it is the area variable. The first synthesis (SS corner, 1.0 GHz) set its default to
16, because 32 adds about 4,200 cells to a lane that is already above its
estimate.

The sign-off ``cells`` limits (48,000 for the lane, 24,000 for the top) are
ceilings that catch a gross error. The size target is the estimate in the
table, held by GHASH_DIGIT_BITS, the lane utilization and the die area. Both
levels are above it, for the reasons given in Known weaknesses.

Data path
---------

A host buffer passes through these stages in order:

#. ingress skid buffer
#. segmenter
#. flow-state lookup
#. dispatch to a lane
#. load into a lane buffer
#. AES-GCM in place in that buffer
#. header and checksum
#. egress scoreboard and rewrite
#. egress skid buffer, then the MAC

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 16 84

   * - unit
     - function
   * - ingress
     - register slice and skid buffer beside the west pins
   * - segmenter
     - keeps the header template, cuts records, aligns each record's payload
       to 16-byte beats with a byte shifter, drops and counts buffers
   * - flow state
     - the six flow-table macros, the lookup pipeline, sequence assignment
       with bypass, the write-back buffer and register-port access to the
       tables
   * - dispatch
     - lane choice in round-robin order, descriptor and plaintext beats to
       the chosen lane on a bus shared by the lanes
   * - egress
     - scoreboard, 4-to-1 datagram select, 1-byte realignment, IPv4 and UDP
       rewrite, skid buffer beside the east pins
   * - register port
     - front end in reg_clk, four-phase handshake into core_clk, 384-bit
       staging of the key, sequence and config words with a written-word
       mask, commit, and the four counters (reg_counter, 32 bits counted in
       two halves for timing)
   * - TAP
     - IEEE 1149.1 controller with IR, BYPASS, IDCODE, MBIST_CTRL and
       MBIST_STATUS
   * - MBIST
     - March C- on the six top macros, and the sequence of a whole-block run

.. list-table:: Units of the lane
   :header-rows: 1
   :widths: 16 84

   * - unit
     - function
   * - port registers
     - a register on every lane input and output
   * - loader
     - writes the template and payload into the free buffer at 64 bits a
       cycle
   * - AES-128
     - iterative, one round a cycle, round keys expanded on the fly
   * - GHASH
     - digit-serial, GHASH_DIGIT_BITS of the operand a cycle
   * - GCM control
     - additional data, counter blocks, tag, encryption in place
   * - checksum and header
     - partial IPv4 and UDP sums, DTLS header, explicit nonce and tag
       written into the buffer
   * - drain
     - reads the oldest finished buffer at 64 bits a cycle and packs 128-bit
       beats
   * - buffers
     - two sram_256x64 wrappers, A and B, 2,048 bytes each
   * - MBIST
     - March C- on the two buffers

Segmenter
~~~~~~~~~

The segmenter takes the flow ID from in_tuser at a buffer's first beat and
keeps the first 42 bytes as the header template. It cuts the payload into
records at the record size that the lookup of the buffer's first record
returns, and the last record holds the remainder. A commit that changes the
record size therefore takes effect from the next buffer. Each record is sent
to its lane as the three template beats followed by its payload from its
first byte, so the byte shifter moves each record by its start offset modulo
16 bytes.

A record is presented to the lookup only when dispatch holds a lane with a
free buffer and a free scoreboard entry for it. The segmenter presents at
most one record a cycle and keeps up to four records between lookup and
dispatch. The shortest record is four beats at one beat every two cycles, so
two lookups from the ports are always at least 8 cycles apart.

A record is pushed to the scoreboard (sb_push) when its last plaintext beat
is taken by its lane, which is the first point at which its length is known.
Records are pushed in dispatch order.

The segmenter also drops buffers and counts them in DROP_COUNT. When a flow
becomes exhausted inside a host buffer, the records before that point are
sent, the rest of the buffer is discarded up to its in_tlast, and one dropped
buffer is counted. The other cases are listed in the Moroni-GSO interface,
sections Host buffer and datagram and Ordering where requests meet.

Lane
~~~~

The loader writes the datagram into the free buffer from byte 1, so that the
payload starts on a word boundary (word 8). The lane loads a whole record
before encrypting it, because the record length is part of the additional
data. The length L is taken from the plaintext beats (every payload beat but
the last carries 16 bytes, and the last carries 1 + the index of the highest
set bit of pt_keep), so the descriptor carries no size. GCM control then computes E(K, J0), runs the counter blocks from
inc32(J0), reads each plaintext block from the buffer and writes the
ciphertext back in place. GHASH takes the additional data, each ciphertext
block as it is written and the length block. The checksum unit adds up the
partial sums while the buffer is written. The DTLS header, explicit nonce and
tag are then written into the buffer, and ct_done is pulsed with ct_sum.
H comes with the key word, so the lane never computes E(K, 0).

The AES round uses the S-box as a table. A composite-field S-box was tried and
missed 1.0 GHz at SS (1,186 ps arrival against 811 ps for the table), although
it saves about 4,400 cells a lane. The AES and GHASH cores share one handshake.
A start is taken whenever busy is low, and busy is high from the cycle after
an accepted start to the cycle before done.

A lane has one descriptor holding register at its port besides the cipher's
working registers. It is free for a new record when the holding register is
empty and a buffer is free. While a record is encrypted, the next record loads
into the other buffer. A lane that starts an MBIST run drops a descriptor that
has no beats yet or a record that is partly loaded, and returns to its reset
state apart from the MBIST result.

Throughput
~~~~~~~~~~

The clock is set by a 1,200-byte record, which must hold a lane for at most
800 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - derivation
     - figure
   * - AES blocks of a record
     - 75 counter blocks and E(K, J0)
     - 76 blocks
   * - AES time
     - 76 x 10 cycles
     - 760 cycles
   * - GHASH tail and descriptor handling
     - last ciphertext block and length block at 8 cycles each (16-bit
       digits), header,
       nonce and tag writes, next descriptor
     - at most 40 cycles
   * - lane occupancy
     - 760 + 40
     - 800 cycles
   * - record interval of the block
     - 800 cycles over 4 lanes
     - 200 cycles
   * - payload rate
     - 1,200 x 8 bits in 200 ns
     - 48 Gb/s
   * - line rate need
     - frame of 1,279 bytes plus FCS, preamble and gap (1,303 bytes) at
       50 Gb/s
     - one datagram in 208.5 ns
   * - segmenter to lanes
     - 3 + 75 = 78 beats at one beat in 2 cycles
     - 156 cycles, 78% of 200
   * - lanes to egress
     - 1,280 buffer bytes at 8 bytes a cycle
     - 160 cycles, 80% of 200
   * - buffer port during encryption
     - 2 reads and 2 writes in each 10-cycle block
     - 40%

The block finishes a record every 200 cycles, 4% sooner than the line can
send its datagram (208.5 ns). The lane's occupancy is counted from the cycle
in which the cipher takes the descriptor from the holding register to
ct_done. GHASH takes 8 cycles a block at
16-bit digits and 4 at 32, inside the 10 cycles of an AES block, so
GHASH_DIGIT_BITS does not change the throughput. Loading the next record (156
cycles) and draining the previous one (160 cycles) use the other buffer while
a record is encrypted, so the cipher never waits for a buffer at this size.

Flow state
----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 40 22

   * - macro
     - count
     - level
     - contents
     - size (um)
   * - fakeram7_256x256
     - 2
     - top
     - key word (AES key and GHASH subkey), one macro a bank
     - 33.25 x 84.0
   * - fakeram_256x64
     - 2
     - top
     - sequence word (epoch and next sequence number)
     - 16.72 x 42.0
   * - fakeram_256x64
     - 2
     - top
     - config word (salt, record size, flow valid)
     - 16.72 x 42.0
   * - fakeram_256x64
     - 8
     - lanes
     - datagram buffers A and B
     - 16.72 x 42.0

Each macro sits behind its wrapper (sram_256x64, sram_256x256), which holds
the BIST multiplexer. Flows are banked by flow bit 0, and the word layouts are
given in the Moroni-GSO interface, section Flow table words. The largest
payload is 1,968 bytes, because the pad byte, template, DTLS header, nonce,
payload and tag (1 + 42 + 13 + 8 + 1,968 + 16) then fill the 2,048 bytes of a
buffer. The kit's Liberty for these macros is typical only (0.7 V, 25 C), so
any figure that rests on it is an estimate.

Lookup pipeline
~~~~~~~~~~~~~~~

A lookup takes at most 5 cycles from the flow ID at the segmenter to the key
and sequence registered at the lane port.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - edge
     - stage
   * - 0
     - record start and flow ID registered at the segmenter
   * - 1
     - address and enable taken by the macros of bank flow[0], word
       flow[8:1]
   * - 2
     - read data registered beside the macros
   * - 3
     - newest sequence word chosen, sequence plus one, valid and exhaustion
       checks
   * - 4
     - descriptor registered in two copies, one for the west lanes and one
       for the east lanes
   * - 5
     - descriptor registered at the lane port

Edge 1 to 2 holds the macro access (218 ps in the kit's typical model) and
the wire to the registers beside the macros. Edge 2 to 3 holds the bypass
select and the 48-bit increment. Edges 3 to 4 and 4 to 5 carry the 256-bit
key word across the column and around the south side of the keep-out to the
four lane ports, where the lane's 600 ps outside budget applies.

A record takes its flow's next sequence number, and the stored value becomes
that number plus one. The record of an exhausted flow (Moroni-GSO interface,
section Flow table words) is refused and creates no write-back.

Sequence bypass
~~~~~~~~~~~~~~~

A record's sequence number is ready the cycle after the previous record of
its flow. At edge 3 a lookup takes the newest value of its sequence word from
these sources, newest first:

#. the write-back buffer entry of its bank, even if it has been cancelled
#. the sequence write-back taken by the macro at the edge before the merge
#. its own read data

A commit's write is never a merge source. The Moroni-GSO protocol models pass
with the write-backs of the three edges before the merge as the second source
and with the last one alone, which is the one that matters, so the design
keeps only the write-back taken at the edge before the merge. The
write-back buffer entry stores the word that its lookup used, and the plus
one is formed from that register for both the macro write and the bypass, to
keep the 48-bit increment out of the merge path.

Each macro has one port, so a bank serves one of a lookup read, a sequence
write-back or a register-port access in a cycle, in that order of priority.
The write-back buffer holds one entry per bank. A lookup waits before edge 0
while its bank's write-back entry would still be present at its read edge,
and the segmenter holds it there. A lookup that waits does not hold the port,
so the write-back goes ahead. A FLOW_SELECT read takes the port like a host
access and passes the same merge as a lookup, so it returns the sequence word
that the next lookup of the flow would see.

Commit during a lookup
~~~~~~~~~~~~~~~~~~~~~~

A commit writes the flow's key word, sequence word and config word in one
bank cycle, so a rekey and its epoch change are atomic. A lookup that read
the macros before the commit's write never merges that write, and so keeps
the key, epoch, salt and sequence continuity of the words that it read. It
still sees the updates of older lookups of its flow. At the commit edge the
flow's write-back buffer entries and the flow's lookup entering edge 2 are
cancelled, so that the host's sequence word stands. A cancelled entry is not
written to the macro, but it stays visible to the merge. A lookup that reads
after the commit sees the committed words. An accepted commit waits for the
flow table and for its bank port, while a refused commit is acknowledged
without waiting for the flow table.

Without the first rule a record read before the commit would be sent with
the old key and the new epoch, and without the second two records of the
old key would share a nonce.

Dispatch and egress order
-------------------------

Dispatch picks, in round-robin order, a lane whose dsc_ready is high, and
sends a descriptor only when that lane has a free buffer and the scoreboard
has a free entry. It holds the lane as busy until dsc_ready can show the new
descriptor, as the Moroni-GSO interface, section Descriptor, requires. After
the descriptor it sends the record's beats on the plaintext bus to that lane,
holding pt_valid and each beat until the lane takes it. The descriptor and
plaintext registers are kept in two copies. u_lane0 (north-west) and u_lane2
(south-west) take the west copy, and u_lane1 (north-east) and u_lane3
(south-east) take the east copy.

The scoreboard holds the eight records that can be in flight (four lanes, two
buffers each) in dispatch order, each with its flow, lane and state. An entry
is freed when the record's last beat is taken from its lane, which is the
event that frees the lane's buffer. A record may be sent when these three
conditions hold:

* it is the oldest undrained record of its lane, because a lane drains its
  buffers in the order it loaded them
* its lane has pulsed ct_done for it
* no older record of its flow is still in flight

Of these the oldest is sent first, so the datagrams of one flow leave in
sequence order and the order between flows follows completion. The order
cannot deadlock, because the
oldest record in flight is always at the head of its lane. The lookup
pipeline and this order are the protocol of the block, and both are
model-checked before their RTL, as described in the Moroni-GSO protocol
models.

The egress takes ct_sum at ct_done, adds the total length and identification
to the IPv4 partial sum and twice the UDP length to the UDP partial sum, and
drops the buffer's pad byte before the rewritten beats reach the skid buffer.
out_tkeep is derived from the record length, and the lanes have no keep
output.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock port
     - func, mbist
     - shift, capture
     - domain
   * - core_clk
     - 1.0 ns
     - 10.0 ns
     - data path, flow state, lanes, MBIST
   * - reg_clk
     - 5.0 ns
     - 10.0 ns
     - register-port front end
   * - tck
     - 20.0 ns
     - 20.0 ns
     - TAP controller and its data registers

The three clocks are asynchronous in func and mbist. In shift the tester
drives core_clk and reg_clk from one 100 MHz edge, so they are timed together.
In capture the tester pulses core_clk and reg_clk in separate cycles, so a path
between the two domains is never captured by the edge that launched it. Those
paths keep the one-period bound of the functional modes and have no hold
check. The ATPG procedure must keep to this, because the two trees differ in
insertion delay by about 300 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - mode
     - clocks
     - case analysis
   * - func
     - as above
     - test_mode 0, scan_en 0
   * - shift
     - 100 MHz scan clocks
     - test_mode 1, scan_en 1
   * - capture
     - 100 MHz scan clocks
     - test_mode 1, scan_en left free so that its transitions are timed
   * - mbist
     - as func
     - test_mode 0, scan_en 0, BIST select of every SRAM wrapper 1

Timing targets
~~~~~~~~~~~~~~

Setup is met at the SS corner (0.63 V, 100 C) and hold at the SS and FF
(0.77 V, 0 C) corners, in all modes, with 5% OCV and 10% on the typical-only
SRAM models. Uncertainty is 30 ps for setup and 8 ps for hold on all clocks
in all modes. At most 25% of the cells at each level are SLVT.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 16 34 12 26 12

   * - interface
     - ports
     - clock
     - input and output delay
     - edge
   * - ingress
     - in_tvalid, in_tready, in_tdata, in_tkeep, in_tlast, in_tuser
     - core_clk
     - 450 ps
     - west
   * - egress
     - out_tvalid, out_tready, out_tdata, out_tkeep, out_tlast, out_abort
     - core_clk
     - 400 ps
     - east
   * - register port
     - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - reg_clk
     - 2.2 ns
     - south
   * - TAP
     - tms, tdi, tdo, tdo_en
     - tck
     - 8 ns
     - south
   * - scan
     - scan_en, scan_in, scan_out
     - core_clk
     - 4 ns in shift and capture
     - south
   * - clocks and resets
     - core_clk, reg_clk, tck, core_rst_n, reg_rst_n, trst_n
     -
     - resets asynchronous
     - south

Lane boundary
~~~~~~~~~~~~~

The lane's constraints give every lane input and output 600 ps of outside
delay, which leaves 400 ps inside the lane to or from its port register, and
a hold budget at the same ports. The top's clock tree reaches each lane's
core_clk pin earlier than the top's flops by the lane's insertion delay,
taken from the lane's timing view at each corner, so that lane and top
registers are clocked together. Without that, hold at the FF corner on the
lane inputs would need more delay cells than the whole top holds. The flat
timing run confirms both levels together, and the lane keeps 4 to 6 ps of
margin for the difference between flat and block timing.

Resets
------

Each domain has a reset pin, active low, which is core_rst_n for
core_clk, reg_rst_n for reg_clk and trst_n for the TAP. The assertion and the
release of core_rst_n and reg_rst_n both pass a two-stage reset_sync in their
domain, so the logic behind enters reset at the third rising edge after
the pin falls and leaves it at the third edge after the pin rises, one edge
later when the first sample is metastable. What the ports do in those cycles
is given in the Moroni-GSO interface, section Resets. Each flop behind a
synchronizer has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The lanes take the synchronized core reset from a register of the top
and register it again at their port.
Every clock gate is enabled while its domain is in reset, so that the flops
behind it take the reset.

trst_n is the exception. It resets the TAP's flops asynchronously, as IEEE
1149.1 requires, and must be released with TMS high. The controller then
stays in Test-Logic-Reset whatever the release does to the flops near a TCK
edge. The TAP is not on a scan chain. In shift and capture, test_mode selects
each reset pin directly.

At power-up all three resets are asserted together, with core_clk and
reg_clk running, for at least their minimum lengths. They may be released in
any order.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - reset
     - clears
     - at the ports during reset
     - after release
   * - core_rst_n
     - segmenter, flow-state pipeline and write-back buffer, dispatch,
       scoreboard, lanes, egress, staging and written-word mask, counters,
       FLOW_SEQ and FLOW_CFG, a register access not yet performed, the
       MBIST controllers (a run stops, done, busy and fail bits clear)
     - in_tready and out_tvalid low, out_abort high, reg_ack only for an
       access performed before the reset
     - config words swept to 0 (256 cycles), then in_tready and
       flow-table accesses open, and the segmenter discards ingress beats up
       to the first in_tlast and counts a dropped buffer
   * - reg_rst_n
     - the register-port front end
     - reg_ack low
     - the next access starts when reg_req is high and the core's
       acknowledge is low
   * - trst_n
     - TAP controller (Test-Logic-Reset), IR (IDCODE), MBIST_CTRL and a
       pending MBIST start request
     - tdo_en low
     - the TAP waits in Test-Logic-Reset while TMS is high

A core reset leaves the key and sequence macros as they are, but all flows
are invalid after the sweep. It does not touch the register-port front end or
the TAP. An access counts as performed before the reset when the core has
raised its acknowledge by the edge at which the reset acts, or when it is a
commit whose bank write is done by that edge. The core keeps the acknowledge
of such an access through the reset until it sees the request fall, and the
reset clears the registers that the access wrote. The key and sequence words
of a commit stay in the macros. Every other access in progress is dropped at
that edge, and because the front end still holds its request, the core
performs it once after the reset, on the state that the reset left. No
commit is issued to the flow table in the cycle before the reset acts. Every
reg_ack after core_rst_n rises belongs to an access performed after the
reset. A pending MBIST start request survives the reset and runs once the
sweep has ended. A start is pending until the TAP has seen busy. With tck
running and the core out of reset and past its sweep, that is at most 2 tck
cycles after the falling edge of tck in its Update-DR, and a core reset after
that stops the run for good. With tck stopped the
request stays pending, so a core reset during that run starts it again
after the sweep.

A register reset leaves the staging, the mask, the counters and the flow
table as they are. The core sees the request fall. An access that it has not
taken yet is never performed. An access that it has already taken is
completed but not acknowledged, so the host must take an access cut by
reg_rst_n as of unknown outcome. A repeated commit is refused, because the
first one cleared the mask, and COMMIT_COUNT shows whether the first one was
accepted.

A TAP reset leaves a running MBIST run going, and its result can be read
once the run ends.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - crossing
     - scheme
     - figure
     - value
   * - access request, reg_clk to core_clk
     - level, sync_bit in core_clk
     - latency
     - 2 to 3 core_clk cycles
   * - access word (write flag, address, data)
     - held by the front end from request to acknowledge, taken by the core
       when it first sees the request
     - stable before it is taken
     - at least 2 core_clk cycles
   * - access acknowledge, core_clk to reg_clk
     - level, sync_bit in reg_clk
     - latency
     - 2 to 3 reg_clk cycles
   * - read data
     - held by the core while its acknowledge is high
     - stable before it is taken
     - at least 2 reg_clk cycles
   * - front end, acknowledge seen to request low
     - same edge as reg_ack
     - delay
     - 1 reg_clk cycle
   * - core, request low to acknowledge low
     - synchronizer and one state step
     - delay
     - 3 to 4 core_clk cycles
   * - register access on an idle core, reg_req to reg_ack
     - request and acknowledge synchronizers, one core step
     - delay
     - given in the Moroni-GSO interface, section Register port
   * - MBIST start, tck to core_clk
     - request level set at Update-DR, held until the TAP sees busy, sync_bit
       in core_clk
     - latency
     - 2 to 3 core_clk cycles
   * - MBIST done and busy, core_clk to tck
     - levels, sync_bit in tck
     - latency
     - 2 to 3 tck cycles
   * - MBIST fail bits and cycle count
     - held from the end of a run to the next start, read only while done
       is seen and no start is pending
     - stable before they are read
     - at least 2 tck cycles
   * - MBIST start to first March operation
     - drain of the records in flight
     - delay
     - not measured
   * - March C- run, first operation to the last fail bit
     - 2,560 operations and the compare pipeline
     - delay
     - given in section MBIST
   * - core_rst_n release to flow table ready
     - release stages and the sweep
     - delay
     - 258 to 259 core_clk cycles and the sweep's latency

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 52

   * - reset
     - clocks running
     - minimum
     - derivation
   * - core_rst_n
     - core_clk and reg_clk
     - 24 core_clk cycles (24 ns)
     - The reset acts at most 3 ns after the pin falls, 4 ns with a
       metastable sample, and the acknowledge of an access performed by
       then is kept. The front end raises reg_ack at most 3 reg_clk cycles
       (15 ns) after that acknowledge rises, 4 cycles (20 ns) with a
       metastable sample. With one such sample reg_ack comes at most 23 ns
       after the pin falls, so at 24 ns every reg_ack for an access done
       before the reset comes while core_rst_n is still low. No access is
       performed twice at any length.
   * - reg_rst_n
     - reg_clk and core_clk
     - 4 reg_clk cycles (20 ns)
     - The reset reaches the logic on at least 2 edges, so the request stays
       low for 10 ns or more. The core needs at most 4 ns to see it low and
       drop its acknowledge, so the front end never takes an old
       acknowledge for a new access.
   * - trst_n
     - none
     - 1 ns
     - The TAP's flops reset asynchronously. DFFASRHQNx1 needs 0.32 ns on
       its reset pin at SS with a 320 ps slew. The reset clears no
       handshake.

Each minimum includes the two reset_sync stages and one sample that may be
metastable. A copy of the testbench with the core reset length as a plusarg
passes +test=resets +part=transfer (seeds 1 to 3) on the RTL with core_rst_n
held for 20 ns and fails at 19 ns, so the core minimum keeps 4 ns of margin.

With a core reset shorter than 24 cycles, the reg_ack of an access performed
before the reset can come after core_rst_n rises. Resets longer than the
minimum are always safe.

The crossings pass these synchronizers: u_core.u_request_sync,
u_front.u_ack_sync, u_mbist.u_request_sync, u_tap.u_done_sync and
u_tap.u_busy_sync. The core reset does not reset u_core.u_request_sync, so
that the core sees the request fall while it is in reset. The access word is
taken into cap_* and access_rdata into reg_rdata only when qualified by a
synchronized level, and so are mbist_fail and mbist_cycles into dr_shift. trst_n is the only reset that acts without a
synchronizer.

Floorplan
---------

The floorplan scripts compute both outlines. The lane's follows from its
synthesized netlist (flow/gso_lane/floorplan.tcl), and the top's follows
from the lane's outline (flow/gso_top/floorplan.tcl). The lane figures below
are those that the lane's floorplan printed for the closure rebuild. The top
figures are the same arithmetic on that lane, before the shift of less than
1 um that puts each macro's pins on tracks, and they are to be read again
from the rebuilt top's floorplan.

Lane
~~~~

The lane is near square and is sized for 52% utilization once the flow has
added its taps, clock tree, repair and hold buffers. Utilization counts
cells, taps and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - item
     - derivation
     - figure
   * - standard cells
     - cell area of the synthesized lane
     - 4,312.4 um2
   * - scan
     - 3,791 flops replaced by SDFH scan flops, and 16 lockup latches
       (DLLx1)
     - 276.4 and 3.5 um2
   * - repair growth
     - the routed lane of lane sign-off 2, with its taps, clock tree,
       repair and hold buffers, against its synthesis with scan (4,815 and
       4,591 um2)
     - 4.9%
   * - placed cells
     - (4,312.4 + 276.4 + 3.5) x 1.049
     - 4,817.3 um2
   * - macros
     - 2 x 16.72 x 42.0
     - 1,404.5 um2
   * - core at 52%
     - (4,817.3 + 1,404.5) / 0.52, with the height 6.5 um more than the
       width
     - 11,965.0 um2, 106.18 um wide
   * - die
     - core and a 2.16 um margin on each side, the width rounded up to
       0.432 um and the height (width + 6.5) up to the 0.54 um row grid
     - 110.592 x 117.180 um
   * - die area
     - goal at most 13,100 um2
     - 12,959.2 um2
   * - signal pins
     - 705 on the west edge, y 1.08 to 55 um, M4 and M6 in turn, each
       1 um long into the lane
     - 353 on M4, 352 on M6

The rounding leaves a core of 106.272 x 112.860 um (11,993.9 um2), which the
placed cells and macros fill to 51.9%. The previous lane (112.752 x
119.340 um) was sized with 10% of repair growth and was routed at 50.0%. The
rebuilt lane's routed utilization is to be measured.

All lane pins lie on the west edge in the lower 55 um of the lane's own
frame. In the north lanes that band ends at y 185.1, 23 um below the
keep-out. One pin every second track gives 561 positions on M4 and 421 on
M6 in that band, so 705 pins need both layers. A pin reaches 1 um into the
lane, so that the top can drop a via from M7 onto the pin itself. With
pins of the least length the top's router left a short at one of them,
inside the lane's M6 obstruction, in each route of the previous top.

The two buffers stand along the north edge of the core next to the pin
edge, at x 2.160 and 28.880 (y 73.008 to 115.008), mirrored (MY) so that
their M4 pins face east. The 10 um channel between them lets the pins of
buffer A reach the logic. Rows keep 5 um from a macro's sides, so the
channel holds no rows and no cells. Its M1 rails would be fed only where
its two M5 straps cross them, and a clock buffer placed there set the
lane's worst static drop. The macros block M1 to M4 only, so the
port-register connections cross them on M5 and M6.

Top
~~~

The die is a 3:2 rectangle. The four lanes sit at its corners, and the
column between them holds the flow state, segmenter, dispatch, egress,
register port, TAP and MBIST. Lane pins face the column and lie in the half
of each lane nearest the die's middle line.

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 12

   * - object
     - x (um)
     - y (um)
     - orientation
   * - die
     - 0 to 372.600
     - 0 to 248.400
     -
   * - core
     - 1.080 to 371.520
     - 1.080 to 247.320
     -
   * - u_lane0, north-west
     - 10.044 to 120.636
     - 130.140 to 247.320
     - MY
   * - u_lane1, north-east
     - 250.992 to 361.584
     - 130.140 to 247.320
     - R0
   * - u_lane2, south-west
     - 10.044 to 120.636
     - 1.080 to 118.260
     - R180
   * - u_lane3, south-east
     - 250.992 to 361.584
     - 1.080 to 118.260
     - MX
   * - ingress channel
     - 10.044 to 120.636
     - 118.260 to 130.140
     -
   * - egress channel
     - 250.992 to 361.584
     - 118.260 to 130.140
     -
   * - pin strips
     - 0 to 10, 362.600 to 372.600
     - 0 to 248.400
     -
   * - keep-out
     - 124.200 to 164.200
     - 208.400 to 248.400
     -
   * - sequence and config macros, one row
     - 166.200 to 248.880
     - 205.320 to 247.320
     - MY, R0, MY, R0
   * - key macros, side by side
     - 151.564 to 220.064
     - 34.260 to 118.260
     - R0, MY

::

    0   10          121 124    164            251          362 373
    +---+------------+--+------+--------------+------------+---+ 248.4
    |   |            |  | keep | seq and cfg  |            |   |
    |   |  u_lane0   |  | -out | macros       |  u_lane1   |   |
    |   |  (MY)      |  +------+--------------+  (R0)      |   |
    |   |        pins|  segmenter, flow state |pins        |   |
    |pin+------------+  dispatch, egress      +------------+pin| 130.1
    |   |  ingress  -->                      -->  egress   |   |
    |   +------------+    +-------+-------+   +------------+   | 118.3
    |   |        pins|    |  key  |  key  |   |pins        |   |
    |   |  u_lane2   |    | bank 0| bank 1|   |  u_lane3   |   |
    |   |  (R180)    |    +-------+-------+   |  (MX)      |   |  34.3
    |   |            |  reg port, TAP, MBIST  |            |   |
    +---+------------+------------------------+------------+---+   0

The sizes follow from the lane outline (w = 110.592 um, h = 117.180 um) in
these steps:

#. The core height is 2h + 12, two lanes and the 12 um channel, rounded
   down to the 0.54 um row grid: 246.360 becomes 246.240 um. The channel is
   then 11.880 um, less the shift that puts the lanes' pins on tracks.
#. The core is inset by 1.08 um (four rows, twenty sites) on every side,
   so H = 2h + 12 - r + 2.16 = 248.400 um, where r (0 to 0.54 um) is the
   rounding of step 1, here 0.12 um. With the core on the die edge, the
   first row's VSS rails got no via to the grid.
#. The 3:2 ratio gives W = 1.5 H = 372.600 um, on the 0.054 um site grid.
#. The column is W - 2 x 10 - 2w = 131.416 um wide, between the two pin
   strips and the lanes.
#. The keep-out's west edge is at W / 3 = H / 2 = 124.200 um, and the NW
   lane ends at 10 + w = 120.592 um. The clearance is therefore
   h - w - 2.92 - r / 2 = 3.608 um. It must be at least 2 um, so a lane
   must stay at least 5.2 um taller than wide, and this lane is 6.588 um
   taller. The placed lane starts on the site grid at 10.044 um, which
   leaves 3.564 um.
#. The die area is 92,553.8 um2, within the goal of 94,200 um2 for the
   top. The previous outline, 375.840 x 250.560 um without an inset, had
   94,170.5 um2.
#. The north row of the column holds the clearance, the keep-out, a 2 um
   halo and the four small macros, paired by bank with 6.9 um between the
   two macros of a pair and 2 um between the pairs. The row ends at
   248.880 um, 2.112 um short of the NE lane.
#. The key macros (84 um tall) stand back to back at the middle of the
   column, 2 um apart, with their top edge level with the south lanes and
   their pins facing the south lanes' pin bands.

The keep-out holds no cells and has a placement blockage and a routing
blockage on M1 to M7. The 256-bit key word leaves the key macros, passes the
two descriptor copies at edge 4 and reaches the four lanes around the
keep-out's south side. The ingress bus enters through the channel between
the two west lanes, and the egress bus leaves through the channel between
the two east lanes. Each bus has 156 or 148 pins in a band of 11.88 um,
which holds 123 pins on M4 and 92 on M6 at one pin every second track. The
scan, register port, TAP, clock and reset pins (219 in all) lie along the
south edge of the column.

The column's width is set by the keep-out row and by the wiring of the key
word and of the four 128-bit lane outputs, not by cell area. The previous
top's trial placement filled 71.0% of its die with cells, taps and macros,
lanes included. The rebuilt top's figure is to be measured.

Routing
~~~~~~~

Lanes route signals and supply on M1 to M6. Top signals use M1 to M7, so over
a lane the top has only M7. M8 and M9 carry power only.

Power grid
----------

The block's supply is fed from bumps at 50 um pitch in one array, with VDD
and VSS alternating in both directions. The array is centred on the die and
holds as many columns and rows as leave half a pad (8 um) to each edge. On
the die of 372.600 x 248.400 um that is 8 by 5 bumps from (11.3, 24.2) um,
20 on each rail.
The map is given in the Moroni-GSO integration notes.

M8 and M9 carry nothing else, so both are covered by straps of 1.5 um with
1.0 um spacing, VDD and VSS alternating at 5 um a pair (M8 across, M9 up).
The straps are aligned to the bumps, so that three straps of a bump's own
rail lie under its 16 um pad. A bump's current then spreads over both layers
at once, instead of running along the few straps under its own column and
row, which is what the share below needs with only one bump of a rail in
each 5,000 um2. The strap width stays under the layers' 2 um maximum and
below the 1.805 um at which two cuts become mandatory.

The top grid has M1 and M2 rails and M5 and M6 straps in the column, and M7
straps over the whole die down to the lanes' M6 straps, which are the lanes'
supply pins. The lane grid has M1 and M2 rails, M5 straps and the M6 straps.
M7 straps stop at the keep-out, and M8 and M9 pass over it. Sign-off feeds
each rail at points on M9 under each bump's pad, never along the whole strap.

The static drop on each rail must be at most 3% at 1.25 times the greater of
the workload power and the MBIST power. The drop scales with the current, so
at the workload power itself the limit is 3% / 1.25 = 2.4%. The drops of the
two levels add, because a lane's cells are fed through the top's grid. The
limit is shared as 2.0% for the top, from the bump pads to the lanes' M6
straps, and 0.4% for the lane, from its straps to its cells (14 mV and 2.8 mV
of the 0.7 V typical supply). MBIST power is measured by the project's own
script. If it exceeds the workload's, both shares are scaled by the ratio of
the two.

A drop run on the grid alone, with the estimated current spread over the
die, sizes M7 to M9 before placement. Macro power is taken as 3 mW for each
256x64 and 8 mW for each 256x256 macro, 52 mW for the 14 macros.

Test
----

Scan
~~~~

The block has 64 scan chains, from scan_in[63:0] to scan_out[63:0], each
lane 16 of them. Chain 16k + j runs from its scan_in pin through a top
segment into chain j of lane k, and from that lane's scan_out back to the
top's scan_out pin. Flops are stitched in placement order. Each flop is on a
chain except those of the TAP, which runs on tck and has an asynchronous
reset, and those of the two reset synchronizers (u_core_reset, u_reg_reset),
whose outputs test_mode bypasses. The test enable of each clock gate is test_mode, so gated flops shift
and capture on each scan clock.

A lockup latch (DLLx1) stands at each place where a chain crosses clocks or
the lane boundary. Each lane ends every chain with one clocked by the lane's
clock. The top places one before each lane scan_in, clocked by the top's
core_clk, and one at each change between core_clk and reg_clk flops in a top
segment.

A chain holds ceil(F_lane / 16) + ceil(F_top / 64) flops, where F_lane is the
flop count of one lane and F_top that of the top. The four lanes are one
design, so their chains differ by at most one flop, and the top segments are
balanced to one flop, which keeps all chains within 2 flops of the longest.
The figures below are from the trial placements.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - trial placement
     - limit
   * - scan flops in a lane (F_lane)
     - 3,848, in 16 chains of 240 or 241
     -
   * - scan flops in the top (F_top)
     - 6,566, in 64 segments of 102 or 103
     -
   * - chain length
     - 342 to 344 flops
     - 400
   * - spread over the chains
     - 2 flops
     - 10% of the longest
   * - lockup latches
     - one a chain in each lane, one before each lane scan_in, 2 between
       clocks in the top segments
     -

MBIST
~~~~~

An MBIST run tests all 14 macros together with March C-, which makes 10
operations on each of the 256 words: w0 in either order, then r0 w1 and r1 w0
upwards, r0 w1 and r1 w0 downwards, and r0 in either order. One operation a
cycle gives 2,560 cycles, against 10,000 allowed. The read data, valid in the
cycle after a read, is compared three cycles after the read is issued and
folded into the macro's sticky fail bit one cycle later. Counted from the
cycle of the first March operation to the cycle in which the last fail bit is
final, a run takes 2,565 core cycles for the top's macros alone and 2,567 with
the lanes, whose own controllers take 2,565 cycles from bist_start to
bist_done at the lane's pins.

A run goes through these steps:

#. An Update-DR that changes MBIST_CTRL from 0 to 1 raises a start request
   at the falling edge of tck in that state, and the request is
   synchronized into core_clk. The TAP holds the request until it sees
   busy, and the core keeps busy high until the request has dropped, so a
   start with tck stopped after that falling edge runs exactly once.
#. The segmenter stops at once and closes in_tready. Records cut but not
   dispatched are discarded. The flow table takes no further lookup, commit
   or FLOW_SELECT.
#. The records fully loaded into a lane (pushed to the scoreboard) are
   encrypted and drained to the MAC.
#. Once the block is idle, bist_start goes to the four lanes and the top
   controller starts on its six macros. A lane that holds a partly loaded
   record or a descriptor without beats drops it at bist_start. The
   controller ignores core_idle for the first 8 cycles of the hold, because
   core_idle can lag a lookup that started as the hold rose.
#. After the last operation the config words are swept to 0. March C-
   leaves every key and sequence word 0, so FLOW_SELECT shows FLOW_SEQ 0
   for every flow after a run. The run and the sweep need core_clk only.
#. in_tready and flow-table access reopen when the sweep ends, whether or
   not tck runs. Busy stays high until the core has seen the TAP's request
   fall, and MBIST_STATUS then shows done, the fail bits and the cycle
   count.

The boundary of the cut is judged at the ingress port. A host buffer of which
at least one beat was transferred before in_tready fell, and whose in_tlast
was not, is discarded up to its in_tlast and counted as one dropped buffer,
even when its first beats still wait in the ingress register slice. Any other
buffer that loses a record to the run is also counted once. All flows are
invalid after a run, and the host must commit its flows again. A commit or
FLOW_SELECT that arrives during the run waits, with reg_ack low, and is
performed after the sweep.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit IR. The IR is updated on the
falling edge of tck in Update-IR, and MBIST_CTRL on the falling edge in
Update-DR. EXTEST and SAMPLE/PRELOAD select BYPASS, because the chip's pad
ring holds the boundary cells. Test-Logic-Reset clears MBIST_CTRL and a
pending start request, so that a TAP left in an unknown state cannot start
MBIST in mission mode. The instructions and registers are listed in the
Moroni-GSO interface, section TAP.

Measured figures
----------------

The testbench on the RTL passes all twelve runs with gso_top as the design
and with gso_lane tested where it stands (dut.u_lane0). Its coverage reaches
the 90% bar for lines and branches, and its mutants pass the bars at both
levels. The figures below come from those runs, from the first synthesis
(SS corner, 1.0 GHz), from the trial placement of gso_lane and the trial
placement of gso_top, and from the project's own simulations. Timing figures
rest on the typical-only SRAM models, and those of gso_top also on the
lane's abstract, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - figure
     - measured by
     - result
     - bound
   * - record_interval_cycles
     - +test=workload, egress interval over 64 records of 1,200 bytes
       after the first eight
     - 198 cycles
     - at most 200 cycles
   * - longest datagram at the egress
     - +test=workload
     - 157 cycles
     - at most 160 cycles
   * - lane cipher per 1,200-byte record, descriptor taken to ct_done
     - lane unit bench (tb/unit/gso_lane_smoke_tb.sv)
     - 789 cycles, 790 back to back
     - at most 800 cycles
   * - lane, descriptor to ct_done for a record that finds the lane idle
     - lane unit bench
     - 953 to 975 cycles
     -
   * - mbist_cycles
     - +test=mbist, MBIST_STATUS[31:16]
     - 2,567 cycles
     - at most 9,999 cycles
   * - flow table ready after the resets
     - four-state simulation, STATUS[20] polled through the register port
     - read at 322.5 ns, core_rst_n released at 24.1 ns
     -
   * - cells, gso_lane and gso_top
     - first synthesis
     - 34,965 and 26,504
     - 48,000 and 24,000 (``cells``)
   * - SLVT share, gso_lane and gso_top
     - first synthesis
     - 27.1% and 8.0%
     - at most 25%
   * - WNS at SS, gso_lane (estimate)
     - trial placement of gso_lane
     - +12.6 ps
     - at least 0
   * - WNS at SS, gso_top (estimate)
     - trial placement of gso_top
     - +62.5 ps
     - at least 0
   * - utilization with taps and macros, gso_lane and gso_top
     - trial placements
     - 47.7% and 71.0%
     - lane 52%
   * - scan shift through every lane chain
     - scan shift simulation
     - pass
     -
   * - control outputs known after reset
     - four-state simulation
     - pass
     -

RTL freeze
----------

The RTL is frozen at commit dbf1eed. The last changes before the freeze made
two register bits of the lane constants (sum_mask[7] of lane_gcm and
second_addr[0] of lane_loader), which never change and which synthesis had
already removed, because sign-off's comparison of the routed lane with its RTL
gave their RTL copies random values. The remaining bits of second_addr keep
their indices [7:1], so that they match the register names of the routed
netlist. A later RTL change needs a reason from a
report, a review or a failing test.

Two changes were made after the freeze during closure, and four after
release 1.0 to mend defects found against this specification, each with its
reason. After them the testbench, coverage and mutants pass at both levels
(gso_top lines 98.6%, branches 96.2%; gso_lane 99.7%, 98.5%; mutants 29 of 30
and 18 of 20 at each level), with record_interval_cycles 198 and mbist_cycles
2,567 unchanged. Equivalence is judged in each level's whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - core_rst_n registered at the lane port (core_rst_q); test mode takes
       the pin directly, as the top's reset synchronizer does
     - it was the one lane input not registered at the boundary, and its
       400 ps inside the lane started the lane's worst paths. The top
       already registers each lane's reset (lane_rst_n), so the lane now
       enters and leaves reset two edges after the top's own logic, which
       the 24-cycle minimum core reset covers.
   * - ct_keep removed from the lane, with the keep logic of the drain and
       the egress input
     - the egress derives out_tkeep from the record length, so the output
       was read by nothing at the top
   * - reg_core keeps the acknowledge of an access performed before a core
       reset (acknowledged, or a COMMIT whose bank write is done) until the
       request falls, issues no commit in the cycle before the reset acts,
       and leaves its request synchronizer out of the core reset
     - a minimum-length core reset could cut a COMMIT's acknowledge after
       its bank write, and the held request was then taken as a second
       COMMIT and refused (Minimum reset lengths)
   * - the TAP updates the IR and MBIST_CTRL on the falling edge of tck in
       Update-IR and Update-DR
     - IEEE 1149.1 updates there, and a start with tck stopped after the
       falling edge in Update-DR did not run
   * - mbist_top ends the hold at the end of the sweep and keeps busy until
       the TAP's request falls
     - with tck stopped after a start, in_tready stayed low until tck ran
       again
   * - ingress_skid marks the waiting beats of a buffer that was open at the
       port when in_tready fell for an MBIST stop (ingress_cut), and the
       segmenter discards a buffer that starts with a marked beat
     - beats of the next buffer already taken at the port were sent after
       the run instead of being discarded and counted

Known weaknesses
----------------

These points are known and accepted for now.

* A register-port reset during a COMMIT can let the commit go through and
  then take the held request as a second commit, which is refused because
  the first one cleared the mask. COMMIT_COUNT tells the host which of the
  two happened.
* An isolated record waits for its own load (78 beats at one beat every two
  cycles) before the cipher starts, so its descriptor-to-done time is 953 to
  975 cycles. The 800-cycle budget counts from the cipher start, and back to
  back records take 790 cycles each.
* Lookup spacings below 8 cycles cannot be driven from the top ports. The
  flow-state unit bench (tb/unit/flow_state_tb.sv) covers spacings 1, 2, 4,
  5 and 6, and a spacing of 3 cannot occur.
* Both levels are above their cell estimates, the lane by 46% and the top by
  more than twice. The main causes are the S-box as a table (about 4,400
  cells a lane, kept because the composite-field S-box misses 1.0 GHz at SS),
  the port registers on every lane input and output (about 700 flops), and
  at the top the 256-bit key word in the lookup pipeline with its two
  descriptor copies, the 384-bit staging, and the egress scoreboard and
  realignment. No function was padded or cut, and GHASH_DIGIT_BITS cannot
  close the gap.
* The final margins are small: the top's hold is +4.8 ps at FF (scan_in[49]
  into u_flow_state.mbist_rdata_key1[26], top sign-off 10), and flat
  timing's hold +3.6 ps at FF; setup is +29.0 ps at SS at the top and
  +21.2 ps in the lane (make signoff 5, release 1.0.1). The lane clock trim of the threshold-flavor stage
  has no knob on lane 2, whose chain came out all SLVT; it needed none
  (31.3 ps of lane-boundary skew against 50). A make signoff of both
  levels from an empty build folder took 3 h 36 min on 15 cores (f49a821,
  release 1.0's flow).
* Release 1.0.1's top holds 3,885 hold buffers (runs/make_signoff_4.rst),
  release 1.0's 6,879, a fifth of its placed cells. In release 1.0 most
  served scan links between flops on different clock leaves (4,123),
  the SRAMs' 50 ps write-data hold (1,100), stage3_key behind a late branch
  of its gated clock, the ingress registers clocked 36 ps after the port
  budgets' reference, and the lane outputs (runs/gso_top_hold_recovery.rst).
  The SRAM clocks cannot move earlier while the address setup from
  u_flow_state.sweeping stays at +28 ps at SS.
* Six mutant survivors remain on the RTL with the changes after the
  freeze, three at each level in sign-off's default draw. None of them
  changes what this specification defines at a port, for the reasons in the
  table. The lane unit bench (tb/unit/gso_lane_smoke_tb.sv) catches the two
  in the lane's MBIST, and it checks in every cycle the two conditions on
  which the arguments for lane mutants 4 and 102 rest.

  .. list-table::
     :header-rows: 1
     :widths: 10 8 26 56

     * - level
       - mutant
       - change
       - reason
     * - gso_top
       - 30
       - test_mode dropped from the clock gates' test enable (scan_en ||
         test_mode)
       - The bench holds test_mode at 0, as in func and mbist, and in shift
         scan_en opens every gate either way. Only in capture with scan_en
         low would the gates follow their function enables, and the RTL
         cannot show capture because the scan chains exist only in the
         netlist.
     * - gso_top
       - 102
       - lane 3 MBIST, read_op with phase inverted
       - March C- on lane 3 becomes 1,536 writes and no reads, so its fail
         bits stay clear and the buffers still end at zero. Lane 3 is done
         early, but the top's done and cycle count wait for the other lanes
         and its own macros, which take the full run. Only a faulty memory
         shows it. The lane unit bench counts 1,280 reads and 1,280 writes
         at the buffer ports in every run and runs March C- with a stuck
         read bit in each buffer.
     * - gso_top
       - 106
       - lane 3 MBIST, bist_ce never raised
       - The run makes no buffer access and no compare, with the same timing
         and clear fail bits. The buffers keep the last record's bytes
         instead of zeros, which can appear only in bytes outside
         out_tkeep. The lane unit bench catches it as it catches mutant
         102.
     * - gso_lane
       - 4
       - the GHASH accumulator cleared in IDLE instead of J0
       - Equivalent. A record always passes IDLE and then J0 for one cycle,
         GHASH is idle in both (a record's last product ends before TAG),
         and the first GHASH start comes after WAIT_J0. The accumulator
         therefore holds zero at the end of J0 either way, and nothing reads
         it before then.
     * - gso_lane
       - 102
       - an AES start on every result while blocks remain, in any state
       - Equivalent. An AES result follows only a start, and starts are
         issued only in J0, WAIT_J0 and BLOCKS, so a result is seen only in
         WAIT_J0, where a start is issued anyway, and in BLOCKS. The result
         of the last block leads to TAIL without a start.
     * - gso_lane
       - 104
       - the second entry of the beat queue behind the ``ct_`` port registers
         not selected when the head moves
       - When a stall has filled both entries, the mutant offers no beat for
         one cycle and then the same beat, so data, ct_last and order are
         unchanged and ct_valid drops once more. The Moroni-GSO interface
         lets ct_valid drop inside a datagram, and the egress takes either
         pattern. +test=backpressure reaches the case 17 to 32 times in
         each lane, so only a cycle-exact model of the lane could fail it.

Weaknesses closed since they were listed
----------------------------------------

* The lane's SLVT share at synthesis is 27.1%, above the 25% target. On the
  final lane it is 19.0% of the cells (6,943 of 36,512; make
  check-targets-lane in make signoff 3, release 1.0), and the top's 3.9%.
* The lane's scan ports had no port buffers, since the chains are stitched
  after the flow buffers the ports. The lane's ECO stage on the routed
  database now gives each scan port a buffer (flow/common/eco.tcl), and the
  lane's electrical check reads no port that meets logic without a buffer
  (lane release 2).
* Flat timing of make signoff 1's top placed the port registers of lanes 0
  and 2 51.6 and 52.7 ps after the top registers facing them at SS, against
  50 ps (Moroni-GSO design review, C24). The lane clock balance of commit
  51fdb1d aims at the registers facing each lane; in make signoff 2 the
  lane-boundary skew is 31.3 to 36.7 ps at SS and make flat-timing and make
  clock-check pass.

Open figures
------------

The figures of the final layouts (power, drop at the bump pads, insertion
delays, flat timing, the sign-off runs of both levels) are measured and
recorded in runs/; the README's table gives each with its run and commit.
This figure is not yet measured.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - figure
     - source
   * - MBIST start to first March operation
     - +test=mbist
