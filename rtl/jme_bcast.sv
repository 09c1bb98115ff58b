// Row broadcast and SAD lanes (the lanes are instantiated here, not in the top)
module jme_bcast #(
  parameter int LANES = 24
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        row_valid,
  input  logic [3:0]                  row_index,
  input  logic [1:0]                  row_kind,
  input  logic [127:0]                row_src,
  input  logic [(LANES+15)*8-1:0]     row_span,
  input  logic [127:0]                row_bvrow,
  output logic                        sums_valid,
  output logic [LANES-1:0][3:0][13:0] lane_quad
);

  localparam int SPAN = LANES + 15;
  localparam int REGIONS = (LANES + 5) / 6;
  localparam logic [1:0] KIND_PAIR = 2'd2;

  // Root stage
  logic                 root_enable;
  logic                 root_clk;
  logic                 root_valid;
  logic [3:0]           root_row;
  logic                 root_pair;
  logic [SPAN-1:0][7:0] root_span;
  logic [127:0]         root_bvrow;
  logic [127:0]         root_src;
  logic [127:0]         root_src_late;

  logic                 group_done;

  assign root_enable = row_valid | root_valid | rst;

  jme_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  // The source row goes out one cycle after the span because the lanes first use it in
  // their second stage, which saves a 128-bit delay register in every lane.
  always_ff @(posedge root_clk) begin
    if (rst) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= row_valid;
    end
    root_row <= row_index;
    root_pair <= row_kind == KIND_PAIR;
    root_span <= row_span;
    root_bvrow <= row_bvrow;
    root_src <= row_src;
    root_src_late <= root_src;
  end

  // Regional stages and their lanes
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    localparam int FIRST = r * LANES / REGIONS;
    localparam int COUNT = (r + 1) * LANES / REGIONS - FIRST;

    logic                    region_enable;
    logic                    region_clk;
    logic                    region_valid;
    logic [3:0]              region_row;
    logic                    region_pair;
    logic [COUNT+14:0][7:0]  region_span;
    logic [127:0]            region_bvrow;
    logic [127:0]            region_src;
    logic [2:0]              stage_valid;
    logic [1:0][3:0]         stage_row;

    assign region_enable = root_valid | region_valid | (|stage_valid) | rst;

    jme_clock_gate u_gate (
      .clk         (clk),
      .enable      (region_enable),
      .test_enable (scan_en),
      .gclk        (region_clk)
    );

    // Register the samples of this region's lanes
    always_ff @(posedge region_clk) begin
      if (rst) begin
        region_valid <= 1'b0;
      end else begin
        region_valid <= root_valid;
      end
      region_row <= root_row;
      region_pair <= root_pair;
      region_span <= root_span[FIRST +: COUNT + 15];
      region_bvrow <= root_bvrow;
      region_src <= root_src_late;
    end

    // Follow the row through predictor, difference and half-sum stages
    always_ff @(posedge region_clk) begin
      if (rst) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[1:0], region_valid};
      end
      stage_row <= {stage_row[0], region_row};
    end

    for (genvar i = 0; i < COUNT; i++) begin : g_lane
      jme_sad_lane u_lane (
        .clk       (region_clk),
        .pair      (region_pair),
        .span      (region_span[i +: 16]),
        .bvrow     (region_bvrow),
        .src       (region_src),
        .sum_valid (stage_valid[1]),
        .sum_row   (stage_row[1]),
        .quad      (lane_quad[FIRST + i])
      );
    end

    // Mark the last row of a group as it reaches the accumulators
    if (r == 0) begin : g_done
      always_ff @(posedge region_clk) begin
        if (rst) begin
          group_done <= 1'b0;
        end else begin
          group_done <= stage_valid[1] & (stage_row[1] == 4'd15);
        end
      end
    end
  end

  // Flag new sums, loaded with the holding registers six edges after the row input
  // (ten after the request flops of row 15). This flop runs on the free clock so that the
  // pulse ends after the lane clocks stop.
  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= group_done;
    end
  end

endmodule
