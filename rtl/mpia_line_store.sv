// ======================================================================
// mpia_line_store.sv : three scan lines in twelve SRAM banks
// ======================================================================

module mpia_line_store (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Neighbor lookup, presented at IN1
    input  logic             lookup_valid,
    input  logic [1:0]       lookup_channel,
    input  logic [8:0]       lookup_bin,

    // Neighbor words at SC0
    output logic [7:0][31:0] neighbor_word,
    output logic [7:0]       neighbor_present,

    // Point write from the output stage
    input  logic             write_valid,
    input  logic [1:0]       write_channel,
    input  logic [8:0]       write_bin,
    input  logic [31:0]      write_word,

    // Line control
    input  logic             line_advance,
    output logic [1:0]       line_tag,
    output logic             clear_done,
    output logic             scrub_done
);

    // ------------------------------------------------------------------
    // Line slots and tag
    // ------------------------------------------------------------------
    logic [1:0] write_slot_q;
    logic [1:0] near_slot;
    logic [1:0] far_slot;
    logic [1:0] tag_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot_q <= 2'd0;
            tag_q        <= 2'd0;
        end else if (line_advance) begin
            write_slot_q <= (write_slot_q == 2'd2) ? 2'd0 : write_slot_q + 2'd1;
            tag_q        <= tag_q + 2'd1;
        end
    end

    function automatic logic [31:0] slot_word(input logic [1:0] slot,
                                              input logic [31:0] word0,
                                              input logic [31:0] word1,
                                              input logic [31:0] word2);
        case (slot)
            2'd1:    return word1;
            2'd2:    return word2;
            default: return word0;
        endcase
    endfunction

    assign near_slot = (write_slot_q == 2'd0) ? 2'd2 : write_slot_q - 2'd1;
    assign far_slot  = (write_slot_q == 2'd2) ? 2'd0 : write_slot_q + 2'd1;
    assign line_tag  = tag_q;

    // ------------------------------------------------------------------
    // Clear after reset
    // ------------------------------------------------------------------
    logic [8:0] clear_address_q;
    logic       clear_done_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_address_q <= 9'd0;
            clear_done_q    <= 1'b0;
        end else if (!clear_done_q) begin
            clear_address_q <= clear_address_q + 9'd1;
            if (clear_address_q == 9'd511) begin
                clear_done_q <= 1'b1;
            end
        end
    end

    assign clear_done = clear_done_q;

    // ------------------------------------------------------------------
    // Lookup addresses
    // ------------------------------------------------------------------
    // Bins b-1 to b+2 fall in the four banks once each. A bank below the
    // bank of b-1 holds the next word of bins.
    logic [8:0]       first_bin;
    logic [6:0]       low_address;
    logic [6:0]       high_address;
    logic [3:0]       high_bank;
    logic [3:0][8:0]  lookup_address;

    assign first_bin    = lookup_bin - 9'd1;
    assign low_address  = first_bin[8:2];
    assign high_address = low_address + 7'd1;
    assign high_bank    = (4'b0001 << first_bin[1:0]) - 4'b0001;

    for (genvar bank = 0; bank < 4; bank++) begin : g_lookup_address
        assign lookup_address[bank] = {lookup_channel,
                                       high_bank[bank] ? high_address : low_address};
    end

    // Word order and bin range, carried to SC0
    logic [1:0][1:0] rotation_q;
    logic [1:0][1:0] near_slot_q;
    logic [1:0][1:0] far_slot_q;
    logic [1:0][3:0] present_q;
    logic [3:0]      present;

    assign present = {lookup_bin <= 9'd509, lookup_bin != 9'd511, 1'b1, lookup_bin != 9'd0};

    always_ff @(posedge clk) begin
        rotation_q  <= {rotation_q[0], first_bin[1:0]};
        near_slot_q <= {near_slot_q[0], near_slot};
        far_slot_q  <= {far_slot_q[0], far_slot};
        present_q   <= {present_q[0], present};
    end

    // ------------------------------------------------------------------
    // Write-slot port of each bank: output write, then scrubber
    // ------------------------------------------------------------------
    logic [31:0] read_data [3][4];
    logic [3:0]  port_enable;
    logic [3:0]  port_write;
    logic [8:0]  port_address [4];
    logic [31:0] port_data [4];
    logic [3:0]  bank_scrub_done;

    for (genvar bank = 0; bank < 4; bank++) begin : g_scrub
        logic        output_write;
        logic [8:0]  output_address;
        logic [1:0]  slot_tag;
        logic [5:0]  slot_confidence;
        logic        stale;

        logic [9:0]  scan_address_q;
        logic        flight1_valid_q;
        logic        flight1_cancel_q;
        logic [8:0]  flight1_address_q;
        logic        flight2_valid_q;
        logic        flight2_cancel_q;
        logic [8:0]  flight2_address_q;
        logic [1:0]  queue_valid_q;
        logic [8:0]  queue_address_q [2];

        logic        result_rewrite;
        logic        rewrite_queued;
        logic        rewrite_result;
        logic        scrub_read;
        logic        enqueue;
        logic [1:0]  keep;
        logic [1:0]  queue_valid_next;
        logic [8:0]  queue_address_next [2];

        assign output_write   = write_valid && write_bin[1:0] == bank[1:0];
        assign output_address = {write_channel, write_bin[8:2]};
        assign {slot_tag, slot_confidence} = 8'(slot_word(write_slot_q, read_data[0][bank],
                                                         read_data[1][bank], read_data[2][bank]) >> 24);
        assign stale           = slot_confidence != 6'd0 && slot_tag != tag_q;

        // A read result is rewritten only if no output write to its word came
        // after the read, this cycle included
        assign result_rewrite = flight2_valid_q && !flight2_cancel_q && stale
                             && !(output_write && output_address == flight2_address_q);

        assign rewrite_queued = !output_write && queue_valid_q[0];
        assign rewrite_result = !output_write && !queue_valid_q[0] && result_rewrite;
        assign enqueue        = result_rewrite && !rewrite_result;
        assign scrub_read     = clear_done_q && !output_write && !queue_valid_q[0]
                             && !result_rewrite && !scan_address_q[9];

        // Queue: cancel on output writes, retire the head, append the result
        always_comb begin
            int count;
            if (output_write) begin
                keep[0] = queue_valid_q[0] && queue_address_q[0] != output_address;
                keep[1] = queue_valid_q[1] && queue_address_q[1] != output_address;
            end else begin
                keep[0] = 1'b0;
                keep[1] = queue_valid_q[1];
            end
            count                 = 0;
            queue_valid_next      = 2'b00;
            queue_address_next[0] = queue_address_q[0];
            queue_address_next[1] = queue_address_q[1];
            for (int entry = 0; entry < 2; entry++) begin
                if (keep[entry]) begin
                    queue_valid_next[count[0]]   = 1'b1;
                    queue_address_next[count[0]] = queue_address_q[entry];
                    count                        = count + 1;
                end
            end
            if (enqueue) begin
                queue_valid_next[count[0]]   = 1'b1;
                queue_address_next[count[0]] = flight2_address_q;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                scan_address_q   <= 10'd0;
                flight1_valid_q  <= 1'b0;
                flight1_cancel_q <= 1'b0;
                flight2_valid_q  <= 1'b0;
                flight2_cancel_q <= 1'b0;
                queue_valid_q    <= 2'b00;
            end else if (line_advance) begin
                scan_address_q   <= 10'd0;
                flight1_valid_q  <= 1'b0;
                flight2_valid_q  <= 1'b0;
                queue_valid_q    <= 2'b00;
            end else begin
                if (scrub_read) begin
                    scan_address_q <= scan_address_q + 10'd1;
                end
                flight1_valid_q  <= scrub_read;
                flight1_cancel_q <= 1'b0;
                flight2_valid_q  <= flight1_valid_q;
                flight2_cancel_q <= flight1_cancel_q
                                 || (output_write && output_address == flight1_address_q);
                queue_valid_q    <= queue_valid_next;
            end
        end

        always_ff @(posedge clk) begin
            flight1_address_q <= scan_address_q[8:0];
            flight2_address_q <= flight1_address_q;
        end

        // The queued addresses move only when an entry is enqueued or the
        // second moves to the head
        logic queue_load;
        logic queue_clock;

        assign queue_load = enqueue || (keep[1] && !keep[0]);

        mpia_clock_gate u_queue_gate (
            .clk         (clk),
            .enable      (queue_load),
            .test_enable (scan_en),
            .gated_clk   (queue_clock)
        );

        always_ff @(posedge queue_clock) begin
            queue_address_q[0] <= queue_address_next[0];
            queue_address_q[1] <= queue_address_next[1];
        end

        always_comb begin
            port_enable[bank]  = output_write || rewrite_queued || rewrite_result || scrub_read;
            port_write[bank]   = output_write || rewrite_queued || rewrite_result;
            port_address[bank] = scan_address_q[8:0];
            port_data[bank]    = 32'd0;
            if (output_write) begin
                port_address[bank] = output_address;
                port_data[bank]    = write_word;
            end else if (rewrite_queued) begin
                port_address[bank] = queue_address_q[0];
            end else if (rewrite_result) begin
                port_address[bank] = flight2_address_q;
            end
        end

        assign bank_scrub_done[bank] = scan_address_q[9] && !flight1_valid_q && !flight2_valid_q
                                    && queue_valid_q == 2'b00;

        queue_room : assert property (
            @(posedge clk) enqueue |-> !(keep[0] && keep[1])
        ) else $error("scrub queue of bank %0d overflowed", bank);
    end

    assign scrub_done = clear_done_q && &bank_scrub_done;

    // ------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
        for (genvar bank = 0; bank < 4; bank++) begin : g_bank
            logic        enable;
            logic        write;
            logic [8:0]  address;
            logic [31:0] data;

            always_comb begin
                if (!clear_done_q) begin
                    enable  = 1'b1;
                    write   = 1'b1;
                    address = clear_address_q;
                    data    = 32'd0;
                end else if (write_slot_q == slot[1:0]) begin
                    enable  = port_enable[bank];
                    write   = port_write[bank];
                    address = port_address[bank];
                    data    = port_data[bank];
                end else begin
                    enable  = lookup_valid;
                    write   = 1'b0;
                    address = lookup_address[bank];
                    data    = 32'd0;
                end
            end

            mpia_sram_sp u_ram (
                .clk        (clk),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (data),
                .read_data  (read_data[slot][bank])
            );
        end
    end

    // ------------------------------------------------------------------
    // Neighbor words from the read slots' output registers
    // ------------------------------------------------------------------
    for (genvar position = 0; position < 4; position++) begin : g_neighbor
        logic [1:0] bank;

        assign bank                       = rotation_q[1] + position[1:0];
        assign neighbor_word[position]    = slot_word(near_slot_q[1], read_data[0][bank],
                                                      read_data[1][bank], read_data[2][bank]);
        assign neighbor_word[position+4]  = slot_word(far_slot_q[1], read_data[0][bank],
                                                      read_data[1][bank], read_data[2][bank]);
        assign neighbor_present[position]   = present_q[1][position];
        assign neighbor_present[position+4] = present_q[1][position];
    end

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------
    no_access_in_clear : assert property (
        @(posedge clk) !clear_done_q |-> !lookup_valid && !write_valid
    ) else $error("line store accessed during the clear");

endmodule
