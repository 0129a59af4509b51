Falun-QTX plan
==============

Falun-QTX is the QUIC transmit frame scheduler and packetizer for one port of
a 2x200G NIC. The host queue manager sends it descriptors and configuration,
and DMA writes payload into its staging buffer. The block picks a connection,
fills a packet with ACK, control, retransmitted and new STREAM frames within
the flow-control credits, and sends the packet to the AEAD engine as 256-bit
AXI4-Stream beats. Every frame is reported to the loss-recovery block in the
notch. The block is one flat level (``qtx``) in ASAP7 at 800 MHz with about
48,000 cells and 18 single-port SRAM macros, and the chip carries two copies.
The ports and messages are specified in the interface document, and this plan
does not repeat them.

Units and data flow
-------------------

Descriptors enter on the west edge, payload on the south edge, packets leave
on the east edge of the lower leg, and frame records leave through the notch.

=========== ============== ==================================================== ===========
Unit        Module         Work                                                 Cells (est.)
=========== ============== ==================================================== ===========
Ingest      ``qtx_ingest`` Decodes messages, queues updates for the selector,   4,000
                           writes retransmission and control entries
Scheduler   ``qtx_sched``  Holds the 1,024-bit ready map, grants round robin    7,000
Selector    ``qtx_select`` Reads context and stream words, picks the frame,     9,000
                           clamps its length, writes credit and offset back,
                           owns the ready-map writes and the slot table
Splitter    ``qtx_split``  Sends what fits of a range, writes the rest back      3,000
Builder     ``qtx_build``  Encodes STREAM headers as variable-length integers,  7,000
                           passes ACK and control bytes through
Packer      ``qtx_pack``   Reads two staging beats a cycle into a prefetch      12,000
                           queue, merges headers and payload into beats
Staging     ``qtx_stage``  Write buffer for DMA beats, bank arbitration,        4,000
                           slot returns
Top         ``qtx``        Instances, sent-record queue, reset sequencing       2,000
=========== ============== ==================================================== ===========

Size
~~~~

The specification's 48,000 cells was an estimate made before the units were
designed. The first ASAP7 synthesis at N_CONN = 1,024 gave 101,108 cells,
with the packer and the selector far over their estimates (run r01), and
93,021 after their rework (run r02). The planned size is now about 84,000
cells at N_CONN = 1,024. Run r08 (commit 5145959) gave 83,498 cells after
flat synthesis, the count that sign-off reads, and the hierarchical count
below. The design is neither padded nor cut to meet the first estimate.

=========== ======= ========== =======
Unit        Cells   Area (um2) Macros
=========== ======= ========== =======
Ingest        2,981        428       0
Scheduler     5,416        740       0
Selector     19,841      2,517      14
Splitter        194         25       0
Builder       3,215        410       0
Packer       35,571      4,884       0
Staging       4,924        683       4
Whole block  83,663     11,157      18
=========== ======= ========== =======

The table comes from ``scripts/cells_by_unit.py`` on r08's hierarchical
synthesis statistics. The other 11,521 cells of the whole block are the
top's own: the descriptor and sent-record FIFOs, reset sequencing and the
port registers. Only the ready
map and the scheduler scale with N_CONN in logic. The scheduler is about
5,300 cells at 1,024, so 768 would save a few thousand cells while it drops
three context, stream and retransmission banks from the 18 memories that the
requirements list. N_CONN therefore stays at 1,024.

The selector and builder run at least one packet ahead of the packer, through
FIFOs, so the packer can start the next packet in the cycle after ``tlast``.

Memories
--------

``N_CONN`` is 1,024, so a connection, stream or retransmission index is
P = 10 bits and a control index 9 bits. Bank select is the index above bit 7.
Staging banks are interleaved on the two low beat-address bits, so
consecutive beats always sit in different banks.

============== ==================== ===== ==============================
Memory         Wrapper              Banks Word
============== ==================== ===== ==============================
Context        ``qtx_sram_256x256`` 4     One connection
Stream         ``qtx_sram_256x128`` 4     One stream of a pool of 1,024
Retransmission ``qtx_sram_256x128`` 4     One range
Control/ACK    ``qtx_sram_256x128`` 2     One frame of up to 12 bytes
Staging        ``qtx_sram_256x256`` 4     One 32-byte beat
============== ==================== ===== ==============================

Context word (256 bits, 234 used):

========== ====================================== =====
Bits       Field                                  Width
========== ====================================== =====
47:0       Connection credit remaining            48
95:48      Bytes sent, wire bytes                 48
135:96     Next packet number                     40
146:136    Maximum packet size                    11
156:147    Stream list head                       10
166:157    Stream list tail                       10
169:167    Priority of the head stream            3
172:170    Priority of the tail stream            3
173        Stream list valid                      1
183:174    Retransmission list head               10
193:184    Retransmission list tail               10
194        Retransmission list valid              1
203:195    ACK list head                          9
212:204    ACK list tail                          9
213        ACK list valid                         1
222:214    Control list head                      9
231:223    Control list tail                      9
232        Control list valid                     1
233        PN_EXHAUSTED record sent               1
255:234    Spare, 10 of them for the late change  22
========== ====================================== =====

Stream word (128 bits, 122 used):

========== ====================================== =====
Bits       Field                                  Width
========== ====================================== =====
9:0        Next stream in the list                10
12:10      Priority of the next stream            3
60:13      Stream credit remaining                48
108:61     Send offset                            48
111:109    Priority                               3
112        Linked                                 1
116:113    Slot chain head                        4
120:117    Slot chain tail                        4
121        Slot chain valid                       1
127:122    Spare                                  6
========== ====================================== =====

Retransmission entry (128 bits, 96 used). The range length needs 12 bits
because a range can fill a whole 2,048-byte slot. The stream ID is not kept
here. It stays in the slot table for as long as the range holds its slot, and
the builder takes it from there.

========== ====================================== =====
Bits       Field                                  Width
========== ====================================== =====
9:0        Next entry                             10
13:10      Slot                                   4
24:14      Slot byte of the next byte to send     11
36:25      Length left                            12
84:37      Stream offset of the next byte         48
85         FIN                                    1
95:86      Stream index, for the sent record      10
127:96     Spare                                  32
========== ====================================== =====

Control entry (128 bits, 109 used). ACK and control frames share the memory
but not a list, so the entry has no kind bit.

========== ====================================== =====
Bits       Field                                  Width
========== ====================================== =====
8:0        Next entry                             9
12:9       Length, 1 to 12                        4
108:13     Frame bytes, first byte in 20:13       96
127:109    Spare                                  19
========== ====================================== =====

The slot table is in flops inside the selector, one row per slot: the 62-bit
stream ID and its varint size, the low 16 bits of the stream offset of the
slot's byte 0, the staged length (12 bits), fin and the next slot of the
stream's chain. At 16 slots that is about 1,550 flops. The offset is only
compared with the stream's send offset when the slot reaches the head of its
chain. A slot chained behind a short one is off by less than 16 slots of
2,048 bytes, so 16 bits catch that case exactly and save about 1,300 cells. A new-data frame always starts
at byte 0 of its slot, because the slot goes back after one frame, so no read
position is kept.

Lists
-----

Every list is a FIFO with its head, its tail and a valid bit in the context
word, so every index of every memory can be used. The ``next`` field sits in the
low bits of each entry word.

- Appending writes the new entry in C3 and links it behind the old tail with
  a second write in C4. The old tail is read in C2, which is free in every
  operation, and its word is held until C4 with the new ``next`` field.
- A decision only ever takes the head. When the head equals the tail, the
  valid bit is cleared, otherwise the head moves to the entry's ``next``.
- ACK and control entries have separate lists. A decision looks at the ACK
  list first, which gives every ACK before every control frame.

The eight stream priorities share one list per connection, sorted by priority
and then by link order. Each stream word carries the priority of the stream
behind it, and the context word the priorities of the head and the tail. A
stream that is linked goes behind the tail when its priority is the tail's or
lower, and in front of the head when it is higher than the head's, which is
the usual case and costs nothing more. Otherwise the selector walks the list
from the head, one operation (three cycles) for each stream passed, and
inserts the stream behind the last one of its priority or higher. Walk steps
run back to back and nothing else starts in between, so no other operation
sees the list half linked. For example, with streams at priorities 0, 2, 2
and 5 linked, a new stream at priority 3 passes three streams and is linked
behind the second priority-2 stream.

The credit loop
---------------

The selector runs one operation at a time. An operation is a frame decision
for the granted connection, an update queued by ingest (new data, new range,
credit increase, field write) or a step of a stream list walk. All use the
same read-modify-write pipeline, so every memory word has a single writer.

===== =================================================================
Cycle Work
===== =================================================================
C0    Connection index presented to its context bank
C1    Context word registered. Frame kind picked (ACK, control,
      retransmission, new data). Entry index presented to the stream,
      retransmission or control bank. Packet space less header formed
      for each of the sixteen pairs of stream ID and offset sizes
C2    Entry word registered, slot table read. Length = minimum of the
      terms for the kind, compare and select only. An update reads the
      tail of the list it appends to
C3    Subtract and add, list heads updated, ready bit decided,
      write-backs presented, frame command sent to the builder
C4    Only after an append: the old tail is written with its new link
===== =================================================================

An operation for another connection starts in the cycle after C3. A second
operation for the same connection starts in C3 of the first (in C4 after an
append, because the C4 write takes the bank it would read in its C1) and takes the
context word from the C3 write-back instead of the bank, because the
single-port bank is busy with that write. For example, a decision reads
connection 7's context in cycle 0 (C0), writes it back in cycle 3 (C3), and
the next decision for connection 7 starts in cycle 3, gets the forwarded word
in cycle 4 and picks its length in cycle 5. That is the 5-cycle bound, and an
assertion in the selector checks it.

Decisions of the open packet go ahead of updates, and updates ahead of
grants. A grant may start beside C3 of its own connection's last decision
only while no update waits. Otherwise the update starts in the cycle after
C3, so a queued update waits at most for the rest of the open packet, however
often one connection is granted.

The ready bit is decided only in C3: a decision clears it when nothing is
sendable and an update sets it when something is. Ingest never writes it.
This orders every set and clear for a connection and is what keeps a wake-up
from being lost (see the model findings below). The bit is registered in the
selector and reaches the map in the cycle after C3, so the scheduler can
grant a connection whose bit is being cleared. That decision finds nothing
and ends without a packet.

A packet holds at most 16 commands besides its close, because the packer
keeps every command of the open packet until the close arrives (see Staging,
builder and packer). Every frame counts, and so does a new-data slot returned
without a frame, since it takes a place in the packer's fetch queue. The
selector counts them in C3, and the decision after the 16th closes the packet
with the connection left ready. For example, a connection with 20 one-byte
control entries sends 16 in one packet and 4 in its next.

The terms of the minimum depend on the frame kind. New data takes stream
credit, connection credit, packet space less header and the slot's bytes
left, and charges both credits. A retransmission takes only packet space less
header and the range's bytes left, and charges nothing. An ACK or control
frame goes whole or not at all. When the space is below the header, the
borrow of the 11-bit subtract is kept, and the packet is closed with the
connection left ready.

Throughput
----------

A 1,200-byte packet is 37.5 beats. Every packet starts on a new beat, so it
takes 38 beats, and one packet per 38 cycles leaves no idle beat between
packets. The goal is ``bench_cycles_per_packet`` at most 38, measured by the
workload run over a steady window of at least 100 packets.

