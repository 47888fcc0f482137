module mac_monitor (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [7:0] mac_data,
  input  logic       mac_valid,
  input  logic       mac_last,
  input  logic       mac_error,
  output logic       mac_ready
);

  localparam logic [9:0] TERMINATOR = 10'h300;

  logic [9:0] expected [$];
  logic [9:0] collected [$];
  int errors;
  int mismatches;
  int received;
  int terminations;
  int frame_ends;
  bit hold;
  bit abort_allowed;
  bit collect;
  bit armed;
  bit in_reset;

  initial begin
    mac_ready = 1'b1;
    errors = 0;
    mismatches = 0;
    received = 0;
    terminations = 0;
    frame_ends = 0;
    hold = 1'b0;
    abort_allowed = 1'b0;
    collect = 1'b0;
    armed = 1'b0;
    in_reset = 1'b0;
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL: mac: %s at %0t", text, $realtime);
  endtask

  // outputs are judged only once a core reset has acted
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      armed <= 1'b1;
    end
  end

  // ready changes at the falling edge, so a combinational path from
  // mac_ready to mac_valid shows as a change before the next rising edge;
  // in_reset is taken here so that a reset falling on a rising edge is
  // judged from the next rising edge on
  always @(negedge clk_core) begin
    logic valid_before;
    in_reset <= !rst_core_n;
    valid_before = mac_valid;
    mac_ready <= !hold;
    #1;
    if (armed && rst_core_n && mac_valid !== valid_before) begin
      fail("mac_valid changed with mac_ready inside a cycle");
    end
  end

  always @(posedge clk_core) begin
    logic [9:0] word;
    word = {mac_error, mac_last, mac_data};

    if (armed && in_reset && !rst_core_n && mac_valid !== 1'b0) begin
      fail("mac_valid high during core reset");
    end

    if (armed && rst_core_n) begin
      if ($isunknown(mac_valid)) begin
        fail("mac_valid unknown");
      end else if (mac_valid && $isunknown(word)) begin
        fail("mac_data, mac_last or mac_error unknown with mac_valid");
      end

      if (mac_valid && mac_ready) begin
        accept(word);
      end
    end
  end

  mac_hold: assert property (@(posedge clk_core) disable iff (!rst_core_n || !armed)
                            mac_valid && !mac_ready |=> mac_valid && $stable({mac_data, mac_last, mac_error}))
    else fail("mac_valid, mac_data, mac_last or mac_error changed before the transfer");

  task automatic accept(input logic [9:0] word);
    logic [9:0] head;
    received++;
    if (word[8]) begin
      frame_ends++;
    end

    if (collect) begin
      collected.push_back(word);
      return;
    end

    if (expected.size() == 0) begin
      mismatches++;
      fail($sformatf("unexpected byte %03h", word));
      return;
    end

    head = expected[0];
    if (abort_allowed && word == TERMINATOR && head != TERMINATOR) begin
      terminations++;
      $display("mac: terminating byte after %0d bytes at %0t", received - 1, $realtime);
      while (expected.size() > 0) begin
        head = expected.pop_front();
        if (head[8]) begin
          break;
        end
      end
      return;
    end

    void'(expected.pop_front());
    if (word !== head) begin
      mismatches++;
      if (mismatches <= 8) begin
        fail($sformatf("byte %0d is %03h, expected %03h", received - 1, word, head));
      end else begin
        errors++;
      end
    end
  endtask

  task automatic expect_word(input logic [9:0] word);
    expected.push_back(word);
  endtask

  task automatic clear();
    expected.delete();
    collected.delete();
    received = 0;
    terminations = 0;
    frame_ends = 0;
    mismatches = 0;
  endtask

  task automatic stall(input int cycles);
    @(posedge clk_core);
    hold = 1'b1;
    repeat (cycles) @(posedge clk_core);
    hold = 1'b0;
  endtask

endmodule
