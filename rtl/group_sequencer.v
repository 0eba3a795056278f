// Group sequencer: member mirror, tables, commits, alignment, refill and output scheduling.
module group_sequencer #(
    parameter PREFETCH_WORDS = 1
) (
    input              clk,
    input              rst_n,
    input              line_rst_n,
    input              test,
    input              scan_en,

    // write commit events
    input              ev_valid,
    input      [5:0]   ev_member,
    input      [8:0]   ev_addr,
    input              ev_first,
    input              ev_after_short,
    input              ev_mfi_valid,
    input      [11:0]  ev_mfi,
    input      [47:0]  member_locked,

    // LCAS packet read port
    output     [5:0]   pkt_member,
    input      [20:0]  pkt_data,

    // bank reads
    output reg         rd_valid,
    output reg [2:0]   rd_bank,
    output reg [10:0]  rd_addr,

    // host tables and registers
    input              tbl_wr,
    input      [5:0]   tbl_wr_member,
    input      [10:0]  tbl_wr_data,
    input      [5:0]   tbl_rd_member,
    output     [10:0]  tbl_rd_shadow,
    output     [10:0]  tbl_rd_active,
    input      [15:0]  commit_set,
    output     [15:0]  commit_pending,
    output reg [15:0]  commit_refused,
    input      [15:0]  lcas_mode,
    input      [5:0]   start_depth,
    input      [15:0]  group_reset,
    input      [3:0]   grp_rd,
    output     [19:0]  grp_status,
    output reg [15:0]  loa_event,
    output reg [15:0]  ovr_event,

    // reassembly buffer fill and pointer reset
    output reg         fill_valid,
    output reg [5:0]   fill_member,
    output reg [1:0]   fill_slot,
    output     [63:0]  fill_bank,          // bank select, a copy for each byte lane
    output reg         clear_valid,
    output reg [5:0]   clear_member,

    // crossbar lane selects
    output reg         sel_valid,
    output reg [3:0]   sel_group,
    output reg [23:0]  sel_member,
    output reg [7:0]   sel_window,
    output reg [3:0]   sel_consume,
    output reg [3:0]   sel_done
);

    // SIZES
    localparam SLOTS = PREFETCH_WORDS + 1;
    localparam [2:0] SLOT_COUNT = SLOTS;
    localparam [1:0] SLOT_LAST = SLOTS - 1;

    localparam [1:0] ST_IDLE = 2'd0;
    localparam [1:0] ST_ALIGN = 2'd1;
    localparam [1:0] ST_WAIT = 2'd2;
    localparam [1:0] ST_RUN = 2'd3;

    localparam [2:0] E_IDLE = 3'd0;
    localparam [2:0] E_CHECK = 3'd1;
    localparam [2:0] E_WALK = 3'd2;
    localparam [2:0] E_FINISH = 3'd3;
    localparam [2:0] E_LIST = 3'd4;
    localparam [2:0] E_DECIDE = 3'd5;

    // (a - b) modulo the 341-word region
    function [8:0] region_sub;
        input [8:0] a;
        input [8:0] b;
        reg [9:0] diff;
        begin
            diff = {1'b0, a} - {1'b0, b};
            if (diff[9])
                region_sub = diff[8:0] + 9'd341;
            else
                region_sub = diff[8:0];
        end
    endfunction

    // lowest set bit as a one-hot vector
    function [15:0] first_one;
        input [15:0] request;
        reg   [15:0] below;
        integer      i;
        begin
            below[0] = 1'b0;
            for (i = 1; i < 16; i = i + 1)
                below[i] = below[i-1] | request[i-1];
            first_one = request & ~below;
        end
    endfunction

    // round-robin pick as a one-hot grant
    function [15:0] round_robin_grant;
        input [15:0] request;
        input [3:0]  last;
        reg   [15:0] above;
        reg   [15:0] masked;
        begin
            above = ~((16'd2 << last) - 16'd1);
            masked = request & above;
            if (masked != 16'd0)
                round_robin_grant = first_one(masked);
            else
                round_robin_grant = first_one(request);
        end
    endfunction

    // one-hot grant as an index
    function [3:0] grant_index;
        input [15:0] grant;
        reg   [3:0]  index;
        integer      i;
        begin
            index = 4'd0;
            for (i = 0; i < 16; i = i + 1) begin
                if (grant[i])
                    index = index | i[3:0];
            end
            grant_index = index;
        end
    endfunction

    // round-robin pick as {found, index}
    function [4:0] round_robin;
        input [15:0] request;
        input [3:0]  last;
        begin
            round_robin = {|request, grant_index(round_robin_grant(request, last))};
        end
    endfunction

    // lowest request as {found, index}
    function [4:0] lowest;
        input [15:0] request;
        reg   [3:0]  index;
        integer      i;
        begin
            index = 4'd0;
            for (i = 15; i >= 0; i = i - 1) begin
                if (request[i])
                    index = i[3:0];
            end
            lowest = {|request, index};
        end
    endfunction

    // word at byte b and sequence s ends a row
    function row_end_word;
        input [9:0] b;
        input [5:0] s;
        input [5:0] n;
        reg   [2:0] q;
        reg   [6:0] s_plus4;
        reg   [10:0] after;
        begin
            s_plus4 = {1'b0, s} + 7'd4;
            case (n)
                6'd1: q = 3'd4;
                6'd2: q = 3'd2;
                6'd3: q = (s == 6'd2) ? 3'd2 : 3'd1;
                6'd4: q = 3'd1;
                default: q = (s_plus4 >= {1'b0, n}) ? 3'd1 : 3'd0;
            endcase
            after = {1'b0, b} + {8'd0, q};
            row_end_word = (({1'b0, b[2:0]} + {1'b0, q}) >= 4'd8) | (after >= 11'd756);
        end
    endfunction

    // START DEPTH
    wire [5:0] depth;

    assign depth = (start_depth == 6'd0) ? 6'd1 : ((start_depth > 6'd32) ? 6'd32 : start_depth);

    // EVENT INTAKE
    // The writer registers the event, so it is used here as it arrives. The mirror belongs to the
    // write side and is also cleared by the line reset.
    wire mirror_rst_n;

    assign mirror_rst_n = rst_n & line_rst_n;

    reg mirror_live;                   // low for one cycle after every mirror reset

    always @(posedge clk or negedge mirror_rst_n) begin
        if (!mirror_rst_n)
            mirror_live <= 1'b0;
        else
            mirror_live <= 1'b1;
    end

    wire       ev_wrap;
    wire [8:0] ev_next;

    assign ev_wrap = (ev_addr == 9'd340);
    assign ev_next = ev_wrap ? 9'd0 : ev_addr + 9'd1;

    // FRAME LENGTH
    // After a short frame the older frames can no longer be found 95 words apart. The tracker
    // marks the first member words of the next frame from its SPE count (ev_after_short), because
    // a frame that ends inside its first block writes no member word and moves no start word.
    // Every member's frame starts at the same region word, so a new start word is the first event
    // of a frame.
    reg  [8:0] frame_start;            // start word of the newest frame
    reg        frame_cut;              // a frame began after a short one, at the last edge
    wire       frame_new;

    assign frame_new = ev_valid & ev_first & (ev_addr != frame_start);

    always @(posedge clk or negedge mirror_rst_n) begin
        if (!mirror_rst_n) begin
            frame_start <= 9'd0;
            frame_cut <= 1'b0;
        end else begin
            if (frame_new)
                frame_start <= ev_addr;
            frame_cut <= frame_new & ev_after_short;
        end
    end

    // SHARED CONTROL SIGNALS
    // walk stage
    reg  [5:0]   walk_member;
    wire         walk_pointer_write;
    wire [8:0]   walk_read_pointer;
    wire         walk_read_lap;
    wire         walk_active_write;
    wire [10:0]  walk_active_data;
    wire         walk_shadow_write;
    wire [10:0]  walk_shadow_data;
    wire         walk_scratch_write;
    wire [5:0]   walk_seq;
    wire         walk_clear_seen;
    wire         walk_load_enable;

    // read pointer load, a cycle after the walk
    reg          load_valid;
    reg  [5:0]   load_member;
    reg  [8:0]   load_pointer;
    reg          load_lap;

    // list build
    wire         list_next_write;
    reg  [5:0]   list_prev;
    reg  [5:0]   list_prev2;
    wire [5:0]   list_cur;
    wire [5:0]   list_ahead1;
    wire [5:0]   list_ahead2;

    // refill issue stage
    reg          issue_valid;
    reg  [3:0]   issue_group;
    reg  [5:0]   issue_member;
    reg  [1:0]   issue_slot;
    reg          issue_row_end;
    wire [8:0]   fill_pointer_next;
    wire         fill_pointer_wrap;

    // MEMBER STATE
    wire [48*9-1:0]  write_pointer_all;
    wire [47:0]      write_lap_all;
    wire [48*9-1:0]  record_start_all;
    wire [48*12-1:0] record_mfi_all;
    wire [47:0]      record_valid_all;
    wire [95:0]      held_all;
    wire [48*9-1:0]  read_pointer_all;
    wire [47:0]      has_data;
    wire [47:0]      overrun_all;
    wire [48*11-1:0] active_all;
    wire [48*11-1:0] shadow_all;
    wire [48*6-1:0]  next_all;
    wire [48*6-1:0]  next2_all;
    wire [48*6-1:0]  next3_all;
    wire [48*6-1:0]  next4_all;
    wire [48*6-1:0]  scratch_all;
    wire [47:0]      seen_all;
    wire [47:0]      load_enable_all;

    genvar m;
    generate
        for (m = 0; m < 48; m = m + 1) begin : g_member
            localparam [5:0] INDEX = m;

            // write pointer and latest frame record
            wire       write_step;
            wire       record_write;
            wire       write_clk;
            wire       record_clk;
            reg  [8:0] write_pointer;
            reg        write_lap;
            reg  [8:0] record_start;
            reg  [11:0] record_mfi;
            reg        record_valid;
            reg  [1:0] held;               // older whole valid frames still in the region, up to 3

            assign write_step = ev_valid & (ev_member == INDEX);
            assign record_write = write_step & ev_first;

            // Every gate of a bank with a reset also opens while that reset is asserted, so that the
            // gate latch and the bank leave reset in a known state whatever they powered up in.
            clock_gate u_wp_gate (
                .clk     (clk),
                .enable  (write_step | ~mirror_rst_n),
                .scan_en (scan_en),
                .gclk    (write_clk)
            );

            clock_gate u_rec_gate (
                .clk     (clk),
                .enable  (record_write | ~mirror_rst_n),
                .scan_en (scan_en),
                .gclk    (record_clk)
            );

            always @(posedge write_clk or negedge mirror_rst_n) begin
                if (!mirror_rst_n) begin
                    write_pointer <= 9'd0;
                    write_lap <= 1'b0;
                end else begin
                    write_pointer <= ev_next;
                    write_lap <= write_lap ^ ev_wrap;
                end
            end

            always @(posedge record_clk or negedge mirror_rst_n) begin
                if (!mirror_rst_n) begin
                    record_start <= 9'd0;
                    record_mfi <= 12'd0;
                    record_valid <= 1'b0;
                    held <= 2'd0;
                end else begin
                    record_start <= ev_addr;
                    record_mfi <= ev_mfi;
                    record_valid <= ev_mfi_valid;
                    if (!ev_mfi_valid || !record_valid || ev_after_short)
                        held <= 2'd0;
                    else if (held != 2'd3)
                        held <= held + 2'd1;
                end
            end

            // read pointer
            wire      read_step;
            wire      read_load;
            wire      read_clk;
            reg [8:0] read_pointer;
            reg       read_lap;

            assign read_step = issue_valid & (issue_member == INDEX);
            assign read_load = load_valid & (load_member == INDEX);

            clock_gate u_rp_gate (
                .clk     (clk),
                .enable  (read_step | read_load | ~rst_n),
                .scan_en (scan_en),
                .gclk    (read_clk)
            );

            always @(posedge read_clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_pointer <= 9'd0;
                    read_lap <= 1'b0;
                end else if (read_load) begin
                    read_pointer <= load_pointer;
                    read_lap <= load_lap;
                end else begin
                    read_pointer <= fill_pointer_next;
                    read_lap <= read_lap ^ fill_pointer_wrap;
                end
            end

            // written words and overrun
            // Equal pointers mean empty on the same lap and a full region on different laps.
            wire pointer_match;
            reg  overrun;

            assign pointer_match = (write_pointer == read_pointer);
            assign has_data[m] = ~pointer_match | (write_lap ^ read_lap);

            // active and shadow entries
            wire        active_write;
            wire        shadow_host;
            wire        shadow_load;
            wire        active_clk;
            wire        shadow_clk;
            reg  [10:0] active;
            reg  [10:0] shadow;

            assign active_write = walk_active_write & (walk_member == INDEX);
            assign shadow_host = tbl_wr & (tbl_wr_member == INDEX);
            assign shadow_load = walk_shadow_write & (walk_member == INDEX);

            // A new read pointer or a rewritten entry clears a flag left from an earlier run.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    overrun <= 1'b0;
                else if (read_load | active_write)
                    overrun <= 1'b0;
                else if (pointer_match & (write_lap ^ read_lap))
                    overrun <= 1'b1;
            end

            clock_gate u_active_gate (
                .clk     (clk),
                .enable  (active_write | ~rst_n),
                .scan_en (scan_en),
                .gclk    (active_clk)
            );

            clock_gate u_shadow_gate (
                .clk     (clk),
                .enable  (shadow_host | shadow_load | ~rst_n),
                .scan_en (scan_en),
                .gclk    (shadow_clk)
            );

            always @(posedge active_clk or negedge rst_n) begin
                if (!rst_n)
                    active <= 11'd0;
                else
                    active <= walk_active_data;
            end

            // A host write in the cycle of a packet load wins in the shadow entry.
            always @(posedge shadow_clk or negedge rst_n) begin
                if (!rst_n)
                    shadow <= 11'd0;
                else if (shadow_host)
                    shadow <= tbl_wr_data;
                else
                    shadow <= walk_shadow_data;
            end

            // shadow enable as an LCAS load would leave it
            // A host write holds the written enable until the scanner's next visit.
            reg load_enable;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    load_enable <= 1'b0;
                else if (shadow_host)
                    load_enable <= tbl_wr_data[10];
                else if (walk_member == INDEX)
                    load_enable <= walk_load_enable;
            end

            // sequence successors
            // The list build writes all four in the same step, so they share a gate.
            wire      next_write;
            wire      next_clk;
            reg [5:0] next;
            reg [5:0] next2;
            reg [5:0] next3;
            reg [5:0] next4;

            assign next_write = list_next_write & (list_prev2 == INDEX);

            clock_gate u_next_gate (
                .clk     (clk),
                .enable  (next_write | ~rst_n),
                .scan_en (scan_en),
                .gclk    (next_clk)
            );

            always @(posedge next_clk or negedge rst_n) begin
                if (!rst_n) begin
                    next <= 6'd0;
                    next2 <= 6'd0;
                    next3 <= 6'd0;
                    next4 <= 6'd0;
                end else begin
                    next <= list_prev;
                    next2 <= list_cur;
                    next3 <= list_ahead1;
                    next4 <= list_ahead2;
                end
            end

            // member of each sequence
            wire      scratch_write;
            wire      scratch_clk;
            reg [5:0] scratch;
            reg       seen;

            assign scratch_write = walk_scratch_write & (walk_seq == INDEX);

            clock_gate u_scratch_gate (
                .clk     (clk),
                .enable  (scratch_write | ~rst_n),
                .scan_en (scan_en),
                .gclk    (scratch_clk)
            );

            always @(posedge scratch_clk or negedge rst_n) begin
                if (!rst_n)
                    scratch <= 6'd0;
                else
                    scratch <= walk_member;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    seen <= 1'b0;
                else if (walk_clear_seen)
                    seen <= 1'b0;
                else if (scratch_write)
                    seen <= 1'b1;
            end

            assign write_pointer_all[9*m +: 9] = write_pointer;
            assign write_lap_all[m] = write_lap;
            assign record_start_all[9*m +: 9] = record_start;
            assign record_mfi_all[12*m +: 12] = record_mfi;
            assign record_valid_all[m] = record_valid;
            assign held_all[2*m +: 2] = held;
            assign read_pointer_all[9*m +: 9] = read_pointer;
            assign overrun_all[m] = overrun;
            assign active_all[11*m +: 11] = active;
            assign shadow_all[11*m +: 11] = shadow;
            assign next_all[6*m +: 6] = next;
            assign next2_all[6*m +: 6] = next2;
            assign next3_all[6*m +: 6] = next3;
            assign next4_all[6*m +: 6] = next4;
            assign scratch_all[6*m +: 6] = scratch;
            assign seen_all[m] = seen;
            assign load_enable_all[m] = load_enable;
        end
    endgenerate

    // HOST TABLE READ
    // The select and the entry are both registered here, at the tables, because the host's select
    // and read register sit across the die. The host takes the word three cycles after its select
    // changes.
    reg [5:0]  host_member;
    reg [10:0] host_shadow;
    reg [10:0] host_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_member <= 6'd0;
            host_shadow <= 11'd0;
            host_active <= 11'd0;
        end else begin
            host_member <= tbl_rd_member;
            host_shadow <= shadow_all[11*host_member +: 11];
            host_active <= active_all[11*host_member +: 11];
        end
    end

    assign tbl_rd_shadow = host_shadow;
    assign tbl_rd_active = host_active;

    // SCANNER
    // The scanner visits one member a cycle and registers its packet, entries and mirror for the
    // walk stage.
    reg  [5:0]  scan_member;
    reg  [10:0] walk_active;
    reg  [10:0] walk_shadow;
    reg  [20:0] walk_packet;
    reg         walk_locked;
    reg         walk_record_valid;
    reg  [1:0]  walk_held;
    reg  [11:0] walk_record_mfi;
    reg  [8:0]  walk_record_start;
    reg  [8:0]  walk_write_pointer;
    reg         walk_write_lap;
    reg         walk_overrun;
    wire        scan_host_write;

    assign pkt_member = scan_member;
    assign scan_host_write = tbl_wr & (tbl_wr_member == scan_member);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_member <= 6'd0;
            walk_member <= 6'd0;
            walk_active <= 11'd0;
            walk_shadow <= 11'd0;
            walk_packet <= 21'd0;
            walk_locked <= 1'b0;
            walk_record_valid <= 1'b0;
            walk_held <= 2'd0;
            walk_record_mfi <= 12'd0;
            walk_record_start <= 9'd0;
            walk_write_pointer <= 9'd0;
            walk_write_lap <= 1'b0;
            walk_overrun <= 1'b0;
        end else begin
            scan_member <= (scan_member == 6'd47) ? 6'd0 : scan_member + 6'd1;
            walk_member <= scan_member;
            walk_active <= active_all[11*scan_member +: 11];
            walk_shadow <= scan_host_write ? tbl_wr_data : shadow_all[11*scan_member +: 11];
            walk_packet <= pkt_data;
            walk_locked <= member_locked[scan_member];
            walk_record_valid <= record_valid_all[scan_member];
            walk_held <= held_all[2*scan_member +: 2];
            walk_record_mfi <= record_mfi_all[12*scan_member +: 12];
            walk_record_start <= record_start_all[9*scan_member +: 9];
            walk_write_pointer <= write_pointer_all[9*scan_member +: 9];
            walk_write_lap <= write_lap_all[scan_member];
            walk_overrun <= overrun_all[scan_member];
        end
    end

    // words of the latest frame written
    // Both differences are formed at once and the borrow picks one, because the scanner's member
    // lookups leave no room for this in the cycle before.
    wire [9:0] pos_plain;
    wire [9:0] pos_wrapped;
    wire [8:0] walk_pos;

    assign pos_plain = {1'b0, walk_write_pointer} - {1'b0, walk_record_start};
    assign pos_wrapped = {1'b0, walk_write_pointer} + 10'd341 - {1'b0, walk_record_start};
    assign walk_pos = pos_plain[9] ? pos_wrapped[8:0] : pos_plain[8:0];

    // GROUP RECORD BUSES
    wire [31:0]  state_all;
    wire [95:0]  count_all;
    wire [191:0] frame_all;
    wire [15:0]  pend_all;
    wire [15:0]  take_all;
    wire [159:0] pos_byte_all;
    wire [95:0]  pos_seq_all;
    wire [95:0]  pos_member_all;
    wire [47:0]  pos_row_all;
    wire [15:0]  pos_cross_all;
    wire [95:0]  cursor_member_all;
    wire [31:0]  cursor_slot_all;
    wire [15:0]  cursor_row_end_all;
    wire [15:0]  ready_out;
    wire [15:0]  ready_fill;
    wire [15:0]  drained;
    wire [15:0]  loa_now_all;
    wire [15:0]  ovr_now_all;
    wire [15:0]  refuse_now_all;

    // WALK STAGE
    reg  [2:0]  engine_state;
    reg  [3:0]  job_group;
    reg         job_running;
    reg         job_lcas;
    reg  [11:0] job_frame;
    reg  [5:0]  walk_count;

    wire        active_en;
    wire [3:0]  active_group;
    wire [5:0]  active_seq;
    wire        active_names;
    wire        member_before;

    assign active_en = walk_active[10];
    assign active_group = walk_active[9:6];
    assign active_seq = walk_active[5:0];
    assign active_names = (active_group == job_group);
    assign member_before = active_en & active_names;

    // packet load
    wire        pkt_good;
    wire [7:0]  pkt_tag;
    wire [3:0]  pkt_ctrl;
    wire [7:0]  pkt_sq;
    wire        pkt_enable;
    wire        pkt_use;
    wire [10:0] shadow_new;

    assign pkt_good = walk_packet[20];
    assign pkt_tag = walk_packet[19:12];
    assign pkt_ctrl = walk_packet[11:8];
    assign pkt_sq = walk_packet[7:0];
    assign pkt_enable = ((pkt_ctrl == 4'b0000) | (pkt_ctrl == 4'b0010) | (pkt_ctrl == 4'b0011)) & (pkt_sq < 8'd48);
    assign pkt_use = job_lcas & (walk_shadow[9:6] == job_group) & pkt_good & (~job_running | (pkt_tag == job_frame[11:4]));
    assign shadow_new = pkt_use ? {pkt_enable, job_group, pkt_sq[5:0]} : walk_shadow;

    // load preview for the refusal check
    // Every visit records what the load of the member's shadow group would do with its packet, with
    // the tag matched against that group's multiframe while it runs. The group's frame keeps its
    // MFI2 from MFI1 = 7 to its boundary, so the record taken within the last round is the one the
    // walk will load unless the packet itself changed.
    wire [3:0]  load_group;
    wire        load_running;
    wire [7:0]  load_tag;
    wire        load_packet;

    assign load_group = walk_shadow[9:6];
    assign load_running = (state_all[2*load_group +: 2] == ST_RUN);
    assign load_tag = frame_all[12*load_group+4 +: 8];
    assign load_packet = lcas_mode[load_group] & pkt_good & (~load_running | (pkt_tag == load_tag));
    assign walk_load_enable = load_packet ? pkt_enable : walk_shadow[10];

    // copy or disable
    // A member still enabled in another group is left alone, because copying its entry would take
    // it out of that group away from that group's boundary.
    wire        shadow_names;
    wire        active_elsewhere;
    reg  [10:0] active_new;
    wire        member_after;
    wire        joins;

    assign shadow_names = (shadow_new[9:6] == job_group);
    assign active_elsewhere = active_en & ~active_names;

    always @(*) begin
        active_new = walk_active;
        if (shadow_names) begin
            if (!active_elsewhere)
                active_new = shadow_new;
        end else if (active_names) begin
            active_new = {1'b0, walk_active[9:0]};
        end
    end

    assign member_after = active_new[10] & (active_new[9:6] == job_group);
    assign joins = member_after & ~member_before;

    // older frames held
    // A frame k back is held only while 95k plus the words of the latest frame are at most 340,
    // so the held count is limited by the words written since the latest frame started.
    wire [1:0]  held_room;
    wire [1:0]  held_kept;

    assign held_room = (walk_pos <= 9'd55) ? 2'd3 : ((walk_pos <= 9'd150) ? 2'd2 : ((walk_pos <= 9'd245) ? 2'd1 : 2'd0));
    assign held_kept = (walk_held < held_room) ? walk_held : held_room;

    // frame distance and start word
    // A member is measured against the frame of its group, or of the committing group while it is
    // not active. A running group is paused at its boundary frame during its commit. Older frame
    // starts lie 95, 190 or 285 words back, and all four candidates are formed in parallel.
    wire [3:0]  ref_group;
    wire [1:0]  scan_state;
    wire [11:0] frame_ref;
    wire [11:0] frame_diff;
    wire [1:0]  frame_back;
    wire        frame_near;
    reg  [8:0]  start_word;
    wire        holds_frame;
    wire        start_lap;
    wire        frame_ahead;
    wire [8:0]  ahead_pointer;
    wire        ahead_lap;
    wire        member_usable;

    assign ref_group = active_en ? active_group : job_group;
    assign scan_state = state_all[2*active_group +: 2];
    assign frame_ref = frame_all[12*ref_group +: 12];
    assign frame_diff = walk_record_mfi - frame_ref;
    assign frame_back = frame_diff[1:0];
    assign frame_near = (frame_diff[11:2] == 10'd0);

    always @(*) begin
        case (frame_back)
            2'd0: start_word = walk_record_start;
            2'd1: start_word = region_sub(walk_record_start, 9'd95);
            2'd2: start_word = region_sub(walk_record_start, 9'd190);
            default: start_word = region_sub(walk_record_start, 9'd285);
        endcase
    end

    assign holds_frame = frame_near & (frame_back <= held_kept);
    assign start_lap = (walk_write_pointer >= start_word) ? walk_write_lap : ~walk_write_lap;

    // A group that reads close behind the writer reaches its boundary before the next frame has
    // begun. The corner turn sends a block's words in member order, so a joining member may still
    // have its last word of the frame before (word 94) on its way to the bank. Such a member starts
    // the boundary frame where that frame will begin, 95 words after the start of its latest one.
    assign frame_ahead = (frame_diff == 12'hfff) & (walk_pos[8:1] == 8'd47);
    assign ahead_pointer = walk_pos[0] ? walk_write_pointer : ((walk_write_pointer == 9'd340) ? 9'd0 : walk_write_pointer + 9'd1);
    assign ahead_lap = walk_write_lap ^ (~walk_pos[0] & (walk_write_pointer == 9'd340));
    assign member_usable = walk_locked & walk_record_valid & (holds_frame | frame_ahead);

    // stopped groups
    // Every visit to a member of an aligning or waiting group sets its read pointer to the start of
    // the group's frame and empties its buffer words, and the visit to sequence 0 resets the group's
    // output position, so a group that passes a full round of checks in WAIT can run at once. A
    // group record judges the visit to its sequence 0 on its own state, which keeps the state
    // lookup off its position and cursor writes.
    wire stopped_member;

    assign stopped_member = active_en & ((scan_state == ST_ALIGN) | (scan_state == ST_WAIT));

    // walk writes
    wire walk_commit;

    assign walk_commit = (engine_state == E_WALK);

    assign walk_active_write = walk_commit & (shadow_names | active_names);
    assign walk_active_data = active_new;
    assign walk_shadow_write = walk_commit & pkt_use;
    assign walk_shadow_data = shadow_new;
    assign walk_pointer_write = (stopped_member & frame_near) | (walk_commit & job_running & joins & member_usable);
    assign walk_read_pointer = frame_ahead ? ahead_pointer : start_word;
    assign walk_read_lap = frame_ahead ? ahead_lap : start_lap;
    assign walk_scratch_write = walk_commit & member_after;
    assign walk_seq = active_new[5:0];
    assign walk_clear_seen = (engine_state == E_CHECK);

    // The pointer is written from registers a cycle after the visit, because the frame lookup and
    // the start word leave no time to reach all 48 pointers in the visit's own cycle. The member's
    // group is stopped or paused at a commit then, and a refill step in the same cycle gives way.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
            load_member <= 6'd0;
            load_pointer <= 9'd0;
            load_lap <= 1'b0;
        end else begin
            load_valid <= walk_pointer_write;
            load_member <= walk_member;
            load_pointer <= walk_read_pointer;
            load_lap <= walk_read_lap;
        end
    end

    // sequence seen twice
    wire seq_seen;

    assign seq_seen = (active_new[5:0] < 6'd48) & seen_all[active_new[5:0]];

    // REFUSAL CHECK
    // A member entering the group while it is enabled in another group defers the commit. For an LCAS
    // group entering is judged on the enable that the load will leave.
    wire [47:0] conflict;

    generate
        for (m = 0; m < 48; m = m + 1) begin : g_conflict
            wire [4:0] shadow_entry;
            wire [4:0] active_entry;

            assign shadow_entry = shadow_all[11*m+6 +: 5];
            assign active_entry = active_all[11*m+6 +: 5];
            assign conflict[m] = (shadow_entry[3:0] == job_group) & active_entry[4] & (active_entry[3:0] != job_group) & (lcas_mode[job_group] ? load_enable_all[m] : shadow_entry[4]);
        end
    endgenerate

    // ENGINE
    // The engine makes one commit at a time, lowest group first. A commit that leaves a valid member
    // set is followed by its list build, also for a stopped group, so that the group can start
    // without the engine. The refusal check is registered and acted on a cycle later.
    //
    // A refused stopped group is not asked again until the tables change: another group's commit,
    // a host write to a shadow entry, or a visit that changes a member's load preview after a new
    // packet. Only those can release its member, and asking at once would hold the engine for
    // ever. A change in the cycle of the check is remembered, since the check may not have seen
    // it, and one in the cycle of the decision keeps the refusal from being set.
    wire [15:0] commit_due;
    wire [4:0]  commit_pick;
    wire        preview_changed;
    wire        table_changed;
    reg         check_changed;

    assign preview_changed = walk_load_enable ^ load_enable_all[walk_member];
    assign table_changed = tbl_wr | preview_changed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            check_changed <= 1'b0;
        else
            check_changed <= (engine_state == E_CHECK) & table_changed;
    end

    assign commit_pick = lowest(commit_due);

    reg  [5:0] walk_members;
    reg  [5:0] walk_max_seq;
    reg        walk_duplicate;
    reg        walk_failed;
    reg        walk_late;                 // a joining member's last word of the frame before is still on its way
    reg  [5:0] list_step;
    reg  [5:0] list_seq;
    reg  [5:0] list_seq1;                 // list_seq + 1 and + 2, wrapped at the list size
    reg  [5:0] list_seq2;
    reg  [5:0] list_head;
    reg  [5:0] list_size;                 // members in the list being built

    wire [1:0]  job_state;
    reg         job_refused;              // refusal check result, used a cycle later
    wire        job_seq_ok;
    wire        job_listed;
    wire        list_last;

    assign job_state = state_all[2*job_group +: 2];
    assign job_seq_ok = ~walk_duplicate & ((walk_members == 6'd0) | (walk_max_seq == walk_members - 6'd1));
    assign job_listed = (walk_members != 6'd0) & job_seq_ok;
    assign list_last = (list_step == list_size + 6'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_state <= E_IDLE;
            job_group <= 4'd0;
            job_running <= 1'b0;
            job_lcas <= 1'b0;
            job_frame <= 12'd0;
            job_refused <= 1'b0;
            walk_count <= 6'd0;
            list_size <= 6'd0;
        end else begin
            case (engine_state)
                E_IDLE: begin
                    walk_count <= 6'd0;
                    if (commit_pick[4]) begin
                        job_group <= commit_pick[3:0];
                        engine_state <= E_CHECK;
                    end
                end

                E_CHECK: begin
                    job_running <= (job_state == ST_RUN);
                    job_lcas <= lcas_mode[job_group];
                    job_frame <= frame_all[12*job_group +: 12];
                    job_refused <= |conflict;
                    engine_state <= E_DECIDE;
                end

                E_DECIDE: begin
                    if (job_refused)
                        engine_state <= E_IDLE;
                    else
                        engine_state <= E_WALK;
                end

                E_WALK: begin
                    walk_count <= walk_count + 6'd1;
                    if (walk_count == 6'd47)
                        engine_state <= E_FINISH;
                end

                E_FINISH: begin
                    list_size <= walk_members;
                    if (job_listed)
                        engine_state <= E_LIST;
                    else
                        engine_state <= E_IDLE;
                end

                default: begin
                    if (list_last)
                        engine_state <= E_IDLE;
                end
            endcase
        end
    end

    // walk accumulators
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_members <= 6'd0;
            walk_max_seq <= 6'd0;
            walk_duplicate <= 1'b0;
            walk_failed <= 1'b0;
            walk_late <= 1'b0;
        end else if (engine_state == E_CHECK) begin
            walk_members <= 6'd0;
            walk_max_seq <= 6'd0;
            walk_duplicate <= 1'b0;
            walk_failed <= 1'b0;
            walk_late <= 1'b0;
        end else if (walk_commit) begin
            if (member_after) begin
                walk_members <= walk_members + 6'd1;
                if (active_new[5:0] > walk_max_seq)
                    walk_max_seq <= active_new[5:0];
                if (seq_seen)
                    walk_duplicate <= 1'b1;
            end
            if (job_running && joins && !member_usable)
                walk_failed <= 1'b1;
            if (job_running && joins && frame_ahead && !walk_pos[0])
                walk_late <= 1'b1;
        end
    end

    // LIST BUILD
    // Steps 0..N+1 visit sequences 0..N-1 and wrap. From step 2 on, each step writes the members
    // one to four places on of the member visited two steps before, so that every list is
    // circular whatever N is. The places three and four on are read ahead of the visit, which
    // keeps the build at N+2 steps.
    wire list_active;
    wire list_clear;

    assign list_active = (engine_state == E_LIST);
    assign list_cur = scratch_all[6*list_seq +: 6];
    assign list_ahead1 = scratch_all[6*list_seq1 +: 6];
    assign list_ahead2 = scratch_all[6*list_seq2 +: 6];
    assign list_next_write = list_active & (list_step >= 6'd2);
    assign list_clear = list_active & (list_step < list_size);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_step <= 6'd0;
            list_seq <= 6'd0;
            list_seq1 <= 6'd0;
            list_seq2 <= 6'd0;
            list_prev <= 6'd0;
            list_prev2 <= 6'd0;
            list_head <= 6'd0;
            clear_valid <= 1'b0;
            clear_member <= 6'd0;
        end else begin
            clear_valid <= list_clear | stopped_member;
            clear_member <= list_clear ? list_cur : walk_member;
            if (list_active) begin
                list_step <= list_step + 6'd1;
                list_seq <= (list_seq == list_size - 6'd1) ? 6'd0 : list_seq + 6'd1;
                list_seq1 <= (list_seq1 == list_size - 6'd1) ? 6'd0 : list_seq1 + 6'd1;
                list_seq2 <= (list_seq2 == list_size - 6'd1) ? 6'd0 : list_seq2 + 6'd1;
                list_prev <= list_cur;
                list_prev2 <= list_prev;
                if (list_step == 6'd0)
                    list_head <= list_cur;
            end else begin
                // Outside a build the read-ahead starts from walk_members, which is the size
                // that E_FINISH loads into list_size in the cycle before the build.
                list_step <= 6'd0;
                list_seq <= 6'd0;
                list_seq1 <= (walk_members == 6'd1) ? 6'd0 : 6'd1;
                list_seq2 <= (walk_members <= 6'd2) ? 6'd0 : 6'd2;
            end
        end
    end

    // ENGINE COMMANDS TO GROUP RECORDS
    wire engine_check_commit;
    wire engine_refuse;
    wire engine_finish;
    wire engine_list_done;

    assign engine_check_commit = (engine_state == E_CHECK);
    assign engine_refuse = (engine_state == E_DECIDE) & job_refused;
    assign engine_finish = (engine_state == E_FINISH);
    assign engine_list_done = list_active & list_last;

    // BUS RESERVATION
    // Group positions are written from shared buses. The cycle that ends a list build owns them,
    // so no word may be in the word stage then.
    reg bus_quiet_next;                // no output pick, buses owned next cycle

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bus_quiet_next <= 1'b0;
        else
            bus_quiet_next <= list_active & (list_step + 6'd1 == list_size);
    end

    // SCANNER CHECKS
    // The scanner checks lock, frame record and overrun of members of waiting and running groups,
    // whether each member of a waiting group has reached the start point of its group's frame, and
    // where each member of an aligning group stands against that group's frame. Its results are
    // registered before they reach the group records.
    wire       scan_live;
    wire       near_zero;
    wire       near_ahead;
    wire       near_behind;
    wire       align_near;
    wire [2:0] align_offset;

    assign scan_live = active_en & ((scan_state == ST_WAIT) | (scan_state == ST_RUN));
    assign near_zero = (frame_diff == 12'd0);
    assign near_ahead = frame_near & ~near_zero;
    assign near_behind = (frame_diff == 12'hfff);
    assign align_near = (frame_diff <= 12'd4) | (frame_diff >= 12'd4093);
    assign align_offset = frame_diff[2:0] + 3'd3;

    reg  [3:0] scan_group;
    reg  [5:0] scan_index;
    reg        scan_member_here;       // the member is active in scan_group
    reg        scan_lost;
    reg        scan_overrun;
    reg        scan_drift;
    reg        scan_short;
    reg        scan_unclear;           // its buffer clear lost to a list build
    reg        scan_valid;
    reg        scan_fault;             // unlocked, without a valid record, or far
    reg        scan_unsure;            // far, or unlocked with a valid record
    reg  [2:0] scan_offset;            // frame minus the group's frame, plus 3
    reg  [3:0] scan_need;              // oldest frame it holds, on the same scale plus 3
    reg        scan_deep;              // more than D words of its latest frame
    reg        scan_pending;           // in the frame before its group's, short of its last word
    wire       round_first;
    wire       round_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_group <= 4'd0;
            scan_index <= 6'd0;
            scan_member_here <= 1'b0;
            scan_lost <= 1'b0;
            scan_overrun <= 1'b0;
            scan_drift <= 1'b0;
            scan_short <= 1'b0;
            scan_unclear <= 1'b0;
            scan_valid <= 1'b0;
            scan_fault <= 1'b0;
            scan_unsure <= 1'b0;
            scan_offset <= 3'd0;
            scan_need <= 4'd0;
            scan_deep <= 1'b0;
            scan_pending <= 1'b0;
        end else begin
            scan_group <= active_group;
            scan_index <= walk_member;
            scan_member_here <= active_en;
            scan_lost <= scan_live & (~walk_locked | ~walk_record_valid);
            scan_overrun <= active_en & (scan_state == ST_RUN) & walk_overrun;
            scan_drift <= ~(frame_near | near_behind) | (near_ahead & ~holds_frame);
            scan_short <= ~((near_zero & (walk_pos >= {3'd0, depth})) | near_ahead);
            scan_unclear <= stopped_member & list_clear;
            scan_valid <= walk_record_valid & align_near;
            scan_fault <= ~walk_locked | ~walk_record_valid | ~align_near;
            scan_unsure <= walk_record_valid & (~align_near | ~walk_locked);
            scan_offset <= align_offset;
            scan_need <= {1'b0, align_offset} + 4'd3 - {2'd0, held_kept};
            scan_deep <= (walk_pos > {3'd0, depth});
            scan_pending <= near_behind & (walk_pos != 9'd95);
        end
    end

    assign round_first = (scan_index == 6'd0);
    assign round_last = (scan_index == 6'd47);

    // JOIN HOLD
    // Visits since the scanner last saw a member of a held group still short of its last word of
    // the frame before, or since such a group's commit. After 48 of them every member has been
    // seen without one, and the held groups may read.
    wire [15:0] late_all;
    wire        late_seen;
    wire        late_clear;
    reg  [5:0]  late_clean;

    assign late_seen = scan_member_here & scan_pending & late_all[scan_group];
    assign late_clear = (late_clean == 6'd48);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            late_clean <= 6'd0;
        else if (late_seen | (engine_finish & walk_late))
            late_clean <= 6'd0;
        else if (!late_clear)
            late_clean <= late_clean + 6'd1;
    end

    // A far member moves the frame of its aligning group, or of the stopped group it is committed
    // to, to its own, so that the next round can measure the others against it.
    wire rebase_member;
    wire rebase_joiner;
    wire rebase;

    assign rebase_member = active_en & (scan_state == ST_ALIGN);
    assign rebase_joiner = ~active_en & walk_commit & ~job_running & member_after;
    assign rebase = walk_record_valid & ~align_near & (rebase_member | rebase_joiner);

    // OUTPUT PICK AND WORD STAGE
    reg         word_valid;
    reg  [3:0]  word_group;
    reg  [9:0]  word_byte;
    reg  [5:0]  word_seq;
    reg  [5:0]  word_member;
    reg  [2:0]  word_row;
    reg  [11:0] word_frame;
    reg  [5:0]  word_count;
    reg         word_cross;
    reg  [3:0]  out_last;

    wire [3:0]  out_after;
    wire [4:0]  out_pick;
    wire [3:0]  out_group;
    wire        out_forward;

    // The group of the scanner's member is searched first, then the groups after it. A group of N
    // members thus has first claim on N cycles of every 48-cycle round, more than its line rate,
    // however many words other groups have waiting. The search start comes only from flops.
    assign out_after = scan_member_here ? scan_group - 4'd1 : out_last;
    assign out_pick = round_robin(ready_out & {16{~bus_quiet_next}}, out_after);
    assign out_group = out_pick[3:0];
    assign out_forward = word_valid & (word_group == out_group);

    // position after the word in the word stage
    reg  [9:0]  step_byte;
    reg  [5:0]  step_seq;
    wire [5:0]  seq_plus4;
    wire        frame_wrap;
    wire [9:0]  adv_byte;
    wire [5:0]  adv_seq;
    wire [5:0]  adv_member;
    wire [2:0]  adv_row;
    wire [11:0] adv_frame;
    wire        adv_tail;
    wire        adv_start;
    wire        adv_cross;
    wire [5:0]  lane2_member;

    assign seq_plus4 = word_seq + 6'd4;

    always @(*) begin
        step_byte = word_byte;
        step_seq = word_seq;
        case (word_count)
            6'd1: begin
                step_byte = word_byte + 10'd4;
            end
            6'd2: begin
                step_byte = word_byte + 10'd2;
            end
            6'd3: begin
                if (word_seq == 6'd2) begin
                    step_byte = word_byte + 10'd2;
                    step_seq = 6'd0;
                end else begin
                    step_byte = word_byte + 10'd1;
                    step_seq = word_seq + 6'd1;
                end
            end
            default: begin
                if (seq_plus4 < word_count) begin
                    step_seq = seq_plus4;
                end else begin
                    step_byte = word_byte + 10'd1;
                    step_seq = seq_plus4 - word_count;
                end
            end
        endcase
    end

    assign frame_wrap = (step_byte == 10'd756);
    assign adv_byte = frame_wrap ? 10'd0 : step_byte;
    assign adv_seq = step_seq;
    assign adv_row = word_row + {2'd0, frame_wrap | (step_byte[9:3] != word_byte[9:3])};
    assign adv_frame = word_frame + {11'd0, frame_wrap};
    assign adv_tail = (adv_byte[2:0] == 3'd7) | (adv_byte == 10'd755);
    assign adv_start = (adv_byte == 10'd0) & (adv_seq == 6'd0);
    assign adv_cross = row_end_word(adv_byte, adv_seq, word_count);

    assign lane2_member = next2_all[6*word_member +: 6];
    assign adv_member = next4_all[6*word_member +: 6];

    wire [9:0]  src_byte;
    wire [5:0]  src_seq;
    wire [5:0]  src_member;
    wire [2:0]  src_row;
    wire [11:0] src_frame;
    wire        src_cross;

    assign src_byte = out_forward ? adv_byte : pos_byte_all[10*out_group +: 10];
    assign src_seq = out_forward ? adv_seq : pos_seq_all[6*out_group +: 6];
    assign src_member = out_forward ? adv_member : pos_member_all[6*out_group +: 6];
    assign src_row = out_forward ? adv_row : pos_row_all[3*out_group +: 3];
    assign src_frame = out_forward ? adv_frame : frame_all[12*out_group +: 12];
    assign src_cross = out_forward ? adv_cross : pos_cross_all[out_group];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_group <= 4'd0;
            word_byte <= 10'd0;
            word_seq <= 6'd0;
            word_member <= 6'd0;
            word_row <= 3'd0;
            word_frame <= 12'd0;
            word_count <= 6'd0;
            word_cross <= 1'b0;
            out_last <= 4'd15;
        end else begin
            word_valid <= out_pick[4];
            if (out_pick[4]) begin
                word_group <= out_group;
                word_byte <= src_byte;
                word_seq <= src_seq;
                word_member <= src_member;
                word_row <= src_row;
                word_frame <= src_frame;
                word_count <= count_all[6*out_group +: 6];
                word_cross <= src_cross;
                out_last <= out_group;
            end
        end
    end

    // LANE SELECTS
    // Lane i takes sequence word_seq + i. With N < 4 a member repeats within a word, and its window
    // index counts the earlier lanes that took it.
    wire [5:0] lane_member0;
    wire [5:0] lane_member1;
    wire [5:0] lane_member2;
    wire [5:0] lane_member3;
    reg  [1:0] lane_offset [0:3];
    reg  [1:0] lane_window [0:3];
    reg  [3:0] lane_consume;
    reg  [3:0] lane_done;
    reg  [9:0] lane_byte;
    integer    lane;

    assign lane_member0 = word_member;
    assign lane_member1 = next_all[6*word_member +: 6];
    assign lane_member2 = lane2_member;
    assign lane_member3 = next3_all[6*word_member +: 6];

    always @(*) begin
        lane_consume = 4'd0;
        lane_done = 4'd0;
        lane_byte = word_byte;
        for (lane = 0; lane < 4; lane = lane + 1) begin
            case (word_count)
                6'd1: begin
                    lane_offset[lane] = lane[1:0];
                    lane_window[lane] = lane[1:0];
                    lane_consume[lane] = (lane == 3);
                end
                6'd2: begin
                    lane_offset[lane] = {1'b0, lane[1]};
                    lane_window[lane] = {1'b0, lane[1]};
                    lane_consume[lane] = (lane >= 2);
                end
                6'd3: begin
                    lane_offset[lane] = {1'b0, ({2'd0, word_seq} + lane[7:0]) >= {2'd0, word_count}};
                    lane_window[lane] = {1'b0, (lane == 3)};
                    lane_consume[lane] = (lane >= 1);
                end
                default: begin
                    lane_offset[lane] = {1'b0, ({2'd0, word_seq} + lane[7:0]) >= {2'd0, word_count}};
                    lane_window[lane] = 2'd0;
                    lane_consume[lane] = 1'b1;
                end
            endcase
            lane_byte = word_byte + {8'd0, lane_offset[lane]};
            lane_done[lane] = (lane_byte[2:0] == 3'd7) | (lane_byte == 10'd755);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_valid <= 1'b0;
            sel_group <= 4'd0;
            sel_member <= 24'd0;
            sel_window <= 8'd0;
            sel_consume <= 4'd0;
            sel_done <= 4'd0;
        end else begin
            sel_valid <= word_valid;
            sel_group <= word_group;
            sel_member <= {lane_member3, lane_member2, lane_member1, lane_member0};
            sel_window <= {lane_window[3], lane_window[2], lane_window[1], lane_window[0]};
            sel_consume <= word_valid ? lane_consume : 4'd0;
            sel_done <= lane_done;
        end
    end

    // REFILL PICK
    // The grant goes to the groups one-hot and each group steps its own cursor, so that the pick
    // drives only clock gate enables and the issue registers. A shared cursor, selected by the
    // picked index and stepped once, does not fit in the cycle behind the pick.
    reg  [3:0]  fill_last;
    wire        fill_found;
    wire [15:0] fill_grant;
    wire [3:0]  fill_group;
    reg  [5:0]  fill_cur;
    reg  [1:0]  fill_slot_cur;
    reg         fill_row_end;
    integer     source;

    assign fill_found = |ready_fill;
    assign fill_grant = round_robin_grant(ready_fill, fill_last);
    assign fill_group = grant_index(fill_grant);

    always @(*) begin
        fill_cur = 6'd0;
        fill_slot_cur = 2'd0;
        fill_row_end = 1'b0;
        for (source = 0; source < 16; source = source + 1) begin
            if (fill_grant[source]) begin
                fill_cur = fill_cur | cursor_member_all[6*source +: 6];
                fill_slot_cur = fill_slot_cur | cursor_slot_all[2*source +: 2];
                fill_row_end = fill_row_end | cursor_row_end_all[source];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_group <= 4'd0;
            issue_member <= 6'd0;
            issue_slot <= 2'd0;
            issue_row_end <= 1'b0;
            fill_last <= 4'd15;
        end else begin
            issue_valid <= fill_found;
            if (fill_found) begin
                issue_group <= fill_group;
                issue_member <= fill_cur;
                issue_slot <= fill_slot_cur;
                issue_row_end <= fill_row_end;
                fill_last <= fill_group;
            end
        end
    end

    // READ ISSUE AND DELAY LINE
    // The issued group's next member is looked up here and written back to its cursor a cycle
    // after the rest, which keeps the successor lookup off the pick. The group cannot be picked
    // in that cycle anyway, and its readiness is judged on the looked-up member.
    wire [5:0]  issue_next_member;
    wire        issue_next_data;
    wire [8:0]  fill_pointer;
    reg  [10:0] region_base;

    assign issue_next_member = next_all[6*issue_member +: 6];
    assign issue_next_data = has_data[issue_next_member];

    assign fill_pointer = read_pointer_all[9*issue_member +: 9];
    assign fill_pointer_wrap = (fill_pointer == 9'd340);
    assign fill_pointer_next = fill_pointer_wrap ? 9'd0 : fill_pointer + 9'd1;

    always @(*) begin
        case (issue_member[5:3])
            3'd0: region_base = 11'd0;
            3'd1: region_base = 11'd341;
            3'd2: region_base = 11'd682;
            3'd3: region_base = 11'd1023;
            3'd4: region_base = 11'd1364;
            default: region_base = 11'd1705;
        endcase
    end

    reg [4:0] pipe_valid;
    reg [5:0] pipe_member [0:3];
    reg [1:0] pipe_slot [0:3];
    reg [3:0] pipe_group [0:4];
    reg [4:0] pipe_row_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_bank <= 3'd0;
            rd_addr <= 11'd0;
            pipe_valid <= 5'd0;
            pipe_row_end <= 5'd0;
            pipe_member[0] <= 6'd0;
            pipe_member[1] <= 6'd0;
            pipe_member[2] <= 6'd0;
            pipe_member[3] <= 6'd0;
            pipe_slot[0] <= 2'd0;
            pipe_slot[1] <= 2'd0;
            pipe_slot[2] <= 2'd0;
            pipe_slot[3] <= 2'd0;
            pipe_group[0] <= 4'd0;
            pipe_group[1] <= 4'd0;
            pipe_group[2] <= 4'd0;
            pipe_group[3] <= 4'd0;
            pipe_group[4] <= 4'd0;
            fill_valid <= 1'b0;
            fill_member <= 6'd0;
            fill_slot <= 2'd0;
        end else begin
            rd_valid <= issue_valid;
            rd_bank <= issue_member[2:0];
            rd_addr <= region_base + {2'd0, fill_pointer};

            pipe_valid <= {pipe_valid[3:0], issue_valid};
            pipe_row_end <= {pipe_row_end[3:0], issue_row_end};
            pipe_member[0] <= issue_member;
            pipe_member[1] <= pipe_member[0];
            pipe_member[2] <= pipe_member[1];
            pipe_member[3] <= pipe_member[2];
            pipe_slot[0] <= issue_slot;
            pipe_slot[1] <= pipe_slot[0];
            pipe_slot[2] <= pipe_slot[1];
            pipe_slot[3] <= pipe_slot[2];
            pipe_group[0] <= issue_group;
            pipe_group[1] <= pipe_group[0];
            pipe_group[2] <= pipe_group[1];
            pipe_group[3] <= pipe_group[2];
            pipe_group[4] <= pipe_group[3];

            // The word's place goes with the buffer's merge register (t + 4).
            fill_valid <= pipe_valid[3];
            fill_member <= pipe_member[3];
            fill_slot <= pipe_slot[3];
        end
    end

    // BANK SELECT
    // The bank select goes with the capture registers (t + 3). A single copy would drive all 64
    // merge gates of a bank through a long buffer tree and leave no time for the merge, so every
    // byte lane of the merge gets its own copy. The copies are kept, since synthesis merges equal
    // registers.
    genvar byte_lane;
    generate
        for (byte_lane = 0; byte_lane < 8; byte_lane = byte_lane + 1) begin : g_bank_select
            reg [7:0] select;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    select <= 8'd0;
                else
                    select <= {7'd0, pipe_valid[2]} << pipe_member[2][2:0];
            end

            assign fill_bank[8*byte_lane +: 8] = select;
        end
    endgenerate

    // shared write buses of the group records
    wire [11:0] frame_bus;
    wire [9:0]  pos_byte_bus;
    wire [5:0]  pos_seq_bus;
    wire [5:0]  pos_member_bus;
    wire [2:0]  pos_row_bus;
    wire        pos_tail_bus;
    wire        pos_start_bus;
    wire        pos_cross_bus;

    assign frame_bus = adv_frame;
    assign pos_byte_bus = engine_list_done ? 10'd0 : adv_byte;
    assign pos_seq_bus = engine_list_done ? 6'd0 : adv_seq;
    assign pos_member_bus = engine_list_done ? list_head : adv_member;
    assign pos_row_bus = engine_list_done ? 3'd0 : adv_row;
    assign pos_tail_bus = ~engine_list_done & adv_tail;
    assign pos_start_bus = engine_list_done | adv_start;
    assign pos_cross_bus = ~engine_list_done & adv_cross;

    // a row lands when its last member's word is written
    wire       land_row;
    wire [3:0] land_group;

    assign land_row = pipe_valid[4] & pipe_row_end[4];
    assign land_group = pipe_group[4];

    // GROUP RECORDS
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_group
            localparam [3:0] GROUP = g;

            reg [1:0] state;
            reg [5:0] count;               // active members N
            reg       bad;                 // sequence numbers not 0..N-1
            reg       pend;                // request not yet sampled
            reg       take;                // request sampled, commit under way
            reg       drain;               // boundary commit due, refill held
            reg       listing;             // list build of the last commit still to come
            reg [2:0] landed;              // rows landed, counted like pos_row
            reg [11:0] frame;
            reg       moved;               // frame written at the last edge
            reg       refused;             // refused, waits for the tables to change
            reg       late;                // a member that joined waits for its last word of the frame before

            wire job_here;
            wire scan_here;
            wire word_here;
            wire fill_here;
            wire land_here;
            wire head_here;
            wire running;
            wire waiting;
            wire aligning;
            wire live;

            assign job_here = (job_group == GROUP);
            assign scan_here = scan_member_here & (scan_group == GROUP);
            assign word_here = word_valid & (word_group == GROUP);
            assign fill_here = fill_grant[g];
            assign land_here = land_row & (land_group == GROUP);
            assign head_here = active_en & (active_group == GROUP) & (active_seq == 6'd0) & (aligning | waiting);
            assign running = (state == ST_RUN);
            assign waiting = (state == ST_WAIT);
            assign aligning = (state == ST_ALIGN);
            assign live = waiting | running;

            // engine results for this group
            wire finish_commit;
            wire list_done;
            wire commit_ok;

            assign finish_commit = engine_finish & job_here;
            assign list_done = engine_list_done & job_here;
            assign commit_ok = job_listed & ~walk_failed;

            // ALIGNMENT ROUND
            // A full scanner round with the group ready that finds it aligned moves it to WAIT on the
            // oldest frame F, or on F + 1 when every member in F is already past D words. F + 1 is
            // never taken after a round has failed on records, frames held or distance, because
            // those change only at a frame start, which comes before the start point.
            wire ready;

            assign ready = aligning & ~group_reset[g] & ~pend & ~take & ~bad & (count != 6'd0) & mirror_live;

            reg        round_any;          // a member with a near frame record seen
            reg        round_fault;        // a member unlocked, without a valid record, or far
            reg        round_unsure;       // a member far, or unlocked with a valid record
            reg  [2:0] round_low;          // oldest frame, as scan_offset
            reg  [3:0] round_need;         // the newest of the members' oldest held frames
            reg        round_deep;         // every member in the oldest frame past D words
            reg        align_armed;
            reg        fresh;              // no round has failed on records since the group became ready

            wire       prior_any;
            wire       take_member;
            wire       any_now;
            wire       fault_now;
            wire       unsure_now;
            reg  [2:0] low_now;
            reg  [3:0] need_now;
            reg        deep_now;

            assign prior_any = ~round_first & round_any;
            assign take_member = scan_here & scan_valid;
            assign any_now = prior_any | take_member;
            assign fault_now = (~round_first & round_fault) | (scan_here & scan_fault);
            assign unsure_now = (~round_first & round_unsure) | (scan_here & scan_unsure);

            always @(*) begin
                low_now = prior_any ? round_low : 3'd7;
                need_now = prior_any ? round_need : 4'd0;
                deep_now = prior_any ? round_deep : 1'b1;
                if (take_member) begin
                    if (!prior_any || (scan_offset < low_now)) begin
                        low_now = scan_offset;
                        deep_now = scan_deep;
                    end else if (scan_offset == low_now) begin
                        deep_now = deep_now & scan_deep;
                    end
                    if (scan_need > need_now)
                        need_now = scan_need;
                end
            end

            wire        aligned;
            wire        align_armed_now;
            wire        align_go;
            wire [3:0]  frame_step;
            wire [11:0] round_frame;
            wire        round_write;

            assign aligned = any_now & ~fault_now & (({1'b0, low_now} + 4'd3) >= need_now);
            assign align_armed_now = (round_first | align_armed) & ~moved & ~frame_cut & ready;
            assign align_go = round_last & align_armed_now & aligned;
            assign frame_step = {1'b0, low_now} - 4'd3 + {3'd0, align_go & fresh & deep_now};
            assign round_frame = frame + {{8{frame_step[3]}}, frame_step};
            assign round_write = aligning & round_last & (align_go | (any_now & ~unsure_now & (~ready | align_armed_now))) & (frame_step != 4'd0);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    round_any <= 1'b0;
                    round_fault <= 1'b0;
                    round_unsure <= 1'b0;
                    round_low <= 3'd0;
                    round_need <= 4'd0;
                    round_deep <= 1'b0;
                    align_armed <= 1'b0;
                end else begin
                    round_any <= any_now;
                    round_fault <= fault_now;
                    round_unsure <= unsure_now;
                    round_low <= low_now;
                    round_need <= need_now;
                    round_deep <= deep_now;
                    align_armed <= align_armed_now;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    fresh <= 1'b1;
                else if (!ready)
                    fresh <= 1'b1;
                else if (round_last && align_armed_now && !unsure_now && !aligned)
                    fresh <= 1'b0;
            end

            // group frame
            // In RUN the frame being read, in WAIT the target, in ALIGN the oldest frame of the last
            // round. A round that sees its frame change is not used, so the frame does not follow a
            // round in which the group became ready, to keep the next round usable.
            wire        rebase_here;

            assign rebase_here = rebase & (ref_group == GROUP) & ~align_go;

            // A rebase is known only after the frame distance of the walked member, too late for
            // the early clock of a gate, so the frame is held on the free clock.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    frame <= 12'd0;
                else if (word_here)
                    frame <= frame_bus;
                else if (rebase_here)
                    frame <= walk_record_mfi;
                else if (round_write)
                    frame <= round_frame;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    moved <= 1'b0;
                else
                    moved <= rebase_here | round_write;
            end

            // output position of the next word
            wire       pos_clk;
            reg  [9:0] pos_byte;
            reg  [5:0] pos_seq;
            reg  [5:0] pos_member;
            reg  [2:0] pos_row;
            reg        pos_tail;           // pos_byte is the last byte of its row
            reg        pos_start;          // byte 0 of a frame, sequence 0
            reg        pos_cross;          // the word at this position ends its row

            clock_gate u_pos_gate (
                .clk     (clk),
                .enable  (word_here | list_done | head_here | ~rst_n),
                .scan_en (scan_en),
                .gclk    (pos_clk)
            );

            always @(posedge pos_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pos_byte <= 10'd0;
                    pos_seq <= 6'd0;
                    pos_member <= 6'd0;
                    pos_row <= 3'd0;
                    pos_tail <= 1'b0;
                    pos_start <= 1'b0;
                    pos_cross <= 1'b0;
                end else if (head_here) begin
                    pos_byte <= 10'd0;
                    pos_seq <= 6'd0;
                    pos_member <= walk_member;
                    pos_row <= 3'd0;
                    pos_tail <= 1'b0;
                    pos_start <= 1'b1;
                    pos_cross <= 1'b0;
                end else begin
                    pos_byte <= pos_byte_bus;
                    pos_seq <= pos_seq_bus;
                    pos_member <= pos_member_bus;
                    pos_row <= pos_row_bus;
                    pos_tail <= pos_tail_bus;
                    pos_start <= pos_start_bus;
                    pos_cross <= pos_cross_bus;
                end
            end

            // refill cursor
            wire      issue_here;
            wire      cursor_clk;
            wire      member_clk;
            reg [5:0] cursor_member;
            reg [5:0] cursor_seq;
            reg [2:0] cursor_rows;         // rows issued, counted like pos_row
            reg [1:0] cursor_slot;
            reg [6:0] cursor_row;          // row within the frame, 0..94
            reg [3:0] cursor_mfi1;
            wire      cursor_row_end;
            wire      cursor_frame_end;

            assign cursor_row_end = (cursor_seq == count - 6'd1);
            assign cursor_frame_end = cursor_row_end & (cursor_row == 7'd94);
            assign issue_here = issue_valid & (issue_group == GROUP);

            clock_gate u_cur_gate (
                .clk     (clk),
                .enable  (fill_here | list_done | head_here | ~rst_n),
                .scan_en (scan_en),
                .gclk    (cursor_clk)
            );

            clock_gate u_member_gate (
                .clk     (clk),
                .enable  (issue_here | list_done | head_here | ~rst_n),
                .scan_en (scan_en),
                .gclk    (member_clk)
            );

            always @(posedge member_clk or negedge rst_n) begin
                if (!rst_n)
                    cursor_member <= 6'd0;
                else if (head_here)
                    cursor_member <= walk_member;
                else if (list_done)
                    cursor_member <= list_head;
                else
                    cursor_member <= issue_next_member;
            end

            always @(posedge cursor_clk or negedge rst_n) begin
                if (!rst_n) begin
                    cursor_seq <= 6'd0;
                    cursor_rows <= 3'd0;
                    cursor_slot <= 2'd0;
                    cursor_row <= 7'd0;
                    cursor_mfi1 <= 4'd0;
                end else if (head_here) begin
                    cursor_seq <= 6'd0;
                    cursor_rows <= 3'd0;
                    cursor_slot <= 2'd0;
                    cursor_row <= 7'd0;
                    cursor_mfi1 <= frame[3:0];
                end else if (list_done) begin
                    cursor_seq <= 6'd0;
                    cursor_rows <= 3'd0;
                    cursor_slot <= 2'd0;
                    cursor_row <= 7'd0;
                    cursor_mfi1 <= job_frame[3:0];
                end else begin
                    cursor_seq <= cursor_row_end ? 6'd0 : cursor_seq + 6'd1;
                    cursor_rows <= cursor_rows + {2'd0, cursor_row_end};
                    cursor_slot <= (cursor_row_end && (cursor_slot == SLOT_LAST)) ? 2'd0 : cursor_slot + {1'b0, cursor_row_end};
                    cursor_row <= cursor_frame_end ? 7'd0 : cursor_row + {6'd0, cursor_row_end};
                    cursor_mfi1 <= cursor_mfi1 + {3'd0, cursor_frame_end};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    landed <= 3'd0;
                else if (list_done | head_here)
                    landed <= 3'd0;
                else if (land_here)
                    landed <= landed + 3'd1;
            end

            // readiness
            // The position register is written one cycle after a pick, so the group in the word
            // stage is judged on the row after that word.
            wire [2:0] next_row;
            wire [2:0] rows_ahead;
            wire       room;

            assign next_row = pos_row + {2'd0, word_here & word_cross};
            assign rows_ahead = cursor_rows - pos_row;
            assign room = (rows_ahead < SLOT_COUNT) | ((rows_ahead == SLOT_COUNT) & pos_tail & (cursor_seq < pos_seq));

            assign ready_out[g] = running & (landed != next_row) & ~group_reset[g];

            // Refill readiness is registered, with the blocks after a pick folded in, so that only
            // flops feed the arbiter. A group waits a cycle after each read, and a one-member group
            // two cycles, until its read pointer is written. In the cycle after a pick the cursor
            // still names the member just read, so the looked-up successor is judged instead.
            reg  fill_ok;
            wire next_data;

            assign next_data = issue_here ? issue_next_data : has_data[cursor_member];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    fill_ok <= 1'b0;
                else
                    fill_ok <= running & ~drain & ~late & ~group_reset[g] & mirror_live & room & next_data & ~fill_here & ~((count == 6'd1) & issue_here);
            end

            // The read pointer of a member that joined one word short of its frame lies one word
            // ahead of its write pointer, where the pointers would show data. The refill therefore
            // waits until the scanner has seen every member once without such a member.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    late <= 1'b0;
                else if (!running)
                    late <= 1'b0;
                else if (finish_commit)
                    late <= walk_late;
                else if (late_clear)
                    late <= 1'b0;
            end

            assign late_all[g] = late;

            assign ready_fill[g] = fill_ok;
            assign drained[g] = drain & (landed == pos_row) & pos_start & (frame[3:0] == 4'd8) & ~word_here;

            // requests to the engine
            assign commit_due[g] = ~group_reset[g] & ((~running & (pend | take) & ~refused) | (running & drain & drained[g]));

            // stop conditions
            // A drift flag measured against a frame that has just changed is not used.
            wire scan_fail;
            wire stop_now;
            wire loa_now;

            // A short frame shifts every later frame of a running group and the start of an older
            // target frame of a waiting one, so both stop and align again on whole frames.
            assign scan_fail = scan_here & (scan_lost | scan_overrun | (waiting & ~moved & scan_drift));
            assign stop_now = group_reset[g] | (live & scan_fail) | (live & ~mirror_live) | (live & frame_cut);
            assign loa_now = live & (scan_fail | ~mirror_live | frame_cut);

            // START POINT
            // A waiting group starts at the end of a full scanner round in which every member had D
            // words of F or was in a newer frame that still holds the start of F. The same round has
            // set every read pointer and the group's position, and its list must be built by then.
            reg  wait_ok;
            reg  wait_armed;
            wire wait_ok_now;
            wire wait_armed_now;
            wire start_now;

            assign wait_ok_now = (round_first | wait_ok) & ~(scan_here & (scan_short | scan_unclear));
            assign wait_armed_now = (round_first | wait_armed) & ~moved & waiting & ~group_reset[g] & ~pend & ~take & ~listing;
            assign start_now = round_last & wait_armed_now & wait_ok_now;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wait_ok <= 1'b0;
                    wait_armed <= 1'b0;
                end else begin
                    wait_ok <= wait_ok_now;
                    wait_armed <= wait_armed_now;
                end
            end

            // state
            reg [1:0] state_next;
            reg [5:0] count_next;

            always @(*) begin
                state_next = state;
                count_next = count;
                if (finish_commit) begin
                    count_next = walk_members;
                    if (!(job_running && running && commit_ok))
                        state_next = ST_ALIGN;
                end
                if (align_go)
                    state_next = ST_WAIT;
                if (start_now)
                    state_next = ST_RUN;
                if (((state_next == ST_WAIT) || (state_next == ST_RUN)) && stop_now)
                    state_next = ST_ALIGN;
                if (count_next == 6'd0)
                    state_next = ST_IDLE;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state <= ST_IDLE;
                    count <= 6'd0;
                    bad <= 1'b0;
                    listing <= 1'b0;
                end else begin
                    state <= state_next;
                    count <= count_next;
                    if (finish_commit)
                        bad <= ~job_seq_ok;
                    if (finish_commit)
                        listing <= job_listed;
                    else if (list_done)
                        listing <= 1'b0;
                end
            end

            // commit request, sampling and drain
            wire boundary;
            wire due_now;

            assign boundary = fill_here & cursor_frame_end & (cursor_mfi1 == 4'd7);
            assign due_now = pend | commit_set[g] | lcas_mode[g];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pend <= 1'b0;
                    take <= 1'b0;
                    drain <= 1'b0;
                end else if (engine_refuse && job_here) begin
                    pend <= pend | take | commit_set[g];
                    take <= 1'b0;
                    drain <= 1'b0;
                end else if (engine_check_commit && job_here && !running) begin
                    pend <= 1'b0;
                    take <= 1'b1;
                end else if (boundary && due_now && !group_reset[g]) begin
                    pend <= 1'b0;
                    take <= pend | commit_set[g];
                    drain <= 1'b1;
                end else begin
                    pend <= pend | commit_set[g];
                    if (finish_commit)
                        take <= 1'b0;
                    if (finish_commit && !(job_running && running && commit_ok))
                        drain <= 1'b0;
                    if (list_done)
                        drain <= 1'b0;
                    if (stop_now && live)
                        drain <= 1'b0;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    refused <= 1'b0;
                else if (engine_refuse && job_here)
                    refused <= ~(table_changed | check_changed);
                else if (engine_finish | table_changed)
                    refused <= 1'b0;
            end

            // events
            wire engine_loa;

            assign engine_loa = finish_commit & (walk_members != 6'd0) & (~job_seq_ok | (job_running & running & walk_failed));
            assign loa_now_all[g] = loa_now | engine_loa;
            assign ovr_now_all[g] = scan_here & scan_overrun;
            assign refuse_now_all[g] = job_here & engine_refuse;

            assign state_all[2*g +: 2] = state;
            assign count_all[6*g +: 6] = count;
            assign frame_all[12*g +: 12] = frame;
            assign pend_all[g] = pend;
            assign take_all[g] = take;
            assign pos_byte_all[10*g +: 10] = pos_byte;
            assign pos_seq_all[6*g +: 6] = pos_seq;
            assign pos_member_all[6*g +: 6] = pos_member;
            assign pos_row_all[3*g +: 3] = pos_row;
            assign pos_cross_all[g] = pos_cross;
            assign cursor_member_all[6*g +: 6] = cursor_member;
            assign cursor_slot_all[2*g +: 2] = cursor_slot;
            assign cursor_row_end_all[g] = cursor_row_end;
        end
    endgenerate

    // CHECKS
    // A member's buffer may be loaded again only after every read of it that was on its way when
    // the buffer was emptied has landed. Each read in the delay line carries a flag that is set
    // when its member is cleared under it, and no new read of that member may be issued while a
    // flagged one is still on its way. The flags exist only for this check.
    reg  [5:1] flight_stale;           // pipe_member[0..3], fill stage
    wire [4:0] flight_cleared;         // issue stage, pipe_member[0..3]

    assign flight_cleared[0] = issue_valid & clear_valid & (clear_member == issue_member);
    assign flight_cleared[1] = pipe_valid[0] & clear_valid & (clear_member == pipe_member[0]);
    assign flight_cleared[2] = pipe_valid[1] & clear_valid & (clear_member == pipe_member[1]);
    assign flight_cleared[3] = pipe_valid[2] & clear_valid & (clear_member == pipe_member[2]);
    assign flight_cleared[4] = pipe_valid[3] & clear_valid & (clear_member == pipe_member[3]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            flight_stale <= 5'd0;
        else
            flight_stale <= {flight_stale[4:1], 1'b0} | flight_cleared;
    end

    wire stale_ahead;

    assign stale_ahead = (pipe_valid[0] & flight_stale[1] & (pipe_member[0] == issue_member))
                       | (pipe_valid[1] & flight_stale[2] & (pipe_member[1] == issue_member))
                       | (pipe_valid[2] & flight_stale[3] & (pipe_member[2] == issue_member))
                       | (pipe_valid[3] & flight_stale[4] & (pipe_member[3] == issue_member))
                       | (fill_valid & flight_stale[5] & (fill_member == issue_member));

    reload_after_landing: assert property (@(posedge clk) disable iff (!rst_n) !(issue_valid && stale_ahead));

    // HOST STATUS AND EVENTS
    assign commit_pending = pend_all | take_all;
    assign grp_status = {state_all[2*grp_rd +: 2], count_all[6*grp_rd +: 6], frame_all[12*grp_rd +: 12]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loa_event <= 16'd0;
            ovr_event <= 16'd0;
            commit_refused <= 16'd0;
        end else begin
            loa_event <= loa_now_all;
            ovr_event <= ovr_now_all;
            commit_refused <= refuse_now_all;
        end
    end

endmodule
