// jaleo-me reference model

package jme_model;

  // lanes of the engine, as its INFO register reports them
  int lanes = 24;
  localparam int COST_MAX = (1 << 20) - 1;
  localparam int SLOTS = 64;

  // register words, in the order of their offsets
  localparam int R_CTRL = 0;
  localparam int R_LAMBDA = 1;
  localparam int R_BV_OFFSET = 2;
  localparam int R_BV_GROUPS = 3;
  localparam int R_TV_OFFSET = 4;
  localparam int R_TV_GROUPS = 5;
  localparam int R_PAIR_OFFSET = 6;
  localparam int R_PAIR_GROUPS = 7;
  localparam int NREGS = 8;

  typedef bit [NREGS-1:0][31:0] regs_t;
  typedef bit [3:0][63:0] seed_t;
  typedef bit [15:0][7:0] frontier_t;

  // reconstruction image (rows mod 128, columns mod 256), window and source per block slot
  bit [7:0] ibc_img [32768];
  bit [7:0] win_img [SLOTS * 8192];
  bit [7:0] src_img [SLOTS * 256];

  // register map
  function automatic bit [11:0] reg_offset(int r);
    case (r)
      R_CTRL:        return 12'h000;
      R_LAMBDA:      return 12'h004;
      R_BV_OFFSET:   return 12'h010;
      R_BV_GROUPS:   return 12'h014;
      R_TV_OFFSET:   return 12'h018;
      R_TV_GROUPS:   return 12'h01C;
      R_PAIR_OFFSET: return 12'h020;
      default:       return 12'h024;
    endcase
  endfunction

  function automatic bit [31:0] reg_fields(int r);
    case (r)
      R_CTRL:                               return 32'h0000_0007;
      R_LAMBDA:                             return 32'h0000_FFFF;
      R_BV_OFFSET, R_TV_OFFSET, R_PAIR_OFFSET: return 32'h0FFF_0FFF;
      default:                              return 32'h0000_0F0F;
    endcase
  endfunction

  function automatic bit [31:0] reg_default(int r);
    case (r)
      R_CTRL:                               return 32'h0000_0007;
      R_LAMBDA:                             return 32'h0000_0010;
      R_BV_OFFSET, R_TV_OFFSET, R_PAIR_OFFSET: return 32'h0000_0000;
      default:                              return 32'h0000_0101;
    endcase
  endfunction

  // register word index of a read-write offset, or -1
  function automatic int reg_index(bit [11:0] addr);
    for (int r = 0; r < NREGS; r++)
      if (reg_offset(r) == addr)
        return r;
    return -1;
  endfunction

  function automatic regs_t regs_default();
    regs_t v;
    for (int r = 0; r < NREGS; r++)
      v[r] = reg_default(r);
    return v;
  endfunction

  function automatic int sext16(bit [15:0] v);
    return int'($signed(v));
  endfunction

  function automatic int sext12(bit [11:0] v);
    return int'($signed(v));
  endfunction

  // seed fields
  function automatic int seed_bx(seed_t s);
    return int'(s[0][12:0]);
  endfunction

  function automatic int seed_by(seed_t s);
    return int'(s[0][28:16]);
  endfunction

  function automatic bit seed_vvc(seed_t s);
    return s[0][13];
  endfunction

  function automatic bit seed_tag(seed_t s);
    return s[0][14];
  endfunction

  function automatic int seed_wx(seed_t s);
    return sext16(s[0][47:32]);
  endfunction

  function automatic int seed_wy(seed_t s);
    return sext16(s[0][63:48]);
  endfunction

  // search centre of a list (the pair list searches around its TV centre)
  function automatic int seed_centre_x(seed_t s, int list);
    case (list)
      0:       return sext16(s[1][15:0]);
      1:       return sext16(s[2][15:0]);
      default: return sext16(s[3][47:32]);
    endcase
  endfunction

  function automatic int seed_centre_y(seed_t s, int list);
    case (list)
      0:       return sext16(s[1][31:16]);
      1:       return sext16(s[2][31:16]);
      default: return sext16(s[3][63:48]);
    endcase
  endfunction

  // predictor of list 0 (BV) or 1 (TV)
  function automatic int seed_pred_x(seed_t s, int list);
    return list == 0 ? sext16(s[1][47:32]) : sext16(s[2][47:32]);
  endfunction

  function automatic int seed_pred_y(seed_t s, int list);
    return list == 0 ? sext16(s[1][63:48]) : sext16(s[2][63:48]);
  endfunction

  function automatic int seed_pair_bv_x(seed_t s);
    return sext16(s[3][15:0]);
  endfunction

  function automatic int seed_pair_bv_y(seed_t s);
    return sext16(s[3][31:16]);
  endfunction

  // register fields of a list
  function automatic int list_ox(regs_t r, int list);
    return sext12(r[R_BV_OFFSET + 2 * list][11:0]);
  endfunction

  function automatic int list_oy(regs_t r, int list);
    return sext12(r[R_BV_OFFSET + 2 * list][27:16]);
  endfunction

  function automatic int list_cols(regs_t r, int list);
    return int'(r[R_BV_GROUPS + 2 * list][3:0]);
  endfunction

  function automatic int list_rows(regs_t r, int list);
    return int'(r[R_BV_GROUPS + 2 * list][11:8]);
  endfunction

  function automatic int list_groups(regs_t r, int list);
    if (!r[R_CTRL][list])
      return 0;
    return list_cols(r, list) * list_rows(r, list);
  endfunction

  // groups of a block; a block without groups still takes one slot
  function automatic int block_groups(regs_t r);
    return list_groups(r, 0) + list_groups(r, 1) + list_groups(r, 2);
  endfunction

  function automatic int block_slots(regs_t r);
    int g = block_groups(r);
    return g == 0 ? 1 : g;
  endfunction

  // exp-Golomb length of one signed component
  function automatic int eg_length(int d);
    longint k;
    int n;
    k = d > 0 ? 2 * longint'(d) - 1 : -2 * longint'(d);
    n = 0;
    while (((k + 1) >> (n + 1)) != 0)
      n++;
    return 2 * n + 1;
  endfunction

  function automatic int vector_length(int dx, int dy);
    return eg_length(dx) + eg_length(dy);
  endfunction

  function automatic int partition_cost(int sad, int lambda, int length);
    longint c;
    c = longint'(sad) + ((longint'(lambda) * longint'(length)) >>> 4);
    return c > COST_MAX ? COST_MAX : int'(c);
  endfunction

  // validity terms 1 to 3 of a block vector
  function automatic bit bv_geometry(int bx, int by, int rx, int ry);
    int cx, cy;
    cx = bx & ~127;
    cy = by & ~127;
    if (!(cy <= ry && ry + 15 <= cy + 127))
      return 0;
    if (!(rx >= 0 && rx >= cx - 128 && rx + 15 <= cx + 127))
      return 0;
    if (!(rx + 15 < bx || rx > bx + 15 || ry + 15 < by || ry > by + 15))
      return 0;
    return 1;
  endfunction

  // term 4 from the lowest and highest frontier that the group may have seen: 0 invalid, 1 valid, 2 either
  function automatic int bv_reconstructed(int cy, int rx, int ry, frontier_t low, frontier_t high);
    int need, w0, w1;
    need = ry - cy + 16;
    w0 = (rx >> 4) & 15;
    w1 = ((rx + 15) >> 4) & 15;
    if (int'(low[w0]) >= need && int'(low[w1]) >= need)
      return 1;
    if (int'(high[w0]) < need || int'(high[w1]) < need)
      return 0;
    return 2;
  endfunction

  function automatic bit tv_inside(int wx, int wy, int rx, int ry);
    return wx <= rx && rx + 15 <= wx + 127 && wy <= ry && ry + 15 <= wy + 63;
  endfunction

  // sums of absolute differences: [0] whole block, [1..4] quadrants
  function automatic bit [4:0][15:0] block_sads(int list, int slot, int brx, int bry, int trx, int tr_y);
    int q[4];
    int s, a, b, p, d;
    bit [4:0][15:0] result;
    for (int i = 0; i < 4; i++)
      q[i] = 0;
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        s = int'(src_img[slot * 256 + y * 16 + x]);
        a = 0;
        b = 0;
        if (list != 1)
          a = int'(ibc_img[((bry + y) & 127) * 256 + ((brx + x) & 255)]);
        if (list != 0)
          b = int'(win_img[slot * 8192 + ((tr_y + y) & 63) * 128 + ((trx + x) & 127)]);
        p = list == 0 ? a : list == 1 ? b : (a + b + 1) >> 1;
        d = s > p ? s - p : p - s;
        q[(y >= 8 ? 2 : 0) + (x >= 8 ? 1 : 0)] += d;
      end
    end
    result[0] = 16'(q[0] + q[1] + q[2] + q[3]);
    for (int i = 0; i < 4; i++)
      result[i + 1] = 16'(q[i]);
    return result;
  endfunction

  // one result beat
  function automatic bit [127:0] result_beat(seed_t s, int list, int part, bit found, int cost,
                                             int v0, int v1, int v2, int v3);
    bit [127:0] beat;
    beat = '0;
    if (found) begin
      beat[15:0] = 16'(v0);
      beat[31:16] = 16'(v1);
      if (list == 2) begin
        beat[47:32] = 16'(v2);
        beat[63:48] = 16'(v3);
      end
      beat[83:64] = 20'(cost);
      beat[84] = 1'b1;
    end
    beat[85] = !(list == 2 && seed_vvc(s));
    beat[87:86] = 2'(list);
    beat[90:88] = 3'(part);
    beat[108:96] = s[0][12:0];
    beat[124:112] = s[0][28:16];
    return beat;
  endfunction

  // a candidate whose reconstructed term may go either way
  typedef struct packed {
    bit [1:0] list;
    bit [2:0] part;
    bit [31:0] order;
    bit [19:0] cost;
    bit [15:0] v0;
    bit [15:0] v1;
    bit [15:0] v2;
    bit [15:0] v3;
  } either_t;

  // Selection for one block under one register snapshot
  class block_check;
    seed_t seed;
    regs_t regs;
    int slot;
    int bx, by, cy, lambda, wx, wy;
    int groups [3];
    bit found [3][5];
    int cost [3][5];
    int order [3][5];
    int vec [3][5][4];
    either_t either [$];
    int scored;

    function new(seed_t s, regs_t r, int sl);
      seed = s;
      regs = r;
      slot = sl;
      bx = seed_bx(s);
      by = seed_by(s);
      cy = by & ~127;
      lambda = int'(r[R_LAMBDA][15:0]);
      wx = seed_wx(s);
      wy = seed_wy(s);
      for (int l = 0; l < 3; l++) begin
        groups[l] = list_groups(r, l);
        for (int p = 0; p < 5; p++) begin
          found[l][p] = 0;
          cost[l][p] = 0;
          order[l][p] = 0;
          for (int k = 0; k < 4; k++)
            vec[l][p][k] = 0;
        end
      end
      scored = 0;
    endfunction

    function int slots();
      return block_slots(regs);
    endfunction

    // list of a group slot, or 3 for the empty slot
    function int slot_list(int index);
      int g, l;
      g = index;
      l = 0;
      while (l < 3 && g >= groups[l]) begin
        g -= groups[l];
        l++;
      end
      return l;
    endfunction

    // score one group at its issue, given the frontier bounds at that edge
    function void score_group(int index, frontier_t low, frontier_t high);
      int g, l, cols, c, r, vx, vy, rx, ry, brx, bry, trx, tr_y;
      int kind, tkind, length, pbx, pby, key;
      int v [4];
      bit [4:0][15:0] sad;
      scored++;
      g = index;
      l = 0;
      while (l < 3 && g >= groups[l]) begin
        g -= groups[l];
        l++;
      end
      if (l == 3)
        return;
      cols = list_cols(regs, l);
      c = g % cols;
      r = g / cols;
      pbx = seed_pair_bv_x(seed);
      pby = seed_pair_bv_y(seed);
      for (int lane = 0; lane < lanes; lane++) begin
        vx = seed_centre_x(seed, l) + list_ox(regs, l) + c * lanes + lane;
        vy = seed_centre_y(seed, l) + list_oy(regs, l) + r;
        brx = 0;
        bry = 0;
        trx = 0;
        tr_y = 0;
        if (l == 0) begin
          brx = bx + vx;
          bry = by + vy;
          kind = bv_geometry(bx, by, brx, bry) ? bv_reconstructed(cy, brx, bry, low, high) : 0;
          length = vector_length(vx - seed_pred_x(seed, 0), vy - seed_pred_y(seed, 0));
          v[0] = vx;
          v[1] = vy;
          v[2] = 0;
          v[3] = 0;
        end else if (l == 1) begin
          trx = bx + vx;
          tr_y = by + vy;
          kind = tv_inside(wx, wy, trx, tr_y) ? 1 : 0;
          length = vector_length(vx - seed_pred_x(seed, 1), vy - seed_pred_y(seed, 1));
          v[0] = vx;
          v[1] = vy;
          v[2] = 0;
          v[3] = 0;
        end else begin
          brx = bx + pbx;
          bry = by + pby;
          trx = bx + vx;
          tr_y = by + vy;
          kind = bv_geometry(bx, by, brx, bry) ? bv_reconstructed(cy, brx, bry, low, high) : 0;
          tkind = tv_inside(wx, wy, trx, tr_y) ? 1 : 0;
          if (tkind == 0)
            kind = 0;
          length = vector_length(pbx - seed_pred_x(seed, 0), pby - seed_pred_y(seed, 0))
                 + vector_length(vx - seed_pred_x(seed, 1), vy - seed_pred_y(seed, 1));
          v[0] = pbx;
          v[1] = pby;
          v[2] = vx;
          v[3] = vy;
        end
        if (kind == 0)
          continue;
        sad = block_sads(l, slot, brx, bry, trx, tr_y);
        key = index * lanes + lane;
        for (int p = 0; p < 5; p++) begin
          int pc;
          pc = partition_cost(int'(sad[p]), lambda, length);
          if (kind == 1) begin
            if (!found[l][p] || pc < cost[l][p]) begin
              found[l][p] = 1;
              cost[l][p] = pc;
              order[l][p] = key;
              for (int k = 0; k < 4; k++)
                vec[l][p][k] = v[k];
            end
          end else begin
            either_t e;
            e.list = 2'(l);
            e.part = 3'(p);
            e.order = 32'(key);
            e.cost = 20'(pc);
            e.v0 = 16'(v[0]);
            e.v1 = 16'(v[1]);
            e.v2 = 16'(v[2]);
            e.v3 = 16'(v[3]);
            either.push_back(e);
          end
        end
      end
    endfunction

    // beat n of the block: list n / 5, partition n % 5
    function bit [127:0] expected(int n);
      int l, p;
      l = n / 5;
      p = n % 5;
      return result_beat(seed, l, p, found[l][p], cost[l][p],
                         vec[l][p][0], vec[l][p][1], vec[l][p][2], vec[l][p][3]);
    endfunction

    // whether a beat is a correct beat n, counting candidates whose term 4 may go either way
    function bit accepts(int n, logic [127:0] beat);
      int l, p;
      l = n / 5;
      p = n % 5;
      if (beat === expected(n))
        return 1;
      foreach (either[k]) begin
        if (int'(either[k].list) != l || int'(either[k].part) != p)
          continue;
        if (found[l][p] && !(int'(either[k].cost) < cost[l][p]
            || (int'(either[k].cost) == cost[l][p] && int'(either[k].order) < order[l][p])))
          continue;
        if (beat === result_beat(seed, l, p, 1, int'(either[k].cost), int'(either[k].v0),
                                 int'(either[k].v1), int'(either[k].v2), int'(either[k].v3)))
          return 1;
      end
      return 0;
    endfunction

    function int either_count();
      return either.size();
    endfunction
  endclass

endpackage
