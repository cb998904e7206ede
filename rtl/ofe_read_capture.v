// SRAM read capture. The capture register takes each word that the macro
// delivers while the pipeline runs. A word that arrives in the cycle where
// stall_q rises goes to the skid register instead, and the capture register
// takes it first when the stall ends, since the macro cannot hold it.
module ofe_read_capture #(
    parameter WIDTH = 256
) (
    input clk,
    input reset,
    input test_mode,
    input stall_q,
    input stall_d,
    input read_d,
    input [WIDTH-1:0] rdata,
    output [WIDTH-1:0] data
);

    reg skid_full_q;
    reg [WIDTH-1:0] skid_q;
    reg [WIDTH-1:0] capture_q;

    wire skid_load = stall_q & ~stall_d & read_d;
    wire capture_load = ~stall_q & (read_d | skid_full_q);

    // Register clocks
    wire skid_clk;
    wire capture_clk;

    ofe_clock_gate u_gate_skid (
        .clk(clk),
        .enable(skid_load),
        .test_enable(test_mode),
        .gclk(skid_clk)
    );

    ofe_clock_gate u_gate_capture (
        .clk(clk),
        .enable(capture_load),
        .test_enable(test_mode),
        .gclk(capture_clk)
    );

    // Skid state
    always @(posedge clk) begin
        if (reset) begin
            skid_full_q <= 1'b0;
        end else if (skid_load) begin
            skid_full_q <= 1'b1;
        end else if (~stall_q) begin
            skid_full_q <= 1'b0;
        end
    end

    always @(posedge skid_clk) begin
        skid_q <= rdata;
    end

    always @(posedge capture_clk) begin
        capture_q <= skid_full_q ? skid_q : rdata;
    end

    assign data = capture_q;

endmodule
