// Test sequences of the top-level testbench, included inside qtx_tb

// Design review rows covered by each run
//   workload      2, 5, 8 (throughput, ACK tails restaged, bytes sent with overhead)
//   reset         9
//   credit        1, 4, 17, 19, parts stalled (slots behind a stream's last credit)
//                 and granted (an update queued between grants of one connection)
//   space         3, stream priorities, the 16-frame limit, no gap behind a stalled packet
//   slots         5, 16
//   ids           12, 13, 15, and index 0 of every kind
//   staging       2, 18
//   backpressure  ready stalls on both output channels, all frame kinds
//   banks         15, every memory bank, credit bit and ready-map group

  int seed = 1;
  // Control entries are one pool for all connections
  int entry_next = 0;
  int retx_next = 0;

  task automatic ack(int conn, int length);
    control(conn, entry_next, 0, length);
    entry_next = (entry_next + 1) % 512;
  endtask

  task automatic ctl(int conn, int length);
    control(conn, entry_next, 1, length);
    entry_next = (entry_next + 1) % 512;
  endtask

  // Sustained traffic on 64 connections with full credit. Each slot holds
  // what fills a 1,200-byte packet after its STREAM header. Every fourth
  // slot has ACK frames just ahead of it, so its frame stops short and the
  // tail comes back. The queue manager model merges that tail into the
  // stream's next slot, which keeps every packet at 1,200 bytes.
  task automatic test_workload();
    int first = 40;
    int count = 160;
    int next = 0;
    int staged = 0;
    int acked = 0;
    longint unsigned offsets[4] = '{0, 9000, 70000, 64'h4000_0000};
    real figure;
    int short_packets = 0;
    int missed_phases = 0;

    global_write(0, 28);
    global_write(1, 0);
    for (int c = 0; c < 64; c++) begin
      conn_init(c, 1200, longint'(c) * 1000, CREDIT_MAX);
      stream_init(c, c, c % 8, CREDIT_MAX, offsets[c % 4] + 37 * c, 4 * c);
      stream_hold[c] = 1;
    end
    wait_quiet();
    filler_dma = 1;

    while (packet_start.size() < first + count + 16) begin
      longint unsigned cursor;
      int fill;
      int header;
      int slot;

      while (pool.size() == 0 || outstanding[next] > 0) @(negedge clk);
      cursor = stream_end[next];
      foreach (tail_q[next][i]) if (tail_q[next][i].offset < cursor) cursor = tail_q[next][i].offset;
      tail_q[next].delete();
      header = 3 + vlen(stream_id[next]) + vlen(cursor);
      fill = 1200 - header;
      slot = pool[0];

      // ACK bytes chosen so the payload starts at each byte of a beat in turn
      if (next % 4 == 3) begin
        int room = (acked - header) % 32;
        if (room <= 0) room += 32;
        while (room > 0) begin
          int length = (room > 12) ? 12 : room;
          control(next, entry_next, 0, length, slot);
          entry_next = (entry_next + 1) % 512;
          room -= length;
        end
        acked++;
      end

      stage_now(next, next, cursor, fill, 0, 0, 0);
      stream_end[next] = cursor + fill;
      staged++;
      if (staged == 16) global_write(1, 1);
      next = (next + 1) % 64;
    end

    for (int c = 0; c < 64; c++) release_stream(c);
    wait_drained(20000);

    // Steady window
    if (packet_start.size() < first + count + 1) begin
      error($sformatf("only %0d packets seen", packet_start.size()));
    end else begin
      figure = real'(packet_start[first + count] - packet_start[first]) / real'(count);
      for (int i = first; i < first + count; i++) if (packet_size[i] != 1200) short_packets++;
      $display("FIGURE cycles_per_packet %0.2f", figure);
      if (figure > 38.0) error($sformatf("%0.2f cycles per packet, over 38", figure));
      if (short_packets > 0) error($sformatf("%0d packets below 1,200 bytes in the window", short_packets));
    end
    foreach (payload_phase[i]) if (!payload_phase[i]) missed_phases++;
    if (missed_phases > 0) error($sformatf("payload never started at %0d of the 32 byte positions of a beat", missed_phases));
  endtask

  // Background traffic for the reset run
  bit traffic_on = 0;
  bit traffic_running = 0;

  // Never waits inside stage, so it stops as soon as traffic_on falls
  task automatic traffic(int conns);
    traffic_running = 1;
    while (traffic_on) begin
      int s = $urandom_range(0, conns - 1);
      if (pool.size() == 0 || desc_q.size() > 4 || tail_q[s].size() > 0 || chunk_q[s].size() > 0) begin
        @(negedge clk);
        continue;
      end
      if ($urandom_range(0, 3) == 0) ack(s, $urandom_range(1, 12));
      stage(s, $urandom_range(200, 2048));
    end
    traffic_running = 0;
  endtask

  // Reset in mid-traffic with transfers at the edges around it
  task automatic test_reset();
    beat_t beat;
    logic [127:0] w0;
    logic [127:0] w1;

    for (int c = 0; c < 8; c++) begin
      conn_init(c, 600 + 100 * c, 0, CREDIT_MAX);
      stream_init(c, c, c % 3, CREDIT_MAX, 0, 4 * c + 1);
    end
    stream_init(21, 9, 0, CREDIT_MAX, 0, 901);
    stream_init(22, 9, 0, CREDIT_MAX, 0, 902);

    // Slot 14 keeps its payload across the reset
    pool.delete(pool.size() - 1);
    pool.delete(pool.size() - 1);
    reserved[14] = 1;
    reserved[15] = 1;
    for (int b = 0; b < 2; b++) begin
      beat = '{default: 0};
      beat.addr = 10'(14 * 64 + b);
      for (int k = 0; k < 32; k++) beat.data[8*k +: 8] = pay(21, b * 32 + k);
      dma_q.push_back(beat);
    end

    traffic_on = 1;
    fork
      traffic(8);
    join_none
    while (packets < 12) @(negedge clk);
    traffic_on = 0;
    while (traffic_running) @(negedge clk);

    // Long packets keep both output channels busy up to the reset. The
    // background traffic is drained first so that every seed starts them
    // from the same idle state, with no tail left to restage.
    wait_drained(20000);
    for (int c = 5; c < 8; c++) stage(c, 2000);
    wait_quiet();
    while (!pkt_tvalid) @(negedge clk);

    // Hold records back so that some are taken at E0-1 and at E0
    manual_ready = 1;
    manual_dma = 1;
    @(negedge clk);
    pkt_tready = 1;
    sent_ready = 0;
    while (!sent_valid) @(negedge clk);
    pkt_tready = 0;
    wait_cycles(8);
    global_write(0, 11);
    global_write(0, 22);
    global_write(0, 33);
    global_write(0, 44);
    @(negedge clk);

    // Edge E0-1 keeps its DMA beat, E0 and later drop theirs
    sent_ready = 1;
    pkt_tready = 1;
    dma_valid = 1;
    dma_addr = 10'(14 * 64 + 2);
    for (int k = 0; k < 32; k++) dma_data[8*k +: 8] = pay(21, 64 + k);
    @(negedge clk);
    rst_n = 0;
    dma_addr = 10'(14 * 64 + 1);
    dma_data = {8{32'hdeadbeef}};
    @(negedge clk);
    dma_addr = 10'(14 * 64);
    wait_cycles(3);

    // DMA from E1 on into slot 15
    rst_n = 1;
    for (int b = 0; b < 3; b++) begin
      dma_addr = 10'(15 * 64 + b);
      for (int k = 0; k < 32; k++) dma_data[8*k +: 8] = pay(22, b * 32 + k);
      @(negedge clk);
    end
    dma_valid = 0;
    manual_dma = 0;
    manual_ready = 0;

    if (desc_at_e0 == 0 || desc_before_e0 == 0)
      error($sformatf("descriptor transfers at E0-1 %0d and E0 %0d, both needed", desc_before_e0, desc_at_e0));
    if (pkt_near_e0 == 0 || sent_near_e0 == 0) error("no packet or record transfer pending at E0");

    // Queued during the sweep, so the first word goes at the first ready edge
    for (int c = 0; c < 4; c++) begin
      conn_init(c, 700, 100, CREDIT_MAX);
      stream_init(c, c, 0, CREDIT_MAX, 0, 4 * c + 1);
    end
    conn_init(9, 1000, 0, CREDIT_MAX);
    stream_init(21, 9, 0, CREDIT_MAX, 0, 901);
    stream_init(22, 9, 1, CREDIT_MAX, 0, 902);
    for (int i = 0; i < 2; i++) begin
      w0 = '0;
      w0[127:124] = 1;
      w0[9:0] = 9;
      w0[19:10] = 10'(21 + i);
      w0[23:20] = 4'(14 + i);
      w0[35:24] = 96;
      w0[36] = 1;
      w1 = '0;
      w1[61:0] = 62'(901 + i);
      desc_q.push_back({1'b0, w0});
      desc_q.push_back({1'b1, w1});
      stream_end[21 + i] = 96;
    end
    while (sweep_next != -1) @(negedge clk);
    reserved[14] = 0;
    reserved[15] = 0;
    if (pool.size() != 14) error($sformatf("%0d slots free after the reset sweep, 14 expected", pool.size()));

    for (int i = 0; i < 12; i++) begin
      stage(i % 4, $urandom_range(100, 1500));
      if (i % 3 == 0) ack(i % 4, 6);
    end
    wait_drained(20000);
  endtask

  // Random traffic against long ready stalls
  task automatic test_backpressure();
    int conns = 8;
    global_write(0, 28);
    for (int c = 0; c < conns; c++) begin
      conn_init(c, $urandom_range(64, 2047), $urandom_range(0, 1000), CREDIT_MAX);
      stream_init(2 * c, c, $urandom_range(0, 7), CREDIT_MAX, 0, 8 * c);
      stream_init(2 * c + 1, c, $urandom_range(0, 7), CREDIT_MAX, $urandom_range(0, 5000), 8 * c + 4);
    end
    tready_pct = 80;
    sent_pct = 80;
    stall_len = 300;
    stall_gap = 300;
    for (int i = 0; i < 36; i++) begin
      int s = $urandom_range(0, 2 * conns - 1);
      case ($urandom_range(0, 5))
        0: ack(stream_conn[s], $urandom_range(1, 12));
        1: ctl(stream_conn[s], $urandom_range(1, 12));
        2: begin
          stage_retx(s, retx_next, $urandom_range(0, 100000), $urandom_range(1, 2048), $urandom_range(0, 1));
          retx_next = (retx_next + 1) % 1024;
        end
        default: stage(s, $urandom_range(1, 2048));
      endcase
    end
    wait_drained(30000);
  endtask

  // Credit exhaustion, refill races, retransmission without credit
  task automatic test_credit();
    for (int d = 0; d < 6; d++) begin
      conn_init(10 + d, 500, 0, 300);
      stream_init(10 + d, 10 + d, 0, CREDIT_MAX, 0, 40 + 4 * d);
      conn_init(20 + d, 500, 0, CREDIT_MAX);
      stream_init(20 + d, 20 + d, 0, 300, 0, 80 + 4 * d);
    end

    // Refill close to the last decision, at several phases
    for (int d = 0; d < 6; d++) begin
      stage(10 + d, 1000);
      stage(20 + d, 1000);
      wait_quiet();
      wait_cycles(2 * d);
      conn_credit(10 + d, 700);
      stream_credit(20 + d, 20 + d, 700);
    end
    wait_drained(20000);

    // Retransmission with no connection credit
    conn_init(30, 1200, 0, 0);
    stream_init(30, 30, 0, CREDIT_MAX, 0, 120);
    stream_hold[30] = 1;
    stage_retx(30, 5, 0, 500, 0);
    stage(30, 800);
    wait_quiet();
    wait_cycles(400);
    if (stream_next[30] != 0) error("new data sent with zero connection credit");
    if (t_consumed[retx_open[retx_open.size() - 1]] != 500) error("retransmission not sent with zero connection credit");
    conn_credit(30, 300);
    wait_quiet();
    release_stream(30);
    stream_hold[30] = 1;
    wait_cycles(600);
    if (stream_next[30] != 300)
      error($sformatf("%0d bytes sent on 300 bytes of credit after a retransmission", stream_next[30]));
    conn_credit(30, 500);
    wait_quiet();
    release_stream(30);

    // A stream without credit must not hold up the next one
    conn_init(40, 800, 0, CREDIT_MAX);
    stream_init(40, 40, 0, 0, 0, 160);
    stream_init(41, 40, 0, CREDIT_MAX, 0, 164);
    stream_hold[40] = 1;
    stage(40, 600);
    stage(41, 600);
    wait_quiet();
    wait_cycles(500);
    if (stream_next[41] != 600) error("stream blocked behind a stream without credit");
    if (stream_next[40] != 0) error("stream without credit sent data");
    stream_credit(40, 40, 600);
    wait_quiet();
    release_stream(40);
    wait_drained(20000);

    // Nor a stream at priority 0 without credit hold up one at priority 1
    conn_init(42, 800, 0, CREDIT_MAX);
    stream_init(42, 42, 0, 0, 0, 168);
    stream_init(43, 42, 1, CREDIT_MAX, 0, 172);
    stream_hold[42] = 1;
    stage(42, 600);
    stage(43, 600);
    wait_quiet();
    wait_cycles(500);
    if (stream_next[43] != 600) error("priority 1 stream blocked behind a priority 0 stream without credit");
    stream_credit(42, 42, 600);
    wait_quiet();
    release_stream(42);
    wait_drained(20000);

    // New data named while the connection's last decision is in flight
    for (int d = 0; d < 12; d++) begin
      conn_init(44, 1200, 0, CREDIT_MAX);
      stream_init(44, 44, 0, CREDIT_MAX, 0, 176);
      stage(44, 200);
      wait_cycles(d);
      stage(44, 100);
      wait_drained(2000);
    end

    test_blocked_slots();
    test_stalled();
    test_granted();
  endtask

  // Sixteen connections blocked by credit, each holding one slot. Every slot
  // must come back unsent, and other connections must go on sending.
  task automatic test_blocked_slots();
    int waited = 0;
    bit all_back;
    for (int c = 0; c < 16; c++) begin
      conn_init(70 + c, 1200, 0, (c % 2 == 1) ? 0 : CREDIT_MAX);
      stream_init(70 + c, 70 + c, c % 8, (c % 2 == 0) ? 0 : CREDIT_MAX, 0, 280 + 4 * c);
      stream_hold[70 + c] = 1;
      exempt[70 + c] = 1;
    end
    for (int c = 0; c < 16; c++) stage(70 + c, 500 + c);
    wait_quiet();
    do begin
      @(negedge clk);
      waited++;
      all_back = 1;
      for (int c = 0; c < 16; c++)
        foreach (stream_tix[70 + c][i]) if (!t_returned[stream_tix[70 + c][i]]) all_back = 0;
    end while (!all_back && waited < 3000);
    for (int c = 0; c < 16; c++)
      foreach (stream_tix[70 + c][i]) begin
        int t = stream_tix[70 + c][i];
        if (!t_returned[t]) error($sformatf("slot %0d of blocked connection %0d kept", t_slot[t], 70 + c));
        else if (t_used[t] != 0) error($sformatf("slot of blocked connection %0d returned with %0d used", 70 + c, t_used[t]));
      end

    for (int c = 0; c < 4; c++) begin
      conn_init(90 + c, 900, 0, CREDIT_MAX);
      stream_init(90 + c, 90 + c, 0, CREDIT_MAX, 0, 360 + 4 * c);
      stage(90 + c, 1500);
    end
    wait_drained(5000);

    for (int c = 0; c < 16; c++) begin
      if (c % 2 == 1) conn_credit(70 + c, 2000);
      else stream_credit(70 + c, 70 + c, 2000);
      exempt[70 + c] = 0;
    end
    wait_quiet();
    for (int c = 0; c < 16; c++) release_stream(70 + c);
    wait_drained(20000);
  endtask

  // Packet space below the next frame, all loaded before the scheduler runs
  task automatic test_space();
    strict = 1;
    global_write(1, 0);

    // ACK or control frame that misses by its size, 0, 1 or size-1 bytes left
    for (int k = 0; k < 2; k++) begin
      int c = 100 + 3 * k;
      conn_init(c, 64, 0, CREDIT_MAX);
      conn_init(c + 1, 64, 0, CREDIT_MAX);
      conn_init(c + 2, 64, 0, CREDIT_MAX);
      repeat (5) ack(c, 12);
      ack(c, 4);
      repeat (5) ack(c + 1, 12);
      ack(c + 1, 3);
      repeat (4) ack(c + 2, 12);
      ack(c + 2, 9);
      if (k == 0) begin
        ack(c, 8);
        ack(c + 1, 2);
        ack(c + 2, 8);
      end else begin
        ctl(c, 8);
        ctl(c + 1, 2);
        ctl(c + 2, 8);
      end
      exp_len[c] = '{64, 8};
      exp_len[c + 1] = '{63, 2};
      exp_len[c + 2] = '{57, 8};
    end

    // STREAM frame with 0, 1, 3 and 4 bytes left
    for (int k = 0; k < 4; k++) begin
      int c = 106 + k;
      int left = (k == 0) ? 0 : (k == 1) ? 1 : k + 1;
      conn_init(c, 64, 0, CREDIT_MAX);
      stream_init(c, c, 0, CREDIT_MAX, 0, 4 * k + 2);
      repeat (5) ack(c, 12);
      if (4 - left > 0) ack(c, 4 - left);
      stage(c, 100, 1);
      exp_len[c] = '{64 - left};
    end

    // Second STREAM frame with a long header and one byte short of it
    conn_init(110, 64, 0, CREDIT_MAX);
    stream_init(110, 110, 0, CREDIT_MAX, 0, 30);
    stream_init(111, 110, 0, CREDIT_MAX, 20000, 300);
    stage(110, 52);
    stage(111, 40);
    exp_len[110] = '{56};

    // STREAM frame alone in its packet at the length field's step. With a
    // one-byte length the header is 1 + id + offset + 1 bytes. A room of
    // header + 63 carries 63 bytes and fills the packet. A room of
    // header + 64 also carries 63, since 64 bytes would need a two-byte
    // length field, and leaves one byte. Two header sizes: a one-byte ID
    // and offset, and a two-byte ID with a four-byte offset.
    for (int k = 0; k < 4; k++) begin
      int c = 112 + k;
      longint unsigned id = (k < 2) ? 50 + 4 * k : 2050 + 4 * k;
      longint unsigned offset = (k < 2) ? 0 : 20000;
      int header = 1 + vlen(id) + vlen(offset) + 1;
      int room = header + 63 + k % 2;
      conn_init(c, room, 0, CREDIT_MAX);
      stream_init(c, c, 0, CREDIT_MAX, offset, id);
      stage(c, 100);
      exp_len[c] = '{room - k % 2};
    end

    wait_quiet();
    global_write(1, 1);
    wait_drained(20000);
  endtask

  // Tails, restaging and chained slots
  task automatic test_slots();
    int first;
    int second;
    global_write(0, 40);

    // A slot sent short with a second slot of the stream chained behind it.
    // The second slot no longer starts at the send offset, so it must come
    // back unsent and nothing may be sent from it.
    global_write(1, 0);
    conn_init(66, 600, 0, CREDIT_MAX);
    stream_init(66, 66, 0, CREDIT_MAX, 0, 264);
    stream_hold[66] = 1;
    stage(66, 1000);
    stage(66, 500);
    wait_quiet();
    global_write(1, 1);
    wait_quiet();
    first = stream_tix[66][0];
    second = stream_tix[66][1];
    for (int i = 0; i < 2000 && !(t_returned[first] && t_returned[second]); i++) @(negedge clk);
    if (!t_returned[first] || t_used[first] == 0 || t_used[first] >= 1000)
      error($sformatf("first chained slot returned %0d with %0d used, a short send expected", t_returned[first], t_used[first]));
    if (!t_returned[second] || t_used[second] != 0 || t_consumed[second] != 0)
      error($sformatf("slot behind a short one returned %0d with %0d used, %0d sent, unsent expected",
                      t_returned[second], t_used[second], t_consumed[second]));
    release_stream(66);
    wait_drained(5000);

    // All 16 slots chained on one stream while building is held, so the
    // last slot is 30,720 bytes ahead of the send offset, the most that the
    // slot offset rule allows. The offsets cross 65,536, so the 16-bit
    // compare wraps for some of the 15 slots that must come back unsent
    // behind the first short frame. Remainders are restaged in chunks that
    // fill one 1,200-byte packet each.
    global_write(1, 0);
    conn_init(68, 1200, 0, CREDIT_MAX);
    stream_init(68, 68, 0, CREDIT_MAX, 65536 - 10000, 272);
    chunk_max[68] = 1191;
    for (int i = 0; i < 16; i++) stage(68, 2048);
    wait_quiet();
    global_write(1, 1);
    wait_quiet();
    for (int i = 0; i < 3000 && !t_returned[stream_tix[68][15]]; i++) @(negedge clk);
    for (int i = 1; i < 16; i++) begin
      int t = stream_tix[68][i];
      if (!t_returned[t] || t_used[t] != 0)
        error($sformatf("slot %0d of the full chain returned %0d with %0d used, unsent expected",
                        i, t_returned[t], t_used[t]));
    end
    wait_drained(20000);

    conn_init(60, 1200, 0, CREDIT_MAX);
    conn_init(61, 500, 0, CREDIT_MAX);
    conn_init(62, 300, 0, CREDIT_MAX);
    stream_init(60, 60, 0, CREDIT_MAX, 0, 0);
    stream_init(61, 60, 1, CREDIT_MAX, 0, 4);
    stream_init(62, 61, 0, CREDIT_MAX, 0, 8);
    stream_init(63, 62, 0, CREDIT_MAX, 0, 12);
    stage(60, 2000);
    stage(60, 2048);
    stage(61, 1);
    ack(60, 10);
    stage(62, 1500);
    stage(62, 1500);
    ack(61, 7);
    ctl(61, 3);
    stage(63, 700, 1);
    for (int i = 0; i < 10; i++) begin
      ack(60 + i % 3, $urandom_range(1, 12));
      stage(60 + i % 4, $urandom_range(1, 2048));
    end
    stage_retx(60, 9, 0, 1300);
    wait_drained(30000);
  endtask

  // Varint sizes, both control banks and the last packet number
  task automatic test_ids();
    longint unsigned ids[6] = '{5, 300, 1204, 20000, 64'h8000_0007, 64'h3FFF_FFFF_FFFF_FFFF};
    longint unsigned offsets[6] = '{0, 100, 70000, 64'h2_0000_0000, 16383, 64'h3FFF_FFFF};
    logic [127:0] w;

    strict = 1;
    global_write(1, 0);
    conn_init(200, 1500, 0, CREDIT_MAX);
    for (int i = 0; i < 6; i++) begin
      stream_init(200 + i, 200, i % 2, CREDIT_MAX, offsets[i], ids[i]);
      stage(200 + i, 100 + 37 * i, i % 2);
    end
    control(200, 5, 1, 6);
    control(200, 300, 1, 11);
    control(200, 7, 0, 9);
    control(200, 400, 0, 12);
    control(200, 511, 1, 1);

    // Index 0 and the top index of every kind
    conn_init(0, 300, 0, CREDIT_MAX);
    stream_init(0, 0, 0, CREDIT_MAX, 0, 1);
    conn_init(1023, 300, 0, CREDIT_MAX);
    stream_init(1023, 1023, 7, CREDIT_MAX, 0, 2);
    stage(0, 150, 1);
    stage(1023, 150);
    control(0, 0, 0, 4);
    control(1023, 1, 1, 3);
    stage_retx(1023, 0, 5000, 100);
    stage_retx(1023, 1023, 5100, 60, 1);

    // Packet numbers run out after three packets
    conn_init(201, 200, PN_LAST - 3, CREDIT_MAX);
    stream_init(210, 201, 0, CREDIT_MAX, 0, 9);
    exempt[201] = 1;
    stage(210, 1000);

    // Malformed messages are dropped whole
    conn_init(202, 300, 0, 0);
    stream_init(220, 202, 0, CREDIT_MAX, 0, 13);
    stream_hold[220] = 1;
    exempt[202] = 1;
    stage(220, 200);
    w = '0;
    w[127:124] = 5;
    w[9:0] = 202;
    w[57:10] = 1000;
    desc_q.push_back({1'b0, w});
    desc_q.push_back({1'b1, 128'h0});
    w[127:124] = 4'hf;
    desc_q.push_back({1'b0, w});
    desc_q.push_back({1'b0, w});
    desc_q.push_back({1'b1, w});
    control(202, 2, 0, 5);

    wait_quiet();
    global_write(1, 1);
    wait_drained(20000);
    for (int i = 0; i < 3000 && conn_exhausted[201] == 0; i++) @(negedge clk);
    wait_cycles(100);
    if (conn_exhausted[201] != 1 || conn_pn[201] != PN_LAST)
      error($sformatf("PN_EXHAUSTED records %0d, next packet number %0h", conn_exhausted[201], conn_pn[201]));
    if (stream_next[220] != 0) error("malformed credit message took effect");
  endtask

  // DMA on every cycle with short payloads, all from bank 0
  task automatic test_staging();
    int length;

    // Fifteen short payloads into slots 1 to 15, one a cycle and all in bank 0,
    // while the packer streams a long packet from slot 0
    conn_init(20, 2047, 0, CREDIT_MAX);
    stream_init(20, 20, 0, CREDIT_MAX, 0, 83);
    for (int c = 21; c < 36; c++) begin
      conn_init(c, 200, 0, CREDIT_MAX);
      stream_init(c, c, 0, CREDIT_MAX, 0, 4 * c + 3);
    end
    wait_quiet();
    if (pool[0] != 0) error("bench: slot 0 is not the first free slot");
    stage(20, 2000);
    while (!(pkt_tvalid && pkt_tuser[9:0] == 20)) @(negedge clk);
    for (int c = 21; c < 36; c++) begin
      length = $urandom_range(1, 32);
      stage_now(c, c, stream_end[c], length, 0, 0, 0);
      stream_end[c] += length;
    end
    while (dma_q.size() > 0) @(negedge clk);
    if (!(pkt_open && pkt_conn == 20)) error("bench: the long packet ended before the DMA burst did");
    wait_drained(5000);

    // Short payloads with DMA on every cycle
    filler_dma = 1;
    for (int c = 0; c < 16; c++) begin
      conn_init(c, $urandom_range(64, 400), 0, CREDIT_MAX);
      stream_init(c, c, 0, CREDIT_MAX, $urandom_range(0, 200), 4 * c + 3);
    end
    for (int i = 0; i < 120; i++) stage(i % 16, $urandom_range(1, 40));
    wait_drained(20000);
    filler_dma = 0;
  endtask

  // Stream priorities, then the frame limit, each loaded before the scheduler runs
  task automatic test_order();
    int levels[10] = '{7, 6, 5, 4, 3, 2, 1, 0, 3, 5};
    int expected[10] = '{307, 306, 305, 304, 308, 303, 302, 309, 301, 300};
    int length;

    // Packets below close on the frame limit with room left, so the room check is off
    strict = 0;

    // Streams named in reverse priority, two of them behind a stream of their own level
    global_write(1, 0);
    conn_init(300, 1500, 0, CREDIT_MAX);
    for (int i = 0; i < 10; i++) begin
      stream_init(300 + i, 300, levels[i], CREDIT_MAX, 1000 * i, 3000 + i);
      stage(300 + i, 40 + i);
    end
    exp_frames[300] = '{10};
    wait_quiet();
    wait_cycles(50);
    global_write(1, 1);
    wait_drained(5000);
    if (stream_order[300].size() != 10) begin
      error($sformatf("%0d of 10 stream frames seen on connection 300", stream_order[300].size()));
    end else begin
      foreach (expected[i])
        if (stream_order[300][i] != expected[i])
          error($sformatf("frame %0d of connection 300 from stream %0d, expected stream %0d by priority",
                          i, stream_order[300][i], expected[i]));
    end

    // Twenty ACK and six control frames, then ten ACK frames ahead of eight streams
    global_write(1, 0);
    conn_init(310, 2047, 0, CREDIT_MAX);
    for (int i = 0; i < 20; i++) ack(310, 2 + i % 11);
    for (int i = 0; i < 6; i++) ctl(310, 1 + i);
    exp_frames[310] = '{16, 10};
    length = 0;
    for (int i = 0; i < 16; i++) length += 2 + i % 11;
    exp_len[310] = '{length};
    conn_init(311, 2047, 0, CREDIT_MAX);
    for (int i = 0; i < 10; i++) ack(311, 12);
    for (int i = 0; i < 8; i++) begin
      stream_init(320 + i, 311, 0, CREDIT_MAX, 0, 3100 + i);
      stage(320 + i, 30);
    end
    exp_frames[311] = '{16, 2};
    wait_quiet();
    wait_cycles(50);
    global_write(1, 1);
    wait_drained(5000);

    // A slot handed back unsent takes the place of the sixteenth frame
    global_write(1, 0);
    conn_init(312, 2047, 0, CREDIT_MAX);
    for (int i = 0; i < 15; i++) ack(312, 4);
    stream_init(330, 312, 0, 0, 0, 3200);
    stream_init(331, 312, 1, CREDIT_MAX, 0, 3204);
    stream_hold[330] = 1;
    stage(330, 100);
    stage(331, 100);
    exp_frames[312] = '{15, 1, 1};
    wait_quiet();
    wait_cycles(50);
    global_write(1, 1);
    while (!t_returned[stream_tix[330][0]]) @(negedge clk);
    stream_credit(330, 312, 100);
    wait_quiet();
    release_stream(330);
    wait_drained(5000);
  endtask

  // A long packet and one with 15 one-byte ACK frames ahead of its STREAM
  // frame are both loaded into the packer with pkt_tready low. The second
  // must follow the first tlast without a gap, which fails if the ACK frames
  // take fetch queue entries and so hold back its payload reads.
  task automatic test_ahead();
    int first = packet_start.size();
    int records;

    global_write(1, 0);
    conn_init(400, 1200, 0, CREDIT_MAX);
    stream_init(400, 400, 0, CREDIT_MAX, 0, 1600);
    conn_init(401, 1200, 0, CREDIT_MAX);
    stream_init(401, 401, 0, CREDIT_MAX, 0, 1604);
    stage(400, 1100);
    for (int i = 0; i < 15; i++) ack(401, 1);
    stage(401, 600);
    exp_len[400] = '{4 + vlen(1600) + 1100};
    exp_len[401] = '{15 + 4 + vlen(1604) + 600};
    exp_frames[401] = '{16};
    wait_quiet();

    // Both packets into the packer while the output is stalled
    manual_ready = 1;
    @(negedge clk);
    pkt_tready = 0;
    sent_ready = 1;
    records = rec_q.size();
    global_write(1, 1);
    for (int i = 0; i < 1000 && rec_q.size() < records + 19; i++) @(negedge clk);
    if (rec_q.size() != records + 19)
      error($sformatf("%0d of 19 records sent with pkt_tready low", rec_q.size() - records));
    wait_cycles(30);
    pkt_tready = 1;
    wait_drained(5000);
    manual_ready = 0;

    if (packet_start.size() != first + 2 || packet_conns[first] != 400) begin
      error($sformatf("%0d packets after the stall, expected connection 400 and then 401", packet_start.size() - first));
    end else if (packet_start[first + 1] != packet_end[first] + 1) begin
      error($sformatf("second packet starts %0d cycles after the tlast of the first",
                      packet_start[first + 1] - packet_end[first]));
    end
  endtask

  // Connections and streams in every memory bank and every ready-map group
  task automatic test_banks();
    longint unsigned ids[10] = '{63, 64, 16383, 16384, 64'h3FFF_FFFF, 64'h4000_0000, 64'h40FF_FFFF,
                                 64'h4100_0000, 64'h3FFF_FFFF_FFFF_FFFE, 64'h3FFF_FFFF_FFFF_FFFF};
    int first;
    int order[$];

    // Connection 234 goes alone first, so the round-robin pointer starts
    // inside group 7, between its two connections below
    conn_init(234, 100, 0, CREDIT_MAX);
    ack(234, 3);
    wait_drained(2000);

    // One ACK frame on two connections of every group, all ready before the
    // scheduler starts, so they must leave in connection order from 235 on
    global_write(1, 0);
    for (int g = 0; g < 32; g++) begin
      int low[2] = '{5, (7 * g + 3) % 32};
      for (int j = 0; j < 2; j++) begin
        int c = 32 * g + low[j];
        if (j == 1 && low[1] == 5) continue;
        conn_init(c, 100, 1000 + c, CREDIT_MAX);
        ack(c, 1 + c % 12);
        order.push_back(c);
      end
    end
    order.sort();
    while (order[0] < 235) order.push_back(order.pop_front());
    wait_quiet();
    wait_cycles(100);
    first = packet_conns.size();
    global_write(1, 1);
    wait_drained(10000);
    if (packet_conns.size() - first != order.size()) begin
      error($sformatf("%0d packets for %0d connections with one frame each", packet_conns.size() - first, order.size()));
    end else begin
      foreach (order[i]) begin
        if (packet_conns[first + i] != order[i]) begin
          error($sformatf("packet %0d of the round from connection %0d, expected %0d", i, packet_conns[first + i], order[i]));
          break;
        end
      end
    end

    // A stream limited to 10 bytes, and a connection, in every bank, each
    // with a second slot that must come back unsent. A credit bit stuck at
    // one, or a wrong remainder after the first frame, lets more through.
    for (int b = 0; b < 4; b++) begin
      conn_init(256 * b + 160, 1200, 0, CREDIT_MAX);
      stream_init(256 * b + 100, 256 * b + 160, 0, 10, 0, 200000 + b);
      conn_init(256 * b + 161, 1200, 0, 10);
      stream_init(256 * b + 101, 256 * b + 161, 0, CREDIT_MAX, 0, 200010 + b);
      for (int j = 0; j < 2; j++) begin
        stream_hold[256 * b + 100 + j] = 1;
        exempt[256 * b + 160 + j] = 1;
        stage(256 * b + 100 + j, 10);
        stage(256 * b + 100 + j, 40);
      end
    end

    // Each stream holds one power of two as its stream credit and another as
    // its connection credit, so any credit bit stuck at zero leaves data
    // unsent. Offsets alternate between two complementary patterns.
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 48; k++) begin
        int s = 256 * b + 16 + k;
        int c = 256 * b + 64 + k;
        int kc = (k + 24) % 48;
        int length = 64;
        longint unsigned offset = (k % 2) ? 64'hAAAA_AAAA_AAAA : 64'h5555_5555_5555;
        longint unsigned id = (b == 1 && k < 10) ? ids[k] : 64'(100000 + s);
        if (k < 6) length = 1 << k;
        if (kc < 6) length = 1 << kc;
        conn_init(c, 1200, 0, 64'd1 << kc);
        stream_init(s, c, k % 8, 64'd1 << k, offset, id);
        stage(s, length, k % 3 == 0);
      end
    end
    wait_drained(15000);

    for (int b = 0; b < 4; b++) begin
      if (stream_next[256 * b + 100] != 10 || stream_next[256 * b + 101] != 10)
        error($sformatf("bank %0d sent %0d and %0d bytes on 10 bytes of credit", b,
                        stream_next[256 * b + 100], stream_next[256 * b + 101]));
      stream_credit(256 * b + 100, 256 * b + 160, 20);
      conn_credit(256 * b + 161, 20);
    end
    wait_quiet();
    for (int b = 0; b < 4; b++) begin
      release_stream(256 * b + 100);
      release_stream(256 * b + 101);
    end

    // Half the rest is credited first, so the remainder left after each
    // frame is checked as well
    wait_cycles(1500);
    for (int b = 0; b < 4; b++) begin
      if (stream_next[256 * b + 100] != 30 || stream_next[256 * b + 101] != 30)
        error($sformatf("bank %0d sent %0d and %0d bytes on 30 bytes of credit", b,
                        stream_next[256 * b + 100], stream_next[256 * b + 101]));
      stream_credit(256 * b + 100, 256 * b + 160, 20);
      conn_credit(256 * b + 161, 20);
      exempt[256 * b + 160] = 0;
      exempt[256 * b + 161] = 0;
    end
    wait_drained(5000);
  endtask

  // Streams whose credit runs out with slots still chained, all loaded
  // before the scheduler runs. Every slot behind the frame that takes the
  // last credit must come back unsent, and so must a slot named while the
  // credit is zero. Nothing else would send these connections again.
  task automatic test_stalled();
    int waited = 0;
    int named;
    bit all_back;

    global_write(1, 0);

    // Two slots and credit for the first
    conn_init(51, 2047, 0, CREDIT_MAX);
    stream_init(141, 51, 0, 50, 0, 404);
    stage(141, 50);
    stage(141, 20);
    exp_len[51] = '{55, 4};

    // Two slots behind the one that takes the credit
    conn_init(52, 2047, 0, CREDIT_MAX);
    stream_init(142, 52, 0, 50, 0, 408);
    stage(142, 50);
    stage(142, 20);
    stage(142, 30);

    // The same behind 14 ACK frames, so the second slot's return is the
    // sixteenth command. The third slot and a stream of priority 1 wait for
    // the next grant.
    conn_init(53, 2047, 0, CREDIT_MAX);
    stream_init(143, 53, 0, 50, 0, 412);
    stream_init(145, 53, 1, CREDIT_MAX, 0, 420);
    repeat (14) ack(53, 4);
    stage(143, 50);
    stage(143, 20);
    stage(143, 30);
    stage(145, 10);
    exp_len[53] = '{111, 15};
    exp_frames[53] = '{15, 1};

    // The first slot sent short by the credit
    conn_init(54, 2047, 0, CREDIT_MAX);
    stream_init(144, 54, 0, 50, 0, 416);
    stage(144, 80);
    stage(144, 20);

    for (int c = 51; c < 55; c++) begin
      stream_hold[90 + c] = 1;
      exempt[c] = 1;
    end
    wait_quiet();
    global_write(1, 1);
    wait_quiet();

    do begin
      @(negedge clk);
      waited++;
      all_back = 1;
      for (int s = 141; s < 145; s++)
        foreach (stream_tix[s][i]) if (!t_returned[stream_tix[s][i]]) all_back = 0;
    end while (!all_back && waited < 2000);
    for (int s = 141; s < 145; s++) begin
      foreach (stream_tix[s][i]) begin
        int t = stream_tix[s][i];
        int used = (i == 0) ? 50 : 0;
        if (!t_returned[t])
          error($sformatf("slot %0d of stream %0d kept after its credit ran out", i, s));
        else if (t_used[t] != used)
          error($sformatf("slot %0d of stream %0d returned with %0d used, %0d expected", i, s, t_used[t], used));
      end
    end

    // The next slot of stream 141, named at zero credit and followed by an
    // ACK frame. It is the second slot's bytes again once that slot is back,
    // and new data behind it otherwise.
    if (tail_q[141].size() > 0) begin
      release_stream(141);
      stream_hold[141] = 1;
      while (chunk_q[141].size() > 0) @(negedge clk);
    end else begin
      stage(141, 20);
    end
    wait_quiet();
    ack(51, 4);
    wait_quiet();
    named = stream_tix[141][stream_tix[141].size() - 1];
    for (int i = 0; i < 1000 && !(t_returned[named] && ack_q[51].size() == 0); i++) @(negedge clk);
    if (ack_q[51].size() != 0) error("ACK frame of connection 51 not sent");
    if (!t_returned[named]) error("slot named at zero stream credit kept");
    else if (t_used[named] != 0) error($sformatf("slot named at zero stream credit returned with %0d used", t_used[named]));

    for (int s = 141; s < 145; s++) stream_credit(s, s - 90, 200);
    wait_quiet();
    for (int s = 141; s < 145; s++) begin
      release_stream(s);
      exempt[s - 90] = 0;
    end
    wait_drained(5000);
  endtask

  // Grants of one connection against a queued update. Connection 31 holds
  // ten packets of short frames, which the builder takes at once, so every
  // grant after the first is waiting when the close before it reaches C3. A
  // control frame named for connection 200 in the meantime waits at most for
  // the rest of the open packet, so at most three packets of connection 31
  // may leave ahead of it.
  task automatic test_granted();
    int first;
    int taken;
    int ahead = 0;

    global_write(1, 0);
    conn_init(31, 1200, 0, CREDIT_MAX);
    conn_init(200, 1200, 0, CREDIT_MAX);
    for (int i = 0; i < 160; i++) begin
      if (i % 3 == 0) ctl(31, 1 + i % 12);
      else ack(31, 1 + i % 12);
    end
    wait_quiet();
    wait_cycles(50);
    first = packet_conns.size();
    global_write(1, 1);
    while (packet_conns.size() == first) @(negedge clk);

    ctl(200, 5);
    wait_quiet();
    taken = packet_conns.size();
    if (ack_q[31].size() + ctl_q[31].size() < 80) error("bench: connection 31 ran short before the control frame was taken");
    for (int i = 0; i < 2000 && ctl_q[200].size() > 0; i++) @(negedge clk);
    if (ctl_q[200].size() > 0) error("control frame of connection 200 not sent");
    for (int i = taken; i < packet_conns.size() && packet_conns[i] != 200; i++) ahead++;
    if (ahead > 3) error($sformatf("%0d packets of connection 31 left ahead of a queued control frame for connection 200", ahead));
    wait_drained(5000);
  endtask

  // Run selection
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_clear();
    for (int i = 0; i < 1024; i++) begin
      exempt[i] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    reset_block(4);

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "backpressure": test_backpressure();
      "credit": test_credit();
      "space": begin
        test_space();
        test_order();
        test_ahead();
      end
      "banks": test_banks();
      "slots": test_slots();
      "ids": test_ids();
      "staging": test_staging();
      "stalled": test_stalled();
      "granted": test_granted();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    check_tickets();
    finish_run();
  end
