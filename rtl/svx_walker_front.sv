module svx_walker_front (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             ar_valid,
  output logic             ar_ready,
  input  logic [47:0]      ar_addr,
  input  logic [7:0]       ar_id,
  input  logic [7:0]       ar_len,
  input  logic [2:0]       ar_size,
  input  logic [1:0]       ar_burst,

  input  logic             enable,
  input  logic [3:0][41:0] view_shadow,
  input  logic [3:0][42:0] view_end,
  input  logic [3:0][23:0] view_length,
  input  logic [3:0][25:0] view_meta,
  input  logic             view_updating,

  output logic             line_valid,
  input  logic             line_ready,
  output logic [25:0]      line_meta,
  output logic [8:0]       line_bit,
  output logic [1:0]       line_view,
  output logic [7:0]       line_id,
  output logic             line_last,
  output logic             line_error,
  output logic [1:0]       line_resp,

  output logic             busy
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // stage handshakes
  logic ar_take;
  logic head_free;
  logic match_valid;
  logic match_free;
  logic match_take;
  logic divide_valid;
  logic divide_free;
  logic split_load;
  logic line_take;

  assign ar_take = ar_valid & ar_ready;
  assign line_take = line_valid & line_ready;
  assign split_load = divide_valid & (!line_valid | (line_ready & line_last));
  assign divide_free = !divide_valid | split_load;
  assign match_free = !match_valid | divide_free;
  // A line is matched only while no view's base or length is being updated,
  // so that its view, offset and lines-left bound come from one state of the
  // view registers, and every AR taken from the write's edge on sees the
  // new state.
  assign match_take = match_free & !view_updating;

  // input register with a skid entry, so that ar_ready comes from a flop
  logic        skid_valid;
  logic [41:0] skid_line;
  logic [7:0]  skid_id;
  logic [7:0]  skid_len;
  logic [2:0]  skid_size;
  logic [1:0]  skid_burst;

  logic        head_valid;
  logic [41:0] head_line;
  logic [7:0]  head_id;
  logic [7:0]  head_len;
  logic [2:0]  head_size;
  logic [1:0]  head_burst;

  logic        skid_valid_next;

  assign head_free = !head_valid | match_take;
  assign skid_valid_next = (skid_valid | ar_take) & !head_free;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ar_ready <= 1'b0;
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      ar_ready <= !skid_valid_next;
      skid_valid <= skid_valid_next;
      head_valid <= !head_free | skid_valid | ar_take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ar_take & !head_free) begin
      skid_line <= ar_addr[47:6];
      skid_id <= ar_id;
      skid_len <= ar_len;
      skid_size <= ar_size;
      skid_burst <= ar_burst;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_free & skid_valid) begin
      head_line <= skid_line;
      head_id <= skid_id;
      head_len <= skid_len;
      head_size <= skid_size;
      head_burst <= skid_burst;
    end else if (head_free & ar_take) begin
      head_line <= ar_addr[47:6];
      head_id <= ar_id;
      head_len <= ar_len;
      head_size <= ar_size;
      head_burst <= ar_burst;
    end
  end

  // view match and line offset
  logic [3:0]       view_hit;
  logic [3:0]       view_below;
  logic [3:0][41:0] view_offset;

  // the offset subtraction also gives the lower compare as its borrow
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      {view_below[v], view_offset[v]} = {1'b0, head_line} - {1'b0, view_shadow[v]};
      view_hit[v] = !view_below[v] && ({1'b0, head_line} < view_end[v]);
    end
  end

  // lowest-numbered view wins
  logic        pick_low;
  logic [1:0]  pick_view;
  logic [32:0] pick_offset;
  logic [23:0] pick_length;

  assign pick_low = view_hit[0] | view_hit[1];
  assign pick_view[1] = !pick_low;
  assign pick_view[0] = pick_low ? !view_hit[0] : !view_hit[2];

  always_comb begin
    if (pick_low) begin
      pick_offset = view_hit[0] ? view_offset[0][32:0] : view_offset[1][32:0];
      pick_length = view_hit[0] ? view_length[0] : view_length[1];
    end else begin
      pick_offset = view_hit[2] ? view_offset[2][32:0] : view_offset[3][32:0];
      pick_length = view_hit[2] ? view_length[2] : view_length[3];
    end
  end

  // burst outcome
  logic       unsupported;
  logic [1:0] head_resp;

  assign unsupported = (head_size != 3'd6) || (head_burst != 2'b01) || (head_len[7:4] != 4'd0);

  always_comb begin
    if (unsupported) begin
      head_resp = RESP_SLVERR;
    end else if (!enable || view_hit == 4'd0) begin
      head_resp = RESP_DECERR;
    end else begin
      head_resp = RESP_OKAY;
    end
  end

  // match register
  logic [7:0]  match_id;
  logic [7:0]  match_len;
  logic [1:0]  match_resp;
  logic [1:0]  match_view;
  logic [32:0] match_offset;
  logic [23:0] match_length;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      match_valid <= 1'b0;
    end else if (match_free) begin
      match_valid <= head_valid & !view_updating;
    end
  end

  always_ff @(posedge core_clk) begin
    if (match_take & head_valid) begin
      match_id <= head_id;
      match_len <= head_len;
      match_resp <= head_resp;
      match_view <= pick_view;
      match_offset <= pick_offset;
      match_length <= pick_length;
    end
  end

  // divide by 480, two cycles
  logic [23:0] quotient;
  logic [8:0]  remainder;

  svx_divide480 u_divide (
    .clk       (core_clk),
    .advance   (divide_free & match_valid),
    .offset    (match_offset),
    .quotient  (quotient),
    .remainder (remainder)
  );

  logic [7:0]  divide_id;
  logic [7:0]  divide_len;
  logic [1:0]  divide_resp;
  logic [1:0]  divide_view;
  logic [25:0] divide_meta;
  logic [23:0] divide_final;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      divide_valid <= 1'b0;
    end else if (divide_free) begin
      divide_valid <= match_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (divide_free & match_valid) begin
      divide_id <= match_id;
      divide_len <= match_len;
      divide_resp <= match_resp;
      divide_view <= match_view;
      divide_meta <= view_meta[match_view];
      divide_final <= match_length - 24'd1;
    end
  end

  // splitter
  logic       split_valid;
  logic [7:0] beats_after;
  logic       meta_final;
  logic       bit_wrap;

  assign bit_wrap = line_bit == 9'd479;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      split_valid <= 1'b0;
    end else if (split_load) begin
      split_valid <= 1'b1;
    end else if (line_take & line_last) begin
      split_valid <= 1'b0;
    end
  end

  // A burst of at most 16 lines crosses at most one metadata line, so the
  // view end is passed exactly when b wraps in the view's last metadata line.
  always_ff @(posedge core_clk) begin
    if (split_load) begin
      line_meta <= divide_meta + {2'd0, quotient};
      line_bit <= remainder;
      line_view <= divide_view;
      line_id <= divide_id;
      line_last <= divide_len == 8'd0;
      line_error <= divide_resp != RESP_OKAY;
      line_resp <= divide_resp;
      beats_after <= divide_len;
      meta_final <= quotient == divide_final;
    end else if (line_take) begin
      line_bit <= bit_wrap ? 9'd0 : line_bit + 9'd1;
      line_meta <= bit_wrap ? line_meta + 26'd1 : line_meta;
      line_last <= beats_after == 8'd1;
      beats_after <= beats_after - 8'd1;
      if (!line_error && bit_wrap && meta_final) begin
        line_error <= 1'b1;
        line_resp <= RESP_DECERR;
      end
    end
  end

  assign line_valid = split_valid;

  assign busy = skid_valid | head_valid | match_valid | divide_valid | split_valid;

endmodule
