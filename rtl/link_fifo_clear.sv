// One side of the link FIFO clear handshake.
//
// A reset or a flush raises request, which the other side copies back as its
// acknowledge, and the side is done once the acknowledge has risen and fallen
// again. The other side clears while it sees request high, so the two sides
// always overlap in clearing. All handshake levels are flop outputs that cross
// through sync_bit, and the acknowledge is a plain delayed copy of request, so
// every handshake completes after either side leaves reset.
module link_fifo_clear (
  input  logic clock,
  input  logic reset,
  input  logic flush,
  input  logic peer_request_in,
  input  logic peer_cause_in,
  input  logic peer_acknowledge_in,
  output logic request,
  output logic cause,
  output logic acknowledge,
  output logic clearing,
  output logic clear,
  output logic peer_reset
);

  logic peer_request;
  logic peer_cause;
  logic peer_acknowledge;
  logic release_phase;
  logic flush_again;
  logic peer_reset_seen;
  logic request_next;
  logic release_next;

  // Peer levels
  sync_bit #(.WIDTH(3)) u_peer_sync (
    .clock    (clock),
    .data_in  ({peer_request_in, peer_cause_in, peer_acknowledge_in}),
    .data_out ({peer_request, peer_cause, peer_acknowledge})
  );

  // Request and release phases
  always_comb begin
    request_next = request;
    release_next = release_phase;
    if (request && peer_acknowledge) begin
      request_next = 1'b0;
      release_next = 1'b1;
    end else if (release_phase && !peer_acknowledge) begin
      release_next = 1'b0;
      request_next = flush_again || flush;
    end else if (!request && !release_phase && flush) begin
      request_next = 1'b1;
    end
  end

  // Pointers are held at zero from the next edge while this is high
  assign clearing = reset || request_next || release_next || peer_request;

  always_ff @(posedge clock) begin
    if (reset) begin
      request <= 1'b1;
      release_phase <= 1'b0;
      flush_again <= 1'b0;
      cause <= 1'b1;
      acknowledge <= 1'b0;
      clear <= 1'b1;
      peer_reset_seen <= 1'b0;
      peer_reset <= 1'b0;
    end else begin
      request <= request_next;
      release_phase <= release_next;

      // A flush in the release phase may follow new words from the peer, so it starts another request
      flush_again <= release_phase && release_next && (flush_again || flush);

      if (release_phase && !release_next) begin
        cause <= 1'b0;
      end

      acknowledge <= peer_request;
      clear <= clearing;

      // Peer reset report, once per peer request
      peer_reset_seen <= peer_request && (peer_reset_seen || peer_cause);
      peer_reset <= peer_request && peer_cause && !peer_reset_seen;
    end
  end

endmodule
