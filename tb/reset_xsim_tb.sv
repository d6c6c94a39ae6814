// Four-state reset bench for cws_top: no register is initialised, every input is known
`timescale 1ns/1ps

module reset_xsim_tb;

  localparam real CLK_PERIOD = 0.892;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_FIRST_RISE = 3.3;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_CB_ADDR = 12'h010;
  localparam logic [11:0] REG_CB_DATA0 = 12'h014;
  localparam logic [11:0] REG_CB_WRITE = 12'h024;
  localparam logic [11:0] REG_RATE0 = 12'h100;
  localparam logic [11:0] REG_UNLISTED = 12'h030;

  localparam int FIRST_8X8_ROW = 512;
  localparam int ROWS_8X8 = 64;

  // ---------------------------------------------------------------------------
  // ports and design

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic [255:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;

  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  cws_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // clocks, stopped while clocks_on is low

  bit clocks_on = 1'b1;

  initial forever begin
    #(CLK_PERIOD / 2.0);
    if (clocks_on || clk) clk = ~clk;
  end

  initial begin
    #(PCLK_FIRST_RISE);
    forever begin
      if (clocks_on) pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // results: one ITEM line per check

  int failures = 0;

  task automatic report(input string name, input bit ok, input string text);
    $display("ITEM %s %s %s", name, ok ? "pass" : "FAIL", text);
    if (!ok) failures++;
  endtask

  // ---------------------------------------------------------------------------
  // port watch from the release on

  bit watching = 1'b0;
  int port_samples = 0;
  int port_misses = 0;
  string first_miss = "";

  task automatic port_miss(input string what);
    port_misses++;
    if (first_miss == "") first_miss = $sformatf("%s at %0.3f ns", what, $realtime);
  endtask

  always @(negedge clk) begin
    if (watching) begin
      port_samples++;
      if ($isunknown(s_axis_tready)) port_miss("s_axis_tready X");
      if ($isunknown(m_axis_tvalid)) port_miss("m_axis_tvalid X");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) port_miss("m_axis_tdata X with m_axis_tvalid high");
      if ($isunknown(scan_out)) port_miss("scan_out X");
    end
  end

  always @(negedge pclk) begin
    if (watching) begin
      port_samples++;
      if ($isunknown(apb_pready)) port_miss("apb_pready X");
      if ($isunknown(apb_pslverr)) port_miss("apb_pslverr X");
    end
  end

  // ---------------------------------------------------------------------------
  // APB master: drives on falling pclk edges and completes on the rising edge with pready

  int apb_limit = 400;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error, output bit timed_out);
    logic ready;
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    timed_out = 1'b0;
    forever begin
      // the slave's outputs just before the rising edge
      #(PCLK_PERIOD / 2.0 - 0.5);
      ready = apb_pready;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      if (ready !== 1'b0) break;
      waited++;
      if (waited >= apb_limit) begin
        timed_out = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    if (!timed_out && ready !== 1'b1) port_miss($sformatf("apb_pready X in an access to 0x%03h", addr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // register reads after the reset

  int reads_done = 0;
  int read_misses = 0;
  string read_first = "";

  task automatic read_miss(input string what);
    read_misses++;
    if (read_first == "") read_first = what;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;
    logic error;
    bit timed_out;
    apb_access(1'b0, addr, '0, rdata, error, timed_out);
    reads_done++;
    if (timed_out) read_miss($sformatf("read of 0x%03h did not complete", addr));
    else if ($isunknown(rdata)) read_miss($sformatf("read of 0x%03h gave %h", addr, rdata));
    else if ($isunknown(error)) read_miss($sformatf("read of 0x%03h: apb_pslverr X", addr));
    else if (error) read_miss($sformatf("read of 0x%03h refused", addr));
    else if ((rdata & mask) !== (expected & mask))
      read_miss($sformatf("read of 0x%03h gave %h, reset value %h", addr, rdata & mask, expected & mask));
  endtask

  // a word that the map does not list is refused and reads 0
  task automatic read_refused(input logic [11:0] addr);
    logic [31:0] rdata;
    logic error;
    bit timed_out;
    apb_access(1'b0, addr, '0, rdata, error, timed_out);
    reads_done++;
    if (timed_out) read_miss($sformatf("read of 0x%03h did not complete", addr));
    else if ($isunknown(rdata)) read_miss($sformatf("read of 0x%03h gave %h", addr, rdata));
    else if (error !== 1'b1) read_miss($sformatf("read of unlisted 0x%03h: apb_pslverr %b", addr, error));
    else if (rdata !== '0) read_miss($sformatf("read of unlisted 0x%03h gave %h", addr, rdata));
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic error;
    bit timed_out;
    apb_access(1'b1, addr, data, rdata, error, timed_out);
    if (timed_out) read_miss({what, " did not complete"});
    else if (error !== 1'b0) read_miss($sformatf("%s: apb_pslverr %b", what, error));
  endtask

  // STATUS until STOPPED is high and CORE_RESET low, that is until the core has drained after the reset
  task automatic wait_stopped(output bit ok);
    logic [31:0] rdata;
    logic error;
    bit timed_out;
    ok = 1'b0;
    for (int i = 0; i < 40 && !ok; i++) begin
      apb_access(1'b0, REG_STATUS, '0, rdata, error, timed_out);
      if (timed_out || $isunknown(rdata) || $isunknown(error)) begin
        read_miss($sformatf("STATUS read gave %h, apb_pslverr %b", rdata, error));
        return;
      end
      ok = rdata[0] && !rdata[2];
    end
  endtask

  // ---------------------------------------------------------------------------
  // internal control registers, RTL only

  int internal_checked = 0;
  int internal_unknown = 0;
  string internal_list = "";

  task automatic internal(input string name, input bit unknown);
    internal_checked++;
    if (unknown) begin
      internal_unknown++;
      if (internal_unknown <= 6) internal_list = {internal_list, " ", name};
    end
  endtask

`ifdef XSIM_RTL
  `define XSIM_REG(path) internal(`"path`", $isunknown(dut.path))

  task automatic check_internal();
    internal_checked = 0;
    internal_unknown = 0;
    internal_list = "";
    `XSIM_REG(u_core_reset_sync.stage_q);
    `XSIM_REG(u_apb_reset_sync.stage_q);
    `XSIM_REG(partition_rst_n_q);

    `XSIM_REG(u_distributor.tready_q);
    `XSIM_REG(u_distributor.in_block_q);
    `XSIM_REG(u_distributor.dropping_q);
    `XSIM_REG(u_distributor.hold_q);
    `XSIM_REG(u_distributor.plane_q);
    `XSIM_REG(u_distributor.tile_q);
    `XSIM_REG(u_distributor.seq_q);
    `XSIM_REG(u_distributor.started_q);
    `XSIM_REG(u_distributor.malformed_q);
    `XSIM_REG(u_distributor.idle_count_q);
    `XSIM_REG(u_distributor.open_bank_q);
    `XSIM_REG(u_distributor.open_eob_q);
    `XSIM_REG(u_distributor.pending_q);
    `XSIM_REG(u_distributor.bank_blocks_q);
    `XSIM_REG(u_distributor.bank_malformed_q);
    `XSIM_REG(u_distributor.gen_load[0].part_valid_q);
    `XSIM_REG(u_distributor.gen_load[1].part_valid_q);
    `XSIM_REG(u_distributor.gen_load[2].part_valid_q);
    `XSIM_REG(u_distributor.gen_load[3].part_valid_q);

    `XSIM_REG(u_sequencer.active_q);
    `XSIM_REG(u_sequencer.slot_q);
    `XSIM_REG(u_sequencer.step_q);
    `XSIM_REG(u_sequencer.tile_q);
    `XSIM_REG(u_sequencer.phase_q);
    `XSIM_REG(u_sequencer.credits_q);
    `XSIM_REG(u_sequencer.active_set_q);
    `XSIM_REG(u_sequencer.copied_q);
    `XSIM_REG(u_sequencer.ack_q);
    `XSIM_REG(u_sequencer.search_valid_o);
    `XSIM_REG(u_sequencer.codebook_read_o);
    `XSIM_REG(u_sequencer.stopped_o);
    `XSIM_REG(u_sequencer.gen_set[0].rates_q);
    `XSIM_REG(u_sequencer.gen_set[1].rates_q);

    `XSIM_REG(u_codebook.window_write_q);
    `XSIM_REG(u_codebook.window_ack_q);
    `XSIM_REG(u_codebook.read_q);

    `XSIM_REG(u_collector.read_ptr_q);
    `XSIM_REG(u_collector.write_ptr_q);
    `XSIM_REG(u_collector.fill_q);
    `XSIM_REG(u_collector.out_valid_q);
    `XSIM_REG(u_collector.result_taken_o);

    `XSIM_REG(u_apb_regs.state_q);
    `XSIM_REG(u_apb_regs.enable_q);
    `XSIM_REG(u_apb_regs.commit_req_q);
    `XSIM_REG(u_apb_regs.commit_dropped_q);
    `XSIM_REG(u_apb_regs.window_req_q);
    `XSIM_REG(u_apb_regs.size_clear_q);
    `XSIM_REG(u_apb_regs.cb_addr_q);
    `XSIM_REG(u_apb_regs.write_q);
    `XSIM_REG(u_apb_regs.data_rst_n_q);
    `XSIM_REG(u_apb_regs.clear_seen_q);
    `XSIM_REG(u_apb_regs.size_error_q);
    `XSIM_REG(u_apb_regs.rates);
    `XSIM_REG(u_apb_regs.cb_data);
    `XSIM_REG(u_apb_regs.u_core_reset_sync.stage_q);
    `XSIM_REG(u_apb_regs.u_sync_to_pclk.q_o);
    `XSIM_REG(u_apb_regs.u_sync_to_clk.q_o);

    `XSIM_REG(u_partition0.rst_n_q);
    `XSIM_REG(u_partition0.load_valid_q);
    `XSIM_REG(u_partition0.search_valid_q);
    `XSIM_REG(u_partition0.stage_valid_q);
    `XSIM_REG(u_partition0.stage_half_q);
    `XSIM_REG(u_partition0.u_cost.done_q);
    `XSIM_REG(u_partition0.u_cost.finish_q);
    `XSIM_REG(u_partition0.u_cost.result_valid_o);
    `XSIM_REG(u_partition1.rst_n_q);
    `XSIM_REG(u_partition1.load_valid_q);
    `XSIM_REG(u_partition1.search_valid_q);
    `XSIM_REG(u_partition1.stage_valid_q);
    `XSIM_REG(u_partition1.stage_half_q);
    `XSIM_REG(u_partition1.u_cost.done_q);
    `XSIM_REG(u_partition1.u_cost.finish_q);
    `XSIM_REG(u_partition1.u_cost.result_valid_o);
    `XSIM_REG(u_partition2.rst_n_q);
    `XSIM_REG(u_partition2.load_valid_q);
    `XSIM_REG(u_partition2.search_valid_q);
    `XSIM_REG(u_partition2.stage_valid_q);
    `XSIM_REG(u_partition2.stage_half_q);
    `XSIM_REG(u_partition2.u_cost.done_q);
    `XSIM_REG(u_partition2.u_cost.finish_q);
    `XSIM_REG(u_partition2.u_cost.result_valid_o);
    `XSIM_REG(u_partition3.rst_n_q);
    `XSIM_REG(u_partition3.load_valid_q);
    `XSIM_REG(u_partition3.search_valid_q);
    `XSIM_REG(u_partition3.stage_valid_q);
    `XSIM_REG(u_partition3.stage_half_q);
    `XSIM_REG(u_partition3.u_cost.done_q);
    `XSIM_REG(u_partition3.u_cost.finish_q);
    `XSIM_REG(u_partition3.u_cost.result_valid_o);
  endtask
