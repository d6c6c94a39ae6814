Unmapped APB offsets refused: cws_apb_regs, the reference model, the bench and the
four-state reset bench. Applied by eco/eco.mk to a copy of the sources with patch -p1.

diff -ruN a/model/cws_model.py b/model/cws_model.py
--- a/model/cws_model.py
+++ b/model/cws_model.py
@@ -17,11 +17,34 @@
 # result type of every wedge; types 0 to 3 equal the candidate index
 TYPE_WEDGE = 4
 
+# APB register map, by the byte offset of each word
+REGISTERS = {
+    0x000: "CTRL",
+    0x004: "STATUS",
+    0x008: "COMMIT",
+    0x010: "CB_ADDR",
+    0x014: "CB_DATA0",
+    0x018: "CB_DATA1",
+    0x01C: "CB_DATA2",
+    0x020: "CB_DATA3",
+    0x024: "CB_WRITE",
+    **{0x100 + 4 * index: f"RATE[{index}]" for index in range(CANDIDATES)},
+}
+
 HADAMARD = np.array(
     [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]], dtype=np.int64
 )
 
 
+def register_at(address):
+    """Register that answers at a 12-bit APB byte address, or None for an unmapped word.
+
+    Bits 1:0 select nothing. An access to an unmapped word is refused with
+    apb_pslverr, reads 0 and changes nothing.
+    """
+    return REGISTERS.get(address & 0xFFC)
+
+
 def tiles(size_code):
     return wedge.tile_count(size_code)
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -317,3 +317,17 @@
     cheap_last = [9] * 35 + [1]
     results = model.engine_results(beats, [[9] * 36, cheap_last], rows, set_of_block=[1, 0])
     assert [model.unpack_result(word)["candidate"] for word in results] == [35, 0]
+
+
+def test_unmapped_words_are_the_gaps_of_the_map():
+    unmapped = [word * 4 for word in range(1024) if model.register_at(word * 4) is None]
+    expected = [0x00C] + list(range(0x028, 0x100, 4)) + list(range(0x190, 0x1000, 4))
+    assert unmapped == expected
+
+
+def test_low_address_bits_select_nothing():
+    assert model.register_at(0x00F) is None
+    assert model.register_at(0x027) == "CB_WRITE"
+    assert model.register_at(0x18F) == "RATE[35]"
+    assert model.register_at(0x190) is None
+    assert model.register_at(0x102) == "RATE[0]"
diff -ruN a/rtl/cws_apb_regs.sv b/rtl/cws_apb_regs.sv
--- a/rtl/cws_apb_regs.sv
+++ b/rtl/cws_apb_regs.sv
@@ -1,5 +1,6 @@
 // APB registers in the pclk domain and every crossing between pclk and clk.
-// Plain register accesses complete in the first access cycle; a CB_WRITE
+// Plain register accesses complete in the first access cycle, and one to an
+// offset that the map does not list is refused like any other; a CB_WRITE
 // raises the window request and completes once the core acknowledges it, or
 // with an error if the core goes into reset first. Control bits cross through
 // cws_sync; the staged rate set and the window row are held stable while
@@ -44,6 +45,7 @@
   localparam logic [9:0] WORD_CTRL = 10'h000;
   localparam logic [9:0] WORD_STATUS = 10'h001;
   localparam logic [9:0] WORD_COMMIT = 10'h002;
+  localparam logic [9:0] WORD_UNUSED = 10'h003;
   localparam logic [9:0] WORD_CB_ADDR = 10'h004;
   localparam logic [9:0] WORD_CB_DATA0 = 10'h005;
   localparam logic [9:0] WORD_CB_DATA3 = 10'h008;
@@ -122,6 +124,7 @@
   logic               setup;
   logic [9:0]         word;
   logic               is_rate;
+  logic               mapped;
   logic [5:0]         rate_index;
   logic               refuse;
   logic [31:0]        read_data;
@@ -129,10 +132,11 @@
   assign setup = (state_q == APB_IDLE) && psel_i;
   assign word = paddr_i[11:2];
   assign is_rate = (word >= WORD_RATE0) && (word <= WORD_RATE35);
+  assign mapped = is_rate || ((word <= WORD_CB_WRITE) && (word != WORD_UNUSED));
   assign rate_index = 6'(word - WORD_RATE0);
 
   always_comb begin
-    refuse = 1'b0;
+    refuse = !mapped;
     if (pwrite_i) begin
       if (is_rate) begin
         refuse = commit_pending;
