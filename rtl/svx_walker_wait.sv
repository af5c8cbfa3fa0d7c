module svx_walker_wait (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                test_mode,

  input  logic                push_valid,
  input  logic [1:0]          push_mode,
  input  logic                push_member,
  input  logic [2:0]          push_entry,
  input  logic [7:0]          push_seq,
  input  logic [25:0]         push_meta,
  input  logic [8:0]          push_bit,
  input  logic [1:0]          push_view,
  input  logic [7:0]          push_id,
  input  logic                push_last,

  input  logic [7:0]          installed,
  input  logic                free_event,

  output logic                replay_valid,
  input  logic                replay_take,
  output logic [7:0]          replay_seq,
  output logic [25:0]         replay_meta,
  output logic [8:0]          replay_bit,
  output logic [1:0]          replay_view,
  output logic [7:0]          replay_id,
  output logic                replay_last,
  output logic                replay_member,
  output logic [2:0]          replay_entry,

  output logic [5:0]          wait_free
);

  localparam logic [1:0] MODE_NOW = 2'd0;
  localparam logic [1:0] MODE_WAIT = 2'd1;
  localparam logic [1:0] MODE_PARK = 2'd2;

  typedef struct packed {
    logic [1:0]  mode;
    logic        member;
    logic [2:0]  entry;
    logic [7:0]  seq;
    logic [25:0] meta;
    logic [8:0]  line_bit;
    logic [1:0]  view;
    logic [7:0]  id;
    logic        last;
  } waiter_t;

  logic [31:0]             slot_valid;
  logic [31:0]             slot_freed;
  logic [31:0]             slot_clock;
  waiter_t [31:0]          slot_data;
  logic [31:0]             slot_ready;
  logic [31:0]             push_onehot;
  logic [31:0]             free_keep;
  logic [31:0]             free_skip;
  logic                    stage_used;
  logic [31:0]             pick_onehot;
  logic                    pick_found;
  logic [31:0]             pick_after;
  logic [31:0]             keep_onehot;
  logic [31:0]             skip_onehot;
  logic                    keep_found;
  logic                    skip_found;
  logic                    loaded;
  logic [31:0]             pop_onehot;
  logic [7:0]              installed_reg;
  logic                    stage_valid;
  waiter_t                 stage_data;
  waiter_t                 push_data;
  waiter_t                 pick_data;
  logic                    head_load;
  logic                    head_clock;

  function automatic logic [7:0] first8(input logic [7:0] bits);
    logic [7:0] below;
    below = {bits[6:0], 1'b0};
    for (int shift = 1; shift < 8; shift = shift * 2)
      below = below | (below << shift);
    first8 = bits & ~below;
  endfunction

  // lowest set bit, found by bytes first to keep the pick shallow
  function automatic logic [31:0] first32(input logic [31:0] bits);
    logic [3:0] any;
    logic [3:0] group;
    for (int g = 0; g < 4; g++)
      any[g] = bits[8 * g +: 8] != 8'd0;
    group = 4'(first8({4'd0, any}));
    for (int g = 0; g < 4; g++)
      first32[8 * g +: 8] = first8(bits[8 * g +: 8]) & {8{group[g]}};
  endfunction

  assign push_data = {push_mode, push_member, push_entry, push_seq, push_meta, push_bit, push_view, push_id, push_last};

  // a push is staged for one cycle and then written into the lowest free slot
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= push_valid;
  end

  always_ff @(posedge core_clk) begin
    stage_data <= push_data;
    installed_reg <= installed;
  end

  // The free slot is picked a cycle ahead as well, with and without the slot
  // taken this cycle. A slot freed by the head load is seen a cycle late,
  // which is safe because the room count already excludes it.
  assign push_onehot = stage_used ? free_skip : free_keep;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_keep <= 32'd1;
      free_skip <= 32'd2;
      stage_used <= 1'b0;
    end else begin
      free_keep <= first32(~slot_valid);
      free_skip <= first32(~slot_valid & ~push_onehot);
      stage_used <= stage_valid;
    end
  end

  // a parked line may retry once any entry has been freed since it parked
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      case (slot_data[i].mode)
        MODE_NOW  : slot_ready[i] = slot_valid[i];
        MODE_WAIT : slot_ready[i] = slot_valid[i] & installed_reg[slot_data[i].entry];
        MODE_PARK : slot_ready[i] = slot_valid[i] & slot_freed[i];
        default   : slot_ready[i] = 1'b0;
      endcase
    end
  end

  // The lowest ready slot is picked a cycle ahead of its move to the head.
  // Both candidates, with and without the slot moved this cycle, are
  // registered and selected afterwards, to keep the head load off the pick.
  assign head_load = pick_found & (!replay_valid | replay_take);
  assign pop_onehot = pick_onehot & {32{head_load}};
  assign pick_after = slot_ready & ~pick_onehot;
  assign pick_onehot = loaded ? skip_onehot : keep_onehot;
  assign pick_found = loaded ? skip_found : keep_found;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      keep_onehot <= 32'd0;
      skip_onehot <= 32'd0;
      keep_found <= 1'b0;
      skip_found <= 1'b0;
      loaded <= 1'b0;
    end else begin
      keep_onehot <= first32(slot_ready);
      skip_onehot <= first32(pick_after);
      keep_found <= slot_ready != 32'd0;
      skip_found <= pick_after != 32'd0;
      loaded <= head_load;
    end
  end

  // slots
  for (genvar i = 0; i < 32; i++) begin : g_slot
    svx_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_valid & push_onehot[i]),
      .test_enable (test_mode),
      .gated_clk   (slot_clock[i])
    );

    waiter_t data;

    always_ff @(posedge slot_clock[i]) begin
      data <= stage_data;
    end

    assign slot_data[i] = data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid <= 32'd0;
    end else begin
      slot_valid <= (slot_valid & ~pop_onehot) | (push_onehot & {32{stage_valid}});
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 32; i++) begin
      if (stage_valid && push_onehot[i])
        slot_freed[i] <= free_event;
      else if (free_event)
        slot_freed[i] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      wait_free <= 6'd32;
    else
      wait_free <= wait_free - {5'd0, push_valid} + {5'd0, head_load};
  end

  // replay head, out of the slots
  always_comb begin
    pick_data = '0;
    for (int i = 0; i < 32; i++) begin
      if (pick_onehot[i])
        pick_data = pick_data | slot_data[i];
    end
  end

  svx_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (test_mode),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    replay_member <= pick_data.member;
    replay_entry <= pick_data.entry;
    replay_seq <= pick_data.seq;
    replay_meta <= pick_data.meta;
    replay_bit <= pick_data.line_bit;
    replay_view <= pick_data.view;
    replay_id <= pick_data.id;
    replay_last <= pick_data.last;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      replay_valid <= 1'b0;
    else
      replay_valid <= head_load | (replay_valid & !replay_take);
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
      push_has_room : assert (!stage_valid || (push_onehot & ~slot_valid) != 32'd0);
      free_count : assert (!push_valid || wait_free != 6'd0);
      pick_held : assert (!head_load || (pick_onehot & slot_valid) != 32'd0);
    end
  end

endmodule
