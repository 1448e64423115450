// REG buffer banks and contexts

module reg_buffer (
    input  wire         clk,
    input  wire         clk_context,
    input  wire         clk_capture,
    input  wire         rst_n,

    // subframe strobe from its port register
    input  wire         strobe,
    input  wire [9:0]   strobe_sfn,
    input  wire [3:0]   strobe_subframe,
`ifdef VISTULA_SC_PTM
    input  wire         strobe_scmcch,
`endif

    // configuration view
    input  wire [1:0]   cfg_ctrl,
    input  wire [8:0]   cfg_cell_id,
    input  wire [9:0]   cfg_reg_count_1,
    input  wire [9:0]   cfg_reg_count_2,
    input  wire [9:0]   cfg_reg_count_3,
    input  wire [27:0]  cfg_dci_size,
    input  wire [7:0]   cfg_search,
    input  wire [15:0]  cfg_c_rnti,
    input  wire [71:0]  cfg_rnti,
`ifdef VISTULA_SC_PTM
    input  wire [16:0]  cfg_sc_rnti,
    input  wire [271:0] cfg_grnti,
`endif

    // ingress
    output wire         fill_open,
    output reg          pbch_open,
    input  wire         fill_write,
    input  wire [9:0]   fill_addr,
    input  wire [63:0]  fill_data,
    input  wire         fill_close,
    input  wire         pbch_close,

    // PCFICH correlator
    output reg          fill_generation,
    output wire [3:0]   fill_subframe,
    output wire [8:0]   fill_cell_id,
    input  wire         cfi_valid,
    input  wire [1:0]   cfi,

    // head bank
    output wire         head_valid,
    output reg          head_bank,
    output wire         head_searching,
    output wire [9:0]   ctx_sfn,
    output wire [3:0]   ctx_subframe,
    output wire         ctx_no_control,
    output wire [1:0]   ctx_cfi,
    output wire [9:0]   ctx_n_reg,
    output wire [8:0]   ctx_cell_id,
    output wire [27:0]  ctx_dci_size,
    output wire [7:0]   ctx_search,
    output wire [15:0]  ctx_c_rnti,
    output wire [71:0]  ctx_rnti,
`ifdef VISTULA_SC_PTM
    output wire [16:0]  ctx_sc_rnti,
    output wire [271:0] ctx_grnti,
    output wire         ctx_scmcch,
`endif
    input  wire         search_start,
    input  wire         search_release,

    // skip record
    output wire         skip_due,
    output wire [9:0]   skip_sfn,
    output wire [3:0]   skip_subframe,
    output wire [15:0]  skip_count,
    input  wire         skip_taken,

    // head bank port
    input  wire         rb_enable,
    input  wire         rb_write,
    input  wire [9:0]   rb_addr,
    input  wire [63:0]  rb_wdata,
    output wire [63:0]  rb_rdata,

    // REG SRAMs, bank 0 in u_rb0 and u_rb1, bank 1 in u_rb2 and u_rb3
    output wire         rb0_enable,
    output wire         rb0_write,
    output wire [8:0]   rb0_addr,
    output wire [63:0]  rb0_wdata,
    output wire [63:0]  rb0_wmask,
    input  wire [63:0]  rb0_rdata,
    output wire         rb1_enable,
    output wire         rb1_write,
    output wire [8:0]   rb1_addr,
    output wire [63:0]  rb1_wdata,
    output wire [63:0]  rb1_wmask,
    input  wire [63:0]  rb1_rdata,
    output wire         rb2_enable,
    output wire         rb2_write,
    output wire [8:0]   rb2_addr,
    output wire [63:0]  rb2_wdata,
    output wire [63:0]  rb2_wmask,
    input  wire [63:0]  rb2_rdata,
    output wire         rb3_enable,
    output wire         rb3_write,
    output wire [8:0]   rb3_addr,
    output wire [63:0]  rb3_wdata,
    output wire [63:0]  rb3_wmask,
    input  wire [63:0]  rb3_rdata,

    // PBCH frame start
    output reg          pbch_frame_start,
    output wire [9:0]   pbch_frame_sfn,
    output wire [8:0]   pbch_frame_cell_id,

    // events and status
    output reg          event_strobe,
    output wire [9:0]   event_sfn,
    output wire [3:0]   event_subframe,
    output reg          event_skipped,
    output wire [1:0]   status_bank0,
    output wire [1:0]   status_bank1
);

    localparam EMPTY = 2'd0;
    localparam FILLING = 2'd1;
    localparam FULL = 2'd2;
    localparam SEARCHING = 2'd3;

`ifdef VISTULA_SC_PTM
    localparam CONTEXT_WIDTH = 467;
`else
    localparam CONTEXT_WIDTH = 177;