A packet whose payload starts late in a beat, or comes from two slots, needs
39 staging reads in 38 cycles. The packer therefore reads two consecutive
beats a cycle into a prefetch queue of eight beats. DMA adds one
write a cycle at most, so the peak demand is three bank accesses a cycle
against four banks. The average is about two (39/38 reads and about one
write), which leaves room for the write buffer to drain after a collision.

One selector operation takes four cycles, so nine fit in 38 cycles. A
1,200-byte packet from one slot needs about four (one decision, one
new-data update, an occasional credit update and the close).

Staging, builder and packer
---------------------------

Staging has a one-beat write buffer for each bank, four beats in all. A DMA
beat is written straight to its bank unless the packer reads that bank in the
same cycle, and then it waits in the bank's buffer entry. The entry is written
in the next cycle in which its bank is not read. When a new beat arrives for a
bank whose entry is still full, the older beat goes to the bank first and the
packer's read waits that cycle, so no beat is ever dropped. An assertion in
``qtx_stage`` checks it. A read that hits a beat still in the buffer, or the
beat arriving in that cycle, also waits until the beat is in the bank, so it
returns the new data. A read always fetches a beat and the next one, and the
pair comes back as {odd bank, even bank}. That needs a 2:1 select per half
instead of a 4:1, and the packer puts the two beats in order.

The builder takes one frame command a cycle through two stages. The first
picks the shortest variable-length encoding of the stream ID, offset and
length, and the second lays out the STREAM header behind its type byte, or
passes ACK and control bytes through. It also keeps the running packet length
and puts it on the close. Beside each command it registers two flags, whether
the command has bytes for the merge and whether it needs the fetch side. The
packer's ready looks only at the close bit, these flags and its own queue
counts, so the handshake between the two units is short.

The packer gives every command its byte position in the packet when the
command arrives. The position sets the lane of the header's first byte
(position mod 32) and the rotation that moves the payload from its lane in
the slot to its lane on the output. For example, a 20-byte ACK followed by a
STREAM frame with a 9-byte header puts the header in lanes 20 to 28, so
payload that starts at slot byte 5 is rotated by 5 - 29 mod 32 = 8 lanes.
Everything else the merge needs from the position is also worked out on
arrival, such as the number of staged beats the payload spans.

Commands with payload or a slot return go to a fetch queue of 16, which keeps
the first beat of each payload and the number of beats after it. A head
register takes one entry at a time and counts it down, asking staging for two
beats at a time, and returns the slot once the read of its last needed beat
has been taken, in command order. A request made while the one before still
waits for staging goes to a spare register, so that the fetch side never
depends on staging's ready in the same cycle. A running count of the beats
asked for and not yet used keeps the prefetch queue from overflowing. The
returned beats pass the five-level byte rotator (one per half of the pair)
and enter the prefetch queue of eight beats already in their output lanes.
Eight covers the three cycles from a request to its data and the two beats
the merge holds. With four the packer halves its rate.

Frames wait in a frame queue of 13. The head of the queue is read through a
one-hot pointer into a loaded register, and its header is rotated into its
output lanes on the way. From there a frame moves to the following register
and then to the current one. The ends of a frame's header and of the frame
itself are kept as the beat of the packet that holds their last byte and the
lane after it, so the merge finds where a frame stops by comparing with its
beat count rather than by adding lengths. For example, a frame whose last
byte is byte 69 of the packet ends in beat 2 and stops at lane 6.

The merge fills one output beat per cycle from the bytes held from the cycle
before, the headers of the current and the following frame and the prefetch
queue. A lane of payload comes from one of two consecutive queue entries, so
the payload of two frames can share a beat without a lost cycle. ACK and
control frames of one packet gather into one part of up to 32 header bytes
while they wait, because a beat with three or more frames would otherwise
need a second cycle. The merge is split in two stages: the first picks a
source for every lane and the second selects the bytes. Three beats of output
queue cover the round trip from that decision to the queue's fill count. The
wide registers (loaded, following, current, the held bytes and the output
queue entries) are clocked through gates, which saves a select on every bit.

A packet starts only once its close is in, because its length goes out on
the first beat. Until then the packet's frames wait in the packer: 13 in the
frame queue and three in the loaded, following and current registers. A
packet with more than 16 frames would deadlock the packer, so the selector
must close a packet after its 16th frame. Every further frame of capacity
costs about 840 generic cells, for its frame queue and fetch queue entries.

Clocking, reset and modes
-------------------------

There is one clock, ``clk``, at 1.25 ns. Mode ``func`` runs at 1.25 ns and
mode ``shift`` runs the same port at 10 ns. Functional sign-off holds
``scan_en`` at 0 by case analysis. Shift sign-off leaves it free, so that the
scan-enable tree itself is timed at the tester period. Setup is timed at SS (0.63 V, 100 C), hold at every corner, with
35 ps setup and 8 ps hold uncertainty and 5% derates, and the typical-only
SRAM views get 10%.

``rst_n`` is synchronous and active low, registered again in every unit, and
no flop has an asynchronous reset. The port behaviour around both reset edges
and the 256-cycle memory sweep followed by the 16 slot returns are specified
in the reset section of the interface document.

Scan uses eight chains, stitched by placement. The flops are SDFH cells,
whose QN output inverts the chain data at every stage, so the shift test
compares against the expected parity. Clock gates are ICG cells behind
``qtx_clock_gate`` with ``scan_en`` on the test enable. The implementation
flow leaves ``scan_en`` unconstrained, so gated registers keep a clock in the
timer and shift paths get hold repair. Only the sign-off modes set it by case
analysis.

Floorplan
---------

The outline is an L, since the loss-recovery block sits in the northeast
quarter of the bounding box. It is sized at 54% utilization over the L:

- Macros: 36,389 um2. Cells before scan: about 7,000 um2.
- L area = (36,389 + 7,000) / 0.54, about 80,400 um2.
- The L is three quarters of the box, so the box is about 107,200 um2,
  taken as 460 x 233 um. The notch is 230 x 116.5 um.

Until RTL freeze the floorplan script sized the box again from the
synthesized netlist, after the scan flops were swapped in and with taps at
1.5% of the cell area, and kept the 460 by 233 shape. The first netlist that was placed had 12,900 um2
of cells with scan, which gives an L of 91,634 um2 and a box of 491.2 x
248.9 um. The outline grew or shrank with the RTL until the freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the netlist of the first pass through clock tree and
routing, whose 84,000 cells hold 12,352 um2 after the scan swap. None of the
runs up to that pass called for an RTL change, since timing was met at
placement and after the tree. The outline that 54% utilization gave for
that netlist is now fixed in the floorplan script:

=============== ===================
Figure          Value
=============== ===================
Box             488.376 x 247.320 um
Die area (box)  120,785 um2
L area          90,589 um2
Notch           244.188 x 123.660 um
=============== ===================

A later RTL change needs a reason from a report, a review or a failing test,
and must fit this outline. Two have been made since. In r08 the worst setup
path at SS ran from staging's ``return_bank[0]`` register through the XOR of
the two bank bits and the buffer tree to 256 select pins, then through the
pair swap and the five-level rotator to a beat register of the prefetch queue
(-75.9 ps after global-route repair, -7.1 ps after post-route repair). Each
half's select is now registered as it is used, so the XOR moves in front of
the register, whose input had 539 ps to spare. The behaviour at every cycle
is the same, as the design review's entry for this change shows.

The second change is one of behaviour, for rows 23 and 24 of the design
review. A frame that uses up its stream's credit no longer unlinks the
stream, and a skip unlinks only a stream whose chain is empty, so the
48-bit compare of the stream credit with the frame length has left C3. A
grant also starts beside C3 only while no update waits (see The credit
loop). This RTL needs a new layout of the frozen design on the same
outline and flow. Its first run, r26, stopped in post-route repair.

The freeze needed no RTL change for the proof of the netlist against the
RTL, which failed in r07 on 5,270 register next states while equivalence and
every gate-level run passed. The cause was in synthesis. The generic script
merged the 32 write ports of the packer's ``stage_entry`` array, which is
loaded every cycle, into one 96-bit word, so its flops were named by bit and
not by word as in the RTL. It also recoded state registers such as the
packer's one-hot ``frame_read``, which then had no partner in the RTL.
Synthesis now maps register arrays to flops word by word before the generic
script and keeps every state encoding (``-nofsm``). On the floorplan
database of that netlist, ``signoff run --only rtl`` proves every register
and SRAM input, with 53 of 55,203 compare points resting on random cycles
instead of a proof. The netlist has 83,516 cells.

A macro is 84 um tall with its pins on one vertical edge on M4, so each leg
holds one macro row. ``place_macro`` moves a macro onto the 48 nm M4 track
grid, so the arm row and the staging row are placed one track below the core
edge and the notch. The row just below the notch is removed east of the
notch corner, because its top rail would lie on the notch edge, where the
blockage takes its vias and the cells on it would have no supply.

===================================== ========================================= ==========
Region                                Contents                                  Width used
===================================== ========================================= ==========
Arm, north edge                       Four context banks and the control pair,  208 of 230
                                      mirrored pairs with pins facing a channel
Lower leg, south edge, west part      Stream and retransmission banks           190 of 230
Band between the rows, 65 um          Ingest, scheduler, selector, splitter
Lower leg, east part, against notch   Four staging banks, 24 um channels        181 of 244
Band below staging, 32 um             Write buffer, builder, packer, output
                                      registers
===================================== ========================================= ==========

======= ================================================= ===========
Edge    Ports                                             Budget (ps)
======= ================================================= ===========
West    ``desc_``, ``slot_``                              625
South   ``dma_``                                          500
East    ``pkt_`` (lower leg)                              560
Notch   ``sent_`` (inner edges, near the inner corner)    450
North   ``clk``, ``rst_n``, ``scan_``                     625
======= ================================================= ===========

The selector sits between the context and stream pins, about 100 um apart.
The slot-free return crosses from the packer to the west edge and is
pipelined. Channels are 14 um, but 24 um in the staging row (see below). The notch has no rows and a blockage on
every layer. The outline is fixed since RTL freeze.

``make congestion`` routes the legal placement globally with the route
stage's layer derates and five congestion rounds. On the first placement
with the scan enable tree it left 471 overflows, 428 of them on M6 and 445
over the staging row, and none in the channels or at their mouths. Over a
macro M6 is the only horizontal signal layer. Each M5 strap of the macro
grid climbs to the M8 mesh in a via stack, which blocks M6 where an M8 strap
passes, and the staging row carries the DMA and bank data across it. The
macro grid's straps now keep the core grid's 10.8 um pitch instead of
5.4 um, which left 273 overflows (241 on M6) on the same netlist.

The map after the clock tree showed the rest. Nearly every overflow lay over
bank 0 of the staging row, west of its pin channel. Each staging channel
faces the pins of two wide banks, 1,050 in all, and at 14 um its vertical
tracks could not take them, so global routing sent the bank 0 nets west over
the macro. The staging channels are now 24 um, with the bands west and east
of the row cut to 30 and 33 um, and the M6 and M7 derate is 0.1. On the same
RTL this gives 73 overflows after five rounds (72 on M6, at most 3 on an
edge), over the two middle banks, which stand back to back.

Power grid
----------

