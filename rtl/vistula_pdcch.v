// Vistula-PDCCH top level

module vistula_pdcch (
    // clocks and resets
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_reg,
    input  wire        rst_reg_n,
    input  wire        clk_tdec,
    input  wire        rst_tdec_n,

    // demapper REG link
    input  wire        demap_valid,
    output wire        demap_ready,
    input  wire [63:0] demap_data,
    input  wire [10:0] demap_index,
    input  wire [1:0]  demap_kind,
    input  wire        demap_last,

    // subframe strobe
    input  wire        sf_strobe,
    input  wire [3:0]  sf_subframe,
    input  wire [9:0]  sf_sfn,

    // DCI link
    output wire        dci_valid,
    input  wire        dci_ready,
    output wire [63:0] dci_data,
    output wire        dci_last,

    // MTCH stream
    output wire        mtch_tvalid,
    input  wire        mtch_tready,
    output wire [31:0] mtch_tdata,
    output wire [3:0]  mtch_tkeep,
    output wire        mtch_tlast,
    output wire [4:0]  mtch_tdest,
    output wire [7:0]  mtch_tuser,

    // turbo-decoder MCH link
    input  wire        tdec_valid,
    output wire        tdec_ready,
    input  wire [31:0] tdec_data,
    input  wire        tdec_first,
    input  wire        tdec_last,

    // register port
    input  wire        csr_awvalid,
    output wire        csr_awready,
    input  wire [11:0] csr_awaddr,
    input  wire        csr_wvalid,
    output wire        csr_wready,
    input  wire [31:0] csr_wdata,
    input  wire [3:0]  csr_wstrb,
    output wire        csr_bvalid,
    input  wire        csr_bready,
    output wire [1:0]  csr_bresp,
    input  wire        csr_arvalid,
    output wire        csr_arready,
    input  wire [11:0] csr_araddr,
    output wire        csr_rvalid,
    input  wire        csr_rready,
    output wire [31:0] csr_rdata,
    output wire [1:0]  csr_rresp,
    output wire        csr_irq,

    // scan
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        scan_en,
    input  wire        test_mode
);

    // Trial synthesis gave 41,007 logic cells with 64 units and 33,135 with
    // 32 against the plan's 29,000, so the trellis is folded by two.
    parameter N_ACS = 32;

`ifdef VISTULA_SC_PTM
    localparam CONFIG_WIDTH = 480;
`else
    localparam CONFIG_WIDTH = 179;
