// Carry-select adder, after "A Fast Fault Detection Circuit for Low-power
// Adders with Timing Error Tolerance", section 5.1
module ofe_csel_adder #(
    parameter WIDTH = 16,
    parameter BLOCK = 4
) (
    input [WIDTH-1:0] a,
    input [WIDTH-1:0] b,
    output [WIDTH-1:0] sum
);

    localparam BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

    wire [BLOCKS-1:0] carry;

    assign carry[0] = 1'b0;

    genvar i;
    generate
        for (i = 0; i < BLOCKS; i = i + 1) begin : g_block
            localparam LOW = i * BLOCK;
            localparam SIZE = (WIDTH - LOW < BLOCK) ? WIDTH - LOW : BLOCK;
            localparam [SIZE:0] ONE = 1;

            // Both carry-in cases
            if (i < BLOCKS - 1) begin : g_inner
                wire [SIZE:0] sum_zero = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]};
                wire [SIZE:0] sum_one = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]} + ONE;

                assign sum[LOW +: SIZE] = carry[i] ? sum_one[SIZE-1:0] : sum_zero[SIZE-1:0];
                assign carry[i+1] = carry[i] ? sum_one[SIZE] : sum_zero[SIZE];
            end else begin : g_last
                wire [SIZE-1:0] sum_zero = a[LOW +: SIZE] + b[LOW +: SIZE];
                wire [SIZE-1:0] sum_one = a[LOW +: SIZE] + b[LOW +: SIZE] + ONE[SIZE-1:0];

                assign sum[LOW +: SIZE] = carry[i] ? sum_one : sum_zero;
            end
        end
    endgenerate

endmodule
