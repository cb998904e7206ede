// Gyro capture and centre predictor against the gyro prediction formula
`timescale 1ns/1ps
module center_tb;

    logic clk = 1'b0;
    logic clk_fab = 1'b0;
    always #0.4445 clk = ~clk;
    always #2.5 clk_fab = ~clk_fab;

    logic reset;
    logic reset_fab;
    logic rst_fab_n;
    logic gyro_valid;
    logic [47:0] gyro_data;
    wire [47:0] sample;
    wire toggle;

    logic start;
    logic [5:0] row;
    logic [15:0] gain_x;
    logic [15:0] gain_y;
    logic [15:0] gain_roll;
    wire done;
    wire [7:0] cx;
    wire [1:0] cy;

    ofe_gyro_capture u_gyro (
        .clk(clk_fab),
        .reset(reset_fab),
        .gyro_valid(gyro_valid),
        .gyro_data(gyro_data),
        .sample(sample),
        .toggle(toggle)
    );

    ofe_center u_center (
        .clk(clk),
        .reset(reset),
        .rst_fab_n(rst_fab_n),
        .gyro_toggle(toggle),
        .gyro_sample(sample),
        .start(start),
        .row(row),
        .gain_x(gain_x),
        .gain_y(gain_y),
        .gain_roll(gain_roll),
        .done(done),
        .cx(cx),
        .cy(cy)
    );

    int errors = 0;
    int checks = 0;
    int inside_x = 0;
    int inside_y = 0;
    int latency = 0;

    // Rates the core should hold
    logic signed [15:0] model_rx = 0;
    logic signed [15:0] model_ry = 0;
    logic signed [15:0] model_rz = 0;

    function automatic longint clamp(input longint value, input longint low, input longint high);
        if (value < low) return low;
        if (value > high) return high;
        return value;
    endfunction

    task automatic fail(input string what);
        $display("ERROR at %0t: %s", $time, what);
        errors++;
    endtask

    task automatic send_sample(input logic [47:0] data);
        @(negedge clk_fab);
        gyro_valid = 1'b1;
        gyro_data = data;
        @(negedge clk_fab);
        gyro_valid = 1'b0;
        gyro_data = {3{16'hdead}};
    endtask

    task automatic wait_fab(input int cycles);
        repeat (cycles) @(negedge clk_fab);
    endtask

    // Run one prediction and compare it with the formula
    task automatic predict(input logic signed [15:0] gx, input logic signed [15:0] gy, input logic signed [15:0] gr, input int y);
        longint sx;
        longint sy;
        longint want_x;
        longint want_y;
        longint got_y;
        int cycles;
        sx = longint'(model_ry) * gx + longint'(model_rz) * gr * (y - 24);
        sy = longint'(model_rx) * gy;
        want_x = clamp(sx >>> 12, -128, 127);
        want_y = clamp(sy >>> 12, -1, 2);
        if ((sx >>> 12) == want_x) inside_x++;
        if ((sy >>> 12) == want_y) inside_y++;
        @(negedge clk);
        start = 1'b1;
        row = y[5:0];
        gain_x = gx;
        gain_y = gy;
        gain_roll = gr;
        @(negedge clk);
        start = 1'b0;
        gain_x = 16'hxxxx;
        gain_y = 16'hxxxx;
        gain_roll = 16'hxxxx;
        row = 6'bxxxxxx;
        cycles = 1;
        while (done !== 1'b1 && cycles < 100) begin
            @(negedge clk);
            cycles++;
        end
        latency = cycles;
        got_y = (cy == 2'b10) ? 2 : ((cy == 2'b11) ? -1 : longint'(cy));
        checks++;
        if (done !== 1'b1) begin
            fail("no done");
        end else if (longint'($signed(cx)) != want_x || got_y != want_y) begin
            fail($sformatf("rates %0d %0d %0d gains %0d %0d %0d row %0d: got (%0d, %0d), want (%0d, %0d)",
                model_rx, model_ry, model_rz, gx, gy, gr, y, $signed(cx), got_y, want_x, want_y));
        end
        @(negedge clk);
        if (done !== 1'b0) fail("done longer than one cycle");
    endtask

    // Full range, extremes, or values small enough to stay inside the clamp
    function automatic logic [15:0] pick(input int mode);
        case (mode)
            0: return 16'($urandom());
            1: return ($urandom() % 2) ? 16'h8000 : 16'h7fff;
            2: return 16'($signed(7'($urandom())));
            default: return 16'($signed(10'($urandom())));
        endcase
    endfunction

    logic signed [15:0] rx;
    logic signed [15:0] ry;
    logic signed [15:0] rz;
    logic [47:0] old_sample;
    logic old_toggle;

    initial begin
        reset = 1'b1;
        reset_fab = 1'b1;
        rst_fab_n = 1'b0;
        gyro_valid = 1'b0;
        gyro_data = '0;
        start = 1'b0;
        row = '0;
        gain_x = '0;
        gain_y = '0;
        gain_roll = '0;
        wait_fab(4);
        rst_fab_n = 1'b1;
        wait_fab(2);
        reset_fab = 1'b0;
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // Rates start at zero
        predict(16'sd1000, 16'sd1000, 16'sd1000, 40);

        // The capture drops samples within four edges of a taken one
        old_toggle = toggle;
        @(negedge clk_fab);
        gyro_valid = 1'b1;
        gyro_data = 48'h0001_0002_0003;
        @(negedge clk_fab);
        if (toggle === old_toggle || sample !== 48'h0001_0002_0003) fail("first sample not taken");
        for (int i = 0; i < 4; i++) begin
            gyro_data = 48'h0000_0000_0100 + i;
            @(negedge clk_fab);
            if (toggle === old_toggle || sample !== 48'h0001_0002_0003) fail("sample within four edges not dropped");
        end
        gyro_data = 48'h0004_0005_0006;
        @(negedge clk_fab);
        if (toggle !== old_toggle || sample !== 48'h0004_0005_0006) fail("fifth edge sample not taken");
        gyro_valid = 1'b0;
        model_rx = 16'sd6;
        model_ry = 16'sd5;
        model_rz = 16'sd4;
        wait_fab(6);
        predict(16'sd4096, 16'sd8192, -16'sd2048, 0);

        // Random rates, gains and rows
        for (int trial = 0; trial < 400; trial++) begin
            int mode;
            mode = (trial % 2 == 0) ? 2 : $urandom() % 4;
            rx = pick(mode);
            ry = pick(mode);
            rz = pick(mode == 2 ? 2 : $urandom() % 4);
            send_sample({rz, ry, rx});
            model_rx = rx;
            model_ry = ry;
            model_rz = rz;
            wait_fab(5);
            for (int k = 0; k < 3; k++) begin
                predict(pick(mode == 2 ? 3 : mode), pick(mode == 2 ? 3 : mode), pick(mode), $urandom() % 48);
            end
        end
        predict(16'h8000, 16'h8000, 16'h8000, 0);
        predict(16'h7fff, 16'h7fff, 16'h7fff, 47);

        // A sample that lands during a prediction does not change it
        model_rx = 16'sd300;
        model_ry = 16'sd200;
        model_rz = 16'sd100;
        send_sample({model_rz, model_ry, model_rx});
        wait_fab(6);
        fork
            predict(16'sd3000, 16'sd5000, 16'sd700, 3);
            begin
                repeat (3) @(negedge clk);
                send_sample({3{16'sd7}});
            end
        join
        model_rx = 16'sd7;
        model_ry = 16'sd7;
        model_rz = 16'sd7;
        wait_fab(6);
        predict(16'sd30000, 16'sd30000, 16'sd30000, 45);

        // A fabric reset clears the toggle, and the core keeps its rates
        if (toggle !== 1'b1) send_sample({3{16'sd7}});
        wait_fab(6);
        old_sample = sample;
        @(negedge clk_fab);
        rst_fab_n = 1'b0;
        wait_fab(2);
        reset_fab = 1'b1;
        wait_fab(4);
        if (toggle !== 1'b0 || sample !== 48'd0) fail("fabric reset did not clear the capture");
        rst_fab_n = 1'b1;
        wait_fab(2);
        reset_fab = 1'b0;
        wait_fab(4);
        predict(16'sd30000, 16'sd30000, 16'sd30000, 45);

        // A core reset clears the rates, and a toggle seen during it loads nothing
        @(negedge clk);
        reset = 1'b1;
        send_sample({3{16'sd2000}});
        wait_fab(6);
        @(negedge clk);
        reset = 1'b0;
        model_rx = 16'sd0;
        model_ry = 16'sd0;
        model_rz = 16'sd0;
        wait_fab(4);
        predict(16'sd30000, 16'sd30000, 16'sd30000, 10);

        // Rates come back with the next sample
        send_sample({16'sd1000, 16'sd2000, 16'sd3000});
        model_rx = 16'sd3000;
        model_ry = 16'sd2000;
        model_rz = 16'sd1000;
        wait_fab(5);
        predict(16'sd900, 16'sd17, 16'sd33, 47);

        $display("center_tb: %0d predictions, %0d cx and %0d cy inside the clamp, %0d cycles start to done",
            checks, inside_x, inside_y, latency);
        if (inside_x < 100 || inside_y < 100) fail("too few unclamped results");
        if (errors == 0) begin
            $display("center_tb PASS");
            $finish;
        end else begin
            $display("center_tb FAIL: %0d errors", errors);
            $fatal(1, "center_tb failed");
        end
    end

    initial begin
        #2000000;
        $display("center_tb FAIL: watchdog");
        $fatal(1, "watchdog");
    end

endmodule
