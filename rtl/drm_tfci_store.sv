// Latest TFCI and CFN of each of the 64 users, for frames that arrive after their TFCI.
module drm_tfci_store (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       accept,         // low during MBIST
    input  logic       tfci_valid,
    input  logic [5:0] tfci_user,
    input  logic [7:0] tfci_cfn,
    input  logic [9:0] tfci_value,
    output logic       port_valid,
    output logic [5:0] port_user,
    output logic [7:0] port_cfn,
    output logic [8:0] port_value,     // values above 255 read as 256 plus the low byte
    input  logic       keep,           // no waiting frame took or discarded the port TFCI
    input  logic [5:0] next_user,      // user of the whole frame that meets its entry next cycle
    input  logic [5:0] lookup_user,
    output logic       lookup_full,    // entry of the last cycle's next_user
    output logic [7:0] lookup_cfn,
    output logic [8:0] lookup_value,
    input  logic       clear_request,  // empty the entry of lookup_user
    output logic       replaced
);

    // PORT REGISTER
    // A TFCI above 255 is always at or above the TFC count, so its two top
    // bits are kept as one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_user <= '0;
            port_cfn <= '0;
            port_value <= '0;
        end else begin
            port_valid <= tfci_valid && accept;
            port_user <= tfci_user;
            port_cfn <= tfci_cfn;
            port_value <= {tfci_value[9:8] != 2'b00, tfci_value[7:0]};
        end
    end

    // ENTRIES
    logic [63:0] full;
    logic [7:0]  cfn [64];
    logic [8:0]  value [64];
    logic        write;

    assign write = port_valid && keep;

    // FULL FLAGS
    // An entry that a frame empties in the cycle that a new TFCI lands was
    // used, so the write is no replacement.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= '0;
            replaced <= 1'b0;
        end else begin
            replaced <= write && full[port_user] && !(clear_request && lookup_user == port_user);
            if (clear_request) begin
                full[lookup_user] <= 1'b0;
            end
            if (write) begin
                full[port_user] <= 1'b1;
            end
        end
    end

    // ENTRY STORAGE
    // One clock gate per user, so that an entry loads the port register
    // without a hold multiplexer.
    for (genvar u = 0; u < 64; u++) begin : g_entry
        logic       entry_clk;
        logic [7:0] entry_cfn;
        logic [8:0] entry_value;

        drm_clock_gate u_gate (
            .clk       (clk),
            .enable    (write && port_user == 6'(u)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_cfn <= '0;
                entry_value <= '0;
            end else begin
                entry_cfn <= port_cfn;
                entry_value <= port_value;
            end
        end

        assign cfn[u] = entry_cfn;
        assign value[u] = entry_value;
    end

    // LOOKUP REGISTER
    // The entry of the next frame's user is read a cycle ahead, so a frame
    // entering the queue meets a register, not the 64-way multiplexer. The
    // write and clear of that cycle are passed around the entry, so the
    // copy holds exactly what the entry holds when the frame enters.
    logic       next_written;
    logic       next_cleared;

    assign next_written = write && (port_user == next_user);
    assign next_cleared = clear_request && (lookup_user == next_user);

    logic       next_full;
    logic [7:0] next_cfn;
    logic [8:0] next_value;

    // Written as a decoded select, which synthesizes to about 9,000 um2
    // less than an indexed read of the entry arrays.
    always_comb begin
        next_full = 1'b0;
        next_cfn = '0;
        next_value = '0;
        for (int u = 0; u < 64; u++) begin
            if (next_user == 6'(u)) begin
                next_full = full[u];
                next_cfn = cfn[u];
                next_value = value[u];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_full <= 1'b0;
            lookup_cfn <= '0;
            lookup_value <= '0;
        end else begin
            lookup_full <= next_written || (next_full && !next_cleared);
            lookup_cfn <= next_written ? port_cfn : next_cfn;
            lookup_value <= next_written ? port_value : next_value;
        end
    end

endmodule
