// Candidate generator
module jme_candgen #(
  parameter int LANES = 24
) (
  input  logic                   clk,
  input  logic                   rst,

  // seed port flops
  input  logic                   seed_in_valid,
  input  logic [63:0]            seed_in_data,
  input  logic                   seed_in_last,
  output logic                   seed_ready_d,

  // registers (reg_clk flops)
  input  logic [2:0]             cfg_enable,
  input  logic [15:0]            cfg_lambda,
  input  logic [2:0][11:0]       cfg_ox,
  input  logic [2:0][11:0]       cfg_oy,
  input  logic [2:0][3:0]        cfg_cols,
  input  logic [2:0][3:0]        cfg_rows,

  // fill, frontier and window scoreboard
  input  logic [3:0]             src_blocks,
  input  logic [3:0]             fill_count,
  input  logic [15:0][7:0]       frontier,
  input  logic [7:0]             ibc_claim,
  output logic                   src_release,
  output logic                   front_clear_ctu,
  output logic                   front_half,
  output logic                   front_new_row,
  output logic                   front_tag,
  output logic [3:0]             snap_count,
  output logic [1:0]             tw_rect_valid,
  output logic [1:0][3:0]        tw_rect_blk,
  output logic [1:0][63:0]       tw_rect_rows,
  output logic [1:0][3:0]        tw_rect_words,

  // SRAM request flops
  output logic                   src_rd_en,
  output logic [5:0]             src_rd_addr,
  output logic [7:0]             ibc_rd_en,
  output logic [7:0][7:0]        ibc_rd_addr,
  output logic [3:0]             tw_rd_en,
  output logic [3:0][5:0]        tw_rd_addr,

  // row control
  output logic                   rq_valid,
  output logic [3:0]             rq_row,
  output logic [1:0]             rq_kind,
  output logic                   rq_par,
  output logic [5:0]             rq_ibc_x,
  output logic [6:0]             rq_tw_x,
  output logic [1:0]             rq_tw_y,
  output logic                   rq_src_hi,

  // group metadata
  output logic                   gm_valid,
  output logic [1:0]             gm_list,
  output logic                   gm_last,
  output logic [LANES-1:0]       gm_invalid,
  output logic [LANES-1:0][19:0] gm_vcost,
  output logic [15:0]            gm_vx,
  output logic [15:0]            gm_vy,
  output logic [15:0]            gm_bvx,
  output logic [15:0]            gm_bvy,
  output logic [12:0]            gm_bx,
  output logic [12:0]            gm_by,
  output logic                   gm_vvc,

  // results and events
  input  logic                   blk_done,
  output logic                   issue_pulse,
  output logic [31:0]            cnt_groups,
  output logic [31:0]            cnt_stalls,
  output logic [31:0]            cnt_blocks
);

  localparam int VW = 19;
  localparam int PAIRS = (LANES + 1) / 2;
  localparam logic [3:0] LAST_PAIR = 4'(PAIRS - 1);
  localparam logic [1:0] LIST_BV = 2'd0;
  localparam logic [1:0] LIST_TV = 2'd1;
  localparam logic [1:0] LIST_PAIR = 2'd2;
  localparam logic [1:0] LIST_EMPTY = 2'd3;

  function automatic logic [VW-1:0] wide16(input logic [15:0] value);
    return {{(VW-16){value[15]}}, value};
  endfunction

  function automatic logic [VW-1:0] wide12(input logic [11:0] value);
    return {{(VW-12){value[11]}}, value};
  endfunction

  function automatic logic far(input logic [VW-1:0] value);
    return ($signed(value) <= -16) | ($signed(value) >= 16);
  endfunction

  function automatic logic in_range(input logic [VW-1:0] value, input int low, input int high);
    int extended;
    extended = int'($signed(value));
    return (extended >= low) & (extended <= high);
  endfunction

  // ---------------------------------------------------------------------
  // Seed queue
  // ---------------------------------------------------------------------

  logic         head_present;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         head_pop;
  logic         pop_pending;

  jme_seedq u_seedq (
    .clk           (clk),
    .rst           (rst),
    .seed_in_valid (seed_in_valid),
    .seed_in_data  (seed_in_data),
    .seed_in_last  (seed_in_last),
    .seed_ready_d  (seed_ready_d),
    .head_present  (head_present),
    .head          (head),
    .pop           (head_pop)
  );

  logic [12:0] h_bx;
  logic        h_vvc;
  logic        h_tag;
  logic [12:0] h_by;
  logic [15:0] h_wx;
  logic [15:0] h_wy;
  logic [2:0][15:0] h_centre_x;
  logic [2:0][15:0] h_centre_y;
  logic [1:0][15:0] h_pred_x;
  logic [1:0][15:0] h_pred_y;
  logic [15:0] h_fixed_x;
  logic [15:0] h_fixed_y;

  assign h_bx          = head[12:0];
  assign h_vvc         = head[13];
  assign h_tag         = head[14];
  assign h_by          = head[28:16];
  assign h_wx          = head[47:32];
  assign h_wy          = head[63:48];
  assign h_centre_x[0] = head[79:64];
  assign h_centre_y[0] = head[95:80];
  assign h_pred_x[0]   = head[111:96];
  assign h_pred_y[0]   = head[127:112];
  assign h_centre_x[1] = head[143:128];
  assign h_centre_y[1] = head[159:144];
  assign h_pred_x[1]   = head[175:160];
  assign h_pred_y[1]   = head[191:176];
  assign h_fixed_x     = head[207:192];
  assign h_fixed_y     = head[223:208];
  assign h_centre_x[2] = head[239:224];
  assign h_centre_y[2] = head[255:240];

  // ---------------------------------------------------------------------
  // Snapshot and group sequence
  // ---------------------------------------------------------------------

  // prepared group (C) and its position
  logic          c_valid;
  logic [1:0]    c_list;
  logic [3:0]    c_row;
  logic [3:0]    c_col;
  logic [8:0]    c_xoff;
  logic          c_last;
  logic          c_first;
  logic [3:0]    c_blk;
  logic [2:0][VW-1:0] c_sum_x;
  logic [2:0][VW-1:0] c_sum_y;
  logic [VW-1:0] c_vx0;
  logic [VW-1:0] c_dx0;
  logic [VW-1:0] c_ndx0;
  logic [VW-1:0] c_vy;
  logic [VW-1:0] c_pred_x;
  logic [VW-1:0] c_pred_y;
  logic [VW-1:0] c_window_x;
  logic [VW-1:0] c_window_y;
  logic [7:0]    c_fx;
  logic [6:0]    c_fy;
  logic          c_fixed_ok;
  logic [VW-1:0] c_dbx;
  logic [VW-1:0] c_dby;
  logic [15:0]   c_bvx;
  logic [15:0]   c_bvy;
  logic [12:0]   c_bx;
  logic [12:0]   c_by;
  logic          c_vvc;

  // register snapshot of the block in preparation
  logic [15:0]       s_lambda;
  logic [2:1]        s_has;
  logic [2:0][11:0]  s_ox;
  logic [2:0][11:0]  s_oy;
  logic [2:0][3:0]   s_cols;
  logic [2:0][3:0]   s_rows;

  logic [2:0]        live_has;

  logic              new_block;
  logic [3:0]        fill_lag;
  logic              snap;
  logic              issue;
  logic              load;
  logic [3:0]        blk_next;

  // next position after the prepared group, registered while it is prepared
  logic [1:0] n_list;
  logic [3:0] n_row;
  logic [3:0] n_col;
  logic [8:0] n_xoff;
  logic       n_last;

  // position being loaded
  logic [1:0] p_list;
  logic [3:0] p_row;
  logic [3:0] p_col;
  logic [8:0] p_xoff;
  logic       p_last;
  logic [1:0] first_list;
  logic       first_last;

  // A list has groups when enabled with a nonzero array
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      live_has[l] = cfg_enable[l] & (cfg_cols[l] != 4'd0) & (cfg_rows[l] != 4'd0);
    end
  end

  // First group of a block, or the empty slot
  always_comb begin
    if (live_has[0]) begin
      first_list = LIST_BV;
      first_last = (cfg_cols[0] == 4'd1) & (cfg_rows[0] == 4'd1) & ~live_has[1] & ~live_has[2];
    end else if (live_has[1]) begin
      first_list = LIST_TV;
      first_last = (cfg_cols[1] == 4'd1) & (cfg_rows[1] == 4'd1) & ~live_has[2];
    end else if (live_has[2]) begin
      first_list = LIST_PAIR;
      first_last = (cfg_cols[2] == 4'd1) & (cfg_rows[2] == 4'd1);
    end else begin
      first_list = LIST_EMPTY;
      first_last = 1'b1;
    end
  end

  // Take the snapshot at the issue edge of the previous block's last group,
  // or later when the seed arrives. Blocks without temporal groups never
  // wait for their fill packet, so hold the snapshot while the fill is more
  // than six packets behind, because the packet counts are compared modulo 16
  // here and in the fill unit. The fill can also be one packet ahead.
  assign fill_lag  = blk_next + 4'd1 - fill_count;
  assign snap      = new_block & (~c_valid | issue) & head_present & ~pop_pending & (fill_lag <= 4'd7);
  assign load      = snap | (issue & ~c_last);

  // Drop the seed one edge after its block's last group is loaded, which
  // keeps the list choice off the enables of the queue. pop_pending is a
  // copy of head_pop that keeps the queue's fan-out off the snapshot.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_pop    <= 1'b0;
      pop_pending <= 1'b0;
    end else begin
      head_pop    <= load & p_last;
      pop_pending <= load & p_last;
    end
  end

  always_comb begin
    if (new_block) begin
      p_list = first_list;
      p_row  = '0;
      p_col  = '0;
      p_xoff = '0;
      p_last = first_last;
    end else begin
      p_list = n_list;
      p_row  = n_row;
      p_col  = n_col;
      p_xoff = n_xoff;
      p_last = n_last;
    end
  end

  always_ff @(posedge clk) begin
    if (snap) begin
      s_lambda <= cfg_lambda;
      s_has    <= live_has[2:1];
      s_ox     <= cfg_ox;
      s_oy     <= cfg_oy;
      s_cols   <= cfg_cols;
      s_rows   <= cfg_rows;
    end
  end

  // Step through columns, rows and lists, in two stages from the prepared position
  logic       col_end;
  logic       row_end;
  logic [1:0] later_list;

  always_ff @(posedge clk) begin
    col_end    <= c_col == s_cols[c_list] - 4'd1;
    row_end    <= c_row == s_rows[c_list] - 4'd1;
    later_list <= (c_list == LIST_BV && s_has[1]) ? LIST_TV : LIST_PAIR;
  end

  always_ff @(posedge clk) begin
    logic [1:0] list;
    logic       later;

    list = (col_end && row_end) ? later_list : c_list;
    later = (list == LIST_BV) ? (s_has[1] | s_has[2]) : (list == LIST_TV) ? s_has[2] : 1'b0;
    n_list <= list;
    n_row  <= c_row;
    n_col  <= c_col + 4'd1;
    n_xoff <= c_xoff + 9'(LANES);
    if (col_end) begin
      n_col  <= '0;
      n_xoff <= '0;
      if (row_end) begin
        n_row <= '0;
      end else begin
        n_row <= c_row + 4'd1;
      end
    end
    if (col_end && row_end) begin
      n_last <= (s_cols[list] == 4'd1) & (s_rows[list] == 4'd1) & ~later;
    end else if (col_end) begin
      n_last <= (c_row + 4'd2 == s_rows[list]) & (s_cols[list] == 4'd1) & ~later;
    end else begin
      n_last <= (c_col + 4'd2 == s_cols[list]) & row_end & ~later;
    end
  end

  // Group constants of the position being loaded. The sums of all three
  // lists are registered side by side and selected after the flops, because
  // at a snapshot the list choice comes from the registers in the same cycle.
  logic [2:0][VW-1:0] sum_x;
  logic [2:0][VW-1:0] sum_y;
  logic [2:0][VW-1:0] next_off_x;
  logic [2:0][VW-1:0] next_off_y;
  logic [VW-1:0]      block_x;
  logic [VW-1:0]      block_y;
  logic [VW-1:0]      fixed_x;
  logic [VW-1:0]      fixed_y;
  logic [VW-1:0]      fixed_rx;

  // Add the next position's steps to the snapshot offsets ahead of the load
  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      next_off_x[l] <= wide12(s_ox[l]) + VW'(n_xoff);
      next_off_y[l] <= wide12(s_oy[l]) + VW'(n_row);
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      if (new_block) begin
        sum_x[l] = wide16(h_centre_x[l]) + wide12(cfg_ox[l]);
        sum_y[l] = wide16(h_centre_y[l]) + wide12(cfg_oy[l]);
      end else begin
        sum_x[l] = wide16(h_centre_x[l]) + next_off_x[l];
        sum_y[l] = wide16(h_centre_y[l]) + next_off_y[l];
      end
    end
  end

  // Select the list's vector one edge after the load
  always_ff @(posedge clk) begin
    logic [VW-1:0] x;

    x = (c_list == LIST_BV) ? c_sum_x[0] : (c_list == LIST_TV) ? c_sum_x[1] : c_sum_x[2];
    c_vx0  <= x;
    c_dx0  <= x - c_pred_x;
    c_ndx0 <= c_pred_x - x;
    c_vy   <= (c_list == LIST_BV) ? c_sum_y[0] : (c_list == LIST_TV) ? c_sum_y[1] : c_sum_y[2];
  end

  assign block_x  = VW'(h_bx);
  assign block_y  = VW'(h_by);
  assign fixed_x  = wide16(h_fixed_x);
  assign fixed_y  = wide16(h_fixed_y);
  assign fixed_rx = block_x + fixed_x;

  always_ff @(posedge clk) begin
    if (load) begin
      c_list     <= p_list;
      c_row      <= p_row;
      c_col      <= p_col;
      c_xoff     <= p_xoff;
      c_last     <= p_last;
      c_first    <= new_block;
      c_sum_x    <= sum_x;
      c_sum_y    <= sum_y;
      c_pred_x   <= wide16((p_list == LIST_BV) ? h_pred_x[0] : h_pred_x[1]);
      c_pred_y   <= wide16((p_list == LIST_BV) ? h_pred_y[0] : h_pred_y[1]);
      c_window_x <= block_x - wide16(h_wx);
      c_window_y <= block_y - wide16(h_wy);
      c_fx       <= fixed_rx[7:0];
      c_fy       <= 7'(block_y + fixed_y);
      c_fixed_ok <= ~fixed_rx[VW-1] & in_range(fixed_x + VW'(h_bx[6:0]), -128, 112) &
                    in_range(fixed_y + VW'(h_by[6:0]), 0, 112) & (far(fixed_x) | far(fixed_y));
      c_dbx      <= fixed_x - wide16(h_pred_x[0]);
      c_dby      <= fixed_y - wide16(h_pred_y[0]);
      c_bvx      <= (p_list == LIST_PAIR) ? h_fixed_x : 16'd0;
      c_bvy      <= (p_list == LIST_PAIR) ? h_fixed_y : 16'd0;
      c_bx       <= h_bx;
      c_by       <= h_by;
      c_vvc      <= h_vvc;
    end
    if (snap) begin
      c_blk <= blk_next;
    end
  end

  // Group-wide terms, two and three edges after the load
  logic [VW-1:0] dy;
  logic [VW-1:0] dy_size;
  logic [VW-1:0] dbx_size;
  logic [VW-1:0] dby_size;
  logic [6:0]    ry_next;
  logic [5:0]    k_ly;
  logic [5:0]    k_lbx;
  logic [5:0]    k_lby;
  logic [7:0]    group_length;
  logic          y_ok;
  logic          y_far;
  logic [7:0]    need;
  logic [6:0]    ry;
  logic [7:0]    rx;

  assign dy      = c_vy - c_pred_y;
  assign ry_next = 7'(c_vy + VW'(c_by));

  always_ff @(posedge clk) begin
    dy_size  <= dy[VW-1] ? (c_pred_y - c_vy) : dy;
    dbx_size <= c_dbx[VW-1] ? (~c_dbx + 1'b1) : c_dbx;
    dby_size <= c_dby[VW-1] ? (~c_dby + 1'b1) : c_dby;
    y_far    <= far(c_vy);
    ry       <= ry_next;
    rx       <= 8'(c_vx0 + VW'(c_bx));
    need     <= 8'((c_list == LIST_PAIR) ? c_fy : ry_next) + 8'd16;
    if (c_list == LIST_BV) begin
      y_ok <= in_range(c_vy + VW'(c_by[6:0]), 0, 112);
    end else begin
      y_ok <= in_range(c_vy + c_window_y, 0, 48);
    end
  end

  jme_eglen #(.WIDTH(VW)) u_ly  (.value(dy_size),  .length(k_ly));
  jme_eglen #(.WIDTH(VW)) u_lbx (.value(dbx_size), .length(k_lbx));
  jme_eglen #(.WIDTH(VW)) u_lby (.value(dby_size), .length(k_lby));

  // The y length, and for pairs the fixed BV's length, are the same for every lane
  always_ff @(posedge clk) begin
    if (c_list == LIST_PAIR) begin
      group_length <= 8'(k_ly) + 8'(k_lbx) + 8'(k_lby);
    end else begin
      group_length <= 8'(k_ly);
    end
  end

  // ---------------------------------------------------------------------
  // Lane terms and vector cost, two lanes a cycle
  // ---------------------------------------------------------------------

  logic             stream_start;
  logic             stream_run;
  logic [3:0]       stream_pair;
  logic [2:0]       stage_valid;
  logic [2:0][3:0]  stage_pair;
  logic             write;
  logic [3:0]       write_pair;
  logic             prepared;
  logic [1:0]       lane_geo;
  logic [1:0][19:0] lane_vcost;
  logic [LANES-1:0] geo_ok;

  for (genvar j = 0; j < 2; j++) begin : g_lanecost
    jme_lanecost #(
      .VW (VW)
    ) u_lanecost (
      .clk          (clk),
      .lane         ({stream_pair, 1'(j)}),
      .list         (c_list),
      .vx0          (c_vx0),
      .dx0          (c_dx0),
      .ndx0         (c_ndx0),
      .block_x      (VW'(c_bx)),
      .ctu_x        (VW'(c_bx[6:0])),
      .window_rel   (c_window_x),
      .group_length (group_length),
      .y_ok         (y_ok),
      .y_far        (y_far),
      .fixed_ok     (c_fixed_ok),
      .lambda       (s_lambda),
      .geo_ok       (lane_geo[j]),
      .vcost        (lane_vcost[j])
    );
  end

  assign write      = stage_valid[2];
  assign write_pair = stage_pair[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_run   <= 1'b0;
      stream_start <= 1'b0;
      stage_valid  <= '0;
      prepared     <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[1:0], stream_run};
      stream_start <= load & (p_list != LIST_EMPTY);
      if (stream_start) begin
        stream_run <= 1'b1;
      end else if (stream_pair == LAST_PAIR) begin
        stream_run <= 1'b0;
      end
      if (load) begin
        prepared <= p_list == LIST_EMPTY;
      end else begin
        if (issue) begin
          prepared <= 1'b0;
        end else if (write && write_pair == LAST_PAIR) begin
          prepared <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      stream_pair <= '0;
    end else if (stream_run) begin
      stream_pair <= stream_pair + 4'd1;
    end
    stage_pair <= {stage_pair[1:0], stream_pair};
  end

  // Lane results of the prepared group; they also drive gm_vcost
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (write && write_pair == 4'(i / 2)) begin
        geo_ok[i]   <= lane_geo[i % 2];
        gm_vcost[i] <= lane_vcost[i % 2];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------

  logic       row_free;
  logic [3:0] fill_ahead;
  logic       fill_ok;
  logic       start_ok;
  logic [1:0] credit;
  logic [3:0] src_busy;

  // The block's own fill packet is complete
  assign fill_ahead = fill_count - c_blk;
  assign fill_ok    = (fill_ahead != 4'd0) & (fill_ahead <= 4'd8);

  // A block starts with its source block queued and a result buffer free
  assign start_ok = (credit != 2'd2) & (src_blocks > src_busy);

  assign issue = c_valid & prepared & row_free & (~c_first | start_ok) &
                 (fill_ok | c_list == LIST_BV | c_list == LIST_EMPTY);

  // new_block equals ~c_valid | c_last, kept as a flop of its own for its fan-out
  always_ff @(posedge clk) begin
    if (rst) begin
      new_block <= 1'b1;
    end else if (load) begin
      new_block <= p_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid     <= 1'b0;
      blk_next    <= '0;
      credit      <= '0;
      src_busy    <= '0;
      issue_pulse <= 1'b0;
    end else begin
      if (snap) begin
        c_valid  <= 1'b1;
        blk_next <= blk_next + 4'd1;
      end else if (issue && c_last) begin
        c_valid <= 1'b0;
      end
      credit      <= credit + 2'(issue & c_first) - 2'(blk_done);
      src_busy    <= src_busy + 4'(issue & c_first) - 4'(src_release);
      issue_pulse <= issue;
    end
  end

  // ---------------------------------------------------------------------
  // Row reads
  // ---------------------------------------------------------------------

  logic       stall;
  logic       rect_clear;
  logic       rect_slot;

  jme_rowgen #(
    .LANES (LANES)
  ) u_rowgen (
    .clk         (clk),
    .rst         (rst),
    .issue       (issue),
    .kind        (c_list),
    .slot        (c_blk[2:0]),
    .last        (c_last),
    .ref_x       (rx),
    .ref_y       (ry),
    .pair_x      (c_fx),
    .pair_y      (c_fy),
    .free        (row_free),
    .ibc_claim   (ibc_claim),
    .src_rd_en   (src_rd_en),
    .src_rd_addr (src_rd_addr),
    .ibc_rd_en   (ibc_rd_en),
    .ibc_rd_addr (ibc_rd_addr),
    .tw_rd_en    (tw_rd_en),
    .tw_rd_addr  (tw_rd_addr),
    .rq_valid    (rq_valid),
    .rq_row      (rq_row),
    .rq_kind     (rq_kind),
    .rq_par      (rq_par),
    .rq_ibc_x    (rq_ibc_x),
    .rq_tw_x     (rq_tw_x),
    .rq_tw_y     (rq_tw_y),
    .rq_src_hi   (rq_src_hi),
    .stall       (stall),
    .src_release (src_release),
    .rect_clear  (rect_clear),
    .rect_slot   (rect_slot)
  );

  // ---------------------------------------------------------------------
  // Group metadata
  // ---------------------------------------------------------------------

  logic [15:0] column_ok;
  logic [3:0]  span_ok;
  logic        fixed_built;
  logic [3:0]  span_offset;
  logic [3:0]  fixed_word;
  logic [3:0]  fixed_next;

  // Compare every word column with the group's bottom row at the issue edge
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      column_ok[w] = frontier[w] >= need;
    end
  end

  assign fixed_word = c_fx[7:4];
  assign fixed_next = c_fx[7:4] + 4'(c_fx[3:0] != 4'd0);

  // Keep the four columns of the span, starting at lane 0's column
  always_ff @(posedge clk) begin
    if (issue) begin
      for (int j = 0; j < 4; j++) begin
        span_ok[j] <= column_ok[rx[7:4] + 4'(j)];
      end
      fixed_built <= column_ok[fixed_word] & column_ok[fixed_next];
      span_offset <= rx[3:0];
      gm_list     <= c_list;
      gm_last     <= c_last;
      gm_vx       <= c_vx0[15:0];
      gm_vy       <= c_vy[15:0];
      gm_bvx      <= c_bvx;
      gm_bvy      <= c_bvy;
      gm_bx       <= c_bx;
      gm_by       <= c_by;
      gm_vvc      <= c_vvc;
    end
  end

  // Combine with the prepared terms one edge later
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [1:0] left;
      logic [1:0] right;
      left  = 2'((6'(span_offset) + 6'(i)) >> 4);
      right = 2'((6'(span_offset) + 6'(i + 15)) >> 4);
      case (gm_list)
        LIST_BV:   gm_invalid[i] <= ~(geo_ok[i] & span_ok[left] & span_ok[right]);
        LIST_TV:   gm_invalid[i] <= ~geo_ok[i];
        LIST_PAIR: gm_invalid[i] <= ~(geo_ok[i] & fixed_built);
        default:   gm_invalid[i] <= 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gm_valid <= 1'b0;
    end else begin
      gm_valid <= issue_pulse;
    end
  end

  // ---------------------------------------------------------------------
  // Snapshot side effects: frontier clears, window rectangle
  // ---------------------------------------------------------------------

  logic        first_block;
  logic        row_tag;
  logic [11:0] ctu;
  logic [11:0] h_ctu;

  assign h_ctu = {h_by[12:7], h_bx[12:7]};

  always_ff @(posedge clk) begin
    if (rst) begin
      first_block     <= 1'b1;
      row_tag         <= 1'b0;
      ctu             <= '0;
      front_clear_ctu <= 1'b0;
      front_new_row   <= 1'b0;
      front_half      <= 1'b0;
      front_tag       <= 1'b0;
    end else begin
      front_clear_ctu <= snap & (first_block | h_ctu != ctu);
      front_new_row   <= snap & (first_block | h_tag != row_tag);
      if (snap) begin
        first_block <= 1'b0;
        row_tag     <= h_tag;
        ctu         <= h_ctu;
        front_half  <= h_bx[7];
        front_tag   <= h_tag;
      end
    end
  end

  // Temporal areas of the block: TV and pair spans over all their groups
  logic              area_valid;
  logic [3:0]        area_blk;
  logic [1:0]        area_has;
  logic [1:0][6:0]   area_x;
  logic [1:0][5:0]   area_y;
  logic [1:0][3:0]   area_cols;
  logic [1:0][3:0]   area_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      area_valid <= 1'b0;
    end else begin
      area_valid <= snap;
    end
    if (snap) begin
      area_blk <= blk_next;
      for (int a = 0; a < 2; a++) begin
        area_has[a]  <= live_has[a+1];
        area_x[a]    <= h_bx[6:0] + h_centre_x[a+1][6:0] + cfg_ox[a+1][6:0];
        area_y[a]    <= h_by[5:0] + h_centre_y[a+1][5:0] + cfg_oy[a+1][5:0];
        area_cols[a] <= cfg_cols[a+1];
        area_rows[a] <= cfg_rows[a+1];
      end
    end
  end

  logic [63:0] rect_rows;
  logic [3:0]  rect_words;

  always_comb begin
    rect_rows  = '0;
    rect_words = '0;
    for (int a = 0; a < 2; a++) begin
      logic [8:0] width;
      logic [1:0] count;
      width = 9'(area_cols[a]) * 9'(LANES) + 9'd15;
      count = 2'((area_x[a] + 7'(width - 9'd1)) >> 5) - area_x[a][6:5];
      for (int y = 0; y < 64; y++) begin
        logic [5:0] down;
        down = 6'(y) - area_y[a];
        if (area_has[a] && {1'b0, down} < 7'(area_rows[a]) + 7'd15) begin
          rect_rows[y] = 1'b1;
        end
      end
      for (int w = 0; w < 4; w++) begin
        logic [1:0] step;
        step = 2'(w) - area_x[a][6:5];
        if (area_has[a] && (width >= 9'd97 || step <= count)) begin
          rect_words[w] = 1'b1;
        end
      end
    end
  end

  // Publish the rectangle and count the snapshot at the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_count    <= '0;
      tw_rect_valid <= '0;
    end else begin
      // A block two behind may give up this slot at the same edge
      if (rect_clear) begin
        tw_rect_valid[rect_slot] <= 1'b0;
      end
      if (area_valid) begin
        snap_count <= snap_count + 4'd1;
        tw_rect_valid[area_blk[0]] <= |area_has;
      end
    end
    if (area_valid) begin
      tw_rect_blk[area_blk[0]]   <= area_blk;
      tw_rect_rows[area_blk[0]]  <= rect_rows;
      tw_rect_words[area_blk[0]] <= rect_words;
    end
  end

  // ---------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_groups <= '0;
      cnt_stalls <= '0;
      cnt_blocks <= '0;
    end else begin
      cnt_groups <= cnt_groups + 32'(issue_pulse);
      cnt_stalls <= cnt_stalls + 32'(stall);
      cnt_blocks <= cnt_blocks + 32'(blk_done);
    end
  end

endmodule
