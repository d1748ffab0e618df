// Compare and output stages of the bank: way select, RPF result, aging requests, the parity status and the response register.
module mfib_bank_result (
  input  logic clk,
  input  logic ungated_clk,             // the level's clock ahead of the root gate
  input  logic rst,
  input  logic scan_en,
  // CONFIGURATION OPERATION
  input  logic [2:0] cfg_op,            // held from cfg_valid until cfg_ack
  // READ STAGE
  input  logic read_valid,
  input  logic read_lookup,
  input  logic read_cfg,
  input  logic read_table_read,
  input  logic read_aging_read,
  input  logic read_aging_clear,
  input  mfib_bank_pkg::probe_t read_probe,
  input  logic [31:0] table_word,
  input  logic [31:0] aging_word,
  // COMPARE STAGE FROM THE WAYS
  input  logic [7:0] match,
  input  logic [7:0] parity_error,
  input  logic [7:0] rpf_mismatch,
  input  logic [7:0][7:0] smask,
  input  logic [7:0][11:0] entry_iif,
  input  logic [7:0][19:0] pointer,
  output logic compare_valid,
  // AGING REQUESTS
  output logic set_valid,
  output logic [7:0] set_bucket,
  output logic [2:0] set_way,
  output logic set_rpf_fail,
  output logic set_claim,                // (S,G) probe in the compare stage, hit or not
  output logic clear_valid,
  // RESPONSE
  output logic resp_valid,
  output logic [5:0] resp_slot,
  output logic resp_hit,
  output logic resp_rpf_fail,
  output logic resp_parity_error,
  output logic [2:0] resp_way,
  output logic [7:0] resp_smask,
  output logic [31:0] resp_data,
  output logic cfg_ack
);

  logic compare_lookup;
  logic compare_cfg;
  logic compare_source_group;
  logic [5:0] compare_slot;
  logic [7:0] compare_bucket;
  logic [31:0] compare_data;
  logic compare_clk;
  logic data_clk;
  logic output_clk;

  logic hit;
  logic [7:0] first;
  logic [2:0] way;
  logic any_parity_error;
  logic rpf_fail;
  logic [7:0] hit_smask;
  logic [11:0] hit_iif;
  logic [19:0] hit_pointer;

  localparam logic [2:0] CFG_STATUS_READ = 3'd5;

  logic status_read;
  logic parity_seen;
  logic [31:0] response_data;

  // COMPARE STAGE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_lookup <= 1'b0;
      compare_cfg <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
      compare_lookup <= read_lookup;
      compare_cfg <= read_cfg;
      clear_valid <= read_aging_clear;
    end
  end

  mfib_icg u_compare_icg (
    .clk(clk),
    .enable(read_lookup),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_source_group <= read_probe.kind == mfib_pkg::KIND_SOURCE_GROUP;
    compare_slot <= read_probe.slot;
    compare_bucket <= read_probe.bucket;
  end

  // CONFIGURATION READ DATA
  mfib_icg u_data_icg (
    .clk(clk),
    .enable(read_table_read | read_aging_read),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    compare_data <= read_table_read ? table_word : aging_word;
  end

  // WAY SELECT
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      first[w] = match[w];
      for (int v = 0; v < w; v++) begin
        first[w] = first[w] & ~match[v];
      end
    end
  end

  always_comb begin
    way = '0;
    hit_smask = '0;
    hit_iif = '0;
    hit_pointer = '0;
    rpf_fail = 1'b0;
    for (int w = 0; w < 8; w++) begin
      way = way | ({3{first[w]}} & 3'(w));
      hit_smask = hit_smask | ({8{first[w]}} & smask[w]);
      hit_iif = hit_iif | ({12{first[w]}} & entry_iif[w]);
      hit_pointer = hit_pointer | ({20{first[w]}} & pointer[w]);
      rpf_fail = rpf_fail | (first[w] & rpf_mismatch[w]);
    end
  end

  assign hit = |match;
  assign any_parity_error = |parity_error;

  // AGING SET
  // An (S,G) hit marks its entry unless the bucket failed parity.
  assign set_claim = compare_lookup & compare_source_group;
  assign set_valid = set_claim & hit & ~any_parity_error;
  assign set_bucket = compare_bucket;
  assign set_way = way;
  assign set_rpf_fail = rpf_fail;

  // PARITY STATUS
  // This flop runs on the ungated clock and clears through its D input, so that a spare scan flop
  // with no gate and no reset can carry it in a metal-only change.
  assign status_read = compare_cfg & (cfg_op == CFG_STATUS_READ);

  always_ff @(posedge ungated_clk) begin
    if (rst) begin
      parity_seen <= 1'b0;
    end else if (compare_lookup & any_parity_error) begin
      parity_seen <= 1'b1;
    end else if (status_read) begin
      parity_seen <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      resp_valid <= compare_lookup;
      cfg_ack <= compare_cfg;
    end
  end

  mfib_icg u_output_icg (
    .clk(clk),
    .enable(compare_lookup | compare_cfg),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      resp_slot <= '0;
      resp_hit <= 1'b0;
      resp_rpf_fail <= 1'b0;
      resp_parity_error <= 1'b0;
      resp_way <= '0;
    end else begin
      resp_slot <= compare_slot;
      resp_hit <= hit;
      resp_rpf_fail <= rpf_fail;
      resp_parity_error <= any_parity_error;
      resp_way <= way;
    end
  end

  // A status read returns the flag in bit 0 alone. Bits 31:1 keep the last read data, because
  // clearing them would take a gate for every bit.
  always_comb begin
    response_data = compare_cfg ? compare_data : {hit_iif, hit_pointer};
    if (status_read) begin
      response_data[0] = parity_seen;
    end
  end

  always_ff @(posedge output_clk) begin
    resp_smask <= hit_smask;
    resp_data <= response_data;
  end

endmodule
