// Configuration and status registers
module cfg_regs (
    input  logic         clk_fast,
    input  logic         core_rst_next_n,
    input  logic         div2_start,
    input  logic         access_req,
    input  logic         access_write,
    input  logic [9:0]   access_addr,
    input  logic [31:0]  access_wdata,
    output logic         access_ack,
    output logic [31:0]  access_rdata,
    output logic         access_error,
    input  logic         aligned,
    input  logic         phase_error,
    input  logic         decision_valid,
    input  logic         decision_streamed,
    input  logic         decision_overflow,
    input  logic         decision_dropped,
    input  logic [7:0]   decision_lanes,
    input  logic [1:0]   decision_symbol,
    output logic         lane_cfg_wr,
    output logic [3:0]   lane_cfg_addr,
    output logic [31:0]  lane_cfg_wdata
);

    // Word addresses
    localparam logic [9:0] ADDR_GOLD_SEED   = 10'h004;
    localparam logic [9:0] ADDR_THRESH_MULT = 10'h005;
    localparam logic [9:0] ADDR_ALPHA_FIRST = 10'h008;
    localparam logic [9:0] ADDR_ALPHA_LAST  = 10'h013;
    localparam logic [9:0] ADDR_COMMIT      = 10'h014;
    localparam logic [9:0] ADDR_STATUS      = 10'h018;
    localparam logic [9:0] ADDR_LANE_ERROR  = 10'h019;
    localparam logic [9:0] ADDR_STREAMED    = 10'h01A;
    localparam logic [9:0] ADDR_DROPPED     = 10'h01B;
    localparam logic [9:0] ADDR_OVERFLOWS   = 10'h01C;
    localparam logic [9:0] ADDR_LAST_SYMBOL = 10'h01D;

    // Lane configuration addresses
    localparam logic [3:0] LANE_GOLD_SEED     = 4'd0;
    localparam logic [3:0] LANE_THRESH_MULT   = 4'd1;
    localparam logic [3:0] LANE_ALPHA_FIRST   = 4'd2;
    localparam logic [3:0] LANE_COMMIT        = 4'd14;
    localparam logic [3:0] LANE_SYMBOL_NUMBER = 4'd15;

    logic        core_rst_q;
    logic        req_sync;
    logic        req_late_q;
    logic        req_seen_q;
    logic        perform;
    logic        answer_q;
    logic        ack_q;
    logic [31:0] rdata_q;
    logic        error_q;

    logic        is_gold_seed;
    logic        is_thresh_mult;
    logic        is_alpha;
    logic [3:0]  alpha_index;
    logic        is_commit;
    logic        is_status;
    logic        is_lane_error;
    logic        is_read_only;
    logic        mapped;
    logic        lane_write;
    logic [3:0]  lane_address;
    logic [31:0] lane_value;
    logic [31:0] read_value;

    logic [30:0] gold_seed_q;
    logic [7:0]  thresh_mult_q;
    logic [11:0][31:0] alpha_q;
    logic        seed_write_q;
    logic        thresh_write_q;
    logic [11:0] alpha_write_q;

    logic        decision_seen;
    logic [2:0]  status_clear;
    logic [7:0]  lane_error_clear;
    logic        reload;
    logic        overflow_q;
    logic        dropped_q;
    logic        phase_error_q;
    logic [7:0]  lane_error_q;
    logic [15:0] streamed_q;
    logic [15:0] dropped_count_q;
    logic [15:0] overflow_count_q;
    logic [1:0]  last_symbol_q;

    logic        bus_wr_q;
    logic [3:0]  bus_addr_q;
    logic [31:0] bus_wdata_q;

    // Copy the core reset from the value that core_rst_n takes at the same edge, so that the
    // copy follows core_rst_n in every cycle while its fanout starts beside these registers
    always_ff @(posedge clk_fast) begin
        core_rst_q <= core_rst_next_n;
    end

    // Bring the request into clk_fast
    cpd_sync u_req_sync (
        .clk      (clk_fast),
        .async_in (access_req),
        .sync_out (req_sync)
    );

    // Take decision events once per clk_div2 period
    assign decision_seen = decision_valid & div2_start;
    assign reload        = decision_seen & decision_dropped;

    // Take an access one edge after the request has passed both synchronizer stages, so that
    // the held address and data, bounded to two clk_fast periods from pclk, have a full period
    // in hand at the registers that decode them
    always_ff @(posedge clk_fast) begin
        req_late_q <= req_sync;
    end

    // Take an access on a rising request only, and never in the first cycle of a clk_div2
    // period, which is the only cycle in which a symbol number reload uses the lane bus. The
    // reset value of 1 makes sure that a request left high across a core reset is never
    // performed.
    assign perform = req_late_q & ~req_seen_q & ~div2_start;

    // Answer one cycle after the access is performed, so that the read data and the
    // configuration stores are enabled by registers rather than by the request, the reset and
    // the clk_div2 period flag together. The held address and data are still valid then.
    always_ff @(posedge clk_fast) begin
        if (!core_rst_q) begin
            req_seen_q <= 1'b1;
            answer_q   <= 1'b0;
            ack_q      <= 1'b0;
        end else begin
            req_seen_q <= req_late_q & (req_seen_q | perform);
            answer_q   <= perform;
            ack_q      <= req_late_q & (ack_q | answer_q);
        end
    end

    // Decode the access
    assign is_gold_seed   = access_addr == ADDR_GOLD_SEED;
    assign is_thresh_mult = access_addr == ADDR_THRESH_MULT;
    assign is_alpha       = access_addr >= ADDR_ALPHA_FIRST && access_addr <= ADDR_ALPHA_LAST;
    assign alpha_index    = 4'(access_addr - ADDR_ALPHA_FIRST);
    assign is_commit      = access_addr == ADDR_COMMIT;
    assign is_status      = access_addr == ADDR_STATUS;
    assign is_lane_error  = access_addr == ADDR_LANE_ERROR;
    assign is_read_only   = access_addr >= ADDR_STREAMED && access_addr <= ADDR_LAST_SYMBOL;
    assign mapped         = is_gold_seed | is_thresh_mult | is_alpha | is_commit | is_status
                          | is_lane_error | is_read_only;

    // Select the read value
    always_comb begin
        read_value = '0;
        if (is_gold_seed) begin
            read_value = {1'b0, gold_seed_q};
        end else if (is_thresh_mult) begin
            read_value = {24'd0, thresh_mult_q};
        end else if (is_alpha) begin
            for (int n = 0; n < 12; n++) begin
                if (alpha_index == 4'(n)) begin
                    read_value = alpha_q[n];
                end
            end
        end else if (is_status) begin
            read_value = {28'd0, aligned, phase_error_q, dropped_q, overflow_q};
        end else if (is_lane_error) begin
            read_value = {24'd0, lane_error_q};
        end else if (access_addr == ADDR_STREAMED) begin
            read_value = {16'd0, streamed_q};
        end else if (access_addr == ADDR_DROPPED) begin
            read_value = {16'd0, dropped_count_q};
        end else if (access_addr == ADDR_OVERFLOWS) begin
            read_value = {16'd0, overflow_count_q};
        end else if (access_addr == ADDR_LAST_SYMBOL) begin
            read_value = {30'd0, last_symbol_q};
        end
    end

    // Answer the access. The answer has no reset, because a core reset can clear the
    // acknowledge after apb_regs has taken it, and the answer must then still hold.
    always_ff @(posedge clk_fast) begin
        if (answer_q) begin
            rdata_q <= access_write ? 32'd0 : read_value;
            error_q <= ~mapped | (access_write & is_read_only);
        end
    end

    // Register which configuration register a write hits, and store it with the answer
    always_ff @(posedge clk_fast) begin
        if (!core_rst_q) begin
            seed_write_q   <= 1'b0;
            thresh_write_q <= 1'b0;
            alpha_write_q  <= '0;
        end else begin
            seed_write_q   <= perform & access_write & is_gold_seed;
            thresh_write_q <= perform & access_write & is_thresh_mult;
            for (int n = 0; n < 12; n++) begin
                alpha_write_q[n] <= perform & access_write & is_alpha & (alpha_index == 4'(n));
            end
        end
    end

    // Store the pending configuration
    always_ff @(posedge clk_fast) begin
        if (!core_rst_q) begin
            gold_seed_q   <= '0;
            thresh_mult_q <= 8'h30;
            alpha_q       <= '0;
        end else begin
            if (seed_write_q) begin
                gold_seed_q <= access_wdata[30:0];
            end
            if (thresh_write_q) begin
                thresh_mult_q <= access_wdata[7:0];
            end
            for (int n = 0; n < 12; n++) begin
                if (alpha_write_q[n]) begin
                    alpha_q[n] <= access_wdata;
                end
            end
        end
    end

    // Update status, setting over a same-cycle clear
    assign status_clear     = (perform & access_write & is_status) ? access_wdata[2:0] : 3'd0;
    assign lane_error_clear = (perform & access_write & is_lane_error) ? access_wdata[7:0] : 8'd0;

    always_ff @(posedge clk_fast) begin
        if (!core_rst_q) begin
            overflow_q    <= 1'b0;
            dropped_q     <= 1'b0;
            phase_error_q <= 1'b0;
            lane_error_q  <= '0;
        end else begin
            overflow_q    <= (overflow_q & ~status_clear[0]) | (decision_seen & decision_overflow);
            dropped_q     <= (dropped_q & ~status_clear[1]) | reload;
            phase_error_q <= (phase_error_q & ~status_clear[2]) | phase_error;
            lane_error_q  <= (lane_error_q & ~lane_error_clear) | (reload ? decision_lanes : 8'd0);
        end
    end

    // Count decisions
    always_ff @(posedge clk_fast) begin
        if (!core_rst_q) begin
            streamed_q       <= '0;
            dropped_count_q  <= '0;
            overflow_count_q <= '0;
            last_symbol_q    <= '0;
        end else if (decision_seen) begin
            if (decision_streamed) begin
                streamed_q    <= streamed_q + 16'd1;
                last_symbol_q <= decision_symbol;
            end
            if (decision_dropped) begin
                dropped_count_q <= dropped_count_q + 16'd1;
            end
            if (decision_overflow) begin
                overflow_count_q <= overflow_count_q + 16'd1;
            end
        end
    end

    // Choose what the lane bus carries
    assign lane_write = perform & access_write & (is_gold_seed | is_thresh_mult | is_alpha
                      | is_commit);

    always_comb begin
        lane_address = LANE_COMMIT;
        lane_value   = '0;
        if (is_gold_seed) begin
            lane_address = LANE_GOLD_SEED;
            lane_value   = {1'b0, access_wdata[30:0]};
        end else if (is_thresh_mult) begin
            lane_address = LANE_THRESH_MULT;
            lane_value   = {24'd0, access_wdata[7:0]};
        end else if (is_alpha) begin
            lane_address = LANE_ALPHA_FIRST + alpha_index;
            lane_value   = access_wdata;
        end
    end

    // Broadcast writes, commits and symbol number reloads to every lane
    always_ff @(posedge clk_fast) begin
        if (!core_rst_q) begin
            bus_wr_q <= 1'b0;
        end else begin
            bus_wr_q <= reload | lane_write;
        end
    end

    always_ff @(posedge clk_fast) begin
        if (reload) begin
            bus_addr_q  <= LANE_SYMBOL_NUMBER;
            bus_wdata_q <= {30'd0, decision_symbol + 2'd1};
        end else if (lane_write) begin
            bus_addr_q  <= lane_address;
            bus_wdata_q <= lane_value;
        end
    end

    assign access_ack     = ack_q;
    assign access_rdata   = rdata_q;
    assign access_error   = error_q;
    assign lane_cfg_wr    = bus_wr_q;
    assign lane_cfg_addr  = bus_addr_q;
    assign lane_cfg_wdata = bus_wdata_q;

endmodule
