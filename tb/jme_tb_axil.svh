// AXI4-Lite master on reg_clk

  bit          axil_busy;
  bit          axil_do_write;
  bit          axil_do_read;
  logic [11:0] axil_waddr_req;
  logic [31:0] axil_wdata_req;
  logic [3:0]  axil_wstrb_req;
  logic [11:0] axil_raddr_req;
  int          axil_aw_delay;
  int          axil_w_delay;
  bit          axil_aw_done;
  bit          axil_w_done;
  bit          axil_ar_done;
  bit          axil_b_done;
  bit          axil_r_done;
  logic [1:0]  axil_bresp_got;
  logic [1:0]  axil_rresp_got;
  logic [31:0] axil_rdata_got;
  int          axil_aw_edge;
  int          axil_w_edge;
  int          axil_ar_edge;
  int          axil_b_edge;
  int          axil_hist_entry;
  int          axil_bgap;
  int          axil_rgap;
  int          axil_start;
  bit          axil_late_aw;
  bit          axil_late_w;
  bit          axil_late_done;

  // register shadow and its history of values
  regs_t reg_shadow;
  regs_t reg_before_reset;

  // register index of an RW address, or -1
  function automatic int rw_index(logic [11:0] addr);
    return reg_index(addr);
  endfunction

  // apply a write to the shadow
  function automatic bit [31:0] merge_write(bit [31:0] old, bit [31:0] data, bit [3:0] strb, int r);
    bit [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        value[8*b +: 8] = data[8*b +: 8];
    return value & reg_fields(r);
  endfunction

  // the write has been accepted on both channels
  task automatic axil_write_accepted(int edge_number);
    int r;
    r = rw_index(axil_waddr_req);
    if (r >= 0) begin
      reg_shadow[r] = merge_write(reg_shadow[r], axil_wdata_req, axil_wstrb_req, r);
      axil_hist_entry = reg_history_push(edge_number, reg_shadow);
    end else begin
      axil_hist_entry = -1;
    end
  endtask

  // Enter a write whose handshakes complete after reg_rst_n falls as a possible snapshot value, never a sure
  // one, because it is still written and holds until the synchronized reset reaches the register file.
  task automatic axil_write_discarded(int edge_number);
    int r;
    regs_t value;
    r = rw_index(axil_waddr_req);
    if (r < 0)
      return;
    value = reg_before_reset;
    value[r] = merge_write(value[r], axil_wdata_req, axil_wstrb_req, r);
    $display("cycle %0d: write to 0x%03h accepted while reg_rst_n is low, may reach a snapshot before the reset",
             edge_number, axil_waddr_req);
    void'(reg_history_push(edge_number, value));
    reg_history_close(reg_history_push(edge_number, regs_default()), reg_fall_edge + 10);
  endtask

  // restart the transaction in flight; a reset drops it
  task automatic axil_restart();
    if (axil_hist_entry >= 0 && !axil_b_done)
      reg_history_close(axil_hist_entry, cycle);
    axil_late_aw = axil_do_write && axil_aw_done && !axil_w_done;
    axil_late_w = axil_do_write && axil_w_done && !axil_aw_done;
    axil_late_done = 0;
    axil_aw_done = 0;
    axil_w_done = 0;
    axil_ar_done = 0;
    axil_b_done = 0;
    axil_r_done = 0;
    axil_hist_entry = -1;
  endtask

  task automatic axil_edge();
    if (verbose >= 2 && reg_out_of_reset)
      $display("cycle %0d axil aw %b%b %h w %b%b %h/%h b %b%b %b ar %b%b %h r %b%b %h %b busy %b", cycle,
               at_edge.axil_awvalid, at_edge.axil_awready, at_edge.axil_awaddr,
               at_edge.axil_wvalid, at_edge.axil_wready, at_edge.axil_wdata, at_edge.axil_wstrb,
               at_edge.axil_bvalid, at_edge.axil_bready, at_edge.axil_bresp,
               at_edge.axil_arvalid, at_edge.axil_arready, at_edge.axil_araddr,
               at_edge.axil_rvalid, at_edge.axil_rready, at_edge.axil_rdata, at_edge.axil_rresp, axil_busy);
    // take handshakes
    if (!reg_discard) begin
      if (at_edge.axil_awvalid === 1'b1 && at_edge.axil_awready === 1'b1 && !axil_aw_done) begin
        axil_aw_done = 1;
        axil_aw_edge = cycle;
        if (axil_w_done)
          axil_write_accepted(cycle);
      end
      if (at_edge.axil_wvalid === 1'b1 && at_edge.axil_wready === 1'b1 && !axil_w_done) begin
        axil_w_done = 1;
        axil_w_edge = cycle;
        if (axil_aw_done)
          axil_write_accepted(cycle);
      end
      if (at_edge.axil_arvalid === 1'b1 && at_edge.axil_arready === 1'b1 && !axil_ar_done) begin
        axil_ar_done = 1;
        axil_ar_edge = cycle;
      end
      if (at_edge.axil_bvalid === 1'b1 && at_edge.axil_bready === 1'b1) begin
        if (axil_busy && axil_do_write && axil_aw_done && axil_w_done && !axil_b_done) begin
          axil_b_done = 1;
          axil_b_edge = cycle;
          axil_bresp_got = at_edge.axil_bresp;
          if (axil_hist_entry >= 0) begin
            reg_history_close(axil_hist_entry, cycle + 2);
            if (at_edge.axil_bresp !== 2'b00)
              reg_history_drop(axil_hist_entry);
          end
        end else begin
          fail("AXI4-Lite write response without a write");
        end
      end
      if (at_edge.axil_rvalid === 1'b1 && at_edge.axil_rready === 1'b1) begin
        if (axil_busy && axil_do_read && axil_ar_done && !axil_r_done) begin
          axil_r_done = 1;
          axil_rresp_got = at_edge.axil_rresp;
          axil_rdata_got = at_edge.axil_rdata;
        end else begin
          fail("AXI4-Lite read response without a read");
        end
      end
      if (reg_out_of_reset) begin
        if ($isunknown({at_edge.axil_awready, at_edge.axil_wready, at_edge.axil_arready, at_edge.axil_bvalid,
            at_edge.axil_rvalid}))
          fail("unknown AXI4-Lite ready or valid output");
      end
    end

    // follow the handshakes of a write that the reset will drop
    if (reg_discard && axil_busy && axil_do_write && !axil_late_done && cycle < reg_fall_edge + 8) begin
      if (at_edge.axil_awvalid === 1'b1 && at_edge.axil_awready === 1'b1)
        axil_late_aw = 1;
      if (at_edge.axil_wvalid === 1'b1 && at_edge.axil_wready === 1'b1)
        axil_late_w = 1;
      if (axil_late_aw && axil_late_w) begin
        axil_late_done = 1;
        axil_write_discarded(cycle);
      end
    end

    // give up on a transaction that never completes
    if (axil_busy && !reg_discard && cycle - axil_start > 4000) begin
      fail($sformatf("AXI4-Lite transaction (write %b 0x%03h, read %b 0x%03h) not completed after 4000 cycles",
                     axil_do_write, axil_waddr_req, axil_do_read, axil_raddr_req));
      $finish;
    end

    // count down the channel delays
    if (axil_busy && axil_aw_delay > 0)
      axil_aw_delay--;
    if (axil_busy && axil_w_delay > 0)
      axil_w_delay--;

    // drive requests
    drive.axil_awvalid = axil_busy && axil_do_write && !axil_aw_done && axil_aw_delay == 0;
    drive.axil_awaddr = axil_waddr_req;
    drive.axil_wvalid = axil_busy && axil_do_write && !axil_w_done && axil_w_delay == 0;
    drive.axil_wdata = axil_wdata_req;
    drive.axil_wstrb = axil_wstrb_req;
    drive.axil_arvalid = axil_busy && axil_do_read && !axil_ar_done;
    drive.axil_araddr = axil_raddr_req;
    drive.axil_bready = !take_gap(axil_bgap);
    drive.axil_rready = !take_gap(axil_rgap);

    // finish the transaction
    if (axil_busy && (!axil_do_write || axil_b_done) && (!axil_do_read || axil_r_done))
      axil_busy = 0;
  endtask

  // run one transaction: a write, a read, or both started together
  task automatic axil_access(bit do_write, logic [11:0] waddr, logic [31:0] wdata, logic [3:0] wstrb,
                             bit do_read, logic [11:0] raddr, int aw_delay, int w_delay);
    wait (!axil_busy);
    axil_do_write = do_write;
    axil_do_read = do_read;
    axil_waddr_req = waddr;
    axil_wdata_req = wdata;
    axil_wstrb_req = wstrb;
    axil_raddr_req = raddr;
    axil_aw_delay = aw_delay;
    axil_w_delay = w_delay;
    axil_aw_done = 0;
    axil_w_done = 0;
    axil_ar_done = 0;
    axil_b_done = 0;
    axil_r_done = 0;
    axil_hist_entry = -1;
    axil_start = cycle;
    axil_busy = 1;
    after_edge();
    wait (!axil_busy);
  endtask

  task automatic axil_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output logic [1:0] resp);
    axil_access(1, addr, data, strb, 0, 12'h0, 0, 0);
    resp = axil_bresp_got;
  endtask

  task automatic axil_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axil_access(0, 12'h0, 32'h0, 4'h0, 1, addr, 0, 0);
    data = axil_rdata_got;
    resp = axil_rresp_got;
  endtask

  // write a register and expect OKAY
  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axil_write(addr, data, 4'hF, resp);
    if (resp !== 2'b00)
      fail($sformatf("write to 0x%03h returned response %b, expected OKAY", addr, resp));
  endtask

  // read a register and compare with an expected value
  task automatic reg_read_check(logic [11:0] addr, logic [31:0] expected, logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp !== expected_resp || data !== expected)
      fail($sformatf("read of 0x%03h returned %h response %b, expected %h response %b",
                     addr, data, resp, expected, expected_resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, data, resp);
    if (resp !== 2'b00)
      fail($sformatf("read of 0x%03h returned response %b, expected OKAY", addr, resp));
  endtask

  // write the search configuration of every list
  task automatic set_config(int ctrl, int lambda, int bv_ox, int bv_oy, int bv_cols, int bv_rows,
                            int tv_ox, int tv_oy, int tv_cols, int tv_rows,
                            int pair_ox, int pair_oy, int pair_cols, int pair_rows);
    reg_write(12'h000, 32'(ctrl));
    reg_write(12'h004, 32'(lambda));
    reg_write(12'h010, {4'h0, 12'(bv_oy), 4'h0, 12'(bv_ox)});
    reg_write(12'h014, {20'h0, 4'(bv_rows), 4'h0, 4'(bv_cols)});
    reg_write(12'h018, {4'h0, 12'(tv_oy), 4'h0, 12'(tv_ox)});
    reg_write(12'h01C, {20'h0, 4'(tv_rows), 4'h0, 4'(tv_cols)});
    reg_write(12'h020, {4'h0, 12'(pair_oy), 4'h0, 12'(pair_ox)});
    reg_write(12'h024, {20'h0, 4'(pair_rows), 4'h0, 4'(pair_cols)});
  endtask
