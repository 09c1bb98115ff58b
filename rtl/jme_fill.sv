// SRAM fill, write arbitration and frontier
module jme_fill (
  input  logic                clk,
  input  logic                rst,

  input  logic                src_in_valid,
  input  logic [127:0]        src_in_data,
  input  logic                src_in_last,
  output logic                src_ready_d,
  input  logic                rec_in_valid,
  input  logic [127:0]        rec_in_data,
  input  logic [11:0]         rec_in_addr,
  input  logic                ref_in_valid,
  input  logic [255:0]        ref_in_data,
  input  logic [7:0]          ref_in_addr,
  input  logic                ref_in_last,
  output logic                ref_ready_d,

  output logic [3:0]          src_blocks,
  input  logic                src_release,
  input  logic                src_rd_en,
  input  logic [5:0]          src_rd_addr,
  output logic [255:0]        src_rd_data,

  input  logic [7:0]          ibc_rd_en,
  input  logic [7:0][7:0]     ibc_rd_addr,
  output logic [7:0][127:0]   ibc_rd_data,
  output logic [7:0]          ibc_claim,

  input  logic [3:0]          tw_rd_en,
  input  logic [3:0][5:0]     tw_rd_addr,
  output logic [3:0][255:0]   tw_rd_data,

  output logic [15:0][7:0]    frontier,
  input  logic                front_clear_ctu,
  input  logic                front_half,
  input  logic                front_new_row,
  input  logic                front_tag,

  input  logic [3:0]          snap_count,
  input  logic [1:0]          tw_rect_valid,
  input  logic [1:0][3:0]     tw_rect_blk,
  input  logic [1:0][63:0]    tw_rect_rows,
  input  logic [1:0][3:0]     tw_rect_words,
  output logic [3:0]          fill_count
);

  // Reconstruction write timing, for a beat accepted at edge t. It enters the
  // buffer at t+1 and the pin register of its bank pair (banks p and p+4) at
  // t+2 at the earliest. A pin register drives the bank pins and writes at every
  // edge at which the request flop of its bank is off, so a read always wins
  // and the two never collide. A beat not sampled by t+4 raises the claim at
  // t+4, the request flops loaded at t+5 leave its bank free, and the bank
  // samples it at t+6. A pin register takes the beats of its pair in order and
  // the previous one is sampled by t+5, so the beat is in the register by t+5
  // and leaves the buffer before age 4.
  localparam int REC_DEPTH = 4;
  localparam logic [2:0] AGE_CLAIM = 3'd2;
  localparam int FILL_DEPTH = 4;

  // Reconstruction write buffer
  logic [REC_DEPTH-1:0]         rec_valid_q;
  logic [REC_DEPTH-1:0][2:0]    rec_age_q;
  logic [REC_DEPTH-1:0][11:0]   rec_addr_q;
  logic [REC_DEPTH-1:0][127:0]  rec_data_q;
  logic [1:0]                   rec_alloc_q;
  logic [7:0]                   claim_q;
  logic                         tag_q;

  logic [3:0][REC_DEPTH-1:0]    rec_take_q;

  logic [REC_DEPTH-1:0][1:0]    rec_rank;
  logic [3:0][REC_DEPTH-1:0]    rec_cand;
  logic [3:0][REC_DEPTH-1:0]    rec_second;
  logic [3:0][REC_DEPTH-1:0]    rec_take_d;
  logic [REC_DEPTH-1:0]         rec_leave;
  logic [7:0]                   claim_d;

  // Bank pair pin registers
  logic [3:0]                   pin_valid_q;
  logic [3:0]                   pin_odd_q;
  logic [3:0]                   pin_tag_q;
  logic [3:0][2:0]              pin_age_q;
  logic [3:0][7:0]              pin_addr_q;
  logic [3:0][127:0]            pin_data_q;

  logic [3:0]                   pin_fire;
  logic [3:0]                   pin_load;
  logic [3:0]                   pin_odd_d;
  logic [3:0]                   pin_tag_d;
  logic [3:0][2:0]              pin_age_d;
  logic [3:0][7:0]              pin_addr_d;
  logic [3:0][127:0]            pin_data_d;

  // Rank entries by age: the entry at the allocation pointer is the oldest
  always_comb begin
    for (int i = 0; i < REC_DEPTH; i++) begin
      rec_rank[i] = 2'(i) - rec_alloc_q;
    end
  end

  // Find the second oldest entry of each bank pair. The oldest one is kept
  // in rec_take_q, a cycle ahead, to keep the selection off the pin register
  // inputs.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < REC_DEPTH; i++) begin
        rec_cand[p][i] = rec_valid_q[i] & ~rec_take_q[p][i] & (rec_addr_q[i][1:0] == 2'(p));
      end
      for (int i = 0; i < REC_DEPTH; i++) begin
        rec_second[p][i] = rec_cand[p][i];
        for (int j = 0; j < REC_DEPTH; j++) begin
          if (rec_cand[p][j] && rec_rank[j] < rec_rank[i]) begin
            rec_second[p][i] = 1'b0;
          end
        end
      end
    end
  end

  // Write at every edge at which the bank's request flop is off
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (pin_odd_q[p]) begin
        pin_fire[p] = pin_valid_q[p] & ~ibc_rd_en[p + 4];
      end else begin
        pin_fire[p] = pin_valid_q[p] & ~ibc_rd_en[p];
      end
      pin_load[p] = (|rec_take_q[p]) & (~pin_valid_q[p] | pin_fire[p]);
    end
  end

  // Take the next oldest entry after a load, or else the incoming beat
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (pin_load[p]) begin
        rec_take_d[p] = rec_second[p];
      end else begin
        rec_take_d[p] = rec_take_q[p];
      end
      if (rec_take_d[p] == '0 && rec_in_valid && rec_in_addr[1:0] == 2'(p)) begin
        rec_take_d[p] = 4'(1) << rec_alloc_q;
      end
    end
  end

  // Select the next beat of each pair
  always_comb begin
    pin_odd_d  = '0;
    pin_tag_d  = '0;
    pin_age_d  = '0;
    pin_addr_d = '0;
    pin_data_d = '0;
    rec_leave  = '0;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < REC_DEPTH; i++) begin
        pin_odd_d[p]  = pin_odd_d[p] | (rec_take_q[p][i] & rec_addr_q[i][4]);
        pin_tag_d[p]  = pin_tag_d[p] | (rec_take_q[p][i] & rec_addr_q[i][11]);
        pin_age_d[p]  = pin_age_d[p] | ({3{rec_take_q[p][i]}} & rec_age_q[i]);
        pin_addr_d[p] = pin_addr_d[p] | ({8{rec_take_q[p][i]}} & {rec_addr_q[i][10:5], rec_addr_q[i][3:2]});
        pin_data_d[p] = pin_data_d[p] | ({128{rec_take_q[p][i]}} & rec_data_q[i]);
        rec_leave[i]  = rec_leave[i] | (rec_take_q[p][i] & pin_load[p]);
      end
    end
  end

  // Claim the bank of every beat that its bank has not sampled by age 2
  always_comb begin
    claim_d = '0;
    for (int i = 0; i < REC_DEPTH; i++) begin
      if (rec_valid_q[i] && rec_age_q[i] == AGE_CLAIM) begin
        claim_d[{rec_addr_q[i][4], rec_addr_q[i][1:0]}] = 1'b1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (pin_valid_q[p] && !pin_fire[p] && pin_age_q[p] == AGE_CLAIM) begin
        claim_d[{pin_odd_q[p], 2'(p)}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_q <= '0;
      rec_age_q   <= '0;
      rec_alloc_q <= '0;
      rec_take_q  <= '0;
      claim_q     <= '0;
    end else begin
      for (int i = 0; i < REC_DEPTH; i++) begin
        if (rec_leave[i]) begin
          rec_valid_q[i] <= 1'b0;
        end
        rec_age_q[i] <= rec_age_q[i] + 3'd1;
      end
      if (rec_in_valid) begin
        rec_valid_q[rec_alloc_q] <= 1'b1;
        rec_age_q[rec_alloc_q]   <= '0;
        rec_alloc_q              <= rec_alloc_q + 2'd1;
      end
      rec_take_q <= rec_take_d;
      claim_q    <= claim_d;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_in_valid) begin
      rec_addr_q[rec_alloc_q] <= rec_in_addr;
      rec_data_q[rec_alloc_q] <= rec_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= '0;
      pin_age_q   <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pin_load[p]) begin
          pin_valid_q[p] <= 1'b1;
          pin_age_q[p]   <= pin_age_d[p] + 3'd1;
        end else begin
          if (pin_fire[p]) begin
            pin_valid_q[p] <= 1'b0;
          end
          pin_age_q[p] <= pin_age_q[p] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (pin_load[p]) begin
        pin_odd_q[p]  <= pin_odd_d[p];
        pin_tag_q[p]  <= pin_tag_d[p];
        pin_addr_q[p] <= pin_addr_d[p];
        pin_data_q[p] <= pin_data_d[p];
      end
    end
  end

  assign ibc_claim = claim_q;

  // IBC banks
  for (genvar b = 0; b < 8; b++) begin : g_ibc
    logic       bank_pick;
    logic       bank_we;
    logic [7:0] bank_addr;

    assign bank_pick = pin_valid_q[b % 4] & (pin_odd_q[b % 4] == 1'(b / 4));
    assign bank_we   = bank_pick & ~ibc_rd_en[b];
    assign bank_addr = ibc_rd_en[b] ? ibc_rd_addr[b] : pin_addr_q[b % 4];

    jme_sram_256x128 sram (
      .clk   (clk),
      .ce    (ibc_rd_en[b] | bank_pick),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (pin_data_q[b % 4]),
      .rdata (ibc_rd_data[b])
    );
  end

  // Reconstruction frontier
  logic [15:0][7:0] frontier_q;
  logic [3:0][7:0]  pin_next_row;
  logic [15:0]      front_hit;

  // Each column is written through the pin register of its pair only
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pin_next_row[p] = {1'b0, pin_addr_q[p][7:2], pin_odd_q[p]} + 8'd1;
    end
    for (int c = 0; c < 16; c++) begin
      front_hit[c] = pin_fire[c % 4] & (pin_tag_q[c % 4] == tag_q) & (pin_addr_q[c % 4][1:0] == 2'(c / 4));
    end
  end

  // Update at the edge at which the bank samples the write; clears win
  always_ff @(posedge clk) begin
    if (rst) begin
      frontier_q <= '0;
      tag_q      <= 1'b0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (front_new_row) begin
          frontier_q[c] <= '0;
        end else if (front_clear_ctu && front_half == c[3]) begin
          frontier_q[c] <= '0;
        end else if (front_hit[c]) begin
          frontier_q[c] <= pin_next_row[c % 4];
        end
      end
      if (front_new_row) begin
        tag_q <= front_tag;
      end
    end
  end

  assign frontier = frontier_q;

  // Temporal window fill. The buffer shifts toward entry 0, which drives the
  // window SRAM pins.
  logic [FILL_DEPTH-1:0][255:0] fill_data_q;
  logic [FILL_DEPTH-1:0][7:0]   fill_addr_q;
  logic [FILL_DEPTH-1:0][3:0]   fill_sram_q;
  logic [FILL_DEPTH-1:0]        fill_last_q;
  logic [2:0]                   fill_used_q;
  logic                         fill_clear_q;
  logic [3:0]                   fill_count_q;
  logic                         ref_ready_q;

  logic                         fill_head;
  logic [3:0]                   snap_ahead;
  logic                         snap_done;
  logic [3:0]                   fill_write;
  logic                         fill_go;
  logic [FILL_DEPTH-1:0]        fill_in_stay;
  logic [FILL_DEPTH-1:0]        fill_in_shift;
  logic [2:0]                   fill_used_next;
  logic [3:0]                   ref_sram;
  logic [1:0][7:0]              next_addr;
  logic [1:0][3:0]              next_packet;
  logic [1:0]                   next_clear;

  assign fill_head = fill_used_q != 3'd0;
  assign ref_sram  = 4'(1) << (ref_in_addr[1:0] + ref_in_addr[3:2]);

  // Wait until every block before the head's packet has its snapshot
  assign snap_ahead = snap_count - fill_count_q;
  assign snap_done  = snap_ahead < 4'd8;

  // Write entry 0 when the rule allows it and its SRAM's request flop is off
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fill_write[s] = fill_head & fill_clear_q & snap_done & fill_sram_q[0][s] & ~tw_rd_en[s];
    end
  end

  assign fill_go = |fill_write;

  // Check the rule one cycle ahead for the beat that entry 0 holds next: the
  // current one, or the one behind it after a write. Once every block before
  // the packet has its snapshot, their rectangles can only clear, so the
  // registered result still holds at the write. The snapshot count is checked
  // again in the write cycle.
  always_comb begin
    next_addr[0]   = fill_head ? fill_addr_q[0] : ref_in_addr;
    next_packet[0] = fill_count_q;
    next_addr[1]   = (fill_used_q > 3'd1) ? fill_addr_q[1] : ref_in_addr;
    next_packet[1] = fill_count_q + 4'(fill_last_q[0]);
    for (int n = 0; n < 2; n++) begin
      logic [3:0] ahead;
      ahead         = snap_count - next_packet[n];
      next_clear[n] = ahead < 4'd8;
      for (int r = 0; r < 2; r++) begin
        logic [3:0] distance;
        logic       earlier;
        distance = next_packet[n] - tw_rect_blk[r];
        earlier  = (distance != 4'd0) && (distance <= 4'd8);
        if (tw_rect_valid[r] && earlier && tw_rect_rows[r][next_addr[n][7:2]] && tw_rect_words[r][next_addr[n][1:0]]) begin
          next_clear[n] = 1'b0;
        end
      end
    end
  end

  // Keep room for the beat in the port register and the one the ready already
  // allows. The count leaves out this cycle's write to keep the SRAM arbitration
  // off the ready path.
  assign fill_used_next = fill_used_q - 3'(fill_go) + 3'(ref_in_valid);
  assign ref_ready_d    = ~rst & ((fill_used_q + 3'(ref_in_valid) + 3'(ref_ready_q)) < 3'(FILL_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_used_q  <= '0;
      fill_clear_q <= 1'b0;
      fill_count_q <= '0;
      ref_ready_q  <= 1'b0;
    end else begin
      if (fill_go && fill_last_q[0]) begin
        fill_count_q <= fill_count_q + 4'd1;
      end
      fill_used_q  <= fill_used_next;
      fill_clear_q <= fill_go ? next_clear[1] : next_clear[0];
      ref_ready_q  <= ref_ready_d;
    end
  end

  // Place the incoming beat behind the last entry, one further ahead on a write
  always_comb begin
    for (int i = 0; i < FILL_DEPTH; i++) begin
      fill_in_stay[i]  = ref_in_valid & (fill_used_q == 3'(i));
      fill_in_shift[i] = ref_in_valid & (fill_used_q == 3'(i + 1));
    end
  end

  // Shift on a write and append the incoming beat
  always_ff @(posedge clk) begin
    for (int i = 0; i < FILL_DEPTH; i++) begin
      if (fill_go ? fill_in_shift[i] : fill_in_stay[i]) begin
        fill_data_q[i] <= ref_in_data;
        fill_addr_q[i] <= ref_in_addr;
        fill_sram_q[i] <= ref_sram;
        fill_last_q[i] <= ref_in_last;
      end else if (fill_go && i < FILL_DEPTH - 1) begin
        fill_data_q[i] <= fill_data_q[i + 1];
        fill_addr_q[i] <= fill_addr_q[i + 1];
        fill_sram_q[i] <= fill_sram_q[i + 1];
        fill_last_q[i] <= fill_last_q[i + 1];
      end
    end
  end

  assign fill_count = fill_count_q;

  // Window SRAMs
  for (genvar s = 0; s < 4; s++) begin : g_tw
    logic [5:0] sram_addr;

    assign sram_addr = tw_rd_en[s] ? tw_rd_addr[s] : fill_addr_q[0][7:2];

    jme_sram_64x256 sram (
      .clk   (clk),
      .ce    (tw_rd_en[s] | fill_write[s]),
      .we    (fill_write[s]),
      .addr  (sram_addr),
      .wdata (fill_data_q[0]),
      .rdata (tw_rd_data[s])
    );
  end

  // Source queue
  logic [127:0] src_low_q;
  logic [127:0] src_high_q;
  logic [3:0]   src_row_q;
  logic [2:0]   src_slot_q;
  logic         src_pend_q;
  logic [5:0]   src_pend_addr_q;
  logic         src_pend_last_q;
  logic [3:0]   src_blocks_q;
  logic [3:0]   src_stored_q;
  logic         src_ready_q;

  logic         src_word;
  logic         src_write;
  logic [5:0]   src_wr_addr;
  logic [255:0] src_wr_data;
  logic         src_wr_last;
  logic [3:0]   src_row_next;
  logic [3:0]   src_stored_next;
  logic [7:0]   src_held_next;

  // Write an odd row at once, or in the next cycle when a read holds the SRAM.
  // Reads come at most every second cycle, so the next cycle is always free.
  assign src_word    = src_in_valid & (src_row_q[0] | src_in_last);
  assign src_write   = (src_word | src_pend_q) & ~src_rd_en;
  assign src_wr_addr = src_pend_q ? src_pend_addr_q : {src_slot_q, src_row_q[3:1]};
  assign src_wr_last = src_pend_q ? src_pend_last_q : src_in_last;
  assign src_wr_data = {(src_pend_q ? src_high_q : src_in_data), src_low_q};

  always_ff @(posedge clk) begin
    if (src_in_valid && !src_word) begin
      src_low_q <= src_in_data;
    end
    if (src_word && src_rd_en) begin
      src_high_q      <= src_in_data;
      src_pend_addr_q <= {src_slot_q, src_row_q[3:1]};
      src_pend_last_q <= src_in_last;
    end
  end

  // Count rows of the open block and whole blocks, rounding a block up at its last row
  always_comb begin
    src_row_next    = src_row_q;
    src_stored_next = src_stored_q;
    if (src_in_valid) begin
      if (src_in_last) begin
        src_row_next    = '0;
        src_stored_next = src_stored_next + 4'd1;
      end else begin
        src_row_next = src_row_q + 4'd1;
      end
    end
    if (src_release) begin
      src_stored_next = src_stored_next - 4'd1;
    end
  end

  assign src_held_next = {src_stored_next, src_row_next};
  assign src_ready_d   = ~rst & ((src_held_next + 8'(src_ready_q)) < 8'd128);

  always_ff @(posedge clk) begin
    if (rst) begin
      src_row_q    <= '0;
      src_slot_q   <= '0;
      src_pend_q   <= 1'b0;
      src_blocks_q <= '0;
      src_stored_q <= '0;
      src_ready_q  <= 1'b0;
    end else begin
      src_row_q    <= src_row_next;
      src_stored_q <= src_stored_next;
      src_ready_q  <= src_ready_d;
      if (src_in_valid && src_in_last) begin
        src_slot_q <= src_slot_q + 3'd1;
      end
      src_pend_q   <= src_word & src_rd_en;
      if (src_write && src_wr_last && !src_release) begin
        src_blocks_q <= src_blocks_q + 4'd1;
      end else if (!(src_write && src_wr_last) && src_release) begin
        src_blocks_q <= src_blocks_q - 4'd1;
      end
    end
  end

  assign src_blocks = src_blocks_q;

  jme_sram_64x256 src_sram (
    .clk   (clk),
    .ce    (src_rd_en | src_write),
    .we    (src_write),
    .addr  (src_write ? src_wr_addr : src_rd_addr),
    .wdata (src_wr_data),
    .rdata (src_rd_data)
  );

endmodule
