// Scan shift testbench
`timescale 1ns/1ps

module jme_scan_tb;

  `include "scan_taps.svh"

  localparam realtime HALF_PERIOD = 2.5;
  localparam int PASSES = 2;
  localparam int SHIFTS = (PASSES + 1) * LONGEST;

  // Ports of the netlist
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         src_valid = 1'b0;
  wire          src_ready;
  logic [127:0] src_data = '0;
  logic         src_last = 1'b0;
  logic         rec_valid = 1'b0;
  wire          rec_ready;
  logic [127:0] rec_data = '0;
  logic [11:0]  rec_addr = '0;
  logic         ref_valid = 1'b0;
  wire          ref_ready;
  logic [255:0] ref_data = '0;
  logic [7:0]   ref_addr = '0;
  logic         ref_last = 1'b0;
  logic         seed_valid = 1'b0;
  wire          seed_ready;
  logic [63:0]  seed_data = '0;
  logic         seed_last = 1'b0;
  wire          res_valid;
  logic         res_ready = 1'b1;
  wire  [127:0] res_data;
  wire          res_last;
  wire          res_issue;
  logic         axil_awvalid = 1'b0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  wire          axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  wire          axil_bvalid;
  logic         axil_bready = 1'b1;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  wire          axil_arready;
  logic [11:0]  axil_araddr = '0;
  wire          axil_rvalid;
  logic         axil_rready = 1'b1;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;

  jaleo_me dut (.*);

  // Shift both clocks at the same rate and in phase
  always #(HALF_PERIOD) begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  // Chain state and the bits shifted in
  logic [LONGEST-1:0] stored [CHAINS];
  logic [LONGEST-1:0] target [CHAINS];
  logic               shifted [CHAINS][SHIFTS];
  int                 stored_errors [CHAINS];
  int                 stored_first [CHAINS];
  int                 stream_errors [CHAINS];
  int                 stream_first [CHAINS];
  logic [31:0]        lfsr = 32'h1d2c_3b4a;

  function automatic logic next_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  // Choose the QN value that each flop must hold after a pass
  // The second pass flips every other flop of the first, so that two
  // neighbouring flops differ in one of the passes and a swap is always seen.
  task automatic choose_targets(input int pass);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (pass == 0) begin
          target[chain][position] = next_bit();
        end else begin
          target[chain][position] = target[chain][position] ^ position[0];
        end
      end
    end
  endtask

  // Work out the bits to shift in for the targets
  // A bit taken by the flop at position p passes p + 1 inverting stages, and
  // the bit shifted in at the last edge of a pass lands at position 0.
  task automatic plan_pass(input int pass);
    int first;
    first = pass * LONGEST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        int position;
        position = LONGEST - 1 - cycle;
        if (pass < PASSES && position < LENGTH[chain]) begin
          shifted[chain][first + cycle] = target[chain][position] ^ position[0] ^ 1'b1;
        end else begin
          shifted[chain][first + cycle] = next_bit();
        end
      end
    end
  endtask

  // Shift one pass, comparing scan_out with the bits shifted in earlier
  // Before edge t, scan_out[k] shows the bit shifted in at edge t - L(k),
  // inverted once for each of its L(k) stages.
  task automatic shift_pass(input int pass);
    int first;
    first = pass * LONGEST;
    for (int cycle = first; cycle < first + LONGEST; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = shifted[chain][cycle - LENGTH[chain]] ^ (LENGTH[chain] % 2 == 1);
          if (scan_out[chain] !== expected) begin
            if (stream_errors[chain] == 0 || cycle - LENGTH[chain] < stream_first[chain]) begin
              stream_first[chain] = cycle - LENGTH[chain];
            end
            stream_errors[chain]++;
          end
        end
        scan_in[chain] = shifted[chain][cycle];
      end
    end
  endtask

  // Compare every flop with its target by hierarchical reference
  // Read them after the last edge of the pass and before the next falling
  // edge, so that the pass that follows loses no edge.
  task automatic check_stored(input int pass);
    @(posedge clk);
    #(HALF_PERIOD / 2);
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (stored[chain][position] !== target[chain][position]) begin
          if (stored_errors[chain] == 0 || position < stored_first[chain]) begin
            stored_first[chain] = position;
          end
          stored_errors[chain]++;
        end
      end
    end
    $display("scan: pass %0d read back", pass);
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      stored_errors[chain] = 0;
      stored_first[chain] = -1;
      stream_errors[chain] = 0;
      stream_first[chain] = -1;
    end

    // Load, check and unload two passes
    for (int pass = 0; pass <= PASSES; pass++) begin
      if (pass < PASSES) begin
        choose_targets(pass);
      end
      plan_pass(pass);
      $display("scan: shifting pass %0d, %0d cycles", pass, LONGEST);
      shift_pass(pass);
      if (pass < PASSES) begin
        check_stored(pass);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d stored_mismatches %0d first_position %0d stream_mismatches %0d first_bit %0d",
               chain, LENGTH[chain], stored_errors[chain], stored_first[chain],
               stream_errors[chain], stream_first[chain]);
    end
    $display("scan: done");
    $finish;
  end

endmodule
