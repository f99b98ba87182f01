// Summary writer

`include "rltc_defs.vh"

module rltc_summary_writer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [23:0]  qp_base,
    input  wire         qp_base_write,

    input  wire [1:0]   hx_done,
    input  wire [1:0]   crc_done,
    input  wire [1:0]   crc_icrc_ok,
    input  wire [1:0]   crc_vcrc_ok,
    input  wire [1:0]   hx_len_ok,
    input  wire [1:0]   hx_header_ok,
    input  wire [15:0]  hx_opcode,
    input  wire [47:0]  hx_destqp,
    input  wire [47:0]  hx_psn,
    input  wire [1:0]   hx_aeth_valid,
    input  wire [15:0]  hx_syndrome,
    input  wire [1:0]   hx_reth_valid,
    input  wire [63:0]  hx_dmalen,
    input  wire [1:0]   data_abort,

    input  wire [11:0]  filter_hits,

    input  wire [3:0]   fc_valid,
    input  wire [3:0]   fc_lpcrc_error,
    input  wire [3:0]   fc_fctbs_error,
    input  wire [127:0] fc_word,
    input  wire [11:0]  fc_position,
    input  wire [5:0]   data_position,
    input  wire         delineation_error,

    input  wire         credit_error,
    input  wire [3:0]   credit_vl,
    input  wire [11:0]  credit_limit,
    input  wire [11:0]  credit_blocks,

    output wire         write_valid,
    output wire [63:0]  write_data,
    input  wire         write_ready,
    input  wire         write_held,
    input  wire         write_half_empty,

    output reg  [47:0]  count_increment
);

    localparam RDMA_READ_REQUEST = 8'h0C;

    // pick error class, index and read length (W1)
    reg [1:0]  w1_valid;
    reg [7:0]  w1_class;
    reg [47:0] w1_index;
    reg [15:0] w1_opcode;
    reg [47:0] w1_psn;
    reg [15:0] w1_syndrome;
    reg [1:0]  w1_read_request;
    reg [45:0] w1_length;
    integer    slot;

    always @(posedge clk) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (!rst_n) begin
                w1_valid[slot] <= 1'b0;
            end else begin
                w1_valid[slot] <= hx_done[slot] & crc_done[slot] & ~data_abort[slot];
            end
        end
    end

    reg [7:0]  error_class;
    reg [63:0] length_less_one;

    always @(*) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (!crc_icrc_ok[slot]) begin
                error_class[4 * slot +: 4] = `ERR_ICRC;
            end else if (!crc_vcrc_ok[slot]) begin
                error_class[4 * slot +: 4] = `ERR_VCRC;
            end else if (!hx_len_ok[slot]) begin
                error_class[4 * slot +: 4] = `ERR_LENGTH;
            end else if (!hx_header_ok[slot]) begin
                error_class[4 * slot +: 4] = `ERR_HEADER;
            end else begin
                error_class[4 * slot +: 4] = `ERR_NONE;
            end
            length_less_one[32 * slot +: 32] = hx_dmalen[32 * slot +: 32] - 32'd1;
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            w1_class[4 * slot +: 4]     <= error_class[4 * slot +: 4];
            w1_index[24 * slot +: 24]   <= hx_destqp[24 * slot +: 24] - qp_base;
            w1_opcode[8 * slot +: 8]    <= hx_opcode[8 * slot +: 8];
            w1_psn[24 * slot +: 24]     <= hx_psn[24 * slot +: 24];
            w1_syndrome[8 * slot +: 8]  <= hx_aeth_valid[slot] ? hx_syndrome[8 * slot +: 8] : 8'd0;
            w1_read_request[slot]       <= hx_reth_valid[slot] & (hx_opcode[8 * slot +: 8] == RDMA_READ_REQUEST);
            if (hx_dmalen[32 * slot +: 32] == 32'd0) begin
                w1_length[23 * slot +: 23] <= 23'd0;
            end else if (length_less_one[32 * slot + 31]) begin
                w1_length[23 * slot +: 23] <= 23'h7F_FFFF;
            end else begin
                w1_length[23 * slot +: 23] <= length_less_one[32 * slot + 8 +: 23];
            end
        end
    end

    // compose layout G or R (W2)
    reg [1:0]   w2_valid;
    reg [7:0]   w2_class;
    reg [127:0] w2_summary;

    always @(posedge clk) begin
        if (!rst_n) begin
            w2_valid <= 2'd0;
        end else begin
            w2_valid <= w1_valid;
        end
    end

    reg [1:0] tracked;

    always @(*) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            tracked[slot] = (w1_index[24 * slot + 10 +: 14] == 14'd0) & (w1_opcode[8 * slot + 5 +: 3] == 3'd0)
                          & (w1_class[4 * slot +: 4] == `ERR_NONE);
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < 2; slot = slot + 1) begin
            w2_class[4 * slot +: 4] <= w1_class[4 * slot +: 4];
            if (tracked[slot] & w1_read_request[slot]) begin
                w2_summary[64 * slot +: 64] <= {1'b1, w1_index[24 * slot +: 10], w1_psn[24 * slot +: 24],
                                                filter_hits[6 * slot +: 6], w1_length[23 * slot +: 23]};
            end else begin
                w2_summary[64 * slot +: 64] <= {1'b0, tracked[slot], w1_index[24 * slot +: 10], w1_opcode[8 * slot +: 8],
                                                w1_psn[24 * slot +: 24], filter_hits[6 * slot +: 6], `KIND_DATA,
                                                w1_class[4 * slot +: 4], w1_syndrome[8 * slot +: 8]};
            end
        end
    end

    // flow-control summaries of this word and the credit summary
    reg [3:0]   fc_report;
    reg [255:0] fc_summary;
    reg [63:0]  credit_summary;
    integer     packet;

    always @(*) begin
        for (packet = 0; packet < 4; packet = packet + 1) begin
            fc_report[packet] = fc_valid[packet] & (fc_lpcrc_error[packet] | fc_fctbs_error[packet]);
            fc_summary[64 * packet +: 64] = {12'd0, fc_word[32 * packet + 28 +: 4], fc_word[32 * packet + 12 +: 4],
                                             fc_word[32 * packet +: 12], fc_word[32 * packet + 16 +: 12],
                                             6'd0, `KIND_FLOW_CONTROL,
                                             fc_lpcrc_error[packet] ? `ERR_LPCRC : `ERR_FCTBS, 8'd0};
        end
        credit_summary = {12'd0, 4'd0, credit_vl, credit_limit, credit_blocks,
                          6'd0, `KIND_FLOW_CONTROL, `ERR_CREDIT, 8'd0};
    end

    // Rank the word's summaries in packet order. After a drop the writer
    // drops every summary until the queue is empty and the buffer half
    // empty, and then writes the loss summary first. Restarting at once
    // would let each loss summary take the slot of the next summary, so
    // that a full buffer passed nothing but loss summaries.
    reg  [1:0]  occupancy;
    reg  [23:0] lost;
    reg         loss_pending;
    wire        restart;
    reg  [2:0]  data_rank [0:1];
    reg  [2:0]  fc_rank   [0:3];
    reg  [2:0]  credit_rank;
    reg  [2:0]  offered;
    reg  [2:0]  position_a;
    reg  [2:0]  position_b;
    integer     other;

    always @(*) begin
        offered = {2'd0, w2_valid[0]} + {2'd0, w2_valid[1]} + {2'd0, credit_error};
        for (slot = 0; slot < 2; slot = slot + 1) begin
            position_a      = data_position[3 * slot +: 3];
            data_rank[slot] = {2'd0, restart};
            if (w2_valid[1 - slot] & (data_position[3 * (1 - slot) +: 3] < position_a)) begin
                data_rank[slot] = data_rank[slot] + 3'd1;
            end
            for (other = 0; other < 4; other = other + 1) begin
                if (fc_report[other] & (fc_position[3 * other +: 3] < position_a)) begin
                    data_rank[slot] = data_rank[slot] + 3'd1;
                end
            end
        end
        for (packet = 0; packet < 4; packet = packet + 1) begin
            offered         = offered + {2'd0, fc_report[packet]};
            position_b      = fc_position[3 * packet +: 3];
            fc_rank[packet] = {2'd0, restart};
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (w2_valid[slot] & (data_position[3 * slot +: 3] < position_b)) begin
                    fc_rank[packet] = fc_rank[packet] + 3'd1;
                end
            end
            for (other = 0; other < packet; other = other + 1) begin
                if (fc_report[other]) begin
                    fc_rank[packet] = fc_rank[packet] + 3'd1;
                end
            end
        end
        credit_rank = {2'd0, restart} + offered - {2'd0, credit_error};
    end

    // pick the first two summaries
    wire       dequeue   = (occupancy != 2'd0) & write_ready;
    wire [1:0] remaining = occupancy - {1'b0, dequeue};
    wire [1:0] free      = 2'd2 - remaining;
    reg  [63:0] item [0:1];
    reg  [2:0]  accepted;
    reg  [3:0]  dropped;
    integer     rank;

    // The drops of a cycle are added to the lost count one cycle later, to
    // keep the count's adder off the ranking logic.
    reg  [3:0]  dropped_previous;
    wire [24:0] lost_sum   = {1'b0, lost} + {21'd0, dropped_previous};
    wire [23:0] lost_total = lost_sum[24] ? 24'hFF_FFFF : lost_sum[23:0];

    // A QP_BASE write takes effect at the edge after its strobe. W1 and W2
    // hold summaries of the old base for two cycles after that edge, so no
    // restart may pass a loss summary into the queue while they are there,
    // and the writer enters loss mode as the first summary of the new base
    // reaches W2. The loss summary then lies between the two bases.
    reg base_in_w1;
    reg base_in_w2;

    always @(posedge clk) begin
        if (!rst_n) begin
            base_in_w1 <= 1'b0;
            base_in_w2 <= 1'b0;
        end else begin
            base_in_w1 <= qp_base_write;
            base_in_w2 <= base_in_w1;
        end
    end

    assign restart = loss_pending & ~write_held & (occupancy == 2'd0) & write_half_empty & (offered < 3'd2)
                   & ~base_in_w1 & ~base_in_w2;

    always @(*) begin
        for (rank = 0; rank < 2; rank = rank + 1) begin
            item[rank] = 64'd0;
            if (restart & (rank == 0)) begin
                item[rank] = {20'd0, lost_total, 6'd0, `KIND_LOSS, 12'd0};
            end
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (w2_valid[slot] & (data_rank[slot] == rank[2:0])) begin
                    item[rank] = w2_summary[64 * slot +: 64];
                end
            end
            for (packet = 0; packet < 4; packet = packet + 1) begin
                if (fc_report[packet] & (fc_rank[packet] == rank[2:0])) begin
                    item[rank] = fc_summary[64 * packet +: 64];
                end
            end
            if (credit_error & (credit_rank == rank[2:0])) begin
                item[rank] = credit_summary;
            end
        end
        if (write_held) begin
            accepted = 3'd0;
            dropped  = {1'b0, offered} + {2'd0, occupancy};
        end else if (restart) begin
            accepted = offered + 3'd1;
            dropped  = 4'd0;
        end else if (loss_pending) begin
            accepted = 3'd0;
            dropped  = {1'b0, offered};
        end else begin
            accepted = ({1'b0, free} < offered) ? {1'b0, free} : offered;
            dropped  = {1'b0, offered - accepted};
        end
    end

    // two-entry queue
    reg  [63:0] entry [0:1];

    always @(posedge clk) begin
        if (!rst_n) begin
            occupancy        <= 2'd0;
            lost             <= 24'd0;
            loss_pending     <= 1'b1;
            dropped_previous <= 4'd0;
        end else begin
            dropped_previous <= dropped;
            if (write_held) begin
                occupancy <= 2'd0;
            end else begin
                occupancy <= remaining + accepted[1:0];
            end
            if (write_held | (dropped != 4'd0) | base_in_w2) begin
                loss_pending <= 1'b1;
            end else if (restart) begin
                loss_pending <= 1'b0;
            end
            lost <= restart ? 24'd0 : lost_total;
        end
    end

    always @(posedge clk) begin
        if (dequeue) begin
            entry[0] <= entry[1];
        end
        if (accepted != 3'd0) begin
            if (remaining == 2'd0) begin
                entry[0] <= item[0];
                entry[1] <= item[1];
            end else begin
                entry[1] <= item[0];
            end
        end
    end

    assign write_valid = occupancy != 2'd0;
    assign write_data  = entry[0];

    // count events for the counters
    reg [3:0]  class_count [0:15];
    reg [47:0] increment;
    integer    counter;

    always @(*) begin
        for (counter = 0; counter < 16; counter = counter + 1) begin
            class_count[counter] = 4'd0;
        end
        for (slot = 0; slot < 2; slot = slot + 1) begin
            if (w2_valid[slot]) begin
                class_count[w2_class[4 * slot +: 4]] = class_count[w2_class[4 * slot +: 4]] + 4'd1;
            end
        end
        increment[3:0] = {3'd0, w2_valid[0]} + {3'd0, w2_valid[1]};
        for (counter = 1; counter < 5; counter = counter + 1) begin
            increment[4 * counter +: 4] = class_count[counter];
        end
        increment[23:20] = {3'd0, credit_error};
        increment[27:24] = 4'd0;
        increment[31:28] = 4'd0;
        increment[43:40] = 4'd0;
        for (packet = 0; packet < 4; packet = packet + 1) begin
            increment[27:24] = increment[27:24] + {3'd0, fc_valid[packet] & fc_lpcrc_error[packet]};
            increment[31:28] = increment[31:28] + {3'd0, fc_valid[packet] & ~fc_lpcrc_error[packet] & fc_fctbs_error[packet]};
            increment[43:40] = increment[43:40] + {3'd0, fc_valid[packet]};
        end
        increment[35:32] = {3'd0, delineation_error};
        increment[39:36] = dropped;
        increment[47:44] = {3'd0, dequeue};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count_increment <= 48'd0;
        end else begin
            count_increment <= increment;
        end
    end

endmodule