`endif

    // Scan chains are stitched after synthesis, so scan_in has no load here.
    // The byte-address bits are not decoded, and the search needs no bank
    // number because reg_buffer routes the head bank itself.
    wire head_bank;
    wire unused_inputs = &{1'b0, scan_in, csr_awaddr[1:0], csr_araddr[1:0], csr_wdata[31], head_bank};

    assign scan_out = 8'd0;

    // clocks, resets and wake registers
    wire core_rst_n;
    wire reg_rst_n;
    wire fifo_write_rst_n;
    wire fifo_read_rst_n;
    wire config_block;
    wire view_hold;
    wire strobe;
    wire [3:0] strobe_subframe;
    wire [9:0] strobe_sfn;
    wire clk_ingress;
    wire clk_pcfich;
    wire clk_pbch;
    wire clk_dematch;
    wire clk_viterbi;
    wire clk_control;
    wire clk_mch;
    wire clk_status;

    wire [CONFIG_WIDTH-1:0] config_reg;
    wire [CONFIG_WIDTH-1:0] config_core;

    wire ingress_busy;
    wire pcfich_busy;
    wire pbch_busy;
    wire dematch_busy;
    wire viterbi_busy;
    wire accept_busy;
    wire scheduler_busy;
    wire parser_busy;
    wire fifo_not_empty;
    wire fifo_reset;
    wire head_valid;
    wire pb_frame_ready;
    wire pb_cmd_valid;
    wire dm_cmd_valid;
    wire vd_cmd_valid;
    wire event_strobe;
    wire status_busy;

    clock_reset #(
        .CONFIG_WIDTH(CONFIG_WIDTH)
    ) u_clock_reset (
        .clk_core(clk_core),
        .clk_reg(clk_reg),
        .clk_tdec(clk_tdec),
        .rst_core_n(rst_core_n),
        .rst_reg_n(rst_reg_n),
        .rst_tdec_n(rst_tdec_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .core_rst_n(core_rst_n),
        .reg_rst_n(reg_rst_n),
        .fifo_write_rst_n(fifo_write_rst_n),
        .fifo_read_rst_n(fifo_read_rst_n),
        .config_block(config_block),
        .view_hold(view_hold),
        .config_reg(config_reg),
        .config_core(config_core),
        .sf_strobe(sf_strobe),
        .sf_subframe(sf_subframe),
        .sf_sfn(sf_sfn),
        .demap_valid(demap_valid),
        .strobe(strobe),
        .strobe_subframe(strobe_subframe),
        .strobe_sfn(strobe_sfn),
        .ingress_busy(ingress_busy),
        .pcfich_busy(pcfich_busy),
        .pbch_busy(pbch_busy),
        .pb_cmd_valid(pb_cmd_valid),
        .dematch_busy(dematch_busy),
        .dm_cmd_valid(dm_cmd_valid),
        .viterbi_busy(viterbi_busy),
        .accept_busy(accept_busy),
        .vd_cmd_valid(vd_cmd_valid),
        .scheduler_busy(scheduler_busy),
        .head_valid(head_valid),
        .pb_frame_ready(pb_frame_ready),
        .dci_valid(dci_valid),
        .parser_busy(parser_busy),
        .fifo_not_empty(fifo_not_empty),
        .mtch_tvalid(mtch_tvalid),
        .fifo_reset(fifo_reset),
        .event_strobe(event_strobe),
        .status_busy(status_busy),
        .clk_ingress(clk_ingress),
        .clk_pcfich(clk_pcfich),
        .clk_pbch(clk_pbch),
        .clk_dematch(clk_dematch),
        .clk_viterbi(clk_viterbi),
        .clk_control(clk_control),
        .clk_mch(clk_mch),
        .clk_status(clk_status)
    );

    // register port
    wire        write_enable;
    wire [9:0]  write_word;
    wire [30:0] write_data;
    wire [3:0]  write_strobe;
    wire [9:0]  read_word;
    wire [31:0] read_data;
    wire        irq_request;
    wire [4:0]  irq_offered;
    wire        irq_ack;
    wire [31:0] count_subframe;
    wire [31:0] count_dci;
    wire [31:0] count_mch;
    wire [6:0]  status;

    wire [2:0]   reg_ctrl;
    wire [8:0]   reg_cell_id;
    wire [29:0]  reg_reg_count;
    wire [27:0]  reg_dci_size;
    wire [7:0]   reg_search;
    wire [15:0]  reg_c_rnti;
    wire [71:0]  reg_rnti;
    wire [12:0]  reg_mcch;

    csr_axil u_csr_axil (
        .clk(clk_reg),
        .rst_n(reg_rst_n),
        .csr_awvalid(csr_awvalid),
        .csr_awready(csr_awready),
        .csr_awaddr(csr_awaddr[11:2]),
        .csr_wvalid(csr_wvalid),
        .csr_wready(csr_wready),
        .csr_wdata(csr_wdata[30:0]),
        .csr_wstrb(csr_wstrb),
        .csr_bvalid(csr_bvalid),
        .csr_bready(csr_bready),
        .csr_bresp(csr_bresp),
        .csr_arvalid(csr_arvalid),
        .csr_arready(csr_arready),
        .csr_araddr(csr_araddr[11:2]),
        .csr_rvalid(csr_rvalid),
        .csr_rready(csr_rready),
        .csr_rdata(csr_rdata),
        .csr_rresp(csr_rresp),
        .write_enable(write_enable),
        .write_word(write_word),
        .write_data(write_data),
        .write_strobe(write_strobe),
        .read_word(read_word),
        .read_data(read_data)
    );

`ifdef VISTULA_SC_PTM
    wire [16:0]  reg_sc_rnti;
    wire [11:0]  reg_scmcch;
    wire [271:0] reg_grnti;
`endif

    csr_regs #(
        .N_ACS(N_ACS)
    ) u_csr_regs (
        .clk(clk_reg),
        .rst_n(reg_rst_n),
        .write_enable(write_enable),
        .write_word(write_word),
        .write_data(write_data),
        .write_strobe(write_strobe),
        .read_word(read_word),
        .read_data(read_data),
        .view_hold(view_hold),
        .irq_request(irq_request),
        .irq_offered(irq_offered),
        .irq_ack(irq_ack),
        .count_subframe(count_subframe),
        .count_dci(count_dci),
        .count_mch(count_mch),
        .status(status),
        .irq(csr_irq),
        .ctrl(reg_ctrl),
        .cell_id(reg_cell_id),
        .reg_count(reg_reg_count),
        .dci_size(reg_dci_size),
        .search(reg_search),
        .c_rnti(reg_c_rnti),
        .rnti(reg_rnti),
`ifdef VISTULA_SC_PTM
        .sc_rnti(reg_sc_rnti),
        .scmcch(reg_scmcch),
        .grnti(reg_grnti),
