// Collect registers and way merge at the spine centre.
module brc_top_merge
  import brc_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  // WAY RESPONSES
  input  logic [NUM_WAYS-1:0]       rsp_valid,
  input  logic [NUM_WAYS-1:0]       rsp_hit,
  input  logic [MASK_BITS-1:0]      rsp_mask [NUM_WAYS],
  input  logic [NUM_WAYS-1:0]       rsp_entry_valid,
  input  logic [NUM_WAYS-1:0][1:0]  rsp_age,
  input  logic [NUM_WAYS-1:0]       rsp_corrected,
  input  logic [NUM_WAYS-1:0]       rsp_uncorrectable,

  // CYCLE 9
  output logic                      c9_hit,
  output logic [MASK_BITS-1:0]      c9_mask,
  output logic [NUM_WAYS-1:0]       c9_entry_valid,
  output logic [2*NUM_WAYS-1:0]     c9_age,
  output logic                      c9_corrected,
  output logic                      c9_uncorrectable
);

  logic [NUM_WAYS-1:0]       c8_hit;
  logic [MASK_BITS-1:0]      c8_mask [NUM_WAYS];
  logic [NUM_WAYS-1:0]       c8_entry_valid;
  logic [NUM_WAYS-1:0][1:0]  c8_age;
  logic [NUM_WAYS-1:0]       c8_corrected;
  logic [NUM_WAYS-1:0]       c8_uncorrectable;

  logic [NUM_WAYS-1:0]       rsp_first;
  logic [NUM_WAYS-1:0]       c8_first;
  logic [MASK_BITS-1:0]      merged_mask;

  // LOWEST HITTING WAY
  // Taken from the responses ahead of the collect registers, because cycle 8
  // has the slack that the merge lacks at 832 ps. Every way answers in the
  // same cycle, so all collect groups load together.
  assign rsp_first = rsp_hit & (~rsp_hit + NUM_WAYS'(1));

  // COLLECT REGISTERS
  // Each way's group loads only when that way answers, and the merge qualifies it with the delay line's valid.
  for (genvar w = 0; w < NUM_WAYS; w++) begin : g_collect
    logic                 collect_clk;
    logic                 hit_q;
    logic                 first_q;
    logic [MASK_BITS-1:0] mask_q;
    logic                 entry_valid_q;
    logic [1:0]           age_q;
    logic                 corrected_q;
    logic                 uncorrectable_q;

    brc_icg u_icg (
      .clk         (clk),
      .enable      (rsp_valid[w]),
      .test_enable (scan_en),
      .gated_clk   (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      hit_q <= rsp_hit[w];
      first_q <= rsp_first[w];
      mask_q <= rsp_mask[w];
      entry_valid_q <= rsp_entry_valid[w];
      age_q <= rsp_age[w];
      corrected_q <= rsp_corrected[w];
      uncorrectable_q <= rsp_uncorrectable[w];
    end

    assign c8_hit[w] = hit_q;
    assign c8_first[w] = first_q;
    assign c8_mask[w] = mask_q;
    assign c8_entry_valid[w] = entry_valid_q;
    assign c8_age[w] = age_q;
    assign c8_corrected[w] = corrected_q;
    assign c8_uncorrectable[w] = uncorrectable_q;
  end

  // MASK OF THE LOWEST HITTING WAY
  always_comb begin
    merged_mask = '0;
    for (int w = 0; w < NUM_WAYS; w++) begin
      merged_mask = merged_mask | (c8_mask[w] & {MASK_BITS{c8_first[w]}});
    end
  end

  // MERGE REGISTERS
  always_ff @(posedge clk) begin
    c9_hit <= |c8_hit;
    c9_mask <= merged_mask;
    c9_entry_valid <= c8_entry_valid & ~c8_uncorrectable;  // the probe invalidates an uncorrectable candidate
    c9_age <= c8_age;
    c9_corrected <= |c8_corrected;
    c9_uncorrectable <= |c8_uncorrectable;
  end

endmodule
