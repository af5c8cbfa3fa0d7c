module svx_merge_stage #(
  parameter int WIDTH = 523,
  parameter int RUN = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             first_valid,
  output logic             first_ready,
  input  logic [WIDTH-1:0] first_data,
  input  logic             second_valid,
  output logic             second_ready,
  input  logic [WIDTH-1:0] second_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int TURN_WIDTH = $clog2(2 * RUN);

  logic [TURN_WIDTH-1:0] turn;
  logic [TURN_WIDTH-1:0] turn_next;
  logic                  second_turn;
  logic                  second_turn_next;
  logic [WIDTH-1:0]      in_data;
  logic                  skid_valid;
  logic [WIDTH-1:0]      skid_data;
  logic                  push;
  logic                  pop;
  logic                  main_load;
  logic                  skid_load;
  logic                  skid_valid_next;
  logic                  main_clk;
  logic                  skid_clk;

  // rotation, RUN beats from each side in turn
  assign second_turn = turn[TURN_WIDTH-1];
  assign push = (first_valid & first_ready) | (second_valid & second_ready);
  assign turn_next = turn + TURN_WIDTH'(push);
  assign second_turn_next = turn_next[TURN_WIDTH-1];
  assign in_data = second_turn ? second_data : first_data;

  // skid pair, as in svx_skid
  assign pop = out_valid & out_ready;
  assign main_load = (!out_valid | pop) & (skid_valid | push);
  assign skid_load = push & out_valid & !pop;
  assign skid_valid_next = (skid_valid | push) & out_valid & !pop;

  // registered readies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      first_ready <= 1'b0;
      second_ready <= 1'b0;
    end else begin
      turn <= turn_next;
      out_valid <= (out_valid & !pop) | skid_valid | push;
      skid_valid <= skid_valid_next;
      first_ready <= !skid_valid_next & !second_turn_next;
      second_ready <= !skid_valid_next & second_turn_next;
    end
  end

  // data registers on leaf gates
  svx_clock_gate u_gate_main (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  svx_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // The checks start at the first reset, because the state powers up at
  // random.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // strict rotation
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(first_ready && second_ready));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(first_valid && first_ready) || !second_turn);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(second_valid && second_ready) || second_turn);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !skid_valid || out_valid);

endmodule
