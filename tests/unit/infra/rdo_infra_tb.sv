// Unit testbench of the lane infrastructure: SRAM wrappers and collars, March
// C- BIST, register file, crossings, cost tables and reset synchronisers,
// wired as the top level wires them. One test per run, chosen by +test=NAME.
`timescale 1ns / 1ps

module rdo_infra_tb;

  import rdo_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h010;
  localparam logic [11:0] REG_BIST_RESULT = 12'h014;
  localparam logic [11:0] REG_FAILMAP0 = 12'h018;
  localparam logic [11:0] REG_FAILMAP1 = 12'h01C;
  localparam logic [11:0] REG_CANDIDATES = 12'h020;
  localparam logic [11:0] REG_ABORTS = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h028;
  localparam logic [11:0] REG_LEVEL_COST = 12'h040;
  localparam logic [11:0] REG_TYPE_COST = 12'h080;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h0C0;

  // Minimum reset lengths of the Infrastructure chapter, in ns
  localparam real CORE_RESET_NS = 15.0;
  localparam real FABRIC_RESET_NS = 15.0;

  string test_name;
  int errors = 0;
  int seed = 1;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real clk_start;
  real hclk_start;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ahb";
    end
    void'($value$plusargs("seed=%d", seed));
    clk_start = 0.1 + 0.001 * ((seed * 317) % 600);
    hclk_start = 0.2 + 0.001 * ((seed * 911) % 2300);
  end

  initial begin
    #(clk_start);
    forever begin
      clk = 1'b1;
      #0.370;
      clk = 1'b0;
      #0.371;
    end
  end

  initial begin
    #(hclk_start);
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  // Watchdog
  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // Resets
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst;
  logic fabric_rst;

  rdo_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_rst)
  );

  rdo_reset_sync u_fabric_reset (
    .clk(hclk),
    .reset_n(hresetn),
    .reset(fabric_rst)
  );

  // AHB bus and a one-slave interconnect: hready follows this slave only in
  // its data phase, an IDLE one included
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = 3'd0;
  logic [3:0] hprot = 4'd0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic data_phase = 1'b0;

  assign hready = data_phase ? hreadyout : 1'b1;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else if (hready) begin
      data_phase <= hsel;
    end
  end

  // Register file and crossings
  logic [15:0][7:0] staged_level_cost;
  logic [15:0][7:0] staged_type_cost;
  logic commit_request;
  logic start_request;
  logic core_in_reset;
  logic commit_busy;
  logic bist_busy;
  logic tables_default;
  logic bist_waiting;
  logic bist_done;
  logic bist_failed;
  logic result_valid;
  logic [5:0] first_macro;
  logic [6:0] first_addr;
  logic [MACROS-1:0] fail_map;
  logic [15:0] bist_cycles;
  logic [3:0] error_bits;
  logic [31:0] candidates;
  logic [31:0] aborts;

  logic commit_pending;
  logic commit_accept;
  logic bist_start;
  logic core_tables_default;
  logic core_bist_busy;
  logic core_bist_waiting;
  logic core_bist_done;
  logic core_bist_failed;
  logic core_result_valid;
  logic [5:0] core_first_macro;
  logic [6:0] core_first_addr;
  logic [MACROS-1:0] core_fail_map;
  logic [15:0] core_bist_cycles;
  logic candidate_done = 1'b0;
  logic type_aborted = 1'b0;
  logic [3:0] error_seen = '0;

  rdo_regfile u_regfile (
    .hclk(hclk),
    .rst(fabric_rst),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .staged_level_cost(staged_level_cost),
    .staged_type_cost(staged_type_cost),
    .commit_request(commit_request),
    .start_request(start_request),
    .core_in_reset(core_in_reset),
    .commit_busy(commit_busy),
    .bist_busy(bist_busy),
    .tables_default(tables_default),
    .bist_waiting(bist_waiting),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .result_valid(result_valid),
    .first_macro(first_macro),
    .first_addr(first_addr),
    .fail_map(fail_map),
    .bist_cycles(bist_cycles),
    .errors(error_bits),
    .candidates(candidates),
    .aborts(aborts)
  );

  rdo_cdc_link u_link (
    .hclk(hclk),
    .fabric_rst(fabric_rst),
    .commit_request(commit_request),
    .start_request(start_request),
    .core_in_reset(core_in_reset),
    .commit_busy(commit_busy),
    .bist_busy(bist_busy),
    .tables_default(tables_default),
    .bist_waiting(bist_waiting),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .result_valid(result_valid),
    .first_macro(first_macro),
    .first_addr(first_addr),
    .fail_map(fail_map),
    .bist_cycles(bist_cycles),
    .errors(error_bits),
    .candidates(candidates),
    .aborts(aborts),
    .clk(clk),
    .core_rst(core_rst),
    .commit_pending(commit_pending),
    .commit_accept(commit_accept),
    .bist_start(bist_start),
    .core_tables_default(core_tables_default),
    .core_bist_busy(core_bist_busy),
    .core_bist_waiting(core_bist_waiting),
    .core_bist_done(core_bist_done),
    .core_bist_failed(core_bist_failed),
    .core_result_valid(core_result_valid),
    .core_first_macro(core_first_macro),
    .core_first_addr(core_first_addr),
    .core_fail_map(core_fail_map),
    .core_bist_cycles(core_bist_cycles),
    .candidate_done(candidate_done),
    .type_aborted(type_aborted),
    .error_seen(error_seen)
  );

  // Core tables
  logic [1:0] bank_in_use = 2'b00;
  logic [1:0][15:0][7:0] level_cost;
  logic [1:0][15:0][7:0] type_cost;
  logic active_bank;

  rdo_cost_tables u_tables (
    .clk(clk),
    .rst(core_rst),
    .staged_level_cost(staged_level_cost),
    .staged_type_cost(staged_type_cost),
    .commit_pending(commit_pending),
    .commit_accept(commit_accept),
    .bank_in_use(bank_in_use),
    .level_cost(level_cost),
    .type_cost(type_cost),
    .active_bank(active_bank),
    .tables_default(core_tables_default)
  );

  // BIST controller and a sequencer stand-in that drains when asked
  logic drain_request;
  logic drain_block = 1'b0;
  logic drain_done;
  logic reinit;
  logic bist_mode;
  bist_op_t [4:0] bist_op;
  logic [MACROS-1:0] bist_fail;
  int reinit_count = 0;

  assign drain_done = drain_request & ~drain_block;

  always @(posedge clk) begin
    if (reinit) begin
      reinit_count <= reinit_count + 1;
    end
  end

  rdo_mbist u_mbist (
    .clk(clk),
    .rst(core_rst),
    .start(bist_start),
    .drain_request(drain_request),
    .drain_done(drain_done),
    .reinit(reinit),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail(bist_fail),
    .busy(core_bist_busy),
    .waiting(core_bist_waiting),
    .done(core_bist_done),
    .failed(core_bist_failed),
    .result_valid(core_result_valid),
    .first_macro(core_first_macro),
    .first_addr(core_first_addr),
    .fail_map(core_fail_map),
    .cycles(core_bist_cycles)
  );

  // The 36 macros in the lane's index order, with shared functional inputs
  // and every buffer clock gate open
  logic we128 = 1'b0;
  logic [6:0] waddr128 = '0;
  logic re128 = 1'b0;
  logic [6:0] raddr128 = '0;
  logic we64 = 1'b0;
  logic [5:0] waddr64 = '0;
  logic re64 = 1'b0;
  logic [5:0] raddr64 = '0;
  logic [63:0] wdata = '0;
  logic [15:0] wdata64 = '0;
  logic [3:0] wmask = '0;
  logic ce1 = 1'b0;
  logic we1 = 1'b0;
  logic [6:0] addr1 = '0;
  logic [63:0] rdata [MACROS];

  for (genvar i = 0; i < 4; i++) begin : g_res
    rdo_sram_2p_128x64 u_sram (
      .clk(clk), .rst(core_rst),
      .we(we128), .waddr(waddr128), .wdata(wdata), .wmask(wmask),
      .re(re128), .raddr(raddr128), .rdata(rdata[i]),
      .lane_clk(clk), .clock_open(1'b1), .test_enable(1'b0),
      .bist_mode(bist_mode), .bist_op(bist_op[0]), .bist_fail(bist_fail[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_row
    rdo_sram_2p_128x64 u_sram (
      .clk(clk), .rst(core_rst),
      .we(we128), .waddr(waddr128), .wdata(wdata), .wmask(wmask),
      .re(re128), .raddr(raddr128), .rdata(rdata[4 + i]),
      .lane_clk(clk), .clock_open(1'b1), .test_enable(1'b0),
      .bist_mode(bist_mode), .bist_op(bist_op[1]), .bist_fail(bist_fail[4 + i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_fwd
    rdo_sram_2p_64x64 u_sram (
      .clk(clk), .rst(core_rst),
      .we(we64), .waddr(waddr64), .wdata(wdata64), .wmask(wmask),
      .re(re64), .raddr(raddr64), .rdata(rdata[12 + i]),
      .lane_clk(clk), .clock_open(1'b1), .test_enable(1'b0),
      .bist_mode(bist_mode), .bist_op(bist_op[2]), .bist_fail(bist_fail[12 + i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_inv
    rdo_sram_2p_64x64 u_sram (
      .clk(clk), .rst(core_rst),
      .we(we64), .waddr(waddr64), .wdata(wdata64), .wmask(wmask),
      .re(re64), .raddr(raddr64), .rdata(rdata[20 + i]),
      .lane_clk(clk), .clock_open(1'b1), .test_enable(1'b0),
      .bist_mode(bist_mode), .bist_op(bist_op[3]), .bist_fail(bist_fail[20 + i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_coef
    rdo_sram_1p_128x64 u_sram (
      .clk(clk), .rst(core_rst),
      .ce(ce1), .we(we1), .addr(addr1), .wdata(wdata), .rdata(rdata[28 + i]),
      .lane_clk(clk), .clock_open(1'b1), .test_enable(1'b0),
      .bist_mode(bist_mode), .bist_op(bist_op[4]), .bist_fail(bist_fail[28 + i])
    );
  end

  // Clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int gated_edges = 0;

  rdo_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(gate_test),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // Checks that hold in every test
  logic reset_gate_error = 1'b0;

  // The slave's own view of its data phase: an address phase taken with
  // hready high, held while hready is low
  logic slave_phase = 1'b0;
  bit fabric_edges_seen = 1'b0;

  always @(posedge hclk) begin
    if (hresp !== 1'b0) begin
      $error("hresp is not OKAY");
      errors++;
    end
    if (fabric_rst && fabric_edges_seen && hreadyout !== !slave_phase) begin
      $error("hreadyout %b in reset with %0s transfer in its data phase", hreadyout, slave_phase ? "a" : "no");
      errors++;
    end
    if (hready) begin
      slave_phase <= hsel & htrans[1];
    end
    fabric_edges_seen <= 1'b1;
  end

  // Watches for the reset tests: no commit busy and no counter value that
  // the core had before its reset may show while a watch is on
  bit busy_watch = 1'b0;
  bit stale_watch = 1'b0;
  logic [31:0] stale_candidates;

  always @(posedge hclk) begin
    if (busy_watch && !fabric_rst && commit_busy !== 1'b0) begin
      $error("commit busy with no COMMIT write");
      errors++;
    end
    if (stale_watch && candidates === stale_candidates) begin
      $error("CANDIDATES shows %0d, the count from before the core reset", candidates);
      errors++;
    end
  end

  // Core tables never change while the fabric is in reset unless a commit
  // that was already pending lands, and a commit is taken at most once
  int accepts = 0;

  always @(posedge clk) begin
    if (!core_rst && commit_accept) begin
      accepts <= accepts + 1;
    end
  end

  // Core cycles, to bound BIST_CYCLES during a run
  int clk_count = 0;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
  end

  // ---------------------------------------------------------------- helpers

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #0.1;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.05;
  endtask

  // One AHB transfer list, pipelined as AHB-Lite allows: the address phase of
  // each transfer overlaps the data phase of the one before
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0] size;
  } transfer_t;

  logic [31:0] read_results [$];
  int wait_states;

  task automatic ahb_run(input transfer_t list [$]);
    int in_address;
    int in_data;
    in_address = 0;
    in_data = -1;
    read_results.delete();
    wait_states = 0;
    forever begin
      if (in_address < list.size()) begin
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = list[in_address].write;
        haddr = list[in_address].addr;
        hsize = list[in_address].size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (in_data >= 0 && list[in_data].write) begin
        hwdata = list[in_data].data;
      end
      @(posedge hclk);
      if (hready) begin
        if (in_data >= 0 && !list[in_data].write) begin
          read_results.push_back(hrdata);
        end
        if (in_address < list.size()) begin
          in_data = in_address;
          in_address++;
        end else begin
          in_data = -1;
        end
      end else if (in_data >= 0) begin
        wait_states++;
      end
      #0.1;
      if (in_data < 0 && in_address >= list.size()) begin
        break;
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // An IDLE transfer with hsel high; returns the wait states of its data phase
  task automatic ahb_idle_transfer(output int waits);
    hsel = 1'b1;
    htrans = 2'b00;
    forever begin
      @(posedge hclk);
      if (hready) begin
        break;
      end
    end
    #0.1;
    hsel = 1'b0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hready) begin
        break;
      end
      waits++;
    end
    #0.1;
  endtask

  // Address phases of any transfer type with hsel high, pipelined as in
  // ahb_run. Each data phase leaves its read data, its wait states and the
  // core cycle count at its end.
  typedef struct {
    logic [1:0] trans;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
  } phase_t;

  logic [31:0] phase_data [$];
  int phase_waits [$];
  int phase_clock [$];
  logic phase_core_reset [$];

  task automatic ahb_phases(input phase_t list [$]);
    int in_address;
    int in_data;
    int waits;
    in_address = 0;
    in_data = -1;
    waits = 0;
    phase_data.delete();
    phase_waits.delete();
    phase_clock.delete();
    phase_core_reset.delete();
    forever begin
      if (in_address < list.size()) begin
        hsel = 1'b1;
        htrans = list[in_address].trans;
        hwrite = list[in_address].write;
        haddr = list[in_address].addr;
        hsize = 3'd2;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      if (in_data >= 0 && list[in_data].write) begin
        hwdata = list[in_data].data;
      end
      @(posedge hclk);
      if (hready) begin
        if (in_data >= 0) begin
          phase_data.push_back(hrdata);
          phase_waits.push_back(waits);
          phase_clock.push_back(clk_count);
          phase_core_reset.push_back(core_in_reset);
        end
        waits = 0;
        if (in_address < list.size()) begin
          in_data = in_address;
          in_address++;
        end else begin
          in_data = -1;
        end
      end else if (in_data >= 0) begin
        waits++;
      end
      #0.1;
      if (in_data < 0 && in_address >= list.size()) begin
        break;
      end
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    transfer_t list [$];
    list.push_back('{1'b1, addr, data, 3'd2});
    ahb_run(list);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    transfer_t list [$];
    list.push_back('{1'b0, addr, 32'd0, 3'd2});
    ahb_run(list);
    data = read_results[0];
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected) begin
      $error("%s: read 0x%03h = 0x%08h, expected 0x%08h", what, addr, value, expected);
      errors++;
    end
  endtask

  task automatic poll(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input int limit,
                      input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    forever begin
      ahb_read(addr, data);
      if ((data & mask) === value) begin
        break;
      end
      tries++;
      if (tries > limit) begin
        $error("%s: 0x%03h stays 0x%08h", what, addr, data);
        errors++;
        break;
      end
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(FABRIC_RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    hclk_cycles(4);
    poll(REG_STATUS, 32'h1, 32'h0, 20, "core leaves reset");
    check_known();
  endtask

  // No control output is unknown once both resets have acted
  task automatic check_known();
    check(!$isunknown({hreadyout, hresp, irq, hrdata}), "AHB outputs unknown after reset");
    check(!$isunknown({commit_busy, bist_busy, tables_default, bist_waiting, bist_done, bist_failed}), "status unknown after reset");
    check(!$isunknown({candidates, aborts, fail_map, bist_cycles, error_bits}), "counters unknown after reset");
    check(!$isunknown({commit_pending, bist_start, active_bank, core_tables_default}), "core handshake unknown after reset");
    check(!$isunknown({drain_request, reinit, bist_mode, bist_op, bist_fail}), "BIST outputs unknown after reset");
    check(!$isunknown({staged_level_cost, staged_type_cost, level_cost, type_cost}), "tables unknown after reset");
    check(!$isunknown({g_res[0].u_sram.u_macro.wen_in, g_res[0].u_sram.u_macro.ren_in}), "macro enables unknown after reset");
    check(!$isunknown({g_fwd[0].u_sram.u_macro.wen_in, g_fwd[0].u_sram.u_macro.ren_in}), "macro enables unknown after reset");
    check(!$isunknown({g_coef[0].u_sram.u_macro.ce_in}), "macro enables unknown after reset");
  endtask

  function automatic logic [7:0] default_level(input int k);
    return DEFAULT_LEVEL_COST[k];
  endfunction

  task automatic write_tables(input int base);
    transfer_t list [$];
    for (int k = 0; k < 16; k++) begin
      list.push_back('{1'b1, REG_LEVEL_COST + 12'(4 * k), 32'(base + k), 3'd2});
      list.push_back('{1'b1, REG_TYPE_COST + 12'(4 * k), 32'(base + 100 + k), 3'd2});
    end
    ahb_run(list);
  endtask

  task automatic check_bank(input int bank, input int base, input string what);
    for (int k = 0; k < 16; k++) begin
      check(level_cost[bank][k] == 8'(base + k), $sformatf("%s: level %0d of bank %0d", what, k, bank));
      check(type_cost[bank][k] == 8'(base + 100 + k), $sformatf("%s: type %0d of bank %0d", what, k, bank));
    end
  endtask

  task automatic check_bank_default(input int bank, input string what);
    for (int k = 0; k < 16; k++) begin
      check(level_cost[bank][k] == DEFAULT_LEVEL_COST[k], $sformatf("%s: level %0d of bank %0d", what, k, bank));
      check(type_cost[bank][k] == DEFAULT_TYPE_COST[k], $sformatf("%s: type %0d of bank %0d", what, k, bank));
    end
  endtask

  task automatic core_events(input int candidates_count, input int aborts_count, input logic [3:0] error_events);
    @(negedge clk);
    for (int i = 0; i < candidates_count || i < aborts_count; i++) begin
      candidate_done = i < candidates_count;
      type_aborted = i < aborts_count;
      error_seen = i == 0 ? error_events : 4'd0;
      @(negedge clk);
    end
    candidate_done = 1'b0;
    type_aborted = 1'b0;
    error_seen = '0;
  endtask

  // ------------------------------------------------------------------ tests

  // Register map, reset values, masking, unmapped addresses, wait states
  task automatic test_ahb();
    transfer_t list [$];
    logic [31:0] value;
    power_up();
    expect_read(REG_ID, 32'h5244_4F01, "ID");
    check(wait_states == 0, "read with wait states");
    expect_read(REG_CTRL, 32'h0, "CTRL reset");
    expect_read(REG_STATUS, 32'h2, "STATUS after reset");
    expect_read(REG_COMMIT, 32'h0, "COMMIT reset");
    expect_read(REG_BIST_CTRL, 32'h0, "BIST_CTRL reads zero");
    expect_read(REG_BIST_RESULT, 32'h0, "BIST_RESULT reset");
    expect_read(REG_FAILMAP0, 32'h0, "FAILMAP0 reset");
    expect_read(REG_FAILMAP1, 32'h0, "FAILMAP1 reset");
    expect_read(REG_CANDIDATES, 32'h0, "CANDIDATES reset");
    expect_read(REG_ABORTS, 32'h0, "ABORTS reset");
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_read(REG_BIST_CYCLES, 32'h0, "BIST_CYCLES reset");
    for (int k = 0; k < 16; k++) begin
      expect_read(REG_LEVEL_COST + 12'(4 * k), 32'(DEFAULT_LEVEL_COST[k]), "LEVEL_COST reset");
      expect_read(REG_TYPE_COST + 12'(4 * k), 32'(DEFAULT_TYPE_COST[k]), "TYPE_COST reset");
    end

    // Unmapped addresses read zero and ignore writes
    begin
      logic [11:0] unmapped [7];
      unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h0C4, 12'h100, 12'h400, 12'hFFC};
      foreach (unmapped[i]) begin
        ahb_write(unmapped[i], 32'hFFFF_FFFF);
        expect_read(unmapped[i], 32'h0, "unmapped");
      end
    end

    // Read-only registers ignore writes
    ahb_write(REG_ID, 32'h0);
    expect_read(REG_ID, 32'h5244_4F01, "ID after write");
    ahb_write(REG_CANDIDATES, 32'h1234);
    expect_read(REG_CANDIDATES, 32'h0, "CANDIDATES after write");

    // Back-to-back writes and reads with no wait state, a read right after a
    // write of the same register returns the new value, sizes act as words
    list.delete();
    list.push_back('{1'b1, REG_CTRL, 32'hFFFF_FFFF, 3'd0});
    list.push_back('{1'b0, REG_CTRL, 32'h0, 3'd1});
    list.push_back('{1'b1, REG_LEVEL_COST + 12'h3 + 12'd4, 32'hABCD_EF5A, 3'd0});
    list.push_back('{1'b0, REG_LEVEL_COST + 12'h4, 32'h0, 3'd0});
    list.push_back('{1'b1, REG_TYPE_COST + 12'h3C, 32'h0000_0177, 3'd2});
    list.push_back('{1'b1, REG_TYPE_COST + 12'h3C, 32'h0000_0033, 3'd2});
    list.push_back('{1'b0, REG_TYPE_COST + 12'h3C, 32'h0, 3'd2});
    list.push_back('{1'b0, REG_ID, 32'h0, 3'd2});
    ahb_run(list);
    check(wait_states == 0, $sformatf("%0d wait states in back-to-back transfers", wait_states));
    check(read_results.size() == 4, "read count");
    check(read_results[0] === 32'h3, $sformatf("CTRL read after write 0x%08h", read_results[0]));
    check(read_results[1] === 32'h5A, $sformatf("LEVEL_COST[1] read after write 0x%08h", read_results[1]));
    check(read_results[2] === 32'h33, $sformatf("TYPE_COST[15] read after two writes 0x%08h", read_results[2]));
    check(read_results[3] === 32'h5244_4F01, "ID in a burst");

    // Counters and sticky bits come back from the core
    core_events(37, 5, 4'b1010);
    hclk_cycles(12);
    expect_read(REG_CANDIDATES, 32'd37, "CANDIDATES");
    expect_read(REG_ABORTS, 32'd5, "ABORTS");
    expect_read(REG_STATUS, 32'h2 | (32'b1010 << 7), "STATUS sticky errors");

    // IRQ_STATUS is write-1-to-clear, irq follows CTRL
    ahb_write(REG_CTRL, 32'h2);
    write_tables(10);
    list.delete();
    list.push_back('{1'b1, REG_COMMIT, 32'h1, 3'd2});
    list.push_back('{1'b0, REG_COMMIT, 32'h0, 3'd2});
    list.push_back('{1'b0, REG_STATUS, 32'h0, 3'd2});
    ahb_run(list);
    check(read_results[0] === 32'h1, "COMMIT reads busy right after the write");
    check(read_results[1][2] === 1'b1, "STATUS shows the commit busy right after the write");
    poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit ends");
    hclk_cycles(2);
    expect_read(REG_IRQ_STATUS, 32'h2, "commit done interrupt");
    check(irq === 1'b1, "irq with CTRL[1]");
    ahb_write(REG_CTRL, 32'h1);
    hclk_cycles(1);
    check(irq === 1'b0, "irq masked by CTRL");
    ahb_write(REG_IRQ_STATUS, 32'h1);
    expect_read(REG_IRQ_STATUS, 32'h2, "write 1 to the other bit");
    ahb_write(REG_IRQ_STATUS, 32'h2);
    expect_read(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");

    // Clock gate: opens with enable or test enable only
    @(negedge clk);
    gated_edges = 0;
    gate_enable = 1'b0;
    clk_cycles(5);
    check(gated_edges == 0, "gated clock runs while disabled");
    @(negedge clk);
    gate_enable = 1'b1;
    clk_cycles(5);
    check(gated_edges == 5, $sformatf("gated clock gave %0d edges for 5", gated_edges));
    @(negedge clk);
    gate_enable = 1'b0;
    gate_test = 1'b1;
    gated_edges = 0;
    clk_cycles(3);
    check(gated_edges == 3, "test enable opens the gate");
  endtask

  // Counters across the carry between their halves
  task automatic test_counters();
    power_up();
    core_events(65540, 65537, 4'b0100);
    hclk_cycles(12);
    expect_read(REG_CANDIDATES, 32'd65540, "CANDIDATES past 16 bits");
    expect_read(REG_ABORTS, 32'd65537, "ABORTS past 16 bits");
    expect_read(REG_STATUS, 32'h2 | (32'b0100 << 7), "sample clamped seen");
    core_events(1, 0, 4'b1000);
    hclk_cycles(12);
    expect_read(REG_CANDIDATES, 32'd65541, "CANDIDATES");
    expect_read(REG_STATUS, 32'h2 | (32'b1100 << 7), "sticky bits add up");
  endtask

  // Commit, and a commit that waits for a bank in use while the bus keeps going
  task automatic test_commit();
    transfer_t list [$];
    logic [31:0] value;
    int start_accepts;
    power_up();
    check(active_bank == 1'b0, "bank 0 active after reset");
    write_tables(20);
    ahb_write(REG_COMMIT, 32'h1);
    begin
      int busy_cycles;
      busy_cycles = 0;
      while (commit_busy !== 1'b1 && busy_cycles < 4) begin
        @(posedge hclk);
        busy_cycles++;
      end
      while (commit_busy === 1'b1) begin
        @(posedge hclk);
        busy_cycles++;
      end
      $display("commit with a free bank: busy for %0d hclk cycles after the COMMIT write", busy_cycles);
    end
    poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit ends");
    check(active_bank == 1'b1, "commit makes bank 1 active");
    check_bank(1, 20, "first commit");
    check_bank_default(0, "old bank kept");
    expect_read(REG_STATUS, 32'h0, "tables no longer at default");

    // Bank 0 is in use by a candidate in flight: the commit waits
    @(negedge clk);
    bank_in_use = 2'b01;
    write_tables(40);
    start_accepts = accepts;
    ahb_write(REG_COMMIT, 32'h1);
    hclk_cycles(20);
    expect_read(REG_COMMIT, 32'h1, "commit waits for the bank");
    expect_read(REG_LEVEL_COST + 12'h8, 32'd42, "read of a staged register during a commit");

    // A staged write waits with hreadyout low until the commit ends
    fork
      begin
        list.delete();
        list.push_back('{1'b1, REG_LEVEL_COST + 12'h8, 32'd99, 3'd2});
        ahb_run(list);
      end
      begin
        hclk_cycles(30);
        check(hreadyout === 1'b0, "staged write not held during the commit");
        ahb_write_during_hold_check();
        @(negedge clk);
        bank_in_use = 2'b00;
      end
    join
    check(wait_states > 25, $sformatf("staged write waited only %0d cycles", wait_states));
    check(accepts == start_accepts + 1, "commit taken once");
    check(active_bank == 1'b0, "second commit makes bank 0 active");
    check_bank(0, 40, "second commit copies the values from before the held write");
    expect_read(REG_LEVEL_COST + 12'h8, 32'd99, "held write done after the commit");

    // A COMMIT write while a commit is busy starts no second commit
    @(negedge clk);
    bank_in_use = 2'b10;
    start_accepts = accepts;
    ahb_write(REG_COMMIT, 32'h1);
    ahb_write(REG_COMMIT, 32'h1);
    hclk_cycles(10);
    @(negedge clk);
    bank_in_use = 2'b00;
    poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit ends");
    hclk_cycles(20);
    check(accepts == start_accepts + 1, "a COMMIT write while busy started another commit");

    // Sustained traffic: candidates keep taking the active bank, and the one
    // that still uses the older bank finishes, so the commit lands
    start_accepts = accepts;
    write_tables(60);
    fork
      ahb_write(REG_COMMIT, 32'h1);
      begin
        for (int i = 0; i < 40; i++) begin
          @(negedge clk);
          bank_in_use = 2'b00;
          bank_in_use[active_bank] = 1'b1;
          if (i < 20) begin
            bank_in_use[~active_bank] = 1'b1;
          end
        end
      end
    join
    poll(REG_COMMIT, 32'h1, 32'h0, 40, "commit under traffic ends");
    check(accepts == start_accepts + 1, "commit under traffic taken once");
    check_bank(int'(active_bank), 60, "commit under traffic");
    @(negedge clk);
    bank_in_use = 2'b00;
  endtask

  task automatic ahb_write_during_hold_check();
    check(staged_level_cost[2] == 8'd42, "staged register changed while held");
  endtask

  // Core reset alone while a commit waits, then a commit right after it ends
  task automatic test_reset_core();
    logic [31:0] value;
    int start_accepts;
    power_up();

    // What the fabric reads while the core is in reset
    core_events(3, 2, 4'b0001);
    hclk_cycles(10);
    expect_read(REG_CANDIDATES, 32'd3, "counter before the core reset");
    rst_n = 1'b0;
    hclk_cycles(4);
    expect_read(REG_STATUS, 32'h3, "STATUS while the core is in reset");
    expect_read(REG_CANDIDATES, 32'h0, "counters read as reset values");
    expect_read(REG_BIST_RESULT, 32'h0, "BIST result reads as reset value");
    rst_n = 1'b1;
    hclk_cycles(8);
    expect_read(REG_STATUS, 32'h2, "STATUS after the core reset");

    // A commit waiting for a bank meets a core reset of minimum length
    write_tables(70);
    @(negedge clk);
    bank_in_use = 2'b10;
    start_accepts = accepts;
    ahb_write(REG_COMMIT, 32'h1);
    hclk_cycles(6);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    @(negedge clk);
    bank_in_use = 2'b00;
    check(accepts == start_accepts, "commit copied across the core reset");

    // A COMMIT write in the first cycle after the release, while STATUS[0]
    // still reads 1: it waits for the core and is carried out once
    ahb_read(REG_STATUS, value);
    check(value[0] === 1'b1, "STATUS[0] still set in the first cycle after the core reset");
    ahb_write(REG_COMMIT, 32'h1);
    expect_read(REG_COMMIT, 32'h1, "commit written while STATUS[0] is set reads busy");
    poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit after the core reset");
    hclk_cycles(30);
    check(accepts == start_accepts + 1, $sformatf("commit after the core reset taken %0d times", accepts - start_accepts));
    expect_read(REG_IRQ_STATUS, 32'h2, "commit-done after the core reset");
    check_bank(1, 70, "commit after the core reset");
    expect_read(REG_STATUS, 32'h0, "tables committed");
    expect_read(REG_CANDIDATES, 32'h0, "counters cleared by the core reset");
  endtask

  // Fabric reset alone while a commit waits, and the core keeps running
  task automatic test_reset_fabric();
    int start_accepts;
    power_up();
    write_tables(80);
    core_events(9, 0, 4'b0000);
    @(negedge clk);
    bank_in_use = 2'b10;
    start_accepts = accepts;
    ahb_write(REG_COMMIT, 32'h1);
    ahb_write(REG_CTRL, 32'h3);
    hclk_cycles(5);
    hresetn = 1'b0;
    hclk_cycles(2);
    @(negedge clk);
    bank_in_use = 2'b00;
    core_events(4, 0, 4'b0000);
    #(FABRIC_RESET_NS - 5.0);
    hresetn = 1'b1;
    hclk_cycles(3);
    poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit busy clears after the fabric reset");
    check(accepts <= start_accepts + 1, "commit taken twice");
    if (accepts == start_accepts + 1) begin
      check_bank(1, 80, "commit that landed across the fabric reset");
    end else begin
      check_bank_default(1, "commit skipped across the fabric reset");
    end
    expect_read(REG_CTRL, 32'h0, "CTRL reset by the fabric reset");
    expect_read(REG_LEVEL_COST, 32'(DEFAULT_LEVEL_COST[0]), "staged tables reset by the fabric reset");
    expect_read(REG_TYPE_COST + 12'h3C, 32'(DEFAULT_TYPE_COST[15]), "staged tables reset by the fabric reset");
    expect_read(REG_CANDIDATES, 32'd13, "core kept counting through the fabric reset");

    // A commit right after, with no bank in use, lands once
    start_accepts = accepts;
    ahb_write(REG_COMMIT, 32'h1);
    poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit after the fabric reset");
    check(accepts == start_accepts + 1, "commit after the fabric reset taken once");
  endtask

  // Fabric reset while a commit waits for a bank in use. The request reached
  // the core before hresetn fell, so the copy must land exactly once when the
  // bank frees, during the reset or after it, and IRQ_STATUS[1] after the
  // release must stand for that copy.
  task automatic test_reset_fabric_wait();
    logic [31:0] value;
    int start_accepts;
    int start_bank;
    power_up();
    for (int step = 0; step < 16; step++) begin
      write_tables(3 * step);
      @(negedge clk);
      bank_in_use = 2'b00;
      bank_in_use[~active_bank] = 1'b1;
      start_accepts = accepts;
      start_bank = int'(active_bank);
      ahb_write(REG_COMMIT, 32'h1);
      hclk_cycles(3 + step % 3);
      expect_read(REG_COMMIT, 32'h1, "commit waits for the bank");
      #(0.3 * (step % 7));
      fork
        begin
          hresetn = 1'b0;
          #(FABRIC_RESET_NS);
          hresetn = 1'b1;
        end
        begin
          #(2.0 * step);
          @(negedge clk);
          bank_in_use = 2'b00;
        end
      join
      hclk_cycles(3);
      poll(REG_COMMIT, 32'h1, 32'h0, 40, "commit busy clears after the fabric reset");
      ahb_read(REG_IRQ_STATUS, value);
      check(!(value[1] && accepts == start_accepts),
            $sformatf("bank freed %0d ns into hresetn: IRQ_STATUS[1] set, but no copy was made", 2 * step));
      check(accepts == start_accepts + 1,
            $sformatf("bank freed %0d ns into hresetn: commit taken %0d times, not once", 2 * step,
                      accepts - start_accepts));
      check(int'(active_bank) != start_bank, "landed commit switches the bank");
      check_bank(int'(active_bank), 3 * step, "commit that waited through hresetn");
      check(value == 32'h2, $sformatf("IRQ_STATUS 0x%08h after a commit through hresetn, bank freed at %0d ns",
                                      value, 2 * step));
      ahb_read(REG_STATUS, value);
      check(value[2:0] == 3'b000, $sformatf("STATUS 0x%08h after the commit through hresetn", value));
      expect_read(REG_LEVEL_COST + 12'h3C, 32'(DEFAULT_LEVEL_COST[15]), "staged tables cleared once the commit ended");
      ahb_write(REG_IRQ_STATUS, 32'h3);
    end
  endtask

  // A reset of minimum length in each cycle of a commit's round trip
  task automatic test_reset_sweep();
    logic busy_at_reset;
    int start_accepts;
    int start_bank;
    logic [31:0] value;
    power_up();
    for (int offset = 0; offset < 24; offset++) begin
      write_tables(offset);
      start_accepts = accepts;
      ahb_write(REG_COMMIT, 32'h1);
      clk_cycles(offset);
      rst_n = 1'b0;
      #(CORE_RESET_NS);
      rst_n = 1'b1;
      hclk_cycles(4);
      poll(REG_STATUS, 32'h1, 32'h0, 20, "core leaves reset");
      hclk_cycles(4);
      check(accepts <= start_accepts + 1, $sformatf("core reset %0d cycles into a commit: taken twice", offset));
      expect_read(REG_STATUS, 32'h2, $sformatf("core reset %0d cycles into a commit", offset));
      check(active_bank == 1'b0, "active bank after a core reset");
      check_bank_default(0, "tables after a core reset");
      start_accepts = accepts;
      ahb_write(REG_COMMIT, 32'h1);
      poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit after a swept core reset");
      check(accepts == start_accepts + 1, "commit after a swept core reset taken once");
      check_bank(1, offset, "commit after a swept core reset");
    end

    for (int offset = 0; offset < 10; offset++) begin
      write_tables(30 + offset);
      start_accepts = accepts;
      start_bank = int'(active_bank);
      ahb_write(REG_COMMIT, 32'h1);
      hclk_cycles(offset);
      busy_at_reset = commit_busy;
      hresetn = 1'b0;
      #(FABRIC_RESET_NS);
      hresetn = 1'b1;
      hclk_cycles(3);
      poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit busy clears after a swept fabric reset");
      check(accepts <= start_accepts + 1, $sformatf("fabric reset %0d cycles into a commit: taken twice", offset));
      // From one cycle on, the request has gone to the core before hresetn
      // falls, so it must land. At 0 the posted write can be lost with the
      // rest of the register file, and nothing may then report it done. A
      // commit still busy when hresetn falls reports done after the release;
      // one done before it had its interrupt cleared by the reset.
      check(offset == 0 || accepts == start_accepts + 1, $sformatf("fabric reset %0d cycles into a commit: lost", offset));
      ahb_read(REG_IRQ_STATUS, value);
      check(value == (busy_at_reset ? 32'h2 : 32'h0),
            $sformatf("IRQ_STATUS 0x%08h after a fabric reset %0d cycles into a commit (busy %b)", value, offset,
                      busy_at_reset));
      if (accepts == start_accepts + 1) begin
        check(int'(active_bank) != start_bank, "landed commit switches the bank");
        check_bank(int'(active_bank), 30 + offset, "commit that landed across a fabric reset");
      end else begin
        check(!busy_at_reset, "commit busy at the fabric reset never landed");
        check(int'(active_bank) == start_bank, "skipped commit keeps the bank");
      end
      ahb_write(REG_IRQ_STATUS, 32'h3);
      expect_read(REG_LEVEL_COST + 12'h3C, 32'(DEFAULT_LEVEL_COST[15]), "staged tables reset by the fabric reset");
      ahb_read(REG_STATUS, value);
      check(value[0] == 1'b0 && value[2] == 1'b0, "STATUS after a swept fabric reset");
    end
  endtask

  // COMMIT and BIST_CTRL written while the core is in reset wait for it and
  // are carried out once. IDLE transfers after a fabric reset and during a
  // commit.
  task automatic test_reset_requests();
    logic [31:0] value;
    int start_accepts;
    int start_reinit;
    int waits;
    power_up();

    // COMMIT while the core is held in reset
    write_tables(50);
    start_accepts = accepts;
    rst_n = 1'b0;
    hclk_cycles(5);
    ahb_write(REG_COMMIT, 32'h1);
    expect_read(REG_STATUS, 32'h7, "commit written in a core reset reads busy");
    hclk_cycles(20);
    check(accepts == start_accepts, "commit copied while the core is in reset");
    expect_read(REG_COMMIT, 32'h1, "commit still waiting for the core");
    rst_n = 1'b1;
    poll(REG_COMMIT, 32'h1, 32'h0, 40, "commit written in a core reset ends");
    hclk_cycles(10);
    check(accepts == start_accepts + 1, $sformatf("commit written in a core reset taken %0d times", accepts - start_accepts));
    check_bank(1, 50, "commit written in a core reset");
    expect_read(REG_STATUS, 32'h0, "tables committed after the core reset");
    expect_read(REG_IRQ_STATUS, 32'h2, "commit-done after the core reset");
    ahb_write(REG_IRQ_STATUS, 32'h3);

    // COMMIT in each hclk cycle after rst_n rises lands once
    for (int offset = 0; offset < 10; offset++) begin
      write_tables(60 + offset);
      rst_n = 1'b0;
      #(CORE_RESET_NS);
      rst_n = 1'b1;
      hclk_cycles(offset);
      start_accepts = accepts;
      ahb_write(REG_COMMIT, 32'h1);
      poll(REG_COMMIT, 32'h1, 32'h0, 40, "commit after the core reset release");
      hclk_cycles(10);
      check(accepts == start_accepts + 1,
            $sformatf("commit %0d cycles after rst_n rose taken %0d times", offset, accepts - start_accepts));
      check(active_bank == 1'b1, "commit after a core reset fills bank 1");
      check_bank(1, 60 + offset, $sformatf("commit %0d cycles after rst_n rose", offset));
      expect_read(REG_IRQ_STATUS, 32'h2, $sformatf("commit-done, commit %0d cycles after rst_n rose", offset));
      ahb_write(REG_IRQ_STATUS, 32'h3);
    end

    // BIST_CTRL while the core is held in reset
    start_reinit = reinit_count;
    rst_n = 1'b0;
    hclk_cycles(5);
    ahb_write(REG_BIST_CTRL, 32'h1);
    hclk_cycles(20);
    check(drain_request === 1'b0, "BIST started while the core is in reset");
    expect_read(REG_STATUS, 32'hB, "BIST start written in a core reset reads busy");
    rst_n = 1'b1;
    poll(REG_STATUS, 32'h2B, 32'h22, 800, "BIST written in a core reset ends");
    check(reinit_count == start_reinit + 1, "BIST written in a core reset ran once");
    expect_read(REG_IRQ_STATUS, 32'h1, "BIST done after the core reset");
    ahb_write(REG_IRQ_STATUS, 32'h3);

    // BIST_CTRL written from 7.2 ns before to 5.6 ns after rst_n falls: a
    // start taken while STATUS[0] read 0 goes to the core and the reset drops
    // it, one taken while it read 1 waits and runs once after the reset
    for (int step = 0; step < 32; step++) begin
      start_reinit = reinit_count;
      fork
        begin
          #(0.4 * step);
          ahb_write(REG_BIST_CTRL, 32'h1);
        end
        begin
          #7.2;
          rst_n = 1'b0;
          #(CORE_RESET_NS);
          rst_n = 1'b1;
        end
      join
      poll(REG_STATUS, 32'hB, 32'h2, 800, "BIST start around rst_n settles");
      ahb_read(REG_STATUS, value);
      if (reinit_count == start_reinit) begin
        check(value == 32'h2, $sformatf("dropped BIST start, step %0d: STATUS 0x%08h", step, value));
        expect_read(REG_IRQ_STATUS, 32'h0, "no BIST done for a dropped start");
      end else begin
        check(reinit_count == start_reinit + 1, $sformatf("BIST start, step %0d, ran %0d times", step,
                                                         reinit_count - start_reinit));
        check(value == 32'h22, $sformatf("BIST start, step %0d, ran: STATUS 0x%08h", step, value));
        expect_read(REG_IRQ_STATUS, 32'h1, "BIST done for a start that waited for the core");
      end
      $display("BIST start %0.1f ns after rst_n fell: %0s", 0.4 * step - 7.2,
               reinit_count == start_reinit ? "dropped" : "ran after the reset");
      ahb_write(REG_IRQ_STATUS, 32'h3);
    end

    // IDLE transfers: none waits right after a fabric reset, and one held by
    // the wait state of a busy commit completes a cycle later
    hresetn = 1'b0;
    #(FABRIC_RESET_NS);
    hresetn = 1'b1;
    hclk_cycles(2);
    check(fabric_rst === 1'b0, "register file out of reset two cycles after hresetn");
    ahb_idle_transfer(waits);
    check(waits == 0, $sformatf("IDLE transfer after a fabric reset took %0d wait states", waits));
    ahb_idle_transfer(waits);
    check(waits == 0, $sformatf("second IDLE transfer took %0d wait states", waits));
    @(negedge clk);
    bank_in_use = 2'b00;
    bank_in_use[~active_bank] = 1'b1;
    ahb_write(REG_COMMIT, 32'h1);
    for (int i = 0; i < 4; i++) begin
      ahb_idle_transfer(waits);
      check(waits <= 1, $sformatf("IDLE transfer during a commit took %0d wait states", waits));
    end
    ahb_read(REG_ID, value);
    check(wait_states == 1, $sformatf("read during a commit took %0d wait states", wait_states));
    expect_read(REG_COMMIT, 32'h1, "commit still waiting for its bank");
    @(negedge clk);
    bank_in_use = 2'b00;
    poll(REG_COMMIT, 32'h1, 32'h0, 40, "commit ends");
    ahb_idle_transfer(waits);
    check(waits == 0, $sformatf("IDLE transfer after the commit took %0d wait states", waits));
  endtask

  // Resets overlapping at their ends: a fabric reset starting from 8 ns
  // before to 14 ns after the end of a core reset, and the reverse, with
  // both request toggles at 1. Nothing may be copied or started, no commit
  // may show busy or done, and no status from before the core reset may come
  // back.
  task automatic test_reset_overlap();
    logic [31:0] value;
    int start_accepts;
    int start_reinit;
    real lead;
    power_up();
    for (int step = 0; step < 98; step++) begin
      write_tables(step);
      ahb_write(REG_COMMIT, 32'h1);
      poll(REG_COMMIT, 32'h1, 32'h0, 40, "commit before the overlap");
      ahb_write(REG_BIST_CTRL, 32'h1);
      poll(REG_STATUS, 32'h28, 32'h20, 800, "BIST before the overlap");
      core_events(5 + step, 0, 4'b0000);
      hclk_cycles(12);
      stale_candidates = candidates;
      start_accepts = accepts;
      start_reinit = reinit_count;
      lead = -8.0 + 0.45 * (step % 49);
      $display("overlap %0d at %0t: %0s first, the other %0.2f ns after its end", step, $time,
               step < 49 ? "rst_n" : "hresetn", lead);
      fork
        begin
          if (step < 49) begin
            rst_n = 1'b0;
            #(CORE_RESET_NS);
            rst_n = 1'b1;
          end else begin
            #(CORE_RESET_NS + lead);
            rst_n = 1'b0;
            #(CORE_RESET_NS);
            rst_n = 1'b1;
          end
        end
        begin
          if (step < 49) begin
            #(CORE_RESET_NS + lead);
            hresetn = 1'b0;
            #(FABRIC_RESET_NS);
            hresetn = 1'b1;
          end else begin
            hresetn = 1'b0;
            #(FABRIC_RESET_NS);
            hresetn = 1'b1;
          end
        end
        begin
          // The fabric shows reset values from the edge after it sees the flag
          wait (core_in_reset === 1'b1);
          @(posedge hclk);
          #0.1;
          stale_watch = 1'b1;
        end
        begin
          busy_watch = 1'b1;
        end
      join
      hclk_cycles(4);
      poll(REG_STATUS, 32'h1, 32'h0, 20, "core leaves reset");
      hclk_cycles(20);
      stale_watch = 1'b0;
      busy_watch = 1'b0;
      check(accepts == start_accepts, $sformatf("overlap %0.2f ns (%0s first): commit replayed", lead,
                                                step < 49 ? "rst_n" : "hresetn"));
      check(reinit_count == start_reinit && drain_request === 1'b0,
            $sformatf("overlap %0.2f ns: BIST start replayed", lead));
      expect_read(REG_STATUS, 32'h2, $sformatf("STATUS after the overlap %0.2f ns", lead));
      expect_read(REG_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS after the overlap %0.2f ns", lead));
      expect_read(REG_CANDIDATES, 32'h0, "counters after the overlap");
      expect_read(REG_LEVEL_COST, 32'(DEFAULT_LEVEL_COST[0]), "staged tables after the overlap");
      check_bank_default(0, "core tables after the overlap");
      check(active_bank == 1'b0, "bank 0 active after the overlap");
    end
    start_accepts = accepts;
    write_tables(7);
    ahb_write(REG_COMMIT, 32'h1);
    poll(REG_COMMIT, 32'h1, 32'h0, 40, "commit after the overlaps");
    check(accepts == start_accepts + 1, "commit after the overlaps taken once");
    check_bank(1, 7, "commit after the overlaps");
  endtask

  // An address phase in the first cycles after hresetn rises is carried out
  task automatic test_reset_release();
    transfer_t list [$];
    for (int cycle = 0; cycle < 4; cycle++) begin
      power_up();
      ahb_write(REG_CTRL, 32'h0);
      @(posedge hclk);
      #0.2;
      hresetn = 1'b0;
      #(FABRIC_RESET_NS);
      @(posedge hclk);
      #0.3;
      hresetn = 1'b1;
      repeat (cycle) begin
        @(posedge hclk);
        #0.1;
      end
      list.delete();
      list.push_back('{1'b1, REG_CTRL, 32'h3, 3'd2});
      list.push_back('{1'b0, REG_CTRL, 32'h0, 3'd2});
      list.push_back('{1'b1, REG_LEVEL_COST + 12'h4, 32'h77, 3'd2});
      list.push_back('{1'b0, REG_LEVEL_COST + 12'h4, 32'h0, 3'd2});
      ahb_run(list);
      check(read_results[0] === 32'h3, $sformatf("write %0d cycles after hresetn rose lost (0x%08h)", cycle, read_results[0]));
      check(read_results[1] === 32'h77, $sformatf("staged write %0d cycles after hresetn rose (0x%08h)", cycle, read_results[1]));
      // The register file leaves reset on the second hclk edge after hresetn
      // rises. An address phase before that edge waits, and from it on no
      // transfer waits.
      if (cycle < 1) begin
        check(wait_states > 0, "transfer in the reset release finished without waiting");
      end else begin
        check(wait_states == 0, $sformatf("%0d wait states %0d cycles after hresetn rose", wait_states, cycle));
      end
    end
  endtask

  // BIST through AHB with no fault, waiting on the drain first
  task automatic test_bist();
    int start_reinit;
    logic [31:0] value;
    power_up();
    ahb_write(REG_CTRL, 32'h1);
    drain_block = 1'b1;
    start_reinit = reinit_count;
    ahb_write(REG_BIST_CTRL, 32'h1);
    expect_read(REG_STATUS, 32'h2 | 32'h8, "BIST busy right after the start");
    hclk_cycles(10);
    expect_read(REG_STATUS, 32'h2 | 32'h8 | 32'h10, "BIST waits for the drain");
    check(bist_mode === 1'b0, "BIST took the macros before the drain");
    ahb_write(REG_BIST_CTRL, 32'h1);
    drain_block = 1'b0;
    poll(REG_STATUS, 32'h38, 32'h20, 800, "BIST done");
    check(reinit_count == start_reinit + 1, "one reinit pulse");
    check(drain_request === 1'b0, "lane reopened");
    expect_read(REG_STATUS, 32'h22, "STATUS after a passing run");
    expect_read(REG_BIST_RESULT, 32'h0, "no failing macro");
    expect_read(REG_FAILMAP0, 32'h0, "fail map");
    expect_read(REG_FAILMAP1, 32'h0, "fail map");
    expect_read(REG_IRQ_STATUS, 32'h1, "BIST done interrupt");
    check(irq === 1'b1, "irq on BIST done");
    ahb_read(REG_BIST_CYCLES, value);
    $display("FIGURE mbist_cycles %0d", value);
    check(value > 0 && value <= 6000, "BIST cycles within 6,000");
    check(value == 1287, $sformatf("BIST cycles %0d, the chapter gives 1,287", value));
  endtask

  // Faults: stuck-at in a single-port and a 64-word macro, coupling between
  // neighbouring words in two-port macros of both sizes
  task automatic run_bist_expect(input logic [35:0] map, input int macro, input int addr, input string what);
    logic [31:0] value;
    ahb_write(REG_BIST_CTRL, 32'h1);
    poll(REG_STATUS, 32'h28, 32'h20, 800, "BIST done");
    if (map == '0) begin
      expect_read(REG_STATUS, 32'h20, {what, ": STATUS"});
      expect_read(REG_BIST_RESULT, 32'h0, {what, ": result"});
    end else begin
      expect_read(REG_STATUS, 32'h60, {what, ": STATUS failed"});
      expect_read(REG_BIST_RESULT, 32'h8000_0000 | (32'(addr) << 16) | 32'(macro), {what, ": first failing macro"});
    end
    expect_read(REG_FAILMAP0, map[31:0], {what, ": fail map"});
    expect_read(REG_FAILMAP1, 32'(map[35:32]), {what, ": fail map"});
  endtask

  task automatic test_bist_fault();
    power_up();
    write_tables(1);
    ahb_write(REG_COMMIT, 32'h1);
    poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit ends");

    rdo_sram_fault_pkg::stuck_macro = "g_coef[2].u_sram.u_macro";
    rdo_sram_fault_pkg::stuck_addr = 77;
    rdo_sram_fault_pkg::stuck_bit = 13;
    rdo_sram_fault_pkg::stuck_value = 1'b1;
    run_bist_expect(36'h1 << 30, 30, 77, "stuck-at 1 in coefficient bank 2");

    rdo_sram_fault_pkg::stuck_macro = "g_inv[7].u_sram.u_macro";
    rdo_sram_fault_pkg::stuck_addr = 63;
    rdo_sram_fault_pkg::stuck_bit = 0;
    rdo_sram_fault_pkg::stuck_value = 1'b0;
    run_bist_expect(36'h1 << 27, 27, 63, "stuck-at 0 in inverse transpose bank 7");
    rdo_sram_fault_pkg::stuck_macro = "";

    // Aggressor below the victim: only the up (r0, w1) element sees it, and
    // only because word 40's write lands before word 41 is read
    rdo_sram_fault_pkg::coupling_macro = "g_row[1].u_sram.u_macro";
    rdo_sram_fault_pkg::coupling_aggressor = 40;
    rdo_sram_fault_pkg::coupling_victim = 41;
    rdo_sram_fault_pkg::coupling_bit = 17;
    rdo_sram_fault_pkg::coupling_rise = 1'b1;
    rdo_sram_fault_pkg::coupling_value = 1'b1;
    run_bist_expect(36'h1 << 5, 5, 41, "coupling 40 to 41 in row-result bank 1");

    // Aggressor above the victim, falling: only a descending element sees it
    rdo_sram_fault_pkg::coupling_macro = "g_fwd[3].u_sram.u_macro";
    rdo_sram_fault_pkg::coupling_aggressor = 20;
    rdo_sram_fault_pkg::coupling_victim = 19;
    rdo_sram_fault_pkg::coupling_bit = 63;
    rdo_sram_fault_pkg::coupling_rise = 1'b0;
    rdo_sram_fault_pkg::coupling_value = 1'b0;
    run_bist_expect(36'h1 << 15, 15, 19, "coupling 20 to 19 in forward transpose bank 3");

    // Falling aggressor below the victim, forcing 1: only the closing r0
    // element sees it, on the last word it reads, so the reported address
    // and the tail after the last read both depend on the fail delay
    rdo_sram_fault_pkg::coupling_macro = "g_row[6].u_sram.u_macro";
    rdo_sram_fault_pkg::coupling_aggressor = 126;
    rdo_sram_fault_pkg::coupling_victim = 127;
    rdo_sram_fault_pkg::coupling_bit = 33;
    rdo_sram_fault_pkg::coupling_rise = 1'b0;
    rdo_sram_fault_pkg::coupling_value = 1'b1;
    run_bist_expect(36'h1 << 10, 10, 127, "coupling 126 to 127 in row-result bank 6");

    // The same in a 64-word macro, seen on word 63 while the 128-word macros
    // go on reading
    rdo_sram_fault_pkg::coupling_macro = "g_inv[2].u_sram.u_macro";
    rdo_sram_fault_pkg::coupling_aggressor = 62;
    rdo_sram_fault_pkg::coupling_victim = 63;
    rdo_sram_fault_pkg::coupling_bit = 2;
    run_bist_expect(36'h1 << 22, 22, 63, "coupling 62 to 63 in inverse transpose bank 2");

    // Two faults at once: the first failing cycle decides
    rdo_sram_fault_pkg::coupling_macro = "g_res[3].u_sram.u_macro";
    rdo_sram_fault_pkg::coupling_aggressor = 0;
    rdo_sram_fault_pkg::coupling_victim = 1;
    rdo_sram_fault_pkg::coupling_bit = 5;
    rdo_sram_fault_pkg::coupling_rise = 1'b1;
    rdo_sram_fault_pkg::coupling_value = 1'b1;
    rdo_sram_fault_pkg::stuck_macro = "g_coef[7].u_sram.u_macro";
    rdo_sram_fault_pkg::stuck_addr = 2;
    rdo_sram_fault_pkg::stuck_bit = 40;
    rdo_sram_fault_pkg::stuck_value = 1'b1;
    run_bist_expect((36'h1 << 3) | (36'h1 << 35), 3, 1, "two faults");

    // The fault gone, the next run passes, and the tables were not touched
    rdo_sram_fault_pkg::coupling_macro = "";
    rdo_sram_fault_pkg::stuck_macro = "";
    run_bist_expect('0, 0, 0, "clean run after faults");
    check_bank(1, 1, "BIST leaves the tables alone");
  endtask

  // Fault target of each macro index
  function automatic string macro_name(input int macro);
    if (macro < 4) begin
      return $sformatf("g_res[%0d].u_sram.u_macro", macro);
    end else if (macro < 12) begin
      return $sformatf("g_row[%0d].u_sram.u_macro", macro - 4);
    end else if (macro < 20) begin
      return $sformatf("g_fwd[%0d].u_sram.u_macro", macro - 12);
    end else if (macro < 28) begin
      return $sformatf("g_inv[%0d].u_sram.u_macro", macro - 20);
    end
    return $sformatf("g_coef[%0d].u_sram.u_macro", macro - 28);
  endfunction

  // One stuck-at fault in each macro in turn, at a word, bit and value that
  // change with the macro and the seed, then a clean run
  task automatic test_bist_every_macro();
    int words;
    int addr;
    int bit_index;
    bit value;
    power_up();
    write_tables(2);
    ahb_write(REG_COMMIT, 32'h1);
    poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit ends");

    for (int macro = 0; macro < MACROS; macro++) begin
      words = macro >= 12 && macro < 28 ? 64 : 128;
      addr = (37 * macro + 11 * seed) % words;
      bit_index = (23 * macro + 5 * seed) % 64;
      value = 1'((macro + seed) % 2);
      rdo_sram_fault_pkg::stuck_macro = macro_name(macro);
      rdo_sram_fault_pkg::stuck_addr = addr;
      rdo_sram_fault_pkg::stuck_bit = bit_index;
      rdo_sram_fault_pkg::stuck_value = value;
      run_bist_expect(36'h1 << macro, macro, addr,
                      $sformatf("macro %0d, word %0d bit %0d stuck at %0d", macro, addr, bit_index, value));
    end

    clear_faults();
    run_bist_expect('0, 0, 0, "clean run after the faults");
    check_bank(1, 2, "BIST leaves the tables alone");
  endtask

  // Resets during a BIST run
  task automatic test_bist_reset();
    logic [31:0] value;
    int start_reinit;
    power_up();
    start_reinit = reinit_count;
    // Fabric reset: the run goes on and its result shows afterwards
    ahb_write(REG_BIST_CTRL, 32'h1);
    hclk_cycles(100);
    hresetn = 1'b0;
    #(FABRIC_RESET_NS);
    hresetn = 1'b1;
    hclk_cycles(3);
    expect_read(REG_STATUS, 32'hA, "BIST still busy after the fabric reset");
    poll(REG_STATUS, 32'h28, 32'h20, 800, "BIST done after the fabric reset");
    ahb_read(REG_BIST_CYCLES, value);
    check(value == 1287, "run length across the fabric reset");

    // Core reset: the run stops with no result and the lane reopens
    ahb_write(REG_BIST_CTRL, 32'h1);
    hclk_cycles(100);
    check(bist_mode === 1'b1, "BIST running");
    rst_n = 1'b0;
    #0.1;
    check(core_rst === 1'b1, "core reset asserts at once");
    #(CORE_RESET_NS);
    check(bist_mode === 1'b0, "BIST stopped by the core reset");
    rst_n = 1'b1;
    hclk_cycles(8);
    expect_read(REG_STATUS, 32'h2, "no BIST result after a core reset");
    check(drain_request === 1'b0, "lane open after the core reset");

    // BIST start while the core is in reset waits for the core, then runs
    rst_n = 1'b0;
    hclk_cycles(4);
    ahb_write(REG_BIST_CTRL, 32'h1);
    expect_read(REG_STATUS, 32'hB, "start during the core reset reads busy");
    #(CORE_RESET_NS);
    check(bist_mode === 1'b0 && drain_request === 1'b0, "BIST started while the core is in reset");
    rst_n = 1'b1;
    poll(REG_STATUS, 32'h2B, 32'h22, 800, "BIST started during the core reset ends");
    ahb_read(REG_BIST_CYCLES, value);
    check(value == 1287, "run started during the core reset");

    // A start in the first cycle after the core reset ends runs
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    ahb_write(REG_BIST_CTRL, 32'h1);
    expect_read(REG_STATUS, 32'hB, "start while STATUS[0] is set reads busy");
    poll(REG_STATUS, 32'h2B, 32'h22, 800, "BIST started after the core reset");
    check(reinit_count == start_reinit + 3, $sformatf("%0d runs ended, 3 expected", reinit_count - start_reinit));
  endtask

  // SRAM wrappers in functional mode: read latency, write mask, a read and a
  // write of one word in the same cycle
  task automatic test_sram();
    power_up();
    rdo_sram_fault_pkg::stuck_macro = "";

    // Two-port 128x64
    @(posedge clk);
    #0.05;
    we128 = 1'b1;
    waddr128 = 7'd5;
    wdata = 64'h0123_4567_89AB_CDEF;
    wmask = '1;
    @(posedge clk);
    #0.05;
    we128 = 1'b0;
    re128 = 1'b1;
    raddr128 = 7'd5;
    @(posedge clk);
    #0.05;
    re128 = 1'b0;
    @(posedge clk);
    #0.05;
    check(rdata[0] !== 64'h0123_4567_89AB_CDEF, "2p128 read data one cycle early");
    @(posedge clk);
    #0.05;
    check(rdata[0] === 64'h0123_4567_89AB_CDEF, "2p128 read after write, three cycles");
    check(rdata[11] === 64'h0123_4567_89AB_CDEF, "row-result bank 7 read");

    // Masked write, and a read of the same word in the same cycle
    we128 = 1'b1;
    wdata = 64'hFFFF_FFFF_FFFF_FFFF;
    wmask = 4'b0100;
    re128 = 1'b1;
    @(posedge clk);
    #0.05;
    we128 = 1'b0;
    @(posedge clk);
    #0.05;
    re128 = 1'b0;
    @(posedge clk);
    #0.05;
    check(rdata[2] === 64'h0123_4567_89AB_CDEF, "read in the write's cycle returns the old word");
    @(posedge clk);
    #0.05;
    check(rdata[2] === 64'h0123_FFFF_89AB_CDEF, "masked write");

    // Two-port 64x64: one sample into every lane of the mask
    we64 = 1'b1;
    waddr64 = 6'd63;
    wdata64 = 16'hBEEF;
    wmask = '1;
    @(posedge clk);
    #0.05;
    wdata64 = 16'h1234;
    wmask = 4'b0010;
    @(posedge clk);
    #0.05;
    we64 = 1'b0;
    re64 = 1'b1;
    raddr64 = 6'd63;
    @(posedge clk);
    #0.05;
    re64 = 1'b0;
    clk_cycles(2);
    check(rdata[12] === 64'hBEEF_BEEF_1234_BEEF, "2p64 lane write after a full write");
    check(rdata[27] === 64'hBEEF_BEEF_1234_BEEF, "inverse transpose bank 7 read");

    // Single-port
    ce1 = 1'b1;
    we1 = 1'b1;
    addr1 = 7'd127;
    wdata = 64'h5555_AAAA_3333_CCCC;
    @(posedge clk);
    #0.05;
    we1 = 1'b0;
    @(posedge clk);
    #0.05;
    ce1 = 1'b0;
    @(posedge clk);
    #0.05;
    check(rdata[28] !== 64'h5555_AAAA_3333_CCCC, "1p read data early");
    @(posedge clk);
    #0.05;
    check(rdata[28] === 64'h5555_AAAA_3333_CCCC, "1p read after write, three cycles");
    check(rdata[35] === 64'h5555_AAAA_3333_CCCC, "coefficient bank 7 read");
    check(bist_fail === '0, "collar compare outside BIST");
  endtask

  // The two-fault case of bist_fault, so that the result, both fail maps and
  // STATUS[6] are set when the run ends
  task automatic set_two_faults();
    rdo_sram_fault_pkg::coupling_macro = "g_res[3].u_sram.u_macro";
    rdo_sram_fault_pkg::coupling_aggressor = 0;
    rdo_sram_fault_pkg::coupling_victim = 1;
    rdo_sram_fault_pkg::coupling_bit = 5;
    rdo_sram_fault_pkg::coupling_rise = 1'b1;
    rdo_sram_fault_pkg::coupling_value = 1'b1;
    rdo_sram_fault_pkg::stuck_macro = "g_coef[7].u_sram.u_macro";
    rdo_sram_fault_pkg::stuck_addr = 2;
    rdo_sram_fault_pkg::stuck_bit = 40;
    rdo_sram_fault_pkg::stuck_value = 1'b1;
  endtask

  task automatic clear_faults();
    rdo_sram_fault_pkg::coupling_macro = "";
    rdo_sram_fault_pkg::stuck_macro = "";
  endtask

  task automatic run_failing_bist(input string what);
    set_two_faults();
    ahb_write(REG_BIST_CTRL, 32'h1);
    poll(REG_STATUS, 32'h28, 32'h20, 800, {what, ": failing run ends"});
    clear_faults();
    expect_read(REG_BIST_RESULT, 32'h8001_0003, {what, ": first failing macro"});
    expect_read(REG_FAILMAP0, 32'h8, {what, ": fail map"});
    expect_read(REG_FAILMAP1, 32'h8, {what, ": fail map"});
    expect_read(REG_BIST_CYCLES, 32'd1287, {what, ": BIST cycles"});
  endtask

  // A read while a BIST run started elapsed core cycles ago is still busy
  task automatic check_restarted(input logic [11:0] addr, input logic [31:0] value, input int elapsed,
                                 input string what);
    case (addr)
      REG_STATUS: begin
        check(value[3] === 1'b1, $sformatf("%s: STATUS 0x%03h without STATUS[3]", what, value));
        check(value[6:5] === 2'b00, $sformatf("%s: STATUS 0x%03h shows the previous run", what, value));
      end
      REG_BIST_CYCLES: begin
        check(value <= 32'(elapsed), $sformatf("%s: BIST_CYCLES %0d, %0d core cycles after the start", what, value,
                                               elapsed));
      end
      default: begin
        check(value === 32'h0, $sformatf("%s: 0x%03h reads 0x%08h, not cleared", what, addr, value));
      end
    endcase
  endtask

  // A second BIST start after a failing run: every read after the start
  // shows STATUS[3] with the previous result cleared, in the first data phase
  // after the write too
  task automatic test_bist_restart();
    logic [11:0] result_regs [4];
    logic [11:0] first_read;
    phase_t list [$];
    bit running;
    int batches;
    result_regs = '{REG_BIST_RESULT, REG_FAILMAP0, REG_FAILMAP1, REG_BIST_CYCLES};
    power_up();
    for (int trial = 0; trial < 10; trial++) begin
      run_failing_bist($sformatf("trial %0d", trial));
      expect_read(REG_STATUS, 32'h62, $sformatf("trial %0d: STATUS after the failing run", trial));

      // Second start, then reads in every cycle with STATUS every other one
      first_read = trial % 5 == 0 ? REG_STATUS : result_regs[trial % 5 - 1];
      list.delete();
      list.push_back('{2'b10, 1'b1, REG_BIST_CTRL, 32'h1});
      list.push_back('{2'b10, 1'b0, first_read, 32'h0});
      for (int i = 0; i < 24; i++) begin
        list.push_back('{2'b10, 1'b0, i % 2 == 0 ? REG_STATUS : result_regs[(i / 2 + trial) % 4], 32'h0});
      end
      ahb_phases(list);
      for (int i = 1; i < list.size(); i++) begin
        check(phase_waits[i] == 0, $sformatf("trial %0d: read %0d after the start waited", trial, i));
        check_restarted(list[i].addr, phase_data[i], phase_clock[i] - phase_clock[0],
                        $sformatf("trial %0d, read %0d after the start", trial, i));
      end

      // STATUS in every cycle until the run ends
      list.delete();
      for (int i = 0; i < 16; i++) begin
        list.push_back('{2'b10, 1'b0, REG_STATUS, 32'h0});
      end
      running = 1'b1;
      batches = 0;
      while (running && batches < 40) begin
        ahb_phases(list);
        foreach (phase_data[i]) begin
          if (running && phase_data[i][3] === 1'b1) begin
            check(phase_data[i][6:5] === 2'b00,
                  $sformatf("trial %0d: STATUS 0x%03h during the second run", trial, phase_data[i]));
          end else if (running) begin
            running = 1'b0;
            check(phase_data[i][6:5] === 2'b01,
                  $sformatf("trial %0d: STATUS 0x%03h as the second run ends", trial, phase_data[i]));
          end
        end
        batches++;
      end
      check(!running, $sformatf("trial %0d: second run never ended", trial));
      expect_read(REG_BIST_RESULT, 32'h0, $sformatf("trial %0d: result of the passing run", trial));
      expect_read(REG_FAILMAP0, 32'h0, $sformatf("trial %0d: fail map of the passing run", trial));
      expect_read(REG_FAILMAP1, 32'h0, $sformatf("trial %0d: fail map of the passing run", trial));
      expect_read(REG_BIST_CYCLES, 32'd1287, $sformatf("trial %0d: length of the passing run", trial));
      ahb_write(REG_IRQ_STATUS, 32'h3);
    end
  endtask

  // What each result register holds after run_failing_bist and
  // core_events(count + 3, count + 2, ...)
  function automatic logic [31:0] value_before_reset(input logic [11:0] addr, input int count);
    case (addr)
      REG_STATUS: return 32'h7E0;
      REG_CANDIDATES: return 32'(count + 3);
      REG_ABORTS: return 32'(count + 2);
      REG_BIST_RESULT: return 32'h8001_0003;
      REG_FAILMAP0: return 32'h8;
      REG_FAILMAP1: return 32'h8;
      REG_BIST_CYCLES: return 32'd1287;
      default: return 32'h0;
    endcase
  endfunction

  // Reads in every cycle while rst_n falls, at several phases of both clocks,
  // after the core has set every status field it can. A read shows STATUS[0]
  // as the register file's core_in_reset stood in its data phase. The STATUS
  // trials check that, so the trials of the other registers use it to find
  // their reads in the STATUS[0] window.
  task automatic test_reset_core_status();
    logic [11:0] regs [7];
    phase_t list [$];
    real delay;
    int trial;
    int in_reset;
    bit seen_reset;
    regs = '{REG_STATUS, REG_CANDIDATES, REG_ABORTS, REG_BIST_RESULT, REG_FAILMAP0, REG_FAILMAP1, REG_BIST_CYCLES};
    power_up();
    trial = 0;
    foreach (regs[r]) begin
      for (int phase = 0; phase < 6; phase++) begin
        write_tables(trial);
        ahb_write(REG_COMMIT, 32'h1);
        poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit before the core reset");
        run_failing_bist($sformatf("trial %0d", trial));
        core_events(3 + trial, 2 + trial, 4'b1111);
        hclk_cycles(12);
        expect_read(REG_STATUS, 32'h7E0, $sformatf("trial %0d: STATUS before the core reset", trial));

        list.delete();
        for (int i = 0; i < 32; i++) begin
          list.push_back('{2'b10, 1'b0, regs[r], 32'h0});
        end
        delay = 10.0 + 0.43 * phase + 0.07 * r;
        fork
          ahb_phases(list);
          begin
            #(delay);
            rst_n = 1'b0;
            #(CORE_RESET_NS);
            rst_n = 1'b1;
          end
        join

        check(phase_data[0] === value_before_reset(regs[r], trial),
              $sformatf("trial %0d: 0x%03h reads 0x%08h before the core reset", trial, regs[r], phase_data[0]));
        in_reset = 0;
        seen_reset = 1'b0;
        foreach (phase_data[i]) begin
          if (regs[r] == REG_STATUS) begin
            check(phase_data[i][0] === phase_core_reset[i],
                  $sformatf("trial %0d, read %0d: STATUS 0x%03h, core_in_reset %b", trial, i, phase_data[i],
                            phase_core_reset[i]));
          end
          if (phase_core_reset[i] === 1'b1) begin
            in_reset++;
            seen_reset = 1'b1;
            check(phase_data[i] === (regs[r] == REG_STATUS ? 32'h3 : 32'h0),
                  $sformatf("trial %0d, read %0d with STATUS[0] set (%0d in the window): 0x%03h reads 0x%08h", trial,
                            i, in_reset, regs[r], phase_data[i]));
          end else if (seen_reset && regs[r] == REG_STATUS) begin
            check(phase_data[i] === 32'h2, $sformatf("trial %0d, read %0d: STATUS 0x%03h after the core reset",
                                                     trial, i, phase_data[i]));
          end
        end
        check(in_reset >= 6, $sformatf("trial %0d: only %0d reads with STATUS[0] set", trial, in_reset));
        check(phase_core_reset[31] === 1'b0, $sformatf("trial %0d: core still in reset after the reads", trial));
        poll(REG_STATUS, 32'h1, 32'h0, 20, "core leaves reset");
        expect_read(regs[r], regs[r] == REG_STATUS ? 32'h2 : 32'h0,
                    $sformatf("trial %0d: after the core reset", trial));
        ahb_write(REG_IRQ_STATUS, 32'h3);
        trial++;
      end
    end
  endtask

  // Wait states of IDLE and BUSY data phases
  task automatic run_and_check_idle(input phase_t list [$], input string what);
    ahb_phases(list);
    foreach (list[i]) begin
      if (list[i].trans == 2'b00 || list[i].trans == 2'b01) begin
        check(phase_waits[i] == 0, $sformatf("%s: %0s in phase %0d took %0d wait states", what,
                                             list[i].trans == 2'b00 ? "IDLE" : "BUSY", i, phase_waits[i]));
      end
    end
  endtask

  // IDLE and BUSY transfers with hsel high never wait, after a COMMIT write
  // of 0 or 1 and all through a busy commit. A staged table write during the
  // commit still waits for its end. Other transfers may wait while the commit
  // is busy, so only the IDLE and BUSY data phases are checked.
  task automatic test_idle_commit();
    phase_t list [$];
    int start_accepts;
    int start_bank;
    power_up();

    // BUSY belongs inside a burst, so every transfer here is an INCR burst
    hburst = 3'b001;

    // COMMIT written with 0 starts nothing
    start_accepts = accepts;
    list.delete();
    list.push_back('{2'b10, 1'b1, REG_COMMIT, 32'h0});
    list.push_back('{2'b00, 1'b0, REG_STATUS, 32'h0});
    list.push_back('{2'b00, 1'b1, REG_COMMIT, 32'h0});
    list.push_back('{2'b10, 1'b1, REG_COMMIT, 32'h0});
    list.push_back('{2'b10, 1'b0, REG_ID, 32'h0});
    list.push_back('{2'b01, 1'b0, REG_CTRL, 32'h0});
    list.push_back('{2'b11, 1'b0, REG_CTRL, 32'h0});
    list.push_back('{2'b00, 1'b0, REG_ID, 32'h0});
    run_and_check_idle(list, "after a COMMIT write of 0");
    check(phase_data[4] === 32'h5244_4F01, "ID read between COMMIT writes of 0");
    hclk_cycles(20);
    check(accepts == start_accepts, "a COMMIT write of 0 started a commit");
    expect_read(REG_COMMIT, 32'h0, "COMMIT after writes of 0");

    // A commit to a free bank with IDLE transfers right behind the write
    write_tables(10);
    start_accepts = accepts;
    list.delete();
    list.push_back('{2'b10, 1'b1, REG_COMMIT, 32'h1});
    for (int i = 0; i < 8; i++) begin
      list.push_back('{2'b00, i[0], REG_STATUS, 32'h0});
    end
    run_and_check_idle(list, "commit to a free bank");
    poll(REG_COMMIT, 32'h1, 32'h0, 30, "commit to a free bank ends");
    check(accepts == start_accepts + 1, "commit to a free bank taken once");
    check_bank(int'(active_bank), 10, "commit to a free bank");

    // A commit held by a bank in use: IDLE trains, IDLE behind reads, and
    // BUSY inside an incrementing burst, in every cycle of the commit
    @(negedge clk);
    bank_in_use = 2'b00;
    bank_in_use[~active_bank] = 1'b1;
    write_tables(20);
    start_accepts = accepts;
    start_bank = int'(active_bank);
    list.delete();
    list.push_back('{2'b10, 1'b1, REG_COMMIT, 32'h1});
    for (int i = 0; i < 8; i++) begin
      list.push_back('{2'b00, 1'b0, REG_ID, 32'h0});
    end
    run_and_check_idle(list, "IDLE after COMMIT");
    for (int round = 0; round < 4; round++) begin
      list.delete();
      list.push_back('{2'b10, 1'b0, REG_ID, 32'h0});
      list.push_back('{2'b01, 1'b0, REG_CTRL, 32'h0});
      list.push_back('{2'b01, 1'b0, REG_CTRL, 32'h0});
      list.push_back('{2'b11, 1'b0, REG_CTRL, 32'h0});
      list.push_back('{2'b01, 1'b0, REG_STATUS, 32'h0});
      list.push_back('{2'b11, 1'b0, REG_STATUS, 32'h0});
      list.push_back('{2'b00, 1'b1, REG_LEVEL_COST + 12'h8, 32'hEE});
      list.push_back('{2'b00, 1'b0, REG_ID, 32'h0});
      list.push_back('{2'b10, 1'b0, REG_COMMIT, 32'h0});
      list.push_back('{2'b00, 1'b0, REG_ID, 32'h0});
      for (int i = 0; i < round; i++) begin
        list.push_back('{2'b00, 1'b0, REG_ID, 32'h0});
      end
      run_and_check_idle(list, $sformatf("busy commit, round %0d", round));
      check(phase_data[0] === 32'h5244_4F01, "ID read in a burst during the commit");
      check(phase_data[5][2] === 1'b1, "STATUS shows the commit busy");
      check(phase_data[8] === 32'h1, "COMMIT reads busy");
    end
    expect_read(REG_LEVEL_COST + 12'h8, 32'd22, "IDLE write to a staged register has no effect");

    // A staged write waits for the commit, which copies the value from before it
    fork
      begin
        list.delete();
        list.push_back('{2'b10, 1'b1, REG_LEVEL_COST + 12'h8, 32'd99});
        list.push_back('{2'b00, 1'b0, REG_ID, 32'h0});
        list.push_back('{2'b00, 1'b0, REG_ID, 32'h0});
        run_and_check_idle(list, "staged write during the commit");
      end
      begin
        hclk_cycles(20);
        check(hreadyout === 1'b0 && commit_busy === 1'b1, "staged write not held during the commit");
        check(staged_level_cost[2] == 8'd22, "staged register changed while held");
        @(negedge clk);
        bank_in_use = 2'b00;
      end
    join
    check(phase_waits[0] > 15, $sformatf("staged write waited only %0d cycles", phase_waits[0]));
    check(accepts == start_accepts + 1, "held commit taken once");
    check(int'(active_bank) != start_bank, "held commit switches the bank");
    check_bank(int'(active_bank), 20, "commit copies the values from before the held write");
    expect_read(REG_COMMIT, 32'h0, "commit ended before the held write completed");
    expect_read(REG_LEVEL_COST + 12'h8, 32'd99, "held write done after the commit");
    hburst = 3'b000;
  endtask

  // ------------------------------------------------------------------- main

  initial begin
    #1;
    case (test_name)
      "ahb": test_ahb();
      "counters": test_counters();
      "commit": test_commit();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_release": test_reset_release();
      "reset_sweep": test_reset_sweep();
      "reset_fabric_wait": test_reset_fabric_wait();
      "reset_requests": test_reset_requests();
      "reset_overlap": test_reset_overlap();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "bist_every_macro": test_bist_every_macro();
      "bist_reset": test_bist_reset();
      "sram": test_sram();
      "bist_restart": test_bist_restart();
      "reset_core_status": test_reset_core_status();
      "idle_commit": test_idle_commit();
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase
    hclk_cycles(4);
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
