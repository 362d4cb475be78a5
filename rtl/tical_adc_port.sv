// ADC half-bank input register, FIFO write side and write pointer
module tical_adc_port (
  input  logic        clk,
  input  logic        reset,
  input  logic [47:0] adc_data,
  input  logic        adc_frame,
  output logic [5:0]  write_address,
  output logic [48:0] write_data,
  output logic [5:0]  write_pointer_gray
);

  logic [47:0] data;
  logic        frame;
  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_next;

  // Input register
  always_ff @(posedge clk) begin
    data <= adc_data;
    frame <= adc_frame;
  end

  assign write_data = {frame, data};

  // Write pointer
  // The pointer is kept in Gray code alone and the binary address is decoded
  // from it. A binary copy would share its top bit with the Gray register,
  // synthesis would merge the two, and the synchronizer would then sample a
  // register that also drives the write address. The Gray register changes on
  // the edge that writes the entry it counts, so the core never sees an entry
  // before it is written.
  for (genvar i = 0; i < 6; i++) begin : gray_decode
    assign write_pointer[i] = ^write_pointer_gray[5:i];
  end

  assign write_pointer_next = write_pointer + 6'd1;

  always_ff @(posedge clk) begin
    if (reset)
      write_pointer_gray <= '0;
    else
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
  end

  assign write_address = write_pointer;

endmodule
