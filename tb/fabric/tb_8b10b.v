// 8b/10b encoder and decoder testbench

`timescale 1ns / 1ps

module tb_8b10b;

  reg  [7:0] enc_data;
  reg        enc_k;
  reg        enc_disparity;
  wire [9:0] enc_code;
  wire       enc_disparity_out;

  reg  [9:0] dec_code;
  reg        dec_disparity;
  wire [7:0] dec_data;
  wire       dec_k;
  wire       dec_code_error;
  wire       dec_disparity_error;
  wire       dec_disparity_out;

  enc_8b10b encoder (
    .data(enc_data), .k(enc_k), .disparity_in(enc_disparity),
    .code(enc_code), .disparity_out(enc_disparity_out));

  dec_8b10b decoder (
    .code(dec_code), .disparity_in(dec_disparity),
    .data(dec_data), .k(dec_k), .code_error(dec_code_error),
    .disparity_error(dec_disparity_error), .disparity_out(dec_disparity_out));

  // Character list: 256 data characters, then the 12 control characters
  localparam CHARACTERS = 268;
  reg [8:0] character [0:CHARACTERS-1];

  // Encoder results per disparity, filled by the first group
  reg [9:0] encoded [0:1][0:CHARACTERS-1];
  reg       encoded_disparity [0:1][0:CHARACTERS-1];

  // Reverse table: which character a code means at a disparity
  reg        valid_at [0:1][0:1023];
  reg [8:0]  meaning_at [0:1][0:1023];
  reg        next_disparity_at [0:1][0:1023];

  integer passed;
  integer failed;
  integer errors;
  integer index;
  integer second;
  integer disparity;
  integer ones;
  integer bit_index;
  integer run;
  reg [19:0] pair;
  reg        comma_expected;

  function integer count_ones(input [9:0] value);
    integer position;
    begin
      count_ones = 0;
      for (position = 0; position < 10; position = position + 1)
        count_ones = count_ones + value[position];
    end
  endfunction

  task finish_group(input [8*40-1:0] name, input integer checks);
    begin
      if (errors == 0) begin
        passed = passed + 1;
        $display("PASS %0s (%0d checks)", name, checks);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s (%0d errors in %0d checks)", name, errors, checks);
      end
      errors = 0;
    end
  endtask

  task encode(input [8:0] value, input rd);
    begin
      enc_data = value[7:0];
      enc_k = value[8];
      enc_disparity = rd;
      #1;
    end
  endtask

  task decode(input [9:0] value, input rd);
    begin
      dec_code = value;
      dec_disparity = rd;
      #1;
    end
  endtask

  // Check one published code word, written abcdei fghj as in the tables
  task expect_code(input [8:0] value, input rd, input [9:0] table_code);
    reg [9:0] wire_order;
    integer position;
    begin
      for (position = 0; position < 10; position = position + 1)
        wire_order[position] = table_code[9 - position];
      encode(value, rd);
      if (enc_code !== wire_order) begin
        errors = errors + 1;
        $display("  %s%0d.%0d rd%s: got %b, table %b", value[8] ? "K" : "D",
                 value[4:0], value[7:5], rd ? "+" : "-", enc_code, wire_order);
      end
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    errors = 0;
    for (index = 0; index < 256; index = index + 1)
      character[index] = {1'b0, index[7:0]};
    character[256] = {1'b1, 8'h1c};  // K28.0
    character[257] = {1'b1, 8'h3c};  // K28.1
    character[258] = {1'b1, 8'h5c};  // K28.2
    character[259] = {1'b1, 8'h7c};  // K28.3
    character[260] = {1'b1, 8'h9c};  // K28.4
    character[261] = {1'b1, 8'hbc};  // K28.5
    character[262] = {1'b1, 8'hdc};  // K28.6
    character[263] = {1'b1, 8'hfc};  // K28.7
    character[264] = {1'b1, 8'hf7};  // K23.7
    character[265] = {1'b1, 8'hfb};  // K27.7
    character[266] = {1'b1, 8'hfd};  // K29.7
    character[267] = {1'b1, 8'hfe};  // K30.7
    for (disparity = 0; disparity < 2; disparity = disparity + 1)
      for (index = 0; index < 1024; index = index + 1) begin
        valid_at[disparity][index] = 1'b0;
        meaning_at[disparity][index] = 9'd0;
        next_disparity_at[disparity][index] = 1'b0;
      end

    // Check balance and disparity of every code word
    $display("Encoding all characters at both disparities");
    for (disparity = 0; disparity < 2; disparity = disparity + 1)
      for (index = 0; index < CHARACTERS; index = index + 1) begin
        encode(character[index], disparity[0]);
        encoded[disparity][index] = enc_code;
        encoded_disparity[disparity][index] = enc_disparity_out;
        ones = count_ones(enc_code);
        if ((disparity == 0 && ones != 5 && ones != 6) ||
            (disparity == 1 && ones != 5 && ones != 4) ||
            (enc_disparity_out !== (ones == 5 ? disparity[0] : ones == 6))) begin
          errors = errors + 1;
          $display("  character %h rd %0d: code %b, disparity out %b", character[index],
                   disparity, enc_code, enc_disparity_out);
        end
        if (valid_at[disparity][enc_code]) begin
          errors = errors + 1;
          $display("  code %b used twice at rd %0d", enc_code, disparity);
        end
        valid_at[disparity][enc_code] = 1'b1;
        meaning_at[disparity][enc_code] = character[index];
        next_disparity_at[disparity][enc_code] = enc_disparity_out;
      end
    finish_group("encoder balance and disparity", 2 * CHARACTERS);

    // Compare against code words typed from the published tables
    $display("Checking code words from the tables");
    expect_code({1'b1, 8'hbc}, 1'b0, 10'b001111_1010);
    expect_code({1'b1, 8'hbc}, 1'b1, 10'b110000_0101);
    expect_code({1'b1, 8'h1c}, 1'b0, 10'b001111_0100);
    expect_code({1'b1, 8'h1c}, 1'b1, 10'b110000_1011);
    expect_code({1'b1, 8'h3c}, 1'b0, 10'b001111_1001);
    expect_code({1'b1, 8'h3c}, 1'b1, 10'b110000_0110);
    expect_code({1'b1, 8'hfb}, 1'b0, 10'b110110_1000);
    expect_code({1'b1, 8'hfb}, 1'b1, 10'b001001_0111);
    expect_code({1'b1, 8'hfc}, 1'b0, 10'b001111_1000);
    expect_code({1'b0, 8'h00}, 1'b0, 10'b100111_0100);
    expect_code({1'b0, 8'h00}, 1'b1, 10'b011000_1011);
    expect_code({1'b0, 8'hb5}, 1'b0, 10'b101010_1010);
    expect_code({1'b0, 8'h4a}, 1'b1, 10'b010101_0101);
    expect_code({1'b0, 8'hf1}, 1'b0, 10'b100011_0111);
    expect_code({1'b0, 8'hf1}, 1'b1, 10'b100011_0001);
    expect_code({1'b0, 8'heb}, 1'b1, 10'b110100_1000);
    expect_code({1'b0, 8'heb}, 1'b0, 10'b110100_1110);
    expect_code({1'b0, 8'h63}, 1'b0, 10'b110001_1100);
    expect_code({1'b0, 8'h63}, 1'b1, 10'b110001_0011);
    expect_code({1'b0, 8'he7}, 1'b0, 10'b111000_1110);
    expect_code({1'b0, 8'he7}, 1'b1, 10'b000111_0001);
    expect_code({1'b0, 8'hff}, 1'b0, 10'b101011_0001);
    expect_code({1'b0, 8'h0f}, 1'b0, 10'b010111_0100);
    expect_code({1'b0, 8'h7c}, 1'b1, 10'b001110_0011);
    finish_group("published code words", 24);

    // Check run length and comma position over every pair of characters
    $display("Checking every pair of characters for run length and commas");
    for (disparity = 0; disparity < 2; disparity = disparity + 1)
      for (index = 0; index < CHARACTERS; index = index + 1)
        for (second = 0; second < CHARACTERS; second = second + 1) begin
          pair = {encoded[encoded_disparity[disparity][index]][second],
                  encoded[disparity][index]};
          run = 1;
          for (bit_index = 1; bit_index < 20; bit_index = bit_index + 1) begin
            run = (pair[bit_index] == pair[bit_index - 1]) ? run + 1 : 1;
            if (run > 5) begin
              errors = errors + 1;
              $display("  run of %0d in %h then %h", run, character[index], character[second]);
            end
          end
          // K28.7 followed by some characters forms a comma across the boundary
          if (index != 263)
            for (bit_index = 1; bit_index < 14; bit_index = bit_index + 1) begin
              comma_expected = (bit_index == 10) &&
                  (second == 257 || second == 261 || second == 263);
              if (!comma_expected && (pair[bit_index +: 7] == 7'b1111100 ||
                                      pair[bit_index +: 7] == 7'b0000011)) begin
                errors = errors + 1;
                $display("  comma at bit %0d in %h then %h", bit_index, character[index],
                         character[second]);
              end
            end
        end
    finish_group("run length and comma position", 2 * CHARACTERS * CHARACTERS);

    // Decode every code word back
    $display("Decoding every code word at its disparity");
    for (disparity = 0; disparity < 2; disparity = disparity + 1)
      for (index = 0; index < CHARACTERS; index = index + 1) begin
        decode(encoded[disparity][index], disparity[0]);
        if ({dec_k, dec_data} !== character[index] || dec_code_error || dec_disparity_error ||
            dec_disparity_out !== encoded_disparity[disparity][index]) begin
          errors = errors + 1;
          $display("  %h rd %0d: decoded %b %h, errors %b%b, disparity %b", character[index],
                   disparity, dec_k, dec_data, dec_code_error, dec_disparity_error,
                   dec_disparity_out);
        end
      end
    finish_group("round trip", 2 * CHARACTERS);

    // Classify all 1024 codes at both disparities
    $display("Classifying all 1024 codes at both disparities");
    for (disparity = 0; disparity < 2; disparity = disparity + 1)
      for (index = 0; index < 1024; index = index + 1) begin
        decode(index[9:0], disparity[0]);
        if (valid_at[disparity][index]) begin
          if (dec_code_error || dec_disparity_error ||
              {dec_k, dec_data} !== meaning_at[disparity][index] ||
              dec_disparity_out !== next_disparity_at[disparity][index]) begin
            errors = errors + 1;
            $display("  valid %b rd %0d flagged or misread", index[9:0], disparity);
          end
        end else if (valid_at[1 - disparity][index]) begin
          if (dec_code_error || !dec_disparity_error ||
              {dec_k, dec_data} !== meaning_at[1 - disparity][index]) begin
            errors = errors + 1;
            $display("  %b rd %0d: expected a disparity error", index[9:0], disparity);
          end
        end else if (!dec_code_error || dec_disparity_error) begin
          errors = errors + 1;
          $display("  %b rd %0d: expected a code error", index[9:0], disparity);
        end
      end
    finish_group("code and disparity errors", 2048);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
