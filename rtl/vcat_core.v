// Core of the VCAT sink: every unit between the pad cells.
module vcat_core #(
    parameter PREFETCH_WORDS = 1
) (
    input         clk,
    input         lclk,
    input         sck,
    input         rstn,
    input         test,
    input         scan_en,
    input  [31:0] ld,
    input         lspe,
    input         lj1,
    output [31:0] sd,
    output [3:0]  sgrp,
    output        sval,
    output        sclko,
    input         scsn,
    input         smosi,
    output        smiso,
    output        intn
);

    // RESETS
    wire core_rst_n;
    wire line_rst_n;
    wire lclk_rst_n;
    wire spi_rst_n;
    wire line_reset;

    reset_ctrl u_reset_ctrl (
        .clk        (clk),
        .lclk       (lclk),
        .rstn       (rstn),
        .test       (test),
        .scsn       (scsn),
        .line_reset (line_reset),
        .core_rst_n (core_rst_n),
        .line_rst_n (line_rst_n),
        .lclk_rst_n (lclk_rst_n),
        .spi_rst_n  (spi_rst_n)
    );

    // SCAN PORTS
    // Chains are stitched after placement; the flow reconnects scan_out.
    wire [31:0] scan_in;
    wire [31:0] scan_out;

    assign scan_in  = ld;
    assign scan_out = 32'd0;

    // LINE RECEIVER
    wire        fifo_valid;
    wire [31:0] fifo_data;
    wire        fifo_j1;
    wire        fifo_sof;
    wire        fifo_pop;
    wire        fifo_overflow;

    line_rx u_line_rx (
        .lclk       (lclk),
        .lclk_rst_n (lclk_rst_n),
        .ld         (ld),
        .lspe       (lspe),
        .lj1        (lj1),
        .clk        (clk),
        .rst_n      (line_rst_n),
        .out_valid  (fifo_valid),
        .out_data   (fifo_data),
        .out_j1     (fifo_j1),
        .out_sof    (fifo_sof),
        .out_pop    (fifo_pop),
        .overflow   (fifo_overflow)
    );

    // MEMBER TRACKER
    wire          pay_valid;
    wire [31:0]   pay_data;
    wire          pay_sof;
    wire          pay_after_short;
    wire          pay_ready;
    wire [47:0]   member_locked;
    wire [575:0]  member_mfi;
    wire [5:0]    pkt_member;
    wire [20:0]   pkt_data;
    wire [5:0]    stat_member;
    wire [23:0]   stat_data;
    wire [47:0]   lom_event;
    wire [47:0]   crc_event;
    wire [47:0]   sqc_event;

    member_tracker u_member_tracker (
        .clk             (clk),
        .rst_n           (line_rst_n),
        .test            (test),
        .scan_en         (scan_en),
        .in_valid        (fifo_valid),
        .in_data         (fifo_data),
        .in_j1           (fifo_j1),
        .in_sof          (fifo_sof),
        .in_pop          (fifo_pop),
        .pay_valid       (pay_valid),
        .pay_data        (pay_data),
        .pay_sof         (pay_sof),
        .pay_after_short (pay_after_short),
        .pay_ready       (pay_ready),
        .locked          (member_locked),
        .frame_mfi       (member_mfi),
        .pkt_member      (pkt_member),
        .pkt_data        (pkt_data),
        .stat_member     (stat_member),
        .stat_data       (stat_data),
        .lom_event       (lom_event),
        .crc_event       (crc_event),
        .sqc_event       (sqc_event)
    );

    // CORNER TURN
    wire        mw_valid;
    wire [5:0]  mw_member;
    wire [63:0] mw_data;
    wire        mw_first;
    wire        mw_after_short;
    wire        mw_last;
    wire        mw_ready;

    corner_turn u_corner_turn (
        .clk             (clk),
        .rst_n           (line_rst_n),
        .in_valid        (pay_valid),
        .in_data         (pay_data),
        .in_sof          (pay_sof),
        .in_after_short  (pay_after_short),
        .in_ready        (pay_ready),
        .out_valid       (mw_valid),
        .out_member      (mw_member),
        .out_data        (mw_data),
        .out_first       (mw_first),
        .out_after_short (mw_after_short),
        .out_last        (mw_last),
        .out_ready       (mw_ready)
    );

    // DESKEW WRITER
    wire [7:0]   bank_wr_valid;
    wire [87:0]  bank_wr_addr;
    wire [511:0] bank_wr_data;
    wire [7:0]   bank_wr_accept;
    wire         rd_valid;
    wire [2:0]   rd_bank;
    wire [10:0]  rd_addr;
    wire         ev_valid;
    wire [5:0]   ev_member;
    wire [8:0]   ev_addr;
    wire         ev_first;
    wire         ev_after_short;
    wire         ev_mfi_valid;
    wire [11:0]  ev_mfi;

    deskew_writer u_deskew_writer (
        .clk            (clk),
        .rst_n          (line_rst_n),
        .in_valid       (mw_valid),
        .in_member      (mw_member),
        .in_data        (mw_data),
        .in_first       (mw_first),
        .in_after_short (mw_after_short),
        .in_last        (mw_last),
        .in_ready       (mw_ready),
        .locked         (member_locked),
        .frame_mfi      (member_mfi),
        .wr_valid       (bank_wr_valid),
        .wr_addr        (bank_wr_addr),
        .wr_data        (bank_wr_data),
        .wr_accept      (bank_wr_accept),
        .rd_valid       (rd_valid),
        .rd_bank        (rd_bank),
        .rd_addr        (rd_addr),
        .ev_valid       (ev_valid),
        .ev_member      (ev_member),
        .ev_addr        (ev_addr),
        .ev_first       (ev_first),
        .ev_after_short (ev_after_short),
        .ev_mfi_valid   (ev_mfi_valid),
        .ev_mfi         (ev_mfi)
    );

    // DESKEW BANKS
    wire [511:0] bank_rd_data;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            deskew_bank #(
                .BANK (bank)
            ) u_bank (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .rd_valid  (rd_valid),
                .rd_bank   (rd_bank),
                .rd_addr   (rd_addr),
                .wr_valid  (bank_wr_valid[bank]),
                .wr_addr   (bank_wr_addr[bank*11 +: 11]),
                .wr_data   (bank_wr_data[bank*64 +: 64]),
                .wr_accept (bank_wr_accept[bank]),
                .rd_data   (bank_rd_data[bank*64 +: 64])
            );
        end
    endgenerate

    // HOST INTERFACE
    wire [8:0]  spi_addr;
    wire [15:0] spi_wdata;
    wire        spi_wr_toggle;
    wire        spi_rd_toggle;
    wire [15:0] spi_rdata;

    spi_slave u_spi_slave (
        .sck       (sck),
        .spi_rst_n (spi_rst_n),
        .test      (test),
        .scsn      (scsn),
        .smosi     (smosi),
        .smiso     (smiso),
        .addr      (spi_addr),
        .wdata     (spi_wdata),
        .wr_toggle (spi_wr_toggle),
        .rd_toggle (spi_rd_toggle),
        .rdata     (spi_rdata)
    );

    wire        tbl_wr;
    wire [5:0]  tbl_wr_member;
    wire [10:0] tbl_wr_data;
    wire [5:0]  tbl_rd_member;
    wire [10:0] tbl_rd_shadow;
    wire [10:0] tbl_rd_active;
    wire [15:0] commit_set;
    wire [15:0] commit_pending;
    wire [15:0] commit_refused;
    wire [15:0] lcas_mode;
    wire [5:0]  start_depth;
    wire [15:0] group_reset;
    wire [3:0]  grp_rd;
    wire [19:0] grp_status;
    wire [15:0] loa_event;
    wire [15:0] ovr_event;

    host_regs u_host_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test           (test),
        .scan_en        (scan_en),
        .spi_addr       (spi_addr),
        .spi_wdata      (spi_wdata),
        .spi_wr_toggle  (spi_wr_toggle),
        .spi_rd_toggle  (spi_rd_toggle),
        .spi_rdata      (spi_rdata),
        .line_reset     (line_reset),
        .fifo_overflow  (fifo_overflow),
        .member_locked  (member_locked),
        .lom_event      (lom_event),
        .crc_event      (crc_event),
        .sqc_event      (sqc_event),
        .stat_member    (stat_member),
        .stat_data      (stat_data),
        .tbl_wr         (tbl_wr),
        .tbl_wr_member  (tbl_wr_member),
        .tbl_wr_data    (tbl_wr_data),
        .tbl_rd_member  (tbl_rd_member),
        .tbl_rd_shadow  (tbl_rd_shadow),
        .tbl_rd_active  (tbl_rd_active),
        .commit_set     (commit_set),
        .commit_pending (commit_pending),
        .commit_refused (commit_refused),
        .lcas_mode      (lcas_mode),
        .start_depth    (start_depth),
        .group_reset    (group_reset),
        .grp_rd         (grp_rd),
        .grp_status     (grp_status),
        .loa_event      (loa_event),
        .ovr_event      (ovr_event),
        .intn           (intn)
    );

    // READ SIDE
    wire          fill_valid;
    wire [5:0]    fill_member;
    wire [1:0]    fill_slot;
    wire [63:0]   fill_bank;
    wire          clear_valid;
    wire [5:0]    clear_member;
    wire          sel_valid;
    wire [3:0]    sel_group;
    wire [23:0]   sel_member;
    wire [7:0]    sel_window;
    wire [3:0]    sel_consume;
    wire [3:0]    sel_done;
    wire [1535:0] member_window;
    wire          lane_valid;
    wire [3:0]    lane_group;
    wire [31:0]   lane_data;

    group_sequencer #(
        .PREFETCH_WORDS (PREFETCH_WORDS)
    ) u_group_sequencer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .line_rst_n     (line_rst_n),
        .test           (test),
        .scan_en        (scan_en),
        .ev_valid       (ev_valid),
        .ev_member      (ev_member),
        .ev_addr        (ev_addr),
        .ev_first       (ev_first),
        .ev_after_short (ev_after_short),
        .ev_mfi_valid   (ev_mfi_valid),
        .ev_mfi         (ev_mfi),
        .member_locked  (member_locked),
        .pkt_member     (pkt_member),
        .pkt_data       (pkt_data),
        .rd_valid       (rd_valid),
        .rd_bank        (rd_bank),
        .rd_addr        (rd_addr),
        .tbl_wr         (tbl_wr),
        .tbl_wr_member  (tbl_wr_member),
        .tbl_wr_data    (tbl_wr_data),
        .tbl_rd_member  (tbl_rd_member),
        .tbl_rd_shadow  (tbl_rd_shadow),
        .tbl_rd_active  (tbl_rd_active),
        .commit_set     (commit_set),
        .commit_pending (commit_pending),
        .commit_refused (commit_refused),
        .lcas_mode      (lcas_mode),
        .start_depth    (start_depth),
        .group_reset    (group_reset),
        .grp_rd         (grp_rd),
        .grp_status     (grp_status),
        .loa_event      (loa_event),
        .ovr_event      (ovr_event),
        .fill_valid     (fill_valid),
        .fill_member    (fill_member),
        .fill_slot      (fill_slot),
        .fill_bank      (fill_bank),
        .clear_valid    (clear_valid),
        .clear_member   (clear_member),
        .sel_valid      (sel_valid),
        .sel_group      (sel_group),
        .sel_member     (sel_member),
        .sel_window     (sel_window),
        .sel_consume    (sel_consume),
        .sel_done       (sel_done)
    );

    reassembly_buffer #(
        .PREFETCH_WORDS (PREFETCH_WORDS)
    ) u_reassembly_buffer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test          (test),
        .scan_en       (scan_en),
        .bank_rd_data  (bank_rd_data),
        .fill_valid    (fill_valid),
        .fill_member   (fill_member),
        .fill_slot     (fill_slot),
        .fill_bank     (fill_bank),
        .clear_valid   (clear_valid),
        .clear_member  (clear_member),
        .sel_consume   (sel_consume),
        .sel_member    (sel_member),
        .sel_window    (sel_window),
        .sel_done      (sel_done),
        .member_window (member_window)
    );

    deinterleave_xbar u_deinterleave_xbar (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .member_window (member_window),
        .sel_valid     (sel_valid),
        .sel_group     (sel_group),
        .sel_member    (sel_member),
        .sel_window    (sel_window[7:2]),
        .out_valid     (lane_valid),
        .out_group     (lane_group),
        .out_data      (lane_data)
    );

    output_stage u_output_stage (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .test     (test),
        .scan_out (scan_out),
        .in_valid (lane_valid),
        .in_group (lane_group),
        .in_data  (lane_data),
        .sd       (sd),
        .sgrp     (sgrp),
        .sval     (sval),
        .sclko    (sclko)
    );

    // READ SIDE LATENCY
    // A bank read issued at edge t is written into the buffer at t + 5 (limit 5), and a lane select
    // registered at t + 1 reaches the output register at t + 4 (limit 4 from the pick at t).
    assert property (@(posedge clk) disable iff (!core_rst_n) (!$past(rd_valid, 4) || fill_valid));
    assert property (@(posedge clk) disable iff (!core_rst_n) (!$past(sel_valid, 3) || sval));

endmodule
