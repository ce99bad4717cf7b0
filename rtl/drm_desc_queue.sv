// Descriptor queue of one lane, split into frame headers and segment beats.
module drm_desc_queue (
    input  logic        clk,
    input  logic        rst_n,

    // DESCRIPTOR BEATS
    input  logic        desc_valid,
    input  logic [63:0] desc_data,
    output logic        desc_release,
    output logic        desc_error,

    // HEADER SIDE
    output logic        hdr_valid,
    output logic [11:0] hdr_length,
    output logic [1:0]  hdr_phch_m1,
    output logic [11:0] hdr_u,
    output logic        hdr_drop,
    input  logic        hdr_pop,

    // SEGMENT SIDE
    output logic        seg_valid,
    output logic [61:0] seg_a,
    output logic [59:0] seg_b,
    output logic [45:0] seg_c,
    output logic [5:0]  seg_user,
    input  logic        seg_pop
);

    localparam logic [1:0] KIND_HEADER = 2'd0;
    localparam logic [1:0] KIND_A = 2'd1;
    localparam logic [1:0] KIND_B = 2'd2;
    localparam logic [1:0] KIND_C = 2'd3;

    // HEADER QUEUE
    logic [1:0][26:0] header_entry;     // drop, u, phch_m1, length
    logic [1:0]       header_full;
    logic             header_write_pointer;
    logic             header_read_pointer;
    logic [26:0]      header_head;

    // SEGMENT QUEUE
    logic [1:0][61:0] slot_a;
    logic [1:0][59:0] slot_b;
    logic [1:0][45:0] slot_c;
    logic [1:0][5:0]  slot_user;
    logic [1:0]       slot_full;
    logic             slot_write_pointer;
    logic             slot_read_pointer;

    // FRAME TRACKING
    logic [5:0]  frame_user;
    logic [7:1]  frame_cfn;
    logic        frame_drop;
    logic [3:0]  segments_left;
    logic [12:0] symbols_left;          // length less the received counts so far, signed
    logic [1:0]  expected_kind;

    // RELEASE COUNT
    logic [2:0]  release_pending;

    logic [1:0]  beat_kind;
    logic        beat_header;
    logic        beat_segment;
    logic        header_accept;
    logic        beat_out_of_order;
    logic        header_overflow;
    logic        slot_overflow;
    logic        frame_closes;
    logic        frame_mismatch;
    logic [12:0] symbols_after;
    logic [11:0] beat_received;
    logic        beat_mark;
    logic [3:0]  beat_segments;

    // BEAT DECODE
    assign beat_kind = desc_data[63:62];
    assign beat_header = desc_valid && (beat_kind == KIND_HEADER);
    assign beat_segment = desc_valid && (beat_kind != KIND_HEADER);
    assign beat_received = desc_data[11:0];
    assign beat_mark = desc_data[58];
    assign beat_segments = desc_data[30:27];

    assign header_overflow = beat_header && header_full[header_write_pointer];
    assign header_accept = beat_header && !header_full[header_write_pointer];
    assign slot_overflow = beat_segment && slot_full[slot_write_pointer];

    // A header must come between frames, and segment beats in A, B, C order
    // inside a frame that still expects segments.
    assign beat_out_of_order = (beat_header && ((segments_left != 4'd0) || (expected_kind != KIND_A)))
                            || (beat_segment && (segments_left == 4'd0))
                            || (beat_segment && (beat_kind != expected_kind));

    // FRAME SIZE CHECK
    always_comb begin
        symbols_after = symbols_left;
        if (beat_segment && (beat_kind == KIND_A) && !beat_mark) begin
            symbols_after = symbols_left - {1'b0, beat_received};
        end
    end

    assign frame_closes = beat_segment && (beat_kind == KIND_C) && (segments_left == 4'd1);

    // A drop header is followed by marks only and a kept frame by segments
    // only. A mark carries no symbols, the segments of a kept frame add up
    // to its length exactly, and the two bits below the kind are set only
    // in segment A.
    assign frame_mismatch = (desc_valid && (beat_kind != KIND_A) && (desc_data[61:60] != 2'd0))
                         || (beat_segment && (beat_kind == KIND_A) && (beat_mark != frame_drop))
                         || (beat_segment && (beat_kind == KIND_A) && beat_mark && (beat_received != 12'd0))
                         || (frame_closes && (symbols_after != 13'd0))
                         || (beat_header && (beat_segments > 4'd8))
                         || (beat_header && (beat_segments == 4'd0) && !desc_data[26] && (desc_data[11:0] != 12'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_user <= '0;
            frame_cfn <= '0;
            frame_drop <= 1'b0;
            segments_left <= '0;
            symbols_left <= '0;
            expected_kind <= KIND_A;
        end else if (beat_header) begin
            frame_user <= desc_data[36:31];
            frame_cfn <= desc_data[44:38];
            frame_drop <= desc_data[26];
            segments_left <= beat_segments;
            symbols_left <= desc_data[26] ? 13'd0 : {1'b0, desc_data[11:0]};
            expected_kind <= KIND_A;
        end else if (beat_segment) begin
            symbols_left <= symbols_after;
            if (beat_kind == KIND_C) begin
                segments_left <= segments_left - 4'(segments_left != 4'd0);
                expected_kind <= KIND_A;
            end else begin
                expected_kind <= beat_kind + 2'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_error <= 1'b0;
        end else begin
            desc_error <= beat_out_of_order || frame_mismatch || header_overflow || slot_overflow;
        end
    end

    // HEADER STORAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_entry <= '0;
        end else if (header_accept) begin
            header_entry[header_write_pointer] <= {desc_data[26], desc_data[25:14], desc_data[13:12], desc_data[11:0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_full <= '0;
            header_write_pointer <= 1'b0;
            header_read_pointer <= 1'b0;
        end else begin
            if (header_accept) begin
                header_full[header_write_pointer] <= 1'b1;
                header_write_pointer <= !header_write_pointer;
            end
            if (hdr_pop && hdr_valid) begin
                header_full[header_read_pointer] <= 1'b0;
                header_read_pointer <= !header_read_pointer;
            end
        end
    end

    assign header_head = header_entry[header_read_pointer];
    assign hdr_valid = header_full[header_read_pointer];
    assign hdr_length = header_head[11:0];
    assign hdr_phch_m1 = header_head[13:12];
    assign hdr_u = header_head[25:14];
    assign hdr_drop = header_head[26];

    // SEGMENT STORAGE
    // Segment A keeps the frame's CFN in place of its index, close bit and
    // base, which the lane takes back from CFN mod F and the column:
    //   bits 61:59  CFN 2:0
    //   bits 52:47  zero
    //   bits 46:43  CFN 7:4
    //   bit  40     CFN 3
    // CFN bit 0 is index bit 0 whenever F > 1, and a TTI of one frame never
    // needs its CFN.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_a <= '0;
            slot_b <= '0;
            slot_c <= '0;
            slot_user <= '0;
        end else if (beat_segment && !slot_full[slot_write_pointer]) begin
            case (beat_kind)
                KIND_A: begin
                    slot_a[slot_write_pointer] <= {frame_cfn[2:1], desc_data[59:53], 6'd0, frame_cfn[7:4],
                                                   desc_data[42:41], frame_cfn[3], desc_data[39:0]};
                    slot_user[slot_write_pointer] <= frame_user;
                end
                KIND_B: slot_b[slot_write_pointer] <= desc_data[59:0];
                default: slot_c[slot_write_pointer] <= desc_data[45:0];
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_full <= '0;
            slot_write_pointer <= 1'b0;
            slot_read_pointer <= 1'b0;
        end else begin
            if (beat_segment && !slot_full[slot_write_pointer] && (beat_kind == KIND_C)) begin
                slot_full[slot_write_pointer] <= 1'b1;
                slot_write_pointer <= !slot_write_pointer;
            end
            if (seg_pop && seg_valid) begin
                slot_full[slot_read_pointer] <= 1'b0;
                slot_read_pointer <= !slot_read_pointer;
            end
        end
    end

    assign seg_valid = slot_full[slot_read_pointer];
    assign seg_a = slot_a[slot_read_pointer];
    assign seg_b = slot_b[slot_read_pointer];
    assign seg_c = slot_c[slot_read_pointer];
    assign seg_user = slot_user[slot_read_pointer];

    // CREDIT RETURN
    // A segment leaves as three beats at once, so the pulses are spread
    // over the following cycles by a small counter.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_pending <= '0;
            desc_release <= 1'b0;
        end else begin
            release_pending <= release_pending
                             + 3'(hdr_pop && hdr_valid)
                             + ((seg_pop && seg_valid) ? 3'd3 : 3'd0)
                             + 3'(header_overflow)
                             + 3'(slot_overflow)
                             - 3'(release_pending != 3'd0);
            desc_release <= (release_pending != 3'd0);
        end
    end

endmodule
