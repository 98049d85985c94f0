module replay_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_request,
  input  logic [6:0]   write_seq,
  input  logic [1:0]   write_index,
  input  logic [511:0] write_word,

  input  logic         read_request,
  input  logic [6:0]   read_seq,
  input  logic [1:0]   read_index,
  output logic [511:0] read_word,
  output logic         read_valid
);

  // bank inputs, registered at the edge that loads write_word
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_row;
  logic [1:0][511:0] bank_data;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= (write_request && write_index[0] == 1'(b)) || (read_request && read_index[0] == 1'(b));
        bank_write[b] <= write_request && write_index[0] == 1'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_request && write_index[0] == 1'(b)) begin
        bank_row[b] <= {write_seq, write_index[1]};
      end else begin
        bank_row[b] <= {read_seq, read_index[1]};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      replay_ram u_replay_ram (
        .clk       (clk),
        .enable    (bank_enable[b]),
        .write     (bank_write[b]),
        .row       (bank_row[b]),
        .write_data(write_word[128*lane +: 128]),
        .read_data (bank_data[b][128*lane +: 128])
      );
    end
  end

  // read data follows the read by one edge
  logic read_issued;
  logic read_issued_bank;
  logic read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_issued <= read_request;
      read_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_bank <= read_index[0];
    read_bank <= read_issued_bank;
  end

  assign read_word = bank_data[read_bank];

endmodule
