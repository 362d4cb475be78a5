// APB3 slave, pclk side of the register port. We answer ID and every access that fails a static
// check at once, and pass every other access to the core side by flipping request_toggle while
// the index, write flag and data stay held. The access ends when the synchronized answer toggle
// equals the request toggle. We also track the core's reset and standby, so that an access the
// core cannot serve ends with pslverr instead of holding pready low.
module tical_apb_pclk #(
  parameter int TAPS = 3
) (
  input  logic        pclk,
  input  logic        pclk_reset,
  input  logic        pclk_core_reset,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request_toggle,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        answer_toggle,
  input  logic [31:0] answer_rdata,
  input  logic        answer_error,
  input  logic        answer_standby,
  input  logic        core_ready,
  input  logic        core_standby
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT,
    DONE
  } state_t;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CONFIG = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_COMMAND = 4'd3;
  localparam logic [3:0] INDEX_CAP_DATA = 4'd8;
  localparam logic [31:0] ID_VALUE = {16'h71CA, 8'd1, 8'(TAPS)};

  state_t      state;
  state_t      next_state;
  logic        handshake_reset;
  logic        answer_sync;
  logic        core_ready_sync;
  logic        core_standby_sync;
  logic        core_down;
  logic        standby_seen;

  logic        start;
  logic [3:0]  index;
  logic        address_valid;
  logic        read_only;
  logic [4:0]  command_bits;
  logic        one_command;
  logic        bad_write;
  logic        static_error;
  logic        local_answer;
  logic        core_blocked;
  logic        answer_arrived;

  logic        issue;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;

  assign handshake_reset = pclk_reset | pclk_core_reset;

  // Synchronizers from the core
  tical_sync #(
    .WIDTH (1)
  ) answer_synchronizer (
    .clk (pclk),
    .d   (answer_toggle),
    .q   (answer_sync)
  );

  tical_sync #(
    .WIDTH (2)
  ) status_synchronizer (
    .clk (pclk),
    .d   ({core_standby, core_ready}),
    .q   ({core_standby_sync, core_ready_sync})
  );

  // A transfer is taken in its access phase, so one whose setup phase fell in the two cycles in
  // which the presetn synchronizer still holds us in reset is not missed.
  assign start = psel && penable && (state == IDLE);

  // Static checks
  assign index = paddr[5:2];
  assign address_valid = (paddr[11:6] == 6'd0) && (paddr[1:0] == 2'd0) && (index <= INDEX_CAP_DATA);
  assign read_only = (index == INDEX_ID) || (index == INDEX_STATUS) || (index == INDEX_CAP_DATA);
  assign command_bits = pwdata[4:0];
  assign one_command = (command_bits != 5'd0) && ((command_bits & (command_bits - 5'd1)) == 5'd0);

  always_comb begin
    bad_write = read_only;
    if ((index == INDEX_CONFIG) && (pwdata[1:0] == 2'd3)) begin
      bad_write = 1'b1;
    end
    if ((index == INDEX_COMMAND) && !one_command) begin
      bad_write = 1'b1;
    end
    if ((index == INDEX_COMMAND) && pwdata[0] && (pwdata[12:8] > 5'd23)) begin
      bad_write = 1'b1;
    end
  end

  assign static_error = !address_valid || (pwrite && bad_write);
  assign local_answer = static_error || (index == INDEX_ID);

  // Core availability
  assign core_blocked = pclk_core_reset || core_down || standby_seen || core_standby_sync;
  assign answer_arrived = (state == WAIT) && (answer_sync == request_toggle);

  // Transfer sequencing
  always_comb begin
    next_state = state;
    issue = 1'b0;
    finish = 1'b0;
    finish_error = 1'b0;
    finish_rdata = '0;
    case (state)
      IDLE: begin
        if (start && local_answer) begin
          finish = 1'b1;
          finish_error = static_error;
          finish_rdata = static_error ? 32'd0 : ID_VALUE;
        end else if (start && core_blocked) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (start && core_ready_sync) begin
          issue = 1'b1;
        end else if (start) begin
          next_state = HOLD;
        end
      end
      HOLD: begin
        if (core_blocked) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (core_ready_sync) begin
          issue = 1'b1;
        end
      end
      WAIT: begin
        if (pclk_core_reset) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (answer_arrived) begin
          finish = 1'b1;
          finish_error = answer_error;
          finish_rdata = answer_error ? 32'd0 : answer_rdata;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
    if (issue) begin
      next_state = WAIT;
    end
    if (finish) begin
      next_state = DONE;
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      state <= IDLE;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      state <= next_state;
      pready <= finish;
      pslverr <= finish && finish_error;
      if (finish) begin
        prdata <= finish_rdata;
      end
    end
  end

  // Request to the core
  always_ff @(posedge pclk) begin
    if (handshake_reset) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      request_index <= index;
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

  // Core reset and standby tracking
  // The status synchronizers are not reset, so just after a reset they can still show a sample
  // taken before it. That sample is harmless here because the core takes its reset on its first
  // edge and is ready again long before we look, at least two pclk cycles later.
  always_ff @(posedge pclk) begin
    if (pclk_core_reset) begin
      core_down <= 1'b1;
    end else if (core_ready_sync) begin
      core_down <= 1'b0;
    end
  end

  // Only rst_n ends standby, so presetn leaves this flag alone.
  always_ff @(posedge pclk) begin
    if (pclk_core_reset) begin
      standby_seen <= 1'b0;
    end else if (answer_arrived && answer_standby) begin
      standby_seen <= 1'b1;
    end
  end

endmodule
