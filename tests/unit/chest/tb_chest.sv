// Unit testbench of the channel estimate: frame-grid stimulus, tone-buffer words against the model.
module tb_chest;
  import ssbd_pkg::*;

  localparam int MAX_CANDIDATES = 16;
  localparam int SYMBOL_BINS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic started = 1'b0;

  always #0.5 clk = ~clk;

  // VECTORS
  logic [47:0] stimulus [MAX_CANDIDATES * 4 * SYMBOL_BINS];
  logic [7:0]  descriptors [MAX_CANDIDATES];
  logic [63:0] expected [MAX_CANDIDATES * 256];
  int          candidates;
  logic [7:0]  count [1];
  string       folder;

  // DUT
  cand_t              desc0;
  cand_t              desc1;
  logic               fft_valid;
  logic [7:0]         fft_bin;
  logic [2:0]         fft_tag;
  logic signed [17:0] fft_re;
  logic signed [17:0] fft_im;
  logic               tb_rd_en;
  logic               tb_rd_half;
  logic               tb_rd_bank;
  logic [6:0]         tb_rd_addr;
  logic [63:0]        tb_rd_data;
  logic [1:0]         sss_ready;
  logic [1:0]         pbch_ready;
  logic [1:0]         half_release;
  logic               busy;

  ssbd_chest dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .desc0        (desc0),
    .desc1        (desc1),
    .fft_valid    (fft_valid),
    .fft_bin      (fft_bin),
    .fft_tag      (fft_tag),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .tb_rd_en     (tb_rd_en),
    .tb_rd_half   (tb_rd_half),
    .tb_rd_bank   (tb_rd_bank),
    .tb_rd_addr   (tb_rd_addr),
    .tb_rd_data   (tb_rd_data),
    .sss_ready    (sss_ready),
    .pbch_ready   (pbch_ready),
    .half_release (half_release),
    .busy         (busy)
  );

  // STIMULUS ON THE FRAME GRID
  // A candidate with flag bit 5 is cut by rst_n in the last four cycles of its
  // frame, so the next candidate's first bin comes in the first cycle after reset.
  localparam int RESET_CYCLE = FRAME_CYCLES - 4;

  int cycle;
  int errors;
  int checked;

  function automatic cand_t descriptor(input logic [7:0] flags);
    cand_t d;
    d = '0;
    d.sector = flags[4:3];
    d.new_combination = flags[2];
    d.detect_only = flags[1];
    return d;
  endfunction

  always @(posedge clk) begin
    int candidate;
    int frame;
    int symbol;
    int index;
    logic [47:0] word;
    fft_valid <= 1'b0;
    rst_n <= started;
    if (started) begin
      candidate = cycle / FRAME_CYCLES;
      frame = cycle % FRAME_CYCLES;
      if (candidate < candidates && descriptors[candidate][5] && frame >= RESET_CYCLE) begin
        rst_n <= 1'b0;
      end else if (candidate < candidates) begin
        if (frame == 0) begin
          if (descriptors[candidate][0]) begin
            desc1 <= descriptor(descriptors[candidate]);
          end else begin
            desc0 <= descriptor(descriptors[candidate]);
          end
        end
        symbol = frame < SYMBOL_BINS ? 0 : (frame < SYM1_START ? -1 : 1 + (frame - SYM1_START) / SYMBOL_BINS);
        index = frame < SYMBOL_BINS ? frame : (frame - SYM1_START) % SYMBOL_BINS;
        if (symbol >= 0) begin
          word = stimulus[(candidate * 4 + symbol) * SYMBOL_BINS + index];
          fft_valid <= 1'b1;
          fft_tag <= word[46:44];
          fft_bin <= word[43:36];
          fft_re <= word[35:18];
          fft_im <= word[17:0];
        end
      end
      cycle <= cycle + 1;
    end
  end

  // READER
  // Bank A is read once sss_ready rises, while bank B may still take symbol-3 words.
  int         read_candidate;
  int         read_bank;
  int         read_address;
  logic       reading;
  int         pending_word [3];
  logic       pending_valid [3];

  always @(posedge clk) begin
    int h;
    int slot;
    half_release <= 2'b00;
    tb_rd_en <= 1'b0;
    pending_valid[0] <= 1'b0;
    pending_valid[1] <= pending_valid[0];
    pending_valid[2] <= pending_valid[1];
    pending_word[1] <= pending_word[0];
    pending_word[2] <= pending_word[1];
    if (!started) begin
      read_candidate <= 0;
      reading <= 1'b0;
    end else if (read_candidate < candidates) begin
      h = read_candidate % 2;
      if (!reading && read_bank == 1 && descriptors[read_candidate][5]) begin
        // cut by reset: bank B is never complete, and both flags must be clear after it
        if (cycle % FRAME_CYCLES == 2 && cycle / FRAME_CYCLES == read_candidate + 1) begin
          if (sss_ready[h] || pbch_ready[h]) begin
            errors <= errors + 1;
            $display("ready flags of half %0d still set after reset", h);
          end
          read_bank <= 0;
          read_candidate <= read_candidate + 1;
        end
      end else if (!reading && read_bank == 0 && sss_ready[h]) begin
        reading <= 1'b1;
        read_address <= 0;
      end else if (!reading && read_bank == 1 && pbch_ready[h]) begin
        reading <= 1'b1;
        read_address <= 0;
      end else if (reading) begin
        tb_rd_en <= 1'b1;
        tb_rd_half <= 1'(h);
        tb_rd_bank <= 1'(read_bank);
        tb_rd_addr <= 7'(read_address);
        pending_valid[0] <= 1'b1;
        pending_word[0] <= read_candidate * 256 + read_bank * 128 + read_address;
        if (read_address == 127) begin
          reading <= 1'b0;
          if (read_bank == 1) begin
            read_bank <= 0;
            read_candidate <= read_candidate + 1;
            half_release[h] <= 1'b1;
          end else begin
            read_bank <= 1;
          end
        end else begin
          read_address <= read_address + 1;
        end
      end
    end
    if (pending_valid[2]) begin
      slot = pending_word[2] % 256;
      if (!(slot >= 128 && (slot % 128 < 8 || (slot % 128 >= 56 && slot % 128 < 64)))) begin
        checked <= checked + 1;
        if (tb_rd_data !== expected[pending_word[2]]) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("MISMATCH candidate %0d bank %0d address %0d: got %016h expected %016h",
                     pending_word[2] / 256, slot / 128, slot % 128, tb_rd_data, expected[pending_word[2]]);
          end
        end
      end
    end
  end

  // BUSY
  int busy_errors;
  logic input_seen;

  always @(posedge clk) begin
    input_seen <= fft_valid;
    if (rst_n && (input_seen || dut.write_a || dut.write_b) && !busy) begin
      busy_errors <= busy_errors + 1;
    end
  end

  // RUN
  initial begin
    int timeout;
    int expected_words;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "BENCH FAIL: no +case=FOLDER");
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/descriptors.hex"}, descriptors);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/count.hex"}, count);
    candidates = int'(count[0]);
    cycle = 0;
    errors = 0;
    checked = 0;
    busy_errors = 0;
    read_bank = 0;
    desc0 = '0;
    desc1 = '0;
    half_release = '0;
    expected_words = 0;
    for (int i = 0; i < candidates; i++) begin
      expected_words += descriptors[i][5] ? 128 : 240;
    end
    repeat (10) @(posedge clk);
    started <= 1'b1;
    timeout = (candidates + 2) * FRAME_CYCLES;
    while (read_candidate < candidates && timeout > 0) begin
      @(posedge clk);
      timeout--;
    end
    repeat (40) @(posedge clk);
    if (busy) begin
      busy_errors++;
      $display("busy still high after the last candidate");
    end
    $display("chest %s: %0d candidates, %0d words checked, %0d mismatches, %0d busy errors",
             folder, candidates, checked, errors, busy_errors);
    if (timeout == 0 || errors != 0 || busy_errors != 0 || checked != expected_words) begin
      $display("BENCH FAIL");
      $fatal(1, "chest unit bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
