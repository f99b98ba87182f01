// Queue-pair table write-back

module rltc_qp_writeback (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [1:0]   stage2_valid,
    input  wire [19:0]  stage2_k,
    input  wire [1:0]   stage3_valid,
    input  wire [19:0]  stage3_k,
    input  wire [1:0]   admit_valid,
    input  wire [19:0]  admit_k,

    input  wire [19:0]  result_k,
    input  wire [127:0] result_value,

    input  wire [7:0]   read_enable,
    input  wire [63:0]  read_row,
    input  wire [7:0]   read_candidate,
    input  wire         clear_active,
    input  wire [7:0]   clear_row,
    input  wire [63:0]  clear_value,

    output wire [7:0]   bank_written,
    output reg  [7:0]   bank_enable,
    output reg  [7:0]   bank_write,
    output reg  [63:0]  bank_address,
    output reg  [511:0] bank_write_data,
    output reg  [7:0]   bank_clock_enable,

    output reg  [127:0] shadow_value
);

    // Drop a write-back that a younger operation of its slot at E2 or E3
    // will overwrite. Its bank is then free for a read, so a stream to one
    // entry cannot starve the other lane's reads in that bank. The
    // operation moving to E4 is compared with those that will be at E3 and
    // E2 beside it, so the decision is a register by the time the arbiter
    // needs it.
    wire [9:0]  k0 = stage3_k[9:0];
    wire [9:0]  k1 = stage3_k[19:10];
    wire        overwritten0 = (stage2_valid[0] && stage2_k[9:0] == k0)
                            || (admit_valid[0] && admit_k[9:0] == k0);
    wire        overwritten1 = (stage2_valid[1] && stage2_k[19:10] == k1)
                            || (admit_valid[1] && admit_k[19:10] == k1);
    wire        write0 = stage3_valid[0] & ~overwritten0;
    wire        write1 = stage3_valid[1] & ~overwritten1;

    reg  [7:0]  select0;
    reg  [7:0]  select1;

    integer bank;

    always @(posedge clk) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            select0[bank] <= rst_n & write0 & (k0[2:0] == bank[2:0]);
            select1[bank] <= rst_n & write1 & (k1[2:0] == bank[2:0]);
        end
    end

    assign bank_written = select0 | select1;

    // Bank ports, where the clear and then a write-back win over a read.
    // Slot 0 writes side 1's rows and slot 1 side 0's. The clock gate's
    // enable takes the arbiter's read candidates in place of its reads,
    // whose path is too long for the gate.
    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            bank_clock_enable[bank] = clear_active | select0[bank] | select1[bank] | read_candidate[bank];
            bank_enable[bank] = clear_active | select0[bank] | select1[bank] | read_enable[bank];
            bank_write[bank] = clear_active | select0[bank] | select1[bank];
            bank_address[8*bank +: 8] = ({8{clear_active}} & clear_row)
                                      | ({8{select0[bank]}} & {1'b1, result_k[9:3]})
                                      | ({8{select1[bank]}} & {1'b0, result_k[19:13]})
                                      | read_row[8*bank +: 8];
            bank_write_data[64*bank +: 64] = ({64{clear_active}} & clear_value)
                                          | ({64{select0[bank]}} & result_value[63:0])
                                          | ({64{select1[bank]}} & result_value[127:64]);
        end
    end

    // Write shadow, kept whether or not the write was dropped. Its valid
    // bits and index are those of the result register a cycle earlier,
    // which the forwarding select compares in advance.
    always @(posedge clk) begin
        shadow_value <= result_value;
    end

endmodule
