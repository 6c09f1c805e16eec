// Residue row encoder
module residue_store_encode (
  input  wire [511:0] data,
  output wire [575:0] row
);

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : words
      wire [7:0] check;

      secded_72_64_encode encoder (.data(data[64*word +: 64]), .check(check));
      assign row[72*word +: 72] = {check, data[64*word +: 64]};
    end
  endgenerate

endmodule
