// Substitution-permutation hash that picks the bank, sub-bank and bucket of one length group.
module lpm_hash #(
    parameter GROUP = 0
) (
    input  [31:0] dest,
    input         map_four,
    output [2:0]  bank,
    output        sub_bank,
    output [7:0]  bucket
);

localparam HASHED_BITS = 12 + 4 * GROUP;
localparam NIBBLES = 3 + GROUP;
localparam ROTATE_LOW = GROUP;
localparam ROTATE_MIDDLE = (GROUP + 5) % 12;
localparam ROTATE_HIGH = (GROUP + 9) % 12;

// WIRING TABLES
// One field per group and bit lane, lane 3 first. Offsets are in nibbles, modulo NIBBLES.
localparam [71:0] FIRST_OFFSETS = {
    3'd3, 3'd5, 3'd4, 3'd0,   // group 5
    3'd2, 3'd0, 3'd5, 3'd0,   // group 4
    3'd3, 3'd3, 3'd3, 3'd0,   // group 3
    3'd2, 3'd2, 3'd2, 3'd0,   // group 2
    3'd3, 3'd3, 3'd3, 3'd0,   // group 1
    3'd0, 3'd2, 3'd1, 3'd0    // group 0
};
localparam [71:0] SECOND_OFFSETS = {
    3'd5, 3'd4, 3'd5, 3'd0,   // group 5
    3'd4, 3'd1, 3'd1, 3'd0,   // group 4
    3'd3, 3'd3, 3'd3, 3'd0,   // group 3
    3'd1, 3'd1, 3'd1, 3'd0,   // group 2
    3'd3, 3'd3, 3'd3, 3'd0,   // group 1
    3'd0, 3'd2, 3'd1, 3'd0    // group 0
};
localparam [47:0] FIRST_LANES = {
    2'd2, 2'd0, 2'd1, 2'd3,   // group 5
    2'd3, 2'd2, 2'd1, 2'd0,   // group 4
    2'd3, 2'd2, 2'd1, 2'd0,   // group 3
    2'd3, 2'd2, 2'd1, 2'd0,   // group 2
    2'd1, 2'd2, 2'd3, 2'd0,   // group 1
    2'd3, 2'd2, 2'd1, 2'd0    // group 0
};
localparam [47:0] SECOND_LANES = {
    2'd0, 2'd1, 2'd2, 2'd3,   // group 5
    2'd3, 2'd2, 2'd1, 2'd0,   // group 4
    2'd3, 2'd2, 2'd1, 2'd0,   // group 3
    2'd3, 2'd2, 2'd1, 2'd0,   // group 2
    2'd1, 2'd2, 2'd3, 2'd0,   // group 1
    2'd3, 2'd2, 2'd1, 2'd0    // group 0
};

genvar i;
genvar j;

// S-BOX OF PRESENT
function [3:0] substitute;
    input [3:0] value;
    begin
        case (value)
            4'h0: substitute = 4'hC;
            4'h1: substitute = 4'h5;
            4'h2: substitute = 4'h6;
            4'h3: substitute = 4'hB;
            4'h4: substitute = 4'h9;
            4'h5: substitute = 4'h0;
            4'h6: substitute = 4'hA;
            4'h7: substitute = 4'hD;
            4'h8: substitute = 4'h3;
            4'h9: substitute = 4'hE;
            4'hA: substitute = 4'hF;
            4'hB: substitute = 4'h8;
            4'hC: substitute = 4'h4;
            4'hD: substitute = 4'h7;
            4'hE: substitute = 4'h1;
            default: substitute = 4'h2;
        endcase
    end
endfunction

// LEADING BITS
wire [HASHED_BITS-1:0] hashed = dest[31:32-HASHED_BITS];

// THREE LAYERS
// Bit j of nibble i moves to its lane in nibble (i + offset) mod NIBBLES between two layers.
wire [HASHED_BITS-1:0] layer_one;
wire [HASHED_BITS-1:0] moved_one;
wire [HASHED_BITS-1:0] layer_two;
wire [HASHED_BITS-1:0] moved_two;
wire [HASHED_BITS-1:0] layer_three;

generate
    for (i = 0; i < NIBBLES; i = i + 1) begin : g_nibble
        assign layer_one[4*i +: 4] = substitute(hashed[4*i +: 4]);
        assign layer_two[4*i +: 4] = substitute(moved_one[4*i +: 4]);
        assign layer_three[4*i +: 4] = substitute(moved_two[4*i +: 4]);

        for (j = 0; j < 4; j = j + 1) begin : g_bit
            localparam integer FIRST = {29'd0, FIRST_OFFSETS[12*GROUP + 3*j +: 3]};
            localparam integer SECOND = {29'd0, SECOND_OFFSETS[12*GROUP + 3*j +: 3]};
            localparam integer FIRST_LANE = {30'd0, FIRST_LANES[8*GROUP + 2*j +: 2]};
            localparam integer SECOND_LANE = {30'd0, SECOND_LANES[8*GROUP + 2*j +: 2]};

            assign moved_one[4*((i+FIRST)%NIBBLES) + FIRST_LANE] = layer_one[4*i + j];
            assign moved_two[4*((i+SECOND)%NIBBLES) + SECOND_LANE] = layer_two[4*i + j];
        end
    end
endgenerate

// THREE CHUNKS
wire [35:0] mixed = {{(36 - HASHED_BITS){1'b0}}, layer_three};
wire [11:0] low = mixed[11:0];
wire [11:0] middle = mixed[23:12];
wire [11:0] high = mixed[35:24];

// ROTATE AND FOLD
wire [11:0] low_rotated = (low << ROTATE_LOW) | (low >> (12 - ROTATE_LOW));
wire [11:0] middle_rotated = (middle << ROTATE_MIDDLE) | (middle >> (12 - ROTATE_MIDDLE));
wire [11:0] high_rotated = (high << ROTATE_HIGH) | (high >> (12 - ROTATE_HIGH));
wire [11:0] folded = low_rotated ^ middle_rotated ^ high_rotated;

// The four-bank map folds bank 4+k onto bank k.
assign bank = {folded[11] & ~map_four, folded[10:9]};
assign sub_bank = folded[8];
assign bucket = folded[7:0];

endmodule
