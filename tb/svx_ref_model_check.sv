module svx_ref_model_check;

  svx_ref_model model;
  svx_ref_model::beat_t beats[$];
  int failures = 0;

  function automatic void expect_beat(string name, int index, bit [1:0] resp, bit [511:0] data, bit last);
    svx_ref_model::beat_t beat = beats[index];
    if (beat.count != 1 || beat.resp[0] != resp || beat.data[0] != data || beat.last != last) begin
      $display("BENCH FAIL %s beat %0d: %0d outcomes, resp %0d, last %0d", name, index, beat.count, beat.resp[0],
               beat.last);
      failures++;
    end
  endfunction

  function automatic void expect_count(string name, int count);
    if (beats.size() != count) begin
      $display("BENCH FAIL %s: %0d beats, expected %0d", name, beats.size(), count);
      failures++;
    end
  endfunction

  function automatic void expect_register(bit [7:0] number, bit [31:0] value);
    if (model.register_value(number) != value) begin
      $display("BENCH FAIL register %h reads %h, expected %h", number, model.register_value(number), value);
      failures++;
    end
  endfunction

  function automatic bit [511:0] at(bit [31:0] address);
    return svx_memory_image::read(address);
  endfunction

  initial begin
    bit [479:0] bitmap = '0;
    model = new();

    // view 0 of one metadata line: base index 5, lines 0, 3 and 479 present
    bitmap[0] = 1'b1;
    bitmap[3] = 1'b1;
    bitmap[479] = 1'b1;
    svx_memory_image::write(32'h2000, svx_memory_image::metadata(32'd5, bitmap));
    model.write_register(8'h10, 32'h1000_0000);
    model.write_register(8'h11, 32'h0000_0001);
    model.write_register(8'h12, 32'd1);
    model.write_register(8'h13, 32'h2000);
    model.write_register(8'h14, 32'h8000);
    model.write_register(8'h01, 32'd1);

    // line 3 has one present line below it, so index 6
    beats.delete();
    model.predict(48'h0001_1000_00d1, 8'h42, 8'd0, 3'd6, 2'd1, 0, beats);
    expect_count("line 3", 1);
    expect_beat("line 3", 0, 2'd0, at(32'h8180), 1'b1);
    if (beats[0].id != 8'h42)
      failures++;

    // lines 478 to 481: a zero line, index 7, then two past the view's end
    beats.delete();
    model.predict(48'h0001_1000_7780, 8'h07, 8'd3, 3'd6, 2'd1, 0, beats);
    expect_count("view end", 4);
    expect_beat("view end", 0, 2'd0, '0, 1'b0);
    expect_beat("view end", 1, 2'd0, at(32'h81c0), 1'b0);
    expect_beat("view end", 2, 2'd3, '0, 1'b0);
    expect_beat("view end", 3, 2'd3, '0, 1'b1);

    // unsupported size, burst type and length
    beats.delete();
    model.predict(48'h0001_1000_0000, 8'h01, 8'd1, 3'd5, 2'd1, 0, beats);
    model.predict(48'h0001_1000_0000, 8'h02, 8'd0, 3'd6, 2'd2, 0, beats);
    model.predict(48'h0000_0000_0000, 8'h03, 8'd16, 3'd6, 2'd1, 0, beats);
    expect_count("unsupported", 20);
    for (int i = 0; i < 20; i++)
      expect_beat("unsupported", i, 2'd2, '0, i == 1 || i == 2 || i == 19);

    // no view on 48 bits, and the enable bit
    beats.delete();
    model.predict(48'h0000_1000_0000, 8'h04, 8'd0, 3'd6, 2'd1, 0, beats);
    model.write_register(8'h01, 32'd0);
    model.predict(48'h0001_1000_0000, 8'h05, 8'd0, 3'd6, 2'd1, 0, beats);
    model.write_register(8'h01, 32'd1);
    expect_count("decode", 2);
    expect_beat("decode", 0, 2'd3, '0, 1'b1);
    expect_beat("decode", 1, 2'd3, '0, 1'b1);

    // view 1 overlaps view 0 and loses to it; its own lines use its own tables
    svx_memory_image::write(32'h3000, svx_memory_image::metadata(32'hffff_ffff, 480'b11));
    model.write_register(8'h18, 32'h1000_0040);
    model.write_register(8'h19, 32'h0000_0001);
    model.write_register(8'h1a, 32'd2);
    model.write_register(8'h1b, 32'h3000);
    model.write_register(8'h1c, 32'hffff_ffc0);
    beats.delete();
    model.predict(48'h0001_1000_0040, 8'h08, 8'd0, 3'd6, 2'd1, 0, beats);
    model.predict(48'h0001_1000_7800, 8'h09, 8'd0, 3'd6, 2'd1, 0, beats);
    expect_beat("overlap", 0, 2'd0, '0, 1'b1);
    // line 480 of view 0 is line 479 of view 1, whose bit is 0
    expect_beat("overlap", 1, 2'd0, '0, 1'b1);

    // base index and packed address wrap at 2^32: line 1 of view 1 has index 0xffffffff + 1
    beats.delete();
    model.predict(48'h0001_1000_0000, 8'h0a, 8'd0, 3'd6, 2'd1, 0, beats);
    model.write_register(8'h10, 32'h2000_0000);
    model.predict(48'h0001_1000_0080, 8'h0b, 8'd0, 3'd6, 2'd1, 0, beats);
    model.predict(48'h0001_1000_0040, 8'h0c, 8'd1, 3'd6, 2'd1, 0, beats);
    expect_beat("wrap", 1, 2'd0, at(32'hffff_ffc0), 1'b1);
    expect_beat("wrap", 2, 2'd0, at(32'hffff_ff80), 1'b0);
    expect_beat("wrap", 3, 2'd0, at(32'hffff_ffc0), 1'b1);

    // second metadata line of view 1: line 480 uses the line at 0x3040
    svx_memory_image::write(32'h3040, svx_memory_image::metadata(32'd9, 480'b1));
    beats.delete();
    model.predict(48'h0001_1000_7840, 8'h0d, 8'd0, 3'd6, 2'd1, 0, beats);
    expect_beat("second line", 0, 2'd0, at(32'hffff_ffc0 + 32'h240), 1'b1);

    // failing fetch and failing metadata read
    svx_memory_image::set_error(32'hffff_ffc0 + 32'h240, 1'b1);
    svx_memory_image::set_error(32'h3000, 1'b1);
    beats.delete();
    model.predict(48'h0001_1000_7840, 8'h0e, 8'd0, 3'd6, 2'd1, 0, beats);
    model.predict(48'h0001_1000_0080, 8'h0f, 8'd0, 3'd6, 2'd1, svx_ref_model::META_ERROR_WAITING, beats);
    model.predict(48'h0001_1000_0080, 8'h10, 8'd0, 3'd6, 2'd1, svx_ref_model::META_ERROR_INSTALLED, beats);
    model.predict(48'h0001_1000_0080, 8'h11, 8'd0, 3'd6, 2'd1, svx_ref_model::META_ERROR_EITHER, beats);
    expect_beat("fetch error", 0, 2'd2, '0, 1'b1);
    expect_beat("metadata error", 1, 2'd2, '0, 1'b1);
    expect_beat("metadata installed", 2, 2'd0, at(32'hffff_ffc0), 1'b1);
    if (beats[3].count != 2)
      failures++;

    // register fields
    model.write_register(8'h28, 32'hffff_ffff);
    model.write_register(8'h29, 32'hffff_1234);
    model.write_register(8'h2a, 32'hff00_0001);
    model.write_register(8'h2b, 32'h1234_567f);
    model.write_register(8'h01, 32'hffff_fffd);
    expect_register(8'h28, 32'hffff_ffc0);
    expect_register(8'h29, 32'h0000_1234);
    expect_register(8'h2a, 32'h0000_0001);
    expect_register(8'h2b, 32'h1234_5640);
    expect_register(8'h01, 32'h0000_0001);
    expect_register(8'h00, 32'h5356_5801);
    if (!model.mapped(8'h2c) || model.mapped(8'h2d) || model.mapped(8'h03) || model.mapped(8'h35)
        || !model.mapped(8'h34) || model.mapped(8'h0f))
      failures++;

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks of the reference model", failures);
    $finish;
  end

endmodule
