// ======================================================================
// fifo_test_mode_tb.sv : FIFO order and contents in test mode
// ======================================================================

`timescale 1ns / 1ps

module fifo_test_mode_tb;

    localparam real CORE_PERIOD_NS = 7.692;
    localparam real FE_PERIOD_NS   = 10.0;
    localparam int  ZONES          = 8;
    localparam int  BURSTS         = 12;
    localparam int  READY_LIMIT    = 2000;
    localparam int  POINT_LIMIT    = 3000;
    localparam int  STALL_CYCLES   = 40;
    localparam int  WARM_ECHOES    = 8;
    localparam int  ERROR_LIMIT    = 20;

    // Echoes in each burst, and the BASE written inside it (-1 for none)
    localparam int BURST_ECHOES [BURSTS] = '{2, 2, 3, 5, 4, 8, 6, 12, 3, 7, 10, 9};
    localparam int BURST_BASE   [BURSTS] = '{-1, 5, -1, 12, 0, -1, 8, 3, -1, 0, 2, -1};

    // Port word between bursts, an echo that no burst offers, so that an
    // entry loaded with it shows as a stray point
    localparam logic [63:0] IDLE_WORD = {2'b01, 2'd3, 9'h1ff, 3'b101, 8'h5a, 8'hc3, 32'hdead_beef};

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
    logic        test_mode;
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
        .test_mode     (test_mode),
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

    // ------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------
    // Every echo has a bin and an intensity of its own, so each point
    // names the record it came from.
    function automatic logic [63:0] echo_record(int index, int channel);
        logic [8:0]  bin       = 9'((index * 7 + 3) % 512);
        logic [7:0]  intensity = 8'(index * 29 + 17);
        logic [31:0] echo_time = 32'h1000_0000 + 32'(index * 1234);
        return {2'b01, 2'(channel), bin, 3'(index), intensity, 8'(~index), echo_time};
    endfunction

    function automatic logic [63:0] base_record(int value);
        return {2'b11, 2'b10, 4'd0, 40'h5_a5a5_a5a5, 16'(value)};
    endfunction

    function automatic logic [63:0] marker_record(int burst);
        return {2'b10, 30'(burst * 3), 32'hfeed_0000 + 32'(burst)};
    endfunction

    function automatic string point_text(logic [63:0] point);
        return $sformatf("channel %0d bin %0d unresolved %b zone %0d intensity %0d confidence %0d range %0d",
                         point[63:62], point[61:53], point[52], point[51:48], point[47:40],
                         point[39:32], point[31:0]);
    endfunction

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------
    typedef struct {
        int          index;
        logic [8:0]  bin;
        logic [7:0]  intensity;
        int          base;
    } echo_t;

    echo_t expected [4][$];

    bit checking   = 1'b0;
    bit stall      = 1'b0;
    int errors     = 0;
    int echoes     = 0;
    int points     = 0;
    int unresolved = 0;
    int flagged    = 0;
    int base_zone  = 0;
    int core_cycle = 0;

    function automatic void fault(string message);
        errors++;
        if (errors <= ERROR_LIMIT) begin
            $error("fifo_test_mode: %0.3f ns: %s", $realtime, message);
        end
    endfunction

    // A point of an echo with no emission is unresolved, with range and
    // confidence 0, and its zone lies within the zones of its base zone.
    // Test mode fixes no zone index, so the zone is checked as a range.
    function automatic void take_point(logic [63:0] point);
        int    channel = int'(point[63:62]);
        echo_t echo;
        flagged += point[52] === 1'b1;
        if ($isunknown(point)) begin
            fault($sformatf("point %h has unknown bits", point));
            return;
        end
        if (expected[channel].size() == 0) begin
            fault($sformatf("point with no echo to match: %s", point_text(point)));
            return;
        end
        echo = expected[channel].pop_front();
        if (point[61:53] !== echo.bin || point[47:40] !== echo.intensity || point[52] !== 1'b1
                || point[39:32] !== 8'd0 || point[31:0] !== 32'd0
                || int'(point[51:48]) < echo.base || int'(point[51:48]) >= echo.base + ZONES) begin
            fault($sformatf("point of echo %0d\n    expected channel %0d bin %0d unresolved 1 zone %0d to %0d intensity %0d confidence 0 range 0\n    got      %s",
                            echo.index, channel, echo.bin, echo.base, echo.base + ZONES - 1, echo.intensity,
                            point_text(point)));
        end
        points++;
    endfunction

    always @(negedge clk_core) begin
        core_cycle++;
        pt_ready <= !stall && (core_cycle % 7) != 3;
    end

    always @(posedge clk_core) begin
        if (checking) begin
            if ($isunknown(pt_valid)) fault($sformatf("pt_valid is %b", pt_valid));
            if (st_early !== 1'b0) fault($sformatf("st_early is %b with no emission offered", st_early));
            if (st_overflow !== 1'b0 || st_drops !== 8'd0) begin
                fault($sformatf("st_overflow %b and st_drops %0d with no record dropped", st_overflow, st_drops));
            end
            if (st_unresolved === 1'b1) begin
                unresolved++;
            end
            if (pt_valid === 1'b1 && pt_ready === 1'b1) begin
                take_point(pt_data);
            end
        end
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------
    logic [63:0] record;
    int          waited;
    int          offered;
    int          warm_points;
    int          burst_echoes;

    task automatic offer(logic [63:0] record);
        @(negedge clk_fe);
        fe_valid  = 1'b1;
        fe_record = record;
        offered++;
    endtask

    task automatic release_resets();
        repeat (4) @(negedge clk_fe);
        rst_fe_n = 1'b1;
        repeat (3) @(negedge clk_core);
        rst_core_n = 1'b1;

        waited = 0;
        while (st_ready !== 1'b1 && waited < READY_LIMIT) begin
            @(negedge clk_core);
            waited++;
        end
        if (st_ready !== 1'b1) begin
            fault($sformatf("st_ready still %b %0d core cycles after the release", st_ready, waited));
        end
    endtask

    task automatic wait_points(string where);
        waited = 0;
        while (points < echoes && waited < POINT_LIMIT) begin
            @(negedge clk_core);
            waited++;
        end
        if (points < echoes) begin
            fault($sformatf("%s: %0d of %0d points after %0d core cycles", where, points, echoes, waited));
        end
    endtask

    initial begin
        offered = 0;

        // Registers without reset start unknown, and in test mode the
        // per-channel gates load the trellis from them in every cycle. A
        // first line in function mode gives them values, as the scan load
        // does on a tester.
        test_mode  = 1'b0;
        rst_core_n = 1'b0;
        rst_fe_n   = 1'b0;
        fe_valid   = 1'b0;
        fe_record  = IDLE_WORD;
        pt_ready   = 1'b0;
        release_resets();
        checking = 1'b1;
        for (int position = 0; position < WARM_ECHOES; position++) begin
            record = echo_record(echoes, position % 4);
            offer(record);
            expected[position % 4].push_back('{echoes, record[59:51], record[47:40], base_zone});
            echoes++;
        end
        offer(marker_record(BURSTS));
        @(negedge clk_fe);
        fe_valid  = 1'b0;
        fe_record = IDLE_WORD;
        wait_points("function mode");
        warm_points = points;
        repeat (10) @(negedge clk_core);

        // test_mode changes under reset. Its resets bypass the synchronizers
        checking = 1'b0;
        rst_core_n = 1'b0;
        rst_fe_n   = 1'b0;
        repeat (4) @(negedge clk_core);
        test_mode = 1'b1;
        release_resets();
        checking = 1'b1;

        // Each burst, its marker included, goes out in consecutive
        // front-end cycles. In every third burst pt_ready stays low until
        // the flush has filled the output FIFO for a while.
        for (int burst = 0; burst < BURSTS; burst++) begin
            stall = burst % 3 == 1;
            for (int position = 0; position < BURST_ECHOES[burst]; position++) begin
                automatic int channel = (burst + position / 2) % 4;
                if (BURST_BASE[burst] >= 0 && position == 1) begin
                    offer(base_record(BURST_BASE[burst]));
                    base_zone = (BURST_BASE[burst] > 16 - ZONES) ? 16 - ZONES : BURST_BASE[burst];
                end
                record = echo_record(echoes, channel);
                offer(record);
                expected[channel].push_back('{echoes, record[59:51], record[47:40], base_zone});
                echoes++;
            end
            offer(marker_record(burst));
            @(negedge clk_fe);
            fe_valid  = 1'b0;
            fe_record = IDLE_WORD;

            if (burst % 3 == 1) begin
                waited = 0;
                while (pt_valid !== 1'b1 && waited < POINT_LIMIT) begin
                    @(negedge clk_core);
                    waited++;
                end
                repeat (STALL_CYCLES) @(negedge clk_core);
                stall = 1'b0;
            end

            // The next burst waits in the crossing FIFO for the line advance
            wait_points($sformatf("burst %0d", burst));
            repeat (3 + burst % 4) @(negedge clk_fe);
        end

        // Nothing more may leave
        waited = 0;
        while (st_flush !== 1'b0 && waited < POINT_LIMIT) begin
            @(negedge clk_core);
            waited++;
        end
        if (st_flush !== 1'b0) begin
            fault($sformatf("st_flush still %b after the last marker", st_flush));
        end
        repeat (100) @(negedge clk_core);

        for (int channel = 0; channel < 4; channel++) begin
            if (expected[channel].size() > 0) begin
                fault($sformatf("channel %0d: %0d points never sent, the first of echo %0d",
                                channel, expected[channel].size(), expected[channel][0].index));
            end
        end
        if (unresolved != flagged) begin
            fault($sformatf("st_unresolved pulsed %0d times for %0d unresolved points", unresolved, flagged));
        end
        burst_echoes = 0;
        foreach (BURST_ECHOES[burst]) begin
            burst_echoes += BURST_ECHOES[burst];
        end
        $display("fifo_test_mode: %0d records, %0d points of %0d echoes in function mode, %0d of %0d in %0d bursts in test mode, %0d faults",
                 offered, warm_points, WARM_ECHOES, points - warm_points, echoes - WARM_ECHOES, BURSTS, errors);
        if (errors == 0 && points == echoes && warm_points == WARM_ECHOES && points - warm_points >= burst_echoes) begin
            $display("FIFO TEST MODE PASS");
        end else begin
            if (errors == 0) begin
                $error("fifo_test_mode: %0d points for %0d echoes", points, echoes);
            end
            $display("FIFO TEST MODE FAIL");
        end
        $finish;
    end

    // A run that hangs is a failure
    initial begin
        #(2_000_000);
        $error("fifo_test_mode: no verdict after 2 ms");
        $display("FIFO TEST MODE FAIL");
        $finish;
    end

endmodule
