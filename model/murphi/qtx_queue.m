-- Slot, entry and credit exchange between the queue manager and the block

-- Smallest size at which requests collide: two connections, each with one
-- stream (stream s belongs to connection s), two staging slots, one
-- retransmission entry and one control entry shared by both connections.
-- Lengths, offsets and credits are in model bytes.

const
  CONNS: 2;
  SLOTS: 2;
  SLOT_BYTES: 2;
  STREAM_BYTES: 3;
  CREDIT_MAX: 2;
  DESC_DEPTH: 2;
  SENT_DEPTH: 2;

type
  conn_t: 0 .. CONNS - 1;
  slot_t: 0 .. SLOTS - 1;
  length_t: 1 .. SLOT_BYTES;
  used_t: 0 .. SLOT_BYTES;
  offset_t: 0 .. STREAM_BYTES;
  credit_t: 0 .. CREDIT_MAX;

  opcode_t: enum { NEW_DATA, RETX_RANGE, CTRL_FRAME, STREAM_CREDIT, STREAM_INIT };

  descriptor_t: record
    opcode: opcode_t;
    conn: conn_t;
    slot: slot_t;
    length: length_t;
    offset: offset_t;
  end;

  slot_return_t: record
    slot: slot_t;
    used: used_t;
  end;

  record_kind_t: enum { RETX_RELEASED, CTRL_RELEASED };

  -- Block's slot table
  block_slot_t: record
    held: boolean;
    retx: boolean;
    conn: conn_t;
    offset: offset_t;
    length: length_t;
    pending: boolean;
    used: used_t;
  end;

  -- Queue manager's copy of what it handed out
  host_slot_t: record
    owned: boolean;
    retx: boolean;
    conn: conn_t;
    offset: offset_t;
    length: length_t;
  end;

var
  -- Descriptor channel
  desc_queue: array [0 .. DESC_DEPTH - 1] of descriptor_t;
  desc_count: 0 .. DESC_DEPTH;

  -- Slot-free port, no ready
  free_queue: array [0 .. SLOTS - 1] of slot_return_t;
  free_count: 0 .. SLOTS;

  -- Sent-record channel, releases only
  sent_queue: array [0 .. SENT_DEPTH - 1] of record_kind_t;
  sent_count: 0 .. SENT_DEPTH;

  -- Block state
  block_slot: array [slot_t] of block_slot_t;
  chain: array [conn_t] of array [0 .. SLOTS - 1] of slot_t;
  chain_count: array [conn_t] of 0 .. SLOTS;
  send_offset: array [conn_t] of offset_t;
  stream_credit: array [conn_t] of credit_t;
  packer_queue: array [0 .. SLOTS - 1] of slot_t;
  packer_count: 0 .. SLOTS;
  retx_held: boolean;
  retx_conn: conn_t;
  retx_slot: slot_t;
  retx_left: used_t;
  ctrl_held: boolean;
  ctrl_conn: conn_t;

  -- Queue manager and loss recovery state
  host_slot: array [slot_t] of host_slot_t;
  host_sent: array [conn_t] of offset_t;
  host_next: array [conn_t] of offset_t;
  host_credit: array [conn_t] of credit_t;
  host_retx_owned: boolean;
  host_ctrl_owned: boolean;

-- Channel helpers

procedure SendDescriptor(d: descriptor_t);
begin
  assert desc_count < DESC_DEPTH "descriptor channel overrun";
  desc_queue[desc_count] := d;
  desc_count := desc_count + 1;
end;

procedure PopDescriptor();
begin
  for i := 0 to DESC_DEPTH - 2 do
    if i + 1 < desc_count then
      desc_queue[i] := desc_queue[i + 1];
    else
      undefine desc_queue[i];
    end;
  end;
  undefine desc_queue[DESC_DEPTH - 1];
  desc_count := desc_count - 1;
end;

procedure ReturnSlot(s: slot_t);
begin
  assert free_count < SLOTS "slot-free port overrun";
  free_queue[free_count].slot := s;
  free_queue[free_count].used := block_slot[s].used;
  free_count := free_count + 1;
  undefine block_slot[s];
  block_slot[s].held := false;
end;

procedure SendRecord(k: record_kind_t);
begin
  assert sent_count < SENT_DEPTH "sent-record channel overrun";
  sent_queue[sent_count] := k;
  sent_count := sent_count + 1;