`endif
        .mcch(reg_mcch)
    );

    // configuration into the core
    wire [2:0]   cfg_ctrl;
    wire [8:0]   cfg_cell_id;
    wire [29:0]  cfg_reg_count;
    wire [27:0]  cfg_dci_size;
    wire [7:0]   cfg_search;
    wire [15:0]  cfg_c_rnti;
    wire [71:0]  cfg_rnti;
    wire [12:0]  cfg_mcch;

    assign config_reg[178:0] = {reg_mcch, reg_rnti, reg_c_rnti, reg_search, reg_dci_size, reg_reg_count, reg_cell_id, reg_ctrl};
    assign {cfg_mcch, cfg_rnti, cfg_c_rnti, cfg_search, cfg_dci_size, cfg_reg_count, cfg_cell_id, cfg_ctrl} = config_core[178:0];

`ifdef VISTULA_SC_PTM
    wire [16:0]  cfg_sc_rnti;
    wire [11:0]  cfg_scmcch;
    wire [271:0] cfg_grnti;

    assign config_reg[479:179] = {reg_grnti, reg_scmcch, reg_sc_rnti};
    assign {cfg_grnti, cfg_scmcch, cfg_sc_rnti} = config_core[479:179];
`endif

    // REG ingress
    wire        fill_open;
    wire        pbch_open;
    wire        fill_write;
    wire [9:0]  fill_addr;
    wire [63:0] fill_data;
    wire        fill_close;
    wire        pbch_close;
    wire        pcfich_ready;
    wire        pcfich_ready_next;
    wire        pcfich_valid;
    wire [1:0]  pcfich_quad;
    wire [63:0] pcfich_data;
    wire        pbch_beat_valid;
    wire [5:0]  pbch_beat_index;
    wire [63:0] pbch_beat_data;
    wire        pbch_beat_last;

    reg_ingress u_reg_ingress (
        .clk(clk_ingress),
        .rst_n(core_rst_n),
        .busy(ingress_busy),
        .demap_valid(demap_valid),
        .demap_ready(demap_ready),
        .demap_data(demap_data),
        .demap_index(demap_index),
        .demap_kind(demap_kind),
        .demap_last(demap_last),
        .strobe(strobe),
        .fill_open(fill_open),
        .pbch_open(pbch_open),
        .fill_write(fill_write),
        .fill_addr(fill_addr),
        .fill_data(fill_data),
        .fill_close(fill_close),
        .pbch_close(pbch_close),
        .pcfich_ready(pcfich_ready),
        .pcfich_ready_next(pcfich_ready_next),
        .pcfich_valid(pcfich_valid),
        .pcfich_quad(pcfich_quad),
        .pcfich_data(pcfich_data),
        .pbch_beat_valid(pbch_beat_valid),
        .pbch_beat_index(pbch_beat_index),
        .pbch_beat_data(pbch_beat_data),
        .pbch_beat_last(pbch_beat_last)
    );

    // REG buffer and its SRAMs
    wire         fill_generation;
    wire [3:0]   fill_subframe;
    wire [8:0]   fill_cell_id;
    wire         cfi_valid;
    wire [1:0]   cfi;
    wire         head_searching;
    wire [9:0]   ctx_sfn;
    wire [3:0]   ctx_subframe;
    wire         ctx_no_control;
    wire [1:0]   ctx_cfi;
    wire [9:0]   ctx_n_reg;
    wire [8:0]   ctx_cell_id;
    wire [27:0]  ctx_dci_size;
    wire [7:0]   ctx_search;
    wire [15:0]  ctx_c_rnti;
    wire [71:0]  ctx_rnti;
    wire         search_start;
    wire         search_release;
    wire         skip_due;
    wire [9:0]   skip_sfn;
    wire [3:0]   skip_subframe;
    wire [15:0]  skip_count;
    wire         skip_taken;
    wire         rb_enable;
    wire         rb_write;
    wire [9:0]   rb_addr;
    wire [63:0]  rb_wdata;
    wire [63:0]  rb_rdata;
    wire         pbch_frame_start;
    wire [9:0]   pbch_frame_sfn;
    wire [8:0]   pbch_frame_cell_id;
    wire [9:0]   event_sfn;
    wire [3:0]   event_subframe;
    wire         event_skipped;
    wire [1:0]   status_bank0;
    wire [1:0]   status_bank1;

`ifdef VISTULA_SC_PTM
    wire         strobe_scmcch;
    wire [16:0]  ctx_sc_rnti;
    wire [271:0] ctx_grnti;
    wire         ctx_scmcch;

    scmcch_timer u_scmcch_timer (
        .scmcch_config(cfg_scmcch),
        .strobe_sfn(strobe_sfn),
        .strobe_subframe(strobe_subframe),
        .strobe_scmcch(strobe_scmcch)
    );
