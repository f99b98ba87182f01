// Summary width testbench

`include "rltc_defs.vh"

module rltc_summary_width_tb #(
    parameter FILTER_COUNT = 6
);

    localparam MAX_WORDS = 4096;
    localparam MAX_SUMMARIES = 1024;
    localparam META_ENTRIES = 21;
    localparam META_WORDS = 0;
    localparam META_SUMMARIES = 1;
    localparam META_FLOATS = 16;
    localparam ENTRY_LOOSE = 2;

    // Field masks of both layouts, as the shared definitions place them
    localparam FIELDS_G = 9;
    localparam FIELDS_R = 5;
    localparam HITS_G = 5;
    localparam HITS_R = 3;

    function automatic [63:0] field_g(input integer field);
        reg [63:0] mask;
        mask = 64'd0;
        case (field)
            0: mask[`SUM_LAYOUT_BIT] = 1'b1;
            1: mask[`SUMG_TRACKED] = 1'b1;
            2: mask[`SUMG_K] = '1;
            3: mask[`SUMG_OPCODE] = '1;
            4: mask[`SUMG_PSN] = '1;
            5: mask[`SUMG_HITS] = '1;
            6: mask[`SUMG_KIND] = '1;
            7: mask[`SUMG_ERROR] = '1;
            default: mask[`SUMG_SYNDROME] = '1;
        endcase
        return mask;
    endfunction

    function automatic [63:0] field_r(input integer field);
        reg [63:0] mask;
        mask = 64'd0;
        case (field)
            0: mask[`SUM_LAYOUT_BIT] = 1'b1;
            1: mask[`SUMR_K] = '1;
            2: mask[`SUMR_PSN] = '1;
            3: mask[`SUMR_HITS] = '1;
            default: mask[`SUMR_LENGTH] = '1;
        endcase
        return mask;
    endfunction

    // Each layout must cover its 64 bits exactly once
    function automatic integer overlap_g();
        reg [63:0] seen;
        integer field;
        integer count;
        seen = 64'd0;
        count = 0;
        for (field = 0; field < FIELDS_G; field = field + 1) begin
            count = count + $countones(seen & field_g(field));
            seen = seen | field_g(field);
        end
        return count + 64 - $countones(seen);
    endfunction

    function automatic integer overlap_r();
        reg [63:0] seen;
        integer field;
        integer count;
        seen = 64'd0;
        count = 0;
        for (field = 0; field < FIELDS_R; field = field + 1) begin
            count = count + $countones(seen & field_r(field));
            seen = seen | field_r(field);
        end
        return count + 64 - $countones(seen);
    endfunction

    function automatic integer lowest_bit(input [63:0] mask);
        integer position;
        for (position = 63; position >= 0; position = position - 1) begin
            if (mask[position]) begin
                lowest_bit = position;
            end
        end
    endfunction

    localparam [63:0] HITS_MASK_G = field_g(HITS_G);
    localparam [63:0] HITS_MASK_R = field_r(HITS_R);
    localparam HITS_WIDTH_G = $countones(HITS_MASK_G);
    localparam HITS_WIDTH_R = $countones(HITS_MASK_R);
    localparam HITS_LOW_G = lowest_bit(HITS_MASK_G);
    localparam HITS_LOW_R = lowest_bit(HITS_MASK_R);
    localparam FAULTS_G = overlap_g();
    localparam FAULTS_R = overlap_r();

    // stop the elaboration on a layout that cannot hold the summary
    generate
        if (FAULTS_G != 0) begin : g_layout_g
            $error("layout G: %0d bits overlap or are left out", FAULTS_G);
        end
        if (FAULTS_R != 0) begin : g_layout_r
            $error("layout R: %0d bits overlap or are left out", FAULTS_R);
        end
        if (FILTER_COUNT > HITS_WIDTH_G || FILTER_COUNT > HITS_WIDTH_R) begin : g_hits
            $error("%0d filters do not fit %0d hit bits in layout G and %0d in layout R", FILTER_COUNT,
                   HITS_WIDTH_G, HITS_WIDTH_R);
        end
    endgenerate

    // Clocks
    reg prt_clk = 1'b0;
    reg core_clk = 1'b0;
    reg reg_clk = 1'b0;

    always #0.470588 prt_clk = ~prt_clk;
    always #0.5 core_clk = ~core_clk;
    always #2.5 reg_clk = ~reg_clk;

    // Partition at the filter count under test
    reg          prt_rst_n = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          reg_rst_n = 1'b0;
    reg  [255:0] pcs_data = 256'd0;
    reg          pcs_valid = 1'b0;
    reg  [7:0]   pcs_sop = 8'd0;
    reg  [7:0]   pcs_eop = 8'd0;
    reg  [7:0]   pcs_link = 8'd0;
    wire         sum_valid;
    wire [63:0]  sum_data;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [11:0]  reg_addr = 12'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire [31:0]  reg_rdata;
    wire         reg_ack;
    wire         fc_out_alive;
    wire         fc_out_req;
    wire [3:0]   fc_out_vl;
    wire [11:0]  fc_out_fccl;
    wire         fc_in_ack;
    wire [7:0]   scan_out;

    rltc_port #(
        .FILTER_COUNT (FILTER_COUNT)
    ) dut (
        .prt_clk      (prt_clk),
        .prt_rst_n    (prt_rst_n),
        .pcs_data     (pcs_data),
        .pcs_valid    (pcs_valid),
        .pcs_sop      (pcs_sop),
        .pcs_eop      (pcs_eop),
        .pcs_link     (pcs_link),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .sum_valid    (sum_valid),
        .sum_data     (sum_data),
        .sum_ready    (1'b1),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .reg_ack      (reg_ack),
        .fc_out_alive (fc_out_alive),
        .fc_out_req   (fc_out_req),
        .fc_out_vl    (fc_out_vl),
        .fc_out_fccl  (fc_out_fccl),
        .fc_in_ack    (fc_in_ack),
        .fc_out_ack   (1'b0),
        .fc_in_alive  (1'b0),
        .fc_in_req    (1'b0),
        .fc_in_vl     (4'd0),
        .fc_in_fccl   (12'd0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 10) begin
            $display("ERROR: %s", message);
        end
    endtask

    // Register access
    task automatic reg_access(input bit write, input [11:0] address, input [31:0] data, output [31:0] result);
        integer cycles;
        @(posedge reg_clk);
        reg_req <= 1'b1;
        reg_write <= write;
        reg_addr <= address;
        reg_wdata <= data;
        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles = cycles + 1;
        end while (!reg_ack && cycles < 64);
        result = reg_rdata;
        reg_req <= 1'b0;
        reg_write <= 1'b0;
        if (!reg_ack) begin
            fail($sformatf("register %03h gave no acknowledge", address));
        end
        repeat (3) @(posedge reg_clk);
    endtask

    // Case of the r8 run
    string prefix;
    reg [287:0] words [0:MAX_WORDS-1];
    reg [127:0] expected [0:MAX_SUMMARIES-1];
    reg [47:0] writes [0:63];
    reg [31:0] meta [0:META_ENTRIES-1];
    integer word_count;
    integer summary_count;
    integer word_index = 0;
    integer received = 0;
    integer data_summaries = 0;
    reg traffic_on = 1'b0;

    always @(posedge prt_clk) begin
        if (traffic_on && word_index < word_count) begin
            pcs_data <= words[word_index][255:0];
            pcs_sop <= words[word_index][263:256];
            pcs_eop <= words[word_index][271:264];
            pcs_link <= words[word_index][279:272];
            pcs_valid <= words[word_index][280];
            word_index <= word_index + 1;
        end else begin
            pcs_valid <= 1'b0;
            pcs_sop <= 8'd0;
            pcs_eop <= 8'd0;
            pcs_link <= 8'd0;
        end
    end

    // A data summary carries every filter's hit, and nothing else changes
    function automatic [63:0] with_hits(input [63:0] value);
        reg [63:0] hits;
        hits = (64'd1 << FILTER_COUNT) - 64'd1;
        if (value[`SUM_LAYOUT_BIT]) begin
            return (value & ~HITS_MASK_R) | (hits << HITS_LOW_R);
        end
        if (value[`SUMG_KIND] == `KIND_DATA) begin
            return (value & ~HITS_MASK_G) | (hits << HITS_LOW_G);
        end
        return value;
    endfunction

    always @(posedge core_clk) begin
        reg [63:0] want;
        reg [63:0] mask;
        if (core_rst_n && sum_valid) begin
            if (received >= summary_count) begin
                fail($sformatf("summary %016h after the last expected one", sum_data));
            end else begin
                want = with_hits(expected[received][63:0]);
                mask = ~64'd0;
                if ((expected[received][127:112] & ENTRY_LOOSE) != 0) begin
                    mask = field_g(0) | field_g(5) | field_g(6) | field_g(7);
                end
                if ((sum_data & mask) !== (want & mask)) begin
                    fail($sformatf("summary %0d is %016h, expected %016h", received, sum_data, want));
                end
                if (want[`SUM_LAYOUT_BIT] || want[`SUMG_KIND] == `KIND_DATA) begin
                    data_summaries = data_summaries + 1;
                end
            end
            received = received + 1;
        end
    end

    // Run
    reg [31:0] result;
    integer index;
    initial begin
        if (!$value$plusargs("cases=%s", prefix)) begin
            prefix = "tests/cases";
        end
        prefix = {prefix, "/port_r8_"};
        for (index = 0; index < META_ENTRIES; index = index + 1) begin
            meta[index] = 32'hFFFF_FFFF;
        end
        $readmemh({prefix, "meta.hex"}, meta);
        word_count = meta[META_WORDS];
        summary_count = meta[META_SUMMARIES];
        if (word_count <= 0 || word_count > MAX_WORDS || summary_count <= 0 || summary_count > MAX_SUMMARIES
                || meta[META_FLOATS] != 0) begin
            $display("ERROR: case %smeta.hex is missing or out of range", prefix);
            $display("SUMMARY WIDTH FAIL");
            $finish;
        end
        $readmemh({prefix, "words.hex"}, words, 0, word_count - 1);
        $readmemh({prefix, "summaries.hex"}, expected, 0, summary_count - 1);
        $readmemh({prefix, "config.hex"}, writes, 0, 0);
        $display("%0d filters, %0d hit bits in layout G, %0d in layout R, %0d words, %0d summaries",
                 FILTER_COUNT, HITS_WIDTH_G, HITS_WIDTH_R, word_count, summary_count);

        // reset every domain
        repeat (12) @(posedge reg_clk);
        prt_rst_n = 1'b1;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (12) @(posedge reg_clk);

        // every filter hits every data packet
        reg_access(1'b0, 12'h000, 32'd0, result);
        if (result[7:0] != FILTER_COUNT) begin
            fail($sformatf("ID reads %08h, filter count %0d expected", result, FILTER_COUNT));
        end
        reg_access(1'b1, writes[0][43:32], writes[0][31:0], result);
        for (index = 0; index < FILTER_COUNT; index = index + 1) begin
            reg_access(1'b1, 12'h010 + 4 * index, 32'd0, result);
            reg_access(1'b1, 12'h011 + 4 * index, 32'd0, result);
            reg_access(1'b1, 12'h012 + 4 * index, 32'd0, result);
            reg_access(1'b1, 12'h013 + 4 * index, 32'd0, result);
            reg_access(1'b1, 12'h030 + index, 32'd1, result);
        end
        $display("filters enabled, traffic starts");

        // traffic, then the hit counts
        traffic_on = 1'b1;
        wait (word_index == word_count);
        repeat (2000) @(posedge core_clk);
        reg_access(1'b1, 12'h001, 32'd1, result);
        for (index = 0; index < FILTER_COUNT; index = index + 1) begin
            reg_access(1'b0, 12'h040 + index, 32'd0, result);
            if (result != data_summaries) begin
                fail($sformatf("filter %0d counted %0d hits, %0d data summaries arrived", index, result,
                               data_summaries));
            end
        end
        if (received != summary_count) begin
            fail($sformatf("%0d summaries arrived, %0d expected", received, summary_count));
        end
        $display("%0d summaries compared, %0d with hits", received, data_summaries);
        if (errors == 0) begin
            $display("SUMMARY WIDTH PASS");
        end else begin
            $display("SUMMARY WIDTH FAIL");
        end
        $finish;
    end

endmodule
