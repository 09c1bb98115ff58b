// Lane cost reduction
module jme_reduce #(
  parameter int LANES = 24
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  // group metadata from the candidate generator
  input  logic                        gm_valid,
  input  logic [1:0]                  gm_list,
  input  logic                        gm_last,
  input  logic [LANES-1:0]            gm_invalid,
  input  logic [LANES-1:0][19:0]      gm_vcost,
  input  logic [15:0]                 gm_vx,
  input  logic [15:0]                 gm_vy,
  input  logic [15:0]                 gm_bvx,
  input  logic [15:0]                 gm_bvy,
  input  logic [12:0]                 gm_bx,
  input  logic [12:0]                 gm_by,
  input  logic                        gm_vvc,
  // quadrant sums from the lanes
  input  logic                        sums_valid,
  input  logic [LANES-1:0][3:0][13:0] lane_quad,
  // winners of the group, one per partition
  output logic                        red_valid,
  output logic [1:0]                  red_list,
  output logic                        red_last,
  output logic [4:0][20:0]            red_key,
  output logic [4:0][15:0]            red_vx,
  output logic [15:0]                 red_vy,
  output logic [15:0]                 red_bvx,
  output logic [15:0]                 red_bvy,
  output logic [12:0]                 red_bx,
  output logic [12:0]                 red_by,
  output logic                        red_vvc
);

  localparam int DEPTH = 3;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int LEVELS = $clog2(LANES);
  localparam int STAGES = LEVELS + 2;

  // Metadata queue
  // Entry 0 is the oldest group. A pop shifts every entry down, so the lane
  // keys read the head straight from its flops. Three entries hold every
  // group from its issue to the end of its reduction as long as its sums
  // arrive within 35 cycles of its metadata (about 25 in this pipeline).

  logic [COUNT_BITS-1:0]             queue_count;
  logic [COUNT_BITS-1:0]             write_position;
  logic                              group_done;
  logic [DEPTH-1:0]                  entry_clk;
  logic [DEPTH-1:0][1:0]             queue_list;
  logic [DEPTH-1:0]                  queue_last;
  logic [DEPTH-1:0][LANES-1:0]       queue_invalid;
  logic [DEPTH-1:0][LANES-1:0][19:0] queue_vcost;
  logic [DEPTH-1:0][15:0]            queue_vx;
  logic [DEPTH-1:0][15:0]            queue_vy;
  logic [DEPTH-1:0][15:0]            queue_bvx;
  logic [DEPTH-1:0][15:0]            queue_bvy;
  logic [DEPTH-1:0][12:0]            queue_bx;
  logic [DEPTH-1:0][12:0]            queue_by;
  logic [DEPTH-1:0]                  queue_vvc;

  assign write_position = queue_count - COUNT_BITS'(group_done);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : queue_entry
    logic                   load;
    logic [1:0]             list;
    logic                   last;
    logic [LANES-1:0]       invalid;
    logic [LANES-1:0][19:0] vcost;
    logic [15:0]            vx;
    logic [15:0]            vy;
    logic [15:0]            bvx;
    logic [15:0]            bvy;
    logic [12:0]            bx;
    logic [12:0]            by;
    logic                   vvc;

    assign load = gm_valid & (write_position == COUNT_BITS'(entry));

    jme_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | group_done | rst),
      .test_enable (scan_en),
      .gclk        (entry_clk[entry])
    );

    if (entry == DEPTH - 1) begin : tail
      always_ff @(posedge entry_clk[entry]) begin
        list <= gm_list;
        last <= gm_last;
        invalid <= gm_invalid;
        vcost <= gm_vcost;
        vx <= gm_vx;
        vy <= gm_vy;
        bvx <= gm_bvx;
        bvy <= gm_bvy;
        bx <= gm_bx;
        by <= gm_by;
        vvc <= gm_vvc;
      end
    end else begin : body
      always_ff @(posedge entry_clk[entry]) begin
        if (load) begin
          list <= gm_list;
          last <= gm_last;
          invalid <= gm_invalid;
          vcost <= gm_vcost;
          vx <= gm_vx;
          vy <= gm_vy;
          bvx <= gm_bvx;
          bvy <= gm_bvy;
          bx <= gm_bx;
          by <= gm_by;
          vvc <= gm_vvc;
        end else begin
          list <= queue_list[entry+1];
          last <= queue_last[entry+1];
          invalid <= queue_invalid[entry+1];
          vcost <= queue_vcost[entry+1];
          vx <= queue_vx[entry+1];
          vy <= queue_vy[entry+1];
          bvx <= queue_bvx[entry+1];
          bvy <= queue_bvy[entry+1];
          bx <= queue_bx[entry+1];
          by <= queue_by[entry+1];
          vvc <= queue_vvc[entry+1];
        end
      end
    end

    assign queue_list[entry] = list;
    assign queue_last[entry] = last;
    assign queue_invalid[entry] = invalid;
    assign queue_vcost[entry] = vcost;
    assign queue_vx[entry] = vx;
    assign queue_vy[entry] = vy;
    assign queue_bvx[entry] = bvx;
    assign queue_bvy[entry] = bvy;
    assign queue_bx[entry] = bx;
    assign queue_by[entry] = by;
    assign queue_vvc[entry] = vvc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + COUNT_BITS'(gm_valid) - COUNT_BITS'(group_done);
    end
  end

  // Partition passes
  // The tree is shared by the five partitions, one pass a cycle. The mask
  // selects the quadrants of a pass: all four for partition 0, then one each.

  logic [3:0] quad_mask;
  logic       pass_valid;
  logic       pass_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_mask <= '0;
    end else if (sums_valid) begin
      quad_mask <= 4'b1111;
    end else if (&quad_mask) begin
      quad_mask <= 4'b0001;
    end else begin
      quad_mask <= quad_mask << 1;
    end
  end

  assign pass_valid = |quad_mask;
  assign pass_last = quad_mask == 4'b1000;

  // Stage valids: 0 partition SAD, 1 lane key, 2 and up the tree levels
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_last <= '0;
      red_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], pass_valid};
      stage_last <= {stage_last[STAGES-2:0], pass_last};
      red_valid <= group_done;
    end
  end

  assign group_done = stage_valid[STAGES-1] & stage_last[STAGES-1];

  // Gate the datapath while no pass is in flight
  logic reduce_clk;

  jme_clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (pass_valid | (|stage_valid) | rst),
    .test_enable (scan_en),
    .gclk        (reduce_clk)
  );

  // Copy the pass mask to every lane
  // One shared mask drove over a hundred loads across the lane row and set the
  // slowest path of the reduction, so each lane keeps its own copy.
  logic [LANES-1:0][3:0] lane_mask;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        lane_mask[lane] <= '0;
      end else if (sums_valid) begin
        lane_mask[lane] <= 4'b1111;
      end else if (&lane_mask[lane]) begin
        lane_mask[lane] <= 4'b0001;
      end else begin
        lane_mask[lane] <= lane_mask[lane] << 1;
      end
    end
  end

  // Partition SAD of every lane
  logic [LANES-1:0][15:0] lane_sad_next;
  logic [LANES-1:0][15:0] lane_sad;
  logic [LANES-1:0][14:0] lane_upper;
  logic [LANES-1:0][14:0] lane_lower;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_upper[lane] = 15'(lane_quad[lane][0] & {14{lane_mask[lane][0]}})
                       + 15'(lane_quad[lane][1] & {14{lane_mask[lane][1]}});
      lane_lower[lane] = 15'(lane_quad[lane][2] & {14{lane_mask[lane][2]}})
                       + 15'(lane_quad[lane][3] & {14{lane_mask[lane][3]}});
      lane_sad_next[lane] = 16'(lane_upper[lane]) + 16'(lane_lower[lane]);
    end
  end

  always_ff @(posedge reduce_clk) begin
    lane_sad <= lane_sad_next;
  end

  // Lane keys, saturated at 2^20 - 1
  logic [LANES-1:0][20:0] lane_total;
  logic [LANES-1:0][20:0] lane_key_next;
  logic [LANES-1:0][20:0] lane_key;

  // An invalid lane takes the highest key, so samples that were never written
  // can't reach the compare through it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total[lane] = 21'(lane_sad[lane]) + 21'(queue_vcost[0][lane]);
      lane_key_next[lane][20] = queue_invalid[0][lane];
      lane_key_next[lane][19:0] = lane_total[lane][19:0] | {20{lane_total[lane][20] | queue_invalid[0][lane]}};
    end
  end

  always_ff @(posedge reduce_clk) begin
    lane_key <= lane_key_next;
  end

  // Compare-select tree
  // One level a stage. Node j of level k covers lanes j*2^k and up, and keeps
  // the k low bits of its winner's lane. The right input wins only on a
  // strictly lower key, so equal keys keep the lower lane.

  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    localparam int COUNT = (LANES + (1 << level) - 1) >> level;
    localparam int INPUTS = (LANES + (1 << (level - 1)) - 1) >> (level - 1);

    for (genvar j = 0; j < COUNT; j++) begin : node
      logic [20:0]      key;
      logic [level-1:0] offset;

      if (level == 1 && 2 * j + 1 < INPUTS) begin : leaf_pair
        logic right_wins;

        assign right_wins = lane_key[2*j+1] < lane_key[2*j];

        always_ff @(posedge reduce_clk) begin
          key <= right_wins ? lane_key[2*j+1] : lane_key[2*j];
          offset <= right_wins;
        end
      end else if (level == 1) begin : leaf_single
        always_ff @(posedge reduce_clk) begin
          key <= lane_key[2*j];
          offset <= 1'b0;
        end
      end else if (2 * j + 1 < INPUTS) begin : inner_pair
        logic right_wins;

        assign right_wins = tree[level-1].node[2*j+1].key < tree[level-1].node[2*j].key;

        always_ff @(posedge reduce_clk) begin
          if (right_wins) begin
            key <= tree[level-1].node[2*j+1].key;
            offset <= {1'b1, tree[level-1].node[2*j+1].offset};
          end else begin
            key <= tree[level-1].node[2*j].key;
            offset <= {1'b0, tree[level-1].node[2*j].offset};
          end
        end
      end else begin : inner_single
        always_ff @(posedge reduce_clk) begin
          key <= tree[level-1].node[2*j].key;
          offset <= {1'b0, tree[level-1].node[2*j].offset};
        end
      end
    end
  end

  // Result registers
  // The winners shift in partition order, so after the fifth pass entry p
  // holds partition p. Only the last five ticks of a group matter, and the
  // gate stops the clock after them.

  logic [20:0]       root_key;
  logic [LEVELS-1:0] root_lane;

  assign root_key = tree[LEVELS].node[0].key;
  assign root_lane = tree[LEVELS].node[0].offset;

  always_ff @(posedge reduce_clk) begin
    red_key <= {root_key, red_key[4:1]};
    red_vx <= {queue_vx[0] + 16'(root_lane), red_vx[4:1]};
    red_list <= queue_list[0];
    red_last <= queue_last[0];
    red_vy <= queue_vy[0];
    red_bvx <= queue_bvx[0];
    red_bvy <= queue_bvy[0];
    red_bx <= queue_bx[0];
    red_by <= queue_by[0];
    red_vvc <= queue_vvc[0];
  end

endmodule
