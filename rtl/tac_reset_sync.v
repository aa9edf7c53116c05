// Reset synchronizer with asynchronous assertion and synchronous release.
module tac_reset_sync (
    input  clk,
    input  reset_n,
    input  test_mode,
    output reset
);

    // ASYNCHRONOUS STAGES
    reg [1:0] release_stage;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            release_stage <= 2'b00;
        end else begin
            release_stage <= {release_stage[0], 1'b1};
        end
    end

    // PLAIN STAGES
    // Two more flops without asynchronous reset, so that the logic sees a
    // reset whose assertion is synchronous as well as its release.
    reg [1:0] hold_stage;

    always @(posedge clk) begin
        hold_stage <= {hold_stage[0], release_stage[1]};
    end

    assign reset = test_mode ? !reset_n : !hold_stage[1];

endmodule
