// Output stage: system bus registers, pad delay and scan-out selection.
module output_stage #(
    parameter DELAY_STAGES = 6
) (
    input         clk,
    input         rst_n,
    input         test,
    input  [31:0] scan_out,
    input         in_valid,
    input  [3:0]  in_group,
    input  [31:0] in_data,
    output [31:0] sd,
    output [3:0]  sgrp,
    output        sval,
    output        sclko
);

    // OUTPUT REGISTERS
    reg [31:0] sd_q;
    reg [3:0]  sgrp_q;
    reg        sval_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sd_q <= 32'd0;
            sgrp_q <= 4'd0;
            sval_q <= 1'b0;
        end else begin
            sd_q <= in_valid ? in_data : 32'd0;
            sgrp_q <= in_valid ? in_group : 4'd0;
            sval_q <= in_valid;
        end
    end

    // PAD DELAY
    // The data must lag SCLKO by at least 1.0 ns at the fast corner, and the pads alone do not
    // give that, so every output leaves its register through a fixed chain of delay cells.
    wire [31:0] sd_late;
    wire [3:0]  sgrp_late;
    wire        sval_late;

    output_delay #(
        .WIDTH  (37),
        .STAGES (DELAY_STAGES)
    ) u_delay (
        .d ({sd_q, sgrp_q, sval_q}),
        .q ({sd_late, sgrp_late, sval_late})
    );

    // TEST SELECT
    assign sd = test ? scan_out : sd_late;
    assign sgrp = sgrp_late;
    assign sval = sval_late;

    // FORWARDED CLOCK
    assign sclko = clk;

endmodule
