// Shared sizes and the frame command formats
package qtx_pkg;

  localparam int N_CONN = 1024;
  localparam int CONN_BITS = $clog2(N_CONN);
  localparam int CTRL_BITS = CONN_BITS - 1;
  localparam int CREDIT_BITS = 48;
  localparam int PN_BITS = 40;
  localparam int SIZE_BITS = 11;
  localparam int SLOTS = 16;
  localparam int SLOT_BITS = 4;

  // Frame and record kinds
  localparam logic [2:0] KIND_STREAM = 3'd1;
  localparam logic [2:0] KIND_RETX = 3'd2;
  localparam logic [2:0] KIND_ACK = 3'd3;
  localparam logic [2:0] KIND_CONTROL = 3'd4;
  localparam logic [2:0] KIND_CLOSE = 3'd5;
  localparam logic [2:0] KIND_PN_EXHAUSTED = 3'd6;

  // Selector to builder, one per frame or packet close
  typedef struct packed {
    logic [2:0] kind;
    logic [CONN_BITS-1:0] conn;
    logic [PN_BITS-1:0] pn;
    logic [CONN_BITS-1:0] index;
    logic [61:0] stream_id;
    logic [CREDIT_BITS-1:0] offset;
    logic [SIZE_BITS-1:0] length;
    logic fin;
    logic released;
    logic [SLOT_BITS-1:0] slot;
    logic [SIZE_BITS-1:0] slot_byte;
    logic slot_return;
    logic [11:0] slot_used;
    logic [95:0] control_bytes;
  } frame_command_t;

  // Builder to packer, one per frame or packet close
  typedef struct packed {
    logic close;
    logic [CONN_BITS-1:0] conn;
    logic [PN_BITS-1:0] pn;
    logic [SIZE_BITS-1:0] packet_length;
    logic [151:0] header;
    logic [4:0] header_length;
    logic [SLOT_BITS-1:0] slot;
    logic [SIZE_BITS-1:0] slot_byte;
    logic [SIZE_BITS-1:0] payload_length;
    logic slot_return;
    logic [11:0] slot_used;
  } pack_command_t;

endpackage
