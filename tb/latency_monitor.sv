// Result latency monitor, bound into cws_top under tb/cws_tb.sv
module latency_monitor
  import cws_pkg::*;
(
  input logic                  clk,

  // sequencer output register and codebook macros
  input logic                  search_valid,
  input logic [5:0]            search_cand,
  input logic                  search_last,
  input logic [2:0]            codebook_read,
  input logic [2:0]            codebook_select,
  input logic                  codebook_write,

  // each partition's pin register and its bank macros (plane 0 of both banks)
  input logic [3:0]            pin_valid,
  input logic [3:0][5:0]       pin_cand,
  input logic [3:0]            pin_last,
  input logic [3:0][1:0]       bank_enable,
  input logic [3:0][1:0]       bank_write,

  // partition results as the collector takes them
  input logic [3:0]            result_valid,
  input logic [3:0]            slot_mask,
  input logic [15:0]           slot_seq,

  input logic [63:0]           m_axis_tdata,
  input logic                  m_axis_tvalid,
  input logic                  m_axis_tready
);

  localparam logic [5:0] LAST_CAND = (PAIR == 2) ? 6'd19 : 6'd35;

  typedef struct packed {
    longint codebook_edge;
    longint bank_edge;
    int     part;
  } read_t;

  // Rising edges are numbered from the first, and every signal is sampled on
  // the falling edge. An SRAM enabled there takes its address at the next
  // rising edge, and a beat seen on m_axis there was put on it by the last one.
  longint edges = 0;
  always @(posedge clk) edges <= edges + 1;

  // last codebook read of a slot
  longint codebook_edge = -1;

  always @(negedge clk) begin
    if (search_valid && search_cand == LAST_CAND && search_last && codebook_read != 3'b000
        && (codebook_select & codebook_read) == codebook_read && !codebook_write) begin
      codebook_edge = edges + 1;
    end
  end

  // last bank read of a slot, per partition
  read_t reads [4][$];
  int strays = 0;

  for (genvar part = 0; part < 4; part++) begin : gen_part
    always @(negedge clk) begin
      read_t read;
      if (pin_valid[part] && pin_cand[part] == LAST_CAND && pin_last[part]) begin
        if ((bank_enable[part] & ~bank_write[part]) == 2'b00) begin
          $display("LATENCY STRAY partition %0d: last command at edge %0d with no bank read", part, edges + 1);
          strays++;
        end
        read.bank_edge = edges + 1;
        read.codebook_edge = codebook_edge;
        read.part = part;
        reads[part].push_back(read);
      end
    end
  end

  // partition results to sequence numbers; a partition with no block in the slot still reports
  read_t by_seq [int];
  int unmatched = 0;

  always @(negedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (result_valid[part]) begin
        if (reads[part].size() == 0) begin
          $display("LATENCY STRAY partition %0d: result at edge %0d with no read", part, edges + 1);
          strays++;
        end else begin
          read_t read;
          read = reads[part].pop_front();
          if (slot_mask[part]) by_seq[int'(slot_seq + 16'(part))] = read;
        end
      end
    end
  end

  // beats on m_axis
  bit shown = 1'b0;
  int beats = 0;

  always @(negedge clk) begin
    if (m_axis_tvalid && !shown) begin
      int seq;
      seq = int'(m_axis_tdata[15:0]);
      beats++;
      if (!by_seq.exists(seq)) begin
        $display("LATENCY UNMATCHED seq %0d at edge %0d", seq, edges);
        unmatched++;
      end else begin
        $display("LATENCY partition=%0d seq=%0d size=%0d out=%0d taken=%0d bank=%0d codebook=%0d bank_edge=%0d codebook_edge=%0d",
                 by_seq[seq].part, seq, m_axis_tdata[17:16], edges, m_axis_tready ? edges + 1 : -1,
                 edges - by_seq[seq].bank_edge, edges - by_seq[seq].codebook_edge,
                 by_seq[seq].bank_edge, by_seq[seq].codebook_edge);
        by_seq.delete(seq);
      end
    end
    shown = m_axis_tvalid && !m_axis_tready;
  end

  final begin
    $display("LATENCY DONE beats=%0d unmatched=%0d strays=%0d", beats, unmatched, strays);
  end

endmodule

bind cws_top latency_monitor u_latency_monitor (
  .clk             (clk),
  .search_valid    (u_sequencer.search_valid_o),
  .search_cand     (u_sequencer.search_cand_o),
  .search_last     (u_sequencer.search_last_o),
  .codebook_read   (u_sequencer.codebook_read_o),
  .codebook_select ({u_codebook.gen_sram[2].select, u_codebook.gen_sram[1].select, u_codebook.gen_sram[0].select}),
  .codebook_write  (u_codebook.window_write_q),
  .pin_valid       ({u_partition3.search_valid_q, u_partition2.search_valid_q,
                     u_partition1.search_valid_q, u_partition0.search_valid_q}),
  .pin_cand        ({u_partition3.search_ctrl_q.cand, u_partition2.search_ctrl_q.cand,
                     u_partition1.search_ctrl_q.cand, u_partition0.search_ctrl_q.cand}),
  .pin_last        ({u_partition3.search_ctrl_q.last, u_partition2.search_ctrl_q.last,
                     u_partition1.search_ctrl_q.last, u_partition0.search_ctrl_q.last}),
  .bank_enable     ({u_partition3.u_bank_store.gen_bank[1].gen_plane[0].u_sram.ce_i,
                     u_partition3.u_bank_store.gen_bank[0].gen_plane[0].u_sram.ce_i,
                     u_partition2.u_bank_store.gen_bank[1].gen_plane[0].u_sram.ce_i,
                     u_partition2.u_bank_store.gen_bank[0].gen_plane[0].u_sram.ce_i,
                     u_partition1.u_bank_store.gen_bank[1].gen_plane[0].u_sram.ce_i,
                     u_partition1.u_bank_store.gen_bank[0].gen_plane[0].u_sram.ce_i,
                     u_partition0.u_bank_store.gen_bank[1].gen_plane[0].u_sram.ce_i,
                     u_partition0.u_bank_store.gen_bank[0].gen_plane[0].u_sram.ce_i}),
  .bank_write      ({u_partition3.u_bank_store.gen_bank[1].gen_plane[0].u_sram.we_i,
                     u_partition3.u_bank_store.gen_bank[0].gen_plane[0].u_sram.we_i,
                     u_partition2.u_bank_store.gen_bank[1].gen_plane[0].u_sram.we_i,
                     u_partition2.u_bank_store.gen_bank[0].gen_plane[0].u_sram.we_i,
                     u_partition1.u_bank_store.gen_bank[1].gen_plane[0].u_sram.we_i,
                     u_partition1.u_bank_store.gen_bank[0].gen_plane[0].u_sram.we_i,
                     u_partition0.u_bank_store.gen_bank[1].gen_plane[0].u_sram.we_i,
                     u_partition0.u_bank_store.gen_bank[0].gen_plane[0].u_sram.we_i}),
  .result_valid    (result_valid),
  .slot_mask       (slot_mask),
  .slot_seq        (slot_seq),
  .m_axis_tdata    (m_axis_tdata),
  .m_axis_tvalid   (m_axis_tvalid),
  .m_axis_tready   (m_axis_tready)
);
