// Tomtit-TICAL, time-interleave mismatch corrector for one digitizer channel
module tical #(
  parameter  int TAPS        = 3,
  localparam int SCAN_CHAINS = 12
) (
  input  logic                   adc_clk_a,
  input  logic [47:0]            adc_a_data,
  input  logic                   adc_a_frame,
  input  logic                   adc_clk_b,
  input  logic [47:0]            adc_b_data,
  input  logic                   adc_b_frame,
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   acq_run,
  output logic [95:0]            out_data,
  output logic                   out_valid,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets and region clocks
  logic         core_reset;
  logic         core_preset;
  logic         adc_reset_a;
  logic         adc_reset_b;
  logic         pclk_reset;
  logic         pclk_core_reset;
  logic [5:0]   region_enable;
  logic [5:0]   gate_enable;
  logic         gclk_r0;
  logic         gclk_r1;
  logic         gclk_r2;
  logic         gclk_r3;
  logic         gclk_r4;
  logic         gclk_r5;

  // Front end
  logic [5:0]   write_address_a;
  logic [5:0]   write_address_b;
  logic [48:0]  write_data_a;
  logic [48:0]  write_data_b;
  logic [5:0]   write_pointer_gray_a;
  logic [5:0]   write_pointer_gray_b;
  logic [5:0]   write_pointer_gray_sync_a;
  logic [5:0]   write_pointer_gray_sync_b;
  logic [5:0]   write_pointer_a;
  logic [5:0]   write_pointer_b;
  logic [5:0]   read_pointer_a;
  logic [5:0]   read_pointer_b;
  logic [48:0]  read_data_a;
  logic [48:0]  read_data_b;
  logic [95:0]  raw_data;
  logic         raw_valid;
  logic         raw_swap;

  // Control
  logic         start;
  logic         accept;
  logic [1:0]   read_offset;
  logic [1:0]   read_offset_run;
  logic         align_locked;
  logic         swap_request;
  logic         running;
  logic         locked;
  logic         slip;
  logic         cmd_clear_slip;
  logic         cmd_standby;

  // Trim and skew
  logic [95:0]  trim_data;
  logic         trim_valid;
  logic         trim_swap;
  logic         valid_early;
  logic         swap_done;

  // Coefficients
  logic         coef_request;
  logic         coef_load;
  logic         coef_write;
  logic [7:0]   coef_address;
  logic [63:0]  coef_wdata;
  logic         coef_acknowledge;
  logic [63:0]  coef_rdata;
  logic         swap_complete;
  logic         pending_ready;
  logic         loading;
  logic         load_busy;
  logic [4:0]   active_set;
  logic [191:0] trim_pending;
  logic [447:0] tap_pending;
  logic         coef_region_request;

  // Capture
  logic         capture_request;
  logic         capture_arm;
  logic         capture_disarm;
  logic [8:0]   capture_vector;
  logic [1:0]   capture_word;
  logic         capture_acknowledge;
  logic [31:0]  capture_rdata;
  logic         cap_armed;
  logic         cap_done;
  logic         capture_region_request;

  // Reset synchronizers
  tical_reset_sync core_reset_sync (
    .clk        (gclk_r0),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  tical_reset_sync core_preset_sync (
    .clk        (gclk_r0),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (core_preset)
  );

  tical_reset_sync adc_reset_sync_a (
    .clk        (adc_clk_a),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (adc_reset_a)
  );

  tical_reset_sync adc_reset_sync_b (
    .clk        (adc_clk_b),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (adc_reset_b)
  );

  tical_reset_sync pclk_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset      (pclk_reset)
  );

  tical_reset_sync pclk_core_reset_sync (
    .clk        (pclk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (pclk_core_reset)
  );

  // Region clock gates
  // core_reset asserts without a clock, so every region, R0 included, is
  // clocked through a reset and its release whatever its enable register holds.
  assign gate_enable = region_enable | {6{core_reset}};

  tical_clock_gate gate_r0 (
    .clk         (core_clk),
    .enable      (gate_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (gclk_r0)
  );

  tical_clock_gate gate_r1 (
    .clk         (core_clk),
    .enable      (gate_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (gclk_r1)
  );

  tical_clock_gate gate_r2 (
    .clk         (core_clk),
    .enable      (gate_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (gclk_r2)
  );

  tical_clock_gate gate_r3 (
    .clk         (core_clk),
    .enable      (gate_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (gclk_r3)
  );

  tical_clock_gate gate_r4 (
    .clk         (core_clk),
    .enable      (gate_enable[4]),
    .test_enable (test_mode),
    .gated_clk   (gclk_r4)
  );

  tical_clock_gate gate_r5 (
    .clk         (core_clk),
    .enable      (gate_enable[5]),
    .test_enable (test_mode),
    .gated_clk   (gclk_r5)
  );

  // Half-bank A
  tical_adc_port port_a (
    .clk                (adc_clk_a),
    .reset              (adc_reset_a),
    .adc_data           (adc_a_data),
    .adc_frame          (adc_a_frame),
    .write_address      (write_address_a),
    .write_data         (write_data_a),
    .write_pointer_gray (write_pointer_gray_a)
  );

  tical_fifo_mem fifo_a (
    .write_clk     (adc_clk_a),
    .write_address (write_address_a),
    .write_data    (write_data_a),
    .read_clk      (gclk_r1),
    .read_address  (read_pointer_a),
    .read_data     (read_data_a)
  );

  tical_sync #(
    .WIDTH (6)
  ) write_pointer_sync_a (
    .clk (gclk_r0),
    .d   (write_pointer_gray_a),
    .q   (write_pointer_gray_sync_a)
  );

  // Half-bank B
  tical_adc_port port_b (
    .clk                (adc_clk_b),
    .reset              (adc_reset_b),
    .adc_data           (adc_b_data),
    .adc_frame          (adc_b_frame),
    .write_address      (write_address_b),
    .write_data         (write_data_b),
    .write_pointer_gray (write_pointer_gray_b)
  );

  tical_fifo_mem fifo_b (
    .write_clk     (adc_clk_b),
    .write_address (write_address_b),
    .write_data    (write_data_b),
    .read_clk      (gclk_r1),
    .read_address  (read_pointer_b),
    .read_data     (read_data_b)
  );

  tical_sync #(
    .WIDTH (6)
  ) write_pointer_sync_b (
    .clk (gclk_r0),
    .d   (write_pointer_gray_b),
    .q   (write_pointer_gray_sync_b)
  );

  // Channel control
  tical_ctrl ctrl (
    .clk                    (gclk_r0),
    .reset                  (core_reset),
    .acq_run                (acq_run),
    .read_offset            (read_offset),
    .clear_slip             (cmd_clear_slip),
    .standby_request        (cmd_standby),
    .running                (running),
    .locked                 (locked),
    .slip                   (slip),
    .capture_region_request (capture_region_request),
    .coef_region_request    (coef_region_request),
    .region_enable          (region_enable),
    .write_pointer_gray_a   (write_pointer_gray_sync_a),
    .write_pointer_gray_b   (write_pointer_gray_sync_b),
    .write_pointer_a        (write_pointer_a),
    .write_pointer_b        (write_pointer_b),
    .read_pointer_a         (read_pointer_a),
    .read_pointer_b         (read_pointer_b),
    .start                  (start),
    .accept                 (accept),
    .read_offset_run        (read_offset_run),
    .align_locked           (align_locked),
    .swap_request           (swap_request),
    .raw_swap               (raw_swap),
    .loading                (loading),
    .pending_ready          (pending_ready),
    .swap_done              (swap_done),
    .swap_complete          (swap_complete),
    .valid_early            (valid_early),
    .out_valid              (out_valid)
  );

  // Alignment
  tical_align align (
    .clk             (gclk_r1),
    .reset           (core_reset),
    .start           (start),
    .accept          (accept),
    .read_offset     (read_offset_run),
    .swap_request    (swap_request),
    .write_pointer_a (write_pointer_a),
    .write_pointer_b (write_pointer_b),
    .read_pointer_a  (read_pointer_a),
    .read_pointer_b  (read_pointer_b),
    .read_data_a     (read_data_a),
    .read_data_b     (read_data_b),
    .locked          (align_locked),
    .raw_data        (raw_data),
    .raw_valid       (raw_valid),
    .raw_swap        (raw_swap)
  );

  // Trim
  tical_trim trim (
    .clk          (gclk_r1),
    .raw_in       (raw_data),
    .valid_in     (raw_valid),
    .swap_in      (raw_swap),
    .load_all     (start),
    .trim_pending (trim_pending),
    .trim_out     (trim_data),
    .valid_out    (trim_valid),
    .swap_out     (trim_swap)
  );

  // Skew correction
  tical_skew #(
    .TAPS (TAPS)
  ) skew (
    .clk_north   (gclk_r2),
    .clk_south   (gclk_r3),
    .trim_in     (trim_data),
    .valid_in    (trim_valid),
    .swap_in     (trim_swap),
    .load_all    (start),
    .tap_pending (tap_pending),
    .out_data    (out_data),
    .valid_early (valid_early),
    .swap_done   (swap_done)
  );

  // Register port
  tical_apb #(
    .TAPS (TAPS)
  ) apb (
    .pclk                (pclk),
    .pclk_reset          (pclk_reset),
    .pclk_core_reset     (pclk_core_reset),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .gclk_r0             (gclk_r0),
    .core_reset          (core_reset),
    .core_preset         (core_preset),
    .running             (running),
    .locked              (locked),
    .slip                (slip),
    .read_offset         (read_offset),
    .cmd_clear_slip      (cmd_clear_slip),
    .cmd_standby         (cmd_standby),
    .load_busy           (load_busy),
    .active_set          (active_set),
    .coef_request        (coef_request),
    .coef_load           (coef_load),
    .coef_write          (coef_write),
    .coef_address        (coef_address),
    .coef_wdata          (coef_wdata),
    .coef_acknowledge    (coef_acknowledge),
    .coef_rdata          (coef_rdata),
    .cap_armed           (cap_armed),
    .cap_done            (cap_done),
    .capture_request     (capture_request),
    .capture_arm         (capture_arm),
    .capture_disarm      (capture_disarm),
    .capture_vector      (capture_vector),
    .capture_word        (capture_word),
    .capture_acknowledge (capture_acknowledge),
    .capture_rdata       (capture_rdata)
  );

  // Coefficient store
  tical_coef coef (
    .clk              (gclk_r5),
    .core_reset       (core_reset),
    .coef_request     (coef_request),
    .coef_load        (coef_load),
    .coef_write       (coef_write),
    .coef_address     (coef_address),
    .coef_wdata       (coef_wdata),
    .coef_acknowledge (coef_acknowledge),
    .coef_rdata       (coef_rdata),
    .swap_complete    (swap_complete),
    .pending_ready    (pending_ready),
    .loading          (loading),
    .load_busy        (load_busy),
    .active_set       (active_set),
    .trim_pending     (trim_pending),
    .tap_pending      (tap_pending),
    .region_request   (coef_region_request)
  );

  // Capture buffer
  tical_capture capture (
    .clk                 (gclk_r4),
    .core_reset          (core_reset),
    .raw_in              (raw_data),
    .valid_in            (raw_valid),
    .capture_request     (capture_request),
    .capture_arm         (capture_arm),
    .capture_disarm      (capture_disarm),
    .capture_vector      (capture_vector),
    .capture_word        (capture_word),
    .capture_acknowledge (capture_acknowledge),
    .capture_rdata       (capture_rdata),
    .cap_armed           (cap_armed),
    .cap_done            (cap_done),
    .region_request      (capture_region_request)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
