// ======================================================================
// mpia_output.sv : range rebuild, line write and point FIFO
// ======================================================================

module mpia_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Decisions, OUT0
    input  logic        decision_valid,
    input  logic [1:0]  decision_kind,
    input  logic [1:0]  decision_channel,
    input  logic [5:0]  decision_sequence,
    input  logic [5:0]  decision_pointer,
    input  logic [3:0]  decision_base,
    input  logic [3:0]  decision_zone,
    input  logic [3:0]  decision_confidence,

    // Echo delay and emission ring reads, data at OUT3
    output logic        delay_read,
    output logic [7:0]  delay_read_address,
    input  logic [31:0] delay_data_low,
    input  logic [31:0] delay_data_high,
    output logic        ring_read,
    output logic [7:0]  ring_read_address,
    input  logic [31:0] ring_data,

    // Line store write, OUT4
    input  logic [1:0]  line_tag,
    output logic        line_write_valid,
    output logic [1:0]  line_write_channel,
    output logic [8:0]  line_write_bin,
    output logic [31:0] line_write_word,

    // Point port
    output logic        pt_valid,
    output logic [63:0] pt_data,
    input  logic        pt_ready,

    // Pipeline state and status
    output logic        point_push,
    output logic        point_read,
    output logic        busy,
    output logic        early_decision,
    output logic        unresolved_sent
);

    localparam logic [1:0] EARLY = 2'b01;
    localparam int         STORED = 15;

    // ------------------------------------------------------------------
    // OUT0: read addresses
    // ------------------------------------------------------------------
    logic [3:0] absolute_zone;

    assign absolute_zone      = decision_base + decision_zone;
    assign delay_read         = decision_valid;
    assign delay_read_address = {decision_channel, decision_sequence};
    assign ring_read          = decision_valid;
    assign ring_read_address  = {decision_channel, decision_pointer - 6'd1 - {2'b00, absolute_zone}};

    // ------------------------------------------------------------------
    // OUT1 to OUT3: decision beside the memory reads
    // ------------------------------------------------------------------
    logic [3:1]      stage_valid_q;
    logic [3:1][1:0] stage_channel_q;
    logic [3:1][3:0] stage_zone_q;
    logic [3:1][3:0] stage_confidence_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid_q <= '0;
        end else begin
            stage_valid_q <= {stage_valid_q[2:1], decision_valid};
        end
    end

    always_ff @(posedge clk) begin
        stage_channel_q    <= {stage_channel_q[2:1], decision_channel};
        stage_zone_q       <= {stage_zone_q[2:1], absolute_zone};
        stage_confidence_q <= {stage_confidence_q[2:1], decision_confidence};
    end

    // ------------------------------------------------------------------
    // OUT3: range rebuild, point and line word
    // ------------------------------------------------------------------
    logic [8:0]  echo_bin;
    logic [7:0]  echo_intensity;
    logic [4:0]  echo_valid_count;
    logic        resolved;
    logic [31:0] range;
    logic [19:0] coarse_range;
    logic [63:0] point;
    logic [31:0] word;

    assign echo_bin         = delay_data_high[8:0];
    assign echo_intensity   = delay_data_high[16:9];
    assign echo_valid_count = delay_data_high[31:27];
    assign resolved         = {1'b0, stage_zone_q[3]} < echo_valid_count;
    assign range            = delay_data_low - ring_data;
    assign coarse_range     = (range[31:24] == 8'd0) ? range[23:4] : 20'hfffff;

    assign point = {stage_channel_q[3],
                    echo_bin,
                    !resolved,
                    stage_zone_q[3],
                    echo_intensity,
                    resolved ? {4'd0, stage_confidence_q[3]} : 8'd0,
                    resolved ? range : 32'd0};

    assign word = {line_tag, {2'b00, stage_confidence_q[3]}, stage_zone_q[3], coarse_range};

    // ------------------------------------------------------------------
    // OUT4: line store write and FIFO push
    // ------------------------------------------------------------------
    logic        out4_valid_q;
    logic        out4_resolved_q;
    logic [63:0] out4_point_q;
    logic [31:0] out4_word_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out4_valid_q <= 1'b0;
        end else begin
            out4_valid_q <= stage_valid_q[3];
        end
    end

    always_ff @(posedge clk) begin
        out4_resolved_q <= resolved;
        out4_point_q    <= point;
        out4_word_q     <= word;
    end

    assign line_write_valid   = out4_valid_q && out4_resolved_q;
    assign line_write_channel = out4_point_q[63:62];
    assign line_write_bin     = out4_point_q[61:53];
    assign line_write_word    = out4_word_q;

    // ------------------------------------------------------------------
    // Point FIFO: a head register on the port and 15 entries behind it
    // ------------------------------------------------------------------
    // pt_ready steers only the head and the pointers. A push is written
    // into the entry at the write pointer whenever the head is full, and
    // the pointer advances unless the head takes the point directly.
    logic        head_valid_q;
    logic [63:0] head_q;
    logic [STORED-1:0][63:0] stored;
    logic [3:0]  write_pointer_q;
    logic [3:0]  read_pointer_q;
    logic [3:0]  stored_count_q;
    logic        stored_empty;
    logic        store;
    logic        stored_push;
    logic        stored_pop;

    function automatic logic [3:0] next_pointer(input logic [3:0] pointer);
        return (pointer == 4'(STORED - 1)) ? 4'd0 : pointer + 4'd1;
    endfunction

    assign point_push   = out4_valid_q;
    assign point_read   = head_valid_q && pt_ready;
    assign stored_empty = stored_count_q == 4'd0;
    assign store        = point_push && head_valid_q;
    assign stored_push  = store && !(point_read && stored_empty);
    assign stored_pop   = point_read && !stored_empty;

    // Each entry is clocked only for its store. Its gate is forced on by
    // scan_en alone, so that points keep their order in test mode.
    for (genvar entry = 0; entry < STORED; entry++) begin : g_entry
        logic        entry_store;
        logic        entry_clock;
        logic [63:0] entry_q;

        assign entry_store = store && write_pointer_q == 4'(entry);

        mpia_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_store),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_q <= out4_point_q;
        end

        assign stored[entry] = entry_q;
    end

    // Both choices of the head are formed from registers, so pt_ready
    // selects between them at the last gate
    logic [63:0] head_if_read;
    logic [63:0] head_if_held;
    logic [63:0] head_if_ready;
    logic        valid_if_read;
    logic        valid_if_held;
    logic        valid_if_ready;

    logic [63:0] oldest_entry;

    always_comb begin
        oldest_entry = 64'd0;
        for (int entry = 0; entry < STORED; entry++) begin
            if (read_pointer_q == 4'(entry)) begin
                oldest_entry = stored[entry];
            end
        end
    end

    always_comb begin
        if (!stored_empty) begin
            head_if_read = oldest_entry;
        end else if (point_push) begin
            head_if_read = out4_point_q;
        end else begin
            head_if_read = head_q;
        end
    end

    assign head_if_held  = (!head_valid_q && point_push) ? out4_point_q : head_q;
    assign valid_if_read = !stored_empty || point_push;
    assign valid_if_held = head_valid_q || point_push;

    assign head_if_ready  = head_valid_q ? head_if_read : head_if_held;
    assign valid_if_ready = head_valid_q ? valid_if_read : valid_if_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q    <= 1'b0;
            head_q          <= 64'd0;
            write_pointer_q <= 4'd0;
            read_pointer_q  <= 4'd0;
            stored_count_q  <= 4'd0;
        end else begin
            head_valid_q <= pt_ready ? valid_if_ready : valid_if_held;
            head_q       <= pt_ready ? head_if_ready : head_if_held;
            if (stored_push) begin
                write_pointer_q <= next_pointer(write_pointer_q);
            end
            if (stored_pop) begin
                read_pointer_q <= next_pointer(read_pointer_q);
            end
            stored_count_q <= stored_count_q + 4'(stored_push) - 4'(stored_pop);
        end
    end

    assign pt_valid = head_valid_q;
    assign pt_data  = head_q;

    // ------------------------------------------------------------------
    // Pipeline state and status pulses
    // ------------------------------------------------------------------
    // A decision past OUT2 reaches its line write by the next cycle
    assign busy = decision_valid || stage_valid_q[1] || stage_valid_q[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_decision  <= 1'b0;
            unresolved_sent <= 1'b0;
        end else begin
            early_decision  <= decision_valid && decision_kind == EARLY;
            unresolved_sent <= point_read && pt_data[52];
        end
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------
    fifo_room : assert property (
        @(posedge clk) stored_push && !stored_pop |-> stored_count_q != 4'(STORED)
    ) else $error("output FIFO overflowed");

endmodule
