// Two-flop synchronizer for one level signal.
module tac_sync (
    input  clk,
    input  reset,
    input  data_in,
    output data_out
);

    reg [1:0] stage;

    always @(posedge clk) begin
        if (reset) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], data_in};
        end
    end

    assign data_out = stage[1];

endmodule
