// SECDED code check
`timescale 1ns / 1ps
module secded_check;

  reg  [63:0] data;
  reg  [71:0] codeword;
  wire [7:0]  check;
  wire [7:0]  syndrome;
  wire [63:0] corrected;
  wire        single;
  wire        double;

  secded_72_64_encode encoder (.data(data), .check(check));
  secded_72_64_syndrome checker_syndrome (.codeword(codeword), .syndrome(syndrome));
  secded_72_64_correct checker_correct (
    .data(codeword[63:0]), .syndrome(syndrome),
    .corrected(corrected), .single(single), .double(double)
  );

  integer word;
  integer first;
  integer second;
  integer errors;
  integer cases;

  // Try every single error and every double error on a few data words
  initial begin
    errors = 0;
    cases = 0;
    $display("SECDED check: clean, all 72 single and all 2,556 double errors");
    for (word = 0; word < 6; word = word + 1) begin
      data = (word == 0) ? 64'd0 : (word == 1) ? ~64'd0 : {$random, $random};
      #1;
      codeword = {check, data};
      #1;
      cases = cases + 1;
      if (syndrome !== 8'd0 || single || double)
        errors = errors + 1;
      for (first = 0; first < 72; first = first + 1) begin
        codeword = {check, data} ^ (72'd1 << first);
        #1;
        cases = cases + 1;
        if (corrected !== data || !single || double)
          errors = errors + 1;
        for (second = first + 1; second < 72; second = second + 1) begin
          codeword = {check, data} ^ (72'd1 << first) ^ (72'd1 << second);
          #1;
          cases = cases + 1;
          if (single || !double)
            errors = errors + 1;
        end
      end
      $display("  word %0d: %h, %0d cases so far, %0d wrong", word, data, cases, errors);
    end
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
