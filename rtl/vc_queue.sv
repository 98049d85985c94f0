module vc_queue #(
  parameter int NUM_VC = 8,
  localparam int DEPTH = (NUM_VC <= 4) ? 32 : (NUM_VC <= 8) ? 16 : 8,
  localparam int PTRW = (DEPTH == 32) ? 5 : (DEPTH == 16) ? 4 : 3
) (
  input  logic                      clk_fab,
  input  logic                      fab_link_rst,
  input  logic                      wr_en,
  input  logic [6:0]                wr_addr,
  input  logic [511:0]              wr_data,
  input  logic [NUM_VC-1:0][PTRW:0] wr_ptr,
  output logic [NUM_VC-1:0][PTRW:0] fab_rd_ptr,

  input  logic                      clk_tx,
  input  logic                      tx_link_rst,
  input  logic                      q_rd_en,
  input  logic [6:0]                q_rd_addr,
  output logic [511:0]              q_rd_data,
  input  logic [NUM_VC-1:0][PTRW:0] q_rd_ptr,
  output logic [NUM_VC-1:0][PTRW:0] q_wr_ptr
);

  // one 64-bit slice of every word per macro
  for (genvar i = 0; i < 8; i++) begin : g_slice
    queue_ram u_queue_ram (
      .wr_clk (clk_fab),
      .wr_en  (wr_en),
      .wr_addr(wr_addr),
      .wr_data(wr_data[64*i +: 64]),
      .rd_clk (clk_tx),
      .rd_en  (q_rd_en),
      .rd_addr(q_rd_addr),
      .rd_data(q_rd_data[64*i +: 64])
    );
  end

  // Gray pointers, registered before they cross
  logic [NUM_VC-1:0][PTRW:0] wr_gray;
  logic [NUM_VC-1:0][PTRW:0] rd_gray;
  logic [NUM_VC-1:0][PTRW:0] wr_gray_tx;
  logic [NUM_VC-1:0][PTRW:0] rd_gray_fab;

  always_ff @(posedge clk_fab) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (fab_link_rst) begin
        wr_gray[v] <= '0;
      end else begin
        wr_gray[v] <= wr_ptr[v] ^ (wr_ptr[v] >> 1);
      end
    end
  end

  always_ff @(posedge clk_tx) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (tx_link_rst) begin
        rd_gray[v] <= '0;
      end else begin
        rd_gray[v] <= q_rd_ptr[v] ^ (q_rd_ptr[v] >> 1);
      end
    end
  end

  for (genvar v = 0; v < NUM_VC; v++) begin : g_vc
    for (genvar b = 0; b <= PTRW; b++) begin : g_bit
      sync_bit u_wr_sync (.clk(clk_tx), .d(wr_gray[v][b]), .q(wr_gray_tx[v][b]));
      sync_bit u_rd_sync (.clk(clk_fab), .d(rd_gray[v][b]), .q(rd_gray_fab[v][b]));
    end
  end

  // back to binary
  function automatic logic [PTRW:0] gray_to_binary(input logic [PTRW:0] gray);
    logic [PTRW:0] binary;
    binary[PTRW] = gray[PTRW];
    for (int b = PTRW - 1; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  always_ff @(posedge clk_tx) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (tx_link_rst) begin
        q_wr_ptr[v] <= '0;
      end else begin
        q_wr_ptr[v] <= gray_to_binary(wr_gray_tx[v]);
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (fab_link_rst) begin
        fab_rd_ptr[v] <= '0;
      end else begin
        fab_rd_ptr[v] <= gray_to_binary(rd_gray_fab[v]);
      end
    end
  end

endmodule
