// East output FIFO and skid buffer
module east_buffer #(
    parameter int DEPTH = 12
) (
    input  logic         clk_div2,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [127:0] chain_data,
    input  logic         chain_valid,
    input  logic [1:0]   symbol,
    input  logic         hold_recent,
    output logic         taken,
    output logic         first_taken,
    output logic         first_cut,
    output logic         holding,
    output logic         east_tvalid,
    input  logic         east_tready,
    output logic [127:0] east_tdata,
    output logic [12:0]  east_tuser,
    output logic         east_tlast
);

    logic [DEPTH:0][127:0]   fifo_data;
    logic [DEPTH:0]          occupied_q;
    logic                    fifo_empty;
    logic                    push;
    logic                    pop;
    logic                    skid_ready;
    logic [127:0]            take_data;
    logic [10:0]             beat_q;
    logic [12:0]             take_user;
    logic                    take_last;
    logic                    cut_q;
    logic                    cutting;
    logic                    kept;

    logic                    out_load;
    logic                    out_clk;
    logic                    out_valid_q;
    logic [127:0]            out_data_q;
    logic [12:0]             out_user_q;
    logic                    out_last_q;
    logic                    skid_clk;
    logic                    skid_valid_q;
    logic [127:0]            skid_data_q;
    logic [12:0]             skid_user_q;
    logic                    skid_last_q;

    // Take a word whenever the skid register is free; east_tready never reaches this side
    assign fifo_empty = ~occupied_q[0];
    assign skid_ready = ~skid_valid_q;
    assign taken      = skid_ready & (~fifo_empty | chain_valid);
    assign pop        = skid_ready & ~fifo_empty;
    assign push       = chain_valid & ~(skid_ready & fifo_empty);
    assign take_data  = fifo_empty ? chain_data : fifo_data[0];

    // Number the beats in stream order
    assign take_user = {symbol, beat_q};
    assign take_last = &beat_q[6:0];

    always_ff @(posedge clk_div2) begin
        if (!rst_n) begin
            beat_q <= '0;
        end else if (taken) begin
            beat_q <= beat_q + 11'd1;
        end
    end

    // Cut a whole stream whose first beat a divider hold has delayed, because its latency would
    // differ from every other symbol's. Its words are taken and never reach the port.
    assign cutting     = cut_q | ((beat_q == '0) & hold_recent);
    assign kept        = taken & ~cutting;
    assign first_taken = taken & (beat_q == '0);
    assign first_cut   = first_taken & hold_recent;

    always_ff @(posedge clk_div2) begin
        if (!rst_n) begin
            cut_q <= 1'b0;
        end else if (taken) begin
            cut_q <= cutting & ~(&beat_q);
        end
    end

    // Count the held words as a thermometer, entry n being in use while bit n is set. The
    // bit above the last entry is never set.
    always_ff @(posedge clk_div2) begin
        if (!rst_n) begin
            occupied_q <= '0;
        end else if (push && !pop) begin
            occupied_q <= {1'b0, occupied_q[DEPTH-2:0], 1'b1};
        end else if (pop && !push) begin
            occupied_q <= {1'b0, occupied_q[DEPTH:1]};
        end
    end

    // Move every held word one entry down on a pop, so that the oldest always waits in entry 0
    // and the output and skid registers select only between registered words. An entry loads
    // from the entry above exactly while that one is in use, so each entry's 128 data selects,
    // which are spread along the strip, hang on one register.
    assign fifo_data[DEPTH] = chain_data;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : fifo_entry
        logic         last_in_use;
        logic         first_free;
        logic         shift;
        logic         write;
        logic         entry_clk;
        logic [127:0] entry_data_q;

        assign last_in_use = occupied_q[entry] & ~occupied_q[entry + 1];
        if (entry == 0) begin : first
            assign first_free = ~occupied_q[0];
        end else begin : other
            assign first_free = occupied_q[entry - 1] & ~occupied_q[entry];
        end
        assign shift = pop & occupied_q[entry + 1];
        assign write = push & (pop ? last_in_use : first_free);

        // Clock the entry only when it takes a word
        cpd_clock_gate u_gate_entry (
            .clk         (clk_div2),
            .enable      (shift | write),
            .test_enable (test_mode),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data_q <= occupied_q[entry + 1] ? fifo_data[entry + 1] : chain_data;
        end

        assign fifo_data[entry] = entry_data_q;
    end

    // Drive the port from the output register and catch one word in the skid register
    // while the output stalls
    always_ff @(posedge clk_div2) begin
        if (!rst_n) begin
            out_valid_q  <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (out_valid_q && !east_tready) begin
            skid_valid_q <= skid_valid_q | kept;
        end else begin
            out_valid_q  <= skid_valid_q | kept;
            skid_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_div2) begin
        if (!rst_n) begin
            out_user_q <= '0;
            out_last_q <= 1'b0;
        end else if (!out_valid_q || east_tready) begin
            if (skid_valid_q) begin
                out_user_q <= skid_user_q;
                out_last_q <= skid_last_q;
            end else if (kept) begin
                out_user_q <= take_user;
                out_last_q <= take_last;
            end
        end
    end

    // Clock the output and skid data through gates, so that east_tready, which arrives late in
    // the cycle, and the take decision reach one gate enable each rather than the select of
    // every data bit
    assign out_load = (~out_valid_q | east_tready) & (skid_valid_q | kept);

    cpd_clock_gate u_gate_out (
        .clk         (clk_div2),
        .enable      (out_load),
        .test_enable (test_mode),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data_q <= skid_valid_q ? skid_data_q : take_data;
    end

    cpd_clock_gate u_gate_skid (
        .clk         (clk_div2),
        .enable      (kept),
        .test_enable (test_mode),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data_q <= take_data;
        skid_user_q <= take_user;
        skid_last_q <= take_last;
    end

    assign holding     = out_valid_q | skid_valid_q;
    assign east_tvalid = out_valid_q;
    assign east_tdata  = out_data_q;
    assign east_tuser  = out_user_q;
    assign east_tlast  = out_last_q;

endmodule
