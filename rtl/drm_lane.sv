// One lane: frame buffers, deinterleaver, rate dematcher, TTI buffers and their MBIST.
module drm_lane (
    input  logic        clk,
    input  logic        rst_n,

    // SCAN
    input  logic        scan_en,
    input  logic        scan_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]  scan_in,        // chains are stitched after synthesis
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]  scan_out,

    // SYMBOL BEATS
    input  logic        in_valid,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [2:0]  in_count,
    input  logic [47:0] in_data,
    output logic        in_release,

    // DESCRIPTORS
    input  logic        desc_valid,
    input  logic [63:0] desc_data,
    output logic        desc_release,

    // TTI BEATS
    output logic        out_valid,
    output logic [63:0] out_data,
    output logic [2:0]  out_count,
    output logic        out_first,
    output logic        out_last,
    output logic [5:0]  out_user,
    output logic [2:0]  out_trch,
    output logic        out_bad,
    output logic [4:0]  out_region,
    output logic        out_pending,
    output logic [10:0] out_length,
    input  logic        out_release,

    // MBIST
    input  logic        mbist_start,
    output logic        mbist_done,
    output logic [3:0]  mbist_fail,

    // ERRORS
    output logic        err_desc
);

    // LANE RESET
    logic lane_rst_n;

    drm_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (lane_rst_n)
    );

    assign scan_out = '0;

    // INPUT PIN REGISTERS
    logic        pin_in_valid;
    logic        pin_in_first;
    logic        pin_in_last;
    logic [2:0]  pin_in_count;
    logic [47:0] pin_in_data;
    logic        pin_desc_valid;
    logic [63:0] pin_desc_data;
    logic        pin_out_release;
    logic        pin_mbist_start;

    always_ff @(posedge clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            pin_in_valid <= 1'b0;
            pin_in_first <= 1'b0;
            pin_in_last <= 1'b0;
            pin_in_count <= '0;
            pin_in_data <= '0;
            pin_desc_valid <= 1'b0;
            pin_desc_data <= '0;
            pin_out_release <= 1'b0;
            pin_mbist_start <= 1'b0;
        end else begin
            pin_in_valid <= in_valid;
            pin_in_first <= in_first;
            pin_in_last <= in_last;
            pin_in_count <= in_count;
            pin_in_data <= in_data;
            pin_desc_valid <= desc_valid;
            pin_desc_data <= desc_data;
            pin_out_release <= out_release;
            pin_mbist_start <= mbist_start;
        end
    end

    // MBIST
    logic             mbist_busy;
    logic             lane_mbist_done;
    logic [3:0]       lane_mbist_fail;
    logic             fb_bist_en;
    logic             fb_bist_men_a;
    logic             fb_bist_wen_a;
    logic             fb_bist_ren_a;
    logic             fb_bist_men_b;
    logic             fb_bist_wen_b;
    logic             fb_bist_ren_b;
    logic [8:0]       fb_bist_addr;
    logic             fb_bist_din;
    logic [1:0][31:0] fb_capture_a;
    logic [1:0][31:0] fb_capture_b;
    logic             tti_bist_en;
    logic             tti_bist_men;
    logic             tti_bist_wen;
    logic             tti_bist_ren;
    logic [8:0]       tti_bist_addr;
    logic             tti_bist_din;
    logic [1:0][63:0] tti_capture;

    drm_lane_mbist u_mbist (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .mbist_start   (pin_mbist_start),
        .mbist_busy    (mbist_busy),
        .mbist_done    (lane_mbist_done),
        .mbist_fail    (lane_mbist_fail),
        .fb_bist_en    (fb_bist_en),
        .fb_bist_men_a (fb_bist_men_a),
        .fb_bist_wen_a (fb_bist_wen_a),
        .fb_bist_ren_a (fb_bist_ren_a),
        .fb_bist_men_b (fb_bist_men_b),
        .fb_bist_wen_b (fb_bist_wen_b),
        .fb_bist_ren_b (fb_bist_ren_b),
        .fb_bist_addr  (fb_bist_addr),
        .fb_bist_din   (fb_bist_din),
        .fb_capture_a  (fb_capture_a),
        .fb_capture_b  (fb_capture_b),
        .tti_bist_en   (tti_bist_en),
        .tti_bist_men  (tti_bist_men),
        .tti_bist_wen  (tti_bist_wen),
        .tti_bist_ren  (tti_bist_ren),
        .tti_bist_addr (tti_bist_addr),
        .tti_bist_din  (tti_bist_din),
        .tti_capture   (tti_capture)
    );

    // FRAME BUFFERS
    logic        lane_in_release;
    logic        frame_ready;
    logic [11:0] frame_length;
    logic        frame_take;
    logic        frame_drop;
    logic        frame_done;
    logic        rd_a_enable;
    logic        rd_a_allowed;
    logic [8:0]  rd_a_addr;
    logic        rd_b_enable;
    logic        rd_b_allowed;
    logic [8:0]  rd_b_addr;
    logic [29:0] rd_a_data;
    logic [29:0] rd_b_data;

    // The macro datasheet forbids any access in the cycles next to a BIST_EN
    // change, so deinterleaver reads are held off while MBIST owns the macros.
    assign rd_a_allowed = rd_a_enable && !mbist_busy;
    assign rd_b_allowed = rd_b_enable && !mbist_busy;

    drm_frame_store u_frame_store (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .in_valid      (pin_in_valid),
        .in_first      (pin_in_first),
        .in_last       (pin_in_last),
        .in_count      (pin_in_count),
        .in_data       (pin_in_data),
        .in_release    (lane_in_release),
        .frame_ready   (frame_ready),
        .frame_length  (frame_length),
        .frame_take    (frame_take),
        .frame_drop    (frame_drop),
        .frame_done    (frame_done),
        .rd_a_enable   (rd_a_allowed),
        .rd_a_addr     (rd_a_addr),
        .rd_b_enable   (rd_b_allowed),
        .rd_b_addr     (rd_b_addr),
        .rd_a_data     (rd_a_data),
        .rd_b_data     (rd_b_data),
        .bist_en_0     (fb_bist_en),
        .bist_men_0_a  (fb_bist_men_a),
        .bist_wen_0_a  (fb_bist_wen_a),
        .bist_ren_0_a  (fb_bist_ren_a),
        .bist_addr_0_a (fb_bist_addr),
        .bist_data_0_a (fb_bist_din),
        .bist_men_0_b  (fb_bist_men_b),
        .bist_wen_0_b  (fb_bist_wen_b),
        .bist_ren_0_b  (fb_bist_ren_b),
        .bist_addr_0_b (fb_bist_addr),
        .bist_data_0_b (fb_bist_din),
        .rdata_0_a     (fb_capture_a[0]),
        .rdata_0_b     (fb_capture_b[0]),
        .bist_en_1     (fb_bist_en),
        .bist_men_1_a  (fb_bist_men_a),
        .bist_wen_1_a  (fb_bist_wen_a),
        .bist_ren_1_a  (fb_bist_ren_a),
        .bist_addr_1_a (fb_bist_addr),
        .bist_data_1_a (fb_bist_din),
        .bist_men_1_b  (fb_bist_men_b),
        .bist_wen_1_b  (fb_bist_wen_b),
        .bist_ren_1_b  (fb_bist_ren_b),
        .bist_addr_1_b (fb_bist_addr),
        .bist_data_1_b (fb_bist_din),
        .rdata_1_a     (fb_capture_a[1]),
        .rdata_1_b     (fb_capture_b[1])
    );

    // DESCRIPTOR QUEUE
    logic        lane_desc_release;
    logic        desc_error;
    logic        hdr_valid;
    logic [11:0] hdr_length;
    logic [1:0]  hdr_phch_m1;
    logic [11:0] hdr_u;
    logic        hdr_drop;
    logic        hdr_pop;
    logic        seg_valid;
    logic [61:0] seg_a;
    logic [59:0] seg_b;
    logic [45:0] seg_c;
    logic [5:0]  seg_user;
    logic        seg_pop;

    drm_desc_queue u_desc_queue (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .desc_valid   (pin_desc_valid),
        .desc_data    (pin_desc_data),
        .desc_release (lane_desc_release),
        .desc_error   (desc_error),
        .hdr_valid    (hdr_valid),
        .hdr_length   (hdr_length),
        .hdr_phch_m1  (hdr_phch_m1),
        .hdr_u        (hdr_u),
        .hdr_drop     (hdr_drop),
        .hdr_pop      (hdr_pop),
        .seg_valid    (seg_valid),
        .seg_a        (seg_a),
        .seg_b        (seg_b),
        .seg_c        (seg_c),
        .seg_user     (seg_user),
        .seg_pop      (seg_pop)
    );

    // SECOND DEINTERLEAVER
    logic [2:0]  di_count;
    logic [23:0] di_data;
    logic [4:0]  di_queued;
    logic [2:0]  dm_take;
    logic        length_error;

    drm_deinterleaver u_deinterleaver (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .scan_en      (scan_en),
        .hdr_valid    (hdr_valid),
        .hdr_length   (hdr_length),
        .hdr_phch_m1  (hdr_phch_m1),
        .hdr_u        (hdr_u),
        .hdr_drop     (hdr_drop),
        .hdr_pop      (hdr_pop),
        .frame_ready  (frame_ready),
        .frame_length (frame_length),
        .frame_take   (frame_take),
        .frame_drop   (frame_drop),
        .frame_done   (frame_done),
        .rd_a_enable  (rd_a_enable),
        .rd_a_addr    (rd_a_addr),
        .rd_b_enable  (rd_b_enable),
        .rd_b_addr    (rd_b_addr),
        .rd_a_data    (rd_a_data),
        .rd_b_data    (rd_b_data),
        .di_count     (di_count),
        .di_data      (di_data),
        .di_queued    (di_queued),
        .dm_take      (dm_take),
        .length_error (length_error)
    );

    // CHANNEL DEMULTIPLEXER
    logic        next_valid;
    logic        next_load;
    logic [61:0] next_a;
    logic [5:0]  next_user;
    logic [14:0] next_e_ini1;
    logic [14:0] next_e_plus1;
    logic [2:0]  next_quotient1;
    logic [14:0] next_remainder1;
    logic [14:0] next_e_ini2;
    logic [14:0] next_e_plus2;
    logic [2:0]  next_quotient2;
    logic [14:0] next_remainder2;
    logic [1:0]  next_type;
    logic        next_step;
    logic [12:0] next_tail;

    drm_channel_demux u_channel_demux (
        .clk             (clk),
        .rst_n           (lane_rst_n),
        .seg_valid       (seg_valid),
        .seg_a           (seg_a),
        .seg_b           (seg_b),
        .seg_c           (seg_c),
        .seg_user        (seg_user),
        .seg_pop         (seg_pop),
        .next_valid      (next_valid),
        .next_load       (next_load),
        .next_a          (next_a),
        .next_user       (next_user),
        .next_e_ini1     (next_e_ini1),
        .next_e_plus1    (next_e_plus1),
        .next_quotient1  (next_quotient1),
        .next_remainder1 (next_remainder1),
        .next_e_ini2     (next_e_ini2),
        .next_e_plus2    (next_e_plus2),
        .next_quotient2  (next_quotient2),
        .next_remainder2 (next_remainder2),
        .next_type       (next_type),
        .next_step       (next_step),
        .next_tail       (next_tail)
    );

    // RATE DEMATCHER
    logic [3:0]  job_free;
    logic        close_done;
    logic [2:0]  pl_count;
    logic [31:0] pl_data;
    logic        pl_start;
    logic        pl_end;
    logic [9:0]  pl_column;
    logic [12:0] pl_n;
    logic        pl_close;
    logic [1:0]  pl_tti;
    logic [9:0]  pl_base;
    logic [4:0]  pl_region;
    logic        pl_mark;
    logic [7:0]  pl_cfn;
    logic [2:0]  pl_trch;
    logic [5:0]  pl_user;
    logic        count_error;

    drm_rate_dematcher u_rate_dematcher (
        .clk             (clk),
        .rst_n           (lane_rst_n),
        .next_valid      (next_valid),
        .next_load       (next_load),
        .next_a          (next_a),
        .next_user       (next_user),
        .next_e_ini1     (next_e_ini1),
        .next_e_plus1    (next_e_plus1),
        .next_quotient1  (next_quotient1),
        .next_remainder1 (next_remainder1),
        .next_e_ini2     (next_e_ini2),
        .next_e_plus2    (next_e_plus2),
        .next_quotient2  (next_quotient2),
        .next_remainder2 (next_remainder2),
        .next_type       (next_type),
        .next_step       (next_step),
        .next_tail       (next_tail),
        .di_count        (di_count),
        .di_data         (di_data),
        .di_queued       (di_queued),
        .dm_take         (dm_take),
        .job_free        (job_free),
        .close_done      (close_done),
        .pl_count        (pl_count),
        .pl_data         (pl_data),
        .pl_start        (pl_start),
        .pl_end          (pl_end),
        .pl_column       (pl_column),
        .pl_n            (pl_n),
        .pl_close        (pl_close),
        .pl_tti          (pl_tti),
        .pl_base         (pl_base),
        .pl_region       (pl_region),
        .pl_mark         (pl_mark),
        .pl_cfn          (pl_cfn),
        .pl_trch         (pl_trch),
        .pl_user         (pl_user),
        .count_error     (count_error)
    );

    // FIRST-DEINTERLEAVER WRITER
    logic        tw_valid;
    logic [9:0]  tw_addr;
    logic [63:0] tw_data;
    logic [7:0]  tw_mask;

    drm_tti_writer u_tti_writer (
        .clk       (clk),
        .rst_n     (lane_rst_n),
        .pl_count  (pl_count),
        .pl_data   (pl_data),
        .pl_start  (pl_start),
        .pl_end    (pl_end),
        .pl_column (pl_column),
        .tw_valid  (tw_valid),
        .tw_addr   (tw_addr),
        .tw_data   (tw_data),
        .tw_mask   (tw_mask)
    );

    // REGION TABLE
    logic        job_valid;
    logic [9:0]  job_base;
    logic [1:0]  job_tti;
    logic [5:0]  job_user;
    logic [2:0]  job_trch;
    logic [4:0]  job_region;
    logic [4:0]  lookup_region;
    logic        lookup_ready;
    logic [12:0] lookup_n;
    logic        lookup_bad;

    drm_region_table u_region_table (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .scan_en       (scan_en),
        .pl_start      (pl_start),
        .pl_end        (pl_end),
        .pl_n          (pl_n),
        .pl_close      (pl_close),
        .pl_tti        (pl_tti),
        .pl_base       (pl_base),
        .pl_region     (pl_region),
        .pl_mark       (pl_mark),
        .pl_cfn        (pl_cfn),
        .pl_trch       (pl_trch),
        .pl_user       (pl_user),
        .job_valid     (job_valid),
        .job_base      (job_base),
        .job_tti       (job_tti),
        .job_user      (job_user),
        .job_trch      (job_trch),
        .job_region    (job_region),
        .close_done    (close_done),
        .lookup_region (lookup_region),
        .lookup_ready  (lookup_ready),
        .lookup_n      (lookup_n),
        .lookup_bad    (lookup_bad)
    );

    // TTI BUFFERS
    logic        rd_request;
    logic [9:0]  rd_addr;
    logic        rd_grant;
    logic        rd_valid;
    logic [63:0] rd_data;

    drm_tti_store u_tti_store (
        .clk        (clk),
        .rst_n      (lane_rst_n),
        .bist_hold  (mbist_busy),
        .tw_valid   (tw_valid),
        .tw_addr    (tw_addr),
        .tw_data    (tw_data),
        .tw_mask    (tw_mask),
        .rd_request (rd_request),
        .rd_addr    (rd_addr),
        .rd_grant   (rd_grant),
        .rd_valid   (rd_valid),
        .rd_data    (rd_data),
        .bist_en    (tti_bist_en),
        .bist_men   (tti_bist_men),
        .bist_wen   (tti_bist_wen),
        .bist_ren   (tti_bist_ren),
        .bist_addr  (tti_bist_addr),
        .bist_din   (tti_bist_din),
        .capture    (tti_capture)
    );

    // TTI READER
    logic        lane_out_valid;
    logic [63:0] lane_out_data;
    logic [2:0]  lane_out_count;
    logic        lane_out_first;
    logic        lane_out_last;
    logic [5:0]  lane_out_user;
    logic [2:0]  lane_out_trch;
    logic        lane_out_bad;
    logic [4:0]  lane_out_region;
    logic        lane_out_pending;
    logic [10:0] lane_out_length;

    drm_tti_reader u_tti_reader (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .scan_en       (scan_en),
        .job_valid     (job_valid),
        .job_base      (job_base),
        .job_tti       (job_tti),
        .job_user      (job_user),
        .job_trch      (job_trch),
        .job_region    (job_region),
        .job_free      (job_free),
        .lookup_region (lookup_region),
        .lookup_ready  (lookup_ready),
        .lookup_n      (lookup_n),
        .lookup_bad    (lookup_bad),
        .rd_request    (rd_request),
        .rd_addr       (rd_addr),
        .rd_grant      (rd_grant),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .out_valid     (lane_out_valid),
        .out_data      (lane_out_data),
        .out_count     (lane_out_count),
        .out_first     (lane_out_first),
        .out_last      (lane_out_last),
        .out_user      (lane_out_user),
        .out_trch      (lane_out_trch),
        .out_bad       (lane_out_bad),
        .out_region    (lane_out_region),
        .out_pending   (lane_out_pending),
        .out_length    (lane_out_length),
        .out_release   (pin_out_release)
    );

    // OUTPUT PIN REGISTERS
    always_ff @(posedge clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            in_release <= 1'b0;
            desc_release <= 1'b0;
            out_valid <= 1'b0;
            out_data <= '0;
            out_count <= '0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_user <= '0;
            out_trch <= '0;
            out_bad <= 1'b0;
            out_region <= '0;
            out_pending <= 1'b0;
            out_length <= '0;
            mbist_done <= 1'b0;
            mbist_fail <= '0;
            err_desc <= 1'b0;
        end else begin
            in_release <= lane_in_release;
            desc_release <= lane_desc_release;
            out_valid <= lane_out_valid;
            out_data <= lane_out_data;
            out_count <= lane_out_count;
            out_first <= lane_out_first;
            out_last <= lane_out_last;
            out_user <= lane_out_user;
            out_trch <= lane_out_trch;
            out_bad <= lane_out_bad;
            out_region <= lane_out_region;
            out_pending <= lane_out_pending;
            out_length <= lane_out_length;
            mbist_done <= lane_mbist_done;
            mbist_fail <= lane_mbist_fail;
            err_desc <= desc_error || length_error || count_error;
        end
    end

endmodule
