module svx_bank_tb;

  localparam int SLOTS = 64;

  localparam bit [1:0] FETCH = 2'd0;
  localparam bit [1:0] ZERO = 2'd1;
  localparam bit [1:0] ERROR = 2'd2;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  // bounds under test, in core_clk edges
  localparam int ZERO_LATENCY = 2;
  localparam int FILL_LATENCY = 3;
  localparam int BUSY_FALL = 4;
  localparam int IDLE_BEFORE = 4;
  localparam int RATE_START = 4;
  localparam int LONG_WAIT = 100;
  localparam int DRAIN_LIMIT = 2000;
  localparam longint CYCLE_LIMIT = 150000;

  string test = "random";
  real period_ns = 0.943;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;

  logic cmd_valid = 1'b0;
  logic [5:0] cmd_slot = '0;
  logic [1:0] cmd_kind = '0;
  logic [7:0] cmd_id = '0;
  logic cmd_last = 1'b0;
  logic [1:0] cmd_resp = '0;
  logic fill_valid = 1'b0;
  logic [5:0] fill_slot = '0;
  logic [1:0] fill_resp = '0;
  logic [511:0] fill_data = '0;
  logic out_ready = 1'b0;
  wire out_valid;
  wire [511:0] out_data;
  wire [7:0] out_id;
  wire [1:0] out_resp;
  wire out_last;
  wire busy;

  svx_bank dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cmd_valid  (cmd_valid),
    .cmd_slot   (cmd_slot),
    .cmd_kind   (cmd_kind),
    .cmd_id     (cmd_id),
    .cmd_last   (cmd_last),
    .cmd_resp   (cmd_resp),
    .fill_valid (fill_valid),
    .fill_slot  (fill_slot),
    .fill_resp  (fill_resp),
    .fill_data  (fill_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_id     (out_id),
    .out_resp   (out_resp),
    .out_last   (out_last),
    .busy       (busy)
  );

  longint cycle = 0;
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int word = 0; word < 16; word++)
      line[32 * word +: 32] = $urandom;
    return line;
  endfunction

  // clock

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'($rtoi(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // reference model, updated at every rising edge from the values the bank samples

  typedef enum logic [1:0] {EMPTY, WAITING, READY} slot_state_e;

  slot_state_e state[SLOTS];
  logic [1:0] line_kind[SLOTS];
  logic [7:0] line_id[SLOTS];
  logic line_last[SLOTS];
  logic [1:0] line_resp[SLOTS];
  logic [511:0] line_data[SLOTS];
  longint taken_at[SLOTS];
  longint ready_at[SLOTS];
  longint deadline[SLOTS];
  int drain = 0;

  longint last_event = 0;
  longint last_handshake = 0;
  longint last_fill = 0;
  longint last_command = 0;
  longint previous_command = 0;
  int last_command_slot = 0;
  int reset_edges = 0;

  bit stalled = 1'b0;
  logic [522:0] held = '0;
  int stall_run = 0;
  longint handshakes[$];

  // scenario counts, checked at the end of the runs that must reach them
  int lines_out = 0;
  int zero_lines = 0;
  int error_lines = 0;
  int fetch_lines = 0;
  int error_fills[4] = '{0, 0, 0, 0};
  int fill_beside_command = 0;
  int out_of_order = 0;
  int long_fill = 0;
  int long_stalls = 0;
  int long_waits = 0;
  int busy_high_checks = 0;
  int busy_low_checks = 0;
  int zero_deadlines = 0;
  int fill_deadlines = 0;
  int worst_zero_latency = 0;
  int worst_fill_latency = 0;
  int resets = 0;

  function automatic void clear_model();
    foreach (state[slot]) begin
      state[slot] = EMPTY;
      deadline[slot] = 0;
    end
    drain = 0;
    stalled = 1'b0;
    stall_run = 0;
    last_event = cycle;
    last_handshake = cycle;
    last_fill = cycle;
    last_command = cycle;
    previous_command = cycle;
  endfunction

  function automatic bit model_empty();
    foreach (state[slot])
      if (state[slot] != EMPTY)
        return 1'b0;
    return 1'b1;
  endfunction

  // the bank counts as idle for a latency check when the slot is under the drain pointer, nothing
  // else is ready and no other input or handshake came in the last IDLE_BEFORE edges
  function automatic bit idle_for(int slot);
    longint other_command = last_command_slot == slot ? previous_command : last_command;
    if (slot != drain)
      return 1'b0;
    foreach (state[other])
      if (other != slot && state[other] == READY)
        return 1'b0;
    if (cmd_valid && int'(cmd_slot) != slot || fill_valid && int'(fill_slot) != slot)
      return 1'b0;
    return cycle - last_handshake >= IDLE_BEFORE && cycle - last_fill >= IDLE_BEFORE
           && cycle - other_command >= IDLE_BEFORE;
  endfunction

  function automatic void check_busy();
    bit required = 1'b0;
    bit any_waiting = 1'b0;
    bit any_ready = 1'b0;
    foreach (state[slot]) begin
      if (state[slot] != EMPTY && taken_at[slot] <= cycle - 2)
        required = 1'b1;
      any_waiting |= state[slot] == WAITING;
      any_ready |= state[slot] == READY;
    end
    if (required) begin
      busy_high_checks++;
      if (!busy)
        fail($sformatf("busy low with lines in the bank (drain pointer at slot %0d, slot state %s)",
                       drain, state[drain].name()));
    end
    if (model_empty() && cycle - last_event >= BUSY_FALL) begin
      busy_low_checks++;
      if (busy)
        fail($sformatf("busy still high %0d cycles after the bank emptied", cycle - last_event));
    end
    if (any_waiting && !any_ready && cycle - last_event == LONG_WAIT)
      long_waits++;
  endfunction

  function automatic int first_set(logic [511:0] bits);
    for (int index = 0; index < 512; index++)
      if (bits[index])
        return index;
    return -1;
  endfunction

  int ready_without_valid = 0;

  function automatic void check_output();
    if (stalled) begin
      if (!out_valid)
        fail("out_valid fell while out_ready was low");
      else if ({out_data, out_id, out_resp, out_last} != held)
        fail($sformatf("output changed while stalled: id %h resp %0d last %0d", out_id, out_resp, out_last));
    end

    if (out_valid) begin
      if (state[drain] != READY)
        fail($sformatf("out_valid high but slot %0d under the drain pointer is %s", drain, state[drain].name()));
      else if (out_data != line_data[drain] || out_id != line_id[drain] || out_resp != line_resp[drain]
               || out_last != line_last[drain])
        fail($sformatf("slot %0d gave id %h resp %0d last %0d, expected id %h resp %0d last %0d, %0d data bits wrong from bit %0d",
                       drain, out_id, out_resp, out_last, line_id[drain], line_resp[drain], line_last[drain],
                       $countones(out_data ^ line_data[drain]), first_set(out_data ^ line_data[drain])));
      if (deadline[drain] != 0) begin
        int latency = int'(cycle - ready_at[drain]);
        if (line_kind[drain] == FETCH) begin
          fill_deadlines++;
          worst_fill_latency = latency > worst_fill_latency ? latency : worst_fill_latency;
        end else begin
          zero_deadlines++;
          worst_zero_latency = latency > worst_zero_latency ? latency : worst_zero_latency;
        end
        deadline[drain] = 0;
      end
      if (out_ready) begin
        case (line_kind[drain])
          FETCH: fetch_lines++;
          ZERO: zero_lines++;
          default: error_lines++;
        endcase
        state[drain] = EMPTY;
        drain = (drain + 1) % SLOTS;
        handshakes.push_back(cycle);
        lines_out++;
        last_event = cycle;
        last_handshake = cycle;
      end
    end else if (state[drain] == READY && deadline[drain] != 0 && cycle >= deadline[drain]) begin
      fail($sformatf("slot %0d not valid %0d cycles after its %s", drain, cycle - ready_at[drain],
                     line_kind[drain] == FETCH ? string'("fill") : string'("command")));
    end

    // fills can hold off a drain read, but never for longer than the 64 slots take to fill
    ready_without_valid = state[drain] == READY && !out_valid ? ready_without_valid + 1 : 0;
    if (ready_without_valid == 500)
      fail($sformatf("slot %0d ready for 500 cycles without out_valid", drain));

    stalled = out_valid && !out_ready;
    held = {out_data, out_id, out_resp, out_last};
    stall_run = stalled ? stall_run + 1 : 0;
    if (stall_run == 100)
      long_stalls++;
  endfunction

  function automatic void take_inputs();
    if (fill_valid) begin
      int slot = int'(fill_slot);
      if (state[slot] != WAITING)
        fail($sformatf("bench error: fill for slot %0d, which is %s", slot, state[slot].name()));
      state[slot] = READY;
      ready_at[slot] = cycle;
      line_resp[slot] = fill_resp == OKAY ? OKAY : SLVERR;
      line_data[slot] = fill_resp == OKAY ? fill_data : '0;
      error_fills[fill_resp]++;
      if (cycle - taken_at[slot] >= 150)
        long_fill++;
      if (idle_for(slot))
        deadline[slot] = cycle + FILL_LATENCY;
      if (cmd_valid && cmd_slot != fill_slot)
        fill_beside_command++;
      last_fill = cycle;
      last_event = cycle;
    end

    if (cmd_valid) begin
      int slot = int'(cmd_slot);
      int first_empty = drain;
      if (state[slot] != EMPTY)
        fail($sformatf("bench error: command for slot %0d, which is %s", slot, state[slot].name()));
      while (state[first_empty] != EMPTY && first_empty != (drain + SLOTS - 1) % SLOTS)
        first_empty = (first_empty + 1) % SLOTS;
      if (slot != first_empty)
        out_of_order++;
      if (cmd_kind == 2'd3)
        fail("bench error: command kind 3");
      state[slot] = cmd_kind == FETCH ? WAITING : READY;
      line_kind[slot] = cmd_kind;
      line_id[slot] = cmd_id;
      line_last[slot] = cmd_last;
      line_resp[slot] = cmd_kind == ERROR ? cmd_resp : OKAY;
      line_data[slot] = '0;
      taken_at[slot] = cycle;
      ready_at[slot] = cycle;
      deadline[slot] = cmd_kind != FETCH && idle_for(slot) ? cycle + ZERO_LATENCY : 0;
      previous_command = last_command;
      last_command = cycle;
      last_command_slot = slot;
      last_event = cycle;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: run %s passed %0d cycles", test, CYCLE_LIMIT));
    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges > 2 && out_valid)
        fail("out_valid high during reset");
      clear_model();
    end else begin
      reset_edges = 0;
      check_busy();
      check_output();
      take_inputs();
    end
  end

  // stimulus, applied at the falling edge for the next rising edge

  typedef struct packed {
    logic valid;
    logic [5:0] slot;
    logic [1:0] kind;
    logic [7:0] id;
    logic last;
    logic [1:0] resp;
  } command_t;

  typedef struct packed {
    logic valid;
    logic [5:0] slot;
    logic [1:0] resp;
    logic [511:0] data;
  } fill_t;

  command_t command = '0;
  fill_t fill = '0;
  bit ready = 1'b1;

  // inputs without valid carry random values, which the bank must ignore
  function automatic void drive();
    cmd_valid = command.valid;
    cmd_slot = command.valid ? command.slot : 6'($urandom);
    cmd_kind = command.valid ? command.kind : 2'($urandom);
    cmd_id = command.valid ? command.id : 8'($urandom);
    cmd_last = command.valid ? command.last : 1'($urandom);
    cmd_resp = command.valid ? command.resp : 2'($urandom);
    fill_valid = fill.valid;
    fill_slot = fill.valid ? fill.slot : 6'($urandom);
    fill_resp = fill.valid ? fill.resp : 2'($urandom);
    fill_data = fill.valid ? fill.data : random_line();
    out_ready = ready;
    command = '0;
    fill = '0;
  endfunction

  task automatic step();
    @(negedge core_clk);
    drive();
  endtask

  task automatic idle(int count);
    repeat (count)
      step();
  endtask

  function automatic void stage_command(int slot, logic [1:0] kind, logic [1:0] resp = SLVERR);
    command.valid = 1'b1;
    command.slot = 6'(slot);
    command.kind = kind;
    command.id = 8'($urandom);
    command.last = 1'($urandom);
    command.resp = kind == ERROR ? resp : 2'($urandom);
  endfunction

  function automatic void stage_fill(int slot, logic [1:0] resp = OKAY);
    fill.valid = 1'b1;
    fill.slot = 6'(slot);
    fill.resp = resp;
    fill.data = random_line();
  endfunction

  task automatic send(int slot, logic [1:0] kind, logic [1:0] resp = SLVERR);
    stage_command(slot, kind, resp);
    step();
  endtask

  task automatic give(int slot, logic [1:0] resp = OKAY);
    stage_fill(slot, resp);
    step();
  endtask

  task automatic pulse_reset(int length);
    core_rst_n = 1'b0;
    drive();
    idle(length - 1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    drive();
    idle(2);
    resets++;
  endtask

  // model-driven loops decide at the falling edge, once the model has taken the last rising edge
  task automatic drain_all();
    longint start = cycle;
    ready = 1'b1;
    @(negedge core_clk);
    while (!model_empty()) begin
      if (cycle - start > DRAIN_LIMIT)
        fail($sformatf("lines left in the bank %0d cycles into the drain (slot %0d is %s)", DRAIN_LIMIT, drain,
                       state[drain].name()));
      drive();
      @(negedge core_clk);
    end
    drive();
  endtask

  task automatic finish_lines(int error_percent);
    longint start = cycle;
    @(negedge core_clk);
    while (!model_empty()) begin
      if (cycle - start > DRAIN_LIMIT)
        fail($sformatf("lines left in the bank %0d cycles into the drain (slot %0d is %s)", DRAIN_LIMIT, drain,
                       state[drain].name()));
      foreach (state[slot])
        if (state[slot] == WAITING && !fill.valid && $urandom_range(2) == 0)
          stage_fill(slot, random_fill_resp(error_percent));
      ready = $urandom_range(3) != 0;
      drive();
      @(negedge core_clk);
    end
    ready = 1'b1;
    drive();
  endtask

  function automatic logic [1:0] random_kind();
    int pick = $urandom_range(99);
    return pick < 55 ? FETCH : pick < 80 ? ZERO : ERROR;
  endfunction

  function automatic logic [1:0] random_error_resp();
    int pick = $urandom_range(9);
    return pick < 4 ? 2'd2 : pick < 8 ? 2'd3 : 2'(pick - 8);
  endfunction

  function automatic logic [1:0] random_fill_resp(int error_percent);
    return $urandom_range(99) < error_percent ? 2'($urandom_range(3, 1)) : OKAY;
  endfunction

  longint fill_due[SLOTS];
  logic [1:0] fill_plan[SLOTS];

  // out_ready in phases: always high, half the time, long stalls, mostly high
  int ready_mode = 0;
  int ready_left = 0;

  function automatic bit next_ready();
    if (ready_left == 0) begin
      int pick = $urandom_range(99);
      ready_mode = pick < 35 ? 0 : pick < 65 ? 1 : pick < 80 ? 2 : 3;
      ready_left = ready_mode == 2 ? $urandom_range(400, 60) : $urandom_range(200, 1);
    end
    ready_left--;
    case (ready_mode)
      0: return 1'b1;
      1: return 1'($urandom_range(1));
      2: return 1'b0;
      default: return $urandom_range(9) != 0;
    endcase
  endfunction

  // lines take slots in sequence as the walker issues them, and their commands come in any order
  bit allocated[SLOTS];
  int next_slot = 0;
  int outstanding = 0;

  function automatic void clear_allocation();
    foreach (allocated[slot]) begin
      allocated[slot] = 1'b0;
      fill_due[slot] = 0;
    end
    next_slot = drain;
    outstanding = 0;
  endfunction

  function automatic int allocate(int limit, int left);
    int count = 0;
    while (count < left && outstanding < limit && state[next_slot] == EMPTY && !allocated[next_slot]) begin
      allocated[next_slot] = 1'b1;
      next_slot = (next_slot + 1) % SLOTS;
      outstanding++;
      count++;
    end
    return count;
  endfunction

  // a negative window takes the latest line first
  function automatic int choose_slot(int window);
    int candidates[$];
    for (int offset = 0; offset < SLOTS; offset++) begin
      int slot = (drain + offset) % SLOTS;
      if (allocated[slot])
        candidates.push_back(slot);
    end
    if (candidates.size() == 0)
      return -1;
    if (window < 0)
      return candidates[candidates.size() - 1];
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic int fill_delay(int longest);
    int pick = $urandom_range(99);
    if (pick < 35 || longest < 2)
      return 1;
    if (pick < 65 || longest < 11)
      return $urandom_range(longest < 10 ? longest : 10, 2);
    if (pick < 88 || longest < 61)
      return $urandom_range(longest < 60 ? longest : 60, 11);
    return $urandom_range(longest, 61);
  endfunction

  // random traffic

  function automatic bit fills_pending();
    foreach (fill_due[slot])
      if (fill_due[slot] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void stage_due_fill();
    int chosen = -1;
    foreach (fill_due[slot])
      if (fill_due[slot] != 0 && fill_due[slot] <= cycle + 1 && state[slot] == WAITING
          && (chosen < 0 || fill_due[slot] < fill_due[chosen]))
        chosen = slot;
    if (chosen >= 0) begin
      stage_fill(chosen, fill_plan[chosen]);
      fill_due[chosen] = 0;
    end
  endfunction

  // window 1 keeps slot order, 0 draws a new window now and then, -1 reverses the order
  task automatic traffic(int lines, int window, int command_percent, int longest_fill, int error_fill_percent,
                         int resets_per_10k = 0);
    int issued = 0;
    int window_now = window == 0 ? SLOTS : window;
    clear_allocation();
    while (issued < lines || outstanding != 0 || fills_pending()) begin
      @(negedge core_clk);
      if (resets_per_10k != 0 && $urandom_range(9999) < resets_per_10k) begin
        pulse_reset($urandom_range(8, 3));
        clear_allocation();
        continue;
      end
      if (window == 0 && $urandom_range(99) == 0)
        window_now = $urandom_range(SLOTS, 1);
      issued += allocate(window_now < 0 ? SLOTS : window_now, lines - issued);
      if ($urandom_range(99) < command_percent) begin
        int slot = choose_slot(window_now);
        if (slot >= 0) begin
          logic [1:0] kind = random_kind();
          stage_command(slot, kind, random_error_resp());
          if (kind == FETCH) begin
            fill_due[slot] = cycle + 1 + fill_delay(longest_fill);
            fill_plan[slot] = random_fill_resp(error_fill_percent);
          end
          allocated[slot] = 1'b0;
          outstanding--;
        end
      end
      stage_due_fill();
      ready = next_ready();
      drive();
    end
    drain_all();
  endtask

  // back-to-back lines in slot order with out_ready high (mode 0 zero, 1 fetch, 2 error, 3 mixed)
  task automatic stream(string name, int count, int mode, int fill_gap);
    int sent = 0;
    int base = drain;
    int fill_slots[$];
    longint fill_times[$];
    longint span;
    if (!model_empty())
      fail("bench error: stream started with lines in the bank");
    handshakes.delete();
    while (sent < count || fill_slots.size() != 0) begin
      @(negedge core_clk);
      if (sent < count && state[(base + sent) % SLOTS] == EMPTY) begin
        int slot = (base + sent) % SLOTS;
        logic [1:0] kind = mode == 0 ? ZERO : mode == 1 ? FETCH : mode == 2 ? ERROR : random_kind();
        stage_command(slot, kind, random_error_resp());
        if (kind == FETCH) begin
          fill_slots.push_back(slot);
          fill_times.push_back(cycle + 1 + fill_gap);
        end
        sent++;
      end
      if (fill_slots.size() != 0 && fill_times[0] <= cycle + 1 && state[fill_slots[0]] == WAITING) begin
        stage_fill(fill_slots.pop_front(), random_fill_resp(10));
        void'(fill_times.pop_front());
      end
      ready = 1'b1;
      drive();
    end
    drain_all();
    if (handshakes.size() != count)
      fail($sformatf("stream %s: %0d handshakes for %0d lines", name, handshakes.size(), count));
    span = handshakes[count - 1] - handshakes[RATE_START];
    $display("stream %s: lines %0d to %0d in %0d cycles", name, RATE_START, count - 1, span);
    if (span != longint'(count - 1 - RATE_START))
      fail($sformatf("stream %s below one line a cycle: %0d lines took %0d cycles after start-up", name,
                     count - 1 - RATE_START, span));
  endtask

  // a full bank drained from the macros
  task automatic preload_drain();
    int base = drain;
    longint span;
    ready = 1'b0;
    for (int offset = 0; offset < SLOTS; offset++) begin
      int slot = (base + offset) % SLOTS;
      logic [1:0] kind = offset % 4 == 3 ? random_kind() : FETCH;
      send(slot, kind, random_error_resp());
      if (kind == FETCH)
        give(slot, random_fill_resp(10));
    end
    idle(10);
    handshakes.delete();
    drain_all();
    span = handshakes[SLOTS - 1] - handshakes[RATE_START];
    $display("stream preloaded: lines %0d to %0d in %0d cycles", RATE_START, SLOTS - 1, span);
    if (span != longint'(SLOTS - 1 - RATE_START))
      fail($sformatf("preloaded drain below one line a cycle: %0d lines took %0d cycles after start-up",
                     SLOTS - 1 - RATE_START, span));
  endtask

  // short groups of lines with every spacing of commands, fills and out_ready in a window of a few cycles
  task automatic dense_groups(int groups);
    for (int group = 0; group < groups; group++) begin
      int count = $urandom_range(8, 2);
      int base = drain;
      int hold = $urandom_range(3) == 0 ? $urandom_range(12, 1) : 0;
      int ready_percent = $urandom_range(2) == 0 ? 100 : $urandom_range(2) == 0 ? 50 : 85;
      int command_at[8];
      int fill_at[8];
      logic [1:0] kinds[8];
      bit [31:0] command_used = '0;
      bit [31:0] fill_used = '0;
      for (int line = 0; line < count; line++) begin
        kinds[line] = $urandom_range(3) == 0 ? random_kind() : FETCH;
        do
          command_at[line] = $urandom_range(count + 3);
        while (command_used[command_at[line]]);
        command_used[command_at[line]] = 1'b1;
      end
      for (int line = 0; line < count; line++)
        if (kinds[line] == FETCH) begin
          do
            fill_at[line] = command_at[line] + $urandom_range(8, 1);
          while (fill_used[fill_at[line]]);
          fill_used[fill_at[line]] = 1'b1;
        end
      for (int moment = 0; moment < 20; moment++) begin
        @(negedge core_clk);
        for (int line = 0; line < count; line++) begin
          if (command_at[line] == moment)
            stage_command((base + line) % SLOTS, kinds[line], random_error_resp());
          if (kinds[line] == FETCH && fill_at[line] == moment)
            stage_fill((base + line) % SLOTS, random_fill_resp(15));
        end
        ready = moment >= hold && $urandom_range(99) < ready_percent;
        drive();
      end
      drain_all();
    end
  endtask

  function automatic void require(bit reached, string scenario);
    if (!reached)
      fail({"scenario not reached: ", scenario});
  endfunction

  // runs

  task automatic run_order();
    for (int round = 0; round < 3; round++) begin
      int base = drain;
      ready = 1'b0;
      for (int offset = 0; offset < 40; offset++) begin
        logic [1:0] kind = random_kind();
        send((base + offset) % SLOTS, kind, random_error_resp());
        if (kind == FETCH)
          give((base + offset) % SLOTS, random_fill_resp(15));
      end
      idle(120);
      drain_all();
    end
    traffic(1200, 1, 85, 20, 15);
    traffic(400, 1, 100, 3, 15);
    require(long_stalls >= 2, "stalls of 100 cycles");
    require(zero_lines >= 100 && error_lines >= 100 && fetch_lines >= 200, "every line kind");
    require(lines_out == 1720, "every line out");
  endtask

  task automatic run_random();
    traffic(1500, 0, 70, 200, 20);
    traffic(300, -1, 90, 30, 20);
    traffic(1000, 8, 80, 6, 20);
    dense_groups(2000);
    require(fill_beside_command >= 50, "fill beside a command for another slot");
    require(error_fills[1] >= 5 && error_fills[2] >= 5 && error_fills[3] >= 5, "fill responses 1 to 3");
    require(out_of_order >= 500, "commands out of slot order");
    require(long_fill >= 10, "fills delayed by 150 cycles or more");
    require(long_stalls >= 2, "stalls of 100 cycles");
    require(zero_lines >= 100 && error_lines >= 100, "zero and error lines");
  endtask

  task automatic run_stream();
    stream("zero", 200, 0, 1);
    stream("fetch", 200, 1, 1);
    stream("error", 200, 2, 1);
    stream("mixed", 300, 3, 1);
    stream("fetch, fills 5 cycles behind", 200, 1, 5);
    stream("mixed, fills 9 cycles behind", 200, 3, 9);
    preload_drain();
    preload_drain();
  endtask

  task automatic run_latency();
    for (int round = 0; round < 240; round++) begin
      int slot;
      logic [1:0] kind = round % 3 == 0 ? ZERO : round % 3 == 1 ? ERROR : FETCH;
      ready = 1'($urandom_range(1));
      idle(IDLE_BEFORE + $urandom_range(3));
      slot = drain;

      // later slots waiting for fills leave the bank idle
      if (round % 4 == 3) begin
        for (int offset = $urandom_range(3, 1); offset > 0; offset--)
          send((slot + offset) % SLOTS, FETCH);
        idle(IDLE_BEFORE);
      end

      if (kind == FETCH) begin
        send(slot, FETCH);
        idle($urandom_range(1) == 0 ? 0 : $urandom_range(20));
        give(slot, random_fill_resp(25));
        idle(FILL_LATENCY + 1);
      end else begin
        send(slot, kind, random_error_resp());
        idle(ZERO_LATENCY + 1);
      end
      finish_lines(0);
    end
    $display("latency: worst zero or error line %0d cycles over %0d lines, worst fill %0d cycles over %0d lines",
             worst_zero_latency, zero_deadlines, worst_fill_latency, fill_deadlines);
    require(zero_deadlines >= 150 && fill_deadlines >= 70, "latency from idle");
  endtask

  task automatic run_busy();
    int slot;
    int base;
    ready = 1'b1;
    idle(300);

    // single lines with idle after
    send(drain, ZERO);
    idle(200);
    send(drain, ERROR);
    idle(200);
    slot = drain;
    send(slot, FETCH);
    give(slot);
    idle(200);

    // a fetch alone under the drain pointer
    slot = drain;
    send(slot, FETCH);
    idle(150);
    give(slot);
    idle(100);

    // a fetch alone away from the drain pointer
    base = drain;
    slot = (base + 5) % SLOTS;
    send(slot, FETCH);
    idle(150);
    for (int offset = 0; offset < 5; offset++)
      send((base + offset) % SLOTS, ZERO);
    idle(30);
    give(slot);
    idle(100);

    // a ready slot away from the drain pointer
    base = drain;
    send((base + 3) % SLOTS, ZERO);
    idle(150);
    for (int offset = 0; offset < 3; offset++)
      send((base + offset) % SLOTS, ZERO);
    idle(100);

    // a line held at the output
    ready = 1'b0;
    send(drain, ZERO);
    idle(150);
    ready = 1'b1;
    idle(100);

    // short bursts across the slot wrap
    for (int burst = 0; burst < 400; burst++) begin
      int count = $urandom_range(6, 1);
      @(negedge core_clk);
      base = drain;
      for (int line = 0; line < count; line++) begin
        if (line != 0)
          @(negedge core_clk);
        stage_command((base + line) % SLOTS, random_kind(), random_error_resp());
        ready = $urandom_range(3) != 0;
        drive();
      end
      finish_lines(20);
      idle($urandom_range(12));
    end
    idle(200);
    require(long_waits >= 2, "a slot waiting alone for 100 cycles");
    require(busy_low_checks >= 2000, "busy checked low after the bank emptied");
  endtask

  task automatic run_reset();
    for (int round = 0; round < 6; round++) begin
      // lines waiting, ready and queued when the reset comes
      int base = drain;
      ready = 1'b0;
      for (int offset = 0; offset < 24; offset++) begin
        int slot = (base + offset) % SLOTS;
        logic [1:0] kind = random_kind();
        send(slot, kind, random_error_resp());
        if (kind == FETCH && offset % 3 != 0)
          give(slot);
      end
      idle(round);
      ready = 1'($urandom_range(1));
      @(negedge core_clk);
      pulse_reset($urandom_range(8, 3));
      ready = 1'b1;
      idle(20);
      traffic(150, 8, 80, 20, 20);
    end
    traffic(1500, 0, 70, 60, 20, 25);
    require(resets >= 10, "resets during traffic");
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test));
    foreach (fill_due[slot])
      fill_due[slot] = 0;
    ready = 1'b1;
    drive();
    idle(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    drive();
    idle(4);

    case (test)
      "order": run_order();
      "random": run_random();
      "stream": run_stream();
      "latency": run_latency();
      "busy": run_busy();
      "reset": run_reset();
      default: fail({"unknown test ", test});
    endcase

    drain_all();
    idle(2 * BUSY_FALL);
    if (busy)
      fail("busy high at the end of the run");
    $display("lines %0d (fetch %0d, zero %0d, error %0d) in %0d cycles, busy checked high %0d and low %0d times",
             lines_out, fetch_lines, zero_lines, error_lines, cycle, busy_high_checks, busy_low_checks);
    $display("fills beside a command %0d, with responses 1 to 3 %0d %0d %0d, 150 cycles late %0d, out of order %0d, stalls of 100 cycles %0d, lone waits of 100 cycles %0d",
             fill_beside_command, error_fills[1], error_fills[2], error_fills[3], long_fill, out_of_order,
             long_stalls, long_waits);
    $display("BENCH PASS");
    $finish;
  end

endmodule
