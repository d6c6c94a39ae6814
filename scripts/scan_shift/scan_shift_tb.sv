// Scan flush bench for the gate-level netlists of cws_partition and cws_top
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif

  int cycles = 2100;
  bit resets_held = 1'b0;
  string trace_path = "shift.trace";

  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  cws_top dut (
    .clk           (clk),
    .rst_n         (reset_n),
    .pclk          (clk),
    .presetn       (reset_n),
    .s_axis_tdata  (256'd0),
    .s_axis_tuser  (8'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  cws_partition dut (
    .clk          (clk),
    .rst_n        (reset_n),
    .load_valid   (1'b0),
    .load_bank    (1'b0),
    .load_plane   (2'd0),
    .load_addr    (6'd0),
    .load_weight  (5'd0),
    .load_data    (256'd0),
    .search_valid (1'b0),
    .search_bank  (1'b0),
    .search_addr  (6'd0),
    .search_cand  (6'd0),
    .search_first (1'b0),
    .search_last  (1'b0),
    .search_rate  (16'd0),
    .wedge_mask   (112'd0),
    .result_valid (),
    .result_slot  (),
    .result_cand  (),
    .result_cost  (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Both clocks run at 10 ns in phase; chains never cross domains, so the
  // phase between clk and pclk does not change any chain's delay.
  initial forever #5.0 clk = ~clk;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // Each chain gets its own sequence, so a chain that shows another chain's
  // input is not taken for a match. scan_in changes on the falling edge and
  // scan_out is sampled 1 ns before the next rising edge, so a chain of d
  // flops shows the input of d cycles before and a wire shows d = 0.
  logic [31:0] state [CHAINS];
  int trace;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("trace=%s", trace_path));
    resets_held = $test$plusargs("resets_held");
    reset_n = !resets_held;
    for (int c = 0; c < CHAINS; c++) state[c] = 32'h2545f491 ^ (32'(c + 1) * 32'h9e3779b9);
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("SHIFT ERROR cannot write %s", trace_path);
      $finish;
    end

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = xorshift(state[c]);
        scan_in[c] = state[c][0];
      end
      #4.0;
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
    end
    $fclose(trace);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
