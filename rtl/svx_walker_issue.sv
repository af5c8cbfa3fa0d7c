module svx_walker_issue #(
  parameter int DEPTH = 8
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                test_mode,

  input  logic                in_valid,
  input  logic [1:0]          in_kind,
  input  logic [1:0]          in_resp,
  input  logic [7:0]          in_seq,
  input  logic [7:0]          in_id,
  input  logic                in_last,
  input  logic [9:0]          in_address_low,
  input  logic [16:0]         in_address_high,
  input  logic [16:0]         in_address_next,

  input  logic                read_valid,
  input  logic [2:0]          read_entry,
  input  logic [25:0]         read_meta,
  output logic                read_grant,

  output logic                fetch_sent,

  output logic                cmd_valid,
  output logic [7:0]          cmd_seq,
  output logic [1:0]          cmd_kind,
  output logic [7:0]          cmd_id,
  output logic                cmd_last,
  output logic [1:0]          cmd_resp,

  output logic                mem_ar_valid,
  input  logic                mem_ar_ready,
  output logic [31:0]         mem_ar_addr,
  output logic [8:0]          mem_ar_id,

  output logic                count_miss,
  output logic                count_zero,
  output logic                count_error
);

  localparam logic [1:0] KIND_FETCH = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;

  typedef struct packed {
    logic [7:0]  seq;
    logic [25:0] address;
  } fetch_t;

  fetch_t [DEPTH-1:0]  queue_data;
  logic [DEPTH-1:0]    queue_clock;
  logic [2:0]          queue_head;
  logic [2:0]          queue_tail;
  logic [3:0]          queue_count;
  fetch_t              head;
  logic [7:0]          stage_seq;
  logic [9:0]          stage_low;
  logic [16:0]         stage_high;
  logic [16:0]         stage_next;
  fetch_t              stage_data;
  logic                stage_valid;
  logic                push;
  logic                pop;
  logic                ar_free;

  // bank command, straight from S4; a line read follows its command
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= in_valid;
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      cmd_seq <= in_seq;
      cmd_kind <= in_kind;
      cmd_id <= in_id;
      cmd_last <= in_last;
      cmd_resp <= in_resp;
    end
  end

  // line reads waiting for the AR channel, staged once so that the S4 adder
  // drives one register and the carry into bit 9 is resolved after it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= in_valid & (in_kind == KIND_FETCH);
  end

  always_ff @(posedge core_clk) begin
    stage_seq <= in_seq;
    stage_low <= in_address_low;
    stage_high <= in_address_high;
    stage_next <= in_address_next;
  end

  assign stage_data.seq = stage_seq;
  assign stage_data.address = {stage_low[9] ? stage_next : stage_high, stage_low[8:0]};

  assign push = stage_valid;
  assign head = queue_data[queue_head];
  assign fetch_sent = pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    svx_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (push & (queue_tail == i[2:0])),
      .test_enable (test_mode),
      .gated_clk   (queue_clock[i])
    );

    fetch_t data;

    always_ff @(posedge queue_clock[i]) begin
      data <= stage_data;
    end

    assign queue_data[i] = data;
  end

  // metadata reads take the AR register ahead of line reads
  assign ar_free = !mem_ar_valid | mem_ar_ready;
  assign read_grant = read_valid & ar_free;
  assign pop = (queue_count != 4'd0) & ar_free & !read_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (push)
        queue_tail <= (queue_tail == 3'(DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      if (pop)
        queue_head <= (queue_head == 3'(DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // master AR register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mem_ar_valid <= 1'b0;
    end else if (read_grant || pop) begin
      mem_ar_valid <= 1'b1;
    end else if (mem_ar_ready) begin
      mem_ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_grant) begin
      mem_ar_addr <= {read_meta, 6'd0};
      mem_ar_id <= {6'b100000, read_entry};
    end else if (pop) begin
      mem_ar_addr <= {head.address, 6'd0};
      mem_ar_id <= {1'b0, head.seq};
    end
  end

  // counter pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      count_miss <= 1'b0;
    else
      count_miss <= read_grant;
  end

  assign count_zero = cmd_valid & (cmd_kind == KIND_ZERO);
  assign count_error = cmd_valid & (cmd_kind == KIND_ERROR);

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
      queue_no_overflow : assert (!push || queue_count != 4'(DEPTH) || pop);
    end
  end

endmodule
