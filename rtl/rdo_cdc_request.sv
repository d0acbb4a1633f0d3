// Toggle request from the sending clock domain to the receiving one. The
// receiver's acknowledge toggle returns to the sender through the status
// crossing (ack_seen), so that it arrives together with the status it belongs
// to. A request made while the receiver is in reset waits in the sender until
// the receiver leaves it. A reset of the sender alone changes neither toggle,
// so a request that reached the receiver before it is still carried out. The
// sender returns req_toggle to 0 only while both sides are in reset, and
// announces that a cycle ahead with clear. The receiver realigns its
// acknowledge, copying nothing, in its own reset and while it sees the
// announcement.
module rdo_cdc_request (
  // Sending side
  input  logic send_clk,
  input  logic send_rst,
  input  logic receiver_in_reset,
  input  logic clear,
  input  logic request,
  input  logic ack_seen,
  output logic req_toggle,
  output logic busy,

  // Receiving side
  input  logic receive_clk,
  input  logic receive_rst,
  input  logic sender_clearing,
  input  logic accept,
  output logic pending,
  output logic ack_toggle
);

  logic waiting;
  logic send;
  logic req_seen;

  // Sender
  assign busy = waiting || req_toggle != ack_seen;
  assign send = (request && !busy) || waiting;

  always_ff @(posedge send_clk) begin
    if (send_rst) begin
      waiting <= 1'b0;
      if (clear && receiver_in_reset) begin
        req_toggle <= 1'b0;
      end
    end else begin
      waiting <= send && receiver_in_reset;
      if (send && !receiver_in_reset) begin
        req_toggle <= ~req_toggle;
      end
    end
  end

  // Receiver
  rdo_sync u_req_sync (
    .clk(receive_clk),
    .rst(1'b0),
    .d(req_toggle),
    .q(req_seen)
  );

  assign pending = !sender_clearing && req_seen != ack_toggle;

  always_ff @(posedge receive_clk) begin
    if (receive_rst || sender_clearing || accept) begin
      ack_toggle <= req_seen;
    end
  end

endmodule
