// Top clock divider and resets
module top_clocks (
    input  logic        clk_fast,
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        apb_presetn,
    input  logic        test_mode,
    input  logic        fanout_rst_n,
    input  logic        fanout_frame_sync,
    input  logic [15:0] lane_phase,
    output logic        clk_div2,
    output logic        fast_rst_n,
    output logic        apb_rst_n,
    output logic        core_rst_n,
    output logic        core_rst_next_n,
    output logic        div2_rst_n,
    output logic        east_rst_n,
    output logic        div2_start,
    output logic        aligned,
    output logic        phase_error,
    output logic        hold_recent
);

    // The lanes sample a symbol's last beat exactly HOLD_WINDOW edges before its first east beat
    // leaves, unless a divider hold comes between and delays the beat
    localparam int HOLD_WINDOW = 102;

    logic        reset_in_q;
    logic        frame_sync_q;
    logic [15:0] reset_chain;
    logic        divider_clear;
    logic [1:0]  phase_q;
    logic [1:0]  phase_next;
    logic [1:0]  hold_q;
    logic [1:0]  hold_next;
    logic [1:0]  realign_holds;
    logic        div2_q;
    logic        div2_start_q;
    logic        div2_muxed;
    logic        div2_rst_launch_q;
    logic        div2_rst_capture_q;
    logic        aligned_q;
    logic        compare_q;
    logic [1:0]  phase_seen_q;
    logic [15:0] lane_phase_q;
    logic        lane_mismatch;
    logic        phase_error_q;
    logic        holding;
    logic [6:0]  since_hold_q;
    logic        hold_recent_q;

    // Synchronize both resets
    cpd_reset_sync u_rst_sync (
        .clk         (clk_fast),
        .async_rst_n (rst_n),
        .sync_rst_n  (fast_rst_n)
    );

    cpd_reset_sync u_apb_rst_sync (
        .clk         (pclk),
        .async_rst_n (apb_presetn),
        .sync_rst_n  (apb_rst_n)
    );

    // Register the fanned-out reset and frame sync once, as every lane does at its ports
    always_ff @(posedge clk_fast) begin
        reset_in_q   <= fanout_rst_n;
        frame_sync_q <= fanout_frame_sync;
    end

    // Stretch the reset release over 16 cycles
    always_ff @(posedge clk_fast) begin
        if (!reset_in_q) begin
            reset_chain <= '0;
        end else begin
            reset_chain <= {reset_chain[14:0], 1'b1};
        end
    end

    assign divider_clear   = reset_chain[0] & ~reset_chain[1];
    assign core_rst_n      = reset_chain[15];

    // Give units that keep their own copy the value that core_rst_n takes at the next edge
    assign core_rst_next_n = reset_in_q & reset_chain[14];

    // Advance the phase, or hold it until it matches a frame sync
    assign realign_holds = phase_q + 2'd1;

    always_comb begin
        phase_next = phase_q + 2'd1;
        hold_next  = 2'd0;
        if (divider_clear) begin
            phase_next = 2'd0;
        end else if (frame_sync_q) begin
            if (realign_holds != 2'd0) begin
                phase_next = phase_q;
                hold_next  = realign_holds - 2'd1;
            end
        end else if (hold_q != 2'd0) begin
            phase_next = phase_q;
            hold_next  = hold_q - 2'd1;
        end
    end

    assign holding = ~divider_clear & (frame_sync_q ? (realign_holds != 2'd0) : (hold_q != 2'd0));

    // Count the edges since the last held one, and flag a hold in the last HOLD_WINDOW - 1
    always_ff @(posedge clk_fast) begin
        if (!reset_in_q) begin
            since_hold_q  <= '1;
            hold_recent_q <= 1'b0;
        end else begin
            if (holding) begin
                since_hold_q <= '0;
            end else if (since_hold_q != '1) begin
                since_hold_q <= since_hold_q + 7'd1;
            end
            hold_recent_q <= holding | (since_hold_q < 7'(HOLD_WINDOW - 1));
        end
    end

    // The divider is touched only by the clear after a reset, never while one asserts. The
    // period-start flag is taken from the phase rather than from div2_q, which then drives the
    // clock mux alone: sharing its output inverter, the flag's hold delay was placed on the
    // clock's own path.
    always_ff @(posedge clk_fast) begin
        phase_q      <= phase_next;
        hold_q       <= hold_next;
        div2_q       <= ~phase_next[0];
        div2_start_q <= ~phase_next[0] & phase_q[0];
    end

    // Bypass the divider in test mode and buffer the root
    cpd_clock_mux u_div2_mux (
        .clk_functional (div2_q),
        .clk_bypass     (clk_fast),
        .select_bypass  (test_mode),
        .clk_out        (div2_muxed)
    );

    cpd_clock_buffer u_div2_root (
        .clk_in  (div2_muxed),
        .clk_out (clk_div2)
    );

    // Take the reset toward clk_div2 down at the first clk_fast edge of rst_n, because a
    // phantom frame sync or hold in the divider's power-up state can delay a clk_div2 period by
    // several cycles. Release it only at the end of the first cycle of a period, so that the
    // release never changes at an edge on which clk_div2 captures.
    always_ff @(posedge clk_fast) begin
        if (!fast_rst_n) begin
            div2_rst_launch_q <= 1'b0;
        end else if (div2_start_q) begin
            div2_rst_launch_q <= reset_chain[15];
        end
    end

    always_ff @(posedge clk_div2) begin
        div2_rst_capture_q <= div2_rst_launch_q;
    end

    // Reset the east port from the launch register too, so that east_tvalid falls at the first
    // clk_div2 edge after it. The release is the capture register's.
    assign east_rst_n = div2_rst_capture_q & div2_rst_launch_q;

    // Track alignment from the divider clear on, as the lanes do
    always_ff @(posedge clk_fast) begin
        if (!reset_chain[0] || divider_clear) begin
            aligned_q <= 1'b0;
        end else if (frame_sync_q) begin
            aligned_q <= 1'b1;
        end
    end

    always_ff @(posedge clk_fast) begin
        if (!core_rst_n) begin
            compare_q <= 1'b0;
        end else begin
            compare_q <= aligned_q;
        end
    end

    // Compare every lane's registered phase with the phase of the same cycle
    always_ff @(posedge clk_fast) begin
        lane_phase_q <= lane_phase;
        phase_seen_q <= phase_q;
    end

    assign lane_mismatch = lane_phase_q != {8{phase_seen_q}};

    // Flag a realignment of an aligned divider or a lane out of phase
    always_ff @(posedge clk_fast) begin
        if (!core_rst_n) begin
            phase_error_q <= 1'b0;
        end else begin
            phase_error_q <= (frame_sync_q & aligned_q & (realign_holds != 2'd0))
                           | (compare_q & lane_mismatch);
        end
    end

    assign div2_rst_n  = div2_rst_capture_q;
    assign div2_start  = div2_start_q;
    assign aligned     = aligned_q;
    assign phase_error = phase_error_q;
    assign hold_recent = hold_recent_q;

    // Once aligned, every lane reports the top's phase. The reset port gates the check too,
    // because compare_q holds no meaning until the reset has reached it.
    lane_phase_matches: assert property (
        @(posedge clk_fast) disable iff (!rst_n || !compare_q)
        lane_phase_q == {8{phase_seen_q}}
    );

endmodule
