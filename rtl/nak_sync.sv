module nak_sync #(
  parameter int DEPTH = 32,
  parameter int WINDOW = 8
) (
  input  logic                    clk_fab,
  input  logic                    fab_link_rst,
  input  logic                    nak_take,
  input  logic [11:0]             nak_take_seq,
  output logic                    nak_full,

  input  logic                    clk_tx,
  input  logic                    tx_link_rst,
  output logic [WINDOW-1:0]       nak_valid,
  output logic [WINDOW-1:0][11:0] nak_seq,
  output logic [WINDOW-1:0]       nak_upper
);

  localparam int ADDRW = $clog2(DEPTH);

  // write side
  // a row is free again once its read toggle, synchronized back, equals its write toggle.
  // per-row toggles are used because the read side takes up to WINDOW rows in one CK_TX cycle,
  // and a Gray read pointer that moves by more than one step cannot be synchronized.
  logic [ADDRW:0]   write_ptr;
  logic [ADDRW:0]   write_gray;
  logic [DEPTH-1:0] write_toggle;
  logic [DEPTH-1:0] read_toggle_fab;
  logic [11:0]      nak_rows [DEPTH];
  logic             nak_write;

  assign nak_full = write_toggle[write_ptr[ADDRW-1:0]] != read_toggle_fab[write_ptr[ADDRW-1:0]];
  assign nak_write = nak_take && !nak_full;

  always_ff @(posedge clk_fab) begin
    if (fab_link_rst) begin
      write_ptr <= '0;
      write_gray <= '0;
      write_toggle <= '0;
    end else if (nak_write) begin
      write_ptr <= write_ptr + 1'b1;
      write_gray <= (write_ptr + 1'b1) ^ ((write_ptr + 1'b1) >> 1);
      write_toggle[write_ptr[ADDRW-1:0]] <= ~write_toggle[write_ptr[ADDRW-1:0]];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (nak_write) begin
      nak_rows[write_ptr[ADDRW-1:0]] <= nak_take_seq;
    end
  end

  // synchronizers
  logic [ADDRW:0]   write_gray_tx;
  logic [DEPTH-1:0] read_toggle;

  for (genvar b = 0; b <= ADDRW; b++) begin : g_write_bit
    sync_bit u_write_sync (.clk(clk_tx), .d(write_gray[b]), .q(write_gray_tx[b]));
  end

  for (genvar r = 0; r < DEPTH; r++) begin : g_read_bit
    sync_bit u_read_sync (.clk(clk_fab), .d(read_toggle[r]), .q(read_toggle_fab[r]));
  end

  // read side
  logic [ADDRW:0]   write_ptr_tx;
  logic [ADDRW:0]   read_ptr;
  logic [ADDRW:0]   readable;
  logic [ADDRW:0]   take;
  logic [ADDRW:0]   read_next;
  logic [DEPTH-1:0] read_rows;

  always_comb begin
    write_ptr_tx[ADDRW] = write_gray_tx[ADDRW];
    for (int b = ADDRW - 1; b >= 0; b--) begin
      write_ptr_tx[b] = write_ptr_tx[b + 1] ^ write_gray_tx[b];
    end
  end

  assign readable = write_ptr_tx - read_ptr;
  assign take = tx_link_rst ? '0 : (readable > (ADDRW + 1)'(WINDOW)) ? (ADDRW + 1)'(WINDOW) : readable;
  assign read_next = read_ptr + take;

  always_comb begin
    for (int r = 0; r < DEPTH; r++) begin
      logic [ADDRW-1:0] offset;
      offset = ADDRW'(r) - read_ptr[ADDRW-1:0];
      read_rows[r] = {1'b0, offset} < take;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (tx_link_rst) begin
      read_ptr <= '0;
      read_toggle <= '0;
    end else begin
      read_ptr <= read_next;
      read_toggle <= read_toggle ^ read_rows;
    end
  end

  // window
  // row r sits in bank r mod WINDOW, and the WINDOW rows from the read pointer on hold one row of
  // each bank, so a bank register picks from DEPTH / WINDOW rows. the rows are registered in
  // CK_TX, so the crossing ends here. each register loads its row on every edge, and a row becomes
  // readable on the second CK_TX edge after the CK_FAB edge that wrote it at the earliest, where
  // the 941 ps bound has settled it.
  localparam int BANKW = $clog2(WINDOW);
  localparam int PLACEW = ADDRW - BANKW;

  logic [WINDOW-1:0][11:0] nak_seq_tx;
  logic [WINDOW-1:0]       upper_tx;
  logic [BANKW-1:0]        first_bank;
  logic [PLACEW-1:0]       first_place;

  assign first_bank = read_next[BANKW-1:0];
  assign first_place = read_next[ADDRW-1:BANKW];

  always_ff @(posedge clk_tx) begin
    for (int b = 0; b < WINDOW; b++) begin
      logic [PLACEW-1:0] place;
      place = (BANKW'(b) >= first_bank) ? first_place : first_place + 1'b1;
      nak_seq_tx[b] <= nak_rows[{place, BANKW'(b)}];
      upper_tx[b] <= BANKW'(b) >= first_bank;
    end
  end

  // a bank's row is readable once the write pointer has passed it. the index one past each
  // bank's row is registered, so a bank is valid on one subtraction from the synchronized pointer.
  logic [WINDOW-1:0][ADDRW:0] bank_end;
  logic [WINDOW-1:0]          bank_waiting;

  always_ff @(posedge clk_tx) begin
    for (int b = 0; b < WINDOW; b++) begin
      logic [BANKW-1:0] offset;
      offset = BANKW'(b) - first_bank;
      bank_end[b] <= read_next + (ADDRW + 1)'(offset) + 1'b1;
    end
  end

  always_comb begin
    for (int b = 0; b < WINDOW; b++) begin
      logic [ADDRW:0] ahead;
      ahead = write_ptr_tx - bank_end[b];
      bank_waiting[b] = !ahead[ADDRW];
      nak_valid[b] = bank_waiting[b] && !tx_link_rst;
    end
  end

  assign nak_seq = nak_seq_tx;
  assign nak_upper = upper_tx;

endmodule
