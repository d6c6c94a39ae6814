// Serandite-CWS top-level testbench; the run is chosen with +test=NAME
`timescale 1ns/1ps

module cws_tb;

  // case file limits
  localparam int MAX_BEATS = 32768;
  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_LINES = 16384;
  localparam int MAX_SETS = 8;
  localparam int CANDIDATES = 36;
  localparam int ROWS = 576;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_CB_ADDR = 12'h010;
  localparam logic [11:0] REG_CB_DATA0 = 12'h014;
  localparam logic [11:0] REG_CB_WRITE = 12'h024;
  localparam logic [11:0] REG_RATE0 = 12'h100;

  // STATUS bits
  localparam int ST_STOPPED = 0;
  localparam int ST_COMMIT_PENDING = 1;
  localparam int ST_CORE_RESET = 2;
  localparam int ST_SIZE_ERROR = 3;
  localparam int ST_COMMIT_DROPPED = 4;

  // The sequencer loads the last command of a slot into its output register at edge X. The codebook
  // SRAMs take that row at X+1 (edge -1 of the latency table) and the bank SRAMs at X+2 (edge 0), so
  // partition 0's result is on m_axis from X+14 (edge 12) and is taken at X+15, and partitions 1 to 3
  // follow one edge apart. A batch that closes with no search running has its first command loaded at
  // the edge after the one at which the distributor takes its last beat from the input register. The
  // first result of such a slot is therefore taken 36*T + 15 edges after that take, and 36*T + 16
  // after the port accepted the beat when the stream did not wait. Between two slots the first
  // results are 36*T apart (T of the later slot) plus the idle cycles the sequencer left.
  localparam int RESULT_LATENCY = 14;
  localparam int START_EDGES = 1;

  // s_axis_tready rises after this many clk edges that follow the rst_n release
  localparam int READY_EDGES = 5;

  // result fields checked for a malformed block: reserved, malformed, size and seq
  localparam logic [63:0] MASK_ALL = '1;
  localparam logic [63:0] MASK_MALFORMED = 64'hFF00_0000_0003_FFFF;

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
  logic m_axis_tready = 1'b0;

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
  // clocks

  real clk_period = 0.892;
  int lanes = 16;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk rises first at 3.3 ns so that its edges drift across the clk cycle
  localparam real PCLK_FIRST_RISE = 3.3;

  initial begin
    #(PCLK_FIRST_RISE);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // edge n of clk (counted from 0) falls at (n + 0.5) * clk_period
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic int slot_cycles(input int tiles);
    return 36 * tiles * 16 / lanes;
  endfunction

  // Batch sizes and idle cycles follow from slot_cycles against the next slot's beats, so a few
  // expectations are given for 8, 16 and 32 lanes.
  function automatic int by_lanes(input int at8, input int at16, input int at32);
    return (lanes == 8) ? at8 : (lanes == 32) ? at32 : at16;
  endfunction

  // ---------------------------------------------------------------------------
  // verdict

  string test_name = "";
  int errors = 0;
  bit armed = 1'b0;
  bit finished = 1'b0;

  // $finish still completes the current time step, so later reports are held back
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic fail(input string reason);
    errors++;
    if (!finished) $display("BENCH FAIL %s at cycle %0d (%0.3f ns)", reason, cycle, $realtime);
    if (errors >= 6) finish_run();
  endtask

  task automatic fatal(input string reason);
    fail(reason);
    finish_run();
  endtask

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  // ---------------------------------------------------------------------------
  // case data

  string case_dir = "tests/cases";
  logic [267:0] beat_mem [MAX_BEATS];
  logic [63:0] expect_mem [MAX_LINES];
  logic [63:0] expect_alt_mem [MAX_LINES];
  logic [15:0] rate_mem [MAX_SETS * CANDIDATES];
  logic [31:0] count_mem [3];
  logic [111:0] codebook [ROWS];
  logic [111:0] codebook_alt [ROWS];
  int case_beats = 0;
  int case_blocks = 0;
  int case_sets = 0;
  int block_first [MAX_BLOCKS];
  int block_beats [MAX_BLOCKS];
  int block_count = 0;

  function automatic int tiles_of(input int size);
    case (size)
      0: return 4;
      1, 2: return 8;
      default: return 16;
    endcase
  endfunction

  // first codebook row of each size code
  function automatic int row_base(input int size);
    case (size)
      3: return 0;
      2: return 256;
      1: return 384;
      default: return 512;
    endcase
  endfunction

  function automatic int block_size(input int b);
    return int'(beat_mem[block_first[b]][257:256]);
  endfunction

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fatal({"missing case file ", path});
    $fclose(fd);
  endtask

  task automatic load_codebooks_body(input bit with_alt);
    string path;
    path = {case_dir, "/codebook.hex"};
    require_file(path);
    for (int r = 0; r < ROWS; r++) codebook[r] = '0;
    $readmemh(path, codebook);
    if (with_alt) begin
      path = {case_dir, "/codebook_alt.hex"};
      require_file(path);
      for (int r = 0; r < ROWS; r++) codebook_alt[r] = '0;
      $readmemh(path, codebook_alt);
    end
  endtask

  task automatic load_case_body(input string name, input bit with_alt, input bit well_formed);
    string base;
    int first;
    base = {case_dir, "/", name};
    require_file({base, ".count.hex"});
    require_file({base, ".beats.hex"});
    require_file({base, ".rates.hex"});
    require_file({base, ".expect.hex"});
    if (with_alt) require_file({base, ".expect_alt.hex"});

    for (int i = 0; i < 3; i++) count_mem[i] = '0;
    $readmemh({base, ".count.hex"}, count_mem);
    case_beats = int'(count_mem[0]);
    case_blocks = int'(count_mem[1]);
    case_sets = int'(count_mem[2]);
    if (case_beats < 1 || case_beats > MAX_BEATS || case_blocks < 1 || case_blocks > MAX_BLOCKS
        || case_sets < 1 || case_sets > MAX_SETS || case_blocks * case_sets > MAX_LINES)
      fatal($sformatf("%s.count.hex: %0d beats, %0d blocks, %0d sets is out of range",
                      name, case_beats, case_blocks, case_sets));

    for (int i = 0; i < MAX_BEATS; i++) beat_mem[i] = '0;
    for (int i = 0; i < MAX_LINES; i++) begin
      expect_mem[i] = '1;
      expect_alt_mem[i] = '1;
    end
    $readmemh({base, ".beats.hex"}, beat_mem);
    $readmemh({base, ".rates.hex"}, rate_mem);
    $readmemh({base, ".expect.hex"}, expect_mem);
    if (with_alt) $readmemh({base, ".expect_alt.hex"}, expect_alt_mem);

    // blocks as the file delimits them with tlast
    block_count = 0;
    first = 0;
    for (int i = 0; i < case_beats; i++) begin
      if (beat_mem[i][264]) begin
        if (block_count < MAX_BLOCKS) begin
          block_first[block_count] = first;
          block_beats[block_count] = i - first + 1;
        end
        block_count++;
        first = i + 1;
      end
    end

    // the files must agree with each other and with the stream format
    if (beat_mem[case_beats - 1][264] !== 1'b1)
      fatal($sformatf("%s.beats.hex: the last beat has no tlast", name));
    for (int b = 0; b < case_blocks; b++) begin
      for (int k = 0; k < case_sets; k++) begin
        if (expect_mem[b * case_sets + k][15:0] !== 16'(b) || expect_mem[b * case_sets + k][63:57] !== '0)
          fatal($sformatf("%s.expect.hex: line %0d is not the result of block %0d", name, b * case_sets + k, b));
      end
    end
    if (well_formed) begin
      if (block_count != case_blocks)
        fatal($sformatf("%s: %0d blocks delimited by tlast, count file says %0d", name, block_count, case_blocks));
      for (int b = 0; b < case_blocks; b++) begin
        if (block_beats[b] != 3 * tiles_of(block_size(b)))
          fatal($sformatf("%s: block %0d has %0d beats for size code %0d", name, b, block_beats[b], block_size(b)));
      end
    end
    $display("case %s: %0d beats, %0d blocks, %0d rate sets", name, case_beats, case_blocks, case_sets);
  endtask

  // ---------------------------------------------------------------------------
  // bench's own scoring

  function automatic int hadamard(input int i, input int k);
    return ($countones(i & k) % 2 == 1) ? -1 : 1;
  endfunction

  function automatic int blend(input int p0, input int p1, input int m);
    int b;
    int q;
    b = (64 * p1 + m * (p0 - p1)) >>> 6;
    q = (b - 24576 + 8) >>> 4;
    if (q < 0) q = 0;
    if (q > 1023) q = 1023;
    return q;
  endfunction

  function automatic int tile_satd(input int residual [16], input int n);
    /*verilator no_inline_task*/
    int partial [16];
    int acc;
    int sum;
    for (int i = 0; i < n; i++) begin
      for (int j = 0; j < n; j++) begin
        acc = 0;
        for (int k = 0; k < n; k++) acc += hadamard(i, k) * residual[4 * k + j];
        partial[4 * i + j] = acc;
      end
    end
    sum = 0;
    for (int i = 0; i < n; i++) begin
      for (int j = 0; j < n; j++) begin
        acc = 0;
        for (int k = 0; k < n; k++) acc += partial[4 * i + k] * hadamard(k, j);
        sum += (acc < 0) ? -acc : acc;
      end
    end
    return sum;
  endfunction

  // Result beat of one block, seq 0. rows holds the codebook rows of the block's size. The loop bounds
  // come in as arguments so that Verilator keeps the loops instead of unrolling them.
  function automatic logic [63:0] score_block(input logic [255:0] words [48], input logic [7:0] user,
                                              input logic [15:0] rates [CANDIDATES], input logic [111:0] rows [256],
                                              input int candidates, input int pixels);
    /*verilator no_inline_task*/
    int size;
    int tiles;
    int weight;
    int m;
    int m38;
    int p0;
    int p1;
    int source;
    int best;
    int difference;
    logic [111:0] row;
    longint cost [CANDIDATES];
    int residual [16];
    logic [63:0] result;

    size = int'(user[1:0]);
    weight = int'(user[6:2]);
    if (weight > 16) weight = 16;
    tiles = tiles_of(size);
    for (int c = 0; c < candidates; c++) cost[c] = longint'(rates[c]);
    row = '0;

    for (int t = 0; t < tiles; t++) begin
      for (int c = 0; c < candidates; c++) begin
        if (c >= 4) row = rows[((c - 4) % 16) * tiles + t];
        for (int i = 0; i < pixels; i++) begin
          p0 = int'(words[t][16 * i +: 16]);
          p1 = int'(words[tiles + t][16 * i +: 16]);
          source = int'(words[2 * tiles + t][16 * i +: 10]);
          difference = (p0 > p1) ? p0 - p1 : p1 - p0;
          m38 = 38 + (((difference + 32) >> 6) >> 4);
          if (m38 > 64) m38 = 64;
          if (c == 0) m = 32;
          else if (c == 1) m = 4 * weight;
          else if (c == 2) m = m38;
          else if (c == 3) m = 64 - m38;
          else begin
            m = int'(row[7 * i +: 7]);
            if (m > 64) m = 64;
            if (c >= 20) m = 64 - m;
          end
          residual[i] = source - blend(p0, p1, m);
        end
        cost[c] += tile_satd(residual, 4);
      end
    end

    // lowest (cost, index)
    best = 0;
    for (int c = 1; c < candidates; c++) if (cost[c] < cost[best]) best = c;

    result = '0;
    result[17:16] = 2'(size);
    result[20:18] = (best < 4) ? 3'(best) : 3'd4;
    result[24:21] = (best < 4) ? 4'd0 : 4'((best - 4) % 16);
    result[25] = (best >= 20);
    result[31:26] = 6'(best);
    result[55:32] = 24'(cost[best]);
    return result;
  endfunction

  // block b of the loaded case under rate set 'set' (all zero when set < 0), seq = b
  function automatic logic [63:0] own_result(input int b, input int set, input bit alt_codebook);
    logic [255:0] words [48];
    logic [15:0] rates [CANDIDATES];
    logic [111:0] rows [256];
    logic [7:0] user;
    logic [63:0] result;
    int size;
    user = beat_mem[block_first[b]][263:256];
    size = int'(user[1:0]);
    for (int i = 0; i < 48; i++) words[i] = (i < block_beats[b]) ? beat_mem[block_first[b] + i][255:0] : '0;
    for (int c = 0; c < CANDIDATES; c++) rates[c] = (set < 0) ? 16'd0 : rate_mem[set * CANDIDATES + c];
    for (int r = 0; r < 256; r++) begin
      if (r < 16 * tiles_of(size)) rows[r] = alt_codebook ? codebook_alt[row_base(size) + r] : codebook[row_base(size) + r];
      else rows[r] = '0;
    end
    result = score_block(words, user, rates, rows, CANDIDATES, 16);
    result[15:0] = 16'(b);
    return result;
  endfunction

  function automatic string describe(input logic [63:0] r);
    return $sformatf("seq %0d size %0d cand %0d cost %0d type %0d wedge %0d/%0d malformed %0d",
                     r[15:0], r[17:16], r[31:26], r[55:32], r[20:18], r[24:21], r[25], r[56]);
  endfunction

  // ---------------------------------------------------------------------------
  // prediction stream driver

  typedef struct {
    logic [255:0] data;
    logic [7:0] user;
    logic last;
    int idle;
    bit hold;
  } tx_entry_t;

  tx_entry_t tx_queue [$];
  int tx_gap_percent = 0;
  int tx_idle_left = 0;
  bit tx_release = 1'b0;
  longint tx_beats = 0;
  longint tx_accept_time [$];
  longint tx_block_end [$];
  int tx_block_last [$];
  int tx_block_beats = 0;
  int unsigned tx_random = 32'h2545_f491;

  // Every accepted beat waits in the input register until the distributor takes it. s_axis_tready is
  // high only while that register is empty or its beat is taken in the same cycle, so a held beat is
  // taken at the first edge after its accept with s_axis_tready high. A core reset drops it (-1).
  bit tx_held = 1'b0;
  longint tx_take_time [$];

  always @(posedge clk) begin
    bit accepted;
    bit present;
    accepted = s_axis_tvalid && s_axis_tready;
    if (armed && rst_n && tx_held && s_axis_tready) begin
      tx_take_time.push_back(cycle);
      tx_held = 1'b0;
    end
    if (armed && accepted) begin
      if (!rst_n) fail("s_axis beat accepted while rst_n is low");
      tx_beats++;
      tx_accept_time.push_back(cycle);
      tx_held = 1'b1;
      tx_block_beats = s_axis_tlast ? 0 : tx_block_beats + 1;
      if (s_axis_tlast) begin
        tx_block_end.push_back(cycle);
        tx_block_last.push_back(int'(tx_beats) - 1);
      end
      if (tx_queue.size() > 0) void'(tx_queue.pop_front());
    end

    // an offered beat stays until taken, unless the core reset drops it
    if (!(s_axis_tvalid && !accepted && rst_n)) begin
      present = 1'b0;
      while (!present && tx_idle_left == 0 && tx_queue.size() > 0) begin
        if (tx_queue[0].idle > 0) begin
          tx_idle_left = tx_queue[0].idle;
          void'(tx_queue.pop_front());
        end else if (tx_queue[0].hold) begin
          if (!tx_release) break;
          tx_release = 1'b0;
          void'(tx_queue.pop_front());
        end else begin
          present = 1'b1;
        end
      end
      if (tx_idle_left > 0) begin
        tx_idle_left--;
        present = 1'b0;
      end
      if (present && tx_gap_percent > 0) begin
        tx_random = xorshift(tx_random);
        if (tx_random % 100 < tx_gap_percent) present = 1'b0;
      end
      s_axis_tvalid <= present;
      if (present) begin
        s_axis_tdata <= tx_queue[0].data;
        s_axis_tuser <= tx_queue[0].user;
        s_axis_tlast <= tx_queue[0].last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // result monitor

  typedef struct {
    logic [63:0] data;
    logic [63:0] alt;
    logic [63:0] mask;
    bit has_alt;
  } expect_t;

  expect_t expect_queue [$];
  longint rx_time [$];
  realtime rx_ns [$];
  logic [63:0] rx_data [$];
  int rx_match [$];
  int rx_ready_percent = 100;
  int unsigned rx_random = 32'h9e37_79b9;
  bit rx_stalled = 1'b0;
  logic [63:0] rx_stalled_data = '0;
  bit core_reset_seen = 1'b0;
  int since_release = 1000;
  int release_edges = -1;
  bit release_scan = 1'b0;
  bit ctrl_enable = 1'b0;
  int releases_timed [2] = '{0, 0};

  task automatic take_result(input logic [63:0] got);
    expect_t e;
    bit primary;
    bit alternative;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected result beat %h (%s)", got, describe(got)));
      return;
    end
    e = expect_queue.pop_front();
    primary = ((got ^ e.data) & e.mask) == '0;
    alternative = e.has_alt && (((got ^ e.alt) & e.mask) == '0);
    if (!primary && !alternative) begin
      if (e.has_alt)
        fail($sformatf("result %0d is %s, expected %s or %s", rx_data.size(), describe(got),
                       describe(e.data), describe(e.alt)));
      else
        fail($sformatf("result %0d is %s, expected %s", rx_data.size(), describe(got), describe(e.data)));
    end
    rx_time.push_back(cycle);
    rx_ns.push_back($realtime);
    rx_data.push_back(got);
    rx_match.push_back((primary ? 1 : 0) + (alternative ? 2 : 0));
  endtask

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    if (tx_held) tx_take_time.push_back(-1);
    tx_held = 1'b0;
    tx_block_beats = 0;
    #0.001;
    if (armed && s_axis_tready) fail("s_axis_tready did not fall with rst_n");
    if (armed && m_axis_tvalid) fail("m_axis_tvalid did not fall with rst_n");
  end

  always @(posedge clk) begin
    if (armed) begin
      if (!rst_n && s_axis_tready) fail("s_axis_tready high while rst_n is low");
      if (!rst_n && m_axis_tvalid) fail("m_axis_tvalid high while rst_n is low");
      if (!rst_n) begin
        since_release = 0;
      end else begin
        if (since_release < 2 && s_axis_tready && !scan_mode)
          fail("s_axis_tready high within two cycles of the rst_n release");
        if (since_release < 1000) since_release++;
      end
      if (rx_stalled && rst_n && !core_reset_seen) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tdata !== rx_stalled_data) fail("m_axis_tdata changed before its beat was taken");
      end
      if (m_axis_tvalid && m_axis_tready && rst_n) take_result(m_axis_tdata);
      core_reset_seen = 1'b0;
      rx_stalled = m_axis_tvalid && !m_axis_tready && rst_n;
      rx_stalled_data = m_axis_tdata;
    end
    rx_random = xorshift(rx_random);
    m_axis_tready <= (rx_random % 100) < rx_ready_percent;
    if (rst_n && release_edges >= 0 && release_edges <= READY_EDGES) release_edges++;
  end

  // s_axis_tready after the rst_n release, whatever ENABLE says, as the input register starts empty.
  // release_edges counts the clk edges since the release and is checked between edges.
  always @(posedge rst_n) begin
    release_edges = 0;
    release_scan = scan_mode;
  end

  always @(negedge rst_n) release_edges = -1;

  always @(negedge clk) begin
    if (armed && rst_n && !release_scan && !scan_mode && release_edges >= 0 && release_edges <= READY_EDGES) begin
      if (release_edges < READY_EDGES && s_axis_tready)
        fail($sformatf("s_axis_tready high after %0d clk edges from the rst_n release", release_edges));
      if (release_edges == READY_EDGES) begin
        if (!s_axis_tready) fail("s_axis_tready still low after the fifth clk edge from the rst_n release");
        else releases_timed[ctrl_enable]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB master: drives on falling pclk edges, reads what the rising edge saw

  logic apb_done = 1'b0;
  logic [31:0] apb_rdata = '0;
  logic apb_error = 1'b0;
  realtime apb_idle_since = -1.0;
  logic [31:0] cb_data_shadow [4] = '{default: '0};

  always @(posedge pclk) begin
    if (armed && !presetn && apb_pready) fail("apb_pready high while presetn is low");
    apb_done <= apb_psel && apb_penable && apb_pready;
    apb_rdata <= apb_prdata;
    apb_error <= apb_pslverr;
  end

  realtime presetn_rise_time = 0.0;
  always @(posedge presetn) presetn_rise_time = $realtime;

  always @(negedge presetn) begin
    ctrl_enable = 1'b0;
    #0.001;
    if (armed && apb_pready) fail("apb_pready did not fall with presetn");
  end

  // One access at a time: the tasks below post a request and wait for this process to complete it.
  // apb_response_cycles counts the access cycles of the last transfer, 1 for no wait state.
  bit apb_request_write = 1'b0;
  logic [11:0] apb_request_addr = '0;
  logic [31:0] apb_request_data = '0;
  int apb_requests = 0;
  int apb_completions = 0;
  logic [31:0] apb_response_data = '0;
  bit apb_response_error = 1'b0;
  int apb_response_cycles = 0;
  event apb_access_phase;
  bit apb_abandon = 1'b0;

  initial begin
    int waited;
    realtime setup_time;
    forever begin
      wait (apb_requests != apb_completions);
      if ($realtime != apb_idle_since) @(negedge pclk);
      setup_time = $realtime;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_addr;
      apb_pwdata = apb_request_data;
      @(negedge pclk);
      apb_penable = 1'b1;
      -> apb_access_phase;
      waited = 0;
      do begin
        @(negedge pclk);
        waited++;
        if (waited > 300)
          fatal($sformatf("APB access to %h set up at %0.1f ns never completed (presetn last rose at %0.1f ns)",
                          apb_paddr, setup_time, presetn_rise_time));
      end while (!apb_done && !apb_abandon);
      apb_response_data = apb_rdata;
      apb_response_error = apb_error || apb_abandon;
      apb_response_cycles = waited;
      if (apb_pwrite && apb_paddr[11:2] == REG_CTRL[11:2] && !apb_response_error) ctrl_enable = apb_pwdata[0];
      apb_abandon = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_idle_since = $realtime;
      apb_completions++;
    end
  end

  task automatic apb_start(input bit write, input logic [11:0] addr, input logic [31:0] data);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_data = data;
    apb_requests++;
    @(apb_access_phase);
  endtask

  task automatic apb_finish(output logic [31:0] rdata, output bit err);
    wait (apb_completions == apb_requests);
    rdata = apb_response_data;
    err = apb_response_error;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit err);
    apb_request_write = 1'b1;
    apb_request_addr = addr;
    apb_request_data = data;
    apb_requests++;
    wait (apb_completions == apb_requests);
    err = apb_response_error;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit err);
    apb_request_write = 1'b0;
    apb_request_addr = addr;
    apb_request_data = '0;
    apb_requests++;
    wait (apb_completions == apb_requests);
    data = apb_response_data;
    err = apb_response_error;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit err;
    apb_write(addr, data, err);
    if (err) fail({what, " was refused with apb_pslverr"});
  endtask

  task automatic write_refused(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit err;
    apb_write(addr, data, err);
    if (!err) fail({what, " completed without apb_pslverr"});
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_read(addr, data, err);
    if (err) fail($sformatf("read of %h was refused with apb_pslverr", addr));
  endtask

  task automatic read_expect_body(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                                  input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (((data ^ expected) & mask) != '0)
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  task automatic status_bit(input int index, output bit value);
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    value = data[index];
  endtask

  task automatic wait_status_body(input int index, input bit value, input int limit, input string what);
    bit seen;
    for (int i = 0; ; i++) begin
      status_bit(index, seen);
      if (seen == value) break;
      if (i >= limit) fatal({"timed out waiting for ", what});
    end
  endtask

  task automatic check_status_body(input int index, input bit value, input string what);
    bit seen;
    status_bit(index, seen);
    if (seen != value) fail($sformatf("STATUS bit %0d is %0d: %s", index, seen, what));
  endtask

  // ---------------------------------------------------------------------------
  // programming

  function automatic logic [31:0] cb_word(input logic [111:0] row, input int k);
    logic [31:0] word;
    word = '0;
    for (int j = 0; j < 4; j++) word[8 * j +: 7] = row[7 * (4 * k + j) +: 7];
    return word;
  endfunction

  task automatic set_window_body(input int row, input bit alt);
    logic [31:0] word;
    for (int k = 0; k < 4; k++) begin
      word = cb_word(alt ? codebook_alt[row] : codebook[row], k);
      if (word != cb_data_shadow[k]) begin
        write_ok(REG_CB_DATA0 + 12'(4 * k), word, "CB_DATA write");
        cb_data_shadow[k] = word;
      end
    end
  endtask

  task automatic program_rows_body(input int first, input int last, input bit alt);
    write_ok(REG_CB_ADDR, first, "CB_ADDR write");
    for (int r = first; r <= last; r++) begin
      set_window_body(r, alt);
      write_ok(REG_CB_WRITE, 0, $sformatf("window write of row %0d", r));
    end
    read_expect_body(REG_CB_ADDR, last + 1, 32'h3ff, "CB_ADDR after the window writes");
  endtask

  // only the rows of the sizes the case uses
  task automatic program_case_rows_body();
    bit used [4];
    used = '{default: 1'b0};
    for (int b = 0; b < case_blocks; b++) used[block_size(b)] = 1'b1;
    if (used[3] && used[2] && used[1]) program_rows_body(0, 511, 1'b0);
    else begin
      if (used[3]) program_rows_body(0, 255, 1'b0);
      if (used[2]) program_rows_body(256, 383, 1'b0);
      if (used[1]) program_rows_body(384, 511, 1'b0);
    end
    if (used[0]) program_rows_body(512, 575, 1'b0);
  endtask

  // set < 0 stages zeros
  task automatic stage_rates_body(input int set);
    for (int i = 0; i < CANDIDATES; i++)
      write_ok(REG_RATE0 + 12'(4 * i), (set < 0) ? 16'd0 : rate_mem[set * CANDIDATES + i],
               $sformatf("RATE[%0d] write", i));
  endtask

  task automatic commit_set_body(input int set);
    stage_rates_body(set);
    write_ok(REG_COMMIT, 1, "COMMIT");
    wait_status_body(ST_COMMIT_PENDING, 1'b0, 300, "the commit to be taken");
  endtask

  task automatic enable_core();
    write_ok(REG_CTRL, 1, "CTRL write");
  endtask

  task automatic stop_core_body();
    write_ok(REG_CTRL, 0, "CTRL write");
    wait_status_body(ST_STOPPED, 1'b1, 400, "STOPPED");
  endtask

  // ---------------------------------------------------------------------------
  // resets

  task automatic start_up_body();
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    armed = 1'b1;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_pclk(3);
    wait_status_body(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall after the start");
    wait_status_body(ST_STOPPED, 1'b1, 20, "STOPPED after the start");
    read_expect_body(REG_CTRL, 0, 32'h1, "CTRL after reset");
  endtask

  int next_seq = 0;

  // The core drops everything it holds, so what was queued is dropped here too.
  task automatic core_reset_assert(input bit after_rise, input real phase);
    if (after_rise) @(posedge clk);
    else @(negedge clk);
    #(phase * clk_period);
    rst_n = 1'b0;
    tx_queue.delete();
    expect_queue.delete();
    tx_release = 1'b0;
    next_seq = 0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // traffic

  task automatic wait_clk(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_pclk(input int n);
    repeat (n) @(negedge pclk);
  endtask

  function automatic logic [63:0] file_expect(input int b, input int set, input bit alt);
    return alt ? expect_alt_mem[b * case_sets + set] : expect_mem[b * case_sets + set];
  endfunction

  task automatic push_expect(input logic [63:0] data, input logic [63:0] alt, input bit has_alt);
    expect_t e;
    e.data = {data[63:16], 16'(next_seq)};
    e.alt = {alt[63:16], 16'(next_seq)};
    e.has_alt = has_alt;
    e.mask = data[56] ? MASK_MALFORMED : MASK_ALL;
    expect_queue.push_back(e);
    next_seq++;
  endtask

  task automatic queue_idle(input int cycles);
    tx_entry_t entry;
    entry.data = '0;
    entry.user = '0;
    entry.last = 1'b0;
    entry.idle = cycles;
    entry.hold = 1'b0;
    tx_queue.push_back(entry);
  endtask

  task automatic queue_hold();
    tx_entry_t entry;
    entry.data = '0;
    entry.user = '0;
    entry.last = 1'b0;
    entry.idle = 0;
    entry.hold = 1'b1;
    tx_queue.push_back(entry);
  endtask

  // eob: -1 as in the file, 0 cleared, 1 set. scramble: noise in the bits the core must ignore.
  task automatic queue_beats(input int b, input int eob, input bit hold_last, input bit scramble);
    tx_entry_t entry;
    int n;
    int tiles;
    n = block_beats[b];
    tiles = tiles_of(block_size(b));
    for (int i = 0; i < n; i++) begin
      entry.data = beat_mem[block_first[b] + i][255:0];
      entry.user = beat_mem[block_first[b] + i][263:256];
      entry.last = beat_mem[block_first[b] + i][264];
      entry.idle = 0;
      entry.hold = 1'b0;
      if (i == 0 && eob >= 0) entry.user[7] = eob[0];
      if (scramble) begin
        tx_random = xorshift(tx_random);
        if (i > 0) entry.user = 8'(tx_random);
        if (i >= 2 * tiles)
          for (int p = 0; p < 16; p++) entry.data[16 * p + 10 +: 6] = 6'(tx_random >> (p % 26));
      end
      if (hold_last && i == n - 1) queue_hold();
      tx_queue.push_back(entry);
    end
  endtask

  task automatic queue_block(input int b, input int set, input int eob);
    queue_beats(b, eob, 1'b0, 1'b0);
    push_expect(file_expect(b, set, 1'b0), '0, 1'b0);
  endtask

  task automatic queue_file(input int set);
    for (int b = 0; b < case_blocks; b++) queue_block(b, set, -1);
  endtask

  task automatic wait_results_body(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (rx_data.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("%s: %0d of %0d results after %0d cycles", what, rx_data.size(), count, limit));
    end
  endtask

  // k counts blocks as tx_block_end does
  function automatic bit block_taken(input int k);
    return k < tx_block_last.size() && tx_block_last[k] < tx_take_time.size();
  endfunction

  function automatic longint block_take(input int k);
    return tx_take_time[tx_block_last[k]];
  endfunction

  // Stopped between blocks with beats offered all along: the port has accepted exactly the first beat
  // of the next block, which still waits in the input register, and every block ended since
  // block_base has its result, counted from result_base.
  task automatic check_held_beat(input string what, input int block_base, input int result_base);
    if (tx_block_beats != 1 || !tx_held)
      fail($sformatf("%s: %0d beats of the next block accepted and %0s held in the input register, expected one held",
                     what, tx_block_beats, tx_held ? "one" : "none"));
    if (rx_data.size() - result_base != tx_block_end.size() - block_base)
      fail($sformatf("%s: %0d blocks ended at the port and %0d results", what, tx_block_end.size() - block_base,
                     rx_data.size() - result_base));
  endtask

  // every queued beat taken and every expected result seen
  task automatic drain_body(input string what);
    int waited;
    int limit;
    limit = 4000 + 80 * tx_queue.size() + 200 * expect_queue.size();
    waited = 0;
    while (tx_queue.size() > 0 || expect_queue.size() > 0 || s_axis_tvalid) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fatal($sformatf("%s: %0d beats unsent and %0d results missing after %0d cycles", what,
                        tx_queue.size(), expect_queue.size(), limit));
    end
    wait_clk(40);
  endtask

  // ---------------------------------------------------------------------------
  // batch timing at m_axis (m_axis_tready held high)

  typedef struct {
    int blocks;
    int tiles;
    int gap;
    int after_block;
  } slot_t;

  slot_t plan [$];
  int plan_result0 = 0;
  int plan_block0 = 0;

  task automatic plan_begin();
    plan.delete();
    plan_result0 = rx_data.size();
    plan_block0 = tx_block_end.size();
  endtask

  // gap: idle cycles before the slot, or -1. after_block: the slot starts right after this
  // block's last beat (counted in the plan), or -1.
  task automatic plan_slot(input int blocks, input int size, input int gap, input int after_block);
    slot_t s;
    s.blocks = blocks;
    s.tiles = tiles_of(size);
    s.gap = gap;
    s.after_block = after_block;
    plan.push_back(s);
  endtask

  task automatic check_plan_body(input string what);
    int r;
    int k;
    longint previous;
    longint expected;
    longint taken;
    int total;
    r = plan_result0;
    previous = -1;
    total = 0;
    foreach (plan[i]) total += plan[i].blocks;
    if (rx_data.size() - plan_result0 != total) begin
      fail($sformatf("%s: %0d results, expected %0d", what, rx_data.size() - plan_result0, total));
      return;
    end
    foreach (plan[i]) begin
      for (int j = 1; j < plan[i].blocks; j++) begin
        if (rx_time[r + j] != rx_time[r + j - 1] + 1)
          fail($sformatf("%s: slot %0d result %0d taken %0d cycles after the one before", what, i, j,
                         rx_time[r + j] - rx_time[r + j - 1]));
      end
      // The stream never waits in these plans, so the distributor takes each beat one edge after the
      // port accepts it, and the result follows the accept by 36*T + 16. With 8 lanes the slot's last
      // command is loaded at the first of its two cycles, one edge earlier against slot_cycles.
      if (plan[i].after_block >= 0) begin
        k = plan_block0 + plan[i].after_block;
        if (!block_taken(k) || block_take(k) < 0) begin
          fail($sformatf("%s: the last beat of block %0d was never taken", what, plan[i].after_block));
        end else begin
          taken = block_take(k);
          if (taken != tx_block_end[k] + 1)
            fail($sformatf("%s: the last beat of block %0d waited %0d edges in the input register", what,
                           plan[i].after_block, taken - tx_block_end[k] - 1));
          expected = taken + slot_cycles(plan[i].tiles) + START_EDGES + RESULT_LATENCY - ((lanes == 8) ? 1 : 0);
          if (rx_time[r] != expected)
            fail($sformatf("%s: slot %0d first result %0d edges after block %0d's last beat was taken (%0d after its accept), expected %0d (36*T + %0d)",
                           what, i, rx_time[r] - taken, plan[i].after_block, rx_time[r] - tx_block_end[k],
                           expected - taken, START_EDGES + RESULT_LATENCY));
        end
      end
      if (plan[i].gap >= 0 && previous >= 0) begin
        expected = previous + slot_cycles(plan[i].tiles) + plan[i].gap;
        if (rx_time[r] != expected)
          fail($sformatf("%s: %0d idle cycles before slot %0d, expected %0d", what,
                         rx_time[r] - previous - slot_cycles(plan[i].tiles), i, plan[i].gap));
      end
      previous = rx_time[r];
      r += plan[i].blocks;
    end
    $display("%s: %0d slots timed, first result at edge %0d, last slot's at %0d", what, plan.size(),
             rx_time[plan_result0], previous);
  endtask

  // ---------------------------------------------------------------------------
  // batch rules at the ports, m_axis_tready held high

  // Results of one slot are taken on consecutive edges, and a slot's first command is loaded
  // slot_cycles + RESULT_LATENCY edges before its first result is taken. With 8 lanes the commands
  // come every other cycle, so the last one is loaded an edge earlier against the first. Each section
  // starts with the core idle, so its first block starts a batch.
  int stream_block0 = 0;
  int stream_result0 = 0;
  int stream_size [$];
  bit stream_eob [$];
  bit ready_watch = 1'b0;

  // s_axis_tready may only be low while a beat waits in the input register
  always @(negedge clk) begin
    if (armed && ready_watch && rst_n && release_edges > READY_EDGES && !scan_mode && !s_axis_tready && !tx_held)
      fail("s_axis_tready low with the input register empty");
  end

  task automatic stream_begin();
    stream_block0 = tx_block_end.size();
    stream_result0 = rx_data.size();
    stream_size.delete();
    stream_eob.delete();
    rx_ready_percent = 100;
    ready_watch = 1'b1;
  endtask

  task automatic stream_whole(input int b, input bit eob);
    queue_block(b, 0, int'(eob));
    stream_size.push_back(block_size(b));
    stream_eob.push_back(eob);
  endtask

  // header only, with tlast
  task automatic stream_one_beat(input int b, input bit eob);
    queue_cut(b, 1, int'(eob));
    stream_size.push_back(block_size(b));
    stream_eob.push_back(eob);
  endtask

  function automatic int beat_of_block(input int k);
    return (k == 0) ? 0 : tx_block_last[k - 1] + 1;
  endfunction

  // A batch must close after a block with the end-of-batch flag and before a block of another size.
  // Slots come from the result times, and a slot of fewer than four blocks also ends its batch. A
  // beat may be taken for a bank only from the first command of the batch ahead of its own, except the
  // header that closes a batch by its size, which is taken and then held. No batch is searched before
  // its last beat is taken.
  task automatic check_stream_body(input string what);
    int count;
    int k;
    int earliest;
    int after_cut;
    int first_beat;
    int last_beat;
    int slot_of [$];
    int slot_first [$];
    int slot_blocks [$];
    longint slot_start [$];
    longint batch_floor [$];
    bit forced;
    bit cut [$];
    longint bound;
    longint slack;
    longint least;
    count = stream_size.size();
    ready_watch = 1'b0;
    if (rx_data.size() - stream_result0 != count || tx_block_end.size() - stream_block0 != count) begin
      fail($sformatf("%s: %0d blocks sent, %0d ended at the port, %0d results", what, count,
                     tx_block_end.size() - stream_block0, rx_data.size() - stream_result0));
      return;
    end

    // slots
    for (int j = 0; j < count; j++) begin
      k = stream_result0 + j;
      if (j > 0 && rx_time[k] == rx_time[k - 1] + 1) begin
        slot_of.push_back(slot_of[j - 1]);
        slot_blocks[slot_blocks.size() - 1] = slot_blocks[slot_blocks.size() - 1] + 1;
      end else begin
        slot_of.push_back(slot_first.size());
        slot_first.push_back(j);
        slot_blocks.push_back(1);
        slot_start.push_back(rx_time[k] - slot_cycles(tiles_of(stream_size[j])) - RESULT_LATENCY + ((lanes == 8) ? 1 : 0));
      end
    end

    // batch ends
    for (int j = 0; j < count; j++) begin
      forced = (j < count - 1) && (stream_eob[j] || stream_size[j + 1] != stream_size[j]);
      if (forced && slot_of[j + 1] == slot_of[j])
        fail($sformatf("%s: blocks %0d and %0d (seq %0d and %0d) searched in one slot, but the batch must close between them (flag %0d, sizes %0d and %0d)",
                       what, j, j + 1, rx_data[stream_result0 + j][15:0], rx_data[stream_result0 + j + 1][15:0],
                       stream_eob[j], stream_size[j], stream_size[j + 1]));
      if (slot_first[slot_of[j]] == j && slot_blocks[slot_of[j]] > 4)
        fail($sformatf("%s: %0d results on consecutive edges from block %0d", what, slot_blocks[slot_of[j]], j));
      cut.push_back(forced || (j < count - 1 && slot_of[j + 1] != slot_of[j] && slot_blocks[slot_of[j]] < 4));
    end

    // earliest first command of each slot's batch, which holds at most four slots
    for (int s = 0; s < slot_first.size(); s++) begin
      earliest = s;
      while (earliest > 0 && s - earliest < 3 && !cut[slot_first[earliest] - 1]) earliest--;
      batch_floor.push_back(slot_start[earliest]);
    end

    // take times
    after_cut = -1;
    least = 1 << 30;
    for (int j = 0; j < count; j++) begin
      first_beat = beat_of_block(stream_block0 + j);
      last_beat = tx_block_last[stream_block0 + j];
      if (last_beat >= tx_take_time.size() || tx_take_time[last_beat] < 0) begin
        fail($sformatf("%s: the last beat of block %0d was never taken", what, j));
        return;
      end
      if (tx_take_time[last_beat] >= slot_start[slot_of[j]]) begin
        fail($sformatf("%s: block %0d (seq %0d) searched from edge %0d, its last beat taken at edge %0d", what, j,
                       rx_data[stream_result0 + j][15:0], slot_start[slot_of[j]], tx_take_time[last_beat]));
        return;
      end
      if (after_cut >= 0) begin
        bound = batch_floor[slot_of[after_cut]];
        for (int i = first_beat; i <= last_beat; i++) begin
          if (i == first_beat && stream_size[j] != stream_size[j - 1]) continue;
          slack = tx_take_time[i] - bound;
          if (slack < least) least = slack;
          if (slack < 0) begin
            fail($sformatf("%s: beat %0d of block %0d (size %0d) taken at edge %0d, %0d edges before the batch of block %0d (size %0d) could start its search",
                           what, i - first_beat, j, stream_size[j], tx_take_time[i], -slack, after_cut,
                           stream_size[after_cut]));
            return;
          end
        end
      end
      if (cut[j]) after_cut = j;
    end
    $display("%s: %0d blocks in %0d slots, beats taken at least %0d edges after the batch ahead could start",
             what, count, slot_first.size(), least);
  endtask

  // ---------------------------------------------------------------------------
  // helper process

  // Each task call is inlined where it stands when the bench is built, so the long helpers run in this
  // one process and the runs only post requests to it. This keeps the bench's build time short.
  localparam int OP_LOAD_CASE = 1;
  localparam int OP_LOAD_CODEBOOKS = 2;
  localparam int OP_START_UP = 3;
  localparam int OP_PROGRAM_ROWS = 4;
  localparam int OP_PROGRAM_CASE_ROWS = 5;
  localparam int OP_STAGE_RATES = 6;
  localparam int OP_COMMIT_SET = 7;
  localparam int OP_STOP_CORE = 8;
  localparam int OP_WAIT_STATUS = 9;
  localparam int OP_CHECK_STATUS = 10;
  localparam int OP_READ_EXPECT = 11;
  localparam int OP_SET_WINDOW = 12;
  localparam int OP_DRAIN = 13;
  localparam int OP_WAIT_RESULTS = 14;
  localparam int OP_CHECK_PLAN = 15;
  localparam int OP_CHECK_STREAM = 16;

  int helper_op = 0;
  int helper_a = 0;
  int helper_b = 0;
  int helper_c = 0;
  string helper_text = "";
  int helper_posted = 0;
  int helper_done = 0;

  initial begin
    forever begin
      wait (helper_posted != helper_done);
      case (helper_op)
        OP_LOAD_CASE: load_case_body(helper_text, helper_a != 0, helper_b != 0);
        OP_LOAD_CODEBOOKS: load_codebooks_body(helper_a != 0);
        OP_START_UP: start_up_body();
        OP_PROGRAM_ROWS: program_rows_body(helper_a, helper_b, helper_c != 0);
        OP_PROGRAM_CASE_ROWS: program_case_rows_body();
        OP_STAGE_RATES: stage_rates_body(helper_a);
        OP_COMMIT_SET: commit_set_body(helper_a);
        OP_STOP_CORE: stop_core_body();
        OP_WAIT_STATUS: wait_status_body(helper_a, helper_b != 0, helper_c, helper_text);
        OP_CHECK_STATUS: check_status_body(helper_a, helper_b != 0, helper_text);
        OP_READ_EXPECT: read_expect_body(12'(helper_a), 32'(helper_b), 32'(helper_c), helper_text);
        OP_SET_WINDOW: set_window_body(helper_a, helper_b != 0);
        OP_DRAIN: drain_body(helper_text);
        OP_WAIT_RESULTS: wait_results_body(helper_a, helper_b, helper_text);
        OP_CHECK_PLAN: check_plan_body(helper_text);
        OP_CHECK_STREAM: check_stream_body(helper_text);
        default: fatal($sformatf("helper request %0d", helper_op));
      endcase
      helper_done++;
    end
  end

  task automatic helper(input int op, input int a, input int b, input int c, input string text);
    helper_op = op;
    helper_a = a;
    helper_b = b;
    helper_c = c;
    helper_text = text;
    helper_posted++;
    wait (helper_done == helper_posted);
  endtask

  task automatic load_case(input string name, input bit with_alt, input bit well_formed);
    helper(OP_LOAD_CASE, int'(with_alt), int'(well_formed), 0, name);
  endtask

  task automatic load_codebooks(input bit with_alt);
    helper(OP_LOAD_CODEBOOKS, int'(with_alt), 0, 0, "");
  endtask

  task automatic start_up();
    helper(OP_START_UP, 0, 0, 0, "");
  endtask

  task automatic program_rows(input int first, input int last, input bit alt);
    helper(OP_PROGRAM_ROWS, first, last, int'(alt), "");
  endtask

  task automatic program_case_rows();
    helper(OP_PROGRAM_CASE_ROWS, 0, 0, 0, "");
  endtask

  task automatic stage_rates(input int set);
    helper(OP_STAGE_RATES, set, 0, 0, "");
  endtask

  task automatic commit_set(input int set);
    helper(OP_COMMIT_SET, set, 0, 0, "");
  endtask

  task automatic stop_core();
    helper(OP_STOP_CORE, 0, 0, 0, "");
  endtask

  task automatic wait_status(input int index, input bit value, input int limit, input string what);
    helper(OP_WAIT_STATUS, index, int'(value), limit, what);
  endtask

  task automatic check_status(input int index, input bit value, input string what);
    helper(OP_CHECK_STATUS, index, int'(value), 0, what);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    helper(OP_READ_EXPECT, int'(addr), int'(expected), int'(mask), what);
  endtask

  task automatic set_window(input int row, input bit alt);
    helper(OP_SET_WINDOW, row, int'(alt), 0, "");
  endtask

  task automatic drain(input string what);
    helper(OP_DRAIN, 0, 0, 0, what);
  endtask

  task automatic wait_results(input int count, input int limit, input string what);
    helper(OP_WAIT_RESULTS, count, limit, 0, what);
  endtask

  task automatic check_plan(input string what);
    helper(OP_CHECK_PLAN, 0, 0, 0, what);
  endtask

  task automatic check_stream(input string what);
    helper(OP_CHECK_STREAM, 0, 0, 0, what);
  endtask

  // ---------------------------------------------------------------------------
  // runs

  task automatic run_sizes();
    load_case("sizes", 1'b0, 1'b1);
    load_codebooks(1'b0);
    start_up();
    program_case_rows();
    commit_set(0);
    enable_core();
    queue_file(0);
    drain("sizes");
    $display("sizes: %0d results checked", rx_data.size());
  endtask

  int pool8 [$];
  int pool16 [$];
  int pool_wide [$];
  int pool_tall [$];
  int pick8_next = 0;
  int pick16_next = 0;
  int pick_wide_next = 0;
  int pick_tall_next = 0;

  // size 0, 1 (8x16), 2 (16x8) or 3
  task automatic queue_pool(input int size, input int count, input int eob_last);
    int b;
    for (int i = 0; i < count; i++) begin
      if (size == 0) begin
        b = pool8[pick8_next % pool8.size()];
        pick8_next++;
      end else if (size == 1) begin
        b = pool_tall[pick_tall_next % pool_tall.size()];
        pick_tall_next++;
      end else if (size == 2) begin
        b = pool_wide[pick_wide_next % pool_wide.size()];
        pick_wide_next++;
      end else begin
        b = pool16[pick16_next % pool16.size()];
        pick16_next++;
      end
      queue_beats(b, (i == count - 1) ? eob_last : 0, 1'b0, 1'b0);
      push_expect(file_expect(b, 0, 1'b0), '0, 1'b0);
    end
  endtask

  task automatic run_mixed();
    longint last_command;
    load_case("mixed", 1'b0, 1'b1);
    load_codebooks(1'b0);
    start_up();
    program_case_rows();
    commit_set(0);
    enable_core();

    // file order, end-of-batch flags as given, idle gaps long enough for the idle flush
    for (int b = 0; b < case_blocks; b++) begin
      queue_block(b, 0, -1);
      if (b % 5 == 4) queue_idle(40 + 13 * (b % 3));
    end
    drain("mixed in file order");

    for (int b = 0; b < case_blocks; b++) begin
      if (block_size(b) == 0) pool8.push_back(b);
      if (block_size(b) == 1) pool_tall.push_back(b);
      if (block_size(b) == 2) pool_wide.push_back(b);
      if (block_size(b) == 3) pool16.push_back(b);
    end
    if (pool8.size() == 0 || pool_tall.size() == 0 || pool_wide.size() == 0 || pool16.size() == 0)
      fatal("mixed case lacks blocks of one of the four sizes");

    // One 8x8 slot then 16x16: the 8x8 search (144) ends before the first 16x16 slot is loaded (192 beats).
    plan_begin();
    queue_pool(0, 4, 0);
    queue_pool(3, 4, 0);
    drain("one 8x8 slot then 16x16");
    plan_slot(4, 0, -1, 3);
    plan_slot(4, 3, by_lanes(0, 48, 120), by_lanes(-1, 7, 7));
    check_plan("one 8x8 slot then 16x16");

    // One 8x8 slot then sixteen 8x16 blocks. The first 8x16 slot is loaded with 48 of the 144 search
    // commands left, fewer than its 96 beats, so it closes alone and follows with no idle cycle. The
    // next batch is loaded during that slot's 288 cycles and stays open with 192 and with exactly 96
    // commands left. It closes after three slots, with its last beat taken on the edge of the last
    // command, and starts on the next edge.
    plan_begin();
    queue_pool(0, 4, 0);
    queue_pool(1, 16, 0);
    drain("one 8x8 slot then 8x16");
    plan_slot(4, 0, -1, 3);
    plan_slot(4, 1, by_lanes(0, 0, 24), by_lanes(-1, -1, 7));
    plan_slot(4, 1, 0, by_lanes(-1, 19, -1));
    plan_slot(4, 1, 0, -1);
    plan_slot(4, 1, by_lanes(32, 0, 0), -1);
    check_plan("one 8x8 slot then 8x16");

    // Alternating batches with tvalid high. From idle the 16x16 slot closes alone; the 8x8 batch fills
    // behind it; the 16x16 batch behind a full 8x8 batch closes after three slots (576 beats in 576 cycles).
    plan_begin();
    queue_pool(3, 4, 0);
    for (int k = 0; k < 2; k++) begin
      queue_pool(0, 16, 0);
      queue_pool(3, 12, 0);
    end
    drain("alternating 8x8 and 16x16 batches");
    plan_slot(4, 3, -1, 3);
    for (int k = 0; k < 2; k++) begin
      repeat (4) plan_slot(4, 0, 0, -1);
      plan_slot(4, 3, (k == 1) ? by_lanes(32, 0, 0) : 0, -1);
      repeat (2) plan_slot(4, 3, 0, -1);
    end
    check_plan("alternating 8x8 and 16x16 batches");

    // Sixteen 8x8 blocks with a pause while a 16x16 slot is searched: no idle flush, one batch of
    // 576 cycles. A flush after six blocks would give slots of 2 and 3 (720 cycles).
    plan_begin();
    queue_pool(3, 4, 1);
    queue_pool(0, 6, 0);
    queue_idle(100);
    queue_pool(0, 10, 0);
    drain("8x8 pause during a search");
    plan_slot(4, 3, -1, 3);
    repeat (3) plan_slot(4, 0, 0, -1);
    plan_slot(4, 0, by_lanes(0, 0, 32), -1);
    check_plan("8x8 pause during a search");

    // Pause after the search has ended: the two waiting blocks are flushed after 32 idle cycles.
    plan_begin();
    queue_pool(0, 6, 0);
    queue_idle(400);
    queue_pool(0, 2, 1);
    drain("idle flush");
    plan_slot(4, 0, -1, 3);
    plan_slot(2, 0, 32, -1);
    plan_slot(2, 0, by_lanes(0, -1, -1), by_lanes(-1, 7, 7));
    check_plan("idle flush");

    // One 16x16 slot then sixteen 16x8 blocks. The 384 beats load during the 576-cycle search. At the
    // third slot boundary about 288 search cycles are left against 96 beats for one more slot, so the
    // batch stays open and starts as one batch of four slots with no idle cycle.
    plan_begin();
    queue_pool(3, 4, 0);
    queue_pool(2, 16, 0);
    drain("16x8 batch behind a 16x16 slot");
    plan_slot(4, 3, -1, 3);
    repeat (3) plan_slot(4, 2, 0, -1);
    plan_slot(4, 2, by_lanes(0, 0, 32), -1);
    check_plan("16x8 batch behind a 16x16 slot");

    // An 8x8 slot whose last beat comes about 24 cycles before a 16x16 search issues its last command,
    // half-way into the window where fewer than 48 commands are left. It closes at its slot boundary
    // and follows with no idle cycle; left open, it would wait for the idle flush.
    plan_begin();
    queue_pool(3, 4, 0);
    while (!block_taken(plan_block0 + 3)) @(negedge clk);
    last_command = block_take(plan_block0 + 3) + START_EDGES + slot_cycles(16) - 1;
    while (cycle < last_command - 24 - 48) @(negedge clk);
    queue_pool(0, 4, 0);
    drain("8x8 slot late in a 16x16 search");
    plan_slot(4, 3, -1, 3);
    plan_slot(4, 0, 0, -1);
    check_plan("8x8 slot late in a 16x16 search");

    // The same against a 16x16 batch of three slots, formed behind a full 8x8 batch as in the
    // alternating sequence. Its last command comes 2 * 576 edges after that of its first slot, which
    // is RESULT_LATENCY + 1 edges before the slot's first result.
    plan_begin();
    queue_pool(3, 4, 0);
    queue_pool(0, 16, 0);
    queue_pool(3, 12, 0);
    wait_results(plan_result0 + 21, 8000, "first result of the three-slot 16x16 batch");
    last_command = rx_time[plan_result0 + 20] - RESULT_LATENCY - 1 + 2 * slot_cycles(16);
    while (cycle < last_command - 24 - 48) @(negedge clk);
    queue_pool(0, 4, 0);
    drain("8x8 slot late in a three-slot 16x16 search");
    plan_slot(4, 3, -1, 3);
    repeat (4) plan_slot(4, 0, 0, -1);
    plan_slot(4, 3, by_lanes(32, 0, 0), -1);
    repeat (2) plan_slot(4, 3, 0, -1);
    plan_slot(4, 0, 0, -1);
    check_plan("8x8 slot late in a three-slot 16x16 search");
  endtask

  // Whole blocks and one-beat blocks of random sizes, with random end-of-batch flags and pauses
  task automatic random_size_changes(input int seed, input int blocks);
    int pool [4][256];
    int pooled [4];
    int unsigned r;
    int size;
    int b;
    pooled = '{default: 0};
    for (int i = 0; i < case_blocks; i++) begin
      if (pooled[block_size(i)] < 256) begin
        pool[block_size(i)][pooled[block_size(i)]] = i;
        pooled[block_size(i)]++;
      end
    end
    for (int s = 0; s < 4; s++) if (pooled[s] == 0) fatal("sizes case lacks a block size");

    r = xorshift(32'h6a09_e667 + 32'(seed) * 32'hbb67_ae85);
    size = 0;
    tx_gap_percent = 0;
    stream_begin();
    for (int n = 0; n < blocks; n++) begin
      r = xorshift(r);
      if (r % 100 < 60) size = int'((r >> 8) % 4);
      b = pool[size][(r >> 12) % pooled[size]];

      // pauses: short, past the idle flush, and past most searches
      r = xorshift(r);
      if (r % 100 < 12) queue_idle(1 + int'((r >> 8) % 6));
      else if (r % 100 < 20) queue_idle(33 + int'((r >> 8) % 24));
      else if (r % 100 < 40) queue_idle(150 + int'((r >> 8) % 750));

      r = xorshift(r);
      if (r % 100 < 50) stream_one_beat(b, ((r >> 8) % 100) < 15);
      else stream_whole(b, ((r >> 8) % 100) < 15);
    end
    drain("random size changes");
    check_stream("random size changes");
  endtask

  task automatic run_backpressure(input int seed);
    int taken;
    load_case("sizes", 1'b0, 1'b1);
    load_codebooks(1'b0);
    tx_random = xorshift(32'h1234_5677 + 32'(seed) * 32'h9e37_79b9);
    rx_random = xorshift(32'h7654_3211 + 32'(seed) * 32'h85eb_ca6b);
    start_up();
    program_case_rows();
    commit_set(0);
    enable_core();

    // random gaps and random tready, tuser and source bits 15:10 scrambled where they are ignored
    tx_gap_percent = 10 + (seed * 23) % 45;
    rx_ready_percent = 20 + (seed * 37) % 60;
    $display("backpressure: %0d%% tvalid gaps, %0d%% tready", tx_gap_percent, rx_ready_percent);
    for (int b = 0; b < case_blocks; b++) begin
      queue_beats(b, -1, 1'b0, 1'b1);
      push_expect(file_expect(b, 0, 1'b0), '0, 1'b0);
    end
    drain("random gaps");

    // result stream stopped for a long time: the search must wait at a slot boundary
    tx_gap_percent = 0;
    rx_ready_percent = 0;
    taken = rx_data.size();
    for (int b = 0; b < case_blocks && b < 40; b++) queue_block(b, 0, -1);
    wait_clk(4000);
    if (rx_data.size() != taken) fail("results taken with m_axis_tready low");
    if (!m_axis_tvalid) fail("no result offered during the stall");
    rx_ready_percent = 100 - (seed * 11) % 30;
    drain("stalled result stream");
    random_size_changes(seed, 300);
    $display("backpressure: %0d results checked", rx_data.size());
  endtask

  // zero-rate expectation from the bench's own scoring: both core sets are cleared by rst_n
  task automatic queue_zero_rate(input int b);
    queue_beats(b, -1, 1'b0, 1'b0);
    push_expect(own_result(b, -1, 1'b0), '0, 1'b0);
  endtask

  // Short rst_n pulses at set offsets from a rising pclk edge, each after an 8x16 block cut at its first
  // beat. A one-beat 16x8 block is offered while rst_n is low, so the port accepts it at the first edge
  // with s_axis_tready high, and the SIZE_ERROR it sets must stay. Pulses of 3 ns and 1 ns that fall
  // early in the pclk cycle see no pclk edge while rst_n is low, so the clear toggle written before the
  // pulse is still high when the core leaves reset.
  localparam int SHORT_RESETS = 24;
  localparam real SHORT_WIDTH [SHORT_RESETS] = '{
    3.0, 3.0, 3.0, 3.0, 3.0, 3.0, 3.0, 3.0, 3.0,
    1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0, 1.0,
    12.0, 12.0, 3.0, 1.0, 3.0, 1.0
  };
  localparam real SHORT_OFFSET [SHORT_RESETS] = '{
    0.05, 0.45, 0.9, 1.8, 2.7, 4.5, 6.3, 8.1, 9.5,
    0.05, 0.45, 0.9, 1.8, 2.7, 4.5, 6.3, 8.1, 9.5,
    0.45, 5.0, 0.45, 2.7, 0.45, 2.7
  };
  // 1: SIZE_ERROR cleared before the pulse, 0: left set, -1: left set and no block after the pulse
  localparam int SHORT_CLEAR [SHORT_RESETS] = '{
    1, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1,
    1, 1, 0, 0, -1, -1
  };

  task automatic size_error_short_resets();
    int beats;
    int results;
    longint release_cycle;
    string what;
    for (int k = 0; k < SHORT_RESETS; k++) begin
      what = $sformatf("rst_n low for %0.1f ns from %0.2f ns after a pclk edge, %s", SHORT_WIDTH[k],
                       SHORT_OFFSET[k], (SHORT_CLEAR[k] == 1) ? "SIZE_ERROR cleared before" : "SIZE_ERROR set before");

      // set, then cleared or left set
      queue_short(0, 1, 1, 1);
      drain({"8x16 block cut at its first beat, ", what});
      wait_status(ST_SIZE_ERROR, 1'b1, 8, {"SIZE_ERROR before ", what});
      if (SHORT_CLEAR[k] == 1) begin
        write_ok(REG_STATUS, 32'h8, "SIZE_ERROR clear");
        wait_status(ST_SIZE_ERROR, 1'b0, 8, {"SIZE_ERROR to clear before ", what});
      end

      // pulse, with the next block offered while rst_n is low
      @(posedge pclk);
      #(SHORT_OFFSET[k]);
      rst_n = 1'b0;
      next_seq = 0;
      beats = int'(tx_beats);
      results = rx_data.size();
      if (SHORT_CLEAR[k] >= 0) queue_short(0, 2, 1, 1);
      #(SHORT_WIDTH[k]);
      rst_n = 1'b1;
      release_cycle = cycle;

      if (SHORT_CLEAR[k] < 0) begin
        wait_status(ST_CORE_RESET, 1'b0, 20, {"CORE_RESET to fall, ", what});
        wait_pclk(10);
        apb_idle_since = $realtime;
        check_status(ST_SIZE_ERROR, 1'b0, {"SIZE_ERROR 10 pclk cycles after ", what});
      end else begin
        wait_results(results + 1, 3000, {"16x8 block cut at its first beat, ", what});
        // the edge that sees s_axis_tready high for the first time is edge READY_EDGES + 1 after the release
        if (tx_accept_time[beats] != release_cycle + READY_EDGES)
          fail($sformatf("%s: 16x8 beat accepted %0d edges after the release, expected %0d", what,
                         tx_accept_time[beats] - release_cycle + 1, READY_EDGES + 1));
        check_status(ST_SIZE_ERROR, 1'b1, {"SIZE_ERROR once the 16x8 result is out, ", what});
        wait_pclk(10);
        apb_idle_since = $realtime;
        check_status(ST_SIZE_ERROR, 1'b1, {"SIZE_ERROR 10 pclk cycles after the 16x8 result, ", what});
      end
    end

    write_ok(REG_STATUS, 32'h8, "SIZE_ERROR clear");
    wait_status(ST_SIZE_ERROR, 1'b0, 8, "SIZE_ERROR to clear after the short pulses");
    commit_set(0);
  endtask

  task automatic run_reset_core();
    int b;
    int base;
    int results;
    longint last_command;
    load_case("workload", 1'b0, 1'b1);
    load_codebooks(1'b0);
    for (int i = 0; i < case_blocks; i++)
      if (block_size(i) != 0) fatal("workload case must hold 8x8 blocks only");
    start_up();
    program_rows(512, 575, 1'b0);
    commit_set(0);

    // stopped core: window write and commit refused while rst_n is low
    write_ok(REG_CB_ADDR, 512, "CB_ADDR write");
    set_window(512, 1'b0);
    core_reset_assert(1'b0, 0.3);
    check_status(ST_CORE_RESET, 1'b1, "CORE_RESET while rst_n is low");
    write_refused(REG_CB_WRITE, 0, "window write during the core reset");
    read_expect(REG_CB_ADDR, 512, 32'h3ff, "CB_ADDR after a refused window write");
    write_refused(REG_COMMIT, 1, "COMMIT during the core reset");
    check_status(ST_COMMIT_PENDING, 1'b0, "COMMIT_PENDING after a refused commit");
    core_reset_release();
    wait_status(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");
    wait_status(ST_STOPPED, 1'b1, 20, "STOPPED after the core reset");
    write_ok(REG_CB_WRITE, 0, "window write after the core reset");
    read_expect(REG_CB_ADDR, 513, 32'h3ff, "CB_ADDR after the window write");
    commit_set(0);
    enable_core();
    b = 0;

    // during the first load, with beats offered all through the reset
    for (int i = 0; i < 8; i++) queue_block((b + i) % case_blocks, 0, -1);
    b += 8;
    base = int'(tx_beats);
    while (tx_beats < base + 18) @(negedge clk);
    core_reset_assert(1'b0, 0.2);
    for (int i = 0; i < 4; i++) queue_zero_rate((b + i) % case_blocks);
    b += 4;
    check_status(ST_CORE_RESET, 1'b1, "CORE_RESET while rst_n is low");
    write_refused(REG_COMMIT, 1, "COMMIT during the core reset");
    core_reset_release();
    drain("blocks after a reset during the load");
    wait_status(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");
    commit_set(0);

    // during a search; the first beat is offered in the first cycle after the release
    base = rx_data.size();
    for (int i = 0; i < 16; i++) queue_block((b + i) % case_blocks, 0, -1);
    b += 16;
    wait_results(base + 4, 3000, "first slot before the reset");
    wait_clk(60);
    core_reset_assert(1'b1, 0.15);
    check_status(ST_CORE_RESET, 1'b1, "CORE_RESET while rst_n is low");
    wait_clk(30);
    @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 4; i++) queue_zero_rate((b + i) % case_blocks);
    b += 4;
    drain("blocks after a reset during a search");
    wait_status(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");
    commit_set(0);

    // result stream stalled and a commit pending: the commit is dropped
    rx_ready_percent = 0;
    for (int i = 0; i < 16; i++) queue_block((b + i) % case_blocks, 0, -1);
    b += 16;
    wait_clk(1500);
    stage_rates(0);
    write_ok(REG_COMMIT, 1, "COMMIT during a stalled search");
    check_status(ST_COMMIT_PENDING, 1'b1, "COMMIT_PENDING during a stalled search");
    wait_pclk(6);
    check_status(ST_COMMIT_PENDING, 1'b1, "COMMIT_PENDING while the stalled batch is searched");
    core_reset_assert(1'b1, 0.4);
    read_expect(REG_STATUS, 32'h14, 32'h16, "STATUS after rst_n with a commit pending");
    write_ok(REG_STATUS, 32'h10, "COMMIT_DROPPED clear");
    check_status(ST_COMMIT_DROPPED, 1'b0, "COMMIT_DROPPED after its clear");
    rx_ready_percent = 100;
    wait_clk(30);
    core_reset_release();
    for (int i = 0; i < 4; i++) queue_zero_rate((b + i) % case_blocks);
    b += 4;
    drain("blocks after a reset with a stalled result stream");
    wait_status(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");
    commit_set(0);

    // while result beats leave
    base = rx_data.size();
    for (int i = 0; i < 8; i++) queue_block((b + i) % case_blocks, 0, -1);
    b += 8;
    wait_results(base + 2, 3000, "results before the reset");
    core_reset_assert(1'b0, 0.05);
    wait_clk(20);
    core_reset_release();
    for (int i = 0; i < 4; i++) queue_zero_rate((b + i) % case_blocks);
    b += 4;
    drain("blocks after a reset while results leave");
    wait_status(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");
    commit_set(0);
    for (int i = 0; i < 8; i++) queue_block((b + i) % case_blocks, 0, -1);
    b += 8;
    drain("blocks after the last reset");

    // ENABLE cleared in mid-stream: the first beat of the next block waits in the input register and
    // the core reset drops it. The blocks after the reset are checked from their own first beats, and
    // while ENABLE is still low the port accepts exactly one of their beats.
    base = int'(tx_block_end.size());
    results = rx_data.size();
    for (int i = 0; i < 8; i++) queue_block((b + i) % case_blocks, 0, -1);
    b += 8;
    while (tx_block_end.size() < base + 2) @(negedge clk);
    write_ok(REG_CTRL, 0, "CTRL write");
    wait_status(ST_STOPPED, 1'b1, 400, "STOPPED with beats offered");
    check_held_beat("stopped with beats offered", base, results);
    wait_clk(100);
    check_held_beat("100 cycles after the stop", base, results);
    core_reset_assert(1'b0, 0.3);
    core_reset_release();
    base = int'(tx_block_end.size());
    results = rx_data.size();
    for (int i = 0; i < 4; i++) queue_zero_rate((b + i) % case_blocks);
    b += 4;
    wait_status(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");
    wait_status(ST_STOPPED, 1'b1, 20, "STOPPED after the core reset");
    wait_clk(100);
    check_held_beat("ENABLE low after the core reset", base, results);
    enable_core();
    drain("blocks after a reset with a beat held");
    commit_set(0);

    // A pulse of about one cycle once the last command of a slot is out, while its tiles are still in
    // the partitions. From idle the slot's last command is loaded 36*T edges after its last beat is taken.
    base = int'(tx_block_end.size());
    results = rx_data.size();
    for (int i = 0; i < 4; i++) queue_block((b + i) % case_blocks, 0, -1);
    b += 4;
    while (!block_taken(base + 3)) @(negedge clk);
    last_command = block_take(base + 3) + START_EDGES + slot_cycles(4) - 1;
    while (cycle < last_command + 3) @(negedge clk);
    core_reset_assert(1'b0, 0.25);
    core_reset_release();
    wait_clk(40);
    if (rx_data.size() != results)
      fail($sformatf("%0d results sent for a slot whose tiles were in the partitions when rst_n fell",
                     rx_data.size() - results));
    for (int i = 0; i < 4; i++) queue_zero_rate((b + i) % case_blocks);
    b += 4;
    drain("blocks after a pulse at the end of a slot");
    wait_status(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");

    size_error_short_resets();

    // In scan mode the reset pins act directly, so CORE_RESET reads 0 in the first access after the
    // release; without it the synchroniser still holds the reset then.
    stop_core();
    for (int mode = 0; mode < 2; mode++) begin
      scan_mode = 1'(mode);
      @(negedge pclk);
      rst_n = 1'b0;
      wait_pclk(2);
      rst_n = 1'b1;
      apb_idle_since = $realtime;
      read_expect(REG_STATUS, (mode == 1) ? 32'h0 : 32'h4, 32'h4, $sformatf("CORE_RESET just after rst_n with scan_mode %0d", mode));
      wait_pclk(4);
    end
    scan_mode = 1'b0;
    $display("reset_core: %0d results checked", rx_data.size());
  endtask

  // A transfer set up as presetn rises completes at the fourth pclk edge, after two wait states.
  task automatic presetn_release_and_access(input int delay, input bit write, input logic [11:0] addr,
                                            input logic [31:0] data, output logic [31:0] rdata, output bit err);
    @(negedge pclk);
    presetn = 1'b1;
    cb_data_shadow = '{default: '0};
    wait_pclk(delay);
    apb_idle_since = $realtime;
    rdata = '0;
    if (write) apb_write(addr, data, err);
    else apb_read(addr, rdata, err);
  endtask

  task automatic presetn_release_and_read();
    logic [31:0] data;
    bit err;
    presetn_release_and_access(0, 1'b0, REG_CTRL, '0, data, err);
    if (err || data != 0) fail($sformatf("first access after presetn: CTRL %h, pslverr %0d", data, err));
    if (apb_response_cycles != 3)
      fail($sformatf("first access after presetn took %0d access cycles, expected 3", apb_response_cycles));
  endtask

  task automatic presetn_pulse();
    @(negedge pclk);
    presetn = 1'b0;
    wait_pclk(2);
  endtask

  // ---------------------------------------------------------------------------
  // unlisted words

  localparam int LISTED_WORDS = 45;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_CB_ADDR = 10'h004;

  function automatic bit listed_word(input logic [9:0] word);
    return (word <= 10'h009 && word != 10'h003) || (word >= 10'h040 && word <= 10'h063);
  endfunction

  // STATUS comes first, so that a commit started by a stray write is still pending when it is read.
  function automatic logic [9:0] listed_at(input int n);
    if (n == 0) return WORD_STATUS;
    if (n == 1) return WORD_CTRL;
    if (n == 2) return 10'h002;
    if (n <= 8) return 10'(n + 1);
    return 10'(10'h040 + n - 9);
  endfunction

  function automatic logic [31:0] word_mask(input logic [9:0] word);
    case (word)
      WORD_CTRL: return 32'h1;
      WORD_STATUS: return 32'h1f;
      WORD_CB_ADDR: return 32'h3ff;
      default: return (word >= 10'h040) ? 32'hffff : '1;
    endcase
  endfunction

  function automatic logic [31:0] stored_value(input logic [9:0] word, input logic [31:0] data);
    logic [31:0] value;
    value = data & word_mask(word);
    if (word >= 10'h005 && word <= 10'h008) begin
      value = '0;
      for (int j = 0; j < 4; j++) value[8 * j +: 7] = (data[8 * j +: 7] > 7'd64) ? 7'd64 : data[8 * j +: 7];
    end
    return value;
  endfunction

  // what each listed word should read, by word index
  logic [31:0] held_reg [1024] = '{default: '0};

  task automatic listed_read(input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit err;
    apb_read(addr, data, err);
    if (err) fail($sformatf("%s: read of %h refused with apb_pslverr", what, addr));
    else if (((data ^ held_reg[addr[11:2]]) & word_mask(addr[11:2])) != '0)
      fail($sformatf("%s: %h reads %h, expected %h (mask %h)", what, addr, data, held_reg[addr[11:2]],
                     word_mask(addr[11:2])));
    if (apb_response_cycles != 1)
      fail($sformatf("%s: read of %h took %0d access cycles, expected 1", what, addr, apb_response_cycles));
  endtask

  task automatic listed_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit err;
    apb_write(addr, data, err);
    if (err) fail($sformatf("%s: write of %h to %h refused with apb_pslverr", what, data, addr));
    else held_reg[addr[11:2]] = stored_value(addr[11:2], data);
    if (addr[11:2] >= 10'h005 && addr[11:2] <= 10'h008) cb_data_shadow[addr[11:2] - 10'h005] = held_reg[addr[11:2]];
    if (apb_response_cycles != 1)
      fail($sformatf("%s: write of %h took %0d access cycles, expected 1", what, addr, apb_response_cycles));
  endtask

  // every listed word, each at other byte offsets
  task automatic check_held_registers(input string what);
    for (int n = 0; n < LISTED_WORDS; n++) listed_read({listed_at(n), 2'(n)}, what);
  endtask

  int unlisted_reads = 0;
  int unlisted_writes = 0;

  task automatic unlisted_read(input logic [11:0] addr, input string what);
    logic [31:0] data;
    bit err;
    apb_read(addr, data, err);
    if (!err) fail($sformatf("%s: read of unlisted %h completed without apb_pslverr", what, addr));
    if (data !== '0) fail($sformatf("%s: read of unlisted %h returned %h", what, addr, data));
    if (apb_response_cycles != 1)
      fail($sformatf("%s: read of unlisted %h took %0d access cycles, a register read takes 1", what, addr,
                     apb_response_cycles));
    unlisted_reads++;
  endtask

  task automatic unlisted_write(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit err;
    apb_write(addr, data, err);
    if (!err) fail($sformatf("%s: write of %h to unlisted %h completed without apb_pslverr", what, data, addr));
    if (apb_response_cycles != 1)
      fail($sformatf("%s: write to unlisted %h took %0d access cycles, a register write takes 1", what, addr,
                     apb_response_cycles));
    check_held_registers($sformatf("%s: after the write of %h to %h", what, data, addr));
    unlisted_writes++;
  endtask

  // The first transfer after presetn, set up 0, 1 and 2 cycles after the rise, must take as many
  // access cycles when it is refused as a read of CTRL does.
  task automatic unlisted_after_presetn();
    logic [11:0] read_addr [3] = '{12'h190, 12'h00d, 12'hfff};
    logic [11:0] write_addr [3] = '{12'h00f, 12'h0fc, 12'h02a};
    logic [31:0] data;
    bit err;
    int plain;
    for (int delay = 0; delay < 3; delay++) begin
      presetn_pulse();
      presetn_release_and_access(delay, 1'b0, REG_CTRL, '0, data, err);
      plain = apb_response_cycles;
      if (err || data != 0) fail($sformatf("CTRL read %0d cycles after presetn: %h, pslverr %0d", delay, data, err));
      if (delay == 0 && plain != 3)
        fail($sformatf("CTRL read set up as presetn rose took %0d access cycles, expected 3", plain));
      if (plain > 3) fail($sformatf("CTRL read %0d cycles after presetn had %0d wait states", delay, plain - 1));

      presetn_pulse();
      presetn_release_and_access(delay, 1'b0, read_addr[delay], '0, data, err);
      if (!err || data !== '0)
        fail($sformatf("read of unlisted %h %0d cycles after presetn: %h, pslverr %0d", read_addr[delay], delay,
                       data, err));
      if (apb_response_cycles != plain)
        fail($sformatf("read of unlisted %h %0d cycles after presetn took %0d access cycles, a CTRL read %0d",
                       read_addr[delay], delay, apb_response_cycles, plain));

      presetn_pulse();
      presetn_release_and_access(delay, 1'b1, write_addr[delay], '1, data, err);
      if (!err)
        fail($sformatf("write to unlisted %h %0d cycles after presetn completed without apb_pslverr",
                       write_addr[delay], delay));
      if (apb_response_cycles != plain)
        fail($sformatf("write to unlisted %h %0d cycles after presetn took %0d access cycles, a CTRL read %0d",
                       write_addr[delay], delay, apb_response_cycles, plain));
      held_reg = '{default: '0};
      listed_read(REG_CTRL, "CTRL after a refused first write");
      wait_status_body(ST_STOPPED, 1'b1, 20, "STOPPED after presetn");
      held_reg[WORD_STATUS] = 32'h1;
      check_held_registers($sformatf("after the first write, to %h, %0d cycles after presetn", write_addr[delay],
                                     delay));
      unlisted_writes++;
    end
  endtask

  // A commit dropped by rst_n sets COMMIT_DROPPED and a block cut at its first beat sets SIZE_ERROR,
  // so that a stray write of 1 to either bit would show.
  task automatic set_sticky_status();
    enable_core();
    rx_ready_percent = 0;
    for (int i = 0; i < 16; i++) queue_block(i % case_blocks, 0, -1);
    wait_clk(1500);
    write_ok(REG_COMMIT + 12'd2, 1, "COMMIT at byte 2 during a stalled search");
    check_status_body(ST_COMMIT_PENDING, 1'b1, "COMMIT_PENDING during a stalled search");
    write_refused(REG_RATE0 + 12'h08f, 16'h1234, "RATE[35] write at byte 3 with a commit pending");
    read_expect_body(REG_RATE0 + 12'h08c, 0, 32'hffff, "RATE[35] after a refused write");
    unlisted_read(12'h190, "commit pending");
    core_reset_assert(1'b1, 0.4);
    read_expect_body(REG_STATUS, 32'h14, 32'h16, "STATUS after rst_n with a commit pending");
    unlisted_read(12'h00c, "core reset");
    read_expect_body(REG_COMMIT + 12'd1, 0, '1, "COMMIT read at byte 1 during the core reset");
    rx_ready_percent = 100;
    wait_clk(30);
    core_reset_release();
    queue_cut(0, 1, -1);
    queue_zero_rate(0);
    drain_body("blocks after the dropped commit");
    wait_status_body(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");
    check_status_body(ST_SIZE_ERROR, 1'b1, "SIZE_ERROR after a block cut at its first beat");
    check_status_body(ST_COMMIT_DROPPED, 1'b1, "COMMIT_DROPPED after the core reset");
  endtask

  // every first and last word of an unlisted range, and words one address bit away from a listed one
  localparam int STRAY_WORDS = 18;
  localparam logic [11:0] STRAY_ADDR [STRAY_WORDS] = '{
    12'h00c, 12'h00f, 12'h028, 12'h029, 12'h0fc, 12'h0fe, 12'h190, 12'h193, 12'hffc, 12'hffd,
    12'h800, 12'h404, 12'h208, 12'h090, 12'h034, 12'h0a4, 12'h300, 12'h98c
  };

  task automatic run_unlisted();
    unlisted_after_presetn();
    set_sticky_status();

    // distinctive values, written at each byte offset in turn
    held_reg = '{default: '0};
    held_reg[WORD_CTRL] = 32'h1;
    held_reg[WORD_STATUS] = 32'h18;
    listed_write(REG_CB_ADDR + 12'd3, 539, "CB_ADDR at byte 3");
    for (int k = 0; k < 4; k++)
      listed_write(REG_CB_DATA0 + 12'(5 * k), {8'(4 * k + 20), 8'(4 * k + 19), 8'(4 * k + 18), 8'(4 * k + 17)},
                   $sformatf("CB_DATA%0d", k));
    for (int i = 0; i < CANDIDATES; i++)
      listed_write(REG_RATE0 + 12'(4 * i + i % 4), 16'(16'h0c01 + 97 * i), $sformatf("RATE[%0d]", i));
    check_held_registers("distinctive values");
    listed_read(REG_COMMIT + 12'd3, "COMMIT read at byte 3");
    listed_read(REG_CB_WRITE + 12'd3, "CB_WRITE read at byte 3");

    // a window write at byte 3 still follows its own rules
    write_refused(REG_CB_WRITE + 12'd3, 0, "window write at byte 3 with ENABLE high");
    check_held_registers("after a refused window write at byte 3");

    // reads one address bit away from every listed word, between reads of the word itself
    for (int n = 0; n < LISTED_WORDS; n++) begin
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        logic [11:0] addr;
        addr = {listed_at(n), 2'(bit_index)} ^ (12'd1 << bit_index);
        if (!listed_word(addr[11:2])) begin
          listed_read({listed_at(n), 2'(n + bit_index)}, "listed word beside a stray read");
          unlisted_read(addr, "address bit flipped");
        end
      end
    end

    // ENABLE high: a stray write would clear ENABLE or the sticky bits
    foreach (STRAY_ADDR[i]) begin
      unlisted_read(STRAY_ADDR[i], "ENABLE high");
      unlisted_write(STRAY_ADDR[i], 32'hffff_fffe, "ENABLE high");
    end

    // stopped: a stray write would also commit, set ENABLE or write a codebook row
    listed_write(REG_CTRL + 12'd1, 0, "CTRL at byte 1");
    wait_status_body(ST_STOPPED, 1'b1, 400, "STOPPED");
    held_reg[WORD_STATUS] = 32'h19;
    write_ok(REG_CB_WRITE + 12'd3, '1, "window write at byte 3 while stopped");
    held_reg[WORD_CB_ADDR] = 540;
    check_held_registers("after a window write at byte 3");
    foreach (STRAY_ADDR[i]) unlisted_write(STRAY_ADDR[i], 32'h0000_0019, "stopped");

    write_ok(REG_STATUS + 12'd3, 32'h18, "STATUS clear at byte 3");
    wait_status_body(ST_SIZE_ERROR, 1'b0, 8, "SIZE_ERROR to clear");
    check_status_body(ST_COMMIT_DROPPED, 1'b0, "COMMIT_DROPPED after its clear at byte 3");
    $display("reset_apb: %0d reads and %0d writes of unlisted words refused", unlisted_reads, unlisted_writes);
  endtask

  // Results since 'from' that match only the committed set must all come after those that match only the old one.
  task automatic check_one_switch(input int from, output bit switched);
    switched = 1'b0;
    for (int i = from; i < rx_match.size(); i++) begin
      if (rx_match[i] == 2) switched = 1'b1;
      if (rx_match[i] == 1 && switched) fail($sformatf("result %0d went back to the old rate set", i));
    end
  endtask

  // the first beats of block b under another size code, the last with tlast: a block cut short
  task automatic queue_short(input int b, input int size, input int beats, input int eob);
    tx_entry_t entry;
    logic [63:0] result;
    for (int i = 0; i < beats; i++) begin
      entry.data = beat_mem[block_first[b] + i][255:0];
      entry.user = beat_mem[block_first[b] + i][263:256];
      if (i == 0) begin
        entry.user[1:0] = 2'(size);
        entry.user[7] = eob[0];
      end
      entry.last = (i == beats - 1);
      entry.idle = 0;
      entry.hold = 1'b0;
      tx_queue.push_back(entry);
    end
    result = '0;
    result[17:16] = 2'(size);
    result[56] = 1'b1;
    push_expect(result, '0, 1'b0);
  endtask

  task automatic malformed_8x16(input string what);
    queue_short(0, 1, 2, 1);
    drain(what);
    wait_status(ST_SIZE_ERROR, 1'b1, 8, {"SIZE_ERROR after ", what});
  endtask

  // SIZE_ERROR is kept through presetn after any number of earlier clears
  task automatic size_error_through_presetn();
    string what;
    for (int clears = 0; clears < 4; clears++) begin
      if (clears > 0) begin
        write_ok(REG_STATUS, 32'h8, "SIZE_ERROR clear");
        wait_status(ST_SIZE_ERROR, 1'b0, 8, "SIZE_ERROR to clear");
      end
      what = $sformatf("an 8x16 block cut at its second beat, %0d clears written before", clears);
      malformed_8x16(what);
      @(negedge pclk);
      presetn = 1'b0;
      #20.0;
      presetn = 1'b1;
      cb_data_shadow = '{default: '0};
      wait_pclk(10);
      apb_idle_since = $realtime;
      check_status(ST_SIZE_ERROR, 1'b1, $sformatf("SIZE_ERROR 10 pclk cycles after presetn, %0d clears written before",
                                                  clears));
      enable_core();
    end

    // rst_n clears it, and a clear still works afterwards
    core_reset_assert(1'b0, 0.3);
    core_reset_release();
    wait_status(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");
    check_status(ST_SIZE_ERROR, 1'b0, "SIZE_ERROR after rst_n");
    malformed_8x16("an 8x16 block cut at its second beat after rst_n");
    write_ok(REG_STATUS, 32'h8, "SIZE_ERROR clear");
    wait_status(ST_SIZE_ERROR, 1'b0, 8, "SIZE_ERROR to clear after rst_n");
    commit_set(0);
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    bit err;
    bit switched;
    int b;
    int base;
    int target;
    int taken;
    int kept;
    longint edge_index;
    real target_time;
    real fall_time;
    load_case("commit", 1'b0, 1'b1);
    load_codebooks(1'b0);
    if (case_sets < 3) fatal("commit case needs three rate sets");
    start_up();
    program_rows(512, 575, 1'b0);
    commit_set(0);
    enable_core();

    // presetn falls inside an access, mid-traffic
    for (int i = 0; i < 48; i++) queue_block(i % case_blocks, 0, -1);
    b = 48;
    wait_results(6, 3000, "results before presetn");
    write_ok(REG_CB_ADDR, 123, "CB_ADDR write");
    write_ok(REG_CB_DATA0, 32'h55, "CB_DATA0 write");
    write_ok(REG_RATE0 + 12'd20, 77, "RATE[5] write");
    // the master shares presetn, so it drops the access as the reset falls
    apb_start(1'b0, REG_STATUS, '0);
    #1.0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_abandon = 1'b1;
    apb_finish(data, err);
    wait_pclk(2);
    presetn_release_and_read();
    read_expect(REG_CTRL, 0, '1, "CTRL after presetn");
    read_expect(REG_CB_ADDR, 0, '1, "CB_ADDR after presetn");
    for (int k = 0; k < 4; k++)
      read_expect(REG_CB_DATA0 + 12'(4 * k), 0, '1, $sformatf("CB_DATA%0d after presetn", k));
    for (int i = 0; i < CANDIDATES; i++)
      read_expect(REG_RATE0 + 12'(4 * i), 0, '1, $sformatf("RATE[%0d] after presetn", i));
    read_expect(REG_STATUS, 0, 32'h1e, "STATUS after presetn");

    // ENABLE is low: the core finishes the blocks it took and stops at a block boundary. The first
    // beat of the next block waits in the input register, forms no block and takes no sequence number
    // until ENABLE is high again.
    wait_status(ST_STOPPED, 1'b1, 400, "STOPPED after presetn");
    check_held_beat("stopped after presetn", 0, 0);
    base = int'(tx_beats);
    wait_clk(300);
    if (tx_beats != base) fail("beats accepted while stopped");
    check_held_beat("300 cycles after the stop", 0, 0);
    enable_core();
    drain("blocks after presetn");

    // presetn with a commit pending while batches start. Each stream starts one clk cycle later
    // against pclk than the one before, so over twelve pulses the first pclk edge of the reset falls
    // at every cycle from 6 before to 5 after the batch start.
    taken = 0;
    kept = 0;
    for (int iteration = 0; iteration < 12; iteration++) begin
      @(posedge pclk);
      wait_clk(iteration);
      base = rx_data.size();
      for (int i = 0; i < 48; i++) begin
        queue_beats((b + i) % case_blocks, -1, 1'b0, 1'b0);
        push_expect(file_expect((b + i) % case_blocks, 0, 1'b0), file_expect((b + i) % case_blocks, 2, 1'b0), 1'b1);
      end
      b += 48;
      stage_rates(2);

      // From idle the batches are 4, 12, 16 and 16 blocks, the last one full and waiting. Once the first
      // result of the third slot of blocks 16..31 is out, blocks 32..47 start 130 edges later.
      target = 8;
      while (target < rx_data.size() - base) target += 16;
      wait_results(base + target + 1, 4000, "results before the commit");
      write_ok(REG_COMMIT, 1, "COMMIT before a batch start");
      edge_index = rx_time[base + target] + 130 - 6;
      target_time = (real'(edge_index) + 0.5) * clk_period;
      fall_time = PCLK_FIRST_RISE + 10.0 * $ceil((target_time - PCLK_FIRST_RISE) / 10.0) - 1.0;
      if (fall_time <= $realtime) fatal("commit written too late for the presetn pulse");
      #(fall_time - $realtime);
      presetn = 1'b0;
      wait_pclk(2);
      presetn_release_and_read();
      wait_status(ST_STOPPED, 1'b1, 400, "STOPPED after presetn");
      check_one_switch(base, switched);
      if (switched) taken++;
      else kept++;

      // back to the known set for what is still queued
      commit_set(0);
      foreach (expect_queue[i]) expect_queue[i].has_alt = 1'b0;
      enable_core();
      drain("blocks after the presetn commit race");
    end
    $display("reset_apb: commit taken in %0d and dropped in %0d presetn pulses", taken, kept);

    size_error_through_presetn();
    run_unlisted();
  endtask

  function automatic bit predictions_equal(input int b);
    int tiles;
    tiles = tiles_of(block_size(b));
    for (int t = 0; t < tiles; t++)
      if (beat_mem[block_first[b] + t][255:0] !== beat_mem[block_first[b] + tiles + t][255:0]) return 1'b0;
    return 1'b1;
  endfunction

  // With p0 = p1 every blend is p1, so every candidate has one SATD: the file's cost less its winner's
  // rate. Under zero rates candidate 0 wins with that cost.
  function automatic logic [63:0] equal_result(input int b);
    logic [63:0] model;
    logic [63:0] result;
    model = expect_mem[b * case_sets];
    result = '0;
    result[15:0] = model[15:0];
    result[17:16] = model[17:16];
    result[55:32] = model[55:32] - 24'(rate_mem[int'(model[31:26])]);
    return result;
  endfunction

  // A pulse of 3 ns on rst_n at 14 points from the pclk edge at which COMMIT completes, each from an
  // idle core. The commit is dropped and both core sets are zero, whether or not the core took it.
  task automatic commit_then_short_reset();
    int tie;
    logic [63:0] expected;
    logic [31:0] data;
    bit err;
    real completion;
    real delay;
    string what;
    tie = -1;
    for (int b = case_blocks - 1; b >= 0; b--) if (predictions_equal(b)) tie = b;
    if (tie < 0) fatal("commit case has no block with p0 = p1");
    expected = equal_result(tie);
    if (own_result(tie, -1, 1'b0) !== expected)
      fatal($sformatf("block %0d under zero rates: bench scores %s, the file gives %s", tie,
                      describe(own_result(tie, -1, 1'b0)), describe(expected)));

    for (int point = 0; point < 14; point++) begin
      delay = 0.9 * point;
      what = $sformatf("rst_n low for 3 ns from %0.1f ns after COMMIT", delay);
      for (int i = 0; i < CANDIDATES; i++)
        write_ok(REG_RATE0 + 12'(4 * i), (i == 17) ? 1 : 2000 + i, $sformatf("RATE[%0d] write", i));

      // The access phase starts at a falling pclk edge and COMMIT completes at the next rising one.
      // rst_n falls just after that edge at the first point, so that the edge still sees it high.
      apb_start(1'b1, REG_COMMIT, 1);
      completion = $realtime + 5.0;
      #(completion + delay + 0.01 - $realtime);
      rst_n = 1'b0;
      next_seq = 0;
      #3.0;
      rst_n = 1'b1;
      apb_finish(data, err);
      if (err || apb_response_cycles != 1)
        fail($sformatf("%s: COMMIT took %0d access cycles, pslverr %0d", what, apb_response_cycles, err));

      wait_status(ST_CORE_RESET, 1'b0, 20, {"CORE_RESET to fall, ", what});
      read_expect(REG_STATUS, 32'h10, 32'h16, {"STATUS after ", what});
      queue_beats(tie, 1, 1'b0, 1'b0);
      push_expect(expected, '0, 1'b0);
      drain(what);
      write_ok(REG_STATUS, 32'h10, "COMMIT_DROPPED clear");
    end
    commit_set(0);
  endtask

  task automatic run_commit();
    int base;
    int b;
    load_case("commit", 1'b0, 1'b1);
    load_codebooks(1'b0);
    if (case_sets < 3) fatal("commit case needs three rate sets");
    start_up();
    program_rows(512, 575, 1'b0);
    commit_set(0);
    enable_core();
    commit_then_short_reset();

    // Batches from idle hold 4, 12, 16, 16 blocks. The commit is written once the first result of the
    // slot 24..27 is out, so the core sees it while it searches 28..31, the last slot of that batch.
    // With 8 lanes the batches hold 4, 16, 16, 12, so 32..35 still belong to the batch that is being
    // searched. With 32 lanes every batch is one slot and the commit is seen during 28..31.
    stage_rates(1);
    base = rx_data.size();
    for (int i = 0; i < 48; i++) queue_block(i % case_blocks, (i < by_lanes(36, 32, 32)) ? 0 : 1, -1);
    wait_results(base + 25, 4000, "results before the commit");
    write_ok(REG_COMMIT, 1, "COMMIT during a batch");
    check_status(ST_COMMIT_PENDING, 1'b1, "COMMIT_PENDING after the commit");
    write_refused(REG_RATE0, 0, "RATE[0] write with a commit pending");
    write_refused(REG_RATE0 + 12'd140, 0, "RATE[35] write with a commit pending");
    read_expect(REG_RATE0, rate_mem[CANDIDATES], 32'hffff, "RATE[0] after a refused write");
    read_expect(REG_RATE0 + 12'd140, rate_mem[2 * CANDIDATES - 1], 32'hffff, "RATE[35] after a refused write");
    drain("commit during a batch");
    wait_status(ST_COMMIT_PENDING, 1'b0, 100, "the commit to be taken");

    // A stalled search holds the commit pending. Blocks 0..15 form batches of 4 and 12; 16..23 wait
    // and are flushed after the stall, so they start the first batch after the commit. With 8 lanes
    // the second batch holds 4..19, and with 32 lanes 8..11 is the last batch taken before the stall.
    stage_rates(2);
    rx_ready_percent = 0;
    for (int i = 0; i < 24; i++) queue_block(i % case_blocks, (i < by_lanes(20, 16, 12)) ? 1 : 2, -1);
    wait_clk(1200);
    write_ok(REG_COMMIT, 1, "COMMIT during a stalled search");
    for (int i = 0; i < 6; i++)
      write_refused(REG_RATE0 + 12'(4 * (i * 7)), 16'(i), $sformatf("RATE[%0d] write with a commit pending", i * 7));
    check_status(ST_COMMIT_PENDING, 1'b1, "COMMIT_PENDING during a stalled search");
    rx_ready_percent = 100;
    drain("commit during a stalled search");
    wait_status(ST_COMMIT_PENDING, 1'b0, 100, "the commit to be taken");

    // no batch searched: taken at once
    stage_rates(0);
    write_ok(REG_COMMIT, 1, "COMMIT while idle");
    wait_status(ST_COMMIT_PENDING, 1'b0, 6, "an idle commit to be taken");
    for (int i = 0; i < 8; i++) queue_block(i % case_blocks, 0, -1);
    drain("commit while idle");
    $display("commit: %0d results checked", rx_data.size());
  endtask

  logic [31:0] unused_data = '0;
  bit unused_err = 1'b0;

  // a row that the winner of block b reads and that differs in the alternative codebook
  function automatic int changed_row(input int b);
    int cand;
    int wedge;
    int size;
    int row;
    size = block_size(b);
    cand = int'(expect_mem[b * case_sets][31:26]);
    if (cand >= 4) begin
      wedge = (cand - 4) % 16;
      for (int t = 0; t < tiles_of(size); t++) begin
        row = row_base(size) + wedge * tiles_of(size) + t;
        if (codebook[row] != codebook_alt[row]) return row;
      end
    end
    for (int r = row_base(size); r < row_base(size) + 16 * tiles_of(size); r++)
      if (codebook[r] != codebook_alt[r]) return r;
    return -1;
  endfunction

  task automatic run_codebook();
    int row;
    int count;
    int first;
    int block_base;
    int result_base;
    real release_time;
    int offsets [7] = '{-5, -2, 0, 1, 2, 4, 9};
    bit used [4];
    load_case("codebook", 1'b1, 1'b1);
    load_codebooks(1'b1);
    start_up();
    program_case_rows();
    commit_set(0);
    enable_core();
    used = '{default: 1'b0};
    for (int b = 0; b < case_blocks; b++) used[block_size(b)] = 1'b1;
    for (int b = 0; b < case_blocks; b++)
      if (changed_row(b) < 0) fatal($sformatf("codebook case: block %0d reads no changed row", b));

    // running: the window is closed
    queue_file(0);
    wait_results(2, 4000, "results before the window write");
    row = changed_row(0);
    write_ok(REG_CB_ADDR, row, "CB_ADDR write");
    set_window(row, 1'b1);
    write_refused(REG_CB_WRITE, 0, "window write while enabled");
    read_expect(REG_CB_ADDR, row, 32'h3ff, "CB_ADDR after a refused window write");
    drain("codebook while enabled");
    queue_file(0);
    drain("codebook after the refused window write");

    // ENABLE cleared just before a batch starts, the window written in the next transfer
    foreach (offsets[k]) begin
      first = k % case_blocks;
      count = 0;
      while (count < 4 && first + count < case_blocks && block_size(first + count) == block_size(first)) count++;
      for (int i = 0; i < count; i++) begin
        queue_beats(first + i, (i == count - 1) ? 1 : 0, i == count - 1, 1'b0);
        push_expect(file_expect(first + i, 0, 1'b0), '0, 1'b0);
      end
      while (!(tx_queue.size() > 0 && tx_queue[0].hold && !s_axis_tvalid && expect_queue.size() == count))
        @(negedge clk);
      wait_clk(60);
      row = changed_row(first + count - 1);
      write_ok(REG_CB_ADDR, row, "CB_ADDR write");
      set_window(row, 1'b1);
      apb_start(1'b1, REG_CTRL, 0);
      // the CTRL write completes at the rising pclk edge 5 ns from here
      release_time = $realtime + 5.0 + offsets[k] * clk_period;
      fork
        begin
          if (release_time > $realtime) #(release_time - $realtime);
          @(negedge clk);
          tx_release = 1'b1;
        end
      join_none
      apb_finish(unused_data, unused_err);
      write_refused(REG_CB_WRITE, 0, $sformatf("window write as a batch starts (offset %0d)", offsets[k]));
      read_expect(REG_CB_ADDR, row, 32'h3ff, "CB_ADDR after a refused window write");
      drain("batch started as ENABLE fell");
      wait_status(ST_STOPPED, 1'b1, 400, "STOPPED after the batch");
      enable_core();
    end

    // Stopped: the window is open, later results use the new rows. The blocks are offered first, so
    // their first beat waits in the input register while the rows are written.
    stop_core();
    block_base = tx_block_end.size();
    result_base = rx_data.size();
    for (int b = 0; b < case_blocks; b++) begin
      queue_beats(b, -1, 1'b0, 1'b0);
      push_expect(file_expect(b, 0, 1'b1), '0, 1'b0);
    end
    wait_clk(20);
    check_held_beat("stopped with blocks offered", block_base, result_base);
    for (int r = 0; r < ROWS; r++) begin
      if (used[r >= 512 ? 0 : r >= 384 ? 1 : r >= 256 ? 2 : 3] && codebook[r] != codebook_alt[r]) begin
        write_ok(REG_CB_ADDR, r, "CB_ADDR write");
        set_window(r, 1'b1);
        write_ok(REG_CB_WRITE, 0, $sformatf("window write of row %0d while stopped", r));
        read_expect(REG_CB_ADDR, r + 1, 32'h3ff, "CB_ADDR after a window write");
      end
    end
    write_ok(REG_CB_ADDR, 576, "CB_ADDR write");
    write_refused(REG_CB_WRITE, 0, "window write to row 576");
    read_expect(REG_CB_ADDR, 576, 32'h3ff, "CB_ADDR after a refused window write");
    check_status(ST_STOPPED, 1'b1, "STOPPED with a beat in the input register");
    check_held_beat("window written with a beat waiting", block_base, result_base);
    enable_core();
    drain("results with the new rows");

    // rst_n against the window
    stop_core();
    row = changed_row(0);
    write_ok(REG_CB_ADDR, row, "CB_ADDR write");
    set_window(row, 1'b0);
    apb_start(1'b1, REG_CB_WRITE, 0);
    #5.3;
    rst_n = 1'b0;
    apb_finish(unused_data, unused_err);
    if (!unused_err) fail("window write under way when rst_n fell completed without apb_pslverr");
    read_expect(REG_CB_ADDR, row, 32'h3ff, "CB_ADDR after a window write cut by rst_n");
    write_refused(REG_CB_WRITE, 0, "window write while rst_n is low");
    read_expect(REG_CB_ADDR, row, 32'h3ff, "CB_ADDR after a refused window write");
    core_reset_release();
    wait_status(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");
    wait_status(ST_STOPPED, 1'b1, 20, "STOPPED after the core reset");
    apb_start(1'b1, REG_CB_WRITE, 0);
    #4.0;
    core_reset_assert(1'b0, 0.1);
    apb_finish(unused_data, unused_err);
    if (!unused_err) fail("window write as rst_n fell completed without apb_pslverr");
    core_reset_release();
    wait_status(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");
    wait_status(ST_STOPPED, 1'b1, 20, "STOPPED after the core reset");

    // all changed rows back to the first codebook, through the window
    for (int r = 0; r < ROWS; r++) begin
      if (used[r >= 512 ? 0 : r >= 384 ? 1 : r >= 256 ? 2 : 3] && codebook[r] != codebook_alt[r]) begin
        write_ok(REG_CB_ADDR, r, "CB_ADDR write");
        set_window(r, 1'b0);
        write_ok(REG_CB_WRITE, 0, $sformatf("window write of row %0d after the core reset", r));
      end
    end
    commit_set(0);
    enable_core();
    queue_file(0);
    drain("results with the first rows restored");
    $display("codebook: %0d results checked", rx_data.size());
  endtask

  task automatic run_ties();
    load_case("ties", 1'b0, 1'b1);
    load_codebooks(1'b0);
    start_up();
    program_case_rows();
    commit_set(0);
    enable_core();
    queue_file(0);
    drain("ties");
    $display("ties: %0d results checked", rx_data.size());
  endtask

  // Blocks as the core must see the stream: a block ends at tlast or at its size's beat count,
  // whichever comes first, and a count that ends without tlast drops the beats up to the next tlast.
  bit block_malformed [MAX_BLOCKS];

  task automatic split_stream(output int count);
    int i;
    int j;
    int n;
    i = 0;
    count = 0;
    while (i < case_beats && count < MAX_BLOCKS) begin
      n = 3 * tiles_of(int'(beat_mem[i][257:256]));
      j = i;
      while (j < case_beats - 1 && !beat_mem[j][264] && j - i + 1 < n) j++;
      block_first[count] = i;
      block_beats[count] = j - i + 1;
      block_malformed[count] = !(beat_mem[j][264] && j - i + 1 == n);
      if (!beat_mem[j][264]) begin
        j++;
        while (j < case_beats - 1 && !beat_mem[j][264]) j++;
      end
      i = j + 1;
      count++;
    end
  endtask

  function automatic logic [63:0] malformed_result(input int b);
    logic [63:0] result;
    result = '0;
    result[17:16] = beat_mem[block_first[b]][257:256];
    result[56] = 1'b1;
    return result;
  endfunction

  // the first beats of block b, the last of them with tlast: a block cut short
  task automatic queue_cut(input int b, input int beats, input int eob);
    tx_entry_t entry;
    for (int i = 0; i < beats; i++) begin
      entry.data = beat_mem[block_first[b] + i][255:0];
      entry.user = beat_mem[block_first[b] + i][263:256];
      entry.last = (i == beats - 1);
      entry.idle = 0;
      entry.hold = 1'b0;
      if (i == 0 && eob >= 0) entry.user[7] = eob[0];
      tx_queue.push_back(entry);
    end
    push_expect(malformed_result(b), '0, 1'b0);
  endtask

  // block b with no tlast at its count, then junk beats up to a tlast, which the core drops
  task automatic queue_overrun(input int b, input int junk);
    tx_entry_t entry;
    queue_beats(b, 0, 1'b0, 1'b0);
    tx_queue[tx_queue.size() - 1].last = 1'b0;
    for (int i = 0; i < junk; i++) begin
      tx_random = xorshift(tx_random);
      entry.data = {8{tx_random}};
      entry.user = 8'(tx_random >> 3);
      entry.last = (i == junk - 1);
      entry.idle = 0;
      entry.hold = 1'b0;
      tx_queue.push_back(entry);
    end
    push_expect(malformed_result(b), '0, 1'b0);
  endtask

  // beats first to last of the run accepted on consecutive edges, tvalid being held high
  task automatic check_steady(input int first, input int last, input string what);
    for (int i = first + 1; i <= last; i++) begin
      if (tx_accept_time[i] != tx_accept_time[i - 1] + 1) begin
        fail($sformatf("%s: beat %0d accepted %0d cycles after the one before, with the input register free",
                       what, i - first, tx_accept_time[i] - tx_accept_time[i - 1]));
        return;
      end
    end
  endtask

  // Malformed blocks that end their batch. From idle the sequencer takes the batch in the next cycle,
  // while the block's malformed bit is still on its way to the bank. In endings 5 and 6 a one-beat block
  // closes the batch while the first batch is searched. The port still accepts the next beat, which
  // then waits in the input register until that search ends. We play each ending twice so that it
  // closes a batch in each bank, with a batch of one block in between when the ending forms an even
  // number of batches.
  task automatic malformed_batch_ends(input int good);
    int batches [7] = '{1, 1, 1, 2, 2, 3, 3};
    int ones;
    int first_beat;
    int first_result;
    int waited;
    longint earliest;
    string what;
    for (int ending = 0; ending < 7; ending++) begin
      for (int pass = 0; pass < 2; pass++) begin
        what = $sformatf("batch ending %0d, pass %0d", ending, pass);
        if (pass == 1 && batches[ending] % 2 == 0) begin
          queue_block(good, 0, 1);
          drain("single block between passes");
        end
        first_beat = int'(tx_beats);
        first_result = rx_data.size();
        ones = 0;
        case (ending)
          0: begin
            repeat (3) queue_block(good, 0, 0);
            queue_cut(good, 5, 0);
          end
          1: begin
            queue_block(good, 0, 0);
            queue_cut(good, 7, 1);
          end
          2: begin
            repeat (3) queue_block(good, 0, 0);
            queue_overrun(good, 2);
          end
          3: begin
            queue_block(good, 0, 0);
            queue_cut(good, 1, 1);
            queue_block(good, 0, 1);
          end
          4: begin
            repeat (3) queue_block(good, 0, 0);
            queue_cut(good, 1, 0);
            queue_block(good, 0, 1);
          end
          5: begin
            repeat (4) queue_block(good, 0, 0);
            ones = 16;
            repeat (16) queue_cut(good, 1, 0);
            queue_block(good, 0, 1);
          end
          default: begin
            repeat (4) queue_block(good, 0, 0);
            ones = 3;
            repeat (2) queue_cut(good, 1, 0);
            queue_cut(good, 1, 1);
            queue_block(good, 0, 1);
          end
        endcase
        drain(what);
        if (ones == 0) begin
          check_steady(first_beat, int'(tx_beats) - 1, what);
        end else begin
          waited = first_beat + 4 * 12 + ones;
          check_steady(first_beat, waited, what);
          // the freed bank is loaded from the first command of the next batch on
          earliest = rx_time[first_result] - RESULT_LATENCY;
          if (tx_take_time[waited] < 0)
            fail($sformatf("%s: the beat after the closed batch was never taken", what));
          else if (tx_take_time[waited] < earliest)
            fail($sformatf("%s: beat taken %0d edges before the search of the first batch ended", what,
                           earliest - tx_take_time[waited]));
        end
      end
    end
  endtask

  // k-th block of a size code in the loaded case
  function automatic int nth_of_size(input int size, input int k);
    int seen;
    seen = 0;
    for (int b = 0; b < case_blocks; b++) begin
      if (block_size(b) == size) begin
        if (seen == k) return b;
        seen++;
      end
    end
    return -1;
  endfunction

  // From idle and back to back: a whole block A, a one-beat block B of another size, then two whole
  // blocks of a size other than B's, the second with the end-of-batch flag. B's header closes A's
  // batch, and the next header comes as the sequencer takes that batch.
  task automatic one_beat_between_sizes();
    string what;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 4; c++) begin
          if (b != a && c != b) begin
            what = $sformatf("sizes %0d, one beat of %0d, then %0d", a, b, c);
            stream_begin();
            stream_whole(nth_of_size(a, 0), 1'b0);
            stream_one_beat(nth_of_size(b, 1), 1'b0);
            stream_whole(nth_of_size(c, 2), 1'b0);
            stream_whole(nth_of_size(c, 3), 1'b1);
            drain(what);
            check_stream(what);
          end
        end
      end
    end
  endtask

  // From idle: one-beat blocks of sizes x, y and x on consecutive cycles, then a whole block of a
  // third size with the end-of-batch flag
  task automatic one_beat_runs();
    int z;
    string what;
    for (int x = 0; x < 4; x++) begin
      for (int y = 0; y < 4; y++) begin
        if (y != x) begin
          z = 0;
          while (z == x || z == y) z++;
          what = $sformatf("one beat of %0d, %0d and %0d, then %0d", x, y, x, z);
          stream_begin();
          stream_one_beat(nth_of_size(x, 0), 1'b0);
          stream_one_beat(nth_of_size(y, 0), 1'b0);
          stream_one_beat(nth_of_size(x, 1), 1'b0);
          stream_whole(nth_of_size(z, 0), 1'b1);
          drain(what);
          check_stream(what);
        end
      end
    end
  endtask

  // Back to back: a whole block with the end-of-batch flag, whose search starts; a whole block of
  // another size, loaded during that search; a one-beat block with the flag, whose header closes the
  // batch before it and then waits; a whole block D of the one-beat block's size; a whole block with
  // the flag. D starts a batch of its own, so its result comes one slot after the one-beat block's.
  task automatic waited_flag_cases();
    int sizes [4][4] = '{'{2, 0, 3, 1}, '{3, 1, 2, 0}, '{1, 3, 0, 2}, '{0, 2, 1, 3}};
    longint gap;
    string what;
    foreach (sizes[v]) begin
      what = $sformatf("flagged one beat of %0d behind %0d and %0d", sizes[v][2], sizes[v][0], sizes[v][1]);
      stream_begin();
      stream_whole(nth_of_size(sizes[v][0], 0), 1'b1);
      stream_whole(nth_of_size(sizes[v][1], 0), 1'b0);
      stream_one_beat(nth_of_size(sizes[v][2], 0), 1'b1);
      stream_whole(nth_of_size(sizes[v][2], 1), 1'b0);
      stream_whole(nth_of_size(sizes[v][3], 0), 1'b1);
      drain(what);
      gap = rx_time[stream_result0 + 3] - rx_time[stream_result0 + 2];
      if (gap < slot_cycles(tiles_of(sizes[v][2])))
        fail($sformatf("%s: the next block's result came %0d edges after the one-beat block's, expected %0d or more",
                       what, gap, slot_cycles(tiles_of(sizes[v][2]))));
      check_stream(what);
    end
  endtask

  task automatic run_malformed();
    int first_bad;
    int count;
    int good;
    int good8;
    tx_entry_t entry;
    load_case("malformed", 1'b0, 1'b0);
    load_codebooks(1'b0);
    split_stream(count);
    if (count != case_blocks) fatal($sformatf("malformed case: %0d blocks by the stream rules, count file says %0d", count, case_blocks));
    first_bad = -1;
    good = -1;
    for (int b = case_blocks - 1; b >= 0; b--) begin
      if (expect_mem[b * case_sets][56] != block_malformed[b] || expect_mem[b * case_sets][17:16] != beat_mem[block_first[b]][257:256])
        fatal($sformatf("malformed case: block %0d disagrees with the stream rules", b));
      if (block_malformed[b]) first_bad = b;
      else good = b;
    end
    if (first_bad < 0 || good < 0) fatal("malformed case needs malformed and well-formed blocks");
    start_up();
    program_rows(0, 575, 1'b0);
    commit_set(0);
    enable_core();
    check_status(ST_SIZE_ERROR, 1'b0, "SIZE_ERROR before any malformed block");

    // the whole stream as the file gives it
    for (int i = 0; i < case_beats; i++) begin
      entry.data = beat_mem[i][255:0];
      entry.user = beat_mem[i][263:256];
      entry.last = beat_mem[i][264];
      entry.idle = 0;
      entry.hold = 1'b0;
      tx_queue.push_back(entry);
    end
    for (int b = 0; b < case_blocks; b++) push_expect(file_expect(b, 0, 1'b0), '0, 1'b0);
    wait_results(first_bad + 1, 20000, "the first malformed result");
    check_status(ST_SIZE_ERROR, 1'b1, "SIZE_ERROR after a malformed block");
    drain("malformed");

    // W1C
    write_ok(REG_STATUS, 0, "STATUS write of 0");
    check_status(ST_SIZE_ERROR, 1'b1, "SIZE_ERROR after writing 0");
    write_ok(REG_STATUS, 32'h8, "SIZE_ERROR clear");
    wait_status(ST_SIZE_ERROR, 1'b0, 8, "SIZE_ERROR to clear");
    wait_pclk(20);
    check_status(ST_SIZE_ERROR, 1'b0, "SIZE_ERROR after its clear");

    // blocks cut at their first and second beat, each followed by a whole one
    queue_cut(good, 1, -1);
    queue_block(good, 0, -1);
    queue_cut(good, 2, -1);
    queue_block(good, 0, -1);
    drain("blocks cut short");
    check_status(ST_SIZE_ERROR, 1'b1, "SIZE_ERROR after a block cut at its first beat");

    good8 = -1;
    for (int b = case_blocks - 1; b >= 0; b--)
      if (!block_malformed[b] && block_size(b) == 0) good8 = b;
    if (good8 < 0) fatal("malformed case needs a well-formed 8x8 block");
    malformed_batch_ends(good8);

    // size changes around one-beat blocks, with the sizes case's blocks and rates
    load_case("sizes", 1'b0, 1'b1);
    commit_set(0);
    one_beat_between_sizes();
    one_beat_runs();
    waited_flag_cases();
    $display("malformed: %0d results checked", rx_data.size());
  endtask

  // every pixel of the 8x8 block far enough apart for DIFFWTD_38 to reach 64
  function automatic bit block_saturated(input int b);
    int p0;
    int p1;
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 16; i++) begin
        p0 = int'(beat_mem[block_first[b] + t][16 * i +: 16]);
        p1 = int'(beat_mem[block_first[b] + 4 + t][16 * i +: 16]);
        if (((p0 > p1) ? p0 - p1 : p1 - p0) < 26592) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The partition is judged by this run alone, so the case must make the rarer weights win where each
  // partition can show them. Past block 16 every batch holds 16 blocks and the banks alternate.
  task automatic check_workload_content();
    bit [31:0] full_weight;
    bit [3:0] diffwtd;
    bit [3:0] inverse;
    int place;
    int winner;
    int field;
    full_weight = '0;
    diffwtd = '0;
    inverse = '0;
    for (int b = 16; b < case_blocks; b++) begin
      place = ((b - 16) / 16 % 2) * 16 + (b - 16) % 16;
      winner = int'(file_expect(b, 0, 1'b0)[31:26]);
      field = int'(beat_mem[block_first[b]][262:258]);
      if (winner == 1 && field >= 16) full_weight[place] = 1'b1;
      if (winner == 2 && block_saturated(b)) diffwtd[place % 4] = 1'b1;
      if (winner == 3 && block_saturated(b)) inverse[place % 4] = 1'b1;
    end
    if (full_weight != '1)
      fail($sformatf("workload case: no full-weight candidate 1 win at batch places %h (bank, slot, partition)",
                     ~full_weight));
    if (diffwtd != '1 || inverse != '1)
      fail($sformatf("workload case: saturated DIFFWTD_38 wins missing in partitions %b, inverse in %b",
                     ~diffwtd, ~inverse));
  endtask

  task automatic run_workload();
    int full;
    int last;
    longint cycles;
    real figure;
    load_case("workload", 1'b0, 1'b1);
    load_codebooks(1'b0);
    for (int b = 0; b < case_blocks; b++)
      if (block_size(b) != 0) fatal("workload case must hold 8x8 blocks only");
    if (case_blocks < 48) fatal("workload case is too short for a steady state");
    check_workload_content();
    start_up();
    program_rows(512, 575, 1'b0);
    commit_set(0);
    enable_core();
    queue_file(0);
    drain("workload");

    // Batches of 4, 12, then 16 blocks. The window runs from the first result of the second batch
    // (block 4) to the first result of the last full batch.
    full = (case_blocks - 16) / 16;
    last = 16 + 16 * (full - 1);
    cycles = rx_time[last] - rx_time[4];
    figure = 64.0 * (last - 4) * 1000.0 / real'(cycles);
    $display("workload: %0d blocks, window from block 4 to block %0d, %0d cycles", case_blocks, last, cycles);
    $display("FIGURE pixels_per_kilocycle %0.2f", figure);
    // the same window in time, for the power analysis of the peak load
    $display("FIGURE steady_from_ns %0.1f", rx_ns[4]);
    $display("FIGURE steady_to_ns %0.1f", rx_ns[last]);
    // a 16x16 block takes 9,216/lanes cycles, so the floor scales with the lanes
    if (figure < 1777.0 * real'(lanes) / 16.0)
      fail($sformatf("throughput %0.2f pixels per kilocycle is below %0.1f", figure, 1777.0 * real'(lanes) / 16.0));
  endtask

  task automatic run_agree();
    logic [63:0] own;
    logic [63:0] model;
    int compared;
    int differ;
    load_case("agree", 1'b0, 1'b1);
    load_codebooks(1'b0);
    compared = 0;
    differ = 0;
    for (int b = 0; b < case_blocks; b++) begin
      for (int k = 0; k < case_sets; k++) begin
        own = own_result(b, k, 1'b0);
        model = expect_mem[b * case_sets + k];
        compared++;
        if (own !== model) begin
          differ++;
          if (differ <= 4) $display("agree: block %0d set %0d: bench %s, model %s", b, k, describe(own), describe(model));
        end
      end
    end
    if (differ > 0) fail($sformatf("bench scoring and model differ on %0d of %0d results", differ, compared));
    $display("agree: %0d results scored by the bench and compared with the model", compared);

    start_up();
    program_case_rows();
    for (int k = 0; k < case_sets && k < 2; k++) begin
      commit_set(k);
      enable_core();
      queue_file(k);
      drain("agree through the design");
      stop_core();
    end

    // bench-made 8x8 corner blocks under zero rates, checked against the bench's own scoring
    make_corner_blocks();
    commit_set(-1);
    enable_core();
    for (int b = case_blocks; b < case_blocks + 8; b++) begin
      queue_beats(b, -1, 1'b0, 1'b0);
      push_expect(own_result(b, -1, 1'b0), '0, 1'b0);
    end
    drain("corner blocks");
    $display("agree: %0d results checked through the design", rx_data.size());
  endtask

  // Four blocks of predictions at 0 and 65535 with forward weights above 16, then four whose predictions
  // differ by more than 26591, where DIFFWTD_38 saturates at 64 and its inverse at 0 and wins.
  task automatic make_corner_blocks();
    int first;
    int b;
    int v;
    int unsigned r;
    logic [255:0] word [12];
    r = 32'h5eed_c0de;
    for (int k = 0; k < 8; k++) begin
      for (int t = 0; t < 12; t++) word[t] = '0;
      for (int t = 0; t < 4; t++) begin
        for (int i = 0; i < 16; i++) begin
          r = xorshift(r);
          if (k < 4) begin
            word[t][16 * i +: 16] = r[0] ? 16'hffff : 16'h0000;
            word[4 + t][16 * i +: 16] = r[1] ? 16'hffff : 16'(r >> 8);
            word[8 + t][16 * i +: 16] = 16'((r >> 20) & 1023);
          end else begin
            v = 200 + int'(r % 800);
            word[4 + t][16 * i +: 16] = 16'(24576 + 16 * v);
            word[t][16 * i +: 16] = 16'(24576 + 16 * v - 26600 - int'((r >> 12) & 255));
            word[8 + t][16 * i +: 16] = 16'(v);
          end
        end
      end
      b = case_blocks + k;
      first = case_beats + 12 * k;
      block_first[b] = first;
      block_beats[b] = 12;
      for (int t = 0; t < 12; t++) begin
        beat_mem[first + t] = '0;
        beat_mem[first + t][255:0] = word[t];
        beat_mem[first + t][264] = (t == 11);
      end
      beat_mem[first][262:258] = (k < 4) ? 5'(17 + 4 * k) : 5'(k);
    end
  endtask

  // ---------------------------------------------------------------------------
  // main

  bit run_go = 1'b0;

  task automatic end_run();
    if (expect_queue.size() != 0) fail($sformatf("%0d results never arrived", expect_queue.size()));
    if (releases_timed[0] + releases_timed[1] == 0) fail("s_axis_tready was not timed after any rst_n release");
    $display("s_axis_tready timed after %0d rst_n releases with ENABLE low and %0d with ENABLE high",
             releases_timed[0], releases_timed[1]);
    finish_run();
  endtask

  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("lanes=%d", lanes));
    case (test_name)
      "sizes", "mixed", "backpressure", "reset_core", "reset_apb", "commit", "codebook", "ties", "malformed",
      "workload", "agree": ;
      default: fatal({"unknown run '", test_name, "'"});
    endcase
    limit_us = (test_name == "reset_apb" || test_name == "codebook" || test_name == "workload" || test_name == "malformed"
                || test_name == "backpressure") ? 400.0 : 250.0;
    run_go = 1'b1;
    #(limit_us * 1000.0);
    fatal($sformatf("watchdog: run not finished after %0.0f us", limit_us));
  end

  // each run in a process of its own, so that each is compiled as a function of its own
  initial begin wait (run_go); if (test_name == "sizes") begin run_sizes(); end_run(); end end
  initial begin wait (run_go); if (test_name == "mixed") begin run_mixed(); end_run(); end end
  initial begin
    int seed;
    wait (run_go);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "backpressure") begin run_backpressure(seed); end_run(); end
  end
  initial begin wait (run_go); if (test_name == "reset_core") begin run_reset_core(); end_run(); end end
  initial begin wait (run_go); if (test_name == "reset_apb") begin run_reset_apb(); end_run(); end end
  initial begin wait (run_go); if (test_name == "commit") begin run_commit(); end_run(); end end
  initial begin wait (run_go); if (test_name == "codebook") begin run_codebook(); end_run(); end end
  initial begin wait (run_go); if (test_name == "ties") begin run_ties(); end_run(); end end
  initial begin wait (run_go); if (test_name == "malformed") begin run_malformed(); end_run(); end end
  initial begin wait (run_go); if (test_name == "workload") begin run_workload(); end_run(); end end
  initial begin wait (run_go); if (test_name == "agree") begin run_agree(); end_run(); end end

endmodule
