// West beat receiver
module west_rx (
    input  logic        clk_div4,
    input  logic        rst_n,
    input  logic        aligned,
    input  logic        realign,
    input  logic [95:0] west_data,
    input  logic        west_valid,
    input  logic        west_symbol_start,
    input  logic        west_subband_start,
    input  logic [2:0]  west_antenna,
    output logic [95:0] beat_data_n,
    output logic        beat_valid,
    output logic        beat_symbol_first,
    output logic        beat_subband_first,
    output logic [2:0]  beat_antenna,
    output logic [5:0]  beat_subband,
    output logic        beat_cut,
    output logic [1:0]  start_count,
    output logic [1:0]  abort_count,
    output logic        latest_open
);

    // With the crossing and lane_tx, these stages put an abort's done exactly 128 clk_div2
    // cycles after the edge that registers the aborting beat
    localparam int ABORT_DELAY = 61;

    logic [95:0] in_data_q;
    logic        in_valid_q;
    logic        in_symbol_start_q;
    logic        in_subband_start_q;
    logic [2:0]  in_antenna_q;

    logic        in_symbol_q;
    logic        closed_q;
    logic [2:0]  next_antenna_q;
    logic [5:0]  next_subband_q;
    logic [3:0]  next_beat_q;

    logic        good_first;
    logic        in_order;
    logic        continuing;
    logic        abort_open;
    logic        abort_closed;
    logic        new_start;
    logic        new_good;
    logic        new_bad;
    logic        last_beat;
    logic [1:0]  aborts_now;

    logic [1:0]  abort_delay_q [ABORT_DELAY];
    logic [1:0]  start_count_q;
    logic [1:0]  abort_count_q;
    logic        latest_open_q;

    // Register the port
    always_ff @(posedge clk_div4) begin
        in_data_q <= west_data;
        in_valid_q <= west_valid;
        in_symbol_start_q <= west_symbol_start;
        in_subband_start_q <= west_subband_start;
        in_antenna_q <= west_antenna;
    end

    // Check the beat against the expected position
    assign good_first = in_valid_q & in_symbol_start_q & in_subband_start_q & (in_antenna_q == 3'd0);
    assign in_order = in_valid_q
                    & ~in_symbol_start_q
                    & (in_subband_start_q == (next_beat_q == 4'd0))
                    & (in_antenna_q == next_antenna_q);
    // A realignment reaches this side with the first beat after its hold. The beat before,
    // registered after the hold too, left a gap in its subband behind the serializer, so the
    // symbol that it continued or closed is aborted.
    assign continuing = in_symbol_q & ~realign & in_order;
    assign abort_open = in_symbol_q & ~continuing;
    assign abort_closed = closed_q & realign;
    assign new_start = in_valid_q & in_symbol_start_q & ~continuing;
    assign new_good = new_start & good_first;
    assign new_bad = new_start & ~good_first;
    assign last_beat = (next_antenna_q == 3'd7) & (next_subband_q == 6'd47) & (next_beat_q == 4'd15);
    assign aborts_now = {1'b0, abort_open} + {1'b0, abort_closed} + {1'b0, new_bad};

    // Advance the symbol position
    always_ff @(posedge clk_div4) begin
        if (!rst_n || !aligned) begin
            in_symbol_q <= 1'b0;
            closed_q <= 1'b0;
            next_antenna_q <= 3'd0;
            next_subband_q <= 6'd0;
            next_beat_q <= 4'd0;
        end else if (continuing) begin
            in_symbol_q <= ~last_beat;
            closed_q <= last_beat;
            next_beat_q <= next_beat_q + 4'd1;
            if (next_beat_q == 4'd15) begin
                if (next_subband_q == 6'd47) begin
                    next_subband_q <= 6'd0;
                    next_antenna_q <= next_antenna_q + 3'd1;
                end else begin
                    next_subband_q <= next_subband_q + 6'd1;
                end
            end
        end else if (new_good) begin
            in_symbol_q <= 1'b1;
            closed_q <= 1'b0;
            next_antenna_q <= 3'd0;
            next_subband_q <= 6'd0;
            next_beat_q <= 4'd1;
        end else begin
            in_symbol_q <= 1'b0;
            closed_q <= 1'b0;
        end
    end

    // Pass the beat on. The data leaves complemented, so that it comes straight from the kit
    // flop's inverted output and the serializer captures it the same way.
    always_ff @(posedge clk_div4) begin
        beat_data_n <= ~in_data_q;
        beat_antenna <= continuing ? next_antenna_q : 3'd0;
        beat_subband <= continuing ? next_subband_q : 6'd0;
        beat_subband_first <= continuing ? (next_beat_q == 4'd0) : 1'b1;
    end

    always_ff @(posedge clk_div4) begin
        if (!rst_n || !aligned) begin
            beat_valid <= 1'b0;
            beat_symbol_first <= 1'b0;
            beat_cut <= 1'b0;
        end else begin
            beat_valid <= continuing | new_good;
            beat_symbol_first <= new_good;
            beat_cut <= abort_open & (next_beat_q != 4'd0);
        end
    end

    // Count symbol starts for the done numbering
    always_ff @(posedge clk_div4) begin
        if (!rst_n) begin
            start_count_q <= 2'd0;
        end else if (aligned && new_start) begin
            start_count_q <= start_count_q + 2'd1;
        end
    end

    // Track whether the latest symbol started is still unaborted
    always_ff @(posedge clk_div4) begin
        if (!rst_n) begin
            latest_open_q <= 1'b0;
        end else if (aligned && new_good) begin
            latest_open_q <= 1'b1;
        end else if (aligned && aborts_now != 2'd0) begin
            latest_open_q <= 1'b0;
        end
    end

    // Delay every abort so that its done comes after any done of an earlier symbol
    always_ff @(posedge clk_div4) begin
        if (!rst_n) begin
            for (int stage = 0; stage < ABORT_DELAY; stage++) begin
                abort_delay_q[stage] <= 2'd0;
            end
        end else begin
            abort_delay_q[0] <= aligned ? aborts_now : 2'd0;
            for (int stage = 1; stage < ABORT_DELAY; stage++) begin
                abort_delay_q[stage] <= abort_delay_q[stage-1];
            end
        end
    end

    always_ff @(posedge clk_div4) begin
        if (!rst_n) begin
            abort_count_q <= 2'd0;
        end else begin
            abort_count_q <= abort_count_q + abort_delay_q[ABORT_DELAY-1];
        end
    end

    assign start_count = start_count_q;
    assign abort_count = abort_count_q;
    assign latest_open = latest_open_q;

endmodule
