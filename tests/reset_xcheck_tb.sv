// ======================================================================
// reset_xcheck_tb.sv : four-state reset run of the RTL
// ======================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real CORE_PERIOD_NS = 7.692;
    localparam real FE_PERIOD_NS   = 10.0;
    localparam int  RECORDS_MAX    = 256;
    localparam int  READY_LIMIT    = 2000;
    localparam int  DRAIN_LIMIT    = 3000;
    localparam int  ERROR_LIMIT    = 20;

    // ------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------
    logic        clk_core = 1'b0;
    logic        clk_fe   = 1'b0;
    logic        rst_core_n;
    logic        rst_fe_n;
    logic        fe_valid;
    logic [63:0] fe_record;
    logic        pt_ready;
    wire         pt_valid;
    wire  [63:0] pt_data;
    wire  [15:0] scan_out;
    wire         st_ready;
    wire         st_overflow;
    wire         st_flush;
    wire         st_early;
    wire         st_unresolved;
    wire  [7:0]  st_drops;

    baldachin dut (
        .clk_core      (clk_core),
        .clk_fe        (clk_fe),
        .rst_core_n    (rst_core_n),
        .rst_fe_n      (rst_fe_n),
        .fe_valid      (fe_valid),
        .fe_record     (fe_record),
        .pt_valid      (pt_valid),
        .pt_data       (pt_data),
        .pt_ready      (pt_ready),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out),
        .st_ready      (st_ready),
        .st_overflow   (st_overflow),
        .st_flush      (st_flush),
        .st_early      (st_early),
        .st_unresolved (st_unresolved),
        .st_drops      (st_drops)
    );

    always #(CORE_PERIOD_NS / 2) clk_core = !clk_core;
    always #(FE_PERIOD_NS / 2)   clk_fe   = !clk_fe;

    // Clock gate outputs, listed from the design by the make rule
    `include "gate_outputs.svh"

    // ------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------
    // Armed once both resets have been asserted for a few cycles. Every
    // control output must then be 0 or 1 in every core cycle, the point
    // word wherever it is offered, and every gated clock in every cycle.
    bit checking = 1'b0;
    int errors   = 0;
    int checked  = 0;
    int points   = 0;
    int core_cycle = 0;

    task automatic fault(string message);
        errors++;
        if (errors <= ERROR_LIMIT) begin
            $error("reset_xcheck: %0.3f ns: %s", $realtime, message);
        end
    endtask

    always @(negedge clk_core) begin
        core_cycle++;
        if (checking) begin
            checked++;
            if ($isunknown(pt_valid)) fault($sformatf("pt_valid is %b", pt_valid));
            if ($isunknown(st_ready)) fault($sformatf("st_ready is %b", st_ready));
            if ($isunknown(st_overflow)) fault($sformatf("st_overflow is %b", st_overflow));
            if ($isunknown(st_flush)) fault($sformatf("st_flush is %b", st_flush));
            if ($isunknown(st_early)) fault($sformatf("st_early is %b", st_early));
            if ($isunknown(st_unresolved)) fault($sformatf("st_unresolved is %b", st_unresolved));
            if ($isunknown(st_drops)) fault($sformatf("st_drops is %b", st_drops));
            if (pt_valid === 1'b1 && $isunknown(pt_data)) begin
                fault($sformatf("pt_data is %h while pt_valid is high", pt_data));
            end
        end
    end

    // A gate's output shows its latch only while the clock is high, so
    // every gate is sampled a quarter period after each rising edge of
    // either clock. Gates of the other clock are sampled too, whatever
    // their phase.
    int gate_samples = 0;

    task automatic check_gates();
        if (checking) begin
            gate_samples++;
            if ($isunknown(gate_clock)) begin
                for (int gate = 0; gate < GATES; gate++) begin
                    if ($isunknown(gate_clock[gate])) begin
                        fault($sformatf("clock gate %s output is %b", GATE_NAME[gate], gate_clock[gate]));
                    end
                end
            end
        end
    endtask

    always @(posedge clk_core) begin
        #(CORE_PERIOD_NS / 4);
        check_gates();
    end

    always @(posedge clk_fe) begin
        #(FE_PERIOD_NS / 4);
        check_gates();
    end

    // Points leave with pt_ready low in one cycle of seven
    always @(negedge clk_core) begin
        pt_ready <= (core_cycle % 7) != 3;
    end

    always @(posedge clk_core) begin
        if (checking && pt_valid === 1'b1 && pt_ready === 1'b1) begin
            points++;
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------
    logic [63:0] records [RECORDS_MAX];
    int          record_count;
    int          echo_count;
    int          waited;
    string       record_file;

    initial begin
        if (!$value$plusargs("records=%s", record_file)) begin
            record_file = "tests/cases/reset_xcheck_records.hex";
        end
        for (int index = 0; index < RECORDS_MAX; index++) begin
            records[index] = 'x;
        end
        $readmemh(record_file, records);
        record_count = 0;
        echo_count   = 0;
        while (record_count < RECORDS_MAX && !$isunknown(records[record_count])) begin
            echo_count += records[record_count][63:62] == 2'b01;
            record_count++;
        end
        if (record_count == 0) begin
            $fatal(1, "reset_xcheck: no records in %s", record_file);
        end

        // Both resets from the start, released apart
        rst_core_n = 1'b0;
        rst_fe_n   = 1'b0;
        fe_valid   = 1'b0;
        fe_record  = 'x;
        pt_ready   = 1'b0;
        repeat (4) @(negedge clk_core);
        checking = 1'b1;
        repeat (4) @(negedge clk_fe);
        rst_fe_n = 1'b1;
        repeat (3) @(negedge clk_core);
        rst_core_n = 1'b1;

        // The line store clear, then the write side starts
        waited = 0;
        while (st_ready !== 1'b1 && waited < READY_LIMIT) begin
            @(negedge clk_core);
            waited++;
        end
        if (st_ready !== 1'b1) begin
            fault($sformatf("st_ready still %b %0d core cycles after the release", st_ready, waited));
        end

        // Records, one every front-end cycle
        for (int index = 0; index < record_count; index++) begin
            @(negedge clk_fe);
            fe_valid  = 1'b1;
            fe_record = records[index];
        end
        @(negedge clk_fe);
        fe_valid  = 1'b0;
        fe_record = 'x;

        // The last marker decides every echo
        waited = 0;
        while (points < echo_count && waited < DRAIN_LIMIT) begin
            @(negedge clk_core);
            waited++;
        end
        repeat (50) @(negedge clk_core);

        if (points != echo_count) begin
            fault($sformatf("%0d points for %0d echoes", points, echo_count));
        end
        $display("reset_xcheck: %0d records, %0d points, outputs checked in %0d core cycles, %0d clock gates in %0d samples, %0d faults",
                 record_count, points, checked, GATES, gate_samples, errors);
        if (errors == 0) begin
            $display("RESET XCHECK PASS");
        end else begin
            $display("RESET XCHECK FAIL");
        end
        $finish;
    end

endmodule
