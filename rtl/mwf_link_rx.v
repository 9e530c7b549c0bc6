// Link receiver with rx_ready control, the receive FIFO and the frame writer
//
// On rx_clk the receiver admits one frame per grant from the core, drives
// rx_ready and pushes the admitted frame's words into an eight-word FIFO with
// Gray-coded pointers. In the core domain the frame writer keeps the flag words
// in the flag set of the frame's parity and packs the bin words into frame SRAM
// words, which it writes through a one-word buffer in cycles with no lane read.
// A stop request lowers rx_ready and closes the link after a four-cycle grace
// window, and the core forces rx_ready low if rx_clk does not answer in time.
module mwf_link_rx (
    input  wire        rx_clk,
    input  wire        rx_rst_n,
    input  wire        rx_sof,
    input  wire [15:0] rx_data,
    output wire        rx_ready,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        grant,
    input  wire        link_stop,
    output wire        link_closed,
    input  wire        writer_clear,
    output wire        frame_started,
    output wire        frame_parity,
    output wire [7:0]  bins_written,
    output wire        writer_busy,
    input  wire        flag_parity,
    input  wire [6:0]  flag_bin,
    output wire        flag_speech,
    output wire        overrun,
    input  wire        overrun_clear,
    input  wire        frame_read_valid,
    input  wire [7:0]  frame_read_address,
    output wire [63:0] frame_read_data,
    input  wire        bist_enable,
    input  wire        bist_request,
    input  wire        bist_write,
    input  wire [7:0]  bist_address,
    input  wire        bist_value,
    input  wire        bist_expect,
    input  wire        bist_check,
    output wire        bist_fail
);

    // rx_clk domain
    reg        grant_toggle;
    reg        stop_request;
    wire       grant_seen;
    wire       stop_seen;

    mwf_sync #(
        .WIDTH (2)
    ) u_control_sync (
        .clk      (rx_clk),
        .rst_n    (rx_rst_n),
        .data_in  ({grant_toggle, stop_request}),
        .data_out ({grant_seen, stop_seen})
    );

    // input registers
    reg        sof_reg;
    reg [15:0] data_reg;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            sof_reg <= 1'b0;
            data_reg <= 16'd0;
        end else begin
            sof_reg <= rx_sof;
            data_reg <= rx_data;
        end
    end

    // admission
    reg        ready_reg;
    reg        taken_toggle;
    reg [2:0]  grace_count;
    reg        closed_reg;
    reg        in_frame;
    reg [10:0] word_count;
    reg        word_keep;
    reg        overrun_toggle;
    wire       fifo_full;

    reg        closing_last;

    wire pending = grant_seen ^ taken_toggle;
    wire grace_open = (grace_count != 3'd0);
    wire sof_accept = rx_sof & pending & (ready_reg | grace_open) & ~in_frame;
    wire closing = stop_seen & ~ready_reg & ~grace_open & ~closed_reg;
    wire overrun_event = (rx_sof & ~sof_accept) | (word_keep & fifo_full);

    // rx_ready falls on the edge that takes rx_sof, so the decision uses the
    // pad input directly rather than the input register.
    // A grant toggled in the core cycle in which the stop is requested crosses
    // on its own synchronizer bit and can be seen one edge after the stop. The
    // receiver therefore discards grants at the closing edge and at the edge
    // after it. A new grant comes only after the stop has ended.
    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            ready_reg <= 1'b0;
            taken_toggle <= 1'b0;
            grace_count <= 3'd0;
            closed_reg <= 1'b0;
            closing_last <= 1'b0;
        end else begin
            ready_reg <= pending & ~sof_accept & ~stop_seen;
            closed_reg <= stop_seen & (closed_reg | closing);
            closing_last <= closing;
            if (closing || closing_last) begin
                taken_toggle <= grant_seen;
            end else if (sof_accept) begin
                taken_toggle <= ~taken_toggle;
            end
            if (ready_reg && stop_seen) begin
                grace_count <= 3'd4;
            end else if (grace_open) begin
                grace_count <= grace_count - 3'd1;
            end
        end
    end

    // frame word count
    // A rx_sof inside a frame ends it and is pushed as a marker, so the writer
    // can give up the frame instead of waiting for its missing words.
    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            in_frame <= 1'b0;
            word_count <= 11'd0;
            word_keep <= 1'b0;
            overrun_toggle <= 1'b0;
        end else begin
            word_keep <= sof_accept | in_frame;
            if (sof_accept) begin
                in_frame <= 1'b1;
                word_count <= 11'd1;
            end else if (rx_sof) begin
                in_frame <= 1'b0;
            end else if (in_frame) begin
                word_count <= word_count + 11'd1;
                if (word_count == 11'd1031) begin
                    in_frame <= 1'b0;
                end
            end
            if (overrun_event) begin
                overrun_toggle <= ~overrun_toggle;
            end
        end
    end

    // FIFO write side
    reg [16:0] fifo_word [0:7];
    reg [3:0]  write_pointer;
    reg [3:0]  write_gray;
    reg [3:0]  read_gray;
    wire [3:0] read_gray_seen;
    wire [3:0] write_pointer_next = write_pointer + 4'd1;
    integer    entry;

    mwf_sync #(
        .WIDTH (4)
    ) u_read_pointer_sync (
        .clk      (rx_clk),
        .rst_n    (rx_rst_n),
        .data_in  (read_gray),
        .data_out (read_gray_seen)
    );

    assign fifo_full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});

    wire push = word_keep & ~fifo_full;

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
            for (entry = 0; entry < 8; entry = entry + 1) begin
                fifo_word[entry] <= 17'd0;
            end
        end else if (push) begin
            fifo_word[write_pointer[2:0]] <= {sof_reg, data_reg};
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        end
    end

    // core domain

    wire       closed_seen;
    wire       overrun_seen;
    wire [3:0] write_gray_seen;

    mwf_sync #(
        .WIDTH (6)
    ) u_status_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  ({closed_reg, overrun_toggle, write_gray}),
        .data_out ({closed_seen, overrun_seen, write_gray_seen})
    );

    // grant and stop
    // A grant waits while a stop is requested, so it cannot meet the stale
    // grant that the receive side discards when it closes.
    reg       grant_wait;
    reg       force_low;
    reg [7:0] stop_timer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_toggle <= 1'b0;
            grant_wait <= 1'b0;
            stop_request <= 1'b0;
        end else begin
            stop_request <= link_stop | force_low;
            if ((grant || grant_wait) && !stop_request) begin
                grant_toggle <= ~grant_toggle;
                grant_wait <= 1'b0;
            end else if (grant) begin
                grant_wait <= 1'b1;
            end
        end
    end

    // rx_clk timeout
    // The force is released only after the receive side has closed, so a
    // restarted rx_clk never shows a stale rx_ready.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            force_low <= 1'b0;
            stop_timer <= 8'd0;
        end else begin
            if (!link_stop || closed_seen) begin
                stop_timer <= 8'd0;
            end else if (stop_timer != 8'd255) begin
                stop_timer <= stop_timer + 8'd1;
            end
            if (closed_seen) begin
                force_low <= 1'b0;
            end else if (link_stop && (stop_timer == 8'd255)) begin
                force_low <= 1'b1;
            end
        end
    end

    assign link_closed = closed_seen | force_low;
    assign rx_ready = ready_reg & ~force_low;

    // overrun status
    reg overrun_last;
    reg overrun_flag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_last <= 1'b0;
            overrun_flag <= 1'b0;
        end else begin
            overrun_last <= overrun_seen;
            if (overrun_seen != overrun_last) begin
                overrun_flag <= 1'b1;
            end else if (overrun_clear) begin
                overrun_flag <= 1'b0;
            end
        end
    end

    assign overrun = overrun_flag;

    // FIFO read side
    reg  [3:0]  read_pointer;
    wire [3:0]  read_pointer_next = read_pointer + 4'd1;
    wire        fifo_empty = (read_gray == write_gray_seen);
    wire [16:0] fifo_head = fifo_word[read_pointer[2:0]];

    // writer state
    reg        word_valid;
    reg        word_sof;
    reg        word_start;
    reg [15:0] word_data;
    reg        busy;
    reg        parity_reg;
    reg        parity_next;
    reg        in_bins;
    reg [2:0]  flag_word;
    reg [6:0]  bin;
    reg [2:0]  slot;
    reg [47:0] pack;
    reg [7:0]  written;
    reg [127:0] flags_even;
    reg [127:0] flags_odd;
    integer     flag_index;

    // write buffer
    // The port data register holds the buffered word, so a new word may only
    // go in once the old one has left in the cycle after its drain.
    reg        buffer_full;
    reg [7:0]  buffer_address;

    wire buffer_drain = buffer_full & ~frame_read_valid;
    wire word_bin = word_valid & ~word_sof & busy & in_bins;
    wire pack_done = word_bin & (slot[1:0] == 2'd3);
    wire word_done = ~pack_done | ~buffer_full;
    wire buffer_load = pack_done & ~buffer_full;
    wire frame_last = word_bin & (slot == 3'd7) & (bin == 7'd127);
    wire pop = ~fifo_empty & word_done & ~writer_clear;
    wire pop_start;

    // busy after this cycle, to classify a popped rx_sof as start or abort
    reg busy_after;

    always @(*) begin
        busy_after = busy;
        if (word_valid && word_done) begin
            if (word_sof) begin
                busy_after = word_start;
            end else if (frame_last) begin
                busy_after = 1'b0;
            end
        end
    end

    assign pop_start = pop & fifo_head[16] & ~busy_after;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
            word_valid <= 1'b0;
            word_sof <= 1'b0;
            word_start <= 1'b0;
            word_data <= 16'd0;
            parity_reg <= 1'b0;
            parity_next <= 1'b0;
        end else begin
            if (pop) begin
                read_pointer <= read_pointer_next;
                read_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
            end
            if (writer_clear) begin
                word_valid <= 1'b0;
                word_start <= 1'b0;
                parity_reg <= 1'b0;
                parity_next <= 1'b0;
            end else if (pop) begin
                word_valid <= 1'b1;
                word_sof <= fifo_head[16];
                word_start <= pop_start;
                word_data <= fifo_head[15:0];
                if (pop_start) begin
                    parity_reg <= parity_next;
                    parity_next <= ~parity_next;
                end
            end else if (word_done) begin
                word_valid <= 1'b0;
                word_start <= 1'b0;
            end
        end
    end

    assign frame_started = word_start;
    assign frame_parity = parity_reg;

    // frame writer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            in_bins <= 1'b0;
            flag_word <= 3'd0;
            bin <= 7'd0;
            slot <= 3'd0;
            pack <= 48'd0;
            written <= 8'd0;
            flags_even <= 128'd0;
            flags_odd <= 128'd0;
            buffer_full <= 1'b0;
            buffer_address <= 8'd0;
        end else if (writer_clear) begin
            busy <= 1'b0;
            in_bins <= 1'b0;
            flag_word <= 3'd0;
            bin <= 7'd0;
            slot <= 3'd0;
            written <= 8'd0;
            flags_even <= 128'd0;
            flags_odd <= 128'd0;
            buffer_full <= 1'b0;
        end else begin
            // The count restarts when the start word is popped, so it is
            // already 0 in the frame_started cycle.
            if (pop_start) begin
                written <= 8'd0;
            end else if (buffer_drain && buffer_address[0] && !written[7]) begin
                written <= written + 8'd1;
            end
            if (buffer_drain) begin
                buffer_full <= 1'b0;
            end

            if (word_valid && word_sof && word_start) begin
                busy <= 1'b1;
                in_bins <= 1'b0;
                flag_word <= 3'd1;
                bin <= 7'd0;
                slot <= 3'd0;
                if (parity_reg) begin
                    flags_odd[15:0] <= word_data;
                end else begin
                    flags_even[15:0] <= word_data;
                end
            end else if (word_valid && word_sof && busy) begin
                busy <= 1'b0;
                written <= 8'd128;
            end else if (word_valid && busy && !in_bins) begin
                flag_word <= flag_word + 3'd1;
                if (flag_word == 3'd7) begin
                    in_bins <= 1'b1;
                end
                // Each flag word goes in at a constant offset. Yosys writes a
                // variable part-select here as a select far outside word_data,
                // which Verilator then reads at offset 0.
                for (flag_index = 0; flag_index < 8; flag_index = flag_index + 1) begin
                    if (flag_word == flag_index[2:0]) begin
                        if (parity_reg) begin
                            flags_odd[16*flag_index +: 16] <= word_data;
                        end else begin
                            flags_even[16*flag_index +: 16] <= word_data;
                        end
                    end
                end
            end else if (word_bin && word_done) begin
                pack <= {pack[31:0], word_data};
                slot <= slot + 3'd1;
                if (slot == 3'd7) begin
                    bin <= bin + 7'd1;
                end
                if (frame_last) begin
                    busy <= 1'b0;
                end
                if (pack_done) begin
                    buffer_full <= 1'b1;
                    buffer_address <= {bin, slot[2]};
                end
            end
        end
    end

    assign bins_written = written;
    assign writer_busy = busy | buffer_full;
    assign flag_speech = flag_parity ? flags_odd[flag_bin] : flags_even[flag_bin];

    // frame SRAM port
    reg        port_request;
    reg        port_write;
    reg [7:0]  port_address;
    reg [63:0] port_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_request <= 1'b0;
            port_write <= 1'b0;
            port_address <= 8'd0;
            port_data <= 64'd0;
        end else begin
            if (buffer_load) begin
                port_data <= {pack, word_data};
            end
            if (frame_read_valid) begin
                port_request <= 1'b1;
                port_write <= 1'b0;
                port_address <= frame_read_address;
            end else begin
                port_request <= buffer_full;
                port_write <= 1'b1;
                port_address <= buffer_address;
            end
        end
    end

    // BIST bus register
    reg       test_enable;
    reg       test_request;
    reg       test_write;
    reg [7:0] test_address;
    reg       test_value;
    reg       test_expect;
    reg       test_check;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_enable <= 1'b0;
            test_request <= 1'b0;
            test_write <= 1'b0;
            test_address <= 8'd0;
            test_value <= 1'b0;
            test_expect <= 1'b0;
            test_check <= 1'b0;
        end else begin
            test_enable <= bist_enable;
            test_request <= bist_request;
            test_write <= bist_write;
            test_address <= bist_address;
            test_value <= bist_value;
            test_expect <= bist_expect;
            test_check <= bist_check;
        end
    end

    mwf_sram #(
        .WIDTH (64)
    ) u_frame_ram (
        .clk          (clk),
        .rst_n        (rst_n),
        .request      (port_request),
        .write        (port_write),
        .address      (port_address),
        .write_data   (port_data),
        .read_data    (frame_read_data),
        .bist_enable  (test_enable),
        .bist_request (test_request),
        .bist_write   (test_write),
        .bist_address (test_address),
        .bist_value   (test_value),
        .bist_expect  (test_expect),
        .bist_check   (test_check),
        .bist_fail    (bist_fail)
    );

endmodule
