// Four-state reset testbench
`timescale 1ns/1ps

module jme_reset_tb;

  localparam realtime CLK_HALF = 0.370;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 200;
  localparam int CORE_OUTPUTS = 7;
  localparam int REG_OUTPUTS = 5;

  // Ports, idle
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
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

  // Clocks, reg_clk divided by two and rising with clk
  always #(CLK_HALF) clk = ~clk;

  always @(posedge clk) begin
    reg_clk = ~reg_clk;
  end

  // Control outputs by domain
  wire [CORE_OUTPUTS-1:0] core_outputs = {src_ready, rec_ready, ref_ready, seed_ready,
                                          res_valid, res_last, res_issue};
  wire [REG_OUTPUTS-1:0]  reg_outputs = {axil_awready, axil_wready, axil_bvalid,
                                         axil_arready, axil_rvalid};
  string core_names [CORE_OUTPUTS] = '{"src_ready", "rec_ready", "ref_ready", "seed_ready",
                                       "res_valid", "res_last", "res_issue"};
  string reg_names [REG_OUTPUTS] = '{"axil_awready", "axil_wready", "axil_bvalid",
                                     "axil_arready", "axil_rvalid"};

  // Unknown cycles of each output, counted from the first release
  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  int core_cycle = 0;
  int reg_cycle = 0;
  int core_unknown [CORE_OUTPUTS];
  int core_first [CORE_OUTPUTS];
  int reg_unknown [REG_OUTPUTS];
  int reg_first [REG_OUTPUTS];
  int data_unknown = 0;

  initial begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      core_unknown[index] = 0;
      core_first[index] = -1;
    end
    for (int index = 0; index < REG_OUTPUTS; index++) begin
      reg_unknown[index] = 0;
      reg_first[index] = -1;
    end
  end

  // Sample the outputs between rising edges of their clock
  always @(negedge clk) begin
    if (core_checking) begin
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(core_outputs[CORE_OUTPUTS - 1 - index])) begin
          if (core_unknown[index] == 0) begin
            core_first[index] = core_cycle;
          end
          core_unknown[index]++;
        end
      end
      if (res_valid === 1'b1 && $isunknown({res_data, res_last})) begin
        data_unknown++;
      end
      core_cycle++;
    end
  end

  // Sample the register domain once a reg_clk cycle, in its high phase
  always @(negedge clk) begin
    if (reg_checking && reg_clk) begin
      for (int index = 0; index < REG_OUTPUTS; index++) begin
        if ($isunknown(reg_outputs[REG_OUTPUTS - 1 - index])) begin
          if (reg_unknown[index] == 0) begin
            reg_first[index] = reg_cycle;
          end
          reg_unknown[index]++;
        end
      end
      reg_cycle++;
    end
  end

  // Hold a reset low for exactly its minimum length
  // The pins change at falling edges of clk, so each stays low over eight
  // rising edges of its own clock.
  task automatic pulse_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_register_reset();
    @(negedge clk);
    reg_rst_n = 1'b0;
    repeat (2 * RESET_CYCLES) @(negedge clk);
    reg_rst_n = 1'b1;
  endtask

  // Wait until every ready output is high, or report it after a limit
  task automatic ready_rise(input string reset_name, input bit core);
    int cycles;
    cycles = 0;
    while (cycles < 4 * RESET_CYCLES
           && (core ? ({src_ready, rec_ready, ref_ready, seed_ready} !== 4'b1111)
                    : ({axil_awready, axil_wready, axil_arready} !== 3'b111))) begin
      repeat (core ? 1 : 2) @(negedge clk);
      cycles++;
    end
    $display("reset: readies of %s high %0d %s cycles after release%s", reset_name, cycles,
             core ? "clk" : "reg_clk", cycles >= 4 * RESET_CYCLES ? ", NOT ALL HIGH" : "");
  endtask

  initial begin
    // Both resets from the start, each for its minimum length
    // Both pins are low from time 0, when every flop is unknown. The outputs
    // are checked from the first falling edge of clk after each release,
    // because the synchronized reset, asserted at most four edges into the
    // reset, must hold every ready and valid output low from then on.
    $display("reset: both resets from an unknown start");
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        core_checking <= 1'b1;
        ready_rise("rst_n", 1'b1);
      end
      begin
        repeat (2 * RESET_CYCLES) @(negedge clk);
        reg_rst_n = 1'b1;
        reg_checking <= 1'b1;
        ready_rise("reg_rst_n", 1'b0);
      end
    join
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Core reset alone
    $display("reset: rst_n alone");
    pulse_core_reset();
    ready_rise("rst_n", 1'b1);
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Register reset alone
    $display("reset: reg_rst_n alone");
    pulse_register_reset();
    ready_rise("reg_rst_n", 1'b0);
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Report every control output
    $display("reset: checked %0d clk and %0d reg_clk cycles from the first release", core_cycle, reg_cycle);
    begin
      int failed;
      failed = 0;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        report_output(core_names[index], "clk", core_unknown[index], core_first[index], failed);
      end
      for (int index = 0; index < REG_OUTPUTS; index++) begin
        report_output(reg_names[index], "reg_clk", reg_unknown[index], reg_first[index], failed);
      end
      $display("reset: res_data or res_last unknown with res_valid high in %0d cycles", data_unknown);
      if (failed > 0) begin
        $display("RESET FAIL: %0d control outputs unknown after reset", failed);
        $error("control outputs unknown after reset");
      end else begin
        $display("RESET PASS");
      end
    end
    $finish;
  end

  task automatic report_output(input string name, input string clock, input int unknown,
                               input int first, inout int failed);
    if (unknown == 0) begin
      $display("reset: %s known in every cycle", name);
    end else begin
      $display("reset: %s UNKNOWN in %0d %s cycles, first at cycle %0d after the first release",
               name, unknown, clock, first);
      failed++;
    end
  endtask

endmodule
