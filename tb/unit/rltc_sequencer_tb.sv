// Trigger sequencer unit test

`timescale 1ns/1ps

module rltc_sequencer_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [3:0]   acc_valid = 4'd0;
    reg  [255:0] acc_data = 256'd0;
    reg  [3:0]   flag_valid = 4'd0;
    reg  [39:0]  flag_k = 40'd0;
    reg  [15:0]  flag_bits = 16'd0;
    reg  [31:0]  flag_retries = 32'd0;
    reg          arm = 1'b0;
    reg  [191:0] match_config = 192'd0;
    reg  [191:0] action_config = 192'd0;
    wire [2:0]   state;
    wire         armed;
    wire [3:0]   summary_seen;
    wire         record_valid;
    wire [127:0] record_data;
    wire [3:0]   trig_out;

    rltc_sequencer dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .acc_valid     (acc_valid),
        .acc_data      (acc_data),
        .flag_valid    (flag_valid),
        .flag_k        (flag_k),
        .flag_bits     (flag_bits),
        .flag_retries  (flag_retries),
        .arm           (arm),
        .match_config  (match_config),
        .action_config (action_config),
        .state         (state),
        .armed         (armed),
        .summary_seen  (summary_seen),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .trig_out      (trig_out)
    );

    always #0.5 clk = !clk;

    // Reference model, written from the sequencer's rules
    reg          model_armed = 1'b0;
    reg  [2:0]   model_state = 3'd0;
    reg  [15:0]  model_remaining = 16'd0;
    reg  [3:0]   model_trigger = 4'd0;
    reg          model_record_valid;
    reg  [127:0] model_record;
    integer      cycle = 0;
    integer      errors = 0;
    integer      records_seen = 0;
    integer      advances = 0;
    integer      multiple = 0;

    // History by cycle, four deep
    reg  [2:0]   history_state [0:3];
    reg          history_armed [0:3];
    reg  [3:0]   history_trigger [0:3];
    reg          history_record_valid [0:3];
    reg  [127:0] history_record [0:3];
    reg          history_arm [0:3];

    function automatic [19:0] event_vector(input integer source);
        reg [63:0] summary;
        reg [3:0]  error_class;
        reg [1:0]  kind;
        reg [19:0] vector;
        vector = 20'd0;
        if (source < 4) begin
            summary = acc_data[64*source +: 64];
            if (summary[63]) begin
                vector[5:0] = summary[28:23];
                error_class = 4'd0;
                kind = 2'd0;
            end else begin
                vector[5:0] = summary[19:14];
                error_class = summary[11:8];
                kind = summary[13:12];
            end
            if (error_class >= 1 && error_class <= 8) begin
                vector[5 + error_class] = 1'b1;
            end
            vector[14] = (kind == 2'd2) || (error_class == 4'd9);
            vector[15] = 1'b1;
        end else begin
            vector[19:16] = flag_bits[4*(source-4) +: 4];
        end
        return vector;
    endfunction

    function automatic valid_of(input integer source);
        if (source < 4) begin
            return acc_valid[source];
        end
        return flag_valid[source-4];
    endfunction

    function automatic [63:0] payload_of(input integer source);
        if (source < 4) begin
            return acc_data[64*source +: 64];
        end
        return {42'd0, flag_retries[8*(source-4) +: 8], flag_k[10*(source-4) +: 10], flag_bits[4*(source-4) +: 4]};
    endfunction

    task automatic model_cycle;
        reg [23:0] state_match;
        reg [23:0] state_action;
        reg [23:0] next_action;
        integer    source;
        integer    match_total;
        integer    first;
        model_record_valid = 1'b0;
        if (!arm) begin
            model_armed = 1'b0;
            model_state = 3'd0;
            model_trigger = 4'd0;
            return;
        end
        if (!model_armed) begin
            model_armed = 1'b1;
            model_state = 3'd0;
            state_action = action_config[23:0];
            model_remaining = (state_action[15:0] == 16'd0) ? 16'd1 : state_action[15:0];
            model_trigger = state_action[23:20];
        end
        state_match = match_config[24*model_state +: 24];
        state_action = action_config[24*model_state +: 24];
        match_total = 0;
        first = -1;
        for (source = 0; source < 8; source = source + 1) begin
            if (valid_of(source) && state_match[20 + (source % 4)] && (event_vector(source) & state_match[19:0]) != 20'd0) begin
                match_total = match_total + 1;
                if (first < 0) begin
                    first = source;
                end
            end
        end
        if (match_total > 1) begin
            multiple = multiple + 1;
        end
        if (match_total >= model_remaining) begin
            advances = advances + 1;
            if (state_action[19]) begin
                model_record_valid = 1'b1;
                model_record = {48'(cycle), model_state, state_action[18:16], first[2:0], match_total[3:0], 3'd0, payload_of(first)};
            end
            model_state = state_action[18:16];
            next_action = action_config[24*model_state +: 24];
            model_remaining = (next_action[15:0] == 16'd0) ? 16'd1 : next_action[15:0];
            model_trigger = next_action[23:20];
        end else begin
            model_remaining = model_remaining - match_total[15:0];
        end
    endtask

    // Step the model and compare at every edge
    reg [2:0]   expected_state;
    reg         expected_armed;
    reg [3:0]   expected_trigger;
    reg         expected_record_valid;
    reg [127:0] expected_record;
    integer     slot;

    always @(posedge clk) begin
        if (rst_n) begin
            model_cycle();
            slot = cycle % 4;
            history_state[slot] = model_state;
            history_armed[slot] = model_armed;
            history_trigger[slot] = model_trigger;
            history_record_valid[slot] = model_record_valid;
            history_record[slot] = model_record;
            history_arm[slot] = arm;
            #0.1;
            if (cycle >= 2) begin
                if (!history_arm[(cycle + 3) % 4]) begin
                    expected_state = 3'd0;
                    expected_armed = 1'b0;
                    expected_trigger = 4'd0;
                end else if (!history_arm[(cycle + 2) % 4]) begin
                    expected_state = 3'd0;
                    expected_armed = 1'b1;
                    expected_trigger = action_config[23:20];
                end else begin
                    expected_state = history_state[(cycle + 2) % 4];
                    expected_armed = history_armed[(cycle + 2) % 4];
                    expected_trigger = history_trigger[(cycle + 2) % 4];
                end
                expected_record_valid = history_record_valid[(cycle + 2) % 4];
                expected_record = history_record[(cycle + 2) % 4];
                if (state !== expected_state || armed !== expected_armed || trig_out !== expected_trigger) begin
                    $display("FAIL cycle %0d state %0d armed %b trig %h, expected %0d %b %h", cycle, state, armed, trig_out, expected_state, expected_armed, expected_trigger);
                    errors = errors + 1;
                end
                if (record_valid !== expected_record_valid) begin
                    $display("FAIL cycle %0d record_valid %b expected %b", cycle, record_valid, expected_record_valid);
                    errors = errors + 1;
                end else if (record_valid && record_data !== expected_record) begin
                    $display("FAIL cycle %0d record %h expected %h", cycle, record_data, expected_record);
                    errors = errors + 1;
                end
                if (record_valid) begin
                    records_seen = records_seen + 1;
                end
            end
            cycle = cycle + 1;
        end
    end

    // Stimulus
    function automatic [63:0] random_summary;
        reg [63:0] summary;
        summary = {$urandom, $urandom};
        if ($urandom_range(3) != 0) begin
            summary[63] = 1'b0;
            summary[13:12] = ($urandom_range(9) == 0) ? 2'd2 : 2'd0;
            summary[11:8] = ($urandom_range(1) == 0) ? 4'd0 : 4'($urandom_range(9));
        end
        return summary;
    endfunction

    task automatic drive_events(input integer summary_percent, input integer flag_percent);
        integer port;
        for (port = 0; port < 4; port = port + 1) begin
            acc_valid[port] = ($urandom_range(99) < summary_percent);
            acc_data[64*port +: 64] = random_summary();
            flag_valid[port] = ($urandom_range(99) < flag_percent);
            flag_k[10*port +: 10] = 10'($urandom);
            flag_bits[4*port +: 4] = 4'($urandom);
            flag_retries[8*port +: 8] = 8'($urandom);
        end
    endtask

    task automatic random_configuration(input integer max_count);
        integer index;
        reg [23:0] match;
        reg [23:0] action;
        for (index = 0; index < 8; index = index + 1) begin
            match = 24'($urandom);
            action = 24'($urandom);
            action[15:0] = 16'($urandom_range(max_count));
            if ($urandom_range(7) == 0) begin
                match[19:0] = 20'd0;
            end
            match_config[24*index +: 24] = match;
            action_config[24*index +: 24] = action;
        end
    endtask

    task automatic run(input integer cycles, input integer summary_percent, input integer flag_percent);
        integer index;
        for (index = 0; index < cycles; index = index + 1) begin
            @(negedge clk);
            drive_events(summary_percent, flag_percent);
        end
    endtask

    task automatic quiet(input integer cycles);
        integer index;
        for (index = 0; index < cycles; index = index + 1) begin
            @(negedge clk);
            acc_valid = 4'd0;
            flag_valid = 4'd0;
        end
    endtask

    integer round;

    initial begin
        $display("sequencer: reset");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Chain 0 -> 1 -> 2, one summary each, port 0 only, records on
        $display("sequencer: directed chain across back-to-back events");
        match_config[24*0 +: 24] = {4'b0001, 20'h08000};
        action_config[24*0 +: 24] = {4'h1, 1'b1, 3'd1, 16'd1};
        match_config[24*1 +: 24] = {4'b0001, 20'h08000};
        action_config[24*1 +: 24] = {4'h2, 1'b1, 3'd2, 16'd1};
        match_config[24*2 +: 24] = {4'b0001, 20'h08000};
        action_config[24*2 +: 24] = {4'h3, 1'b1, 3'd2, 16'd0};
        quiet(3);
        @(negedge clk);
        arm = 1'b1;
        quiet(3);
        @(negedge clk);
        acc_valid = 4'b0001;
        acc_data[63:0] = 64'h0000_0000_0000_0011;
        @(negedge clk);
        acc_data[63:0] = 64'h0000_0000_0000_0022;
        @(negedge clk);
        acc_data[63:0] = 64'h0000_0000_0000_0033;
        quiet(6);
        if (state !== 3'd2 || trig_out !== 4'h3) begin
            $display("FAIL directed chain ended in state %0d trig %h", state, trig_out);
            errors = errors + 1;
        end

        $display("sequencer: several matches in one cycle");
        @(negedge clk);
        arm = 1'b0;
        match_config[24*0 +: 24] = {4'b1111, 20'hF8000};
        action_config[24*0 +: 24] = {4'h5, 1'b1, 3'd0, 16'd3};
        quiet(3);
        @(negedge clk);
        arm = 1'b1;
        run(200, 50, 50);
        quiet(4);

        $display("sequencer: disarm and arm in mid-traffic");
        for (round = 0; round < 20; round = round + 1) begin
            @(negedge clk);
            arm = 1'b0;
            drive_events(60, 40);
            run($urandom_range(3), 60, 40);
            @(negedge clk);
            arm = 1'b1;
            drive_events(60, 40);
            run($urandom_range(40), 60, 40);
        end

        $display("sequencer: random configurations");
        for (round = 0; round < 60; round = round + 1) begin
            quiet(1);
            @(negedge clk);
            arm = 1'b0;
            quiet(2);
            random_configuration((round % 3 == 0) ? 20 : 3);
            quiet(2);
            @(negedge clk);
            arm = 1'b1;
            run(150, 40 + (round % 5) * 10, 30);
        end

        $display("sequencer: a record every cycle past 65,536 cycles");
        @(negedge clk);
        arm = 1'b0;
        quiet(2);
        match_config[24*0 +: 24] = {4'b0001, 20'h08000};
        action_config[24*0 +: 24] = {4'h9, 1'b1, 3'd0, 16'd1};
        quiet(2);
        @(negedge clk);
        arm = 1'b1;
        for (round = 0; round < 70000; round = round + 1) begin
            @(negedge clk);
            drive_events(0, 0);
            acc_valid[0] = 1'b1;
        end
        run(2000, 40, 30);

        $display("sequencer: reset in mid-traffic");
        @(negedge clk);
        rst_n = 1'b0;
        arm = 1'b0;
        cycle = 0;
        model_armed = 1'b0;
        model_state = 3'd0;
        model_trigger = 4'd0;
        run(3, 50, 50);
        if (armed !== 1'b0 || trig_out !== 4'd0 || record_valid !== 1'b0) begin
            $display("FAIL outputs active in reset");
            errors = errors + 1;
        end
        @(negedge clk);
        rst_n = 1'b1;
        arm = 1'b1;
        run(300, 50, 50);

        quiet(5);
        $display("sequencer: %0d advances, %0d records, %0d cycles with several matches", advances, records_seen, multiple);
        if (records_seen < 100 || multiple < 100) begin
            $display("FAIL too little activity to judge");
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("TEST PASS");
        end else begin
            $display("TEST FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("TEST FAIL watchdog");
        $finish;
    end

endmodule
