// Core side of the register port, in gclk_r0. We take a request when the synchronized request
// toggle differs from our answer toggle, copy the held index, write flag and data, and serve the
// access from the registers here or pass it to the coefficient or capture unit through that
// unit's own toggle pair. The answer toggle flips only after the answer data are in place, and
// after a reset we take nothing until the request toggle has been seen equal to ours.
module tical_apb_core (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_preset,

  input  logic        request_toggle,
  input  logic [3:0]  request_index,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        answer_toggle,
  output logic [31:0] answer_rdata,
  output logic        answer_error,
  output logic        answer_standby,
  output logic        core_ready,
  output logic        core_standby,

  input  logic        running,
  input  logic        locked,
  input  logic        slip,
  output logic [1:0]  read_offset,
  output logic        cmd_clear_slip,
  output logic        cmd_standby,

  input  logic        load_busy,
  input  logic [4:0]  active_set,
  output logic        coef_request,
  output logic        coef_load,
  output logic        coef_write,
  output logic [7:0]  coef_address,
  output logic [63:0] coef_wdata,
  input  logic        coef_acknowledge,
  input  logic [63:0] coef_rdata,

  input  logic        cap_armed,
  input  logic        cap_done,
  output logic        capture_request,
  output logic        capture_arm,
  output logic        capture_disarm,
  output logic [8:0]  capture_vector,
  output logic [1:0]  capture_word,
  input  logic        capture_acknowledge,
  input  logic [31:0] capture_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT
  } state_t;

  localparam logic [3:0] INDEX_CONFIG = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_COMMAND = 4'd3;
  localparam logic [3:0] INDEX_COEF_ADDR = 4'd4;
  localparam logic [3:0] INDEX_COEF_LO = 4'd5;
  localparam logic [3:0] INDEX_COEF_HI = 4'd6;
  localparam logic [3:0] INDEX_CAP_ADDR = 4'd7;
  localparam logic [3:0] INDEX_CAP_DATA = 4'd8;

  state_t      state;
  logic        handshake_reset;
  logic        request_sync;
  logic        units_idle;
  logic        new_request;

  logic [3:0]  index;
  logic        write;
  logic [31:0] wdata;

  logic [7:0]  coef_pointer;
  logic [31:0] coef_staged;
  logic [31:0] coef_high;
  logic [31:0] coef_staged_held;
  logic [8:0]  cap_vector;
  logic [1:0]  cap_word;

  logic        is_config;
  logic        is_command;
  logic        is_coef_addr;
  logic        is_coef_lo;
  logic        is_coef_hi;
  logic        is_cap_addr;
  logic        is_cap_data;
  logic        command_load;
  logic        command_arm;
  logic        command_disarm;
  logic        command_clear_slip;
  logic        command_standby;
  logic [31:0] status_word;

  logic        start_coef;
  logic        start_capture;
  logic        execute;
  logic        issue_coef;
  logic        issue_capture;
  logic        execute_error;
  logic [31:0] execute_rdata;
  logic        finish_here;
  logic        finish_unit;
  logic        accept;
  logic        advance_coef;
  logic        advance_cap;
  logic [31:0] unit_rdata;

  assign handshake_reset = core_reset | core_preset;

  // Request from pclk
  tical_sync #(
    .WIDTH (1)
  ) request_synchronizer (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign units_idle = (coef_request == coef_acknowledge) && (capture_request == capture_acknowledge);
  assign new_request = core_ready && (state == IDLE) && (request_sync != answer_toggle) && units_idle;

  // A core_preset can drop an access that a unit is still serving, so a new request waits until
  // both units have answered. The copied index and data then stay stable for the unit.
  always_ff @(posedge clk) begin
    if (new_request) begin
      index <= request_index;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  // Decode
  assign is_config = (index == INDEX_CONFIG);
  assign is_command = (index == INDEX_COMMAND);
  assign is_coef_addr = (index == INDEX_COEF_ADDR);
  assign is_coef_lo = (index == INDEX_COEF_LO);
  assign is_coef_hi = (index == INDEX_COEF_HI);
  assign is_cap_addr = (index == INDEX_CAP_ADDR);
  assign is_cap_data = (index == INDEX_CAP_DATA);
  assign command_load = is_command && write && wdata[0];
  assign command_arm = is_command && write && wdata[1];
  assign command_disarm = is_command && write && wdata[2];
  assign command_clear_slip = is_command && write && wdata[3];
  assign command_standby = is_command && write && wdata[4];
  assign status_word = {19'd0, active_set, 2'd0, cap_done, cap_armed, load_busy, slip, locked, running};

  always_comb begin
    start_coef = 1'b0;
    start_capture = 1'b0;
    execute_error = 1'b0;
    execute_rdata = '0;
    case (index)
      INDEX_CONFIG: begin
        execute_error = write && running;
        execute_rdata = {30'd0, read_offset};
      end
      INDEX_STATUS: begin
        execute_rdata = status_word;
      end
      INDEX_COMMAND: begin
        execute_error = (command_load && load_busy) || (command_standby && (running || load_busy));
        start_coef = command_load && !load_busy;
        start_capture = command_arm || command_disarm;
      end
      INDEX_COEF_ADDR: begin
        execute_rdata = {24'd0, coef_pointer};
      end
      INDEX_COEF_LO: begin
        start_coef = !write;
      end
      INDEX_COEF_HI: begin
        start_coef = write;
        execute_rdata = coef_high;
      end
      INDEX_CAP_ADDR: begin
        execute_rdata = {14'd0, cap_word, 7'd0, cap_vector};
      end
      INDEX_CAP_DATA: begin
        execute_error = cap_armed;
        start_capture = !cap_armed && (cap_word != 2'd3);
      end
      default: begin
        execute_error = 1'b1;
      end
    endcase
  end

  assign execute = (state == EXECUTE);
  assign issue_coef = execute && start_coef;
  assign issue_capture = execute && start_capture;
  assign finish_here = execute && !start_coef && !start_capture;
  assign finish_unit = (state == WAIT) && units_idle;
  assign accept = finish_here && !execute_error;
  assign unit_rdata = is_coef_lo ? coef_rdata[31:0] : (is_cap_data ? capture_rdata : 32'd0);

  // Sequencing
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      state <= IDLE;
    end else if (new_request) begin
      state <= EXECUTE;
    end else if (issue_coef || issue_capture) begin
      state <= WAIT;
    end else if (finish_here || finish_unit) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      core_ready <= 1'b0;
    end else if (request_sync == answer_toggle) begin
      core_ready <= 1'b1;
    end
  end

  // Answer to pclk
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      answer_toggle <= 1'b0;
    end else if (finish_here || finish_unit) begin
      answer_toggle <= !answer_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_here) begin
      answer_rdata <= execute_error ? 32'd0 : execute_rdata;
      answer_error <= execute_error;
      answer_standby <= accept && command_standby;
    end else if (finish_unit) begin
      answer_rdata <= unit_rdata;
      answer_error <= 1'b0;
      answer_standby <= 1'b0;
    end
  end

  // Commands to ctrl
  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      cmd_clear_slip <= 1'b0;
      cmd_standby <= 1'b0;
    end else begin
      cmd_clear_slip <= accept && command_clear_slip;
      cmd_standby <= accept && command_standby;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_standby <= 1'b0;
    end else if (accept && command_standby) begin
      core_standby <= 1'b1;
    end
  end

  // CONFIG
  // Only presetn resets CONFIG, so a channel reset keeps the read offset.
  always_ff @(posedge clk) begin
    if (core_preset) begin
      read_offset <= 2'd0;
    end else if (accept && is_config && write) begin
      read_offset <= wdata[1:0];
    end
  end

  // Coefficient registers
  assign advance_coef = (accept && is_coef_hi) || (finish_unit && is_coef_hi);

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      coef_pointer <= 8'd0;
    end else if (accept && is_coef_addr && write) begin
      coef_pointer <= wdata[7:0];
    end else if (advance_coef) begin
      coef_pointer <= coef_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      coef_staged <= '0;
    end else if (accept && is_coef_lo && write) begin
      coef_staged <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      coef_high <= '0;
    end else if (finish_unit && is_coef_lo) begin
      coef_high <= coef_rdata[63:32];
    end
  end

  // Capture address
  assign advance_cap = (accept && is_cap_data) || (finish_unit && is_cap_data);

  always_ff @(posedge clk) begin
    if (handshake_reset) begin
      cap_vector <= 9'd0;
      cap_word <= 2'd0;
    end else if (accept && is_cap_addr && write) begin
      cap_vector <= wdata[8:0];
      cap_word <= wdata[17:16];
    end else if (advance_cap && (cap_word >= 2'd2)) begin
      cap_vector <= cap_vector + 9'd1;
      cap_word <= 2'd0;
    end else if (advance_cap) begin
      cap_word <= cap_word + 2'd1;
    end
  end

  // Unit requests
  // The unit toggles are reset by core_reset alone, together with the units. A presetn must not
  // make them differ from the units' acknowledge toggles, or a unit would run a phantom access.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      coef_request <= 1'b0;
      capture_request <= 1'b0;
    end else begin
      if (issue_coef) begin
        coef_request <= !coef_request;
      end
      if (issue_capture) begin
        capture_request <= !capture_request;
      end
    end
  end

  // Operands that a presetn can reset are copied, so that an access still open in a unit keeps
  // its address and data.
  always_ff @(posedge clk) begin
    if (issue_coef) begin
      coef_address <= command_load ? {3'd0, wdata[12:8]} : coef_pointer;
      coef_staged_held <= coef_staged;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_capture) begin
      capture_vector <= cap_vector;
      capture_word <= cap_word;
    end
  end

  assign coef_load = command_load;
  assign coef_write = write;
  assign coef_wdata = {wdata, coef_staged_held};
  assign capture_arm = command_arm;
  assign capture_disarm = command_disarm;

endmodule
