// Top-level testbench of the transmit scheduler and packetizer
`timescale 1ns / 1ps

module qtx_tb;

  localparam longint unsigned CREDIT_MAX = 64'hFFFF_FFFF_FFFF;
  localparam longint unsigned PN_LAST = 64'hFF_FFFF_FFFF;
  localparam longint unsigned SLOT_AHEAD_MAX = 15 * 2048;

  // Ports
  logic clk = 0;
  logic rst_n = 0;
  logic desc_valid = 0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic desc_last = 0;
  logic slot_free_valid;
  logic [3:0] slot_free_id;
  logic [11:0] slot_free_used;
  logic dma_valid = 0;
  logic [9:0] dma_addr = '0;
  logic [255:0] dma_data = '0;
  logic pkt_tvalid;
  logic pkt_tready = 0;
  logic [255:0] pkt_tdata;
  logic [31:0] pkt_tkeep;
  logic pkt_tlast;
  logic [63:0] pkt_tuser;
  logic sent_valid;
  logic sent_ready = 0;
  logic [127:0] sent_data;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  qtx dut (.*);

  // Clock
  real period_ns = 1.25;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Errors
  int errors = 0;
  string test_name = "workload";
  longint cycle = 0;

  function automatic void error(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endfunction

  // Encoding helpers
  function automatic int vlen(longint unsigned value);
    if (value < 64) return 1;
    if (value < 16384) return 2;
    if (value < 64'd1073741824) return 4;
    return 8;
  endfunction

  // Staged payload is a function of stream and offset, so every byte can be checked
  function automatic logic [7:0] pay(int stream, longint unsigned offset);
    longint unsigned mixed;
    mixed = offset ^ ((offset >> 8) * 7) ^ ((offset >> 16) * 13) ^ ((offset >> 24) * 29);
    mixed = mixed ^ (longint'(stream) * 37) ^ ((longint'(stream) >> 8) * 101);
    return mixed[7:0];
  endfunction

  function automatic longint unsigned sat_add(longint unsigned a, longint unsigned b);
    longint unsigned sum = a + b;
    return (sum > CREDIT_MAX) ? CREDIT_MAX : sum;
  endfunction

  // Queue manager state
  int conn_open[1024];
  int conn_max[1024];
  longint unsigned conn_pn[1024];
  longint unsigned conn_bound[1024];
  longint unsigned conn_sent[1024];
  int conn_left[1024];
  int conn_exhausted[1024];
  longint unsigned overhead = 0;

  int stream_conn[1024];
  longint unsigned stream_bound[1024];
  longint unsigned stream_next[1024];
  longint unsigned stream_used_end[1024];
  longint unsigned stream_end[1024];
  longint unsigned stream_id[1024];
  int stream_hold[1024];
  int id_map[longint unsigned];

  // Tickets, one per slot naming
  int t_kind[$];
  int t_conn[$];
  int t_stream[$];
  int t_entry[$];
  int t_slot[$];
  longint unsigned t_offset[$];
  int t_length[$];
  int t_fin[$];
  int t_consumed[$];
  int t_returned[$];
  int t_used[$];
  longint t_seq[$];
  longint t_taken[$];
  int slot_ticket[16];
  int ticket_base = 0;
  int stream_tix[1024][$];
  int retx_open[$];

  // Control entries
  typedef struct {
    int entry;
    int length;
    logic [95:0] bytes;
    longint seq;
    longint taken;
    int kind;
    int sent_frame;
  } control_t;
  control_t ack_q[1024][$];
  control_t ctl_q[1024][$];
  control_t ctl_sent[1024][$];

  // Messages are numbered in the order the block takes them
  longint message_seq = 0;
  int frame_number = 0;

  // Slot pool and staging
  int pool[$];
  typedef struct {
    logic [9:0] addr;
    logic [255:0] data;
    bit has_desc;
    logic [127:0] word0;
    logic [127:0] word1;
  } beat_t;
  beat_t dma_q[$];
  logic [128:0] desc_q[$];
  logic [128:0] early_desc[16][$];
  typedef struct {
    int stream;
    longint unsigned offset;
    int length;
    int fin;
  } restage_t;
  restage_t tail_q[1024][$];
  restage_t chunk_q[1024][$];
  int restage_streams[$];
  int outstanding[1024];
  int chunk_max[1024];

  // Drive knobs
  bit manual_dma = 0;
  bit filler_dma = 0;
  bit strict = 0;
  int tready_pct = 100;
  int sent_pct = 100;
  int tready_stall = 0;
  int sent_stall = 0;
  int stall_len = 0;
  int stall_gap = 0;
  bit filler_now = 0;
  bit manual_ready = 0;
  bit verbose = 0;
  int stall_count = 0;
  int stall_kind = 0;
  bit reserved[16];
  bit exempt[1024];
  longint overhead_cycle[$];
  longint unsigned overhead_value[$];
  longint packet_taken[1024];
  longint last_desc_cycle = -10;

  // Observed frames and records
  typedef struct {
    int kind;
    int conn;
    longint unsigned pn;
    longint unsigned id;
    longint unsigned offset;
    int length;
    bit fin;
    int entry;
    bit last;
    int stream;
    int number;
    longint seq;
    longint taken;
  } frame_t;
  frame_t frame_q[$];
  logic [127:0] rec_q[$];
  int packets = 0;
  longint packet_start[$];
  longint packet_end[$];
  int packet_size[$];
  bit payload_phase[32];
  int exp_len[1024][$];
  int exp_frames[1024][$];
  int packet_conns[$];
  int packet_frames = 0;
  int stream_order[1024][$];

  // Model reset, as the block forgets everything at a reset
  function automatic void model_clear();
    for (int i = 0; i < 1024; i++) begin
      conn_open[i] = 0;
      conn_left[i] = -1;
      conn_exhausted[i] = 0;
      stream_conn[i] = -1;
      stream_tix[i].delete();
      ack_q[i].delete();
      ctl_q[i].delete();
      ctl_sent[i].delete();
      exp_len[i].delete();
      exp_frames[i].delete();
      stream_order[i].delete();
      tail_q[i].delete();
      chunk_q[i].delete();
      outstanding[i] = 0;
      packet_taken[i] = 0;
    end
    for (int i = 0; i < 16; i++) slot_ticket[i] = -1;
    ticket_base = t_kind.size();
    retx_open.delete();
    restage_streams.delete();
    pool.delete();
    frame_q.delete();
    rec_q.delete();
    overhead = 0;
    overhead_cycle = '{0};
    overhead_value = '{0};
  endfunction

  function automatic int new_ticket(int kind, int conn, int stream, int entry, int slot,
                                    longint unsigned offset, int length, int fin);
    t_kind.push_back(kind);
    t_conn.push_back(conn);
    t_stream.push_back(stream);
    t_entry.push_back(entry);
    t_slot.push_back(slot);
    t_offset.push_back(offset);
    t_length.push_back(length);
    t_fin.push_back(fin);
    t_consumed.push_back(0);
    t_returned.push_back(0);
    t_used.push_back(0);
    t_seq.push_back(message_seq);
    t_taken.push_back(cycle);
    return t_kind.size() - 1;
  endfunction

  // Descriptor decode at the edge the block takes the word
  logic [127:0] first_word;
  int desc_state = 0;

  function automatic void apply_message(logic [127:0] w0, logic [127:0] w1);
    int op = int'(w0[127:124]);
    int conn;
    int stream;
    int slot;
    int t;
    control_t entry;
    message_seq++;
    case (op)
      1, 2: begin
        conn = int'(w0[9:0]);
        slot = int'(w0[23:20]);
        if (slot_ticket[slot] >= 0) error($sformatf("descriptor names slot %0d that the block owns", slot));
        if (op == 1) begin
          stream = int'(w0[19:10]);
          check_slot_offset(stream, w0[84:37]);
          t = new_ticket(1, conn, stream, 0, slot, w0[84:37], int'(w0[35:24]), int'(w0[36]));
          stream_tix[stream].push_back(t);
        end else begin
          stream = int'(w0[94:85]);
          t = new_ticket(2, conn, stream, int'(w0[19:10]), slot, w0[84:37], int'(w0[35:24]), int'(w0[36]));
          retx_open.push_back(t);
        end
        slot_ticket[slot] = t;
      end
      3: begin
        conn = int'(w0[9:0]);
        entry.entry = int'(w0[18:10]);
        entry.length = int'(w0[23:20]);
        entry.bytes = w1[95:0];
        entry.seq = message_seq;
        entry.taken = cycle;
        entry.kind = w0[19] ? 4 : 3;
        entry.sent_frame = -1;
        if (w0[19]) ctl_q[conn].push_back(entry);
        else ack_q[conn].push_back(entry);
      end
      4: stream_bound[w0[9:0]] = sat_add(stream_bound[w0[9:0]], w0[67:20]);
      5: conn_bound[w0[9:0]] = sat_add(conn_bound[w0[9:0]], w0[57:10]);
      6: begin
        conn = int'(w0[9:0]);
        conn_open[conn] = 1;
        conn_max[conn] = int'(w0[20:10]);
        conn_pn[conn] = w0[60:21];
        conn_bound[conn] = w0[108:61];
        conn_sent[conn] = 0;
        conn_left[conn] = -1;
        conn_exhausted[conn] = 0;
        ack_q[conn].delete();
        ctl_q[conn].delete();
      end
      7: begin
        stream = int'(w0[9:0]);
        stream_conn[stream] = int'(w0[19:10]);
        stream_bound[stream] = w0[70:23];
        stream_next[stream] = w0[118:71];
        stream_used_end[stream] = w0[118:71];
      end
      8: if (w0[7:0] == 0) begin
        overhead = w0[71:8];
        overhead_cycle.push_back(cycle);
        overhead_value.push_back(overhead);
      end
      default: ;
    endcase
  endfunction

  // Slot offset rule of NEW_DATA. The sent records can trail the slot
  // returns by several frames, so the bytes that a return reports as used
  // count as sent too.
  function automatic void check_slot_offset(int stream, longint unsigned offset);
    longint unsigned sent = stream_next[stream];
    if (stream_used_end[stream] > sent) sent = stream_used_end[stream];
    if (offset < sent || offset - sent > SLOT_AHEAD_MAX) begin
      errors++;
      $error("stream %0d slot offset %0d outside the %0d bytes from send offset %0d",
             stream, offset, SLOT_AHEAD_MAX, sent);
    end
  endfunction

  // Mirrors the dropping rules for malformed messages
  function automatic void take_word(logic [127:0] word, logic last);
    int op = int'(word[127:124]);
    case (desc_state)
      0: begin
        if (op >= 1 && op <= 3) begin
          if (!last) begin
            first_word = word;
            desc_state = 1;
          end
        end else if (op >= 4 && op <= 8) begin
          if (last) apply_message(word, '0);
          else desc_state = 2;
        end else if (!last) begin
          desc_state = 2;
        end
      end
      1: begin
        if (last) begin
          apply_message(first_word, word);
          desc_state = 0;
        end else begin
          desc_state = 2;
        end
      end
      default: if (last) desc_state = 0;
    endcase
  endfunction

  // Record fields
  function automatic void check_record(frame_t frame, logic [127:0] rec);
    int kind = int'(rec[3:0]);
    int conn = int'(rec[13:4]);
    longint unsigned pn = rec[53:14];
    int index = int'(rec[63:54]);
    longint unsigned offset = rec[111:64];
    int length = int'(rec[122:112]);
    bit fin = rec[123];
    bit released = rec[124];
    int t;
    int stream;
    longint unsigned slot_left;

    if (rec[127:125] != 0) error("sent record zero bits set");
    if (conn != frame.conn || pn != frame.pn)
      error($sformatf("record conn %0d pn %0d, frame conn %0d pn %0d", conn, pn, frame.conn, frame.pn));

    case (frame.kind)
      5: begin
        if (kind != 5) error($sformatf("record kind %0d where packet close expected", kind));
        if (length != frame.length) error($sformatf("close record length %0d, packet %0d", length, frame.length));
        if (!overhead_fits(packet_taken[conn], offset - conn_sent[conn] - frame.length))
          error($sformatf("close record bytes sent %0d, expected %0d", offset,
                          conn_sent[conn] + frame.length + overhead));
        conn_sent[conn] = offset;
        packet_taken[conn] = 0;
        return;
      end
      3, 4: begin
        if (kind != frame.kind) error($sformatf("record kind %0d for a kind %0d frame", kind, frame.kind));
        if (index != frame.entry) error($sformatf("record entry %0d, frame entry %0d", index, frame.entry));
        if (length != frame.length) error($sformatf("record length %0d, frame %0d", length, frame.length));
        if (!released) error("control or ACK record without released");
        note_taken(conn, frame.taken);
      end
      default: begin
        stream = frame.stream;
        if (offset != frame.offset || length != frame.length || fin != frame.fin)
          error($sformatf("record offset %0d length %0d fin %0d, frame %0d %0d %0d",
                          offset, length, fin, frame.offset, frame.length, frame.fin));
        if (kind == 1) begin
          if (index != stream) error($sformatf("record stream %0d, frame stream %0d", index, stream));
          if (stream_conn[stream] != conn) error($sformatf("stream %0d sent on connection %0d", stream, conn));
          if (frame.offset != stream_next[stream])
            error($sformatf("stream %0d offset %0d, expected %0d", stream, frame.offset, stream_next[stream]));
          t = -1;
          foreach (stream_tix[stream][i]) begin
            int c = stream_tix[stream][i];
            bit closed = t_returned[c] && t_consumed[c] >= t_used[c];
            if (t < 0 && !closed && t_offset[c] + t_consumed[c] == frame.offset &&
                frame.offset < t_offset[c] + t_length[c])
              t = c;
          end
          if (t < 0) begin
            error($sformatf("stream %0d offset %0d not staged in any slot", stream, frame.offset));
            return;
          end
          if (frame.length > stream_bound[stream] || frame.length > conn_bound[conn])
            error($sformatf("credit exceeded on stream %0d: frame %0d, stream credit %0d, connection credit %0d",
                            stream, frame.length, stream_bound[stream], conn_bound[conn]));
          check_older(frame, t, 1);
          slot_left = t_offset[t] + t_length[t] - frame.offset;
          if (strict && !frame.last && frame.length < slot_left &&
              frame.length < stream_bound[stream] && frame.length < conn_bound[conn])
            error("new data stopped short inside a packet");
          stream_bound[stream] -= frame.length;
          conn_bound[conn] -= frame.length;
          stream_next[stream] += frame.length;
        end else if (kind == 2) begin
          t = -1;
          foreach (retx_open[i]) begin
            int c = retx_open[i];
            if (t < 0 && t_stream[c] == stream && t_consumed[c] < t_length[c] &&
                t_offset[c] + t_consumed[c] == frame.offset)
              t = c;
          end
          if (t < 0) begin
            error($sformatf("retransmission of stream %0d offset %0d matches no range", stream, frame.offset));
            return;
          end
          // The record table lists index as both stream and entry for kind 2, so either is taken
          if (index != t_entry[t] && index != stream)
            error($sformatf("retransmission record index %0d, entry %0d", index, t_entry[t]));
          check_older(frame, t, 0);
          slot_left = t_offset[t] + t_length[t] - frame.offset;
          if (released != (frame.length == slot_left)) error("retransmission released flag wrong");
          if (strict && !frame.last && frame.length < slot_left) error("retransmission stopped short inside a packet");
        end else begin
          error($sformatf("record kind %0d for a STREAM frame", kind));
          return;
        end
        if (frame.length > slot_left) error("frame runs past the end of its slot");
        if (frame.fin != (t_fin[t] && frame.length == slot_left)) error("fin wrong on STREAM frame");
        t_consumed[t] += frame.length;
        if (t_returned[t] && t_consumed[t] > t_used[t]) error("frame sent from a slot after its return");
        note_taken(conn, t_taken[t]);
      end
    endcase
  endfunction

  // Frame order across kinds. An entry taken before the descriptor of a
  // later-ranked frame was already in its list when that frame was picked,
  // so it must have left first. Entries taken later may race and are not judged.
  function automatic void check_older(frame_t frame, int t, bit new_data);
    int conn = frame.conn;
    string what = new_data ? "new data" : "retransmission";
    if (ack_q[conn].size() > 0 && ack_q[conn][0].seq < t_seq[t])
      error($sformatf("%s of stream %0d sent before older ACK entry %0d", what, frame.stream, ack_q[conn][0].entry));
    if (ctl_q[conn].size() > 0 && ctl_q[conn][0].seq < t_seq[t])
      error($sformatf("%s of stream %0d sent before older control entry %0d", what, frame.stream, ctl_q[conn][0].entry));
    foreach (ctl_sent[conn][i]) begin
      if (ctl_sent[conn][i].sent_frame > frame.number && ctl_sent[conn][i].seq < t_seq[t])
        error($sformatf("%s of stream %0d sent before older entry %0d", what, frame.stream, ctl_sent[conn][i].entry));
    end
    if (new_data) begin
      foreach (retx_open[i]) begin
        int c = retx_open[i];
        if (t_conn[c] == conn && t_seq[c] < t_seq[t] && t_consumed[c] < t_length[c])
          error($sformatf("new data of stream %0d sent before older retransmission entry %0d", frame.stream, t_entry[c]));
      end
    end
  endfunction

  function automatic void note_taken(int conn, longint taken);
    if (taken > packet_taken[conn]) packet_taken[conn] = taken;
  endfunction

  // The overhead in use at a close is the one current when its last frame's
  // descriptor was taken, or any written after that
  function automatic bit overhead_fits(longint since, longint unsigned added);
    for (int i = 0; i < overhead_cycle.size(); i++) begin
      bit current_then = (i + 1 == overhead_cycle.size()) || overhead_cycle[i + 1] > since;
      if (current_then && overhead_value[i] == added) return 1;
    end
    return 0;
  endfunction

  function automatic void match();
    while (frame_q.size() > 0 && rec_q.size() > 0) begin
      check_record(frame_q.pop_front(), rec_q.pop_front());
    end
  endfunction

  // Varint reader with the shortest-encoding rule
  function automatic longint unsigned read_varint(ref logic [7:0] bytes[$], ref int pos, input int total);
    int size = 1 << bytes[pos][7:6];
    longint unsigned value = bytes[pos][5:0];
    if (pos + size > total) begin
      error("varint runs past the packet");
      pos = total;
      return 0;
    end
    for (int i = 1; i < size; i++) value = (value << 8) | bytes[pos + i];
    if (vlen(value) != size) error($sformatf("varint %0d not in shortest form (%0d bytes)", value, size));
    pos += size;
    return value;
  endfunction

  // Packet parse
  function automatic void parse_packet(ref logic [7:0] bytes[$], input int conn, input longint unsigned pn);
    int total = bytes.size();
    int pos = 0;
    bit first = 1;
    frame_t frame;
    packet_frames = 0;
    while (pos < total) begin
      int need;
      packet_frames++;
      frame = '{default: 0};
      frame.conn = conn;
      frame.pn = pn;
      frame.number = frame_number++;
      if (take_control(bytes, pos, total, conn, 3, frame) || take_control(bytes, pos, total, conn, 4, frame)) begin
        need = frame.length;
        if (frame.kind == 4 && ack_q[conn].size() > 0 && ack_q[conn][0].seq < frame.seq)
          error($sformatf("connection %0d control entry %0d sent before older ACK entry %0d",
                          conn, frame.entry, ack_q[conn][0].entry));
      end else if (bytes[pos] == 8'h0e || bytes[pos] == 8'h0f) begin
        frame.kind = 0;
        frame.fin = bytes[pos][0];
        pos++;
        frame.id = read_varint(bytes, pos, total);
        if (pos < total) frame.offset = read_varint(bytes, pos, total);
        if (pos < total) frame.length = int'(read_varint(bytes, pos, total));
        if (frame.length == 0) error("STREAM frame with no payload");
        if (pos + frame.length > total) begin
          error("STREAM frame runs past the packet");
          return;
        end
        if (!id_map.exists(frame.id)) begin
          error($sformatf("STREAM frame with unknown id %0d", frame.id));
          return;
        end
        frame.stream = id_map[frame.id];
        stream_order[conn].push_back(frame.stream);
        payload_phase[pos % 32] = 1;
        for (int i = 0; i < frame.length; i++) begin
          if (bytes[pos + i] != pay(frame.stream, frame.offset + i)) begin
            error($sformatf("stream %0d byte at offset %0d is %02x, staged %02x", frame.stream,
                            frame.offset + i, bytes[pos + i], pay(frame.stream, frame.offset + i)));
            break;
          end
        end
        // The smallest frame at this offset has a one-byte length and one payload byte
        need = 1 + vlen(frame.id) + vlen(frame.offset) + 1 + 1;
        pos += frame.length;
        frame.last = (pos == total);
        frame_q.push_back(frame);
        if (first && strict && conn_left[conn] >= need)
          error($sformatf("connection %0d closed a packet with %0d bytes left before a %0d-byte frame",
                          conn, conn_left[conn], need));
        first = 0;
        continue;
      end else begin
        error($sformatf("unexpected frame byte %02x at %0d in packet of connection %0d", bytes[pos], pos, conn));
        return;
      end
      pos += frame.length;
      frame.last = (pos == total);
      frame_q.push_back(frame);
      if (first && strict && conn_left[conn] >= need)
        error($sformatf("connection %0d closed a packet with %0d bytes left before a %0d-byte frame",
                        conn, conn_left[conn], need));
      first = 0;
    end
    if (packet_frames > 16) error($sformatf("connection %0d packet of %0d frames", conn, packet_frames));
    if (exp_frames[conn].size() > 0) begin
      int expected = exp_frames[conn].pop_front();
      if (expected != packet_frames)
        error($sformatf("connection %0d packet of %0d frames, expected %0d", conn, packet_frames, expected));
    end
    frame = '{default: 0};
    frame.kind = 5;
    frame.conn = conn;
    frame.pn = pn;
    frame.length = total;
    frame_q.push_back(frame);
  endfunction

  // The frame at pos is taken from its queue, and must be the oldest entry there
  function automatic bit take_control(ref logic [7:0] bytes[$], input int pos, input int total, input int conn,
                                      input int kind, ref frame_t frame);
    control_t entries[$] = (kind == 3) ? ack_q[conn] : ctl_q[conn];
    control_t entry;
    foreach (entries[i]) begin
      if (pos + entries[i].length <= total && match_bytes(bytes, pos, entries[i])) begin
        entry = entries[i];
        if (i > 0)
          error($sformatf("connection %0d %s entry %0d sent before older entry %0d", conn,
                          kind == 3 ? "ACK" : "control", entry.entry, entries[0].entry));
        if (kind == 3) ack_q[conn].delete(i);
        else ctl_q[conn].delete(i);
        frame.kind = entry.kind;
        frame.entry = entry.entry;
        frame.length = entry.length;
        frame.seq = entry.seq;
        frame.taken = entry.taken;
        entry.sent_frame = frame.number;
        ctl_sent[conn].push_back(entry);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit match_bytes(ref logic [7:0] bytes[$], input int pos, input control_t entry);
    for (int i = 0; i < entry.length; i++)
      if (bytes[pos + i] != entry.bytes[8*i +: 8]) return 0;
    return 1;
  endfunction

  // Port monitors
  logic [7:0] pkt_bytes[$];
  int pkt_conn;
  longint unsigned pkt_pn;
  int pkt_length;
  bit pkt_open = 0;
  bit pkt_wait = 0;
  logic [352:0] pkt_hold;
  bit sent_wait = 0;
  logic [127:0] sent_hold;
  bit rst_seen = 0;
  longint e0_cycle = -1;
  longint e1_cycle = -1;
  int sweep_next = -1;
  longint last_return = -1;
  int desc_at_e0 = 0;
  int desc_before_e0 = 0;
  int pkt_near_e0 = 0;
  int sent_near_e0 = 0;

  always @(posedge clk) begin
    cycle++;

    // Reset edges
    if (!rst_n) begin
      if (!rst_seen) begin
        e0_cycle = cycle;
        if (desc_valid && desc_ready) desc_at_e0++;
        if (last_desc_cycle == cycle - 1) desc_before_e0++;
        if ((pkt_tvalid && pkt_tready) || pkt_wait) pkt_near_e0++;
        if ((sent_valid && sent_ready) || sent_wait) sent_near_e0++;
        model_clear();
        desc_state = 0;
        pkt_open = 0;
        pkt_bytes.delete();
        desc_q.delete();
        dma_q.delete();
        foreach (early_desc[i]) early_desc[i].delete();
      end else if (desc_ready || pkt_tvalid || sent_valid || slot_free_valid) begin
        error("port active during reset");
      end
      rst_seen = 1;
      pkt_wait = 0;
      sent_wait = 0;
      sweep_next = 0;
    end else begin
      if (rst_seen) begin
        rst_seen = 0;
        e1_cycle = cycle;
        if (desc_ready || pkt_tvalid || sent_valid || slot_free_valid) error("port active at the end of reset");
      end

      // Sweep and slot hand-back
      if (sweep_next >= 0) begin
        if (desc_ready) error("desc_ready before every slot is returned after reset");
        if (pkt_tvalid || sent_valid) error("output valid during the reset sweep");
        if (slot_free_valid) begin
          if (sweep_next == 0 && cycle - e1_cycle < 256) error("slot returns before the 256-cycle sweep");
          if (sweep_next > 0 && cycle != last_return + 1) error("reset slot returns not back to back");
          if (slot_free_id != sweep_next[3:0] || slot_free_used != 0)
            error($sformatf("reset return of slot %0d used %0d, expected slot %0d", slot_free_id, slot_free_used, sweep_next));
          if (!reserved[slot_free_id]) pool.push_back(int'(slot_free_id));
          last_return = cycle;
          sweep_next++;
          if (sweep_next == 16) sweep_next = -2;
        end else if (sweep_next == 0 && cycle - e1_cycle > 400) begin
          error("no slot returned after the reset sweep");
          sweep_next = -3;
        end
      end else if (sweep_next == -2) begin
        if (!desc_ready) error("desc_ready not raised in the cycle after the last slot return");
        sweep_next = -1;
      end else if (slot_free_valid) begin
        if (verbose) $display("%0d slot %0d returned, %0d used", cycle, slot_free_id, slot_free_used);
        slot_return(int'(slot_free_id), int'(slot_free_used));
      end

      // Descriptor channel
      if (desc_valid && desc_ready) begin
        if (desc_q.size() == 0) error("bench: descriptor taken with an empty queue");
        else void'(desc_q.pop_front());
        last_desc_cycle = cycle;
        if (verbose) $display("%0d desc %032x last %0d", cycle, desc_data, desc_last);
        take_word(desc_data, desc_last);
      end

      // Packet beats
      if (pkt_wait && (!pkt_tvalid || {pkt_tdata, pkt_tkeep, pkt_tlast, pkt_tuser} != pkt_hold))
        error("pkt_ valid dropped or data changed before the transfer");
      if (pkt_tvalid && pkt_tready) pkt_beat();
      pkt_wait = pkt_tvalid && !pkt_tready;
      pkt_hold = {pkt_tdata, pkt_tkeep, pkt_tlast, pkt_tuser};

      // Sent records
      if (sent_wait && (!sent_valid || sent_data != sent_hold))
        error("sent_ valid dropped or data changed before the transfer");
      if (sent_valid && sent_ready) begin
        if (verbose) $display("%0d record %032x", cycle, sent_data);
        if (sent_data[3:0] == 6) begin
          if (conn_exhausted[sent_data[13:4]] != 0) error("second PN_EXHAUSTED record");
          conn_exhausted[sent_data[13:4]]++;
        end else begin
          rec_q.push_back(sent_data);
        end
      end
      sent_wait = sent_valid && !sent_ready;
      sent_hold = sent_data;

      // DMA accounting
      if (dma_valid && !manual_dma && dma_q.size() > 0 && !filler_now) begin
        if (dma_q[0].has_desc) begin
          while (early_desc[dma_q[0].addr[9:6]].size() > 0) desc_q.push_back(early_desc[dma_q[0].addr[9:6]].pop_front());
          desc_q.push_back({1'b0, dma_q[0].word0});
          desc_q.push_back({1'b1, dma_q[0].word1});
        end
        void'(dma_q.pop_front());
      end

      match();
    end
  end

  function automatic void pkt_beat();
    int count = 0;
    if (!pkt_open) begin
      if (pkt_tuser[63:61] != 0) error("pkt_tuser zero bits set");
      pkt_conn = int'(pkt_tuser[9:0]);
      pkt_pn = pkt_tuser[49:10];
      pkt_length = int'(pkt_tuser[60:50]);
      pkt_open = 1;
      pkt_bytes.delete();
      packet_start.push_back(cycle);
      packet_size.push_back(int'(pkt_tuser[60:50]));
      packet_conns.push_back(pkt_conn);
    end else if (pkt_tuser != 0) begin
      error("pkt_tuser not zero after the first beat");
    end
    if (!pkt_tlast && pkt_tkeep != '1) error("pkt_tkeep not all ones before the last beat");
    if (pkt_tkeep == 0 || ((pkt_tkeep & (pkt_tkeep + 32'd1)) != 0))
      error($sformatf("pkt_tkeep %08x not contiguous from bit 0", pkt_tkeep));
    for (int i = 0; i < 32; i++) begin
      if (pkt_tkeep[i]) pkt_bytes.push_back(pkt_tdata[8*i +: 8]);
    end
    if (pkt_tlast) begin
      packet_end.push_back(cycle);
      if (verbose) $display("%0d packet conn %0d pn %0d length %0d", cycle, pkt_conn, pkt_pn, pkt_length);
      pkt_open = 0;
      packets++;
      if (pkt_bytes.size() != pkt_length)
        error($sformatf("packet of %0d bytes with tuser length %0d", pkt_bytes.size(), pkt_length));
      if (!conn_open[pkt_conn]) error($sformatf("packet on connection %0d that is not open", pkt_conn));
      if (pkt_length > conn_max[pkt_conn])
        error($sformatf("packet of %0d bytes over the maximum %0d", pkt_length, conn_max[pkt_conn]));
      if (pkt_pn != conn_pn[pkt_conn])
        error($sformatf("connection %0d packet number %0d, expected %0d", pkt_conn, pkt_pn, conn_pn[pkt_conn]));
      if (pkt_pn >= PN_LAST) error("packet sent with the last packet number");
      if (exp_len[pkt_conn].size() > 0) begin
        count = exp_len[pkt_conn].pop_front();
        if (count != pkt_length)
          error($sformatf("connection %0d packet of %0d bytes, expected %0d", pkt_conn, pkt_length, count));
      end
      conn_pn[pkt_conn] = pkt_pn + 1;
      parse_packet(pkt_bytes, pkt_conn, pkt_pn);
      // A packet closed by the frame limit may leave room behind it
      conn_left[pkt_conn] = (packet_frames >= 16) ? -1 : conn_max[pkt_conn] - pkt_length;
    end
  endfunction

  function automatic void slot_return(int slot, int used);
    int t = slot_ticket[slot];
    int stream;
    restage_t tail;
    if (t < 0) begin
      error($sformatf("slot %0d returned while the queue manager owns it", slot));
      return;
    end
    slot_ticket[slot] = -1;
    t_returned[t] = 1;
    t_used[t] = used;
    if (used > t_length[t]) error($sformatf("slot %0d returned with %0d of %0d bytes used", slot, used, t_length[t]));
    if (t_consumed[t] > used) error($sformatf("slot %0d returned with %0d used, %0d already sent", slot, used, t_consumed[t]));
    if (t_kind[t] == 2 && used != t_length[t]) error("retransmission slot returned before its range was sent");
    pool.push_back(slot);
    if (t_kind[t] == 1) begin
      stream = t_stream[t];
      if (used > 0 && t_offset[t] + used > stream_used_end[stream]) stream_used_end[stream] = t_offset[t] + used;
      if (outstanding[stream] > 0) outstanding[stream]--;
      if (used < t_length[t]) begin
        tail.stream = stream;
        tail.offset = t_offset[t] + used;
        tail.length = t_length[t] - used;
        tail.fin = t_fin[t];
        tail_q[stream].push_back(tail);
        while (chunk_q[stream].size() > 0) tail_q[stream].push_back(chunk_q[stream].pop_front());
        if (restage_streams.find_first_index(x) with (x == stream).size() == 0) restage_streams.push_back(stream);
      end
    end
  endfunction

  // A stream's remainders are staged again, in offset order, once every slot
  // of that stream is back, because slots still out behind a short one will
  // come back unsent
  function automatic void plan_restage(int stream);
    restage_t ranges[$] = tail_q[stream];
    restage_t merged[$];
    restage_t piece;
    int limit = (chunk_max[stream] > 0) ? chunk_max[stream] : 2048;
    ranges.sort() with (item.offset);
    foreach (ranges[i]) begin
      if (merged.size() > 0 && merged[$].offset + merged[$].length == ranges[i].offset) begin
        merged[$].length += ranges[i].length;
        merged[$].fin = ranges[i].fin;
      end else begin
        merged.push_back(ranges[i]);
      end
    end
    tail_q[stream].delete();
    foreach (merged[i]) begin
      piece = merged[i];
      while (piece.length > 0) begin
        restage_t chunk = piece;
        chunk.length = (piece.length > limit) ? limit : piece.length;
        chunk.fin = piece.fin && chunk.length == piece.length;
        chunk_q[stream].push_back(chunk);
        piece.offset += chunk.length;
        piece.length -= chunk.length;
      end
    end
  endfunction

  // Drivers

  always @(negedge clk) begin
    if (desc_q.size() > 0) begin
      desc_valid <= 1;
      desc_data <= desc_q[0][127:0];
      desc_last <= desc_q[0][128];
    end else begin
      desc_valid <= 0;
    end

    if (!manual_dma) begin
      filler_now <= 0;
      if (dma_q.size() > 0) begin
        dma_valid <= 1;
        dma_addr <= dma_q[0].addr;
        dma_data <= dma_q[0].data;
      end else if (filler_dma && pool.size() > 0) begin
        dma_valid <= 1;
        filler_now <= 1;
        dma_addr <= 10'(pool[0] * 64 + $urandom_range(0, 63));
        dma_data <= {8{$urandom}};
      end else begin
        dma_valid <= 0;
      end
    end

    // Ready patterns with long stalls
    if (stall_count > 0) begin
      stall_count--;
    end else if (stall_len > 0 && $urandom_range(0, stall_gap) == 0) begin
      stall_count = $urandom_range(stall_len / 2, stall_len);
      stall_kind = $urandom_range(0, 2);
    end
    if (!manual_ready) begin
      pkt_tready <= ($urandom_range(0, 99) < tready_pct) && !(stall_count > 0 && stall_kind != 1);
      sent_ready <= ($urandom_range(0, 99) < sent_pct) && !(stall_count > 0 && stall_kind != 0);
    end
  end

  // Queue manager background, restages remainders one slot a cycle. A stream
  // without stream or connection credit left waits, as its slot would only
  // come back unsent again.
  always @(negedge clk) begin
    bit staged;
    int s;
    staged = manual_dma;
    for (int i = 0; i < restage_streams.size(); i++) begin
      s = restage_streams[i];
      if (!stream_hold[s] && outstanding[s] == 0 && tail_q[s].size() > 0 &&
          stream_bound[s] > 0 && conn_bound[stream_conn[s]] > 0)
        plan_restage(s);
      if (!staged && chunk_q[s].size() > 0 && pool.size() > 0) begin
        stage_now(stream_conn[s], s, chunk_q[s][0].offset, chunk_q[s][0].length, chunk_q[s][0].fin, 0, 0);
        void'(chunk_q[s].pop_front());
        staged = 1;
      end
      if (tail_q[s].size() == 0 && chunk_q[s].size() == 0) begin
        restage_streams.delete(i);
        i--;
      end
    end
  end

  // Message builders
  task automatic send1(logic [127:0] word);
    desc_q.push_back({1'b1, word});
  endtask

  task automatic conn_init(int conn, int max_size, longint unsigned pn, longint unsigned credit);
    logic [127:0] w = '0;
    w[127:124] = 6;
    w[9:0] = 10'(conn);
    w[20:10] = 11'(max_size);
    w[60:21] = 40'(pn);
    w[108:61] = 48'(credit);
    send1(w);
  endtask

  task automatic stream_init(int stream, int conn, int level, longint unsigned credit,
                             longint unsigned offset, longint unsigned id);
    logic [127:0] w = '0;
    w[127:124] = 7;
    w[9:0] = 10'(stream);
    w[19:10] = 10'(conn);
    w[22:20] = 3'(level);
    w[70:23] = 48'(credit);
    w[118:71] = 48'(offset);
    send1(w);
    stream_id[stream] = id;
    stream_end[stream] = offset;
    stream_hold[stream] = 0;
    id_map[id] = stream;
    stream_conn[stream] = conn;
  endtask

  task automatic stream_credit(int stream, int conn, longint unsigned increment);
    logic [127:0] w = '0;
    w[127:124] = 4;
    w[9:0] = 10'(stream);
    w[19:10] = 10'(conn);
    w[67:20] = 48'(increment);
    send1(w);
  endtask

  task automatic conn_credit(int conn, longint unsigned increment);
    logic [127:0] w = '0;
    w[127:124] = 5;
    w[9:0] = 10'(conn);
    w[57:10] = 48'(increment);
    send1(w);
  endtask

  task automatic global_write(int address, longint unsigned value);
    logic [127:0] w = '0;
    w[127:124] = 8;
    w[7:0] = 8'(address);
    w[71:8] = value;
    send1(w);
  endtask

  // Pre-encoded frames, never starting with a STREAM type byte
  // With a slot given, the words go out just ahead of that slot's descriptor
  task automatic control(int conn, int entry, int kind, int length, int slot = -1);
    logic [127:0] w0 = '0;
    logic [127:0] w1 = '0;
    w0[127:124] = 3;
    w0[9:0] = 10'(conn);
    w0[18:10] = 9'(entry);
    w0[19] = 1'(kind);
    w0[23:20] = 4'(length);
    w1[7:0] = kind ? 8'h18 + 8'(entry % 4) : 8'h02;
    for (int i = 1; i < length; i++) w1[8*i +: 8] = 8'($urandom);
    if (slot >= 0) begin
      early_desc[slot].push_back({1'b0, w0});
      early_desc[slot].push_back({1'b1, w1});
    end else begin
      desc_q.push_back({1'b0, w0});
      desc_q.push_back({1'b1, w1});
    end
  endtask

  // Staging: DMA the payload, then the descriptor after the last beat
  function automatic void stage_now(int conn, int stream, longint unsigned offset, int length, int fin,
                                    bit retx, int entry);
    int slot = pool.pop_front();
    int beats = (length + 31) / 32;
    beat_t beat;
    if (!retx) outstanding[stream]++;
    for (int b = 0; b < beats; b++) begin
      beat = '{default: 0};
      beat.addr = 10'(slot * 64 + b);
      for (int k = 0; k < 32; k++)
        beat.data[8*k +: 8] = (b * 32 + k < length) ? pay(stream, offset + b * 32 + k) : 8'(8'hc3 ^ k);
      if (b == beats - 1) begin
        beat.has_desc = 1;
        beat.word0[127:124] = retx ? 2 : 1;
        beat.word0[9:0] = 10'(conn);
        beat.word0[19:10] = 10'(retx ? entry : stream);
        beat.word0[23:20] = 4'(slot);
        beat.word0[35:24] = 12'(length);
        beat.word0[36] = 1'(fin);
        beat.word0[84:37] = 48'(offset);
        beat.word0[94:85] = 10'(stream);
        beat.word1[61:0] = 62'(stream_id[stream]);
      end
      dma_q.push_back(beat);
    end
  endfunction

  // New data waits behind the stream's remainders
  task automatic stage(int stream, int length, int fin = 0);
    while (pool.size() == 0 || tail_q[stream].size() > 0 || chunk_q[stream].size() > 0) @(negedge clk);
    stage_now(stream_conn[stream], stream, stream_end[stream], length, fin, 0, 0);
    stream_end[stream] += length;
  endtask

  task automatic stage_retx(int stream, int entry, longint unsigned offset, int length, int fin = 0);
    while (pool.size() == 0) @(negedge clk);
    stage_now(stream_conn[stream], stream, offset, length, fin, 1, entry);
  endtask

  // Held remainders are planned at once, so the stream can be held again
  task automatic release_stream(int stream);
    stream_hold[stream] = 0;
    if (outstanding[stream] == 0 && tail_q[stream].size() > 0) plan_restage(stream);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_quiet();
    while (desc_q.size() > 0 || dma_q.size() > 0) @(negedge clk);
  endtask

  // Exempt connections are those left blocked on purpose
  function automatic bit drained();
    int owned = 0;
    if (desc_q.size() || dma_q.size() || frame_q.size() || rec_q.size() || pkt_open) return 0;
    foreach (restage_streams[i]) if (!exempt[stream_conn[restage_streams[i]]]) return 0;
    for (int s = 0; s < 1024; s++)
      if (stream_conn[s] >= 0 && !exempt[stream_conn[s]] && stream_next[s] != stream_end[s]) return 0;
    for (int c = 0; c < 1024; c++)
      if (!exempt[c] && (ack_q[c].size() || ctl_q[c].size())) return 0;
    foreach (retx_open[i]) if (!t_returned[retx_open[i]] || t_consumed[retx_open[i]] < t_length[retx_open[i]]) return 0;
    for (int i = 0; i < 16; i++) begin
      if (slot_ticket[i] >= 0 && exempt[t_conn[slot_ticket[i]]]) owned++;
      else if (slot_ticket[i] < 0 && reserved[i]) owned++;
    end
    if (pool.size() + owned < 16) return 0;
    return 1;
  endfunction

  task automatic wait_drained(int limit);
    int waited = 0;
    while (!drained()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error($sformatf("traffic did not drain in %0d cycles (descriptors %0d, DMA %0d, frames %0d, records %0d, free slots %0d)",
                        limit, desc_q.size(), dma_q.size(), frame_q.size(), rec_q.size(), pool.size()));
        for (int s = 0; s < 1024; s++)
          if (stream_conn[s] >= 0 && stream_next[s] != stream_end[s])
            $display("  stream %0d sent to %0d of %0d", s, stream_next[s], stream_end[s]);
        return;
      end
    end
    wait_cycles(20);
  endtask

  // Final accounting of every slot naming since the last reset, which
  // discards the packets in flight
  task automatic check_tickets();
    for (int t = ticket_base; t < t_kind.size(); t++) begin
      if (t_returned[t] && t_consumed[t] != t_used[t])
        error($sformatf("slot %0d returned with %0d used, %0d sent", t_slot[t], t_used[t], t_consumed[t]));
    end
  endtask

  task automatic reset_block(int cycles);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(cycles);
    rst_n = 1;
    while (sweep_next != -1) @(negedge clk);
    if (sweep_next == -3 || pool.size() != 16) error("reset hand-back incomplete");
  endtask

  // Watchdog
  int watchdog_cycles = 40000;
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    verbose = $test$plusargs("verbose");
    wait (cycle > 0);
    while (cycle < watchdog_cycles) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles in %s", cycle, test_name);
    $finish;
  end

  `include "qtx_tb_tests.sv"

endmodule
