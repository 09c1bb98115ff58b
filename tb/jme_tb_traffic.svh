// Picture content, block packets, reconstruction beats and resets

  // picture content settings
  int pic_period_x;
  int pic_period_y;
  int pic_noise;
  int pic_flat;
  int pic_seed;
  int ref_mvx;
  int ref_mvy;
  int src_noise;

  // temporal window as the fill packets sent so far leave it
  bit [7:0] gen_window [8192];
  bit       gen_known [256];
  bit       prev_reads [256];

  int last_progress;

  typedef struct {
    int bx;
    int by;
    bit tag;
    bit vvc;
    int wx;
    int wy;
    int bv_cx;
    int bv_cy;
    int bv_px;
    int bv_py;
    int tv_cx;
    int tv_cy;
    int tv_px;
    int tv_py;
    int pair_bvx;
    int pair_bvy;
    int pair_cx;
    int pair_cy;
    int src_kind;
    int src_x;
    int src_y;
    int src_value;
    bit full_fill;
    bit recon_after;
  } block_desc_t;

  function automatic int wrap(int value, int modulus);
    int r;
    r = value % modulus;
    return r < 0 ? r + modulus : r;
  endfunction

  function automatic bit [7:0] hash8(int a, int b, int c);
    bit [31:0] h;
    h = 32'(a) * 32'h9E37_79B1 ^ 32'(b) * 32'h85EB_CA77 ^ 32'(c) * 32'hC2B2_AE3D ^ 32'(pic_seed);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h[7:0];
  endfunction

  // current picture, as reconstructed
  function automatic bit [7:0] cur_sample(int x, int y);
    if (pic_flat >= 0)
      return 8'(pic_flat);
    return hash8(wrap(x, pic_period_x), wrap(y, pic_period_y), 1) + (hash8(x, y, 2) & 8'(pic_noise));
  endfunction

  // reference picture, the current one moved by (ref_mvx, ref_mvy)
  function automatic bit [7:0] ref_sample(int x, int y);
    if (pic_flat >= 0)
      return 8'(pic_flat);
    return cur_sample(x - ref_mvx, y - ref_mvy) ^ (hash8(x, y, 3) & 8'(pic_noise));
  endfunction

  function automatic bit [7:0] source_sample(block_desc_t d, int x, int y);
    case (d.src_kind)
      1:       return cur_sample(d.src_x + x, d.src_y + y);
      2:       return 8'(d.src_value);
      3:       return ref_sample(d.src_x + x, d.src_y + y);
      default: return cur_sample(d.bx + x, d.by + y) + (hash8(d.bx + x, d.by + y, 4) & 8'(src_noise));
    endcase
  endfunction

  // CTU-relative z-order position of block z (0 to 63)
  function automatic void zorder(int z, output int x, output int y);
    x = 0;
    y = 0;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      x += ((z >> (2 * bit_index)) & 1) << bit_index;
      y += ((z >> (2 * bit_index + 1)) & 1) << bit_index;
    end
    x *= 16;
    y *= 16;
  endfunction

  // a block with the usual search seeds around its position
  function automatic block_desc_t default_block(int bx, int by, bit tag);
    block_desc_t d;
    d.bx = bx;
    d.by = by;
    d.tag = tag;
    d.vvc = 0;
    d.wx = bx - 56;
    d.wy = by - 24;
    d.bv_cx = -40 + $signed($urandom_range(16)) - 8;
    d.bv_cy = -8 + $signed($urandom_range(16)) - 8;
    d.bv_px = d.bv_cx + $signed($urandom_range(8)) - 4;
    d.bv_py = d.bv_cy + $signed($urandom_range(8)) - 4;
    d.tv_cx = $signed($urandom_range(8)) - 4;
    d.tv_cy = $signed($urandom_range(6)) - 3;
    d.tv_px = ref_mvx + $signed($urandom_range(4)) - 2;
    d.tv_py = ref_mvy + $signed($urandom_range(4)) - 2;
    case ($urandom_range(3))
      0:       begin d.pair_bvx = -16; d.pair_bvy = 0; end
      1:       begin d.pair_bvx = 0; d.pair_bvy = -16; end
      2:       begin d.pair_bvx = -16; d.pair_bvy = -16; end
      default: begin d.pair_bvx = -pic_period_x; d.pair_bvy = 0; end
    endcase
    d.pair_cx = d.tv_cx + $signed($urandom_range(4)) - 2;
    d.pair_cy = d.tv_cy;
    d.src_kind = 0;
    d.src_x = 0;
    d.src_y = 0;
    d.src_value = 0;
    d.full_fill = 0;
    d.recon_after = 1;
    return d;
  endfunction

  function automatic seed_t make_seed(block_desc_t d);
    seed_t s;
    s[0] = {16'(d.wy), 16'(d.wx), 3'b000, 13'(d.by), 1'b0, d.tag, d.vvc, 13'(d.bx)};
    s[1] = {16'(d.bv_py), 16'(d.bv_px), 16'(d.bv_cy), 16'(d.bv_cx)};
    s[2] = {16'(d.tv_py), 16'(d.tv_px), 16'(d.tv_cy), 16'(d.tv_cx)};
    s[3] = {16'(d.pair_cy), 16'(d.pair_cx), 16'(d.pair_bvy), 16'(d.pair_bvx)};
    return s;
  endfunction

  // forget what the window holds, so the next packet rewrites all of it
  function automatic void window_forget();
    for (int c = 0; c < 256; c++)
      gen_known[c] = 0;
  endfunction

  // fill packet of a block: every window word whose content changes
  task automatic push_fill(block_desc_t d, int b);
    ref_beat_t beat;
    ref_beat_t beats [$];
    ref_beat_t ordered [$];
    int row;
    int word;
    int x;
    bit [7:0] sample;
    bit changed;
    beat.block = b;
    beat.last = 0;
    for (int y = d.wy; y < d.wy + 64; y++) begin
      row = wrap(y, 64);
      for (word = 0; word < 4; word++) begin
        changed = d.full_fill || !gen_known[row * 4 + word];
        for (int j = 0; j < 32; j++) begin
          x = d.wx + wrap(32 * word + j - d.wx, 128);
          sample = ref_sample(x, y);
          if (gen_window[row * 128 + 32 * word + j] != sample)
            changed = 1;
          beat.data[8*j +: 8] = sample;
        end
        if (changed || (beats.size() == 0 && y == d.wy + 63 && word == 3)) begin
          beat.addr = {6'(row), 2'(word)};
          beats.push_back(beat);
          gen_known[row * 4 + word] = 1;
          for (int j = 0; j < 32; j++)
            gen_window[row * 128 + 32 * word + j] = beat.data[8*j +: 8];
        end
      end
    end
    // send first the words that the previous block does not read, so they need not wait for its search
    for (int pass = 0; pass < 2; pass++)
      foreach (beats[n])
        if (prev_reads[int'(beats[n].addr)] == (pass == 1)) begin
          ordered.push_back(beats[n]);
          ordered[ordered.size() - 1].last = 0;
        end
    ordered[ordered.size() - 1].last = 1;
    foreach (ordered[n])
      ref_queue.push_back(ordered[n]);
    for (int n = 0; n < 8192; n++)
      win_img[(b % 64) * 8192 + n] = gen_window[n];
    mark_reads(d);
  endtask

  // window words that a block's temporal and pair groups read, from the register values now in force
  function automatic void mark_reads(block_desc_t d);
    int x0;
    int y0;
    int width;
    int height;
    for (int c = 0; c < 256; c++)
      prev_reads[c] = 0;
    for (int list = 1; list < 3; list++) begin
      if (list_groups(reg_shadow, list) == 0)
        continue;
      x0 = d.bx + (list == 1 ? d.tv_cx : d.pair_cx) + list_ox(reg_shadow, list);
      y0 = d.by + (list == 1 ? d.tv_cy : d.pair_cy) + list_oy(reg_shadow, list);
      width = list_cols(reg_shadow, list) * lanes + 15;
      height = list_rows(reg_shadow, list) + 15;
      if (width > 128)
        width = 128;
      if (height > 64)
        height = 64;
      for (int y = y0; y < y0 + height; y++) begin
        for (int x = x0; x < x0 + width; x += 8)
          prev_reads[wrap(y, 64) * 4 + (wrap(x, 128) >> 5)] = 1;
        prev_reads[wrap(y, 64) * 4 + (wrap(x0 + width - 1, 128) >> 5)] = 1;
      end
    end
  endfunction

  // queue the seed, source and fill packets of one block
  task automatic send_block(block_desc_t d);
    int b;
    int k;
    seed_t s;
    seed_beat_t seed_beat;
    src_beat_t row_beat;
    wait (blocks_generated - blocks_done < 48);
    b = blocks_generated;
    k = b % 64;
    s = make_seed(d);
    blk_seed[k] = s;
    blk_recon_after[k] = d.recon_after;
    blk_pulses[k] = 0;
    blk_results[k] = 0;
    blk_either[k] = 0;
    blk_snapshot[k] = 0;
    blk_last_result[k] = 32'h7fff_ffff;
    blk_cand[k].delete();
    ref_last_edge[k] = -1;
    seed_last_edge[k] = -1;
    for (int n = 0; n < 4; n++) begin
      seed_beat.data = s[n];
      seed_beat.last = n == 3;
      seed_beat.block = b;
      seed_queue.push_back(seed_beat);
    end
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        src_img[k * 256 + y * 16 + x] = source_sample(d, x, y);
        row_beat.data[8*x +: 8] = src_img[k * 256 + y * 16 + x];
      end
      row_beat.last = y == 15;
      row_beat.block = b;
      src_queue.push_back(row_beat);
    end
    push_fill(d, b);
    blocks_generated = b + 1;
    if (verbose >= 1)
      $display("cycle %0d: block %0d at (%0d,%0d) tag %0d queued, %0d fill beats waiting", cycle, b, d.bx, d.by,
               d.tag, ref_queue.size());
  endtask

  // one reconstruction beat of 16 samples at picture position (x, y), x a multiple of 16
  task automatic push_recon_row(int x, int y, bit tag, int at);
    rec_beat_t beat;
    beat.addr = {tag, 7'(wrap(y, 128)), 4'(wrap(x, 256) >> 4)};
    for (int j = 0; j < 16; j++)
      beat.data[8*j +: 8] = cur_sample(x + j, y);
    beat.at = at;
    rec_queue.push_back(beat);
  endtask

  task automatic push_recon_block(int bx, int by, bit tag, int at);
    for (int y = 0; y < 16; y++)
      push_recon_row(bx, by + y, tag, at);
  endtask

  // wait helpers
  task automatic wait_room(int ahead);
    wait (blocks_generated - blocks_done < ahead);
  endtask

  task automatic wait_idle();
    wait (blocks_done == blocks_generated && streams_empty());
    cycles(40);
  endtask

  // wait for the pulse of group g of block b and return its issue edge
  task automatic wait_issue(int b, int g, output int edge_number);
    wait (issue_block > b || (issue_block == b && blk_pulses[b % 64] > g));
    edge_number = blk_last_issue[b % 64];
  endtask

  // reset pins change only at clk edges, as requested one half cycle before
  logic rst_n_request;
  logic reg_rst_n_request;

  task automatic pins_edge();
    drive.rst_n = rst_n_request;
    drive.reg_rst_n = reg_rst_n_request;
  endtask

  // reach the falling clk edge before an edge at which reg_clk rises (phase 0) or not (phase 1)
  task automatic before_phase(int phase);
    @(negedge clk);
    while ((reg_clk == 1'b0) != (phase == 0))
      @(negedge clk);
  endtask

  // reset pulses: the pins fall at a clk edge of the given phase and stay low for exactly the minimum
  task automatic reset_pulse(bit core, bit regs, int phase, int held_lambda);
    int p;
    wait (!axil_busy);
    before_phase(phase);

    // put a transfer on every port of the domains being reset
    if (core)
      hold_core_streams();
    if (regs && held_lambda >= 0)
      fork
        axil_access(1, 12'h004, 32'(held_lambda), 4'hF, 0, 12'h0, 0, 0);
      join_none
    if (core)
      rst_n_request = 1'b0;
    if (regs)
      reg_rst_n_request = 1'b0;
    after_edge();
    p = cycle;
    $display("cycle %0d: reset pulse (core %0d, registers %0d) in phase %0d", p, core, regs, phase);
    if (core) begin
      core_discard = 1;
      core_hold = 0;
      core_checking = 0;
      core_fall_edge = p;
      core_rise_edge = 32'h7fff_ffff;
      core_ready_seen = 0;
      scoreboard_core_reset();
      window_forget();
    end
    if (regs) begin
      reg_discard = 1;
      reg_out_of_reset = 0;
      reg_fall_edge = p;
      reg_rise_edge = 32'h7fff_ffff;
      reg_ready_seen = 0;
      reg_before_reset = reg_shadow;
      axil_restart();
      reg_shadow = regs_default();
      reg_history_close(reg_history_push(p, reg_shadow), p + 10);
    end
    if (core) begin
      while (cycle < p + 7)
        after_edge();
      @(negedge clk);
      rst_n_request = 1'b1;
      clear_streams();
      scoreboard_core_reset();
      core_discard = 0;
      core_rise_edge = p + 8;
      core_release_edge = p + 8;
      fork
        begin
          while (cycle < p + 13)
            after_edge();
          core_checking = 1;
        end
      join_none
    end
    if (regs) begin
      fork
        begin
          while (cycle < p + 15)
            after_edge();
          @(negedge clk);
          reg_rst_n_request = 1'b1;
          reg_discard = 0;
          reg_rise_edge = p + 16;
          while (cycle < p + 26)
            after_edge();
          reg_out_of_reset = 1;
        end
      join_none
    end
  endtask

  // both resets from time zero, each for its minimum length
  task automatic power_up_reset();
    while (cycle < 7)
      after_edge();
    @(negedge clk);
    rst_n_request = 1'b1;
    core_discard = 0;
    core_rise_edge = 8;
    core_release_edge = 8;
    while (cycle < 13)
      after_edge();
    core_checking = 1;
    @(negedge clk);
    while (cycle < 15)
      @(negedge clk);
    reg_rst_n_request = 1'b1;
    reg_discard = 0;
    reg_rise_edge = 16;
    while (cycle < 26)
      after_edge();
    reg_out_of_reset = 1;
  endtask

  task automatic bench_init();
    drive.rst_n = 1'b0;
    drive.reg_rst_n = 1'b0;
    rst_n_request = 1'b0;
    reg_rst_n_request = 1'b0;
    drive.src_valid = 1'b0;
    drive.src_data = '0;
    drive.src_last = 1'b0;
    drive.rec_valid = 1'b0;
    drive.rec_data = '0;
    drive.rec_addr = '0;
    drive.ref_valid = 1'b0;
    drive.ref_data = '0;
    drive.ref_addr = '0;
    drive.ref_last = 1'b0;
    drive.seed_valid = 1'b0;
    drive.seed_data = '0;
    drive.seed_last = 1'b0;
    drive.res_ready = 1'b0;
    drive.axil_awvalid = 1'b0;
    drive.axil_awaddr = '0;
    drive.axil_wvalid = 1'b0;
    drive.axil_wdata = '0;
    drive.axil_wstrb = '0;
    drive.axil_bready = 1'b0;
    drive.axil_arvalid = 1'b0;
    drive.axil_araddr = '0;
    drive.axil_rready = 1'b0;
    gap_src = 0;
    gap_seed = 0;
    gap_ref = 0;
    gap_rec = 0;
    res_gap = 0;
    res_hold = 0;
    axil_bgap = 0;
    axil_rgap = 0;
    axil_busy = 0;
    core_discard = 1;
    core_hold = 0;
    reg_discard = 1;
    core_checking = 0;
    reg_out_of_reset = 0;
    core_fall_edge = 0;
    core_rise_edge = 32'h7fff_ffff;
    reg_fall_edge = 0;
    reg_rise_edge = 32'h7fff_ffff;
    core_ready_seen = 0;
    reg_ready_seen = 0;
    pic_period_x = 48;
    pic_period_y = 24;
    pic_noise = 3;
    pic_flat = -1;
    pic_seed = seed_value;
    ref_mvx = 5;
    ref_mvy = -2;
    src_noise = 3;
    last_progress = 0;
    either_total = 0;
    snapshot_choices = 0;
    snapshot_first = 0;
    snapshot_last = 0;
    blocks_finished_total = 0;
    for (int n = 0; n < 8192; n++)
      gen_window[n] = 0;
    window_forget();
    for (int c = 0; c < 256; c++)
      prev_reads[c] = 0;
    scoreboard_core_reset();
    reg_hist.delete();
    reg_shadow = regs_default();
    reg_history_close(reg_history_push(0, reg_shadow), 0);
  endtask

  task automatic finish_run();
    wait_idle();
    if (blocks_done != blocks_generated)
      fail($sformatf("%0d blocks sent, %0d returned results", blocks_generated, blocks_done));
    $display("%0d blocks checked, %0d candidates with either outcome", blocks_finished_total, either_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask
