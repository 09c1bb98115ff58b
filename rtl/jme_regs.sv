// AXI4-Lite register file
module jme_regs #(
  parameter int LANES = 24
) (
  input  logic             reg_clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             axil_awvalid,
  output logic             axil_awready,
  input  logic [11:0]      axil_awaddr,
  input  logic             axil_wvalid,
  output logic             axil_wready,
  input  logic [31:0]      axil_wdata,
  input  logic [3:0]       axil_wstrb,
  output logic             axil_bvalid,
  input  logic             axil_bready,
  output logic [1:0]       axil_bresp,
  input  logic             axil_arvalid,
  output logic             axil_arready,
  input  logic [11:0]      axil_araddr,
  output logic             axil_rvalid,
  input  logic             axil_rready,
  output logic [31:0]      axil_rdata,
  output logic [1:0]       axil_rresp,

  output logic [2:0]       cfg_enable,
  output logic [15:0]      cfg_lambda,
  output logic [2:0][11:0] cfg_ox,
  output logic [2:0][11:0] cfg_oy,
  output logic [2:0][3:0]  cfg_cols,
  output logic [2:0][3:0]  cfg_rows,

  input  logic [31:0]      cnt_blocks,
  input  logic [31:0]      cnt_groups,
  input  logic [31:0]      cnt_stalls,
  input  logic [3:0]       stat_src_blocks,
  input  logic [1:0]       stat_res_blocks
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Register offsets
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_LAMBDA      = 12'h004;
  localparam logic [11:0] ADDR_BV_OFFSET   = 12'h010;
  localparam logic [11:0] ADDR_BV_GROUPS   = 12'h014;
  localparam logic [11:0] ADDR_TV_OFFSET   = 12'h018;
  localparam logic [11:0] ADDR_TV_GROUPS   = 12'h01C;
  localparam logic [11:0] ADDR_PAIR_OFFSET = 12'h020;
  localparam logic [11:0] ADDR_PAIR_GROUPS = 12'h024;
  localparam logic [11:0] ADDR_STATUS      = 12'h040;
  localparam logic [11:0] ADDR_BLOCKS      = 12'h044;
  localparam logic [11:0] ADDR_GROUPS      = 12'h048;
  localparam logic [11:0] ADDR_STALLS      = 12'h04C;
  localparam logic [11:0] ADDR_INFO        = 12'h050;

  localparam logic [31:0] INFO_VALUE = {16'h4A4D, 8'd16, 8'(LANES)};

  // Handshake state
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic        ar_full_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [11:0] aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic [11:0] ar_addr_q;
  logic [1:0]  bresp_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_go;
  logic        read_go;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        bvalid_next;
  logic        rvalid_next;

  // Configuration registers
  logic [2:0]       ctrl_q;
  logic [15:0]      lambda_q;
  logic [2:0][11:0] ox_q;
  logic [2:0][11:0] oy_q;
  logic [2:0][3:0]  cols_q;
  logic [2:0][3:0]  rows_q;

  // Take the address and data words at the pins
  assign aw_take = axil_awvalid & awready_q;
  assign w_take  = axil_wvalid & wready_q;
  assign ar_take = axil_arvalid & arready_q;

  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      aw_addr_q <= axil_awaddr;
    end
    if (w_take) begin
      w_data_q <= axil_wdata;
      w_strb_q <= axil_wstrb;
    end
    if (ar_take) begin
      ar_addr_q <= axil_araddr;
    end
  end

  // Run a write in the cycle after both halves are in, and a read in the cycle
  // after its address. The write data and read address wait while a response
  // is pending, so every access is done exactly one cycle after its last
  // handshake and a read taken at the same edge as a write sees the old value.
  assign write_go = aw_full_q & w_full_q;
  assign read_go  = ar_full_q;

  assign aw_full_next = (aw_full_q & ~write_go) | aw_take;
  assign w_full_next  = (w_full_q & ~write_go) | w_take;
  assign ar_full_next = (ar_full_q & ~read_go) | ar_take;
  assign bvalid_next  = (bvalid_q & ~axil_bready) | write_go;
  assign rvalid_next  = (rvalid_q & ~axil_rready) | read_go;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
      aw_full_q <= 1'b0;
      w_full_q  <= 1'b0;
      ar_full_q <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q  <= w_full_next;
      ar_full_q <= ar_full_next;
      bvalid_q  <= bvalid_next;
      rvalid_q  <= rvalid_next;
      awready_q <= ~aw_full_next;
      wready_q  <= ~w_full_next & ~bvalid_next;
      arready_q <= ~ar_full_next & ~rvalid_next;
    end
  end

  // Decode the write
  logic [31:0] write_mask;
  logic        write_rw;
  logic [7:0]  write_sel;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{w_strb_q[b]}};
    end
  end

  always_comb begin
    write_sel = '0;
    unique case (aw_addr_q)
      ADDR_CTRL:        write_sel[0] = 1'b1;
      ADDR_LAMBDA:      write_sel[1] = 1'b1;
      ADDR_BV_OFFSET:   write_sel[2] = 1'b1;
      ADDR_BV_GROUPS:   write_sel[3] = 1'b1;
      ADDR_TV_OFFSET:   write_sel[4] = 1'b1;
      ADDR_TV_GROUPS:   write_sel[5] = 1'b1;
      ADDR_PAIR_OFFSET: write_sel[6] = 1'b1;
      ADDR_PAIR_GROUPS: write_sel[7] = 1'b1;
      default:          write_sel = '0;
    endcase
  end

  assign write_rw = |write_sel;

  // Register words as read
  logic [31:0]      ctrl_word;
  logic [31:0]      lambda_word;
  logic [2:0][31:0] offset_word;
  logic [2:0][31:0] groups_word;

  always_comb begin
    ctrl_word   = {29'd0, ctrl_q};
    lambda_word = {16'd0, lambda_q};
    for (int l = 0; l < 3; l++) begin
      offset_word[l] = {4'd0, oy_q[l], 4'd0, ox_q[l]};
      groups_word[l] = {20'd0, rows_q[l], 4'd0, cols_q[l]};
    end
  end

  // Merge the strobed bytes into the current word
  logic [31:0]      write_word;

  always_comb begin
    write_word = '0;
    for (int r = 0; r < 8; r++) begin
      if (write_sel[r]) begin
        case (r)
          0:       write_word = ctrl_word;
          1:       write_word = lambda_word;
          2, 4, 6: write_word = offset_word[(r - 2) / 2];
          default: write_word = groups_word[(r - 3) / 2];
        endcase
      end
    end
    write_word = (w_data_q & write_mask) | (write_word & ~write_mask);
  end

  // Gate the register clock except in write cycles
  logic gclk;

  jme_clock_gate file_gate (
    .clk         (reg_clk),
    .enable      (write_go | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      ctrl_q   <= 3'b111;
      lambda_q <= 16'h0010;
      ox_q     <= '0;
      oy_q     <= '0;
      cols_q   <= {3{4'd1}};
      rows_q   <= {3{4'd1}};
    end else if (write_go) begin
      if (write_sel[0]) begin
        ctrl_q <= write_word[2:0];
      end
      if (write_sel[1]) begin
        lambda_q <= write_word[15:0];
      end
      for (int l = 0; l < 3; l++) begin
        if (write_sel[2 + 2 * l]) begin
          ox_q[l] <= write_word[11:0];
          oy_q[l] <= write_word[27:16];
        end
        if (write_sel[3 + 2 * l]) begin
          cols_q[l] <= write_word[3:0];
          rows_q[l] <= write_word[11:8];
        end
      end
    end
  end

  // Write response
  always_ff @(posedge reg_clk) begin
    if (write_go) begin
      bresp_q <= write_rw ? OKAY : SLVERR;
    end
  end

  // Select the read data. The counters and status come from the core clock and
  // pass only the final AND-OR, so the path fits one core cycle.
  logic [31:0] read_value;
  logic        read_ok;

  always_comb begin
    read_value = '0;
    read_ok    = 1'b1;
    unique case (ar_addr_q)
      ADDR_CTRL:        read_value = ctrl_word;
      ADDR_LAMBDA:      read_value = lambda_word;
      ADDR_BV_OFFSET:   read_value = offset_word[0];
      ADDR_BV_GROUPS:   read_value = groups_word[0];
      ADDR_TV_OFFSET:   read_value = offset_word[1];
      ADDR_TV_GROUPS:   read_value = groups_word[1];
      ADDR_PAIR_OFFSET: read_value = offset_word[2];
      ADDR_PAIR_GROUPS: read_value = groups_word[2];
      ADDR_STATUS:      read_value = {26'd0, stat_res_blocks, stat_src_blocks};
      ADDR_BLOCKS:      read_value = cnt_blocks;
      ADDR_GROUPS:      read_value = cnt_groups;
      ADDR_STALLS:      read_value = cnt_stalls;
      ADDR_INFO:        read_value = INFO_VALUE;
      default:          read_ok    = 1'b0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (read_go) begin
      rdata_q <= read_value;
      rresp_q <= read_ok ? OKAY : SLVERR;
    end
  end

  // Hold every ready and valid low from the edge at which the reset rises
  assign axil_awready = awready_q & ~rst;
  assign axil_wready  = wready_q & ~rst;
  assign axil_arready = arready_q & ~rst;
  assign axil_bvalid  = bvalid_q & ~rst;
  assign axil_bresp   = bresp_q;
  assign axil_rvalid  = rvalid_q & ~rst;
  assign axil_rdata   = rdata_q;
  assign axil_rresp   = rresp_q;

  assign cfg_enable = ctrl_q;
  assign cfg_lambda = lambda_q;
  assign cfg_ox     = ox_q;
  assign cfg_oy     = oy_q;
  assign cfg_cols   = cols_q;
  assign cfg_rows   = rows_q;

endmodule
