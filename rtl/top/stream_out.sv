// Bank swap and east stream
module stream_out (
    input  logic          clk_div2,
    input  logic          rst_n,
    input  logic          east_rst_n,
    input  logic          test_mode,
    input  logic          hold_recent,
    input  logic [7:0]    lane_done,
    input  logic [15:0]   lane_num,
    input  logic [7:0]    lane_error,
    output logic          write_bank,
    output logic [7:0]    read_grant,
    input  logic [1023:0] read_data,
    input  logic [7:0]    read_valid,
    output logic          decision_valid,
    output logic          decision_streamed,
    output logic          decision_overflow,
    output logic          decision_dropped,
    output logic [7:0]    decision_lanes,
    output logic [1:0]    decision_symbol,
    output logic          east_tvalid,
    input  logic          east_tready,
    output logic [127:0]  east_tdata,
    output logic [12:0]   east_tuser,
    output logic          east_tlast
);

    localparam int          FIFO_DEPTH  = 8;
    localparam logic [7:0]  WINDOW_LAST = 8'd255;
    localparam logic [2:0]  WRAP_WAIT   = 3'd7;
    localparam logic [10:0] LAST_BEAT   = 11'd2047;

    logic [7:0]   reported_q;
    logic [15:0]  num_q;
    logic [7:0]   error_q;
    logic         window_q;
    logic [7:0]   window_count_q;
    logic [1:0]   expected_q;
    logic [7:0]   reported_now;
    logic [15:0]  num_now;
    logic [7:0]   error_now;
    logic [7:0]   num_match;
    logic         window_now;
    logic         timeout;
    logic         decide;
    logic         good;
    logic         idle;
    logic         start_stream;
    logic         decide_other;
    logic         first_taken;
    logic         first_cut;
    logic         stream_ready_q;
    logic         stream_cut_q;
    logic         report_stream;

    logic         decision_valid_q;
    logic         decision_streamed_q;
    logic         decision_overflow_q;
    logic         decision_dropped_q;
    logic [7:0]   decision_lanes_q;
    logic [1:0]   decision_symbol_q;

    logic         write_bank_q;
    logic [1:0]   stream_symbol_q;
    logic         active_q;
    logic [10:0]  grant_beat_q;
    logic [2:0]   wrap_wait_q;
    logic [3:0]   outstanding_q;
    logic         can_grant;
    logic         grant;
    logic [7:0]   grant_q;

    logic [127:0] chain_data [9];
    logic [8:0]   chain_valid;
    logic         taken;
    logic         holding;

    // Collect one done per lane, keeping the first report of each
    always_comb begin
        for (int l = 0; l < 8; l++) begin
            num_now[2*l +: 2] = reported_q[l] ? num_q[2*l +: 2] : lane_num[2*l +: 2];
            error_now[l]      = reported_q[l] ? error_q[l] : lane_error[l];
            num_match[l]      = num_now[2*l +: 2] == expected_q;
        end
    end

    assign reported_now = reported_q | lane_done;
    assign window_now   = window_q | (|lane_done);
    assign timeout      = window_q & (window_count_q == WINDOW_LAST);

    // Decide when every lane has reported or the window has run out
    assign decide       = window_now & ((&reported_now) | timeout);
    assign good         = (&reported_now) & (&num_match) & ~(|error_now);
    assign idle         = ~active_q & (outstanding_q == '0) & ~holding;
    assign start_stream = decide & good & idle;

    always_ff @(posedge clk_div2) begin
        if (!rst_n) begin
            reported_q     <= '0;
            window_q       <= 1'b0;
            window_count_q <= '0;
            expected_q     <= '0;
        end else if (decide) begin
            reported_q     <= '0;
            window_q       <= 1'b0;
            window_count_q <= '0;
            expected_q     <= expected_q + 2'd1;
        end else begin
            reported_q <= reported_now;
            window_q   <= window_now;
            if (window_q) begin
                window_count_q <= window_count_q + 8'd1;
            end
        end
    end

    always_ff @(posedge clk_div2) begin
        num_q   <= num_now;
        error_q <= error_now;
    end

    // Report a stream once its first beat has been taken for the port, as dropped if the east
    // buffer cut it, and in a cycle without another decision, which goes first
    assign decide_other  = decide & ~start_stream;
    assign report_stream = stream_ready_q & ~decide_other;

    always_ff @(posedge clk_div2) begin
        if (!rst_n) begin
            stream_ready_q <= 1'b0;
            stream_cut_q   <= 1'b0;
        end else if (first_taken) begin
            stream_ready_q <= 1'b1;
            stream_cut_q   <= first_cut;
        end else if (report_stream) begin
            stream_ready_q <= 1'b0;
        end
    end

    // Report the decision to the status registers
    always_ff @(posedge clk_div2) begin
        if (!rst_n) begin
            decision_valid_q    <= 1'b0;
            decision_streamed_q <= 1'b0;
            decision_overflow_q <= 1'b0;
            decision_dropped_q  <= 1'b0;
        end else begin
            decision_valid_q    <= decide_other | report_stream;
            decision_streamed_q <= report_stream & ~stream_cut_q;
            decision_overflow_q <= decide_other & good;
            decision_dropped_q  <= (decide_other & ~good) | (report_stream & stream_cut_q);
        end
    end

    always_ff @(posedge clk_div2) begin
        if (decide_other) begin
            decision_lanes_q  <= error_now | ~reported_now;
            decision_symbol_q <= expected_q;
        end else if (report_stream) begin
            decision_lanes_q  <= {8{stream_cut_q}};
            decision_symbol_q <= stream_symbol_q;
        end
    end

    // Swap the banks and grant reads in stream order, one word per cycle at most. After
    // lane 7's last word of a radio unit, lane 0 waits seven cycles, because its word
    // passes seven fewer chain stages and would otherwise overtake.
    assign can_grant = active_q & (outstanding_q < 4'(FIFO_DEPTH)) & (wrap_wait_q == '0);
    assign grant     = start_stream | can_grant;

    always_ff @(posedge clk_div2) begin
        if (!rst_n) begin
            write_bank_q    <= 1'b0;
            stream_symbol_q <= '0;
            active_q        <= 1'b0;
            grant_beat_q    <= '0;
            wrap_wait_q     <= '0;
            grant_q         <= '0;
        end else begin
            grant_q <= '0;
            if (start_stream) begin
                write_bank_q    <= ~write_bank_q;
                stream_symbol_q <= expected_q;
                active_q        <= 1'b1;
                grant_beat_q    <= 11'd1;
                grant_q[0]      <= 1'b1;
            end else if (can_grant) begin
                grant_q[grant_beat_q[6:4]] <= 1'b1;
                grant_beat_q <= grant_beat_q + 11'd1;
                if (grant_beat_q == LAST_BEAT) begin
                    active_q <= 1'b0;
                end
                if (grant_beat_q[6:0] == 7'h7F) begin
                    wrap_wait_q <= WRAP_WAIT;
                end
            end else if (wrap_wait_q != '0) begin
                wrap_wait_q <= wrap_wait_q - 3'd1;
            end
        end
    end

    // Count words granted and not yet taken by the output buffer
    always_ff @(posedge clk_div2) begin
        if (!rst_n) begin
            outstanding_q <= '0;
        end else begin
            outstanding_q <= outstanding_q + 4'(grant) - 4'(taken);
        end
    end

    // Read chain, lane 7 in the south to lane 0 in the north
    assign chain_data[8]  = '0;
    assign chain_valid[8] = 1'b0;

    chain_stage u_chain7 (
        .clk_div2       (clk_div2),
        .rst_n          (rst_n),
        .local_data     (read_data[7*128 +: 128]),
        .local_valid    (read_valid[7]),
        .upstream_data  (chain_data[8]),
        .upstream_valid (chain_valid[8]),
        .stage_data     (chain_data[7]),
        .stage_valid    (chain_valid[7])
    );

    chain_stage u_chain6 (
        .clk_div2       (clk_div2),
        .rst_n          (rst_n),
        .local_data     (read_data[6*128 +: 128]),
        .local_valid    (read_valid[6]),
        .upstream_data  (chain_data[7]),
        .upstream_valid (chain_valid[7]),
        .stage_data     (chain_data[6]),
        .stage_valid    (chain_valid[6])
    );

    chain_stage u_chain5 (
        .clk_div2       (clk_div2),
        .rst_n          (rst_n),
        .local_data     (read_data[5*128 +: 128]),
        .local_valid    (read_valid[5]),
        .upstream_data  (chain_data[6]),
        .upstream_valid (chain_valid[6]),
        .stage_data     (chain_data[5]),
        .stage_valid    (chain_valid[5])
    );

    chain_stage u_chain4 (
        .clk_div2       (clk_div2),
        .rst_n          (rst_n),
        .local_data     (read_data[4*128 +: 128]),
        .local_valid    (read_valid[4]),
        .upstream_data  (chain_data[5]),
        .upstream_valid (chain_valid[5]),
        .stage_data     (chain_data[4]),
        .stage_valid    (chain_valid[4])
    );

    chain_stage u_chain3 (
        .clk_div2       (clk_div2),
        .rst_n          (rst_n),
        .local_data     (read_data[3*128 +: 128]),
        .local_valid    (read_valid[3]),
        .upstream_data  (chain_data[4]),
        .upstream_valid (chain_valid[4]),
        .stage_data     (chain_data[3]),
        .stage_valid    (chain_valid[3])
    );

    chain_stage u_chain2 (
        .clk_div2       (clk_div2),
        .rst_n          (rst_n),
        .local_data     (read_data[2*128 +: 128]),
        .local_valid    (read_valid[2]),
        .upstream_data  (chain_data[3]),
        .upstream_valid (chain_valid[3]),
        .stage_data     (chain_data[2]),
        .stage_valid    (chain_valid[2])
    );

    chain_stage u_chain1 (
        .clk_div2       (clk_div2),
        .rst_n          (rst_n),
        .local_data     (read_data[1*128 +: 128]),
        .local_valid    (read_valid[1]),
        .upstream_data  (chain_data[2]),
        .upstream_valid (chain_valid[2]),
        .stage_data     (chain_data[1]),
        .stage_valid    (chain_valid[1])
    );

    chain_stage u_chain0 (
        .clk_div2       (clk_div2),
        .rst_n          (rst_n),
        .local_data     (read_data[0*128 +: 128]),
        .local_valid    (read_valid[0]),
        .upstream_data  (chain_data[1]),
        .upstream_valid (chain_valid[1]),
        .stage_data     (chain_data[0]),
        .stage_valid    (chain_valid[0])
    );

    // Output FIFO and skid buffer at the north end
    east_buffer #(
        .DEPTH (FIFO_DEPTH)
    ) u_east (
        .clk_div2    (clk_div2),
        .rst_n       (east_rst_n),
        .test_mode   (test_mode),
        .chain_data  (chain_data[0]),
        .chain_valid (chain_valid[0]),
        .symbol      (stream_symbol_q),
        .hold_recent (hold_recent),
        .taken       (taken),
        .first_taken (first_taken),
        .first_cut   (first_cut),
        .holding     (holding),
        .east_tvalid (east_tvalid),
        .east_tready (east_tready),
        .east_tdata  (east_tdata),
        .east_tuser  (east_tuser),
        .east_tlast  (east_tlast)
    );

    assign write_bank        = write_bank_q;
    assign read_grant        = grant_q;
    assign decision_valid    = decision_valid_q;
    assign decision_streamed = decision_streamed_q;
    assign decision_overflow = decision_overflow_q;
    assign decision_dropped  = decision_dropped_q;
    assign decision_lanes    = decision_lanes_q;
    assign decision_symbol   = decision_symbol_q;

endmodule
