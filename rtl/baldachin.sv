// ======================================================================
// baldachin.sv : top level of the zone resolver
// ======================================================================

module baldachin #(
    parameter int ZONES = 8
) (
    input  logic        clk_core,
    input  logic        clk_fe,
    input  logic        rst_core_n,
    input  logic        rst_fe_n,

    input  logic        fe_valid,
    input  logic [63:0] fe_record,

    output logic        pt_valid,
    output logic [63:0] pt_data,
    input  logic        pt_ready,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out,

    output logic        st_ready,
    output logic        st_overflow,
    output logic        st_flush,
    output logic        st_early,
    output logic        st_unresolved,
    output logic [7:0]  st_drops
);

    // Slots between IN0 and the FIFO push at OUT4. Position 8 is OUT0.
    localparam int CLAIMS     = 13;
    localparam int OUT0       = 8;
    localparam int FIFO_DEPTH = 16;

    // ------------------------------------------------------------------
    // Resets and test control
    // ------------------------------------------------------------------
    logic rst_n;
    logic test_enable;

    mpia_reset_sync u_core_reset_sync (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_n)
    );

    assign test_enable = scan_en | test_mode;

    // Chains are stitched after placement
    logic [15:0] unused_scan_in;

    assign unused_scan_in = scan_in;
    assign scan_out       = 16'd0;

    // ------------------------------------------------------------------
    // Crossing FIFO
    // ------------------------------------------------------------------
    logic        fifo_pop;
    logic        fifo_valid;
    logic [63:0] fifo_record;
    logic        fifo_gap;
    logic        write_running;
    logic [7:0]  drops;

    mpia_cdc_fifo u_cdc_fifo (
        .clk_fe          (clk_fe),
        .rst_fe_n        (rst_fe_n),
        .rst_core_n      (rst_core_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .fe_valid        (fe_valid),
        .fe_record       (fe_record),
        .clk_core        (clk_core),
        .rst_core_sync_n (rst_n),
        .pop             (fifo_pop),
        .record_valid    (fifo_valid),
        .record          (fifo_record),
        .record_gap      (fifo_gap),
        .write_running   (write_running),
        .drops           (drops)
    );

    // ------------------------------------------------------------------
    // Input unit
    // ------------------------------------------------------------------
    logic                   pop_enable;
    logic                   marker_pop;
    logic                   ring_write;
    logic [7:0]             ring_write_address;
    logic [31:0]            ring_write_data;
    logic                   delay_write;
    logic [7:0]             delay_write_address;
    logic [31:0]            delay_write_low;
    logic [31:0]            delay_write_high;
    logic                   lookup_valid;
    logic [1:0]             lookup_channel;
    logic [8:0]             lookup_bin;
    logic                   slot_valid;
    logic [1:0]             slot_type;
    logic [1:0]             slot_channel;
    logic [3:0]             slot_config_address;
    logic [15:0]            slot_config_value;
    logic [5:0]             slot_pointer;
    logic [5:0]             slot_sequence;
    logic [3:0]             slot_base;
    logic [ZONES*20-1:0]    hyp_coarse;
    logic [ZONES-1:0]       hyp_valid;

    mpia_input #(
        .ZONES (ZONES)
    ) u_input (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .fifo_valid          (fifo_valid),
        .fifo_record         (fifo_record),
        .fifo_gap            (fifo_gap),
        .fifo_pop            (fifo_pop),
        .pop_enable          (pop_enable),
        .marker_pop          (marker_pop),
        .ring_write          (ring_write),
        .ring_address        (ring_write_address),
        .ring_data           (ring_write_data),
        .delay_write         (delay_write),
        .delay_address       (delay_write_address),
        .delay_data_low      (delay_write_low),
        .delay_data_high     (delay_write_high),
        .lookup_valid        (lookup_valid),
        .lookup_channel      (lookup_channel),
        .lookup_bin          (lookup_bin),
        .slot_valid          (slot_valid),
        .slot_type           (slot_type),
        .slot_channel        (slot_channel),
        .slot_config_address (slot_config_address),
        .slot_config_value   (slot_config_value),
        .slot_pointer        (slot_pointer),
        .slot_sequence       (slot_sequence),
        .slot_base           (slot_base),
        .hyp_coarse          (hyp_coarse),
        .hyp_valid           (hyp_valid)
    );

    // ------------------------------------------------------------------
    // Line store
    // ------------------------------------------------------------------
    logic [7:0][31:0] neighbor_word;
    logic [7:0]       neighbor_present;
    logic             line_write_valid;
    logic [1:0]       line_write_channel;
    logic [8:0]       line_write_bin;
    logic [31:0]      line_write_word;
    logic             line_advance;
    logic [1:0]       line_tag;
    logic             clear_done;
    logic             scrub_done;

    mpia_line_store u_line_store (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .lookup_valid     (lookup_valid),
        .lookup_channel   (lookup_channel),
        .lookup_bin       (lookup_bin),
        .neighbor_word    (neighbor_word),
        .neighbor_present (neighbor_present),
        .write_valid      (line_write_valid),
        .write_channel    (line_write_channel),
        .write_bin        (line_write_bin),
        .write_word       (line_write_word),
        .line_advance     (line_advance),
        .line_tag         (line_tag),
        .clear_done       (clear_done),
        .scrub_done       (scrub_done)
    );

    // ------------------------------------------------------------------
    // Scorer and add-compare-select
    // ------------------------------------------------------------------
    logic                       scored_valid;
    logic [1:0]                 scored_type;
    logic [1:0]                 scored_channel;
    logic [5:0]                 scored_pointer;
    logic [5:0]                 scored_sequence;
    logic [3:0]                 scored_base;
    logic [ZONES*ZONES*10-1:0]  cost;
    logic                       decision_room;
    logic                       decision_valid;
    logic [1:0]                 decision_kind;
    logic [1:0]                 decision_channel;
    logic [5:0]                 decision_sequence;
    logic [5:0]                 decision_pointer;
    logic [3:0]                 decision_base;
    logic [3:0]                 decision_zone;
    logic [3:0]                 decision_confidence;
    logic                       flush_done;
    logic                       flush_active;

    mpia_scorer #(
        .ZONES (ZONES)
    ) u_scorer (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .line_advance        (line_advance),
        .slot_valid          (slot_valid),
        .slot_type           (slot_type),
        .slot_channel        (slot_channel),
        .slot_config_address (slot_config_address),
        .slot_config_value   (slot_config_value),
        .slot_pointer        (slot_pointer),
        .slot_sequence       (slot_sequence),
        .slot_base           (slot_base),
        .hyp_coarse          (hyp_coarse),
        .hyp_valid           (hyp_valid),
        .neighbor_word       (neighbor_word),
        .neighbor_present    (neighbor_present),
        .scored_valid        (scored_valid),
        .scored_type         (scored_type),
        .scored_channel      (scored_channel),
        .scored_pointer      (scored_pointer),
        .scored_sequence     (scored_sequence),
        .scored_base         (scored_base),
        .cost                (cost)
    );

    mpia_acs #(
        .ZONES (ZONES)
    ) u_acs (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
        .line_advance        (line_advance),
        .decision_room       (decision_room),
        .scored_valid        (scored_valid),
        .scored_type         (scored_type),
        .scored_channel      (scored_channel),
        .scored_pointer      (scored_pointer),
        .scored_sequence     (scored_sequence),
        .scored_base         (scored_base),
        .cost                (cost),
        .decision_valid      (decision_valid),
        .decision_kind       (decision_kind),
        .decision_channel    (decision_channel),
        .decision_sequence   (decision_sequence),
        .decision_pointer    (decision_pointer),
        .decision_base       (decision_base),
        .decision_zone       (decision_zone),
        .decision_confidence (decision_confidence),
        .flush_done          (flush_done),
        .flush_active        (flush_active)
    );

    // ------------------------------------------------------------------
    // Output unit
    // ------------------------------------------------------------------
    logic        delay_read;
    logic [7:0]  delay_read_address;
    logic [31:0] delay_read_low;
    logic [31:0] delay_read_high;
    logic        ring_read;
    logic [7:0]  ring_read_address;
    logic [31:0] ring_read_data;
    logic        point_push;
    logic        point_read;
    logic        output_busy;
    logic        early_decision;
    logic        unresolved_sent;

    mpia_output u_output (
        .clk                 (clk_core),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .decision_valid      (decision_valid),
        .decision_kind       (decision_kind),
        .decision_channel    (decision_channel),
        .decision_sequence   (decision_sequence),
        .decision_pointer    (decision_pointer),
        .decision_base       (decision_base),
        .decision_zone       (decision_zone),
        .decision_confidence (decision_confidence),
        .delay_read          (delay_read),
        .delay_read_address  (delay_read_address),
        .delay_data_low      (delay_read_low),
        .delay_data_high     (delay_read_high),
        .ring_read           (ring_read),
        .ring_read_address   (ring_read_address),
        .ring_data           (ring_read_data),
        .line_tag            (line_tag),
        .line_write_valid    (line_write_valid),
        .line_write_channel  (line_write_channel),
        .line_write_bin      (line_write_bin),
        .line_write_word     (line_write_word),
        .pt_valid            (pt_valid),
        .pt_data             (pt_data),
        .pt_ready            (pt_ready),
        .point_push          (point_push),
        .point_read          (point_read),
        .busy                (output_busy),
        .early_decision      (early_decision),
        .unresolved_sent     (unresolved_sent)
    );

    // ------------------------------------------------------------------
    // Echo delay and emission ring
    // ------------------------------------------------------------------
    mpia_sram_tp u_echo_delay_low (
        .clk           (clk_core),
        .write_enable  (delay_write),
        .write_address (delay_write_address),
        .write_data    (delay_write_low),
        .read_enable   (delay_read),
        .read_address  (delay_read_address),
        .read_data     (delay_read_low)
    );

    mpia_sram_tp u_echo_delay_high (
        .clk           (clk_core),
        .write_enable  (delay_write),
        .write_address (delay_write_address),
        .write_data    (delay_write_high),
        .read_enable   (delay_read),
        .read_address  (delay_read_address),
        .read_data     (delay_read_high)
    );

    mpia_sram_tp u_emission_ring (
        .clk           (clk_core),
        .write_enable  (ring_write),
        .write_address (ring_write_address),
        .write_data    (ring_write_data),
        .read_enable   (ring_read),
        .read_address  (ring_read_address),
        .read_data     (ring_read_data)
    );

    // ------------------------------------------------------------------
    // Output FIFO credit
    // ------------------------------------------------------------------
    // Every slot from IN1 to OUT4 holds a claim on one FIFO entry. A flush
    // decision enters at OUT0 in an empty slot and claims one there.
    // credit_q counts the free entries less the claims, except the claim
    // of such a flush decision in its first cycle.
    logic [CLAIMS-1:0] claim_q;
    logic              out0_claim;
    logic              flush_claim;
    logic [4:0]        credit_q;
    logic [4:0]        credit;
    logic              credit_available;
    logic              claim_released;
    logic              decision_room_q;
    logic [4:0]        credit_next;

    assign flush_claim      = decision_valid && !claim_q[OUT0];
    assign out0_claim       = claim_q[OUT0] || decision_valid;
    assign credit           = credit_q - {4'd0, flush_claim};
    assign credit_available = credit != 5'd0;
    assign claim_released   = claim_q[CLAIMS-1] && !point_push;
    assign credit_next      = credit - {4'd0, fifo_pop} + {4'd0, point_read} + {4'd0, claim_released};

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            claim_q         <= '0;
            credit_q        <= 5'(FIFO_DEPTH);
            decision_room_q <= 1'b0;
        end else begin
            claim_q         <= {claim_q[CLAIMS-2:OUT0+1], out0_claim, claim_q[OUT0-1:0], fifo_pop};
            credit_q        <= credit_next;
            // Room for a flush decision next cycle, even if one leaves now
            decision_room_q <= credit_next > {4'd0, decision_room_q && flush_active};
        end
    end

    assign decision_room = decision_room_q;

    // ------------------------------------------------------------------
    // Marker hold and line advance
    // ------------------------------------------------------------------
    logic marker_hold_q;
    logic flush_seen_q;
    logic flush_finished;
    logic line_advance_q;

    // The line advances in the cycle of the last flush write at OUT4, so
    // the first record behind the marker pops then and looks up the
    // rotated slots at IN1 one cycle after that write.
    assign flush_finished = flush_done || flush_seen_q;
    assign pop_enable     = credit_available && (!marker_hold_q || line_advance_q) && clear_done;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            marker_hold_q  <= 1'b0;
            flush_seen_q   <= 1'b0;
            line_advance_q <= 1'b0;
        end else begin
            if (marker_pop) begin
                marker_hold_q <= 1'b1;
            end else if (line_advance_q) begin
                marker_hold_q <= 1'b0;
            end
            if (line_advance_q) begin
                flush_seen_q <= 1'b0;
            end else if (flush_done) begin
                flush_seen_q <= 1'b1;
            end
            line_advance_q <= flush_finished && !line_advance_q && !output_busy && scrub_done;
        end
    end

    assign line_advance = line_advance_q;

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------
    logic st_ready_q;
    logic st_overflow_q;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            st_ready_q    <= 1'b0;
            st_overflow_q <= 1'b0;
        end else begin
            st_ready_q    <= clear_done && write_running;
            st_overflow_q <= drops != 8'd0;
        end
    end

    assign st_ready      = st_ready_q;
    assign st_overflow   = st_overflow_q;
    assign st_drops      = drops;
    assign st_flush      = marker_hold_q;
    assign st_early      = early_decision;
    assign st_unresolved = unresolved_sent;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------
    credit_in_range : assert property (
        @(posedge clk_core) credit_q <= 5'(FIFO_DEPTH)
    ) else $error("output FIFO credit out of range");

    record_decision_claimed : assert property (
        @(posedge clk_core) decision_valid && decision_kind != 2'b10 |-> claim_q[OUT0]
    ) else $error("a record's decision left DEC out of its slot");

    flush_decision_with_room : assert property (
        @(posedge clk_core) flush_claim |-> credit_q != 5'd0
    ) else $error("a flush decision was issued without room");

    push_claimed : assert property (
        @(posedge clk_core) point_push |-> claim_q[CLAIMS-1]
    ) else $error("a point was pushed without a claim");

endmodule
