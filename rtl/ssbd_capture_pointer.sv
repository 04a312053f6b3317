// Write pointer synchronized into the core clock and decoded to window and count.
module ssbd_capture_pointer
  import ssbd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    fe_reset_seen,
  input  logic [POINTER_BITS-1:0] pointer_gray,

  output logic                    ptr_valid,
  output logic [3:0]              ptr_window,
  output logic [9:0]              ptr_count
);

  // SYNCHRONIZER AND DECODE
  logic [POINTER_BITS-1:0] gray_sync;
  logic [POINTER_BITS-1:0] binary;

  ssbd_sync #(
    .WIDTH (POINTER_BITS)
  ) u_sync (
    .clk (clk),
    .d   (pointer_gray),
    .q   (gray_sync)
  );

  always_comb begin
    binary[POINTER_BITS-1] = gray_sync[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray_sync[i];
    end
  end

  always_ff @(posedge clk) begin
    ptr_window <= binary[13:10];
    ptr_count <= binary[9:0];
  end

  // WINDOW VALID
  // A front-end reset moves the pointer by more than one Gray step, so nothing read across it is
  // trusted until the pointer shows its reset value again. The window is valid from the next
  // window change on, which is also what the core waits for after its own reset.
  logic await_home;
  logic home;
  logic window_change;

  assign home = &binary;
  assign window_change = binary[13:10] != ptr_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      await_home <= 1'b0;
      ptr_valid <= 1'b0;
    end else begin
      if (fe_reset_seen) begin
        await_home <= 1'b1;
      end else if (home) begin
        await_home <= 1'b0;
      end
      if (fe_reset_seen | await_home) begin
        ptr_valid <= 1'b0;
      end else if (window_change) begin
        ptr_valid <= 1'b1;
      end
    end
  end

endmodule
