// Root clock gate checks

`timescale 1ns/1ps

module vistula_gate_tb;

    localparam QUIET_CYCLES = 64;

    vistula_tb bench ();

    // clk_core cycles without port traffic or a reset, up to QUIET_CYCLES
    int quiet = 0;
    bit block_idle = 1'b0;

    always @(posedge bench.clk_core) begin
        if (bench.sf_strobe || bench.demap_valid || bench.tdec_valid || bench.dci_valid || bench.mtch_tvalid
            || !bench.rst_core_n || !bench.rst_reg_n || !bench.rst_tdec_n) begin
            quiet <= 0;
        end else if (quiet < QUIET_CYCLES) begin
            quiet <= quiet + 1;
        end
        if (!block_idle && bench.started && delivered() && quiet == QUIET_CYCLES) begin
            $display("cycle %0d: block idle, every root gate must be closed", bench.cycle);
        end
        block_idle <= bench.started && delivered() && quiet == QUIET_CYCLES;
    end

    // Tell whether every stimulus has been sent and every expected output has arrived
    function automatic bit delivered();
        return bench.demap_sent == bench.demap_count && bench.tdec_sent == bench.tdec_count
            && bench.strobe_sent == bench.strobe_count && bench.core_pulses + bench.reg_pulses + bench.tdec_pulses == 0
            && bench.dci_expected >= bench.dci_required_end && !bench.dci_header_taken
            && bench.mtch_expected >= bench.mtch_required_end;
    endfunction

endmodule

// Check that a root gate is closed once the block has done all its work
module root_gate_idle_check (
    input logic clk,
    input logic enable,
    input logic test_enable
);

    always @(posedge clk) begin
        if (vistula_gate_tb.block_idle && test_enable === 1'b0 && enable !== 1'b0) begin
            vistula_gate_tb.bench.fail($sformatf("root gate %m: enable is %b with every output delivered and the ports quiet for %0d cycles",
                                                 enable, vistula_gate_tb.QUIET_CYCLES));
        end
    end

endmodule

// Check that a root gate enable is the OR of its terms, up to eight, one
// clk_core cycle earlier
module root_gate_check #(
    parameter string NAME = ""
) (
    input logic       clk,
    input logic       rst_n,
    input logic       test_enable,
    input logic       enable,
    input logic [7:0] terms
);

    int   live = 0;
    logic terms_high = 1'b0;

    // Judge from the second cycle after the reset leaves, when the enable flop
    // and the wake registers have both loaded.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live <= 0;
        end else if (live < 2) begin
            live <= live + 1;
        end
    end

    always @(posedge clk) begin
        if (live == 2 && test_enable === 1'b0) begin
            if (terms_high && enable !== 1'b1) begin
                vistula_gate_tb.bench.fail($sformatf("root gate %s: enable_%s is %b a cycle after an enable term was high",
                                                     NAME, NAME, enable));
            end
            if (!terms_high && enable !== 1'b0) begin
                vistula_gate_tb.bench.fail($sformatf("root gate %s: enable_%s is %b a cycle after every enable term was low",
                                                     NAME, NAME, enable));
            end
        end
        terms_high <= |terms;
    end

endmodule

// Every root gate cell, also in a flattened netlist
bind sg13g2_slgcp_1 root_gate_idle_check idle_check (.clk(CLK), .enable(GATE), .test_enable(SCE));

// root gates and their enable terms, where the design keeps its hierarchy
`define ROOT_GATE(GATE, TERMS) \
    bind clock_reset root_gate_check #(.NAME(`"GATE`")) check_``GATE \
        (.clk(clk_core), .rst_n(core_rst_n), .test_enable(scan_en), .enable(enable_``GATE), .terms(TERMS));

`ROOT_GATE(ingress, {ingress_busy, demap_wake, strobe})
`ROOT_GATE(pcfich, {pcfich_busy, ingress_busy})
`ROOT_GATE(pbch, {pbch_busy, ingress_busy, pb_cmd_valid})
`ROOT_GATE(dematch, {dematch_busy, dm_cmd_valid})
`ROOT_GATE(viterbi, {viterbi_busy, accept_busy, vd_cmd_valid})
`ROOT_GATE(control, {scheduler_busy, head_valid, pb_frame_ready, dci_valid})
`ROOT_GATE(mch, {parser_busy, fifo_not_empty, mtch_tvalid, fifo_reset})
`ROOT_GATE(status, {strobe, event_strobe, scheduler_busy, enable_control, parser_busy, enable_mch, status_busy, config_block})

// Check that each side of the MCH FIFO moves only on its own clock's edges,
// so that a reset reaches it only through a synchronizer of that side. The
// read side may move off its edges only while the core and register ports are
// both low, as at power-on, and tdec_ready only while rst_tdec_n is low.
module fifo_edge_check (
    input logic clk_core,
    input logic clk_tdec,
    input logic fifo_reset,
    input logic rd_valid,
    input logic tdec_ready
);

    realtime core_edge = -1.0;
    realtime tdec_edge = -1.0;

    always @(posedge clk_core) core_edge = $realtime;
    always @(posedge clk_tdec) tdec_edge = $realtime;

    function automatic bit core_side_free();
        return !vistula_gate_tb.bench.reset_applied
            || (!vistula_gate_tb.bench.rst_core_n && !vistula_gate_tb.bench.rst_reg_n);
    endfunction

    function automatic bit tdec_side_free();
        return !vistula_gate_tb.bench.reset_applied || !vistula_gate_tb.bench.rst_tdec_n;
    endfunction

    // Report the port levels with the time
    function automatic string ports();
        return $sformatf("rst_core_n %b, rst_reg_n %b, rst_tdec_n %b", vistula_gate_tb.bench.rst_core_n,
                         vistula_gate_tb.bench.rst_reg_n, vistula_gate_tb.bench.rst_tdec_n);
    endfunction

    always @(fifo_reset) begin
        if (!core_side_free() && $realtime != core_edge) begin
            vistula_gate_tb.bench.fail($sformatf("MCH FIFO: fifo_reset became %b at %0.3f ns, off the clk_core edges (%s)",
                                                 fifo_reset, $realtime, ports()));
        end
    end

    always @(rd_valid) begin
        if (!core_side_free() && $realtime != core_edge) begin
            vistula_gate_tb.bench.fail($sformatf("MCH FIFO: rd_valid became %b at %0.3f ns, off the clk_core edges (%s)",
                                                 rd_valid, $realtime, ports()));
        end
    end

    always @(tdec_ready) begin
        if (!tdec_side_free() && $realtime != tdec_edge) begin
            vistula_gate_tb.bench.fail($sformatf("MCH FIFO: tdec_ready became %b at %0.3f ns, off the clk_tdec edges (%s)",
                                                 tdec_ready, $realtime, ports()));
        end
    end

endmodule

// MCH FIFO, where the design keeps its hierarchy
bind mch_fifo fifo_edge_check edge_check (.clk_core(clk_core), .clk_tdec(clk_tdec), .fifo_reset(fifo_reset),
                                          .rd_valid(rd_valid), .tdec_ready(tdec_ready));
