// Clock buffer for named clock roots and the forwarded clock
module mwf_clock_buffer (
    input  wire clk_in,
    output wire clk_out
);

    sg13g2_buf_8 u_buffer (
        .A (clk_in),
        .X (clk_out)
    );

endmodule
