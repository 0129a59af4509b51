// Retransmission range splitter, C2 to C3 of the selector pipeline
module qtx_split (
  input logic clk,
  input logic [11:0] range_length,
  input logic [10:0] range_slot_byte,
  input logic [47:0] range_offset,
  input logic [10:0] room,

  output logic [10:0] send_length,
  output logic whole,
  output logic [11:0] rest_length,
  output logic [10:0] rest_slot_byte,
  output logic [47:0] rest_offset
);

  logic fits;
  logic [10:0] length;
  logic [11:0] held_length;
  logic [10:0] held_slot_byte;
  logic [47:0] held_offset;

  // Clamp to the room
  assign fits = range_length <= {1'b0, room};
  assign length = fits ? range_length[10:0] : room;

  always_ff @(posedge clk) begin
    send_length <= length;
    whole <= fits;
    held_length <= range_length;
    held_slot_byte <= range_slot_byte;
    held_offset <= range_offset;
  end

  // Remainder written back to the same entry
  assign rest_length = held_length - {1'b0, send_length};
  assign rest_slot_byte = held_slot_byte + send_length;
  assign rest_offset = held_offset + {37'd0, send_length};

endmodule
