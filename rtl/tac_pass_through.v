// Two-stage pass-through of the NTT cluster bus to the key-switch engine.
module tac_pass_through (
    input              clk,
    input              reset_west,
    input              reset_east,
    input              scan_en,
    input              pt_in_valid,
    input      [511:0] pt_in_data,
    output reg         pt_out_valid,
    output reg [511:0] pt_out_data
);

    // WEST STAGE
    wire        west_clk;
    reg         west_valid;
    reg [511:0] west_data;

    tac_clock_gate west_gate (
        .clk         (clk),
        .enable      (pt_in_valid | reset_west),
        .test_enable (scan_en),
        .gated_clk   (west_clk)
    );

    always @(posedge clk) begin
        if (reset_west) begin
            west_valid <= 1'b0;
        end else begin
            west_valid <= pt_in_valid;
        end
    end

    always @(posedge west_clk) begin
        west_data <= pt_in_data;
    end

    // EAST STAGE
    wire east_clk;

    tac_clock_gate east_gate (
        .clk         (clk),
        .enable      (west_valid | reset_east),
        .test_enable (scan_en),
        .gated_clk   (east_clk)
    );

    always @(posedge clk) begin
        if (reset_east) begin
            pt_out_valid <= 1'b0;
        end else begin
            pt_out_valid <= west_valid;
        end
    end

    always @(posedge east_clk) begin
        pt_out_data <= west_data;
    end

endmodule
