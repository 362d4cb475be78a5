// Capture buffer, in gclk_r4. While armed, every valid raw vector is written across the three
// 256x32 macros of the bank that bit 8 of the write index selects, until 512 vectors are in and
// cap_done is set. Firmware commands and word reads arrive as a toggle with held operands, and
// region_request keeps the region open while armed, while a request is open and until the last
// macro access has completed.
module tical_capture (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [95:0] raw_in,
  input  logic        valid_in,

  input  logic        capture_request,
  input  logic        capture_arm,
  input  logic        capture_disarm,
  input  logic [8:0]  capture_vector,
  input  logic [1:0]  capture_word,
  output logic        capture_acknowledge,
  output logic [31:0] capture_rdata,

  output logic        cap_armed,
  output logic        cap_done,
  output logic        region_request
);

  logic        request_pending;
  logic        accept;
  logic        accept_command;
  logic        accept_read;
  logic        store;
  logic [8:0]  write_index;

  logic [5:0]  macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [95:0] macro_wdata;
  logic [31:0] macro_rdata [6];

  logic [2:0]  read_macro;
  logic [2:0]  read_select;
  logic        read_issue;
  logic        read_wait;

  assign request_pending = capture_request ^ capture_acknowledge;
  assign accept = request_pending && !read_issue && !read_wait;
  assign accept_command = accept && (capture_arm || capture_disarm);
  assign accept_read = accept && !capture_arm && !capture_disarm && !store;
  assign store = cap_armed && valid_in;
  assign read_macro = capture_vector[8] ? (3'd3 + {1'b0, capture_word}) : {1'b0, capture_word};

  // Arm, disarm and write index
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cap_armed <= 1'b0;
      cap_done <= 1'b0;
      write_index <= 9'd0;
    end else if (accept_command && capture_arm) begin
      cap_armed <= 1'b1;
      cap_done <= 1'b0;
      write_index <= 9'd0;
    end else if (accept_command) begin
      cap_armed <= 1'b0;
    end else if (store) begin
      cap_armed <= (write_index != 9'd511);
      cap_done <= (write_index == 9'd511);
      write_index <= write_index + 9'd1;
    end
  end

  // Macro port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      macro_enable <= 6'd0;
    end else if (store) begin
      macro_enable <= write_index[8] ? 6'b111000 : 6'b000111;
    end else if (accept_read) begin
      macro_enable <= 6'd1 << read_macro;
    end else begin
      macro_enable <= 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      macro_write <= 1'b1;
      macro_address <= write_index[7:0];
      macro_wdata <= raw_in;
    end else if (accept_read) begin
      macro_write <= 1'b0;
      macro_address <= capture_vector[7:0];
    end
  end

  for (genvar i = 0; i < 6; i++) begin : bank_word
    tical_capture_mem memory (
      .clk          (clk),
      .enable       (macro_enable[i]),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (macro_wdata[32*(i%3) +: 32]),
      .read_data    (macro_rdata[i])
    );
  end

  // Read return
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_issue <= 1'b0;
      read_wait <= 1'b0;
    end else begin
      read_issue <= accept_read;
      read_wait <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_read) begin
      read_select <= read_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait) begin
      capture_rdata <= macro_rdata[read_select];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_acknowledge <= 1'b0;
    end else if (accept_command || read_wait) begin
      capture_acknowledge <= !capture_acknowledge;
    end
  end

  assign region_request = request_pending || cap_armed || (macro_enable != 6'd0) || read_wait;

endmodule