`endif

    wire         rb0_enable;
    wire         rb0_write;
    wire [8:0]   rb0_addr;
    wire [63:0]  rb0_wdata;
    wire [63:0]  rb0_wmask;
    wire [63:0]  rb0_rdata;
    wire         rb1_enable;
    wire         rb1_write;
    wire [8:0]   rb1_addr;
    wire [63:0]  rb1_wdata;
    wire [63:0]  rb1_wmask;
    wire [63:0]  rb1_rdata;
    wire         rb2_enable;
    wire         rb2_write;
    wire [8:0]   rb2_addr;
    wire [63:0]  rb2_wdata;
    wire [63:0]  rb2_wmask;
    wire [63:0]  rb2_rdata;
    wire         rb3_enable;
    wire         rb3_write;
    wire [8:0]   rb3_addr;
    wire [63:0]  rb3_wdata;
    wire [63:0]  rb3_wmask;
    wire [63:0]  rb3_rdata;

    reg_buffer u_reg_buffer (
        .clk(clk_core),
        .clk_context(clk_status),
        .clk_capture(clk_dematch),
        .rst_n(core_rst_n),
        .strobe(strobe),
        .strobe_sfn(strobe_sfn),
        .strobe_subframe(strobe_subframe),
`ifdef VISTULA_SC_PTM
        .strobe_scmcch(strobe_scmcch),
`endif
        .cfg_ctrl(cfg_ctrl[1:0]),
        .cfg_cell_id(cfg_cell_id),
        .cfg_reg_count_1(cfg_reg_count[9:0]),
        .cfg_reg_count_2(cfg_reg_count[19:10]),
        .cfg_reg_count_3(cfg_reg_count[29:20]),
        .cfg_dci_size(cfg_dci_size),
        .cfg_search(cfg_search),
        .cfg_c_rnti(cfg_c_rnti),
        .cfg_rnti(cfg_rnti),
`ifdef VISTULA_SC_PTM
        .cfg_sc_rnti(cfg_sc_rnti),
        .cfg_grnti(cfg_grnti),
`endif
        .fill_open(fill_open),
        .pbch_open(pbch_open),
        .fill_write(fill_write),
        .fill_addr(fill_addr),
        .fill_data(fill_data),
        .fill_close(fill_close),
        .pbch_close(pbch_close),
        .fill_generation(fill_generation),
        .fill_subframe(fill_subframe),
        .fill_cell_id(fill_cell_id),
        .cfi_valid(cfi_valid),
        .cfi(cfi),
        .head_valid(head_valid),
        .head_bank(head_bank),
        .head_searching(head_searching),
        .ctx_sfn(ctx_sfn),
        .ctx_subframe(ctx_subframe),
        .ctx_no_control(ctx_no_control),
        .ctx_cfi(ctx_cfi),
        .ctx_n_reg(ctx_n_reg),
        .ctx_cell_id(ctx_cell_id),
        .ctx_dci_size(ctx_dci_size),
        .ctx_search(ctx_search),
        .ctx_c_rnti(ctx_c_rnti),
        .ctx_rnti(ctx_rnti),
`ifdef VISTULA_SC_PTM
        .ctx_sc_rnti(ctx_sc_rnti),
        .ctx_grnti(ctx_grnti),
        .ctx_scmcch(ctx_scmcch),
