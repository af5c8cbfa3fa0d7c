module svx_ring_driver (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] node_in_data,
  output logic       node_in_valid,
  input  logic [7:0] node_out_data,
  input  logic       node_out_valid
);

  localparam int FRAME = 12;

  localparam bit [1:0] OP_POLL = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd2;
  localparam bit [1:0] OP_ENUMERATE = 2'd3;

  localparam int CODE_NONE = 0;
  localparam int CODE_DONE = 1;
  localparam int CODE_BUSY = 2;
  localparam int CODE_ERROR = 3;
  localparam int CODE_LOST = 4;

  // whether the node parses a frame that starts now
  localparam int NODE_OFF = 0;
  localparam int NODE_MAYBE = 1;
  localparam int NODE_ON = 2;

  real drive_delay = 1.0;
  int extra_idle = 0;
  int poll_limit = 400;

  // what the bench knows of the node
  bit numbered = 1'b0;
  bit [7:0] number = '0;
  bit toggle = 1'b0;
  int resets = 0;
  int requests = 0;

  int node_state = NODE_OFF;
  longint edge_count = 0;
  longint release_edge = 0;

  // byte that the node sampled at the previous edge
  bit last_valid = 1'b0;
  bit [7:0] last_data = '0;
  int last_index = 0;

  // frame that the node is receiving
  int frame_tag = -1;
  int frame_forward = 0;
  bit frame_addressed = 1'b0;
  bit [1:0] frame_op = '0;
  bit [7:0] frame_byte2 = '0;
  bit [7:0] frame_status = '0;
  bit [31:0] frame_data = '0;

  // frames by tag, in the order sent
  int sent_frames = 0;
  bit done_forwarded[int];
  bit done_addressed[int];
  bit [7:0] done_status[int];
  bit [31:0] done_data[int];

  initial begin
    node_in_valid = 1'b0;
    node_in_data = '0;
  end

  function automatic void fail(string message);
    $display("BENCH FAIL ring at %0.3f ns: %s", $realtime, message);
    $finish;
  endfunction

  // node model, sampled at each edge

  function automatic void finish_frame();
    done_forwarded[frame_tag] = frame_forward == 1;
    done_addressed[frame_tag] = frame_forward == 1 && frame_addressed;
    done_status[frame_tag] = frame_status;
    done_data[frame_tag] = frame_data;
    if (frame_forward == 1 && frame_addressed && last_index >= 7) begin
      if (frame_status[6:2] != 5'd0)
        fail($sformatf("reply status %h has bits 6:2 set", frame_status));
      if (last_index == FRAME - 1 && frame_status[1:0] != 2'(CODE_DONE) && frame_data != 32'd0)
        fail($sformatf("reply status %h carries data %h", frame_status, frame_data));
    end
    if (frame_forward == 1 && last_index == FRAME - 1 && frame_op == OP_ENUMERATE) begin
      numbered = 1'b1;
      number = frame_byte2;
    end
  endfunction

  function automatic void check_output();
    bit [7:0] expected;
    if (!last_valid) begin
      if (node_out_valid)
        fail("ring_out_valid high with no byte to forward");
      return;
    end
    if (frame_forward == 2)
      frame_forward = node_out_valid ? 1 : 0;
    if (frame_forward == 0) begin
      if (node_out_valid)
        fail($sformatf("byte %0d of a frame that the node must not parse was forwarded", last_index));
    end else if (!node_out_valid)
      fail($sformatf("byte %0d of frame %0d was not forwarded", last_index, frame_tag));
    else if (frame_addressed && last_index >= 7) begin
      if (last_index == 7)
        frame_status = node_out_data;
      else
        frame_data[8*(last_index-8) +: 8] = node_out_data;
    end else begin
      expected = last_data;
      if (last_index == 2 && frame_op == OP_ENUMERATE)
        expected = last_data + 8'd1;
      if (node_out_data != expected)
        fail($sformatf("byte %0d of frame %0d forwarded as %h, expected %h", last_index,
                       frame_tag, node_out_data, expected));
    end
    if (!node_in_valid)
      finish_frame();
  endfunction

  function automatic void track_input();
    int index = 0;
    if (node_in_valid) begin
      if (!last_valid) begin
        frame_tag++;
        frame_forward = !ring_rst_n ? 0 : node_state == NODE_ON ? 1 : node_state == NODE_MAYBE ? 2 : 0;
        frame_addressed = numbered && node_in_data == number;
        frame_op = '0;
        frame_status = '0;
        frame_data = '0;
      end else
        index = last_index + 1;
      if (index == 1)
        frame_op = node_in_data[1:0];
      if (index == 2)
        frame_byte2 = node_in_data;
      if (index == FRAME)
        fail("bench sent a frame longer than 12 bytes");
    end else if (ring_rst_n) begin
      // an idle cycle lets the node parse the next frame, but the synchronizer leaves the first cycles uncertain
      if (edge_count >= release_edge + 4)
        node_state = NODE_ON;
      else if (edge_count >= release_edge && node_state == NODE_OFF)
        node_state = NODE_MAYBE;
    end
    last_valid = node_in_valid;
    last_data = node_in_data;
    last_index = index;
  endfunction

  always @(posedge ring_clk) begin
    edge_count++;
    if (!ring_rst_n) begin
      // the reset has acted only from the first edges on
      if (node_out_valid && edge_count > 2)
        fail("ring_out_valid high during ring reset");
      if (last_valid && !node_in_valid)
        finish_frame();
    end else
      check_output();
    track_input();
  end

  always @(negedge ring_rst_n) begin
    resets++;
    node_state = NODE_OFF;
    numbered = 1'b0;
    toggle = 1'b0;
    frame_forward = 0;
    #0.01;
    if (node_out_valid && edge_count > 2)
      fail("ring_out_valid still high after ring reset fell");
  end

  always @(posedge ring_rst_n)
    release_edge = edge_count + 1;

  // frames, driven one after another by a single process

  bit [FRAME-1:0][7:0] queued_bytes[$];
  int queued_length[$];
  bit [FRAME-1:0][7:0] sending_bytes = '0;
  int sending_length = 0;
  int sending_index = -1;
  int gap = 0;
  int driven_frames = 0;

  initial forever begin
    @(posedge ring_clk);
    #(drive_delay);
    if (sending_index >= 0 && sending_index < sending_length) begin
      node_in_valid = 1'b1;
      node_in_data = sending_bytes[sending_index];
      sending_index++;
    end else if (sending_index >= 0) begin
      // closing idle cycle
      node_in_valid = 1'b0;
      node_in_data = 8'($urandom);
      sending_index = -1;
      gap = $urandom_range(extra_idle, 0);
      driven_frames++;
    end else if (gap > 0) begin
      node_in_data = 8'($urandom);
      gap--;
    end else if (queued_bytes.size() > 0) begin
      sending_bytes = queued_bytes.pop_front();
      sending_length = queued_length.pop_front();
      node_in_valid = 1'b1;
      node_in_data = sending_bytes[0];
      sending_index = 1;
    end
  end

  // a length below 12 cuts the frame short
  task automatic send_frame(input bit [FRAME-1:0][7:0] bytes, input int length, output int tag);
    tag = sent_frames++;
    queued_bytes.push_back(bytes);
    queued_length.push_back(length);
    while (driven_frames <= tag)
      @(posedge ring_clk);
  endtask

  task automatic wait_frame(input int tag);
    while (!done_forwarded.exists(tag))
      @(posedge ring_clk);
  endtask

  function automatic bit [FRAME-1:0][7:0] random_frame();
    bit [FRAME-1:0][7:0] bytes;
    for (int i = 0; i < FRAME; i++)
      bytes[i] = 8'($urandom);
    return bytes;
  endfunction

  function automatic bit [FRAME-1:0][7:0] request_frame(bit [7:0] node, bit [1:0] op, bit request_toggle,
                                                                 bit [7:0] address, bit [31:0] data);
    bit [FRAME-1:0][7:0] bytes = random_frame();
    bytes[0] = node;
    bytes[1] = {request_toggle, 5'b0, op};
    bytes[2] = address;
    for (int i = 0; i < 4; i++)
      bytes[3+i] = data[8*i +: 8];
    return bytes;
  endfunction

  task automatic enumerate(input bit [7:0] value);
    bit [FRAME-1:0][7:0] bytes = random_frame();
    int tag;
    if (value >= 8'hfe)
      fail("bench error: node numbers 0xfe and 0xff are kept for enumeration");
    bytes[0] = 8'hff;
    bytes[1] = {1'($urandom), 5'b0, OP_ENUMERATE};
    bytes[2] = value;
    send_frame(bytes, FRAME, tag);
    wait_frame(tag);
    if (!done_forwarded[tag])
      fail("enumeration frame not forwarded");
    if (!numbered || number != value)
      fail("bench error: enumeration not recorded");
  endtask

  task automatic poll(output int tag);
    send_frame(request_frame(number, OP_POLL, 1'($urandom), 8'($urandom), $urandom), FRAME, tag);
  endtask

  // register accesses, served one at a time: request, polls, and a resend on busy
  bit [1:0] access_op = '0;
  bit [7:0] access_address = '0;
  bit [31:0] access_write_data = '0;
  int access_code = CODE_NONE;
  bit [31:0] access_read_data = '0;
  int access_requested = 0;
  int access_completed = 0;
  int busy_replies = 0;
  int error_replies = 0;

  task automatic access(input bit [1:0] op, input bit [7:0] address, input bit [31:0] write_data,
                        output int code, output bit [31:0] read_data);
    int ticket;
    while (access_completed != access_requested)
      @(posedge ring_clk);
    access_op = op;
    access_address = address;
    access_write_data = write_data;
    ticket = ++access_requested;
    while (access_completed < ticket)
      @(posedge ring_clk);
    code = access_code;
    read_data = access_read_data;
  endtask

  initial forever begin
    int start_resets;
    int tag;
    int polls;
    bit request_toggle;
    bit [7:0] status;
    @(posedge ring_clk);
    if (access_completed == access_requested)
      continue;
    start_resets = resets;
    polls = 0;
    access_code = CODE_LOST;
    access_read_data = '0;
    if (!numbered)
      fail("bench error: access to a node without a number");
    toggle = !toggle;
    request_toggle = toggle;
    requests++;
    send_frame(request_frame(number, access_op, request_toggle, access_address, access_write_data), FRAME, tag);
    forever begin
      poll(tag);
      wait_frame(tag);
      if (resets != start_resets)
        break;
      if (!done_addressed[tag])
        fail("the node did not answer a poll");
      status = done_status[tag];
      if (status[7] == request_toggle && (status[1:0] == 2'(CODE_DONE) || status[1:0] == 2'(CODE_ERROR))) begin
        access_code = int'(status[1:0]);
        error_replies += int'(access_code == CODE_ERROR);
        access_read_data = done_data[tag];
        if (access_code == CODE_DONE && access_op == OP_WRITE && access_read_data != 32'd0)
          fail($sformatf("write to register %h replied data %h", access_address, access_read_data));
        break;
      end
      if (status[7] != request_toggle || status[1:0] != 2'(CODE_BUSY))
        fail($sformatf("request to register %h with toggle %0d not taken, reply status %h", access_address,
                       request_toggle, status));
      polls++;
      busy_replies++;
      if (polls > poll_limit)
        fail($sformatf("register %h still busy after %0d polls", access_address, polls));
      send_frame(request_frame(number, access_op, request_toggle, access_address, access_write_data), FRAME,
                 tag);
    end
    access_completed++;
  end

endmodule
