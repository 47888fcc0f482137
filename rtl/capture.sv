module capture #(
  parameter int PAD_CHIPS  = 4,
  parameter int LEAD_CHIPS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        chip_valid,
  input  logic [31:0] chip_data,
  output logic [15:0] chip_seq,

  output logic        eq_chip_valid,
  output logic [31:0] eq_chip_data,
  output logic [15:0] eq_chip_seq,
  output logic        eq_chip_pad,
  input  logic        eq_chip_take,

  input  logic [8:0]  lag,
  input  logic        end_valid,
  input  logic [15:0] end_seq,
  input  logic        back_idle,
  input  logic        next_valid,
  input  logic [15:0] next_start,
  output logic        ring_overflow,
  output logic [9:0]  fill,

  input  logic        cap_read,
  input  logic [8:0]  cap_addr,
  output logic [31:0] cap_data
);

  localparam logic [9:0] RING_CHIPS = 10'd512;

  // Chips reach the ring up to two ahead of the reader's slots, because the
  // FIFO's pointer crossing moves each arrival by a cycle, so a larger LAG
  // would let a nominal AFE clock overflow the ring.
  localparam logic [8:0] LAG_MAX = 9'd509;
  localparam logic [2:0] PADS       = 3'(PAD_CHIPS);

  logic [15:0] write_seq;
  logic [15:0] read_seq;
  logic        write_pending;
  logic [8:0]  lag_q;
  logic [8:0]  cap_addr_q;

  assign chip_seq = write_seq;
  assign fill     = write_seq[9:0] - read_seq[9:0];

  // read rules
  localparam int ENDS = 4;

  logic        ends_pending;
  logic [2:0]  end_count;
  logic [9:0]  end_at [ENDS];
  logic [9:0]  end_head;
  logic [9:0]  end_behind;
  logic [2:0]  pads_left;
  logic        at_end;
  logic        end_passed;
  logic        stored;
  logic        lag_met;
  logic        overflow;
  logic        skip;
  logic        jump;
  logic [15:0] lag_target;
  logic [15:0] end_distance;
  logic        end_push;
  logic        end_pop;

  assign end_head     = end_at[0];
  assign end_behind   = read_seq[9:0] - end_head;
  assign ends_pending = end_count != 3'd0;
  assign at_end       = ends_pending & (end_behind == 10'd0);
  assign end_passed   = ends_pending & ~end_behind[9] & (end_behind != 10'd0);
  assign end_distance = end_seq - read_seq;
  assign end_push     = end_valid & (end_distance <= {6'd0, fill}) & (end_count != 3'(ENDS));
  assign end_pop      = at_end & (pads_left == 3'd0) | end_passed;
  assign stored       = fill > {9'd0, write_pending};
  assign lag_met      = {1'b0, fill} >= {2'b0, lag_q} + {10'd0, write_pending};
  assign overflow     = chip_valid & (fill == RING_CHIPS);
  assign lag_target   = write_seq + {15'd0, chip_valid} - {7'd0, lag_q};
  assign jump         = overflow | skip;

  // Between frames the reader skips chips that no frame needs, but never the LEAD_CHIPS
  // chips before the next frame's start, which its first TRAIN output finds in the delay
  // line. The end of a frame whose descriptor was dropped late may be skipped too, and is
  // then taken off the list without pads.
  logic        between;
  logic        idle_q;
  logic        next_valid_q;
  logic [15:0] bound;
  logic [15:0] to_bound;
  logic [15:0] past_bound;
  logic        bound_reached;
  logic        bound_first;

  assign to_bound      = bound - read_seq;
  assign past_bound    = lag_target - bound;
  assign bound_reached = next_valid_q & (to_bound[15] | (to_bound == 16'd0));
  assign bound_first   = next_valid_q & ~past_bound[15];
  assign skip          = between & (fill > {1'b0, lag_q}) & ~bound_reached & ~at_end & ~overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      between      <= 1'b1;
      idle_q       <= 1'b1;
      next_valid_q <= 1'b0;
      bound        <= '0;
    end else begin
      between      <= (between | at_end | idle_q | overflow) & ~bound_reached;
      idle_q       <= back_idle;
      next_valid_q <= next_valid;
      bound        <= next_start - 16'(LEAD_CHIPS);
    end
  end

  // equalizer slot and fetch pipeline
  logic out_valid;
  logic fetch_sent;
  logic fetch_bank;
  logic fetch_ready;
  logic slot_free;
  logic issue_pad;
  logic issue_chip;
  logic issue;

  assign slot_free  = ~out_valid | eq_chip_take;
  assign issue_pad  = slot_free & ~fetch_sent & ~fetch_ready & ~overflow & (pads_left != 3'd0);
  assign issue_chip = slot_free & ~fetch_sent & ~fetch_ready & ~jump & (pads_left == 3'd0)
                    & ~at_end & stored & (lag_met | ends_pending);
  assign issue      = issue_pad | issue_chip;

  // bank ports
  logic [8:0] write_addr;
  logic       write_go;
  logic       cap_pending;
  logic       cap_sent;
  logic       cap_ready;
  logic       cap_go;

  assign write_go = write_pending & ~(issue_chip & (read_seq[0] == write_addr[0]));
  assign cap_go   = cap_pending & ~cap_sent & ~cap_ready
                  & ~(issue_chip & (read_seq[0] == cap_addr_q[0]))
                  & ~(write_go & (write_addr[0] == cap_addr_q[0]));

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      end_count     <= '0;
      pads_left     <= '0;
      out_valid     <= 1'b0;
      fetch_sent    <= 1'b0;
      fetch_ready   <= 1'b0;
      fetch_bank    <= 1'b0;
      cap_pending   <= 1'b0;
      cap_addr_q    <= '0;
      lag_q         <= '0;
      ring_overflow <= 1'b0;
    end else begin
      lag_q         <= (lag > LAG_MAX) ? LAG_MAX : lag;
      write_pending <= chip_valid | (write_pending & ~write_go);
      ring_overflow <= overflow;
      fetch_sent    <= issue;
      fetch_ready   <= fetch_sent;
      if (issue) begin
        fetch_bank <= read_seq[0];
      end

      if (fetch_ready) begin
        out_valid <= 1'b1;
      end else if (eq_chip_take) begin
        out_valid <= 1'b0;
      end

      if (overflow) begin
        end_count <= '0;
        pads_left <= '0;
      end else begin
        end_count <= end_count + {2'b0, end_push} - {2'b0, end_pop};
        if (at_end & (pads_left == 3'd0)) begin
          pads_left <= PADS;
        end else if (issue_pad) begin
          pads_left <= pads_left - 3'd1;
        end
      end

      if (cap_read) begin
        cap_pending <= 1'b1;
        cap_addr_q  <= cap_addr;
      end else if (cap_go) begin
        cap_pending <= 1'b0;
      end
    end
  end

  // sequence numbers
  logic write_seq_clk;
  logic read_seq_clk;

  clock_gate u_write_seq_gate (
    .clk         (clk),
    .enable      (chip_valid),
    .test_enable (scan_en),
    .gated_clk   (write_seq_clk)
  );

  always_ff @(posedge write_seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seq <= '0;
    end else begin
      write_seq <= write_seq + 16'd1;
    end
  end

  clock_gate u_read_seq_gate (
    .clk         (clk),
    .enable      (issue_chip | jump),
    .test_enable (scan_en),
    .gated_clk   (read_seq_clk)
  );

  always_ff @(posedge read_seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seq <= '0;
    end else if (skip & bound_first) begin
      read_seq <= bound;
    end else if (jump) begin
      read_seq <= lag_target;
    end else begin
      read_seq <= read_seq + 16'd1;
    end
  end

  // pending frame ends, shifted down as the head leaves
  for (genvar entry = 0; entry < ENDS; entry++) begin : g_end
    logic       shift;
    logic       write;
    logic [9:0] above;
    logic       end_clk;
    logic [9:0] at;

    if (entry < ENDS - 1) begin : g_above
      assign shift = end_pop & (end_count > 3'(entry + 1));
      assign above = end_at[entry+1];
    end else begin : g_top
      assign shift = 1'b0;
      assign above = '0;
    end

    assign write = end_push & (end_count - {2'b0, end_pop} == 3'(entry));

    clock_gate u_end_gate (
      .clk         (clk),
      .enable      (write | shift),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk or negedge rst_n) begin
      if (!rst_n) begin
        at <= '0;
      end else if (write) begin
        at <= end_seq[9:0];
      end else begin
        at <= above;
      end
    end

    assign end_at[entry] = at;
  end

  // write buffer
  logic [31:0] write_word;
  logic        buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (chip_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_addr <= '0;
    end else begin
      write_word <= chip_data;
      write_addr <= write_seq[8:0];
    end
  end

  // banks
  logic       fetch_even;
  logic       fetch_odd;
  logic       write_even;
  logic       write_odd;
  logic       cap_even;
  logic       cap_odd;
  logic [7:0] addr_even;
  logic [7:0] addr_odd;

  assign fetch_even = issue_chip & ~read_seq[0];
  assign fetch_odd  = issue_chip & read_seq[0];
  assign write_even = write_go & ~write_addr[0];
  assign write_odd  = write_go & write_addr[0];
  assign cap_even   = cap_go & ~cap_addr_q[0];
  assign cap_odd    = cap_go & cap_addr_q[0];

  always_comb begin
    if (write_even) begin
      addr_even = write_addr[8:1];
    end else if (fetch_even) begin
      addr_even = read_seq[8:1];
    end else begin
      addr_even = cap_addr_q[8:1];
    end

    if (write_odd) begin
      addr_odd = write_addr[8:1];
    end else if (fetch_odd) begin
      addr_odd = read_seq[8:1];
    end else begin
      addr_odd = cap_addr_q[8:1];
    end
  end

  logic [31:0] rdata_even;
  logic [31:0] rdata_odd;

  sram_256x32 u_bank0 (
    .clk    (clk),
    .enable (fetch_even | write_even | cap_even),
    .write  (write_even),
    .addr   (addr_even),
    .wdata  (write_word),
    .rdata  (rdata_even)
  );

  sram_256x32 u_bank1 (
    .clk    (clk),
    .enable (fetch_odd | write_odd | cap_odd),
    .write  (write_odd),
    .addr   (addr_odd),
    .wdata  (write_word),
    .rdata  (rdata_odd)
  );

  // read access nearly fills the period, so DOUT goes straight to a register
  logic        read_even_done;
  logic        read_odd_done;
  logic        dout_even_clk;
  logic        dout_odd_clk;
  logic [31:0] dout_even;
  logic [31:0] dout_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_even_done <= 1'b0;
      read_odd_done  <= 1'b0;
    end else begin
      read_even_done <= fetch_even | cap_even;
      read_odd_done  <= fetch_odd | cap_odd;
    end
  end

  clock_gate u_dout_even_gate (
    .clk         (clk),
    .enable      (read_even_done),
    .test_enable (scan_en),
    .gated_clk   (dout_even_clk)
  );

  always_ff @(posedge dout_even_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_even <= '0;
    end else begin
      dout_even <= rdata_even;
    end
  end

  clock_gate u_dout_odd_gate (
    .clk         (clk),
    .enable      (read_odd_done),
    .test_enable (scan_en),
    .gated_clk   (dout_odd_clk)
  );

  always_ff @(posedge dout_odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_odd <= '0;
    end else begin
      dout_odd <= rdata_odd;
    end
  end

  // offered chip
  logic out_seq_clk;
  logic out_data_clk;

  clock_gate u_out_seq_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (out_seq_clk)
  );

  always_ff @(posedge out_seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_chip_seq <= '0;
      eq_chip_pad <= 1'b0;
    end else begin
      eq_chip_seq <= read_seq;
      eq_chip_pad <= issue_pad;
    end
  end

  clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (fetch_ready),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge out_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_chip_data <= '0;
    end else if (eq_chip_pad) begin
      eq_chip_data <= '0;
    end else begin
      eq_chip_data <= fetch_bank ? dout_odd : dout_even;
    end
  end

  assign eq_chip_valid = out_valid;

  // debug read of one ring word
  logic cap_bank;
  logic cap_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_sent  <= 1'b0;
      cap_ready <= 1'b0;
      cap_bank  <= 1'b0;
    end else begin
      cap_sent  <= cap_go;
      cap_ready <= cap_sent;
      if (cap_go) begin
        cap_bank <= cap_addr_q[0];
      end
    end
  end

  clock_gate u_cap_gate (
    .clk         (clk),
    .enable      (cap_ready),
    .test_enable (scan_en),
    .gated_clk   (cap_clk)
  );

  always_ff @(posedge cap_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_data <= '0;
    end else begin
      cap_data <= cap_bank ? dout_odd : dout_even;
    end
  end

endmodule
