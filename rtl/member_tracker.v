// SPE position, H4 multiframe lock and LCAS control packets of the 48 members.
module member_tracker (
    input          clk,
    input          rst_n,
    input          test,
    input          scan_en,
    input          in_valid,
    input  [31:0]  in_data,
    input          in_j1,
    input          in_sof,
    output         in_pop,
    output         pay_valid,
    output [31:0]  pay_data,
    output         pay_sof,
    output         pay_after_short,
    input          pay_ready,
    output [47:0]  locked,
    output [575:0] frame_mfi,
    input  [5:0]   pkt_member,
    output [20:0]  pkt_data,
    input  [5:0]   stat_member,
    output [23:0]  stat_data,
    output [47:0]  lom_event,
    output [47:0]  crc_event,
    output [47:0]  sqc_event
);

    // SPE POSITION
    // The counters hold the position of the head word unless it starts a J1 group.
    reg  [3:0] spe_quad;
    reg  [6:0] spe_column;
    reg  [3:0] spe_row;
    wire       last_quad;
    wire       last_column;
    wire       last_row;
    wire       overhead_column;
    wire       payload;
    wire       h4_word;
    wire       position_zero;
    wire       frame_start;

    assign last_quad   = (spe_quad == 4'd11);
    assign last_column = (spe_column == 7'd86);
    assign last_row    = (spe_row == 4'd8);

    assign overhead_column = (spe_column == 7'd0) | (spe_column == 7'd29) | (spe_column == 7'd58);
    assign payload         = ~in_sof & ~overhead_column;
    assign h4_word         = ~in_sof & (spe_column == 7'd0) & (spe_row == 4'd5);

    // Without a J1 group the count runs on over the frame length, and position 0
    // then starts a frame as the J1 group would.
    assign position_zero = (spe_quad == 4'd0) & (spe_column == 7'd0) & (spe_row == 4'd0);
    assign frame_start   = in_sof | position_zero;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spe_quad   <= 4'd0;
            spe_column <= 7'd0;
            spe_row    <= 4'd0;
        end else if (in_pop) begin
            if (in_sof) begin
                spe_quad   <= 4'd1;
                spe_column <= 7'd0;
                spe_row    <= 4'd0;
            end else begin
                spe_quad <= last_quad ? 4'd0 : spe_quad + 4'd1;
                if (last_quad) begin
                    spe_column <= last_column ? 7'd0 : spe_column + 7'd1;
                    if (last_column)
                        spe_row <= last_row ? 4'd0 : spe_row + 4'd1;
                end
            end
        end
    end

    // PAYLOAD PASS
    assign in_pop    = in_valid & (~payload | pay_ready);
    assign pay_valid = in_valid & payload;
    assign pay_data  = in_data;
    assign pay_sof   = payload & (spe_row == 4'd0) & (spe_column == 7'd1) & (spe_quad == 4'd0);

    // FRAME START SWEEP
    // Locked members advance their MFI four a cycle through the H4 decoders.
    // A frame start that comes during a sweep is held, and its sweep follows the running one.
    // Restarting at quad 0 would leave the quads not yet reached one frame behind.
    reg  [3:0] sweep_quad;
    reg        sweep_active;
    reg        sweep_held;              // frame start waiting for the running sweep
    wire       sweep_start;
    wire       sweep_last;

    assign sweep_start = in_pop & frame_start;
    assign sweep_last  = (sweep_quad == 4'd11);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
            sweep_held   <= 1'b0;
            sweep_quad   <= 4'd0;
        end else if (sweep_active & ~sweep_last) begin
            sweep_held <= sweep_held | sweep_start;
            sweep_quad <= sweep_quad + 4'd1;
        end else if (sweep_start | sweep_held) begin
            sweep_active <= 1'b1;
            sweep_held   <= sweep_start & sweep_held;
            sweep_quad   <= 4'd0;
        end else if (sweep_active) begin
            sweep_active <= 1'b0;
            sweep_quad   <= sweep_quad + 4'd1;
        end
    end

    // SHORT FRAME MARK
    // A frame start away from position 0 ends a frame of fewer than 9,396 words. The mark is read
    // with the next payload word that starts a frame. A short frame without payload sets it again
    // at its own end, so it still reaches the frame after it.
    reg after_short;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            after_short <= 1'b0;
        else if (sweep_start)
            after_short <= ~position_zero;
    end

    assign pay_after_short = after_short;

    // DECODER INPUT
    wire       h4_pop;
    reg        decode_valid;
    reg        decode_h4;
    reg  [3:0] decode_quad;
    reg  [31:0] decode_data;
    wire [3:0] quad_next;
    wire [11:0] quad_select;

    assign h4_pop = in_pop & h4_word;
    assign quad_next = h4_pop ? spe_quad : sweep_quad;

    genvar quad;
    generate
        for (quad = 0; quad < 12; quad = quad + 1) begin : g_quad
            assign quad_select[quad] = (quad_next == quad);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_valid <= 1'b0;
            decode_h4    <= 1'b0;
            decode_quad  <= 4'd0;
            decode_data  <= 32'd0;
        end else begin
            decode_valid <= h4_pop | sweep_active;
            decode_h4    <= h4_pop;
            decode_quad  <= quad_next;
            decode_data  <= in_data;
        end
    end

    // MEMBER STATE
    wire [47:0]  locked_flat;
    wire [575:0] mfi_flat;
    wire [191:0] ctrl_flat;
    wire [383:0] sq_flat;
    wire [1007:0] packet_flat;
    wire [2159:0] state_flat;          // 45 bits of decoder state per member

    // Lane k decodes members 4q + k
    wire [3:0]  next_locked;
    wire [47:0] next_mfi;
    wire [7:0]  next_miss;
    wire [15:0] next_last_mfi1;
    wire [15:0] next_last_nibble;
    wire [31:0] next_crc;
    wire [3:0]  next_crc_started;
    wire [15:0] next_ctrl;
    wire [31:0] next_sq;
    wire [3:0]  next_sq_valid;
    wire [3:0]  packet_write;
    wire [79:0] packet;
    wire [83:0] next_packet;
    wire [3:0]  lane_lom;
    wire [3:0]  lane_crc_error;
    wire [3:0]  lane_sq_change;

    // Each lane selects its member's state AND-OR by its own registered one-hot copy of
    // decode_quad. A binary 12:1 select spent half the cycle in its decode and fanout before the
    // decoder logic. The copies are kept, since synthesis merges equal registers.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            reg  [11:0] select;
            reg  [44:0] state;
            reg  [20:0] stored;            // last good packet of the member
            integer     index;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    select <= 12'd1;
                else
                    select <= quad_select;
            end

            always @(*) begin
                state = 45'd0;
                stored = 21'd0;
                for (index = 0; index < 12; index = index + 1) begin
                    state = state | (state_flat[(4*index + lane)*45 +: 45] & {45{select[index]}});
                    stored = stored | (packet_flat[(4*index + lane)*21 +: 21] & {21{select[index]}});
                end
            end

            h4_decoder u_decoder (
                .h4               (decode_h4),
                .h4_byte          (decode_data[31 - 8*lane -: 8]),
                .locked           (state[44]),
                .mfi              (state[43:32]),
                .miss             (state[31:30]),
                .last_mfi1        (state[29:26]),
                .last_nibble      (state[25:22]),
                .crc              (state[21:14]),
                .crc_started      (state[13]),
                .ctrl             (state[12:9]),
                .sq               (state[8:1]),
                .sq_valid         (state[0]),
                .next_locked      (next_locked[lane]),
                .next_mfi         (next_mfi[lane*12 +: 12]),
                .next_miss        (next_miss[lane*2 +: 2]),
                .next_last_mfi1   (next_last_mfi1[lane*4 +: 4]),
                .next_last_nibble (next_last_nibble[lane*4 +: 4]),
                .next_crc         (next_crc[lane*8 +: 8]),
                .next_crc_started (next_crc_started[lane]),
                .next_ctrl        (next_ctrl[lane*4 +: 4]),
                .next_sq          (next_sq[lane*8 +: 8]),
                .next_sq_valid    (next_sq_valid[lane]),
                .packet_write     (packet_write[lane]),
                .packet           (packet[lane*20 +: 20]),
                .lom              (lane_lom[lane]),
                .crc_error        (lane_crc_error[lane]),
                .sq_change        (lane_sq_change[lane])
            );

            // The last good packet goes round the lane like the state. packet_write comes late
            // out of the decoder, so it drives one 21-bit hold here and no clock gate, whose
            // clock would come well ahead of the registers that launch it.
            assign next_packet[lane*21 +: 21] = packet_write[lane] ? {1'b1, packet[lane*20 +: 20]} : stored;
        end
    endgenerate

    // Per-member registers, gated
    genvar member;
    generate
        for (member = 0; member < 48; member = member + 1) begin : g_member
            localparam       LANE = member % 4;
            localparam       QUAD = member / 4;

            wire        state_enable;
            wire        state_clk;
            reg         locked_q;
            reg  [11:0] mfi_q;
            reg  [1:0]  miss_q;
            reg  [3:0]  last_mfi1_q;
            reg  [3:0]  last_nibble_q;
            reg  [7:0]  crc_q;
            reg         crc_started_q;
            reg  [3:0]  ctrl_q;
            reg  [7:0]  sq_q;
            reg         sq_valid_q;
            reg  [20:0] packet_q;

            // The gate is open during reset, so the reset value is also
            // clocked in where a simulation starts with the reset already low.
            assign state_enable = ~rst_n | (decode_valid & (decode_quad == QUAD[3:0]));

            clock_gate u_state_gate (
                .clk     (clk),
                .enable  (state_enable),
                .scan_en (scan_en),
                .gclk    (state_clk)
            );

            // MFI1 of the last H4 resets to 15 so that no pair can complete
            // before two H4 bytes have arrived.
            always @(posedge state_clk or negedge rst_n) begin
                if (!rst_n) begin
                    locked_q      <= 1'b0;
                    mfi_q         <= 12'd0;
                    miss_q        <= 2'd0;
                    last_mfi1_q   <= 4'd15;
                    last_nibble_q <= 4'd0;
                    crc_q         <= 8'd0;
                    crc_started_q <= 1'b0;
                    ctrl_q        <= 4'd0;
                    sq_q          <= 8'd0;
                    sq_valid_q    <= 1'b0;
                    packet_q      <= 21'd0;
                end else begin
                    locked_q      <= next_locked[LANE];
                    mfi_q         <= next_mfi[LANE*12 +: 12];
                    miss_q        <= next_miss[LANE*2 +: 2];
                    last_mfi1_q   <= next_last_mfi1[LANE*4 +: 4];
                    last_nibble_q <= next_last_nibble[LANE*4 +: 4];
                    crc_q         <= next_crc[LANE*8 +: 8];
                    crc_started_q <= next_crc_started[LANE];
                    ctrl_q        <= next_ctrl[LANE*4 +: 4];
                    sq_q          <= next_sq[LANE*8 +: 8];
                    sq_valid_q    <= next_sq_valid[LANE];
                    packet_q      <= next_packet[LANE*21 +: 21];
                end
            end

            assign locked_flat[member]                 = locked_q;
            assign mfi_flat[member*12 +: 12]           = mfi_q;
            assign ctrl_flat[member*4 +: 4]            = ctrl_q;
            assign sq_flat[member*8 +: 8]              = sq_q;
            assign packet_flat[member*21 +: 21]        = packet_q;
            assign state_flat[member*45 +: 45]         = {locked_q, mfi_q, miss_q, last_mfi1_q, last_nibble_q, crc_q,
                                                          crc_started_q, ctrl_q, sq_q, sq_valid_q};
        end
    endgenerate

    assign locked    = locked_flat;
    assign frame_mfi = mfi_flat;

    // EVENTS
    reg [3:0] event_quad;
    reg [3:0] lom_q;
    reg [3:0] crc_error_q;
    reg [3:0] sq_change_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_quad  <= 4'd0;
            lom_q       <= 4'd0;
            crc_error_q <= 4'd0;
            sq_change_q <= 4'd0;
        end else begin
            event_quad  <= decode_quad;
            lom_q       <= lane_lom;
            crc_error_q <= lane_crc_error;
            sq_change_q <= lane_sq_change;
        end
    end

    generate
        for (member = 0; member < 48; member = member + 1) begin : g_event
            localparam       LANE = member % 4;
            localparam       QUAD = member / 4;

            wire here;

            assign here = (event_quad == QUAD[3:0]);

            assign lom_event[member] = here & lom_q[LANE];
            assign crc_event[member] = here & crc_error_q[LANE];
            assign sqc_event[member] = here & sq_change_q[LANE];
        end
    endgenerate

    // HOST READS
    assign pkt_data  = packet_flat[pkt_member*21 +: 21];
    assign stat_data = {ctrl_flat[stat_member*4 +: 4], sq_flat[stat_member*8 +: 8], mfi_flat[stat_member*12 +: 12]};

endmodule
