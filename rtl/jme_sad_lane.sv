// SAD lane
module jme_sad_lane (
  input  logic             clk,
  // predictor stage
  input  logic             pair,
  input  logic [15:0][7:0] span,
  input  logic [15:0][7:0] bvrow,
  // difference stage
  input  logic [15:0][7:0] src,
  // half-sum stage
  input  logic             sum_valid,
  input  logic [3:0]       sum_row,
  output logic [3:0][13:0] quad
);

  logic [15:0][7:0]  predictor;
  logic [15:0][7:0]  difference;
  logic [1:0][10:0]  half_sum;
  logic [1:0][10:0]  half_total;

  logic [13:0]       sum_tl;
  logic [13:0]       sum_tr;
  logic [13:0]       sum_bl;
  logic [13:0]       sum_br;

  logic              use_tl;
  logic              use_bl;
  logic              write_top;
  logic              write_bottom;
  logic              finish;
  logic [13:0]       left_base;
  logic [13:0]       right_base;
  logic [13:0]       left_total;
  logic [13:0]       right_total;

  // Predictor, rounded average for pairs
  always_ff @(posedge clk) begin
    for (int x = 0; x < 16; x++) begin
      if (pair) begin
        predictor[x] <= 8'((9'(bvrow[x]) + 9'(span[x]) + 9'd1) >> 1);
      end else begin
        predictor[x] <= span[x];
      end
    end
  end

  // Absolute difference
  always_ff @(posedge clk) begin
    for (int x = 0; x < 16; x++) begin
      if (src[x] >= predictor[x]) begin
        difference[x] <= src[x] - predictor[x];
      end else begin
        difference[x] <= predictor[x] - src[x];
      end
    end
  end

  // Half-row sums, as a balanced tree of adders
  logic [1:0][3:0][8:0] pair_total;
  logic [1:0][1:0][9:0] quad_total;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int p = 0; p < 4; p++) begin
        pair_total[h][p] = 9'(difference[8*h + 2*p]) + 9'(difference[8*h + 2*p + 1]);
      end
      for (int q = 0; q < 2; q++) begin
        quad_total[h][q] = 10'(pair_total[h][2*q]) + 10'(pair_total[h][2*q + 1]);
      end
      half_total[h] = 11'(quad_total[h][0]) + 11'(quad_total[h][1]);
    end
  end

  always_ff @(posedge clk) begin
    half_sum <= half_total;
  end

  // Decode the quadrant of the row beside the half sums
  // These flags need no reset: the valid that feeds them is reset, and they load on every lane clock edge.
  always_ff @(posedge clk) begin
    use_tl <= ~sum_row[3] & (sum_row[2:0] != 3'd0);
    use_bl <= sum_row[3] & (sum_row[2:0] != 3'd0);
    write_top <= sum_valid & ~sum_row[3];
    write_bottom <= sum_valid & sum_row[3];
    finish <= sum_valid & (sum_row == 4'd15);
  end

  // Accumulate into the quadrant of the row, restarting at rows 0 and 8
  assign left_base = (sum_tl & {14{use_tl}}) | (sum_bl & {14{use_bl}});
  assign right_base = (sum_tr & {14{use_tl}}) | (sum_br & {14{use_bl}});
  assign left_total = left_base + 14'(half_sum[0]);
  assign right_total = right_base + 14'(half_sum[1]);

  always_ff @(posedge clk) begin
    if (write_top) begin
      sum_tl <= left_total;
      sum_tr <= right_total;
    end
    if (write_bottom) begin
      sum_bl <= left_total;
      sum_br <= right_total;
    end
  end

  // Hold the sums of the finished group for the next 16 row slots
  always_ff @(posedge clk) begin
    if (finish) begin
      quad <= {right_total, left_total, sum_tr, sum_tl};
    end
  end

endmodule