Signals use M1 to M7, and the grid uses M8 and M9, with via stacks down to
the M1 and M2 rails and a macro grid to the SRAM M4 pins. Each rail is fed at
bump sites on M9 on a 50 um grid, with VSS offset from VDD by 25 um in both
directions. Over the L this gives 35 VDD and 26 VSS sites. Static drop must
stay within 3% per rail (21 mV at 0.7 V) with 3.0 mW for each 256x256 and
1.8 mW for each 256x128 macro, 42 mW for the macros in all. The cell power
comes from the workload run's activity.

The M5 risers meet the 1.6 um M8 straps in via stacks, and each stack is
held to eight cut rows. With the stock arrays of 20 rows, every stack left
an M6 pad 1.5 um tall, where the deck allows 0.64 um across the layer's
direction (M6.W.2), and an M7 pad exactly as long as its V7 array, which
gives the end cuts no enclosure (V7.M7.EN.1). Sign-off found 203 and 44 such
markers in its sampled windows of r07. With eight rows the pads are 0.60 um
tall, V7 has 11 nm at each end, and each stack blocks 11 M6 tracks instead
of 25. The flow's own deck, run on the whole grid of the floorplan, shows
no M6.W.2 marker with eight rows and 642 without. The stacks keep 24 cuts
of their 61, and the flow's own static analysis with OpenROAD's grid solver reads
the worst VDD drop about 8% higher for it (5.22% against 4.85% on the r07
placement).

The straps on M8 and M9 are therefore as wide as the deck allows (2.0 um,
1.2 um apart) and run at 12.5 um, and the M9 straps are lined up with the
pads, so that every 16 um pad covers two straps of its own rail. Before, the
nearest M9 strap of the right rail lay 9.3 um from a pad's centre, outside
the pad. The sign-off sources are five points along each strap under a pad,
350 for VDD and 260 for VSS. The finer M8 pitch gives 1,236 stacks instead of
642, which with eight rows block fewer M6 tracks in all than the 642 stacks
of 20 rows in r07. On the r07 placement the flow's own analysis read 1.96% for VDD
and 1.51% for VSS with this grid, against 3.64% and 5.01% with the old
straps and eight-row stacks. On the r07 final layout the worst VDD point was
still 3.68%, among the clock buffers that the tree builder had pushed to the
east edge. The flow's deck finds no marker of the M5 to M9 and V5 to V8
rules in this grid, apart from V5.M6.AUX.2 and V7.M8.AUX.2, which sign-off
did not report in r07. On the r08 layout sign-off reads 2.89% (20.3 mV) for
VDD and 1.84% (12.9 mV) for VSS, both worst at the east die edge, and its
deck finds no judged marker in its sampled windows.

Timing budget
-------------

At SS a scan flop costs about 120 ps clock-to-output and up to 45 ps setup.
From 1,250 ps go 35 ps of uncertainty and those 165 ps, and the 5%
derate on the rest leaves about 1,000 ps of logic and wire per stage.

C2 is the tightest stage: a 240 ps SRAM read, about 80 ps of wire from the
stream row, a 48-bit compare (about 180 ps in LVT, 280 ps in RVT) and the
select. It fits only because C1 has already formed packet space less header
for every pair of varint sizes. The slot table cannot be read earlier,
because the slot comes from the entry word, so C2 also carries a 16-way
flop mux (four levels) between the SRAM and the compares. The late change
was planned as a fifth term here, and is kept out of C2 instead (see `The
late change`_).

The selector RTL keeps C2 to this shape in four ways:

- The bank selects of every read mux (context in C1, entry in C2 and C3)
  are one-hot flops written in the cycle of the read, and each memory kind
  has its own mux. The slot and offset terms never pass the control banks,
  which sit in the far row.
- Each slot's bytes are clamped to the connection credit from flops while
  the entry is read, so after the read only three terms meet: stream credit,
  packet space less header and the slot term. They are compared pairwise
  and selected at once, not in a chain.
- The order check compares every slot's offset with the stream's, and the
  slot number then selects one bit. In the room lookup the offset size
  selects last.
- No add follows the read in C2. The fin flag is formed in C3 from the
  registered length. A connection credit increment is added in C2, but from
  the context word held in flops since C1. Each C3 add has its own adder, with no operand
  select in front of its carry chain.

The ready-map search is split into two stages over
32 groups of 32 bits. The first stage only looks at whole groups, so when the
pointer's own group holds ready bits only before the pointer, the second
stage finds none and moves the pointer to the next group. That costs two
cycles in a rare case and saves a 32-way mux of 32 bits. The
packer rotates staged beats in the cycle their data returns (240 ps read,
about 150 ps of bank select and wire, five levels of 2:1) and merges lanes
in the next two cycles. SRAM inputs need about
50 ps of hold, so many hold buffers are expected. These SRAM figures rest on
abstract models and are estimates.

Synthesis leaves a single tie cell of each kind for the whole block, and in
r07 its low net reached 400 pins and broke the slew limit by more than three
times (1.06 ns against 0.32 ns at SS). Legal placement therefore starts by
giving each cell with tied pins a tie cell of its own beside it
(``repair_tie_fanout``), 43 low and 3 high ones.

The flow times the placed design at SS in mode ``func`` with ideal clocks and
placement parasitics. After slew and capacitance repair it writes the failing
endpoints by unit pair to ``place_before_repair_paths_by_unit.txt``, then runs
one setup repair at SS and writes ``place_paths_by_unit.txt``. ``scan_en`` is
free in the flow, so its paths are timed at 1.25 ns and counted apart in
those reports. Sign-off holds it in ``func``, and in ``shift`` it has 10 ns.

``scan_en`` drives about 17,000 pins (the SE pin of every flop and the test
enable of every clock gate) from its pin at the north edge beside the notch
corner. Left to ``repair_design``, it became a chain of about 27 buffers in
series and reached the last flops 1.9 ns late. Its tree is therefore built
by script after global placement. The loads are cut by recursive bisection
into groups of 32, each driven by an LVT BUFx6f at its centre, and those
buffers into groups of 12 under BUFx16f, which gives three levels. A leaf
group wider than 40 um (half perimeter) is cut again, because a group on
both sides of a macro made a long leaf net. Above the leaves a buffer sits at
the load nearest its driver, so the path from the pin does not double back.
No other net has more than 1,000 loads apart from the clock, since ``rst_n``
is registered again in every unit.

The enable has 500 ps from the port budget to the setup edge, and the tree
alone comes within 70 ps of it. Across three placements of the same flow its
slack before setup repair ranged from +24 to -65 ps, because the placer moves
the groups. The setup repair at SS then closes it together with the logic.

================================================ ============= ============
Placed timing at SS, func (one ``make ci-flow``) Before repair After repair
================================================ ============= ============
WNS, all endpoints (ps)                          -221          +2.7
TNS (ps)                                         -28,581       0
Worst ``scan_en`` endpoint (ps)                  -65           +3.3
``scan_en`` pin to the latest SE pin (ps)                      506
``scan_en`` arrival at the earliest SE pin (ps)                272
================================================ ============= ============

Scan chains
-----------

Every flop is an SDFH cell. The chains are stitched on the placed database by
an odb script of the flow's own, so that each link runs to a neighbour. The flops
are cut into eight vertical stripes of equal count (2,078 each in the trial
run). A chain runs down the west half of its stripe and back up the east
half, snaking through the rows, so both of its ends lie near the north edge
where the scan pins are. The script rebuilds any plain flop that is left as
the SDFH of the same size and Vt, keeps its name, and ties SE to the
buffered ``scan_en``.

=============== ===============================================================
Pin             Connection
=============== ===============================================================
``scan_in[k]``  A buffer at the pin, then SI of the first flop of chain k
``scan_out[k]`` QN of the last flop, through the output buffer that used to
                carry the RTL's tie to 0
``scan_en``     SE of every flop and the test enable of every clock gate
=============== ===============================================================

