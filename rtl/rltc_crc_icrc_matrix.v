// ICRC lane matrix

module rltc_crc_icrc_matrix #(
    parameter ZERO_BITS = 0
) (
    input  wire [31:0] lane,
    output wire [31:0] state
);

    localparam [31:0] POLYNOMIAL = 32'hEDB88320;

    // Run the reflected LFSR from zero over the lane's bytes in wire order, then over the given number of zeros
    function automatic [31:0] column(input [31:0] data, input integer zeros);
        integer step;
        reg [31:0] crc;
        reg feedback;
        begin
            crc = 32'h0;
            for (step = 0; step < 32 + zeros; step = step + 1) begin
                feedback = crc[0];
                if (step < 32)
                    feedback = feedback ^ data[8 * (3 - step / 8) + step % 8];
                crc = crc >> 1;
                if (feedback)
                    crc = crc ^ POLYNOMIAL;
            end
            column = crc;
        end
    endfunction

    // Collect the columns into one row mask per state bit
    function automatic [1023:0] matrix(input integer zeros);
        integer row;
        integer col;
        reg [31:0] image;
        begin
            matrix = {1024{1'b0}};
            for (col = 0; col < 32; col = col + 1) begin
                image = column(32'h1 << col, zeros);
                for (row = 0; row < 32; row = row + 1)
                    matrix[32 * row + col] = image[row];
            end
        end
    endfunction

    localparam [1023:0] ROWS = matrix(ZERO_BITS);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_row
            assign state[bit_index] = ^(lane & ROWS[32 * bit_index +: 32]);
        end
    endgenerate

endmodule