`endif
        .search_start(search_start),
        .search_release(search_release),
        .skip_due(skip_due),
        .skip_sfn(skip_sfn),
        .skip_subframe(skip_subframe),
        .skip_count(skip_count),
        .skip_taken(skip_taken),
        .rb_enable(rb_enable),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_rdata(rb_rdata),
        .rb0_enable(rb0_enable),
        .rb0_write(rb0_write),
        .rb0_addr(rb0_addr),
        .rb0_wdata(rb0_wdata),
        .rb0_wmask(rb0_wmask),
        .rb0_rdata(rb0_rdata),
        .rb1_enable(rb1_enable),
        .rb1_write(rb1_write),
        .rb1_addr(rb1_addr),
        .rb1_wdata(rb1_wdata),
        .rb1_wmask(rb1_wmask),
        .rb1_rdata(rb1_rdata),
        .rb2_enable(rb2_enable),
        .rb2_write(rb2_write),
        .rb2_addr(rb2_addr),
        .rb2_wdata(rb2_wdata),
        .rb2_wmask(rb2_wmask),
        .rb2_rdata(rb2_rdata),
        .rb3_enable(rb3_enable),
        .rb3_write(rb3_write),
        .rb3_addr(rb3_addr),
        .rb3_wdata(rb3_wdata),
        .rb3_wmask(rb3_wmask),
        .rb3_rdata(rb3_rdata),
        .pbch_frame_start(pbch_frame_start),
        .pbch_frame_sfn(pbch_frame_sfn),
        .pbch_frame_cell_id(pbch_frame_cell_id),
        .event_strobe(event_strobe),
        .event_sfn(event_sfn),
        .event_subframe(event_subframe),
        .event_skipped(event_skipped),
        .status_bank0(status_bank0),
        .status_bank1(status_bank1)
    );

    sram_1p #(
        .DEPTH(512)
    ) u_rb0 (
        .clk(clk_core),
        .enable(rb0_enable),
        .write(rb0_write),
        .addr(rb0_addr),
        .wdata(rb0_wdata),
        .wmask(rb0_wmask),
        .rdata(rb0_rdata)
    );

    sram_1p #(
        .DEPTH(512)
    ) u_rb1 (
        .clk(clk_core),
        .enable(rb1_enable),
        .write(rb1_write),
        .addr(rb1_addr),
        .wdata(rb1_wdata),
        .wmask(rb1_wmask),
        .rdata(rb1_rdata)
    );

    sram_1p #(
        .DEPTH(512)
    ) u_rb2 (
        .clk(clk_core),
        .enable(rb2_enable),
        .write(rb2_write),
        .addr(rb2_addr),
        .wdata(rb2_wdata),
        .wmask(rb2_wmask),
        .rdata(rb2_rdata)
    );

    sram_1p #(
        .DEPTH(512)
    ) u_rb3 (
        .clk(clk_core),
        .enable(rb3_enable),
        .write(rb3_write),
        .addr(rb3_addr),
        .wdata(rb3_wdata),
        .wmask(rb3_wmask),
        .rdata(rb3_rdata)
    );

    // PCFICH correlator
    pcfich_correlator u_pcfich_correlator (
        .clk(clk_pcfich),
        .rst_n(core_rst_n),
        .busy(pcfich_busy),
        .fill_generation(fill_generation),
        .fill_subframe(fill_subframe),
        .fill_cell_id(fill_cell_id),
        .pcfich_valid(pcfich_valid),
        .pcfich_quad(pcfich_quad),
        .pcfich_data(pcfich_data),
        .fill_close(fill_close),
        .pcfich_ready(pcfich_ready),
        .pcfich_ready_next(pcfich_ready_next),
        .cfi_valid(cfi_valid),
        .cfi(cfi)
    );

    // candidate dematcher and the circular buffer
    wire        dm_cmd_ready;
    wire        dm_cmd_descramble;
    wire [9:0]  dm_cmd_n_reg;
    wire [8:0]  dm_cmd_cell_id;
    wire [3:0]  dm_cmd_subframe;
    wire [6:0]  dm_cmd_first_cce;
    wire [1:0]  dm_cmd_level;
    wire [6:0]  dm_cmd_k;
    wire        dm_cmd_half;
    wire [127:0] dm_cmd_cce_used;
    wire        dm_done;
    wire        cb_rd_enable;
    wire [5:0]  cb_rd_addr;
    wire [63:0] cb_rd_data;
    wire        pbch_cb_write;
    wire [5:0]  pbch_cb_addr;
    wire [63:0] pbch_cb_wdata;
    wire [63:0] pbch_cb_wmask;
    wire        cb_ram_enable;
    wire        cb_ram_write;
    wire [5:0]  cb_ram_addr;
    wire [63:0] cb_ram_wdata;
    wire [63:0] cb_ram_wmask;
    wire [63:0] cb_ram_rdata;

    candidate_dematcher u_candidate_dematcher (
        .clk(clk_dematch),
        .rst_n(core_rst_n),
        .busy(dematch_busy),
        .dm_cmd_valid(dm_cmd_valid),
        .dm_cmd_ready(dm_cmd_ready),
        .dm_cmd_descramble(dm_cmd_descramble),
        .dm_cmd_n_reg(dm_cmd_n_reg),
        .dm_cmd_cell_id(dm_cmd_cell_id),
        .dm_cmd_subframe(dm_cmd_subframe),
        .dm_cmd_first_cce(dm_cmd_first_cce),
        .dm_cmd_level(dm_cmd_level),
        .dm_cmd_k(dm_cmd_k),
        .dm_cmd_half(dm_cmd_half),
        .dm_cmd_cce_used(dm_cmd_cce_used),
        .dm_done(dm_done),
        .rb_enable(rb_enable),
        .rb_write(rb_write),
        .rb_addr(rb_addr),
        .rb_wdata(rb_wdata),
        .rb_rdata(rb_rdata),
        .cb_rd_enable(cb_rd_enable),
        .cb_rd_addr(cb_rd_addr),
        .cb_rd_data(cb_rd_data),
        .pbch_cb_write(pbch_cb_write),
        .pbch_cb_addr(pbch_cb_addr),
        .pbch_cb_wdata(pbch_cb_wdata),
        .pbch_cb_wmask(pbch_cb_wmask),
        .cb_ram_enable(cb_ram_enable),
        .cb_ram_write(cb_ram_write),
        .cb_ram_addr(cb_ram_addr),
        .cb_ram_wdata(cb_ram_wdata),
        .cb_ram_wmask(cb_ram_wmask),
        .cb_ram_rdata(cb_ram_rdata)
    );

    sram_1p #(
        .DEPTH(64)
    ) u_cb_ram (
        .clk(clk_core),
        .enable(cb_ram_enable),
        .write(cb_ram_write),
        .addr(cb_ram_addr),
        .wdata(cb_ram_wdata),
        .wmask(cb_ram_wmask),
        .rdata(cb_ram_rdata)
    );

    // PBCH combiner and store
    wire [9:0]  pb_newest_sfn;
    wire        pb_job_taken;
    wire        pb_cmd_ready;
    wire [1:0]  pb_cmd_position;
    wire        pb_cmd_half;
    wire        pb_done;
    wire        pb_done_ok;
    wire        pbch_ram_enable;
    wire        pbch_ram_write;
    wire [7:0]  pbch_ram_addr;
    wire [63:0] pbch_ram_wdata;
    wire [63:0] pbch_ram_wmask;
    wire [63:0] pbch_ram_rdata;

    pbch_combiner u_pbch_combiner (
        .clk(clk_pbch),
        .rst_n(core_rst_n),
        .busy(pbch_busy),
        .pbch_frame_start(pbch_frame_start),
        .pbch_frame_sfn(pbch_frame_sfn),
        .pbch_frame_cell_id(pbch_frame_cell_id),
        .pbch_beat_valid(pbch_beat_valid),
        .pbch_beat_index(pbch_beat_index),
        .pbch_beat_data(pbch_beat_data),
        .pbch_beat_last(pbch_beat_last),
        .pb_frame_ready(pb_frame_ready),
        .pb_newest_sfn(pb_newest_sfn),
        .pb_job_taken(pb_job_taken),
        .pb_cmd_valid(pb_cmd_valid),
        .pb_cmd_ready(pb_cmd_ready),
        .pb_cmd_position(pb_cmd_position),
        .pb_cmd_half(pb_cmd_half),
        .pb_done(pb_done),
        .pb_done_ok(pb_done_ok),
        .cb_rd_enable(cb_rd_enable),
        .pbch_cb_write(pbch_cb_write),
        .pbch_cb_addr(pbch_cb_addr),
        .pbch_cb_wdata(pbch_cb_wdata),
        .pbch_cb_wmask(pbch_cb_wmask),
        .pbch_ram_enable(pbch_ram_enable),
        .pbch_ram_write(pbch_ram_write),
        .pbch_ram_addr(pbch_ram_addr),
        .pbch_ram_wdata(pbch_ram_wdata),
        .pbch_ram_wmask(pbch_ram_wmask),
        .pbch_ram_rdata(pbch_ram_rdata)
    );

    sram_1p #(
        .DEPTH(256)
    ) u_pbch_ram (
        .clk(clk_core),
        .enable(pbch_ram_enable),
        .write(pbch_ram_write),
        .addr(pbch_ram_addr),
        .wdata(pbch_ram_wdata),
        .wmask(pbch_ram_wmask),
        .rdata(pbch_ram_rdata)
    );

    // Viterbi engine, survivors and accept stage
    wire        vd_cmd_ready;
    wire        vd_cmd_half;
    wire [6:0]  vd_cmd_k;
    wire        vd_cmd_pbch;
    wire        vd_cmd_space;
    wire        vd_cb_release;
    wire        surv_enable;
    wire        surv_write;
    wire [7:0]  surv_addr;
    wire [63:0] surv_wdata;
    wire [63:0] surv_wmask;
    wire [63:0] surv_rdata;
    wire        trace_valid;
    wire        trace_window;
    wire        trace_last;
    wire        trace_restart;
    wire        trace_bit;
    wire [6:0]  trace_position;
    wire [6:0]  decode_k;
    wire        decode_pbch;
    wire        decode_space;
    wire        vd_res_valid;
    wire        vd_res_match;
    wire [4:0]  vd_res_rnti_index;
    wire [15:0] vd_res_rnti;
    wire [63:0] vd_res_payload;

    viterbi_engine #(
        .N_ACS(N_ACS)
    ) u_viterbi_engine (
        .clk(clk_viterbi),
        .rst_n(core_rst_n),
        .busy(viterbi_busy),
        .vd_cmd_valid(vd_cmd_valid),
        .vd_cmd_ready(vd_cmd_ready),
        .vd_cmd_half(vd_cmd_half),
        .vd_cmd_k(vd_cmd_k),
        .vd_cmd_pbch(vd_cmd_pbch),
        .vd_cmd_space(vd_cmd_space),
        .vd_cb_release(vd_cb_release),
        .cb_rd_enable(cb_rd_enable),
        .cb_rd_addr(cb_rd_addr),
        .cb_rd_data(cb_rd_data),
        .sram_enable(surv_enable),
        .sram_write(surv_write),
        .sram_addr(surv_addr),
        .sram_wdata(surv_wdata),
        .sram_wmask(surv_wmask),
        .sram_rdata(surv_rdata),
        .trace_valid(trace_valid),
        .trace_window(trace_window),
        .trace_last(trace_last),
        .trace_restart(trace_restart),
        .trace_bit(trace_bit),
        .trace_position(trace_position),
        .decode_k(decode_k),
        .decode_pbch(decode_pbch),
        .decode_space(decode_space)
    );

    sram_1p #(
        .DEPTH(256)
    ) u_surv_ram (
        .clk(clk_core),
        .enable(surv_enable),
        .write(surv_write),
        .addr(surv_addr),
        .wdata(surv_wdata),
        .wmask(surv_wmask),
        .rdata(surv_rdata)
    );

    crc_rnti_match u_crc_rnti_match (
        .clk(clk_viterbi),
        .rst_n(core_rst_n),
        .busy(accept_busy),
        .trace_valid(trace_valid),
        .trace_window(trace_window),
        .trace_last(trace_last),
        .trace_restart(trace_restart),
        .trace_bit(trace_bit),
        .trace_position(trace_position),
        .decode_k(decode_k),
        .decode_pbch(decode_pbch),
        .decode_space(decode_space),
        .ctx_c_rnti(ctx_c_rnti),
        .ctx_rnti(ctx_rnti),
`ifdef VISTULA_SC_PTM
        .ctx_sc_rnti(ctx_sc_rnti),
        .ctx_grnti(ctx_grnti),
