class svx_ref_model;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;

  // outcome kinds
  localparam int KIND_UNSUPPORTED = 0;
  localparam int KIND_DECODE = 1;
  localparam int KIND_ZERO = 2;
  localparam int KIND_FETCH = 3;
  localparam int KIND_FETCH_ERROR = 4;
  localparam int KIND_META_ERROR = 5;

  // what a line whose metadata read fails may return
  localparam int META_ERROR_EITHER = 0;
  localparam int META_ERROR_WAITING = 1;
  localparam int META_ERROR_INSTALLED = 2;

  localparam int LINES_PER_META = 480;
  localparam int MAX_OUTCOMES = 6;

  typedef struct {
    bit [7:0] id;
    bit last;
    int count;
    bit [MAX_OUTCOMES-1:0][511:0] data;
    bit [MAX_OUTCOMES-1:0][1:0] resp;
    bit [MAX_OUTCOMES-1:0][2:0] kind;
    bit has_meta;
    bit [31:0] meta_address;
    bit [8:0] bit_index;
    bit [31:0] packed_base;
    int policy;
  } beat_t;

  // register state as software has written it
  bit enable;
  bit [47:0] shadow_base[4];
  bit [23:0] view_length[4];
  bit [31:0] meta_base[4];
  bit [31:0] packed_base[4];

  // lines of ARs accepted before an invalidate is reported done may use old or new metadata, so both are allowed
  bit [511:0] old_metadata[bit [25:0]];

  function new();
    reset_registers();
  endfunction

  function void reset_registers();
    enable = 1'b0;
    for (int view = 0; view < 4; view++) begin
      shadow_base[view] = '0;
      view_length[view] = '0;
      meta_base[view] = '0;
      packed_base[view] = '0;
    end
  endfunction

  // register map

  function bit mapped(bit [7:0] number);
    if (number <= 8'h02)
      return 1'b1;
    if (number >= 8'h10 && number < 8'h30 && number[2:0] <= 3'd4)
      return 1'b1;
    if (number >= 8'h30 && number <= 8'h34)
      return 1'b1;
    return 1'b0;
  endfunction

  function bit is_counter(bit [7:0] number);
    return number >= 8'h30 && number <= 8'h34;
  endfunction

  function void write_register(bit [7:0] number, bit [31:0] value);
    int view = (int'(number) - 16) / 8;
    if (number == 8'h01)
      enable = value[0];
    if (number < 8'h10 || number >= 8'h30)
      return;
    case (number[2:0])
      3'd0: shadow_base[view][31:6] = value[31:6];
      3'd1: shadow_base[view][47:32] = value[15:0];
      3'd2: view_length[view] = value[23:0];
      3'd3: meta_base[view] = {value[31:6], 6'b0};
      3'd4: packed_base[view] = {value[31:6], 6'b0};
      default: ;
    endcase
  endfunction

  // value of a register that neither counts nor reports status
  function bit [31:0] register_value(bit [7:0] number);
    int view = (int'(number) - 16) / 8;
    if (number == 8'h00)
      return 32'h5356_5801;
    if (number == 8'h01)
      return {31'b0, enable};
    if (number < 8'h10 || number >= 8'h30)
      return '0;
    case (number[2:0])
      3'd0: return {shadow_base[view][31:6], 6'b0};
      3'd1: return {16'b0, shadow_base[view][47:32]};
      3'd2: return {8'b0, view_length[view]};
      3'd3: return meta_base[view];
      3'd4: return packed_base[view];
      default: return '0;
    endcase
  endfunction

  // address decode

  function bit [63:0] view_end(int view);
    return 64'(shadow_base[view]) + 64'd30720 * 64'(view_length[view]);
  endfunction

  function bit contains(int view, bit [47:0] line);
    return view_length[view] != 0 && line >= shadow_base[view] && 64'(line) < view_end(view);
  endfunction

  function int view_of(bit [47:0] line);
    for (int view = 0; view < 4; view++)
      if (contains(view, line))
        return view;
    return -1;
  endfunction

  // outcome of one line from a given metadata line
  function void add_outcome(ref beat_t beat, input bit [511:0] metadata);
    bit [479:0] bitmap = metadata[511:32];
    bit [479:0] below;
    bit [31:0] index;
    bit [31:0] address;
    bit [511:0] data;
    bit [1:0] resp;
    bit [2:0] kind;
    if (!bitmap[beat.bit_index]) begin
      data = '0;
      resp = OKAY;
      kind = 3'(KIND_ZERO);
    end else begin
      below = bitmap & ((480'b1 << beat.bit_index) - 480'b1);
      index = metadata[31:0] + 32'($countones(below));
      address = beat.packed_base + (index << 6);
      if (svx_memory_image::is_error(address)) begin
        data = '0;
        resp = SLVERR;
        kind = 3'(KIND_FETCH_ERROR);
      end else begin
        data = svx_memory_image::read(address);
        resp = OKAY;
        kind = 3'(KIND_FETCH);
      end
    end
    add_alternative(beat, data, resp, kind);
  endfunction

  function void add_alternative(ref beat_t beat, input bit [511:0] data, input bit [1:0] resp,
                                input bit [2:0] kind);
    for (int i = 0; i < beat.count; i++)
      if (beat.data[i] == data && beat.resp[i] == resp)
        return;
    if (beat.count == MAX_OUTCOMES) begin
      $display("BENCH FAIL reference model: more than %0d outcomes for one line", MAX_OUTCOMES);
      $finish;
      return;
    end
    beat.data[beat.count] = data;
    beat.resp[beat.count] = resp;
    beat.kind[beat.count] = kind;
    beat.count++;
  endfunction

  function void add_line_outcomes(ref beat_t beat);
    bit [511:0] metadata = svx_memory_image::read(beat.meta_address);
    bit error = svx_memory_image::is_error(beat.meta_address);
    if (!error || beat.policy != META_ERROR_WAITING) begin
      add_outcome(beat, metadata);
      if (old_metadata.exists(beat.meta_address[31:6]))
        add_outcome(beat, old_metadata[beat.meta_address[31:6]]);
    end
    if (error && beat.policy != META_ERROR_INSTALLED)
      add_alternative(beat, '0, SLVERR, 3'(KIND_META_ERROR));
  endfunction

  // expected beats of one accepted AR, in order
  function void predict(bit [47:0] address, bit [7:0] id, bit [7:0] len, bit [2:0] size,
                        bit [1:0] burst, int policy, ref beat_t beats[$]);
    bit [47:0] first = {address[47:6], 6'b0};
    bit unsupported = size != 3'd6 || burst != 2'd1 || len > 8'd15;
    int view = -1;
    beat_t beat;
    bit [47:0] line;
    bit [63:0] offset;
    if (!unsupported && enable)
      view = view_of(first);
    for (int j = 0; j <= int'(len); j++) begin
      line = first + 48'(64 * j);
      beat.id = id;
      beat.last = j == int'(len);
      beat.count = 0;
      beat.has_meta = 1'b0;
      beat.meta_address = '0;
      beat.bit_index = '0;
      beat.packed_base = '0;
      beat.policy = policy;
      if (unsupported)
        add_alternative(beat, '0, SLVERR, 3'(KIND_UNSUPPORTED));
      else if (view < 0 || !contains(view, line))
        add_alternative(beat, '0, DECERR, 3'(KIND_DECODE));
      else begin
        offset = 64'(line - shadow_base[view]) >> 6;
        beat.has_meta = 1'b1;
        beat.meta_address = meta_base[view] + 32'(offset / LINES_PER_META) * 32'd64;
        beat.bit_index = 9'(offset % LINES_PER_META);
        beat.packed_base = packed_base[view];
        add_line_outcomes(beat);
      end
      beats.push_back(beat);
    end
  endfunction

  // metadata changed in memory while lines that use it are outstanding
  function void change_metadata(bit [31:0] address, bit [511:0] contents);
    if (!old_metadata.exists(address[31:6]))
      old_metadata[address[31:6]] = svx_memory_image::read(address);
    svx_memory_image::write(address, contents);
  endfunction

  function beat_t widen(beat_t beat, bit [31:0] address);
    beat_t widened = beat;
    if (widened.has_meta && widened.meta_address[31:6] == address[31:6])
      add_line_outcomes(widened);
    return widened;
  endfunction

  // the invalidate is done, so later ARs see only the new contents
  function void invalidate_done();
    old_metadata.delete();
  endfunction

  function int match(beat_t beat, bit [511:0] data, bit [1:0] resp);
    for (int i = 0; i < beat.count; i++)
      if (beat.data[i] == data && beat.resp[i] == resp)
        return i;
    return -1;
  endfunction

endclass
