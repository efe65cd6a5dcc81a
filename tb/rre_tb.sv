// Reduction engine testbench

`timescale 1ns/1ps

module rre_tb;

  // Engine sizes
  localparam int LANES = 16;
  localparam int LINKS = 4;
  localparam int SLOTS = 4;
  localparam int CREDITS = 8;
  localparam int EGRESS_LIMIT = 16;
  localparam int QUIET_EDGES = 16;
  localparam int COMPUTE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int RESULT_BITS = 512;

  // Reset edges before outputs are judged
  localparam int COMPUTE_RESET_ACTED = 8;
  localparam int FABRIC_RESET_ACTED = 4;

  // Bench limits
  localparam int IRQ_CYCLES = 40;
  localparam int READY_TRIES = 100;
  localparam int RESULT_TIMEOUT = 2000;
  localparam int DRAIN_TIMEOUT = 2000;

  // Register map
  localparam logic [31:0] ENGINE_INFO = 32'h000;
  localparam logic [31:0] STATUS = 32'h004;
  localparam logic [31:0] ERROR = 32'h008;
  localparam logic [31:0] ENGINE_INFO_VALUE = 32'h0008_1004;
  localparam logic [31:0] STATUS_RESET = 32'h0001_0000;
  localparam logic [31:0] STATUS_STALL = 32'h0001_0000;
  localparam logic [31:0] STATUS_DEFINED = 32'h0001_1F1F;
  localparam int EXPECT_RESET = 64;

  // ERROR register bits
  localparam logic [31:0] ERROR_OVERRUN = 32'h0000_000F;
  localparam logic [31:0] ERROR_ILLEGAL_SLOT = 32'h0000_0010;
  localparam logic [31:0] ERROR_DISCARD = 32'h0000_0020;
  localparam logic [31:0] ERROR_COMPLETION = 32'h0000_0040;
  localparam logic [31:0] ERROR_ALL = 32'h0000_007F;

  // SLOT_CONTROL bits
  localparam logic [31:0] CONTROL_ABORT = 32'h1;
  localparam logic [31:0] CONTROL_ARM = 32'h2;

  // AHB-Lite responses of the master model
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_RESET = 2;
  localparam int RESPONSE_TIMEOUT = 3;

  // Egress credit modes
  localparam int GRANT_ALWAYS = 0;
  localparam int GRANT_RANDOM = 1;
  localparam int GRANT_NONE = 2;
  localparam int GRANT_TRICKLE = 3;
  localparam int GRANT_COUNTED = 4;

  // Operand mixes
  localparam int PROFILE_WORKLOAD = 0;
  localparam int PROFILE_MIXED = 1;

  function automatic logic [31:0] slot_expect(input int slot);
    return 32'h010 + 32'(4 * slot);
  endfunction

  function automatic logic [31:0] slot_control(input int slot);
    return 32'h030 + 32'(4 * slot);
  endfunction

  function automatic logic [31:0] slot_count(input int slot);
    return 32'h050 + 32'(4 * slot);
  endfunction

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  real  clk_period = 1.176;
  localparam real HCLK_PERIOD = 2.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Start hclk at an odd offset so that no edge of it meets an edge of clk
  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Engine ports
  logic                          rst_n = 1'b0;
  logic                          hresetn = 1'b0;
  logic                          hsel;
  logic [31:0]                   haddr;
  logic [1:0]                    htrans;
  logic                          hwrite;
  logic [2:0]                    hsize;
  logic [2:0]                    hburst;
  logic [3:0]                    hprot;
  logic                          hmastlock;
  logic [31:0]                   hwdata;
  logic [31:0]                   hrdata;
  logic                          hreadyout;
  logic                          hresp;
  logic                          irq;
  logic [LINKS-1:0]              ing_valid;
  logic [LINKS-1:0][9:0]         ing_head;
  logic [LINKS-1:0][511:0]       ing_data;
  logic [LINKS-1:0]              ing_credit;
  logic                          egr_valid;
  logic [3:0]                    egr_head;
  logic [RESULT_BITS-1:0]        egr_data;
  logic                          egr_credit;
  logic [575:0]                  refill_in;
  logic [575:0]                  refill_out;
  logic                          scan_en = 1'b0;
  logic [33:0]                   scan_in = '0;
  logic [33:0]                   scan_out;

  rre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hreadyout),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .ing0_valid(ing_valid[0]),
    .ing0_head(ing_head[0]),
    .ing0_data(ing_data[0]),
    .ing0_credit(ing_credit[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_head(ing_head[1]),
    .ing1_data(ing_data[1]),
    .ing1_credit(ing_credit[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_head(ing_head[2]),
    .ing2_data(ing_data[2]),
    .ing2_credit(ing_credit[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_head(ing_head[3]),
    .ing3_data(ing_data[3]),
    .ing3_credit(ing_credit[3]),
    .egr_valid(egr_valid),
    .egr_head(egr_head),
    .egr_data(egr_data),
    .egr_credit(egr_credit),
    .refill_in(refill_in),
    .refill_out(refill_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Cycle count and compute reset edges
  longint cycle = 0;
  longint fabric_cycle = 0;
  int     low_edges = 0;
  int     edge_number = 0;
  logic   compute_judged = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      low_edges <= low_edges + 1;
      edge_number <= 0;
      if (low_edges + 1 >= COMPUTE_RESET_ACTED) compute_judged <= 1'b1;
    end else begin
      low_edges <= 0;
      edge_number <= edge_number + 1;
    end
  end

  always @(posedge hclk) fabric_cycle <= fabric_cycle + 1;

  // Failure and progress
  logic failed = 1'b0;

  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    $finish;
  endtask

  task automatic note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endtask

  // Random numbers
  localparam logic [63:0] RANDOM_START = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] random_state = RANDOM_START;

  function automatic logic [63:0] seeded_state(input int seed);
    return RANDOM_START ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Odd picosecond offsets never meet an edge of either clock
  function automatic real random_offset();
    return real'(1 + 2 * random_below(500)) / 1000.0;
  endfunction

  // Exact value of an element in units of 2^-149
  typedef logic signed [351:0] exact_t;

  function automatic exact_t element_value(input logic [31:0] element);
    exact_t magnitude;
    if (element[30:23] == 8'hFF) return '0;
    if (element[30:23] == 8'h00) magnitude = exact_t'(element[22:0]);
    else magnitude = exact_t'({1'b1, element[22:0]}) <<< (int'(element[30:23]) - 1);
    return element[31] ? -magnitude : magnitude;
  endfunction

  // Round an exact sum once to FP32, ties to even
  function automatic logic [31:0] round_exact(input exact_t value, input logic nan,
                                             input logic positive_infinity, input logic negative_infinity);
    exact_t magnitude;
    exact_t mantissa;
    exact_t remainder;
    exact_t half;
    logic   sign;
    int     top;
    int     shift;
    int     exponent;

    if (nan || (positive_infinity && negative_infinity)) return 32'h7FC0_0000;
    if (positive_infinity) return 32'h7F80_0000;
    if (negative_infinity) return 32'hFF80_0000;
    if (value == 0) return 32'h0000_0000;

    sign = value < 0;
    magnitude = sign ? -value : value;
    if (magnitude < (exact_t'(1) <<< 23)) return {sign, 8'h00, magnitude[22:0]};

    // Find the leading one
    top = 23;
    for (int position = 24; position < $bits(exact_t); position++) begin
      if (magnitude[position]) top = position;
    end

    // Keep 24 bits and round the rest
    shift = top - 23;
    exponent = top - 22;
    mantissa = magnitude >>> shift;
    remainder = magnitude - (mantissa <<< shift);
    if (shift > 0) begin
      half = exact_t'(1) <<< (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0])) mantissa = mantissa + 1;
    end
    if (mantissa[24]) begin
      mantissa = mantissa >>> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) return {sign, 8'hFF, 23'h0};
    return {sign, 8'(exponent), mantissa[22:0]};
  endfunction

  // Reduction and its reference
  class Reduction;
    int                     tag;
    int                     slot;
    logic                   error;
    logic                   done;
    logic                   measured;
    logic                   contended;
    longint                 final_cycle;
    logic                   given;
    logic [RESULT_BITS-1:0] given_result;
    exact_t                 sum [LANES];
    logic                   nan [LANES];
    logic                   positive_infinity [LANES];
    logic                   negative_infinity [LANES];

    function new(input int tag, input int slot, input logic error, input logic measured);
      this.tag = tag;
      this.slot = slot;
      this.error = error;
      this.measured = measured;
      contended = 1'b0;
      done = 1'b0;
      final_cycle = -1;
      given = 1'b0;
      given_result = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        sum[lane] = '0;
        nan[lane] = 1'b0;
        positive_infinity[lane] = 1'b0;
        negative_infinity[lane] = 1'b0;
      end
    endfunction

    function void add(input logic [RESULT_BITS-1:0] data);
      logic [31:0] element;
      for (int lane = 0; lane < LANES; lane++) begin
        element = data[32 * lane +: 32];
        sum[lane] += element_value(element);
        if (element[30:23] == 8'hFF) begin
          if (element[22:0] != 0) nan[lane] = 1'b1;
          else if (element[31]) negative_infinity[lane] = 1'b1;
          else positive_infinity[lane] = 1'b1;
        end
      end
    endfunction

    function logic [RESULT_BITS-1:0] reference();
      logic [RESULT_BITS-1:0] result;
      for (int lane = 0; lane < LANES; lane++) begin
        result[32 * lane +: 32] = round_exact(sum[lane], nan[lane], positive_infinity[lane], negative_infinity[lane]);
      end
      return result;
    endfunction

    function logic [RESULT_BITS-1:0] expected();
      return given ? given_result : reference();
    endfunction
  endclass

  // Scoreboard state
  Reduction pending [SLOTS][$];
  Reduction by_tag [int];
  int       next_tag = 0;
  int       results_received = 0;
  int       epoch = 0;
  logic     stop_traffic = 1'b0;
  int       active_generators = 0;
  int       known_expect [SLOTS];

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) known_expect[slot] = EXPECT_RESET;
  end

  // Measurement state
  logic   measuring = 1'b0;
  longint first_flit_cycle = -1;
  longint last_flit_cycle = -1;
  longint measured_flits = 0;
  int     max_latency = -1;
  int     contended_latency = -1;
  int     contended_opens = 0;
  logic   rate_check = 1'b0;
  int     starved_cycles [LINKS];
  longint measured_starved = 0;
  longint egress_dry = 0;
  longint link_first_cycle [LINKS];
  longint window_start = -1;
  longint window_last = -1;
  longint window_flits = 0;
  longint window_starved = 0;

  // Flits and the longest gap of each link while measuring
  int     link_flits [LINKS];
  longint link_last_cycle [LINKS];
  longint link_gap [LINKS];
  int     link_gap_after [LINKS];

  task automatic clear_measurement();
    measuring = 1'b0;
    first_flit_cycle = -1;
    last_flit_cycle = -1;
    measured_flits = 0;
    max_latency = -1;
    contended_latency = -1;
    contended_opens = 0;
    rate_check = 1'b0;
    measured_starved = 0;
    egress_dry = 0;
    window_start = -1;
    window_last = -1;
    window_flits = 0;
    window_starved = 0;
    for (int link = 0; link < LINKS; link++) begin
      starved_cycles[link] = 0;
      link_first_cycle[link] = -1;
      link_flits[link] = 0;
      link_last_cycle[link] = -1;
      link_gap[link] = 0;
      link_gap_after[link] = 0;
    end
  endtask

  initial clear_measurement();

  // Router models
  logic [LINKS-1:0] pause = '0;
  logic [LINKS-1:0] held = '0;
  int               pause_percent = 0;
  int               credits [LINKS];
  int               sent_tag [LINKS];
  logic [LINKS-1:0] sent_final;
  logic [LINKS-1:0] starved;

  for (genvar link = 0; link < LINKS; link++) begin : links
    rre_tb_router #(
      .LINK(link),
      .CREDITS(CREDITS)
    ) router (
      .clk(clk),
      .rst_n(rst_n),
      .cycle(cycle),
      .pause(pause[link]),
      .link_valid(ing_valid[link]),
      .link_head(ing_head[link]),
      .link_data(ing_data[link]),
      .link_credit(ing_credit[link]),
      .sent_tag(sent_tag[link]),
      .sent_final(sent_final[link]),
      .starved(starved[link]),
      .credits(credits[link])
    );
  end

  always @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) pause[link] <= held[link] || (pause_percent > 0 && chance(pause_percent));
  end

  function automatic int queued(input int link);
    case (link)
      0: return links[0].router.queued();
      1: return links[1].router.queued();
      2: return links[2].router.queued();
      default: return links[3].router.queued();
    endcase
  endfunction

  task automatic push_flit(input int link, input logic [9:0] head, input logic [RESULT_BITS-1:0] data,
                           input int tag, input logic final_flit);
    case (link)
      0: links[0].router.push(head, data, tag, final_flit);
      1: links[1].router.push(head, data, tag, final_flit);
      2: links[2].router.push(head, data, tag, final_flit);
      default: links[3].router.push(head, data, tag, final_flit);
    endcase
  endtask

  task automatic push_uncredited(input int link, input logic [9:0] head, input logic [RESULT_BITS-1:0] data);
    case (link)
      0: links[0].router.push_uncredited(head, data);
      1: links[1].router.push_uncredited(head, data);
      2: links[2].router.push_uncredited(head, data);
      default: links[3].router.push_uncredited(head, data);
    endcase
  endtask

  // Egress receiver model
  int   grant_mode = GRANT_ALWAYS;
  int   grant_percent = 40;
  int   grant_budget = 0;
  int   unused_credits;
  logic grant = 1'b0;

  rre_tb_receiver #(
    .LIMIT(EGRESS_LIMIT),
    .QUIET_EDGES(QUIET_EDGES)
  ) receiver (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .grant(grant),
    .link_valid(egr_valid),
    .link_credit(egr_credit),
    .unused(unused_credits)
  );

  always @(posedge clk) begin
    case (grant_mode)
      GRANT_ALWAYS: grant <= 1'b1;
      GRANT_RANDOM: grant <= cycle % 256 >= 48 && chance(grant_percent);
      GRANT_TRICKLE: grant <= cycle % 24 == 0 && unused_credits == 0;
      GRANT_COUNTED: begin
        grant <= grant_budget > 0;
        if (grant_budget > 0) grant_budget <= grant_budget - 1;
      end
      default: grant <= 1'b0;
    endcase
  end

  // Grant an exact number of egress credits, one a cycle
  task automatic grant_credits(input int count);
    int waited = 0;
    while (grant_budget > 0 && waited < DRAIN_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (grant_budget > 0) fail("earlier egress credits were never granted");
    grant_budget = count;
  endtask

  // AHB-Lite master model
  rre_tb_ahb ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .cycle(cycle),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hready(hreadyout),
    .hresp(hresp)
  );

  // Refill bus
  logic [63:0] seed_word = 64'd1;

  rre_tb_refill #(
    .WIDTH(576)
  ) refill (
    .clk(clk),
    .cycle(cycle),
    .seed(seed_word),
    .refill_in(refill_in),
    .refill_out(refill_out)
  );

  // Link rules around a compute reset
  always @(posedge clk) begin
    if (compute_judged) begin
      if (!rst_n && low_edges + 1 > COMPUTE_RESET_ACTED && egr_valid) begin
        fail("egr_valid high during the compute reset");
      end
      for (int link = 0; link < LINKS; link++) begin
        if (!rst_n && low_edges + 1 > COMPUTE_RESET_ACTED && ing_credit[link]) begin
          fail($sformatf("ing%0d_credit high during the compute reset", link));
        end
        if (rst_n && edge_number + 1 <= QUIET_EDGES + 1 && ing_credit[link]) begin
          fail($sformatf("ing%0d_credit high before the cycle after edge %0d (sampled at edge %0d)",
                         link, QUIET_EDGES + 1, edge_number + 1));
        end
        if (rst_n && edge_number + 1 > QUIET_EDGES + 1 && edge_number + 1 <= QUIET_EDGES + 1 + CREDITS
            && !ing_credit[link]) begin
          fail($sformatf("ing%0d_credit low at edge %0d, in the first %0d cycles of credit return",
                         link, edge_number + 1, CREDITS));
        end
      end
    end
  end

  // Ingress flits
  always @(posedge clk) begin
    if (rst_n) begin
      for (int link = 0; link < LINKS; link++) begin
        if (ing_valid[link]) begin
          if (measuring) begin
            if (first_flit_cycle < 0) first_flit_cycle = cycle;
            if (link_first_cycle[link] < 0) link_first_cycle[link] = cycle;
            if (link_last_cycle[link] >= 0 && cycle - link_last_cycle[link] > link_gap[link]) begin
              link_gap[link] = cycle - link_last_cycle[link];
              link_gap_after[link] = link_flits[link];
            end
            link_last_cycle[link] = cycle;
            link_flits[link]++;
            last_flit_cycle = cycle;
            measured_flits++;
            if (window_start >= 0 && cycle >= window_start) begin
              window_last = cycle;
              window_flits++;
            end
          end
          if (sent_final[link] && by_tag.exists(sent_tag[link])) begin
            if (cycle > by_tag[sent_tag[link]].final_cycle) by_tag[sent_tag[link]].final_cycle = cycle;
          end
        end
        if (rate_check && starved[link]) starved_cycles[link]++;
        if (measuring && starved[link]) measured_starved++;
        if (measuring && starved[link] && window_start >= 0 && cycle >= window_start) window_starved++;
      end
      if (measuring && unused_credits == 0) egress_dry++;
    end
  end

  // Result scoreboard
  task automatic check_result(input logic [3:0] head, input logic [RESULT_BITS-1:0] data);
    Reduction               reduction;
    logic [RESULT_BITS-1:0] expected;
    int                     slot;
    int                     latency;

    slot = int'(head[3:1]);
    if (slot >= SLOTS || pending[slot].size() == 0) begin
      fail($sformatf("unexpected result on slot %0d (error bit %b, lane 0 0x%08h)", slot, head[0], data[31:0]));
      return;
    end
    reduction = pending[slot].pop_front();
    expected = reduction.expected();
    for (int lane = 0; lane < LANES; lane++) begin
      if (data[32 * lane +: 32] !== expected[32 * lane +: 32]) begin
        fail($sformatf("result %0d on slot %0d, lane %0d is 0x%08h, expected 0x%08h",
                       reduction.tag, slot, lane, data[32 * lane +: 32], expected[32 * lane +: 32]));
        return;
      end
    end
    if (head[0] !== reduction.error) begin
      fail($sformatf("result %0d on slot %0d has error bit %b, expected %b", reduction.tag, slot, head[0], reduction.error));
    end
    if (reduction.measured && reduction.final_cycle >= 0) begin
      latency = int'(cycle - reduction.final_cycle);
      if (reduction.contended) begin
        if (latency > contended_latency) contended_latency = latency;
      end else if (latency > max_latency) begin
        max_latency = latency;
      end
    end
    reduction.done = 1'b1;
    results_received++;
  endtask

  always @(posedge clk) begin
    if (rst_n && egr_valid) check_result(egr_head, egr_data);
  end

  // Fabric side rules
  int   fabric_low_edges = 0;
  logic irq_judged = 1'b0;
  logic irq_allowed = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) fabric_low_edges <= fabric_low_edges + 1;
    else fabric_low_edges <= 0;
    if (!hresetn && fabric_low_edges + 1 > FABRIC_RESET_ACTED && !hreadyout) begin
      fail("hreadyout low while hresetn is low");
    end
    if (irq_judged && !irq_allowed && irq) fail("irq high with no error flagged");
  end

  // Watchdog, restarted by each test of a chain
  localparam real WATCHDOG_STEP_NS = 100.0;
  real watchdog_ns = 12000.0;
  real test_start_ns = 0.0;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    forever begin
      #(WATCHDOG_STEP_NS);
      if ($realtime - test_start_ns >= watchdog_ns) begin
        fail($sformatf("watchdog, the test did not end within %0.0f ns", watchdog_ns));
      end
    end
  end

  // Waiting
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_result(input Reduction reduction);
    int waited = 0;
    while (!reduction.done && waited < RESULT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (!reduction.done) fail($sformatf("result %0d on slot %0d missing", reduction.tag, reduction.slot));
  endtask

  // Wait for idle links and every credit back
  task automatic wait_issued();
    int waited = 0;
    logic idle;
    do begin
      @(posedge clk);
      waited++;
      idle = 1'b1;
      for (int link = 0; link < LINKS; link++) begin
        if (queued(link) > 0 || credits[link] != CREDITS) idle = 1'b0;
      end
    end while (!idle && waited < DRAIN_TIMEOUT);
    if (!idle) begin
      for (int link = 0; link < LINKS; link++) begin
        note($sformatf("link %0d: %0d flits waiting, router holds %0d credits", link, queued(link), credits[link]));
      end
      fail("links did not drain, or the engine did not return every credit");
    end
    wait_clk(16);
  endtask

  task automatic wait_drained();
    int waited = 0;
    int left;
    wait_issued();
    do begin
      left = 0;
      for (int slot = 0; slot < SLOTS; slot++) left += pending[slot].size();
      if (left > 0) begin
        @(posedge clk);
        waited++;
      end
    end while (left > 0 && waited < DRAIN_TIMEOUT);
    if (left > 0) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pending[slot].size() > 0) note($sformatf("slot %0d: %0d results missing", slot, pending[slot].size()));
      end
      fail("results missing");
    end
  endtask

  // Flits and reductions
  function automatic logic [9:0] head_of(input logic last, input int slot, input int rank);
    return {last, 3'(slot), 6'(rank)};
  endfunction

  function automatic logic [31:0] random_element(input int profile);
    logic [31:0] bits;
    int          pick;
    bits = random32();
    if (profile == PROFILE_WORKLOAD) return {bits[31], 8'(123 + random_below(9)), bits[22:0]};
    pick = random_below(1000);
    if (pick < 2) return {bits[31], 8'hFF, 23'h0};
    if (pick < 4) return {bits[31], 8'hFF, bits[22:1], 1'b1};
    if (pick < 40) return {bits[31], 31'h0};
    if (pick < 140) return {bits[31], 8'h00, bits[22:0]};
    if (pick < 180) return {bits[31], 8'(1 + random_below(8)), bits[22:0]};
    if (pick < 190) return {bits[31], 8'(200 + random_below(55)), bits[22:0]};
    return {bits[31], 8'(100 + random_below(50)), bits[22:0]};
  endfunction

  function automatic logic [RESULT_BITS-1:0] random_flit(input int profile);
    logic [RESULT_BITS-1:0] data;
    for (int lane = 0; lane < LANES; lane++) data[32 * lane +: 32] = random_element(profile);
    return data;
  endfunction

  function automatic Reduction open_reduction(input int slot, input logic error);
    Reduction reduction;
    reduction = new(next_tag, slot, error, measuring);
    if (contended_opens > 0) begin
      reduction.contended = 1'b1;
      contended_opens--;
    end
    next_tag++;
    by_tag[reduction.tag] = reduction;
    pending[slot].push_back(reduction);
    return reduction;
  endfunction

  task automatic send(input Reduction reduction, input int link, input int slot, input int rank,
                      input logic last, input logic [RESULT_BITS-1:0] data);
    int tag;
    tag = -1;
    if (reduction != null) begin
      reduction.add(data);
      tag = reduction.tag;
    end
    push_flit(link, head_of(last, slot, rank), data, tag, last);
  endtask

  // Bus access, one master process at a time
  logic bus_busy = 1'b0;

  function automatic string access_name(input logic write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string response_name(input int response);
    case (response)
      RESPONSE_OKAY: return "OKAY";
      RESPONSE_ERROR: return "ERROR";
      RESPONSE_RESET: return "an interrupt by hresetn";
      default: return "no response (bus hang)";
    endcase
  endfunction

  task automatic bus_lock();
    while (bus_busy) @(posedge hclk);
    bus_busy = 1'b1;
    @(posedge hclk);
  endtask

  task automatic bus_unlock();
    bus_busy = 1'b0;
  endtask

  task automatic bus_access(input logic write, input logic [31:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output int response);
    bus_lock();
    ahb.transfer(write, address, data, size, read_data, response);
    bus_unlock();
  endtask

  // Skip the access after a compute reset
  task automatic traffic_access(input int my_epoch, input logic write, input logic [31:0] address,
                                input logic [31:0] data, output logic [31:0] read_data, output int response);
    bus_lock();
    if (epoch != my_epoch) begin
      bus_unlock();
      read_data = '0;
      response = RESPONSE_RESET;
      return;
    end
    ahb.transfer(write, address, data, 3'd2, read_data, response);
    bus_unlock();
  endtask

  task automatic read_expect(input logic [31:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    int          response;
    bus_access(1'b0, address, '0, 3'd2, data, response);
    if (response != RESPONSE_OKAY) fail($sformatf("read at 0x%03h got %s", address, response_name(response)));
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read at 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
    end
  endtask

  task automatic write_expect(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          response;
    bus_access(1'b1, address, data, 3'd2, unused, response);
    if (response != RESPONSE_OKAY) begin
      fail($sformatf("write of 0x%08h at 0x%03h got %s", data, address, response_name(response)));
    end
  endtask

  task automatic error_expect(input logic write, input logic [31:0] address, input logic [31:0] data,
                              input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    int          response;
    bus_access(write, address, data, size, unused, response);
    if (response != RESPONSE_ERROR) begin
      fail($sformatf("%s at 0x%08h with hsize %0d got %s, expected ERROR", access_name(write),
                     address, size, response_name(response)));
    end
  endtask

  task automatic set_expect(input int slot, input int count);
    write_expect(slot_expect(slot), 32'(count));
    known_expect[slot] = count;
  endtask

  // Poll until the compute side answers
  task automatic wait_compute_ready();
    logic [31:0] data;
    int          response;
    for (int attempt = 0; attempt < READY_TRIES; attempt++) begin
      bus_access(1'b0, ENGINE_INFO, '0, 3'd2, data, response);
      if (response == RESPONSE_OKAY) begin
        if (data !== ENGINE_INFO_VALUE) fail($sformatf("ENGINE_INFO read 0x%08h", data));
        return;
      end
      if (response != RESPONSE_ERROR) fail($sformatf("ENGINE_INFO read got %s", response_name(response)));
    end
    fail("the compute side never became ready");
  endtask

  task automatic check_reset_registers(input logic [31:0] status_mask);
    read_expect(ENGINE_INFO, ENGINE_INFO_VALUE);
    read_expect(STATUS, STATUS_RESET, status_mask);
    read_expect(ERROR, 32'h0);
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_expect(slot_expect(slot), 32'(EXPECT_RESET));
      read_expect(slot_control(slot), 32'h0);
      read_expect(slot_count(slot), 32'h0);
    end
  endtask

  // Interrupt
  task automatic wait_irq(input logic level);
    int waited = 0;
    while (irq !== level && waited < IRQ_CYCLES) begin
      @(posedge hclk);
      waited++;
    end
    if (irq !== level) fail($sformatf("irq did not go %s within %0d hclk cycles", level ? "high" : "low", IRQ_CYCLES));
  endtask

  task automatic expect_error_bits(input logic [31:0] expected, input logic [31:0] mask);
    read_expect(ERROR, expected, mask);
    wait_irq(1'b1);
  endtask

  task automatic clear_errors();
    write_expect(ERROR, ERROR_ALL);
    read_expect(ERROR, 32'h0);
    wait_irq(1'b0);
    irq_allowed = 1'b0;
  endtask

  // Resets, released just after an edge to avoid a race at the edge
  localparam real DRIVE_DELAY = 0.1;

  task automatic compute_reset(input real offset);
    #(offset);
    epoch++;
    rst_n = 1'b0;
    foreach (pending[slot]) pending[slot].delete();
    for (int slot = 0; slot < SLOTS; slot++) known_expect[slot] = EXPECT_RESET;
    repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input real offset);
    #(offset);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  // Access while the compute side is in reset
  task automatic access_in_compute_reset();
    logic [31:0] data;
    int          response;
    bus_access(1'b0, ENGINE_INFO, '0, 3'd2, data, response);
    if (response != RESPONSE_ERROR) begin
      fail($sformatf("access during the compute reset got %s, expected ERROR", response_name(response)));
    end
    note("power-on: access during the compute reset got ERROR");
  endtask

  // A chained test starts with a compute reset of the minimum length
  // instead, and the fabric side stays out of reset.
  logic powered = 1'b0;

  task automatic power_on(input logic access_in_reset);
    if (powered) begin
      @(posedge clk);
      fork
        compute_reset(DRIVE_DELAY);
        if (access_in_reset) begin
          wait_clk(COMPUTE_RESET_CYCLES / 2);
          access_in_compute_reset();
        end
      join
    end else begin

      // Release the fabric first, while the compute side is still in reset
      wait_hclk(12);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      if (access_in_reset) access_in_compute_reset();
      while (low_edges < 40) @(posedge clk);
      #(DRIVE_DELAY);
      rst_n = 1'b1;
    end
    wait_compute_ready();
    wait_clk(4);
    irq_judged = 1'b1;
    if (powered) note("power-on: compute reset released, compute side ready");
    else note("power-on: both resets released, compute side ready");
    powered = 1'b1;
  endtask

  // Workload traffic
  task automatic workload_traffic(input int reductions, input int first_slot, input int slot_total,
                                  input int profile, input logic extra_flits = 1'b1);
    Reduction reduction;
    int       my_epoch;
    int       slot;
    int       extras;
    int       remaining;
    int       waited;

    my_epoch = epoch;
    for (int number = 0; number < reductions; number++) begin
      slot = first_slot + number % slot_total;

      // Start a slot's next reduction only after its result has left
      waited = 0;
      while (pending[slot].size() > 0 && epoch == my_epoch && !stop_traffic && waited < RESULT_TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      if (epoch != my_epoch || stop_traffic) break;
      if (waited >= RESULT_TIMEOUT) fail($sformatf("result %0d on slot %0d missing", pending[slot][0].tag, slot));
      if (known_expect[slot] != 64) fail($sformatf("workload on slot %0d, whose SLOT_EXPECT is %0d", slot, known_expect[slot]));

      // Ranks and extra contributions
      reduction = open_reduction(slot, 1'b0);
      extras = extra_flits ? random_below(5) : 0;
      for (int link = 0; link < LINKS; link++) begin
        remaining = extras;
        for (int index = 0; index < 16; index++) begin
          if (remaining > 0 && random_below(16 - index) < remaining) begin
            send(reduction, link, slot, 4 * index + link, 1'b0, random_flit(profile));
            remaining--;
          end
          send(reduction, link, slot, 4 * index + link, 1'b1, random_flit(profile));
        end
      end
    end
    active_generators--;
  endtask

  // Random reductions on one slot
  task automatic slot_traffic(input int slot, input int reductions, input int most_ranks, input int profile);
    Reduction    reduction;
    logic [31:0] unused;
    int          response;
    int          my_epoch;
    int          count;
    int          total;
    int          pick;
    int          waited;
    int          rank_order [64];
    int          link_of [64];
    int          left [64];
    int          active [$];

    my_epoch = epoch;
    for (int number = 0; number < reductions; number++) begin
      if (epoch != my_epoch || stop_traffic) break;

      // Choose the expected count
      count = 1 + random_below(most_ranks);
      if (count != known_expect[slot]) begin
        traffic_access(my_epoch, 1'b1, slot_expect(slot), 32'(count), unused, response);
        if (epoch != my_epoch) break;
        if (response != RESPONSE_OKAY) fail($sformatf("SLOT_EXPECT[%0d] write got %s", slot, response_name(response)));
        known_expect[slot] = count;
      end

      // Choose ranks, links and flits
      for (int rank = 0; rank < 64; rank++) rank_order[rank] = rank;
      for (int rank = 63; rank > 0; rank--) begin
        pick = random_below(rank + 1);
        {rank_order[rank], rank_order[pick]} = {rank_order[pick], rank_order[rank]};
      end
      active.delete();
      total = 0;
      for (int index = 0; index < count; index++) begin
        link_of[rank_order[index]] = random_below(LINKS);
        left[rank_order[index]] = 1 + random_below(3);
        total += left[rank_order[index]];
        active.push_back(rank_order[index]);
      end

      // Send interleaved with gaps
      reduction = open_reduction(slot, 1'b0);
      while (total > 0) begin
        pick = random_below(active.size());
        send(reduction, link_of[active[pick]], slot, active[pick], left[active[pick]] == 1, random_flit(profile));
        left[active[pick]]--;
        total--;
        if (left[active[pick]] == 0) active.delete(pick);
        if (chance(40)) wait_clk(1 + random_below(3));
        if (epoch != my_epoch) break;
      end

      // Wait for the result
      waited = 0;
      while (!reduction.done && epoch == my_epoch && waited < RESULT_TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      if (!reduction.done && epoch == my_epoch) fail($sformatf("result %0d on slot %0d missing", reduction.tag, slot));
    end
    active_generators--;
  endtask

  // Random register reads
  task automatic register_traffic();
    logic [31:0] data;
    int          response;
    int          my_epoch;
    int          slot;
    int          choice;
    int          expected;

    my_epoch = epoch;
    while (!stop_traffic && epoch == my_epoch) begin
      choice = random_below(7);
      slot = random_below(SLOTS);
      expected = known_expect[slot];
      case (choice)
        0: traffic_access(my_epoch, 1'b0, ENGINE_INFO, '0, data, response);
        1: traffic_access(my_epoch, 1'b0, STATUS, '0, data, response);
        2: traffic_access(my_epoch, 1'b0, ERROR, '0, data, response);
        3: traffic_access(my_epoch, 1'b0, slot_expect(slot), '0, data, response);
        4: traffic_access(my_epoch, 1'b0, slot_count(slot), '0, data, response);
        5: traffic_access(my_epoch, 1'b0, slot_control(slot), '0, data, response);
        default: traffic_access(my_epoch, 1'b0, 32'h070, '0, data, response);
      endcase
      if (epoch != my_epoch || response == RESPONSE_RESET) break;
      if (response == RESPONSE_TIMEOUT) fail("register access hung");
      if (choice == 6) begin
        if (response != RESPONSE_ERROR) fail("read of an unmapped offset did not get ERROR");
      end else begin
        if (response != RESPONSE_OKAY) fail($sformatf("register read choice %0d got %s", choice, response_name(response)));
        if (choice == 0 && data !== ENGINE_INFO_VALUE) fail($sformatf("ENGINE_INFO read 0x%08h", data));
        if (choice == 1 && (data & ~STATUS_DEFINED) != 0) fail($sformatf("STATUS read 0x%08h", data));
        if (choice == 2 && data !== 32'h0) fail($sformatf("ERROR read 0x%08h", data));
        if (choice == 3 && data !== 32'(expected) && known_expect[slot] == expected) begin
          fail($sformatf("SLOT_EXPECT[%0d] read 0x%08h, expected %0d", slot, data, expected));
        end
        if (choice == 4 && (data & 32'hFFFF_0080) != 0) fail($sformatf("SLOT_COUNT[%0d] read 0x%08h", slot, data));
        if (choice == 5 && data !== 32'h0) fail($sformatf("SLOT_CONTROL[%0d] read 0x%08h", slot, data));
      end
      wait_hclk(random_below(20));
    end
    active_generators--;
  endtask

  task automatic wait_generators();
    int waited = 0;
    while (active_generators > 0 && waited < DRAIN_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (active_generators > 0) fail("traffic did not finish");
  endtask

  // Small exact reduction
  task automatic exact_reduction(input int slot, input int ranks);
    Reduction reduction;
    if (known_expect[slot] != ranks) set_expect(slot, ranks);
    reduction = open_reduction(slot, 1'b0);
    for (int rank = 0; rank < ranks; rank++) begin
      send(reduction, rank % LINKS, slot, rank, 1'b0, random_flit(PROFILE_MIXED));
      send(reduction, rank % LINKS, slot, rank, 1'b1, random_flit(PROFILE_MIXED));
    end
    wait_result(reduction);
  endtask

  // Workload
  task automatic test_workload();
    real operands;
    int  total;

    power_on(1'b0);
    note("workload: 96 reductions of 64 ranks, four links sending the same slot sequence");
    measuring = 1'b1;
    rate_check = 1'b1;
    active_generators = 1;
    workload_traffic(96, 0, SLOTS, PROFILE_WORKLOAD);
    while (queued(0) + queued(1) + queued(2) + queued(3) > 0) @(posedge clk);
    measuring = 1'b0;
    wait_drained();
    rate_check = 1'b0;
    note($sformatf("workload: %0d results exact, %0d flits from cycle %0d to %0d",
                   results_received, measured_flits, first_flit_cycle, last_flit_cycle));
    total = 0;
    for (int link = 0; link < LINKS; link++) total += starved_cycles[link];
    note($sformatf("workload: %0d link cycles waited for a credit", total));
    operands = real'(16 * measured_flits) / real'(last_flit_cycle - first_flit_cycle + 1);
    $display("FIGURE operands_per_cycle %0.3f", operands);
    $display("FIGURE result_latency_cycles %0d", max_latency);
  endtask

  // Leave the engine with no egress credit, so that the stall is high.
  // The slot's SLOT_EXPECT must be 1.
  task automatic use_up_credits(input int slot);
    Reduction reduction;
    grant_mode = GRANT_NONE;
    while (unused_credits > 0) begin
      reduction = open_reduction(slot, 1'b0);
      send(reduction, 0, slot, 7, 1'b1, random_flit(PROFILE_MIXED));
      wait_result(reduction);
    end
  endtask

  // Random egress credits and link gaps
  localparam int FREEZE_GAPS = 10;

  task automatic test_backpressure();
    Reduction reduction [SLOTS];

    power_on(1'b0);
    grant_mode = GRANT_RANDOM;
    grant_percent = 35;
    pause_percent = 15;

    note("backpressure: workload pattern with random credits and link gaps");
    active_generators = 1;
    workload_traffic(20, 0, SLOTS, PROFILE_MIXED);
    wait_drained();

    note("backpressure: slot mix with random credits and link gaps");
    active_generators = 4;
    fork
      slot_traffic(0, 6, 16, PROFILE_MIXED);
      slot_traffic(1, 6, 16, PROFILE_MIXED);
      slot_traffic(2, 6, 16, PROFILE_MIXED);
      slot_traffic(3, 6, 16, PROFILE_MIXED);
    join
    wait_drained();

    note("backpressure: one credit at a time, four results completing in consecutive issues");
    pause_percent = 0;
    for (int slot = 0; slot < SLOTS; slot++) set_expect(slot, 1);
    use_up_credits(0);
    grant_mode = GRANT_TRICKLE;
    for (int round = 0; round < 3; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        reduction[slot] = open_reduction(slot, 1'b0);
        send(reduction[slot], (slot + round) % LINKS, slot, 7, 1'b1, random_flit(PROFILE_MIXED));
      end
      for (int slot = 0; slot < SLOTS; slot++) wait_result(reduction[slot]);
    end

    note("backpressure: the stall holds two issues in each pair of adjacent stages");
    for (int slot = 0; slot < 3; slot++) set_expect(slot, LINKS);
    for (int gap = 1; gap <= FREEZE_GAPS; gap++) begin
      use_up_credits(3);

      // Take a single credit
      grant_mode = GRANT_TRICKLE;
      while (unused_credits == 0) @(posedge clk);
      wait_clk(2);

      // Send one issue, then two in consecutive cycles after the gap.
      // The first result takes the only credit, so the stall rises while the
      // other two stand in the stages that the gap has put them in.
      for (int slot = 0; slot < 3; slot++) reduction[slot] = open_reduction(slot, 1'b0);
      for (int link = 0; link < LINKS; link++) send(reduction[0], link, 0, link, 1'b1, random_flit(PROFILE_MIXED));
      wait_clk(gap);
      for (int link = 0; link < LINKS; link++) send(reduction[1], link, 1, link, 1'b1, random_flit(PROFILE_MIXED));
      wait_clk(1);
      for (int link = 0; link < LINKS; link++) send(reduction[2], link, 2, link, 1'b1, random_flit(PROFILE_MIXED));
      for (int slot = 0; slot < 3; slot++) wait_result(reduction[slot]);
    end
    grant_mode = GRANT_ALWAYS;
    wait_drained();
    note($sformatf("backpressure: %0d results exact", results_received));
  endtask

  // Directed special values from the case file
  localparam int CASE_WORDS = 65536;
  logic [31:0] case_words [CASE_WORDS];
  int          case_start [$];

  task automatic load_cases();
    int position;
    int handle;
    int contributions;
    int total;

    for (int index = 0; index < CASE_WORDS; index++) case_words[index] = 32'hFFFF_FFFF;
    handle = $fopen("tests/cases/special.hex", "r");
    if (handle == 0) fail("cannot open tests/cases/special.hex");
    $fclose(handle);
    $readmemh("tests/cases/special.hex", case_words);
    total = int'(case_words[0]);
    if (total < 1 || total > 1000) fail($sformatf("special.hex: case count %0d", total));
    position = 1;
    for (int number = 0; number < total; number++) begin
      contributions = int'(case_words[position]);
      if (contributions < 1 || contributions > 64 || position + 17 + 16 * contributions > CASE_WORDS) begin
        fail($sformatf("special.hex: case %0d has %0d contributions", number, contributions));
      end
      case_start.push_back(position);
      position += 1 + 16 * (contributions + 1);
    end
    note($sformatf("special: %0d cases in %0d words", total, position));
  endtask

  function automatic logic [RESULT_BITS-1:0] case_contribution(input int number, input int index);
    logic [RESULT_BITS-1:0] data;
    for (int lane = 0; lane < LANES; lane++) data[32 * lane +: 32] = case_words[case_start[number] + 1 + 16 * index + lane];
    return data;
  endfunction

  function automatic logic [RESULT_BITS-1:0] case_result(input int number);
    int contributions = int'(case_words[case_start[number]]);
    logic [RESULT_BITS-1:0] data;
    for (int lane = 0; lane < LANES; lane++) data[32 * lane +: 32] = case_words[case_start[number] + 1 + 16 * contributions + lane];
    return data;
  endfunction

  // Reference against the case file
  task automatic cross_check_cases();
    Reduction               reduction;
    logic [RESULT_BITS-1:0] reference;
    logic [RESULT_BITS-1:0] expected;
    int                     contributions;

    for (int number = 0; number < case_start.size(); number++) begin
      contributions = int'(case_words[case_start[number]]);
      reduction = new(-1, 0, 1'b0, 1'b0);
      for (int index = 0; index < contributions; index++) reduction.add(case_contribution(number, index));
      reference = reduction.reference();
      expected = case_result(number);
      for (int lane = 0; lane < LANES; lane++) begin
        if (reference[32 * lane +: 32] !== expected[32 * lane +: 32]) begin
          fail($sformatf("special.hex case %0d lane %0d expects 0x%08h, the bench reference gives 0x%08h",
                         number, lane, expected[32 * lane +: 32], reference[32 * lane +: 32]));
        end
      end
    end
    note($sformatf("special: bench reference agrees with all %0d cases", case_start.size()));
  endtask

  // Cases from one rank
  task automatic special_single(input int slot);
    Reduction reduction;
    int       contributions;
    for (int number = slot; number < case_start.size(); number += SLOTS) begin
      contributions = int'(case_words[case_start[number]]);
      reduction = open_reduction(slot, 1'b0);
      reduction.given = 1'b1;
      reduction.given_result = case_result(number);
      for (int index = 0; index < contributions; index++) begin
        send(reduction, slot, slot, (number / SLOTS) % 64, index == contributions - 1, case_contribution(number, index));
      end
      wait_result(reduction);
    end
  endtask

  // Cases over four links, padded with +0
  task automatic special_spread(input int slot);
    Reduction reduction;
    int       contributions;
    int       rounds;
    int       rank;
    for (int number = slot; number < case_start.size(); number += SLOTS) begin
      contributions = int'(case_words[case_start[number]]);
      rounds = (contributions + LINKS - 1) / LINKS;
      reduction = open_reduction(slot, 1'b0);
      reduction.given = 1'b1;
      reduction.given_result = case_result(number);
      for (int index = 0; index < rounds * LINKS; index++) begin
        rank = index % LINKS + LINKS * ((number / SLOTS) % 16);
        send(reduction, (index + slot) % LINKS, slot, rank, index >= (rounds - 1) * LINKS,
             index < contributions ? case_contribution(number, index) : '0);
      end
      wait_result(reduction);
    end
  endtask

  // Opposite pairs
  task automatic opposite_pairs(input int slot, input int pairs);
    Reduction               reduction;
    logic [RESULT_BITS-1:0] value [8];
    logic [RESULT_BITS-1:0] negative [8];
    logic [31:0]            element;
    int                     order [16];
    int                     pick;

    reduction = open_reduction(slot, 1'b0);
    reduction.given = 1'b1;
    reduction.given_result = '0;
    for (int pair = 0; pair < pairs; pair++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        do element = random_element(PROFILE_MIXED); while (element[30:23] == 8'hFF);
        if (pair == 0 && lane == 0) element = 32'h3F80_0000;
        if (pair == 0 && lane == 1) element = 32'h7F7F_FFFF;
        if (pair == 0 && lane == 2) element = 32'h0000_0001;
        if (pair == 0 && lane == 3) element = 32'h8000_0000;
        value[pair][32 * lane +: 32] = element;
        negative[pair][32 * lane +: 32] = element ^ 32'h8000_0000;
      end
    end
    for (int index = 0; index < 2 * pairs; index++) order[index] = index;
    for (int index = 2 * pairs - 1; index > 0; index--) begin
      pick = random_below(index + 1);
      {order[index], order[pick]} = {order[pick], order[index]};
    end
    for (int index = 0; index < 2 * pairs; index++) begin
      send(reduction, slot, slot, 3, index == 2 * pairs - 1,
           order[index] < pairs ? value[order[index]] : negative[order[index] - pairs]);
    end
    if (reduction.reference() !== '0) fail("bench reference does not give +0 for opposite pairs");
    wait_result(reduction);
  endtask

  // Operands in units of 2^-149, 24 ones from a position and a single one at it.
  // Their sum carries from the position through all 24 bits.
  localparam int CHAIN_POSITIONS = 254;
  localparam logic [31:0] SIGN_BIT = 32'h8000_0000;

  function automatic logic [31:0] ones_from(input int position);
    return {1'b0, 8'(position + 1), 23'h7F_FFFF};
  endfunction

  function automatic logic [31:0] one_at(input int position);
    if (position < 23) return {9'h000, 23'(1) << position};
    return {1'b0, 8'(position - 22), 23'h0};
  endfunction

  function automatic logic [RESULT_BITS-1:0] every_lane(input logic [31:0] element);
    return {LANES{element}};
  endfunction

  // Carry chains from every position through each adder in turn
  task automatic carry_chains(input int slot);
    Reduction    reduction;
    logic [31:0] ones;
    logic [31:0] single;
    for (int position = slot; position < CHAIN_POSITIONS; position += SLOTS) begin
      ones = ones_from(position);
      single = one_at(position);

      // Add the ports in pairs
      reduction = open_reduction(slot, 1'b0);
      for (int link = 0; link < LINKS; link++) begin
        send(reduction, link, slot, link, 1'b1, every_lane(link % 2 == 0 ? ones : single));
      end
      wait_result(reduction);

      // Add the two pairs
      reduction = open_reduction(slot, 1'b0);
      for (int link = 0; link < LINKS; link++) begin
        send(reduction, link, slot, link, 1'b1, every_lane(link == 0 ? ones : link == 2 ? single : 32'h0));
      end
      wait_result(reduction);

      // Add two negative issues in the slot, so that the result also carries through its negation
      reduction = open_reduction(slot, 1'b0);
      for (int link = 0; link < LINKS; link++) begin
        send(reduction, link, slot, link, 1'b0, every_lane(link == 0 ? ones | SIGN_BIT : 32'h0));
      end
      for (int link = 0; link < LINKS; link++) begin
        send(reduction, link, slot, link, 1'b1, every_lane(link == 0 ? single | SIGN_BIT : 32'h0));
      end
      wait_result(reduction);
    end
  endtask

  task automatic test_special();
    power_on(1'b0);
    load_cases();
    cross_check_cases();

    note("special: every case from one rank on one link, four slots at once");
    for (int slot = 0; slot < SLOTS; slot++) set_expect(slot, 1);
    fork
      special_single(0);
      special_single(1);
      special_single(2);
      special_single(3);
    join

    note("special: every case spread over four ranks on four links");
    for (int slot = 0; slot < SLOTS; slot++) set_expect(slot, LINKS);
    fork
      special_spread(0);
      special_spread(1);
      special_spread(2);
      special_spread(3);
    join

    note("special: opposite pairs give +0");
    for (int slot = 0; slot < SLOTS; slot++) set_expect(slot, 1);
    for (int round = 0; round < 6; round++) begin
      fork
        opposite_pairs(0, 1);
        opposite_pairs(1, 2);
        opposite_pairs(2, 4);
        opposite_pairs(3, 8);
      join
    end

    note("special: carry chains through the adders from every bit position");
    for (int slot = 0; slot < SLOTS; slot++) set_expect(slot, LINKS);
    fork
      carry_chains(0);
      carry_chains(1);
      carry_chains(2);
      carry_chains(3);
    join
    wait_drained();
    note($sformatf("special: %0d results exact", results_received));
  endtask

  // Slot mixes
  task automatic test_slots();
    Reduction reduction [SLOTS];
    int       map [LINKS];

    power_on(1'b0);
    pause_percent = 10;

    note("slots: random slot mixes on every link, expected counts from 1 to 16");
    active_generators = 4;
    fork
      slot_traffic(0, 8, 16, PROFILE_MIXED);
      slot_traffic(1, 8, 16, PROFILE_MIXED);
      slot_traffic(2, 8, 16, PROFILE_MIXED);
      slot_traffic(3, 8, 16, PROFILE_MIXED);
    join
    wait_drained();

    note("slots: back-to-back hits on one slot");
    pause_percent = 0;
    set_expect(2, LINKS);
    set_expect(1, 1);
    reduction[2] = open_reduction(2, 1'b0);
    reduction[1] = open_reduction(1, 1'b0);
    for (int index = 0; index < 12; index++) begin
      for (int link = 0; link < LINKS; link++) begin
        if (index < 8) send(reduction[2], link, 2, 20 + link, index == 7, random_flit(PROFILE_MIXED));
      end
    end
    wait_result(reduction[2]);
    for (int index = 0; index < 12; index++) send(reduction[1], 1, 1, 9, index == 11, random_flit(PROFILE_MIXED));
    wait_result(reduction[1]);

    note("slots: different slots on different links in one cycle");
    for (int slot = 0; slot < SLOTS; slot++) set_expect(slot, 1);
    for (int round = 0; round < 8; round++) begin
      for (int link = 0; link < LINKS; link++) map[link] = (link + round) % SLOTS;
      if (round % 2 == 1) {map[0], map[1]} = {map[1], map[0]};
      for (int link = 0; link < LINKS; link++) begin
        reduction[map[link]] = open_reduction(map[link], 1'b0);
        send(reduction[map[link]], link, map[link], link, 1'b1, random_flit(PROFILE_MIXED));
      end
      for (int slot = 0; slot < SLOTS; slot++) wait_result(reduction[slot]);
    end

    note("slots: two links on one slot beside two other slots");
    set_expect(0, 2);
    set_expect(3, 2);
    for (int round = 0; round < 4; round++) begin
      reduction[0] = open_reduction(0, 1'b0);
      reduction[3] = open_reduction(3, 1'b0);
      for (int index = 0; index < 3; index++) begin
        send(reduction[0], (round + 0) % LINKS, 0, 1, index == 2, random_flit(PROFILE_MIXED));
        send(reduction[3], (round + 1) % LINKS, 3, 2, index == 2, random_flit(PROFILE_MIXED));
        send(reduction[0], (round + 2) % LINKS, 0, 3, index == 2, random_flit(PROFILE_MIXED));
        send(reduction[3], (round + 3) % LINKS, 3, 4, index == 2, random_flit(PROFILE_MIXED));
      end
      wait_result(reduction[0]);
      wait_result(reduction[3]);
    end
    wait_drained();
    note($sformatf("slots: %0d results exact", results_received));
  endtask

  // Registers
  task automatic test_registers();
    logic [31:0] unmapped [$];
    Reduction    reduction;

    grant_mode = GRANT_NONE;
    power_on(1'b1);

    note("registers: reset values, stall high without egress credit");
    check_reset_registers(32'hFFFF_FFFF);

    note("registers: stall falls once the receiver grants credits");
    grant_mode = GRANT_ALWAYS;
    wait_clk(40);
    read_expect(STATUS, 32'h0);

    note("registers: IDLE and BUSY transfers");
    bus_lock();
    ahb.null_transfer(2'b00, STATUS);
    ahb.null_transfer(2'b01, slot_expect(1));
    bus_unlock();

    note("registers: SLOT_EXPECT read-back and illegal values");
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_expect(slot, 1);
      read_expect(slot_expect(slot), 32'd1);
      set_expect(slot, 64);
      read_expect(slot_expect(slot), 32'd64);
      set_expect(slot, 13 + 11 * slot);
      read_expect(slot_expect(slot), 32'(13 + 11 * slot));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      error_expect(1'b1, slot_expect(slot), 32'd0);
      error_expect(1'b1, slot_expect(slot), 32'd65);
      error_expect(1'b1, slot_expect(slot), 32'd127);
      error_expect(1'b1, slot_expect(slot), 32'd128);
      read_expect(slot_expect(slot), 32'(13 + 11 * slot));
    end

    note("registers: wrong size and misaligned accesses");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        error_expect(1'b0, slot_expect(1), '0, 3'(size));
        error_expect(1'b1, slot_expect(1), 32'd5, 3'(size));
        error_expect(1'b0, ENGINE_INFO, '0, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      error_expect(1'b0, slot_expect(2) + 32'(offset), '0);
      error_expect(1'b1, slot_expect(2) + 32'(offset), 32'd6);
      error_expect(1'b1, ERROR + 32'(offset), ERROR_ALL);
    end
    read_expect(slot_expect(1), 32'd24);
    read_expect(slot_expect(2), 32'd35);

    note("registers: unmapped offsets");
    unmapped = '{32'h00C, 32'h020, 32'h024, 32'h028, 32'h02C, 32'h040, 32'h04C,
                 32'h060, 32'h06C, 32'h070, 32'h100, 32'h400, 32'hFFC};
    foreach (unmapped[index]) begin
      error_expect(1'b0, unmapped[index], '0);
      error_expect(1'b1, unmapped[index], 32'd7);
    end

    note("registers: writes to read-only registers");
    error_expect(1'b1, ENGINE_INFO, 32'h0);
    error_expect(1'b1, STATUS, 32'hFFFF_FFFF);
    for (int slot = 0; slot < SLOTS; slot++) error_expect(1'b1, slot_count(slot), 32'h0000_1F05);
    read_expect(ENGINE_INFO, ENGINE_INFO_VALUE);
    read_expect(STATUS, 32'h0);
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_expect(slot_count(slot), 32'h0);
      read_expect(slot_expect(slot), 32'(13 + 11 * slot));
    end

    note("registers: haddr[31:12] is not decoded");
    read_expect(32'hFFFF_F000, ENGINE_INFO_VALUE);
    write_expect(32'h5A5A_5018, 32'd9);
    known_expect[2] = 9;
    read_expect(32'h0000_0018, 32'd9);
    read_expect(32'h8000_1018, 32'd9);

    note("registers: STATUS busy and SLOT_COUNT during a reduction");
    set_expect(2, 8);
    reduction = open_reduction(2, 1'b0);
    for (int rank = 0; rank < 3; rank++) send(reduction, 2, 2, rank, 1'b1, random_flit(PROFILE_MIXED));
    wait_issued();
    read_expect(STATUS, 32'h0000_0004);
    read_expect(slot_count(2), 32'h0000_0803);
    for (int rank = 3; rank < 8; rank++) send(reduction, rank % LINKS, 2, rank, 1'b1, random_flit(PROFILE_MIXED));
    wait_result(reduction);
    wait_issued();
    read_expect(STATUS, 32'h0);

    note("registers: abort of an idle slot disarms it, arm clears it");
    write_expect(slot_control(1), CONTROL_ABORT);
    read_expect(STATUS, 32'h0000_0200);
    read_expect(slot_control(1), 32'h0);
    write_expect(slot_control(1), CONTROL_ARM);
    read_expect(STATUS, 32'h0);
    exact_reduction(1, 4);

    note("registers: illegal slot sets ERROR bit 4 and irq");
    irq_allowed = 1'b1;
    send(null, 0, 6, 12, 1'b1, random_flit(PROFILE_MIXED));
    wait_issued();
    expect_error_bits(ERROR_ILLEGAL_SLOT, ERROR_ALL & ~ERROR_DISCARD);
    clear_errors();

    note("registers: discard sets ERROR bit 5, ERROR clears by writing 1");
    irq_allowed = 1'b1;
    write_expect(slot_control(3), CONTROL_ABORT);
    send(null, 3, 3, 4, 1'b1, random_flit(PROFILE_MIXED));
    wait_issued();
    expect_error_bits(ERROR_DISCARD, ERROR_ALL);
    write_expect(ERROR, 32'h0);
    read_expect(ERROR, ERROR_DISCARD);
    write_expect(ERROR, ERROR_ILLEGAL_SLOT | ERROR_COMPLETION | ERROR_OVERRUN);
    read_expect(ERROR, ERROR_DISCARD);
    wait_hclk(IRQ_CYCLES);
    if (irq !== 1'b1) fail("irq fell while ERROR bit 5 was still set");
    write_expect(ERROR, ERROR_DISCARD);
    read_expect(ERROR, 32'h0);
    wait_irq(1'b0);
    irq_allowed = 1'b0;
    write_expect(slot_control(3), CONTROL_ARM);
    read_expect(STATUS, 32'h0);
    exact_reduction(3, 2);
    wait_drained();
    read_expect(ERROR, 32'h0);
  endtask

  // Broken source rules and aborts
  task automatic test_protocol();
    Reduction               reduction;
    logic [RESULT_BITS-1:0] ones;

    grant_mode = GRANT_NONE;
    power_on(1'b0);
    for (int lane = 0; lane < LANES; lane++) ones[32 * lane +: 32] = 32'h3F80_0000;

    note("protocol: flit without a credit sets the overrun bit and is written nowhere");
    irq_allowed = 1'b1;
    set_expect(0, 8);
    reduction = open_reduction(0, 1'b0);
    for (int rank = 0; rank < 8; rank++) send(reduction, 0, 0, rank, 1'b1, random_flit(PROFILE_MIXED));
    while (queued(0) > 0 || credits[0] != 0) @(posedge clk);
    push_uncredited(0, head_of(1'b1, 0, 8), ones);
    while (queued(0) > 0) @(posedge clk);
    wait_clk(8);
    read_expect(STATUS, STATUS_STALL, STATUS_STALL);
    expect_error_bits(32'h0000_0001, ERROR_ALL);
    grant_mode = GRANT_ALWAYS;
    wait_result(reduction);
    wait_issued();
    clear_errors();

    note("protocol: SLOT_EXPECT rewritten while busy applies to the next reduction");
    set_expect(0, 6);
    reduction = open_reduction(0, 1'b0);
    for (int rank = 0; rank < 3; rank++) send(reduction, rank, 0, rank, 1'b1, random_flit(PROFILE_MIXED));
    wait_issued();
    read_expect(slot_count(0), 32'h0000_0603);
    set_expect(0, 2);
    read_expect(slot_count(0), 32'h0000_0603);
    for (int rank = 3; rank < 6; rank++) send(reduction, rank % LINKS, 0, rank, 1'b1, random_flit(PROFILE_MIXED));
    wait_result(reduction);
    exact_reduction(0, 2);
    wait_issued();
    read_expect(ERROR, 32'h0);

    note("protocol: second last flag from one rank");
    irq_allowed = 1'b1;
    set_expect(1, 4);
    reduction = open_reduction(1, 1'b1);
    send(reduction, 1, 1, 0, 1'b1, random_flit(PROFILE_MIXED));
    send(reduction, 1, 1, 1, 1'b1, random_flit(PROFILE_MIXED));
    send(reduction, 1, 1, 1, 1'b1, random_flit(PROFILE_MIXED));
    send(reduction, 1, 1, 2, 1'b1, random_flit(PROFILE_MIXED));
    wait_result(reduction);
    wait_issued();
    expect_error_bits(ERROR_COMPLETION, ERROR_ALL);
    clear_errors();
    exact_reduction(1, 4);

    note("protocol: contribution after the last flag");
    irq_allowed = 1'b1;
    set_expect(2, 3);
    reduction = open_reduction(2, 1'b1);
    send(reduction, 2, 2, 0, 1'b1, random_flit(PROFILE_MIXED));
    send(reduction, 2, 2, 0, 1'b0, random_flit(PROFILE_MIXED));
    send(reduction, 2, 2, 1, 1'b1, random_flit(PROFILE_MIXED));
    send(reduction, 2, 2, 2, 1'b1, random_flit(PROFILE_MIXED));
    wait_result(reduction);
    wait_issued();
    expect_error_bits(ERROR_COMPLETION, ERROR_ALL);
    clear_errors();
    exact_reduction(2, 3);

    note("protocol: one issue takes the count past the expected count");
    irq_allowed = 1'b1;
    set_expect(3, 1);
    reduction = open_reduction(3, 1'b1);
    for (int link = 0; link < 3; link++) send(reduction, link, 3, 10 + link, 1'b1, random_flit(PROFILE_MIXED));
    wait_result(reduction);
    wait_issued();
    expect_error_bits(ERROR_COMPLETION, ERROR_ALL);
    clear_errors();
    exact_reduction(3, 1);

    note("protocol: abort of a busy slot, late flits discarded until armed");
    irq_allowed = 1'b1;
    set_expect(0, 8);
    reduction = open_reduction(0, 1'b1);
    for (int rank = 0; rank < 3; rank++) send(reduction, 0, 0, rank, 1'b1, random_flit(PROFILE_MIXED));
    wait_issued();
    read_expect(STATUS, 32'h0000_0001, STATUS_DEFINED);
    write_expect(slot_control(0), CONTROL_ABORT);
    wait_result(reduction);
    read_expect(STATUS, 32'h0000_0100, STATUS_DEFINED);
    send(null, 0, 0, 3, 1'b1, random_flit(PROFILE_MIXED));
    send(null, 0, 0, 4, 1'b1, random_flit(PROFILE_MIXED));
    wait_issued();
    expect_error_bits(ERROR_DISCARD, ERROR_ALL & ~ERROR_COMPLETION);
    write_expect(slot_control(0), CONTROL_ARM);
    read_expect(STATUS, 32'h0, STATUS_DEFINED);
    clear_errors();
    exact_reduction(0, 8);

    note("protocol: abort and arm in one write of a busy slot");
    irq_allowed = 1'b1;
    set_expect(1, 4);
    reduction = open_reduction(1, 1'b1);
    send(reduction, 1, 1, 0, 1'b1, random_flit(PROFILE_MIXED));
    send(reduction, 1, 1, 1, 1'b1, random_flit(PROFILE_MIXED));
    wait_issued();
    write_expect(slot_control(1), CONTROL_ABORT | CONTROL_ARM);
    wait_result(reduction);
    read_expect(STATUS, 32'h0, STATUS_DEFINED);
    exact_reduction(1, 4);
    wait_issued();
    read_expect(ERROR, 32'h0, ERROR_ALL & ~ERROR_COMPLETION);
    write_expect(ERROR, ERROR_ALL);
    read_expect(ERROR, 32'h0);
    wait_irq(1'b0);
    irq_allowed = 1'b0;

    note("protocol: abort of an idle slot, discard until armed");
    irq_allowed = 1'b1;
    write_expect(slot_control(2), CONTROL_ABORT);
    read_expect(STATUS, 32'h0000_0400, STATUS_DEFINED);
    send(null, 2, 2, 0, 1'b1, random_flit(PROFILE_MIXED));
    wait_issued();
    expect_error_bits(ERROR_DISCARD, ERROR_ALL);
    write_expect(slot_control(2), CONTROL_ARM);
    clear_errors();
    exact_reduction(2, 3);

    note("protocol: illegal slots are discarded beside a legal flit");
    irq_allowed = 1'b1;
    set_expect(1, 4);
    reduction = open_reduction(1, 1'b0);
    send(null, 0, 4, 1, 1'b1, random_flit(PROFILE_MIXED));
    send(reduction, 1, 1, 0, 1'b1, random_flit(PROFILE_MIXED));
    send(null, 2, 7, 2, 1'b1, random_flit(PROFILE_MIXED));
    send(null, 3, 5, 3, 1'b0, random_flit(PROFILE_MIXED));
    for (int rank = 1; rank < 4; rank++) send(reduction, 1, 1, rank, 1'b1, random_flit(PROFILE_MIXED));
    wait_result(reduction);
    wait_issued();
    expect_error_bits(ERROR_ILLEGAL_SLOT, ERROR_ALL & ~ERROR_DISCARD);
    clear_errors();
    exact_reduction(1, 4);
    wait_drained();
    read_expect(ERROR, 32'h0);
  endtask

  // Compute reset alone in mid-traffic
  task automatic test_compute_reset();
    logic [31:0] data;
    int          response;

    power_on(1'b0);

    note("compute_reset: traffic on slots 0 to 2, slot 3 disarmed, SLOT_EXPECT changed");
    set_expect(3, 5);
    write_expect(slot_control(3), CONTROL_ABORT);
    active_generators = 1;
    fork
      workload_traffic(1000, 0, 3, PROFILE_MIXED);
    join_none
    wait_clk(200);

    note("compute_reset: egress credits stopped, results waiting, queues filling");
    grant_mode = GRANT_NONE;
    while (unused_credits > 0) @(posedge clk);
    wait_clk(60);
    read_expect(STATUS, STATUS_STALL | 32'h0000_0800, STATUS_STALL | 32'h0000_0F00);
    if (pending[0].size() + pending[1].size() + pending[2].size() == 0) fail("no results waiting before the compute reset");
    for (int link = 0; link < LINKS; link++) begin
      if (credits[link] != 0) fail($sformatf("link %0d router still holds %0d credits while the engine stalls", link, credits[link]));
    end

    note("compute_reset: rst_n alone for the minimum length, links reset with it");
    grant_mode = GRANT_ALWAYS;
    bus_lock();
    compute_reset(random_offset());

    // Traffic and first access
    fork
      begin
        @(posedge hclk);
        ahb.transfer(1'b0, slot_expect(3), '0, 3'd2, data, response);
        bus_unlock();
      end
      begin
        @(posedge clk);
        for (int link = 0; link < LINKS; link++) starved_cycles[link] = 0;
        rate_check = 1'b1;
        wait_generators();
        active_generators = 1;
        workload_traffic(12, 0, SLOTS, PROFILE_MIXED);
      end
    join
    if (response == RESPONSE_OKAY && data !== 32'(EXPECT_RESET)) begin
      fail($sformatf("first access after the compute reset read SLOT_EXPECT[3] = 0x%08h with OKAY", data));
    end
    if (response != RESPONSE_OKAY && response != RESPONSE_ERROR) begin
      fail($sformatf("first access after the compute reset got %s", response_name(response)));
    end
    note($sformatf("compute_reset: access in the first hclk cycle got %s", response_name(response)));

    note("compute_reset: every link at full rate from the first credits");
    wait_drained();
    rate_check = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      if (starved_cycles[link] > 0) fail($sformatf("link %0d waited %0d cycles for a credit after the compute reset", link, starved_cycles[link]));
    end

    note("compute_reset: registers back at reset values, slot 3 armed again");
    wait_compute_ready();
    check_reset_registers(~STATUS_STALL);
    exact_reduction(3, 4);

    note("compute_reset: a second reset with results leaving");
    set_expect(3, EXPECT_RESET);
    active_generators = 1;
    fork
      workload_traffic(1000, 0, SLOTS, PROFILE_MIXED);
    join_none
    wait_clk(150 + random_below(40));
    compute_reset(random_offset());
    wait_generators();
    wait_clk(1);
    active_generators = 1;
    workload_traffic(8, 0, SLOTS, PROFILE_MIXED);
    wait_drained();
    wait_compute_ready();
    check_reset_registers(~STATUS_STALL);
    note($sformatf("compute_reset: %0d results exact", results_received));
  endtask

  // Measure a register read
  task automatic measure_access(output int length);
    logic [31:0] data;
    int          response;
    longint      start;
    bus_lock();
    start = fabric_cycle;
    ahb.transfer(1'b0, slot_expect(3), '0, 3'd2, data, response);
    length = int'(fabric_cycle - start);
    bus_unlock();
    if (response != RESPONSE_OKAY) fail($sformatf("read of SLOT_EXPECT[3] got %s", response_name(response)));
  endtask

  // Fabric reset alone over each cycle of an access
  task automatic test_fabric_reset();
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          response;
    int          after_response;
    int          length;
    logic        done;
    int          results_before;

    power_on(1'b0);
    active_generators = 1;
    fork
      workload_traffic(100000, 0, 3, PROFILE_MIXED);
    join_none
    measure_access(length);
    note($sformatf("fabric_reset: a register read takes %0d hclk cycles, sweeping hresetn over it", length));

    for (int write = 0; write < 2; write++) begin
      for (int phase = 0; phase <= length + 1; phase++) begin
        old_value = 32'(2 + phase);
        new_value = 32'(33 + phase);
        set_expect(3, int'(old_value));
        results_before = results_received;

        // Access cut by hresetn
        bus_lock();
        done = 1'b0;
        fork
          begin
            ahb.transfer(1'(write), slot_expect(3), new_value, 3'd2, data, response);
            done = 1'b1;
          end
        join_none
        repeat (phase) @(posedge hclk);
        fabric_reset(random_offset());
        if (!done) fail("access still running at the end of the fabric reset");
        if (response == RESPONSE_TIMEOUT) fail("access hung before the fabric reset");
        if (response == RESPONSE_ERROR) fail("access got ERROR with the compute side ready");
        if (response == RESPONSE_OKAY && write == 0 && data !== old_value) begin
          fail($sformatf("read before the fabric reset gave 0x%08h, expected 0x%08h", data, old_value));
        end

        // Access in the first cycle after hresetn rises
        ahb.transfer(1'b0, slot_expect(3), '0, 3'd2, after, after_response);
        bus_unlock();
        if (after_response != RESPONSE_OKAY) begin
          fail($sformatf("access in the first cycle after hresetn rose got %s", response_name(after_response)));
        end
        if (write == 0 || (response == RESPONSE_OKAY)) begin
          if (after !== (write == 0 ? old_value : new_value)) begin
            fail($sformatf("SLOT_EXPECT[3] read 0x%08h after the fabric reset, expected 0x%08h", after,
                           write == 0 ? old_value : new_value));
          end
        end else if (after !== old_value && after !== new_value) begin
          fail($sformatf("SLOT_EXPECT[3] read 0x%08h after a write cut by the fabric reset, expected 0x%08h or 0x%08h",
                         after, old_value, new_value));
        end
        known_expect[3] = int'(after);
        if (results_received == results_before) fail("no results left during the fabric reset");
      end
      note($sformatf("fabric_reset: hresetn swept over every cycle of a register %s", access_name(1'(write))));
    end

    stop_traffic = 1'b1;
    wait_generators();
    stop_traffic = 1'b0;
    wait_drained();
    for (int slot = 0; slot < 3; slot++) read_expect(slot_expect(slot), 32'(EXPECT_RESET));

    note("fabric_reset: ERROR survives a fabric reset and irq returns");
    irq_allowed = 1'b1;
    send(null, 1, 5, 0, 1'b1, random_flit(PROFILE_MIXED));
    wait_issued();
    expect_error_bits(ERROR_ILLEGAL_SLOT, ERROR_ALL & ~ERROR_DISCARD);
    bus_lock();
    fabric_reset(random_offset());
    bus_unlock();
    wait_irq(1'b1);
    read_expect(ERROR, ERROR_ILLEGAL_SLOT, ERROR_ALL & ~ERROR_DISCARD);
    clear_errors();
    exact_reduction(3, 4);
    wait_drained();
    note($sformatf("fabric_reset: %0d results exact", results_received));
  endtask

  // Compute reset alone over each cycle of an access.
  // The sweep starts before the address phase, because the reset takes a few cycles to act.
  localparam int BRIDGE_LEAD = 5;

  task automatic test_bridge_reset();
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] old_value;
    int          response;
    int          after_response;
    int          length;
    int          okay_count;

    power_on(1'b0);
    measure_access(length);
    note($sformatf("bridge_reset: a register read takes %0d hclk cycles, sweeping rst_n over it", length));

    for (int write = 0; write < 2; write++) begin
      okay_count = 0;
      for (int phase = -BRIDGE_LEAD; phase <= length + 1; phase++) begin
        old_value = 32'(3 + BRIDGE_LEAD + phase);
        set_expect(3, int'(old_value));

        // Access cut by rst_n, which may also come first
        bus_lock();
        fork
          begin
            repeat (phase < 0 ? -phase : 0) @(posedge hclk);
            ahb.transfer(1'(write), slot_expect(3), 32'(40 + phase), 3'd2, data, response);
          end
          begin
            repeat (phase > 0 ? phase : 0) @(posedge hclk);
            compute_reset(random_offset());
          end
        join
        if (response == RESPONSE_TIMEOUT) fail("access hung across the compute reset");
        if (response == RESPONSE_OKAY && write == 0 && data !== old_value) begin
          fail($sformatf("read cut by the compute reset gave 0x%08h with OKAY, expected 0x%08h", data, old_value));
        end
        if (response == RESPONSE_OKAY) okay_count++;

        // Access right after the compute reset
        @(posedge hclk);
        ahb.transfer(1'b0, slot_expect(3), '0, 3'd2, after, after_response);
        bus_unlock();
        if (after_response == RESPONSE_OKAY && after !== 32'(EXPECT_RESET)) begin
          fail($sformatf("access right after the compute reset read 0x%08h with OKAY", after));
        end
        if (after_response != RESPONSE_OKAY && after_response != RESPONSE_ERROR) begin
          fail($sformatf("access right after the compute reset got %s", response_name(after_response)));
        end
        wait_compute_ready();
        read_expect(slot_expect(3), 32'(EXPECT_RESET));
        read_expect(ERROR, 32'h0);
      end
      note($sformatf("bridge_reset: rst_n swept over every cycle of a register %s, %0d of %0d ended with OKAY",
                     access_name(1'(write)), okay_count, length + 2 + BRIDGE_LEAD));
    end

    check_reset_registers(~STATUS_STALL);
    exact_reduction(0, 4);
    exact_reduction(3, 2);
    wait_drained();
  endtask

  // Both resets together from a random state
  task automatic test_both_resets();
    logic [31:0] data;
    int          response;
    real         offset;

    power_on(1'b0);
    for (int round = 0; round < 4; round++) begin
      note($sformatf("both_resets: round %0d, random traffic and register accesses", round));
      pause_percent = 10;
      grant_mode = chance(50) ? GRANT_RANDOM : GRANT_ALWAYS;
      active_generators = 5;
      fork
        slot_traffic(0, 1000, 12, PROFILE_MIXED);
        slot_traffic(1, 1000, 12, PROFILE_MIXED);
        slot_traffic(2, 1000, 12, PROFILE_MIXED);
        slot_traffic(3, 1000, 12, PROFILE_MIXED);
        register_traffic();
      join_none
      wait_clk(150 + random_below(450));

      // Assert both at one random instant
      offset = random_offset();
      fork
        compute_reset(offset);
        fabric_reset(offset);
      join
      wait_generators();
      pause_percent = 0;
      grant_mode = GRANT_ALWAYS;

      // First access after both resets
      bus_access(1'b0, ENGINE_INFO, '0, 3'd2, data, response);
      if (response == RESPONSE_OKAY && data !== ENGINE_INFO_VALUE) fail($sformatf("ENGINE_INFO read 0x%08h", data));
      if (response != RESPONSE_OKAY && response != RESPONSE_ERROR) begin
        fail($sformatf("first access after both resets got %s", response_name(response)));
      end
      note($sformatf("both_resets: round %0d, first access got %s", round, response_name(response)));
      wait_compute_ready();
      check_reset_registers(~STATUS_STALL);
      for (int slot = 0; slot < SLOTS; slot++) exact_reduction(slot, 1 + random_below(8));
      wait_drained();
    end
    note($sformatf("both_resets: %0d results exact", results_received));
  endtask

  // Full link queues at every read offset
  localparam int WRAP_FLITS = CREDITS;

  // Draw a flit whose every lane differs from the same lane of the earlier ones
  function automatic logic [RESULT_BITS-1:0] distinct_flit(input logic [RESULT_BITS-1:0] earlier [$]);
    logic [RESULT_BITS-1:0] data;
    logic                   clash;
    do begin
      data = random_flit(PROFILE_WORKLOAD);
      clash = 1'b0;
      foreach (earlier[index]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (data[32 * lane +: 32] == earlier[index][32 * lane +: 32]) clash = 1'b1;
        end
      end
    end while (clash);
    return data;
  endfunction

  task automatic wait_link_credits(input int link);
    int waited = 0;
    while (credits[link] != CREDITS && waited < DRAIN_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (credits[link] != CREDITS) fail($sformatf("link %0d router holds %0d credits, expected %0d", link, credits[link], CREDITS));
  endtask

  task automatic test_queue_wrap();
    Reduction               reduction [SLOTS];
    Reduction               single;
    logic [RESULT_BITS-1:0] burst [$];
    int                     read_offset [LINKS];
    int                     slot;
    int                     results_before;

    // Keep every egress credit back from reset, so that the stall is high
    grant_mode = GRANT_COUNTED;
    power_on(1'b0);
    for (slot = 0; slot < SLOTS; slot++) set_expect(slot, 1);
    for (int link = 0; link < LINKS; link++) read_offset[link] = 0;

    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("queue_wrap: link %0d, a full queue at read offsets 0 to %0d", link, CREDITS - 1));
      for (int offset = 0; offset < CREDITS; offset++) begin

        // Move the read pointer with single-flit reductions
        while (read_offset[link] != offset) begin
          grant_credits(1);
          single = open_reduction(offset % SLOTS, 1'b0);
          send(single, link, offset % SLOTS, 7, 1'b1, random_flit(PROFILE_WORKLOAD));
          wait_result(single);
          read_offset[link] = (read_offset[link] + 1) % CREDITS;
        end

        // Check that the engine is left with no egress credit
        wait_link_credits(link);
        wait_clk(2);
        if (unused_credits != 0) fail($sformatf("engine still holds %0d egress credits", unused_credits));
        read_expect(STATUS, STATUS_STALL, STATUS_STALL);

        // Fill the queue, the first flit completing its slot alone
        burst.delete();
        for (int index = 0; index < WRAP_FLITS; index++) burst.push_back(distinct_flit(burst));
        for (int index = 0; index < SLOTS; index++) reduction[index] = open_reduction((offset + index) % SLOTS, 1'b0);
        send(reduction[0], link, reduction[0].slot, 0, 1'b1, burst[0]);
        send(reduction[1], link, reduction[1].slot, 1, 1'b0, burst[1]);
        send(reduction[1], link, reduction[1].slot, 1, 1'b1, burst[2]);
        send(reduction[2], link, reduction[2].slot, 2, 1'b0, burst[3]);
        send(reduction[2], link, reduction[2].slot, 2, 1'b1, burst[4]);
        send(reduction[3], link, reduction[3].slot, 3, 1'b0, burst[5]);
        send(reduction[3], link, reduction[3].slot, 3, 1'b0, burst[6]);
        send(reduction[3], link, reduction[3].slot, 3, 1'b1, burst[7]);

        // Hold the full queue under the stall
        results_before = results_received;
        while (queued(link) > 0) @(posedge clk);
        wait_clk(4 + random_below(4));
        if (credits[link] != 0) fail($sformatf("link %0d router got a credit back while the engine stalls", link));
        if (results_received != results_before) fail("a result left while the engine held no egress credit");

        // Release the results
        grant_credits(SLOTS);
        for (int index = 0; index < SLOTS; index++) wait_result(reduction[index]);
        read_offset[link] = (read_offset[link] + WRAP_FLITS) % CREDITS;
      end
    end
    wait_drained();
    note($sformatf("queue_wrap: %0d results exact", results_received));
  endtask

  // Cycles in a row with a flit on every streaming link
  logic [LINKS-1:0] stream_links = '0;
  int               stream_run = 0;

  always @(posedge clk) begin
    if (stream_links != '0 && (ing_valid & stream_links) == stream_links) stream_run <= stream_run + 1;
    else stream_run <= 0;
  end

  localparam int ABORT_ROUNDS = 6;
  localparam int STREAM_FLITS = 64;
  localparam int ABORT_EXPECT = 8;
  // A result leaves 13 cycles after the flit that completes it is at the pins, so a stream
  // flit on every link from 16 cycles before the aborted result keeps a stream beat in
  // the issue stage in the cycle before the abort issues.
  localparam int STREAM_BEFORE_RESULT = 16;

  task automatic test_abort_traffic();
    Reduction               aborted;
    Reduction               stream;
    logic [RESULT_BITS-1:0] earlier [$];
    int                     slot;
    int                     other;
    int                     link;
    int                     phase;
    int                     run_at_result;
    int                     waited;

    power_on(1'b0);

    for (int round = 0; round < ABORT_ROUNDS; round++) begin
      slot = round % SLOTS;
      other = (slot + 1 + round % (SLOTS - 1)) % SLOTS;
      link = round % LINKS;
      phase = 4 + 3 * round + random_below(3);
      note($sformatf("abort_traffic: round %0d, abort of slot %0d (link %0d) %0d cycles into a stream on slot %0d",
                     round, slot, link, phase, other));

      // Issue part of a reduction on the slot to abort
      irq_allowed = 1'b1;
      set_expect(slot, ABORT_EXPECT);
      aborted = open_reduction(slot, 1'b1);
      earlier.delete();
      for (int index = 0; index < 3; index++) earlier.push_back(distinct_flit(earlier));
      send(aborted, link, slot, 5, 1'b0, earlier[0]);
      send(aborted, link, slot, 5, 1'b1, earlier[1]);
      send(aborted, link, slot, 6, 1'b1, earlier[2]);
      wait_issued();
      read_expect(slot_count(slot), {16'h0, 8'(ABORT_EXPECT), 8'h02});

      // Stream another slot on the other three links, one flit a cycle each
      set_expect(other, LINKS - 1);
      stream = open_reduction(other, 1'b0);
      stream_links = '1;
      stream_links[link] = 1'b0;
      for (int index = 0; index < STREAM_FLITS; index++) begin
        for (int source = 0; source < LINKS; source++) begin
          if (source != link) begin
            send(stream, source, other, 16 + source, index == STREAM_FLITS - 1, random_flit(PROFILE_WORKLOAD));
          end
        end
      end

      // Abort in mid-stream
      wait_clk(phase);
      write_expect(slot_control(slot), CONTROL_ABORT);
      waited = 0;
      while (!aborted.done && waited < RESULT_TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      run_at_result = stream_run;
      if (!aborted.done) fail($sformatf("aborted result %0d on slot %0d missing", aborted.tag, slot));
      if (stream.done) fail($sformatf("stream on slot %0d ended before the aborted result left", other));

      // The abort must have issued between two stream beats
      if (run_at_result < STREAM_BEFORE_RESULT) begin
        fail($sformatf("aborted result left after only %0d cycles of unbroken stream, %0d needed",
                       run_at_result, STREAM_BEFORE_RESULT));
      end
      wait_result(stream);
      stream_links = '0;
      wait_issued();
      note($sformatf("abort_traffic: aborted result exact with 3 flits, stream unbroken for %0d cycles before it",
                     run_at_result));

      // Completion error only, slot left disarmed
      expect_error_bits(ERROR_COMPLETION, ERROR_ALL);
      read_expect(STATUS, 32'h0000_0100 << slot, STATUS_DEFINED);
      write_expect(slot_control(slot), CONTROL_ARM);
      read_expect(STATUS, 32'h0, STATUS_DEFINED);
      clear_errors();
      exact_reduction(slot, 4);
    end

    wait_drained();
    read_expect(ERROR, 32'h0);
    note($sformatf("abort_traffic: %0d results exact", results_received));
  endtask

  // Scheduler wait
  // After 32 choices in a row by age that leave a head waiting, the next choice
  // is round-robin, and that search reaches every link within four choices.
  localparam int AGE_CHOICES = 32;
  localparam int WAIT_LIMIT = LINKS * (AGE_CHOICES + 1);

  // Result latency
  // The 14-cycle bound holds only where no other slot competes. Elsewhere a result
  // is held to what the interface gives without the stall: 13 cycles, plus up to
  // 132 choices for each of the CREDITS entries up to and including its last flit.
  localparam int FREE_LATENCY = 13;
  localparam int SUSTAINED_LATENCY = 14;
  localparam int CONTENDED_LATENCY = FREE_LATENCY + CREDITS * WAIT_LIMIT;

  task automatic check_latency(input string name);
    if (egress_dry > 0) fail($sformatf("%s: the engine held no egress credit in %0d cycles", name, egress_dry));
    if (max_latency < 0 && contended_latency < 0) fail($sformatf("%s: no result latency measured", name));
    if (max_latency > SUSTAINED_LATENCY) begin
      fail($sformatf("%s: a result left %0d cycles after its last flit with no slot competing, %0d allowed",
                     name, max_latency, SUSTAINED_LATENCY));
    end
    if (contended_latency > CONTENDED_LATENCY) begin
      fail($sformatf("%s: a result left %0d cycles after its last flit, %0d allowed where slots compete",
                     name, contended_latency, CONTENDED_LATENCY));
    end
  endtask

  // Sustained workload with one flit a rank
  localparam int SUSTAINED_REDUCTIONS = 132;
  localparam int SUSTAINED_CYCLES = 2000;
  localparam int LATE_LINK = 1;
  localparam int LATE_CYCLES = 3;
  localparam real OUT_OF_STEP_RATE = 63.5;
  localparam int SKIP_PERCENT = 1;
  localparam real SKIP_SHARE = 0.98;

  task automatic sustained_workload(input string name, input logic [LINKS-1:0] late_links, input int late_cycles,
                                    input int skip_percent, input int contended, output real taken, output real offered);
    longint window;

    // Hold the late links from before reset, since the hold acts one edge after it is set.
    // Skipping starts after reset, so that a chained run draws the same numbers as a run alone.
    held = late_links;
    power_on(1'b0);
    pause_percent = skip_percent;
    note($sformatf("%s: %0d reductions of 64 ranks, one flit a rank, slots in turn", name, SUSTAINED_REDUCTIONS));
    measuring = 1'b1;
    contended_opens = contended;
    active_generators = 1;

    // Queue the first reductions between edges so that every router sees them at one edge
    @(negedge clk);
    fork
      workload_traffic(SUSTAINED_REDUCTIONS, 0, SLOTS, PROFILE_WORKLOAD, 1'b0);
      if (late_links != '0) begin
        repeat (late_cycles - 1) @(posedge clk);
        @(negedge clk);
        held = '0;
      end
    join
    while (queued(0) + queued(1) + queued(2) + queued(3) > 0) @(posedge clk);
    wait_clk(2);
    measuring = 1'b0;
    wait_drained();
    pause_percent = 0;

    // Measure from the first to the last flit.
    // A router cycle without a credit counts as offered, because the router would have sent in it.
    window = last_flit_cycle - first_flit_cycle + 1;
    taken = real'(16 * measured_flits) / real'(window);
    offered = real'(16 * (measured_flits + measured_starved)) / real'(window);
    note($sformatf("%s: %0d results exact, %0d flits from cycle %0d to %0d, %0d router cycles without a credit",
                   name, results_received, measured_flits, first_flit_cycle, last_flit_cycle, measured_starved));
    note($sformatf("%s: %0.3f operands a cycle taken, %0.3f offered", name, taken, offered));
    if (max_latency >= 0) note($sformatf("%s: last flit to result at most %0d cycles with no slot competing", name, max_latency));
    if (contended_latency >= 0) note($sformatf("%s: last flit to result at most %0d cycles where slots compete", name, contended_latency));
  endtask

  task automatic check_sustained(input string name, input logic [LINKS-1:0] late_links, input int late_cycles);
    longint offset;
    for (int link = 0; link < LINKS && late_links != '0; link++) begin
      offset = link_first_cycle[link] - first_flit_cycle;
      if (offset != (late_links[link] ? late_cycles : 0)) begin
        fail($sformatf("link %0d sent its first flit %0d cycles after the first one, %0d intended", link, offset,
                       late_links[link] ? late_cycles : 0));
      end
    end
    if (last_flit_cycle - first_flit_cycle + 1 < SUSTAINED_CYCLES) begin
      fail($sformatf("traffic lasted %0d cycles, %0d needed", last_flit_cycle - first_flit_cycle + 1, SUSTAINED_CYCLES));
    end
    check_latency(name);
  endtask

  // The late link catches up within the first reduction, the only one that
  // competes with another slot, so the 14-cycle bound holds from the second on.
  task automatic test_out_of_step();
    real taken;
    real offered;
    sustained_workload("out_of_step", 4'(1) << LATE_LINK, LATE_CYCLES, 0, 1, taken, offered);
    $display("FIGURE out_of_step_operands_per_cycle %0.3f", taken);
    $display("FIGURE out_of_step_latency_cycles %0d", max_latency);
    if (taken < OUT_OF_STEP_RATE) begin
      fail($sformatf("%0.3f operands a cycle with link %0d starting %0d cycles late, %0.1f needed",
                     taken, LATE_LINK, LATE_CYCLES, OUT_OF_STEP_RATE));
    end
    if (max_latency < 0) fail("out_of_step: no result latency measured after the first reduction");
    check_sustained("out_of_step", 4'(1) << LATE_LINK, LATE_CYCLES);
  endtask

  task automatic test_skipped_cycles();
    real taken;
    real offered;
    sustained_workload("skipped_cycles", '0, 0, SKIP_PERCENT, SUSTAINED_REDUCTIONS, taken, offered);
    $display("FIGURE skipped_cycles_offered_per_cycle %0.3f", offered);
    $display("FIGURE skipped_cycles_taken_per_cycle %0.3f", taken);
    $display("FIGURE skipped_cycles_latency_cycles %0d", contended_latency);
    if (taken < SKIP_SHARE * offered) begin
      fail($sformatf("%0.3f operands a cycle taken of %0.3f offered, %0.1f%% needed", taken, offered, 100.0 * SKIP_SHARE));
    end
    check_sustained("skipped_cycles", '0, 0);
  endtask

  // One link silent in mid-reduction
  localparam int PAUSE_REDUCTIONS = 44;
  localparam int LINK_SOURCES = 64 / LINKS;
  localparam int SOURCE_FLITS = 4;
  localparam int LINK_FLITS = LINK_SOURCES * SOURCE_FLITS;
  localparam int PAUSE_LINK = 3;
  localparam int PAUSE_REDUCTION = 2;
  localparam int PAUSE_AFTER = 32;
  localparam int PAUSE_CYCLES = 33;
  localparam int PAUSE_SETTLE = 300;
  localparam int PAUSE_WINDOW = 2000;
  localparam real PAUSE_RATE = 63.0;

  typedef struct {
    logic [9:0]             head;
    logic [RESULT_BITS-1:0] data;
    int                     tag;
    logic                   final_flit;
  } held_flit_t;

  held_flit_t held_back [$];
  logic       holding_back = 1'b0;

  // Send reductions of 64 sources with four flits each, holding back the paused link's flits from its set point
  task automatic pause_traffic();
    Reduction               reduction;
    logic [RESULT_BITS-1:0] data;
    logic                   last;
    int                     slot;
    int                     rank;
    int                     waited;

    for (int number = 0; number < PAUSE_REDUCTIONS; number++) begin
      slot = number % SLOTS;

      // Start a slot's next reduction only after its result has left
      waited = 0;
      while (pending[slot].size() > 0 && waited < RESULT_TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      if (pending[slot].size() > 0) fail($sformatf("result %0d on slot %0d missing", pending[slot][0].tag, slot));

      reduction = open_reduction(slot, 1'b0);
      for (int link = 0; link < LINKS; link++) begin
        for (int index = 0; index < LINK_FLITS; index++) begin
          rank = LINKS * (index % LINK_SOURCES) + link;
          last = index >= LINK_FLITS - LINK_SOURCES;
          data = random_flit(PROFILE_WORKLOAD);
          if (link == PAUSE_LINK && number == PAUSE_REDUCTION && index == PAUSE_AFTER) holding_back = 1'b1;
          if (link == PAUSE_LINK && holding_back) begin
            reduction.add(data);
            held_back.push_back('{head: head_of(last, slot, rank), data: data, tag: reduction.tag, final_flit: last});
          end else begin
            send(reduction, link, slot, rank, last, data);
          end
        end
      end
    end
    active_generators--;
  endtask

  // Release the held-back flits so that the link is silent for exactly 33 cycles.
  // The router sends at the edge after a push, so the push comes after the 33rd edge.
  task automatic release_paused_link();
    held_flit_t flit;
    int         waited;
    int         sent;

    waited = 0;
    while ((!holding_back || queued(PAUSE_LINK) > 0) && waited < RESULT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (queued(PAUSE_LINK) > 0) fail($sformatf("link %0d never reached its pause", PAUSE_LINK));
    sent = PAUSE_REDUCTION * LINK_FLITS + PAUSE_AFTER;
    repeat (PAUSE_CYCLES) @(posedge clk);
    @(negedge clk);
    while (held_back.size() > 0) begin
      flit = held_back.pop_front();
      push_flit(PAUSE_LINK, flit.head, flit.data, flit.tag, flit.final_flit);
    end
    holding_back = 1'b0;

    // Open the rate window from the first flit after the pause
    waited = 0;
    while (link_flits[PAUSE_LINK] <= sent && waited < RESULT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (link_flits[PAUSE_LINK] <= sent) fail($sformatf("link %0d did not send after its pause", PAUSE_LINK));
    window_start = link_last_cycle[PAUSE_LINK] + PAUSE_SETTLE;
    note($sformatf("pause: link %0d sends again, rate window from cycle %0d", PAUSE_LINK, window_start));
  endtask

  task automatic test_pause();
    longint window;
    real    operands;

    power_on(1'b0);
    note($sformatf("pause: %0d reductions of 64 sources with %0d flits each, slots in turn, link %0d silent for %0d cycles after its flit %0d of reduction %0d",
                   PAUSE_REDUCTIONS, SOURCE_FLITS, PAUSE_LINK, PAUSE_CYCLES, PAUSE_AFTER, PAUSE_REDUCTION));
    measuring = 1'b1;
    contended_opens = PAUSE_REDUCTIONS;
    active_generators = 1;

    // Queue the first reductions between edges so that every router sees them at one edge
    @(negedge clk);
    fork
      pause_traffic();
      release_paused_link();
    join
    while (queued(0) + queued(1) + queued(2) + queued(3) > 0) @(posedge clk);
    wait_clk(2);
    measuring = 1'b0;
    wait_drained();

    window = window_last - window_start + 1;
    operands = real'(16 * window_flits) / real'(window);
    note($sformatf("pause: %0d results exact, %0d flits from cycle %0d to %0d, %0d router cycles without a credit",
                   results_received, measured_flits, first_flit_cycle, last_flit_cycle, measured_starved));
    note($sformatf("pause: link %0d silent for %0d cycles after its flit %0d",
                   PAUSE_LINK, link_gap[PAUSE_LINK] - 1, link_gap_after[PAUSE_LINK]));
    note($sformatf("pause: %0.3f operands a cycle from cycle %0d to %0d, %0d router cycles without a credit there",
                   operands, window_start, window_last, window_starved));
    note($sformatf("pause: last flit to result at most %0d cycles", contended_latency));
    $display("FIGURE pause_operands_per_cycle %0.3f", operands);
    $display("FIGURE pause_latency_cycles %0d", contended_latency);

    // Check the pause at the pins, then the rate after it
    if (link_gap_after[PAUSE_LINK] != PAUSE_REDUCTION * LINK_FLITS + PAUSE_AFTER || link_gap[PAUSE_LINK] != PAUSE_CYCLES + 1) begin
      fail($sformatf("link %0d was silent for %0d cycles after its flit %0d, %0d after flit %0d intended", PAUSE_LINK,
                     link_gap[PAUSE_LINK] - 1, link_gap_after[PAUSE_LINK], PAUSE_CYCLES,
                     PAUSE_REDUCTION * LINK_FLITS + PAUSE_AFTER));
    end
    if (window < PAUSE_WINDOW) fail($sformatf("rate window of %0d cycles after the pause, %0d needed", window, PAUSE_WINDOW));
    if (operands < PAUSE_RATE) begin
      fail($sformatf("%0.3f operands a cycle from %0d cycles after the pause, %0.1f needed", operands, PAUSE_SETTLE, PAUSE_RATE));
    end
    check_latency("pause");
  endtask

  // Probed flits
  // A flit that issues at once has its credit back 5 cycles after the pins, so
  // every cycle beyond that is one choice that passed over it.
  localparam int CREDIT_DELAY = 5;
  localparam int OPEN_RUN_FLITS = 400;

  logic [LINKS-1:0] probe_links = '0;
  longint           probe_arrival [LINKS];
  longint           probe_credit [LINKS];
  int               probe_issues [LINKS];

  // Count the cycles with any credit back, one for each issue, while a flit waits
  always @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (rst_n && probe_links[link]) begin
        if (probe_arrival[link] < 0) begin
          if (ing_valid[link]) probe_arrival[link] = cycle;
        end else if (probe_credit[link] < 0) begin
          if (ing_credit[link]) probe_credit[link] = cycle;
          else if (cycle >= probe_arrival[link] + CREDIT_DELAY && ing_credit != '0) probe_issues[link]++;
        end
      end
    end
  end

  task automatic probe_start(input logic [LINKS-1:0] links);
    for (int link = 0; link < LINKS; link++) begin
      probe_arrival[link] = -1;
      probe_credit[link] = -1;
      probe_issues[link] = 0;
    end
    probe_links = links;
  endtask

  task automatic probe_wait();
    int   waited = 0;
    logic done;
    do begin
      @(posedge clk);
      waited++;
      done = 1'b1;
      for (int link = 0; link < LINKS; link++) begin
        if (probe_links[link] && probe_credit[link] < 0) done = 1'b0;
      end
    end while (!done && waited < RESULT_TIMEOUT);
    if (!done) fail("a probed flit got no credit back");
    @(posedge clk);
    probe_links = '0;
  endtask

  // Choices that pass over a flit taken by the given round-robin choice after it arrives
  function automatic int turn_wait(input int turn);
    return turn * (AGE_CHOICES + 1) - 1;
  endfunction

  // Check each wait against the scheduling rule and the 132-choice limit
  task automatic check_waits(input logic [LINKS-1:0] links, input int expected [LINKS], output int longest);
    int waited;
    longest = -1;
    for (int link = 0; link < LINKS; link++) begin
      if (links[link]) begin
        waited = int'(probe_credit[link] - probe_arrival[link]) - CREDIT_DELAY;
        note($sformatf("starvation: link %0d flit at the pins in cycle %0d, credit in cycle %0d, %0d issues waited",
                       link, probe_arrival[link], probe_credit[link], waited));
        if (probe_issues[link] != waited) begin
          fail($sformatf("link %0d waited %0d cycles but saw %0d issues, so a cycle passed without an issue",
                         link, waited, probe_issues[link]));
        end
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("link %0d credit %0d cycles after its flit, at most %0d allowed (%0d choices)",
                         link, waited + CREDIT_DELAY, WAIT_LIMIT + CREDIT_DELAY, WAIT_LIMIT));
        end
        if (waited != expected[link]) begin
          fail($sformatf("link %0d flit waited %0d choices, %0d expected from the age and round-robin choices",
                         link, waited, expected[link]));
        end
        if (waited > longest) longest = waited;
      end
    end
  endtask

  task automatic test_starvation();
    Reduction run;
    Reduction single [LINKS];
    int       expected [LINKS];
    int       longest;
    int       overall;

    power_on(1'b0);
    for (int slot = 0; slot < SLOTS; slot++) set_expect(slot, 1);

    // Push probed flits between edges so that they reach the pins at one edge
    note("starvation: a lone flit on the idle engine has its credit back 5 cycles after the pins");
    single[2] = open_reduction(1, 1'b0);
    probe_start(4'b0100);
    @(negedge clk);
    send(single[2], 2, 1, 9, 1'b1, random_flit(PROFILE_WORKLOAD));
    probe_wait();
    if (probe_credit[2] - probe_arrival[2] != CREDIT_DELAY) begin
      fail($sformatf("lone flit had its credit back %0d cycles after the pins, %0d expected",
                     probe_credit[2] - probe_arrival[2], CREDIT_DELAY));
    end
    wait_result(single[2]);

    note($sformatf("starvation: %0d flits for slot 0 on link 0 without the last flag keep slot 0 open", OPEN_RUN_FLITS));
    run = open_reduction(0, 1'b0);
    @(negedge clk);
    for (int index = 0; index < OPEN_RUN_FLITS; index++) send(run, 0, 0, 0, 1'b0, random_flit(PROFILE_WORKLOAD));
    wait_clk(64);

    // Round-robin last took link 0 for the run's first flit, and link 1 is empty,
    // so the first round-robin choice takes link 2.
    note("starvation: one flit for slot 1 on link 2");
    single[2] = open_reduction(1, 1'b0);
    expected = '{default: 0};
    expected[2] = turn_wait(1);
    probe_start(4'b0100);
    @(negedge clk);
    send(single[2], 2, 1, 9, 1'b1, random_flit(PROFILE_WORKLOAD));
    probe_wait();
    check_waits(4'b0100, expected, overall);
    wait_result(single[2]);

    // Round-robin last took link 2, so its next four choices take links 3, 0, 1
    // and 2, and link 2 waits for 131 choices.
    note("starvation: flits for slots 1, 2 and 3 on links 1, 2 and 3 in one cycle");
    for (int link = 1; link < LINKS; link++) single[link] = open_reduction(link, 1'b0);
    expected[3] = turn_wait(1);
    expected[1] = turn_wait(3);
    expected[2] = turn_wait(4);
    probe_start(4'b1110);
    @(negedge clk);
    for (int link = 1; link < LINKS; link++) send(single[link], link, link, 9 + link, 1'b1, random_flit(PROFILE_WORKLOAD));
    probe_wait();
    check_waits(4'b1110, expected, longest);
    if (longest > overall) overall = longest;
    if (queued(0) == 0) fail("the run on link 0 ended before the last probed flit issued");
    for (int link = 1; link < LINKS; link++) wait_result(single[link]);

    note("starvation: the last flag completes slot 0");
    send(run, 0, 0, 0, 1'b1, random_flit(PROFILE_WORKLOAD));
    wait_result(run);
    wait_drained();
    $display("FIGURE starvation_longest_wait_cycles %0d", overall);
    note($sformatf("starvation: %0d results exact", results_received));
  endtask

  // Age order after a round-robin choice of an open slot
  // Slot 1 opens through a forced round-robin choice on link 2 and is the
  // younger slot. Each later forced choice that searches from link 3 passes the
  // empty links 3 and 0 and takes link 1, whose entry is for the open slot 0,
  // so it starts nothing and link 2 waits for the forced choice after it.
  localparam int AGE_LEAD_LINK = 1;
  localparam int AGE_LATE_LINK = 2;
  localparam int AGE_LEAD_FLITS = 600;
  localparam int AGE_LATE_FLITS = 40;
  localparam int AGE_LEAD_CYCLES = 64;
  localparam int AGE_PERIOD = 2 * (AGE_CHOICES + 1);
  localparam int AGE_WINDOW = 6 * AGE_PERIOD;

  logic             age_watch = 1'b0;
  longint           age_arrival = -1;
  logic [LINKS-1:0] age_credits [$];

  // Log every link's credit from the cycle in which the late link's first flit is at the pins
  always @(posedge clk) begin
    if (rst_n && age_watch) begin
      if (age_arrival < 0 && ing_valid[AGE_LATE_LINK]) age_arrival = cycle;
      if (age_arrival >= 0 && age_credits.size() < CREDIT_DELAY + AGE_WINDOW) age_credits.push_back(ing_credit);
    end
  end

  // Give the link of each choice, counted from the first one that could take the late flit
  function automatic int age_choice_link(input int choice);
    if (choice >= turn_wait(1) && (choice - turn_wait(1)) % AGE_PERIOD == 0) return AGE_LATE_LINK;
    return AGE_LEAD_LINK;
  endfunction

  task automatic test_age_order();
    Reduction         lead;
    Reduction         late;
    logic [LINKS-1:0] expected;
    int               choice;
    int               waited;
    string            taken;

    power_on(1'b0);
    set_expect(0, 1);
    set_expect(1, 1);

    note($sformatf("age_order: %0d flits for slot 0 on link %0d without the last flag, links 0 and 3 empty",
                   AGE_LEAD_FLITS, AGE_LEAD_LINK));
    lead = open_reduction(0, 1'b0);
    @(negedge clk);
    for (int index = 0; index < AGE_LEAD_FLITS; index++) begin
      send(lead, AGE_LEAD_LINK, 0, AGE_LEAD_LINK, 1'b0, random_flit(PROFILE_WORKLOAD));
    end
    wait_clk(AGE_LEAD_CYCLES);

    note($sformatf("age_order: %0d flits for slot 1 on link %0d without the last flag", AGE_LATE_FLITS, AGE_LATE_LINK));
    late = open_reduction(1, 1'b0);
    age_credits.delete();
    age_arrival = -1;
    age_watch = 1'b1;
    @(negedge clk);
    for (int index = 0; index < AGE_LATE_FLITS; index++) begin
      send(late, AGE_LATE_LINK, 1, AGE_LATE_LINK, 1'b0, random_flit(PROFILE_WORKLOAD));
    end

    // Wait for the whole window
    waited = 0;
    while (age_credits.size() < CREDIT_DELAY + AGE_WINDOW && waited < RESULT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    age_watch = 1'b0;
    if (age_credits.size() < CREDIT_DELAY + AGE_WINDOW) begin
      fail("age_order: the credit window never filled");
      return;
    end
    note($sformatf("age_order: link %0d first flit at the pins in cycle %0d, credits logged for %0d cycles",
                   AGE_LATE_LINK, age_arrival, age_credits.size()));

    // List the choices that took the late link
    taken = "";
    for (int offset = CREDIT_DELAY; offset < age_credits.size(); offset++) begin
      if (age_credits[offset][AGE_LATE_LINK]) taken = {taken, $sformatf(" %0d", offset - CREDIT_DELAY)};
    end
    note($sformatf("age_order: link %0d taken by choices%s", AGE_LATE_LINK, taken));

    // Compare every cycle's credits with the choice that the rule gives
    for (int offset = 0; offset < age_credits.size(); offset++) begin
      choice = offset - CREDIT_DELAY;
      expected = LINKS'(1) << age_choice_link(choice);
      if (age_credits[offset] !== expected) begin
        fail($sformatf("age_order: credits %b in cycle %0d, from choice %0d, expected %b", age_credits[offset],
                       age_arrival + offset, choice, expected));
        return;
      end
    end
    note($sformatf("age_order: link %0d taken by every %0dth choice from choice %0d, link %0d by all others",
                   AGE_LATE_LINK, AGE_PERIOD, turn_wait(1), AGE_LEAD_LINK));
    if (queued(AGE_LEAD_LINK) == 0 || queued(AGE_LATE_LINK) == 0) fail("age_order: a link ran dry inside the window");

    note("age_order: last flags complete slots 0 and 1");
    send(lead, AGE_LEAD_LINK, 0, AGE_LEAD_LINK, 1'b1, random_flit(PROFILE_WORKLOAD));
    send(late, AGE_LATE_LINK, 1, AGE_LATE_LINK, 1'b1, random_flit(PROFILE_WORKLOAD));
    wait_result(lead);
    wait_result(late);
    wait_drained();
    read_expect(ERROR, 32'h0);
    note($sformatf("age_order: %0d results exact", results_received));
  endtask

  // Tests
  function automatic logic known_test(input string name);
    case (name)
      "workload", "backpressure", "special", "slots", "registers", "protocol", "compute_reset",
      "fabric_reset", "bridge_reset", "both_resets", "queue_wrap", "abort_traffic", "out_of_step",
      "skipped_cycles", "pause", "starvation", "age_order": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic run_test(input string name);
    test_start_ns = $realtime;
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "special": test_special();
      "slots": test_slots();
      "registers": test_registers();
      "protocol": test_protocol();
      "compute_reset": test_compute_reset();
      "fabric_reset": test_fabric_reset();
      "bridge_reset": test_bridge_reset();
      "both_resets": test_both_resets();
      "queue_wrap": test_queue_wrap();
      "abort_traffic": test_abort_traffic();
      "out_of_step": test_out_of_step();
      "skipped_cycles": test_skipped_cycles();
      "pause": test_pause();
      "starvation": test_starvation();
      "age_order": test_age_order();
      default: fail($sformatf("unknown test %s", name));
    endcase

    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pending[slot].size() > 0) fail($sformatf("slot %0d: %0d results missing at the end", slot, pending[slot].size()));
    end
    if (!failed) note($sformatf("%s: %0d results checked", name, results_received));
  endtask

  // Return the bench to its state at time zero before a chained test
  task automatic reset_bench(input int seed);
    random_state = seeded_state(seed);
    clear_measurement();
    foreach (pending[slot]) pending[slot].delete();
    by_tag.delete();
    results_received = 0;
    stop_traffic = 1'b0;
    active_generators = 0;
    held = '0;
    pause_percent = 0;
    grant_mode = GRANT_ALWAYS;
    grant_percent = 40;
    grant_budget = 0;
    irq_judged = 1'b0;
    irq_allowed = 1'b0;
    probe_links = '0;
    stream_links = '0;
    age_watch = 1'b0;
    age_arrival = -1;
    age_credits.delete();
    holding_back = 1'b0;
    held_back.delete();
    case_start.delete();
  endtask

  // Run selection
  // +then=NAME,NAME runs further tests after the first, each after a compute
  // reset of the minimum length and with the random numbers of the same seed.
  initial begin
    string test;
    string chain;
    string names [$];
    int    seed;
    int    start;

    seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("seed=%d", seed));
    random_state = seeded_state(seed);
    seed_word = 64'(seed);
    note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test, seed, clk_period, HCLK_PERIOD));

    // Split the chain
    if ($value$plusargs("then=%s", chain)) begin
      start = 0;
      for (int position = 0; position <= chain.len(); position++) begin
        if (position == chain.len() || chain[position] == ",") begin
          names.push_back(chain.substr(start, position - 1));
          start = position + 1;
        end
      end
      note($sformatf("then %s", chain));
    end
    if (!known_test(test)) fail($sformatf("unknown test %s", test));
    foreach (names[index]) begin
      if (!known_test(names[index])) fail($sformatf("unknown test '%s' in +then", names[index]));
    end

    // A failure ends the run at the end of its time step, so stop the chain at once
    if (!failed) run_test(test);
    for (int index = 0; index < names.size() && !failed; index++) begin
      note($sformatf("test %s, seed %0d, after a compute reset of %0d cycles", names[index], seed, COMPUTE_RESET_CYCLES));
      reset_bench(seed);
      run_test(names[index]);
    end
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