Each stage inverts (SDFH has only QN), so chain k returns what entered it
``length`` cycles earlier, inverted when the length is odd. The design has a
single clock and no synchronizer, but the script still refuses to end a chain
on a flop whose data comes straight from an input port. It writes the chain
list beside the database, with each flop named as in the netlist
(``\pkt_tdata[9]_reg`` rather than the database's ``pkt_tdata\[9\]_reg``),
because the flush test matches the names against the netlist. The clock
tree stage orders each chain by clock leaf, moves its ends to flops clocked
near the mean arrival, and writes the list again. ``make scan_flush`` shifts
random data through all eight chains of the final netlist in Verilator, with
cell models that Yosys builds from the slow Liberty. ``make scan_flush_bad`` cuts one chain in
the middle and must fail.

Clock tree
----------

The tree is built on the placed database with LVT buffers (BUFx16f at the
root, BUFx4 to BUFx12f below), and its wires are estimated on M5. Every flop
hangs below a subtree root: a clock gate or a region buffer, which takes
ungated flops. The regions are about 123 by 124 um, four along the lower leg
and two in the arm. The x1 gates from synthesis are sized up to x3 first,
because each drives a subtree root.

No subtree runs across a macro. The flops of each gate, and those of each
region, are split into groups whose members are linked by steps of under
20 um that cross no macro or the notch. The largest group keeps the gate or
the region buffer; every other group gets a copy of the gate, with the same
enable, test enable and clock, or a region buffer of its own, at its centre.
Sign-off's equivalence check, by its own account, proves clock gates as
enables, so a copy should be the same gate to it; no sign-off has yet run on
a layout with copies. On the scan database of run r27 this makes 47 gate copies
beside the 84 gates, and 15 region buffers, six of them for groups of one to
five flops. The reason is the staging banks. Over them M4 is blocked and M6
is the only horizontal layer, and the global route took nets from one
staging channel to another under the banks instead. In a trial of r27 on
r26's scan database, the net from one level-1 buffer of the gate of
``stage.bank[3]`` to its leaves, 131 um in half-perimeter, took about 300 um
of route south past staging bank 0 and back east along the south edge, and
that subtree's flops came out 278 ps later on global-route parasitics than
on the placement estimate, against about 20 ps for subtrees elsewhere. With
the groups, the latest subtree on global-route parasitics fell from 834 to
664 ps on that database.

The regions are built because one H-tree over the whole L put the branch
points for the east part of the lower leg in the notch. The builder moved
them out to the notch's west edge, and the wires back to the east edge made
those flops up to 150 ps late. With a region buffer at the centre of each
part, every subtree is compact.

The builder runs without insertion delay, so the roots are plain sinks of
one top tree and are clocked within a few picoseconds of each other on the
placement estimate. The subtrees under them are one to seven levels deep,
and the builder does not balance them against each other. Once the
constraints are read again with the tree built, the stage therefore routes
the whole block globally, takes the mean clock arrival of each subtree's
flops at SS on those parasitics, and puts BUFx2 cells ahead of its root
until it meets the latest subtree. A cell adds 10 to 20 ps depending on what
it drives, so a second round corrects the first. Leaf buffers that are still
early are then padded to the same time. Cells go in on placement estimates,
because on global-route parasitics every insertion routes its nets again at
once; the changed nets are then routed incrementally before the next round
reads the arrivals. The top tree still crosses the banks to reach the east
of the lower leg, and on global-route parasitics its roots there arrive
about 100 ps later than on the estimate, which the balancing now sees. With insertion delay on, the
builder balances the gates against the registers by itself, but in a trial
the subtree means still spread from 505 to 620 ps, and the single H-tree kept
its 200 ps spread.

The SRAM clock pins are disconnected while the tree is built, because the
builder otherwise gives the macros a separate tree. Afterwards each macro
gets its own buffer at the clock pin, fed from the net three levels above
the nearest ungated leaf buffer. The macros are then clocked about 65 ps
before the registers, which covers the 50 ps of hold at their inputs and
gives the reads out of them, the credit loop among them, the same time back.
The builder's long-wire buffers can land over the notch or a macro, where
the legalizer cannot reach them (DPL-0036), so they are moved to the nearest
row first.

Scan chain links are bare QN to SI wires, so any skew between neighbours on
different leaf buffers is a hold miss. On the balanced tree these were still
three quarters of the hold misses at FF (8,459 of 11,039 endpoints within
10 ps). After the tree, each chain is therefore reordered so that it visits
the flops of one leaf in a row, taking leaves in the order in which the
stitch first reached them. A chain keeps its flops, and the chain list is
written again for the flush test.

The chain ends are chosen again at the same point, because the first and
last flop of a chain are port registers and the stitch picks them by place
alone. With the stitch's ends, the last flop of chain 6 sat under a staging
write-entry gate whose 264 flops spread over 180 um, and it was clocked
72.7 ps after the mean at SS (63.2 ps at TT, 60.3 ps at FF). Each end now
goes to the ungated flop of its own chain that lies nearest its scan pin and
is clocked within 15 ps of the mean at SS. The last flop is still never one
whose data comes straight from an input port. The port buffers stay and are
wired to the new ends, while the wire buffers that the stitch's repair had
strung from them to the old ends are removed (33 in the current run). The new
first flop's leaf is visited first and the last flop's leaf last, so the
chain changes leaf as seldom as before.

The table compares the first trial with the current stage, each on a
placement of an earlier RTL (the current one had 112,905 cells before
repair), both with estimated
parasitics at SS. Setup repair was left out of the current run
(``SETUP_PASSES=0``), so the hold figures are for a design that still misses
setup by 405 ps. With the balanced tree but the chains in stitch order, hold
repair had 10,456 endpoints to fix and was stopped at 8,119 buffers with
27.7 ns of hold TNS left.

======================================= ================= =================
Figure at SS                            First trial       Current
======================================= ================= =================
Register clock arrival, min to max (ps) 392-719           609-704
SRAM clock arrival (ps)                 on the registers  545-598
Mean arrival (ps)                       483               631
Worst port register from the mean (ps)  189               31
Clock delay cells                       none              1,215
Hold endpoints before repair            not counted       3,223
Hold buffers                            12,665            5,880
Worst hold slack after repair (ps)      -254 (RSZ-0064)   +1.7 (FF)
======================================= ================= =================

With the stitch's chain ends, the last flop of chain 6 was the only one of
the 931 port registers outside the 62.5 ps limit. With the ends moved, every
chain starts and ends within 12 ps of the mean at SS. The worst port
register is then ``desc_data_q[64]`` at +30.6 ps at SS, and ``pkt_tdata[9]``
(on ``pkt_tready``) at +39.6 ps at TT and +53.9 ps at FF. These figures were
taken with the ends moved on the current stage's database, before its hold
repair was run again, so the clock tree is the one in the table.

Once the tree is built, ``clock_tree_built`` is set and the constraints are
read again, so the port budgets count from the registers' mean arrival. The
clock tree stage then repairs slew and capacitance only. Setup at SS and
hold at SS, TT and FF, each scene with its own Liberty, are repaired at the
global route stage, whose parasitics see the nets across the banks: on the
placement estimate those read about 100 ps short, so hold repair there
would buffer paths against a clock that the route does not have. The flow times ``scan_en`` at four cycles. Sign-off holds it
at 0 in ``func`` and leaves it free in ``shift``, where it is timed at the
10 ns tester period with 5 ns outside the block. Four functional cycles are
the same 5 ns, and a single-cycle budget only made repair chase an enable
tree over 16,000 flops. Its hold check stays on the same edge.

The tree does not yet hold up at global route. In run r07 hold met at every
scene after the tree, and global routing then read -154, -163 and -175 ps at
SS, TT and FF. Two causes were found on that run's databases. First, the tree
builder merges blockages that lie less than a buffer apart into one bounding
box, and the notch begins 12 nm above the staging banks, so one box covered
the east half of the lower leg with its staging channels. Buffers meant for
that area were pushed to the bottom edge of the banks or to the east edge of
the die, up to 80 um from their sinks, and ``-repair_clock_nets`` then put
wire buffers on the long nets that no balancing saw. Blocking the notch from
1 um higher while the tree is built took hold at global route to -115, -138
and -154 ps and the hold buffers after the tree from 7,221 to 4,974, in a
trial on the scan database of r07. The flow now builds the tree that way and
restores the notch blockage afterwards. Second, clock nets that cross from one
staging channel to another are routed around the banks, since M4 is blocked
over them and M6 is the only horizontal layer. One such net grew from 83 um
to 290 um, and the gated subtrees of staging banks 2 and 3 and of the packer's
held register arrive 100 to 200 ps later than the placement estimate. The
next tree needed its own trunk along the rows below the banks, or cloned
gates for flops that span several channels; the flow now copies the gates
(run r27, above). Hold buffers are counted at every repair and reported with
the stage.

Every input-port path needs 60 to 115 ps of hold delay at SS on this tree:
its budget launches at the reference register's early arrival and is
captured at the port register's late arrival, 5% under and over an
insertion delay of about 600 ps. Hold repair therefore may use the hold
delay cells HB1xp67 to HB4xp67 in LVT and RVT, which the flow otherwise
bars with the other fractional sizes (the SLVT ones stay barred, for the
SLVT share). With BUFx2 alone, r27's repair had taken 1,790 iterations to
bring TNS from -43.75 to -18.41 ns; with the delay cells the same repair
on placement estimates met every endpoint, with 3,829 cells (run r28).
``repair_timing -hold`` visits each violating endpoint once per pass, so
its worst slack can stand still for hundreds of iterations until the pass
ends; with ``-max_passes`` given it ended after its first pass in two
trials, so the flow leaves it unset. Where the repair still ends with
RSZ-0064, each endpoint left under the
margin gets one HB2xp67 on its own pin, in up to four rounds, where its
setup slack leaves room.

In the full run r08, the first with the raised notch, hold before repair
at global route was -17.6, -32.6 and -51.2 ps at SS, TT and FF, and the
three repairs inserted 4,657, 1,621 and 59 hold buffers, 6,337 in all
against 11,747 in r07. Sign-off's clock checks pass on that layout:
port-register skew 42.8, 33.1 and 27.9 ps at SS, TT and FF against 62.5 ps,
and clock slew 38.0 ps at TT against 60 ps. The trunk below the banks was
therefore not built.

``make port_skew`` reports insertion delay and skew at the port registers in
a separate session for each scene. A register on a port path must lie within
62.5 ps (5% of the period) of the mean arrival. ``make port_skew_bad`` adds
four buffers ahead of one port register's clock and must fail. On a routed
database the script extracts parasitics, writes them to a SPEF and reads
them back, because the timer sees none after extraction alone. It fails if
any driver with a net is left without parasitics. Before that read-back its
mean insertion on the r07 layout was about 200 ps below sign-off's. With it,
the script reads 605.5 ps of mean insertion at SS and +145.9 ps at the worst
port register (``pkt_tdata[130]``), against sign-off's 565 ps and +136.7 ps.
On the r08 layout it reads 508.4, 386.5 and 318.4 ps of mean insertion and
45.2, 34.9 and 29.5 ps at the worst port register, against sign-off's
473.6, 360.6 and 297.5 ps and 42.8, 33.1 and 27.9 ps. Its spoiled copy
fails at SS and TT, but on estimated parasitics, since the four new buffers
have no wires.

Routing and finishing
---------------------

Signals and the clock are routed on M2 to M7, since M8 and M9 carry the grid.
Global routing derates M2 by half and M3 by 0.3 for pin access, M4 and M5
by 0.15, and M6 and M7 by 0.1. M6 is the only horizontal signal layer over a
macro, and over the whole block M6 and M7 are about a fifth used. Global
routing must finish without overflow, and otherwise the stage stops before
detailed routing. Timing is repaired again on the global route's
parasitics. The route stage writes its database first and then extracts
parasitics into a SPEF, because extraction drops the router's patches from
the database in memory. The repair stage reads that SPEF, repairs setup at
SS and hold at every scene, and then removes every signal wire and routes
the whole block again along the guides, which incremental global routing
has brought up to date for the nets that repair changed. Repair there sees
extracted parasitics on the old nets only, and none on a net that it makes.
In two trials on the r07 route database, repair with buffering and slew
repair read +0.2 ps of setup by its own estimate and came out at -411 ps
after the reroute, and with setup buffering off it still came out at
-267 ps, on BUFx2 wire buffers of the slew repair that then drove 40 to
52 fF. Hold came out at -11 and -10 ps at FF. The stage therefore repairs
setup only by sizing and swapping cells, leaves slew repair to the global
route stage, and repairs hold only on paths with 100 ps of setup margin. An incremental
detailed route that kept the untouched wires stopped ten minutes in with
DRT-1231, a pin without an access point on a net that repair had not
touched.

In the full run r08 the stage's own estimate after repair read +0.46 ps
of setup and +10.0 ps of hold, and after the reroute the extracted layout
read -7.1 ps of setup at SS and -0.3 ps of hold at SS. The slew misses of
that run's sign-off were already in the route stage's extraction: 380 pins
over the 320 ps limit at SS there, 359 after the post-route repair stage, 303 of them the
same pins. Global routing's estimate had left 23. On the worst nets the
extracted wire capacitance is about 35% above the estimate (25.3 against
18.5 fF on a 95 um net, 25.1 against 18.9 fF on another), and the drivers
are x1 and x2 gates with one or two loads 60 to 100 um away. The same kind
of net carries the worst setup paths, from the staging bank's return
register into the packer's beat registers, where an AND2x2 drives 38 fF at
314 ps of slew.

A trial on the r08 clock-tree database gave slew repair at global route a
margin of 30% for slew and capacitance (``repair_design -slew_margin 30
-cap_margin 30``), with the rest of the flow unchanged up to the detailed
route. The table compares the route stage's extraction at SS.

==================================== ================ ================
Route stage, extracted, SS           r08              30% margin trial
==================================== ================ ================
Buffers from slew repair             287 in 146 nets  1,930 in 923 nets
Pins over the slew limit             380              10
Pins over the capacitance limit      1                0
Setup WNS / TNS                      -94.0 ps /       -106.3 ps /
                                     -13.0 ns         -5.2 ns
Hold WNS at SS / TT / FF             -1.1 / -7.9 /    -7.2 / -7.3 /
                                     -26.5 ps         -29.1 ps
Detailed route violations            0                0
==================================== ================ ================

The trial ran on 6 threads beside other runs, so its times are not
comparable. Its worst setup path still started at
``stage.return_bank[0]_reg`` and passed 19 cells to a beat register.

Since then the estimate uses wire values fitted per layer to r08's
extraction (run r09), global-route repair keeps a 20% slew and capacitance
margin, and staging registers each half's select as it is used. In the full
run r11 the route stage's extraction had 21 slew pins at SS (r08 380), no
capacitance pin, and setup of -48.1 ps with TNS -1.25 ns (r08 -94.0 ps and
-13.0 ns). The 21 pins are the far ends of 70 to 80 um nets from the
staging select's AND2x2 gates to the rotator, which global-route repair
left at x2. Post-route repair now gives each driver of a slew or
capacitance miss the largest size of its own cell before its setup repair.
On r11's final database that took the pins at SS from 21 to 1 in a timing
session on the same wires. In r14 the route stage's extraction had 35 pins at SS and
upsizing left 6, on nets of 140 to 153 um from gates already at their
largest size to a single load across a staging bank. Post-route repair
now keeps the smallest size that clears a net and buffers the nets that no
size clears. The BUFx4f buffers go on the straight line from the driver
to the failing load, no more than 60 um apart and only where the line lies
in a row, so a net that crosses a bank gets one at each of its edges. On
r14's route database that took 24 drivers up one or more sizes and put 11
buffers on 4 nets. Since the stage routes every net again afterwards, the
new nets are routed like any other.

The stage's incremental global route used to start on the routed block, so
it took every old wire as a blockage, the changed nets' own included, and
routed the changed nets round them. In a trial on r15's route database the
guides of one upsized driver's net grew from 157 to 310 um over the same
pins, and its load's slew from 297 to 414 ps. The stage now removes every
signal wire before that route starts. The timer keeps the extracted
parasitics without the wires, and the stage checks that its worst slack
does not move. On r15's route database this left no slew pin at any
corner on the stage's own extraction, against two before, with setup at
+3.74 ps at SS and hold at +0.26 ps at FF. In the full run r17 the
reroute still took one load pin from under the 288 ps search limit to
344 ps, on a 110 um net from a port register. Wires may not move in
finishing, so finishing swaps the driver of such a miss to the same cell in
SLVT, which has the same footprint and pins, and keeps the swap only if it
clears the net and costs no setup or hold. In r18 that cleared the pin
(0.308 ns at sign-off), and sign-off passed. The worst setup path after the tree loses about
70 ps to skew and derate: in r11 the launch clock's late arrival at
``stage.return_low_upper_reg`` is 546 ps and the capture clock's early
arrival at the beat register 478 ps, on a mean insertion of 496 ps at SS,
so the derates alone take about 50 ps of the unshared tree.

The post-route stage's incremental global route, on a database routed in
detail, counts the wires as blockages and no net as demand (run r10). That
explains the GRT-0116 stop on the margin trial's database, although the
stop was not reproduced. A new global route of the whole block ahead of
repair avoids it, but in a trial on r11 (run r12) it made setup -75 ps and
hold -28 ps after the reroute, so the stage keeps its incremental route and
lets it finish with overflow, leaving the result to the detailed route.

The stage's hold repair times the route stage's extraction, and a net that
the stage changed ahead of repair keeps that extraction until the reroute.
In r29 the stage removed two wire buffers that drove nothing, ``wire5643``
and ``wire5644``, from the QN net of ``pack.beats[689]_reg``. That net's
load fell from 14.5 to 2.4 fF, and the scan path from it to
``pack.beats[176]_reg/SI`` went from +22.49 ps of hold at FF, as repair
timed it, to -6.85 ps after the reroute; the clock arrivals at both
registers stayed within 1.2 ps of the route stage's. The hold fix stage
(``flow/holdfix.tcl``) reads the post-route extraction and puts one hold
delay cell on the pin of each endpoint under 10 ps, where setup keeps
50 ps. It places the new cells with every other cell locked and routes only
their nets, so every other wire stays. In r29 it added two cells and took
the worst hold slack to +10.31 ps at FF, with setup unchanged (+8.58 ps at
SS).

Finishing
also writes the final database, DEF and netlist before it extracts. Fillers go in last, because they carry only the rails.
The ASAP7 technology LEF has no antenna rules, so the antenna check finds
nothing by construction. The GDS is streamed from the final DEF by the
platform's KLayout merge script with the platform's layer map. The fakeram
macros have no layout, so they stay empty cells in it.

========= ============= ==============================================
Target    Stage         Database
========= ============= ==============================================
scan      scan.odb      SDFH flops and eight chains, legal placement
cts       cts.odb       Clock tree and repair after it
grt       grt.odb       Global route without overflow, repaired
route     route.odb     Detailed route
postroute postroute.odb Repair with extracted parasitics, rerouted
holdfix   holdfix.odb   Hold cells on the endpoints the reroute left
finish    final.odb     Fillers, supplies, with final.def and final.v
gds       final.gds     Streamed layout
========= ============= ==============================================

ECO stage
---------

The late change is built as an ECO on the frozen final database, so the
frozen RTL and scripts stay as they are and ``make signoff`` still rebuilds
the frozen layout first. ``make eco-rtl`` applies the patches in ``eco/`` to
a copy of the RTL and bench in ``build/qtx/eco/src``, which has its own
``design.json``. Everything the ECO writes goes to ``build/qtx/eco``.

=========== ============= ==================================================
Target      Output        Work
=========== ============= ==================================================
eco-synth   synth.v       The patched copy through the frozen synthesis
                          script, the netlist that equivalence compares
eco         edits.txt     Cones of changed and new registers
                          (``scripts/eco_cones.py``)
eco         placed.odb    Edits on the frozen final database, dead gates
                          swept, new cells placed and repaired
eco         unrouted.odb  The ECO placement without its wires
                          (``flow/eco_global.tcl``)
eco         grt.odb       Whole block routed again by the frozen global
                          route stage, with its repair
eco         route.odb,    The frozen route, post-route, hold fix and
            postroute.odb finishing stages in the ECO's folder, with
            holdfix.odb,  final.def and final.v
            final.odb
eco-gds     final.gds     Streamed by the frozen layout's rule
eco-kept    none          Frozen cells kept in place, macros unmoved
eco-signoff none          ``signoff run signoff/qtx_eco.toml``
=========== ============= ==================================================

No tool computes a functional patch, so ``scripts/eco_cones.py`` compares
the frozen and the patched synthesis netlists. Both keep the register
names, but ABC maps a changed module afresh, and its gates get new names and
often a new structure where nothing changed. The script therefore simulates
both netlists on 2,048 random patterns (half of them with ones at 1/2, a
quarter at 1/8 and a quarter at 7/8), with the same value on each register
output, macro output and input port in both. A register, clock gate or
macro input is a changed compare point when its value differs, when its
cone reads a new register, or when its value follows leaves that the frozen
cone did not read. The cone behind each changed point is copied, down to
nets that the frozen netlist already has with the same structure. Random
patterns prove nothing, and sign-off's equivalence check of the ECO's
netlist against the patched synthesis is the proof.

Cut nets keep a change in front of the module port that it reaches. A net
that keeps its name in both synthesis netlists and is driven by a gate in
both is most often a port between two modules (the synthesis script maps
each module apart), such as the command queue's input or a memory's write
data. The script makes such a net a leaf of every cone behind it, on both
sides, and a compare point of its own, provided that the layout still has
its frozen driver and exactly its frozen loads past buffers. Each cut net
carries its patched value on both sides, as it will once the ECO is made,
so that the cones behind it see the values that it really takes. A changed
cut net gets its patched cone, and its frozen loads are rewired to that.
Without cut nets, a change of the command queue's write enable changes
all 496 bits of its storage; with them, the change stops at 68 bits of the
queue's input and its write enable. On the first coding of the present
patch (without ``qtx_limit``) and without cut nets, the script found 1,017
changed points and copied 5,021 cells. On the present coding, with cut nets
and the cut map below, it finds 345 changed points (215 of them refuted,
below) and 236 changed cut nets, and copies 3,420 cells, where it copied
8,989 for run record r24's patch (run record r25).

``eco/cut_map.txt`` adds cut nets that the patched RTL names at a module
port of its own and that the frozen netlist has only as the data net of a
compare point. The patch puts the limit on the outcome in the module
``qtx_limit`` (see Outcome coding), so its input is the frozen data net of
``c3_outcome``, and only the module's few gates are new in front of that
register. Before the module and the map, the limit was part of the C2
outcome logic, the script copied that logic whole (957 cells), and setup
after the place step's repair read -155.8 ps at ``c3_outcome[0]`` on
placement estimates; with them, -17.3 ps at a context bank's write data.
The script still compares the two functions, so a map entry that names the
wrong net becomes a changed cut net.

Three safeguards follow from cut nets. A frozen gate whose inputs the
script rewires gives a new value, so no copied cone may take its output,
nor a cut net that it drives. A copied cone may close a loop through a
rewired cut net when it takes a frozen net behind that net; the script
makes the edits, searches the netlist that they give for loops, refuses
the frozen nets found on one, and makes them again, until none is left.
The first version without the search gave sign-off's equivalence check ten
combinational loops (run record r25). Last, the edited netlist is simulated
against the patched one on patterns of another seed, and a compare point
that differs was served by a choice that the first patterns allowed; it is
then taken as refuted and the edits are made again. On the present patch
this refuted one point, ``select.packet_rank[0]``.

Sign-off's equivalence check found 215 registers that still differed on
the place step's first database of the present patch, most of them in the
ingest unit's update queue, and no loop. Its counterexample for
``ingest.spare[101]`` is a one-word update with opcode 9 in the queue entry
that the read pointer selects, with the queue and update handshake in one
particular state: a case that the script's random patterns did not reach.
The compare points that the check refutes (``eco/refuted_points.txt``,
which ``make eco-refuted`` extends from the last ECO sign-off run) are
taken as changed and get their patched cones copied, never a rewired
frozen gate. With those 215, the place step's database passes the check
(run record r25). Forming the received count in C2 (see The late change)
added the eight bits of that count in the context hold register. The list of run record r24's 822 points was dropped with
the earlier patch, whose edits they refuted.

A changed point does not always need its cone. The script follows the
point back through the buffers that the frozen flow added, in the frozen
final netlist, to the gate that drives it. If that gate drives nothing but
points that change alike (often the same write data bit of the four macros
of a bank), its value matches the frozen synthesis, and new nets on its
inputs can make the patched value, the gate stays and only those inputs are
rewired. The script first tries one input: for each, the patterns on which
the gate follows that input fix what the new net must carry, the others
must already give the patched value, and of the nets in the point's patched
cone that fit, the one that needs the fewest copied gates is taken. Failing
that, if the patched netlist drives the point with a gate of the same
function, each input whose value differs takes that gate's input net. The
frozen gate then keeps its place, its output wires and the buffers behind
it, and only the cones behind the new input nets are copied. On r18's
final database this served 1,886 of the 2,564 changed points with 2,136
rewired inputs on 1,172 frozen gates; the copied gates fell from 6,631 to
4,649 and the dead gates from 4,213 to 1,449 (run record r21).

``flow/eco.tcl`` applies the edits to the frozen final database. A gate
whose output loses its last load is removed, and so are its drivers in
turn. New flops are plain DFFHQN flops outside the scan chains, clocked from
the leaf net of a frozen register on the same clock source. Once the new
cells are legal, each new flop moves to the leaf net of the nearest frozen
register below the same clock gate or port: the register that the script
picks from the netlist can sit far from where the flop lands, and one trial
flop on r18's database had 110 ps of clock wire and a clock slew of 333 ps
at SS (run record r21). A new cell
starts at the mean place of its placed neighbours, and detailed placement
then legalizes the new cells with every frozen cell locked. Fillers are
taken out for this, and finishing places them again. Repair runs on placement
estimates. It may size a frozen cell on a new path, which then counts as
changed. Buffer removal is off, because in a trial it removed port buffers.

A new gate takes over a dead frozen gate of the same cell within 10 um of
its starting place, where one is free. The frozen instance then keeps its
name, cell, place and orientation, and only its pins are connected anew, as
a spare cell is used in a metal ECO. On a placed stand-in database of the
current RTL with the patches in ``eco/``, this took the frozen cells kept
in place from 92.91% (7,083 removed) to 96.00% (3,823 removed, 3,260
reused), with setup after repair at +0.9 ps on placement estimates against
+1.3 ps without reuse. A reach of 20 um reused 4,288 gates but left
-47 ps. Note that sign-off's count of kept cells counts a reused gate as
kept, although its function changed, so the kept share overstates the
cells whose logic is untouched. Repair leaves port nets alone, and a port
cell that it resizes gets its frozen cell back, because a changed port net
got no global-route guides in the incremental route that the stage used
first, and stayed unrouted.

The stage first routed only the changed nets, incrementally, and three
different attempts at that did not converge in detailed routing:

- Around the frozen wires. Repair could not run inside the incremental
  global route, which stopped with GRT-0703 as soon as a frozen cell was
  resized, so the step made each changed net again inside an incremental
  global route started after placement and repair. On r14's ECO placement,
  with 12,654 nets to route, that global route was still in maze routing
  after an hour, because the route stage's layer adjustments, kept in the
  database, derated the tracks that the frozen wires leave free a second
  time, and because the changed nets' old wires, destroyed after the start,
  still blocked their own reroute. With those wires removed first and the
  adjustments cleared, it took 72 s with no overflow, but the detailed
  route around the frozen wires started at 95,641 violations and still had
  53,663 in its third pass, at 26 minutes a pass on four threads.
- Whole block along those guides. With every other signal wire removed as
  well, the detailed route of the whole block ended its first pass at
  90,759 violations and had 85,080 in its second, when it was stopped. The
  route stage's own first pass ends near 27,000.
- Whole block along guides made without the old wires. With every signal
  wire removed before the incremental global route, as the post-route stage
  does, the router saw only the 13,068 changed nets as demand (5.0% of the
  capacity) and routed them as if the block were empty. On r15's ECO
  placement the detailed route ended its first pass at 87,555 violations
  and had 83,251 at a fifth of its second, when it was stopped. In the
  post-route stage the same method works because it changes a few thousand
  short nets; here the changed nets are a tenth of the block.

The stage therefore routes the data nets of the whole block again:
``flow/eco_global.tcl`` removes every data wire from the ECO placement, and
the frozen global route stage (``flow/route.tcl`` with
``ROUTE_FROM=unrouted``), with its layer adjustments and its repair on
global-route parasitics, and the frozen detailed route, post-route and
finishing stages then run on it in the ECO's folder with the frozen
design's settings. A global route without that repair left setup at
-482.8 ps, hold at -103.9 ps and slew at 829 ps at SS on r18's ECO
placement (run record r21). The clock nets whose pins and cells the ECO
left alone (3,323 of 3,335) keep their frozen wires through the global
route, which takes them as blockages and keeps their frozen guides. The
wires go after that stage (``guided.odb``), and the detailed route
connects those nets along the frozen guides, as the post-route stage does
for every net. Rerouted with the rest, a staging clock net had gone round
the banks and hold repair stopped at -131.8 ps (run record r22). While the
stage legalizes its repair cells, ``flow/eco_hold.tcl`` (``ROUTE_HOLD``)
locks every frozen cell that the place step left as it was; left free, the
legalizer moved 3,220 of them. The frozen cells that the ECO leaves alone
keep their places, and post-route repair may size a frozen cell, as the
place step's repair may. This is an ECO of placement and logic with a new
route, not a metal-only one, and its timing comes from the same post-route
repair as the frozen design's.

On r15's ECO placement, before the gate-input rewiring, the whole-block
global route did not converge: with the route stage's layer adjustments it
still overflowed after 25 of its 50 rounds (stopped after 40 minutes), and
a probe of two rounds left 4,833 overflowing edges, 2,505 of them in the
20 um square at (120, 140) um and most of the rest in the squares around
it. 1,231 new cells sit in that square, which holds 324 um2 of cells in
400 um2. The new cones start at the mean place of their neighbours, and
the neighbours of many of them are the same selector registers and context
bank pins, so they meet there, while the 4,195 dead gates that they replace
were spread over the selector (470 of them in the square at (100, 120) um).
One site of padding on each side of every new cell cut the overflow only to
4,323 and cost 11 ps of setup. Global placement of the new cells alone, with
every frozen cell locked, spread them to a density of 0.6 (0.8 and 0.9
gave the same), but setup repair then ended at -665 ps against -71 ps. Starting
each new cell at the nearest free dead gate within 30 um left 3,299
overflowing edges and setup at -167.5 ps. The crowding and the setup miss
of the context write (-71.2 ps after repair, on the packet close adder
behind the new outcome selection) were one problem. Rewiring frozen gate
inputs instead of copying whole cones (above) solved both on r18's
database: the two-round probe fell from 4,874 to 1,097 overflowing edges,
the full global route converged with none in 15 extra rounds, and setup
after the place step's repair rose from -78.4 to -24.3 ps. Spreading the
new cells to 0.60 density in 10 um squares did not lower the probe's
overflow (1,133 edges) and cost 29 ps, and letting copied gates take over
frozen output nets with their buffer trees cost 26 ps; neither is kept
(run record r21). The detailed route of that placement did not converge:
after the frozen global route stage and its repair it had 42,203, 17,163,
17,311, 12,302, 10,943 and 10,264 violations after its first six passes,
against 27,514, 3,259, 2,170, 70, 6 and 6 in r17's route stage. 84.6% of
the second pass's violations lay within x 90 to 170 um and y 110 to 180
um, where the 10 um square at (120, 140) um held 2,990 signal pins; the
frozen layout's densest square holds 1,801 and routes clean (run record
r22).

