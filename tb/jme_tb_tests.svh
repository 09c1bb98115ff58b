// Tests: sustained workload, reconstruction visibility, temporal window, CTU changes

  // z-order traffic position
  int zg_ctu;
  int zg_row;
  int zg_z;
  bit zg_tag;
  int zg_ctus;

  task automatic zorder_start(int ctu, int row, int z, bit tag, int ctus);
    zg_ctu = ctu;
    zg_row = row;
    zg_z = z;
    zg_tag = tag;
    zg_ctus = ctus;
  endtask

  // start the next CTU row, as after a core reset
  task automatic zorder_new_row();
    zg_row++;
    zg_tag = !zg_tag;
    zg_ctu = 0;
    zg_z = 0;
  endtask

  function automatic block_desc_t zorder_next();
    int x;
    int y;
    block_desc_t d;
    zorder(zg_z, x, y);
    d = default_block(zg_ctu * 128 + x, zg_row * 128 + y, zg_tag);
    zg_z++;
    if (zg_z == 64) begin
      zg_z = 0;
      zg_ctu++;
      if (zg_ctu == zg_ctus) begin
        zg_ctu = 0;
        zg_row++;
        zg_tag = !zg_tag;
      end
    end
    return d;
  endfunction

  // send n z-order blocks, keeping at most ahead blocks without results
  task automatic run_blocks(int n, int ahead);
    block_desc_t d;
    for (int j = 0; j < n; j++) begin
      wait_room(ahead);
      d = zorder_next();
      send_block(d);
    end
  endtask

  // reconstruct z-order blocks first to last - 1 of the current CTU
  task automatic recon_zorder(int ctu_x, int ctu_y, int first, int last, bit tag);
    int x;
    int y;
    for (int z = first; z < last; z++) begin
      zorder(z, x, y);
      push_recon_block(ctu_x + x, ctu_y + y, tag, 0);
    end
  endtask

  // sustained workload
  task automatic test_workload();
    block_desc_t d;
    int edge_number;
    int first_block;
    int blocks;
    int first_pulse;
    int pulses;
    real block_cycles;
    real group_cycles;
    real groups_per_block;
    $display("workload: 48 blocks in z-order across the CTU boundary, BV 15 + TV 20 + pair 8 groups a block");
    set_config(7, 24, -36, -2, 3, 5, -24, -5, 2, 10, -12, -4, 1, 8);

    // prime: block z 0 with the window of z 40, then the reconstruction of z 0 to 39
    zorder_start(0, 0, 0, 0, 2);
    d = zorder_next();
    d.recon_after = 0;
    d.wx = -56;
    d.wy = 96 - 24;
    send_block(d);
    wait_issue(0, 0, edge_number);
    recon_zorder(0, 0, 0, 40, 0);
    wait (rec_queue.size() == 0);
    zorder_start(0, 0, 40, 0, 2);

    // measured blocks
    first_block = blocks_generated;
    blocks = 48;
    run_blocks(blocks, 12);
    wait_idle();

    block_cycles = real'(first_result_edges[first_block + blocks - 1] - first_result_edges[first_block])
                   / real'(blocks - 1);
    first_pulse = 0;
    foreach (issue_edges[n])
      if (issue_edges[n] == blk_first_issue[first_block % 64])
        first_pulse = n;
    pulses = issue_edges.size() - first_pulse;
    group_cycles = real'(issue_edges[issue_edges.size() - 1] - issue_edges[first_pulse]) / real'(pulses - 1);
    groups_per_block = real'(pulses) / real'(blocks);
    $display("FIGURE block_cycles %0.1f", block_cycles);
    $display("FIGURE group_cycles %0.2f", group_cycles);
    $display("FIGURE groups_per_block %0.1f", groups_per_block);
    check_counters();
  endtask

  // read the event counters and compare with the traffic seen
  task automatic check_counters();
    logic [31:0] value;
    reg_read(12'h044, value);
    if (value !== 32'(blocks_done))
      fail($sformatf("BLOCKS reads %0d, %0d blocks returned their results", value, blocks_done));
    reg_read(12'h048, value);
    if (value !== 32'(groups_issued))
      fail($sformatf("GROUPS reads %0d, %0d res_issue pulses seen", value, groups_issued));
    reg_read(12'h04C, value);
    $display("counters: BLOCKS %0d GROUPS %0d STALLS %0d", blocks_done, groups_issued, value);
  endtask

  // DR-1 and the 7-cycle visibility rule: a beat raced against the group that needs it
  task automatic test_dr1_recon();
    block_desc_t d;
    int offsets [5] = '{-7, 1, -7, 2, -3};
    int edge_number;
    int issue2;
    int issue3;
    int accepted;
    int column;
    int b;
    int exact_count;
    int late_count;
    bit [127:0] beat;
    $display("dr1_recon: reconstruction beat timed against the issue of the group that reads it");
    set_config(1, 0, 0, 0, 1, 4, 0, 0, 1, 1, 0, 0, 1, 1);

    // first block of the CTU row clears the frontier
    d = default_block(224, 112, 0);
    d.recon_after = 0;
    send_block(d);
    wait_issue(0, 0, edge_number);

    // columns beside each raced column are complete, the raced one is 18 rows high
    for (int j = 0; j < 5; j++) begin
      column = 1 + 3 * j;
      for (int y = 0; y < 64; y++)
        push_recon_row(16 * (column - 1), y, 0, 0);
      for (int y = 0; y < 64; y++)
        push_recon_row(16 * (column + 1), y, 0, 0);
      for (int y = 0; y < 18; y++)
        push_recon_row(16 * column, y, 0, 0);
    end
    wait (rec_queue.size() == 0);
    wait_idle();

    exact_count = 0;
    late_count = 0;
    for (int j = 0; j < 5; j++) begin
      column = 1 + 3 * j;
      d = default_block(240, 112, 0);
      d.recon_after = 0;
      d.bv_cx = 16 * column - 8 - 240;
      d.bv_cy = -112;
      d.bv_px = d.bv_cx;
      d.bv_py = d.bv_cy;
      d.src_kind = 1;
      d.src_x = 16 * column;
      d.src_y = 3;
      b = blocks_generated;
      send_block(d);

      // group 3 reads rows 3 to 18; row 18 of the raced column comes offsets[j] edges from its issue
      wait_issue(b, 2, issue2);
      push_recon_row(16 * column, 18, 0, issue2 + 16 + offsets[j]);
      wait_issue(b, 3, issue3);
      wait (rec_queue.size() == 0);
      accepted = rec_last_edge;
      $display("  column %0d: group issued at edge %0d, row beat accepted at edge %0d (issue - beat = %0d)",
               column, issue3, accepted, issue3 - accepted);
      wait_idle();
      beat = blk_cand[b % 64][0].expected(0);
      if (verbose >= 1) begin
        bit [4:0][15:0] sads;
        sads = block_sads(0, b % 64, 16 * column, 3, 0, 0);
        $display("  raced candidate SAD %0d, snapshots %0d, lambda %0d", sads[0], blk_cand[b % 64].size(),
                 blk_cand[b % 64][0].lambda);
      end
      if (issue3 - accepted >= 7) begin
        exact_count += issue3 - accepted == 7;
        if (beat[83:64] != 0 || !beat[84])
          fail($sformatf("bench: the raced candidate is not the expected winner: %s", beat_text(beat)));
      end
      if (issue3 < accepted) begin
        late_count++;
        if (beat[83:64] == 0)
          fail("bench: a beat after the issue was counted by the model");
      end
    end
    if (exact_count == 0 || late_count == 0)
      fail($sformatf("the issue timing did not allow the boundary cases (at 7 edges: %0d, after issue: %0d)",
                     exact_count, late_count));
    check_counters();
  endtask

  // DR-3: CTU and CTU-row changes, stale columns and late beats of the old row
  task automatic test_dr3_ctu();
    block_desc_t d;
    int edge_number;
    int b;
    bit [127:0] beat;
    $display("dr3_ctu: first block of a CTU and of a CTU row, stale columns two CTUs back");
    set_config(1, 4, 0, 0, 7, 2, 0, 0, 1, 1, 0, 0, 1, 1);

    // CTU 0 complete
    d = default_block(112, 112, 0);
    d.recon_after = 0;
    send_block(d);
    wait_issue(0, 0, edge_number);
    for (int column = 0; column < 8; column++)
      for (int y = 0; y < 128; y++)
        push_recon_row(16 * column, y, 0, 0);
    wait (rec_queue.size() == 0);
    wait_idle();

    // validity edges: the source copies the picture just inside or just outside each bound
    $display("  validity edges of terms 1 to 3 inside a complete CTU");
    set_config(1, 0, 0, 0, (48 + lanes - 1) / lanes, 15, 0, 0, 1, 1, 0, 0, 1, 1);
    for (int n = 0; n < 16; n++) begin
      int cases [16][6] = '{
        '{64, 64, -8, -7, 80, 64}, '{64, 64, -8, -7, 79, 64},
        '{64, 64, -24, 3, 64, 80}, '{64, 64, -24, 3, 64, 79},
        '{64, 64, -24, -7, 48, 64}, '{64, 64, -24, -7, 49, 64},
        '{64, 64, -24, -17, 64, 48}, '{64, 64, -24, -17, 64, 49},
        '{64, 112, -40, -2, 24, 112}, '{64, 112, -40, -2, 24, 113},
        '{96, 64, -8, -30, 112, 40}, '{96, 64, -8, -30, 113, 40},
        '{64, 16, -24, -17, 40, 0}, '{64, 16, -24, -17, 40, -1},
        '{16, 64, -24, -30, 0, 40}, '{16, 64, -24, -30, -1, 40}};
      d = default_block(cases[n][0], cases[n][1], 0);
      d.recon_after = 0;
      d.bv_cx = cases[n][2];
      d.bv_cy = cases[n][3];
      d.bv_px = 0;
      d.bv_py = 0;
      d.src_kind = 1;
      d.src_x = cases[n][4];
      d.src_y = cases[n][5];
      b = blocks_generated;
      send_block(d);
      wait_idle();
      beat = blk_cand[b % 64][0].expected(0);
      if ((beat[83:64] == 0) != (n % 2 == 0))
        fail($sformatf("bench: validity edge case %0d does not give the expected winner", n));
    end

    // pair BV just inside or just outside each bound; the TV half of every pair lies inside the window
    $display("  validity edges of terms 1 to 3 for the fixed BV of the pair list");
    set_config(4, 1, 0, 0, 1, 1, -24, -5, 1, 1, -6, -1, 1, 1);
    for (int n = 0; n < 24; n++) begin
      int pairs [24][3] = '{
        '{16, 0, 1}, '{15, 0, 0}, '{-16, 0, 1}, '{-15, 0, 0},
        '{0, 16, 1}, '{0, 15, 0}, '{0, -16, 1}, '{0, -15, 0},
        '{16, 15, 1}, '{15, -15, 0}, '{-16, -15, 1}, '{-15, 15, 0},
        '{31, 3, 1}, '{3, 31, 1}, '{-3, -31, 1}, '{-31, -3, 1},
        '{-64, 0, 1}, '{-65, 0, 0}, '{48, 0, 1}, '{49, 0, 0},
        '{0, -64, 1}, '{0, -65, 0}, '{0, 48, 1}, '{0, 49, 0}};
      d = default_block(64, 64, 0);
      d.recon_after = 0;
      d.pair_bvx = pairs[n][0];
      d.pair_bvy = pairs[n][1];
      d.pair_cx = 0;
      d.pair_cy = 0;
      b = blocks_generated;
      send_block(d);
      wait_idle();
      beat = blk_cand[b % 64][0].expected(10);
      if (beat[84] != pairs[n][2])
        fail($sformatf("bench: pair edge case %0d (%0d,%0d) does not give the intended found bit",
                       n, pairs[n][0], pairs[n][1]));
    end
    set_config(1, 4, 0, 0, 7, 2, 0, 0, 1, 1, 0, 0, 1, 1);

    // first blocks of CTU 1 search CTU 0
    for (int z = 0; z < 4; z++) begin
      int x;
      int y;
      zorder(z, x, y);
      d = default_block(128 + x, y, 0);
      d.bv_cx = -120;
      d.bv_cy = $signed($urandom_range(8)) - 4;
      send_block(d);
    end
    wait_idle();

    // CTU 2: vector (+32, 0) lands on CTU 0 samples in the same bank columns
    $display("  block (256,0): vectors into columns last written two CTUs earlier");
    d = default_block(256, 0, 0);
    d.recon_after = 0;
    d.bv_cx = -120;
    d.bv_cy = 0;
    d.src_kind = 1;
    d.src_x = 32;
    d.src_y = 0;
    send_block(d);
    wait_idle();

    // first CTU of the next CTU row
    $display("  block (0,128): first block of a new CTU row over the old row's samples");
    d = default_block(0, 128, 1);
    d.recon_after = 0;
    d.bv_cx = 16;
    d.bv_cy = 0;
    d.src_kind = 1;
    d.src_x = 32;
    d.src_y = 0;
    send_block(d);
    wait_idle();

    // late_rec_old_row: picture 15 CTUs wide, last CTU of row 1, then row 2
    $display("  late_rec_old_row: beats of CTU 14 of the old row after the new row started");
    set_config(1, 4, 0, 0, 1, 8, 0, 0, 1, 1, 0, 0, 1, 1);
    d = default_block(1904, 240, 1);
    d.recon_after = 0;
    send_block(d);
    d = default_block(0, 256, 0);
    d.recon_after = 0;
    d.bv_cx = 112;
    d.bv_cy = 0;
    d.src_kind = 1;
    d.src_x = 1904;
    d.src_y = 132;
    b = blocks_generated;
    send_block(d);
    wait_issue(b, 0, edge_number);
    for (int y = 128; y < 160; y++)
      push_recon_row(1904, y, 1, 0);
    wait_idle();
    beat = blk_cand[b % 64][0].expected(0);
    if (beat[84])
      fail("bench: late_rec_old_row expects no valid block vector");
    check_counters();
  endtask

  // DR-2: temporal window fill order, window moves and fills sent ahead
  task automatic test_dr2_window();
    block_desc_t d;
    int edge_number;
    int first_fill;
    $display("dr2_window: TV groups of the first block after reset wait for its fill packet");
    set_config(2, 16, 0, 0, 1, 1, -24, -5, 2, 4, 0, 0, 1, 1);
    gap_ref = 100;
    zorder_start(0, 0, 0, 0, 4);
    d = zorder_next();
    d.recon_after = 0;
    send_block(d);
    cycles(400);
    first_fill = ref_beats_accepted;
    if (first_fill != 0 || groups_issued != 0)
      fail($sformatf("bench: fill held back, yet %0d fill beats and %0d groups", first_fill, groups_issued));
    gap_ref = 0;
    wait_idle();

    // window edges: the source copies the reference just inside or just outside a corner
    $display("  temporal window edges");
    set_config(2, 1, 0, 0, 1, 1, -72, -4, (144 + lanes - 1) / lanes, 8, 0, 0, 1, 1);
    for (int n = 0; n < 6; n++) begin
      int corners [6][2] = '{'{112, 0}, '{113, 0}, '{112, -1}, '{0, 48}, '{-1, 48}, '{0, 49}};
      bit [127:0] beat;
      int b;
      d = default_block(64, 64, 0);
      d.recon_after = 0;
      d.tv_cx = d.wx + corners[n][0] - d.bx;
      d.tv_cy = d.wy + corners[n][1] - d.by;
      d.tv_px = d.tv_cx;
      d.tv_py = d.tv_cy;
      d.src_kind = 3;
      d.src_x = d.wx + corners[n][0];
      d.src_y = d.wy + corners[n][1];
      b = blocks_generated;
      send_block(d);
      wait_idle();
      beat = blk_cand[b % 64][0].expected(5);
      if ((beat[83:64] == 0) != (n % 3 == 0))
        fail($sformatf("bench: window edge case %0d does not give the expected winner", n));
    end

    // TV-heavy mix following the window in z-order
    $display("  z-order window moves with a TV-heavy mix");
    set_config(7, 20, -36, -2, 1, 2, -24, -5, 2, 14, -12, -4, 1, 4);
    recon_zorder(0, 0, 0, 1, 0);
    run_blocks(15, 10);
    wait_idle();

    // fill_ahead: every second window jumps, and fills run ahead of the search
    $display("  fill_ahead: fills of later blocks overwrite words that queued blocks read");
    set_config(6, 8, 0, 0, 1, 1, -60, -24, 5, 12, -40, -10, 3, 4);
    for (int j = 0; j < 12; j++) begin
      d = zorder_next();
      if (j % 2 == 1) begin
        d.wx += 64;
        d.wy += 32;
      end
      d.tv_cx = 0;
      d.tv_cy = 0;
      d.pair_cx = 0;
      d.pair_cy = 0;
      wait_room(10);
      send_block(d);
    end
    wait_idle();

    // fill_ahead at the rectangle edges: the next packet rewrites only the first or the last row that a block's
    // TV groups read, and the candidate that matches the source reads that row
    set_config(3, 1, -40, -8, 2, 1, 0, 0, 1, 3, 0, 0, 1, 1);
    for (int edge_case = 0; edge_case < 4; edge_case++) begin
      int places [4][3] = '{'{1, 96, 66}, '{0, 80, 68}, '{1, 96, 72}, '{0, 80, 56}};
      bit bottom;
      string side;
      int wy;
      int first;
      int vy;
      bit [127:0] beat;
      bottom = places[edge_case][0];
      wy = places[edge_case][2];
      side = bottom ? "last" : "first";
      $display("  fill_ahead: next packet on the %s row of a block's temporal read rectangle, window rows %0d to %0d",
               side, wy % 64, (wy + 63) % 64);
      d = default_block(336, places[edge_case][1], zg_tag);
      d.recon_after = 0;
      d.wy = wy;
      send_block(d);
      wait_idle();

      // the block whose rectangle ends (or starts) at the window edge
      vy = bottom ? wy + 48 - d.by : wy - d.by;
      d.tv_cx = 0;
      d.tv_cy = bottom ? vy - 2 : vy;
      d.tv_px = 5;
      d.tv_py = vy;
      d.src_kind = 3;
      d.src_x = d.bx + 5;
      d.src_y = d.by + vy;
      first = blocks_generated;
      send_block(d);

      // the next block moves its window by one row over that row
      d = default_block(d.bx, d.by, d.tag);
      d.recon_after = 0;
      d.wy = wy + (bottom ? -1 : 1);
      send_block(d);
      wait_idle();
      $display("    last TV group of block %0d issued at edge %0d, last fill beat of block %0d accepted at edge %0d",
               first, blk_last_issue[first % 64], first + 1, ref_last_edge[(first + 1) % 64]);
      beat = blk_cand[first % 64][0].expected(5);
      if (!beat[84] || beat[83:64] != 0 || $signed(beat[31:16]) != vy)
        fail($sformatf("bench: the edge row candidate is not the expected winner: %s", beat_text(beat)));
    end
    check_counters();
  endtask
