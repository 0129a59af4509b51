-- Frame selector pipeline, cycle by cycle

-- One rule is one clock cycle. Decisions for granted connections and updates
-- from ingest share the C0..C3 read-modify-write pipeline. A new operation
-- starts in C0 once the previous one has left C3, or in the previous one's C3
-- when both are for the same connection, in which case its context word is
-- forwarded from the C3 write-back. The ready map is written only in C3.
-- Each connection has one stream (stream c belongs to connection c), and a
-- stream's staged bytes stand for its chain of slots.

const
  CONNS: 2;
  CREDIT_MAX: 2;
  QUEUED_MAX: 2;
  ROOM_MAX: 2;
  OFFSET_WRAP: 4;
  INGEST_DEPTH: 1;

type
  conn_t: 0 .. CONNS - 1;
  credit_t: 0 .. CREDIT_MAX;
  queued_t: 0 .. QUEUED_MAX;
  room_t: 1 .. ROOM_MAX;
  offset_t: 0 .. OFFSET_WRAP - 1;
  length_t: 0 .. CREDIT_MAX;
  signed_t: -CREDIT_MAX .. CREDIT_MAX + 1;

  update_t: enum { NEW_DATA, STREAM_CREDIT, CONN_CREDIT };

  operation_t: record
    valid: boolean;
    decision: boolean;
    update: update_t;
    conn: conn_t;
    conn_credit: credit_t;
    stream_credit: credit_t;
    offset: offset_t;
    queued: queued_t;
    length: length_t;
  end;

  stage_t: 0 .. 3;

var
  -- Memories: context and stream words
  conn_credit: array [conn_t] of credit_t;
  stream_credit: array [conn_t] of credit_t;
  send_offset: array [conn_t] of offset_t;
  queued: array [conn_t] of queued_t;

  -- Ready map and round-robin pointer
  ready: array [conn_t] of boolean;
  next_grant: conn_t;

  -- Ingest update queue
  ingest: array [0 .. INGEST_DEPTH - 1] of record update: update_t; conn: conn_t; end;
  ingest_count: 0 .. INGEST_DEPTH;

  -- Pipeline, stage[k] is the operation in Ck this cycle
  stage: array [stage_t] of operation_t;

  -- End of the bytes put on the wire, per stream
  wire_end: array [conn_t] of offset_t;

function Sendable(credit: credit_t; scredit: credit_t; bytes: queued_t): boolean;
begin
  return credit > 0 & scredit > 0 & bytes > 0;
end;

function Saturate(value: 0 .. CREDIT_MAX + 1): credit_t;
begin
  if value > CREDIT_MAX then
    return CREDIT_MAX;
  end;
  return value;
end;

function Smallest(a: credit_t; b: credit_t): credit_t;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function Busy(c: conn_t): boolean;
begin
  return exists k: stage_t do stage[k].valid & stage[k].conn = c end;
end;

function Queued(c: conn_t): boolean;
begin
  return exists i: 0 .. INGEST_DEPTH - 1 do i < ingest_count & ingest[i].conn = c end;
end;

procedure Empty(var op: operation_t);
begin
  undefine op;
  op.valid := false;
end;

-- One clock cycle
-- arrival: 0 for none, else an update kind and connection offered by ingest
-- prefer_update: arbitration between the ingest head and the scheduler grant
-- room: packet space left after the header for a decision in C2

ruleset arrival: 0 .. 3 * CONNS; prefer_update: boolean; room: room_t do
  rule "cycle"
    (arrival = 0 | ingest_count < INGEST_DEPTH)
    & (room = 1 | stage[1].valid & stage[1].decision)
  ==>
  var next: array [stage_t] of operation_t;
  var write: operation_t;
  var fresh: operation_t;
  var candidate: conn_t;
  var have_candidate: boolean;
  var take_update: boolean;
  var balance: signed_t;
  begin
    -- C3: write back and set or clear the ready bit
    write := stage[3];
    if write.valid then
      if write.decision then
        assert write.length = 0 | write.offset = wire_end[write.conn] "gap or overlap in stream bytes";
        balance := write.conn_credit - write.length;
        assert balance >= 0 "connection credit below zero";
        write.conn_credit := balance;
        balance := write.stream_credit - write.length;
        assert balance >= 0 "stream credit below zero";
        write.stream_credit := balance;
        balance := write.queued - write.length;
        assert balance >= 0 "more bytes sent than staged";
        write.queued := balance;
        write.offset := (write.offset + write.length) % OFFSET_WRAP;
        wire_end[write.conn] := write.offset;
      else
        switch write.update
        case NEW_DATA:
          write.queued := Saturate(write.queued + 1);
        case STREAM_CREDIT:
          write.stream_credit := Saturate(write.stream_credit + 1);
        case CONN_CREDIT:
          write.conn_credit := Saturate(write.conn_credit + 1);
        end;
      end;
      conn_credit[write.conn] := write.conn_credit;
      stream_credit[write.conn] := write.stream_credit;
      send_offset[write.conn] := write.offset;
      queued[write.conn] := write.queued;
      ready[write.conn] := Sendable(write.conn_credit, write.stream_credit, write.queued);
    end;

    -- C2: stream word out, pick the length
    next[3] := stage[2];
    if next[3].valid then
      next[3].stream_credit := stream_credit[next[3].conn];
      next[3].offset := send_offset[next[3].conn];
      next[3].queued := queued[next[3].conn];
      if next[3].decision then
        next[3].length := Smallest(Smallest(next[3].conn_credit, next[3].stream_credit),
                                   Smallest(next[3].queued, room));
      end;
    end;

    -- C1: context word out
    next[2] := stage[1];

    -- C0 to C1: context read, or forwarding from the C3 write-back
    next[1] := stage[0];
    if next[1].valid then
      if write.valid & write.conn = next[1].conn then
        next[1].conn_credit := write.conn_credit;
      else
        next[1].conn_credit := conn_credit[next[1].conn];
      end;
    end;

    -- Start a new operation in C0
    Empty(fresh);
    have_candidate := false;
    take_update := false;
    if prefer_update & ingest_count > 0 then
      candidate := ingest[0].conn;
      have_candidate := true;
      take_update := true;
    elsif ready[next_grant] then
      candidate := next_grant;
      have_candidate := true;
    elsif ready[(next_grant + 1) % CONNS] then
      candidate := (next_grant + 1) % CONNS;
      have_candidate := true;
    end;

    if have_candidate & !stage[0].valid & !stage[1].valid
       & (!stage[2].valid | stage[2].conn = candidate) then
      fresh.valid := true;
      fresh.conn := candidate;
      fresh.decision := !take_update;
      if take_update then
        fresh.update := ingest[0].update;
        for i := 0 to INGEST_DEPTH - 1 do
          if i + 1 < ingest_count then
            ingest[i] := ingest[i + 1];
          else
            undefine ingest[i];
          end;
        end;
        ingest_count := ingest_count - 1;
      else
        next_grant := (candidate + 1) % CONNS;
      end;
    end;
    next[0] := fresh;

    -- Ingest takes an update
    if arrival > 0 then
      -- queue the update
      switch (arrival - 1) / CONNS
      case 0:
        ingest[ingest_count].update := NEW_DATA;
      case 1:
        ingest[ingest_count].update := STREAM_CREDIT;
      else
        ingest[ingest_count].update := CONN_CREDIT;
      end;
      ingest[ingest_count].conn := (arrival - 1) % CONNS;
      ingest_count := ingest_count + 1;
    end;

    stage := next;
  end;
end;

startstate
begin
  for c: conn_t do
    conn_credit[c] := 0;
    stream_credit[c] := 0;
    send_offset[c] := 0;
    queued[c] := 0;
    ready[c] := false;
    wire_end[c] := 0;
  end;
  next_grant := 0;
  undefine ingest;
  ingest_count := 0;
  for k: stage_t do
    Empty(stage[k]);
  end;
end;

-- No lost wake-up: sendable work is always ready or on its way

invariant "no lost wake-up"
  forall c: conn_t do
    Sendable(conn_credit[c], stream_credit[c], queued[c])
    -> ready[c] | Busy(c) | Queued(c)
  end;

-- One operation per connection, except the same-connection start in C3

invariant "one operation per connection"
  forall j: stage_t do forall k: stage_t do
    (j < k & stage[j].valid & stage[k].valid) -> (j = 0 & k = 3 & stage[j].conn = stage[k].conn)
  end end;

liveness "pipeline drains"
  forall c: conn_t do
    !Sendable(conn_credit[c], stream_credit[c], queued[c]) & !Busy(c)
  end;
