module svx_ring_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic        reply_error,
  output logic [31:0] reply_data,
  output logic        busy,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  logic request_seen;
  logic start;
  logic finish;

  svx_sync2 u_request_sync (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  // the ring side holds the request fields until the acknowledge returns, and they are stable once the toggle is seen
  assign start = enable & !busy & (request_seen != acknowledge_toggle);
  assign finish = busy & reg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      busy <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      reg_valid <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (finish) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= request_write;
      reg_addr <= request_address;
      reg_wdata <= request_data;
    end
  end

  // held for the ring side, which reads them once the acknowledge has crossed
  always_ff @(posedge clk) begin
    if (finish) begin
      reply_error <= reg_error;
      reply_data <= (reg_error | reg_write) ? 32'd0 : reg_rdata;
    end
  end

endmodule
