module svx_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1_reg;
  logic stage2_reg;

  // asserted at once, released after two edges of the local clock
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  // scan holds the reset inactive, since these flops are not on a chain
  assign sync_rst_n = stage2_reg | test_mode;

endmodule
