// Unit bench for the result bursts on the link pads, port arbitration, clock and reset unit
`timescale 1ns/1ps
module tb_link_tx;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         rx_clk_pad = 1'b0;
    reg         spi_sclk_pad = 1'b0;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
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
    reg         write_valid = 1'b0;
    reg  [7:0]  write_address = 8'd0;
    reg  [31:0] write_data = 32'd0;
    wire        write_ready;
    reg         frame_complete = 1'b0;
    reg         complete_parity = 1'b0;
    reg         result_clear = 1'b0;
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
        .clk (clk), .rst_n (rst_n), .rx_clk_pad (rx_clk_pad), .spi_sclk_pad (spi_sclk_pad),
        .test_mode (test_mode), .soft_reset (soft_reset), .burst_active (burst_active),
        .core_clk (core_clk), .rx_clk (rx_clk), .spi_clk (spi_clk), .div2_clk (div2_clk),
        .tx_clk (tx_clk), .core_rst_n (core_rst_n), .core_hard_rst_n (core_hard_rst_n),
        .rx_rst_n (rx_rst_n), .spi_rst_n (spi_rst_n), .tx_rst_n (tx_rst_n),
        .div2_rst_n (div2_rst_n), .div2_phase (div2_phase), .soft_reset_core (soft_reset_core)
    );

    mwf_link_tx dut (
        .clk (core_clk), .tx_rst_n (tx_rst_n), .div2_clk (div2_clk), .div2_rst_n (div2_rst_n),
        .div2_phase (div2_phase),
        .write_valid (write_valid), .write_address (write_address), .write_data (write_data),
        .write_ready (write_ready), .frame_complete (frame_complete),
        .complete_parity (complete_parity), .result_clear (result_clear),
        .core_reset (soft_reset_core), .result_pending (result_pending), .result_half_busy (result_half_busy),
        .burst_active (burst_active),
        .bist_enable (1'b0), .bist_request (1'b0), .bist_write (1'b0), .bist_address (8'd0),
        .bist_value (1'b0), .bist_expect (1'b0), .bist_check (1'b0), .bist_fail (bist_fail),
        .test_mode (test_mode), .scan_en (scan_en), .scan_out (scan_out),
        .tx_sof (tx_sof), .tx_data (tx_data)
    );

    function [31:0] result_word(input parity, input [6:0] bin);
        result_word = {parity, bin, 8'h11, ~parity, ~bin, 8'h22 ^ {1'b0, bin}};
    endfunction

    // host: one word per tx_clk, taken mid-period
    integer host_words = 0;
    integer host_frames = 0;
    integer frame_word = -1;
    reg     host_parity = 1'b0;
    reg     host_check = 1'b1;

    always @(negedge tx_clk) begin
        if (host_check && !test_mode && rst_n) begin
            if (tx_sof) begin
                if (frame_word >= 0 && frame_word < 256) begin
                    $display("FAIL tx_sof inside a burst at word %0d", frame_word);
                    errors = errors + 1;
                end
                frame_word = 0;
            end
            if (frame_word >= 0 && frame_word < 256) begin
                if (tx_data !== (frame_word[0] ? result_word(host_parity, frame_word >> 1) & 16'hffff
                                               : result_word(host_parity, frame_word >> 1) >> 16)) begin
                    $display("FAIL word %0d of frame %0d: %h", frame_word, host_frames, tx_data);
                    errors = errors + 1;
                end
                host_words = host_words + 1;
                frame_word = frame_word + 1;
                if (frame_word == 256) begin
                    host_frames = host_frames + 1;
                    host_parity = ~host_parity;
                end
            end else if (tx_data !== 16'd0 || tx_sof !== 1'b0) begin
                $display("FAIL link not idle between bursts: %h", tx_data);
                errors = errors + 1;
            end
        end
    end

    // the pads only change right at a rising edge of tx_clk
    realtime last_tx_edge = 0.0;
    always @(posedge tx_clk) last_tx_edge = $realtime;
    integer pad_changes = 0;
    always @(tx_data or tx_sof) begin
        pad_changes = pad_changes + 1;
        if (!test_mode && rst_n && ($realtime - last_tx_edge) > 0.5) begin
            $display("FAIL tx pads changed %0.3f ns after tx_clk", $realtime - last_tx_edge);
            errors = errors + 1;
        end
    end

    // port arbitration: reads four cycles apart, writes wait at most two cycles
    integer last_read_cycle = -100;
    integer cycle = 0;
    integer wait_cycles = 0;
    integer max_wait = 0;
    always @(posedge core_clk) begin
        cycle = cycle + 1;
        if (dut.port_request && !dut.port_write) begin
            if (dut.active && dut.count > 4 && cycle - last_read_cycle != 4) begin
                $display("FAIL read spacing %0d", cycle - last_read_cycle);
                errors = errors + 1;
            end
            last_read_cycle = cycle;
        end
        if (write_valid && !write_ready) begin
            wait_cycles = wait_cycles + 1;
        end else begin
            wait_cycles = 0;
        end
        if (wait_cycles > max_wait) max_wait = wait_cycles;
    end

    // mixer side: one result per cycle, held while the port refuses
    task write_frame(input parity);
        integer bin;
        begin
            for (bin = 0; bin < 128; bin = bin + 1) begin
                @(posedge core_clk);
                #0.2;
                write_valid = 1'b1;
                write_address = {parity, bin[6:0]};
                write_data = result_word(parity, bin);
                @(posedge core_clk);
                while (!write_ready) @(posedge core_clk);
                #0.2 write_valid = 1'b0;
            end
            @(posedge core_clk);
            #0.2;
            frame_complete = 1'b1;
            complete_parity = parity;
            @(posedge core_clk);
            #0.2 frame_complete = 1'b0;
        end
    endtask

    integer wait_count;

    initial begin
        #100 rst_n = 1'b1;
        repeat (6) @(posedge core_clk);
        if (core_rst_n !== 1'b1 || tx_rst_n !== 1'b1 || div2_rst_n !== 1'b1 || rx_rst_n !== 1'b1) begin
            $display("FAIL resets not released");
            errors = errors + 1;
        end
        if (tx_sof !== 1'b0 || tx_data !== 16'd0 || burst_active !== 1'b0 || result_pending !== 1'b0) begin
            $display("FAIL outputs after reset");
            errors = errors + 1;
        end

        // two frames: the second is written while the first is sent
        write_frame(1'b0);
        if (result_half_busy !== 2'b01) begin
            $display("FAIL half busy %b", result_half_busy);
            errors = errors + 1;
        end
        repeat (20) @(posedge core_clk);
        write_frame(1'b1);
        wait_count = 0;
        while (host_frames < 2 && wait_count < 3000) begin
            @(posedge core_clk);
            wait_count = wait_count + 1;
        end
        repeat (8) @(posedge core_clk);
        if (host_frames != 2 || host_words != 512) begin
            $display("FAIL %0d frames, %0d words", host_frames, host_words);
            errors = errors + 1;
        end
        if (pad_changes < 500) begin
            $display("FAIL only %0d pad changes seen", pad_changes);
            errors = errors + 1;
        end
        if (max_wait > 2) begin
            $display("FAIL a write waited %0d cycles", max_wait);
            errors = errors + 1;
        end
        if (result_pending !== 1'b0 || burst_active !== 1'b0) begin
            $display("FAIL still pending after both bursts");
            errors = errors + 1;
        end

        // soft reset mid-burst: the burst completes, then the transmitter resets
        write_frame(1'b0);
        repeat (100) @(posedge core_clk);
        #0.2 soft_reset = 1'b1;
        repeat (4) @(posedge core_clk);
        if (core_rst_n !== 1'b0 || rx_rst_n !== 1'b0) begin
            $display("FAIL soft reset did not reach core and receive domains");
            errors = errors + 1;
        end
        if (tx_rst_n !== 1'b1) begin
            $display("FAIL transmitter reset during a burst");
            errors = errors + 1;
        end
        wait_count = 0;
        while (host_frames < 3 && wait_count < 3000) begin
            @(posedge core_clk);
            wait_count = wait_count + 1;
        end
        repeat (6) @(posedge core_clk);
        if (host_frames != 3 || tx_rst_n !== 1'b0 || div2_rst_n !== 1'b0) begin
            $display("FAIL burst not completed before the transmitter reset");
            errors = errors + 1;
        end
        #0.2 soft_reset = 1'b0;
        repeat (10) @(posedge core_clk);
        if (tx_rst_n !== 1'b1 || core_rst_n !== 1'b1 || core_hard_rst_n !== 1'b1) begin
            $display("FAIL resets not released after soft reset");
            errors = errors + 1;
        end

        // after the reset the next burst has parity 0 again
        host_parity = 1'b0;
        write_frame(1'b0);
        wait_count = 0;
        while (host_frames < 4 && wait_count < 3000) begin
            @(posedge core_clk);
            wait_count = wait_count + 1;
        end
        if (host_frames != 4) begin
            $display("FAIL no burst after soft reset");
            errors = errors + 1;
        end

        // test mode: clocks from clk, raw resets, scan outputs on tx_data
        host_check = 1'b0;
        test_mode = 1'b1;
        #1;
        if (rx_clk !== clk || spi_clk !== clk || div2_clk !== clk) begin
            $display("FAIL test clock muxes");
            errors = errors + 1;
        end
        scan_en = 1'b1;
        force dut.tx_data_reg = 16'ha5a5;
        #1;
        if (tx_data !== 16'h0000) begin
            $display("FAIL scan mux: %h", tx_data);
            errors = errors + 1;
        end
        scan_en = 1'b0;
        #1;
        if (tx_data !== 16'ha5a5) begin
            $display("FAIL functional path in test mode: %h", tx_data);
            errors = errors + 1;
        end
        release dut.tx_data_reg;
        rst_n = 1'b0;
        #1;
        if (core_rst_n !== 1'b0 || tx_rst_n !== 1'b0 || rx_rst_n !== 1'b0 || div2_rst_n !== 1'b0) begin
            $display("FAIL test mode resets");
            errors = errors + 1;
        end
        #10 rst_n = 1'b1;
        #1;
        if (core_rst_n !== 1'b1 || tx_rst_n !== 1'b1 || rx_rst_n !== 1'b1 || div2_rst_n !== 1'b1) begin
            $display("FAIL test mode reset bypass");
            errors = errors + 1;
        end

        $display("link out: %0d frames, %0d words, longest write wait %0d cycles", host_frames, host_words, max_wait);
        if (errors == 0) begin
            $display("PASS tb_link_tx");
        end else begin
            $display("FAIL tb_link_tx: %0d errors", errors);
        end
        $finish;
    end

endmodule
