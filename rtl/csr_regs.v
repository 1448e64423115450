// Register bank

module csr_regs #(
    parameter N_ACS = 64
) (
    input  wire         clk,
    input  wire         rst_n,

    // access from the AXI4-Lite slave
    input  wire         write_enable,
    input  wire [9:0]   write_word,
    input  wire [30:0]  write_data,
    input  wire [3:0]   write_strobe,
    input  wire [9:0]   read_word,
    output reg  [31:0]  read_data,

    // core view
    input  wire         view_hold,
    input  wire         irq_request,
    input  wire [4:0]   irq_offered,
    output reg          irq_ack,
    input  wire [31:0]  count_subframe,
    input  wire [31:0]  count_dci,
    input  wire [31:0]  count_mch,
    input  wire [6:0]   status,
    output wire         irq,

    // configuration
    output reg  [2:0]   ctrl,
    output reg  [8:0]   cell_id,
    output wire [29:0]  reg_count,
    output wire [27:0]  dci_size,
    output reg  [7:0]   search,
    output reg  [15:0]  c_rnti,
    output wire [71:0]  rnti,
`ifdef VISTULA_SC_PTM
    output reg  [16:0]  sc_rnti,
    output reg  [11:0]  scmcch,
    output wire [271:0] grnti,
`endif
    output wire [12:0]  mcch
);

`ifdef VISTULA_SC_PTM
    localparam [7:0] REVISION = 8'd2;
`else
    localparam [7:0] REVISION = 8'd1;
`endif

    localparam [9:0] W_ID           = 10'h000;
    localparam [9:0] W_CTRL         = 10'h001;
    localparam [9:0] W_CELL         = 10'h002;
    localparam [9:0] W_REG_COUNT_A  = 10'h003;
    localparam [9:0] W_REG_COUNT_B  = 10'h004;
    localparam [9:0] W_DCI_SIZE     = 10'h005;
    localparam [9:0] W_SEARCH       = 10'h006;
    localparam [9:0] W_C_RNTI       = 10'h007;
    localparam [9:0] W_RNTI0        = 10'h008;
    localparam [9:0] W_RNTI1        = 10'h009;
    localparam [9:0] W_RNTI2        = 10'h00a;
    localparam [9:0] W_RNTI3        = 10'h00b;
    localparam [9:0] W_MCCH         = 10'h00c;
    localparam [9:0] W_IRQ_STATUS   = 10'h010;
    localparam [9:0] W_IRQ_ENABLE   = 10'h011;
    localparam [9:0] W_STATUS       = 10'h012;
    localparam [9:0] W_CNT_SUBFRAME = 10'h014;
    localparam [9:0] W_CNT_DCI      = 10'h015;
    localparam [9:0] W_CNT_MCH      = 10'h016;
`ifdef VISTULA_SC_PTM
    localparam [9:0] W_SC_RNTI      = 10'h020;
    localparam [9:0] W_SCMCCH       = 10'h021;
    localparam [5:0] B_GRNTI        = 6'h03;
