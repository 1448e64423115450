// Scan shift bench for the stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

    // one clock for all three ports, as in scan shift
    localparam PERIOD_NS = 40.0;

    reg shift_clock = 1'b0;

    always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

    wire clk_core   = shift_clock;
    wire clk_reg    = shift_clock;
    wire clk_tdec   = shift_clock;
    wire rst_core_n = 1'b1;
    wire rst_reg_n  = 1'b1;
    wire rst_tdec_n = 1'b1;

    // block under test
    `include "bench_dut.vh"

    // hold every other input low, with test_mode and scan_en high
    initial begin
        {demap_valid, demap_data, demap_index, demap_kind, demap_last} = 0;
        {sf_strobe, sf_subframe, sf_sfn} = 0;
        {dci_ready, mtch_tready} = 0;
        {tdec_valid, tdec_data, tdec_first, tdec_last} = 0;
        {csr_awvalid, csr_awaddr, csr_wvalid, csr_wdata, csr_wstrb, csr_bready} = 0;
        {csr_arvalid, csr_araddr, csr_rready} = 0;
        scan_in   = 8'd0;
        scan_en   = 1'b1;
        test_mode = 1'b1;
    end

    // read chain lengths and polarities
    localparam CHAINS = 8;
    localparam MARGIN = 32;

    integer length [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    integer longest;
    integer cycles;
    integer chain;
    integer plusarg_value;
    reg [8*16-1:0] plusarg_format;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = 0;
            inverted[chain] = 0;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(plusarg_format, "length%0d=%%d", chain);
            if ($value$plusargs(plusarg_format, plusarg_value)) length[chain] = plusarg_value;
            $sformat(plusarg_format, "inverted%0d=%%d", chain);
            if ($value$plusargs(plusarg_format, plusarg_value)) inverted[chain] = plusarg_value;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] > longest) longest = length[chain];
        end
        cycles = 3 * longest + MARGIN;
    end

    // Pattern bit of a chain at a shift cycle
    // A lone one walks through the chain first, then alternating bits fill it at least once.
    function pattern_bit;
        input integer chain_length;
        input integer cycle;
        begin
            if (cycle == 0) begin
                pattern_bit = 1'b1;
            end else if (cycle <= chain_length + 1) begin
                pattern_bit = 1'b0;
            end else begin
                pattern_bit = cycle[0];
            end
        end
    endfunction

    // shift and compare
    localparam MAX_REPORTS = 5;

    integer cycle;
    integer errors [0:CHAINS-1];
    integer unknowns [0:CHAINS-1];
    integer one_out [0:CHAINS-1];
    integer failed_chains;
    reg     expected;
    reg     observed;

    initial begin
        $timeformat(-9, 0, " ns", 0);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors[chain] = 0;
            unknowns[chain] = 0;
            one_out[chain] = -1;
        end
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan_shift: chain %0d, %0d flops, %0s", chain, length[chain],
                     inverted[chain] ? "inverting" : "not inverting");
        end
        $display("scan_shift: %0d shift cycles at %0.0f ns, test_mode and scan_en high", cycles, PERIOD_NS);

        // Sample and drive 10 ns before each rising edge, after the falling
        // edge, so that a lockup latch at a chain end has passed its bit.
        #(PERIOD_NS / 2 - 11);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                observed = scan_out[chain];
                if (length[chain] > 0 && observed === (1'b1 ^ inverted[chain]) && one_out[chain] < 0) begin
                    one_out[chain] = cycle;
                end
                if (length[chain] > 0 && cycle >= length[chain]) begin
                    expected = pattern_bit(length[chain], cycle - length[chain]) ^ inverted[chain];
                    if (observed !== 1'b0 && observed !== 1'b1) begin
                        unknowns[chain] = unknowns[chain] + 1;
                    end
                    if (observed !== expected) begin
                        if (errors[chain] < MAX_REPORTS) begin
                            $display("scan_shift: chain %0d cycle %0d at %0t: scan_out %b, expected %b",
                                     chain, cycle, $realtime, observed, expected);
                        end
                        errors[chain] = errors[chain] + 1;
                    end
                end
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern_bit(length[chain], cycle) ^ inverted[chain];
            end
            if (cycle % 500 == 499) begin
                $display("scan_shift: %0d cycles shifted", cycle + 1);
            end
            #(PERIOD_NS);
        end

        // report each chain
        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 0) begin
                $display("scan_shift: chain %0d FAIL, no length given", chain);
                failed_chains = failed_chains + 1;
            end else if (errors[chain] == 0) begin
                $display("scan_shift: chain %0d PASS, %0d flops, walking one out after %0d cycles, %0d bits compared",
                         chain, length[chain], one_out[chain], cycles - length[chain]);
            end else begin
                $display("scan_shift: chain %0d FAIL, %0d flops, walking one out after %0d cycles, %0d of %0d bits wrong (%0d unknown)",
                         chain, length[chain], one_out[chain], errors[chain], cycles - length[chain],
                         unknowns[chain]);
                failed_chains = failed_chains + 1;
            end
        end
        if (failed_chains == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL: %0d chains", failed_chains);
        end
        $finish;
    end

endmodule
