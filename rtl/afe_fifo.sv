module afe_fifo (
  input  logic        clk_afe,
  input  logic        afe_rst_n,
  input  logic        core_reset_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        afe_reset_n,
  input  logic        scan_en,

  input  logic        afe_valid,
  input  logic [7:0]  afe_i,
  input  logic [7:0]  afe_q,

  input  logic        iq_swap,

  output logic        chip_valid,
  output logic [31:0] chip_data,
  output logic        afe_clear,
  output logic        fifo_overflow
);

  localparam int PAIRS = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  // core reset as seen in clk_afe
  logic core_up;

  sync_2ff u_core_up_sync (
    .clk   (clk_afe),
    .rst_n (afe_rst_n),
    .d     (core_reset_n),
    .q     (core_up)
  );

  // input registers
  logic        sample_valid;
  logic [15:0] sample;

  always_ff @(posedge clk_afe or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      sample_valid <= 1'b0;
      sample       <= '0;
    end else begin
      sample_valid <= afe_valid & core_up;
      sample       <= {afe_q, afe_i};
    end
  end

  // read pointer into clk_afe
  logic [4:0] read_gray;
  logic [4:0] read_gray_sync;
  logic [4:0] read_gray_seen;

  sync_2ff #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clk   (clk_afe),
    .rst_n (afe_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // The overflow toggle flips only once the core has seen its last flip, so
  // two drops while clk_core is held cannot cancel out. Later drops merge
  // into the pending flip.
  logic overflow_seen;
  logic overflow_seen_sync;

  sync_2ff u_overflow_seen_sync (
    .clk   (clk_afe),
    .rst_n (afe_rst_n),
    .d     (overflow_seen),
    .q     (overflow_seen_sync)
  );

  // pairing and write pointer
  logic       accept;
  logic       second;
  logic       full;
  logic       write;
  logic [4:0] write_ptr;
  logic [4:0] write_gray;
  logic       overflow_toggle;

  assign accept = sample_valid & core_up;
  assign full   = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
  assign write  = accept & second & ~full;

  always_ff @(posedge clk_afe or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      second          <= 1'b0;
      write_ptr       <= '0;
      write_gray      <= '0;
      read_gray_seen  <= '0;
      overflow_toggle <= 1'b0;
    end else if (!core_up) begin
      second          <= 1'b0;
      write_ptr       <= '0;
      write_gray      <= '0;
      read_gray_seen  <= '0;
      overflow_toggle <= 1'b0;
    end else begin
      read_gray_seen <= read_gray_sync;
      if (accept) begin
        second <= ~second;
      end
      if (write) begin
        write_ptr  <= write_ptr + 5'd1;
        write_gray <= to_gray(write_ptr + 5'd1);
      end
      if (accept & second & full & (overflow_toggle == overflow_seen_sync)) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // first sample of the pair
  logic        first_clk;
  logic [15:0] first_sample;

  clock_gate u_first_gate (
    .clk         (clk_afe),
    .enable      (accept & ~second),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      first_sample <= '0;
    end else begin
      first_sample <= sample;
    end
  end

  // Pair storage is reset with the read side, the only side that reads it, so an AFE
  // reset never changes a word under a read. The writer stays cleared until two clk_afe
  // edges after the raw core release, well after this reset has been released.
  logic [PAIRS-1:0][31:0] storage;

  for (genvar entry = 0; entry < PAIRS; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] pair;

    clock_gate u_entry_gate (
      .clk         (clk_afe),
      .enable      (write & (write_ptr[3:0] == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pair <= '0;
      end else begin
        pair <= {sample, first_sample};
      end
    end

    assign storage[entry] = pair;
  end

  // afe reset as seen in clk_core
  logic afe_up;

  sync_2ff u_afe_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (afe_reset_n),
    .q     (afe_up)
  );

  assign afe_clear = ~afe_up;

  // write pointer and overflow toggle into clk_core, the toggle's last value
  // back to clk_afe
  logic [4:0] write_gray_sync;
  logic [4:0] write_gray_seen;
  logic       overflow_sync;
  logic       overflow_event;

  sync_2ff #(
    .WIDTH (6)
  ) u_write_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({overflow_toggle, write_gray}),
    .q     ({overflow_sync, write_gray_sync})
  );

  // read side
  logic       read;
  logic [4:0] read_ptr;

  assign read = afe_up & ~chip_valid & (write_gray_seen != read_gray);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_seen <= '0;
      overflow_seen   <= 1'b0;
      overflow_event  <= 1'b0;
      read_ptr        <= '0;
      read_gray       <= '0;
      chip_valid      <= 1'b0;
    end else if (!afe_up) begin
      write_gray_seen <= '0;
      overflow_seen   <= 1'b0;
      overflow_event  <= 1'b0;
      read_ptr        <= '0;
      read_gray       <= '0;
      chip_valid      <= 1'b0;
    end else begin
      write_gray_seen <= write_gray_sync;
      overflow_seen   <= overflow_sync;
      overflow_event  <= overflow_sync ^ overflow_seen;
      chip_valid      <= read;
      if (read) begin
        read_ptr  <= read_ptr + 5'd1;
        read_gray <= to_gray(read_ptr + 5'd1);
      end
    end
  end

  // the event is a third stage, so the clear masks it
  assign fifo_overflow = overflow_event & afe_up;

  // I/Q exchange in front of the read register
  logic [31:0] chip_read;
  logic [31:0] chip_swapped;
  logic [31:0] chip_next;

  assign chip_read    = storage[read_ptr[3:0]];
  assign chip_swapped = {chip_read[23:16], chip_read[31:24], chip_read[7:0], chip_read[15:8]};
  assign chip_next    = iq_swap ? chip_swapped : chip_read;

  logic chip_clk;

  clock_gate u_chip_gate (
    .clk         (clk_core),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  always_ff @(posedge chip_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chip_data <= '0;
    end else begin
      chip_data <= chip_next;
    end
  end

endmodule
