// Frame-buffer macro on the kit's functional core, with one stuck bit that a bench can plant.
package frame_buffer_fault;
  bit    planted = 1'b0;
  string instance_path = "";    // pattern on the macro's path as %m prints it, * for any text
  int    word = 0;
  int    position = 0;
  bit    level = 1'b0;
endpackage

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    wire [31:0] core_a_dout;
    wire [31:0] core_b_dout;

    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH (32),
        .P_ADDR_WIDTH (9)
    ) u_core (
        .A_CLK       (A_CLK),
        .A_DLY       (A_DLY),
        .A_MEN       (A_MEN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_BM        (A_BM),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_DOUT      (core_a_dout),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_CLK  (A_BIST_CLK),
        .B_CLK       (B_CLK),
        .B_DLY       (B_DLY),
        .B_MEN       (B_MEN),
        .B_ADDR      (B_ADDR),
        .B_DIN       (B_DIN),
        .B_BM        (B_BM),
        .B_WEN       (B_WEN),
        .B_REN       (B_REN),
        .B_DOUT      (core_b_dout),
        .B_BIST_EN   (B_BIST_EN),
        .B_BIST_ADDR (B_BIST_ADDR),
        .B_BIST_DIN  (B_BIST_DIN),
        .B_BIST_BM   (B_BIST_BM),
        .B_BIST_MEN  (B_BIST_MEN),
        .B_BIST_WEN  (B_BIST_WEN),
        .B_BIST_REN  (B_BIST_REN),
        .B_BIST_CLK  (B_BIST_CLK)
    );

    // INSTANCE SELECTION
    // The pattern is matched with '*' for any text, because the sign-off flattener renames
    // instances in netlists (u_frame_store.u_buffer0 becomes u_u_frame_store.u_buffer0).
    string own_path;
    bit    chosen;

    initial own_path = $sformatf("%m");

    function automatic int find(string piece, int from);
        for (int i = from; i + piece.len() <= own_path.len(); i++)
            if (own_path.substr(i, i + piece.len() - 1) == piece)
                return i;
        return -1;
    endfunction

    function automatic bit path_matches(string pattern);
        int from = 0;
        int start = 0;
        for (int i = 0; i <= pattern.len(); i++) begin
            if (i == pattern.len() || pattern[i] == "*") begin
                from = find(pattern.substr(start, i - 1), from);
                if (from < 0)
                    return 1'b0;
                from += i - start;
                start = i + 1;
            end
        end
        return 1'b1;
    endfunction

    always @(posedge frame_buffer_fault::planted)
        chosen = path_matches(frame_buffer_fault::instance_path);

    // WORD ON EACH OUTPUT
    // The core's own port multiplexers give the address of each read, so the BIST and
    // functional selection is not written out a second time here.
    logic a_on_word;
    logic b_on_word;

    always @(posedge u_core.A_CLK_MUX)
        if (u_core.A_MEN_MUX && u_core.A_REN_MUX)
            a_on_word <= u_core.A_ADDR_MUX == 9'(frame_buffer_fault::word);

    always @(posedge u_core.B_CLK_MUX)
        if (u_core.B_MEN_MUX && u_core.B_REN_MUX)
            b_on_word <= u_core.B_ADDR_MUX == 9'(frame_buffer_fault::word);

    // STUCK BIT
    wire        stuck_on = frame_buffer_fault::planted && chosen;
    wire [31:0] mask     = 32'd1 << frame_buffer_fault::position;
    wire [31:0] forced   = frame_buffer_fault::level ? mask : 32'd0;

    assign A_DOUT = stuck_on && a_on_word ? (core_a_dout & ~mask) | forced : core_a_dout;
    assign B_DOUT = stuck_on && b_on_word ? (core_b_dout & ~mask) | forced : core_b_dout;

endmodule
