// Operand select: working store entry, constant or parameter of the parity set
module mwf_lane_operand (
    input  wire [5:0]   code,
    input  wire [47:0]  stored,
    input  wire [335:0] parameters,
    input  wire         scale_one,
    output reg  [47:0]  value
);

    localparam [47:0] ONE  = {8'd129, 20'h40000, 20'd0};
    localparam [47:0] FOUR = {8'd131, 20'h40000, 20'd0};

    // codes 42 to 48 follow the parameter bus order, LAMBDA first
    always @* begin
        case (code)
            6'd40:   value = ONE;
            6'd41:   value = FOUR;
            6'd42:   value = parameters[47:0];
            6'd43:   value = parameters[95:48];
            6'd44:   value = parameters[143:96];
            6'd45:   value = parameters[191:144];
            6'd46:   value = parameters[239:192];
            6'd47:   value = parameters[287:240];
            6'd48:   value = parameters[335:288];
            6'd49:   value = scale_one ? ONE : parameters[143:96];
            default: value = (code < 6'd40) ? stored : 48'd0;
        endcase
    end

endmodule