`endif

    reg  [1:0] state0;
    reg  [1:0] state1;
    reg  [1:0] closing;
    reg  [1:0] no_control;
    reg  [1:0] cfi0;
    reg  [1:0] cfi1;
    reg        last_taken;

    reg  [CONTEXT_WIDTH-1:0] context0;
    reg  [CONTEXT_WIDTH-1:0] context1;

    // classify the banks
    wire [1:0] filling = {state1 == FILLING, state0 == FILLING};
    wire [1:0] searching = {state1 == SEARCHING, state0 == SEARCHING};
    wire [1:0] held = {state1[1], state0[1]};
    wire [1:0] empty = {state1 == EMPTY, state0 == EMPTY};
    wire [1:0] newest = {last_taken, ~last_taken};
    wire [1:0] head = {head_bank, ~head_bank};

    assign fill_open = |(filling & ~closing & newest);

    // search requests of the head bank
    wire [1:0] start = {2{search_start}} & head & held & ~searching;
    wire [1:0] released = {2{search_release}} & head;

    // Close the open bank at a strobe unless its last beat is routed in
    // the same cycle, which belongs to the subframe that is ending.
    wire [1:0] strobe_close = {2{strobe & ~fill_close}} & filling & ~closing & newest;
    wire [1:0] region_close = {2{fill_close}} & newest;

    // hand the CFI to the older closing bank
    wire       older_closing = |(filling & closing & ~newest);
    wire [1:0] cfi_target = older_closing ? ~newest : newest;
    wire [1:0] cfi_close = {2{cfi_valid}} & cfi_target & filling & closing;

    // take the bank not taken last, else the other
    wire [1:0] free = empty | released;
    wire       enabled = strobe & cfg_ctrl[0];
    wire       take_other = enabled & free[~last_taken];
    wire       take_same = enabled & ~free[~last_taken] & free[last_taken];
    wire [1:0] take = ({2{take_other}} & ~newest) | ({2{take_same}} & newest);
    wire       skip = enabled & ~free[0] & ~free[1];

    // bank states
    wire [1:0] becomes_full = strobe_close | cfi_close;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state0 <= EMPTY;
            state1 <= EMPTY;
        end else begin
            if (take[0]) begin
                state0 <= FILLING;
            end else if (released[0]) begin
                state0 <= EMPTY;
            end else if (becomes_full[0]) begin
                state0 <= FULL;
            end else if (start[0]) begin
                state0 <= SEARCHING;
            end
            if (take[1]) begin
                state1 <= FILLING;
            end else if (released[1]) begin
                state1 <= EMPTY;
            end else if (becomes_full[1]) begin
                state1 <= FULL;
            end else if (start[1]) begin
                state1 <= SEARCHING;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing <= 2'b00;
            no_control <= 2'b00;
            last_taken <= 1'b1;
            fill_generation <= 1'b0;
        end else begin
            closing <= (closing & ~take) | region_close;
            no_control <= (no_control & ~take) | strobe_close;
            if (|take) begin
                last_taken <= take[1];
                fill_generation <= ~fill_generation;
            end
        end
    end

    // CFI of each bank, 0 until the correlator gives it
    always @(posedge clk) begin
        if (take[0] | cfi_close[0]) begin
            cfi0 <= take[0] ? 2'd0 : cfi;
        end
        if (take[1] | cfi_close[1]) begin
            cfi1 <= take[1] ? 2'd0 : cfi;
        end
    end

    // Full banks are searched in the order in which they became full, so a
    // bank that becomes full heads the queue only if the other bank is not
    // full or searching after this cycle.
    wire [1:0] other_held = {held[0] & ~released[0], held[1] & ~released[1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_bank <= 1'b0;
        end else if (becomes_full[1] & ~other_held[1]) begin
            head_bank <= 1'b1;
        end else if (becomes_full[0] & ~other_held[0]) begin
            head_bank <= 1'b0;
        end else if (search_release) begin
            head_bank <= ~head_bank;
        end
    end

    // copy the context at the strobe
    wire [CONTEXT_WIDTH-1:0] strobe_context = {
`ifdef VISTULA_SC_PTM
        strobe_scmcch,
        cfg_grnti,
        cfg_sc_rnti,
