// Palmela-OFE optical-flow engine. The front end takes the feature stream,
// fills the row buffers and the previous-frame ring, and predicts the L2
// centres from the gyro. The engine then correlates each current row with
// its window rows in eight passes and streams out one flow word a pixel.
module palmela_ofe (
    input clk_core,
    input clk_fab,
    input rst_core_n,
    input rst_fab_n,
    input feat_valid,
    output feat_ready,
    input [127:0] feat_data,
    input [15:0] feat_hdr,
    output flow_valid,
    input flow_ready,
    output [31:0] flow_data,
    output [1:0] flow_level,
    output flow_sof,
    output flow_eol,
    output [3:0] status_err,
    input gyro_valid,
    input [47:0] gyro_data,
    input scan_en,
    input test_mode,
    input [15:0] scan_in,
    output [15:0] scan_out
);

    localparam LANES = 8;

    // Resets
    wire reset_port;
    wire reset;
    wire fab_reset_port;
    wire fab_reset;

    ofe_reset_sync u_core_reset (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .reset_port(reset_port),
        .reset_logic(reset)
    );

    ofe_reset_sync u_fab_reset (
        .clk(clk_fab),
        .rst_n(rst_fab_n),
        .test_mode(test_mode),
        .reset_port(fab_reset_port),
        .reset_logic(fab_reset)
    );

    // Gyro capture and centre predictor
    wire [47:0] gyro_sample;
    wire gyro_toggle;
    wire center_start;
    wire [5:0] center_row;
    wire [15:0] gain_x;
    wire [15:0] gain_y;
    wire [15:0] gain_roll;
    wire center_done;
    wire [7:0] center_cx;
    wire [1:0] center_cy;

    ofe_gyro_capture u_gyro (
        .clk(clk_fab),
        .reset(fab_reset),
        .gyro_valid(gyro_valid),
        .gyro_data(gyro_data),
        .sample(gyro_sample),
        .toggle(gyro_toggle)
    );

    ofe_center u_center (
        .clk(clk_core),
        .reset(reset),
        .rst_fab_n(rst_fab_n),
        .gyro_toggle(gyro_toggle),
        .gyro_sample(gyro_sample),
        .start(center_start),
        .row(center_row),
        .gain_x(gain_x),
        .gain_y(gain_y),
        .gain_roll(gain_roll),
        .done(center_done),
        .cx(center_cx),
        .cy(center_cy)
    );

    // Feature ingest
    wire row_we;
    wire row_buffer;
    wire [6:0] row_addr;
    wire [127:0] row_wdata;
    wire row_push;
    wire [1:0] row_level;
    wire row_frame;
    wire [7:0] row_number;
    wire [7:0] row_beats;
    wire [5:0] row_rows;
    wire [7:0] row_cx;
    wire [1:0] row_cy;
    wire row_sof;
    wire row_done;
    wire ring_wr_req;
    wire [2:0] ring_wr_macro;
    wire [7:0] ring_wr_addr;
    wire [255:0] ring_wr_data;
    wire ring_wr_ack;
    wire [1:0] slot_level;
    wire slot_frame;
    wire [7:0] slot_row;
    wire slot_ok;
    wire slot_open;
    wire slot_close;
    wire [7:0] slot_beats;
    wire frame_start;
    wire frame_ok;
    wire missing_row;

    ofe_ingest u_ingest (
        .clk(clk_core),
        .reset(reset),
        .reset_port(reset_port),
        .feat_valid(feat_valid),
        .feat_ready(feat_ready),
        .feat_data(feat_data),
        .feat_hdr(feat_hdr),
        .row_we(row_we),
        .row_buffer(row_buffer),
        .row_addr(row_addr),
        .row_wdata(row_wdata),
        .row_push(row_push),
        .row_level(row_level),
        .row_frame(row_frame),
        .row_number(row_number),
        .row_beats(row_beats),
        .row_rows(row_rows),
        .row_cx(row_cx),
        .row_cy(row_cy),
        .row_sof(row_sof),
        .row_done(row_done),
        .ring_wr_req(ring_wr_req),
        .ring_wr_macro(ring_wr_macro),
        .ring_wr_addr(ring_wr_addr),
        .ring_wr_data(ring_wr_data),
        .ring_wr_ack(ring_wr_ack),
        .slot_level(slot_level),
        .slot_frame(slot_frame),
        .slot_row(slot_row),
        .slot_ok(slot_ok),
        .slot_open(slot_open),
        .slot_close(slot_close),
        .slot_beats(slot_beats),
        .frame_start(frame_start),
        .frame_ok(frame_ok),
        .missing_row(missing_row),
        .status_err(status_err),
        .center_start(center_start),
        .center_row(center_row),
        .gain_x(gain_x),
        .gain_y(gain_y),
        .gain_roll(gain_roll),
        .center_done(center_done),
        .center_cx(center_cx),
        .center_cy(center_cy)
    );

    // Sequencer
    wire fifo_nearly_full;
    wire stall_next;
    wire stall_q;
    wire stall_d;
    wire [1:0] busy;
    wire [3:0] busy_level;
    wire [1:0] busy_frame;
    wire [15:0] busy_row;
    wire [7:0] p0_x;
    wire p1_valid;
    wire [2:0] p1_pass;
    wire [7:0] p1_x;
    wire [1:0] p1_level;
    wire p1_buffer;
    wire [7:0] p1_row;
    wire p1_frame;
    wire [7:0] p1_height;
    wire [7:0] p1_beats;
    wire [7:0] p1_cx;
    wire [2:0] p1_cy;
    wire p1_sof;

    ofe_sequencer u_sequencer (
        .clk(clk_core),
        .reset(reset),
        .row_push(row_push),
        .row_level(row_level),
        .row_frame(row_frame),
        .row_number(row_number),
        .row_beats(row_beats),
        .row_rows(row_rows),
        .row_cx(row_cx),
        .row_cy(row_cy),
        .row_sof(row_sof),
        .row_done(row_done),
        .fifo_nearly_full(fifo_nearly_full),
        .stall_next(stall_next),
        .stall_q(stall_q),
        .stall_d(stall_d),
        .busy(busy),
        .busy_level(busy_level),
        .busy_frame(busy_frame),
        .busy_row(busy_row),
        .p0_x(p0_x),
        .p1_valid(p1_valid),
        .p1_pass(p1_pass),
        .p1_x(p1_x),
        .p1_level(p1_level),
        .p1_buffer(p1_buffer),
        .p1_row(p1_row),
        .p1_frame(p1_frame),
        .p1_height(p1_height),
        .p1_beats(p1_beats),
        .p1_cx(p1_cx),
        .p1_cy(p1_cy),
        .p1_sof(p1_sof)
    );

    // Flow buffer
    wire [7:0] p2_cx;
    wire [2:0] p2_cy;
    wire word_valid;
    wire [31:0] word_data;
    wire [1:0] word_level;
    wire word_sof;
    wire word_eol;
    wire [6:0] word_pixel;

    ofe_flow_buffer u_flow_buffer (
        .clk(clk_core),
        .reset(reset),
        .stall_q(stall_q),
        .p0_x(p0_x),
        .p1_x(p1_x),
        .p1_level(p1_level),
        .p1_cx(p1_cx),
        .p1_cy(p1_cy),
        .write(word_valid & ~stall_q),
        .write_level(word_level),
        .write_x(word_pixel),
        .write_flow_x(word_data[31:22]),
        .write_flow_y(word_data[21:16]),
        .p2_cx(p2_cx),
        .p2_cy(p2_cy)
    );

    // Ring control
    wire [5:0] ring_ce;
    wire [5:0] ring_we;
    wire [47:0] ring_addr;
    wire [1535:0] ring_rdata;
    wire row_rd_ce;
    wire row_rd_buffer;
    wire [6:0] row_rd_addr;
    wire p5_valid;
    wire p5_phase;
    wire [2:0] p5_pass;
    wire [7:0] p5_x;
    wire [1:0] p5_level;
    wire [7:0] p5_cx;
    wire [2:0] p5_cy;
    wire p5_sof;
    wire p5_buffer;
    wire [1:0] p5_rotate;
    wire p5_group;
    wire [1:0] p5_offset;
    wire [11:0] p5_mask;
    wire p5_cur_ok;

    ofe_ring u_ring (
        .clk(clk_core),
        .reset(reset),
        .stall_q(stall_q),
        .stall_next(stall_next),
        .p1_valid(p1_valid),
        .p1_pass(p1_pass),
        .p1_x(p1_x),
        .p1_level(p1_level),
        .p1_buffer(p1_buffer),
        .p1_row(p1_row),
        .p1_frame(p1_frame),
        .p1_height(p1_height),
        .p1_beats(p1_beats),
        .p1_sof(p1_sof),
        .p2_cx(p2_cx),
        .p2_cy(p2_cy),
        .slot_level(slot_level),
        .slot_frame(slot_frame),
        .slot_row(slot_row),
        .slot_ok(slot_ok),
        .slot_open(slot_open),
        .slot_close(slot_close),
        .slot_beats(slot_beats),
        .frame_start(frame_start),
        .frame_ok(frame_ok),
        .row_push(row_push),
        .row_level(row_level),
        .row_frame(row_frame),
        .row_number(row_number),
        .busy(busy),
        .busy_level(busy_level),
        .busy_frame(busy_frame),
        .busy_row(busy_row),
        .missing_row(missing_row),
        .ring_wr_req(ring_wr_req),
        .ring_wr_macro(ring_wr_macro),
        .ring_wr_addr(ring_wr_addr),
        .ring_wr_ack(ring_wr_ack),
        .ring_ce(ring_ce),
        .ring_we(ring_we),
        .ring_addr(ring_addr),
        .row_rd_ce(row_rd_ce),
        .row_rd_buffer(row_rd_buffer),
        .row_rd_addr(row_rd_addr),
        .p5_valid(p5_valid),
        .p5_phase(p5_phase),
        .p5_pass(p5_pass),
        .p5_x(p5_x),
        .p5_level(p5_level),
        .p5_cx(p5_cx),
        .p5_cy(p5_cy),
        .p5_sof(p5_sof),
        .p5_buffer(p5_buffer),
        .p5_rotate(p5_rotate),
        .p5_group(p5_group),
        .p5_offset(p5_offset),
        .p5_mask(p5_mask),
        .p5_cur_ok(p5_cur_ok)
    );

    // Ring macros, index parity group * 3 + bank
    ofe_sram_256x256 u_ring_mem [5:0] (
        .clk(clk_core),
        .ce(ring_ce),
        .we(ring_we),
        .addr(ring_addr),
        .wdata(ring_wr_data),
        .rdata(ring_rdata)
    );

    // Row buffer macros; ingest writes the buffer it fills, the engine
    // reads the one it runs
    wire [1:0] row_select_write = {row_buffer, ~row_buffer} & {2{row_we}};
    wire [1:0] row_select_read = {row_rd_buffer, ~row_rd_buffer} & {2{row_rd_ce}};
    wire [7:0] row_write_address = {1'b0, row_addr};
    wire [7:0] row_read_address = {1'b0, row_rd_addr};
    wire [255:0] row_rdata;

    ofe_sram_256x128 u_row_mem [1:0] (
        .clk(clk_core),
        .ce(row_select_write | row_select_read),
        .we(row_select_write),
        .addr({row_select_write[1] ? row_write_address : row_read_address, row_select_write[0] ? row_write_address : row_read_address}),
        .wdata(row_wdata),
        .rdata(row_rdata)
    );

    // Segment register and lanes
    wire p8_valid;
    wire p8_phase;
    wire [2:0] p8_pass;
    wire [7:0] p8_x;
    wire [1:0] p8_level;
    wire [7:0] p8_cx;
    wire [2:0] p8_cy;
    wire p8_sof;
    wire [767:0] segment_taps;
    wire [4:0] tap_select;
    wire [127:0] cur_pair;
    wire [575:0] above_taps;
    wire [127:0] above_cur;

    ofe_segment u_segment (
        .clk(clk_core),
        .reset(reset),
        .test_mode(test_mode),
        .stall_q(stall_q),
        .stall_d(stall_d),
        .p5_valid(p5_valid),
        .p5_phase(p5_phase),
        .p5_pass(p5_pass),
        .p5_x(p5_x),
        .p5_level(p5_level),
        .p5_cx(p5_cx),
        .p5_cy(p5_cy),
        .p5_sof(p5_sof),
        .p5_buffer(p5_buffer),
        .p5_rotate(p5_rotate),
        .p5_group(p5_group),
        .p5_offset(p5_offset),
        .p5_mask(p5_mask),
        .p5_cur_ok(p5_cur_ok),
        .ring_rdata(ring_rdata),
        .row_rdata(row_rdata),
        .p8_valid(p8_valid),
        .p8_phase(p8_phase),
        .p8_pass(p8_pass),
        .p8_x(p8_x),
        .p8_level(p8_level),
        .p8_cx(p8_cx),
        .p8_cy(p8_cy),
        .p8_sof(p8_sof),
        .taps(segment_taps),
        .tap_select(tap_select),
        .cur_pair(cur_pair),
        .above_taps(above_taps),
        .above_cur(above_cur)
    );

    // Lane dx taps segment pixels dx to dx + 4
    wire [LANES*320-1:0] lane_taps;
    wire [LANES*19-1:0] costs;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_taps
            assign lane_taps[320*lane +: 320] = segment_taps[64*lane +: 320];
        end
    endgenerate

    ofe_lane #(
        .TAPS(5)
    ) u_lane [LANES-1:0] (
        .clk(clk_core),
        .test_mode(test_mode),
        .stall_q(stall_q),
        .taps(lane_taps),
        .select(tap_select),
        .cur_pair(cur_pair),
        .phase(p8_phase),
        .cost(costs)
    );

    // Ninth product unit: row q - 1 at the column of the row's best
    wire [8:0] above_select;
    wire above_phase;
    wire [18:0] above_cost;

    ofe_lane #(
        .TAPS(9)
    ) u_above (
        .clk(clk_core),
        .test_mode(test_mode),
        .stall_q(stall_q),
        .taps(above_taps),
        .select(above_select),
        .cur_pair(above_cur),
        .phase(above_phase),
        .cost(above_cost)
    );

    // Tracker and cost macros
    wire [1:0] cost_ce;
    wire [1:0] cost_we;
    wire [15:0] cost_addr;
    wire [127:0] cost_wdata;
    wire [255:0] cost_rdata;

    ofe_tracker u_tracker (
        .clk(clk_core),
        .reset(reset),
        .test_mode(test_mode),
        .stall_q(stall_q),
        .stall_d(stall_d),
        .p8_valid(p8_valid),
        .p8_phase(p8_phase),
        .p8_pass(p8_pass),
        .p8_x(p8_x),
        .p8_level(p8_level),
        .p8_cx(p8_cx),
        .p8_cy(p8_cy),
        .p8_sof(p8_sof),
        .costs(costs),
        .above_cost(above_cost),
        .above_select(above_select),
        .above_phase(above_phase),
        .cost_ce(cost_ce),
        .cost_we(cost_we),
        .cost_addr(cost_addr),
        .cost_wdata(cost_wdata),
        .cost_rdata(cost_rdata),
        .flow_valid(word_valid),
        .flow_word(word_data),
        .flow_level(word_level),
        .flow_sof(word_sof),
        .flow_eol(word_eol),
        .flow_pixel(word_pixel)
    );

    ofe_sram_256x128 u_cost_mem [1:0] (
        .clk(clk_core),
        .ce(cost_ce),
        .we(cost_we),
        .addr(cost_addr),
        .wdata(cost_wdata),
        .rdata(cost_rdata)
    );

    // Packer
    ofe_packer u_packer (
        .clk(clk_core),
        .reset(reset),
        .reset_port(reset_port),
        .stall_q(stall_q),
        .word_valid(word_valid),
        .word_data(word_data),
        .word_level(word_level),
        .word_sof(word_sof),
        .word_eol(word_eol),
        .nearly_full(fifo_nearly_full),
        .flow_valid(flow_valid),
        .flow_ready(flow_ready),
        .flow_data(flow_data),
        .flow_level(flow_level),
        .flow_sof(flow_sof),
        .flow_eol(flow_eol)
    );

    // Scan chains are stitched after placement
    assign scan_out = 16'd0;

endmodule
