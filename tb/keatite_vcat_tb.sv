`timescale 1ns/1ps

module keatite_vcat_tb;

  // PINS

  reg         CLK = 1'b0;
  reg         LCLK = 1'b0;
  reg         SCK = 1'b0;
  reg         SCSN = 1'b1;
  reg         SMOSI = 1'b0;
  reg         RSTN = 1'b0;
  reg         TEST = 1'b0;
  reg         SCAN_EN = 1'b0;
  reg  [31:0] LD = 32'd0;
  reg         LSPE = 1'b0;
  reg         LJ1 = 1'b0;
  wire [31:0] SD;
  wire [3:0]  SGRP;
  wire        SVAL;
  wire        SCLKO;
  wire        SMISO;
  wire        INTN;

  keatite_vcat dut (
    .LD      (LD),
    .LSPE    (LSPE),
    .LJ1     (LJ1),
    .LCLK    (LCLK),
    .SD      (SD),
    .SGRP    (SGRP),
    .SVAL    (SVAL),
    .SCLKO   (SCLKO),
    .SCK     (SCK),
    .SCSN    (SCSN),
    .SMOSI   (SMOSI),
    .SMISO   (SMISO),
    .CLK     (CLK),
    .RSTN    (RSTN),
    .INTN    (INTN),
    .TEST    (TEST),
    .SCAN_EN (SCAN_EN)
  );

  // CONSTANTS

  localparam integer LINE_WORDS = 9720;
  localparam integer ROW_WORDS = 1080;
  localparam integer TOH_WORDS = 36;
  localparam integer SPE_ROW_WORDS = 1044;
  localparam integer SPE_WORDS = 9396;
  localparam integer RSTN_WORD = 80;           // RSTN rises half a cycle before the chip samples word 79
  localparam integer SPI_RSTN_WORD = 420;      // the same in the SPI run, during a write
  localparam integer LINE_RESET_CYCLES = 16;   // the line reset ends this many LCLK cycles after RSTN or its CONTROL write
  localparam integer NEVER = 32'h3FFF_FFFF;
  localparam real    CLK_HALF = 5.714;         // the specification's 11.428 ns
  localparam real    LCLK_HALF = 6.43;
  localparam real    LCLK_PERIOD = 12.86;
  localparam real    SCK_HALF = 50.0;
  localparam real    SPI_EDGE40 = 3950.0;      // 40th rising SCK edge after SCSN falls
  localparam integer WRITE_CYCLES = 8;         // a write takes effect within this many CLK cycles
  localparam integer START_CYCLES = 400;       // first word after the start point
  localparam integer SHARE_CYCLES = 120;       // added for each other group starting or committing with it
  localparam integer WRITE_PATH_WORDS = 2;     // member words the line may run ahead of the start point
  localparam integer COMMIT_CYCLES = 120;      // a stopped group's commit with another one ahead
  localparam integer QUEUE_STEP_CYCLES = 51;   // stopped commits queued by one write, one after the other
  localparam integer QUEUE_CHECK_CYCLES = 2;   // refusal check, after the request reaches the sequencer
  localparam integer QUEUE_WALK_CYCLES = 48;
  localparam integer QUEUE_MARGIN_CYCLES = 16; // slack of a write placed against such a queue
  localparam integer WALK_STOP_CYCLES = 20;    // a write placed in a boundary commit, after the boundary frame's last word
  localparam integer STALL_CYCLES = 4000;
  localparam integer REGION_WORDS = 341;
  localparam integer OVERRUN_SLACK_WORDS = 4;   // prefetch and write path between the line, the pointers and the output
  localparam integer OVERRUN_WORDS = 256;       // words taken unchecked before the group must have stopped
  localparam integer WINDOW_CYCLES = 10000;

  localparam [3:0] CTRL_FIXED = 4'b0000;
  localparam [3:0] CTRL_ADD = 4'b0001;
  localparam [3:0] CTRL_NORM = 4'b0010;
  localparam [3:0] CTRL_EOS = 4'b0011;
  localparam [3:0] CTRL_IDLE = 4'b0101;

  localparam integer SB_OFF = 0;
  localparam integer SB_START = 1;
  localparam integer SB_RUN = 2;
  localparam integer SB_DRAIN = 3;

  localparam integer STATE_IDLE = 0;
  localparam integer STATE_ALIGN = 1;
  localparam integer STATE_WAIT = 2;
  localparam integer STATE_RUN = 3;

  localparam [14:0] REG_ID = 15'h000;
  localparam [14:0] REG_VERSION = 15'h001;
  localparam [14:0] REG_CONTROL = 15'h002;
  localparam [14:0] REG_START_DEPTH = 15'h003;
  localparam [14:0] REG_GROUP_RESET = 15'h004;
  localparam [14:0] REG_LCAS_MODE = 15'h005;
  localparam [14:0] REG_COMMIT = 15'h006;
  localparam [14:0] REG_COMMIT_REFUSED = 15'h007;
  localparam [14:0] REG_INT_STATUS = 15'h008;
  localparam [14:0] REG_INT_ENABLE = 15'h009;
  localparam [14:0] REG_FIFO_STATUS = 15'h00A;
  localparam [14:0] REG_LOCK = 15'h010;
  localparam [14:0] REG_LOM = 15'h014;
  localparam [14:0] REG_CRC = 15'h018;
  localparam [14:0] REG_SQC = 15'h01C;
  localparam [14:0] REG_GROUP_LOA = 15'h020;
  localparam [14:0] REG_GROUP_OVR = 15'h021;
  localparam [14:0] REG_GROUP_STATUS = 15'h040;
  localparam [14:0] REG_GROUP_FRAME = 15'h050;
  localparam [14:0] REG_SHADOW = 15'h080;
  localparam [14:0] REG_ACTIVE = 15'h0C0;
  localparam [14:0] REG_MEMBER_MFI = 15'h100;
  localparam [14:0] REG_MEMBER_RX = 15'h140;

  // RUN CONTROL

  // loop bounds kept in variables so that Verilator does not unroll the model loops
  integer member_total = 48;
  integer group_total = 16;

  string  test_name = "";
  real    clk_period = 11.428;
  integer errors = 0;
  integer cycle = 0;
  integer reset_cycles = 0;
  reg     sclko_failed = 1'b0;
  reg     idle_failed = 1'b0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL %s at %0.3f us: %s", test_name, $realtime / 1000.0, text);
    if (errors == 8) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("%10.3f us  %s", $realtime / 1000.0, text);
  endtask

  // A delay computed at run time makes Verilator copy the design's registers into shadow
  // variables in its active region, which made every run two to three times slower. Every delay
  // in the bench is therefore a constant, and a computed wait is made of constant steps of 1 ps
  // to 1 us.
  task automatic wait_ns(input real span);
    longint ps;
    ps = longint'(span * 1000.0);
    repeat (ps / 1000000) #(1000.0);
    repeat (ps / 100000 % 10) #(100.0);
    repeat (ps / 10000 % 10) #(10.0);
    repeat (ps / 1000 % 10) #(1.0);
    repeat (ps / 100 % 10) #(0.1);
    repeat (ps / 10 % 10) #(0.01);
    repeat (ps % 10) #(0.001);
  endtask

  // CLOCKS

  initial begin : core_clock
    forever begin
      #(CLK_HALF);
      CLK = ~CLK;
    end
  end

  always begin : line_clock
    #(LCLK_HALF);
    LCLK = ~LCLK;
  end

  // SCLKO is CLK forwarded, so it must equal CLK whenever the line clock samples it.
  always @(posedge LCLK) begin
    if (cycle > 4 && SCLKO !== CLK && !sclko_failed) begin
      sclko_failed = 1'b1;
      fail("SCLKO does not follow CLK");
    end
  end

  // PAYLOAD AND CONTROL PACKET RULES

  function automatic [7:0] payload_byte(input integer member, input integer mfi, input integer index);
    reg [31:0] x;
    reg [31:0] h;
    begin
      x = (member << 22) | ((mfi & 4095) << 10) | index;
      h = x * 32'h9E3779B1;
      payload_byte = h[31:24];
    end
  endfunction

  // member sources, MFI = line frame + offset
  integer   mfi_offset [0:47];
  integer   mfi_now [0:47];
  integer   bad_h4_first [0:47];
  integer   bad_h4_last [0:47];
  integer   bad_crc_tag [0:47];
  integer   change_tag [0:47];              // first packet tag with the new fields
  reg [3:0] ctrl_old [0:47];
  reg [3:0] ctrl_new [0:47];
  reg [7:0] sq_old [0:47];
  reg [7:0] sq_new [0:47];

  function automatic reg packet_is_new(input integer member, input integer tag);
    packet_is_new = (change_tag[member] >= 0) && (((tag - change_tag[member]) & 255) < 128);
  endfunction

  function automatic [3:0] packet_ctrl(input integer member, input integer tag);
    packet_ctrl = packet_is_new(member, tag) ? ctrl_new[member] : ctrl_old[member];
  endfunction

  function automatic [7:0] packet_sq(input integer member, input integer tag);
    packet_sq = packet_is_new(member, tag) ? sq_new[member] : sq_old[member];
  endfunction

  // CRC-8 x^8 + x^2 + x + 1 over the nibbles at MFI1 8 to 15 and 0 to 5
  function automatic [7:0] packet_crc(input integer member, input integer tag);
    reg [55:0] bits;
    reg [7:0]  crc;
    reg [7:0]  tag_bits;
    reg        feedback;
    integer    i;
    begin
      tag_bits = tag[7:0];
      bits = {24'h000000, packet_sq(member, tag), tag_bits, packet_ctrl(member, tag), 12'h000};
      crc = 8'h00;
      for (i = 55; i >= 0; i = i - 1) begin
        feedback = crc[7] ^ bits[i];
        crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
      packet_crc = crc;
    end
  endfunction

  // LINE SOURCE

  reg     line_enable = 1'b1;
  integer first_j1 = 200;                   // line word of the first J1 group
  integer spe_offset = 0;                   // J1 position among the SPE words of a line frame
  integer line_word = 0;
  integer line_pos = 0;
  integer line_frame = -1;                  // counted at every J1 group
  integer payload_bytes = 0;                // bytes of the current frame sent to each member
  integer depth_words = 32;
  real    depth_time [0:15];                // earliest start point, D words of the frame sent
  integer depth_frame [0:15];
  real    limit_time [0:15];                // latest start point
  integer limit_frame [0:15];
  reg [15:0] share_mask [0:15];              // groups that start or commit at the frame's start point
  integer share_frame [0:15];
  event   line_tick;                        // every payload column and every J1 group
  event   start_limit;
  reg     bus_j1 = 1'b0;                    // the word on the bus begins a J1 group

  function automatic integer j1_word(input integer frame);
    j1_word = first_j1 + frame * LINE_WORDS;
  endfunction

  // returns on the falling LCLK edge while word p - 1 is on the bus
  task automatic wait_word(input integer p);
    while (line_word < p)
      @(negedge LCLK);
  endtask

  function automatic [7:0] h4_byte(input integer member);
    integer   mfi;
    integer   tag;
    reg [3:0] phase;
    reg [3:0] nibble;
    reg [7:0] crc;
    reg [7:0] sq;
    begin
      mfi = mfi_now[member] & 4095;
      phase = mfi[3:0];
      tag = mfi >> 4;
      nibble = 4'h0;
      case (phase)
        4'd0: nibble = tag[7:4];
        4'd1: nibble = tag[3:0];
        4'd2: nibble = packet_ctrl(member, tag);
        4'd6, 4'd7: begin
          crc = packet_crc(member, tag);
          if (bad_crc_tag[member] == tag)
            crc = crc ^ 8'h81;
          nibble = (phase == 4'd6) ? crc[7:4] : crc[3:0];
        end
        4'd14, 4'd15: begin
          sq = packet_sq(member, (tag + 1) & 255);
          nibble = (phase == 4'd14) ? sq[7:4] : sq[3:0];
        end
        default: nibble = 4'h0;
      endcase
      if (line_frame >= bad_h4_first[member] && line_frame <= bad_h4_last[member])
        phase = phase + 4'd5;
      h4_byte = {nibble, phase};
    end
  endfunction

  // POH bytes other than H4 and the fixed stuff carry hash values outside the payload index range
  function automatic [7:0] member_byte(input integer member, input integer spe_row, input integer spe_column);
    integer index;
    begin
      if (spe_column == 0) begin
        if (spe_row == 0)
          member_byte = 8'h4A;
        else if (spe_row == 5)
          member_byte = h4_byte(member);
        else
          member_byte = payload_byte(member, mfi_now[member], 760 + spe_row);
      end else if (spe_column == 29 || spe_column == 58) begin
        member_byte = payload_byte(member, mfi_now[member], 780 + 2 * spe_row + (spe_column == 58 ? 1 : 0));
      end else begin
        index = spe_row * 84 + spe_column - 1;
        if (spe_column > 29)
          index = index - 1;
        if (spe_column > 58)
          index = index - 1;
        member_byte = payload_byte(member, mfi_now[member], index);
      end
    end
  endfunction

  // SPE gaps: a run can move LSPE-low words from the overhead into every SPE row, GAP_WORDS
  // before each of the row's SPE words in gap_word, so that the line FIFO pauses at every
  // value of its write pointer modulo 4.
  localparam integer GAP_WORDS = 4;
  integer gap_count = 0;
  integer gap_word [0:3];

  function automatic integer toh_words();
    toh_words = TOH_WORDS - GAP_WORDS * gap_count;
  endfunction

  // SPE word of the row at a line column, or -1 for an LSPE-low word
  function automatic integer row_spe_word(input integer column);
    integer k;
    integer t;
    reg     found;
    t = column - toh_words();
    row_spe_word = -1;
    found = t < 0;
    for (k = 0; k < gap_count && !found; k = k + 1) begin
      if (t < gap_word[k] + GAP_WORDS * k) begin
        row_spe_word = t - GAP_WORDS * k;
        found = 1'b1;
      end else if (t < gap_word[k] + GAP_WORDS * (k + 1)) begin
        found = 1'b1;
      end
    end
    if (!found)
      row_spe_word = t - GAP_WORDS * gap_count;
  endfunction

  function automatic integer spe_column_of(input integer word);
    integer k;
    spe_column_of = toh_words() + word;
    for (k = 0; k < gap_count; k = k + 1)
      if (word >= gap_word[k])
        spe_column_of = spe_column_of + GAP_WORDS;
  endfunction

  // A frame cut short: the J1 group of the next frame comes after cut_words SPE words of line
  // frame cut_frame, as a pointer jump with new data flag gives it, and the line goes on from
  // there. LJ1 is low on the word before it, so that a cut inside the J1 group of cut_frame still
  // shows as a second group. A loss of signal: LSPE is low from SPE word loss_from to loss_to,
  // counted from the J1 group of line frame loss_frame, while the far end goes on, and the J1
  // group after it comes where it always does. loss_to may lie in a later frame.
  integer cut_frame = NEVER;
  integer cut_words = 1051;
  integer loss_frame = NEVER;
  integer loss_from = 0;
  integer loss_to = 0;
  integer loss_end_cycle = 0;               // CLK cycle of the last word lost
  integer chip_words = 0;                   // SPE words taken since the chip's own frame start

  task automatic gaps_setup();
    gap_count = 4;
    gap_word[0] = 301;
    gap_word[1] = 502;
    gap_word[2] = 663;
    gap_word[3] = 904;
  endtask

  task automatic line_setup(input integer offset);
    integer j1_position;
    spe_offset = offset;
    j1_position = (offset / SPE_ROW_WORDS) * ROW_WORDS + spe_column_of(offset % SPE_ROW_WORDS);
    line_pos = (j1_position - first_j1 + 10 * LINE_WORDS) % LINE_WORDS;
  endtask

  task automatic member_frame_start();
    integer m;
    line_frame = line_frame + 1;
    payload_bytes = 0;
    for (m = 0; m < member_total; m = m + 1)
      mfi_now[m] = line_frame + mfi_offset[m];
  endtask

  // The chip starts a frame at every J1 group it sees and, without one, after 9,396 SPE words.
  // A loss over a J1 group therefore leaves the chip's frame count behind the far end's.
  task automatic chip_frame_word(input reg j1, input reg lost);
    if (lost)
      return;
    if (j1 || chip_words == SPE_WORDS) begin
      lock_frame_start();
      chip_words = 0;
    end
    chip_words = chip_words + 1;
  endtask

  // LINE RESET MODEL

  // A CONTROL write takes effect anywhere from the 40th SCK edge to 8 CLK cycles later, so the
  // line side is followed from both ends of that window. The bench places every release so that
  // both give the same first J1 group.
  reg     line_reset_early = 1'b0;
  reg     line_reset_late = 1'b0;
  integer count_early = 0;                  // LCLK edges since the line reset sources went low
  integer count_late = 0;
  reg     spe_early = 1'b0;                 // an SPE word without LJ1 taken since the reset ended
  reg     spe_late = 1'b0;
  reg     line_observed = 1'b0;             // a J1 group has been taken since the last reset

  // the word on the bus as the chip samples it at this edge
  task automatic line_sample();
    reg taken_early;
    reg taken_late;
    reg first_early;
    reg first_late;
    if (!RSTN || line_reset_early)
      count_early = 0;
    else if (count_early <= LINE_RESET_CYCLES)
      count_early = count_early + 1;
    if (!RSTN || line_reset_late)
      count_late = 0;
    else if (count_late <= LINE_RESET_CYCLES)
      count_late = count_late + 1;
    taken_early = count_early > LINE_RESET_CYCLES;
    taken_late = count_late > LINE_RESET_CYCLES;
    if (bus_j1 && !line_observed) begin
      first_early = taken_early && spe_early;
      first_late = taken_late && spe_late;
      if (first_early != first_late)
        fail($sformatf("bench: the J1 group of line frame %0d falls where the end of the line reset leaves it open", line_frame));
      line_observed = first_late;
      if (first_late)
        note($sformatf("line frame %0d is the first taken after the reset", line_frame));
    end
    spe_early = taken_early && (spe_early || (LSPE && !LJ1));
    spe_late = taken_late && (spe_late || (LSPE && !LJ1));
  endtask

  always @(posedge LCLK) begin : line_source
    integer    row;
    integer    column;
    integer    position;
    integer    quad;
    integer    spe_column;
    integer    spe_row;
    integer    lane;
    integer    word;
    reg [7:0]  lanes [0:3];
    reg        lost;
    integer    since;
    line_sample();
    bus_j1 = 1'b0;
    row = line_pos / ROW_WORDS;
    column = line_pos % ROW_WORDS;
    word = row_spe_word(column);
    if (!line_enable) begin
      LSPE <= 1'b0;
      LJ1 <= 1'b0;
      LD <= 32'd0;
    end else if (word < 0) begin
      LSPE <= 1'b0;
      LJ1 <= 1'b0;
      if (row == 0 && column < 12)
        LD <= 32'hF6F6F6F6;
      else if (row == 0 && column < 24)
        LD <= 32'h28282828;
      else
        LD <= 32'd0;
    end else begin
      position = row * SPE_ROW_WORDS + word - spe_offset;
      if (position < 0)
        position = position + SPE_WORDS;
      if (line_frame == cut_frame && position == cut_words) begin
        spe_offset = (spe_offset + cut_words) % SPE_WORDS;
        position = 0;
        frame_cut(0);
      end
      if (position == 0)
        member_frame_start();
      since = (line_frame >= loss_frame) ? (line_frame - loss_frame) * SPE_WORDS + position : -1;
      lost = since >= loss_from && since < loss_to;
      if (lost && since == loss_from)
        frame_cut((loss_to - 1) / SPE_WORDS);
      if (lost)
        loss_end_cycle = cycle;
      chip_frame_word(position == 0, lost);
      quad = position % 12;
      spe_column = (position / 12) % 87;
      spe_row = position / SPE_ROW_WORDS;
      for (lane = 0; lane < 4; lane = lane + 1)
        lanes[lane] = member_byte(4 * quad + lane, spe_row, spe_column);
      if (spe_row == 5 && spe_column == 0 && !lost) begin
        for (lane = 0; lane < 4; lane = lane + 1)
          h4_observed(4 * quad + lane, lanes[lane]);
      end
      if (spe_column != 0 && spe_column != 29 && spe_column != 58 && quad == 11) begin
        payload_bytes = payload_bytes + 1;
        if (payload_bytes == 8 * depth_words) begin
          depth_time[line_frame & 15] = $realtime;
          depth_frame[line_frame & 15] = line_frame;
          share_open(line_frame);
        end
        if (payload_bytes == 8 * (depth_words + WRITE_PATH_WORDS)) begin
          limit_time[line_frame & 15] = $realtime + LCLK_PERIOD;
          limit_frame[line_frame & 15] = line_frame;
          -> start_limit;
        end
        -> line_tick;
      end
      if (position == 0)
        -> line_tick;
      bus_j1 = (position == 0);
      LSPE <= !lost;
      LJ1 <= !lost && position < 12 && !(line_frame == cut_frame && position == cut_words - 1);
      LD <= lost ? 32'd0 : {lanes[0], lanes[1], lanes[2], lanes[3]};
    end
    line_pos = (line_pos + 1) % LINE_WORDS;
    line_word = line_word + 1;
  end

  // TRACKER MODEL

  reg     lock_state [0:47];
  integer lock_expect [0:47];
  integer lock_misses [0:47];
  integer last_phase [0:47];
  integer usable_mfi [0:47];                // first frame whose J1 came while locked
  integer h4_clean [0:47];                  // H4 bytes in a row seen with a true MFI1
  integer good_tag [0:47];                  // tag of the latest good packet
  integer rx_sq [0:47];
  integer rx_ctrl [0:47];

  // expected alarms, and those left open by a partial first packet after a reset
  reg     expect_lom [0:47];
  reg     expect_crc [0:47];
  reg     expect_sqc [0:47];
  reg     crc_ignore [0:47];
  reg     sqc_ignore [0:47];
  reg     expect_loa [0:15];
  reg     loa_ignore [0:15];
  reg     expect_refused [0:15];
  reg     expect_ovr [0:15];
  reg [15:0] int_enable = 16'h0000;

  task automatic lock_clear();
    integer m;
    for (m = 0; m < member_total; m = m + 1) begin
      lock_state[m] = 1'b0;
      lock_expect[m] = 0;
      lock_misses[m] = 0;
      last_phase[m] = -1;
      usable_mfi[m] = NEVER;
      h4_clean[m] = 0;
      good_tag[m] = -1;
      rx_sq[m] = -1;
      rx_ctrl[m] = 0;
    end
  endtask

  // the expected MFI of a locked member advances at every frame start, so a frame cut before its
  // H4 costs no lock
  task automatic lock_frame_start();
    integer m;
    for (m = 0; m < member_total; m = m + 1)
      if (lock_state[m])
        lock_expect[m] = (lock_expect[m] + 1) & 4095;
  endtask

  task automatic h4_observed(input integer m, input [7:0] h4);
    integer true_phase;
    integer tag;
    integer sq;
    if (!line_observed)
      return;
    if (line_frame >= bad_h4_first[m] && line_frame <= bad_h4_last[m])
      h4_clean[m] = 0;
    else
      h4_clean[m] = h4_clean[m] + 1;

    // lock
    if (!lock_state[m]) begin
      if (h4[3:0] == 4'd1 && last_phase[m] == 0) begin
        lock_state[m] = 1'b1;
        lock_expect[m] = mfi_now[m] & 4095;
        lock_misses[m] = 0;
        usable_mfi[m] = mfi_now[m] + 1;
      end
    end else begin
      if (h4[3:0] != (lock_expect[m] & 15)) begin
        lock_misses[m] = lock_misses[m] + 1;
        if (lock_misses[m] == 3) begin
          lock_state[m] = 1'b0;
          usable_mfi[m] = NEVER;
          member_lost(m);
        end
      end else begin
        lock_misses[m] = 0;
      end
    end
    last_phase[m] = h4[3:0];

    // received fields and packets
    true_phase = mfi_now[m] & 15;
    tag = (mfi_now[m] & 4095) >> 4;
    if (h4_clean[m] > 0) begin
      if (true_phase == 2)
        rx_ctrl[m] = packet_ctrl(m, tag);
      if (true_phase == 15) begin
        sq = packet_sq(m, (tag + 1) & 255);
        if (h4_clean[m] < 2 || rx_sq[m] < 0)
          sqc_ignore[m] = 1'b1;
        else if (sq != rx_sq[m])
          expect_sqc[m] = 1'b1;
        if (h4_clean[m] >= 2)
          rx_sq[m] = sq;
      end
      if (true_phase == 7 && lock_state[m]) begin
        if (h4_clean[m] < 16)
          crc_ignore[m] = 1'b1;
        else if (bad_crc_tag[m] == tag)
          expect_crc[m] = 1'b1;
        else begin
          good_tag[m] = tag;
          tables_changed();
        end
      end
    end
  endtask

  // HOST TABLE MODEL

  reg     shadow_enable [0:47];
  integer shadow_group [0:47];
  integer shadow_seq [0:47];
  reg     active_enable [0:47];
  integer active_group [0:47];
  integer active_seq [0:47];
  reg     commit_joined [0:47];
  reg     commit_pending [0:15];
  reg     refused_wait [0:15];              // refused, waits for another group's commit
  real    commit_time [0:15];               // last commit or refusal the model applied
  reg     queue_open = 1'b0;                // stopped commits written, not yet applied by the model
  reg [15:0] queue_mask = 16'h0000;
  real    queue_edge40 = 0.0;
  reg     lcas_mode [0:15];

  // SCOREBOARD STATE

  integer sb_mode [0:15];
  integer sb_count [0:15];
  reg     sb_valid [0:15];
  integer sb_member [0:15][0:47];            // sequence number to member
  integer sb_frame [0:15];
  integer sb_word [0:15];
  integer sb_drain [0:15];
  integer sb_drain_end [0:15];              // cycle after which no more drain words are taken
  reg     sb_blind [0:15];                   // drain words are taken without comparison
  integer sb_after [0:15];
  integer sb_last [0:15];
  integer sb_words [0:15];
  integer sb_starts [0:15];
  real    sb_ready [0:15];                   // the group's last commit is done by then
  reg     sb_hold [0:15];
  reg     sb_broken [0:15];
  reg     sb_overdue [0:15];                 // a missed start was reported
  integer aligned_late [0:15];              // line frame in which the group was released or committed after the start point

  // frames that a cut left open, per group
  reg     cut_active [0:15];
  integer cut_first [0:15];                  // first and last group frame with a member's cut frame
  integer cut_last [0:15];
  integer cut_checked [0:15];                // words compared in frames after them
  integer cut_gap [0:15];                    // longest output gap since the cut, outside a loss of signal
  integer cut_begin [0:15];                  // first frame begun again after the cut
  reg     cut_begin_early [0:15];            // begun before its members in that frame had D words of it

  function automatic reg in_group(input integer m, input integer g);
    in_group = active_enable[m] && active_group[m] == g;
  endfunction

  task automatic load_set(input integer g);
    integer m;
    integer s;
    integer count;
    reg     valid;
    reg     seen [0:47];
    count = 0;
    valid = 1'b1;
    for (s = 0; s < member_total; s = s + 1)
      seen[s] = 1'b0;
    for (m = 0; m < member_total; m = m + 1) begin
      if (in_group(m, g)) begin
        count = count + 1;
        if (active_seq[m] >= 48 || seen[active_seq[m]]) begin
          valid = 1'b0;
        end else begin
          seen[active_seq[m]] = 1'b1;
          sb_member[g][active_seq[m]] = m;
        end
      end
    end
    for (s = 0; s < count; s = s + 1)
      if (!seen[s])
        valid = 1'b0;
    sb_count[g] = count;
    sb_valid[g] = valid;
  endtask

  task automatic load_packet(input integer m, input integer tag);
    reg [3:0] ctrl;
    reg [7:0] sq;
    ctrl = packet_ctrl(m, tag);
    sq = packet_sq(m, tag);
    shadow_enable[m] = (ctrl == CTRL_FIXED || ctrl == CTRL_NORM || ctrl == CTRL_EOS) && sq < 48;
    shadow_seq[m] = sq & 63;
  endtask

  // one member's active entry at a commit of group g, from the given shadow entry
  // A member enabled in another group is never touched, and outside LCAS mode a disabled shadow
  // entry names no group.
  task automatic commit_member(input integer g, input reg enable, input integer group, input integer seq,
                               inout reg entry_enable, inout integer entry_group, inout integer entry_seq, output reg joined);
    reg names;
    reg elsewhere;
    joined = 1'b0;
    names = group == g && (enable || lcas_mode[g]);
    elsewhere = entry_enable && entry_group != g;
    if (!elsewhere && (entry_group == g || names)) begin
      joined = names && enable && !(entry_enable && entry_group == g);
      if (!names) begin
        entry_enable = 1'b0;
      end else begin
        entry_enable = enable;
        entry_group = g;
        entry_seq = seq;
      end
    end
  endtask

  // one commit of group g; taken is 0 when it was deferred
  // A refused commit is judged on the entries as the LCAS load leaves them, but the shadow table
  // keeps what the host wrote.
  task automatic commit_group(input integer g, input integer boundary, input integer tag, output integer taken);
    integer m;
    reg     refused;
    reg     entry_enable;
    integer entry_group;
    integer entry_seq;
    reg     joined;
    reg     kept_enable [0:47];
    integer kept_seq [0:47];
    begin
      share_commit(g);
      commit_time[g] = $realtime;
      for (m = 0; m < member_total; m = m + 1) begin
        kept_enable[m] = shadow_enable[m];
        kept_seq[m] = shadow_seq[m];
      end
      if (lcas_mode[g]) begin
        for (m = 0; m < member_total; m = m + 1) begin
          if (shadow_group[m] == g) begin
            if (boundary && good_tag[m] == tag)
              load_packet(m, tag);
            else if (!boundary && good_tag[m] >= 0)
              load_packet(m, good_tag[m]);
          end
        end
      end
      refused = 1'b0;
      for (m = 0; m < member_total; m = m + 1)
        if (shadow_enable[m] && shadow_group[m] == g && !in_group(m, g) && active_enable[m])
          refused = 1'b1;
      if (refused) begin
        for (m = 0; m < member_total; m = m + 1) begin
          shadow_enable[m] = kept_enable[m];
          shadow_seq[m] = kept_seq[m];
        end
        expect_refused[g] = 1'b1;
        refused_wait[g] = 1'b1;
        taken = 0;
      end else begin
        for (m = 0; m < member_total; m = m + 1) begin
          entry_enable = active_enable[m];
          entry_group = active_group[m];
          entry_seq = active_seq[m];
          commit_member(g, shadow_enable[m], shadow_group[m], shadow_seq[m], entry_enable, entry_group, entry_seq, joined);
          active_enable[m] = entry_enable;
          active_group[m] = entry_group;
          active_seq[m] = entry_seq;
          commit_joined[m] = joined;
        end
        commit_pending[g] = 1'b0;
        refused_wait[g] = 1'b0;
        for (m = 0; m < group_total; m = m + 1)
          if (m != g)
            refused_wait[m] = 1'b0;
        taken = 1;
      end
    end
  endtask

  function automatic reg group_stopped(input integer g);
    group_stopped = sb_mode[g] != SB_RUN && sb_mode[g] != SB_DRAIN;
  endfunction

  // a group that becomes ready after the latest start point of the frame must wait for the next one
  task automatic note_alignment(input integer g, input real ready);
    if (limit_frame[line_frame & 15] == line_frame && ready > limit_time[line_frame & 15])
      aligned_late[g] = line_frame;
  endtask

  task automatic settle_stopped(input integer g);
    load_set(g);
    sb_ready[g] = $realtime + COMMIT_CYCLES * clk_period;
    sb_overdue[g] = 1'b0;
    if (sb_count[g] == 0) begin
      sb_mode[g] = SB_OFF;
    end else if (!sb_valid[g]) begin
      sb_mode[g] = SB_OFF;
      expect_loa[g] = 1'b1;
    end else begin
      sb_mode[g] = SB_START;
    end
  endtask

  task automatic commit_stopped(input integer g);
    integer taken;
    if (sb_hold[g])
      return;
    commit_group(g, 0, 0, taken);
    if (taken != 0)
      settle_stopped(g);
  endtask

  // a refused stopped group is tried again after a SHADOW write or a new good packet as well
  task automatic tables_changed();
    integer g;
    for (g = 0; g < group_total; g = g + 1)
      if (refused_wait[g] && group_stopped(g))
        refused_wait[g] = 1'b0;
    retry_due = 1'b1;
  endtask

  task automatic retry_stopped();
    integer pass;
    integer g;
    for (pass = 0; pass < group_total / 4; pass = pass + 1)
      for (g = 0; g < group_total; g = g + 1)
        if (commit_pending[g] && !refused_wait[g] && !sb_hold[g] && group_stopped(g))
          commit_stopped(g);
  endtask

  // A SHADOW write that meets the stopped commits of one COMMIT write, placed by the sequencer's
  // 51 cycles a commit with 16 to spare. The walk starts wherever the member scanner is, so a
  // write in the walk whose outcomes before and after the member's visit differ is a bench error,
  // and so is one that may meet a refusal check that concerns the member.
  task automatic queue_meets_write(input integer m, input reg enable, input integer group, input integer seq);
    integer g;
    integer index;
    integer offset;
    integer check;
    integer walk_end;
    integer taken;
    reg     handles;
    reg     shifted;
    reg     saved_enable;
    integer saved_group;
    integer saved_seq;
    reg     joined;
    queue_open = 1'b0;
    offset = $rtoi((edge40_time - queue_edge40) / clk_period);
    index = 0;
    shifted = 1'b0;
    for (g = 0; g < group_total; g = g + 1) begin
      if (queue_mask[g] && commit_pending[g] && group_stopped(g) && !sb_hold[g]) begin
        check = QUEUE_STEP_CYCLES * index + QUEUE_CHECK_CYCLES;
        walk_end = check + QUEUE_WALK_CYCLES;
        handles = active_group[m] == g || (shadow_enable[m] && shadow_group[m] == g) || (enable && group == g);
        if (offset + QUEUE_MARGIN_CYCLES < check)
          break;
        if (handles && shifted)
          fail($sformatf("bench: a refusal ahead of group %0d in the queue leaves the SHADOW write to member %0d unplaced", g, m));
        if (handles && offset - QUEUE_MARGIN_CYCLES <= check)
          fail($sformatf("bench: the SHADOW write to member %0d may meet the refusal check of group %0d", m, g));

        // the old entry, as after the visit, then the new one, as before it
        saved_enable = active_enable[m];
        saved_group = active_group[m];
        saved_seq = active_seq[m];
        commit_group(g, 0, 0, taken);
        if (taken == 0) begin
          shifted = 1'b1;
        end else begin
          settle_stopped(g);
          if (offset < walk_end + QUEUE_MARGIN_CYCLES) begin
            commit_member(g, enable, group, seq, saved_enable, saved_group, saved_seq, joined);
            if (saved_enable != active_enable[m] || (saved_enable && (saved_group != active_group[m] || saved_seq != active_seq[m])))
              fail($sformatf("bench: the SHADOW write to member %0d in group %0d's walk has two outcomes", m, g));
            note($sformatf("SHADOW write to member %0d meets the walk of group %0d, %0d cycles after the COMMIT write", m, g, offset));
          end
        end
        index = index + 1;
      end
    end
  endtask

  // the read side of a running group enters a frame with MFI1 = 8
  task automatic group_boundary(input integer g);
    integer m;
    integer taken;
    reg     usable;
    reg     holds;
    if (!lcas_mode[g] && !commit_pending[g])
      return;
    commit_group(g, 1, (sb_frame[g] & 4095) >> 4, taken);
    if (taken == 0) begin
      note($sformatf("group %0d commit deferred at frame %03x", g, sb_frame[g] & 4095));
      return;
    end
    load_set(g);
    if (sb_count[g] == 0) begin
      sb_mode[g] = SB_OFF;
    end else if (!sb_valid[g]) begin
      sb_mode[g] = SB_OFF;
      expect_loa[g] = 1'b1;
    end else begin
      // A member whose latest frame is the one before the boundary frame, complete on the line,
      // joins as well, since it holds the start of the boundary frame as soon as that begins.
      usable = 1'b1;
      for (m = 0; m < member_total; m = m + 1) begin
        if (commit_joined[m]) begin
          holds = mfi_now[m] >= sb_frame[g] && mfi_now[m] <= sb_frame[g] + 3;
          if (mfi_now[m] == sb_frame[g] - 1 && payload_bytes == 756)
            holds = 1'b1;
          if (!lock_state[m] || usable_mfi[m] > sb_frame[g] || !holds)
            usable = 1'b0;
        end
      end
      if (!usable) begin
        sb_mode[g] = SB_START;
        sb_ready[g] = $realtime + COMMIT_CYCLES * clk_period;
        sb_overdue[g] = 1'b0;
        expect_loa[g] = 1'b1;
        note($sformatf("group %0d commit at frame %03x adds a member without that frame, group must realign", g, sb_frame[g] & 4095));
      end else begin
        note($sformatf("group %0d commit at frame %03x, %0d members", g, sb_frame[g] & 4095, sb_count[g]));
      end
    end
    retry_due = 1'b1;
  endtask

  task automatic drain(input integer g, input integer words, input integer after);
    sb_blind[g] = 1'b0;
    if (sb_mode[g] == SB_RUN) begin
      sb_mode[g] = SB_DRAIN;
      sb_drain[g] = words;
      sb_drain_end[g] = cycle + 4 * words + 64;
      sb_after[g] = after;
    end else if (sb_mode[g] == SB_DRAIN) begin
      sb_after[g] = after;
    end else if (sb_mode[g] == SB_START && after == SB_OFF) begin
      sb_mode[g] = SB_OFF;
    end
  endtask

  task automatic member_lost(input integer m);
    integer g;
    expect_lom[m] = 1'b1;
    for (g = 0; g < group_total; g = g + 1) begin
      if (in_group(m, g) && sb_mode[g] == SB_RUN) begin
        drain(g, 64, SB_START);
        expect_loa[g] = 1'b1;
      end
    end
  endtask

  // CHECKER

  function automatic [31:0] expected_word(input integer g, input integer frame, input integer word);
    integer   i;
    integer   index;
    reg [31:0] value;
    begin
      value = 32'd0;
      for (i = 0; i < 4; i = i + 1) begin
        index = 4 * word + i;
        value = {value[23:0], payload_byte(sb_member[g][index % sb_count[g]], frame, index / sb_count[g])};
      end
      expected_word = value;
    end
  endfunction

  reg boundary_due = 1'b0;
  reg retry_due = 1'b0;

  real frame_end_time [0:15];                // last word of a frame checked
  integer frame_gap [0:15][0:15];            // cycles before word 0 of a frame, by group and frame mod 16
  integer gap_frame [0:15][0:15];            // the frame whose gap is held there

  task automatic advance(input integer g, input reg boundaries);
    sb_word[g] = sb_word[g] + 1;
    if (sb_word[g] == sb_count[g] * 189) begin
      sb_word[g] = 0;
      sb_frame[g] = sb_frame[g] + 1;
      frame_end_time[g] = $realtime;
      if (boundaries && (sb_frame[g] & 15) == 8)
        boundary_due = 1'b1;
    end
  endtask

  task automatic start_check(input integer g, input [31:0] data);
    integer m;
    integer s;
    integer oldest;
    integer newest;
    integer frame;
    integer other;
    integer matched;
    integer allowance;
    if (sb_hold[g]) begin
      fail($sformatf("group %0d sent %08x while held by GROUP_RESET", g, data));
      sb_broken[g] = 1'b1;
      return;
    end
    if (sb_count[g] == 0 || !sb_valid[g]) begin
      fail($sformatf("group %0d sent %08x without a valid member set", g, data));
      sb_broken[g] = 1'b1;
      return;
    end

    // read frame
    oldest = NEVER;
    newest = -NEVER;
    for (s = 0; s < sb_count[g]; s = s + 1) begin
      m = sb_member[g][s];
      if (mfi_now[m] < oldest)
        oldest = mfi_now[m];
      if (mfi_now[m] > newest)
        newest = mfi_now[m];
    end
    frame = oldest;
    if (data !== expected_word(g, frame, 0)) begin
      matched = NEVER;
      for (other = frame - 4; other <= frame + 4; other = other + 1)
        if (data === expected_word(g, other, 0))
          matched = other;
      if (matched != NEVER)
        fail($sformatf("group %0d started on frame %03x, expected frame %03x (oldest member frame)", g, matched & 4095, frame & 4095));
      else
        fail($sformatf("group %0d first word %08x is not word 0 of frame %03x (expected %08x)", g, data, frame & 4095, expected_word(g, frame, 0)));
      sb_broken[g] = 1'b1;
      return;
    end

    // alignment rule
    if (newest - oldest > 3)
      fail($sformatf("group %0d started with %0d frames between its members", g, newest - oldest));
    for (s = 0; s < sb_count[g]; s = s + 1) begin
      m = sb_member[g][s];
      if (!lock_state[m] || usable_mfi[m] > frame)
        fail($sformatf("group %0d started on frame %03x although member %0d was not locked at its J1", g, frame & 4095, m));
    end
    if (payload_bytes < 8 * depth_words)
      fail($sformatf("group %0d started when only %0d bytes of frame %03x were sent (D = %0d words)", g, payload_bytes, frame & 4095, depth_words));
    if (aligned_late[g] == line_frame)
      fail($sformatf("group %0d started on frame %03x although it was released or committed after the frame's start point", g, frame & 4095));
    share_mark(g);
    allowance = START_CYCLES;
    if (share_count(line_frame) > 1)
      allowance = START_CYCLES + SHARE_CYCLES * (share_count(line_frame) - 1);
    if (limit_frame[line_frame & 15] == line_frame && $realtime > limit_time[line_frame & 15] + allowance * clk_period)
      fail($sformatf("group %0d began frame %03x %0d cycles after its latest start point, %0d allowed with %0d other groups starting or committing",
                     g, frame & 4095, $rtoi(($realtime - limit_time[line_frame & 15]) / clk_period), allowance, share_count(line_frame) - 1));

    sb_mode[g] = SB_RUN;
    sb_overdue[g] = 1'b0;
    sb_frame[g] = frame;
    sb_word[g] = 0;
    sb_starts[g] = sb_starts[g] + 1;
    sb_words[g] = sb_words[g] + 1;
    if (limit_frame[line_frame & 15] == line_frame)
      note($sformatf("group %0d started on frame %03x with %0d members, %0d cycles after the latest start point, %0d allowed",
                     g, frame & 4095, sb_count[g], $rtoi(($realtime - limit_time[line_frame & 15]) / clk_period), allowance));
    else
      note($sformatf("group %0d started on frame %03x with %0d members, %0d bytes into the frame, %0d allowed after the latest start point",
                     g, frame & 4095, sb_count[g], payload_bytes, allowance));
    advance(g, 1'b1);
  endtask

  // OVERRUN
  // Words of a member's region that the line has sent beyond the group's output position. Once
  // the newest member comes within a few words of its 341-word region, a read on its way can
  // return a new word (model finding P3), so the group's words are taken without comparison
  // until it stops, and OVR and LOA are expected.
  function automatic integer region_lead(input integer g);
    integer s;
    integer m;
    integer lead;
    region_lead = 0;
    for (s = 0; s < sb_count[g]; s = s + 1) begin
      m = sb_member[g][s];
      lead = 95 * (mfi_now[m] - sb_frame[g]) + payload_bytes / 8 - (4 * sb_word[g] / sb_count[g]) / 8;
      if (lead > region_lead)
        region_lead = lead;
    end
  endfunction

  // In a run that sets overrun_allowed to 0 every word is compared however far the output falls
  // behind, and the closest approach is kept for the log.
  reg     overrun_allowed = 1'b1;
  integer region_peak [0:15];

  task automatic overrun_expected(input integer g);
    note($sformatf("group %0d frame %03x word %0d: the line is %0d words ahead of the output in a %0d-word region, OVR expected",
                   g, sb_frame[g] & 4095, sb_word[g], region_lead(g), REGION_WORDS));
    drain(g, OVERRUN_WORDS, SB_START);
    sb_blind[g] = 1'b1;
    expect_ovr[g] = 1'b1;
    expect_loa[g] = 1'b1;
    note_alignment(g, $realtime);
  endtask

  // CUT FRAMES
  // A member's frame that the line cut short has no defined content, so a group frame that holds
  // one is taken without comparison. The frames after it must be right again, or the group must
  // stop with LOA and start again. A restart is recognised by its first word, which must be word
  // 0 of a frame from the first open one on, and every word after it is compared. A member aligns
  // again only on frames after its own short one, so a restart on an open frame fails. A group that
  // sends nothing for 4,000 cycles after the cut, and after the end of a loss of signal, is taken
  // as stopped.
  localparam integer CUT_STOP_CYCLES = 300;  // shortest output gap that a stop and a new start can leave

  // span counts the later line frames that a loss of signal reaches into
  task automatic frame_cut(input integer span);
    integer g;
    integer s;
    integer m;
    integer oldest;
    integer newest;
    for (m = 0; m < member_total; m = m + 1) begin

      // the packet that loses its H4 may or may not raise CRC and SQC
      crc_ignore[m] = 1'b1;
      sqc_ignore[m] = 1'b1;
    end
    for (g = 0; g < group_total; g = g + 1) begin
      if (sb_count[g] > 0 && !cut_active[g]) begin
        oldest = NEVER;
        newest = -NEVER;
        for (s = 0; s < sb_count[g]; s = s + 1) begin
          m = sb_member[g][s];
          if (mfi_now[m] < oldest)
            oldest = mfi_now[m];
          if (mfi_now[m] > newest)
            newest = mfi_now[m];
        end
        cut_active[g] = 1'b1;
        cut_first[g] = oldest;
        cut_last[g] = newest + span;
        cut_checked[g] = 0;
        cut_gap[g] = 0;
        cut_begin[g] = NEVER;
        cut_begin_early[g] = 1'b0;
        note($sformatf("line frame %0d cut after %0d payload bytes, group %0d frames %03x to %03x left open",
                       line_frame, payload_bytes, g, oldest & 4095, (newest + span) & 4095));
      end
    end
  endtask

  // the frame whose word 0 the data is, from the first open frame to the newest arriving
  function automatic integer cut_restart(input integer g, input [31:0] data);
    integer s;
    integer newest;
    integer frame;
    newest = -NEVER;
    for (s = 0; s < sb_count[g]; s = s + 1)
      if (mfi_now[sb_member[g][s]] > newest)
        newest = mfi_now[sb_member[g][s]];
    cut_restart = NEVER;
    for (frame = cut_first[g]; frame <= newest && cut_restart == NEVER; frame = frame + 1)
      if (data === expected_word(g, frame, 0))
        cut_restart = frame;
  endfunction

  function automatic reg cut_open(input integer g);
    cut_open = cut_active[g] && sb_mode[g] == SB_RUN && sb_frame[g] >= cut_first[g] && sb_frame[g] <= cut_last[g];
  endfunction

  function automatic integer cut_oldest(input integer g);
    integer s;
    cut_oldest = NEVER;
    for (s = 0; s < sb_count[g]; s = s + 1)
      if (mfi_now[sb_member[g][s]] < cut_oldest)
        cut_oldest = mfi_now[sb_member[g][s]];
  endfunction

  // taken is 1 when the word was dealt with here
  task automatic cut_word(input integer g, input [31:0] data, output reg taken);
    reg     open;
    integer frame;
    taken = 1'b0;
    open = cut_open(g);
    if (!open && sb_mode[g] == SB_RUN && data === expected_word(g, sb_frame[g], sb_word[g]))
      return;
    frame = cut_restart(g, data);
    if (frame != NEVER && !(sb_mode[g] == SB_RUN && sb_frame[g] == frame && sb_word[g] == 0)) begin
      if (sb_mode[g] == SB_RUN)
        note($sformatf("group %0d began frame %03x after the cut, in place of frame %03x word %0d", g, frame & 4095, sb_frame[g] & 4095, sb_word[g]));
      else
        note($sformatf("group %0d began frame %03x after the cut", g, frame & 4095));
      expect_loa[g] = 1'b1;
      if (cut_begin[g] == NEVER) begin
        cut_begin[g] = frame;
        cut_begin_early[g] = frame == cut_oldest(g) && payload_bytes < 8 * depth_words;
      end
      if (frame <= cut_last[g]) begin
        fail($sformatf("group %0d began frame %03x after the cut, which holds or precedes a short frame of a member, %03x is the first it may take",
                       g, frame & 4095, (cut_last[g] + 1) & 4095));
        sb_broken[g] = 1'b1;
      end
      sb_mode[g] = SB_RUN;
      sb_frame[g] = frame;
      sb_word[g] = 0;
      sb_starts[g] = sb_starts[g] + 1;
      sb_words[g] = sb_words[g] + 1;
      advance(g, 1'b0);
      taken = 1'b1;
    end else if (open) begin
      sb_words[g] = sb_words[g] + 1;
      advance(g, 1'b0);
      taken = 1'b1;
    end
  endtask

  // READ COVER
  // A member word whose first byte leaves before the line has completed the member's word after
  // next was read as soon as its write left the bank queue. With reads one word behind the writer
  // this is where a read meets a write still queued for the same word (review item S5).
  integer cover_words = 0;                  // member words output
  integer cover_at_writer = 0;              // of those, read at the writer

  task automatic cover_word(input integer g);
    integer i;
    integer index;
    integer m;
    integer b;
    integer ahead;
    for (i = 0; i < 4; i = i + 1) begin
      index = 4 * sb_word[g] + i;
      m = sb_member[g][index % sb_count[g]];
      b = index / sb_count[g];
      if (b % 8 == 0) begin
        ahead = (756 * (mfi_now[m] - sb_frame[g]) + payload_bytes - b) / 8;
        cover_words = cover_words + 1;
        if (ahead <= 2)
          cover_at_writer = cover_at_writer + 1;
      end
    end
  endtask

  task automatic check_word(input integer g, input [31:0] data);
    reg [31:0] expected;
    integer    lead;
    reg        taken;
    if (sb_broken[g])
      return;
    if (sb_mode[g] == SB_RUN && sb_word[g] == 0) begin
      frame_gap[g][sb_frame[g] & 15] = cycle - sb_last[g];
      gap_frame[g][sb_frame[g] & 15] = sb_frame[g];
    end
    if (cut_active[g] && cycle - sb_last[g] > cut_gap[g] && sb_last[g] > loss_end_cycle)
      cut_gap[g] = cycle - sb_last[g];
    sb_last[g] = cycle;
    if (sb_mode[g] == SB_DRAIN) begin
      if (sb_drain[g] > 0 && (sb_blind[g] || data === expected_word(g, sb_frame[g], sb_word[g]))) begin
        sb_drain[g] = sb_drain[g] - 1;
        sb_words[g] = sb_words[g] + 1;
        advance(g, 1'b0);
        if (sb_drain[g] == 0)
          sb_mode[g] = sb_after[g];
        return;
      end
      sb_mode[g] = sb_after[g];
    end

    // a stopped group never starts while its commit is pending or under way
    if (sb_mode[g] == SB_START && commit_pending[g] && !refused_wait[g] && !sb_hold[g]) begin
      note($sformatf("group %0d began with its commit pending in the model, so the commit is done", g));
      commit_stopped(g);
    end
    if (sb_mode[g] == SB_RUN && !overrun_allowed) begin
      lead = region_lead(g);
      if (lead > region_peak[g])
        region_peak[g] = lead;
    end

    // A loss of signal over a frame start leaves the line's MFI ahead of what the chip has
    // written, so no overrun is judged in an open frame.
    if (sb_mode[g] == SB_RUN && overrun_allowed && !cut_open(g) && region_lead(g) >= REGION_WORDS - OVERRUN_SLACK_WORDS)
      overrun_expected(g);
    if (sb_mode[g] == SB_DRAIN) begin
      sb_drain[g] = sb_drain[g] - 1;
      sb_words[g] = sb_words[g] + 1;
      advance(g, 1'b0);
      if (sb_drain[g] == 0)
        sb_mode[g] = sb_after[g];
      return;
    end
    if (cut_active[g] && (sb_mode[g] == SB_RUN || sb_mode[g] == SB_START)) begin
      cut_word(g, data, taken);
      if (taken)
        return;
    end
    case (sb_mode[g])
      SB_RUN: begin
        expected = expected_word(g, sb_frame[g], sb_word[g]);
        if (data !== expected) begin
          fail($sformatf("group %0d frame %03x word %0d of %0d: expected %08x, seen %08x", g, sb_frame[g] & 4095, sb_word[g], sb_count[g] * 189, expected, data));
          sb_broken[g] = 1'b1;
        end else begin
          if (cut_active[g] && sb_frame[g] > cut_last[g])
            cut_checked[g] = cut_checked[g] + 1;
          sb_words[g] = sb_words[g] + 1;
          cover_word(g);
          advance(g, 1'b1);
        end
      end
      SB_START: start_check(g, data);
      default: begin
        fail($sformatf("group %0d sent %08x while it must be silent", g, data));
        sb_broken[g] = 1'b1;
      end
    endcase
    if (boundary_due) begin
      boundary_due = 1'b0;
      group_boundary(g);
    end
  endtask

  // MISSED STARTS

  // read frame F of a group whose members allow a start, else NEVER
  function automatic integer aligned_frame(input integer g);
    integer s;
    integer m;
    integer oldest;
    integer newest;
    reg     aligned;
    oldest = NEVER;
    newest = -NEVER;
    aligned = sb_count[g] > 0 && sb_valid[g];
    for (s = 0; s < sb_count[g]; s = s + 1) begin
      m = sb_member[g][s];
      if (!lock_state[m])
        aligned = 1'b0;
      if (mfi_now[m] < oldest)
        oldest = mfi_now[m];
      if (mfi_now[m] > newest)
        newest = mfi_now[m];
    end
    for (s = 0; s < sb_count[g]; s = s + 1)
      if (usable_mfi[sb_member[g][s]] > oldest)
        aligned = 1'b0;
    aligned_frame = (aligned && newest - oldest <= 3) ? oldest : NEVER;
  endfunction

  // groups that start or commit at the start point of a line frame
  function automatic integer share_count(input integer frame);
    integer g;
    share_count = 0;
    if (share_frame[frame & 15] == frame)
      for (g = 0; g < 16; g = g + 1)
        if (share_mask[frame & 15][g])
          share_count = share_count + 1;
  endfunction

  task automatic share_mark(input integer g);
    if (share_frame[line_frame & 15] == line_frame)
      share_mask[line_frame & 15][g] = 1'b1;
  endtask

  // a commit counts until the allowance of the frame's start point has run out
  task automatic share_commit(input integer g);
    integer slot;
    slot = line_frame & 15;
    if (limit_frame[slot] != line_frame || $realtime <= limit_time[slot] + (START_CYCLES + SHARE_CYCLES * share_count(line_frame)) * clk_period)
      share_mark(g);
  endtask

  // Taken at the earliest start point, before any group can begin the frame. A stopped group's
  // commit counts when it is pending or was applied in the last 120 cycles, and a running group's
  // when its read side enters a frame with MFI1 = 8 here with a commit due. Groups that start or
  // commit later in the frame are added as the model sees them.
  task automatic share_open(input integer frame);
    integer    g;
    integer    s;
    integer    oldest;
    reg [15:0] mask;
    mask = 16'h0000;
    for (g = 0; g < group_total; g = g + 1) begin
      if (sb_mode[g] == SB_START && !sb_hold[g] && !sb_broken[g] && aligned_frame(g) != NEVER)
        mask[g] = 1'b1;
      if (group_stopped(g) && commit_pending[g] && !refused_wait[g] && !sb_hold[g])
        mask[g] = 1'b1;
      if (commit_time[g] > $realtime - SHARE_CYCLES * clk_period)
        mask[g] = 1'b1;
      if (sb_mode[g] == SB_RUN && (lcas_mode[g] || commit_pending[g])) begin
        oldest = NEVER;
        for (s = 0; s < sb_count[g]; s = s + 1)
          if (mfi_now[sb_member[g][s]] < oldest)
            oldest = mfi_now[sb_member[g][s]];
        if ((oldest & 15) == 8)
          mask[g] = 1'b1;
      end
    end
    share_mask[frame & 15] = mask;
    share_frame[frame & 15] = frame;
  endtask

  // A group whose commit was done before the earliest start point of F must have begun F by the
  // latest start point plus 400 cycles and 120 for each other group that starts or commits there.
  always begin : start_watch
    integer frame;
    integer g;
    integer read_frame;
    integer waited;
    @(start_limit);
    frame = line_frame;
    wait_ns(LCLK_PERIOD + START_CYCLES * clk_period);
    waited = 0;
    while (waited < share_count(frame) - 1) begin
      wait_ns(SHARE_CYCLES * clk_period);
      waited = waited + 1;
    end
    for (g = 0; g < group_total; g = g + 1) begin
      read_frame = aligned_frame(g);
      if (sb_mode[g] == SB_START && !sb_hold[g] && !sb_broken[g] && !sb_overdue[g] && read_frame != NEVER
          && line_frame == frame && depth_frame[frame & 15] == frame && sb_ready[g] < depth_time[frame & 15]) begin
        sb_overdue[g] = 1'b1;
        fail($sformatf("group %0d did not begin frame %03x within %0d cycles of its start point (commit done by %0.3f us, D words sent at %0.3f us)",
                       g, read_frame & 4095, START_CYCLES + SHARE_CYCLES * waited, sb_ready[g] / 1000.0, depth_time[frame & 15] / 1000.0));
      end
    end
  end

  // OUTPUT MONITOR

  integer window_state = 0;
  integer window_cycles = 0;
  integer window_words = 0;

  always @(negedge CLK) begin : output_monitor
    integer g;
    cycle = cycle + 1;
    if (!RSTN)
      reset_cycles = reset_cycles + 1;
    else
      reset_cycles = 0;
    if (cycle > 4) begin
      if (!SVAL) begin
        if ((SD !== 32'd0 || SGRP !== 4'd0) && !idle_failed) begin
          idle_failed = 1'b1;
          fail($sformatf("SVAL low with SD %08x and SGRP %0d", SD, SGRP));
        end
      end else if (!RSTN) begin
        if (reset_cycles > 1)
          fail("SVAL high while RSTN is low");
      end else begin
        check_word(SGRP, SD);
      end
    end

    // throughput window from the first valid word
    if (window_state == 0 && SVAL && RSTN) begin
      window_state = 1;
      window_cycles = 0;
      window_words = 0;
    end
    if (window_state == 1) begin
      window_cycles = window_cycles + 1;
      if (SVAL)
        window_words = window_words + 1;
      if (window_cycles == WINDOW_CYCLES)
        window_state = 2;
    end

    if (retry_due) begin
      retry_due = 1'b0;
      retry_stopped();
    end

    if ((cycle & 63) == 0) begin
      for (g = 0; g < group_total; g = g + 1) begin
        if (sb_mode[g] == SB_DRAIN && cycle > sb_drain_end[g])
          sb_mode[g] = sb_after[g];
        if (sb_mode[g] == SB_RUN && !sb_broken[g] && cycle - sb_last[g] > STALL_CYCLES) begin
          if (cut_active[g] && cycle - loss_end_cycle <= STALL_CYCLES) begin

            // nothing arrives while LSPE is low
          end else if (cut_active[g]) begin
            note($sformatf("group %0d sent nothing for %0d cycles after the cut, taken as stopped", g, cycle - sb_last[g]));
            sb_mode[g] = SB_START;
            sb_ready[g] = 1.0e18;
            expect_loa[g] = 1'b1;
          end else begin
            fail($sformatf("group %0d sent nothing for %0d cycles while running (frame %03x word %0d)", g, cycle - sb_last[g], sb_frame[g] & 4095, sb_word[g]));
            sb_broken[g] = 1'b1;
          end
        end
      end
    end
  end

  // MODEL RESET

  task automatic source_defaults();
    integer m;
    for (m = 0; m < member_total; m = m + 1) begin
      mfi_offset[m] = 12'h010;
      mfi_now[m] = 12'h00F;
      bad_h4_first[m] = NEVER;
      bad_h4_last[m] = NEVER;
      bad_crc_tag[m] = -1;
      change_tag[m] = -1;
      ctrl_old[m] = CTRL_FIXED;
      ctrl_new[m] = CTRL_FIXED;
      sq_old[m] = 8'd0;
      sq_new[m] = 8'd0;
    end
  endtask

  task automatic alarm_model_clear();
    integer m;
    integer g;
    for (m = 0; m < member_total; m = m + 1) begin
      expect_lom[m] = 1'b0;
      expect_crc[m] = 1'b0;
      expect_sqc[m] = 1'b0;
      crc_ignore[m] = 1'b0;
      sqc_ignore[m] = 1'b0;
    end
    for (g = 0; g < group_total; g = g + 1) begin
      expect_loa[g] = 1'b0;
      expect_refused[g] = 1'b0;
      expect_ovr[g] = 1'b0;
    end
  endtask

  // everything RSTN resets
  task automatic model_reset();
    integer m;
    integer g;
    line_reset_early = 1'b0;
    line_reset_late = 1'b0;
    line_observed = 1'b0;
    lock_clear();
    alarm_model_clear();
    depth_words = 32;
    for (g = 0; g < group_total; g = g + 1)
      loa_ignore[g] = 1'b0;
    int_enable = 16'h0000;
    for (m = 0; m < member_total; m = m + 1) begin
      shadow_enable[m] = 1'b0;
      shadow_group[m] = 0;
      shadow_seq[m] = 0;
      active_enable[m] = 1'b0;
      active_group[m] = 0;
      active_seq[m] = 0;
      commit_joined[m] = 1'b0;
    end
    for (g = 0; g < group_total; g = g + 1) begin
      commit_pending[g] = 1'b0;
      refused_wait[g] = 1'b0;
      commit_time[g] = -1.0e9;
      lcas_mode[g] = 1'b0;
      sb_mode[g] = SB_OFF;
      sb_count[g] = 0;
      sb_valid[g] = 1'b0;
      sb_frame[g] = 0;
      sb_word[g] = 0;
      sb_drain[g] = 0;
      sb_drain_end[g] = 0;
      sb_blind[g] = 1'b0;
      sb_after[g] = SB_OFF;
      sb_last[g] = cycle;
      sb_ready[g] = 0.0;
      sb_hold[g] = 1'b0;
      sb_broken[g] = 1'b0;
      sb_overdue[g] = 1'b0;
      aligned_late[g] = -100;
      cut_active[g] = 1'b0;
      cut_first[g] = NEVER;
      cut_last[g] = -NEVER;
      cut_checked[g] = 0;
      cut_gap[g] = 0;
      cut_begin[g] = NEVER;
      cut_begin_early[g] = 1'b0;
    end
  endtask

  // SPI HOST

  localparam integer EFFECT_NONE = 0;
  localparam integer EFFECT_GROUP_RESET = 1;
  localparam integer EFFECT_LINE_HOLD = 2;
  localparam integer EFFECT_LINE_RELEASE = 3;

  event      spi_request;
  event      spi_done;
  event      spi_free;
  reg        spi_busy = 1'b0;
  reg        spi_read_bit = 1'b0;
  reg [14:0] spi_address = 15'd0;
  reg [15:0] spi_data = 16'd0;
  integer    spi_bits = 40;
  integer    spi_effect = EFFECT_NONE;
  reg [15:0] spi_result = 16'd0;
  reg [15:0] group_reset_bits = 16'h0000;  // GROUP_RESET as last written
  event      spi_edge40;
  real       edge40_time = 0.0;             // 40th SCK edge of the last frame

  // a write takes effect 8 CLK cycles after the 40th SCK edge at the latest, and the model follows it there
  task automatic write_effect(input integer effect, input [15:0] data);
    integer g;
    case (effect)
      EFFECT_GROUP_RESET: begin
        for (g = 0; g < group_total; g = g + 1) begin
          if (data[g] && !sb_hold[g]) begin
            sb_hold[g] = 1'b1;
            loa_ignore[g] = 1'b1;
            drain(g, 3, SB_OFF);
          end else if (!data[g] && sb_hold[g]) begin
            sb_hold[g] = 1'b0;
            note_alignment(g, $realtime - WRITE_CYCLES * clk_period - 1.0);
            sb_mode[g] = (sb_count[g] > 0 && sb_valid[g]) ? SB_START : SB_OFF;
            sb_ready[g] = $realtime + COMMIT_CYCLES * clk_period;
            sb_overdue[g] = 1'b0;
          end
        end
        retry_due = 1'b1;
      end
      EFFECT_LINE_HOLD: begin
        line_reset_late = 1'b1;
        line_observed = 1'b0;
        lock_clear();
        for (g = 0; g < group_total; g = g + 1) begin
          if (sb_mode[g] == SB_RUN) begin
            drain(g, 8, SB_START);
            expect_loa[g] = 1'b1;
          end
        end
      end
      EFFECT_LINE_RELEASE: line_reset_late = 1'b0;
      default: ;
    endcase
  endtask

  // one frame driver serves every access
  always begin : spi_host
    reg [39:0] frame;
    reg [15:0] value;
    integer    i;
    integer    effect;
    reg [15:0] effect_data;
    @(spi_request);
    frame = {spi_read_bit, spi_address, 8'h00, spi_read_bit ? 16'h0000 : spi_data};
    value = 16'h0000;
    if (SMISO !== 1'b0)
      fail("SMISO is not low between frames");
    SCSN = 1'b0;
    SMOSI = frame[39];
    #(SCK_HALF);
    for (i = 0; i < spi_bits; i = i + 1) begin
      SCK = 1'b1;
      if (spi_read_bit && i >= 24 && i < 40)
        value = {value[14:0], SMISO};
      else if (SMISO !== 1'b0)
        fail($sformatf("SMISO high at bit %0d of a frame to %03x, outside read data", i + 1, spi_address));
      if (i == 39) begin
        edge40_time = $realtime;
        -> spi_edge40;
      end
      if (i == 39 && spi_effect != EFFECT_NONE) begin
        effect = spi_effect;
        effect_data = spi_data;
        if (effect == EFFECT_LINE_HOLD)
          line_reset_early = 1'b1;
        if (effect == EFFECT_LINE_RELEASE)
          line_reset_early = 1'b0;

        // 1 ns past the window, so that no LCLK edge meets the end of it
        fork
          begin
            wait_ns(WRITE_CYCLES * clk_period + 1.0);
            write_effect(effect, effect_data);
          end
        join_none
      end
      #(SCK_HALF);
      SCK = 1'b0;
      if (i < 39)
        SMOSI = frame[38 - i];
      else
        SMOSI = ~SMOSI;
      #(SCK_HALF);
    end
    SCSN = 1'b1;
    SMOSI = 1'b0;
    #(2.0 * SCK_HALF);
    spi_result = value;
    -> spi_done;
  end

  // scenarios share the port, one frame at a time; a frame with a start time waits for it
  task automatic spi_frame_at(input real start, input reg read, input [14:0] address, input [15:0] data, input integer bits, input integer effect, output [15:0] result);
    while (spi_busy)
      @(spi_free);
    spi_busy = 1'b1;
    if (start >= 0.0) begin
      if ($realtime > start)
        fail($sformatf("bench: SPI frame due at %0.3f us could not start in time", start / 1000.0));
      else
        wait_ns(start - $realtime);
    end
    spi_read_bit = read;
    spi_address = address;
    spi_data = data;
    spi_bits = bits;
    spi_effect = (bits >= 40) ? effect : EFFECT_NONE;
    -> spi_request;
    @(spi_done);
    result = spi_result;
    spi_busy = 1'b0;
    -> spi_free;

    // let a waiting scenario take the port before this one asks again
    #(1.0);
  endtask

  task automatic spi_frame(input reg read, input [14:0] address, input [15:0] data, input integer bits, input integer effect, output [15:0] result);
    spi_frame_at(-1.0, read, address, data, bits, effect, result);
  endtask

  task automatic spi_write(input [14:0] address, input [15:0] data);
    reg [15:0] unused;
    spi_frame(1'b0, address, data, 40, EFFECT_NONE, unused);
  endtask

  task automatic spi_read(input [14:0] address, output [15:0] data);
    spi_frame(1'b1, address, 16'h0000, 40, EFFECT_NONE, data);
  endtask

  task automatic spi_expect(input [14:0] address, input [15:0] expected, input [15:0] mask, input string what);
    reg [15:0] value;
    spi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03x reads %04x, expected %04x (mask %04x)", what, address, value, expected, mask));
  endtask

  // HOST ACTIONS

  // stopped groups take pending commits in the monitor's next cycle
  task automatic model_update();
    queue_open = 1'b0;
    retry_due = 1'b1;
    @(negedge CLK);
    #(1.0);
  endtask

  // start is the time of the frame's first SCK edge, or -1 for the next free slot
  task automatic host_shadow_at(input real start, input integer m, input reg enable, input integer g, input integer seq);
    reg [3:0]  group_bits;
    reg [5:0]  seq_bits;
    reg [15:0] unused;
    group_bits = g[3:0];
    seq_bits = seq[5:0];
    spi_frame_at(start, 1'b0, REG_SHADOW + m[14:0], {enable, 3'b000, group_bits, 2'b00, seq_bits}, 40, EFFECT_NONE, unused);
    if (queue_open)
      queue_meets_write(m, enable, g, seq);
    shadow_enable[m] = enable;
    shadow_group[m] = g;
    shadow_seq[m] = seq;
    tables_changed();
  endtask

  task automatic host_shadow(input integer m, input reg enable, input integer g, input integer seq);
    host_shadow_at(-1.0, m, enable, g, seq);
  endtask

  // commits of stopped groups that the next SHADOW write is to meet, applied by that write
  task automatic queue_commits(input [15:0] mask);
    integer g;
    spi_write(REG_COMMIT, mask);
    queue_edge40 = edge40_time;
    queue_mask = mask;
    queue_open = 1'b1;
    for (g = 0; g < group_total; g = g + 1)
      if (mask[g]) begin
        if (group_stopped(g))
          note_alignment(g, edge40_time);
        commit_pending[g] = 1'b1;
      end
  endtask

  // a stopped group commits within 64 cycles, plus up to 56 for each commit ahead of it
  task automatic host_commit(input [15:0] mask);
    integer g;
    integer count;
    spi_write(REG_COMMIT, mask);
    count = 0;
    for (g = 0; g < group_total; g = g + 1)
      if (mask[g]) begin
        if (group_stopped(g))
          note_alignment(g, edge40_time);
        commit_pending[g] = 1'b1;
        count = count + 1;
      end
    wait_ns((64.0 + 56.0 * count) * clk_period);
    model_update();
  endtask

  // COMMIT against the model's pending requests, unless a boundary passed during the read
  task automatic check_commit(input [15:0] mask);
    reg [15:0] earlier;
    reg [15:0] later;
    reg [15:0] value;
    integer    g;
    for (g = 0; g < 16; g = g + 1)
      earlier[g] = commit_pending[g];
    spi_read(REG_COMMIT, value);
    for (g = 0; g < 16; g = g + 1)
      later[g] = commit_pending[g];
    if (earlier == later && (value & mask) !== (later & mask))
      fail($sformatf("COMMIT reads %04x, pending requests are %04x (mask %04x)", value, later, mask));
  endtask

  task automatic host_depth(input integer words);
    reg [15:0] value;
    value = words[15:0];
    spi_write(REG_START_DEPTH, value);
    depth_words = (value[5:0] == 0) ? 1 : (value[5:0] > 32) ? 32 : value[5:0];
  endtask

  task automatic host_int_enable(input [15:0] mask);
    spi_write(REG_INT_ENABLE, mask);
    int_enable = mask & 16'h007F;
  endtask

  task automatic host_lcas(input [15:0] mask);
    integer g;
    spi_write(REG_LCAS_MODE, mask);
    for (g = 0; g < group_total; g = g + 1)
      lcas_mode[g] = mask[g];
  endtask

  // hold or release groups, leaving the other bits of GROUP_RESET as they are; start is the time
  // of the frame's first SCK edge, or -1 for the next free slot
  task automatic host_group_reset_at(input real start, input [15:0] mask, input reg hold);
    reg [15:0] unused;
    group_reset_bits = hold ? (group_reset_bits | mask) : (group_reset_bits & ~mask);
    spi_frame_at(start, 1'b0, REG_GROUP_RESET, group_reset_bits, 40, EFFECT_GROUP_RESET, unused);
    model_update();
  endtask

  task automatic host_group_reset(input [15:0] mask, input reg hold);
    host_group_reset_at(-1.0, mask, hold);
  endtask

  task automatic line_reset_begin();
    reg [15:0] unused;
    spi_frame(1'b0, REG_CONTROL, 16'h0001, 40, EFFECT_LINE_HOLD, unused);
  endtask

  // Clears LINE_RESET just before the J1 group of the given frame. When taken, the SPE word before
  // the group comes in the first cycle after the latest end of the line reset, and the group must
  // be taken. Otherwise the group itself comes in the first cycle after the earliest end, so the
  // chip must drop it and take the next one. Both ends of the window stay a few ns clear of the
  // LCLK edges, and the port is claimed 5 us early so that a frame under way ends first.
  task automatic line_reset_end(input integer frame, input reg taken);
    real       edge40;
    reg [15:0] unused;
    if (taken)
      edge40 = LCLK_PERIOD * (j1_word(frame) - LINE_RESET_CYCLES) - WRITE_CYCLES * clk_period - 3.0;
    else
      edge40 = LCLK_PERIOD * (j1_word(frame) - LINE_RESET_CYCLES + 1) + 1.0;
    if (taken && spe_offset % SPE_ROW_WORDS == 0)
      fail("bench: a taken J1 group after LINE_RESET needs an SPE word right before it");
    if (edge40 - SPI_EDGE40 - 5000.0 > $realtime)
      wait_ns(edge40 - SPI_EDGE40 - 5000.0 - $realtime);
    spi_frame_at(edge40 - SPI_EDGE40, 1'b0, REG_CONTROL, 16'h0000, 40, EFFECT_LINE_RELEASE, unused);
  endtask

  task automatic chip_start();
    RSTN = 1'b0;
    wait_word(RSTN_WORD);
    RSTN = 1'b1;
    #(100.0);
    spi_expect(REG_ID, 16'h4B56, 16'hFFFF, "ID after reset");
    spi_expect(REG_VERSION, 16'h0001, 16'hFFFF, "VERSION after reset");
  endtask

  // RSTN in mid-traffic, and a read 100 ns after it rises
  task automatic chip_reset_pulse();
    RSTN = 1'b0;
    model_reset();
    group_reset_bits = 16'h0000;
    #(1000.0);
    @(negedge LCLK);
    RSTN = 1'b1;
    #(100.0);
    spi_expect(REG_ID, 16'h4B56, 16'hFFFF, "first access after RSTN");
  endtask

  // PLANNED CONFIGURATION

  integer plan_group [0:47];
  integer plan_seq [0:47];

  // member m of group g with sequence number seq, sending MFI base - delay in line frame 0
  task automatic plan(input integer m, input integer g, input integer seq, input integer base, input integer delay);
    plan_group[m] = g;
    plan_seq[m] = seq;
    mfi_offset[m] = base - delay;
    mfi_now[m] = base - delay - 1;
    ctrl_old[m] = CTRL_FIXED;
    ctrl_new[m] = CTRL_FIXED;
    sq_old[m] = seq[7:0];
    sq_new[m] = seq[7:0];
    change_tag[m] = -1;
  endtask

  task automatic program_plan();
    integer m;
    for (m = 0; m < member_total; m = m + 1)
      if (plan_group[m] >= 0)
        host_shadow(m, 1'b1, plan_group[m], plan_seq[m]);
  endtask

  // WAITS

  task automatic wait_line(input integer frame, input real fraction);
    integer bytes;
    bytes = $rtoi(fraction * 756.0);
    while (line_frame < frame || (line_frame == frame && payload_bytes < bytes))
      @(line_tick);
  endtask

  task automatic wait_start(input integer g, input integer count, input integer limit);
    while (sb_starts[g] < count && line_frame <= limit && !sb_broken[g])
      @(line_tick);
    if (sb_starts[g] < count && !sb_broken[g])
      fail($sformatf("group %0d did not start by line frame %0d", g, limit));
  endtask

  // position in the frame far from J1 and H4, so member registers are stable
  task automatic wait_quiet();
    while (payload_bytes < 100 || (payload_bytes >= 380 && payload_bytes < 440) || payload_bytes >= 700)
      @(line_tick);
  endtask

  // REGISTER CHECKS

  task automatic check_intn();
    reg [15:0] status;
    spi_read(REG_INT_STATUS, status);
    if (INTN !== ((status & int_enable) == 16'h0000))
      fail($sformatf("INTN is %b with INT_STATUS %04x and INT_ENABLE %04x", INTN, status, int_enable));
  endtask

  // falls of INTN while the watch is on
  reg     intn_watch = 1'b0;
  integer intn_falls = 0;
  real    intn_fall_time = 0.0;

  always @(negedge INTN) begin
    if (intn_watch && RSTN === 1'b1) begin
      if (intn_falls == 0)
        intn_fall_time = $realtime;
      intn_falls = intn_falls + 1;
    end
  end

  task automatic check_group(input integer g);
    reg [15:0] value;
    integer    state;
    spi_read(REG_GROUP_STATUS + g[14:0], value);
    state = value[15:14];
    if (value[13:8] != sb_count[g])
      fail($sformatf("GROUP_STATUS %0d reads %0d members, expected %0d", g, value[13:8], sb_count[g]));
    if (sb_mode[g] == SB_RUN) begin
      if (state != STATE_RUN)
        fail($sformatf("GROUP_STATUS %0d reads state %0d, expected RUN", g, state));
    end else if (sb_count[g] == 0) begin
      if (state != STATE_IDLE)
        fail($sformatf("GROUP_STATUS %0d reads state %0d, expected IDLE", g, state));
    end else if (state != STATE_ALIGN && state != STATE_WAIT) begin
      fail($sformatf("GROUP_STATUS %0d reads state %0d, expected ALIGN or WAIT", g, state));
    end
  endtask

  task automatic check_count(input integer g);
    reg [15:0] value;
    spi_read(REG_GROUP_STATUS + g[14:0], value);
    if (value[13:8] != sb_count[g])
      fail($sformatf("GROUP_STATUS %0d reads %0d members, expected %0d", g, value[13:8], sb_count[g]));
  endtask

  task automatic check_state(input integer g, input integer state);
    reg [15:0] value;
    spi_read(REG_GROUP_STATUS + g[14:0], value);
    if (value[15:14] != state)
      fail($sformatf("GROUP_STATUS %0d reads state %0d, expected %0d", g, value[15:14], state));
  endtask

  task automatic check_frame(input integer g);
    reg [15:0] value;
    integer    first;
    first = sb_frame[g];
    spi_read(REG_GROUP_FRAME + g[14:0], value);
    if (value[11:0] != (first & 4095) && value[11:0] != ((first + 1) & 4095) && value[11:0] != (sb_frame[g] & 4095))
      fail($sformatf("GROUP_FRAME %0d reads %03x while frame %03x is output", g, value[11:0], first & 4095));
  endtask

  task automatic check_member(input integer m);
    reg [15:0] value;
    integer    mfi;
    wait_quiet();
    mfi = mfi_now[m];
    spi_read(REG_MEMBER_MFI + m[14:0], value);
    if (value[15] !== lock_state[m] || value[11:0] != (mfi & 4095))
      fail($sformatf("MEMBER_MFI %0d reads %04x, expected lock %0d and MFI %03x", m, value, lock_state[m], mfi & 4095));
  endtask

  // CTRL as last received, which shows whether the chip took the frame that carried it
  task automatic check_rx(input integer m);
    reg [15:0] expected;
    expected = rx_ctrl[m] << 8;
    spi_expect(REG_MEMBER_RX + m[14:0], expected, 16'h0F00, $sformatf("CTRL received from member %0d", m));
  endtask

  task automatic check_lock();
    reg [15:0] value;
    reg [15:0] expected;
    integer    i;
    integer    b;
    wait_quiet();
    for (i = 0; i < 3; i = i + 1) begin
      for (b = 0; b < 16; b = b + 1)
        expected[b] = lock_state[16 * i + b];
      spi_read(REG_LOCK + i[14:0], value);
      if (value !== expected)
        fail($sformatf("LOCK %0d reads %04x, expected %04x", i, value, expected));
    end
  endtask

  task automatic check_active(input integer m, input [15:0] expected, input [15:0] mask);
    spi_expect(REG_ACTIVE + m[14:0], expected, mask, $sformatf("ACTIVE entry of member %0d", m));
  endtask

  // group and SQ of a disabled entry are left open
  task automatic check_tables(input integer m);
    reg [15:0] active;
    reg [15:0] shadow;
    reg [3:0]  group_bits;
    reg [5:0]  seq_bits;
    group_bits = active_group[m];
    seq_bits = active_seq[m];
    active = {active_enable[m], 3'b000, group_bits, 2'b00, seq_bits};
    check_active(m, active, active_enable[m] ? 16'hFFFF : 16'h8000);
    group_bits = shadow_group[m];
    seq_bits = shadow_seq[m];
    shadow = {shadow_enable[m], 3'b000, group_bits, 2'b00, seq_bits};
    spi_expect(REG_SHADOW + m[14:0], shadow, 16'hFFFF, $sformatf("SHADOW entry of member %0d", m));
  endtask

  task automatic check_refused();
    reg [15:0] expected;
    integer    g;
    for (g = 0; g < 16; g = g + 1)
      expected[g] = expect_refused[g];
    spi_expect(REG_COMMIT_REFUSED, expected, 16'hFFFF, "COMMIT_REFUSED");
  endtask

  task automatic clear_refused(input [15:0] mask);
    integer g;
    spi_write(REG_COMMIT_REFUSED, mask);
    for (g = 0; g < 16; g = g + 1)
      if (mask[g])
        expect_refused[g] = 1'b0;
  endtask

  // every sticky alarm register against the model, then INT_STATUS and INTN; SQC once the H4
  // of the given line frame has passed
  task automatic check_alarms(input integer sqc_frame);
    reg [15:0] value;
    reg [15:0] expected;
    reg [15:0] mask;
    reg [6:0]  summary;
    integer    i;
    integer    b;
    summary = 7'd0;
    for (i = 0; i < 3; i = i + 1) begin
      for (b = 0; b < 16; b = b + 1)
        expected[b] = expect_lom[16 * i + b];
      spi_read(REG_LOM + i[14:0], value);
      if (value !== expected)
        fail($sformatf("LOM %0d reads %04x, expected %04x", i, value, expected));
      summary[0] = summary[0] | (value != 0);
    end
    for (i = 0; i < 3; i = i + 1) begin
      for (b = 0; b < 16; b = b + 1) begin
        expected[b] = expect_crc[16 * i + b];
        mask[b] = !crc_ignore[16 * i + b] || expect_crc[16 * i + b];
      end
      spi_read(REG_CRC + i[14:0], value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("CRC %0d reads %04x, expected %04x (mask %04x)", i, value, expected, mask));
      summary[1] = summary[1] | (value != 0);
    end
    for (b = 0; b < 16; b = b + 1) begin
      expected[b] = expect_loa[b];
      mask[b] = !loa_ignore[b];
    end
    spi_read(REG_GROUP_LOA, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("GROUP_LOA reads %04x, expected %04x (mask %04x)", value, expected, mask));
    summary[3] = value != 0;
    for (b = 0; b < 16; b = b + 1)
      expected[b] = expect_ovr[b];
    spi_read(REG_GROUP_OVR, value);
    if (value !== expected)
      fail($sformatf("GROUP_OVR reads %04x, expected %04x", value, expected));
    summary[4] = value != 0;
    for (b = 0; b < 16; b = b + 1)
      expected[b] = expect_refused[b];
    spi_read(REG_COMMIT_REFUSED, value);
    if (value !== expected)
      fail($sformatf("COMMIT_REFUSED reads %04x, expected %04x", value, expected));
    summary[5] = value != 0;
    spi_read(REG_FIFO_STATUS, value);
    if (value !== 16'h0000)
      fail($sformatf("FIFO_STATUS reads %04x, the line FIFO dropped a word", value));
    summary[6] = value != 0;
    wait_line(sqc_frame, 0.57);
    for (i = 0; i < 3; i = i + 1) begin
      for (b = 0; b < 16; b = b + 1) begin
        expected[b] = expect_sqc[16 * i + b];
        mask[b] = !sqc_ignore[16 * i + b] || expect_sqc[16 * i + b];
      end
      spi_read(REG_SQC + i[14:0], value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("SQC %0d reads %04x, expected %04x (mask %04x)", i, value, expected, mask));
      summary[2] = summary[2] | (value != 0);
    end
    spi_read(REG_INT_STATUS, value);
    if (value !== {9'd0, summary})
      fail($sformatf("INT_STATUS reads %04x, the alarm registers give %04x", value, {9'd0, summary}));
    if (INTN !== ((value & int_enable) == 16'h0000))
      fail($sformatf("INTN is %b with INT_STATUS %04x and INT_ENABLE %04x", INTN, value, int_enable));
  endtask

  // each model bit is cleared right after its own write, since other scenarios raise alarms meanwhile
  task automatic clear_alarms();
    integer i;
    integer b;
    spi_write(REG_COMMIT_REFUSED, 16'hFFFF);
    spi_write(REG_GROUP_LOA, 16'hFFFF);
    for (b = 0; b < group_total; b = b + 1) begin
      expect_refused[b] = 1'b0;
      expect_loa[b] = 1'b0;
    end
    spi_write(REG_FIFO_STATUS, 16'hFFFF);
    spi_write(REG_GROUP_OVR, 16'hFFFF);
    for (b = 0; b < group_total; b = b + 1)
      expect_ovr[b] = 1'b0;
    for (i = 0; i < 3; i = i + 1) begin
      spi_write(REG_LOM + i[14:0], 16'hFFFF);
      for (b = 16 * i; b < 16 * i + 16; b = b + 1)
        expect_lom[b] = 1'b0;
      spi_write(REG_CRC + i[14:0], 16'hFFFF);
      for (b = 16 * i; b < 16 * i + 16; b = b + 1) begin
        expect_crc[b] = 1'b0;
        crc_ignore[b] = 1'b0;
      end
      spi_write(REG_SQC + i[14:0], 16'hFFFF);
      for (b = 16 * i; b < 16 * i + 16; b = b + 1) begin
        expect_sqc[b] = 1'b0;
        sqc_ignore[b] = 1'b0;
      end
    end
  endtask

  // RUNS

  // one group of 48, adversarial bank order: SQ 0-5 are members 0, 8, 16, 24, 32, 40
  task automatic run_workload();
    integer m;
    for (m = 0; m < member_total; m = m + 1)
      plan(m, 0, (m % 8) * 6 + m / 8, 12'h2A0, 0);
    chip_start();
    spi_expect(REG_START_DEPTH, 16'd32, 16'hFFFF, "START_DEPTH reset value");
    program_plan();
    host_commit(16'h0001);
    wait_start(0, 1, 2);

    // register checks inside the window
    check_group(0);
    check_frame(0);
    spi_expect(REG_INT_STATUS, 16'h0000, 16'hFFFF, "INT_STATUS");
    while (window_state != 2 && line_frame <= 3)
      @(line_tick);
    if (window_state != 2)
      fail("throughput window did not complete");
    $display("FIGURE output_words %0d", window_words);
    $display("FIGURE output_window_cycles %0d", window_cycles);
    if (6 * window_words - 5 * window_cycles < 0)
      note($sformatf("%0d words in %0d cycles is below 5 of 6", window_words, window_cycles));
  endtask

  // 16 groups of 3 with their own MFI numbering and SQ order, START_DEPTH 0
  task automatic run_groups16();
    integer g;
    integer j;
    for (g = 0; g < group_total; g = g + 1)
      for (j = 0; j < 3; j = j + 1)
        plan(((3 * g + j) * 29 + 7) % 48, g, (j + g) % 3, (12'h040 + 3 * g) << 4, 0);
    chip_start();
    host_depth(0);
    spi_expect(REG_START_DEPTH, 16'h0000, 16'hFFFF, "START_DEPTH written 0");
    program_plan();
    host_commit(16'hFFFF);

    // five groups before the start, which comes about 20 us later
    check_group(0);
    check_group(2);
    check_group(5);
    check_group(10);
    check_group(15);

    // every member locks in line frame 1, so every group begins frame 2
    for (g = 0; g < group_total; g = g + 1)
      wait_start(g, 1, 2);

    // group 0 stops and drops its buffer words while the others run on
    host_group_reset(16'h0001, 1'b1);
    check_group(1);
    check_group(7);
    check_group(8);
    check_group(15);
    check_frame(1);
    check_frame(13);
    spi_expect(REG_INT_STATUS, 16'h0000, 16'hFFFF, "INT_STATUS");
  endtask

  // The commit cases T2 and T8 and the register fields use the port while no group can start.
  // P3: 16 groups start on one frame at D = 32. Group 0 has 18 members, three of them 3 frames
  // ahead of the others, and the 15 groups of 2 have one member 3 frames behind, so every group
  // waits for line frame 5. While the small groups drain their backlog of D rows, the output
  // must still keep group 0 inside the 24 spare words of its members' regions. Every word of
  // every group is compared through line frame 6.5, by which time group 0 has caught up with its
  // own backlog, and no group may report OVR or LOA or start twice.
  task automatic run_overrun();
    integer g;
    integer j;
    overrun_allowed = 1'b0;
    for (j = 0; j < 18; j = j + 1)
      plan(j, 0, j, 12'h800, (j % 6 == 0) ? 0 : 3);
    for (g = 1; g < group_total; g = g + 1)
      for (j = 0; j < 2; j = j + 1)
        plan(16 + 2 * g + j, g, j, (12'h100 * g) & 12'hF00, 3 * j);
    chip_start();
    retry_cases();
    program_plan();
    host_commit(16'hFFFF);
    register_fields();
    note($sformatf("register cases done %0d bytes into line frame %0d", payload_bytes, line_frame));
    for (g = 0; g < group_total; g = g + 1)
      wait_start(g, 1, 5);
    wait_line(5, 0.8);
    check_group(0);
    check_group(1);
    wait_line(6, 0.5);
    note($sformatf("group 0 came within %0d words of the line in a %0d-word region", REGION_WORDS - region_peak[0], REGION_WORDS));
    for (g = 0; g < group_total; g = g + 1)
      if (sb_starts[g] != 1 && !sb_broken[g])
        fail($sformatf("group %0d started %0d times", g, sb_starts[g]));
    if (sb_mode[0] != SB_RUN || (sb_frame[0] & 4095) < 12'h803)
      fail($sformatf("group 0 has not sent the whole of frame 802 (frame %03x word %0d)", sb_frame[0] & 4095, sb_word[0]));
    check_group(0);
    check_alarms(6);
  endtask

  // MIXED RUN SCENARIOS

  task automatic program_group(input integer g);
    integer m;
    for (m = 0; m < member_total; m = m + 1)
      if (plan_group[m] == g)
        host_shadow(m, 1'b1, g, plan_seq[m]);
  endtask

  // bring-up of groups of 1, 2, 3 and 5 members, and group 13 with a gap in its SQ
  task automatic bringup_plan();
    plan(30, 9, 0, 12'h110, 0);
    plan(5, 2, 1, 12'h220, 0);
    plan(41, 2, 0, 12'h220, 1);
    plan(12, 3, 2, 12'h330, 1);
    plan(13, 3, 0, 12'h330, 0);
    plan(14, 3, 1, 12'h330, 1);
    plan(0, 5, 3, 12'h550, 0);
    plan(9, 5, 1, 12'h550, 1);
    plan(22, 5, 4, 12'h550, 0);
    plan(35, 5, 0, 12'h550, 1);
    plan(47, 5, 2, 12'h550, 0);
    plan(27, 13, 0, 12'hD00, 0);

    // two frames ahead, so its MFI1 = 1 falls before the first J1 taken and it locks only in
    // line frame 15
    plan(28, 13, 2, 12'hD00, -2);
  endtask

  task automatic bringup_setup();
    program_group(9);
    host_commit(16'h0200);
    check_group(9);
    check_state(9, STATE_ALIGN);
    program_group(2);
    program_group(3);
    program_group(5);
    program_group(13);
    host_commit(16'h202C);
    spi_expect(REG_GROUP_LOA, 16'h2000, 16'h222C, "GROUP_LOA after commits");
    spi_expect(REG_COMMIT, 16'h0000, 16'hFFFF, "COMMIT of stopped groups");
    loa_ignore[13] = 1'b1;
    check_group(13);
    check_group(5);
    check_active(41, 16'h8200, 16'hFFFF);
  endtask

  task automatic bringup_run();
    wait_start(9, 1, 3);
    wait_start(2, 1, 4);
    wait_start(3, 1, 4);
    wait_start(5, 1, 4);
    wait_line(4, 0.5);
    check_group(9);
    check_group(2);
    check_group(3);
    check_group(5);
    check_group(13);
  endtask

  // member 2 loses lock, group 6 stops and the host removes the member
  task automatic alarms_plan();
    plan(1, 6, 2, 12'h150, 0);
    plan(2, 6, 0, 12'h150, 1);
    plan(3, 6, 1, 12'h150, 0);
    plan(40, 7, 0, 12'h3A0, 0);
    plan(46, 7, 1, 12'h3A0, 1);
    bad_h4_first[2] = 5;
    bad_h4_last[2] = 7;
  endtask

  task automatic alarms_setup();
    program_group(6);
    program_group(7);
    host_commit(16'h00C0);
  endtask

  task automatic alarms_run();
    wait_start(6, 1, 4);
    wait_start(7, 1, 4);
    wait_line(3, 0.5);
    clear_alarms();
    host_int_enable(16'h0001);
    spi_expect(REG_INT_ENABLE, 16'h0001, 16'hFFFF, "INT_ENABLE");
    if (INTN !== 1'b1)
      fail("INTN low with only LOM enabled and no LOM");

    // lock is lost at the H4 of line frame 7
    wait_line(7, 0.6);
    if (INTN !== 1'b0)
      fail("INTN not low after LOM");
    spi_expect(REG_INT_STATUS, 16'h0009, 16'h0079, "INT_STATUS after LOM");
    spi_expect(REG_LOM, 16'h0004, 16'hFFFF, "LOM of member 2");
    spi_expect(REG_LOCK, 16'h0000, 16'h0004, "LOCK of member 2");
    spi_expect(REG_GROUP_LOA, 16'h0040, 16'h00C0, "GROUP_LOA of group 6");
    check_state(6, STATE_ALIGN);
    spi_write(REG_LOM, 16'h0000);
    spi_expect(REG_LOM, 16'h0004, 16'hFFFF, "LOM after writing 0");
    spi_write(REG_LOM, 16'h0004);
    expect_lom[2] = 1'b0;
    spi_expect(REG_LOM, 16'h0000, 16'hFFFF, "LOM after writing 1");
    if (INTN !== 1'b1)
      fail("INTN still low after LOM was cleared");
    host_int_enable(16'h0009);
    if (INTN !== 1'b0)
      fail("INTN not low with LOA enabled");

    // the stopped group commits at once and aligns again without member 2
    host_shadow(2, 1'b0, 6, 0);
    host_shadow(1, 1'b1, 6, 1);
    host_shadow(3, 1'b1, 6, 0);
    host_commit(16'h0040);
    note($sformatf("group 6 member removed %0d bytes into line frame %0d", payload_bytes, line_frame));
    wait_start(6, 2, 10);
    spi_write(REG_GROUP_LOA, 16'h0040);
    expect_loa[6] = 1'b0;
    host_int_enable(16'h0000);
    if (INTN !== 1'b1)
      fail("INTN low with no interrupt enabled");
    check_group(6);
    check_group(7);
    check_lock();
  endtask

  // 3 frames of differential delay with J1 in mid-row, GROUP_RESET late in a frame
  task automatic delay3_plan();
    integer i;
    integer list [0:7];
    integer delays [0:7];
    integer seqs [0:7];
    list = '{10, 17, 24, 29, 32, 36, 38, 44};
    delays = '{0, 3, 1, 3, 2, 0, 3, 1};
    seqs = '{4, 0, 6, 2, 7, 1, 5, 3};
    for (i = 0; i < 8; i = i + 1)
      plan(list[i], 15, seqs[i], 12'h7C0, delays[i]);
  endtask

  task automatic delay3_setup();
    program_group(15);
    host_commit(16'h8000);
  endtask

  task automatic delay3_run();
    wait_line(4, 0.3);
    check_state(15, STATE_ALIGN);
    wait_line(5, 0.1);
    check_state(15, STATE_WAIT);
    wait_start(15, 1, 6);

    // hold from word 75 of the most-delayed member's frame, release near word 86
    wait_line(6, 600.0 / 756.0);
    host_group_reset(16'h8000, 1'b1);
    check_state(9, STATE_RUN);
    host_group_reset(16'h8000, 1'b0);
    note($sformatf("group 15 released %0d bytes into line frame %0d", payload_bytes, line_frame));
    check_group(15);
    wait_start(15, 2, 8);
    wait_line(7, 0.5);
    check_group(15);
    check_frame(15);
  endtask

  // member 39 moves from group 4 to group 1, whose boundary comes first, and member 34
  // moves from group 12 into group 14, whose read frame it no longer holds
  task automatic move_plan();
    plan(7, 1, 0, 12'h600, 0);
    plan(15, 1, 1, 12'h600, 2);
    plan(23, 4, 0, 12'h5FE, 0);
    plan(31, 4, 1, 12'h5FE, 1);
    plan(39, 4, 2, 12'h5FE, 0);
    plan(4, 12, 0, 12'h90E, 0);
    plan(34, 12, 1, 12'h90E, 0);
    plan(18, 12, 2, 12'h90E, 1);
    plan(11, 14, 0, 12'h30C, 0);
    plan(42, 14, 1, 12'h30C, 0);
  endtask

  task automatic move_setup();
    program_group(4);
    program_group(1);
    program_group(12);
    program_group(14);
    host_commit(16'h5012);
  endtask

  task automatic move_run();
    wait_start(1, 1, 5);
    wait_start(4, 1, 6);
    wait_start(12, 1, 6);
    wait_start(14, 1, 7);

    wait_line(7, 0.3);
    host_shadow(39, 1'b1, 1, 2);
    host_shadow(34, 1'b1, 14, 2);
    host_shadow(18, 1'b1, 12, 1);
    host_commit(16'h5012);
    check_commit(16'h5012);
    wait_line(9, 0.5);
    host_int_enable(int_enable | 16'h0020);

    // group 1 meets its boundary first and must defer
    wait_line(10, 0.55);
    spi_expect(REG_COMMIT_REFUSED, 16'h0002, 16'h5012, "COMMIT_REFUSED after group 1's boundary");
    check_commit(16'h5012);
    if (INTN !== 1'b0)
      fail("INTN not low after a refused commit");
    check_active(39, 16'h8402, 16'hFFFF);

    // groups 4 and 12 commit, group 1 stays pending for its next boundary
    wait_line(11, 0.5);
    check_commit(16'h5012);
    if (commit_pending[4] || commit_pending[12] || !commit_pending[1])
      fail("groups 4 and 12 were expected to commit and group 1 to wait");
    check_active(39, 16'h0000, 16'h8000);
    check_active(34, 16'h0000, 16'h8000);
    check_group(4);
    check_group(12);

    // group 4 has committed since the refusal, so group 1 takes its commit once stopped
    host_group_reset(16'h0002, 1'b1);
    check_count(1);
    host_group_reset(16'h0002, 1'b0);
    check_commit(16'h5012);
    if (commit_pending[1])
      fail("group 1 did not take its commit once stopped");
    check_active(39, 16'h8102, 16'hFFFF);
    wait_start(1, 2, 13);

    // group 14 stops at its boundary and cannot align with member 34
    wait_line(12, 0.6);
    if (sb_mode[14] == SB_RUN)
      fail("group 14 was expected to stop at its boundary");
    check_group(14);
    check_state(14, STATE_ALIGN);
    spi_expect(REG_GROUP_LOA, 16'h4000, 16'h4000, "GROUP_LOA of group 14");
    host_shadow(34, 1'b0, 14, 2);
    host_commit(16'h4000);
    check_commit(16'h5012);
    spi_write(REG_COMMIT_REFUSED, 16'h0002);
    expect_refused[1] = 1'b0;
    host_int_enable(int_enable & ~16'h0020);
    check_intn();
    wait_start(14, 2, 14);
    wait_line(13, 0.5);
    check_group(4);
    check_group(1);
    check_group(12);
    check_group(14);
  endtask

  // LCAS group 8 adds members 16 and 19 and drops member 43 at its boundary at MFI 528, group 11
  // receives a bad CRC, member 45 changes its SQ and group 10 lies 4 frames apart
  task automatic lcas_plan();
    plan(6, -1, 0, 12'h518, 0);
    plan(43, -1, 1, 12'h518, 1);
    plan(33, -1, 2, 12'h518, 0);
    plan(16, -1, 3, 12'h518, 1);
    ctrl_old[6] = CTRL_NORM;
    ctrl_old[43] = CTRL_NORM;
    ctrl_old[33] = CTRL_EOS;
    ctrl_old[16] = CTRL_IDLE;
    ctrl_new[6] = CTRL_NORM;
    ctrl_new[43] = CTRL_IDLE;
    ctrl_new[33] = CTRL_NORM;
    ctrl_new[16] = CTRL_EOS;
    sq_new[6] = 8'd0;
    sq_new[43] = 8'd1;
    sq_new[33] = 8'd1;
    sq_new[16] = 8'd2;
    change_tag[6] = 8'h52;
    change_tag[43] = 8'h52;
    change_tag[33] = 8'h52;
    change_tag[16] = 8'h52;

    // the packet that ends in line frame 15 has a bad CRC
    plan(25, 11, 0, 12'h238, 0);
    plan(26, 11, 1, 12'h238, 0);
    bad_crc_tag[25] = 8'h24;

    // both locked from line frame 13
    plan(20, 10, 1, 12'hA08, 0);
    plan(21, 10, 0, 12'hA08, 4);

    // SQ received in frames 1 and 17
    plan(45, -1, 5, 12'h66E, 0);
    sq_new[45] = 8'd9;
    change_tag[45] = 8'h68;

    // member 19 joins LCAS group 8 with the same packet as member 16
    plan(19, -1, 3, 12'h518, 0);
    ctrl_old[19] = CTRL_IDLE;
    ctrl_new[19] = CTRL_NORM;
    sq_new[19] = 8'd3;
    change_tag[19] = 8'h52;

    // group 11 gains member 37, which sends IDLE, and member 8 joins it three frames ahead
    plan(37, 11, 2, 12'h238, 0);
    ctrl_old[37] = CTRL_IDLE;
    ctrl_new[37] = CTRL_IDLE;
    plan(8, -1, 3, 12'h23B, 0);
  endtask

  task automatic lcas_setup();
    host_lcas(16'h0101);
    host_shadow(45, 1'b0, 10, 0);
    host_shadow(8, 1'b0, 11, 3);
    host_shadow(19, 1'b0, 8, 3);
    host_shadow(6, 1'b1, 8, 0);
    host_shadow(43, 1'b1, 8, 1);
    host_shadow(33, 1'b1, 8, 2);
    host_shadow(16, 1'b0, 8, 3);
    program_group(10);
    program_group(11);
    host_commit(16'h0D00);
    loa_ignore[10] = 1'b1;
    check_active(16, 16'h0000, 16'h8000);
  endtask

  task automatic lcas_run();
    wait_start(11, 1, 11);
    wait_start(8, 1, 12);
    wait_line(10, 0.85);
    clear_alarms();
    host_int_enable(int_enable | 16'h0006);
    check_intn();

    wait_line(15, 0.7);
    if (INTN !== 1'b0)
      fail("INTN not low after the CRC alarm");
    spi_expect(REG_INT_STATUS, 16'h0002, 16'h0002, "INT_STATUS after the CRC alarm");
    spi_expect(REG_CRC + 15'd1, 16'h0200, 16'hFFFF, "CRC alarm of member 25");
    spi_write(REG_CRC + 15'd1, 16'h0200);
    expect_crc[25] = 1'b0;
    spi_expect(REG_CRC + 15'd1, 16'h0000, 16'hFFFF, "CRC alarm of member 25 after writing 1");
    check_intn();

    // the read side enters MFI 528 soon after the line does
    while (line_frame < 17 || (line_frame == 17 && payload_bytes < 300 && sb_member[8][2] != 16))
      @(line_tick);
    if (sb_count[8] != 4 || sb_member[8][2] != 16 || sb_member[8][3] != 19)
      fail("group 8 did not take the LCAS change at MFI 528");
    check_group(8);
    check_frame(8);
    check_active(16, 16'h8802, 16'hFFFF);
    check_active(19, 16'h8803, 16'hFFFF);
    spi_expect(REG_SHADOW + 15'd19, 16'h8803, 16'hFFFF, "SHADOW of member 19 loaded from its packet");
    check_active(43, 16'h0000, 16'h8000);
    check_active(33, 16'h8801, 16'hFFFF);
    spi_expect(REG_SHADOW + 15'd16, 16'h8802, 16'hFFFF, "SHADOW of member 16 loaded from its packet");
    spi_expect(REG_MEMBER_RX + 15'd16, 16'h0302, 16'h0FFF, "MEMBER_RX of member 16");
    check_group(10);
    check_state(10, STATE_ALIGN);
    check_member(45);

    // member 45 receives its new SQ at the H4 of line frame 17
    check_alarms(17);
  endtask

  // GROUP_RESET of group 7 released after its start point in line frames 11 and 12, the second
  // time one CLK cycle later against the line, and before it in line frame 13: the group must
  // begin line frames 12, 13 and 13
  task automatic restart_run();
    integer starts;
    real    release_start;
    wait_line(11, 0.6);
    starts = sb_starts[7];
    host_group_reset(16'h0080, 1'b1);
    release_start = $realtime + 12000.0;
    host_group_reset_at(release_start, 16'h0080, 1'b0);
    wait_start(7, starts + 1, 12);
    wait_line(12, 0.5);
    host_group_reset(16'h0080, 1'b1);
    host_group_reset_at(release_start + LINE_WORDS * LCLK_PERIOD + clk_period, 16'h0080, 1'b0);
    wait_line(13, 0.03);
    host_group_reset(16'h0080, 1'b1);
    host_group_reset(16'h0080, 1'b0);
    wait_start(7, starts + 2, 13);
    check_group(7);
  endtask

  // member 8 joins running group 11 three frames ahead of its read frame, then T3 and T7 with
  // LCAS group 0, which has no members
  task automatic join_run();
    wait_line(14, 0.3);
    host_shadow(8, 1'b1, 11, 3);
    host_commit(16'h0800);

    // the read side enters MFI 248 soon after the line does
    wait_line(16, 0.45);
    if (sb_count[11] != 4 || sb_mode[11] != SB_RUN)
      fail("group 11 did not keep running with member 8 after its boundary at MFI 248");
    check_active(8, 16'h8B03, 16'hFFFF);

    // Member 43 is enabled in LCAS group 8 and its first whole packet, in line frame 16, sends
    // IDLE. With its shadow entry moved to LCAS group 0 and enabled, the load leaves it disabled,
    // so group 0's commit is not refused and takes the loaded entry, and the member stays in
    // group 8. The entry is put back before group 8 reaches its boundary at MFI 528.
    wait_line(16, 0.6);
    host_shadow(43, 1'b1, 0, 1);
    host_commit(16'h0001);
    spi_expect(REG_COMMIT_REFUSED, 16'h0000, 16'h0001, "COMMIT_REFUSED of LCAS group 0 while member 43 sends IDLE");
    check_active(43, 16'h8801, 16'hFFFF);
    spi_expect(REG_SHADOW + 15'd43, 16'h0001, 16'hFFFF, "SHADOW of member 43 loaded from its IDLE packet");
    host_shadow(43, 1'b1, 8, 1);

    // T3: member 37 is enabled in group 11, and its shadow entry names LCAS group 0 disabled.
    // Its packet sends IDLE, so group 0 commits and leaves the member alone.
    host_shadow(37, 1'b0, 0, 2);
    host_commit(16'h0001);
    check_active(37, 16'h8B02, 16'hFFFF);
    spi_expect(REG_SHADOW + 15'd37, 16'h0002, 16'hFFFF, "SHADOW of member 37 loaded from its IDLE packet");
    spi_expect(REG_COMMIT_REFUSED, 16'h0000, 16'h0001, "COMMIT_REFUSED after an IDLE packet for group 0");

    // T7: member 26's packet sends FIXED, so the load would enable it in group 0 while it is
    // enabled in group 11, and the commit is refused
    host_shadow(26, 1'b0, 0, 1);
    host_commit(16'h0001);
    spi_expect(REG_COMMIT_REFUSED, 16'h0001, 16'h0001, "COMMIT_REFUSED of LCAS group 0");
    check_commit(16'h0001);
    check_active(26, 16'h8B01, 16'hFFFF);
    spi_expect(REG_SHADOW + 15'd26, 16'h0001, 16'hFFFF, "SHADOW of member 26 after a refused LCAS load");
    check_group(11);
  endtask

  // T4: group 5 swaps two sequence numbers at its boundary into MFI 558, at the end of line frame
  // 8, where no other commit is due, and GROUP_RESET lands in the commit walk. A group's frames
  // end one line frame apart, so the boundary is placed from the end of the frame before.
  task automatic walk_stop_run();
    real       boundary;
    real       edge40;
    reg [15:0] unused;
    wait_line(7, 0.2);
    host_shadow(0, 1'b1, 5, 4);
    host_shadow(22, 1'b1, 5, 3);
    spi_write(REG_COMMIT, 16'h0020);
    commit_pending[5] = 1'b1;
    while (sb_frame[5] != 12'h557 && line_frame <= 8)
      @(line_tick);
    boundary = frame_end_time[5] + LINE_WORDS * LCLK_PERIOD;
    edge40 = boundary + WALK_STOP_CYCLES * clk_period;
    wait_line(8, 0.9);
    group_reset_bits = group_reset_bits | 16'h0020;
    spi_frame_at(edge40 - SPI_EDGE40, 1'b0, REG_GROUP_RESET, group_reset_bits, 40, EFFECT_GROUP_RESET, unused);
    if (commit_pending[5] || commit_time[5] > edge40_time)
      fail("bench: group 5 reached its boundary after GROUP_RESET was written");
    else if (sb_frame[5] != 12'h558 || sb_word[5] != 0)
      fail("bench: group 5 sent words of frame 558 before GROUP_RESET took effect, so its commit had ended");
    else
      note($sformatf("GROUP_RESET of group 5 written %0d cycles after its last word of frame 557, %0d cycles after the predicted boundary",
                     $rtoi((edge40_time - commit_time[5]) / clk_period), $rtoi((edge40_time - boundary) / clk_period)));
    model_update();

    // the commit was under way, so it is done while the group is held
    spi_expect(REG_COMMIT, 16'h0000, 16'h0020, "COMMIT of group 5 held in its boundary walk");
    check_state(5, STATE_ALIGN);
    check_tables(0);
    check_tables(22);
    host_group_reset(16'h0020, 1'b0);
    wait_start(5, 2, 10);
    check_group(5);
  endtask

  // P1: group 13 is made valid once member 28 has been held out by its SQ, and must wait for the
  // first frame that member 28 holds from its J1, which is line frame 18
  task automatic late_lock_run();
    wait_line(5, 0.3);
    host_shadow(28, 1'b1, 13, 1);
    host_commit(16'h2000);
    check_group(13);
    wait_line(16, 0.6);
    check_state(13, STATE_ALIGN);
    check_member(28);
    wait_line(17, 0.6);
    check_state(13, STATE_ALIGN);
    wait_start(13, 1, 18);
    check_group(13);
  endtask

  // Group 9 takes a commit at its boundary into MFI 118. A second commit written after that
  // boundary waits for the next one, into MFI 128, and the group must read every frame up to it.
  task automatic next_boundary_run();
    wait_line(6, 0.2);
    host_commit(16'h0200);
    while (commit_pending[9] && line_frame <= 8)
      @(line_tick);
    if (commit_pending[9])
      fail("group 9 did not take its commit at its boundary into MFI 118");

    wait_line(9, 0.6);
    check_commit(16'h0200);
    host_commit(16'h0200);
    check_commit(16'h0200);

    // two frames short of the next boundary
    while (((sb_frame[9] & 4095) < 12'h126 || sb_word[9] < 8) && line_frame < 23)
      @(line_tick);
    if (sb_mode[9] != SB_RUN || (sb_frame[9] & 4095) < 12'h126 || sb_word[9] < 8)
      fail($sformatf("group 9 stopped at frame %03x word %0d, before its boundary into MFI 128", sb_frame[9] & 4095, sb_word[9]));
    check_commit(16'h0200);
    check_group(9);
  endtask

  // scenarios side by side on their own members and groups, J1 in mid-row
  task automatic run_mixed();
    line_setup(3 * SPE_ROW_WORDS + 39 * 12);
    bringup_plan();
    alarms_plan();
    delay3_plan();
    move_plan();
    lcas_plan();
    chip_start();
    host_depth(40);
    spi_expect(REG_START_DEPTH, 16'd40, 16'h003F, "START_DEPTH written 40");
    bringup_setup();
    alarms_setup();
    delay3_setup();
    move_setup();
    lcas_setup();
    fork
      bringup_run();
      alarms_run();
      delay3_run();
      move_run();
      lcas_run();
      restart_run();
      join_run();
      late_lock_run();
      walk_stop_run();
      next_boundary_run();
    join
  endtask

  // SCSN, LINE_RESET and RSTN in mid-traffic, each followed by an access in the first cycle allowed.
  // Group 1 and member 24 of group 7 share bank 0 and START_DEPTH is 1, so that reads follow the
  // writer by one word and meet the writes of their own bank.
  task automatic run_resets();
    integer    frame;
    integer    m;
    real       edge40;
    reg [15:0] unused;
    integer    table_members [0:7];
    table_members = '{3, 5, 20, 21, 22, 30, 31, 42};

    // J1 in mid-row, so that an SPE word comes in the first cycle after RSTN and the J1 group next
    first_j1 = RSTN_WORD + LINE_RESET_CYCLES;
    line_setup(2 * SPE_ROW_WORDS + 500);
    plan(0, 1, 1, 12'h200, 0);
    plan(8, 1, 2, 12'h200, 0);
    plan(16, 1, 0, 12'h200, 0);
    plan(24, 7, 0, 12'h4A0, 0);
    plan(43, -1, 1, 12'h4A0, 0);

    // The members of the table cases send MFI1 = 8 in line frame 0 and lock only in line frame 9,
    // so that their groups never start.
    for (m = 0; m < 8; m = m + 1)
      mfi_offset[table_members[m]] = 12'h018;
    chip_start();
    host_depth(1);
    program_plan();
    host_commit(16'h0082);
    spi_tables();
    note($sformatf("table cases done %0d bytes into line frame %0d", payload_bytes, line_frame));

    // group 7 waits for its start point with member 24 alone, and a commit that adds member 43
    // takes effect half a word before the earliest start point
    host_shadow(43, 1'b1, 7, 1);
    edge40 = LCLK_PERIOD * (j1_word(2) + 5 * 12);
    spi_frame_at(edge40 - SPI_EDGE40, 1'b0, REG_COMMIT, 16'h0080, 40, EFFECT_NONE, unused);
    note_alignment(7, edge40_time);
    commit_pending[7] = 1'b1;
    wait_ns(120.0 * clk_period);
    model_update();
    wait_start(1, 1, 2);
    wait_start(7, 1, 3);
    if (sb_count[7] != 2)
      fail($sformatf("group 7 started with %0d members, expected 2", sb_count[7]));

    // SCSN rising mid-frame on a write that would stop group 7, then one bit short
    spi_frame(1'b0, REG_GROUP_RESET, 16'h0080, 30, EFFECT_NONE, unused);
    spi_expect(REG_GROUP_RESET, 16'h0000, 16'hFFFF, "first access after a frame cut at bit 30");
    spi_frame(1'b0, REG_GROUP_RESET, 16'h0080, 39, EFFECT_NONE, unused);
    spi_expect(REG_GROUP_RESET, 16'h0000, 16'hFFFF, "first access after a frame of 39 bits");

    // LINE_RESET, with new MFI numbering while the line side is held
    line_reset_begin();
    spi_expect(REG_CONTROL, 16'h0001, 16'hFFFF, "first access after LINE_RESET");
    spi_expect(REG_LOCK, 16'h0000, 16'hFFFF, "LOCK during LINE_RESET");
    frame = line_frame + 1;
    mfi_offset[0] = 12'hB30 - frame;
    mfi_offset[8] = 12'hB30 - frame;
    mfi_offset[16] = 12'hB30 - frame;
    mfi_offset[24] = 12'hC50 - frame;
    mfi_offset[43] = 12'hC50 - frame;
    line_reset_end(frame, 1'b1);
    spi_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "first access after LINE_RESET was cleared");

    // while the members lock again, with the LOA of groups 1 and 7 standing
    lower_refusal(16'h0008);
    note($sformatf("refusal cases done %0d bytes into line frame %0d", payload_bytes, line_frame));

    // members lock again at the H4 of the next frame, with no LOM
    wait_line(frame + 1, 0.6);
    check_lock();
    spi_expect(REG_LOM, 16'h0000, 16'hFFFF, "LOM after LINE_RESET");
    spi_expect(REG_LOM + 15'd2, 16'h0000, 16'hFFFF, "LOM after LINE_RESET");
    spi_expect(REG_GROUP_LOA, 16'h0082, 16'hFFFF, "GROUP_LOA after LINE_RESET");
    wait_start(1, 2, frame + 2);
    wait_start(7, 2, frame + 2);

    // a commit of group 1 waits for its boundary, and RSTN falls while group 5's commit walks
    wait_line(frame + 2, 0.1);
    host_shadow(0, 1'b1, 1, 2);
    host_shadow(8, 1'b1, 1, 1);
    spi_write(REG_COMMIT, 16'h0002);
    commit_pending[1] = 1'b1;
    check_commit(16'h0002);
    host_shadow(40, 1'b1, 5, 0);
    fork
      spi_write(REG_COMMIT, 16'h0020);
      begin
        @(spi_edge40);
        wait_ns(24.0 * clk_period);
        RSTN = 1'b0;
      end
    join
    chip_reset_pulse();
    spi_expect(REG_COMMIT, 16'h0000, 16'hFFFF, "COMMIT after RSTN");
    spi_expect(REG_START_DEPTH, 16'd32, 16'hFFFF, "START_DEPTH after RSTN");
    spi_expect(REG_SHADOW + 15'd8, 16'h0000, 16'hFFFF, "SHADOW after RSTN");
    spi_expect(REG_ACTIVE + 15'd40, 16'h0000, 16'hFFFF, "ACTIVE after RSTN in a commit walk");
    check_group(5);
    spi_expect(REG_GROUP_LOA, 16'h0000, 16'hFFFF, "GROUP_LOA after RSTN");
    spi_expect(REG_INT_STATUS, 16'h0000, 16'hFFFF, "INT_STATUS after RSTN");

  endtask

  // SPI RUN

  // members 1 and 2 send CTRL = NORM in line frames 0 and 1, whose J1 groups the chip must drop
  task automatic spi_line_resets();
    reg [15:0] unused;
    wait_line(0, 0.57);
    check_rx(1);
    spi_frame(1'b0, REG_CONTROL, 16'hFFFF, 40, EFFECT_LINE_HOLD, unused);
    spi_expect(REG_CONTROL, 16'h0001, 16'hFFFF, "CONTROL written FFFF");
    line_reset_end(1, 1'b0);
    spi_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL written 0");
    wait_line(1, 0.57);
    check_rx(2);
    check_lock();

    // nothing after this needs the line, and an idle line halves the simulation time
    line_enable = 1'b0;
  endtask

  task automatic spi_registers();

    // reset values
    spi_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL reset value");
    spi_expect(REG_GROUP_RESET, 16'h0000, 16'hFFFF, "GROUP_RESET reset value");
    spi_expect(REG_LCAS_MODE, 16'h0000, 16'hFFFF, "LCAS_MODE reset value");
    spi_expect(REG_INT_STATUS, 16'h0000, 16'hFFFF, "INT_STATUS reset value");
    spi_expect(REG_GROUP_STATUS + 15'd15, 16'h0000, 16'hFFFF, "GROUP_STATUS reset value");
    spi_expect(REG_SHADOW + 15'd47, 16'h0000, 16'hFFFF, "SHADOW reset value");
    spi_expect(REG_MEMBER_MFI + 15'd17, 16'h0000, 16'hFFFF, "MEMBER_MFI reset value");
    spi_write(REG_GROUP_RESET, 16'hA5A5);
    spi_expect(REG_GROUP_RESET, 16'hA5A5, 16'hFFFF, "GROUP_RESET");
    spi_write(REG_GROUP_RESET, 16'h0000);

    // commits of stopped groups: a valid set, a gap in the SQ, a refusal and its retry
    host_shadow(3, 1'b1, 4, 0);
    check_active(3, 16'h0000, 16'hFFFF);
    host_commit(16'h0010);
    spi_expect(REG_COMMIT, 16'h0000, 16'hFFFF, "COMMIT of a stopped group");
    check_active(3, 16'h8400, 16'hFFFF);
    check_group(4);
    host_shadow(5, 1'b1, 4, 2);
    host_commit(16'h0010);
    spi_expect(REG_GROUP_LOA, 16'h0010, 16'hFFFF, "GROUP_LOA with SQ 0 and 2");
    check_group(4);
    host_shadow(5, 1'b1, 4, 0);
    host_shadow(3, 1'b1, 6, 0);
    host_commit(16'h0040);
    spi_expect(REG_COMMIT, 16'h0040, 16'hFFFF, "COMMIT of group 6 refused");
    spi_expect(REG_COMMIT_REFUSED, 16'h0040, 16'hFFFF, "COMMIT_REFUSED of group 6");
    host_int_enable(16'h0020);
    if (INTN !== 1'b0)
      fail("INTN not low with COMMIT_REFUSED enabled");
    host_commit(16'h0010);
    spi_expect(REG_COMMIT, 16'h0000, 16'hFFFF, "COMMIT after group 4 let member 3 go");
    check_active(3, 16'h8600, 16'hFFFF);
    check_active(5, 16'h8400, 16'hFFFF);
    check_group(6);
    spi_write(REG_COMMIT_REFUSED, 16'h0040);
    if (INTN !== 1'b1)
      fail("INTN still low after COMMIT_REFUSED was cleared");
    spi_write(REG_GROUP_LOA, 16'h0010);
    expect_refused[6] = 1'b0;
    expect_loa[4] = 1'b0;
    spi_expect(REG_INT_STATUS, 16'h0000, 16'hFFFF, "INT_STATUS after clearing");
  endtask

  // Fields, unused addresses and frame lengths, on a chip whose groups wait for their start
  // point. START_DEPTH, LCAS_MODE, INT_ENABLE and the SHADOW entry of member 17 are put back.
  task automatic register_fields();
    reg [15:0] value;
    spi_write(15'h00B, 16'hFFFF);
    spi_expect(15'h00B, 16'h0000, 16'hFFFF, "unused address 00B");
    spi_expect(15'h060, 16'h0000, 16'hFFFF, "unused address 060");
    spi_expect(15'h1FF, 16'h0000, 16'hFFFF, "unused address 1FF");
    spi_write(REG_START_DEPTH, 16'hFFFF);
    spi_expect(REG_START_DEPTH, 16'h003F, 16'hFFFF, "START_DEPTH written FFFF");
    spi_write(REG_LCAS_MODE, 16'h5A5A);
    spi_expect(REG_LCAS_MODE, 16'h5A5A, 16'hFFFF, "LCAS_MODE");
    host_lcas(16'h0000);
    spi_write(REG_INT_ENABLE, 16'hFFFF);
    spi_expect(REG_INT_ENABLE, 16'h007F, 16'hFFFF, "INT_ENABLE written FFFF");
    host_int_enable(16'h0000);
    spi_write(REG_SHADOW + 15'd17, 16'hFFFF);
    spi_expect(REG_SHADOW + 15'd17, 16'h8F3F, 16'hFFFF, "SHADOW written FFFF");
    host_shadow(17, shadow_enable[17], shadow_group[17], shadow_seq[17]);
    spi_write(REG_ID, 16'h1234);
    spi_expect(REG_ID, 16'h4B56, 16'hFFFF, "ID after a write");

    // bits past the 40th are ignored, short frames are dropped
    spi_frame(1'b0, REG_START_DEPTH, 16'h0011, 44, EFFECT_NONE, value);
    spi_frame(1'b1, REG_START_DEPTH, 16'h0000, 44, EFFECT_NONE, value);
    if (value !== 16'h0011)
      fail($sformatf("44-bit read after a 44-bit write returns %04x, expected 0011", value));
    spi_frame(1'b0, REG_START_DEPTH, 16'h0007, 39, EFFECT_NONE, value);
    spi_frame(1'b0, REG_START_DEPTH, 16'h0007, 20, EFFECT_NONE, value);
    spi_expect(REG_START_DEPTH, 16'h0011, 16'hFFFF, "START_DEPTH after frames of 39 and 20 bits");
    host_depth(32);
  endtask

  // A lower group is refused and retried after a commit of another group. The chip's other
  // alarms stand in INT_STATUS as given.
  task automatic lower_refusal(input [15:0] standing);
    host_int_enable(16'h0020);
    host_shadow(21, 1'b1, 13, 0);
    host_shadow(20, 1'b1, 13, 1);
    host_commit(16'h2000);
    host_shadow(20, 1'b1, 8, 0);
    host_commit(16'h0100);
    spi_expect(REG_COMMIT, 16'h0100, 16'hFFFF, "COMMIT of group 8 refused");
    spi_expect(REG_COMMIT_REFUSED, 16'h0100, 16'hFFFF, "COMMIT_REFUSED of group 8");
    check_intn();
    host_shadow(22, 1'b1, 11, 0);
    host_commit(16'h0800);
    spi_expect(REG_COMMIT, 16'h0100, 16'hFFFF, "COMMIT after group 11, group 8 still refused");
    check_active(22, 16'h8B00, 16'hFFFF);
    check_active(20, 16'h8D01, 16'hFFFF);
    host_commit(16'h2000);
    spi_expect(REG_COMMIT, 16'h0000, 16'hFFFF, "COMMIT after group 13 let member 20 go");
    check_active(20, 16'h8800, 16'hFFFF);
    check_active(21, 16'h8D00, 16'hFFFF);
    check_group(8);
    check_group(13);
    spi_expect(REG_COMMIT_REFUSED, 16'h0100, 16'hFFFF, "COMMIT_REFUSED of group 8 after its retry");
    spi_write(REG_COMMIT_REFUSED, 16'h0100);
    expect_refused[8] = 1'b0;
    spi_expect(REG_INT_STATUS, standing, 16'hFFFF, "INT_STATUS after clearing group 8");
    host_int_enable(16'h0000);
  endtask

  // T3 and T6 of the table-switch model on stopped groups, unused member slots, and a
  // repeated sequence number
  task automatic spi_tables();

    // member 3 in group 6 and member 5 in group 4
    host_shadow(3, 1'b1, 6, 0);
    host_shadow(5, 1'b1, 4, 0);
    host_commit(16'h0050);

    // member slots 48 to 63 of the per-member registers
    spi_write(REG_SHADOW + 15'd48, 16'hFFFF);
    spi_expect(REG_SHADOW + 15'd48, 16'h0000, 16'hFFFF, "unused address 0B0");
    spi_expect(REG_ACTIVE + 15'd55, 16'h0000, 16'hFFFF, "unused address 0F7");
    spi_expect(REG_MEMBER_MFI + 15'd60, 16'h0000, 16'hFFFF, "unused address 13C");
    spi_expect(REG_MEMBER_RX + 15'd63, 16'h0000, 16'hFFFF, "unused address 17F");

    // two members with sequence number 0: the group does not start and reports LOA
    host_shadow(30, 1'b1, 2, 0);
    host_shadow(31, 1'b1, 2, 0);
    host_commit(16'h0004);
    spi_expect(REG_GROUP_LOA, 16'h0004, 16'hFFFF, "GROUP_LOA with SQ 0 twice");
    check_group(2);
    spi_write(REG_GROUP_LOA, 16'h0004);
    expect_loa[2] = 1'b0;

    // T3: member 3 is enabled in group 6 and its shadow entry names group 12 disabled
    host_shadow(3, 1'b0, 12, 0);
    host_commit(16'h1000);
    check_active(3, 16'h8600, 16'hFFFF);
    spi_expect(REG_COMMIT_REFUSED, 16'h0000, 16'h1000, "COMMIT_REFUSED of group 12");
    host_shadow(3, 1'b1, 6, 0);

    // T6: members 3 and 42 swap groups 6 and 4, so each commit is refused by the other
    host_shadow(42, 1'b1, 4, 1);
    host_commit(16'h0010);
    host_shadow(3, 1'b1, 4, 1);
    host_shadow(42, 1'b1, 6, 0);
    host_commit(16'h0050);
    spi_expect(REG_COMMIT, 16'h0050, 16'hFFFF, "COMMIT of a swap");
    spi_expect(REG_COMMIT_REFUSED, 16'h0050, 16'hFFFF, "COMMIT_REFUSED of a swap");

    // the host splits the swap: member 42 is removed from group 4 first, and a commit of
    // another group retries both
    host_shadow(42, 1'b0, 6, 0);
    host_commit(16'h0800);
    spi_expect(REG_COMMIT, 16'h0000, 16'hFFFF, "COMMIT after the removal");
    check_active(3, 16'h8401, 16'hFFFF);
    check_active(42, 16'h0000, 16'h8000);
    check_active(5, 16'h8400, 16'hFFFF);
    host_shadow(42, 1'b1, 6, 0);
    host_commit(16'h0040);
    check_active(42, 16'h8600, 16'hFFFF);
    check_group(4);
    check_group(6);
    spi_write(REG_COMMIT_REFUSED, 16'h0050);
    expect_refused[4] = 1'b0;
    expect_refused[6] = 1'b0;

    spi_expect(REG_INT_STATUS, 16'h0000, 16'hFFFF, "INT_STATUS after the table cases");
  endtask

  // The bench's output rule against the reference model's expected words: 4 groups of 12,
  // member 12g + i with SQ (5i + 3g + 1) mod 12, starting on MFI 18.
  reg [31:0] model_case [0:3199];

  task automatic check_model_case();
    integer g;
    integer i;
    integer w;
    integer b;
    integer index;
    integer mismatches;
    integer order [0:11];
    reg [31:0] expected;
    for (i = 0; i < 3200; i = i + 1)
      model_case[i] = 32'hXXXXXXXX;
    $readmemh("tests/cases/model_expect.hex", model_case);
    mismatches = 0;
    for (g = 0; g < 4; g = g + 1) begin
      for (i = 0; i < 12; i = i + 1)
        order[(5 * i + 3 * g + 1) % 12] = 12 * g + i;
      for (w = 0; w < 400; w = w + 1) begin
        expected = 32'd0;
        for (b = 0; b < 4; b = b + 1) begin
          index = 4 * w + b;
          expected = {expected[23:0], payload_byte(order[index % 12], 18, index / 12)};
        end
        if (model_case[2 * (400 * g + w)] !== g || model_case[2 * (400 * g + w) + 1] !== expected) begin
          mismatches = mismatches + 1;
          if (mismatches <= 3)
            fail($sformatf("reference model case: group %0d word %0d reads %0h %08x, the output rule gives %0d %08x",
                           g, w, model_case[2 * (400 * g + w)], model_case[2 * (400 * g + w) + 1], g, expected));
        end
      end
    end
    note($sformatf("reference model case: 1600 words compared, %0d differ", mismatches));
  endtask

  // JOIN RUN

  // A commit with no other under way is done within 64 cycles.
  localparam integer BOUNDARY_CYCLES = 64;

  // A gap is a line interval counted in CLK cycles, so with the two clocks drifting against
  // each other the same interval can read one cycle longer in a later frame.
  localparam integer SAMPLE_CYCLES = 1;

  integer join_normal [0:15];                // longest gap of the four frames before the boundary
  integer join_frame [0:15];                 // the boundary frame

  // Cycles by which the corner turn sends member m's word of a block after member 0's. Its read
  // side reads quad q in eight rounds, one read a cycle, and then sends members 4q to 4q + 3 one a
  // cycle (keatite-vcat plan, Corner turn).
  function automatic integer turn_cycle(input integer m);
    turn_cycle = 8 * (m / 4) + m % 4;
  endfunction

  // Member m has joined running group g at its boundary into frame boundary. The group must run on
  // with both members, no LOA, no fall of INTN and no pause beyond the commit. Word 0 of the
  // boundary frame needs every member's word 0 of it, so where the joining member comes later in
  // the corner turn than every old member, the group may also wait for that word.
  task automatic join_verdict(input integer g, input integer m, input [15:0] entry, input integer boundary, input integer limit);
    integer    k;
    integer    gap;
    integer    normal;
    integer    latest;
    integer    late;
    string     problems;
    reg [15:0] value;
    while (line_frame <= limit && !sb_broken[g] && (sb_mode[g] != SB_RUN || sb_frame[g] < boundary || (sb_frame[g] == boundary && sb_word[g] == 0)))
      @(line_tick);
    if (sb_broken[g])
      return;
    if (sb_mode[g] != SB_RUN || sb_frame[g] < boundary) begin
      fail($sformatf("group %0d did not reach frame %03x by line frame %0d", g, boundary & 4095, limit));
      return;
    end
    if (sb_count[g] != 2)
      fail($sformatf("bench: group %0d passed its boundary into frame %03x with %0d members in the model", g, boundary & 4095, sb_count[g]));
    normal = 0;
    for (k = 1; k <= 4; k = k + 1)
      if (frame_gap[g][(boundary - k) & 15] > normal)
        normal = frame_gap[g][(boundary - k) & 15];
    latest = 0;
    for (k = 0; k < sb_count[g]; k = k + 1)
      if (sb_member[g][k] != m && turn_cycle(sb_member[g][k]) > latest)
        latest = turn_cycle(sb_member[g][k]);
    late = turn_cycle(m) > latest ? turn_cycle(m) - latest : 0;
    gap = frame_gap[g][boundary & 15];
    join_normal[g] = normal;
    join_frame[g] = boundary;
    note($sformatf("group %0d: word 0 of frame %03x came %0d cycles after the frame before, at most %0d in the four frames before, member %0d %0d cycles later in the corner turn",
                   g, boundary & 4095, gap, normal, m, late));

    // every symptom in one line
    problems = "";
    if (intn_falls > 0)
      problems = $sformatf("%s, INTN fell at %0.3f us", problems, intn_fall_time / 1000.0);
    spi_read(REG_GROUP_LOA, value);
    if (value[g])
      problems = $sformatf("%s, GROUP_LOA reads %04x", problems, value);
    if (gap_frame[g][boundary & 15] != boundary)
      problems = $sformatf("%s, frame %03x did not follow the frame before", problems, boundary & 4095);
    else if (gap > normal + BOUNDARY_CYCLES + late)
      problems = $sformatf("%s, output paused %0d cycles, %0d more than in the four frames before, with %0d for the commit and %0d for the joining member",
                           problems, gap, gap - normal, BOUNDARY_CYCLES, late);
    spi_read(REG_GROUP_STATUS + g[14:0], value);
    if (value[15:14] != STATE_RUN || value[13:8] != 2)
      problems = $sformatf("%s, GROUP_STATUS reads %04x", problems, value);
    if (problems != "")
      fail($sformatf("member %0d joining group %0d at frame %03x%s", m, g, boundary & 4095, problems));
    check_active(m, entry, 16'hFFFF);
  endtask

  // Every frame after the boundary that group g has begun, at least one, must come with the gap of
  // the four frames before it. A joining member moves both ends of a gap alike, so only a pause
  // that outlasts the boundary shows here.
  task automatic join_after(input integer g, input integer limit);
    integer frame;
    integer longest;
    integer frames;
    while (line_frame <= limit && !sb_broken[g] && (sb_mode[g] != SB_RUN || sb_frame[g] <= join_frame[g] || (sb_frame[g] == join_frame[g] + 1 && sb_word[g] == 0)))
      @(line_tick);
    if (sb_broken[g])
      return;
    longest = 0;
    frames = 0;
    for (frame = join_frame[g] + 1; (frame < sb_frame[g] || frame == sb_frame[g] && sb_word[g] > 0) && frame < join_frame[g] + 16; frame = frame + 1) begin
      if (gap_frame[g][frame & 15] != frame) begin
        fail($sformatf("group %0d: frame %03x did not follow the frame before, %0d frames after the join", g, frame & 4095, frame - join_frame[g]));
        return;
      end
      frames = frames + 1;
      if (frame_gap[g][frame & 15] > longest)
        longest = frame_gap[g][frame & 15];
    end
    note($sformatf("group %0d: %0d frames after the join, gaps up to %0d cycles, at most %0d before it", g, frames, longest, join_normal[g]));
    if (frames == 0)
      fail($sformatf("group %0d began no frame after frame %03x by line frame %0d", g, join_frame[g] & 4095, limit));
    else if (longest > join_normal[g] + SAMPLE_CYCLES)
      fail($sformatf("group %0d: output gap of %0d cycles before a frame after the join, at most %0d before it", g, longest, join_normal[g]));
  endtask

  // GROUP_LOA cleared with the INTN watch held off, so that the next join is judged on its own
  task automatic join_clear();
    integer g;
    intn_watch = 1'b0;
    spi_write(REG_GROUP_LOA, 16'hFFFF);
    for (g = 0; g < group_total; g = g + 1)
      expect_loa[g] = 1'b0;
    check_intn();
    intn_falls = 0;
    intn_watch = 1'b1;
  endtask

  // A member with the same delay as a running group joins it at START_DEPTH 1, where the group
  // reads close behind the writer, so the joining member's last word of the frame before the
  // boundary can still be on its way to the bank when the commit looks at it. The corner turn
  // sends a block's member words in member order, so a joining member late in that order is the
  // hard case, and where the commit's walk finds the member scanner decides it.
  // * Group 1 runs with member 14, and member 28 joins by SHADOW 09C = 8101 and COMMIT = 0002 at
  //   the boundary into MFI 148 (line frame 8).
  // * Group 3 runs with member 0, and member 47 joins at the boundary into MFI 2A8 (line frame 9).
  // * Groups 4 to 8 each run with one member, and a member 14 places later joins at the boundary
  //   in line frames 10 to 14, so that the pair of groups 1 meets the scanner at five more phases.
  // * LCAS group 2 runs with member 4, and member 44 sends ADD, then NORM with SQ 1 in the packet
  //   of tag 3B, which adds it at the boundary into MFI 3B8 (line frame 16).
  // INT_ENABLE[3] is set and INTN is watched throughout. The frames after each boundary are then
  // held to the output gap of the frames before it.
  task automatic run_join();
    integer k;
    integer runner [0:4];
    integer joiner [0:4];
    runner = '{9, 16, 19, 22, 27};
    joiner = '{23, 30, 33, 36, 41};
    plan(14, 1, 0, 12'h140, 0);
    plan(28, -1, 1, 12'h140, 0);
    plan(0, 3, 0, 12'h29F, 0);
    plan(47, -1, 1, 12'h29F, 0);
    for (k = 0; k < 5; k = k + 1) begin
      plan(runner[k], 4 + k, 0, 12'h500 + 12'h100 * k + ((14 - k) & 15), 0);
      plan(joiner[k], -1, 1, 12'h500 + 12'h100 * k + ((14 - k) & 15), 0);
    end
    plan(4, -1, 0, 12'h3A8, 0);
    plan(44, -1, 1, 12'h3A8, 0);
    ctrl_old[4] = CTRL_NORM;
    ctrl_new[4] = CTRL_NORM;
    ctrl_old[44] = CTRL_ADD;
    ctrl_new[44] = CTRL_NORM;
    change_tag[44] = 8'h3B;
    chip_start();
    host_depth(1);
    program_plan();
    host_commit(16'h01FA);
    host_lcas(16'h0004);
    host_shadow(4, 1'b1, 2, 0);
    host_shadow(44, 1'b0, 2, 1);
    host_commit(16'h0004);
    check_active(44, 16'h0000, 16'h8000);
    wait_start(1, 1, 2);
    host_int_enable(16'h0008);
    check_intn();
    intn_watch = 1'b1;
    wait_start(3, 1, 3);

    // commits about four frames before the boundaries
    wait_line(4, 0.3);
    host_shadow(28, 1'b1, 1, 1);
    host_shadow(47, 1'b1, 3, 1);
    host_commit(16'h000A);
    check_commit(16'h000A);
    join_verdict(1, 28, 16'h8101, 12'h148, 9);
    join_clear();

    // groups 4 to 8 start in line frames 4 to 8
    wait_start(8, 1, 8);
    for (k = 0; k < 5; k = k + 1)
      host_shadow(joiner[k], 1'b1, 4 + k, 1);
    host_commit(16'h01F0);
    check_commit(16'h01F0);
    join_verdict(3, 47, 16'h8301, 12'h2A8, 10);
    join_clear();
    for (k = 0; k < 5; k = k + 1) begin
      join_verdict(4 + k, joiner[k], {4'h8, 4'(4 + k), 8'h01}, 12'h518 + 12'h100 * k, 11 + k);
      join_clear();
    end

    wait_start(2, 1, 10);
    join_verdict(2, 44, 16'h8201, 12'h3B8, 17);
    spi_expect(REG_SHADOW + 15'd44, 16'h8201, 16'hFFFF, "SHADOW of member 44 loaded from its NORM packet");
    join_clear();
    for (k = 1; k < 9; k = k + 1)
      join_after(k, 18);
    for (k = 1; k < 9; k = k + 1)
      check_group(k);
    intn_watch = 1'b0;
    check_alarms(15);
  endtask

  // CUT RUNS

  // After the cut the group must have sent a whole frame after the open ones, compared word for
  // word, and be running. GROUP_LOA must be set when it started again and clear when it ran on.
  // A stop that the data cannot show is allowed where the output paused long enough for one.
  task automatic cut_verdict(input integer g);
    reg [15:0] value;
    if (!cut_active[g]) begin
      fail($sformatf("bench: no cut reached group %0d", g));
      return;
    end
    note($sformatf("group %0d: %0d words compared after the open frames, %0d starts, longest gap %0d cycles since the cut",
                   g, cut_checked[g], sb_starts[g], cut_gap[g]));
    if (!sb_broken[g]) begin
      if (sb_mode[g] != SB_RUN)
        fail($sformatf("group %0d is not running again after the cut", g));
      else if (cut_checked[g] < 189 * sb_count[g])
        fail($sformatf("group %0d sent %0d words after the open frames, a whole frame of %0d is needed", g, cut_checked[g], 189 * sb_count[g]));
    end
    spi_read(REG_GROUP_LOA, value);
    if (value[g] && !expect_loa[g] && cut_gap[g] >= CUT_STOP_CYCLES) begin
      note($sformatf("group %0d reports LOA, and its output paused for %0d cycles, so it may have stopped and started again on the frame that was due", g, cut_gap[g]));
      expect_loa[g] = 1'b1;
    end
  endtask

  // Group 0 of 12 members 0 to 2 frames apart runs at START_DEPTH 32, and line frame 5 is cut
  // after 1,051 SPE words (row 0 and seven words of row 1) by an early J1 group. Every member's MFI
  // runs on, so group frames BF3 to BF5 hold a cut frame and BF6 is the first whole one.
  //
  // Groups 1 to 7 each have one leading member at sequence number 4, ahead of four lagging members
  // by 2 frames, so that after the cut only the leader's count of older frames keeps the group from
  // aligning on an open frame. Word 0 of a frame holds no byte of the leader, so such a start is
  // seen. The lagging members of the odd groups are all 2 frames behind, and those of the even
  // groups 1 and 2 frames.
  task automatic run_cut();
    integer i;
    integer g;
    integer leader [0:6];
    integer lag [0:27];
    for (i = 0; i < 12; i = i + 1)
      plan(4 * i + i % 4, 0, (5 * i + 7) % 12, 12'hBF0, i % 3);
    leader = '{1, 12, 23, 29, 34, 40, 46};
    lag = '{2, 17, 30, 44, 3, 18, 33, 45, 4, 19, 35, 43, 6, 20, 36, 41,
            7, 22, 38, 39, 8, 24, 25, 27, 9, 11, 13, 14};
    for (g = 1; g < 8; g = g + 1) begin
      plan(leader[g - 1], g, 4, 12'hBF0, 0);
      for (i = 0; i < 4; i = i + 1)
        plan(lag[4 * (g - 1) + i], g, (i + g) % 4, 12'hBF0, (g % 2 == 1) ? 2 : 1 + i % 2);
    end
    cut_frame = 5;
    chip_start();
    program_plan();
    host_commit(16'h00FF);
    for (g = 0; g < 8; g = g + 1)
      wait_start(g, 1, 4);
    wait_line(4, 0.5);
    for (g = 1; g < 8; g = g + 1)
      check_group(g);
    wait_line(5, 0.5);
    check_group(0);

    // Group 0 shares the output with 35 more members, so it needs until 0.3 of line frame 9 for
    // its first whole frame.
    wait_line(9, 0.3);
    for (g = 0; g < 8; g = g + 1) begin
      cut_verdict(g);
      check_group(g);
    end
    check_alarms(8);
  endtask

  // The same with a loss of signal: group 0 of 8 members 0 and 1 frame apart, and LSPE low for the
  // middle half of line frame 4 (SPE words 2,349 to 7,046), which takes its H4 as well. Group
  // frames 5E3 and 5E4 hold a short frame and 5E5 is the first whole one. Groups 1 to 4 are led
  // as in the cut run, by one member a frame ahead of the other four.
  task automatic run_cut_lspe();
    integer i;
    integer g;
    integer members [0:7];
    integer leader [0:3];
    integer lag [0:15];
    members = '{3, 9, 14, 20, 27, 33, 38, 46};
    for (i = 0; i < 8; i = i + 1)
      plan(members[i], 0, (3 * i + 5) % 8, 12'h5E0, i % 2);
    leader = '{0, 19, 26, 47};
    lag = '{5, 22, 31, 41, 1, 12, 35, 44, 2, 16, 29, 40, 7, 23, 30, 36};
    for (g = 1; g < 5; g = g + 1) begin
      plan(leader[g - 1], g, 4, 12'h5E0, 0);
      for (i = 0; i < 4; i = i + 1)
        plan(lag[4 * (g - 1) + i], g, (3 - i + g) % 4, 12'h5E0, 1);
    end
    loss_frame = 4;
    loss_from = SPE_WORDS / 4;
    loss_to = 3 * SPE_WORDS / 4;
    chip_start();
    program_plan();
    host_commit(16'h001F);
    for (g = 0; g < 5; g = g + 1)
      wait_start(g, 1, 3);
    wait_line(4, 0.2);
    for (g = 0; g < 5; g = g + 1)
      check_group(g);
    wait_line(7, 0.15);
    for (g = 0; g < 5; g = g + 1) begin
      cut_verdict(g);
      check_group(g);
    end
    check_alarms(6);
  endtask

  // A frame cut within its first eight payload columns holds no whole member word, so the chip
  // can only see that it was short once member word 0 of the next frame is complete, at SPE word
  // 107. The stop must show within 210 cycles of that LD word, the time that the start point is
  // given after the word it waits for, and the reads sample later still.
  localparam integer SHORT_STOP_CYCLES = 210;

  // every group that the short frame reached has stopped with LOA
  task automatic short_stop(input integer frame);
    reg [15:0] loa;
    reg [15:0] value;
    real       word_time;
    integer    after;
    integer    checked;
    integer    g;
    while (line_frame < frame || payload_bytes < 8)
      @(line_tick);
    word_time = $realtime;
    wait_ns(LCLK_PERIOD + SHORT_STOP_CYCLES * clk_period);
    after = $rtoi(($realtime - word_time) / clk_period);
    spi_read(REG_GROUP_LOA, loa);
    checked = 0;
    for (g = 0; g < group_total; g = g + 1) begin
      if (cut_active[g] && sb_count[g] > 0) begin
        checked = checked + 1;
        spi_read(REG_GROUP_STATUS + g[14:0], value);
        if (!loa[g])
          fail($sformatf("group %0d has no LOA %0d cycles after member word 0 of the frame after the short one (GROUP_LOA %04x)",
                         g, after, loa));
        if (value[15:14] == STATE_RUN) begin
          fail($sformatf("GROUP_STATUS %0d still reads RUN %0d cycles after member word 0 of the frame after the short one",
                         g, after));
        end else if (sb_mode[g] == SB_RUN) begin
          sb_mode[g] = SB_START;
          sb_ready[g] = 1.0e18;
        end
        expect_loa[g] = 1'b1;
      end
    end
    if (checked == 0)
      fail($sformatf("bench: no group met the short frame that line frame %0d ends", frame));
  endtask

  // GROUP_FRAME against the frame of the group's most delayed member, which a running group
  // reads away from the ends of the frame
  task automatic check_read_frame(input integer g);
    integer    s;
    integer    m;
    reg [15:0] member;
    reg [15:0] value;
    m = sb_member[g][0];
    for (s = 1; s < sb_count[g]; s = s + 1)
      if (mfi_offset[sb_member[g][s]] < mfi_offset[m])
        m = sb_member[g][s];
    wait_quiet();
    spi_read(REG_MEMBER_MFI + m[14:0], member);
    spi_read(REG_GROUP_FRAME + g[14:0], value);
    if (member[11:0] != (mfi_now[m] & 4095))
      fail($sformatf("MEMBER_MFI %0d reads %04x, expected MFI %03x", m, member, mfi_now[m] & 4095));
    if (value[11:0] != (mfi_now[m] & 4095))
      fail($sformatf("GROUP_FRAME %0d reads %03x while its most delayed member %0d is in frame %03x", g, value[11:0], m, mfi_now[m] & 4095));
  endtask

  // restart on the first whole frame
  task automatic block_verdict();
    integer g;
    for (g = 0; g < 12; g = g + 4) begin
      cut_verdict(g);
      check_group(g);
      if (cut_begin[g] == NEVER)
        fail($sformatf("group %0d did not begin again after the short frame", g));
      else if (cut_begin[g] != cut_last[g] + 1)
        fail($sformatf("group %0d began frame %03x after the short frame, expected %03x", g, cut_begin[g] & 4095, (cut_last[g] + 1) & 4095));
      else if (cut_begin_early[g])
        fail($sformatf("group %0d began frame %03x after the short frame before its start point", g, cut_begin[g] & 4095));
    end
  endtask

  // LOA and open frames cleared for the next short frame
  task automatic block_clear();
    integer g;
    spi_write(REG_GROUP_LOA, 16'h0111);
    for (g = 0; g < 12; g = g + 4) begin
      expect_loa[g] = 1'b0;
      cut_active[g] = 1'b0;
    end
  endtask

  // Groups 0, 4 and 8 of 8 members 0 to 2 frames apart run at START_DEPTH 32 from line frame 4.
  // Line frame 5 is cut after 66 SPE words, so group frames 3C3 to 3C5 are open. Every group must
  // stop with LOA and begin again on 3C6 in line frame 8, when its leading members hold two whole
  // frames after their short one.
  //
  // Line frame 10 then ends after 5 SPE words, inside its own J1 group, so that the J1 group of
  // line frame 11 follows it at once. Group frames 3C8 to 3CA are open, and the groups must begin
  // again on 3CB in line frame 13. Each locked member's MFI must have stepped at both frame
  // starts, which MEMBER_MFI shows before the groups align.
  //
  // Then LSPE is low from SPE word 5,400 of line frame 14 for 28,091 SPE words (2.99 frames)
  // while the far end goes on. The chip's frame wraps at 9,396 words in line frame 17, and the
  // J1 group of line frame 18 ends the frame begun at the wrap after 97 words, so the groups must
  // stop again. The chip's frame count is then two behind, so the members will lose lock, but
  // only after the run has ended.
  task automatic run_cut_block();
    integer i;
    integer g;
    integer m;
    integer members [0:23];
    members = '{41, 4, 39, 33, 8, 12, 31, 7,
                2, 45, 17, 26, 10, 36, 21, 43,
                15, 28, 0, 47, 19, 34, 6, 24};
    for (g = 0; g < 3; g = g + 1)
      for (i = 0; i < 8; i = i + 1)
        plan(members[8 * g + i], 4 * g, i, 12'h3C0, (i + g) % 3);
    cut_frame = 5;
    cut_words = 66;
    loss_frame = 14;
    loss_from = 5400;
    loss_to = loss_from + 3 * SPE_WORDS - 97;
    chip_start();
    program_plan();
    host_commit(16'h0111);
    for (g = 0; g < 12; g = g + 4)
      wait_start(g, 1, 4);
    wait_line(4, 0.5);
    for (g = 0; g < 12; g = g + 4)
      check_group(g);

    // cut
    short_stop(6);
    wait_line(8, 0.5);
    for (g = 0; g < 12; g = g + 4)
      check_read_frame(g);
    wait_line(9, 0.1);
    block_verdict();

    // five-word frame
    block_clear();
    cut_frame = 10;
    cut_words = 5;
    short_stop(11);
    for (m = 0; m < member_total; m = m + 1)
      if (lock_state[m])
        check_member(m);
    wait_line(13, 0.5);
    for (g = 0; g < 12; g = g + 4)
      check_read_frame(g);
    wait_line(14, 0.1);
    block_verdict();

    // loss of signal
    block_clear();
    short_stop(18);
    check_alarms(17);
  endtask

  // ALIGN RUN

  localparam integer APART_FRAMES = 9;      // line frame that ends the watch, after three frame starts

  // Group 10 of members 29 (SQ 0) and 45 (SQ 1), member 45 four frames ahead, and 15 more groups of
  // two in the same state. Each group's lagging member comes before its leading one in the corner
  // turn's order, so at a frame start it records its new frame first. Members 4 frames apart are
  // never aligned, so every group waits in ALIGN with no LOA. The host commits after the members
  // lock and then reads GROUP_LOA and group 10's state over and over, clearing GROUP_LOA when it
  // reads it set.
  task automatic run_apart();
    integer    g;
    integer    base;
    integer    lag [0:15];
    integer    lead [0:15];
    integer    reads;
    reg [15:0] value;
    lag = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 29, 11, 12, 13, 14, 15};
    lead = '{47, 46, 44, 43, 42, 41, 40, 39, 38, 37, 45, 36, 35, 34, 33, 32};
    for (g = 0; g < 16; g = g + 1) begin
      base = (g == 10) ? 12'hF70 : 12'h100 * g + 12'h040;
      plan(lead[g], g, 1, base, 0);
      plan(lag[g], g, 0, base, 4);
    end
    chip_start();
    program_plan();

    // the lagging members lock at the H4 of line frame 5
    wait_line(5, 0.6);
    host_int_enable(16'h0008);
    check_intn();
    host_commit(16'hFFFF);
    intn_watch = 1'b1;
    reads = 0;
    while (line_frame < APART_FRAMES) begin
      spi_read(REG_GROUP_LOA, value);
      if (value !== 16'h0000 || intn_falls > 0) begin
        fail($sformatf("GROUP_LOA reads %04x %0d bytes into line frame %0d, with every group waiting in ALIGN, and INTN fell %0d times",
                       value, payload_bytes, line_frame, intn_falls));
        intn_watch = 1'b0;
        spi_write(REG_GROUP_LOA, value);
        intn_falls = 0;
        intn_watch = 1'b1;
      end
      spi_read(REG_GROUP_STATUS + 15'd10, value);
      if (value[15:14] != STATE_ALIGN)
        fail($sformatf("GROUP_STATUS 10 reads state %0d %0d bytes into line frame %0d, expected ALIGN", value[15:14], payload_bytes, line_frame));
      reads = reads + 1;
    end
    intn_watch = 1'b0;
    note($sformatf("GROUP_LOA and GROUP_STATUS 10 read %0d times", reads));
    check_member(29);
    check_member(45);
    for (g = 0; g < 16; g = g + 1)
      check_group(g);
    check_alarms(APART_FRAMES - 1);
  endtask

  // host interface rules, with the line running and no member locked
  task automatic run_spi();
    first_j1 = SPI_RSTN_WORD + LINE_RESET_CYCLES - 1;
    line_setup(700);
    mfi_offset[1] = 12'h002;
    mfi_offset[2] = 12'h001;
    ctrl_old[1] = CTRL_NORM;
    ctrl_old[2] = CTRL_NORM;
    check_model_case();

    // access while RSTN is low, then RSTN released during a transfer, just before the J1 group
    #(200.0);
    spi_expect(REG_ID, 16'h0000, 16'hFFFF, "read while RSTN is low");
    fork
      spi_write(REG_START_DEPTH, 16'h0005);
      begin
        wait_word(SPI_RSTN_WORD);
        RSTN = 1'b1;
      end
    join
    spi_expect(REG_START_DEPTH, 16'd32, 16'hFFFF, "START_DEPTH after a write that RSTN overlapped");
    spi_expect(REG_ID, 16'h4B56, 16'hFFFF, "ID");
    spi_expect(REG_VERSION, 16'h0001, 16'hFFFF, "VERSION");
    fork
      spi_registers();
      spi_line_resets();
    join

    // RSTN low, a transfer starts during it and RSTN rises in its middle
    RSTN = 1'b0;
    model_reset();
    #(500.0);
    fork
      spi_write(REG_INT_ENABLE, 16'h007F);
      begin
        #(2000.0);
        @(negedge LCLK);
        RSTN = 1'b1;
      end
    join
    spi_expect(REG_INT_ENABLE, 16'h0000, 16'hFFFF, "INT_ENABLE after a write that RSTN overlapped");
    spi_expect(REG_ACTIVE + 15'd3, 16'h0000, 16'hFFFF, "ACTIVE after RSTN");
    spi_write(REG_INT_ENABLE, 16'h0041);
    spi_expect(REG_INT_ENABLE, 16'h0041, 16'hFFFF, "INT_ENABLE");
  endtask

  // T8: a refused stopped group is tried again after the SHADOW write that withdraws the move.
  // T2: SHADOW writes that land while queued commits walk the table.
  task automatic retry_cases();
    real queue_write;
    host_shadow(3, 1'b1, 6, 0);
    host_commit(16'h0040);
    host_shadow(5, 1'b1, 4, 0);
    host_shadow(3, 1'b1, 4, 1);
    host_commit(16'h0010);
    spi_expect(REG_COMMIT, 16'h0010, 16'hFFFF, "COMMIT of group 4 refused");
    spi_expect(REG_COMMIT_REFUSED, 16'h0010, 16'hFFFF, "COMMIT_REFUSED of group 4");
    host_shadow(3, 1'b1, 6, 0);
    wait_ns(120.0 * clk_period);
    spi_expect(REG_COMMIT, 16'h0000, 16'hFFFF, "COMMIT after the move was withdrawn by a SHADOW write");
    check_active(5, 16'h8400, 16'hFFFF);
    check_active(3, 16'h8600, 16'hFFFF);
    check_group(4);
    clear_refused(16'h0010);

    // queue of 16 commits, member 22 moved from group 11 to group 9 in group 7's walk
    host_shadow(22, 1'b1, 11, 0);
    host_commit(16'h0800);
    queue_commits(16'hFFFF);
    queue_write = queue_edge40 + (QUEUE_STEP_CYCLES * 7 + QUEUE_CHECK_CYCLES + 24) * clk_period - SPI_EDGE40;
    host_shadow_at(queue_write, 22, 1'b1, 9, 0);
    wait_ns((64.0 + 56.0 * 17.0) * clk_period);
    check_commit(16'hFFFF);
    check_refused();
    check_tables(22);
    check_group(9);
    check_group(11);

    // back to group 11, refused until group 9 lets it go
    clear_refused(16'h0200);
    host_shadow(22, 1'b1, 11, 0);
    host_commit(16'h0800);
    check_commit(16'hFFFF);
    check_refused();
    host_commit(16'h0200);
    check_commit(16'hFFFF);
    check_tables(22);
    check_group(9);
    check_group(11);
    clear_refused(16'h0800);

    // member 22 moved to group 9 early in group 9's own walk
    queue_commits(16'h03FF);
    queue_write = queue_edge40 + (QUEUE_STEP_CYCLES * 9 + QUEUE_CHECK_CYCLES + 32) * clk_period - SPI_EDGE40;
    host_shadow_at(queue_write, 22, 1'b1, 9, 0);
    wait_ns((64.0 + 56.0 * 10.0) * clk_period);
    check_commit(16'hFFFF);
    check_refused();
    check_tables(22);

    // the write counts at group 9's next commit, which is refused
    host_commit(16'h0200);
    check_commit(16'hFFFF);
    check_refused();
    host_shadow(22, 1'b1, 11, 0);
    wait_ns(120.0 * clk_period);
    check_commit(16'hFFFF);
    check_tables(22);
    check_group(9);
    check_group(11);
    clear_refused(16'h0200);
    check_refused();

    // Clear the entries before the P3 plan. Member 22 locks at the H4 of line frame 1, so group
    // 11 would begin line frame 2, and members 3 and 5 would hold up the commit of group 0.
    host_shadow(3, 1'b0, 6, 0);
    host_shadow(5, 1'b0, 4, 0);
    host_shadow(22, 1'b0, 11, 0);
    host_commit(16'h0850);
    if (line_frame > 2 || (line_frame == 2 && payload_bytes >= 8 * depth_words))
      fail("bench: the commit cases ran past the start point of line frame 2");
    check_group(11);
    note($sformatf("commit cases done %0d bytes into line frame %0d", payload_bytes, line_frame));
  endtask

  // MAIN

  integer watchdog_frames = 0;
  event   run_begin;

  task automatic run_end();
    integer g;
    $display("COVER reads_at_writer %0d of %0d member words", cover_at_writer, cover_words);
    for (g = 0; g < group_total; g = g + 1)
      if (sb_words[g] > 0)
        note($sformatf("group %0d: %0d words checked, %0d starts", g, sb_words[g], sb_starts[g]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin : main
    integer g;
    integer m;
    integer slot;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // CLK has a constant half period (see wait_ns)
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 2.0 * CLK_HALF;
    if (clk_period < 1.999 * CLK_HALF || clk_period > 2.001 * CLK_HALF) begin
      $display("BENCH FAIL %s: +period_ns=%0.3f, but the bench runs CLK at %0.3f ns only", test_name, clk_period, 2.0 * CLK_HALF);
      $finish;
    end
    clk_period = 2.0 * CLK_HALF;
    source_defaults();
    model_reset();
    for (m = 0; m < member_total; m = m + 1) begin
      plan_group[m] = -1;
      plan_seq[m] = 0;
    end
    for (g = 0; g < group_total; g = g + 1) begin
      depth_time[g] = 0.0;
      depth_frame[g] = -100;
      limit_time[g] = 0.0;
      limit_frame[g] = -100;
      share_mask[g] = 16'h0000;
      share_frame[g] = -100;
      sb_words[g] = 0;
      sb_starts[g] = 0;
      frame_end_time[g] = 0.0;
      for (slot = 0; slot < 16; slot = slot + 1)
        gap_frame[g][slot] = -1;
      sb_last[g] = 0;
      region_peak[g] = 0;
    end
    if (test_name == "workload" || test_name == "groups16" || test_name == "mixed")
      gaps_setup();
    line_setup(0);

    case (test_name)
      "workload": watchdog_frames = 4;
      "groups16": watchdog_frames = 5;
      "mixed":    watchdog_frames = 24;
      "resets":   watchdog_frames = 7;
      "spi":      watchdog_frames = 3;
      "overrun":  watchdog_frames = 8;
      "join":     watchdog_frames = 18;
      "cut":      watchdog_frames = 11;
      "cut_lspe": watchdog_frames = 9;
      "cut_block": watchdog_frames = 19;
      "apart4":   watchdog_frames = APART_FRAMES + 2;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    note($sformatf("run %s, CLK period %0.3f ns", test_name, clk_period));
    #(1.0);
    -> run_begin;
    wait_ns(watchdog_frames * 125000.0);
    $display("BENCH FAIL %s watchdog at %0.3f us", test_name, $realtime / 1000.0);
    $finish;
  end

  initial begin : workload
    @(run_begin);
    if (test_name == "workload") begin
      run_workload();
      run_end();
    end
  end

  initial begin : groups16
    @(run_begin);
    if (test_name == "groups16") begin
      run_groups16();
      run_end();
    end
  end

  initial begin : mixed
    @(run_begin);
    if (test_name == "mixed") begin
      run_mixed();
      run_end();
    end
  end

  initial begin : resets
    @(run_begin);
    if (test_name == "resets") begin
      run_resets();
      run_end();
    end
  end

  initial begin : spi
    @(run_begin);
    if (test_name == "spi") begin
      run_spi();
      run_end();
    end
  end

  initial begin : overrun
    @(run_begin);
    if (test_name == "overrun") begin
      run_overrun();
      run_end();
    end
  end

  initial begin : cut
    @(run_begin);
    if (test_name == "cut") begin
      run_cut();
      run_end();
    end
  end

  initial begin : cut_lspe
    @(run_begin);
    if (test_name == "cut_lspe") begin
      run_cut_lspe();
      run_end();
    end
  end

  initial begin : cut_block
    @(run_begin);
    if (test_name == "cut_block") begin
      run_cut_block();
      run_end();
    end
  end

  initial begin : apart4
    @(run_begin);
    if (test_name == "apart4") begin
      run_apart();
      run_end();
    end
  end

  initial begin : join_test
    @(run_begin);
    if (test_name == "join") begin
      run_join();
      run_end();
    end
  end

endmodule
