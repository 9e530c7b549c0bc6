// Cambric-MWF chip top: pad ring and core
module mwf_chip (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        rx_clk,
    input  wire        rx_sof,
    input  wire [15:0] rx_data,
    output wire        rx_ready,
    output wire        tx_clk,
    output wire        tx_sof,
    output wire [15:0] tx_data,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso
);

    wire        core_clk_pad;
    wire        core_rst_n;
    wire        core_test_mode;
    wire        core_scan_en;
    wire        core_rx_clk;
    wire        core_rx_sof;
    wire [15:0] core_rx_data;
    wire        core_rx_ready;
    wire        core_tx_clk;
    wire        core_tx_sof;
    wire [15:0] core_tx_data;
    wire        core_spi_sclk;
    wire        core_spi_cs_n;
    wire        core_spi_mosi;
    wire        core_spi_miso;

    // south edge inputs
    sg13g2_IOPadIn u_pad_clk       (.pad(clk),       .p2c(core_clk_pad));
    sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n),     .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en),   .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_spi_sclk  (.pad(spi_sclk),  .p2c(core_spi_sclk));
    sg13g2_IOPadIn u_pad_spi_cs_n  (.pad(spi_cs_n),  .p2c(core_spi_cs_n));
    sg13g2_IOPadIn u_pad_spi_mosi  (.pad(spi_mosi),  .p2c(core_spi_mosi));

    // south edge output
    sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));

    // west edge, host link in
    sg13g2_IOPadIn      u_pad_rx_clk   (.pad(rx_clk),   .p2c(core_rx_clk));
    sg13g2_IOPadIn      u_pad_rx_sof   (.pad(rx_sof),   .p2c(core_rx_sof));
    sg13g2_IOPadOut16mA u_pad_rx_ready (.pad(rx_ready), .c2p(core_rx_ready));

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_link_pads
            sg13g2_IOPadIn      u_pad_rx_data (.pad(rx_data[bit_index]), .p2c(core_rx_data[bit_index]));
            sg13g2_IOPadOut16mA u_pad_tx_data (.pad(tx_data[bit_index]), .c2p(core_tx_data[bit_index]));
        end
    endgenerate

    // east edge, link out
    sg13g2_IOPadOut16mA u_pad_tx_clk (.pad(tx_clk), .c2p(core_tx_clk));
    sg13g2_IOPadOut16mA u_pad_tx_sof (.pad(tx_sof), .c2p(core_tx_sof));

    // core supply pads, three pairs on each of north and south
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s2 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n2 ();

    // pad ring supply, one pair on each edge
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

    mwf_core u_core (
        .clk       (core_clk_pad),
        .rst_n     (core_rst_n),
        .test_mode (core_test_mode),
        .scan_en   (core_scan_en),
        .rx_clk    (core_rx_clk),
        .rx_sof    (core_rx_sof),
        .rx_data   (core_rx_data),
        .rx_ready  (core_rx_ready),
        .tx_clk    (core_tx_clk),
        .tx_sof    (core_tx_sof),
        .tx_data   (core_tx_data),
        .spi_sclk  (core_spi_sclk),
        .spi_cs_n  (core_spi_cs_n),
        .spi_mosi  (core_spi_mosi),
        .spi_miso  (core_spi_miso)
    );

endmodule
