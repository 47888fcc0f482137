module afe_fifo_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real AFE_PERIOD  = 15.0;
  localparam int  CHIPS       = 400;
  localparam int  OFFSETS     = 3;
  localparam int  PHASES      = 4;

  logic        clk_core   = 1'b0;
  logic        clk_afe    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_afe_n  = 1'b0;
  logic        afe_valid  = 1'b0;
  logic [7:0]  afe_i      = '0;
  logic [7:0]  afe_q      = '0;
  logic        iq_swap    = 1'b0;
  logic        chip_valid;
  logic [31:0] chip_data;
  logic        afe_clear;
  logic        fifo_overflow;

  afe_fifo dut (
    .clk_afe       (clk_afe),
    .afe_rst_n     (rst_afe_n),
    .core_reset_n  (rst_core_n),
    .clk_core      (clk_core),
    .core_rst_n    (rst_core_n),
    .afe_reset_n   (rst_afe_n),
    .scan_en       (1'b0),
    .afe_valid     (afe_valid),
    .afe_i         (afe_i),
    .afe_q         (afe_q),
    .iq_swap       (iq_swap),
    .chip_valid    (chip_valid),
    .chip_data     (chip_data),
    .afe_clear     (afe_clear),
    .fifo_overflow (fifo_overflow)
  );

  // clk_afe starts off the core edges so that no two edges meet
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(AFE_PERIOD / 2) clk_afe = ~clk_afe;
  end

  // chip words are {Q1, I1, Q0, I0}
  function automatic logic [31:0] exchanged(input logic [31:0] word);
    return {word[23:16], word[31:24], word[7:0], word[15:8]};
  endfunction

  int          errors = 0;
  logic [31:0] expected[$];

  task automatic error(input string text);
    errors++;
    if (errors <= 10) $display("afe_fifo_tb: ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // reset
  logic started = 1'b0;

  initial begin
    #40;
    rst_core_n = 1'b1;
    rst_afe_n  = 1'b1;
    repeat (20) @(posedge clk_afe);
    started = 1'b1;
  end

  // AFE samples, with gaps also between the two samples of a chip
  int sent = 0;

  initial begin
    int         cycle = 0;
    logic [7:0] first_i;
    logic [7:0] first_q;

    wait (started);
    while (sent < 2 * CHIPS) begin
      @(negedge clk_afe);
      cycle++;
      if (cycle % 5 == 2 || cycle % 11 == 0) begin
        afe_valid = 1'b0;
      end else begin
        afe_valid = 1'b1;
        afe_i     = 8'(sent * 37 + 5);
        afe_q     = afe_i ^ 8'h5A;
        if (sent % 2 == 0) begin
          first_i = afe_i;
          first_q = afe_q;
        end else begin
          expected.push_back({afe_q, afe_i, first_q, first_i});
        end
        sent++;
      end
    end
    @(negedge clk_afe);
    afe_valid = 1'b0;
  end

  // read-out and hold checks
  int   loads     = 0;
  real  last_load = 0.0;
  logic swap_at_edge;

  initial begin
    logic [31:0] held;
    logic [31:0] word;
    logic [31:0] want;
    real         edge_time;

    wait (started);
    held = chip_data;
    forever begin
      @(posedge clk_core);
      edge_time    = $realtime;
      swap_at_edge = iq_swap;
      #0.5;
      if (chip_valid) begin
        if (expected.size() == 0) begin
          error("chip read out with no chip written");
        end else begin
          word = expected.pop_front();
          want = swap_at_edge ? exchanged(word) : word;
          if (chip_data !== want) begin
            error($sformatf("chip %0d read out as %08h, expected %08h with iq_swap %0d",
                            loads, chip_data, want, swap_at_edge));
          end
        end
        loads++;
        last_load = edge_time;
      end else if (chip_data !== held) begin
        error($sformatf("chip_data changed without a read-out, %08h to %08h", held, chip_data));
      end
      held = chip_data;

      // just ahead of the next edge
      #(CORE_PERIOD - 1.0);
      if (chip_data !== held) begin
        error($sformatf("chip_data changed without a read-out, %08h to %08h", held, chip_data));
      end
      held = chip_data;

      if (fifo_overflow) error("fifo_overflow asserted");
    end
  end

  // iq_swap toggles at every core cycle after a read-out and at three points within the cycle
  real offset_ns[OFFSETS] = '{1.0, CORE_PERIOD / 2, CORE_PERIOD - 1.0};
  int  hits[PHASES][OFFSETS];
  int  toggles = 0;

  initial begin
    int phase;

    wait (started);
    forever begin
      repeat (1 + toggles % 5) @(posedge clk_core);
      #(offset_ns[toggles % OFFSETS]);
      iq_swap = ~iq_swap;
      if (loads > 0) begin
        phase = int'($floor(($realtime - last_load) / CORE_PERIOD));
        if (phase < PHASES) hits[phase][toggles % OFFSETS]++;
      end
      toggles++;
    end
  end

  // end of test
  initial begin
    int missing = 0;

    wait (started);
    fork
      wait (sent == 2 * CHIPS && expected.size() == 0);
      #(CHIPS * 6 * AFE_PERIOD);
    join_any
    repeat (4) @(posedge clk_core);

    if (loads != CHIPS) error($sformatf("%0d of %0d chips read out", loads, CHIPS));
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        if (hits[phase][offset] == 0) begin
          missing++;
          error($sformatf("no iq_swap toggle %0.2f ns into core cycle %0d after a read-out",
                          offset_ns[offset], phase));
        end
      end
    end

    if (errors == 0) begin
      $display("afe_fifo_tb: PASS, %0d chips, %0d iq_swap toggles over %0d phases", loads, toggles,
               PHASES * OFFSETS - missing);
    end else begin
      $display("afe_fifo_tb: FAIL, %0d errors in %0d chips", errors, loads);
    end
    $finish;
  end

endmodule
