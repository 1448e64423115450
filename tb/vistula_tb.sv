// Vistula-PDCCH testbench

`timescale 1ns/1ps

module vistula_tb;

    // record stores
    localparam CSR_DEPTH     = 1 << 14;
    localparam STROBE_DEPTH  = 1 << 12;
    localparam DEMAP_DEPTH   = 1 << 18;
    localparam TDEC_DEPTH    = 1 << 18;
    localparam CONTROL_DEPTH = 1 << 10;
    localparam DCI_DEPTH     = 1 << 15;
    localparam MTCH_DEPTH    = 1 << 18;

    // limits
    localparam WATCHDOG_CYCLES = 50000;
    localparam READY_LOW_LIMIT = 8;

    // clk_tdec cycles after both sides leave reset in which the FIFO's write side may still learn of the release
    localparam TDEC_WAKE_CYCLES = 16;

    // clk_tdec edges after a core reset takes effect on which tdec_ready may still fall
    localparam TDEC_READY_EDGES = 3;
    localparam [16:0] NO_SOURCE = 17'h1FFFF;
    localparam RESET_REACH_CYCLES = 8;
    localparam RESET_MIN_CYCLES = 8;
    localparam POWER_ON_REG_CYCLES = 16;
    localparam TDEC_HALF_NS = 5.0;
    localparam TDEC_PHASE_NS = 2.713;

    // register offsets that the bench follows
    localparam [11:0] IRQ_STATUS = 12'h040;
    localparam [11:0] IRQ_ENABLE = 12'h044;

    // register master states
    localparam CSR_IDLE = 0;
    localparam CSR_WRITE = 1;
    localparam CSR_WRITE_RESPONSE = 2;
    localparam CSR_READ = 3;
    localparam CSR_READ_RESPONSE = 4;
    localparam CSR_BOTH = 5;
    localparam CSR_BOTH_RESPONSE = 6;

    // clocks and resets
    logic clk_core = 1'b0;
    logic clk_reg = 1'b0;
    logic clk_tdec = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_reg_n = 1'b1;
    logic rst_tdec_n = 1'b1;

    // REG link and strobe
    logic        demap_valid = 1'b0;
    wire         demap_ready;
    logic [63:0] demap_data = 64'd0;
    logic [10:0] demap_index = 11'd0;
    logic [1:0]  demap_kind = 2'd0;
    logic        demap_last = 1'b0;
    logic        sf_strobe = 1'b0;
    logic [3:0]  sf_subframe = 4'd0;
    logic [9:0]  sf_sfn = 10'd0;

    // DCI link
    wire         dci_valid;
    logic        dci_ready = 1'b0;
    wire  [63:0] dci_data;
    wire         dci_last;

    // MTCH stream
    wire         mtch_tvalid;
    logic        mtch_tready = 1'b0;
    wire  [31:0] mtch_tdata;
    wire  [3:0]  mtch_tkeep;
    wire         mtch_tlast;
    wire  [4:0]  mtch_tdest;
    wire  [7:0]  mtch_tuser;

    // MCH link
    logic        tdec_valid = 1'b0;
    wire         tdec_ready;
    logic [31:0] tdec_data = 32'd0;
    logic        tdec_first = 1'b0;
    logic        tdec_last = 1'b0;

    // register port
    logic        csr_awvalid = 1'b0;
    wire         csr_awready;
    logic [11:0] csr_awaddr = 12'd0;
    logic        csr_wvalid = 1'b0;
    wire         csr_wready;
    logic [31:0] csr_wdata = 32'd0;
    logic [3:0]  csr_wstrb = 4'd0;
    wire         csr_bvalid;
    logic        csr_bready = 1'b0;
    wire  [1:0]  csr_bresp;
    logic        csr_arvalid = 1'b0;
    wire         csr_arready;
    logic [11:0] csr_araddr = 12'd0;
    wire         csr_rvalid;
    logic        csr_rready = 1'b0;
    wire  [31:0] csr_rdata;
    wire  [1:0]  csr_rresp;
    wire         csr_irq;

    // scan held off
    wire  [7:0]  scan_out;

    vistula_pdcch dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_reg(clk_reg),
        .rst_reg_n(rst_reg_n),
        .clk_tdec(clk_tdec),
        .rst_tdec_n(rst_tdec_n),
        .demap_valid(demap_valid),
        .demap_ready(demap_ready),
        .demap_data(demap_data),
        .demap_index(demap_index),
        .demap_kind(demap_kind),
        .demap_last(demap_last),
        .sf_strobe(sf_strobe),
        .sf_subframe(sf_subframe),
        .sf_sfn(sf_sfn),
        .dci_valid(dci_valid),
        .dci_ready(dci_ready),
        .dci_data(dci_data),
        .dci_last(dci_last),
        .mtch_tvalid(mtch_tvalid),
        .mtch_tready(mtch_tready),
        .mtch_tdata(mtch_tdata),
        .mtch_tkeep(mtch_tkeep),
        .mtch_tlast(mtch_tlast),
        .mtch_tdest(mtch_tdest),
        .mtch_tuser(mtch_tuser),
        .tdec_valid(tdec_valid),
        .tdec_ready(tdec_ready),
        .tdec_data(tdec_data),
        .tdec_first(tdec_first),
        .tdec_last(tdec_last),
        .csr_awvalid(csr_awvalid),
        .csr_awready(csr_awready),
        .csr_awaddr(csr_awaddr),
        .csr_wvalid(csr_wvalid),
        .csr_wready(csr_wready),
        .csr_wdata(csr_wdata),
        .csr_wstrb(csr_wstrb),
        .csr_bvalid(csr_bvalid),
        .csr_bready(csr_bready),
        .csr_bresp(csr_bresp),
        .csr_arvalid(csr_arvalid),
        .csr_arready(csr_arready),
        .csr_araddr(csr_araddr),
        .csr_rvalid(csr_rvalid),
        .csr_rready(csr_rready),
        .csr_rdata(csr_rdata),
        .csr_rresp(csr_rresp),
        .csr_irq(csr_irq),
        .scan_in(8'd0),
        .scan_out(scan_out),
        .scan_en(1'b0),
        .test_mode(1'b0)
    );

    // case records
    logic [127:0] csr_records     [0:CSR_DEPTH-1];
    logic [63:0]  strobe_records  [0:STROBE_DEPTH-1];
    logic [111:0] demap_records   [0:DEMAP_DEPTH-1];
    logic [63:0]  tdec_records    [0:TDEC_DEPTH-1];
    logic [63:0]  control_records [0:CONTROL_DEPTH-1];
    logic [135:0] dci_records     [0:DCI_DEPTH-1];
    logic [79:0]  mtch_records    [0:MTCH_DEPTH-1];

    int csr_count = 0;
    int strobe_count = 0;
    int demap_count = 0;
    int tdec_count = 0;
    int control_count = 0;
    int dci_count = 0;
    int mtch_count = 0;
    int dci_required_end = 0;
    int mtch_required_end = 0;

    // run state
    string test_name = "";
    real   core_period = 8.333;
    int    cycle = -1000000;
    bit    started = 1'b0;
    bit    reset_applied = 1'b0;
    bit    outputs_judged = 1'b0;
    int    end_time = 0;
    bit    run_over = 1'b0;

    // Stop the run with a reason
    task automatic fail(input string reason);
        if (!run_over) begin
            run_over = 1'b1;
            $display("cycle %0d (%0.3f ns): %s", cycle, $realtime, reason);
            $display("BENCH FAIL: %s", reason);
            $error("%s", reason);
            $finish;
        end
    endtask

    // clk_core and clk_reg
    initial begin : core_clock
        longint period_ps;
        longint high_ps;
        real period_arg;

        if ($value$plusargs("period_ns=%f", period_arg)) begin
            core_period = period_arg;
        end
        period_ps = longint'(core_period * 1000.0 + 0.5);
        high_ps = period_ps / 2;
        forever begin
            #((period_ps - high_ps) / 1000.0);
            cycle = cycle + 1;
            clk_core = 1'b1;
            clk_reg = ~clk_reg;
            #(high_ps / 1000.0);
            clk_core = 1'b0;
        end
    end

    // clk_tdec, off the clk_core grid
    initial begin : tdec_clock
        #(TDEC_PHASE_NS);
        forever begin
            clk_tdec = 1'b1;
            #(TDEC_HALF_NS);
            clk_tdec = 1'b0;
            #(TDEC_HALF_NS);
        end
    end

    // Pick a delay after a clk_core rising edge that lands on no clock edge
    function automatic real off_edge_delay();
        real now;
        real half;
        real candidate;
        real core_phase;
        real tdec_phase;
        real core_gap;
        real tdec_gap;

        now = $realtime;
        half = core_period / 2.0;
        for (int step = 4; step < 20; step++) begin
            candidate = core_period * step / 20.0;
            core_phase = candidate - half * $floor(candidate / half);
            core_gap = (core_phase < half - core_phase) ? core_phase : half - core_phase;
            tdec_phase = now + candidate - TDEC_PHASE_NS;
            tdec_phase = tdec_phase - TDEC_HALF_NS * $floor(tdec_phase / TDEC_HALF_NS);
            tdec_gap = (tdec_phase < TDEC_HALF_NS - tdec_phase) ? tdec_phase : TDEC_HALF_NS - tdec_phase;
            if (core_gap >= core_period * 0.05 && tdec_gap >= 0.3) begin
                return candidate;
            end
        end
        return core_period * 0.3;
    endfunction

    // domain reset state: edges of its own clock since the reset port rose, up to 2
    int core_settle = 0;
    int reg_settle = 0;
    int tdec_settle = 0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_settle <= 0;
        end else if (core_settle < 2) begin
            core_settle <= core_settle + 1;
        end
    end

    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            reg_settle <= 0;
        end else if (reg_settle < 2) begin
            reg_settle <= reg_settle + 1;
        end
    end

    always @(posedge clk_tdec or negedge rst_tdec_n) begin
        if (!rst_tdec_n) begin
            tdec_settle <= 0;
        end else if (tdec_settle < 2) begin
            tdec_settle <= tdec_settle + 1;
        end
    end

    // A core or register reset takes effect at most RESET_REACH_CYCLES clk_core cycles after its port falls.
    realtime core_fall_ns = 0.0;
    realtime reg_fall_ns = 0.0;

    always @(negedge rst_core_n) core_fall_ns = $realtime;
    always @(negedge rst_reg_n) reg_fall_ns = $realtime;

    // Tell whether a domain's reset has taken effect and the domain has not yet left it
    function automatic bit core_in_reset();
        if (!reset_applied) return 1'b0;
        if (!rst_core_n) return $realtime > core_fall_ns + RESET_REACH_CYCLES * core_period;
        return core_settle < 2;
    endfunction

    function automatic bit reg_in_reset();
        if (!reset_applied) return 1'b0;
        if (!rst_reg_n) return $realtime > reg_fall_ns + RESET_REACH_CYCLES * core_period;
        return reg_settle < 2;
    endfunction

    function automatic bit tdec_in_reset();
        return reset_applied && tdec_settle < 2;
    endfunction

    // quiet outputs per domain
    function automatic bit core_outputs_quiet();
        return demap_ready === 1'b0 && dci_valid === 1'b0 && mtch_tvalid === 1'b0;
    endfunction

    function automatic bit reg_outputs_quiet();
        return csr_awready === 1'b0 && csr_wready === 1'b0 && csr_bvalid === 1'b0
            && csr_arready === 1'b0 && csr_rvalid === 1'b0 && csr_irq === 1'b0;
    endfunction

    // Load the case
    initial begin : load_case
        string folder;
        string path;

        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no +test=NAME given");
        end
        folder = test_name;
`ifdef VISTULA_SC_PTM
        if (test_name == "levels" || test_name == "irq") begin
            folder = {test_name, "_final"};
        end
