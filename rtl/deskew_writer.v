// Member write pointers and per-bank write queues in front of the deskew banks.
module deskew_writer (
    input          clk,
    input          rst_n,
    input          in_valid,
    input  [5:0]   in_member,
    input  [63:0]  in_data,
    input          in_first,
    input          in_after_short,
    input          in_last,
    output         in_ready,
    input  [47:0]  locked,
    input  [575:0] frame_mfi,
    output [7:0]   wr_valid,
    output [87:0]  wr_addr,
    output [511:0] wr_data,
    input  [7:0]   wr_accept,
    input          rd_valid,              // bank reads, seen only by the ordering check
    input  [2:0]   rd_bank,
    input  [10:0]  rd_addr,
    output reg         ev_valid,
    output reg [5:0]   ev_member,
    output reg [8:0]   ev_addr,
    output reg         ev_first,
    output reg         ev_after_short,
    output reg         ev_mfi_valid,
    output reg [11:0]  ev_mfi
);

    // WRITE POINTER
    // Each member owns a 341-word region of its bank at slot x 341. The corner
    // turn sends every block as one word of each member, 0 to 47 in order, so
    // all 48 write pointers are equal to one block pointer that steps after
    // member 47.
    reg  [8:0] in_pointer;
    wire       push;
    wire [7:0] queue_full;

    assign in_ready = ~queue_full[in_member[2:0]];
    assign push     = in_valid & in_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_pointer <= 9'd0;
        else if (push & (in_member == 6'd47))
            in_pointer <= (in_pointer == 9'd340) ? 9'd0 : in_pointer + 9'd1;
    end

    // BANK QUEUES
    wire [7:0]   grant;
    wire [7:0]   request;
    wire [215:0] head_event;                  // {after short, slot, pointer, first, locked, mfi} per bank

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_queue
            localparam [2:0] BANK_CODE = bank;

            reg  [1:0]  head;
            reg  [1:0]  head_copy;            // head for the tag select
            reg  [1:0]  tail;
            reg  [2:0]  count;
            wire        bank_push;
            wire        bank_pop;

            // No reset, because only entries below count are read.
            reg  [63:0] entry_data [0:3];
            reg  [12:0] entry_tag [0:3];      // {slot, pointer, first}
            reg         entry_short [0:3];
            wire [63:0] head_data;
            wire [12:0] head_tag;
            wire        head_short;
            wire [2:0]  head_slot;
            wire [8:0]  head_pointer;

            assign bank_push = push & (in_member[2:0] == BANK_CODE);
            assign bank_pop  = grant[bank];

            always @(posedge clk) begin
                if (bank_push) begin
                    entry_data[tail]  <= in_data;
                    entry_tag[tail]   <= {in_member[5:3], in_pointer, in_first};
                    entry_short[tail] <= in_after_short;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    head  <= 2'd0;
                    tail  <= 2'd0;
                    count <= 3'd0;
                end else begin
                    if (bank_push)
                        tail <= tail + 2'd1;
                    if (bank_pop)
                        head <= head + 2'd1;
                    if (bank_push & ~bank_pop)
                        count <= count + 3'd1;
                    else if (bank_pop & ~bank_push)
                        count <= count - 3'd1;
                end
            end

            // The copy keeps the 64 data selects of head off the paths from the tag to the bank address
            // and the commit event. It is kept, since synthesis merges equal registers.
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    head_copy <= 2'd0;
                else if (bank_pop)
                    head_copy <= head_copy + 2'd1;
            end

            assign queue_full[bank] = count[2];
            assign request[bank]    = (count != 3'd0) & wr_accept[bank];

            assign head_data    = entry_data[head];
            assign head_tag     = entry_tag[head_copy];
            assign head_short   = entry_short[head_copy];
            assign head_slot    = head_tag[12:10];
            assign head_pointer = head_tag[9:1];

            assign wr_data[bank*64 +: 64] = head_data;
            assign wr_addr[bank*11 +: 11] = head_slot * 11'd341 + {2'd0, head_pointer};

            // Frame record of the head member. A first word leaves its queue
            // within a few cycles, long before the member's lock or MFI can
            // change again (next H4 or frame start), so the record is read here
            // rather than stored with every entry.
            wire [77:0] bank_record;          // {locked, mfi} of slots 0 to 5

            genvar slot;
            for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot
                assign bank_record[slot*13 +: 13] = {locked[slot*8 + bank], frame_mfi[(slot*8 + bank)*12 +: 12]};
            end

            assign head_event[bank*27 +: 27] = {head_short, head_tag, bank_record[head_slot*13 +: 13]};

            // CHECKS
            // A read must never address a word that still waits here, because the bank would
            // return the older word. The sequencer counts a word from its commit event, which
            // leaves with the write, so only an overrun region can break this.
            wire read_here;

            assign read_here = rd_valid & (rd_bank == BANK_CODE);

            genvar place;
            for (place = 0; place < 4; place = place + 1) begin : g_check
                localparam [1:0] PLACE = place;

                wire [1:0]  age;
                wire [12:0] tag;
                wire [10:0] address;

                assign age = PLACE - head;
                assign tag = entry_tag[place];
                assign address = tag[12:10] * 11'd341 + {2'd0, tag[9:1]};

                read_after_commit: assert property (@(posedge clk) disable iff (!rst_n) !(read_here && ({1'b0, age} < count) && (address == rd_addr)));
            end
        end
    endgenerate

    // ROUND ROBIN
    reg  [7:0] priority_mask;                 // banks above the last grant
    wire [7:0] masked;
    wire [7:0] pick_masked;
    wire [7:0] pick_any;

    assign masked      = request & priority_mask;
    assign pick_masked = masked & (~masked + 8'd1);
    assign pick_any    = request & (~request + 8'd1);
    assign grant       = (masked != 8'd0) ? pick_masked : pick_any;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            priority_mask <= 8'hFF;
        else if (request != 8'd0)
            priority_mask <= ~(grant | (grant - 8'd1));
    end

    assign wr_valid = grant;

    // COMMIT EVENT
    // Formed in the cycle the write is issued to its bank and registered here, so that the edge on
    // which the bank registers the write also sends the event towards the sequencer. Registering
    // it at this end keeps the bank choice and the trip across the die in separate cycles.
    reg [26:0] event_fields;
    reg [2:0]  event_bank;
    integer    index;

    always @(*) begin
        event_fields = 27'd0;
        event_bank   = 3'd0;
        for (index = 0; index < 8; index = index + 1) begin
            if (grant[index]) begin
                event_fields = event_fields | head_event[index*27 +: 27];
                event_bank   = event_bank | index[2:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_valid       <= 1'b0;
            ev_member      <= 6'd0;
            ev_addr        <= 9'd0;
            ev_first       <= 1'b0;
            ev_after_short <= 1'b0;
            ev_mfi_valid   <= 1'b0;
            ev_mfi         <= 12'd0;
        end else begin
            ev_valid       <= (request != 8'd0);
            ev_member      <= {event_fields[25:23], event_bank};
            ev_addr        <= event_fields[22:14];
            ev_first       <= event_fields[13];
            ev_after_short <= event_fields[26];
            ev_mfi_valid   <= event_fields[12];
            ev_mfi         <= event_fields[11:0];
        end
    end

endmodule
