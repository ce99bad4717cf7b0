// Rate dematcher that places up to four positions and takes up to four symbols a cycle.
module drm_rate_dematcher (
    input  logic        clk,
    input  logic        rst_n,

    // NEXT SEGMENT
    input  logic        next_valid,
    output logic        next_load,
    input  logic [61:0] next_a,
    input  logic [5:0]  next_user,
    input  logic [14:0] next_e_ini1,
    input  logic [14:0] next_e_plus1,
    input  logic [2:0]  next_quotient1,
    input  logic [14:0] next_remainder1,
    input  logic [14:0] next_e_ini2,
    input  logic [14:0] next_e_plus2,
    input  logic [2:0]  next_quotient2,
    input  logic [14:0] next_remainder2,
    input  logic [1:0]  next_type,
    input  logic        next_step,
    input  logic [12:0] next_tail,

    // DEINTERLEAVER
    input  logic [2:0]  di_count,
    input  logic [23:0] di_data,
    input  logic [4:0]  di_queued,
    output logic [2:0]  dm_take,

    // READER JOBS
    input  logic [3:0]  job_free,
    input  logic        close_done,

    // PLACED POSITIONS
    output logic [2:0]  pl_count,
    output logic [31:0] pl_data,
    output logic        pl_start,
    output logic        pl_end,
    output logic [9:0]  pl_column,
    output logic [12:0] pl_n,
    output logic        pl_close,
    output logic [1:0]  pl_tti,
    output logic [9:0]  pl_base,
    output logic [4:0]  pl_region,
    output logic        pl_mark,
    output logic [7:0]  pl_cfn,
    output logic [2:0]  pl_trch,
    output logic [5:0]  pl_user,
    output logic        count_error
);

    localparam logic [1:0] MODE_NONE = 2'd0;
    localparam logic [1:0] MODE_PUNCTURE = 2'd1;
    localparam logic [1:0] MODE_REPEAT = 2'd2;
    localparam logic [1:0] MODE_TURBO = 2'd3;

    function automatic logic [1:0] next_slot(input logic [1:0] slot);
        return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
    endfunction

    function automatic logic [1:0] add_mod3(input logic [1:0] value, input logic [1:0] step);
        logic [2:0] sum;
        sum = {1'b0, value} + {1'b0, step};
        return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
    endfunction

    // The last frame of a TTI has CFN mod F = F - 1.
    function automatic logic closes_tti(input logic [2:0] cfn, input logic [1:0] tti);
        logic [2:0] mask;
        mask = {tti == 2'd3, tti[1], tti != 2'd0};
        return (cfn & mask) == mask;
    endfunction

    // The last frame's column is base + (F - 1) W, W = ceil(N/8), so the
    // base is column + W - F W for a closing segment or mark (a mark has
    // N = 0 and its column is the base).
    function automatic logic [9:0] tti_base(input logic [9:0] column, input logic [12:0] n,
                                            input logic [1:0] tti);
        logic [9:0] width;
        width = 10'((n + 13'd7) >> 3);
        return column + width - (width << tti);
    endfunction

    // SEGMENT RECORDS
    // One record each for the generator, the take stage and the placing
    // stage, which can all be on different segments for a cycle.
    logic [2:0][61:0] record_a;
    logic [2:0][5:0]  record_user;
    logic [1:0]       record_write_slot;
    logic [1:0]       record_load_slot;
    logic [1:0]       record_place_slot;
    logic [1:0]       record_count;
    logic [1:0]       record_waiting;
    logic             load_close;
    logic             load_mark;
    logic             load_empty;
    logic [11:0]      load_received;

    // GENERATOR
    logic [12:0] gen_left;
    logic [12:0] gen_typed_left;
    logic [1:0]  gen_mode;
    logic [1:0]  gen_type;
    logic        gen_step;
    logic [14:0] acc1_error;            // e - 1
    logic [14:0] acc1_remainder;
    logic [16:0] acc1_remainder3;
    logic [14:0] acc1_plus;
    logic [16:0] acc1_plus3;
    logic [2:0]  acc1_quotient;
    logic [14:0] acc2_error;            // e - 1
    logic [14:0] acc2_remainder;
    logic [14:0] acc2_plus;
    logic [2:0]  acc2_quotient;

    logic               gen_push;
    logic [2:0]         gen_count;
    logic [4:0][16:0]   remainder_multiple;
    logic [4:0][16:0]   plus_multiple;
    logic signed [19:0] acc1_diff [1:4][0:4];
    logic signed [19:0] acc2_diff [1:2][0:2];
    logic [4:0][2:0]    acc1_count;
    logic [2:0][1:0]    acc2_count;
    logic [4:0][19:0]   acc1_next_choice;
    logic [2:0][19:0]   acc2_next_choice;
    logic [19:0]        acc1_parity_next;
    logic [19:0]        acc2_parity_next;
    logic [1:0]         step_increment;
    logic [4:0][1:0]    position_type;
    logic [3:0]         typed;
    logic [3:0]         parity1;
    logic [3:0]         parity2;
    logic [1:0]         parity1_steps;
    logic [1:0]         parity2_steps;
    logic               punct1_first;
    logic               punct1_second;
    logic               punct2_first;
    logic               punct2_second;
    logic [3:0][3:0]    position_need;

    // PATTERN QUEUE
    logic [7:0][3:0] pattern_need;      // entry 0 is the oldest position
    logic [7:0]      pattern_last;
    logic [3:0]      pattern_occupancy;
    logic [7:0][3:0] merged_need;
    logic [7:0]      merged_last;

    // TAKE STAGE
    logic        take_active;
    logic        take_first;
    logic        take_drain;
    logic        take_fault;
    logic [11:0] take_remaining;
    logic [2:0]  take_partial;
    logic [2:0]  take_offset;
    logic [3:0]  closes_outstanding;
    logic        close_seen;

    logic            placing;
    logic            starved;
    logic [3:0]      available;
    logic [3:0][3:0] window_need;
    logic [3:0]      window_last;
    logic [3:0]      window_open;
    logic [4:0]      take_limit;
    logic [3:0][5:0] prefix_need;
    logic [3:0][5:0] cumulative;
    logic [3:0]      complete;
    logic [5:0]      queued_limit;
    logic [3:0]      queued;
    logic            segment_queued;
    logic [2:0]      place_count;
    logic [3:0]      completed_need;
    logic            partial_allowed;
    logic [3:0]      take_virtual;
    logic            last_placed;
    logic [11:0]     remaining_after;
    logic            remaining_small;
    logic            remaining_done;
    logic            segment_end;
    logic            enter_drain;
    logic            fault_now;
    logic            gate_open;
    logic            load_record;
    logic [2:0]      partial_next;

    // TAKE STAGE OUTPUT
    logic [3:0][5:0] taken_symbol;
    logic [3:0][2:0] taken_dest;
    logic [2:0]      taken_count;
    logic            taken_start;
    logic            taken_end;
    logic            taken_fault;

    // PLACING STAGE
    logic signed [9:0] partial_sum;
    logic signed [9:0] position_sum [4];
    logic [3:0][7:0]   position_value;

    // RECORD FIFO
    assign next_load = next_valid && (gen_left == 13'd0) && (record_count != 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 3; r++) begin
                record_a[r] <= '0;
                record_user[r] <= '0;
            end
        end else if (next_load) begin
            record_a[record_write_slot] <= next_a;
            record_user[record_write_slot] <= next_user;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_write_slot <= '0;
            record_load_slot <= '0;
            record_place_slot <= '0;
            record_count <= '0;
            record_waiting <= '0;
        end else begin
            if (next_load) begin
                record_write_slot <= next_slot(record_write_slot);
            end
            if (load_record) begin
                record_load_slot <= next_slot(record_load_slot);
            end
            if (pl_end) begin
                record_place_slot <= next_slot(record_place_slot);
            end
            record_count <= record_count + 2'(next_load) - 2'(pl_end);
            record_waiting <= record_waiting + 2'(next_load) - 2'(load_record);
        end
    end

    // ACCUMULATOR CANDIDATES
    // The error after k steps is e - k e_minus + j e_plus for the one j that
    // brings it into 1 to e_plus. With e_minus = q e_plus + r this is
    // (e - 1) - k r + c e_plus for c = 0 to k, and the signs of those k + 1
    // values give j - k q directly, so no step waits for the one before.
    always_comb begin
        remainder_multiple[0] = '0;
        remainder_multiple[1] = {2'd0, acc1_remainder};
        remainder_multiple[2] = {1'b0, acc1_remainder, 1'b0};
        remainder_multiple[3] = acc1_remainder3;
        remainder_multiple[4] = {acc1_remainder, 2'd0};
        plus_multiple[0] = '0;
        plus_multiple[1] = {2'd0, acc1_plus};
        plus_multiple[2] = {1'b0, acc1_plus, 1'b0};
        plus_multiple[3] = acc1_plus3;
        plus_multiple[4] = {acc1_plus, 2'd0};
    end

    always_comb begin
        for (int k = 1; k <= 4; k++) begin
            for (int c = 0; c <= 4; c++) begin
                if (c <= k) begin
                    acc1_diff[k][c] = $signed({5'd0, acc1_error}) - $signed({3'd0, remainder_multiple[k]}) + $signed({3'd0, plus_multiple[c]});
                end else begin
                    acc1_diff[k][c] = '0;
                end
            end
        end
        for (int k = 1; k <= 2; k++) begin
            for (int c = 0; c <= 2; c++) begin
                if (c <= k) begin
                    acc2_diff[k][c] = $signed({5'd0, acc2_error}) - $signed(20'(acc2_remainder) * 20'(k)) + $signed(20'(acc2_plus) * 20'(c));
                end else begin
                    acc2_diff[k][c] = '0;
                end
            end
        end
    end

    always_comb begin
        acc1_count = '0;
        acc1_next_choice = '0;
        acc1_next_choice[0] = {5'd0, acc1_error};
        for (int k = 1; k <= 4; k++) begin
            for (int c = 0; c < 4; c++) begin
                if (c < k) begin
                    acc1_count[k] = acc1_count[k] + 3'(acc1_diff[k][c][19]);
                end
            end
            acc1_next_choice[k] = acc1_diff[k][acc1_count[k]];
        end
        acc2_count = '0;
        acc2_next_choice = '0;
        acc2_next_choice[0] = {5'd0, acc2_error};
        for (int k = 1; k <= 2; k++) begin
            for (int c = 0; c < 2; c++) begin
                if (c < k) begin
                    acc2_count[k] = acc2_count[k] + 2'(acc2_diff[k][c][19]);
                end
            end
            acc2_next_choice[k] = acc2_diff[k][acc2_count[k]];
        end
    end

    // POSITION TYPES
    // Among four consecutive positions the first three types differ and the
    // fourth repeats the first, so a parity stream steps at most twice.
    assign step_increment = gen_step ? 2'd2 : 2'd1;

    assign position_type[0] = gen_type;
    assign position_type[1] = add_mod3(gen_type, step_increment);
    assign position_type[2] = add_mod3(position_type[1], step_increment);
    assign position_type[3] = gen_type;
    assign position_type[4] = position_type[1];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            typed[i] = (gen_typed_left > 13'(i));
            parity1[i] = typed[i] && (position_type[i] == 2'd1);
            parity2[i] = typed[i] && (position_type[i] == 2'd2);
        end
    end

    assign parity1_steps = 2'(parity1[0]) + 2'(parity1[1]) + 2'(parity1[2]) + 2'(parity1[3]);
    assign parity2_steps = 2'(parity2[0]) + 2'(parity2[1]) + 2'(parity2[2]) + 2'(parity2[3]);
    assign punct1_first = (acc1_quotient != 3'd0) || (acc1_count[1] != 3'd0);
    assign punct1_second = (acc1_quotient != 3'd0) || (acc1_count[2] != acc1_count[1]);
    assign punct2_first = (acc2_quotient != 3'd0) || (acc2_count[1] != 2'd0);
    assign punct2_second = (acc2_quotient != 3'd0) || (acc2_count[2] != acc2_count[1]);

    assign acc1_parity_next = acc1_next_choice[parity1_steps];
    assign acc2_parity_next = acc2_next_choice[parity2_steps];

    // SYMBOLS PER POSITION
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            case (gen_mode)
                MODE_PUNCTURE: begin
                    position_need[i] = ((acc1_quotient != 3'd0) || (acc1_count[i + 1] != acc1_count[i])) ? 4'd0 : 4'd1;
                end
                MODE_REPEAT: begin
                    position_need[i] = 4'd1 + 4'(acc1_quotient) + 4'(acc1_count[i + 1] - acc1_count[i]);
                end
                MODE_TURBO: begin
                    if (parity1[i]) begin
                        position_need[i] = (((i == 3) && parity1[0]) ? punct1_second : punct1_first) ? 4'd0 : 4'd1;
                    end else if (parity2[i]) begin
                        position_need[i] = (((i == 3) && parity2[0]) ? punct2_second : punct2_first) ? 4'd0 : 4'd1;
                    end else begin
                        position_need[i] = 4'd1;
                    end
                end
                default: begin
                    position_need[i] = 4'd1;
                end
            endcase
        end
    end

    // GENERATOR STATE
    assign gen_push = (gen_left != 13'd0) && (pattern_occupancy <= 4'd4);
    assign gen_count = (gen_left >= 13'd4) ? 3'd4 : gen_left[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_left <= '0;
            gen_typed_left <= '0;
            gen_mode <= MODE_NONE;
            gen_type <= '0;
            gen_step <= 1'b0;
            acc1_error <= '0;
            acc1_remainder <= '0;
            acc1_remainder3 <= '0;
            acc1_plus <= '0;
            acc1_plus3 <= '0;
            acc1_quotient <= '0;
            acc2_error <= '0;
            acc2_remainder <= '0;
            acc2_plus <= '0;
            acc2_quotient <= '0;
        end else if (next_load) begin
            gen_left <= next_a[58] ? 13'd0 : next_a[24:12];
            gen_typed_left <= (next_a[26:25] == MODE_TURBO) ? next_tail : 13'd0;
            gen_mode <= next_a[26:25];
            gen_type <= next_type;
            gen_step <= next_step;
            acc1_error <= next_e_ini1 - 15'd1;
            acc1_remainder <= next_remainder1;
            acc1_remainder3 <= {2'd0, next_remainder1} + {1'b0, next_remainder1, 1'b0};
            acc1_plus <= next_e_plus1;
            acc1_plus3 <= {2'd0, next_e_plus1} + {1'b0, next_e_plus1, 1'b0};
            acc1_quotient <= next_quotient1;
            acc2_error <= next_e_ini2 - 15'd1;
            acc2_remainder <= next_remainder2;
            acc2_plus <= next_e_plus2;
            acc2_quotient <= next_quotient2;
        end else if (gen_push) begin
            assert ((gen_mode != MODE_TURBO) || ((acc1_parity_next[19:15] == 5'd0) && (acc2_parity_next[19:15] == 5'd0)));
            gen_left <= gen_left - 13'(gen_count);
            gen_typed_left <= (gen_typed_left > 13'd4) ? gen_typed_left - 13'd4 : 13'd0;
            gen_type <= position_type[4];
            if (gen_mode == MODE_TURBO) begin
                acc1_error <= acc1_parity_next[14:0];
                acc2_error <= acc2_parity_next[14:0];
            end else begin
                acc1_error <= acc1_next_choice[4][14:0];
            end
        end
    end

    // PATTERN QUEUE
    // New positions are appended behind the occupied entries first, and the
    // shift by the placed count comes last, because that count arrives late.
    always_comb begin
        merged_need = pattern_need;
        merged_last = pattern_last;
        for (int i = 0; i < 4; i++) begin
            if (gen_push && (3'(i) < gen_count)) begin
                merged_need[pattern_occupancy[2:0] + 3'(i)] = position_need[i];
                merged_last[pattern_occupancy[2:0] + 3'(i)] = (gen_left == 13'(i + 1));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_need <= '0;
            pattern_last <= '0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                for (int n = 0; n <= 4; n++) begin
                    if (place_count == 3'(n)) begin
                        pattern_need[i] <= (i + n < 8) ? merged_need[(i + n) % 8] : 4'd0;
                        pattern_last[i] <= (i + n < 8) ? merged_last[(i + n) % 8] : 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pattern_occupancy <= '0;
        end else begin
            pattern_occupancy <= pattern_occupancy + (gen_push ? 4'(gen_count) : 4'd0) - 4'(place_count);
        end
    end

    // TAKE WINDOW
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            window_need[i] = pattern_need[i];
            window_last[i] = pattern_last[i];
        end
    end

    assign placing = take_active && !take_drain;
    assign remaining_small = (take_remaining[11:3] == 9'd0);
    assign starved = remaining_small && (take_remaining[2:0] == 3'd0);

    // A segment that runs out of symbols goes on with zeros rather than
    // hang, and reports the fault at its end.
    always_comb begin
        if (starved) begin
            available = 4'd8;
        end else if (remaining_small && (take_remaining[2:0] < di_count)) begin
            available = {1'b0, take_remaining[2:0]};
        end else begin
            available = 4'(di_count);
        end
    end

    // Positions stop at the segment's last one and at the end of the
    // current TTI word, so the writer sees one word of one segment a cycle.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            window_open[i] = placing && (pattern_occupancy > 4'(i)) && ({1'b0, take_offset} + 4'(i) <= 4'd7);
            if (i > 0) begin
                window_open[i] = window_open[i] && window_open[i - 1] && !window_last[i - 1];
            end
        end
    end

    // The partial count is added to the offer rather than taken from the
    // prefix sums, so the sums start from registers alone.
    assign take_limit = {1'b0, available} + {2'b00, take_partial};
    assign queued_limit = {1'b0, di_queued} + {3'b000, take_partial};
    assign segment_queued = (take_remaining <= {7'd0, di_queued});

    // Prefix sums as a tree, since they start the take decision.
    assign prefix_need[0] = {2'd0, window_need[0]};
    assign prefix_need[1] = {2'd0, window_need[0]} + {2'd0, window_need[1]};
    assign prefix_need[2] = prefix_need[1] + {2'd0, window_need[2]};
    assign prefix_need[3] = prefix_need[1] + ({2'd0, window_need[2]} + {2'd0, window_need[3]});

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            cumulative[i] = window_open[i] ? prefix_need[i] - 6'(take_partial) : 6'd63;
            complete[i] = window_open[i] && (prefix_need[i] <= 6'(take_limit));
            queued[i] = (prefix_need[i] <= queued_limit);
        end
    end

    always_comb begin
        if (complete[3]) begin
            place_count = 3'd4;
            completed_need = cumulative[3][3:0];
            last_placed = window_last[3];
        end else if (complete[2]) begin
            place_count = 3'd3;
            completed_need = cumulative[2][3:0];
            last_placed = window_last[2];
        end else if (complete[1]) begin
            place_count = 3'd2;
            completed_need = cumulative[1][3:0];
            last_placed = window_last[1];
        end else if (complete[0]) begin
            place_count = 3'd1;
            completed_need = cumulative[0][3:0];
            last_placed = window_last[0];
        end else begin
            place_count = 3'd0;
            completed_need = 4'd0;
            last_placed = 1'b0;
        end
    end

    // A position that cannot finish in this cycle is only begun when the
    // deinterleaver's queue already holds all of its symbols, or all that
    // the segment has left. A short block can leave the queue empty for up
    // to 30 cycles, and a position waiting across that gap would break the
    // 8-cycle bound.
    assign partial_allowed = (place_count != 3'd4)
                          && window_open[place_count[1:0]]
                          && (((place_count == 3'd0) && (take_partial != 3'd0)) || queued[place_count[1:0]] || segment_queued);

    always_comb begin
        if (take_drain) begin
            take_virtual = available;
        end else if (partial_allowed) begin
            take_virtual = available;
        end else begin
            take_virtual = completed_need;
        end
    end

    assign dm_take = (take_active && !starved) ? take_virtual[2:0] : 3'd0;

    assign remaining_after = take_remaining - 12'(dm_take);
    assign remaining_done = remaining_small && (take_remaining[2:0] == dm_take);
    assign segment_end = take_active && remaining_done && (take_drain || last_placed);
    assign enter_drain = placing && last_placed && !remaining_done;
    assign fault_now = (placing && starved && (take_virtual != 4'd0)) || (take_drain && (dm_take != 3'd0)) || enter_drain;

    always_comb begin
        if (!placing) begin
            partial_next = 3'd0;
        end else if (place_count == 3'd0) begin
            partial_next = take_partial + take_virtual[2:0];
        end else begin
            partial_next = 3'(take_virtual - completed_need);
        end
    end

    // SEGMENT START
    always_comb begin
        load_close = closes_tti(record_a[record_load_slot][61:59], record_a[record_load_slot][42:41]);
        load_mark = record_a[record_load_slot][58];
        load_empty = (record_a[record_load_slot][24:12] == 13'd0);
        load_received = record_a[record_load_slot][11:0];
    end


    // A closing segment or mark starts only when the reader's queue has room
    // for its job and for every earlier one not yet pushed. Closings that
    // push no job still count until they retire, which errs on the safe side.
    assign gate_open = !load_close || (closes_outstanding < job_free);
    assign load_record = (!take_active || segment_end) && (record_waiting != 2'd0) && gate_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_active <= 1'b0;
            take_first <= 1'b0;
            take_drain <= 1'b0;
            take_fault <= 1'b0;
            take_remaining <= '0;
            take_partial <= '0;
            take_offset <= '0;
        end else if (load_record) begin
            take_active <= 1'b1;
            take_first <= 1'b1;
            take_drain <= load_mark || load_empty;
            take_fault <= 1'b0;
            take_remaining <= load_mark ? 12'd0 : load_received;
            take_partial <= '0;
            take_offset <= '0;
        end else if (segment_end) begin
            take_active <= 1'b0;
            take_first <= 1'b0;
            take_drain <= 1'b0;
        end else if (take_active) begin
            take_first <= 1'b0;
            take_drain <= take_drain || enter_drain;
            take_fault <= take_fault || fault_now;
            take_remaining <= remaining_after;
            take_partial <= partial_next;
            take_offset <= take_offset + place_count;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_seen <= 1'b0;
            closes_outstanding <= '0;
        end else begin
            close_seen <= close_done;
            closes_outstanding <= closes_outstanding + 4'(load_record && load_close) - 4'(close_seen);
        end
    end

    // TAKEN SYMBOLS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_symbol <= '0;
            taken_dest <= '0;
            taken_count <= '0;
            taken_start <= 1'b0;
            taken_end <= 1'b0;
            taken_fault <= 1'b0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                taken_symbol[i] <= (placing && (3'(i) < dm_take)) ? di_data[6 * i +: 6] : 6'd0;
                taken_dest[i] <= 3'(cumulative[0] <= 6'(i)) + 3'(cumulative[1] <= 6'(i)) + 3'(cumulative[2] <= 6'(i)) + 3'(cumulative[3] <= 6'(i));
            end
            taken_count <= placing ? place_count : 3'd0;
            taken_start <= take_active && take_first;
            taken_end <= segment_end;
            taken_fault <= segment_end && (take_fault || fault_now);
        end
    end

    // POSITION SUMS
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            position_sum[k] = (k == 0) ? partial_sum : 10'sd0;
            for (int i = 0; i < 4; i++) begin
                if (taken_dest[i] == 3'(k)) begin
                    position_sum[k] = position_sum[k] + 10'($signed(taken_symbol[i]));
                end
            end
            if (position_sum[k] > 10'sd127) begin
                position_value[k] = 8'h7f;
            end else if (position_sum[k] < -10'sd128) begin
                position_value[k] = 8'h80;
            end else begin
                position_value[k] = position_sum[k][7:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_sum <= '0;
            pl_count <= '0;
            pl_data <= '0;
            pl_start <= 1'b0;
            pl_end <= 1'b0;
            count_error <= 1'b0;
        end else begin
            if (taken_end || (taken_count == 3'd4)) begin
                partial_sum <= '0;
            end else begin
                partial_sum <= position_sum[taken_count[1:0]];
            end
            pl_count <= taken_count;
            pl_data <= position_value;
            pl_start <= taken_start;
            pl_end <= taken_end;
            count_error <= taken_fault;
        end
    end

    // SEGMENT FIELDS
    always_comb begin
        pl_column = record_a[record_place_slot][36:27];
        pl_n = record_a[record_place_slot][24:12];
        pl_close = closes_tti(record_a[record_place_slot][61:59], record_a[record_place_slot][42:41]);
        pl_tti = record_a[record_place_slot][42:41];
        pl_base = tti_base(record_a[record_place_slot][36:27], record_a[record_place_slot][24:12],
                           record_a[record_place_slot][42:41]);
        pl_region = record_a[record_place_slot][57:53];
        pl_mark = record_a[record_place_slot][58];
        pl_cfn = {record_a[record_place_slot][46:43], record_a[record_place_slot][40],
                  record_a[record_place_slot][61:59]};
        pl_trch = record_a[record_place_slot][39:37];
        pl_user = record_user[record_place_slot];
    end

    // TAKE-TO-PLACE BOUND
    // Every position is placed two cycles after its last symbol is taken
    // and written at most three cycles after it is placed, so holding the
    // take of one position to four consecutive cycles keeps every symbol
    // within eight cycles of its TTI-buffer write.
    logic [2:0] take_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_age <= '0;
        end else begin
            assert ((take_partial == 3'd0) || (take_age <= 3'd3));
            if (!placing || (partial_next == 3'd0)) begin
                take_age <= '0;
            end else if ((place_count != 3'd0) || (take_partial == 3'd0)) begin
                take_age <= 3'd1;
            end else if (take_age != 3'd7) begin
                take_age <= take_age + 3'd1;
            end
        end
    end

endmodule
