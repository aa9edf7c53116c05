// Scan shift through every chain of a netlist written from a placed or routed database.
`timescale 1ns/1ps

module tac_scan_tb;

    `include "scan_sizes.vh"

    localparam SHIFTS = LONGEST + 64;

    reg shift_clock = 1'b0;

    always #5 shift_clock = !shift_clock;

    reg  [CHAINS-1:0] scan_in = 0;
    wire [CHAINS-1:0] scan_out;

    integer chain_length [0:CHAINS-1];
    reg     chain_parity [0:CHAINS-1];
    reg     pattern [0:CHAINS-1][1:SHIFTS];
    integer errors [0:CHAINS-1];

    // Stage p of a chain holds, after shift s, the bit that entered at shift
    // s - p + 1, inverted once for each inverting stage up to p.
    integer faults = 0;

    task check_stage(input integer chain, input integer position, input parity, input value,
                     input [8*200-1:0] name);
        reg expected;
        begin
            expected = pattern[chain][SHIFTS - position + 1] ^ parity;
            if (value !== expected) begin
                faults = faults + 1;
                if (faults <= 10) begin
                    $display("FAIL: chain %0d stage %0d (%0s) holds %b, expected %b",
                             chain, position, name, value, expected);
                end
            end
        end
    endtask

    `include "scan_chains.vh"

    // SHIFT
    integer chain;
    integer shift;
    integer seed = 7;
    integer total;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors[chain] = 0;
            for (shift = 1; shift <= SHIFTS; shift = shift + 1) begin
                pattern[chain][shift] = $random(seed);
            end
        end

        @(negedge shift_clock);
        for (shift = 1; shift <= SHIFTS; shift = shift + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern[chain][shift];
            end
            @(negedge shift_clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (chain_length[chain] > 0 && shift >= chain_length[chain] &&
                    scan_out[chain] !== (pattern[chain][shift - chain_length[chain] + 1] ^ chain_parity[chain])) begin
                    errors[chain] = errors[chain] + 1;
                    if (errors[chain] == 1) begin
                        $display("FAIL: scan_out[%0d] after shift %0d is %b, expected %b from shift %0d",
                                 chain, shift, scan_out[chain],
                                 pattern[chain][shift - chain_length[chain] + 1] ^ chain_parity[chain],
                                 shift - chain_length[chain] + 1);
                    end
                end
            end
        end

        // stages
        check_chain_stages;

        total = faults + ORDER_FAULTS;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (chain_length[chain] == 0) begin
                $display("chain %0d: no chain order", chain);
            end else begin
                $display("chain %0d: %0d stages, %0s, %0d wrong bits at scan_out", chain, chain_length[chain],
                         chain_parity[chain] ? "inverting" : "not inverting", errors[chain]);
            end
            total = total + errors[chain] + (chain_length[chain] == 0);
        end
        if (total == 0) begin
            $display("scan: pass, %0d chains, %0d shifts", CHAINS, SHIFTS);
        end else begin
            $display("scan: FAIL, %0d stage faults, %0d order faults", faults, ORDER_FAULTS);
            $fatal(1);
        end
        $finish;
    end

endmodule
