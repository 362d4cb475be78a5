// Coefficient store, in gclk_r5. The loader reads the ten words of a set from the 256x64 macro
// into the pending bank, one word per cycle, and raises pending_ready when the last word is in.
// Firmware reads and writes of the macro share its port and wait until the loader has issued its
// last word. Requests arrive as a toggle with held operands, so none is lost while the region is
// closed, and region_request keeps the region open until every request, word and swap is done.
module tical_coef (
  input  logic         clk,
  input  logic         core_reset,

  input  logic         coef_request,
  input  logic         coef_load,
  input  logic         coef_write,
  input  logic [7:0]   coef_address,
  input  logic [63:0]  coef_wdata,
  output logic         coef_acknowledge,
  output logic [63:0]  coef_rdata,

  input  logic         swap_complete,
  output logic         pending_ready,
  output logic         loading,
  output logic         load_busy,
  output logic [4:0]   active_set,
  output logic [191:0] trim_pending,
  output logic [447:0] tap_pending,
  output logic         region_request
);

  // Identity set, with offsets 0, gains 2048 (unity) and taps 0
  localparam logic [639:0] IDENTITY = {448'd0, {8{24'h800000}}};
  localparam logic [3:0] LAST_WORD = 4'd9;

  logic         request_pending;
  logic         port_free;
  logic         accept_load;
  logic         accept_access;
  logic [7:0]   set_base;

  logic         loader_active;
  logic [3:0]   load_count;
  logic [4:0]   loaded_set;

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [63:0]  macro_wdata;
  logic [63:0]  macro_rdata;

  logic         issue_load;
  logic         issue_access;
  logic         issue_read;
  logic [3:0]   issue_word;
  logic         return_load;
  logic         return_access;
  logic         return_read;
  logic [3:0]   return_word;

  logic [639:0] pending;

  // Port arbitration
  assign request_pending = coef_request ^ coef_acknowledge;
  assign port_free = !loader_active && !issue_access && !return_access;
  assign accept_load = request_pending && coef_load && port_free;
  assign accept_access = request_pending && !coef_load && port_free;

  // A load carries its set number in coef_address[4:0].
  assign set_base = {coef_address[4:0], 3'd0} + {2'd0, coef_address[4:0], 1'd0};

  // Loader
  always_ff @(posedge clk) begin
    if (core_reset) begin
      loader_active <= 1'b0;
      load_count <= 4'd0;
    end else if (accept_load) begin
      loader_active <= 1'b1;
      load_count <= 4'd1;
    end else if (loader_active) begin
      loader_active <= (load_count != LAST_WORD);
      load_count <= load_count + 4'd1;
    end
  end

  // Macro port
  always_ff @(posedge clk) begin
    if (core_reset) begin
      macro_enable <= 1'b0;
      issue_load <= 1'b0;
      issue_access <= 1'b0;
      issue_read <= 1'b0;
    end else begin
      macro_enable <= accept_load || loader_active || accept_access;
      issue_load <= accept_load || loader_active;
      issue_access <= accept_access;
      issue_read <= accept_access && !coef_write;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_load) begin
      macro_write <= 1'b0;
      macro_address <= set_base;
      issue_word <= 4'd0;
    end else if (loader_active) begin
      macro_write <= 1'b0;
      macro_address <= macro_address + 8'd1;
      issue_word <= load_count;
    end else if (accept_access) begin
      macro_write <= coef_write;
      macro_address <= coef_address;
      macro_wdata <= coef_wdata;
    end
  end

  tical_coef_mem memory (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_wdata),
    .read_data    (macro_rdata)
  );

  // Read return, one cycle after the macro samples the address
  always_ff @(posedge clk) begin
    if (core_reset) begin
      return_load <= 1'b0;
      return_access <= 1'b0;
      return_read <= 1'b0;
    end else begin
      return_load <= issue_load;
      return_access <= issue_access;
      return_read <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    return_word <= issue_word;
  end

  always_ff @(posedge clk) begin
    if (return_read) begin
      coef_rdata <= macro_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      coef_acknowledge <= 1'b0;
    end else if (accept_load || return_access) begin
      coef_acknowledge <= !coef_acknowledge;
    end
  end

  // Pending bank
  for (genvar w = 0; w < 10; w++) begin : pending_word
    always_ff @(posedge clk) begin
      if (core_reset) begin
        pending[64*w +: 64] <= IDENTITY[64*w +: 64];
      end else if (return_load && (return_word == 4'(w))) begin
        pending[64*w +: 64] <= macro_rdata;
      end
    end
  end

  assign trim_pending = pending[191:0];
  assign tap_pending = pending[639:192];

  // Set numbers and swap
  always_ff @(posedge clk) begin
    if (core_reset) begin
      loaded_set <= 5'd31;
    end else if (accept_load) begin
      loaded_set <= coef_address[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_ready <= 1'b0;
    end else if (return_load && (return_word == LAST_WORD)) begin
      pending_ready <= 1'b1;
    end else if (swap_complete) begin
      pending_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active_set <= 5'd31;
    end else if (swap_complete && pending_ready) begin
      active_set <= loaded_set;
    end
  end

  // Status and region request
  assign loading = (request_pending && coef_load) || loader_active || issue_load || return_load;
  assign load_busy = loading || pending_ready;
  assign region_request = request_pending || loader_active || macro_enable || return_load || return_access || pending_ready;

endmodule
