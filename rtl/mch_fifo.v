// MCH clock-crossing FIFO

module mch_fifo #(
    parameter DEPTH = 16
) (
    // write side, clk_tdec
    input  wire        clk_tdec,
    input  wire        wr_rst_n,
    input  wire        tdec_valid,
    output wire        tdec_ready,
    input  wire [31:0] tdec_data,
    input  wire        tdec_first,
    input  wire        tdec_last,

    // read side, the synchronizers on clk_core and the rest on the parser's clock
    input  wire        clk_core,
    input  wire        clk_read,
    input  wire        rd_rst_n,
    output wire        rd_valid,
    input  wire        rd_ready,
    output wire [33:0] rd_data,
    output wire        fifo_not_empty,
    output wire        fifo_reset
);

    localparam ADDRESS_WIDTH = $clog2(DEPTH);
    localparam POINTER_WIDTH = ADDRESS_WIDTH + 1;

    reg  [33:0]              storage [0:DEPTH-1];

    reg  [POINTER_WIDTH-1:0] write_binary;
    reg  [POINTER_WIDTH-1:0] write_gray;
    reg                      write_full;
    reg                      write_alive;
    wire [POINTER_WIDTH-1:0] write_binary_next;
    wire [POINTER_WIDTH-1:0] write_gray_next;
    wire [POINTER_WIDTH-1:0] read_gray_synced;
    wire [POINTER_WIDTH-1:0] full_pattern;
    wire                     read_side_ready;
    wire                     write_push;

    reg  [POINTER_WIDTH-1:0] read_binary;
    reg  [POINTER_WIDTH-1:0] read_gray;
    reg                      read_not_empty;
    reg                      read_alive;
    wire [POINTER_WIDTH-1:0] read_binary_next;
    wire [POINTER_WIDTH-1:0] read_gray_next;
    wire [POINTER_WIDTH-1:0] write_gray_synced;
    wire                     write_side_ready;
    wire                     read_pop;

    // Bring the read pointer and the read-side state into clk_tdec
    sync_2ff #(
        .WIDTH(POINTER_WIDTH)
    ) u_read_pointer_sync (
        .clk(clk_tdec),
        .rst_n(wr_rst_n),
        .d(read_gray),
        .q(read_gray_synced)
    );

    sync_2ff u_read_side_sync (
        .clk(clk_tdec),
        .rst_n(wr_rst_n),
        .d(read_alive),
        .q(read_side_ready)
    );

    // Accept only while the read side is known to be out of reset
    // A read-side reset clears the read pointer and read_alive together. The
    // registered full flag puts one more stage on the pointer than on
    // read_side_ready, so accepting stops before a false pointer can be seen.
    assign tdec_ready = read_side_ready & ~write_full;
    assign write_push = tdec_valid & tdec_ready;

    // Advance the write pointer
    assign write_binary_next = write_binary + {{ADDRESS_WIDTH{1'b0}}, write_push};
    assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
    assign full_pattern = {~read_gray_synced[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_synced[POINTER_WIDTH-3:0]};

    always @(posedge clk_tdec or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_full <= 1'b0;
            write_alive <= 1'b0;
        end else begin
            write_alive <= 1'b1;
            write_full <= read_side_ready & (write_gray_next == full_pattern);
        end
    end

    // Empty this side while the read side is seen in reset, which is reset
    // by clk_core alone. Load the pointer otherwise only on a push.
    always @(posedge clk_tdec or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_binary <= {POINTER_WIDTH{1'b0}};
            write_gray <= {POINTER_WIDTH{1'b0}};
        end else if (!read_side_ready) begin
            write_binary <= {POINTER_WIDTH{1'b0}};
            write_gray <= {POINTER_WIDTH{1'b0}};
        end else if (write_push) begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
        end
    end

    // Store the beat with its first and last flags
    always @(posedge clk_tdec) begin
        if (write_push) begin
            storage[write_binary[ADDRESS_WIDTH-1:0]] <= {tdec_first, tdec_last, tdec_data};
        end
    end

    // Bring the write pointer and the write-side state into clk_core
    sync_2ff #(
        .WIDTH(POINTER_WIDTH)
    ) u_write_pointer_sync (
        .clk(clk_core),
        .rst_n(rd_rst_n),
        .d(write_gray),
        .q(write_gray_synced)
    );

    sync_2ff u_write_side_sync (
        .clk(clk_core),
        .rst_n(rd_rst_n),
        .d(write_alive),
        .q(write_side_ready)
    );

    // Offer a beat only while the write side is out of reset
    // A write-side reset clears the write pointer and write_alive together,
    // and the pointer jump is not a Gray step. The registered empty flag puts
    // one more stage on the pointer than on write_side_ready, so reading
    // stops before a false pointer can be seen.
    assign rd_valid = read_not_empty & write_side_ready;
    assign read_pop = rd_valid & rd_ready;

    // Advance the read pointer
    assign read_binary_next = read_binary + {{ADDRESS_WIDTH{1'b0}}, read_pop};
    assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);

    always @(posedge clk_read or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_not_empty <= 1'b0;
            read_alive <= 1'b0;
        end else begin
            read_alive <= 1'b1;
            read_not_empty <= write_side_ready & (read_gray_next != write_gray_synced);
        end
    end

    // Empty this side while the write side is seen in reset, which is reset
    // by clk_tdec alone. Load the pointer otherwise only on a pop.
    always @(posedge clk_read or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_binary <= {POINTER_WIDTH{1'b0}};
            read_gray <= {POINTER_WIDTH{1'b0}};
        end else if (!write_side_ready) begin
            read_binary <= {POINTER_WIDTH{1'b0}};
            read_gray <= {POINTER_WIDTH{1'b0}};
        end else if (read_pop) begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
        end
    end

    // Wake the read side from the synchronized write pointer, because the
    // registered empty flag only moves while the parser's clock runs.
    wire pointers_differ = (read_gray != write_gray_synced);

    assign rd_data = storage[read_binary[ADDRESS_WIDTH-1:0]];
    assign fifo_not_empty = rd_valid | pointers_differ;
    assign fifo_reset = ~write_side_ready;

endmodule
