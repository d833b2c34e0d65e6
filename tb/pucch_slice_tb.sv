module pucch_slice_tb;

  localparam int MAX_JOBS = 2048;
  localparam int MAX_BEATS = 131072;
  localparam int MAX_STATS = 131072;
  localparam int MAX_COMMANDS = 8192;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 50000;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] re_data = '0;
  logic re_valid = 1'b0;
  logic re_ready;
  logic [66:0] job_data = '0;
  logic job_valid = 1'b0;
  logic job_ready;
  logic [103:0] stat_data;
  logic stat_valid;
  logic stat_ready = 1'b0;
  logic [51:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;

  pucch_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .re_data(re_data),
    .re_valid(re_valid),
    .re_ready(re_ready),
    .job_data(job_data),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .stat_data(stat_data),
    .stat_valid(stat_valid),
    .stat_ready(stat_ready),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "run";
  string case_name = "mixed_lengths";
  real period_ns = 0.8888;
  longint cycle_limit = 1000000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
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
      if (error_count != 0) $display("BENCH FAIL: %0d errors in %0s on %0s", error_count, test_name, case_name);
      else $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) $display("ERROR: %0s (cycle %0d)", message, cycle);
    if (finished) $display("BENCH FAIL: error after the verdict");
    if (error_count == MAX_ERRORS) finish_bench();
  endtask

  task automatic fail_now(input string message);
    error_count++;
    $display("ERROR: %0s (cycle %0d)", message, cycle);
    finish_bench();
    wait (1'b0);
  endtask

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  // vectors
  logic [67:0] job_list [0:2*MAX_JOBS-1];
  logic [127:0] descriptor_list [0:MAX_JOBS-1];
  logic [31:0] beat_list [0:MAX_BEATS-1];
  logic [103:0] stat_list [0:MAX_STATS-1];
  logic [51:0] command_list [0:MAX_COMMANDS-1];
  int job_count = 0;
  int beat_count = 0;
  int stat_total = 0;
  int command_total = 0;
  int lost_tags [$];

  // jobs of slice 0, without the power-lost ones
  logic [66:0] slice_job [MAX_JOBS];
  int slice_job_index [MAX_JOBS];
  int slice_jobs = 0;
  logic [31:0] slice_beat [MAX_BEATS];
  int beat_total = 0;
  int stat_job [MAX_STATS];
  int stat_pass [MAX_STATS];
  int stat_first_of_pass [MAX_STATS];

  function automatic bit data_line(input string line);
    for (int i = 0; i < line.len(); i++) begin
      byte character = line.getc(i);
      if (character == "/" && i + 1 < line.len() && line.getc(i + 1) == "/") return 1'b0;
      if (character != " " && character != "\t" && character != "\n" && character != "\r") return 1'b1;
    end
    return 1'b0;
  endfunction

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

  task automatic read_case_notes(input string path);
    int handle;
    string line;
    string value;
    int equals;
    int start;
    handle = $fopen(path, "r");
    if (handle == 0) fail_now($sformatf("cannot open %0s", path));
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      line = trimmed(line);
      if (line.len() == 0 || line.getc(0) == "#") continue;
      equals = -1;
      for (int i = 0; i < line.len(); i++) if (equals < 0 && line.getc(i) == "=") equals = i;
      if (equals <= 0) continue;
      if (trimmed(line.substr(0, equals - 1)) != "power_lost_tags" || equals == line.len() - 1) continue;
      value = {line.substr(equals + 1, line.len() - 1), ","};
      start = 0;
      for (int i = 0; i < value.len(); i++) begin
        if (value.getc(i) == ",") begin
          if (i > start && trimmed(value.substr(start, i - 1)).len() > 0)
            lost_tags.push_back(parse_number(trimmed(value.substr(start, i - 1))));
          start = i + 1;
        end
      end
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string folder;
    int lines;
    int beat;
    int stat;
    int command;
    int symbols;
    bit lost;
    logic [127:0] descriptor;
    logic [66:0] word;
    folder = {"tests/cases/", case_name, "/"};

    count_lines({folder, "jobdata.hex"}, job_count);
    if (job_count == 0 || job_count > MAX_JOBS) fail_now($sformatf("jobdata.hex holds %0d jobs", job_count));
    $readmemh({folder, "jobdata.hex"}, job_list, 0, 2 * job_count - 1);
    count_lines({folder, "descriptors.hex"}, lines);
    if (lines != job_count) fail_now($sformatf("descriptors.hex holds %0d jobs, jobdata.hex %0d", lines, job_count));
    $readmemh({folder, "descriptors.hex"}, descriptor_list, 0, job_count - 1);
    count_lines({folder, "re_0.hex"}, beat_count);
    if (beat_count == 0 || beat_count > MAX_BEATS) fail_now($sformatf("re_0.hex holds %0d beats", beat_count));
    $readmemh({folder, "re_0.hex"}, beat_list, 0, beat_count - 1);
    count_lines({folder, "slice0_stats.hex"}, stat_total);
    if (stat_total > MAX_STATS) fail_now("slice0_stats.hex too long");
    if (stat_total > 0) $readmemh({folder, "slice0_stats.hex"}, stat_list, 0, stat_total - 1);
    count_lines({folder, "cmds.hex"}, command_total);
    if (command_total > MAX_COMMANDS) fail_now("cmds.hex too long");
    if (command_total > 0) $readmemh({folder, "cmds.hex"}, command_list, 0, command_total - 1);
    read_case_notes({folder, "case.txt"});

    // jobs and beats of slice 0
    beat = 0;
    slice_jobs = 0;
    beat_total = 0;
    for (int j = 0; j < job_count; j++) begin
      word = job_list[2 * j][66:0];
      descriptor = descriptor_list[j];
      symbols = int'(descriptor[92:89]);
      if (symbols < 1) symbols = 1;
      if (symbols > 14) symbols = 14;
      if (int'(word[59:56]) != symbols)
        fail_now($sformatf("job %0d: job_data counts %0d symbols, its descriptor %0d beat symbols", j, word[59:56], symbols));
      if (job_list[2 * j + 1][0] != descriptor[111]) fail_now($sformatf("job %0d: jobdata.hex and descriptors.hex disagree on full_array", j));
      lost = 1'b0;
      foreach (lost_tags[i]) if (lost_tags[i] == int'(descriptor[110:103])) lost = 1'b1;
      if (beat + 48 * symbols > beat_count) fail_now("re_0.hex ends inside a job");
      if (!lost) begin
        slice_job[slice_jobs] = word;
        slice_job_index[slice_jobs] = j;
        slice_jobs++;
        for (int b = 0; b < 48 * symbols; b++) slice_beat[beat_total + b] = beat_list[beat + b];
        beat_total += 48 * symbols;
      end
      beat += 48 * symbols;
    end
    if (beat != beat_count) fail_now($sformatf("re_0.hex holds %0d beats, the jobs take %0d", beat_count, beat));

    // statistics by pass, passes by command
    stat = 0;
    command = 0;
    for (int s = 0; s < slice_jobs; s++) begin
      if (slice_job[s][66]) continue;
      forever begin
        if (command >= command_total) fail_now($sformatf("cmds.hex ends inside job %0d", slice_job_index[s]));
        while (1) begin
          if (stat >= stat_total) fail_now($sformatf("slice0_stats.hex ends inside job %0d", slice_job_index[s]));
          stat_job[stat] = slice_job_index[s];
          stat++;
          if (stat_list[stat - 1][103]) break;
        end
        command++;
        if (command_list[command - 1][0]) break;
      end
    end
    if (stat != stat_total) fail_now($sformatf("slice0_stats.hex holds %0d words, the commands take %0d", stat_total, stat));
    if (command != command_total) fail_now($sformatf("cmds.hex holds %0d commands, the statistics take %0d", command_total, command));
    begin
      int pass;
      int first;
      pass = 1;
      first = 0;
      for (int k = 0; k < stat_total; k++) begin
        if (k > 0 && stat_job[k] != stat_job[k - 1]) pass = 1;
        stat_pass[k] = pass;
        stat_first_of_pass[k] = first;
        if (stat_list[k][103]) begin
          pass++;
          first = k + 1;
        end
      end
    end

    $display("case %0s: %0d jobs for slice 0 of %0d, %0d beats, %0d statistics, %0d commands",
             case_name, slice_jobs, job_count, beat_total, stat_total, command_total);
  endtask

  // sources and sinks
  int restart_count = 0;
  int restart_seen = 0;
  int job_gap = 0;
  int re_gap = 0;
  int stat_stall = 0;
  int stat_period = 1;
  bit stat_hold = 1'b0;
  bit patterns_on = 1'b0;
  int command_delay_max = 1;
  int jobs_sent = 0;
  int beats_sent = 0;
  int stats_seen = 0;
  int commands_sent = 0;
  bit command_pending = 1'b0;
  longint command_cycle = 0;
  longint progress = 0;

  always @(posedge clk) begin : traffic
    bit restarting;
    bit take;
    int next;
    restarting = restart_count != restart_seen;
    if (restarting) restart_seen <= restart_count;

    take = job_valid && job_ready;
    if (take) progress <= cycle;
    next = restarting ? 0 : jobs_sent + int'(take);
    jobs_sent <= next;
    if (restarting || !job_valid || job_ready) begin
      if (next < slice_jobs && !chance(job_gap)) begin
        job_valid <= 1'b1;
        job_data <= slice_job[next];
      end else begin
        job_valid <= 1'b0;
        job_data <= {$urandom, $urandom, $urandom};
      end
    end

    take = re_valid && re_ready;
    if (take) progress <= cycle;
    next = restarting ? 0 : beats_sent + int'(take);
    beats_sent <= next;
    if (restarting || !re_valid || re_ready) begin
      if (next < beat_total && !chance(re_gap)) begin
        re_valid <= 1'b1;
        re_data <= slice_beat[next];
      end else begin
        re_valid <= 1'b0;
        re_data <= $urandom;
      end
    end

    // statistics in order, and the command of a pass after its last statistic
    if (restarting) begin
      stats_seen = 0;
      commands_sent = 0;
      command_pending = 1'b0;
    end else if (checks_on && rst_n && stat_valid && stat_ready) begin
      progress <= cycle;
      if (stats_seen >= stat_total) begin
        fail($sformatf("statistic %h beyond the last expected one", stat_data));
      end else begin
        if (stat_data != stat_list[stats_seen])
          fail($sformatf("statistic mismatch in job %0d pass %0d word %0d: got %h, expected %h",
                         stat_job[stats_seen], stat_pass[stats_seen], stats_seen - stat_first_of_pass[stats_seen],
                         stat_data, stat_list[stats_seen]));
        if (stat_list[stats_seen][103]) begin
          if (command_pending) fail("a pass ended while its previous command was still due");
          command_pending = 1'b1;
          command_cycle = cycle + 1 + $urandom % command_delay_max;
        end
        stats_seen++;
      end
    end
    stat_ready <= !chance(stat_stall) && !stat_hold && cycle % stat_period == 0;

    if (!restarting && command_pending && cycle >= command_cycle) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_list[commands_sent];
      commands_sent++;
      command_pending = 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= {$urandom, $urandom};
    end
  end

  // a statistic waits with its data until taken
  bit stat_waiting = 1'b0;
  logic [103:0] stat_held = '0;
  int reset_edges = 0;
  always @(posedge clk) begin
    if (checks_on && rst_n && stat_waiting && !(stat_valid && stat_data == stat_held))
      fail("stat_valid fell or stat_data changed before stat_ready");
    stat_waiting <= rst_n && stat_valid && !stat_ready;
    stat_held <= stat_data;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    if (checks_on && !rst_n && reset_edges >= 2 && (re_ready || job_ready || stat_valid))
      fail($sformatf("slice outputs high in reset (re_ready %0d, job_ready %0d, stat_valid %0d)", re_ready, job_ready, stat_valid));
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) fail_now($sformatf("watchdog: %0d cycles", cycle_limit));
    if (checks_on && cycle - progress > STALL_LIMIT)
      fail_now($sformatf("watchdog: no transfer for %0d cycles (%0d of %0d statistics, %0d of %0d commands)",
                         STALL_LIMIT, stats_seen, stat_total, commands_sent, command_total));
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // the slice takes a synchronous reset from a register of the top
  task automatic slice_reset(input int length);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    #(period_ns * 2.0);
    restart_count++;
    #(period_ns * (length - 2));
    rst_n = 1'b1;
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    while (!(stats_seen == stat_total && commands_sent == command_total && jobs_sent == slice_jobs && beats_sent == beat_total)) begin
      @(posedge clk);
      if (cycle - start > cycle_limit) fail_now("the case did not finish");
    end
    repeat (300) begin
      @(posedge clk);
      if (stat_valid) begin
        fail($sformatf("statistic %h after the last job", stat_data));
        break;
      end
    end
  endtask

  // stat_ready patterns in turn: free, random, one cycle in two to five, held
  always @(posedge clk) begin : patterns
    int left;
    if (!patterns_on) begin
      left = 0;
    end else if (left > 0) begin
      left--;
    end else begin
      stat_stall = 0;
      stat_period = 1;
      stat_hold = 1'b0;
      case ($urandom % 4)
        0: left = 200 + $urandom % 1300;
        1: begin
          stat_stall = 20 + $urandom % 60;
          left = 300 + $urandom % 2000;
        end
        2: begin
          stat_period = 2 + $urandom % 4;
          left = 300 + $urandom % 2000;
        end
        default: begin
          stat_hold = 1'b1;
          left = 50 + $urandom % 700;
        end
      endcase
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "run";
    if (!$value$plusargs("case=%s", case_name)) case_name = "mixed_lengths";
    #0.001;
    load_case();
    if ($test$plusargs("stall")) begin
      job_gap = 30;
      re_gap = 30;
      stat_stall = 50;
      command_delay_max = 14;
    end
    slice_reset(8);
    @(posedge clk);
    checks_on = 1'b1;
    progress = cycle;

    case (test_name)
      "run": begin
        patterns_on = !$test$plusargs("stall");
        drain();
        patterns_on = 1'b0;
      end
      "reset": begin
        // once in a later pass, once during ingest
        while (commands_sent < 2) @(posedge clk);
        wait_cycles($urandom % 200);
        slice_reset(8);
        progress = cycle;
        while (jobs_sent < slice_jobs / 2 + 1) @(posedge clk);
        wait_cycles($urandom % 100);
        slice_reset(8);
        progress = cycle;
        drain();
      end
      default: fail_now($sformatf("unknown test %0s", test_name));
    endcase
    $display("slice 0, case %0s: %0d statistics and %0d commands checked by cycle %0d", case_name, stat_total, command_total, cycle);
    finish_bench();
  end

endmodule
