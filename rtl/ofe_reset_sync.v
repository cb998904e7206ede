// Reset synchronizer for the port and logic resets of one domain
module ofe_reset_sync (
    input clk,
    input rst_n,
    input test_mode,
    output reset_port,
    output reset_logic
);

    reg stage1;
    reg stage2;
    reg logic_q;
    reg port_hold_q;

    // Synchronizer
    always @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // Logic reset and port hold
    always @(posedge clk) begin
        logic_q <= ~stage2;
        port_hold_q <= logic_q;
    end

    // The port reset comes straight off the synchronizer so that the ports
    // close within three cycles, and the hold keeps them closed until one
    // cycle after the logic leaves reset.
    assign reset_port = test_mode ? ~rst_n : (~stage2 | port_hold_q);
    assign reset_logic = test_mode ? ~rst_n : logic_q;

endmodule
