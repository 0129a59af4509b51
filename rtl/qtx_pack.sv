// Byte packer: merges frame headers and staged payload into 256-bit packet beats.
// A fetch pointer walks the command queue ahead of the merge and reads two staging
// beats at a time into a prefetch queue. The merge places the bytes of the head command
// behind the bytes already held for the current beat, through two byte rotators split
// over two stages. A packet is started only once its close command has arrived,
// because its length goes out on the first beat.
module qtx_pack #(
  parameter int COMMAND_DEPTH = 8,
  parameter int QUEUE_DEPTH = 8
) (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic command_valid,
  output logic command_ready,
  input qtx_pkg::pack_command_t command,
  output logic read_valid,
  input logic read_ready,
  output logic [9:0] read_address,
  input logic read_data_valid,
  input logic [511:0] read_data,
  output logic out_valid,
  input logic out_ready,
  output logic [255:0] out_data,
  output logic [31:0] out_keep,
  output logic out_last,
  output logic [63:0] out_user,
  output logic slot_return_valid,
  output logic [3:0] slot_return_id,
  output logic [11:0] slot_return_used
);

  import qtx_pkg::*;

  localparam int COMMAND_BITS = $clog2(COMMAND_DEPTH);
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int OUT_WIDTH = 256 + 32 + 1 + 64;
  localparam int OUT_DEPTH = 4;

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Command queue
  pack_command_t commands [COMMAND_DEPTH];
  logic [COMMAND_BITS-1:0] command_write;
  logic [COMMAND_BITS-1:0] command_head;
  logic [COMMAND_BITS:0] command_count;
  logic [COMMAND_BITS:0] fetched;
  logic command_push;
  logic [1:0] command_pops;
  logic fetch_complete;

  assign command_ready = reset_n_q && command_count != (COMMAND_BITS + 1)'(COMMAND_DEPTH);
  assign command_push = command_valid && command_ready;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      command_write <= '0;
      command_head <= '0;
      command_count <= '0;
      fetched <= '0;
    end else begin
      if (command_push) begin
        command_write <= command_write + 1'b1;
      end
      command_head <= command_head + COMMAND_BITS'(command_pops);
      command_count <= command_count + (COMMAND_BITS + 1)'(command_push) - (COMMAND_BITS + 1)'(command_pops);
      fetched <= fetched + (COMMAND_BITS + 1)'(fetch_complete) - (COMMAND_BITS + 1)'(command_pops);
    end
  end

  for (genvar i = 0; i < COMMAND_DEPTH; i++) begin : command_entry
    logic entry_clock;
    pack_command_t entry;

    qtx_clock_gate gate (
      .clk(clk),
      .enable(command_push && command_write == COMMAND_BITS'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= command;
    end

    assign commands[i] = entry;
  end

  // Packet lengths, one per close in the command queue
  logic close_pop;
  logic close_available;
  logic [SIZE_BITS-1:0] close_length;

  qtx_fifo #(
    .WIDTH(SIZE_BITS),
    .DEPTH(COMMAND_DEPTH)
  ) close_queue (
    .clk(clk),
    .rst_n(reset_n_q),
    .in_valid(command_push && command.close),
    .in_ready(),
    .in_data(command.packet_length),
    .out_valid(close_available),
    .out_ready(close_pop),
    .out_data(close_length),
    .count()
  );

  // Fetch command
  pack_command_t fetch_command;
  logic fetch_present;
  logic fetch_busy;
  logic [9:0] fetch_beat;
  logic [9:0] first_beat;
  logic [9:0] last_beat;
  logic [9:0] current_beat;
  logic [SIZE_BITS-1:0] end_byte;
  logic zero_payload;

  assign fetch_command = commands[command_head + fetched[COMMAND_BITS-1:0]];
  assign fetch_present = fetched < command_count;
  assign end_byte = fetch_command.slot_byte + fetch_command.payload_length - 1'b1;
  assign first_beat = {fetch_command.slot, fetch_command.slot_byte[10:5]};
  assign last_beat = {fetch_command.slot, end_byte[10:5]};
  assign current_beat = fetch_busy ? fetch_beat : first_beat;
  assign zero_payload = fetch_command.payload_length == '0;

  // Read request and beat accounting
  logic request_free;
  logic request_accept;
  logic [1:0] request_beats;
  logic request_return;
  logic [3:0] request_slot;
  logic [11:0] request_used;
  logic [1:0] inflight_beats;
  logic [QUEUE_BITS:0] queue_count;
  logic [QUEUE_BITS+1:0] reserved_beats;
  logic [1:0] wanted_beats;
  logic load_request;
  logic pass_zero;

  assign request_accept = read_valid && read_ready;
  assign request_free = !read_valid || request_accept;
  assign reserved_beats = (QUEUE_BITS + 2)'(queue_count)
      + (QUEUE_BITS + 2)'(inflight_beats)
      + (read_valid ? (QUEUE_BITS + 2)'(request_beats) : '0);
  assign wanted_beats = current_beat == last_beat ? 2'd1 : 2'd2;

  assign load_request = fetch_present
      && !zero_payload
      && request_free
      && reserved_beats + (QUEUE_BITS + 2)'(wanted_beats) <= (QUEUE_BITS + 2)'(QUEUE_DEPTH);
  assign pass_zero = fetch_present && zero_payload && !read_valid;
  assign fetch_complete = pass_zero || (load_request && (current_beat == last_beat || current_beat + 1'b1 == last_beat));

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_valid <= 1'b0;
      fetch_busy <= 1'b0;
      inflight_beats <= '0;
    end else begin
      if (load_request) begin
        read_valid <= 1'b1;
      end else if (request_accept) begin
        read_valid <= 1'b0;
      end
      if (load_request) begin
        fetch_busy <= !fetch_complete;
      end
      inflight_beats <= request_accept ? request_beats : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      read_address <= current_beat;
      request_beats <= wanted_beats;
      fetch_beat <= current_beat + 10'd2;
      request_return <= fetch_complete && fetch_command.slot_return;
      request_slot <= fetch_command.slot;
      request_used <= fetch_command.slot_used;
    end
  end

  // Slot returns after the slot's last read
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      slot_return_valid <= 1'b0;
    end else begin
      slot_return_valid <= (request_accept && request_return) || (pass_zero && fetch_command.slot_return);
    end
    if (pass_zero) begin
      slot_return_id <= fetch_command.slot;
      slot_return_used <= fetch_command.slot_used;
    end else begin
      slot_return_id <= request_slot;
      slot_return_used <= request_used;
    end
  end

  // Prefetch queue
  logic [255:0] beats [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS-1:0] queue_write_next;
  logic [QUEUE_BITS-1:0] queue_read_next;
  logic [1:0] beat_pops;

  function automatic logic [QUEUE_BITS-1:0] queue_step(input logic [QUEUE_BITS-1:0] index, input logic [1:0] step);
    logic [QUEUE_BITS:0] sum;
    sum = (QUEUE_BITS + 1)'(index) + (QUEUE_BITS + 1)'(step);
    if (sum >= (QUEUE_BITS + 1)'(QUEUE_DEPTH)) begin
      sum = sum - (QUEUE_BITS + 1)'(QUEUE_DEPTH);
    end
    return sum[QUEUE_BITS-1:0];
  endfunction

  assign queue_write_next = queue_step(queue_write, 2'd1);
  assign queue_read_next = queue_step(queue_read, 2'd1);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (read_data_valid) begin
        queue_write <= queue_step(queue_write, inflight_beats);
      end
      queue_read <= queue_step(queue_read, beat_pops);
      queue_count <= queue_count + (read_data_valid ? (QUEUE_BITS + 1)'(inflight_beats) : '0) - (QUEUE_BITS + 1)'(beat_pops);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : queue_entry
    logic low_write;
    logic high_write;
    logic entry_clock;
    logic [255:0] entry;

    assign low_write = read_data_valid && queue_write == QUEUE_BITS'(i);
    assign high_write = read_data_valid && inflight_beats == 2'd2 && queue_write_next == QUEUE_BITS'(i);

    qtx_clock_gate gate (
      .clk(clk),
      .enable(low_write || high_write),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= low_write ? read_data[255:0] : read_data[511:256];
    end

    assign beats[i] = entry;
  end

  // Merge state
  logic [5:0] fill;
  logic [4:0] header_offset;
  logic header_done;
  logic payload_started;
  logic [SIZE_BITS-1:0] remaining;
  logic [4:0] beat_offset;
  logic in_packet;
  logic first_pending;

  // Merge decision
  pack_command_t head;
  pack_command_t after_head;
  logic head_present;
  logic head_zero;
  logic next_close;
  logic [5:0] space;
  logic [5:0] header_left;
  logic [5:0] header_place;
  logic [5:0] header_end;
  logic header_complete;
  logic [SIZE_BITS-1:0] payload_left;
  logic [4:0] payload_offset;
  logic payload_take;
  logic [5:0] payload_want;
  logic [5:0] payload_place;
  logic [6:0] payload_reach;
  logic [5:0] total;
  logic command_done;
  logic beats_ready;
  logic out_credit;
  logic [2:0] emits_in_flight;
  logic [$clog2(OUT_DEPTH + 1)-1:0] out_count;

  assign head = commands[command_head];
  assign after_head = commands[command_head + 1'b1];
  assign head_present = command_count != '0;
  assign head_zero = !head.close && head.header_length == '0 && head.payload_length == '0;
  assign next_close = command_count >= (COMMAND_BITS + 1)'(2) && after_head.close && fetched >= (COMMAND_BITS + 1)'(2);
  assign out_credit = (3)'(out_count) + emits_in_flight < 3'(OUT_DEPTH);

  assign space = 6'd32 - fill;
  assign header_left = header_done ? 6'd0 : 6'(head.header_length) - 6'(header_offset);
  assign header_place = header_left < space ? header_left : space;
  assign header_end = fill + header_place;
  assign header_complete = header_place == header_left;
  assign payload_left = payload_started ? remaining : head.payload_length;
  assign payload_offset = payload_started ? beat_offset : head.slot_byte[4:0];
  assign payload_take = header_complete && payload_left != '0 && header_end != 6'd32;
  assign payload_want = SIZE_BITS'(6'd32 - header_end) < payload_left ? 6'd32 - header_end : 6'(payload_left);
  assign payload_place = payload_take ? payload_want : 6'd0;
  assign payload_reach = 7'(payload_offset) + 7'(payload_place);
  assign total = header_end + payload_place;
  assign command_done = header_complete && payload_left == SIZE_BITS'(payload_place);
  assign beats_ready = !payload_take || queue_count >= (payload_reach > 7'd32 ? (QUEUE_BITS + 1)'(2) : (QUEUE_BITS + 1)'(1));

  // Operation kinds
  logic do_zero;
  logic do_close;
  logic do_flush;
  logic do_frame;
  logic merge_close;
  logic emit;
  logic last;
  logic [5:0] result_length;

  always_comb begin
    do_zero = 1'b0;
    do_close = 1'b0;
    do_flush = 1'b0;
    do_frame = 1'b0;
    if (head_present && fetched != '0) begin
      if (head_zero) begin
        do_zero = 1'b1;
      end else if (head.close) begin
        do_close = out_credit;
      end else if (fill == 6'd32) begin
        do_flush = out_credit;
      end else if (in_packet || close_available) begin
        do_frame = out_credit && beats_ready;
      end
    end else if (head_present && !head.close && !head_zero && fill != 6'd32 && (in_packet || close_available)) begin
      do_frame = out_credit && beats_ready && !command_done;
    end
  end

  assign merge_close = do_frame && command_done && next_close;
  assign emit = do_close || do_flush || merge_close || (do_frame && total == 6'd32 && !command_done);
  assign last = do_close || merge_close;
  assign result_length = do_close || do_flush ? fill : total;

  always_comb begin
    command_pops = 2'd0;
    if (do_zero || do_close) begin
      command_pops = 2'd1;
    end else if (do_frame && command_done) begin
      command_pops = merge_close ? 2'd2 : 2'd1;
    end
  end

  assign close_pop = do_close || merge_close;

  always_comb begin
    beat_pops = 2'd0;
    if (do_frame && payload_take) begin
      beat_pops = 2'(payload_reach >= 7'd32) + 2'(command_done && payload_reach[4:0] != 5'd0);
    end
  end

  // Merge state update
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      fill <= '0;
      header_offset <= '0;
      header_done <= 1'b0;
      payload_started <= 1'b0;
      in_packet <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (do_close || do_flush || merge_close) begin
        fill <= '0;
      end else if (do_frame) begin
        fill <= total == 6'd32 && !command_done ? 6'd0 : total;
      end

      if (do_close || merge_close) begin
        in_packet <= 1'b0;
      end else if (do_frame) begin
        in_packet <= 1'b1;
      end

      if (do_frame && !in_packet) begin
        first_pending <= !emit;
      end else if (emit) begin
        first_pending <= 1'b0;
      end

      if (do_frame) begin
        if (command_done) begin
          header_done <= 1'b0;
          header_offset <= '0;
          payload_started <= 1'b0;
        end else begin
          header_done <= header_complete;
          header_offset <= header_complete ? 5'd0 : header_offset + 5'(header_place);
          payload_started <= payload_take;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_frame && payload_take) begin
      remaining <= payload_left - SIZE_BITS'(payload_place);
      beat_offset <= payload_reach[4:0];
    end
  end

  // Packet fields for the first beat
  logic [63:0] packet_user;
  logic [63:0] user_now;

  always_ff @(posedge clk) begin
    if (do_frame && !in_packet) begin
      packet_user <= {3'd0, close_length, head.pn, head.conn};
    end
  end

  always_comb begin
    if (do_frame && !in_packet) begin
      user_now = {3'd0, close_length, head.pn, head.conn};
    end else if (first_pending) begin
      user_now = packet_user;
    end else begin
      user_now = '0;
    end
  end

  // Byte masks
  function automatic logic [31:0] byte_range(input logic [5:0] from, input logic [5:0] to);
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      mask[i] = 6'(i) >= from && 6'(i) < to;
    end
    return mask;
  endfunction

  // Stage 1 to 2
  logic stage2_valid;
  logic stage2_emit;
  logic stage2_last;
  logic [63:0] stage2_user;
  logic [31:0] stage2_hold_mask;
  logic [31:0] stage2_header_mask;
  logic [31:0] stage2_payload_mask;
  logic [31:0] stage2_keep;
  logic [2:0] stage2_payload_fine;
  logic [2:0] stage2_header_fine;
  logic [511:0] stage2_payload;
  logic [255:0] stage2_header;
  logic stage1_valid;
  logic [5:0] payload_rotation;
  logic [4:0] header_rotation;
  logic [511:0] window;
  logic [255:0] header_word;

  assign stage1_valid = do_zero || do_close || do_flush || do_frame;
  assign payload_rotation = 6'(payload_offset) - header_end;
  assign header_rotation = header_offset - fill[4:0];
  assign window = {beats[queue_read_next], beats[queue_read]};
  assign header_word = {104'd0, head.header};

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stage2_valid <= 1'b0;
      stage2_emit <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid && !do_zero;
      stage2_emit <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_last <= last;
      stage2_user <= emit ? user_now : '0;
      stage2_hold_mask <= byte_range(6'd0, fill);
      stage2_header_mask <= do_frame ? byte_range(fill, header_end) : '0;
      stage2_payload_mask <= do_frame ? byte_range(header_end, total) : '0;
      stage2_keep <= byte_range(6'd0, result_length);
      stage2_payload_fine <= payload_rotation[2:0];
      stage2_header_fine <= header_rotation[2:0];
      stage2_payload <= 512'({window, window} >> (8 * {payload_rotation[5:3], 3'd0}));
      stage2_header <= 256'({header_word, header_word} >> (8 * {header_rotation[4:3], 3'd0}));
    end
  end

  // Stage 2 to 3
  logic [255:0] payload_aligned;
  logic [255:0] header_aligned;
  logic [255:0] merged;
  logic [255:0] held;

  assign payload_aligned = 256'(stage2_payload >> (8 * stage2_payload_fine));
  assign header_aligned = 256'({stage2_header, stage2_header} >> (8 * stage2_header_fine));

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (stage2_hold_mask[i]) begin
        merged[8*i +: 8] = held[8*i +: 8];
      end else if (stage2_header_mask[i]) begin
        merged[8*i +: 8] = header_aligned[8*i +: 8];
      end else if (stage2_payload_mask[i]) begin
        merged[8*i +: 8] = payload_aligned[8*i +: 8];
      end else begin
        merged[8*i +: 8] = 8'd0;
      end
    end
  end

  logic stage3_valid;
  logic [OUT_WIDTH-1:0] stage3_beat;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && stage2_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && !stage2_emit) begin
      held <= merged;
    end
    if (stage2_valid && stage2_emit) begin
      stage3_beat <= {stage2_user, stage2_last, stage2_last ? stage2_keep : 32'hffff_ffff, merged};
    end
  end

  assign emits_in_flight = 3'(stage2_valid && stage2_emit) + 3'(stage3_valid);

  // Output queue
  logic [OUT_WIDTH-1:0] out_beat;

  qtx_fifo #(
    .WIDTH(OUT_WIDTH),
    .DEPTH(OUT_DEPTH)
  ) out_queue (
    .clk(clk),
    .rst_n(reset_n_q),
    .in_valid(stage3_valid),
    .in_ready(),
    .in_data(stage3_beat),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_beat),
    .count(out_count)
  );

  assign out_data = out_beat[255:0];
  assign out_keep = out_beat[287:256];
  assign out_last = out_beat[288];
  assign out_user = out_beat[352:289];

endmodule
