// ======================================================================
// mpia_cdc_fifo.sv : front-end to core record crossing FIFO
// ======================================================================

module mpia_cdc_fifo (
    // Write side
    input  logic        clk_fe,
    input  logic        rst_fe_n,
    input  logic        rst_core_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        fe_valid,
    input  logic [63:0] fe_record,

    // Read side
    input  logic        clk_core,
    input  logic        rst_core_sync_n,
    input  logic        pop,
    output logic        record_valid,
    output logic [63:0] record,
    output logic        record_gap,
    output logic        write_running,
    output logic [7:0]  drops
);

    localparam int DEPTH = 64;

    logic [DEPTH-1:0][64:0] stored;

    // ------------------------------------------------------------------
    // Write-side reset
    // ------------------------------------------------------------------
    // The core reset reaches the write side through a synchronizer of its
    // own, so a single synchronizer output resets the write side.
    logic core_reset_fe_n;
    logic write_reset_source_n;
    logic write_rst_n;

    mpia_reset_sync u_write_core_reset_sync (
        .clk        (clk_fe),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_reset_fe_n)
    );

    assign write_reset_source_n = rst_fe_n & core_reset_fe_n;

    mpia_reset_sync u_write_reset_sync (
        .clk        (clk_fe),
        .rst_n      (write_reset_source_n),
        .test_mode  (test_mode),
        .rst_sync_n (write_rst_n)
    );

    // ------------------------------------------------------------------
    // Write-side start after the core's acknowledgement
    // ------------------------------------------------------------------
    // The reset indication is a request that stays up until the core's
    // hold is seen high, and the write side runs once the hold has then
    // fallen. The hold's synchronizer resets low, so a hold level from
    // before the reset, seen with clk_core stopped, starts nothing.
    logic core_hold_q;
    logic hold_fe;
    logic write_reset_q;
    logic running_q;

    mpia_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_hold_sync (
        .clk      (clk_fe),
        .rst_n    (write_rst_n),
        .data_in  (core_hold_q),
        .data_out (hold_fe)
    );

    always_ff @(posedge clk_fe or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_reset_q <= 1'b1;
            running_q     <= 1'b0;
        end else begin
            write_reset_q <= write_reset_q && !hold_fe;
            if (!write_reset_q && !hold_fe) begin
                running_q <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Write pointer, gap flag and drop count
    // ------------------------------------------------------------------
    logic [6:0] write_pointer_q;
    logic [6:0] write_gray_q;
    logic [6:0] write_pointer_next;
    logic [6:0] read_gray_fe;
    logic       full;
    logic       write;
    logic       drop;
    logic       gap_pending_q;
    logic [7:0] drop_count_q;
    logic [7:0] drop_count_next;
    logic [7:0] drop_gray_q;

    assign full               = write_gray_q == {~read_gray_fe[6:5], read_gray_fe[4:0]};
    assign write              = running_q && fe_valid && !full;
    assign drop               = running_q && fe_valid && full;
    assign write_pointer_next = write_pointer_q + 7'd1;
    assign drop_count_next    = drop_count_q + 8'd1;

    always_ff @(posedge clk_fe or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer_q <= 7'd0;
            write_gray_q    <= 7'd0;
            gap_pending_q   <= 1'b1;
        end else begin
            if (write) begin
                write_pointer_q <= write_pointer_next;
                write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
                gap_pending_q   <= 1'b0;
            end
            if (drop) begin
                gap_pending_q <= 1'b1;
            end
        end
    end

    // The drop count loads only at a drop below saturation
    logic drop_load;
    logic drop_clock;

    assign drop_load = drop && drop_count_q != 8'hff;

    mpia_clock_gate u_drop_gate (
        .clk         (clk_fe),
        .enable      (drop_load),
        .test_enable (scan_en),
        .gated_clk   (drop_clock)
    );

    always_ff @(posedge drop_clock or negedge write_rst_n) begin
        if (!write_rst_n) begin
            drop_count_q <= 8'd0;
            drop_gray_q  <= 8'd0;
        end else begin
            drop_count_q <= drop_count_next;
            drop_gray_q  <= drop_count_next ^ (drop_count_next >> 1);
        end
    end

    // The entry at the write pointer takes the port every cycle, so fe_valid
    // steers only the pointer. The reader never looks at that entry before
    // the pointer has passed it. Each entry is clocked only for its load,
    // and test_mode leaves the gates to their enables, so that records
    // keep their order in test mode outside shift.
    logic fill;

    assign fill = running_q && !full;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic [64:0] entry_q;
        logic        entry_load;
        logic        entry_clock;

        assign entry_load = fill && write_pointer_q[5:0] == entry[5:0];

        mpia_clock_gate u_gate (
            .clk         (clk_fe),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_q <= {gap_pending_q, fe_record};
        end

        assign stored[entry] = entry_q;
    end

    // ------------------------------------------------------------------
    // Crossings into clk_fe
    // ------------------------------------------------------------------
    logic [6:0] read_gray_q;

    for (genvar i = 0; i < 7; i++) begin : g_read_sync
        mpia_sync #(
            .STAGES      (2),
            .RESET_VALUE (1'b0)
        ) u_sync (
            .clk      (clk_fe),
            .rst_n    (write_rst_n),
            .data_in  (read_gray_q[i]),
            .data_out (read_gray_fe[i])
        );
    end

    // ------------------------------------------------------------------
    // Crossings into clk_core
    // ------------------------------------------------------------------
    logic       write_reset_core;
    logic [6:0] write_gray_core;
    logic [7:0] drop_gray_core;

    mpia_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) u_write_reset_sync_core (
        .clk      (clk_core),
        .rst_n    (rst_core_sync_n),
        .data_in  (write_reset_q),
        .data_out (write_reset_core)
    );

    mpia_sync #(
        .STAGES      (2),
        .RESET_VALUE (1'b0)
    ) u_running_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_sync_n),
        .data_in  (running_q),
        .data_out (write_running)
    );

    // The pointer and the drop count take one stage more than the reset
    // indication, so the hold is up before a reset jump of theirs arrives
    for (genvar i = 0; i < 7; i++) begin : g_write_sync
        mpia_sync #(
            .STAGES      (3),
            .RESET_VALUE (1'b0)
        ) u_sync (
            .clk      (clk_core),
            .rst_n    (rst_core_sync_n),
            .data_in  (write_gray_q[i]),
            .data_out (write_gray_core[i])
        );
    end

    for (genvar i = 0; i < 8; i++) begin : g_drop_sync
        mpia_sync #(
            .STAGES      (3),
            .RESET_VALUE (1'b0)
        ) u_sync (
            .clk      (clk_core),
            .rst_n    (rst_core_sync_n),
            .data_in  (drop_gray_q[i]),
            .data_out (drop_gray_core[i])
        );
    end

    // ------------------------------------------------------------------
    // Core hold
    // ------------------------------------------------------------------
    logic hold;

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            core_hold_q <= 1'b1;
        end else begin
            core_hold_q <= write_reset_core;
        end
    end

    assign hold = core_hold_q || write_reset_core;

    // ------------------------------------------------------------------
    // Read pointer
    // ------------------------------------------------------------------
    logic [6:0] read_pointer_q;
    logic [6:0] read_pointer_next;

    assign read_pointer_next = read_pointer_q + 7'd1;

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            read_pointer_q <= 7'd0;
            read_gray_q    <= 7'd0;
        end else if (hold) begin
            read_pointer_q <= 7'd0;
            read_gray_q    <= 7'd0;
        end else if (pop) begin
            read_pointer_q <= read_pointer_next;
            read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    assign record_valid = !hold && read_gray_q != write_gray_core;
    assign record       = stored[read_pointer_q[5:0]][63:0];
    assign record_gap   = stored[read_pointer_q[5:0]][64];

    // ------------------------------------------------------------------
    // Drop count
    // ------------------------------------------------------------------
    logic [7:0] drop_binary_core;
    logic [7:0] drops_q;

    for (genvar i = 0; i < 8; i++) begin : g_drop_binary
        assign drop_binary_core[i] = ^drop_gray_core[7:i];
    end

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            drops_q <= 8'd0;
        end else if (hold) begin
            drops_q <= 8'd0;
        end else begin
            drops_q <= drop_binary_core;
        end
    end

    assign drops = drops_q;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------
    pop_when_valid : assert property (
        @(posedge clk_core) pop |-> record_valid
    ) else $error("crossing FIFO popped while empty or held");

endmodule
