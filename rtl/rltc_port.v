// Port partition

module rltc_port #(
    parameter FILTER_COUNT = 2
) (
    input  wire         prt_clk,
    input  wire         prt_rst_n,
    input  wire [255:0] pcs_data,
    input  wire         pcs_valid,
    input  wire [7:0]   pcs_sop,
    input  wire [7:0]   pcs_eop,
    input  wire [7:0]   pcs_link,

    input  wire         core_clk,
    input  wire         core_rst_n,
    output wire         sum_valid,
    output wire [63:0]  sum_data,
    input  wire         sum_ready,

    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,
    output wire         reg_ack,

    output wire         fc_out_alive,
    output wire         fc_out_req,
    output wire [3:0]   fc_out_vl,
    output wire [11:0]  fc_out_fccl,
    output wire         fc_in_ack,
    input  wire         fc_out_ack,
    input  wire         fc_in_alive,
    input  wire         fc_in_req,
    input  wire [3:0]   fc_in_vl,
    input  wire [11:0]  fc_in_fccl,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Chains are stitched by the flow.
    assign scan_out = 8'd0;

    // synchronize the resets
    wire prt_reset_n;
    wire core_reset_n;
    wire reg_reset_n;

    rltc_reset_sync u_prt_reset (
        .clk       (prt_clk),
        .rst_n_in  (prt_rst_n),
        .rst_n_out (prt_reset_n)
    );

    rltc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_reset_n)
    );

    rltc_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .rst_n_out (reg_reset_n)
    );

    // input stage and delineator (P0, P1)
    wire [255:0] p0_data;
    wire         p0_valid;
    wire [7:0]   p0_sop;
    wire [7:0]   p0_eop;
    wire [7:0]   p0_link;

    rltc_pcs_stage u_pcs_stage (
        .clk       (prt_clk),
        .rst_n     (prt_reset_n),
        .pcs_data  (pcs_data),
        .pcs_valid (pcs_valid),
        .pcs_sop   (pcs_sop),
        .pcs_eop   (pcs_eop),
        .pcs_link  (pcs_link),
        .p0_data   (p0_data),
        .p0_valid  (p0_valid),
        .p0_sop    (p0_sop),
        .p0_eop    (p0_eop),
        .p0_link   (p0_link)
    );

    wire         d_valid;
    wire [255:0] d_data;
    wire [15:0]  d_kind;
    wire [7:0]   d_slot;
    wire [47:0]  d_index;
    wire [7:0]   d_first;
    wire [7:0]   d_last;
    wire [1:0]   d_abort;
    wire         d_err_delineation;

    rltc_delineator u_delineator (
        .clk               (prt_clk),
        .rst_n             (prt_reset_n),
        .p0_data           (p0_data),
        .p0_valid          (p0_valid),
        .p0_sop            (p0_sop),
        .p0_eop            (p0_eop),
        .p0_link           (p0_link),
        .d_valid           (d_valid),
        .d_data            (d_data),
        .d_kind            (d_kind),
        .d_slot            (d_slot),
        .d_index           (d_index),
        .d_first           (d_first),
        .d_last            (d_last),
        .d_abort           (d_abort),
        .d_err_delineation (d_err_delineation)
    );

    // CRC results and headers (P4)
    wire [1:0] crc_done;
    wire [1:0] crc_icrc_ok;
    wire [1:0] crc_vcrc_ok;

    rltc_crc_unit u_crc_unit (
        .clk         (prt_clk),
        .rst_n       (prt_reset_n),
        .d_valid     (d_valid),
        .d_data      (d_data),
        .d_kind      (d_kind),
        .d_slot      (d_slot),
        .d_index     (d_index),
        .d_first     (d_first),
        .d_last      (d_last),
        .d_abort     (d_abort),
        .crc_done    (crc_done),
        .crc_icrc_ok (crc_icrc_ok),
        .crc_vcrc_ok (crc_vcrc_ok)
    );

    wire [1:0]  hx_done;
    wire        hx_order;
    wire [7:0]  hx_vl;
    wire [7:0]  hx_sl;
    wire [3:0]  hx_lnh;
    wire [31:0] hx_dlid;
    wire [31:0] hx_slid;
    wire [21:0] hx_pktlen;
    wire [15:0] hx_opcode;
    wire [31:0] hx_pkey;
    wire [47:0] hx_destqp;
    wire [1:0]  hx_ackreq;
    wire [47:0] hx_psn;
    wire [3:0]  hx_padcnt;
    wire [1:0]  hx_aeth_valid;
    wire [15:0] hx_syndrome;
    wire [47:0] hx_msn;
    wire [1:0]  hx_reth_valid;
    wire [63:0] hx_dmalen;
    wire [1:0]  hx_len_ok;
    wire [1:0]  hx_header_ok;

    rltc_header_extract u_header_extract (
        .clk           (prt_clk),
        .rst_n         (prt_reset_n),
        .test_enable   (scan_en),
        .d_valid       (d_valid),
        .d_data        (d_data),
        .d_kind        (d_kind),
        .d_slot        (d_slot),
        .d_index       (d_index),
        .d_first       (d_first),
        .d_last        (d_last),
        .d_abort       (d_abort),
        .hx_done       (hx_done),
        .hx_order      (hx_order),
        .hx_vl         (hx_vl),
        .hx_sl         (hx_sl),
        .hx_lnh        (hx_lnh),
        .hx_dlid       (hx_dlid),
        .hx_slid       (hx_slid),
        .hx_pktlen     (hx_pktlen),
        .hx_opcode     (hx_opcode),
        .hx_pkey       (hx_pkey),
        .hx_destqp     (hx_destqp),
        .hx_ackreq     (hx_ackreq),
        .hx_psn        (hx_psn),
        .hx_padcnt     (hx_padcnt),
        .hx_aeth_valid (hx_aeth_valid),
        .hx_syndrome   (hx_syndrome),
        .hx_msn        (hx_msn),
        .hx_reth_valid (hx_reth_valid),
        .hx_dmalen     (hx_dmalen),
        .hx_len_ok     (hx_len_ok),
        .hx_header_ok  (hx_header_ok)
    );

    // credit ledger
    wire [1:0]   data_abort;
    wire [1:0]   data_good = crc_icrc_ok & crc_vcrc_ok & hx_len_ok;
    wire [3:0]   fc_valid;
    wire [3:0]   fc_lpcrc_error;
    wire [3:0]   fc_fctbs_error;
    wire [127:0] fc_word;
    wire [11:0]  fc_position;
    wire [5:0]   data_position;
    wire         delineation_error;
    wire         credit_error;
    wire [3:0]   credit_vl;
    wire [11:0]  credit_limit;
    wire [11:0]  credit_blocks;

    rltc_credit_ledger u_credit_ledger (
        .clk               (prt_clk),
        .rst_n             (prt_reset_n),
        .test_enable       (scan_en),
        .d_valid           (d_valid),
        .d_data            (d_data),
        .d_kind            (d_kind),
        .d_slot            (d_slot),
        .d_first           (d_first),
        .d_last            (d_last),
        .d_abort           (d_abort),
        .d_err_delineation (d_err_delineation),
        .data_done         (hx_done & crc_done),
        .data_good         (data_good),
        .data_vl           (hx_vl),
        .data_pktlen       (hx_pktlen),
        .data_abort        (data_abort),
        .fc_valid          (fc_valid),
        .fc_lpcrc_error    (fc_lpcrc_error),
        .fc_fctbs_error    (fc_fctbs_error),
        .fc_word           (fc_word),
        .fc_position       (fc_position),
        .data_position     (data_position),
        .delineation_error (delineation_error),
        .credit_error      (credit_error),
        .credit_vl         (credit_vl),
        .credit_limit      (credit_limit),
        .credit_blocks     (credit_blocks),
        .fc_out_alive      (fc_out_alive),
        .fc_out_req        (fc_out_req),
        .fc_out_vl         (fc_out_vl),
        .fc_out_fccl       (fc_out_fccl),
        .fc_out_ack        (fc_out_ack),
        .fc_in_alive       (fc_in_alive),
        .fc_in_req         (fc_in_req),
        .fc_in_vl          (fc_in_vl),
        .fc_in_fccl        (fc_in_fccl),
        .fc_in_ack         (fc_in_ack)
    );

    // register slice and the prt-domain register bus
    wire        bus_write;
    wire [11:0] bus_address;
    wire [31:0] bus_wdata;
    wire [31:0] bus_rdata;
    wire        prt_snapshot;
    wire        prt_clear;
    wire [23:0] qp_base;
    wire [31:0] loss_count;
    wire        core_snapshot;
    wire        core_clear;

    rltc_port_regs #(
        .FILTER_COUNT (FILTER_COUNT)
    ) u_regs (
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_reset_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_ack         (reg_ack),
        .prt_clk         (prt_clk),
        .prt_rst_n       (prt_reset_n),
        .prt_reset_pin   (prt_rst_n),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_wdata       (bus_wdata),
        .bus_rdata       (bus_rdata),
        .prt_snapshot    (prt_snapshot),
        .prt_clear       (prt_clear),
        .qp_base         (qp_base),
        .core_clk        (core_clk),
        .core_rst_n      (core_reset_n),
        .core_reset_pin  (core_rst_n),
        .core_loss_count (loss_count),
        .core_snapshot   (core_snapshot),
        .core_clear      (core_clear),
        .test_enable     (scan_en)
    );

    // header match filters
    wire [1:0]   key_valid = hx_done & crc_done & ~data_abort;
    wire [127:0] key = {hx_dlid[31:16], hx_slid[31:16], hx_opcode[15:8], hx_destqp[47:24],
                        hx_dlid[15:0], hx_slid[15:0], hx_opcode[7:0], hx_destqp[23:0]};
    wire [11:0]  filter_hits;
    wire [31:0]  filter_rdata [0:FILTER_COUNT-1];
    wire [31:0]  counter_rdata;
    reg  [31:0]  filter_rdata_any;
    integer      read_index;

    genvar filter;
    generate
        for (filter = 0; filter < 6; filter = filter + 1) begin : g_filter
            if (filter < FILTER_COUNT) begin : g_present
                wire [1:0] hit;

                rltc_filter #(
                    .INDEX (filter)
                ) u_filter (
                    .clk         (prt_clk),
                    .rst_n       (prt_reset_n),
                    .test_enable (scan_en),
                    .bus_write   (bus_write),
                    .bus_address (bus_address),
                    .bus_wdata   (bus_wdata),
                    .bus_rdata   (filter_rdata[filter]),
                    .key_valid   (key_valid),
                    .key         (key),
                    .snapshot    (prt_snapshot),
                    .clear       (prt_clear),
                    .hit         (hit)
                );

                assign filter_hits[filter]     = hit[0];
                assign filter_hits[6 + filter] = hit[1];
            end else begin : g_absent
                assign filter_hits[filter]     = 1'b0;
                assign filter_hits[6 + filter] = 1'b0;
            end
        end
    endgenerate

    always @(*) begin
        filter_rdata_any = 32'd0;
        for (read_index = 0; read_index < FILTER_COUNT; read_index = read_index + 1) begin
            filter_rdata_any = filter_rdata_any | filter_rdata[read_index];
        end
    end

    assign bus_rdata = filter_rdata_any | counter_rdata;

    // summaries and counters
    wire        write_valid;
    wire [63:0] write_data;
    wire        write_ready;
    wire        write_held;
    wire        write_half_empty;
    wire [47:0] count_increment;

    rltc_summary_writer u_summary_writer (
        .clk               (prt_clk),
        .rst_n             (prt_reset_n),
        .qp_base           (qp_base),
        .qp_base_write     (bus_write & (bus_address == 12'h003)),
        .hx_done           (hx_done),
        .crc_done          (crc_done),
        .crc_icrc_ok       (crc_icrc_ok),
        .crc_vcrc_ok       (crc_vcrc_ok),
        .hx_len_ok         (hx_len_ok),
        .hx_header_ok      (hx_header_ok),
        .hx_opcode         (hx_opcode),
        .hx_destqp         (hx_destqp),
        .hx_psn            (hx_psn),
        .hx_aeth_valid     (hx_aeth_valid),
        .hx_syndrome       (hx_syndrome),
        .hx_reth_valid     (hx_reth_valid),
        .hx_dmalen         (hx_dmalen),
        .data_abort        (data_abort),
        .filter_hits       (filter_hits),
        .fc_valid          (fc_valid),
        .fc_lpcrc_error    (fc_lpcrc_error),
        .fc_fctbs_error    (fc_fctbs_error),
        .fc_word           (fc_word),
        .fc_position       (fc_position),
        .data_position     (data_position),
        .delineation_error (delineation_error),
        .credit_error      (credit_error),
        .credit_vl         (credit_vl),
        .credit_limit      (credit_limit),
        .credit_blocks     (credit_blocks),
        .write_valid       (write_valid),
        .write_data        (write_data),
        .write_ready       (write_ready),
        .write_held        (write_held),
        .write_half_empty  (write_half_empty),
        .count_increment   (count_increment)
    );

    rltc_error_counters u_error_counters (
        .clk         (prt_clk),
        .rst_n       (prt_reset_n),
        .test_enable (scan_en),
        .increment   (count_increment),
        .snapshot    (prt_snapshot),
        .clear       (prt_clear),
        .bus_address (bus_address),
        .bus_rdata   (counter_rdata)
    );

    // crossing buffer
    rltc_crossing_buffer u_crossing_buffer (
        .prt_clk             (prt_clk),
        .prt_rst_n           (prt_reset_n),
        .write_valid         (write_valid),
        .write_data          (write_data),
        .write_ready         (write_ready),
        .write_held          (write_held),
        .write_half_empty    (write_half_empty),
        .core_clk            (core_clk),
        .core_rst_n          (core_reset_n),
        .sum_valid           (sum_valid),
        .sum_data            (sum_data),
        .sum_ready           (sum_ready),
        .loss_snapshot       (core_snapshot),
        .loss_clear          (core_clear),
        .loss_count_snapshot (loss_count),
        .test_enable         (scan_en)
    );

endmodule
