// Channel control, clocked in R0. The sequencer starts the channel in the
// cycle after acq_run is sampled high, waits for the alignment to pair the
// frame markers, and on a stop drains the pipeline before it closes the data
// path's clock regions. It also holds the region enable registers, standby,
// the FIFO slip monitor, out_valid and the timing of a coefficient swap.
module tical_ctrl (
  input  logic       clk,
  input  logic       reset,
  input  logic       acq_run,

  // Register port
  input  logic [1:0] read_offset,
  input  logic       clear_slip,
  input  logic       standby_request,
  output logic       running,
  output logic       locked,
  output logic       slip,

  // Clock regions
  input  logic       capture_region_request,
  input  logic       coef_region_request,
  output logic [5:0] region_enable,

  // FIFO pointers
  input  logic [5:0] write_pointer_gray_a,
  input  logic [5:0] write_pointer_gray_b,
  output logic [5:0] write_pointer_a,
  output logic [5:0] write_pointer_b,
  input  logic [5:0] read_pointer_a,
  input  logic [5:0] read_pointer_b,

  // Alignment
  output logic       start,
  output logic       accept,
  output logic [1:0] read_offset_run,
  input  logic       align_locked,
  output logic       swap_request,
  input  logic       raw_swap,

  // Coefficient swap
  input  logic       loading,
  input  logic       pending_ready,
  input  logic       swap_done,
  output logic       swap_complete,

  // Output
  input  logic       valid_early,
  output logic       out_valid
);

  // The last valid vector enters the aligned register on the edge that samples
  // acq_run low and is launched on out_data seven edges later, so eight cycles
  // of draining close R1 to R3 only after out_valid has fallen.
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [2:0] {
    STOPPED,
    STARTING,
    ALIGNING,
    LOCKED,
    DRAINING
  } sequence_t;

  typedef enum logic [1:0] {
    SWAP_IDLE,
    SWAP_ARMED,
    SWAP_FLAGGED,
    SWAP_CLEARING
  } swap_t;

  sequence_t  state;
  sequence_t  state_next;
  swap_t      swap_state;
  swap_t      swap_state_next;
  logic       acq_run_sampled;
  logic       standby;
  logic       standby_next;
  logic [5:0] write_pointer_previous_a;
  logic [5:0] write_pointer_previous_b;
  logic       writer_seen_a;
  logic       writer_seen_b;
  logic       writers_running;
  logic [3:0] drain_count;
  logic       drained;
  logic       channel_live;
  logic       swap_complete_next;
  logic [5:0] distance_a;
  logic [5:0] distance_b;
  logic [5:0] locked_distance_a;
  logic [5:0] locked_distance_b;
  logic [5:0] drift_a;
  logic [5:0] drift_b;
  logic       slip_seen;

  function automatic logic [5:0] gray_to_binary(logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // Run input register
  always_ff @(posedge clk) begin
    if (reset)
      acq_run_sampled <= 1'b0;
    else
      acq_run_sampled <= acq_run;
  end

  // Write pointers
  // A writer still in reset holds its pointer, and a read pointer taken from
  // it would later run ahead of the writes, so a start waits until each
  // synchronized pointer has been seen to move. Near the capture window a
  // pointer can stand still for a cycle and then step by two, so the two
  // sides are tracked apart and need not move in the same cycle.
  assign write_pointer_a = gray_to_binary(write_pointer_gray_a);
  assign write_pointer_b = gray_to_binary(write_pointer_gray_b);

  always_ff @(posedge clk) begin
    write_pointer_previous_a <= write_pointer_a;
    write_pointer_previous_b <= write_pointer_b;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_seen_a <= 1'b0;
      writer_seen_b <= 1'b0;
    end
    else begin
      writer_seen_a <= writer_seen_a | (write_pointer_a != write_pointer_previous_a);
      writer_seen_b <= writer_seen_b | (write_pointer_b != write_pointer_previous_b);
    end
  end

  assign writers_running = writer_seen_a && writer_seen_b;

  // Sequencer
  assign standby_next = standby | standby_request;
  assign drained = (drain_count == 4'(DRAIN_CYCLES - 1)) && (swap_state != SWAP_FLAGGED);

  always_comb begin
    state_next = state;
    case (state)
      STARTING: begin
        state_next = ALIGNING;
      end
      ALIGNING: begin
        if (!acq_run_sampled)
          state_next = DRAINING;
        else if (align_locked)
          state_next = LOCKED;
      end
      LOCKED: begin
        if (!acq_run_sampled)
          state_next = DRAINING;
      end
      DRAINING: begin
        if (drained)
          state_next = STOPPED;
      end
      // STOPPED and unused codes
      default: begin
        if (acq_run_sampled && writers_running && !loading && !standby_next)
          state_next = STARTING;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      state <= STOPPED;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (reset || state != DRAINING)
      drain_count <= '0;
    else if (drain_count != 4'(DRAIN_CYCLES - 1))
      drain_count <= drain_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (state_next == STARTING)
      read_offset_run <= read_offset;
  end

  assign start = (state == STARTING);
  assign accept = acq_run_sampled && (state == ALIGNING || state == LOCKED);
  // A CONFIG write on the edge that starts the channel would be accepted while
  // the start copies the old READ_OFFSET, so the channel counts as running from
  // the cycle in which it decides to start.
  assign running = (state != STOPPED) || (state_next == STARTING);
  assign locked = (state == LOCKED);

  // Region enables and standby
  always_ff @(posedge clk) begin
    if (reset) begin
      region_enable <= 6'b000001;
      standby <= 1'b0;
    end
    else begin
      region_enable[0] <= !standby_next;
      region_enable[3:1] <= {3{!standby_next && state_next != STOPPED}};
      region_enable[4] <= !standby_next && capture_region_request;
      region_enable[5] <= !standby_next && coef_region_request;
      standby <= standby_next;
    end
  end

  // Coefficient swap
  // A set that is ready while no more valid vectors can come is taken over at
  // once, and the next start copies it into every bank with load_all.
  assign channel_live = (state == ALIGNING || state == LOCKED);

  always_comb begin
    swap_state_next = swap_state;
    swap_complete_next = 1'b0;
    case (swap_state)
      SWAP_IDLE: begin
        if (pending_ready && channel_live) begin
          swap_state_next = SWAP_ARMED;
        end
        else if (pending_ready) begin
          swap_state_next = SWAP_CLEARING;
          swap_complete_next = 1'b1;
        end
      end
      SWAP_ARMED: begin
        if (raw_swap) begin
          swap_state_next = SWAP_FLAGGED;
        end
        else if (!channel_live) begin
          swap_state_next = SWAP_CLEARING;
          swap_complete_next = 1'b1;
        end
      end
      SWAP_FLAGGED: begin
        if (swap_done) begin
          swap_state_next = SWAP_CLEARING;
          swap_complete_next = 1'b1;
        end
      end
      SWAP_CLEARING: begin
        if (!pending_ready)
          swap_state_next = SWAP_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_state <= SWAP_IDLE;
      swap_complete <= 1'b0;
    end
    else begin
      swap_state <= swap_state_next;
      swap_complete <= swap_complete_next;
    end
  end

  assign swap_request = (swap_state == SWAP_ARMED);

  // Slip monitor
  always_ff @(posedge clk) begin
    distance_a <= write_pointer_a - read_pointer_a;
    distance_b <= write_pointer_b - read_pointer_b;
  end

  always_ff @(posedge clk) begin
    if (state == ALIGNING && state_next == LOCKED) begin
      locked_distance_a <= distance_a;
      locked_distance_b <= distance_b;
    end
  end

  // Window D-1 to D+1, shifted by one onto 0 to 2
  assign drift_a = distance_a - locked_distance_a + 6'd1;
  assign drift_b = distance_b - locked_distance_b + 6'd1;
  assign slip_seen = locked && (drift_a > 6'd2 || drift_b > 6'd2);

  always_ff @(posedge clk) begin
    if (reset)
      slip <= 1'b0;
    else if (slip_seen)
      slip <= 1'b1;
    else if (clear_slip)
      slip <= 1'b0;
  end

  // Output valid
  // R2 keeps whatever flags a short reset left in it until the next start
  // clears them, so valid_early counts only once the channel has locked.
  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= valid_early && (state == LOCKED || state == DRAINING);
  end

endmodule
