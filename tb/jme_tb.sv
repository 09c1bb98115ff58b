// jaleo_me top-level testbench

`timescale 1ns/1ps

module jme_tb;

  import jme_model::*;

  // ports
  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;

  logic         src_valid;
  wire          src_ready;
  logic [127:0] src_data;
  logic         src_last;

  logic         rec_valid;
  wire          rec_ready;
  logic [127:0] rec_data;
  logic [11:0]  rec_addr;

  logic         ref_valid;
  wire          ref_ready;
  logic [255:0] ref_data;
  logic [7:0]   ref_addr;
  logic         ref_last;

  logic         seed_valid;
  wire          seed_ready;
  logic [63:0]  seed_data;
  logic         seed_last;

  wire          res_valid;
  logic         res_ready;
  wire  [127:0] res_data;
  wire          res_last;
  wire          res_issue;

  logic         axil_awvalid;
  wire          axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  wire          axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  wire          axil_bvalid;
  logic         axil_bready;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid;
  wire          axil_arready;
  logic [11:0]  axil_araddr;
  wire          axil_rvalid;
  logic         axil_rready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  jaleo_me dut (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .src_valid    (src_valid),
    .src_ready    (src_ready),
    .src_data     (src_data),
    .src_last     (src_last),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_addr     (rec_addr),
    .ref_valid    (ref_valid),
    .ref_ready    (ref_ready),
    .ref_data     (ref_data),
    .ref_addr     (ref_addr),
    .ref_last     (ref_last),
    .seed_valid   (seed_valid),
    .seed_ready   (seed_ready),
    .seed_data    (seed_data),
    .seed_last    (seed_last),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_issue    (res_issue),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run control
  string test_name;
  int    seed_value;
  real   period_ns;
  int    cycle;

  // port values the bench works with
  typedef struct {
    logic         rst_n;
    logic         reg_rst_n;
    logic         src_valid;
    logic         src_ready;
    logic [127:0] src_data;
    logic         src_last;
    logic         rec_valid;
    logic         rec_ready;
    logic [127:0] rec_data;
    logic [11:0]  rec_addr;
    logic         ref_valid;
    logic         ref_ready;
    logic [255:0] ref_data;
    logic [7:0]   ref_addr;
    logic         ref_last;
    logic         seed_valid;
    logic         seed_ready;
    logic [63:0]  seed_data;
    logic         seed_last;
    logic         res_valid;
    logic         res_ready;
    logic [127:0] res_data;
    logic         res_last;
    logic         res_issue;
    logic         axil_awvalid;
    logic         axil_awready;
    logic [11:0]  axil_awaddr;
    logic         axil_wvalid;
    logic         axil_wready;
    logic [31:0]  axil_wdata;
    logic [3:0]   axil_wstrb;
    logic         axil_bvalid;
    logic         axil_bready;
    logic [1:0]   axil_bresp;
    logic         axil_arvalid;
    logic         axil_arready;
    logic [11:0]  axil_araddr;
    logic         axil_rvalid;
    logic         axil_rready;
    logic [31:0]  axil_rdata;
    logic [1:0]   axil_rresp;
  } port_values_t;

  // The monitors judge every port from at_edge, sampled at the falling clk edge before each rising edge, and the
  // drivers only fill in drive, which the clock process puts on the pins a fixed delay after the rising edge, so
  // no check depends on the order of processes at one edge. The pins are written here, not by delayed
  // assignments in class tasks, because Verilator then let the register-domain logic see them one edge late.
  port_values_t at_edge;
  port_values_t drive;
  int           edges_done = 0;

  // Inputs change a little after the clock edge, as they would through a real hold time, so that flops behind
  // clock gates never see them at the edge that launched them.
  localparam realtime DRIVE_DELAY = 0.1;

  // put the drive values on the input pins
  task automatic apply_drive();
    rst_n = drive.rst_n;
    reg_rst_n = drive.reg_rst_n;
    src_valid = drive.src_valid;
    src_data = drive.src_data;
    src_last = drive.src_last;
    rec_valid = drive.rec_valid;
    rec_data = drive.rec_data;
    rec_addr = drive.rec_addr;
    ref_valid = drive.ref_valid;
    ref_data = drive.ref_data;
    ref_addr = drive.ref_addr;
    ref_last = drive.ref_last;
    seed_valid = drive.seed_valid;
    seed_data = drive.seed_data;
    seed_last = drive.seed_last;
    res_ready = drive.res_ready;
    axil_awvalid = drive.axil_awvalid;
    axil_awaddr = drive.axil_awaddr;
    axil_wvalid = drive.axil_wvalid;
    axil_wdata = drive.axil_wdata;
    axil_wstrb = drive.axil_wstrb;
    axil_bready = drive.axil_bready;
    axil_arvalid = drive.axil_arvalid;
    axil_araddr = drive.axil_araddr;
    axil_rready = drive.axil_rready;
  endtask

  // take every port value that the next rising edge will see
  task automatic sample_ports();
    at_edge.rst_n = rst_n;
    at_edge.reg_rst_n = reg_rst_n;
    at_edge.src_valid = src_valid;
    at_edge.src_ready = src_ready;
    at_edge.src_data = src_data;
    at_edge.src_last = src_last;
    at_edge.rec_valid = rec_valid;
    at_edge.rec_ready = rec_ready;
    at_edge.rec_data = rec_data;
    at_edge.rec_addr = rec_addr;
    at_edge.ref_valid = ref_valid;
    at_edge.ref_ready = ref_ready;
    at_edge.ref_data = ref_data;
    at_edge.ref_addr = ref_addr;
    at_edge.ref_last = ref_last;
    at_edge.seed_valid = seed_valid;
    at_edge.seed_ready = seed_ready;
    at_edge.seed_data = seed_data;
    at_edge.seed_last = seed_last;
    at_edge.res_valid = res_valid;
    at_edge.res_ready = res_ready;
    at_edge.res_data = res_data;
    at_edge.res_last = res_last;
    at_edge.res_issue = res_issue;
    at_edge.axil_awvalid = axil_awvalid;
    at_edge.axil_awready = axil_awready;
    at_edge.axil_awaddr = axil_awaddr;
    at_edge.axil_wvalid = axil_wvalid;
    at_edge.axil_wready = axil_wready;
    at_edge.axil_wdata = axil_wdata;
    at_edge.axil_wstrb = axil_wstrb;
    at_edge.axil_bvalid = axil_bvalid;
    at_edge.axil_bready = axil_bready;
    at_edge.axil_bresp = axil_bresp;
    at_edge.axil_arvalid = axil_arvalid;
    at_edge.axil_arready = axil_arready;
    at_edge.axil_araddr = axil_araddr;
    at_edge.axil_rvalid = axil_rvalid;
    at_edge.axil_rready = axil_rready;
    at_edge.axil_rdata = axil_rdata;
    at_edge.axil_rresp = axil_rresp;
  endtask

  // clocks: reg_clk rises on every second clk rising edge
  initial begin
    real half;
    real next_edge;
    period_ns = 0.7407;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    half = period_ns / 2.0;
    clk = 1'b0;
    reg_clk = 1'b0;
    cycle = 0;
    next_edge = half;
    forever begin
      // rising edge, then the new input values
      #(next_edge - $realtime);
      cycle = cycle + 1;
      reg_clk = ~reg_clk;
      clk = 1'b1;
      next_edge = next_edge + half;
      #(DRIVE_DELAY);
      apply_drive();

      // falling edge, after the sample for the next rising edge
      #(next_edge - $realtime);
      sample_ports();
      clk = 1'b0;
      next_edge = next_edge + half;
    end
  end

  // The bench lives in a class so that its tasks are compiled once, not inlined at every call.
  class jme_bench;
    int errors;
    int watchdog_cycles;
    int verbose;

    // report a failed check
    task automatic fail(string text);
      errors++;
      $display("BENCH FAIL at cycle %0d: %s", cycle, text);
      if (errors >= 20) begin
        $display("BENCH FAIL too many errors, stopping");
        $finish;
      end
    endtask

    `include "jme_tb_streams.svh"
    `include "jme_tb_axil.svh"
    `include "jme_tb_score.svh"
    `include "jme_tb_traffic.svh"
    `include "jme_tb_tests.svh"
    `include "jme_tb_tests2.svh"
    `include "jme_tb_faults.svh"
    `include "jme_tb_tests3.svh"

    // take the lane count from INFO, so that the model scores the groups the engine has
    task automatic read_lanes();
      logic [31:0] info;
      reg_read(12'h050, info);
      if (info[31:8] !== 24'h4A4D10 || info[7:0] < 12 || info[7:0] > 32)
        fail($sformatf("INFO reads %h, expected 0x4A4D10 above a lane count of 12 to 32", info));
      else
        lanes = int'(info[7:0]);
      $display("engine has %0d lanes", lanes);
    endtask

    // write every IBC sample once under row tag 1, which no first block uses, so that no read finds an unwritten word
    task automatic prefill_ibc();
      $display("writing the whole IBC region before the test");
      for (int y = 0; y < 128; y++)
        for (int column = 0; column < 16; column++)
          push_recon_row(16 * column, 128 + y, 1, 0);
      wait (rec_queue.size() == 0);
    endtask

    task automatic watchdog_edge();
      if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
        $finish;
      end
      if (core_checking && blocks_done < blocks_generated && cycle - last_progress > 30000) begin
        $display("BENCH FAIL watchdog: no group issue or result beat for 30000 cycles (block %0d of %0d)",
                 blocks_done, blocks_generated);
        $finish;
      end
    endtask

    task automatic run();
      errors = 0;
      watchdog_cycles = 400000;
      if (!$value$plusargs("verbose=%d", verbose))
        verbose = 0;
      $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed_value, period_ns);
      power_up_reset();
      read_lanes();
      if ($test$plusargs("prefill"))
        prefill_ibc();
      case (test_name)
        "workload":     test_workload();
        "dr1_recon":    begin test_dr1_recon(); test_deadline_race(); end
        "dr2_window":   test_dr2_window();
        "dr3_ctu":      begin test_dr3_ctu(); test_stale_ctu(); end
        "dr4_resets":   test_dr4_resets();
        "dr5_lists":    test_dr5_lists();
        "dr6_regs":     test_dr6_regs();
        "dr9_banks":    test_dr9_banks();
        "dr10_axil":    test_dr10_axil();
        "backpressure": test_backpressure();
        "claims":       test_claims();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

  jme_bench bench = new;

  // per-edge work in a fixed order; reg_clk is already high at the clk edges where it rises
  always @(posedge clk) begin
    bench.pins_edge();
    bench.src_edge();
    bench.seed_edge();
    bench.ref_edge();
    bench.rec_edge();
    if (reg_clk)
      bench.axil_edge();
    bench.res_ready_edge();
    bench.issue_edge();
    bench.result_edge();
    bench.reset_check_edge();
    bench.reset_assert_edge();
    bench.watchdog_edge();
    edges_done = edges_done + 1;
  end

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($urandom(seed_value));
    bench.bench_init();
    apply_drive();
    bench.run();
  end

endmodule
