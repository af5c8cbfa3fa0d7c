module svx_walker_offset (
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                s2_valid,
  input  logic                s2_error,
  input  logic [1:0]          s2_resp,
  input  logic                s2_pass,
  input  logic                s2_error_replay,
  input  logic                s2_pair,
  input  logic [7:0]          s2_seq,
  input  logic [8:0]          s2_bit,
  input  logic [1:0]          s2_view,
  input  logic [7:0]          s2_id,
  input  logic                s2_last,

  input  logic [3:0][255:0]   data_read,
  input  logic [3:0][25:0]    view_packed,

  output logic                out_valid,
  output logic                out_done,
  output logic [1:0]          out_kind,
  output logic [1:0]          out_resp,
  output logic [7:0]          out_seq,
  output logic [7:0]          out_id,
  output logic                out_last,
  output logic [9:0]          out_address_low,
  output logic [16:0]         out_address_high,
  output logic [16:0]         out_address_next
);

  localparam logic [1:0] KIND_FETCH = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_ERROR = 2'd2;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic [511:0]      line;
  logic [479:0]      bitmap;
  logic [59:0][3:0]  group_count;
  logic [7:0]        group_bits;
  logic [7:0]        below;
  logic [25:0]       view_base;

  logic              s3_valid;
  logic              s3_error;
  logic [1:0]        s3_resp;
  logic              s3_zero;
  logic [7:0]        s3_bits;
  logic [16:0]       s3_packed_high;
  logic [16:0]       s3_base_high;
  logic [9:0]        s3_low;
  logic [59:0][3:0]  s3_count;
  logic [7:0]        s3_seq;
  logic [7:0]        s3_id;
  logic              s3_last;

  logic [4:0][6:0]   part_sum;

  logic              s4_valid;
  logic              s4_error;
  logic [1:0]        s4_resp;
  logic              s4_zero;
  logic [4:0][6:0]   s4_sum;
  logic [16:0]       packed_high;
  logic [25:0]       s4_packed_base;
  logic [7:0]        s4_seq;
  logic [7:0]        s4_id;
  logic              s4_last;

  function automatic logic [3:0] count8(input logic [7:0] bits);
    count8 = 4'd0;
    for (int i = 0; i < 8; i++)
      count8 = count8 + {3'd0, bits[i]};
  endfunction

  // S2 pair select, bit b, and the bit counts of the 60 bytes below b's byte.
  // Only the byte holding b is masked bit by bit, which keeps the 480-bit
  // mask off the path from the macro outputs.
  assign line = s2_pair ? {data_read[3], data_read[2]} : {data_read[1], data_read[0]};
  assign bitmap = line[511:32];
  assign group_bits = bitmap[8 * s2_bit[8:3] +: 8];
  assign view_base = view_packed[s2_view];

  always_comb begin
    for (int i = 0; i < 8; i++)
      below[i] = i[2:0] < s2_bit[2:0];
  end

  always_comb begin
    for (int g = 0; g < 60; g++) begin
      group_count[g] = (g[5:0] < s2_bit[8:3]) ? count8(bitmap[8 * g +: 8]) : 4'd0;
    end
  end

  // S3 register; a replay of a failed metadata read returns SLVERR
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid & (s2_error | s2_pass);
  end

  always_ff @(posedge core_clk) begin
    s3_error <= s2_error | s2_error_replay;
    s3_resp <= s2_error ? s2_resp : RESP_SLVERR;
    s3_zero <= !group_bits[s2_bit[2:0]];
    s3_bits <= group_bits & below;
    s3_packed_high <= view_base[25:9];
    s3_base_high <= line[25:9];
    s3_low <= {1'b0, view_base[8:0]} + {1'b0, line[8:0]};
    s3_count <= group_count;
    s3_seq <= s2_seq;
    s3_id <= s2_id;
    s3_last <= s2_last;
  end

  // S3 partial sums of 12 bytes each, the bits below b in its own byte, and
  // the packed base plus the line's base index, whose low nine bits were
  // added in S2; only index bits 25:0 reach the address, which wraps at 2^32
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      part_sum[k] = (k == 0) ? {3'd0, count8(s3_bits)} : 7'd0;
      for (int g = 12 * k; g < 12 * k + 12; g++)
        part_sum[k] = part_sum[k] + {3'd0, s3_count[g]};
    end
  end

  assign packed_high = s3_packed_high + s3_base_high + {16'd0, s3_low[9]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge core_clk) begin
    s4_error <= s3_error;
    s4_resp <= s3_resp;
    s4_zero <= s3_zero;
    s4_sum <= part_sum;
    s4_packed_base <= {packed_high, s3_low[8:0]};
    s4_seq <= s3_seq;
    s4_id <= s3_id;
    s4_last <= s3_last;
  end

  // S4 address and command kind. The count below b is at most 479, so the
  // low nine bits carry at most one into bits 25:9, which are formed both
  // ways and chosen after the next register.
  always_comb begin
    out_address_low = {1'b0, s4_packed_base[8:0]};
    for (int k = 0; k < 5; k++)
      out_address_low = out_address_low + {3'd0, s4_sum[k]};
  end

  assign out_address_high = s4_packed_base[25:9];
  assign out_address_next = s4_packed_base[25:9] + 17'd1;

  assign out_valid = s4_valid;
  assign out_done = s4_valid & (s4_error | s4_zero);
  assign out_kind = s4_error ? KIND_ERROR : (s4_zero ? KIND_ZERO : KIND_FETCH);
  assign out_resp = s4_error ? s4_resp : 2'd0;
  assign out_seq = s4_seq;
  assign out_id = s4_id;
  assign out_last = s4_last;

endmodule
