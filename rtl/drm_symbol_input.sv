// Symbol port, lane steering and frame-buffer credits in front of the common in_ bus.
module drm_symbol_input (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,           // CONTROL.enable and no MBIST
    input  logic [63:0][2:0] lane_map,

    // SYMBOL PORT
    input  logic             sym_valid,
    output logic             sym_ready,
    input  logic [47:0]      sym_data,
    input  logic [2:0]       sym_count,
    input  logic             sym_first,
    input  logic             sym_last,
    input  logic [5:0]       sym_user,
    input  logic [7:0]       sym_cfn,

    // LANE BUS
    output logic [3:0]       in_valid,
    output logic [47:0]      in_data,
    output logic [2:0]       in_count,
    output logic             in_first,
    output logic             in_last,
    input  logic [3:0]       in_release,

    // FRAME HAND-OFF
    output logic             frame_valid,
    output logic [1:0]       frame_lane,
    output logic [5:0]       frame_user,
    output logic [7:0]       frame_cfn,
    output logic [11:0]      frame_length,
    output logic             frame_too_long,
    output logic [1:0]       frame_entry,      // buffer entry of the frame's last beat
    output logic             discard,          // frame of a user without an enabled lane

    // WHOLE FRAMES TO THE TFCI STORE
    output logic [5:0]       next_user,        // store entry read in this cycle
    output logic             meet_valid,       // a frame meets its store entry
    output logic [5:0]       meet_user,
    output logic [7:0]       meet_cfn,
    output logic [1:0]       meet_entry
);

    localparam int MAX_LENGTH = 2560;

    // BEAT BUFFER
    // Three entries, because the head beat waits for the next one to learn
    // whether it ends its frame, and sym_ready must still be a register.
    typedef struct packed {
        logic [47:0] data;
        logic [2:0]  count;
        logic        first;
        logic        last;
        logic [5:0]  user;
        logic [7:0]  cfn;
    } beat_t;

    beat_t       buffer [3];
    logic [2:0]  buffer_first;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [1:0]  fill;
    logic        push;
    logic        pop;
    logic [1:0]  next_pointer;
    beat_t       head;
    logic        second_first;
    logic        have_head;
    logic        have_second;

    assign push = sym_valid && sym_ready;
    assign next_pointer = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
    assign head = buffer[read_pointer];
    assign second_first = buffer_first[next_pointer];
    assign have_head = fill != 2'd0;
    assign have_second = fill >= 2'd2;

    // FRAME STATE
    logic        in_frame;
    logic        frame_discard;
    logic [1:0]  current_lane;
    logic [5:0]  current_user;
    logic [7:0]  current_cfn;
    logic [11:0] current_length;
    logic [3:0][1:0] credit;
    logic [3:0]  credit_take;

    // HEAD DECISION
    logic        starting;
    logic [2:0]  lookup;
    logic [1:0]  lane;
    logic        drop_frame;
    logic        credit_ok;
    logic        ends;
    logic [3:0]  beat_symbols;
    logic [11:0] length_before;
    logic [12:0] length_sum;
    logic [11:0] length_after;
    logic        forward;
    logic [2:0]  forward_count;
    logic        reaches_limit;

    assign starting = !in_frame;
    assign lookup = lane_map[head.user];
    assign lane = starting ? lookup[1:0] : current_lane;
    assign drop_frame = starting ? !lookup[2] : frame_discard;
    assign credit_ok = !starting || !head.first || !lookup[2] || (credit[lookup[1:0]] != 2'd0);
    assign ends = head.last || (have_second && second_first);
    assign pop = have_head && (head.last || have_second) && credit_ok;

    assign beat_symbols = (head.count == 3'd0) ? 4'd8 : {1'b0, head.count};
    assign length_before = starting ? 12'd0 : current_length;
    assign length_sum = {1'b0, length_before} + 13'(beat_symbols);
    assign length_after = length_sum[12] ? 12'hFFF : length_sum[11:0];
    assign forward = !drop_frame && (length_before < 12'(MAX_LENGTH));
    assign reaches_limit = length_sum >= 13'(MAX_LENGTH);
    assign forward_count = (length_sum > 13'(MAX_LENGTH)) ? 3'(12'(MAX_LENGTH) - length_before) : head.count;

    for (genvar l = 0; l < 4; l++) begin : g_take
        assign credit_take[l] = pop && starting && head.first && !drop_frame && (lane == 2'(l));
    end

    // BUFFER AND READY
    logic [1:0] fill_next;

    assign fill_next = fill + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fill <= '0;
            sym_ready <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= next_pointer;
            end
            fill <= fill_next;
            sym_ready <= enable && (fill_next != 2'd3);
        end
    end

    // BUFFER ENTRIES
    // One clock gate per entry, so that an entry loads the port without a
    // hold multiplexer.
    for (genvar i = 0; i < 3; i++) begin : g_entry
        logic  entry_clk;
        beat_t entry;

        drm_clock_gate u_gate (
            .clk       (clk),
            .enable    (push && write_pointer == 2'(i)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= {sym_data, sym_count, sym_first, sym_last, sym_user, sym_cfn};
            end
        end

        assign buffer[i] = entry;
        assign buffer_first[i] = entry.first;
    end

    // WHOLE FRAMES
    // A frame is whole once the beat that ends it is taken, which is its
    // sym_last beat or the next frame's first beat. Whole frames queue here
    // in order, and the TFCI store is read for one of them a cycle, so each
    // meets its store entry while it may still wait in the beat buffer, and
    // no later than the cycle in which it enters the scheduler's queue.
    typedef struct packed {
        logic [5:0] user;
        logic [7:0] cfn;
        logic [1:0] entry;
    } whole_t;

    logic         port_in_frame;
    logic [5:0]   port_user;
    logic [7:0]   port_cfn;
    logic         ends_previous;
    logic         ends_own;
    logic [1:0]   previous_entry;
    whole_t       previous_whole;
    whole_t       own_whole;
    whole_t [1:0] whole;
    logic [1:0]   whole_fill;
    whole_t [1:0] whole_next;
    logic [1:0]   whole_fill_next;
    logic [2:0]   meet_lookup;

    assign ends_previous = push && port_in_frame && sym_first;
    assign ends_own = push && (port_in_frame || sym_first) && sym_last;
    assign previous_entry = (write_pointer == 2'd0) ? 2'd2 : write_pointer - 2'd1;
    assign previous_whole = '{user: port_user, cfn: port_cfn, entry: previous_entry};
    assign own_whole.user = sym_first ? sym_user : port_user;
    assign own_whole.cfn = sym_first ? sym_cfn : port_cfn;
    assign own_whole.entry = write_pointer;

    // Two entries are enough. Only a beat with sym_first and sym_last
    // inside a frame ends two frames, and it leaves no frame open, so the
    // beat after it ends none.
    always_comb begin
        whole_next = whole;
        whole_fill_next = whole_fill;
        if (whole_fill != 2'd0) begin
            whole_next[0] = whole[1];
            whole_fill_next = whole_fill - 2'd1;
        end
        if (ends_previous) begin
            whole_next[whole_fill_next[0]] = previous_whole;
            whole_fill_next = whole_fill_next + 2'd1;
        end
        if (ends_own) begin
            whole_next[whole_fill_next[0]] = own_whole;
            whole_fill_next = whole_fill_next + 2'd1;
        end
    end

    assign next_user = whole[0].user;
    assign meet_lookup = lane_map[whole[0].user];

    // A frame of a user without an enabled lane is discarded, so it takes
    // no TFCI.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_in_frame <= 1'b0;
            port_user <= '0;
            port_cfn <= '0;
            whole <= '0;
            whole_fill <= '0;
            meet_valid <= 1'b0;
            meet_user <= '0;
            meet_cfn <= '0;
            meet_entry <= '0;
        end else begin
            if (push) begin
                port_in_frame <= (port_in_frame || sym_first) && !sym_last;
            end
            if (push && sym_first) begin
                port_user <= sym_user;
                port_cfn <= sym_cfn;
            end
            whole <= whole_next;
            whole_fill <= whole_fill_next;
            meet_valid <= (whole_fill != 2'd0) && meet_lookup[2];
            meet_user <= whole[0].user;
            meet_cfn <= whole[0].cfn;
            meet_entry <= whole[0].entry;
        end
    end

    // FRAME TRACKING AND LANE BUS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            frame_discard <= 1'b0;
            current_lane <= '0;
            current_user <= '0;
            current_cfn <= '0;
            current_length <= '0;
            credit <= {4{2'd2}};
            in_valid <= '0;
            in_data <= '0;
            in_count <= '0;
            in_first <= 1'b0;
            in_last <= 1'b0;
            frame_valid <= 1'b0;
            frame_lane <= '0;
            frame_user <= '0;
            frame_cfn <= '0;
            frame_length <= '0;
            frame_too_long <= 1'b0;
            frame_entry <= '0;
            discard <= 1'b0;
        end else begin
            in_valid <= '0;
            frame_valid <= 1'b0;
            discard <= 1'b0;

            for (int l = 0; l < 4; l++) begin
                credit[l] <= credit[l] + {1'b0, in_release[l]} - {1'b0, credit_take[l]};
            end

            // A beat without sym_first outside a frame is discarded.
            if (pop && (in_frame || head.first)) begin
                if (forward) begin
                    in_valid[lane] <= 1'b1;
                end
                in_data <= head.data;
                in_count <= forward_count;
                in_first <= starting;
                in_last <= ends || reaches_limit;

                if (starting) begin
                    current_lane <= lane;
                    frame_discard <= drop_frame;
                    current_user <= head.user;
                    current_cfn <= head.cfn;
                end
                current_length <= length_after;

                if (ends) begin
                    in_frame <= 1'b0;
                    discard <= drop_frame;
                    frame_valid <= !drop_frame;
                    frame_lane <= lane;
                    frame_user <= starting ? head.user : current_user;
                    frame_cfn <= starting ? head.cfn : current_cfn;
                    frame_length <= length_after;
                    frame_too_long <= length_sum > 13'(MAX_LENGTH);
                    frame_entry <= read_pointer;
                end else begin
                    in_frame <= 1'b1;
                end
            end
        end
    end

endmodule
