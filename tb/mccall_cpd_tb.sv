// MCCALL-CPD top-level testbench
`timescale 1ns/1ps

module mccall_cpd_tb;

    localparam int LANES = 8;
    localparam int PAYLOADS = 8;
    localparam int SYMBOL_BEATS = 6144;
    localparam int STREAM_BEATS = 2048;
    localparam int MAX_WEST = 131072;
    localparam int MAX_CONFIG = 1024;
    localparam int MAX_SYNCS = 64;
    localparam int MAX_TREADY = 1024;
    localparam int MAX_EAST = 32768;
    localparam int MAX_STREAMED = 16;
    localparam int MAX_SYMBOLS = 16;
    localparam int LATENCY_LIMIT = 120;
    localparam int RESET_CYCLES = 64;
    localparam int APB_RESET_CYCLES = 4;
    localparam int APB_LIMIT = 64;
    localparam int MAX_ERRORS = 20;
    localparam int RESET_ACTS = 16;
    localparam int RESET_QUIET_CYCLES = 8;
    localparam logic [31:0] ID_VALUE = 32'h4D43_5044;

    // An access that completes this many pclk edges after rst_n falls must see the reset. The
    // edges cover the core reset's own clk_fast delay, two synchronizer stages, the slave's
    // register and its answer.
    localparam int RESET_SEEN_EDGES = 5;

    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_RESET_STATUS = 12'h004;
    localparam logic [11:0] ADDR_GOLD_SEED = 12'h010;
    localparam logic [11:0] ADDR_THRESH_MULT = 12'h014;
    localparam logic [11:0] ADDR_ALPHA0 = 12'h020;
    localparam logic [11:0] ADDR_COMMIT = 12'h050;
    localparam logic [11:0] ADDR_STATUS = 12'h060;
    localparam logic [11:0] ADDR_LANE_ERROR = 12'h064;
    localparam logic [11:0] ADDR_SYMBOLS_STREAMED = 12'h068;
    localparam logic [11:0] ADDR_SYMBOLS_DROPPED = 12'h06C;
    localparam logic [11:0] ADDR_OVERFLOWS = 12'h070;
    localparam logic [11:0] ADDR_LAST_SYMBOL = 12'h074;

    localparam logic [31:0] STATUS_ALIGNED = 32'h8;
    localparam logic [31:0] STATUS_STICKY = 32'h7;

    // Ports
    logic clk_fast = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic apb_presetn = 1'b0;
    logic frame_sync = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [35:0] scan_in = '0;
    wire [35:0] scan_out;
    logic [767:0] west_data = '0;
    logic [7:0] west_valid = '0;
    logic [7:0] west_symbol_start = '0;
    logic [7:0] west_subband_start = '0;
    logic [23:0] west_antenna = '0;
    wire east_tvalid;
    logic east_tready = 1'b1;
    wire [127:0] east_tdata;
    wire [12:0] east_tuser;
    wire east_tlast;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    mccall_cpd dut (
        .clk_fast           (clk_fast),
        .pclk               (pclk),
        .rst_n              (rst_n),
        .apb_presetn        (apb_presetn),
        .frame_sync         (frame_sync),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .west_data          (west_data),
        .west_valid         (west_valid),
        .west_symbol_start  (west_symbol_start),
        .west_subband_start (west_subband_start),
        .west_antenna       (west_antenna),
        .east_tvalid        (east_tvalid),
        .east_tready        (east_tready),
        .east_tdata         (east_tdata),
        .east_tuser         (east_tuser),
        .east_tlast         (east_tlast),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr)
    );

    // Clocks
    real period_ns = 0.8138;
    real quarter_ns = 0.2;
    real pclk_offset_ns = 3.3;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.8138;
        end
        quarter_ns = period_ns / 4.0;
        forever begin
            #(period_ns / 2.0);
            clk_fast = ~clk_fast;
        end
    end

    // A test may move pclk's edges later by lengthening one low phase
    real pclk_slip_ns = 0.0;

    initial begin
        if (!$value$plusargs("pclk_offset_ns=%f", pclk_offset_ns)) begin
            pclk_offset_ns = 3.3;
        end
        #(pclk_offset_ns);
        forever begin
            #5.0;
            pclk = ~pclk;
            if (!pclk && pclk_slip_ns > 0.0) begin
                #(pclk_slip_ns);
                pclk_slip_ns = 0.0;
            end
        end
    end

    // Failure reporting
    longint cycle = 0;
    int errors = 0;

    function automatic void fail(string text);
        errors++;
        $display("ERROR at clk_fast edge %0d: %s", cycle, text);
        if (errors >= MAX_ERRORS) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    // Watchdog
    longint deadline = 200000;

    task automatic allow(input longint cycles);
        deadline = cycle + cycles;
    endtask

    // Divided clocks of the front end and the solver
    // Both copy the block's dividers. A frame sync sampled at the port puts them in phase 0 at
    // the third edge after it, and a divider that is out of phase holds its state instead of
    // skipping, so a divided period only ever lengthens.
    int front_phase = -1;
    int front_hold = 0;
    bit front_rise = 1'b0;
    int solver_phase = -1;
    int solver_hold = 0;
    bit solver_rise = 1'b0;
    logic [3:0] sync_history = '0;

    initial begin
        forever begin
            @(posedge clk_fast);
            cycle = cycle + 1;
            sync_history = {sync_history[2:0], frame_sync};
            front_rise = 1'b0;
            solver_rise = 1'b0;

            // Advance the front end's divide-by-4
            if (front_phase < 0) begin
                if (sync_history[3]) begin
                    front_phase = 0;
                    front_rise = 1'b1;
                end
            end else begin
                if (sync_history[3]) begin
                    front_hold = (front_phase + 1) % 4;
                end
                if (front_hold > 0) begin
                    front_hold = front_hold - 1;
                end else begin
                    front_phase = (front_phase + 1) % 4;
                    front_rise = (front_phase == 0);
                end
            end

            // Advance the solver's divide-by-2
            // Its phase counts 0 to 3 like the block's dividers and it rises at phases 0 and 2,
            // so an out-of-phase frame sync can hold it for up to three cycles.
            if (solver_phase < 0) begin
                if (sync_history[3]) begin
                    solver_phase = 0;
                    solver_rise = 1'b1;
                end
            end else begin
                if (sync_history[3]) begin
                    solver_hold = (solver_phase + 1) % 4;
                end
                if (solver_hold > 0) begin
                    solver_hold = solver_hold - 1;
                end else begin
                    solver_phase = (solver_phase + 1) % 4;
                    solver_rise = (solver_phase % 2 == 0);
                end
            end
        end
    end

    task automatic step();
        @(posedge clk_fast);
        #(quarter_ns);
    endtask

    task automatic steps(input int count);
        repeat (count) step();
    endtask

    task automatic pclk_edges(input int count);
        repeat (count) @(posedge pclk);
        #1;
    endtask

    // Send one frame sync in phase, so that the front end and solver keep their phase
    task automatic send_frame_sync();
        if (front_phase >= 0) begin
            while (front_phase != 0 || front_hold != 0) begin
                step();
            end
        end
        frame_sync = 1'b1;
        step();
        frame_sync = 1'b0;
        steps(4);
    endtask

    // Case files
    string case_name = "";
    logic [31:0] header [0:7];
    logic [95:0] payload [0:PAYLOADS*SYMBOL_BEATS-1];
    logic [87:0] west_line [0:MAX_WEST-1];
    logic [79:0] config_item [0:MAX_CONFIG-1];
    logic [35:0] sync_item [0:MAX_SYNCS-1];
    logic [47:0] tready_item [0:MAX_TREADY-1];
    logic [147:0] east_item [0:MAX_EAST-1];
    logic [35:0] streamed_item [0:MAX_STREAMED-1];
    int west_count = 0;
    int config_count = 0;
    int sync_count = 0;
    int tready_count = 0;
    int east_count = 0;
    int streamed_count = 0;
    int symbol_count = 0;

    function automatic bit fits(string file, int count, int most);
        if (count > most) begin
            fail($sformatf("%s holds %0d items, more than the bench's %0d", file, count, most));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    string case_root = "tests/cases";

    task automatic load_case(input string name);
        string folder;
        folder = {case_root, "/", name};
        case_name = name;
        for (int i = 0; i < 8; i++) begin
            header[i] = '0;
        end
        $readmemh({folder, "/header.hex"}, header);
        west_count = int'(header[0]);
        config_count = int'(header[1]);
        sync_count = int'(header[2]);
        tready_count = int'(header[3]);
        east_count = int'(header[4]);
        streamed_count = int'(header[5]);
        symbol_count = int'(header[6]);
        if (west_count == 0 || east_count != streamed_count * STREAM_BEATS) begin
            fail($sformatf("case %s: header gives %0d west lines, %0d east beats and %0d streamed symbols",
                           name, west_count, east_count, streamed_count));
        end

        // Read only the files that hold items
        if (fits("west.hex", west_count, MAX_WEST) && west_count > 0) begin
            $readmemh({folder, "/west.hex"}, west_line, 0, west_count - 1);
        end
        if (fits("config.hex", config_count, MAX_CONFIG) && config_count > 0) begin
            $readmemh({folder, "/config.hex"}, config_item, 0, config_count - 1);
        end
        if (fits("frame_sync.hex", sync_count, MAX_SYNCS) && sync_count > 0) begin
            $readmemh({folder, "/frame_sync.hex"}, sync_item, 0, sync_count - 1);
        end
        if (fits("tready.hex", tready_count, MAX_TREADY) && tready_count > 0) begin
            $readmemh({folder, "/tready.hex"}, tready_item, 0, tready_count - 1);
        end
        if (fits("east.hex", east_count, MAX_EAST) && east_count > 0) begin
            $readmemh({folder, "/east.hex"}, east_item, 0, east_count - 1);
        end
        if (fits("streamed.hex", streamed_count, MAX_STREAMED) && streamed_count > 0) begin
            $readmemh({folder, "/streamed.hex"}, streamed_item, 0, streamed_count - 1);
        end
        $display("case %s: %0d west lines, %0d symbol starts, %0d accesses, %0d frame syncs, %0d tready changes, %0d symbols streamed",
                 name, west_count, symbol_count, config_count, sync_count, tready_count, streamed_count);
    endtask

    // Register model
    // Configuration registers read back the pending value, which only rst_n returns to its default.
    logic [31:0] shadow [0:31];

    function automatic bit is_config(logic [11:0] address);
        return address == ADDR_GOLD_SEED || address == ADDR_THRESH_MULT
            || (address >= ADDR_ALPHA0 && address < ADDR_COMMIT && address[1:0] == 2'b00);
    endfunction

    function automatic logic [31:0] config_mask(logic [11:0] address);
        if (address == ADDR_GOLD_SEED) begin
            return 32'h7FFF_FFFF;
        end
        if (address == ADDR_THRESH_MULT) begin
            return 32'h0000_00FF;
        end
        return 32'hFFFF_FFFF;
    endfunction

    function automatic void clear_shadow();
        for (int i = 0; i < 32; i++) begin
            shadow[i] = '0;
        end
        shadow[ADDR_THRESH_MULT[6:2]] = 32'h30;
    endfunction

    function automatic void note_write(logic [11:0] address, logic [31:0] data);
        if (is_config(address)) begin
            shadow[address[6:2]] = data & config_mask(address);
        end
    endfunction

    // APB master
    bit apb_busy = 1'b0;

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit at_once,
                              output logic [31:0] rdata, output bit error, output bit completed);
        int waited;
        waited = 0;
        completed = 1'b0;
        error = 1'b0;
        rdata = '0;
        apb_busy = 1'b1;
        if (!at_once) begin
            @(posedge pclk);
            #1;
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? wdata : 32'h0;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        while (!completed && waited < APB_LIMIT) begin
            @(negedge pclk);
            if (apb_pready) begin
                completed = 1'b1;
                rdata = apb_prdata;
                error = apb_pslverr;
            end
            @(posedge pclk);
            #1;
            waited++;
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_busy = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit want_error, input string what);
        logic [31:0] unused;
        bit error;
        bit completed;
        apb_access(1'b1, address, data, 1'b0, unused, error, completed);
        if (!completed) begin
            fail($sformatf("%s: write of 0x%03h did not complete in %0d pclk cycles", what, address, APB_LIMIT));
        end else if (error != want_error) begin
            fail($sformatf("%s: write of 0x%08h to 0x%03h gave PSLVERR %0d, expected %0d", what, data, address, error, want_error));
        end
        if (completed && !error) begin
            note_write(address, data);
        end
    endtask

    task automatic apb_read(input logic [11:0] address, input logic [31:0] want, input bit want_error, input string what);
        logic [31:0] data;
        bit error;
        bit completed;
        apb_access(1'b0, address, 32'h0, 1'b0, data, error, completed);
        if (!completed) begin
            fail($sformatf("%s: read of 0x%03h did not complete in %0d pclk cycles", what, address, APB_LIMIT));
        end else if (error != want_error) begin
            fail($sformatf("%s: read of 0x%03h gave PSLVERR %0d, expected %0d", what, address, error, want_error));
        end else if (!error && data !== want) begin
            fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, want));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data, input string what);
        bit error;
        bit completed;
        apb_access(1'b0, address, 32'h0, 1'b0, data, error, completed);
        if (!completed || error) begin
            fail($sformatf("%s: read of 0x%03h failed (completed %0d, PSLVERR %0d)", what, address, completed, error));
        end
    endtask

    // Check every configuration register against the model
    task automatic check_config(input string what);
        apb_read(ADDR_GOLD_SEED, shadow[ADDR_GOLD_SEED[6:2]], 1'b0, what);
        apb_read(ADDR_THRESH_MULT, shadow[ADDR_THRESH_MULT[6:2]], 1'b0, what);
        for (int n = 0; n < 12; n++) begin
            logic [11:0] address;
            address = ADDR_ALPHA0 + 12'(4 * n);
            apb_read(address, shadow[address[6:2]], 1'b0, what);
        end
    endtask

    // Wait until RESET_STATUS shows the core out of reset
    task automatic wait_core_ready(input string what);
        logic [31:0] data;
        int polls;
        polls = 0;
        data = 32'h1;
        while (data[0] && polls < 40) begin
            read_register(ADDR_RESET_STATUS, data, what);
            polls++;
        end
        if (data[0]) begin
            fail($sformatf("%s: RESET_STATUS.core_reset still 1 after %0d reads", what, polls));
        end
    endtask

    // East port monitor
    // Outputs are sampled at the falling clk_fast edge, which gives the values that the next
    // rising edge sees, and tready only changes just after the solver's own rising edges.
    typedef struct packed {
        logic valid;
        logic ready;
        logic last;
        logic [12:0] user;
        logic [127:0] data;
    } east_sample_t;

    east_sample_t east_before = '0;
    east_sample_t east_now = '0;
    bit east_started = 1'b0;
    int east_next = 0;
    int east_limit = 0;
    bit east_quiet = 1'b0;
    longint east_quiet_from = 0;
    longint last_change = 0;
    longint serial_edge [0:MAX_STREAMED-1];
    longint latency [0:MAX_STREAMED-1];
    int stream_symbol [0:MAX_STREAMED-1];
    int beat_errors = 0;
    bit reset_was_low = 1'b0;
    bit sideband_armed = 1'b0;
    bit sideband_judged = 1'b0;
    longint sideband_from = 0;

    // Tally mode counts wrong and unexpected beats for the test to judge once per symbol
    bit east_tally = 1'b0;
    int east_wrong = 0;
    int east_extra = 0;
    longint east_first_rise = -1;
    string east_first_wrong = "";

    function automatic void east_transfer(east_sample_t seen);
        logic [147:0] want;
        if (east_next >= east_limit) begin
            if (east_tally) begin
                east_extra++;
                return;
            end
            fail($sformatf("east beat beyond the %0d expected: tuser 0x%04h tlast %0d", east_limit, seen.user, seen.last));
            return;
        end
        want = east_item[east_next];
        if (seen.last !== want[144] || seen.user !== want[140:128] || seen.data !== want[127:0]) begin
            beat_errors++;
            if (east_tally) begin
                if (east_wrong == 0) begin
                    east_first_wrong = $sformatf("beat %0d tuser 0x%04h tlast %0d, expected tuser 0x%04h tlast %0d",
                                                 east_next, seen.user, seen.last, want[140:128], want[144]);
                end
                east_wrong++;
            end else begin
                fail($sformatf("east beat %0d of stream %0d: tuser 0x%04h tlast %0d tdata 0x%032h, expected tuser 0x%04h tlast %0d tdata 0x%032h",
                               east_next % STREAM_BEATS, east_next / STREAM_BEATS, seen.user, seen.last, seen.data,
                               want[140:128], want[144], want[127:0]));
            end
        end
        east_next++;
        if (east_next % STREAM_BEATS == 0) begin
            $display("east: symbol %0d streamed and checked, stream %0d of %0d (tuser symbol %0d), clk_fast edge %0d",
                     stream_symbol[east_next / STREAM_BEATS - 1], east_next / STREAM_BEATS, streamed_count, seen.user[12:11], cycle);
        end
    endfunction

    initial begin
        for (int k = 0; k < MAX_STREAMED; k++) begin
            serial_edge[k] = -1;
            latency[k] = -1;
            stream_symbol[k] = -1;
        end
        forever begin
            @(negedge clk_fast);
            east_now = '{east_tvalid, east_tready, east_tlast, east_tuser, east_tdata};
            if (east_started) begin
                bit changed;
                changed = east_now.valid !== east_before.valid || east_now.last !== east_before.last
                       || east_now.user !== east_before.user || east_now.data !== east_before.data;

                // Outputs change only just after the solver's clk_div2 edges
                if (solver_phase < 0) begin
                    if (east_now.valid && cycle > RESET_ACTS) begin
                        fail("east_tvalid high before the first frame sync");
                    end
                end else if (changed) begin
                    if (!solver_rise) begin
                        fail($sformatf("east outputs changed at a clk_fast edge that is not a solver clk_div2 edge (previous change at edge %0d)",
                                       last_change));
                    end
                    last_change = cycle;
                end

                // Note where east_tvalid first rises for the tally
                if (east_tally && east_now.valid && !east_before.valid && east_first_rise < 0) begin
                    east_first_rise = cycle;
                end

                // Quiet during and after a reset
                if (east_quiet && cycle >= east_quiet_from && east_now.valid) begin
                    fail("east_tvalid high while the core is in reset or not yet aligned");
                end

                // Transfers and holds at the solver's edges
                if (solver_phase >= 0 && solver_rise && east_before.valid) begin
                    if (east_before.ready) begin
                        east_transfer(east_before);
                    end else if (!east_now.valid || east_now.last !== east_before.last || east_now.user !== east_before.user
                                 || east_now.data !== east_before.data) begin
                        fail("east beat withdrawn or changed while east_tready was low");
                    end
                end

                // Sideband from reset until the first beat
                // The window opens at the first clk_div2 edge at which east_tvalid is judged after
                // rst_n falls. Before the first frame sync the bench has no clk_div2 of its own, and
                // the window then opens at the first clk_fast edge at which east_tvalid is judged.
                if (!rst_n && !reset_was_low) begin
                    sideband_armed = 1'b1;
                    sideband_judged = 1'b0;
                    sideband_from = cycle + RESET_QUIET_CYCLES;
                    if (sideband_from <= RESET_ACTS) begin
                        sideband_from = RESET_ACTS + 1;
                    end
                end
                reset_was_low = !rst_n;
                if (sideband_armed && cycle >= sideband_from && (solver_phase < 0 || solver_rise)) begin
                    sideband_armed = 1'b0;
                    sideband_judged = 1'b1;
                end
                if (sideband_judged) begin
                    if (east_now.valid) begin
                        sideband_judged = 1'b0;
                        $display("east: first beat after the reset, tuser and tlast held 0 until clk_fast edge %0d", cycle);
                    end else if (east_now.user !== 13'h0 || east_now.last !== 1'b0) begin
                        sideband_judged = 1'b0;
                        fail($sformatf("east_tuser 0x%04h and east_tlast %0d after a reset and before the first beat, expected 0",
                                       east_now.user, east_now.last));
                    end
                end

                // Latency at the first beat of a stream
                // A first beat that follows the previous stream's last transfer with no gap
                // raises no east_tvalid edge, so it is taken where that transfer moves.
                if (east_now.valid && east_next % STREAM_BEATS == 0
                    && (!east_before.valid || (solver_phase >= 0 && solver_rise && east_before.ready))) begin
                    int stream;
                    stream = east_next / STREAM_BEATS;
                    if (stream < streamed_count && latency[stream] < 0) begin
                        if (serial_edge[stream] < 0) begin
                            fail($sformatf("%s: first east beat of symbol %0d before its last west beat was sampled",
                                           case_name, stream_symbol[stream]));
                        end else begin
                            judge_latency(stream);
                        end
                    end
                end
            end
            east_before = east_now;
            east_started = 1'b1;
        end
    end

    // Port drivers for one pass of a case
    int line_now = -1;
    longint line_edge [0:MAX_WEST+1];
    bit play_stop = 1'b0;
    bit play_ignored = 1'b0;
    bit hold_config = 1'b0;
    bit config_done = 1'b0;
    int drivers = 0;
    int apb_reset_line = -1;
    bit apb_reset_done = 1'b0;

    // Random back-pressure for cases whose expected stream does not depend on east_tready
    bit random_tready = 1'b0;
    logic [15:0] tready_lfsr = 16'hACE1;

    function automatic void apply_line(int t);
        logic [87:0] line;
        int p;
        int n;
        line = (t < west_count) ? west_line[t] : 88'h0;
        p = int'(line[87:80]);
        n = int'(line[79:64]);
        for (int l = 0; l < LANES; l++) begin
            logic [7:0] side;
            side = line[8*l +: 8];
            west_valid[l] = side[7];
            west_symbol_start[l] = side[6];
            west_subband_start[l] = side[5];
            west_antenna[3*l +: 3] = side[2:0];
            if (t < west_count && side[7]) begin
                west_data[96*l +: 96] = payload[SYMBOL_BEATS * ((p + l) % PAYLOADS) + n];
            end else begin
                west_data[96*l +: 96] = '0;
            end
        end
    endfunction

    task automatic drive_ports();
        int next_sync;
        int next_tready;
        logic [15:0] pattern;
        int pattern_cycle;
        longint sync_edge;
        next_sync = 0;
        next_tready = 0;
        pattern = 16'hFFFF;
        pattern_cycle = 0;
        sync_edge = -1;
        while (!play_stop) begin
            step();
            frame_sync = (cycle == sync_edge);

            // Drive the next west line at each clk_div4 edge
            if (front_rise) begin
                line_now++;
                if (line_now <= MAX_WEST) begin
                    line_edge[line_now] = cycle;
                end
                apply_line(line_now);
                if (!play_ignored) begin
                    if (line_now > 0 && line_now % 4096 == 0 && line_now < west_count) begin
                        $display("west: line %0d of %0d", line_now, west_count);
                    end

                    // Time the next frame sync so that the dividers see it in the line's cycle with its hold
                    if (next_sync < sync_count && int'(sync_item[next_sync][35:4]) == line_now + 1) begin
                        sync_edge = cycle + 1 + ((int'(sync_item[next_sync][3:0]) + 3) % 4);
                        $display("west: frame sync for line %0d with hold %0d", line_now + 1, sync_item[next_sync][3:0]);
                        next_sync++;
                    end

                    // The serializer samples a line one clk_fast cycle after the clk_div4 edge that ends it
                    for (int k = 0; k < streamed_count; k++) begin
                        if (int'(streamed_item[k][31:0]) + 1 == line_now) begin
                            serial_edge[k] = cycle + 1;
                        end
                    end
                end
            end

            // Follow the tready pattern on the solver's clk_div2
            if (!play_ignored && solver_rise) begin
                if (next_tready < tready_count && line_now >= int'(tready_item[next_tready][47:16])) begin
                    pattern = tready_item[next_tready][15:0];
                    pattern_cycle = 0;
                    next_tready++;
                end else begin
                    pattern_cycle++;
                end
                east_tready = pattern[pattern_cycle % 16];
                if (random_tready && tready_count == 0) begin
                    tready_lfsr = {tready_lfsr[14:0], tready_lfsr[15] ^ tready_lfsr[13] ^ tready_lfsr[12] ^ tready_lfsr[10]};
                    east_tready = tready_lfsr[0];
                end
            end
        end
        east_tready = 1'b1;
        west_valid = '0;
        west_symbol_start = '0;
        west_subband_start = '0;
        drivers--;
    endtask

    // Move each group of accesses that holds a COMMIT inside a symbol to the line after that
    // symbol's first beat. The commit still lands after the symbol's snapshot, because the
    // crossing alone takes several pclk cycles, so the expected stream is unchanged.
    bit commit_after_start = 1'b0;
    int config_start [0:MAX_CONFIG-1];

    task automatic plan_config();
        for (int i = 0; i < config_count; i++) begin
            config_start[i] = int'(config_item[i][79:48]);
        end
        if (!commit_after_start) begin
            return;
        end
        for (int i = 0; i < config_count; i++) begin
            int line;
            int symbol_start;
            line = int'(config_item[i][79:48]);
            symbol_start = -1;
            if (config_item[i][47:44] == 4'd1 && config_item[i][43:32] == ADDR_COMMIT) begin
                for (int t = 0; t < line && t < west_count; t++) begin
                    if (west_line[t][6]) begin
                        symbol_start = t;
                    end
                end
            end
            if (symbol_start >= 0 && line - symbol_start >= 1000 && line - symbol_start < SYMBOL_BEATS) begin
                for (int j = 0; j < config_count; j++) begin
                    if (int'(config_item[j][79:48]) == line) begin
                        config_start[j] = symbol_start + 1;
                    end
                end
                $display("config: accesses of line %0d moved to line %0d, just after a symbol start", line, symbol_start + 1);
            end
        end
    endtask

    task automatic run_config();
        config_done = 1'b0;
        for (int i = 0; i < config_count && !play_stop; i++) begin
            int start;
            int operation;
            logic [11:0] address;
            logic [31:0] data;
            start = config_start[i];
            operation = int'(config_item[i][47:44]);
            address = config_item[i][43:32];
            data = config_item[i][31:0];
            while ((line_now < start || hold_config) && !play_stop) begin
                @(posedge pclk);
                #1;
                if (apb_reset_line >= 0 && !apb_reset_done && line_now >= apb_reset_line) begin
                    apb_reset_in_traffic();
                end
            end
            if (play_stop) begin
                break;
            end
            if (operation == 1) begin
                apb_write(address, data, 1'b0, $sformatf("%s access %0d", case_name, i));
            end else if (operation == 2) begin
                apb_read(address, data, 1'b0, $sformatf("%s access %0d", case_name, i));
            end else begin
                fail($sformatf("%s access %0d has operation %0d", case_name, i, operation));
            end
        end
        config_done = 1'b1;
        while (!play_stop) begin
            @(posedge pclk);
            #1;
            if (apb_reset_line >= 0 && !apb_reset_done && line_now >= apb_reset_line && !hold_config) begin
                apb_reset_in_traffic();
            end
        end
        drivers--;
    endtask

    // Start a pass of the loaded case; line 0 goes out at the next clk_div4 edge
    task automatic start_case();
        line_now = -1;
        east_next = 0;
        east_limit = east_count;
        east_quiet = 1'b0;
        play_stop = 1'b0;
        play_ignored = 1'b0;
        hold_config = 1'b0;
        for (int k = 0; k < MAX_STREAMED; k++) begin
            serial_edge[k] = -1;
            latency[k] = -1;
        end
        map_symbols();
        plan_config();
        drivers = 2;
        fork
            drive_ports();
            run_config();
        join_none
        allow(4 * longint'(west_count) + 40000);
    endtask

    // Stop the drivers and wait for them to leave
    task automatic stop_case();
        play_stop = 1'b1;
        while (drivers > 0) begin
            step();
        end
        play_stop = 1'b0;
    endtask

    // Play the case to its end and check what it streamed
    task automatic finish_case();
        int quiet_lines;
        quiet_lines = 0;
        while (!(config_done && line_now >= west_count && east_next >= east_limit && quiet_lines > 64)) begin
            step();
            if (front_rise) begin
                quiet_lines = (config_done && east_next >= east_limit && line_now >= west_count) ? quiet_lines + 1 : 0;
            end
        end
        stop_case();
        account_latency(-1);
        $display("%s: %0d east beats checked, %0d wrong", case_name, east_next, beat_errors);
    endtask

    // Latency of every symbol
    // A symbol of the stimulus is expected on the east port when the case lists a stream whose
    // last west line lies between its start and the next symbol's start. Symbols that the case
    // does not stream (a missing start, a malformed beat, an overflow, a phase error) and
    // symbols that rst_n cuts off are counted as not expected.
    int latency_largest = -1;
    int latency_reference = -1;
    string latency_first = "";
    int latency_sent = 0;
    int latency_checked = 0;
    int latency_unstreamed = 0;
    int latency_cut = 0;
    int latency_ignored = 0;
    int cases_played = 0;
    int symbol_start [0:MAX_SYMBOLS-1];
    int symbol_stream [0:MAX_SYMBOLS-1];
    int symbols_mapped = 0;

    // Number the stimulus symbols by their starts on lane 0 and place each expected stream
    task automatic map_symbols();
        int found;
        found = 0;
        for (int t = 0; t < west_count; t++) begin
            if (west_line[t][6]) begin
                if (found < MAX_SYMBOLS) begin
                    symbol_start[found] = t;
                    symbol_stream[found] = -1;
                end
                found++;
            end
        end
        symbols_mapped = (found < MAX_SYMBOLS) ? found : MAX_SYMBOLS;
        if (found != symbol_count || found > MAX_SYMBOLS) begin
            fail($sformatf("%s: west.hex holds %0d symbol starts on lane 0, the header %0d, the bench at most %0d",
                           case_name, found, symbol_count, MAX_SYMBOLS));
        end
        for (int k = 0; k < streamed_count; k++) begin
            int last_line;
            last_line = int'(streamed_item[k][31:0]);
            stream_symbol[k] = -1;
            for (int symbol = 0; symbol < symbols_mapped; symbol++) begin
                if (last_line >= symbol_start[symbol] && (symbol == symbols_mapped - 1 || last_line < symbol_start[symbol + 1])) begin
                    stream_symbol[k] = symbol;
                    symbol_stream[symbol] = k;
                end
            end
            if (stream_symbol[k] < 0 || (k > 0 && stream_symbol[k] <= stream_symbol[k - 1])) begin
                fail($sformatf("%s: stream %0d ends on west line %0d, which belongs to no symbol of its own",
                               case_name, k, last_line));
            end
        end
    endtask

    // Check one symbol against the limit and against the run's first symbol
    function automatic void judge_latency(int stream);
        int symbol;
        symbol = stream_symbol[stream];
        latency[stream] = cycle - serial_edge[stream];
        latency_checked++;
        $display("latency: %s symbol %0d, %0d clk_fast cycles from its last west beat to its first east beat",
                 case_name, symbol, latency[stream]);
        if (latency[stream] > LATENCY_LIMIT) begin
            fail($sformatf("%s: symbol %0d latency %0d exceeds the limit of %0d", case_name, symbol, latency[stream], LATENCY_LIMIT));
        end
        if (streamed_item[stream][35:32] != 0) begin
            if (latency_reference < 0) begin
                latency_reference = int'(latency[stream]);
                latency_first = $sformatf("%s symbol %0d", case_name, symbol);
            end else if (latency[stream] != latency_reference) begin
                fail($sformatf("%s: symbol %0d latency %0d differs from %0d of the run's first symbol (%s)",
                               case_name, symbol, latency[stream], latency_reference, latency_first));
            end
        end
        if (latency[stream] > latency_largest) begin
            latency_largest = int'(latency[stream]);
        end
    endfunction

    // Account for every symbol of a pass, at its end or where rst_n cuts it off. A symbol
    // that the reset cuts off is expected only if its last west beat was sampled more than the
    // limit before the reset, because its first east beat must then have come already. Symbols
    // whose start was never driven are not counted.
    task automatic account_latency(input longint cut_edge);
        int sent;
        int expected;
        int checked;
        int cut;
        int unstreamed;
        string pass;
        string not_expected;
        sent = 0;
        expected = 0;
        checked = 0;
        cut = 0;
        unstreamed = 0;
        pass = case_name;
        not_expected = "";
        if (cut_edge >= 0) begin
            pass = {case_name, " up to rst_n"};
        end
        for (int symbol = 0; symbol < symbols_mapped; symbol++) begin
            int k;
            k = symbol_stream[symbol];
            if (cut_edge >= 0 && symbol_start[symbol] > line_now) begin
                continue;
            end
            sent++;
            if (k < 0) begin
                unstreamed++;
                not_expected = {not_expected, $sformatf("%s symbol %0d not streamed by the case", not_expected == "" ? ":" : ",", symbol)};
            end else if (latency[k] >= 0) begin
                expected++;
                checked++;
            end else if (cut_edge >= 0 && (serial_edge[k] < 0 || serial_edge[k] + LATENCY_LIMIT >= cut_edge)) begin
                cut++;
                not_expected = {not_expected, $sformatf("%s symbol %0d cut off by rst_n", not_expected == "" ? ":" : ",", symbol)};
            end else begin
                expected++;
                fail($sformatf("%s: no latency measured for symbol %0d", case_name, symbol));
            end
        end
        latency_sent += sent;
        latency_cut += cut;
        latency_unstreamed += unstreamed;
        cases_played++;
        $display("latency: %s, %0d symbols sent, %0d expected, %0d checked, %0d not expected%s",
                 pass, sent, expected, checked, sent - expected, not_expected);
    endtask

    // Sum up the run
    task automatic report_latency();
        if (cases_played == 0) begin
            $display("latency: no west traffic in this run, 0 symbols checked");
            return;
        end
        $display("latency: %0d symbols sent in this run, %0d checked, first %0d (%s), largest %0d, limit %0d clk_fast cycles",
                 latency_sent, latency_checked, latency_reference, latency_first, latency_largest, LATENCY_LIMIT);
        $display("latency: not expected are %0d symbols that the cases do not stream, %0d cut off by rst_n and %0d starts replayed while west input is ignored",
                 latency_unstreamed, latency_cut, latency_ignored);
        if (latency_checked == 0) begin
            fail("latency: west traffic was played but no symbol was checked");
        end
    endtask

    // Power up with both resets at their minimum length and align the dividers
    task automatic power_up();
        rst_n = 1'b0;
        apb_presetn = 1'b0;
        east_quiet = 1'b1;
        east_quiet_from = cycle + RESET_QUIET_CYCLES;
        clear_shadow();
        pclk_edges(APB_RESET_CYCLES + 1);
        apb_presetn = 1'b1;
        while (cycle < RESET_CYCLES + 2) begin
            step();
        end
        rst_n = 1'b1;
        steps(8);
        wait_core_ready("power-up");
        apb_read(ADDR_ID, ID_VALUE, 1'b0, "power-up ID");
        apb_read(ADDR_STATUS, 32'h0, 1'b0, "power-up STATUS before frame sync");
        send_frame_sync();
        steps(RESET_CYCLES);
        east_quiet = 1'b0;
    endtask

    task automatic load_payloads();
        $readmemh({case_root, "/payloads.hex"}, payload);
    endtask

    // apb_presetn alone in mid-traffic
    // An access is caught in flight, another is tried during the reset, and the first access
    // after the release starts in the first pclk cycle after it.
    task automatic apb_reset_in_traffic();
        logic [31:0] data;
        bit error;
        bit completed;
        apb_reset_done = 1'b1;
        $display("apb reset: apb_presetn in mid-traffic at west line %0d", line_now);

        // Catch a configuration read in flight
        apb_busy = 1'b1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = ADDR_GOLD_SEED;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        @(posedge pclk);
        #1;
        apb_presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;

        // Try a write during the reset
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr = ADDR_THRESH_MULT;
        apb_pwdata = shadow[ADDR_THRESH_MULT[6:2]] ^ 32'h5A;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        repeat (APB_RESET_CYCLES - 2) begin
            @(negedge pclk);
            if (apb_pready && !apb_pslverr) begin
                fail("APB completed a write without PSLVERR while apb_presetn was low");
            end
            @(posedge pclk);
            #1;
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_presetn = 1'b1;
        apb_busy = 1'b0;

        // Serve the first access after the release
        apb_access(1'b0, ADDR_GOLD_SEED, 32'h0, 1'b0, data, error, completed);
        if (!completed || error || data !== shadow[ADDR_GOLD_SEED[6:2]]) begin
            fail($sformatf("apb reset: first read after apb_presetn gave completed %0d PSLVERR %0d data 0x%08h, expected 0x%08h",
                           completed, error, data, shadow[ADDR_GOLD_SEED[6:2]]));
        end
        check_config("apb reset: configuration kept");
        apb_read(ADDR_ID, ID_VALUE, 1'b0, "apb reset: ID");
        apb_read(ADDR_RESET_STATUS, 32'h0, 1'b0, "apb reset: RESET_STATUS");
        $display("apb reset: done at west line %0d", line_now);
    endtask

    // rst_n at exactly its minimum length, with either a configuration write from the falling
    // edge or an access in the first pclk cycle after the release
    task automatic short_core_reset(input string what, input bit with_apb_reset, input bit access_during);
        logic [31:0] data;
        bit error;
        bit completed;
        longint fell;
        int periods;
        fell = cycle;
        rst_n = 1'b0;
        east_quiet = 1'b1;
        east_quiet_from = cycle + RESET_QUIET_CYCLES;
        fork
            begin
                steps(RESET_CYCLES);
                rst_n = 1'b1;
            end
            begin
                if (with_apb_reset) begin
                    apb_presetn = 1'b0;
                    pclk_edges(APB_RESET_CYCLES);
                    apb_presetn = 1'b1;
                end
            end
            begin
                if (access_during) begin
                    apb_access(1'b1, ADDR_ALPHA0 + 12'd44, 32'h7777_8888, 1'b1, data, error, completed);
                    periods = $rtoi((cycle - fell) * period_ns / 10.0);
                    if (!completed) begin
                        fail($sformatf("%s: a write during rst_n did not complete", what));
                    end else if (!error && periods >= RESET_SEEN_EDGES) begin
                        fail($sformatf("%s: a write during rst_n completed without PSLVERR %0d pclk cycles after the fall", what, periods));
                    end
                    $display("%s: write from the fall of rst_n gave PSLVERR %0d", what, error);
                end
            end
        join
        clear_shadow();
        if (!access_during) begin
            apb_access(1'b1, ADDR_ALPHA0 + 12'd4, 32'h5555_6666, 1'b1, data, error, completed);
            if (!completed) begin
                fail($sformatf("%s: the first access after rst_n did not complete", what));
            end else if (!error) begin
                note_write(ADDR_ALPHA0 + 12'd4, 32'h5555_6666);
            end
            $display("%s: first access after rst_n gave PSLVERR %0d", what, error);
        end
    endtask

    // Leave every lane with pending and committed settings that differ from the reset values
    // and from each other. The last write on the lane bus is a THRESH_MULT, not a COMMIT, so
    // that a bus that kept repeating its last write after the reset would be seen.
    task automatic program_non_default();
        $display("core reset: non-default settings committed, then THRESH_MULT written again");
        apb_write(ADDR_GOLD_SEED, 32'h2468_ACE1, 1'b0, "core reset: GOLD_SEED");
        apb_write(ADDR_THRESH_MULT, 32'h0000_005B, 1'b0, "core reset: THRESH_MULT");
        for (int n = 0; n < 12; n++) begin
            apb_write(ADDR_ALPHA0 + 12'(4 * n), 32'h1800_E800 + 32'(n * 32'h0101_0101), 1'b0, "core reset: ALPHA");
        end
        apb_write(ADDR_COMMIT, 32'h0, 1'b0, "core reset: COMMIT");
        apb_write(ADDR_THRESH_MULT, 32'h0000_0063, 1'b0, "core reset: THRESH_MULT again");
    endtask

    // rst_n alone in mid-traffic
    task automatic core_reset_in_traffic(input int stop_line);

        // Wait for the chosen line with no access in flight
        while (line_now < stop_line) begin
            step();
        end
        hold_config = 1'b1;
        while (apb_busy) begin
            step();
        end
        program_non_default();
        $display("core reset: rst_n in mid-traffic at west line %0d, %0d east beats so far", line_now, east_next);
        account_latency(cycle);
        short_core_reset("core reset", 1'b0, 1'b1);

        // Beats before the frame sync must be ignored
        stop_case();
        start_ignored();
        wait_core_ready("core reset");
        check_config("core reset: configuration after rst_n");
        apb_read(ADDR_STATUS, 32'h0, 1'b0, "core reset: STATUS after rst_n");
        apb_read(ADDR_LANE_ERROR, 32'h0, 1'b0, "core reset: LANE_ERROR after rst_n");
        apb_read(ADDR_SYMBOLS_STREAMED, 32'h0, 1'b0, "core reset: SYMBOLS_STREAMED after rst_n");
        apb_read(ADDR_LAST_SYMBOL, 32'h0, 1'b0, "core reset: LAST_SYMBOL after rst_n");
        finish_ignored(300);
        send_frame_sync();
        steps(RESET_CYCLES);
        east_quiet = 1'b0;
        $display("core reset: aligned again");
    endtask

    // Replay the first beats of the case's first symbol while the lanes must ignore them
    int ignored_first = 0;

    task automatic start_ignored();
        ignored_first = 0;
        while (ignored_first < west_count - 1 && !west_line[ignored_first][6]) begin
            ignored_first++;
        end
        play_ignored = 1'b1;
        latency_ignored++;
        line_now = ignored_first - 1;
        drivers = 1;
        fork
            drive_ports();
        join_none
    endtask

    task automatic finish_ignored(input int count);
        while (line_now < ignored_first + count) begin
            step();
        end
        stop_case();
        play_ignored = 1'b0;
    endtask

    // Release rst_n at each residue of the divider phase, each followed by a frame sync
    task automatic reset_residues();
        for (int residue = 0; residue < 4; residue++) begin
            logic [31:0] status;
            rst_n = 1'b0;
            east_quiet = 1'b1;
            east_quiet_from = cycle + RESET_QUIET_CYCLES;
            steps(RESET_CYCLES);
            while (front_phase != residue) begin
                step();
            end
            rst_n = 1'b1;
            clear_shadow();
            $display("residues: rst_n released after a phase %0d edge", residue);
            start_ignored();
            wait_core_ready("residues");
            apb_read(ADDR_STATUS, 32'h0, 1'b0, "residues: STATUS before the frame sync");
            finish_ignored(100);
            send_frame_sync();
            steps(RESET_CYCLES);
            read_register(ADDR_STATUS, status, "residues: STATUS after the frame sync");
            if (!status[3]) begin
                fail($sformatf("residues: STATUS 0x%08h after the frame sync, aligned not set", status));
            end

            // A second frame sync in phase must change nothing
            apb_write(ADDR_STATUS, STATUS_STICKY, 1'b0, "residues: clear STATUS");
            send_frame_sync();
            steps(RESET_CYCLES);
            apb_read(ADDR_STATUS, STATUS_ALIGNED, 1'b0, "residues: STATUS after a frame sync in phase");
        end
        east_quiet = 1'b0;
    endtask

    // Registers and errors with no traffic
    task automatic register_checks();
        logic [11:0] unmapped [0:9];
        logic [11:0] read_only [0:5];
        unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h054, 12'h058, 12'h05C, 12'h078, 12'h100, 12'hFFC};
        read_only = '{ADDR_ID, ADDR_RESET_STATUS, ADDR_SYMBOLS_STREAMED, ADDR_SYMBOLS_DROPPED, ADDR_OVERFLOWS, ADDR_LAST_SYMBOL};

        // Identification and reset values
        $display("registers: reset values");
        apb_read(ADDR_ID, ID_VALUE, 1'b0, "registers: ID");
        apb_read(ADDR_RESET_STATUS, 32'h0, 1'b0, "registers: RESET_STATUS");
        check_config("registers: reset values");
        apb_read(ADDR_COMMIT, 32'h0, 1'b0, "registers: COMMIT reads 0");
        apb_write(ADDR_STATUS, STATUS_STICKY, 1'b0, "registers: clear what the alignment left");
        apb_read(ADDR_STATUS, STATUS_ALIGNED, 1'b0, "registers: STATUS");
        apb_read(ADDR_LANE_ERROR, 32'h0, 1'b0, "registers: LANE_ERROR");
        apb_read(ADDR_SYMBOLS_STREAMED, 32'h0, 1'b0, "registers: SYMBOLS_STREAMED");
        apb_read(ADDR_SYMBOLS_DROPPED, 32'h0, 1'b0, "registers: SYMBOLS_DROPPED");
        apb_read(ADDR_OVERFLOWS, 32'h0, 1'b0, "registers: OVERFLOWS");
        apb_read(ADDR_LAST_SYMBOL, 32'h0, 1'b0, "registers: LAST_SYMBOL");

        // Errors for unmapped and read-only addresses
        $display("registers: PSLVERR for unmapped and read-only addresses");
        foreach (unmapped[i]) begin
            apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, "registers: unmapped write");
            apb_read(unmapped[i], 32'h0, 1'b1, "registers: unmapped read");
        end
        foreach (read_only[i]) begin
            apb_write(read_only[i], 32'hFFFF_FFFF, 1'b1, "registers: read-only write");
        end
        apb_read(ADDR_ID, ID_VALUE, 1'b0, "registers: ID after writes");
        apb_read(ADDR_SYMBOLS_STREAMED, 32'h0, 1'b0, "registers: SYMBOLS_STREAMED after a write");
        check_config("registers: unchanged by refused writes");

        // Every configuration register holds its own value
        $display("registers: write and read back");
        apb_write(ADDR_GOLD_SEED, 32'hFFFF_FFFF, 1'b0, "registers: GOLD_SEED");
        apb_write(ADDR_THRESH_MULT, 32'hFFFF_FFA5, 1'b0, "registers: THRESH_MULT");
        for (int n = 0; n < 12; n++) begin
            apb_write(ADDR_ALPHA0 + 12'(4 * n), {16'(16'hA000 + n), 16'(16'h0100 * (n + 1) + n)}, 1'b0, "registers: ALPHA");
        end
        check_config("registers: read back");
        apb_write(ADDR_GOLD_SEED, 32'h1234_5678, 1'b0, "registers: GOLD_SEED");
        apb_write(ADDR_GOLD_SEED, 32'h0765_4321, 1'b0, "registers: GOLD_SEED again");
        check_config("registers: last write wins");
    endtask

    // Sweep the rst_n assertion over every clk_fast cycle of a configuration write
    task automatic reset_sweep();
        longint begun;
        longint took;
        logic [31:0] data;
        bit error;
        bit completed;

        // Time one write from its setup edge to its completion
        @(posedge pclk);
        begun = cycle;
        apb_access(1'b1, ADDR_GOLD_SEED, 32'h0000_0001, 1'b0, data, error, completed);
        took = cycle - begun;
        if (!completed || error) begin
            fail("sweep: reference write failed");
        end
        note_write(ADDR_GOLD_SEED, 32'h1);
        $display("sweep: a configuration write takes %0d clk_fast cycles", took);

        for (int offset = 0; offset <= took + 16; offset++) begin
            longint fell;
            longint done_at;
            int edges_after;
            logic [31:0] value;
            value = 32'h0100_0000 + offset;
            fell = -1;
            done_at = -1;
            edges_after = 0;
            allow(40000);
            @(posedge pclk);
            fork
                begin
                    apb_access(1'b1, ADDR_GOLD_SEED, value, 1'b0, data, error, completed);
                    done_at = cycle;
                end
                begin
                    repeat (offset + 1) @(posedge clk_fast);
                    #(quarter_ns);
                    rst_n = 1'b0;
                    fell = cycle;
                    steps(RESET_CYCLES);
                    rst_n = 1'b1;
                end
                begin
                    // Count the pclk edges from the reset to the completion
                    while (fell < 0 || (done_at < 0 && apb_busy)) begin
                        @(posedge pclk);
                        if (fell >= 0 && apb_busy) begin
                            edges_after++;
                        end
                    end
                end
            join
            clear_shadow();
            if (!completed) begin
                fail($sformatf("sweep offset %0d: the write did not complete", offset));
            end else if (!error && edges_after >= RESET_SEEN_EDGES) begin
                fail($sformatf("sweep offset %0d: the write completed without PSLVERR %0d pclk edges after rst_n fell", offset, edges_after));
            end
            wait_core_ready($sformatf("sweep offset %0d", offset));
            apb_read(ADDR_GOLD_SEED, 32'h0, 1'b0, $sformatf("sweep offset %0d: GOLD_SEED after the reset (PSLVERR %0d)", offset, error));
            if (offset % 8 == 0) begin
                $display("sweep: offset %0d, PSLVERR %0d, completed %0d pclk edges after the reset", offset, error, edges_after);
            end
        end
    endtask

    // Resets with no traffic
    task automatic minimum_resets();
        logic [31:0] data;
        bit error;
        bit completed;
        longint fell;

        // A long rst_n, with accesses during it
        $display("resets: accesses during rst_n");
        apb_write(ADDR_GOLD_SEED, 32'h0ABC_DEF0, 1'b0, "resets: GOLD_SEED");
        apb_write(ADDR_ALPHA0 + 12'd8, 32'h1111_2222, 1'b0, "resets: ALPHA2");
        fell = cycle;
        rst_n = 1'b0;
        pclk_edges(RESET_SEEN_EDGES);
        apb_read(ADDR_RESET_STATUS, 32'h1, 1'b0, "resets: RESET_STATUS during rst_n");
        apb_read(ADDR_ID, ID_VALUE, 1'b0, "resets: ID during rst_n");
        apb_write(ADDR_ALPHA0, 32'h3333_4444, 1'b1, "resets: write during rst_n");
        apb_read(ADDR_GOLD_SEED, 32'h0, 1'b1, "resets: read during rst_n");
        apb_write(ADDR_COMMIT, 32'h1, 1'b1, "resets: commit during rst_n");
        rst_n = 1'b1;
        clear_shadow();
        wait_core_ready("resets: after a long rst_n");
        check_config("resets: after a long rst_n");
        send_frame_sync();
        steps(RESET_CYCLES);

        // rst_n alone at its minimum length
        $display("resets: rst_n alone at %0d clk_fast cycles", RESET_CYCLES);
        apb_write(ADDR_THRESH_MULT, 32'h0000_0011, 1'b0, "resets: THRESH_MULT");
        short_core_reset("resets: rst_n alone", 1'b0, 1'b0);
        wait_core_ready("resets: after rst_n");
        check_config("resets: after rst_n");
        apb_read(ADDR_STATUS, 32'h0, 1'b0, "resets: STATUS after rst_n");
        send_frame_sync();
        steps(RESET_CYCLES);
        apb_write(ADDR_STATUS, STATUS_STICKY, 1'b0, "resets: clear what the alignment left");

        // apb_presetn alone keeps the configuration
        $display("resets: apb_presetn alone at %0d pclk cycles", APB_RESET_CYCLES);
        apb_write(ADDR_THRESH_MULT, 32'h0000_0042, 1'b0, "resets: THRESH_MULT");
        @(posedge pclk);
        #1;
        apb_presetn = 1'b0;
        pclk_edges(APB_RESET_CYCLES);
        apb_presetn = 1'b1;
        apb_access(1'b0, ADDR_THRESH_MULT, 32'h0, 1'b0, data, error, completed);
        if (!completed || error || data !== 32'h42) begin
            fail($sformatf("resets: first read after apb_presetn gave completed %0d PSLVERR %0d data 0x%08h, expected 0x00000042",
                           completed, error, data));
        end
        check_config("resets: after apb_presetn");
        apb_read(ADDR_STATUS, STATUS_ALIGNED, 1'b0, "resets: STATUS after apb_presetn");

        // Both together at their minimum lengths
        $display("resets: rst_n and apb_presetn together");
        @(posedge pclk);
        #1;
        short_core_reset("resets: both", 1'b1, 1'b0);
        apb_read(ADDR_ID, ID_VALUE, 1'b0, "resets: ID after both");
        wait_core_ready("resets: after both");
        check_config("resets: after both");
        apb_read(ADDR_STATUS, 32'h0, 1'b0, "resets: STATUS after both");
        send_frame_sync();
        steps(RESET_CYCLES);
        apb_write(ADDR_STATUS, STATUS_STICKY, 1'b0, "resets: clear what the alignment left");
        apb_read(ADDR_STATUS, STATUS_ALIGNED, 1'b0, "resets: STATUS after the frame sync");
    endtask

    // Symbols around a realignment
    // Every symbol here is payload 0 on the reset configuration, so its east beats are those
    // of the first stream of top_defaults with the symbol number put into east_tuser.

    // Read the counters this many edges after a symbol's last beat or its frame sync. An
    // aborted symbol's done comes up to 133 clk_div2 cycles after the hold, and a good one's
    // within 120 edges, so the decision has been made by then.
    localparam int DECISION_CYCLES = 800;

    logic [147:0] reference_beat [0:STREAM_BEATS-1];
    bit reference_loaded = 1'b0;
    bit full_sweep = 1'b0;
    int counted_streamed = 0;
    int counted_dropped = 0;
    int counted_overflows = 0;
    longint previous_last_edge = -1;

    task automatic load_reference();
        if (reference_loaded) begin
            return;
        end
        load_case("top_defaults");
        if (streamed_count < 1 || east_item[0][140:139] !== 2'd0) begin
            fail("top_defaults does not stream payload 0 as symbol 0, so the realignment tests have no reference");
        end
        for (int i = 0; i < STREAM_BEATS; i++) begin
            reference_beat[i] = east_item[i];
        end
        streamed_count = 0;
        east_count = 0;
        reference_loaded = 1'b1;
    endtask

    // Drive beat n of the symbol on every lane, lane l carrying payload l
    function automatic void apply_beat(int n);
        for (int l = 0; l < LANES; l++) begin
            west_valid[l] = 1'b1;
            west_symbol_start[l] = (n == 0);
            west_subband_start[l] = (n % 16 == 0);
            west_antenna[3*l +: 3] = 3'(n / 768);
            west_data[96*l +: 96] = payload[SYMBOL_BEATS * l + n];
        end
    endfunction

    function automatic void apply_idle();
        west_valid = '0;
        west_symbol_start = '0;
        west_subband_start = '0;
        west_antenna = '0;
        west_data = '0;
    endfunction

    // Send beats 0 to count-1, beat 0 from the current edge and each next one from the front
    // end's next clk_div4 edge. The last beat stays on the bus until the edge that samples it.
    task automatic send_beats(input int count, output longint first_edge, output longint last_edge);
        apply_beat(0);
        first_edge = -1;
        for (int n = 1; n <= count; n++) begin
            step();
            while (!front_rise) begin
                step();
            end
            if (first_edge < 0) begin
                first_edge = cycle;
            end
            if (n < count) begin
                apply_beat(n);
            end
        end
        last_edge = cycle;
        apply_idle();
    endtask

    task automatic next_front_edge();
        step();
        while (!front_rise) begin
            step();
        end
    endtask

    // Drive a frame sync that the top's port samples at the given edge
    task automatic pulse_frame_sync(input longint sample_edge);
        if (cycle >= sample_edge - 1) begin
            fail($sformatf("frame sync for edge %0d asked for at edge %0d, too late", sample_edge, cycle));
            return;
        end
        while (cycle < sample_edge - 1) begin
            step();
        end
        frame_sync = 1'b1;
        step();
        frame_sync = 1'b0;
    endtask

    task automatic read_counts(input string what);
        logic [31:0] value;
        read_register(ADDR_SYMBOLS_STREAMED, value, what);
        counted_streamed = int'(value[15:0]);
        read_register(ADDR_SYMBOLS_DROPPED, value, what);
        counted_dropped = int'(value[15:0]);
        read_register(ADDR_OVERFLOWS, value, what);
        counted_overflows = int'(value[15:0]);
    endtask

    // The expected number advances at every decision, whatever its outcome
    function automatic int next_number();
        return (counted_streamed + counted_dropped + counted_overflows) % 4;
    endfunction

    // Set up the east port's expectation for one symbol
    task automatic expect_symbol(input string what, input bit streams, input int number);
        case_name = what;
        east_tally = 1'b1;
        east_next = 0;
        east_limit = streams ? STREAM_BEATS : 0;
        east_wrong = 0;
        east_extra = 0;
        east_first_rise = -1;
        east_first_wrong = "";
        streamed_count = streams ? 1 : 0;
        streamed_item[0] = {4'h1, 32'h0};
        serial_edge[0] = -1;
        latency[0] = -1;
        stream_symbol[0] = number;
        for (int i = 0; i < STREAM_BEATS; i++) begin
            east_item[i] = reference_beat[i];
            east_item[i][140:139] = 2'(number);
        end
        latency_sent++;
        if (!streams) begin
            latency_unstreamed++;
        end
        allow(4 * SYMBOL_BEATS + 40000);
    endtask

    // Judge one symbol once its decision is made and the east port is quiet again. A
    // phase_error of -1 is not judged, 0 must read clear and 1 set.
    task automatic judge_symbol(input string what, input bit streams, input int number, input int phase_error,
                                input longint last_edge, input longint from_edge);
        logic [31:0] status;
        logic [31:0] lane_error;
        logic [31:0] value;
        logic [31:0] last_symbol;
        int streamed;
        int dropped;
        int overflows;
        int quiet;
        bit good;
        string seen;
        string phase_text;

        // Read the outcome after the decision
        while (cycle < from_edge + DECISION_CYCLES) begin
            step();
        end
        read_register(ADDR_STATUS, status, what);
        read_register(ADDR_LANE_ERROR, lane_error, what);
        read_register(ADDR_SYMBOLS_STREAMED, value, what);
        streamed = int'(value[15:0]) - counted_streamed;
        read_register(ADDR_SYMBOLS_DROPPED, value, what);
        dropped = int'(value[15:0]) - counted_dropped;
        read_register(ADDR_OVERFLOWS, value, what);
        overflows = int'(value[15:0]) - counted_overflows;
        read_register(ADDR_LAST_SYMBOL, last_symbol, what);

        // Wait for any stream to end
        quiet = 0;
        while (quiet < 64) begin
            step();
            quiet = east_tvalid ? 0 : quiet + 1;
        end

        seen = $sformatf("SYMBOLS_STREAMED +%0d, SYMBOLS_DROPPED +%0d, OVERFLOWS +%0d, LANE_ERROR 0x%02h, STATUS 0x%01h, LAST_SYMBOL %0d, %0d east beats (%0d wrong, %0d unexpected)",
                         streamed, dropped, overflows, lane_error[7:0], status[3:0], last_symbol[1:0],
                         east_next + east_extra, east_wrong, east_extra);
        if (east_first_rise >= 0) begin
            seen = {seen, $sformatf(", east_tvalid rose %0d cycles after the last west beat", east_first_rise - last_edge - 1)};
        end
        if (east_wrong > 0) begin
            seen = {seen, $sformatf(", first wrong %s", east_first_wrong)};
        end
        $display("%s: %s", what, seen);

        phase_text = "";
        if (phase_error == 1) begin
            phase_text = ", phase_error set";
        end
        good = overflows == 0 && status[0] == 1'b0 && status[3] == 1'b1 && east_extra == 0;
        if (phase_error >= 0) begin
            good = good && status[2] == phase_error[0];
        end
        if (streams) begin
            good = good && streamed == 1 && dropped == 0 && lane_error[7:0] == 8'h00 && status[1] == 1'b0
                && last_symbol[1:0] == 2'(number) && east_next == STREAM_BEATS && east_wrong == 0 && latency[0] >= 0;
            if (!good) begin
                fail($sformatf("%s: expected symbol %0d streamed with the fixed latency, SYMBOLS_STREAMED +1, LANE_ERROR 0x00, STATUS dropped clear%s; got %s",
                               what, number, phase_text, seen));
            end
        end else begin
            good = good && streamed == 0 && dropped == 1 && lane_error[7:0] == 8'hFF && status[1] == 1'b1 && east_next == 0;
            if (!good) begin
                fail($sformatf("%s: expected symbol %0d dropped as aborted, SYMBOLS_DROPPED +1, LANE_ERROR 0xFF, STATUS dropped set%s, no east beat; got %s",
                               what, number, phase_text, seen));
            end
        end

        // Clear the sticky bits for the next symbol
        apb_write(ADDR_STATUS, STATUS_STICKY, 1'b0, {what, ": clear STATUS"});
        apb_write(ADDR_LANE_ERROR, 32'hFF, 1'b0, {what, ": clear LANE_ERROR"});
        counted_streamed += streamed;
        counted_dropped += dropped;
        counted_overflows += overflows;
    endtask

    // Send a whole symbol from the next front end edge, with a frame sync at an edge given
    // relative to the edge that samples its last beat
    task automatic symbol_with_sync(input string what, input bit streams, input bit with_sync, input int offset,
                                    input int phase_error);
        longint first_edge;
        longint last_edge;
        longint planned_last;
        longint sync_edge;
        int number;
        next_front_edge();
        if (previous_last_edge >= 0) begin
            $display("%s: first beat %0d beats after the previous symbol's last", what, (cycle - previous_last_edge) / 4 + 1);
        end
        planned_last = cycle + 4 * SYMBOL_BEATS;
        sync_edge = planned_last + offset;
        number = next_number();
        expect_symbol(what, streams, number);
        if (with_sync) begin
            fork
                pulse_frame_sync(sync_edge);
            join_none
        end
        send_beats(SYMBOL_BEATS, first_edge, last_edge);
        serial_edge[0] = last_edge + 1;
        previous_last_edge = last_edge;
        if (last_edge != planned_last) begin
            fail($sformatf("%s: last beat sampled at edge %0d, the bench planned %0d", what, last_edge, planned_last));
        end
        judge_symbol(what, streams, number, phase_error, last_edge, (with_sync && sync_edge > last_edge) ? sync_edge : last_edge);
    endtask

    // Out-of-phase frame sync just before a symbol whose first beat the lanes sample at the
    // seventh edge after it, first with the lanes aligned, then as the first frame sync after rst_n
    task automatic realign_first();
        int reset_cycles [0:3];
        reset_cycles = '{64, 81, 98, 114};
        load_reference();
        read_counts("realign_first");
        cases_played++;

        for (int hold = 1; hold <= 3; hold++) begin
            string what;
            longint sync_edge;
            longint first_edge;
            longint last_edge;
            int number;
            what = $sformatf("realign_first: aligned, hold %0d", hold);

            // Place the frame sync so that the dividers hold for the chosen number of cycles
            next_front_edge();
            sync_edge = cycle + hold + 1;
            number = next_number();
            expect_symbol(what, 1'b1, number);
            fork
                pulse_frame_sync(sync_edge);
            join_none
            while (cycle < sync_edge + 3) begin
                step();
            end
            send_beats(SYMBOL_BEATS, first_edge, last_edge);
            serial_edge[0] = last_edge + 1;
            previous_last_edge = last_edge;
            $display("%s: frame sync at edge %0d, first beat sampled at edge F+%0d, last at %0d", what, sync_edge,
                     first_edge - sync_edge, last_edge);
            if (first_edge != sync_edge + 7) begin
                fail($sformatf("%s: the front end's first clk_div4 edge after the frame sync is F+%0d, not F+7", what, first_edge - sync_edge));
            end
            judge_symbol(what, 1'b1, number, 1, last_edge, last_edge);
        end

        for (int round = 0; round < 4; round++) begin
            string what;
            longint released;
            longint sync_edge;
            longint first_edge;
            longint last_edge;
            int number;
            what = $sformatf("realign_first: after rst_n of %0d cycles, frame sync %0d edges after the release modulo 4",
                             reset_cycles[round], round);

            // Reset, wait until RESET_STATUS reads 0, then send the first frame sync
            $display("%s", what);
            rst_n = 1'b0;
            east_quiet = 1'b1;
            east_quiet_from = cycle + RESET_QUIET_CYCLES;
            steps(reset_cycles[round]);
            rst_n = 1'b1;
            released = cycle;
            clear_shadow();
            wait_core_ready(what);
            read_counts(what);
            sync_edge = cycle + 3;
            while ((sync_edge - released) % 4 != round) begin
                sync_edge++;
            end
            number = next_number();
            expect_symbol(what, 1'b1, number);
            fork
                pulse_frame_sync(sync_edge);
            join_none
            while (cycle < sync_edge + 3) begin
                step();
            end
            east_quiet = 1'b0;
            send_beats(SYMBOL_BEATS, first_edge, last_edge);
            serial_edge[0] = last_edge + 1;
            previous_last_edge = last_edge;
            $display("%s: released at edge %0d, frame sync at %0d, first beat sampled at F+%0d", what, released, sync_edge,
                     first_edge - sync_edge);
            judge_symbol(what, 1'b1, number, 0, last_edge, last_edge);
        end
        east_tally = 1'b0;
    endtask

    // A symbol whose last beat the lanes sample at edge L on the old phase, with a frame sync
    // at L-2, L-1 or L, then one just after its last beat, a hold inside an earlier subband
    // and a symbol that streams
    task automatic realign_last();
        load_reference();
        read_counts("realign_last");
        cases_played++;

        for (int hold = 1; hold <= 3; hold++) begin
            string what;
            what = $sformatf("realign_last: frame sync at L-%0d, hold %0d", 3 - hold, hold);
            if (hold == 3) begin
                what = "realign_last: frame sync at L, hold 3";
            end
            $display("%s", what);
            symbol_with_sync(what, 1'b0, 1'b1, hold - 3, 1);
        end

        // Whole at the west port, but the hold would delay its first east beat
        $display("realign_last: frame sync at L+2, hold 1, after the last beat passed the west register");
        symbol_with_sync("realign_last: frame sync at L+2, hold 1", 1'b0, 1'b1, 2, 1);

        begin
            string what;
            longint first_edge;
            longint last_edge;
            longint sync_edge;
            int number;
            what = "realign_last: hold inside subband 187 of antenna 3";
            $display("%s", what);
            next_front_edge();
            sync_edge = cycle + 4 * 3005 + 2;
            number = next_number();
            expect_symbol(what, 1'b0, number);
            fork
                pulse_frame_sync(sync_edge);
            join_none
            send_beats(3200, first_edge, last_edge);
            previous_last_edge = last_edge;
            judge_symbol(what, 1'b0, number, 1, last_edge, sync_edge);
        end

        $display("realign_last: a whole symbol with no frame sync");
        symbol_with_sync("realign_last: next symbol", 1'b1, 1'b0, 0, 0);
        east_tally = 1'b0;
    endtask

    // Frame syncs between a symbol's last west beat and its first east beat. A symbol is
    // dropped when a hold edge falls at or before the edge at which its first east beat is
    // due, and streams with the fixed latency when every hold edge comes later.
    task automatic realign_latency();
        int reference;
        int offsets [$];
        load_reference();
        read_counts("realign_latency");
        cases_played++;

        $display("realign_latency: reference symbol with no frame sync");
        symbol_with_sync("realign_latency: reference", 1'b1, 1'b0, 0, 0);
        reference = int'(latency[0]);
        if (reference < 0) begin
            fail("realign_latency: the reference symbol gave no latency, so the window is unknown");
            east_tally = 1'b0;
            return;
        end

        // Sweep every edge with +full_sweep, else the end of the window, one edge near its
        // start and one inside
        if (full_sweep) begin
            for (int offset = -2; offset <= reference + 4; offset++) begin
                offsets.push_back(offset);
            end
        end else begin
            offsets = {66, reference - 1, 4, reference - 2, reference - 3, reference + 1};
        end
        $display("realign_latency: latency %0d, first east beat due at L+%0d, %0d frame sync positions", reference,
                 reference + 1, offsets.size());

        foreach (offsets[k]) begin
            string what;
            string sign;
            string held;
            string outcome;
            int hold;
            bit streams;
            hold = ((offsets[k] + 3) % 4 + 4) % 4;
            streams = hold == 0 || offsets[k] + 3 > reference + 1;
            sign = "+";
            if (offsets[k] < 0) begin
                sign = "";
            end
            held = $sformatf("hold edges L+%0d to L+%0d", offsets[k] + 3, offsets[k] + 2 + hold);
            if (hold == 0) begin
                held = "in phase";
            end
            outcome = "dropped";
            if (streams) begin
                outcome = "streamed";
            end
            what = $sformatf("realign_latency: frame sync at L%s%0d, hold %0d, %s", sign, offsets[k], hold, held);
            $display("%s, expected %s", what, outcome);
            symbol_with_sync(what, streams, 1'b1, offsets[k], hold > 0 ? 1 : 0);
        end
        east_tally = 1'b0;
    endtask

    // A symbol cut off inside a subband by a beat that is itself a good first beat, with no
    // idle cycle between them, on every lane. The cut symbol is dropped and the new one streams.
    task automatic abort_restart();
        int cuts [0:1];
        cuts = '{3000, 5 * 16 + 15};
        load_reference();
        apb_write(ADDR_STATUS, STATUS_STICKY, 1'b0, "abort_restart: clear STATUS");
        apb_write(ADDR_LANE_ERROR, 32'hFF, 1'b0, "abort_restart: clear LANE_ERROR");
        read_counts("abort_restart");
        cases_played++;

        foreach (cuts[k]) begin
            string cut_what;
            string new_what;
            longint cut_first;
            longint cut_last;
            longint first_edge;
            longint last_edge;
            int cut_number;
            int new_number;
            longint expected_from;
            cut_what = $sformatf("abort_restart: symbol cut at beat %0d of subband %0d", cuts[k] % 16, cuts[k] / 16);
            new_what = $sformatf("abort_restart: symbol that starts on the beat after beat %0d", cuts[k] - 1);
            $display("%s, then a new symbol with no idle beat between", cut_what);

            // Send the cut symbol, then the whole new one from the next clk_div4 edge
            next_front_edge();
            cut_number = next_number();
            expect_symbol(cut_what, 1'b0, cut_number);
            expected_from = -1;
            cut_last = -1;
            fork
                begin
                    send_beats(cuts[k], cut_first, cut_last);
                    send_beats(SYMBOL_BEATS, first_edge, last_edge);
                end
                begin
                    while (cut_last < 0) begin
                        step();
                    end

                    // Judge the cut symbol while the new one is still arriving
                    judge_symbol(cut_what, 1'b0, cut_number, 0, cut_last, cut_last + 4);
                    new_number = next_number();
                    expect_symbol(new_what, 1'b1, new_number);
                    expected_from = cycle;
                end
            join
            $display("%s: last beat at edge %0d, new symbol's first beat at edge %0d", cut_what, cut_last, first_edge);
            if (first_edge != cut_last + 4) begin
                fail($sformatf("%s: the new symbol's first beat came %0d edges after the cut symbol's last, not 4", cut_what,
                               first_edge - cut_last));
            end
            if (expected_from > last_edge) begin
                fail($sformatf("%s: the cut symbol was still being judged when the new one ended", cut_what));
            end
            serial_edge[0] = last_edge + 1;
            previous_last_edge = last_edge;
            judge_symbol(new_what, 1'b1, new_number, 0, last_edge, last_edge);
        end
        east_tally = 1'b0;
    endtask

    // A configuration read with rst_n falling a given time after its setup phase starts
    task automatic read_at_reset(input logic [11:0] address, input int delay_ns, inout int wrong);
        logic [31:0] data;
        bit error;
        bit completed;
        bit fell;
        bit done;
        int edges_after;
        string what;
        what = $sformatf("reset_read: 0x%03h, rst_n %0d ns after setup", address, delay_ns);
        allow(40000);
        apb_write(ADDR_THRESH_MULT, 32'h0000_000D, 1'b0, {what, ": THRESH_MULT"});
        fell = 1'b0;
        done = 1'b0;
        edges_after = 0;
        @(posedge pclk);
        #1;
        fork
            begin
                apb_access(1'b0, address, 32'h0, 1'b1, data, error, completed);
                done = 1'b1;
            end
            begin
                #(delay_ns);
                rst_n = 1'b0;
                fell = 1'b1;
                east_quiet = 1'b1;
                east_quiet_from = cycle + RESET_QUIET_CYCLES;
                steps(RESET_CYCLES);
                rst_n = 1'b1;
            end
            begin
                // Count the pclk edges from the fall to the completion
                while (!fell || (!done && apb_busy)) begin
                    @(posedge pclk);
                    if (fell && apb_busy) begin
                        edges_after++;
                    end
                end
            end
        join
        clear_shadow();

        if (!completed) begin
            wrong++;
            $display("%s: did not complete in %0d pclk cycles", what, APB_LIMIT);
        end else if (address != ADDR_THRESH_MULT && !error) begin
            wrong++;
            $display("%s: completed without PSLVERR at pclk edge %0d after rst_n fell", what, edges_after);
        end else if (!error && data !== 32'h0000_000D) begin
            wrong++;
            $display("%s: completed without PSLVERR at pclk edge %0d after rst_n fell with PRDATA 0x%08h, expected 0x0000000D",
                     what, edges_after, data);
        end else if (!error && edges_after >= RESET_SEEN_EDGES) begin
            wrong++;
            $display("%s: completed without PSLVERR at pclk edge %0d after rst_n fell", what, edges_after);
        end
        wait_core_ready(what);
        apb_read(ADDR_THRESH_MULT, 32'h0000_0030, 1'b0, {what, ": THRESH_MULT after the reset"});
    endtask

    // Reads of THRESH_MULT and of an unmapped address cut by rst_n, at both pclk offsets
    task automatic reset_read();
        real now_ns;
        now_ns = pclk_offset_ns;
        for (int pass = 0; pass < 2; pass++) begin
            logic [11:0] addresses [0:1];
            addresses = '{ADDR_THRESH_MULT, 12'h0F0};

            // Move pclk's edges to the other offset that the reset tests use, 3.3 or 1.7 ns
            if (pass > 0) begin
                real target;
                real slip;
                target = 3.3;
                if (now_ns > 3.2 && now_ns < 3.4) begin
                    target = 1.7;
                end
                slip = target - now_ns;
                while (slip <= 0.0) begin
                    slip = slip + 10.0;
                end
                @(posedge pclk);
                pclk_slip_ns = slip;
                while (pclk_slip_ns > 0.0) begin
                    @(posedge pclk);
                end
                now_ns = target;
            end
            $display("reset_read: pclk rising edges at %0.1f ns modulo 10", now_ns);

            foreach (addresses[a]) begin
                int wrong;
                wrong = 0;
                for (int delay_ns = 10; delay_ns <= 90; delay_ns++) begin
                    read_at_reset(addresses[a], delay_ns, wrong);
                end
                $display("reset_read: 0x%03h with pclk at %0.1f ns, %0d of 81 reads wrong", addresses[a], now_ns, wrong);
                if (wrong > 0) begin
                    string wanted;
                    wanted = "PSLVERR";
                    if (addresses[a] == ADDR_THRESH_MULT) begin
                        wanted = "0x0000000D or PSLVERR";
                    end
                    fail($sformatf("reset_read: %0d of 81 reads of 0x%03h cut by rst_n 10 to 90 ns after setup were wrong (pclk at %0.1f ns), expected %s",
                                   wrong, addresses[a], now_ns, wanted));
                end
            end
        end
    endtask

    // Watchdog
    always @(posedge clk_fast) begin
        if (cycle > deadline) begin
            $display("ERROR at clk_fast edge %0d: watchdog expired at west line %0d with %0d of %0d east beats",
                     cycle, line_now, east_next, east_limit);
            $display("BENCH FAIL: watchdog");
            $finish;
        end
    end

    // Figures
    task automatic print_symbol_cycles();
        longint previous;
        longint largest;
        previous = -1;
        largest = 0;
        for (int t = 0; t < west_count; t++) begin
            if (west_line[t][6]) begin
                if (previous >= 0 && line_edge[t] - line_edge[previous] > largest) begin
                    largest = line_edge[t] - line_edge[previous];
                end
                previous = t;
            end
        end
        $display("FIGURE symbol_cycles %0d", largest);
    endtask

    // Runs
    string test = "workload";

    task automatic run_test(input string name);
        case (name)
            "workload": begin
                load_case("top_workload");
                start_case();
                finish_case();
                print_symbol_cycles();
            end
            "overflow": begin
                load_case("top_overflow");
                start_case();
                finish_case();
            end
            "config": begin
                load_case("top_config");
                start_case();
                finish_case();
            end
            "malformed": begin
                load_case("top_malformed");
                start_case();
                finish_case();
            end
            "missing_start": begin
                load_case("top_missing_start");
                start_case();
                finish_case();
            end
            "frame_sync": begin
                load_case("top_frame_sync");
                reset_residues();
                start_case();
                finish_case();
            end
            "core_reset": begin
                load_case("top_workload");
                start_case();
                core_reset_in_traffic(int'(streamed_item[0][31:0]) + 300);

                // Nothing set before the reset may survive it
                load_case("top_defaults");
                apb_reset_line = int'(streamed_item[0][31:0]) + 500;
                apb_reset_done = 1'b0;
                start_case();
                finish_case();
                if (!apb_reset_done) begin
                    fail("core reset: apb_presetn was never applied in mid-traffic");
                end
            end
            "registers": begin
                register_checks();
                reset_sweep();
            end
            "resets": begin
                minimum_resets();
                register_checks();
            end
            "realign_first": begin
                realign_first();
            end
            "realign_last": begin
                realign_last();
            end
            "realign_latency": begin
                realign_latency();
            end
            "abort_restart": begin
                abort_restart();
            end
            "reset_read": begin
                reset_read();
            end
            default: begin
                fail($sformatf("unknown test %s", name));
            end
        endcase
    endtask

    // Split a comma-separated list of test names
    function automatic void split_names(input string text, output string names [$]);
        int from;
        names = {};
        from = 0;
        for (int i = 0; i <= text.len(); i++) begin
            if (i == text.len() || text[i] == ",") begin
                if (i > from) begin
                    names.push_back(text.substr(from, i - 1));
                end
                from = i + 1;
            end
        end
    endfunction

    initial begin
        string names [$];
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        random_tready = $test$plusargs("random_tready");
        commit_after_start = $test$plusargs("commit_after_start");
        full_sweep = $test$plusargs("full_sweep");
        if (!$value$plusargs("cases=%s", case_root)) begin
            case_root = "tests/cases";
        end
        $display("mccall_cpd_tb: test %s, clk_fast period %0.4f ns%s", test, period_ns,
                 random_tready ? ", random east_tready" : "");
        load_payloads();
        power_up();

        split_names(test, names);
        foreach (names[n]) begin
            run_test(names[n]);
        end

        report_latency();
        if (latency_largest >= 0) begin
            $display("FIGURE latency_cycles %0d", latency_largest);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
