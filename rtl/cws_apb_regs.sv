// APB registers in the pclk domain and every crossing between pclk and clk.
// Plain register accesses complete in the first access cycle, and one to an
// offset that the map does not list is refused like any other; a CB_WRITE
// raises the window request and completes once the core acknowledges it, or
// with an error if the core goes into reset first. Control bits cross through
// cws_sync; the staged rate set and the window row are held stable while
// their request is up and are sampled by the core without a synchroniser.
module cws_apb_regs
  import cws_pkg::*;
(
  input  logic                          pclk_i,
  input  logic                          apb_rst_ni,
  input  logic                          rst_ni,
  input  logic                          scan_mode_i,
  input  logic                          scan_en_i,

  input  logic                          clk_i,
  input  logic                          core_rst_ni,

  input  logic                          psel_i,
  input  logic                          penable_i,
  input  logic                          pwrite_i,
  // byte address bits 1:0 and the top bit of each weight byte are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                   paddr_i,
  input  logic [31:0]                   pwdata_i,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                   prdata_o,
  output logic                          pready_o,
  output logic                          pslverr_o,

  output logic                          enable_o,
  output logic                          commit_req_o,
  output logic [CANDIDATES*RATE_W-1:0]  staged_rates_o,
  input  logic                          commit_ack_i,
  output logic                          window_req_o,
  output logic [9:0]                    window_row_o,
  output logic [MASK_W-1:0]             window_data_o,
  input  logic                          window_ack_i,
  input  logic                          stopped_i,
  input  logic                          malformed_i
);

  // register words (byte offset / 4)
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_COMMIT = 10'h002;
  localparam logic [9:0] WORD_UNUSED = 10'h003;
  localparam logic [9:0] WORD_CB_ADDR = 10'h004;
  localparam logic [9:0] WORD_CB_DATA0 = 10'h005;
  localparam logic [9:0] WORD_CB_DATA3 = 10'h008;
  localparam logic [9:0] WORD_CB_WRITE = 10'h009;
  localparam logic [9:0] WORD_RATE0 = 10'h040;
  localparam logic [9:0] WORD_RATE35 = 10'h063;

  localparam logic [9:0] LAST_ROW = 10'd575;
  localparam logic [6:0] WEIGHT_MAX = 7'd64;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_ACCESS,
    APB_WINDOW
  } apb_state_t;

  // core reset seen from pclk
  logic               core_rst_pclk_n;
  logic               core_reset;

  cws_reset_sync u_core_reset_sync (
    .clk_i       (pclk_i),
    .rst_ni      (rst_ni),
    .scan_mode_i (scan_mode_i),
    .rst_no      (core_rst_pclk_n)
  );

  assign core_reset = !core_rst_pclk_n;

  // The staged set and the window data are cleared one pclk cycle after the
  // requests that qualify them, so the core never samples them changing.
  logic               data_rst_n_q;

  always_ff @(posedge pclk_i) begin
    data_rst_n_q <= apb_rst_ni;
  end

  // flags from the core
  logic               stopped_sync;
  logic               commit_ack_sync;
  logic               window_ack_sync;
  logic               size_error_sync;
  logic               size_error_q;

  cws_sync #(
    .WIDTH (4)
  ) u_sync_to_pclk (
    .clk_i  (pclk_i),
    .rst_ni (apb_rst_ni),
    .d_i    ({stopped_i, commit_ack_i, window_ack_i, size_error_q}),
    .q_o    ({stopped_sync, commit_ack_sync, window_ack_sync, size_error_sync})
  );

  // registers
  apb_state_t         state_q;
  logic               enable_q;
  logic               commit_req_q;
  logic               commit_dropped_q;
  logic               window_req_q;
  logic               size_clear_q;
  logic [9:0]         cb_addr_q;
  logic [3:0][3:0][6:0] cb_data;
  logic [3:0][31:0]   cb_data_word;
  logic [CANDIDATES-1:0][RATE_W-1:0] rates;
  logic               write_q;
  logic [9:0]         word_q;

  logic               commit_pending;

  assign commit_pending = commit_req_q || commit_ack_sync;

  // decode in the first cycle of a transfer
  // A transfer may begin while the APB reset synchroniser still holds us, so
  // we first see it in its access phase; we then decode there and complete it
  // one cycle later.
  logic               setup;
  logic [9:0]         word;
  logic               is_rate;
  logic               mapped;
  logic [5:0]         rate_index;
  logic               refuse;
  logic [31:0]        read_data;

  assign setup = (state_q == APB_IDLE) && psel_i;
  assign word = paddr_i[11:2];
  assign is_rate = (word >= WORD_RATE0) && (word <= WORD_RATE35);
  assign mapped = is_rate || ((word <= WORD_CB_WRITE) && (word != WORD_UNUSED));
  assign rate_index = 6'(word - WORD_RATE0);

  always_comb begin
    refuse = !mapped;
    if (pwrite_i) begin
      if (is_rate) begin
        refuse = commit_pending;
      end else if (word == WORD_COMMIT) begin
        refuse = pwdata_i[0] && (commit_pending || core_reset);
      end else if (word == WORD_CB_WRITE) begin
        refuse = enable_q || !stopped_sync || core_reset || (cb_addr_q > LAST_ROW);
      end
    end
  end

  always_comb begin
    read_data = 32'd0;
    if (is_rate) begin
      read_data = 32'(rates[rate_index]);
    end else begin
      case (word)
        WORD_CTRL: read_data = 32'(enable_q);
        WORD_STATUS: read_data = {27'd0, commit_dropped_q, size_error_sync, core_reset, commit_pending, stopped_sync};
        WORD_CB_ADDR: read_data = 32'(cb_addr_q);
        WORD_CB_DATA0: read_data = cb_data_word[0];
        WORD_CB_DATA0 + 10'd1: read_data = cb_data_word[1];
        WORD_CB_DATA0 + 10'd2: read_data = cb_data_word[2];
        WORD_CB_DATA3: read_data = cb_data_word[3];
        default: read_data = 32'd0;
      endcase
    end
  end

  // transfer
  logic               finish;
  logic               write_done;
  logic               window_done;
  logic               window_lost;

  assign finish = (state_q == APB_ACCESS) && psel_i && penable_i;
  assign write_done = finish && write_q;
  assign window_lost = (state_q == APB_WINDOW) && core_reset;
  assign window_done = (state_q == APB_WINDOW) && !core_reset && window_req_q && window_ack_sync;

  always_ff @(posedge pclk_i) begin
    if (!apb_rst_ni) begin
      state_q <= APB_IDLE;
      pready_o <= 1'b0;
      pslverr_o <= 1'b0;
      prdata_o <= 32'd0;
      write_q <= 1'b0;
      window_req_q <= 1'b0;
    end else begin
      case (state_q)
        APB_IDLE: begin
          if (setup) begin
            write_q <= pwrite_i && !refuse;
            if (pwrite_i && !refuse && (word == WORD_CB_WRITE)) begin
              state_q <= APB_WINDOW;
            end else begin
              state_q <= APB_ACCESS;
              pready_o <= 1'b1;
              pslverr_o <= refuse;
              prdata_o <= pwrite_i ? 32'd0 : read_data;
            end
          end
        end
        APB_ACCESS: begin
          if (finish) begin
            state_q <= APB_IDLE;
            pready_o <= 1'b0;
            pslverr_o <= 1'b0;
            write_q <= 1'b0;
          end
        end
        default: begin
          if (window_lost) begin
            state_q <= APB_ACCESS;
            pready_o <= 1'b1;
            pslverr_o <= 1'b1;
            write_q <= 1'b0;
            window_req_q <= 1'b0;
          end else if (window_done) begin
            state_q <= APB_ACCESS;
            pready_o <= 1'b1;
            window_req_q <= 1'b0;
          end else if (!window_ack_sync) begin
            window_req_q <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge pclk_i) begin
    if (setup) begin
      word_q <= word;
    end
  end

  // control and status
  logic               commit_set;

  assign commit_set = write_done && (word_q == WORD_COMMIT) && pwdata_i[0];

  always_ff @(posedge pclk_i) begin
    if (!apb_rst_ni) begin
      enable_q <= 1'b0;
      commit_req_q <= 1'b0;
      commit_dropped_q <= 1'b0;
    end else begin
      if (write_done && (word_q == WORD_CTRL)) begin
        enable_q <= pwdata_i[0];
      end

      if (core_reset) begin
        commit_req_q <= 1'b0;
      end else if (commit_set) begin
        commit_req_q <= 1'b1;
      end else if (commit_ack_sync) begin
        commit_req_q <= 1'b0;
      end

      if (core_reset && (commit_req_q || commit_set)) begin
        commit_dropped_q <= 1'b1;
      end else if (write_done && (word_q == WORD_STATUS) && pwdata_i[4]) begin
        commit_dropped_q <= 1'b0;
      end
    end
  end

  // The clear crosses as a toggle, and the core's copy of it is reset by
  // rst_n alone, so the toggle follows rst_n too: reset by presetn, it would
  // clear SIZE_ERROR after an odd number of earlier clears. It is reset at
  // pclk edges under the core reset, and enters the core masked by that reset
  // (below), so the core sees it at 0 from the fall of rst_n until the core
  // reset as pclk sees it ends, when the toggle is 0 too.
  always_ff @(posedge pclk_i) begin
    if (core_reset) begin
      size_clear_q <= 1'b0;
    end else if (write_done && (word_q == WORD_STATUS) && pwdata_i[3]) begin
      size_clear_q <= !size_clear_q;
    end
  end

  // window row address and data

  always_ff @(posedge pclk_i) begin
    if (!data_rst_n_q) begin
      cb_addr_q <= 10'd0;
    end else if (write_done && (word_q == WORD_CB_ADDR)) begin
      cb_addr_q <= pwdata_i[9:0];
    end else if (write_done && (word_q == WORD_CB_WRITE)) begin
      cb_addr_q <= cb_addr_q + 10'd1;
    end
  end

  // a weight above 64 is stored as 64
  logic [3:0][6:0]    cb_weights;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : gen_clamp
    assign cb_weights[pixel] = (pwdata_i[8*pixel +: 7] > WEIGHT_MAX) ? WEIGHT_MAX : pwdata_i[8*pixel +: 7];
  end

  for (genvar index = 0; index < 4; index++) begin : gen_cb_data
    logic             data_clk;
    logic             data_write;
    logic [3:0][6:0]  data_q;

    assign data_write = write_done && (word_q == WORD_CB_DATA0 + 10'(index));

    cws_clock_gate u_gate (
      .clk_i       (pclk_i),
      .enable_i    (!data_rst_n_q || data_write),
      .scan_en_i   (scan_en_i),
      .gated_clk_o (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!data_rst_n_q) begin
        data_q <= '0;
      end else begin
        data_q <= cb_weights;
      end
    end

    assign cb_data[index] = data_q;
    assign cb_data_word[index] = {1'b0, data_q[3], 1'b0, data_q[2], 1'b0, data_q[1], 1'b0, data_q[0]};
  end

  // staged rate costs
  for (genvar cand = 0; cand < CANDIDATES; cand++) begin : gen_rate
    logic rate_clk;
    logic rate_write;

    assign rate_write = write_done && (word_q == WORD_RATE0 + 10'(cand));

    cws_clock_gate u_gate (
      .clk_i       (pclk_i),
      .enable_i    (!data_rst_n_q || rate_write),
      .scan_en_i   (scan_en_i),
      .gated_clk_o (rate_clk)
    );

    logic [RATE_W-1:0] rate_q;

    always_ff @(posedge rate_clk) begin
      if (!data_rst_n_q) begin
        rate_q <= '0;
      end else begin
        rate_q <= pwdata_i[RATE_W-1:0];
      end
    end

    assign rates[cand] = rate_q;
  end

  // core side
  // The core leaves a short rst_n before the first pclk edge under it has
  // withdrawn a request or reset the clear toggle, so both requests and the
  // toggle are masked by the core reset as pclk sees it, which asserts with
  // rst_n and releases two pclk edges after it. The core thus takes neither a
  // request nor a clear that was made before rst_n.
  logic               commit_req_core;
  logic               window_req_core;
  logic               size_clear_core;
  logic               clear_sync;
  logic               clear_seen_q;

  assign commit_req_core = commit_req_q && !core_reset;
  assign window_req_core = window_req_q && !core_reset;
  assign size_clear_core = size_clear_q && !core_reset;

  cws_sync #(
    .WIDTH (4)
  ) u_sync_to_clk (
    .clk_i  (clk_i),
    .rst_ni (core_rst_ni),
    .d_i    ({enable_q, commit_req_core, window_req_core, size_clear_core}),
    .q_o    ({enable_o, commit_req_o, window_req_o, clear_sync})
  );

  always_ff @(posedge clk_i) begin
    if (!core_rst_ni) begin
      clear_seen_q <= 1'b0;
      size_error_q <= 1'b0;
    end else begin
      clear_seen_q <= clear_sync;
      if (malformed_i) begin
        size_error_q <= 1'b1;
      end else if (clear_sync != clear_seen_q) begin
        size_error_q <= 1'b0;
      end
    end
  end

  assign staged_rates_o = rates;
  assign window_row_o = cb_addr_q;
  assign window_data_o = cb_data;

endmodule
