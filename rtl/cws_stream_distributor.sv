// Stream distributor: cuts the s_axis stream into blocks and blocks into
// batches, and writes each beat into the load bank of partition k mod 4 at
// slot k div 4. Each bank keeps the description of the batch it holds; a
// closed batch waits in its bank until the sequencer takes it, and from the
// take on we load the bank the sequencer has just freed. Every beat passes
// the input register at the west edge of the spine and a load register
// before it reaches a partition pin.
module cws_stream_distributor
  import cws_pkg::*;
#(
  parameter int REMAINING_W = 13
) (
  input  logic                    clk_i,
  input  logic                    rst_ni,
  input  logic                    scan_en_i,

  input  logic [WORD_W-1:0]       s_axis_tdata_i,
  input  logic [7:0]              s_axis_tuser_i,
  input  logic                    s_axis_tlast_i,
  input  logic                    s_axis_tvalid_i,
  output logic                    s_axis_tready_o,

  input  logic                    enable_i,

  input  logic                    search_active_i,
  input  logic                    search_active_next_i,
  input  logic                    search_bank_next_i,
  input  logic [REMAINING_W-1:0]  search_remaining_i,
  input  logic                    take_i,

  output logic                    closed_valid_o,
  output logic                    closed_bank_o,
  output logic [1:0]              closed_size_o,
  output logic [4:0]              closed_blocks_o,
  output logic [15:0]             closed_seq_o,
  output logic [15:0]             closed_malformed_o,

  output logic                    idle_o,
  output logic                    malformed_o,

  output logic [3:0]              load_valid_o,
  output logic [3:0]              load_bank_o,
  output logic [3:0][1:0]         load_plane_o,
  output logic [3:0][5:0]         load_addr_o,
  output logic [3:0][4:0]         load_weight_o,
  output logic [3:0][WORD_W-1:0]  load_data_o
);

  localparam logic [4:0] FLUSH_LAST = 5'd31;
  localparam logic [4:0] WEIGHT_MAX = 5'd16;

  function automatic logic [3:0] last_tile(input logic [1:0] size);
    case (size)
      SIZE_8X8: last_tile = 4'd3;
      SIZE_16X16: last_tile = 4'd15;
      default: last_tile = 4'd7;
    endcase
  endfunction

  // beats of one slot of four blocks
  function automatic logic [REMAINING_W-1:0] slot_beats(input logic [1:0] size);
    slot_beats = REMAINING_W'(12) * REMAINING_W'(last_tile(size) + 4'd1);
  endfunction

  // input register
  logic               port_ready_q;
  logic               in_valid_q;
  logic [WORD_W-1:0]  in_data_q;
  logic [7:0]         in_user_q;
  logic               in_last_q;
  logic               in_clk;

  // The register loads on every cycle with s_axis_tready high, so its
  // enable comes from a register and never from the late s_axis inputs.
  cws_clock_gate u_in_gate (
    .clk_i       (clk_i),
    .enable_i    (port_ready_q),
    .scan_en_i   (scan_en_i),
    .gated_clk_o (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= s_axis_tdata_i;
    in_user_q <= s_axis_tuser_i;
    in_last_q <= s_axis_tlast_i;
  end

  logic               tready_q;
  logic               tready_next;
  logic               in_block_q;
  logic               dropping_q;
  logic               hold_q;
  logic [1:0]         block_size_q;
  logic               block_eob_q;
  logic [1:0]         plane_q;
  logic [3:0]         tile_q;
  logic [15:0]        seq_q;
  logic               started_q;
  logic [15:0]        seq_now;
  logic [4:0]         idle_count_q;
  logic               open_bank_q;
  logic               open_eob_q;
  logic               pending_q;
  logic               malformed_q;
  logic               malformed_bank_q;
  logic [3:0]         malformed_index_q;
  logic [15:0]        malformed_late;

  // batch held by each bank
  logic [1:0][4:0]    bank_blocks_q;
  logic [1:0][1:0]    bank_size_q;
  logic [1:0][15:0]   bank_seq_q;
  logic [1:0][15:0]   bank_malformed_q;

  // The beat reaches the load registers at the far end of the spine, so
  // everything that does not depend on it is prepared first, and the beat's
  // valid, last and user bits only select between prepared values further down.
  logic [4:0]         open_blocks;
  logic [1:0]         open_size;
  logic               open_nonempty;
  logic [3:0]         size_differs;
  logic               slot_last_block;
  logic               batch_last_block;
  logic               first_beat;
  logic               count_end;
  logic [3:0]         ends_soon;
  logic               close_cont;

  assign open_blocks = bank_blocks_q[open_bank_q];
  assign open_size = bank_size_q[open_bank_q];
  assign open_nonempty = open_blocks != 5'd0;
  assign slot_last_block = open_blocks[1:0] == 2'd3;
  assign batch_last_block = open_blocks[3:0] == 4'd15;
  assign first_beat = !in_block_q;

  assign count_end = !first_beat && (plane_q == PLANE_SOURCE) && (tile_q == last_tile(block_size_q));

  // the sequence number counts one cycle late, so that tvalid only sets a flag
  assign seq_now = seq_q + 16'(started_q);

  // A deferred end of batch closes the open batch at the next header as a
  // size change would, since that header is taken before a level close.
  // The running search ends before one more slot of a given size could be
  // loaded. search_remaining_i counts the current cycle, hence <=.
  for (genvar size = 0; size < 4; size++) begin : gen_size
    assign size_differs[size] = open_nonempty && ((open_size != 2'(size)) || open_eob_q);
    assign ends_soon[size] = !search_active_i || (search_remaining_i <= slot_beats(2'(size)));
  end

  assign close_cont = batch_last_block || block_eob_q || !enable_i || (slot_last_block && ends_soon[block_size_q]);

  // beat
  logic               accept;
  logic               data_beat;
  logic [1:0]         header_size;
  logic               header_eob;
  logic [4:0]         header_weight;
  logic               close_first;
  logic               size_change;
  logic               block_end;
  logic               malformed;
  logic               end_close;
  logic [3:0]         block_index;
  logic               beat_bank;

  assign accept = in_valid_q && tready_q;
  assign data_beat = accept && !dropping_q;
  assign header_size = in_user_q[1:0];
  assign header_eob = in_user_q[7];
  assign header_weight = (in_user_q[6:2] > WEIGHT_MAX) ? WEIGHT_MAX : in_user_q[6:2];
  assign close_first = batch_last_block || header_eob || !enable_i || (slot_last_block && ends_soon[header_size]);
  assign size_change = data_beat && first_beat && size_differs[header_size];
  assign block_end = data_beat && (in_last_q || count_end);
  assign malformed = data_beat && (in_last_q != count_end);
  assign end_close = block_end && !size_change && (first_beat ? close_first : close_cont);
  assign block_index = size_change ? 4'd0 : open_blocks[3:0];
  assign beat_bank = open_bank_q ^ size_change;

  // closes between blocks: ENABLE low, a deferred end of batch, the idle flush
  logic               waiting;
  logic               flush_cycle;
  logic               level_close_idle;
  logic               level_close;
  logic               close;

  assign waiting = !in_block_q && !hold_q && open_nonempty;
  assign flush_cycle = waiting && !accept && !search_active_i && !pending_q;
  assign level_close_idle = waiting && (!pending_q || take_i) &&
                            (!enable_i || open_eob_q || (!search_active_i && !pending_q && (idle_count_q == FLUSH_LAST)));
  assign level_close = level_close_idle && !accept;
  assign close = size_change || end_close || level_close;

  // A block of another size is accepted before we know that it closes the
  // batch. If the bank that the beat needs holds a batch still to be
  // searched, the beat waits in partition 0's load register until that
  // search has ended. A closed batch that waits while no search runs is
  // taken in this cycle, and its search starts at the next edge.
  logic               hold_set;
  logic               release_hold;

  assign hold_set = size_change && (search_active_i || pending_q);
  assign release_hold = hold_q && !search_active_i;

  // ready for the next cycle, prepared for each outcome of this cycle's beat
  logic               busy_stay;
  logic               busy_flip;
  logic               ready_idle;
  logic               ready_drop;
  logic               ready_cont_end;
  logic               ready_cont;
  logic               ready_first;

  assign busy_stay = search_active_next_i && (search_bank_next_i == open_bank_q);
  assign busy_flip = search_active_next_i && (search_bank_next_i != open_bank_q);

  // A deferred end of batch closes at the first cycle without a beat, so no
  // beat is taken while that close still has to wait for a bank.
  assign ready_idle = !((level_close_idle || open_eob_q) ? busy_flip : busy_stay) && !(hold_q && search_active_i) &&
                      (in_block_q || enable_i);
  assign ready_drop = !busy_stay && enable_i;

  assign ready_cont_end = !(close_cont ? busy_flip : busy_stay) && enable_i;
  assign ready_cont = (in_last_q || count_end) ? ready_cont_end : !busy_stay;

  always_comb begin
    // A one-beat block of another size with the end-of-batch flag leaves two
    // closed batches, so the next beat waits until the first has been searched.
    if (size_differs[header_size]) begin
      ready_first = !busy_flip && !search_active_i && (!in_last_q || (enable_i && !header_eob));
    end else if (in_last_q) begin
      ready_first = !(close_first ? busy_flip : busy_stay) && enable_i;
    end else begin
      ready_first = !busy_stay;
    end
  end

  always_comb begin
    if (!accept) begin
      tready_next = ready_idle;
    end else if (dropping_q) begin
      tready_next = ready_drop;
    end else begin
      tready_next = first_beat ? ready_first : ready_cont;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= tready_next;
    end
  end

  // The input register takes a beat whenever it is empty or its beat is
  // taken in this cycle, so s_axis_tready also comes from a register.
  logic               in_valid_next;

  assign in_valid_next = port_ready_q ? s_axis_tvalid_i : in_valid_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      in_valid_q <= 1'b0;
      port_ready_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_next;
      port_ready_q <= !in_valid_next || tready_next;
    end
  end

  assign s_axis_tready_o = port_ready_q;

  // block state
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      in_block_q <= 1'b0;
      dropping_q <= 1'b0;
      hold_q <= 1'b0;
      plane_q <= PLANE_PRED0;
      tile_q <= 4'd0;
      seq_q <= 16'd0;
      started_q <= 1'b0;
      malformed_q <= 1'b0;
      idle_count_q <= 5'd0;
      open_bank_q <= 1'b0;
      open_eob_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      if (data_beat) begin
        in_block_q <= !block_end;
      end

      if (block_end && count_end && !in_last_q) begin
        dropping_q <= 1'b1;
      end else if (accept && dropping_q && in_last_q) begin
        dropping_q <= 1'b0;
      end

      hold_q <= hold_set || (hold_q && !release_hold);

      if (data_beat) begin
        if (first_beat) begin
          tile_q <= 4'd1;
          plane_q <= PLANE_PRED0;
        end else if (tile_q == last_tile(block_size_q)) begin
          tile_q <= 4'd0;
          plane_q <= plane_q + 2'd1;
        end else begin
          tile_q <= tile_q + 4'd1;
        end
      end

      seq_q <= seq_now;
      started_q <= data_beat && first_beat;

      idle_count_q <= flush_cycle ? idle_count_q + 5'd1 : 5'd0;

      open_bank_q <= open_bank_q ^ close;

      if (close) begin
        open_eob_q <= size_change && block_end && header_eob;
      end

      pending_q <= close || (pending_q && !take_i);
      malformed_q <= malformed;
    end
  end

  // A malformed block is recorded in its bank one cycle late, off the beat's
  // paths; the closed batch sees the bit still on its way.
  always_ff @(posedge clk_i) begin
    malformed_bank_q <= beat_bank;
    malformed_index_q <= block_index;
  end

  assign malformed_late = (malformed_q && (malformed_bank_q == !open_bank_q)) ? (16'd1 << malformed_index_q) : 16'd0;

  always_ff @(posedge clk_i) begin
    if (data_beat && first_beat) begin
      block_size_q <= header_size;
      block_eob_q <= header_eob;
    end
  end

  // batch description of each bank, cleared as the sequencer takes it
  // Whenever a beat is accepted, the bank we do not load holds nothing that is
  // still needed, so its size and first sequence number are written on every
  // first beat; only a block of another size leaves them standing.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic open;
    logic taken;
    logic end_here;
    logic start_here;

    assign open = open_bank_q == 1'(bank);
    assign taken = take_i && !open;
    assign end_here = block_end && (open ? !size_change : size_change);
    assign start_here = data_beat && first_beat && (!open || !open_nonempty);

    always_ff @(posedge clk_i) begin
      if (!rst_ni) begin
        bank_blocks_q[bank] <= 5'd0;
        bank_malformed_q[bank] <= 16'd0;
      end else begin
        // a one-beat block of another size can end in the cycle of the take
        if (end_here) begin
          bank_blocks_q[bank] <= open ? open_blocks + 5'd1 : 5'd1;
        end else if (taken) begin
          bank_blocks_q[bank] <= 5'd0;
        end

        if (taken) begin
          bank_malformed_q[bank] <= 16'd0;
        end else if (malformed_q && (malformed_bank_q == 1'(bank))) begin
          bank_malformed_q[bank][malformed_index_q] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_i) begin
      if (start_here) begin
        bank_size_q[bank] <= header_size;
        bank_seq_q[bank] <= seq_now;
      end
    end
  end

  // a waiting batch always sits in the bank we do not load
  assign closed_valid_o = pending_q;
  assign closed_bank_o = !open_bank_q;
  assign closed_size_o = bank_size_q[!open_bank_q];
  assign closed_blocks_o = bank_blocks_q[!open_bank_q];
  assign closed_seq_o = bank_seq_q[!open_bank_q];
  assign closed_malformed_o = bank_malformed_q[!open_bank_q] | malformed_late;

  assign idle_o = !in_block_q && !hold_q && !open_nonempty && !pending_q;
  assign malformed_o = malformed_q;

  // partition load registers
  logic [5:0]         beat_addr;

  assign beat_addr = {block_index[3:2], first_beat ? 4'd0 : tile_q};

  for (genvar part = 0; part < 4; part++) begin : gen_load
    logic               write;
    logic               write_clk;
    logic               part_valid_q;
    logic               part_bank_q;
    logic [1:0]         part_plane_q;
    logic [5:0]         part_addr_q;
    logic [4:0]         part_weight_q;
    logic [WORD_W-1:0]  part_data_q;

    assign write = data_beat && (block_index[1:0] == 2'(part));

    if (part == 0) begin : gen_held
      always_ff @(posedge clk_i) begin
        if (!rst_ni) begin
          part_valid_q <= 1'b0;
        end else begin
          part_valid_q <= (write && !hold_set) || release_hold;
        end
      end
    end else begin : gen_plain
      always_ff @(posedge clk_i) begin
        if (!rst_ni) begin
          part_valid_q <= 1'b0;
        end else begin
          part_valid_q <= write;
        end
      end
    end

    cws_clock_gate u_gate (
      .clk_i       (clk_i),
      .enable_i    (write),
      .scan_en_i   (scan_en_i),
      .gated_clk_o (write_clk)
    );

    always_ff @(posedge write_clk) begin
      part_bank_q <= beat_bank;
      part_plane_q <= first_beat ? PLANE_PRED0 : plane_q;
      part_addr_q <= beat_addr;
      part_data_q <= in_data_q;
      if (first_beat) begin
        part_weight_q <= header_weight;
      end
    end

    assign load_valid_o[part] = part_valid_q;
    assign load_bank_o[part] = part_bank_q;
    assign load_plane_o[part] = part_plane_q;
    assign load_addr_o[part] = part_addr_q;
    assign load_weight_o[part] = part_weight_q;
    assign load_data_o[part] = part_data_q;
  end

endmodule
