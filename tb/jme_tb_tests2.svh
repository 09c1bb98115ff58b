// Tests: resets, lists, register snapshots, bank conflicts, registers, back-pressure

  // put a beat on every core input stream so that valid is high when a reset falls
  task automatic hold_core_streams();
    block_desc_t d;
    if (src_queue.size() < 2 || seed_queue.size() < 2 || ref_queue.size() < 2) begin
      d = default_block(0, 0, 0);
      send_block(d);
    end
    while (rec_queue.size() < 2)
      push_recon_row(0, 0, 0, 0);
    core_hold = 1;
  endtask

  // DR-4 and the reset requirements
  task automatic test_dr4_resets();
    int kinds [3][2] = '{'{1, 0}, '{0, 1}, '{1, 1}};
    logic [31:0] value;
    int lambda;
    int b;
    int k;
    int edge_number;
    $display("dr4_resets: each reset alone and both together, mid-traffic, at the minimum length, in both phases");
    set_config(7, 40, -30, -3, 1, 1, -12, -4, 1, 1, -8, -2, 1, 1);
    zorder_start(0, 0, 0, 0, 2);
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 2; phase++) begin
        bit core;
        bit regs;
        core = kinds[kind][0];
        regs = kinds[kind][1];

        // traffic in flight
        run_blocks(6, 8);
        wait (blocks_done >= 2);
        cycles($urandom_range(150));
        lambda = 100 + 10 * (2 * kind + phase);

        // a register write is held over a register reset and accepted after it
        reset_pulse(core, regs, phase, lambda);

        // access in the first cycle after the reset ends
        if (core) begin
          zorder_new_row();
          run_blocks(1, 8);
          push_recon_row(112, zg_row * 128, zg_tag, 0);
        end
        if (regs)
          wait (!axil_busy);
        if (core) begin
          wait (core_checking);
          reg_read_check(12'h044, 32'h0, 2'b00);
        end
        if (regs) begin
          if (axil_bresp_got !== 2'b00)
            fail("write held over the register reset did not complete with OKAY");
          reg_read_check(12'h000, 32'h7, 2'b00);
          reg_read_check(12'h004, 32'(lambda), 2'b00);
          reg_read_check(12'h010, 32'h0, 2'b00);
          reg_read_check(12'h014, 32'h101, 2'b00);
          reg_read_check(12'h024, 32'h101, 2'b00);
          set_config(7, 40, -30, -3, 1, 1, -12, -4, 1, 1, -8, -2, 1, 1);
        end else begin
          reg_read_check(12'h004, 32'h28, 2'b00);
          reg_read_check(12'h010, reg_shadow[R_BV_OFFSET], 2'b00);
        end

        // traffic after the reset
        run_blocks(4, 8);
        wait_idle();
        check_counters();
      end
    end

    // Let the reset pin fall at an odd edge, where reg_clk rises, 5 or 6 edges before the snapshot of block
    // b + 1, which is taken as the last group of block b issues, 16 edges after its group 1. The held write is
    // then taken 2 edges after the pin falls and can still be in the registers at the snapshot.
    $display("  register reset with the held write landing just before a snapshot");
    b = blocks_generated + 1;
    run_blocks(4, 8);
    wait_issue(b, 1, edge_number);
    while (cycle < edge_number + 10 - edge_number % 2)
      after_edge();
    reset_pulse(0, 1, 0, 170);
    wait (reg_out_of_reset);
    wait (!axil_busy);
    if (axil_bresp_got !== 2'b00)
      fail("write held over the register reset did not complete with OKAY");
    reg_read_check(12'h004, 32'd170, 2'b00);
    set_config(7, 40, -30, -3, 1, 1, -12, -4, 1, 1, -8, -2, 1, 1);
    wait_idle();
    k = (b + 1) % 64;
    $display("  block %0d had %0d possible register snapshots and fit %0d of them (mask %b)", b + 1, blk_cand[k].size(),
             $countones(blk_alive[k]), blk_alive[k]);
    if (blk_cand[k].size() < 3)
      fail($sformatf("bench: the register reset missed the snapshot of block %0d", b + 1));
    check_counters();

    // register reset with the register file idle
    $display("  register reset with the register file idle");
    set_config(5, 300, 17, -9, 2, 3, 5, 6, 3, 2, -7, 1, 2, 2);
    cycles(100);
    reset_pulse(0, 1, 1, -1);
    wait (reg_out_of_reset);
    for (int r = 0; r < NREGS; r++)
      reg_read_check(reg_offset(r), reg_default(r), 2'b00);
    reg_read_check(12'h044, 32'(blocks_done), 2'b00);
  endtask

  // DR-5: masked lists, VVC, empty blocks, invalid first groups, huge lambda and ties
  task automatic test_dr5_lists();
    block_desc_t d;
    $display("dr5_lists: every list mask, VVC, empty_block, all-invalid first group, huge lambda, ties");
    zorder_start(0, 0, 0, 0, 2);
    set_config(7, 16, -36, -2, 2, 1, -24, -5, 1, 2, -12, -4, 1, 1);
    run_blocks(6, 8);
    wait_idle();

    // each list mask, each block alone so that the last block before idle reports at once
    for (int ctrl = 0; ctrl < 8; ctrl++) begin
      if (ctrl == 0)
        $display("  CTRL 0 (empty_block)");
      else
        $display("  CTRL %0d", ctrl);
      reg_write(12'h000, 32'(ctrl));
      for (int j = 0; j < 2; j++) begin
        d = zorder_next();
        d.vvc = j;
        send_block(d);
        wait_idle();
      end
    end

    // empty_block: lists enabled but group counts zero
    $display("  empty_block: group counts of zero");
    set_config(7, 16, -36, -2, 0, 3, -24, -5, 2, 0, -12, -4, 0, 0);
    run_blocks(3, 8);
    wait_idle();

    // all-invalid first group: BV group above the CTU row, masked lanes against valid TV
    $display("  all-invalid first group of a list");
    set_config(7, 16, -36, -200, 2, 1, -24, -5, 1, 2, -12, -4, 1, 1);
    run_blocks(3, 8);
    wait_idle();

    // huge lambda: far predictors give the largest vector costs
    $display("  huge lambda with far predictors");
    set_config(7, 16'hFFFF, -36, -2, 2, 1, -24, -5, 1, 2, -12, -4, 1, 1);
    for (int j = 0; j < 3; j++) begin
      d = zorder_next();
      d.bv_px = j == 1 ? 32767 : -32768;
      d.bv_py = -32768;
      d.tv_px = -32768;
      d.tv_py = j == 2 ? 32767 : -32768;
      d.vvc = j == 1;
      send_block(d);
    end
    wait_idle();

    // ties: flat pictures give equal SADs, so equal keys go to the earlier candidate
    $display("  ties on flat pictures, lambda 0 and 16");
    pic_flat = 77;
    src_noise = 0;
    for (int lambda = 0; lambda <= 16; lambda += 16) begin
      set_config(7, lambda, -36, -2, 3, 2, -24, -5, 2, 2, -12, -4, 2, 1);
      run_blocks(4, 8);
      wait_idle();
    end
    pic_flat = -1;
    src_noise = 3;
    check_counters();
  endtask

  // DR-6: one register write in each cycle around a block start
  task automatic test_dr6_regs();
    int edge_number;
    int b;
    int delay;
    int which;
    logic [11:0] address;
    logic [31:0] data;
    int lambda_old;
    int lambda_new;
    int lambda_either;
    $display("dr6_regs: register writes in each cycle around a block's snapshot");
    set_config(7, 8, -36, -2, 3, 1, -24, -5, 1, 2, -12, -4, 1, 1);
    zorder_start(0, 0, 0, 0, 2);
    fork
      run_blocks(60, 6);
    join_none
    for (int trial = 0; trial < 40; trial++) begin
      // block b + 1 starts about 32 edges after group 4 of block b issues
      b = trial + 1;
      wait_issue(b, 4, edge_number);
      delay = trial;
      which = trial % 6;
      cycles(delay);
      case (which)
        0: begin address = 12'h004; data = reg_shadow[R_LAMBDA] == 8 ? 32'd200 : 32'd8; end
        1: begin address = 12'h010; data = {4'h0, 12'(-2 - trial % 5), 4'h0, 12'(-36 + trial)}; end
        2: begin address = 12'h018; data = {4'h0, 12'(-5 + trial % 3), 4'h0, 12'(-24 - trial)}; end
        3: begin address = 12'h020; data = {4'h0, 12'(-4 + trial % 4), 4'h0, 12'(-12 + trial)}; end
        4: begin address = 12'h014; data = reg_shadow[R_BV_GROUPS] == 32'h103 ? 32'h301 : 32'h103; end
        default: begin address = 12'h01C; data = reg_shadow[R_TV_GROUPS] == 32'h201 ? 32'h102 : 32'h201; end
      endcase
      reg_write(address, data);
    end

    // Sweep LAMBDA writes across the snapshot twice. A write shows which value a block took only from the one
    // register clock edge that lands it before the snapshot but answers after it, and LAMBDA changes every cost.
    $display("  LAMBDA writes in each cycle across the snapshot");
    for (int trial = 0; trial < 16; trial++) begin
      b = 41 + trial;
      wait_issue(b, 4, edge_number);
      cycles(4 + trial % 8);
      reg_write(12'h004, reg_shadow[R_LAMBDA] == 8 ? 32'd200 : 32'd8);
    end
    wait_idle();
    $display("  %0d blocks had a register write around their snapshot: %0d used the old value, %0d the new, %0d either",
             snapshot_choices, snapshot_first, snapshot_last, snapshot_choices - snapshot_first - snapshot_last);
    lambda_old = 0;
    lambda_new = 0;
    lambda_either = 0;
    for (b = 42; b < 58; b++) begin
      lambda_old += blk_snapshot[b % 64] == 1;
      lambda_new += blk_snapshot[b % 64] == 2;
      lambda_either += blk_snapshot[b % 64] == 3;
    end
    $display("  of the blocks after a LAMBDA write, %0d used the old value, %0d the new, %0d either", lambda_old,
             lambda_new, lambda_either);
    if (snapshot_first == 0 || snapshot_last == 0)
      fail("the writes did not fall on both sides of a snapshot");
    if (lambda_old == 0 || lambda_new == 0)
      fail("the LAMBDA writes did not fall on both sides of a snapshot");
    if (lambda_either != 0)
      fail("a LAMBDA write around a snapshot left a block whose results fit both values");
    check_counters();
  endtask

  // DR-9: reconstruction bursts into the busy row parity at group boundaries
  task automatic test_dr9_banks();
    block_desc_t d;
    int edge_number;
    int b;
    int row;
    int boundary;
    int offset;
    int ry;
    bit [127:0] beat;
    logic [31:0] stalls;
    $display("dr9_banks: 8-beat reconstruction bursts into the busy bank half across group boundaries");
    set_config(1, 8, 0, 0, 1, 12, 0, 0, 1, 1, 0, 0, 1, 1);
    row = 0;
    offset = -8;
    for (int j = 0; j < 8; j++) begin
      d = default_block(128 + 16 * j, 112, 0);
      d.recon_after = 0;
      d.bv_cx = 40 - d.bx + (j % 3);
      d.bv_cy = 4 * j - 112;
      b = blocks_generated;
      send_block(d);
      for (int g = 0; g < 11; g++) begin
        wait_issue(b, g, edge_number);
        ry = 4 * j + g;
        // rows ry + 15 and ry + 1 share a parity across this boundary
        if (((ry + 1) & 1) != (row & 1) || row >= 120)
          continue;
        boundary = edge_number + 16;
        for (int column = 0; column < 8; column++)
          push_recon_row(16 * column, row, 0, boundary + offset + column);
        row++;
        offset = offset == 2 ? -8 : offset + 1;
      end
    end
    wait_idle();

    // one beat a cycle into a single bank pair while the search reads both of its banks: word columns 1 and 5
    // take turns, so two beats in a row need the same bank and the writes fall behind until the deadline claims
    $display("  32-beat burst into one bank pair, rows %0d to %0d of word columns 1 and 5", row, row + 15);
    d = default_block(240, 112, 0);
    d.recon_after = 0;
    d.bv_cx = 8 - d.bx;
    d.bv_cy = -112;
    b = blocks_generated;
    send_block(d);
    wait_issue(b, 2, edge_number);
    for (int y = row; y < row + 16; y++)
      for (int column = 1; column < 6; column += 4)
        push_recon_row(16 * column, y, 0, edge_number + 12);
    wait_idle();

    // later blocks copy the burst rows, so a lost or late write changes their winners
    set_config(1, 8, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1);
    for (int column = 1; column < 6; column += 4) begin
      d = default_block(240, 112, 0);
      d.recon_after = 0;
      d.bv_cx = 16 * column - 5 - d.bx;
      d.bv_cy = row - d.by;
      d.bv_px = 16 * column - d.bx;
      d.bv_py = d.bv_cy;
      d.src_kind = 1;
      d.src_x = 16 * column;
      d.src_y = row;
      b = blocks_generated;
      send_block(d);
      wait_idle();
      beat = blk_cand[b % 64][0].expected(0);
      if (!beat[84] || $signed(beat[15:0]) != 16 * column - d.bx || beat[83:64] != 1)
        fail($sformatf("bench: the burst rows are not the expected winner: %s", beat_text(beat)));
    end
    reg_read(12'h04C, stalls);
    $display("  %0d rows in 8-beat bursts and 32 beats into one bank pair, STALLS reads %0d", row, stalls);
    check_counters();
  endtask

  // DR-10 and the AXI4-Lite register map
  task automatic test_dr10_axil();
    logic [11:0] unmapped [9] = '{12'h008, 12'h00C, 12'h028, 12'h03C, 12'h054, 12'h100, 12'hFFC, 12'h002, 12'h005};
    logic [11:0] read_only [5] = '{12'h040, 12'h044, 12'h048, 12'h04C, 12'h050};
    logic [31:0] value;
    logic [1:0] resp;
    int r;
    int same_cycle;
    $display("dr10_axil: register map, reset values, responses, strobes, channel order and event counters");

    // reset values
    for (r = 0; r < NREGS; r++)
      reg_read_check(reg_offset(r), reg_default(r), 2'b00);
    reg_read_check(12'h050, {24'h4A4D10, 8'(lanes)}, 2'b00);
    reg_read_check(12'h040, 32'h0, 2'b00);
    reg_read_check(12'h044, 32'h0, 2'b00);
    reg_read_check(12'h048, 32'h0, 2'b00);
    reg_read_check(12'h04C, 32'h0, 2'b00);

    // field masks
    for (r = 0; r < NREGS; r++) begin
      reg_write(reg_offset(r), 32'hFFFF_FFFF);
      reg_read_check(reg_offset(r), reg_fields(r), 2'b00);
      reg_write(reg_offset(r), 32'h0);
      reg_read_check(reg_offset(r), 32'h0, 2'b00);
    end

    // byte strobes: every pattern writes ones over zeros and zeros over ones, so each kept byte is seen
    $display("  every strobe pattern on every read-write register");
    for (r = 0; r < NREGS; r++) begin
      for (int strb = 0; strb < 16; strb++) begin
        for (int fill = 0; fill < 2; fill++) begin
          reg_write(reg_offset(r), fill == 0 ? 32'hFFFF_FFFF : 32'h0);
          axil_write(reg_offset(r), fill == 0 ? 32'h0 : 32'hFFFF_FFFF, 4'(strb), resp);
          if (resp !== 2'b00)
            fail($sformatf("strobed write to 0x%03h returned %b", reg_offset(r), resp));
          reg_read_check(reg_offset(r), reg_shadow[r], 2'b00);
        end
      end
    end

    // unmapped and read-only addresses
    for (int n = 0; n < 9; n++) begin
      axil_write(unmapped[n], 32'hFFFF_FFFF, 4'hF, resp);
      if (resp !== 2'b10)
        fail($sformatf("write to unmapped 0x%03h returned %b, expected SLVERR", unmapped[n], resp));
      reg_read_check(unmapped[n], 32'h0, 2'b10);
    end
    for (int n = 0; n < 5; n++) begin
      axil_write(read_only[n], 32'h1234_5678, 4'hF, resp);
      if (resp !== 2'b10)
        fail($sformatf("write to read-only 0x%03h returned %b, expected SLVERR", read_only[n], resp));
    end
    reg_read_check(12'h050, {24'h4A4D10, 8'(lanes)}, 2'b00);
    reg_read_check(12'h044, 32'h0, 2'b00);
    for (r = 0; r < NREGS; r++)
      reg_read_check(reg_offset(r), reg_shadow[r], 2'b00);

    // AW before W, W before AW, and response back-pressure
    axil_bgap = 60;
    axil_rgap = 60;
    for (int n = 0; n < 6; n++) begin
      r = n % NREGS;
      axil_access(1, reg_offset(r), 32'hA5A5_0000 + n, 4'hF, 0, 12'h0, n < 3 ? 0 : n, n < 3 ? n + 1 : 0);
      if (axil_bresp_got !== 2'b00)
        fail("write with delayed channel did not return OKAY");
      reg_read_check(reg_offset(r), reg_shadow[r], 2'b00);
    end
    axil_bgap = 0;
    axil_rgap = 0;

    // write and read of one address started together: the read returns the value before the write
    same_cycle = 0;
    for (r = 0; r < NREGS; r++) begin
      value = reg_shadow[r];
      axil_access(1, reg_offset(r), ~value, 4'hF, 1, reg_offset(r), 0, 0);
      if (axil_ar_edge <= (axil_aw_edge > axil_w_edge ? axil_aw_edge : axil_w_edge)) begin
        same_cycle++;
        if (axil_rdata_got !== value)
          fail($sformatf("read of 0x%03h in the cycle of a write returned %h, expected the old value %h",
                         reg_offset(r), axil_rdata_got, value));
      end
    end
    $display("  %0d of %0d reads accepted with the write to their address", same_cycle, NREGS);

    // counters after traffic with result back-pressure, so events fall on both clock phases
    $display("  event counters against traffic");
    set_config(7, 16, -36, -2, 1, 1, -24, -5, 1, 1, -12, -4, 1, 1);
    zorder_start(0, 0, 0, 0, 2);
    res_gap = 35;
    run_blocks(10, 8);
    wait_idle();
    reg_write(12'h000, 32'h0);
    run_blocks(6, 8);
    wait_idle();
    res_gap = 0;
    check_counters();
    reg_read_check(12'h040, 32'h0, 2'b00);
  endtask

  // back-pressure on every stream, results held over two blocks
  task automatic test_backpressure();
    logic [31:0] value;
    int pulses;
    $display("backpressure: valid gaps on every input, res_ready low at random and for two blocks");
    set_config(7, 20, -36, -2, 2, 2, -24, -5, 2, 2, -12, -4, 1, 2);
    zorder_start(0, 0, 0, 0, 2);
    gap_src = 40;
    gap_seed = 50;
    gap_ref = 40;
    gap_rec = 40;
    res_gap = 30;
    axil_bgap = 30;
    axil_rgap = 30;
    run_blocks(12, 10);
    wait_idle();

    // results held: two blocks fill the result buffer, the source queue fills behind them
    $display("  res_ready low over two blocks");
    gap_src = 0;
    gap_seed = 0;
    gap_ref = 0;
    gap_rec = 0;
    res_gap = 0;
    res_hold = 1;
    run_blocks(12, 16);
    pulses = -1;
    while (pulses != groups_issued) begin
      pulses = groups_issued;
      cycles(400);
    end
    reg_read(12'h040, value);
    if (value[5:4] !== 2'd2)
      fail($sformatf("STATUS result blocks held reads %0d with two blocks held", value[5:4]));
    if (value[3:0] !== 4'd8)
      fail($sformatf("STATUS source blocks queued reads %0d, expected 8", value[3:0]));
    if (src_rows_accepted != 16 * (blocks_done + 10))
      fail($sformatf("%0d source rows accepted with the queue full, expected %0d",
                     src_rows_accepted, 16 * (blocks_done + 10)));
    if (at_edge.src_ready !== 1'b0)
      fail("src_ready high with eight blocks queued");
    res_hold = 0;
    wait_idle();
    check_counters();
  endtask
