// Result FIFO of two-beat results and the result port registers.
module ssbd_ctrl_results (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write,
  input  logic [63:0]  write_beat0,
  input  logic [63:0]  write_beat1,
  output logic [2:0]   count,

  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready
);

  localparam int DEPTH = 4;

  // STORAGE
  logic [63:0] beat0 [DEPTH];
  logic [63:0] beat1 [DEPTH];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic        read_beat;
  logic        up_valid;
  logic        up_ready;
  logic        up_take;
  logic        up_pop;
  logic [63:0] up_data;

  assign up_valid = count != 3'd0;
  assign up_take = up_valid & up_ready;
  assign up_pop = up_take & read_beat;
  assign up_data = read_beat ? beat1[read_index] : beat0[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_index <= 2'd0;
      read_index <= 2'd0;
      read_beat <= 1'b0;
    end else begin
      count <= count + 3'(write) - 3'(up_pop);
      if (write) begin
        write_index <= write_index + 1'b1;
      end
      if (up_pop) begin
        read_index <= read_index + 1'b1;
      end
      if (up_take) begin
        read_beat <= ~read_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      beat0[write_index] <= write_beat0;
      beat1[write_index] <= write_beat1;
    end
  end

  // PORT REGISTERS
  // res_ready is the only input not taken through a pin register: a beat is taken at the edge
  // where both are high, so the output registers must load on that edge. A skid register keeps
  // res_ready off the FIFO read logic.
  logic [63:0] skid_data;
  logic        skid_valid;
  logic        out_free;

  assign up_ready = ~skid_valid;
  assign out_free = ~res_valid | res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      res_valid <= skid_valid | up_take;
      skid_valid <= 1'b0;
    end else if (up_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      res_data <= skid_valid ? skid_data : up_data;
    end
    if (!out_free && up_take) begin
      skid_data <= up_data;
    end
  end

  no_overrun : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) write |-> count < 3'(DEPTH) || up_pop);

endmodule
