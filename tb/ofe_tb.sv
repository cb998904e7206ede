// Self-checking top-level bench of palmela_ofe, played from tests/cases/<test>/
`timescale 1ns/1ps

module ofe_tb;

  localparam int OPS_MAX = 16384;
  localparam int WORDS_MAX = 16384;
  localparam int ROWS_MAX = 4096;
  localparam int TRIGGERS_MAX = 256;
  localparam int WINDOWS_MAX = 256;

  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_FAB = 8'h02;
  localparam logic [7:0] OP_DRAIN = 8'h03;
  localparam logic [7:0] OP_RESET = 8'h04;
  localparam logic [7:0] OP_WAIT_WORDS = 8'h05;
  localparam logic [7:0] OP_READY = 8'h06;
  localparam logic [7:0] OP_READY_LOW = 8'h07;
  localparam logic [7:0] OP_FEAT = 8'h08;
  localparam logic [7:0] OP_MEASURE = 8'h09;
  localparam logic [7:0] OP_READY_HOLD = 8'h0A;
  localparam logic [7:0] OP_READY_WINDOW = 8'h0B;
  localparam logic [7:0] OP_END = 8'h0F;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SWEEP = 2;
  localparam int READY_BURSTS = 3;

  localparam int WATCHDOG_CYCLES = 40000;

  // Rows that must qualify for the throughput figures: over all levels, and of each level
  localparam int MEASURED_MIN = 5;
  localparam int LEVEL_MEASURED_MIN = 3;

  // Ports
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic feat_valid = 1'b0;
  logic feat_ready;
  logic [127:0] feat_data = '0;
  logic [15:0] feat_hdr = '0;
  logic flow_valid;
  logic flow_ready = 1'b0;
  logic [31:0] flow_data;
  logic [1:0] flow_level;
  logic flow_sof;
  logic flow_eol;
  logic [3:0] status_err;
  logic gyro_valid = 1'b0;
  logic [47:0] gyro_data = '0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  palmela_ofe dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .feat_valid(feat_valid),
    .feat_ready(feat_ready),
    .feat_data(feat_data),
    .feat_hdr(feat_hdr),
    .flow_valid(flow_valid),
    .flow_ready(flow_ready),
    .flow_data(flow_data),
    .flow_level(flow_level),
    .flow_sof(flow_sof),
    .flow_eol(flow_eol),
    .status_err(status_err),
    .gyro_valid(gyro_valid),
    .gyro_data(gyro_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test = "workload";
  int seed = 1;
  int random_start = 0;
  bit random_phase = 1'b0;
  int max_cycles = 2000000;
  bit verbose = 1'b0;
  real core_period = 0.8889;
  real fab_period = 5.0;
  real core_high;
  real fab_high;
  real fab_offset;
  bit clocks_on = 1'b0;

  logic [159:0] ops [0:OPS_MAX-1];
  logic [79:0] words [0:WORDS_MAX-1];

  // Clocks
  always begin
    if (!clocks_on) @(posedge clocks_on);
    #(core_high) clk_core = 1'b1;
    #(core_period - core_high) clk_core = 1'b0;
  end

  always begin
    if (!clocks_on) begin
      @(posedge clocks_on);
      #(fab_offset);
    end
    #(fab_high) clk_fab = 1'b1;
    #(fab_period - fab_high) clk_fab = 1'b0;
  end

  // Shared state of the checks
  int unsigned cycle = 0;
  int beats_taken = 0;
  int ptr = 0;
  int total_words = WORDS_MAX;
  bit armed = 1'b0;
  logic [1:0] beat_ends = 2'b00;
  logic [1:0] possible [0:255];
  int reset_edges = 0;
  int rise_edges = -1;
  bit held_valid = 1'b0;
  logic [36:0] held_word;
  logic [3:0] last_status;
  bit last_status_valid = 1'b0;
  int unsigned clear_cycle = 0;
  logic [3:0] clear_mask = 4'h0;
  int unsigned last_ready_low = 0;
  realtime last_core_edge = 0.0;

  // Throughput
  bit measuring = 1'b0;
  int row_end_count = 0;
  int unsigned row_end [0:ROWS_MAX-1];
  int eol_count = 0;
  int unsigned eol_time [0:ROWS_MAX-1];
  int eol_width [0:ROWS_MAX-1];
  int measured = 0;
  longint measured_cycles = 0;
  longint measured_pixels = 0;
  int level_measured [0:2] = '{0, 0, 0};
  longint level_cycles [0:2] = '{0, 0, 0};
  longint level_pixels [0:2] = '{0, 0, 0};
  int spacing_errors = 0;
  string spacing_error = "";
  bit spacing_told = 1'b0;

  // Stall shares: feat_valid low while the stream still has beats to offer, flow_ready low
  bit beats_due = 1'b0;
  int last_beat_pc = -1;
  int unsigned gap_cycles = 0;
  int unsigned ready_low_cycles = 0;

  bit failed = 1'b0;

  task automatic fail(input string what);
    if (failed) return;
    failed = 1'b1;
    if (spacing_errors > 0 && !spacing_told) $display("error: %s", spacing_error);
    $display("error: %s (test %s, cycle %0d, time %0t, word %0d, beat %0d)", what, test, cycle, $time, ptr,
             beats_taken);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string word_text(input logic [31:0] word, input logic [3:0] tail);
    logic signed [9:0] x;
    logic signed [5:0] y;
    logic signed [15:0] peak;
    x = word[31:22];
    y = word[21:16];
    peak = word[15:0];
    return $sformatf("%08h (x %0d, y %0d, peak %0d, level %0d, sof %0d, eol %0d)", word, x, y, peak,
                     tail[3:2], tail[1], tail[0]);
  endfunction

  // Port monitor, sampled at the rising edge of the core clock
  always @(posedge clk_core) begin
    logic [79:0] entry;
    logic [7:0] group;
    logic [3:0] tail;
    logic [1:0] match;
    logic [3:0] fell;

    cycle <= cycle + 1;
    last_core_edge = $realtime;
    if (!flow_ready) last_ready_low = cycle;
    if (armed && rst_core_n) begin
      if (beats_due && !feat_valid) gap_cycles = gap_cycles + 1;
      if (!flow_ready) ready_low_cycles = ready_low_cycles + 1;
    end

    // core reset: ports closed from the fourth edge, ready back within eight after the rise
    if (!rst_core_n) begin
      reset_edges = reset_edges + 1;
      rise_edges = -1;
      held_valid = 1'b0;
      last_status_valid = 1'b0;
      if (reset_edges >= 4 && (feat_ready !== 1'b0 || flow_valid !== 1'b0))
        fail($sformatf("feat_ready %b flow_valid %b at edge %0d of the core reset", feat_ready, flow_valid,
                       reset_edges));
    end else begin
      if (reset_edges > 0) begin
        rise_edges = 0;
        if (reset_edges >= 4) armed = 1'b1;
        if (armed && status_err !== 4'h0)
          fail($sformatf("status_err %h right after the core reset", status_err));
      end
      reset_edges = 0;
      if (rise_edges >= 0 && armed) begin
        rise_edges = rise_edges + 1;
        if (feat_ready === 1'b1) rise_edges = -1;
        else if (rise_edges >= 9) fail("feat_ready still low eight cycles after the core reset rose");
      end
    end

    // Handshakes before the ports close still count.
    if (armed && (rst_core_n || reset_edges < 4)) begin
      if (feat_valid && feat_ready === 1'b1) begin
        beats_taken = beats_taken + 1;
        if (feat_hdr[15:14] == 2'd2 && feat_hdr[10:8] == 3'd0 && feat_hdr[7:0] == 8'hFF) begin
          clear_cycle = cycle;
          clear_mask = feat_data[3:0];
        end
        if (measuring) begin
          for (int n = 0; n < int'(beat_ends); n++) begin
            if (row_end_count < ROWS_MAX) row_end[row_end_count] = cycle;
            row_end_count = row_end_count + 1;
          end
        end
      end

      // flow words: held until taken, then compared in order
      if (held_valid && (flow_valid !== 1'b1 || {flow_data, 1'b0, flow_level, flow_sof, flow_eol} !== held_word))
        fail($sformatf("flow word changed before it was taken: %s, then valid %b %s",
                       word_text(held_word[36:5], held_word[3:0]), flow_valid,
                       word_text(flow_data, {flow_level, flow_sof, flow_eol})));
      if (flow_valid === 1'b1 && flow_ready) begin
        if (ptr >= total_words) fail($sformatf("unexpected flow word %s", word_text(flow_data,
                                               {flow_level, flow_sof, flow_eol})));
        entry = words[ptr];
        group = entry[79:72];
        tail = entry[67:64];
        match[0] = flow_data === entry[31:0];
        match[1] = flow_data === entry[63:32];
        if ({flow_level, flow_sof, flow_eol} !== tail)
          fail($sformatf("flow word %0d: expected %s, seen %s", ptr, word_text(entry[31:0], tail),
                         word_text(flow_data, {flow_level, flow_sof, flow_eol})));
        if (group == 8'd0) begin
          if (!match[0])
            fail($sformatf("flow word %0d: expected %s, seen %s", ptr, word_text(entry[31:0], tail),
                           word_text(flow_data, {flow_level, flow_sof, flow_eol})));
        end else begin
          if ((possible[group] & match) == 2'b00)
            fail($sformatf("flow word %0d: expected %s or %s (outcome %b of group %0d), seen %s", ptr,
                           word_text(entry[31:0], tail), word_text(entry[63:32], tail), possible[group],
                           group, word_text(flow_data, {flow_level, flow_sof, flow_eol})));
          possible[group] = possible[group] & match;
        end
        if (flow_eol && measuring) throughput(int'(tail[3:2]));
        ptr = ptr + 1;
      end
      held_valid = flow_valid === 1'b1 && !flow_ready && rst_core_n;
      held_word = {flow_data, 1'b0, flow_level, flow_sof, flow_eol};
    end

    // sticky flags fall only through STATUS_CLEAR
    if (armed && rst_core_n) begin
      if (last_status_valid) begin
        fell = last_status & ~status_err;
        if (fell != 4'h0 && ((cycle - clear_cycle) > 8 || (fell & ~clear_mask) != 4'h0))
          fail($sformatf("status_err fell from %h to %h without STATUS_CLEAR", last_status, status_err));
      end
      if (^status_err === 1'bx) fail("status_err unknown");
      last_status = status_err;
      last_status_valid = 1'b1;
    end
  end

  // Spacing of consecutive flow_eol where the engine cannot have stalled
  task automatic throughput(input int level);
    int width;
    int previous_width;
    int unsigned interval;
    if (eol_count < ROWS_MAX) begin
      eol_time[eol_count] = cycle;
      eol_width[eol_count] = 256 >> level;
    end
    if (eol_count >= 2 && eol_count < ROWS_MAX && row_end_count > eol_count) begin
      width = eol_width[eol_count];
      previous_width = eol_width[eol_count - 1];
      if (verbose)
        $display("eol %0d at %0d: width %0d, after %0d, ready low at %0d (from %0d), row ended at %0d (last pass %0d)",
                 eol_count, cycle, width, cycle - eol_time[eol_count - 1], last_ready_low,
                 eol_time[eol_count - 2], row_end[eol_count], eol_time[eol_count - 1] - 3 * previous_width);
      if (last_ready_low < eol_time[eol_count - 2]
          && row_end[eol_count] + 3 * previous_width < eol_time[eol_count - 1]) begin
        interval = cycle - eol_time[eol_count - 1];
        // Kept until the end of the run, so that the figures show what was measured.
        if (interval != 8 * width) begin
          if (spacing_errors == 0)
            spacing_error = $sformatf("row %0d (L%0d) of width %0d ended %0d cycles after the row before, not %0d (cycle %0d)",
                                      eol_count, level, width, interval, 8 * width, cycle);
          spacing_errors = spacing_errors + 1;
        end
        measured = measured + 1;
        measured_cycles = measured_cycles + longint'(interval);
        measured_pixels = measured_pixels + longint'(width);
        level_measured[level] = level_measured[level] + 1;
        level_cycles[level] = level_cycles[level] + longint'(interval);
        level_pixels[level] = level_pixels[level] + longint'(width);
      end
    end
    eol_count = eol_count + 1;
  endtask

  // flow_ready
  int ready_mode = READY_ALWAYS;
  int ready_percent = 0;
  int ready_low_max = 1;
  int ready_high_max = 1;
  int ready_period = 1;
  int ready_burst = 0;
  int sweep_low = 1;
  int sweep_high = 1;
  int sweep_count = 0;
  bit sweep_in_low = 1'b0;
  int burst_count = 0;
  int trigger_count [0:TRIGGERS_MAX-1];
  int trigger_cycles [0:TRIGGERS_MAX-1];
  int trigger_head = 0;
  int trigger_tail = 0;
  int forced_low = 0;
  int hold_beats = 0;
  // Back-pressure windows: from word window_from to word window_to (not included), flow_ready
  // alternates random low runs (1 to window_low cycles) and high runs (1 to window_high cycles).
  int window_from [0:WINDOWS_MAX-1];
  int window_to [0:WINDOWS_MAX-1];
  int window_low [0:WINDOWS_MAX-1];
  int window_high [0:WINDOWS_MAX-1];
  int window_head = 0;
  int window_tail = 0;
  int window_run = 0;
  bit window_in_low = 1'b0;

  // A hold ends only once its beats are taken, so a block that refuses beats
  // no waiting row needs while the output is stalled hangs and the watchdog fails it.
  always @(negedge clk_core) begin
    while (window_head != window_tail && ptr >= window_to[window_head]) begin
      window_head = window_head + 1;
      window_run = 0;
      window_in_low = 1'b0;
    end
    if (beats_taken < hold_beats) begin
      flow_ready = 1'b0;
    end else if (forced_low > 0) begin
      flow_ready = 1'b0;
      forced_low = forced_low - 1;
    end else if (trigger_head != trigger_tail && ptr >= trigger_count[trigger_head]) begin
      flow_ready = 1'b0;
      forced_low = trigger_cycles[trigger_head] - 1;
      trigger_head = trigger_head + 1;
    end else if (window_head != window_tail && ptr >= window_from[window_head]) begin
      if (window_run == 0) begin
        window_in_low = !window_in_low;
        window_run = $urandom_range(window_in_low ? window_low[window_head] : window_high[window_head], 1);
      end
      flow_ready = !window_in_low;
      window_run = window_run - 1;
    end else begin
      case (ready_mode)
        READY_RANDOM: flow_ready = $urandom_range(99) >= ready_percent;
        READY_SWEEP: begin
          if (sweep_count == 0) begin
            if (sweep_in_low) begin
              sweep_in_low = 1'b0;
              sweep_high = sweep_high % ready_high_max + 1;
              if (sweep_high == 1) sweep_low = sweep_low % ready_low_max + 1;
              sweep_count = sweep_high;
            end else begin
              sweep_in_low = 1'b1;
              sweep_count = sweep_low;
            end
          end
          flow_ready = !sweep_in_low;
          sweep_count = sweep_count - 1;
        end
        READY_BURSTS: begin
          flow_ready = burst_count >= ready_burst || $urandom_range(99) >= ready_percent;
          burst_count = (burst_count + 1) % ready_period;
        end
        default: flow_ready = 1'b1;
      endcase
    end
  end

  // Reset pulses
  event core_go;
  event fab_go;
  bit core_busy = 1'b0;
  bit fab_busy = 1'b0;
  bit abort = 1'b0;
  bit core_abortable = 1'b0;
  real core_fall_delay;
  int core_fall_edges;
  int core_after = 0;
  int core_length;
  int core_resume_word;
  real fab_fall_delay;
  int fab_fall_edges;
  int fab_after = 0;
  int fab_length;

  initial forever begin
    @(core_go);
    while (ptr < core_after) @(posedge clk_core);
    repeat (core_fall_edges) @(posedge clk_core);
    #(core_fall_delay);
    rst_core_n = 1'b0;
    if (core_abortable) abort = 1'b1;
    if (verbose)
      $display("core reset at cycle %0d: word %0d, beat %0d, feat_valid %b, feat_ready %b, flow_valid %b",
               cycle, ptr, beats_taken, feat_valid, feat_ready, flow_valid);
    repeat (core_length) @(posedge clk_core);
    #(core_period / 4.0);
    if (core_resume_word >= 0) ptr = core_resume_word;
    rst_core_n = 1'b1;
    core_busy = 1'b0;
  end

  initial forever begin
    @(fab_go);
    while (ptr < fab_after) @(posedge clk_core);
    repeat (fab_fall_edges) @(posedge clk_core);
    #(fab_fall_delay);
    rst_fab_n = 1'b0;
    repeat (fab_length) @(posedge clk_fab);
    #(fab_period / 4.0);
    rst_fab_n = 1'b1;
    fab_busy = 1'b0;
  end

  // Phase of gyro sample edges against the core clock
  bit [7:0] phase_hits = 8'h00;
  bit [7:0] phase_asked = 8'h00;

  function automatic int phase_bin(input realtime at);
    realtime offset;
    offset = at - last_core_edge;
    while (offset >= core_period) offset = offset - core_period;
    while (offset < 0.0) offset = offset + core_period;
    return int'($floor(offset / core_period * 8.0)) % 8;
  endfunction

  // Watchdog
  int progress_mark = 0;
  int unsigned progress_cycle = 0;
  int pc = 0;

  always @(posedge clk_core) begin
    if (beats_taken + ptr + pc != progress_mark) begin
      progress_mark = beats_taken + ptr + pc;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
      if (beats_taken < hold_beats)
        fail($sformatf("watchdog: feat_ready low for %0d cycles at op %0d while flow_ready waits for %0d more beats",
                       WATCHDOG_CYCLES, pc, hold_beats - beats_taken));
      else
        fail($sformatf("watchdog: no beat, word or step for %0d cycles at op %0d", WATCHDOG_CYCLES, pc));
    end
    if (cycle > max_cycles) fail("watchdog: run too long");
  end

  // Stream player, driving on the falling edges
  int feat_percent = 0;
  int feat_longest = 1;
  bit reset_pending = 1'b0;
  bit just_resumed = 1'b0;
  int resume_pc = 0;

  task automatic junk_beat();
    feat_valid = 1'b0;
    feat_hdr = 16'($urandom);
    feat_data = {$urandom, $urandom, $urandom, $urandom};
    beat_ends = 2'b00;
  endtask

  task automatic idle_cycle();
    junk_beat();
    @(negedge clk_core);
  endtask

  task automatic offer(input logic [15:0] hdr, input logic [127:0] data, input int gap, input logic [1:0] ends);
    int target;
    repeat (gap) begin
      if (abort) return;
      idle_cycle();
    end
    while (!just_resumed && feat_percent > 0 && $urandom_range(99) < feat_percent) begin
      repeat ($urandom_range(feat_longest, 1)) begin
        if (abort) return;
        idle_cycle();
      end
    end
    if (abort) return;
    just_resumed = 1'b0;
    feat_valid = 1'b1;
    feat_hdr = hdr;
    feat_data = data;
    beat_ends = ends;
    target = beats_taken + 1;
    do begin
      @(negedge clk_core);
      if (abort) begin
        junk_beat();
        return;
      end
    end while (beats_taken < target);
    junk_beat();
  endtask

  task automatic run_script();
    logic [159:0] op;
    logic [127:0] data;
    bit first;
    int tries;
    realtime edge_time;
    @(negedge clk_fab);
    first = 1'b1;
    while (ops[pc][159:152] == OP_FAB) begin
      op = ops[pc];
      data = op[127:0];
      if (first && op[151]) begin
        phase_asked[data[82:80]] = 1'b1;
        tries = 0;
        while (phase_bin($realtime + fab_period - fab_high) != int'(data[82:80])) begin
          gyro_valid = 1'b0;
          gyro_data = 48'({$urandom, $urandom});
          @(negedge clk_fab);
          tries = tries + 1;
          if (tries > 64) fail($sformatf("no fabric edge in phase bin %0d", data[82:80]));
        end
      end
      first = 1'b0;
      rst_fab_n = !data[49];
      gyro_valid = data[48];
      gyro_data = data[48] ? data[47:0] : 48'({$urandom, $urandom});
      @(posedge clk_fab);
      edge_time = $realtime;
      if (data[48] && rst_fab_n) phase_hits[phase_bin(edge_time)] = 1'b1;
      if (data[50]) begin
        core_busy = 1'b1;
        core_fall_edges = 0;
        core_fall_delay = (real'(data[63:56]) + 0.25) * core_period;
        core_length = int'(data[71:64]);
        core_resume_word = -1;
        core_abortable = 1'b0;
        core_after = 0;
        -> core_go;
      end
      if (data[51]) begin
        fab_busy = 1'b1;
        fab_fall_edges = 0;
        fab_fall_delay = (real'(data[63:56]) + 0.25) * core_period;
        fab_length = int'(data[79:72]);
        fab_after = 0;
        -> fab_go;
      end
      @(negedge clk_fab);
      pc = pc + 1;
    end
    gyro_valid = 1'b0;
    gyro_data = 48'({$urandom, $urandom});
    wait (!core_busy && !fab_busy);
    repeat (4) @(posedge clk_fab);
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic check_status(input logic [127:0] data);
    logic [3:0] first;
    logic [3:0] second;
    logic [3:0] ignore;
    logic [7:0] group;
    logic [1:0] match;
    first = data[35:32];
    second = data[39:36];
    ignore = data[43:40];
    group = data[55:48];
    match[0] = (status_err & ~ignore) === (first & ~ignore);
    match[1] = (status_err & ~ignore) === (second & ~ignore);
    if (group == 8'd0) begin
      if (!match[0]) fail($sformatf("status_err %h, expected %h (mask %h)", status_err, first, ~ignore));
    end else begin
      if ((possible[group] & match) == 2'b00)
        fail($sformatf("status_err %h, expected %h or %h (outcome %b of group %0d)", status_err, first,
                       second, possible[group], group));
      possible[group] = possible[group] & match;
    end
  endtask

  task automatic run_ops();
    logic [159:0] op;
    logic [7:0] code;
    logic [7:0] flags;
    logic [127:0] data;
    forever begin
      if (reset_pending && (abort || pc == resume_pc)) begin
        junk_beat();
        wait (abort);
        wait (!core_busy && !fab_busy);
        abort = 1'b0;
        reset_pending = 1'b0;
        just_resumed = 1'b1;
        @(negedge clk_core);
        pc = resume_pc;
      end
      beats_due = pc <= last_beat_pc;
      op = ops[pc];
      code = op[159:152];
      flags = op[151:144];
      data = op[127:0];
      case (code)
        OP_BEAT: begin
          offer(op[143:128], data, int'(flags[7:2]), flags[1:0]);
          if (!abort) pc = pc + 1;
        end
        OP_FAB: run_script();
        OP_DRAIN: begin
          while (ptr < int'(data[31:0])) @(negedge clk_core);
          repeat (int'(data[79:64])) @(negedge clk_core);
          if (ptr != int'(data[31:0])) fail($sformatf("%0d flow words where %0d were due", ptr, data[31:0]));
          if (flags[0]) check_status(data);
          pc = pc + 1;
        end
        OP_RESET: begin
          resume_pc = int'(data[95:64]);
          if (flags[1]) begin
            core_busy = 1'b1;
            core_fall_edges = int'(data[15:0]) + 1;
            core_fall_delay = core_period / 4.0;
            core_length = int'(data[31:16]);
            core_resume_word = int'(data[127:96]);
            core_abortable = flags[0];
            core_after = int'(op[143:128]) - 1;
            -> core_go;
          end
          if (flags[2]) begin
            fab_busy = 1'b1;
            fab_fall_edges = int'(data[47:32]) + 1;
            fab_fall_delay = core_period / 4.0;
            fab_length = int'(data[63:48]);
            fab_after = int'(op[143:128]) - 1;
            -> fab_go;
          end
          if (flags[0]) begin
            reset_pending = 1'b1;
            pc = pc + 1;
          end else begin
            wait (!core_busy && !fab_busy);
            just_resumed = flags[1];
            @(negedge clk_core);
            pc = resume_pc;
          end
        end
        OP_WAIT_WORDS: begin
          while (ptr < int'(data[31:0])) @(negedge clk_core);
          repeat (int'(data[47:32])) @(negedge clk_core);
          pc = pc + 1;
        end
        OP_READY: begin
          ready_mode = int'(flags);
          ready_percent = int'(data[7:0]);
          ready_low_max = data[15:8] == 8'd0 ? 1 : int'(data[15:8]);
          ready_high_max = data[23:16] == 8'd0 ? 1 : int'(data[23:16]);
          ready_period = data[47:32] == 16'd0 ? 1 : int'(data[47:32]);
          ready_burst = int'(data[63:48]);
          pc = pc + 1;
        end
        OP_READY_LOW: begin
          if (trigger_tail >= TRIGGERS_MAX) fail("too many flow_ready holds");
          trigger_count[trigger_tail] = int'(data[31:0]);
          trigger_cycles[trigger_tail] = int'(data[63:32]);
          trigger_tail = trigger_tail + 1;
          pc = pc + 1;
        end
        OP_FEAT: begin
          feat_percent = int'(data[7:0]);
          feat_longest = data[15:8] == 8'd0 ? 1 : int'(data[15:8]);
          pc = pc + 1;
        end
        OP_MEASURE: begin
          measuring = flags[0];
          pc = pc + 1;
        end
        OP_READY_HOLD: begin
          hold_beats = beats_taken + int'(data[31:0]);
          pc = pc + 1;
        end
        OP_READY_WINDOW: begin
          if (window_tail >= WINDOWS_MAX) fail("too many back-pressure windows");
          window_from[window_tail] = int'(data[31:0]);
          window_to[window_tail] = int'(data[63:32]);
          window_low[window_tail] = data[79:64] == 16'd0 ? 1 : int'(data[79:64]);
          window_high[window_tail] = data[95:80] == 16'd0 ? 1 : int'(data[95:80]);
          window_tail = window_tail + 1;
          pc = pc + 1;
        end
        OP_END: begin
          total_words = int'(data[31:0]);
          beats_due = 1'b0;
          return;
        end
        default: fail($sformatf("unknown op %h at %0d", code, pc));
      endcase
    end
  endtask

  task automatic finish_run();
    while (ptr < total_words) @(negedge clk_core);
    repeat (200) @(negedge clk_core);
    if (failed) return;
    if (ptr != total_words) begin
      fail($sformatf("%0d flow words where %0d were due", ptr, total_words));
      return;
    end
    if (phase_asked != 8'h00 && (phase_hits & phase_asked) != phase_asked) begin
      fail($sformatf("gyro sample phases %b, asked for %b", phase_hits, phase_asked));
      return;
    end
    $display("ofe_tb: %0d cycles, feature gaps %0.1f%% of cycles, flow back-pressure %0.1f%% of cycles", cycle,
             100.0 * real'(gap_cycles) / real'(cycle), 100.0 * real'(ready_low_cycles) / real'(cycle));
    if (measuring) begin
      $display("ofe_tb: %0d unstalled rows measured: L0 %0d, L1 %0d, L2 %0d", measured, level_measured[0],
               level_measured[1], level_measured[2]);
      if (measured < MEASURED_MIN) begin
        fail($sformatf("only %0d rows qualified for the throughput figure", measured));
        return;
      end
      for (int level = 0; level < 3; level++) begin
        if (level_measured[level] < LEVEL_MEASURED_MIN) begin
          fail($sformatf("only %0d rows of L%0d qualified for the throughput figure of the level",
                         level_measured[level], level));
          return;
        end
      end
      $display("FIGURE cycles_per_pixel %0.3f", real'(measured_cycles) / real'(measured_pixels));
      for (int level = 0; level < 3; level++)
        $display("FIGURE cycles_per_pixel_l%0d %0.3f", level, real'(level_cycles[level]) / real'(level_pixels[level]));
      if (spacing_errors > 0) begin
        spacing_told = 1'b1;
        fail($sformatf("%0d of %0d measured rows were not 8 W cycles after the row before; the first: %s",
                       spacing_errors, measured, spacing_error));
        return;
      end
    end
    $display("ofe_tb: %0d beats, %0d flow words, %0d cycles", beats_taken, ptr, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic random_inputs(input int count);
    random_phase = 1'b1;
    repeat (count) begin
      feat_valid = 1'($urandom_range(1));
      feat_hdr = 16'($urandom);
      feat_data = {$urandom, $urandom, $urandom, $urandom};
      flow_ready = 1'($urandom_range(1));
      @(negedge clk_core);
    end
    junk_beat();
    random_phase = 1'b0;
    gyro_valid = 1'b0;
  endtask

  // Random gyro samples stop well before the first reset, so that none is in flight.
  always @(negedge clk_fab) begin
    if (random_phase) begin
      gyro_valid = cycle + 200 < random_start ? 1'($urandom_range(1)) : 1'b0;
      gyro_data = 48'({$urandom, $urandom});
    end
  end

  always @(negedge clk_core) scan_in = 16'($urandom);

  initial begin
    int unsigned first;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("random_start=%d", random_start));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    verbose = $test$plusargs("verbose");
    first = $urandom(seed);
    // Round the high phase to the picosecond so that the period itself is kept.
    core_high = $floor(core_period * 500.0) / 1000.0;
    fab_high = $floor(fab_period * 500.0) / 1000.0;
    fab_offset = real'($urandom_range(999)) / 1000.0 * fab_period;
    for (int g = 0; g < 256; g++) possible[g] = 2'b11;
    $readmemh({"tests/cases/", test, "/ops.hex"}, ops);
    $readmemh({"tests/cases/", test, "/words.hex"}, words);
    for (int i = 0; i < OPS_MAX; i++) begin
      if (ops[i][159:152] == OP_END) break;
      if (ops[i][159:152] == OP_BEAT) last_beat_pc = i;
    end
    $display("ofe_tb: test %s, seed %0d, core period %0.4f ns, fabric period %0.3f ns", test, seed,
             core_period, fab_period);

    if (random_start > 0) begin
      rst_core_n = 1'b1;
      rst_fab_n = 1'b1;
      clocks_on = 1'b1;
      @(negedge clk_core);
      random_inputs(random_start);
    end else begin
      clocks_on = 1'b1;
      repeat (12) @(posedge clk_core);
      #(core_period / 4.0);
      rst_core_n = 1'b1;
      repeat (8) @(posedge clk_fab);
      #(fab_period / 4.0);
      rst_fab_n = 1'b1;
      repeat (5) @(posedge clk_fab);
      @(negedge clk_core);
    end

    run_ops();
    finish_run();
  end

endmodule
