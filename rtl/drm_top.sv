// Rugbyra-DRM top: common datapath, tables, test logic and the four lanes.
module drm_top (
    input  logic        clk,
    input  logic        rst_n,

    // SYMBOL INPUT
    input  logic        sym_valid,
    output logic        sym_ready,
    input  logic [47:0] sym_data,
    input  logic [2:0]  sym_count,
    input  logic        sym_first,
    input  logic        sym_last,
    input  logic [5:0]  sym_user,
    input  logic [7:0]  sym_cfn,

    // TFCI INPUT
    input  logic        tfci_valid,
    input  logic [5:0]  tfci_user,
    input  logic [7:0]  tfci_cfn,
    input  logic [9:0]  tfci_value,

    // DECODER OUTPUT
    output logic        dec_valid,
    input  logic        dec_ready,
    output logic [63:0] dec_data,
    output logic [2:0]  dec_count,
    output logic        dec_first,
    output logic        dec_last,
    output logic [5:0]  dec_user,
    output logic [2:0]  dec_trch,
    output logic        dec_bad,

    // REGISTER RING
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic        ring_in_first,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_first,
    output logic [7:0]  ring_out_data,

    // TAP
    input  logic        tap_tck,
    input  logic        tap_tms,
    input  logic        tap_tdi,
    output logic        tap_tdo,
    input  logic        tap_trst_n,

    // SCAN
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        scan_mode,
    // The top's own chains, scan_in[3:0], are stitched after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] scan_out
);

    // CLOCKS AND RESETS
    logic core_clk;
    logic core_rst_n;
    logic station_clk;

    drm_clock_controller u_clock_controller (
        .clk       (clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .rst_n     (rst_n),
        .core_clk  (core_clk)
    );

    drm_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    drm_clock_mux u_ring_clock (
        .clk0    (ring_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (station_clk)
    );

    // RING STATION AND REGISTERS
    logic        reg_req;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [1:0]  reg_status;

    drm_ring_station u_ring_station (
        .ring_clk       (station_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_mode      (scan_mode),
        .ring_in_valid  (ring_in_valid),
        .ring_in_first  (ring_in_first),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_first (ring_out_first),
        .ring_out_data  (ring_out_data),
        .clk            (core_clk),
        .core_rst_n     (core_rst_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .reg_status     (reg_status)
    );

    logic             tab_req;
    logic             tab_write;
    logic             tab_sel;
    logic [7:0]       tab_addr;
    logic             tab_half;
    logic [31:0]      tab_wdata;
    logic             tab_ack;
    logic [31:0]      tab_rdata;
    logic             tab_busy;
    logic             control_enable;
    logic [23:0]      tfci_timeout;
    logic [63:0][2:0] lane_map;
    logic [7:0]       error_set;
    logic             drop_event;
    logic             discard_event;
    logic             frame_event;
    logic [3:0][31:0] region_reserved;

    drm_regs u_regs (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .reg_status      (reg_status),
        .tab_req         (tab_req),
        .tab_write       (tab_write),
        .tab_sel         (tab_sel),
        .tab_addr        (tab_addr),
        .tab_half        (tab_half),
        .tab_wdata       (tab_wdata),
        .tab_ack         (tab_ack),
        .tab_rdata       (tab_rdata),
        .tab_busy        (tab_busy),
        .control_enable  (control_enable),
        .tfci_timeout    (tfci_timeout),
        .lane_map        (lane_map),
        .error_set       (error_set),
        .drop_event      (drop_event),
        .discard_event   (discard_event),
        .frame_event     (frame_event),
        .region_reserved (region_reserved)
    );

    // TABLES AND MBIST
    logic        mbist_active;
    logic        sch_req;
    logic        sch_sel;
    logic [7:0]  sch_addr;
    logic        sch_grant;
    logic        sch_rvalid;
    // No table field lies above bit 30.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] sch_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic        bist_din;
    logic [63:0] bist_tfcs_rdata;
    logic [31:0] bist_rmp_rdata;

    drm_tables u_tables (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .mbist_active    (mbist_active),
        .sch_req         (sch_req),
        .sch_sel         (sch_sel),
        .sch_addr        (sch_addr),
        .sch_grant       (sch_grant),
        .sch_rvalid      (sch_rvalid),
        .sch_rdata       (sch_rdata),
        .tab_req         (tab_req),
        .tab_write       (tab_write),
        .tab_sel         (tab_sel),
        .tab_addr        (tab_addr),
        .tab_half        (tab_half),
        .tab_wdata       (tab_wdata),
        .tab_ack         (tab_ack),
        .tab_rdata       (tab_rdata),
        .tab_busy        (tab_busy),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .bist_tfcs_rdata (bist_tfcs_rdata),
        .bist_rmp_rdata  (bist_rmp_rdata)
    );

    logic        start_pulse;
    logic        lane_start;
    logic [3:0]  lane_done;
    logic [15:0] lane_fail;
    logic        status_done;
    logic [17:0] status_fail;
    logic [12:0] status_cycles;

    drm_mbist_top u_mbist (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .start_pulse     (start_pulse),
        .bist_en         (bist_en),
        .bist_men        (bist_men),
        .bist_wen        (bist_wen),
        .bist_ren        (bist_ren),
        .bist_addr       (bist_addr),
        .bist_din        (bist_din),
        .bist_tfcs_rdata (bist_tfcs_rdata),
        .bist_rmp_rdata  (bist_rmp_rdata),
        .lane_start      (lane_start),
        .lane_done       (lane_done),
        .lane_fail       (lane_fail),
        .mbist_active    (mbist_active),
        .status_done     (status_done),
        .status_fail     (status_fail),
        .status_cycles   (status_cycles)
    );

    drm_tap u_tap (
        .tap_tck       (tap_tck),
        .tap_trst_n    (tap_trst_n),
        .tap_tms       (tap_tms),
        .tap_tdi       (tap_tdi),
        .tap_tdo       (tap_tdo),
        .start_pulse   (start_pulse),
        .status_done   (status_done),
        .status_fail   (status_fail),
        .status_cycles (status_cycles)
    );

    // SYMBOL INPUT AND TFCI STORE
    logic [3:0]  input_valid;
    logic [47:0] input_data;
    logic [2:0]  input_count;
    logic        input_first;
    logic        input_last;
    logic [3:0]  input_release;
    logic        frame_valid;
    logic [1:0]  frame_lane;
    logic [5:0]  frame_user;
    logic [5:0]  next_frame_user;
    logic [1:0]  frame_entry;
    logic        meet_valid;
    logic [5:0]  meet_user;
    logic [7:0]  meet_cfn;
    logic [1:0]  meet_entry;
    logic [7:0]  frame_cfn;
    logic [11:0] frame_length;
    logic        frame_too_long;

    drm_symbol_input u_symbol_input (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .enable         (control_enable && !mbist_active),
        .lane_map       (lane_map),
        .sym_valid      (sym_valid),
        .sym_ready      (sym_ready),
        .sym_data       (sym_data),
        .sym_count      (sym_count),
        .sym_first      (sym_first),
        .sym_last       (sym_last),
        .sym_user       (sym_user),
        .sym_cfn        (sym_cfn),
        .in_valid       (input_valid),
        .in_data        (input_data),
        .in_count       (input_count),
        .in_first       (input_first),
        .in_last        (input_last),
        .in_release     (input_release),
        .frame_valid    (frame_valid),
        .frame_lane     (frame_lane),
        .frame_user     (frame_user),
        .frame_cfn      (frame_cfn),
        .frame_length   (frame_length),
        .frame_too_long (frame_too_long),
        .frame_entry    (frame_entry),
        .discard        (discard_event),
        .next_user      (next_frame_user),
        .meet_valid     (meet_valid),
        .meet_user      (meet_user),
        .meet_cfn       (meet_cfn),
        .meet_entry     (meet_entry)
    );

    logic        tfci_port_valid;
    logic [5:0]  tfci_port_user;
    logic [7:0]  tfci_port_cfn;
    logic [8:0]  tfci_port_value;
    logic        tfci_keep;
    logic        tfci_stored_full;
    logic [7:0]  tfci_stored_cfn;
    logic [8:0]  tfci_stored_value;
    logic        tfci_clear;
    logic        tfci_replaced;

    drm_tfci_store u_tfci_store (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .accept        (!mbist_active),
        .tfci_valid    (tfci_valid),
        .tfci_user     (tfci_user),
        .tfci_cfn      (tfci_cfn),
        .tfci_value    (tfci_value),
        .port_valid    (tfci_port_valid),
        .port_user     (tfci_port_user),
        .port_cfn      (tfci_port_cfn),
        .port_value    (tfci_port_value),
        .keep          (tfci_keep),
        .next_user     (next_frame_user),
        .lookup_user   (meet_user),
        .lookup_full   (tfci_stored_full),
        .lookup_cfn    (tfci_stored_cfn),
        .lookup_value  (tfci_stored_value),
        .clear_request (tfci_clear),
        .replaced      (tfci_replaced)
    );

    // FRAME SCHEDULER
    logic [3:0]  descriptor_valid;
    logic [63:0] descriptor_data;
    logic [3:0]  descriptor_release;
    logic        clear_valid;
    logic [1:0]  clear_lane;
    logic [4:0]  clear_region;
    logic [5:0]  schedule_error;

    drm_frame_scheduler u_scheduler (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .tfci_timeout       (tfci_timeout),
        .frame_valid        (frame_valid),
        .frame_lane         (frame_lane),
        .frame_user         (frame_user),
        .frame_cfn          (frame_cfn),
        .frame_length       (frame_length),
        .frame_too_long     (frame_too_long),
        .frame_entry        (frame_entry),
        .frame_discard      (discard_event),
        .meet_valid         (meet_valid),
        .meet_user          (meet_user),
        .meet_cfn           (meet_cfn),
        .meet_entry         (meet_entry),
        .tfci_valid         (tfci_port_valid),
        .tfci_user          (tfci_port_user),
        .tfci_cfn           (tfci_port_cfn),
        .tfci_value         (tfci_port_value),
        .tfci_keep          (tfci_keep),
        .stored_full        (tfci_stored_full),
        .stored_cfn         (tfci_stored_cfn),
        .stored_value       (tfci_stored_value),
        .stored_clear       (tfci_clear),
        .sch_req            (sch_req),
        .sch_sel            (sch_sel),
        .sch_addr           (sch_addr),
        .sch_grant          (sch_grant),
        .sch_rvalid         (sch_rvalid),
        .sch_rdata          (sch_rdata[30:0]),
        .desc_valid         (descriptor_valid),
        .desc_data          (descriptor_data),
        .desc_release       (descriptor_release),
        .clear_valid        (clear_valid),
        .clear_lane         (clear_lane),
        .clear_region       (clear_region),
        .region_reserved    (region_reserved),
        .frame_event        (frame_event),
        .drop_event         (drop_event),
        .error_set          (schedule_error)
    );

    // OUTPUT MERGER
    // The merger's shared queue is the flop stage behind the lanes' out_
    // beat pins, so the beats enter it without a register of their own.
    logic [3:0]       pin_out_valid;
    logic [3:0][63:0] pin_out_data;
    logic [3:0][2:0]  pin_out_count;
    logic [3:0]       pin_out_first;
    logic [3:0]       pin_out_last;
    logic [3:0][5:0]  pin_out_user;
    logic [3:0][2:0]  pin_out_trch;
    logic [3:0]       pin_out_bad;
    logic [3:0][4:0]  pin_out_region;
    logic [3:0]       pin_out_pending;
    logic [3:0][10:0] pin_out_length;
    logic [3:0]       lane_out_pending;
    logic [3:0][10:0] lane_out_length;
    logic [3:0]       merge_release;

    drm_output_merger u_merger (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .out_pending  (lane_out_pending),
        .out_length   (lane_out_length),
        .out_release  (merge_release),
        .out_valid    (pin_out_valid),
        .out_data     (pin_out_data),
        .out_count    (pin_out_count),
        .out_first    (pin_out_first),
        .out_last     (pin_out_last),
        .out_user     (pin_out_user),
        .out_trch     (pin_out_trch),
        .out_bad      (pin_out_bad),
        .out_region   (pin_out_region),
        .dec_valid    (dec_valid),
        .dec_ready    (dec_ready),
        .dec_data     (dec_data),
        .dec_count    (dec_count),
        .dec_first    (dec_first),
        .dec_last     (dec_last),
        .dec_user     (dec_user),
        .dec_trch     (dec_trch),
        .dec_bad      (dec_bad),
        .clear_valid  (clear_valid),
        .clear_lane   (clear_lane),
        .clear_region (clear_region)
    );

    // ERROR BITS
    logic [3:0] lane_error;

    assign error_set = {(|lane_error), tfci_replaced, schedule_error[5] || discard_event, schedule_error[4:0]};

    // LANE INTERFACE REGISTERS
    // One flop stage each way next to the lane pins. The in_ and desc_ data
    // buses are common to the four lanes, because their pin fields meet at
    // one point.
    logic [3:0]       lane_in_valid;
    logic [47:0]      lane_in_data;
    logic [2:0]       lane_in_count;
    logic             lane_in_first;
    logic             lane_in_last;
    logic [3:0]       lane_desc_valid;
    logic [63:0]      lane_desc_data;
    logic [3:0]       lane_out_release;
    logic [3:0]       lane_mbist_start;

    logic [3:0]       pin_in_release;
    logic [3:0]       pin_desc_release;
    logic [3:0]       pin_mbist_done;
    logic [3:0][3:0]  pin_mbist_fail;
    logic [3:0]       pin_err_desc;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lane_in_valid <= '0;
            lane_in_data <= '0;
            lane_in_count <= '0;
            lane_in_first <= 1'b0;
            lane_in_last <= 1'b0;
            lane_desc_valid <= '0;
            lane_desc_data <= '0;
            lane_out_release <= '0;
            lane_out_pending <= '0;
            lane_out_length <= '0;
            lane_mbist_start <= '0;
            input_release <= '0;
            descriptor_release <= '0;
            lane_done <= '0;
            lane_fail <= '0;
            lane_error <= '0;
        end else begin
            lane_in_valid <= input_valid;
            lane_in_data <= input_data;
            lane_in_count <= input_count;
            lane_in_first <= input_first;
            lane_in_last <= input_last;
            lane_desc_valid <= descriptor_valid;
            lane_desc_data <= descriptor_data;
            lane_out_release <= merge_release;
            lane_out_pending <= pin_out_pending;
            lane_out_length <= pin_out_length;
            lane_mbist_start <= {4{lane_start}};
            input_release <= pin_in_release;
            descriptor_release <= pin_desc_release;
            lane_done <= pin_mbist_done;
            lane_fail <= pin_mbist_fail;
            lane_error <= pin_err_desc;
        end
    end

    // LANES
    drm_lane u_lane0 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4]),
        .in_valid        (lane_in_valid[0]),
        .in_first        (lane_in_first),
        .in_last         (lane_in_last),
        .in_count        (lane_in_count),
        .in_data         (lane_in_data),
        .in_release      (pin_in_release[0]),
        .desc_valid      (lane_desc_valid[0]),
        .desc_data       (lane_desc_data),
        .desc_release    (pin_desc_release[0]),
        .out_valid       (pin_out_valid[0]),
        .out_data        (pin_out_data[0]),
        .out_count       (pin_out_count[0]),
        .out_first       (pin_out_first[0]),
        .out_last        (pin_out_last[0]),
        .out_user        (pin_out_user[0]),
        .out_trch        (pin_out_trch[0]),
        .out_bad         (pin_out_bad[0]),
        .out_region      (pin_out_region[0]),
        .out_pending     (pin_out_pending[0]),
        .out_length      (pin_out_length[0]),
        .out_release     (lane_out_release[0]),
        .mbist_start     (lane_mbist_start[0]),
        .mbist_done      (pin_mbist_done[0]),
        .mbist_fail      (pin_mbist_fail[0]),
        .err_desc        (pin_err_desc[0])
    );

    drm_lane u_lane1 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8]),
        .in_valid        (lane_in_valid[1]),
        .in_first        (lane_in_first),
        .in_last         (lane_in_last),
        .in_count        (lane_in_count),
        .in_data         (lane_in_data),
        .in_release      (pin_in_release[1]),
        .desc_valid      (lane_desc_valid[1]),
        .desc_data       (lane_desc_data),
        .desc_release    (pin_desc_release[1]),
        .out_valid       (pin_out_valid[1]),
        .out_data        (pin_out_data[1]),
        .out_count       (pin_out_count[1]),
        .out_first       (pin_out_first[1]),
        .out_last        (pin_out_last[1]),
        .out_user        (pin_out_user[1]),
        .out_trch        (pin_out_trch[1]),
        .out_bad         (pin_out_bad[1]),
        .out_region      (pin_out_region[1]),
        .out_pending     (pin_out_pending[1]),
        .out_length      (pin_out_length[1]),
        .out_release     (lane_out_release[1]),
        .mbist_start     (lane_mbist_start[1]),
        .mbist_done      (pin_mbist_done[1]),
        .mbist_fail      (pin_mbist_fail[1]),
        .err_desc        (pin_err_desc[1])
    );

    drm_lane u_lane2 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12]),
        .in_valid        (lane_in_valid[2]),
        .in_first        (lane_in_first),
        .in_last         (lane_in_last),
        .in_count        (lane_in_count),
        .in_data         (lane_in_data),
        .in_release      (pin_in_release[2]),
        .desc_valid      (lane_desc_valid[2]),
        .desc_data       (lane_desc_data),
        .desc_release    (pin_desc_release[2]),
        .out_valid       (pin_out_valid[2]),
        .out_data        (pin_out_data[2]),
        .out_count       (pin_out_count[2]),
        .out_first       (pin_out_first[2]),
        .out_last        (pin_out_last[2]),
        .out_user        (pin_out_user[2]),
        .out_trch        (pin_out_trch[2]),
        .out_bad         (pin_out_bad[2]),
        .out_region      (pin_out_region[2]),
        .out_pending     (pin_out_pending[2]),
        .out_length      (pin_out_length[2]),
        .out_release     (lane_out_release[2]),
        .mbist_start     (lane_mbist_start[2]),
        .mbist_done      (pin_mbist_done[2]),
        .mbist_fail      (pin_mbist_fail[2]),
        .err_desc        (pin_err_desc[2])
    );

    drm_lane u_lane3 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[19:16]),
        .scan_out        (scan_out[19:16]),
        .in_valid        (lane_in_valid[3]),
        .in_first        (lane_in_first),
        .in_last         (lane_in_last),
        .in_count        (lane_in_count),
        .in_data         (lane_in_data),
        .in_release      (pin_in_release[3]),
        .desc_valid      (lane_desc_valid[3]),
        .desc_data       (lane_desc_data),
        .desc_release    (pin_desc_release[3]),
        .out_valid       (pin_out_valid[3]),
        .out_data        (pin_out_data[3]),
        .out_count       (pin_out_count[3]),
        .out_first       (pin_out_first[3]),
        .out_last        (pin_out_last[3]),
        .out_user        (pin_out_user[3]),
        .out_trch        (pin_out_trch[3]),
        .out_bad         (pin_out_bad[3]),
        .out_region      (pin_out_region[3]),
        .out_pending     (pin_out_pending[3]),
        .out_length      (pin_out_length[3]),
        .out_release     (lane_out_release[3]),
        .mbist_start     (lane_mbist_start[3]),
        .mbist_done      (pin_mbist_done[3]),
        .mbist_fail      (pin_mbist_fail[3]),
        .err_desc        (pin_err_desc[3])
    );

    // TOP SCAN CHAINS
    assign scan_out[3:0] = 4'd0;

endmodule
