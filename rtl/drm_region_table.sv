// Region state of the lane's 32 TTI regions and the reader jobs of closing segments and marks.
module drm_region_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // PLACED SEGMENTS
    input  logic        pl_start,
    input  logic        pl_end,
    input  logic [12:0] pl_n,
    input  logic        pl_close,
    input  logic [1:0]  pl_tti,
    input  logic [9:0]  pl_base,
    input  logic [4:0]  pl_region,
    input  logic        pl_mark,
    input  logic [7:0]  pl_cfn,
    input  logic [2:0]  pl_trch,
    input  logic [5:0]  pl_user,

    // READER JOBS
    output logic        job_valid,
    output logic [9:0]  job_base,
    output logic [1:0]  job_tti,
    output logic [5:0]  job_user,
    output logic [2:0]  job_trch,
    output logic [4:0]  job_region,
    output logic        close_done,     // every closing segment or mark, pushed or not

    // READER LOOKUP
    input  logic [4:0]  lookup_region,
    output logic        lookup_ready,
    output logic [12:0] lookup_n,
    output logic        lookup_bad
);

    // REGION STATE CODES
    // An open TTI that is still good keeps the CFN its next segment must
    // carry. That CFN is never a multiple of F, so its bits 2:0 are never
    // all clear, and those codes mark a closed good region or a bad one.
    localparam logic [7:0] STATE_CLOSED = 8'h00;
    localparam logic [7:0] STATE_BAD = 8'h08;

    // REGION ENTRIES
    logic [31:0][7:0]  entry_state;
    logic [31:0][12:0] entry_last_n;

    // SEGMENT RESULT
    logic        segment_push;

    logic [4:0]  read_region;
    logic [7:0]  read_state;
    logic        read_bad;
    logic [12:0] read_last_n;
    logic [2:0]  index_mask;
    logic        filled;
    logic        update;
    logic        update_bad;
    logic [7:0]  update_state;
    logic        start_push;
    logic [12:0] start_n;
    logic        result_push;

    // ENTRY READ
    // The reader looks up a job's N and bad bit through the same port, in
    // any cycle without a segment start.
    assign read_region = pl_start ? pl_region : lookup_region;
    assign read_state = entry_state[read_region];
    assign read_bad = (read_state[2:0] == 3'd0) && read_state[3];
    assign read_last_n = entry_last_n[read_region];

    assign lookup_ready = !pl_start;
    assign lookup_n = read_last_n;
    assign lookup_bad = read_bad;

    // ENTRY UPDATE
    assign filled = (pl_n != 13'd0);
    assign update = pl_start && (pl_mark || filled);

    // Index 0 starts a new TTI with a clean bad bit. Any other segment is
    // bad unless its CFN is the one the region expects, which a closed or
    // bad region never does. A TTI that stays open only steps its index, so
    // the increment never carries out of bits 2:0.
    assign index_mask = {pl_tti == 2'd3, pl_tti[1], pl_tti != 2'd0};

    always_comb begin
        if (pl_mark) begin
            update_bad = 1'b1;
        end else if ((pl_cfn[2:0] & index_mask) == 3'd0) begin
            update_bad = 1'b0;
        end else begin
            update_bad = (pl_cfn != read_state);
        end
    end

    always_comb begin
        if (update_bad) begin
            update_state = STATE_BAD;
        end else if (pl_close) begin
            update_state = STATE_CLOSED;
        end else begin
            update_state = {pl_cfn[7:3], pl_cfn[2:0] + 3'd1};
        end
    end

    // A region only ever written by marks has no values to send.
    assign start_push = pl_mark ? (read_last_n != 13'd0) : filled;
    assign start_n = pl_mark ? read_last_n : pl_n;

    // Each entry has its own clock gate, so the fields load the update bus
    // without a hold multiplexer.
    for (genvar r = 0; r < 32; r++) begin : g_region
        logic        entry_clk;
        logic [7:0]  state;
        logic [12:0] last_n;

        drm_clock_gate u_gate (
            .clk       (clk),
            .enable    (update && (pl_region == 5'(r))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                state <= STATE_CLOSED;
                last_n <= '0;
            end else begin
                state <= update_state;
                last_n <= start_n;
            end
        end

        assign entry_state[r] = state;
        assign entry_last_n[r] = last_n;
    end

    // SEGMENT RESULT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_push <= 1'b0;
        end else if (pl_start) begin
            segment_push <= update && start_push;
        end
    end

    // A short segment can end in the cycle it starts.
    assign result_push = pl_start ? (update && start_push) : segment_push;

    // READER JOB
    // The job trails the segment's last write by one cycle, so the reader
    // never reads a word ahead of its write. Its N and bad bit stay in the
    // region's entry, which nothing updates until the block has left.
    logic        hold_valid;
    logic        hold_close;
    logic [9:0]  hold_base;
    logic [1:0]  hold_tti;
    logic [5:0]  hold_user;
    logic [2:0]  hold_trch;
    logic [4:0]  hold_region;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_close <= 1'b0;
            hold_base <= '0;
            hold_tti <= '0;
            hold_user <= '0;
            hold_trch <= '0;
            hold_region <= '0;
        end else begin
            hold_valid <= pl_end && pl_close && result_push;
            hold_close <= pl_end && pl_close;
            if (pl_end && pl_close) begin
                hold_base <= pl_base;
                hold_tti <= pl_tti;
                hold_user <= pl_user;
                hold_trch <= pl_trch;
                hold_region <= pl_region;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
            close_done <= 1'b0;
            job_base <= '0;
            job_tti <= '0;
            job_user <= '0;
            job_trch <= '0;
            job_region <= '0;
        end else begin
            assert (!hold_valid || (entry_last_n[hold_region] != 13'd0));
            job_valid <= hold_valid;
            close_done <= hold_close;
            if (hold_valid) begin
                job_base <= hold_base;
                job_tti <= hold_tti;
                job_user <= hold_user;
                job_trch <= hold_trch;
                job_region <= hold_region;
            end
        end
    end

endmodule
