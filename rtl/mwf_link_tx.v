// Link transmitter with the result SRAM port, burst control and link output registers
//
// The transmitter owns the result SRAM port. When a frame's results are
// complete it sends them as one burst of 256 link words, reading one SRAM word
// every four core cycles and presenting the real and then the imaginary part
// for two core cycles each to the output registers on core_div2_clk. Its reads
// take the port first and a mixer write waits for the next free cycle. Bursts
// go out in frame order, so the parity alternates from 0 after a clear.
module mwf_link_tx (
    input  wire        clk,
    input  wire        tx_rst_n,
    input  wire        div2_clk,
    input  wire        div2_rst_n,
    input  wire        div2_phase,
    input  wire        write_valid,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,
    output wire        write_ready,
    input  wire        frame_complete,
    input  wire        complete_parity,
    input  wire        result_clear,
    input  wire        core_reset,
    output wire        result_pending,
    output wire [1:0]  result_half_busy,
    output wire        burst_active,
    input  wire        bist_enable,
    input  wire        bist_request,
    input  wire        bist_write,
    input  wire [7:0]  bist_address,
    input  wire        bist_value,
    input  wire        bist_expect,
    input  wire        bist_check,
    output wire        bist_fail,
    input  wire        test_mode,
    input  wire        scan_en,
    output wire [15:0] scan_out,
    output wire        tx_sof,
    output wire [15:0] tx_data
);

    // core outputs
    // While the soft reset clears the core, its outputs are not taken, since a
    // burst still reads the result SRAM and the clear reaches the mixer's
    // registers at different times.
    wire write_offered = write_valid & ~core_reset;
    wire complete_offered = frame_complete & ~core_reset;
    wire clear_offered = result_clear & ~core_reset;

    // burst sequence
    reg       active;
    reg [9:0] count;
    reg       burst_parity;
    reg       next_parity;
    reg [1:0] complete;
    reg [1:0] half_busy;

    wire read_slot = active & (count[1:0] == 2'd0) & ~count[9];
    wire write_taken = write_offered & ~read_slot;
    // A burst starts only while div2_phase is high, so link_word always
    // changes at an edge where core_div2_clk falls and is a full core cycle
    // old at the next rising edge. Without this the output registers could
    // take the word launched at their own edge in a zero-delay simulation
    // and the word before it in silicon.
    wire start = ~active & complete[next_parity] & div2_phase;
    wire last = active & (count == 10'd515);

    always @(posedge clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            active <= 1'b0;
            count <= 10'd0;
            burst_parity <= 1'b0;
            next_parity <= 1'b0;
        end else if (clear_offered) begin
            active <= 1'b0;
            count <= 10'd0;
            burst_parity <= 1'b0;
            next_parity <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
            count <= 10'd0;
            burst_parity <= next_parity;
        end else if (last) begin
            active <= 1'b0;
            count <= 10'd0;
            next_parity <= ~next_parity;
        end else if (active) begin
            count <= count + 10'd1;
        end
    end

    // frames waiting, halves in use
    always @(posedge clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            complete <= 2'b00;
            half_busy <= 2'b00;
        end else if (clear_offered) begin
            complete <= 2'b00;
            half_busy <= 2'b00;
        end else begin
            if (complete_offered && !complete_parity) begin
                complete[0] <= 1'b1;
            end else if (start && !next_parity) begin
                complete[0] <= 1'b0;
            end
            if (complete_offered && complete_parity) begin
                complete[1] <= 1'b1;
            end else if (start && next_parity) begin
                complete[1] <= 1'b0;
            end
            if (write_taken && !write_address[7]) begin
                half_busy[0] <= 1'b1;
            end else if (last && !burst_parity) begin
                half_busy[0] <= 1'b0;
            end
            if (write_taken && write_address[7]) begin
                half_busy[1] <= 1'b1;
            end else if (last && burst_parity) begin
                half_busy[1] <= 1'b0;
            end
        end
    end

    assign write_ready = ~read_slot;
    assign result_pending = half_busy[0] | half_busy[1];
    assign result_half_busy = half_busy;
    assign burst_active = active;

    // result SRAM port
    reg        port_request;
    reg        port_write;
    reg [7:0]  port_address;
    reg [31:0] port_data;

    always @(posedge clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            port_request <= 1'b0;
            port_write <= 1'b0;
            port_address <= 8'd0;
            port_data <= 32'd0;
        end else if (read_slot) begin
            port_request <= 1'b1;
            port_write <= 1'b0;
            port_address <= {burst_parity, count[8:2]};
        end else if (core_reset) begin
            port_request <= 1'b0;
        end else begin
            port_request <= write_valid;
            port_write <= 1'b1;
            port_address <= write_address;
            port_data <= write_data;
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

    always @(posedge clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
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

    wire [31:0] read_data;

    mwf_sram #(
        .WIDTH (32)
    ) u_result_ram (
        .clk          (clk),
        .rst_n        (tx_rst_n),
        .request      (port_request),
        .write        (port_write),
        .address      (port_address),
        .write_data   (port_data),
        .read_data    (read_data),
        .bist_enable  (test_enable),
        .bist_request (test_request),
        .bist_write   (test_write),
        .bist_address (test_address),
        .bist_value   (test_value),
        .bist_expect  (test_expect),
        .bist_check   (test_check),
        .bist_fail    (bist_fail)
    );

    // link word, two core cycles each
    reg [15:0] link_word;
    reg        link_sof;

    // A read of count 4k returns in 4k+3, and its register holds until the
    // next read returns in 4k+7, so the imaginary part is still there at 4k+5.
    always @(posedge clk or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            link_word <= 16'd0;
            link_sof <= 1'b0;
        end else if (clear_offered || !active) begin
            link_word <= 16'd0;
            link_sof <= 1'b0;
        end else if (count[1:0] == 2'd3) begin
            link_word <= count[9] ? 16'd0 : read_data[31:16];
            link_sof <= (count[9:2] == 8'd0);
        end else if ((count[1:0] == 2'd1) && (count[9:2] != 8'd0)) begin
            link_word <= read_data[15:0];
            link_sof <= 1'b0;
        end
    end

    // output registers
    reg [15:0] tx_data_reg;
    reg        tx_sof_reg;

    always @(posedge div2_clk or negedge div2_rst_n) begin
        if (!div2_rst_n) begin
            tx_data_reg <= 16'd0;
            tx_sof_reg <= 1'b0;
        end else begin
            tx_data_reg <= link_word;
            tx_sof_reg <= link_sof;
        end
    end

    assign tx_sof = tx_sof_reg;

    // scan chain outputs
    // The tie cells stand in for the chain ends until scan insertion
    // reconnects the mux inputs, so they must survive synthesis.
    wire scan_select = test_mode & scan_en;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_scan
            (* keep *) sg13g2_tielo u_scan_tie (
                .L_LO (scan_out[bit_index])
            );

            sg13g2_mux2_2 u_scan_mux (
                .A0 (tx_data_reg[bit_index]),
                .A1 (scan_out[bit_index]),
                .S  (scan_select),
                .X  (tx_data[bit_index])
            );
        end
    endgenerate

endmodule
