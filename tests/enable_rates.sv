// ======================================================================
// enable_rates.sv : clock gate and load enable rates of a run
// ======================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------
// One register group with a load condition and no gate
// ----------------------------------------------------------------------
// The value is sampled at every edge in the window, so a change behind an
// edge whose condition was low shows that the condition given here is not
// the one that loads the group.
module enable_rates_group #(
    parameter string NAME  = "",
    parameter string KIND  = "LOAD",
    parameter int    FLOPS = 1
) (
    input logic             clock,
    input logic             load,
    input logic [FLOPS-1:0] value
);

    longint           edges;
    longint           loads;
    longint           changes;
    longint           unloaded_changes;
    logic             last_load;
    logic [FLOPS-1:0] last_value;
    bit               sampled;

    initial begin
        edges            = 0;
        loads            = 0;
        changes          = 0;
        unloaded_changes = 0;
        sampled          = 1'b0;
    end

    always @(posedge clock) begin
        if (enable_rates.in_window()) begin
            if (sampled && value !== last_value) begin
                changes++;
                if (last_load !== 1'b1)
                    unloaded_changes++;
            end
            edges++;
            if (load === 1'b1)
                loads++;
            last_load  = load;
            last_value = value;
            sampled    = 1'b1;
        end
    end

    function automatic void report();
        real rate;
        rate = (edges == 0) ? 0.0 : real'(loads) / real'(edges);
        $display("%s %s %0d %0d %0d %0.6f", KIND, NAME, FLOPS, edges, loads, rate);
        if (edges == 0)
            $error("enable_rates: %s saw no clock edge in the window", NAME);
        if (unloaded_changes != 0)
            $error("enable_rates: %s changed at %0d of %0d edges whose condition was low",
                   NAME, unloaded_changes, changes);
    endfunction

endmodule

// ----------------------------------------------------------------------
// Monitor beside the testbench
// ----------------------------------------------------------------------
module enable_rates;

    real from_ns;
    real to_ns;

    initial begin
        if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns))
            $fatal(1, "enable_rates: +from_ns= and +to_ns= are required");
        if (to_ns <= from_ns)
            $fatal(1, "enable_rates: window %0.1f to %0.1f ns is empty", from_ns, to_ns);
    end

    function automatic bit in_window();
        return $realtime >= from_ns && $realtime < to_ns;
    endfunction

    // ------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------
    // The three lists come from the same dump, with the gate's clock,
    // enable and output pins. The enable is read in the process woken by
    // the clock edge, before the registers that drive it take their new
    // values. The output's rising edges must agree with that count.
    if (1) begin : gates
        `include "gate_clocks.svh"

        if (1) begin : enable_pins
            `include "gate_enables.svh"
        end

        if (1) begin : output_pins
            `include "gate_outputs.svh"
        end

        longint edges   [GATES];
        longint enabled [GATES];
        longint pulses  [GATES];

        initial begin
            if (enable_pins.GATES != GATES || output_pins.GATES != GATES)
                $fatal(1, "enable_rates: %0d gate clocks, %0d enables and %0d outputs",
                       GATES, enable_pins.GATES, output_pins.GATES);
            for (int gate = 0; gate < GATES; gate++) begin
                if (enable_pins.GATE_NAME[gate] != GATE_NAME[gate] || output_pins.GATE_NAME[gate] != GATE_NAME[gate])
                    $fatal(1, "enable_rates: gate %0d is not %s in every list", gate, GATE_NAME[gate]);
                edges[gate]   = 0;
                enabled[gate] = 0;
                pulses[gate]  = 0;
            end
        end

        for (genvar gate = 0; gate < GATES; gate++) begin : g_count
            always @(posedge gate_clock[gate]) begin
                if (in_window()) begin
                    edges[gate]++;
                    if (enable_pins.gate_clock[gate] === 1'b1)
                        enabled[gate]++;
                end
            end

            always @(posedge output_pins.gate_clock[gate]) begin
                if (in_window())
                    pulses[gate]++;
            end
        end

        function automatic void report();
            int counted;
            counted = 0;
            for (int gate = 0; gate < GATES; gate++) begin
                $display("ENABLE %s %0d %0d %0.6f", GATE_NAME[gate], edges[gate], enabled[gate],
                         (edges[gate] == 0) ? 0.0 : real'(enabled[gate]) / real'(edges[gate]));
                if (edges[gate] == 0)
                    $error("enable_rates: gate %s saw no clock edge in the window", GATE_NAME[gate]);
                else
                    counted++;
                if (pulses[gate] != enabled[gate])
                    $error("enable_rates: gate %s passed %0d edges but had its enable high at %0d",
                           GATE_NAME[gate], pulses[gate], enabled[gate]);
            end
            $display("GATES %0d of %0d counted", counted, GATES);
        endfunction
    end

    // ------------------------------------------------------------------
    // Register groups of 16 or more flip-flops with a load condition and
    // no gate (the drop count and the scrub queues have gates since their
    // rates were measured here)
    // ------------------------------------------------------------------
    // Decision registers, loaded by a decision
    enable_rates_group #(
        .NAME  ("u_acs.decision"),
        .FLOPS ($bits({mpia_tb.dut.u_acs.decision_kind, mpia_tb.dut.u_acs.decision_channel,
                       mpia_tb.dut.u_acs.decision_sequence, mpia_tb.dut.u_acs.decision_pointer,
                       mpia_tb.dut.u_acs.decision_base, mpia_tb.dut.u_acs.decision_zone,
                       mpia_tb.dut.u_acs.decision_confidence}))
    ) u_decision (
        .clock (mpia_tb.dut.u_acs.clk),
        .load  (mpia_tb.dut.u_acs.decide),
        .value ({mpia_tb.dut.u_acs.decision_kind, mpia_tb.dut.u_acs.decision_channel,
                 mpia_tb.dut.u_acs.decision_sequence, mpia_tb.dut.u_acs.decision_pointer,
                 mpia_tb.dut.u_acs.decision_base, mpia_tb.dut.u_acs.decision_zone,
                 mpia_tb.dut.u_acs.decision_confidence})
    );

    // The output FIFO head holds its word through a multiplexer rather than
    // an if. It loads when it is empty and a point is pushed, or when the
    // port takes the head and a stored entry or a pushed point follows.
    enable_rates_group #(
        .NAME  ("u_output.head_q"),
        .KIND  ("HOLD"),
        .FLOPS ($bits(mpia_tb.dut.u_output.head_q))
    ) u_head (
        .clock (mpia_tb.dut.u_output.clk),
        .load  ((!mpia_tb.dut.u_output.head_valid_q && mpia_tb.dut.u_output.point_push)
                || (mpia_tb.dut.u_output.point_read
                    && (!mpia_tb.dut.u_output.stored_empty || mpia_tb.dut.u_output.point_push))),
        .value (mpia_tb.dut.u_output.head_q)
    );

    // ------------------------------------------------------------------
    // Report at the end of the window
    // ------------------------------------------------------------------
    initial begin
        #0;
        #(to_ns);
        $display("WINDOW %0.1f %0.1f ns", from_ns, to_ns);
        gates.report();
        u_decision.report();
        u_head.report();
        $display("RATES DONE");
    end

endmodule
