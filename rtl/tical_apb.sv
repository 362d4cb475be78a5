// APB register port, pclk side and core side
module tical_apb #(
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

  input  logic        gclk_r0,
  input  logic        core_reset,
  input  logic        core_preset,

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

  logic        request_toggle;
  logic [3:0]  request_index;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        answer_toggle;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic        answer_standby;
  logic        core_ready;
  logic        core_standby;

  tical_apb_pclk #(
    .TAPS (TAPS)
  ) pclk_side (
    .pclk            (pclk),
    .pclk_reset      (pclk_reset),
    .pclk_core_reset (pclk_core_reset),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request_toggle  (request_toggle),
    .request_index   (request_index),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .answer_toggle   (answer_toggle),
    .answer_rdata    (answer_rdata),
    .answer_error    (answer_error),
    .answer_standby  (answer_standby),
    .core_ready      (core_ready),
    .core_standby    (core_standby)
  );

  tical_apb_core core_side (
    .clk                 (gclk_r0),
    .core_reset          (core_reset),
    .core_preset         (core_preset),
    .request_toggle      (request_toggle),
    .request_index       (request_index),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .answer_toggle       (answer_toggle),
    .answer_rdata        (answer_rdata),
    .answer_error        (answer_error),
    .answer_standby      (answer_standby),
    .core_ready          (core_ready),
    .core_standby        (core_standby),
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

endmodule
