// jaleo-me motion search engine
module jaleo_me #(
  parameter int LANES = 12
) (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,
  input  logic         src_last,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_data,
  input  logic [11:0]  rec_addr,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [255:0] ref_data,
  input  logic [7:0]   ref_addr,
  input  logic         ref_last,

  input  logic         seed_valid,
  output logic         seed_ready,
  input  logic [63:0]  seed_data,
  input  logic         seed_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         res_last,
  output logic         res_issue,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  logic rst_core;
  logic rst_reg;
  logic rst_port;
  logic rst_fill;
  logic rst_candgen;
  logic rst_align;
  logic rst_bcast;
  logic rst_reduce;
  logic rst_best;

  jme_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst_core)
  );

  jme_reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst      (rst_reg)
  );

  // Copy the core reset once per unit to keep the fan-out local. The register
  // file takes its synchronizer output directly, because it drops its AXI
  // ready outputs with that reset.
  always_ff @(posedge clk) begin
    rst_port    <= rst_core;
    rst_fill    <= rst_core;
    rst_candgen <= rst_core;
    rst_align   <= rst_core;
    rst_bcast   <= rst_core;
    rst_reduce  <= rst_core;
    rst_best    <= rst_core;
  end

  // ---------------------------------------------------------------------
  // Input ports
  // ---------------------------------------------------------------------

  logic         src_in_valid;
  logic [127:0] src_in_data;
  logic         src_in_last;
  logic         src_ready_d;
  logic         src_ready_q;
  logic         rec_in_valid;
  logic [127:0] rec_in_data;
  logic [11:0]  rec_in_addr;
  logic         rec_ready_q;
  logic         ref_in_valid;
  logic [255:0] ref_in_data;
  logic [7:0]   ref_in_addr;
  logic         ref_in_last;
  logic         ref_ready_d;
  logic         ref_ready_q;
  logic         seed_in_valid;
  logic [63:0]  seed_in_data;
  logic         seed_in_last;
  logic         seed_ready_d;
  logic         seed_ready_q;

  // Drop every ready from the edge at which the synchronizer asserts the reset
  assign src_ready  = src_ready_q & ~rst_core;
  assign rec_ready  = rec_ready_q & ~rst_core;
  assign ref_ready  = ref_ready_q & ~rst_core;
  assign seed_ready = seed_ready_q & ~rst_core;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      src_ready_q   <= 1'b0;
      rec_ready_q   <= 1'b0;
      ref_ready_q   <= 1'b0;
      seed_ready_q  <= 1'b0;
      src_in_valid  <= 1'b0;
      rec_in_valid  <= 1'b0;
      ref_in_valid  <= 1'b0;
      seed_in_valid <= 1'b0;
    end else begin
      src_ready_q   <= src_ready_d;
      rec_ready_q   <= 1'b1;
      ref_ready_q   <= ref_ready_d;
      seed_ready_q  <= seed_ready_d;
      src_in_valid  <= src_valid & src_ready;
      rec_in_valid  <= rec_valid & rec_ready;
      ref_in_valid  <= ref_valid & ref_ready;
      seed_in_valid <= seed_valid & seed_ready;
    end
  end

  always_ff @(posedge clk) begin
    src_in_data  <= src_data;
    src_in_last  <= src_last;
    rec_in_data  <= rec_data;
    rec_in_addr  <= rec_addr;
    ref_in_data  <= ref_data;
    ref_in_addr  <= ref_addr;
    ref_in_last  <= ref_last;
    seed_in_data <= seed_data;
    seed_in_last <= seed_last;
  end

  // ---------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------

  logic [2:0]       cfg_enable;
  logic [15:0]      cfg_lambda;
  logic [2:0][11:0] cfg_ox;
  logic [2:0][11:0] cfg_oy;
  logic [2:0][3:0]  cfg_cols;
  logic [2:0][3:0]  cfg_rows;
  logic [31:0]      cnt_blocks;
  logic [31:0]      cnt_groups;
  logic [31:0]      cnt_stalls;
  logic [3:0]       src_blocks;
  logic [1:0]       res_blocks;

  jme_regs #(
    .LANES (LANES)
  ) u_regs (
    .reg_clk         (reg_clk),
    .rst             (rst_reg),
    .scan_en         (scan_en),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .cfg_enable      (cfg_enable),
    .cfg_lambda      (cfg_lambda),
    .cfg_ox          (cfg_ox),
    .cfg_oy          (cfg_oy),
    .cfg_cols        (cfg_cols),
    .cfg_rows        (cfg_rows),
    .cnt_blocks      (cnt_blocks),
    .cnt_groups      (cnt_groups),
    .cnt_stalls      (cnt_stalls),
    .stat_src_blocks (src_blocks),
    .stat_res_blocks (res_blocks)
  );

  // ---------------------------------------------------------------------
  // Memories and fill
  // ---------------------------------------------------------------------

  logic                   src_release;
  logic                   src_rd_en;
  logic [5:0]             src_rd_addr;
  logic [255:0]           src_rd_data;
  logic [7:0]             ibc_rd_en;
  logic [7:0][7:0]        ibc_rd_addr;
  logic [7:0][127:0]      ibc_rd_data;
  logic [7:0]             ibc_claim;
  logic [3:0]             tw_rd_en;
  logic [3:0][5:0]        tw_rd_addr;
  logic [3:0][255:0]      tw_rd_data;
  logic [15:0][7:0]       frontier;
  logic                   front_clear_ctu;
  logic                   front_half;
  logic                   front_new_row;
  logic                   front_tag;
  logic [3:0]             snap_count;
  logic [1:0]             tw_rect_valid;
  logic [1:0][3:0]        tw_rect_blk;
  logic [1:0][63:0]       tw_rect_rows;
  logic [1:0][3:0]        tw_rect_words;
  logic [3:0]             fill_count;

  jme_fill u_fill (
    .clk             (clk),
    .rst             (rst_fill),
    .src_in_valid    (src_in_valid),
    .src_in_data     (src_in_data),
    .src_in_last     (src_in_last),
    .src_ready_d     (src_ready_d),
    .rec_in_valid    (rec_in_valid),
    .rec_in_data     (rec_in_data),
    .rec_in_addr     (rec_in_addr),
    .ref_in_valid    (ref_in_valid),
    .ref_in_data     (ref_in_data),
    .ref_in_addr     (ref_in_addr),
    .ref_in_last     (ref_in_last),
    .ref_ready_d     (ref_ready_d),
    .src_blocks      (src_blocks),
    .src_release     (src_release),
    .src_rd_en       (src_rd_en),
    .src_rd_addr     (src_rd_addr),
    .src_rd_data     (src_rd_data),
    .ibc_rd_en       (ibc_rd_en),
    .ibc_rd_addr     (ibc_rd_addr),
    .ibc_rd_data     (ibc_rd_data),
    .ibc_claim       (ibc_claim),
    .tw_rd_en        (tw_rd_en),
    .tw_rd_addr      (tw_rd_addr),
    .tw_rd_data      (tw_rd_data),
    .frontier        (frontier),
    .front_clear_ctu (front_clear_ctu),
    .front_half      (front_half),
    .front_new_row   (front_new_row),
    .front_tag       (front_tag),
    .snap_count      (snap_count),
    .tw_rect_valid   (tw_rect_valid),
    .tw_rect_blk     (tw_rect_blk),
    .tw_rect_rows    (tw_rect_rows),
    .tw_rect_words   (tw_rect_words),
    .fill_count      (fill_count)
  );

  // ---------------------------------------------------------------------
  // Candidate generator
  // ---------------------------------------------------------------------

  logic                         rq_valid;
  logic [3:0]                   rq_row;
  logic [1:0]                   rq_kind;
  logic                         rq_par;
  logic [5:0]                   rq_ibc_x;
  logic [6:0]                   rq_tw_x;
  logic [1:0]                   rq_tw_y;
  logic                         rq_src_hi;
  logic                         gm_valid;
  logic [1:0]                   gm_list;
  logic                         gm_last;
  logic [LANES-1:0]             gm_invalid;
  logic [LANES-1:0][19:0]       gm_vcost;
  logic [15:0]                  gm_vx;
  logic [15:0]                  gm_vy;
  logic [15:0]                  gm_bvx;
  logic [15:0]                  gm_bvy;
  logic [12:0]                  gm_bx;
  logic [12:0]                  gm_by;
  logic                         gm_vvc;
  logic                         issue_pulse;
  logic                         res_sent;

  jme_candgen #(
    .LANES (LANES)
  ) u_candgen (
    .clk             (clk),
    .rst             (rst_candgen),
    .seed_in_valid   (seed_in_valid),
    .seed_in_data    (seed_in_data),
    .seed_in_last    (seed_in_last),
    .seed_ready_d    (seed_ready_d),
    .cfg_enable      (cfg_enable),
    .cfg_lambda      (cfg_lambda),
    .cfg_ox          (cfg_ox),
    .cfg_oy          (cfg_oy),
    .cfg_cols        (cfg_cols),
    .cfg_rows        (cfg_rows),
    .src_blocks      (src_blocks),
    .fill_count      (fill_count),
    .frontier        (frontier),
    .ibc_claim       (ibc_claim),
    .src_release     (src_release),
    .front_clear_ctu (front_clear_ctu),
    .front_half      (front_half),
    .front_new_row   (front_new_row),
    .front_tag       (front_tag),
    .snap_count      (snap_count),
    .tw_rect_valid   (tw_rect_valid),
    .tw_rect_blk     (tw_rect_blk),
    .tw_rect_rows    (tw_rect_rows),
    .tw_rect_words   (tw_rect_words),
    .src_rd_en       (src_rd_en),
    .src_rd_addr     (src_rd_addr),
    .ibc_rd_en       (ibc_rd_en),
    .ibc_rd_addr     (ibc_rd_addr),
    .tw_rd_en        (tw_rd_en),
    .tw_rd_addr      (tw_rd_addr),
    .rq_valid        (rq_valid),
    .rq_row          (rq_row),
    .rq_kind         (rq_kind),
    .rq_par          (rq_par),
    .rq_ibc_x        (rq_ibc_x),
    .rq_tw_x         (rq_tw_x),
    .rq_tw_y         (rq_tw_y),
    .rq_src_hi       (rq_src_hi),
    .gm_valid        (gm_valid),
    .gm_list         (gm_list),
    .gm_last         (gm_last),
    .gm_invalid      (gm_invalid),
    .gm_vcost        (gm_vcost),
    .gm_vx           (gm_vx),
    .gm_vy           (gm_vy),
    .gm_bvx          (gm_bvx),
    .gm_bvy          (gm_bvy),
    .gm_bx           (gm_bx),
    .gm_by           (gm_by),
    .gm_vvc          (gm_vvc),
    .blk_done        (res_sent),
    .issue_pulse     (issue_pulse),
    .cnt_groups      (cnt_groups),
    .cnt_stalls      (cnt_stalls),
    .cnt_blocks      (cnt_blocks)
  );

  // ---------------------------------------------------------------------
  // Alignment, broadcast and lanes
  // ---------------------------------------------------------------------

  logic                         row_valid;
  logic [3:0]                   row_index;
  logic [1:0]                   row_kind;
  logic [127:0]                 row_src;
  logic [(LANES+15)*8-1:0]      row_span;
  logic [127:0]                 row_bvrow;
  logic                         sums_valid;
  logic [LANES-1:0][3:0][13:0]  lane_quad;

  jme_align #(
    .LANES (LANES)
  ) u_align (
    .clk         (clk),
    .rst         (rst_align),
    .scan_en     (scan_en),
    .rq_valid    (rq_valid),
    .rq_row      (rq_row),
    .rq_kind     (rq_kind),
    .rq_par      (rq_par),
    .rq_ibc_x    (rq_ibc_x),
    .rq_tw_x     (rq_tw_x),
    .rq_tw_y     (rq_tw_y),
    .rq_src_hi   (rq_src_hi),
    .src_rd_data (src_rd_data),
    .ibc_rd_data (ibc_rd_data),
    .tw_rd_data  (tw_rd_data),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .row_kind    (row_kind),
    .row_src     (row_src),
    .row_span    (row_span),
    .row_bvrow   (row_bvrow)
  );

  jme_bcast #(
    .LANES (LANES)
  ) u_bcast (
    .clk        (clk),
    .rst        (rst_bcast),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_index  (row_index),
    .row_kind   (row_kind),
    .row_src    (row_src),
    .row_span   (row_span),
    .row_bvrow  (row_bvrow),
    .sums_valid (sums_valid),
    .lane_quad  (lane_quad)
  );

  // ---------------------------------------------------------------------
  // Reduction and best candidates
  // ---------------------------------------------------------------------

  logic             red_valid;
  logic [1:0]       red_list;
  logic             red_last;
  logic [4:0][20:0] red_key;
  logic [4:0][15:0] red_vx;
  logic [15:0]      red_vy;
  logic [15:0]      red_bvx;
  logic [15:0]      red_bvy;
  logic [12:0]      red_bx;
  logic [12:0]      red_by;
  logic             red_vvc;
  logic             res_out_valid;
  logic             res_out_ready;
  logic [127:0]     res_out_data;
  logic             res_out_last;

  jme_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk        (clk),
    .rst        (rst_reduce),
    .scan_en    (scan_en),
    .gm_valid   (gm_valid),
    .gm_list    (gm_list),
    .gm_last    (gm_last),
    .gm_invalid (gm_invalid),
    .gm_vcost   (gm_vcost),
    .gm_vx      (gm_vx),
    .gm_vy      (gm_vy),
    .gm_bvx     (gm_bvx),
    .gm_bvy     (gm_bvy),
    .gm_bx      (gm_bx),
    .gm_by      (gm_by),
    .gm_vvc     (gm_vvc),
    .sums_valid (sums_valid),
    .lane_quad  (lane_quad),
    .red_valid  (red_valid),
    .red_list   (red_list),
    .red_last   (red_last),
    .red_key    (red_key),
    .red_vx     (red_vx),
    .red_vy     (red_vy),
    .red_bvx    (red_bvx),
    .red_bvy    (red_bvy),
    .red_bx     (red_bx),
    .red_by     (red_by),
    .red_vvc    (red_vvc)
  );

  jme_best u_best (
    .clk           (clk),
    .rst           (rst_best),
    .scan_en       (scan_en),
    .red_valid     (red_valid),
    .red_list      (red_list),
    .red_last      (red_last),
    .red_key       (red_key),
    .red_vx        (red_vx),
    .red_vy        (red_vy),
    .red_bvx       (red_bvx),
    .red_bvy       (red_bvy),
    .red_bx        (red_bx),
    .red_by        (red_by),
    .red_vvc       (red_vvc),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data),
    .res_out_last  (res_out_last),
    /* verilator lint_off PINCONNECTEMPTY */
    .blk_done      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .res_blocks    (res_blocks)
  );

  // ---------------------------------------------------------------------
  // Result port
  // ---------------------------------------------------------------------

  logic         res_valid_q;
  logic         res_hold;
  logic         res_wait;
  logic         res_ready_q;
  logic         res_take;
  logic         res_hold_next;

  // Count a block as done when its last beat has left the port, not the buffer.
  // res_ready enters through a flop, so the outcome of an offer is known one
  // edge later. Offer a beat for one cycle, then wait a cycle for that
  // outcome and offer it again if it was not taken.
  assign res_take = res_out_valid & res_out_ready;
  assign res_sent = res_wait & res_ready_q & res_last;
  assign res_valid = res_valid_q & ~rst_core;

  always_comb begin
    res_hold_next = res_hold;
    if (res_take) begin
      res_hold_next = 1'b1;
    end else if (res_wait && res_ready_q) begin
      res_hold_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      res_valid_q   <= 1'b0;
      res_hold      <= 1'b0;
      res_wait      <= 1'b0;
      res_ready_q   <= 1'b0;
      res_out_ready <= 1'b0;
      res_issue     <= 1'b0;
    end else begin
      res_hold      <= res_hold_next;
      res_wait      <= res_valid_q;
      res_ready_q   <= res_ready;
      res_out_ready <= ~res_hold_next;
      res_issue     <= issue_pulse;
      if (res_take) begin
        res_valid_q <= 1'b1;
      end else if (res_valid_q) begin
        res_valid_q <= 1'b0;
      end else if (res_wait && !res_ready_q) begin
        res_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (res_take) begin
      res_data <= res_out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      res_last <= 1'b0;
    end else if (res_take) begin
      res_last <= res_out_last;
    end
  end

endmodule
