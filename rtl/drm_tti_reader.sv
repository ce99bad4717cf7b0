// Reads closed TTIs row block by row block and sends them as beats under credits.
module drm_tti_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // JOB QUEUE
    input  logic        job_valid,
    input  logic [9:0]  job_base,
    input  logic [1:0]  job_tti,
    input  logic [5:0]  job_user,
    input  logic [2:0]  job_trch,
    input  logic [4:0]  job_region,
    output logic [3:0]  job_free,

    // REGION LOOKUP
    output logic [4:0]  lookup_region,
    input  logic        lookup_ready,
    input  logic [12:0] lookup_n,
    input  logic        lookup_bad,

    // TTI STORE
    output logic        rd_request,
    output logic [9:0]  rd_addr,
    input  logic        rd_grant,
    input  logic        rd_valid,
    input  logic [63:0] rd_data,

    // BEATS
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
    input  logic        out_release
);

    localparam int QUEUE_DEPTH = 8;

    // JOB QUEUE STATE
    typedef struct packed {
        logic [9:0] base;
        logic [1:0] tti;
        logic [5:0] user;
        logic [2:0] trch;
        logic [4:0] region;
    } job_t;

    job_t [QUEUE_DEPTH-1:0] queue;
    job_t                   head;
    logic [2:0]             write_pointer;
    logic [2:0]             read_pointer;
    logic                   queue_pop;
    logic                   queue_empty;

    // BLOCK LENGTHS
    logic [2:0][10:0]       length_queue;     // taken jobs not yet sent, oldest first
    logic [1:0]             length_count;
    logic [15:0]            head_values;
    logic [10:0]            head_length;

    // FILL STATE
    logic        job_active;
    logic [1:0]  job_tti_active;
    logic [5:0]  job_user_active;
    logic [2:0]  job_trch_active;
    logic        job_bad_active;
    logic [4:0]  job_region_active;
    logic [9:0]  job_width;         // W = ceil(N/8) mod 1024
    logic [12:0] rows_left;         // N - 8b
    logic [9:0]  block_addr;        // base + b
    logic [2:0]  column;
    logic        first_block;
    logic        fill_pointer;
    logic        fill_wide;
    logic        other_entry;
    logic        entry_available;
    logic        other_wide;
    logic        other_clear;
    logic        overlap_allowed;
    logic        block_start;
    logic        column_last;
    logic        block_last;
    logic [3:0]  block_rows;
    logic [2:0]  block_beats_m1;
    logic [2:0]  block_last_count;

    // READ TAGS
    logic        tag_entry_early;
    logic        tag_wide_early;
    logic [2:0]  tag_column_early;
    logic        tag_last_early;
    logic        tag_entry;
    logic        tag_wide;
    logic [2:0]  tag_column;
    logic        tag_last;
    logic [2:0]  tag_position;
    logic        tag_across;

    // TRANSPOSING STORE AND ITS TWO BLOCK ENTRIES
    logic [63:0][7:0]          transpose;   // position and byte, bit
    logic [1:0]                entry_busy;
    logic [1:0]                entry_ready;
    logic [1:0][1:0]           meta_tti;
    logic [1:0][5:0]           meta_user;
    logic [1:0][2:0]           meta_trch;
    logic [1:0]                meta_bad;
    logic [1:0][4:0]           meta_region;
    logic [1:0]                meta_first;
    logic [1:0]                meta_last;
    logic [1:0][2:0]           meta_beats_m1;
    logic [1:0][2:0]           meta_last_count;

    // DRAIN STATE
    logic                  drain_pointer;
    logic [2:0]            beat;
    logic [3:0]            credits;
    logic                  send;
    logic                  beat_last;
    logic                  block_done;
    logic                  bypass;
    logic [1:0]            last_beat_leaving;
    logic                  next_drain_pointer;
    logic [2:0]            next_beat;
    logic                  next_entry_loading;
    logic [1:0]            next_tti;
    logic [2:0]            next_beats_m1;
    logic [2:0]            next_last_count;
    logic [2:0]            next_beat_count;
    logic [4:0]            next_select;
    logic [4:0]            candidate_select;
    logic [7:0]            slot_mask;
    logic [7:0][7:0]       slot_value;
    logic [2:0]            beat_count;

    // JOB QUEUE
    // A job holds only what the lane cannot look up again. N and the bad bit
    // are read from the region table when the job is taken, because the top
    // keeps the region reserved until the block has left on dec_.
    assign queue_empty = (job_free == 4'(QUEUE_DEPTH));
    assign head = queue[read_pointer];
    assign lookup_region = head.region;
    assign queue_pop = !job_active && !queue_empty && lookup_ready;

    // One clock gate per entry, so the fields load the job bus without a
    // hold multiplexer.
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
        logic entry_clk;
        job_t entry;

        drm_clock_gate u_gate (
            .clk       (clk),
            .enable    (job_valid && (write_pointer == 3'(e))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= {job_base, job_tti, job_user, job_trch, job_region};
            end
        end

        assign queue[e] = entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            job_free <= 4'(QUEUE_DEPTH);
        end else begin
            assert (!job_valid || (job_free != 4'd0));
            if (job_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (queue_pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            job_free <= job_free - 4'(job_valid) + 4'(queue_pop);
        end
    end

    // BLOCK ANNOUNCEMENT
    // A TTI leaves as one block of ceil(N F / 8) beats, which the top
    // credits in full. The length is kept from the take until the block's
    // last beat has left, for at most three jobs: the one being read and two
    // in the transposing store. The next block is shown one cycle after the
    // last beat of the current one has left the reader.
    assign head_values = {3'd0, lookup_n} << head.tti;
    assign head_length = 11'((head_values + 16'd7) >> 3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length_queue <= '0;
            length_count <= '0;
        end else begin
            // A job is taken only once its predecessor has issued every read,
            // so at most two lengths are held then.
            assert (!queue_pop || (length_count != 2'd3));
            for (int i = 0; i < 3; i++) begin
                if (queue_pop && (length_count - 2'(block_done) == 2'(i))) begin
                    length_queue[i] <= head_length;
                end else if (block_done && (i < 2)) begin
                    length_queue[i] <= length_queue[i + 1];
                end
            end
            length_count <= length_count + 2'(queue_pop) - 2'(block_done);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_pending <= 1'b0;
            out_length <= '0;
        end else begin
            out_pending <= (length_count != 2'd0);
            out_length <= length_queue[0];
        end
    end

    // BLOCK SHAPE
    // Only the last row block of a TTI can be short, and only its last beat partial.
    assign block_last = (rows_left <= 13'd8);
    assign block_rows = block_last ? rows_left[3:0] : 4'd8;

    always_comb begin
        case (job_tti_active)
            2'd0: begin
                block_beats_m1 = 3'd0;
                block_last_count = block_rows[2:0];
            end
            2'd1: begin
                block_beats_m1 = 3'((block_rows - 4'd1) >> 2);
                block_last_count = {block_rows[1:0], 1'b0};
            end
            2'd2: begin
                block_beats_m1 = 3'((block_rows - 4'd1) >> 1);
                block_last_count = {block_rows[0], 2'b00};
            end
            default: begin
                block_beats_m1 = 3'(block_rows - 4'd1);
                block_last_count = 3'd0;
            end
        endcase
    end

    // READ ISSUE
    // A block of F = 1, 2 or 4 takes the half of the store named by its entry,
    // and a block of F = 8 takes all of it. An entry can be refilled in the
    // cycle its last beat leaves, because the first word lands two cycles
    // after the grant.
    assign fill_wide = (job_tti_active == 2'd3);
    assign other_entry = !fill_pointer;
    assign other_wide = (meta_tti[other_entry] == 2'd3);
    assign entry_available = !entry_busy[fill_pointer] || last_beat_leaving[fill_pointer];
    assign other_clear = !entry_busy[other_entry] || last_beat_leaving[other_entry];

    // Two F = 8 blocks in a row are stored transposed to each other, so word c
    // of the newer block can land once beat c of the older one has left.
    always_comb begin
        overlap_allowed = 1'b0;
        if (drain_pointer == other_entry) begin
            overlap_allowed = (column < beat) || ((column == beat) && send) || (column > meta_beats_m1[other_entry]);
        end
    end

    always_comb begin
        rd_request = job_active && ((column != 3'd0) || entry_available);
        if (fill_wide && !other_clear) begin
            rd_request = rd_request && other_wide && overlap_allowed;
        end
        if (!fill_wide && !other_clear && other_wide) begin
            rd_request = 1'b0;
        end
    end

    assign block_start = rd_grant && (column == 3'd0);

    always_comb begin
        case (job_tti_active)
            2'd0: column_last = 1'b1;
            2'd1: column_last = (column == 3'd1);
            2'd2: column_last = (column == 3'd3);
            default: column_last = (column == 3'd7);
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_active <= 1'b0;
            job_tti_active <= '0;
            job_user_active <= '0;
            job_trch_active <= '0;
            job_bad_active <= 1'b0;
            job_region_active <= '0;
            job_width <= '0;
            rows_left <= '0;
            block_addr <= '0;
            rd_addr <= '0;
            column <= '0;
            first_block <= 1'b0;
            fill_pointer <= 1'b0;
        end else if (queue_pop) begin
            job_active <= 1'b1;
            job_tti_active <= head.tti;
            job_user_active <= head.user;
            job_trch_active <= head.trch;
            job_bad_active <= lookup_bad;
            job_region_active <= head.region;
            job_width <= 10'((14'(lookup_n) + 14'd7) >> 3);
            rows_left <= lookup_n;
            block_addr <= head.base;
            rd_addr <= head.base;
            column <= '0;
            first_block <= 1'b1;
        end else if (rd_grant) begin
            if (column_last) begin
                column <= '0;
                fill_pointer <= !fill_pointer;
                first_block <= 1'b0;
                rows_left <= rows_left - 13'd8;
                block_addr <= block_addr + 10'd1;
                rd_addr <= block_addr + 10'd1;
                if (block_last) begin
                    job_active <= 1'b0;
                end
            end else begin
                column <= column + 3'd1;
                rd_addr <= rd_addr + job_width;
            end
        end
    end

    // READ RETURN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_entry_early <= 1'b0;
            tag_wide_early <= 1'b0;
            tag_column_early <= '0;
            tag_last_early <= 1'b0;
            tag_entry <= 1'b0;
            tag_wide <= 1'b0;
            tag_column <= '0;
            tag_last <= 1'b0;
        end else begin
            tag_entry_early <= fill_pointer;
            tag_wide_early <= fill_wide;
            tag_column_early <= column;
            tag_last_early <= rd_grant && column_last;
            tag_entry <= tag_entry_early;
            tag_wide <= tag_wide_early;
            tag_column <= tag_column_early;
            tag_last <= tag_last_early;
        end
    end

    // Entry 1 of an F = 8 block writes word c across every position at byte c.
    // Every other block writes word c whole into one position.
    assign tag_across = tag_wide && tag_entry;
    assign tag_position = tag_wide ? tag_column : {tag_entry, tag_column[1:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transpose <= '0;
        end else if (rd_valid) begin
            for (int i = 0; i < 8; i++) begin
                for (int r = 0; r < 8; r++) begin
                    if (tag_across && (tag_column == 3'(r))) begin
                        transpose[8 * i + r] <= rd_data[8 * i +: 8];
                    end else if (!tag_across && (tag_position == 3'(i))) begin
                        transpose[8 * i + r] <= rd_data[8 * r +: 8];
                    end
                end
            end
        end
    end

    // ENTRY STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_busy <= '0;
            entry_ready <= '0;
            meta_tti <= '0;
            meta_user <= '0;
            meta_trch <= '0;
            meta_bad <= '0;
            meta_region <= '0;
            meta_first <= '0;
            meta_last <= '0;
            meta_beats_m1 <= '0;
            meta_last_count <= '0;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (block_start && (fill_pointer == 1'(i))) begin
                    entry_busy[i] <= 1'b1;
                    meta_tti[i] <= job_tti_active;
                    meta_user[i] <= job_user_active;
                    meta_trch[i] <= job_trch_active;
                    meta_bad[i] <= job_bad_active;
                    meta_region[i] <= job_region_active;
                    meta_first[i] <= first_block;
                    meta_last[i] <= block_last;
                    meta_beats_m1[i] <= block_beats_m1;
                    meta_last_count[i] <= block_last_count;
                end else if (last_beat_leaving[i]) begin
                    entry_busy[i] <= 1'b0;
                end

                if (last_beat_leaving[i]) begin
                    entry_ready[i] <= 1'b0;
                end else if (rd_valid && tag_last && (tag_entry == 1'(i))) begin
                    entry_ready[i] <= 1'b1;
                end
            end
        end
    end

    // DRAIN
    // The first beat of an F = 1, 2 or 4 block leaves in the cycle its last
    // word arrives, taking that word's values from the read data and the
    // others from the store. Saving that cycle lets two entries keep up one
    // beat a cycle.
    assign bypass = rd_valid && tag_last && !tag_wide && (tag_entry == drain_pointer);
    assign send = (entry_ready[drain_pointer] || bypass) && (credits != 4'd0);
    assign beat_last = (beat == meta_beats_m1[drain_pointer]);
    assign block_done = send && beat_last && meta_last[drain_pointer];

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            last_beat_leaving[i] = send && beat_last && (drain_pointer == 1'(i));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_pointer <= 1'b0;
            beat <= '0;
            credits <= '0;
        end else begin
            // The top credits exactly the block's length, so nothing is left
            // over when its last beat leaves.
            assert (!block_done || ((credits == 4'd1) && !out_release));
            if (send) begin
                if (beat_last) begin
                    beat <= '0;
                    drain_pointer <= !drain_pointer;
                end else begin
                    beat <= beat + 3'd1;
                end
            end
            credits <= credits - 4'(send) + 4'(out_release);
        end
    end

    // TRANSPOSE
    // Value k of beat j is row (8j + k) / F of column (8j + k) mod F. Each
    // slot picks from the 30 bytes it can ever need rather than from all 64.
    assign beat_count = beat_last ? meta_last_count[drain_pointer] : 3'd0;

    // The candidate select and slot mask fan out to every mux of the store, so
    // they are registered from the next drain state instead of decoded.
    assign next_drain_pointer = (send && beat_last) ? !drain_pointer : drain_pointer;
    assign next_beat = send ? (beat_last ? 3'd0 : beat + 3'd1) : beat;
    assign next_entry_loading = block_start && (fill_pointer == next_drain_pointer);
    assign next_tti = next_entry_loading ? job_tti_active : meta_tti[next_drain_pointer];
    assign next_beats_m1 = next_entry_loading ? block_beats_m1 : meta_beats_m1[next_drain_pointer];
    assign next_last_count = next_entry_loading ? block_last_count : meta_last_count[next_drain_pointer];
    assign next_beat_count = (next_beat == next_beats_m1) ? next_last_count : 3'd0;

    always_comb begin
        case (next_tti)
            2'd0: next_select = {4'd0, next_drain_pointer};
            2'd1: next_select = 5'd2 + {3'd0, next_drain_pointer, next_beat[0]};
            2'd2: next_select = 5'd6 + {2'd0, next_drain_pointer, next_beat[1:0]};
            default: next_select = 5'd14 + {1'b0, next_drain_pointer, next_beat};
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_select <= '0;
            slot_mask <= 8'hff;
        end else begin
            candidate_select <= next_select;
            slot_mask <= (next_beat_count == 3'd0) ? 8'hff : ~(8'hff << next_beat_count);
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_slot
        logic [29:0][7:0] candidate;

        for (genvar d = 0; d < 2; d++) begin : g_entry
            assign candidate[d] = transpose[32 * d + k];

            for (genvar b = 0; b < 2; b++) begin : g_two
                assign candidate[2 + 2 * d + b] = transpose[32 * d + 8 * (k % 2) + 4 * b + k / 2];
            end

            for (genvar b = 0; b < 4; b++) begin : g_four
                assign candidate[6 + 4 * d + b] = transpose[32 * d + 8 * (k % 4) + 2 * b + k / 4];
            end

            for (genvar b = 0; b < 8; b++) begin : g_eight
                assign candidate[14 + 8 * d + b] = (d == 1) ? transpose[8 * b + k] : transpose[8 * k + b];
            end
        end

        logic       arriving;
        logic [7:0] arriving_value;

        always_comb begin
            case (meta_tti[drain_pointer])
                2'd0: begin
                    arriving = 1'b1;
                    arriving_value = rd_data[8 * k +: 8];
                end
                2'd1: begin
                    arriving = (k % 2 == 1);
                    arriving_value = rd_data[8 * (k / 2) +: 8];
                end
                default: begin
                    arriving = (k % 4 == 3);
                    arriving_value = rd_data[8 * (k / 4) +: 8];
                end
            endcase
        end

        assign slot_value[k] = !slot_mask[k] ? 8'd0 : ((bypass && arriving) ? arriving_value : candidate[candidate_select]);
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= send;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= '0;
            out_count <= '0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_user <= '0;
            out_trch <= '0;
            out_bad <= 1'b0;
            out_region <= '0;
        end else if (send) begin
            out_data <= slot_value;
            out_count <= beat_count;
            out_first <= meta_first[drain_pointer] && (beat == 3'd0);
            out_last <= meta_last[drain_pointer] && beat_last;
            out_user <= meta_user[drain_pointer];
            out_trch <= meta_trch[drain_pointer];
            out_bad <= meta_bad[drain_pointer];
            out_region <= meta_region[drain_pointer];
        end
    end

endmodule
