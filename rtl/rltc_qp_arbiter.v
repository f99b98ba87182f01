// Queue-pair table bank arbiter

module rltc_qp_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clearing,

    input  wire [1:0]  lane_valid,
    input  wire [1:0]  lane_update,
    input  wire [19:0] lane_k,
    output wire [1:0]  lane_leave,
    output wire [1:0]  lane_grant,

    input  wire [1:0]  extra_valid,
    input  wire [1:0]  extra_command,
    input  wire [19:0] extra_k,
    output wire [1:0]  extra_grant,

    input  wire [1:0]  stage2_valid,
    input  wire [19:0] stage2_k,
    input  wire [1:0]  stage3_valid,
    input  wire [19:0] stage3_k,
    input  wire [7:0]  bank_written,

    output reg  [7:0]  read_enable,
    output reg  [63:0] read_row,
    output reg  [7:0]  read_candidate
);

    reg         priority_slot;

    wire [1:0]  lane_skip;
    wire [1:0]  lane_eligible;
    wire [1:0]  extra_eligible;
    wire [1:0]  pick_lane;
    wire [1:0]  pick_extra;

    // Candidates of each slot: its lane's update and its command or refresh
    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            wire [9:0] own_lane_k  = lane_k[10*slot +: 10];
            wire [9:0] own_extra_k = extra_k[10*slot +: 10];
            wire [9:0] own_stage2  = stage2_k[10*slot +: 10];
            wire [9:0] own_stage3  = stage3_k[10*slot +: 10];

            // Match an older operation of this slot at E2 or E3, whose
            // result will be forwarded
            assign lane_skip[slot] = (stage2_valid[slot] && own_stage2 == own_lane_k)
                                  || (stage3_valid[slot] && own_stage3 == own_lane_k);

            // Eligible unless it must read a bank that a write-back takes.
            // A command or refresh always reads, and the check forwards an
            // older result over its read data, so it needs no match here.
            assign lane_eligible[slot] = lane_valid[slot] & lane_update[slot] & ~clearing
                                       & (lane_skip[slot] | ~bank_written[own_lane_k[2:0]]);
            assign extra_eligible[slot] = extra_valid[slot] & ~clearing & ~bank_written[own_extra_k[2:0]];

            // A waiting command takes the slot, and the refresh takes it only
            // when the lane offers no update. Both choices come from flops,
            // not from the other candidate's eligibility, which keeps them
            // off the path from E1 to the bank address.
            assign pick_extra[slot] = extra_eligible[slot]
                                    & (extra_command[slot] | ~(lane_valid[slot] & lane_update[slot]));
            assign pick_lane[slot] = lane_eligible[slot] & ~extra_command[slot];
        end
    endgenerate

    // One operation per bank and cycle, compared for every pair of picks
    wire [2:0] lane_bank0  = lane_k[2:0];
    wire [2:0] lane_bank1  = lane_k[12:10];
    wire [2:0] extra_bank0 = extra_k[2:0];
    wire [2:0] extra_bank1 = extra_k[12:10];

    wire conflict = (pick_lane[0] & pick_lane[1] & (lane_bank0 == lane_bank1))
                  | (pick_lane[0] & pick_extra[1] & (lane_bank0 == extra_bank1))
                  | (pick_extra[0] & pick_lane[1] & (extra_bank0 == lane_bank1))
                  | (pick_extra[0] & pick_extra[1] & (extra_bank0 == extra_bank1));

    wire [1:0] grant = {(pick_lane[1] | pick_extra[1]) & ~(conflict & ~priority_slot),
                        (pick_lane[0] | pick_extra[0]) & ~(conflict & priority_slot)};

    assign lane_grant = grant & pick_lane;
    assign extra_grant = grant & pick_extra;

    // Untracked, loss and discarded summaries leave at once
    assign lane_leave = lane_valid & (lane_grant | ~lane_update | {2{clearing}});

    // Round-robin priority between the slots on one bank
    always @(posedge clk) begin
        if (!rst_n) begin
            priority_slot <= 1'b0;
        end else if (conflict) begin
            priority_slot <= ~priority_slot;
        end
    end

    // Bank reads for the operations that do not skip. Slot d owns side
    // 1 - d, whose rows are the upper half for slot 0.
    wire [1:0] lane_read = lane_grant & ~lane_skip;
    wire [1:0] extra_read = extra_grant;

    // Candidate reads for the bank clock gates
    // They leave out the grant and the eligibility against write-backs,
    // whose path is too long for a gate's enable. A read that those stop
    // was aimed at a bank that a write-back or the other slot takes anyway,
    // so the candidates cover every read and rarely open a gate more.
    wire [1:0] lane_candidate = lane_valid & lane_update & ~extra_command & ~lane_skip & {2{~clearing}};
    wire [1:0] extra_candidate = extra_valid & (extra_command | ~(lane_valid & lane_update)) & {2{~clearing}};

    integer bank;

    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            read_enable[bank] = (lane_read[0] && lane_bank0 == bank[2:0])
                             || (extra_read[0] && extra_bank0 == bank[2:0])
                             || (lane_read[1] && lane_bank1 == bank[2:0])
                             || (extra_read[1] && extra_bank1 == bank[2:0]);
            read_row[8*bank +: 8] = ({8{lane_read[0] && lane_bank0 == bank[2:0]}} & {1'b1, lane_k[9:3]})
                                  | ({8{extra_read[0] && extra_bank0 == bank[2:0]}} & {1'b1, extra_k[9:3]})
                                  | ({8{lane_read[1] && lane_bank1 == bank[2:0]}} & {1'b0, lane_k[19:13]})
                                  | ({8{extra_read[1] && extra_bank1 == bank[2:0]}} & {1'b0, extra_k[19:13]});
            read_candidate[bank] = (lane_candidate[0] && lane_bank0 == bank[2:0])
                                || (extra_candidate[0] && extra_bank0 == bank[2:0])
                                || (lane_candidate[1] && lane_bank1 == bank[2:0])
                                || (extra_candidate[1] && extra_bank1 == bank[2:0]);
        end
    end

endmodule
