// Stream drivers for the source, seed, fill and reconstruction ports

  typedef struct {
    logic [127:0] data;
    bit           last;
    int           block;
  } src_beat_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    int          block;
  } seed_beat_t;

  typedef struct {
    logic [255:0] data;
    logic [7:0]   addr;
    bit           last;
    int           block;
  } ref_beat_t;

  typedef struct {
    logic [127:0] data;
    logic [11:0]  addr;
    int           at;
  } rec_beat_t;

  src_beat_t  src_queue [$];
  seed_beat_t seed_queue [$];
  ref_beat_t  ref_queue [$];
  rec_beat_t  rec_queue [$];

  // percent of cycles in which a driver leaves valid low between beats
  int gap_src;
  int gap_seed;
  int gap_ref;
  int gap_rec;

  // res_ready control: percent of low cycles, or forced low
  int res_gap;
  bit res_hold;

  // transfers are discarded from the reset pin falling until the test restarts traffic
  bit core_discard;
  bit core_hold;
  bit reg_discard;

  // handshake counters and times
  int src_rows_accepted;
  int seed_beats_accepted;
  int ref_beats_accepted;
  int rec_beats_accepted;
  int rec_last_edge;
  int ref_last_edge [64];
  int seed_last_edge [64];

  // pick a gap
  function automatic bit take_gap(int percent);
    if (percent <= 0)
      return 0;
    return $urandom_range(99) < percent;
  endfunction

  // source rows
  task automatic src_edge();
    bit accepted;
    accepted = at_edge.src_valid === 1'b1 && at_edge.src_ready === 1'b1;
    if (accepted && !core_discard && src_queue.size() > 0) begin
      src_queue.pop_front();
      src_rows_accepted++;
    end
    if (core_discard && at_edge.src_valid === 1'b1) begin
      // hold the beat through the reset
    end else if (src_queue.size() > 0
                 && ((at_edge.src_valid === 1'b1 && !accepted) || core_hold || !take_gap(gap_src))) begin
      drive.src_valid = 1'b1;
      drive.src_data = src_queue[0].data;
      drive.src_last = src_queue[0].last;
    end else begin
      drive.src_valid = 1'b0;
    end
  endtask

  // seed packets
  task automatic seed_edge();
    bit accepted;
    accepted = at_edge.seed_valid === 1'b1 && at_edge.seed_ready === 1'b1;
    if (accepted && !core_discard && seed_queue.size() > 0) begin
      if (seed_queue[0].last)
        seed_last_edge[seed_queue[0].block % 64] = cycle;
      seed_queue.pop_front();
      seed_beats_accepted++;
    end
    if (core_discard && at_edge.seed_valid === 1'b1) begin
    end else if (seed_queue.size() > 0
                 && ((at_edge.seed_valid === 1'b1 && !accepted) || core_hold || !take_gap(gap_seed))) begin
      drive.seed_valid = 1'b1;
      drive.seed_data = seed_queue[0].data;
      drive.seed_last = seed_queue[0].last;
    end else begin
      drive.seed_valid = 1'b0;
    end
  endtask

  // fill packets
  task automatic ref_edge();
    bit accepted;
    accepted = at_edge.ref_valid === 1'b1 && at_edge.ref_ready === 1'b1;
    if (accepted && !core_discard && ref_queue.size() > 0) begin
      if (ref_queue[0].last)
        ref_last_edge[ref_queue[0].block % 64] = cycle;
      ref_queue.pop_front();
      ref_beats_accepted++;
    end
    if (core_discard && at_edge.ref_valid === 1'b1) begin
    end else if (ref_queue.size() > 0
                 && ((at_edge.ref_valid === 1'b1 && !accepted) || core_hold || !take_gap(gap_ref))) begin
      drive.ref_valid = 1'b1;
      drive.ref_data = ref_queue[0].data;
      drive.ref_addr = ref_queue[0].addr;
      drive.ref_last = ref_queue[0].last;
    end else begin
      drive.ref_valid = 1'b0;
    end
  endtask

  // reconstruction writes; a beat with a time is accepted at that edge at the earliest
  task automatic rec_edge();
    bit accepted;
    accepted = at_edge.rec_valid === 1'b1 && at_edge.rec_ready === 1'b1;
    if (accepted && !core_discard && rec_queue.size() > 0) begin
      rec_accept(rec_queue[0], cycle);
      rec_queue.pop_front();
      rec_beats_accepted++;
      rec_last_edge = cycle;
    end
    if (core_discard && at_edge.rec_valid === 1'b1) begin
    end else if (rec_queue.size() > 0 && rec_queue[0].at <= cycle + 1
                 && ((at_edge.rec_valid === 1'b1 && !accepted) || core_hold || !take_gap(gap_rec))) begin
      drive.rec_valid = 1'b1;
      drive.rec_data = rec_queue[0].data;
      drive.rec_addr = rec_queue[0].addr;
    end else begin
      drive.rec_valid = 1'b0;
    end
  endtask

  // result ready
  task automatic res_ready_edge();
    if (res_hold)
      drive.res_ready = 1'b0;
    else
      drive.res_ready = !take_gap(res_gap);
  endtask

  // empty every stream queue
  task automatic clear_streams();
    src_queue.delete();
    seed_queue.delete();
    ref_queue.delete();
    rec_queue.delete();
  endtask

  function automatic bit streams_empty();
    return src_queue.size() == 0 && seed_queue.size() == 0 && ref_queue.size() == 0
        && rec_queue.size() == 0;
  endfunction

  // wait until the monitors have finished the next clk edge
  task automatic after_edge();
    int target;
    target = edges_done + 1;
    wait (edges_done >= target);
  endtask

  // wait for a number of clk edges
  task automatic cycles(int n);
    repeat (n) after_edge();
  endtask
