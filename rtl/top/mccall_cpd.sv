// MCCALL-CPD top level
module mccall_cpd (
    input  logic         clk_fast,
    input  logic         rst_n,
    input  logic         frame_sync,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [35:0]  scan_in,
    output logic [35:0]  scan_out,
    input  logic [767:0] west_data,
    input  logic [7:0]   west_valid,
    input  logic [7:0]   west_symbol_start,
    input  logic [7:0]   west_subband_start,
    input  logic [23:0]  west_antenna,
    output logic         east_tvalid,
    input  logic         east_tready,
    output logic [127:0] east_tdata,
    output logic [12:0]  east_tuser,
    output logic         east_tlast,
    input  logic         pclk,
    input  logic         apb_presetn,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr
);

    logic          clk_div2;
    logic          fast_rst_n;
    logic          apb_rst_n;
    logic          core_rst_n;
    logic          core_rst_next_n;
    logic          div2_rst_n;
    logic          east_rst_n;
    logic          div2_start;
    logic          aligned;
    logic          phase_error;
    logic          hold_recent;
    logic          top_rst_n;
    logic          top_frame_sync;
    logic [7:0]    lane_rst_n;
    logic [7:0]    lane_frame_sync;

    logic          access_req;
    logic          access_write;
    logic [9:0]    access_addr;
    logic [31:0]   access_wdata;
    logic          access_ack;
    logic [31:0]   access_rdata;
    logic          access_error;
    logic          lane_cfg_wr;
    logic [3:0]    lane_cfg_addr;
    logic [31:0]   lane_cfg_wdata;

    logic [7:0]    lane_wr_valid;
    logic [63:0]   lane_wr_addr;
    logic [1023:0] lane_wr_data;
    logic [7:0]    lane_symbol_done;
    logic [15:0]   lane_symbol_num;
    logic [7:0]    lane_symbol_error;
    logic [15:0]   lane_phase;

    logic [7:0]    bank_done;
    logic [15:0]   bank_num;
    logic [7:0]    bank_error;
    logic          write_bank;
    logic [7:0]    read_grant;
    logic [1023:0] read_data;
    logic [7:0]    read_valid;

    logic          decision_valid;
    logic          decision_streamed;
    logic          decision_overflow;
    logic          decision_dropped;
    logic [7:0]    decision_lanes;
    logic [1:0]    decision_symbol;

    // Clocks and resets
    top_clocks u_clocks (
        .clk_fast          (clk_fast),
        .pclk              (pclk),
        .rst_n             (rst_n),
        .apb_presetn       (apb_presetn),
        .test_mode         (test_mode),
        .fanout_rst_n      (top_rst_n),
        .fanout_frame_sync (top_frame_sync),
        .lane_phase        (lane_phase),
        .clk_div2          (clk_div2),
        .fast_rst_n        (fast_rst_n),
        .apb_rst_n         (apb_rst_n),
        .core_rst_n        (core_rst_n),
        .core_rst_next_n   (core_rst_next_n),
        .div2_rst_n        (div2_rst_n),
        .east_rst_n        (east_rst_n),
        .div2_start        (div2_start),
        .aligned           (aligned),
        .phase_error       (phase_error),
        .hold_recent       (hold_recent)
    );

    sync_fanout u_fanout (
        .clk_fast        (clk_fast),
        .rst_sync_n      (fast_rst_n),
        .frame_sync      (frame_sync),
        .lane_rst_n      (lane_rst_n),
        .lane_frame_sync (lane_frame_sync),
        .top_rst_n       (top_rst_n),
        .top_frame_sync  (top_frame_sync)
    );

    // APB and configuration
    apb_regs u_apb (
        .pclk         (pclk),
        .apb_rst_n    (apb_rst_n),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .core_rst_n   (core_rst_n),
        .access_req   (access_req),
        .access_write (access_write),
        .access_addr  (access_addr),
        .access_wdata (access_wdata),
        .access_ack   (access_ack),
        .access_rdata (access_rdata),
        .access_error (access_error)
    );

    cfg_regs u_cfg (
        .clk_fast          (clk_fast),
        .core_rst_next_n   (core_rst_next_n),
        .div2_start        (div2_start),
        .access_req        (access_req),
        .access_write      (access_write),
        .access_addr       (access_addr),
        .access_wdata      (access_wdata),
        .access_ack        (access_ack),
        .access_rdata      (access_rdata),
        .access_error      (access_error),
        .aligned           (aligned),
        .phase_error       (phase_error),
        .decision_valid    (decision_valid),
        .decision_streamed (decision_streamed),
        .decision_overflow (decision_overflow),
        .decision_dropped  (decision_dropped),
        .decision_lanes    (decision_lanes),
        .decision_symbol   (decision_symbol),
        .lane_cfg_wr       (lane_cfg_wr),
        .lane_cfg_addr     (lane_cfg_addr),
        .lane_cfg_wdata    (lane_cfg_wdata)
    );

    // Lanes, lane 0 in the north
    cpd_lane u_lane0 (
        .clk_fast           (clk_fast),
        .rst_n              (lane_rst_n[0]),
        .frame_sync         (lane_frame_sync[0]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[3:0]),
        .scan_out           (scan_out[3:0]),
        .west_data          (west_data[95:0]),
        .west_valid         (west_valid[0]),
        .west_symbol_start  (west_symbol_start[0]),
        .west_subband_start (west_subband_start[0]),
        .west_antenna       (west_antenna[2:0]),
        .cfg_wr             (lane_cfg_wr),
        .cfg_addr           (lane_cfg_addr),
        .cfg_wdata          (lane_cfg_wdata),
        .lane_wr_valid      (lane_wr_valid[0]),
        .lane_wr_addr       (lane_wr_addr[7:0]),
        .lane_wr_data       (lane_wr_data[127:0]),
        .lane_symbol_done   (lane_symbol_done[0]),
        .lane_symbol_num    (lane_symbol_num[1:0]),
        .lane_symbol_error  (lane_symbol_error[0]),
        .lane_phase         (lane_phase[1:0])
    );

    cpd_lane u_lane1 (
        .clk_fast           (clk_fast),
        .rst_n              (lane_rst_n[1]),
        .frame_sync         (lane_frame_sync[1]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[7:4]),
        .scan_out           (scan_out[7:4]),
        .west_data          (west_data[191:96]),
        .west_valid         (west_valid[1]),
        .west_symbol_start  (west_symbol_start[1]),
        .west_subband_start (west_subband_start[1]),
        .west_antenna       (west_antenna[5:3]),
        .cfg_wr             (lane_cfg_wr),
        .cfg_addr           (lane_cfg_addr),
        .cfg_wdata          (lane_cfg_wdata),
        .lane_wr_valid      (lane_wr_valid[1]),
        .lane_wr_addr       (lane_wr_addr[15:8]),
        .lane_wr_data       (lane_wr_data[255:128]),
        .lane_symbol_done   (lane_symbol_done[1]),
        .lane_symbol_num    (lane_symbol_num[3:2]),
        .lane_symbol_error  (lane_symbol_error[1]),
        .lane_phase         (lane_phase[3:2])
    );

    cpd_lane u_lane2 (
        .clk_fast           (clk_fast),
        .rst_n              (lane_rst_n[2]),
        .frame_sync         (lane_frame_sync[2]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[11:8]),
        .scan_out           (scan_out[11:8]),
        .west_data          (west_data[287:192]),
        .west_valid         (west_valid[2]),
        .west_symbol_start  (west_symbol_start[2]),
        .west_subband_start (west_subband_start[2]),
        .west_antenna       (west_antenna[8:6]),
        .cfg_wr             (lane_cfg_wr),
        .cfg_addr           (lane_cfg_addr),
        .cfg_wdata          (lane_cfg_wdata),
        .lane_wr_valid      (lane_wr_valid[2]),
        .lane_wr_addr       (lane_wr_addr[23:16]),
        .lane_wr_data       (lane_wr_data[383:256]),
        .lane_symbol_done   (lane_symbol_done[2]),
        .lane_symbol_num    (lane_symbol_num[5:4]),
        .lane_symbol_error  (lane_symbol_error[2]),
        .lane_phase         (lane_phase[5:4])
    );

    cpd_lane u_lane3 (
        .clk_fast           (clk_fast),
        .rst_n              (lane_rst_n[3]),
        .frame_sync         (lane_frame_sync[3]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[15:12]),
        .scan_out           (scan_out[15:12]),
        .west_data          (west_data[383:288]),
        .west_valid         (west_valid[3]),
        .west_symbol_start  (west_symbol_start[3]),
        .west_subband_start (west_subband_start[3]),
        .west_antenna       (west_antenna[11:9]),
        .cfg_wr             (lane_cfg_wr),
        .cfg_addr           (lane_cfg_addr),
        .cfg_wdata          (lane_cfg_wdata),
        .lane_wr_valid      (lane_wr_valid[3]),
        .lane_wr_addr       (lane_wr_addr[31:24]),
        .lane_wr_data       (lane_wr_data[511:384]),
        .lane_symbol_done   (lane_symbol_done[3]),
        .lane_symbol_num    (lane_symbol_num[7:6]),
        .lane_symbol_error  (lane_symbol_error[3]),
        .lane_phase         (lane_phase[7:6])
    );

    cpd_lane u_lane4 (
        .clk_fast           (clk_fast),
        .rst_n              (lane_rst_n[4]),
        .frame_sync         (lane_frame_sync[4]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[19:16]),
        .scan_out           (scan_out[19:16]),
        .west_data          (west_data[479:384]),
        .west_valid         (west_valid[4]),
        .west_symbol_start  (west_symbol_start[4]),
        .west_subband_start (west_subband_start[4]),
        .west_antenna       (west_antenna[14:12]),
        .cfg_wr             (lane_cfg_wr),
        .cfg_addr           (lane_cfg_addr),
        .cfg_wdata          (lane_cfg_wdata),
        .lane_wr_valid      (lane_wr_valid[4]),
        .lane_wr_addr       (lane_wr_addr[39:32]),
        .lane_wr_data       (lane_wr_data[639:512]),
        .lane_symbol_done   (lane_symbol_done[4]),
        .lane_symbol_num    (lane_symbol_num[9:8]),
        .lane_symbol_error  (lane_symbol_error[4]),
        .lane_phase         (lane_phase[9:8])
    );

    cpd_lane u_lane5 (
        .clk_fast           (clk_fast),
        .rst_n              (lane_rst_n[5]),
        .frame_sync         (lane_frame_sync[5]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[23:20]),
        .scan_out           (scan_out[23:20]),
        .west_data          (west_data[575:480]),
        .west_valid         (west_valid[5]),
        .west_symbol_start  (west_symbol_start[5]),
        .west_subband_start (west_subband_start[5]),
        .west_antenna       (west_antenna[17:15]),
        .cfg_wr             (lane_cfg_wr),
        .cfg_addr           (lane_cfg_addr),
        .cfg_wdata          (lane_cfg_wdata),
        .lane_wr_valid      (lane_wr_valid[5]),
        .lane_wr_addr       (lane_wr_addr[47:40]),
        .lane_wr_data       (lane_wr_data[767:640]),
        .lane_symbol_done   (lane_symbol_done[5]),
        .lane_symbol_num    (lane_symbol_num[11:10]),
        .lane_symbol_error  (lane_symbol_error[5]),
        .lane_phase         (lane_phase[11:10])
    );

    cpd_lane u_lane6 (
        .clk_fast           (clk_fast),
        .rst_n              (lane_rst_n[6]),
        .frame_sync         (lane_frame_sync[6]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[27:24]),
        .scan_out           (scan_out[27:24]),
        .west_data          (west_data[671:576]),
        .west_valid         (west_valid[6]),
        .west_symbol_start  (west_symbol_start[6]),
        .west_subband_start (west_subband_start[6]),
        .west_antenna       (west_antenna[20:18]),
        .cfg_wr             (lane_cfg_wr),
        .cfg_addr           (lane_cfg_addr),
        .cfg_wdata          (lane_cfg_wdata),
        .lane_wr_valid      (lane_wr_valid[6]),
        .lane_wr_addr       (lane_wr_addr[55:48]),
        .lane_wr_data       (lane_wr_data[895:768]),
        .lane_symbol_done   (lane_symbol_done[6]),
        .lane_symbol_num    (lane_symbol_num[13:12]),
        .lane_symbol_error  (lane_symbol_error[6]),
        .lane_phase         (lane_phase[13:12])
    );

    cpd_lane u_lane7 (
        .clk_fast           (clk_fast),
        .rst_n              (lane_rst_n[7]),
        .frame_sync         (lane_frame_sync[7]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[31:28]),
        .scan_out           (scan_out[31:28]),
        .west_data          (west_data[767:672]),
        .west_valid         (west_valid[7]),
        .west_symbol_start  (west_symbol_start[7]),
        .west_subband_start (west_subband_start[7]),
        .west_antenna       (west_antenna[23:21]),
        .cfg_wr             (lane_cfg_wr),
        .cfg_addr           (lane_cfg_addr),
        .cfg_wdata          (lane_cfg_wdata),
        .lane_wr_valid      (lane_wr_valid[7]),
        .lane_wr_addr       (lane_wr_addr[63:56]),
        .lane_wr_data       (lane_wr_data[1023:896]),
        .lane_symbol_done   (lane_symbol_done[7]),
        .lane_symbol_num    (lane_symbol_num[15:14]),
        .lane_symbol_error  (lane_symbol_error[7]),
        .lane_phase         (lane_phase[15:14])
    );

    // SRAM pairs, one per lane
    sram_bank u_bank0 (
        .clk_div2          (clk_div2),
        .rst_n             (div2_rst_n),
        .lane_wr_valid     (lane_wr_valid[0]),
        .lane_wr_addr      (lane_wr_addr[7:0]),
        .lane_wr_data      (lane_wr_data[127:0]),
        .lane_symbol_done  (lane_symbol_done[0]),
        .lane_symbol_num   (lane_symbol_num[1:0]),
        .lane_symbol_error (lane_symbol_error[0]),
        .write_bank        (write_bank),
        .read_grant        (read_grant[0]),
        .done              (bank_done[0]),
        .done_num          (bank_num[1:0]),
        .done_error        (bank_error[0]),
        .read_data         (read_data[127:0]),
        .read_valid        (read_valid[0])
    );

    sram_bank u_bank1 (
        .clk_div2          (clk_div2),
        .rst_n             (div2_rst_n),
        .lane_wr_valid     (lane_wr_valid[1]),
        .lane_wr_addr      (lane_wr_addr[15:8]),
        .lane_wr_data      (lane_wr_data[255:128]),
        .lane_symbol_done  (lane_symbol_done[1]),
        .lane_symbol_num   (lane_symbol_num[3:2]),
        .lane_symbol_error (lane_symbol_error[1]),
        .write_bank        (write_bank),
        .read_grant        (read_grant[1]),
        .done              (bank_done[1]),
        .done_num          (bank_num[3:2]),
        .done_error        (bank_error[1]),
        .read_data         (read_data[255:128]),
        .read_valid        (read_valid[1])
    );

    sram_bank u_bank2 (
        .clk_div2          (clk_div2),
        .rst_n             (div2_rst_n),
        .lane_wr_valid     (lane_wr_valid[2]),
        .lane_wr_addr      (lane_wr_addr[23:16]),
        .lane_wr_data      (lane_wr_data[383:256]),
        .lane_symbol_done  (lane_symbol_done[2]),
        .lane_symbol_num   (lane_symbol_num[5:4]),
        .lane_symbol_error (lane_symbol_error[2]),
        .write_bank        (write_bank),
        .read_grant        (read_grant[2]),
        .done              (bank_done[2]),
        .done_num          (bank_num[5:4]),
        .done_error        (bank_error[2]),
        .read_data         (read_data[383:256]),
        .read_valid        (read_valid[2])
    );

    sram_bank u_bank3 (
        .clk_div2          (clk_div2),
        .rst_n             (div2_rst_n),
        .lane_wr_valid     (lane_wr_valid[3]),
        .lane_wr_addr      (lane_wr_addr[31:24]),
        .lane_wr_data      (lane_wr_data[511:384]),
        .lane_symbol_done  (lane_symbol_done[3]),
        .lane_symbol_num   (lane_symbol_num[7:6]),
        .lane_symbol_error (lane_symbol_error[3]),
        .write_bank        (write_bank),
        .read_grant        (read_grant[3]),
        .done              (bank_done[3]),
        .done_num          (bank_num[7:6]),
        .done_error        (bank_error[3]),
        .read_data         (read_data[511:384]),
        .read_valid        (read_valid[3])
    );

    sram_bank u_bank4 (
        .clk_div2          (clk_div2),
        .rst_n             (div2_rst_n),
        .lane_wr_valid     (lane_wr_valid[4]),
        .lane_wr_addr      (lane_wr_addr[39:32]),
        .lane_wr_data      (lane_wr_data[639:512]),
        .lane_symbol_done  (lane_symbol_done[4]),
        .lane_symbol_num   (lane_symbol_num[9:8]),
        .lane_symbol_error (lane_symbol_error[4]),
        .write_bank        (write_bank),
        .read_grant        (read_grant[4]),
        .done              (bank_done[4]),
        .done_num          (bank_num[9:8]),
        .done_error        (bank_error[4]),
        .read_data         (read_data[639:512]),
        .read_valid        (read_valid[4])
    );

    sram_bank u_bank5 (
        .clk_div2          (clk_div2),
        .rst_n             (div2_rst_n),
        .lane_wr_valid     (lane_wr_valid[5]),
        .lane_wr_addr      (lane_wr_addr[47:40]),
        .lane_wr_data      (lane_wr_data[767:640]),
        .lane_symbol_done  (lane_symbol_done[5]),
        .lane_symbol_num   (lane_symbol_num[11:10]),
        .lane_symbol_error (lane_symbol_error[5]),
        .write_bank        (write_bank),
        .read_grant        (read_grant[5]),
        .done              (bank_done[5]),
        .done_num          (bank_num[11:10]),
        .done_error        (bank_error[5]),
        .read_data         (read_data[767:640]),
        .read_valid        (read_valid[5])
    );

    sram_bank u_bank6 (
        .clk_div2          (clk_div2),
        .rst_n             (div2_rst_n),
        .lane_wr_valid     (lane_wr_valid[6]),
        .lane_wr_addr      (lane_wr_addr[55:48]),
        .lane_wr_data      (lane_wr_data[895:768]),
        .lane_symbol_done  (lane_symbol_done[6]),
        .lane_symbol_num   (lane_symbol_num[13:12]),
        .lane_symbol_error (lane_symbol_error[6]),
        .write_bank        (write_bank),
        .read_grant        (read_grant[6]),
        .done              (bank_done[6]),
        .done_num          (bank_num[13:12]),
        .done_error        (bank_error[6]),
        .read_data         (read_data[895:768]),
        .read_valid        (read_valid[6])
    );

    sram_bank u_bank7 (
        .clk_div2          (clk_div2),
        .rst_n             (div2_rst_n),
        .lane_wr_valid     (lane_wr_valid[7]),
        .lane_wr_addr      (lane_wr_addr[63:56]),
        .lane_wr_data      (lane_wr_data[1023:896]),
        .lane_symbol_done  (lane_symbol_done[7]),
        .lane_symbol_num   (lane_symbol_num[15:14]),
        .lane_symbol_error (lane_symbol_error[7]),
        .write_bank        (write_bank),
        .read_grant        (read_grant[7]),
        .done              (bank_done[7]),
        .done_num          (bank_num[15:14]),
        .done_error        (bank_error[7]),
        .read_data         (read_data[1023:896]),
        .read_valid        (read_valid[7])
    );

    // Bank swap, read chain and east port
    stream_out u_stream (
        .clk_div2          (clk_div2),
        .rst_n             (div2_rst_n),
        .east_rst_n        (east_rst_n),
        .test_mode         (test_mode),
        .hold_recent       (hold_recent),
        .lane_done         (bank_done),
        .lane_num          (bank_num),
        .lane_error        (bank_error),
        .write_bank        (write_bank),
        .read_grant        (read_grant),
        .read_data         (read_data),
        .read_valid        (read_valid),
        .decision_valid    (decision_valid),
        .decision_streamed (decision_streamed),
        .decision_overflow (decision_overflow),
        .decision_dropped  (decision_dropped),
        .decision_lanes    (decision_lanes),
        .decision_symbol   (decision_symbol),
        .east_tvalid       (east_tvalid),
        .east_tready       (east_tready),
        .east_tdata        (east_tdata),
        .east_tuser        (east_tuser),
        .east_tlast        (east_tlast)
    );

    // The top's own chains are inserted by the flow
    assign scan_out[35:32] = 4'd0;

    // The top times the lanes' clk_div2 outputs as two-cycle paths from the clk_fast edge
    // that starts a clk_div2 period, so no lane output may change in the other cycle
    for (genvar l = 0; l < 8; l++) begin : lane_output_check
        lane_outputs_on_div2: assert property (
            @(posedge clk_fast) disable iff (!rst_n || !aligned)
            $changed({lane_wr_valid[l], lane_wr_addr[8*l +: 8], lane_wr_data[128*l +: 128],
                      lane_symbol_done[l], lane_symbol_num[2*l +: 2], lane_symbol_error[l]})
            |-> div2_start
        );
    end

endmodule