`endif
        .vd_res_valid(vd_res_valid),
        .vd_res_match(vd_res_match),
        .vd_res_rnti_index(vd_res_rnti_index),
        .vd_res_rnti(vd_res_rnti),
        .vd_res_payload(vd_res_payload)
    );

    // search scheduler and DCI link
    wire        message_push;
    wire [63:0] message_header;
    wire [63:0] message_payload;
    wire [1:0]  message_space;
    wire        pbch_running;
    wire        event_summary;
    wire [1:0]  summary_cfi;
    wire        event_dci;
    wire        event_mib;

    search_scheduler u_search_scheduler (
        .clk(clk_control),
        .rst_n(core_rst_n),
        .head_valid(head_valid),
        .head_searching(head_searching),
        .ctx_sfn(ctx_sfn),
        .ctx_subframe(ctx_subframe),
        .ctx_no_control(ctx_no_control),
        .ctx_cfi(ctx_cfi),
        .ctx_n_reg(ctx_n_reg),
        .ctx_cell_id(ctx_cell_id),
        .ctx_dci_size(ctx_dci_size),
        .ctx_search(ctx_search),
        .ctx_c_rnti(ctx_c_rnti),
`ifdef VISTULA_SC_PTM
        .ctx_scmcch(ctx_scmcch),
