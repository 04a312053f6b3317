// Result port driver, protocol checks and comparison with the expected results.
`timescale 1ns / 1ps

module ssbd_tb_results (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] res_data,
  input  logic        res_valid,
  output logic        res_ready,
  input  int          ready_percent,
  input  logic        quiet,
  output int          expected_count,
  output int          received,
  output int          errors
);

  localparam int MAX_RESULTS = 4096;
  localparam int RESET_GRACE = 6;

  logic [63:0] expected_beat [0:MAX_RESULTS-1][0:1];
  logic [63:0] expected_mask [0:MAX_RESULTS-1][0:1];

  int low_edges;
  bit checking;
  bit was_stalled;                // res_valid high and res_ready low at the last edge
  logic [63:0] stalled_data;
  bit half_result;                // beat 0 taken, beat 1 not yet
  logic [63:0] first_beat;

  function automatic void fail(string message);
    if (!quiet) begin
      $display("ERROR %0t result: %s", $realtime, message);
    end
    errors = errors + 1;
  endfunction

  // EXPECTED RESULTS
  initial begin
    string test;
    string cases;
    string path;
    string line;
    int fd;
    int fields;
    logic [63:0] word [0:3];

    expected_count = 0;
    received = 0;
    errors = 0;
    low_edges = 0;
    checking = 1'b0;
    was_stalled = 1'b0;
    stalled_data = '0;
    half_result = 1'b0;
    first_beat = '0;
    res_ready = 1'b0;

    test = "";
    cases = "tests/cases";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    path = {cases, "/", test, "/expected.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
    end else begin
      while ($fgets(line, fd) > 0) begin
        fields = $sscanf(line, "%h %h %h %h", word[0], word[1], word[2], word[3]);
        if (fields == 4) begin
          if (expected_count == MAX_RESULTS) begin
            fail($sformatf("%s holds more than %0d results", path, MAX_RESULTS));
            break;
          end
          expected_beat[expected_count][0] = word[0];
          expected_beat[expected_count][1] = word[1];
          expected_mask[expected_count][0] = word[2];
          expected_mask[expected_count][1] = word[3];
          expected_count = expected_count + 1;
        end else if (fields > 0) begin
          fail($sformatf("%s: line %0d is not four words", path, expected_count + 1));
        end
      end
      $fclose(fd);
    end
  end

  // FIELD REPORT
  function automatic logic [63:0] field_check(int index, int beat, logic [63:0] got, logic [63:0] differ,
                                              string name, int msb, int lsb);
    logic [63:0] bits;
    bits = ((64'd1 << (msb - lsb + 1)) - 64'd1) << lsb;
    if ((differ & bits) != 0) begin
      fail($sformatf("result %0d beat %0d field %s is 0x%0h, expected 0x%0h", index, beat, name,
                     (got & bits) >> lsb, (expected_beat[index][beat] & bits) >> lsb));
    end
    return differ & ~bits;
  endfunction

  function automatic void report_fields(int index, int beat, logic [63:0] got);
    logic [63:0] differ;
    bit status;

    differ = (got ^ expected_beat[index][beat]) & expected_mask[index][beat];
    status = expected_beat[index][0][63:62] == 2'd1;

    if (beat == 0 && !status) begin
      differ = field_check(index, 0, got, differ, "kind", 63, 62);
      differ = field_check(index, 0, got, differ, "tag", 61, 54);
      differ = field_check(index, 0, got, differ, "nid1", 53, 45);
      differ = field_check(index, 0, got, differ, "ssb_index", 44, 42);
      differ = field_check(index, 0, got, differ, "sector", 41, 40);
      differ = field_check(index, 0, got, differ, "window", 39, 36);
      differ = field_check(index, 0, got, differ, "lost", 35, 35);
      differ = field_check(index, 0, got, differ, "bad", 34, 34);
      differ = field_check(index, 0, got, differ, "detect_only", 33, 33);
      differ = field_check(index, 0, got, differ, "new_combination", 32, 32);
      differ = field_check(index, 0, got, differ, "dmrs_restart", 31, 31);
      differ = field_check(index, 0, got, differ, "occasions", 30, 24);
    end else if (beat == 1 && !status) begin
      differ = field_check(index, 1, got, differ, "sss_metric", 63, 40);
      differ = field_check(index, 1, got, differ, "dmrs_metric", 39, 16);
      differ = field_check(index, 1, got, differ, "cfo_residual", 15, 0);
    end else if (beat == 0) begin
      differ = field_check(index, 0, got, differ, "kind", 63, 62);
      differ = field_check(index, 0, got, differ, "tag", 61, 54);
      differ = field_check(index, 0, got, differ, "accepted", 53, 38);
      differ = field_check(index, 0, got, differ, "lost_results", 37, 22);
      differ = field_check(index, 0, got, differ, "overflows", 21, 6);
    end else begin
      differ = field_check(index, 1, got, differ, "lmax8", 63, 63);
      differ = field_check(index, 1, got, differ, "track_shift", 62, 60);
      differ = field_check(index, 1, got, differ, "window", 59, 56);
      differ = field_check(index, 1, got, differ, "window_valid", 55, 55);
    end

    if (differ != 0) begin
      fail($sformatf("result %0d beat %0d is %016h, expected %016h under mask %016h", index, beat,
                     got, expected_beat[index][beat], expected_mask[index][beat]));
    end
  endfunction

  function automatic void compare(logic [63:0] beat0, logic [63:0] beat1);
    if (received >= expected_count) begin
      fail($sformatf("unexpected result %0d: %016h %016h", received, beat0, beat1));
      return;
    end
    if (((beat0 ^ expected_beat[received][0]) & expected_mask[received][0]) != 0) begin
      report_fields(received, 0, beat0);
    end
    if (((beat1 ^ expected_beat[received][1]) & expected_mask[received][1]) != 0) begin
      report_fields(received, 1, beat1);
    end
  endfunction

  // READY
  // The controller is reset with the block, so res_ready stays low while
  // rst_n is low. rst_n changes by a non-blocking assignment at the falling
  // edge, so the value read here is the one before that edge.
  always @(negedge clk) begin
    if (!rst_n || ready_percent <= 0) begin
      res_ready <= 1'b0;
    end else if (ready_percent >= 100) begin
      res_ready <= 1'b1;
    end else begin
      res_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // MONITOR
  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges <= low_edges + 1;
      if (low_edges + 1 >= RESET_GRACE) begin
        checking <= 1'b1;
      end
      if (half_result && checking) begin
        $display("NOTE %0t result: rst_n dropped result %0d after its beat 0", $realtime, received);
      end
      half_result <= 1'b0;
    end else begin
      low_edges <= 0;
    end

    if (checking) begin
      // RESET
      if (!rst_n && low_edges >= RESET_GRACE && res_valid) begin
        fail("res_valid high while rst_n is low");
      end

      // HOLD
      if (rst_n && was_stalled) begin
        if (!res_valid) begin
          fail("res_valid fell before its beat was taken");
        end else if (res_data != stalled_data) begin
          fail($sformatf("res_data changed from %016h to %016h while stalled", stalled_data, res_data));
        end
      end

      // BEATS
      // A beat taken at the first edge of a reset belongs to a result that
      // the reset drops, so it is not compared.
      if (res_valid && res_ready && rst_n) begin
        if (!half_result) begin
          first_beat <= res_data;
          half_result <= 1'b1;
        end else begin
          compare(first_beat, res_data);
          received <= received + 1;
          half_result <= 1'b0;
        end
      end
    end

    was_stalled <= rst_n && res_valid && !res_ready;
    stalled_data <= res_data;
  end

endmodule
