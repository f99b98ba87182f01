// Error counter and filter unit test

`timescale 1ps/1ps

module rltc_port_counters_tb;

    localparam integer COUNTERS = 12;
    localparam integer FILTERS = 2;

    reg clk = 1'b0;

    always #470 clk = ~clk;

    reg          rst_n = 1'b0;
    reg  [47:0]  increment = 48'd0;
    reg          snapshot = 1'b0;
    reg          clear = 1'b0;
    reg          bus_write = 1'b0;
    reg  [11:0]  bus_address = 12'd0;
    reg  [31:0]  bus_wdata = 32'd0;
    reg  [1:0]   key_valid = 2'b00;
    reg  [127:0] key = 128'd0;
    wire [31:0]  counter_rdata;
    wire [31:0]  filter_rdata [0:FILTERS-1];
    wire [1:0]   hit [0:FILTERS-1];

    rltc_error_counters u_counters (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .increment   (increment),
        .snapshot    (snapshot),
        .clear       (clear),
        .bus_address (bus_address),
        .bus_rdata   (counter_rdata)
    );

    for (genvar filter = 0; filter < FILTERS; filter++) begin : g_filter
        rltc_filter #(
            .INDEX (filter)
        ) u_filter (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_enable (1'b0),
            .bus_write   (bus_write),
            .bus_address (bus_address),
            .bus_wdata   (bus_wdata),
            .bus_rdata   (filter_rdata[filter]),
            .key_valid   (key_valid),
            .key         (key),
            .snapshot    (snapshot),
            .clear       (clear),
            .hit         (hit[filter])
        );
    end

    // Reference counts, snapshots and filter state
    reg [31:0] count_model [0:COUNTERS-1];
    reg [31:0] count_snapshot_model [0:COUNTERS-1];
    reg [63:0] value_model [0:FILTERS-1];
    reg [63:0] mask_model [0:FILTERS-1];
    reg        enable_model [0:FILTERS-1];
    reg [1:0]  hit_model [0:FILTERS-1];
    reg [31:0] hits_model [0:FILTERS-1];
    reg [31:0] hits_snapshot_model [0:FILTERS-1];

    function automatic [31:0] saturate(input [31:0] count, input [4:0] added);
        reg [32:0] sum;
        sum = {1'b0, count} + {28'd0, added};
        return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    endfunction

    // Count the cases that the gate checks need
    integer clears_in_traffic = 0;
    integer snapshots_taken = 0;
    integer resets_in_traffic = 0;
    integer first_cycle_counts = 0;
    reg     reset_before = 1'b0;

    always @(posedge clk) begin
        reg any_count;
        any_count = 1'b0;
        for (int counter = 0; counter < COUNTERS; counter++) begin
            any_count = any_count | (count_model[counter] != 32'd0);
        end
        if (rst_n && clear && any_count && (increment != 48'd0)) begin
            clears_in_traffic = clears_in_traffic + 1;
        end
        if (!rst_n && !reset_before && any_count && (increment != 48'd0)) begin
            resets_in_traffic = resets_in_traffic + 1;
        end
        if (rst_n && reset_before && (increment != 48'd0)) begin
            first_cycle_counts = first_cycle_counts + 1;
        end
        if (rst_n && snapshot) begin
            snapshots_taken = snapshots_taken + 1;
        end
        reset_before = !rst_n;

        for (int counter = 0; counter < COUNTERS; counter++) begin
            if (!rst_n) begin
                count_snapshot_model[counter] = 32'd0;
            end else if (snapshot) begin
                count_snapshot_model[counter] = count_model[counter];
            end
            if (!rst_n || clear) begin
                count_model[counter] = 32'd0;
            end else begin
                count_model[counter] = saturate(count_model[counter], {1'b0, increment[4 * counter +: 4]});
            end
        end
        for (int filter = 0; filter < FILTERS; filter++) begin
            if (!rst_n) begin
                hits_snapshot_model[filter] = 32'd0;
            end else if (snapshot) begin
                hits_snapshot_model[filter] = hits_model[filter];
            end
            if (!rst_n || clear) begin
                hits_model[filter] = 32'd0;
            end else begin
                hits_model[filter] = saturate(hits_model[filter], {4'd0, hit_model[filter][0]} + {4'd0, hit_model[filter][1]});
            end
            for (int slot = 0; slot < 2; slot++) begin
                hit_model[filter][slot] = rst_n && key_valid[slot] && enable_model[filter]
                                       && (((key[64 * slot +: 64] ^ value_model[filter]) & mask_model[filter]) == 64'd0);
            end
            if (!rst_n) begin
                value_model[filter] = 64'd0;
                mask_model[filter] = 64'd0;
                enable_model[filter] = 1'b0;
            end else if (bus_write) begin
                if (bus_address == 12'h010 + 4 * filter) value_model[filter][31:0] = bus_wdata;
                if (bus_address == 12'h011 + 4 * filter) value_model[filter][63:32] = bus_wdata;
                if (bus_address == 12'h012 + 4 * filter) mask_model[filter][31:0] = bus_wdata;
                if (bus_address == 12'h013 + 4 * filter) mask_model[filter][63:32] = bus_wdata;
                if (bus_address == 12'h030 + filter) enable_model[filter] = bus_wdata[0];
            end
        end
    end

    // Compare the hits at every cycle
    integer errors = 0;
    integer hits_seen = 0;

    always @(negedge clk) begin
        for (int filter = 0; filter < FILTERS; filter++) begin
            if (hit[filter] !== hit_model[filter]) begin
                $display("ERROR: filter %0d hit %b, expected %b, %0t", filter, hit[filter], hit_model[filter], $time);
                errors = errors + 1;
            end
            hits_seen = hits_seen + hit[filter][0] + hit[filter][1];
        end
    end

    // Register gate checks
    // Each count changes only on an event, a clear or a reset, and its
    // snapshot and the filter settings only on their commands and in reset.
    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter_gate
        wire [31:0] value = u_counters.g_counter[counter].value;
        wire [31:0] next = (!rst_n || clear) ? 32'd0 : saturate(value, {1'b0, increment[4 * counter +: 4]});

        rltc_gate_check #(.GROUP($sformatf("error counter %0d", counter))) u_check (
            .clk       (clk),
            .change    (next !== value),
            .gated_clk (u_counters.g_counter[counter].count_clock)
        );
    end

    reg [32 * COUNTERS - 1:0] counter_snapshot_next;

    always @(*) begin
        for (int counter = 0; counter < COUNTERS; counter++) begin
            counter_snapshot_next[32 * counter +: 32] = !rst_n ? 32'd0
                                                      : snapshot ? u_counters.count[32 * counter +: 32]
                                                      : u_counters.count_snapshot[counter];
        end
    end

    wire [32 * COUNTERS - 1:0] counter_snapshot_now;

    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter_snapshot
        assign counter_snapshot_now[32 * counter +: 32] = u_counters.count_snapshot[counter];
    end

    rltc_gate_check #(.GROUP("error counter snapshots")) u_counter_snapshot_check (
        .clk       (clk),
        .change    (counter_snapshot_next !== counter_snapshot_now),
        .gated_clk (u_counters.snapshot_clock)
    );

    for (genvar filter = 0; filter < FILTERS; filter++) begin : g_filter_gate
        wire [31:0] count = g_filter[filter].u_filter.count;
        wire [1:0]  hits = g_filter[filter].u_filter.hit;
        wire [31:0] count_next = (!rst_n || clear) ? 32'd0 : saturate(count, {4'd0, hits[0]} + {4'd0, hits[1]});
        wire [31:0] snapshot_next = !rst_n ? 32'd0 : snapshot ? count : g_filter[filter].u_filter.count_snapshot;

        rltc_gate_check #(.GROUP($sformatf("filter %0d hit count", filter))) u_count_check (
            .clk       (clk),
            .change    (count_next !== count),
            .gated_clk (g_filter[filter].u_filter.count_clock)
        );

        rltc_gate_check #(.GROUP($sformatf("filter %0d hit count snapshot", filter))) u_snapshot_check (
            .clk       (clk),
            .change    (snapshot_next !== g_filter[filter].u_filter.count_snapshot),
            .gated_clk (g_filter[filter].u_filter.snapshot_clock)
        );

        for (genvar group = 0; group < 4; group++) begin : g_config
            wire [31:0] held = (group == 0) ? g_filter[filter].u_filter.value_low
                             : (group == 1) ? g_filter[filter].u_filter.value_high
                             : (group == 2) ? g_filter[filter].u_filter.mask_low
                             : g_filter[filter].u_filter.mask_high;
            wire [31:0] next = !rst_n ? 32'd0 : (bus_write && bus_address == 12'h010 + 4 * filter + group) ? bus_wdata : held;

            rltc_gate_check #(.GROUP($sformatf("filter %0d setting %0d", filter, group))) u_check (
                .clk       (clk),
                .change    (next !== held),
                .gated_clk (g_filter[filter].u_filter.config_clock[group])
            );
        end
    end

    // Stimulus, changed at falling edges
    reg traffic = 1'b0;
    reg matching = 1'b0;

    always @(negedge clk) begin
        if (traffic) begin
            for (int counter = 0; counter < COUNTERS; counter++) begin
                increment[4 * counter +: 4] = ($urandom % 2) ? 4'($urandom) : 4'd0;
            end
            key_valid = 2'($urandom);
            for (int slot = 0; slot < 2; slot++) begin
                key[64 * slot +: 64] = {$urandom, $urandom};
                if (matching && ($urandom % 2)) begin
                    key[64 * slot + 16 +: 16] = 16'h1234;
                end
            end
        end else begin
            increment = 48'd0;
            key_valid = 2'b00;
        end
    end

    task automatic wait_cycles(input integer cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic write(input [11:0] address, input [31:0] data);
        @(negedge clk);
        bus_write = 1'b1;
        bus_address = address;
        bus_wdata = data;
        @(negedge clk);
        bus_write = 1'b0;
    endtask

    task automatic pulse_snapshot(input bit with_clear);
        @(negedge clk);
        snapshot = 1'b1;
        clear = with_clear;
        @(negedge clk);
        snapshot = 1'b0;
        clear = 1'b0;
    endtask

    task automatic pulse_clear();
        @(negedge clk);
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
    endtask

    // Read every snapshot through the bus and compare it with the model
    integer reads = 0;
    integer nonzero_reads = 0;

    task automatic check_snapshots(input string text);
        @(negedge clk);
        for (int counter = 0; counter < COUNTERS; counter++) begin
            bus_address = 12'h050 + counter;
            #1;
            reads = reads + 1;
            nonzero_reads = nonzero_reads + (counter_rdata != 32'd0);
            if (counter_rdata !== count_snapshot_model[counter]) begin
                $display("ERROR: %0s: error counter %0d read %0d, expected %0d", text, counter, counter_rdata,
                         count_snapshot_model[counter]);
                errors = errors + 1;
            end
        end
        for (int filter = 0; filter < FILTERS; filter++) begin
            bus_address = 12'h040 + filter;
            #1;
            reads = reads + 1;
            nonzero_reads = nonzero_reads + (filter_rdata[filter] != 32'd0);
            if (filter_rdata[filter] !== hits_snapshot_model[filter]) begin
                $display("ERROR: %0s: filter %0d count read %0d, expected %0d", text, filter, filter_rdata[filter],
                         hits_snapshot_model[filter]);
                errors = errors + 1;
            end
        end
        bus_address = 12'd0;
    endtask

    task automatic configure_filters();
        // filter 0 matches DLID 0x1234 in bits 31:16, filter 1 every key
        write(12'h010, 32'h1234_0000);
        write(12'h011, 32'h0000_0000);
        write(12'h012, 32'hFFFF_0000);
        write(12'h013, 32'h0000_0000);
        write(12'h030, 32'h0000_0001);
        write(12'h014, 32'hFFFF_FFFF);
        write(12'h015, 32'hFFFF_FFFF);
        write(12'h016, 32'h0000_0000);
        write(12'h017, 32'h0000_0000);
        write(12'h031, 32'h0000_0001);
    endtask

    initial begin
        #2_000_000;
        $display("UNIT FAIL: watchdog");
        $finish;
    end

    initial begin
        $display("phase: reset, then the filter settings");
        wait_cycles(4);
        rst_n = 1'b1;
        wait_cycles(2);
        configure_filters();
        pulse_snapshot(1'b0);
        check_snapshots("after reset");

        $display("phase: traffic with a snapshot every 100 cycles");
        traffic = 1'b1;
        matching = 1'b1;
        for (int round = 0; round < 10; round++) begin
            wait_cycles(100);
            pulse_snapshot(1'b0);
            check_snapshots("traffic");
        end

        $display("phase: clears under traffic, one with a snapshot in the same cycle");
        for (int round = 0; round < 5; round++) begin
            wait_cycles(37 + 11 * round);
            pulse_clear();
            wait_cycles(20);
            pulse_snapshot(1'b0);
            check_snapshots("after a clear");
        end
        wait_cycles(50);
        pulse_snapshot(1'b1);
        check_snapshots("snapshot with a clear");
        wait_cycles(30);
        pulse_snapshot(1'b0);
        check_snapshots("after the snapshot with a clear");

        $display("phase: reset in traffic with counts held, traffic in the first cycle after it");
        wait_cycles(60);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(3);
        rst_n = 1'b1;
        wait_cycles(1);
        pulse_snapshot(1'b0);
        check_snapshots("first cycles after the reset");
        configure_filters();
        wait_cycles(100);
        pulse_snapshot(1'b0);
        check_snapshots("after the reset");

        $display("phase: setting changes in traffic");
        write(12'h011, 32'h0000_0001);
        write(12'h012, 32'h00FF_0000);
        write(12'h013, 32'h0000_0001);
        write(12'h016, 32'h0000_000F);
        write(12'h017, 32'h8000_0000);
        write(12'h031, 32'h0000_0000);
        wait_cycles(100);
        write(12'h031, 32'h0000_0001);
        wait_cycles(100);
        traffic = 1'b0;
        wait_cycles(4);
        pulse_snapshot(1'b0);
        check_snapshots("end");

        $display("counters: %0d snapshot reads, %0d nonzero, %0d hits, %0d clears in traffic, %0d resets in traffic, %0d first cycles with counts",
                 reads, nonzero_reads, hits_seen, clears_in_traffic, resets_in_traffic, first_cycle_counts);
        if (clears_in_traffic == 0 || resets_in_traffic == 0 || first_cycle_counts == 0 || nonzero_reads == 0 || hits_seen == 0) begin
            $display("ERROR: a directed case did not occur");
            errors = errors + 1;
        end
        errors = errors + rltc_gate_check_pkg::report("counters and filters");
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
