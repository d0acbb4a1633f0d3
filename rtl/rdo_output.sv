// Output packets on coef_. Completed candidates queue here in order. Each
// packet is a header beat and, with a winner, the winner's level beats read
// from its coefficient slot, whose pair the pool then avoids. Beats wait in a
// small buffer whose free space covers the reads in flight. A beat on the pins
// stays until coef_ready takes it, and the pin register loads the next beat in
// the same edge, so coef_ready selects the register's next value directly.
module rdo_output
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst,
  output logic clock_enable,

  // Completed candidates
  input  logic result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  result_t result,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic result_levels,
  input  logic [3:0] result_slot,
  input  logic [10:0] result_nonzero,
  input  logic [2:0] result_w_log2,
  input  logic [2:0] result_h_log2,

  // Coefficient buffer
  output logic read,
  output logic [3:0] read_slot,
  output logic [6:0] read_beat,
  input  logic read_granted,
  input  logic [127:0] read_data,
  output logic avoid_valid,
  output logic [1:0] avoid_pair,
  output logic free,
  output logic [3:0] free_slot,
  output logic [1:0] free_class,
  output logic packet_done,

  // Pins
  output logic coef_valid,
  output logic [127:0] coef_data,
  output logic coef_last,
  input  logic coef_ready
);

  // Packet queue
  localparam int QUEUE = 1 << SEQ_W;

  typedef struct packed {
    logic [127:0] header;
    logic levels;
    logic [3:0] slot;
    logic [1:0] size_class;
    logic [6:0] last_beat;
  } packet_t;

  packet_t queue [QUEUE];
  logic [SEQ_W:0] queue_write;
  logic [SEQ_W:0] queue_read;
  logic queue_empty;
  packet_t head;
  packet_t incoming;

  always_comb begin
    incoming.header = '0;
    incoming.header[OUT_BLOCK_LSB +: 8] = result.block;
    incoming.header[OUT_CANDIDATE_LSB +: 8] = result.candidate;
    incoming.header[OUT_SIZE_LSB +: 4] = result.size;
    incoming.header[OUT_TYPE_LSB +: 4] = result.tx_type;
    incoming.header[OUT_NONZERO_LSB +: 11] = result_nonzero;
    incoming.header[OUT_NO_WINNER_BIT] = result.no_winner;
    incoming.header[OUT_ERROR_BIT] = result.error;
    incoming.levels = result_levels;
    incoming.slot = result_slot;
    incoming.size_class = granule_class(result_w_log2, result_h_log2);
    incoming.last_beat = 7'((8'd1 << (result_w_log2 + result_h_log2 - 3'd3)) - 8'd1);
  end

  assign queue_empty = queue_write == queue_read;
  assign head = queue[queue_read[SEQ_W-1:0]];

  always_ff @(posedge clk) begin
    if (result_valid) begin
      queue[queue_write[SEQ_W-1:0]] <= incoming;
    end
  end

  // Beat buffer in front of the pins, with space booked for reads in flight
  localparam int DEPTH = 4;

  logic [DEPTH-1:0][128:0] buffer;
  logic [1:0] buffer_write;
  logic [1:0] buffer_read;
  logic [2:0] buffer_count;
  logic [SRAM_READ_LATENCY-1:0] in_flight;
  logic [SRAM_READ_LATENCY-1:0] in_flight_last;
  logic [2:0] booked;
  logic room;
  logic push;
  logic [128:0] push_beat;
  logic pop;

  always_comb begin
    booked = buffer_count;
    for (int d = 0; d < SRAM_READ_LATENCY; d++) begin
      booked = booked + 3'(in_flight[d]);
    end
  end

  assign room = booked < 3'(DEPTH);

  // Header, then levels
  logic sending_levels;
  logic [6:0] beat;
  logic header_push;
  logic last_read;

  assign header_push = !queue_empty && !sending_levels && room && in_flight == '0;
  assign read = sending_levels && room;
  assign read_slot = head.slot;
  assign read_beat = beat;
  assign last_read = read && read_granted && beat == head.last_beat;
  assign avoid_valid = sending_levels;
  assign avoid_pair = head.slot[3:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      sending_levels <= 1'b0;
      beat <= '0;
      free <= 1'b0;
    end else begin
      free <= last_read;
      if (result_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (header_push) begin
        if (head.levels) begin
          sending_levels <= 1'b1;
          beat <= '0;
        end else begin
          queue_read <= queue_read + 1'b1;
        end
      end else if (read && read_granted) begin
        beat <= beat + 7'd1;
        if (last_read) begin
          sending_levels <= 1'b0;
          queue_read <= queue_read + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= head.slot;
    free_class <= head.size_class;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[SRAM_READ_LATENCY-2:0], read && read_granted};
    end
  end

  always_ff @(posedge clk) begin
    in_flight_last <= {in_flight_last[SRAM_READ_LATENCY-2:0], last_read};
  end

  assign push = header_push || in_flight[SRAM_READ_LATENCY-1];
  assign push_beat = header_push ? {!head.levels, head.header} : {in_flight_last[SRAM_READ_LATENCY-1], read_data};

  // Pin register. coef_ready reaches only the selects between the values for
  // a taken beat and those for a waiting one, all prepared from registers.
  logic out_valid;
  logic take;
  logic have_next;
  logic [2:0] count_kept;
  logic [2:0] count_taken;
  logic [128:0] next_beat;

  assign have_next = buffer_count != 3'd0;
  assign next_beat = buffer[buffer_read];
  assign count_kept = buffer_count + 3'(push);
  assign count_taken = buffer_count + 3'(push) - 3'(have_next);
  assign take = !out_valid || coef_ready;
  assign pop = take && have_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      out_valid <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      buffer_count <= take ? count_taken : count_kept;
      if (push) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      if (take) begin
        out_valid <= have_next;
      end
      packet_done <= out_valid && coef_ready && coef_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[buffer_write] <= push_beat;
    end
    if (take) begin
      coef_data <= next_beat[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_last <= 1'b0;
    end else if (pop) begin
      coef_last <= next_beat[128];
    end
  end

  assign coef_valid = out_valid & ~port_rst;

  assign clock_enable = result_valid || !queue_empty || buffer_count != 3'd0 || (|in_flight) || out_valid
                     || free || packet_done;

endmodule
