// Result beat register and credit return register at the east column.
module tac_result_out #(
    parameter SLICES = 8
) (
    input                           clk,
    input                           reset,
    input                           scan_en,
    input      [28*SLICES-1:0]      out_residue,
    input                           result_valid,
    input      [15:0]               result_sideband,
    output reg                      res_valid,
    output reg [28*SLICES+15:0]     res_data,
    input                           res_credit,
    output reg                      credit_east
);

    // RESULT REGISTER
    wire result_clk;

    tac_clock_gate result_gate (
        .clk         (clk),
        .enable      (result_valid | reset),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge clk) begin
        if (reset) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= result_valid;
        end
    end

    always @(posedge result_clk) begin
        res_data <= {result_sideband, out_residue};
    end

    // CREDIT RETURN
    // Not reset, so that credits returned during a clk reset still count.
    always @(posedge clk) begin
        credit_east <= res_credit;
    end

endmodule
