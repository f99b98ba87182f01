// Header extractor

module rltc_header_extract (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         d_valid,
    input  wire [255:0] d_data,
    input  wire [15:0]  d_kind,
    input  wire [7:0]   d_slot,
    input  wire [47:0]  d_index,
    input  wire [7:0]   d_first,
    input  wire [7:0]   d_last,
    input  wire [1:0]   d_abort,
    output wire [1:0]   hx_done,
    output reg          hx_order,
    output wire [7:0]   hx_vl,
    output wire [7:0]   hx_sl,
    output wire [3:0]   hx_lnh,
    output wire [31:0]  hx_dlid,
    output wire [31:0]  hx_slid,
    output wire [21:0]  hx_pktlen,
    output wire [15:0]  hx_opcode,
    output wire [31:0]  hx_pkey,
    output wire [47:0]  hx_destqp,
    output wire [1:0]   hx_ackreq,
    output wire [47:0]  hx_psn,
    output wire [3:0]   hx_padcnt,
    output wire [1:0]   hx_aeth_valid,
    output wire [15:0]  hx_syndrome,
    output wire [47:0]  hx_msn,
    output wire [1:0]   hx_reth_valid,
    output wire [63:0]  hx_dmalen,
    output wire [1:0]   hx_len_ok,
    output wire [1:0]   hx_header_ok
);

    // The delineator clears every lane kind in an invalid word, so d_valid
    // adds nothing here. An aborted packet needs no action either, because it
    // never reaches its last lane and the next start in its slot restarts the
    // capture. Both stay on the port list so that the P1 bus connects whole.

    // Capture each slot's header
    genvar slot;

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : gen_slot
            rltc_hx_slot #(
                .SLOT(slot)
            ) u_slot (
                .clk(clk),
                .rst_n(rst_n),
                .test_enable(test_enable),
                .d_data(d_data),
                .d_kind(d_kind),
                .d_slot(d_slot),
                .d_index(d_index),
                .d_first(d_first),
                .d_last(d_last),
                .hx_done(hx_done[slot]),
                .hx_vl(hx_vl[4 * slot +: 4]),
                .hx_sl(hx_sl[4 * slot +: 4]),
                .hx_lnh(hx_lnh[2 * slot +: 2]),
                .hx_dlid(hx_dlid[16 * slot +: 16]),
                .hx_slid(hx_slid[16 * slot +: 16]),
                .hx_pktlen(hx_pktlen[11 * slot +: 11]),
                .hx_opcode(hx_opcode[8 * slot +: 8]),
                .hx_pkey(hx_pkey[16 * slot +: 16]),
                .hx_destqp(hx_destqp[24 * slot +: 24]),
                .hx_ackreq(hx_ackreq[slot]),
                .hx_psn(hx_psn[24 * slot +: 24]),
                .hx_padcnt(hx_padcnt[2 * slot +: 2]),
                .hx_aeth_valid(hx_aeth_valid[slot]),
                .hx_syndrome(hx_syndrome[8 * slot +: 8]),
                .hx_msn(hx_msn[24 * slot +: 24]),
                .hx_reth_valid(hx_reth_valid[slot]),
                .hx_dmalen(hx_dmalen[32 * slot +: 32]),
                .hx_len_ok(hx_len_ok[slot]),
                .hx_header_ok(hx_header_ok[slot])
            );
        end
    endgenerate

    // Find whether slot 1's packet ended first
    reg       order;
    reg       later_end;

    always @(*) begin
        order = 1'b0;
        later_end = 1'b0;
        for (integer lane = 7; lane >= 0; lane = lane - 1) begin
            if ((d_kind[2 * lane +: 2] == 2'd1) & d_last[lane]) begin
                order = order | (d_slot[lane] & later_end);
                later_end = later_end | ~d_slot[lane];
            end
        end
    end

    // Delay the order to P4
    reg order_p2;
    reg order_p3;

    always @(posedge clk) begin
        if (!rst_n) begin
            order_p2 <= 1'b0;
            order_p3 <= 1'b0;
            hx_order <= 1'b0;
        end else begin
            order_p2 <= order;
            order_p3 <= order_p2;
            hx_order <= order_p3;
        end
    end

endmodule
