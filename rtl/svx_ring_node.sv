module svx_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_active,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        reply_error,
  input  logic [31:0] reply_data
);

  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_ENUMERATE = 2'd3;
  localparam logic [1:0] CODE_NONE = 2'd0;
  localparam logic [1:0] CODE_DONE = 2'd1;
  localparam logic [1:0] CODE_BUSY = 2'd2;
  localparam logic [1:0] CODE_ERROR = 2'd3;
  localparam logic [3:0] LAST_BYTE = 4'd11;
  localparam logic [3:0] OVERRUN = 4'd12;

  // core reset and acknowledge, seen from this side
  logic core_seen;
  logic acknowledge_seen;
  logic core_in_reset;

  svx_sync2 u_core_sync (
    .clk      (clk),
    .async_in (core_active),
    .sync_out (core_seen)
  );

  svx_sync2 u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_seen)
  );

  assign core_in_reset = !core_seen;

  // frame position
  logic       armed;
  logic [3:0] position;
  logic       take;

  // after reset, parsing starts only behind an idle input cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      position <= '0;
    end else begin
      if (!in_valid) begin
        armed <= 1'b1;
      end
      if (!in_valid) begin
        position <= '0;
      end else if (position != OVERRUN) begin
        position <= position + 1'b1;
      end
    end
  end

  assign take = armed & in_valid;

  // frame fields
  logic [7:0]  destination;
  logic        frame_toggle;
  logic [1:0]  operation;
  logic [7:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (take) begin
      case (position)
        4'd0: destination <= in_data;
        4'd1: begin
          frame_toggle <= in_data[7];
          operation <= in_data[1:0];
        end
        4'd2: address <= in_data;
        4'd3: write_data[7:0] <= in_data;
        4'd4: write_data[15:8] <= in_data;
        4'd5: write_data[23:16] <= in_data;
        4'd6: write_data[31:24] <= in_data;
        default: ;
      endcase
    end
  end

  // node number
  logic       numbered;
  logic [7:0] node_number;
  logic       frame_end;
  logic       enumerate;
  logic       addressed;
  logic       replace;

  assign frame_end = take & (position == LAST_BYTE);
  assign enumerate = operation == OP_ENUMERATE;
  assign addressed = numbered & (destination == node_number);
  assign replace = addressed & !enumerate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      numbered <= 1'b0;
    end else if (frame_end & enumerate) begin
      numbered <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end & enumerate) begin
      node_number <= address;
    end
  end

  // requests
  logic has_last;
  logic last_toggle;
  logic expect_reply;
  logic in_progress;
  logic request;
  logic accept;
  logic refuse;
  logic complete;
  logic abandon;

  // an access from before a ring reset still holds the handshake until the core answers it
  assign in_progress = expect_reply | (request_toggle != acknowledge_seen);
  assign request = frame_end & replace & ((operation == OP_READ) | (operation == OP_WRITE))
                 & !(has_last & (frame_toggle == last_toggle));
  assign accept = request & !core_in_reset & !in_progress;
  assign refuse = request & core_in_reset & !in_progress;
  assign complete = expect_reply & !core_in_reset & (acknowledge_seen == request_toggle);
  assign abandon = expect_reply & core_in_reset;

  // the ring reset leaves the request toggle alone, because a toggle that no frame made would start a core access
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      request_toggle <= 1'b0;
    end else if (accept) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_write <= operation == OP_WRITE;
      request_address <= address;
      request_data <= write_data;
    end
  end

  // reply register
  logic        reply_toggle;
  logic [1:0]  reply_code;
  logic [31:0] reply_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_last <= 1'b0;
      last_toggle <= 1'b0;
      expect_reply <= 1'b0;
      reply_toggle <= 1'b0;
      reply_code <= CODE_NONE;
      reply_value <= '0;
    end else begin
      if (accept) begin
        has_last <= 1'b1;
        last_toggle <= frame_toggle;
        expect_reply <= 1'b1;
      end else if (complete | abandon) begin
        expect_reply <= 1'b0;
      end
      if (accept | refuse) begin
        reply_toggle <= frame_toggle;
        reply_code <= CODE_BUSY;
        reply_value <= '0;
      end else if (complete) begin
        reply_toggle <= last_toggle;
        reply_code <= reply_error ? CODE_ERROR : CODE_DONE;
        reply_value <= reply_data;
      end else if (abandon) begin
        reply_toggle <= last_toggle;
        reply_code <= CODE_ERROR;
        reply_value <= '0;
      end
    end
  end

  // forwarding, one cycle through the output register
  logic        out_valid_reg;
  logic [31:0] reply_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_reg <= 1'b0;
    end else begin
      out_valid_reg <= take;
    end
  end

  // reply bytes 8 to 11 come from a copy taken as byte 7 passes
  always_ff @(posedge clk) begin
    if (position == 4'd7) begin
      reply_shift <= reply_value;
    end else if (take) begin
      reply_shift <= reply_shift >> 8;
    end
  end

  always_ff @(posedge clk) begin
    if (position == 4'd2 && enumerate) begin
      out_data <= in_data + 8'd1;
    end else if (position == 4'd7 && replace) begin
      out_data <= {reply_toggle, 5'd0, reply_code};
    end else if (position >= 4'd8 && position <= LAST_BYTE && replace) begin
      out_data <= reply_shift[7:0];
    end else begin
      out_data <= in_data;
    end
  end

  assign out_valid = out_valid_reg & rst_n;

  // The checks start at the first reset, because the state powers up at
  // random.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(accept && in_progress));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(complete && abandon));

endmodule
