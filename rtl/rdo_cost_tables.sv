// Core-side level and type cost tables, two banks. A commit copies the staged
// tables into the bank that is neither active nor used by a candidate in
// flight, and makes it the active bank. The bank is chosen in one cycle and
// loaded in the next, when the acknowledge also goes back, so the status
// snapshot never shows one without the other. The staged tables come from the
// fabric domain and are held still while a commit is pending, so
// commit_pending qualifies them.
module rdo_cost_tables (
  input  logic clk,
  input  logic rst,

  // Staged tables (fabric domain, qualified by commit_pending)
  input  logic [15:0][7:0] staged_level_cost,
  input  logic [15:0][7:0] staged_type_cost,

  // Commit crossing
  input  logic commit_pending,
  output logic commit_accept,

  // Sequencer
  input  logic [1:0] bank_in_use,
  output logic [1:0][15:0][7:0] level_cost,
  output logic [1:0][15:0][7:0] type_cost,
  output logic active_bank,
  output logic tables_default
);

  logic target;
  logic load;

  // A candidate only ever takes the active bank, so a bank free when chosen
  // stays free until it is loaded
  assign target = ~active_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      load <= 1'b0;
    end else begin
      load <= commit_pending & ~load & ~bank_in_use[target];
    end
  end

  assign commit_accept = load;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_cost <= {2{rdo_pkg::DEFAULT_LEVEL_COST}};
      type_cost <= {2{rdo_pkg::DEFAULT_TYPE_COST}};
      active_bank <= 1'b0;
      tables_default <= 1'b1;
    end else if (load) begin
      level_cost[target] <= staged_level_cost;
      type_cost[target] <= staged_type_cost;
      active_bank <= target;
      tables_default <= 1'b0;
    end
  end

endmodule
