module eqrx_tb;

  logic        clk_core;
  logic        clk_afe;
  logic        clk_reg;
  logic        rst_core_n;
  logic        rst_afe_n;
  logic        rst_reg_n;
  logic        afe_valid;
  logic [7:0]  afe_i;
  logic [7:0]  afe_q;
  logic [7:0]  mac_data;
  logic        mac_valid;
  logic        mac_last;
  logic        mac_error;
  logic        mac_ready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_core_in;
  logic [7:0]  scan_core_out;
  logic        scan_reg_in;
  logic        scan_reg_out;
  logic        scan_afe_in;
  logic        scan_afe_out;

  eqrx dut (.*);

  afe_source u_afe (
    .clk_afe   (clk_afe),
    .afe_valid (afe_valid),
    .afe_i     (afe_i),
    .afe_q     (afe_q)
  );

  mac_monitor u_mac (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .mac_data   (mac_data),
    .mac_valid  (mac_valid),
    .mac_last   (mac_last),
    .mac_error  (mac_error),
    .mac_ready  (mac_ready)
  );

  reg_host u_reg (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq)
  );

  // register map
  localparam logic [7:0] ID          = 8'h00;
  localparam logic [7:0] CTRL        = 8'h01;
  localparam logic [7:0] STATUS      = 8'h02;
  localparam logic [7:0] IRQ_EN      = 8'h03;
  localparam logic [7:0] FRAME_BYTES = 8'h04;
  localparam logic [7:0] LAG         = 8'h05;
  localparam logic [7:0] DETECT      = 8'h06;
  localparam logic [7:0] LOOP        = 8'h07;
  localparam logic [7:0] REF_AMP     = 8'h08;
  localparam logic [7:0] SOFT_SHIFT  = 8'h09;
  localparam logic [7:0] STATE       = 8'h0A;
  localparam logic [7:0] FILL        = 8'h0B;
  localparam logic [7:0] FRAMES      = 8'h0C;
  localparam logic [7:0] AFE_CFG     = 8'h0D;
  localparam logic [7:0] SNAP        = 8'h10;
  localparam logic [7:0] CHIPS_LO    = 8'h11;
  localparam logic [7:0] CHIPS_HI    = 8'h12;
  localparam logic [7:0] CYCLES_LO   = 8'h13;
  localparam logic [7:0] CYCLES_HI   = 8'h14;
  localparam logic [7:0] TAP_SEL     = 8'h18;
  localparam logic [7:0] TAP_I       = 8'h19;
  localparam logic [7:0] TAP_Q       = 8'h1A;
  localparam logic [7:0] CAP_ADDR    = 8'h1C;
  localparam logic [7:0] CAP_LO      = 8'h1D;
  localparam logic [7:0] CAP_HI      = 8'h1E;

  // STATUS bits
  localparam int FIFO_OVF    = 0;
  localparam int RING_OVF    = 1;
  localparam int OUT_OVR     = 2;
  localparam int FRAME_DONE  = 3;
  localparam int SFD_TIMEOUT = 4;
  localparam int AFE_ABORT   = 5;
  localparam int TRACE_LOSS  = 6;
  localparam int LAG_LATE    = 7;

  // an aborted frame may or may not count as done, so FRAME_DONE is masked there
  localparam logic [15:0] NOT_DONE = 16'h00F7;

  localparam int TAPS = 8;
  localparam int CENTER = TAPS / 2;
  localparam int FIFO_PAIRS = 16;
  localparam int BANK_CYCLES = 4096;
  localparam int STALL_LIMIT = 7783;
  localparam int QUEUE_STALL_LIMIT = 10220;
  localparam realtime RESET_NS = 100.0;

  // ramp chips of the IQ_SWAP switch test, and the chip of two_frames at
  // which IQ_SWAP is written, inside the first frame's payload (chips 460
  // to 1507)
  localparam int SWITCH_CHIPS = 64;
  localparam int SWITCH_AFTER = 24;
  localparam int PAYLOAD_CHIP = 900;

  string test;
  int seed;
  int unsigned random_state;
  real core_period;
  real core_half;
  bit core_held;
  int afe_period_ps;
  int reg_period_ps;
  realtime watchdog_ns;
  int errors;
  int checks;

  // case data
  logic [31:0] head [12];
  logic [9:0] mac_words [4096];
  logic [9:0] trace_words [8192];
  logic [9:0] frame_words [4096];
  logic [31:0] tap_words [TAPS];
  logic [31:0] marks [2];
  int stim_words;
  int mac_count;
  int trace_count;
  int frames_expected;
  int payload_chips;

  realtime core_release;
  int frames_seen;

  typedef struct {
    logic [7:0]  addr;
    logic [15:0] reset;
    logic [15:0] mask;
  } field_t;

  initial begin
    clk_core = 1'b0;
    clk_afe = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b1;
    rst_afe_n = 1'b1;
    rst_reg_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_core_in = '0;
    scan_reg_in = 1'b0;
    scan_afe_in = 1'b0;
    errors = 0;
    checks = 0;
    frames_seen = 0;
    core_release = 0;
    core_held = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic void check(input bit ok, input string text);
    checks++;
    if (ok) begin
      $display("ok: %s", text);
    end else begin
      errors++;
      $display("BENCH FAIL: %s at %0t", text, $realtime);
    end
  endfunction

  // clocks
  task automatic run_core_clock(input int phase_ps);
    #(real'(phase_ps) / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(core_half);
      clk_core = 1'b0;
      #(core_half);
      // stopped low while core_held is set
      wait (!core_held);
    end
  endtask

  task automatic run_afe_clock(input int phase_ps);
    int high_ps;
    #(real'(phase_ps) / 1000.0);
    forever begin
      high_ps = afe_period_ps / 2;
      clk_afe = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_afe = 1'b0;
      #(real'(afe_period_ps - high_ps) / 1000.0);
    end
  endtask

  task automatic run_reg_clock(input int phase_ps);
    #(real'(phase_ps) / 1000.0);
    forever begin
      clk_reg = 1'b1;
      #(real'(reg_period_ps / 2) / 1000.0);
      clk_reg = 1'b0;
      #(real'(reg_period_ps - reg_period_ps / 2) / 1000.0);
    end
  endtask

  // the AFE runs at half the core rate, offset in parts per million
  task automatic set_afe_offset(input int ppm);
    afe_period_ps = int'(2000.0 * core_period * 1.0e6 / (1.0e6 + real'(ppm)) + 0.5);
    $display("clk_afe period %0d ps", afe_period_ps);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic afe_cycles(input int count);
    repeat (count) @(posedge clk_afe);
  endtask

  // registers
  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    u_reg.write(addr, data);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    u_reg.read(addr, data);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [15:0] mask,
                            input logic [15:0] value, input string text);
    logic [15:0] data;
    reg_read(addr, data);
    check((data & mask) === (value & mask),
          $sformatf("%s: register %02h reads %04h, expected %04h (mask %04h)",
                    text, addr, data, value, mask));
  endtask

  task automatic clear_status();
    reg_write(STATUS, 16'h00FF);
  endtask

  task automatic snapshot(output longint chips, output longint cycles);
    reg_write(SNAP, 16'h0001);
    read_counters(chips, cycles);
  endtask

  task automatic read_counters(output longint chips, output longint cycles);
    logic [15:0] low;
    logic [15:0] high;
    reg_read(CHIPS_LO, low);
    reg_read(CHIPS_HI, high);
    chips = longint'({high, low});
    reg_read(CYCLES_LO, low);
    reg_read(CYCLES_HI, high);
    cycles = longint'({high, low});
  endtask

  // resets
  task automatic pulse_resets(input bit core, input bit afe, input bit port, input realtime length);
    if (core) rst_core_n = 1'b0;
    if (afe) rst_afe_n = 1'b0;
    if (port) rst_reg_n = 1'b0;
    #(length);
    if (core) begin
      rst_core_n = 1'b1;
      core_release = $realtime;
    end
    if (afe) rst_afe_n = 1'b1;
    if (port) rst_reg_n = 1'b1;
  endtask

  // all resets together, then the write side is given time to accept samples
  task automatic reset_quiet();
    pulse_resets(1'b1, 1'b1, 1'b1, RESET_NS);
    afe_cycles(10);
    @(posedge clk_reg);
  endtask

  // the first reset of every run, released in a random order; the resets
  // start high so that the reset synchronizers have risen before they are
  // asserted, because a flop on a gated clock only sees a falling reset edge
  task automatic start_run();
    realtime release_core;
    realtime release_afe;
    realtime release_reg;
    #(real'(random_range(70000, 90000)) / 1000.0);
    rst_core_n = 1'b0;
    rst_afe_n = 1'b0;
    rst_reg_n = 1'b0;
    release_core = real'(random_range(101000, 400000)) / 1000.0;
    release_afe = real'(random_range(101000, 400000)) / 1000.0;
    release_reg = real'(random_range(101000, 400000)) / 1000.0;
    fork
      begin
        #(release_core);
        rst_core_n = 1'b1;
        core_release = $realtime;
      end
      begin
        #(release_afe);
        rst_afe_n = 1'b1;
      end
      begin
        #(release_reg);
        rst_reg_n = 1'b1;
      end
    join
    afe_cycles(10);
    @(posedge clk_reg);
  endtask

  // cases
  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    $readmemh({base, ".head.hex"}, head);
    stim_words = int'(head[0]);
    mac_count = int'(head[1]);
    trace_count = int'(head[2]);
    frames_expected = int'(head[10]);
    payload_chips = 4 * (8 * int'(head[3]) + 6);
    u_afe.load({base, ".stim.hex"}, stim_words);
    if (mac_count > 0) begin
      $readmemh({base, ".mac.hex"}, mac_words, 0, mac_count - 1);
    end
    if (trace_count > 0) begin
      $readmemh({base, ".trace.hex"}, trace_words, 0, trace_count - 1);
    end
    if (name == "overflow") begin
      $readmemh({base, ".frame.hex"}, frame_words, 0, int'(head[3]) - 1);
    end
    if (name == "trace" || name == "saturation") begin
      $readmemh({base, ".taps.hex"}, tap_words);
    end
    if (name == "queue") begin
      $readmemh({base, ".marks.hex"}, marks, 0, 0);
    end
    if (name == "stall_end") begin
      $readmemh({base, ".marks.hex"}, marks, 0, 1);
    end
    if (name == "stall_jobs") begin
      $readmemh({base, ".marks.hex"}, marks, 0, 1);
    end
    $display("case %s: %0d stimulus words, %0d MAC words, %0d trace words, FRAME_BYTES %0d",
             name, stim_words, mac_count, trace_count, head[3]);
  endtask

  task automatic configure(input logic [15:0] ctrl);
    reg_write(FRAME_BYTES, head[3][15:0]);
    reg_write(LAG, head[4][15:0]);
    reg_write(DETECT, head[5][15:0]);
    reg_write(LOOP, head[6][15:0]);
    reg_write(REF_AMP, head[7][15:0]);
    reg_write(SOFT_SHIFT, head[8][15:0]);
    reg_write(CTRL, ctrl);
  endtask

  task automatic expect_mac();
    for (int k = 0; k < mac_count; k++) begin
      u_mac.expect_word(mac_words[k]);
    end
  endtask

  task automatic expect_trace();
    for (int k = 0; k < trace_count; k++) begin
      u_mac.expect_word(trace_words[k]);
    end
  endtask

  // length of the case's second frame, from its expected MAC words
  function automatic int second_frame_bytes();
    int ends;
    int count;
    ends = 0;
    count = 0;
    for (int k = 0; k < mac_count && ends < 2; k++) begin
      count += int'(ends == 1);
      ends += int'(mac_words[k][8]);
    end
    return count;
  endfunction

  task automatic expect_frame();
    for (int k = 0; k < int'(head[3]); k++) begin
      u_mac.expect_word(frame_words[k]);
    end
  endtask

  // word index of the second sample of payload chip p, for a case whose
  // stimulus ends with its only frame's last chip and then idle chips
  function automatic int payload_word(input int p, input int idle_after = 0);
    int samples;
    samples = u_afe.sample_word.size();
    return u_afe.sample_word[samples - 2 * (payload_chips - p + idle_after) + 1];
  endfunction

  // wait for every expected MAC word; limit in core cycles
  task automatic wait_mac(input int limit, input string text);
    int cycles;
    cycles = 0;
    while (u_mac.expected.size() > 0 && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    check(u_mac.expected.size() == 0 && u_mac.mismatches == 0,
          $sformatf("%s: %0d MAC words received, %0d missing, %0d wrong",
                    text, u_mac.received, u_mac.expected.size(), u_mac.mismatches));
    u_mac.expected.delete();
  endtask

  // the position is rewound here because the forked pass starts later
  task automatic start_stimulus();
    u_afe.position = 0;
    fork
      u_afe.play();
    join_none
  endtask

  task automatic play_case(input int limit, input string text);
    u_afe.play();
    wait_mac(limit, text);
  endtask

  task automatic check_frames(input int added, input string text);
    logic [15:0] data;
    reg_read(FRAMES, data);
    frames_seen += added;
    check(data == 16'(frames_seen),
          $sformatf("%s: FRAMES reads %0d, expected %0d", text, data, frames_seen));
  endtask

  task automatic check_status(input logic [15:0] expected, input string text);
    logic [15:0] data;
    reg_read(STATUS, data);
    check(data[7:0] == expected[7:0],
          $sformatf("%s: STATUS reads %02h, expected %02h", text, data[7:0], expected[7:0]));
    clear_status();
  endtask

  // reg_irq must reach level within limit clk_reg cycles
  task automatic check_irq(input logic level, input int limit, input string text);
    int cycles;
    u_reg.wait_irq(level, limit, cycles);
    check(reg_irq === level,
          $sformatf("%s: reg_irq %0b after %0d clk_reg cycles (limit %0d)", text, reg_irq, cycles, limit));
  endtask

  task automatic wait_frame_end(input int count, input int limit);
    int cycles;
    cycles = 0;
    while (u_mac.frame_ends < count && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
  endtask

  // zero samples give no detector hit, because M > 4 THRESH E fails with
  // both at zero
  task automatic play_zeros(input int chips);
    repeat (2 * chips) begin
      u_afe.drive(17'h10000);
    end
    u_afe.drive('0);
  endtask

  // a frame's last tap updates are written only in slots that carry a chip,
  // and the reader takes a chip only with LAG chips behind it, so LAG zero
  // chips more are played before the taps are read
  task automatic check_taps(input string text);
    logic [15:0] tap_i;
    logic [15:0] tap_q;
    play_zeros(int'(head[4]) + 16);
    core_cycles(200);
    for (int tap = 0; tap < TAPS; tap++) begin
      reg_write(TAP_SEL, 16'(tap));
      reg_read(TAP_I, tap_i);
      reg_read(TAP_Q, tap_q);
      check({tap_i, tap_q} == tap_words[tap],
            $sformatf("%s: tap %0d reads %0d %0d, model %0d %0d", text, tap, $signed(tap_i), $signed(tap_q),
                      $signed(tap_words[tap][31:16]), $signed(tap_words[tap][15:0])));
    end
  endtask

  // clk_core stops low once its current cycle is over, and the register
  // host does not count the stop against the access limit
  task automatic stop_core();
    core_held = 1'b1;
    u_reg.core_paused = 1'b1;
  endtask

  task automatic start_core();
    core_held = 1'b0;
    u_reg.core_paused = 1'b0;
  endtask

  task automatic wait_first_byte(input int limit, input string text);
    int cycles;
    cycles = 0;
    while (u_mac.received == 0 && mac_valid !== 1'b1 && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    check(cycles < limit, $sformatf("%s: first byte after %0d cycles", text, cycles));
  endtask

  // runs
  task automatic run_workload();
    longint chips [2];
    longint cycles [2];
    longint per_kchip;
    start_run();
    load_case("workload");
    configure(head[9][15:0]);
    u_mac.clear();
    expect_mac();

    start_stimulus();
    wait (u_afe.position >= stim_words / 4);
    snapshot(chips[0], cycles[0]);
    wait (u_afe.position >= stim_words * 17 / 20);
    snapshot(chips[1], cycles[1]);
    wait (u_afe.position == stim_words);
    wait_mac(30000, "workload frame");

    per_kchip = chips[1] > chips[0] ? 1000 * (cycles[1] - cycles[0]) / (chips[1] - chips[0]) : 0;
    $display("snapshots: %0d chips in %0d cycles", chips[1] - chips[0], cycles[1] - cycles[0]);
    $display("FIGURE cycles_per_kchip %0d", per_kchip);
    check(per_kchip >= 3960 && per_kchip <= 4000,
          $sformatf("workload: %0d cycles per 1000 chips, limit 3960 to 4000", per_kchip));
    check_frames(frames_expected, "workload");
    check_status(16'(1 << FRAME_DONE), "workload");
  endtask

  task automatic run_trace();
    logic [15:0] data;
    int count;
    bit ok;
    start_run();
    load_case("trace");
    configure(head[9][15:0] | 16'h0002);

    // rst_core_n in the payload, once the taps, the carrier loop, the power
    // and energy sums and the output FIFO all hold frame data; the records
    // up to the reset are the first words of the case
    u_mac.clear();
    u_mac.collect = 1'b1;
    start_stimulus();
    wait (u_afe.position >= stim_words * 3 / 5);
    u_afe.stop = 1'b1;
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    u_mac.collect = 1'b0;
    count = u_mac.collected.size();
    ok = count > 4 * 256 && count <= trace_count;
    for (int k = 0; ok && k < count; k++) begin
      ok &= u_mac.collected[k] == trace_words[k];
    end
    check(ok, $sformatf("trace: %0d words before rst_core_n in the payload, all as expected", count));
    afe_cycles(10);

    // the whole frame again, bit-exact, from the state the reset left. The
    // settings are changed once the first record is out, which shows that the
    // frame has taken its copy, and only the next frame may use them.
    configure(head[9][15:0] | 16'h0002);
    u_mac.clear();
    expect_trace();
    start_stimulus();
    wait_first_byte(30000, "trace: first record");
    reg_write(LOOP, 16'hC8A2);
    reg_write(REF_AMP, 16'd1500);
    reg_write(SOFT_SHIFT, 16'd2);
    reg_write(CTRL, head[9][15:0]);
    count = u_mac.received;
    check(count < trace_count / 2,
          $sformatf("trace: LOOP, REF_AMP, SOFT_SHIFT and CTRL written with %0d of %0d words out", count, trace_count));
    wait (u_afe.position == stim_words);
    wait_mac(30000, "trace records after rst_core_n in a payload, settings written during the frame");
    reg_write(LOOP, head[6][15:0]);
    reg_write(REF_AMP, head[7][15:0]);
    reg_write(SOFT_SHIFT, head[8][15:0]);

    // FRAMES and FRAME_DONE are not defined for a trace frame
    reg_read(STATUS, data);
    check((data[7:0] & ~8'(1 << FRAME_DONE)) == 8'h00, $sformatf("trace: STATUS reads %02h, no error bit", data[7:0]));
    clear_status();
    reg_read(FRAMES, data);
    frames_seen = int'(data);

    reg_write(CTRL, head[9][15:0]);
    u_mac.clear();
    expect_mac();
    play_case(30000, "same frame decoded with CTRL.TRACE clear");
    check_frames(frames_expected, "trace, second pass");
    check_status(16'(1 << FRAME_DONE), "trace, second pass");

    trace_loss();
    trace_saturation();
  endtask

  // samples near full scale, REF_AMP 2047 and a fast carrier loop drive y, z,
  // eps, W and freq into saturation
  task automatic trace_saturation();
    logic [15:0] data;
    load_case("saturation");
    configure(head[9][15:0] | 16'h0002);
    u_mac.clear();
    expect_trace();
    play_case(30000, "trace records with every saturation reached");
    reg_read(STATUS, data);
    check((data[7:0] & ~8'(1 << FRAME_DONE)) == 8'h00,
          $sformatf("saturation: STATUS reads %02h, no error bit", data[7:0]));
    clear_status();
    check_taps("saturation");
  endtask

  // collected words from first on, as whole records of the case in order; a
  // record that follows dropped ones carries mac_error on its byte 3
  task automatic check_records(input int first, output int last, output int dropped, output bit ok);
    logic [9:0] record [4];
    int expected_index;
    int found;
    int count;
    count = u_mac.collected.size();
    ok = (count - first) % 4 == 0 && count > first;
    expected_index = 0;
    dropped = 0;
    last = -1;
    for (int k = first; ok && k < count; k += 4) begin
      for (int j = 0; j < 4; j++) begin
        record[j] = u_mac.collected[k + j];
        ok &= record[j][8] == (j == 3);
        ok &= j == 3 || !record[j][9];
      end
      found = -1;
      for (int m = expected_index; m < trace_count / 4 && found < 0; m++) begin
        if (record[0] == trace_words[4 * m] && record[1] == trace_words[4 * m + 1]
            && record[2] == trace_words[4 * m + 2] && record[3][8:0] == trace_words[4 * m + 3][8:0]) begin
          found = m;
        end
      end
      ok &= found >= 0 && record[3][9] == (found > expected_index);
      dropped += found - expected_index;
      expected_index = found + 1;
      last = found;
    end
  endtask

  // collect until the link has been quiet for 4000 cycles
  task automatic collect_all();
    int count;
    u_mac.collect = 1'b1;
    count = -1;
    while (count != u_mac.collected.size()) begin
      count = u_mac.collected.size();
      core_cycles(4000);
    end
    u_mac.collect = 1'b0;
  endtask

  // records dropped while mac_ready is low; the records that leave are
  // whole, in order, and the first one after a gap carries mac_error
  task automatic trace_loss();
    int last;
    int dropped;
    bit ok;

    reg_write(CTRL, head[9][15:0] | 16'h0002);
    u_mac.clear();
    u_mac.collect = 1'b1;
    start_stimulus();
    wait (u_afe.position >= stim_words / 2);
    u_mac.stall(300);
    wait (u_afe.position == stim_words);
    collect_all();

    check_records(0, last, dropped, ok);
    check(ok && dropped > 0,
          $sformatf("trace with mac_ready low for 300 cycles: %0d records out, %0d dropped, whole and in order",
                    u_mac.collected.size() / 4, dropped));
    expect_reg(STATUS, NOT_DONE, 16'(1 << TRACE_LOSS), "trace with mac_ready low: STATUS.TRACE_LOSS alone");
    clear_status();
    reg_write(CTRL, head[9][15:0]);
  endtask

  task automatic run_offset();
    start_run();
    load_case("offset");
    configure(head[9][15:0]);

    set_afe_offset(1000);
    u_mac.clear();
    expect_mac();
    play_case(30000, "clk_afe 0.1% fast with afe_valid gaps");
    check_frames(frames_expected, "offset fast");
    check_status(16'(1 << FRAME_DONE), "offset fast");

    set_afe_offset(-1000);
    u_mac.clear();
    expect_mac();
    play_case(30000, "clk_afe 0.1% slow with afe_valid gaps");
    check_frames(frames_expected, "offset slow");
    check_status(16'(1 << FRAME_DONE), "offset slow");

    full_lag(0);
    full_lag(-50);
  endtask

  // two 8-byte frames back to back at LAG 511, and LAG + 64 chips after
  // them, so the reader meets each frame's pad chips while chips still
  // arrive; a clk_afe that is not fast must never fill the ring
  task automatic full_lag(input int ppm);
    string label;
    label = $sformatf("LAG 511, frames back to back, clk_afe %0d ppm", ppm);
    load_case("full_lag");
    configure(head[9][15:0]);
    set_afe_offset(ppm);
    u_mac.clear();
    expect_mac();
    play_case(30000, label);
    check_frames(frames_expected, label);
    check_status(16'(1 << FRAME_DONE), label);
  endtask

  task automatic run_overflow();
    int edges;
    start_run();
    load_case("overflow");
    configure(head[9][15:0]);
    reg_write(IRQ_EN, 16'(1 << RING_OVF));
    check(reg_irq === 1'b0, "overflow: reg_irq low before the frame");

    set_afe_offset(50000);
    u_mac.clear();
    expect_mac();
    start_stimulus();
    wait_frame_end(1, 40000);
    check(u_mac.frame_ends == 1, "overflow: the aborted frame ends on the MAC link");

    // reg_irq follows STATUS within 6 clk_reg cycles of the terminating byte
    edges = 0;
    while (reg_irq !== 1'b1 && edges < 7) begin
      @(posedge clk_reg);
      edges++;
    end
    check(reg_irq === 1'b1,
          $sformatf("overflow: reg_irq high %0d clk_reg cycles after the terminating byte", edges));
    wait (u_afe.position == stim_words);
    wait_mac(20000, "overflow: terminating byte 0x00 with mac_last and mac_error");
    expect_reg(STATUS, NOT_DONE, 16'(1 << RING_OVF), "overflow: STATUS.RING_OVF alone");
    check_frames(frames_expected, "overflow");
    reg_write(STATUS, 16'(1 << RING_OVF));
    check_irq(1'b0, 6, "overflow: reg_irq after STATUS.RING_OVF is cleared");

    // the ring recovers at the nominal rate
    set_afe_offset(0);
    u_mac.clear();
    expect_frame();
    play_case(30000, "overflow case decoded at the nominal clk_afe");
    check_frames(1, "overflow, nominal clk_afe");
    check_status(16'(1 << FRAME_DONE), "overflow, nominal clk_afe");

    fifo_frame();
    for (int dropped = 1; dropped <= 4; dropped++) begin
      fifo_drops(dropped);
    end
    fifo_clear_race();
  endtask

  // clk_core is stopped for 1.5 us in the frame's last bank while the AFE
  // keeps sending. The frame is not aborted. It counts the chips that were
  // stored, and the bytes that the traceback of the bank before the last one
  // decodes are still the model's.
  task automatic fifo_frame();
    int steps;
    int last_bank;
    int exact;
    int stop_word;
    int count;
    int differ;
    bit ok;

    load_case("mac_stall");
    configure(head[9][15:0]);
    reg_write(IRQ_EN, 16'(1 << FIFO_OVF));
    check_irq(1'b0, 6, "FIFO overflow: reg_irq low before the frame");

    steps = 8 * int'(head[3]) + 6;
    last_bank = (steps - 1) / 256;
    exact = 32 * (last_bank - 1);
    stop_word = payload_word(4 * 256 * last_bank + 16, 64);
    u_mac.clear();
    u_mac.collect = 1'b1;
    start_stimulus();
    wait (u_afe.position >= stop_word);
    @(negedge clk_core);
    stop_core();
    #(1500.0);
    start_core();

    // the write side sees the core's reads only through its own
    // synchronizer, so pairs are still dropped a few clk_afe cycles after
    // the restart
    check_irq(1'b1, 12, "FIFO overflow: reg_irq after clk_core restarts");
    wait (u_afe.position == stim_words);
    collect_all();

    count = u_mac.collected.size();
    ok = count == int'(head[3]);
    differ = 0;
    for (int k = 0; ok && k < count; k++) begin
      if (k < exact) begin
        ok &= u_mac.collected[k] == mac_words[k];
      end else begin
        ok &= u_mac.collected[k][9:8] == {1'b0, k == count - 1};
      end
      differ += int'(u_mac.collected[k] != mac_words[k]);
    end
    check(ok, $sformatf("FIFO overflow in the last bank: %0d bytes, the first %0d as the model's, mac_last on the last, no mac_error (%0d differ from the model)",
                        count, exact, differ));
    check_frames(1, "FIFO overflow");
    expect_reg(STATUS, 16'h00FF, 16'((1 << FIFO_OVF) | (1 << FRAME_DONE)), "FIFO overflow: STATUS.FIFO_OVF and FRAME_DONE");
    reg_write(STATUS, 16'(1 << FIFO_OVF));
    check_irq(1'b0, 6, "FIFO overflow: reg_irq after the W1C of FIFO_OVF");
    expect_reg(STATUS, 16'h00FF, 16'(1 << FRAME_DONE), "FIFO overflow: W1C of FIFO_OVF keeps FRAME_DONE");
    clear_status();
  endtask

  // ramp samples into a stopped core until the given number of pairs is
  // dropped, with the AFE quiet again before the restart; the FIFO must be
  // empty at the stop
  task automatic overfill(input int dropped);
    stop_core();
    u_afe.ramp(0, 2 * (FIFO_PAIRS + dropped));
    afe_cycles(4);
    start_core();
  endtask

  // the core reads a pair every two cycles once the write pointer has crossed
  task automatic wait_fifo_empty();
    core_cycles(2 * FIFO_PAIRS + 16);
  endtask

  task automatic fifo_drops(input int dropped);
    logic [31:0] word;
    int offered;
    int chips [4];
    int sample;
    bit ok;
    string label;

    label = $sformatf("%0d dropped pairs with clk_core stopped", dropped);
    offered = 2 * (FIFO_PAIRS + dropped);
    reset_quiet();
    reg_write(IRQ_EN, 16'(1 << FIFO_OVF));
    @(negedge clk_core);
    overfill(dropped);
    check_irq(1'b1, 8, {label, ": reg_irq after the restart"});

    // eight more pairs once the FIFO has drained
    afe_cycles(20);
    u_afe.ramp(offered, 16);
    afe_cycles(12);
    expect_reg(FILL, 16'h03FF, 16'(FIFO_PAIRS + 8), {label, ": FILL"});
    chips = '{0, FIFO_PAIRS - 1, FIFO_PAIRS, FIFO_PAIRS + 7};
    ok = 1'b1;
    foreach (chips[k]) begin
      sample = chips[k] < FIFO_PAIRS ? 2 * chips[k] : offered + 2 * (chips[k] - FIFO_PAIRS);
      read_ring(chips[k], word);
      ok &= word == ramp_chip(sample);
    end
    check(ok, {label, ": the ring holds the first 16 pairs, then the pairs after the restart"});
    expect_reg(STATUS, 16'h00FF, 16'(1 << FIFO_OVF), {label, ": STATUS.FIFO_OVF alone"});
    reg_write(STATUS, 16'(1 << FIFO_OVF));
    check_irq(1'b0, 6, {label, ": reg_irq after the W1C"});
    expect_reg(STATUS, 16'h00FF, 16'h0000, {label, ": STATUS after the W1C"});
  endtask

  // The W1C of FIFO_OVF is taken at a clk_reg edge, and clk_core is stopped
  // after a number of its own edges while one pair is dropped, so the clear
  // and the event both finish after the restart, one core cycle closer at
  // each step. The core edges that each needs before it shows at reg_irq are
  // counted first, with clk_core stopped for every reading. Both counts hold
  // the same path from STATUS to reg_irq, so their difference is the step at
  // which the two meet in one cycle, and the bit must read set from there on.
  task automatic fifo_clear_race();
    logic [15:0] data;
    bit outcome [16];
    int clear_edges;
    int event_edges;
    int first_set;
    int changes;

    reset_quiet();
    reg_write(IRQ_EN, 16'(1 << FIFO_OVF));

    // edges after the request edge until the clear shows at reg_irq
    clear_edges = -1;
    for (int edges = 0; edges < 16 && clear_edges < 0; edges++) begin
      @(negedge clk_core);
      overfill(1);
      check_irq(1'b1, 8, $sformatf("clear latency, %0d edges: reg_irq before the W1C", edges));
      wait_fifo_empty();
      fork
        reg_write(STATUS, 16'(1 << FIFO_OVF));
        begin
          wait (reg_req === 1'b1);
          @(posedge clk_reg);
          repeat (edges) @(posedge clk_core);
          stop_core();
          repeat (4) @(posedge clk_reg);
          if (reg_irq === 1'b0) begin
            clear_edges = edges;
          end
          start_core();
        end
      join
      check_irq(1'b0, 8, $sformatf("clear latency, %0d edges: reg_irq after the W1C", edges));
    end

    // edges after the restart until the event shows at reg_irq
    event_edges = -1;
    for (int edges = 1; edges < 16 && event_edges < 0; edges++) begin
      wait_fifo_empty();
      @(negedge clk_core);
      stop_core();
      u_afe.ramp(0, 2 * (FIFO_PAIRS + 1));
      afe_cycles(4);
      start_core();
      repeat (edges) @(posedge clk_core);
      stop_core();
      repeat (4) @(posedge clk_reg);
      if (reg_irq === 1'b1) begin
        event_edges = edges;
      end
      start_core();
      check_irq(1'b1, 8, $sformatf("event latency, %0d edges: reg_irq after the restart", edges));
      clear_status();
      check_irq(1'b0, 8, $sformatf("event latency, %0d edges: reg_irq after the W1C", edges));
    end
    check(clear_edges > 0 && event_edges > 0,
          $sformatf("clear race: reg_irq falls %0d core edges after the W1C request and rises %0d after the restart",
                    clear_edges, event_edges));

    foreach (outcome[step]) begin
      wait_fifo_empty();
      @(negedge clk_core);
      overfill(1);
      expect_reg(STATUS, 16'h00FF, 16'(1 << FIFO_OVF), $sformatf("clear race, step %0d: FIFO_OVF set before the W1C", step));
      wait_fifo_empty();
      fork
        reg_write(STATUS, 16'(1 << FIFO_OVF));
        begin
          wait (reg_req === 1'b1);
          @(posedge clk_reg);
          repeat (step) @(posedge clk_core);
          overfill(1);
        end
      join
      repeat (8) @(posedge clk_reg);
      reg_read(STATUS, data);
      outcome[step] = data[FIFO_OVF];
      check(data[7:0] == 8'(outcome[step]) && reg_irq === outcome[step],
            $sformatf("clear race, step %0d: STATUS reads %02h, reg_irq %0b", step, data[7:0], reg_irq));
      clear_status();
    end

    first_set = -1;
    changes = 0;
    foreach (outcome[step]) begin
      if (first_set < 0 && outcome[step]) begin
        first_set = step;
      end
      if (step > 0 && outcome[step] != outcome[step - 1]) begin
        changes++;
      end
    end
    check(changes == 1 && first_set == clear_edges - event_edges,
          $sformatf("clear race: FIFO_OVF set from step %0d with %0d changes, the clear and the event meet at step %0d",
                    first_set, changes, clear_edges - event_edges));
  endtask

  // the model finds no hit in this input, so the front sequencer must stay in
  // SEARCH, which STATE shows as its reset value 0; with CONFIRM and
  // SFD_TIMEOUT at 1, a frame confirmed on false hits also leaves
  // STATUS.SFD_TIMEOUT within three periods
  task automatic quiet_input();
    logic [15:0] data;
    int reads;
    int busy;
    load_case("quiet");
    configure(head[9][15:0]);
    u_mac.clear();
    start_stimulus();
    reads = 0;
    busy = 0;
    while (u_afe.position < stim_words) begin
      reg_read(STATE, data);
      reads++;
      busy += int'(data[2:0] != 3'd0);
    end
    core_cycles(200);
    check(busy == 0, $sformatf("quiet input: front sequencer out of SEARCH in %0d of %0d STATE reads", busy, reads));
    check_status(16'h0000, "quiet input");
  endtask

  // the first of two pilot periods misses the hit threshold and the second
  // passes it, each by at most 32 in M - 4 THRESH E, so an error in M or E
  // moves the frame's start by a period and changes every trace record
  task automatic detector_edge();
    logic [15:0] data;
    load_case("threshold");
    configure(head[9][15:0] | 16'h0002);
    u_mac.clear();
    expect_trace();
    play_case(30000, "threshold: trace records of a frame confirmed just above THRESH");
    reg_read(STATUS, data);
    check((data[7:0] & ~8'(1 << FRAME_DONE)) == 8'h00,
          $sformatf("threshold: STATUS reads %02h, no error bit", data[7:0]));
    clear_status();
    reg_read(FRAMES, data);
    frames_seen = int'(data);
  endtask

  task automatic run_two_frames();
    start_run();
    quiet_input();
    detector_edge();
    load_case("two_frames");
    configure(head[9][15:0]);
    reg_write(IRQ_EN, 16'(1 << SFD_TIMEOUT));
    u_mac.clear();
    expect_mac();
    play_case(30000, "two frames at the shortest gap, a preamble without SFD, a good frame");
    check_frames(frames_expected, "two_frames");
    check_irq(1'b1, 6, "two_frames: reg_irq with IRQ_EN.SFD_TIMEOUT");
    check_status(16'((1 << FRAME_DONE) | (1 << SFD_TIMEOUT)), "two_frames");
    check_irq(1'b0, 6, "two_frames: reg_irq after STATUS is cleared");
    reg_write(IRQ_EN, 16'h0000);
    handover();
    load_case("queue");
    queue_depth(int'(head[4]));
    queue_depth(511);
  endtask

  // a 35-byte frame and four 1-byte frames back to back at CONFIRM 1; the
  // third frame is confirmed while the reader is still in the first, so
  // three descriptors are held at LAG 256 and four at LAG 511
  task automatic queue_depth(input int lag);
    string label;
    label = $sformatf("five frames back to back at LAG %0d", lag);
    configure(head[9][15:0]);
    reg_write(LAG, 16'(lag));
    u_mac.clear();
    expect_mac();
    start_stimulus();
    wait (u_afe.position >= int'(marks[0]));
    reg_write(FRAME_BYTES, 16'(second_frame_bytes()));
    wait (u_afe.position == stim_words);
    wait_mac(30000, label);
    check_frames(frames_expected, label);
    check_status(16'(1 << FRAME_DONE), label);
  endtask

  // a decoded frame and a traced one right after it; CTRL.TRACE is set half
  // way through the stimulus, between the two first TRAIN chips, and
  // mac_ready is held low from the first decoded byte, so records meet
  // decoded bytes that wait in the output FIFO
  task automatic handover();
    logic [15:0] data;
    int last;
    int dropped;
    bit ok;
    load_case("handover");
    configure(head[9][15:0]);
    u_mac.clear();
    u_mac.collect = 1'b1;
    start_stimulus();
    wait (u_afe.position >= stim_words / 2);
    reg_write(CTRL, head[9][15:0] | 16'h0002);
    wait_first_byte(40000, "handover: first decoded byte");
    u_mac.stall(1000);
    wait (u_afe.position == stim_words);
    collect_all();

    ok = u_mac.collected.size() > mac_count;
    for (int k = 0; ok && k < mac_count; k++) begin
      ok &= u_mac.collected[k] == mac_words[k];
    end
    check(ok, $sformatf("handover: the %0d decoded bytes leave whole before any record", mac_count));
    check_records(mac_count, last, dropped, ok);
    check(ok && dropped > 0 && last == trace_count / 4 - 1,
          $sformatf("handover: %0d records out, %0d dropped, whole, in order and through the last",
                    (u_mac.collected.size() - mac_count) / 4, dropped));

    // FRAMES is not defined for a traced frame
    reg_read(FRAMES, data);
    check(data == 16'(frames_seen + 1) || data == 16'(frames_seen + 2),
          $sformatf("handover: FRAMES reads %0d, expected %0d or %0d", data, frames_seen + 1, frames_seen + 2));
    frames_seen = int'(data);
    expect_reg(STATUS, 16'h00FF, 16'((1 << FRAME_DONE) | (1 << TRACE_LOSS)), "handover: FRAME_DONE and TRACE_LOSS");
    clear_status();
  endtask

  // one pass of the mac_stall case with mac_ready low for stall cycles,
  // starting offset cycles after the first byte of the frame
  task automatic stall_pass(input int offset, input int stall, input bit overrun, input string text);
    u_mac.clear();
    expect_mac();
    u_mac.abort_allowed = overrun;
    start_stimulus();
    wait_first_byte(40000, text);
    core_cycles(offset);
    $display("%s: mac_ready low for %0d cycles from byte %0d", text, stall, u_mac.received);
    u_mac.stall(stall);
    wait (u_afe.position == stim_words);
    wait_mac(40000, text);
    u_mac.abort_allowed = 1'b0;
    if (overrun) begin
      check(u_mac.terminations == 1,
            $sformatf("%s: terminating byte after %0d bytes", text, u_mac.received - 1));
      expect_reg(STATUS, NOT_DONE, 16'(1 << OUT_OVR), {text, ": STATUS.OUT_OVR alone"});
      check_frames(0, text);
      clear_status();
    end else begin
      check(u_mac.terminations == 0, $sformatf("%s: no terminating byte", text));
      check_frames(frames_expected, text);
    end
  endtask

  // bytes leave one bank of 256 steps (4096 cycles) at a time, the first
  // bank after step 511; a stall that starts 64 cycles before a bank's bytes
  // would leave meets the worst phase of the bank ring within a frame
  task automatic run_mac_stall();
    int before_last_bank;
    start_run();
    load_case("mac_stall");
    configure(head[9][15:0]);

    stall_pass(BANK_CYCLES - 64, STALL_LIMIT + BANK_CYCLES, 1'b1,
               "mac_ready low one bank past the limit");
    stall_pass(BANK_CYCLES - 64, STALL_LIMIT, 1'b0,
               "mac_ready low at the limit across a bank boundary");

    // the stall covers the frame's last banks, and the next frame follows
    // the last sample at once
    before_last_bank = BANK_CYCLES * ((8 * int'(head[3]) + 6) / 256 - 2) - 64;
    u_mac.clear();
    expect_mac();
    expect_mac();
    start_stimulus();
    wait_first_byte(40000, "frame end");
    fork
      begin
        core_cycles(before_last_bank);
        u_mac.stall(STALL_LIMIT);
      end
    join_none
    wait (u_afe.position == stim_words);
    u_afe.play();
    wait_mac(40000, "mac_ready low at the limit across a frame end, next frame at once");
    check(u_mac.terminations == 0, "mac_ready low across a frame end: no terminating byte");
    check_frames(2 * frames_expected, "mac_ready low across a frame end");
    check_status(16'(1 << FRAME_DONE), "mac_stall");

    short_frames_stall();
    one_byte_train_stall();
  endtask

  // a 64-byte frame, then three 40-byte frames of less than two banks each
  // with no gap, and mac_ready low for the limit from 444 cycles before the
  // reader takes the first frame's last chip
  task automatic short_frames_stall();
    string label;
    label = "mac_ready low at the limit across a frame end, shorter frames behind it";
    load_case("stall_end");
    configure(head[9][15:0]);
    u_mac.clear();
    expect_mac();
    start_stimulus();
    wait (u_afe.position >= int'(marks[0]));
    reg_write(FRAME_BYTES, 16'(second_frame_bytes()));
    wait (u_afe.position >= int'(marks[1]));
    $display("%s: mac_ready low for %0d cycles from byte %0d", label, STALL_LIMIT, u_mac.received);
    u_mac.stall(STALL_LIMIT);
    wait (u_afe.position == stim_words);
    wait_mac(40000, label);
    check(u_mac.terminations == 0, {label, ": no terminating byte"});
    check_frames(frames_expected, label);
    check_status(16'(1 << FRAME_DONE), label);
  endtask

  // a 64-byte frame, then sixteen 1-byte frames with no gap, and mac_ready
  // low for the limit of the interface description from just before the
  // first frame's first byte leaves; the frame's final traceback waits
  // behind the full reversal buffer, and the jobs of the 1-byte frames
  // queue behind it
  task automatic one_byte_train_stall();
    string label;
    label = "mac_ready low at the queue limit across a frame end, 1-byte frames behind it";
    load_case("stall_jobs");
    configure(head[9][15:0]);
    u_mac.clear();
    expect_mac();
    start_stimulus();
    wait (u_afe.position >= int'(marks[0]));
    reg_write(FRAME_BYTES, 16'(second_frame_bytes()));
    wait (u_afe.position >= int'(marks[1]));
    $display("%s: mac_ready low for %0d cycles from byte %0d", label, QUEUE_STALL_LIMIT, u_mac.received);
    u_mac.stall(QUEUE_STALL_LIMIT);
    check(u_mac.received == 0, {label, ": mac_ready falls before the first byte leaves"});
    wait (u_afe.position == stim_words);
    wait_mac(40000, label);
    check(u_mac.terminations == 0, {label, ": no terminating byte"});
    check_frames(frames_expected, label);
    check_status(16'(1 << FRAME_DONE), label);
  endtask

  task automatic run_abrupt_end();
    int reset_word;
    int write_word;
    start_run();
    load_case("abrupt_end");
    configure(head[9][15:0]);
    u_mac.clear();
    expect_mac();
    play_case(30000, "samples end with the frame's last chip");
    check_frames(frames_expected, "abrupt_end");
    check_status(16'(1 << FRAME_DONE), "abrupt_end");

    // rst_afe_n well inside the payload, where the equalizer is in DATA
    reset_word = payload_word(payload_chips / 2);
    u_mac.clear();
    expect_mac();
    u_mac.abort_allowed = 1'b1;
    start_stimulus();
    wait (u_afe.position >= reset_word);
    u_afe.stop = 1'b1;
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);

    // no bank has filled yet, so the terminating byte comes first; it must
    // hold mac_error while mac_ready is low
    u_mac.hold = 1'b1;
    wait_first_byte(30000, "terminating byte with mac_ready low");
    core_cycles(16);
    check({mac_valid, mac_error, mac_last, mac_data} === 11'h700,
          $sformatf("terminating byte held 16 cycles: valid %b error %b last %b data %02h",
                    mac_valid, mac_error, mac_last, mac_data));
    u_mac.hold = 1'b0;
    wait_mac(30000, "rst_afe_n during the payload");
    check(u_mac.terminations == 1, "rst_afe_n during the payload: terminating byte");
    u_mac.abort_allowed = 1'b0;
    check_frames(0, "rst_afe_n during the payload");
    expect_reg(STATUS, NOT_DONE, 16'(1 << AFE_ABORT), "rst_afe_n during the payload: STATUS.AFE_ABORT alone");
    clear_status();

    // FRAME_BYTES is halved 100 payload chips after the SFD, before any byte
    // of the frame is out. The frame must keep the length taken at its SFD.
    write_word = payload_word(100);
    u_mac.clear();
    expect_mac();
    start_stimulus();
    wait (u_afe.position >= write_word);
    reg_write(FRAME_BYTES, head[3][15:0] / 2);
    check(u_mac.received == 0,
          $sformatf("FRAME_BYTES written after the SFD with %0d bytes out", u_mac.received));
    wait (u_afe.position == stim_words);
    wait_mac(30000, "frame after the AFE reset, FRAME_BYTES written after its SFD");
    check_frames(frames_expected, "frame after the AFE reset");
    check_status(16'(1 << FRAME_DONE), "frame after the AFE reset");
    expect_reg(FRAME_BYTES, 16'h0FFF, head[3][15:0] / 2, "FRAME_BYTES keeps the write made during the frame");
    reg_write(FRAME_BYTES, head[3][15:0]);

    abort_before_block();
  endtask

  // rst_afe_n with the samples stopped in a frame's second block of 256
  // steps. The reader stops about LAG chips behind the last sample, near
  // payload chip 2048, so step 510 is taken and step 511, whose output needs
  // chips up to 2051, is not. No block after the first has filled, and the
  // terminating byte must leave alone.
  task automatic abort_before_block();
    int stop_word;
    string label;
    label = "rst_afe_n after step 510 of a frame";
    load_case("mac_stall");
    configure(head[9][15:0]);
    stop_word = payload_word(2048 + int'(head[4]), 64);
    u_mac.clear();
    u_mac.collect = 1'b1;
    start_stimulus();
    wait (u_afe.position >= stop_word);
    u_afe.stop = 1'b1;
    core_cycles(64);
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
    wait_frame_end(1, 20000);
    u_mac.collect = 1'b0;
    check(u_mac.collected.size() == 1 && u_mac.collected[0] == 10'h300,
          $sformatf("%s: %0d words, the terminating byte alone", label, u_mac.collected.size()));
    check_frames(0, label);
    expect_reg(STATUS, NOT_DONE, 16'(1 << AFE_ABORT), {label, ": STATUS.AFE_ABORT alone"});
    clear_status();
  endtask

  // ring word at an address, read through CAP_ADDR, as {Q1, I1, Q0, I0}
  task automatic read_ring(input int address, output logic [31:0] word);
    logic [15:0] low;
    logic [15:0] high;
    reg_write(CAP_ADDR, 16'(address & 511));
    reg_read(CAP_LO, low);
    reg_read(CAP_HI, high);
    word = {high, low};
  endtask

  function automatic logic [31:0] stimulus_chip(input int chip);
    logic [16:0] first;
    logic [16:0] second;
    first = u_afe.words[u_afe.sample_word[2 * chip]];
    second = u_afe.words[u_afe.sample_word[2 * chip + 1]];
    return {second[7:0], second[15:8], first[7:0], first[15:8]};
  endfunction

  function automatic logic [31:0] ramp_chip(input int first);
    return {~8'(first + 1), 8'(first + 1), ~8'(first), 8'(first)};
  endfunction

  task automatic run_regs();
    field_t read_write [12];
    logic [7:0] read_only [10];
    logic [7:0] unlisted [10];
    logic [15:0] patterns [3];
    int ring_chips [3];
    logic [15:0] data;
    logic [15:0] previous;
    logic [15:0] tap_i;
    logic [15:0] tap_q;
    logic [31:0] word;
    longint chips [2];
    longint cycles [2];
    realtime requested;
    longint low;
    longint high;
    int chip;

    read_write = '{
      '{CTRL, 16'h0000, 16'h0003}, '{IRQ_EN, 16'h0000, 16'h00FF},
      '{FRAME_BYTES, 16'd64, 16'h0FFF}, '{LAG, 16'd256, 16'h01FF},
      '{DETECT, 16'h1028, 16'h1F7F}, '{LOOP, 16'h5339, 16'hFFFF},
      '{REF_AMP, 16'd256, 16'h07FF}, '{SOFT_SHIFT, 16'd7, 16'h000F},
      '{TAP_SEL, 16'h0000, 16'h000F}, '{CAP_ADDR, 16'h0000, 16'h01FF},
      '{AFE_CFG, 16'h0000, 16'h0001}, '{STATUS, 16'h0000, 16'h00FF}
    };
    read_only = '{STATE, FILL, FRAMES, CHIPS_LO, CHIPS_HI, CYCLES_LO, CYCLES_HI,
                  CAP_LO, CAP_HI, ID};
    unlisted = '{8'h0E, 8'h0F, 8'h15, 8'h16, 8'h17, 8'h1B, 8'h1F, 8'h20, 8'h80, 8'hFF};
    ring_chips = '{0, 17, 39};

    start_run();

    // reset values
    foreach (read_write[k]) begin
      expect_reg(read_write[k].addr, 16'hFFFF, read_write[k].reset, "reset value");
    end
    foreach (read_only[k]) begin
      expect_reg(read_only[k], 16'hFFFF, read_only[k] == ID ? 16'hE512 : 16'h0000, "reset value");
    end
    foreach (unlisted[k]) begin
      expect_reg(unlisted[k], 16'hFFFF, 16'h0000, "unlisted address reads 0");
    end

    // access types; CONFIRM and SFD_TIMEOUT stay in their ranges
    foreach (read_write[k]) begin
      if (read_write[k].addr == STATUS) begin
        continue;
      end
      patterns = '{read_write[k].mask, 16'hAAAA & read_write[k].mask, 16'h5555 & read_write[k].mask};
      if (read_write[k].addr == DETECT) begin
        patterns = '{16'h1F7F, 16'h0A25, 16'h1552};
      end
      if (read_write[k].addr == FRAME_BYTES) begin
        patterns = '{16'h0FFF, 16'h0AAA, 16'h0555};
      end
      foreach (patterns[j]) begin
        reg_write(read_write[k].addr, patterns[j]);
        expect_reg(read_write[k].addr, read_write[k].mask, patterns[j], "RW readback");
      end
      reg_write(read_write[k].addr, read_write[k].reset);
    end
    reg_write(FRAME_BYTES, 16'h0000);
    expect_reg(FRAME_BYTES, 16'h0FFF, 16'd1, "FRAME_BYTES written with 0 stores 1");
    reg_write(DETECT, 16'h0008);
    expect_reg(DETECT, 16'h1F7F, 16'h0118, "CONFIRM and SFD_TIMEOUT written with 0 store 1");
    reg_write(AFE_CFG, 16'hFFFF);
    expect_reg(AFE_CFG, 16'hFFFF, 16'h0001, "AFE_CFG written with FFFF keeps IQ_SWAP alone");
    reg_write(AFE_CFG, 16'h0000);
    reg_write(FRAME_BYTES, 16'd64);
    reg_write(DETECT, 16'h1028);
    reg_write(STATUS, 16'hFFFF);
    expect_reg(STATUS, 16'hFFFF, 16'h0000, "STATUS W1C with no event set");
    foreach (read_only[k]) begin
      reg_read(read_only[k], previous);
      reg_write(read_only[k], ~previous);
      expect_reg(read_only[k], 16'hFFFF, previous, "RO register ignores a write");
    end
    foreach (unlisted[k]) begin
      reg_write(unlisted[k], 16'hFFFF);
      expect_reg(unlisted[k], 16'hFFFF, 16'h0000, "write to an unlisted address ignored");
    end
    foreach (read_write[k]) begin
      expect_reg(read_write[k].addr, 16'hFFFF, read_write[k].reset, "value after the access tests");
    end

    // a host that drops reg_req one edge after reg_ack; no access may start
    // on that edge, so each read returns its own register and the SNAP write
    // copies the counters once, before its reg_ack
    u_reg.late_drop = 1'b1;
    reg_write(LAG, 16'd287);
    expect_reg(ID, 16'hFFFF, 16'hE512, "reg_req dropped one edge late: ID after a write of LAG");
    expect_reg(LAG, 16'hFFFF, 16'd287, "reg_req dropped one edge late: LAG");
    expect_reg(SOFT_SHIFT, 16'hFFFF, 16'd7, "reg_req dropped one edge late: SOFT_SHIFT");
    requested = $realtime;
    reg_write(SNAP, 16'h0001);
    low = longint'((requested - core_release) / core_period) - 4;
    high = longint'((u_reg.ack_time - core_release) / core_period) + 1;
    read_counters(chips[0], cycles[0]);
    check(cycles[0] >= low && cycles[0] <= high,
          $sformatf("reg_req dropped one edge late: SNAP once, CYCLES %0d, expected %0d to %0d", cycles[0], low, high));
    u_reg.late_drop = 1'b0;
    reg_write(LAG, 16'd256);

    // counters while idle
    requested = $realtime;
    snapshot(chips[0], cycles[0]);
    low = longint'((requested - core_release) / core_period) - 4;
    high = longint'(($realtime - core_release) / core_period) + 1;
    check(chips[0] == 0, $sformatf("SNAP with no chips: CHIPS %0d", chips[0]));
    check(cycles[0] >= low && cycles[0] <= high,
          $sformatf("SNAP: CYCLES %0d, expected %0d to %0d", cycles[0], low, high));
    #(4000.0);
    requested = $realtime;
    snapshot(chips[1], cycles[1]);
    low = longint'((requested - core_release) / core_period) - 4;
    high = longint'(($realtime - core_release) / core_period) + 1;
    check(cycles[1] >= low && cycles[1] <= high,
          $sformatf("second SNAP: CYCLES %0d, expected %0d to %0d", cycles[1], low, high));

    // the copy belongs to the write, and a read of SNAP copies nothing
    requested = $realtime;
    reg_write(SNAP, 16'h0001);
    low = longint'((requested - core_release) / core_period) - 4;
    high = longint'((u_reg.ack_time - core_release) / core_period) + 1;
    #(2000.0);
    read_counters(chips[0], cycles[0]);
    check(cycles[0] >= low && cycles[0] <= high,
          $sformatf("SNAP read 2 us after its write: CYCLES %0d, expected %0d to %0d", cycles[0], low, high));
    reg_read(SNAP, data);
    #(2000.0);
    read_counters(chips[1], cycles[1]);
    check(chips[1] == chips[0] && cycles[1] == cycles[0],
          $sformatf("read of SNAP: CHIPS %0d and CYCLES %0d, expected %0d and %0d unchanged",
                    chips[1], cycles[1], chips[0], cycles[0]));

    // ring words against known samples: 40 chips at addresses 0 to 39
    fork
      u_afe.ramp(32, 80);
    join_none
    wait (u_afe.presented == 80);
    afe_cycles(10);
    expect_reg(FILL, 16'h03FF, 16'd40, "FILL after 40 chips");
    foreach (ring_chips[j]) begin
      chip = ring_chips[j];
      read_ring(chip, word);
      check(word == ramp_chip(32 + 2 * chip),
            $sformatf("CAP_LO and CAP_HI of address %0d: %08h, expected %08h", chip, word, ramp_chip(32 + 2 * chip)));
    end

    // a frame with the interrupt masked
    load_case("trace");
    configure(head[9][15:0]);
    u_mac.clear();
    expect_mac();
    start_stimulus();

    // taps while training
    do begin
      reg_read(STATE, data);
    end while (data[5:4] == 2'b00 && u_afe.position < stim_words);
    check(data[5:4] != 2'b00, $sformatf("STATE shows the back sequencer working (%04h)", data));
    for (int tap = CENTER - 1; tap <= CENTER + 1; tap++) begin
      reg_write(TAP_SEL, 16'(tap));
      expect_reg(TAP_SEL, 16'h000F, 16'(tap), "TAP_SEL readback while training");
      reg_read(TAP_I, tap_i);
      reg_read(TAP_Q, tap_q);
      check(!$isunknown({tap_i, tap_q}), $sformatf("tap %0d while training: %0d %0d", tap, $signed(tap_i), $signed(tap_q)));
    end

    // ring words while chips arrive; the chip written 100 chips ago is stable
    wait (u_afe.position >= stim_words / 2);
    chip = 40 + u_afe.played / 2 - 100;
    read_ring(chip, word);
    check(word == stimulus_chip(chip - 40),
          $sformatf("CAP of chip %0d during traffic: %08h, expected %08h", chip, word, stimulus_chip(chip - 40)));
    chip = 40 + u_afe.played / 2 + 1;
    read_ring(chip, word);
    check(word == stimulus_chip(chip - 40 - 512) || word == stimulus_chip(chip - 40),
          $sformatf("CAP of the address being written: %08h, expected %08h or %08h",
                    word, stimulus_chip(chip - 40 - 512), stimulus_chip(chip - 40)));

    // the equalizer reads at most one chip every four cycles
    snapshot(chips[0], cycles[0]);
    #(3000.0);
    snapshot(chips[1], cycles[1]);
    check(chips[1] > chips[0] && 4 * (chips[1] - chips[0]) <= cycles[1] - cycles[0] + 4,
          $sformatf("%0d chips in %0d cycles during the frame", chips[1] - chips[0], cycles[1] - cycles[0]));

    wait (u_afe.position == stim_words);
    wait_mac(30000, "regs: frame");
    check_frames(frames_expected, "regs");

    // interrupt enable and W1C
    repeat (10) @(posedge clk_reg);
    check(reg_irq === 1'b0, "reg_irq low with IRQ_EN clear and FRAME_DONE set");
    expect_reg(STATUS, 16'h00FF, 16'(1 << FRAME_DONE), "STATUS after the frame");
    reg_write(STATUS, 16'h0000);
    expect_reg(STATUS, 16'h00FF, 16'(1 << FRAME_DONE), "STATUS kept by a write of 0");
    reg_write(IRQ_EN, 16'(1 << FRAME_DONE));
    check_irq(1'b1, 6, "reg_irq after IRQ_EN.FRAME_DONE is set");
    reg_write(IRQ_EN, 16'h00FF & ~16'(1 << FRAME_DONE));
    check_irq(1'b0, 6, "reg_irq with every other enable set");
    reg_write(IRQ_EN, 16'(1 << FRAME_DONE));
    check_irq(1'b1, 6, "reg_irq enabled again");
    reg_write(STATUS, 16'h00FF & ~16'(1 << FRAME_DONE));
    expect_reg(STATUS, 16'h00FF, 16'(1 << FRAME_DONE), "W1C of other bits keeps FRAME_DONE");
    reg_write(STATUS, 16'(1 << FRAME_DONE));
    check_irq(1'b0, 6, "reg_irq after W1C of FRAME_DONE");
    expect_reg(STATUS, 16'h00FF, 16'h0000, "STATUS after W1C");

    // taps against the model, then held against writes
    check_taps("regs");
    for (int tap = 0; tap < TAPS; tap++) begin
      reg_write(TAP_SEL, 16'(tap));
      reg_write(TAP_I, ~tap_words[tap][31:16]);
      reg_write(TAP_Q, ~tap_words[tap][15:0]);
      expect_reg(TAP_I, 16'hFFFF, tap_words[tap][31:16], $sformatf("tap %0d holds after the frame (c_I)", tap));
      expect_reg(TAP_Q, 16'hFFFF, tap_words[tap][15:0], $sformatf("tap %0d holds after the frame (c_Q)", tap));
    end
    for (int tap = TAPS; tap < 16; tap += TAPS / 2) begin
      reg_write(TAP_SEL, 16'(tap));
      expect_reg(TAP_I, 16'hFFFF, 16'h0000, $sformatf("TAP_I of TAP_SEL %0d", tap));
      expect_reg(TAP_Q, 16'hFFFF, 16'h0000, $sformatf("TAP_Q of TAP_SEL %0d", tap));
    end

    // a LAG below the acquisition latency loses the frame
    reg_write(LAG, 16'd16);
    u_mac.clear();
    play_case(4000, "frame with LAG 16");
    core_cycles(4000);
    check(u_mac.received == 0, "frame with LAG 16: no MAC byte");
    expect_reg(STATUS, NOT_DONE, 16'(1 << LAG_LATE), "frame with LAG 16: STATUS.LAG_LATE alone");
    check_frames(0, "frame with LAG 16");
    reg_write(LAG, head[4][15:0]);

    iq_swap();
  endtask

  function automatic logic [31:0] exchanged(input logic [31:0] word);
    return {word[23:16], word[31:24], word[7:0], word[15:8]};
  endfunction

  // AFE_CFG.IQ_SWAP, mostly on a board with afe_i and afe_q exchanged
  task automatic iq_swap();
    logic [15:0] data;
    int write_word;
    int chips;
    int count;
    bit ok;

    swap_switch();

    // the exchanged input holds no frame while IQ_SWAP is clear
    reset_quiet();
    frames_seen = 0;
    expect_reg(AFE_CFG, 16'hFFFF, 16'h0000, "AFE_CFG after the resets");
    load_case("trace");
    chips = u_afe.sample_word.size() / 2;
    u_afe.swap = 1'b1;
    configure(head[9][15:0]);
    u_mac.clear();
    u_mac.collect = 1'b1;
    u_afe.play();
    collect_all();
    check(u_mac.collected.size() == 0,
          $sformatf("exchanged input with IQ_SWAP clear: %0d MAC words", u_mac.collected.size()));
    check_frames(0, "exchanged input with IQ_SWAP clear");
    check_status(16'h0000, "exchanged input with IQ_SWAP clear");

    // IQ_SWAP is set before the other registers are written, and CTRL
    // written whole during the frame must leave it set
    reg_write(AFE_CFG, 16'h0001);
    configure(head[9][15:0]);
    write_word = payload_word(200, 64);
    u_mac.clear();
    expect_mac();
    start_stimulus();
    wait (u_afe.position >= write_word);
    reg_write(CTRL, head[9][15:0] | 16'h0002);
    expect_reg(AFE_CFG, 16'hFFFF, 16'h0001, "IQ_SWAP after CTRL = 3 is written during the frame");
    wait (u_afe.position == stim_words);
    wait_mac(30000, "exchanged input with IQ_SWAP set, CTRL written during the frame");
    check_frames(frames_expected, "exchanged input with IQ_SWAP set");
    check_status(16'(1 << FRAME_DONE), "exchanged input with IQ_SWAP set");
    ring_against_stimulus(chips, "exchanged input with IQ_SWAP set");

    // the same frame traced, which compares every equalizer output and the
    // taps; CTRL is cleared and set again during the frame
    u_mac.clear();
    expect_trace();
    start_stimulus();
    wait (u_afe.position >= write_word);
    reg_write(CTRL, 16'h0000);
    expect_reg(AFE_CFG, 16'hFFFF, 16'h0001, "IQ_SWAP after CTRL = 0 is written during the frame");
    reg_write(CTRL, head[9][15:0]);
    wait (u_afe.position == stim_words);
    wait_mac(30000, "trace records of the exchanged input with IQ_SWAP set");
    check_taps("exchanged input with IQ_SWAP set");
    expect_reg(STATUS, NOT_DONE, 16'h0000, "traced frame of the exchanged input: no error bit");
    clear_status();
    reg_read(FRAMES, data);
    frames_seen = int'(data);

    // IQ_SWAP cleared in the payload of a frame being received: the frame
    // still ends with FRAME_BYTES bytes, whose values are not defined, and
    // no later frame of the exchanged input is found
    load_case("two_frames");
    configure(head[9][15:0]);
    write_word = u_afe.sample_word[2 * PAYLOAD_CHIP];
    u_mac.clear();
    u_mac.collect = 1'b1;
    start_stimulus();
    wait (u_afe.position >= write_word);
    reg_write(AFE_CFG, 16'h0000);
    wait (u_afe.position == stim_words);
    collect_all();
    count = u_mac.collected.size();
    ok = count == int'(head[3]);
    for (int k = 0; ok && k < count; k++) begin
      ok &= u_mac.collected[k][9:8] == {1'b0, k == count - 1};
    end
    check(ok, $sformatf("IQ_SWAP cleared during a frame: %0d bytes, expected %0d with mac_last on the last alone",
                        count, head[3]));
    check_frames(1, "IQ_SWAP cleared during a frame");
    check_status(16'(1 << FRAME_DONE), "IQ_SWAP cleared during a frame");

    // IQ_SWAP set in the payload of the first frame, which is not found; the
    // second and fourth frames are decoded whole
    u_mac.clear();
    for (int k = int'(head[3]); k < mac_count; k++) begin
      u_mac.expect_word(mac_words[k]);
    end
    start_stimulus();
    wait (u_afe.position >= write_word);
    reg_write(AFE_CFG, 16'h0001);
    wait (u_afe.position == stim_words);
    wait_mac(30000, "IQ_SWAP set during a frame, the frames after it");
    check_frames(frames_expected - 1, "IQ_SWAP set during a frame");
    check_status(16'((1 << FRAME_DONE) | (1 << SFD_TIMEOUT)), "IQ_SWAP set during a frame");

    reg_write(AFE_CFG, 16'h0000);
    u_afe.swap = 1'b0;
  endtask

  // IQ_SWAP set while ramp chips arrive. Every ring word is whole in one
  // orientation, and the orientation changes once, no earlier than the
  // chips that the FIFO can still hold at the request and no later than the
  // first chip completed after reg_ack.
  task automatic swap_switch();
    logic [31:0] word;
    int requested;
    int acknowledged;
    int first_exchanged;
    bit ok;

    reset_quiet();
    fork
      u_afe.ramp(0, 2 * SWITCH_CHIPS);
    join_none
    wait (u_afe.presented == 2 * SWITCH_AFTER);
    requested = u_afe.presented / 2;
    reg_write(AFE_CFG, 16'h0001);
    acknowledged = u_afe.presented / 2;
    wait (u_afe.presented == 2 * SWITCH_CHIPS);
    afe_cycles(10);
    expect_reg(FILL, 16'h03FF, 16'(SWITCH_CHIPS), "FILL after the IQ_SWAP ramp");

    ok = 1'b1;
    first_exchanged = -1;
    for (int chip = 0; chip < SWITCH_CHIPS; chip++) begin
      read_ring(chip, word);
      if (word == ramp_chip(2 * chip)) begin
        ok &= first_exchanged < 0;
      end else if (word == exchanged(ramp_chip(2 * chip)) && first_exchanged < 0) begin
        first_exchanged = chip;
      end else if (word != exchanged(ramp_chip(2 * chip))) begin
        ok = 1'b0;
        $display("ring word %0d is %08h, neither %08h nor %08h", chip, word, ramp_chip(2 * chip),
                 exchanged(ramp_chip(2 * chip)));
      end
    end
    check(ok && first_exchanged >= requested - FIFO_PAIRS - 2 && first_exchanged <= acknowledged,
          $sformatf("IQ_SWAP set during a ramp: words whole, exchanged from chip %0d on (request at chip %0d, reg_ack at %0d)",
                    first_exchanged, requested, acknowledged));
  endtask

  // ring words of the last pass of the loaded case, which followed base
  // chips after a core reset; the words compared hold each of the 32 bits
  // at 0 and at 1, and each bit differs from its exchanged partner in one
  task automatic ring_against_stimulus(input int base, input string text);
    logic [31:0] word;
    logic [31:0] ones;
    logic [31:0] zeros;
    logic [31:0] differ;
    int chips;
    int wrong;

    chips = u_afe.sample_word.size() / 2;
    ones = '0;
    zeros = '0;
    differ = '0;
    wrong = 0;
    for (int chip = chips - 448; chip < chips; chip += 16) begin
      read_ring(base + chip, word);
      wrong += int'(word != stimulus_chip(chip));
      ones |= word;
      zeros |= ~word;
      differ |= word ^ exchanged(word);
    end
    check(wrong == 0 && &ones && &zeros && &differ,
          $sformatf("%s: %0d ring words differ from the stimulus, bits seen at 1 %08h, at 0 %08h, different from the partner %08h",
                    text, wrong, ones, zeros, differ));
  endtask

  // resets
  task automatic run_resets();
    int limit;
    start_run();

    // a request while the core is in reset is held; the reset is long
    // enough for the port to see it
    rst_core_n = 1'b0;
    fork
      reg_write(FRAME_BYTES, 16'd77);
      begin
        #(4.0 * RESET_NS);
        rst_core_n = 1'b1;
        core_release = $realtime;
      end
    join
    check(u_reg.ack_time > core_release, "register write issued during a core reset is acknowledged after it");
    expect_reg(FRAME_BYTES, 16'hFFFF, 16'd77, "write held through a core reset is carried out");

    // accesses in the first clk_reg cycle after each release
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    expect_reg(ID, 16'hFFFF, 16'hE512, "read in the first clk_reg cycle after rst_core_n rises");
    expect_reg(FRAME_BYTES, 16'hFFFF, 16'd64, "FRAME_BYTES back to its reset value");
    pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
    reg_write(FRAME_BYTES, 16'd99);
    expect_reg(FRAME_BYTES, 16'hFFFF, 16'd99, "write in the first clk_reg cycle after rst_reg_n rises");
    pulse_resets(1'b1, 1'b1, 1'b1, RESET_NS);
    expect_reg(ID, 16'hFFFF, 16'hE512, "read in the first clk_reg cycle after all resets");
    reg_write(AFE_CFG, 16'h0001);
    afe_cfg_reset(1'b1, 1'b0, 1'b0, "rst_core_n");
    afe_cfg_reset(1'b0, 1'b0, 1'b1, "rst_reg_n");
    afe_cfg_reset(1'b0, 1'b1, 1'b0, "rst_afe_n");
    afe_cfg_reset(1'b1, 1'b1, 1'b1, "all resets");
    reg_write(AFE_CFG, 16'h0000);

    fifo_sweep(1'b0, 1'b1, "rst_afe_n");
    fifo_sweep(1'b1, 1'b0, "rst_core_n");
    fifo_sweep(1'b1, 1'b1, "all resets");

    handshake_length(limit);
    port_sweep(1'b1, 1'b0, 1'b0, limit, "rst_core_n");
    port_sweep(1'b0, 1'b0, 1'b1, limit, "rst_reg_n");
    port_sweep(1'b0, 1'b1, 1'b0, limit, "rst_afe_n");
    port_sweep(1'b1, 1'b1, 1'b1, limit, "all resets");

    traffic_resets();
  endtask

  // AFE_CFG written, then read, in the first clk_reg cycle after a release;
  // IQ_SWAP is set at each reset and only rst_core_n clears it
  task automatic afe_cfg_reset(input bit core, input bit afe, input bit port, input string text);
    pulse_resets(core, afe, port, RESET_NS);
    expect_reg(AFE_CFG, 16'hFFFF, core ? 16'h0000 : 16'h0001, {"AFE_CFG read in the first clk_reg cycle after ", text});
    pulse_resets(core, afe, port, RESET_NS);
    reg_write(AFE_CFG, 16'hFFFF);
    expect_reg(AFE_CFG, 16'hFFFF, 16'h0001, {"AFE_CFG written in the first clk_reg cycle after ", text});
  endtask

  // rst_core_n is asserted with clk_core stopped and must act without a
  // clock edge. Test mode releases it without the synchronizers and unit
  // registers, which lets the first edge after the release run the logic.
  // clk_core runs at the test-mode period of 40 ns until test_mode falls.
  task automatic test_mode_reset();
    @(negedge clk_core);
    core_held = 1'b1;
    #(core_period);
    test_mode = 1'b1;
    #(core_period);
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    #(core_period);
    core_half = 20.0;
    core_held = 1'b0;
    core_cycles(8);
    @(negedge clk_core);
    test_mode = 1'b0;
    core_half = core_period / 2.0;
    core_cycles(8);
  endtask

  // core cycles that cover one register write, from reg_req to reg_ack
  task automatic handshake_length(output int steps);
    reg_write(FRAME_BYTES, 16'd64);
    steps = ((u_reg.last_edges + 1) * reg_period_ps) / int'(core_period * 1000.0) + 2;
    $display("register write takes %0d clk_reg cycles, swept over %0d core cycles", u_reg.last_edges, steps);
  endtask

  // assertion instant swept over the core cycles of a FIFO pointer increment
  // and its synchronization in both directions, with distinct samples
  task automatic fifo_sweep(input bit core, input bit afe, input string text);
    for (int step = 0; step < 12; step++) begin
      fifo_point(core, afe, step, text);
    end
  endtask

  task automatic fifo_point(input bit core, input bit afe, input int step, input string text);
    realtime delay;
    int first_after;
    int at_reset;
    int last_value;
    int fill;
    int stored_before;
    int start;
    int expected_fill;
    logic [15:0] data;
    logic [31:0] word;
    logic [7:0] values [64];
    bit ok;
    string label;

    label = $sformatf("%s at core cycle %0d of a pair", text, step);
    reset_quiet();
    fork
      u_afe.ramp(0, 0);
    join_none

    // sample 17 completes a pair at the next rising edge
    wait (u_afe.presented == 18);
    delay = real'(step) * core_period + real'(random_range(10, int'(core_period * 1000.0) - 10)) / 1000.0;
    #(delay);
    at_reset = int'(afe_i);
    if (core) rst_core_n = 1'b0;
    if (afe) rst_afe_n = 1'b0;
    #(RESET_NS);
    if (core) begin
      rst_core_n = 1'b1;
      core_release = $realtime;
    end
    if (afe) rst_afe_n = 1'b1;
    @(posedge clk_afe);
    first_after = int'(afe_i);
    afe_cycles(23);
    u_afe.stop = 1'b1;
    afe_cycles(2);
    last_value = u_afe.presented - 1;
    afe_cycles(12);

    reg_read(FILL, data);
    fill = int'(data[9:0]);
    ok = fill > 0 && fill <= 64;
    for (int k = 0; k < fill && k < 64; k++) begin
      reg_write(CAP_ADDR, 16'(k));
      reg_read(CAP_LO, data);
      values[k] = data[7:0];
      ok &= data[15:8] == ~data[7:0];
    end

    // chips kept from before the reset, then chips from the first accepted sample on
    stored_before = 0;
    if (!core) begin
      while (stored_before < fill && int'(values[stored_before]) == 2 * stored_before) begin
        stored_before++;
      end
      ok &= 2 * stored_before <= at_reset;
    end
    start = fill > stored_before ? int'(values[stored_before]) : -1;
    expected_fill = stored_before + (last_value - start + 1) / 2;
    for (int k = stored_before; k < fill && k < 64; k++) begin
      ok &= int'(values[k]) == start + 2 * (k - stored_before);
    end
    check(ok && fill == expected_fill,
          $sformatf("%s: %0d chips stored, %0d kept, expected %0d, ring consecutive", label, fill, stored_before, expected_fill));
    check(start - first_after + 1 >= 3 && start - first_after + 1 <= 6,
          $sformatf("%s: first sample accepted at clk_afe edge %0d after the release", label, start - first_after + 1));
    read_ring(fill - 1, word);
    check(word == ramp_chip(start + 2 * (fill - 1 - stored_before)),
          $sformatf("%s: last chip %08h", label, word));
  endtask

  // reset assertion swept over the core cycles of one register write
  task automatic port_sweep(input bit core, input bit afe, input bit port, input int steps, input string text);
    for (int step = 0; step < steps; step++) begin
      port_point(core, afe, port, step, text);
    end
  endtask

  task automatic port_point(input bit core, input bit afe, input bit port, input int step, input string text);
    logic [15:0] value;
    logic [15:0] unused;
    logic [15:0] data;
    bit done;
    realtime released;
    realtime acked;
    realtime delay;
    string label;

    value = 16'h0100 + 16'(step);
    label = $sformatf("%s at core cycle %0d of a register write", text, step);
    released = 0;
    fork
      u_reg.access(1'b1, FRAME_BYTES, value, unused, done);
      begin
        wait (reg_req === 1'b1);
        delay = real'(step) * core_period + real'(random_range(10, int'(core_period * 1000.0) - 10)) / 1000.0;
        #(delay);
        pulse_resets(core, afe, port, RESET_NS);
        released = $realtime;
      end
    join
    acked = u_reg.ack_time;
    if (!port) begin
      check(done, {label, ": write completes"});
    end
    repeat (4) @(posedge clk_reg);
    reg_read(FRAME_BYTES, data);

    // an ack before the core reset ended means the write was done before it
    if (!core) begin
      check(data == value || (!done && data == 16'd64),
            $sformatf("%s: FRAME_BYTES %0d, expected %0d%s", label, data, value, done ? "" : " or 64"));
    end else if (done && acked < released) begin
      check(data == 16'd64, $sformatf("%s: FRAME_BYTES %0d after a reset that followed the ack", label, data));
    end else if (!done) begin
      check(data == value || data == 16'd64,
            $sformatf("%s: FRAME_BYTES %0d, expected %0d or 64", label, data, value));
    end else begin
      check(data == value, $sformatf("%s: FRAME_BYTES %0d, expected %0d (restarted)", label, data, value));
    end
    reg_write(FRAME_BYTES, 16'd64);
  endtask

  // resets in the middle of frames
  task automatic traffic_resets();
    int reset_word;
    load_case("abrupt_end");
    reset_quiet();
    configure(head[9][15:0]);

    // rst_afe_n before the equalizer reaches the payload: the frame sends nothing
    u_mac.clear();
    reset_word = payload_word(100);
    start_stimulus();
    wait (u_afe.position >= reset_word);
    u_afe.stop = 1'b1;
    pulse_resets(1'b0, 1'b1, 1'b0, RESET_NS);
    core_cycles(2000);
    check(u_mac.received == 0, "rst_afe_n in the payload before DATA: no MAC byte");
    expect_reg(STATUS, NOT_DONE, 16'(1 << AFE_ABORT), "rst_afe_n in the payload: STATUS.AFE_ABORT alone");
    clear_status();
    afe_cycles(10);

    // rst_reg_n during a frame leaves the frame alone
    u_mac.clear();
    expect_mac();
    reset_word = payload_word(600);
    start_stimulus();
    wait (u_afe.position >= reset_word);
    pulse_resets(1'b0, 1'b0, 1'b1, RESET_NS);
    wait (u_afe.position == stim_words);
    wait_mac(30000, "frame through rst_reg_n");

    // rst_core_n with bytes waiting: mac_valid drops and nothing follows
    u_mac.clear();
    expect_mac();
    u_mac.hold = 1'b1;
    u_afe.play();
    wait_first_byte(20000, "bytes held with mac_ready low");
    reset_word = payload_word(200);
    start_stimulus();
    wait (u_afe.position >= reset_word);
    u_afe.stop = 1'b1;
    u_mac.expected.delete();
    check(mac_valid === 1'b1, "bytes waiting on the MAC link before rst_core_n");
    pulse_resets(1'b1, 1'b0, 1'b0, RESET_NS);
    u_mac.hold = 1'b0;
    core_cycles(4000);
    check(u_mac.received == 0, "rst_core_n drops the waiting bytes");
    afe_cycles(10);
    configure(head[9][15:0]);
    frames_seen = 0;

    // rst_core_n in the payload in test mode, with clk_core stopped; the
    // frame comes through exchanged lines with IQ_SWAP set
    reg_write(AFE_CFG, 16'h0001);
    u_afe.swap = 1'b1;
    u_mac.clear();
    reset_word = payload_word(200);
    start_stimulus();
    wait (u_afe.position >= reset_word);
    u_afe.stop = 1'b1;
    test_mode_reset();
    core_cycles(2000);
    check(u_mac.received == 0, "rst_core_n in test mode with clk_core stopped: no MAC byte");
    expect_reg(STATUS, 16'h00FF, 16'h0000, "rst_core_n in test mode with clk_core stopped: STATUS at its reset value");
    expect_reg(STATE, 16'h0337, 16'h0000, "rst_core_n in test mode with clk_core stopped: both sequencers idle");
    expect_reg(AFE_CFG, 16'hFFFF, 16'h0000, "rst_core_n in test mode with clk_core stopped: IQ_SWAP clear");
    u_afe.swap = 1'b0;
    afe_cycles(10);
    configure(head[9][15:0]);

    // all resets in the payload, then a whole frame
    reset_word = payload_word(600);
    start_stimulus();
    wait (u_afe.position >= reset_word);
    u_afe.stop = 1'b1;
    pulse_resets(1'b1, 1'b1, 1'b1, RESET_NS);
    afe_cycles(10);
    configure(head[9][15:0]);
    u_mac.clear();
    expect_mac();
    play_case(30000, "frame after all resets in a payload");
    check_frames(frames_expected, "frame after all resets in a payload");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.5;
    end
    core_half = core_period / 2.0;
    random_state = 32'h9E3779B9 ^ unsigned'(seed);
    void'(next_random());
    set_afe_offset(0);
    reg_period_ps = 20000;
    $display("test %s, seed %0d, clk_core %0.3f ns", test, seed, core_period);

    fork
      run_core_clock(random_range(0, int'(core_period * 1000.0) - 1));
      run_afe_clock(random_range(0, afe_period_ps - 1));
      run_reg_clock(random_range(0, 19999));
    join_none

    case (test)
      "workload":   watchdog_ns = 1.0e6;
      "mac_stall":  watchdog_ns = 2.0e6;
      "resets":     watchdog_ns = 3.0e6;
      "regs":       watchdog_ns = 2.0e6;
      default:      watchdog_ns = 1.0e6;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog after %0t in %s", $realtime, test);
        $finish;
      end
    join_none

    #1.0;
    case (test)
      "workload":   run_workload();
      "trace":      run_trace();
      "offset":     run_offset();
      "overflow":   run_overflow();
      "resets":     run_resets();
      "two_frames": run_two_frames();
      "mac_stall":  run_mac_stall();
      "regs":       run_regs();
      "abrupt_end": run_abrupt_end();
      default:      check(1'b0, {"unknown test ", test});
    endcase

    // nothing may follow the last expected word
    core_cycles(3000);
    check(u_mac.expected.size() == 0, "no MAC word outstanding");
    errors += u_mac.errors + u_reg.errors;
    $display("%0d checks, %0d errors, %0d MAC words, %0d register accesses",
             checks, errors, u_mac.received, u_reg.accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s", test);
    end
    $finish;
  end

endmodule
