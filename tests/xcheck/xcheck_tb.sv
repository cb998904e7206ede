// Unknown values at the ports of palmela_ofe after reset and through one small frame
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 0.8889;
  localparam real FAB_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FAB_RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 16;
  localparam int ROW_BEATS = 32;
  localparam int ROW_WORDS = 64;
  localparam int WORD_TIMEOUT = 4000;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic feat_valid = 1'b0;
  logic [127:0] feat_data = '0;
  logic [15:0] feat_hdr = '0;
  logic flow_ready = 1'b0;
  wire feat_ready;
  wire flow_valid;
  wire [31:0] flow_data;
  wire [1:0] flow_level;
  wire flow_sof;
  wire flow_eol;
  wire [3:0] status_err;
  wire [15:0] scan_out;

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
    .gyro_valid(1'b0),
    .gyro_data(48'd0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;

  // Port checks from the end of the idle cycles on
  localparam int SIGNALS = 7;
  string names [SIGNALS] = '{"feat_ready", "flow_valid", "flow_level", "flow_sof", "flow_eol", "status_err",
                             "flow_data while flow_valid"};
  int unknown_count [SIGNALS];
  int first_unknown [SIGNALS];
  bit armed = 1'b0;
  int armed_cycle = 0;
  int cycle = 0;
  int words = 0;
  int word_errors = 0;

  always @(posedge clk_core) begin
    bit [SIGNALS-1:0] unknown;
    cycle <= cycle + 1;
    if (armed) begin
      unknown[0] = $isunknown(feat_ready);
      unknown[1] = $isunknown(flow_valid);
      unknown[2] = $isunknown(flow_level);
      unknown[3] = $isunknown(flow_sof);
      unknown[4] = $isunknown(flow_eol);
      unknown[5] = $isunknown(status_err);
      unknown[6] = flow_valid === 1'b1 && $isunknown(flow_data);
      for (int n = 0; n < SIGNALS; n++) begin
        if (unknown[n]) begin
          if (unknown_count[n] == 0) first_unknown[n] = cycle;
          unknown_count[n]++;
        end
      end

      if (flow_valid === 1'b1 && flow_ready) begin
        if (flow_level !== 2'd2 || flow_sof !== (words == 0) || flow_eol !== (words == ROW_WORDS - 1)) begin
          if (word_errors == 0)
            $display("word %0d: level %b, sof %b, eol %b", words, flow_level, flow_sof, flow_eol);
          word_errors++;
        end
        words++;
      end
    end
  end

  task automatic send_beat(input logic [15:0] header, input logic [127:0] data);
    @(negedge clk_core);
    feat_valid = 1'b1;
    feat_hdr = header;
    feat_data = data;
    do @(posedge clk_core); while (feat_ready !== 1'b1);
  endtask

  task automatic send_row(input logic [1:0] kind, input int seed);
    int state = seed;
    for (int beat = 0; beat < ROW_BEATS; beat++) begin
      send_beat({kind, 2'd2, beat == ROW_BEATS - 1, 3'd0, 8'd0},
                {$random(state), $random(state), $random(state), $random(state)});
    end
  endtask

  initial begin
    int failed;
    int waited;

    // Both resets for their minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(CORE_PERIOD / 4.0) rst_core_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
        #(FAB_PERIOD / 4.0) rst_fab_n = 1'b1;
      end
    join
    repeat (IDLE_CYCLES) @(posedge clk_core);
    armed = 1'b1;
    armed_cycle = cycle;
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // ROWS = 1, a frame start, previous and current L2 row 0. The sink stays
    // not ready until here, so that a flow_valid without reset stays unknown.
    @(negedge clk_core);
    flow_ready = 1'b1;
    send_beat({2'd2, 2'd0, 1'b0, 3'd0, 8'h03}, 128'd1);
    send_beat({2'd3, 14'd0}, 128'd0);
    send_row(2'd1, 11);
    send_row(2'd0, 12);
    @(negedge clk_core);
    feat_valid = 1'b0;

    waited = 0;
    while (words < ROW_WORDS && waited < WORD_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (IDLE_CYCLES) @(posedge clk_core);

    failed = 0;
    for (int n = 0; n < SIGNALS; n++) begin
      if (unknown_count[n] != 0) begin
        $display("%s unknown in %0d cycles, first at cycle %0d", names[n], unknown_count[n], first_unknown[n]);
        failed++;
      end
    end
    if (words != ROW_WORDS) begin
      $display("%0d flow words of %0d", words, ROW_WORDS);
      failed++;
    end
    if (word_errors != 0) begin
      $display("%0d words with a wrong level, sof or eol", word_errors);
      failed++;
    end
    if (status_err !== 4'd0) begin
      $display("status_err %b after the frame", status_err);
      failed++;
    end
    $display("%0d words, ports checked from cycle %0d to %0d", words, armed_cycle, cycle);
    if (failed != 0) begin
      $display("XCHECK FAIL: %0d findings", failed);
      $fatal(1, "unknown or wrong port values");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