diff -ruN a/tb/cws_tb.sv b/tb/cws_tb.sv
--- a/tb/cws_tb.sv
+++ b/tb/cws_tb.sv
@@ -644,6 +644,7 @@
   end
 
   // One access at a time: the tasks below post a request and wait for this process to complete it.
+  // apb_response_cycles counts the access cycles of the last transfer, 1 for no wait state.
   bit apb_request_write = 1'b0;
   logic [11:0] apb_request_addr = '0;
   logic [31:0] apb_request_data = '0;
@@ -651,6 +652,7 @@
   int apb_completions = 0;
   logic [31:0] apb_response_data = '0;
   bit apb_response_error = 1'b0;
+  int apb_response_cycles = 0;
   event apb_access_phase;
   bit apb_abandon = 1'b0;
 
@@ -679,7 +681,8 @@
       end while (!apb_done && !apb_abandon);
       apb_response_data = apb_rdata;
       apb_response_error = apb_error || apb_abandon;
-      if (apb_pwrite && apb_paddr == REG_CTRL && !apb_response_error) ctrl_enable = apb_pwdata[0];
+      apb_response_cycles = waited;
+      if (apb_pwrite && apb_paddr[11:2] == REG_CTRL[11:2] && !apb_response_error) ctrl_enable = apb_pwdata[0];
       apb_abandon = 1'b0;
       apb_psel = 1'b0;
       apb_penable = 1'b0;
@@ -1592,15 +1595,261 @@
     $display("reset_core: %0d results checked", rx_data.size());
   endtask
 
-  task automatic presetn_release_and_read();
-    logic [31:0] data;
-    bit err;
+  // A transfer set up as presetn rises completes at the fourth pclk edge, after two wait states.
+  task automatic presetn_release_and_access(input int delay, input bit write, input logic [11:0] addr,
+                                            input logic [31:0] data, output logic [31:0] rdata, output bit err);
     @(negedge pclk);
     presetn = 1'b1;
     cb_data_shadow = '{default: '0};
+    wait_pclk(delay);
     apb_idle_since = $realtime;
-    apb_read(REG_CTRL, data, err);
+    rdata = '0;
+    if (write) apb_write(addr, data, err);
+    else apb_read(addr, rdata, err);
+  endtask
+
+  task automatic presetn_release_and_read();
+    logic [31:0] data;
+    bit err;
+    presetn_release_and_access(0, 1'b0, REG_CTRL, '0, data, err);
     if (err || data != 0) fail($sformatf("first access after presetn: CTRL %h, pslverr %0d", data, err));
