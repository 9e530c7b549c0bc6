// Unit bench for the result path (mixer, transmitter, clock and reset unit) under a soft reset during a burst
`timescale 1ns/1ps
module tb_result_path;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         rx_clk_pad = 1'b0;
    reg         soft_reset = 1'b0;
    wire        burst_active;
    wire        core_clk;
    wire        rx_clk;
    wire        spi_clk;
    wire        div2_clk;
    wire        div2_phase;
    wire        tx_clk;
    wire        core_rst_n;
    wire        core_hard_rst_n;
    wire        rx_rst_n;
    wire        spi_rst_n;
    wire        tx_rst_n;
    wire        div2_rst_n;
    wire        soft_reset_core;
    reg         y_valid = 1'b0;
    reg  [47:0] y_entry = 48'd0;
    reg  [6:0]  y_bin = 7'd0;
    reg         y_parity = 1'b0;
    wire        write_valid;
    wire [7:0]  write_address;
    wire [31:0] write_data;
    wire        write_ready;
    wire        frame_complete;
    wire        complete_parity;
    wire        result_pending;
    wire [1:0]  result_half_busy;
    wire        bist_fail;
    wire [15:0] scan_out;
    wire        tx_sof;
    wire [15:0] tx_data;
    integer     errors = 0;

    always #3.6991 clk = ~clk;
    always #7.9 rx_clk_pad = ~rx_clk_pad;

    mwf_clock_reset u_clock_reset (
        .clk (clk), .rst_n (rst_n), .rx_clk_pad (rx_clk_pad), .spi_sclk_pad (1'b0),
        .test_mode (1'b0), .soft_reset (soft_reset), .burst_active (burst_active),
        .core_clk (core_clk), .rx_clk (rx_clk), .spi_clk (spi_clk), .div2_clk (div2_clk),
        .tx_clk (tx_clk), .core_rst_n (core_rst_n), .core_hard_rst_n (core_hard_rst_n),
        .rx_rst_n (rx_rst_n), .spi_rst_n (spi_rst_n), .tx_rst_n (tx_rst_n),
        .div2_rst_n (div2_rst_n), .div2_phase (div2_phase), .soft_reset_core (soft_reset_core)
    );

    // The mixer's reset is held off at a soft reset until the bench has
    // cleared some of its output bits, to model a clear that reaches the
    // registers at different times.
    reg  mixer_hold_off = 1'b0;
    wire mixer_rst_n = core_rst_n | mixer_hold_off;

    mwf_mixer #(.LANES(1)) u_mixer (
        .clk (core_clk), .rst_n (mixer_rst_n),
        .y_valid (y_valid), .y_entry (y_entry), .y_bin (y_bin), .y_parity (y_parity),
        .write_valid (write_valid), .write_address (write_address), .write_data (write_data),
        .write_ready (write_ready), .frame_complete (frame_complete),
        .complete_parity (complete_parity), .result_clear (1'b0)
    );

    mwf_link_tx u_link_tx (
        .clk (core_clk), .tx_rst_n (tx_rst_n), .div2_clk (div2_clk), .div2_rst_n (div2_rst_n),
        .div2_phase (div2_phase),
        .write_valid (write_valid), .write_address (write_address), .write_data (write_data),
        .write_ready (write_ready), .frame_complete (frame_complete),
        .complete_parity (complete_parity), .result_clear (1'b0),
        .core_reset (soft_reset_core), .result_pending (result_pending),
        .result_half_busy (result_half_busy), .burst_active (burst_active),
        .bist_enable (1'b0), .bist_request (1'b0), .bist_write (1'b0), .bist_address (8'd0),
        .bist_value (1'b0), .bist_expect (1'b0), .bist_check (1'b0), .bist_fail (bist_fail),
        .test_mode (1'b0), .scan_en (1'b0), .scan_out (scan_out),
        .tx_sof (tx_sof), .tx_data (tx_data)
    );

    // Y entries with exponent 132 give the mantissas as samples
    function [15:0] sample_real(input integer frame_id, input integer bin);
        sample_real = 16'd1000 + frame_id * 16'd300 + bin;
    endfunction

    function [15:0] sample_imag(input integer frame_id, input integer bin);
        sample_imag = 16'd0 - (16'd2000 + frame_id * 16'd300 + bin);
    endfunction

    function [47:0] entry(input integer frame_id, input integer bin);
        reg [15:0] real_part;
        reg [15:0] imag_part;
        begin
            real_part = sample_real(frame_id, bin);
            imag_part = sample_imag(frame_id, bin);
            entry = {8'd132, {4{real_part[15]}}, real_part, {4{imag_part[15]}}, imag_part};
        end
    endfunction

    // host: one word per tx_clk, taken mid-period, checked against the frame
    // of the burst
    integer burst_frame = 0;
    integer frame_word = -1;
    integer words_checked = 0;
    integer bursts = 0;
    reg     host_check = 1'b0;
    reg [15:0] expected;

    always @(negedge tx_clk) begin
        if (host_check) begin
            if (tx_sof) begin
                frame_word = 0;
                bursts = bursts + 1;
            end
            if (frame_word >= 0 && frame_word < 256) begin
                expected = frame_word[0] ? sample_imag(burst_frame, frame_word >> 1)
                                         : sample_real(burst_frame, frame_word >> 1);
                if (tx_data !== expected) begin
                    $display("FAIL word %0d of the burst: %h, expected %h", frame_word, tx_data, expected);
                    errors = errors + 1;
                end
                words_checked = words_checked + 1;
                frame_word = frame_word + 1;
            end
        end
    end

    // lane side: one result every spacing cycles
    task send_frame(input integer frame_id, input parity, input integer bins, input integer spacing);
        integer bin;
        begin
            for (bin = 0; bin < bins; bin = bin + 1) begin
                @(posedge core_clk);
                #0.2;
                y_valid = 1'b1;
                y_entry = entry(frame_id, bin);
                y_bin = bin;
                y_parity = parity;
                @(posedge core_clk);
                #0.2;
                y_valid = 1'b0;
                y_entry = 48'd0;
                y_bin = 7'd0;
                y_parity = 1'b0;
                repeat (spacing - 2) @(posedge core_clk);
            end
        end
    endtask

    // staggered clear: address bit 7 and the low data half first, then at
    // the first clk edge after them the rest of the mixer
    reg     stagger_armed = 1'b0;
    integer hits = 0;

    always @(negedge core_rst_n) begin
        if (stagger_armed) begin
            stagger_armed = 1'b0;
            #0.3;
            u_mixer.output_address = u_mixer.output_address & 8'h7f;
            u_mixer.output_data = u_mixer.output_data & 32'hffff0000;
            @(posedge core_clk);
            if (u_mixer.output_valid === 1'b1) begin
                hits = hits + 1;
            end
            #0.3 mixer_hold_off = 1'b0;
        end
    end

    // One trial: frame 0 (parity 0) is sent as a burst while frame 1
    // (parity 1) comes from the lanes, and the soft reset is written a
    // number of cycles after frame 1's bin 40 has entered the mixer.
    task trial(input integer offset, input real phase);
        integer wait_count;
        begin
            rst_n = 1'b0;
            mixer_hold_off = 1'b0;
            soft_reset = 1'b0;
            host_check = 1'b0;
            #50 rst_n = 1'b1;
            repeat (8) @(posedge core_clk);
            #0.2 mixer_hold_off = 1'b1;
            burst_frame = 0;
            frame_word = -1;
            host_check = 1'b1;
            bursts = 0;
            words_checked = 0;
            send_frame(0, 1'b0, 128, 4);
            fork
                send_frame(1, 1'b1, 100, 3);
                begin
                    repeat (3 * 40 + offset) @(posedge core_clk);
                    #(phase);
                    if (burst_active !== 1'b1) begin
                        $display("FAIL trial %0d: no burst at the soft reset", offset);
                        errors = errors + 1;
                    end
                    stagger_armed = 1'b1;
                    soft_reset = 1'b1;
                end
            join
            wait_count = 0;
            while ((burst_active === 1'b1 || frame_word < 256) && wait_count < 2000) begin
                @(posedge core_clk);
                wait_count = wait_count + 1;
            end
            repeat (40) @(posedge core_clk);
            if (bursts != 1 || words_checked != 256 || tx_rst_n !== 1'b0 || result_pending !== 1'b0) begin
                $display("FAIL trial %0d: %0d bursts, %0d words, transmitter reset %b", offset, bursts,
                         words_checked, !tx_rst_n);
                errors = errors + 1;
            end
            soft_reset = 1'b0;
            repeat (10) @(posedge core_clk);
        end
    endtask

    integer offset;

    initial begin
        for (offset = 0; offset < 8; offset = offset + 1) begin
            trial(offset, 1.0);
            trial(offset, 4.5);
        end
        // at least one trial must have met a write at the clear
        if (hits == 0) begin
            $display("FAIL no trial had a write at the edge inside the clear");
            errors = errors + 1;
        end
        $display("result path: 16 soft resets in a burst, %0d with a write at the edge inside the clear", hits);
        if (errors == 0) begin
            $display("PASS tb_result_path");
        end else begin
            $display("FAIL tb_result_path: %0d errors", errors);
        end
        $finish;
    end

endmodule
