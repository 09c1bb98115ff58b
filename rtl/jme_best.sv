// Best candidates and result buffer
module jme_best (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  // winners of a group
  input  logic                red_valid,
  input  logic [1:0]          red_list,
  input  logic                red_last,
  input  logic [4:0][20:0]    red_key,
  input  logic [4:0][15:0]    red_vx,
  input  logic [15:0]         red_vy,
  input  logic [15:0]         red_bvx,
  input  logic [15:0]         red_bvy,
  input  logic [12:0]         red_bx,
  input  logic [12:0]         red_by,
  input  logic                red_vvc,
  // result beats
  output logic                res_out_valid,
  input  logic                res_out_ready,
  output logic [127:0]        res_out_data,
  output logic                res_out_last,
  output logic                blk_done,
  output logic [1:0]          res_blocks
);

  localparam logic [20:0] EMPTY_KEY = '1;

  // Best-candidate registers
  // Each key closes a one-cycle loop through its compare and select. A
  // register takes a winner only on a strictly lower key, so among equal keys
  // the earlier group stays.

  logic                     best_clk;
  logic [2:0][4:0][20:0]    best_key;
  logic [2:0][4:0][15:0]    best_vx;
  logic [2:0][4:0][15:0]    best_vy;
  logic [15:0]              best_bvx;
  logic [15:0]              best_bvy;
  logic [2:0][4:0]          take;
  logic [2:0][4:0][20:0]    update_key;
  logic [2:0][4:0][15:0]    update_vx;
  logic [2:0][4:0][15:0]    update_vy;
  logic                     pair_group;
  logic [15:0]              update_bvx;
  logic [15:0]              update_bvy;
  logic                     copy;

  jme_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (red_valid | rst),
    .test_enable (scan_en),
    .gclk        (best_clk)
  );

  always_comb begin
    for (int list = 0; list < 3; list++) begin
      for (int part = 0; part < 5; part++) begin
        take[list][part] = red_valid
                         & (red_list == 2'(list))
                         & (red_key[part] < best_key[list][part]);
        update_key[list][part] = take[list][part] ? red_key[part] : best_key[list][part];
        update_vx[list][part] = take[list][part] ? red_vx[part] : best_vx[list][part];
        update_vy[list][part] = take[list][part] ? red_vy : best_vy[list][part];
      end
    end
  end

  // Keep the fixed BV of the block's pair groups once
  assign pair_group = red_valid & (red_list == 2'd2);
  assign update_bvx = pair_group ? red_bvx : best_bvx;
  assign update_bvy = pair_group ? red_bvy : best_bvy;

  // The last group's own update goes into the copy, and the registers start
  // the next block empty.
  assign copy = red_valid & red_last;

  always_ff @(posedge best_clk) begin
    if (rst || copy) begin
      best_key <= {15{EMPTY_KEY}};
    end else begin
      best_key <= update_key;
    end
    best_vx <= update_vx;
    best_vy <= update_vy;
    best_bvx <= update_bvx;
    best_bvy <= update_bvy;
  end

  // Result buffer, two blocks

  logic                        write_slot;
  logic                        read_slot;
  logic [1:0]                  slot_clk;
  logic [1:0][2:0][4:0][20:0]  slot_key;
  logic [1:0][2:0][4:0][15:0]  slot_vx;
  logic [1:0][2:0][4:0][15:0]  slot_vy;
  logic [1:0][15:0]            slot_bvx;
  logic [1:0][15:0]            slot_bvy;
  logic [1:0][12:0]            slot_bx;
  logic [1:0][12:0]            slot_by;
  logic [1:0]                  slot_vvc;

  for (genvar slot = 0; slot < 2; slot++) begin : buffer
    jme_clock_gate u_gate (
      .clk         (clk),
      .enable      ((copy & (write_slot == 1'(slot))) | rst),
      .test_enable (scan_en),
      .gclk        (slot_clk[slot])
    );

    logic [2:0][4:0][20:0] key;
    logic [2:0][4:0][15:0] vx;
    logic [2:0][4:0][15:0] vy;
    logic [15:0]           bvx;
    logic [15:0]           bvy;
    logic [12:0]           bx;
    logic [12:0]           by;
    logic                  vvc;

    always_ff @(posedge slot_clk[slot]) begin
      key <= update_key;
      vx <= update_vx;
      vy <= update_vy;
      bvx <= update_bvx;
      bvy <= update_bvy;
      bx <= red_bx;
      by <= red_by;
      vvc <= red_vvc;
    end

    assign slot_key[slot] = key;
    assign slot_vx[slot] = vx;
    assign slot_vy[slot] = vy;
    assign slot_bvx[slot] = bvx;
    assign slot_bvy[slot] = bvy;
    assign slot_bx[slot] = bx;
    assign slot_by[slot] = by;
    assign slot_vvc[slot] = vvc;
  end

  // Beat assembly
  // A one-hot pointer walks partitions 0 to 4 of lists BV, TV and pair.

  logic [14:0]     beat_select;
  logic [1:0]      beat_list;
  logic [2:0]      beat_part;
  logic [20:0]     beat_key;
  logic [15:0]     beat_vx;
  logic [15:0]     beat_vy;
  logic            beat_pair;
  logic            beat_found;
  logic [63:0]     beat_vectors;
  logic [84:0]     beat_result;
  logic            beat_final;

  always_comb begin
    beat_key = '0;
    beat_vx = '0;
    beat_vy = '0;
    for (int list = 0; list < 3; list++) begin
      for (int part = 0; part < 5; part++) begin
        beat_key |= slot_key[read_slot][list][part] & {21{beat_select[5*list+part]}};
        beat_vx |= slot_vx[read_slot][list][part] & {16{beat_select[5*list+part]}};
        beat_vy |= slot_vy[read_slot][list][part] & {16{beat_select[5*list+part]}};
      end
    end
  end

  assign beat_list = {|beat_select[14:10], |beat_select[9:5]};
  assign beat_part[0] = beat_select[1] | beat_select[6] | beat_select[11]
                      | beat_select[3] | beat_select[8] | beat_select[13];
  assign beat_part[1] = beat_select[2] | beat_select[7] | beat_select[12]
                      | beat_select[3] | beat_select[8] | beat_select[13];
  assign beat_part[2] = beat_select[4] | beat_select[9] | beat_select[14];
  assign beat_pair = |beat_select[14:10];
  assign beat_final = beat_select[14];
  assign beat_found = ~beat_key[20];

  // Put the pair's BV in the vector field and its TV beside it
  always_comb begin
    if (beat_pair) begin
      beat_vectors = {beat_vy, beat_vx, slot_bvy[read_slot], slot_bvx[read_slot]};
    end else begin
      beat_vectors = {32'd0, beat_vy, beat_vx};
    end
  end

  // Clear every field up to found when the list has no candidate
  assign beat_result = {beat_found, beat_key[19:0], beat_vectors} & {85{beat_found}};

  // Output register and buffer pointers

  logic [1:0]  pending;
  logic        load;
  logic        load_final;
  logic [84:0] out_result;
  logic        out_allowed;
  logic [1:0]  out_list;
  logic [2:0]  out_part;
  logic [12:0] out_bx;
  logic [12:0] out_by;

  assign load = (pending != 2'd0) & (~res_out_valid | res_out_ready);
  assign load_final = load & beat_final;
  assign blk_done = res_out_valid & res_out_ready & res_out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      beat_select <= 15'd1;
      pending <= '0;
      res_blocks <= '0;
      res_out_valid <= 1'b0;
      res_out_last <= 1'b0;
    end else begin
      if (copy) begin
        write_slot <= ~write_slot;
      end

      pending <= pending + 2'(copy) - 2'(load_final);
      res_blocks <= res_blocks + 2'(copy) - 2'(blk_done);

      if (load) begin
        res_out_valid <= 1'b1;
        res_out_last <= beat_final;
        beat_select <= {beat_select[13:0], beat_select[14]};
      end else if (res_out_ready) begin
        res_out_valid <= 1'b0;
      end

      if (load_final) begin
        read_slot <= ~read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_result <= beat_result;
      out_allowed <= ~(beat_pair & slot_vvc[read_slot]);
      out_list <= beat_list;
      out_part <= beat_part;
      out_bx <= slot_bx[read_slot];
      out_by <= slot_by[read_slot];
    end
  end

  assign res_out_data = {3'd0, out_by, 3'd0, out_bx, 5'd0, out_part, out_list, out_allowed, out_result};

endmodule
