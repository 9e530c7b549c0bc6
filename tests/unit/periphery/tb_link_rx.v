// Unit bench for the link receiver with an asynchronous rx_clk
`timescale 1ns/1ps
module tb_link_rx;

    reg         clk = 1'b0;
    reg         rx_clk = 1'b0;
    reg         rx_run = 1'b1;
    reg         rst_n = 1'b0;
    reg         rx_rst_n = 1'b0;
    reg         rx_sof = 1'b0;
    reg  [15:0] rx_data = 16'd0;
    wire        rx_ready;
    reg         grant = 1'b0;
    reg         link_stop = 1'b0;
    wire        link_closed;
    reg         writer_clear = 1'b0;
    wire        frame_started;
    wire        frame_parity;
    wire [7:0]  bins_written;
    wire        writer_busy;
    reg         flag_parity = 1'b0;
    reg  [6:0]  flag_bin = 7'd0;
    wire        flag_speech;
    wire        overrun;
    reg         overrun_clear = 1'b0;
    reg         frame_read_valid = 1'b0;
    reg  [7:0]  frame_read_address = 8'd0;
    wire [63:0] frame_read_data;
    wire        bist_fail;
    integer     errors = 0;

    // core 135.168 MHz, rx_clk a little slower than 67.584 MHz and unrelated
    always #3.6991 clk = ~clk;
    initial begin
        #2.3;
        forever begin
            #7.519;
            if (rx_run) rx_clk = ~rx_clk;
        end
    end

    mwf_link_rx dut (
        .rx_clk (rx_clk), .rx_rst_n (rx_rst_n), .rx_sof (rx_sof), .rx_data (rx_data),
        .rx_ready (rx_ready), .clk (clk), .rst_n (rst_n), .grant (grant),
        .link_stop (link_stop), .link_closed (link_closed), .writer_clear (writer_clear),
        .frame_started (frame_started), .frame_parity (frame_parity),
        .bins_written (bins_written), .writer_busy (writer_busy),
        .flag_parity (flag_parity), .flag_bin (flag_bin), .flag_speech (flag_speech),
        .overrun (overrun), .overrun_clear (overrun_clear),
        .frame_read_valid (frame_read_valid), .frame_read_address (frame_read_address),
        .frame_read_data (frame_read_data),
        .bist_enable (1'b0), .bist_request (1'b0), .bist_write (1'b0), .bist_address (8'd0),
        .bist_value (1'b0), .bist_expect (1'b0), .bist_check (1'b0), .bist_fail (bist_fail)
    );

    // frame contents
    function [15:0] word_value(input integer frame_id, input integer index);
        integer mixed;
        begin
            mixed = frame_id * 40503 + index * 32587 + (index >> 3) * 911;
            word_value = mixed[15:0] ^ mixed[31:16];
        end
    endfunction

    function [63:0] sram_word(input integer frame_id, input [7:0] address);
        integer first;
        begin
            first = 8 + 8 * address[7:1] + 4 * address[0];
            sram_word = {word_value(frame_id, first), word_value(frame_id, first + 1),
                         word_value(frame_id, first + 2), word_value(frame_id, first + 3)};
        end
    endfunction

    // core-side events
    integer started = 0;
    reg     started_parity;
    reg     reader_armed = 1'b0;
    always @(posedge clk) begin
        if (frame_started) begin
            started = started + 1;
            started_parity = frame_parity;
        end
    end

    // lane reads: the bins of the frame being received as they are written,
    // plus dummy reads to keep the writer waiting for free cycles
    integer    reader_frame = 0;
    integer    reader_bin = 128;
    reg        reader_word = 1'b0;
    integer    reader_load = 1;
    integer    read_checks = 0;
    reg        issued_valid [0:3];
    reg        issued_check [0:3];
    reg [63:0] issued_expect [0:3];
    integer    stage;
    integer    seed = 7;

    initial begin
        for (stage = 0; stage < 4; stage = stage + 1) begin
            issued_valid[stage] = 1'b0;
            issued_check[stage] = 1'b0;
        end
    end

    always @(posedge clk) begin
        #0.2;
        for (stage = 3; stage > 0; stage = stage - 1) begin
            issued_valid[stage] = issued_valid[stage - 1];
            issued_check[stage] = issued_check[stage - 1];
            issued_expect[stage] = issued_expect[stage - 1];
        end
        if (issued_check[3]) begin
            read_checks = read_checks + 1;
            if (frame_read_data !== issued_expect[3]) begin
                $display("FAIL frame %0d read %h, expected %h", reader_frame, frame_read_data,
                         issued_expect[3]);
                errors = errors + 1;
            end
        end
        issued_valid[0] = 1'b0;
        issued_check[0] = 1'b0;
        if (reader_armed && frame_started) begin
            reader_armed = 1'b0;
            reader_bin = 0;
            reader_word = 1'b0;
        end
        if (reader_bin < 128 && bins_written > reader_bin) begin
            frame_read_valid = 1'b1;
            frame_read_address = {reader_bin[6:0], reader_word};
            issued_valid[0] = 1'b1;
            issued_check[0] = 1'b1;
            issued_expect[0] = sram_word(reader_frame, {reader_bin[6:0], reader_word});
            if (reader_word) begin
                reader_bin = reader_bin + 1;
            end
            reader_word = ~reader_word;
        end else if (($random(seed) & 7) < reader_load) begin
            frame_read_valid = 1'b1;
            frame_read_address = $random(seed);
            issued_valid[0] = 1'b1;
        end else begin
            frame_read_valid = 1'b0;
            frame_read_address = 8'd0;
        end
    end

    // host link: a word is launched 1 ns after an edge and sampled at the next
    task host_word(input sof, input [15:0] data);
        begin
            @(posedge rx_clk);
            #1;
            rx_sof = sof;
            rx_data = data;
        end
    endtask

    task host_idle(input integer cycles);
        integer count;
        begin
            for (count = 0; count < cycles; count = count + 1) begin
                host_word(1'b0, 16'd0);
            end
        end
    endtask

    // words of one frame, cut short after last_word if that is below 1032
    task host_frame(input integer frame_id, input integer last_word);
        integer index;
        begin
            host_word(1'b1, word_value(frame_id, 0));
            // the edge that takes rx_sof lowers rx_ready
            @(posedge rx_clk);
            #0.5;
            if (rx_ready !== 1'b0 && !link_stop) begin
                $display("FAIL rx_ready still high after the edge that took rx_sof");
                errors = errors + 1;
            end
            #0.5;
            rx_sof = 1'b0;
            rx_data = word_value(frame_id, 1);
            for (index = 2; index < 1032 && index < last_word; index = index + 1) begin
                host_word(1'b0, word_value(frame_id, index));
            end
            host_word(1'b0, 16'd0);
        end
    endtask

    // host waits for rx_ready as sampled at a rising edge
    task host_wait_ready;
        integer count;
        begin
            count = 0;
            @(posedge rx_clk);
            while (rx_ready !== 1'b1 && count < 2000) begin
                @(posedge rx_clk);
                count = count + 1;
            end
            if (rx_ready !== 1'b1) begin
                $display("FAIL rx_ready never rose");
                errors = errors + 1;
            end
            #1;
        end
    endtask

    task core_grant;
        begin
            @(posedge clk);
            #0.2 grant = 1'b1;
            @(posedge clk);
            #0.2 grant = 1'b0;
        end
    endtask

    task core_cycles(input integer cycles);
        begin
            repeat (cycles) @(posedge clk);
            #0.2;
        end
    endtask

    // a whole admitted frame: grant, host, lane reads and the flag sets
    task admitted_frame(input integer frame_id, input expected_parity);
        integer bin;
        integer count;
        begin
            core_grant;
            host_wait_ready;
            reader_frame = frame_id;
            reader_armed = 1'b1;
            count = started;
            fork
                host_frame(frame_id, 1032);
            join
            core_cycles(40);
            if (started != count + 1 || started_parity !== expected_parity) begin
                $display("FAIL frame %0d: %0d starts, parity %b", frame_id, started - count, started_parity);
                errors = errors + 1;
            end
            if (bins_written !== 8'd128 || writer_busy !== 1'b0 || reader_bin != 128) begin
                $display("FAIL frame %0d: %0d bins written, busy %b", frame_id, bins_written, writer_busy);
                errors = errors + 1;
            end
            flag_parity = expected_parity;
            for (bin = 0; bin < 128; bin = bin + 1) begin
                flag_bin = bin;
                #0.1;
                if (flag_speech !== ((word_value(frame_id, bin / 16) >> (bin % 16)) & 1)) begin
                    $display("FAIL frame %0d flag of bin %0d", frame_id, bin);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // edge at which rx_ready fell after a stop, then rx_sof at edge fall + delay
    task stop_then_sof(input integer delay, input integer frame_id);
        integer count;
        begin
            core_grant;
            host_wait_ready;
            @(posedge clk);
            #0.2 link_stop = 1'b1;
            count = 0;
            @(posedge rx_clk);
            #0.5;
            while (rx_ready === 1'b1 && count < 100) begin
                @(posedge rx_clk);
                #0.5;
                count = count + 1;
            end
            // just after the falling edge: the n-th word from here is sampled
            // at the falling edge plus n + 1
            #0.5;
            host_idle(delay - 2);
            reader_frame = frame_id;
            reader_armed = 1'b1;
            host_frame(frame_id, 1032);
        end
    endtask

    integer count;
    integer before;

    // a late grant bit: the first synchronizer stage keeps the old toggle
    reg     held_toggle;
    reg     hold_grant_bit = 1'b0;

    always @(posedge rx_clk) begin
        if (hold_grant_bit) begin
            #0.01 dut.u_control_sync.sync_stage1[1] = held_toggle;
        end
    end

    initial begin
        #40;
        if (rx_ready !== 1'b0 || link_closed !== 1'b0 || overrun !== 1'b0 ||
            frame_started !== 1'b0 || bins_written !== 8'd0 || writer_busy !== 1'b0) begin
            $display("FAIL outputs in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        rx_rst_n = 1'b1;
        core_cycles(10);

        // no grant, no rx_ready
        host_idle(20);
        if (rx_ready !== 1'b0) begin
            $display("FAIL rx_ready without a grant");
            errors = errors + 1;
        end

        // two frames, heavy lane reads on the second
        admitted_frame(1, 1'b0);
        reader_load = 4;
        admitted_frame(2, 1'b1);
        reader_load = 1;
        if (overrun !== 1'b0) begin
            $display("FAIL overrun on admitted frames");
            errors = errors + 1;
        end

        // rx_sof without a grant is dropped and sets overrun
        before = started;
        reader_bin = 128;
        host_frame(3, 40);
        core_cycles(40);
        if (overrun !== 1'b1 || started != before || bins_written !== 8'd128) begin
            $display("FAIL unadmitted frame: overrun %b, starts %0d", overrun, started - before);
            errors = errors + 1;
        end
        @(posedge clk);
        #0.2 overrun_clear = 1'b1;
        @(posedge clk);
        #0.2 overrun_clear = 1'b0;
        core_cycles(2);
        if (overrun !== 1'b0) begin
            $display("FAIL overrun not cleared");
            errors = errors + 1;
        end

        // stop with rx_sof on the last edge of the grace window: taken
        before = started;
        stop_then_sof(4, 4);
        core_cycles(40);
        if (started != before + 1 || bins_written !== 8'd128 || overrun !== 1'b0) begin
            $display("FAIL rx_sof in the grace window not taken");
            errors = errors + 1;
        end
        if (link_closed !== 1'b1 || rx_ready !== 1'b0) begin
            $display("FAIL link not closed after a stop");
            errors = errors + 1;
        end
        #0.2 link_stop = 1'b0;
        core_cycles(20);
        if (link_closed !== 1'b0) begin
            $display("FAIL link_closed after the stop ended");
            errors = errors + 1;
        end

        // stop with rx_sof one edge after the window: dropped, grant discarded
        before = started;
        stop_then_sof(5, 5);
        core_cycles(40);
        if (started != before || overrun !== 1'b1 || link_closed !== 1'b1) begin
            $display("FAIL rx_sof after the grace window");
            errors = errors + 1;
        end
        @(posedge clk);
        #0.2 overrun_clear = 1'b1;
        link_stop = 1'b0;
        @(posedge clk);
        #0.2 overrun_clear = 1'b0;
        host_idle(20);
        if (rx_ready !== 1'b0) begin
            $display("FAIL stale grant raised rx_ready after the stop");
            errors = errors + 1;
        end
        admitted_frame(6, 1'b1);

        // rx_clk stopped with rx_ready high: forced low after the timeout
        core_grant;
        host_wait_ready;
        @(negedge rx_clk);
        rx_run = 1'b0;
        @(posedge clk);
        #0.2 link_stop = 1'b1;
        core_cycles(200);
        if (link_closed !== 1'b0 || rx_ready !== 1'b1) begin
            $display("FAIL forced before the timeout");
            errors = errors + 1;
        end
        core_cycles(70);
        if (link_closed !== 1'b1 || rx_ready !== 1'b0) begin
            $display("FAIL not forced after the timeout");
            errors = errors + 1;
        end
        // the stop ends and a new grant comes while rx_clk is still stopped
        link_stop = 1'b0;
        core_grant;
        core_cycles(50);
        if (rx_ready !== 1'b0) begin
            $display("FAIL force released while rx_clk is stopped");
            errors = errors + 1;
        end
        // restart rx_clk: rx_ready must stay low until the receiver has closed
        // and the new grant has gone through
        rx_run = 1'b1;
        count = 0;
        while (rx_ready !== 1'b1 && count < 100) begin
            @(posedge rx_clk);
            #0.5;
            if (rx_ready === 1'b1 && dut.force_low === 1'b1) begin
                $display("FAIL rx_ready high while forced");
                errors = errors + 1;
            end
            count = count + 1;
        end
        if (count < 5 || rx_ready !== 1'b1 || dut.force_low !== 1'b0) begin
            $display("FAIL after rx_clk restart: %0d edges, ready %b", count, rx_ready);
            errors = errors + 1;
        end
        // the pending grant admits one frame
        reader_frame = 7;
        reader_armed = 1'b1;
        before = started;
        host_frame(7, 1032);
        core_cycles(40);
        if (started != before + 1 || bins_written !== 8'd128 || started_parity !== 1'b0) begin
            $display("FAIL frame after rx_clk restart");
            errors = errors + 1;
        end

        // rx_sof inside a frame ends it; the writer gives the frame up
        core_grant;
        host_wait_ready;
        reader_bin = 128;
        before = started;
        host_frame(8, 300);
        host_frame(9, 20);
        core_cycles(40);
        if (started != before + 1 || overrun !== 1'b1 || bins_written !== 8'd128 || writer_busy !== 1'b0) begin
            $display("FAIL rx_sof inside a frame: %0d bins, busy %b", bins_written, writer_busy);
            errors = errors + 1;
        end
        admitted_frame(10, 1'b0);

        // writer clear: parity back to 0, flag sets cleared
        @(posedge clk);
        #0.2 writer_clear = 1'b1;
        @(posedge clk);
        #0.2 writer_clear = 1'b0;
        count = 0;
        for (before = 0; before < 256; before = before + 1) begin
            flag_parity = before[7];
            flag_bin = before[6:0];
            #0.1;
            count = count + flag_speech;
        end
        if (frame_parity !== 1'b0 || count != 0 || bins_written !== 8'd0) begin
            $display("FAIL writer clear");
            errors = errors + 1;
        end
        admitted_frame(11, 1'b0);

        // grant in the core cycle of the stop, its toggle seen one rx_clk edge after the stop
        @(posedge clk);
        #0.2 overrun_clear = 1'b1;
        @(posedge clk);
        #0.2 overrun_clear = 1'b0;
        held_toggle = dut.grant_toggle;
        hold_grant_bit = 1'b1;
        @(posedge clk);
        #0.2 grant = 1'b1;
        link_stop = 1'b1;
        @(posedge clk);
        #0.2 grant = 1'b0;
        if (dut.grant_toggle === held_toggle || dut.stop_request !== 1'b1) begin
            $display("FAIL grant and stop not issued at one edge");
            errors = errors + 1;
        end
        wait (dut.u_control_sync.sync_stage1[0] === 1'b1);
        #1;
        hold_grant_bit = 1'b0;
        @(posedge rx_clk);
        #0.5;
        if (dut.stop_seen !== 1'b1 || dut.grant_seen !== held_toggle) begin
            $display("FAIL stop not seen ahead of the grant");
            errors = errors + 1;
        end
        @(posedge rx_clk);
        #0.5;
        if (dut.grant_seen === held_toggle) begin
            $display("FAIL grant not seen one edge after the stop");
            errors = errors + 1;
        end
        count = 0;
        while (link_closed !== 1'b1 && count < 100) begin
            core_cycles(1);
            count = count + 1;
        end
        // the stop lasts while BIST runs, which ends with a writer clear
        core_cycles(100);
        @(posedge clk);
        #0.2 writer_clear = 1'b1;
        @(posedge clk);
        #0.2 writer_clear = 1'b0;
        link_stop = 1'b0;
        core_cycles(1);
        core_grant;
        host_wait_ready;
        reader_frame = 12;
        reader_armed = 1'b1;
        before = started;
        host_frame(12, 1032);
        core_cycles(40);
        if (started != before + 1 || overrun !== 1'b0 || bins_written !== 8'd128 ||
            started_parity !== 1'b0) begin
            $display("FAIL frame after a grant at the stop: %0d starts, overrun %b", started - before, overrun);
            errors = errors + 1;
        end

        $display("link in: %0d frames started, %0d lane reads checked", started, read_checks);
        if (errors == 0) begin
            $display("PASS tb_link_rx");
        end else begin
            $display("FAIL tb_link_rx: %0d errors", errors);
        end
        $finish;
    end

endmodule
