// Status snapshot from the sending clock domain to the receiving one. The
// sender loads a snapshot and toggles its request whenever the previous one
// has been acknowledged, so the receiver's copy trails the live status by one
// round trip. The snapshot is held still until the acknowledge returns, so
// the toggle qualifies it. The sender skips cycles in which hold is high.
// While the sender is in reset the receiver shows reset_value instead. The
// sender returns its toggle to 0 only in its own reset while the receiver is
// in reset, and the receiver, which only ever copies, acknowledges every
// toggle it sees but copies the snapshot only when neither side is in reset.
module rdo_cdc_status #(
  parameter int WIDTH = 8
) (
  // Sending side
  input  logic send_clk,
  input  logic send_rst,
  input  logic receiver_in_reset,
  input  logic [WIDTH-1:0] live,
  input  logic hold,

  // Receiving side
  input  logic receive_clk,
  input  logic receive_rst,
  input  logic sender_in_reset,
  input  logic [WIDTH-1:0] reset_value,
  output logic [WIDTH-1:0] status
);

  logic req_toggle;
  logic ack_toggle;
  logic req_seen;
  logic ack_seen;
  logic [WIDTH-1:0] snapshot;
  logic take;

  // Sender
  rdo_sync u_ack_sync (
    .clk(send_clk),
    .rst(1'b0),
    .d(ack_toggle),
    .q(ack_seen)
  );

  assign take = !send_rst && !hold && req_toggle == ack_seen;

  always_ff @(posedge send_clk) begin
    if (send_rst) begin
      if (receiver_in_reset) begin
        req_toggle <= 1'b0;
      end
    end else if (take) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge send_clk) begin
    if (take) begin
      snapshot <= live;
    end
  end

  // Receiver
  rdo_sync u_req_sync (
    .clk(receive_clk),
    .rst(1'b0),
    .d(req_toggle),
    .q(req_seen)
  );

  always_ff @(posedge receive_clk) begin
    ack_toggle <= req_seen;
  end

  always_ff @(posedge receive_clk) begin
    if (sender_in_reset) begin
      status <= reset_value;
    end else if (!receive_rst && req_seen != ack_toggle) begin
      status <= snapshot;
    end
  end

endmodule
