// Correlation lane. The tap stage picks one candidate feature and the current
// pixel of the pair, the next stage forms the eight signed channel products,
// and a carry-select adder tree sums them in two more stages into the exact
// 19-bit cost. Every register holds while stall_q is high.
module ofe_lane #(
    parameter TAPS = 5
) (
    input clk,
    input test_mode,
    input stall_q,
    input [64*TAPS-1:0] taps,
    input [TAPS-1:0] select,
    input [127:0] cur_pair,
    input phase,
    output [18:0] cost
);

    wire advance = ~stall_q;

    // Stage clocks
    wire tap_clk;
    wire product_clk;
    wire tree_clk;
    wire sum_clk;

    ofe_clock_gate u_gate_tap (
        .clk(clk),
        .enable(advance),
        .test_enable(test_mode),
        .gclk(tap_clk)
    );

    ofe_clock_gate u_gate_product (
        .clk(clk),
        .enable(advance),
        .test_enable(test_mode),
        .gclk(product_clk)
    );

    ofe_clock_gate u_gate_tree (
        .clk(clk),
        .enable(advance),
        .test_enable(test_mode),
        .gclk(tree_clk)
    );

    ofe_clock_gate u_gate_sum (
        .clk(clk),
        .enable(advance),
        .test_enable(test_mode),
        .gclk(sum_clk)
    );

    // Tap select
    reg [63:0] tap_pick;
    integer t;

    always @(*) begin
        tap_pick = 64'd0;
        for (t = 0; t < TAPS; t = t + 1) begin
            tap_pick = tap_pick | (taps[64*t +: 64] & {64{select[t]}});
        end
    end

    reg [63:0] candidate_q;
    reg [63:0] current_q;

    always @(posedge tap_clk) begin
        candidate_q <= tap_pick;
        current_q <= phase ? cur_pair[127:64] : cur_pair[63:0];
    end

    // Channel products
    reg [127:0] product_q;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_channel
            wire signed [7:0] candidate_channel = candidate_q[8*c +: 8];
            wire signed [7:0] current_channel = current_q[8*c +: 8];
            wire signed [15:0] product = candidate_channel * current_channel;

            always @(posedge product_clk) begin
                product_q[16*c +: 16] <= product;
            end
        end
    endgenerate

    // Adder tree, first two levels
    wire [16:0] pair_sum [0:3];
    wire [17:0] quad_sum [0:1];

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pair
            wire [15:0] low = product_q[32*p +: 16];
            wire [15:0] high = product_q[32*p+16 +: 16];

            ofe_csel_adder #(
                .WIDTH(17),
                .BLOCK(4)
            ) u_add (
                .a({low[15], low}),
                .b({high[15], high}),
                .sum(pair_sum[p])
            );
        end

        for (p = 0; p < 2; p = p + 1) begin : g_quad
            ofe_csel_adder #(
                .WIDTH(18),
                .BLOCK(4)
            ) u_add (
                .a({pair_sum[2*p][16], pair_sum[2*p]}),
                .b({pair_sum[2*p+1][16], pair_sum[2*p+1]}),
                .sum(quad_sum[p])
            );
        end
    endgenerate

    reg [17:0] quad_q [0:1];

    always @(posedge tree_clk) begin
        quad_q[0] <= quad_sum[0];
        quad_q[1] <= quad_sum[1];
    end

    // Last level
    wire [18:0] total;
    reg [18:0] cost_q;

    ofe_csel_adder #(
        .WIDTH(19),
        .BLOCK(4)
    ) u_add_total (
        .a({quad_q[0][17], quad_q[0]}),
        .b({quad_q[1][17], quad_q[1]}),
        .sum(total)
    );

    always @(posedge sum_clk) begin
        cost_q <= total;
    end

    assign cost = cost_q;

endmodule
