// Residue tail check

module residue_tail_check (
  input wire         clk,
  input wire         reset_n,
  input wire         write_request,
  input wire         write_ready,
  input wire [1:0]   write_bank,
  input wire [8:0]   write_row,
  input wire [511:0] write_data
);

  // Find a non-zero byte past the fill or in the reserved bits
  integer index;
  reg     tail_dirty;

  always @(*) begin
    tail_dirty = write_data[7:6] != 2'b00;
    for (index = 0; index < 63; index = index + 1)
      if (index >= write_data[5:0] && write_data[511 - 8*index -: 8] != 8'h00)
        tail_dirty = 1'b1;
  end

  // Stop the run, because the packer takes an entry back without a byte mask
  always @(posedge clk)
    if (reset_n && write_request && write_ready && tail_dirty)
      $fatal(1, "FAIL residue write to bank %0d row %0d has a non-zero byte past fill %0d in %m",
             write_bank, write_row, write_data[5:0]);

endmodule

// Watch the store write port of every packer
bind packer residue_tail_check residue_tail (
  .clk(clk),
  .reset_n(reset_n),
  .write_request(store_write_request),
  .write_ready(store_write_ready),
  .write_bank(store_write_bank),
  .write_row(store_write_row),
  .write_data(store_write_data)
);
