// Half-bank FIFO store, one fakeregfile_64x64 written and read on every edge of its clocks
module tical_fifo_mem (
  input  logic        write_clk,
  input  logic [5:0]  write_address,
  input  logic [48:0] write_data,
  input  logic        read_clk,
  input  logic [5:0]  read_address,
  output logic [48:0] read_data
);

  logic [63:0] read_word;

  fakeregfile_64x64 regfile (
    .wclk      (write_clk),
    .wen_in    (1'b1),
    .waddr_in  (write_address),
    .wdata_in  ({15'd0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (1'b1),
    .raddr_in  (read_address),
    .rdata_out (read_word)
  );

  assign read_data = read_word[48:0];

endmodule
