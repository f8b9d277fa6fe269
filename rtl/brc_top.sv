// BIER bitstring-to-replication-group cache of one switch pipe.
module brc_top
  import brc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // LOOKUP (WEST)
  input  logic         lkup_valid,
  input  logic [255:0] lkup_bitstring,
  input  logic [7:0]   lkup_si,
  input  logic [7:0]   lkup_sd,
  input  logic [15:0]  lkup_handle,

  // RESULT (EAST)
  output logic         res_valid,
  output logic         res_hit,
  output logic [63:0]  res_nbr_mask,
  output logic [15:0]  res_handle,

  // FORWARDING-TABLE REQUEST (EAST)
  output logic         ft_req_valid,
  input  logic         ft_req_ready,
  output logic [7:0]   ft_req_sd,
  output logic [7:0]   ft_req_si,
  output logic [7:0]   ft_req_bit,
  output logic [3:0]   ft_req_tag,

  // FORWARDING-TABLE RESPONSE (EAST)
  input  logic         ft_rsp_valid,
  output logic         ft_rsp_ready,
  input  logic [255:0] ft_rsp_fbm,
  input  logic [5:0]   ft_rsp_nbr,
  input  logic         ft_rsp_nbr_valid,
  input  logic [3:0]   ft_rsp_tag,

  // APB (SOUTH)
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST (SOUTH)
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic                      core_rst_n;
  logic                      core_rst;
  logic                      core_rst_early_n;
  logic                      apb_rst_n;
  logic                      apb_rst;

  // LOOKUP PIPELINE
  logic                      c1_valid;
  logic [KEY_BITS-1:0]       c1_key;
  logic [HANDLE_BITS-1:0]    c1_handle;

  logic                      req_valid;
  logic [1:0]                req_op;
  logic                      req_flush;
  logic [KEY_BITS-1:0]       req_key;
  logic [MASK_BITS-1:0]      req_mask;
  logic [NUM_WAYS-1:0]       req_target;
  logic                      req_inj_en;
  logic                      req_inj_double;
  logic [2:0]                req_inj_word;
  logic [5:0]                req_inj_bit;
  logic [HANDLE_BITS-1:0]    c2_handle;
  logic [1:0]                c2_slot;
  logic                      c2_gen;

  logic [NUM_WAYS-1:0]       rsp_valid;
  logic [NUM_WAYS-1:0]       rsp_hit;
  logic [MASK_BITS-1:0]      rsp_mask [NUM_WAYS];
  logic [NUM_WAYS-1:0]       rsp_entry_valid;
  logic [NUM_WAYS-1:0][1:0]  rsp_age;
  logic [NUM_WAYS-1:0]       rsp_corrected;
  logic [NUM_WAYS-1:0]       rsp_uncorrectable;

  logic                      c9_valid;
  logic [1:0]                c9_op;
  logic [KEY_BITS-1:0]       c9_key;
  logic [HANDLE_BITS-1:0]    c9_handle;
  logic [1:0]                c9_slot;
  logic                      c9_gen;
  logic                      c9_hit;
  logic [MASK_BITS-1:0]      c9_mask;
  logic [NUM_WAYS-1:0]       c9_entry_valid;
  logic [2*NUM_WAYS-1:0]     c9_age;
  logic                      c9_corrected;
  logic                      c9_uncorrectable;
  logic                      c9_lookup;
  logic                      c9_read;

  // MISS PATH
  logic                      fill_en;
  logic                      flush_request;
  logic                      flush_next;
  logic                      gen;
  logic                      ins_valid;
  logic [1:0]                ins_op;
  logic [KEY_BITS-1:0]       ins_key;
  logic [MASK_BITS-1:0]      ins_mask;
  logic [WAY_BITS-1:0]       ins_way;
  logic [1:0]                ins_slot;
  logic                      ins_take;
  logic [2:0]                occupancy;
  logic                      resolver_busy;
  logic                      installer_busy;
  logic                      holdoff;
  logic                      ev_drop;
  logic                      ev_merge;
  logic                      ev_install;
  logic                      ev_skip;
  logic                      ev_ft_req;
  logic                      ev_ft_unexp;

  // REGISTERS
  logic                      inject_arm;
  logic                      inject_double;
  logic [2:0]                inject_word;
  logic [5:0]                inject_bit;
  logic                      inject_taken;
  logic                      apb_req;
  logic                      apb_req_write;
  logic [3:0]                apb_req_index;
  logic [10:0]               apb_req_wdata;
  logic                      apb_ack;
  logic [31:0]               apb_ack_rdata;
  logic                      core_running;

  // SCAN
  logic [SCAN_CHAINS-1:0]    chain [NUM_WAYS+1];
  logic [SCAN_CHAINS-1:0]    way_scan_in [NUM_WAYS];
  logic                      unused_scan_in;

  // RESET SYNCHRONISERS
  // Two plain flops follow the core synchroniser, so that the release lands after edge E4.
  brc_reset_sync #(
    .EXTRA_STAGES (2)
  ) u_core_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n),
    .early_rst_n (core_rst_early_n)
  );

  assign core_rst = !core_rst_n;

  brc_reset_sync #(
    .EXTRA_STAGES (0)
  ) u_apb_reset_sync (
    .clk         (pclk),
    .test_mode   (test_mode),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n),
    .early_rst_n ()
  );

  assign apb_rst = !apb_rst_n;

  // CYCLE 1 (WEST EDGE)
  brc_top_ingress u_ingress (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .lkup_valid     (lkup_valid),
    .lkup_bitstring (lkup_bitstring),
    .lkup_si        (lkup_si),
    .lkup_sd        (lkup_sd),
    .lkup_handle    (lkup_handle),
    .c1_valid       (c1_valid),
    .c1_key         (c1_key),
    .c1_handle      (c1_handle)
  );

  // CYCLE 2 (SPINE CENTRE)
  brc_top_issue u_issue (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .c1_valid       (c1_valid),
    .c1_key         (c1_key),
    .c1_handle      (c1_handle),
    .flush_request  (flush_request),
    .inject_arm     (inject_arm),
    .inject_double  (inject_double),
    .inject_word    (inject_word),
    .inject_bit     (inject_bit),
    .inject_taken   (inject_taken),
    .ins_valid      (ins_valid),
    .ins_op         (ins_op),
    .ins_key        (ins_key),
    .ins_mask       (ins_mask),
    .ins_way        (ins_way),
    .ins_slot       (ins_slot),
    .gen            (gen),
    .ins_take       (ins_take),
    .req_valid      (req_valid),
    .req_op         (req_op),
    .req_flush      (req_flush),
    .req_key        (req_key),
    .req_mask       (req_mask),
    .req_target     (req_target),
    .req_inj_en     (req_inj_en),
    .req_inj_double (req_inj_double),
    .req_inj_word   (req_inj_word),
    .req_inj_bit    (req_inj_bit),
    .c2_handle      (c2_handle),
    .c2_slot        (c2_slot),
    .c2_gen         (c2_gen)
  );

  // CYCLES 3 TO 7 (WAYS)
  brc_way u_way0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_flush         (req_flush),
    .req_key           (req_key),
    .req_mask          (req_mask),
    .req_target        (req_target[0]),
    .req_inj_en        (req_inj_en),
    .req_inj_double    (req_inj_double),
    .req_inj_word      (req_inj_word),
    .req_inj_bit       (req_inj_bit),
    .way_seed          (WAY_SEEDS[0*SEED_BITS +: SEED_BITS]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_hit           (rsp_hit[0]),
    .rsp_mask          (rsp_mask[0]),
    .rsp_entry_valid   (rsp_entry_valid[0]),
    .rsp_age           (rsp_age[0]),
    .rsp_corrected     (rsp_corrected[0]),
    .rsp_uncorrectable (rsp_uncorrectable[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (way_scan_in[0]),
    .scan_out          (chain[1])
  );

  brc_way u_way1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_flush         (req_flush),
    .req_key           (req_key),
    .req_mask          (req_mask),
    .req_target        (req_target[1]),
    .req_inj_en        (req_inj_en),
    .req_inj_double    (req_inj_double),
    .req_inj_word      (req_inj_word),
    .req_inj_bit       (req_inj_bit),
    .way_seed          (WAY_SEEDS[1*SEED_BITS +: SEED_BITS]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_hit           (rsp_hit[1]),
    .rsp_mask          (rsp_mask[1]),
    .rsp_entry_valid   (rsp_entry_valid[1]),
    .rsp_age           (rsp_age[1]),
    .rsp_corrected     (rsp_corrected[1]),
    .rsp_uncorrectable (rsp_uncorrectable[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (way_scan_in[1]),
    .scan_out          (chain[2])
  );

  brc_way u_way2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_flush         (req_flush),
    .req_key           (req_key),
    .req_mask          (req_mask),
    .req_target        (req_target[2]),
    .req_inj_en        (req_inj_en),
    .req_inj_double    (req_inj_double),
    .req_inj_word      (req_inj_word),
    .req_inj_bit       (req_inj_bit),
    .way_seed          (WAY_SEEDS[2*SEED_BITS +: SEED_BITS]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_hit           (rsp_hit[2]),
    .rsp_mask          (rsp_mask[2]),
    .rsp_entry_valid   (rsp_entry_valid[2]),
    .rsp_age           (rsp_age[2]),
    .rsp_corrected     (rsp_corrected[2]),
    .rsp_uncorrectable (rsp_uncorrectable[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (way_scan_in[2]),
    .scan_out          (chain[3])
  );

  brc_way u_way3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_flush         (req_flush),
    .req_key           (req_key),
    .req_mask          (req_mask),
    .req_target        (req_target[3]),
    .req_inj_en        (req_inj_en),
    .req_inj_double    (req_inj_double),
    .req_inj_word      (req_inj_word),
    .req_inj_bit       (req_inj_bit),
    .way_seed          (WAY_SEEDS[3*SEED_BITS +: SEED_BITS]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_hit           (rsp_hit[3]),
    .rsp_mask          (rsp_mask[3]),
    .rsp_entry_valid   (rsp_entry_valid[3]),
    .rsp_age           (rsp_age[3]),
    .rsp_corrected     (rsp_corrected[3]),
    .rsp_uncorrectable (rsp_uncorrectable[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (way_scan_in[3]),
    .scan_out          (chain[4])
  );

  brc_way u_way4 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_flush         (req_flush),
    .req_key           (req_key),
    .req_mask          (req_mask),
    .req_target        (req_target[4]),
    .req_inj_en        (req_inj_en),
    .req_inj_double    (req_inj_double),
    .req_inj_word      (req_inj_word),
    .req_inj_bit       (req_inj_bit),
    .way_seed          (WAY_SEEDS[4*SEED_BITS +: SEED_BITS]),
    .rsp_valid         (rsp_valid[4]),
    .rsp_hit           (rsp_hit[4]),
    .rsp_mask          (rsp_mask[4]),
    .rsp_entry_valid   (rsp_entry_valid[4]),
    .rsp_age           (rsp_age[4]),
    .rsp_corrected     (rsp_corrected[4]),
    .rsp_uncorrectable (rsp_uncorrectable[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (way_scan_in[4]),
    .scan_out          (chain[5])
  );

  brc_way u_way5 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_flush         (req_flush),
    .req_key           (req_key),
    .req_mask          (req_mask),
    .req_target        (req_target[5]),
    .req_inj_en        (req_inj_en),
    .req_inj_double    (req_inj_double),
    .req_inj_word      (req_inj_word),
    .req_inj_bit       (req_inj_bit),
    .way_seed          (WAY_SEEDS[5*SEED_BITS +: SEED_BITS]),
    .rsp_valid         (rsp_valid[5]),
    .rsp_hit           (rsp_hit[5]),
    .rsp_mask          (rsp_mask[5]),
    .rsp_entry_valid   (rsp_entry_valid[5]),
    .rsp_age           (rsp_age[5]),
    .rsp_corrected     (rsp_corrected[5]),
    .rsp_uncorrectable (rsp_uncorrectable[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (way_scan_in[5]),
    .scan_out          (chain[6])
  );

  brc_way u_way6 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_flush         (req_flush),
    .req_key           (req_key),
    .req_mask          (req_mask),
    .req_target        (req_target[6]),
    .req_inj_en        (req_inj_en),
    .req_inj_double    (req_inj_double),
    .req_inj_word      (req_inj_word),
    .req_inj_bit       (req_inj_bit),
    .way_seed          (WAY_SEEDS[6*SEED_BITS +: SEED_BITS]),
    .rsp_valid         (rsp_valid[6]),
    .rsp_hit           (rsp_hit[6]),
    .rsp_mask          (rsp_mask[6]),
    .rsp_entry_valid   (rsp_entry_valid[6]),
    .rsp_age           (rsp_age[6]),
    .rsp_corrected     (rsp_corrected[6]),
    .rsp_uncorrectable (rsp_uncorrectable[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (way_scan_in[6]),
    .scan_out          (chain[7])
  );

  brc_way u_way7 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_flush         (req_flush),
    .req_key           (req_key),
    .req_mask          (req_mask),
    .req_target        (req_target[7]),
    .req_inj_en        (req_inj_en),
    .req_inj_double    (req_inj_double),
    .req_inj_word      (req_inj_word),
    .req_inj_bit       (req_inj_bit),
    .way_seed          (WAY_SEEDS[7*SEED_BITS +: SEED_BITS]),
    .rsp_valid         (rsp_valid[7]),
    .rsp_hit           (rsp_hit[7]),
    .rsp_mask          (rsp_mask[7]),
    .rsp_entry_valid   (rsp_entry_valid[7]),
    .rsp_age           (rsp_age[7]),
    .rsp_corrected     (rsp_corrected[7]),
    .rsp_uncorrectable (rsp_uncorrectable[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (way_scan_in[7]),
    .scan_out          (chain[8])
  );

  // KEY AND HANDLE DELAY LINE
  brc_top_delay u_delay (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .c2_valid  (req_valid),
    .c2_op     (req_op),
    .c2_key    (req_key),
    .c2_handle (c2_handle),
    .c2_slot   (c2_slot),
    .c2_gen    (c2_gen),
    .c9_valid  (c9_valid),
    .c9_op     (c9_op),
    .c9_key    (c9_key),
    .c9_handle (c9_handle),
    .c9_slot   (c9_slot),
    .c9_gen    (c9_gen)
  );

  // CYCLES 8 AND 9 (COLLECT AND MERGE)
  brc_top_merge u_merge (
    .clk               (clk),
    .scan_en           (scan_en),
    .rsp_valid         (rsp_valid),
    .rsp_hit           (rsp_hit),
    .rsp_mask          (rsp_mask),
    .rsp_entry_valid   (rsp_entry_valid),
    .rsp_age           (rsp_age),
    .rsp_corrected     (rsp_corrected),
    .rsp_uncorrectable (rsp_uncorrectable),
    .c9_hit            (c9_hit),
    .c9_mask           (c9_mask),
    .c9_entry_valid    (c9_entry_valid),
    .c9_age            (c9_age),
    .c9_corrected      (c9_corrected),
    .c9_uncorrectable  (c9_uncorrectable)
  );

  assign c9_lookup = c9_valid && (c9_op == OP_LOOKUP);
  assign c9_read = c9_valid && ((c9_op == OP_LOOKUP) || (c9_op == OP_PROBE));

  // CYCLE 10 (EAST EDGE)
  brc_top_egress u_egress (
    .clk          (clk),
    .rst          (core_rst),
    .c9_lookup    (c9_lookup),
    .c9_hit       (c9_hit),
    .c9_mask      (c9_mask),
    .c9_handle    (c9_handle),
    .res_valid    (res_valid),
    .res_hit      (res_hit),
    .res_nbr_mask (res_nbr_mask),
    .res_handle   (res_handle)
  );

  // MISS QUEUE, RESOLVER AND INSTALLER
  brc_miss u_miss (
    .clk              (clk),
    .rst              (core_rst),
    .rst_early        (!core_rst_early_n),
    .fill_en          (fill_en),
    .flush_next       (flush_next),
    .gen              (gen),
    .ret_valid        (c9_valid),
    .ret_op           (c9_op),
    .ret_key          (c9_key),
    .ret_hit          (c9_hit),
    .ret_entry_valid  (c9_entry_valid),
    .ret_age          (c9_age),
    .ret_slot         (c9_slot),
    .ret_gen          (c9_gen),
    .ins_valid        (ins_valid),
    .ins_op           (ins_op),
    .ins_key          (ins_key),
    .ins_mask         (ins_mask),
    .ins_way          (ins_way),
    .ins_slot         (ins_slot),
    .ins_take         (ins_take),
    .ft_req_valid     (ft_req_valid),
    .ft_req_ready     (ft_req_ready),
    .ft_req_sd        (ft_req_sd),
    .ft_req_si        (ft_req_si),
    .ft_req_bit       (ft_req_bit),
    .ft_req_tag       (ft_req_tag),
    .ft_rsp_valid     (ft_rsp_valid),
    .ft_rsp_ready     (ft_rsp_ready),
    .ft_rsp_fbm       (ft_rsp_fbm),
    .ft_rsp_nbr       (ft_rsp_nbr),
    .ft_rsp_nbr_valid (ft_rsp_nbr_valid),
    .ft_rsp_tag       (ft_rsp_tag),
    .occupancy        (occupancy),
    .resolver_busy    (resolver_busy),
    .installer_busy   (installer_busy),
    .holdoff          (holdoff),
    .ev_drop          (ev_drop),
    .ev_merge         (ev_merge),
    .ev_install       (ev_install),
    .ev_skip          (ev_skip),
    .ev_ft_req        (ev_ft_req),
    .ev_ft_unexp      (ev_ft_unexp)
  );

  // APB SLAVE (PCLK)
  brc_apb_slave u_apb (
    .pclk         (pclk),
    .rst          (apb_rst),
    .test_mode    (test_mode),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req          (apb_req),
    .req_write    (apb_req_write),
    .req_index    (apb_req_index),
    .req_wdata    (apb_req_wdata),
    .ack          (apb_ack),
    .ack_rdata    (apb_ack_rdata),
    .core_running (core_running)
  );

  // REGISTER FILE (CLK)
  brc_regfile u_regfile (
    .clk              (clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .req              (apb_req),
    .req_write        (apb_req_write),
    .req_index        (apb_req_index),
    .req_wdata        (apb_req_wdata),
    .ack              (apb_ack),
    .ack_rdata        (apb_ack_rdata),
    .running          (core_running),
    .fill_en          (fill_en),
    .flush_request    (flush_request),
    .flush_next       (flush_next),
    .inject_arm       (inject_arm),
    .inject_double    (inject_double),
    .inject_word      (inject_word),
    .inject_bit       (inject_bit),
    .inject_taken     (inject_taken),
    .occupancy        (occupancy),
    .resolver_busy    (resolver_busy),
    .installer_busy   (installer_busy),
    .holdoff          (holdoff),
    .ev_lookup        (c9_lookup),
    .ev_hit           (c9_lookup && c9_hit),
    .ev_miss          (c9_lookup && !c9_hit),
    .ev_corrected     (c9_read && c9_corrected),
    .ev_uncorrectable (c9_read && c9_uncorrectable),
    .ev_drop          (ev_drop),
    .ev_merge         (ev_merge),
    .ev_install       (ev_install),
    .ev_skip          (ev_skip),
    .ev_ft_req        (ev_ft_req),
    .ev_ft_unexp      (ev_ft_unexp)
  );

  // SCAN CHAINS
  // scan_out[8] stays 0 here because the flow stitches the pclk chain, and the top's own segments, after synthesis.
  // Every join into a partition's scan_in[k] passes a lockup latch: chain[j][k] is scan_in[k] for u_way0, where
  // the flow puts the top's own segment k in front, and u_way(j-1)'s scan_out[k] for the others.
  for (genvar j = 0; j < NUM_WAYS; j++) begin : g_lockup
    for (genvar k = 0; k < SCAN_CHAINS; k++) begin : g_chain
      brc_lockup u_lockup (
        .clk       (clk),
        .scan_en   (scan_en),
        .scan_data (chain[j][k]),
        .scan_q    (way_scan_in[j][k])
      );
    end
  end

  assign chain[0] = scan_in[SCAN_CHAINS-1:0];
  assign scan_out = {1'b0, chain[NUM_WAYS]};
  assign unused_scan_in = scan_in[SCAN_CHAINS];

endmodule
