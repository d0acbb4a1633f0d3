// Coefficient buffer: eight single-port banks used in pairs, each beat of
// eight levels is one word in both banks of a pair. The 4,096 levels form
// sixteen granules of 256 (32 words of a pair), and a slot is one, two or four
// aligned granules by block size. Slots come from a free pool, the best type of
// the candidate being decided and the packet being sent are pointers into it.
// A write has the pair for its cycle, so a read of the same pair waits.
module rdo_coefbuf
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic clock_enable,

  // Levels from the quantizer, in column-tile order
  input  logic write,
  input  logic [3:0] write_slot,
  input  logic [6:0] write_beat,
  input  logic [127:0] write_data,
  input  logic [3:0] write_nonzero,
  input  logic write_first,
  input  logic write_last,

  // Output packet
  input  logic read,
  input  logic [3:0] read_slot,
  input  logic [6:0] read_beat,
  output logic read_granted,
  output logic [127:0] read_data,

  // Pool
  input  logic [1:0] alloc_class,
  output logic alloc_valid,
  output logic [3:0] alloc_slot,
  input  logic alloc_take,
  input  logic avoid_valid,
  input  logic [1:0] avoid_pair,
  input  logic decide_valid,
  input  logic decide_win,
  input  logic [3:0] decide_slot,
  input  logic [1:0] decide_class,
  input  logic close,
  output logic best_valid,
  output logic [3:0] best_slot,
  output logic [10:0] best_nonzero,
  input  logic free,
  input  logic [3:0] free_slot,
  input  logic [1:0] free_class,
  input  logic pool_active,

  input  logic bist_mode,
  input  bist_op_t bist_op,
  output logic [7:0] bist_fail,
  input  logic lane_clk,
  input  logic clock_open,
  input  logic test_enable
);

  logic [15:0] free_map;
  logic [1:0] best_class;
  logic [15:0][10:0] nonzero;
  logic [10:0] running;

  // Allocation: the first free aligned group, away from the pair being sent if
  // one is free. The choice is registered, and a take makes it stale for a cycle.
  logic [15:0] fits;
  logic [15:0] preferred;
  logic [3:0] choice;
  logic chosen;
  logic [1:0] chosen_class;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      case (alloc_class)
        2'd0: fits[g] = free_map[g];
        2'd1: fits[g] = g % 2 == 0 && (&free_map[g +: 2]);
        default: fits[g] = g % 4 == 0 && (&free_map[g +: 4]);
      endcase
      preferred[g] = fits[g] && !(avoid_valid && 2'(g / 4) == avoid_pair);
    end
  end

  always_comb begin
    choice = '0;
    for (int g = 15; g >= 0; g--) begin
      if (fits[g]) begin
        choice = 4'(g);
      end
    end
    for (int g = 15; g >= 0; g--) begin
      if (preferred[g]) begin
        choice = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen <= 1'b0;
      chosen_class <= '0;
    end else begin
      chosen <= (|fits) && !alloc_take;
      chosen_class <= alloc_class;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot <= choice;
  end

  assign alloc_valid = chosen && chosen_class == alloc_class;

  function automatic logic [15:0] group(input logic [3:0] slot, input logic [1:0] size_class);
    case (size_class)
      2'd0: return 16'h0001 << slot;
      2'd1: return 16'h0003 << slot;
      default: return 16'h000F << slot;
    endcase
  endfunction

  // Pool, best pointer and the winner's count. A close hands the best before
  // this cycle's decision, which belongs to the next candidate.
  logic [15:0] released;
  logic [15:0] released_q;
  logic [15:0] taken;
  logic best_kept;

  always_comb begin
    released = '0;
    if (decide_valid && decide_win && best_valid && !close) begin
      released = released | group(best_slot, best_class);
    end
    if (decide_valid && !decide_win) begin
      released = released | group(decide_slot, decide_class);
    end
    if (free) begin
      released = released | group(free_slot, free_class);
    end
    taken = alloc_take ? group(alloc_slot, alloc_class) : '0;
  end

  assign best_kept = best_valid && !close;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      released_q <= '0;
      best_valid <= 1'b0;
      best_slot <= '0;
    end else begin
      // Released granules return a cycle late, which keeps the class lookups
      // off the pool's own path
      released_q <= released;
      free_map <= (free_map | released_q) & ~taken;
      if (decide_valid && decide_win) begin
        best_valid <= 1'b1;
        best_slot <= decide_slot;
      end else if (!best_kept) begin
        best_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid && decide_win) begin
      best_class <= decide_class;
    end
    if (write) begin
      running <= (write_first ? 11'd0 : running) + 11'(write_nonzero);
    end
    if (write && write_last) begin
      nonzero[write_slot] <= (write_first ? 11'd0 : running) + 11'(write_nonzero);
    end
  end

  assign best_nonzero = nonzero[best_slot];

  // Banks
  logic [1:0] write_pair;
  logic [1:0] read_pair;
  logic [6:0] write_addr;
  logic [6:0] read_addr;
  logic [7:0] ce;
  logic [7:0] we;
  logic [7:0][6:0] addr;
  logic [7:0][63:0] wdata;
  logic [7:0][63:0] rdata;

  assign write_pair = write_slot[3:2];
  assign read_pair = read_slot[3:2];
  assign write_addr = {write_slot[1:0], 5'b00000} | write_beat;
  assign read_addr = {read_slot[1:0], 5'b00000} | read_beat;
  assign read_granted = !(write && write_pair == read_pair);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [1:0] pair;
      pair = 2'(b / 2);
      if (write && write_pair == pair) begin
        ce[b] = 1'b1;
        we[b] = 1'b1;
        addr[b] = write_addr;
      end else begin
        ce[b] = read && read_pair == pair;
        we[b] = 1'b0;
        addr[b] = read_addr;
      end
      wdata[b] = write_data[64*(b % 2) +: 64];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_bank
    rdo_sram_1p_128x64 u_sram (
      .clk(clk),
      .rst(rst),
      .ce(ce[i]),
      .we(we[i]),
      .addr(addr[i]),
      .wdata(wdata[i]),
      .rdata(rdata[i]),
      .bist_mode(bist_mode),
      .bist_op(bist_op),
      .bist_fail(bist_fail[i]),
      .lane_clk(lane_clk),
      .clock_open(clock_open),
      .test_enable(test_enable)
    );
  end

  // Pair of the words in flight
  logic [SRAM_READ_LATENCY-1:0] pending;
  logic [1:0] pending_pair [SRAM_READ_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= {pending[SRAM_READ_LATENCY-2:0], read && read_granted};
    end
  end

  always_ff @(posedge clk) begin
    pending_pair[0] <= read_pair;
    for (int d = 1; d < SRAM_READ_LATENCY; d++) begin
      pending_pair[d] <= pending_pair[d-1];
    end
  end

  assign read_data = {rdata[2*pending_pair[SRAM_READ_LATENCY-1] + 1], rdata[2*pending_pair[SRAM_READ_LATENCY-1]]};

  assign clock_enable = write || read || (|pending) || alloc_take || decide_valid || close || free || bist_mode
                     || released_q != '0 || pool_active;

endmodule
