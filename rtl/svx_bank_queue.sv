module svx_bank_queue #(
  parameter int DEPTH = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         push,
  input  logic [511:0] push_data,
  input  logic [7:0]   push_id,
  input  logic [1:0]   push_resp,
  input  logic         push_last,
  output logic         room,
  output logic         full,
  output logic         almost_full,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [7:0]   out_id,
  output logic [1:0]   out_resp,
  output logic         out_last
);

  localparam int WIDTH = 523;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] valid_above;
  logic [DEPTH-1:0] valid_below;
  logic [WIDTH-1:0] entry_line [DEPTH];
  logic [WIDTH-1:0] push_line;
  logic             pop;

  assign pop = entry_valid[0] & out_ready;
  assign room = !entry_valid[DEPTH-1] | out_ready;
  assign full = entry_valid[DEPTH-1];
  assign almost_full = valid_below[DEPTH-1];
  assign push_line = {push_last, push_resp, push_id, push_data};

  // entry 0 is the head, so every output comes straight from a flop
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             shift;
    logic             take;
    logic             entry_clk;
    logic [WIDTH-1:0] line_reg;
    logic [WIDTH-1:0] line_next;

    assign shift = pop & valid_above[i];
    assign take = push & (pop ? (entry_valid[i] & !valid_above[i]) : (!entry_valid[i] & valid_below[i]));
    assign valid_next[i] = (pop ? valid_above[i] : entry_valid[i]) | take;

    // An entry that loads with the entry above it valid can only be
    // shifting, so the select comes from a flop and not from out_ready.
    if (i < DEPTH - 1) begin : g_shift
      assign valid_above[i] = entry_valid[i+1];
      assign line_next = valid_above[i] ? entry_line[i+1] : push_line;
    end else begin : g_tail
      assign valid_above[i] = 1'b0;
      assign line_next = push_line;
    end

    if (i > 0) begin : g_below
      assign valid_below[i] = entry_valid[i-1];
    end else begin : g_head
      assign valid_below[i] = 1'b1;
    end

    svx_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (shift | take),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_reg <= line_next;
    end

    assign entry_line[i] = line_reg;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  assign out_valid = entry_valid[0];
  assign {out_last, out_resp, out_id, out_data} = entry_line[0];

  // The checks start at the first reset, because the state powers up at
  // random.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || !checks_on) !push || room);

endmodule
