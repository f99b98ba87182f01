// FCCL export to the paired port

module rltc_fc_export (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire [3:0]   update_valid,
    input  wire [127:0] update_word,

    input  wire         partner_alive_async,
    input  wire         fc_out_ack,
    output reg          fc_out_alive,
    output reg          fc_out_req,
    output reg  [3:0]   fc_out_vl,
    output reg  [11:0]  fc_out_fccl
);

    // synchronize the partner's alive and acknowledge
    wire [1:0] partner_sync;

    rltc_sync #(.WIDTH(2)) u_sync_partner (
        .clk (clk),
        .d   ({partner_alive_async, fc_out_ack}),
        .q   (partner_sync)
    );

    wire partner_alive   = partner_sync[1];
    wire acknowledge     = partner_sync[0];
    reg  partner_alive_previous;

    // Alive rises four cycles after reset so that the partner cannot miss
    // even a short reset of this domain.
    reg [1:0] alive_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            alive_count  <= 2'd0;
            fc_out_alive <= 1'b0;
        end else begin
            if (alive_count != 2'd3) begin
                alive_count <= alive_count + 2'd1;
            end
            fc_out_alive <= (alive_count == 2'd3);
        end
    end

    // latest FCCL per VL, the last packet of a word wins
    reg  [179:0] latest;
    reg  [14:0]  known;
    reg  [14:0]  updated;
    integer      vl;
    integer      slot;

    always @(*) begin
        updated = 15'd0;
        for (vl = 0; vl < 15; vl = vl + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (update_valid[slot] & (update_word[32 * slot + 12 +: 4] == vl[3:0])) begin
                    updated[vl] = 1'b1;
                end
            end
        end
    end

    // Gate the latest FCCLs with the update of any VL but 15, which is
    // exactly when one of them loads.
    reg  [3:0] update_flow_controlled;
    wire       latest_load = |update_flow_controlled;
    wire       latest_clock;

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            update_flow_controlled[slot] = update_valid[slot] & (update_word[32 * slot + 12 +: 4] != 4'd15);
        end
    end

    rltc_clock_gate u_gate_latest (
        .clk         (clk),
        .enable      (latest_load),
        .test_enable (test_enable),
        .gated_clk   (latest_clock)
    );

    always @(posedge latest_clock) begin
        for (vl = 0; vl < 15; vl = vl + 1) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (update_valid[slot] & (update_word[32 * slot + 12 +: 4] == vl[3:0])) begin
                    latest[12 * vl +: 12] <= update_word[32 * slot +: 12];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            known <= 15'd0;
        end else begin
            known <= known | updated;
        end
    end

    // pick the lowest dirty VL at or above the pointer, else the lowest
    reg  [14:0] dirty;
    reg  [3:0]  pointer;
    reg  [3:0]  pick;
    reg  [3:0]  pick_upper;
    reg         upper_found;
    reg  [14:0] upper;
    integer     search;

    always @(*) begin
        upper       = dirty & ~((15'd1 << pointer) - 15'd1);
        upper_found = 1'b0;
        pick_upper  = 4'd0;
        pick        = 4'd0;
        for (search = 14; search >= 0; search = search - 1) begin
            if (upper[search]) begin
                upper_found = 1'b1;
                pick_upper  = search[3:0];
            end
            if (dirty[search]) begin
                pick = search[3:0];
            end
        end
        if (upper_found) begin
            pick = pick_upper;
        end
    end

    wire pick_found = |dirty;

    wire start = ~fc_out_req & fc_out_alive & partner_alive & ~acknowledge & pick_found;
    wire abort = fc_out_req & ~partner_alive;
    wire partner_returns = partner_alive & ~partner_alive_previous;

    // four-phase request, VL and FCCL held while the request is high
    always @(posedge clk) begin
        if (!rst_n) begin
            fc_out_req             <= 1'b0;
            pointer                <= 4'd0;
            partner_alive_previous <= 1'b0;
        end else begin
            partner_alive_previous <= partner_alive;
            if (start) begin
                fc_out_req <= 1'b1;
                pointer    <= (pick == 4'd14) ? 4'd0 : pick + 4'd1;
            end else if (abort | acknowledge) begin
                fc_out_req <= 1'b0;
            end
        end
    end

    // A reset drops the request at its first edge, but the partner can still
    // take VL and FCCL from its pins until it sees the request low: up to the
    // credit bound (941 ps) plus three of its cycles later, a first
    // synchronizer stage that resolves to the old value and two more edges.
    // They therefore stay as they are through a reset and clear only at its
    // sixth edge, five cycles after the request fell, so that a long reset
    // still leaves them defined.
    reg [4:0] reset_age;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_age <= {reset_age[3:0], 1'b1};
        end else begin
            reset_age <= 5'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            if (reset_age[4]) begin
                fc_out_vl   <= 4'd0;
                fc_out_fccl <= 12'd0;
            end
        end else if (start) begin
            fc_out_vl   <= pick;
            fc_out_fccl <= latest[12 * pick +: 12];
        end
    end

    // A VL stays dirty until its transfer starts. An aborted transfer and
    // the partner's return from reset mark the VLs dirty again.
    always @(posedge clk) begin
        for (vl = 0; vl < 15; vl = vl + 1) begin
            if (!rst_n) begin
                dirty[vl] <= 1'b0;
            end else if (updated[vl]) begin
                dirty[vl] <= 1'b1;
            end else if (partner_returns & known[vl]) begin
                dirty[vl] <= 1'b1;
            end else if (abort & (fc_out_vl == vl[3:0])) begin
                dirty[vl] <= 1'b1;
            end else if (start & (pick == vl[3:0])) begin
                dirty[vl] <= 1'b0;
            end
        end
    end

endmodule