+    if (apb_response_cycles != 3)
+      fail($sformatf("first access after presetn took %0d access cycles, expected 3", apb_response_cycles));
+  endtask
+
+  task automatic presetn_pulse();
+    @(negedge pclk);
+    presetn = 1'b0;
+    wait_pclk(2);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // unlisted words
+
+  localparam int LISTED_WORDS = 45;
+  localparam logic [9:0] WORD_STATUS = 10'h001;
+  localparam logic [9:0] WORD_CTRL = 10'h000;
+  localparam logic [9:0] WORD_CB_ADDR = 10'h004;
+
+  function automatic bit listed_word(input logic [9:0] word);
+    return (word <= 10'h009 && word != 10'h003) || (word >= 10'h040 && word <= 10'h063);
+  endfunction
+
+  // STATUS comes first, so that a commit started by a stray write is still pending when it is read.
+  function automatic logic [9:0] listed_at(input int n);
+    if (n == 0) return WORD_STATUS;
+    if (n == 1) return WORD_CTRL;
+    if (n == 2) return 10'h002;
+    if (n <= 8) return 10'(n + 1);
+    return 10'(10'h040 + n - 9);
+  endfunction
+
+  function automatic logic [31:0] word_mask(input logic [9:0] word);
+    case (word)
+      WORD_CTRL: return 32'h1;
+      WORD_STATUS: return 32'h1f;
+      WORD_CB_ADDR: return 32'h3ff;
+      default: return (word >= 10'h040) ? 32'hffff : '1;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] stored_value(input logic [9:0] word, input logic [31:0] data);
+    logic [31:0] value;
+    value = data & word_mask(word);
+    if (word >= 10'h005 && word <= 10'h008) begin
+      value = '0;
+      for (int j = 0; j < 4; j++) value[8 * j +: 7] = (data[8 * j +: 7] > 7'd64) ? 7'd64 : data[8 * j +: 7];
+    end
+    return value;
+  endfunction
+
+  // what each listed word should read, by word index
+  logic [31:0] held_reg [1024] = '{default: '0};
+
+  task automatic listed_read(input logic [11:0] addr, input string what);
+    logic [31:0] data;
+    bit err;
+    apb_read(addr, data, err);
+    if (err) fail($sformatf("%s: read of %h refused with apb_pslverr", what, addr));
+    else if (((data ^ held_reg[addr[11:2]]) & word_mask(addr[11:2])) != '0)
+      fail($sformatf("%s: %h reads %h, expected %h (mask %h)", what, addr, data, held_reg[addr[11:2]],
+                     word_mask(addr[11:2])));
+    if (apb_response_cycles != 1)
+      fail($sformatf("%s: read of %h took %0d access cycles, expected 1", what, addr, apb_response_cycles));
+  endtask
+
+  task automatic listed_write(input logic [11:0] addr, input logic [31:0] data, input string what);
+    bit err;
+    apb_write(addr, data, err);
+    if (err) fail($sformatf("%s: write of %h to %h refused with apb_pslverr", what, data, addr));
+    else held_reg[addr[11:2]] = stored_value(addr[11:2], data);
+    if (addr[11:2] >= 10'h005 && addr[11:2] <= 10'h008) cb_data_shadow[addr[11:2] - 10'h005] = held_reg[addr[11:2]];
+    if (apb_response_cycles != 1)
+      fail($sformatf("%s: write of %h took %0d access cycles, expected 1", what, addr, apb_response_cycles));
+  endtask
+
+  // every listed word, each at other byte offsets
+  task automatic check_held_registers(input string what);
+    for (int n = 0; n < LISTED_WORDS; n++) listed_read({listed_at(n), 2'(n)}, what);
+  endtask
+
+  int unlisted_reads = 0;
+  int unlisted_writes = 0;
+
+  task automatic unlisted_read(input logic [11:0] addr, input string what);
+    logic [31:0] data;
+    bit err;
+    apb_read(addr, data, err);
+    if (!err) fail($sformatf("%s: read of unlisted %h completed without apb_pslverr", what, addr));
+    if (data !== '0) fail($sformatf("%s: read of unlisted %h returned %h", what, addr, data));
+    if (apb_response_cycles != 1)
+      fail($sformatf("%s: read of unlisted %h took %0d access cycles, a register read takes 1", what, addr,
+                     apb_response_cycles));
+    unlisted_reads++;
+  endtask
+
+  task automatic unlisted_write(input logic [11:0] addr, input logic [31:0] data, input string what);
+    bit err;
+    apb_write(addr, data, err);
+    if (!err) fail($sformatf("%s: write of %h to unlisted %h completed without apb_pslverr", what, data, addr));
+    if (apb_response_cycles != 1)
+      fail($sformatf("%s: write to unlisted %h took %0d access cycles, a register write takes 1", what, addr,
+                     apb_response_cycles));
+    check_held_registers($sformatf("%s: after the write of %h to %h", what, data, addr));
+    unlisted_writes++;
+  endtask
+
+  // The first transfer after presetn, set up 0, 1 and 2 cycles after the rise, must take as many
+  // access cycles when it is refused as a read of CTRL does.
+  task automatic unlisted_after_presetn();
+    logic [11:0] read_addr [3] = '{12'h190, 12'h00d, 12'hfff};
+    logic [11:0] write_addr [3] = '{12'h00f, 12'h0fc, 12'h02a};
+    logic [31:0] data;
+    bit err;
+    int plain;
+    for (int delay = 0; delay < 3; delay++) begin
+      presetn_pulse();
+      presetn_release_and_access(delay, 1'b0, REG_CTRL, '0, data, err);
+      plain = apb_response_cycles;
+      if (err || data != 0) fail($sformatf("CTRL read %0d cycles after presetn: %h, pslverr %0d", delay, data, err));
+      if (delay == 0 && plain != 3)
+        fail($sformatf("CTRL read set up as presetn rose took %0d access cycles, expected 3", plain));
+      if (plain > 3) fail($sformatf("CTRL read %0d cycles after presetn had %0d wait states", delay, plain - 1));
+
+      presetn_pulse();
+      presetn_release_and_access(delay, 1'b0, read_addr[delay], '0, data, err);
+      if (!err || data !== '0)
+        fail($sformatf("read of unlisted %h %0d cycles after presetn: %h, pslverr %0d", read_addr[delay], delay,
+                       data, err));
+      if (apb_response_cycles != plain)
+        fail($sformatf("read of unlisted %h %0d cycles after presetn took %0d access cycles, a CTRL read %0d",
+                       read_addr[delay], delay, apb_response_cycles, plain));
+
+      presetn_pulse();
+      presetn_release_and_access(delay, 1'b1, write_addr[delay], '1, data, err);
+      if (!err)
+        fail($sformatf("write to unlisted %h %0d cycles after presetn completed without apb_pslverr",
+                       write_addr[delay], delay));
+      if (apb_response_cycles != plain)
+        fail($sformatf("write to unlisted %h %0d cycles after presetn took %0d access cycles, a CTRL read %0d",
+                       write_addr[delay], delay, apb_response_cycles, plain));
+      held_reg = '{default: '0};
+      listed_read(REG_CTRL, "CTRL after a refused first write");
+      wait_status_body(ST_STOPPED, 1'b1, 20, "STOPPED after presetn");
+      held_reg[WORD_STATUS] = 32'h1;
+      check_held_registers($sformatf("after the first write, to %h, %0d cycles after presetn", write_addr[delay],
+                                     delay));
+      unlisted_writes++;
+    end
+  endtask
+
+  // A commit dropped by rst_n sets COMMIT_DROPPED and a block cut at its first beat sets SIZE_ERROR,
+  // so that a stray write of 1 to either bit would show.
+  task automatic set_sticky_status();
+    enable_core();
+    rx_ready_percent = 0;
+    for (int i = 0; i < 16; i++) queue_block(i % case_blocks, 0, -1);
+    wait_clk(1500);
+    write_ok(REG_COMMIT + 12'd2, 1, "COMMIT at byte 2 during a stalled search");
+    check_status_body(ST_COMMIT_PENDING, 1'b1, "COMMIT_PENDING during a stalled search");
+    write_refused(REG_RATE0 + 12'h08f, 16'h1234, "RATE[35] write at byte 3 with a commit pending");
+    read_expect_body(REG_RATE0 + 12'h08c, 0, 32'hffff, "RATE[35] after a refused write");
+    unlisted_read(12'h190, "commit pending");
+    core_reset_assert(1'b1, 0.4);
+    read_expect_body(REG_STATUS, 32'h14, 32'h16, "STATUS after rst_n with a commit pending");
+    unlisted_read(12'h00c, "core reset");
+    read_expect_body(REG_COMMIT + 12'd1, 0, '1, "COMMIT read at byte 1 during the core reset");
+    rx_ready_percent = 100;
+    wait_clk(30);
+    core_reset_release();
+    queue_cut(0, 1, -1);
+    queue_zero_rate(0);
+    drain_body("blocks after the dropped commit");
+    wait_status_body(ST_CORE_RESET, 1'b0, 20, "CORE_RESET to fall");
+    check_status_body(ST_SIZE_ERROR, 1'b1, "SIZE_ERROR after a block cut at its first beat");
+    check_status_body(ST_COMMIT_DROPPED, 1'b1, "COMMIT_DROPPED after the core reset");
+  endtask
+
+  // every first and last word of an unlisted range, and words one address bit away from a listed one
+  localparam int STRAY_WORDS = 18;
+  localparam logic [11:0] STRAY_ADDR [STRAY_WORDS] = '{
+    12'h00c, 12'h00f, 12'h028, 12'h029, 12'h0fc, 12'h0fe, 12'h190, 12'h193, 12'hffc, 12'hffd,
+    12'h800, 12'h404, 12'h208, 12'h090, 12'h034, 12'h0a4, 12'h300, 12'h98c
+  };
+
+  task automatic run_unlisted();
+    unlisted_after_presetn();
+    set_sticky_status();
+
+    // distinctive values, written at each byte offset in turn
+    held_reg = '{default: '0};
+    held_reg[WORD_CTRL] = 32'h1;
+    held_reg[WORD_STATUS] = 32'h18;
+    listed_write(REG_CB_ADDR + 12'd3, 539, "CB_ADDR at byte 3");
+    for (int k = 0; k < 4; k++)
+      listed_write(REG_CB_DATA0 + 12'(5 * k), {8'(4 * k + 20), 8'(4 * k + 19), 8'(4 * k + 18), 8'(4 * k + 17)},
+                   $sformatf("CB_DATA%0d", k));
+    for (int i = 0; i < CANDIDATES; i++)
+      listed_write(REG_RATE0 + 12'(4 * i + i % 4), 16'(16'h0c01 + 97 * i), $sformatf("RATE[%0d]", i));
+    check_held_registers("distinctive values");
+    listed_read(REG_COMMIT + 12'd3, "COMMIT read at byte 3");
+    listed_read(REG_CB_WRITE + 12'd3, "CB_WRITE read at byte 3");
+
+    // a window write at byte 3 still follows its own rules
+    write_refused(REG_CB_WRITE + 12'd3, 0, "window write at byte 3 with ENABLE high");
+    check_held_registers("after a refused window write at byte 3");
+
+    // reads one address bit away from every listed word, between reads of the word itself
+    for (int n = 0; n < LISTED_WORDS; n++) begin
+      for (int bit_index = 2; bit_index < 12; bit_index++) begin
+        logic [11:0] addr;
+        addr = {listed_at(n), 2'(bit_index)} ^ (12'd1 << bit_index);
+        if (!listed_word(addr[11:2])) begin
+          listed_read({listed_at(n), 2'(n + bit_index)}, "listed word beside a stray read");
+          unlisted_read(addr, "address bit flipped");
+        end
+      end
+    end
+
+    // ENABLE high: a stray write would clear ENABLE or the sticky bits
+    foreach (STRAY_ADDR[i]) begin
+      unlisted_read(STRAY_ADDR[i], "ENABLE high");
+      unlisted_write(STRAY_ADDR[i], 32'hffff_fffe, "ENABLE high");
+    end
+
+    // stopped: a stray write would also commit, set ENABLE or write a codebook row
+    listed_write(REG_CTRL + 12'd1, 0, "CTRL at byte 1");
+    wait_status_body(ST_STOPPED, 1'b1, 400, "STOPPED");
+    held_reg[WORD_STATUS] = 32'h19;
+    write_ok(REG_CB_WRITE + 12'd3, '1, "window write at byte 3 while stopped");
+    held_reg[WORD_CB_ADDR] = 540;
+    check_held_registers("after a window write at byte 3");
+    foreach (STRAY_ADDR[i]) unlisted_write(STRAY_ADDR[i], 32'h0000_0019, "stopped");
+
+    write_ok(REG_STATUS + 12'd3, 32'h18, "STATUS clear at byte 3");
+    wait_status_body(ST_SIZE_ERROR, 1'b0, 8, "SIZE_ERROR to clear");
+    check_status_body(ST_COMMIT_DROPPED, 1'b0, "COMMIT_DROPPED after its clear at byte 3");
+    $display("reset_apb: %0d reads and %0d writes of unlisted words refused", unlisted_reads, unlisted_writes);
   endtask
 
   // Results since 'from' that match only the committed set must all come after those that match only the old one.
@@ -1711,6 +1960,8 @@
       drain("blocks after the presetn commit race");
     end
     $display("reset_apb: commit taken in %0d and dropped in %0d presetn pulses", taken, kept);
+
+    run_unlisted();
   endtask
 
   task automatic run_commit();
diff -ruN a/tb/reset_xsim_tb.sv b/tb/reset_xsim_tb.sv
--- a/tb/reset_xsim_tb.sv
+++ b/tb/reset_xsim_tb.sv
@@ -206,6 +206,19 @@
       read_miss($sformatf("read of 0x%03h gave %h, reset value %h", addr, rdata & mask, expected & mask));
   endtask
 
+  // a word that the map does not list is refused and reads 0
+  task automatic read_refused(input logic [11:0] addr);
+    logic [31:0] rdata;
+    logic error;
+    bit timed_out;
+    apb_access(1'b0, addr, '0, rdata, error, timed_out);
+    reads_done++;
+    if (timed_out) read_miss($sformatf("read of 0x%03h did not complete", addr));
+    else if ($isunknown(rdata)) read_miss($sformatf("read of 0x%03h gave %h", addr, rdata));
+    else if (error !== 1'b1) read_miss($sformatf("read of unlisted 0x%03h: apb_pslverr %b", addr, error));
+    else if (rdata !== '0) read_miss($sformatf("read of unlisted 0x%03h gave %h", addr, rdata));
+  endtask
+
   task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input string what);
     logic [31:0] rdata;
     logic error;
@@ -484,7 +497,7 @@
     for (int k = 0; k < 4; k++) read_expect(REG_CB_DATA0 + 12'(4 * k), 32'd0, '1);
     read_expect(REG_CB_WRITE, 32'd0, '1);
     for (int i = 0; i < 36; i++) read_expect(REG_RATE0 + 12'(4 * i), 32'd0, '1);
-    read_expect(REG_UNLISTED, 32'd0, '1);
+    read_refused(REG_UNLISTED);
     read_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFA);
     if (read_misses == 0)
       report("reads", 1'b1, $sformatf("%0d registers read known and at their reset values", reads_done));
