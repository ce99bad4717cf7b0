// Self-checking top-level testbench of drm_top.

// A case may ask for the scheduler's cycle counter to be moved on (stimulus kind 05), so that a time-out near
// the top of TFCI_TIMEOUT comes due within the case. The bench itself never reaches inside the design, so the
// move is made by tb/scheduler_clock.sv, which only the bench of make counter-cases builds in.
package scheduler_clock;
  int asked = 0;
  int moved = 0;
  logic [31:0] cycles = '0;
endpackage

module drm_tb;

  // LIMITS
  localparam int StimDepth = 131072;
  localparam int ExpectDepth = 131072;
  localparam int ListDepth = 4096;
  localparam int PrintLimit = 40;                  // mismatches shown for each case
  localparam longint StallLimit = 70000;           // clk cycles without progress, beyond the reset TFCI_TIMEOUT
  localparam longint CycleLimit = 300000;
  localparam int RingTimeout = 600;                // ring_clk cycles for a response
  localparam int SlowFrameResetCycles = 115;       // 72 to 158 fall between the first and the last take
  localparam longint DrainLimit = 4000;            // clk cycles for the last beats once the counter has moved

  // REGISTER MAP
  localparam logic [15:0] AddrId = 16'h0000;
  localparam logic [15:0] AddrControl = 16'h0001;
  localparam logic [15:0] AddrError = 16'h0002;
  localparam logic [15:0] AddrTfciTimeout = 16'h0003;
  localparam logic [15:0] AddrDropCount = 16'h0004;
  localparam logic [15:0] AddrFrameCount = 16'h0005;
  localparam logic [15:0] AddrRegionReserved = 16'h0008;
  localparam logic [15:0] AddrUnmapped = 16'h000C;   // first of four addresses outside the map
  localparam logic [15:0] AddrLaneMap = 16'h0040;
  localparam logic [15:0] AddrRmparam = 16'h0100;
  localparam logic [15:0] AddrTfcs = 16'h0200;
  localparam logic [31:0] IdValue = 32'h44524D01;
  localparam logic [31:0] IdcodeValue = 32'h0D4A0001;

  // RING STATUS
  localparam logic [2:0] StatusOk = 3'd0;
  localparam logic [2:0] StatusBusy = 3'd1;
  localparam logic [2:0] StatusBadAddress = 3'd2;
  localparam logic [2:0] StatusCoreReset = 3'd3;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IrIdcode = 4'b0001;
  localparam logic [3:0] IrMbistStart = 4'b1000;
  localparam logic [3:0] IrMbistStat = 4'b1001;
  localparam logic [3:0] IrBypass = 4'b1111;
  localparam logic [3:0] IrCapture = 4'b0101;

  // CLOCKS AND RESETS
  real period_ns = 8.51;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic scan_clk = 1'b0;                          // quiet, scan is inserted after synthesis
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic tap_trst_n = 1'b1;

  // SYMBOL INPUT
  logic sym_valid = 1'b0;
  logic sym_ready;
  logic [47:0] sym_data = '0;
  logic [2:0] sym_count = '0;
  logic sym_first = 1'b0;
  logic sym_last = 1'b0;
  logic [5:0] sym_user = '0;
  logic [7:0] sym_cfn = '0;

  // TFCI INPUT
  logic tfci_valid = 1'b0;
  logic [5:0] tfci_user = '0;
  logic [7:0] tfci_cfn = '0;
  logic [9:0] tfci_value = '0;

  // DECODER OUTPUT
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [63:0] dec_data;
  logic [2:0] dec_count;
  logic dec_first;
  logic dec_last;
  logic [5:0] dec_user;
  logic [2:0] dec_trch;
  logic dec_bad;

  // RING
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_first;
  logic [7:0] ring_out_data;

  // TAP AND SCAN
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  drm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_data       (sym_data),
    .sym_count      (sym_count),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .sym_user       (sym_user),
    .sym_cfn        (sym_cfn),
    .tfci_valid     (tfci_valid),
    .tfci_user      (tfci_user),
    .tfci_cfn       (tfci_cfn),
    .tfci_value     (tfci_value),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_count      (dec_count),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_user       (dec_user),
    .dec_trch       (dec_trch),
    .dec_bad        (dec_bad),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .tap_tck        (tap_tck),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .tap_trst_n     (tap_trst_n)
  );

  // BENCH STATE
  string test_name = "";
  string case_name = "";
  int errors = 0;
  int case_errors = 0;
  longint cycle = 0;
  longint last_progress = 0;
  longint ring_cycle = 0;

  // CASE DATA
  logic [47:0] config_words [0:ListDepth-1];
  logic [95:0] stim_words [0:StimDepth-1];
  logic [95:0] expect_words [0:ExpectDepth-1];
  logic [47:0] result_words [0:ListDepth-1];
  int expect_queue [512][$];                       // expect word indices by {user, trch}
  int block_number [512];
  int beat_number = 0;
  int expect_remaining = 0;
  int stim_beats = 0;

  // PLAYER STATE
  bit player_abort = 1'b0;
  bit player_done = 1'b0;
  int sym_taken = 0;
  int phase = 0;
  longint frame_starts [$];                        // phase 1 first-beat handshakes
  longint frame_limit = 0;                         // cycles, 0 leaves the period unchecked
  int split_number = 0;
  longint split_longest = 0;
  longint period_longest = 0;                      // equal and uneven splits together
  longint drain_limit = 0;                         // clk cycles after the stimulus, 0 leaves it to the watchdog

  // MONITOR STATE
  bit monitor_enable = 1'b0;
  bit stall_enable = 1'b0;
  bit stall_low = 1'b0;
  bit output_hold = 1'b0;                          // dec_ready low between stimulus marks 5 and 6
  bit dec_seen = 1'b0;
  int dec_taken = 0;
  bit in_block = 1'b0;
  logic [8:0] block_key = '0;
  bit held = 1'b0;
  logic [78:0] held_beat = '0;

  // RESET CHECK
  int cycles_since_release = 0;

  // RING STATE
  logic [63:0] ring_rx_packets [$];
  longint ring_rx_cycles [$];
  logic [63:0] ring_rx_packet = '0;
  int ring_rx_count = 0;
  longint ring_rx_first_cycle = 0;
  longint ring_tx_first_cycle = 0;                 // ring cycle that samples the last byte 0 sent

  // TAP STATE
  typedef enum int {
    TapReset,
    TapIdle,
    TapSelectDr,
    TapCaptureDr,
    TapShiftDr,
    TapExit1Dr,
    TapPauseDr,
    TapExit2Dr,
    TapUpdateDr,
    TapSelectIr,
    TapCaptureIr,
    TapShiftIr,
    TapExit1Ir,
    TapPauseIr,
    TapExit2Ir,
    TapUpdateIr
  } tap_state_t;

  tap_state_t tap_state = TapReset;
  longint tap_update_cycle = 0;                    // clk cycle of the last Update-DR

  // MBIST WATCH
  bit mbist_watch = 1'b0;
  longint ready_high_cycles [$];

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring and TAP clocks start on phases that no multiple of 8.51 ns meets, so the crossings see drifting alignments.
  initial begin
    #13.3;
    forever begin
      ring_clk = ~ring_clk;
      #20.0;
    end
  end

  initial begin
    #21.7;
    forever begin
      tap_tck = ~tap_tck;
      #25.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // WATCHDOG
  always @(negedge clk) begin
    if (cycle - last_progress > StallLimit) begin
      $display("TIMEOUT no progress for %0d cycles at cycle %0d (test %s, case %s)", StallLimit, cycle, test_name,
               case_name);
      $display("  beats in %0d of %0d, sym_ready %b, stimulus done %b, beats out %0d, expected beats left %0d",
               sym_taken, stim_beats, sym_ready, player_done, dec_taken, expect_remaining);
      if (phase == 1)
        report_frame_cycles();
      report_outstanding();
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (cycle > CycleLimit) begin
      $display("TIMEOUT cycle limit %0d reached (test %s)", CycleLimit, test_name);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ERROR REPORTING
  // Register mismatches are always shown, because they come after the case's beats.
  function automatic void fail(input string message, input bit always_show = 1'b0);
    errors++;
    case_errors++;
    if (case_errors <= PrintLimit || always_show)
      $display("MISMATCH at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int key = 0; key < 512; key++) begin
      if (expect_queue[key].size() > 0 && shown < 16) begin
        $display("  outstanding user %0d trch %0d: %0d beats after block %0d",
                 key[8:3], key[2:0], expect_queue[key].size(), block_number[key]);
        shown++;
      end
    end
  endfunction

  task automatic finish_run();
    if (ring_rx_packets.size() != 0)
      fail($sformatf("%0d ring packets left unclaimed, first %h", ring_rx_packets.size(), ring_rx_packets[0]));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // RESET CHECK
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycles_since_release <= 0;
    else if (cycles_since_release < 4)
      cycles_since_release <= cycles_since_release + 1;
  end

  // While rst_n is low and in the first full cycle after its release, no transfer may be offered.
  always @(negedge clk) begin
    if (!rst_n || cycles_since_release < 2) begin
      if (sym_ready !== 1'b0)
        fail($sformatf("sym_ready is %b during core reset or the first cycle after it", sym_ready));
      if (dec_valid !== 1'b0)
        fail($sformatf("dec_valid is %b during core reset or the first cycle after it", dec_valid));
    end
  end

  // MBIST sym_ready watch
  always @(negedge clk) begin
    if (mbist_watch && sym_ready)
      ready_high_cycles.push_back(cycle);
  end

  // DECODER MONITOR
  function automatic logic [63:0] count_mask(input logic [2:0] count);
    logic [63:0] mask;
    int values;
    values = (count == 3'd0) ? 8 : int'(count);
    mask = '0;
    for (int k = 0; k < 8; k++) begin
      if (k < values)
        mask[8*k +: 8] = 8'hFF;
    end
    return mask;
  endfunction

  task automatic check_beat();
    logic [8:0] key;
    logic [95:0] expected;
    logic [63:0] mask;
    int index;
    string where;

    key = {dec_user, dec_trch};
    if (dec_first)
      beat_number = 0;
    where = $sformatf("case %s user %0d trch %0d block %0d beat %0d", case_name, dec_user, dec_trch,
                      block_number[key], beat_number);

    // block framing
    if (!in_block && !dec_first)
      fail($sformatf("%s: beat without dec_first outside a block", where));
    if (in_block && dec_first)
      fail($sformatf("%s: dec_first inside the block of user %0d trch %0d", where, block_key[8:3], block_key[2:0]));
    if (in_block && !dec_first && key != block_key)
      fail($sformatf("%s: beat interleaved into the block of user %0d trch %0d", where, block_key[8:3], block_key[2:0]));
    in_block = !dec_last;
    block_key = key;

    // expected beat
    if (expect_queue[key].size() == 0) begin
      fail($sformatf("%s: unexpected beat, data %h count %0d first %b last %b bad %b", where, dec_data, dec_count,
                     dec_first, dec_last, dec_bad));
    end else begin
      index = expect_queue[key].pop_front();
      expect_remaining--;
      expected = expect_words[index];
      mask = count_mask(expected[87:85]);
      if (dec_count !== expected[87:85])
        fail($sformatf("%s: count expected %0d got %0d", where, expected[87:85], dec_count));
      if (dec_first !== expected[84] || dec_last !== expected[83])
        fail($sformatf("%s: first/last expected %b%b got %b%b", where, expected[84], expected[83], dec_first, dec_last));
      if (dec_bad !== expected[73])
        fail($sformatf("%s: bad expected %b got %b", where, expected[73], dec_bad));
      if ((dec_data & mask) !== (expected[63:0] & mask))
        fail($sformatf("%s: data expected %h got %h (mask %h)", where, expected[63:0] & mask, dec_data & mask, mask));
    end

    beat_number++;
    if (dec_last) begin
      block_number[key]++;
      beat_number = 0;
    end
  endtask

  always @(negedge clk) begin
    dec_ready = !(stall_enable && stall_low) && !output_hold;

    if (!rst_n) begin
      in_block = 1'b0;
      held = 1'b0;
    end else begin
      // stable while stalled
      if (held) begin
        if (dec_valid !== 1'b1)
          fail("dec_valid fell while dec_ready was low");
        else if ({dec_data, dec_count, dec_first, dec_last, dec_user, dec_trch, dec_bad} !== held_beat)
          fail($sformatf("dec_ outputs changed while stalled: %h to %h", held_beat,
                         {dec_data, dec_count, dec_first, dec_last, dec_user, dec_trch, dec_bad}));
      end

      if (dec_valid === 1'b1)
        dec_seen = 1'b1;
      if (dec_valid === 1'b1 && dec_ready) begin
        progress();
        dec_taken++;
        if (monitor_enable)
          check_beat();
        else
          fail($sformatf("dec_ beat while no traffic is expected: user %0d trch %0d", dec_user, dec_trch));
      end

      held = (dec_valid === 1'b1) && !dec_ready;
      held_beat = {dec_data, dec_count, dec_first, dec_last, dec_user, dec_trch, dec_bad};
    end
  end

  // STALL PATTERN
  task automatic run_stall_pattern(input int periods);
    int low_cycles;
    int high_cycles;

    wait (dec_seen);
    for (int p = 0; p < periods; p++) begin
      low_cycles = 1000 + int'($urandom_range(1000));
      high_cycles = 20 + int'($urandom_range(200));
      stall_low = 1'b1;
      repeat (low_cycles) begin
        @(negedge clk);
        progress();
      end
      stall_low = 1'b0;
      repeat (high_cycles) @(negedge clk);
    end
  endtask

  // CASE LOADING
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    logic [7:0] kind;
    bit ended;

    case_name = name;
    case_errors = 0;
    drain_limit = 0;
    dec_taken = 0;
    sym_taken = 0;
    player_done = 1'b0;
    folder = {"tests/cases/", name, "/"};
    foreach (stim_words[i])
      stim_words[i] = '0;
    foreach (expect_words[i])
      expect_words[i] = '0;
    foreach (config_words[i])
      config_words[i] = '0;
    foreach (result_words[i])
      result_words[i] = '0;
    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "stim.hex"}) ||
        !file_exists({folder, "expect.hex"}) || !file_exists({folder, "result.hex"})) begin
      $display("case %s is missing a file under %s", name, folder);
      $display("BENCH FAIL missing case %s", name);
      $finish;
    end
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "stim.hex"}, stim_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    $readmemh({folder, "result.hex"}, result_words);

    // stimulus size
    stim_beats = 0;
    ended = 1'b0;
    for (int i = 0; i < StimDepth && !ended; i++) begin
      kind = stim_words[i][95:88];
      if (kind == 8'hFF)
        ended = 1'b1;
      else if (kind == 8'h01)
        stim_beats++;
    end
    if (!ended)
      fail($sformatf("case %s: stim.hex has no end mark", name));

    build_expectation();
    $display("case %s: %0d input beats, %0d expected output beats", name, stim_beats, expect_remaining);
  endtask

  // EXPECTED BEATS BY CHANNEL
  task automatic build_expectation();
    logic [7:0] kind;
    logic [8:0] key;
    bit ended;

    for (int k = 0; k < 512; k++) begin
      expect_queue[k].delete();
      block_number[k] = 0;
    end
    expect_remaining = 0;
    ended = 1'b0;
    for (int i = 0; i < ExpectDepth && !ended; i++) begin
      kind = expect_words[i][95:88];
      if (kind == 8'hFF) begin
        ended = 1'b1;
      end else if (kind == 8'h01) begin
        key = {expect_words[i][82:77], expect_words[i][76:74]};
        expect_queue[key].push_back(i);
        expect_remaining++;
      end else begin
        fail($sformatf("case %s: expect.hex word %0d has kind %h", case_name, i, kind));
      end
    end
    if (!ended)
      fail($sformatf("case %s: expect.hex has no end mark", case_name));
  endtask

  // RING HOST
  // Bytes are driven on the falling edge of ring_clk and sampled there too, half a cycle from the station's edge.
  task automatic ring_drive_packet(input logic [63:0] packet);
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_first = (i == 0);
      ring_in_data = packet[63 - 8*i -: 8];
      if (i == 0)
        ring_tx_first_cycle = ring_cycle + 1;
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_first = 1'b0;
      ring_in_data = 8'h5A;
    end
  endtask

  task automatic ring_wait_packet(output logic [63:0] packet, output bit timed_out);
    int waited;
    waited = 0;
    packet = '0;
    timed_out = 1'b0;
    while (ring_rx_packets.size() == 0 && waited < RingTimeout) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx_packets.size() == 0) begin
      timed_out = 1'b1;
    end else begin
      packet = ring_rx_packets.pop_front();
      void'(ring_rx_cycles.pop_front());
      progress();
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [2:0] status, output logic [31:0] read_data);
    logic [63:0] response;
    bit timed_out;

    ring_drive_packet({8'h00, 7'b0, write, address, data});
    ring_idle(1);
    ring_wait_packet(response, timed_out);
    status = 3'd7;                                  // no response
    read_data = '0;
    if (timed_out) begin
      fail($sformatf("ring %s of %h: no response", write ? "write" : "read", address));
    end else if (response[55] !== 1'b1 || response[47:32] !== address) begin
      fail($sformatf("ring %s of %h: answered by packet %h", write ? "write" : "read", address, response));
    end else begin
      status = response[54:52];
      read_data = response[31:0];
      if (write && status == StatusOk && read_data !== data)
        fail($sformatf("ring write of %h: response data %h, written %h", address, read_data, data));
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [2:0] status;
    logic [31:0] read_data;
    ring_access(1'b1, address, data, status, read_data);
    if (status != StatusOk)
      fail($sformatf("ring write of %h = %h: status %0d", address, data, status));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] read_data);
    logic [2:0] status;
    ring_access(1'b0, address, '0, status, read_data);
    if (status != StatusOk)
      fail($sformatf("ring read of %h: status %0d", address, status));
  endtask

  task automatic ring_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] read_data;
    ring_read(address, read_data);
    if ((read_data & mask) !== (expected & mask))
      fail($sformatf("register %h: expected %h got %h (mask %h)", address, expected & mask, read_data & mask, mask));
  endtask

  // RING RECEIVER
  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
      ring_rx_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_out_first) begin
        if (ring_rx_count != 0)
          fail($sformatf("ring_out packet cut after %0d bytes", ring_rx_count));
        ring_rx_count = 0;
        ring_rx_first_cycle = ring_cycle;
      end else if (ring_rx_count == 0) begin
        fail("ring_out byte without ring_out_first");
      end
      ring_rx_packet[63 - 8*ring_rx_count -: 8] = ring_out_data;
      ring_rx_count++;
      if (ring_rx_count == 8) begin
        ring_rx_packets.push_back(ring_rx_packet);
        ring_rx_cycles.push_back(ring_rx_first_cycle);
        ring_rx_count = 0;
      end
    end else if (ring_rx_count != 0) begin
      fail($sformatf("ring_out gap after %0d bytes of a packet", ring_rx_count));
      ring_rx_count = 0;
    end
  end

  // TAP DRIVER
  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TapReset:     return tms ? TapReset : TapIdle;
      TapIdle:      return tms ? TapSelectDr : TapIdle;
      TapSelectDr:  return tms ? TapSelectIr : TapCaptureDr;
      TapCaptureDr: return tms ? TapExit1Dr : TapShiftDr;
      TapShiftDr:   return tms ? TapExit1Dr : TapShiftDr;
      TapExit1Dr:   return tms ? TapUpdateDr : TapPauseDr;
      TapPauseDr:   return tms ? TapExit2Dr : TapPauseDr;
      TapExit2Dr:   return tms ? TapUpdateDr : TapShiftDr;
      TapUpdateDr:  return tms ? TapSelectDr : TapIdle;
      TapSelectIr:  return tms ? TapReset : TapCaptureIr;
      TapCaptureIr: return tms ? TapExit1Ir : TapShiftIr;
      TapShiftIr:   return tms ? TapExit1Ir : TapShiftIr;
      TapExit1Ir:   return tms ? TapUpdateIr : TapPauseIr;
      TapPauseIr:   return tms ? TapExit2Ir : TapPauseIr;
      TapExit2Ir:   return tms ? TapUpdateIr : TapShiftIr;
      default:      return tms ? TapSelectDr : TapIdle;
    endcase
  endfunction

  // TDO is sampled on the rising edge, after the falling edge on which the TAP moved it.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    if (tap_state != TapShiftDr && tap_state != TapShiftIr && tap_tdo !== 1'b0)
      fail($sformatf("tap_tdo is %b outside Shift-IR and Shift-DR (state %s)", tap_tdo, tap_state.name()));
    tap_state = tap_next(tap_state, tms);
    if (tap_state == TapUpdateDr)
      tap_update_cycle = cycle;
  endtask

  task automatic tap_go_idle();
    logic tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Pause-IR and Pause-DR are entered after pause_after bits (none for 0) and held for a few TCK cycles.
  task automatic tap_pause();
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b1, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, input int pause_after = 0);
    logic tdo;
    logic [3:0] captured;

    if (tap_state != TapIdle)
      fail($sformatf("IR shift started in state %s", tap_state.name()));
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i + 1 == pause_after, instruction[i], tdo);
      captured[i] = tdo;
      if (i + 1 == pause_after && i != 3)
        tap_pause();
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== IrCapture)
      fail($sformatf("IR capture expected %b got %b", IrCapture, captured));
    progress();
  endtask

  task automatic tap_shift_dr(input int width, input logic [63:0] data_in, output logic [63:0] captured,
                             input int pause_after = 0);
    logic tdo;

    captured = '0;
    if (tap_state != TapIdle)
      fail($sformatf("DR shift started in state %s", tap_state.name()));
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1 || i + 1 == pause_after, data_in[i], tdo);
      captured[i] = tdo;
      if (i + 1 == pause_after && i != width - 1)
        tap_pause();
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    progress();
  endtask

  task automatic tap_check_idcode(input int pause_after = 0);
    logic [63:0] captured;
    tap_shift_dr(32, 64'h0, captured, pause_after);
    if (captured[31:0] !== IdcodeValue)
      fail($sformatf("IDCODE expected %h got %h", IdcodeValue, captured[31:0]));
  endtask

  task automatic tap_check_bypass();
    logic [63:0] captured;
    logic [15:0] pattern;

    pattern = 16'hB38D;
    tap_shift_ir(IrBypass);
    tap_shift_dr(17, {47'b0, 1'b0, pattern}, captured);
    if (captured[16:0] !== {pattern, 1'b0})
      fail($sformatf("BYPASS expected %h got %h", {pattern, 1'b0}, captured[16:0]));
  endtask

  // An IR scan that goes from Capture-IR straight to Exit1-IR updates the captured 0101, which selects BYPASS. A
  // DR scan that skips Shift-DR leaves IDCODE as it was.
  task automatic tap_check_unshifted();
    logic tdo;
    logic [63:0] captured;
    logic [15:0] pattern;

    pattern = 16'h5C3A;
    tap_shift_ir(IrIdcode);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shift_dr(17, {47'b0, 1'b0, pattern}, captured);
    if (captured[16:0] !== {pattern, 1'b0})
      fail($sformatf("after an IR scan without shift: expected bypass %h got %h", {pattern, 1'b0}, captured[16:0]));

    tap_shift_ir(IrIdcode);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_check_idcode();
  endtask

  // MBIST THROUGH THE TAP
  task automatic mbist_start(input int pause_after = 0);
    logic [63:0] captured;
    tap_shift_ir(IrMbistStart, pause_after);
    tap_shift_dr(1, 64'h1, captured);
  endtask

  task automatic mbist_read_status(output logic [31:0] status_word, input int pause_after = 0);
    logic [63:0] captured;
    tap_shift_dr(32, 64'h0, captured, pause_after);
    status_word = captured[31:0];
  endtask

  task automatic mbist_wait_done(output logic [31:0] status_word);
    int polls;
    polls = 0;
    tap_shift_ir(IrMbistStat, 3);
    mbist_read_status(status_word, 19);
    while (!status_word[18] && polls < 200) begin
      mbist_read_status(status_word, 19);
      polls++;
    end
    if (!status_word[18])
      fail($sformatf("MBIST not done after %0d polls, status %h", polls, status_word));
  endtask

  // RESETS
  // The resets start high and fall shortly after time zero, so every asynchronous reset sees an edge.
  task automatic release_all_resets();
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    tap_state = TapReset;
    repeat (8) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // The core reset is asserted between clock edges, as an outside reset would be.
  task automatic core_reset_pulse();
    @(negedge clk);
    #1.7;
    rst_n = 1'b0;
    monitor_enable = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // CONFIGURATION
  task automatic configure();
    int count;
    count = 0;
    for (int i = 0; i < ListDepth; i++) begin
      if (config_words[i][47:32] == 16'hFFFF)
        break;
      ring_write(config_words[i][47:32], config_words[i][31:0]);
      count++;
    end
    $display("case %s: %0d register writes at cycle %0d", case_name, count, cycle);
  endtask

  task automatic check_results();
    logic [31:0] read_data;
    for (int i = 0; i < ListDepth; i++) begin
      if (result_words[i][47:32] == 16'hFFFF)
        break;
      ring_read(result_words[i][47:32], read_data);
      if (read_data !== result_words[i][31:0])
        fail($sformatf("case %s: register %h expected %h got %h", case_name, result_words[i][47:32],
                       result_words[i][31:0], read_data), 1'b1);
    end
  endtask

  // SYMBOL AND TFCI DRIVERS
  task automatic advance();
    @(negedge clk);
    tfci_valid = 1'b0;
    tfci_user = 6'($urandom);
    tfci_cfn = 8'($urandom);
    tfci_value = 10'($urandom);
  endtask

  // Idle cycles carry junk on the sideband, since a beat without sym_valid must be ignored.
  task automatic idle_cycle();
    sym_valid = 1'b0;
    sym_data = 48'({$urandom, $urandom});
    sym_first = 1'($urandom);
    sym_last = 1'($urandom);
    sym_user = 6'($urandom);
    sym_cfn = 8'($urandom);
    sym_count = 3'($urandom);
    advance();
  endtask

  task automatic drive_beat(input logic [2:0] count, input logic first, input logic last, input logic [5:0] user,
                            input logic [7:0] cfn, input logic [47:0] data);
    sym_valid = 1'b1;
    sym_count = count;
    sym_first = first;
    sym_last = last;
    sym_user = user;
    sym_cfn = cfn;
    sym_data = data;
    while (!sym_ready && !player_abort)
      advance();
    if (!player_abort) begin
      advance();
      sym_taken++;
      progress();
      if (first && phase == 1)
        frame_starts.push_back(cycle);
    end
  endtask

  task automatic drive_tfci(input logic [5:0] user, input logic [7:0] cfn, input logic [9:0] value);
    if (tfci_valid)
      idle_cycle();
    tfci_valid = 1'b1;
    tfci_user = user;
    tfci_cfn = cfn;
    tfci_value = value;
  endtask

  task automatic finish_inputs();
    if (tfci_valid)
      idle_cycle();
    sym_valid = 1'b0;
  endtask

  task automatic play_stimulus();
    logic [95:0] word;
    logic [7:0] kind;
    bit ended;

    player_done = 1'b0;
    phase = 0;
    ended = 1'b0;
    // Configuration ends on a ring or clk edge; beats are driven from a falling edge.
    @(negedge clk);
    for (int i = 0; i < StimDepth && !ended && !player_abort; i++) begin
      word = stim_words[i];
      kind = word[95:88];
      case (kind)
        8'h01: drive_beat(word[87:85], word[84], word[83], word[82:77], word[76:69], word[47:0]);
        8'h02: drive_tfci(word[82:77], word[76:69], word[9:0]);
        8'h03: begin
          for (int c = 0; c < int'(word[31:0]) && !player_abort; c++) begin
            idle_cycle();
            progress();
          end
        end
        8'h04: phase_mark(word[7:0]);
        8'h05: advance_scheduler_clock(word[31:0]);
        8'hFF: ended = 1'b1;
        default: begin
          fail($sformatf("case %s: stim.hex word %0d has kind %h", case_name, i, kind));
          ended = 1'b1;
        end
      endcase
    end
    finish_inputs();
    if (phase == 1)
      report_frame_cycles();
    player_done = 1'b1;
  endtask

  // Every frame still waiting is due soon after the counter has moved, so the wait for the case's last beats is
  // bounded, and a frame that is never dropped shows as a miss of its case rather than as the watchdog.
  task automatic advance_scheduler_clock(input logic [31:0] cycles);
    scheduler_clock::cycles = cycles;
    scheduler_clock::asked++;
    idle_cycle();
    idle_cycle();
    if (scheduler_clock::moved != scheduler_clock::asked)
      fail($sformatf("case %s moves the scheduler's cycle counter, which this build of the bench cannot do",
                     case_name), 1'b1);
    drain_limit = DrainLimit;
  endtask

  // frame of random symbols
  task automatic send_frame(input logic [5:0] user, input logic [7:0] cfn, input int length);
    int left;
    int count;
    left = length;
    @(negedge clk);
    while (left > 0) begin
      count = (left > 8) ? 8 : left;
      drive_beat(3'(count), left == length, left == count, user, cfn, 48'({$urandom, $urandom}));
      left -= count;
    end
    finish_inputs();
  endtask

  // CASE RUNS
  task automatic wait_for_expected();
    longint drained;
    drained = 0;
    while (expect_remaining > 0 && !(drain_limit > 0 && drained > drain_limit)) begin
      @(negedge clk);
      if (player_done)
        drained++;
    end
  endtask

  // quiet stretch after the last beat
  task automatic settle();
    repeat (400) @(negedge clk);
    if (expect_remaining != 0) begin
      fail($sformatf("case %s: %0d expected beats did not leave", case_name, expect_remaining));
      report_outstanding();
    end
  endtask

  task automatic play_and_check();
    monitor_enable = 1'b1;
    player_abort = 1'b0;
    player_done = 1'b0;
    fork
      play_stimulus();
      wait_for_expected();
    join
    settle();
    check_results();
    $display("case %s: done at cycle %0d, %0d beats in, %0d beats out, %0d errors", case_name, cycle, sym_taken,
             dec_taken, case_errors);
  endtask

  task automatic run_case(input string name);
    output_hold = 1'b0;
    load_case(name);
    core_reset_pulse();
    configure();
    play_and_check();
  endtask

  // WORKLOAD
  // The first three periods are left out while the pipeline fills.
  function automatic longint longest_frame_period();
    longint longest;
    int first_counted;

    longest = 0;
    first_counted = (frame_starts.size() >= 4) ? 3 : 1;
    for (int i = first_counted; i < frame_starts.size(); i++) begin
      if (frame_starts[i] - frame_starts[i-1] > longest)
        longest = frame_starts[i] - frame_starts[i-1];
    end
    return longest;
  endfunction

  task automatic report_frame_cycles();
    if (frame_starts.size() < 2)
      $display("NOTE phase 1 has %0d frames, no frame period measured", frame_starts.size());
    else
      $display("FIGURE frame_cycles %0d", longest_frame_period());
  endtask

  // Each stretch of phase 1 is one split of the frame, judged on its own. The workload case has the
  // equal split, and every other case numbers its uneven splits on from the last one.
  task automatic check_frame_period();
    longint longest;
    string name;
    bit equal;

    equal = (case_name == "workload");
    name = equal ? "frame_cycles_equal" : $sformatf("frame_cycles_split%0d", split_number);
    longest = longest_frame_period();
    if (frame_starts.size() < 4) begin
      fail($sformatf("case %s: %s has %0d frames, too few to measure with the pipeline full", case_name, name,
                     frame_starts.size()));
    end else begin
      $display("FIGURE %s %0d", name, longest);
      if (longest > frame_limit)
        fail($sformatf("case %s: %s is %0d cycles, limit %0d", case_name, name, longest, frame_limit));
      if (!equal && longest > split_longest)
        split_longest = longest;
      if (longest > period_longest)
        period_longest = longest;
    end
    if (!equal)
      split_number++;
  endtask

  // Figures are printed at their phase marks, so a run that fails later still shows them.
  task automatic phase_mark(input logic [7:0] number);
    if (number == 8'd5 || number == 8'd6) begin
      output_hold = (number == 8'd5);
    end else begin
      if (phase == 1 && number != 8'd1) begin
        if (frame_limit > 0)
          check_frame_period();
        else
          report_frame_cycles();
      end
      if (number == 8'd1)
        frame_starts.delete();
      phase = int'(number);
      if (number == 8'd3)
        $display("FIGURE full_load_start_ns %0d", $rtoi($realtime));
      if (number == 8'd4)
        $display("FIGURE full_load_end_ns %0d", $rtoi($realtime));
    end
  endtask

  // FRAME PERIOD
  // Every split has eight unpunctured segments, so each one is held to 2,400/P + 80 cycles at P = 4, and
  // frame_cycles is the worst of them all.
  task automatic run_workload();
    frame_limit = 2400 / 4 + 80;
    run_case(case_name);
    run_case("uneven_segments");
    run_case("alternating_splits");
    if (split_number == 0)
      fail("no uneven split was measured");
    else
      $display("FIGURE uneven_frame_cycles %0d", split_longest);
    if (period_longest == 0)
      fail("no frame period was measured");
    else
      $display("FIGURE frame_cycles %0d", period_longest);
  endtask

  // STALLS
  task automatic run_stalls();
    load_case(case_name);
    core_reset_pulse();
    configure();
    stall_enable = 1'b1;
    fork
      run_stall_pattern(12);
    join_none
    play_and_check();
  endtask

  // RESETS
  task automatic wait_mid_traffic();
    wait (sym_taken >= stim_beats / 2 || player_done);
    if (player_done)
      $display("NOTE the stimulus ended before the reset point");
  endtask

  // core reset in mid-traffic
  task automatic inject_core_reset();
    logic [95:0] first_tfci;
    logic [95:0] first_beat;

    first_tfci = '0;
    first_beat = '0;
    for (int i = 0; i < StimDepth; i++) begin
      if (stim_words[i][95:88] == 8'h02 && first_tfci == '0)
        first_tfci = stim_words[i];
      if (stim_words[i][95:88] == 8'h01 && first_beat == '0)
        first_beat = stim_words[i];
      if (stim_words[i][95:88] == 8'hFF)
        break;
    end

    wait_mid_traffic();
    @(negedge clk);
    #2.3;
    rst_n = 1'b0;
    player_abort = 1'b1;
    monitor_enable = 1'b0;
    $display("rst_n asserted at cycle %0d after %0d beats in, %0d out", cycle, sym_taken, dec_taken);
    wait (player_done);
    @(negedge clk);

    // offer a beat and a TFCI of an out-of-range value
    sym_valid = 1'b1;
    sym_count = first_beat[87:85];
    sym_first = 1'b1;
    sym_last = first_beat[83];
    sym_user = first_beat[82:77];
    sym_cfn = first_beat[76:69];
    sym_data = first_beat[47:0];
    tfci_valid = 1'b1;
    tfci_user = first_tfci[82:77];
    tfci_cfn = first_tfci[76:69];
    tfci_value = 10'h3FF;
    repeat (9) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    sym_valid = 1'b0;
    tfci_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic resets_core();
    load_case(case_name);
    core_reset_pulse();
    configure();
    monitor_enable = 1'b1;
    player_abort = 1'b0;
    fork
      play_stimulus();
      inject_core_reset();
    join

    // reconfigure and replay
    $display("replaying case %s after rst_n", case_name);
    build_expectation();
    player_abort = 1'b0;
    sym_taken = 0;
    dec_taken = 0;
    configure();
    play_and_check();
  endtask

  // ring reset in mid-packet
  task automatic inject_ring_reset();
    logic [63:0] response;
    logic [2:0] status;
    logic [31:0] read_data;
    bit timed_out;

    while (!(sym_taken >= stim_beats / 2 || player_done)) begin
      ring_access(1'b0, AddrId, '0, status, read_data);
      if (status != StatusOk || read_data !== IdValue)
        fail($sformatf("ring read of ID before the ring reset: status %0d data %h", status, read_data));
    end

    // a complete request that is crossing when the reset comes, then a packet cut by it
    ring_drive_packet({8'h00, 8'h00, AddrId, 32'h0});
    for (int i = 0; i < 8; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_first = (i == 0);
      ring_in_data = (i == 1) ? 8'h01 : 8'(i);
      if (i == 4) begin
        #7.1;
        ring_rst_n = 1'b0;
        $display("ring_rst_n asserted at cycle %0d after %0d beats in, %0d out", cycle, sym_taken, dec_taken);
      end
    end
    ring_drive_packet({8'h00, 8'h00, AddrId, 32'h0});
    ring_idle(3);
    ring_rx_packets.delete();
    ring_rx_cycles.delete();
    ring_rst_n = 1'b1;
    ring_drive_packet({8'h00, 8'h00, AddrId, 32'h0});
    ring_idle(1);
    ring_wait_packet(response, timed_out);
    if (timed_out)
      fail("request in the first ring cycle after ring reset: no response");
    else if (response[55] !== 1'b1 || response[47:32] !== AddrId || response[54:52] !== StatusOk ||
             response[31:0] !== IdValue)
      fail($sformatf("request in the first ring cycle after ring reset: response %h", response));
    ring_idle(40);
    if (ring_rx_packets.size() != 0)
      fail($sformatf("ring packet after the ring reset that no request asked for: %h", ring_rx_packets[0]));
    ring_rx_packets.delete();
    ring_rx_cycles.delete();
  endtask

  task automatic resets_ring();
    load_case(case_name);
    core_reset_pulse();
    configure();
    monitor_enable = 1'b1;
    player_abort = 1'b0;
    fork
      play_stimulus();
      wait_for_expected();
      inject_ring_reset();
    join
    settle();
    check_results();
  endtask

  // TAP reset in mid-shift
  task automatic tap_enter_bypass_shift();
    logic tdo;
    tap_go_idle();
    tap_check_idcode();
    tap_shift_ir(IrBypass);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic inject_tap_reset();
    logic tdo;
    logic [63:0] captured;

    while (!(sym_taken >= stim_beats / 2 || player_done))
      tap_step(1'b0, 1'($urandom), tdo);
    if (tap_state != TapShiftDr)
      fail($sformatf("TAP left Shift-DR before its reset (state %s)", tap_state.name()));
    @(negedge tap_tck);
    #11.0;
    tap_trst_n = 1'b0;
    tap_state = TapReset;
    $display("tap_trst_n asserted at cycle %0d after %0d beats in, %0d out", cycle, sym_taken, dec_taken);
    for (int i = 0; i < 4; i++) begin
      tap_step(1'($urandom), 1'($urandom), tdo);
      tap_state = TapReset;
    end
    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_tms = 1'b0;
    for (int i = 0; i < 3; i++)
      tap_step(1'b0, 1'b0, tdo);
    tap_shift_dr(32, 64'h0, captured);
    if (captured[31:0] !== IdcodeValue)
      fail($sformatf("after tap_trst_n the data register is %h, not IDCODE", captured[31:0]));
  endtask

  task automatic resets_tap();
    load_case(case_name);
    core_reset_pulse();
    configure();
    tap_enter_bypass_shift();
    monitor_enable = 1'b1;
    player_abort = 1'b0;
    fork
      play_stimulus();
      wait_for_expected();
      inject_tap_reset();
    join
    settle();
    check_results();
  endtask

  // User 1 on lane 1 has four physical channels and one 20 ms channel of N = 4 in region 5 from word 40, so a
  // frame is one symbol on each physical channel. The deinterleaver reads 30 columns for each of them, and the
  // dematcher places one position about every 30 cycles.
  task automatic slow_frame_program();
    ring_write(AddrTfcs + 16'd40, 32'd4);
    ring_write(AddrTfcs + 16'd41, 32'd0);
    ring_write(AddrRmparam + 16'd120, (32'd40 << 9) | (32'd5 << 4) | 32'd1);
    ring_write(AddrRmparam + 16'd1, (32'd120 << 23) | (32'd1 << 10) | (32'd20 << 2) | 32'd3);
    ring_write(AddrLaneMap + 16'd1, 32'h5);
    ring_write(AddrControl, 32'h1);
  endtask

  task automatic send_slow_frame(input int cfn, input logic [23:0] symbols);
    drive_tfci(6'd1, 8'(cfn), 10'd0);
    idle_cycle();
    drive_beat(3'd4, 1'b1, 1'b1, 6'd1, 8'(cfn), {24'd0, symbols});
    finish_inputs();
  endtask

  // A core reset between the first and the last position of a frame must find the first value in the TTI
  // buffer, because every value is written within eight cycles of its last symbol's take. The next frame
  // closes the TTI alone, so its bad block shows column 0 as the reset left it. Only the first value of the
  // interrupted frame differs from the TTI before, so the other rows do not depend on the reset's cycle.
  task automatic resets_written_values();
    logic [5:0] new_first;
    logic [5:0] column0 [4];
    logic [5:0] column1 [4];
    logic [5:0] closing [4];
    logic [63:0] data;
    string saved_case;

    new_first = 6'h15;
    column0 = '{6'h2B, 6'h07, 6'h31, 6'h1C};
    column1 = '{6'h3A, 6'h02, 6'h25, 6'h0E};
    closing = '{6'h11, 6'h3D, 6'h08, 6'h29};
    saved_case = case_name;
    case_name = "resets_written_values";
    core_reset_pulse();
    slow_frame_program();

    // a good TTI gives column 0 its old values
    clear_expected();
    for (int r = 0; r < 4; r++) begin
      data[16*r +: 8] = symbol_value(column0[r]);
      data[16*r + 8 +: 8] = symbol_value(column1[r]);
    end
    expect_single_beat(1, 0, 3'd0, 1'b0, data);
    monitor_enable = 1'b1;
    @(negedge clk);
    send_slow_frame(0, {column0[3], column0[2], column0[1], column0[0]});
    repeat (200) @(negedge clk);
    send_slow_frame(1, {column1[3], column1[2], column1[1], column1[0]});
    wait_for_expected();
    settle();

    // the next TTI's first frame, cut by the reset
    send_slow_frame(2, {column0[3], column0[2], column0[1], new_first});
    repeat (SlowFrameResetCycles) @(negedge clk);
    core_reset_pulse();
    slow_frame_program();

    clear_expected();
    for (int r = 0; r < 4; r++) begin
      data[16*r +: 8] = symbol_value((r == 0) ? new_first : column0[r]);
      data[16*r + 8 +: 8] = symbol_value(closing[r]);
    end
    expect_single_beat(1, 0, 3'd0, 1'b1, data);
    monitor_enable = 1'b1;
    @(negedge clk);
    send_slow_frame(3, {closing[3], closing[2], closing[1], closing[0]});
    wait_for_expected();
    settle();
    monitor_enable = 1'b0;
    case_name = saved_case;
  endtask

  // A core reset that comes while an MBIST start is crossing into the core, and lasts beyond the start pulse,
  // cancels the start. The tables then answer at once and keep their contents.
  task automatic resets_mbist_start();
    logic [31:0] read_data;
    logic [2:0] status;
    realtime pulse_end;

    ring_write(AddrRmparam + 16'd254, pattern_of(AddrRmparam + 16'd254));
    tap_go_idle();
    mbist_start();
    repeat (2) @(negedge clk);
    #1.9;
    rst_n = 1'b0;
    monitor_enable = 1'b0;
    $display("rst_n asserted at cycle %0d, %0d cycles after the MBIST start's Update-DR", cycle,
             cycle - tap_update_cycle);
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    ring_access(1'b0, AddrRmparam + 16'd254, '0, status, read_data);
    if (status != StatusOk || read_data !== pattern_of(AddrRmparam + 16'd254))
      fail($sformatf("RMPARAM read after a core reset across an MBIST start: status %0d data %h", status,
                     read_data));
    repeat (6000) @(negedge clk);
    ring_expect(AddrRmparam + 16'd254, pattern_of(AddrRmparam + 16'd254), 32'hFFFFFFFF);

    // A start pulse that ends in the last clk cycle of the core's reset is lost with it. The core leaves reset
    // at the second rising clk edge after rst_n rises, so rst_n is released on the first falling edge that lies
    // less than two and a half clk periods before the pulse's end, one tap_tck cycle after its start.
    @(negedge clk);
    #1.9;
    rst_n = 1'b0;
    mbist_start();
    pulse_end = $realtime + 50.0;
    while ($realtime < pulse_end - 2.5 * period_ns)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    ring_access(1'b0, AddrRmparam + 16'd254, '0, status, read_data);
    if (status != StatusOk || read_data !== pattern_of(AddrRmparam + 16'd254))
      fail($sformatf("RMPARAM read after a start that ended in the core's reset: status %0d data %h", status,
                     read_data));
    repeat (6000) @(negedge clk);
    ring_expect(AddrRmparam + 16'd254, pattern_of(AddrRmparam + 16'd254), 32'hFFFFFFFF);
  endtask

  task automatic run_resets();
    resets_core();
    resets_ring();
    resets_tap();
    resets_written_values();
    resets_mbist_start();
  endtask

  // RING
  function automatic logic [31:0] pattern_of(input logic [15:0] address);
    return (32'h9E3779B9 * (32'(address) + 32'd1)) ^ 32'h5AC3_0F96;
  endfunction

  task automatic ring_registers();
    logic [31:0] read_data;
    logic [2:0] status;
    logic [15:0] walk [$];

    // reset values
    ring_expect(AddrId, IdValue, 32'hFFFFFFFF);
    ring_expect(AddrControl, 32'h0, 32'h1);
    ring_expect(AddrError, 32'h0, 32'hFF);
    ring_expect(AddrTfciTimeout, 32'h00FFFF, 32'hFFFFFF);
    ring_expect(AddrDropCount, 32'h0, 32'hFFFF);
    ring_expect(AddrFrameCount, 32'h0, 32'hFFFF);
    for (int lane = 0; lane < 4; lane++) begin
      ring_expect(AddrRegionReserved + 16'(lane), 32'h0, 32'hFFFFFFFF);
      ring_access(1'b0, AddrUnmapped + 16'(lane), 32'h0, status, read_data);
      if (status != 3'd2)
        fail($sformatf("read of unmapped address %h: status %0d, 2 required", AddrUnmapped + 16'(lane), status));
    end

    // read-write registers
    ring_write(AddrControl, 32'h1);
    ring_expect(AddrControl, 32'h1, 32'h1);
    ring_write(AddrControl, 32'h0);
    ring_expect(AddrControl, 32'h0, 32'h1);
    ring_write(AddrTfciTimeout, 32'h5A123456);
    ring_expect(AddrTfciTimeout, 32'h123456, 32'hFFFFFF);
    ring_write(AddrTfciTimeout, 32'h00A5C3);
    ring_expect(AddrTfciTimeout, 32'h00A5C3, 32'hFFFFFF);

    // read-only registers keep their value
    ring_access(1'b1, AddrId, 32'h0, status, read_data);
    ring_expect(AddrId, IdValue, 32'hFFFFFFFF);
    ring_access(1'b1, AddrFrameCount, 32'h1234, status, read_data);
    ring_expect(AddrFrameCount, 32'h0, 32'hFFFF);
    ring_access(1'b1, AddrRegionReserved + 16'd2, 32'hFFFFFFFF, status, read_data);
    ring_expect(AddrRegionReserved + 16'd2, 32'h0, 32'hFFFFFFFF);

    // lane map
    for (int u = 0; u < 64; u++)
      ring_write(AddrLaneMap + 16'(u), 32'((u * 5 + 3) % 8));
    for (int u = 0; u < 64; u++)
      ring_expect(AddrLaneMap + 16'(u), 32'((u * 5 + 3) % 8), 32'h7);

    // table address walk
    walk.push_back(16'd0);
    for (int b = 0; b < 8; b++)
      walk.push_back(16'(1 << b));
    walk.push_back(16'd255);
    walk.push_back(16'd170);
    foreach (walk[i]) begin
      ring_write(AddrRmparam + walk[i], pattern_of(AddrRmparam + walk[i]));
      ring_write(AddrTfcs + 2 * walk[i], pattern_of(AddrTfcs + 2 * walk[i]));
      ring_write(AddrTfcs + 2 * walk[i] + 1, pattern_of(AddrTfcs + 2 * walk[i] + 1));
    end
    foreach (walk[i]) begin
      ring_expect(AddrRmparam + walk[i], pattern_of(AddrRmparam + walk[i]), 32'hFFFFFFFF);
      ring_expect(AddrTfcs + 2 * walk[i], pattern_of(AddrTfcs + 2 * walk[i]), 32'hFFFFFFFF);
      ring_expect(AddrTfcs + 2 * walk[i] + 1, pattern_of(AddrTfcs + 2 * walk[i] + 1), 32'hFFFFFFFF);
    end
  endtask

  task automatic ring_bad_addresses();
    logic [31:0] read_data;
    logic [2:0] status;
    logic [15:0] outside [9];

    outside = '{16'h0006, 16'h0007, 16'h0010, 16'h003F, 16'h0080, 16'h00FF, 16'h0400, 16'h8000, 16'hFFFE};
    foreach (outside[i]) begin
      ring_access(1'b0, outside[i], '0, status, read_data);
      if (status != StatusBadAddress || read_data !== 32'h0)
        fail($sformatf("read of unmapped %h: status %0d data %h", outside[i], status, read_data));
    end
    ring_access(1'b1, 16'h0006, 32'hFFFFFFFF, status, read_data);
    if (status != StatusBadAddress)
      fail($sformatf("write of unmapped 0006: status %0d", status));
    ring_access(1'b1, 16'h0400, 32'h12345678, status, read_data);
    if (status != StatusBadAddress)
      fail($sformatf("write of unmapped 0400: status %0d", status));
    ring_expect(AddrRmparam, pattern_of(AddrRmparam), 32'hFFFFFFFF);
    ring_expect(AddrTfcs, pattern_of(AddrTfcs), 32'hFFFFFFFF);
  endtask

  // A second request sent right behind the first arrives while the first is still being answered.
  task automatic ring_busy();
    logic [63:0] response;
    bit timed_out;
    bit seen_first;
    bit seen_second;

    // The pair starts in ring cycles of different phases to clk, so the first request's crossing ends at
    // different points of the second packet.
    ring_write(AddrControl, 32'h0);
    for (int gap = 0; gap < 8; gap++) begin
      ring_idle(gap);
      ring_drive_packet({8'h00, 8'h01, AddrTfciTimeout, 32'h000700 | 32'(gap)});
      ring_drive_packet({8'h00, 8'h01, AddrControl, 32'h1});
      ring_idle(1);
      seen_first = 1'b0;
      seen_second = 1'b0;
      for (int i = 0; i < 2; i++) begin
        ring_wait_packet(response, timed_out);
        if (timed_out) begin
          fail($sformatf("busy test: response %0d of 2 missing after %0d ring cycles", i + 1, RingTimeout));
        end else if (response[47:32] == AddrTfciTimeout && response[54:52] == StatusOk && response[55]) begin
          seen_first = 1'b1;
        end else if (response[47:32] == AddrControl && response[54:52] == StatusBusy && response[55]) begin
          seen_second = 1'b1;
        end else begin
          fail($sformatf("busy test: unexpected response %h", response));
        end
      end
      if (!seen_first || !seen_second)
        fail($sformatf("busy test: first answered %b, second answered busy %b", seen_first, seen_second));
      ring_expect(AddrTfciTimeout, 32'h000700 | 32'(gap), 32'hFFFFFF);
      ring_expect(AddrControl, 32'h0, 32'h1);
    end

    // a read refused behind a write
    ring_drive_packet({8'h00, 8'h01, AddrTfciTimeout, 32'h000555});
    ring_drive_packet({8'h00, 8'h00, AddrId, 32'h0});
    ring_idle(1);
    seen_first = 1'b0;
    seen_second = 1'b0;
    for (int i = 0; i < 2; i++) begin
      ring_wait_packet(response, timed_out);
      if (timed_out) begin
        fail($sformatf("busy read test: response %0d of 2 missing after %0d ring cycles", i + 1, RingTimeout));
      end else if (response[47:32] == AddrTfciTimeout && response[54:52] == StatusOk && response[55]) begin
        seen_first = 1'b1;
      end else if (response[47:32] == AddrId && response[54:52] == StatusBusy && response[55] && !response[48]) begin
        seen_second = 1'b1;
      end else begin
        fail($sformatf("busy read test: unexpected response %h", response));
      end
    end
    if (!seen_first || !seen_second)
      fail($sformatf("busy read test: first answered %b, second answered busy %b", seen_first, seen_second));
    ring_expect(AddrTfciTimeout, 32'h000555, 32'hFFFFFF);
  endtask

  // A table write that meets a core reset on its way through the crossing is answered 0 and done, or answered 3.
  // The station answers 3 also when the reset has only cleared the acknowledge of a write that the core did, so
  // a write answered 3 may hold either value. The reset falls a given number of clk cycles after the last byte,
  // across the whole crossing.
  task automatic ring_core_reset_races();
    logic [63:0] response;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] read_data;
    bit timed_out;
    int done;
    int refused;
    int refused_done;

    done = 0;
    refused = 0;
    refused_done = 0;
    previous = 32'h0;
    ring_write(AddrRmparam + 16'd9, previous);
    for (int delay = 0; delay < 64; delay++) begin
      value = pattern_of(16'(delay + 1000));
      ring_drive_packet({8'h00, 8'h01, AddrRmparam + 16'd9, value});
      ring_idle(1);
      repeat (delay) @(negedge clk);
      #1.3;
      rst_n = 1'b0;
      monitor_enable = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      ring_wait_packet(response, timed_out);
      ring_idle(8);
      ring_read(AddrRmparam + 16'd9, read_data);
      if (timed_out) begin
        fail($sformatf("core reset %0d cycles after a write: no response", delay));
      end else if (response[55] !== 1'b1 || response[47:32] !== AddrRmparam + 16'd9) begin
        fail($sformatf("core reset %0d cycles after a write: answered by %h", delay, response));
      end else if (response[54:52] == StatusOk) begin
        done++;
        if (read_data !== value)
          fail($sformatf("core reset %0d cycles after a write answered 0: word holds %h, written %h", delay,
                         read_data, value));
      end else if (response[54:52] == StatusCoreReset) begin
        refused++;
        if (read_data === value && value !== previous)
          refused_done++;
        else if (read_data !== previous)
          fail($sformatf("core reset %0d cycles after a write answered 3: word holds %h, was %h, written %h", delay,
                         read_data, previous, value));
      end else begin
        fail($sformatf("core reset %0d cycles after a write: status %0d", delay, response[54:52]));
      end
      previous = read_data;
    end
    $display("NOTE core reset across a ring write: %0d answered 0, %0d answered 3, of which %0d were done", done,
             refused, refused_done);
    if (done == 0 || refused == 0)
      fail("core reset across a ring write: the delays do not span the crossing");

    // reads of the same word, which no reset changes
    done = 0;
    refused = 0;
    for (int delay = 0; delay < 64; delay++) begin
      ring_drive_packet({8'h00, 8'h00, AddrRmparam + 16'd9, 32'h0});
      ring_idle(1);
      repeat (delay) @(negedge clk);
      #1.3;
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      ring_wait_packet(response, timed_out);
      ring_idle(8);
      if (timed_out) begin
        fail($sformatf("core reset %0d cycles after a read: no response", delay));
      end else if (response[55] !== 1'b1 || response[47:32] !== AddrRmparam + 16'd9) begin
        fail($sformatf("core reset %0d cycles after a read: answered by %h", delay, response));
      end else if (response[54:52] == StatusOk) begin
        done++;
        if (response[31:0] !== previous)
          fail($sformatf("core reset %0d cycles after a read answered 0: data %h, word holds %h", delay,
                         response[31:0], previous));
      end else if (response[54:52] == StatusCoreReset) begin
        refused++;
      end else begin
        fail($sformatf("core reset %0d cycles after a read: status %0d", delay, response[54:52]));
      end
    end
    if (done == 0 || refused == 0)
      fail($sformatf("core reset across a ring read: %0d answered 0 and %0d answered 3", done, refused));
    ring_expect(AddrRmparam + 16'd9, previous, 32'hFFFFFFFF);
  endtask

  // A ring reset cuts a table write at a given number of clk cycles after its last byte. A write that has
  // crossed completes in the core, so the word holds the old or the new value, and no response follows the
  // reset.
  task automatic ring_reset_races();
    logic [63:0] response;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] read_data;
    bit answered;

    previous = 32'h0;
    ring_write(AddrRmparam + 16'd10, previous);
    for (int delay = 0; delay < 64; delay += 2) begin
      value = ~pattern_of(16'(delay + 2000));
      ring_drive_packet({8'h00, 8'h01, AddrRmparam + 16'd10, value});
      ring_idle(1);
      repeat (delay) @(negedge clk);
      #3.1;
      ring_rst_n = 1'b0;
      repeat (3) @(negedge ring_clk);
      answered = ring_rx_packets.size() != 0;
      if (answered) begin
        response = ring_rx_packets.pop_front();
        void'(ring_rx_cycles.pop_front());
        if (response[55] !== 1'b1 || response[47:32] !== AddrRmparam + 16'd10 || response[54:52] != StatusOk)
          fail($sformatf("ring reset %0d cycles after a write: answered by %h", delay, response));
      end
      ring_rst_n = 1'b1;
      ring_idle(30);
      if (ring_rx_packets.size() != 0) begin
        fail($sformatf("ring reset %0d cycles after a write: packet %h after the reset", delay, ring_rx_packets[0]));
        ring_rx_packets.delete();
        ring_rx_cycles.delete();
      end
      ring_read(AddrRmparam + 16'd10, read_data);
      if (read_data !== value && (answered || read_data !== previous))
        fail($sformatf("ring reset %0d cycles after a write: word holds %h, was %h, written %h", delay, read_data,
                       previous, value));
      previous = read_data;
    end
  endtask

  // forwarding, alone and against own responses
  task automatic ring_forwarding();
    logic [63:0] sent [3];
    logic [63:0] expected [3];
    logic [63:0] response;
    longint input_cycle;
    longint latency;
    bit timed_out;
    int forwarded;
    bit answered;

    // request with a hop count left
    ring_drive_packet({8'h03, 8'h00, AddrId, 32'hCAFE0001});
    ring_idle(1);
    ring_wait_packet(response, timed_out);
    latency = 0;
    if (timed_out) begin
      fail("forwarded request did not leave");
    end else begin
      if (response !== {8'h02, 8'h00, AddrId, 32'hCAFE0001})
        fail($sformatf("forwarded request: expected %h got %h", {8'h02, 8'h00, AddrId, 32'hCAFE0001}, response));
    end

    // Latency counts the ring cycles from a byte on ring_in to the same byte on ring_out; one register is 1.
    ring_idle(20);
    ring_drive_packet({8'h05, 8'h81, 16'h1234, 32'hCAFE0002});
    input_cycle = ring_tx_first_cycle;
    ring_idle(1);
    while (ring_rx_packets.size() == 0 && ring_cycle < input_cycle + 40)
      @(negedge ring_clk);
    if (ring_rx_packets.size() == 0) begin
      fail("forwarded response did not leave");
    end else begin
      latency = ring_rx_cycles[0] + 1 - input_cycle;
      response = ring_rx_packets.pop_front();
      void'(ring_rx_cycles.pop_front());
      if (response !== {8'h05, 8'h81, 16'h1234, 32'hCAFE0002})
        fail($sformatf("forwarded response: expected %h got %h", {8'h05, 8'h81, 16'h1234, 32'hCAFE0002}, response));
      $display("NOTE ring forwarding latency %0d ring cycles", latency);
      if (latency != 3)
        fail($sformatf("forwarding latency %0d ring cycles with no response leaving, 3 required", latency));
    end

    // response with hop count 0 passes on
    ring_idle(4);
    ring_drive_packet({8'h00, 8'hA0, 16'h0042, 32'hCAFE0003});
    ring_idle(1);
    ring_wait_packet(response, timed_out);
    if (timed_out || response !== {8'h00, 8'hA0, 16'h0042, 32'hCAFE0003})
      fail($sformatf("forwarded response with hop 0: got %h", response));

    // collisions with the station's own response
    for (int gap = 0; gap <= 10; gap++) begin
      ring_idle(4);
      sent[0] = {8'h01, 8'h00, 16'h0100 + 16'(gap), 32'hF0000000 | 32'(gap)};
      sent[1] = {8'h07, 8'h01, 16'h0200 + 16'(gap), 32'hF1000000 | 32'(gap)};
      sent[2] = {8'h02, 8'hB0, 16'h0300 + 16'(gap), 32'hF2000000 | 32'(gap)};
      expected[0] = {8'h00, sent[0][55:0]};
      expected[1] = {8'h06, sent[1][55:0]};
      expected[2] = sent[2];
      ring_drive_packet({8'h00, 8'h00, AddrId, 32'h0});
      if (gap > 0)
        ring_idle(gap);
      for (int p = 0; p < 3; p++)
        ring_drive_packet(sent[p]);
      ring_idle(1);
      forwarded = 0;
      answered = 1'b0;
      for (int p = 0; p < 4; p++) begin
        ring_wait_packet(response, timed_out);
        if (timed_out) begin
          fail($sformatf("collision gap %0d: packet %0d missing", gap, p));
        end else if (response[55] && response[47:32] == AddrId) begin
          answered = 1'b1;
          if (response[54:52] != StatusOk || response[31:0] !== IdValue)
            fail($sformatf("collision gap %0d: response %h", gap, response));
        end else if (forwarded < 3 && response === expected[forwarded]) begin
          forwarded++;
        end else begin
          fail($sformatf("collision gap %0d: packet %h, expected forwarded %h or the response", gap, response,
                         expected[forwarded < 3 ? forwarded : 2]));
        end
      end
      if (!answered || forwarded != 3)
        fail($sformatf("collision gap %0d: response %b, %0d of 3 forwarded in order", gap, answered, forwarded));
    end
  endtask

  // error bits and counters
  task automatic ring_error_bits();
    logic [31:0] frame_count;

    // user 5 on lane 1, one channel of 20 ms in region 3, one TFC of N = 30
    ring_write(AddrLaneMap + 16'd5, 32'h5);
    ring_write(AddrLaneMap + 16'd6, 32'h1);
    ring_write(AddrRmparam + 16'd5, (32'd100 << 23) | (32'd0 << 18) | (32'd1 << 10) | (32'd8 << 2));
    ring_write(AddrRmparam + 16'd100, (32'd3 << 4) | 32'd1);
    ring_write(AddrTfcs + 16'd16, 32'd30);
    ring_write(AddrTfcs + 16'd17, 32'd0);
    ring_write(AddrTfciTimeout, 32'd3000);
    ring_write(AddrDropCount, 32'h0);
    ring_write(AddrError, 32'hFFFFFFFF);
    ring_expect(AddrError, 32'h0, 32'hFF);
    ring_write(AddrControl, 32'h1);

    // tfci_replaced
    @(negedge clk);
    drive_tfci(6'd7, 8'd9, 10'd0);
    drive_tfci(6'd7, 8'd9, 10'd0);
    finish_inputs();

    // tfci_range drop
    send_frame(6'd5, 8'd0, 30);
    drive_tfci(6'd5, 8'd0, 10'd1);
    finish_inputs();
    repeat (600) @(negedge clk);
    ring_expect(AddrError, 32'h41, 32'hFF);
    ring_expect(AddrDropCount, 32'h1, 32'hFFFF);
    ring_expect(AddrRegionReserved + 16'd1, 32'h0, 32'hFFFFFFFF);

    // a user without an enabled lane
    send_frame(6'd6, 8'd0, 8);
    repeat (200) @(negedge clk);
    ring_expect(AddrError, 32'h61, 32'hFF);

    // write one to clear
    ring_write(AddrError, 32'h01);
    ring_expect(AddrError, 32'h60, 32'hFF);
    ring_write(AddrError, 32'h00);
    ring_expect(AddrError, 32'h60, 32'hFF);
    ring_write(AddrError, 32'hFFFFFFFF);
    ring_expect(AddrError, 32'h00, 32'hFF);
    ring_write(AddrDropCount, 32'h5555);
    ring_expect(AddrDropCount, 32'h0, 32'hFFFF);

    // A TFCI 1,000 cycles after the last beat is within the 3,000-cycle time-out, so the frame is scheduled.
    // It opens the next TTI of region 3.
    ring_read(AddrFrameCount, frame_count);
    send_frame(6'd5, 8'd2, 30);
    repeat (1000) @(negedge clk);
    drive_tfci(6'd5, 8'd2, 10'd0);
    finish_inputs();
    repeat (600) @(negedge clk);
    ring_expect(AddrError, 32'h00, 32'hFF);
    ring_expect(AddrDropCount, 32'h0, 32'hFFFF);
    ring_expect(AddrFrameCount, frame_count + 32'd1, 32'hFFFF);
  endtask

  // ring access during MBIST
  task automatic ring_during_mbist();
    logic [31:0] read_data;
    logic [31:0] status_word;
    logic [2:0] status;

    tap_go_idle();
    mbist_start();
    ring_expect(AddrId, IdValue, 32'hFFFFFFFF);
    ring_access(1'b0, AddrRmparam + 16'd5, '0, status, read_data);
    if (status != StatusBusy)
      fail($sformatf("RMPARAM read during MBIST: status %0d", status));
    ring_access(1'b1, AddrRmparam + 16'd5, 32'h12345678, status, read_data);
    if (status != StatusBusy)
      fail($sformatf("RMPARAM write during MBIST: status %0d", status));
    ring_access(1'b1, AddrTfcs + 16'd16, 32'h87654321, status, read_data);
    if (status != StatusBusy)
      fail($sformatf("TFCS write during MBIST: status %0d", status));
    ring_expect(AddrControl, 32'h1, 32'h1);

    // still running, so the refusals came during MBIST
    tap_shift_ir(IrMbistStat);
    mbist_read_status(status_word);
    if (status_word[18])
      fail("MBIST finished before the table accesses were checked");
    mbist_wait_done(status_word);
    if (status_word[17:0] !== 18'h0)
      fail($sformatf("MBIST fail bits %h", status_word[17:0]));

    // March C- ends on w0 and r0, so the refused writes must not show
    ring_expect(AddrRmparam + 16'd5, 32'h0, 32'hFFFFFFFF);
    ring_expect(AddrTfcs + 16'd16, 32'h0, 32'hFFFFFFFF);
  endtask

  // Table traffic runs while frames are scheduled. TFCS row 255 and parameter word 255 are left unused by the cases.
  task automatic ring_background_traffic();
    logic [31:0] value;
    logic [31:0] read_data;
    int rounds;

    rounds = 0;
    while (!player_done) begin
      value = pattern_of(16'(rounds));
      ring_write(AddrTfcs + 16'd510, value);
      ring_write(AddrRmparam + 16'd255, ~value);
      ring_read(AddrTfcs + 16'd510, read_data);
      if (read_data !== value)
        fail($sformatf("TFCS row 255 read back %h, written %h", read_data, value));
      ring_read(AddrRmparam + 16'd255, read_data);
      if (read_data !== ~value)
        fail($sformatf("RMPARAM word 255 read back %h, written %h", read_data, ~value));
      ring_expect(AddrId, IdValue, 32'hFFFFFFFF);
      rounds++;
    end
    $display("%0d rounds of table traffic during case %s", rounds, case_name);
  endtask

  task automatic ring_with_traffic(input string name);
    load_case(name);
    core_reset_pulse();
    configure();
    monitor_enable = 1'b1;
    player_abort = 1'b0;
    fork
      play_stimulus();
      wait_for_expected();
      ring_background_traffic();
    join
    settle();
    check_results();
  endtask

  // ring access during core reset
  task automatic ring_core_reset();
    logic [31:0] read_data;
    logic [2:0] status;

    ring_write(AddrRmparam + 16'd7, pattern_of(AddrRmparam + 16'd7));
    @(negedge clk);
    rst_n = 1'b0;
    monitor_enable = 1'b0;
    ring_access(1'b0, AddrId, '0, status, read_data);
    if (status != StatusCoreReset)
      fail($sformatf("ID read during core reset: status %0d", status));
    ring_access(1'b1, AddrControl, 32'h1, status, read_data);
    if (status != StatusCoreReset)
      fail($sformatf("CONTROL write during core reset: status %0d", status));
    ring_access(1'b1, AddrRmparam + 16'd7, 32'h0000_0777, status, read_data);
    if (status != StatusCoreReset)
      fail($sformatf("RMPARAM write during core reset: status %0d", status));
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    ring_expect(AddrControl, 32'h0, 32'h1);
    ring_expect(AddrRmparam + 16'd7, pattern_of(AddrRmparam + 16'd7), 32'hFFFFFFFF);
  endtask

  task automatic run_ring();
    core_reset_pulse();
    ring_registers();
    ring_bad_addresses();
    ring_core_reset();
    ring_core_reset_races();
    ring_reset_races();
    ring_busy();
    ring_forwarding();
    ring_error_bits();
    ring_during_mbist();
    ring_with_traffic(case_name);
  endtask

  // REGION TESTS
  // Users 32 to 47 cover the 32 regions of every lane with eight one-position channels each. User 32 + u is on
  // lane u mod 4, and its channel i uses region 8 (u div 4) + i from word 8 times the region. TFC 0 fills every
  // channel, TFC 1 channels 0 to 3, TFC 2 channels 4 to 7 and TFC 3 the odd channels. TFC 5 is TFC 0 with 32
  // positions in channel 0, and TFC 4 leaves channels 1 and 5 out of TFC 5.
  logic [7:0] region_column0 [4][32];              // value in column 0 of each region, by lane
  int expect_fill = 0;

  function automatic logic [7:0] symbol_value(input logic [5:0] symbol);
    return {{2{symbol[5]}}, symbol};
  endfunction

  function automatic logic [5:0] region_symbol(input int user, input int cfn);
    return 6'(7 * user + 13 * cfn + 5);
  endfunction

  function automatic void clear_expected();
    for (int k = 0; k < 512; k++) begin
      expect_queue[k].delete();
      block_number[k] = 0;
    end
    expect_remaining = 0;
    expect_fill = 0;
  endfunction

  function automatic void expect_beat(input int user, input int trch, input logic [2:0] count, input bit first,
                                      input bit last, input bit bad, input logic [63:0] data);
    logic [95:0] word;
    word = '0;
    word[95:88] = 8'h01;
    word[87:85] = count;
    word[84] = first;
    word[83] = last;
    word[82:77] = 6'(user);
    word[76:74] = 3'(trch);
    word[73] = bad;
    word[63:0] = data;
    expect_words[expect_fill] = word;
    expect_queue[{word[82:77], word[76:74]}].push_back(expect_fill);
    expect_remaining++;
    expect_fill++;
  endfunction

  function automatic void expect_single_beat(input int user, input int trch, input logic [2:0] count, input bit bad,
                                             input logic [63:0] data);
    expect_beat(user, trch, count, 1'b1, 1'b1, bad, data);
  endfunction

  function automatic int region_frame_length(input int tfc);
    case (tfc)
      0: return 8;
      4: return 37;
      5: return 39;
      default: return 4;
    endcase
  endfunction

  task automatic regions_program(input logic [1:0] tti_code);
    logic [31:0] size;
    for (int tfc = 0; tfc < 6; tfc++) begin
      for (int i = 0; i < 8; i++) begin
        case (tfc)
          1: size = (i < 4) ? 32'd1 : 32'd0;
          2: size = (i >= 4) ? 32'd1 : 32'd0;
          3: size = (i % 2 == 1) ? 32'd1 : 32'd0;
          4: size = (i == 0) ? 32'd32 : 32'(i % 4 != 1);
          5: size = (i == 0) ? 32'd32 : 32'd1;
          default: size = 32'd1;
        endcase
        ring_write(AddrTfcs + 16'(2 * (8 * tfc + i)), size);
      end
    end
    for (int group = 0; group < 4; group++) begin
      for (int i = 0; i < 8; i++)
        ring_write(AddrRmparam + 16'(64 + 8 * group + i),
                   (32'(8 * (8 * group + i)) << 9) | (32'(8 * group + i) << 4) | 32'(tti_code));
    end
    for (int u = 0; u < 16; u++) begin
      ring_write(AddrRmparam + 16'(32 + u), (32'(64 + 8 * (u / 4)) << 23) | (32'd7 << 18) | (32'd6 << 10));
      ring_write(AddrLaneMap + 16'(32 + u), 32'(4 + u % 4));
    end
    ring_write(AddrControl, 32'h1);
  endtask

  // equal symbols, so the second interleaving cannot move a value, and the TFCI just before the first beat
  task automatic send_region_frame(input int user, input int cfn, input int tfc);
    logic [5:0] symbol;
    int length;
    int left;
    int count;

    symbol = region_symbol(user, cfn);
    length = region_frame_length(tfc);
    left = length;
    drive_tfci(6'(user), 8'(cfn), 10'(tfc));
    idle_cycle();
    while (left > 0) begin
      count = (left > 8) ? 8 : left;
      drive_beat(3'(count), left == length, left == count, 6'(user), 8'(cfn), {8{symbol}});
      left -= count;
    end
    finish_inputs();
  endtask

  // After a core reset no TTI is open, so a TTI whose first frame is its last (n = 7 of 8) leaves flagged bad.
  // The seven columns that no frame wrote show what the TTI buffer held, which is fill.
  task automatic regions_after_reset(input logic [7:0] fill);
    logic [5:0] symbol;
    string saved_case;

    core_reset_pulse();
    regions_program(2'd3);
    clear_expected();
    for (int u = 0; u < 16; u++) begin
      symbol = 6'(5 * u + 37);
      for (int i = 0; i < 8; i++)
        expect_single_beat(32 + u, i, 3'd0, 1'b1, {symbol_value(symbol), {7{fill}}});
    end

    saved_case = case_name;
    case_name = "regions_after_reset";
    monitor_enable = 1'b1;
    @(negedge clk);
    for (int u = 0; u < 16; u++) begin
      symbol = 6'(5 * u + 37);
      drive_tfci(6'(32 + u), 8'd7, 10'd0);
      idle_cycle();
      drive_beat(3'd0, 1'b1, 1'b1, 6'(32 + u), 8'd7, {8{symbol}});
      finish_inputs();
    end
    wait_for_expected();
    settle();
    for (int lane = 0; lane < 4; lane++)
      ring_expect(AddrRegionReserved + 16'(lane), 32'h0, 32'hFFFFFFFF);
    ring_expect(AddrError, 32'h0, 32'hFF);
    ring_expect(AddrDropCount, 32'h0, 32'hFFFF);
    ring_expect(AddrFrameCount, 32'd16, 32'hFFFF);
    monitor_enable = 1'b0;
    case_name = saved_case;
  endtask

  // Every region of every lane carries one good 20 ms TTI, four regions a lane at a time behind a stalled dec_
  // port. The closed regions must read as reserved until their blocks have left, and four blocks fit the lane.
  task automatic regions_twenty_ms();
    logic [7:0] first_value;
    logic [7:0] second_value;
    logic [31:0] closed;
    string saved_case;
    int user;
    int round;
    int first_channel;

    regions_program(2'd1);
    saved_case = case_name;
    case_name = "regions_twenty_ms";
    monitor_enable = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      for (int half = 0; half < 2; half++) begin
        round = 2 * slot + half;
        first_channel = 4 * half;
        closed = 32'hF << (8 * slot + first_channel);
        clear_expected();
        for (int lane = 0; lane < 4; lane++) begin
          user = 32 + 4 * slot + lane;
          first_value = symbol_value(region_symbol(user, 2 * round));
          second_value = symbol_value(region_symbol(user, 2 * round + 1));
          for (int i = first_channel; i < first_channel + 4; i++) begin
            expect_single_beat(user, i, 3'd2, 1'b0, {48'd0, second_value, first_value});
            region_column0[lane][8 * slot + i] = first_value;
          end
        end

        stall_enable = 1'b1;
        stall_low = 1'b1;
        @(negedge clk);
        for (int lane = 0; lane < 4; lane++)
          send_region_frame(32 + 4 * slot + lane, 2 * round, 1 + half);

        // A second TFCI of a user sent before the first frame is taken would replace the first.
        repeat (200) @(negedge clk);
        for (int lane = 0; lane < 4; lane++)
          send_region_frame(32 + 4 * slot + lane, 2 * round + 1, 1 + half);

        // The scheduler needs about 150 cycles for a frame of eight segments.
        repeat (1200) @(negedge clk);
        for (int lane = 0; lane < 4; lane++)
          ring_expect(AddrRegionReserved + 16'(lane), closed, 32'hFFFFFFFF);

        stall_low = 1'b0;
        stall_enable = 1'b0;
        wait_for_expected();
        settle();
        for (int lane = 0; lane < 4; lane++)
          ring_expect(AddrRegionReserved + 16'(lane), 32'h0, 32'hFFFFFFFF);
      end
    end
    monitor_enable = 1'b0;
    case_name = saved_case;
  endtask

  // Channels that miss their first frame leave bad with the column 0 of the TTI before, and the others leave
  // good. Users 32 to 43 miss channels 1 and 5 and have 32 positions in channel 0, whose eight-beat block keeps
  // the reader busy behind a stalled dec_ port while the lane queues one bad job between good ones. Users 44 to
  // 47 miss the even channels. Every first frame is scheduled before any second frame is sent, so that no TFCI
  // replaces another.
  task automatic regions_missing_first();
    logic [7:0] first_value;
    logic [7:0] second_value;
    string saved_case;

    saved_case = case_name;
    case_name = "regions_missing_first";
    monitor_enable = 1'b1;
    clear_expected();
    for (int u = 0; u < 16; u++) begin
      first_value = symbol_value(region_symbol(32 + u, 16));
      second_value = symbol_value(region_symbol(32 + u, 17));
      if (u < 12) begin
        for (int beat = 0; beat < 8; beat++)
          expect_beat(32 + u, 0, 3'd0, beat == 0, beat == 7, 1'b0, {4{second_value, first_value}});
      end
      for (int i = (u < 12) ? 1 : 0; i < 8; i++) begin
        if ((u < 12) ? (i % 4 != 1) : (i % 2 == 1))
          expect_single_beat(32 + u, i, 3'd2, 1'b0, {48'd0, second_value, first_value});
        else
          expect_single_beat(32 + u, i, 3'd2, 1'b1, {48'd0, second_value, region_column0[u % 4][8 * (u / 4) + i]});
      end
    end

    @(negedge clk);
    for (int u = 0; u < 16; u++)
      send_region_frame(32 + u, 16, (u < 12) ? 4 : 3);
    repeat (1500) @(negedge clk);

    stall_enable = 1'b1;
    stall_low = 1'b1;
    fork
      begin
        for (int u = 0; u < 16; u++)
          send_region_frame(32 + u, 17, (u < 12) ? 5 : 0);
      end
      begin
        repeat (2000) @(negedge clk);
        stall_low = 1'b0;
        stall_enable = 1'b0;
      end
    join
    wait_for_expected();
    settle();
    for (int lane = 0; lane < 4; lane++)
      ring_expect(AddrRegionReserved + 16'(lane), 32'h0, 32'hFFFFFFFF);
    ring_expect(AddrError, 32'h0, 32'hFF);
    ring_expect(AddrDropCount, 32'h0, 32'hFFFF);
    monitor_enable = 1'b0;
    case_name = saved_case;
  endtask

  // TEST MODE
  // Test mode, a shift without scan_clk pulses and one launch-on-capture, in the order the tester keeps. The core
  // clock stops in test mode apart from the two capture pulses, so the enabled, empty block keeps sym_ready high
  // and sends nothing. After a core reset the block runs on clk again, which the case after this shows.
  task automatic scan_round_trip();
    bit ready_fell;

    ring_write(AddrLaneMap, 32'h4);
    ring_write(AddrControl, 32'h1);
    repeat (10) @(negedge clk);
    ready_fell = 1'b0;
    fork
      begin
        @(negedge clk);
        scan_mode = 1'b1;
        repeat (4) @(negedge clk);
        scan_en = 1'b1;
        repeat (8) @(negedge clk);
        scan_en = 1'b0;
        repeat (8) @(negedge clk);
        scan_mode = 1'b0;
        repeat (4) @(negedge clk);
      end
      begin
        wait (scan_mode);
        while (scan_mode) begin
          @(negedge clk);
          if (sym_ready !== 1'b1)
            ready_fell = 1'b1;
        end
      end
    join
    if (ready_fell)
      fail("sym_ready fell in test mode");
    core_reset_pulse();
  endtask

  // MBIST
  task automatic run_mbist();
    logic [31:0] status_word;
    longint start_cycle;
    int taken;

    core_reset_pulse();
    tap_go_idle();
    tap_check_idcode(13);
    tap_check_bypass();
    tap_shift_ir(IrIdcode, 2);
    tap_check_idcode();
    tap_check_unshifted();

    // an enabled, empty block has sym_ready high
    ring_write(AddrLaneMap, 32'h4);
    ring_write(AddrControl, 32'h1);
    repeat (10) @(negedge clk);
    if (sym_ready !== 1'b1)
      fail("sym_ready low while the block is enabled and empty");

    // start and poll
    ready_high_cycles.delete();
    mbist_watch = 1'b1;
    $display("FIGURE mbist_start_ns %0d", $rtoi($realtime));
    mbist_start();
    start_cycle = tap_update_cycle;
    mbist_wait_done(status_word);
    $display("FIGURE mbist_end_ns %0d", $rtoi($realtime));
    mbist_watch = 1'b0;
    taken = int'(status_word[31:19]);
    $display("FIGURE mbist_cycles %0d", taken);
    if (status_word[17:0] !== 18'h0)
      fail($sformatf("MBIST fail bits %h", status_word[17:0]));
    if (taken >= 8000 || taken < 10 * 512)
      fail($sformatf("MBIST took %0d cycles, March C- on a 512-word macro needs %0d", taken, 10 * 512));
    foreach (ready_high_cycles[i]) begin
      if (ready_high_cycles[i] > start_cycle + 20 && ready_high_cycles[i] < start_cycle + taken) begin
        fail($sformatf("sym_ready high during MBIST at cycle %0d (start %0d)", ready_high_cycles[i], start_cycle));
        break;
      end
    end

    // a TAP reset leaves MBIST running, and its result readable
    mbist_start();
    repeat (2000) @(negedge clk);
    @(negedge tap_tck);
    #9.0;
    tap_trst_n = 1'b0;
    tap_state = TapReset;
    repeat (3) @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_tms = 1'b0;
    tap_go_idle();
    tap_check_idcode();
    mbist_wait_done(status_word);
    if (status_word[17:0] !== 18'h0)
      fail($sformatf("MBIST across a TAP reset: fail bits %h", status_word[17:0]));
    if (int'(status_word[31:19]) >= 8000 || int'(status_word[31:19]) < 10 * 512)
      fail($sformatf("MBIST across a TAP reset took %0d cycles", status_word[31:19]));

    // a stuck bit in lane 0's frame buffer 0
    // Word 0 stuck at one fails last at the start of the final r0 sweep, which then makes 511 good
    // compares. An odd count also shows a fail bit that is not held once set.
    frame_buffer_fault::instance_path = "u_lane0.*frame_store.u_buffer0.";
    frame_buffer_fault::word = 0;
    frame_buffer_fault::position = 7;
    frame_buffer_fault::level = 1'b1;
    frame_buffer_fault::planted = 1'b1;
    mbist_start();
    mbist_wait_done(status_word);
    frame_buffer_fault::planted = 1'b0;
    if (status_word[17:0] !== 18'h00004)
      fail($sformatf("MBIST with a stuck bit in lane 0's frame buffer 0: fail bits %h, expected 00004",
                     status_word[17:0]));

    // the buffers now hold zeros, so every region can be closed by its last frame alone
    regions_after_reset(8'h00);
    regions_twenty_ms();
    regions_missing_first();

    // A core reset in the fifth March element, down r1 w0, leaves the rows below its address all ones.
    mbist_start();
    start_cycle = tap_update_cycle;
    wait (cycle >= start_cycle + 3980);
    regions_after_reset(8'hFF);

    scan_round_trip();

    // A core reset abandons MBIST, so the reload and the case that follow must find the tables free.
    mbist_start();
    repeat (1500) @(negedge clk);
    run_case(case_name);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "stalls": case_name = "tti";
        "resets": case_name = "compressed";
        "mbist": case_name = "short_frames";
        "ring": case_name = "short_frames";
        default: case_name = test_name;
      endcase
    end
    for (int k = 0; k < 512; k++)
      block_number[k] = 0;

    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    release_all_resets();
    case (test_name)
      "stalls":   run_stalls();
      "resets":   run_resets();
      "ring":     run_ring();
      "mbist":    run_mbist();
      "workload": run_workload();
      "tfci_errors": begin
        run_case(case_name);
        run_case("frame_rules");
        run_case("tfci_timeout_final");
        run_case("tfci_stale");
        run_case("tfci_behind");
        run_case("tfci_waiting");
        run_case("tfci_waiting_four");
        run_case("tfci_buffer_frames");
      end
      "tfci_timeout_top": begin
        run_case(case_name);
        run_case("tfci_timeout_fffffe");
        run_case("tfci_timeout_fffffd");
      end
      "compressed": begin
        run_case(case_name);
        run_case("lane_mix");
      end
      "turbo": begin
        run_case(case_name);
        run_case("turbo_slots");
      end
      "tti": begin
        run_case(case_name);
        run_case("long_blocks");
        run_case("short_closings");
        run_case("lost_frames");
      end
      "short_frames": begin
        run_case(case_name);
        run_case("odd_sizes");
        run_case("segment_ends");
        run_case("repetition_gap");
      end
      default:    run_case(case_name);
    endcase
    finish_run();
  end

endmodule
