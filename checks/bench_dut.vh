// Block under test for the check benches

// The including bench declares the clocks and resets. Every other input
// stays unknown until the bench drives it.

// demapper link and strobe
reg         demap_valid;
wire        demap_ready;
reg  [63:0] demap_data;
reg  [10:0] demap_index;
reg  [1:0]  demap_kind;
reg         demap_last;
reg         sf_strobe;
reg  [3:0]  sf_subframe;
reg  [9:0]  sf_sfn;

// DCI link
wire        dci_valid;
reg         dci_ready;
wire [63:0] dci_data;
wire        dci_last;

// MTCH stream
wire        mtch_tvalid;
reg         mtch_tready;
wire [31:0] mtch_tdata;
wire [3:0]  mtch_tkeep;
wire        mtch_tlast;
wire [4:0]  mtch_tdest;
wire [7:0]  mtch_tuser;

// turbo-decoder link
reg         tdec_valid;
wire        tdec_ready;
reg  [31:0] tdec_data;
reg         tdec_first;
reg         tdec_last;

// register port
reg         csr_awvalid;
wire        csr_awready;
reg  [11:0] csr_awaddr;
reg         csr_wvalid;
wire        csr_wready;
reg  [31:0] csr_wdata;
reg  [3:0]  csr_wstrb;
wire        csr_bvalid;
reg         csr_bready;
wire [1:0]  csr_bresp;
reg         csr_arvalid;
wire        csr_arready;
reg  [11:0] csr_araddr;
wire        csr_rvalid;
reg         csr_rready;
wire [31:0] csr_rdata;
wire [1:0]  csr_rresp;
wire        csr_irq;

// scan
reg  [7:0]  scan_in;
wire [7:0]  scan_out;
reg         scan_en;
reg         test_mode;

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
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
);
