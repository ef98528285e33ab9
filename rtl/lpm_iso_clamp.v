// Isolation clamp to 0 built from kit AND gates, one per bit, with one enable for each group of bits.
module lpm_iso_clamp #(
    parameter WIDTH = 1,
    parameter GROUP = WIDTH
) (
    input  [WIDTH-1:0]                 data,
    input  [(WIDTH+GROUP-1)/GROUP-1:0] enable,
    output [WIDTH-1:0]                 clamped
);

genvar i;

generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
        AND2x2_ASAP7_75t_R u_and (
            .Y(clamped[i]),
            .A(data[i]),
            .B(enable[i / GROUP])
        );
    end
endgenerate

endmodule