The place step therefore moves a new cell, worst setup slack first, out of
a 10 um square that already holds 1,600 signal pins or cells on 0.75 of its
row area, to the nearest square with room within 60 um, 0.6 to 4.4 um
inside its edge; the cells that the step's repair adds get the same
treatment. This holds the densest square to about 1,700 pins (run record
r22).

With the frozen clock routes kept and the frozen cells held, the global
route stage's own report after its incremental route reads -6.7 ps for
setup and +3.0 ps for hold on this placement, with 698 hold buffers (r20's
route stage read -46.9 ps for setup at the same point). The stage times
the kept clock nets without their wires, so these figures are not fully
comparable. The detailed route is worse, though: 59,658 violations after
its first pass, and 59,674, 29,028 and 29,452 after three passes when the
frozen cells were left free, against 39,159, 11,904 and 12,118 for r22's
spread placement with every clock net routed again. The spread placement
with the clock routes kept also started at 59,235, so the clock routes,
not the placement, raise the count (run record r23). The second pass's
violation report places the rise on data nets inside x 90 to 170 and y 110
to 180 um (23,078 markers against 8,252 with the clock nets routed again),
mostly shorts and end-of-line markers on M2 and M3. With the clock wires in
the database, the global route gives the selector's data about a quarter
fewer guide boxes on M4 to M6 in that area, and routing again only the 178
clock nets that cross the crowded squares did not change that (67,783
violations after the first pass). With every clock net routed again and the
frozen cells held, the first pass ended at 40,748, but the global route
detoured the new nets round the area and the stage's report read setup
-1,019 ps (run record r24). The area needs less demand, either from the
change or by moving frozen cells out of it, within the 5% of frozen cells
that the specification lets move.

