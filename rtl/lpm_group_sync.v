// Synchronizer for a group of levels that must be read together.
module lpm_group_sync #(
    parameter WIDTH = 1
) (
    input                  clk,
    input      [WIDTH-1:0] data_in,
    output reg [WIDTH-1:0] data_out
);

reg [WIDTH-1:0] first_stage;
reg [WIDTH-1:0] second_stage;
reg [WIDTH-1:0] previous_sample;

always @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
    previous_sample <= second_stage;
end

// A sample taken while the bits of one change were still arriving can mix old and new values. The source
// changes at most once in one period of clk plus the bound on its paths, so two successive samples are
// never both mixed, and only a sample that the next one repeats is passed on.
always @(posedge clk) begin
    if (second_stage == previous_sample) begin
        data_out <= second_stage;
    end
end

endmodule
