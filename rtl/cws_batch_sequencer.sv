// Batch sequencer: takes a closed batch as soon as the previous one has issued
// its last command, and walks it slot by slot, candidate by candidate, tile by
// tile, one search command a cycle (every other cycle with 8 lanes). Each
// command carries the rate cost of the set that was active at the take, and
// a wedge command also reads its codebook row. A slot starts only when the
// result queue has room for four more results.
module cws_batch_sequencer
  import cws_pkg::*;
#(
  parameter int REMAINING_W = 13
) (
  input  logic                          clk_i,
  input  logic                          rst_ni,
  input  logic                          scan_en_i,

  input  logic                          enable_i,

  input  logic                          closed_valid_i,
  input  logic                          closed_bank_i,
  input  logic [1:0]                    closed_size_i,
  input  logic [4:0]                    closed_blocks_i,
  input  logic [15:0]                   closed_seq_i,
  input  logic [15:0]                   closed_malformed_i,
  output logic                          take_o,

  output logic                          active_o,
  output logic                          active_next_o,
  output logic                          bank_next_o,
  output logic [REMAINING_W-1:0]        remaining_o,

  input  logic                          distributor_idle_i,
  input  logic                          collector_empty_i,
  input  logic                          result_taken_i,
  output logic                          stopped_o,

  input  logic                          commit_req_i,
  input  logic [CANDIDATES*RATE_W-1:0]  staged_rates_i,
  output logic                          commit_ack_o,

  output logic                          search_valid_o,
  output logic                          search_bank_o,
  output logic [5:0]                    search_addr_o,
  output logic [5:0]                    search_cand_o,
  output logic                          search_first_o,
  output logic                          search_last_o,
  output logic [RATE_W*PAIR-1:0]        search_rate_o,

  output logic [2:0]                    codebook_read_o,
  output logic [7:0]                    codebook_addr_o,

  output logic [3:0]                    slot_mask_o,
  output logic [1:0]                    slot_size_o,
  output logic [15:0]                   slot_seq_o,
  output logic [3:0]                    slot_malformed_o
);

  // steps of a slot: one candidate each, or one pair with 32 lanes
  localparam int STEPS = CANDIDATES / PAIR;
  localparam logic [5:0] LAST_STEP = 6'(STEPS - 1);
  localparam logic [5:0] FIRST_WEDGE_STEP = 6'(4 / PAIR);
  localparam logic [3:0] CREDITS = 4'd8;
  localparam logic [3:0] SLOT_RESULTS = 4'd4;

  function automatic logic [3:0] last_tile(input logic [1:0] size);
    case (size)
      SIZE_8X8: last_tile = 4'd3;
      SIZE_16X16: last_tile = 4'd15;
      default: last_tile = 4'd7;
    endcase
  endfunction

  // schedule cycles of one slot
  function automatic logic [REMAINING_W-1:0] slot_cycles(input logic [1:0] size);
    case (size)
      SIZE_8X8: slot_cycles = REMAINING_W'(STEPS * 4 * TILE_CYCLES);
      SIZE_16X16: slot_cycles = REMAINING_W'(STEPS * 16 * TILE_CYCLES);
      default: slot_cycles = REMAINING_W'(STEPS * 8 * TILE_CYCLES);
    endcase
  endfunction

  function automatic logic [5:0] step_cand(input logic [5:0] step);
    if (PAIR == 2) begin
      step_cand = (step < 6'd2) ? {step[4:0], 1'b0} : step + 6'd2;
    end else begin
      step_cand = step;
    end
  endfunction

  function automatic logic [5:0] step_partner(input logic [5:0] step);
    step_partner = (step < 6'd2) ? {step[4:0], 1'b1} : step + 6'd18;
  endfunction

  function automatic logic [3:0] step_wedge(input logic [5:0] step);
    if (PAIR == 2) begin
      step_wedge = 4'(step - 6'd2);
    end else if (step >= 6'd20) begin
      step_wedge = 4'(step - 6'd20);
    end else begin
      step_wedge = 4'(step - 6'd4);
    end
  endfunction

  // batch under search
  logic                 active_q;
  logic                 bank_q;
  logic [1:0]           size_q;
  logic [1:0]           last_slot_q;
  logic [4:0]           blocks_q;
  logic [15:0]          seq_q;
  logic [15:0]          malformed_q;
  logic                 set_q;

  // schedule position
  logic [1:0]           slot_q;
  logic [5:0]           step_q;
  logic [3:0]           tile_q;
  logic                 phase_q;
  logic [REMAINING_W-1:0] remaining_q;
  logic [3:0]           credits_q;

  logic                 take;
  logic                 run;
  logic                 bank_now;
  logic [1:0]           size_now;
  logic [4:0]           blocks_now;
  logic [1:0]           last_slot_now;
  logic [3:0]           last_tile_now;
  logic                 slot_start;
  logic                 stall;
  logic                 advance;
  logic                 issue;
  logic                 tile_done;
  logic                 tile_last;
  logic                 step_last;
  logic                 slot_last;
  logic                 batch_end;
  logic                 active_next;

  assign take = closed_valid_i && !active_q;
  assign run = take || active_q;
  assign bank_now = take ? closed_bank_i : bank_q;
  assign size_now = take ? closed_size_i : size_q;
  assign blocks_now = take ? closed_blocks_i : blocks_q;
  assign last_slot_now = take ? 2'((closed_blocks_i - 5'd1) >> 2) : last_slot_q;
  assign last_tile_now = last_tile(size_now);

  assign slot_start = (step_q == 6'd0) && (tile_q == 4'd0) && !phase_q;
  assign stall = slot_start && (credits_q < SLOT_RESULTS);
  assign advance = run && !stall;
  assign issue = advance && !phase_q;
  assign tile_done = (TILE_CYCLES == 1) || phase_q;
  assign tile_last = tile_q == last_tile_now;
  assign step_last = step_q == LAST_STEP;
  assign slot_last = slot_q == last_slot_now;
  assign batch_end = advance && tile_done && tile_last && step_last && slot_last;
  assign active_next = run && !batch_end;

  assign take_o = take;
  assign active_o = active_q;
  assign active_next_o = active_next;
  assign bank_next_o = bank_now;
  assign remaining_o = remaining_q;

  // rate sets and commit
  // A commit copies the staged set into the set no batch uses, as soon as the
  // request is seen; the switch to it, and the acknowledge, wait for the next
  // take or for an idle cycle.
  logic [CANDIDATES-1:0][RATE_W-1:0]  rates [2];
  logic                 active_set_q;
  logic                 copied_q;
  logic                 ack_q;
  logic                 copy;
  logic                 switch_set;
  logic                 take_set;
  logic                 set_now;

  assign copy = commit_req_i && !ack_q && !copied_q;
  assign switch_set = copied_q && commit_req_i && !active_q;
  assign take_set = switch_set ? !active_set_q : active_set_q;
  assign set_now = take ? take_set : set_q;

  for (genvar set = 0; set < 2; set++) begin : gen_set
    logic                               set_clk;
    logic [CANDIDATES-1:0][RATE_W-1:0]  rates_q;

    cws_clock_gate u_gate (
      .clk_i       (clk_i),
      .enable_i    (!rst_ni || (copy && (active_set_q != 1'(set)))),
      .scan_en_i   (scan_en_i),
      .gated_clk_o (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (!rst_ni) begin
        rates_q <= '0;
      end else begin
        rates_q <= staged_rates_i;
      end
    end

    assign rates[set] = rates_q;
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      active_set_q <= 1'b0;
      copied_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (switch_set) begin
        active_set_q <= !active_set_q;
      end

      if (copy) begin
        copied_q <= 1'b1;
      end else if (switch_set || !commit_req_i) begin
        copied_q <= 1'b0;
      end

      if (switch_set) begin
        ack_q <= 1'b1;
      end else if (!commit_req_i) begin
        ack_q <= 1'b0;
      end
    end
  end

  assign commit_ack_o = ack_q;

  // rate lookup
  // A slot's first command takes candidate 0's rate straight from the set;
  // every later candidate's rate is looked up one step ahead, while the
  // previous candidate still runs.
  logic [RATE_W*PAIR-1:0]   first_rate;
  logic [RATE_W*PAIR-1:0]   ahead_rate;
  logic [RATE_W*PAIR-1:0]   ahead_rate_q;
  logic [5:0]               ahead_step;

  assign ahead_step = step_last ? 6'd0 : step_q + 6'd1;

  if (PAIR == 2) begin : gen_pair_rate
    assign first_rate = {rates[set_now][1], rates[set_now][0]};
    assign ahead_rate = {rates[set_q][step_partner(ahead_step)], rates[set_q][step_cand(ahead_step)]};
  end else begin : gen_single_rate
    assign first_rate = rates[set_now][0];
    assign ahead_rate = rates[set_q][ahead_step];
  end

  always_ff @(posedge clk_i) begin
    ahead_rate_q <= ahead_rate;
  end

  // schedule
  logic [REMAINING_W-1:0] batch_cycles;
  logic [3:0]           slot_base;
  logic [4:0]           slot_left;
  logic [3:0]           slot_results;

  always_comb begin
    case (last_slot_now)
      2'd0: batch_cycles = slot_cycles(closed_size_i);
      2'd1: batch_cycles = slot_cycles(closed_size_i) << 1;
      2'd2: batch_cycles = (slot_cycles(closed_size_i) << 1) + slot_cycles(closed_size_i);
      default: batch_cycles = slot_cycles(closed_size_i) << 2;
    endcase
  end

  assign slot_base = {slot_q, 2'b00};
  assign slot_left = blocks_now - 5'(slot_base);
  assign slot_results = (slot_left >= 5'd4) ? SLOT_RESULTS : slot_left[3:0];

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      active_q <= 1'b0;
      slot_q <= 2'd0;
      step_q <= 6'd0;
      tile_q <= 4'd0;
      phase_q <= 1'b0;
      credits_q <= CREDITS;
    end else begin
      active_q <= active_next;

      if (advance) begin
        phase_q <= (TILE_CYCLES == 2) && !phase_q;
        if (tile_done) begin
          tile_q <= tile_last ? 4'd0 : tile_q + 4'd1;
          if (tile_last) begin
            step_q <= step_last ? 6'd0 : step_q + 6'd1;
            if (step_last) begin
              slot_q <= slot_last ? 2'd0 : slot_q + 2'd1;
            end
          end
        end
      end

      credits_q <= credits_q - ((issue && slot_start) ? slot_results : 4'd0) + 4'(result_taken_i);
    end
  end

  always_ff @(posedge clk_i) begin
    if (take) begin
      bank_q <= closed_bank_i;
      size_q <= closed_size_i;
      last_slot_q <= last_slot_now;
      blocks_q <= closed_blocks_i;
      seq_q <= closed_seq_i;
      malformed_q <= closed_malformed_i;
      set_q <= take_set;
    end
  end

  always_ff @(posedge clk_i) begin
    if (take) begin
      remaining_q <= batch_cycles - REMAINING_W'(advance);
    end else if (advance) begin
      remaining_q <= remaining_q - REMAINING_W'(1);
    end
  end

  // search command
  logic                 command_clk;
  logic [5:0]           cand;
  logic [RATE_W*PAIR-1:0] rate;

  assign cand = step_cand(step_q);

  always_comb begin
    if (slot_start) begin
      rate = first_rate;
    end else if (tile_q == 4'd0) begin
      rate = ahead_rate_q;
    end else begin
      rate = search_rate_o;
    end
  end

  cws_clock_gate u_gate_command (
    .clk_i       (clk_i),
    .enable_i    (issue),
    .scan_en_i   (scan_en_i),
    .gated_clk_o (command_clk)
  );

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      search_valid_o <= 1'b0;
    end else begin
      search_valid_o <= issue;
    end
  end

  always_ff @(posedge command_clk) begin
    search_bank_o <= bank_now;
    search_addr_o <= {slot_q, tile_q};
    search_cand_o <= cand;
    search_first_o <= tile_q == 4'd0;
    search_last_o <= tile_last;
    search_rate_o <= rate;
  end

  // codebook row of a wedge command
  logic                 wedge_read;
  logic [3:0]           wedge;
  logic [2:0]           row_sram;
  logic [7:0]           row_addr;

  assign wedge_read = issue && (step_q >= FIRST_WEDGE_STEP);
  assign wedge = step_wedge(step_q);

  always_comb begin
    case (size_now)
      SIZE_16X16: begin
        row_sram = 3'b001;
        row_addr = {wedge, tile_q};
      end
      SIZE_16X8: begin
        row_sram = 3'b010;
        row_addr = {1'b0, wedge, tile_q[2:0]};
      end
      SIZE_8X16: begin
        row_sram = 3'b010;
        row_addr = {1'b1, wedge, tile_q[2:0]};
      end
      default: begin
        row_sram = 3'b100;
        row_addr = {2'b00, wedge, tile_q[1:0]};
      end
    endcase
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      codebook_read_o <= 3'b000;
    end else begin
      codebook_read_o <= wedge_read ? row_sram : 3'b000;
    end
  end

  always_ff @(posedge command_clk) begin
    codebook_addr_o <= row_addr;
  end

  // slot description, written with the slot's last command
  logic                 slot_done;
  logic                 slot_clk;

  assign slot_done = issue && tile_last && step_last;

  cws_clock_gate u_gate_slot (
    .clk_i       (clk_i),
    .enable_i    (slot_done),
    .scan_en_i   (scan_en_i),
    .gated_clk_o (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int part = 0; part < 4; part++) begin
      slot_mask_o[part] <= blocks_q > 5'(slot_base + 4'(part));
    end
    slot_size_o <= size_q;
    slot_seq_o <= seq_q + 16'(slot_base);
    slot_malformed_o <= malformed_q[slot_base +: 4];
  end

  // stopped: ENABLE low and everything accepted has left on m_axis
  logic                 drained;

  assign drained = distributor_idle_i && !closed_valid_i && !active_q && (credits_q == CREDITS) && collector_empty_i;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      stopped_o <= 1'b0;
    end else begin
      stopped_o <= !enable_i && drained;
    end
  end

endmodule