`endif

    wire [30:0] mask = {{7{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    wire [30:0] data = write_data & mask;

    reg [9:0]  reg_count_1;
    reg [9:0]  reg_count_2;
    reg [9:0]  reg_count_3;
    reg [6:0]  size_common0;
    reg [6:0]  size_common1;
    reg [6:0]  size_ue0;
    reg [6:0]  size_ue1;
    reg [17:0] rnti_0;
    reg [17:0] rnti_1;
    reg [17:0] rnti_2;
    reg [17:0] rnti_3;
    reg [1:0]  mcch_period;
    reg [3:0]  mcch_offset;
    reg [5:0]  mcch_alloc;
    reg        mcch_enable;
    reg [4:0]  irq_status;
    reg [4:0]  irq_enable;
    reg [31:0] view_subframe;
    reg [31:0] view_dci;
    reg [31:0] view_mch;
    reg [6:0]  view_status;

    wire write_ctrl   = write_enable & (write_word == W_CTRL);
    wire write_cell   = write_enable & (write_word == W_CELL);
    wire write_count_a = write_enable & (write_word == W_REG_COUNT_A);
    wire write_count_b = write_enable & (write_word == W_REG_COUNT_B);
    wire write_size   = write_enable & (write_word == W_DCI_SIZE);
    wire write_search = write_enable & (write_word == W_SEARCH);
    wire write_c_rnti = write_enable & (write_word == W_C_RNTI);
    wire write_rnti0  = write_enable & (write_word == W_RNTI0);
    wire write_rnti1  = write_enable & (write_word == W_RNTI1);
    wire write_rnti2  = write_enable & (write_word == W_RNTI2);
    wire write_rnti3  = write_enable & (write_word == W_RNTI3);
    wire write_mcch   = write_enable & (write_word == W_MCCH);
    wire write_clear  = write_enable & (write_word == W_IRQ_STATUS);
    wire write_irq_en = write_enable & (write_word == W_IRQ_ENABLE);

    // configuration registers, byte by byte
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl         <= 3'd0;
            cell_id      <= 9'd0;
            reg_count_1  <= 10'd0;
            reg_count_2  <= 10'd0;
            reg_count_3  <= 10'd0;
            size_common0 <= 7'd0;
            size_common1 <= 7'd0;
            size_ue0     <= 7'd0;
            size_ue1     <= 7'd0;
            search       <= 8'd0;
            c_rnti       <= 16'd0;
            rnti_0       <= 18'd0;
            rnti_1       <= 18'd0;
            rnti_2       <= 18'd0;
            rnti_3       <= 18'd0;
            mcch_period  <= 2'd0;
            mcch_offset  <= 4'd0;
            mcch_alloc   <= 6'd0;
            mcch_enable  <= 1'b0;
            irq_enable   <= 5'd0;
        end else begin
            if (write_ctrl) begin
                ctrl <= (ctrl & ~mask[2:0]) | data[2:0];
            end
            if (write_cell) begin
                cell_id <= (cell_id & ~mask[8:0]) | data[8:0];
            end
            if (write_count_a) begin
                reg_count_1 <= (reg_count_1 & ~mask[9:0]) | data[9:0];
                reg_count_2 <= (reg_count_2 & ~mask[25:16]) | data[25:16];
            end
            if (write_count_b) begin
                reg_count_3 <= (reg_count_3 & ~mask[9:0]) | data[9:0];
            end
            if (write_size) begin
                size_common0 <= (size_common0 & ~mask[6:0]) | data[6:0];
                size_common1 <= (size_common1 & ~mask[14:8]) | data[14:8];
                size_ue0     <= (size_ue0 & ~mask[22:16]) | data[22:16];
                size_ue1     <= (size_ue1 & ~mask[30:24]) | data[30:24];
            end
            if (write_search) begin
                search <= (search & ~mask[7:0]) | data[7:0];
            end
            if (write_c_rnti) begin
                c_rnti <= (c_rnti & ~mask[15:0]) | data[15:0];
            end
            if (write_rnti0) begin
                rnti_0 <= (rnti_0 & ~mask[17:0]) | data[17:0];
            end
            if (write_rnti1) begin
                rnti_1 <= (rnti_1 & ~mask[17:0]) | data[17:0];
            end
            if (write_rnti2) begin
                rnti_2 <= (rnti_2 & ~mask[17:0]) | data[17:0];
            end
            if (write_rnti3) begin
                rnti_3 <= (rnti_3 & ~mask[17:0]) | data[17:0];
            end
            if (write_mcch) begin
                mcch_period <= (mcch_period & ~mask[1:0]) | data[1:0];
                mcch_offset <= (mcch_offset & ~mask[5:2]) | data[5:2];
                mcch_alloc  <= (mcch_alloc & ~mask[13:8]) | data[13:8];
                mcch_enable <= (mcch_enable & ~mask[16]) | data[16];
            end
            if (write_irq_en) begin
                irq_enable <= (irq_enable & ~mask[4:0]) | data[4:0];
            end
        end
    end

    // Take the core view and the offered events only while the core is
    // live. A set event wins over a clearing write in the same cycle.
    wire irq_take = (irq_request != irq_ack) & ~view_hold;

    // Load a view only when the core's value differs from it, so that the
    // view flops get a clock gate and hold still while the core is quiet.
    wire load_subframe = ~view_hold & (count_subframe != view_subframe);
    wire load_dci      = ~view_hold & (count_dci != view_dci);
    wire load_mch      = ~view_hold & (count_mch != view_mch);
    wire load_status   = ~view_hold & (status != view_status);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_ack       <= 1'b0;
            irq_status    <= 5'd0;
            view_subframe <= 32'd0;
            view_dci      <= 32'd0;
            view_mch      <= 32'd0;
            view_status   <= 7'd0;
        end else begin
            if (irq_take) begin
                irq_ack <= irq_request;
            end
            if (irq_take | write_clear) begin
                irq_status <= (irq_status & ~({5{write_clear}} & data[4:0])) | (irq_offered & {5{irq_take}});
            end
            if (load_subframe) begin
                view_subframe <= count_subframe;
            end
            if (load_dci) begin
                view_dci <= count_dci;
            end
            if (load_mch) begin
                view_mch <= count_mch;
            end
            if (load_status) begin
                view_status <= status;
            end
        end
    end

    assign irq = |(irq_status & irq_enable);

    assign reg_count = {reg_count_3, reg_count_2, reg_count_1};
    assign dci_size  = {size_ue1, size_ue0, size_common1, size_common0};
    assign rnti      = {rnti_3, rnti_2, rnti_1, rnti_0};
    assign mcch      = {mcch_enable, mcch_alloc, mcch_offset, mcch_period};

`ifdef VISTULA_SC_PTM
    // SC-PTM registers
    wire write_sc_rnti = write_enable & (write_word == W_SC_RNTI);
    wire write_scmcch  = write_enable & (write_word == W_SCMCCH);
    wire write_grnti   = write_enable & (write_word[9:4] == B_GRNTI);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sc_rnti <= 17'd0;
            scmcch  <= 12'd0;
        end else begin
            if (write_sc_rnti) begin
                sc_rnti <= (sc_rnti & ~mask[16:0]) | data[16:0];
            end
            if (write_scmcch) begin
                scmcch[2:0]  <= (scmcch[2:0] & ~mask[2:0]) | data[2:0];
                scmcch[6:3]  <= (scmcch[6:3] & ~mask[11:8]) | data[11:8];
                scmcch[10:7] <= (scmcch[10:7] & ~mask[19:16]) | data[19:16];
                scmcch[11]   <= (scmcch[11] & ~mask[24]) | data[24];
            end
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : g_grnti
            reg [16:0] value;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 17'd0;
                end else if (write_grnti & (write_word[3:0] == entry)) begin
                    value <= (value & ~mask[16:0]) | data[16:0];
                end
            end

            assign grnti[17 * entry +: 17] = value;
        end
    endgenerate

    wire [16:0] grnti_read = grnti[17 * read_word[3:0] +: 17];
