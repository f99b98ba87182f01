// Credit ledger

module rltc_credit_ledger (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         d_valid,
    input  wire [255:0] d_data,
    input  wire [15:0]  d_kind,
    input  wire [7:0]   d_slot,
    input  wire [7:0]   d_first,
    input  wire [7:0]   d_last,
    input  wire [1:0]   d_abort,
    input  wire         d_err_delineation,

    input  wire [1:0]   data_done,
    input  wire [1:0]   data_good,
    input  wire [7:0]   data_vl,
    input  wire [21:0]  data_pktlen,
    output wire [1:0]   data_abort,

    output reg  [3:0]   fc_valid,
    output reg  [3:0]   fc_lpcrc_error,
    output wire [3:0]   fc_fctbs_error,
    output reg  [127:0] fc_word,
    output reg  [11:0]  fc_position,
    output reg  [5:0]   data_position,
    output reg          delineation_error,

    output wire         credit_error,
    output wire [3:0]   credit_vl,
    output wire [11:0]  credit_limit,
    output wire [11:0]  credit_blocks,

    output wire         fc_out_alive,
    output wire         fc_out_req,
    output wire [3:0]   fc_out_vl,
    output wire [11:0]  fc_out_fccl,
    input  wire         fc_out_ack,
    input  wire         fc_in_alive,
    input  wire         fc_in_req,
    input  wire [3:0]   fc_in_vl,
    input  wire [11:0]  fc_in_fccl,
    output wire         fc_in_ack
);

    // parse flow-control packets in every lane (P2)
    wire [3:0]   p2_fc_valid;
    wire [63:0]  p2_fc_crc_difference;
    wire [11:0]  p2_fc_position;
    wire [127:0] p2_fc_word;
    wire [5:0]   p2_data_position;
    wire [1:0]   p2_data_abort;
    wire         p2_delineation_error;

    rltc_fc_parse u_parse (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .d_valid           (d_valid),
        .d_data            (d_data),
        .d_kind            (d_kind),
        .d_slot            (d_slot),
        .d_first           (d_first),
        .d_last            (d_last),
        .d_abort           (d_abort),
        .d_err_delineation (d_err_delineation),
        .fc_valid          (p2_fc_valid),
        .fc_crc_difference (p2_fc_crc_difference),
        .fc_position       (p2_fc_position),
        .fc_word           (p2_fc_word),
        .data_position     (p2_data_position),
        .data_abort        (p2_data_abort),
        .delineation_error (p2_delineation_error)
    );

    wire [179:0] limit;
    wire [14:0]  limit_valid;

    rltc_fc_import u_import (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .fc_in_alive (fc_in_alive),
        .fc_in_req   (fc_in_req),
        .fc_in_vl    (fc_in_vl),
        .fc_in_fccl  (fc_in_fccl),
        .fc_in_ack   (fc_in_ack),
        .limit       (limit),
        .limit_valid (limit_valid)
    );

    // check the LPCRC and carry the word's packets and lane positions (P3 to P6)
    integer slot;

    reg [3:0]   p3_fc_valid;
    reg [3:0]   p3_fc_good;
    reg [11:0]  p3_fc_position;
    reg [127:0] p3_fc_word;
    reg [5:0]   p3_data_position;
    reg [1:0]   p3_data_abort;
    reg         p3_delineation_error;
    reg [3:0]   p4_fc_valid;
    reg [3:0]   p4_fc_good;
    reg [11:0]  p4_fc_position;
    reg [127:0] p4_fc_word;
    reg [5:0]   p4_data_position;
    reg [1:0]   p4_data_abort;
    reg         p4_delineation_error;
    reg [3:0]   p5_fc_valid;
    reg [3:0]   p5_fc_good;
    reg [11:0]  p5_fc_position;
    reg [127:0] p5_fc_word;
    reg [5:0]   p5_data_position;
    reg         p5_delineation_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            p3_fc_valid          <= 4'd0;
            p3_data_abort        <= 2'd0;
            p3_delineation_error <= 1'b0;
            p4_fc_valid          <= 4'd0;
            p4_data_abort        <= 2'd0;
            p4_delineation_error <= 1'b0;
            p5_fc_valid          <= 4'd0;
            p5_delineation_error <= 1'b0;
            fc_valid             <= 4'd0;
            delineation_error    <= 1'b0;
        end else begin
            p3_fc_valid          <= p2_fc_valid;
            p3_data_abort        <= p2_data_abort;
            p3_delineation_error <= p2_delineation_error;
            p4_fc_valid          <= p3_fc_valid;
            p4_data_abort        <= p3_data_abort;
            p4_delineation_error <= p3_delineation_error;
            p5_fc_valid          <= p4_fc_valid;
            p5_delineation_error <= p4_delineation_error;
            fc_valid             <= p5_fc_valid;
            delineation_error    <= p5_delineation_error;
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            p3_fc_good[slot] <= (p2_fc_crc_difference[16 * slot +: 16] == 16'd0)
                              & (p2_fc_word[32 * slot + 29 +: 3] == 3'd0);
        end
        p3_fc_position   <= p2_fc_position;
        p3_fc_word       <= p2_fc_word;
        p3_data_position <= p2_data_position;
        p4_fc_good       <= p3_fc_good;
        p4_fc_position   <= p3_fc_position;
        p4_fc_word       <= p3_fc_word;
        p4_data_position <= p3_data_position;
        p5_fc_good       <= p4_fc_good;
        p5_fc_position   <= p4_fc_position;
        p5_fc_word       <= p4_fc_word;
        p5_data_position <= p4_data_position;
        fc_lpcrc_error   <= ~p5_fc_good;
        fc_position      <= p5_fc_position;
        fc_word          <= p5_fc_word;
        data_position    <= p5_data_position;
    end

    assign data_abort = p4_data_abort;

    // export the FCCL of every good packet (P3)
    rltc_fc_export u_export (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .update_valid        (p3_fc_valid & p3_fc_good),
        .update_word         (p3_fc_word),
        .partner_alive_async (fc_in_alive),
        .fc_out_ack          (fc_out_ack),
        .fc_out_alive        (fc_out_alive),
        .fc_out_req          (fc_out_req),
        .fc_out_vl           (fc_out_vl),
        .fc_out_fccl         (fc_out_fccl)
    );


    // count blocks, check FCTBS and credits (P4 to P7)
    wire [1:0]  over_limit;
    wire [7:0]  over_vl;
    wire [23:0] over_blocks;
    wire [5:0]  over_position;

    rltc_fc_blocks u_blocks (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .data_done     (data_done & ~p4_data_abort),
        .data_good     (data_good),
        .data_vl       (data_vl),
        .data_pktlen   (data_pktlen),
        .data_position (p4_data_position),
        .fc_valid      (p4_fc_valid & p4_fc_good),
        .fc_word       (p4_fc_word),
        .fc_position   (p4_fc_position),
        .limit         (limit),
        .limit_valid   (limit_valid),
        .fctbs_error   (fc_fctbs_error),
        .over_limit    (over_limit),
        .over_vl       (over_vl),
        .over_blocks   (over_blocks),
        .over_position (over_position)
    );

    rltc_fc_credit u_credit (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .over_limit    (over_limit),
        .over_vl       (over_vl),
        .over_blocks   (over_blocks),
        .over_position (over_position),
        .limit         (limit),
        .limit_valid   (limit_valid),
        .credit_error  (credit_error),
        .credit_vl     (credit_vl),
        .credit_limit  (credit_limit),
        .credit_blocks (credit_blocks)
    );

endmodule
