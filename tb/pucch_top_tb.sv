module pucch_top_tb;

  localparam int MAX_JOBS = 2048;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_BEATS = 131072;
  localparam int MAX_REG_WRITES = 1024;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 100000;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDRESS_NOISE_FLOOR = 12'h010;
  localparam logic [11:0] ADDRESS_NOISE = 12'h014;
  localparam logic [11:0] ADDRESS_OFFSETS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5055_4343;

  localparam logic [31:0] ENABLE = 32'h001;
  localparam logic [31:0] MUTE = 32'h100;
  localparam logic [31:0] UNMUTE = 32'h200;

  localparam int MUTED = 0;
  localparam int UNMUTING = 1;
  localparam int UNMUTED = 2;
  localparam int MUTING = 3;

  // ports
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic [255:0] re_data = '0;
  logic [7:0] re_valid = '0;
  logic [7:0] re_ready;
  logic [127:0] desc_data = '0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic pwr_ag_req;
  logic pwr_ag_good;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [355:0] scan_in = '0;
  logic [355:0] scan_out;

  pucch_top dut (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .re_data(re_data),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .pwr_ag_req(pwr_ag_req),
    .pwr_ag_good(pwr_ag_good),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "";
  real period_ns = 0.8888;
  real axi_skew_ns = 0.04;
  longint cycle_limit = 2000000;
  int regulator_on_cycles = 1125;
  int regulator_off_cycles = 900;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // axi_aclk is clk divided by two, rising 40 ps behind clk
  initial begin
    forever begin
      @(posedge clk);
      #(axi_skew_ns);
      axi_aclk = ~axi_aclk;
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // failures
  int error_count = 0;
  bit checks_on = 1'b0;
  bit finished = 1'b0;

  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      if (error_count != 0) $display("BENCH FAIL: %0d errors in test %0s", error_count, test_name);
      else $display("BENCH PASS");
    end
    $finish;
  endtask

  // an error after the verdict still fails the run
  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) $display("ERROR: %0s (cycle %0d, %0s)", message, cycle, test_name);
    if (finished) $display("BENCH FAIL: error after the verdict");
    if (error_count == MAX_ERRORS) finish_bench();
  endtask

  task automatic fail_now(input string message);
    error_count++;
    $display("ERROR: %0s (cycle %0d, %0s)", message, cycle, test_name);
    finish_bench();
    wait (1'b0);
  endtask

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // vectors
  logic [31:0] register_list [0:2*MAX_REG_WRITES-1];
  logic [127:0] descriptor_list [0:MAX_JOBS-1];
  logic [31:0] beat_list [0:8*MAX_BEATS-1];
  logic [63:0] result_list [0:2*MAX_WORDS-1];
  int register_count = 0;
  int job_count = 0;
  int word_count = 0;
  int port_total [8];

  int job_beats [MAX_JOBS];
  bit job_full [MAX_JOBS];
  logic [7:0] job_tag [MAX_JOBS];
  bit job_lost [MAX_JOBS];
  bit job_raced [MAX_JOBS];
  bit job_mute_owed [MAX_JOBS];
  int job_first_word [MAX_JOBS];
  int job_end_word [MAX_JOBS];
  int word_job [MAX_WORDS];
  int port_start [8][MAX_JOBS+1];
  int lost_tags [$];
  int raced_tags [$];
  int mute_owed_tags [$];
  int axi_reset_tags [$];

  function automatic bit data_line(input string line);
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (character == "/" && i + 1 < line.len() && line.getc(i + 1) == "/") return 1'b0;
      if (character != " " && character != "\t" && character != "\n" && character != "\r") return 1'b1;
    end
    return 1'b0;
  endfunction

  // data lines of a vector file, or -1 when it is missing
  function automatic int data_lines(input string path);
    int handle;
    int lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    lines = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (data_line(line)) lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic count_lines(input string path, output int lines);
    lines = data_lines(path);
    if (lines < 0) fail_now($sformatf("cannot open %0s", path));
  endtask

  function automatic string trimmed(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t")) first++;
    while (last >= first && (text.getc(last) == " " || text.getc(last) == "\t"
                             || text.getc(last) == "\n" || text.getc(last) == "\r")) last--;
    if (last < first) return "";
    return text.substr(first, last);
  endfunction

  function automatic int parse_number(input string text);
    if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X"))
      return text.substr(2, text.len() - 1).atohex();
    return text.atoi();
  endfunction

  // power_lost_tags = 5, 0x07, loss_race_tags = 0xc0, 0xc1, mute_owed_tags = 0x2f and
  // axi_reset_tags = 0x90 in case.txt
  task automatic read_case_notes(input string path);
    int handle;
    string line;
    string key;
    string value;
    int equals;
    int start;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail_now($sformatf("cannot open %0s", path));
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      line = trimmed(line);
      if (line.len() == 0 || line.getc(0) == "#") continue;
      equals = -1;
      for (int i = 0; i < line.len(); i++) if (equals < 0 && line.getc(i) == "=") equals = i;
      if (equals <= 0) continue;
      key = trimmed(line.substr(0, equals - 1));
      if ((key != "power_lost_tags" && key != "loss_race_tags" && key != "mute_owed_tags" && key != "axi_reset_tags")
          || equals == line.len() - 1)
        continue;
      value = {line.substr(equals + 1, line.len() - 1), ","};
      start = 0;
      for (int i = 0; i < value.len(); i++) begin
        if (value.getc(i) == ",") begin
          if (i > start && trimmed(value.substr(start, i - 1)).len() > 0) begin
            if (key == "power_lost_tags") lost_tags.push_back(parse_number(trimmed(value.substr(start, i - 1))));
            else if (key == "loss_race_tags") raced_tags.push_back(parse_number(trimmed(value.substr(start, i - 1))));
            else if (key == "mute_owed_tags") mute_owed_tags.push_back(parse_number(trimmed(value.substr(start, i - 1))));
            else axi_reset_tags.push_back(parse_number(trimmed(value.substr(start, i - 1))));
          end
          start = i + 1;
        end
      end
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string folder;
    int lines;
    int word;
    logic [127:0] descriptor;
    int symbols;
    loaded_case++;
    lost_tags.delete();
    raced_tags.delete();
    mute_owed_tags.delete();
    axi_reset_tags.delete();
    folder = {"tests/cases/", case_name, "/"};

    count_lines({folder, "regs.hex"}, lines);
    if (lines > MAX_REG_WRITES) fail_now("regs.hex too long");
    register_count = lines;
    if (lines > 0) $readmemh({folder, "regs.hex"}, register_list, 0, 2 * lines - 1);

    count_lines({folder, "descriptors.hex"}, job_count);
    if (job_count == 0 || job_count > MAX_JOBS) fail_now($sformatf("descriptors.hex holds %0d jobs", job_count));
    $readmemh({folder, "descriptors.hex"}, descriptor_list, 0, job_count - 1);

    for (int k = 0; k < 8; k++) begin
      string name;
      name = $sformatf("%0sre_%0d.hex", folder, k);
      count_lines(name, port_total[k]);
      if (port_total[k] > MAX_BEATS) fail_now($sformatf("%0s too long", name));
      if (port_total[k] > 0) $readmemh(name, beat_list, k * MAX_BEATS, k * MAX_BEATS + port_total[k] - 1);
    end

    count_lines({folder, "results.hex"}, word_count);
    if (word_count == 0 || word_count > MAX_WORDS) fail_now($sformatf("results.hex holds %0d words", word_count));
    $readmemh({folder, "results.hex"}, result_list, 0, 2 * word_count - 1);

    read_case_notes({folder, "case.txt"});

    // job table
    for (int k = 0; k < 8; k++) port_start[k][0] = 0;
    for (int j = 0; j < job_count; j++) begin
      descriptor = descriptor_list[j];
      symbols = int'(descriptor[92:89]);
      if (symbols < 1) symbols = 1;
      if (symbols > 14) symbols = 14;
      job_beats[j] = 48 * symbols;
      job_full[j] = descriptor[111];
      job_tag[j] = descriptor[110:103];
      job_lost[j] = 1'b0;
      foreach (lost_tags[i]) if (lost_tags[i] == int'(job_tag[j])) job_lost[j] = 1'b1;
      job_raced[j] = 1'b0;
      foreach (raced_tags[i]) if (raced_tags[i] == int'(job_tag[j])) job_raced[j] = 1'b1;
      job_mute_owed[j] = 1'b0;
      foreach (mute_owed_tags[i]) if (mute_owed_tags[i] == int'(job_tag[j])) job_mute_owed[j] = 1'b1;
      for (int k = 0; k < 8; k++)
        port_start[k][j + 1] = port_start[k][j] + ((k < 4 || job_full[j]) ? job_beats[j] : 0);
    end
    for (int k = 0; k < 8; k++)
      if (port_start[k][job_count] != port_total[k])
        fail_now($sformatf("re_%0d.hex holds %0d beats, the descriptors take %0d", k, port_total[k], port_start[k][job_count]));

    // expected words by job
    word = 0;
    for (int j = 0; j < job_count; j++) begin
      job_first_word[j] = word;
      while (word < word_count && result_list[2 * word][63:62] != 2'b10) begin
        word_job[word] = j;
        word++;
      end
      if (word >= word_count) fail_now($sformatf("results.hex ends inside job %0d", j));
      word_job[word] = j;
      job_end_word[j] = word;
      if (result_list[2 * word][61:54] != job_tag[j])
        fail_now($sformatf("results.hex: end-of-job word %0d carries tag %0d, job %0d has tag %0d",
                           word, result_list[2 * word][61:54], j, job_tag[j]));
      if (job_lost[j] != result_list[2 * word][46])
        fail_now($sformatf("results.hex and case.txt disagree on power loss of job %0d", j));
      word++;
    end
    if (word != word_count) fail_now("results.hex holds words beyond the last job");

    $display("case %0s: %0d jobs, %0d result words, beats %0d %0d %0d %0d %0d %0d %0d %0d, %0d register writes",
             case_name, job_count, word_count, port_total[0], port_total[1], port_total[2], port_total[3],
             port_total[4], port_total[5], port_total[6], port_total[7], register_count);
  endtask

  // traffic sources
  int restart_count = 0;
  int traffic_restart_seen = 0;
  int result_restart_seen = 0;
  int desc_limit = 0;
  int desc_gap = 0;
  int re_gap = 0;
  int res_stall = 0;
  bit res_hold = 1'b0;
  int res_period = 1;
  logic [7:0] port_hold = '0;
  int desc_sent = 0;
  int loaded_case = 0;
  int counted_case = 0;
  int beat_sent [8] = '{default: 0};
  longint source_progress = 0;
  longint result_progress = 0;
  longint supply_progress = 0;
  longint test_progress = 0;

  always @(posedge clk) begin : sources
    bit restarting;
    bit take;
    int next;
    restarting = restart_count != traffic_restart_seen;
    if (restarting) begin
      traffic_restart_seen <= restart_count;
      counted_case <= loaded_case;
    end

    take = desc_valid && desc_ready;
    if (take) source_progress <= cycle;
    next = restarting ? 0 : desc_sent + int'(take);
    desc_sent <= next;
    if (restarting || !desc_valid || desc_ready) begin
      if (next < desc_limit && next < job_count && !chance(desc_gap)) begin
        desc_valid <= 1'b1;
        desc_data <= descriptor_list[next];
      end else begin
        desc_valid <= 1'b0;
        desc_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end

    for (int k = 0; k < 8; k++) begin
      take = re_valid[k] && re_ready[k];
      if (take) source_progress <= cycle;
      next = restarting ? 0 : beat_sent[k] + int'(take);
      beat_sent[k] <= next;
      if (restarting || !re_valid[k] || re_ready[k]) begin
        if (next < port_total[k] && !chance(re_gap) && !port_hold[k]) begin
          re_valid[k] <= 1'b1;
          re_data[32*k +: 32] <= beat_list[k * MAX_BEATS + next];
        end else begin
          re_valid[k] <= 1'b0;
          re_data[32*k +: 32] <= $urandom;
        end
      end
    end
  end

  // beats never ahead of their descriptors
  // A port takes a job's beats only once the job is dispatched. The counts refer to the
  // loaded case from the first restart after it was loaded.
  always @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      if (checks_on && rst_n && counted_case == loaded_case && beat_sent[k] > port_start[k][desc_sent])
        fail($sformatf("port %0d took %0d beats with %0d descriptors taken, which own %0d of them",
                       k, beat_sent[k], desc_sent, port_start[k][desc_sent]));
  end

  // results
  int expected_word = 0;
  int jobs_done = 0;
  int lost_words_skipped = 0;
  longint end_cycle [MAX_JOBS];
  bit forbid_detections = 1'b0;

  // A job whose dispatch meets a loss of VDD_AG either finishes as power-lost or waits for
  // the unmute and runs in full, so its words are held until its end-of-job word says which.
  logic [63:0] raced_words [$];
  bit raced_lost [MAX_JOBS];
  int raced_lost_count = 0;
  int raced_full_count = 0;

  task automatic settle_raced_job(input int job);
    logic [63:0] last;
    int count;
    last = raced_words[raced_words.size() - 1];
    count = raced_words.size();
    if (last[61:54] != job_tag[job]) begin
      fail($sformatf("raced job %0d (tag %0d) ended with the end-of-job word %h", job, job_tag[job], last));
    end else if (last[46]) begin
      raced_lost[job] = 1'b1;
      raced_lost_count++;
      for (int i = 0; i < count - 1; i++)
        if (raced_words[i][63:62] != 2'b01 || raced_words[i][61:54] != job_tag[job])
          fail($sformatf("word %h inside power-lost raced job %0d (tag %0d)", raced_words[i], job, job_tag[job]));
    end else begin
      raced_lost[job] = 1'b0;
      raced_full_count++;
      if (count != job_end_word[job] - job_first_word[job] + 1)
        fail($sformatf("raced job %0d (tag %0d) ran in full with %0d words, expected %0d",
                       job, job_tag[job], count, job_end_word[job] - job_first_word[job] + 1));
      else
        for (int i = 0; i < count; i++)
          if (((raced_words[i] ^ result_list[2 * (job_first_word[job] + i)]) & result_list[2 * (job_first_word[job] + i) + 1]) != 64'd0)
            fail($sformatf("result mismatch in raced job %0d (tag %0d) word %0d: got %h, expected %h under mask %h",
                           job, job_tag[job], i, raced_words[i], result_list[2 * (job_first_word[job] + i)],
                           result_list[2 * (job_first_word[job] + i) + 1]));
    end
    raced_words.delete();
    end_cycle[jobs_done] = cycle;
    jobs_done++;
    expected_word = job_end_word[job] + 1;
  endtask

  task automatic check_result(input logic [63:0] word);
    int job;
    logic [63:0] expected;
    logic [63:0] mask;
    if (expected_word >= word_count) begin
      fail($sformatf("result word %h beyond the last expected word", word));
      return;
    end
    job = word_job[expected_word];
    if (job_raced[job]) begin
      raced_words.push_back(word);
      if (word[63:62] == 2'b10) settle_raced_job(job);
      return;
    end
    if (forbid_detections && word[63:62] == 2'b01)
      fail($sformatf("detection word %h in a noise-only job %0d (tag %0d)", word, job, job_tag[job]));
    if (job_lost[job]) begin
      if (word[63:62] == 2'b01 && word[61:54] == job_tag[job]) begin
        lost_words_skipped++;
        return;
      end
      expected_word = job_end_word[job];
    end
    expected = result_list[2 * expected_word];
    mask = result_list[2 * expected_word + 1];
    if (((word ^ expected) & mask) != 64'd0)
      fail($sformatf("result mismatch in job %0d (tag %0d) word %0d: got %h, expected %h under mask %h",
                     job, job_tag[job], expected_word - job_first_word[job], word, expected, mask));
    if (expected[63:62] == 2'b10) begin
      end_cycle[jobs_done] = cycle;
      jobs_done++;
    end
    expected_word++;
  endtask

  always @(posedge clk) begin : results
    if (restart_count != result_restart_seen) begin
      result_restart_seen <= restart_count;
      expected_word = 0;
      jobs_done = 0;
      raced_words.delete();
    end else if (res_valid && res_ready) begin
      result_progress <= cycle;
      if (checks_on) check_result(res_data);
    end
    res_ready <= !res_hold && !chance(res_stall) && cycle % res_period == 0;
  end

  // a result waits with its data until taken
  bit result_waiting = 1'b0;
  logic [63:0] result_held = '0;
  always @(posedge clk) begin
    if (checks_on && rst_n && result_waiting && !(res_valid && res_data == result_held))
      fail("res_valid fell or res_data changed before res_ready");
    result_waiting <= rst_n && res_valid && !res_ready;
    result_held <= res_data;
  end

  // watchdog
  always @(posedge clk) begin
    longint progress;
    progress = source_progress;
    if (result_progress > progress) progress = result_progress;
    if (supply_progress > progress) progress = supply_progress;
    if (test_progress > progress) progress = test_progress;
    if (cycle > cycle_limit) fail_now($sformatf("watchdog: %0d cycles", cycle_limit));
    if (checks_on && cycle - progress > STALL_LIMIT)
      fail_now($sformatf("watchdog: no descriptor, beat, result or supply change for %0d cycles (jobs done %0d of %0d)",
                         STALL_LIMIT, jobs_done, job_count));
  end

  // board regulator
  // It follows pwr_ag_req after delays of about 100 ns, and supply_lost removes VDD_AG as a fault would.
  bit supply_at_start = 1'b0;
  bit regulator_started = 1'b0;
  logic regulator_target = 1'b0;
  logic regulator_on = 1'b0;
  int regulator_count = 0;
  logic supply_lost = 1'b0;
  longint good_due_cycle = 0;
  always @(posedge clk) begin
    if (!regulator_started) begin
      regulator_started <= 1'b1;
      regulator_target <= supply_at_start;
      regulator_on <= supply_at_start;
    end else if (pwr_ag_req !== regulator_target) begin
      regulator_target <= (pwr_ag_req === 1'b1);
      regulator_count <= (pwr_ag_req === 1'b1) ? regulator_on_cycles : regulator_off_cycles;
      if (pwr_ag_req === 1'b1) good_due_cycle <= cycle + regulator_on_cycles + 1;
    end else if (regulator_count > 0) begin
      regulator_count <= regulator_count - 1;
      if (regulator_count == 1) begin
        regulator_on <= regulator_target;
        supply_progress <= cycle;
      end
    end
  end
  assign #0.317 pwr_ag_good = regulator_on && !supply_lost;

  // power sequence checks
  bit request_before = 1'b0;
  bit need_good_low = 1'b1;
  int good_high = 0;
  int good_low = 0;
  int reset_edges = 0;
  longint mute_close_cycle = 64'h7fff_ffff_ffff_ffff;
  longint mute_close_armed = 64'h7fff_ffff_ffff_ffff;
  bit mute_closing = 1'b0;
  longint request_fall_cycle = 0;
  longint request_rise_cycle = 0;
  int since_test_mode = 100;
  int owed_until [8] = '{default: 0};
  always @(posedge clk) begin
    bit closed;
    bit owed;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    since_test_mode <= test_mode ? 0 : (since_test_mode < 100 ? since_test_mode + 1 : since_test_mode);
    good_high <= pwr_ag_good ? (good_high < 1000000 ? good_high + 1 : good_high) : 0;
    good_low <= pwr_ag_good ? 0 : (good_low < 1000000 ? good_low + 1 : good_low);
    if (!rst_n) need_good_low <= 1'b1;
    else if (request_before && !pwr_ag_req) need_good_low <= 1'b1;
    else if (!pwr_ag_good) need_good_low <= 1'b0;
    if (!rst_n || (request_before && !pwr_ag_req)) mute_closing <= 1'b0;
    else if (cycle >= mute_close_cycle && mute_close_cycle != mute_close_armed && pwr_ag_req) begin
      mute_closing <= 1'b1;
      mute_close_armed <= mute_close_cycle;
    end
    request_before <= pwr_ag_req;
    if (rst_n && request_before && !pwr_ag_req) request_fall_cycle <= cycle;
    if (rst_n && !request_before && pwr_ag_req) request_rise_cycle <= cycle;
    if (checks_on && since_test_mode >= 4 && !test_mode) begin
      if (!rst_n && reset_edges >= 2 && pwr_ag_req)
        fail("pwr_ag_req high during a core reset");
      if (rst_n && !request_before && pwr_ag_req && need_good_low)
        fail("pwr_ag_req rose before pwr_ag_good had fallen since the last mute or core reset");
      closed = !pwr_ag_req || good_low >= 6 || good_high < 32 || mute_closing;
      // beats still owed to a job dispatched before a supply loss are taken and dropped
      for (int k = 4; k < 8; k++) begin
        owed = beat_sent[k] < owed_until[k];
        if (rst_n && closed && re_ready[k] && !owed)
          fail($sformatf("north re_ready %b while the north row is off or switching (req %0d, good high %0d, good low %0d cycles)",
                         re_ready[7:4], pwr_ag_req, good_high, good_low));
      end
    end
  end

  // axi monitor
  int aw_accepted = 0;
  int w_accepted = 0;
  int b_taken = 0;
  int ar_accepted = 0;
  int r_taken = 0;
  bit write_address_held = 1'b0;
  logic [11:0] write_address = '0;
  bit write_data_held = 1'b0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  logic [11:0] master_write_address = '0;
  bit master_writing = 1'b0;
  int enable_state = 0;  // 0 off, 1 on, 2 off from enable_off_cycle on
  longint enable_off_cycle = 0;
  longint control_write_cycle = 0;
  longint mute_write_cycle = 0;
  longint unmute_write_cycle = 0;
  int control_writes = 0;
  bit b_waiting = 1'b0;
  logic [1:0] b_held = '0;
  bit r_waiting = 1'b0;
  logic [33:0] r_held = '0;

  realtime core_reset_fall = 0;
  int core_reset_axi_edges = 0;
  always @(negedge rst_n) begin
    core_reset_fall = $realtime;
    core_reset_axi_edges = 0;
  end

  always @(posedge axi_aclk) begin
    bit aw_take;
    bit w_take;
    bit b_take;
    bit r_take;
    aw_take = s_axi_awvalid && s_axi_awready;
    w_take = s_axi_wvalid && s_axi_wready;
    b_take = s_axi_bvalid && s_axi_bready;
    r_take = s_axi_rvalid && s_axi_rready;
    if (!axi_aresetn) begin
      if (checks_on && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
        fail("an AXI ready or valid output is high during axi_aresetn");
      aw_accepted = 0;
      w_accepted = 0;
      b_taken = 0;
      ar_accepted = 0;
      r_taken = 0;
      write_address_held = 1'b0;
      write_data_held = 1'b0;
      // the register file's first edge in reset clears enable, so desc_ready may still be
      // high until the clk edge after it
      if (enable_state == 1 || (enable_state == 2 && enable_off_cycle > cycle + 1)) begin
        enable_state = 2;
        enable_off_cycle = cycle + 1;
      end
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end else if (checks_on) begin
      // a CONTROL address or data whose ready was already high may still go on the first edge
      if (!rst_n && core_reset_axi_edges > 0 && aw_take && s_axi_awaddr == ADDRESS_CONTROL)
        fail($sformatf("a write to CONTROL was accepted during a core reset, %0.3f ns after rst_n fell", $realtime - core_reset_fall));
      if (!rst_n && core_reset_axi_edges > 0 && w_take && master_writing && master_write_address == ADDRESS_CONTROL)
        fail($sformatf("write data for CONTROL was accepted during a core reset, %0.3f ns after rst_n fell", $realtime - core_reset_fall));
      if (aw_take && aw_accepted > b_taken && !b_take)
        fail("a second write address was accepted while a write was in flight");
      if (s_axi_bvalid && (aw_accepted <= b_taken || w_accepted <= b_taken))
        fail("write response without a write in flight");
      if (s_axi_rvalid && ar_accepted <= r_taken)
        fail("read data without a read in flight");
      if (b_take && s_axi_bresp != 2'b00) fail($sformatf("write response %0d, not OKAY", s_axi_bresp));
      if (r_take && s_axi_rresp != 2'b00) fail($sformatf("read response %0d, not OKAY", s_axi_rresp));
      if (b_waiting && !(s_axi_bvalid && s_axi_bresp == b_held)) fail("s_axi_bvalid fell before s_axi_bready");
      if (r_waiting && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_held)) fail("s_axi_rvalid fell or read data changed before s_axi_rready");
      b_waiting = s_axi_bvalid && !s_axi_bready;
      b_held = s_axi_bresp;
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_held = {s_axi_rresp, s_axi_rdata};
      aw_accepted += int'(aw_take);
      w_accepted += int'(w_take);
      b_taken += int'(b_take);
      ar_accepted += int'(s_axi_arvalid && s_axi_arready);
      r_taken += int'(r_take);
      if (aw_take) begin
        write_address_held = 1'b1;
        write_address = s_axi_awaddr;
      end
      if (w_take) begin
        write_data_held = 1'b1;
        write_data = s_axi_wdata;
        write_strobe = s_axi_wstrb;
      end
      // a write is complete once both halves are in
      if (write_address_held && write_data_held) begin
        write_address_held = 1'b0;
        write_data_held = 1'b0;
        if (write_address == ADDRESS_CONTROL) begin
          control_writes++;
          control_write_cycle = cycle;
          if (write_strobe[1] && write_data[9:8] == 2'b01) mute_write_cycle = cycle;
          if (write_strobe[1] && write_data[9:8] == 2'b10) unmute_write_cycle = cycle;
          if (write_strobe[0]) begin
            if (write_data[0]) enable_state = 1;
            else if (enable_state == 1) begin
              enable_state = 2;
              enable_off_cycle = cycle + 8;
            end
          end
        end
      end
    end
    if (!rst_n) core_reset_axi_edges++;
  end

  // mute during an unmute
  // A mute written less than 32 cycles after pwr_ag_good rose reaches the sequencer within
  // its 16 reset and 16 settling cycles, as pwr_ag_good too needs two cycles to get there.
  // The north row then stays clamped and the waiting 32-antenna job may not start, so no
  // port may take its beats.
  bit sweep_on = 1'b0;
  bit sweep_opened = 1'b0;
  longint good_rise_cycle = 0;
  longint good_fall_cycle = 0;
  always @(posedge clk) begin
    bit cut_short;
    if (pwr_ag_good && good_high == 0) good_rise_cycle <= cycle;
    if (!pwr_ag_good && good_low == 0) good_fall_cycle <= cycle;
    cut_short = mute_write_cycle > unmute_write_cycle
                && (good_rise_cycle < unmute_write_cycle || mute_write_cycle < good_rise_cycle + 32);
    if (checks_on && sweep_on && !sweep_opened) begin
      if (re_ready != 8'd0 && (cut_short || good_high < 32 || !pwr_ag_req))
        fail($sformatf("re_ready %b in an unmute cut short by a mute (mute %0d cycles after pwr_ag_good rose, good high %0d cycles, req %0d)",
                       re_ready, mute_write_cycle - good_rise_cycle, good_high, pwr_ag_req));
      if (cut_short && pwr_ag_req && cycle == mute_write_cycle + 9)
        fail("pwr_ag_req still high 9 cycles after a mute that cut the unmute short");
      if (cut_short && pwr_ag_req && !request_before && cycle > mute_write_cycle + 9)
        fail("pwr_ag_req rose again after a mute that cut the unmute short");
      if (re_ready != 8'd0) sweep_opened <= 1'b1;
    end
  end

  // handshake outputs in reset
  always @(posedge clk) begin
    if (checks_on && !rst_n && (re_ready != 8'd0 || desc_ready || res_valid))
      fail($sformatf("core handshake output high during rst_n (re_ready %b, desc_ready %0d, res_valid %0d)",
                     re_ready, desc_ready, res_valid));
    if (checks_on && (enable_state == 0 || (enable_state == 2 && cycle >= enable_off_cycle)) && desc_ready)
      fail("desc_ready high while CONTROL.enable is clear");
  end

  always @(negedge rst_n) begin
    #0.005;
    if (checks_on && (re_ready != 8'd0 || desc_ready || res_valid))
      fail("a core handshake output stayed high after rst_n fell");
  end

  always @(negedge axi_aresetn) begin
    #0.005;
    if (checks_on && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
      fail("an AXI handshake output stayed high after axi_aresetn fell");
  end

  // axi master
  // A bench process that Verilator resumes at a clock edge races the design, so the master samples
  // the slave just before each axi_aclk edge and drives its inputs just after it.
  bit axi_dropped = 1'b0;
  int axi_ready_lag = 0;

  task automatic before_axi_edge();
    @(posedge clk);
    while (axi_aclk) @(posedge clk);
    #(axi_skew_ns / 2.0);
  endtask

  task automatic after_axi_edge();
    @(posedge axi_aclk);
    #0.1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int order = 0, input int lag = 0);
    int step;
    int response_wait;
    bit address_sent;
    bit data_sent;
    bit address_done;
    bit data_done;
    bit address_take;
    bit data_take;
    bit response_take;
    bit in_reset;
    axi_dropped = 1'b0;
    master_writing = 1'b1;
    master_write_address = address;
    address_sent = 1'b0;
    data_sent = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_wait = 0;
    step = 0;
    after_axi_edge();
    forever begin
      if (!address_sent && (order != 2 || step >= lag)) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
        s_axi_awprot = 3'($urandom);
        address_sent = 1'b1;
      end
      if (!data_sent && (order != 1 || step >= lag)) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        data_sent = 1'b1;
      end
      if (address_done && data_done) begin
        if (response_wait >= axi_ready_lag) s_axi_bready = 1'b1;
        response_wait++;
      end
      before_axi_edge();
      address_take = s_axi_awvalid && s_axi_awready;
      data_take = s_axi_wvalid && s_axi_wready;
      response_take = s_axi_bvalid && s_axi_bready;
      in_reset = !axi_aresetn;
      after_axi_edge();
      step++;
      if (in_reset || !axi_aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        axi_dropped = 1'b1;
        break;
      end
      if (address_take) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'($urandom);
        address_done = 1'b1;
      end
      if (data_take) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = $urandom;
        data_done = 1'b1;
      end
      if (response_take) begin
        s_axi_bready = 1'b0;
        break;
      end
      if (step > 2000) begin
        fail($sformatf("AXI write to %h got no response", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        break;
      end
    end
    master_writing = 1'b0;
  endtask

  // at_once presents the address at the current time, for an access in the first cycle after a reset
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    int step;
    int response_wait;
    bit address_done;
    bit address_take;
    bit data_take;
    bit in_reset;
    logic [31:0] sampled;
    axi_dropped = 1'b0;
    data = '0;
    step = 0;
    response_wait = 0;
    address_done = 1'b0;
    if (!at_once) after_axi_edge();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_arprot = 3'($urandom);
    forever begin
      if (address_done) begin
        if (response_wait >= axi_ready_lag) s_axi_rready = 1'b1;
        response_wait++;
      end
      before_axi_edge();
      address_take = s_axi_arvalid && s_axi_arready;
      data_take = s_axi_rvalid && s_axi_rready;
      sampled = s_axi_rdata;
      in_reset = !axi_aresetn;
      after_axi_edge();
      step++;
      if (in_reset || !axi_aresetn) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        axi_dropped = 1'b1;
        break;
      end
      if (address_take) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'($urandom);
        address_done = 1'b1;
      end
      if (data_take) begin
        data = sampled;
        s_axi_rready = 1'b0;
        break;
      end
      if (step > 2000) begin
        fail($sformatf("AXI read of %h got no data", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        break;
      end
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read(address, data);
    if (((data ^ expected) & mask) != 32'd0)
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(ADDRESS_STATUS, status);
    if (status[10:8] > 3'd4) fail($sformatf("STATUS shows %0d descriptors queued", status[10:8]));
  endtask

  // bring-up
  // Given a slot, the offset table is written only for that slot.
  task automatic write_case_registers(input int slot = -1);
    for (int i = 0; i < register_count; i++) begin
      logic [11:0] address;
      address = register_list[2 * i][11:0];
      if (slot >= 0 && address >= ADDRESS_OFFSETS && address < ADDRESS_OFFSETS + 12'd160
          && int'((address - ADDRESS_OFFSETS) / 8) != slot)
        continue;
      axi_write(address, register_list[2 * i + 1]);
    end
  endtask

  // both resets at their minimum lengths, from whatever state the design powered up in
  task automatic power_on_reset();
    repeat (3) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    #(period_ns * 4.0);
    restart_count++;
    #(period_ns * 4.0);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    @(posedge clk);
    checks_on = 1'b1;
    test_progress = cycle;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_power_state(input int state, input int limit = 20000);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (int'(status[1:0]) == state) break;
      if (cycle - start > limit) begin
        fail_now($sformatf("power state %0d not reached in %0d cycles (STATUS %h)", state, limit, status));
        break;
      end
      wait_cycles(32);
    end
  endtask

  task automatic power_up();
    axi_write(ADDRESS_CONTROL, ENABLE | UNMUTE);
    wait_power_state(UNMUTED);
  endtask

  task automatic wait_jobs(input int count, input int limit = 1000000);
    longint start;
    start = cycle;
    while (jobs_done < count) begin
      @(posedge clk);
      if (cycle - start > limit) fail_now($sformatf("job %0d not finished in %0d cycles", count, limit));
    end
  endtask

  // the first jobs of the case, all of them by default, with nothing after them
  task automatic drain(input int jobs = 0);
    if (jobs <= 0) jobs = job_count;
    wait_jobs(jobs);
    repeat (300) begin
      @(posedge clk);
      if (res_valid) begin
        fail($sformatf("result word %h after the last job", res_data));
        break;
      end
    end
    if (expected_word != job_end_word[jobs - 1] + 1)
      fail($sformatf("%0d of %0d result words seen", expected_word, job_end_word[jobs - 1] + 1));
    if (desc_sent != jobs) fail($sformatf("%0d of %0d descriptors taken", desc_sent, jobs));
    for (int k = 0; k < 8; k++)
      if (beat_sent[k] != port_start[k][jobs]) fail($sformatf("port %0d took %0d of %0d beats", k, beat_sent[k], port_start[k][jobs]));
  endtask

  task automatic start_traffic(input int limit);
    desc_limit = limit;
    test_progress = cycle;
  endtask

  // resets in mid-traffic
  task automatic core_reset(input real fraction = 0.41);
    @(posedge clk);
    #(period_ns * fraction);
    $display("core reset in cycle %0d, %0d jobs done", cycle, jobs_done);
    rst_n = 1'b0;
    #(period_ns * 4.0);
    restart_count++;
    #(period_ns * 4.0);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input real fraction = 0.63);
    @(posedge clk);
    #(period_ns * fraction);
    $display("AXI reset in cycle %0d, %0d jobs done", cycle, jobs_done);
    axi_aresetn = 1'b0;
    #(period_ns * 8.0);
    axi_aresetn = 1'b1;
  endtask

  task automatic both_resets(input real fraction = 0.52);
    @(posedge clk);
    #(period_ns * fraction);
    $display("core and AXI reset in cycle %0d, %0d jobs done", cycle, jobs_done);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    #(period_ns * 4.0);
    restart_count++;
    #(period_ns * 4.0);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
  endtask

  // tests
  task automatic run_plain();
    power_on_reset();
    write_case_registers();
    power_up();
    start_traffic(job_count);
    drain();
  endtask

  task automatic run_workload();
    int first;
    longint span;
    power_on_reset();
    write_case_registers();
    power_up();
    start_traffic(job_count);
    drain();
    if (job_count < 6) fail_now("the workload case needs at least six jobs");
    first = 2;
    span = end_cycle[job_count - 1] - end_cycle[first];
    $display("workload: %0d jobs, end-of-job words %0d to %0d over %0d cycles", job_count, first, job_count - 1, span);
    $display("FIGURE job_cycles %0d", (span + (job_count - 1 - first) / 2) / (job_count - 1 - first));
    // three passes cancelling four users each, at the planned two regeneration lanes
    if (span > longint'(4500) * (job_count - 1 - first))
      fail($sformatf("sustained workload takes %0d cycles a job, more than 4500", span / (job_count - 1 - first)));
  endtask

  task automatic run_backpressure();
    power_on_reset();
    write_case_registers();
    power_up();
    desc_gap = 30;
    re_gap = 25;
    res_stall = 40;
    start_traffic(job_count);
    while (jobs_done < job_count) begin
      logic [31:0] status;
      wait_cycles(500 + $urandom % 2500);
      if (jobs_done >= job_count) break;
      case ($urandom % 4)
        // results held, so the slices stop on a full statistic path
        0: begin
          res_hold = 1'b1;
          wait_cycles(200 + $urandom % 1800);
          read_status(status);
          res_hold = 1'b0;
        end
        // one port held, so that its slice falls behind and the others wait on their statistics
        1: begin
          port_hold[$urandom % 8] = 1'b1;
          wait_cycles(300 + $urandom % 3000);
          port_hold = '0;
        end
        // res_ready in one cycle of every two to five
        2: begin
          res_period = 2 + $urandom % 4;
          wait_cycles(1000 + $urandom % 3000);
          res_period = 1;
        end
        default: begin
          port_hold = 8'($urandom) & 8'($urandom);
          res_period = 2 + $urandom % 2;
          wait_cycles(500 + $urandom % 2000);
          port_hold = '0;
          res_period = 1;
        end
      endcase
    end
    drain();
  endtask

  // 32-antenna jobs, mute, 16-antenna jobs, unmute, 32-antenna jobs
  task automatic run_mute();
    int last_full;
    int halfway;
    int first_resume;
    logic [31:0] status;
    last_full = -1;
    for (int j = 0; j < job_count && job_full[j]; j++) last_full = j;
    first_resume = last_full + 1;
    while (first_resume < job_count && !job_full[first_resume]) first_resume++;
    if (last_full < 0 || first_resume == last_full + 1 || first_resume >= job_count)
      fail_now("the mute case must hold 32-antenna jobs, then 16-antenna jobs, then 32-antenna jobs");

    // unmute right after reset while pwr_ag_good is still high from before
    supply_at_start = 1'b1;
    power_on_reset();
    if (!pwr_ag_good) fail_now("the regulator dropped VDD_AG before the first unmute could be written");
    axi_write(ADDRESS_CONTROL, ENABLE | UNMUTE);
    read_status(status);
    if (pwr_ag_good && (status[1:0] != 2'(MUTED) || !status[4]))
      fail($sformatf("unmute after a core reset with pwr_ag_good high: STATUS %h, expected muted with the unmute pending", status));
    if (!pwr_ag_good) fail("the regulator dropped VDD_AG before STATUS could be read after the first unmute");
    write_case_registers();
    wait_power_state(UNMUTED);
    mute_through_unmute(0);

    // hold the second 32-antenna group until the mute has taken
    start_traffic(first_resume);
    halfway = port_start[4][last_full] + job_beats[last_full] / 2;
    while (beat_sent[4] < halfway) @(posedge clk);
    axi_write(ADDRESS_CONTROL, ENABLE | MUTE);
    for (int k = 4; k < 8; k++) while (beat_sent[k] < port_start[k][last_full + 1]) @(posedge clk);
    mute_close_cycle = cycle + 8;

    begin
      longint start;
      start = cycle;
      while (pwr_ag_req) begin
        @(posedge clk);
        if (cycle - start > 200000) fail_now("pwr_ag_req did not fall after the mute");
      end
    end
    // the mute acts once the end-of-job word is in the result queue, which
    // with res_ready high puts it at the port within three cycles
    wait_cycles(4);
    if (jobs_done <= last_full || end_cycle[last_full] > request_fall_cycle + 3)
      fail($sformatf("pwr_ag_req fell in cycle %0d, before the end-of-job word of job %0d reached the result queue (%0d words, job %0d ended in cycle %0d)",
                     request_fall_cycle, last_full, jobs_done, last_full, end_cycle[last_full]));

    // unmute while pwr_ag_good is still high from the mute
    if (!pwr_ag_good) fail_now("the regulator dropped VDD_AG before the unmute could be written");
    axi_write(ADDRESS_CONTROL, ENABLE | UNMUTE);
    read_status(status);
    if (pwr_ag_good && (status[1:0] != 2'(MUTING) || !status[4] || !status[2]))
      fail($sformatf("unmute during the mute: STATUS %h, expected muting, supply good and the unmute pending", status));
    start_traffic(job_count);
    wait_power_state(UNMUTED, 40000);
    read_status(status);
    if (status[4]) fail($sformatf("unmute still pending after it completed: STATUS %h", status));
    drain();
  endtask

  // A 32-antenna job whose north beats are all still owed when the mute goes down, which a
  // descriptor error allows, because its end-of-job word needs none of its beats. The north
  // sources hold those beats until the block reads muted, then offer them. None of them may
  // reach a slice as the REs of the next 32-antenna job, which runs after the unmute.
  task automatic run_mute_owed();
    int owed_beats;
    longint start;
    logic [31:0] status;
    if (job_count < 2 || !job_mute_owed[0] || !job_full[0] || !job_full[1])
      fail_now("the owed mute case must open with a 32-antenna job with owed beats, followed by another 32-antenna job");
    owed_beats = port_start[4][1];

    // north sources held from the reset on, since a raised valid stays until its transfer
    port_hold = 8'hf0;
    power_on_reset();
    write_case_registers();
    power_up();
    start_traffic(1);
    start = cycle;
    for (int k = 0; k < 4; k++)
      while (beat_sent[k] < port_start[k][1]) begin
        @(posedge clk);
        if (cycle - start > 20000) fail_now($sformatf("port %0d did not take the beats of job 0", k));
      end
    wait_jobs(1, 20000);
    for (int k = 4; k < 8; k++) begin
      if (beat_sent[k] != 0) fail_now($sformatf("port %0d took %0d beats of job 0 before the mute", k, beat_sent[k]));
      owed_until[k] = port_start[k][1];
    end

    // A mute that waits for the owed beats would never complete while they are held, so
    // the sources give up waiting for it after 2,000 cycles.
    axi_write(ADDRESS_CONTROL, ENABLE | MUTE);
    start = cycle;
    do read_status(status);
    while (status[1:0] != 2'(MUTED) && cycle - start < 2000);
    $display("mute with owed beats: STATUS %h %0d cycles after the mute, then %0d beats offered on each north port",
             status, cycle - start, owed_beats);
    port_hold = '0;
    wait_power_state(MUTED, 4000);
    start = cycle;
    for (int k = 4; k < 8; k++)
      while (beat_sent[k] < owed_beats && cycle - start < 400) @(posedge clk);
    $display("mute with owed beats: north ports took %0d %0d %0d %0d of them while muted",
             beat_sent[4], beat_sent[5], beat_sent[6], beat_sent[7]);

    axi_write(ADDRESS_CONTROL, ENABLE | UNMUTE);
    start_traffic(job_count);
    wait_power_state(UNMUTED, 40000);
    wait_jobs(job_count, 40000);
    drain();
    owed_until = '{default: 0};
  endtask

  // A mute is complete only once the synchronized pwr_ag_good has been low after the request
  // fell, which the synchronizer shows two cycles after the pin.
  task automatic check_muted_read(input logic [31:0] status, input int offset);
    if (status[1:0] != 2'(MUTED)) return;
    if (pwr_ag_good)
      fail($sformatf("STATUS reads muted while pwr_ag_good is high at the pin, after a mute %0d cycles after pwr_ag_good was due (request fell %0d cycles ago)",
                     offset, cycle - request_fall_cycle));
    else if (cycle < request_fall_cycle + 3 || cycle < good_fall_cycle + 3)
      fail($sformatf("STATUS reads muted %0d cycles after pwr_ag_req fell and %0d after pwr_ag_good fell, after a mute %0d cycles after pwr_ag_good was due",
                     cycle - request_fall_cycle, cycle - good_fall_cycle, offset));
  endtask

  // A mute written one core cycle later in each step, from before pwr_ag_good rises until
  // the unmute has completed, which shows as the waiting 32-antenna job being dispatched.
  task automatic mute_through_unmute(input int job);
    int on_cycles;
    int off_cycles;
    int shortest;
    int steps;
    int offset;
    int first_offset;
    longint start;
    logic [31:0] status;
    if (!job_full[job]) fail_now($sformatf("job %0d, which waits through the unmutes, is not a 32-antenna job", job));

    // the regulator answers in 10 ns, the shortest level of pwr_ag_good that the block must see
    on_cycles = regulator_on_cycles;
    off_cycles = regulator_off_cycles;
    shortest = int'($ceil(10.0 / period_ns));
    regulator_on_cycles = shortest;
    regulator_off_cycles = shortest;
    axi_write(ADDRESS_CONTROL, ENABLE | MUTE);
    wait_power_state(MUTED, 2000);
    start_traffic(job + 1);
    while (desc_sent <= job) @(posedge clk);

    sweep_on = 1'b1;
    sweep_opened = 1'b0;
    steps = 0;
    first_offset = 0;
    forever begin
      // A write lands only on an axi_aclk edge, so the regulator answers a cycle later in
      // every other step to move the mute by one core cycle against the sequence.
      regulator_on_cycles = shortest + steps % 2;
      axi_write(ADDRESS_CONTROL, ENABLE | UNMUTE);
      repeat ((steps + 1) / 2) after_axi_edge();
      axi_write(ADDRESS_CONTROL, ENABLE | MUTE);
      offset = int'(mute_write_cycle - good_due_cycle);
      if (steps == 0) first_offset = offset;
      if (offset != first_offset + steps)
        fail_now($sformatf("step %0d wrote the mute %0d cycles after pwr_ag_good was due, not %0d", steps, offset, first_offset + steps));
      read_status(status);
      if ((status[1:0] != 2'(MUTING) && status[1:0] != 2'(MUTED)) || status[3] || status[4])
        fail($sformatf("a mute %0d cycles after pwr_ag_good was due left STATUS %h", offset, status));
      check_muted_read(status, offset);

      start = cycle;
      while (pwr_ag_req && !sweep_opened) begin
        @(posedge clk);
        if (cycle - start > 64) fail_now($sformatf("pwr_ag_req still high and no job dispatched after a mute %0d cycles after pwr_ag_good was due", offset));
      end
      if (sweep_opened) break;
      if (request_fall_cycle > mute_write_cycle + 8)
        fail($sformatf("pwr_ag_req fell %0d cycles after a mute %0d cycles after pwr_ag_good was due", request_fall_cycle - mute_write_cycle, offset));

      // software sees only STATUS, and unmutes in the next step as soon as it reads muted
      start = cycle;
      while (status[1:0] != 2'(MUTED)) begin
        read_status(status);
        check_muted_read(status, offset);
        if (cycle - start > 200) fail_now($sformatf("the mute %0d cycles after pwr_ag_good was due did not complete: STATUS %h", offset, status));
      end
      if (status[2] || status[3] || status[4] || pwr_ag_req)
        fail($sformatf("after a mute %0d cycles after pwr_ag_good was due: STATUS %h, pwr_ag_req %0d", offset, status, pwr_ag_req));
      steps++;
    end
    sweep_on = 1'b0;
    $display("mute through an unmute: %0d steps from %0d to %0d cycles after pwr_ag_good was due, the job dispatched in the last",
             steps + 1, first_offset, offset);
    if (first_offset >= 0) fail("the first mute of the sweep came after pwr_ag_good rose");

    // the job runs in full and the mute completes after its end-of-job word
    wait_jobs(job + 1, 100000);
    while (pwr_ag_req) begin
      @(posedge clk);
      if (cycle > end_cycle[job] + 16) fail_now($sformatf("pwr_ag_req still high 16 cycles after the end-of-job word of job %0d, with a mute written", job));
    end
    wait_cycles(4);
    if (end_cycle[job] > request_fall_cycle + 3)
      fail($sformatf("pwr_ag_req fell in cycle %0d, before the end-of-job word of job %0d (cycle %0d)", request_fall_cycle, job, end_cycle[job]));
    wait_power_state(MUTED, 2000);
    read_status(status);
    if (status[2] || status[3] || status[4]) fail($sformatf("after the mute that followed a completed unmute: STATUS %h", status));
    power_up();
    regulator_on_cycles = on_cycles;
    regulator_off_cycles = off_cycles;
  endtask

  // VDD_AG lost while a 32-antenna job is in the slices
  task automatic run_power_loss();
    int lost;
    int losses;
    int raced;
    logic [31:0] status;
    longint start;
    power_on_reset();
    write_case_registers();
    power_up();
    if (lost_tags.size() == 0 && raced_tags.size() == 0) fail_now("the power loss case names no power-lost or raced job");
    losses = 0;
    raced = 0;
    raced_lost_count = 0;
    raced_full_count = 0;
    owed_until = '{default: 0};
    for (int j = 0; j < job_count; j++) begin
      if (job_raced[j]) begin
        loss_at_dispatch(j, raced);
        raced++;
        continue;
      end
      if (!job_lost[j]) continue;
      lost = j;
      if (!job_full[lost]) fail_now($sformatf("power-lost job %0d is not a 32-antenna job", lost));

      // only this job may be in the slices when the supply goes
      start_traffic(lost);
      wait_jobs(lost);
      start_traffic(lost + 1);
      if (losses == 0) begin
        for (int k = 4; k < 8; k++) while (beat_sent[k] < port_start[k][lost + 1]) @(posedge clk);
        wait_cycles(1 + $urandom % 40);
      end else begin
        // later losses leave a quarter or three quarters of the north beats owed
        int part;
        part = losses % 2 == 1 ? job_beats[lost] / 4 : 3 * job_beats[lost] / 4;
        while (beat_sent[4] < port_start[4][lost] + part) @(posedge clk);
        for (int k = 4; k < 8; k++) owed_until[k] = port_start[k][lost + 1];
      end
      if (jobs_done != lost) fail_now($sformatf("job %0d ended before the supply could be cut", lost));
      supply_lost = 1'b1;
      test_progress = cycle;
      losses++;

      start = cycle;
      while (pwr_ag_req) begin
        @(posedge clk);
        if (cycle - start > 16) begin
          fail("pwr_ag_req still high 16 cycles after pwr_ag_good fell");
          break;
        end
      end
      wait_jobs(lost + 1, 100000);
      start = cycle;
      for (int k = 4; k < 8; k++)
        while (beat_sent[k] < port_start[k][lost + 1]) begin
          @(posedge clk);
          if (cycle - start > 20000) fail_now($sformatf("port %0d took %0d of the beats owed to power-lost job %0d", k,
                                                        beat_sent[k] - port_start[k][lost], lost));
        end

      // sticky, cleared by writing one
      read_status(status);
      if (status[1:0] != 2'(MUTED) || !status[3] || status[2])
        fail($sformatf("after the supply loss STATUS reads %h, expected muted, power_lost set, good low", status));
      axi_write(ADDRESS_STATUS, 32'hFFFF_FFF7);
      expect_register(ADDRESS_STATUS, 32'h8, 32'h8);
      axi_write(ADDRESS_STATUS, 32'h8);
      expect_register(ADDRESS_STATUS, 32'h0, 32'h8);

      while (regulator_on) @(posedge clk);
      supply_lost = 1'b0;
      test_progress = cycle;
      power_up();
    end
    start_traffic(job_count);
    drain();
    if (lost_words_skipped > 0) $display("power loss: %0d detection words of power-lost jobs skipped", lost_words_skipped);
    if (raced > 0) check_raced_outcomes();
  endtask

  // VDD_AG lost offset cycles after a 32-antenna descriptor is sent to an idle block
  // Successive jobs move the loss one cycle later, from before the descriptor is accepted
  // to well past its dispatch, so that one of them meets the dispatch cycle.
  task automatic loss_at_dispatch(input int job, input int offset);
    logic [31:0] status;
    longint start;
    if (!job_full[job]) fail_now($sformatf("raced job %0d is not a 32-antenna job", job));
    start_traffic(job);
    wait_jobs(job);
    for (int k = 4; k < 8; k++) owed_until[k] = port_start[k][job + 1];

    // desc_ready may be high only every other cycle, so every offset counts from a cycle in
    // which it is high, and the accept falls in the same cycle of each sweep step
    do begin
      @(posedge clk);
      #(period_ns * 0.5);
    end while (!desc_ready);
    start_traffic(job + 1);
    repeat (offset) begin
      @(posedge clk);
      #(period_ns * 0.5);
    end
    supply_lost = 1'b1;
    test_progress = cycle;

    start = cycle;
    while (pwr_ag_req) begin
      @(posedge clk);
      if (cycle - start > 16) begin
        fail("pwr_ag_req still high 16 cycles after pwr_ag_good fell");
        break;
      end
    end
    wait_cycles(8);
    read_status(status);
    if (status[1:0] != 2'(MUTED) || !status[3] || status[2])
      fail($sformatf("after the supply loss STATUS reads %h, expected muted, power_lost set, good low", status));
    axi_write(ADDRESS_STATUS, 32'h8);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h8);

    while (regulator_on) @(posedge clk);
    supply_lost = 1'b0;
    test_progress = cycle;
    power_up();
    wait_jobs(job + 1, 100000);
    start = cycle;
    for (int k = 4; k < 8; k++)
      while (beat_sent[k] < port_start[k][job + 1]) begin
        @(posedge clk);
        if (cycle - start > 20000) fail_now($sformatf("port %0d took %0d of the beats of raced job %0d", k,
                                                      beat_sent[k] - port_start[k][job], job));
      end
  endtask

  // A loss can only lose a job dispatched at or before it, so along the sweep the jobs that
  // ran in full come first, and both outcomes must be seen for the sweep to have met the
  // dispatch cycle.
  task automatic check_raced_outcomes();
    bit lost_before;
    int first_lost;
    int step;
    lost_before = 1'b0;
    first_lost = -1;
    step = 0;
    for (int j = 0; j < job_count; j++) begin
      if (!job_raced[j]) continue;
      if (lost_before && !raced_lost[j])
        fail($sformatf("raced job %0d ran in full after an earlier step of the sweep lost its job", j));
      if (raced_lost[j] && !lost_before) first_lost = step;
      lost_before = lost_before || raced_lost[j];
      step++;
    end
    $display("power loss at dispatch: %0d raced jobs ran in full, %0d were lost, the first lost at offset %0d",
             raced_full_count, raced_lost_count, first_lost);
    if (raced_full_count == 0 || raced_lost_count == 0)
      fail("the sweep of the supply loss did not cross the dispatch of a 32-antenna job");
  endtask

  // commands against the cycle in which the sequencer leaves muted
  // An unmute written after a core reset with pwr_ag_good high stays pending. Each trial then
  // writes a second command and drops pwr_ag_good one core cycle later than the trial before,
  // so the command reaches the sequencer one cycle earlier against the cycle in which it
  // would leave muted. The offsets span more than the path of a write into the core.
  localparam int RACE_OFFSETS = 14;
  longint good_drop_cycle = 0;

  task automatic race_start(input int offset, input logic [31:0] command);
    logic [31:0] status;
    longint start;
    supply_lost = 1'b0;
    core_reset();
    wait_cycles(4);
    test_progress = cycle;

    axi_write(ADDRESS_CONTROL, UNMUTE);
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > 64) fail_now($sformatf("no unmute pending after a core reset with pwr_ag_good high: STATUS %h", status));
    end while (!status[4]);
    if (status[1:0] != 2'(MUTED) || pwr_ag_req)
      fail($sformatf("an unmute with pwr_ag_good high since the core reset left STATUS %h and pwr_ag_req %0d", status, pwr_ag_req));

    after_axi_edge();
    fork
      axi_write(ADDRESS_CONTROL, command);
      begin
        repeat (offset) @(posedge clk);
        #(period_ns * 0.25);
        supply_lost = 1'b1;
        good_drop_cycle = cycle;
      end
    join
  endtask

  task automatic run_command_race();
    int off_cycles;
    int gap;
    int first_gap;
    int last_raised;
    bit raised;
    logic [31:0] status;
    longint start;

    // The regulator is held on, so that pwr_ag_good falls only when a trial sets supply_lost.
    off_cycles = regulator_off_cycles;
    regulator_off_cycles = 1000000;
    supply_at_start = 1'b1;
    power_on_reset();

    // a later mute cancels the pending unmute
    // Along the sweep the mutes that raised pwr_ag_req come first, and both outcomes must be
    // seen for the sweep to have met the cycle in which the sequencer leaves muted.
    first_gap = 0;
    last_raised = -1;
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      start = cycle;
      race_start(offset, MUTE);
      gap = int'(mute_write_cycle - good_drop_cycle);
      if (offset == 0) first_gap = gap;
      if (gap != first_gap - offset)
        fail_now($sformatf("trial %0d wrote the mute %0d cycles after pwr_ag_good fell, not %0d", offset, gap, first_gap - offset));

      wait_cycles(24);
      read_status(status);
      raised = request_rise_cycle > start;
      if (status[1:0] != 2'(MUTED) || status[4] || pwr_ag_req)
        fail($sformatf("a mute written %0d cycles after pwr_ag_good fell, with an unmute pending, left STATUS %h and pwr_ag_req %0d",
                       gap, status, pwr_ag_req));
      if (raised && last_raised != offset - 1)
        fail($sformatf("a mute written %0d cycles after pwr_ag_good fell raised pwr_ag_req, and one written a cycle later did not", gap));
      if (raised) last_raised = offset;
    end
    $display("command race: mutes written %0d to %0d cycles after pwr_ag_good fell, pwr_ag_req rose for those down to %0d",
             first_gap, first_gap - RACE_OFFSETS + 1, first_gap - last_raised);
    if (last_raised < 0 || last_raised == RACE_OFFSETS - 1)
      fail("the mutes did not cross the cycle in which the sequencer leaves muted");

    // an unmute during the unmute leaves none pending
    // The unmute takes the mute's path through the register file, so the same offsets bring
    // it to the sequencer in the cycle in which it leaves muted.
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      race_start(offset, UNMUTE);
      gap = int'(unmute_write_cycle - good_drop_cycle);
      if (gap != first_gap - offset)
        fail_now($sformatf("trial %0d wrote the second unmute %0d cycles after pwr_ag_good fell, not %0d", offset, gap, first_gap - offset));

      start = cycle;
      while (!pwr_ag_req) begin
        @(posedge clk);
        if (cycle - start > 64) fail_now($sformatf("pwr_ag_req did not rise after a second unmute written %0d cycles after pwr_ag_good fell", gap));
      end
      supply_lost = 1'b0;
      wait_power_state(UNMUTED, 400);
      read_status(status);
      if (status[1:0] != 2'(UNMUTED) || status[4])
        fail($sformatf("a second unmute written %0d cycles after pwr_ag_good fell left STATUS %h once unmuted", gap, status));
    end
    $display("command race: second unmutes written %0d to %0d cycles after pwr_ag_good fell", first_gap, first_gap - RACE_OFFSETS + 1);

    // the case's jobs on the unmuted row
    regulator_off_cycles = off_cycles;
    write_case_registers();
    start_traffic(job_count);
    drain();
  endtask

  // registers, strobes, W1C, collisions and channel order
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    power_on_reset();

    // reset values
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h301);
    read_status(status);
    if (status[1:0] != 2'(MUTED) || status[3] || status[4] || status[5] || status[10:8] != 3'd0 || status[2] != pwr_ag_good)
      fail($sformatf("STATUS after reset reads %h", status));
    expect_register(ADDRESS_THRESHOLD, 32'h40, 32'hFF);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h0);
    expect_register(ADDRESS_NOISE, 32'h0);
    for (int s = 0; s < 20; s++) begin
      expect_register(ADDRESS_OFFSETS + 12'(8 * s), 32'h0);
      expect_register(ADDRESS_OFFSETS + 12'(8 * s + 4), 32'h0, 32'h00FF_FFFF);
    end

    // test_mode holds pwr_ag_req high, and the block stays muted
    @(posedge clk);
    #(period_ns * 0.3);
    test_mode = 1'b1;
    wait_cycles(2);
    if (!pwr_ag_req) fail("pwr_ag_req low while test_mode is high");
    wait_cycles(40);
    #(period_ns * 0.3);
    test_mode = 1'b0;
    wait_cycles(4);
    if (pwr_ag_req) fail("pwr_ag_req still high after test_mode fell while muted");
    read_status(status);
    if (status[1:0] != 2'(MUTED) || status[4]) fail($sformatf("STATUS after test_mode reads %h", status));

    // every read-write field holds its own value
    axi_write(ADDRESS_THRESHOLD, 32'hFFFF_FFA5);
    axi_write(ADDRESS_NOISE_FLOOR, 32'hC3A5_5A3C);
    for (int s = 0; s < 20; s++) begin
      axi_write(ADDRESS_OFFSETS + 12'(8 * s), 32'h1357_9BDF ^ (32'h0101_0101 * s));
      axi_write(ADDRESS_OFFSETS + 12'(8 * s + 4), 32'hFE86_4200 ^ (32'h0011_0011 * s));
    end
    expect_register(ADDRESS_THRESHOLD, 32'hA5, 32'hFF);
    expect_register(ADDRESS_NOISE_FLOOR, 32'hC3A5_5A3C);
    for (int s = 0; s < 20; s++) begin
      expect_register(ADDRESS_OFFSETS + 12'(8 * s), 32'h1357_9BDF ^ (32'h0101_0101 * s));
      expect_register(ADDRESS_OFFSETS + 12'(8 * s + 4), 32'hFE86_4200 ^ (32'h0011_0011 * s), 32'h00FF_FFFF);
    end

    // read-only registers ignore writes
    axi_write(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, ID_VALUE);
    axi_write(ADDRESS_NOISE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_NOISE, 32'h0);
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFF7);
    read_status(data);
    if (data[1:0] != 2'(MUTED) || data[4] || data[10:8] != 3'd0) fail($sformatf("STATUS changed by a write: %h", data));

    // byte strobes
    axi_write(ADDRESS_NOISE_FLOOR, 32'h1122_3344);
    axi_write(ADDRESS_NOISE_FLOOR, 32'hAABB_CCDD, 4'b0101);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h11BB_33DD);
    axi_write(ADDRESS_NOISE_FLOOR, 32'h5566_7788, 4'b1000);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h55BB_33DD);
    axi_write(ADDRESS_NOISE_FLOOR, 32'h0, 4'b0000);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h55BB_33DD);
    axi_write(ADDRESS_THRESHOLD, 32'h0000_3300, 4'b0010);
    expect_register(ADDRESS_THRESHOLD, 32'hA5, 32'hFF);
    axi_write(ADDRESS_OFFSETS + 12'd12, 32'hEEDD_CCBB, 4'b0110);
    expect_register(ADDRESS_OFFSETS + 12'd12, (32'hFE86_4200 ^ 32'h0011_0011) & 32'hFF00_00FF | 32'h00DD_CC00, 32'h00FF_FFFF);
    axi_write(ADDRESS_CONTROL, ENABLE, 4'b0010);
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h301);
    axi_write(ADDRESS_CONTROL, ENABLE, 4'b0001);
    expect_register(ADDRESS_CONTROL, ENABLE, 32'h301);
    axi_write(ADDRESS_CONTROL, 32'h0, 4'b1110);
    expect_register(ADDRESS_CONTROL, ENABLE, 32'h301);
    axi_write(ADDRESS_CONTROL, 32'h0);
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h301);

    // unlisted addresses read zero and take no write
    begin
      logic [11:0] unlisted [12] = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h1A0, 12'h1A4,
                                      12'h200, 12'h404, 12'h80C, 12'h810, 12'h904, 12'hFFC};
      foreach (unlisted[i]) axi_write(unlisted[i], 32'hFFFF_FFFF);
      foreach (unlisted[i]) expect_register(unlisted[i], 32'h0);
    end
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h301);
    expect_register(ADDRESS_THRESHOLD, 32'hA5, 32'hFF);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h55BB_33DD);
    expect_register(ADDRESS_OFFSETS, 32'h1357_9BDF);
    expect_register(ADDRESS_OFFSETS + 12'h9C, 32'hFE86_4200 ^ (32'h0011_0011 * 19), 32'h00FF_FFFF);
    read_status(data);
    if (data[1:0] != 2'(MUTED) || data[4] || pwr_ag_req) fail($sformatf("an unlisted write changed the power state: STATUS %h", data));

    // write and read of one address meet in one cycle
    same_cycle_write_read(ADDRESS_THRESHOLD, 32'h0000_0077, 32'hA5, 32'hFF);
    expect_register(ADDRESS_THRESHOLD, 32'h77, 32'hFF);
    same_cycle_write_read(ADDRESS_NOISE_FLOOR, 32'h0BAD_F00D, 32'h55BB_33DD);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h0BAD_F00D);

    // address and data apart, in either order, with slow response ready
    axi_ready_lag = 3;
    axi_write(ADDRESS_NOISE_FLOOR, 32'h0000_1234, 4'hF, 1, 4);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h0000_1234);
    axi_write(ADDRESS_NOISE_FLOOR, 32'h0000_5678, 4'hF, 2, 5);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h0000_5678);
    axi_ready_lag = 0;
    second_address_waits();

    // W1C of power_lost, and mute with unmute together
    power_up_registers_and_loss();

    // enable gates desc_ready; a job keeps its own register copy
    write_case_registers();
    axi_write(ADDRESS_CONTROL, 32'h0);
    start_traffic(1);
    wait_cycles(64);
    if (desc_sent != 0 || desc_ready) fail("a descriptor was taken with CONTROL.enable clear");
    axi_write(ADDRESS_CONTROL, ENABLE);
    while (desc_sent == 0) @(posedge clk);
    axi_write(ADDRESS_CONTROL, 32'h0);
    start_traffic(job_count);
    for (int s = 0; s < 20; s++) begin
      axi_write(ADDRESS_OFFSETS + 12'(8 * s), 32'h5A5A_5A5A);
      axi_write(ADDRESS_OFFSETS + 12'(8 * s + 4), 32'hA5A5_A5A5);
    end
    axi_write(ADDRESS_THRESHOLD, 32'h1);
    axi_write(ADDRESS_NOISE_FLOOR, 32'h7FFF_FFFF);
    wait_cycles(16);
    if (desc_sent != 1) fail($sformatf("%0d descriptors taken after CONTROL.enable was cleared", desc_sent));
    write_case_registers();
    axi_write(ADDRESS_CONTROL, ENABLE);
    while (jobs_done < job_count) begin
      wait_cycles(400);
      read_status(status);
    end
    drain();
  endtask

  task automatic same_cycle_write_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] old_value,
                                       input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] read_data;
    bit write_done;
    bit read_done;
    bit address_take;
    bit data_take;
    bit read_take;
    bit response_take;
    bit read_data_take;
    logic [31:0] sampled;
    int step;
    write_done = 1'b0;
    read_done = 1'b0;
    read_data = '0;
    step = 0;
    master_writing = 1'b1;
    master_write_address = address;
    after_axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    while (!(write_done && read_done) && step < 2000) begin
      before_axi_edge();
      address_take = s_axi_awvalid && s_axi_awready;
      data_take = s_axi_wvalid && s_axi_wready;
      read_take = s_axi_arvalid && s_axi_arready;
      response_take = s_axi_bvalid && s_axi_bready;
      read_data_take = s_axi_rvalid && s_axi_rready;
      sampled = s_axi_rdata;
      after_axi_edge();
      step++;
      if (address_take) s_axi_awvalid = 1'b0;
      if (data_take) s_axi_wvalid = 1'b0;
      if (read_take) s_axi_arvalid = 1'b0;
      if (response_take) begin
        s_axi_bready = 1'b0;
        write_done = 1'b1;
      end
      if (read_data_take) begin
        s_axi_rready = 1'b0;
        read_data = sampled;
        read_done = 1'b1;
      end
    end
    master_writing = 1'b0;
    if (!(write_done && read_done)) fail($sformatf("write and read of %h in one cycle did not both complete", address));
    else if (((read_data ^ old_value) & mask) != 32'd0)
      fail($sformatf("read of %h in the cycle of a write returned %h, expected the old value %h", address, read_data, old_value));
  endtask

  // a second write address waits until the first write has its response
  task automatic second_address_waits();
    int step;
    int responses;
    bit first_address;
    bit first_data_sent;
    bit second_address;
    bit second_data_sent;
    bit address_take;
    bit data_take;
    bit response_take;
    step = 0;
    responses = 0;
    first_address = 1'b0;
    first_data_sent = 1'b0;
    second_address = 1'b0;
    second_data_sent = 1'b0;
    master_writing = 1'b1;
    master_write_address = ADDRESS_NOISE_FLOOR;
    after_axi_edge();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDRESS_NOISE_FLOOR;
    s_axi_bready = 1'b1;
    while (responses < 2 && step < 2000) begin
      before_axi_edge();
      address_take = s_axi_awvalid && s_axi_awready;
      data_take = s_axi_wvalid && s_axi_wready;
      response_take = s_axi_bvalid && s_axi_bready;
      after_axi_edge();
      step++;
      if (address_take) begin
        if (!first_address) begin
          first_address = 1'b1;
          s_axi_awaddr = ADDRESS_THRESHOLD;
        end else begin
          second_address = 1'b1;
          s_axi_awvalid = 1'b0;
        end
      end
      if (data_take) s_axi_wvalid = 1'b0;
      if (response_take) begin
        responses++;
        master_write_address = ADDRESS_THRESHOLD;
      end
      if (first_address && !first_data_sent && step >= 6) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h00C0_FFEE;
        s_axi_wstrb = 4'hF;
        first_data_sent = 1'b1;
      end
      if (second_address && !second_data_sent && responses == 1) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h0000_0033;
        s_axi_wstrb = 4'hF;
        second_data_sent = 1'b1;
      end
    end
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    master_writing = 1'b0;
    if (responses < 2) fail("two writes with the second address waiting did not both complete");
    expect_register(ADDRESS_NOISE_FLOOR, 32'h00C0_FFEE);
    expect_register(ADDRESS_THRESHOLD, 32'h33, 32'hFF);
  endtask

  task automatic power_up_registers_and_loss();
    logic [31:0] status;
    longint start;
    // mute and unmute together are ignored while muted
    axi_write(ADDRESS_CONTROL, MUTE | UNMUTE);
    wait_cycles(regulator_on_cycles + 200);
    read_status(status);
    if (status[1:0] != 2'(MUTED) || status[4] || pwr_ag_req) fail($sformatf("mute and unmute written together acted while muted: STATUS %h", status));

    // a mute while unmuting is taken at once
    axi_write(ADDRESS_CONTROL, UNMUTE);
    wait_power_state(UNMUTING, 200);
    axi_write(ADDRESS_CONTROL, MUTE);
    wait_power_state(MUTED, 200);
    read_status(status);
    if (status[3] || status[4] || pwr_ag_req)
      fail($sformatf("a mute before pwr_ag_good rose left STATUS %h and pwr_ag_req %0d", status, pwr_ag_req));

    power_up();
    expect_register(ADDRESS_CONTROL, ENABLE, 32'h301);
    read_status(status);
    if (!status[2] || status[3] || status[4]) fail($sformatf("STATUS after unmute reads %h", status));

    // and while unmuted
    axi_write(ADDRESS_CONTROL, ENABLE | MUTE | UNMUTE);
    wait_cycles(regulator_off_cycles + 200);
    read_status(status);
    if (status[1:0] != 2'(UNMUTED) || !pwr_ag_req) fail($sformatf("mute and unmute written together acted while unmuted: STATUS %h", status));

    // supply lost while unmuted
    supply_lost = 1'b1;
    test_progress = cycle;
    start = cycle;
    while (pwr_ag_req) begin
      @(posedge clk);
      if (cycle - start > 16) begin
        fail("pwr_ag_req still high 16 cycles after pwr_ag_good fell");
        break;
      end
    end
    wait_cycles(8);
    read_status(status);
    if (status[1:0] != 2'(MUTED) || !status[3] || status[2]) fail($sformatf("STATUS after a supply loss reads %h", status));
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFF7);
    expect_register(ADDRESS_STATUS, 32'h8, 32'h8);
    axi_write(ADDRESS_STATUS, 32'h0000_0008, 4'b0010);
    expect_register(ADDRESS_STATUS, 32'h8, 32'h8);
    axi_write(ADDRESS_STATUS, 32'h0000_0008);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h8);
    while (regulator_on) @(posedge clk);
    supply_lost = 1'b0;
    test_progress = cycle;

    // A mute just after pwr_ag_good rises meets the north row still held in reset. It must
    // lower pwr_ag_req at once, and complete only once the supply has gone, without a loss.
    axi_write(ADDRESS_CONTROL, ENABLE | UNMUTE);
    start = cycle;
    while (!pwr_ag_good) begin
      @(posedge clk);
      if (cycle - start > 20000) fail_now("pwr_ag_good did not rise after the unmute");
    end
    axi_write(ADDRESS_CONTROL, ENABLE | MUTE);
    read_status(status);
    if (status[1:0] != 2'(MUTING) || pwr_ag_req)
      fail($sformatf("a mute while the north row was in reset left STATUS %h and pwr_ag_req %0d", status, pwr_ag_req));
    wait_power_state(MUTED);
    if (pwr_ag_good) fail("the mute completed while pwr_ag_good was still high");
    read_status(status);
    if (status[3]) fail($sformatf("a mute while unmuting set power_lost: STATUS %h", status));
    power_up();
  endtask

  // each reset alone and together, in mid-traffic and across a CONTROL write
  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] data;
    int done_before;
    supply_at_start = 1'b1;
    power_on_reset();
    write_case_registers();
    power_up();
    if (job_count < 6) fail_now("the reset case needs at least six jobs");

    // core reset alone, with AXI accesses in it
    start_traffic(job_count);
    wait_jobs(1);
    wait_cycles($urandom % 400);
    fork
      core_reset(0.2 + ($urandom % 60) / 100.0);
      begin
        @(negedge rst_n);
        fork
          axi_write(ADDRESS_CONTROL, ENABLE | UNMUTE);
          begin
            axi_read(ADDRESS_ID, data);
            if (data != ID_VALUE) fail($sformatf("ID read during a core reset returned %h", data));
            axi_read(ADDRESS_STATUS, status);
            if (!rst_n && !status[5]) fail($sformatf("STATUS read during a core reset shows the core out of reset: %h", status));
          end
        join
      end
    join
    read_status(status);
    if (status[1:0] == 2'(UNMUTED)) fail($sformatf("STATUS after a core reset shows the north row unmuted: %h", status));
    expect_register(ADDRESS_THRESHOLD, threshold_of_case(), 32'hFF);
    wait_power_state(UNMUTED, 40000);

    // AXI reset alone with four descriptors queued
    wait_jobs(1);
    res_hold = 1'b1;
    begin
      int full;
      longint start;
      full = 0;
      start = cycle;
      while (full < 64) begin
        @(posedge clk);
        full = (desc_valid && !desc_ready) ? full + 1 : 0;
        if (cycle - start > 100000) fail_now("the descriptor queue did not fill");
      end
    end
    read_status(status);
    if (status[10:8] != 3'd4) fail($sformatf("STATUS shows %0d descriptors queued, expected 4", status[10:8]));
    done_before = jobs_done;
    fork
      axi_reset(0.2 + ($urandom % 60) / 100.0);
      begin
        @(posedge axi_aresetn);
        axi_read(ADDRESS_ID, data, 1'b1);
        if (data != ID_VALUE) fail($sformatf("ID read in the first cycle after an AXI reset returned %h", data));
      end
    join
    expect_register(ADDRESS_CONTROL, 32'h0, 32'h301);
    expect_register(ADDRESS_THRESHOLD, 32'h40, 32'hFF);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h0);
    read_status(status);
    if (status[1:0] != 2'(UNMUTED) || !pwr_ag_req) fail($sformatf("an AXI reset changed the power state: STATUS %h", status));
    res_hold = 1'b0;
    wait_jobs(done_before + 2);
    write_case_registers();
    axi_write(ADDRESS_CONTROL, ENABLE);

    // both together in mid-traffic
    if (jobs_done < job_count - 1) wait_jobs(jobs_done + 1);
    wait_cycles($urandom % 400);
    fork
      both_resets(0.2 + ($urandom % 60) / 100.0);
      begin
        @(posedge axi_aresetn);
        axi_read(ADDRESS_ID, data, 1'b1);
        if (data != ID_VALUE) fail($sformatf("ID read in the first cycle after both resets returned %h", data));
      end
    join
    write_case_registers();
    power_up();
    drain();

    // across a CONTROL write, one clk cycle at a time
    start_traffic(0);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 4; offset++)
        reset_in_crossing(kind, offset, kind == 1 ? (offset % 2 == 0 ? ENABLE : 32'h0) : ENABLE | UNMUTE);

    // accepted work after the sweep
    both_resets(0.3);
    write_case_registers();
    power_up();
    start_traffic(4);
    drain(4);
  endtask

  // A descriptor offered around an AXI reset, whose register file's first edge in reset meets
  // each clk cycle from two cycles before the accepting edge to three after it. Whether the
  // descriptor is accepted before desc_ready falls or waits for CONTROL.enable, its job must
  // run with the case's registers, since software writes them again after the reset.
  task automatic run_reset_copies();
    int slot;
    int near_reset;
    bit taken;
    power_on_reset();
    write_case_registers();
    if (job_count != 1 || job_full[0] || axi_reset_tags.size() != 1 || axi_reset_tags[0] != int'(job_tag[0]))
      fail_now("the AXI reset case must hold one 16-antenna job, offered at the reset");
    slot = int'(descriptor_list[0][102:98]);
    near_reset = 0;
    for (int offset = -2; offset <= 3; offset++) begin
      reset_copy_trial(offset, slot, taken);
      if (taken && (offset == 1 || offset == 2)) near_reset++;
    end
    if (near_reset == 0)
      fail("no descriptor was accepted one or two clk edges before the register file's first edge in reset");
  endtask

  // A core reset with the queue empty restarts the case and sets the phase of desc_ready's
  // alternate cycles, so that the accepting edge E has an axi_aclk edge 40 ps after it for
  // an even offset. axi_aresetn then falls 20 ps before the axi_aclk edge offset cycles after E.
  task automatic reset_copy_trial(input int offset, input int slot, output bit taken);
    bit aligned;
    bit found;
    realtime accept_time;
    realtime fall_time;
    realtime first_edge_time;
    longint start;
    found = 1'b0;
    for (int attempt = 0; attempt < 2 && !found; attempt++) begin
      start_traffic(0);
      do begin
        @(posedge clk);
        #(period_ns * 0.5);
      end while (axi_aclk != ((offset % 2 != 0) ^ (attempt == 1)));
      core_reset(0.5);
      start = cycle;
      do begin
        @(posedge clk);
        #(period_ns * 0.5);
        if (cycle - start > 100) fail_now("desc_ready did not rise after a core reset with CONTROL.enable set");
      end while (!desc_ready);
      aligned = !axi_aclk;
      found = aligned == (offset % 2 == 0);
    end
    if (!found) fail_now("no core reset gave the accepting edge the phase of axi_aclk that the trial needs");

    // desc_ready is high in every other cycle, so a descriptor raised on the fifth edge
    // from now is accepted on the seventh
    fork
      begin
        repeat (4) @(posedge clk);
        #(period_ns * 0.5);
        start_traffic(1);
      end
      begin
        repeat (7) @(posedge clk);
        accept_time = $realtime;
        #0.1;
        taken = desc_sent == 1;
      end
      begin
        repeat (7 + offset) @(posedge clk);
        #(axi_skew_ns - 0.02);
        fall_time = $realtime;
        axi_aresetn = 1'b0;
        @(posedge axi_aclk);
        first_edge_time = $realtime;
        #(period_ns * 8.0 - (first_edge_time - fall_time));
        axi_aresetn = 1'b1;
      end
    join
    $display("AXI reset with its first axi_aclk edge %0d clk cycles after the accepting edge: the descriptor %0s",
             offset, taken ? "was accepted on that edge" : "waited for CONTROL.enable");
    if (first_edge_time - accept_time < period_ns * offset || first_edge_time - accept_time > period_ns * offset + 0.1)
      fail_now($sformatf("the register file's first edge in reset came %0.3f ns after the accepting edge", first_edge_time - accept_time));

    // reads return the reset values, and software writes the case's values again
    expect_register(ADDRESS_THRESHOLD, 32'h40, 32'hFF);
    expect_register(ADDRESS_NOISE_FLOOR, 32'h0);
    expect_register(ADDRESS_OFFSETS + 12'(8 * slot), 32'h0);
    expect_register(ADDRESS_OFFSETS + 12'(8 * slot + 4), 32'h0, 32'h00FF_FFFF);
    write_case_registers(slot);

    // the next trial's core reset clears a job that lost words, so the sweep goes on
    start = cycle;
    while (jobs_done < 1 && cycle - start < 4000) @(posedge clk);
    if (jobs_done < 1) fail($sformatf("the job of the trial with offset %0d did not finish", offset));
    else drain(1);
  endtask

  function automatic logic [31:0] threshold_of_case();
    logic [31:0] value;
    value = 32'h40;
    for (int i = 0; i < register_count; i++)
      if (register_list[2 * i][11:0] == ADDRESS_THRESHOLD) value = register_list[2 * i + 1];
    return value;
  endfunction

  // reset of a kind (0 core, 1 AXI, 2 both) offset clk cycles after a CONTROL write is taken
  task automatic reset_in_crossing(input int kind, input int offset, input logic [31:0] value);
    int writes_before;
    logic [31:0] status;
    writes_before = control_writes;
    fork
      axi_write(ADDRESS_CONTROL, value);
      begin
        while (control_writes == writes_before) @(posedge clk);
        repeat (offset) @(posedge clk);
        case (kind)
          0: core_reset(0.15 + 0.1 * offset);
          1: axi_reset(0.15 + 0.1 * offset);
          default: both_resets(0.15 + 0.1 * offset);
        endcase
      end
    join
    wait_cycles(8);
    if (kind != 0) begin
      expect_register(ADDRESS_CONTROL, 32'h0, 32'h301);
      expect_register(ADDRESS_THRESHOLD, 32'h40, 32'hFF);
    end else begin
      expect_register(ADDRESS_CONTROL, value & ENABLE, 32'h301);
    end
    read_status(status);
    if (kind != 1 && status[1:0] == 2'(UNMUTED))
      fail($sformatf("STATUS after a core reset in a CONTROL write shows unmuted: %h", status));
    if (kind != 1 && status[10:8] != 3'd0)
      fail($sformatf("STATUS after a core reset shows %0d descriptors queued", status[10:8]));
    axi_write(ADDRESS_CONTROL, ENABLE);
  endtask

  // test selection
  initial begin
    string cases [$];
    string named;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": cases = '{"workload"};
      "format0": cases = '{"format0", "many_users"};
      "format1": cases = '{"format1_all", "format1_none", "faded_slices"};
      "many_users": cases = '{"many_users"};
      "backpressure": cases = '{"mixed_lengths", "workload"};
      "mute": cases = '{"mute_mix", "mute_error"};
      "power_loss": cases = '{"power_loss", "power_loss_owed", "power_loss_race"};
      "resets": cases = '{"mixed_lengths", "reset_copies"};
      "axi": cases = '{"format0"};
      "noise": cases = '{"noise_only"};
      "desc_error": cases = '{"desc_error"};
      "mixed_lengths": cases = '{"mixed_lengths"};
      "command_race": cases = '{"format0"};
      default: cases = {};
    endcase
    if ($value$plusargs("case=%s", named)) cases = '{named};
    #0.001;
    regulator_on_cycles = int'(100.0 / period_ns);
    regulator_off_cycles = int'(100.0 / period_ns);
    if (cases.size() == 0) fail_now($sformatf("unknown test %0s", test_name));
    foreach (cases[i]) begin
      start_traffic(0);
      case_name = cases[i];
      load_case();
      case (test_name)
        "workload": run_workload();
        "backpressure": run_backpressure();
        "mute": begin
          if (mute_owed_tags.size() > 0) run_mute_owed();
          else run_mute();
        end
        "power_loss": run_power_loss();
        "resets": begin
          if (axi_reset_tags.size() > 0) run_reset_copies();
          else run_resets();
        end
        "axi": run_axi();
        "command_race": run_command_race();
        "noise": begin
          forbid_detections = 1'b1;
          run_plain();
        end
        default: run_plain();
      endcase
      $display("test %0s, case %0s: %0d jobs and %0d result words checked by cycle %0d",
               test_name, case_name, job_count, word_count, cycle);
    end
    finish_bench();
  end

endmodule
