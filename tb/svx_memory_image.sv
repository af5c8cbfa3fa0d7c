class svx_memory_image;

  static bit [511:0] lines[bit [25:0]];
  static bit error_lines[bit [25:0]];
  static bit [31:0] salt = 32'h1f3d_5b79;

  static function bit [31:0] mix(bit [31:0] value);
    bit [31:0] hash = value;
    hash ^= hash >> 16;
    hash *= 32'h7feb_352d;
    hash ^= hash >> 15;
    hash *= 32'h846c_a68b;
    hash ^= hash >> 16;
    return hash;
  endfunction

  // lines never written hold a pattern of their own address
  static function bit [511:0] pattern(bit [25:0] line);
    bit [511:0] data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = mix({2'b0, line, 4'(word)} ^ salt);
    return data;
  endfunction

  static function bit [511:0] read(bit [31:0] address);
    if (lines.exists(address[31:6]))
      return lines[address[31:6]];
    return pattern(address[31:6]);
  endfunction

  static function void write(bit [31:0] address, bit [511:0] data);
    lines[address[31:6]] = data;
  endfunction

  static function bit is_error(bit [31:0] address);
    return error_lines.exists(address[31:6]);
  endfunction

  static function void set_error(bit [31:0] address, bit error);
    if (error)
      error_lines[address[31:6]] = 1'b1;
    else if (error_lines.exists(address[31:6]))
      error_lines.delete(address[31:6]);
  endfunction

  static function void clear();
    lines.delete();
    error_lines.delete();
  endfunction

  static function bit [511:0] metadata(bit [31:0] base, bit [479:0] bitmap);
    return {bitmap, base};
  endfunction

endclass