`endif
        path = {"tests/cases/", folder, "/"};

        // clear the stores, so that a missing file reads as one without an end record
        for (int i = 0; i < CSR_DEPTH; i++) csr_records[i] = '0;
        for (int i = 0; i < STROBE_DEPTH; i++) strobe_records[i] = '0;
        for (int i = 0; i < DEMAP_DEPTH; i++) demap_records[i] = '0;
        for (int i = 0; i < TDEC_DEPTH; i++) tdec_records[i] = '0;
        for (int i = 0; i < CONTROL_DEPTH; i++) control_records[i] = '0;
        for (int i = 0; i < DCI_DEPTH; i++) dci_records[i] = '0;
        for (int i = 0; i < MTCH_DEPTH; i++) mtch_records[i] = '0;

        $readmemh({path, "csr.hex"}, csr_records);
        $readmemh({path, "strobe.hex"}, strobe_records);
        $readmemh({path, "demap.hex"}, demap_records);
        $readmemh({path, "tdec.hex"}, tdec_records);
        $readmemh({path, "control.hex"}, control_records);
        $readmemh({path, "dci.hex"}, dci_records);
        $readmemh({path, "mtch.hex"}, mtch_records);

        // find the end records
        while (csr_count < CSR_DEPTH && csr_records[csr_count][127:120] != 8'hFF) csr_count++;
        while (strobe_count < STROBE_DEPTH && strobe_records[strobe_count][63:56] != 8'hFF) strobe_count++;
        while (demap_count < DEMAP_DEPTH && demap_records[demap_count][111:104] != 8'hFF) demap_count++;
        while (tdec_count < TDEC_DEPTH && tdec_records[tdec_count][63:56] != 8'hFF) tdec_count++;
        while (control_count < CONTROL_DEPTH && control_records[control_count][63:56] != 8'hFF) control_count++;
        while (dci_count < DCI_DEPTH && dci_records[dci_count][135:128] != 8'hFF) dci_count++;
        while (mtch_count < MTCH_DEPTH && mtch_records[mtch_count][79:72] != 8'hFF) mtch_count++;

        if (csr_count == CSR_DEPTH) fail({path, "csr.hex is missing or has no end record"});
        if (strobe_count == STROBE_DEPTH) fail({path, "strobe.hex is missing or has no end record"});
        if (demap_count == DEMAP_DEPTH) fail({path, "demap.hex is missing or has no end record"});
        if (tdec_count == TDEC_DEPTH) fail({path, "tdec.hex is missing or has no end record"});
        if (control_count == CONTROL_DEPTH) fail({path, "control.hex is missing or has no end record"});
        if (dci_count == DCI_DEPTH) fail({path, "dci.hex is missing or has no end record"});
        if (mtch_count == MTCH_DEPTH) fail({path, "mtch.hex is missing or has no end record"});

        // check the operations
        for (int i = 0; i < csr_count; i++) begin
            if (csr_records[i][127:120] < 8'h01 || csr_records[i][127:120] > 8'h03) begin
                fail($sformatf("csr.hex record %0d has unknown op %02h", i, csr_records[i][127:120]));
            end
            if (csr_records[i][4] && csr_records[i][127:120] == 8'h02) begin
                fail($sformatf("csr.hex record %0d gives a write strobe on a read", i));
            end
        end
        for (int i = 0; i < strobe_count; i++) begin
            if (strobe_records[i][63:56] != 8'h01) begin
                fail($sformatf("strobe.hex record %0d has unknown op %02h", i, strobe_records[i][63:56]));
            end
            if (i > 0 && strobe_records[i][55:32] <= strobe_records[i-1][55:32]) begin
                fail($sformatf("strobe.hex record %0d is not later than the one before", i));
            end
        end
        for (int i = 0; i < demap_count; i++) begin
            if (demap_records[i][111:104] != 8'h01) begin
                fail($sformatf("demap.hex record %0d has unknown op %02h", i, demap_records[i][111:104]));
            end
        end
        for (int i = 0; i < tdec_count; i++) begin
            if (tdec_records[i][63:56] != 8'h01) begin
                fail($sformatf("tdec.hex record %0d has unknown op %02h", i, tdec_records[i][63:56]));
            end
        end
        end_time = -1;
        for (int i = 0; i < control_count; i++) begin
            if (control_records[i][63:56] < 8'h01 || control_records[i][63:56] > 8'h05) begin
                fail($sformatf("control.hex record %0d has unknown op %02h", i, control_records[i][63:56]));
            end
            if (control_records[i][63:56] == 8'h03 && control_records[i][15:8] < RESET_MIN_CYCLES + control_records[i][16]) begin
                fail($sformatf("control.hex record %0d pulses a reset for fewer than %0d cycles", i,
                               RESET_MIN_CYCLES + control_records[i][16]));
            end
            if (control_records[i][63:56] == 8'h05 && end_time < 0) begin
                end_time = int'(control_records[i][55:32]);
            end
        end
        if (end_time < 0) fail("control.hex has no end-of-run record");

        // find the last expected entry that must arrive
        for (int i = 0; i < dci_count; i++) begin
            if (!dci_records[i][128]) dci_required_end = i + 1;
        end
        for (int i = 0; i < mtch_count; i++) begin
            if (!mtch_records[i][72]) mtch_required_end = i + 1;
        end

        $display("run %s: %0d register, %0d strobe, %0d REG, %0d MCH, %0d control records, %0d DCI messages and %0d MTCH beats expected, end at cycle %0d",
                 folder, csr_count, strobe_count, demap_count, tdec_count, control_count, dci_count, mtch_count, end_time);
    end

    // Apply the power-on reset
    initial begin : power_on
        #1.0;
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        rst_tdec_n = 1'b0;
        reset_applied = 1'b1;
        repeat (POWER_ON_REG_CYCLES) @(posedge clk_reg);

        // release after a clk_reg falling edge, so that cycle 0 is a clk_reg rising edge
        @(negedge clk_reg);
        #(off_edge_delay());
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        rst_tdec_n = 1'b1;
        cycle = -1;
        started = 1'b1;
        $display("resets released at %0.3f ns, cycle 0 follows", $realtime);
    end

    // reset pulses in flight, per domain
    int core_pulses = 0;
    int reg_pulses = 0;
    int tdec_pulses = 0;
    int core_resets = 0;

    // Pulse resets off the clock edges. An exact pulse is released between
    // the edge of its length and the next, so that the strobes after it can
    // be timed to the edge.
    task automatic pulse_resets(input logic [2:0] mask, input int length, input bit exact);
        string names;
        realtime fall_ns;

        names = "";
        if (mask[0]) names = {names, " core"};
        if (mask[1]) names = {names, " reg"};
        if (mask[2]) names = {names, " tdec"};
        if (mask[0]) core_pulses++;
        if (mask[1]) reg_pulses++;
        if (mask[2]) tdec_pulses++;

        #(off_edge_delay());
        if (mask[0]) rst_core_n = 1'b0;
        if (mask[1]) rst_reg_n = 1'b0;
        if (mask[2]) rst_tdec_n = 1'b0;
        if (mask[0]) core_resets++;
        fall_ns = $realtime;
        $display("cycle %0d: reset%s asserted for %0d cycles%s", cycle, names, length, exact ? ", released exactly" : "");

        // check that clk_tdec went quiet at once
        #0.001;
        if (mask[2] && tdec_ready !== 1'b0) fail("tdec_ready high just after rst_tdec_n fell");

        // release off the edges, a plain pulse no sooner than the length after the fall
        repeat (length) @(posedge clk_core);
        if (!exact && $realtime + off_edge_delay() < fall_ns + length * core_period) @(posedge clk_core);
        #(off_edge_delay());
        if (mask[0]) core_pulses--;
        if (mask[1]) reg_pulses--;
        if (mask[2]) tdec_pulses--;
        if (mask[0] && core_pulses == 0) rst_core_n = 1'b1;
        if (mask[1] && reg_pulses == 0) rst_reg_n = 1'b1;
        if (mask[2] && tdec_pulses == 0) rst_tdec_n = 1'b1;
        $display("cycle %0d: reset%s released", cycle, names);
    endtask

    // Judge outputs only once the power-on reset has acted
    always @(posedge clk_core) begin
        if (started && core_settle == 2 && reg_settle == 2 && tdec_settle == 2) begin
            outputs_judged <= 1'b1;
        end
    end

    // Check each domain's outputs in reset and for unknowns
    always @(posedge clk_core) begin
        if (core_in_reset()) begin
            if (demap_valid && demap_ready) fail("REG link beat transferred while the core reset is in effect");
            if (dci_valid && dci_ready) fail("DCI beat transferred while the core reset is in effect");
            if (mtch_tvalid && mtch_tready) fail("MTCH beat transferred while the core reset is in effect");
            if (!core_outputs_quiet()) fail("clk_core valid or ready output high while its domain is in reset");
        end
        if (outputs_judged && $isunknown({demap_ready, dci_valid, dci_last, mtch_tvalid, mtch_tlast})) begin
            fail("unknown value on a clk_core control output");
        end
    end

    always @(posedge clk_reg) begin
        if (reg_in_reset()) begin
            if ((csr_awvalid && csr_awready) || (csr_wvalid && csr_wready) || (csr_arvalid && csr_arready)
                || (csr_bvalid && csr_bready) || (csr_rvalid && csr_rready)) begin
                fail("register port transfer while the register reset is in effect");
            end
            if (!reg_outputs_quiet()) fail("clk_reg valid, ready or irq output high while its domain is in reset");
        end
        if (outputs_judged && $isunknown({csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq})) begin
            fail("unknown value on a clk_reg control output");
        end
    end

    // MCH records whose last byte has left on the MTCH stream, and so left the FIFO before it
    int mch_consumed = 0;
    int tdec_quiet = 0;

    // clk_tdec edges since the core reset took effect, counted up to one past TDEC_READY_EDGES
    int core_reach_edges = 0;

    // tdec_ready falls soon after a core reset takes effect and stays low until both sides are out of reset
    always @(posedge clk_tdec) begin
        bit core_held;

        if (!core_in_reset()) begin
            core_reach_edges = 0;
        end else if (core_reach_edges <= TDEC_READY_EDGES) begin
            core_reach_edges = core_reach_edges + 1;
        end
        core_held = core_reach_edges > TDEC_READY_EDGES;

        if (tdec_in_reset() || core_in_reset() || !rst_core_n || !rst_tdec_n) begin
            tdec_quiet = 0;
        end else if (tdec_quiet < TDEC_WAKE_CYCLES) begin
            tdec_quiet = tdec_quiet + 1;
        end

        // An empty FIFO has room, and the FIFO is certainly empty once every
        // record taken has shown its last byte on the MTCH stream.
        if (started && tdec_quiet == TDEC_WAKE_CYCLES && tdec_valid && !tdec_ready && tdec_sent == mch_consumed) begin
            fail($sformatf("tdec_ready low with a beat offered and all %0d accepted beats gone from the FIFO", tdec_sent));
        end
        if ((tdec_in_reset() || core_held) && tdec_valid && tdec_ready) begin
            fail("MCH beat transferred while the core or clk_tdec reset is in effect");
        end
        if (tdec_in_reset() && tdec_ready !== 1'b0) begin
            fail("tdec_ready high while clk_tdec is in reset");
        end
        if (core_held && tdec_ready !== 1'b0) begin
            fail($sformatf("tdec_ready high more than %0d clk_tdec edges after the core reset took effect", TDEC_READY_EDGES));
        end
        if (outputs_judged && $isunknown(tdec_ready)) begin
            fail("unknown value on tdec_ready");
        end
    end

    // Drive the strobes at their exact times
    int strobe_sent = 0;

    always @(posedge clk_core) begin
        if (started) begin
            if (strobe_sent < strobe_count && int'(strobe_records[strobe_sent][55:32]) < cycle) begin
                fail($sformatf("strobe record %0d at cycle %0d lies in the past", strobe_sent, int'(strobe_records[strobe_sent][55:32])));
            end
            if (strobe_sent < strobe_count && int'(strobe_records[strobe_sent][55:32]) == cycle) begin
                sf_strobe <= 1'b1;
                sf_sfn <= strobe_records[strobe_sent][13:4];
                sf_subframe <= strobe_records[strobe_sent][3:0];
                strobe_sent = strobe_sent + 1;
            end else begin
                sf_strobe <= 1'b0;
            end
        end
    end

    // Drive the REG link. While a record flagged exact waits for its time,
    // discard beats keep the link busy, so that the record transfers on the
    // edge after its time as a strobe of the same time does.
    int demap_sent = 0;
    bit demap_filler = 1'b0;
    bit demap_exact_due = 1'b0;

    always @(posedge clk_core) begin
        if (started) begin
            if (demap_valid && demap_ready) begin
                if (!demap_filler) demap_sent = demap_sent + 1;
            end else if (demap_exact_due) begin
                fail($sformatf("REG record %0d, due exactly at cycle %0d, did not transfer with demap_ready high",
                               demap_sent, int'(demap_records[demap_sent][103:80])));
            end
            demap_exact_due = 1'b0;
            if (!demap_valid || demap_ready) begin
                demap_filler = 1'b0;
                if (demap_sent < demap_count && int'(demap_records[demap_sent][103:80]) <= cycle) begin
                    if (demap_records[demap_sent][79] && int'(demap_records[demap_sent][103:80]) < cycle) begin
                        fail($sformatf("REG record %0d, due exactly at cycle %0d, comes late", demap_sent,
                                       int'(demap_records[demap_sent][103:80])));
                    end
                    demap_exact_due = demap_records[demap_sent][79];
                    demap_valid <= 1'b1;
                    demap_last <= demap_records[demap_sent][78];
                    demap_kind <= demap_records[demap_sent][77:76];
                    demap_index <= demap_records[demap_sent][74:64];
                    demap_data <= demap_records[demap_sent][63:0];
                end else if (demap_sent < demap_count && demap_records[demap_sent][79]) begin
                    demap_filler = 1'b1;
                    demap_valid <= 1'b1;
                    demap_last <= 1'b0;
                    demap_kind <= 2'd3;
                    demap_index <= 11'd0;
                    demap_data <= 64'd0;
                end else begin
                    demap_valid <= 1'b0;
                end
            end
        end
    end

    // Drive the MCH link
    int tdec_sent = 0;

    always @(posedge clk_tdec) begin
        if (started) begin
            if (tdec_valid && tdec_ready) begin
                tdec_sent = tdec_sent + 1;
            end
            if (!tdec_valid || tdec_ready) begin
                if (tdec_sent < tdec_count && int'(tdec_records[tdec_sent][55:35]) <= cycle) begin
                    tdec_valid <= 1'b1;
                    tdec_first <= tdec_records[tdec_sent][34];
                    tdec_last <= tdec_records[tdec_sent][33];
                    tdec_data <= tdec_records[tdec_sent][31:0];
                end else begin
                    tdec_valid <= 1'b0;
                end
            end
        end
    end

    // Run the control records and the sinks' ready lines
    int control_done = 0;
    bit dci_level = 1'b1;
    bit mtch_level = 1'b1;
    int stall_percent = 0;
    logic [31:0] stall_state = 32'h2545F491;

    // Step the stall generator
    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    always @(posedge clk_core) begin
        bit dci_stall;
        bit mtch_stall;

        if (started) begin
            while (control_done < control_count && int'(control_records[control_done][55:32]) <= cycle) begin
                automatic logic [7:0] op = control_records[control_done][63:56];
                automatic logic [31:0] argument = control_records[control_done][31:0];
                case (op)
                    8'h01: dci_level = argument[0];
                    8'h02: mtch_level = argument[0];
                    8'h03: begin
                        automatic logic [2:0] mask = argument[2:0];
                        automatic int length = (argument[15:8] == 8'd0) ? 1 : int'(argument[15:8]);
                        fork
                            pulse_resets(mask, length, argument[16]);
                        join_none
                    end
                    8'h04: stall_percent = int'(argument[7:0]);
                    default: ;
                endcase
                control_done = control_done + 1;
            end
        end

        dci_stall = 1'b0;
        mtch_stall = 1'b0;
        if (stall_percent > 0) begin
            stall_state = next_random(stall_state);
            dci_stall = (stall_state % 100) < stall_percent;
            stall_state = next_random(stall_state);
            mtch_stall = (stall_state % 100) < stall_percent;
        end
        dci_ready <= dci_level && !dci_stall;
        mtch_tready <= mtch_level && !mtch_stall;
    end

    // output bookkeeping
    int dci_expected = 0;
    int mtch_expected = 0;
    int dci_messages = 0;
    int mtch_beats = 0;
    int skipped_entries = 0;
    int summaries = 0;
    int search_cycles_max = 0;
    int candidate_cycles_max = 0;
    int measured = 0;

    // subframe context at the REG link
    bit          subframe_open = 1'b0;
    logic [13:0] subframe_key = 14'd0;
    int          search_start [logic [13:0]];

    // Match a DCI message against the expected list
    task automatic take_dci(input logic [63:0] header, input logic [63:0] payload);
        bit matched;

        matched = 1'b0;
        while (!matched && !run_over) begin
            if (dci_expected >= dci_count) begin
                fail($sformatf("unexpected DCI message %016h %016h after all %0d expected", header, payload, dci_count));
            end
            if (dci_records[dci_expected][127:64] == header && dci_records[dci_expected][63:0] == payload) begin
                matched = 1'b1;
            end else if (dci_records[dci_expected][128]) begin
                skipped_entries = skipped_entries + 1;
            end else begin
                fail($sformatf("DCI message %0d is %016h %016h, expected %016h %016h",
                               dci_expected, header, payload, dci_records[dci_expected][127:64], dci_records[dci_expected][63:0]));
            end
            dci_expected = dci_expected + 1;
        end
        dci_messages = dci_messages + 1;
    endtask

    // Match an MTCH beat against the expected list
    task automatic take_mtch(input logic [7:0] tuser, input logic [4:0] tdest, input logic tlast,
                             input logic [3:0] tkeep, input logic [31:0] tdata);
        bit matched;
        logic [31:0] byte_mask;
        logic [79:0] entry;

        byte_mask = {{8{tkeep[3]}}, {8{tkeep[2]}}, {8{tkeep[1]}}, {8{tkeep[0]}}};
        matched = 1'b0;
        while (!matched && !run_over) begin
            if (mtch_expected >= mtch_count) begin
                fail($sformatf("unexpected MTCH beat tuser %02h tdest %0d tlast %0d tkeep %h tdata %08h after all %0d expected",
                               tuser, tdest, tlast, tkeep, tdata, mtch_count));
            end
            entry = mtch_records[mtch_expected];
            if (entry[71:64] == tuser && entry[58:54] == tdest && entry[53] == tlast && entry[52:49] == tkeep
                && ((entry[31:0] ^ tdata) & byte_mask) == 32'd0) begin
                matched = 1'b1;
                if (entry[48:32] != NO_SOURCE && int'(entry[48:32]) + 1 > mch_consumed) begin
                    mch_consumed = int'(entry[48:32]) + 1;
                end
            end else if (entry[72]) begin
                skipped_entries = skipped_entries + 1;
            end else begin
                fail($sformatf("MTCH beat %0d is tuser %02h tdest %0d tlast %0d tkeep %h tdata %08h, expected tuser %02h tdest %0d tlast %0d tkeep %h tdata %08h",
                               mtch_expected, tuser, tdest, tlast, tkeep, tdata,
                               entry[71:64], entry[58:54], entry[53], entry[52:49], entry[31:0]));
            end
            mtch_expected = mtch_expected + 1;
        end
        mtch_beats = mtch_beats + 1;
    endtask

    // Report and measure a message
    task automatic report_message(input logic [63:0] header, input logic [63:0] payload);
        logic [13:0] key;
        int cycles;
        int decodes;
        string search;

        case (header[63:60])
            4'd2: $display("cycle %0d: MIB for SFN %0d, position %0d, found %0d, antenna code %0d, payload %06h",
                           cycle, header[59:50], header[49:48], header[47], header[46:45], payload[63:40]);
            4'd3: begin
                summaries = summaries + 1;
                key = header[59:46];
                decodes = int'(header[35:30]);
                search = "";
                if (!header[43] && search_start.exists(key)) begin
                    cycles = cycle - search_start[key];
                    search_start.delete(key);
                    measured = measured + 1;
                    if (cycles > search_cycles_max) search_cycles_max = cycles;
                    if (decodes > 0 && (cycles + decodes - 1) / decodes > candidate_cycles_max) begin
                        candidate_cycles_max = (cycles + decodes - 1) / decodes;
                    end
                    search = $sformatf(", search %0d cycles", cycles);
                end
                if (header[43]) search = ", no control region";
                $display("cycle %0d: summary SFN %0d subframe %0d, CFI %0d, %0d CCEs, %0d decodes, %0d DCIs%s",
                         cycle, header[59:50], header[49:46], header[45:44], header[42:36], decodes, header[29:24], search);
            end
            4'd4: $display("cycle %0d: skipped summary from SFN %0d subframe %0d, %0d subframes",
                           cycle, header[59:50], header[49:46], payload[15:0]);
            default: ;
        endcase
    endtask

    // DCI and MTCH state
    bit          dci_header_taken = 1'b0;
    logic [63:0] dci_header = 64'd0;
    bit          dci_hold = 1'b0;
    logic [63:0] dci_held_data = 64'd0;
    logic        dci_held_last = 1'b0;
    bit          mtch_hold = 1'b0;
    logic [49:0] mtch_held = 50'd0;
    int          demap_waiting = 0;

    // Watch the clk_core ports, which may still transfer until the core reset takes effect
    always @(posedge clk_core) begin
        if (core_in_reset()) begin
            dci_header_taken = 1'b0;
            dci_hold = 1'b0;
            mtch_hold = 1'b0;
            subframe_open = 1'b0;
            demap_waiting = 0;
            search_start.delete();
        end else if (started && !run_over) begin

            // The outputs may fall at any edge once rst_core_n is low, so hold rules wait for the release.
            if (!rst_core_n) begin
                dci_hold = 1'b0;
                mtch_hold = 1'b0;
            end

            // time the search from the last control beat
            if (demap_valid && demap_ready && demap_last && demap_kind != 2'd2 && subframe_open) begin
                if (!search_start.exists(subframe_key)) search_start[subframe_key] = cycle;
            end
            if (sf_strobe && core_settle == 2) begin
                subframe_key = {sf_sfn, sf_subframe};
                subframe_open = 1'b1;
            end

            // bound the time that a beat waits
            if (demap_valid && !demap_ready && core_settle == 2) begin
                demap_waiting = demap_waiting + 1;
                if (demap_waiting > READY_LOW_LIMIT) begin
                    fail($sformatf("demap_ready low for %0d cycles with a beat waiting", demap_waiting));
                end
            end else begin
                demap_waiting = 0;
            end

            // hold rules on the DCI link
            if (dci_hold && (dci_valid !== 1'b1 || dci_data !== dci_held_data || dci_last !== dci_held_last)) begin
                fail("dci_valid, dci_data or dci_last changed before the beat transferred");
            end
            dci_hold = dci_valid && !dci_ready;
            dci_held_data = dci_data;
            dci_held_last = dci_last;
            if (dci_valid === 1'b1 && $isunknown({dci_data, dci_last})) begin
                fail("unknown value on dci_data or dci_last with dci_valid high");
            end

            // take DCI beats
            if (dci_valid && dci_ready) begin
                if (!dci_header_taken) begin
                    if (dci_last) fail($sformatf("dci_last high on header beat %016h", dci_data));
                    dci_header = dci_data;
                    dci_header_taken = 1'b1;
                end else begin
                    if (!dci_last) fail($sformatf("dci_last low on the payload beat after header %016h", dci_header));
                    dci_header_taken = 1'b0;
                    take_dci(dci_header, dci_data);
                    report_message(dci_header, dci_data);
                end
            end

            // hold rules on the MTCH stream
            if (mtch_hold && (mtch_tvalid !== 1'b1 || {mtch_tuser, mtch_tdest, mtch_tlast, mtch_tkeep, mtch_tdata} !== mtch_held)) begin
                fail("mtch_tvalid or its data changed before the beat transferred");
            end
            mtch_hold = mtch_tvalid && !mtch_tready;
            mtch_held = {mtch_tuser, mtch_tdest, mtch_tlast, mtch_tkeep, mtch_tdata};
            if (mtch_tvalid === 1'b1 && $isunknown({mtch_tuser, mtch_tdest, mtch_tlast, mtch_tkeep, mtch_tdata})) begin
                fail("unknown value on the MTCH stream with mtch_tvalid high");
            end

            // take MTCH beats
            if (mtch_tvalid && mtch_tready) begin
                if (mtch_tkeep == 4'b0000) begin
                    if (!mtch_tlast || mtch_tuser != 8'h08 || mtch_tdest != 5'd0 || mtch_tdata != 32'd0) begin
                        fail($sformatf("MTCH beat with tkeep 0 is no abort beat: tuser %02h tdest %0d tlast %0d tdata %08h",
                                       mtch_tuser, mtch_tdest, mtch_tlast, mtch_tdata));
                    end
                end else begin
                    if (mtch_tkeep != 4'b0001 && mtch_tkeep != 4'b0011 && mtch_tkeep != 4'b0111 && mtch_tkeep != 4'b1111) begin
                        fail($sformatf("mtch_tkeep %b does not select the lowest bytes", mtch_tkeep));
                    end
                    if (!mtch_tlast && mtch_tkeep != 4'b1111) begin
                        fail($sformatf("MTCH beat with tkeep %b before the last beat", mtch_tkeep));
                    end
                    if (mtch_tuser[3]) fail("abort flag on an MTCH beat that carries bytes");
                end
                if (mtch_tuser[1:0] != 2'b00) fail($sformatf("mtch_tuser[1:0] is %b", mtch_tuser[1:0]));
                take_mtch(mtch_tuser, mtch_tdest, mtch_tlast, mtch_tkeep, mtch_tdata);
            end
        end
    end

    // register master state
    int          csr_state = CSR_IDLE;
    int          csr_done = 0;
    bit          csr_address_taken = 1'b0;
    bit          csr_data_taken = 1'b0;
    int          csr_response_delay = 0;
    int          csr_response_wait = 0;
    int          reg_edges = 0;
    int          csr_request_edge = 0;
    logic [11:0] csr_address = 12'd0;
    logic [31:0] csr_value = 32'd0;
    logic [31:0] csr_old_value = 32'd0;
    logic [3:0]  csr_strobe = 4'hF;
    logic [31:0] csr_lanes = 32'hFFFFFFFF;
    bit          csr_write_answered = 1'b0;
    bit          csr_read_answered = 1'b0;
    int          csr_reads = 0;
    bit          bresp_hold = 1'b0;
    logic [1:0]  bresp_held = 2'd0;
    bit          rresp_hold = 1'b0;
    logic [33:0] rresp_held = 34'd0;
    logic [31:0] irq_enable = 32'd0;
    int          irq_enable_age = 2;

    // Run the register master and watch the register port
    always @(posedge clk_reg or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            if (csr_state != CSR_IDLE) begin
                $display("cycle %0d: register record %0d lost to the register reset", cycle, csr_done);
                csr_done = csr_done + 1;
            end
            csr_state = CSR_IDLE;
            csr_awvalid <= 1'b0;
            csr_wvalid <= 1'b0;
            csr_arvalid <= 1'b0;
            csr_bready <= 1'b0;
            csr_rready <= 1'b0;
            bresp_hold = 1'b0;
            rresp_hold = 1'b0;
            irq_enable = 32'd0;
            irq_enable_age = 2;
        end else if (started && !run_over) begin
            reg_edges = reg_edges + 1;

            // hold rules on the responses
            if (bresp_hold && (csr_bvalid !== 1'b1 || csr_bresp !== bresp_held)) begin
                fail("csr_bvalid or csr_bresp changed before the response transferred");
            end
            if (rresp_hold && (csr_rvalid !== 1'b1 || {csr_rresp, csr_rdata} !== rresp_held)) begin
                fail("csr_rvalid, csr_rdata or csr_rresp changed before the response transferred");
            end
            bresp_hold = csr_bvalid && !csr_bready;
            bresp_held = csr_bresp;
            rresp_hold = csr_rvalid && !csr_rready;
            rresp_held = {csr_rresp, csr_rdata};

            // responses only to requests
            if (csr_bvalid && csr_state != CSR_WRITE_RESPONSE && !(csr_state == CSR_BOTH_RESPONSE && !csr_write_answered)) begin
                fail("csr_bvalid with no write taken");
            end
            if (csr_rvalid && csr_state != CSR_READ_RESPONSE && !(csr_state == CSR_BOTH_RESPONSE && !csr_read_answered)) begin
                fail("csr_rvalid with no read taken");
            end

            // interrupt line against the enable bits
            if (reg_settle == 2 && irq_enable == 32'd0 && irq_enable_age >= 2 && csr_irq) begin
                fail("csr_irq high while IRQ_ENABLE is 0");
            end
            if (irq_enable_age < 2) irq_enable_age = irq_enable_age + 1;

            case (csr_state)
                CSR_WRITE: begin
                    if (csr_awvalid && csr_awready) begin
                        csr_awvalid <= 1'b0;
                        csr_address_taken = 1'b1;
                    end
                    if (csr_wvalid && csr_wready) begin
                        csr_wvalid <= 1'b0;
                        csr_data_taken = 1'b1;
                    end
                    if (csr_address_taken && csr_data_taken) begin
                        csr_state = CSR_WRITE_RESPONSE;
                        csr_response_wait = 0;
                        csr_bready <= (csr_response_delay == 0);
                    end
                end
                CSR_WRITE_RESPONSE: begin
                    if (csr_bvalid && csr_bready) begin
                        if (csr_bresp != 2'b00) fail($sformatf("write to %03h answered with response %0d", csr_address, csr_bresp));
                        if (csr_address == IRQ_ENABLE) begin
                            irq_enable = (irq_enable & ~csr_lanes) | (csr_value & csr_lanes);
                            irq_enable_age = 0;
                        end
                        csr_bready <= 1'b0;
                        csr_state = CSR_IDLE;
                        csr_done = csr_done + 1;
                    end else if (csr_bvalid) begin
                        csr_response_wait = csr_response_wait + 1;
                        if (csr_response_wait >= csr_response_delay) csr_bready <= 1'b1;
                    end
                end
                CSR_READ: begin
                    if (csr_arvalid && csr_arready) begin
                        csr_arvalid <= 1'b0;
                        csr_request_edge = reg_edges;
                        csr_state = CSR_READ_RESPONSE;
                        csr_response_wait = 0;
                        csr_rready <= (csr_response_delay == 0);
                    end
                end
                CSR_READ_RESPONSE: begin
                    if (csr_rvalid && csr_rready) begin
                        if (csr_rresp != 2'b00) fail($sformatf("read of %03h answered with response %0d", csr_address, csr_rresp));
                        if (csr_rdata !== csr_value) begin
                            fail($sformatf("register %03h read %08h, expected %08h (register record %0d)",
                                           csr_address, csr_rdata, csr_value, csr_done));
                        end
                        if (csr_address == IRQ_STATUS && (csr_rdata & irq_enable) != 32'd0 && irq_enable_age >= 2
                            && reg_edges - csr_request_edge >= 2 && !csr_irq) begin
                            fail($sformatf("csr_irq low with IRQ_STATUS %08h and IRQ_ENABLE %08h", csr_rdata, irq_enable));
                        end
                        csr_reads = csr_reads + 1;
                        csr_rready <= 1'b0;
                        csr_state = CSR_IDLE;
                        csr_done = csr_done + 1;
                    end else if (csr_rvalid) begin
                        csr_response_wait = csr_response_wait + 1;
                        if (csr_response_wait >= csr_response_delay) csr_rready <= 1'b1;
                    end
                end
                CSR_BOTH: begin
                    if ((csr_awvalid && csr_awready) || (csr_wvalid && csr_wready) || (csr_arvalid && csr_arready)) begin
                        if (!(csr_awvalid && csr_awready && csr_wvalid && csr_wready && csr_arvalid && csr_arready)) begin
                            fail($sformatf("write and read of %03h issued in the same cycle were not taken in the same cycle", csr_address));
                        end
                        csr_awvalid <= 1'b0;
                        csr_wvalid <= 1'b0;
                        csr_arvalid <= 1'b0;
                        csr_write_answered = 1'b0;
                        csr_read_answered = 1'b0;
                        csr_state = CSR_BOTH_RESPONSE;
                        csr_bready <= 1'b1;
                        csr_rready <= 1'b1;
                    end
                end
                CSR_BOTH_RESPONSE: begin
                    if (csr_bvalid && csr_bready && !csr_write_answered) begin
                        if (csr_bresp != 2'b00) fail($sformatf("write to %03h answered with response %0d", csr_address, csr_bresp));
                        if (csr_address == IRQ_ENABLE) begin
                            irq_enable = (irq_enable & ~csr_lanes) | (csr_value & csr_lanes);
                            irq_enable_age = 0;
                        end
                        csr_bready <= 1'b0;
                        csr_write_answered = 1'b1;
                    end
                    if (csr_rvalid && csr_rready && !csr_read_answered) begin
                        if (csr_rresp != 2'b00) fail($sformatf("read of %03h answered with response %0d", csr_address, csr_rresp));
                        if (csr_rdata !== csr_old_value) begin
                            fail($sformatf("register %03h read %08h in the cycle of a write, expected the old value %08h (register record %0d)",
                                           csr_address, csr_rdata, csr_old_value, csr_done));
                        end
                        csr_reads = csr_reads + 1;
                        csr_rready <= 1'b0;
                        csr_read_answered = 1'b1;
                    end
                    if (csr_write_answered && csr_read_answered) begin
                        csr_state = CSR_IDLE;
                        csr_done = csr_done + 1;
                    end
                end
                default: ;
            endcase

            // start the next record
            if (csr_state == CSR_IDLE && csr_done < csr_count && int'(csr_records[csr_done][119:96]) <= cycle) begin
                csr_address = csr_records[csr_done][91:80];
                csr_value = csr_records[csr_done][79:48];
                csr_old_value = csr_records[csr_done][47:16];
                csr_response_delay = csr_done % 3;

                // take the record's strobe, or all four lanes when it gives none
                csr_strobe = csr_records[csr_done][4] ? csr_records[csr_done][3:0] : 4'hF;
                csr_lanes = {{8{csr_strobe[3]}}, {8{csr_strobe[2]}}, {8{csr_strobe[1]}}, {8{csr_strobe[0]}}};

                if (csr_records[csr_done][127:120] == 8'h03) begin
                    csr_awvalid <= 1'b1;
                    csr_awaddr <= csr_address;
                    csr_wvalid <= 1'b1;
                    csr_wdata <= csr_value;
                    csr_wstrb <= csr_strobe;
                    csr_arvalid <= 1'b1;
                    csr_araddr <= csr_address;
                    csr_state = CSR_BOTH;
                    if (csr_address == IRQ_ENABLE) irq_enable = irq_enable | (csr_value & csr_lanes);
                end else if (csr_records[csr_done][127:120] == 8'h01) begin
                    csr_awvalid <= 1'b1;
                    csr_awaddr <= csr_address;
                    csr_wvalid <= 1'b1;
                    csr_wdata <= csr_value;
                    csr_wstrb <= csr_strobe;
                    csr_address_taken = 1'b0;
                    csr_data_taken = 1'b0;
                    csr_state = CSR_WRITE;

                    // The register may change before the response, so count the new bits as enabled from now.
                    if (csr_address == IRQ_ENABLE) irq_enable = irq_enable | (csr_value & csr_lanes);
                end else begin
                    csr_arvalid <= 1'b1;
                    csr_araddr <= csr_address;
                    csr_state = CSR_READ;
                end
            end
        end
    end

    // Tell whether every stream has drained and every expected entry arrived
    function automatic bit finished();
        return demap_sent == demap_count && tdec_sent == tdec_count && csr_done == csr_count
            && strobe_sent == strobe_count && control_done == control_count
            && core_pulses + reg_pulses + tdec_pulses == 0
            && dci_expected >= dci_required_end && !dci_header_taken
            && mtch_expected >= mtch_required_end;
    endfunction

    // Describe what the run still waits for
    function automatic string pending();
        if (demap_sent < demap_count) return $sformatf("REG record %0d of %0d not transferred", demap_sent, demap_count);
        if (tdec_sent < tdec_count) return $sformatf("MCH record %0d of %0d not transferred", tdec_sent, tdec_count);
        if (csr_done < csr_count) return $sformatf("register record %0d of %0d not finished", csr_done, csr_count);
        if (strobe_sent < strobe_count) return $sformatf("strobe record %0d of %0d not sent", strobe_sent, strobe_count);
        if (control_done < control_count) return $sformatf("control record %0d of %0d not run", control_done, control_count);
        if (core_pulses + reg_pulses + tdec_pulses > 0) return "a reset pulse still running";
        if (dci_expected < dci_required_end) begin
            return $sformatf("expected DCI message %0d (%016h %016h) not received", dci_expected,
                             dci_records[dci_expected][127:64], dci_records[dci_expected][63:0]);
        end
        if (dci_header_taken) return $sformatf("DCI header %016h without its payload beat", dci_header);
        return $sformatf("expected MTCH beat %0d (tdata %08h) not received", mtch_expected, mtch_records[mtch_expected][31:0]);
    endfunction

    // End the run, or stop it at the watchdog
    always @(posedge clk_core) begin
        if (started && !run_over && cycle >= end_time) begin
            if (finished()) begin
                if (test_name == "workload" && measured == 0) begin
                    fail("the workload measured no subframe search");
                end
                run_over = 1'b1;
                $display("run %s ended at cycle %0d: %0d DCI messages, %0d MTCH beats, %0d register reads, %0d core resets, %0d expected entries missing as allowed",
                         test_name, cycle, dci_messages, mtch_beats, csr_reads, core_resets, skipped_entries);
                if (test_name == "workload") begin
                    $display("FIGURE search_cycles %0d", search_cycles_max);
                    $display("FIGURE candidate_cycles %0d", candidate_cycles_max);
                end
                $display("BENCH PASS");
                $finish;
            end else if (cycle >= end_time + WATCHDOG_CYCLES) begin
                fail($sformatf("watchdog at %0d cycles past the end: %s", WATCHDOG_CYCLES, pending()));
            end
        end
    end

endmodule
