// Flip-flop delay line for the short FFT feedback lines, a circular buffer with an output register.
module ssbd_fft_delay #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write,          // d is used later
  input  logic             read,           // q is used in the next cycle
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int ENTRIES = DEPTH - 1;

  if (ENTRIES == 0) begin : g_register

    always_ff @(posedge clk) begin
      if (write) begin
        q <= d;
      end
    end

  end else if (ENTRIES == 1) begin : g_pair

    logic [WIDTH-1:0] word;

    always_ff @(posedge clk) begin
      if (write) begin
        word <= d;
      end
    end

    always_ff @(posedge clk) begin
      if (read) begin
        q <= word;
      end
    end

  end else begin : g_ring

    localparam int POINTER_BITS = $clog2(ENTRIES);
    localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(ENTRIES - 1);

    // Each entry is written once in ENTRIES cycles and read into q in the
    // cycle before it is written again, so the entries and q make DEPTH
    // cycles, and the read multiplexer sits in front of q, not in the
    // butterfly's path.
    logic [POINTER_BITS-1:0] pointer;
    logic [WIDTH-1:0]        word [ENTRIES];
    logic [WIDTH-1:0]        oldest;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
      end else begin
        pointer <= (pointer == LAST) ? '0 : pointer + 1'b1;
      end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (write && pointer == POINTER_BITS'(i)) begin
          word[i] <= d;
        end
      end
    end

    always_comb begin
      oldest = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        oldest = oldest | (word[i] & {WIDTH{pointer == POINTER_BITS'(i)}});
      end
    end

    always_ff @(posedge clk) begin
      if (read) begin
        q <= oldest;
      end
    end

  end

endmodule
