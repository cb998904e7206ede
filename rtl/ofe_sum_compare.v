// Tests a + b == k without a carry chain, after "A Fast Fault Detection
// Circuit for Low-power Adders with Timing Error Tolerance", section 4.1
module ofe_sum_compare #(
    parameter WIDTH = 16
) (
    input [WIDTH-1:0] a,
    input [WIDTH-1:0] b,
    input [WIDTH-1:0] k,
    output equal
);

    wire [WIDTH-1:0] carry_needed;
    wire [WIDTH-1:0] mismatch;

    // If sum bit i-1 equals k there, bit i-1 must carry out exactly when it
    // generates, or when it propagates and k is 0. We use a | b as the
    // propagate term, which needs the same carry and is one gate lighter.
    assign carry_needed[0] = 1'b0;

    generate
        if (WIDTH > 1) begin : g_carry
            wire [WIDTH-2:0] carry_generate = a[WIDTH-2:0] & b[WIDTH-2:0];
            wire [WIDTH-2:0] carry_any = a[WIDTH-2:0] | b[WIDTH-2:0];

            assign carry_needed[WIDTH-1:1] = carry_generate | (carry_any & ~k[WIDTH-2:0]);
        end
    endgenerate

    assign mismatch = a ^ b ^ k ^ carry_needed;
    assign equal = ~|mismatch;

endmodule
