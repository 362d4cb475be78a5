// Alignment of the two half-bank FIFOs into one raw vector per core cycle.
// At a start both read pointers are set READ_OFFSET entries behind the newest
// entry that each side can see, and from then on they advance on every edge.
// We pair the frame markers of the two sides within one cycle and delay the
// earlier side through its hold register for the rest of the run. The paired
// vector is the alignment vector, and every later one is valid until the stop.
module tical_align (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        accept,
  input  logic [1:0]  read_offset,
  input  logic        swap_request,
  input  logic [5:0]  write_pointer_a,
  input  logic [5:0]  write_pointer_b,
  output logic [5:0]  read_pointer_a,
  output logic [5:0]  read_pointer_b,
  input  logic [48:0] read_data_a,
  input  logic [48:0] read_data_b,
  output logic        locked,
  output logic [95:0] raw_data,
  output logic        raw_valid,
  output logic        raw_swap
);

  typedef enum logic [1:0] {
    SEARCH,
    A_FIRST,
    B_FIRST,
    PAIRED
  } pairing_t;

  pairing_t    pairing;
  pairing_t    pairing_next;
  logic        delay_a;
  logic        delay_b;
  logic        delay_a_next;
  logic        delay_b_next;
  logic        fifo_live;
  logic        marker_a;
  logic        marker_b;
  logic [48:0] hold_a;
  logic [47:0] hold_b;
  logic [48:0] aligned_a;
  logic [47:0] aligned_b;
  logic        valid_next;

  // Read pointers
  // The first read comes one edge after the load, when the newest entry that
  // a side can see is the write pointer value loaded here, so the offset
  // counts back from that value.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer_a <= '0;
      read_pointer_b <= '0;
    end
    else if (start) begin
      read_pointer_a <= write_pointer_a - 6'(read_offset);
      read_pointer_b <= write_pointer_b - 6'(read_offset);
    end
    else begin
      read_pointer_a <= read_pointer_a + 6'd1;
      read_pointer_b <= read_pointer_b + 6'd1;
    end
  end

  // FIFO outputs hold loaded entries from the second edge of a run
  always_ff @(posedge clk) begin
    if (reset)
      fifo_live <= 1'b0;
    else
      fifo_live <= ~start;
  end

  // Marker pairing
  // A lone marker delays its side at once, on the guess that the partner
  // follows in the next cycle. The guess is undone if it does not, and no
  // vector is valid before a pair is found.
  assign marker_a = read_data_a[48] & fifo_live & accept;
  assign marker_b = read_data_b[48] & fifo_live & accept;

  always_comb begin
    pairing_next = pairing;
    delay_a_next = delay_a;
    delay_b_next = delay_b;
    case (pairing)
      SEARCH: begin
        if (marker_a && marker_b) begin
          pairing_next = PAIRED;
        end
        else if (marker_a) begin
          pairing_next = A_FIRST;
          delay_a_next = 1'b1;
        end
        else if (marker_b) begin
          pairing_next = B_FIRST;
          delay_b_next = 1'b1;
        end
      end
      A_FIRST: begin
        if (marker_b) begin
          pairing_next = PAIRED;
        end
        else if (!marker_a) begin
          pairing_next = SEARCH;
          delay_a_next = 1'b0;
        end
      end
      B_FIRST: begin
        if (marker_a) begin
          pairing_next = PAIRED;
        end
        else if (!marker_b) begin
          pairing_next = SEARCH;
          delay_b_next = 1'b0;
        end
      end
      PAIRED: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      pairing <= SEARCH;
      delay_a <= 1'b0;
      delay_b <= 1'b0;
    end
    else begin
      pairing <= pairing_next;
      delay_a <= delay_a_next;
      delay_b <= delay_b_next;
    end
  end

  assign locked = (pairing == PAIRED);

  // Hold registers and aligned vector
  // Lane 0 is in half-bank A, so the vector's marker is taken from A.
  always_ff @(posedge clk) begin
    hold_a <= read_data_a;
    hold_b <= read_data_b[47:0];
  end

  assign aligned_a = delay_a ? hold_a : read_data_a;
  assign aligned_b = delay_b ? hold_b : read_data_b[47:0];

  always_ff @(posedge clk) begin
    raw_data <= {aligned_b, aligned_a[47:0]};
  end

  // Valid stream and swap flag
  assign valid_next = locked & accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_valid <= 1'b0;
      raw_swap <= 1'b0;
    end
    else begin
      raw_valid <= valid_next;
      raw_swap <= valid_next & swap_request & aligned_a[48];
    end
  end

endmodule
