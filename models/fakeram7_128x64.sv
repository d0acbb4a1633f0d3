// Behavioural model of the kit's fakeram7_128x64 (single-port, 128 words of
// 64 bits). A write (ce_in and we_in) stores the whole word, a read (ce_in
// alone) loads rd_out, which holds between reads. A testbench injects faults
// through rdo_sram_fault_pkg.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  localparam int WORDS = 128;

  logic [63:0] mem [WORDS];

  // Fault selection by the end of this instance's name
  string here;
  string stuck_seen = "";
  string coupling_seen = "";
  bit stuck_here = 1'b0;
  bit coupling_here = 1'b0;

  initial here = $sformatf("%m");

  function automatic string plain(input string text);
    string result;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") begin
        result = {result, text.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit picked(input string target);
    string name;
    string wanted;
    int start;
    name = plain(here);
    wanted = plain(target);
    start = name.len() - wanted.len();
    if (wanted.len() == 0 || start < 0) begin
      return 1'b0;
    end
    // A flattened netlist may prefix the instance name (u_u_resbuf... for u_resbuf...)
    if (start > 0 && name[start - 1] != "." && name[start - 1] != "_") begin
      return 1'b0;
    end
    return name.substr(start, name.len() - 1) == wanted;
  endfunction

  function automatic bit stuck_active();
    if (rdo_sram_fault_pkg::stuck_macro != stuck_seen) begin
      stuck_seen = rdo_sram_fault_pkg::stuck_macro;
      stuck_here = picked(stuck_seen);
    end
    return stuck_here;
  endfunction

  function automatic bit coupling_active();
    if (rdo_sram_fault_pkg::coupling_macro != coupling_seen) begin
      coupling_seen = rdo_sram_fault_pkg::coupling_macro;
      coupling_here = picked(coupling_seen);
    end
    return coupling_here;
  endfunction

  // Stuck bit applied to a word read from address
  function automatic logic [63:0] with_stuck(input logic [63:0] word, input int address);
    logic [63:0] result;
    result = word;
    if (stuck_active() && address == int'(rdo_sram_fault_pkg::stuck_addr) && rdo_sram_fault_pkg::stuck_bit < 64) begin
      result[rdo_sram_fault_pkg::stuck_bit] = rdo_sram_fault_pkg::stuck_value;
    end
    return result;
  endfunction

  // Whether a write from old to new at address disturbs the victim word
  function automatic bit couples(input logic [63:0] old_word, input logic [63:0] new_word, input int address);
    int unsigned position;
    position = rdo_sram_fault_pkg::coupling_bit;
    if (!coupling_active() || address != int'(rdo_sram_fault_pkg::coupling_aggressor)) begin
      return 1'b0;
    end
    if (position >= 64 || rdo_sram_fault_pkg::coupling_victim >= WORDS) begin
      return 1'b0;
    end
    return old_word[position] === !rdo_sram_fault_pkg::coupling_rise && new_word[position] === rdo_sram_fault_pkg::coupling_rise;
  endfunction

  always @(posedge clk) begin
    logic [63:0] old_word;
    if (ce_in === 1'bx || (ce_in === 1'b1 && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int i = 0; i < WORDS; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      old_word = mem[addr_in];
      mem[addr_in] <= wd_in;
      if (couples(old_word, wd_in, int'(addr_in))) begin
        mem[rdo_sram_fault_pkg::coupling_victim][rdo_sram_fault_pkg::coupling_bit] <= rdo_sram_fault_pkg::coupling_value;
      end
    end else if (ce_in) begin
      rd_out <= with_stuck(mem[addr_in], int'(addr_in));
    end
  end

endmodule
