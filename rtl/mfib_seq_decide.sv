// Decision on one captured bank response: resolve, or name the bank of the next issue.
module mfib_seq_decide
  import mfib_pkg::*;
  import mfib_seq_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic hit,
  input  logic parity_error,
  input  logic [7:0] smask,
  input  response_context_t context_in,
  output decision_t decision
);

  logic [7:0] candidates;
  logic [7:0] first;
  logic more_sources;
  logic [3:0][7:0] placed;                  // [b][i] the (S,G) entry of source candidate i lies in bank b
  logic [3:0] source_ready;

  assign candidates = context_in.spass & smask;
  assign first = lowest_one(candidates);
  assign more_sources = |candidates;

  // The banks of all candidates are decoded alongside the search for the first, which
  // keeps the decode off the path from the captured response to the issue ports.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        placed[b][i] = (PORT ^ context_in.sbank[i]) == 2'(b);
      end
      source_ready[b] = |(first & placed[b]);
    end
  end

  always_comb begin
    decision = '0;
    decision.code = CODE_NO_ROUTE;
    decision.candidates = candidates;

    // A slot that sends ahead only records its responses and decides from its own state.
    if (context_in.ahead) begin
      decision.record = hit & ~parity_error;
    end else if (parity_error) begin
      decision.resolve = 1'b1;
      decision.code = CODE_SLOW_PATH;
      decision.parity_error = 1'b1;
    end else if (hit && context_in.source_phase) begin
      decision.record = 1'b1;
      decision.resolve = 1'b1;
      decision.code = CODE_SOURCE_GROUP;
    end else if (hit) begin
      decision.record = 1'b1;
      if (!more_sources) begin
        decision.resolve = 1'b1;
        decision.code = CODE_STAR_G;
      end else if (!context_in.more_probes) begin
        decision.resolve = 1'b1;
        decision.code = CODE_SLOW_PATH;
      end else begin
        decision.ready = source_ready;
        decision.load = 1'b1;
      end
    end else if (context_in.exhausted) begin
      decision.resolve = 1'b1;
      if (context_in.source_phase) begin
        decision.code = CODE_STAR_G;
      end
    end else if (!context_in.more_probes) begin
      decision.resolve = 1'b1;
      decision.code = CODE_SLOW_PATH;
    end else begin
      decision.ready[context_in.next_bank] = 1'b1;
    end
  end

endmodule
