module link_tx #(
  parameter int NUM_VC = 5,
  parameter int NUM_SCAN = 18
) (
  input  logic                ck_fab,
  input  logic                ck_txf,
  input  logic                ck_txh,
  input  logic                ck_scan,
  input  logic                rst_fab_n,
  input  logic                rst_tx_n,
  input  logic                scan_mode,
  input  logic                scan_en,
  // chains are stitched by the flow, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_SCAN-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [NUM_SCAN-1:0] scan_out,

  input  logic                fab_in_valid,
  input  logic [3:0]          fab_in_vc,
  input  logic                fab_in_cfg,
  input  logic [511:0]        fab_in_data,
  output logic [NUM_VC-1:0]   fab_in_ready,
  output logic                fab_in_cfg_ready,
  output logic                cfg_rsp_valid,
  output logic [31:0]         cfg_rsp_data,

  input  logic                st_valid,
  input  logic [63:0]         st_data,

  output logic                tx_valid,
  output logic [511:0]        tx_data
);

  localparam int DEPTH = (NUM_VC <= 4) ? 32 : (NUM_VC <= 8) ? 16 : 8;
  localparam int PTRW = (DEPTH == 32) ? 5 : (DEPTH == 16) ? 4 : 3;

  assign scan_out = '0;

  // clocks and resets
  logic clk_fab;
  logic clk_tx;
  logic select_half;
  logic full_enable;
  logic half_enable;
  logic fab_reg_rst_n;
  logic fab_ready_hold;
  logic fab_reg_rst;
  logic fab_link_rst;
  logic tx_link_rst;
  logic tx_valid_clr_n;

  fab_clock_root u_fab_clock_root (
    .ck_fab   (ck_fab),
    .ck_scan  (ck_scan),
    .scan_mode(scan_mode),
    .clk_fab  (clk_fab)
  );

  tx_clock_mux u_tx_clock_mux (
    .ck_txf     (ck_txf),
    .ck_txh     (ck_txh),
    .ck_scan    (ck_scan),
    .scan_mode  (scan_mode),
    .rst_tx_n   (rst_tx_n),
    .select_half(select_half),
    .clk_tx     (clk_tx),
    .full_enable(full_enable),
    .half_enable(half_enable)
  );

  link_reset u_link_reset (
    .clk_fab       (clk_fab),
    .clk_tx        (clk_tx),
    .rst_fab_n     (rst_fab_n),
    .rst_tx_n      (rst_tx_n),
    .scan_mode     (scan_mode),
    .fab_reg_rst_n (fab_reg_rst_n),
    .fab_reg_rst   (fab_reg_rst),
    .fab_link_rst  (fab_link_rst),
    .fab_ready_hold(fab_ready_hold),
    .tx_link_rst   (tx_link_rst),
    .tx_valid_clr_n(tx_valid_clr_n)
  );

  // stall clock gates of the normal pipeline
  logic fetch_enable;
  logic align_enable;
  logic frame_advance;
  logic frame_advance_next;
  logic clk_fetch;
  logic clk_align;
  logic clk_frame;

  clock_gate u_fetch_gate (
    .clk      (clk_tx),
    .enable   (fetch_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_fetch)
  );

  clock_gate u_align_gate (
    .clk      (clk_tx),
    .enable   (align_enable),
    .scan_en  (scan_en),
    .gated_clk(clk_align)
  );

  clock_gate u_frame_gate (
    .clk      (clk_tx),
    .enable   (frame_advance),
    .scan_en  (scan_en),
    .gated_clk(clk_frame)
  );

  // fabric side
  logic                      wr_en;
  logic [6:0]                wr_addr;
  logic [511:0]              wr_data;
  logic [NUM_VC-1:0][PTRW:0] wr_ptr;
  logic [NUM_VC-1:0][PTRW:0] fab_rd_ptr;
  logic                      cfg_read_take;
  logic                      cfg_req_valid;
  logic                      cfg_req_write;
  logic [7:0]                cfg_req_addr;
  logic [31:0]               cfg_req_data;
  logic                      dropped_word;

  fab_ingress #(.NUM_VC(NUM_VC)) u_fab_ingress (
    .clk_fab         (clk_fab),
    .fab_reg_rst_n   (fab_reg_rst_n),
    .fab_reg_rst     (fab_reg_rst),
    .fab_link_rst    (fab_link_rst),
    .fab_ready_hold  (fab_ready_hold),
    .fab_in_valid    (fab_in_valid),
    .fab_in_vc       (fab_in_vc),
    .fab_in_cfg      (fab_in_cfg),
    .fab_in_data     (fab_in_data),
    .fab_in_ready    (fab_in_ready),
    .fab_in_cfg_ready(fab_in_cfg_ready),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_ptr          (wr_ptr),
    .fab_rd_ptr      (fab_rd_ptr),
    .cfg_read_take   (cfg_read_take),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_data    (cfg_req_data),
    .dropped_word    (dropped_word)
  );

  logic                      q_rd_en;
  logic [6:0]                q_rd_addr;
  logic [511:0]              q_rd_data;
  logic [NUM_VC-1:0][PTRW:0] q_rd_ptr;
  logic [NUM_VC-1:0][PTRW:0] q_wr_ptr;

  vc_queue #(.NUM_VC(NUM_VC)) u_vc_queue (
    .clk_fab     (clk_fab),
    .fab_link_rst(fab_link_rst),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_ptr      (wr_ptr),
    .fab_rd_ptr  (fab_rd_ptr),
    .clk_tx      (clk_tx),
    .tx_link_rst (tx_link_rst),
    .q_rd_en     (q_rd_en),
    .q_rd_addr   (q_rd_addr),
    .q_rd_data   (q_rd_data),
    .q_rd_ptr    (q_rd_ptr),
    .q_wr_ptr    (q_wr_ptr)
  );

  // registers and status
  logic                    ack_error;
  logic                    nak_error;
  logic [15:0]             fab_nak_replays;
  logic [15:0]             fab_timer_replays;
  logic [15:0]             fab_data_flits;
  logic [15:0]             fab_credit_errors;
  logic                    fab_link_down;
  logic                    fab_replaying;
  logic                    fab_rate_half_active;
  logic                    fab_switching;
  logic [NUM_VC-1:0][11:0] cfg_credit_limit;
  logic [15:0]             cfg_replay_timeout;
  logic [3:0]              cfg_replay_limit;
  logic                    cfg_rate_half;

  cfg_regs #(.NUM_VC(NUM_VC)) u_cfg_regs (
    .clk_fab             (clk_fab),
    .fab_reg_rst_n       (fab_reg_rst_n),
    .fab_reg_rst         (fab_reg_rst),
    .cfg_read_take       (cfg_read_take),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_data        (cfg_req_data),
    .fab_in_cfg_ready    (fab_in_cfg_ready),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_data        (cfg_rsp_data),
    .dropped_word        (dropped_word),
    .ack_error           (ack_error),
    .nak_error           (nak_error),
    .fab_nak_replays     (fab_nak_replays),
    .fab_timer_replays   (fab_timer_replays),
    .fab_data_flits      (fab_data_flits),
    .fab_credit_errors   (fab_credit_errors),
    .fab_link_down       (fab_link_down),
    .fab_replaying       (fab_replaying),
    .fab_rate_half_active(fab_rate_half_active),
    .fab_switching       (fab_switching),
    .cfg_credit_limit    (cfg_credit_limit),
    .cfg_replay_timeout  (cfg_replay_timeout),
    .cfg_replay_limit    (cfg_replay_limit),
    .cfg_rate_half       (cfg_rate_half)
  );

  logic [11:0]             fab_next_seq;
  logic [11:0]             last_ack;
  logic                    nak_take;
  logic [11:0]             nak_take_seq;
  logic                    nak_full;
  logic [NUM_VC-1:0][15:0] st_credit_return;
  logic [11:0]             st_rev_ack;
  logic [7:0]              st_rev_nak_count;
  logic [11:0]             st_rev_nak_seq;
  logic [NUM_VC-1:0][15:0] st_rev_credit;

  status_in #(.NUM_VC(NUM_VC)) u_status_in (
    .clk_fab         (clk_fab),
    .fab_link_rst    (fab_link_rst),
    .st_valid        (st_valid),
    .st_data         (st_data),
    .fab_next_seq    (fab_next_seq),
    .last_ack        (last_ack),
    .nak_take        (nak_take),
    .nak_take_seq    (nak_take_seq),
    .nak_full        (nak_full),
    .ack_error       (ack_error),
    .nak_error       (nak_error),
    .st_credit_return(st_credit_return),
    .st_rev_ack      (st_rev_ack),
    .st_rev_nak_count(st_rev_nak_count),
    .st_rev_nak_seq  (st_rev_nak_seq),
    .st_rev_credit   (st_rev_credit)
  );

  // crossings into CK_TX
  logic [11:0] tx_next_seq;
  logic [11:0] ack_seq;
  localparam int NAK_WINDOW = 8;

  logic [NAK_WINDOW-1:0]       nak_valid;
  logic [NAK_WINDOW-1:0][11:0] nak_seq;
  logic [NAK_WINDOW-1:0]       nak_upper;

  ack_sync u_ack_sync (
    .clk_fab     (clk_fab),
    .fab_link_rst(fab_link_rst),
    .last_ack    (last_ack),
    .fab_next_seq(fab_next_seq),
    .clk_tx      (clk_tx),
    .tx_link_rst (tx_link_rst),
    .tx_next_seq (tx_next_seq),
    .ack_seq     (ack_seq)
  );

  nak_sync #(.DEPTH(32), .WINDOW(NAK_WINDOW)) u_nak_sync (
    .clk_fab     (clk_fab),
    .fab_link_rst(fab_link_rst),
    .nak_take    (nak_take),
    .nak_take_seq(nak_take_seq),
    .nak_full    (nak_full),
    .clk_tx      (clk_tx),
    .tx_link_rst (tx_link_rst),
    .nak_valid   (nak_valid),
    .nak_seq     (nak_seq),
    .nak_upper   (nak_upper)
  );

  logic                    tx_cfg_update;
  logic [NUM_VC-1:0][11:0] credit_limit;
  logic [NUM_VC-1:0][15:0] credit_return;
  logic [11:0]             rev_ack;
  logic [7:0]              rev_nak_count;
  logic [11:0]             rev_nak_seq;
  logic [NUM_VC-1:0][15:0] rev_credit;
  logic [15:0]             replay_timeout;
  logic [3:0]              replay_limit;
  logic                    tx_rate_half;
  logic [15:0]             cnt_nak_replays;
  logic [15:0]             cnt_timer_replays;
  logic [15:0]             cnt_data_flits;
  logic [15:0]             cnt_credit_errors;
  logic                    link_down;
  logic                    replaying;
  logic                    rate_half_active;
  logic                    switching;

  mailbox #(.NUM_VC(NUM_VC)) u_mailbox (
    .clk_fab             (clk_fab),
    .fab_link_rst        (fab_link_rst),
    .cfg_credit_limit    (cfg_credit_limit),
    .cfg_replay_timeout  (cfg_replay_timeout),
    .cfg_replay_limit    (cfg_replay_limit),
    .cfg_rate_half       (cfg_rate_half),
    .st_credit_return    (st_credit_return),
    .st_rev_ack          (st_rev_ack),
    .st_rev_nak_count    (st_rev_nak_count),
    .st_rev_nak_seq      (st_rev_nak_seq),
    .st_rev_credit       (st_rev_credit),
    .fab_nak_replays     (fab_nak_replays),
    .fab_timer_replays   (fab_timer_replays),
    .fab_data_flits      (fab_data_flits),
    .fab_credit_errors   (fab_credit_errors),
    .fab_link_down       (fab_link_down),
    .fab_replaying       (fab_replaying),
    .fab_rate_half_active(fab_rate_half_active),
    .fab_switching       (fab_switching),
    .clk_tx              (clk_tx),
    .tx_link_rst         (tx_link_rst),
    .tx_cfg_update       (tx_cfg_update),
    .credit_limit        (credit_limit),
    .credit_return       (credit_return),
    .rev_ack             (rev_ack),
    .rev_nak_count       (rev_nak_count),
    .rev_nak_seq         (rev_nak_seq),
    .rev_credit          (rev_credit),
    .replay_timeout      (replay_timeout),
    .replay_limit        (replay_limit),
    .tx_rate_half        (tx_rate_half),
    .cnt_nak_replays     (cnt_nak_replays),
    .cnt_timer_replays   (cnt_timer_replays),
    .cnt_data_flits      (cnt_data_flits),
    .cnt_credit_errors   (cnt_credit_errors),
    .link_down           (link_down),
    .replaying           (replaying),
    .rate_half_active    (rate_half_active),
    .switching           (switching)
  );

  // rate switch
  logic tx_hold;
  logic tx_flit_done;

  rate_ctrl u_rate_ctrl (
    .clk_tx          (clk_tx),
    .tx_link_rst     (tx_link_rst),
    .tx_rate_half    (tx_rate_half),
    .tx_flit_done    (tx_flit_done),
    .full_enable     (full_enable),
    .half_enable     (half_enable),
    .tx_hold         (tx_hold),
    .select_half     (select_half),
    .rate_half_active(rate_half_active),
    .switching       (switching)
  );

  // CK_TX pipeline
  logic       grant_allowed;
  logic       grant_valid;
  logic [3:0] grant_vc;

  credit_arbiter #(.NUM_VC(NUM_VC), .PTRW(PTRW)) u_credit_arbiter (
    .clk_tx           (clk_tx),
    .clk_fetch        (clk_fetch),
    .rst              (tx_link_rst),
    .tx_cfg_update    (tx_cfg_update),
    .credit_limit     (credit_limit),
    .credit_return    (credit_return),
    .q_wr_ptr         (q_wr_ptr),
    .grant_allowed    (grant_allowed),
    .grant_valid      (grant_valid),
    .grant_vc         (grant_vc),
    .cnt_credit_errors(cnt_credit_errors)
  );

  logic [511:0] header_word;
  logic [1:0]   header_index;
  logic [511:0] frame_word;
  logic         frame_valid;
  logic [1:0]   frame_index;
  logic         frame_data;
  logic [11:0]  frame_seq;

  flit_packer #(.NUM_VC(NUM_VC), .PTRW(PTRW)) u_flit_packer (
    .clk_tx            (clk_tx),
    .clk_fetch         (clk_fetch),
    .clk_align         (clk_align),
    .clk_frame         (clk_frame),
    .rst               (tx_link_rst),
    .frame_advance     (frame_advance),
    .frame_advance_next(frame_advance_next),
    .fetch_enable      (fetch_enable),
    .align_enable      (align_enable),
    .grant_allowed     (grant_allowed),
    .grant_valid       (grant_valid),
    .grant_vc          (grant_vc),
    .q_rd_en           (q_rd_en),
    .q_rd_addr         (q_rd_addr),
    .q_rd_ptr          (q_rd_ptr),
    .q_rd_data         (q_rd_data),
    .ack_seq           (ack_seq),
    .link_down         (link_down),
    .rev_ack           (rev_ack),
    .rev_nak_count     (rev_nak_count),
    .rev_nak_seq       (rev_nak_seq),
    .rev_credit        (rev_credit),
    .header_word       (header_word),
    .header_index      (header_index),
    .frame_word        (frame_word),
    .frame_valid       (frame_valid),
    .frame_index       (frame_index),
    .frame_data        (frame_data),
    .frame_seq         (frame_seq),
    .tx_next_seq       (tx_next_seq),
    .cnt_data_flits    (cnt_data_flits)
  );

  logic [511:0] crc_word;
  logic         crc_valid;
  logic [1:0]   crc_index;
  logic         crc_data;
  logic [11:0]  crc_seq;

  crc64 u_crc64 (
    .clk         (clk_frame),
    .rst         (tx_link_rst),
    .header_word (header_word),
    .frame_word  (frame_word),
    .frame_valid (frame_valid),
    .frame_index (frame_index),
    .frame_data  (frame_data),
    .frame_seq   (frame_seq),
    .crc_word    (crc_word),
    .crc_valid   (crc_valid),
    .crc_index   (crc_index),
    .crc_data    (crc_data),
    .crc_seq     (crc_seq)
  );

  logic [511:0] out_word;
  logic         out_valid;
  logic [1:0]   out_index;

  fec_encoder u_fec_encoder (
    .clk        (clk_frame),
    .rst        (tx_link_rst),
    .header_word(header_word),
    .frame_index(frame_index),
    .crc_word   (crc_word),
    .crc_valid  (crc_valid),
    .crc_index  (crc_index),
    .out_word   (out_word),
    .out_valid  (out_valid),
    .out_index  (out_index)
  );

  logic       frame_load;
  logic       write_request;
  logic [6:0] write_seq;
  logic [1:0] write_index;
  logic       read_request;
  logic [6:0] read_seq;
  logic [1:0] read_index;
  logic       hold_quiet;

  replay_ctrl #(.WINDOW(NAK_WINDOW)) u_replay_ctrl (
    .clk               (clk_tx),
    .rst               (tx_link_rst),
    .ack_seq           (ack_seq),
    .nak_valid         (nak_valid),
    .nak_seq           (nak_seq),
    .nak_upper         (nak_upper),
    .replay_timeout    (replay_timeout),
    .replay_limit      (replay_limit),
    .tx_hold           (tx_hold),
    .tx_next_seq       (tx_next_seq),
    .crc_valid         (crc_valid),
    .crc_index         (crc_index),
    .crc_data          (crc_data),
    .crc_seq           (crc_seq),
    .out_valid         (out_valid),
    .out_index         (out_index),
    .frame_advance     (frame_advance),
    .frame_advance_next(frame_advance_next),
    .frame_load        (frame_load),
    .write_request     (write_request),
    .write_seq         (write_seq),
    .write_index       (write_index),
    .read_request      (read_request),
    .read_seq          (read_seq),
    .read_index        (read_index),
    .hold_quiet        (hold_quiet),
    .link_down         (link_down),
    .replaying         (replaying),
    .cnt_nak_replays   (cnt_nak_replays),
    .cnt_timer_replays (cnt_timer_replays)
  );

  logic [511:0] replay_word;
  logic         replay_valid;

  replay_buffer u_replay_buffer (
    .clk          (clk_tx),
    .rst          (tx_link_rst),
    .write_request(write_request),
    .write_seq    (write_seq),
    .write_index  (write_index),
    .write_word   (out_word),
    .read_request (read_request),
    .read_seq     (read_seq),
    .read_index   (read_index),
    .read_word    (replay_word),
    .read_valid   (replay_valid)
  );

  tx_output u_tx_output (
    .clk           (clk_tx),
    .rst           (tx_link_rst),
    .tx_valid_clr_n(tx_valid_clr_n),
    .frame_load    (frame_load),
    .out_word      (out_word),
    .replay_word   (replay_word),
    .replay_valid  (replay_valid),
    .hold_quiet    (hold_quiet),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_flit_done  (tx_flit_done)
  );

endmodule
