// Candidate masking and the filter and bank hashes of every candidate.
module mfib_hash (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  logic [11:0] in_vrf,
  input  logic [31:0] in_group,
  input  logic [31:0] in_source,
  input  logic [11:0] in_iif,
  input  logic [15:0] in_tag,

  input  logic [7:0] gen,
  input  logic [7:0][5:0] glen,
  input  logic [7:0] sen,
  input  logic [7:0][5:0] slen,

  output logic hash_valid,
  output logic [11:0] hash_vrf,
  output logic [31:0] hash_group,          // unmasked
  output logic [31:0] hash_source,         // unmasked
  output logic [11:0] hash_iif,
  output logic [15:0] hash_tag,
  output logic [7:0] hash_gen,
  output logic [7:0] hash_sen,
  output logic [7:0][25:0] hash_gfilter,   // FG: bit positions 25:8, word 7:0
  output logic [7:0][25:0] hash_sfilter,   // FS
  output logic [7:0][1:0] hash_gbank,      // BG
  output logic [7:0][1:0] hash_sbank       // BS
);

  import mfib_hash_pkg::*;

  // HASH FUNCTIONS
  function automatic logic [31:0] prefix(input logic [5:0] length);
    logic [31:0] mask;
    for (int b = 0; b < 32; b++) begin
      mask[b] = length >= 6'(32 - b);
    end
    return mask;
  endfunction

  function automatic logic [25:0] filter_group(input logic [43:0] x);
    logic [25:0] h;
    for (int j = 0; j < 26; j++) begin
      h[j] = ^(x & FG[j]);
    end
    return h;
  endfunction

  function automatic logic [25:0] filter_source(input logic [43:0] x);
    logic [25:0] h;
    for (int j = 0; j < 26; j++) begin
      h[j] = ^(x & FS[j]);
    end
    return h;
  endfunction

  function automatic logic [1:0] bank_group(input logic [46:0] x);
    logic [1:0] h;
    for (int j = 0; j < 2; j++) begin
      h[j] = ^(x & BG[j]);
    end
    return h;
  endfunction

  function automatic logic [1:0] bank_source(input logic [46:0] x);
    logic [1:0] h;
    for (int j = 0; j < 2; j++) begin
      h[j] = ^(x & BS[j]);
    end
    return h;
  endfunction

  // MASK STAGE
  // The VRF is never masked, so its share of every hash is the same for all candidates and is taken here once.
  logic mask_valid;
  logic mask_key_clk;
  logic [11:0] mask_raw_vrf;
  logic [31:0] mask_raw_group;
  logic [31:0] mask_raw_source;
  logic [11:0] mask_iif;
  logic [15:0] mask_tag;
  logic [25:0] mask_vrf_gfilter;
  logic [25:0] mask_vrf_sfilter;
  logic [1:0] mask_vrf_gbank;
  logic [1:0] mask_vrf_sbank;
  logic [7:0][31:0] mask_group;
  logic [7:0][31:0] mask_source;
  logic [7:0] mask_gen;
  logic [7:0] mask_sen;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= in_valid;
    end
  end

  mfib_icg u_mask_key_icg (
    .clk(clk),
    .enable(in_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(mask_key_clk)
  );

  always_ff @(posedge mask_key_clk) begin
    mask_raw_vrf <= in_vrf;
    mask_raw_group <= in_group;
    mask_raw_source <= in_source;
    mask_iif <= in_iif;
    mask_tag <= in_tag;
    mask_vrf_gfilter <= filter_group({in_vrf, 32'd0});
    mask_vrf_sfilter <= filter_source({in_vrf, 32'd0});
    mask_vrf_gbank <= bank_group({in_vrf, 35'd0});
    mask_vrf_sbank <= bank_source({in_vrf, 35'd0});
  end

  // Each candidate pair has its own copy of the masked addresses, which spreads the key over the 16 trees.
  for (genvar i = 0; i < 8; i++) begin : g_mask
    logic pair_clk;
    logic [31:0] group;
    logic [31:0] source;
    logic group_enable;
    logic source_enable;

    mfib_icg u_icg (
      .clk(clk),
      .enable(in_valid),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      group <= in_group & prefix(glen[i]);
      source <= in_source & prefix(slen[i]);
      group_enable <= gen[i];
      source_enable <= sen[i];
    end

    assign mask_group[i] = group;
    assign mask_source[i] = source;
    assign mask_gen[i] = group_enable;
    assign mask_sen[i] = source_enable;
  end

  // HASH STAGE
  logic hash_key_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= mask_valid;
    end
  end

  mfib_icg u_hash_key_icg (
    .clk(clk),
    .enable(mask_valid),
    .rst(rst),
    .scan_en(scan_en),
    .gclk(hash_key_clk)
  );

  always_ff @(posedge hash_key_clk) begin
    hash_vrf <= mask_raw_vrf;
    hash_group <= mask_raw_group;
    hash_source <= mask_raw_source;
    hash_iif <= mask_iif;
    hash_tag <= mask_tag;
  end

  for (genvar i = 0; i < 8; i++) begin : g_hash
    logic pair_clk;
    logic group_enable;
    logic source_enable;
    logic [25:0] group_filter;
    logic [25:0] source_filter;
    logic [1:0] group_bank;
    logic [1:0] source_bank;

    mfib_icg u_icg (
      .clk(clk),
      .enable(mask_valid),
      .rst(rst),
      .scan_en(scan_en),
      .gclk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      group_enable <= mask_gen[i];
      source_enable <= mask_sen[i];
      group_filter <= mask_vrf_gfilter ^ filter_group({12'd0, mask_group[i]});
      source_filter <= mask_vrf_sfilter ^ filter_source({12'd0, mask_source[i]});
      group_bank <= mask_vrf_gbank ^ bank_group({12'd0, mask_group[i], 3'(i)});
      source_bank <= mask_vrf_sbank ^ bank_source({12'd0, mask_source[i], 3'(i)});
    end

    assign hash_gen[i] = group_enable;
    assign hash_sen[i] = source_enable;
    assign hash_gfilter[i] = group_filter;
    assign hash_sfilter[i] = source_filter;
    assign hash_gbank[i] = group_bank;
    assign hash_sbank[i] = source_bank;
  end

endmodule
