// Uplink rate-matching accumulator parameters of one segment, computed sequentially.
module drm_rm_calc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [12:0] size,          // N
    input  logic [13:0] delta,         // dN, two's complement
    input  logic [1:0]  tti,
    input  logic [2:0]  index,         // frame index n in the TTI
    input  logic        turbo,
    output logic        done,
    output logic [1:0]  mode,
    output logic [14:0] eini1,
    output logic [14:0] eplus1,
    output logic [14:0] eminus1,
    output logic [14:0] eini2,
    output logic [14:0] eplus2,
    output logic [14:0] eminus2,
    output logic [1:0]  type0,
    output logic        type_step,
    output logic [12:0] tail
);

    typedef enum logic [3:0] {
        IDLE,
        THIRD,
        SETUP,
        TRIPLE,
        MODULO,
        DIVIDE_SETUP,
        DIVIDE,
        ROUND,
        QPRIME,
        SEARCH,
        PRODUCT,
        REDUCE,
        FINISH
    } state_t;

    state_t state;

    // INPUTS
    logic [12:0] segment_size;
    logic [13:0] segment_delta;
    logic [1:0]  segment_tti;
    logic [2:0]  column;               // P1_F(n)
    logic [12:0] third;                // floor(N/3)
    logic        stream;
    logic        turbo_puncture;

    // STREAM
    logic [13:0] x_value;
    logic [13:0] d_value;              // |dN'|
    logic        negative;
    logic        a_two;
    logic        zero_stream;

    // DIVIDER
    logic [13:0] remainder;
    logic [13:0] quotient;
    logic [13:0] dividend;
    logic [13:0] divisor;
    logic [15:0] divisor_triple;
    logic [2:0]  steps;
    logic [13:0] r_value;              // |dN'| mod X
    logic        q_negative;
    logic        round_up;             // ceil(X/R) from floor(X/R) and its remainder

    // SEARCH AND PRODUCT
    logic [19:0] q_scaled;             // 8 |q'|
    logic [19:0] accumulator;
    logic [2:0]  x_count;
    logic [13:0] s_shift;
    logic [13:0] y_value;
    logic [13:0] r_power;

    // COLUMN PERMUTATION
    logic [2:0] column_next;

    always_comb begin
        case (tti)
            2'd1: column_next = {2'b00, index[0]};
            2'd2: column_next = {1'b0, index[0], index[1]};
            2'd3: column_next = {index[0], index[1], index[2]};
            default: column_next = 3'd0;
        endcase
    end

    // FLOOR OF N/3
    // Serial division by 3, two bits of N a cycle, with the residue in two
    // flops.
    logic [13:0] third_dividend;
    logic [1:0]  third_residue;
    logic [2:0]  third_count;
    logic [3:0]  third_trial;
    logic [1:0]  third_digit;
    logic [1:0]  third_next;

    assign third_trial = {third_residue, third_dividend[13:12]};

    always_comb begin
        if (third_trial >= 4'd9) begin
            third_digit = 2'd3;
            third_next = 2'(third_trial - 4'd9);
        end else if (third_trial >= 4'd6) begin
            third_digit = 2'd2;
            third_next = 2'(third_trial - 4'd6);
        end else if (third_trial >= 4'd3) begin
            third_digit = 2'd1;
            third_next = 2'(third_trial - 4'd3);
        end else begin
            third_digit = 2'd0;
            third_next = third_trial[1:0];
        end
    end

    // STREAM SELECTION
    logic signed [14:0] delta_wide;
    logic signed [14:0] delta_floor;
    logic signed [14:0] delta_ceil;
    logic signed [14:0] delta_stream;
    logic [14:0]        delta_magnitude;

    assign delta_wide = {segment_delta[13], segment_delta};
    assign delta_floor = delta_wide >>> 1;
    assign delta_ceil = (delta_wide + 15'sd1) >>> 1;
    assign delta_stream = turbo_puncture ? (stream ? delta_ceil : delta_floor) : delta_wide;
    assign delta_magnitude = delta_stream[14] ? 15'(-delta_stream) : 15'(delta_stream);

    logic [13:0] x_stream;

    assign x_stream = turbo_puncture ? {1'b0, third} : {1'b0, segment_size};

    // DIVIDER STEP
    // Radix 4 with the three multiples of the divisor subtracted in
    // parallel, so that a step is one subtraction deep.
    logic [15:0] trial;
    // Bits 15:14 of the difference that is chosen are always 0.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] minus_one;
    logic [16:0] minus_two;
    logic [16:0] minus_three;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]  digit;
    logic [13:0] remainder_next;

    assign trial = {remainder, dividend[13:12]};
    assign minus_one = {1'b0, trial} - {3'b000, divisor};
    assign minus_two = {1'b0, trial} - {2'b00, divisor, 1'b0};
    assign minus_three = {1'b0, trial} - {1'b0, divisor_triple};

    always_comb begin
        if (!minus_three[16]) begin
            digit = 2'd3;
            remainder_next = minus_three[13:0];
        end else if (!minus_two[16]) begin
            digit = 2'd2;
            remainder_next = minus_two[13:0];
        end else if (!minus_one[16]) begin
            digit = 2'd1;
            remainder_next = minus_one[13:0];
        end else begin
            digit = 2'd0;
            remainder_next = trial[13:0];
        end
    end

    // DIVIDE SETUP
    // R and X - R are r and X - r, swapped when dN' is negative and r is not 0.
    logic [13:0] x_less_r;
    logic        swap;
    logic [13:0] r_signed;             // R = dN' mod X
    logic [13:0] r_complement;         // X - R
    logic        ceil_case;

    assign x_less_r = x_value - remainder;
    assign swap = negative && (remainder != 14'd0);
    assign r_signed = swap ? x_less_r : remainder;
    assign r_complement = swap ? remainder : x_less_r;
    assign ceil_case = (r_signed != 14'd0) && (r_signed <= r_complement);

    // Q PRIME
    // F is a power of two, so gcd(|q|, F)/F is 2 to the power min(tz, t) - t.
    // Convolutional streams add it to an even q, turbo parity streams take it off.
    logic [1:0]  trailing;
    logic [1:0]  gcd_power;
    logic [3:0]  fraction;
    logic        round_ceiling;

    always_comb begin
        if (quotient[0]) begin
            trailing = 2'd0;
        end else if (quotient[1]) begin
            trailing = 2'd1;
        end else if (quotient[2]) begin
            trailing = 2'd2;
        end else begin
            trailing = 2'd3;
        end
    end

    assign gcd_power = (trailing < segment_tti) ? trailing : segment_tti;
    assign fraction = quotient[0] ? 4'd0 : 4'(4'd8 >> (segment_tti - gcd_power));

    // The search works on |q'|. Rounding x q' down for a negative q' is
    // rounding x |q'| up, as turbo streams always do.
    assign round_ceiling = q_negative || turbo_puncture;

    // F - 1
    logic [2:0] modulo_mask;

    assign modulo_mask = 3'(((4'd1 << segment_tti) - 4'd1));

    // TURBO TARGET
    // A turbo stream b writes S((3r + b - 1) mod F), and 3 is its own
    // inverse modulo 2, 4 and 8, so the wanted r is 3 (k - b + 1) mod F.
    logic [2:0] turbo_target;

    assign turbo_target = 3'((column - 3'd1 - {2'b00, stream}) * 3'd3) & modulo_mask;

    // SEARCH STEP
    logic [17:0] floor_magnitude;
    logic        search_hit;

    assign floor_magnitude = 18'((accumulator + (round_ceiling ? 20'd7 : 20'd0)) >> 3);
    assign search_hit = (floor_magnitude[2:0] & modulo_mask) == (turbo_puncture ? turbo_target : column);

    // PRODUCT STEP
    // LSB first, so the sum and the doubling are independent modular steps.
    logic [14:0] y_sum;
    logic [14:0] y_difference;
    logic [13:0] y_next;
    logic [14:0] r_difference;
    logic [13:0] r_next;

    assign y_sum = {1'b0, y_value} + (s_shift[0] ? {1'b0, r_power} : 15'd0);
    assign y_difference = y_sum - {1'b0, x_value};
    assign y_next = y_difference[14] ? y_sum[13:0] : y_difference[13:0];
    assign r_difference = {r_power, 1'b0} - {1'b0, x_value};
    assign r_next = r_difference[14] ? {r_power[12:0], 1'b0} : r_difference[13:0];

    // FINISH
    logic [14:0] a_x;
    logic [15:0] e_sum;
    logic [16:0] e_difference;
    logic [15:0] e_reduced;            // registered between REDUCE and FINISH
    logic [14:0] e_initial;
    logic [14:0] e_minus;

    assign a_x = a_two ? {x_value, 1'b0} : {1'b0, x_value};
    assign e_sum = (a_two ? {1'b0, y_value, 1'b0} : {2'b00, y_value}) + (turbo_puncture ? {2'b00, x_value} : 16'd1);
    assign e_difference = {1'b0, e_sum} - {2'b00, a_x};
    assign e_initial = (e_reduced == 16'd0) ? a_x : e_reduced[14:0];
    assign e_minus = a_two ? {d_value, 1'b0} : {1'b0, d_value};

    // SEQUENCER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
            segment_size <= '0;
            segment_delta <= '0;
            segment_tti <= '0;
            column <= '0;
            third <= '0;
            third_dividend <= '0;
            third_residue <= '0;
            third_count <= '0;
            stream <= 1'b0;
            turbo_puncture <= 1'b0;
            x_value <= '0;
            d_value <= '0;
            negative <= 1'b0;
            a_two <= 1'b0;
            zero_stream <= 1'b0;
            remainder <= '0;
            quotient <= '0;
            dividend <= '0;
            divisor <= '0;
            divisor_triple <= '0;
            steps <= '0;
            r_value <= '0;
            q_negative <= 1'b0;
            round_up <= 1'b0;
            q_scaled <= '0;
            accumulator <= '0;
            x_count <= '0;
            s_shift <= '0;
            y_value <= '0;
            r_power <= '0;
            e_reduced <= '0;
            mode <= '0;
            eini1 <= '0;
            eplus1 <= '0;
            eminus1 <= '0;
            eini2 <= '0;
            eplus2 <= '0;
            eminus2 <= '0;
            type0 <= '0;
            type_step <= 1'b0;
            tail <= '0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        segment_size <= size;
                        segment_delta <= delta;
                        segment_tti <= tti;
                        column <= column_next;
                        stream <= 1'b0;
                        turbo_puncture <= turbo && delta[13];
                        if (delta == 14'd0) begin
                            mode <= 2'd0;
                        end else if (!delta[13]) begin
                            mode <= 2'd2;
                        end else if (turbo) begin
                            mode <= 2'd3;
                        end else begin
                            mode <= 2'd1;
                        end
                        third_dividend <= {1'b0, size};
                        third_residue <= '0;
                        third_count <= 3'd6;
                        state <= THIRD;
                    end
                end

                // Only a turbo-punctured segment needs floor(N/3), so the
                // others leave after one cycle.
                THIRD: begin
                    third <= {third[10:0], third_digit};
                    third_dividend <= {third_dividend[11:0], 2'b00};
                    third_residue <= third_next;
                    third_count <= third_count - 3'd1;
                    if (!turbo_puncture) begin
                        tail <= '0;
                        type0 <= '0;
                        type_step <= 1'b0;
                        state <= SETUP;
                    end else if (third_count == 3'd0) begin
                        tail <= segment_size - {11'd0, third_next};
                        type0 <= (column >= 3'd6) ? 2'(column - 3'd6) : (column >= 3'd3) ? 2'(column - 3'd3) : column[1:0];
                        type_step <= segment_tti[0];
                        state <= SETUP;
                    end
                end

                SETUP: begin
                    x_value <= x_stream;
                    d_value <= delta_magnitude[13:0];
                    negative <= delta_stream[14];
                    a_two <= !(turbo_puncture && stream);
                    zero_stream <= (x_stream == 14'd0);
                    y_value <= '0;
                    divisor <= x_stream;
                    divisor_triple <= {2'b00, x_stream} + {1'b0, x_stream, 1'b0};
                    dividend <= {delta_magnitude[3:0], 10'd0};
                    steps <= 3'd1;
                    if (x_stream == 14'd0 || delta_magnitude == 15'd0 || segment_tti == 2'd0 || (column == 3'd0 && !turbo_puncture)) begin
                        state <= REDUCE;
                    end else if (delta_magnitude < {1'b0, x_stream}) begin
                        remainder <= delta_magnitude[13:0];
                        r_value <= delta_magnitude[13:0];
                        state <= DIVIDE_SETUP;
                    end else begin
                        remainder <= 14'(delta_magnitude[13:4]);
                        state <= MODULO;
                    end
                end

                TRIPLE: begin
                    divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
                    state <= DIVIDE;
                end

                MODULO: begin
                    remainder <= remainder_next;
                    dividend <= {dividend[11:0], 2'b00};
                    steps <= steps - 3'd1;
                    if (steps == 3'd0) begin
                        r_value <= remainder_next;
                        state <= DIVIDE_SETUP;
                    end
                end

                DIVIDE_SETUP: begin
                    q_negative <= !ceil_case && !turbo_puncture;
                    round_up <= ceil_case && !turbo_puncture;
                    dividend <= x_value;
                    if (turbo_puncture) begin
                        divisor <= d_value;
                    end else if (ceil_case) begin
                        divisor <= r_signed;
                    end else begin
                        divisor <= r_complement;
                    end
                    remainder <= '0;
                    quotient <= '0;
                    steps <= 3'd6;
                    state <= TRIPLE;
                end

                DIVIDE: begin
                    remainder <= remainder_next;
                    dividend <= {dividend[11:0], 2'b00};
                    quotient <= {quotient[11:0], digit};
                    steps <= steps - 3'd1;
                    if (steps == 3'd0) begin
                        state <= ROUND;
                    end
                end

                ROUND: begin
                    quotient <= quotient + {13'd0, round_up && (remainder != 14'd0)};
                    state <= QPRIME;
                end

                QPRIME: begin
                    x_count <= 3'd1;
                    s_shift <= '0;
                    r_power <= r_value;
                    if (!turbo_puncture) begin
                        q_scaled <= q_negative ? {3'd0, quotient, 3'd0} - 20'(fraction) : {3'd0, quotient, 3'd0} + 20'(fraction);
                        accumulator <= q_negative ? {3'd0, quotient, 3'd0} - 20'(fraction) : {3'd0, quotient, 3'd0} + 20'(fraction);
                        state <= SEARCH;
                    end else if (quotient <= 14'd2) begin
                        s_shift <= {13'd0, turbo_target[0]};
                        state <= PRODUCT;
                    end else begin
                        q_scaled <= {3'd0, quotient, 3'd0} - 20'(fraction);
                        accumulator <= {3'd0, quotient, 3'd0} - 20'(fraction);
                        state <= SEARCH;
                    end
                end

                // The first hit ends a convolutional search. A turbo table
                // may be written twice at one index, and the last write holds.
                SEARCH: begin
                    if (search_hit) begin
                        s_shift <= 14'(floor_magnitude >> segment_tti);
                    end
                    if (search_hit && !turbo_puncture) begin
                        state <= PRODUCT;
                    end else if (x_count == 3'(modulo_mask)) begin
                        state <= PRODUCT;
                    end else begin
                        accumulator <= accumulator + q_scaled;
                        x_count <= x_count + 3'd1;
                    end
                end

                PRODUCT: begin
                    if (s_shift == 14'd0) begin
                        state <= REDUCE;
                    end else begin
                        y_value <= y_next;
                        r_power <= r_next;
                        s_shift <= {1'b0, s_shift[13:1]};
                    end
                end

                REDUCE: begin
                    e_reduced <= e_difference[16] ? e_sum : e_difference[15:0];
                    state <= FINISH;
                end

                // The results change only here, so the scheduler can start
                // the next segment while it still sends this one's.
                FINISH: begin
                    if (!stream) begin
                        eini1 <= zero_stream ? 15'd0 : e_initial;
                        eplus1 <= zero_stream ? 15'd0 : a_x;
                        eminus1 <= zero_stream ? 15'd0 : e_minus;
                        eini2 <= '0;
                        eplus2 <= '0;
                        eminus2 <= '0;
                    end else begin
                        eini2 <= zero_stream ? 15'd0 : e_initial;
                        eplus2 <= zero_stream ? 15'd0 : a_x;
                        eminus2 <= zero_stream ? 15'd0 : e_minus;
                    end
                    if (turbo_puncture && !stream) begin
                        stream <= 1'b1;
                        state <= SETUP;
                    end else begin
                        done <= 1'b1;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
