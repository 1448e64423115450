// Root clock gate enable checks

`timescale 1ns/1ps

// Check one root gate: its enable flop must equal the OR of its terms one
// clk_core cycle earlier, low after idle terms and high after a busy one.
`define ROOT_GATE(NAME, TERMS) \
    logic NAME``_terms = 1'b0; \
    always @(posedge bench.clk_core) begin \
        if (gates_judged && NAME``_terms && bench.dut.u_clock_reset.enable_``NAME !== 1'b1) begin \
            bench.fail($sformatf("root gate %s: enable_%s is %b a cycle after an enable term was high", \
                                 `"NAME`", `"NAME`", bench.dut.u_clock_reset.enable_``NAME)); \
        end \
        if (gates_judged && !NAME``_terms && bench.dut.u_clock_reset.enable_``NAME !== 1'b0) begin \
            bench.fail($sformatf("root gate %s: enable_%s is %b a cycle after every enable term was low", \
                                 `"NAME`", `"NAME`", bench.dut.u_clock_reset.enable_``NAME)); \
        end \
        NAME``_terms <= |(TERMS); \
    end

module vistula_gate_tb;

    vistula_tb bench ();

    // clk_core edges since the core reset left, up to 3
    int core_live = 0;

    always @(posedge bench.clk_core or negedge bench.dut.u_clock_reset.core_rst_n) begin
        if (!bench.dut.u_clock_reset.core_rst_n) begin
            core_live <= 0;
        end else if (core_live < 3) begin
            core_live <= core_live + 1;
        end
    end

    // Judge the enables once the wake registers have left reset, and only with scan_en low.
    wire gates_judged = core_live == 3 && bench.dut.scan_en === 1'b0;

    // wake registers of the strobe and the REG link
    logic strobe_wake = 1'b0;
    logic demap_wake = 1'b0;

    always @(posedge bench.clk_core) begin
        strobe_wake <= bench.sf_strobe;
        demap_wake <= bench.demap_valid;
    end

    // root gates and their enable terms
    `ROOT_GATE(ingress, bench.dut.ingress_busy | demap_wake | strobe_wake)
    `ROOT_GATE(pcfich, bench.dut.pcfich_busy | bench.dut.ingress_busy)
    `ROOT_GATE(pbch, bench.dut.pbch_busy | bench.dut.ingress_busy | bench.dut.pb_cmd_valid)
    `ROOT_GATE(dematch, bench.dut.dematch_busy | bench.dut.dm_cmd_valid)
    `ROOT_GATE(viterbi, bench.dut.viterbi_busy | bench.dut.accept_busy | bench.dut.vd_cmd_valid)
    `ROOT_GATE(control, bench.dut.scheduler_busy | bench.dut.head_valid | bench.dut.pb_frame_ready | bench.dut.dci_valid)
    `ROOT_GATE(mch, bench.dut.parser_busy | bench.dut.fifo_not_empty | bench.dut.mtch_tvalid | bench.dut.fifo_reset)

endmodule
