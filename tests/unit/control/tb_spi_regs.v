// Unit bench for mwf_spi_regs: SPI protocol, registers, handshake and parameter sets
`timescale 1ns/1ps
module tb_spi_regs;

    parameter LANES = 2;
    parameter CASE_FILE = "param_cases.hex";
    parameter CASE_COUNT = 24;

    localparam real CORE_PERIOD = 7.3982;

    reg          clk;
    reg          rst_n;
    reg          core_rst_n;
    reg          spi_sclk;
    reg          spi_cs_n;
    reg          spi_mosi;
    wire         spi_miso;
    reg          frame_started;
    reg          frame_parity;
    wire [335:0] params_even;
    wire [335:0] params_odd;
    wire         soft_reset;
    wire         bist_request;
    wire         overrun_clear;
    reg          busy;
    reg          overrun;
    reg          state_init;
    reg          state_bist;
    reg          bist_done_flag;
    reg  [11:0]  bist_result;

    mwf_spi_regs #(
        .LANES (LANES)
    ) dut (
        .spi_clk        (spi_sclk),
        .spi_rst_n      (rst_n),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .clk            (clk),
        .core_rst_n     (core_rst_n),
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
        .state_bist     (state_bist),
        .bist_done_flag (bist_done_flag),
        .bist_result    (bist_result)
    );

    initial clk = 1'b0;
    always #(CORE_PERIOD / 2.0) clk = ~clk;

    // check groups
    integer errors_reset;
    integer errors_readback;
    integer errors_ctrl;
    integer errors_status;
    integer errors_cut;
    integer errors_miso;
    integer errors_derive;
    integer errors_timing;

    // pulse counters
    integer bist_pulses;
    integer clear_pulses;

    always @(posedge clk) begin
        if (bist_request) begin
            bist_pulses = bist_pulses + 1;
        end
        if (overrun_clear) begin
            clear_pulses = clear_pulses + 1;
        end
    end

    // miso may only move just after a rising edge, or when spi_cs_n rises
    realtime last_rise;
    realtime last_select;

    always @(posedge spi_sclk) begin
        last_rise = $realtime;
    end

    always @(spi_cs_n) begin
        last_select = $realtime;
    end

    always @(spi_miso) begin
        if (($realtime - last_rise > 1.0) && ($realtime - last_select > 1.0)) begin
            errors_miso = errors_miso + 1;
            $display("ERROR miso moved at %0t away from a rising edge", $realtime);
        end
    end

    // one SPI transaction of up to 25 edges at 10 MHz
    realtime edge25_time;
    reg      miso_outside;

    task spi_transaction;
        input         read;
        input  [6:0]  address;
        input  [15:0] data;
        input  integer edges;
        output [15:0] read_data;
        reg    [24:0] frame;
        integer       index;
        begin
            frame = {read, address, 1'b0, data};
            read_data = 16'd0;
            miso_outside = 1'b0;
            spi_cs_n = 1'b0;
            #50;
            for (index = 1; index <= edges; index = index + 1) begin
                spi_mosi = read ? ((index <= 8) ? frame[25 - index] : 1'b1) : frame[25 - index];
                #49;
                if (index >= 10) begin
                    read_data[25 - index] = spi_miso;
                end else if (spi_miso !== 1'b0) begin
                    miso_outside = 1'b1;
                end
                #1;
                spi_sclk = 1'b1;
                if (index == 25) begin
                    edge25_time = $realtime;
                end
                #50;
                spi_sclk = 1'b0;
            end
            #49;
            if ((edges == 25) && (spi_miso !== 1'b0)) begin
                miso_outside = 1'b1;
            end
            spi_mosi = 1'b0;
            spi_cs_n = 1'b1;
            #1;
            if (spi_miso !== 1'b0) begin
                miso_outside = 1'b1;
            end
            #150;
            if (miso_outside) begin
                errors_miso = errors_miso + 1;
                $display("ERROR miso not 0 outside read data (address %h)", address);
            end
        end
    endtask

    task spi_write;
        input [6:0]  address;
        input [15:0] data;
        reg   [15:0] unused;
        begin
            spi_transaction(1'b0, address, data, 25, unused);
        end
    endtask

    task spi_read_check;
        input [6:0]  address;
        input [15:0] expected;
        output       mismatch;
        reg   [15:0] value;
        begin
            spi_transaction(1'b1, address, 16'h0000, 25, value);
            mismatch = (value !== expected);
            if (mismatch) begin
                $display("ERROR read of %h gave %h, expected %h", address, value, expected);
            end
        end
    endtask

    // parameter cases from the model
    reg [383:0] cases [0:CASE_COUNT-1];

    initial begin
        $readmemh(CASE_FILE, cases);
    end

    // frame start driven at a given time after edge 25, or on the load cycle
    reg      start_armed;
    reg      start_on_load;
    reg      start_parity;
    realtime start_delay;

    always @(posedge clk) begin
        frame_started <= 1'b0;
        if (start_armed && !start_on_load && ($realtime - edge25_time >= start_delay)) begin
            frame_started <= 1'b1;
            frame_parity  <= start_parity;
            start_armed   <= 1'b0;
        end
    end

    always @(negedge clk) begin
        if (start_armed && start_on_load && dut.written_load) begin
            frame_started <= 1'b1;
            frame_parity  <= start_parity;
            start_armed   <= 1'b0;
        end
    end

    // time from edge 25 to the written-set load
    realtime load_time;

    always @(posedge clk) begin
        if (dut.written_load) begin
            load_time = $realtime;
        end
    end

    task frame_start_now;
        input parity;
        begin
            start_parity = parity;
            start_on_load = 1'b0;
            start_delay = 0.0;
            start_armed = 1'b1;
            #50;
        end
    endtask

    reg          mismatch;
    reg  [15:0]  value;
    reg  [335:0] expected_set;
    reg  [335:0] old_even;
    reg  [335:0] old_odd;
    integer      index;
    integer      pulses_before;
    integer      clears_before;
    real         latency;
    real         latency_max;

    initial begin
        errors_reset    = 0;
        errors_readback = 0;
        errors_ctrl     = 0;
        errors_status   = 0;
        errors_cut      = 0;
        errors_miso     = 0;
        errors_derive   = 0;
        errors_timing   = 0;
        bist_pulses     = 0;
        clear_pulses    = 0;
        last_rise       = 0.0;
        last_select     = 0.0;
        edge25_time     = 0.0;
        load_time       = 0.0;
        start_armed     = 1'b0;
        start_on_load   = 1'b0;
        start_parity    = 1'b0;
        start_delay     = 0.0;
        rst_n           = 1'b0;
        core_rst_n      = 1'b0;
        spi_sclk        = 1'b0;
        spi_cs_n        = 1'b1;
        spi_mosi        = 1'b0;
        frame_started   = 1'b0;
        frame_parity    = 1'b0;
        busy            = 1'b0;
        overrun         = 1'b0;
        state_init      = 1'b1;
        state_bist      = 1'b0;
        bist_done_flag  = 1'b0;
        bist_result     = 12'h000;
        latency_max     = 0.0;

        #100;
        rst_n = 1'b1;
        @(posedge clk);
        @(posedge clk);
        core_rst_n = 1'b1;
        #200;

        // reset values
        if ((params_even !== cases[0][335:0]) || (params_odd !== cases[0][335:0])) begin
            errors_reset = errors_reset + 1;
            $display("ERROR shadow sets after reset differ from the model's derived reset set");
        end
        if (dut.written_set !== cases[0][335:0]) begin
            errors_reset = errors_reset + 1;
            $display("ERROR written set after reset differs from the model's derived reset set");
        end
        spi_read_check(7'h00, 16'hC4F0 + LANES, mismatch);
        errors_reset = errors_reset + mismatch;
        spi_read_check(7'h01, 16'h0000, mismatch);
        errors_reset = errors_reset + mismatch;
        spi_read_check(7'h02, 16'h0004, mismatch);
        errors_reset = errors_reset + mismatch;
        spi_read_check(7'h03, 16'h0000, mismatch);
        errors_reset = errors_reset + mismatch;
        spi_read_check(7'h04, 16'hFD71, mismatch);
        errors_reset = errors_reset + mismatch;
        spi_read_check(7'h05, 16'h1000, mismatch);
        errors_reset = errors_reset + mismatch;
        spi_read_check(7'h06, 16'h2000, mismatch);
        errors_reset = errors_reset + mismatch;
        spi_read_check(7'h07, 16'h0000, mismatch);
        errors_reset = errors_reset + mismatch;
        spi_read_check(7'h7F, 16'h0000, mismatch);
        errors_reset = errors_reset + mismatch;
        if (soft_reset !== 1'b0) begin
            errors_reset = errors_reset + 1;
            $display("ERROR soft_reset not low after reset");
        end

        // read-back, unclamped, and ignored addresses
        spi_write(7'h04, 16'h1234);
        spi_write(7'h05, 16'h0001);
        spi_write(7'h06, 16'hFFFF);
        spi_write(7'h00, 16'h5555);
        spi_write(7'h02, 16'h5555);
        spi_write(7'h03, 16'h5555);
        spi_write(7'h07, 16'h5555);
        spi_write(7'h44, 16'h5555);
        spi_read_check(7'h04, 16'h1234, mismatch);
        errors_readback = errors_readback + mismatch;
        spi_read_check(7'h05, 16'h0001, mismatch);
        errors_readback = errors_readback + mismatch;
        spi_read_check(7'h06, 16'hFFFF, mismatch);
        errors_readback = errors_readback + mismatch;
        spi_read_check(7'h00, 16'hC4F0 + LANES, mismatch);
        errors_readback = errors_readback + mismatch;
        spi_read_check(7'h07, 16'h0000, mismatch);
        errors_readback = errors_readback + mismatch;
        spi_read_check(7'h44, 16'h0000, mismatch);
        errors_readback = errors_readback + mismatch;
        spi_write(7'h04, 16'hA5C3);
        spi_read_check(7'h04, 16'hA5C3, mismatch);
        errors_readback = errors_readback + mismatch;
        spi_read_check(7'h05, 16'h0001, mismatch);
        errors_readback = errors_readback + mismatch;

        // CTRL: soft reset level and write-one pulses
        pulses_before = bist_pulses;
        clears_before = clear_pulses;
        spi_write(7'h01, 16'h0001);
        if (soft_reset !== 1'b1) begin
            errors_ctrl = errors_ctrl + 1;
            $display("ERROR soft_reset not set by CTRL bit 0");
        end
        spi_read_check(7'h01, 16'h0001, mismatch);
        errors_ctrl = errors_ctrl + mismatch;
        spi_write(7'h01, 16'h0006);
        if (soft_reset !== 1'b0) begin
            errors_ctrl = errors_ctrl + 1;
            $display("ERROR soft_reset not cleared");
        end
        spi_read_check(7'h01, 16'h0000, mismatch);
        errors_ctrl = errors_ctrl + mismatch;
        spi_write(7'h01, 16'h0002);
        spi_write(7'h01, 16'h0004);
        spi_write(7'h01, 16'h0000);
        spi_write(7'h04, 16'hFD71);
        #200;
        if ((bist_pulses - pulses_before) != 2) begin
            errors_ctrl = errors_ctrl + 1;
            $display("ERROR %0d bist_request pulses, expected 2", bist_pulses - pulses_before);
        end
        if ((clear_pulses - clears_before) != 2) begin
            errors_ctrl = errors_ctrl + 1;
            $display("ERROR %0d overrun_clear pulses, expected 2", clear_pulses - clears_before);
        end

        // status bits and BIST result
        busy = 1'b1;
        state_init = 1'b0;
        spi_read_check(7'h02, 16'h0001, mismatch);
        errors_status = errors_status + mismatch;
        busy = 1'b0;
        overrun = 1'b1;
        spi_read_check(7'h02, 16'h0002, mismatch);
        errors_status = errors_status + mismatch;
        overrun = 1'b0;
        state_init = 1'b1;
        spi_read_check(7'h02, 16'h0004, mismatch);
        errors_status = errors_status + mismatch;
        state_init = 1'b0;
        state_bist = 1'b1;
        bist_result = 12'hA5A;
        spi_read_check(7'h02, 16'h0008, mismatch);
        errors_status = errors_status + mismatch;
        spi_read_check(7'h03, 16'h0000, mismatch);
        errors_status = errors_status + mismatch;
        state_bist = 1'b0;
        bist_done_flag = 1'b1;
        spi_read_check(7'h02, 16'h0030, mismatch);
        errors_status = errors_status + mismatch;
        spi_read_check(7'h03, 16'h0A5A, mismatch);
        errors_status = errors_status + mismatch;
        bist_result = 12'h000;
        spi_read_check(7'h02, 16'h0010, mismatch);
        errors_status = errors_status + mismatch;
        spi_read_check(7'h03, 16'h0000, mismatch);
        errors_status = errors_status + mismatch;
        bist_result = 12'h800;
        busy = 1'b1;
        overrun = 1'b1;
        spi_read_check(7'h02, 16'h0033, mismatch);
        errors_status = errors_status + mismatch;
        spi_read_check(7'h03, 16'h0800, mismatch);
        errors_status = errors_status + mismatch;
        busy = 1'b0;
        overrun = 1'b0;
        bist_done_flag = 1'b0;
        bist_result = 12'h000;

        // cut-short transactions
        pulses_before = bist_pulses;
        spi_transaction(1'b0, 7'h04, 16'h0BAD, 24, value);
        spi_transaction(1'b0, 7'h05, 16'h0BAD, 10, value);
        spi_transaction(1'b0, 7'h01, 16'h0003, 24, value);
        spi_transaction(1'b0, 7'h06, 16'h0BAD, 1, value);
        spi_transaction(1'b1, 7'h00, 16'h0000, 17, value);
        spi_transaction(1'b1, 7'h04, 16'h0000, 9, value);
        spi_read_check(7'h04, 16'hFD71, mismatch);
        errors_cut = errors_cut + mismatch;
        spi_read_check(7'h05, 16'h0001, mismatch);
        errors_cut = errors_cut + mismatch;
        spi_read_check(7'h06, 16'hFFFF, mismatch);
        errors_cut = errors_cut + mismatch;
        spi_read_check(7'h01, 16'h0000, mismatch);
        errors_cut = errors_cut + mismatch;
        spi_read_check(7'h00, 16'hC4F0 + LANES, mismatch);
        errors_cut = errors_cut + mismatch;
        if ((bist_pulses != pulses_before) || (soft_reset !== 1'b0)) begin
            errors_cut = errors_cut + 1;
            $display("ERROR a cut-short CTRL write had an effect");
        end

        // derived parameter sets against the model
        for (index = 0; index < CASE_COUNT; index = index + 1) begin
            expected_set = cases[index][335:0];
            spi_write(7'h04, cases[index][383:368]);
            spi_write(7'h05, cases[index][367:352]);
            old_even = params_even;
            old_odd  = params_odd;
            start_parity = index[0];
            start_delay = 80.0 * CORE_PERIOD;
            spi_write(7'h06, cases[index][351:336]);
            start_armed = 1'b1;
            #1000;
            latency = (load_time - edge25_time) / CORE_PERIOD;
            if (latency > latency_max) begin
                latency_max = latency;
            end
            if (dut.written_set !== expected_set) begin
                errors_derive = errors_derive + 1;
                $display("ERROR case %0d (L %h M %h H %h): written set %h, model %h", index,
                         cases[index][383:368], cases[index][367:352], cases[index][351:336],
                         dut.written_set, expected_set);
            end
            if ((index[0] ? params_odd : params_even) !== expected_set) begin
                errors_timing = errors_timing + 1;
                $display("ERROR case %0d: frame 80 cycles after edge 25 did not take the new set", index);
            end
            if ((index[0] ? params_even : params_odd) !== (index[0] ? old_even : old_odd)) begin
                errors_timing = errors_timing + 1;
                $display("ERROR case %0d: the set of the other parity changed", index);
            end
        end
        if (latency_max >= 79.0) begin
            errors_timing = errors_timing + 1;
        end
        $display("INFO edge 25 to written set at most %0.1f core cycles", latency_max);

        // a frame starting in the load cycle takes the old set
        old_even = dut.written_set;
        start_parity = 1'b0;
        start_on_load = 1'b1;
        start_armed = 1'b1;
        spi_write(7'h04, 16'hC123);
        #1000;
        if ((params_even !== old_even) || (params_even === dut.written_set)) begin
            errors_timing = errors_timing + 1;
            $display("ERROR a frame starting in the load cycle did not take the old set");
        end
        start_on_load = 1'b0;
        frame_start_now(1'b0);
        if (params_even !== dut.written_set) begin
            errors_timing = errors_timing + 1;
            $display("ERROR the next frame did not take the new set");
        end
        if (params_even[47:0] !== 48'h80609180_0000) begin
            errors_derive = errors_derive + 1;
            $display("ERROR LAMBDA entry %h", params_even[47:0]);
        end

        $display("%s LANES=%0d reset values", (errors_reset == 0) ? "PASS" : "FAIL", LANES);
        $display("%s LANES=%0d read-back and ignored addresses", (errors_readback == 0) ? "PASS" : "FAIL", LANES);
        $display("%s LANES=%0d CTRL soft reset and pulses", (errors_ctrl == 0) ? "PASS" : "FAIL", LANES);
        $display("%s LANES=%0d STATUS and BIST_RESULT", (errors_status == 0) ? "PASS" : "FAIL", LANES);
        $display("%s LANES=%0d cut-short transactions", (errors_cut == 0) ? "PASS" : "FAIL", LANES);
        $display("%s LANES=%0d miso launch and idle level", (errors_miso == 0) ? "PASS" : "FAIL", LANES);
        $display("%s LANES=%0d derived sets against the model", (errors_derive == 0) ? "PASS" : "FAIL", LANES);
        $display("%s LANES=%0d write-to-copy timing", (errors_timing == 0) ? "PASS" : "FAIL", LANES);
        $finish;
    end

endmodule
