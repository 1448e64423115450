// Status counters and interrupt events

module status_counters (
    input  wire        clk,
    input  wire        rst_n,
    output wire        busy,

    // register domain handshake
    input  wire        config_block,
    input  wire        irq_ack,

    // events
    input  wire        event_summary,
    input  wire [1:0]  summary_cfi,
    input  wire        event_dci,
    input  wire        event_mib,
    input  wire        event_mcch,
    input  wire        event_skipped,
    input  wire        mch_passed,
    input  wire        mch_drop_crc,
    input  wire        mch_drop_format,

    // state for STATUS
    input  wire [3:0]  bank_state,
    input  wire        pbch_running,

    // register domain view
    output reg         irq_request,
    output reg  [4:0]  irq_offered,
    output wire [31:0] count_subframe,
    output wire [31:0] count_dci,
    output wire [31:0] count_mch,
    output wire [6:0]  status
);

    reg [15:0] summaries;
    reg [15:0] skipped;
    reg [31:0] dci_messages;
    reg [15:0] mch_blocks;
    reg [7:0]  mch_crc_drops;
    reg [7:0]  mch_format_drops;
    reg [1:0]  last_cfi;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            summaries        <= 16'd0;
            skipped          <= 16'd0;
            dci_messages     <= 32'd0;
            mch_blocks       <= 16'd0;
            mch_crc_drops    <= 8'd0;
            mch_format_drops <= 8'd0;
            last_cfi         <= 2'd0;
        end else begin
            if (event_summary) begin
                last_cfi <= summary_cfi;
            end
            if (event_summary & (summaries != 16'hffff)) begin
                summaries <= summaries + 16'd1;
            end
            if (event_skipped & (skipped != 16'hffff)) begin
                skipped <= skipped + 16'd1;
            end
            if (event_dci & (dci_messages != 32'hffffffff)) begin
                dci_messages <= dci_messages + 32'd1;
            end
            if (mch_passed & (mch_blocks != 16'hffff)) begin
                mch_blocks <= mch_blocks + 16'd1;
            end
            if (mch_drop_crc & (mch_crc_drops != 8'hff)) begin
                mch_crc_drops <= mch_crc_drops + 8'd1;
            end
            if (mch_drop_format & (mch_format_drops != 8'hff)) begin
                mch_format_drops <= mch_format_drops + 8'd1;
            end
        end
    end

    assign count_subframe = {skipped, summaries};
    assign count_dci      = dci_messages;
    assign count_mch      = {mch_format_drops, mch_crc_drops, mch_blocks};
    assign status         = {pbch_running, bank_state, last_cfi};

    // Hold raised events until the register domain has acknowledged the
    // previous batch, then offer them with a request toggle. The batch stays
    // stable until the acknowledge toggle follows, so each event is set in
    // IRQ_STATUS exactly once whichever clk_reg edge takes it.
    reg [4:0] pending;

    wire [4:0] events = {event_skipped, mch_drop_crc | mch_drop_format, event_mcch, event_mib, event_summary};
    wire       offer  = (irq_request == irq_ack) & (pending != 5'd0);

    // Park the request at the acknowledge's reset value while the register
    // domain resets, so that no batch is taken twice after its release. A
    // batch offered before the reset is cleared with IRQ_STATUS.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= 5'd0;
            irq_offered <= 5'd0;
            irq_request <= 1'b0;
        end else if (config_block) begin
            pending     <= pending | events;
            irq_offered <= 5'd0;
            irq_request <= 1'b0;
        end else if (offer) begin
            pending     <= events;
            irq_offered <= pending;
            irq_request <= ~irq_request;
        end else begin
            pending <= pending | events;
        end
    end

    // keep the clock until every held event is offered
    assign busy = |pending;

endmodule
