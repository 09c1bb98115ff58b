// Tests: reset assertion timing, stale CTU columns, writes at their deadline

  // Reset assertion passes the synchronizer, so it takes effect two to four edges after the pin falls. rec_ready is
  // high outside reset, and must still be high at the first edge after the pin has fallen.
  task automatic reset_assert_edge();
    if (core_fall_edge > 0 && cycle == core_fall_edge + 1 && at_edge.rec_ready !== 1'b1)
      fail("rec_ready low at the first edge after rst_n fell: reset assertion did not pass the synchronizer");
  endtask

  // stale_ctu: the first block of the third CTU in a row reads word columns that the first CTU wrote
  task automatic test_stale_ctu();
    block_desc_t d;
    int edge_number;
    int b;
    bit [127:0] beat;
    $display("  stale_ctu: block (256,384) over word columns last written by CTU 0 of its row");
    set_config(1, 4, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1);

    // first block of CTU row 3, then CTU 0 of that row written completely
    d = default_block(0, 384, 1);
    d.recon_after = 0;
    b = blocks_generated;
    send_block(d);
    wait_issue(b, 0, edge_number);
    for (int column = 0; column < 8; column++)
      for (int y = 384; y < 512; y++)
        push_recon_row(16 * column, y, 1, 0);
    wait (rec_queue.size() == 0);
    wait_idle();

    // first block of CTU 1, with nothing written there
    d = default_block(128, 384, 1);
    d.recon_after = 0;
    send_block(d);
    wait_idle();

    // Block (256,384) starts CTU 2. Its lanes reach x = 284 to 310, beside the block, in word columns 1 to 3, which
    // hold CTU 0's samples. The source copies those samples, so a column left uncleared gives a zero SAD at (+32,0).
    d = default_block(256, 384, 1);
    d.recon_after = 0;
    d.bv_cx = 28;
    d.bv_cy = 0;
    d.bv_px = 32;
    d.bv_py = 0;
    d.src_kind = 1;
    d.src_x = 32;
    d.src_y = 384;
    b = blocks_generated;
    send_block(d);
    wait_idle();
    beat = blk_cand[b % 64][0].expected(0);
    if (beat[84])
      fail("bench: stale_ctu expects no valid block vector");
    check_counters();
  endtask

  // deadline_race: a reconstruction beat that waits behind a burst into its bank pair is timed against the group
  // that reads it. Word column 7 is 19 rows high after dr1_recon and its neighbours 64, so each trial adds one row
  // of column 7 after a burst into columns 3 and 11, which share its bank pair, and races it against group 3.
  // A burst of three or four pairs of beats keeps the writes of the pair waiting until their deadline.
  task automatic test_deadline_race();
    block_desc_t d;
    int trials [12][3] = '{'{3, 0, -5}, '{3, 0, -4}, '{3, 1, -4}, '{3, 1, -3}, '{4, 0, -3}, '{4, 0, -2},
                           '{4, 1, -2}, '{3, 0, -6}, '{3, 1, -5}, '{4, 0, -4}, '{4, 1, -3}, '{2, 1, -4}};
    int column;
    int row;
    int burst_row;
    int pairs;
    int raced_edge;
    int issue1;
    int issue3;
    int accepted;
    int b;
    int exact_count;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    bit [127:0] beat;
    $display("  deadline_race: a beat behind a burst into its bank pair, timed against the group that reads it");
    set_config(1, 0, 0, 0, 1, 4, 0, 0, 1, 1, 0, 0, 1, 1);
    column = 7;
    burst_row = 64;
    exact_count = 0;
    reg_read(12'h04C, stalls_before);
    for (int trial = 0; trial < 12; trial++) begin
      row = 19 + trial;

      // group 3 reads rows row - 15 to row, and its lane 8 copies the source
      d = default_block(240, 112, 0);
      d.recon_after = 0;
      d.bv_cx = 16 * column - 8 - 240;
      d.bv_cy = row - 18 - 112;
      d.bv_px = d.bv_cx;
      d.bv_py = d.bv_cy;
      d.src_kind = 1;
      d.src_x = 16 * column;
      d.src_y = row - 15;
      b = blocks_generated;
      send_block(d);

      // Send the burst on the edges just before the raced beat, one pair more where that gives its last row the
      // parity that the trial asks for, the raced row's or the other.
      wait_issue(b, 1, issue1);
      pairs = trials[trial][0];
      if (((burst_row + pairs - 1) % 2 == row % 2) != trials[trial][1])
        pairs++;
      raced_edge = issue1 + 32 + trials[trial][2];
      for (int k = 0; k < pairs; k++) begin
        push_recon_row(48, burst_row + k, 0, raced_edge - 2 * pairs + 2 * k);
        push_recon_row(176, burst_row + k, 0, raced_edge - 2 * pairs + 1 + 2 * k);
      end
      burst_row += pairs;
      push_recon_row(16 * column, row, 0, raced_edge);
      wait_issue(b, 3, issue3);
      wait (rec_queue.size() == 0);
      accepted = rec_last_edge;
      $display("    row %0d after %0d pairs: group issued at edge %0d, row beat accepted at edge %0d (issue - beat = %0d)",
               row, pairs, issue3, accepted, issue3 - accepted);
      wait_idle();
      beat = blk_cand[b % 64][0].expected(0);
      if (issue3 - accepted >= 7) begin
        exact_count += issue3 - accepted == 7;
        if (beat[83:64] != 0 || !beat[84])
          fail($sformatf("bench: the raced candidate is not the expected winner: %s", beat_text(beat)));
      end
    end
    reg_read(12'h04C, stalls_after);
    $display("    %0d trials at exactly 7 edges, STALLS rose by %0d", exact_count, stalls_after - stalls_before);
    if (exact_count == 0 || stalls_after == stalls_before)
      fail($sformatf("no trial at exactly 7 edges behind a write deadline (at 7 edges: %0d, stalls: %0d)",
                     exact_count, stalls_after - stalls_before));
    check_counters();
  endtask
