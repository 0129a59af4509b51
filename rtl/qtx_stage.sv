// Payload staging: four interleaved banks with a one-beat write buffer per bank.
// A DMA beat goes straight to its bank unless the packer reads that bank, and then it
// waits in the bank's buffer entry. A new beat for a bank whose entry is still full
// forces the older beat out and the read waits a cycle. A read that hits a held beat also
// waits while that beat is written, so it returns the new data on its next try.
// A read returns the pair as {odd bank, even bank}, and the packer sorts them by address.
module qtx_stage (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
  input logic write_valid,
  input logic [9:0] write_address,
  input logic [255:0] write_data,
  input logic read_valid,
  output logic read_ready,
  input logic [9:0] read_address,
  output logic read_data_valid,
  output logic [511:0] read_data
);

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Read banks and rows
  logic [9:0] next_address;
  logic [1:0] first_bank;
  logic [1:0] second_bank;
  logic [7:0] first_row;
  logic [7:0] second_row;

  assign next_address = read_address + 10'd1;
  assign first_bank = read_address[1:0];
  assign second_bank = next_address[1:0];
  assign first_row = read_address[9:2];
  assign second_row = next_address[9:2];

  // Buffer state
  logic [3:0] entry_valid;
  logic [7:0] entry_row [4];
  logic [255:0] entry_data [4];
  logic [3:0] incoming;
  logic [1:0] incoming_bank;
  logic [7:0] incoming_row;

  assign incoming_bank = write_address[1:0];
  assign incoming_row = write_address[9:2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      incoming[b] = write_valid && incoming_bank == 2'(b);
    end
  end

  // Read arbitration
  logic [3:0] forced;
  logic first_hit;
  logic second_hit;
  logic read_go;
  logic [3:0] read_bank;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      forced[b] = entry_valid[b] && incoming[b];
    end
  end

  assign first_hit = (entry_valid[first_bank] && entry_row[first_bank] == first_row)
      || (incoming[first_bank] && incoming_row == first_row);
  assign second_hit = (entry_valid[second_bank] && entry_row[second_bank] == second_row)
      || (incoming[second_bank] && incoming_row == second_row);
  assign read_ready = reset_n_q
      && !forced[first_bank]
      && !forced[second_bank]
      && !first_hit
      && !second_hit;
  assign read_go = read_valid && read_ready;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_bank[b] = read_go && (first_bank == 2'(b) || second_bank == 2'(b));
    end
  end

  // Bank ports
  logic [3:0] write_entry;
  logic [3:0] write_incoming;
  logic [3:0] load_entry;
  logic [255:0] bank_read_data [4];

  for (genvar b = 0; b < 4; b++) begin : bank
    logic select;
    logic write;
    logic [7:0] address;
    logic [255:0] data;
    logic entry_clock;
    logic [7:0] row_q;
    logic [255:0] data_q;

    assign write_entry[b] = entry_valid[b] && !read_bank[b];
    assign write_incoming[b] = incoming[b] && !entry_valid[b] && !read_bank[b];
    assign load_entry[b] = incoming[b] && (entry_valid[b] || read_bank[b]);
    assign write = write_entry[b] || write_incoming[b];
    assign select = write || read_bank[b];
    assign data = write_entry[b] ? entry_data[b] : write_data;

    always_comb begin
      if (write_entry[b]) begin
        address = entry_row[b];
      end else if (write_incoming[b]) begin
        address = incoming_row;
      end else if (first_bank == 2'(b)) begin
        address = first_row;
      end else begin
        address = second_row;
      end
    end

    qtx_sram_256x256 memory (
      .clk(clk),
      .select(select),
      .write(write),
      .address(address),
      .write_data(data),
      .read_data(bank_read_data[b])
    );

    // Entry update. No read runs in reset, so a held beat is written at the edge that clears it.
    always_ff @(posedge clk) begin
      if (!reset_n_q) begin
        entry_valid[b] <= 1'b0;
      end else if (load_entry[b]) begin
        entry_valid[b] <= 1'b1;
      end else if (write_entry[b]) begin
        entry_valid[b] <= 1'b0;
      end
    end

    qtx_clock_gate entry_gate (
      .clk(clk),
      .enable(load_entry[b]),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      row_q <= incoming_row;
      data_q <= write_data;
    end

    assign entry_row[b] = row_q;
    assign entry_data[b] = data_q;
  end

  // The write buffer never drops a beat
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (load_entry[b] && entry_valid[b]) begin
        assert (write_entry[b])
          else $error("staging write buffer overflow in bank %0d", b);
      end
    end
  end

  // Read return, the even bank in the low half
  // Each half's bank select is registered as it is used, because an XOR
  // behind the register in front of 256 select pins was the worst setup path.
  logic return_low_upper;
  logic return_high_upper;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_go;
    end
    if (read_go) begin
      return_low_upper <= first_bank[0] ^ first_bank[1];
      return_high_upper <= first_bank[1];
    end
  end

  assign read_data[255:0] = return_low_upper ? bank_read_data[2] : bank_read_data[0];
  assign read_data[511:256] = return_high_upper ? bank_read_data[3] : bank_read_data[1];

endmodule
