module svx_slice_holdoff #(
  parameter int HOLD = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic work,
  output logic enable
);

  localparam int COUNT_WIDTH = $clog2(HOLD + 1);

  logic [COUNT_WIDTH-1:0] remaining;

  // the count restarts in reset to keep the partition's own reset stages clocked after release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= COUNT_WIDTH'(HOLD);
    end else if (work) begin
      remaining <= COUNT_WIDTH'(HOLD);
    end else if (remaining != '0) begin
      remaining <= remaining - 1'b1;
    end
  end

  assign enable = !rst_n | work | (remaining != '0);

endmodule
