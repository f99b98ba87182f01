// Sequencer event match

`include "rltc_defs.vh"

module rltc_seq_match (
    input  wire [3:0]   summary_valid,
    input  wire [255:0] summary_data,
    input  wire [3:0]   flag_valid,
    input  wire [39:0]  flag_k,
    input  wire [15:0]  flag_bits,
    input  wire [31:0]  flag_retries,
    input  wire [19:0]  event_mask,
    input  wire [3:0]   port_mask,
    output wire [3:0]   match_count,
    output wire [2:0]   match_source,
    output wire [63:0]  match_payload
);

    wire [7:0]   match;
    wire [511:0] candidate;

    // Match each port's events
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire [63:0] summary = summary_data[64*port +: 64];
            wire        layout_read = summary[`SUM_LAYOUT_BIT];
            wire [5:0]  hits = layout_read ? summary[`SUMR_HITS] : summary[`SUMG_HITS];
            wire [3:0]  error_class = layout_read ? `ERR_NONE : summary[`SUMG_ERROR];
            wire [1:0]  kind = layout_read ? `KIND_DATA : summary[`SUMG_KIND];
            wire [15:0] summary_events;
            wire [3:0]  flags = flag_bits[4*port +: 4];

            assign summary_events[5:0] = hits;
            assign summary_events[6] = error_class == `ERR_ICRC;
            assign summary_events[7] = error_class == `ERR_VCRC;
            assign summary_events[8] = error_class == `ERR_LENGTH;
            assign summary_events[9] = error_class == `ERR_HEADER;
            assign summary_events[10] = error_class == `ERR_CREDIT;
            assign summary_events[11] = error_class == `ERR_LPCRC;
            assign summary_events[12] = error_class == `ERR_FCTBS;
            assign summary_events[13] = error_class == `ERR_DELINEATION;
            assign summary_events[14] = (kind == `KIND_LOSS) || (error_class == `ERR_LOSS);
            assign summary_events[15] = 1'b1;

            assign match[port] = summary_valid[port] && port_mask[port] && |(summary_events & event_mask[15:0]);
            assign match[4+port] = flag_valid[port] && port_mask[port] && |(flags & event_mask[19:16]);

            assign candidate[64*port +: 64] = summary;
            assign candidate[64*(4+port) +: 64] = {42'd0, flag_retries[8*port +: 8], flag_k[10*port +: 10], flags};
        end
    endgenerate

    // Count matches
    assign match_count = {3'd0, match[0]} + {3'd0, match[1]} + {3'd0, match[2]} + {3'd0, match[3]}
                       + {3'd0, match[4]} + {3'd0, match[5]} + {3'd0, match[6]} + {3'd0, match[7]};

    // Select the lowest matching source
    wire [7:0] first = match & (~match + 8'd1);

    assign match_source[0] = first[1] | first[3] | first[5] | first[7];
    assign match_source[1] = first[2] | first[3] | first[6] | first[7];
    assign match_source[2] = first[4] | first[5] | first[6] | first[7];

    reg [63:0] payload;
    integer source;
    always @(*) begin
        payload = 64'd0;
        for (source = 0; source < 8; source = source + 1) begin
            payload = payload | ({64{first[source]}} & candidate[64*source +: 64]);
        end
    end

    assign match_payload = payload;

endmodule