end;

-- Queue a slot behind the packer's reads

procedure PackerPush(s: slot_t);
begin
  block_slot[s].pending := true;
  packer_queue[packer_count] := s;
  packer_count := packer_count + 1;
end;

-- Take the head slot off a chain

procedure ChainPop(c: conn_t);
begin
  for i := 0 to SLOTS - 2 do
    if i + 1 < chain_count[c] then
      chain[c][i] := chain[c][i + 1];
    else
      undefine chain[c][i];
    end;
  end;
  undefine chain[c][SLOTS - 1];
  chain_count[c] := chain_count[c] - 1;
end;

function HostSlotsOut(c: conn_t): 0 .. SLOTS;
var n: 0 .. SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !host_slot[s].owned & !host_slot[s].retx & host_slot[s].conn = c then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Queue manager: stage new data

ruleset c: conn_t; s: slot_t; n: length_t do
  rule "stage new data"
    host_slot[s].owned & desc_count < DESC_DEPTH
    & host_next[c] + n <= STREAM_BYTES
  ==>
  var d: descriptor_t;
  begin
    undefine d;
    d.opcode := NEW_DATA;
    d.conn := c;
    d.slot := s;
    d.length := n;
    d.offset := host_next[c];
    SendDescriptor(d);

    host_slot[s].owned := false;
    host_slot[s].retx := false;
    host_slot[s].conn := c;
    host_slot[s].offset := host_next[c];
    host_slot[s].length := n;
    host_next[c] := host_next[c] + n;
  end;
end;

-- Loss recovery: stage a lost range

ruleset c: conn_t; s: slot_t; n: length_t do
  rule "stage retransmission"
    host_slot[s].owned & host_retx_owned & desc_count < DESC_DEPTH
  ==>
  var d: descriptor_t;
  begin
    undefine d;
    d.opcode := RETX_RANGE;
    d.conn := c;
    d.slot := s;
    d.length := n;
    SendDescriptor(d);

    host_retx_owned := false;
    host_slot[s].owned := false;
    host_slot[s].retx := true;
    host_slot[s].conn := c;
    undefine host_slot[s].offset;
    host_slot[s].length := n;
  end;
end;

-- Queue manager: control frame

ruleset c: conn_t do
  rule "send control frame"
    host_ctrl_owned & desc_count < DESC_DEPTH
  ==>
  var d: descriptor_t;
  begin
    undefine d;
    d.opcode := CTRL_FRAME;
    d.conn := c;
    SendDescriptor(d);
    host_ctrl_owned := false;
  end;
end;

-- Peer: stream credit
-- The peer raises credit only once the sender has used what it had and no
-- slot of the stream is out, so every credit block is seen by the block.

ruleset c: conn_t; n: length_t do
  rule "grant stream credit"
    host_credit[c] = 0 & host_sent[c] < STREAM_BYTES
    & HostSlotsOut(c) = 0 & desc_count < DESC_DEPTH
  ==>
  var d: descriptor_t;
  begin
    undefine d;
    d.opcode := STREAM_CREDIT;
    d.conn := c;
    d.length := n;
    SendDescriptor(d);
    host_credit[c] := n;
  end;
end;

-- Queue manager: reopen a finished stream

ruleset c: conn_t do
  rule "reopen stream"
    host_sent[c] = STREAM_BYTES & HostSlotsOut(c) = 0
    & desc_count < DESC_DEPTH
  ==>
  var d: descriptor_t;
  begin
    undefine d;
    d.opcode := STREAM_INIT;
    d.conn := c;
    SendDescriptor(d);
    host_sent[c] := 0;
    host_next[c] := 0;
    host_credit[c] := 0;
  end;
end;

-- Ingest: take one descriptor

rule "ingest descriptor"
  desc_count > 0
