module svx_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [47:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arid,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arlock,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,
  input  logic [3:0]   s_axi_arregion,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [511:0] s_axi_rdata,
  output logic [7:0]   s_axi_rid,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [47:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awid,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic [3:0]   s_axi_awregion,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [511:0] s_axi_wdata,
  input  logic [63:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [8:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [8:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  localparam int AR_WIDTH = 69;
  localparam int FETCH_WIDTH = 41;
  localparam int BEAT_WIDTH = 523;

  // reset synchronizers
  logic core_sync_rst_n;
  logic ring_sync_rst_n;

  svx_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  svx_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // reset pipeline
  logic       top_rst_n;
  logic       walker_rst_n;
  logic [3:0] bank_rst_n;
  logic [1:0] open_delay;
  logic       ports_open;

  // One reset register a partition, placed beside the partition's root clock
  // gate, whose enable it forces on. The registers are equal, so each is kept
  // from being merged into one that would serve the whole die.
  (* keep *) always_ff @(posedge core_clk) top_rst_n <= core_sync_rst_n;
  (* keep *) always_ff @(posedge core_clk) walker_rst_n <= core_sync_rst_n;
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_reset
    (* keep *) always_ff @(posedge core_clk) bank_rst_n[bank] <= core_sync_rst_n;
  end

  // the ports open two cycles after the partition reset registers release, which leaves
  // each partition room for up to three reset stages of its own before its first input
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      open_delay <= '0;
    end else begin
      open_delay <= {open_delay[0], 1'b1};
    end
  end

  assign ports_open = open_delay[1];

  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // walker and bank connections
  logic                   walker_clk;
  logic                   walker_busy;
  logic                   walker_ar_valid;
  logic                   walker_ar_ready;
  logic [AR_WIDTH-1:0]    walker_ar;
  logic                   walker_credit;
  logic                   walker_cmd_valid;
  logic [7:0]             walker_cmd_seq;
  logic [1:0]             walker_cmd_kind;
  logic [7:0]             walker_cmd_id;
  logic                   walker_cmd_last;
  logic [1:0]             walker_cmd_resp;
  logic                   walker_mem_ar_valid;
  logic                   walker_mem_ar_ready;
  logic [31:0]            walker_mem_ar_addr;
  logic [8:0]             walker_mem_ar_id;
  logic                   meta_valid;
  logic                   reg_valid;
  logic                   reg_write;
  logic [7:0]             reg_addr;
  logic [31:0]            reg_wdata;
  logic                   reg_ack;
  logic                   reg_error;
  logic [31:0]            reg_rdata;
  logic                   register_busy;

  logic [3:0]             bank_clk;
  logic [3:0]             bank_busy;
  logic [3:0]             bank_out_valid;
  logic [3:0]             bank_out_ready;
  logic [BEAT_WIDTH-1:0]  bank_beat [4];
  logic [511:0]           bank_out_data [4];
  logic [7:0]             bank_out_id [4];
  logic [1:0]             bank_out_resp [4];
  logic [3:0]             bank_out_last;

  for (genvar bank = 0; bank < 4; bank++) begin : g_beat
    assign bank_beat[bank] = {bank_out_last[bank], bank_out_resp[bank], bank_out_id[bank], bank_out_data[bank]};
  end

  // slave AR register
  logic slave_ar_valid;
  logic slave_ar_ready;

  assign slave_ar_valid = s_axi_arvalid & core_sync_rst_n;
  assign s_axi_arready = slave_ar_ready & core_sync_rst_n;

  svx_skid #(
    .WIDTH (AR_WIDTH)
  ) u_slave_ar (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .test_enable (test_enable),
    .enable      (ports_open),
    .in_valid    (slave_ar_valid),
    .in_ready    (slave_ar_ready),
    .in_data     ({s_axi_araddr, s_axi_arid, s_axi_arlen, s_axi_arsize, s_axi_arburst}),
    .out_valid   (walker_ar_valid),
    .out_ready   (walker_ar_ready),
    .out_data    (walker_ar)
  );

  // writes
  svx_slice_write u_slave_write (
    .clk      (core_clk),
    .rst_n    (top_rst_n),
    .enable   (ports_open),
    .active   (core_sync_rst_n),
    .aw_valid (s_axi_awvalid),
    .aw_ready (s_axi_awready),
    .aw_id    (s_axi_awid),
    .w_valid  (s_axi_wvalid),
    .w_ready  (s_axi_wready),
    .w_last   (s_axi_wlast),
    .b_valid  (s_axi_bvalid),
    .b_ready  (s_axi_bready),
    .b_id     (s_axi_bid)
  );

  assign s_axi_bresp = 2'd2;

  // command register, one valid a bank
  logic [3:0] cmd_valid;
  logic [5:0] cmd_slot;
  logic [1:0] cmd_kind;
  logic [7:0] cmd_id;
  logic       cmd_last;
  logic [1:0] cmd_resp;

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      cmd_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        cmd_valid[bank] <= walker_cmd_valid & (walker_cmd_seq[1:0] == 2'(bank));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (walker_cmd_valid) begin
      cmd_slot <= walker_cmd_seq[7:2];
      cmd_kind <= walker_cmd_kind;
      cmd_id <= walker_cmd_id;
      cmd_last <= walker_cmd_last;
      cmd_resp <= walker_cmd_resp;
    end
  end

  // master AR register
  logic master_ar_valid;
  logic master_ar_ready;

  assign m_axi_arvalid = master_ar_valid & core_sync_rst_n;
  assign master_ar_ready = m_axi_arready & core_sync_rst_n;

  // The low six address bits are constant and bypass the register, which has
  // no reset and would show its power-up value before the first read.
  logic [31:6] master_ar_line;

  assign m_axi_araddr = {master_ar_line, 6'd0};

  svx_skid #(
    .WIDTH (FETCH_WIDTH - 6)
  ) u_master_ar (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .test_enable (test_enable),
    .enable      (ports_open),
    .in_valid    (walker_mem_ar_valid),
    .in_ready    (walker_mem_ar_ready),
    .in_data     ({walker_mem_ar_addr[31:6], walker_mem_ar_id}),
    .out_valid   (master_ar_valid),
    .out_ready   (master_ar_ready),
    .out_data    ({master_ar_line, m_axi_arid})
  );

  assign m_axi_arlen = 8'd0;
  assign m_axi_arsize = 3'd6;
  assign m_axi_arburst = 2'd1;

  // master R input register, decoded to the walker or a bank
  logic         master_r_ready;
  logic         master_r_fire;
  logic [3:0]   fill_valid;
  logic [7:0]   fill_id;
  logic [1:0]   fill_resp;
  logic [511:0] fill_data;
  logic         fill_clk;

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      master_r_ready <= 1'b0;
    end else begin
      master_r_ready <= ports_open;
    end
  end

  assign m_axi_rready = master_r_ready & core_sync_rst_n;
  assign master_r_fire = m_axi_rvalid & m_axi_rready;

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      meta_valid <= 1'b0;
      fill_valid <= '0;
    end else begin
      meta_valid <= master_r_fire & m_axi_rid[8];
      for (int bank = 0; bank < 4; bank++) begin
        fill_valid[bank] <= master_r_fire & !m_axi_rid[8] & (m_axi_rid[1:0] == 2'(bank));
      end
    end
  end

  svx_clock_gate u_gate_fill (
    .clk         (core_clk),
    .enable      (master_r_fire),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_id <= m_axi_rid[7:0];
    fill_resp <= m_axi_rresp;
    fill_data <= m_axi_rdata;
  end

  // merge, banks 0 and 1 west, banks 2 and 3 east, then two beats from each side at the centre
  logic                  west_valid;
  logic                  west_ready;
  logic [BEAT_WIDTH-1:0] west_beat;
  logic                  east_valid;
  logic                  east_ready;
  logic [BEAT_WIDTH-1:0] east_beat;
  logic                  centre_valid;
  logic                  centre_ready;
  logic [BEAT_WIDTH-1:0] centre_beat;
  logic                  slave_r_valid;
  logic                  slave_r_ready;

  svx_merge_stage #(
    .WIDTH (BEAT_WIDTH),
    .RUN   (1)
  ) u_merge_west (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .test_enable  (test_enable),
    .first_valid  (bank_out_valid[0]),
    .first_ready  (bank_out_ready[0]),
    .first_data   (bank_beat[0]),
    .second_valid (bank_out_valid[1]),
    .second_ready (bank_out_ready[1]),
    .second_data  (bank_beat[1]),
    .out_valid    (west_valid),
    .out_ready    (west_ready),
    .out_data     (west_beat)
  );

  svx_merge_stage #(
    .WIDTH (BEAT_WIDTH),
    .RUN   (1)
  ) u_merge_east (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .test_enable  (test_enable),
    .first_valid  (bank_out_valid[2]),
    .first_ready  (bank_out_ready[2]),
    .first_data   (bank_beat[2]),
    .second_valid (bank_out_valid[3]),
    .second_ready (bank_out_ready[3]),
    .second_data  (bank_beat[3]),
    .out_valid    (east_valid),
    .out_ready    (east_ready),
    .out_data     (east_beat)
  );

  svx_merge_stage #(
    .WIDTH (BEAT_WIDTH),
    .RUN   (2)
  ) u_merge_centre (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .test_enable  (test_enable),
    .first_valid  (west_valid),
    .first_ready  (west_ready),
    .first_data   (west_beat),
    .second_valid (east_valid),
    .second_ready (east_ready),
    .second_data  (east_beat),
    .out_valid    (centre_valid),
    .out_ready    (centre_ready),
    .out_data     (centre_beat)
  );

  // slave R register
  assign s_axi_rvalid = slave_r_valid & core_sync_rst_n;
  assign slave_r_ready = s_axi_rready & core_sync_rst_n;

  svx_skid #(
    .WIDTH (BEAT_WIDTH)
  ) u_slave_r (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .test_enable (test_enable),
    .enable      (1'b1),
    .in_valid    (centre_valid),
    .in_ready    (centre_ready),
    .in_data     (centre_beat),
    .out_valid   (slave_r_valid),
    .out_ready   (slave_r_ready),
    .out_data    ({s_axi_rlast, s_axi_rresp, s_axi_rid, s_axi_rdata})
  );

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      walker_credit <= 1'b0;
    end else begin
      walker_credit <= s_axi_rvalid & s_axi_rready;
    end
  end

  // register ring
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_toggle;
  logic        reply_error;
  logic [31:0] reply_data;

  svx_ring_node u_ring_node (
    .clk                (ring_clk),
    .rst_n              (ring_sync_rst_n),
    .core_active        (core_sync_rst_n),
    .in_data            (ring_in_data),
    .in_valid           (ring_in_valid),
    .out_data           (ring_out_data),
    .out_valid          (ring_out_valid),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .reply_error        (reply_error),
    .reply_data         (reply_data)
  );

  svx_ring_access u_ring_access (
    .clk                (core_clk),
    .rst_n              (top_rst_n),
    .enable             (ports_open),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .reply_error        (reply_error),
    .reply_data         (reply_data),
    .busy               (register_busy),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata)
  );

  // root clock gates
  logic       walker_work;
  logic       walker_enable;
  logic [3:0] bank_work;
  logic [3:0] bank_enable;

  assign walker_work = walker_busy | walker_ar_valid | walker_credit | meta_valid | register_busy;
  assign bank_work = bank_busy | cmd_valid | fill_valid;

  svx_slice_holdoff u_holdoff_walker (
    .clk    (core_clk),
    .rst_n  (walker_rst_n),
    .work   (walker_work),
    .enable (walker_enable)
  );

  svx_clock_gate u_gate_walker (
    .clk         (core_clk),
    .enable      (walker_enable),
    .test_enable (test_enable),
    .gated_clk   (walker_clk)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_holdoff
    svx_slice_holdoff u_holdoff_bank (
      .clk    (core_clk),
      .rst_n  (bank_rst_n[bank]),
      .work   (bank_work[bank]),
      .enable (bank_enable[bank])
    );
  end

  svx_clock_gate u_gate_bank0 (
    .clk         (core_clk),
    .enable      (bank_enable[0]),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[0])
  );

  svx_clock_gate u_gate_bank1 (
    .clk         (core_clk),
    .enable      (bank_enable[1]),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[1])
  );

  svx_clock_gate u_gate_bank2 (
    .clk         (core_clk),
    .enable      (bank_enable[2]),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[2])
  );

  svx_clock_gate u_gate_bank3 (
    .clk         (core_clk),
    .enable      (bank_enable[3]),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[3])
  );

  // partitions
  svx_walker u_walker (
    .core_clk     (walker_clk),
    .core_rst_n   (walker_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .ar_valid     (walker_ar_valid),
    .ar_ready     (walker_ar_ready),
    .ar_addr      (walker_ar[68:21]),
    .ar_id        (walker_ar[20:13]),
    .ar_len       (walker_ar[12:5]),
    .ar_size      (walker_ar[4:2]),
    .ar_burst     (walker_ar[1:0]),
    .credit       (walker_credit),
    .cmd_valid    (walker_cmd_valid),
    .cmd_seq      (walker_cmd_seq),
    .cmd_kind     (walker_cmd_kind),
    .cmd_id       (walker_cmd_id),
    .cmd_last     (walker_cmd_last),
    .cmd_resp     (walker_cmd_resp),
    .mem_ar_valid (walker_mem_ar_valid),
    .mem_ar_ready (walker_mem_ar_ready),
    .mem_ar_addr  (walker_mem_ar_addr),
    .mem_ar_id    (walker_mem_ar_id),
    .meta_valid   (meta_valid),
    .meta_entry   (fill_id[2:0]),
    .meta_resp    (fill_resp),
    .meta_data    (fill_data),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_error    (reg_error),
    .reg_rdata    (reg_rdata),
    .busy         (walker_busy)
  );

  svx_bank u_bank0 (
    .core_clk   (bank_clk[0]),
    .core_rst_n (bank_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_slot   (cmd_slot),
    .cmd_kind   (cmd_kind),
    .cmd_id     (cmd_id),
    .cmd_last   (cmd_last),
    .cmd_resp   (cmd_resp),
    .fill_valid (fill_valid[0]),
    .fill_slot  (fill_id[7:2]),
    .fill_resp  (fill_resp),
    .fill_data  (fill_data),
    .out_valid  (bank_out_valid[0]),
    .out_ready  (bank_out_ready[0]),
    .out_data   (bank_out_data[0]),
    .out_id     (bank_out_id[0]),
    .out_resp   (bank_out_resp[0]),
    .out_last   (bank_out_last[0]),
    .busy       (bank_busy[0])
  );

  svx_bank u_bank1 (
    .core_clk   (bank_clk[1]),
    .core_rst_n (bank_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_slot   (cmd_slot),
    .cmd_kind   (cmd_kind),
    .cmd_id     (cmd_id),
    .cmd_last   (cmd_last),
    .cmd_resp   (cmd_resp),
    .fill_valid (fill_valid[1]),
    .fill_slot  (fill_id[7:2]),
    .fill_resp  (fill_resp),
    .fill_data  (fill_data),
    .out_valid  (bank_out_valid[1]),
    .out_ready  (bank_out_ready[1]),
    .out_data   (bank_out_data[1]),
    .out_id     (bank_out_id[1]),
    .out_resp   (bank_out_resp[1]),
    .out_last   (bank_out_last[1]),
    .busy       (bank_busy[1])
  );

  svx_bank u_bank2 (
    .core_clk   (bank_clk[2]),
    .core_rst_n (bank_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_slot   (cmd_slot),
    .cmd_kind   (cmd_kind),
    .cmd_id     (cmd_id),
    .cmd_last   (cmd_last),
    .cmd_resp   (cmd_resp),
    .fill_valid (fill_valid[2]),
    .fill_slot  (fill_id[7:2]),
    .fill_resp  (fill_resp),
    .fill_data  (fill_data),
    .out_valid  (bank_out_valid[2]),
    .out_ready  (bank_out_ready[2]),
    .out_data   (bank_out_data[2]),
    .out_id     (bank_out_id[2]),
    .out_resp   (bank_out_resp[2]),
    .out_last   (bank_out_last[2]),
    .busy       (bank_busy[2])
  );

  svx_bank u_bank3 (
    .core_clk   (bank_clk[3]),
    .core_rst_n (bank_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_slot   (cmd_slot),
    .cmd_kind   (cmd_kind),
    .cmd_id     (cmd_id),
    .cmd_last   (cmd_last),
    .cmd_resp   (cmd_resp),
    .fill_valid (fill_valid[3]),
    .fill_slot  (fill_id[7:2]),
    .fill_resp  (fill_resp),
    .fill_data  (fill_data),
    .out_valid  (bank_out_valid[3]),
    .out_ready  (bank_out_ready[3]),
    .out_data   (bank_out_data[3]),
    .out_id     (bank_out_id[3]),
    .out_resp   (bank_out_resp[3]),
    .out_last   (bank_out_last[3]),
    .busy       (bank_busy[3])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[15:12] = '0;

  // The checks start at the first reset, because the state powers up at
  // random.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_sync_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // no transfer on any AXI channel unless the core is out of reset and the ports are open
  assert property (@(posedge core_clk) disable iff (!checks_on) !(s_axi_arvalid && s_axi_arready) || (core_sync_rst_n && ports_open));
  assert property (@(posedge core_clk) disable iff (!checks_on) !(s_axi_rvalid && s_axi_rready) || (core_sync_rst_n && ports_open));
  assert property (@(posedge core_clk) disable iff (!checks_on) !(s_axi_awvalid && s_axi_awready) || (core_sync_rst_n && ports_open));
  assert property (@(posedge core_clk) disable iff (!checks_on) !(s_axi_wvalid && s_axi_wready) || (core_sync_rst_n && ports_open));
  assert property (@(posedge core_clk) disable iff (!checks_on) !(s_axi_bvalid && s_axi_bready) || (core_sync_rst_n && ports_open));
  assert property (@(posedge core_clk) disable iff (!checks_on) !(m_axi_arvalid && m_axi_arready) || (core_sync_rst_n && ports_open));
  assert property (@(posedge core_clk) disable iff (!checks_on) !(m_axi_rvalid && m_axi_rready) || (core_sync_rst_n && ports_open));

endmodule