`endif

    // read mux
    always @(*) begin
        case (read_word)
            W_ID:           read_data = {16'h5650, REVISION, N_ACS[7:0]};
            W_CTRL:         read_data = {29'd0, ctrl};
            W_CELL:         read_data = {23'd0, cell_id};
            W_REG_COUNT_A:  read_data = {6'd0, reg_count_2, 6'd0, reg_count_1};
            W_REG_COUNT_B:  read_data = {22'd0, reg_count_3};
            W_DCI_SIZE:     read_data = {1'b0, size_ue1, 1'b0, size_ue0, 1'b0, size_common1, 1'b0, size_common0};
            W_SEARCH:       read_data = {24'd0, search};
            W_C_RNTI:       read_data = {16'd0, c_rnti};
            W_RNTI0:        read_data = {14'd0, rnti_0};
            W_RNTI1:        read_data = {14'd0, rnti_1};
            W_RNTI2:        read_data = {14'd0, rnti_2};
            W_RNTI3:        read_data = {14'd0, rnti_3};
            W_MCCH:         read_data = {15'd0, mcch_enable, 2'd0, mcch_alloc, 2'd0, mcch_offset, mcch_period};
            W_IRQ_STATUS:   read_data = {27'd0, irq_status};
            W_IRQ_ENABLE:   read_data = {27'd0, irq_enable};
            W_STATUS:       read_data = {25'd0, view_status};
            W_CNT_SUBFRAME: read_data = view_subframe;
            W_CNT_DCI:      read_data = view_dci;
            W_CNT_MCH:      read_data = view_mch;
`ifdef VISTULA_SC_PTM
            W_SC_RNTI:      read_data = {15'd0, sc_rnti};
            W_SCMCCH:       read_data = {7'd0, scmcch[11], 4'd0, scmcch[10:7], 4'd0, scmcch[6:3], 5'd0, scmcch[2:0]};
`endif
            default: begin
`ifdef VISTULA_SC_PTM
                if (read_word[9:4] == B_GRNTI) begin
                    read_data = {15'd0, grnti_read};
                end else begin
                    read_data = 32'd0;
                end
`else
                read_data = 32'd0;
`endif
            end
        endcase
    end

endmodule
