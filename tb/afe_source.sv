module afe_source (
  input  logic       clk_afe,
  output logic       afe_valid,
  output logic [7:0] afe_i,
  output logic [7:0] afe_q
);

  localparam int DEPTH = 1 << 16;

  logic [16:0] words [DEPTH];
  int count;
  int sample_word [];
  int position;
  int presented;
  int played;
  bit stop;

  // board with the I and Q lines exchanged
  bit swap;

  initial begin
    afe_valid = 1'b0;
    afe_i = '0;
    afe_q = '0;
    count = 0;
    position = 0;
    presented = 0;
    played = 0;
    stop = 1'b0;
    swap = 1'b0;
  end

  task automatic load(input string path, input int length);
    int valid;
    count = length;
    $readmemh(path, words, 0, length - 1);

    valid = 0;
    for (int k = 0; k < count; k++) begin
      valid += int'(words[k][16]);
    end
    sample_word = new[valid];
    valid = 0;
    for (int k = 0; k < count; k++) begin
      if (words[k][16]) begin
        sample_word[valid] = k;
        valid++;
      end
    end
  endtask

  // inputs change at the falling edge to stay clear of the sampling edge
  task automatic drive(input logic [16:0] word);
    @(negedge clk_afe);
    afe_valid <= word[16];
    afe_i <= swap ? word[7:0] : word[15:8];
    afe_q <= swap ? word[15:8] : word[7:0];
  endtask

  // the loaded stimulus, until stop is set
  task automatic play();
    stop = 1'b0;
    played = 0;
    for (int k = 0; k < count && !stop; k++) begin
      position = k;
      drive(words[k]);
      played += int'(words[k][16]);
    end
    drive('0);
    position = count;
  endtask

  // one distinct sample per cycle (i = base + k, q = ~i) until stop is set
  // or limit samples are out (no limit when 0)
  task automatic ramp(input int base, input int limit);
    stop = 1'b0;
    presented = 0;
    while (!stop && (limit == 0 || presented < limit)) begin
      drive({1'b1, 8'(base + presented), ~8'(base + presented)});
      presented++;
    end
    drive('0);
  endtask

endmodule
