// Memory BIST controller running March C- on all twelve SRAMs at once
//
// A start pulse selects the SRAMs' BIST ports and runs the six March C-
// elements over the 256 addresses, one operation a cycle, on a broadcast bus.
// Every wrapper builds its data word from the bus and compares its own reads,
// so the controller only waits for the last compare and then holds the twelve
// sticky fail bits as the result.
module mwf_mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    output wire        done,
    output wire        running,
    output wire        bist_enable,
    output wire        bist_request,
    output wire        bist_write,
    output wire [7:0]  bist_address,
    output wire        bist_value,
    output wire        bist_expect,
    output wire        bist_check,
    input  wire [11:0] fail,
    output wire [11:0] result
);

    localparam IDLE  = 2'd0;
    localparam SETUP = 2'd1;
    localparam MARCH = 2'd2;
    localparam DRAIN = 2'd3;

    // The bus is registered once more beside each SRAM and the wrapper
    // compares two cycles after its request, so the last fail bit is valid
    // four cycles after the last operation is on the bus. We wait six.
    localparam [2:0] DRAIN_CYCLES = 3'd6;

    reg [1:0] state;
    reg [2:0] element;
    reg [7:0] address;
    reg       second;
    reg [2:0] wait_count;

    // March C- elements: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 up
    wire two_operations = (element != 3'd0) && (element != 3'd5);
    wire descending = (element == 3'd3) || (element == 3'd4);
    wire read_value = (element == 3'd2) || (element == 3'd4);
    wire is_read = (element != 3'd0) && !second;
    wire address_last = descending ? (address == 8'd0) : (address == 8'd255);
    wire element_last = !two_operations || second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
            wait_count <= 3'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= SETUP;
                    end
                    element <= 3'd0;
                    address <= 8'd0;
                    second <= 1'b0;
                    wait_count <= 3'd0;
                end
                SETUP: begin
                    state <= MARCH;
                end
                MARCH: begin
                    if (!element_last) begin
                        second <= 1'b1;
                    end else if (!address_last) begin
                        second <= 1'b0;
                        address <= descending ? address - 8'd1 : address + 8'd1;
                    end else if (element == 3'd5) begin
                        second <= 1'b0;
                        state <= DRAIN;
                    end else begin
                        second <= 1'b0;
                        element <= element + 3'd1;
                        address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
                    end
                end
                default: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == DRAIN_CYCLES) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // broadcast bus
    reg       enable_reg;
    reg       request_reg;
    reg       write_reg;
    reg [7:0] address_reg;
    reg       value_reg;
    reg       expect_reg;
    reg       check_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_reg <= 1'b0;
            request_reg <= 1'b0;
            write_reg <= 1'b0;
            address_reg <= 8'd0;
            value_reg <= 1'b0;
            expect_reg <= 1'b0;
            check_reg <= 1'b0;
        end else begin
            enable_reg <= (state != IDLE);
            request_reg <= (state == MARCH);
            write_reg <= (state == MARCH) && !is_read;
            address_reg <= address;
            value_reg <= (element != 3'd0) && !read_value;
            expect_reg <= read_value;
            check_reg <= (state == MARCH) && is_read;
        end
    end

    assign bist_enable = enable_reg;
    assign bist_request = request_reg;
    assign bist_write = write_reg;
    assign bist_address = address_reg;
    assign bist_value = value_reg;
    assign bist_expect = expect_reg;
    assign bist_check = check_reg;

    // result
    reg        done_reg;
    reg [11:0] result_reg;
    wire       finish = (state == DRAIN) && (wait_count == DRAIN_CYCLES);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_reg <= 1'b0;
            result_reg <= 12'd0;
        end else begin
            done_reg <= finish;
            if (start && (state == IDLE)) begin
                result_reg <= 12'd0;
            end else if (finish) begin
                result_reg <= fail;
            end
        end
    end

    assign done = done_reg;
    assign running = (state != IDLE);
    assign result = result_reg;

endmodule
