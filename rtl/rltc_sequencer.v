// Trigger sequencer

`include "rltc_defs.vh"

module rltc_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   acc_valid,
    input  wire [255:0] acc_data,
    input  wire [3:0]   flag_valid,
    input  wire [39:0]  flag_k,
    input  wire [15:0]  flag_bits,
    input  wire [31:0]  flag_retries,
    input  wire         arm,
    input  wire [191:0] match_config,
    input  wire [191:0] action_config,
    output reg  [2:0]   state,
    output reg          armed,
    output wire [3:0]   summary_seen,
    output reg          record_valid,
    output reg  [127:0] record_data,
    output reg  [3:0]   trig_out
);

    // Register the inputs
    reg [3:0]   summary_valid;
    reg [255:0] summary_data;
    reg [3:0]   event_flag_valid;
    reg [39:0]  event_flag_k;
    reg [15:0]  event_flag_bits;
    reg [31:0]  event_flag_retries;

    always @(posedge clk) begin
        if (!rst_n) begin
            summary_valid <= 4'd0;
            event_flag_valid <= 4'd0;
        end else begin
            summary_valid <= acc_valid;
            event_flag_valid <= flag_valid;
        end
        summary_data <= acc_data;
        event_flag_k <= flag_k;
        event_flag_bits <= flag_bits;
        event_flag_retries <= flag_retries;
    end

    assign summary_seen = summary_valid;

    // Hold the current and the next state's configuration
    reg [23:0] current_match;
    reg [23:0] current_action;
    reg [23:0] upcoming_match;
    reg [23:0] upcoming_action;

    wire [2:0]  current_next = current_action[18:16];
    wire        current_record = current_action[19];
    wire [2:0]  upcoming_next = upcoming_action[18:16];
    wire [15:0] upcoming_count = upcoming_action[15:0];
    wire [3:0]  upcoming_trigger = upcoming_action[23:20];

    wire [23:0] start_match = match_config[23:0];
    wire [23:0] start_action = action_config[23:0];
    wire [2:0]  start_next = start_action[18:16];
    wire [15:0] start_count = start_action[15:0];
    wire [3:0]  start_trigger = start_action[23:20];
    wire [23:0] after_start_match = match_config[24*start_next +: 24];
    wire [23:0] after_start_action = action_config[24*start_next +: 24];
    wire [23:0] after_upcoming_match = match_config[24*upcoming_next +: 24];
    wire [23:0] after_upcoming_action = action_config[24*upcoming_next +: 24];

    // Match against both candidate states
    // The state can change once between the match and the count, so every
    // event is matched against the current state and against its next state,
    // and the count stage takes the one that is in force by then.
    wire [3:0]  current_count_d;
    wire [2:0]  current_source_d;
    wire [63:0] current_payload_d;
    wire [3:0]  upcoming_count_d;
    wire [2:0]  upcoming_source_d;
    wire [63:0] upcoming_payload_d;

    rltc_seq_match u_match_current (
        .summary_valid (summary_valid),
        .summary_data  (summary_data),
        .flag_valid    (event_flag_valid),
        .flag_k        (event_flag_k),
        .flag_bits     (event_flag_bits),
        .flag_retries  (event_flag_retries),
        .event_mask    (current_match[19:0]),
        .port_mask     (current_match[23:20]),
        .match_count   (current_count_d),
        .match_source  (current_source_d),
        .match_payload (current_payload_d)
    );

    rltc_seq_match u_match_upcoming (
        .summary_valid (summary_valid),
        .summary_data  (summary_data),
        .flag_valid    (event_flag_valid),
        .flag_k        (event_flag_k),
        .flag_bits     (event_flag_bits),
        .flag_retries  (event_flag_retries),
        .event_mask    (upcoming_match[19:0]),
        .port_mask     (upcoming_match[23:20]),
        .match_count   (upcoming_count_d),
        .match_source  (upcoming_source_d),
        .match_payload (upcoming_payload_d)
    );

    reg [3:0]  current_count_q;
    reg [2:0]  current_source_q;
    reg [63:0] current_payload_q;
    reg [3:0]  upcoming_count_q;
    reg [2:0]  upcoming_source_q;
    reg [63:0] upcoming_payload_q;

    always @(posedge clk) begin
        current_count_q <= current_count_d;
        current_source_q <= current_source_d;
        current_payload_q <= current_payload_d;
        upcoming_count_q <= upcoming_count_d;
        upcoming_source_q <= upcoming_source_d;
        upcoming_payload_q <= upcoming_payload_d;
    end

    // Count and advance
    reg        entered;
    reg [15:0] remaining;

    wire [3:0]  event_count = entered ? upcoming_count_q : current_count_q;
    wire [2:0]  event_source = entered ? upcoming_source_q : current_source_q;
    wire [63:0] event_payload = entered ? upcoming_payload_q : current_payload_q;
    wire [3:0]  counted = armed ? event_count : 4'd0;
    wire        reached = (remaining[15:4] == 12'd0) && (remaining[3:0] <= counted);
    wire        advance = armed && reached;

    // A count of zero is taken as one.
    wire [15:0] start_remaining = {start_count[15:1], start_count[0] | (start_count == 16'd0)};
    wire [15:0] upcoming_remaining = {upcoming_count[15:1], upcoming_count[0] | (upcoming_count == 16'd0)};

    // Subtract the matches in two pieces to keep the borrow short
    wire [4:0]  low_difference = {1'b0, remaining[3:0]} - {1'b0, counted};
    wire [11:0] remaining_upper = remaining[15:4] - {11'd0, low_difference[4]};

    // Step the state and trigger
    // The arm bit is registered once more so that an event counts exactly
    // when the arm bit is set in the cycle in which the checker passes it on.
    reg arm_delayed;

    always @(posedge clk) begin
        if (!rst_n) begin
            arm_delayed <= 1'b0;
        end else begin
            arm_delayed <= arm;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !arm_delayed) begin
            armed <= 1'b0;
            entered <= 1'b0;
            state <= 3'd0;
            trig_out <= 4'd0;
        end else if (!armed) begin
            armed <= 1'b1;
            entered <= 1'b0;
            state <= 3'd0;
            trig_out <= start_trigger;
        end else if (advance) begin
            entered <= 1'b1;
            state <= current_next;
            trig_out <= upcoming_trigger;
        end else begin
            entered <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!armed) begin
            current_match <= start_match;
            current_action <= start_action;
            upcoming_match <= after_start_match;
            upcoming_action <= after_start_action;
            remaining <= start_remaining;
        end else if (advance) begin
            current_match <= upcoming_match;
            current_action <= upcoming_action;
            upcoming_match <= after_upcoming_match;
            upcoming_action <= after_upcoming_action;
            remaining <= upcoming_remaining;
        end else begin
            remaining <= {remaining_upper, low_difference[3:0]};
        end
    end

    // Count the timestamp
    // The counter starts at -2 so that a record carries the core cycle in
    // which the checker passed its event on, two cycles before the count stage.
    // It counts in 16-bit pieces, and each piece's all-ones flag is kept in
    // a register to keep the carry short.
    reg [47:0] timestamp;
    reg        low_full;
    reg        middle_full;

    always @(posedge clk) begin
        if (!rst_n) begin
            timestamp <= 48'hFFFF_FFFF_FFFE;
            low_full <= 1'b0;
            middle_full <= 1'b1;
        end else begin
            timestamp[15:0] <= timestamp[15:0] + 16'd1;
            low_full <= timestamp[15:0] == 16'hFFFE;
            if (low_full) begin
                timestamp[31:16] <= timestamp[31:16] + 16'd1;
                middle_full <= timestamp[31:16] == 16'hFFFE;
            end
            if (low_full && middle_full) begin
                timestamp[47:32] <= timestamp[47:32] + 16'd1;
            end
        end
    end

    // Build the event record
    always @(posedge clk) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= advance && current_record;
        end
        record_data <= {timestamp, state, current_next, event_source, event_count, 3'd0, event_payload};
    end

endmodule
