// March C- controller for all 36 macros. A start first asks the sequencer to
// drain the lane and waits for drain_done, then owns every collar and issues
// one operation a cycle: w0; up (r0, w1); up (r1, w0); down (r0, w1);
// down (r1, w0); up r0, each address's write before the next address's read.
// The operation reaches each buffer's collars through a registered copy of
// its own (0 residual, 1 row-result, 2 forward transpose, 3 inverse transpose,
// 4 coefficient buffer), which the flow places beside those collars. Fail
// pulses come back six cycles after their read (repeater, request flop, macro,
// capture flop, compare flop, input flop here). After the last compare the
// controller pulses reinit to the datapath and reopens the lane.
module rdo_mbist #(
  parameter int BUFFERS = 5
) (
  input  logic clk,
  input  logic rst,

  // Start from the register file
  input  logic start,

  // Drain and reinitialise handshake with the sequencer
  output logic drain_request,
  input  logic drain_done,
  output logic reinit,

  // Collars, one operation copy per buffer
  output logic bist_mode,
  output rdo_pkg::bist_op_t [BUFFERS-1:0] bist_op,
  input  logic [rdo_pkg::MACROS-1:0] bist_fail,

  // Result
  output logic busy,
  output logic waiting,
  output logic done,
  output logic failed,
  output logic result_valid,
  output logic [5:0] first_macro,
  output logic [6:0] first_addr,
  output logic [rdo_pkg::MACROS-1:0] fail_map,
  output logic [15:0] cycles
);

  localparam int LAST_ELEMENT = 5;
  localparam int TAIL_CYCLES = 7;
  localparam int FAIL_DELAY = 6;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    RUN,
    TAIL,
    REINIT
  } state_t;

  state_t state;
  logic [2:0] element;
  logic [6:0] index;
  logic second;
  logic [2:0] tail;
  logic [1:0] expected_delay;
  logic [FAIL_DELAY-1:0][6:0] addr_delay;
  logic [rdo_pkg::MACROS-1:0] fail_in;
  logic [5:0] lowest_fail;

  logic two_ops;
  logic descending;
  logic read_bit;
  logic last_op;
  logic next_read;
  logic next_write;
  logic next_data;
  logic op_write;
  logic op_read;
  logic op_data;
  logic [6:0] op_addr;
  logic op_expected;

  // Operation of the current step
  assign two_ops = element != 3'd0 && element != 3'(LAST_ELEMENT);
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_bit = element == 3'd2 || element == 3'd4;
  assign last_op = element == 3'(LAST_ELEMENT) && index == 7'd127;

  assign next_read = element != 3'd0 && !second;
  assign next_write = element != 3'(LAST_ELEMENT) && (second || element == 3'd0);
  assign next_data = next_read ? read_bit : !read_bit && element != 3'd0;

  // Lowest failing macro of this cycle
  always_comb begin
    lowest_fail = '0;
    for (int i = rdo_pkg::MACROS - 1; i >= 0; i--) begin
      if (fail_in[i]) begin
        lowest_fail = 6'(i);
      end
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bist_mode <= 1'b0;
      element <= '0;
      index <= '0;
      second <= 1'b0;
      tail <= '0;
      op_write <= 1'b0;
      op_read <= 1'b0;
    end else begin
      op_write <= 1'b0;
      op_read <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_done) begin
            state <= RUN;
            bist_mode <= 1'b1;
            element <= '0;
            index <= '0;
            second <= 1'b0;
          end
        end
        RUN: begin
          op_write <= next_write;
          op_read <= next_read;
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            index <= index + 7'd1;
            if (index == 7'd127) begin
              element <= element + 3'd1;
            end
          end
          if (last_op) begin
            state <= TAIL;
            tail <= '0;
          end
        end
        TAIL: begin
          tail <= tail + 3'd1;
          if (tail == 3'(TAIL_CYCLES - 1)) begin
            state <= REINIT;
            bist_mode <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Data, address and expected bit travel with the operation
  always_ff @(posedge clk) begin
    op_data <= next_data;
    op_addr <= descending ? ~index : index;
    expected_delay <= {expected_delay[0], op_data};
    op_expected <= expected_delay[1];
    addr_delay <= {addr_delay[FAIL_DELAY-2:0], op_addr};
  end

  // Repeaters
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (rst) begin
        bist_op[b].write <= 1'b0;
        bist_op[b].read <= 1'b0;
      end else begin
        bist_op[b].write <= op_write;
        bist_op[b].read <= op_read;
      end
      bist_op[b].data <= op_data;
      bist_op[b].addr <= op_addr;
      bist_op[b].expected <= op_expected;
    end
  end

  // Fail capture
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_in <= '0;
    end else begin
      fail_in <= bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      failed <= 1'b0;
      result_valid <= 1'b0;
      first_macro <= '0;
      first_addr <= '0;
      fail_map <= '0;
      cycles <= '0;
    end else if (state == IDLE && start) begin
      done <= 1'b0;
      failed <= 1'b0;
      result_valid <= 1'b0;
      first_macro <= '0;
      first_addr <= '0;
      fail_map <= '0;
      cycles <= '0;
    end else begin
      if (bist_mode) begin
        cycles <= cycles + 16'd1;
      end
      if (bist_mode && fail_in != '0) begin
        fail_map <= fail_map | fail_in;
        if (!result_valid) begin
          result_valid <= 1'b1;
          first_macro <= lowest_fail;
          first_addr <= addr_delay[FAIL_DELAY-1];
        end
      end
      if (state == REINIT) begin
        done <= 1'b1;
        failed <= result_valid;
      end
    end
  end

  // Handshake and status
  assign busy = state != IDLE;
  assign waiting = state == DRAIN && !drain_done;
  assign drain_request = state != IDLE;
  assign reinit = state == REINIT;

endmodule
