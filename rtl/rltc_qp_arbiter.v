// Queue-pair table bank arbiter

module rltc_qp_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clearing,

    input  wire [1:0]  lane_valid,
    input  wire [1:0]  lane_update,
    input  wire [21:0] lane_entry,
    output wire [1:0]  lane_leave,
    output wire [1:0]  lane_grant,

    input  wire        command_valid,
    input  wire [10:0] command_entry,
    output wire        command_grant,

    input  wire [1:0]  stage2_valid,
    input  wire [21:0] stage2_entry,
    input  wire [1:0]  stage3_valid,
    input  wire [21:0] stage3_entry,
    input  wire [7:0]  bank_written,

    output reg  [7:0]  read_enable,
    output reg  [63:0] read_row
);

    reg         priority_lane;

    wire [10:0] entry0 = lane_entry[10:0];
    wire [10:0] entry1 = lane_entry[21:11];
    wire [2:0]  bank0 = entry0[2:0];
    wire [2:0]  bank1 = entry1[2:0];
    wire [2:0]  command_bank = command_entry[2:0];

    // Match an older update at E2 or E3, whose result will be forwarded
    function in_flight;
        input [10:0] entry;
        begin
            in_flight = (stage2_valid[0] && stage2_entry[10:0] == entry)
                     || (stage2_valid[1] && stage2_entry[21:11] == entry)
                     || (stage3_valid[0] && stage3_entry[10:0] == entry)
                     || (stage3_valid[1] && stage3_entry[21:11] == entry);
        end
    endfunction

    wire skip0 = in_flight(entry0);
    wire skip1 = in_flight(entry1);
    wire command_skip = in_flight(command_entry);

    // Eligible unless it must read a bank that a write-back takes
    wire want0 = lane_valid[0] & lane_update[0] & ~clearing;
    wire want1 = lane_valid[1] & lane_update[1] & ~clearing;
    wire command_want = command_valid & ~clearing;
    wire eligible0 = want0 & (skip0 | ~bank_written[bank0]);
    wire eligible1 = want1 & (skip1 | ~bank_written[bank1]);
    wire command_eligible = command_want & (command_skip | ~bank_written[command_bank]);

    // The MTU command takes slot 0, and lane 0 waits for it
    wire lane_conflict = eligible0 & eligible1 & (bank0 == bank1);
    wire command_conflict = eligible1 & (bank1 == command_bank);

    assign command_grant = command_eligible;
    assign lane_grant[0] = eligible0 & ~command_eligible & ~(lane_conflict & priority_lane);
    assign lane_grant[1] = eligible1 & ~(command_eligible & command_conflict)
                         & ~(~command_eligible & lane_conflict & ~priority_lane);

    // Untracked, loss and discarded summaries leave at once
    assign lane_leave[0] = lane_valid[0] & (lane_grant[0] | ~lane_update[0] | clearing);
    assign lane_leave[1] = lane_valid[1] & (lane_grant[1] | ~lane_update[1] | clearing);

    // Round-robin priority between lanes on one bank
    always @(posedge clk) begin
        if (!rst_n) begin
            priority_lane <= 1'b0;
        end else if (lane_conflict && !command_eligible) begin
            priority_lane <= ~priority_lane;
        end
    end

    // Bank reads for the updates that do not skip
    wire read0 = lane_grant[0] & ~skip0;
    wire read1 = lane_grant[1] & ~skip1;
    wire command_read = command_grant & ~command_skip;

    integer bank;

    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            read_enable[bank] = (read0 && bank0 == bank[2:0])
                             || (read1 && bank1 == bank[2:0])
                             || (command_read && command_bank == bank[2:0]);
            read_row[8*bank +: 8] = ({8{read0 && bank0 == bank[2:0]}} & entry0[10:3])
                                  | ({8{read1 && bank1 == bank[2:0]}} & entry1[10:3])
                                  | ({8{command_read && command_bank == bank[2:0]}} & command_entry[10:3]);
        end
    end

endmodule
