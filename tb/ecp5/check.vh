// Pass and fail counting
integer passed = 0;
integer failed = 0;

task check(input condition, input [8*72-1:0] name);
  begin
    if (condition) begin
      passed = passed + 1;
      $display("PASS %0s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s", name);
    end
  end
endtask

task finish_test;
  begin
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endtask
