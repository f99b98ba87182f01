// Event record FIFO unit test

`timescale 1ns/1ps

module rltc_event_fifo_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          record_valid = 1'b0;
    reg  [127:0] record_data = 128'd0;
    reg          evt_ready = 1'b0;
    wire         evt_valid;
    wire [127:0] evt_data;
    wire [31:0]  records_written;
    wire [31:0]  records_dropped;

    rltc_event_fifo dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .record_valid    (record_valid),
        .record_data     (record_data),
        .evt_valid       (evt_valid),
        .evt_data        (evt_data),
        .evt_ready       (evt_ready),
        .records_written (records_written),
        .records_dropped (records_dropped)
    );

    always #0.5 clk = !clk;

    // Reference model
    reg [127:0] stored [$];
    reg [127:0] out_data;
    reg         out_valid = 1'b0;
    reg         mark = 1'b0;
    integer     written = 0;
    integer     dropped = 0;
    integer     taken = 0;
    integer     errors = 0;
    integer     serial = 0;
    reg [127:0] held;
    reg         held_valid = 1'b0;

    task automatic model_edge;
        reg full;
        reg load;
        full = stored.size() == 16;
        load = stored.size() != 0 && (!out_valid || evt_ready);
        if (out_valid && evt_ready) begin
            taken = taken + 1;
        end
        if (load) begin
            out_data = stored.pop_front();
            out_valid = 1'b1;
        end else if (evt_ready) begin
            out_valid = 1'b0;
        end
        if (record_valid && !full) begin
            stored.push_back(record_data | ({127'd0, mark} << 66));
            mark = 1'b0;
            written = written + 1;
        end else if (record_valid) begin
            mark = 1'b1;
            dropped = dropped + 1;
        end
    endtask

    // Compare after every edge
    always @(posedge clk) begin
        if (rst_n) begin
            if (evt_valid && !evt_ready) begin
                held = evt_data;
                held_valid = 1'b1;
            end else begin
                held_valid = 1'b0;
            end
            model_edge();
            #0.1;
            if (evt_valid !== out_valid) begin
                $display("FAIL t=%0t evt_valid %b expected %b", $time, evt_valid, out_valid);
                errors = errors + 1;
            end else if (evt_valid && evt_data !== out_data) begin
                $display("FAIL t=%0t evt_data %h expected %h", $time, evt_data, out_data);
                errors = errors + 1;
            end
            if (held_valid && evt_data !== held) begin
                $display("FAIL t=%0t evt_data changed while not taken", $time);
                errors = errors + 1;
            end
            if (records_written !== written || records_dropped !== dropped) begin
                $display("FAIL t=%0t counters %0d %0d expected %0d %0d", $time, records_written, records_dropped, written, dropped);
                errors = errors + 1;
            end
        end
    end

    // Drive one phase of traffic
    task automatic run_phase(input integer cycles, input integer offer_percent, input integer ready_percent);
        integer cycle;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            record_valid = ($urandom_range(99) < offer_percent);
            serial = serial + 1;
            record_data = {$urandom, $urandom, $urandom, $urandom} & ~(128'd1 << 66);
            record_data[31:0] = serial;
            evt_ready = ($urandom_range(99) < ready_percent);
        end
    endtask

    initial begin
        $display("fifo: reset");
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        $display("fifo: steady flow");
        run_phase(200, 50, 100);

        $display("fifo: fill with the output stalled, then drops");
        run_phase(40, 100, 0);

        $display("fifo: drain and mark after a drop");
        run_phase(40, 20, 100);

        $display("fifo: random offers and back-pressure");
        run_phase(3000, 60, 50);

        $display("fifo: one record a cycle at full rate");
        run_phase(300, 100, 100);

        $display("fifo: past 65,536 records written and dropped");
        run_phase(70000, 100, 100);
        run_phase(70000, 100, 0);
        run_phase(40, 0, 100);
        if (written < 65536 || dropped < 65536) begin
            $display("FAIL the counts did not pass 16 bits");
            errors = errors + 1;
        end

        $display("fifo: reset in mid-traffic");
        @(negedge clk);
        rst_n = 1'b0;
        record_valid = 1'b1;
        repeat (3) @(negedge clk);
        if (evt_valid !== 1'b0) begin
            $display("FAIL evt_valid high in reset");
            errors = errors + 1;
        end
        record_valid = 1'b0;
        stored.delete();
        out_valid = 1'b0;
        mark = 1'b0;
        written = 0;
        dropped = 0;
        taken = 0;
        rst_n = 1'b1;
        run_phase(500, 70, 60);

        record_valid = 1'b0;
        evt_ready = 1'b1;
        repeat (40) @(negedge clk);
        $display("fifo: %0d written, %0d dropped, %0d taken since the last reset", written, dropped, taken);
        if (dropped == 0) begin
            $display("FAIL no drop was exercised");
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
