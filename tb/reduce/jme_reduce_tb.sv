// Reduction testbench
`timescale 1ns/1ps

module jme_reduce_tb;

  localparam int LANES = 12;
  localparam realtime CLK_HALF = 0.370;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int RANDOM_GROUPS = 400;
  localparam logic [19:0] COST_MAX = '1;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic                        gm_valid = 1'b0;
  logic [1:0]                  gm_list = '0;
  logic                        gm_last = 1'b0;
  logic [LANES-1:0]            gm_invalid = '1;
  logic [LANES-1:0][19:0]      gm_vcost = '0;
  logic [15:0]                 gm_vx = '0;
  logic [15:0]                 gm_vy = '0;
  logic [15:0]                 gm_bvx = '0;
  logic [15:0]                 gm_bvy = '0;
  logic [12:0]                 gm_bx = '0;
  logic [12:0]                 gm_by = '0;
  logic                        gm_vvc = 1'b0;
  logic                        sums_valid = 1'b0;
  logic [LANES-1:0][3:0][13:0] lane_quad = '0;
  wire                         red_valid;
  wire  [1:0]                  red_list;
  wire                         red_last;
  wire  [4:0][20:0]            red_key;
  wire  [4:0][15:0]            red_vx;
  wire  [15:0]                 red_vy;
  wire  [15:0]                 red_bvx;
  wire  [15:0]                 red_bvy;
  wire  [12:0]                 red_bx;
  wire  [12:0]                 red_by;
  wire                         red_vvc;

  jme_reduce #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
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

  always #(CLK_HALF) clk = ~clk;

  int errors = 0;
  int groups = 0;
  int saturated = 0;
  int masked_ties = 0;
  bit high;

  // wait for a rising edge, then let the inputs change as through a hold time
  task automatic next_edge();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // key of a lane for a partition: {invalid, min(SAD + vector cost, 2^20 - 1)}
  function automatic logic [20:0] lane_key(int lane, int part);
    int sad;
    int total;
    sad = 0;
    for (int q = 0; q < 4; q++)
      if (part == 0 || part == q + 1)
        sad += int'(lane_quad[lane][q]);
    total = sad + int'(gm_vcost[lane]);
    if (gm_invalid[lane])
      return {1'b1, COST_MAX};
    return {1'b0, total > int'(COST_MAX) ? COST_MAX : 20'(total)};
  endfunction

  // score one group and compare each partition's winner with the lowest key, the lower lane on a tie
  task automatic run_group(string name);
    logic [20:0] best_key [5];
    int best_lane [5];
    logic [20:0] key;
    for (int part = 0; part < 5; part++) begin
      best_key[part] = '1;
      best_lane[part] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        key = lane_key(lane, part);
        if (lane == 0 || key < best_key[part]) begin
          best_key[part] = key;
          best_lane[part] = lane;
        end
      end
      saturated += best_key[part] == {1'b0, COST_MAX};
    end

    // metadata, then the lane sums a few cycles later, held through the five passes
    gm_valid = 1'b1;
    gm_vx = 16'($urandom_range(1000));
    next_edge();
    gm_valid = 1'b0;
    repeat (3) next_edge();
    sums_valid = 1'b1;
    next_edge();
    sums_valid = 1'b0;
    while (red_valid !== 1'b1)
      next_edge();
    for (int part = 0; part < 5; part++) begin
      if (red_key[part] !== best_key[part] || red_vx[part] !== gm_vx + 16'(best_lane[part])) begin
        errors++;
        $display("REDUCE FAIL %s partition %0d: key %h lane %0d, expected key %h lane %0d", name, part,
                 red_key[part], red_vx[part] - gm_vx, best_key[part], best_lane[part]);
      end
    end
    groups++;
    repeat (2) next_edge();
  endtask

  // every lane invalid but one
  task automatic only_lane(int lane);
    gm_invalid = '1;
    gm_invalid[lane] = 1'b0;
  endtask

  initial begin
    repeat (4) next_edge();
    rst = 1'b0;
    repeat (2) next_edge();

    // a sum past 2^20 - 1 saturates
    $display("reduce: saturated cost in lane 3");
    only_lane(3);
    for (int lane = 0; lane < LANES; lane++) begin
      gm_vcost[lane] = COST_MAX - 20'd15;
      for (int q = 0; q < 4; q++)
        lane_quad[lane][q] = 14'd16320;
    end
    run_group("saturated");

    // a masked lane ahead of a saturated valid lane must not win the tie of costs
    $display("reduce: masked lane 0 with a low cost, saturated valid lane 5");
    only_lane(5);
    gm_vcost[0] = 20'd2;
    lane_quad[0] = '0;
    run_group("masked_tie");
    masked_ties++;

    // two valid lanes with equal keys: the lower lane wins
    $display("reduce: equal keys in lanes 2 and 7");
    gm_invalid = '1;
    gm_invalid[2] = 1'b0;
    gm_invalid[7] = 1'b0;
    gm_vcost[2] = 20'd500;
    gm_vcost[7] = 20'd500;
    lane_quad[2] = {4{14'd100}};
    lane_quad[7] = {4{14'd100}};
    run_group("equal_keys");

    // random groups, with costs near the top so that many sums saturate
    $display("reduce: %0d random groups", RANDOM_GROUPS);
    for (int g = 0; g < RANDOM_GROUPS; g++) begin
      high = $urandom_range(1);
      for (int lane = 0; lane < LANES; lane++) begin
        gm_invalid[lane] = $urandom_range(3) == 0;
        gm_vcost[lane] = high ? COST_MAX - 20'($urandom_range(8000)) : $urandom_range(1) ? COST_MAX - 20'($urandom_range(70000)) : 20'($urandom_range(5000));
        for (int q = 0; q < 4; q++)
          lane_quad[lane][q] = $urandom_range(3) == 0 ? 14'd16320 : 14'($urandom_range(16320));
      end
      if ($urandom_range(7) == 0)
        for (int lane = 1; lane < LANES; lane++)
          if ($urandom_range(1)) begin
            gm_vcost[lane] = gm_vcost[0];
            lane_quad[lane] = lane_quad[0];
          end
      run_group($sformatf("random %0d", g));
      if (errors >= 20)
        break;
    end

    $display("reduce: %0d groups, %0d saturated winners, %0d masked-lane ties", groups, saturated, masked_ties);
    if (errors == 0)
      $display("REDUCE PASS");
    else
      $display("REDUCE FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0);
    $display("REDUCE FAIL watchdog");
    $finish;
  end

endmodule
