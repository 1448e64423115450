// Clocks, resets and wake registers

module clock_reset #(
    parameter CONFIG_WIDTH = 8
) (
    // clock and reset ports
    input  wire                    clk_core,
    input  wire                    clk_reg,
    input  wire                    clk_tdec,
    input  wire                    rst_core_n,
    input  wire                    rst_reg_n,
    input  wire                    rst_tdec_n,
    input  wire                    scan_en,
    input  wire                    test_mode,

    // domain resets
    output wire                    core_rst_n,
    output wire                    reg_rst_n,
    output wire                    fifo_write_rst_n,
    output wire                    fifo_read_rst_n,

    // crossing controls
    output reg                     config_block,
    output reg                     view_hold,

    // configuration view
    input  wire [CONFIG_WIDTH-1:0] config_reg,
    output wire [CONFIG_WIDTH-1:0] config_core,

    // wake registers
    input  wire                    sf_strobe,
    input  wire [3:0]              sf_subframe,
    input  wire [9:0]              sf_sfn,
    input  wire                    demap_valid,
    output reg                     strobe,
    output reg  [3:0]              strobe_subframe,
    output reg  [9:0]              strobe_sfn,

    // gate enable terms
    input  wire                    ingress_busy,
    input  wire                    pcfich_busy,
    input  wire                    pbch_busy,
    input  wire                    pb_cmd_valid,
    input  wire                    dematch_busy,
    input  wire                    dm_cmd_valid,
    input  wire                    viterbi_busy,
    input  wire                    accept_busy,
    input  wire                    vd_cmd_valid,
    input  wire                    scheduler_busy,
    input  wire                    head_valid,
    input  wire                    pb_frame_ready,
    input  wire                    dci_valid,
    input  wire                    parser_busy,
    input  wire                    fifo_not_empty,
    input  wire                    mtch_tvalid,
    input  wire                    fifo_reset,
    input  wire                    event_strobe,
    input  wire                    status_busy,

    // gated clocks
    output wire                    clk_ingress,
    output wire                    clk_pcfich,
    output wire                    clk_pbch,
    output wire                    clk_dematch,
    output wire                    clk_viterbi,
    output wire                    clk_control,
    output wire                    clk_mch,
    output wire                    clk_status
);

    // register-domain request as seen by the core
    wire reg_port_core;
    reg  reg_seen;
    reg  reg_settled;

    // The core tracks the register domain through a reset of its own, which
    // only power-on (both ports low) asserts, so a core reset alone leaves
    // the configuration view open.
    wire view_rst_n;

    reset_sync u_view_reset (
        .clk(clk_core),
        .rst_request_n(rst_core_n | rst_reg_n),
        .test_mode(test_mode),
        .rst_n(view_rst_n)
    );

    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(0)
    ) u_reg_request (
        .clk(clk_core),
        .rst_n(view_rst_n),
        .d(rst_reg_n),
        .q(reg_port_core)
    );

    wire reg_live = reg_port_core & reg_rst_n;

    // Block the configuration view on a request and reopen it two cycles
    // after the register domain is seen out of reset.
    always @(posedge clk_core or negedge view_rst_n) begin
        if (!view_rst_n) begin
            reg_seen    <= 1'b0;
            reg_settled <= 1'b0;
        end else begin
            reg_seen    <= reg_live;
            reg_settled <= reg_seen & reg_live;
        end
    end

    always @(posedge clk_core or negedge view_rst_n) begin
        if (!view_rst_n) begin
            config_block <= 1'b1;
        end else begin
            config_block <= ~(reg_settled & reg_live);
        end
    end

    // Take the acknowledge into clk_reg, so that the register reset and the
    // register port's outputs switch on a clk_reg edge.
    reg reg_block;

    always @(posedge clk_reg or negedge view_rst_n) begin
        if (!view_rst_n) begin
            reg_block <= 1'b1;
        end else begin
            reg_block <= config_block;
        end
    end

    // core request as seen by the register domain
    wire core_port_reg;
    reg  core_seen;
    reg  core_settled;

    sync_2ff #(
        .WIDTH(1),
        .RESET_VALUE(0)
    ) u_core_request (
        .clk(clk_reg),
        .rst_n(reg_rst_n),
        .d(rst_core_n),
        .q(core_port_reg)
    );

    wire core_live = core_port_reg & core_rst_n;

    // hold the counter and status view around a core reset
    always @(posedge clk_reg or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            core_seen    <= 1'b0;
            core_settled <= 1'b0;
        end else begin
            core_seen    <= core_live;
            core_settled <= core_seen & core_live;
        end
    end

    // cleared by the register reset port, as the block flop above
    wire reg_port_rst_n;

    reset_sync u_reg_port_reset (
        .clk(clk_reg),
        .rst_request_n(rst_reg_n),
        .test_mode(test_mode),
        .rst_n(reg_port_rst_n)
    );

    always @(posedge clk_reg or negedge reg_port_rst_n) begin
        if (!reg_port_rst_n) begin
            view_hold <= 1'b1;
        end else begin
            view_hold <= ~(core_settled & core_live);
        end
    end

    // A request asserts its domain's reset only once the neighbour has
    // acknowledged it, and releases it as soon as the port rises. The
    // acknowledge flop stays set while the port is low, so the OR below
    // never glitches. In test mode each reset is its port.
    wire core_request_n       = rst_core_n | ~view_hold;
    wire reg_request_n        = rst_reg_n | ~reg_block;
    wire core_sync_request_n  = test_mode ? rst_core_n : core_request_n;
    wire reg_sync_request_n   = test_mode ? rst_reg_n : reg_request_n;

    reset_sync u_core_reset (
        .clk(clk_core),
        .rst_request_n(core_sync_request_n),
        .test_mode(test_mode),
        .rst_n(core_rst_n)
    );

    reset_sync u_reg_reset (
        .clk(clk_reg),
        .rst_request_n(reg_sync_request_n),
        .test_mode(test_mode),
        .rst_n(reg_rst_n)
    );

    // MCH FIFO sides, each reset by its own domain only
    reset_sync u_fifo_write_reset (
        .clk(clk_tdec),
        .rst_request_n(rst_tdec_n),
        .test_mode(test_mode),
        .rst_n(fifo_write_rst_n)
    );

    assign fifo_read_rst_n = core_rst_n;

    // configuration view, reset values while blocked
    assign config_core = config_reg & {CONFIG_WIDTH{~config_block}};

    // wake registers
    reg demap_wake;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            strobe     <= 1'b0;
            demap_wake <= 1'b0;
        end else begin
            strobe     <= sf_strobe;
            demap_wake <= demap_valid;
        end
    end

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            strobe_subframe <= 4'd0;
            strobe_sfn      <= 10'd0;
        end else if (sf_strobe) begin
            strobe_subframe <= sf_subframe;
            strobe_sfn      <= sf_sfn;
        end
    end

    // root gate enables
    reg enable_ingress;
    reg enable_pcfich;
    reg enable_pbch;
    reg enable_dematch;
    reg enable_viterbi;
    reg enable_control;
    reg enable_mch;
    reg enable_status;

    // Every gate is open while the core is in reset, so the gated units
    // see clock edges during reset as well as the asynchronous clear.
    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable_ingress <= 1'b1;
            enable_pcfich  <= 1'b1;
            enable_pbch    <= 1'b1;
            enable_dematch <= 1'b1;
            enable_viterbi <= 1'b1;
            enable_control <= 1'b1;
            enable_mch     <= 1'b1;
            enable_status  <= 1'b1;
        end else begin
            enable_ingress <= ingress_busy | demap_wake | strobe;
            enable_pcfich  <= pcfich_busy | ingress_busy;
            enable_pbch    <= pbch_busy | ingress_busy | pb_cmd_valid;
            enable_dematch <= dematch_busy | dm_cmd_valid;
            enable_viterbi <= viterbi_busy | accept_busy | vd_cmd_valid;
            enable_control <= scheduler_busy | head_valid | pb_frame_ready | dci_valid;
            enable_mch     <= parser_busy | fifo_not_empty | mtch_tvalid | fifo_reset;
            enable_status  <= strobe | event_strobe | scheduler_busy | enable_control | parser_busy | enable_mch | status_busy | config_block;
        end
    end

    // root gates
    clock_gate u_gate_ingress (
        .clk(clk_core),
        .enable(enable_ingress),
        .test_enable(scan_en),
        .gated_clk(clk_ingress)
    );

    clock_gate u_gate_pcfich (
        .clk(clk_core),
        .enable(enable_pcfich),
        .test_enable(scan_en),
        .gated_clk(clk_pcfich)
    );

    clock_gate u_gate_pbch (
        .clk(clk_core),
        .enable(enable_pbch),
        .test_enable(scan_en),
        .gated_clk(clk_pbch)
    );

    clock_gate u_gate_dematch (
        .clk(clk_core),
        .enable(enable_dematch),
        .test_enable(scan_en),
        .gated_clk(clk_dematch)
    );

    clock_gate u_gate_viterbi (
        .clk(clk_core),
        .enable(enable_viterbi),
        .test_enable(scan_en),
        .gated_clk(clk_viterbi)
    );

    clock_gate u_gate_control (
        .clk(clk_core),
        .enable(enable_control),
        .test_enable(scan_en),
        .gated_clk(clk_control)
    );

    clock_gate u_gate_mch (
        .clk(clk_core),
        .enable(enable_mch),
        .test_enable(scan_en),
        .gated_clk(clk_mch)
    );

    // The status gate passes an edge one cycle after its terms, so each term
    // comes a cycle ahead of what the gated flops take: the strobe register
    // ahead of reg_buffer's registered strobe decisions, and a sender's
    // enable flop or busy ahead of its pulses.
    clock_gate u_gate_status (
        .clk(clk_core),
        .enable(enable_status),
        .test_enable(scan_en),
        .gated_clk(clk_status)
    );

endmodule