`else
  task automatic check_internal();
  endtask
`endif

  task automatic report_internal(input string name);
`ifdef XSIM_RTL
    check_internal();
    if (internal_unknown == 0)
      report(name, 1'b1, $sformatf("%0d control registers known", internal_checked));
    else
      report(name, 1'b0, $sformatf("%0d of %0d control registers X:%s", internal_unknown, internal_checked, internal_list));
`endif
  endtask

  // ---------------------------------------------------------------------------
  // one 8x8 block after the reset: the result beat must be whole

  // Inputs change on the falling edge, and tready, which does not depend on
  // tvalid, is read there for the rising edge that follows.
  task automatic send_block();
    for (int beat = 0; beat < 12; beat++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tuser = {1'b1, 5'd8, 2'd0};
      s_axis_tlast = beat == 11;
      for (int pixel = 0; pixel < 16; pixel++)
        s_axis_tdata[16 * pixel +: 16] = (beat < 8) ? 16'(24576 + 16 * (beat * 16 + pixel)) : 16'(beat * 16 + pixel);
      while (s_axis_tready !== 1'b1) @(negedge clk);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic block_after_reset();
    logic [63:0] beat;
    bit ok;
    bit got;
    string text;

    wait_stopped(ok);
    if (!ok) begin
      report("block", 1'b0, "STOPPED did not rise after the reset");
      return;
    end

    // codebook rows of the 8x8 size, all weights 32
    write_expect(REG_CB_ADDR, FIRST_8X8_ROW, "CB_ADDR write");
    for (int k = 0; k < 4; k++) write_expect(REG_CB_DATA0 + 12'(4 * k), 32'h2020_2020, "CB_DATA write");
    for (int row = 0; row < ROWS_8X8; row++) write_expect(REG_CB_WRITE, 32'd1, "CB_WRITE");
    write_expect(REG_CTRL, 32'd1, "CTRL write");

    fork
      send_block();
    join_none
    got = 1'b0;
    for (int cycle = 0; cycle < 2000 && !got; cycle++) begin
      @(negedge clk);
      if (m_axis_tvalid === 1'b1) begin
        got = 1'b1;
        beat = m_axis_tdata;
      end
    end
    if (!got) begin
      report("block", 1'b0, "no result beat for an 8x8 block within 2,000 cycles");
      return;
    end
    if ($isunknown(beat)) text = $sformatf("result beat %h has X bits", beat);
    else if (beat[15:0] !== 16'd0 || beat[17:16] !== 2'd0 || beat[56] !== 1'b0 || beat[63:57] !== 7'd0)
      text = $sformatf("result beat %h: seq %0d, size %0d, malformed %b after the reset", beat, beat[15:0], beat[17:16], beat[56]);
    else if (beat[31:26] > 6'd35) text = $sformatf("result beat %h: candidate %0d", beat, beat[31:26]);
    else text = "";
    if (text == "") text = $sformatf("result beat %h, candidate %0d, cost %0d", beat, beat[31:26], beat[55:32]);
    else ok = 1'b0;
    report("block", ok, text);
  endtask

  // ---------------------------------------------------------------------------
  // sequence

  string sequence_name = "warm";
  bit with_block = 1'b1;

  task automatic check_gates(input string when);
    #0.001;
    report("assert", s_axis_tready === 1'b0 && m_axis_tvalid === 1'b0 && apb_pready === 1'b0,
           $sformatf("%s: s_axis_tready %b, m_axis_tvalid %b, apb_pready %b", when, s_axis_tready, m_axis_tvalid, apb_pready));
  endtask

  initial begin
    void'($value$plusargs("sequence=%s", sequence_name));
    if ($test$plusargs("no_block")) with_block = 1'b0;

    if (sequence_name == "cold") begin
      // asserted and released with no clock running; the clocks start afterwards
      clocks_on = 1'b0;
      #1.0;
      rst_n = 1'b0;
      presetn = 1'b0;
      check_gates("1 ps after both resets fell, no clock");
      #29.0;
      presetn = 1'b1;
      #3.1;
      rst_n = 1'b1;
      watching = 1'b1;
      #7.0;
      clocks_on = 1'b1;
    end else begin
      // both clocks running, resets asserted together between edges
      #20.1;
      rst_n = 1'b0;
      presetn = 1'b0;
      check_gates("1 ps after both resets fell");
      #55.2;
      rst_n = 1'b1;
      #6.4;
      presetn = 1'b1;
      watching = 1'b1;
    end

    // settle, then the control registers and the APB view of the reset
    repeat (60) @(posedge clk);
    repeat (4) @(posedge pclk);
    report_internal("internal");

    read_expect(REG_CTRL, 32'd0, '1);
    read_expect(REG_COMMIT, 32'd0, '1);
    read_expect(REG_CB_ADDR, 32'd0, '1);
    for (int k = 0; k < 4; k++) read_expect(REG_CB_DATA0 + 12'(4 * k), 32'd0, '1);
    read_expect(REG_CB_WRITE, 32'd0, '1);
    for (int i = 0; i < 36; i++) read_expect(REG_RATE0 + 12'(4 * i), 32'd0, '1);
    read_refused(REG_UNLISTED);
    read_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFA);
    if (read_misses == 0)
      report("reads", 1'b1, $sformatf("%0d registers read known and at their reset values", reads_done));
    else
      report("reads", 1'b0, $sformatf("%0d reads wrong, first: %s", read_misses, read_first));

    if (with_block) begin
      block_after_reset();
      repeat (40) @(posedge clk);
      report_internal("internal after block");
    end

    if (port_misses == 0)
      report("ports", 1'b1, $sformatf("%0d samples of s_axis_tready, m_axis_tvalid, m_axis_tdata, scan_out, apb_pready, apb_pslverr known", port_samples));
    else
      report("ports", 1'b0, $sformatf("%0d of %0d samples X, first: %s", port_misses, port_samples, first_miss));
    $display("XSIM DONE %0d failures", failures);
    $finish;
  end

  initial begin
    #300000.0;
    $display("XSIM TIMEOUT at %0.1f ns", $realtime);
    $finish;
  end

endmodule
