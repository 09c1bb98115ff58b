// Scoreboard: register snapshots, reconstruction frontier, group issue and result checks

  // register history
  typedef struct {
    int    lo;
    int    hi;
    regs_t value;
    bit    dropped;
  } reg_entry_t;

  reg_entry_t reg_hist [$];

  function automatic int reg_history_push(int lo, regs_t value);
    reg_entry_t entry;
    entry.lo = lo;
    entry.hi = 32'h7fff_ffff;
    entry.value = value;
    entry.dropped = 0;
    reg_hist.push_back(entry);
    return reg_hist.size() - 1;
  endfunction

  function automatic void reg_history_close(int index, int hi);
    if (hi < reg_hist[index].hi)
      reg_hist[index].hi = hi;
  endfunction

  function automatic void reg_history_drop(int index);
    reg_hist[index].dropped = 1;
  endfunction

  // register values that a snapshot taken between edges s and e may have used
  function automatic void reg_candidates(int s, int e, ref regs_t values [$]);
    int first;
    bit seen;
    first = 0;
    values.delete();
    foreach (reg_hist[j])
      if (!reg_hist[j].dropped && reg_hist[j].hi <= s)
        first = j;
    for (int j = first; j < reg_hist.size(); j++) begin
      if (reg_hist[j].dropped || (j > first && reg_hist[j].lo > e))
        continue;
      seen = 0;
      foreach (values[v])
        if (values[v] == reg_hist[j].value)
          seen = 1;
      if (!seen)
        values.push_back(reg_hist[j].value);
    end
  endfunction

  // block records, indexed by block number mod 64
  seed_t      blk_seed [64];
  bit         blk_recon_after [64];
  block_check blk_cand [64][$];
  int         blk_alive [64];
  int         blk_slots [64];
  int         blk_pulses [64];
  int         blk_first_issue [64];
  int         blk_last_issue [64];
  int         blk_results [64];
  int         blk_first_result [64];
  int         blk_last_result [64];
  int         blk_either [64];
  int         blk_snapshot [64];

  int blocks_generated;
  int issue_block;
  int blocks_done;
  int groups_issued;
  int blocks_finished_total;
  int either_total;
  int snapshot_choices;
  int snapshot_first;
  int snapshot_last;
  int issue_edges [$];
  int first_result_edges [$];

  // reset state seen by the monitors
  bit core_checking;
  bit reg_out_of_reset;
  int core_release_edge;
  int core_fall_edge;
  int core_rise_edge;
  int reg_fall_edge;
  int reg_rise_edge;
  bit [3:0] core_ready_seen;
  bit [2:0] reg_ready_seen;

  // reconstruction frontier log, one queue per word column
  int fr_edge [16][$];
  int fr_row [16][$];
  bit fr_tag [16][$];
  int clear_lo [16];
  int clear_hi [16];

  // take a reconstruction beat into the image and the frontier log
  function automatic void rec_accept(rec_beat_t beat, int edge_number);
    int row;
    int word;
    row = int'(beat.addr[10:4]);
    word = int'(beat.addr[3:0]);
    for (int j = 0; j < 16; j++)
      ibc_img[row * 256 + word * 16 + j] = beat.data[8*j +: 8];
    fr_edge[word].push_back(edge_number);
    fr_row[word].push_back(row);
    fr_tag[word].push_back(beat.addr[11]);
  endfunction

  // frontier bounds at issue edge i: beats that surely count and beats that may count
  function automatic void frontier_bounds(int i, bit tag, output frontier_t low, output frontier_t high);
    int count_low;
    int count_high;
    for (int w = 0; w < 16; w++) begin
      count_low = 0;
      count_high = 0;
      for (int k = 0; k < fr_edge[w].size(); k++) begin
        if (fr_tag[w][k] != tag)
          continue;
        if (fr_edge[w][k] <= i && fr_edge[w][k] + 6 >= clear_lo[w] && fr_row[w][k] + 1 > count_high)
          count_high = fr_row[w][k] + 1;
        if (fr_edge[w][k] <= i - 7 && fr_edge[w][k] > clear_hi[w] && fr_row[w][k] + 1 > count_low)
          count_low = fr_row[w][k] + 1;
      end
      low[w] = 8'(count_low);
      high[w] = 8'(count_high);
    end
  endfunction

  // clear frontier columns at a block's snapshot, taken between edges s and e
  function automatic void frontier_clear(int b, int s, int e);
    seed_t seed;
    seed_t prev;
    int first;
    int count;
    seed = blk_seed[b % 64];
    first = 0;
    count = 0;
    if (b == 0) begin
      count = 16;
    end else begin
      prev = blk_seed[(b - 1) % 64];
      if (seed_tag(seed) != seed_tag(prev)) begin
        count = 16;
      end else if ((seed_bx(seed) >> 7) != (seed_bx(prev) >> 7) || (seed_by(seed) >> 7) != (seed_by(prev) >> 7)) begin
        first = ((seed_bx(seed) >> 7) & 1) * 8;
        count = 8;
      end
    end
    for (int w = first; w < first + count; w++) begin
      clear_lo[w] = s;
      clear_hi[w] = e;
    end
  endfunction

  // first issue of a block: snapshot candidates and frontier clears
  task automatic start_block(int b, int i);
    regs_t values [$];
    block_check check;
    int k;
    int s;
    k = b % 64;
    s = b == 0 ? core_release_edge : blk_last_issue[(b - 1) % 64] + 1;
    if (seed_last_edge[k] < 0 || seed_last_edge[k] >= i)
      fail($sformatf("block %0d issued at edge %0d before its seed packet arrived", b, i));
    else if (seed_last_edge[k] > s)
      s = seed_last_edge[k];
    reg_candidates(s, i, values);
    blk_cand[k].delete();
    foreach (values[v]) begin
      check = new(blk_seed[k], values[v], k);
      blk_cand[k].push_back(check);
    end
    blk_alive[k] = (1 << values.size()) - 1;
    blk_slots[k] = blk_cand[k][0].slots();
    for (int c = 0; c < blk_cand[k].size(); c++)
      if (blk_cand[k][c].slots() != blk_slots[k])
        fail($sformatf("bench: register writes around block %0d change its group count", b));
    blk_pulses[k] = 0;
    blk_first_issue[k] = i;
    blk_results[k] = 0;
    if (b >= 2 && (blocks_done < b - 1 || blk_last_result[(b - 2) % 64] > i))
      fail($sformatf("block %0d issued at edge %0d before the results of block %0d left", b, i, b - 2));
    frontier_clear(b, s, i);
  endtask

  // one res_issue pulse, for issue edge i
  task automatic issue_seen(int i);
    int b;
    int k;
    int group;
    int list;
    frontier_t low;
    frontier_t high;
    if (issue_block < 0 || blk_pulses[issue_block % 64] >= blk_slots[issue_block % 64]) begin
      if (issue_block + 1 >= blocks_generated) begin
        fail($sformatf("res_issue at edge %0d for a block that was never sent", i));
        return;
      end
      issue_block++;
      start_block(issue_block, i);
    end
    b = issue_block;
    k = b % 64;
    group = blk_pulses[k];
    list = blk_cand[k][0].slot_list(group);
    if (verbose >= 1)
      $display("cycle %0d: issue edge %0d, block %0d group %0d of %0d, list %0d", cycle, i, b, group, blk_slots[k], list);
    if ((list == 1 || list == 2) && (ref_last_edge[k] < 0 || ref_last_edge[k] >= i))
      fail($sformatf("block %0d group %0d (temporal) issued at edge %0d before its fill packet", b, group, i));
    frontier_bounds(i, seed_tag(blk_seed[k]), low, high);
    if (verbose >= 3)
      $display("  frontier at edge %0d: low %p high %p", i, low, high);
    for (int c = 0; c < blk_cand[k].size(); c++)
      blk_cand[k][c].score_group(group, low, high);
    blk_pulses[k]++;
    blk_last_issue[k] = i;
    last_progress = cycle;
    groups_issued++;
    issue_edges.push_back(i);
  endtask

  task automatic issue_edge();
    if (core_checking && !core_discard) begin
      if ($isunknown(at_edge.res_issue))
        fail("res_issue is unknown");
      else if (at_edge.res_issue)
        issue_seen(cycle - 2);
    end
  endtask

  // decoded result fields for messages
  function automatic string beat_text(logic [127:0] beat);
    return $sformatf("list %0d part %0d found %b allowed %b cost %0d v (%0d,%0d) tv (%0d,%0d) block (%0d,%0d) raw %h",
                     beat[87:86], beat[90:88], beat[84], beat[85], beat[83:64],
                     $signed(beat[15:0]), $signed(beat[31:16]), $signed(beat[47:32]), $signed(beat[63:48]),
                     beat[108:96], beat[124:112], beat);
  endfunction

  // one result beat
  task automatic result_seen(logic [127:0] beat, logic last);
    int b;
    int k;
    int n;
    int alive;
    b = blocks_done;
    k = b % 64;
    if (b >= blocks_generated || b > issue_block || blk_pulses[k] < blk_slots[k]) begin
      fail($sformatf("result beat before every group of block %0d issued: %s", b, beat_text(beat)));
      return;
    end
    n = blk_results[k];
    if (n == 0) begin
      blk_first_result[k] = cycle;
      first_result_edges.push_back(cycle);
    end
    if (last !== (n == 14))
      fail($sformatf("block %0d beat %0d: res_last is %b", b, n, last));
    alive = blk_alive[k];
    for (int c = 0; c < blk_cand[k].size(); c++)
      if (alive[c] && !blk_cand[k][c].accepts(n, beat))
        alive[c] = 0;
    if (alive == 0 && blk_alive[k] != 0) begin
      fail($sformatf("block %0d (%0d,%0d) beat %0d:\n    expected %s\n    actual   %s", b,
                     seed_bx(blk_seed[k]), seed_by(blk_seed[k]), n,
                     beat_text(blk_cand[k][0].expected(n)), beat_text(beat)));
      if (blk_cand[k].size() > 1)
        $display("    (%0d register snapshots were possible)", blk_cand[k].size());
    end
    blk_alive[k] = alive;
    blk_results[k] = n + 1;
    last_progress = cycle;
    if (n == 14) begin
      blk_last_result[k] = cycle;
      for (int c = 0; c < blk_cand[k].size(); c++)
        blk_either[k] += blk_cand[k][c].either_count();
      either_total += blk_either[k];
      blk_snapshot[k] = 0;
      if (blk_cand[k].size() > 1) begin
        snapshot_choices++;
        blk_snapshot[k] = 3;
        if (alive == 1) begin
          snapshot_first++;
          blk_snapshot[k] = 1;
        end else if (alive == 1 << (blk_cand[k].size() - 1)) begin
          snapshot_last++;
          blk_snapshot[k] = 2;
        end
      end
      blocks_done++;
      blocks_finished_total++;
      if (blk_recon_after[k])
        push_recon_block(seed_bx(blk_seed[k]), seed_by(blk_seed[k]), seed_tag(blk_seed[k]), 0);
    end
  endtask

  task automatic result_edge();
    if (core_checking && !core_discard) begin
      if ($isunknown({at_edge.res_valid, at_edge.src_ready, at_edge.rec_ready, at_edge.ref_ready, at_edge.seed_ready}))
        fail("unknown ready or valid output of the core domain");
      else if (at_edge.res_valid && at_edge.res_ready === 1'b1)
        result_seen(at_edge.res_data, at_edge.res_last);
    end
  endtask

  // ready and valid outputs stay low while a reset is in force
  task automatic reset_check_edge();
    // the bench holds a transfer on every port of a domain as its reset pin falls
    if (core_fall_edge > 0 && cycle == core_fall_edge + 1 && {at_edge.src_valid, at_edge.seed_valid,
        at_edge.ref_valid, at_edge.rec_valid} !== 4'hF)
      fail("bench: valid not high on every core input as rst_n fell");
    if (reg_fall_edge > 0 && cycle == reg_fall_edge + 2 && axil_busy && {at_edge.axil_awvalid,
        at_edge.axil_wvalid} !== 2'b11)
      fail("bench: AXI4-Lite write valid not high as reg_rst_n fell");
    if (core_fall_edge >= 0 && cycle >= core_fall_edge + 6 && cycle <= core_rise_edge + 2) begin
      if ({at_edge.src_ready, at_edge.rec_ready, at_edge.ref_ready, at_edge.seed_ready, at_edge.res_valid} !== 5'b0)
        fail($sformatf("core domain in reset: ready or valid output not low (src %b rec %b ref %b seed %b res_valid %b)",
                       at_edge.src_ready, at_edge.rec_ready, at_edge.ref_ready, at_edge.seed_ready, at_edge.res_valid));
    end
    if (core_rise_edge >= 0 && cycle > core_rise_edge && cycle <= core_rise_edge + 9)
      core_ready_seen |= {at_edge.src_ready === 1'b1, at_edge.rec_ready === 1'b1, at_edge.ref_ready === 1'b1,
          at_edge.seed_ready === 1'b1};
    if (core_rise_edge >= 0 && cycle == core_rise_edge + 9 && (core_ready_seen != 4'hF || at_edge.rec_ready !== 1'b1))
      fail($sformatf("ready outputs not high within 8 cycles after rst_n rose (seen src/rec/ref/seed %b)",
                     core_ready_seen));
    if (reg_fall_edge >= 0 && cycle >= reg_fall_edge + 10 && cycle <= reg_rise_edge + 2) begin
      if ({at_edge.axil_awready, at_edge.axil_wready, at_edge.axil_arready, at_edge.axil_bvalid,
          at_edge.axil_rvalid} !== 5'b0)
        fail("register domain in reset: AXI4-Lite ready or valid output not low");
    end
    if (reg_rise_edge >= 0 && cycle > reg_rise_edge && cycle <= reg_rise_edge + 18)
      reg_ready_seen |= {at_edge.axil_awready === 1'b1, at_edge.axil_wready === 1'b1, at_edge.axil_arready === 1'b1};
    if (reg_rise_edge >= 0 && cycle == reg_rise_edge + 18 && reg_ready_seen != 3'b111)
      fail($sformatf("AXI4-Lite ready outputs not high within 8 reg_clk cycles after reg_rst_n rose (seen %b)",
                     reg_ready_seen));
  endtask

  // forget every block and frontier entry, as a core reset does
  task automatic scoreboard_core_reset();
    blocks_generated = 0;
    issue_block = -1;
    blocks_done = 0;
    groups_issued = 0;
    for (int w = 0; w < 16; w++) begin
      fr_edge[w].delete();
      fr_row[w].delete();
      fr_tag[w].delete();
      clear_lo[w] = 0;
      clear_hi[w] = 0;
    end
    for (int k = 0; k < 64; k++) begin
      ref_last_edge[k] = -1;
      seed_last_edge[k] = -1;
      blk_cand[k].delete();
    end
  endtask
