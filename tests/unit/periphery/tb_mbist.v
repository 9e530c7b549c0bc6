// Unit bench for the March C- controller on a bank port and the frame and result SRAMs
`timescale 1ns/1ps
module tb_mbist;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         start = 1'b0;
    wire        done;
    wire        running;
    wire        bist_enable;
    wire        bist_request;
    wire        bist_write;
    wire [7:0]  bist_address;
    wire        bist_value;
    wire        bist_expect;
    wire        bist_check;
    wire [11:0] fail;
    wire [11:0] result;
    wire [47:0] bank_read_data;
    wire [63:0] frame_read_data;
    wire        bank_fail;
    wire        frame_fail;
    wire        result_fail;
    integer     errors = 0;

    always #3.6991 clk = ~clk;

    mwf_mbist dut (
        .clk (clk), .rst_n (rst_n), .start (start), .done (done), .running (running),
        .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
        .bist_address (bist_address), .bist_value (bist_value), .bist_expect (bist_expect),
        .bist_check (bist_check), .fail (fail), .result (result)
    );

    mwf_bank_port #(.BANK(3), .LANES(1)) u_bank (
        .clk (clk), .rst_n (rst_n),
        .lane_read_valid (1'b0), .lane_read_bank (4'd0), .lane_read_address (8'd0),
        .lane_write_valid (1'b0), .lane_write_bank (4'd0), .lane_write_address (8'd0),
        .lane_write_data (48'd0), .init_valid (1'b0), .init_address (8'd0),
        .read_data (bank_read_data),
        .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
        .bist_address (bist_address), .bist_value (bist_value), .bist_expect (bist_expect),
        .bist_check (bist_check), .bist_fail (bank_fail)
    );

    wire        rx_ready;
    wire        link_closed;
    wire        frame_started;
    wire        frame_parity;
    wire [7:0]  bins_written;
    wire        writer_busy;
    wire        flag_speech;
    wire        overrun;
    wire        write_ready;
    wire        result_pending;
    wire [1:0]  result_half_busy;
    wire        burst_active;
    wire [15:0] scan_out;
    wire        tx_sof;
    wire [15:0] tx_data;

    mwf_link_rx u_frame (
        .rx_clk (1'b0), .rx_rst_n (rst_n), .rx_sof (1'b0), .rx_data (16'd0), .rx_ready (rx_ready),
        .clk (clk), .rst_n (rst_n), .grant (1'b0), .link_stop (1'b0), .link_closed (link_closed),
        .writer_clear (1'b0), .frame_started (frame_started), .frame_parity (frame_parity),
        .bins_written (bins_written), .writer_busy (writer_busy), .flag_parity (1'b0),
        .flag_bin (7'd0), .flag_speech (flag_speech), .overrun (overrun), .overrun_clear (1'b0),
        .frame_read_valid (1'b0), .frame_read_address (8'd0), .frame_read_data (frame_read_data),
        .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
        .bist_address (bist_address), .bist_value (bist_value), .bist_expect (bist_expect),
        .bist_check (bist_check), .bist_fail (frame_fail)
    );

    mwf_link_tx u_result (
        .clk (clk), .tx_rst_n (rst_n), .div2_clk (1'b0), .div2_rst_n (rst_n),
        .write_valid (1'b0), .write_address (8'd0), .write_data (32'd0), .write_ready (write_ready),
        .frame_complete (1'b0), .complete_parity (1'b0), .result_clear (1'b0),
        .result_pending (result_pending), .result_half_busy (result_half_busy),
        .burst_active (burst_active),
        .bist_enable (bist_enable), .bist_request (bist_request), .bist_write (bist_write),
        .bist_address (bist_address), .bist_value (bist_value), .bist_expect (bist_expect),
        .bist_check (bist_check), .bist_fail (result_fail),
        .test_mode (1'b0), .scan_en (1'b0), .scan_out (scan_out), .tx_sof (tx_sof), .tx_data (tx_data)
    );

    assign fail = {result_fail, frame_fail, 6'd0, bank_fail, 3'd0};

    // bench memory of the broadcast background: every expectation must match
    // what the sequence wrote before
    reg     background [0:255];
    integer requests;
    integer writes;
    integer checks;
    integer descending;
    reg [7:0] last_address;

    always @(posedge clk) begin
        if (bist_request) begin
            requests = requests + 1;
            if (bist_write) begin
                writes = writes + 1;
                background[bist_address] = bist_value;
            end else if (bist_check) begin
                checks = checks + 1;
                if (background[bist_address] !== bist_expect) begin
                    errors = errors + 1;
                end
            end
            if (bist_address == last_address - 8'd1) begin
                descending = descending + 1;
            end
            last_address = bist_address;
        end
    end

    // stuck-at faults, switched on by the bench
    reg faults = 1'b0;
    always @(negedge clk) begin
        if (faults) begin
            u_bank.u_ram.g_256x48.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][47] = 1'b1;
            u_frame.u_frame_ram.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[128][63] = 1'b0;
            u_result.u_result_ram.g_256x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0][0] = 1'b0;
        end
    end

    task run_bist(input [11:0] expected);
        integer cycles;
        begin
            requests = 0;
            writes = 0;
            checks = 0;
            descending = 0;
            last_address = 8'd0;
            @(posedge clk);
            #0.2 start = 1'b1;
            @(posedge clk);
            #0.2 start = 1'b0;
            cycles = 0;
            while (!done && cycles < 4000) begin
                @(posedge clk);
                #0.2 cycles = cycles + 1;
            end
            if (!done) begin
                $display("FAIL no done pulse");
                errors = errors + 1;
            end
            if (requests != 2560 || writes != 1280 || checks != 1280) begin
                $display("FAIL operation count %0d %0d %0d", requests, writes, checks);
                errors = errors + 1;
            end
            if (descending < 2 * 255) begin
                $display("FAIL descending elements missing: %0d", descending);
                errors = errors + 1;
            end
            if (result !== expected) begin
                $display("FAIL result %h, expected %h", result, expected);
                errors = errors + 1;
            end
            @(posedge clk);
            #0.2;
            if (running || bist_enable) begin
                $display("FAIL still running after done");
                errors = errors + 1;
            end
            $display("BIST run: %0d cycles, result %h", cycles, result);
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        #0.2 rst_n = 1'b1;
        if (running !== 1'b0 || bist_request !== 1'b0 || result !== 12'd0) begin
            $display("FAIL controller not idle after reset");
            errors = errors + 1;
        end

        run_bist(12'h000);
        faults = 1'b1;
        run_bist(12'hc08);
        faults = 1'b0;
        run_bist(12'h000);

        if (errors == 0) begin
            $display("PASS tb_mbist");
        end else begin
            $display("FAIL tb_mbist: %0d errors", errors);
        end
        $finish;
    end

endmodule
