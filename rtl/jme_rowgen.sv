// Row read launcher
module jme_rowgen #(
  parameter int LANES = 24
) (
  input  logic            clk,
  input  logic            rst,
  // group loaded at its issue edge
  input  logic            issue,
  input  logic [1:0]      kind,
  input  logic [2:0]      slot,
  input  logic            last,
  input  logic [7:0]      ref_x,
  input  logic [6:0]      ref_y,
  input  logic [7:0]      pair_x,
  input  logic [6:0]      pair_y,
  output logic            free,
  // write deadline
  input  logic [7:0]      ibc_claim,
  // SRAM request flops
  output logic            src_rd_en,
  output logic [5:0]      src_rd_addr,
  output logic [7:0]      ibc_rd_en,
  output logic [7:0][7:0] ibc_rd_addr,
  output logic [3:0]      tw_rd_en,
  output logic [3:0][5:0] tw_rd_addr,
  // row control
  output logic            rq_valid,
  output logic [3:0]      rq_row,
  output logic [1:0]      rq_kind,
  output logic            rq_par,
  output logic [5:0]      rq_ibc_x,
  output logic [6:0]      rq_tw_x,
  output logic [1:0]      rq_tw_y,
  output logic            rq_src_hi,
  // events
  output logic            stall,
  output logic            src_release,
  output logic            rect_clear,
  output logic            rect_slot
);

  localparam int SPAN = LANES + 15;
  localparam logic [1:0] KIND_TV = 2'd1;
  localparam logic [1:0] KIND_PAIR = 2'd2;
  localparam logic [1:0] KIND_EMPTY = 2'd3;

  logic       active;
  logic [3:0] row;
  logic [1:0] g_kind;
  logic [2:0] g_slot;
  logic       g_last;
  logic [7:0] g_x;
  logic [6:0] g_y;
  logic [7:0] g_fx;
  logic [6:0] g_fy;

  logic [6:0]      ibc_row;
  logic [6:0]      fixed_row;
  logic [5:0]      tw_row;
  logic [7:0]      ibc_x;
  logic [6:0]      ibc_y;
  logic [2:0]      ibc_words;
  logic [2:0]      tw_words;
  logic [7:0]      ibc_need;
  logic [7:0][7:0] ibc_addr;
  logic [3:0]      tw_need;
  logic            stall_now;
  logic            launch;
  logic            end_row;

  // Rows of this slot
  assign ibc_row   = g_y + 7'(row);
  assign fixed_row = g_fy + 7'(row);
  assign tw_row    = ibc_row[5:0];

  // The pair reads its fixed BV row from the banks, the BV list its span
  always_comb begin
    if (g_kind == KIND_PAIR) begin
      ibc_x     = g_fx;
      ibc_y     = fixed_row;
      ibc_words = (g_fx[3:0] == 4'd0) ? 3'd1 : 3'd2;
    end else begin
      ibc_x     = g_x;
      ibc_y     = ibc_row;
      ibc_words = 3'(({1'b0, g_x[3:0]} + 6'(SPAN - 1)) >> 4) + 3'd1;
    end
    tw_words = 3'(({1'b0, g_x[4:0]} + 7'(SPAN - 1)) >> 5) + 3'd1;
  end

  // Banks of the row parity holding words x>>4 onward
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [1:0] step;
      logic [1:0] quad;
      step        = 2'(b) - ibc_x[5:4];
      quad        = 2'((ibc_x[7:4] + 4'(step)) >> 2);
      ibc_need[b] = (b[2] == ibc_y[0]) & (3'(step) < ibc_words);
      ibc_addr[b] = {ibc_y[6:1], quad};
    end
    if (g_kind == KIND_TV || g_kind == KIND_EMPTY) begin
      ibc_need = '0;
    end
  end

  // Window SRAM s holds word (s - y) mod 4 of row y
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] step;
      step       = 2'(s) - tw_row[1:0] - g_x[6:5];
      tw_need[s] = (3'(step) < tw_words) & (g_kind == KIND_TV || g_kind == KIND_PAIR);
    end
  end

  // Replace the row by a bubble when a write deadline takes one of its banks
  assign stall_now = active & (|(ibc_need & ibc_claim));
  assign launch    = active & ~stall_now;
  assign end_row   = launch & (row == 4'd15);
  assign free      = ~active | end_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      row         <= '0;
      src_rd_en   <= 1'b0;
      ibc_rd_en   <= '0;
      tw_rd_en    <= '0;
      rq_valid    <= 1'b0;
      stall       <= 1'b0;
      src_release <= 1'b0;
      rect_clear  <= 1'b0;
    end else begin
      src_rd_en   <= launch & ~row[0] & (g_kind != KIND_EMPTY);
      ibc_rd_en   <= launch ? ibc_need : 8'd0;
      tw_rd_en    <= launch ? tw_need : 4'd0;
      rq_valid    <= launch;
      stall       <= stall_now;
      src_release <= end_row & g_last;
      rect_clear  <= end_row & g_last & (g_kind == KIND_TV || g_kind == KIND_PAIR);
      if (issue) begin
        active <= 1'b1;
        row    <= '0;
      end else if (end_row) begin
        active <= 1'b0;
      end else if (launch) begin
        row <= row + 4'd1;
      end
    end
  end

  // Addresses and row control
  always_ff @(posedge clk) begin
    src_rd_addr <= {g_slot, row[3:1]};
    ibc_rd_addr <= ibc_addr;
    for (int s = 0; s < 4; s++) begin
      tw_rd_addr[s] <= tw_row;
    end
    rq_row    <= row;
    rq_kind   <= g_kind;
    rq_par    <= ibc_y[0];
    rq_ibc_x  <= ibc_x[5:0];
    rq_tw_x   <= g_x[6:0];
    rq_tw_y   <= tw_row[1:0];
    rq_src_hi <= row[0];
    rect_slot <= g_slot[0];
  end

  // Group registers
  always_ff @(posedge clk) begin
    if (issue) begin
      g_kind <= kind;
      g_slot <= slot;
      g_last <= last;
      g_x    <= ref_x;
      g_y    <= ref_y;
      g_fx   <= pair_x;
      g_fy   <= pair_y;
    end
  end

endmodule