`endif
        cfg_rnti,
        cfg_c_rnti,
        cfg_search,
        cfg_dci_size,
        cfg_reg_count_3,
        cfg_reg_count_2,
        cfg_reg_count_1,
        cfg_cell_id,
        strobe_subframe,
        strobe_sfn
    };

    // The contexts sit behind a root gate that opens one cycle after the
    // strobe, so each takes its copy on the edge after the take and reads
    // the configuration one cycle later than the bank states do.
    reg [1:0] context_load;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            context_load <= 2'b00;
        end else begin
            context_load <= take;
        end
    end

    always @(posedge clk_context) begin
        if (context_load[0]) begin
            context0 <= strobe_context;
        end
        if (context_load[1]) begin
            context1 <= strobe_context;
        end
    end

    // Subframe being filled, for the correlator. In the cycle before its
    // copy lands, the new bank's subframe and cell ID come from the strobe
    // register and the configuration view, which the copy takes next.
    wire [CONTEXT_WIDTH-1:0] newest_context = last_taken ? context1 : context0;
    wire                     context_landing = |context_load;

    assign fill_subframe = context_landing ? strobe_subframe : newest_context[13:10];
    assign fill_cell_id = context_landing ? cfg_cell_id : newest_context[22:14];

    // head bank context
    wire [CONTEXT_WIDTH-1:0] head_context = head_bank ? context1 : context0;
    wire [1:0]               head_cfi = head_bank ? cfi1 : cfi0;
    wire [9:0]               head_count_1 = head_context[32:23];
    wire [9:0]               head_count_2 = head_context[42:33];
    wire [9:0]               head_count_3 = head_context[52:43];

    assign head_valid = |held;
    assign head_searching = |(searching & head);
    assign ctx_sfn = head_context[9:0];
    assign ctx_subframe = head_context[13:10];
    assign ctx_no_control = |(no_control & head);
    assign ctx_cfi = head_cfi;
    assign ctx_n_reg = (head_cfi == 2'd1) ? head_count_1 : (head_cfi == 2'd2) ? head_count_2 : (head_cfi == 2'd3) ? head_count_3 : 10'd0;
    assign ctx_cell_id = head_context[22:14];
    assign ctx_dci_size = head_context[80:53];
    assign ctx_search = head_context[88:81];
    assign ctx_c_rnti = head_context[104:89];
    assign ctx_rnti = head_context[176:105];
`ifdef VISTULA_SC_PTM
    assign ctx_sc_rnti = head_context[193:177];
    assign ctx_grnti = head_context[465:194];
    assign ctx_scmcch = head_context[466];
