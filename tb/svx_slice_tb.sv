module svx_slice_tb;

  // view layout used by every run
  localparam bit [47:0] VIEW_SHADOW[4] = '{48'h0abc_1234_0000, 48'h0abc_1237_c000, 48'h0000_7f00_0000,
                                          48'h0000_7eff_e700};
  localparam bit [23:0] VIEW_LENGTH[4] = '{24'd8, 24'd1, 24'd232, 24'd1};
  localparam bit [31:0] VIEW_META[4] = '{32'h0010_0000, 32'h0010_8000, 32'h0020_0400, 32'h0030_0000};
  localparam bit [31:0] VIEW_PACKED[4] = '{32'h0400_0000, 32'h0500_0000, 32'h0600_0000, 32'h0700_0000};

  localparam bit [7:0] IDENTITY = 8'h00;
  localparam bit [7:0] CONTROL = 8'h01;
  localparam bit [7:0] STATUS = 8'h02;
  localparam bit [7:0] LINES = 8'h30;
  localparam bit [7:0] HITS = 8'h31;
  localparam bit [7:0] MISSES = 8'h32;
  localparam bit [7:0] ZERO_LINES = 8'h33;
  localparam bit [7:0] ERROR_LINES = 8'h34;

  localparam bit [1:0] OP_READ = 2'd1;
  localparam bit [1:0] OP_WRITE = 2'd2;
  localparam bit [1:0] OP_ENUMERATE = 2'd3;

  localparam int CODE_DONE = 1;
  localparam int CODE_BUSY = 2;
  localparam int CODE_ERROR = 3;
  localparam int CODE_LOST = 4;

  string test = "workload";
  int seed = 1;
  real core_period = 0.943;
  real ring_period = 5.0;
  real ring_phase = 0.0;
  real limit_us = 400.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire         s_axi_arvalid;
  wire         s_axi_arready;
  wire [47:0]  s_axi_araddr;
  wire [7:0]   s_axi_arid;
  wire [7:0]   s_axi_arlen;
  wire [2:0]   s_axi_arsize;
  wire [1:0]   s_axi_arburst;
  wire         s_axi_arlock;
  wire [3:0]   s_axi_arcache;
  wire [2:0]   s_axi_arprot;
  wire [3:0]   s_axi_arqos;
  wire [3:0]   s_axi_arregion;
  wire         s_axi_rvalid;
  wire         s_axi_rready;
  wire [511:0] s_axi_rdata;
  wire [7:0]   s_axi_rid;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rlast;
  wire         s_axi_awvalid;
  wire         s_axi_awready;
  wire [47:0]  s_axi_awaddr;
  wire [7:0]   s_axi_awid;
  wire [7:0]   s_axi_awlen;
  wire [2:0]   s_axi_awsize;
  wire [1:0]   s_axi_awburst;
  wire         s_axi_awlock;
  wire [3:0]   s_axi_awcache;
  wire [2:0]   s_axi_awprot;
  wire [3:0]   s_axi_awqos;
  wire [3:0]   s_axi_awregion;
  wire         s_axi_wvalid;
  wire         s_axi_wready;
  wire [511:0] s_axi_wdata;
  wire [63:0]  s_axi_wstrb;
  wire         s_axi_wlast;
  wire         s_axi_bvalid;
  wire         s_axi_bready;
  wire [7:0]   s_axi_bid;
  wire [1:0]   s_axi_bresp;

  wire         m_axi_arvalid;
  wire         m_axi_arready;
  wire [31:0]  m_axi_araddr;
  wire [8:0]   m_axi_arid;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_rvalid;
  wire         m_axi_rready;
  wire [511:0] m_axi_rdata;
  wire [8:0]   m_axi_rid;
  wire [1:0]   m_axi_rresp;
  wire         m_axi_rlast;

  wire [7:0]   ring_in_data;
  wire         ring_in_valid;
  wire [7:0]   ring_out_data;
  wire         ring_out_valid;

  svx_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arid     (s_axi_arid),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arlock   (s_axi_arlock),
    .s_axi_arcache  (s_axi_arcache),
    .s_axi_arprot   (s_axi_arprot),
    .s_axi_arqos    (s_axi_arqos),
    .s_axi_arregion (s_axi_arregion),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awlock   (s_axi_awlock),
    .s_axi_awcache  (s_axi_awcache),
    .s_axi_awprot   (s_axi_awprot),
    .s_axi_awqos    (s_axi_awqos),
    .s_axi_awregion (s_axi_awregion),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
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

  svx_noc_master noc (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .araddr     (s_axi_araddr),
    .arid       (s_axi_arid),
    .arlen      (s_axi_arlen),
    .arsize     (s_axi_arsize),
    .arburst    (s_axi_arburst),
    .arlock     (s_axi_arlock),
    .arcache    (s_axi_arcache),
    .arprot     (s_axi_arprot),
    .arqos      (s_axi_arqos),
    .arregion   (s_axi_arregion),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .rdata      (s_axi_rdata),
    .rid        (s_axi_rid),
    .rresp      (s_axi_rresp),
    .rlast      (s_axi_rlast),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .awaddr     (s_axi_awaddr),
    .awid       (s_axi_awid),
    .awlen      (s_axi_awlen),
    .awsize     (s_axi_awsize),
    .awburst    (s_axi_awburst),
    .awlock     (s_axi_awlock),
    .awcache    (s_axi_awcache),
    .awprot     (s_axi_awprot),
    .awqos      (s_axi_awqos),
    .awregion   (s_axi_awregion),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wlast      (s_axi_wlast),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bid        (s_axi_bid),
    .bresp      (s_axi_bresp)
  );

  svx_axi_memory memory (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .araddr     (m_axi_araddr),
    .arid       (m_axi_arid),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready),
    .rdata      (m_axi_rdata),
    .rid        (m_axi_rid),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast)
  );

  svx_ring_driver ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_in_data   (ring_in_data),
    .node_in_valid  (ring_in_valid),
    .node_out_data  (ring_out_data),
    .node_out_valid (ring_out_valid)
  );

  svx_ref_model model;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  // clocks

  longint core_edges = 0;
  longint ring_edges = 0;
  real core_edge_ns = 0.0;
  real ring_edge_ns = 0.0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = real'($rtoi(core_period * 500.0)) / 1000.0;
    forever begin
      #(core_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    static int name_hash = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    for (int i = 0; i < test.len(); i++)
      name_hash = (name_hash * 31 + int'(test[i])) % 100003;
    ring_phase = 0.1 + real'((seed * 7919 + name_hash) % 4800) / 1000.0;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0) ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_edge_ns = $realtime;
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // port rules around the core reset

  int since_release = 0;

  function automatic void check_ports_closed(string where);
    if (core_edges < 3)
      return;
    if (s_axi_arready || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_bvalid || m_axi_arvalid
        || m_axi_rready)
      fail($sformatf("READY or VALID high with core_rst_n low (%s): arready %0d rvalid %0d awready %0d wready %0d bvalid %0d m_arvalid %0d m_rready %0d",
                     where, s_axi_arready, s_axi_rvalid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                     m_axi_arvalid, m_axi_rready));
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      since_release = 0;
      check_ports_closed("core edge");
    end else begin
      since_release++;
      if (since_release > 8 && !m_axi_rready)
        fail("m_axi_rready low out of reset");

      // fixed fields hold in every cycle, not only at a handshake
      if (since_release > 8 && (m_axi_arlen != 8'd0 || m_axi_arsize != 3'd6 || m_axi_arburst != 2'd1
                                || m_axi_araddr[5:0] != 6'd0 || s_axi_bresp != 2'd2))
        fail($sformatf("fixed field changed: m_axi_arlen %0d arsize %0d arburst %0d araddr %h, s_axi_bresp %0d",
                       m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_araddr, s_axi_bresp));
    end
  end

  always @(posedge ring_clk)
    if (!core_rst_n)
      check_ports_closed("ring edge");

  always @(negedge core_rst_n) begin
    #0.001;
    check_ports_closed("as core_rst_n fell");
  end

  // resets at their minimum lengths

  function automatic real clear_of_edges(real release_ns);
    // a release on an edge would race with it
    if (release_ns - core_edge_ns < 0.003 || core_edge_ns + core_period - release_ns < 0.003
        || release_ns - ring_edge_ns < 0.003 || ring_edge_ns + ring_period - release_ns < 0.003)
      return 0.006;
    return 0.0;
  endfunction

  int core_resets = 0;

  task automatic assert_core_reset();
    #(clear_of_edges($realtime));
    core_rst_n = 1'b0;
    core_resets++;
    model.reset_registers();
    model.invalidate_done();
  endtask

  task automatic core_reset_minimum(input bit with_ring = 1'b0);
    longint core_start;
    longint ring_start;
    real start;
    assert_core_reset();
    core_start = core_edges;
    ring_start = ring_edges;
    start = $realtime;
    if (with_ring) begin
      ring_rst_n = 1'b0;
      #20.0;
      while (ring_edges - ring_start < 4) begin
        @(posedge ring_clk);
        #0.01;
      end
      #(clear_of_edges($realtime));
      ring_rst_n = 1'b1;
    end
    #(40.0 - ($realtime - start));
    while (core_edges - core_start < 36 || ring_edges - ring_start < 6) begin
      @(posedge core_clk or posedge ring_clk);
      #0.01;
    end
    #(clear_of_edges($realtime));
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_minimum();
    longint ring_start;
    #(clear_of_edges($realtime));
    ring_start = ring_edges;
    ring_rst_n = 1'b0;
    #20.0;
    while (ring_edges - ring_start < 4) begin
      @(posedge ring_clk);
      #0.01;
    end
    #(clear_of_edges($realtime));
    ring_rst_n = 1'b1;
  endtask

  // registers through the ring

  task automatic write_register(input bit [7:0] number, input bit [31:0] value);
    int code;
    bit [31:0] data;
    ring.access(OP_WRITE, number, value, code, data);
    if (code != (model.mapped(number) ? CODE_DONE : CODE_ERROR))
      fail($sformatf("write of %h to register %h replied code %0d", value, number, code));
    if (code == CODE_DONE) begin
      model.write_register(number, value);
      if (number == CONTROL && value[1])
        model.invalidate_done();
    end
  endtask

  task automatic read_register(input bit [7:0] number, output bit [31:0] value);
    int code;
    ring.access(OP_READ, number, $urandom, code, value);
    if (code != (model.mapped(number) ? CODE_DONE : CODE_ERROR))
      fail($sformatf("read of register %h replied code %0d", number, code));
  endtask

  // every register but STATUS and the counters must read as written
  task automatic check_register(input bit [7:0] number);
    bit [31:0] value;
    read_register(number, value);
    if (model.mapped(number) && number != STATUS && !model.is_counter(number)
        && value != model.register_value(number))
      fail($sformatf("register %h reads %h, expected %h", number, value, model.register_value(number)));
  endtask

  task automatic program_view(input int view, input bit enable_view = 1'b1);
    int base = 16 + 8 * view;
    write_register(8'(base), VIEW_SHADOW[view][31:0]);
    if (VIEW_SHADOW[view][47:32] != model.shadow_base[view][47:32])
      write_register(8'(base + 1), {16'($urandom), VIEW_SHADOW[view][47:32]});
    write_register(8'(base + 3), VIEW_META[view] | 32'($urandom_range(63)));
    write_register(8'(base + 4), VIEW_PACKED[view] | 32'($urandom_range(63)));
    write_register(8'(base + 2), enable_view ? {8'($urandom), VIEW_LENGTH[view]} : 32'd0);
  endtask

  task automatic set_enable(input bit enable);
    write_register(CONTROL, {31'b0, enable});
  endtask

  task automatic invalidate();
    write_register(CONTROL, {30'b0, 1'b1, model.enable});
  endtask

  // metadata contents

  function automatic bit [479:0] random_bitmap(int percent);
    bit [479:0] bitmap;
    for (int i = 0; i < 480; i++)
      bitmap[i] = int'($urandom_range(99)) < percent;
    return bitmap;
  endfunction

  function automatic void fill_metadata();
    bit [479:0] bitmap;
    svx_memory_image::write(VIEW_META[0], svx_memory_image::metadata(32'h100, '0));
    svx_memory_image::write(VIEW_META[0] + 64, svx_memory_image::metadata(32'h1000, '1));
    svx_memory_image::write(VIEW_META[0] + 128, svx_memory_image::metadata(32'h2000, random_bitmap(50)));
    svx_memory_image::write(VIEW_META[0] + 192, svx_memory_image::metadata(32'h3000, random_bitmap(25)));
    svx_memory_image::write(VIEW_META[0] + 256, svx_memory_image::metadata(32'h4000, random_bitmap(75)));
    for (int i = 0; i < 480; i++)
      bitmap[i] = i % 16 == 5;
    svx_memory_image::write(VIEW_META[0] + 320, svx_memory_image::metadata(32'h5000, bitmap));
    svx_memory_image::write(VIEW_META[0] + 384, svx_memory_image::metadata(32'h6000, {240'h0, {240{1'b1}}} << 240));
    svx_memory_image::write(VIEW_META[0] + 448, svx_memory_image::metadata(32'h7000, random_bitmap(50)));
    svx_memory_image::write(VIEW_META[1], svx_memory_image::metadata(32'h40, random_bitmap(50)));
    svx_memory_image::write(VIEW_META[3], svx_memory_image::metadata(32'h80, random_bitmap(60)));
  endfunction

  function automatic bit [479:0] bitmap_of(int view, int meta);
    bit [511:0] line = svx_memory_image::read(VIEW_META[view] + 32'(64 * meta));
    return line[511:32];
  endfunction

  // reads

  function automatic int view_lines(int view);
    return 480 * int'(VIEW_LENGTH[view]);
  endfunction

  function automatic bit [47:0] line_address(int view, int line);
    return VIEW_SHADOW[view] + 48'(64 * line) + 48'($urandom_range(63));
  endfunction

  function automatic void read_at(int view, int line, int len, int policy = 0, bit measure = 1'b0);
    noc.read(line_address(view, line), 8'($urandom), 8'(len), 3'd6, 2'd1, policy, measure);
  endfunction

  function automatic void random_read(int view);
    int len = $urandom_range(15);
    read_at(view, $urandom_range(view_lines(view) - len - 1), len);
  endfunction

  // any request, including those that end in an error
  function automatic void wild_read();
    int choice = $urandom_range(99);
    int view = $urandom_range(3);
    int len = $urandom_range(15);
    if (choice < 6)
      noc.read(line_address(view, $urandom_range(100)), 8'($urandom), 8'($urandom_range(255, 16)));
    else if (choice < 10)
      noc.read(line_address(view, $urandom_range(100)), 8'($urandom), 8'(len), 3'($urandom_range(5)));
    else if (choice < 13)
      noc.read(line_address(view, $urandom_range(100)), 8'($urandom), 8'(len), 3'd6,
               2'($urandom_range(1) * 2));
    else if (choice < 18)
      noc.read(48'({$urandom, $urandom}), 8'($urandom), 8'(len));
    else if (choice < 28)
      read_at(view, view_lines(view) - $urandom_range(16, 1), len);
    else
      random_read(view == 3 ? 0 : view);
  endfunction

  function automatic void random_write();
    noc.write(8'($urandom), $urandom_range(4, 1), $urandom_range(2));
  endfunction

  // background traffic, used while registers or resets are exercised
  // views change only with this off and the slice drained, because lines in flight at such a write may see either value
  bit traffic_on = 1'b0;
  int traffic_views[$] = {0, 2};
  int traffic_percent = 30;

  initial forever begin
    @(posedge core_clk);
    if (traffic_on && core_rst_n && noc.reads.size() < 2 && int'($urandom_range(99)) < traffic_percent) begin
      random_read(traffic_views[$urandom_range(traffic_views.size() - 1)]);
      if ($urandom_range(9) == 0)
        random_write();
    end
  end

  task automatic wait_quiet(input int limit = 20000);
    int waited = 0;
    while (!(noc.idle() && memory.outstanding() == 0)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("no quiet after %0d cycles: %0d beats and %0d reads to the memory outstanding",
                       limit, noc.outstanding_beats(), memory.outstanding()));
    end
    cycles(4);
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_quiet();
  endtask

  // counters and status against what the ports showed since the last core reset
  task automatic check_counters();
    bit [31:0] value;
    wait_quiet();
    read_register(STATUS, value);
    if (value != 32'd0)
      fail($sformatf("STATUS reads %h with nothing in flight", value));
    read_register(LINES, value);
    if (value != 32'(noc.beats))
      fail($sformatf("LINES reads %0d, %0d beats were returned", value, noc.beats));
    read_register(ZERO_LINES, value);
    if (value != 32'(noc.zero_lines))
      fail($sformatf("ZERO_LINES reads %0d, %0d zero lines were returned", value, noc.zero_lines));
    read_register(ERROR_LINES, value);
    if (value != 32'(noc.error_lines))
      fail($sformatf("ERROR_LINES reads %0d, the walker answered %0d error lines", value, noc.error_lines));
    read_register(MISSES, value);
    if (value != 32'(memory.meta_reads))
      fail($sformatf("MISSES reads %0d, %0d metadata reads were issued", value, memory.meta_reads));
    read_register(HITS, value);
    if (value < 32'(noc.lookup_lines))
      fail($sformatf("HITS reads %0d, below the %0d lines that used metadata", value, noc.lookup_lines));
  endtask

  // start of every run: an AR in the first cycle after reset, then enumeration and views
  bit [7:0] node_number = 8'd1;

  task automatic bring_up(input bit enable = 1'b1, input bit [3:0] views = 4'b0111);
    fill_metadata();
    noc.read(line_address(0, $urandom_range(100)), 8'($urandom), 8'($urandom_range(15)));
    noc.write(8'($urandom), 1);
    #60.0;
    #(clear_of_edges($realtime));
    ring_rst_n = 1'b1;
    #20.3;
    #(clear_of_edges($realtime));
    core_rst_n = 1'b1;
    wait_quiet();
    if (noc.beats == 0 || noc.kind_count[svx_ref_model::KIND_DECODE] != noc.beats)
      fail("the AR at the first cycle after reset did not return DECERR beats");
    repeat (8) @(posedge ring_clk);
    node_number = 8'(1 + seed % 200);
    ring.enumerate(node_number);
    for (int view = 0; view < 4; view++)
      if (views[view])
        program_view(view);
    if (enable)
      set_enable(1'b1);
  endtask

  task automatic finish_run();
    wait_quiet();
    $display("run %s: %0d beats (%0d unsupported, %0d decode error, %0d zero, %0d fetched, %0d fetch error, %0d metadata error), %0d with two outcomes, %0d took the second",
             test, noc.run_beats, noc.run_kinds[0], noc.run_kinds[1], noc.run_kinds[2], noc.run_kinds[3],
             noc.run_kinds[4], noc.run_kinds[5], noc.run_open_beats, noc.run_second_outcomes);
    $display("run %s: %0d writes, %0d metadata reads (at most %0d outstanding, %0d back to back), %0d line reads (at most %0d outstanding)",
             test, noc.run_writes, memory.run_meta_reads, memory.run_max_meta_outstanding, memory.run_max_meta_run,
             memory.run_line_reads, memory.run_max_line_outstanding);
    $display("run %s: %0d register accesses, %0d busy and %0d error replies, %0d core resets, %0d ring resets",
             test, ring.access_completed, ring.busy_replies, ring.error_replies, core_resets, ring.resets);
    $display("FIGURE cycles %0d", core_edges);
    $display("BENCH PASS");
    $finish;
  endtask

  // fill to first beat, for a fetch line alone in the slice

  longint fill_edges = 0;
  longint fill_edge = -1;
  int fill_to_beat = -1;

  always @(posedge core_clk) begin
    fill_edges++;
    if (core_rst_n && m_axi_rvalid && m_axi_rready && !m_axi_rid[8])
      fill_edge = fill_edges;
    if (core_rst_n && s_axi_rvalid && fill_edge >= 0 && fill_to_beat < 0)
      fill_to_beat = int'(fill_edges - fill_edge - 1);
  end

  // A fill held in the top's R input register from its handshake takes the zero line's path of the
  // latency table from the top's command register on, with one more cycle for the read of the pair.
  localparam int FETCH_LINE_CYCLES = 6;

  task automatic fetch_lines_from_idle(input int count);
    int fetch_lines[$];
    int worst = 0;
    bit [479:0] bitmap;
    for (int meta = 0; meta < 8; meta++) begin
      bitmap = bitmap_of(0, meta);
      for (int bit_index = 0; bit_index < 480; bit_index++)
        if (bitmap[bit_index])
          fetch_lines.push_back(480 * meta + bit_index);
    end
    for (int i = 0; i < count; i++) begin
      fill_edge = -1;
      fill_to_beat = -1;
      read_at(0, fetch_lines[$urandom_range(fetch_lines.size() - 1)], 0);
      wait_quiet();
      if (fill_to_beat < 0 || fill_to_beat > FETCH_LINE_CYCLES)
        fail($sformatf("a fetch line from idle was valid on R in cycle %0d after its fill, expected at most %0d",
                       fill_to_beat, FETCH_LINE_CYCLES));
      worst = fill_to_beat > worst ? fill_to_beat : worst;
      cycles(40);
    end
    fill_edge = -1;
    $display("fetch lines from idle: %0d, first beat valid by cycle %0d after the fill", count, worst);
  endtask

  // runs

  task automatic run_workload();
    int latency = 0;
    int zero_lines[$];
    bit [479:0] bitmap;
    bring_up(1'b1, 4'b0001);
    memory.latency_min = 24;
    memory.latency_max = 24;

    // warm the metadata cache
    for (int meta = 0; meta < 8; meta++)
      read_at(0, 480 * meta + $urandom_range(464), 15);
    wait_quiet();

    // zero lines on a hit, each from idle
    for (int meta = 0; meta < 8; meta++) begin
      bitmap = bitmap_of(0, meta);
      for (int bit_index = 0; bit_index < 464; bit_index++)
        if (!bitmap[bit_index])
          zero_lines.push_back(480 * meta + bit_index);
    end
    for (int i = 0; i < 8; i++) begin
      read_at(0, zero_lines[$urandom_range(zero_lines.size() - 1)], $urandom_range(15), 0, 1'b1);
      wait_quiet();
      cycles(40);
    end

    // sustained 16-beat bursts on hits
    for (int i = 0; i < 180; i++)
      read_at(0, $urandom_range(view_lines(0) - 16), 15);
    noc.start_window(noc.beats + 512, 2048);
    while (!noc.window_done)
      cycles(64);
    wait_quiet();
    $display("FIGURE load_start_ns %0d", $rtoi(noc.window_start_ns) + 1);
    $display("FIGURE load_end_ns %0d", $rtoi(noc.window_end_ns));
    $display("FIGURE line_rate_permille %0d",
             2048 * 1000 / int'(noc.window_end_cycle - noc.window_start_cycle));

    // idle window, then one more zero line from long idle
    cycles(20);
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime) + 1);
    cycles(2100);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    read_at(0, zero_lines[$urandom_range(zero_lines.size() - 1)], 15, 0, 1'b1);
    wait_quiet();
    foreach (noc.latencies[i])
      if (noc.latencies[i] > latency)
        latency = noc.latencies[i];
    if (noc.latencies.size() != 9)
      fail($sformatf("%0d zero-line latencies measured, expected 9", noc.latencies.size()));
    $display("FIGURE zero_line_latency_cycles %0d", latency);
    check_counters();
  endtask

  task automatic run_backpressure();
    bit [31:0] value;
    bring_up();
    fetch_lines_from_idle(8);

    // STATUS shows busy while a fetch is held in memory
    memory.hold = 1'b1;
    read_at(0, 480 + $urandom_range(400), 3);
    while (memory.outstanding() == 0)
      cycles(1);
    read_register(STATUS, value);
    if (value != 32'd1)
      fail($sformatf("STATUS reads %h with a read held in memory", value));
    memory.hold = 1'b0;
    wait_quiet();

    noc.rready_percent = 60;
    noc.rready_stall_percent = 20;
    noc.bready_percent = 40;
    noc.ar_gap_percent = 30;
    noc.aw_gap_percent = 50;
    noc.w_gap_percent = 50;
    memory.ready_percent = 35;
    memory.latency_min = 100;
    memory.latency_max = 400;
    memory.out_of_order = 1'b1;
    for (int i = 0; i < 160; i++) begin
      if (i % 8 == 7)
        wild_read();
      else
        random_read($urandom_range(1) * 2);
      if (i % 6 == 0)
        random_write();
    end
    wait_quiet(60000);
    noc.rready_percent = 100;
    noc.rready_stall_percent = 0;
    check_counters();
  endtask

  task automatic run_reorder();
    bring_up();
    memory.out_of_order = 1'b1;
    memory.latency_min = 1;
    memory.latency_max = 60;

    // eight metadata misses held and returned on consecutive cycles, with waiters behind them
    memory.gather = 8;
    memory.gather_timeout = 150;
    for (int round = 0; round < 4; round++) begin
      invalidate();
      for (int meta = 0; meta < 8; meta++)
        read_at(0, 480 * meta + $urandom_range(479), 0);
      for (int i = 0; i < 12; i++)
        read_at(0, $urandom_range(view_lines(0) - 16), $urandom_range(15));
      wait_quiet();
    end
    if (memory.max_meta_run < 8)
      fail($sformatf("eight metadata reads never returned back to back (longest run %0d)", memory.max_meta_run));
    memory.gather = 0;

    // out-of-order fills across many metadata lines
    memory.latency_max = 30;
    for (int i = 0; i < 120; i++)
      random_read($urandom_range(4) == 0 ? 0 : 2);
    wait_quiet();

    // a burst starts in every 2 KB step of view 2, so the division of a first line by 480 is checked
    // across the whole view
    memory.latency_min = 1;
    memory.latency_max = 8;
    for (int step = 0; step < view_lines(2) / 32; step++) begin
      read_at(2, 32 * step + $urandom_range(31), 0);
      if (step % 64 == 63)
        wait_quiet();
    end
    wait_quiet();

    // and first lines anywhere in a view of the largest length
    write_register(8'h28, 32'h0000_0000);
    write_register(8'h29, 32'h0000_5000);
    write_register(8'h2b, 32'h4000_0000);
    write_register(8'h2c, 32'h6000_0000);
    write_register(8'h2a, 32'h00ff_ffff);
    for (int i = 0; i < 1500; i++) begin
      bit [47:0] offset = 48'({$urandom, $urandom} % (64'd480 * 64'hff_ffff));
      noc.read(48'h5000_0000_0000 + 64 * offset + 48'($urandom_range(63)), 8'($urandom), 8'd0);
      if (i % 64 == 63)
        wait_quiet();
    end
    wait_quiet();
    check_counters();
  endtask

  // One set of the metadata cache with its pseudo-LRU bits: a pair bit and a bit in each pair, all 0
  // after a core reset. A miss takes the lowest invalid way, else the way that the bits point at.
  class cache_set;
    int line[4] = '{-1, -1, -1, -1};
    bit pair = 1'b0;
    bit low = 1'b0;
    bit high = 1'b0;

    function int victim();
      foreach (line[way])
        if (line[way] < 0)
          return way;
      return pair ? 2 + int'(high) : int'(low);
    endfunction

    function void touch(int way);
      pair = way < 2;
      if (way < 2)
        low = way == 0;
      else
        high = way == 2;
    endfunction

    // a failed read installs its line without a hit, since its waiters replay as error lines
    function bit access(int meta, bit read_fails = 1'b0);
      int way;
      foreach (line[w])
        if (line[w] == meta) begin
          touch(w);
          return 1'b0;
        end
      way = victim();
      line[way] = meta;
      if (!read_fails)
        touch(way);
      return 1'b1;
    endfunction
  endclass

  // one line of metadata line meta in view 2, alone, against the set's expected contents
  task automatic use_line(input cache_set expected, input int meta, input string step, input int policy = 0);
    int reads = memory.meta_reads;
    string held = $sformatf("the set held lines %0d %0d %0d %0d, pseudo-LRU way %0d", expected.line[0],
                            expected.line[1], expected.line[2], expected.line[3], expected.victim());
    bit miss = expected.access(meta, policy == svx_ref_model::META_ERROR_WAITING);
    read_at(2, 480 * meta + $urandom_range(479), 0, policy);
    wait_quiet();
    if (memory.meta_reads - reads != int'(miss))
      fail($sformatf("%s: metadata line %0d gave %0d metadata reads, expected %0d (%s)", step, meta,
                     memory.meta_reads - reads, miss, held));
  endtask

  // Each set in turn is filled a line at a time, some of its lines hit, and a fifth line misses. It must
  // replace the way that the pseudo-LRU bits name, which is then the only one of the four old lines
  // to be read again. Every bit is written while the set fills, so the bits left by earlier traffic
  // do not matter.
  task automatic replacement_order();
    int sets[$];
    int metas[$];
    int evicted;
    int survivors[$];
    cache_set expected;
    memory.latency_min = 2;
    memory.latency_max = 30;
    memory.ready_percent = 100;
    for (int set = 0; set < 32; set++)
      sets.push_back(set);
    sets.shuffle();
    foreach (sets[round]) begin
      int set = sets[round];
      metas = {};
      for (int k = 0; k < 7; k++)
        metas.push_back(set + 32 * k);
      metas.shuffle();
      expected = new();
      invalidate();

      for (int i = 0; i < 4; i++)
        use_line(expected, metas[i], "set filling");
      repeat ($urandom_range(6))
        use_line(expected, metas[$urandom_range(3)], "hit before the fifth miss");

      evicted = expected.line[expected.victim()];
      use_line(expected, metas[4], "fifth miss");
      survivors = {};
      for (int i = 0; i < 4; i++)
        if (metas[i] != evicted)
          survivors.push_back(metas[i]);
      survivors.shuffle();
      foreach (survivors[i])
        use_line(expected, survivors[i], "line kept by the fifth miss");
      use_line(expected, evicted, "line replaced by the fifth miss");

      repeat (4)
        use_line(expected, metas[$urandom_range(metas.size() - 1)], "later use of the set");
    end
  endtask

  task automatic run_miss_storm();
    bring_up();
    memory.out_of_order = 1'b1;
    memory.latency_min = 40;
    memory.latency_max = 120;
    memory.ready_percent = 70;

    // five and then six metadata lines of one set miss together
    for (int count = 5; count <= 6; count++) begin
      invalidate();
      for (int i = 0; i < count; i++)
        read_at(2, 480 * 32 * i + $urandom_range(479), 0);
      for (int i = 0; i < count; i++)
        read_at(2, 480 * 32 * i + $urandom_range(463), 15);
      wait_quiet();
    end
    if (memory.max_meta_outstanding < 4)
      fail("the metadata lines of one set never missed together");

    // one set thrashed by eight metadata lines
    for (int i = 0; i < 60; i++)
      read_at(2, 480 * 32 * $urandom_range(7) + $urandom_range(464), $urandom_range(15));
    wait_quiet();

    // cold stream with long memory latency, then more single-line misses than coalescing entries
    invalidate();
    memory.latency_min = 300;
    memory.latency_max = 400;
    memory.ready_percent = 50;
    for (int i = 0; i < 14; i++)
      read_at(2, 480 * (70 + 3 * i) + $urandom_range(479), 0);
    for (int i = 0; i < 14; i++)
      read_at(2, 480 * (70 + 3 * i) + $urandom_range(464), 15);
    for (int i = 0; i < 24; i++)
      read_at(2, 480 * (40 + i) + 16 * $urandom_range(28), 15);
    for (int i = 0; i < 24; i++)
      read_at(2, 480 * 100 + 16 * i, 15);
    wait_quiet();
    if (memory.run_max_meta_outstanding < 8)
      fail($sformatf("the coalescing table never filled (%0d metadata reads outstanding at most)",
                     memory.run_max_meta_outstanding));
    shared_victim(40);
    replacement_order();
    check_counters();
  endtask

  // Set 0 of the cache is full and its pseudo-LRU way is taken by the first of several misses. Misses in
  // other sets fill the rest of the coalescing table, so that tag updates queue up, and all metadata
  // beats are returned close together. A second miss that reserved the same way would install its tag
  // over the other line's data.
  task automatic shared_victim(input int rounds);
    int views[9] = '{0, 1, 2, 2, 2, 2, 2, 2, 2};
    int metas[9] = '{0, 0, 16, 48, 80, 112, 144, 176, 208};
    int order[$] = {0, 1, 2, 3, 4, 5, 6, 7, 8};
    int misses[$];
    int count;
    int others;
    int len;
    int pick;
    memory.latency_min = 2;
    memory.latency_max = 30;
    memory.ready_percent = 100;
    memory.gather_shuffle = 1'b1;
    memory.gather_timeout = 40;
    for (int round = 0; round < rounds; round++) begin
      order.shuffle();
      invalidate();
      memory.gather = 0;

      // four lines fill the ways one at a time, then some of them hit
      for (int i = 0; i < 4; i++) begin
        read_at(views[order[i]], 480 * metas[order[i]] + $urandom_range(479), 0);
        wait_quiet();
      end
      repeat ($urandom_range(5)) begin
        pick = order[$urandom_range(3)];
        read_at(views[pick], 480 * metas[pick] + $urandom_range(479), 0);
        wait_quiet();
      end

      // new lines of set 0 and lines of other sets (-1) miss together, in random order
      count = $urandom_range(5, 2);
      others = 8 - (count < 4 ? count : 4);
      misses = {};
      for (int i = 4; i < 4 + count; i++)
        misses.push_back(order[i]);
      repeat (others)
        misses.push_back(-1);
      misses.shuffle();
      memory.gather = (count < 4 ? count : 4) + others;
      memory.gather_gap_max = round % 4 == 3 ? 1 : 0;
      foreach (misses[i])
        if (misses[i] < 0)
          read_at(2, 480 * (32 * $urandom_range(6) + $urandom_range(31, 17)) + $urandom_range(479), 0);
        else
          read_at(views[misses[i]], 480 * metas[misses[i]] + $urandom_range(479), 0);

      // more waiters and a few hits behind them
      for (int i = 0; i < 2 * count; i++) begin
        pick = order[$urandom_range(3 + count)];
        len = $urandom_range(7);
        read_at(views[pick], 480 * metas[pick] + $urandom_range(479 - len), len);
      end
      wait_quiet();
    end
    memory.gather = 0;
    memory.gather_gap_max = 0;
    memory.gather_shuffle = 1'b0;
  endtask

  task automatic run_errors();
    bit [31:0] packed_address;
    int line;
    int meta_reads;
    bring_up(1'b0, 4'b0111);

    // enable 0: every beat DECERR, unsupported requests still SLVERR
    read_at(0, 100, 15);
    read_at(2, 3000, 3);
    noc.read(line_address(0, 5), 8'h11, 8'd3, 3'd5);
    noc.read(line_address(0, 5), 8'h12, 8'd20);
    wait_quiet();
    set_enable(1'b1);

    // no view, 48-bit compare, LENGTH 0
    noc.read(48'h0123_4567_8000, 8'h21, 8'd7);
    noc.read({16'h0000, VIEW_SHADOW[0][31:0]} + 48'h1000, 8'h22, 8'd3);
    noc.read({16'h0abd, VIEW_SHADOW[0][31:0]} + 48'h1000, 8'h23, 8'd3);
    noc.read(VIEW_SHADOW[0] - 48'd64, 8'h24, 8'd1);
    noc.read(VIEW_SHADOW[3] + 48'd640, 8'h25, 8'd2);

    // unsupported size, burst type and length, in and out of views
    for (int size = 0; size < 8; size++)
      if (size != 6)
        noc.read(line_address(0, 500 + size), 8'(size), 8'd1, 3'(size));
    for (int burst = 0; burst < 4; burst++)
      if (burst != 1)
        noc.read(line_address(0, 600), 8'(burst), 8'd2, 3'd6, 2'(burst));
    noc.read(line_address(0, 700), 8'h31, 8'd16);
    noc.read(line_address(0, 700), 8'h32, 8'd31);
    noc.read(line_address(0, 700), 8'h33, 8'd255);
    noc.read(48'h0123_4567_8000, 8'h34, 8'd3, 3'd7);
    wait_quiet();

    // bursts across a view's end, into the adjacent view and inside an overlapping view
    read_at(1, 472, 15);
    read_at(0, view_lines(0) - 3, 7);
    read_at(1, 479, 0);
    read_at(1, 478, 15);
    program_view(3);
    read_at(3, 92, 15);
    read_at(3, 470, 15);
    read_at(2, 10, 15);
    wait_quiet();

    // packed index and address wrap at 2^32
    write_register(8'h2c, 32'hffff_0000);
    svx_memory_image::write(VIEW_META[3], svx_memory_image::metadata(32'hffff_fff0, '1));
    invalidate();
    read_at(3, 0, 15);
    read_at(3, 200, 15);
    wait_quiet();

    // SLVERR on line fetches
    for (int i = 0; i < 4; i++) begin
      line = 480 + 32 + 100 * i;
      packed_address = model.packed_base[0] + ((32'h1000 + 32'(line - 480)) << 6);
      svx_memory_image::set_error(packed_address, 1'b1);
      read_at(0, line - $urandom_range(10), 15);
    end
    wait_quiet();

    // SLVERR on a metadata read: waiting lines fail, later hits use the returned data
    svx_memory_image::set_error(VIEW_META[0] + 32'(64 * 4), 1'b1);
    invalidate();
    read_at(0, 480 * 4 + 17, 0, svx_ref_model::META_ERROR_WAITING);
    read_at(0, 480 * 4 + 40, 15);
    wait_quiet();
    for (int i = 0; i < 4; i++)
      read_at(0, 480 * 4 + $urandom_range(464), 15, svx_ref_model::META_ERROR_INSTALLED);
    wait_quiet();
    svx_memory_image::set_error(VIEW_META[0] + 32'(64 * 4), 1'b0);
    invalidate();

    // a failed metadata read made stale by an invalidate is read again before its waiter replays
    meta_reads = memory.meta_reads;
    svx_memory_image::set_error(VIEW_META[0] + 32'(64 * 5), 1'b1);
    memory.hold_meta = 1'b1;
    read_at(0, 480 * 5 + $urandom_range(464), 0);
    while (memory.outstanding_meta() == 0)
      cycles(1);
    invalidate();
    svx_memory_image::set_error(VIEW_META[0] + 32'(64 * 5), 1'b0);
    memory.hold_meta = 1'b0;
    wait_quiet();
    if (memory.meta_reads - meta_reads != 2)
      fail($sformatf("a stale metadata read that failed was followed by %0d reads, expected 1",
                     memory.meta_reads - meta_reads - 1));

    // writes: W after AW, W before AW, then each side held to four outstanding
    for (int i = 0; i < 4; i++)
      noc.write(8'(8'h40 + i), $urandom_range(16, 1), 2);
    for (int i = 0; i < 4; i++)
      noc.write(8'(8'h50 + i), $urandom_range(16, 1), 1);
    wait_quiet();
    noc.w_gap_percent = 100;
    for (int i = 0; i < 6; i++)
      noc.write(8'(8'h60 + i), 2);
    cycles(60);
    if (noc.aw_total - noc.b_total != 4)
      fail($sformatf("%0d AWs waiting for B, expected four", noc.aw_total - noc.b_total));
    noc.w_gap_percent = 0;
    wait_quiet();
    noc.aw_gap_percent = 100;
    for (int i = 0; i < 6; i++)
      noc.write(8'(8'h70 + i), 1);
    cycles(60);
    if (noc.w_closed - noc.aw_total != 4)
      fail($sformatf("%0d closed W bursts waiting for AW, expected four", noc.w_closed - noc.aw_total));
    noc.aw_gap_percent = 0;
    wait_quiet();
    noc.bready_percent = 30;
    for (int i = 0; i < 20; i++) begin
      random_write();
      wild_read();
    end
    wait_quiet();
    noc.bready_percent = 100;
    check_counters();
  endtask

  task automatic run_ring();
    int tag;
    bit [7:0] old_number;
    bit [31:0] written;
    int cut_lengths[$] = {1, 2, 3, 6, 7, 8, 11};
    bring_up(1'b1, 4'b0001);

    // a new number replaces the old one, including number 0
    old_number = node_number;
    node_number = 8'd0;
    ring.enumerate(node_number);
    ring.poll(tag);
    ring.wait_frame(tag);
    if (!ring.done_addressed[tag])
      fail("node 0 did not answer after enumeration");
    ring.send_frame(ring.request_frame(old_number, OP_READ, !ring.toggle, IDENTITY, 0), 12, tag);
    ring.wait_frame(tag);
    node_number = 8'(seed % 100 + 100);
    ring.enumerate(node_number);

    // every register number, read; then writes to every mapped one and some others
    for (int number = 0; number < 256; number++)
      check_register(8'(number));
    for (int number = 0; number < 256; number++)
      if (model.mapped(8'(number)) || number % 7 == 3) begin
        written = $urandom;
        if (number == int'(CONTROL))
          written[1] = 1'b0;
        write_register(8'(number), written);
        check_register(8'(number));
      end

    // a write to one view's register leaves the same register of the other views as it was
    for (int pass = 0; pass < 2; pass++) begin
      int numbers[$];
      for (int view = 0; view < 4; view++)
        for (int field = 0; field < 5; field++)
          numbers.push_back(16 + 8 * view + field);
      numbers.shuffle();
      foreach (numbers[i]) begin
        write_register(8'(numbers[i]), $urandom);
        for (int view = 0; view < 4; view++)
          check_register(8'(16 + 8 * view + numbers[i] % 8));
      end
    end
    check_counters();
    program_view(0);
    program_view(2);
    write_register(8'h2a, 32'd0);
    set_enable(1'b1);

    // frames for another node pass unchanged and start nothing
    ring.send_frame(ring.request_frame(node_number + 8'd1, OP_WRITE, !ring.toggle, 8'h1b, 32'h1234_5678),
                    12, tag);
    ring.wait_frame(tag);
    check_register(8'h1b);

    // frames cut short start no access and assign no number
    write_register(8'h1b, 32'h0bad_cafe);
    foreach (cut_lengths[i]) begin
      ring.send_frame(ring.request_frame(node_number, OP_WRITE, !ring.toggle, 8'h1b, $urandom),
                      cut_lengths[i], tag);
      ring.poll(tag);
      ring.wait_frame(tag);
      if (ring.done_status[tag] != {ring.toggle, 7'(CODE_DONE)})
        fail($sformatf("reply %h after a frame cut short, expected the last done", ring.done_status[tag]));
    end
    check_register(8'h1b);
    for (int length = 1; length < 12; length += 5) begin
      ring.send_frame(ring.request_frame(8'hff, OP_ENUMERATE, 1'b0, 8'd77, $urandom), length, tag);
      ring.poll(tag);
      ring.wait_frame(tag);
      if (!ring.done_addressed[tag])
        fail("a cut enumeration frame changed the node number");
    end

    // a repeated toggle is ignored
    write_register(8'h1b, 32'h1357_9bc0);
    ring.send_frame(ring.request_frame(node_number, OP_WRITE, ring.toggle, 8'h1b, 32'h2468_ace0), 12, tag);
    ring.poll(tag);
    ring.wait_frame(tag);
    if (ring.done_status[tag] != {ring.toggle, 7'(CODE_DONE)} || ring.done_data[tag] != 0)
      fail($sformatf("reply %h after a repeated toggle", ring.done_status[tag]));
    ring.send_frame(ring.request_frame(node_number, OP_READ, ring.toggle, IDENTITY, 0), 12, tag);
    ring.poll(tag);
    ring.wait_frame(tag);
    if (ring.done_status[tag] != {ring.toggle, 7'(CODE_DONE)} || ring.done_data[tag] != 0)
      fail("a repeated read was performed");
    check_register(8'h1b);

    // frames with idle gaps, and traffic alongside
    ring.extra_idle = 3;
    traffic_on = 1'b1;
    for (int i = 0; i < 12; i++) begin
      check_register(8'(8'h10 + $urandom_range(4)));
      write_register(8'h2b, $urandom);
    end
    ring.extra_idle = 0;
    stop_traffic();
    check_counters();
  endtask

  // one register access with the core reset at a given time after it starts
  task automatic reset_during_access(input real offset, input bit with_ring, input int kind);
    int code;
    bit [31:0] data;
    bit [31:0] written = $urandom & 32'hffff_ffc0;
    bit [31:0] value;
    bit [31:0] length_before = model.register_value(8'h12);
    int requests_before;
    traffic_on = 1'b1;
    cycles($urandom_range(300, 60));
    requests_before = ring.requests;
    fork
      begin
        case (kind)
          0: ring.access(OP_READ, IDENTITY, 0, code, data);
          1: ring.access(OP_READ, 8'h12, 0, code, data);
          default: ring.access(OP_WRITE, 8'h2b, written, code, data);
        endcase
      end
      begin
        while (ring.requests == requests_before)
          #0.05;
        #(offset);
        traffic_on = 1'b0;
        core_reset_minimum(with_ring);
        noc.read(line_address(0, $urandom_range(400)), 8'($urandom), 8'($urandom_range(15)));
        noc.write(8'($urandom), 1);
      end
    join

    if (code == CODE_LOST) begin
      if (!with_ring)
        fail("access lost without a ring reset");
    end else if (code == CODE_DONE) begin
      if (kind == 0 && data != 32'h5356_5801)
        fail($sformatf("IDENTITY read as %h across a core reset", data));
      if (kind == 1 && data != length_before && data != 0)
        fail($sformatf("VIEW0_LENGTH read as %h across a core reset", data));
    end else if (code != CODE_ERROR)
      fail($sformatf("access across a core reset ended with code %0d", code));

    // the ring node needs a number again only after a ring reset
    if (with_ring) begin
      repeat ($urandom_range(8, 5)) @(posedge ring_clk);
      ring.enumerate(node_number);
    end
    wait_quiet();
    if (noc.beats == 0 || noc.kind_count[svx_ref_model::KIND_DECODE] != noc.beats)
      fail("the AR after core reset release did not return DECERR beats");

    // registers hold their reset values, but a write abandoned or sent again after release may have landed
    read_register(8'h2b, value);
    if (value != 0 && !(kind == 2 && value == written))
      fail($sformatf("VIEW3_META reads %h after core reset, access code %0d", value, code));
    model.write_register(8'h2b, value);
    check_register(CONTROL);
    check_register(8'h12);
    check_counters();
    program_view(0);
    program_view(2);
    set_enable(1'b1);
  endtask

  task automatic run_core_reset();
    int busy_before;
    int code;
    bit [31:0] data;
    real offsets[$] = {20.0, 48.0, 55.0, 57.3, 58.1, 59.7, 61.4, 63.2, 65.9, 68.3, 71.5, 75.6, 81.1,
                        88.7, 102.3, 130.0};
    bring_up();
    memory.out_of_order = 1'b1;
    memory.latency_min = 5;
    memory.latency_max = 80;
    foreach (offsets[i])
      reset_during_access(offsets[i] + real'($urandom_range(999)) / 1000.0, 1'b0, i % 3);
    stop_traffic();
    if (ring.error_replies == 0 || ring.busy_replies == 0)
      fail("no access was abandoned or refused by a core reset");

    // a request while the core is held in reset is answered busy until it is sent again after release
    busy_before = ring.busy_replies;
    fork
      begin
        assert_core_reset();
        #400.0;
        #(clear_of_edges($realtime));
        core_rst_n = 1'b1;
      end
      begin
        #30.0;
        ring.access(OP_READ, IDENTITY, 0, code, data);
      end
    join
    if (code != CODE_DONE || data != 32'h5356_5801)
      fail($sformatf("IDENTITY read during a long core reset ended with code %0d data %h", code, data));
    if (ring.busy_replies - busy_before < 3)
      fail("the node did not answer busy while the core was in reset");
    check_register(8'h12);
    check_counters();
  endtask

  task automatic run_both_reset();
    real offsets[$] = {30.0, 56.5, 59.1, 62.2, 66.0, 72.4, 90.0};
    bring_up();
    memory.out_of_order = 1'b1;
    memory.latency_min = 5;
    memory.latency_max = 80;
    foreach (offsets[i])
      reset_during_access(offsets[i] + real'($urandom_range(999)) / 1000.0, 1'b1, i % 3);
    stop_traffic();
  endtask

  task automatic run_ring_reset();
    real offsets[$] = {7.0, 12.0, 31.0, 57.0, 59.5, 61.0, 63.5, 66.0, 70.0, 78.0};
    int code;
    int tag;
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] written;
    bit [31:0] previous;
    int requests_before;
    bring_up();
    memory.out_of_order = 1'b1;
    memory.latency_min = 5;
    memory.latency_max = 60;
    traffic_on = 1'b1;
    foreach (offsets[i]) begin
      written = $urandom & 32'hffff_ffc0;
      previous = model.register_value(8'h2b);
      cycles($urandom_range(200, 20));
      requests_before = ring.requests;
      fork
        ring.access(OP_WRITE, 8'h2b, written, code, data);
        begin
          while (ring.requests == requests_before)
          #0.05;
          #(offsets[i] + real'($urandom_range(999)) / 1000.0);
          ring_reset_minimum();
        end
      join

      // the node forwards unchanged and answers nothing until it is enumerated again
      repeat ($urandom_range(6, 1)) @(posedge ring_clk);
      ring.send_frame(ring.request_frame(node_number, OP_READ, 1'b1, IDENTITY, 0), 12, tag);
      repeat (6) @(posedge ring_clk);
      if (i % 2 == 1)
        node_number = 8'($urandom_range(200, 2));
      ring.enumerate(node_number);
      ring.poll(tag);
      ring.wait_frame(tag);
      if (ring.done_status[tag] != 0 || ring.done_data[tag] != 0)
        fail($sformatf("reply %h %h after ring reset, expected none", ring.done_status[tag], ring.done_data[tag]));

      // the core kept its registers, and a write already taken may have landed
      if (code == CODE_ERROR || code == CODE_BUSY)
        fail($sformatf("write across a ring reset ended with code %0d", code));
      read_register(8'h2b, value);
      if (code == CODE_DONE ? value != written : value != written && value != previous)
        fail($sformatf("VIEW3_META reads %h after ring reset, access code %0d", value, code));
      model.write_register(8'h2b, value);
      check_register(CONTROL);
      check_register(8'h12);
      check_register(8'h23);
    end
    stop_traffic();
    check_counters();
  endtask

  task automatic run_invalidate();
    bit [31:0] address;
    bit [511:0] contents;
    int metas[$] = {0, 1, 2, 3, 4, 5, 6, 7};
    bring_up();
    memory.out_of_order = 1'b1;
    memory.latency_min = 20;
    memory.latency_max = 150;
    traffic_views = {0};
    traffic_percent = 60;
    for (int round = 0; round < 8; round++) begin
      traffic_on = 1'b1;
      memory.hold_meta = round % 2 == 0;
      cycles($urandom_range(300, 50));

      // new contents point at packed lines not used before, so old and new outcomes differ
      metas.shuffle();
      for (int i = 0; i < 3; i++) begin
        address = VIEW_META[0] + 32'(64 * metas[i]);
        contents = svx_memory_image::metadata(32'h10_0000 * (round + 1) + $urandom_range(255),
                                              random_bitmap($urandom_range(90, 10)));
        model.change_metadata(address, contents);
        noc.metadata_changed(address);
      end
      invalidate();
      memory.hold_meta = 1'b0;
      cycles($urandom_range(300, 100));
    end
    stop_traffic();
    check_counters();
  endtask

  task automatic run_first_cycle();
    int first_trace[$];
    int trace[$];
    bring_up(1'b1, 4'b0001);
    for (int round = 0; round < 3; round++) begin
      for (int meta = 0; meta < 8; meta++)
        read_at(0, 480 * meta + $urandom_range(464), 15);
      wait_quiet();

      // the metadata changes while the core is in reset, so stale tags would return old data
      fork
        core_reset_minimum(round == 2);
        begin
          #1.0;
          for (int meta = 0; meta < 8; meta++)
            svx_memory_image::write(VIEW_META[0] + 32'(64 * meta),
                                    svx_memory_image::metadata($urandom_range(32'hffff), random_bitmap(50)));
          noc.read(line_address(0, $urandom_range(3000)), 8'($urandom), 8'($urandom_range(15)));
        end
      join
      wait_quiet();
      if (round == 2) begin
        repeat (6) @(posedge ring_clk);
        ring.enumerate(node_number);
      end
      program_view(0);
      set_enable(1'b1);
      for (int meta = 0; meta < 8; meta++)
        read_at(0, 480 * meta + $urandom_range(464), 15);
      wait_quiet();
      check_counters();
    end

    // state left by earlier traffic must not change which lines miss after a core reset
    misses_after_reset(0, 2, first_trace);
    for (int warm = 3; warm <= 4; warm++) begin
      misses_after_reset(warm, 2, trace);
      foreach (trace[i])
        if (trace[i] != first_trace[i])
          fail($sformatf("step %0d after a core reset brought the metadata reads to %0d, after an earlier reset to %0d",
                         i, trace[i], first_trace[i]));
    end

    // the full set then chooses its first victim from the reset state alone
    misses_after_reset(0, 0, trace);
    check_counters();
  endtask

  // Lines of set 16 are used one at a time from a core reset. The metadata reads of the first four
  // fail from step first_failing on, and a failed read installs its line without a hit, so the victims
  // follow from the reset state of the pseudo-LRU bits. The count of metadata reads after each step is
  // traced.
  task automatic misses_after_reset(input int warm, input int first_failing, output int trace[$]);
    int metas[$] = {0, 32, 64, 96, 128, 64, 96, 0, 32};
    bit [31:0] failing[$];
    cache_set expected;

    // earlier traffic, which leaves its own recency order in the set
    if (warm > 0) begin
      invalidate();
      for (int i = 0; i < warm; i++) begin
        read_at(2, 480 * metas[i] + $urandom_range(479), 0);
        wait_quiet();
      end
    end

    core_reset_minimum();
    wait_quiet();
    program_view(2);
    set_enable(1'b1);
    for (int i = first_failing; i < 4; i++)
      failing.push_back(VIEW_META[2] + 32'(64 * metas[i]));
    foreach (failing[i])
      svx_memory_image::set_error(failing[i], 1'b1);
    trace = {};
    expected = new();
    foreach (metas[i]) begin
      if (i == 4)
        foreach (failing[j])
          svx_memory_image::set_error(failing[j], 1'b0);
      use_line(expected, metas[i], $sformatf("step %0d after a core reset", i),
               i >= first_failing && i < 4 ? svx_ref_model::META_ERROR_WAITING : 0);
      trace.push_back(memory.meta_reads);
    end
  endtask

  // stream of single-line ARs into view 2
  localparam bit [47:0] STREAM_BASE = 48'h5000_0000_0000;
  localparam bit [31:0] STREAM_META = 32'h3100_0000;

  bit streaming = 1'b0;
  bit stream_watch = 1'b0;
  bit [47:0] stream_next = STREAM_BASE;
  int stream_lines = 0;

  // metadata lines that the stream needs, set once read
  bit stream_metas[int];

  initial forever begin
    int meta;
    @(posedge core_clk);
    if (streaming && core_rst_n && noc.reads.size() < 3) begin
      meta = int'((stream_next - STREAM_BASE) / 64 / 480);
      if (!stream_metas.exists(meta))
        stream_metas[meta] = 1'b0;
      noc.read(stream_next, 8'($urandom), 8'd0);
      stream_next += 48'd1024;
      stream_lines++;
    end
  end

  always @(posedge core_clk) begin
    int meta;
    if (stream_watch && core_rst_n && m_axi_arvalid && m_axi_arready && m_axi_arid[8]) begin
      meta = int'((m_axi_araddr - STREAM_META) / 64);
      if (m_axi_araddr < STREAM_META || !stream_metas.exists(meta))
        fail($sformatf("metadata read at %h, which no line of the stream in view 2 needs", m_axi_araddr));
      else if (stream_metas[meta])
        fail($sformatf("metadata line %0d of view 2 read twice", meta));
      stream_metas[meta] = 1'b1;
    end
  end

  task automatic move_view0(input int pairs, input bit [7:0] number, input bit [31:0] below,
                            input bit [31:0] above);
    repeat (pairs) begin
      cycles($urandom_range(60));
      write_register(number, below);
      cycles($urandom_range(60));
      write_register(number, above);
    end
  endtask

  // View 0 is written from above the stream's lines to below them and back while the stream runs. It
  // never contains a line of the stream, so every line must read view 2's metadata.
  task automatic view_move_steps();
    bit [47:0] shadow_bases[4] = '{48'h7000_0000_0000, 48'h1000_0000_0000, STREAM_BASE, 48'h2000_0000_0000};
    bit [23:0] lengths[4] = '{24'd2, 24'd1, 24'hffff, 24'd1};
    bit [31:0] meta_bases[4] = '{32'h1100_0000, 32'h2100_0000, STREAM_META, 32'h4100_0000};
    bit [31:0] packed_bases[4] = '{32'h1200_0000, 32'h2200_0000, 32'h3200_0000, 32'h4200_0000};
    int meta_reads;
    for (int view = 0; view < 4; view++) begin
      write_register(8'(16 + 8 * view), shadow_bases[view][31:0]);
      write_register(8'(17 + 8 * view), {16'h0, shadow_bases[view][47:32]});
      write_register(8'(19 + 8 * view), meta_bases[view]);
      write_register(8'(20 + 8 * view), packed_bases[view]);
      write_register(8'(18 + 8 * view), {8'h0, lengths[view]});
    end
    set_enable(1'b1);
    invalidate();
    memory.out_of_order = 1'b1;
    memory.latency_min = 4;
    memory.latency_max = 24;
    memory.ready_percent = 100;
    stream_metas.delete();
    stream_next = STREAM_BASE;
    stream_lines = 0;
    meta_reads = memory.meta_reads;
    stream_watch = 1'b1;
    streaming = 1'b1;
    cycles(100);

    // view 0 enabled
    move_view0(6, 8'h11, 32'h3000, 32'h7000);

    // view 0 disabled by LENGTH 0 first
    write_register(8'h12, 32'd0);
    move_view0(6, 8'h11, 32'h3000, 32'h7000);

    // SHADOW_LO moves the base between view 2's end and its first lines, which the stream has passed
    write_register(8'h10, 32'h8000_0000);
    write_register(8'h11, 32'h5000);
    write_register(8'h12, 32'd2);
    move_view0(6, 8'h10, 32'h0, 32'h8000_0000);

    cycles(100);
    streaming = 1'b0;
    wait_quiet();
    stream_watch = 1'b0;
    foreach (stream_metas[meta])
      if (!stream_metas[meta])
        fail($sformatf("metadata line %0d of view 2 was never read", meta));
    $display("view_move: %0d lines, %0d metadata reads", stream_lines, memory.meta_reads - meta_reads);
    check_counters();
  endtask

  task automatic run_view_move();
    bring_up(1'b0, 4'b0000);
    view_move_steps();
  endtask

  task automatic run_random();
    bring_up(1'b1, 4'b1111);

    // a few failing metadata and packed lines, whose lines may return either outcome
    for (int i = 0; i < 6; i++)
      svx_memory_image::set_error(VIEW_META[2] + 32'(64 * $urandom_range(231)), 1'b1);
    for (int i = 0; i < 6; i++)
      svx_memory_image::set_error(VIEW_PACKED[0] + ((32'h1000 + 32'($urandom_range(479))) << 6), 1'b1);

    for (int phase = 0; phase < 4; phase++) begin
      noc.rready_percent = $urandom_range(100, 50);
      noc.bready_percent = $urandom_range(100, 50);
      noc.ar_gap_percent = $urandom_range(50);
      memory.out_of_order = 1'($urandom);
      memory.ready_percent = $urandom_range(100, 40);
      memory.latency_min = $urandom_range(30, 1);
      memory.latency_max = memory.latency_min + $urandom_range(150);
      memory.return_percent = $urandom_range(100, 60);
      for (int i = 0; i < 80; i++) begin
        if ($urandom_range(3) == 0)
          wild_read();
        else
          random_read($urandom_range(2));
        if ($urandom_range(5) == 0)
          random_write();
      end
      cycles($urandom_range(400, 100));
      check_register(8'(16 + 8 * $urandom_range(3) + $urandom_range(4)));
      invalidate();
      wait_quiet(60000);
      check_counters();
      if (phase == 1) begin
        set_enable(1'b0);
        random_read(0);
        wild_read();
        wait_quiet();
        set_enable(1'b1);
      end
    end
  endtask

  initial begin
    model = new();
    noc.model = model;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 2654435 + test.len()));
    svx_memory_image::salt = svx_memory_image::mix(32'(seed) ^ 32'h5eed_0000);
    scan_in = 16'($urandom);
    noc.drive_delay = core_period / 4.0;
    memory.drive_delay = core_period / 4.0;
    case (test)
      "workload": limit_us = 60.0;
      "ring": limit_us = 200.0;
      default: limit_us = 150.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s did not finish within %0.1f us", test, limit_us));
      end
    join_none
    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "reorder": run_reorder();
      "miss_storm": run_miss_storm();
      "errors": run_errors();
      "ring": begin
        run_ring();
        view_move_steps();
      end
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_reset": run_both_reset();
      "invalidate": run_invalidate();
      "first_cycle": run_first_cycle();
      "random": run_random();
      "view_move": run_view_move();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