Two ways of easing the detailed route failed in the global route:
derating M2 to M4 where the 30 um area round a square holds more signal
pins than the frozen layout's densest (1,354 per square on average, at
(120, 140) um), and a budget that keeps new cells out of such areas. The
budget also cost about 60 ps of setup on placement estimates. A patch
change that computes the write data's sums before the C3 outcome selects
them was proved equivalent to the current patch with Yosys's equivalence
check, but is not kept: with the budget, setup after the place step's
repair was -140.7 ps with it and -146.9 ps without it (run record r23).

The ECO's later stages and sign-off ran once, on a database whose detailed
routes in the route and post-route stages were stopped after three passes
(a trial setting, not in the flow). Post-route, finishing and GDS ran to the
end, the kept-cell check passed at 98.56% with every macro in place, and
the post-route stage's extraction read setup -124.47 ps at SS and hold
+6.47 ps at FF. Sign-off then failed equivalence: 315 of 16,970 registers'
next states and 507 of 3,526 macro inputs of the ECO's final netlist differ
from the patched synthesis netlist, and every gate-level run of the final
netlist fails while those of the synthesis netlist pass. The random
patterns of ``scripts/eco_cones.py`` missed 105 of those points as changed,
and the edits that serve 717 others, reused frozen nets and rewired frozen
gate inputs chosen because their values agreed on the patterns, are wrong
where the patterns did not reach (run record r24). With the refuted points
copied whole and no net taken by value (above), the place step's database
passes the equivalence check, and its repair ends at setup -110.2 ps on
placement estimates (P3: -84.9 ps). The choices that serve the other
points still rest on the patterns and on that check, which a later change
of the patch must run again. The global route stage on that placement was
still overflowing after 29 extra rounds (about an hour) when it was
stopped, against 18 for the earlier edits, so the 4,363 more copied cells
add to the crowding that the detailed route already fails on.

