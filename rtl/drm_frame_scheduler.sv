// Frame scheduler: per-lane frame queues, drop rules, format search, regions and descriptors.
module drm_frame_scheduler (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [23:0]      tfci_timeout,

    // FRAMES FROM THE SYMBOL INPUT
    input  logic             frame_valid,
    input  logic [1:0]       frame_lane,
    input  logic [5:0]       frame_user,
    input  logic [7:0]       frame_cfn,
    input  logic [11:0]      frame_length,
    input  logic             frame_too_long,
    input  logic [1:0]       frame_entry,
    input  logic             frame_discard,
    input  logic             meet_valid,     // a whole frame meets its store entry
    input  logic [5:0]       meet_user,
    input  logic [7:0]       meet_cfn,
    input  logic [1:0]       meet_entry,

    // TFCI STORE
    input  logic             tfci_valid,     // the store's port register
    input  logic [5:0]       tfci_user,
    input  logic [7:0]       tfci_cfn,
    input  logic [8:0]       tfci_value,
    output logic             tfci_keep,
    input  logic             stored_full,    // store entry of meet_user
    input  logic [7:0]       stored_cfn,
    input  logic [8:0]       stored_value,
    output logic             stored_clear,

    // TABLES
    output logic             sch_req,
    output logic             sch_sel,
    output logic [7:0]       sch_addr,
    input  logic             sch_grant,
    input  logic             sch_rvalid,
    input  logic [30:0]      sch_rdata,      // table bits 63:31 carry no field

    // DESCRIPTOR BUS
    output logic [3:0]       desc_valid,
    output logic [63:0]      desc_data,
    input  logic [3:0]       desc_release,

    // REGIONS
    input  logic             clear_valid,
    input  logic [1:0]       clear_lane,
    input  logic [4:0]       clear_region,
    output logic [3:0][31:0] region_reserved,

    // EVENTS
    output logic             frame_event,
    output logic             drop_event,
    output logic [5:0]       error_set
);

    localparam int MAX_LENGTH = 2560;

    // ERROR BITS
    localparam int TFCI_RANGE = 0;
    localparam int SIZE_MISMATCH = 1;
    localparam int TFCI_LATE = 2;
    localparam int TFCI_TIMEOUT = 3;
    localparam int FRAME_LENGTH = 4;
    localparam int CONFIG = 5;

    typedef enum logic [4:0] {
        IDLE,
        D_START,
        D_CONTEXT,
        D_CHANNELS,
        D_CHECK,
        D_THIRDS,
        D_PRODUCT,
        D_FORMAT,
        D_MATCH,
        D_RELEASE,
        D_FINISH,
        E_HEADER,
        E_PARAM,
        E_ROW,
        E_REGION,
        E_COLUMN,
        E_CALC,
        E_SEND_B,
        E_SEND_C
    } state_t;

    state_t state;

    // CYCLE TIME
    // One bit wider than TFCI_TIMEOUT, so a frame's wait never wraps before
    // its time-out is found.
    logic [24:0] now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= '0;
        end else begin
            now <= now + 25'd1;
        end
    end

    // FRAME QUEUES
    // Two entries a lane are enough, because a lane holds two frame buffers.
    typedef struct packed {
        logic [5:0]  user;
        logic [7:0]  cfn;
        logic [11:0] length;
        logic        too_long;
        logic [24:9] stamp_high;
    } frame_t;

    // A frame whose TFCI is resolved needs no time stamp, so the low stamp
    // bits hold the bound TFCI from then on.
    typedef enum logic [1:0] {
        WAITING,
        BOUND,
        LATE,
        TIMED_OUT
    } outcome_t;

    typedef struct packed {
        outcome_t    outcome;
        logic [8:0]  low;          // stamp bits 8:0, or the bound TFCI
    } binding_t;

    frame_t [3:0][1:0]     queue;
    binding_t [3:0][1:0]   binding;
    logic [3:0][1:0]       queue_fill;
    logic [3:0]            queue_ready;    // head frame present with its TFCI resolved
    logic                  queue_pop;
    logic [3:0]            pop_lane;
    logic [3:0]            push_lane;
    logic [3:0]            push_slot;      // tail slot takes the pushed frame

    // EMIT CONTEXTS
    logic [3:0]            emit_active;
    logic [3:0]            emit_header;
    logic [3:0][3:0]       emit_remaining;
    logic [3:0][2:0]       emit_channel;

    typedef struct packed {
        logic        drop;
        logic [5:0]  user;
        logic [7:0]  cfn;
        logic [11:0] length;
        logic [1:0]  phch;
        logic [11:0] u;
        logic [3:0]  segments;
        logic [7:0]  channel_base;
        logic [7:0]  row_base;
    } context_t;

    context_t [3:0]        emit_context;

    // FINISHING FRAME
    // A lane's next frame may be decided while the lane still sends the
    // segments of the frame before it. The new frame then takes the lane's
    // emit context at once, and the few fields that the older frame's last
    // segments still need move to this register, shared by the lanes, until
    // its last C beat has left.
    typedef struct packed {
        logic        drop;
        logic [7:0]  cfn;
        logic [7:0]  channel_base;
        logic [7:0]  row_base;
    } finish_t;

    logic                  finishing_valid;
    logic [1:0]            finishing_lane;
    finish_t               finishing;
    finish_t               current;        // emission fields of the engine's lane
    finish_t               picked;         // and of the lane chosen in IDLE
    logic                  finishing_load;
    logic                  finishing_done;

    // CREDITS
    // A segment takes three credits at once, so seven never put more than
    // two segments and a header in flight, which the lane's queues hold. The
    // seventh lets a frame's header follow its last segment without a wait.
    localparam logic [2:0] CREDITS = 3'd7;

    logic [3:0][2:0]       credit;
    logic [3:0][2:0]       credit_next;    // with this cycle's returns
    logic [3:0]            sent;           // a beat leaves in this cycle

    // ENGINE REGISTERS
    logic [1:0]  lane;
    logic [1:0]  served;
    logic [5:0]  user;
    logic [7:0]  cfn;
    logic [11:0] length;
    logic        too_long;
    logic [8:0]  tfci;
    logic [1:0]  phch;
    logic [7:0]  tfcs_base;
    logic [7:0]  tfc_count;
    logic [2:0]  channels_m1;
    logic [1:0]  formats_m1;
    logic [7:0]  channel_base;
    logic        drop;
    logic [5:0]  reason;
    logic        any_reserved;
    logic [7:0][4:0]  channel_region;
    logic [7:0][2:0]  channel_index;
    logic [7:0][1:0]  channel_tti;
    logic [7:0]       channel_turbo;
    logic [7:0]       channel_filled;  // N > 0 in the chosen format
    logic [3:0]  count;
    logic [1:0]  format;
    logic signed [16:0] size_sum;
    logic        config_bad;
    logic [7:0]  row_pointer;
    logic [7:0]  product;
    logic [11:0] length_third;         // L, then L/3 for three physical channels
    logic [1:0]  third_residue;
    logic [3:0]  third_count;
    logic [11:0] frame_u;

    // TABLE GEOMETRY
    logic [3:0] formats;
    logic [3:0] channels;

    assign formats = {2'b00, formats_m1} + 4'd1;
    assign channels = {1'b0, channels_m1} + 4'd1;

    // SEGMENT REGISTERS
    logic        segment_turbo;
    logic [1:0]  segment_tti;
    logic [2:0]  segment_index;
    logic [4:0]  segment_region;
    logic [9:0]  segment_base;
    logic [12:0] segment_n;
    logic [13:0] segment_delta;
    logic        row_requested;
    logic        segment_close;
    logic [9:0]  segment_width;
    logic [9:0]  segment_column;

    // NEXT SEGMENT
    // The channel word and TFCS row of a frame's next segment are read while
    // the current one is prepared and sent. Its responses come word first.
    logic        fetch_row_pending;
    logic [1:0]  fetch_responses;
    logic        fetch_ready;
    logic [2:0]  fetch_channel;
    logic        fetch_turbo;
    logic [1:0]  fetch_tti;
    logic [2:0]  fetch_index;
    logic [4:0]  fetch_region;
    logic [9:0]  fetch_base;
    logic [12:0] fetch_n;
    logic [13:0] fetch_delta;
    logic        fetch_idle;
    logic        chained;               // next segment loaded while this one is sent
    logic        calc_ready;
    logic        prepared;              // a segment waits for credits, ready to send
    logic [1:0]  prepared_lane;

    // TABLE READS
    logic [3:0]  read_remaining;
    logic        read_sel;
    logic [7:0]  read_addr;
    logic        response_valid;
    logic [30:0] response;

    assign sch_req = read_remaining != 4'd0;
    assign sch_sel = read_sel;
    assign sch_addr = read_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
            response <= '0;
        end else begin
            response_valid <= sch_rvalid;
            if (sch_rvalid) begin
                response <= sch_rdata;
            end
        end
    end

    // RATE-MATCHING CALCULATOR
    logic        calc_start;
    logic        calc_done;
    logic [1:0]  calc_mode;
    logic [14:0] calc_eini1;
    logic [14:0] calc_eplus1;
    logic [14:0] calc_eminus1;
    logic [14:0] calc_eini2;
    logic [14:0] calc_eplus2;
    logic [14:0] calc_eminus2;
    logic [1:0]  calc_type0;
    logic        calc_type_step;
    logic [12:0] calc_tail;

    drm_rm_calc u_calc (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (calc_start),
        .size      (segment_n),
        .delta     (segment_delta),
        .tti       (segment_tti),
        .index     (segment_index),
        .turbo     (segment_turbo),
        .done      (calc_done),
        .mode      (calc_mode),
        .eini1     (calc_eini1),
        .eplus1    (calc_eplus1),
        .eminus1   (calc_eminus1),
        .eini2     (calc_eini2),
        .eplus2    (calc_eplus2),
        .eminus2   (calc_eminus2),
        .type0     (calc_type0),
        .type_step (calc_type_step),
        .tail      (calc_tail)
    );

    // CHANNEL WORD DECODE
    logic [1:0]  word_tti;
    logic [2:0]  word_mask;
    logic [2:0]  word_index;
    logic        word_odd;
    logic [4:0]  word_region;
    logic [9:0]  word_base;

    assign word_tti = response[1:0];
    assign word_mask = 3'((4'd1 << word_tti) - 4'd1);
    assign word_index = cfn[2:0] & word_mask;
    assign word_odd = 1'((cfn >> word_tti) & 8'd1);
    assign word_region = response[8:4] ^ {4'd0, response[3] && word_odd};
    assign word_base = (response[3] && word_odd) ? response[28:19] : response[18:9];

    // REGION STATE
    logic        lookup_reserved;
    logic        lookup_written;
    logic [4:0]  lookup_region;
    logic        update_valid;
    logic        update_written;
    logic        update_reserve;

    assign lookup_region = (state == D_RELEASE) ? channel_region[count[2:0]] : word_region;

    drm_region_state u_regions (
        .clk             (clk),
        .rst_n           (rst_n),
        .lookup_lane     (lane),
        .lookup_region   (lookup_region),
        .lookup_reserved (lookup_reserved),
        .lookup_written  (lookup_written),
        .update_valid    (update_valid),
        .update_lane     (lane),
        .update_region   (lookup_region),
        .update_written  (update_written),
        .update_reserve  (update_reserve),
        .clear_valid     (clear_valid),
        .clear_lane      (clear_lane),
        .clear_region    (clear_region),
        .reserved        (region_reserved)
    );

    // REGION UPDATE
    // A closing mark reserves its region only if a block will leave it,
    // which is when a frame with N > 0 has ever been released into it.
    logic [2:0]  release_index;
    logic        release_last;

    assign release_index = channel_index[count[2:0]];
    assign release_last = release_index == 3'((4'd1 << channel_tti[count[2:0]]) - 4'd1);
    assign update_valid = state == D_RELEASE;
    assign update_written = !drop && channel_filled[count[2:0]];
    assign update_reserve = release_last && (drop ? lookup_written : channel_filled[count[2:0]]);

    // TFCI RESOLUTION
    // A CFN 1 to 127 ahead of the frame's is later, 128 to 255 ahead (1 to
    // 128 behind) is stale. A whole frame meets its user's store entry
    // first, and only if that leaves it waiting the TFCI in the store's
    // port register. From then on every port TFCI of its user resolves it
    // on its own, while it waits in the beat buffer, as it enters the queue
    // and while it is queued.
    logic [7:0]  stored_ahead;
    logic        stored_match;
    logic        stored_later;
    logic        stored_stale;
    logic        meet_open;
    logic [7:0]  meet_ahead;
    logic        meet_bind;
    logic        meet_later;
    logic        meet_behind;
    binding_t    meet_binding;

    assign stored_ahead = stored_cfn - meet_cfn;
    assign stored_match = stored_full && (stored_ahead == 8'd0);
    assign stored_later = stored_full && (stored_ahead != 8'd0) && !stored_ahead[7];
    assign stored_stale = stored_full && stored_ahead[7];
    assign stored_clear = meet_valid && (stored_match || stored_stale);

    assign meet_open = meet_valid && !stored_match && !stored_later && tfci_valid && (tfci_user == meet_user);
    assign meet_ahead = tfci_cfn - meet_cfn;
    assign meet_bind = meet_open && (meet_ahead == 8'd0);
    assign meet_later = meet_open && (meet_ahead != 8'd0) && !meet_ahead[7];
    assign meet_behind = meet_open && meet_ahead[7];

    always_comb begin
        meet_binding = '{outcome: WAITING, low: '0};
        if (stored_match) begin
            meet_binding = '{outcome: BOUND, low: stored_value};
        end else if (stored_later || meet_later) begin
            meet_binding.outcome = LATE;
        end else if (meet_bind) begin
            meet_binding = '{outcome: BOUND, low: tfci_value};
        end
    end

    // FRAMES BEFORE THE QUEUE
    // A whole frame that has met its store entry is kept here under the
    // beat-buffer entry of its last beat until it enters the queue. A frame
    // meets its entry no later than that cycle, and then takes the result
    // straight into the queue.
    typedef struct packed {
        logic [5:0] user;
        logic [7:0] cfn;
    } held_t;

    logic [2:0]     held_valid;
    held_t [2:0]    held;
    binding_t [2:0] held_binding;
    binding_t [2:0] held_resolved;
    logic [2:0]     held_bind;
    logic [2:0]     held_behind;
    logic           frame_done;
    logic           meet_at_entry;
    binding_t       arriving_binding;

    assign frame_done = frame_valid || frame_discard;
    assign meet_at_entry = meet_valid && (meet_entry == frame_entry);

    for (genvar k = 0; k < 3; k++) begin : g_held
        logic       open;
        logic [7:0] ahead;
        logic       later;
        logic       leaves;

        assign open = tfci_valid && held_valid[k] && (held_binding[k].outcome == WAITING) && (held[k].user == tfci_user);
        assign ahead = tfci_cfn - held[k].cfn;
        assign held_bind[k] = open && (ahead == 8'd0);
        assign later = open && (ahead != 8'd0) && !ahead[7];
        assign held_behind[k] = open && ahead[7];
        assign leaves = frame_done && (frame_entry == 2'(k));

        always_comb begin
            held_resolved[k] = held_binding[k];
            if (held_bind[k]) begin
                held_resolved[k] = '{outcome: BOUND, low: tfci_value};
            end else if (later) begin
                held_resolved[k].outcome = LATE;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                held_valid[k] <= 1'b0;
                held[k] <= '0;
                held_binding[k] <= '0;
            end else begin
                if (meet_valid && (meet_entry == 2'(k)) && !leaves) begin
                    held_valid[k] <= 1'b1;
                    held[k] <= '{user: meet_user, cfn: meet_cfn};
                    held_binding[k] <= meet_binding;
                end else begin
                    if (leaves) begin
                        held_valid[k] <= 1'b0;
                    end
                    held_binding[k] <= held_resolved[k];
                end
            end
        end
    end

    always_comb begin
        arriving_binding = meet_at_entry ? meet_binding : held_resolved[frame_entry];
        if (!meet_at_entry && !held_valid[frame_entry]) begin
            arriving_binding.outcome = WAITING;
        end
        if (arriving_binding.outcome == WAITING) begin
            arriving_binding.low = now[8:0];
        end
    end

    // TIME-OUT
    // One lane a cycle is compared, and the result is applied to that lane
    // in the next cycle. The subtraction runs a cycle ahead of the compare,
    // so each ends in a register. A push or pop between the stages moves a
    // difference or result with its frame, and a frame pushed in that cycle
    // starts at a difference of 0, since its stamp is the current cycle.
    // Every waiting frame is therefore still seen every fourth cycle.
    logic [1:0]  next_visit;
    logic [1:0]  visit;
    logic [1:0]  checked;
    logic [24:0] next_waited [2];
    logic [24:0] waited [2];       // entries of the visited lane, one cycle old
    logic [1:0]  expired;
    logic [1:0]  overdue;          // entries of the checked lane, one cycle late
    logic        next_pop;
    logic        next_to_head;
    logic        next_to_tail;
    logic        visit_pop;
    logic        visit_to_head;
    logic        visit_to_tail;

    assign visit = now[1:0];
    assign next_visit = visit + 2'd1;
    assign checked = visit - 2'd1;

    for (genvar e = 0; e < 2; e++) begin : g_expiry
        assign next_waited[e] = now - {queue[next_visit][e].stamp_high, binding[next_visit][e].low};
        assign expired[e] = 25'(waited[e] + 25'd1) >= {1'b0, tfci_timeout};
    end

    assign next_pop = pop_lane[next_visit];
    assign next_to_head = push_lane[next_visit] && !push_slot[next_visit];
    assign next_to_tail = push_lane[next_visit] && push_slot[next_visit];
    assign visit_pop = pop_lane[visit];
    assign visit_to_head = push_lane[visit] && !push_slot[visit];
    assign visit_to_tail = push_lane[visit] && push_slot[visit];

    // Reset to all ones, so the first compare reads a difference of 0, as
    // the cleared stamps give.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waited[0] <= '1;
            waited[1] <= '1;
            overdue <= '0;
        end else begin
            waited[0] <= next_to_head ? 25'd0 : (next_pop ? next_waited[1] : next_waited[0]);
            waited[1] <= next_to_tail ? 25'd0 : next_waited[1];
            overdue[0] <= !visit_to_head && (visit_pop ? expired[1] : expired[0]);
            overdue[1] <= !visit_to_tail && !visit_pop && expired[1];
        end
    end

    // QUEUED FRAMES
    // A port TFCI that binds a frame or is stale for one is not stored.
    binding_t [3:0][1:0] resolved;
    logic [3:0][1:0]     entry_bind;
    logic [3:0][1:0]     entry_behind;

    for (genvar l = 0; l < 4; l++) begin : g_resolve
        for (genvar e = 0; e < 2; e++) begin : g_entry
            logic       present;
            logic       open;
            logic [7:0] ahead;
            logic       later;

            assign present = (e == 0) ? (queue_fill[l] != 2'd0) : queue_fill[l][1];
            assign open = tfci_valid && present && (binding[l][e].outcome == WAITING) && (queue[l][e].user == tfci_user);
            assign ahead = tfci_cfn - queue[l][e].cfn;
            assign entry_bind[l][e] = open && (ahead == 8'd0);
            assign later = open && (ahead != 8'd0) && !ahead[7];
            assign entry_behind[l][e] = open && ahead[7];

            always_comb begin
                resolved[l][e] = binding[l][e];
                if (entry_bind[l][e]) begin
                    resolved[l][e] = '{outcome: BOUND, low: tfci_value};
                end else if (later) begin
                    resolved[l][e].outcome = LATE;
                end else if ((checked == 2'(l)) && overdue[e] && (binding[l][e].outcome == WAITING)) begin
                    resolved[l][e].outcome = TIMED_OUT;
                end
            end
        end

        assign queue_ready[l] = (queue_fill[l] != 2'd0) && (binding[l][0].outcome != WAITING);
    end

    assign tfci_keep = !(|entry_bind) && !(|entry_behind) && !(|held_bind) && !(|held_behind) && !meet_bind && !meet_behind;

    // FRAME CHECKS
    logic        length_multiple;
    logic [11:0] u_value;
    logic [2:0]  third_trial;
    logic        third_bit;

    // L divided by 3, one bit a cycle
    assign third_trial = {third_residue, length_third[11]};
    assign third_bit = third_trial >= 3'd3;

    always_comb begin
        case (phch)
            2'd0: begin
                length_multiple = 1'b1;
                u_value = length;
            end
            2'd1: begin
                length_multiple = !length[0];
                u_value = {1'b0, length[11:1]};
            end
            2'd2: begin
                length_multiple = third_residue == 2'd0;
                u_value = length_third;
            end
            default: begin
                length_multiple = length[1:0] == 2'd0;
                u_value = {2'b00, length[11:2]};
            end
        endcase
    end

    // ROW CHECKS
    logic [12:0] row_n;
    logic signed [13:0] row_delta;
    logic signed [16:0] row_size;
    logic        row_config_bad;

    logic [13:0] row_punctured;        // |dN| of a punctured segment
    logic [12:0] row_parity_need;      // ceil(|dN|/2), the larger parity share
    logic [14:0] row_parity_limit;     // 3 ceil(|dN|/2)
    logic        row_turbo_bad;

    assign row_n = response[12:0];
    assign row_delta = response[26:13];
    assign row_size = 17'(signed'({1'b0, row_n})) + 17'(row_delta);

    // A turbo share above floor(N/3) is the same as N < 3 ceil(|dN|/2).
    assign row_punctured = 14'(-row_delta);
    assign row_parity_need = 13'(({1'b0, row_punctured} + 15'd1) >> 1);
    assign row_parity_limit = {2'b00, row_parity_need} + {1'b0, row_parity_need, 1'b0};
    assign row_turbo_bad = channel_turbo[count[2:0]] && row_delta[13] && ({2'b00, row_n} < row_parity_limit);
    assign row_config_bad = (17'(row_delta) > 17'(signed'({1'b0, row_n})) * 17'sd7) || row_size[16] || row_turbo_bad;

    // JOB SELECTION
    logic [3:0] job;
    logic [3:0] emit_job;
    logic [3:0] decide_job;
    logic [1:0] pick;
    logic       pick_found;

    // A credit returned in this cycle counts, because a beat leaves in the
    // next cycle at the earliest and no beat leaves in a choosing state.
    // A lane's next frame is decided while the lane waits for credits once
    // the current frame's header has left and the finishing register is free.
    for (genvar l = 0; l < 4; l++) begin : g_job
        assign credit_next[l] = credit[l] + {2'b00, desc_release[l]};
        assign emit_job[l] = emit_active[l] && (emit_header[l] ? (credit_next[l] != 3'd0) : (credit_next[l] >= 3'd3));
        assign decide_job[l] = queue_ready[l] && (!emit_active[l] || (!emit_header[l] && !finishing_valid));
        assign job[l] = emit_job[l] || decide_job[l];
    end

    always_comb begin
        pick = served;
        pick_found = 1'b0;
        for (int k = 1; k <= 4; k++) begin
            if (!pick_found && job[2'(served + 2'(k))]) begin
                pick = 2'(served + 2'(k));
                pick_found = 1'b1;
            end
        end
    end

    // COLUMN PERMUTATION
    logic [2:0] segment_column_index;

    always_comb begin
        case (segment_tti)
            2'd1: segment_column_index = {2'b00, segment_index[0]};
            2'd2: segment_column_index = {1'b0, segment_index[0], segment_index[1]};
            2'd3: segment_column_index = {segment_index[0], segment_index[1], segment_index[2]};
            default: segment_column_index = 3'd0;
        endcase
    end

    // SEGMENT GEOMETRY
    logic        geometry_close;
    logic [9:0]  geometry_width;
    logic [9:0]  geometry_column;

    assign geometry_close = segment_index == 3'((4'd1 << segment_tti) - 4'd1);
    assign geometry_width = 10'((segment_n + 13'd7) >> 3);
    assign geometry_column = segment_base + (segment_column_index[0] ? segment_width : 10'd0) + (segment_column_index[1] ? {segment_width[8:0], 1'b0} : 10'd0) + (segment_column_index[2] ? {segment_width[7:0], 2'b00} : 10'd0);
    assign fetch_idle = !fetch_row_pending && (fetch_responses == 2'd0);

    // A segment is ready once its calculation is done and the next one's
    // reads are in; a mark needs neither.
    logic segment_ready;
    logic a_send;

    assign segment_ready = current.drop || ((calc_done || calc_ready) && fetch_idle);
    assign a_send = (state == E_CALC) && segment_ready && (credit_next[lane] >= 3'd3);

    // A calculation finishes with a one-cycle pulse, which is kept until the
    // next start in case the next segment's reads are still out.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            calc_ready <= 1'b0;
        end else if (calc_start) begin
            calc_ready <= 1'b0;
        end else if (calc_done) begin
            calc_ready <= 1'b1;
        end
    end

    // DESCRIPTOR BEATS
    logic [63:0] header_beat;
    logic [63:0] a_beat;
    logic [63:0] b_beat;
    logic [63:0] c_beat;
    logic        segment_mark;

    assign segment_mark = current.drop;

    assign header_beat = {2'd0, 17'd0, emit_context[lane].cfn, emit_context[lane].user, emit_context[lane].segments, emit_context[lane].drop, emit_context[lane].u, emit_context[lane].phch, emit_context[lane].length};
    assign a_beat = {2'd1, segment_index, segment_mark, segment_region, segment_base, segment_tti, segment_close, emit_channel[lane], segment_column, (segment_mark ? 2'd0 : calc_mode), segment_n, (segment_mark ? 12'd0 : 12'(segment_n + segment_delta))};
    assign b_beat = segment_mark ? {2'd2, 62'd0} : {2'd2, 2'd0, calc_eini2, calc_eminus1, calc_eplus1, calc_eini1};
    assign c_beat = segment_mark ? {2'd3, 62'd0} : {2'd3, 16'd0, calc_tail, calc_type_step, calc_type0, calc_eminus2, calc_eplus2};

    // ENGINE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            lane <= '0;
            served <= 2'd3;
            user <= '0;
            cfn <= '0;
            length <= '0;
            too_long <= 1'b0;
            tfci <= '0;
            phch <= '0;
            tfcs_base <= '0;
            tfc_count <= '0;
            channels_m1 <= '0;
            formats_m1 <= '0;
            channel_base <= '0;
            drop <= 1'b0;
            reason <= '0;
            any_reserved <= 1'b0;
            channel_region <= '0;
            channel_index <= '0;
            channel_tti <= '0;
            channel_turbo <= '0;
            channel_filled <= '0;
            count <= '0;
            format <= '0;
            size_sum <= '0;
            config_bad <= 1'b0;
            row_pointer <= '0;
            product <= '0;
            length_third <= '0;
            third_residue <= '0;
            third_count <= '0;
            frame_u <= '0;
            segment_turbo <= 1'b0;
            segment_tti <= '0;
            segment_index <= '0;
            segment_region <= '0;
            segment_base <= '0;
            segment_n <= '0;
            segment_delta <= '0;
            row_requested <= 1'b0;
            segment_close <= 1'b0;
            segment_width <= '0;
            segment_column <= '0;
            fetch_row_pending <= 1'b0;
            fetch_responses <= '0;
            fetch_ready <= 1'b0;
            fetch_channel <= '0;
            fetch_turbo <= 1'b0;
            fetch_tti <= '0;
            fetch_index <= '0;
            fetch_region <= '0;
            fetch_base <= '0;
            fetch_n <= '0;
            fetch_delta <= '0;
            chained <= 1'b0;
            prepared <= 1'b0;
            prepared_lane <= '0;
            read_remaining <= '0;
            read_sel <= 1'b0;
            read_addr <= '0;
            calc_start <= 1'b0;
            queue_pop <= 1'b0;
            desc_valid <= '0;
            desc_data <= '0;
            frame_event <= 1'b0;
            drop_event <= 1'b0;
            error_set <= '0;
            emit_active <= '0;
            emit_header <= '0;
            emit_remaining <= '0;
            emit_channel <= '0;
            finishing_valid <= 1'b0;
            finishing_lane <= '0;
        end else begin
            calc_start <= 1'b0;
            queue_pop <= 1'b0;
            desc_valid <= '0;
            frame_event <= 1'b0;
            drop_event <= 1'b0;
            error_set <= '0;

            if (sch_grant) begin
                read_remaining <= read_remaining - 4'd1;
                read_addr <= read_addr + 8'd1;
            end

            // NEXT SEGMENT READS
            if (fetch_row_pending && read_remaining == 4'd0) begin
                read_sel <= 1'b1;
                read_addr <= current.row_base + 8'(fetch_channel);
                read_remaining <= 4'd1;
                fetch_row_pending <= 1'b0;
            end
            if (response_valid && fetch_responses != 2'd0) begin
                fetch_responses <= fetch_responses - 2'd1;
                if (fetch_responses == 2'd2) begin
                    fetch_turbo <= response[2];
                    fetch_tti <= word_tti;
                    fetch_index <= word_index;
                    fetch_region <= word_region;
                    fetch_base <= word_base;
                end else begin
                    fetch_n <= row_n;
                    fetch_delta <= row_delta;
                    fetch_ready <= 1'b1;
                end
            end

            case (state)
                IDLE: begin
                    if (pick_found) begin
                        lane <= pick;
                        served <= pick;
                        if (!emit_job[pick]) begin
                            state <= D_START;
                        end else if (emit_header[pick]) begin
                            state <= E_HEADER;
                        end else if (prepared && (prepared_lane == pick)) begin
                            prepared <= 1'b0;
                            cfn <= picked.cfn;
                            state <= E_CALC;
                        end else begin
                            prepared <= 1'b0;
                            fetch_ready <= 1'b0;
                            state <= E_PARAM;
                            cfn <= picked.cfn;
                            read_sel <= 1'b0;
                            read_addr <= picked.channel_base + 8'(emit_channel[pick]);
                            read_remaining <= 4'd1;
                        end
                    end
                end

                // DECISION
                // A lane has a decision job only once its head frame's TFCI
                // is resolved, and the outcome stays with the queue entry
                // when the frame goes back to IDLE on a reserved region.
                D_START: begin
                    user <= queue[lane][0].user;
                    cfn <= queue[lane][0].cfn;
                    length <= queue[lane][0].length;
                    too_long <= queue[lane][0].too_long;
                    tfci <= binding[lane][0].low;
                    drop <= binding[lane][0].outcome != BOUND;
                    reason <= '0;
                    reason[TFCI_LATE] <= binding[lane][0].outcome == LATE;
                    reason[TFCI_TIMEOUT] <= binding[lane][0].outcome == TIMED_OUT;
                    any_reserved <= 1'b0;
                    frame_u <= '0;
                    read_sel <= 1'b0;
                    read_addr <= {2'b00, queue[lane][0].user};
                    read_remaining <= 4'd1;
                    state <= D_CONTEXT;
                end

                D_CONTEXT: begin
                    if (response_valid) begin
                        phch <= response[1:0];
                        tfcs_base <= response[9:2];
                        tfc_count <= response[17:10];
                        channels_m1 <= response[20:18];
                        formats_m1 <= response[22:21];
                        channel_base <= response[30:23];
                        read_sel <= 1'b0;
                        read_addr <= response[30:23];
                        read_remaining <= 4'(response[20:18]) + 4'd1;
                        count <= '0;
                        state <= D_CHANNELS;
                    end
                end

                D_CHANNELS: begin
                    if (response_valid) begin
                        channel_region[count[2:0]] <= word_region;
                        channel_index[count[2:0]] <= word_index;
                        channel_tti[count[2:0]] <= word_tti;
                        channel_turbo[count[2:0]] <= response[2];
                        any_reserved <= any_reserved || lookup_reserved;
                        count <= count + 4'd1;
                        if (count[2:0] == channels_m1) begin
                            state <= D_CHECK;
                        end
                    end
                end

                D_CHECK: begin
                    length_third <= length;
                    third_residue <= '0;
                    third_count <= 4'd11;
                    product <= 8'(tfci[7:0] * {4'd0, formats});
                    count <= '0;
                    if (any_reserved) begin
                        state <= IDLE;
                    end else if (phch == 2'd2) begin
                        state <= D_THIRDS;
                    end else begin
                        state <= D_PRODUCT;
                    end
                end

                D_THIRDS: begin
                    length_third <= {length_third[10:0], third_bit};
                    third_residue <= third_bit ? 2'(third_trial - 3'd3) : third_trial[1:0];
                    third_count <= third_count - 4'd1;
                    if (third_count == 4'd0) begin
                        state <= D_PRODUCT;
                    end
                end

                D_PRODUCT: begin
                    frame_u <= u_value;
                    format <= '0;
                    if (drop) begin
                        state <= D_RELEASE;
                    end else if (too_long || length > 12'(MAX_LENGTH) || !length_multiple) begin
                        drop <= 1'b1;
                        reason[FRAME_LENGTH] <= 1'b1;
                        state <= D_RELEASE;
                    end else if (tfci >= {1'b0, tfc_count}) begin
                        drop <= 1'b1;
                        reason[TFCI_RANGE] <= 1'b1;
                        state <= D_RELEASE;
                    end else begin
                        row_pointer <= tfcs_base + 8'(product * {4'd0, channels});
                        read_sel <= 1'b1;
                        read_addr <= tfcs_base + 8'(product * {4'd0, channels});
                        read_remaining <= 4'(channels_m1) + 4'd1;
                        size_sum <= '0;
                        config_bad <= 1'b0;
                        state <= D_FORMAT;
                    end
                end

                D_FORMAT: begin
                    if (response_valid) begin
                        channel_filled[count[2:0]] <= row_n != 13'd0;
                        size_sum <= size_sum + row_size;
                        config_bad <= config_bad || row_config_bad;
                        count <= count + 4'd1;
                        if (count[2:0] == channels_m1) begin
                            state <= D_MATCH;
                        end
                    end
                end

                D_MATCH: begin
                    count <= '0;
                    if (size_sum == 17'(length)) begin
                        if (config_bad) begin
                            drop <= 1'b1;
                            reason[CONFIG] <= 1'b1;
                        end
                        state <= D_RELEASE;
                    end else if (format == formats_m1) begin
                        drop <= 1'b1;
                        reason[SIZE_MISMATCH] <= 1'b1;
                        state <= D_RELEASE;
                    end else begin
                        format <= format + 2'd1;
                        row_pointer <= row_pointer + 8'(channels_m1) + 8'd1;
                        read_sel <= 1'b1;
                        read_addr <= row_pointer + 8'(channels_m1) + 8'd1;
                        read_remaining <= 4'(channels_m1) + 4'd1;
                        size_sum <= '0;
                        config_bad <= 1'b0;
                        state <= D_FORMAT;
                    end
                end

                D_RELEASE: begin
                    count <= count + 4'd1;
                    if (count[2:0] == channels_m1) begin
                        state <= D_FINISH;
                    end
                end

                D_FINISH: begin
                    queue_pop <= 1'b1;
                    if (finishing_load) begin
                        finishing_valid <= 1'b1;
                        finishing_lane <= lane;
                    end else begin
                        emit_active[lane] <= 1'b1;
                        emit_header[lane] <= 1'b1;
                        emit_remaining[lane] <= channels;
                        emit_channel[lane] <= 3'd0;
                    end
                    frame_event <= !drop;
                    drop_event <= drop;
                    error_set <= reason;
                    state <= IDLE;
                end

                // EMISSION
                E_HEADER: begin
                    desc_valid[lane] <= 1'b1;
                    desc_data <= header_beat;
                    emit_header[lane] <= 1'b0;
                    if (emit_remaining[lane] == 4'd0) begin
                        emit_active[lane] <= 1'b0;
                    end
                    state <= IDLE;
                end

                // The TFCS row is requested as soon as the channel word has
                // been granted, so the two reads overlap.
                E_PARAM: begin
                    if (!row_requested && read_remaining == 4'd0 && !current.drop) begin
                        read_sel <= 1'b1;
                        read_addr <= current.row_base + 8'(emit_channel[lane]);
                        read_remaining <= 4'd1;
                        row_requested <= 1'b1;
                    end
                    if (response_valid) begin
                        segment_turbo <= response[2];
                        segment_tti <= word_tti;
                        segment_index <= word_index;
                        segment_region <= word_region;
                        segment_base <= word_base;
                        if (current.drop) begin
                            segment_delta <= '0;
                            state <= E_REGION;
                        end else begin
                            state <= E_ROW;
                        end
                    end
                end

                E_ROW: begin
                    if (!row_requested) begin
                        read_sel <= 1'b1;
                        read_addr <= current.row_base + 8'(emit_channel[lane]);
                        read_remaining <= 4'd1;
                        row_requested <= 1'b1;
                    end
                    if (response_valid && row_requested) begin
                        segment_n <= row_n;
                        segment_delta <= row_delta;
                        row_requested <= 1'b0;
                        if (emit_remaining[lane] != 4'd1) begin
                            read_sel <= 1'b0;
                            read_addr <= current.channel_base + 8'(emit_channel[lane]) + 8'd1;
                            read_remaining <= 4'd1;
                            fetch_row_pending <= 1'b1;
                            fetch_responses <= 2'd2;
                            fetch_channel <= emit_channel[lane] + 3'd1;
                        end
                        state <= E_REGION;
                    end
                end

                // A mark carries N = 0, so its column word is the region base.
                E_REGION: begin
                    segment_close <= geometry_close;
                    if (current.drop) begin
                        segment_n <= '0;
                        segment_width <= '0;
                    end else begin
                        segment_width <= geometry_width;
                        calc_start <= 1'b1;
                    end
                    state <= E_COLUMN;
                end

                E_COLUMN: begin
                    segment_column <= geometry_column;
                    state <= E_CALC;
                end

                // The A beat leaves as soon as the segment is ready and the
                // lane has room for all three beats. A segment loaded while
                // the one before it was sent has had no credit check, so it
                // waits here, and is kept for the lane's next turn when
                // the engine has other work. The A beat is the last to read the
                // segment registers, so the next segment loads with it and
                // its calculation starts. The calculator changes its results
                // only in its last cycle, after the C beat has left.
                E_CALC: begin
                    if (a_send) begin
                        desc_valid[lane] <= 1'b1;
                        desc_data <= a_beat;
                        chained <= fetch_ready;
                        if (fetch_ready) begin
                            calc_start <= 1'b1;
                            segment_turbo <= fetch_turbo;
                            segment_tti <= fetch_tti;
                            segment_index <= fetch_index;
                            segment_region <= fetch_region;
                            segment_base <= fetch_base;
                            segment_n <= fetch_n;
                            segment_delta <= fetch_delta;
                            fetch_ready <= 1'b0;
                            if (emit_remaining[lane] > 4'd2) begin
                                read_sel <= 1'b0;
                                read_addr <= current.channel_base + 8'(fetch_channel) + 8'd1;
                                read_remaining <= 4'd1;
                                fetch_row_pending <= 1'b1;
                                fetch_responses <= 2'd2;
                                fetch_channel <= fetch_channel + 3'd1;
                            end
                        end
                        state <= E_SEND_B;
                    end else if (segment_ready && (job != 4'd0)) begin
                        prepared <= 1'b1;
                        prepared_lane <= lane;
                        state <= IDLE;
                    end
                end

                E_SEND_B: begin
                    desc_valid[lane] <= 1'b1;
                    desc_data <= b_beat;
                    if (chained) begin
                        segment_close <= geometry_close;
                        segment_width <= geometry_width;
                    end
                    state <= E_SEND_C;
                end

                E_SEND_C: begin
                    desc_valid[lane] <= 1'b1;
                    desc_data <= c_beat;
                    emit_remaining[lane] <= emit_remaining[lane] - 4'd1;
                    emit_channel[lane] <= emit_channel[lane] + 3'd1;
                    if (emit_remaining[lane] == 4'd1) begin
                        emit_active[lane] <= 1'b0;
                    end
                    if (chained) begin
                        segment_column <= geometry_column;
                        state <= E_CALC;
                    end else begin
                        state <= IDLE;
                    end

                    // The decided frame follows. Its header leaves next
                    // when a credit is left after this beat.
                    if (finishing_done) begin
                        finishing_valid <= 1'b0;
                        emit_active[lane] <= 1'b1;
                        emit_header[lane] <= 1'b1;
                        emit_remaining[lane] <= emit_context[lane].segments;
                        emit_channel[lane] <= 3'd0;
                        if (credit_next[lane] >= 3'd2) begin
                            state <= E_HEADER;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // EMIT CONTEXT STORAGE
    // The fields that stay fixed while a frame is emitted load once, at the
    // end of its decision, through one clock gate per lane.
    for (genvar l = 0; l < 4; l++) begin : g_emit
        logic context_clk;

        drm_clock_gate u_gate (
            .clk       (clk),
            .enable    (state == D_FINISH && lane == 2'(l)),
            .scan_en   (scan_en),
            .gated_clk (context_clk)
        );

        context_t stored;

        always_ff @(posedge context_clk or negedge rst_n) begin
            if (!rst_n) begin
                stored <= '0;
            end else begin
                stored <= {drop, user, cfn, length, phch, frame_u, channels, channel_base, row_pointer};
            end
        end

        assign emit_context[l] = stored;
    end

    // FINISHING REGISTER
    assign finishing_load = (state == D_FINISH) && emit_active[lane];
    assign finishing_done = (state == E_SEND_C) && (emit_remaining[lane] == 4'd1) && finishing_valid && (finishing_lane == lane);

    always_comb begin
        current = {emit_context[lane].drop, emit_context[lane].cfn, emit_context[lane].channel_base, emit_context[lane].row_base};
        if (finishing_valid && (finishing_lane == lane)) begin
            current = finishing;
        end
        picked = {emit_context[pick].drop, emit_context[pick].cfn, emit_context[pick].channel_base, emit_context[pick].row_base};
        if (finishing_valid && (finishing_lane == pick)) begin
            picked = finishing;
        end
    end

    logic finishing_clk;

    drm_clock_gate u_finishing_gate (
        .clk       (clk),
        .enable    (finishing_load),
        .scan_en   (scan_en),
        .gated_clk (finishing_clk)
    );

    always_ff @(posedge finishing_clk or negedge rst_n) begin
        if (!rst_n) begin
            finishing <= '0;
        end else begin
            finishing <= current;
        end
    end

    // QUEUE AND CREDIT BOOKKEEPING
    // A credit is taken in the cycle that its beat is sent, so the job
    // choice in the following IDLE cycle already sees it.
    logic       sending;

    assign sending = (state == E_HEADER) || a_send || (state == E_SEND_B) || (state == E_SEND_C);

    for (genvar l = 0; l < 4; l++) begin : g_queue
        assign sent[l] = sending && (lane == 2'(l));
        assign pop_lane[l] = queue_pop && (lane == 2'(l));
        assign push_lane[l] = frame_valid && (frame_lane == 2'(l));
        assign push_slot[l] = queue_fill[l][0] ^ pop_lane[l];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                queue_fill[l] <= '0;
                credit[l] <= CREDITS;
            end else begin
                queue_fill[l] <= queue_fill[l] + {1'b0, push_lane[l]} - {1'b0, pop_lane[l]};
                credit[l] <= credit[l] + {2'b00, desc_release[l]} - {2'b00, sent[l]};
            end
        end

        // Slot 0 is the head. It takes slot 1 on a pop unless the new frame
        // lands in it directly.
        logic head_clk;
        logic tail_clk;
        logic head_from_input;

        assign head_from_input = push_lane[l] && !push_slot[l];

        drm_clock_gate u_head_gate (
            .clk       (clk),
            .enable    (pop_lane[l] || head_from_input),
            .scan_en   (scan_en),
            .gated_clk (head_clk)
        );

        drm_clock_gate u_tail_gate (
            .clk       (clk),
            .enable    (push_lane[l] && push_slot[l]),
            .scan_en   (scan_en),
            .gated_clk (tail_clk)
        );

        frame_t head;
        frame_t tail;
        frame_t arriving;

        assign arriving = {frame_user, frame_cfn, frame_length, frame_too_long, now[24:9]};

        always_ff @(posedge head_clk or negedge rst_n) begin
            if (!rst_n) begin
                head <= '0;
            end else begin
                head <= head_from_input ? arriving : tail;
            end
        end

        always_ff @(posedge tail_clk or negedge rst_n) begin
            if (!rst_n) begin
                tail <= '0;
            end else begin
                tail <= arriving;
            end
        end

        // Bindings change without a push or pop, so they are not gated.
        binding_t head_binding;
        binding_t tail_binding;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_binding <= '0;
                tail_binding <= '0;
            end else begin
                if (head_from_input) begin
                    head_binding <= arriving_binding;
                end else if (pop_lane[l]) begin
                    head_binding <= resolved[l][1];
                end else begin
                    head_binding <= resolved[l][0];
                end
                if (push_lane[l] && push_slot[l]) begin
                    tail_binding <= arriving_binding;
                end else begin
                    tail_binding <= resolved[l][1];
                end
            end
        end

        assign binding[l][0] = head_binding;
        assign binding[l][1] = tail_binding;
        assign queue[l][0] = head;
        assign queue[l][1] = tail;
    end

endmodule