==>
var d: descriptor_t;
begin
  d := desc_queue[0];
  PopDescriptor();

  switch d.opcode
  case NEW_DATA:
    if block_slot[d.slot].held then
      error "descriptor names a slot the block holds";
    end;
    block_slot[d.slot].held := true;
    block_slot[d.slot].retx := false;
    block_slot[d.slot].conn := d.conn;
    block_slot[d.slot].offset := d.offset;
    block_slot[d.slot].length := d.length;
    block_slot[d.slot].pending := false;
    block_slot[d.slot].used := 0;
    chain[d.conn][chain_count[d.conn]] := d.slot;
    chain_count[d.conn] := chain_count[d.conn] + 1;

  case RETX_RANGE:
    if block_slot[d.slot].held then
      error "descriptor names a slot the block holds";
    end;
    if retx_held then
      error "retransmission entry named twice";
    end;
    block_slot[d.slot].held := true;
    block_slot[d.slot].retx := true;
    block_slot[d.slot].conn := d.conn;
    undefine block_slot[d.slot].offset;
    block_slot[d.slot].length := d.length;
    block_slot[d.slot].pending := false;
    block_slot[d.slot].used := 0;
    retx_held := true;
    retx_conn := d.conn;
    retx_slot := d.slot;
    retx_left := d.length;

  case CTRL_FRAME:
    if ctrl_held then
      error "control entry named twice";
    end;
    ctrl_held := true;
    ctrl_conn := d.conn;

  case STREAM_CREDIT:
    if stream_credit[d.conn] + d.length > CREDIT_MAX then
      stream_credit[d.conn] := CREDIT_MAX;
    else
      stream_credit[d.conn] := stream_credit[d.conn] + d.length;
    end;

  case STREAM_INIT:
    if chain_count[d.conn] > 0 then
      error "stream opened while it holds slots";
    end;
    send_offset[d.conn] := 0;
    stream_credit[d.conn] := 0;
  end;
end;

-- Selector: control frame, sent whole

rule "send control"
  ctrl_held & sent_count < SENT_DEPTH
==>
begin
  ctrl_held := false;
  undefine ctrl_conn;
  SendRecord(CTRL_RELEASED);
end;

-- Selector and splitter: retransmission, room is 1 or 2 bytes

ruleset room: length_t do
  rule "send retransmission"
    retx_held & !block_slot[retx_slot].pending & sent_count < SENT_DEPTH
  ==>
  var n: used_t;
  begin
    n := retx_left;
    if room < n then
      n := room;
    end;
    retx_left := retx_left - n;
    block_slot[retx_slot].used := block_slot[retx_slot].used + n;

    if retx_left = 0 then
      PackerPush(retx_slot);
      retx_held := false;
      undefine retx_conn;
      undefine retx_slot;
      undefine retx_left;
      SendRecord(RETX_RELEASED);
    end;
  end;
end;

-- Selector: new data from the head slot of a stream
-- Every frame hands its slot back, whole or short, and a slot whose offset
-- is not the stream's send offset goes back unsent.

ruleset c: conn_t; room: length_t do
  rule "send new data"
    chain_count[c] > 0
  ==>
  var s: slot_t;
  var n: used_t;
  begin
    s := chain[c][0];
    ChainPop(c);

    if block_slot[s].offset = send_offset[c] & stream_credit[c] > 0 then
      n := block_slot[s].length;
      if room < n then
        n := room;
      end;
      if stream_credit[c] < n then
        n := stream_credit[c];
      end;
      stream_credit[c] := stream_credit[c] - n;
      send_offset[c] := send_offset[c] + n;
      block_slot[s].used := n;
    end;
    PackerPush(s);
  end;
end;

-- Packer: last beat read, slot goes back
-- The packer reads frames in the order they were made, so returns leave in
-- that order too. The queue manager relies on this to count sent bytes.

rule "packer releases slot"
  packer_count > 0
==>
begin
  ReturnSlot(packer_queue[0]);
  for i := 0 to SLOTS - 2 do
    if i + 1 < packer_count then
      packer_queue[i] := packer_queue[i + 1];
    else
      undefine packer_queue[i];
    end;
  end;
  undefine packer_queue[SLOTS - 1];
  packer_count := packer_count - 1;
end;

-- Queue manager: slot comes back

rule "queue manager takes slot"
  free_count > 0
