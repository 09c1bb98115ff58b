// Seed packet queue
module jme_seedq (
  input  logic         clk,
  input  logic         rst,
  input  logic         seed_in_valid,
  input  logic [63:0]  seed_in_data,
  input  logic         seed_in_last,
  output logic         seed_ready_d,
  output logic         head_present,
  output logic [255:0] head,
  input  logic         pop
);

  // Slot 0 is the head; a pop moves the others down
  logic [2:0][255:0] packet;
  logic [1:0]        count;
  logic [2:0]        beat;
  logic              store;
  logic [1:0]        target;

  assign store  = seed_in_valid & (count != 2'd3);
  assign target = count - 2'(pop);

  // Keep beats 0 to 3 by position and drop any beat after the fourth
  // Decode every slot and beat with constant indices. A variable part-select on the left
  // becomes a negative-base select in the Yosys netlist, which Verilator reads as base 0.
  always_ff @(posedge clk) begin
    if (pop) begin
      packet[0] <= packet[1];
      packet[1] <= packet[2];
    end
    for (int slot = 0; slot < 3; slot++) begin
      for (int part = 0; part < 4; part++) begin
        if (store && !beat[2] && target == 2'(slot) && beat[1:0] == 2'(part)) begin
          packet[slot][part*64 +: 64] <= seed_in_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      beat  <= '0;
    end else begin
      if (store) begin
        if (seed_in_last) begin
          beat <= '0;
        end else if (!beat[2]) begin
          beat <= beat + 3'd1;
        end
      end
      count <= count + 2'(store & seed_in_last) - 2'(pop);
    end
  end

  // Leave room for the beat in the port flop and two more that the ready flop may let in
  assign seed_ready_d = ~rst & (count <= 2'd1);

  assign head_present = count != 2'd0;
  assign head         = packet[0];

endmodule
