// Clock and reset unit with the divider, test clock muxes and reset synchronizers
//
// core_div2_clk is a divider register on core_clk behind a clock buffer, and
// tx_clk is it forwarded through a second buffer. In test mode every clock is
// replaced by clk, every reset comes straight from rst_n, and the divider is
// held in reset. The soft reset asserts the core and receive domains from its
// level synchronized to clk and releases them from the register's level, and
// it enters the transmit domains only once no burst is active, so a burst in
// progress always completes.
module mwf_clock_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire rx_clk_pad,
    input  wire spi_sclk_pad,
    input  wire test_mode,
    input  wire soft_reset,
    input  wire burst_active,
    output wire core_clk,
    output wire rx_clk,
    output wire spi_clk,
    output wire div2_clk,
    output wire div2_phase,
    output wire tx_clk,
    output wire core_rst_n,
    output wire core_hard_rst_n,
    output wire rx_rst_n,
    output wire spi_rst_n,
    output wire tx_rst_n,
    output wire div2_rst_n,
    output wire soft_reset_core
);

    assign core_clk = clk;

    // hard reset of the core domain
    mwf_reset_sync u_core_hard_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_hard_rst_n)
    );

    // divider
    // In test mode core_div2_clk is clk, so the divider has no use there and is
    // held in reset. Its clock pin is the root of core_div2_clk's tree, about
    // 2.4 ns ahead of the other core_clk registers; with its reset straight from
    // rst_n in the test modes it would count as a register on the rst_n port
    // path, outside the port arrival window in shift (sign-off clocks group,
    // release run rel-1: 2.369 ns against 1.2 ns).
    reg divider;
    wire divider_rst_n = core_hard_rst_n & ~test_mode;

    always @(posedge clk or negedge divider_rst_n) begin
        if (!divider_rst_n) begin
            divider <= 1'b0;
        end else begin
            divider <= ~divider;
        end
    end

    // high in the core cycle at whose end core_div2_clk falls
    assign div2_phase = divider;

    wire divider_clk;

    mwf_clock_buffer u_div2_buffer (
        .clk_in  (divider),
        .clk_out (divider_clk)
    );

    // test clock muxes
    mwf_clock_mux u_div2_mux (
        .clk0    (divider_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (div2_clk)
    );

    mwf_clock_mux u_rx_clk_mux (
        .clk0    (rx_clk_pad),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (rx_clk)
    );

    mwf_clock_mux u_spi_clk_mux (
        .clk0    (spi_sclk_pad),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (spi_clk)
    );

    // forwarded link clock
    mwf_clock_buffer u_tx_clk_buffer (
        .clk_in  (div2_clk),
        .clk_out (tx_clk)
    );

    // soft reset, synchronized to clk
    mwf_sync #(
        .WIDTH (1)
    ) u_soft_reset_sync (
        .clk      (clk),
        .rst_n    (core_hard_rst_n),
        .data_in  (soft_reset),
        .data_out (soft_reset_core)
    );

    // soft reset into the core and receive domains
    // The assertion comes from the synchronized level, so the clear starts at
    // a clk edge and the transmitter, which stays out of reset during a burst,
    // can stop taking the core's outputs at that same edge instead of sampling
    // them halfway through the clear. The release comes from the register's
    // own level, which falls at edge 25 of the write, so the reset
    // synchronizers' two flops run alongside the SPI write handshake's two
    // and the core is out of reset at least one clk cycle before it samples a
    // BIST request written with the release. The level is held for at least
    // 5 us, so both terms are steady at each other's edges.
    wire soft_rst_n = rst_n & ~(soft_reset_core & soft_reset);

    mwf_reset_sync u_core_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .reset_in_n  (soft_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_rst_n)
    );

    mwf_reset_sync u_rx_reset (
        .clk         (rx_clk),
        .rst_n       (rst_n),
        .reset_in_n  (soft_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (rx_rst_n)
    );

    assign spi_rst_n = rst_n;

    // soft reset into the transmit domains
    // Once taken, the hold stays until the soft reset is released, so a burst
    // that would start in the same cycle is cut before its first word.
    reg transmit_hold;

    always @(posedge clk or negedge core_hard_rst_n) begin
        if (!core_hard_rst_n) begin
            transmit_hold <= 1'b0;
        end else begin
            transmit_hold <= soft_reset_core & (transmit_hold | ~burst_active);
        end
    end

    wire transmit_rst_n = rst_n & ~transmit_hold;

    mwf_reset_sync u_tx_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .reset_in_n  (transmit_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (tx_rst_n)
    );

    mwf_reset_sync u_div2_reset (
        .clk         (div2_clk),
        .rst_n       (rst_n),
        .reset_in_n  (transmit_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (div2_rst_n)
    );

endmodule
