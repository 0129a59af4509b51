// Frame selector, the context engine of the block.
// Every operation (a frame decision for the connection that owns the open
// packet, or an update from ingest) runs through one read-modify-write pipeline:
// C0 presents the context address, C1 picks the frame kind and presents the
// entry address, C2 clamps the length, C3 writes back the words and the ready
// bit and emits the frame command. Only one operation is in C0 to C2 at a time,
// and an operation for the connection in C3 may start beside it by taking the
// write-back context instead of reading the bank.
module qtx_select (
  input logic clk,
  input logic rst_n,
  input logic scan_en,

  input logic update_valid,
  output logic update_ready,
  input logic [3:0] update_opcode,
  input logic [127:0] update_word0,
  input logic [95:0] update_word1,
  input logic [7:0] packet_overhead,

  input logic grant_valid,
  input logic [9:0] grant_conn,
  output logic grant_ready,

  output logic ready_write_valid,
  output logic [9:0] ready_write_conn,
  output logic ready_write_value,
  output logic [9:0] ready_query_conn,
  input logic ready_query_value,

  output logic frame_valid,
  input logic frame_ready,
  output qtx_pkg::frame_command_t frame_command,

  output logic sweep_done
);

  import qtx_pkg::*;

  // Memory words
  typedef struct packed {
    logic [9:0] spare;
    logic [8:0] control_head;
    logic [9:0] retx_head;
    logic [7:0][9:0] stream_head;
    logic [10:0] max_size;
    logic [39:0] pn;
    logic [47:0] bytes_sent;
    logic [47:0] credit;
  } context_t;

  typedef struct packed {
    logic [8:0] unused;
    logic [3:0] chain_tail;
    logic [3:0] chain_head;
    logic chain_valid;
    logic linked;
    logic [2:0] level;
    logic [9:0] next;
    logic [47:0] offset;
    logic [47:0] credit;
  } stream_t;

  typedef struct packed {
    logic [31:0] unused;
    logic [9:0] stream;
    logic fin;
    logic [47:0] offset;
    logic [11:0] length;
    logic [10:0] slot_byte;
    logic [3:0] slot;
    logic [9:0] next;
  } retx_t;

  typedef struct packed {
    logic [17:0] unused;
    logic [8:0] next;
    logic is_control;
    logic [3:0] length;
    logic [95:0] bytes;
  } control_t;

  localparam logic [3:0] OP_NEW_DATA = 4'd1;
  localparam logic [3:0] OP_RETX_RANGE = 4'd2;
  localparam logic [3:0] OP_CTRL_FRAME = 4'd3;
  localparam logic [3:0] OP_STREAM_CREDIT = 4'd4;
  localparam logic [3:0] OP_CONN_CREDIT = 4'd5;
  localparam logic [3:0] OP_CONN_INIT = 4'd6;
  localparam logic [3:0] OP_STREAM_INIT = 4'd7;

  // Decision outcomes
  localparam logic [2:0] OUT_END = 3'd0;
  localparam logic [2:0] OUT_CLOSE = 3'd1;
  localparam logic [2:0] OUT_EXHAUSTED = 3'd2;
  localparam logic [2:0] OUT_CONTROL = 3'd3;
  localparam logic [2:0] OUT_RETX = 3'd4;
  localparam logic [2:0] OUT_STREAM = 3'd5;
  localparam logic [2:0] OUT_SKIP = 3'd6;

  // Entry kinds read in C1
  localparam logic [1:0] ENTRY_NONE = 2'd0;
  localparam logic [1:0] ENTRY_CONTROL = 2'd1;
  localparam logic [1:0] ENTRY_RETX = 2'd2;
  localparam logic [1:0] ENTRY_STREAM = 2'd3;

  localparam logic [39:0] PN_LAST = '1;
  localparam int COMMAND_DEPTH = 3;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Memory sweep after reset
  logic [7:0] sweep_address;
  logic sweeping;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_address <= '0;
      sweeping <= 1'b1;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      sweeping <= sweep_address != 8'hff;
      sweep_done <= sweep_address == 8'hff;
    end else begin
      sweep_done <= 1'b0;
    end
  end

  // Update fields
  logic [9:0] update_conn;
  logic [9:0] update_stream;
  logic [3:0] update_slot;
  logic [11:0] update_length;
  logic update_fin;
  logic [47:0] update_offset;
  logic [61:0] update_stream_id;

  assign update_conn = update_opcode == OP_STREAM_CREDIT || update_opcode == OP_STREAM_INIT ? update_word0[19:10] : update_word0[9:0];
  assign update_stream = update_opcode == OP_NEW_DATA ? update_word0[19:10] : update_word0[9:0];
  assign update_slot = update_word0[23:20];
  assign update_length = update_word0[35:24];
  assign update_fin = update_word0[36];
  assign update_offset = update_word0[84:37];
  assign update_stream_id = update_word1[61:0];

  // Pipeline stage state
  logic c1_valid;
  logic c1_decision;
  logic c1_forward;
  logic [9:0] c1_conn;
  logic [3:0] c1_opcode;
  logic c2_valid;
  logic c2_decision;
  logic [9:0] c2_conn;
  logic [3:0] c2_opcode;
  logic c3_valid;
  logic c3_decision;
  logic [9:0] c3_conn;
  logic [3:0] c3_opcode;
  logic c3_ends_packet;

  // Open packet
  logic packet_open;
  logic [9:0] packet_conn;
  logic [10:0] packet_used;

  // Frame command queue
  logic command_push;
  logic command_ready;
  frame_command_t command;
  logic [$clog2(COMMAND_DEPTH + 1)-1:0] command_count;
  logic [1:0] decisions_in_flight;
  logic command_room;

  assign decisions_in_flight = 2'(c1_valid && c1_decision) + 2'(c2_valid && c2_decision) + 2'(c3_valid && c3_decision);
  assign command_room = 3'(command_count) + 3'(decisions_in_flight) < 3'(COMMAND_DEPTH);

  // C0, operation start
  logic packet_continues;
  logic middle_busy;
  logic start_decision;
  logic start_update;
  logic start_grant;
  logic start;
  logic start_forward;
  logic [9:0] start_conn;

  assign packet_continues = packet_open && !(c3_valid && c3_decision && c3_ends_packet);
  assign middle_busy = sweeping || c1_valid || c2_valid;
  assign start_decision = !middle_busy && packet_continues && command_room && (!c3_valid || c3_conn == packet_conn);
  assign start_update = !middle_busy && !start_decision && update_valid && !(c3_valid && !c3_decision) && (!c3_valid || c3_conn == update_conn);
  assign start_grant = !middle_busy && !start_decision && !start_update && !packet_continues && grant_valid && command_room && (!c3_valid || c3_conn == grant_conn);
  assign start = start_decision || start_update || start_grant;
  assign start_forward = c3_valid;
  assign start_conn = start_grant ? grant_conn : start_update ? update_conn : packet_conn;
  assign grant_ready = start_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c1_valid <= start;
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      c1_decision <= !start_update;
      c1_forward <= start_forward;
      c1_conn <= start_conn;
      c1_opcode <= update_opcode;
    end
    c2_decision <= c1_decision;
    c2_conn <= c1_conn;
    c2_opcode <= c1_opcode;
    c3_decision <= c2_decision;
    c3_conn <= c2_conn;
    c3_opcode <= c2_opcode;
  end

  // Memory banks
  logic [3:0] context_select;
  logic [3:0] context_write;
  logic [7:0] context_address;
  context_t context_write_data;
  logic [255:0] context_read [4];
  logic [3:0] stream_select;
  logic [3:0] stream_write;
  logic [7:0] stream_address;
  stream_t stream_write_data;
  logic [127:0] stream_read [4];
  logic [3:0] retx_select;
  logic [3:0] retx_write;
  logic [7:0] retx_address;
  retx_t retx_write_data;
  logic [127:0] retx_read [4];
  logic [1:0] control_select;
  logic [1:0] control_write;
  logic [7:0] control_address;
  control_t control_write_data;
  logic [127:0] control_read [2];

  for (genvar bank = 0; bank < 4; bank++) begin : context_bank
    qtx_sram_256x256 memory (
      .clk(clk),
      .select(context_select[bank]),
      .write(context_write[bank]),
      .address(context_address),
      .write_data(context_write_data),
      .read_data(context_read[bank])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : stream_bank
    qtx_sram_256x128 memory (
      .clk(clk),
      .select(stream_select[bank]),
      .write(stream_write[bank]),
      .address(stream_address),
      .write_data(stream_write_data),
      .read_data(stream_read[bank])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : retx_bank
    qtx_sram_256x128 memory (
      .clk(clk),
      .select(retx_select[bank]),
      .write(retx_write[bank]),
      .address(retx_address),
      .write_data(retx_write_data),
      .read_data(retx_read[bank])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : control_bank
    qtx_sram_256x128 memory (
      .clk(clk),
      .select(control_select[bank]),
      .write(control_write[bank]),
      .address(control_address),
      .write_data(control_write_data),
      .read_data(control_read[bank])
    );
  end

  // C1, context word and entry address
  context_t context_hold;
  context_t context_now;
  logic [1:0] entry_kind;
  logic [9:0] entry_index;
  logic [2:0] stream_priority;
  logic any_stream;
  logic [10:0] room;
  logic [47:0] credit_now;
  logic [79:0] heads_now;

  assign context_now = c1_forward ? context_hold : context_t'(context_read[c1_conn[9:8]]);
  assign room = context_now.max_size - packet_used;
  assign credit_now = context_now.credit;
  assign heads_now = context_now.stream_head;

  always_comb begin
    any_stream = 1'b0;
    stream_priority = '0;
    for (int level = 7; level >= 0; level--) begin
      if (heads_now[level * 10 +: 10] != '0) begin
        any_stream = 1'b1;
        stream_priority = 3'(level);
      end
    end
  end

  always_comb begin
    entry_kind = ENTRY_NONE;
    entry_index = '0;
    if (c1_decision) begin
      if (context_now.control_head != '0) begin
        entry_kind = ENTRY_CONTROL;
        entry_index = {1'b0, context_now.control_head};
      end else if (context_now.retx_head != '0) begin
        entry_kind = ENTRY_RETX;
        entry_index = context_now.retx_head;
      end else if (any_stream) begin
        entry_kind = ENTRY_STREAM;
        entry_index = heads_now[stream_priority * 10 +: 10];
      end
    end else if (c1_opcode == OP_NEW_DATA || c1_opcode == OP_STREAM_CREDIT || c1_opcode == OP_STREAM_INIT) begin
      entry_kind = ENTRY_STREAM;
      entry_index = update_stream;
    end
  end

  // Payload room for each pair of stream ID and offset sizes, so C2 only selects.
  // A length of 64 or more takes a two-byte length field, hence the step at 64.
  logic [175:0] room_table;
  logic [15:0] room_table_fits;
  logic [175:0] room_c2;
  logic [15:0] room_fits_c2;

  always_comb begin
    for (int code = 0; code < 16; code++) begin
      logic [11:0] payload;
      payload = {1'b0, room} - 12'(2 + (1 << code[3:2]) + (1 << code[1:0]));
      room_table_fits[code] = !payload[11] && payload != '0;
      room_table[code * 11 +: 11] = payload[10:0] >= 11'd64 ? payload[10:0] - 11'd1 : payload[10:0];
    end
  end

  logic [1:0] c2_entry_kind;
  logic [1:0] c2_bank;
  logic [9:0] c2_entry_index;
  logic [2:0] c2_priority;
  logic [10:0] c2_room;
  logic [10:0] c2_conn_credit;
  logic c2_conn_credit_zero;
  logic c2_exhausted;
  logic c2_packet_empty;
  logic context_hold_enable;
  logic context_hold_clock;
  logic c3_context_load;
  context_t context_next;

  always_ff @(posedge clk) begin
    c2_entry_kind <= entry_kind;
    c2_bank <= entry_kind == ENTRY_CONTROL ? {1'b0, entry_index[8]} : entry_index[9:8];
    c2_entry_index <= entry_index;
    c2_priority <= stream_priority;
    c2_room <= room;
    c2_conn_credit <= |credit_now[47:11] ? 11'h7ff : credit_now[10:0];
    c2_conn_credit_zero <= credit_now == '0;
    c2_exhausted <= context_now.pn == PN_LAST;
    c2_packet_empty <= packet_used == '0;
    room_c2 <= room_table;
    room_fits_c2 <= room_table_fits;
  end

  // Context held from C1 to C3, then reloaded with the write-back for forwarding
  assign c3_context_load = c3_valid;
  assign context_hold_enable = (c1_valid && !c1_forward) || c3_context_load;

  qtx_clock_gate context_gate (
    .clk(clk),
    .enable(context_hold_enable),
    .test_enable(scan_en),
    .gated_clk(context_hold_clock)
  );

  always_ff @(posedge context_hold_clock) begin
    if (c3_context_load) begin
      context_hold <= context_next;
    end else begin
      context_hold <= context_now;
    end
  end

  // Slot table
  logic [61:0] slot_stream_id [SLOTS];
  logic [1:0] slot_id_size [SLOTS];
  logic [47:0] slot_offset [SLOTS];
  logic [11:0] slot_length [SLOTS];
  logic slot_fin [SLOTS];
  logic [3:0] slot_next [SLOTS];
  logic [SLOTS-1:0] slot_fill;
  logic [SLOTS-1:0] slot_id_fill;
  logic [SLOTS-1:0] slot_clock;
  logic slot_link;
  logic [3:0] slot_link_from;
  logic [1:0] update_id_size;

  function automatic logic [1:0] varint_size(input logic [61:0] value);
    if (value[61:30] != '0) begin
      return 2'd3;
    end else if (value[29:14] != '0) begin
      return 2'd2;
    end else if (value[13:6] != '0) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  assign update_id_size = varint_size(update_stream_id);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slot_entry
    qtx_clock_gate gate (
      .clk(clk),
      .enable(slot_id_fill[slot]),
      .test_enable(scan_en),
      .gated_clk(slot_clock[slot])
    );

    logic [61:0] stored_id;
    logic [1:0] stored_id_size;
    logic [47:0] stored_offset;
    logic [11:0] stored_length;
    logic stored_fin;

    always_ff @(posedge slot_clock[slot]) begin
      stored_id <= update_stream_id;
      stored_id_size <= update_id_size;
      if (slot_fill[slot]) begin
        stored_offset <= update_offset;
        stored_length <= update_length;
        stored_fin <= update_fin;
      end
    end

    assign slot_stream_id[slot] = stored_id;
    assign slot_id_size[slot] = stored_id_size;
    assign slot_offset[slot] = stored_offset;
    assign slot_length[slot] = stored_length;
    assign slot_fin[slot] = stored_fin;

    always_ff @(posedge clk) begin
      if (slot_link && slot_link_from == 4'(slot)) begin
        slot_next[slot] <= update_slot;
      end
    end
  end

  // C2, entry word and length clamp
  logic [127:0] entry_word;
  control_t control_entry;
  retx_t retx_entry;
  stream_t stream_entry;
  logic [3:0] frame_slot;
  logic [1:0] offset_size;
  logic [3:0] room_code;
  logic [10:0] room_payload;
  logic room_fits;
  logic [10:0] stream_credit;
  logic [10:0] slot_bytes;
  logic [10:0] first_minimum;
  logic [10:0] second_minimum;
  logic [10:0] stream_length;
  logic in_order;
  logic [2:0] outcome;
  logic [10:0] split_length;
  logic split_whole;
  logic [11:0] split_rest_length;
  logic [10:0] split_rest_slot_byte;
  logic [47:0] split_rest_offset;

  always_comb begin
    case (c2_entry_kind)
      ENTRY_CONTROL: entry_word = control_read[c2_bank[0]];
      ENTRY_RETX: entry_word = retx_read[c2_bank];
      default: entry_word = stream_read[c2_bank];
    endcase
  end

  assign control_entry = control_t'(entry_word);
  assign retx_entry = retx_t'(entry_word);
  assign stream_entry = stream_t'(entry_word);

  assign frame_slot = c2_entry_kind == ENTRY_RETX ? retx_entry.slot : stream_entry.chain_head;
  assign offset_size = varint_size({14'd0, c2_entry_kind == ENTRY_RETX ? retx_entry.offset : stream_entry.offset});
  assign room_code = {slot_id_size[frame_slot], offset_size};
  assign room_payload = room_c2[room_code * 11 +: 11];
  assign room_fits = room_fits_c2[room_code];

  assign stream_credit = |stream_entry.credit[47:11] ? 11'h7ff : stream_entry.credit[10:0];
  assign slot_bytes = slot_length[frame_slot][11] ? 11'h7ff : slot_length[frame_slot][10:0];
  assign first_minimum = stream_credit < c2_conn_credit ? stream_credit : c2_conn_credit;
  assign second_minimum = slot_bytes < room_payload ? slot_bytes : room_payload;
  assign stream_length = first_minimum < second_minimum ? first_minimum : second_minimum;
  assign in_order = slot_offset[frame_slot] == stream_entry.offset;

  qtx_split split (
    .clk(clk),
    .range_length(retx_entry.length),
    .range_slot_byte(retx_entry.slot_byte),
    .range_offset(retx_entry.offset),
    .room(room_payload),
    .send_length(split_length),
    .whole(split_whole),
    .rest_length(split_rest_length),
    .rest_slot_byte(split_rest_slot_byte),
    .rest_offset(split_rest_offset)
  );

  always_comb begin
    outcome = OUT_END;
    if (c2_exhausted) begin
      outcome = OUT_EXHAUSTED;
    end else begin
      case (c2_entry_kind)
        ENTRY_CONTROL: outcome = {7'd0, control_entry.length} <= c2_room ? OUT_CONTROL : OUT_CLOSE;
        ENTRY_RETX: outcome = room_fits ? OUT_RETX : OUT_CLOSE;
        ENTRY_STREAM: begin
          if (stream_entry.credit == '0 || c2_conn_credit_zero || !in_order || !stream_entry.chain_valid) begin
            outcome = OUT_SKIP;
          end else if (room_fits) begin
            outcome = OUT_STREAM;
          end else begin
            outcome = OUT_CLOSE;
          end
        end
        default: outcome = c2_packet_empty ? OUT_END : OUT_CLOSE;
      endcase
      if (outcome == OUT_CLOSE && c2_packet_empty) begin
        outcome = OUT_END;
      end
    end
  end

  // C2 to C3 registers
  logic [2:0] c3_outcome;
  logic [10:0] c3_length;
  logic [1:0] c3_header_sizes;
  logic [1:0] c3_offset_size;
  logic [3:0] c3_slot;
  logic c3_fin;
  logic [9:0] c3_entry_index;
  logic [2:0] c3_priority;
  logic [127:0] entry_hold;
  logic entry_hold_clock;

  always_ff @(posedge clk) begin
    c3_outcome <= c2_decision ? outcome : OUT_END;
    c3_length <= stream_length;
    c3_header_sizes <= slot_id_size[frame_slot];
    c3_offset_size <= offset_size;
    c3_slot <= frame_slot;
    c3_fin <= slot_fin[frame_slot] && {1'b0, stream_length} == slot_length[frame_slot];
    c3_entry_index <= c2_entry_index;
    c3_priority <= c2_priority;
  end

  qtx_clock_gate entry_gate (
    .clk(clk),
    .enable(c2_valid),
    .test_enable(scan_en),
    .gated_clk(entry_hold_clock)
  );

  always_ff @(posedge entry_hold_clock) begin
    entry_hold <= entry_word;
  end

  // C3, write-back and frame command
  control_t held_control;
  retx_t held_retx;
  stream_t held_stream;
  stream_t stream_next;
  retx_t retx_next;
  control_t control_next;
  logic write_stream;
  logic write_retx;
  logic write_control;
  logic [10:0] frame_length;
  logic [10:0] frame_bytes;
  logic [4:0] header_bytes;
  logic [47:0] stream_credit_left;
  logic [48:0] credit_sum;
  logic [47:0] credit_added;
  logic [2:0] link_priority;
  logic link_stream;
  logic unlink_stream;
  logic advance_chain;
  logic sendable;
  logic [9:0] update_index;
  logic [79:0] heads_hold;
  logic [79:0] heads_next;

  assign heads_hold = context_hold.stream_head;

  assign held_control = control_t'(entry_hold);
  assign held_retx = retx_t'(entry_hold);
  assign held_stream = stream_t'(entry_hold);
  assign frame_length = c3_outcome == OUT_RETX ? split_length : c3_length;
  assign header_bytes = 5'd1 + (5'd1 << c3_header_sizes) + (5'd1 << c3_offset_size) + (frame_length >= 11'd64 ? 5'd2 : 5'd1);
  assign stream_credit_left = held_stream.credit - {37'd0, c3_length};
  assign credit_sum = {1'b0, c3_opcode == OP_CONN_CREDIT ? context_hold.credit : held_stream.credit} + {1'b0, c3_opcode == OP_CONN_CREDIT ? update_word0[57:10] : update_word0[67:20]};
  assign credit_added = credit_sum[48] ? '1 : credit_sum[47:0];
  assign update_index = c3_opcode == OP_NEW_DATA || c3_opcode == OP_RETX_RANGE ? update_word0[19:10] : update_word0[9:0];

  always_comb begin
    context_next = context_hold;
    stream_next = held_stream;
    retx_next = held_retx;
    control_next = held_control;
    write_stream = 1'b0;
    write_retx = 1'b0;
    write_control = 1'b0;
    frame_bytes = '0;
    link_stream = 1'b0;
    unlink_stream = 1'b0;
    advance_chain = 1'b0;
    link_priority = held_stream.level;
    slot_link = 1'b0;
    slot_link_from = held_stream.chain_tail;
    c3_ends_packet = 1'b0;
    heads_next = context_hold.stream_head;

    if (c3_decision) begin
      case (c3_outcome)
        OUT_CONTROL: begin
          context_next.control_head = held_control.next;
          frame_bytes = {7'd0, held_control.length};
        end
        OUT_RETX: begin
          frame_bytes = 11'(header_bytes) + split_length;
          if (split_whole) begin
            context_next.retx_head = held_retx.next;
          end else begin
            write_retx = 1'b1;
            retx_next.length = split_rest_length;
            retx_next.slot_byte = split_rest_slot_byte;
            retx_next.offset = split_rest_offset;
          end
        end
        OUT_STREAM: begin
          frame_bytes = 11'(header_bytes) + c3_length;
          write_stream = 1'b1;
          advance_chain = 1'b1;
          stream_next.credit = stream_credit_left;
          stream_next.offset = held_stream.offset + {37'd0, c3_length};
          context_next.credit = context_hold.credit - {37'd0, c3_length};
          unlink_stream = stream_credit_left == '0;
        end
        OUT_SKIP: begin
          write_stream = 1'b1;
          advance_chain = held_stream.chain_valid;
          unlink_stream = held_stream.credit == '0 || !held_stream.chain_valid;
        end
        OUT_CLOSE: begin
          context_next.pn = context_hold.pn + 40'd1;
          context_next.bytes_sent = context_hold.bytes_sent + {37'd0, packet_used} + {40'd0, packet_overhead};
          c3_ends_packet = 1'b1;
        end
        default: begin
          c3_ends_packet = 1'b1;
        end
      endcase

      // Every new-data slot leaves the chain after one frame or skip
      if (advance_chain) begin
        stream_next.chain_head = slot_next[held_stream.chain_head];
        if (held_stream.chain_head == held_stream.chain_tail) begin
          stream_next.chain_valid = 1'b0;
          unlink_stream = 1'b1;
        end
      end
      if (unlink_stream) begin
        stream_next.linked = 1'b0;
        heads_next[c3_priority * 10 +: 10] = held_stream.next;
      end
    end else begin
      case (c3_opcode)
        OP_NEW_DATA: begin
          write_stream = 1'b1;
          slot_link = held_stream.chain_valid;
          stream_next.chain_valid = 1'b1;
          stream_next.chain_tail = update_slot;
          if (!held_stream.chain_valid) begin
            stream_next.chain_head = update_slot;
          end
          link_stream = !held_stream.linked && held_stream.credit != '0;
        end
        OP_RETX_RANGE: begin
          write_retx = 1'b1;
          retx_next = '0;
          retx_next.next = context_hold.retx_head;
          retx_next.slot = update_slot;
          retx_next.length = update_length;
          retx_next.offset = update_offset;
          retx_next.fin = update_fin;
          retx_next.stream = update_word0[94:85];
          context_next.retx_head = update_index;
        end
        OP_CTRL_FRAME: begin
          write_control = 1'b1;
          control_next = '0;
          control_next.bytes = update_word1;
          control_next.length = update_word0[23:20];
          control_next.is_control = update_word0[19];
          control_next.next = context_hold.control_head;
          context_next.control_head = update_word0[18:10];
        end
        OP_STREAM_CREDIT: begin
          write_stream = 1'b1;
          stream_next.credit = credit_added;
          link_stream = !held_stream.linked && held_stream.chain_valid && credit_added != '0;
        end
        OP_CONN_CREDIT: begin
          context_next.credit = credit_added;
        end
        OP_CONN_INIT: begin
          context_next.credit = update_word0[108:61];
          context_next.bytes_sent = '0;
          context_next.pn = update_word0[60:21];
          context_next.max_size = update_word0[20:10];
          heads_next = '0;
          context_next.retx_head = '0;
          context_next.control_head = '0;
        end
        OP_STREAM_INIT: begin
          write_stream = 1'b1;
          stream_next.credit = update_word0[70:23];
          stream_next.offset = update_word0[118:71];
          if (!held_stream.linked) begin
            stream_next.level = update_word0[22:20];
            link_priority = update_word0[22:20];
          end
          link_stream = !held_stream.linked && held_stream.chain_valid && update_word0[70:23] != '0;
        end
        default: begin
        end
      endcase

      // Link at the head of its priority list
      if (link_stream && update_index != '0) begin
        stream_next.linked = 1'b1;
        stream_next.next = heads_hold[link_priority * 10 +: 10];
        heads_next[link_priority * 10 +: 10] = update_index;
      end
    end
    context_next.stream_head = heads_next;
  end

  assign slot_fill = c3_valid && !c3_decision && c3_opcode == OP_NEW_DATA ? SLOTS'(1) << update_slot : '0;
  assign slot_id_fill = c3_valid && !c3_decision && (c3_opcode == OP_NEW_DATA || c3_opcode == OP_RETX_RANGE) ? SLOTS'(1) << update_slot : '0;
  assign update_ready = c3_valid && !c3_decision;

  // Open packet state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      packet_conn <= '0;
      packet_used <= '0;
    end else begin
      if (c3_valid && c3_decision) begin
        packet_used <= packet_used + frame_bytes;
        if (c3_ends_packet) begin
          packet_open <= 1'b0;
        end
      end
      if (start_grant) begin
        packet_open <= 1'b1;
        packet_conn <= grant_conn;
        packet_used <= '0;
      end
    end
  end

  // Ready bit, written by every operation
  assign sendable = context_next.control_head != '0 || context_next.retx_head != '0 || context_next.stream_head != '0;
  assign ready_query_conn = c3_conn;
  assign ready_write_valid = c3_valid;
  assign ready_write_conn = c3_conn;

  always_comb begin
    if (context_next.pn != PN_LAST) begin
      ready_write_value = sendable;
    end else if (c3_decision && c3_outcome == OUT_CLOSE) begin
      ready_write_value = 1'b1;
    end else if (c3_decision && c3_outcome == OUT_EXHAUSTED) begin
      ready_write_value = 1'b0;
    end else begin
      ready_write_value = ready_query_value;
    end
  end

  // Frame command
  always_comb begin
    command = '0;
    command.conn = c3_conn;
    command.pn = context_hold.pn;
    command.index = c3_entry_index;
    command.slot = c3_slot;
    command.stream_id = slot_stream_id[c3_slot];
    command_push = 1'b0;
    if (c3_valid && c3_decision) begin
      case (c3_outcome)
        OUT_CONTROL: begin
          command_push = 1'b1;
          command.kind = held_control.is_control ? KIND_CONTROL : KIND_ACK;
          command.length = {7'd0, held_control.length};
          command.released = 1'b1;
          command.control_bytes = held_control.bytes;
        end
        OUT_RETX: begin
          command_push = 1'b1;
          command.kind = KIND_RETX;
          command.offset = held_retx.offset;
          command.length = split_length;
          command.fin = held_retx.fin && split_whole;
          command.released = split_whole;
          command.slot_byte = held_retx.slot_byte;
          command.slot_return = split_whole;
          command.slot_used = {1'b0, held_retx.slot_byte} + {1'b0, split_length};
        end
        OUT_STREAM: begin
          command_push = 1'b1;
          command.kind = KIND_STREAM;
          command.offset = held_stream.offset;
          command.length = c3_length;
          command.fin = c3_fin;
          command.slot_return = 1'b1;
          command.slot_used = {1'b0, c3_length};
        end
        OUT_SKIP: begin
          command_push = held_stream.chain_valid;
          command.kind = 3'd0;
          command.slot = held_stream.chain_head;
          command.slot_return = 1'b1;
        end
        OUT_CLOSE: begin
          command_push = 1'b1;
          command.kind = KIND_CLOSE;
          command.length = packet_used;
          command.offset = context_next.bytes_sent;
        end
        OUT_EXHAUSTED: begin
          command_push = 1'b1;
          command.kind = KIND_PN_EXHAUSTED;
        end
        default: begin
        end
      endcase
    end
  end

  qtx_fifo #(
    .WIDTH($bits(frame_command_t)),
    .DEPTH(COMMAND_DEPTH)
  ) command_queue (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(command_push),
    .in_ready(command_ready),
    .in_data(command),
    .out_valid(frame_valid),
    .out_ready(frame_ready),
    .out_data(frame_command),
    .count(command_count)
  );

  // Bank ports, sweep first, then C3 writes, C1 entry reads and C0 context reads
  logic c3_write_context;
  logic [1:0] stream_bank_index;
  logic [1:0] retx_bank_index;

  assign c3_write_context = c3_valid;
  assign context_write_data = sweeping ? '0 : context_next;
  assign stream_write_data = sweeping ? '0 : stream_next;
  assign retx_write_data = sweeping ? '0 : retx_next;
  assign control_write_data = sweeping ? '0 : control_next;
  assign stream_bank_index = c3_valid ? (c3_decision ? c3_entry_index[9:8] : update_stream[9:8]) : entry_index[9:8];
  assign retx_bank_index = c3_valid ? (c3_decision ? c3_entry_index[9:8] : update_index[9:8]) : entry_index[9:8];

  always_comb begin
    context_select = '0;
    context_write = '0;
    context_address = start_conn[7:0];
    stream_select = '0;
    stream_write = '0;
    stream_address = entry_index[7:0];
    retx_select = '0;
    retx_write = '0;
    retx_address = entry_index[7:0];
    control_select = '0;
    control_write = '0;
    control_address = entry_index[7:0];

    if (sweeping) begin
      context_select = '1;
      context_write = '1;
      context_address = sweep_address;
      stream_select = '1;
      stream_write = '1;
      stream_address = sweep_address;
      retx_select = '1;
      retx_write = '1;
      retx_address = sweep_address;
      control_select = '1;
      control_write = '1;
      control_address = sweep_address;
    end else begin
      if (c3_write_context) begin
        context_select[c3_conn[9:8]] = 1'b1;
        context_write[c3_conn[9:8]] = 1'b1;
        context_address = c3_conn[7:0];
      end else if (start && !start_forward) begin
        context_select[start_conn[9:8]] = 1'b1;
      end

      if (write_stream && c3_valid) begin
        stream_select[stream_bank_index] = 1'b1;
        stream_write[stream_bank_index] = 1'b1;
        stream_address = c3_decision ? c3_entry_index[7:0] : update_stream[7:0];
      end else if (c1_valid && entry_kind == ENTRY_STREAM) begin
        stream_select[stream_bank_index] = 1'b1;
      end

      if (write_retx && c3_valid) begin
        retx_select[retx_bank_index] = 1'b1;
        retx_write[retx_bank_index] = 1'b1;
        retx_address = c3_decision ? c3_entry_index[7:0] : update_index[7:0];
      end else if (c1_valid && entry_kind == ENTRY_RETX) begin
        retx_select[retx_bank_index] = 1'b1;
      end

      if (write_control && c3_valid) begin
        control_select[update_word0[18]] = 1'b1;
        control_write[update_word0[18]] = 1'b1;
        control_address = update_word0[17:10];
      end else if (c1_valid && entry_kind == ENTRY_CONTROL) begin
        control_select[entry_index[8]] = 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Credit loop bound
  logic [3:0] cycle;
  logic [3:0] c1_origin;
  logic [3:0] c2_origin;
  logic [3:0] c3_read_cycle;
  logic [3:0] c2_read_cycle;
  logic [3:0] c1_read_cycle;
  logic c2_forward;

  always_ff @(posedge clk) begin
    cycle <= reset_n ? cycle + 4'd1 : '0;
    if (start) begin
      c1_read_cycle <= cycle;
      c1_origin <= c3_read_cycle;
    end
    c2_read_cycle <= c1_read_cycle;
    c2_origin <= c1_origin;
    c2_forward <= c1_forward;
    c3_read_cycle <= c2_read_cycle;
  end

  always @(posedge clk) begin
    if (reset_n && c2_valid && c2_decision && c2_forward) begin
      assert (4'(cycle - c2_origin) <= 4'd5)
        else $error("credit loop longer than five cycles for connection %0d", c2_conn);
    end
    if (reset_n && command_push) begin
      assert (command_ready)
        else $error("frame command queue overflow");
    end
  end
`endif

endmodule
