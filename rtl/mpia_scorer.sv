// =====================================================================
// mpia_scorer.sv : neighbor, transition and combined zone costs
// =====================================================================

module mpia_scorer #(
  parameter int ZONES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        line_advance,

  // Slot from the input unit, neighbors from the line store
  input  logic                        slot_valid,
  input  logic [1:0]                  slot_type,
  input  logic [1:0]                  slot_channel,
  input  logic [3:0]                  slot_config_address,
  input  logic [15:0]                 slot_config_value,
  input  logic [5:0]                  slot_pointer,
  input  logic [5:0]                  slot_sequence,
  input  logic [3:0]                  slot_base,
  input  logic [ZONES*20-1:0]         hyp_coarse,
  input  logic [ZONES-1:0]            hyp_valid,
  input  logic [8*32-1:0]             neighbor_word,
  input  logic [7:0]                  neighbor_present,

  // Slot and cost matrix to the add-compare-select unit
  output logic                        scored_valid,
  output logic [1:0]                  scored_type,
  output logic [1:0]                  scored_channel,
  output logic [5:0]                  scored_pointer,
  output logic [5:0]                  scored_sequence,
  output logic [3:0]                  scored_base,
  output logic [ZONES*ZONES*10-1:0]   cost
);

  localparam int CHANNELS  = 4;
  localparam int NEIGHBORS = 8;

  localparam logic [1:0] TYPE_ECHO   = 2'b01;
  localparam logic [1:0] TYPE_MARKER = 2'b10;
  localparam logic [1:0] TYPE_CONFIG = 2'b11;

  localparam logic [3:0] ADDRESS_W_NEAR  = 4'd1;
  localparam logic [3:0] ADDRESS_W_FAR   = 4'd2;
  localparam logic [3:0] ADDRESS_W_PREV  = 4'd3;
  localparam logic [3:0] ADDRESS_PENALTY = 4'd4;

  // Distance of two coarse ranges, saturated at 63. A negative difference
  // is within range when its upper bits are all ones and its low bits are
  // not all zero, so one subtraction serves both signs.
  function automatic logic [5:0] distance(input logic [19:0] left, input logic [19:0] right);
    logic [20:0] difference;
    difference = {1'b0, left} - {1'b0, right};
    if (difference[20]) begin
      return ((&difference[19:6]) && (difference[5:0] != 6'd0)) ? 6'd0 - difference[5:0] : 6'd63;
    end
    return (difference[19:6] == 14'd0) ? difference[5:0] : 6'd63;
  endfunction

  logic [NEIGHBORS-1:0][31:0] slot_neighbor;

  assign slot_neighbor = neighbor_word;

  // Tag and zone of a neighbor word and the upper value bits are not scored
  logic unused_inputs;

  always_comb begin
    unused_inputs = ^slot_config_value[15:8];
    for (int w = 0; w < NEIGHBORS; w++) begin
      unused_inputs = unused_inputs ^ (^slot_neighbor[w][31:30]) ^ (^slot_neighbor[w][23:20]);
    end
  end

  // ===================================================================
  // BUS registers at the scorer
  // ===================================================================

  // The neighbor words come from macros at the north and south edges of
  // the block, and the scorer sits in the middle. The slot and both buses
  // are registered here, so that the wire from a corner macro does not
  // share a cycle with the distance logic.
  logic                       bus_valid;
  logic [1:0]                 bus_type;
  logic [1:0]                 bus_channel;
  logic [5:0]                 bus_pointer;
  logic [5:0]                 bus_sequence;
  logic [3:0]                 bus_base;
  logic [3:0]                 bus_config_address;
  logic [15:0]                bus_config_value;
  logic [ZONES-1:0][19:0]     bus_hypothesis;
  logic [ZONES-1:0]           bus_hypothesis_valid;
  logic [NEIGHBORS-1:0][19:0] bus_range;
  logic [NEIGHBORS-1:0]       bus_occupied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid   <= 1'b0;
      bus_type    <= 2'd0;
      bus_channel <= 2'd0;
    end else begin
      bus_valid   <= slot_valid;
      bus_type    <= slot_type;
      bus_channel <= slot_channel;
    end
  end

  always_ff @(posedge clk) begin
    bus_pointer          <= slot_pointer;
    bus_sequence         <= slot_sequence;
    bus_base             <= slot_base;
    bus_config_address   <= slot_config_address;
    bus_config_value     <= slot_config_value;
    bus_hypothesis       <= hyp_coarse;
    bus_hypothesis_valid <= hyp_valid;
    for (int w = 0; w < NEIGHBORS; w++) begin
      bus_range[w]    <= slot_neighbor[w][19:0];
      bus_occupied[w] <= neighbor_present[w] && (slot_neighbor[w][29:24] != 6'd0);
    end
  end

  // ===================================================================
  // SC0 neighbor distances
  // ===================================================================

  logic [NEIGHBORS-1:0] neighbor_empty;
  logic [ZONES-1:0][NEIGHBORS-1:0][5:0] neighbor_distance;

  always_comb begin
    for (int w = 0; w < NEIGHBORS; w++) begin
      neighbor_empty[w] = !bus_occupied[w];
    end
    for (int z = 0; z < ZONES; z++) begin
      for (int w = 0; w < NEIGHBORS; w++) begin
        neighbor_distance[z][w] = neighbor_empty[w] ? 6'd0 : distance(bus_hypothesis[z], bus_range[w]);
      end
    end
  end

  logic                   sc1_valid;
  logic [1:0]             sc1_type;
  logic [1:0]             sc1_channel;
  logic [5:0]             sc1_pointer;
  logic [5:0]             sc1_sequence;
  logic [3:0]             sc1_base;
  logic [3:0]             sc1_config_address;
  logic [7:0]             sc1_config_value;
  logic [ZONES-1:0][19:0] sc1_hypothesis;
  logic [ZONES-1:0]       sc1_hypothesis_valid;
  logic [ZONES-1:0][NEIGHBORS-1:0][5:0] sc1_neighbor_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc1_valid   <= 1'b0;
      sc1_type    <= 2'd0;
      sc1_channel <= 2'd0;
    end else begin
      sc1_valid   <= bus_valid;
      sc1_type    <= bus_type;
      sc1_channel <= bus_channel;
    end
  end

  always_ff @(posedge clk) begin
    sc1_pointer           <= bus_pointer;
    sc1_sequence          <= bus_sequence;
    sc1_base              <= bus_base;
    sc1_config_address    <= bus_config_address;
    sc1_config_value      <= bus_config_value[7:0];
    sc1_hypothesis        <= bus_hypothesis;
    sc1_hypothesis_valid  <= bus_hypothesis_valid;
    sc1_neighbor_distance <= neighbor_distance;
  end

  // ===================================================================
  // SC1 branch costs and previous-echo distances
  // ===================================================================

  logic sc1_echo;
  logic sc1_marker;
  logic sc1_config;

  assign sc1_echo   = sc1_valid && (sc1_type == TYPE_ECHO);
  assign sc1_marker = sc1_valid && (sc1_type == TYPE_MARKER);
  assign sc1_config = sc1_valid && (sc1_type == TYPE_CONFIG);

  // Neighbor weights
  logic [3:0] weight_near;
  logic [3:0] weight_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_near <= 4'd4;
      weight_far  <= 4'd2;
    end else if (sc1_config) begin
      if (sc1_config_address == ADDRESS_W_NEAR) begin
        weight_near <= sc1_config_value[3:0];
      end
      if (sc1_config_address == ADDRESS_W_FAR) begin
        weight_far <= sc1_config_value[3:0];
      end
    end
  end

  // Branch cost per zone
  logic [7:0]  near_sum     [ZONES];
  logic [7:0]  far_sum      [ZONES];
  logic [12:0] weighted_sum [ZONES];
  logic [8:0]  branch_cost  [ZONES];

  always_comb begin
    for (int z = 0; z < ZONES; z++) begin
      near_sum[z] = 8'(sc1_neighbor_distance[z][0]) + 8'(sc1_neighbor_distance[z][1])
                  + 8'(sc1_neighbor_distance[z][2]) + 8'(sc1_neighbor_distance[z][3]);
      far_sum[z]  = 8'(sc1_neighbor_distance[z][4]) + 8'(sc1_neighbor_distance[z][5])
                  + 8'(sc1_neighbor_distance[z][6]) + 8'(sc1_neighbor_distance[z][7]);
      weighted_sum[z] = 13'(near_sum[z]) * 13'(weight_near) + 13'(far_sum[z]) * 13'(weight_far);
      if (!sc1_hypothesis_valid[z] || (weighted_sum[z][12:11] != 2'd0)) begin
        branch_cost[z] = 9'd511;
      end else begin
        branch_cost[z] = weighted_sum[z][10:2];
      end
    end
  end

  // Previous echo of each channel, kept on a clock gated by channel
  logic [ZONES-1:0][19:0] previous_hypothesis [CHANNELS];
  logic [ZONES-1:0]       previous_valid      [CHANNELS];
  logic [CHANNELS-1:0]    previous_exists;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                   store_enable;
    logic                   store_clock;
    logic                   exists_q;
    logic [ZONES-1:0][19:0] hypothesis_q;
    logic [ZONES-1:0]       valid_q;

    assign store_enable = sc1_marker || (sc1_echo && (sc1_channel == 2'(c)));

    mpia_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_enable),
      .test_enable (test_enable),
      .gated_clk   (store_clock)
    );

    // A marker forgets the previous echo of every channel
    always_ff @(posedge store_clock or negedge rst_n) begin
      if (!rst_n) begin
        exists_q <= 1'b0;
      end else begin
        exists_q <= sc1_echo;
      end
    end

    always_ff @(posedge store_clock) begin
      hypothesis_q <= sc1_hypothesis;
      valid_q      <= sc1_hypothesis_valid;
    end

    assign previous_hypothesis[c] = hypothesis_q;
    assign previous_valid[c]      = valid_q;
    assign previous_exists[c]     = exists_q;
  end

  // Distances to the previous echo, read and written in this stage so that
  // an echo directly behind another of its channel sees that echo
  logic [ZONES-1:0][19:0] previous_selected;
  logic [ZONES-1:0]       previous_usable;
  logic [5:0]             transition_distance [ZONES][ZONES];

  assign previous_selected = previous_hypothesis[sc1_channel];
  assign previous_usable   = previous_exists[sc1_channel] ? previous_valid[sc1_channel] : '0;

  always_comb begin
    for (int i = 0; i < ZONES; i++) begin
      for (int j = 0; j < ZONES; j++) begin
        transition_distance[i][j] = distance(sc1_hypothesis[j], previous_selected[i]);
      end
    end
  end

  logic             sc2_valid;
  logic [1:0]       sc2_type;
  logic [1:0]       sc2_channel;
  logic [5:0]       sc2_pointer;
  logic [5:0]       sc2_sequence;
  logic [3:0]       sc2_base;
  logic [3:0]       sc2_config_address;
  logic [7:0]       sc2_config_value;
  logic [8:0]       sc2_branch_cost [ZONES];
  logic [ZONES-1:0] sc2_hypothesis_valid;
  logic [ZONES-1:0] sc2_previous_usable;
  logic [5:0]       sc2_transition_distance [ZONES][ZONES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc2_valid   <= 1'b0;
      sc2_type    <= 2'd0;
      sc2_channel <= 2'd0;
    end else begin
      sc2_valid   <= sc1_valid;
      sc2_type    <= sc1_type;
      sc2_channel <= sc1_channel;
    end
  end

  always_ff @(posedge clk) begin
    sc2_pointer             <= sc1_pointer;
    sc2_sequence            <= sc1_sequence;
    sc2_base                <= sc1_base;
    sc2_config_address      <= sc1_config_address;
    sc2_config_value        <= sc1_config_value;
    sc2_branch_cost         <= branch_cost;
    sc2_hypothesis_valid    <= sc1_hypothesis_valid;
    sc2_previous_usable     <= previous_usable;
    sc2_transition_distance <= transition_distance;
  end

  // ===================================================================
  // SC2 transition and combined costs
  // ===================================================================

  logic sc2_config;

  assign sc2_config = sc2_valid && (sc2_type == TYPE_CONFIG);

  // Transition weight and zone-change penalty
  logic [3:0] weight_previous;
  logic [7:0] penalty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_previous <= 4'd2;
      penalty         <= 8'd24;
    end else if (sc2_config) begin
      if (sc2_config_address == ADDRESS_W_PREV) begin
        weight_previous <= sc2_config_value[3:0];
      end
      if (sc2_config_address == ADDRESS_PENALTY) begin
        penalty <= sc2_config_value;
      end
    end
  end

  // Combined cost, source zone i to destination zone j
  logic [9:0]                        weighted_transition [ZONES][ZONES];
  logic [7:0]                        transition_cost     [ZONES][ZONES];
  logic [7:0]                        change_cost         [ZONES][ZONES];
  logic [10:0]                       total_cost          [ZONES][ZONES];
  logic [ZONES-1:0][ZONES-1:0][9:0] combined_cost;

  always_comb begin
    for (int i = 0; i < ZONES; i++) begin
      for (int j = 0; j < ZONES; j++) begin
        weighted_transition[i][j] = 10'(sc2_transition_distance[i][j]) * 10'(weight_previous);
        if (sc2_previous_usable[i] && sc2_hypothesis_valid[j]) begin
          transition_cost[i][j] = weighted_transition[i][j][9:2];
        end else begin
          transition_cost[i][j] = 8'd0;
        end
        change_cost[i][j] = (i != j) ? penalty : 8'd0;
        total_cost[i][j]  = 11'(sc2_branch_cost[j]) + 11'(transition_cost[i][j]) + 11'(change_cost[i][j]);
        combined_cost[i][j] = total_cost[i][j][10] ? 10'd1023 : total_cost[i][j][9:0];
      end
    end
  end

  // ===================================================================
  // Outputs
  // ===================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scored_valid   <= 1'b0;
      scored_type    <= 2'd0;
      scored_channel <= 2'd0;
    end else begin
      scored_valid   <= sc2_valid;
      scored_type    <= sc2_type;
      scored_channel <= sc2_channel;
    end
  end

  always_ff @(posedge clk) begin
    scored_pointer  <= sc2_pointer;
    scored_sequence <= sc2_sequence;
    scored_base     <= sc2_base;
    cost            <= combined_cost;
  end

  // ===================================================================
  // Assertions
  // ===================================================================

  // Records behind a marker are held at the input until the line advances
  logic line_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_held <= 1'b0;
    end else if (line_advance) begin
      line_held <= 1'b0;
    end else if (bus_valid && (bus_type == TYPE_MARKER)) begin
      line_held <= 1'b1;
    end
  end

  // Case equality lets a check pass on the unknown state before reset
  held_line_has_no_record : assert property (@(posedge clk) (line_held && bus_valid) !== 1'b1);

endmodule
