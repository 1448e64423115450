// Unknown-value bench for the control outputs

`timescale 1ns/1ps

module xprop_tb;

    localparam RESET_CORE_CYCLES = 32;
    localparam SETTLE_REG_CYCLES = 10;
    localparam RUN_REG_CYCLES    = 400;
    localparam CORE_HALF_NS      = 4.1665;
    localparam TDEC_HALF_NS      = 5.0;
    localparam TDEC_PHASE_NS     = 1.3;

    // clocks and resets
    reg clk_core = 1'b0;
    reg clk_reg = 1'b0;
    reg clk_tdec = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_reg_n = 1'b0;
    reg rst_tdec_n = 1'b0;

    // block under test, every other input unknown until driven
    `include "bench_dut.vh"

    // generate clocks
    // clk_reg toggles on every rising clk_core edge, so its rising edges line up with clk_core's.
    always #(CORE_HALF_NS) clk_core = ~clk_core;

    always @(posedge clk_core) clk_reg <= ~clk_reg;

    initial begin
        #(TDEC_PHASE_NS);
        forever #(TDEC_HALF_NS) clk_tdec = ~clk_tdec;
    end

    // judge every clock edge once the resets have settled
    reg     judging = 1'b0;
    reg     edge_unknown;
    integer edges_judged = 0;
    integer unknown_edges = 0;
    reg [13:0] reported = 14'd0;

    task judge_output;
        input [8*12-1:0] clock_name;
        input [8*12-1:0] output_name;
        input integer    index;
        input integer    width;
        input [1:0]      value;
        begin
            if (^value === 1'bx) begin
                edge_unknown = 1'b1;
                if (!reported[index]) begin
                    if (width == 1) begin
                        $display("xprop: %0s is %b at %0t (%0s edge), first time", output_name, value[0],
                                 $realtime, clock_name);
                    end else begin
                        $display("xprop: %0s is %b at %0t (%0s edge), first time", output_name, value,
                                 $realtime, clock_name);
                    end
                    reported[index] = 1'b1;
                end
            end
        end
    endtask

    task judge;
        input [8*12-1:0] clock_name;
        begin
            if (judging) begin
                edges_judged = edges_judged + 1;
                edge_unknown = 1'b0;
                judge_output(clock_name, "demap_ready", 0, 1, {1'b0, demap_ready});
                judge_output(clock_name, "dci_valid", 1, 1, {1'b0, dci_valid});
                judge_output(clock_name, "dci_last", 2, 1, {1'b0, dci_last});
                judge_output(clock_name, "mtch_tvalid", 3, 1, {1'b0, mtch_tvalid});
                judge_output(clock_name, "mtch_tlast", 4, 1, {1'b0, mtch_tlast});
                judge_output(clock_name, "tdec_ready", 5, 1, {1'b0, tdec_ready});
                judge_output(clock_name, "csr_awready", 6, 1, {1'b0, csr_awready});
                judge_output(clock_name, "csr_wready", 7, 1, {1'b0, csr_wready});
                judge_output(clock_name, "csr_bvalid", 8, 1, {1'b0, csr_bvalid});
                judge_output(clock_name, "csr_bresp", 9, 2, csr_bresp);
                judge_output(clock_name, "csr_arready", 10, 1, {1'b0, csr_arready});
                judge_output(clock_name, "csr_rvalid", 11, 1, {1'b0, csr_rvalid});
                judge_output(clock_name, "csr_rresp", 12, 2, csr_rresp);
                judge_output(clock_name, "csr_irq", 13, 1, {1'b0, csr_irq});
                if (edge_unknown) begin
                    unknown_edges = unknown_edges + 1;
                end
            end
        end
    endtask

    always @(posedge clk_core) judge("clk_core");
    always @(posedge clk_reg) judge("clk_reg");
    always @(posedge clk_tdec) judge("clk_tdec");

    // drive handshakes, strobe and test inputs idle
    task drive_controls_idle;
        begin
            {demap_valid, sf_strobe, tdec_valid} = 3'b000;
            {csr_awvalid, csr_wvalid, csr_arvalid} = 3'b000;
            {dci_ready, mtch_tready, csr_bready, csr_rready} = 4'b1111;
            {scan_en, test_mode} = 2'b00;
        end
    endtask

    // drive payload inputs idle
    task drive_data_idle;
        begin
            {demap_data, demap_index, demap_kind, demap_last} = 0;
            {sf_subframe, sf_sfn} = 0;
            {tdec_data, tdec_first, tdec_last} = 0;
            {csr_awaddr, csr_wdata, csr_wstrb, csr_araddr} = 0;
            scan_in = 8'd0;
        end
    endtask

    integer cycle;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("xprop: all three resets asserted, every other input unknown");
        repeat (RESET_CORE_CYCLES) @(negedge clk_core);

        // Drive the handshakes idle while the resets still hold, because an unknown
        // valid after release would be taken as a transfer, which no source may send.
        // Payload inputs stay unknown past the release and into the judged cycles.
        drive_controls_idle;
        $display("xprop: handshake, strobe and test inputs idle at %0t", $realtime);
        repeat (4) @(negedge clk_core);

        // release the resets a few cycles apart
        rst_tdec_n = 1'b1;
        $display("xprop: rst_tdec_n released at %0t", $realtime);
        repeat (3) @(negedge clk_core);
        rst_reg_n = 1'b1;
        $display("xprop: rst_reg_n released at %0t", $realtime);
        repeat (5) @(negedge clk_core);
        rst_core_n = 1'b1;
        $display("xprop: rst_core_n released at %0t", $realtime);

        // start judging after 10 cycles of the slowest clock
        repeat (SETTLE_REG_CYCLES) @(posedge clk_reg);
        #0.5;
        judging = 1'b1;
        $display("xprop: judging control outputs from %0t", $realtime);

        for (cycle = 0; cycle < RUN_REG_CYCLES; cycle = cycle + 1) begin
            @(posedge clk_reg);
            if (cycle == RUN_REG_CYCLES / 2) begin
                @(negedge clk_core);
                drive_data_idle;
                $display("xprop: payload inputs idle at %0t", $realtime);
            end
            if (cycle % 100 == 99) begin
                $display("xprop: %0d clk_reg cycles, %0d edges judged, %0d with an unknown output",
                         cycle + 1, edges_judged, unknown_edges);
            end
        end

        judging = 1'b0;
        $display("xprop: judged %0d clock edges over %0d clk_reg cycles", edges_judged, RUN_REG_CYCLES);
        if (unknown_edges == 0 && edges_judged > 0) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL: %0d clock edges with an unknown control output", unknown_edges);
        end
        $finish;
    end

endmodule
