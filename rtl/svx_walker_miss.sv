module svx_walker_miss (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                test_mode,

  input  logic [25:0]         s1_meta,
  input  logic                s2_lookup,
  input  logic [25:0]         s2_meta,
  input  logic                s2_member,
  input  logic [2:0]          s2_entry,
  input  logic                s2_hit,
  input  logic                s2_port_lost,
  input  logic [3:0]          s2_set_valid,
  input  logic [1:0]          s2_set_victim,
  output logic                s2_error_replay,
  output logic                s2_pass,

  output logic                push_valid,
  output logic [1:0]          push_mode,
  output logic                push_member,
  output logic [2:0]          push_entry,

  input  logic                update_read,
  input  logic                update_write,
  output logic                update_request,
  output logic [4:0]          update_set,
  output logic [1:0]          update_way,
  output logic [20:0]         update_tag,
  output logic                update_install,

  input  logic                fill_valid,
  input  logic [2:0]          fill_entry,
  input  logic [1:0]          fill_resp,
  output logic [4:0]          fill_set,
  output logic [1:0]          fill_way,

  input  logic                invalidate,

  output logic                read_valid,
  output logic [2:0]          read_entry,
  output logic [25:0]         read_meta,
  input  logic                read_grant,

  output logic [7:0]          installed,
  output logic                free_event,
  output logic                table_busy
);

  localparam logic [1:0] PENDING = 2'd0;
  localparam logic [1:0] FILLED = 2'd1;
  localparam logic [1:0] INSTALLED = 2'd2;

  localparam logic [1:0] MODE_NOW = 2'd0;
  localparam logic [1:0] MODE_WAIT = 2'd1;
  localparam logic [1:0] MODE_PARK = 2'd2;

  logic [7:0]        entry_used;
  logic [7:0][1:0]   entry_state;
  logic [7:0]        entry_asked;
  logic [7:0][25:0]  entry_meta;
  logic [7:0][1:0]   entry_way;
  logic [7:0][5:0]   entry_count;
  logic [7:0]        entry_result;
  logic [7:0]        entry_stale;

  logic [7:0][2:0]   queue_entry;
  logic [2:0]        queue_head;
  logic [2:0]        queue_tail;
  logic [3:0]        queue_count;
  logic [2:0]        update_entry;
  logic [2:0]        next_head;
  logic [2:0]        next_entry;
  logic [7:0]        update_onehot;
  logic [25:0]       update_meta;
  logic              update_rearm;

  logic [7:0]        compare_line;
  logic [7:0]        compare_set;
  logic [7:0]        earlier_line;
  logic [7:0]        earlier_set;
  logic              ahead_line;
  logic              ahead_set;
  logic [7:0]        allocated;
  logic [7:0]        match;
  logic              match_any;
  logic [2:0]        match_index;
  logic              match_failed;
  logic [7:0]        same_set;
  logic [3:0]        reserved;
  logic [3:0]        open_ways;
  logic [3:0]        open_invalid;
  logic [1:0]        chosen_way;
  logic              way_found;
  logic [7:0]        free_onehot;
  logic [2:0]        free_index;
  logic              free_found;

  logic              missed;
  logic              complete;
  logic              lost;
  logic              miss;
  logic              meet_update;
  logic              attach;
  logic [7:0]        attach_entry;
  logic [7:0]        held;
  logic              allocate;
  logic              leave;
  logic [7:0]        restart;

  function automatic logic [1:0] lowest4(input logic [3:0] bits);
    lowest4 = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i])
        lowest4 = i[1:0];
    end
  endfunction

  function automatic logic [7:0] first8(input logic [7:0] bits);
    logic [7:0] below;
    below = {bits[6:0], 1'b0};
    for (int shift = 1; shift < 8; shift = shift * 2)
      below = below | (below << shift);
    first8 = bits & ~below;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    encode8 = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i])
        encode8 = encode8 | i[2:0];
    end
  endfunction

  // entry status
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      installed[i] = entry_used[i] & (entry_state[i] == INSTALLED);
    end
  end

  assign table_busy = entry_used != 8'd0;

  // compare in S1 against every entry; in S2 the entry allocated by the line
  // just ahead is compared with that line instead, since its S1 compare saw the old address
  for (genvar i = 0; i < 8; i++) begin : g_compare
    assign compare_line[i] = entry_meta[i] == s1_meta;
    assign compare_set[i] = entry_meta[i][4:0] == s1_meta[4:0];
  end

  always_ff @(posedge core_clk) begin
    earlier_line <= compare_line;
    earlier_set <= compare_set;
    ahead_line <= s1_meta == s2_meta;
    ahead_set <= s1_meta[4:0] == s2_meta[4:0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      allocated <= 8'd0;
    else
      allocated <= free_onehot & {8{allocate}};
  end

  assign match = entry_used & ((earlier_line & ~allocated) | (allocated & {8{ahead_line}}));
  assign same_set = entry_used & ((earlier_set & ~allocated) | (allocated & {8{ahead_set}}));

  assign match_any = match != 8'd0;
  assign match_index = encode8(match);
  assign match_failed = (match & installed & entry_result) != 8'd0;

  // free entry
  assign free_onehot = first8(~entry_used);
  assign free_index = encode8(free_onehot);
  assign free_found = entry_used != 8'hff;

  // way to reserve
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      reserved[w] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (same_set[i] && entry_way[i] == w[1:0])
          reserved[w] = 1'b1;
      end
    end
  end

  assign open_ways = ~reserved;
  assign open_invalid = open_ways & ~s2_set_valid;
  assign way_found = open_ways != 4'd0;

  always_comb begin
    if (open_invalid != 4'd0)
      chosen_way = lowest4(open_invalid);
    else if (open_ways[s2_set_victim])
      chosen_way = s2_set_victim;
    else
      chosen_way = lowest4(open_ways);
  end

  // S2 outcome. A waiter always matches its own entry, so a waiter whose
  // entry is installed with a failed read is an error replay, whatever the
  // lookup gave. A waiter never allocates, which keeps the replay test off
  // the allocation path.
  assign missed = s2_lookup & !s2_hit;
  assign s2_error_replay = s2_lookup & s2_member & match_failed;
  assign complete = s2_lookup & s2_hit & !s2_port_lost & !s2_error_replay;
  assign lost = s2_lookup & s2_hit & s2_port_lost & !s2_error_replay;
  assign miss = missed & !s2_error_replay;

  // a miss on the line whose tag update holds the issue slot replays at once
  assign held = update_onehot & {8{update_read | update_write}};
  assign meet_update = missed & ((match & held) != 8'd0);

  // The match is one-hot, so each entry's own enables come from its own
  // match bit. A line that misses an installed entry whose read failed waits
  // for that entry to drain, since its waiters must still see the failure.
  assign attach_entry = match & ~held & ~(installed & entry_result) & {8{missed}};
  assign attach = attach_entry != 8'd0;
  assign allocate = missed & !s2_member & !match_any & free_found & way_found;
  assign leave = s2_member & (complete | s2_error_replay);
  assign free_event = leave & (entry_count[s2_entry] == 6'd1);
  assign s2_pass = complete | s2_error_replay;

  // wait buffer push
  assign push_valid = lost | miss;
  assign push_mode = (lost | meet_update) ? MODE_NOW : ((attach | allocate) ? MODE_WAIT : MODE_PARK);
  assign push_member = (lost | meet_update) ? s2_member : (attach | allocate);
  assign push_entry = (lost | meet_update) ? s2_entry : (attach ? match_index : free_index);

  // tag update queue head
  assign update_entry = queue_entry[queue_head];
  assign update_request = queue_count != 4'd0;
  assign update_meta = entry_meta[update_entry];
  assign update_set = update_meta[4:0];
  assign update_tag = update_meta[25:5];
  assign update_way = entry_way[update_entry];
  assign update_install = ((entry_stale & update_onehot) == 8'd0) & !invalidate;
  assign update_rearm = update_write & !update_install;

  assign fill_set = 5'(entry_meta[fill_entry]);
  assign fill_way = entry_way[fill_entry];

  // metadata read requests
  assign read_valid = entry_asked != 8'd0;
  assign read_entry = encode8(first8(entry_asked));
  assign read_meta = entry_meta[read_entry];

  // entries that start a metadata read
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      restart[i] = (allocate & free_onehot[i]) | (attach_entry[i] & installed[i]) | (update_rearm & update_onehot[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_used <= 8'd0;
    end else begin
      if (allocate)
        entry_used[free_index] <= 1'b1;
      if (free_event)
        entry_used[s2_entry] <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_asked <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (restart[i])
          entry_asked[i] <= 1'b1;
        else if (read_grant && read_entry == i[2:0])
          entry_asked[i] <= 1'b0;
      end
    end
  end

  // a read that has not left yet is not marked stale, since it will see the new contents
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (restart[i])
        entry_state[i] <= PENDING;
      else if (fill_valid && fill_entry == i[2:0])
        entry_state[i] <= FILLED;
      else if (update_write && update_onehot[i])
        entry_state[i] <= INSTALLED;
      if (restart[i])
        entry_stale[i] <= 1'b0;
      else if (invalidate && entry_used[i] && !entry_asked[i])
        entry_stale[i] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_valid)
      entry_result[fill_entry] <= fill_resp != 2'd0;
    for (int i = 0; i < 8; i++) begin
      if (allocate && free_onehot[i])
        entry_count[i] <= 6'd1;
      else if (attach_entry[i] && !s2_member)
        entry_count[i] <= entry_count[i] + 6'd1;
      else if (leave && s2_entry == i[2:0])
        entry_count[i] <= entry_count[i] - 6'd1;
    end
  end

  // an entry's address and way change only on allocation, so each entry is
  // gated, which ends the allocation decision at eight gate enables
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clock;
    logic [25:0] meta;
    logic [1:0]  way;

    svx_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (allocate & free_onehot[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      meta <= s2_meta;
      way <= chosen_way;
    end

    assign entry_meta[i] = meta;
    assign entry_way[i] = way;
  end

  // tag update queue, one place per entry
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (fill_valid)
        queue_tail <= queue_tail + 3'd1;
      if (update_write)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + {3'd0, fill_valid} - {3'd0, update_write};
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill_valid)
      queue_entry[queue_tail] <= fill_entry;
  end

  // the head entry one-hot is registered to keep the queue read off the miss path
  assign next_head = queue_head + {2'd0, update_write};
  assign next_entry = (fill_valid && queue_tail == next_head) ? fill_entry : queue_entry[next_head];

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 8; i++)
      update_onehot[i] <= next_entry == i[2:0];
  end

  // The checks start at the first reset, because the state powers up at
  // random.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // invariants
  always_ff @(posedge core_clk) begin
    if (core_rst_n && checks_on) begin
      queue_no_overflow : assert (!fill_valid || queue_count != 4'd8 || update_write);
      fill_expected : assert (!fill_valid || (entry_used[fill_entry] && entry_state[fill_entry] == PENDING && !entry_asked[fill_entry]));
      update_expected : assert (!update_write || (entry_used[update_entry] && entry_state[update_entry] == FILLED));
      count_no_underflow : assert (!leave || entry_count[s2_entry] != 6'd0);
      count_no_overflow : assert (!(attach && !s2_member) || entry_count[match_index] != 6'd63);
      member_entry : assert (!(s2_lookup && s2_member) || match[s2_entry]);
      member_hit_installed : assert (!(complete && s2_member) || installed[s2_entry]);
      update_head : assert (!(update_read || update_write) || update_onehot[update_entry]);
      park_without_entry : assert (!(push_valid && push_mode == MODE_PARK) || !s2_member);
    end
  end

endmodule
