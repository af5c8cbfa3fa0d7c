module svx_noc_master (
  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         arvalid,
  input  logic         arready,
  output logic [47:0]  araddr,
  output logic [7:0]   arid,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arlock,
  output logic [3:0]   arcache,
  output logic [2:0]   arprot,
  output logic [3:0]   arqos,
  output logic [3:0]   arregion,

  input  logic         rvalid,
  output logic         rready,
  input  logic [511:0] rdata,
  input  logic [7:0]   rid,
  input  logic [1:0]   rresp,
  input  logic         rlast,

  output logic         awvalid,
  input  logic         awready,
  output logic [47:0]  awaddr,
  output logic [7:0]   awid,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awlock,
  output logic [3:0]   awcache,
  output logic [2:0]   awprot,
  output logic [3:0]   awqos,
  output logic [3:0]   awregion,

  output logic         wvalid,
  input  logic         wready,
  output logic [511:0] wdata,
  output logic [63:0]  wstrb,
  output logic         wlast,

  input  logic         bvalid,
  output logic         bready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp
);

  typedef struct {
    bit [47:0] address;
    bit [7:0] id;
    bit [7:0] len;
    bit [2:0] size;
    bit [1:0] burst;
    int policy;
    bit measure;
  } read_t;

  typedef struct {
    longint accepted;
    bit measure;
    bit seen;
  } burst_t;

  // 0 either order, 1 W before AW, 2 AW before W
  typedef struct {
    bit [7:0] id;
    int beats;
    int order;
  } write_t;

  svx_ref_model model;

  // behaviour, set by the test
  real drive_delay = 0.2;
  int ar_gap_percent = 0;
  int rready_percent = 100;
  int rready_stall_percent = 0;
  int bready_percent = 100;
  int aw_gap_percent = 0;
  int w_gap_percent = 0;
  int progress_limit = 3000;

  read_t reads[$];
  bit ar_presenting = 1'b0;
  svx_ref_model::beat_t expected[$];
  burst_t bursts[$];
  int beat_in_burst = 0;

  write_t writes[$];
  int aw_next = 0;
  int w_next = 0;
  int w_beat = 0;
  bit aw_presenting = 1'b0;
  bit w_presenting = 1'b0;
  bit [7:0] aw_ids[$];
  int aw_total = 0;
  int w_closed = 0;
  int b_total = 0;
  int rready_stall = 0;

  longint cycle = 0;
  int since_release = 0;
  bit seen_arready = 1'b0;
  bit seen_awready = 1'b0;
  bit seen_wready = 1'b0;
  int idle_cycles = 0;

  // previous cycle of R and B, for the stability rule
  bit r_waiting = 1'b0;
  bit [511:0] r_data = '0;
  bit [7:0] r_id = '0;
  bit [1:0] r_resp = '0;
  bit r_last = 1'b0;
  bit b_waiting = 1'b0;
  bit [7:0] b_id = '0;
  bit [1:0] b_resp = '0;

  // results since the last core reset
  int ars_accepted = 0;
  int beats = 0;
  int zero_lines = 0;
  int error_lines = 0;
  int lookup_lines = 0;
  int kind_count[6] = '{0, 0, 0, 0, 0, 0};
  int latencies[$];

  // results over the whole run
  int run_beats = 0;
  int run_kinds[6] = '{0, 0, 0, 0, 0, 0};
  int run_open_beats = 0;
  int run_second_outcomes = 0;
  int run_writes = 0;

  // throughput window over delivered beats
  int window_first = -1;
  int window_beats = 0;
  longint window_start_cycle = 0;
  longint window_end_cycle = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  bit window_done = 1'b0;

  initial begin
    arvalid = 1'b0;
    araddr = '0;
    arid = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    arlock = 1'b0;
    arcache = '0;
    arprot = '0;
    arqos = '0;
    arregion = '0;
    rready = 1'b1;
    awvalid = 1'b0;
    awaddr = '0;
    awid = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awlock = 1'b0;
    awcache = '0;
    awprot = '0;
    awqos = '0;
    awregion = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    bready = 1'b1;
  end

  function automatic void fail(string message);
    $display("BENCH FAIL slave port at %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  // requests from the test

  function automatic void read(bit [47:0] address, bit [7:0] id, bit [7:0] len, bit [2:0] size = 3'd6,
                               bit [1:0] burst = 2'd1, int policy = 0, bit measure = 1'b0);
    read_t request;
    request.address = address;
    request.id = id;
    request.len = len;
    request.size = size;
    request.burst = burst;
    request.policy = policy;
    request.measure = measure;
    reads.push_back(request);
  endfunction

  function automatic void write(bit [7:0] id, int count, int order = 0);
    write_t request;
    request.id = id;
    request.beats = count;
    request.order = order;
    writes.push_back(request);
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && !ar_presenting && expected.size() == 0 && aw_next == writes.size()
           && w_next == writes.size() && b_total == aw_total;
  endfunction

  function automatic int outstanding_beats();
    return expected.size();
  endfunction

  function automatic void start_window(int first, int count);
    window_first = first;
    window_beats = count;
    window_done = 1'b0;
  endfunction

  function automatic void clear_results();
    ars_accepted = 0;
    beats = 0;
    zero_lines = 0;
    error_lines = 0;
    lookup_lines = 0;
    foreach (kind_count[i])
      kind_count[i] = 0;
  endfunction

  // outstanding lines whose metadata changed may see the new contents
  function automatic void metadata_changed(bit [31:0] address);
    foreach (expected[i])
      expected[i] = model.widen(expected[i], address);
  endfunction

  // checks at the edge

  function automatic void check_read_data();
    svx_ref_model::beat_t beat;
    int outcome;
    if (r_waiting && (!rvalid || rdata != r_data || rid != r_id || rresp != r_resp || rlast != r_last))
      fail("R changed before its handshake");
    if (rvalid && expected.size() > 0 && beat_in_burst == 0 && bursts.size() > 0 && !bursts[0].seen) begin
      bursts[0].seen = 1'b1;
      if (bursts[0].measure)
        latencies.push_back(int'(cycle - bursts[0].accepted - 1));
    end
    if (rvalid && rready) begin
      if (expected.size() == 0)
        fail($sformatf("R beat with ID %h and no burst outstanding", rid));
      beat = expected.pop_front();
      if (rid != beat.id)
        fail($sformatf("R beat %0d has ID %h, expected %h", beats, rid, beat.id));
      if (rlast != beat.last)
        fail($sformatf("R beat %0d of ID %h has RLAST %0d, expected %0d", beats, rid, rlast, beat.last));
      outcome = model.match(beat, rdata, rresp);
      if (outcome < 0) begin
        for (int i = 0; i < beat.count; i++)
          $display("  allowed: resp %0d data %h", beat.resp[i], beat.data[i]);
        $display("  line at metadata %h bit %0d", beat.meta_address, beat.bit_index);
        fail($sformatf("R beat %0d of ID %h: resp %0d data %h", beats, rid, rresp, rdata));
      end
      kind_count[beat.kind[outcome]]++;
      run_kinds[beat.kind[outcome]]++;
      run_beats++;
      run_open_beats += int'(beat.count > 1);
      run_second_outcomes += int'(outcome > 0);
      // a failed packed fetch is answered by the bank and is not the walker's error line
      if (rresp != 2'd0 && beat.kind[outcome] != 3'(svx_ref_model::KIND_FETCH_ERROR))
        error_lines++;
      if (beat.kind[outcome] == 3'(svx_ref_model::KIND_ZERO))
        zero_lines++;
      if (beat.kind[outcome] inside {3'(svx_ref_model::KIND_ZERO), 3'(svx_ref_model::KIND_FETCH),
                                     3'(svx_ref_model::KIND_FETCH_ERROR)})
        lookup_lines++;
      beats++;
      idle_cycles = 0;
      if (beats == window_first) begin
        window_start_cycle = cycle;
        window_start_ns = $realtime;
      end
      if (window_first >= 0 && beats == window_first + window_beats) begin
        window_end_cycle = cycle;
        window_end_ns = $realtime;
        window_done = 1'b1;
      end
      if (beat.last) begin
        beat_in_burst = 0;
        void'(bursts.pop_front());
      end else
        beat_in_burst++;
    end
    r_waiting = rvalid && !rready;
    r_data = rdata;
    r_id = rid;
    r_resp = rresp;
    r_last = rlast;
  endfunction

  function automatic void check_writes();
    bit aw_handshake = awvalid && awready;
    bit b_handshake = bvalid && bready;
    if (b_waiting && (!bvalid || bid != b_id || bresp != b_resp))
      fail("B changed before its handshake");
    if (aw_total - b_total >= 4 && awready && !b_handshake)
      fail("s_axi_awready high with four writes waiting for B");
    if (w_closed - aw_total >= 4 && wready && !aw_handshake)
      fail("s_axi_wready high with four closed W bursts waiting for their AW");
    if (b_handshake) begin
      if (b_total >= aw_total || b_total >= w_closed)
        fail("B before both its AW and its closing W were accepted");
      if (bid != aw_ids[0])
        fail($sformatf("B with ID %h, expected %h", bid, aw_ids[0]));
      if (bresp != 2'd2)
        fail($sformatf("B with response %0d", bresp));
      void'(aw_ids.pop_front());
      b_total++;
      run_writes++;
      idle_cycles = 0;
    end
    if (aw_handshake) begin
      aw_ids.push_back(awid);
      aw_total++;
      aw_next++;
      aw_presenting = 1'b0;
    end
    if (wvalid && wready) begin
      w_beat++;
      if (wlast) begin
        w_closed++;
        w_next++;
        w_beat = 0;
      end
      w_presenting = 1'b0;
    end
    b_waiting = bvalid && !bready;
    b_id = bid;
    b_resp = bresp;
  endfunction

  function automatic void check_read_address();
    read_t request;
    burst_t burst;
    if (!(arvalid && arready))
      return;
    request = reads.pop_front();
    model.predict(request.address, request.id, request.len, request.size, request.burst, request.policy,
                  expected);
    burst.accepted = cycle;
    burst.measure = request.measure;
    burst.seen = 1'b0;
    bursts.push_back(burst);
    ars_accepted++;
    ar_presenting = 1'b0;
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n) begin
      since_release++;
      seen_arready |= arready;
      seen_awready |= awready;
      seen_wready |= wready;
      if (since_release == 9 && !(seen_arready && seen_awready && seen_wready))
        fail("slave port not open 8 cycles after core reset release");
      check_read_data();
      check_writes();
      check_read_address();
      if (expected.size() > 0 || b_total != aw_total) begin
        idle_cycles++;
        if (idle_cycles > progress_limit)
          fail($sformatf("no R or B beat for %0d cycles with %0d beats and %0d writes outstanding",
                         progress_limit, expected.size(), aw_total - b_total));
      end else
        idle_cycles = 0;
    end
  end

  // the NoC side is reset with the slice and drops what it had
  always @(negedge core_rst_n) begin
    arvalid = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    reads.delete();
    ar_presenting = 1'b0;
    expected.delete();
    bursts.delete();
    beat_in_burst = 0;
    writes.delete();
    aw_next = 0;
    w_next = 0;
    w_beat = 0;
    aw_presenting = 1'b0;
    w_presenting = 1'b0;
    aw_ids.delete();
    aw_total = 0;
    w_closed = 0;
    b_total = 0;
    since_release = 0;
    seen_arready = 1'b0;
    seen_awready = 1'b0;
    seen_wready = 1'b0;
    r_waiting = 1'b0;
    b_waiting = 1'b0;
    idle_cycles = 0;
    clear_results();
  end

  // drivers, after the edge

  function automatic void drive_read_address();
    if (!ar_presenting && reads.size() > 0 && int'($urandom_range(99)) >= ar_gap_percent) begin
      ar_presenting = 1'b1;
      araddr = reads[0].address;
      arid = reads[0].id;
      arlen = reads[0].len;
      arsize = reads[0].size;
      arburst = reads[0].burst;
      arlock = 1'($urandom);
      arcache = 4'($urandom);
      arprot = 3'($urandom);
      arqos = 4'($urandom);
      arregion = 4'($urandom);
    end else if (!ar_presenting) begin
      araddr = 48'({$urandom, $urandom});
      arid = 8'($urandom);
      arlen = 8'($urandom);
    end
    arvalid = ar_presenting;
  endfunction

  function automatic void drive_ready();
    if (rready_stall > 0)
      rready_stall--;
    else if (int'($urandom_range(999)) < rready_stall_percent)
      rready_stall = $urandom_range(60, 10);
    rready = rready_stall == 0 && int'($urandom_range(99)) < rready_percent;
    bready = int'($urandom_range(99)) < bready_percent;
  endfunction

  function automatic void drive_writes();
    if (!aw_presenting && aw_next < writes.size() && int'($urandom_range(99)) >= aw_gap_percent
        && !(writes[aw_next].order == 1 && w_closed <= aw_next)) begin
      aw_presenting = 1'b1;
      awid = writes[aw_next].id;
      awaddr = 48'({$urandom, $urandom});
      awlen = 8'(writes[aw_next].beats - 1);
      awsize = 3'($urandom);
      awburst = 2'($urandom);
      awlock = 1'($urandom);
      awcache = 4'($urandom);
      awprot = 3'($urandom);
      awqos = 4'($urandom);
      awregion = 4'($urandom);
    end
    awvalid = aw_presenting;
    if (!w_presenting && w_next < writes.size() && int'($urandom_range(99)) >= w_gap_percent
        && !(writes[w_next].order == 2 && aw_total <= w_next)) begin
      w_presenting = 1'b1;
      wdata = {16{$urandom}};
      wstrb = {$urandom, $urandom};
      wlast = w_beat == writes[w_next].beats - 1;
    end
    wvalid = w_presenting;
  endfunction

  initial forever begin
    @(posedge core_clk);
    #(drive_delay);
    drive_ready();
    if (!core_rst_n)
      continue;
    drive_read_address();
    drive_writes();
  end

endmodule
