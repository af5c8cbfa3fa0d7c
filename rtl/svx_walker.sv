module svx_walker (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  input  logic          ar_valid,
  output logic          ar_ready,
  input  logic [47:0]   ar_addr,
  input  logic [7:0]    ar_id,
  input  logic [7:0]    ar_len,
  input  logic [2:0]    ar_size,
  input  logic [1:0]    ar_burst,

  input  logic          credit,

  output logic          cmd_valid,
  output logic [7:0]    cmd_seq,
  output logic [1:0]    cmd_kind,
  output logic [7:0]    cmd_id,
  output logic          cmd_last,
  output logic [1:0]    cmd_resp,

  output logic          mem_ar_valid,
  input  logic          mem_ar_ready,
  output logic [31:0]   mem_ar_addr,
  output logic [8:0]    mem_ar_id,

  input  logic          meta_valid,
  input  logic [2:0]    meta_entry,
  input  logic [1:0]    meta_resp,
  input  logic [511:0]  meta_data,

  input  logic          reg_valid,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic          reg_error,
  output logic [31:0]   reg_rdata,

  output logic          busy
);

  // register block
  logic               enable;
  logic               invalidate;
  logic [3:0][41:0]   view_shadow;
  logic [3:0][42:0]   view_end;
  logic [3:0][23:0]   view_length;
  logic [3:0][25:0]   view_meta;
  logic [3:0][25:0]   view_packed;
  logic               view_updating;
  logic               status_busy;
  logic               count_line;
  logic               count_hit;
  logic               count_miss;
  logic               count_zero;
  logic               count_error;

  // front end
  logic               line_valid;
  logic               line_ready;
  logic [25:0]        line_meta;
  logic [8:0]         line_bit;
  logic [1:0]         line_view;
  logic [7:0]         line_id;
  logic               line_last;
  logic               line_error;
  logic [1:0]         line_resp;
  logic               front_busy;

  // replays
  logic               replay_valid;
  logic               replay_take;
  logic [7:0]         replay_seq;
  logic [25:0]        replay_meta;
  logic [8:0]         replay_bit;
  logic [1:0]         replay_view;
  logic [7:0]         replay_id;
  logic               replay_last;
  logic               replay_member;
  logic [2:0]         replay_entry;
  logic [5:0]         wait_free;

  // lookup
  logic               lines_in_flight;
  logic               fetch_sent;
  logic [25:0]        s1_meta;
  logic               s2_valid;
  logic               s2_lookup;
  logic               s2_error;
  logic [1:0]         s2_resp;
  logic [7:0]         s2_seq;
  logic [25:0]        s2_meta;
  logic [8:0]         s2_bit;
  logic [1:0]         s2_view;
  logic [7:0]         s2_id;
  logic               s2_last;
  logic               s2_member;
  logic [2:0]         s2_entry;
  logic               s2_hit;
  logic               s2_pair;
  logic               s2_port_lost;
  logic [3:0]         s2_set_valid;
  logic [1:0]         s2_set_victim;
  logic               s2_error_replay;
  logic               s2_pass;
  logic [3:0][255:0]  data_read;

  // misses
  logic               push_valid;
  logic [1:0]         push_mode;
  logic               push_member;
  logic [2:0]         push_entry;
  logic               update_request;
  logic [4:0]         update_set;
  logic [1:0]         update_way;
  logic [20:0]        update_tag;
  logic               update_install;
  logic               update_read;
  logic               update_write;
  logic               fill_valid;
  logic [2:0]         fill_entry;
  logic [1:0]         fill_resp;
  logic [4:0]         fill_set;
  logic [1:0]         fill_way;
  logic               read_valid;
  logic [2:0]         read_entry;
  logic [25:0]        read_meta;
  logic               read_grant;
  logic [7:0]         installed;
  logic               free_event;
  logic               table_busy;

  // offset to issue
  logic               out_valid;
  logic [1:0]         out_kind;
  logic [1:0]         out_resp;
  logic [7:0]         out_seq;
  logic [7:0]         out_id;
  logic               out_last;
  logic [9:0]         out_address_low;
  logic [16:0]        out_address_high;
  logic [16:0]        out_address_next;

  logic               out_done;
  logic               busy_reg;

  // The line-read queue holds every line from S1 onwards, the staged read
  // and the one being issued (six), one read leaving on the AR channel, and
  // one more so that a metadata read costs no issue cycle.
  localparam int READ_QUEUE_DEPTH = 8;

  svx_walker_regs u_regs (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_error         (reg_error),
    .reg_rdata         (reg_rdata),
    .enable            (enable),
    .invalidate        (invalidate),
    .view_shadow       (view_shadow),
    .view_end          (view_end),
    .view_updating     (view_updating),
    .view_length       (view_length),
    .view_meta         (view_meta),
    .view_packed       (view_packed),
    .status_busy       (status_busy),
    .status_meta_error (1'b0),
    .count_line        (count_line),
    .count_hit         (count_hit),
    .count_miss        (count_miss),
    .count_zero        (count_zero),
    .count_error       (count_error)
  );

  svx_walker_front u_front (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ar_valid    (ar_valid),
    .ar_ready    (ar_ready),
    .ar_addr     (ar_addr),
    .ar_id       (ar_id),
    .ar_len      (ar_len),
    .ar_size     (ar_size),
    .ar_burst    (ar_burst),
    .enable      (enable),
    .view_shadow (view_shadow),
    .view_end    (view_end),
    .view_length (view_length),
    .view_meta   (view_meta),
    .view_updating (view_updating),
    .line_valid  (line_valid),
    .line_ready  (line_ready),
    .line_meta   (line_meta),
    .line_bit    (line_bit),
    .line_view   (line_view),
    .line_id     (line_id),
    .line_last   (line_last),
    .line_error  (line_error),
    .line_resp   (line_resp),
    .busy        (front_busy)
  );

  svx_walker_lookup #(
    .QUEUE_DEPTH (READ_QUEUE_DEPTH)
  ) u_lookup (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_meta       (line_meta),
    .line_bit        (line_bit),
    .line_view       (line_view),
    .line_id         (line_id),
    .line_last       (line_last),
    .line_error      (line_error),
    .line_resp       (line_resp),
    .replay_valid    (replay_valid),
    .replay_take     (replay_take),
    .replay_seq      (replay_seq),
    .replay_meta     (replay_meta),
    .replay_bit      (replay_bit),
    .replay_view     (replay_view),
    .replay_id       (replay_id),
    .replay_last     (replay_last),
    .replay_member   (replay_member),
    .replay_entry    (replay_entry),
    .wait_free       (wait_free),
    .line_parked     (push_valid),
    .command_only    (out_done),
    .fetch_sent      (fetch_sent),
    .credit          (credit),
    .lines_in_flight (lines_in_flight),
    .update_request  (update_request),
    .update_set      (update_set),
    .update_way      (update_way),
    .update_tag      (update_tag),
    .update_install  (update_install),
    .update_read     (update_read),
    .update_write    (update_write),
    .meta_valid      (meta_valid),
    .meta_entry      (meta_entry),
    .meta_resp       (meta_resp),
    .meta_data       (meta_data),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_resp       (fill_resp),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .invalidate      (invalidate),
    .s1_meta         (s1_meta),
    .s2_valid        (s2_valid),
    .s2_lookup       (s2_lookup),
    .s2_error        (s2_error),
    .s2_resp         (s2_resp),
    .s2_seq          (s2_seq),
    .s2_meta         (s2_meta),
    .s2_bit          (s2_bit),
    .s2_view         (s2_view),
    .s2_id           (s2_id),
    .s2_last         (s2_last),
    .s2_member       (s2_member),
    .s2_entry        (s2_entry),
    .s2_hit          (s2_hit),
    .s2_pair         (s2_pair),
    .s2_port_lost    (s2_port_lost),
    .s2_set_valid    (s2_set_valid),
    .s2_set_victim   (s2_set_victim),
    .s2_error_replay (s2_error_replay),
    .data_read       (data_read),
    .count_line      (count_line),
    .count_hit       (count_hit)
  );

  svx_walker_miss u_miss (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .s1_meta         (s1_meta),
    .s2_lookup       (s2_lookup),
    .s2_meta         (s2_meta),
    .s2_member       (s2_member),
    .s2_entry        (s2_entry),
    .s2_hit          (s2_hit),
    .s2_port_lost    (s2_port_lost),
    .s2_set_valid    (s2_set_valid),
    .s2_set_victim   (s2_set_victim),
    .s2_error_replay (s2_error_replay),
    .s2_pass         (s2_pass),
    .push_valid      (push_valid),
    .push_mode       (push_mode),
    .push_member     (push_member),
    .push_entry      (push_entry),
    .update_read     (update_read),
    .update_write    (update_write),
    .update_request  (update_request),
    .update_set      (update_set),
    .update_way      (update_way),
    .update_tag      (update_tag),
    .update_install  (update_install),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_resp       (fill_resp),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .invalidate      (invalidate),
    .read_valid      (read_valid),
    .read_entry      (read_entry),
    .read_meta       (read_meta),
    .read_grant      (read_grant),
    .installed       (installed),
    .free_event      (free_event),
    .table_busy      (table_busy)
  );

  svx_walker_wait u_wait (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .push_valid    (push_valid),
    .push_mode     (push_mode),
    .push_member   (push_member),
    .push_entry    (push_entry),
    .push_seq      (s2_seq),
    .push_meta     (s2_meta),
    .push_bit      (s2_bit),
    .push_view     (s2_view),
    .push_id       (s2_id),
    .push_last     (s2_last),
    .installed     (installed),
    .free_event    (free_event),
    .replay_valid  (replay_valid),
    .replay_take   (replay_take),
    .replay_seq    (replay_seq),
    .replay_meta   (replay_meta),
    .replay_bit    (replay_bit),
    .replay_view   (replay_view),
    .replay_id     (replay_id),
    .replay_last   (replay_last),
    .replay_member (replay_member),
    .replay_entry  (replay_entry),
    .wait_free     (wait_free)
  );

  svx_walker_offset u_offset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .s2_valid        (s2_valid),
    .s2_error        (s2_error),
    .s2_resp         (s2_resp),
    .s2_pass         (s2_pass),
    .s2_error_replay (s2_error_replay),
    .s2_pair         (s2_pair),
    .s2_seq          (s2_seq),
    .s2_bit          (s2_bit),
    .s2_view         (s2_view),
    .s2_id           (s2_id),
    .s2_last         (s2_last),
    .data_read       (data_read),
    .view_packed     (view_packed),
    .out_valid       (out_valid),
    .out_done        (out_done),
    .out_kind        (out_kind),
    .out_resp        (out_resp),
    .out_seq         (out_seq),
    .out_id          (out_id),
    .out_last        (out_last),
    .out_address_low  (out_address_low),
    .out_address_high (out_address_high),
    .out_address_next (out_address_next)
  );

  svx_walker_issue #(
    .DEPTH (READ_QUEUE_DEPTH)
  ) u_issue (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .in_valid     (out_valid),
    .in_kind      (out_kind),
    .in_resp      (out_resp),
    .in_seq       (out_seq),
    .in_id        (out_id),
    .in_last      (out_last),
    .in_address_low  (out_address_low),
    .in_address_high (out_address_high),
    .in_address_next (out_address_next),
    .read_valid   (read_valid),
    .read_entry   (read_entry),
    .read_meta    (read_meta),
    .read_grant   (read_grant),
    .fetch_sent   (fetch_sent),
    .cmd_valid    (cmd_valid),
    .cmd_seq      (cmd_seq),
    .cmd_kind     (cmd_kind),
    .cmd_id       (cmd_id),
    .cmd_last     (cmd_last),
    .cmd_resp     (cmd_resp),
    .mem_ar_valid (mem_ar_valid),
    .mem_ar_ready (mem_ar_ready),
    .mem_ar_addr  (mem_ar_addr),
    .mem_ar_id    (mem_ar_id),
    .count_miss   (count_miss),
    .count_zero   (count_zero),
    .count_error  (count_error)
  );

  // status and busy
  assign status_busy = lines_in_flight | table_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      busy_reg <= 1'b0;
    else
      busy_reg <= status_busy | front_busy | reg_valid | reg_ack;
  end

  assign busy = busy_reg;

  // chains are stitched in the flow
  assign scan_out = 4'd0;

endmodule
