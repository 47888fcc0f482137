module reg_host (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [15:0] reg_rdata,
  input  logic        reg_irq
);

  localparam int ACCESS_LIMIT = 16;

  // a core reset reaches clk_reg after two edges and still lets through an
  // ack due within about three more, so the check starts after five edges
  localparam int CORE_RESET_EDGES = 5;

  int errors;
  int accesses;
  bit armed;
  int core_low_edges;
  int core_high_edges;
  int last_edges;
  realtime ack_time;

  // clk_core stopped by the bench
  bit core_paused;

  // reg_req dropped one edge after reg_ack instead of at once
  bit late_drop;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    errors = 0;
    accesses = 0;
    armed = 1'b0;
    core_low_edges = 0;
    core_high_edges = 0;
    last_edges = 0;
    ack_time = 0;
    core_paused = 1'b0;
    late_drop = 1'b0;
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL: reg: %s at %0t", text, $realtime);
  endtask

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      armed <= 1'b1;
    end
    core_low_edges <= rst_core_n ? 0 : core_low_edges + 1;
    core_high_edges <= rst_core_n ? core_high_edges + 1 : 0;
  end

  // port rules
  always @(posedge clk_reg) begin
    if (armed) begin
      if (!rst_reg_n && (reg_ack !== 1'b0 || reg_irq !== 1'b0)) begin
        fail("reg_ack or reg_irq high during register-port reset");
      end
      if (rst_reg_n) begin
        if ($isunknown({reg_ack, reg_irq})) begin
          fail("reg_ack or reg_irq unknown");
        end
        if (reg_ack === 1'b1 && reg_req !== 1'b1) begin
          fail("reg_ack without a request");
        end
        if (reg_ack === 1'b1 && core_low_edges >= CORE_RESET_EDGES) begin
          fail("reg_ack while the core is in reset");
        end
      end
    end
  end

  ack_one_cycle: assert property (@(posedge clk_reg) disable iff (!rst_reg_n || !armed) reg_ack |=> !reg_ack)
    else fail("reg_ack high for more than one cycle");

  rdata_with_ack: assert property (@(posedge clk_reg) disable iff (!rst_reg_n || !armed) reg_ack |-> !$isunknown(reg_rdata))
    else fail("reg_rdata unknown with reg_ack");

  // one access; done is low when a register-port reset cut it short
  task automatic access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
                        output logic [15:0] rdata, output bit done);
    int edges;
    int running;
    rdata = '0;
    done = 1'b0;

    @(negedge clk_reg);
    while (!rst_reg_n) begin
      @(negedge clk_reg);
    end
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    edges = 0;
    running = 0;

    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        @(negedge clk_reg);
        reg_req <= 1'b0;
        return;
      end
      edges++;
      running = (core_high_edges >= CORE_RESET_EDGES && !core_paused) ? running + 1 : 0;
      if (reg_ack === 1'b1) begin
        ack_time = $realtime;
        rdata = reg_rdata;
        done = 1'b1;
        break;
      end
      if (running == ACCESS_LIMIT + 1) begin
        fail($sformatf("no reg_ack within %0d cycles (address %02h)", ACCESS_LIMIT, addr));
      end
      if (edges == 4000) begin
        fail($sformatf("access to %02h abandoned", addr));
        @(negedge clk_reg);
        reg_req <= 1'b0;
        return;
      end
    end
    if (late_drop) begin
      @(posedge clk_reg);
    end
    @(negedge clk_reg);
    reg_req <= 1'b0;

    accesses++;
    last_edges = edges;
    if (write && rdata !== 16'h0000) begin
      fail($sformatf("reg_rdata %04h with a write ack (address %02h)", rdata, addr));
    end
  endtask

  task automatic write(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    bit done;
    access(1'b1, addr, data, unused, done);
  endtask

  task automatic read(input logic [7:0] addr, output logic [15:0] data);
    bit done;
    access(1'b0, addr, '0, data, done);
  endtask

  // cycles counted at clk_reg until reg_irq reaches level, or limit + 1
  task automatic wait_irq(input logic level, input int limit, output int cycles);
    cycles = 0;
    while (reg_irq !== level && cycles <= limit) begin
      @(posedge clk_reg);
      cycles++;
    end
  endtask

endmodule
