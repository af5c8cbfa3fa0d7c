`timescale 1ns / 100fs

module svx_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.943;
  localparam realtime RING_PERIOD = 5.0;
  localparam realtime RING_PHASE = 1.3;
  localparam int IDLE_CYCLES = 400;
  localparam int MEMORY_LATENCY = 6;
  localparam logic [47:0] SHADOW_BASE = 48'h0000_1000_0000;
  localparam logic [31:0] META_BASE = 32'h0001_0000;
  localparam logic [31:0] PACKED_BASE = 32'h0002_0000;
  localparam logic [7:0] READ_ID = 8'h5a;
  localparam logic [7:0] READ_LENGTH = 8'd3;
  localparam logic [7:0] WRITE_ID = 8'h33;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // ports
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [15:0]  scan_out;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [47:0]  s_axi_araddr = '0;
  logic [7:0]   s_axi_arid = '0;
  logic [7:0]   s_axi_arlen = '0;
  logic [2:0]   s_axi_arsize = 3'd6;
  logic [1:0]   s_axi_arburst = 2'd1;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [511:0] s_axi_rdata;
  logic [7:0]   s_axi_rid;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awid = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic         s_axi_wlast = 1'b0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [31:0]  m_axi_araddr;
  logic [8:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata = '0;
  logic [8:0]   m_axi_rid = '0;
  logic [1:0]   m_axi_rresp = 2'd0;
  logic         m_axi_rlast = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  svx_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arid     (s_axi_arid),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arlock   (1'b0),
    .s_axi_arcache  (4'd0),
    .s_axi_arprot   (3'd0),
    .s_axi_arqos    (4'd0),
    .s_axi_arregion (4'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (48'd0),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awlen    (8'd0),
    .s_axi_awsize   (3'd6),
    .s_axi_awburst  (2'd1),
    .s_axi_awlock   (1'b0),
    .s_axi_awcache  (4'd0),
    .s_axi_awprot   (3'd0),
    .s_axi_awqos    (4'd0),
    .s_axi_awregion (4'd0),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (512'd0),
    .s_axi_wstrb    (64'd0),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // unknown control outputs
  // Sampling starts when the resets are asserted. Power-up values before that
  // are unknown by design.
  bit checking = 1'b0;
  string phase = "reset";
  int samples = 0;
  int unknowns = 0;

  task automatic check_known(string name, logic [511:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("unknown %s at %0.3f ns (%s)", name, $realtime, phase);
      end
    end
  endtask

  task automatic check_outputs();
    samples++;
    check_known("s_axi_arready", s_axi_arready);
    check_known("s_axi_rvalid", s_axi_rvalid);
    check_known("s_axi_awready", s_axi_awready);
    check_known("s_axi_wready", s_axi_wready);
    check_known("s_axi_bvalid", s_axi_bvalid);
    check_known("m_axi_arvalid", m_axi_arvalid);
    check_known("m_axi_rready", m_axi_rready);
    check_known("ring_out_valid", ring_out_valid);
    if (s_axi_rvalid === 1'b1) begin
      check_known("s_axi_rid", s_axi_rid);
      check_known("s_axi_rresp", s_axi_rresp);
      check_known("s_axi_rlast", s_axi_rlast);
    end
    if (s_axi_bvalid === 1'b1) begin
      check_known("s_axi_bid", s_axi_bid);
      check_known("s_axi_bresp", s_axi_bresp);
    end
    if (m_axi_arvalid === 1'b1) begin
      check_known("m_axi_araddr", m_axi_araddr);
      check_known("m_axi_arid", m_axi_arid);
      check_known("m_axi_arlen", m_axi_arlen);
      check_known("m_axi_arsize", m_axi_arsize);
      check_known("m_axi_arburst", m_axi_arburst);
    end
    if (ring_out_valid === 1'b1) begin
      check_known("ring_out_data", ring_out_data);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  // resets
  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  task automatic apply_resets();
    realtime asserted;
    int core_start;
    int ring_start;

    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    asserted = $realtime;
    core_start = core_edges;
    ring_start = ring_edges;

    // READY and VALID outputs fall with the reset, before any clock edge
    #0.01;
    checking = 1'b1;
    check_outputs();

    // each reset is released a little after a clock edge, away from the next one
    wait ((ring_edges - ring_start >= 4) && ($realtime - asserted >= 20.0));
    #0.3;
    ring_rst_n = 1'b1;
    $display("ring_rst_n released after %0d ring_clk edges, %0.3f ns", ring_edges - ring_start, $realtime - asserted);

    wait ((core_edges - core_start >= 36) && (ring_edges - ring_start >= 6) && ($realtime - asserted >= 40.0));
    #0.2;
    core_rst_n = 1'b1;
    $display("core_rst_n released after %0d core_clk and %0d ring_clk edges, %0.3f ns",
             core_edges - core_start, ring_edges - ring_start, $realtime - asserted);
  endtask

  // memory responder
  // Answers every read in order after a fixed latency. The metadata line
  // marks lines 0 and 2 of the view as present, so the burst below has two
  // fetched lines and two zero lines.
  int master_reads = 0;
  logic [40:0] pending [$];
  realtime pending_time [$];

  always @(posedge core_clk) begin
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      pending.push_back({m_axi_arid, m_axi_araddr});
      pending_time.push_back($realtime + MEMORY_LATENCY * CORE_PERIOD);
      master_reads++;
    end
  end

  logic [40:0] answer;

  always @(posedge core_clk) begin
    if (m_axi_rvalid && m_axi_rready === 1'b1) begin
      m_axi_rvalid <= 1'b0;
    end
    if ((!m_axi_rvalid || m_axi_rready === 1'b1) && pending.size() > 0 && pending_time[0] <= $realtime) begin
      answer = pending.pop_front();
      void'(pending_time.pop_front());
      m_axi_rvalid <= 1'b1;
      m_axi_rid <= answer[40:32];
      m_axi_rlast <= 1'b1;
      m_axi_rresp <= 2'd0;
      if (answer[31:0] == META_BASE) begin
        m_axi_rdata <= {477'd0, 1'b1, 1'b0, 1'b1, 32'd5};
      end else begin
        m_axi_rdata <= {16{answer[31:0]}};
      end
    end
  end

  // register ring
  bit         ring_toggle = 1'b0;
  logic [7:0] reply_bytes [12];
  int         reply_count = 0;
  bit         reply_seen = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (reply_count < 12) begin
        reply_bytes[reply_count] = ring_out_data;
      end
      reply_count++;
      if (reply_count == 12) begin
        reply_seen = 1'b1;
      end
    end else begin
      reply_count = 0;
    end
  end

  logic [7:0] frame [12];

  task automatic ring_frame(logic [1:0] operation, bit toggle, logic [7:0] address, logic [31:0] data,
                            output logic [7:0] status);
    for (int index = 0; index < 12; index++) begin
      frame[index] = 8'd0;
    end
    frame[1] = {toggle, 5'd0, operation};
    frame[2] = address;
    for (int index = 0; index < 4; index++) begin
      frame[3 + index] = data[8 * index +: 8];
    end
    reply_seen = 1'b0;

    @(negedge ring_clk);
    for (int index = 0; index < 12; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
    repeat (2) @(negedge ring_clk);

    status = reply_seen ? reply_bytes[7] : 8'hxx;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [7:0] status;
    bit done;
    ring_toggle = !ring_toggle;
    ring_frame(2'd2, ring_toggle, address, data, status);
    done = 1'b0;
    for (int poll = 0; poll < 8 && !done; poll++) begin
      ring_frame(2'd0, ring_toggle, 8'd0, 32'd0, status);
      done = (status === {ring_toggle, 5'd0, 2'd1});
    end
    if (!done) begin
      $display("FAIL register 0x%02h write got no done reply (last status %h)", address, status);
      $display("XCHECK FAIL");
      $fatal(1);
    end
  endtask

  // slave port
  int beats = 0;
  int last_beats = 0;
  int responses = 0;

  always @(posedge core_clk) begin
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      beats++;
      if (s_axi_rlast === 1'b1) begin
        last_beats++;
      end
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      responses++;
    end
  end

  task automatic read_burst();
    @(negedge core_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = SHADOW_BASE;
    s_axi_arid = READ_ID;
    s_axi_arlen = READ_LENGTH;
    do @(posedge core_clk); while (s_axi_arready !== 1'b1);
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arid = '0;
    s_axi_arlen = '0;
  endtask

  task automatic write_burst();
    @(negedge core_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awid = WRITE_ID;
    s_axi_wvalid = 1'b1;
    s_axi_wlast = 1'b1;
    fork
      begin
        do @(posedge core_clk); while (s_axi_awready !== 1'b1);
        @(negedge core_clk);
        s_axi_awvalid = 1'b0;
        s_axi_awid = '0;
      end
      begin
        do @(posedge core_clk); while (s_axi_wready !== 1'b1);
        @(negedge core_clk);
        s_axi_wvalid = 1'b0;
        s_axi_wlast = 1'b0;
      end
    join
  endtask

  // sequence
  logic [7:0] enumerate_status;

  initial begin
    apply_resets();

    phase = "idle";
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("idle: %0d samples after reset", samples);

    phase = "ring";
    ring_frame(2'd3, 1'b0, 8'd0, 32'd0, enumerate_status);
    ring_write(8'h10, SHADOW_BASE[31:0]);
    ring_write(8'h11, {16'd0, SHADOW_BASE[47:32]});
    ring_write(8'h12, 32'd1);
    ring_write(8'h13, META_BASE);
    ring_write(8'h14, PACKED_BASE);
    ring_write(8'h01, 32'd1);

    phase = "burst";
    read_burst();
    write_burst();
    fork
      wait (beats >= int'(READ_LENGTH) + 1 && responses >= 1);
      repeat (2000) @(posedge core_clk);
    join_any
    disable fork;
    repeat (100) @(negedge core_clk);

    checking = 1'b0;
    $display("burst: %0d R beats (%0d with LAST), %0d B beats, %0d master reads", beats, last_beats, responses,
             master_reads);
    $display("%0d samples, %0d unknown values", samples, unknowns);
    if (beats != int'(READ_LENGTH) + 1 || last_beats != 1 || responses != 1) begin
      $display("FAIL the read and write bursts did not complete");
      $display("XCHECK FAIL");
      $fatal(1);
    end
    if (master_reads == 0) begin
      $display("FAIL the master port carried no read, so the fetch path was not exercised");
      $display("XCHECK FAIL");
      $fatal(1);
    end
    if (unknowns != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #50000;
    $display("FAIL time-out at %0.3f ns (%s)", $realtime, phase);
    $display("XCHECK FAIL");
    $fatal(1);
  end

endmodule
