// Single-port SRAM macro with its input, read and BIST registers
//
// Every macro input is launched from a falling-edge register beside the
// macro, so a request registered by the caller in cycle k reaches the macro at
// the end of k and hold is met by half a period. The read register captures
// A_DOUT on every rising edge: the macro holds A_DOUT between reads, so the
// register needs no enable and read_data only changes one cycle after a read.
// In BIST the wrapper builds its write word from bist_value and compares its
// own read register against bist_expect two cycles after the request.
module mwf_sram #(
    parameter WIDTH = 48
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             request,
    input  wire             write,
    input  wire [7:0]       address,
    input  wire [WIDTH-1:0] write_data,
    output wire [WIDTH-1:0] read_data,
    input  wire             bist_enable,
    input  wire             bist_request,
    input  wire             bist_write,
    input  wire [7:0]       bist_address,
    input  wire             bist_value,
    input  wire             bist_expect,
    input  wire             bist_check,
    output wire             bist_fail
);

    // functional port, falling edge
    reg             port_enable;
    reg             port_write;
    reg             port_read;
    reg [7:0]       port_address;
    reg [WIDTH-1:0] port_data;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= 1'b0;
            port_write <= 1'b0;
            port_read <= 1'b0;
            port_address <= 8'd0;
            port_data <= {WIDTH{1'b0}};
        end else begin
            port_enable <= request;
            port_write <= request & write;
            port_read <= request & ~write;
            port_address <= address;
            port_data <= write_data;
        end
    end

    // BIST port, falling edge
    reg       test_select;
    reg       test_enable;
    reg       test_write;
    reg       test_read;
    reg [7:0] test_address;
    reg       test_value;

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_select <= 1'b0;
            test_enable <= 1'b0;
            test_write <= 1'b0;
            test_read <= 1'b0;
            test_address <= 8'd0;
            test_value <= 1'b0;
        end else begin
            test_select <= bist_enable;
            test_enable <= bist_request;
            test_write <= bist_request & bist_write;
            test_read <= bist_request & ~bist_write;
            test_address <= bist_address;
            test_value <= bist_value;
        end
    end

    // macro
    wire [WIDTH-1:0] macro_data;
    wire [WIDTH-1:0] all_ones = {WIDTH{1'b1}};
    wire [WIDTH-1:0] test_data = {WIDTH{test_value}};

    generate
        if (WIDTH == 64) begin : g_256x64
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (port_enable),
                .A_WEN       (port_write),
                .A_REN       (port_read),
                .A_ADDR      (port_address),
                .A_DIN       (port_data),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_data),
                .A_BM        (all_ones),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (test_select),
                .A_BIST_MEN  (test_enable),
                .A_BIST_WEN  (test_write),
                .A_BIST_REN  (test_read),
                .A_BIST_ADDR (test_address),
                .A_BIST_DIN  (test_data),
                .A_BIST_BM   (all_ones)
            );
        end else if (WIDTH == 32) begin : g_256x32
            RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (port_enable),
                .A_WEN       (port_write),
                .A_REN       (port_read),
                .A_ADDR      (port_address),
                .A_DIN       (port_data),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_data),
                .A_BM        (all_ones),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (test_select),
                .A_BIST_MEN  (test_enable),
                .A_BIST_WEN  (test_write),
                .A_BIST_REN  (test_read),
                .A_BIST_ADDR (test_address),
                .A_BIST_DIN  (test_data),
                .A_BIST_BM   (all_ones)
            );
        end else begin : g_256x48
            RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (port_enable),
                .A_WEN       (port_write),
                .A_REN       (port_read),
                .A_ADDR      (port_address),
                .A_DIN       (port_data),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_data),
                .A_BM        (all_ones),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (test_select),
                .A_BIST_MEN  (test_enable),
                .A_BIST_WEN  (test_write),
                .A_BIST_REN  (test_read),
                .A_BIST_ADDR (test_address),
                .A_BIST_DIN  (test_data),
                .A_BIST_BM   (all_ones)
            );
        end
    endgenerate

    // read register
    reg [WIDTH-1:0] read_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= {WIDTH{1'b0}};
        end else begin
            read_word <= macro_data;
        end
    end

    assign read_data = read_word;

    // BIST compare
    reg check_delay;
    reg expect_delay;
    reg check_now;
    reg expect_now;
    reg fail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_delay <= 1'b0;
            expect_delay <= 1'b0;
            check_now <= 1'b0;
            expect_now <= 1'b0;
        end else begin
            check_delay <= bist_enable & bist_request & bist_check;
            expect_delay <= bist_expect;
            check_now <= check_delay;
            expect_now <= expect_delay;
        end
    end

    wire mismatch = |(read_word ^ {WIDTH{expect_now}});

    // The flag is held clear while the BIST port is deselected, so every run
    // starts from a clean result.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (!bist_enable) begin
            fail <= 1'b0;
        end else if (check_now && mismatch) begin
            fail <= 1'b1;
        end
    end

    assign bist_fail = fail;

endmodule
