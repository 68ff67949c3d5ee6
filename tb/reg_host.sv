// Register-port host

`timescale 1ns/1ps

module reg_host
  import olt_bench_pkg::*;
#(
  parameter int OP_DEPTH    = 4096,
  parameter int ACK_TIMEOUT = 2000
) (
  input  logic        clk_reg,
  input  logic        clk_core,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        case_ready,
  input  logic        setup_released,
  input  int          op_count,
  input  int          traffic_cycle,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  output logic        host_reg_reset,
  output logic        host_core_reset,
  output logic        setup_done,
  output logic        host_done,
  output int          ops_finished,
  output int          interval_writes,
  output logic [16:0] interval_value,
  output int          ack_cycles_max,
  output int          guard_ticks_read,
  output int          drop_count_read,
  output int          underrun_read
);

  localparam logic [31:0] SETUP_ISSUE = 32'hFFFF_FFFF;

  // Kinds of operation
  localparam int KIND_END        = 0;
  localparam int KIND_WRITE      = 1;
  localparam int KIND_READ       = 2;
  localparam int KIND_READ_ONLY  = 3;
  localparam int KIND_WRITE_CUT  = 4;
  localparam int KIND_REG_RESET  = 5;
  localparam int KIND_CORE_RESET = 6;

  localparam int REG_RESET_CYCLES  = 3;
  localparam int CORE_RESET_CYCLES = 8;

  // Operations, four words each; bit 32 marks an entry the file did not fill
  logic [32:0] ops [0:4*OP_DEPTH-1];

  // Port values sampled in the middle of each clk_reg cycle
  logic        ack_sample = 1'b0;
  logic        ack_previous = 1'b0;
  logic [31:0] rdata_sample = '0;

  // Values sampled at each clk_reg rising edge
  int   edge_traffic = -1;
  logic edge_core_reset = 1'b1;
  logic edge_reg_reset = 1'b1;
  logic edge_req = 1'b0;
  int   edge_reg_resets = 0;

  int   reg_resets = 0;
  logic core_reset_pending = 1'b0;

  // Count register resets, which can be shorter than a clk_reg cycle
  always @(negedge rst_reg_n)
    reg_resets++;

  always @(posedge clk_reg) begin
    edge_traffic = traffic_cycle;
    edge_core_reset = !rst_core_n;
    edge_reg_reset = !rst_reg_n;
    edge_req = reg_req;
    edge_reg_resets = reg_resets;
  end

  // Acknowledge rules
  always @(negedge clk_reg) begin
    ack_previous = ack_sample;
    ack_sample = reg_ack;
    rdata_sample = reg_rdata;
    if (setup_released) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown after reset");
      if (!rst_reg_n && reg_ack === 1'b1)
        fail("reg_ack is high while the register port is in reset");
      if (reg_ack === 1'b1 && ack_previous !== 1'b1) begin
        if (edge_core_reset)
          fail("reg_ack rose while the core was in reset");
        if (!edge_req)
          fail("reg_ack rose with no request standing");
      end
      if (reg_ack === 1'b1 && core_reset_pending)
        fail("a write with a core reset was acknowledged before the core reset ended");
    end
  end

  // Step to the next drive point, just after a clk_reg rising edge
  task automatic next_cycle();
    @(posedge clk_reg);
    #0.001;
  endtask

  task automatic core_reset_pulse(input int delay);
    repeat ((delay > 0) ? delay : 1) @(posedge clk_core);
    #0.001;
    host_core_reset = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.001;
    host_core_reset = 1'b0;
    core_reset_pending = 1'b0;
  endtask

  task automatic note_read(input logic [11:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_GUARD_TICKS: guard_ticks_read = int'(data);
      ADDR_DROP_COUNT:  drop_count_read = int'(data);
      ADDR_UNDERRUN:    underrun_read = int'(data);
      default: ;
    endcase
  endtask

  task automatic load_ops(output bit ok);
    string path;
    int kind;
    ok = 1'b0;
    path = case_file("host.hex");
    if (op_count < 1 || op_count > OP_DEPTH) begin
      fail($sformatf("length.hex gives %0d host operations, the bench takes 1 to %0d", op_count, OP_DEPTH));
      return;
    end
    if (!file_present(path)) begin
      fail({"cannot read ", path});
      return;
    end
    for (int i = 0; i < 4 * OP_DEPTH; i++)
      ops[i] = {1'b1, 32'h0};
    $readmemh(path, ops);

    // Check the length against length.hex
    for (int i = 0; i < 4 * op_count; i++)
      if (ops[i][32] !== 1'b0) begin
        fail($sformatf("%s holds fewer than the %0d operations of length.hex", path, op_count));
        return;
      end
    if (op_count < OP_DEPTH && ops[4 * op_count][32] !== 1'b1) begin
      fail($sformatf("%s holds more than the %0d operations of length.hex", path, op_count));
      return;
    end

    // Check kinds and the end marker
    for (int i = 0; i < op_count; i++) begin
      kind = int'(ops[4 * i + 1][7:0]);
      if (kind > KIND_CORE_RESET) begin
        fail($sformatf("%s: operation %0d has unknown kind %0d", path, i, kind));
        return;
      end
      if ((kind == KIND_END) != (i == op_count - 1)) begin
        fail($sformatf("%s: the end marker must be the last operation (operation %0d)", path, i));
        return;
      end
    end
    ok = 1'b1;
  endtask

  // Perform one operation from a drive point; fresh tells that a register reset ended at the return
  task automatic run_op(input int index, input int kind, input int delay,
                        input logic [11:0] addr, input logic [31:0] data, output bit fresh);
    bit    write;
    int    waited;
    int    cycles;
    int    resets;
    string label;

    write = (kind != KIND_READ && kind != KIND_READ_ONLY);
    label = $sformatf("host operation %0d (kind %0d, address 0x%03h)", index, kind, addr);
    fresh = 1'b0;
    resets = edge_reg_resets;
    reg_addr = addr;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;

    if (kind == KIND_CORE_RESET) begin
      core_reset_pending = 1'b1;
      fork
        core_reset_pulse(delay);
      join_none
    end

    // Cut the request with a register reset and expect no acknowledge
    if (kind == KIND_REG_RESET) begin
      for (int n = 0; n < delay; n++) begin
        next_cycle();
        if (ack_sample === 1'b1)
          fail({label, ": acknowledged before the register reset that should cut it"});
      end
      host_reg_reset = 1'b1;
      reg_req = 1'b0;
      repeat (REG_RESET_CYCLES) next_cycle();
      host_reg_reset = 1'b0;
      if (addr == ADDR_INTERVAL)
        $display("host: note, %s leaves INTERVAL unknown to the epoch rule", label);
      fresh = 1'b1;
      return;
    end

    // Wait for the acknowledge
    waited = 0;
    cycles = 0;
    forever begin
      next_cycle();
      cycles++;
      if (ack_sample === 1'b1)
        break;
      if (edge_reg_resets != resets) begin
        reg_req = 1'b0;
        if (kind != KIND_WRITE_CUT)
          fail({label, ": cut by a register reset before its acknowledge"});
        else
          $display("host: %s cut by a register reset at traffic cycle %0d", label, edge_traffic);
        if (addr == ADDR_INTERVAL)
          $display("host: note, %s leaves INTERVAL unknown to the epoch rule", label);
        while (edge_reg_reset)
          next_cycle();
        return;
      end
      if (!edge_core_reset)
        waited++;
      if (waited >= ACK_TIMEOUT) begin
        fail($sformatf("%s: no acknowledge within %0d clk_reg cycles", label, ACK_TIMEOUT));
        reg_req = 1'b0;
        return;
      end
    end

    // Take the result
    if (cycles > ack_cycles_max)
      ack_cycles_max = cycles;
    if (kind == KIND_READ && rdata_sample !== data)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", label, rdata_sample, data));
    if (!write)
      note_read(addr, rdata_sample);
    if (write && addr == ADDR_INTERVAL) begin
      interval_value = (data[16:0] < 17'(INTERVAL_MIN)) ? 17'(INTERVAL_MIN) : data[16:0];
      interval_writes++;
    end

    // Close the handshake
    reg_req = 1'b0;
    for (int n = 0; ack_sample === 1'b1; n++) begin
      next_cycle();
      if (ack_sample === 1'b1 && n == 2)
        fail({label, ": reg_ack still high two clk_reg cycles after reg_req fell"});
      if (n > ACK_TIMEOUT) begin
        fail({label, ": reg_ack never fell"});
        break;
      end
    end
  endtask

  initial begin : host
    bit          ok;
    bit          fresh;
    logic [31:0] issue;
    int          kind;
    int          delay;

    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    host_reg_reset = 1'b0;
    host_core_reset = 1'b0;
    setup_done = 1'b0;
    host_done = 1'b0;
    ops_finished = 0;
    interval_writes = 0;
    interval_value = 17'(INTERVAL_RESET);
    ack_cycles_max = 0;
    guard_ticks_read = -1;
    drop_count_read = -1;
    underrun_read = -1;

    wait (case_ready);
    load_ops(ok);
    if (!ok)
      $finish;

    // Start in the first cycle after the setup reset
    wait (setup_released);
    fresh = 1'b1;
    for (int i = 0; i < op_count; i++) begin
      issue = ops[4 * i][31:0];
      kind = int'(ops[4 * i + 1][7:0]);
      delay = int'(ops[4 * i + 1][23:8]);
      if (kind == KIND_END)
        break;

      if (issue == SETUP_ISSUE) begin
        if (setup_done)
          fail($sformatf("host.hex: setup operation %0d follows a traffic operation", i));
      end else if (!setup_done) begin
        $display("host: %0d setup operations done", i);
        setup_done = 1'b1;
      end

      while ((issue != SETUP_ISSUE && longint'(edge_traffic) < longint'(issue)) || (!fresh && edge_reg_reset)) begin
        next_cycle();
        fresh = 1'b0;
      end
      run_op(i, kind, delay, ops[4 * i + 2][11:0], ops[4 * i + 3][31:0], fresh);
      ops_finished++;
    end

    if (!setup_done) begin
      $display("host: all operations were setup operations");
      setup_done = 1'b1;
    end
    $display("host: %0d operations done, longest access %0d clk_reg cycles", ops_finished, ack_cycles_max);
    host_done = 1'b1;
  end

endmodule
