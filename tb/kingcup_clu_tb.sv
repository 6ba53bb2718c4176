// Kingcup-CLU top-level testbench
`timescale 1ns/1ps

module kingcup_clu_tb;

  localparam int MaxLines    = 16384;
  localparam int MaxReported = 10;
  localparam int Latency     = 28;
  localparam int StreamDelay = 36;
  localparam int Spacing     = 4;
  localparam int RunOut      = 64;
  localparam int NoCycle     = 32'h7fff_ffff;

  // Every delay comes from +period_ns and is never zero, which Verilator cannot see.
  // verilator lint_off ZERODLY

  logic        clk = 1'b0;
  logic        rst_n;
  logic        hit_valid;
  logic [1:0]  hit_type;
  logic [63:0] hit_data;
  logic        asg_valid;
  logic [63:0] asg_data;
  logic        clu_valid;
  logic [71:0] clu_data;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  kingcup_clu dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit_valid (hit_valid),
    .hit_type  (hit_type),
    .hit_data  (hit_data),
    .asg_valid (asg_valid),
    .asg_data  (asg_data),
    .clu_valid (clu_valid),
    .clu_data  (clu_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string test_name;
  real   period_ns;
  int    period_ps;
  int    high_ps;
  int    low_ps;
  int    drive_ps;
  int    sample_ps;
  int    run_end = 0;
  bit    clock_enable = 1'b0;
  bit    run_done = 1'b0;

  // Case files
  logic [103:0] stim_lines [0:MaxLines-1];
  logic [95:0]  asg_lines  [0:MaxLines-1];
  logic [103:0] clu_lines  [0:MaxLines-1];
  int stim_count;
  int asg_count;
  int clu_count;
  int stim_next;
  int asg_next;
  int clu_next;
  int asg_matched;
  int clu_matched;

  // Failure reporting
  int cycle;
  int mismatches;
  bit stopped = 1'b0;

  // Link tracking from the driven inputs
  int         words_sent;
  int         words_dropped;
  int         hits_sent;
  int         hits_accepted;
  int         last_accepted;
  bit         drop_seen;
  logic [7:0] event_number;
  logic [6:0] hit_index;
  int         event_hits;
  int         last_event_end;
  int         last_event_hits;
  int         first_cut_close;
  bit         reset_before;

  // Hits waiting for their assignment word
  int          pending_cycle [0:MaxLines-1];
  logic [63:0] pending_data  [0:MaxLines-1];
  logic        pending_last  [0:MaxLines-1];
  logic [7:0]  pending_event [0:MaxLines-1];
  logic [6:0]  pending_index [0:MaxLines-1];
  logic        pending_drop  [0:MaxLines-1];
  int          pending_head;
  int          pending_tail;

  // Cluster streams due to start
  int         stream_start [0:MaxLines-1];
  logic [2:0] stream_tag   [0:MaxLines-1];
  int         stream_limit [0:MaxLines-1];
  int         stream_head;
  int         stream_tail;
  bit         stream_open;
  logic [2:0] open_tag;
  int         open_limit;
  int         open_words;
  int         open_cluster;

  // Measured figures
  int asg_words;
  int clu_words;
  int latency_min;
  int latency_max;
  int first_asg_cycle;
  int last_asg_cycle;

  task automatic fail(input string message);
    mismatches++;
    if (mismatches <= MaxReported)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (mismatches >= MaxReported)
      stopped = 1'b1;
  endtask

  // The calling process can run on after $finish in Verilator, so it is parked here.
  task automatic abort(input string message);
    $display("BENCH FAIL %s", message);
    $display("BENCH FAIL");
    $finish(0);
    wait (run_done);
  endtask

  // Case loading
  // The line count bounds each $readmemh, because Icarus warns about a file shorter than its array.
  task automatic count_lines(input string path, input int digits, output int lines);
    int    descriptor;
    int    length;
    string text;

    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      abort($sformatf("cannot open %s", path));
    lines = 0;
    while ($fgets(text, descriptor) > 0) begin
      lines++;
      length = text.len();
      while (length > 0 && (text[length - 1] == "\n" || text[length - 1] == "\r"))
        length--;
      if (length != digits)
        abort($sformatf("%s line %0d has %0d characters, expected %0d", path, lines, length, digits));
    end
    $fclose(descriptor);
    if (lines == 0 || lines > MaxLines)
      abort($sformatf("%s has %0d lines, expected 1 to %0d", path, lines, MaxLines));
  endtask

  task automatic load_case();
    string folder;
    int    stim_file_lines;
    int    asg_file_lines;
    int    clu_file_lines;
    int    previous;

    folder = {"tests/cases/", test_name, "/"};
    count_lines({folder, "stim.hex"}, 26, stim_file_lines);
    count_lines({folder, "asg.hex"}, 24, asg_file_lines);
    count_lines({folder, "clu.hex"}, 26, clu_file_lines);
    $readmemh({folder, "stim.hex"}, stim_lines, 0, stim_file_lines - 1);
    $readmemh({folder, "asg.hex"}, asg_lines, 0, asg_file_lines - 1);
    $readmemh({folder, "clu.hex"}, clu_lines, 0, clu_file_lines - 1);

    // Sentinel search
    stim_count = -1;
    for (int i = 0; i < stim_file_lines && stim_count < 0; i++)
      if (stim_lines[i] === '1) stim_count = i;
    asg_count = -1;
    for (int i = 0; i < asg_file_lines && asg_count < 0; i++)
      if (asg_lines[i] === '1) asg_count = i;
    clu_count = -1;
    for (int i = 0; i < clu_file_lines && clu_count < 0; i++)
      if (clu_lines[i] === '1) clu_count = i;
    if (stim_count < 0) abort({folder, "stim.hex has no sentinel line"});
    if (asg_count < 0) abort({folder, "asg.hex has no sentinel line"});
    if (clu_count < 0) abort({folder, "clu.hex has no sentinel line"});

    // Line order and format
    previous = -1;
    for (int i = 0; i < stim_count; i++) begin
      if ($isunknown(stim_lines[i]) || int'(stim_lines[i][103:72]) <= previous ||
          stim_lines[i][71:68] != 4'd0)
        abort($sformatf("stim.hex line %0d is out of order or malformed: %h", i + 1, stim_lines[i]));
      previous = int'(stim_lines[i][103:72]);
    end
    if (stim_count < 2 || stim_lines[0][103:72] != 32'd0 || stim_lines[1][103:72] != 32'd1 ||
        stim_lines[0][67] !== 1'b0 || stim_lines[1][67] !== 1'b0)
      abort("stim.hex must hold rst_n low in cycles 0 and 1");
    previous = 1;
    for (int i = 0; i < asg_count; i++) begin
      if ($isunknown(asg_lines[i]) || int'(asg_lines[i][95:64]) <= previous)
        abort($sformatf("asg.hex line %0d is out of order or malformed: %h", i + 1, asg_lines[i]));
      previous = int'(asg_lines[i][95:64]);
    end
    previous = 1;
    for (int i = 0; i < clu_count; i++) begin
      if ($isunknown(clu_lines[i]) || int'(clu_lines[i][103:72]) <= previous)
        abort($sformatf("clu.hex line %0d is out of order or malformed: %h", i + 1, clu_lines[i]));
      previous = int'(clu_lines[i][103:72]);
    end

    run_end = int'(stim_lines[stim_count - 1][103:72]);
    if (asg_count > 0 && int'(asg_lines[asg_count - 1][95:64]) > run_end)
      run_end = int'(asg_lines[asg_count - 1][95:64]);
    if (clu_count > 0 && int'(clu_lines[clu_count - 1][103:72]) > run_end)
      run_end = int'(clu_lines[clu_count - 1][103:72]);
    run_end += RunOut;
  endtask

  // Input drive
  task automatic drive(input int number);
    if (stim_next < stim_count && int'(stim_lines[stim_next][103:72]) == number) begin
      rst_n     = stim_lines[stim_next][67];
      hit_valid = stim_lines[stim_next][64];
      hit_type  = stim_lines[stim_next][66:65];
      hit_data  = stim_lines[stim_next][63:0];
      stim_next++;
    end else begin
      // Idle cycles carry random type and payload, which the design must ignore.
      rst_n     = 1'b1;
      hit_valid = 1'b0;
      hit_type  = 2'($urandom);
      hit_data  = {$urandom, $urandom};
    end
  endtask

  // Expected outputs from the case
  task automatic compare_case();
    bit asg_expected;
    bit clu_expected;

    asg_expected = asg_next < asg_count && int'(asg_lines[asg_next][95:64]) == cycle;
    if ($isunknown(asg_valid) || $isunknown(asg_data))
      fail($sformatf("X or Z on asg_valid/asg_data, seen %b %h", asg_valid, asg_data));
    else if (asg_expected) begin
      if (!asg_valid)
        fail($sformatf("asg_valid expected 1, seen 0 (expected asg_data %h)", asg_lines[asg_next][63:0]));
      else if (asg_data != asg_lines[asg_next][63:0])
        fail($sformatf("asg_data expected %h, seen %h", asg_lines[asg_next][63:0], asg_data));
      else
        asg_matched++;
    end else begin
      if (asg_valid)
        fail($sformatf("asg_valid expected 0, seen 1 (asg_data %h)", asg_data));
      else if (asg_data != 64'd0)
        fail($sformatf("asg_data expected 0 while asg_valid is low, seen %h", asg_data));
    end
    if (asg_expected) asg_next++;

    clu_expected = clu_next < clu_count && int'(clu_lines[clu_next][103:72]) == cycle;
    if ($isunknown(clu_valid) || $isunknown(clu_data))
      fail($sformatf("X or Z on clu_valid/clu_data, seen %b %h", clu_valid, clu_data));
    else if (clu_expected) begin
      if (!clu_valid)
        fail($sformatf("clu_valid expected 1, seen 0 (expected clu_data %h)", clu_lines[clu_next][71:0]));
      else if (clu_data != clu_lines[clu_next][71:0])
        fail($sformatf("clu_data expected %h, seen %h", clu_lines[clu_next][71:0], clu_data));
      else
        clu_matched++;
    end else begin
      if (clu_valid)
        fail($sformatf("clu_valid expected 0, seen 1 (clu_data %h)", clu_data));
      else if (clu_data != 72'd0)
        fail($sformatf("clu_data expected 0 while clu_valid is low, seen %h", clu_data));
    end
    if (clu_expected) clu_next++;

    // The netlist drives scan_out from the last flop of each chain, so only its being known is checked
    if ($isunknown(scan_out))
      fail($sformatf("scan_out unknown after reset, seen %h", scan_out));
  endtask

  // Assignment word against the hit it answers
  task automatic check_assignment();
    int          latency;
    logic [31:0] fields;
    bit          cut_before;

    asg_words++;
    if (first_asg_cycle < 0) first_asg_cycle = cycle;
    last_asg_cycle = cycle;

    if (pending_head == pending_tail) begin
      fail($sformatf("assignment word %h answers no accepted hit", asg_data));
      return;
    end

    latency = cycle - pending_cycle[pending_head];
    fields  = {pending_data[pending_head][51:48], pending_data[pending_head][63:58],
               pending_data[pending_head][57:52], pending_data[pending_head][47:32]};
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;

    // An unknown word still answers its hit, so that the words after it stay matched.
    if ($isunknown(asg_data)) begin
      pending_head++;
      return;
    end

    if (latency != Latency)
      fail($sformatf("latency of the hit from cycle %0d expected %0d, seen %0d",
                     pending_cycle[pending_head], Latency, latency));
    if (asg_data[31:0] != fields)
      fail($sformatf("region, y, x and energy expected %h from the hit in cycle %0d, seen %h",
                     fields, pending_cycle[pending_head], asg_data[31:0]));
    if (asg_data[51:44] != pending_event[pending_head] || asg_data[58:52] != pending_index[pending_head])
      fail($sformatf("event and index expected %0d and %0d, seen %0d and %0d",
                     pending_event[pending_head], pending_index[pending_head],
                     asg_data[51:44], asg_data[58:52]));
    if (asg_data[60] != pending_last[pending_head])
      fail($sformatf("last bit expected %b, seen %b", pending_last[pending_head], asg_data[60]));
    if (asg_data[63:62] != 2'd0)
      fail($sformatf("bits [63:62] expected 0, seen %b", asg_data[63:62]));

    // A cut stream may or may not have set the flag, so it is only checked when no cut was possible.
    cut_before = first_cut_close < cycle;
    if (pending_drop[pending_head] && !asg_data[61])
      fail("link error expected 1 after a dropped word, seen 0");
    if (!pending_drop[pending_head] && !cut_before && asg_data[61])
      fail("link error expected 0 with no drop and no cut stream, seen 1");

    pending_head++;
  endtask

  // Cluster stream framing
  task automatic check_stream();
    while (stream_head < stream_tail && stream_start[stream_head] < cycle)
      stream_head++;
    if (stream_head < stream_tail && stream_start[stream_head] == cycle) begin
      if (stream_open)
        fail($sformatf("stream of event tag %0d has no word with last before the next stream", open_tag));
      stream_open = 1'b0;
      if (!clu_valid)
        fail($sformatf("cluster stream of event tag %0d expected to start, clu_valid seen 0",
                       stream_tag[stream_head]));
      else begin
        stream_open  = 1'b1;
        open_tag     = stream_tag[stream_head];
        open_limit   = stream_limit[stream_head];
        open_words   = 0;
        open_cluster = -1;
      end
      stream_head++;
    end

    if (!clu_valid) begin
      if (stream_open)
        fail($sformatf("gap in the stream of event tag %0d after %0d words", open_tag, open_words));
      stream_open = 1'b0;
      return;
    end

    clu_words++;
    if (!stream_open) begin
      fail($sformatf("cluster word %h outside any event stream", clu_data));
      return;
    end

    open_words++;
    if (clu_data[69:67] != open_tag)
      fail($sformatf("event tag expected %0d, seen %0d", open_tag, clu_data[69:67]));
    if (open_words > open_limit)
      fail($sformatf("stream longer than the %0d accepted hits of its event", open_limit));
    if (clu_data[70]) begin
      if (clu_data[66:0] != 67'd0)
        fail($sformatf("empty word expected 0 in bits [66:0], seen %h", clu_data[66:0]));
      if (!clu_data[71])
        fail("empty word expected with last set, seen last 0");
    end else begin
      if (int'(clu_data[7:0]) <= open_cluster)
        fail($sformatf("cluster expected above %0d, seen %0d", open_cluster, clu_data[7:0]));
      open_cluster = int'(clu_data[7:0]);
    end
    if (clu_data[71]) stream_open = 1'b0;
  endtask

  // Acceptance, events and resets from the driven inputs
  task automatic track_inputs();
    bit accepted;

    if (rst_n === 1'b0) begin
      for (int i = pending_head; i < pending_tail; i++)
        if (pending_cycle[i] + Latency <= cycle)
          fail($sformatf("assignment word for the hit from cycle %0d expected in cycle %0d, none seen",
                         pending_cycle[i], pending_cycle[i] + Latency));
      pending_head    = pending_tail;
      stream_head     = stream_tail;
      stream_open     = 1'b0;
      last_accepted   = -1;
      drop_seen       = 1'b0;
      event_number    = 8'd0;
      hit_index       = 7'd0;
      event_hits      = 0;
      last_event_end  = -1;
      last_event_hits = 0;
      first_cut_close = NoCycle;
      reset_before    = 1'b1;
      return;
    end
    reset_before = 1'b0;
    if (hit_valid !== 1'b1) return;

    words_sent++;
    accepted = last_accepted < 0 || cycle - last_accepted >= Spacing;
    if (accepted) last_accepted = cycle;

    if (hit_type <= 2'd1) hits_sent++;
    if (accepted && hit_type <= 2'd1) begin
      pending_cycle[pending_tail] = cycle;
      pending_data[pending_tail]  = hit_data;
      pending_last[pending_tail]  = hit_type == 2'd1;
      pending_event[pending_tail] = event_number;
      pending_index[pending_tail] = hit_index;
      pending_drop[pending_tail]  = drop_seen;
      pending_tail++;
      hits_accepted++;
      hit_index++;
      event_hits++;
    end

    if (!accepted) begin
      words_dropped++;
      drop_seen = 1'b1;
    end

    // Event end, dropped or not
    if (hit_type == 2'd1 || hit_type == 2'd3) begin
      if (last_event_end >= 0 && last_event_hits > 0 &&
          (last_event_hits > 256 ? 256 : last_event_hits) >= cycle - last_event_end &&
          first_cut_close == NoCycle)
        first_cut_close = cycle + StreamDelay - 1;
      stream_start[stream_tail] = cycle + StreamDelay;
      stream_tag[stream_tail]   = event_number[2:0];
      stream_limit[stream_tail] = event_hits == 0 ? 1 : (event_hits > 256 ? 256 : event_hits);
      stream_tail++;
      last_event_end  = cycle;
      last_event_hits = event_hits;
      event_number++;
      hit_index  = 7'd0;
      event_hits = 0;
    end
  endtask

  // Clock
  initial begin
    wait (clock_enable);
    forever begin
      #(low_ps / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    wait (run_end > 0);
    #((run_end + 1000) * (period_ps / 1000.0));
    if (!run_done)
      abort($sformatf("watchdog: run did not end by cycle %0d", run_end + 1000));
  end

  // Run
  initial begin
    scan_en   = 1'b0;
    scan_in   = 8'd0;
    rst_n     = 1'b0;
    hit_valid = 1'b0;
    hit_type  = 2'd0;
    hit_data  = 64'd0;

    if (!$value$plusargs("test=%s", test_name))
      abort("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.891;
    period_ps = int'(period_ns * 1000.0);
    if (period_ps < 8)
      abort($sformatf("period of %0d ps is too short", period_ps));
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    drive_ps  = period_ps / 4;
    sample_ps = period_ps / 8;

    load_case();
    $display("test %s, period %0d ps, %0d cycles", test_name, period_ps, run_end + 1);
    $display("case lines: stimulus %0d, assignment %0d, cluster %0d", stim_count, asg_count, clu_count);

    // Gate-level runs fill uninitialised variables with random values, so every counter is set here.
    stim_next       = 0;
    asg_next        = 0;
    clu_next        = 0;
    asg_matched     = 0;
    clu_matched     = 0;
    mismatches      = 0;
    stopped         = 1'b0;
    words_sent      = 0;
    words_dropped   = 0;
    hits_sent       = 0;
    hits_accepted   = 0;
    last_accepted   = -1;
    drop_seen       = 1'b0;
    event_number    = 8'd0;
    hit_index       = 7'd0;
    event_hits      = 0;
    last_event_end  = -1;
    last_event_hits = 0;
    first_cut_close = NoCycle;
    reset_before    = 1'b0;
    pending_head    = 0;
    pending_tail    = 0;
    stream_head     = 0;
    stream_tail     = 0;
    stream_open     = 1'b0;
    asg_words       = 0;
    clu_words       = 0;
    latency_min     = NoCycle;
    latency_max     = -1;
    first_asg_cycle = -1;
    last_asg_cycle  = -1;

    // Inputs change a quarter period after each rising edge, outputs are read an eighth before it.
    drive(0);
    clock_enable = 1'b1;
    for (cycle = 0; cycle <= run_end && !stopped; cycle++) begin
      if (cycle == 0)
        #((low_ps - sample_ps) / 1000.0);
      else
        #((period_ps - drive_ps - sample_ps) / 1000.0);

      if (cycle >= 2) compare_case();
      if (reset_before && (asg_valid !== 1'b0 || clu_valid !== 1'b0))
        fail($sformatf("asg_valid and clu_valid expected 0 after a reset cycle, seen %b and %b",
                       asg_valid, clu_valid));
      if (cycle >= 2 && asg_valid === 1'b1) check_assignment();
      if (cycle >= 2 && !($isunknown(clu_valid) || $isunknown(clu_data))) check_stream();
      track_inputs();

      @(posedge clk);
      #(drive_ps / 1000.0);
      drive(cycle + 1);
    end
    run_done = 1'b1;

    // End of run
    if (stopped) begin
      cycle--;
      $display("BENCH FAIL run stopped at cycle %0d after %0d mismatches", cycle, mismatches);
    end else begin
      cycle = run_end;
      for (int i = pending_head; i < pending_tail; i++)
        fail($sformatf("assignment word for the hit from cycle %0d expected in cycle %0d, none seen",
                       pending_cycle[i], pending_cycle[i] + Latency));
      if (stream_open)
        fail($sformatf("stream of event tag %0d has no word with last", open_tag));
      if (asg_matched != asg_count)
        fail($sformatf("assignment words expected %0d, seen %0d of them", asg_count, asg_matched));
      if (clu_matched != clu_count)
        fail($sformatf("cluster words expected %0d, seen %0d of them", clu_count, clu_matched));
    end

    $display("link words %0d, dropped %0d, hits sent %0d, accepted %0d",
             words_sent, words_dropped, hits_sent, hits_accepted);
    $display("assignment words %0d, matching the case %0d of %0d", asg_words, asg_matched, asg_count);
    $display("cluster words %0d, matching the case %0d of %0d", clu_words, clu_matched, clu_count);
    $display("mismatches %0d", mismatches);
    if (test_name == "workload") begin
      if (latency_max >= 0) begin
        $display("FIGURE latency_min_cycles %0d", latency_min);
        $display("FIGURE latency_max_cycles %0d", latency_max);
      end
      if (asg_words > 1)
        $display("FIGURE hit_interval_cycles %.3f",
                 real'(last_asg_cycle - first_asg_cycle) / real'(asg_words - 1));
    end
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

  // verilator lint_on ZERODLY

endmodule
