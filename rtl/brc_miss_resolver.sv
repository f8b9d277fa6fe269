// Resolver of the oldest unresolved key over the forwarding-table link, with tag holds.
module brc_miss_resolver
  import brc_pkg::*;
#(
  parameter int QUEUE_SIZE = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  rst_early,   // rst of the next cycle
  input  logic                                  flush,

  // QUEUE
  input  logic [QUEUE_SIZE-1:0]                 entry_valid,
  input  logic [QUEUE_SIZE-1:0]                 entry_resolved,
  input  logic [QUEUE_SIZE-1:0][KEY_BITS-1:0]   entry_key,
  output logic                                  resolve_done,
  output logic [1:0]                            resolve_slot,
  output logic [MASK_BITS-1:0]                  resolve_mask,

  // FORWARDING-TABLE LINK
  output logic                                  ft_req_valid,
  input  logic                                  ft_req_ready,
  output logic [7:0]                            ft_req_sd,
  output logic [7:0]                            ft_req_si,
  output logic [7:0]                            ft_req_bit,
  output logic [3:0]                            ft_req_tag,
  input  logic                                  ft_rsp_valid,
  output logic                                  ft_rsp_ready,
  input  logic [255:0]                          ft_rsp_fbm,
  input  logic [5:0]                            ft_rsp_nbr,
  input  logic                                  ft_rsp_nbr_valid,
  input  logic [3:0]                            ft_rsp_tag,

  // STATUS AND EVENTS
  output logic                                  busy,
  output logic                                  holdoff,
  output logic                                  accepted,      // a request was accepted
  output logic                                  unexpected     // a response was dropped
);

  localparam int NUM_TAGS = 16;
  localparam int HOLD_LAST = 127;

  typedef enum logic [1:0] {
    R_IDLE,
    R_SCAN,
    R_ISSUE,
    R_WAIT
  } state_t;

  state_t                   state;
  logic [255:0]             remaining;       // B
  logic [MASK_BITS-1:0]     mask;            // M
  logic [7:0]               bit_index;       // lowest set bit of B
  logic                     remaining_zero;
  logic [15:0]              set_id;          // {SD, SI}

  // LINK PORT STAGE
  // No port accepts a transfer while the logic behind it is in reset, so
  // valid and ready are gated by a local copy of the reset. The core reset
  // register stands at the centre of the spine, too far from the east pins
  // for a gate behind it. Keep stops synthesis from merging the copy into it.
  // In func the copy equals rst in every cycle. In test mode rst follows
  // rst_n without a register and the copy is one edge behind it.
  (* keep *) logic          link_rst;
  logic                     request_valid;
  logic                     request_stale;   // abandoned by a flush while presented
  logic                     accept;

  always_ff @(posedge clk) begin
    link_rst <= rst_early;
  end

  assign ft_req_valid = request_valid & ~link_rst;
  assign ft_rsp_ready = ~link_rst;
  assign accept = request_valid & ft_req_ready;

  // Responses and accepts are registered before any decision is taken on them.
  // A response counts only where ft_rsp_ready was high at its edge: the
  // registered copy of the ready keeps logic off the input path.
  logic                     response_valid;
  logic                     response_ready;
  logic                     response_taken;
  logic [3:0]               response_tag;
  logic [255:0]             response_fbm;
  logic [5:0]               response_nbr;
  logic                     response_nbr_valid;
  logic                     accept_live;
  logic [3:0]               accept_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      accepted <= 1'b0;
      accept_live <= 1'b0;
    end else begin
      response_valid <= ft_rsp_valid;
      accepted <= accept;
      accept_live <= accept & ~request_stale & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    response_ready <= ft_rsp_ready;
    response_tag <= ft_rsp_tag;
    response_fbm <= ft_rsp_fbm;
    response_nbr <= ft_rsp_nbr;
    response_nbr_valid <= ft_rsp_nbr_valid;
    accept_tag <= ft_req_tag;
  end

  // TAG HOLDS
  // A tag is held from its accept until its response or for 128 cycles. The
  // hold starts one cycle late at the registered accept, as does the response
  // check, so the 128 cycles are counted exactly.
  logic [NUM_TAGS-1:0]      held;
  logic [6:0]               hold_count [NUM_TAGS];
  logic                     live_valid;
  logic [3:0]               live_tag;
  logic                     match;
  logic                     live_timeout;

  assign response_taken = response_valid & response_ready;
  assign match = response_taken & live_valid & (response_tag == live_tag) & ~flush;
  assign unexpected = response_taken & ~match;
  assign live_timeout = live_valid & (hold_count[live_tag] == 7'(HOLD_LAST)) & ~match;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      for (int t = 0; t < NUM_TAGS; t++) begin
        if (held[t] && hold_count[t] == 7'(HOLD_LAST)) begin
          held[t] <= 1'b0;
        end
      end
      if (response_taken) begin
        held[response_tag] <= 1'b0;
      end
      if (accepted) begin
        held[accept_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (accepted && accept_tag == 4'(t)) begin
        hold_count[t] <= 7'd0;
      end else if (held[t]) begin
        hold_count[t] <= hold_count[t] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      live_valid <= 1'b0;
    end else if (accept_live) begin
      live_valid <= 1'b1;
    end else if (match || live_timeout) begin
      live_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_live) begin
      live_tag <= accept_tag;
    end
  end

  // HOLDOFF AFTER RESET
  // A response to a request from before the reset can still arrive for 128
  // cycles, while no tag is held, so no request goes out until then.
  logic [7:0] holdoff_count;

  assign holdoff = ~holdoff_count[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_count <= 8'd0;
    end else if (holdoff) begin
      holdoff_count <= holdoff_count + 8'd1;
    end
  end

  // LOWEST SET BIT
  // Binary tree of 2:1 selections, eight levels deep.
  logic [255:0] level_any [9];
  logic [7:0]   level_index [9][256];
  logic [7:0]   lowest;

  always_comb begin
    for (int n = 0; n < 256; n++) begin
      level_any[0][n] = remaining[n];
      level_index[0][n] = 8'd0;
    end
    for (int l = 1; l < 9; l++) begin
      level_any[l] = '0;
      for (int n = 0; n < 256; n++) begin
        level_index[l][n] = 8'd0;
      end
      for (int n = 0; n < 128; n++) begin
        if (n < (256 >> l)) begin
          level_any[l][n] = level_any[l-1][2*n] | level_any[l-1][2*n+1];
          level_index[l][n] = level_any[l-1][2*n] ? level_index[l-1][2*n] : (level_index[l-1][2*n+1] | 8'(1 << (l - 1)));
        end
      end
    end
    lowest = level_index[8][0];
  end

  // TAG CHOICE
  // Tags are used in turn, and a tag that is still held is passed over. A
  // flush abandons the resolution at its edge, so neither moves then.
  logic [3:0] next_tag;
  logic       issue;

  assign issue = (state == R_ISSUE) & ~flush & ~remaining_zero & ~request_valid & ~holdoff & ~held[next_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_tag <= 4'd0;
    end else if (issue || (state == R_ISSUE && !flush && held[next_tag])) begin
      next_tag <= next_tag + 4'd1;
    end
  end

  // RESOLUTION
  logic [255:0] clear_bit;

  assign clear_bit = 256'd1 << bit_index;
  assign resolve_done = (state == R_ISSUE) & remaining_zero & ~flush;
  assign resolve_mask = mask;
  assign busy = state != R_IDLE;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state <= R_IDLE;
      resolve_slot <= 2'd0;
    end else begin
      case (state)
        R_IDLE: begin
          if (entry_valid[resolve_slot] && !entry_resolved[resolve_slot]) begin
            state <= R_SCAN;
          end
        end
        R_SCAN: begin
          state <= R_ISSUE;
        end
        R_ISSUE: begin
          if (remaining_zero) begin
            state <= R_IDLE;
            resolve_slot <= resolve_slot + 2'd1;
          end else if (issue) begin
            state <= R_WAIT;
          end
        end
        R_WAIT: begin
          if (match) begin
            state <= R_SCAN;
          end else if (live_timeout) begin
            state <= R_ISSUE;
          end
        end
        default: begin
          state <= R_IDLE;
        end
      endcase
    end
  end

  logic [KEY_BITS-1:0] slot_key;

  assign slot_key = entry_key[resolve_slot];

  always_ff @(posedge clk) begin
    if (state == R_IDLE) begin
      set_id <= slot_key[271:256];
      remaining <= slot_key[255:0];
      mask <= '0;
    end else if (match) begin
      remaining <= remaining & ~response_fbm & ~clear_bit;
      if (response_nbr_valid) begin
        mask[response_nbr] <= 1'b1;
      end
    end
    if (state == R_SCAN) begin
      bit_index <= lowest;
      remaining_zero <= ~(|remaining);
    end
  end

  // REQUEST REGISTER
  // A presented request stays unchanged until it is accepted, flushes
  // included; a flush only marks it stale so that its response is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_stale <= 1'b0;
    end else if (accept) begin
      request_valid <= 1'b0;
      request_stale <= 1'b0;
    end else if (issue) begin
      request_valid <= 1'b1;
    end else if (flush && request_valid) begin
      request_stale <= 1'b1;
    end
  end

  // The request fields are reset so that the link shows no unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ft_req_sd <= 8'd0;
      ft_req_si <= 8'd0;
      ft_req_bit <= 8'd0;
      ft_req_tag <= 4'd0;
    end else if (issue) begin
      ft_req_sd <= set_id[15:8];
      ft_req_si <= set_id[7:0];
      ft_req_bit <= bit_index;
      ft_req_tag <= next_tag;
    end
  end

endmodule
