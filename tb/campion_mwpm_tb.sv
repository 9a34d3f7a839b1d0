`timescale 1ns / 1ps

module campion_mwpm_tb;

  // LIMITS
  localparam int MAX_PROBLEMS = 8192;
  localparam int MAX_REWRITES = 1024;
  localparam int WORDS = 1830;
  localparam int CHECKS = 60;
  localparam int AXI_TIMEOUT = 1000;   // AXI cycles for one access
  localparam int REPORT_LIMIT = 25;
  localparam int RESET_ARRIVAL = 3;    // core edges from rst_n low to the core counting as in reset
  localparam int RELEASE_SETTLE = 10;  // core cycles from the release until an access is performed
  localparam int LATENCY_LIMIT = 50;
  localparam int CONFLICT_FREE_LOAD = 6;
  localparam real INTERVAL_LIMIT = 12.0;

  // RESPONSES
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int LOST = 4;
  localparam int TIMEOUT = 5;

  // REGISTER MAP
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CONTROL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] PROBLEMS_ADDR = 16'h0010;
  localparam logic [15:0] CORRECTIONS_ADDR = 16'h0014;
  localparam logic [15:0] OVERFLOWS_ADDR = 16'h0018;
  localparam logic [15:0] MALFORMED_ADDR = 16'h001C;
  // STATUS defines bits 6:0 (occupancy) and bit 8 (IDLE); the rest read 0.
  localparam logic [31:0] STATUS_UNDEFINED = 32'hFFFF_FE80;
  localparam logic [31:0] ID_VALUE = 32'h434D_0001;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  longint cycle = 0;

  // DUT PORTS
  logic prob_valid = 1'b0;
  logic prob_ready;
  logic [207:0] prob_data = '0;
  logic ovf_valid;
  logic ovf_ready = 1'b0;
  logic [207:0] ovf_data;
  logic corr_valid;
  logic corr_ready = 1'b0;
  logic [95:0] corr_data;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  campion_mwpm dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .prob_valid    (prob_valid),
    .prob_ready    (prob_ready),
    .prob_data     (prob_data),
    .ovf_valid     (ovf_valid),
    .ovf_ready     (ovf_ready),
    .ovf_data      (ovf_data),
    .corr_valid    (corr_valid),
    .corr_ready    (corr_ready),
    .corr_data     (corr_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // TEST DATA
  string cases_dir = "tests/cases";
  string test_name = "";
  logic [47:0] weights [WORDS];
  logic [3:0] boundary [CHECKS];
  logic [207:0] problems [MAX_PROBLEMS];
  logic [111:0] expects [MAX_PROBLEMS];
  logic [59:0] rewrites [MAX_REWRITES];
  int rewrite_count = 0;
  int problem_total = 0;
  string set_names [$];
  int set_firsts [$];

  // SCOREBOARD
  int send_list [$];
  int corr_expected [$];
  int ovf_expected [$];
  longint offer_cycle [MAX_PROBLEMS];
  longint accept_cycle [MAX_PROBLEMS];
  longint valid_cycle [MAX_PROBLEMS];
  longint done_cycle [MAX_PROBLEMS];
  realtime accept_ns [MAX_PROBLEMS];
  realtime done_ns [MAX_PROBLEMS];
  bit done [MAX_PROBLEMS];
  bit loose [MAX_PROBLEMS];
  int accepted_total = 0;
  int delivered_total = 0;
  int lost_total = 0;
  int count_problems = 0;   // bench copy of the counters since the last core reset
  int count_corrections = 0;
  int count_overflows = 0;
  int count_malformed = 0;
  int errors = 0;
  bit checks_on = 1'b0;
  bit finished = 1'b0;
  longint watchdog_cycles = 100_000;    // the longest run takes about 41,000

  // TRAFFIC KNOBS
  int prob_gap_pct = 0;
  int corr_stall_pct = 0;
  int ovf_stall_pct = 0;
  bit corr_block = 1'b0;
  bit ovf_block = 1'b0;
  bit enable_off = 1'b1;
  int offer_index = -1;
  int offer_seen = 0;
  logic [31:0] rng_state = 32'h5EED_C0DE;

  // AXI STATE
  bit bready_hold = 1'b0;
  bit rready_hold = 1'b0;
  logic [3:0] axi_strobe = 4'hF;
  realtime last_axi_drive = -1.0;
  int writes_open = 0;
  int reads_open = 0;
  int read_handshakes = 0;
  int core_resets = 0;
  int core_releases = 0;
  longint core_release_cycle = 0;
  longint core_assert_cycle = 0;
  int axi_resets = 0;
  int transfers_in_axi_reset = 0;
  int slverr_total = 0;
  logic [31:0] staging_options [$];

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT && !finished)
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    @(negedge clk);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic abort(string message);
    fail(message);
    finish_run();
  endtask

  function automatic int unsigned random_below(int unsigned limit);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state % limit;
  endfunction

  function automatic string describe(int index);
    int set = 0;
    for (int s = 0; s < set_firsts.size(); s++)
      if (index >= set_firsts[s])
        set = s;
    return $sformatf("%s[%0d] tag %0d", set_names[set], index - set_firsts[set], problems[index][207:203]);
  endfunction

  // TEST DATA LOADING
  task automatic load_set(input string name, output int first, output int count);
    string prob_file = {cases_dir, "/", name, ".prob.hex"};
    string expect_file = {cases_dir, "/", name, ".expect.hex"};
    first = problem_total;
    for (int i = first; i < MAX_PROBLEMS; i++) begin
      problems[i] = '1;
      expects[i] = '1;
    end
    $readmemh(prob_file, problems, first);
    $readmemh(expect_file, expects, first);
    count = 0;
    while (first + count < MAX_PROBLEMS && expects[first + count] !== '1)
      count++;
    if (count == 0)
      abort($sformatf("no expectations in %s", expect_file));
    if (problems[first + count - 1] === '1 || (first + count < MAX_PROBLEMS && problems[first + count] !== '1))
      abort($sformatf("%s and %s differ in length", prob_file, expect_file));
    set_names.push_back(name);
    set_firsts.push_back(first);
    problem_total += count;
  endtask

  task automatic load_tables_from_files();
    for (int w = 0; w < WORDS; w++)
      weights[w] = '1;
    for (int i = 0; i < CHECKS; i++)
      boundary[i] = 4'hF;
    $readmemh({cases_dir, "/weights.hex"}, weights);
    $readmemh({cases_dir, "/boundary.hex"}, boundary);
  endtask

  task automatic load_rewrites();
    for (int i = 0; i < MAX_REWRITES; i++)
      rewrites[i] = '1;
    $readmemh({cases_dir, "/rewrite.writes.hex"}, rewrites);
    rewrite_count = 0;
    while (rewrite_count < MAX_REWRITES && rewrites[rewrite_count] !== '1)
      rewrite_count++;
    if (rewrite_count == 0)
      abort("no table writes in rewrite.writes.hex");
  endtask

  // CORRECTION CHECKS
  function automatic string slot_differences(logic [95:0] got, logic [95:0] expected);
    string text = "";
    for (int k = 0; k < 16; k++)
      if (got[5*k +: 5] !== expected[5*k +: 5])
        text = {text, $sformatf(" slot %0d got %0d expected %0d;", k, got[5*k +: 5], expected[5*k +: 5])};
    if (got[95:80] !== expected[95:80])
      text = {text, $sformatf(" tag/patch/type/error/reserved got %h expected %h", got[95:80], expected[95:80])};
    return text;
  endfunction

  // Only the form is checked while the tables change under the problem.
  function automatic void check_form(int index, logic [95:0] got);
    logic [207:0] problem = problems[index];
    int count = int'(problem[196:192]);
    bit error_expected = expects[index][91];
    string name = describe(index);
    if (got[84:80] !== problem[207:203] || got[89:85] !== problem[201:197] || got[90] !== problem[202])
      fail($sformatf("%s: tag, patch or type not echoed, correction %h", name, got));
    if (got[95:92] !== 4'h0)
      fail($sformatf("%s: reserved bits set, correction %h", name, got));
    if (got[91] !== error_expected)
      fail($sformatf("%s: error bit %0d expected %0d", name, got[91], error_expected));
    for (int k = 0; k < 16; k++) begin
      int code = int'(got[5*k +: 5]);
      if (error_expected || k >= count) begin
        if (code != 31)
          fail($sformatf("%s: slot %0d code %0d, expected 31", name, k, code));
      end else if (code == 16) begin
      end else if (code >= count || code == k) begin
        fail($sformatf("%s: slot %0d code %0d out of range (count %0d)", name, k, code, count));
      end else if (int'(got[5*code +: 5]) != k) begin
        fail($sformatf("%s: slot %0d code %0d but slot %0d code %0d", name, k, code, code, got[5*code +: 5]));
      end
    end
  endfunction

  function automatic void check_correction(int index, logic [95:0] got);
    logic [95:0] expected = expects[index][95:0];
    if (loose[index])
      check_form(index, got);
    else if (got !== expected)
      fail($sformatf("%s: correction %h expected %h:%s", describe(index), got, expected, slot_differences(got, expected)));
  endfunction

  function automatic string outstanding_tag(logic [4:0] tag);
    foreach (corr_expected[i])
      if (problems[corr_expected[i]][207:203] == tag)
        return $sformatf(" (tag %0d is owed on corr_* by %s)", tag, describe(corr_expected[i]));
    foreach (ovf_expected[i])
      if (problems[ovf_expected[i]][207:203] == tag)
        return $sformatf(" (tag %0d is owed on ovf_* by %s)", tag, describe(ovf_expected[i]));
    return $sformatf(" (no problem in flight has tag %0d)", tag);
  endfunction

  // PROBLEM AND OUTPUT DRIVERS
  always @(negedge clk) begin
    if (prob_valid && accepted_total == offer_seen) begin
    end else if (send_list.size() > 0 && random_below(100) >= prob_gap_pct) begin
      offer_index = send_list.pop_front();
      offer_seen = accepted_total;
      offer_cycle[offer_index] = cycle;
      prob_data = problems[offer_index];
      prob_valid = 1'b1;
    end else begin
      prob_valid = 1'b0;
    end
    corr_ready = !corr_block && random_below(100) >= corr_stall_pct;
    ovf_ready = !ovf_block && random_below(100) >= ovf_stall_pct;
  end

  // STREAM MONITOR
  logic corr_pending = 1'b0;
  logic ovf_pending = 1'b0;
  logic [95:0] corr_last = '0;
  logic [207:0] ovf_last = '0;

  always @(posedge clk) begin
    int index;
    cycle++;
    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      finished = 1'b1;
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end

    if (checks_on) begin
      if (!rst_n && (prob_ready || corr_valid || ovf_valid))
        fail($sformatf("prob_ready %0d corr_valid %0d ovf_valid %0d while rst_n is low", prob_ready, corr_valid, ovf_valid));
      if (rst_n && prob_ready && enable_off)
        fail("prob_ready high while CONTROL.ENABLE is 0");
      if (rst_n && corr_pending && (!corr_valid || corr_data !== corr_last))
        fail($sformatf("correction %h withdrawn or changed before its transfer", corr_last));
      if (rst_n && ovf_pending && (!ovf_valid || ovf_data !== ovf_last))
        fail($sformatf("overflow word %h withdrawn or changed before its transfer", ovf_last));
    end

    if (rst_n && corr_valid && !corr_pending && corr_expected.size() > 0)
      valid_cycle[corr_expected[0]] = cycle;
    if (rst_n && ovf_valid && !ovf_pending && ovf_expected.size() > 0)
      valid_cycle[ovf_expected[0]] = cycle;

    if (prob_valid && prob_ready && checks_on) begin
      if (!rst_n) begin
      end else begin
        accepted_total++;
        count_problems++;
        accept_cycle[offer_index] = cycle;
        accept_ns[offer_index] = $realtime;
        done[offer_index] = 1'b0;
        if (!axi_rst_n)
          transfers_in_axi_reset++;
        if (expects[offer_index][96]) begin
          ovf_expected.push_back(offer_index);
        end else begin
          corr_expected.push_back(offer_index);
          if (expects[offer_index][91])
            count_malformed++;
        end
      end
    end

    if (corr_valid && corr_ready && rst_n && checks_on) begin
      count_corrections++;
      if (!axi_rst_n)
        transfers_in_axi_reset++;
      if (corr_expected.size() == 0) begin
        fail($sformatf("correction %h with tag %0d, none owed%s", corr_data, corr_data[84:80], outstanding_tag(corr_data[84:80])));
      end else begin
        index = corr_expected.pop_front();
        if (corr_data[84:80] !== problems[index][207:203])
          fail($sformatf("correction with tag %0d where %s was next on corr_*%s", corr_data[84:80], describe(index), outstanding_tag(corr_data[84:80])));
        else
          check_correction(index, corr_data);
        done[index] = 1'b1;
        done_cycle[index] = cycle;
        done_ns[index] = $realtime;
        delivered_total++;
      end
    end

    if (ovf_valid && ovf_ready && rst_n && checks_on) begin
      count_overflows++;
      if (!axi_rst_n)
        transfers_in_axi_reset++;
      if (ovf_expected.size() == 0) begin
        fail($sformatf("overflow word with tag %0d, none owed%s", ovf_data[207:203], outstanding_tag(ovf_data[207:203])));
      end else begin
        index = ovf_expected.pop_front();
        if (ovf_data !== problems[index])
          fail($sformatf("overflow word %h where %s (%h) was next on ovf_*%s", ovf_data, describe(index), problems[index], outstanding_tag(ovf_data[207:203])));
        done[index] = 1'b1;
        done_cycle[index] = cycle;
        done_ns[index] = $realtime;
        delivered_total++;
      end
    end

    corr_pending = rst_n && corr_valid && !corr_ready;
    corr_last = corr_data;
    ovf_pending = rst_n && ovf_valid && !ovf_ready;
    ovf_last = ovf_data;
  end

  // AXI MONITOR
  logic bvalid_pending = 1'b0;
  logic rvalid_pending = 1'b0;
  logic [1:0] bresp_last = '0;
  logic [1:0] rresp_last = '0;
  logic [31:0] rdata_last = '0;

  always @(negedge clk) begin
    s_axi_bready = !bready_hold;
    s_axi_rready = !rready_hold;
  end

  always @(posedge axi_clk) begin
    if (checks_on) begin
      if (!axi_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("an AXI ready or valid is high while axi_rst_n is low");
      if (axi_rst_n && bvalid_pending && (!s_axi_bvalid || s_axi_bresp !== bresp_last))
        fail("B response withdrawn or changed before its transfer");
      if (axi_rst_n && rvalid_pending && (!s_axi_rvalid || s_axi_rresp !== rresp_last || s_axi_rdata !== rdata_last))
        fail("R response withdrawn or changed before its transfer");
      if (axi_rst_n && s_axi_bvalid && s_axi_bready && writes_open == 0)
        fail("B response with no write outstanding");
      if (axi_rst_n && s_axi_rvalid && s_axi_rready && reads_open == 0)
        fail("R response with no read outstanding");
    end
    if (axi_rst_n && s_axi_arvalid && s_axi_arready)
      read_handshakes++;
    bvalid_pending = axi_rst_n && s_axi_bvalid && !s_axi_bready;
    bresp_last = s_axi_bresp;
    rvalid_pending = axi_rst_n && s_axi_rvalid && !s_axi_rready;
    rresp_last = s_axi_rresp;
    rdata_last = s_axi_rdata;
  end

  // AXI MASTER
  function automatic bit address_mapped(logic [15:0] byte_addr);
    logic [15:0] addr = {byte_addr[15:2], 2'b00};
    if (addr inside {ID_ADDR, CONTROL_ADDR, STATUS_ADDR, PROBLEMS_ADDR, CORRECTIONS_ADDR, OVERFLOWS_ADDR, MALFORMED_ADDR})
      return 1'b1;
    if (addr >= 16'h0100 && 32'(addr) < 32'h0100 + 4 * CHECKS)
      return 1'b1;
    if (addr >= 16'h4000 && 32'(addr) < 32'h4000 + 8 * WORDS)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [15:0] table_lo(int word);
    return 16'(16'h4000 + 8 * word);
  endfunction

  function automatic logic [15:0] table_hi(int word);
    return 16'(16'h4004 + 8 * word);
  endfunction

  function automatic logic [3:0] walk_weight(int check);
    return 4'((check + 5 * (check >> 4)) & 15);
  endfunction

  function automatic logic [15:0] boundary_addr(int check);
    return 16'(16'h0100 + 4 * check);
  endfunction

  function automatic string response_name(int resp);
    case (resp)
      OKAY: return "OKAY";
      1: return "EXOKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      LOST: return "no response";
      default: return "timeout";
    endcase
  endfunction

  // A core reset near the access allows SLVERR, and one that covers it all demands it.
  task automatic judge_response(input string kind, input logic [15:0] addr, input int resp, input int resets_before,
                                input int releases_before, input int axi_resets_before, input bit started_in_reset,
                                input longint start_cycle);
    bit clean = resets_before == core_resets && !started_in_reset &&
                start_cycle >= core_release_cycle + longint'(RELEASE_SETTLE);
    bit covered = started_in_reset && !rst_n && releases_before == core_releases &&
                  start_cycle >= core_assert_cycle + longint'(RESET_ARRIVAL);
    string what = $sformatf("%s 0x%04h answered %s", kind, addr, response_name(resp));
    if (resp == SLVERR)
      slverr_total++;
    if (resp == TIMEOUT) begin
      abort({what, $sformatf(" after %0d AXI cycles", AXI_TIMEOUT)});
    end else if (resp == LOST) begin
      if (axi_resets == axi_resets_before)
        fail({what, " without an AXI reset"});
    end else if (address_mapped(addr)) begin
      if (clean && resp != OKAY)
        fail({what, ", expected OKAY"});
      else if (covered && resp != SLVERR)
        fail({what, " during a core reset, expected SLVERR"});
      else if (resp != OKAY && resp != SLVERR)
        fail({what, ", expected OKAY or SLVERR"});
    end else begin
      if (clean && resp != DECERR)
        fail({what, ", expected DECERR"});
      else if (resp != DECERR && resp != SLVERR)
        fail({what, ", expected DECERR or SLVERR"});
    end
  endtask

  task automatic axi_align();
    if ($realtime != last_axi_drive)
      @(negedge clk);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output int resp);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    int resets_before;
    int releases_before;
    int axi_resets_before;
    bit started_in_reset;
    longint start_cycle;
    axi_align();
    resets_before = core_resets;
    releases_before = core_releases;
    axi_resets_before = axi_resets;
    started_in_reset = !rst_n;
    start_cycle = cycle;
    if (addr == CONTROL_ADDR && data[0])
      enable_off = 1'b0;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = axi_strobe;
    s_axi_wvalid = 1'b1;
    writes_open++;
    resp = -1;
    while (resp < 0) begin
      @(posedge axi_clk);
      if (axi_resets != axi_resets_before) begin
        resp = LOST;
      end else begin
        if (s_axi_awvalid && s_axi_awready)
          address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready)
          data_done = 1'b1;
        if (s_axi_bvalid && s_axi_bready) begin
          resp = int'(s_axi_bresp);
          if (!address_done || !data_done)
            fail($sformatf("B response to 0x%04h before its address and data were taken", addr));
        end else if (++waited > AXI_TIMEOUT) begin
          resp = TIMEOUT;
        end
      end
      @(negedge clk);
      if (address_done || resp >= 0)
        s_axi_awvalid = 1'b0;
      if (data_done || resp >= 0)
        s_axi_wvalid = 1'b0;
    end
    writes_open--;
    last_axi_drive = $realtime;
    if (addr == CONTROL_ADDR && !data[0] && resp == OKAY)
      enable_off = 1'b1;
    judge_response("write", addr, resp, resets_before, releases_before, axi_resets_before, started_in_reset, start_cycle);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output int resp);
    bit address_done = 1'b0;
    int waited = 0;
    int resets_before;
    int releases_before;
    int axi_resets_before;
    bit started_in_reset;
    longint start_cycle;
    axi_align();
    resets_before = core_resets;
    releases_before = core_releases;
    axi_resets_before = axi_resets;
    started_in_reset = !rst_n;
    start_cycle = cycle;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    reads_open++;
    resp = -1;
    data = '0;
    while (resp < 0) begin
      @(posedge axi_clk);
      if (axi_resets != axi_resets_before) begin
        resp = LOST;
      end else begin
        if (s_axi_arvalid && s_axi_arready)
          address_done = 1'b1;
        if (s_axi_rvalid && s_axi_rready) begin
          resp = int'(s_axi_rresp);
          data = s_axi_rdata;
          if (!address_done)
            fail($sformatf("R response to 0x%04h before its address was taken", addr));
        end else if (++waited > AXI_TIMEOUT) begin
          resp = TIMEOUT;
        end
      end
      @(negedge clk);
      if (address_done || resp >= 0)
        s_axi_arvalid = 1'b0;
    end
    reads_open--;
    last_axi_drive = $realtime;
    judge_response("read", addr, resp, resets_before, releases_before, axi_resets_before, started_in_reset, start_cycle);
  endtask

  // The next write is presented while the previous one waits for its B response.
  task automatic write_burst(input logic [15:0] addrs [$], input logic [31:0] values [$]);
    int total = addrs.size();
    int taken = 0;
    int answered = 0;
    int waited = 0;
    bit presenting = 1'b0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int axi_resets_before = axi_resets;
    longint start_cycles [$];
    int resets_at [$];
    int releases_at [$];
    bit in_reset_at [$];
    axi_align();
    while (answered < total) begin
      if (taken < total && !presenting) begin
        s_axi_awaddr = addrs[taken];
        s_axi_awvalid = 1'b1;
        s_axi_wdata = values[taken];
        s_axi_wstrb = axi_strobe;
        s_axi_wvalid = 1'b1;
        presenting = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        start_cycles.push_back(cycle);
        resets_at.push_back(core_resets);
        releases_at.push_back(core_releases);
        in_reset_at.push_back(!rst_n);
      end
      writes_open = taken - answered + int'(presenting);

      @(posedge axi_clk);
      if (axi_resets != axi_resets_before)
        abort("AXI reset during a write burst");
      if (s_axi_bvalid && s_axi_bready) begin
        if (answered >= taken)
          fail($sformatf("B response to 0x%04h before its address and data were taken", addrs[answered]));
        judge_response("write", addrs[answered], int'(s_axi_bresp), resets_at[answered], releases_at[answered],
                       axi_resets_before, in_reset_at[answered], start_cycles[answered]);
        answered++;
        waited = 0;
      end else if (++waited > AXI_TIMEOUT) begin
        abort($sformatf("write 0x%04h unanswered after %0d AXI cycles", addrs[answered], AXI_TIMEOUT));
      end
      if (presenting && s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (presenting && s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;

      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (presenting && address_done && data_done) begin
        presenting = 1'b0;
        taken++;
      end
    end
    writes_open = 0;
    last_axi_drive = $realtime;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    int resp;
    axi_write(addr, data, resp);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    int resp;
    axi_read(addr, data, resp);
    if (resp == OKAY && (data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%04h) read %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  task automatic expect_word(input int word, input logic [47:0] expected, input string what);
    expect_read(table_lo(word), expected[31:0], 32'hFFFF_FFFF, $sformatf("%s TABLE_LO[%0d]", what, word));
    expect_read(table_hi(word), {16'h0, expected[47:32]}, 32'hFFFF_FFFF, $sformatf("%s TABLE_HI[%0d]", what, word));
  endtask

  task automatic read_word(input int word, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    int resp;
    axi_read(table_lo(word), low, resp);
    axi_read(table_hi(word), high, resp);
    value = {high[15:0], low};
  endtask

  task automatic write_word(input int word, input logic [47:0] value);
    reg_write(table_lo(word), value[31:0]);
    reg_write(table_hi(word), {16'h0, value[47:32]});
  endtask

  // RESETS
  task automatic reset_both();
    #(0.25 * period_ns);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    checks_on = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  // The reset falls 0.3 cycle after an edge at which a problem is offered and prob_ready is high.
  task automatic core_reset_pulse(input int hold_cycles);
    int tries = 0;
    do begin
      @(posedge clk);
      #(0.3 * period_ns);
      tries++;
    end while (!(prob_valid && prob_ready) && tries < 2000);
    if (!(prob_valid && prob_ready))
      fail("no cycle with prob_valid and prob_ready high to place the core reset in");
    rst_n = 1'b0;
    core_resets++;
    core_assert_cycle = cycle;
    staging_options = {32'h0};
    lost_total += corr_expected.size() + ovf_expected.size();
    corr_expected.delete();
    ovf_expected.delete();
    count_problems = 0;
    count_corrections = 0;
    count_overflows = 0;
    count_malformed = 0;
    enable_off = 1'b1;
    #(0.1 * period_ns);
    if (prob_ready || corr_valid || ovf_valid)
      fail($sformatf("rst_n low but prob_ready %0d corr_valid %0d ovf_valid %0d before the next edge", prob_ready, corr_valid, ovf_valid));
    repeat (hold_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_releases++;
    core_release_cycle = cycle;
  endtask

  // Called just after an axi_clk edge, so the reset falls between edges.
  task automatic axi_reset_pulse(input int hold_cycles);
    #(0.3 * period_ns);
    axi_rst_n = 1'b0;
    axi_resets++;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    #(0.1 * period_ns);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail($sformatf("axi_rst_n low but awready %0d wready %0d arready %0d bvalid %0d rvalid %0d before the next edge",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    repeat (hold_cycles) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
  endtask

  // COMMON STEPS
  bit needed [WORDS];
  int loaded_words [$];

  function automatic int check_index(logic [3:0] row, logic [3:0] column, logic z_type);
    logic [3:0] r = z_type ? column : row;
    logic [3:0] c = z_type ? 4'(11 - row) : column;
    return 5 * int'(r) + ((int'(c) - 1) >> 1);
  endfunction

  // Every pair of used slots, before predecoding, so a superset of the words read.
  function automatic void mark_needed(int first, int count);
    for (int index = first; index < first + count; index++) begin
      logic [207:0] problem = problems[index];
      int used = int'(problem[196:192]);
      int checks [16];
      if (expects[index][96] || expects[index][91])
        continue;
      for (int k = 0; k < used; k++)
        checks[k] = check_index(problem[12*k+4 +: 4], problem[12*k +: 4], problem[202]);
      for (int a = 0; a < used; a++)
        for (int b = a + 1; b < used; b++) begin
          int low = checks[a] < checks[b] ? checks[a] : checks[b];
          int high = checks[a] < checks[b] ? checks[b] : checks[a];
          needed[high * (high + 1) / 2 + low] = 1'b1;
        end
    end
  endfunction

  // Only the words that the run can read are loaded, because a full load costs 37,000 cycles.
  task automatic load_tables();
    logic [15:0] addrs [$];
    logic [31:0] values [$];
    for (int w = 0; w < WORDS; w++)
      if (needed[w]) begin
        addrs.push_back(table_lo(w));
        values.push_back(weights[w][31:0]);
        addrs.push_back(table_hi(w));
        values.push_back({16'h0, weights[w][47:32]});
        loaded_words.push_back(w);
      end
    for (int i = 0; i < CHECKS; i++) begin
      addrs.push_back(boundary_addr(i));
      values.push_back({28'h0, boundary[i]});
    end
    write_burst(addrs, values);
    staging_options = {weights[loaded_words[loaded_words.size() - 1]][31:0]};
    reg_write(CONTROL_ADDR, 32'h1);
    $display("%s: %0d table words loaded by cycle %0d", test_name, loaded_words.size(), cycle);
  endtask

  task automatic send_set(input int first, input int count);
    for (int i = first; i < first + count; i++)
      send_list.push_back(i);
  endtask

  function automatic bit traffic_idle();
    return send_list.size() == 0 && !prob_valid && corr_expected.size() == 0 && ovf_expected.size() == 0;
  endfunction

  task automatic wait_drained(input int max_cycles, input string what);
    int waited = 0;
    while (!traffic_idle() && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (!traffic_idle()) begin
      string missing = "";
      for (int i = 0; i < corr_expected.size() && i < 4; i++)
        missing = {missing, " ", describe(corr_expected[i]), " on corr_*;"};
      for (int i = 0; i < ovf_expected.size() && i < 4; i++)
        missing = {missing, " ", describe(ovf_expected[i]), " on ovf_*;"};
      abort($sformatf("%s: %0d problems not sent, %0d corrections and %0d overflow words missing after %0d cycles:%s",
                      what, send_list.size() + int'(prob_valid), corr_expected.size(), ovf_expected.size(),
                      max_cycles, missing));
    end
  endtask

  task automatic wait_done(input int index, input int max_cycles);
    int waited = 0;
    while (!(done[index] && accept_cycle[index] > 0) && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (!done[index])
      abort($sformatf("%s not answered within %0d cycles", describe(index), max_cycles));
  endtask

  task automatic wait_status_idle(input string what);
    logic [31:0] status;
    int resp;
    int tries = 0;
    do begin
      axi_read(STATUS_ADDR, status, resp);
      tries++;
    end while (!status[8] && tries < 40);
    if ((status & STATUS_UNDEFINED) !== 32'h0)
      fail($sformatf("%s: STATUS %h has undefined bits set (mask %h)", what, status, STATUS_UNDEFINED));
    if (!status[8])
      fail($sformatf("%s: STATUS %h never showed IDLE", what, status));
    else if (status[6:0] != 0)
      fail($sformatf("%s: STATUS %h shows IDLE with queue occupancy %0d", what, status, status[6:0]));
  endtask

  task automatic check_counters(input string what);
    expect_read(PROBLEMS_ADDR, count_problems, '1, {what, " PROBLEMS"});
    expect_read(CORRECTIONS_ADDR, count_corrections, '1, {what, " CORRECTIONS"});
    expect_read(OVERFLOWS_ADDR, count_overflows, '1, {what, " OVERFLOWS"});
    expect_read(MALFORMED_ADDR, count_malformed, '1, {what, " MALFORMED"});
  endtask

  task automatic finish_traffic(input string what);
    wait_drained(5000, what);
    repeat (4) @(posedge clk);
    wait_status_idle(what);
    check_counters(what);
  endtask

  function automatic int load_of(int index);
    return int'(expects[index][111:104]);
  endfunction

  function automatic int latency_of(int index);
    return int'(valid_cycle[index] - accept_cycle[index]);
  endfunction

  // RUN: WORKLOAD
  task automatic run_workload();
    int first;
    int count;
    longint first_out = 0;
    longint last_out = 0;
    real interval_out;
    real interval_in;
    load_set("sustained", first, count);
    if (count < 2)
      abort("sustained set needs two problems or more");
    mark_needed(first, count);
    load_tables();
    send_set(first, count);
    wait_drained(count * 60 + 2000, "workload");
    first_out = done_cycle[first];
    last_out = done_cycle[first];
    for (int i = first; i < first + count; i++) begin
      if (done_cycle[i] < first_out)
        first_out = done_cycle[i];
      if (done_cycle[i] > last_out)
        last_out = done_cycle[i];
    end
    interval_out = real'(last_out - first_out) / real'(count - 1);

    // Power is judged from the first acceptance to the last result, with
    // the table load before it. The half window shows how steady it is.
    begin
      realtime window_start = accept_ns[first];
      realtime window_end = done_ns[first];
      realtime window_half;
      for (int i = first; i < first + count; i++)
        if (done_ns[i] > window_end)
          window_end = done_ns[i];
      window_half = window_start + (window_end - window_start) / 2.0;
      $display("FIGURE decode_start_ns %0.3f", window_start);
      $display("FIGURE decode_half_ns %0.3f", window_half);
      $display("FIGURE decode_end_ns %0.3f", window_end);
      $display("FIGURE decode_cycles %0d", last_out - accept_cycle[first]);
    end
    interval_in = real'(accept_cycle[first + count - 1] - accept_cycle[first]) / real'(count - 1);
    $display("workload: %0d problems, mean acceptance interval %0.2f cycles, mean result interval %0.2f cycles",
             count, interval_in, interval_out);
    $display("FIGURE problem_interval_cycles %0.2f", interval_out);
    if (interval_out > INTERVAL_LIMIT)
      fail($sformatf("mean interval %0.2f cycles above %0.1f", interval_out, INTERVAL_LIMIT));
    finish_traffic("workload");
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    int first;
    int count;
    int worst = -1;
    int burst;
    load_set("latency", first, count);
    mark_needed(first, count);
    load_tables();
    wait_status_idle("latency start");
    for (int i = first; i < first + count; i++) begin
      int latency;
      int allowed;
      send_list.push_back(i);
      wait_done(i, 2000);
      if (accept_cycle[i] != offer_cycle[i] + 1)
        fail($sformatf("%s offered to an idle block at cycle %0d and accepted at cycle %0d", describe(i),
                       offer_cycle[i], accept_cycle[i]));
      wait_status_idle(describe(i));
      if (expects[i][96])
        continue;
      latency = latency_of(i);
      allowed = LATENCY_LIMIT + (load_of(i) > CONFLICT_FREE_LOAD ? load_of(i) - CONFLICT_FREE_LOAD : 0);
      $display("latency: %s busiest bank %0d words, %0d cycles", describe(i), load_of(i), latency);
      if (latency > allowed)
        fail($sformatf("%s: latency %0d cycles, allowed %0d", describe(i), latency, allowed));
      if (load_of(i) <= CONFLICT_FREE_LOAD && latency > worst)
        worst = latency;
    end
    if (worst < 0)
      fail("no conflict-free exact problem in the latency set");
    else
      $display("FIGURE latency_cycles %0d", worst);

    // The first problem of the burst is still in the input register on the
    // next edge, so no queue read can meet a write and prob_ready must stay high.
    burst = count < 6 ? count : 6;
    send_set(first, burst);
    wait_drained(4000, "latency burst");
    if (burst > 1 && accept_cycle[first + 1] != accept_cycle[first] + 1)
      fail($sformatf("burst into an idle block: first problem accepted at cycle %0d, second at %0d, expected %0d",
                     accept_cycle[first], accept_cycle[first + 1], accept_cycle[first] + 1));
    if (!expects[first][96]) begin
      int latency = latency_of(first);
      int allowed = LATENCY_LIMIT + (load_of(first) > CONFLICT_FREE_LOAD ? load_of(first) - CONFLICT_FREE_LOAD : 0);
      $display("latency: first of a burst of %0d, %0d cycles", burst, latency);
      if (latency > allowed)
        fail($sformatf("burst of %0d: first problem latency %0d cycles, allowed %0d", burst, latency, allowed));
    end
    finish_traffic("latency");
  endtask

  // RUN: DIRECTED
  task automatic run_directed();
    int first;
    int count;
    load_set("directed", first, count);
    mark_needed(first, count);
    load_tables();
    send_set(first, count);
    wait_drained(count * 100 + 2000, "directed");
    finish_traffic("directed");
  endtask

  // RUN: RANDOM
  task automatic run_random();
    int first;
    int count;
    load_set("random", first, count);
    mark_needed(first, count);
    load_tables();
    prob_gap_pct = 30;
    corr_stall_pct = 30;
    ovf_stall_pct = 30;
    send_set(first, count);
    wait_drained(count * 200 + 2000, "random");
    prob_gap_pct = 0;
    corr_stall_pct = 0;
    ovf_stall_pct = 0;
    finish_traffic("random");
  endtask

  // RUN: BACKPRESSURE
  task automatic wait_indices(ref int indices [$], input int min_cycles, input int max_cycles, input string what);
    int waited = 0;
    bit all_done = 1'b0;
    while (waited < max_cycles && !(all_done && waited >= min_cycles)) begin
      @(posedge clk);
      waited++;
      all_done = 1'b1;
      foreach (indices[i])
        if (!done[indices[i]])
          all_done = 1'b0;
    end
    foreach (indices[i])
      if (!done[indices[i]])
        fail($sformatf("%s: %s not answered within %0d cycles", what, describe(indices[i]), max_cycles));
  endtask

  task automatic run_backpressure();
    int first;
    int count;
    int exact_first [$];
    int overflow_first [$];
    int exact_second [$];
    int overflow_second [$];
    int rest [$];
    int overflow_taken = 0;
    int phase [];
    load_set("overflow", first, count);
    mark_needed(first, count);
    load_tables();
    phase = new[count];

    // sort the set into the three phases
    for (int i = first; i < first + count; i++) begin
      phase[i - first] = 0;
      if (expects[i][96] && overflow_taken < 2) begin
        overflow_first.push_back(i);
        overflow_taken++;
        phase[i - first] = 1;
      end else if (expects[i][96] && overflow_second.size() < 8) begin
        overflow_second.push_back(i);
      end else if (!expects[i][96] && exact_first.size() < 12) begin
        exact_first.push_back(i);
        phase[i - first] = 1;
      end else if (!expects[i][96] && exact_second.size() < 2) begin
        exact_second.push_back(i);
      end else begin
        rest.push_back(i);
      end
    end
    if (overflow_first.size() == 0 || exact_first.size() == 0 || overflow_second.size() == 0)
      abort("overflow set needs exact and at least three overflow problems");

    // exact problems pass a stalled ovf_*
    ovf_block = 1'b1;
    for (int i = first; i < first + count; i++)
      if (phase[i - first] == 1)
        send_list.push_back(i);
    wait_indices(exact_first, 100, 2000, "ovf_ready low");
    foreach (overflow_first[i])
      if (done[overflow_first[i]])
        fail($sformatf("%s left on ovf_* while ovf_ready was low", describe(overflow_first[i])));
    if (!ovf_valid)
      fail("ovf_valid low while overflow problems wait for ovf_ready");
    ovf_block = 1'b0;
    wait_drained(2000, "ovf_ready released");

    // overflow problems pass a stalled corr_*
    corr_block = 1'b1;
    foreach (exact_second[i])
      send_list.push_back(exact_second[i]);
    foreach (overflow_second[i])
      send_list.push_back(overflow_second[i]);
    wait_indices(overflow_second, 100, 2000, "corr_ready low");
    foreach (exact_second[i])
      if (done[exact_second[i]])
        fail($sformatf("%s left on corr_* while corr_ready was low", describe(exact_second[i])));
    corr_block = 1'b0;
    wait_drained(2000, "corr_ready released");

    // the rest with random stalls
    prob_gap_pct = 20;
    corr_stall_pct = 40;
    ovf_stall_pct = 40;
    foreach (rest[i])
      send_list.push_back(rest[i]);
    wait_drained(rest.size() * 200 + 2000, "backpressure");
    prob_gap_pct = 0;
    corr_stall_pct = 0;
    ovf_stall_pct = 0;
    finish_traffic("backpressure");
  endtask

  // RUN: REGISTERS
  task automatic hold_response(input bit write_access);
    int resp;
    logic [31:0] data;
    if (write_access)
      bready_hold = 1'b1;
    else
      rready_hold = 1'b1;
    fork
      if (write_access)
        axi_write(boundary_addr(3), {28'h0, boundary[3]}, resp);
      else
        axi_read(ID_ADDR, data, resp);
      begin
        int waited = 0;
        while (!(write_access ? s_axi_bvalid : s_axi_rvalid) && waited < 200) begin
          @(posedge axi_clk);
          waited++;
        end
        if (!(write_access ? s_axi_bvalid : s_axi_rvalid))
          fail($sformatf("no %s response to hold", write_access ? "B" : "R"));
        repeat (10) @(posedge axi_clk);
        bready_hold = 1'b0;
        rready_hold = 1'b0;
      end
    join
    if (!write_access && resp == OKAY && data !== ID_VALUE)
      fail($sformatf("ID read with rready held returned %h", data));
  endtask

  task automatic run_registers();
    int first;
    int count;
    int stalled;
    int resp;
    logic [31:0] data;
    logic [15:0] unmapped [] = '{16'h000C, 16'h0020, 16'h00FC, 16'h01F0, 16'h0200, 16'h3FFC,
                                 16'h7930, 16'h7934, 16'h8000, 16'hFFFC};
    logic [15:0] read_only [] = '{ID_ADDR, STATUS_ADDR, PROBLEMS_ADDR, CORRECTIONS_ADDR, OVERFLOWS_ADDR, MALFORMED_ADDR};
    load_set("directed", first, count);
    if (count < 21)
      abort("directed set needs 21 problems or more");
    stalled = count - 1 < 40 ? count - 1 : 40;
    mark_needed(first, count);
    needed[5] = 1'b1;
    needed[9] = 1'b1;
    needed[12] = 1'b1;
    load_tables();

    // identity, control and idle state
    expect_read(ID_ADDR, ID_VALUE, '1, "ID");
    expect_read(CONTROL_ADDR, 32'h1, '1, "CONTROL");
    wait_status_idle("registers start");
    check_counters("registers start");

    // read-only registers ignore writes
    foreach (read_only[i])
      axi_write(read_only[i], 32'hFFFF_FFFF, resp);
    expect_read(ID_ADDR, ID_VALUE, '1, "ID after write");
    wait_status_idle("STATUS after write");
    check_counters("counters after write");

    // undefined bits of read-write registers ignore writes and read 0
    reg_write(CONTROL_ADDR, 32'hFFFF_FFFF);
    expect_read(CONTROL_ADDR, 32'h1, '1, "CONTROL after writing all ones");
    reg_write(CONTROL_ADDR, 32'h1);
    reg_write(boundary_addr(3), {28'hFFF_FFFF, ~boundary[3]});
    expect_read(boundary_addr(3), {28'h0, ~boundary[3]}, '1, "BOUNDARY[3] after writing ones above bit 3");
    reg_write(boundary_addr(3), {28'h0, boundary[3]});
    reg_write(table_lo(5), weights[5][31:0]);
    reg_write(table_hi(5), {16'hFFFF, weights[5][47:32]});
    expect_word(5, weights[5], "after TABLE_HI written with ones above bit 15");

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      axi_write(unmapped[i], 32'h0000_0005, resp);
    end

    // boundary and weight table read-back
    for (int i = 0; i < CHECKS; i++)
      expect_read(boundary_addr(i), {28'h0, boundary[i]}, '1, $sformatf("BOUNDARY[%0d]", i));

    // boundary address walk
    // Entries whose indices differ in one bit get different weights, so a
    // write that reaches the wrong entry reads back wrong. The case file's
    // weights repeat too often for that.
    for (int i = 0; i < CHECKS; i++)
      reg_write(boundary_addr(i), {28'h0, walk_weight(i)});
    for (int i = 0; i < CHECKS; i++)
      expect_read(boundary_addr(i), {28'h0, walk_weight(i)}, '1, $sformatf("BOUNDARY[%0d] in the walk", i));
    for (int i = 0; i < CHECKS; i++)
      reg_write(boundary_addr(i), {28'h0, boundary[i]});
    foreach (loaded_words[i])
      expect_word(loaded_words[i], weights[loaded_words[i]], "read-back");

    // staging register
    write_word(5, ~weights[5]);
    expect_word(5, ~weights[5], "after LO and HI");
    reg_write(table_lo(5), weights[5][31:0]);
    expect_word(5, ~weights[5], "after LO alone");
    reg_write(table_hi(5), {16'h0, weights[5][47:32]});
    expect_word(5, weights[5], "restored");
    reg_write(table_lo(9), ~weights[9][31:0]);
    reg_write(table_hi(12), {16'h0, ~weights[12][47:32]});
    expect_word(12, {~weights[12][47:32], ~weights[9][31:0]}, "HI after LO of another word");
    expect_word(9, weights[9], "LO target untouched");
    write_word(12, weights[12]);
    expect_word(12, weights[12], "restored");

    // strobes ignored
    axi_strobe = 4'h0;
    reg_write(boundary_addr(2), {28'h0, ~boundary[2]});
    axi_strobe = 4'hF;
    expect_read(boundary_addr(2), {28'h0, ~boundary[2]}, '1, "BOUNDARY[2] written with no strobes");
    reg_write(boundary_addr(2), {28'h0, boundary[2]});

    // responses held by the master
    // The AXI monitor fails a B or R response that falls or changes before
    // its handshake, so each is held here for ten AXI cycles.
    hold_response(1'b1);
    hold_response(1'b0);

    // write and read issued together
    begin
      int write_resp;
      int read_resp;
      logic [31:0] read_data;
      fork
        axi_write(boundary_addr(7), {28'h0, ~boundary[7]}, write_resp);
        axi_read(boundary_addr(7), read_data, read_resp);
      join
      if (read_resp == OKAY && read_data[3:0] !== ~boundary[7])
        fail($sformatf("read issued with a write to BOUNDARY[7] returned %h, the write must go first (%h)", read_data[3:0], ~boundary[7]));
      reg_write(boundary_addr(7), {28'h0, boundary[7]});
      expect_read(boundary_addr(7), {28'h0, boundary[7]}, '1, "BOUNDARY[7] restored");
    end

    // ENABLE low holds prob_ready low
    reg_write(CONTROL_ADDR, 32'h0);
    expect_read(CONTROL_ADDR, 32'h0, '1, "CONTROL after clearing ENABLE");
    send_list.push_back(first);
    repeat (100) @(posedge clk);
    if (accepted_total != 0)
      fail("problem accepted while ENABLE was 0");
    reg_write(CONTROL_ADDR, 32'h1);
    wait_done(first, 2000);

    // occupancy with both outputs stalled
    corr_block = 1'b1;
    ovf_block = 1'b1;
    send_set(first + 1, stalled);
    repeat (300) @(posedge clk);
    axi_read(STATUS_ADDR, data, resp);
    if (data[8] || data[6:0] == 0 || data[6:0] > 64 || (data & STATUS_UNDEFINED) !== 32'h0)
      fail($sformatf("STATUS %h with %0d problems held, expected IDLE 0, occupancy 1 to 64 and undefined bits 0", data, stalled));
    expect_read(PROBLEMS_ADDR, stalled + 1, '1, "PROBLEMS with outputs stalled");
    corr_block = 1'b0;
    ovf_block = 1'b0;
    finish_traffic("registers");
  endtask

  // RUN: REWRITE
  localparam int REWRITE_TRAFFIC = 40;   // random problems in flight while the table changes

  task automatic run_rewrite();
    int first;
    int count;
    int rewrite_first;
    int rewrite_count_set;
    int exact_before = 0;
    load_set("random", first, count);
    load_set("rewrite", rewrite_first, rewrite_count_set);
    load_rewrites();
    if (count > REWRITE_TRAFFIC)
      count = REWRITE_TRAFFIC;
    mark_needed(first, count);
    mark_needed(rewrite_first, rewrite_count_set);
    load_tables();

    prob_gap_pct = 10;
    send_set(first, count);
    while (accepted_total < 8)
      @(posedge clk);

    // later problems may see either word
    for (int i = first; i < first + count; i++)
      if (!done[i] || accept_cycle[i] == 0)
        loose[i] = 1'b1;
      else
        exact_before++;
    for (int i = 0; i < rewrite_count; i++) begin
      int word = int'(rewrites[i][59:48]);
      if (word >= WORDS)
        abort($sformatf("rewrite %0d names word %0d", i, word));
      write_word(word, rewrites[i][47:0]);
      weights[word] = rewrites[i][47:0];
    end
    $display("rewrite: %0d writes, %0d problems answered before the first write, %0d still to send",
             rewrite_count, exact_before, send_list.size());

    // after the last B response the new words hold
    send_set(rewrite_first, rewrite_count_set);
    wait_drained((count + rewrite_count_set) * 100 + 2000, "rewrite");
    prob_gap_pct = 0;
    for (int i = 0; i < rewrite_count; i++)
      expect_word(int'(rewrites[i][59:48]), weights[int'(rewrites[i][59:48])], "rewritten");
    finish_traffic("rewrite");
  endtask

  // RUN: CORE RESET
  localparam int RESET_WORDS = 24;
  localparam int RESET_TRIGGER = 6;
  int reset_word [RESET_WORDS];
  logic [47:0] allowed [RESET_WORDS][8];
  int allowed_count [RESET_WORDS];
  bit reset_trigger = 1'b0;

  function automatic void add_candidate(int k, logic [47:0] value);
    for (int i = 0; i < allowed_count[k]; i++)
      if (allowed[k][i] === value)
        return;
    allowed[k][allowed_count[k]] = value;
    allowed_count[k]++;
  endfunction

  function automatic string allowed_text(int k);
    string text = "";
    for (int i = 0; i < allowed_count[k]; i++)
      text = {text, $sformatf(" %h", allowed[k][i])};
    return text;
  endfunction

  task automatic writes_around_reset();
    int resp;
    bit probe_done = 1'b0;
    logic [31:0] data;
    for (int k = 0; k < RESET_WORDS; k++) begin
      int word = reset_word[k];
      logic [47:0] value = ~weights[word];
      logic [31:0] options_at_issue [$];
      int resets_before;

      if (!rst_n && !probe_done) begin
        axi_read(ID_ADDR, data, resp);
        probe_done = 1'b1;
      end
      resets_before = core_resets;
      axi_write(table_lo(word), value[31:0], resp);
      if (resp == OKAY && resets_before == core_resets)
        staging_options = {value[31:0]};
      if (k == RESET_TRIGGER)
        reset_trigger = 1'b1;

      if (!rst_n && !probe_done) begin
        axi_read(ID_ADDR, data, resp);
        probe_done = 1'b1;
      end
      options_at_issue = staging_options;
      axi_write(table_hi(word), {16'h0, value[47:32]}, resp);
      if (resp == OKAY)
        allowed_count[k] = 0;
      foreach (options_at_issue[i])
        add_candidate(k, {value[47:32], options_at_issue[i]});
      foreach (staging_options[i])
        add_candidate(k, {value[47:32], staging_options[i]});
    end
    if (!probe_done)
      fail("core reset ended before an access could meet it; lengthen the reset");
  endtask

  function automatic bit is_reset_word(int word);
    foreach (reset_word[k])
      if (reset_word[k] == word)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_core_reset();
    int first;
    int count;
    int held;
    logic [47:0] value;
    load_set("directed", first, count);
    mark_needed(first, count);
    for (int k = 0; k < RESET_WORDS; k++) begin
      reset_word[k] = (100 + 77 * k) % WORDS;
      allowed[k][0] = weights[reset_word[k]];
      allowed_count[k] = 1;
      needed[reset_word[k]] = 1'b1;
    end
    load_tables();

    // three passes keep the queue full, so prob_valid stays high
    repeat (3)
      send_set(first, count);
    while (accepted_total < 12)
      @(posedge clk);

    // problems in flight may read the words written below
    for (int i = first; i < first + count; i++)
      loose[i] = 1'b1;
    fork
      writes_around_reset();
      begin
        wait (reset_trigger);
        core_reset_pulse(60);
      end
    join
    held = offer_index;
    if (slverr_total == 0)
      fail("no access was answered SLVERR around the core reset");

    // cleared state
    expect_read(CONTROL_ADDR, 32'h0, '1, "CONTROL after core reset");
    check_counters("after core reset");
    wait_status_idle("after core reset");
    if (!prob_valid)
      fail("the bench lost its held problem across the reset");

    // written words, then the kept tables
    for (int k = 0; k < RESET_WORDS; k++) begin
      bit match = 1'b0;
      read_word(reset_word[k], value);
      for (int i = 0; i < allowed_count[k]; i++)
        if (allowed[k][i] === value)
          match = 1'b1;
      if (!match)
        fail($sformatf("word %0d written around the core reset reads %h, allowed%s", reset_word[k], value, allowed_text(k)));
    end
    for (int i = 0; i < CHECKS; i++)
      expect_read(boundary_addr(i), {28'h0, boundary[i]}, '1, $sformatf("BOUNDARY[%0d] after core reset", i));
    for (int i = 0; i < loaded_words.size(); i += 7)
      if (!is_reset_word(loaded_words[i]))
        expect_word(loaded_words[i], weights[loaded_words[i]], "kept through core reset");
    for (int k = 0; k < RESET_WORDS; k++) begin
      write_word(reset_word[k], weights[reset_word[k]]);
      expect_word(reset_word[k], weights[reset_word[k]], "restored");
    end

    // decode resumes with the held problem
    for (int i = first; i < first + count; i++)
      loose[i] = 1'b0;
    reg_write(CONTROL_ADDR, 32'h1);
    repeat (8) @(posedge clk);
    if (accept_cycle[held] <= core_release_cycle)
      fail($sformatf("%s held across the core reset not accepted after ENABLE", describe(held)));
    wait_done(held, 2000);
    finish_traffic("core_reset");
  endtask

  // RUN: AXI RESET
  function automatic int busiest_bank(int index);
    logic [207:0] problem = problems[index];
    int used = int'(problem[196:192]);
    int checks [16];
    int per_bank [8];
    bit counted [WORDS];
    int bank = 0;
    for (int w = 0; w < WORDS; w++)
      counted[w] = 1'b0;
    for (int b = 0; b < 8; b++)
      per_bank[b] = 0;
    for (int k = 0; k < used; k++)
      checks[k] = check_index(problem[12*k+4 +: 4], problem[12*k +: 4], problem[202]);
    for (int a = 0; a < used; a++)
      for (int b = a + 1; b < used; b++) begin
        int low = checks[a] < checks[b] ? checks[a] : checks[b];
        int high = checks[a] < checks[b] ? checks[b] : checks[a];
        int word = high * (high + 1) / 2 + low;
        if (!counted[word])
          per_bank[word % 8]++;
        counted[word] = 1'b1;
      end
    for (int b = 1; b < 8; b++)
      if (per_bank[b] > per_bank[bank])
        bank = b;
    return bank;
  endfunction

  // The problem keeps one bank reading for many cycles, so a table read of
  // that bank still waits in the core when the AXI reset ends. The reset is
  // held for the shortest time allowed, four AXI cycles. The ID read that
  // follows the release must not take the cut read's answer.
  task automatic cut_read_waiting_for_bank(input int index, input int delay);
    int bank = busiest_bank(index);
    int word = -1;
    int accepted_before = accepted_total;
    int handshakes;
    foreach (loaded_words[i])
      if (word < 0 && loaded_words[i] % 8 == bank)
        word = loaded_words[i];
    send_list.push_back(index);
    while (accepted_total == accepted_before)
      @(posedge clk);
    repeat (delay) @(posedge clk);

    handshakes = read_handshakes;
    fork
      begin
        int lost_resp;
        logic [31:0] lost_data;
        axi_read(table_lo(word), lost_data, lost_resp);
        if (lost_resp != LOST && lost_resp != OKAY)
          fail($sformatf("read of bank %0d cut by the AXI reset answered %s", bank, response_name(lost_resp)));
      end
      begin
        while (read_handshakes == handshakes)
          @(posedge axi_clk);
        axi_reset_pulse(4);
      end
    join

    @(posedge axi_clk);
    @(negedge clk);
    last_axi_drive = $realtime;
    expect_read(ID_ADDR, ID_VALUE, '1, $sformatf("ID after a read of bank %0d cut %0d cycles after acceptance", bank, delay));
    wait_done(index, 2000);
  endtask

  task automatic run_axi_reset();
    int first;
    int count;
    int resp;
    int handshakes;
    logic [31:0] data;
    int word = 333;
    int other = 1234;
    load_set("directed", first, count);
    mark_needed(first, count);
    needed[word] = 1'b1;
    needed[other] = 1'b1;
    load_tables();
    prob_gap_pct = 10;
    corr_stall_pct = 10;
    ovf_stall_pct = 10;
    repeat (3)
      send_set(first, count);
    while (accepted_total < 10)
      @(posedge clk);

    // reset with a B response waiting
    bready_hold = 1'b1;
    fork
      begin
        int lost_resp;
        axi_write(table_lo(word), ~weights[word][31:0], lost_resp);
        if (lost_resp != LOST)
          fail($sformatf("write cut by the AXI reset answered %s", response_name(lost_resp)));
      end
      begin
        int waited = 0;
        do begin
          @(posedge axi_clk);
          waited++;
        end while (!s_axi_bvalid && waited < 200);
        if (!s_axi_bvalid)
          fail("no B response to hold the AXI reset against");
        axi_reset_pulse(12);
        bready_hold = 1'b0;
      end
    join

    // first cycle after release, and no replay of the cut write
    @(posedge axi_clk);
    @(negedge clk);
    last_axi_drive = $realtime;
    write_word(word, weights[word]);
    expect_word(word, weights[word], "after AXI reset");

    // reset with a read in flight to the core
    handshakes = read_handshakes;
    fork
      begin
        int lost_resp;
        logic [31:0] lost_data;
        axi_read(table_lo(other), lost_data, lost_resp);
        if (lost_resp != LOST && lost_resp != OKAY)
          fail($sformatf("read cut by the AXI reset answered %s", response_name(lost_resp)));
      end
      begin
        while (read_handshakes == handshakes)
          @(posedge axi_clk);
        axi_reset_pulse(12);
      end
    join

    @(posedge axi_clk);
    @(negedge clk);
    last_axi_drive = $realtime;
    expect_read(ID_ADDR, ID_VALUE, '1, "ID in the first cycle after AXI reset");
    expect_read(CONTROL_ADDR, 32'h1, '1, "CONTROL kept through AXI reset");
    expect_word(other, weights[other], "after AXI reset");
    if (transfers_in_axi_reset == 0)
      fail("no problem traffic moved while axi_rst_n was low");

    wait_drained(count * 600 + 2000, "axi_reset");
    prob_gap_pct = 0;
    corr_stall_pct = 0;
    ovf_stall_pct = 0;

    // reset with a table read waiting for its bank
    // The read is issued 12 cycles after the busiest problem of the set is
    // accepted. Issued 8 to 16 cycles after, it still waits for the bank when
    // the first access after the release arrives.
    begin
      int heavy = first;
      for (int i = first; i < first + count; i++)
        if (!expects[i][96] && load_of(i) > load_of(heavy))
          heavy = i;
      cut_read_waiting_for_bank(heavy, 12);
    end
    finish_traffic("axi_reset");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases_dir));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1'b1;
        axi_clk = ~axi_clk;
        #(period_ns / 2.0);
        clk = 1'b0;
      end
    join_none

    // gate-level runs fill uninitialized bench variables with random values
    for (int i = 0; i < MAX_PROBLEMS; i++) begin
      done[i] = 1'b0;
      loose[i] = 1'b0;
      offer_cycle[i] = 0;
      accept_cycle[i] = 0;
      valid_cycle[i] = 0;
      done_cycle[i] = 0;
    end
    for (int w = 0; w < WORDS; w++)
      needed[w] = 1'b0;

    load_tables_from_files();
    reset_both();

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "directed": run_directed();
      "random": run_random();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "rewrite": run_rewrite();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d problems accepted, %0d answered, %0d lost to resets, %0d cycles",
             test_name, accepted_total, delivered_total, lost_total, cycle);
    finish_run();
  end

endmodule
