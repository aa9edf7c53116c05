// Reset synchronizer with asynchronous assertion and synchronous release.
module tac_reset_sync #(
    parameter COPIES = 1
) (
    input               clk,
    input               reset_n,
    input               test_mode,
    output [COPIES-1:0] reset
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
    reg hold_stage;

    always @(posedge clk) begin
        hold_stage <= release_stage[1];
    end

    // The last stage stands once for each region that it serves, so that no
    // single flop drives the reset across the die. The keep attribute stops
    // synthesis from merging the copies.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : release_copy
            reg stage;

            (* keep *)
            always @(posedge clk) begin
                stage <= hold_stage;
            end

            assign reset[copy] = test_mode ? !reset_n : !stage;
        end
    endgenerate

endmodule
