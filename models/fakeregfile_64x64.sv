// Behavioural model of the kit's fakeregfile_64x64 (two-port, 64 words of 64 bits).
// Writes on wclk under a per-bit mask, reads on rclk into a register that holds
// between reads. A read of the word written at the same edge returns the old
// word and is counted, since the macro leaves it undefined. A testbench injects
// faults through rdo_sram_fault_pkg.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0] raddr_in,
  input  logic ren_in,
  input  logic rclk,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic wen_in,
  input  logic wclk
);

  localparam int WORDS = 64;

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

  // Write port
  always @(posedge wclk) begin
    logic [63:0] old_word;
    logic [63:0] new_word;
    if (wen_in === 1'bx || (wen_in === 1'b1 && $isunknown(waddr_in))) begin
      for (int i = 0; i < WORDS; i++) begin
        mem[i] <= 'x;
      end
    end else if (wen_in) begin
      old_word = mem[waddr_in];
      new_word = (old_word & ~wmask_in) | (wdata_in & wmask_in);
      mem[waddr_in] <= new_word;
      if (couples(old_word, new_word, int'(waddr_in))) begin
        mem[rdo_sram_fault_pkg::coupling_victim][rdo_sram_fault_pkg::coupling_bit] <= rdo_sram_fault_pkg::coupling_value;
      end
    end
  end

  // Until the reset has cleared the collar's request flops, the enables hold their power-up
  // state, and a netlist started from all ones or at random reads and writes one word in the
  // first few edges. Same-word reads are counted only once both ports have been idle at eight
  // read edges in a row, which the reset's minimum length gives and a random start does not.
  logic started = 1'b0;
  int unsigned idle_edges = 0;

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      if (idle_edges >= 7) begin
        started <= 1'b1;
      end
      idle_edges <= idle_edges + 1;
    end else begin
      idle_edges <= 0;
    end
    if (ren_in === 1'bx || (ren_in === 1'b1 && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= with_stuck(mem[raddr_in], int'(raddr_in));
      if (started && wen_in === 1'b1 && waddr_in === raddr_in && wmask_in != '0) begin
        rdo_sram_fault_pkg::collisions++;
        if (rdo_sram_fault_pkg::first_collision == "") begin
          rdo_sram_fault_pkg::first_collision = $sformatf("%m, word %0d at %0t", raddr_in, $time);
        end
      end
    end
  end

endmodule
