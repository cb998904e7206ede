// Reset synchronizer timing and the two-flop synchronizer
`timescale 1ns/1fs
module reset_sync_tb;

    localparam real PERIOD = 0.889;

    logic clk = 1'b0;
    always #(PERIOD / 2) clk = ~clk;

    logic rst_n;
    logic test_mode;
    wire reset_port;
    wire reset_logic;

    ofe_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .reset_port(reset_port),
        .reset_logic(reset_logic)
    );

    logic [2:0] sync_d;
    wire [2:0] sync_q;

    ofe_sync #(.WIDTH(3)) u_sync (
        .clk(clk),
        .d(sync_d),
        .q(sync_q)
    );

    // A port register as the block has it
    logic ready;

    always @(posedge clk) begin
        if (reset_port) begin
            ready <= 1'b0;
        end else begin
            ready <= 1'b1;
        end
    end

    // Edge-by-edge record of both resets
    logic port_before;
    logic logic_before;
    int errors = 0;

    task automatic fail(input string what);
        $display("ERROR at %0t: %s", $time, what);
        errors++;
    endtask

    realtime fall_time;
    realtime rise_time;
    realtime closed_time;
    realtime edge_time;
    int port_edge;
    int logic_edge;

    initial begin
        test_mode = 1'b0;
        rst_n = 1'b0;
        sync_d = '0;
        repeat (10) @(posedge clk);
        rst_n = 1'b1;
        repeat (12) @(posedge clk);
        if (ready !== 1'b1 || reset_port !== 1'b0 || reset_logic !== 1'b0) fail("not out of reset");

        for (int trial = 0; trial < 40; trial++) begin
            // Fall at a random phase
            #(($urandom() % 1000) * PERIOD / 1000.0);
            rst_n = 1'b0;
            fall_time = $realtime;
            port_edge = 0;
            logic_edge = 0;
            closed_time = 0;
            for (int edge_count = 1; edge_count <= 6; edge_count++) begin
                port_before = reset_port;
                logic_before = reset_logic;
                @(posedge clk);
                edge_time = $realtime;
                #0.01;
                if (port_edge == 0 && reset_port === 1'b1) port_edge = edge_count;
                if (logic_edge == 0 && reset_logic === 1'b1) logic_edge = edge_count;
                if (closed_time == 0 && ready === 1'b0) closed_time = edge_time;
                if (reset_logic === 1'b1 && port_before !== 1'b1) fail("logic reset before the port reset");
            end
            if (port_edge == 0 || port_edge > 2) fail($sformatf("port reset at edge %0d", port_edge));
            if (logic_edge != port_edge + 1) fail($sformatf("logic reset at edge %0d, port at %0d", logic_edge, port_edge));

            // Ports closed within three cycles of the fall
            if (closed_time == 0 || closed_time - fall_time > 3 * PERIOD) fail($sformatf("port closed %0.3f ns after the fall", closed_time - fall_time));

            // Rise at a random phase after the minimum length
            repeat (8) @(posedge clk);
            #(($urandom() % 1000) * PERIOD / 1000.0);
            rst_n = 1'b1;
            rise_time = $realtime;
            port_edge = 0;
            logic_edge = 0;
            for (int edge_count = 1; edge_count <= 8; edge_count++) begin
                @(posedge clk);
                #0.01;
                if (logic_edge == 0 && reset_logic === 1'b0) logic_edge = edge_count;
                if (port_edge == 0 && reset_port === 1'b0) port_edge = edge_count;
                if (reset_port === 1'b0 && reset_logic !== 1'b0) fail("port opened before the logic left reset");
            end
            if (port_edge != logic_edge + 1) fail($sformatf("port released at edge %0d, logic at %0d", port_edge, logic_edge));
            if (ready !== 1'b1) fail("port not open eight cycles after the rise");
            if (rise_time - fall_time < 8 * PERIOD) fail("bench pulse too short");
        end

        // Test mode hands the resets to the pin
        test_mode = 1'b1;
        #0.2;
        rst_n = 1'b0;
        #0.01;
        if (reset_port !== 1'b1 || reset_logic !== 1'b1) fail("test mode does not follow the pin low");
        rst_n = 1'b1;
        #0.01;
        if (reset_port !== 1'b0 || reset_logic !== 1'b0) fail("test mode does not follow the pin high");
        test_mode = 1'b0;

        // Two-flop synchronizer: two edges of latency
        for (int i = 0; i < 50; i++) begin
            logic [2:0] value;
            logic [2:0] previous;
            previous = sync_q;
            @(negedge clk);
            value = 3'($urandom());
            sync_d = value;
            @(posedge clk);
            #0.01;
            if (sync_q !== previous) fail("synchronizer output changed after one edge");
            @(posedge clk);
            #0.01;
            if (sync_q !== value) fail("synchronizer output not the input two edges later");
        end

        $display("reset_sync_tb: 40 resets at random phases");
        if (errors == 0) begin
            $display("reset_sync_tb PASS");
            $finish;
        end else begin
            $display("reset_sync_tb FAIL: %0d errors", errors);
            $fatal(1, "reset_sync_tb failed");
        end
    end

    initial begin
        #100000;
        $display("reset_sync_tb FAIL: watchdog");
        $fatal(1, "watchdog");
    end

endmodule
