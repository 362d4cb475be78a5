// Model of the fakeram7_256x32 macro with the kit's pin names and a plain write
module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];
  integer    word;

  // An unknown enable, write enable or address corrupts what it could have
  // written, and a read that is not enabled returns X, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0 && ^addr_in !== 1'bx)
        memory[addr_in] <= 32'bx;
      else if (we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= 32'bx;
    end

    if (ce_in === 1'b1)
      rd_out <= memory[addr_in];
    else
      rd_out <= 32'bx;
  end

endmodule
