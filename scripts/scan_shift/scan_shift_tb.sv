`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = `CHAINS;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // Functional inputs are left open, since a shift never looks at them.
  `DESIGN dut (
    .core_clk  (core_clk),
    .core_rst_n(1'b1),
`ifdef RING_CLOCK
    .ring_clk  (ring_clk),
    .ring_rst_n(1'b1),
`endif
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clocks, 10 ns
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  logic [31:0] pattern[Chains];
  int cycles;
  string path;
  int file;

  // One line per cycle: the scan_in bits applied for the next rising edge,
  // and the scan_out bits sampled before them, both with bit 0 on the right.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("out=%s", path)) begin
      $fatal(1, "scan shift: +cycles and +out are required");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot write %s", path);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      pattern[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++) begin
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
      end
      $fwrite(file, "%b ", scan_out);
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern[chain][0];
      end
      $fwrite(file, "%b\n", scan_in);
    end
    $fclose(file);
    $finish;
  end

endmodule
