module mac_out (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 byte_valid,
  input  logic [7:0]           byte_data,
  input  logic                 byte_last,
  input  logic                 byte_error,
  output logic                 byte_ready,
  input  logic                 despreader_busy,
  input  logic                 viterbi_busy,
  input  logic                 traceback_busy,

  input  logic                 y_valid,
  input  logic [11:0]          y_i,
  input  logic [11:0]          y_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  eqrx_pkg::chip_tag_t  y_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 frame_trace,

  output logic [7:0]           mac_data,
  output logic                 mac_valid,
  output logic                 mac_last,
  output logic                 mac_error,
  input  logic                 mac_ready,

  output logic                 evt_frame_done,
  output logic                 evt_trace_loss
);

  import eqrx_pkg::*;

  // storage slots, the output register is the 32nd entry
  localparam int SLOTS = 31;

  logic [4:0] wr_ptr;
  logic [4:0] rd_ptr;
  logic [4:0] stored;
  logic [5:0] fill;

  assign fill = 6'(stored) + 6'(mac_valid);

  // trace records
  logic        decode_busy;
  logic        trace_on;
  logic        traced_chip;
  logic        record_room;
  logic        record_take;
  logic        record_drop;
  logic [2:0]  record_left;
  logic [23:0] record_y;
  logic [7:0]  record_index;
  logic        record_error;
  logic        record_done;
  logic        loss;
  logic        record_write;
  logic [7:0]  record_byte;

  assign traced_chip = y_valid && (y_tag.mode == MODE_TRAIN || y_tag.mode == MODE_DATA) &&
                       (y_tag.first ? frame_trace : trace_on);

  // A record is refused while decoded bytes of an earlier frame are still
  // on their way, so that records and bytes of two frames never interleave.
  assign record_room = 6'(record_left) + fill <= 6'(SLOTS - 4);
  assign record_take = traced_chip && record_room && !decode_busy;
  assign record_drop = traced_chip && !record_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_busy  <= 1'b0;
      trace_on     <= 1'b0;
      record_left  <= 3'd0;
      record_error <= 1'b0;
      record_done  <= 1'b0;
      loss         <= 1'b0;
    end else begin
      a_record_spacing : assert (!traced_chip || record_left <= 3'd1);
      decode_busy <= despreader_busy || viterbi_busy || traceback_busy;

      if (y_valid && y_tag.mode == MODE_TRAIN && y_tag.first) begin
        trace_on <= frame_trace;
      end

      if (record_take) begin
        record_left  <= 3'd4;
        record_error <= loss;
        record_done  <= y_tag.last;
        loss         <= 1'b0;
      end else begin
        if (record_write) begin
          record_left <= record_left - 3'd1;
        end
        if (record_drop) begin
          loss <= 1'b1;
        end
      end
    end
  end

  gated_reg #(.WIDTH(32)) u_record (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (record_take),
    .d       ({y_i, y_q, y_tag.index}),
    .q       ({record_y, record_index})
  );

  assign record_write = record_left != 3'd0;

  always_comb begin
    case (record_left)
      3'd4:    record_byte = record_y[23:16];
      3'd3:    record_byte = record_y[15:8];
      3'd2:    record_byte = record_y[7:0];
      default: record_byte = record_index;
    endcase
  end

  // FIFO write, one entry stays free for a terminating byte
  logic       write;
  logic [9:0] write_entry;

  assign byte_ready  = !record_write && fill < (byte_error ? 6'd32 : 6'd31);
  assign write       = record_write || (byte_valid && byte_ready);
  assign write_entry = record_write ? {record_error && record_left == 3'd1, record_left == 3'd1, record_byte}
                                    : {byte_error, byte_last, byte_data};

  logic [9:0] slot [SLOTS];

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    gated_reg #(.WIDTH(10)) u_slot (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (write && wr_ptr == 5'(k)),
      .d       (write_entry),
      .q       (slot[k])
    );
  end

  // MAC link, mac_ready only selects between hold and load
  logic       take;
  logic       load;
  logic [4:0] stored_kept;

  assign take        = mac_valid && mac_ready;
  assign load        = stored != 5'd0 && (!mac_valid || mac_ready);
  assign stored_kept = stored + 5'(write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr    <= 5'd0;
      rd_ptr    <= 5'd0;
      stored    <= 5'd0;
      mac_valid <= 1'b0;
      mac_data  <= 8'h00;
      mac_last  <= 1'b0;
      mac_error <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr <= wr_ptr == 5'(SLOTS - 1) ? 5'd0 : wr_ptr + 5'd1;
      end
      if (load) begin
        rd_ptr <= rd_ptr == 5'(SLOTS - 1) ? 5'd0 : rd_ptr + 5'd1;
        {mac_error, mac_last, mac_data} <= slot[rd_ptr];
        mac_valid <= 1'b1;
      end else if (take) begin
        mac_valid <= 1'b0;
      end
      stored <= load ? stored_kept - 5'd1 : stored_kept;
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_frame_done <= 1'b0;
      evt_trace_loss <= 1'b0;
    end else begin
      evt_frame_done <= (record_write && record_left == 3'd1 && record_done) ||
                        (!record_write && byte_valid && byte_ready && byte_last && !byte_error);
      evt_trace_loss <= record_drop;
    end
  end

endmodule
