module svx_bank #(
  parameter int OQ_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         cmd_valid,
  input  logic [5:0]   cmd_slot,
  input  logic [1:0]   cmd_kind,
  input  logic [7:0]   cmd_id,
  input  logic         cmd_last,
  input  logic [1:0]   cmd_resp,
  input  logic         fill_valid,
  input  logic [5:0]   fill_slot,
  input  logic [1:0]   fill_resp,
  input  logic [511:0] fill_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [7:0]   out_id,
  output logic [1:0]   out_resp,
  output logic         out_last,
  output logic         busy
);

  localparam logic [1:0] KIND_FETCH = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  assign scan_out = 2'b00;

  // command input register
  logic       cmd_reg_valid;
  logic [5:0] cmd_reg_slot;
  logic [1:0] cmd_reg_kind;
  logic [7:0] cmd_reg_id;
  logic       cmd_reg_last;
  logic [1:0] cmd_reg_resp;
  logic       cmd_clk;

  svx_clock_gate u_cmd_gate (
    .clk         (core_clk),
    .enable      (cmd_valid),
    .test_enable (test_mode),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_reg_slot <= cmd_slot;
    cmd_reg_kind <= cmd_kind;
    cmd_reg_id <= cmd_id;
    cmd_reg_last <= cmd_last;
    cmd_reg_resp <= cmd_resp;
  end

  // fill input register
  logic         fill_reg_valid;
  logic [5:0]   fill_reg_slot;
  logic         fill_reg_error;
  logic [511:0] fill_reg_data;
  logic         fill_clk;

  svx_clock_gate u_fill_gate (
    .clk         (core_clk),
    .enable      (fill_valid),
    .test_enable (test_mode),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_reg_slot <= fill_slot;
    fill_reg_error <= fill_resp != RESP_OKAY;
    fill_reg_data <= fill_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_reg_valid <= 1'b0;
      fill_reg_valid <= 1'b0;
    end else begin
      cmd_reg_valid <= cmd_valid;
      fill_reg_valid <= fill_valid;
    end
  end

  // command decode
  logic       cmd_fetch;
  logic       cmd_zero_data;
  logic [1:0] cmd_line_resp;

  assign cmd_fetch = cmd_reg_kind == KIND_FETCH;
  assign cmd_zero_data = !cmd_fetch;

  // a fetch slot keeps SLVERR ready in case its fill fails
  always_comb begin
    if (cmd_fetch) begin
      cmd_line_resp = RESP_SLVERR;
    end else if (cmd_reg_kind == KIND_ZERO) begin
      cmd_line_resp = RESP_OKAY;
    end else begin
      cmd_line_resp = cmd_reg_resp;
    end
  end

  // line fields kept in the slot
  logic [10:0] cmd_line;

  assign cmd_line = {cmd_reg_last, cmd_line_resp, cmd_reg_id};

  // slot table
  logic [63:0] slot_waiting;
  logic [63:0] slot_ready;
  logic [63:0] slot_zero;
  logic [10:0] slot_line [64];
  logic [63:0] cmd_select;
  logic [63:0] fill_select;
  logic [63:0] clear_select;
  logic [63:0] ready_soon;
  logic [63:0] zero_soon;
  logic        clear_valid;
  logic [5:0]  clear_slot;

  assign cmd_select = cmd_reg_valid ? (64'd1 << cmd_reg_slot) : 64'd0;
  assign fill_select = fill_reg_valid ? (64'd1 << fill_reg_slot) : 64'd0;
  assign ready_soon = slot_ready | (cmd_select & {64{!cmd_fetch}}) | fill_select;
  assign zero_soon = (slot_zero & ~cmd_select) | (cmd_select & {64{cmd_zero_data}}) | (fill_select & {64{fill_reg_error}});

  // A drained slot is cleared a cycle after its push, to keep the late
  // push decision off the 64 slot flops. The pointer has left the slot by
  // then, and its next command is at least two cycles away.
  assign clear_select = clear_valid ? (64'd1 << clear_slot) : 64'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_waiting <= '0;
      slot_ready <= '0;
    end else begin
      slot_waiting <= (slot_waiting | (cmd_select & {64{cmd_fetch}})) & ~fill_select;
      slot_ready <= ready_soon & ~clear_select;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_zero <= zero_soon;
  end

  for (genvar s = 0; s < 64; s++) begin : g_slot
    logic        slot_clk;
    logic [10:0] line_reg;

    svx_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (cmd_select[s]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      line_reg <= cmd_line;
    end

    assign slot_line[s] = line_reg;
  end

  // line macros, one half of the line each
  logic         port_write;
  logic         read_issue;
  logic [5:0]   drain_slot;
  logic [5:0]   macro_address;
  logic [511:0] macro_data;

  assign port_write = fill_reg_valid & !fill_reg_error;
  assign macro_address = port_write ? fill_reg_slot : drain_slot;

  svx_sram_64x256 u_line_low (
    .clk        (core_clk),
    .enable     (port_write | read_issue),
    .write      (port_write),
    .address    (macro_address),
    .write_data (fill_reg_data[255:0]),
    .read_data  (macro_data[255:0])
  );

  svx_sram_64x256 u_line_high (
    .clk        (core_clk),
    .enable     (port_write | read_issue),
    .write      (port_write),
    .address    (macro_address),
    .write_data (fill_reg_data[511:256]),
    .read_data  (macro_data[511:256])
  );

  // drain pointer slot
  logic        pointer_ready;
  logic        pointer_zero;
  logic [10:0] pointer_line;
  logic [10:0] hold_line;
  logic [10:0] ahead_line;
  logic [7:0]  pointer_id;
  logic [1:0]  pointer_resp;
  logic        pointer_last;
  logic        cmd_here;
  logic        fill_at_pointer;
  logic        fill_here;

  assign {pointer_last, pointer_resp, pointer_id} = pointer_line;
  assign cmd_here = cmd_reg_valid & !cmd_fetch & (cmd_reg_slot == drain_slot);
  assign fill_here = fill_reg_valid & fill_at_pointer;

  // read stage
  logic        stage_valid;
  logic        stage_read;
  logic [5:0]  stage_slot;
  logic [10:0] stage_line;
  logic [7:0]  stage_id;
  logic [1:0]  stage_resp;
  logic        stage_last;
  logic        room;
  logic        queue_full;
  logic        queue_almost_full;
  logic        stage_stuck;
  logic        direct_open;
  logic        stage_open;
  logic        direct_push;
  logic        push;
  logic        issue;
  logic        advance;
  logic [5:0]  next_slot;
  logic        fill_meets_next;

  assign stage_stuck = stage_valid & !room;
  assign direct_open = !stage_valid & room;

  // A zero line, an error line or a fill that meets the pointer with the
  // read stage empty goes straight into the queue, which gives the latency
  // of the slot state. Everything else passes the read stage, so the order
  // holds.
  assign direct_push = direct_open & ((pointer_ready & pointer_zero) | cmd_here | fill_here);

  // The stage is entered when the queue will have room next cycle, or on
  // the guess that out_ready stays high. A wrong guess leaves the line in
  // its slot and the pointer steps back to it, so depth 1 still drains a
  // line a cycle. Only the stage can push in a cycle that issues, so the
  // room check needs the queue flops and out_ready alone.
  assign stage_open = out_ready | (!queue_full & !(stage_valid & queue_almost_full));
  assign read_issue = pointer_ready & !pointer_zero & !port_write & stage_open;
  assign issue = read_issue | (pointer_ready & pointer_zero & !direct_open & stage_open);
  assign advance = direct_push | issue;

  // The state of the slot under the pointer is looked up a cycle ahead for
  // both places the pointer can step to, so the drain decision starts from
  // flops. A stuck line goes back to its slot, which is still ready. The
  // slot after the pointer is kept in its own register, so no adder sits
  // in front of the lookup.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage_valid <= 1'b0;
      stage_read <= 1'b0;
      drain_slot <= '0;
      next_slot <= 6'd1;
      pointer_ready <= 1'b0;
      pointer_zero <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      stage_valid <= issue;
      stage_read <= read_issue;
      clear_valid <= push;
      if (stage_stuck) begin
        drain_slot <= stage_slot;
        next_slot <= drain_slot;
        pointer_ready <= 1'b1;
        pointer_zero <= !stage_read;
      end else if (advance) begin
        drain_slot <= next_slot;
        next_slot <= next_slot + 6'd1;
        pointer_ready <= ready_soon[next_slot];
        pointer_zero <= zero_soon[next_slot];
      end else begin
        pointer_ready <= ready_soon[drain_slot];
        pointer_zero <= zero_soon[drain_slot];
      end
    end
  end

  // line under the pointer, looked up ahead in the same way
  assign hold_line = (cmd_reg_valid & (cmd_reg_slot == drain_slot)) ? cmd_line : slot_line[drain_slot];
  assign ahead_line = (cmd_reg_valid & (cmd_reg_slot == next_slot)) ? cmd_line : slot_line[next_slot];

  always_ff @(posedge core_clk) begin
    if (stage_stuck) begin
      pointer_line <= stage_line;
    end else if (advance) begin
      pointer_line <= ahead_line;
    end else begin
      pointer_line <= hold_line;
    end
  end

  // The fill slot is compared with every place the pointer can go, so the
  // 512-bit bypass select starts from a flop.
  always_comb begin
    if (stage_stuck) begin
      fill_meets_next = fill_slot == stage_slot;
    end else if (advance) begin
      fill_meets_next = fill_slot == next_slot;
    end else begin
      fill_meets_next = fill_slot == drain_slot;
    end
  end

  // stage and clear registers
  always_ff @(posedge core_clk) begin
    fill_at_pointer <= fill_meets_next;
    stage_slot <= drain_slot;
    clear_slot <= stage_valid ? stage_slot : drain_slot;
    stage_line <= pointer_line;
  end

  // queue input
  logic         use_fill;
  logic [511:0] push_data;
  logic [7:0]   push_id;
  logic [1:0]   push_resp;
  logic         push_last;

  assign push = (stage_valid & room) | direct_push;
  assign {stage_last, stage_resp, stage_id} = stage_line;
  assign use_fill = !stage_valid & fill_here & !fill_reg_error;
  assign push_data = (macro_data & {512{stage_read}}) | (fill_reg_data & {512{use_fill}});

  always_comb begin
    if (stage_valid) begin
      push_id = stage_id;
      push_resp = stage_read ? RESP_OKAY : stage_resp;
      push_last = stage_last;
    end else if (cmd_here) begin
      push_id = cmd_reg_id;
      push_resp = cmd_line_resp;
      push_last = cmd_reg_last;
    end else begin
      push_id = pointer_id;
      push_resp = (pointer_zero | fill_reg_error) ? pointer_resp : RESP_OKAY;
      push_last = pointer_last;
    end
  end

  svx_bank_queue #(
    .DEPTH (OQ_DEPTH)
  ) u_queue (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .push        (push),
    .push_data   (push_data),
    .push_id     (push_id),
    .push_resp   (push_resp),
    .push_last   (push_last),
    .room        (room),
    .full        (queue_full),
    .almost_full (queue_almost_full),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_id      (out_id),
    .out_resp    (out_resp),
    .out_last    (out_last)
  );

  // busy follows the inputs by a cycle, so it also covers the input registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= cmd_valid | fill_valid | cmd_reg_valid | fill_reg_valid | (|slot_waiting) | (|slot_ready) | stage_valid | out_valid;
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

  // checks
  fill_not_waiting: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on) !fill_reg_valid || slot_waiting[fill_reg_slot]);
  pointer_next: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on) next_slot == drain_slot + 6'd1);
  pointer_state: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on) pointer_ready == slot_ready[drain_slot] && (!pointer_ready || (pointer_zero == slot_zero[drain_slot] && pointer_line == slot_line[drain_slot])));
  command_not_empty: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on) !cmd_reg_valid || !(slot_waiting[cmd_reg_slot] || slot_ready[cmd_reg_slot]));

endmodule
