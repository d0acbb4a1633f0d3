// Each SRAM wrapper with its macro clock gates against the ungated wrapper of an earlier commit, cycle by cycle
module sram_gate_tb;

  import rdo_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic unit_enable = 1'b1;
  logic test_enable = 1'b0;
  logic unit_clk;
  logic reference_clk;
  int cycle = 0;
  int errors = 0;
  int seed = 1;
  int cycles = 20000;

  // The unit's own gate, as in the lane: the wrappers run on its output
  rdo_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable | rst),
    .test_enable(test_enable),
    .gated_clk(unit_clk)
  );

  // Stimulus, shared by both sides
  logic we;
  logic re;
  logic [6:0] waddr;
  logic [6:0] raddr;
  logic [63:0] wdata;
  logic [3:0] wmask;
  logic ce;
  logic we_single;
  logic [6:0] addr_single;
  logic bist_mode = 1'b0;
  bist_op_t bist_op;

  logic [63:0] rdata_gated [3];
  logic [63:0] rdata_reference [3];
  logic bist_fail_gated [3];
  logic bist_fail_reference [3];

  rdo_sram_2p_128x64 u_gated_2p128 (
    .clk(unit_clk), .rst(rst), .we(we), .waddr(waddr), .wdata(wdata), .wmask(wmask),
    .re(re), .raddr(raddr), .rdata(rdata_gated[0]),
    .bist_mode(bist_mode), .bist_op(bist_op), .bist_fail(bist_fail_gated[0]),
    .lane_clk(clk), .clock_open(unit_enable | rst), .test_enable(test_enable)
  );

  ref_sram_2p_128x64 u_reference_2p128 (
    .clk(unit_clk), .rst(rst), .we(we), .waddr(waddr), .wdata(wdata), .wmask(wmask),
    .re(re), .raddr(raddr), .rdata(rdata_reference[0]),
    .bist_mode(bist_mode), .bist_op(bist_op), .bist_fail(bist_fail_reference[0])
  );

  rdo_sram_2p_64x64 u_gated_2p64 (
    .clk(unit_clk), .rst(rst), .we(we), .waddr(waddr[5:0]), .wdata(wdata[15:0]), .wmask(wmask),
    .re(re), .raddr(raddr[5:0]), .rdata(rdata_gated[1]),
    .bist_mode(bist_mode), .bist_op(bist_op), .bist_fail(bist_fail_gated[1]),
    .lane_clk(clk), .clock_open(unit_enable | rst), .test_enable(test_enable)
  );

  ref_sram_2p_64x64 u_reference_2p64 (
    .clk(unit_clk), .rst(rst), .we(we), .waddr(waddr[5:0]), .wdata(wdata[15:0]), .wmask(wmask),
    .re(re), .raddr(raddr[5:0]), .rdata(rdata_reference[1]),
    .bist_mode(bist_mode), .bist_op(bist_op), .bist_fail(bist_fail_reference[1])
  );

  rdo_sram_1p_128x64 u_gated_1p (
    .clk(unit_clk), .rst(rst), .ce(ce), .we(we_single), .addr(addr_single), .wdata(wdata), .rdata(rdata_gated[2]),
    .bist_mode(bist_mode), .bist_op(bist_op), .bist_fail(bist_fail_gated[2]),
    .lane_clk(clk), .clock_open(unit_enable | rst), .test_enable(test_enable)
  );

  ref_sram_1p_128x64 u_reference_1p (
    .clk(unit_clk), .rst(rst), .ce(ce), .we(we_single), .addr(addr_single), .wdata(wdata), .rdata(rdata_reference[2]),
    .bist_mode(bist_mode), .bist_op(bist_op), .bist_fail(bist_fail_reference[2])
  );

  always #0.3705ns clk = !clk;

  // Phases of the run, each a few hundred cycles
  typedef enum int {FUNCTIONAL, BIST, SCAN, RESET, GATED_UNIT} phase_t;
  phase_t phase = RESET;
  int phase_left = 30;

  function automatic int pick(input int range);
    return $urandom_range(range - 1);
  endfunction

  // Drive new inputs a little after the raw edge, so that neither side races them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    #50ps;
    if (phase_left == 0) begin
      phase = phase_t'(pick(5));
      phase_left = 20 + pick(400);
    end
    phase_left--;

    rst = (phase == RESET);
    bist_mode = (phase == BIST);
    test_enable = (phase == SCAN) ? (pick(4) != 0) : (pick(50) == 0);
    unit_enable = (phase == GATED_UNIT) ? (pick(3) == 0) : (pick(10) != 0);

    we = pick(3) == 0;
    re = pick(3) == 0;
    waddr = 7'(pick(128));
    raddr = 7'(pick(128));
    // Same-word read and write in one cycle are left undefined
    if (we && re && waddr[5:0] == raddr[5:0]) begin
      raddr[5:0] = raddr[5:0] + 1;
    end
    wdata = {$urandom, $urandom};
    wmask = 4'(pick(16));
    ce = pick(3) == 0;
    we_single = pick(2) == 0;
    addr_single = 7'(pick(128));

    bist_op.write = pick(2) == 0;
    bist_op.read = !bist_op.write && pick(2) == 0;
    bist_op.data = pick(2) == 0;
    bist_op.addr = 7'(pick(128));
    bist_op.expected = pick(2) == 0;
  end

  // Compare in the middle of the low phase, once both sides have settled
  always @(negedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (rdata_gated[i] !== rdata_reference[i] || bist_fail_gated[i] !== bist_fail_reference[i]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR cycle %0d phase %s wrapper %0d: rdata %h against %h, bist_fail %b against %b", cycle,
                   phase.name(), i, rdata_gated[i], rdata_reference[i], bist_fail_gated[i], bist_fail_reference[i]);
        end
      end
    end
  end

  // Memory contents at the end
  task automatic compare_memories();
    for (int a = 0; a < 128; a++) begin
      if (u_gated_2p128.u_macro.mem[a] !== u_reference_2p128.u_macro.mem[a]) begin
        errors++;
        $display("ERROR 2p128 word %0d differs", a);
      end
      if (u_gated_1p.u_macro.mem[a] !== u_reference_1p.u_macro.mem[a]) begin
        errors++;
        $display("ERROR 1p word %0d differs", a);
      end
    end
    for (int a = 0; a < 64; a++) begin
      if (u_gated_2p64.u_macro.mem[a] !== u_reference_2p64.u_macro.mem[a]) begin
        errors++;
        $display("ERROR 2p64 word %0d differs", a);
      end
    end
  endtask

  // A same-word read and write must still be counted by the gated two-port models once a reset of
  // the specification's length has passed. BIST mode keeps the collar's own check out of the way.
  // It runs first, with scan_en low from the start, so that only the reset can have armed the count.
  task automatic collision_probe();
    int earlier_count;
    @(posedge clk);
    #50ps;
    phase = RESET;
    phase_left = 1000000;
    rst = 1'b1;
    repeat (21) @(posedge clk);
    #50ps;
    rst = 1'b0;
    phase = BIST;
    if (u_gated_2p128.u_macro.started !== 1'b1 || u_gated_2p64.u_macro.started !== 1'b1) begin
      errors++;
      $display("ERROR the reset left the same-word count of the gated two-port models unarmed");
    end
    earlier_count = rdo_sram_fault_pkg::collisions;
    repeat (5) @(posedge clk);
    #50ps;
    force bist_op = '{write: 1'b1, read: 1'b1, data: 1'b1, addr: 7'd9, expected: 1'b0};
    force unit_enable = 1'b1;
    force test_enable = 1'b0;
    repeat (4) @(posedge clk);
    release bist_op;
    release unit_enable;
    release test_enable;
    // Two gated and two reference two-port models see the same collision
    $display("collisions counted by the four two-port models: %0d", rdo_sram_fault_pkg::collisions - earlier_count);
    if (rdo_sram_fault_pkg::collisions - earlier_count < 4) begin
      errors++;
      $display("ERROR the two-port models counted %0d same-word reads, at least 4 expected",
               rdo_sram_fault_pkg::collisions - earlier_count);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    force test_enable = 1'b0;
    collision_probe();
    phase = RESET;
    phase_left = 30;
    repeat (cycles) @(posedge clk);
    repeat (5) @(posedge clk);
    compare_memories();
    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
