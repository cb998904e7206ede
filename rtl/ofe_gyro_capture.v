// Gyro sample register and toggle in the fabric clock domain
module ofe_gyro_capture (
    input clk,
    input reset,
    input gyro_valid,
    input [47:0] gyro_data,
    output [47:0] sample,
    output toggle
);

    reg [47:0] sample_q;
    reg toggle_q;
    reg [3:0] recent_q;

    // Drop a sample that follows a taken one within four edges
    wire take = gyro_valid & ~|recent_q;

    always @(posedge clk) begin
        if (reset) begin
            recent_q <= 4'd0;
            toggle_q <= 1'b0;
            sample_q <= 48'd0;
        end else begin
            recent_q <= {recent_q[2:0], take};
            if (take) begin
                toggle_q <= ~toggle_q;
                sample_q <= gyro_data;
            end
        end
    end

    assign sample = sample_q;
    assign toggle = toggle_q;

endmodule