The smaller change of the three-bit coding and cut nets removed that
crowding. On r18's final database its global route reached no overflow
after 11 extra rounds, and the route stage's detailed route reached 0
violations after 13 passes (32,296 after the first, r17's stage 27,514).
Post-route, finishing and GDS ran with the frozen settings, the kept-cell
check passed at 99.08% with every macro in place, and sign-off passed every
check but setup at SS, which missed by 79.66 ps on the received count's
saturation in C3 (run record r25). The patch now forms that count in C2
(see The late change).

The stage was tried on the r08 final database with a trial patch that is
not kept in the repository. It adds one register in C1 of the selector,
an 18-bit compare of three times the spare context bits in 64-byte units
against the low bits of bytes sent, and lets that register skip new data in
C2. The run used the ECO scripts of commit 37ffbe7 with the stage settings
of r08, on 4 threads beside other jobs.

======================================== ====================================
ECO trial on r08, trial patch            Result
======================================== ====================================
Compare points                           38,177, of which 4 changed and
                                         12,686 equal in value but
                                         restructured by ABC
Cells added                              177 copied (one new flop), 27 by
                                         repair (22 of them hold buffers)
Frozen cells removed or changed          30 dead gates removed, 47 sized,
                                         8 of those moved
Frozen standard cells kept               112,274 of 112,312 (99.97%), 18 of
                                         18 macros in place
Nets routed again                        503
Detailed route                           1 marker left, the M2 spacing
                                         marker of r08 on ``sent_data[32]``
                                         at the notch edge; no antenna
                                         violation
Setup at SS, extracted                   -69.3 ps, TNS -0.83 ns (r08
                                         sign-off: -7.1 ps)
Hold at SS, TT, FF, extracted            -0.30, +2.31, +1.94 ps
Stage times                              synthesis 104 s, place 319 s,
                                         route 2,571 s (detailed route
                                         31 min), GDS 24 s
======================================== ====================================

The setup miss is of the ECO's own making. Before repair the new register
read -294.5 ps on placement estimates, and repair brought that to +2.6 ps
by sizing 99 cells. After routing, the worst path runs from
``select.c1_forward_reg`` through the buffered forward select (``_122665_``)
to ``select.room_c2[38]_reg``. The copied context-mux cones put 35 new
loads on that one frozen net, which slows every C1 path behind it. New
loads on a frozen net with many of them should hang behind a buffer of
their own, and repair should run again on extracted parasitics. Neither is
in the stage yet. The 22 hold buffers went on frozen packer paths that read
negative only on placement estimates.

The patches in ``eco/`` on the same r08 database give 4,640 changed
compare points, 28 new flops and 15,018 copied cells, with 1,423 frozen
nets taken by structure and 1,121 by value. Two things make the change that
large. The r08 layout predates a frozen-RTL change in the staging unit
(``stage.return_bank`` became ``stage.return_high`` and ``return_low``),
which alone changes the 2,048 bits of ``pack.beats``. The new
CONN_RECEIVED update also reaches every bit of the context, stream and
retransmission write-back muxes. On a frozen layout rebuilt from the current
RTL, only the second remains. That run stopped in the place step with a
segmentation fault after all 91,278 edits were applied, in the sweep of
dead gates, where a net queued twice was read after it had been removed.
The sweep now queues nets by name, and the run has not been repeated.

Cases settled after the second review
-------------------------------------

1. A slot is partly sent and another slot is chained behind it. Every
   descriptor carries the stream offset of its slot's byte 0, and the slot
   table keeps it. The short slot is returned with its used bytes. When the
   next slot reaches the chain head, its offset differs from the stream's send
   offset, so it is returned unsent and the queue manager stages both
   remainders again in order.
2. Blocked connections would otherwise hold every slot. When stream or
   connection credit blocks a frame, its slot is returned with the bytes used
   so far.
3. Short payloads can all land in staging bank 0. When the write buffer is
   full, its oldest write takes the bank and the packer's read waits one
   cycle. The prefetch queue covers that cycle.
4. A stream without credit keeps its place in its connection's stream list
   while its chain holds slots, and each decision on it returns one slot with
   the bytes used so far, counted among the 16 commands of the packet. It
   leaves the list when its chain is empty, so the streams behind it are then
   served. NEW_DATA links it again, and so does STREAM_CREDIT while it holds
   slots. The connection stays ready while any list holds work.
5. Anti-amplification clamp, for the late change. The allowance formed in
   C1 subtracts the frame bytes already in the open packet and, for a data
   frame, the STREAM header, so the clamp covers the packet being built and
   not only closed ones. It is built as described in `The late change`_.

The late change
---------------

QUIC's anti-amplification limit goes in after sign-off of the frozen design,
as an ECO on its routed database. Before the peer's address is validated, a
server connection may put at most three times the bytes it has received on
the wire, counting every frame and the per-packet overhead. The RTL, bench
and model of the frozen design stay as they are. The change is kept as
patches in ``eco/`` that ``make eco-rtl`` applies to a copy (see
`ECO patches`_).

The host reports what the connection has received with a new configuration
message, CONN_RECEIVED (opcode 9), which carries the total bytes received
and the validated flag. Its fields are in the interface document. The
selector stores two fields in the context word's spare bits:

========== ====================================== =====
Bits       Field                                  Width
========== ====================================== =====
234        Limited (address not yet validated)    1
243:235    Bytes received, 64-byte units          9
255:244    Spare                                  12
========== ====================================== =====

The bit is stored as "limited" rather than "validated", so that zero means
the frozen behaviour. The reset sweep writes zeros and CONN_INIT clears both
fields, so a connection that never gets CONN_RECEIVED, a client connection
for example, is never limited. The host must therefore send CONN_RECEIVED
right after CONN_INIT for a server connection, before the first descriptor
that names it. Both go through the one update queue in order, so no frame
can slip out in between.

The count is rounded down to 64-byte units and saturates at 511 units
(32,704 bytes, an allowance of 98,112 bytes). Rounding down and saturating
both err on the safe side, since the stored count never exceeds the true
one. A wrapping count would instead drop the allowance below what has
already been sent after 32 KB and stall the connection. A client's first
Initial (1,200 bytes) is 18 units, or 1,152 bytes, which still lets the
server answer with 3,456 bytes. A peer that has sent more than 32 KB
without being validated is held at 98,112 bytes until the host validates
it. The selector saturates the count in C2, beside the connection credit
sum, and writes the registered units in C3. Formed in C3 from the update
word, the 33-bit OR in front of the context write data missed setup by
79.66 ps at SS (run record r25).

Allowance
~~~~~~~~~

For a limited connection the allowance before a frame is

  A = 192 x received units - bytes sent - ``packet_overhead`` - frame bytes already in the open packet.

Bytes sent already counts wire bytes (frames and overhead of every closed
packet). The overhead is taken once more, for the open packet, since the
close will add it. For a data frame (new data or retransmission) the STREAM
header comes out of A as well, so a frame is clamped to A less its header
(case 5 of the second review). An ACK or control frame goes only if its
whole length fits in A. For example, with 1,216 bytes received (19 units,
3,648 bytes), 2,600 bytes sent and an overhead of 30 bytes, the next packet
may hold 1,018 bytes of frames even with a maximum size of 1,200, and its
close brings bytes sent to exactly 3,648.

A validated connection behaves exactly as in the frozen design.

Where it sits in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In C1 the selector forms A from the context word (received units and the
low 17 bits of bytes sent, with the high bits only OR-ed into a "spent"
flag), the overhead register and ``packet_used``, saturates it to 11 bits
and registers it beside ``c2_room``. C1 already ends in the room table,
whose path from the context bank had 17 ps of slack at SS in r08, so A does
not join that path. Instead the selector keeps a second byte count for the
open packet, ``packet_taken``, which C1 subtracts from the maximum size in
place of ``packet_used``. It equals ``packet_used`` until the allowance
binds.

In C2 the registered allowance is compared with the registered room, both
from flops. When A is smaller, ``packet_taken`` is raised to the maximum
size less A, so that from then on the room is exactly the allowance, and
the decision sends nothing (outcome LIMIT held, below) if it had picked a frame. The next
decision for the connection starts in C3 as usual and clamps through the
unchanged room table, with the STREAM header of every size already taken
off. Every frame adds its bytes to both counts, so the room and A fall
together and the cut is needed only once per packet, unless the count,
bytes sent or the overhead changes. The C2 compare and the stream, slot and
credit terms are unchanged, and the late change adds no term to the C2
minimum. The cost is one extra four-cycle operation in a packet that the
allowance cuts short, which only a limited connection near its limit sees.

The operation that cuts starts, reads and forwards as any other decision,
so the credit loop stays at five cycles and the selector assertion checks
it in every run.

The new state is 34 flops: ``packet_taken`` (11), the registered allowance
(11), the registered limited bit, ``packet_limited``, ``c3_limit`` beside
the registered outcome, and the saturated received count of an update (9). The two context fields reuse the spare bits that the
context hold register already carries.

Outcome coding
~~~~~~~~~~~~~~

The frozen outcome has three bits and seven codes, and the one free code,
7, is OUT_LIMIT. The registered flag ``c3_limit`` tells the two kinds of
decision that the limit makes:

- Held (OUT_LIMIT, ``c3_limit`` clear): the allowance cuts a frame that the
  decision had picked. Nothing is sent and the packet stays open.
- Skipped (``c3_limit`` set): an ACK or control entry is passed over, and a
  retransmission range is released, as OUT_LIMIT; a new-data slot is
  returned as OUT_SKIP, the frozen credit skip, with two differences that
  the flag makes: the stream stays linked when its credit is zero, and the
  returned slot is not counted against the 16 commands of the packet.

Every frozen outcome keeps its code, so the logic that decodes the outcome
in C3, in front of the context, stream and retransmission write data and
the command queue, is unchanged except where the limit acts. An earlier
form of the patch widened the outcome to four bits for two new codes, and
every bit of those write paths then read a new register, so that the ECO
had to rebuild them (run record r25).

The limit acts in a module of its own, ``qtx_limit``, on the outcome as the
outcome register would take it in the frozen design. The outcome arrives
late (the frozen path to ``c3_outcome[0]`` had 9.5 ps of slack on
placement estimates of the frozen final database), so each output bit is
formed with as little logic behind the outcome as the rule allows. The
equations rest on outcomes that a decision never has: OUT_EXHAUSTED and
OUT_LIMIT, and OUT_CLOSE with an empty packet. The selector asserts that
in every bench run, and where those are left out the equations give the
rule exactly.

Skipping a connection
~~~~~~~~~~~~~~~~~~~~~

A frame that does not fit in an open packet with frames in it closes the
packet, and the connection stays ready, as in the frozen design. A frame
that does not fit in an empty packet of a limited connection can only be
held back by the allowance, since the smallest maximum size (64 bytes) holds
the longest STREAM header with a byte of payload. The connection is then
skipped for the rest of the grant. The selector sets ``packet_limited`` and
sends no frame until the next grant. Each further decision takes the head
entry of the lists in their usual order and lets go of what holds staging:

- ACK and control entries stay queued, and the decision moves on to the
  next kind.
- A retransmission range is released: its slot is returned with the bytes
  of the range sent so far, and a sent record of kind RELEASED (7) tells
  loss recovery the entry and the offset of its first unsent byte. Loss
  recovery queues the rest again once the limit allows.
- A new-data slot is returned with zero bytes used, as when credit blocks
  it, and the queue manager stages it again after a count update.

The grant ends when the lists are empty. Releases and returns are not
counted against the 16 commands of a packet, because each gives back a slot
held by the block, so one skip issues at most 16 of them. Slot returns that
an earlier credit skip of the same grant issued are counted as in the frozen
design, and if they reach 16 the grant ends and the skip goes on at the next
one. The ready bit stays set after a skip only while a range or a slot is
left, so a connection with only ACK and control entries is not granted
again. A held decision writes the bit in the same way, because a set bit
would let the scheduler grant the connection again before the decision after
it, and that grant would send nothing. Any update for the connection writes the ready bit from its lists
again. CONN_RECEIVED with a higher count or the validated flag is what makes
it send again, while any other update only brings a grant that skips once
more.

Updates during a grant
~~~~~~~~~~~~~~~~~~~~~~

An update can run in the middle of a connection's own grant. A decision
waits while the command queue has no room, which happens under ordinary
builder back-pressure (``pkt_tready`` low), and an update may start in that
gap. When an update for the connection that owns the open packet reaches
C3, the selector sets ``packet_taken`` back to ``packet_used`` and clears
``packet_limited``. If the packet was being skipped, it holds no frame, so
``packet_rank`` also goes back to the ACK list. The next decision then forms
the allowance and the room from the updated context word, cuts again if the
allowance is still short, and writes the ready bit from what it finds. A
count raised or a validation made during a skip therefore lets the same
grant send the ACK and control entries that it had passed over, and any
range or slot not yet released.

Before this was added, both marks outlived the update. The update's C3 set
the ready bit, but the decision that ended the grant still counted as a
skip and cleared it again with the ACK queued, so the connection was never
granted again. An update between the cut and the next decision left the
room at the old allowance, with the same end (row 22 of the design review).
For a connection that is not limited, ``packet_taken`` equals
``packet_used`` and ``packet_limited`` is clear, so the reload changes
nothing and the frozen behaviour stands. It adds no flop and no pipeline
stage, and the credit loop stays at five cycles.

Tests
~~~~~

The bench checks the limit at every packet close of a limited connection.
One run, ``+test=amplification``, is added to the bench list of
``design.json`` in the patched copy, since sign-off takes twelve runs at
most. It runs nine parts in turn, and each part can also be run alone by its
own name. Each fails on the frozen RTL, which drops CONN_RECEIVED as an
unknown message.

============================ ==================================================
Part                         What it checks
============================ ==================================================
``amplification_review``     The second review's case: 1,216 bytes received,
                             2,600 sent, 30 bytes of overhead, 1,200-byte
                             packets. Bytes sent reaches exactly 3,648, then
                             7,104 after a count update, and never more
``amplification_header``     Single STREAM frames clamped with their header,
                             with a two-byte and a one-byte length field, an
                             ACK frame that waits whole, and a count of
                             32,832 bytes that saturates instead of wrapping
``amplification_skip``       Sixteen skipped connections with ranges, slots
                             and ACK entries hold every slot, while four
                             validated ones wait for slots and then send.
                             Every slot comes back and every range is released
``amplification_validated``  A validated connection with nothing received
                             sends eight full packets beside a limited one
``amplification_wake``       A skipped connection with an ACK entry stays idle
                             until CONN_RECEIVED raises its count, and a
                             credit update only brings another skip
``amplification_update``     CONN_RECEIVED (count raised or validated) during
                             a skip. Eleven trials, each with connection 600
                             holding the output and ``pkt_tready`` taking one
                             beat in four, and CONN_RECEIVED sent 240 to 340
                             cycles into the slow output. The ACK must leave
                             within 300 cycles of full output rate, and every
                             range, released ones queued again, within 1,000
                             cycles after that
``amplification_reset``      Reset in the middle of limited traffic, with a
                             DMA beat at E1 and the first descriptor at the
                             first ready edge. The limit holds again from a
                             CONN_RECEIVED queued during the sweep
``amplification_hang``       Connections 30 and 31, limited with nothing
                             received and one ACK entry, then a control frame
                             for connection 200. That frame must go out, the
                             ACK stays queued, and later messages are taken
``amplification_idle``       Connection 31 skipped with one ACK entry, and a
                             credit update at twelve phases against its grant.
                             A control frame for connection 200 must reach the
                             output within 4 cycles of its time with the block
                             idle, since the skipped connection must not be
                             granted again. Connection 40 follows as a guard
============================ ==================================================

Results on the patched copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench and model figures come from ``make eco-bench``, ``make
eco-bench-frozen`` and ``make eco-model`` on the patches with parts hang and
idle and on the RTL with the credit and start-order repair. The coverage and
mutant figures come from ``signoff run signoff/qtx_eco.toml --only
bench,coverage,mutants`` on the same patches (15 of 15 bench items). The synthesis figures come
from the frozen and patched syntheses of run r26, with ``flow/synth.tcl``.
Layout, timing, gate-level and equivalence figures of the late change are in
the full-run records.

============================================ =============== ================
Check                                        Frozen RTL      Patched RTL
============================================ =============== ================
Eleven runs of the frozen bench              pass            pass
``amplification`` run                        fails           passes
Each of its parts run alone                  fails           passes
``cycles_per_packet`` (workload)             38.00           38.00
Selector assertions, 12 runs (``--assert``)                  hold
Model tests                                  38 pass         52 pass
Sign-off coverage, lines / branches          99.9 / 99.6%    99.9 / 99.6%
Sign-off mutants, all / control              29/30, 19/20    29/30, 19/20
Cells after synthesis                        83,855          83,974
Flops after synthesis                        16,944          16,978
============================================ =============== ================

The frozen column's coverage and mutants are those of the frozen bench's
sign-off run on the same RTL. The late change adds 119 cells and 34 flops
after synthesis. The patched copy's coverage is 99.92% of lines and 99.64%
of branches. The mutants that survive on it are 4 and 103, the same
changes as in the frozen design (see Surviving mutants). A first version counted each release and
return of a skip against the 16 commands of a packet, and sign-off's mutant
check left that count's increment as a survivor. No legal input shows it,
because a skip returns at most the 16 slots, so it was removed.

On the frozen RTL each part stops at its first limit check, for example:

.. code-block:: text

   amplification_review: ERROR at cycle 709: connection 500 packet of 1200 bytes, expected 1018
   amplification_skip: ERROR at cycle 508: connection 520 has sent 335 bytes before address validation, limit 0
   amplification_update: ERROR at cycle 1145: connection 581 has sent 33 bytes before address validation, limit 0
   amplification_reset: ERROR at cycle 3613: connection 0 has sent 2197 bytes before address validation, limit 1920

The four-state reset run (``scripts/reset_x.sh``) was also run by hand on
the patched RTL, with the fix, and passes.

The part ``amplification_update`` was also run on the patched copy with
the selector of the earlier patch, which lacks the reload described in
`Updates during a grant`_, using ``scripts/bench_assert.py --rtl``. It
fails there, and every other run passes:

======================================== ===================== ===============
Run                                      Without the reload    With the reload
======================================== ===================== ===============
Eleven runs of the frozen bench          pass                  pass
``amplification`` run                    fails, 8 errors       passes
``amplification_update`` alone           fails, 8 of 11 trials passes
======================================== ===================== ===============

.. code-block:: text

   ERROR at cycle 4177: connection 573: ACK entry not sent within 300 cycles of full output rate, validated 270 cycles into the slow output
   ERROR at cycle 5280: connection 574: ACK entry not sent within 300 cycles of full output rate, count raised 280 cycles into the slow output

The trials that fail are those that send CONN_RECEIVED 270 to 340 cycles
into the slow output, four with a raised count and four with validation.
In the three earlier ones the message reaches the selector before the
grant, so they check the ordinary wake-up. In every failing trial the
update lands after the skip has passed over the ACK. No trial puts it
between the cut and the next decision, because the command queue is empty
when the grant starts. That case, and the two others of row 22, were
replayed only at the selector's own ports by a selector-level testbench,
which is not kept. Without the reload all three end with the ACK queued and
the ready bit clear, and with it the ACK is sent in the same grant.

ECO patches
~~~~~~~~~~~

``eco/rtl.patch`` changes ``qtx_pkg`` (the RELEASED kind), ``qtx_ingest``
(opcode 9 is a one-word message) and ``qtx_select``. ``eco/bench.patch``
changes the testbench and adds the amplification run to ``design.json``.
``eco/model.patch`` changes the reference model and its tests. ``make
eco-rtl`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``scripts/``,
``sim/`` and ``design.json`` to ``build/eco/src`` and applies the three
patches there with ``git apply``, which refuses a whole patch if one hunk
fails. It also writes ``build/eco/design.json``, which names the patched
RTL, bench and model from the project's root, where sign-off reads a
design's paths, so that the ECO's sign-off configuration can run bench,
coverage and mutants on the copy. ``make eco-model`` runs the model tests on
that copy, and ``make eco-bench`` every bench run of the copy with the RTL
assertions on, with the repository's own runner. ``make eco-bench-frozen``
builds the patched bench against the frozen RTL and passes only if the
amplification run and each of its nine parts fail there and the eleven other
runs pass.

Protocol models
---------------

Two Murphi models check the protocol before the selector RTL is written.
Both run at two connections, each with one stream, and two slots, the
smallest size at which requests collide. ``make model`` runs them with rumur
(outside CI) and also runs one seeded-fault copy of each, which must fail.

``model/murphi/qtx_queue.m`` is the message exchange with the queue manager
and loss recovery: descriptors, slot returns and sent records over bounded
channels, with one retransmission and one control entry shared by both
connections. A message that the receiving side does not expect (a slot
named while the block holds it, a slot returned that the queue manager
holds, an entry released twice) is an error. It checks that every slot and
entry has exactly one owner, that stream bytes are confirmed with no gap or
overlap, that both sides agree on the send offset when nothing is out, and
that every slot can come home (liveness). Deadlock is checked in rumur's
default stuttering mode.

``model/murphi/qtx_select.m`` is the selector pipeline, one rule per cycle,
with the context and stream words, the ready map, the round-robin grant and
the ingest queue. It checks that credits never go below zero, that stream
bytes leave in order with no gap or overlap, that a connection with sendable
work is always ready, in the pipeline or queued (no lost wake-up), one
operation per connection apart from the C3 start, and that the pipeline can
always drain (liveness). Deadlock is checked in stuck mode, since an idle
cycle is a normal self-loop.

What the models leave out:

- Both: packet close, packet numbers, frame headers, priorities beyond one
  stream per connection, byte values and reset.
- Queue model: connection credit (only stream credit), the splitter's
  requeue order across several ranges, and channel back-pressure beyond the
  depths of two.
- Selector model: retransmission and control frames, slots (a stream's
  staged bytes stand for its chain), credits above 2, offsets modulo 4, an
  ingest queue of one entry, and the list links (the C4 write and the stream
  list walk), which came after the models were run. With two entries the model reached
  24.7 million states and its liveness check ran past five minutes.

Findings and decisions:

- Slot returns must leave in the order of the frames. A first version let
  the packer return slots in any order, and the queue model found a trace
  where the second slot of a stream came back before the first and the
  queue manager saw a gap. The packer's return queue is therefore FIFO.
- The queue manager stages the rest of a stream only after every slot of
  that stream has come back, because a slot still out behind a short one
  will return unsent (case 1).
- With ingest writing the ready map directly and C3 writing it only for
  decisions (``select_ingest_ready.m``), the selector model fails "no lost
  wake-up" within about 20,000 states: a decision reads zero credit, a credit
  update arrives and sets the bit, the decision's C3 clears it, and the
  update lands with nobody to set it again.
- Without the offset check at the chain head (``queue_no_offset_check.m``),
  the queue model fails "gap or overlap in stream bytes" within about 260,000
  states.

Each counterexample is planned as a bench case.

============================ ============ ============ ======
Model run                    States       Time (s)     Result
============================ ============ ============ ======
qtx_queue.m                  3,284,059    44           pass
qtx_select.m                 3,914,816    82           pass
queue_no_offset_check.m      262,274      1            fails
select_ingest_ready.m        19,176       1            fails
============================ ============ ============ ======

The figures are from one ``make model`` run with four threads (2 min 17 s in all). The state count of a failing run varies with thread timing.

Surviving mutants
-----------------

Sign-off's mutant check catches 29 of 30 mutants and 19 of 20 control
mutants. Two survive, and no bench run kills them. The RTL was read for
each, and it showed no legal use of the ports in which the change shows. This
is an argument from reading, not a proof, and the bench has no test for
either.

Mutant 3 inverts the clock into the clock gate of slot entry 5 in the
selector. That gate opens only in the C3 cycle of a NEW_DATA or RETX_RANGE
update for slot 5, so the entry is loaded half a cycle early with the same
data, since the ingest queue's head holds still until the edge that ends C3.
Only two readers could see the early value at that edge. The selector's C2
stage is empty then, because a new operation starts in that C3 cycle at the
earliest. The builder reads the entry's stream ID for a command at the head
of its queue, and a command naming slot 5 could only be there if the queue
manager had named slot 5 again before getting it back, whose effect the
interface leaves undefined.

Mutant 103 holds ``slot_fill[12]`` at 1 for the stored offset of slot 12,
so a RETX_RANGE for slot 12 overwrites that offset with the range's low 16
bits. The stored offset is read only by the order check of a new-data
decision on the head slot of a valid chain. The block keeps a slot until the
frame or skip that removes it from its chain, so a RETX_RANGE can name slot
12 only when no chain refers to it, and the next NEW_DATA for slot 12 writes
the offset again before any check reads it.

Monitors in a scratch copy of the bench, not kept, counted the cases on the
eleven runs with each mutation applied by hand. All runs passed. Slot 5 was
filled 1 to 16 times a run, never with a command for slot 5 at the builder's
queue head. A RETX_RANGE filled slot 12 once (``+test=backpressure``), and no
decision then read the stale offset on a valid chain.
