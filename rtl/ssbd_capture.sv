// Sample capture into the window buffer and the derotated window read.
module ssbd_capture
  import ssbd_pkg::*;
(
  // front-end side
  input  logic               fe_clk,
  input  logic               fe_rst_n,          // synchronized, synchronous, active low
  input  logic [63:0]        smp_data,
  input  logic               smp_valid,
  input  logic               smp_window,
  output logic               smp_accept,

  // core side
  input  logic               clk,               // free-running core clock: pointer synchronizer
  input  logic               clk_read,          // gated core clock: read path and rotator
  input  logic               rst_n,             // synchronized core reset
  input  logic               fe_reset_seen,     // fe_rst_n synchronized into clk, high in reset

  output logic               ptr_valid,
  output logic [3:0]         ptr_window,
  output logic [9:0]         ptr_count,

  input  logic               frame_start,
  input  logic               frame_half,
  input  logic [8:0]         frame_timing,
  input  logic signed [13:0] frame_cfo,

  output logic               fft_valid,
  output logic               fft_first,
  output logic [2:0]         fft_tag,           // {half, symbol}
  output logic signed [15:0] fft_re,
  output logic signed [15:0] fft_im,

  output logic               busy
);

  // WRITE SIDE
  logic                    write_enable;
  logic [9:0]              write_word;
  logic [63:0]             write_data;
  logic [POINTER_BITS-1:0] pointer_gray;

  ssbd_capture_write u_write (
    .fe_clk       (fe_clk),
    .fe_rst_n     (fe_rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .smp_window   (smp_window),
    .smp_accept   (smp_accept),
    .write_enable (write_enable),
    .write_word   (write_word),
    .write_data   (write_data),
    .pointer_gray (pointer_gray)
  );

  // CORE POINTER
  ssbd_capture_pointer u_pointer (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_reset_seen (fe_reset_seen),
    .pointer_gray  (pointer_gray),
    .ptr_valid     (ptr_valid),
    .ptr_window    (ptr_window),
    .ptr_count     (ptr_count)
  );

  // WINDOW BUFFER
  // The read port runs on the free-running clock. Its enables come from gated registers that
  // are low whenever the gate is closed.
  logic [5:0]       read_enable;
  logic [6:0]       read_address;
  logic [5:0][63:0] read_data;

  ssbd_rf_128x64 cap_ram0 (
    .wclk  (fe_clk),
    .we    (write_enable & (write_word[9:7] == 3'd0)),
    .waddr (write_word[6:0]),
    .wdata (write_data),
    .rclk  (clk),
    .re    (read_enable[0]),
    .raddr (read_address),
    .rdata (read_data[0])
  );

  ssbd_rf_128x64 cap_ram1 (
    .wclk  (fe_clk),
    .we    (write_enable & (write_word[9:7] == 3'd1)),
    .waddr (write_word[6:0]),
    .wdata (write_data),
    .rclk  (clk),
    .re    (read_enable[1]),
    .raddr (read_address),
    .rdata (read_data[1])
  );

  ssbd_rf_128x64 cap_ram2 (
    .wclk  (fe_clk),
    .we    (write_enable & (write_word[9:7] == 3'd2)),
    .waddr (write_word[6:0]),
    .wdata (write_data),
    .rclk  (clk),
    .re    (read_enable[2]),
    .raddr (read_address),
    .rdata (read_data[2])
  );

  ssbd_rf_128x64 cap_ram3 (
    .wclk  (fe_clk),
    .we    (write_enable & (write_word[9:7] == 3'd3)),
    .waddr (write_word[6:0]),
    .wdata (write_data),
    .rclk  (clk),
    .re    (read_enable[3]),
    .raddr (read_address),
    .rdata (read_data[3])
  );

  ssbd_rf_128x64 cap_ram4 (
    .wclk  (fe_clk),
    .we    (write_enable & (write_word[9:7] == 3'd4)),
    .waddr (write_word[6:0]),
    .wdata (write_data),
    .rclk  (clk),
    .re    (read_enable[4]),
    .raddr (read_address),
    .rdata (read_data[4])
  );

  ssbd_rf_128x64 cap_ram5 (
    .wclk  (fe_clk),
    .we    (write_enable & (write_word[9:7] == 3'd5)),
    .waddr (write_word[6:0]),
    .wdata (write_data),
    .rclk  (clk),
    .re    (read_enable[5]),
    .raddr (read_address),
    .rdata (read_data[5])
  );

  // WINDOW READ
  logic               sample_valid;
  logic               sample_first;
  logic [2:0]         sample_tag;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic [9:0]         sample_phase;
  logic               read_busy;
  logic               rotator_busy;

  ssbd_capture_read u_read (
    .clk           (clk_read),
    .rst_n         (rst_n),
    .frame_start   (frame_start),
    .frame_half    (frame_half),
    .frame_timing  (frame_timing),
    .frame_cfo     (frame_cfo),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_tag    (sample_tag),
    .sample_re     (sample_re),
    .sample_im     (sample_im),
    .sample_phase  (sample_phase),
    .busy          (read_busy)
  );

  // ROTATOR
  ssbd_capture_rotator u_rotator (
    .clk       (clk_read),
    .rst_n     (rst_n),
    .in_valid  (sample_valid),
    .in_first  (sample_first),
    .in_tag    (sample_tag),
    .in_re     (sample_re),
    .in_im     (sample_im),
    .in_phase  (sample_phase),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_tag   (fft_tag),
    .out_re    (fft_re),
    .out_im    (fft_im),
    .busy      (rotator_busy)
  );

  assign busy = read_busy | rotator_busy;

endmodule
