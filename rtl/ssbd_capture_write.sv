// Front-end side of the capture buffer: window markers, macro writes and the Gray write pointer.
module ssbd_capture_write
  import ssbd_pkg::*;
(
  input  logic                    fe_clk,
  input  logic                    fe_rst_n,
  input  logic [63:0]             smp_data,
  input  logic                    smp_valid,
  input  logic                    smp_window,
  output logic                    smp_accept,

  output logic                    write_enable,
  output logic [9:0]              write_word,
  output logic [63:0]             write_data,
  output logic [POINTER_BITS-1:0] pointer_gray
);

  localparam logic [9:0] LAST_COUNT = 10'(WINDOW_COUNTS - 1);
  localparam logic [9:0] FULL_COUNT = 10'(WINDOW_WORDS);

  // PIN REGISTERS
  // No reset here, so the beat sampled at the last reset edge is taken once the logic behind leaves reset.
  logic [63:0] pin_data;
  logic        pin_valid;
  logic        pin_window;

  always_ff @(posedge fe_clk) begin
    pin_data <= smp_data;
    pin_valid <= smp_valid;
    pin_window <= smp_window;
  end

  // POINTER AND LOAD COUNT
  logic [POINTER_BITS-1:0] pointer;          // {window, words written or idle step}
  logic [POINTER_BITS-1:0] pointer_next;
  logic [9:0]              count;
  logic [10:0]             load_count;       // words handed to the write register in this window
  logic                    accept;
  logic                    beat;
  logic                    filling;
  logic                    step;

  assign count = pointer[9:0];
  assign filling = count < FULL_COUNT;
  assign accept = pin_valid & pin_window & (count == LAST_COUNT);
  assign beat = pin_valid & ~pin_window & (load_count < 11'(WINDOW_WORDS));

  // The count moves when a word is written, then once a cycle through the idle steps, and
  // leaves the last idle step only for an accepted marker.
  always_comb begin
    if (filling) begin
      step = write_enable;
    end else if (count == LAST_COUNT) begin
      step = accept;
    end else begin
      step = 1'b1;
    end
  end

  assign pointer_next = step ? pointer + 1'b1 : pointer;

  always_ff @(posedge fe_clk) begin
    if (!fe_rst_n) begin
      pointer <= '1;
      pointer_gray <= {1'b1, {(POINTER_BITS - 1){1'b0}}};
      load_count <= 11'(WINDOW_WORDS);
      smp_accept <= 1'b0;
    end else begin
      pointer <= pointer_next;
      pointer_gray <= pointer_next ^ (pointer_next >> 1);
      smp_accept <= accept;
      if (accept) begin
        load_count <= 11'd1;
      end else if (beat) begin
        load_count <= load_count + 1'b1;
      end
    end
  end

  // WRITE REGISTER
  // Word 0 of a window is written one cycle after the pointer enters the window, so the core
  // sees the new window number before the old word 0 is overwritten.
  always_ff @(posedge fe_clk) begin
    if (!fe_rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= accept | beat;
    end
  end

  always_ff @(posedge fe_clk) begin
    if (accept | beat) begin
      write_word <= accept ? 10'd0 : load_count[9:0];
      write_data <= pin_data;
    end
  end

endmodule
