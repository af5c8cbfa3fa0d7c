module svx_walker_lookup #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                test_mode,

  input  logic                line_valid,
  output logic                line_ready,
  input  logic [25:0]         line_meta,
  input  logic [8:0]          line_bit,
  input  logic [1:0]          line_view,
  input  logic [7:0]          line_id,
  input  logic                line_last,
  input  logic                line_error,
  input  logic [1:0]          line_resp,

  input  logic                replay_valid,
  output logic                replay_take,
  input  logic [7:0]          replay_seq,
  input  logic [25:0]         replay_meta,
  input  logic [8:0]          replay_bit,
  input  logic [1:0]          replay_view,
  input  logic [7:0]          replay_id,
  input  logic                replay_last,
  input  logic                replay_member,
  input  logic [2:0]          replay_entry,

  input  logic [5:0]          wait_free,
  input  logic                line_parked,
  input  logic                command_only,
  input  logic                fetch_sent,
  input  logic                credit,
  output logic                lines_in_flight,

  input  logic                update_request,
  input  logic [4:0]          update_set,
  input  logic [1:0]          update_way,
  input  logic [20:0]         update_tag,
  input  logic                update_install,
  output logic                update_read,
  output logic                update_write,

  input  logic                meta_valid,
  input  logic [2:0]          meta_entry,
  input  logic [1:0]          meta_resp,
  input  logic [511:0]        meta_data,
  output logic                fill_valid,
  output logic [2:0]          fill_entry,
  output logic [1:0]          fill_resp,
  input  logic [4:0]          fill_set,
  input  logic [1:0]          fill_way,

  input  logic                invalidate,

  output logic [25:0]         s1_meta,
  output logic                s2_valid,
  output logic                s2_lookup,
  output logic                s2_error,
  output logic [1:0]          s2_resp,
  output logic [7:0]          s2_seq,
  output logic [25:0]         s2_meta,
  output logic [8:0]          s2_bit,
  output logic [1:0]          s2_view,
  output logic [7:0]          s2_id,
  output logic                s2_last,
  output logic                s2_member,
  output logic [2:0]          s2_entry,
  output logic                s2_hit,
  output logic                s2_pair,
  output logic                s2_port_lost,
  output logic [3:0]          s2_set_valid,
  output logic [1:0]          s2_set_victim,
  input  logic                s2_error_replay,

  output logic [3:0][255:0]   data_read,

  output logic                count_line,
  output logic                count_hit
);

  logic         update_phase;
  logic         replay_first;
  logic         replay_ready;
  logic         line_take;
  logic         lookup_start;
  logic         wait_room;
  logic         queue_room;
  logic         flight_room;
  logic [3:0]   occupancy;
  logic         parked_reg;
  logic         sent_reg;
  logic [8:0]   flight_count;
  logic         credit_reg;
  logic [7:0]   next_seq;

  logic [4:0]   tag_address;
  logic [1:0]   tag_enable;
  logic [1:0]   tag_write;
  logic [1:0][45:0] tag_word;
  logic [45:0]  tag_merged;
  logic [3:0][20:0] way_tag;
  logic [3:0]   way_hit;
  logic         s1_valid;
  logic         s1_lookup;
  logic         s1_error;
  logic [1:0]   s1_resp;
  logic [7:0]   s1_seq;
  logic [8:0]   s1_bit;
  logic [1:0]   s1_view;
  logic [7:0]   s1_id;
  logic         s1_last;
  logic         s1_member;
  logic [2:0]   s1_entry;
  logic [3:0]   s1_set_valid;
  logic         s1_hit;
  logic [1:0]   s1_way;
  logic         s1_port_lost;
  logic [1:0]   s2_way;

  logic [127:0] valid_bits;
  logic [31:0]  plru_pair;
  logic [31:0]  plru_low;
  logic [31:0]  plru_high;
  logic         hit_update;

  logic         fill_clock;
  logic [511:0] fill_data;
  logic [1:0]   pair_fill;
  logic [1:0]   pair_read;
  logic [5:0]   read_address;
  logic [5:0]   fill_address;

  // issue slot
  assign update_write = update_phase;
  assign queue_room = occupancy < 4'(QUEUE_DEPTH);
  assign wait_room = wait_free > {4'd0, {1'b0, s1_valid} + {1'b0, s2_valid}};
  assign flight_room = !flight_count[8];
  assign replay_ready = replay_valid & queue_room;

  // a tag update goes ahead of replays and new lines, except that the replay
  // head goes first right after an update, so that neither can hold off the other
  assign update_read = update_request & !update_phase & !(replay_first & replay_valid);
  assign replay_take = replay_ready & !update_read & !update_write;
  assign line_ready = !update_read & !update_write & !replay_valid & wait_room & queue_room & flight_room;
  assign line_take = line_valid & line_ready;
  assign lookup_start = replay_take | (line_take & !line_error);

  // Lines from S1 up to the line-read queue, each of which may need a queue
  // place. Lines that leave for the wait buffer and reads sent on the AR
  // channel are taken off a cycle late, which only delays an issue.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      occupancy <= 4'd0;
      parked_reg <= 1'b0;
      sent_reg <= 1'b0;
    end else begin
      occupancy <= occupancy + {3'd0, replay_take | line_take} - {3'd0, parked_reg} - {3'd0, command_only} - {3'd0, sent_reg};
      parked_reg <= line_parked;
      sent_reg <= fetch_sent;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      update_phase <= 1'b0;
      replay_first <= 1'b0;
    end else begin
      update_phase <= update_read;
      replay_first <= update_write;
    end
  end

  // sequence numbers and lines in flight
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      next_seq <= 8'd0;
      flight_count <= 9'd0;
      credit_reg <= 1'b0;
    end else begin
      credit_reg <= credit;
      if (line_take)
        next_seq <= next_seq + 8'd1;
      flight_count <= flight_count + {8'd0, line_take} - {8'd0, credit_reg};
    end
  end

  assign lines_in_flight = flight_count != 9'd0;

  // S1 line register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= replay_take | line_take;
  end

  always_ff @(posedge core_clk) begin
    s1_error <= !replay_take & line_error;
    s1_resp <= line_resp;
    s1_seq <= replay_take ? replay_seq : next_seq;
    s1_meta <= replay_take ? replay_meta : line_meta;
    s1_bit <= replay_take ? replay_bit : line_bit;
    s1_view <= replay_take ? replay_view : line_view;
    s1_id <= replay_take ? replay_id : line_id;
    s1_last <= replay_take ? replay_last : line_last;
    s1_member <= replay_take & replay_member;
    s1_entry <= replay_entry;
  end

  assign s1_lookup = s1_valid & !s1_error;

  // tag macros, ways 2m and 2m+1 in macro m
  assign tag_address = (update_read | update_write) ? update_set : (replay_take ? replay_meta[4:0] : line_meta[4:0]);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      tag_enable[m] = lookup_start | ((update_read | update_write) & (update_way[1] == m[0]));
      tag_write[m] = update_write & (update_way[1] == m[0]);
    end
  end

  // read-modify-write keeps the other way of the word; spare bits are written 0
  always_comb begin
    tag_merged = tag_word[update_way[1]];
    if (update_way[0])
      tag_merged[45:23] = {2'b00, update_tag};
    else
      tag_merged[22:0] = {2'b00, update_tag};
  end

  for (genvar m = 0; m < 2; m++) begin : g_tag
    svx_sram_32x46 u_tag (
      .clk        (core_clk),
      .enable     (tag_enable[m]),
      .write      (tag_write[m]),
      .address    (tag_address),
      .write_data (tag_merged),
      .read_data  (tag_word[m])
    );
  end

  // S1 compare
  assign way_tag[0] = tag_word[0][20:0];
  assign way_tag[1] = tag_word[0][43:23];
  assign way_tag[2] = tag_word[1][20:0];
  assign way_tag[3] = tag_word[1][43:23];

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_hit[w] = s1_set_valid[w] & (way_tag[w] == s1_meta[25:5]);
  end

  assign s1_set_valid = valid_bits[{s1_meta[4:0], 2'b00} +: 4];
  assign s1_hit = s1_lookup & (way_hit != 4'd0);
  assign s1_way[1] = way_hit[2] | way_hit[3];
  assign s1_way[0] = way_hit[1] | way_hit[3];

  // S2 line register; misses are resolved in S2 against the current tables
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge core_clk) begin
    s2_error <= s1_error;
    s2_resp <= s1_resp;
    s2_seq <= s1_seq;
    s2_meta <= s1_meta;
    s2_bit <= s1_bit;
    s2_view <= s1_view;
    s2_id <= s1_id;
    s2_last <= s1_last;
    s2_member <= s1_member;
    s2_entry <= s1_entry;
    s2_hit <= s1_hit;
    s2_way <= s1_way;
    s2_port_lost <= s1_port_lost;
  end

  assign s2_lookup = s2_valid & !s2_error;
  assign s2_pair = s2_way[1];
  assign s2_set_valid = valid_bits[{s2_meta[4:0], 2'b00} +: 4];

  // pseudo-LRU: one bit points at the victim pair, one in each pair at its victim way
  assign s2_set_victim = plru_pair[s2_meta[4:0]] ? {1'b1, plru_high[s2_meta[4:0]]} : {1'b0, plru_low[s2_meta[4:0]]};
  assign hit_update = s2_hit & !s2_error_replay;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      plru_pair <= 32'd0;
      plru_low <= 32'd0;
      plru_high <= 32'd0;
    end else if (hit_update) begin
      plru_pair[s2_meta[4:0]] <= !s2_way[1];
      if (s2_way[1])
        plru_high[s2_meta[4:0]] <= !s2_way[0];
      else
        plru_low[s2_meta[4:0]] <= !s2_way[0];
    end
  end

  // valid bits; a fill and a tag update never name the same way in one cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_bits <= '0;
    end else if (invalidate) begin
      valid_bits <= '0;
    end else begin
      if (fill_valid)
        valid_bits[{fill_set, fill_way}] <= 1'b0;
      if (update_write & update_install)
        valid_bits[{update_set, update_way}] <= 1'b1;
    end
  end

  // metadata beat register
  svx_clock_gate u_fill_gate (
    .clk         (core_clk),
    .enable      (meta_valid),
    .test_enable (test_mode),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data <= meta_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= meta_valid;
  end

  always_ff @(posedge core_clk) begin
    fill_entry <= meta_entry;
    fill_resp <= meta_resp;
  end

  // data pairs; a fill takes the port of its pair from the lookup
  assign read_address = {s1_meta[4:0], s1_way[0]};
  assign fill_address = {fill_set, fill_way[0]};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_fill[p] = fill_valid & (fill_way[1] == p[0]);
      pair_read[p] = s1_hit & (s1_way[1] == p[0]);
    end
  end

  assign s1_port_lost = s1_hit & pair_fill[s1_way[1]];

  for (genvar d = 0; d < 4; d++) begin : g_data
    svx_sram_64x256 u_data (
      .clk        (core_clk),
      .enable     (pair_fill[d / 2] | pair_read[d / 2]),
      .write      (pair_fill[d / 2]),
      .address    (pair_fill[d / 2] ? fill_address : read_address),
      .write_data (fill_data[256 * (d % 2) +: 256]),
      .read_data  (data_read[d])
    );
  end

  // counter pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_line <= 1'b0;
      count_hit <= 1'b0;
    end else begin
      count_line <= line_take;
      count_hit <= hit_update;
    end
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
      one_way_hit : assert (!s1_lookup || (way_hit & (way_hit - 4'd1)) == 4'd0);
      credit_in_flight : assert (!credit_reg || flight_count != 9'd0);
    end
  end

endmodule
