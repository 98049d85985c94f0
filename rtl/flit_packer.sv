module flit_packer #(
  parameter int NUM_VC = 8,
  parameter int PTRW = 4
) (
  input  logic                      clk_tx,
  input  logic                      clk_fetch,
  input  logic                      clk_align,
  input  logic                      clk_frame,
  input  logic                      rst,

  input  logic                      frame_advance,
  input  logic                      frame_advance_next,
  output logic                      fetch_enable,
  output logic                      align_enable,

  output logic                      grant_allowed,
  input  logic                      grant_valid,
  input  logic [3:0]                grant_vc,

  output logic                      q_rd_en,
  output logic [6:0]                q_rd_addr,
  output logic [NUM_VC-1:0][PTRW:0] q_rd_ptr,
  input  logic [511:0]              q_rd_data,

  input  logic [11:0]               ack_seq,
  input  logic                      link_down,
  input  logic [11:0]               rev_ack,
  input  logic [7:0]                rev_nak_count,
  input  logic [11:0]               rev_nak_seq,
  input  logic [NUM_VC-1:0][15:0]   rev_credit,

  output logic [511:0]              header_word,
  output logic [1:0]                header_index,

  output logic [511:0]              frame_word,
  output logic                      frame_valid,
  output logic [1:0]                frame_index,
  output logic                      frame_data,
  output logic [11:0]               frame_seq,

  output logic [11:0]               tx_next_seq,
  output logic [15:0]               cnt_data_flits
);

  localparam int DEPTH = 1 << PTRW;

  // word position tag
  typedef struct packed {
    logic       valid;
    logic [1:0] index;
    logic       read;
    logic [3:0] lane_valid;
    logic [3:0] lane_select;
  } word_info_t;

  // unit map of the current flit
  // slot j (unit first_unit + 2j) is granted a cycle before it is read, so at phase 3 the grant is for slot 0 of the next flit.
  logic [1:0]      phase;
  logic            first_unit;
  logic [6:0]      unit_valid;
  logic [6:0]      unit_start;
  logic [6:0][3:0] unit_vc;
  logic [1:0]      grant_slot;
  logic [2:0]      grant_unit;
  logic            granted;
  logic [3:0]      granted_vc;

  logic [6:0]      unit_valid_next;
  logic [6:0]      unit_start_next;
  logic [6:0][3:0] unit_vc_next;

  assign grant_slot = phase + 2'd1;
  assign grant_unit = {grant_slot, 1'b0} + 3'((phase == 2'd3) ? unit_start[6] : first_unit);
  assign grant_allowed = grant_unit <= 3'd6;

  always_comb begin
    // a word started in unit 6 ends in unit 0 of the next flit
    if (phase == 2'd3) begin
      unit_valid_next = {6'd0, unit_start[6]};
      unit_start_next = '0;
      unit_vc_next = '0;
      unit_vc_next[0] = unit_vc[6];
    end else begin
      unit_valid_next = unit_valid;
      unit_start_next = unit_start;
      unit_vc_next = unit_vc;
    end
    for (int u = 0; u < 7; u++) begin
      if (grant_valid && grant_unit == 3'(u)) begin
        unit_valid_next[u] = 1'b1;
        unit_start_next[u] = 1'b1;
        unit_vc_next[u] = grant_vc;
      end
      if (grant_valid && grant_unit == 3'(u - 1)) begin
        unit_valid_next[u] = 1'b1;
        unit_vc_next[u] = grant_vc;
      end
    end
  end

  always_ff @(posedge clk_fetch) begin
    if (rst) begin
      phase <= '0;
      first_unit <= 1'b0;
      unit_valid <= '0;
      unit_start <= '0;
      granted <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        first_unit <= unit_start[6];
      end
      unit_valid <= unit_valid_next;
      unit_start <= unit_start_next;
      granted <= grant_valid;
    end
  end

  always_ff @(posedge clk_fetch) begin
    unit_vc <= unit_vc_next;
    granted_vc <= grant_vc;
  end

  // queue read address stage
  logic       read_now;
  logic [3:0] read_vc;
  logic [6:0] read_row;
  word_info_t fetch_info;
  word_info_t fetch_info_next;

  assign read_now = granted;
  assign read_vc = granted_vc;

  always_comb begin
    read_row = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      logic [PTRW:0] pointer;
      pointer = q_rd_ptr[v];
      if (read_vc == 4'(v)) begin
        read_row = 7'(v * DEPTH) + 7'(pointer % DEPTH);
      end
    end
  end

  // lane sources of output word w: lane 0 is unit 2w-1, lanes 1 and 2 unit 2w, lane 3 unit 2w+1
  always_comb begin
    logic [3:0] w;
    w = 4'(phase);
    fetch_info_next = '0;
    fetch_info_next.valid = 1'b1;
    fetch_info_next.index = phase;
    fetch_info_next.read = read_now;
    for (int u = 0; u < 7; u++) begin
      if (4'(u) == 2*w - 4'd1) begin
        fetch_info_next.lane_valid[0] = unit_valid[u];
        fetch_info_next.lane_select[0] = unit_start[u];
      end
      if (4'(u) == 2*w) begin
        fetch_info_next.lane_valid[1] = unit_valid[u];
        fetch_info_next.lane_select[1] = unit_start[u];
        fetch_info_next.lane_valid[2] = unit_valid[u];
        fetch_info_next.lane_select[2] = unit_start[u];
      end
      if (4'(u) == 2*w + 4'd1) begin
        fetch_info_next.lane_valid[3] = unit_valid[u];
        fetch_info_next.lane_select[3] = unit_start[u];
      end
    end
  end

  always_ff @(posedge clk_fetch) begin
    if (rst) begin
      q_rd_en <= 1'b0;
      fetch_info <= '0;
    end else begin
      q_rd_en <= read_now;
      fetch_info <= fetch_info_next;
    end
  end

  always_ff @(posedge clk_fetch) begin
    q_rd_addr <= read_row;
  end

  always_ff @(posedge clk_fetch) begin
    for (int v = 0; v < NUM_VC; v++) begin
      if (rst) begin
        q_rd_ptr[v] <= '0;
      end else if (read_now && read_vc == 4'(v)) begin
        q_rd_ptr[v] <= q_rd_ptr[v] + 1'b1;
      end
    end
  end

  // reads stop one edge ahead of the align stage, so the read in the SRAM when a stall
  // begins is caught in the skid register and handed on when the stall ends.
  logic       fetch_moved;
  logic       sram_fresh;
  logic       skid_full;
  word_info_t sram_info;
  word_info_t skid_info;
  logic [511:0] skid_word;

  always_ff @(posedge clk_tx) begin
    if (rst) begin
      fetch_moved <= 1'b0;
      sram_fresh <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      fetch_moved <= fetch_enable;
      sram_fresh <= fetch_moved;
      if (align_enable) begin
        skid_full <= 1'b0;
      end else if (sram_fresh) begin
        skid_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_tx) begin
    if (fetch_moved) begin
      sram_info <= fetch_info;
    end
    if (sram_fresh && !align_enable) begin
      skid_info <= sram_info;
      skid_word <= q_rd_data;
    end
  end

  // queue read data stage
  logic [511:0] data_word;
  word_info_t   data_info;
  logic [511:128] previous_word;

  always_ff @(posedge clk_align) begin
    if (rst) begin
      data_info <= '0;
    end else if (skid_full) begin
      data_info <= skid_info;
    end else if (sram_fresh) begin
      data_info <= sram_info;
    end else begin
      data_info <= '0;
    end
  end

  always_ff @(posedge clk_align) begin
    if (skid_full) begin
      data_word <= skid_word;
    end else begin
      data_word <= q_rd_data;
    end
    if (data_info.valid && data_info.read) begin
      previous_word <= data_word[511:128];
    end
  end

  // slot alignment stage
  logic [511:0]      align_word;
  logic              align_valid;
  logic [1:0]        align_index;
  logic              align_data;
  logic [6:0]        align_unit_valid;
  logic [6:0][3:0]   align_unit_vc;
  logic [3:0][127:0] lane;

  logic [3:0] lane_valid;
  logic [3:0] lane_select;

  assign lane_valid = data_info.lane_valid;
  assign lane_select = data_info.lane_select;

  always_comb begin
    lane[0] = lane_select[0] ? previous_word[255:128] : previous_word[511:384];
    lane[1] = lane_select[1] ? data_word[127:0] : previous_word[383:256];
    lane[2] = lane_select[2] ? data_word[255:128] : previous_word[511:384];
    lane[3] = lane_select[3] ? data_word[127:0] : data_word[383:256];
    for (int l = 0; l < 4; l++) begin
      if (!lane_valid[l]) begin
        lane[l] = '0;
      end
    end
  end

  always_ff @(posedge clk_align) begin
    align_word <= lane;
  end

  always_ff @(posedge clk_align) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= data_info.valid;
    end
  end

  // the map is complete when word 0 is aligned, because slot 3 was granted a cycle before
  always_ff @(posedge clk_align) begin
    align_index <= data_info.index;
    if (data_info.index == 2'd0) begin
      align_data <= unit_valid != '0;
      align_unit_valid <= unit_valid;
      align_unit_vc <= unit_vc;
    end
  end

  // header stage
  // while the window is full an idle flit goes out ahead of the waiting data flit.
  logic        inserting;
  logic [1:0]  insert_index;
  logic        inserting_next;
  logic        fsm_inserting;
  logic [1:0]  fsm_index;
  logic [11:0] next_seq;
  logic [11:0] unacked;
  logic        window_open;
  logic        upcoming_first;

  assign unacked = next_seq - ack_seq - 12'd1;
  assign window_open = (unacked < 12'd128) && !link_down;
  assign upcoming_first = inserting ? (align_valid && align_index == 2'd0 && align_data) : (data_info.valid && data_info.index == 2'd0 && unit_valid != '0);

  always_comb begin
    if (inserting && insert_index != 2'd3) begin
      fsm_inserting = 1'b1;
      fsm_index = insert_index + 2'd1;
    end else begin
      fsm_inserting = upcoming_first && !window_open;
      fsm_index = 2'd0;
    end
  end

  assign inserting_next = frame_advance ? fsm_inserting : inserting;
  assign fetch_enable = rst || (frame_advance_next && !inserting_next);
  assign align_enable = rst || (frame_advance && !inserting);

  always_ff @(posedge clk_frame) begin
    if (rst) begin
      inserting <= 1'b0;
      insert_index <= '0;
    end else begin
      inserting <= fsm_inserting;
      insert_index <= fsm_index;
    end
  end

  // header fields
  logic [3:0]   credit_first;
  logic [3:0]   credit_second;
  logic [15:0]  credit_first_count;
  logic [15:0]  credit_second_count;
  logic         flit_data;
  logic [127:0] header;

  always_comb begin
    credit_first_count = '0;
    credit_second_count = '0;
    for (int v = 0; v < NUM_VC; v++) begin
      if (credit_first == 4'(v)) begin
        credit_first_count = rev_credit[v];
      end
      if (credit_second == 4'(v)) begin
        credit_second_count = rev_credit[v];
      end
    end
  end

  function automatic logic [3:0] rotate(input logic [3:0] vc);
    logic [4:0] moved;
    moved = {1'b0, vc} + 5'd2;
    if (moved >= 5'(NUM_VC)) begin
      moved = moved - 5'(NUM_VC);
    end
    rotate = moved[3:0];
  endfunction

  assign flit_data = !inserting && align_data;

  always_comb begin
    header = '0;
    header[0] = flit_data;
    header[12:1] = next_seq;
    header[24:13] = rev_ack;
    header[32:25] = rev_nak_count;
    header[44:33] = rev_nak_seq;
    header[48:45] = credit_first;
    header[64:49] = credit_first_count;
    header[68:65] = credit_second;
    header[84:69] = credit_second_count;
    if (!inserting) begin
      for (int u = 0; u < 7; u++) begin
        header[85 + 5*u] = align_unit_valid[u];
        header[86 + 5*u +: 4] = align_unit_valid[u] ? align_unit_vc[u] : 4'd0;
      end
    end
  end

  logic header_valid;
  logic header_first;

  always_comb begin
    if (inserting) begin
      header_word = '0;
      header_index = insert_index;
      header_valid = 1'b1;
    end else begin
      header_word = align_word;
      header_index = align_index;
      header_valid = align_valid;
    end
    if (header_index == 2'd0) begin
      header_word[127:0] = header;
    end
  end

  assign header_first = header_valid && header_index == 2'd0;

  always_ff @(posedge clk_frame) begin
    if (rst) begin
      next_seq <= '0;
      cnt_data_flits <= '0;
      credit_first <= 4'd0;
      credit_second <= 4'd1;
    end else if (header_first) begin
      if (flit_data) begin
        next_seq <= next_seq + 12'd1;
        cnt_data_flits <= cnt_data_flits + 16'd1;
      end
      credit_first <= rotate(credit_first);
      credit_second <= rotate(credit_second);
    end
  end

  assign tx_next_seq = next_seq;

  always_ff @(posedge clk_frame) begin
    frame_word <= header_word;
    frame_index <= header_index;
    if (header_first) begin
      frame_data <= flit_data;
      frame_seq <= next_seq;
    end
  end

  always_ff @(posedge clk_frame) begin
    if (rst) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= header_valid;
    end
  end

endmodule
