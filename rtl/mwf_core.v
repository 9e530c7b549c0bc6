// Everything below the pads: clocks and resets, links, sequencer, lanes, banks and BIST.
// The lanes' idle buses are zero, so they are combined by OR toward the frame
// SRAM and the reciprocal unit, while every bank port sees every lane's bank
// buses and decodes its own bank. Read data, frame data and reciprocal results
// go back to all lanes.
module mwf_core #(
    parameter LANES = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        rx_clk,
    input  wire        rx_sof,
    input  wire [15:0] rx_data,
    output wire        rx_ready,
    output wire        tx_clk,
    output wire        tx_sof,
    output wire [15:0] tx_data,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso
);

    // clocks and resets
    wire core_clk;
    wire rx_domain_clk;
    wire spi_clk;
    wire div2_clk;
    wire div2_phase;
    wire core_rst_n;
    wire core_hard_rst_n;
    wire rx_rst_n;
    wire spi_rst_n;
    wire tx_rst_n;
    wire div2_rst_n;
    wire soft_reset;
    wire soft_reset_core;
    wire burst_active;

    mwf_clock_reset u_clock_reset (
        .clk             (clk),
        .rst_n           (rst_n),
        .rx_clk_pad      (rx_clk),
        .spi_sclk_pad    (spi_sclk),
        .test_mode       (test_mode),
        .soft_reset      (soft_reset),
        .burst_active    (burst_active),
        .core_clk        (core_clk),
        .rx_clk          (rx_domain_clk),
        .spi_clk         (spi_clk),
        .div2_clk        (div2_clk),
        .div2_phase      (div2_phase),
        .tx_clk          (tx_clk),
        .core_rst_n      (core_rst_n),
        .core_hard_rst_n (core_hard_rst_n),
        .rx_rst_n        (rx_rst_n),
        .spi_rst_n       (spi_rst_n),
        .tx_rst_n        (tx_rst_n),
        .div2_rst_n      (div2_rst_n),
        .soft_reset_core (soft_reset_core)
    );

    // control and status
    wire [335:0] params_even;
    wire [335:0] params_odd;
    wire         bist_request;
    wire         overrun_clear;
    wire         overrun;
    wire         busy;
    wire         state_init;
    wire         state_bist;
    wire         bist_start;
    wire         bist_done;
    wire         bist_running;
    wire [11:0]  bist_result;
    wire [11:0]  bist_fail;

    // frame and dispatch
    wire             frame_started;
    wire             frame_parity;
    wire [7:0]       bins_written;
    wire             writer_busy;
    wire             flag_parity;
    wire [6:0]       flag_bin;
    wire             flag_speech;
    wire             grant;
    wire             link_stop;
    wire             link_closed;
    wire             writer_clear;
    wire             init_valid;
    wire [7:0]       init_address;
    wire [LANES-1:0] period_start;
    wire [LANES-1:0] start_valid;
    wire [6:0]       start_bin;
    wire             start_parity;
    wire             start_speech;
    wire [LANES-1:0] lanes_busy;

    // result side
    wire         result_pending;
    wire [1:0]   result_half_busy;
    wire         result_clear;
    wire         result_write_valid;
    wire [7:0]   result_write_address;
    wire [31:0]  result_write_data;
    wire         result_write_ready;
    wire         frame_complete;
    wire         complete_parity;

    // mbist bus
    wire         bist_enable;
    wire         bist_access;
    wire         bist_write;
    wire [7:0]   bist_address;
    wire         bist_value;
    wire         bist_expect;
    wire         bist_check;

    // BIST_DONE holds from the end of a BIST until the next request is taken
    reg bist_done_flag;
    reg state_bist_seen;

    // BIST_RUN is registered before its synchronizer, so the OR cannot glitch into it
    reg status_bist;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_bist <= 1'b0;
        end else begin
            status_bist <= state_bist | bist_running;
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_done_flag  <= 1'b0;
            state_bist_seen <= 1'b0;
        end else begin
            state_bist_seen <= state_bist;
            if (bist_done) begin
                bist_done_flag <= 1'b1;
            end else if (state_bist && !state_bist_seen) begin
                bist_done_flag <= 1'b0;
            end
        end
    end

    mwf_spi_regs #(
        .LANES (LANES)
    ) u_spi (
        .spi_clk        (spi_clk),
        .spi_rst_n      (spi_rst_n),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .clk            (core_clk),
        .core_rst_n     (core_hard_rst_n),
        .frame_started  (frame_started),
        .frame_parity   (frame_parity),
        .params_even    (params_even),
        .params_odd     (params_odd),
        .soft_reset     (soft_reset),
        .bist_request   (bist_request),
        .overrun_clear  (overrun_clear),
        .busy           (busy),
        .overrun        (overrun),
        .state_init     (state_init),
        .state_bist     (status_bist),
        .bist_done_flag (bist_done_flag),
        .bist_result    (bist_result)
    );

    // lane buses
    wire [LANES-1:0]    lane_bank_read_valid;
    wire [4*LANES-1:0]  lane_bank_read_bank;
    wire [8*LANES-1:0]  lane_bank_read_address;
    wire [LANES-1:0]    lane_bank_write_valid;
    wire [4*LANES-1:0]  lane_bank_write_bank;
    wire [8*LANES-1:0]  lane_bank_write_address;
    wire [48*LANES-1:0] lane_bank_write_data;
    wire [LANES-1:0]    lane_frame_read_valid;
    wire [8*LANES-1:0]  lane_frame_read_address;
    wire [LANES-1:0]    lane_recip_valid;
    wire [48*LANES-1:0] lane_recip_operand;
    wire [LANES-1:0]    lane_y_valid;
    wire [48*LANES-1:0] lane_y_entry;
    wire [7*LANES-1:0]  lane_y_bin;
    wire [LANES-1:0]    lane_y_parity;
    wire [479:0]        bank_read_data;
    wire [63:0]         frame_read_data;
    wire [47:0]         recip_result;

    // OR of the lanes' idle-zero buses
    reg         frame_read_valid;
    reg  [7:0]  frame_read_address;
    reg         recip_valid;
    reg  [47:0] recip_operand;
    integer     lane_index;

    always @(*) begin
        frame_read_valid   = 1'b0;
        frame_read_address = 8'd0;
        recip_valid        = 1'b0;
        recip_operand      = 48'd0;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            frame_read_valid   = frame_read_valid | lane_frame_read_valid[lane_index];
            frame_read_address = frame_read_address | lane_frame_read_address[8*lane_index +: 8];
            recip_valid        = recip_valid | lane_recip_valid[lane_index];
            recip_operand      = recip_operand | lane_recip_operand[48*lane_index +: 48];
        end
    end

    // link receiver
    mwf_link_rx u_link_rx (
        .rx_clk             (rx_domain_clk),
        .rx_rst_n           (rx_rst_n),
        .rx_sof             (rx_sof),
        .rx_data            (rx_data),
        .rx_ready           (rx_ready),
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .grant              (grant),
        .link_stop          (link_stop),
        .link_closed        (link_closed),
        .writer_clear       (writer_clear),
        .frame_started      (frame_started),
        .frame_parity       (frame_parity),
        .bins_written       (bins_written),
        .writer_busy        (writer_busy),
        .flag_parity        (flag_parity),
        .flag_bin           (flag_bin),
        .flag_speech        (flag_speech),
        .overrun            (overrun),
        .overrun_clear      (overrun_clear),
        .frame_read_valid   (frame_read_valid),
        .frame_read_address (frame_read_address),
        .frame_read_data    (frame_read_data),
        .bist_enable        (bist_enable),
        .bist_request       (bist_access),
        .bist_write         (bist_write),
        .bist_address       (bist_address),
        .bist_value         (bist_value),
        .bist_expect        (bist_expect),
        .bist_check         (bist_check),
        .bist_fail          (bist_fail[10])
    );

    // sequencer
    mwf_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .period_start     (period_start),
        .start_valid      (start_valid),
        .start_bin        (start_bin),
        .start_parity     (start_parity),
        .start_speech     (start_speech),
        .frame_started    (frame_started),
        .frame_parity     (frame_parity),
        .bins_written     (bins_written),
        .writer_busy      (writer_busy),
        .flag_parity      (flag_parity),
        .flag_bin         (flag_bin),
        .flag_speech      (flag_speech),
        .grant            (grant),
        .link_stop        (link_stop),
        .link_closed      (link_closed),
        .writer_clear     (writer_clear),
        .init_valid       (init_valid),
        .init_address     (init_address),
        .lanes_busy       (lanes_busy),
        .result_pending   (result_pending),
        .result_half_busy (result_half_busy),
        .result_clear     (result_clear),
        .bist_request     (bist_request),
        .bist_start       (bist_start),
        .bist_done        (bist_done),
        .state_init       (state_init),
        .state_bist       (state_bist),
        .busy             (busy)
    );

    // lanes
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            mwf_cmac_lane #(
                .LANE  (lane),
                .LANES (LANES)
            ) u_lane (
                .clk                (core_clk),
                .rst_n              (core_rst_n),
                .period_start       (period_start[lane]),
                .start_valid        (start_valid[lane]),
                .start_bin          (start_bin),
                .start_parity       (start_parity),
                .start_speech       (start_speech),
                .params_even        (params_even),
                .params_odd         (params_odd),
                .bank_read_valid    (lane_bank_read_valid[lane]),
                .bank_read_bank     (lane_bank_read_bank[4*lane +: 4]),
                .bank_read_address  (lane_bank_read_address[8*lane +: 8]),
                .bank_write_valid   (lane_bank_write_valid[lane]),
                .bank_write_bank    (lane_bank_write_bank[4*lane +: 4]),
                .bank_write_address (lane_bank_write_address[8*lane +: 8]),
                .bank_write_data    (lane_bank_write_data[48*lane +: 48]),
                .bank_read_data     (bank_read_data),
                .frame_read_valid   (lane_frame_read_valid[lane]),
                .frame_read_address (lane_frame_read_address[8*lane +: 8]),
                .frame_read_data    (frame_read_data),
                .recip_valid        (lane_recip_valid[lane]),
                .recip_operand      (lane_recip_operand[48*lane +: 48]),
                .recip_result       (recip_result),
                .y_valid            (lane_y_valid[lane]),
                .y_entry            (lane_y_entry[48*lane +: 48]),
                .y_bin              (lane_y_bin[7*lane +: 7]),
                .y_parity           (lane_y_parity[lane]),
                .busy               (lanes_busy[lane])
            );
        end
    endgenerate

    // shared reciprocal
    mwf_reciprocal u_reciprocal (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .operand_valid (recip_valid),
        .operand       (recip_operand),
        .result        (recip_result)
    );

    // matrix banks
    genvar bank;
    generate
        for (bank = 0; bank < 10; bank = bank + 1) begin : g_bank
            mwf_bank_port #(
                .BANK  (bank),
                .LANES (LANES)
            ) u_bank (
                .clk                (core_clk),
                .rst_n              (core_rst_n),
                .lane_read_valid    (lane_bank_read_valid),
                .lane_read_bank     (lane_bank_read_bank),
                .lane_read_address  (lane_bank_read_address),
                .lane_write_valid   (lane_bank_write_valid),
                .lane_write_bank    (lane_bank_write_bank),
                .lane_write_address (lane_bank_write_address),
                .lane_write_data    (lane_bank_write_data),
                .init_valid         (init_valid),
                .init_address       (init_address),
                .read_data          (bank_read_data[48*bank +: 48]),
                .bist_enable        (bist_enable),
                .bist_request       (bist_access),
                .bist_write         (bist_write),
                .bist_address       (bist_address),
                .bist_value         (bist_value),
                .bist_expect        (bist_expect),
                .bist_check         (bist_check),
                .bist_fail          (bist_fail[bank])
            );
        end
    endgenerate

    // output mixer
    mwf_mixer #(
        .LANES (LANES)
    ) u_mixer (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .y_valid         (lane_y_valid),
        .y_entry         (lane_y_entry),
        .y_bin           (lane_y_bin),
        .y_parity        (lane_y_parity),
        .write_valid     (result_write_valid),
        .write_address   (result_write_address),
        .write_data      (result_write_data),
        .write_ready     (result_write_ready),
        .frame_complete  (frame_complete),
        .complete_parity (complete_parity),
        .result_clear    (result_clear)
    );

    // link transmitter
    // The scan chain ends stay open here, since tx_data already leaves through
    // the transmitter's own scan mux and scan insertion reconnects the ends.
    wire [15:0] scan_out_unused;

    mwf_link_tx u_link_tx (
        .clk              (core_clk),
        .tx_rst_n         (tx_rst_n),
        .div2_clk         (div2_clk),
        .div2_rst_n       (div2_rst_n),
        .div2_phase       (div2_phase),
        .write_valid      (result_write_valid),
        .write_address    (result_write_address),
        .write_data       (result_write_data),
        .write_ready      (result_write_ready),
        .frame_complete   (frame_complete),
        .complete_parity  (complete_parity),
        .result_clear     (result_clear),
        .core_reset       (soft_reset_core),
        .result_pending   (result_pending),
        .result_half_busy (result_half_busy),
        .burst_active     (burst_active),
        .bist_enable      (bist_enable),
        .bist_request     (bist_access),
        .bist_write       (bist_write),
        .bist_address     (bist_address),
        .bist_value       (bist_value),
        .bist_expect      (bist_expect),
        .bist_check       (bist_check),
        .bist_fail        (bist_fail[11]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_out         (scan_out_unused),
        .tx_sof           (tx_sof),
        .tx_data          (tx_data)
    );

    // memory BIST
    mwf_mbist u_mbist (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .start        (bist_start),
        .done         (bist_done),
        .running      (bist_running),
        .bist_enable  (bist_enable),
        .bist_request (bist_access),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_value   (bist_value),
        .bist_expect  (bist_expect),
        .bist_check   (bist_check),
        .fail         (bist_fail),
        .result       (bist_result)
    );

endmodule
