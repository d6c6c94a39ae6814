// Serandite-CWS compound-mode search engine: stream distributor, batch
// sequencer, wedge codebook, result collector and APB registers around four
// search partitions. Every net into a partition leaves a register here,
// except the scan nets.
module cws_top
  import cws_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic [255:0]  s_axis_tdata,
  input  logic [7:0]    s_axis_tuser,
  input  logic          s_axis_tlast,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,

  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic          scan_mode,
  // chains 32 to 39 are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out
);

  localparam int REMAINING_W = 13;

  // resets
  logic                         partition_feed_rst_n;
  logic                         core_rst_n;
  logic                         apb_rst_n;
  logic [3:0]                   partition_rst_n_q;

  cws_reset_sync u_core_reset_sync (
    .clk_i       (clk),
    .rst_ni      (rst_n),
    .scan_mode_i (scan_mode),
    .rst_no      (partition_feed_rst_n)
  );

  // A partition takes its reset through two registers, so the spine leaves
  // reset two edges after the partitions' feed. Both then start at the same
  // edge, and after a reset without a running clock no spine unit samples a
  // partition output that has not been reset yet. The stream ports are gated
  // by the first synchroniser, one asynchronous stage nearer rst_n, because
  // the gate on m_axis_tvalid sits at the far end of the spine; the registers
  // behind both ports are still held in reset for two more edges.
  cws_reset_sync u_spine_reset_sync (
    .clk_i       (clk),
    .rst_ni      (partition_feed_rst_n),
    .scan_mode_i (scan_mode),
    .rst_no      (core_rst_n)
  );

  cws_reset_sync u_apb_reset_sync (
    .clk_i       (pclk),
    .rst_ni      (presetn),
    .scan_mode_i (scan_mode),
    .rst_no      (apb_rst_n)
  );

  always_ff @(posedge clk) begin
    partition_rst_n_q <= {4{partition_feed_rst_n}};
  end

  // APB registers and crossings
  logic                         enable;
  logic                         commit_req;
  logic [CANDIDATES*RATE_W-1:0] staged_rates;
  logic                         commit_ack;
  logic                         window_req;
  logic [9:0]                   window_row;
  logic [MASK_W-1:0]            window_data;
  logic                         window_ack;
  logic                         stopped;
  logic                         malformed;
  logic                         pready;

  cws_apb_regs u_apb_regs (
    .pclk_i         (pclk),
    .apb_rst_ni     (apb_rst_n),
    .rst_ni         (rst_n),
    .scan_mode_i    (scan_mode),
    .scan_en_i      (scan_en),
    .clk_i          (clk),
    .core_rst_ni    (core_rst_n),
    .psel_i         (apb_psel),
    .penable_i      (apb_penable),
    .pwrite_i       (apb_pwrite),
    .paddr_i        (apb_paddr),
    .pwdata_i       (apb_pwdata),
    .prdata_o       (apb_prdata),
    .pready_o       (pready),
    .pslverr_o      (apb_pslverr),
    .enable_o       (enable),
    .commit_req_o   (commit_req),
    .staged_rates_o (staged_rates),
    .commit_ack_i   (commit_ack),
    .window_req_o   (window_req),
    .window_row_o   (window_row),
    .window_data_o  (window_data),
    .window_ack_i   (window_ack),
    .stopped_i      (stopped),
    .malformed_i    (malformed)
  );

  assign apb_pready = pready && apb_rst_n;

  // stream distributor
  logic                         tready;
  logic                         search_active;
  logic                         search_active_next;
  logic                         search_bank_next;
  logic [REMAINING_W-1:0]       search_remaining;
  logic                         take;
  logic                         closed_valid;
  logic                         closed_bank;
  logic [1:0]                   closed_size;
  logic [4:0]                   closed_blocks;
  logic [15:0]                  closed_seq;
  logic [15:0]                  closed_malformed;
  logic                         distributor_idle;
  logic [3:0]                   load_valid;
  logic [3:0]                   load_bank;
  logic [3:0][1:0]              load_plane;
  logic [3:0][5:0]              load_addr;
  logic [3:0][4:0]              load_weight;
  logic [3:0][WORD_W-1:0]       load_data;

  cws_stream_distributor #(
    .REMAINING_W (REMAINING_W)
  ) u_distributor (
    .clk_i                (clk),
    .rst_ni               (core_rst_n),
    .scan_en_i            (scan_en),
    .s_axis_tdata_i       (s_axis_tdata),
    .s_axis_tuser_i       (s_axis_tuser),
    .s_axis_tlast_i       (s_axis_tlast),
    .s_axis_tvalid_i      (s_axis_tvalid),
    .s_axis_tready_o      (tready),
    .enable_i             (enable),
    .search_active_i      (search_active),
    .search_active_next_i (search_active_next),
    .search_bank_next_i   (search_bank_next),
    .search_remaining_i   (search_remaining),
    .take_i               (take),
    .closed_valid_o       (closed_valid),
    .closed_bank_o        (closed_bank),
    .closed_size_o        (closed_size),
    .closed_blocks_o      (closed_blocks),
    .closed_seq_o         (closed_seq),
    .closed_malformed_o   (closed_malformed),
    .idle_o               (distributor_idle),
    .malformed_o          (malformed),
    .load_valid_o         (load_valid),
    .load_bank_o          (load_bank),
    .load_plane_o         (load_plane),
    .load_addr_o          (load_addr),
    .load_weight_o        (load_weight),
    .load_data_o          (load_data)
  );

  assign s_axis_tready = tready && partition_feed_rst_n;

  // batch sequencer
  logic                         collector_empty;
  logic                         result_taken;
  logic                         search_valid;
  logic                         search_bank;
  logic [5:0]                   search_addr;
  logic [5:0]                   search_cand;
  logic                         search_first;
  logic                         search_last;
  logic [RATE_W*PAIR-1:0]       search_rate;
  logic [2:0]                   codebook_read;
  logic [7:0]                   codebook_addr;
  logic [3:0]                   slot_mask;
  logic [1:0]                   slot_size;
  logic [15:0]                  slot_seq;
  logic [3:0]                   slot_malformed;

  cws_batch_sequencer #(
    .REMAINING_W (REMAINING_W)
  ) u_sequencer (
    .clk_i              (clk),
    .rst_ni             (core_rst_n),
    .scan_en_i          (scan_en),
    .enable_i           (enable),
    .closed_valid_i     (closed_valid),
    .closed_bank_i      (closed_bank),
    .closed_size_i      (closed_size),
    .closed_blocks_i    (closed_blocks),
    .closed_seq_i       (closed_seq),
    .closed_malformed_i (closed_malformed),
    .take_o             (take),
    .active_o           (search_active),
    .active_next_o      (search_active_next),
    .bank_next_o        (search_bank_next),
    .remaining_o        (search_remaining),
    .distributor_idle_i (distributor_idle),
    .collector_empty_i  (collector_empty),
    .result_taken_i     (result_taken),
    .stopped_o          (stopped),
    .commit_req_i       (commit_req),
    .staged_rates_i     (staged_rates),
    .commit_ack_o       (commit_ack),
    .search_valid_o     (search_valid),
    .search_bank_o      (search_bank),
    .search_addr_o      (search_addr),
    .search_cand_o      (search_cand),
    .search_first_o     (search_first),
    .search_last_o      (search_last),
    .search_rate_o      (search_rate),
    .codebook_read_o    (codebook_read),
    .codebook_addr_o    (codebook_addr),
    .slot_mask_o        (slot_mask),
    .slot_size_o        (slot_size),
    .slot_seq_o         (slot_seq),
    .slot_malformed_o   (slot_malformed)
  );

  // wedge codebook
  logic [MASK_W-1:0]            wedge_mask;

  cws_codebook u_codebook (
    .clk_i         (clk),
    .rst_ni        (core_rst_n),
    .scan_en_i     (scan_en),
    .read_i        (codebook_read),
    .read_addr_i   (codebook_addr),
    .window_req_i  (window_req),
    .window_row_i  (window_row),
    .window_data_i (window_data),
    .window_ack_o  (window_ack),
    .wedge_mask_o  (wedge_mask)
  );

  // partitions
  logic [3:0]                   result_valid;
  // the collector tracks slots itself
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][1:0]              result_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][5:0]              result_cand;
  logic [3:0][COST_W-1:0]       result_cost;

  cws_partition u_partition0 (
    .clk          (clk),
    .rst_n        (partition_rst_n_q[0]),
    .load_valid   (load_valid[0]),
    .load_bank    (load_bank[0]),
    .load_plane   (load_plane[0]),
    .load_addr    (load_addr[0]),
    .load_weight  (load_weight[0]),
    .load_data    (load_data[0]),
    .search_valid (search_valid),
    .search_bank  (search_bank),
    .search_addr  (search_addr),
    .search_cand  (search_cand),
    .search_first (search_first),
    .search_last  (search_last),
    .search_rate  (search_rate),
    .wedge_mask   (wedge_mask),
    .result_valid (result_valid[0]),
    .result_slot  (result_slot[0]),
    .result_cand  (result_cand[0]),
    .result_cost  (result_cost[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  cws_partition u_partition1 (
    .clk          (clk),
    .rst_n        (partition_rst_n_q[1]),
    .load_valid   (load_valid[1]),
    .load_bank    (load_bank[1]),
    .load_plane   (load_plane[1]),
    .load_addr    (load_addr[1]),
    .load_weight  (load_weight[1]),
    .load_data    (load_data[1]),
    .search_valid (search_valid),
    .search_bank  (search_bank),
    .search_addr  (search_addr),
    .search_cand  (search_cand),
    .search_first (search_first),
    .search_last  (search_last),
    .search_rate  (search_rate),
    .wedge_mask   (wedge_mask),
    .result_valid (result_valid[1]),
    .result_slot  (result_slot[1]),
    .result_cand  (result_cand[1]),
    .result_cost  (result_cost[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  cws_partition u_partition2 (
    .clk          (clk),
    .rst_n        (partition_rst_n_q[2]),
    .load_valid   (load_valid[2]),
    .load_bank    (load_bank[2]),
    .load_plane   (load_plane[2]),
    .load_addr    (load_addr[2]),
    .load_weight  (load_weight[2]),
    .load_data    (load_data[2]),
    .search_valid (search_valid),
    .search_bank  (search_bank),
    .search_addr  (search_addr),
    .search_cand  (search_cand),
    .search_first (search_first),
    .search_last  (search_last),
    .search_rate  (search_rate),
    .wedge_mask   (wedge_mask),
    .result_valid (result_valid[2]),
    .result_slot  (result_slot[2]),
    .result_cand  (result_cand[2]),
    .result_cost  (result_cost[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  cws_partition u_partition3 (
    .clk          (clk),
    .rst_n        (partition_rst_n_q[3]),
    .load_valid   (load_valid[3]),
    .load_bank    (load_bank[3]),
    .load_plane   (load_plane[3]),
    .load_addr    (load_addr[3]),
    .load_weight  (load_weight[3]),
    .load_data    (load_data[3]),
    .search_valid (search_valid),
    .search_bank  (search_bank),
    .search_addr  (search_addr),
    .search_cand  (search_cand),
    .search_first (search_first),
    .search_last  (search_last),
    .search_rate  (search_rate),
    .wedge_mask   (wedge_mask),
    .result_valid (result_valid[3]),
    .result_slot  (result_slot[3]),
    .result_cand  (result_cand[3]),
    .result_cost  (result_cost[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  assign scan_out[39:32] = 8'd0;

  // result collector
  logic                         tvalid;

  cws_result_collector u_collector (
    .clk_i            (clk),
    .rst_ni           (core_rst_n),
    .scan_en_i        (scan_en),
    .result_valid_i   (result_valid),
    .result_cand_i    (result_cand),
    .result_cost_i    (result_cost),
    .slot_mask_i      (slot_mask),
    .slot_size_i      (slot_size),
    .slot_seq_i       (slot_seq),
    .slot_malformed_i (slot_malformed),
    .m_axis_tdata_o   (m_axis_tdata),
    .m_axis_tvalid_o  (tvalid),
    .m_axis_tready_i  (m_axis_tready),
    .result_taken_o   (result_taken),
    .empty_o          (collector_empty)
  );

  assign m_axis_tvalid = tvalid && partition_feed_rst_n;

endmodule
