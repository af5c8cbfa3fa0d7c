module svx_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // the older skid beat goes out first
  assign main_load = (!out_valid | pop) & (skid_valid | push);
  assign skid_load = push & out_valid & !pop;
  assign skid_valid_next = (skid_valid | push) & out_valid & !pop;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= (out_valid & !pop) | skid_valid | push;
      skid_valid <= skid_valid_next;
      in_ready <= enable & !skid_valid_next;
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

  // the skid holds a beat only behind a valid output beat
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !skid_valid || out_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(in_ready && skid_valid));

endmodule
