// Register clock gate check

`timescale 1ps/1ps

package rltc_gate_check_pkg;

    string  group_names [$];
    integer group_changes [$];
    integer group_misses [$];

    function automatic integer enter(input string name);
        group_names.push_back(name);
        group_changes.push_back(0);
        group_misses.push_back(0);
        return group_names.size() - 1;
    endfunction

    // Print every group and return the number of failures
    // A group that never changed has an untried check, which counts as a
    // failure so that a case that stops reaching it is noticed.
    function automatic integer report(input string bench);
        integer changes = 0;
        integer misses = 0;
        integer idle = 0;
        foreach (group_names[index]) begin
            $display("gate %0s: %0d changes, %0d with the gate closed", group_names[index],
                     group_changes[index], group_misses[index]);
            changes = changes + group_changes[index];
            misses = misses + group_misses[index];
            if (group_changes[index] == 0) begin
                $display("ERROR: %0s never changed, so its gate check was not tried", group_names[index]);
                idle = idle + 1;
            end
        end
        $display("%0s gates: %0d groups, %0d changes, %0d with the gate closed, %0d never changed",
                 bench, group_names.size(), changes, misses, idle);
        return misses + idle;
    endfunction

endpackage

module rltc_gate_check #(
    parameter string GROUP = "group"
) (
    input  wire clk,
    input  wire change,
    input  wire gated_clk
);

    integer index;
    reg     change_held = 1'b0;

    initial begin
        index = rltc_gate_check_pkg::enter(GROUP);
    end

    // Hold the change condition while the clock is low, as the gate holds
    // its enable, so that inputs driven at the falling edge are seen.
    always @(clk or change) begin
        if (!clk) begin
            change_held = change;
        end
    end

    // Check the gated clock just after each edge at which a flop changes
    always @(posedge clk) begin
        if (change_held === 1'b1) begin
            rltc_gate_check_pkg::group_changes[index] = rltc_gate_check_pkg::group_changes[index] + 1;
            #1;
            if (gated_clk !== 1'b1) begin
                rltc_gate_check_pkg::group_misses[index] = rltc_gate_check_pkg::group_misses[index] + 1;
                if (rltc_gate_check_pkg::group_misses[index] <= 3) begin
                    $display("ERROR: %0s would change at %0t ps with its clock gate closed", GROUP, $time);
                end
            end
        end
    end

endmodule
