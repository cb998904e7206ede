// Scan shift of a random pattern through every chain of a layout netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire feat_ready;
  wire flow_valid;
  wire [31:0] flow_data;
  wire [1:0] flow_level;
  wire flow_sof;
  wire flow_eol;
  wire [3:0] status_err;

  // Shift mode holds scan_en and test_mode high, and the resets stay released.
  palmela_ofe dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(1'b1),
    .rst_fab_n(1'b1),
    .feat_valid(1'b0),
    .feat_ready(feat_ready),
    .feat_data(128'd0),
    .feat_hdr(16'd0),
    .flow_valid(flow_valid),
    .flow_ready(1'b0),
    .flow_data(flow_data),
    .flow_level(flow_level),
    .flow_sof(flow_sof),
    .flow_eol(flow_eol),
    .status_err(status_err),
    .gyro_valid(1'b0),
    .gyro_data(48'd0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks, the fabric a quarter period behind
  always #(PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(PERIOD / 4.0);
    forever #(PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  // Chain table
  int length [CHAINS];
  int domain [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int seed = 1;

  task automatic read_chains(input string path);
    int file;
    int index;
    int clock;
    int flops;
    int parity;
    int count = 0;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain table %s", path);
    while ($fscanf(file, "%d %d %d %d", index, clock, flops, parity) == 4) begin
      if (index < 0 || index >= CHAINS || flops < 1) $fatal(1, "bad line for chain %0d in %s", index, path);
      length[index] = flops;
      domain[index] = clock;
      inverted[index] = parity[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "%s lists %0d chains, not %0d", path, count, CHAINS);
  endtask

  task automatic falling_edge(input int clock);
    if (clock == 0) @(negedge clk_core);
    else @(negedge clk_fab);
  endtask

  // Bit k goes in before rising edge k + 1 and must come out after edge k + length.
  task automatic shift_chain(input int chain);
    int state;
    bit pattern [];
    logic seen;
    logic expected;
    state = seed * 131 + chain;
    pattern = new[length[chain]];
    foreach (pattern[k]) pattern[k] = $random(state) & 1;
    for (int k = 0; k < 2 * length[chain]; k++) begin
      falling_edge(domain[chain]);
      if (k >= length[chain]) begin
        seen = scan_out[chain];
        expected = pattern[k - length[chain]] ^ inverted[chain];
        if (seen !== expected) begin
          if (errors[chain] < 4)
            $display("chain %0d: bit %0d came out as %b after %0d shifts, expected %b", chain, k - length[chain],
                     seen, k, expected);
          errors[chain]++;
        end
      end
      scan_in[chain] = k < length[chain] ? pattern[k] : $random(state) & 1;
    end
  endtask

  initial begin
    string path;
    int failed;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    void'($value$plusargs("seed=%d", seed));
    read_chains(path);
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting", errors[chain], length[chain]);
      if (errors[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