`endif
        .search_start(search_start),
        .search_release(search_release),
        .skip_due(skip_due),
        .skip_sfn(skip_sfn),
        .skip_subframe(skip_subframe),
        .skip_count(skip_count),
        .skip_taken(skip_taken),
        .dm_cmd_valid(dm_cmd_valid),
        .dm_cmd_ready(dm_cmd_ready),
        .dm_cmd_descramble(dm_cmd_descramble),
        .dm_cmd_n_reg(dm_cmd_n_reg),
        .dm_cmd_cell_id(dm_cmd_cell_id),
        .dm_cmd_subframe(dm_cmd_subframe),
        .dm_cmd_first_cce(dm_cmd_first_cce),
        .dm_cmd_level(dm_cmd_level),
        .dm_cmd_k(dm_cmd_k),
        .dm_cmd_half(dm_cmd_half),
        .dm_cmd_cce_used(dm_cmd_cce_used),
        .dm_done(dm_done),
        .pb_frame_ready(pb_frame_ready),
        .pb_newest_sfn(pb_newest_sfn),
        .pb_job_taken(pb_job_taken),
        .pb_cmd_valid(pb_cmd_valid),
        .pb_cmd_ready(pb_cmd_ready),
        .pb_cmd_position(pb_cmd_position),
        .pb_cmd_half(pb_cmd_half),
        .pb_done(pb_done),
        .pb_done_ok(pb_done_ok),
        .vd_cmd_valid(vd_cmd_valid),
        .vd_cmd_ready(vd_cmd_ready),
        .vd_cmd_half(vd_cmd_half),
        .vd_cmd_k(vd_cmd_k),
        .vd_cmd_pbch(vd_cmd_pbch),
        .vd_cmd_space(vd_cmd_space),
        .vd_cb_release(vd_cb_release),
        .vd_res_valid(vd_res_valid),
        .vd_res_match(vd_res_match),
        .vd_res_rnti_index(vd_res_rnti_index),
        .vd_res_rnti(vd_res_rnti),
        .vd_res_payload(vd_res_payload),
        .message_push(message_push),
        .message_header(message_header),
        .message_payload(message_payload),
        .message_space(message_space),
        .busy(scheduler_busy),
        .pbch_running(pbch_running),
        .event_summary(event_summary),
        .summary_cfi(summary_cfi),
        .event_dci(event_dci),
        .event_mib(event_mib)
    );

    dci_output u_dci_output (
        .clk(clk_control),
        .rst_n(core_rst_n),
        .message_push(message_push),
        .message_header(message_header),
        .message_payload(message_payload),
        .message_space(message_space),
        .dci_valid(dci_valid),
        .dci_ready(dci_ready),
        .dci_data(dci_data),
        .dci_last(dci_last)
    );

    // MCH FIFO and parser
    wire        fifo_valid;
    wire        fifo_ready;
    wire [33:0] fifo_data;
    wire [9:0]  mcch_query_sfn;
    wire [3:0]  mcch_query_subframe;
    wire        mcch_query_occasion;
    wire        mch_passed;
    wire        mch_drop_crc;
    wire        mch_drop_format;

    mch_fifo u_mch_fifo (
        .clk_tdec(clk_tdec),
        .wr_rst_n(fifo_write_rst_n),
        .tdec_valid(tdec_valid),
        .tdec_ready(tdec_ready),
        .tdec_data(tdec_data),
        .tdec_first(tdec_first),
        .tdec_last(tdec_last),
        .clk_core(clk_core),
        .clk_read(clk_mch),
        .rd_rst_n(fifo_read_rst_n),
        .rd_valid(fifo_valid),
        .rd_ready(fifo_ready),
        .rd_data(fifo_data),
        .fifo_not_empty(fifo_not_empty),
        .fifo_reset(fifo_reset)
    );

    mch_parser u_mch_parser (
        .clk(clk_mch),
        .rst_n(core_rst_n),
        .busy(parser_busy),
        .rd_valid(fifo_valid),
        .rd_ready(fifo_ready),
        .rd_data(fifo_data),
        .fifo_reset(fifo_reset),
        .cfg_mch_enable(cfg_ctrl[2]),
        .mcch_query_sfn(mcch_query_sfn),
        .mcch_query_subframe(mcch_query_subframe),
        .mcch_query_occasion(mcch_query_occasion),
        .mtch_tvalid(mtch_tvalid),
        .mtch_tready(mtch_tready),
        .mtch_tdata(mtch_tdata),
        .mtch_tkeep(mtch_tkeep),
        .mtch_tlast(mtch_tlast),
        .mtch_tdest(mtch_tdest),
        .mtch_tuser(mtch_tuser),
        .mch_passed(mch_passed),
        .mch_drop_crc(mch_drop_crc),
        .mch_drop_format(mch_drop_format)
    );

    // MCCH occasions
    wire event_mcch;

    mcch_tracker u_mcch_tracker (
        .clk(clk_status),
        .rst_n(core_rst_n),
        .mcch_config(cfg_mcch),
        .strobe(event_strobe),
        .strobe_sfn(event_sfn),
        .strobe_subframe(event_subframe),
        .occasion_event(event_mcch),
        .mcch_query_sfn(mcch_query_sfn),
        .mcch_query_subframe(mcch_query_subframe),
        .mcch_query_occasion(mcch_query_occasion)
    );

    // counters and interrupt events
    status_counters u_status_counters (
        .clk(clk_status),
        .rst_n(core_rst_n),
        .busy(status_busy),
        .config_block(config_block),
        .irq_ack(irq_ack),
        .event_summary(event_summary),
        .summary_cfi(summary_cfi),
        .event_dci(event_dci),
        .event_mib(event_mib),
        .event_mcch(event_mcch),
        .event_skipped(event_skipped),
        .mch_passed(mch_passed),
        .mch_drop_crc(mch_drop_crc),
        .mch_drop_format(mch_drop_format),
        .bank_state({status_bank1, status_bank0}),
        .pbch_running(pbch_running),
        .irq_request(irq_request),
        .irq_offered(irq_offered),
        .count_subframe(count_subframe),
        .count_dci(count_dci),
        .count_mch(count_mch),
        .status(status)
    );

endmodule
