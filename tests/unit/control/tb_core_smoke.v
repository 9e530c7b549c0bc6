// Smoke bench of mwf_chip: reset, SPI, one admitted frame per grant, bursts, BIST, soft reset, overrun.
// Result values are not checked here, and every bin is a speech bin; the chip bench compares results against the model.
`timescale 1ns/1ps
module tb_core_smoke;

    parameter LANES = 2;

    reg         clk;
    reg         rst_n;
    reg         test_mode;
    reg         scan_en;
    reg         rx_clk;
    reg         rx_sof;
    reg  [15:0] rx_data;
    wire        rx_ready;
    wire        tx_clk;
    wire        tx_sof;
    wire [15:0] tx_data;
    reg         spi_sclk;
    reg         spi_cs_n;
    reg         spi_mosi;
    wire        spi_miso;

    defparam dut.u_core.LANES = LANES;

    mwf_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .rx_clk    (rx_clk),
        .rx_sof    (rx_sof),
        .rx_data   (rx_data),
        .rx_ready  (rx_ready),
        .tx_clk    (tx_clk),
        .tx_sof    (tx_sof),
        .tx_data   (tx_data),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso)
    );

    initial clk = 1'b0;
    always #3.6991 clk = ~clk;

    initial rx_clk = 1'b0;
    always #7.3982 rx_clk = ~rx_clk;

    integer errors_spi;
    integer errors_init;
    integer errors_frames;
    integer errors_bist;
    integer errors_soft;
    integer errors_overrun;

    // link out monitor
    integer burst_words;
    integer bursts;
    integer outside_errors;

    always @(posedge tx_clk) begin
        if (tx_sof === 1'b1) begin
            if ((burst_words != 0) && (burst_words != 256)) begin
                outside_errors = outside_errors + 1;
                $display("ERROR burst cut at word %0d", burst_words);
            end
            burst_words = 1;
            bursts = bursts + 1;
        end else if ((burst_words > 0) && (burst_words < 256)) begin
            burst_words = burst_words + 1;
            if ((^tx_data) === 1'bx) begin
                outside_errors = outside_errors + 1;
                $display("ERROR unknown tx_data in a burst, word %0d at %0t", burst_words, $realtime);
            end
        end else begin
            burst_words = 0;
            if ((tx_data !== 16'd0) || (tx_sof !== 1'b0)) begin
                outside_errors = outside_errors + 1;
                $display("ERROR tx_data %h tx_sof %b between bursts at %0t", tx_data, tx_sof, $realtime);
            end
        end
    end

    // SPI host at 10 MHz
    task spi_transaction;
        input         read;
        input  [6:0]  address;
        input  [15:0] data;
        output [15:0] read_data;
        reg    [24:0] frame;
        integer       index;
        begin
            frame = {read, address, 1'b0, data};
            read_data = 16'd0;
            spi_cs_n = 1'b0;
            #50;
            for (index = 1; index <= 25; index = index + 1) begin
                spi_mosi = frame[25 - index];
                #49;
                if (index >= 10) begin
                    read_data[25 - index] = spi_miso;
                end
                #1;
                spi_sclk = 1'b1;
                #50;
                spi_sclk = 1'b0;
            end
            #50;
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            #150;
        end
    endtask

    task spi_write;
        input [6:0]  address;
        input [15:0] data;
        reg   [15:0] unused;
        begin
            spi_transaction(1'b0, address, data, unused);
        end
    endtask

    task spi_read;
        input  [6:0]  address;
        output [15:0] value;
        begin
            spi_transaction(1'b1, address, 16'h0000, value);
        end
    endtask

    // link in host: waits for rx_ready, then sends one frame of 1032 words
    integer word_seed;

    task send_frame;
        input [15:0] flag_pattern;
        integer index;
        begin
            @(posedge rx_clk);
            while (rx_ready !== 1'b1) begin
                @(posedge rx_clk);
            end
            for (index = 0; index < 1032; index = index + 1) begin
                @(negedge rx_clk);
                rx_sof  = (index == 0);
                rx_data = (index < 8) ? flag_pattern : ($random(word_seed) & 16'h0FFF);
            end
            @(negedge rx_clk);
            rx_sof  = 1'b0;
            rx_data = 16'd0;
        end
    endtask

    task wait_bursts;
        input integer count;
        integer limit;
        begin
            limit = 0;
            while ((bursts < count) || (burst_words != 0)) begin
                @(posedge clk);
                limit = limit + 1;
                if (limit > 200000) begin
                    $display("ERROR no burst after 200000 cycles");
                    errors_frames = errors_frames + 1;
                    bursts = count;
                    burst_words = 0;
                end
            end
        end
    endtask

    // first rx_ready after reset release
    realtime release_time;
    realtime ready_time;

    always @(posedge rx_ready) begin
        if (ready_time == 0.0) begin
            ready_time = $realtime;
        end
    end

    reg [15:0] value;
    integer    cycles;
    integer    bursts_before;

    initial begin
        errors_spi     = 0;
        errors_init    = 0;
        errors_frames  = 0;
        errors_bist    = 0;
        errors_soft    = 0;
        errors_overrun = 0;
        burst_words    = 0;
        bursts         = 0;
        outside_errors = 0;
        word_seed      = 3;
        rst_n     = 1'b0;
        test_mode = 1'b0;
        scan_en   = 1'b0;
        rx_sof    = 1'b0;
        rx_data   = 16'd0;
        spi_sclk  = 1'b0;
        spi_cs_n  = 1'b1;
        spi_mosi  = 1'b0;

        ready_time = 0.0;
        #200;
        rst_n = 1'b1;
        release_time = $realtime;

        // identity and the initialization pass
        spi_read(7'h02, value);
        if (value[2] !== 1'b1) begin
            errors_init = errors_init + 1;
            $display("ERROR STATUS %h right after reset, INIT expected", value);
        end
        spi_read(7'h00, value);
        if (value !== (16'hC4F0 + LANES)) begin
            errors_spi = errors_spi + 1;
            $display("ERROR ID %h", value);
        end
        cycles = 0;
        while (rx_ready !== 1'b1) begin
            @(posedge clk);
            cycles = cycles + 1;
        end
        $display("INFO rx_ready rises %0.0f core cycles after reset release", (ready_time - release_time) / 7.3982);
        if (ready_time - release_time < 256.0 * 7.3982) begin
            errors_init = errors_init + 1;
            $display("ERROR rx_ready high before the initialization pass can have ended");
        end
        spi_read(7'h02, value);
        if (value !== 16'h0000) begin
            errors_init = errors_init + 1;
            $display("ERROR STATUS %h after the initialization pass", value);
        end

        // parameter registers
        spi_write(7'h04, 16'hF000);
        spi_read(7'h04, value);
        if (value !== 16'hF000) begin
            errors_spi = errors_spi + 1;
            $display("ERROR LAMBDA read back %h", value);
        end

        // one frame, then two back to back
        send_frame(16'hFFFF);
        spi_read(7'h02, value);
        if (value[0] !== 1'b1) begin
            errors_frames = errors_frames + 1;
            $display("ERROR STATUS.BUSY low after a frame, STATUS %h", value);
        end
        wait_bursts(1);
        send_frame(16'hFFFF);
        send_frame(16'hFFFF);
        wait_bursts(3);
        if (bursts != 3) begin
            errors_frames = errors_frames + 1;
            $display("ERROR %0d bursts for three frames", bursts);
        end

        // memory BIST between frames
        spi_write(7'h01, 16'h0002);
        spi_read(7'h02, value);
        if ((value[3] !== 1'b1) || (rx_ready !== 1'b0)) begin
            errors_bist = errors_bist + 1;
            $display("ERROR STATUS %h rx_ready %b after BIST_START", value, rx_ready);
        end
        cycles = 0;
        value = 16'h0000;
        while ((value[4] !== 1'b1) && (cycles < 100)) begin
            #1000;
            spi_read(7'h02, value);
            cycles = cycles + 1;
        end
        if ((value[4] !== 1'b1) || (value[5] !== 1'b0) || (value[3] !== 1'b0)) begin
            errors_bist = errors_bist + 1;
            $display("ERROR STATUS %h at the end of BIST", value);
        end
        spi_read(7'h03, value);
        if (value !== 16'h0000) begin
            errors_bist = errors_bist + 1;
            $display("ERROR BIST_RESULT %h", value);
        end
        bursts_before = bursts;
        send_frame(16'hFFFF);
        wait_bursts(bursts_before + 1);
        if (bursts != bursts_before + 1) begin
            errors_bist = errors_bist + 1;
            $display("ERROR no burst for the first frame after BIST");
        end

        // soft reset
        spi_write(7'h01, 16'h0001);
        #200;
        if (rx_ready !== 1'b0) begin
            errors_soft = errors_soft + 1;
            $display("ERROR rx_ready high in soft reset");
        end
        spi_read(7'h00, value);
        if (value !== (16'hC4F0 + LANES)) begin
            errors_soft = errors_soft + 1;
            $display("ERROR ID %h in soft reset", value);
        end
        #5000;
        spi_write(7'h01, 16'h0000);
        spi_read(7'h02, value);
        if (value[2] !== 1'b1) begin
            errors_soft = errors_soft + 1;
            $display("ERROR STATUS %h after soft reset release, INIT expected", value);
        end
        spi_read(7'h04, value);
        if (value !== 16'hF000) begin
            errors_soft = errors_soft + 1;
            $display("ERROR LAMBDA %h after soft reset", value);
        end
        bursts_before = bursts;
        send_frame(16'hFFFF);
        wait_bursts(bursts_before + 1);
        if (bursts != bursts_before + 1) begin
            errors_soft = errors_soft + 1;
            $display("ERROR no burst after soft reset");
        end

        // overrun: a second rx_sof inside a frame ends it and is dropped
        spi_read(7'h02, value);
        if (value[1] !== 1'b0) begin
            errors_overrun = errors_overrun + 1;
            $display("ERROR OVERRUN set early, STATUS %h", value);
        end
        bursts_before = bursts;
        @(posedge rx_clk);
        while (rx_ready !== 1'b1) begin
            @(posedge rx_clk);
        end
        for (cycles = 0; cycles < 101; cycles = cycles + 1) begin
            @(negedge rx_clk);
            rx_sof  = (cycles == 0) || (cycles == 100);
            rx_data = (cycles < 8) ? 16'hFFFF : 16'h0101;
        end
        @(negedge rx_clk);
        rx_sof = 1'b0;
        rx_data = 16'd0;
        wait_bursts(bursts_before + 1);
        spi_read(7'h02, value);
        if (value[1] !== 1'b1) begin
            errors_overrun = errors_overrun + 1;
            $display("ERROR OVERRUN not set, STATUS %h", value);
        end
        spi_write(7'h01, 16'h0004);
        spi_read(7'h02, value);
        if (value[1] !== 1'b0) begin
            errors_overrun = errors_overrun + 1;
            $display("ERROR OVERRUN not cleared, STATUS %h", value);
        end

        $display("%s smoke LANES=%0d SPI identity and registers", (errors_spi == 0) ? "PASS" : "FAIL", LANES);
        $display("%s smoke LANES=%0d initialization after reset", (errors_init == 0) ? "PASS" : "FAIL", LANES);
        $display("%s smoke LANES=%0d frames in, bursts out", ((errors_frames == 0) && (outside_errors == 0)) ? "PASS" : "FAIL", LANES);
        $display("%s smoke LANES=%0d memory BIST", (errors_bist == 0) ? "PASS" : "FAIL", LANES);
        $display("%s smoke LANES=%0d soft reset", (errors_soft == 0) ? "PASS" : "FAIL", LANES);
        $display("%s smoke LANES=%0d overrun status", (errors_overrun == 0) ? "PASS" : "FAIL", LANES);
        $finish;
    end

endmodule
