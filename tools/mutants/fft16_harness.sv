// The lane's fft16 behind its core reset synchronizer, connected as in reacq_lane.
module fft16_harness (
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               test_mode,

  input  logic               pb_valid,
  input  logic [31:0]        pb_data,
  input  logic [4:0]         pb_hyp,
  input  logic [3:0]         pb_seg,
  input  logic               pb_block,
  input  logic [7:0]         pb_tag,

  output logic               bin_valid,
  output logic signed [24:0] bin_re,
  output logic signed [24:0] bin_im,
  output logic [4:0]         bin_hyp,
  output logic [3:0]         bin_k,
  output logic               bin_block,
  output logic [7:0]         bin_tag
);

  logic core_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  fft16 u_fft (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .pb_valid  (pb_valid),
    .pb_data   (pb_data),
    .pb_hyp    (pb_hyp),
    .pb_seg    (pb_seg),
    .pb_block  (pb_block),
    .pb_tag    (pb_tag),
    .bin_valid (bin_valid),
    .bin_re    (bin_re),
    .bin_im    (bin_im),
    .bin_hyp   (bin_hyp),
    .bin_k     (bin_k),
    .bin_block (bin_block),
    .bin_tag   (bin_tag)
  );

endmodule
