// Faults injected by the behavioural SRAM models, set by a testbench
package rdo_sram_fault_pkg;

  // A macro is picked by the end of its hierarchical name, such as
  // "u_resbuf.g_bank[2].u_sram.u_macro"; an empty name picks none.

  // Stuck-at: one bit of one word always reads as stuck_value
  string stuck_macro = "";
  int unsigned stuck_addr = 0;
  int unsigned stuck_bit = 0;
  bit stuck_value = 1'b0;

  // Idempotent coupling: a write that moves coupling_bit of the aggressor word
  // from !coupling_rise to coupling_rise forces that bit of the victim word to
  // coupling_value
  string coupling_macro = "";
  int unsigned coupling_aggressor = 0;
  int unsigned coupling_victim = 1;
  int unsigned coupling_bit = 0;
  bit coupling_rise = 1'b1;
  bit coupling_value = 1'b1;

  // Reads of a word in the cycle of a write into it, which the two-port
  // macros leave undefined; the models count them for the bench
  int unsigned collisions = 0;
  string first_collision = "";

endpackage
