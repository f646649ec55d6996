// Lane clock dividers and resets
module lane_clocks (
    input  logic       clk_fast,
    input  logic       rst_n,
    input  logic       frame_sync,
    input  logic       test_mode,
    output logic       clk_div2,
    output logic       clk_div4,
    output logic [1:0] phase,
    output logic       div2_first,
    output logic       div4_first,
    output logic       fast_rst_n,
    output logic       div2_rst_n,
    output logic       div4_rst_n,
    output logic       div4_aligned,
    output logic       div4_realign
);

    logic        rst_q;
    logic        frame_sync_q;
    logic [15:0] stretch_q;
    logic        divider_clear;
    logic [1:0]  phase_q;
    logic [1:0]  hold_q;
    logic        div2_q;
    logic        div4_q;
    logic        first2_q;
    logic        first4_q;
    logic        aligned_q;
    logic        realign_pending_q;
    logic        sync_taken_q;
    logic        launch_load;
    logic        aligned_launch_q;
    logic        realign_launch_q;
    logic        div4_rst_launch_q;
    logic        div2_rst_launch_q;
    logic        div2_rst_capture_q;
    logic        div4_rst_capture_q;
    logic        aligned_capture_q;
    logic        realign_capture_q;
    logic [1:0]  hold_needed;
    logic        advance;
    logic [1:0]  phase_next;
    logic        div2_next;
    logic        div4_next;
    logic        div2_divided;
    logic        div4_divided;

    // Register the port inputs
    always_ff @(posedge clk_fast) begin
        rst_q <= rst_n;
        frame_sync_q <= frame_sync;
    end

    // Stretch the reset over 16 cycles after release
    always_ff @(posedge clk_fast) begin
        if (!rst_q) begin
            stretch_q <= '0;
        end else begin
            stretch_q <= {stretch_q[14:0], 1'b1};
        end
    end

    // The dividers are cleared once, in the first cycle after release, and are left running
    // when the reset asserts so that no divided period is cut short in mid-traffic.
    assign divider_clear = stretch_q[0] & ~stretch_q[1];

    // Work out the phase step
    assign hold_needed = phase_q + 2'd1;

    always_comb begin
        advance = 1'b1;
        if (frame_sync_q) begin
            advance = (hold_needed == 2'd0);
        end else if (hold_q != 2'd0) begin
            advance = 1'b0;
        end
    end

    assign phase_next = advance ? phase_q + 2'd1 : phase_q;
    assign div2_next = ~phase_next[0];
    assign div4_next = ~phase_next[1];

    // Step the phase counter and the divider flops together
    always_ff @(posedge clk_fast) begin
        if (divider_clear) begin
            phase_q <= 2'd0;
            hold_q <= 2'd0;
            div2_q <= 1'b1;
            div4_q <= 1'b1;
            first2_q <= 1'b1;
            first4_q <= 1'b1;
        end else begin
            phase_q <= phase_next;
            div2_q <= div2_next;
            div4_q <= div4_next;
            first2_q <= ~div2_q & div2_next;
            first4_q <= ~div4_q & div4_next;
            if (frame_sync_q) begin
                hold_q <= (hold_needed == 2'd0) ? 2'd0 : hold_needed - 2'd1;
            end else if (hold_q != 2'd0) begin
                hold_q <= hold_q - 2'd1;
            end
        end
    end

    // Track alignment and out-of-phase frame syncs
    always_ff @(posedge clk_fast) begin
        if (!stretch_q[0] || divider_clear) begin
            aligned_q <= 1'b0;
        end else if (frame_sync_q) begin
            aligned_q <= 1'b1;
        end
    end

    // A realignment is launched once, so that the clk_div4 side sees it for one period
    always_ff @(posedge clk_fast) begin
        if (!rst_q) begin
            realign_pending_q <= 1'b0;
        end else if (frame_sync_q && hold_needed != 2'd0) begin
            realign_pending_q <= 1'b1;
        end else if (launch_load) begin
            realign_pending_q <= 1'b0;
        end
    end

    // Launch toward the divided domains at the end of the first cycle of their period, and in
    // the cycle after a frame sync has been taken, so that its flags reach the clk_div4 side at
    // the first phase-0 edge after it. Neither is an edge on which the other side captures: a
    // frame sync in phase is taken at a phase-0 edge, and one out of phase starts a hold that
    // ends four edges later.
    always_ff @(posedge clk_fast) begin
        sync_taken_q <= frame_sync_q;
    end

    assign launch_load = first4_q | sync_taken_q;

    always_ff @(posedge clk_fast) begin
        if (launch_load) begin
            aligned_launch_q <= aligned_q;
            realign_launch_q <= realign_pending_q;
            div4_rst_launch_q <= stretch_q[15];
        end
    end

    always_ff @(posedge clk_fast) begin
        if (first2_q) begin
            div2_rst_launch_q <= stretch_q[15];
        end
    end

    // Bypass the dividers in test mode
    cpd_clock_mux u_div2_mux (
        .clk_functional (div2_q),
        .clk_bypass     (clk_fast),
        .select_bypass  (test_mode),
        .clk_out        (div2_divided)
    );

    cpd_clock_mux u_div4_mux (
        .clk_functional (div4_q),
        .clk_bypass     (clk_fast),
        .select_bypass  (test_mode),
        .clk_out        (div4_divided)
    );

    cpd_clock_buffer u_div2_root (
        .clk_in  (div2_divided),
        .clk_out (clk_div2)
    );

    cpd_clock_buffer u_div4_root (
        .clk_in  (div4_divided),
        .clk_out (clk_div4)
    );

    // Capture in the divided domains
    always_ff @(posedge clk_div2) begin
        div2_rst_capture_q <= div2_rst_launch_q;
    end

    always_ff @(posedge clk_div4) begin
        div4_rst_capture_q <= div4_rst_launch_q;
        aligned_capture_q <= aligned_launch_q;
        realign_capture_q <= realign_launch_q;
    end

    assign phase = phase_q;
    assign div2_first = first2_q;
    assign div4_first = first4_q;
    // The clk_fast domain follows the port reset directly, so that a configuration write in
    // the first cycle after rst_n rises is taken. Only the divided domains wait for the stretch.
    assign fast_rst_n = rst_q;
    assign div2_rst_n = div2_rst_capture_q;
    assign div4_rst_n = div4_rst_capture_q;
    assign div4_aligned = aligned_capture_q;
    assign div4_realign = realign_capture_q;

    // Check that the phase counter and the divided clocks agree. The arming register starts at
    // zero because every other register starts at random.
    logic cleared_q = 1'b0;

    always_ff @(posedge clk_fast) begin
        if (divider_clear) begin
            cleared_q <= 1'b1;
        end
    end

    phase_matches_dividers: assert property (
        @(posedge clk_fast) disable iff (cleared_q !== 1'b1)
        (div2_q == ~phase_q[0]) && (div4_q == ~phase_q[1])
    );

    divided_clocks_follow_phase: assert property (
        @(posedge clk_fast) disable iff (cleared_q !== 1'b1 || test_mode)
        (clk_div2 == div2_q) && (clk_div4 == div4_q)
    );

    launch_never_at_capture: assert property (
        @(posedge clk_fast) disable iff (cleared_q !== 1'b1 || divider_clear)
        launch_load |-> !(~div4_q & div4_next)
    );

    phase_never_skips: assert property (
        @(posedge clk_fast) disable iff (cleared_q !== 1'b1 || divider_clear)
        (phase_next == phase_q) || (phase_next == phase_q + 2'd1)
    );

endmodule
