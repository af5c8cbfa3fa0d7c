module svx_axi_memory (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [8:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [8:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    bit [8:0] id;
    bit [31:0] address;
    bit [511:0] data;
    bit [1:0] resp;
    longint due;
  } read_t;

  // behaviour, set by the test
  real drive_delay = 0.2;
  int ready_percent = 100;
  int latency_min = 20;
  int latency_max = 20;
  bit out_of_order = 1'b0;
  int return_percent = 100;
  int gather = 0;
  int gather_timeout = 64;
  bit gather_shuffle = 1'b0;
  int gather_gap_max = 0;
  bit hold = 1'b0;
  bit hold_meta = 1'b0;

  read_t pending[$];
  read_t presented;
  bit presenting = 1'b0;
  bit releasing = 1'b0;
  int release_gap = 0;
  longint cycle = 0;
  longint last_meta_cycle = 0;

  // previous AR cycle, for the stability rule
  bit ar_waiting = 1'b0;
  bit [31:0] ar_address = '0;
  bit [8:0] ar_id = '0;

  // statistics since the last core reset
  int meta_reads = 0;
  int line_reads = 0;
  int max_meta_outstanding = 0;
  int max_line_outstanding = 0;
  int meta_run = 0;
  int max_meta_run = 0;
  int returned = 0;

  // statistics over the whole run
  int run_meta_reads = 0;
  int run_line_reads = 0;
  int run_max_meta_outstanding = 0;
  int run_max_line_outstanding = 0;
  int run_max_meta_run = 0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b1;
  end

  function automatic void fail(string message);
    $display("BENCH FAIL memory at %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  function automatic int outstanding();
    return pending.size() + int'(presenting);
  endfunction

  function automatic int outstanding_meta();
    int count = int'(presenting && presented.id[8]);
    foreach (pending[i])
      count += int'(pending[i].id[8]);
    return count;
  endfunction

  function automatic bit id_outstanding(bit [8:0] id);
    if (presenting && presented.id == id)
      return 1'b1;
    foreach (pending[i])
      if (pending[i].id == id)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void clear_statistics();
    meta_reads = 0;
    line_reads = 0;
    max_meta_outstanding = 0;
    max_line_outstanding = 0;
    meta_run = 0;
    max_meta_run = 0;
    returned = 0;
  endfunction

  function automatic void accept();
    read_t read;
    int meta_count;
    if (arlen != 8'd0 || arsize != 3'd6 || arburst != 2'd1)
      fail($sformatf("AR with len %0d size %0d burst %0d", arlen, arsize, arburst));
    if (araddr[5:0] != 6'd0)
      fail($sformatf("AR address %h is not line aligned", araddr));
    if (id_outstanding(arid))
      fail($sformatf("second outstanding read with ARID %h", arid));
    read.id = arid;
    read.address = araddr;
    read.data = svx_memory_image::read(araddr);
    read.resp = svx_memory_image::is_error(araddr) ? 2'd2 : 2'd0;
    read.due = cycle + longint'($urandom_range(latency_max, latency_min));
    pending.push_back(read);
    if (arid[8]) begin
      meta_reads++;
      run_meta_reads++;
      last_meta_cycle = cycle;
      meta_count = outstanding_meta();
      if (meta_count > 8)
        fail("more than 8 metadata reads outstanding");
      if (meta_count > max_meta_outstanding)
        max_meta_outstanding = meta_count;
      if (meta_count > run_max_meta_outstanding)
        run_max_meta_outstanding = meta_count;
    end else begin
      line_reads++;
      run_line_reads++;
      if (outstanding() - outstanding_meta() > max_line_outstanding)
        max_line_outstanding = outstanding() - outstanding_meta();
      if (max_line_outstanding > run_max_line_outstanding)
        run_max_line_outstanding = max_line_outstanding;
    end
  endfunction

  // index of the read to return next, or -1
  function automatic int choose();
    int candidates[$];
    int meta_count = 0;
    if (hold || pending.size() == 0)
      return -1;
    foreach (pending[i])
      meta_count += int'(pending[i].id[8]);
    if (meta_count == 0)
      releasing = 1'b0;
    else if (gather > 0 && !releasing
             && (meta_count >= gather || cycle - last_meta_cycle > longint'(gather_timeout)))
      releasing = 1'b1;

    // gathered metadata reads go back on consecutive cycles or a few cycles apart, in order or shuffled
    if (releasing && !hold_meta) begin
      if (release_gap > 0)
        release_gap--;
      else begin
        foreach (pending[i])
          if (pending[i].id[8])
            candidates.push_back(i);
        if (gather_gap_max > 0)
          release_gap = $urandom_range(gather_gap_max);
        return gather_shuffle ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
      end
    end

    if (int'($urandom_range(99)) >= return_percent)
      return -1;
    if (!out_of_order)
      return pending[0].due <= cycle && !((gather > 0 || hold_meta) && pending[0].id[8]) ? 0 : -1;
    foreach (pending[i])
      if (pending[i].due <= cycle && !((gather > 0 || hold_meta) && pending[i].id[8]))
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // sampled at the edge
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      cycle++;
      if (rvalid) begin
        if (!rready)
          fail("m_axi_rready low while a beat is presented");
        presenting = 1'b0;
        returned++;
        if (presented.id[8]) begin
          meta_run++;
          if (meta_run > max_meta_run)
            max_meta_run = meta_run;
          if (meta_run > run_max_meta_run)
            run_max_meta_run = meta_run;
        end else
          meta_run = 0;
      end else
        meta_run = 0;
      if (ar_waiting && (!arvalid || araddr != ar_address || arid != ar_id))
        fail("m_axi AR changed before its handshake");
      ar_waiting = arvalid && !arready;
      ar_address = araddr;
      ar_id = arid;
      if (arvalid && arready)
        accept();
    end
  end

  // driven after the edge
  initial forever begin
    int chosen;
    @(posedge core_clk);
    #(drive_delay);
    if (!core_rst_n)
      continue;
    arready = int'($urandom_range(99)) < ready_percent;
    if (!presenting) begin
      chosen = choose();
      if (chosen >= 0) begin
        presented = pending[chosen];
        pending.delete(chosen);
        presenting = 1'b1;
      end
    end
    rvalid = presenting;
    rdata = presenting ? presented.data : '0;
    rid = presenting ? presented.id : '0;
    rresp = presenting ? presented.resp : '0;
  end

  // the memory is reset with the slice
  always @(negedge core_rst_n) begin
    arready = 1'b0;
    rvalid = 1'b0;
    pending.delete();
    presenting = 1'b0;
    releasing = 1'b0;
    release_gap = 0;
    ar_waiting = 1'b0;
    clear_statistics();
  end

endmodule
