// Tests: write-deadline claims

  // Two beats for one bank, accepted on consecutive edges while a group reads that bank every second row. The
  // second beat waits in the write buffer until the first has left the write register, so in one of the two
  // read phases it is still unwritten two edges before its deadline and must claim the bank.
  task automatic test_claims();
    block_desc_t d;
    int edge_number;
    int b;
    int row;
    int pad_row;
    int pads;
    int first_edge;
    int second_edge;
    int stalls [2];
    logic [31:0] stalls_start;
    logic [31:0] stalls_end;
    int copy_rows [8] = '{8, 24, 40, 56, 72, 88, 104, 112};
    int y;
    bit [127:0] beat;
    $display("claims: two beats into one bank of a read group, in both read phases and at each buffer entry");
    set_config(1, 4, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1);

    // clear the frontier, then write rows 0 to 31 of word columns 0 to 3
    d = default_block(192, 64, 0);
    d.recon_after = 0;
    send_block(d);
    wait_issue(0, 0, edge_number);
    for (y = 0; y < 32; y++)
      for (int column = 0; column < 4; column++)
        push_recon_row(16 * column, y, 0, 0);
    wait (rec_queue.size() == 0);
    wait_idle();

    row = 0;
    pad_row = 0;
    for (int entry = 0; entry < 4; entry++) begin
      for (int phase = 0; phase < 2; phase++) begin
        // pad word column 12 so that the second beat takes this buffer entry
        pads = wrap(entry - 1 - rec_beats_accepted, 4);
        for (int n = 0; n < pads; n++) begin
          push_recon_row(192, pad_row, 0, 0);
          pad_row++;
        end
        wait (rec_queue.size() == 0);
        cycles(20);
        reg_read(12'h04C, stalls_start);

        // lane 11 copies the source exactly, so its bottom-right sum must survive the stalled row slot
        d = default_block(192, 64, 0);
        d.recon_after = 0;
        d.bv_cx = 16 - d.bx;
        d.bv_cy = 8 - d.by;
        d.bv_px = d.bv_cx + 11;
        d.bv_py = d.bv_cy;
        d.src_kind = 1;
        d.src_x = 27;
        d.src_y = 8;
        b = blocks_generated;
        send_block(d);

        // race word columns 5 and 9 of bank pair 1; the row alternates between trials, and so does the read phase
        wait_issue(b, 0, edge_number);
        push_recon_row(80, row, 0, edge_number + 4);
        push_recon_row(144, row, 0, edge_number + 5);
        wait (rec_queue.size() == 0);
        first_edge = fr_edge[5][fr_edge[5].size() - 1];
        second_edge = fr_edge[9][fr_edge[9].size() - 1];
        wait_idle();
        reg_read(12'h04C, stalls_end);
        stalls[phase] = int'(stalls_end - stalls_start);
        $display("  entry %0d, row %0d: issue at edge %0d, beats accepted at edges %0d and %0d, %0d stall",
                 entry, row, edge_number, first_edge, second_edge, stalls[phase]);
        if (first_edge != edge_number + 4 || second_edge != edge_number + 5)
          fail("bench: the two beats were not accepted 4 and 5 edges after the issue");
        beat = blk_cand[b % 64][0].expected(4);
        if (!beat[84] || $signed(beat[15:0]) != d.bv_cx + 11 || beat[83:64] != 0)
          fail($sformatf("bench: lane 11 is not the expected bottom-right winner: %s", beat_text(beat)));
        row++;
      end

      // check that exactly one read phase claimed the bank
      if (stalls[0] + stalls[1] != 1 || stalls[0] > 1 || stalls[1] > 1)
        fail($sformatf("buffer entry %0d: STALLS rose by %0d and %0d in the two read phases, expected 1 in one of them",
                       entry, stalls[0], stalls[1]));
    end

    // One beat a cycle into word column 5 while ten groups read bank pair 1. Each group boundary repeats the
    // row parity, so the write register falls behind until every beat needs its claim.
    $display("  one beat a cycle into word column 5, rows 8 to 127, across ten group boundaries");
    set_config(1, 4, 0, 0, 1, 10, 0, 0, 1, 1, 0, 0, 1, 1);
    reg_read(12'h04C, stalls_start);
    d = default_block(192, 64, 0);
    d.recon_after = 0;
    d.bv_cx = 16 - d.bx;
    d.bv_cy = -d.by;
    b = blocks_generated;
    send_block(d);
    wait_issue(b, 0, edge_number);
    for (y = 8; y < 128; y++)
      push_recon_row(80, y, 0, edge_number + 4);
    wait_idle();
    reg_read(12'h04C, stalls_end);
    $display("  %0d stalls during the stream", stalls_end - stalls_start);

    // copy the streamed rows, so a write that is lost or overwritten in the buffer changes a winner
    set_config(1, 4, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1);
    foreach (copy_rows[n]) begin
      y = copy_rows[n];
      d = default_block(192, 64, 0);
      d.recon_after = 0;
      d.bv_cx = 80 - 11 - d.bx;
      d.bv_cy = y - d.by;
      d.bv_px = d.bv_cx + 11;
      d.bv_py = d.bv_cy;
      d.src_kind = 1;
      d.src_x = 80;
      d.src_y = y;
      b = blocks_generated;
      send_block(d);
      wait_idle();
      beat = blk_cand[b % 64][0].expected(0);
      if (!beat[84] || $signed(beat[15:0]) != d.bv_cx + 11 || beat[83:64] != 0)
        fail($sformatf("bench: the streamed rows are not the expected winner: %s", beat_text(beat)));
    end
    check_counters();
  endtask
