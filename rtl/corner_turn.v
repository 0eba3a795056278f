// Ping-pong corner turn from payload words to 64-bit member words.
module corner_turn (
    input         clk,
    input         rst_n,
    input         in_valid,
    input  [31:0] in_data,
    input         in_sof,
    input         in_after_short,
    output        in_ready,
    output        out_valid,
    output [5:0]  out_member,
    output [63:0] out_data,
    output        out_first,
    output        out_after_short,
    output        out_last,
    input         out_ready
);

    // WRITE SIDE
    // Block 94, the last of a frame, holds 4 payload columns instead of 8.
    reg        write_select;                  // macro being written
    reg  [6:0] write_count;
    reg  [6:0] write_block;
    reg        write_half;
    reg        write_full;
    reg        write_short;                   // frame follows a short one
    wire       accept;
    wire [7:0] write_address;
    wire [6:0] write_last_count;
    wire       swap;

    assign in_ready         = ~write_full;
    assign accept           = in_valid & ~write_full;
    assign write_address    = in_sof ? 8'd0 : {1'b0, write_count};
    assign write_last_count = write_half ? 7'd47 : 7'd95;

    // Frame restart drops an unfinished block
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_select <= 1'b0;
            write_count  <= 7'd0;
            write_block  <= 7'd0;
            write_half   <= 1'b0;
            write_full   <= 1'b0;
            write_short  <= 1'b0;
        end else if (swap) begin
            write_select <= ~write_select;
            write_count  <= 7'd0;
            write_block  <= (write_block == 7'd94) ? 7'd0 : write_block + 7'd1;
            write_half   <= (write_block == 7'd93);
            write_full   <= 1'b0;
        end else if (accept) begin
            if (in_sof) begin
                write_count <= 7'd1;
                write_block <= 7'd0;
                write_half  <= 1'b0;
                write_short <= in_after_short;
            end else begin
                write_count <= write_count + 7'd1;
                write_full  <= (write_count == write_last_count);
            end
        end
    end

    // READ SIDE
    // Member quad q is read in byte rounds r = 0 to 7 at address 12r + q. The
    // half block reads rounds 0 to 3 and fills rounds 4 to 7 with zero bytes.
    reg        read_busy;
    reg  [3:0] read_quad;
    reg  [2:0] read_round;
    reg  [7:0] read_address;
    reg        read_half;
    reg        read_first;
    reg        read_short;
    wire       read_zero;
    wire       read_final;
    wire       read_go;
    reg        hold_valid;

    assign read_zero  = read_half & read_round[2];
    assign read_final = (read_quad == 4'd11) & (read_round == 3'd7);

    // Round 7 completes four member words, so it waits until the hold register
    // has been emptied. It lands there three cycles after issue.
    assign read_go = read_busy & ~((read_round == 3'd7) & hold_valid);
    assign swap    = write_full & (~read_busy | (read_go & read_final));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_busy    <= 1'b0;
            read_quad    <= 4'd0;
            read_round   <= 3'd0;
            read_address <= 8'd0;
            read_half    <= 1'b0;
            read_first   <= 1'b0;
            read_short   <= 1'b0;
        end else if (swap) begin
            read_busy    <= 1'b1;
            read_quad    <= 4'd0;
            read_round   <= 3'd0;
            read_address <= 8'd0;
            read_half    <= write_half;
            read_first   <= (write_block == 7'd0);
            read_short   <= write_short;
        end else if (read_go) begin
            read_busy  <= ~read_final;
            read_round <= read_round + 3'd1;
            if (read_round == 3'd7) begin
                read_quad    <= read_quad + 4'd1;
                read_address <= {4'd0, read_quad} + 8'd1;
            end else begin
                read_address <= read_address + 8'd12;
            end
        end
    end

    // MACRO PINS
    reg        men_0;
    reg        wen_0;
    reg        ren_0;
    reg  [7:0] address_0;
    reg        men_1;
    reg        wen_1;
    reg        ren_1;
    reg  [7:0] address_1;
    reg [31:0] din;                           // no reset: written only with wen
    wire       read_access;
    wire [31:0] dout_0;
    wire [31:0] dout_1;

    assign read_access = read_go & ~read_zero;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_0     <= 1'b0;
            wen_0     <= 1'b0;
            ren_0     <= 1'b0;
            address_0 <= 8'd0;
            men_1     <= 1'b0;
            wen_1     <= 1'b0;
            ren_1     <= 1'b0;
            address_1 <= 8'd0;
        end else begin
            men_0     <= write_select ? read_access : accept;
            wen_0     <= ~write_select & accept;
            ren_0     <= write_select & read_access;
            address_0 <= write_select ? read_address : write_address;
            men_1     <= write_select ? accept : read_access;
            wen_1     <= write_select & accept;
            ren_1     <= ~write_select & read_access;
            address_1 <= write_select ? write_address : read_address;
        end
    end

    always @(posedge clk) begin
        din <= in_data;
    end

    sram_256x32 u_sram_0 (
        .clk  (clk),
        .men  (men_0),
        .wen  (wen_0),
        .ren  (ren_0),
        .addr (address_0),
        .din  (din),
        .dout (dout_0)
    );

    sram_256x32 u_sram_1 (
        .clk  (clk),
        .men  (men_1),
        .wen  (wen_1),
        .ren  (ren_1),
        .addr (address_1),
        .din  (din),
        .dout (dout_1)
    );

    // READ PIPELINE TAGS
    reg        issue_valid;
    reg        issue_final_round;
    reg        issue_zero;
    reg        issue_select;
    reg  [3:0] issue_quad;
    reg        issue_first;
    reg        issue_short;
    reg        issue_last;
    reg        macro_valid;
    reg        macro_final_round;
    reg        macro_zero;
    reg        macro_select;
    reg  [3:0] macro_quad;
    reg        macro_first;
    reg        macro_short;
    reg        macro_last;
    reg        round_valid;
    reg        round_final;
    reg        round_zero;
    reg        round_select;
    reg  [3:0] round_quad;
    reg        round_first;
    reg        round_short;
    reg        round_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid       <= 1'b0;
            issue_final_round <= 1'b0;
            issue_zero        <= 1'b0;
            issue_select      <= 1'b0;
            issue_quad        <= 4'd0;
            issue_first       <= 1'b0;
            issue_short       <= 1'b0;
            issue_last        <= 1'b0;
            macro_valid       <= 1'b0;
            macro_final_round <= 1'b0;
            macro_zero        <= 1'b0;
            macro_select      <= 1'b0;
            macro_quad        <= 4'd0;
            macro_first       <= 1'b0;
            macro_short       <= 1'b0;
            macro_last        <= 1'b0;
            round_valid       <= 1'b0;
            round_final       <= 1'b0;
            round_zero        <= 1'b0;
            round_select      <= 1'b0;
            round_quad        <= 4'd0;
            round_first       <= 1'b0;
            round_short       <= 1'b0;
            round_last        <= 1'b0;
        end else begin
            issue_valid       <= read_go;
            issue_final_round <= (read_round == 3'd7);
            issue_zero        <= read_zero;
            issue_select      <= ~write_select;
            issue_quad        <= read_quad;
            issue_first       <= read_first;
            issue_short       <= read_short;
            issue_last        <= read_half;
            macro_valid       <= issue_valid;
            macro_final_round <= issue_final_round;
            macro_zero        <= issue_zero;
            macro_select      <= issue_select;
            macro_quad        <= issue_quad;
            macro_first       <= issue_first;
            macro_short       <= issue_short;
            macro_last        <= issue_last;
            round_valid       <= macro_valid;
            round_final       <= macro_valid & macro_final_round;
            round_zero        <= macro_zero;
            round_select      <= macro_select;
            round_quad        <= macro_quad;
            round_first       <= macro_first;
            round_short       <= macro_short;
            round_last        <= macro_last;
        end
    end

    // DOUT REGISTERS
    // Each macro's DOUT goes straight into a register, loaded every cycle and
    // without reset, because clock-to-DOUT takes half the cycle.
    reg  [31:0] dout_q_0;
    reg  [31:0] dout_q_1;
    wire [31:0] round_data;

    always @(posedge clk) begin
        dout_q_0 <= dout_0;
        dout_q_1 <= dout_1;
    end

    assign round_data = round_zero   ? 32'd0 :
                        round_select ? dout_q_1 :
                        dout_q_0;

    // TRANSPOSE
    // Each lane shifts in its member's byte of every round, so after round 7
    // the earliest byte sits in bits [63:56]. Fill, hold and out_word have
    // no reset because hold_valid qualifies every use.
    reg [55:0] fill_0;
    reg [55:0] fill_1;
    reg [55:0] fill_2;
    reg [55:0] fill_3;
    reg [63:0] out_word;
    reg [63:0] hold_1;
    reg [63:0] hold_2;
    reg [63:0] hold_3;
    wire       take;

    always @(posedge clk) begin
        if (round_valid) begin
            fill_0 <= {fill_0[47:0], round_data[31:24]};
            fill_1 <= {fill_1[47:0], round_data[23:16]};
            fill_2 <= {fill_2[47:0], round_data[15:8]};
            fill_3 <= {fill_3[47:0], round_data[7:0]};
        end
    end

    // The held words shift into out_word on every take. A select by out_index at the output sat
    // in front of the wire to the writer's 32 queue entries per bit.
    always @(posedge clk) begin
        if (round_final) begin
            out_word <= {fill_0, round_data[31:24]};
            hold_1 <= {fill_1, round_data[23:16]};
            hold_2 <= {fill_2, round_data[15:8]};
            hold_3 <= {fill_3, round_data[7:0]};
        end else if (take) begin
            out_word <= hold_1;
            hold_1 <= hold_2;
            hold_2 <= hold_3;
        end
    end

    // OUTPUT
    reg  [1:0] out_index;
    reg  [3:0] hold_quad;
    reg        hold_first;
    reg        hold_short;
    reg        hold_last;

    assign take = hold_valid & out_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            out_index  <= 2'd0;
            hold_quad  <= 4'd0;
            hold_first <= 1'b0;
            hold_short <= 1'b0;
            hold_last  <= 1'b0;
        end else if (round_final) begin
            hold_valid <= 1'b1;
            out_index  <= 2'd0;
            hold_quad  <= round_quad;
            hold_first <= round_first;
            hold_short <= round_short;
            hold_last  <= round_last;
        end else if (take) begin
            hold_valid <= (out_index != 2'd3);
            out_index  <= out_index + 2'd1;
        end
    end

    assign out_valid       = hold_valid;
    assign out_member      = {hold_quad, out_index};
    assign out_first       = hold_first;
    assign out_after_short = hold_short;
    assign out_last        = hold_last;
    assign out_data        = out_word;

endmodule
