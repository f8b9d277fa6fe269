`timescale 1ps/1ps

module brc_link_tb;

  localparam int CLK_HALF = 476;
  localparam int PCLK_HALF = 5000;
  // The first pclk edge is placed so that every pclk edge stays at least 2 ps
  // away from every clk edge, so no synchroniser samples a change at its own edge.
  localparam int PCLK_START = 3302;
  localparam int RESET_CYCLES = 64;
  localparam int PRESET_CYCLES = 4;
  localparam int LINK_BOUND = 128;
  localparam int HOLDOFF_FUNC = 134;
  localparam int HOLDOFF_TEST = 130;
  localparam int WAIT_LIMIT = 400;
  localparam int APB_WAIT_LIMIT = 100;
  localparam int CYCLE_LIMIT = 3000;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] MERGES = 12'h020;
  localparam logic [11:0] FT_UNEXP = 12'h038;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #(PCLK_START);
    forever begin
      pclk = ~pclk;
      #(PCLK_HALF);
    end
  end

  int edge_count = 0;                    // rising clk edges so far

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // PORTS
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic lkup_valid = 1'b0;
  logic [255:0] lkup_bitstring = '0;
  logic [7:0] lkup_si = '0;
  logic [7:0] lkup_sd = '0;
  logic [15:0] lkup_handle = '0;
  logic res_valid;
  logic res_hit;
  logic [63:0] res_nbr_mask;
  logic [15:0] res_handle;
  logic ft_req_valid;
  logic ft_req_ready = 1'b0;
  logic [7:0] ft_req_sd;
  logic [7:0] ft_req_si;
  logic [7:0] ft_req_bit;
  logic [3:0] ft_req_tag;
  logic ft_rsp_valid = 1'b0;
  logic ft_rsp_ready;
  logic [255:0] ft_rsp_fbm = '0;
  logic [5:0] ft_rsp_nbr = '0;
  logic ft_rsp_nbr_valid = 1'b0;
  logic [3:0] ft_rsp_tag = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  brc_top dut (.*);

  // VERDICT
  string case_name = "";
  int errors = 0;
  int checks = 0;
  bit reached_end = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL %s: %s", case_name, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: %s", case_name, message);
  endfunction

  function automatic void check_value(string what, logic signed [31:0] value, logic signed [31:0] expected);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s %0d, expected %0d", what, value, expected));
    end
  endfunction

  // The text is shown when the condition is false.
  function automatic void check(bit condition, string failure);
    checks++;
    if (!condition) begin
      fail(failure);
    end
  endfunction

  task automatic finish_case();
    if (!reached_end) begin
      fail("the case did not reach its end");
    end
    if (checks == 0) begin
      fail("no check was made");
    end
    if (errors == 0) begin
      $display("PASS %s (%0d checks)", case_name, checks);
      $finish;
    end else begin
      $display("FAIL %s: %0d errors in %0d checks", case_name, errors, checks);
      $fatal(1, "case %s failed", case_name);
    end
  endtask

  initial begin
    int cycle_limit;
    cycle_limit = CYCLE_LIMIT;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    #(longint'(cycle_limit) * 2 * CLK_HALF);
    fail($sformatf("time-out after %0d cycles", cycle_limit));
    finish_case();
  end

  // LINK MONITOR
  // Each edge is seen in the low phase before it, when the core's outputs and
  // the bench's own drives have both settled.
  typedef struct {
    int at;
    int tag;
    int position;
    logic [7:0] sd;
    logic [7:0] si;
  } request_t;

  request_t presented[$];                // first edge of each request
  request_t accepted[$];
  int responses_taken[$];
  int response_taken_edge = -1;
  bit request_valid_at [int];
  bit response_ready_at [int];
  bit request_open = 1'b0;

  always @(negedge clk) begin
    int at;
    request_t request;
    #(CLK_HALF / 4);
    at = edge_count + 1;
    request = '{at: at, tag: int'(ft_req_tag), position: int'(ft_req_bit), sd: ft_req_sd, si: ft_req_si};
    request_valid_at[at] = ft_req_valid === 1'b1;
    response_ready_at[at] = ft_rsp_ready === 1'b1;

    if (ft_req_valid === 1'b1 && !request_open) begin
      presented.push_back(request);
      request_open = 1'b1;
    end
    if (ft_req_valid === 1'b1 && ft_req_ready === 1'b1) begin
      accepted.push_back(request);
      request_open = 1'b0;
    end
    if (ft_req_valid !== 1'b1) begin
      request_open = 1'b0;
    end

    if (ft_rsp_valid === 1'b1 && ft_rsp_ready === 1'b1) begin
      responses_taken.push_back(at);
      response_taken_edge = at;
    end
  end

  // ONE-CYCLE DRIVES
  // A lookup and a one-edge ready last one cycle. A response stays until an
  // edge takes it, as a valid/ready sender must, unless the case withdraws it.
  bit ready_once = 1'b0;

  always @(posedge clk) begin
    #(CLK_HALF / 2);
    lkup_valid = 1'b0;
    if (ready_once) begin
      ft_req_ready = 1'b0;
      ready_once = 1'b0;
    end
    if (response_taken_edge == edge_count) begin
      ft_rsp_valid = 1'b0;
    end
  end

  // EDGES
  // Edge k, counted from power-up, rises at (2k - 1) * CLK_HALF.
  function automatic int first_edge_after(longint at_time);
    return int'((at_time + CLK_HALF) / (2 * CLK_HALF)) + 1;
  endfunction

  function automatic longint edge_time(int edge_number);
    return longint'(2 * edge_number - 1) * CLK_HALF;
  endfunction

  function automatic longint next_pclk_fall(longint after);
    longint first_fall;
    first_fall = PCLK_START + PCLK_HALF;
    if (after < first_fall) begin
      return first_fall;
    end
    return first_fall + ((after - first_fall) / (2 * PCLK_HALF) + 1) * (2 * PCLK_HALF);
  endfunction

  // Returns in the low phase before edge target, where the drives for that edge go.
  task automatic wait_for_edge(int target);
    do begin
      @(negedge clk);
    end while (edge_count + 1 < target);
    if (edge_count + 1 != target) begin
      fail($sformatf("bench reached edge %0d late for edge %0d", edge_count + 1, target));
    end
  endtask

  // Waits for an edge that may already have passed.
  task automatic wait_past_edge(int target);
    while (edge_count < target) begin
      @(negedge clk);
    end
  endtask

  function automatic bit any_request_between(int first, int last);
    for (int at = first; at <= last; at++) begin
      if (request_valid_at.exists(at) && request_valid_at[at]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // LOOKUP PORT
  typedef struct {
    logic [7:0] sd;
    logic [7:0] si;
    logic [255:0] bits;
  } key_t;

  int handle = 0;

  task automatic lookup(int target, key_t key);
    wait_for_edge(target);
    handle++;
    lkup_valid = 1'b1;
    lkup_sd = key.sd;
    lkup_si = key.si;
    lkup_bitstring = key.bits;
    lkup_handle = 16'(handle);
  endtask

  // LINK PARTNER
  task automatic present_response(int target, int tag, logic [255:0] fbm, int neighbor);
    wait_for_edge(target);
    ft_rsp_valid = 1'b1;
    ft_rsp_tag = 4'(tag);
    ft_rsp_fbm = fbm;
    ft_rsp_nbr = 6'(neighbor);
    ft_rsp_nbr_valid = 1'b1;
  endtask

  task automatic wait_presented(int after, output request_t request);
    int limit;
    limit = edge_count + WAIT_LIMIT;
    forever begin
      foreach (presented[i]) begin
        if (presented[i].at > after) begin
          request = presented[i];
          return;
        end
      end
      if (edge_count > limit) begin
        fail($sformatf("no link request presented after edge %0d within %0d cycles", after, WAIT_LIMIT));
        request = '{at: -1, tag: -1, position: -1, sd: '0, si: '0};
        return;
      end
      @(negedge clk);
      #(CLK_HALF / 2);
    end
  endtask

  task automatic wait_accepted(int after, output request_t request);
    int limit;
    limit = edge_count + WAIT_LIMIT;
    forever begin
      foreach (accepted[i]) begin
        if (accepted[i].at > after) begin
          request = accepted[i];
          return;
        end
      end
      if (edge_count > limit) begin
        fail($sformatf("no link request accepted after edge %0d within %0d cycles", after, WAIT_LIMIT));
        request = '{at: -1, tag: -1, position: -1, sd: '0, si: '0};
        return;
      end
      @(negedge clk);
      #(CLK_HALF / 2);
    end
  endtask

  function automatic void check_request(string name, request_t request, key_t key, int position, int tag);
    check(request.sd == key.sd && request.si == key.si && request.position == position,
          $sformatf("%s is for key (%h, %h) bit %0d, expected (%h, %h) bit %0d", name, request.sd, request.si,
                    request.position, key.sd, key.si, position));
    check_value($sformatf("%s carries tag", name), request.tag, tag);
  endfunction

  // APB MASTER
  bit apb_busy = 1'b0;
  longint apb_take_time;                 // pclk edge S at which the slave takes the transfer

  // The transfer starts at the first pclk fall at or after start.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, input longint start = 0);
    int waits;
    apb_busy = 1'b1;
    read_data = 'x;
    do begin
      @(negedge pclk);
    end while ($time < start);
    if (start != 0 && $time != start) begin
      fail($sformatf("APB transfer started at %0d ps, planned for %0d ps", $time, start));
    end
    apb_take_time = $time + 3 * PCLK_HALF;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      #1;
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer to %h never completed", address));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_busy = 1'b0;
        return;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    check(apb_pslverr === 1'b0, $sformatf("APB transfer to %h completes with pslverr %b", address, apb_pslverr));
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    apb_transfer(1'b0, address, '0, value);
  endtask

  // CTRL write 0x3, a flush that keeps filling. The slave takes it at S, the
  // third pclk edge of the transfer, and the core makes it at A, the third clk
  // edge after S (interface note, APB).
  int flush_edge = -1;

  task automatic flush_at(longint start);
    logic [31:0] ignored;
    flush_edge = first_edge_after(start + 3 * PCLK_HALF) + 2;
    note($sformatf("CTRL write 0x3 starts at %0d ps, made by the core at A = %0d", start, flush_edge));
    fork
      apb_transfer(1'b1, CTRL, 32'h3, ignored, start);
    join_none
  endtask

  // RESETS
  int release_edge = -1;                 // E1 of the last core reset

  task automatic power_up(bit test);
    test_mode = test;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (PRESET_CYCLES + 2) @(negedge pclk);
    presetn = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    wait_for_edge(release_edge + (test ? HOLDOFF_TEST : HOLDOFF_FUNC) + 4);
  endtask

  // KEYS
  // K1 keeps bit 40 after the answer for bit 18, so it has a second request due.
  localparam key_t K1 = '{sd: 8'h11, si: 8'h22, bits: (256'(1) << 18) | (256'(1) << 40)};
  localparam key_t K2 = '{sd: 8'h33, si: 8'h44, bits: (256'(1) << 7) | (256'(1) << 90)};
  localparam logic [255:0] K1_FBM = (256'(1) << 18) | (256'(1) << 19);

  // FLUSH CASES
  // After the flush K1 gets no further request, and the next key's first
  // request takes the tag after K1's, as no tag is held then (interface
  // note, Forwarding-table link and Flush). Lookups of K1 at A - 10 and A - 9
  // show where the core made the write, as only the first is merged.
  task automatic check_after_flush(int last_k1_edge);
    logic [31:0] value;
    request_t first;
    int queued;

    wait (!apb_busy);
    lookup(edge_count + 2, K2);
    queued = edge_count + 1 + 10;
    note($sformatf("K2 queued at Z = %0d", queued));
    wait_presented(last_k1_edge, first);
    check(!any_request_between(last_k1_edge + 1, queued + 3),
          $sformatf("a link request is presented between edges %0d and %0d, before K2's first", last_k1_edge + 1,
                    queued + 3));
    check_value("K2's first request is presented after Z +", first.at - 1 - queued, 3);
    check_request("K2's first request", first, K2, 7, 1);

    ft_req_ready = 1'b1;
    wait_past_edge(queued + 20);
    read_register(MERGES, value);
    check_value("MERGES, which places the flush at A, reads", value, 1);
    read_register(FT_UNEXP, value);
    check_value("FT_UNEXP reads", value, 0);
  endtask

  // K1's answer is accepted at R = A - 2, so its next request falls due after
  // A + 1, where the flush has abandoned it.
  task automatic case_flush_after_response();
    request_t first;
    int queued;

    power_up(1'b0);
    ft_req_ready = 1'b1;
    lookup(edge_count + 2, K1);
    queued = edge_count + 1 + 10;
    wait_accepted(queued, first);
    check_value("K1's first request is presented after Z +", first.at - 1 - queued, 3);
    note($sformatf("K1 queued at Z = %0d, its first request accepted at X = %0d", queued, first.at));
    check_request("K1's first request", first, K1, 18, 0);

    flush_at(next_pclk_fall($time));
    lookup(flush_edge - 10, K1);
    lookup(flush_edge - 9, K1);
    present_response(flush_edge - 2, 0, K1_FBM, 5);
    wait_for_edge(flush_edge + 1);
    check_value($sformatf("with A = %0d, K1's answer is accepted at edge", flush_edge),
                responses_taken.size() > 0 ? responses_taken[0] : -1, flush_edge - 2);

    check_after_flush(first.at);
    reached_end = 1'b1;
  endtask

  // K1's request is accepted at X = A - 129 and never answered, so its hold
  // ends at A and the retry falls due after A + 1.
  task automatic case_flush_at_timeout();
    request_t first;
    longint start;
    int accept_edge;

    power_up(1'b0);
    ft_req_ready = 1'b0;
    lookup(edge_count + 2, K1);
    wait_presented(0, first);
    check_request("K1's first request", first, K1, 18, 0);

    start = next_pclk_fall($time);
    while (first_edge_after(start + 3 * PCLK_HALF) + 2 - (LINK_BOUND + 1) < edge_count + 3) begin
      start += 2 * PCLK_HALF;
    end
    flush_at(start);
    accept_edge = flush_edge - (LINK_BOUND + 1);
    wait_for_edge(accept_edge);
    ft_req_ready = 1'b1;
    ready_once = 1'b1;
    lookup(flush_edge - 10, K1);
    lookup(flush_edge - 9, K1);
    wait_for_edge(flush_edge + 1);
    check_value($sformatf("with A = %0d, K1's request is accepted at edge", flush_edge),
                accepted.size() > 0 ? accepted[0].at : -1, accept_edge);
    check(responses_taken.size() == 0, "a response is taken before the flush");

    check_after_flush(accept_edge);
    reached_end = 1'b1;
  endtask

  // TEST-MODE RESET CASES
  // The request accepted at X = L1 - 1 loses its tag in the reset, and its
  // answer is presented from L1 + 2 while ft_rsp_ready is low. The ready is low
  // from after L1 to after E1 (interface note, Clocks and resets).
  task automatic reset_over_request(output int accept_edge, output int fall_edge);
    request_t first;

    power_up(1'b1);
    ft_req_ready = 1'b1;
    lookup(edge_count + 2, K1);
    wait_accepted(0, first);
    check_request("K1's first request", first, K1, 18, 0);
    accept_edge = first.at;
    fall_edge = accept_edge + 1;

    wait_for_edge(fall_edge);
    rst_n = 1'b0;
    present_response(fall_edge + 2, 0, K1_FBM, 5);
    wait_for_edge(fall_edge + RESET_CYCLES);
    rst_n = 1'b1;
    release_edge = fall_edge + RESET_CYCLES;
    note($sformatf("request accepted at X = %0d, rst_n low from L1 = %0d, high again at E1 = %0d", accept_edge,
                   fall_edge, release_edge));
  endtask

  function automatic void check_ready_in_reset(int fall_edge);
    int high;
    high = 0;
    for (int at = fall_edge + 1; at <= release_edge; at++) begin
      high += int'(response_ready_at[at]);
    end
    check_value("edges from L1 + 1 to E1 that sample ft_rsp_ready high:", high, 0);
  endfunction

  // The held answer is taken at E2 and counted once.
  task automatic case_held_response();
    logic [31:0] value;
    int accept_edge;
    int fall_edge;

    reset_over_request(accept_edge, fall_edge);
    wait_for_edge(release_edge + 8);
    check_ready_in_reset(fall_edge);
    check(response_ready_at[release_edge + 1], "ft_rsp_ready is low at E2");
    check_value($sformatf("with E1 = %0d, the held answer is taken at edge", release_edge),
                responses_taken.size() > 0 ? responses_taken[0] : -1, release_edge + 1);
    check_value("responses taken", responses_taken.size(), 1);
    read_register(FT_UNEXP, value);
    check_value("FT_UNEXP reads", value, 1);
    reached_end = 1'b1;
  endtask

  // The answer is withdrawn right after E1, so it never transfers and is not
  // counted. Presented again later, it is taken and counted once.
  task automatic case_withdrawn_response();
    logic [31:0] value;
    int accept_edge;
    int fall_edge;
    int again;
    longint start;

    reset_over_request(accept_edge, fall_edge);
    wait_for_edge(release_edge + 1);
    ft_rsp_valid = 1'b0;

    // The first read is taken more than 10 ns after E1, where the slave no
    // longer sees the reset. The answer comes back eight cycles after the read
    // is taken, which keeps it inside X + 128 and counts it after the read.
    start = next_pclk_fall($time);
    while (start + 3 * PCLK_HALF <= edge_time(release_edge + 11)) begin
      start += 2 * PCLK_HALF;
    end
    again = first_edge_after(start + 3 * PCLK_HALF) + 8;
    fork
      apb_transfer(1'b0, FT_UNEXP, '0, value, start);
      present_response(again, 0, K1_FBM, 5);
    join
    check_ready_in_reset(fall_edge);
    check_value("FT_UNEXP after the withdrawn answer reads", value, 0);

    wait_past_edge(again + 8);
    check(again <= accept_edge + LINK_BOUND,
          $sformatf("the bench presents the answer at X + %0d, after X + 128", again - accept_edge));
    check_value("responses taken", responses_taken.size(), 1);
    check_value("the answer presented again is taken at edge", responses_taken.size() > 0 ? responses_taken[0] : -1,
                again);
    read_register(FT_UNEXP, value);
    check_value("FT_UNEXP after the answer taken reads", value, 1);
    reached_end = 1'b1;
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    case (case_name)
      "flush_after_response": case_flush_after_response();
      "flush_at_timeout": case_flush_at_timeout();
      "held_response": case_held_response();
      "withdrawn_response": case_withdrawn_response();
      default: fail("unknown case");
    endcase
    finish_case();
  end

endmodule
