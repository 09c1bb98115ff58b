// Lane geometry and vector cost
module jme_lanecost #(
  parameter int VW = 19
) (
  input  logic          clk,
  input  logic [4:0]    lane,
  // group constants
  input  logic [1:0]    list,
  input  logic [VW-1:0] vx0,
  input  logic [VW-1:0] dx0,
  input  logic [VW-1:0] ndx0,
  input  logic [VW-1:0] block_x,
  input  logic [VW-1:0] ctu_x,
  input  logic [VW-1:0] window_rel,
  input  logic [7:0]    group_length,
  input  logic          y_ok,
  input  logic          y_far,
  input  logic          fixed_ok,
  input  logic [15:0]   lambda,
  // four edges after lane is presented
  output logic          geo_ok,
  output logic [19:0]   vcost
);

  localparam logic [1:0] LIST_BV = 2'd0;
  localparam logic [1:0] LIST_TV = 2'd1;

  logic [VW-1:0] vx;
  logic [VW-1:0] dx;
  logic [VW-1:0] rx;
  logic [VW-1:0] cx_dist;
  logic [VW-1:0] wx_dist;
  logic [VW-1:0] magnitude;
  logic [5:0]    lx;

  logic [VW-1:0] a_magnitude;
  logic          a_region;
  logic          a_far;
  logic          a_window;

  logic [5:0]    a2_lx;
  logic          a2_region;
  logic          a2_far;
  logic          a2_window;

  logic [7:0]    length;
  logic          geo;
  logic [19:0]   b_low;
  logic [19:0]   b_high;
  logic          b_geo;

  // Stage A1: the lane's x terms and the size of its x difference
  assign vx        = vx0 + VW'(lane);
  assign dx        = dx0 + VW'(lane);
  assign rx        = vx + block_x;
  assign cx_dist   = vx + ctu_x;
  assign wx_dist   = vx + window_rel;
  assign magnitude = dx[VW-1] ? (ndx0 - VW'(lane)) : dx;

  always_ff @(posedge clk) begin
    a_magnitude <= magnitude;
    a_region    <= ~rx[VW-1] & ($signed(cx_dist) >= -128) & ($signed(cx_dist) <= 112);
    a_far       <= ($signed(vx) <= -16) | ($signed(vx) >= 16);
    a_window    <= ~wx_dist[VW-1] & ($signed(wx_dist) <= 112);
  end

  // Stage A2: code length of the x difference
  jme_eglen #(
    .WIDTH (VW)
  ) u_lx (
    .value  (a_magnitude),
    .length (lx)
  );

  always_ff @(posedge clk) begin
    a2_lx     <= lx;
    a2_region <= a_region;
    a2_far    <= a_far;
    a2_window <= a_window;
  end

  // Stage B: total length, geometric validity, partial products
  always_comb begin
    length = 8'(a2_lx) + group_length;
    if (list == LIST_BV) begin
      geo = y_ok & a2_region & (a2_far | y_far);
    end else if (list == LIST_TV) begin
      geo = y_ok & a2_window;
    end else begin
      geo = y_ok & a2_window & fixed_ok;
    end
  end

  always_ff @(posedge clk) begin
    b_low  <= lambda * 20'(length[3:0]);
    b_high <= lambda * 20'(length[7:4]);
    b_geo  <= geo;
  end

  // Stage W: cost, written by the caller at the next edge
  assign vcost  = 20'((24'(b_low) + {b_high, 4'd0}) >> 4);
  assign geo_ok = b_geo;

endmodule
