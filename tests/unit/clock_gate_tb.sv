// Clock gate wrapper with the kit's cell model
`timescale 1ns/1ps
module clock_gate_tb;

    logic clk = 1'b0;
    always #0.5 clk = ~clk;

    logic enable;
    logic test_enable;
    wire gclk;

    ofe_clock_gate u_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(test_enable),
        .gclk(gclk)
    );

    int errors = 0;
    int pulses = 0;

    always @(posedge gclk) pulses++;

    task automatic count(input logic gate_enable, input logic gate_test, input int want, input string what);
        int start_count;
        @(negedge clk);
        enable = gate_enable;
        test_enable = gate_test;
        start_count = pulses;
        repeat (10) @(negedge clk);
        if (pulses - start_count != want) begin
            $display("ERROR: %s: %0d pulses in 10 cycles, want %0d", what, pulses - start_count, want);
            errors++;
        end
    endtask

    initial begin
        enable = 1'b0;
        test_enable = 1'b0;
        repeat (3) @(negedge clk);
        count(1'b0, 1'b0, 0, "disabled");
        count(1'b1, 1'b0, 10, "enabled");
        count(1'b0, 1'b1, 10, "test enable");
        count(1'b0, 1'b0, 0, "disabled again");

        // An enable that changes while the clock is high waits for the low phase
        @(posedge clk);
        #0.2;
        enable = 1'b1;
        #0.1;
        if (gclk !== 1'b0) begin
            $display("ERROR: gated clock rose in the high phase");
            errors++;
        end
        @(negedge clk);
        enable = 1'b0;

        if (errors == 0) begin
            $display("clock_gate_tb PASS");
            $finish;
        end else begin
            $display("clock_gate_tb FAIL: %0d errors", errors);
            $fatal(1, "clock_gate_tb failed");
        end
    end

endmodule
