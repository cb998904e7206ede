// Half-pixel step from a cost and its two neighbours: -1 if
// 3 low - high - 2 centre > 0, +1 if 3 high - low - 2 centre > 0.
module ofe_step (
    input [18:0] low_cost,
    input [18:0] centre_cost,
    input [18:0] high_cost,
    output [1:0] step
);

    wire [21:0] low = {{3{low_cost[18]}}, low_cost};
    wire [21:0] middle = {{3{centre_cost[18]}}, centre_cost};
    wire [21:0] high = {{3{high_cost[18]}}, high_cost};

    wire [21:0] toward_low = low + low + low - high - middle - middle;
    wire [21:0] toward_high = high + high + high - low - middle - middle;

    wire low_positive = ~toward_low[21] & |toward_low[20:0];
    wire high_positive = ~toward_high[21] & |toward_high[20:0];

    assign step = low_positive ? 2'b11 : {1'b0, high_positive};

endmodule
