// Toggle request from the sending clock domain to the receiving one. The
// receiver's acknowledge toggle returns to the sender through the status
// crossing (ack_seen), so that it arrives together with the status it belongs
// to. No reset toggles req_toggle: in its own reset the sender holds it, and
// only when both sides are in reset do both toggles return to 0. The receiver
// realigns its acknowledge to the request, copying nothing, in its own reset
// and while the sender is in reset.
module rdo_cdc_request (
  // Sending side
  input  logic send_clk,
  input  logic send_rst,
  input  logic receiver_in_reset,
  input  logic request,
  input  logic ack_seen,
  output logic req_toggle,
  output logic busy,

  // Receiving side
  input  logic receive_clk,
  input  logic receive_rst,
  input  logic sender_in_reset,
  input  logic accept,
  output logic pending,
  output logic ack_toggle
);

  logic req_seen;

  // Sender
  assign busy = req_toggle != ack_seen;

  always_ff @(posedge send_clk) begin
    if (send_rst) begin
      if (receiver_in_reset) begin
        req_toggle <= 1'b0;
      end
    end else if (request && !busy && !receiver_in_reset) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Receiver
  rdo_sync u_req_sync (
    .clk(receive_clk),
    .rst(1'b0),
    .d(req_toggle),
    .q(req_seen)
  );

  assign pending = !sender_in_reset && req_seen != ack_toggle;

  always_ff @(posedge receive_clk) begin
    if (receive_rst) begin
      ack_toggle <= sender_in_reset ? 1'b0 : req_seen;
    end else if (sender_in_reset || accept) begin
      ack_toggle <= req_seen;
    end
  end

endmodule
