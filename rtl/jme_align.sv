// Reference row alignment
module jme_align #(
  parameter int LANES = 24
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    rq_valid,
  input  logic [3:0]              rq_row,
  input  logic [1:0]              rq_kind,
  input  logic                    rq_par,
  input  logic [5:0]              rq_ibc_x,
  input  logic [6:0]              rq_tw_x,
  input  logic [1:0]              rq_tw_y,
  input  logic                    rq_src_hi,
  input  logic [255:0]            src_rd_data,
  input  logic [7:0][127:0]       ibc_rd_data,
  input  logic [3:0][255:0]       tw_rd_data,
  output logic                    row_valid,
  output logic [3:0]              row_index,
  output logic [1:0]              row_kind,
  output logic [127:0]            row_src,
  output logic [(LANES+15)*8-1:0] row_span,
  output logic [127:0]            row_bvrow
);

  localparam int SPAN = LANES + 15;
  localparam int REACH = SPAN + 15;
  localparam logic [1:0] KIND_BV = 2'd0;
  localparam logic [1:0] KIND_TV = 2'd1;
  localparam logic [1:0] KIND_PAIR = 2'd2;
  localparam logic [1:0] KIND_EMPTY = 2'd3;

  // A row leaves four edges after its request flops (e): the SRAM access at e+1, the read
  // registers at e+2, the word rotate at e+3 and the sample shift into the outputs at e+4.
  logic       access_valid;
  logic [3:0] access_row;
  logic [1:0] access_kind;
  logic       access_par;
  logic [5:0] access_ibc_x;
  logic [6:0] access_tw_x;
  logic [1:0] access_tw_y;
  logic       access_src_hi;

  logic       read_valid;
  logic [3:0] read_row;
  logic [1:0] read_kind;
  logic       read_src_hi;
  logic       read_use_tw;
  logic [1:0] read_ibc_turn;
  logic [2:0] read_tw_turn;
  logic [3:0] read_span_shift;
  logic [3:0] read_pair_shift;

  logic [3:0][15:0][7:0] ibc_word;
  logic [7:0][15:0][7:0] tw_half;
  logic [255:0]          src_word;

  logic [REACH-1:0][7:0] ibc_pick;
  logic [REACH-1:0][7:0] tw_pick;

  logic                  rotate_valid;
  logic [3:0]            rotate_row;
  logic [1:0]            rotate_kind;
  logic [3:0]            rotate_span_shift;
  logic [3:0]            rotate_pair_shift;
  logic [REACH-1:0][7:0] rotate_span;
  logic [30:0][7:0]      rotate_bvrow;
  logic [127:0]          rotate_src;

  logic [SPAN-1:0][7:0] span_cut;
  logic [15:0][7:0]     bvrow_cut;

  // Clock gates
  logic gate_enable;
  logic ibc_enable;
  logic tw_enable;
  logic src_enable;
  logic gclk;
  logic ibc_clk;
  logic tw_clk;
  logic src_clk;

  assign gate_enable = rq_valid | access_valid | read_valid | rotate_valid | row_valid | rst;
  assign ibc_enable = (access_valid & (access_kind == KIND_BV | access_kind == KIND_PAIR)) | rst;
  assign tw_enable = (access_valid & (access_kind == KIND_TV | access_kind == KIND_PAIR)) | rst;
  assign src_enable = (access_valid & ~access_src_hi & access_kind != KIND_EMPTY) | rst;

  jme_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  jme_clock_gate u_ibc_gate (
    .clk         (clk),
    .enable      (ibc_enable),
    .test_enable (scan_en),
    .gclk        (ibc_clk)
  );

  jme_clock_gate u_tw_gate (
    .clk         (clk),
    .enable      (tw_enable),
    .test_enable (scan_en),
    .gclk        (tw_clk)
  );

  jme_clock_gate u_src_gate (
    .clk         (clk),
    .enable      (src_enable),
    .test_enable (scan_en),
    .gclk        (src_clk)
  );

  // Hold the row control while the SRAMs are accessed
  always_ff @(posedge gclk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= rq_valid;
    end
    access_row <= rq_row;
    access_kind <= rq_kind;
    access_par <= rq_par;
    access_ibc_x <= rq_ibc_x;
    access_tw_x <= rq_tw_x;
    access_tw_y <= rq_tw_y;
    access_src_hi <= rq_src_hi;
  end

  // Decode the rotation and shift amounts
  // Window SRAM s holds word (s - y) mod 4, so 16-sample unit u of the row sits at half (u + 2y) mod 8.
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
    end
    read_row <= access_row;
    read_kind <= access_kind;
    read_src_hi <= access_src_hi;
    read_use_tw <= access_kind != KIND_BV;
    read_ibc_turn <= access_ibc_x[5:4];
    read_tw_turn <= access_tw_x[6:4] + {access_tw_y, 1'b0};
    read_span_shift <= (access_kind == KIND_BV) ? access_ibc_x[3:0] : access_tw_x[3:0];
    read_pair_shift <= access_ibc_x[3:0];
  end

  // Read registers, IBC banks of the row parity
  always_ff @(posedge ibc_clk) begin
    for (int k = 0; k < 4; k++) begin
      ibc_word[k] <= access_par ? ibc_rd_data[k+4] : ibc_rd_data[k];
    end
  end

  // Read registers, window SRAMs
  always_ff @(posedge tw_clk) begin
    tw_half <= tw_rd_data;
  end

  // Read register, source word kept for the odd row
  always_ff @(posedge src_clk) begin
    src_word <= src_rd_data;
  end

  // Select the words in span order, up to the last sample that the shift can reach
  always_comb begin
    for (int t = 0; t < REACH; t++) begin
      ibc_pick[t] = ibc_word[read_ibc_turn + 2'(t / 16)][t % 16];
      tw_pick[t] = tw_half[read_tw_turn + 3'(t / 16)][t % 16];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= read_valid;
    end
    rotate_row <= read_row;
    rotate_kind <= read_kind;
    rotate_span_shift <= read_span_shift;
    rotate_pair_shift <= read_pair_shift;
    rotate_span <= read_use_tw ? tw_pick : ibc_pick;
    rotate_bvrow <= ibc_pick[30:0];
    rotate_src <= read_src_hi ? src_word[255:128] : src_word[127:0];
  end

  // Shift by the sample offset
  for (genvar j = 0; j < SPAN; j++) begin : g_span
    logic [15:0][7:0] window;

    assign window = rotate_span[j +: 16];
    assign span_cut[j] = window[rotate_span_shift];
  end

  for (genvar x = 0; x < 16; x++) begin : g_bvrow
    logic [15:0][7:0] window;

    assign window = rotate_bvrow[x +: 16];
    assign bvrow_cut[x] = window[rotate_pair_shift];
  end

  // Row outputs
  always_ff @(posedge gclk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= rotate_valid;
    end
    row_index <= rotate_row;
    row_kind <= rotate_kind;
    row_src <= rotate_src;
    row_span <= span_cut;
    row_bvrow <= bvrow_cut;
  end

endmodule