`endif

    // Skip records, one per anchor bank. A record is anchored at the bank
    // taken last and goes out right after that bank's summary. No bank is
    // taken while a record is open, so the open record is the one at the
    // bank taken last. The records are gated and see skips and takes from
    // their registered events one cycle after the strobe, so a skip in the
    // cycle that posts the open record starts a new one.
    reg  [1:0]  skip_active;
    reg         skip_open;
    reg  [9:0]  skip_sfn0;
    reg  [9:0]  skip_sfn1;
    reg  [3:0]  skip_subframe0;
    reg  [3:0]  skip_subframe1;
    reg  [15:0] skip_count0;
    reg  [15:0] skip_count1;
    reg         summary_bank;
    wire        skip_seen = event_skipped;
    wire        take_seen = |context_load;
    wire [1:0]  skip_posted = {2{skip_taken}} & {summary_bank, ~summary_bank};
    wire [1:0]  skip_adds = {2{skip_seen & skip_open}} & newest & skip_active & ~skip_posted;
    wire [1:0]  skip_opens = {2{skip_seen}} & newest & ~skip_adds;

    // open a record at a skip, close it at the next take
    always @(posedge clk_context or negedge rst_n) begin
        if (!rst_n) begin
            skip_active <= 2'b00;
            skip_open <= 1'b0;
        end else begin
            skip_active <= (skip_active & ~skip_posted) | skip_opens;
            skip_open <= skip_seen | (skip_open & ~take_seen);
        end
    end

    always @(posedge clk_context) begin
        if (skip_opens[0]) begin
            skip_sfn0 <= strobe_sfn;
            skip_subframe0 <= strobe_subframe;
        end
        if (skip_opens[1]) begin
            skip_sfn1 <= strobe_sfn;
            skip_subframe1 <= strobe_subframe;
        end
    end

    always @(posedge clk_context or negedge rst_n) begin
        if (!rst_n) begin
            skip_count0 <= 16'd0;
            skip_count1 <= 16'd0;
        end else begin
            if (skip_opens[0]) begin
                skip_count0 <= 16'd1;
            end else if (skip_adds[0] & ~&skip_count0) begin
                skip_count0 <= skip_count0 + 16'd1;
            end
            if (skip_opens[1]) begin
                skip_count1 <= 16'd1;
            end else if (skip_adds[1] & ~&skip_count1) begin
                skip_count1 <= skip_count1 + 16'd1;
            end
        end
    end

    // The record goes out in the cycle after its bank's summary, when the
    // head has already moved on, so it is read from the bank of the last
    // summary.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            summary_bank <= 1'b0;
        end else if (search_release) begin
            summary_bank <= head_bank;
        end
    end

    assign skip_due = head_valid & |(skip_active & head);
    assign skip_sfn = summary_bank ? skip_sfn1 : skip_sfn0;
    assign skip_subframe = summary_bank ? skip_subframe1 : skip_subframe0;
    assign skip_count = summary_bank ? skip_count1 : skip_count0;

    // PBCH frame of subframe 0, open until its last beat or the next strobe
    wire frame_start = strobe & (strobe_subframe == 4'd0) & cfg_ctrl[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pbch_open <= 1'b0;
            pbch_frame_start <= 1'b0;
        end else begin
            pbch_open <= frame_start | (pbch_open & ~strobe & ~pbch_close);
            pbch_frame_start <= frame_start;
        end
    end

    // events of the strobe
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_strobe <= 1'b0;
            event_skipped <= 1'b0;
        end else begin
            event_strobe <= strobe;
            event_skipped <= skip;
        end
    end

    // The strobe register holds the SFN and subframe until the next strobe,
    // and the PBCH combiner takes its cell ID in the cycle that the contexts
    // copy it.
    assign event_sfn = strobe_sfn;
    assign event_subframe = strobe_subframe;
    assign pbch_frame_sfn = strobe_sfn;
    assign pbch_frame_cell_id = cfg_cell_id;
    assign status_bank0 = state0;
    assign status_bank1 = state1;

    // give the searching bank to the dematcher, the newest to the ingress
    wire       write0 = fill_write & ~last_taken;
    wire       write1 = fill_write & last_taken;
    wire [8:0] bank0_addr = searching[0] ? rb_addr[8:0] : fill_addr[8:0];
    wire [8:0] bank1_addr = searching[1] ? rb_addr[8:0] : fill_addr[8:0];
    wire [63:0] bank0_wdata = searching[0] ? rb_wdata : fill_data;
    wire [63:0] bank1_wdata = searching[1] ? rb_wdata : fill_data;

    assign rb0_enable = searching[0] ? (rb_enable & ~rb_addr[9]) : (write0 & ~fill_addr[9]);
    assign rb1_enable = searching[0] ? (rb_enable & rb_addr[9]) : (write0 & fill_addr[9]);
    assign rb2_enable = searching[1] ? (rb_enable & ~rb_addr[9]) : (write1 & ~fill_addr[9]);
    assign rb3_enable = searching[1] ? (rb_enable & rb_addr[9]) : (write1 & fill_addr[9]);
    assign rb0_write = ~searching[0] | rb_write;
    assign rb1_write = ~searching[0] | rb_write;
    assign rb2_write = ~searching[1] | rb_write;
    assign rb3_write = ~searching[1] | rb_write;
    assign rb0_addr = bank0_addr;
    assign rb1_addr = bank0_addr;
    assign rb2_addr = bank1_addr;
    assign rb3_addr = bank1_addr;
    assign rb0_wdata = bank0_wdata;
    assign rb1_wdata = bank0_wdata;
    assign rb2_wdata = bank1_wdata;
    assign rb3_wdata = bank1_wdata;
    assign rb0_wmask = {64{1'b1}};
    assign rb1_wmask = {64{1'b1}};
    assign rb2_wmask = {64{1'b1}};
    assign rb3_wmask = {64{1'b1}};

    // Capture each DOUT in its own flops with no logic in front, because
    // the macro's clock-to-out leaves no time for a multiplexer. The capture
    // flops run on the dematcher's gated clock, as it is their only reader.
    wire [3:0] read = {
        searching[1] & rb_enable & ~rb_write & rb_addr[9],
        searching[1] & rb_enable & ~rb_write & ~rb_addr[9],
        searching[0] & rb_enable & ~rb_write & rb_addr[9],
        searching[0] & rb_enable & ~rb_write & ~rb_addr[9]
    };

    reg [3:0]  capture;
    reg [1:0]  read_select;
    reg [63:0] captured0;
    reg [63:0] captured1;
    reg [63:0] captured2;
    reg [63:0] captured3;

    always @(posedge clk_capture or negedge rst_n) begin
        if (!rst_n) begin
            capture <= 4'd0;
            read_select <= 2'd0;
        end else begin
            capture <= read;
            if (|capture) begin
                read_select <= {capture[3] | capture[2], capture[3] | capture[1]};
            end
        end
    end

    always @(posedge clk_capture) begin
        if (capture[0]) begin
            captured0 <= rb0_rdata;
        end
        if (capture[1]) begin
            captured1 <= rb1_rdata;
        end
        if (capture[2]) begin
            captured2 <= rb2_rdata;
        end
        if (capture[3]) begin
            captured3 <= rb3_rdata;
        end
    end

    assign rb_rdata = (read_select == 2'd0) ? captured0 : (read_select == 2'd1) ? captured1 : (read_select == 2'd2) ? captured2 : captured3;

endmodule
