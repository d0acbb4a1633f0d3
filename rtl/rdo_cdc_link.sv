// Every crossing between the register file (hclk) and the core (clk): the
// reset flags, the table commit and BIST start requests, and the status
// return with the core's counters and sticky error bits. The core's
// acknowledges of both requests travel inside the status snapshot, so the
// register file sees a request done in the same snapshot that shows its effect.
module rdo_cdc_link (
  // Fabric side
  input  logic hclk,
  input  logic fabric_rst,
  input  logic commit_request,
  input  logic start_request,
  output logic core_in_reset,
  output logic commit_busy,
  output logic bist_busy,
  output logic tables_default,
  output logic bist_waiting,
  output logic bist_done,
  output logic bist_failed,
  output logic result_valid,
  output logic [5:0] first_macro,
  output logic [6:0] first_addr,
  output logic [rdo_pkg::MACROS-1:0] fail_map,
  output logic [15:0] bist_cycles,
  output logic [3:0] errors,
  output logic [31:0] candidates,
  output logic [31:0] aborts,

  // Core side
  input  logic clk,
  input  logic core_rst,
  output logic commit_pending,
  input  logic commit_accept,
  output logic bist_start,
  input  logic core_tables_default,
  input  logic core_bist_busy,
  input  logic core_bist_waiting,
  input  logic core_bist_done,
  input  logic core_bist_failed,
  input  logic core_result_valid,
  input  logic [5:0] core_first_macro,
  input  logic [6:0] core_first_addr,
  input  logic [rdo_pkg::MACROS-1:0] core_fail_map,
  input  logic [15:0] core_bist_cycles,
  input  logic candidate_done,
  input  logic type_aborted,
  input  logic [3:0] error_seen
);

  typedef struct packed {
    logic commit_ack;
    logic start_ack;
    logic tables_default;
    logic bist_busy;
    logic bist_waiting;
    logic bist_done;
    logic bist_failed;
    logic result_valid;
    logic [5:0] first_macro;
    logic [6:0] first_addr;
    logic [rdo_pkg::MACROS-1:0] fail_map;
    logic [15:0] bist_cycles;
    logic [3:0] errors;
    logic [31:0] candidates;
    logic [31:0] aborts;
  } status_t;

  logic core_reset_seen;
  logic [1:0] core_reset_hold;
  logic fabric_in_reset;
  logic fabric_clear;
  logic fabric_clearing;
  logic core_reset_view;
  logic commit_req;
  logic start_req;
  logic commit_ack;
  logic start_ack;
  logic start_busy;
  logic [3:0] core_errors;
  logic [15:0] candidates_low;
  logic [15:0] candidates_high;
  logic candidates_carry;
  logic [15:0] aborts_low;
  logic [15:0] aborts_high;
  logic aborts_carry;
  status_t live;
  status_t reset_value;
  status_t seen;

  // Reset flags. The fabric holds the core's flag two cycles longer, because
  // a status toggle made on the core's last reset edge can arrive a cycle
  // after the flag falls, and must still be taken as a realignment.
  rdo_sync u_core_reset_sync (
    .clk(hclk),
    .rst(1'b0),
    .d(core_rst),
    .q(core_reset_seen)
  );

  always_ff @(posedge hclk) begin
    core_reset_hold <= {core_reset_hold[0], core_reset_seen};
  end

  assign core_in_reset = core_reset_seen | core_reset_hold[1];

  rdo_sync u_fabric_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(fabric_rst),
    .q(fabric_in_reset)
  );

  // Request toggles return to 0 only while both sides are in reset. The clear
  // is announced one hclk cycle ahead and the notice stays a cycle after it,
  // more than the two clk cycles by which two synchronisers can differ, so
  // the core always realigns to a cleared toggle instead of taking it as a
  // request.
  always_ff @(posedge hclk) begin
    fabric_clear <= fabric_rst & core_in_reset;
  end

  rdo_sync u_fabric_clear_sync (
    .clk(clk),
    .rst(1'b0),
    .d(fabric_clear),
    .q(fabric_clearing)
  );

  // While the fabric shows the core's reset values it takes both requests as
  // acknowledged, because the core realigns to them. The view lasts a cycle
  // past the last clear, so that the acknowledges copied into it follow even
  // a clear made as the core's flag falls.
  assign core_reset_view = core_in_reset | fabric_clear;

  // Table commit
  rdo_cdc_request u_commit (
    .send_clk(hclk),
    .send_rst(fabric_rst),
    .receiver_in_reset(core_in_reset),
    .clear(fabric_clear),
    .request(commit_request),
    .ack_seen(core_reset_view ? commit_req : seen.commit_ack),
    .req_toggle(commit_req),
    .busy(commit_busy),
    .receive_clk(clk),
    .receive_rst(core_rst),
    .sender_clearing(fabric_clearing),
    .accept(commit_accept),
    .pending(commit_pending),
    .ack_toggle(commit_ack)
  );

  // BIST start, taken at once by the controller
  rdo_cdc_request u_start (
    .send_clk(hclk),
    .send_rst(fabric_rst),
    .receiver_in_reset(core_in_reset),
    .clear(fabric_clear),
    .request(start_request),
    .ack_seen(core_reset_view ? start_req : seen.start_ack),
    .req_toggle(start_req),
    .busy(start_busy),
    .receive_clk(clk),
    .receive_rst(core_rst),
    .sender_clearing(fabric_clearing),
    .accept(bist_start),
    .pending(bist_start),
    .ack_toggle(start_ack)
  );

  // Counters and sticky errors. Each counter is two 16-bit halves with the
  // carry between them in a flop, to keep one adder per cycle, and no
  // snapshot is taken while a carry is on its way.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      candidates_low <= '0;
      candidates_high <= '0;
      candidates_carry <= 1'b0;
      aborts_low <= '0;
      aborts_high <= '0;
      aborts_carry <= 1'b0;
      core_errors <= '0;
    end else begin
      candidates_low <= candidates_low + 16'(candidate_done);
      candidates_carry <= candidate_done && candidates_low == 16'hFFFF;
      candidates_high <= candidates_high + 16'(candidates_carry);
      aborts_low <= aborts_low + 16'(type_aborted);
      aborts_carry <= type_aborted && aborts_low == 16'hFFFF;
      aborts_high <= aborts_high + 16'(aborts_carry);
      core_errors <= core_errors | error_seen;
    end
  end

  // Status return
  always_comb begin
    live.commit_ack = commit_ack;
    live.start_ack = start_ack;
    live.tables_default = core_tables_default;
    live.bist_busy = core_bist_busy;
    live.bist_waiting = core_bist_waiting;
    live.bist_done = core_bist_done;
    live.bist_failed = core_bist_failed;
    live.result_valid = core_result_valid;
    live.first_macro = core_first_macro;
    live.first_addr = core_first_addr;
    live.fail_map = core_fail_map;
    live.bist_cycles = core_bist_cycles;
    live.errors = core_errors;
    live.candidates = {candidates_high, candidates_low};
    live.aborts = {aborts_high, aborts_low};
  end

  // Reset values
  always_comb begin
    reset_value = '0;
    reset_value.commit_ack = commit_req;
    reset_value.start_ack = start_req;
    reset_value.tables_default = 1'b1;
  end

  // No snapshot is taken while the fabric is in reset or clears its request
  // toggles, so a snapshot that the fabric copies after its reset carries
  // acknowledges that have already followed the clear
  rdo_cdc_status #(
    .WIDTH($bits(status_t))
  ) u_status (
    .send_clk(clk),
    .send_rst(core_rst),
    .receiver_in_reset(fabric_in_reset),
    .live(live),
    .hold(candidates_carry | aborts_carry | fabric_in_reset | fabric_clearing),
    .receive_clk(hclk),
    .receive_rst(fabric_rst),
    .sender_in_reset(core_reset_view),
    .reset_value(reset_value),
    .status(seen)
  );

  // Fabric view. The status copy takes the reset values only at the next hclk
  // edge, so the view selects them itself while the core's reset flag is high,
  // to keep STATUS[0] and the old status out of one read. A BIST start clears
  // the previous run's result in the core, and the view shows it cleared from
  // the request's cycle until the snapshot that carries the acknowledge.
  status_t view;
  logic result_hidden;

  assign view = core_reset_view ? reset_value : seen;
  assign result_hidden = start_request | start_busy;

  assign bist_busy = start_busy | view.bist_busy;
  assign tables_default = view.tables_default;
  assign bist_waiting = view.bist_waiting;
  assign bist_done = view.bist_done & ~result_hidden;
  assign bist_failed = view.bist_failed & ~result_hidden;
  assign result_valid = view.result_valid & ~result_hidden;
  assign first_macro = result_hidden ? '0 : view.first_macro;
  assign first_addr = result_hidden ? '0 : view.first_addr;
  assign fail_map = result_hidden ? '0 : view.fail_map;
  assign bist_cycles = result_hidden ? '0 : view.bist_cycles;
  assign errors = view.errors;
  assign candidates = view.candidates;
  assign aborts = view.aborts;

endmodule
