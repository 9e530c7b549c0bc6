// Operand select: working store register, constant or parameter of the parity set
module mwf_lane_operand (
    input  wire [6:0]   code,
    input  wire [47:0]  stored,
    input  wire [335:0] parameters,
    input  wire         scale_one,
    output reg  [47:0]  value
);

    localparam [47:0] ONE  = {8'd129, 20'h40000, 20'd0};
    localparam [47:0] FOUR = {8'd131, 20'h40000, 20'd0};

    // codes 66 to 72 follow the parameter bus order, LAMBDA first
    always @* begin
        if (!code[6]) begin
            value = stored;
        end else begin
            case (code[3:0])
                4'd0:    value = ONE;
                4'd1:    value = FOUR;
                4'd2:    value = parameters[47:0];
                4'd3:    value = parameters[95:48];
                4'd4:    value = parameters[143:96];
                4'd5:    value = parameters[191:144];
                4'd6:    value = parameters[239:192];
                4'd7:    value = parameters[287:240];
                4'd8:    value = parameters[335:288];
                4'd9:    value = scale_one ? ONE : parameters[143:96];
                default: value = 48'd0;
            endcase
        end
    end

endmodule
