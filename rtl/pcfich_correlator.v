// PCFICH correlator

module pcfich_correlator (
    input  wire        clk,
    input  wire        rst_n,
    output wire        busy,

    // subframe being filled
    input  wire        fill_generation,
    input  wire [3:0]  fill_subframe,
    input  wire [8:0]  fill_cell_id,

    // beats from the ingress
    input  wire        pcfich_valid,
    input  wire [1:0]  pcfich_quad,
    input  wire [63:0] pcfich_data,
    input  wire        fill_close,
    output wire        pcfich_ready,
    output wire        pcfich_ready_next,

    // result to the REG buffer
    output reg         cfi_valid,
    output wire [1:0]  cfi
);

    reg         loaded_generation;
    reg         load_pending;
    reg  [30:0] c_init_held;
    wire [31:0] scrambling;

    // Register c_init and load the sequence a cycle after the new subframe
    // is seen. The multiply and the 1600-step jump then each get a cycle,
    // and the whole 32-bit sequence is read from the generator's state.
    wire reload = fill_generation != loaded_generation;
    wire [3:0]  subframe_plus_one = fill_subframe + 4'd1;
    wire [13:0] product = subframe_plus_one * {fill_cell_id, 1'b1};
    wire [30:0] c_init = {8'd0, product, fill_cell_id};

    always @(posedge clk) begin
        c_init_held <= c_init;
    end

    gold_sequence u_gold (
        .clk(clk),
        .rst_n(rst_n),
        .load(load_pending),
        .c_init(c_init_held),
        .advance(1'b0),
        .skip(1'b0),
        .bits(),
        .window(scrambling)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded_generation <= 1'b0;
            load_pending <= 1'b0;
        end else begin
            loaded_generation <= fill_generation;
            load_pending <= reload;
        end
    end

    assign pcfich_ready = ~reload & ~load_pending;
    assign pcfich_ready_next = ~reload;

    // Descramble the beat. Negation is the inverted LLR plus one, and the
    // plus one is left out for -128, which becomes +127.
    wire [7:0] beat_scrambling = scrambling[8 * pcfich_quad +: 8];
    wire [9:0] inverted [0:7];
    wire [7:0] increment;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_llr
            wire [7:0] llr = pcfich_data[8 * m +: 8];
            wire [7:0] flipped = llr ^ {8{beat_scrambling[m]}};
            assign inverted[m] = {{2{flipped[7]}}, flipped};
            assign increment[m] = beat_scrambling[m] & (llr != 8'h80);
        end
    endgenerate

    // sum the LLRs of each position class n mod 3 within the beat
    wire [9:0] group0 = inverted[0] + inverted[3] + inverted[6] + {9'd0, increment[0]} + {9'd0, increment[3]} + {9'd0, increment[6]};
    wire [9:0] group1 = inverted[1] + inverted[4] + inverted[7] + {9'd0, increment[1]} + {9'd0, increment[4]} + {9'd0, increment[7]};
    wire [9:0] group2 = inverted[2] + inverted[5] + {9'd0, increment[2]} + {9'd0, increment[5]};

    // rotate the groups onto n mod 3, since beat q starts at n = 8q
    reg [9:0] class_sum0;
    reg [9:0] class_sum1;
    reg [9:0] class_sum2;

    always @(*) begin
        case (pcfich_quad)
            2'd1: begin
                class_sum0 = group1;
                class_sum1 = group2;
                class_sum2 = group0;
            end
            2'd2: begin
                class_sum0 = group2;
                class_sum1 = group0;
                class_sum2 = group1;
            end
            default: begin
                class_sum0 = group0;
                class_sum1 = group1;
                class_sum2 = group2;
            end
        endcase
    end

    // Register the class sums of each beat. The totals take them a cycle
    // later, and the CFI is read from the totals plus the registered beat,
    // so it is ready in the cycle after the region end as before.
    reg       beat_held;
    reg [9:0] held_sum0;
    reg [9:0] held_sum1;
    reg [9:0] held_sum2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_held <= 1'b0;
        end else begin
            beat_held <= pcfich_valid & ~reload;
        end
    end

    always @(posedge clk) begin
        if (pcfich_valid) begin
            held_sum0 <= class_sum0;
            held_sum1 <= class_sum1;
            held_sum2 <= class_sum2;
        end
    end

    // Add the held beat. A beat adds at most 3 x 128 to a class total, so
    // 27 bits hold the totals exactly for every beat that a subframe can
    // carry, and a repeated beat cannot wrap them.
    wire signed [26:0] add0 = beat_held ? {{17{held_sum0[9]}}, held_sum0} : 27'd0;
    wire signed [26:0] add1 = beat_held ? {{17{held_sum1[9]}}, held_sum1} : 27'd0;
    wire signed [26:0] add2 = beat_held ? {{17{held_sum2[9]}}, held_sum2} : 27'd0;

    // clear the totals with the new sequence
    reg  signed [26:0] total0;
    reg  signed [26:0] total1;
    reg  signed [26:0] total2;
    wire signed [26:0] sum0 = total0 + add0;
    wire signed [26:0] sum1 = total1 + add1;
    wire signed [26:0] sum2 = total2 + add2;

    always @(posedge clk) begin
        if (reload) begin
            total0 <= 27'd0;
            total1 <= 27'd0;
            total2 <= 27'd0;
        end else if (beat_held) begin
            total0 <= sum0;
            total1 <= sum1;
            total2 <= sum2;
        end
    end

    // Correlation with CFI k is 2 total(k-1) minus the sum of all 32 LLRs,
    // so the largest class total wins, the lowest CFI on a tie. The three
    // comparisons run side by side, because one after another they do not
    // fit the cycle at this width.
    wire       second_leads = sum1 > sum0;
    wire       third_over_first = sum2 > sum0;
    wire       third_over_second = sum2 > sum1;
    wire       third_wins = second_leads ? third_over_second : third_over_first;
    wire [1:0] winner = third_wins ? 2'd3 : (second_leads ? 2'd2 : 2'd1);

    // deliver the CFI in the cycle after the region end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfi_valid <= 1'b0;
        end else begin
            cfi_valid <= fill_close;
        end
    end

    assign cfi = winner;
    assign busy = reload | load_pending | cfi_valid | beat_held;

endmodule
