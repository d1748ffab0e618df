// Decision on one captured bank response: resolve, record, or pick the next probe.
module mfib_seq_decide
  import mfib_pkg::*;
  import mfib_seq_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic hit,
  input  logic rpf_fail,
  input  logic parity_error,
  input  logic [2:0] way,
  input  logic [7:0] smask,
  input  logic [31:0] data,
  input  response_context_t context_in,
  output decision_t decision
);

  logic [7:0] candidates;
  logic [7:0] first;
  logic more_sources;

  assign candidates = context_in.spass & smask;
  assign first = lowest_one(candidates);
  assign more_sources = |candidates;

  always_comb begin
    decision = '0;
    decision.pointer = data[19:0];
    decision.iif = data[31:20];
    decision.way = way;
    decision.rpf_fail = rpf_fail;
    decision.remaining = candidates;
    decision.index = context_in.miss.index;
    decision.bank = context_in.miss.bank;
    decision.kind = context_in.source_phase ? KIND_SOURCE_GROUP : KIND_GROUP;

    if (parity_error) begin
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
        decision.advance = 1'b1;
        decision.kind = KIND_AGING;
        decision.bank = PORT;
        decision.resolve = 1'b1;
        decision.code = CODE_STAR_G;
      end else if (!context_in.miss.more_probes) begin
        decision.resolve = 1'b1;
        decision.code = CODE_SLOW_PATH;
      end else begin
        decision.advance = 1'b1;
        decision.kind = KIND_SOURCE_GROUP;
        decision.index = encode_one_hot(first);
        decision.bank = PORT ^ select_part(first, context_in.sbank);
        decision.load_remaining = 1'b1;
      end
    end else begin
      case (context_in.miss.action)
        MISS_PROBE: begin
          decision.advance = 1'b1;
        end
        MISS_NO_ROUTE: begin
          decision.resolve = 1'b1;
          decision.code = CODE_NO_ROUTE;
        end
        MISS_SLOW_PATH: begin
          decision.resolve = 1'b1;
          decision.code = CODE_SLOW_PATH;
        end
        default: begin
          decision.advance = 1'b1;
          decision.kind = KIND_AGING;
          decision.resolve = 1'b1;
          decision.code = CODE_STAR_G;
        end
      endcase
    end
  end

endmodule