==>
var r: slot_return_t;
var c: conn_t;
begin
  r := free_queue[0];
  for i := 0 to SLOTS - 2 do
    if i + 1 < free_count then
      free_queue[i] := free_queue[i + 1];
    else
      undefine free_queue[i];
    end;
  end;
  undefine free_queue[SLOTS - 1];
  free_count := free_count - 1;

  if host_slot[r.slot].owned then
    error "slot returned that the queue manager owns";
  end;
  if r.used > host_slot[r.slot].length then
    error "more bytes used than staged";
  end;

  c := host_slot[r.slot].conn;
  if !host_slot[r.slot].retx then
    if r.used > 0 then
      assert host_slot[r.slot].offset = host_sent[c] "gap or overlap in stream bytes";
      host_sent[c] := host_sent[c] + r.used;
      host_credit[c] := host_credit[c] - r.used;
    end;
  else
    assert r.used = host_slot[r.slot].length "range returned before it was sent whole";
  end;

  undefine host_slot[r.slot];
  host_slot[r.slot].owned := true;

  -- Restage the rest once every slot of the stream is back, because a slot
  -- still out behind a short one will come back unsent.
  if HostSlotsOut(c) = 0 then
    host_next[c] := host_sent[c];
  end;
end;

-- Host side: entry released by a sent record

rule "host takes record"
  sent_count > 0
==>
var k: record_kind_t;
begin
  k := sent_queue[0];
  for i := 0 to SENT_DEPTH - 2 do
    if i + 1 < sent_count then
      sent_queue[i] := sent_queue[i + 1];
    else
      undefine sent_queue[i];
    end;
  end;
  undefine sent_queue[SENT_DEPTH - 1];
  sent_count := sent_count - 1;

  switch k
  case RETX_RELEASED:
    if host_retx_owned then
      error "retransmission entry released twice";
    end;
    host_retx_owned := true;
  case CTRL_RELEASED:
    if host_ctrl_owned then
      error "control entry released twice";
    end;
    host_ctrl_owned := true;
  end;
end;

startstate
begin
  undefine desc_queue;
  desc_count := 0;
  undefine free_queue;
  free_count := 0;
  undefine sent_queue;
  sent_count := 0;

  undefine block_slot;
  undefine chain;
  undefine host_slot;
  for s: slot_t do
    block_slot[s].held := false;
    host_slot[s].owned := true;
  end;
  for c: conn_t do
    chain_count[c] := 0;
    send_offset[c] := 0;
    stream_credit[c] := 0;
    host_sent[c] := 0;
    host_next[c] := 0;
    host_credit[c] := 0;
  end;

  undefine packer_queue;
  packer_count := 0;
  retx_held := false;
  undefine retx_conn;
  undefine retx_slot;
  undefine retx_left;
  ctrl_held := false;
  undefine ctrl_conn;
  host_retx_owned := true;
  host_ctrl_owned := true;
end;

-- Ownership: every slot sits in exactly one place

invariant "slot owned by exactly one side"
  forall s: slot_t do
    (host_slot[s].owned ? 1 : 0)
    + (block_slot[s].held ? 1 : 0)
    + (exists i: 0 .. DESC_DEPTH - 1 do
         i < desc_count & (desc_queue[i].opcode = NEW_DATA | desc_queue[i].opcode = RETX_RANGE)
         & desc_queue[i].slot = s end ? 1 : 0)
    + (exists i: 0 .. SLOTS - 1 do i < free_count & free_queue[i].slot = s end ? 1 : 0)
    = 1
  end;

invariant "entries owned by exactly one side"
  (host_retx_owned ? 1 : 0) + (retx_held ? 1 : 0)
  + (exists i: 0 .. SENT_DEPTH - 1 do i < sent_count & sent_queue[i] = RETX_RELEASED end ? 1 : 0)
  + (exists i: 0 .. DESC_DEPTH - 1 do i < desc_count & desc_queue[i].opcode = RETX_RANGE end ? 1 : 0)
  = 1
  & (host_ctrl_owned ? 1 : 0) + (ctrl_held ? 1 : 0)
  + (exists i: 0 .. SENT_DEPTH - 1 do i < sent_count & sent_queue[i] = CTRL_RELEASED end ? 1 : 0)
  + (exists i: 0 .. DESC_DEPTH - 1 do i < desc_count & desc_queue[i].opcode = CTRL_FRAME end ? 1 : 0)
  = 1;

-- Data: with nothing out, both sides agree on the stream's send offset

invariant "send offsets agree at rest"
  forall c: conn_t do
    (HostSlotsOut(c) = 0
     & !(exists i: 0 .. DESC_DEPTH - 1 do i < desc_count & desc_queue[i].conn = c
                                          & desc_queue[i].opcode = STREAM_INIT end))
    -> send_offset[c] = host_sent[c]
  end;

liveness "every slot comes home"
  forall s: slot_t do host_slot[s].owned end;
