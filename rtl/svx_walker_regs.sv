module svx_walker_regs (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic             reg_error,
  output logic [31:0]      reg_rdata,

  output logic             enable,
  output logic             invalidate,
  output logic [3:0][41:0] view_shadow,
  output logic [3:0][42:0] view_end,
  output logic [3:0][23:0] view_length,
  output logic [3:0][25:0] view_meta,
  output logic [3:0][25:0] view_packed,
  output logic             view_updating,

  input  logic             status_busy,
  input  logic             status_meta_error,

  input  logic             count_line,
  input  logic             count_hit,
  input  logic             count_miss,
  input  logic             count_zero,
  input  logic             count_error
);

  localparam logic [31:0] IDENTITY = 32'h5356_5801;

  localparam logic [7:0] ADDR_IDENTITY = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_VIEWS = 8'h10;
  localparam logic [7:0] ADDR_COUNTERS = 8'h30;

  localparam logic [2:0] FIELD_SHADOW_LO = 3'd0;
  localparam logic [2:0] FIELD_SHADOW_HI = 3'd1;
  localparam logic [2:0] FIELD_LENGTH = 3'd2;
  localparam logic [2:0] FIELD_META = 3'd3;
  localparam logic [2:0] FIELD_PACKED = 3'd4;

  // address decode
  logic       view_window;
  logic [1:0] view_select;
  logic [2:0] view_field;
  logic       view_mapped;
  logic       counter_mapped;
  logic [2:0] counter_select;
  logic       mapped;

  assign view_window = (reg_addr >= ADDR_VIEWS) && (reg_addr < ADDR_COUNTERS);
  assign view_select = reg_addr[4:3] - 2'd2;
  assign view_field = reg_addr[2:0];
  assign view_mapped = view_window && (view_field <= FIELD_PACKED);

  assign counter_mapped = (reg_addr[7:3] == ADDR_COUNTERS[7:3]) && (reg_addr[2:0] <= 3'd4);
  assign counter_select = reg_addr[2:0];

  assign mapped = (reg_addr == ADDR_IDENTITY) || (reg_addr == ADDR_CONTROL) || (reg_addr == ADDR_STATUS) || view_mapped || counter_mapped;

  // control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      invalidate <= 1'b0;
    end else begin
      invalidate <= reg_valid && reg_write && (reg_addr == ADDR_CONTROL) && reg_wdata[1];
      if (reg_valid && reg_write && (reg_addr == ADDR_CONTROL)) begin
        enable <= reg_wdata[0];
      end
    end
  end

  // views
  logic view_write;

  assign view_write = reg_valid && reg_write && view_mapped;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      view_shadow <= '0;
      view_length <= '0;
      view_meta <= '0;
      view_packed <= '0;
    end else if (view_write) begin
      case (view_field)
        FIELD_SHADOW_LO: view_shadow[view_select][25:0] <= reg_wdata[31:6];
        FIELD_SHADOW_HI: view_shadow[view_select][41:26] <= reg_wdata[15:0];
        FIELD_LENGTH:    view_length[view_select] <= reg_wdata[23:0];
        FIELD_META:      view_meta[view_select] <= reg_wdata[31:6];
        FIELD_PACKED:    view_packed[view_select] <= reg_wdata[31:6];
        default:         ;
      endcase
    end
  end

  // view end, two cycles after a write to the base or length
  logic        span_pending;
  logic        end_pending;
  logic [1:0]  end_view;
  logic [32:0] end_span;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      span_pending <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      span_pending <= view_write && (view_field <= FIELD_LENGTH);
      end_pending <= span_pending;
    end
  end

  // From the write to the new end, a view's base and length are new and its
  // end is old, so no line is matched until all three agree.
  assign view_updating = span_pending | end_pending;

  always_ff @(posedge core_clk) begin
    if (view_write) begin
      end_view <= view_select;
    end
  end

  // 480 lines a metadata line
  always_ff @(posedge core_clk) begin
    if (span_pending) begin
      end_span <= {view_length[end_view], 9'd0} - {4'd0, view_length[end_view], 5'd0};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      view_end <= '0;
    end else if (end_pending) begin
      view_end[end_view] <= {1'b0, view_shadow[end_view]} + {10'd0, end_span};
    end
  end

  // counters
  logic [4:0]       count;
  logic [4:0][31:0] counter;

  assign count = {count_error, count_zero, count_miss, count_hit, count_line};

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 5; i++) begin
      if (!core_rst_n) begin
        counter[i] <= 32'd0;
      end else if (count[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (reg_addr == ADDR_IDENTITY) begin
      read_data = IDENTITY;
    end else if (reg_addr == ADDR_CONTROL) begin
      read_data = {31'd0, enable};
    end else if (reg_addr == ADDR_STATUS) begin
      read_data = {30'd0, status_meta_error, status_busy};
    end else if (view_mapped) begin
      case (view_field)
        FIELD_SHADOW_LO: read_data = {view_shadow[view_select][25:0], 6'd0};
        FIELD_SHADOW_HI: read_data = {16'd0, view_shadow[view_select][41:26]};
        FIELD_LENGTH:    read_data = {8'd0, view_length[view_select]};
        FIELD_META:      read_data = {view_meta[view_select], 6'd0};
        FIELD_PACKED:    read_data = {view_packed[view_select], 6'd0};
        default:         read_data = 32'd0;
      endcase
    end else if (counter_mapped) begin
      read_data = counter[counter_select];
    end
  end

  // reply one cycle after the request
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= reg_valid;
      reg_error <= reg_valid && !mapped;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_valid) begin
      reg_rdata <= reg_write ? 32'd0 : read_data;
    end
  end

endmodule
