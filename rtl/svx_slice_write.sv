module svx_slice_write (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       active,
  input  logic       aw_valid,
  output logic       aw_ready,
  input  logic [7:0] aw_id,
  input  logic       w_valid,
  output logic       w_ready,
  input  logic       w_last,
  output logic       b_valid,
  input  logic       b_ready,
  output logic [7:0] b_id
);

  localparam int DEPTH = 4;

  logic                  aw_ready_reg;
  logic                  w_ready_reg;
  logic                  b_valid_reg;
  logic [DEPTH-1:0][7:0] id_queue;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            unanswered;
  logic signed [3:0]     balance;
  logic [2:0]            paired;
  logic                  aw_fire;
  logic                  w_close;
  logic                  b_fire;
  logic                  pair;
  logic                  respond;

  // port handshakes, forced off while the core synchronizer is in reset
  assign aw_ready = aw_ready_reg & active;
  assign w_ready = w_ready_reg & active;
  assign b_valid = b_valid_reg & active;
  assign aw_fire = aw_valid & aw_ready;
  assign w_close = w_valid & w_ready & w_last;
  assign b_fire = b_valid & b_ready;

  // unanswered counts AWs until their B completes, balance is closed W bursts minus AWs,
  // and paired counts queued AWs whose W burst has closed
  assign pair = (aw_fire & w_close) | (aw_fire & (balance > 4'sd0)) | (w_close & (balance < 4'sd0));
  assign respond = (paired != 3'd0) & (!b_valid_reg | b_fire);

  // readies come from registered counts to keep each port input within a few gates of its flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready_reg <= 1'b0;
      w_ready_reg <= 1'b0;
      b_valid_reg <= 1'b0;
      unanswered <= '0;
      balance <= '0;
      paired <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      aw_ready_reg <= enable & !(((unanswered == 3'(DEPTH)) | ((unanswered == 3'(DEPTH - 1)) & aw_fire)) & !b_fire);
      w_ready_reg <= enable & !(((balance == 4'sd4) | ((balance == 4'sd3) & w_close)) & !aw_fire);
      b_valid_reg <= respond | (b_valid_reg & !b_fire);
      unanswered <= unanswered + 3'(aw_fire) - 3'(b_fire);
      balance <= balance + 4'(w_close) - 4'(aw_fire);
      paired <= paired + 3'(pair) - 3'(respond);
      if (aw_fire) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (respond) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // id queue in AW order
  always_ff @(posedge clk) begin
    if (aw_fire) begin
      id_queue[write_pointer] <= aw_id;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      b_id <= id_queue[read_pointer];
    end
  end

  // The checks start at the first reset, because the state powers up at
  // random.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) unanswered <= 3'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (balance <= 4'sd4) && (balance >= -4'sd4));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) paired <= unanswered);

endmodule
