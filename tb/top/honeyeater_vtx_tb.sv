// honeyeater_vtx testbench

module honeyeater_vtx_tb;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_D0_MIN     = 12'h010;
  localparam logic [11:0] ADDR_DUP_BAND   = 12'h014;
  localparam logic [11:0] ADDR_CHI2_CUT   = 12'h018;
  localparam logic [11:0] ADDR_Z_WINDOW   = 12'h01C;
  localparam logic [11:0] ADDR_SEED_VAR   = 12'h020;
  localparam logic [11:0] ADDR_MIN_TRACKS = 12'h024;
  localparam logic [11:0] ADDR_COV_FLOOR  = 12'h028;
  localparam logic [11:0] ADDR_EVENTS     = 12'h0C0;
  localparam logic [11:0] ADDR_SINCOS     = 12'h400;
  localparam logic [11:0] ADDR_RECIP      = 12'h800;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES  = 4;
  localparam int EVENT_BUDGET      = 432;

  // Clocks, resets and ports
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic [63:0] trk_tdata [4];
  logic        trk_tvalid [4];
  logic        trk_tlast [4];
  logic        trk_tready [4];
  logic [63:0] vtx_tdata;
  logic        vtx_tvalid;
  logic        vtx_tlast;
  logic        vtx_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  real         clk_period;
  string       test;
  string       runs [4];
  int          run_count;
  string       case_root;
  int          seed;
  int          errors;
  logic        armed;
  logic        quiet_check;
  longint      clk_cycles;

  // Reset as each domain sees it behind its synchronizer
  logic        core_sync_meta;
  logic        core_sync;
  logic        apb_sync_meta;
  logic        apb_sync;
  logic        core_in_reset;
  logic        apb_in_reset;

  // Device under test
  honeyeater_vtx dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .trk0_tdata  (trk_tdata[0]),
    .trk0_tvalid (trk_tvalid[0]),
    .trk0_tlast  (trk_tlast[0]),
    .trk0_tready (trk_tready[0]),
    .trk1_tdata  (trk_tdata[1]),
    .trk1_tvalid (trk_tvalid[1]),
    .trk1_tlast  (trk_tlast[1]),
    .trk1_tready (trk_tready[1]),
    .trk2_tdata  (trk_tdata[2]),
    .trk2_tvalid (trk_tvalid[2]),
    .trk2_tlast  (trk_tlast[2]),
    .trk2_tready (trk_tready[2]),
    .trk3_tdata  (trk_tdata[3]),
    .trk3_tvalid (trk_tvalid[3]),
    .trk3_tlast  (trk_tlast[3]),
    .trk3_tready (trk_tready[3]),
    .vtx_tdata   (vtx_tdata),
    .vtx_tvalid  (vtx_tvalid),
    .vtx_tlast   (vtx_tlast),
    .vtx_tready  (vtx_tready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Bench components
  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  link_driver #(.LINK(0)) u_link0 (
    .clk    (clk),
    .tdata  (trk_tdata[0]),
    .tvalid (trk_tvalid[0]),
    .tlast  (trk_tlast[0]),
    .tready (trk_tready[0])
  );

  link_driver #(.LINK(1)) u_link1 (
    .clk    (clk),
    .tdata  (trk_tdata[1]),
    .tvalid (trk_tvalid[1]),
    .tlast  (trk_tlast[1]),
    .tready (trk_tready[1])
  );

  link_driver #(.LINK(2)) u_link2 (
    .clk    (clk),
    .tdata  (trk_tdata[2]),
    .tvalid (trk_tvalid[2]),
    .tlast  (trk_tlast[2]),
    .tready (trk_tready[2])
  );

  link_driver #(.LINK(3)) u_link3 (
    .clk    (clk),
    .tdata  (trk_tdata[3]),
    .tvalid (trk_tvalid[3]),
    .tlast  (trk_tlast[3]),
    .tready (trk_tready[3])
  );

  vertex_receiver u_receiver (
    .clk           (clk),
    .armed         (armed),
    .core_in_reset (core_in_reset),
    .tdata         (vtx_tdata),
    .tvalid        (vtx_tvalid),
    .tlast         (vtx_tlast),
    .tready        (vtx_tready)
  );

  // Core clock from +period_ns
  initial begin
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // APB clock. Its 10 ns period is no multiple of the core period, so its
  // phase drifts through every position of the clk cycle during a run.
  initial begin
    pclk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  // Follow both reset synchronizers
  always @(posedge clk) begin
    core_sync_meta <= rst_n;
    core_sync <= core_sync_meta;
  end

  always @(posedge pclk) begin
    apb_sync_meta <= presetn;
    apb_sync <= apb_sync_meta;
  end

  assign core_in_reset = !core_sync;
  assign apb_in_reset = !apb_sync;

  function automatic void fail(input string message);
    if (errors < 40) begin
      $display("BENCH FAIL: %s at %0t", message, $time);
    end
    errors++;
  endfunction

  // Check link ports against reset and unknowns
  always @(posedge clk) begin
    if (armed) begin
      for (int l = 0; l < 4; l++) begin
        if (core_in_reset && trk_tready[l] !== 1'b0) begin
          fail($sformatf("trk%0d_tready is high while rst_n is in effect", l));
        end
        if (!core_in_reset && $isunknown(trk_tready[l])) begin
          fail($sformatf("trk%0d_tready is unknown", l));
        end
      end
      if (quiet_check && !core_in_reset && vtx_tvalid !== 1'b0) begin
        fail("vtx_tvalid is not low after reset before the block is enabled");
      end
    end
  end

  // Check APB response against presetn and unknowns, once the bench's copy
  // of the pclk synchronizer has seen the reset
  int apb_edges;

  always @(posedge pclk) begin
    if (apb_edges < 3) begin
      apb_edges++;
    end
    if (armed && apb_edges >= 3) begin
      if (apb_in_reset && apb_pready !== 1'b0) begin
        fail("apb_pready is high while presetn is in effect");
      end
      if (!apb_in_reset && $isunknown(apb_pready)) begin
        fail("apb_pready is unknown");
      end
      if (apb_psel && apb_penable && apb_pready && $isunknown(apb_pslverr)) begin
        fail("apb_pslverr is unknown at the end of an access");
      end
    end
  end

  // Reset pulses at their minimum lengths, asserted between clock edges
  task automatic pulse_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(10.0 * APB_RESET_CYCLES);
        presetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  // Shadow of the configuration registers
  logic [31:0] shadow [4096];

  function automatic logic [31:0] read_value(input logic [11:0] address, input logic [31:0] written);
    case (address)
      ADDR_CTRL:       return {31'h0, written[0]};
      ADDR_D0_MIN:     return {16'h0, written[15:0]};
      ADDR_DUP_BAND:   return {24'h0, written[7:0]};
      ADDR_CHI2_CUT:   return {16'h0, written[15:0]};
      ADDR_Z_WINDOW:   return {16'h0, written[15:0]};
      ADDR_SEED_VAR:   return {16'h0, written[15:0]};
      ADDR_MIN_TRACKS: return (written[4:0] < 5'd2) ? 32'd2 : {27'h0, written[4:0]};
      ADDR_COV_FLOOR:  return 32'h0;
      default:         return written;
    endcase
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    u_apb.write_ok(address, data);
    if (address <= 12'h02C) begin
      shadow[address] = read_value(address, data);
    end
  endtask

  // Case files
  function automatic logic file_exists(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load the tables and the configuration of a case
  logic [32:0] table_words [256];
  int          access_length [256];
  logic [43:0] config_lines [1024];

  task automatic load_table(input string path, input logic [11:0] base);
    int shortest;
    int longest;
    int longer;

    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    // Bit 32 marks a word that the file did not give
    for (int a = 0; a < 256; a++) begin
      table_words[a] = {1'b1, 32'h0};
    end
    $readmemh(path, table_words);
    shortest = 1000;
    longest = 0;
    longer = 0;
    for (int a = 0; a < 256; a++) begin
      if (table_words[a][32]) begin
        fail($sformatf("%s has fewer than 256 words", path));
        return;
      end
      u_apb.write_ok(base + 12'(4 * a), table_words[a][31:0]);
      access_length[a] = u_apb.last_cycles;
      shortest = (u_apb.last_cycles < shortest) ? u_apb.last_cycles : shortest;
      longest = (u_apb.last_cycles > longest) ? u_apb.last_cycles : longest;
    end

    // Check that the bridge takes a fixed time. Each way crosses two
    // synchronizer flops, and only the drifting phase of pclk against clk
    // moves the end of an access, by one pclk cycle at most. The clk side's
    // part varies by one clk period, about a tenth of a pclk period, so
    // about one write in ten can end a cycle late. One in five is allowed.
    for (int a = 0; a < 256; a++) begin
      if (access_length[a] > shortest) begin
        longer++;
      end
    end
    if (longest - shortest > 1 || 5 * longer > 256) begin
      fail($sformatf("table writes to 0x%03h took %0d to %0d pclk cycles, %0d of them longer than %0d",
                     base, shortest, longest, longer, shortest));
    end
  endtask

  task automatic check_table(input string path, input logic [11:0] base);
    $readmemh(path, table_words);
    for (int a = 0; a < 256; a++) begin
      u_apb.read_expect(base + 12'(4 * a), table_words[a][31:0]);
    end
  endtask

  task automatic load_config(input string dir);
    string path;

    path = {dir, "/config.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    for (int i = 0; i < 1024; i++) begin
      config_lines[i] = '1;
    end
    $readmemh(path, config_lines);
    for (int i = 0; i < 1024; i++) begin
      if (config_lines[i] == 44'hFFFFFFFFFFF) begin
        break;
      end
      apb_write(config_lines[i][43:32], config_lines[i][31:0]);
    end
  endtask

  task automatic setup_case(input string dir);
    $display("bench: loading tables and configuration from %s", dir);
    apb_write(ADDR_CTRL, 32'h0);
    load_table({dir, "/sincos.hex"}, ADDR_SINCOS);
    load_table({dir, "/recip.hex"}, ADDR_RECIP);
    load_config(dir);
  endtask

  // Start the links and the receiver on a case
  task automatic start_traffic(input string dir, input int ready_mode);
    u_link0.load({dir, "/link0.hex"});
    u_link1.load({dir, "/link1.hex"});
    u_link2.load({dir, "/link2.hex"});
    u_link3.load({dir, "/link3.hex"});
    u_receiver.load({dir, "/expect.hex"});
    u_receiver.set_mode(ready_mode, seed);
    $display("bench: %s has %0d, %0d, %0d and %0d link beats and %0d expected events",
             dir, u_link0.count, u_link1.count, u_link2.count, u_link3.count, u_receiver.event_count);
    quiet_check = 1'b0;
    u_link0.start();
    u_link1.start();
    u_link2.start();
    u_link3.start();
  endtask

  function automatic int link_beats_sent();
    return u_link0.sent + u_link1.sent + u_link2.sent + u_link3.sent;
  endfunction

  function automatic int link_beats_total();
    return u_link0.count + u_link1.count + u_link2.count + u_link3.count;
  endfunction

  task automatic wait_link_beats(input int beats);
    while (link_beats_sent() < beats) begin
      @(posedge clk);
    end
  endtask

  function automatic logic links_done();
    return u_link0.done && u_link1.done && u_link2.done && u_link3.done;
  endfunction

  // Wait for every link beat and every expected event, and fail when
  // neither a link beat nor a vertex event has moved for too long
  task automatic finish_traffic(input longint stall_limit);
    longint last_move;
    int progress;
    int last_progress;

    last_move = clk_cycles;
    last_progress = -1;
    while (!(links_done() && u_receiver.finished)) begin
      @(posedge clk);
      progress = link_beats_sent() + u_receiver.events_received;
      if (progress != last_progress) begin
        last_progress = progress;
        last_move = clk_cycles;
      end
      if (clk_cycles - last_move > stall_limit) begin
        fail($sformatf("traffic stalled: %0d of %0d link beats taken, %0d of %0d events received",
                       link_beats_sent(), link_beats_total(), u_receiver.last_index + 1, u_receiver.event_count));
        return;
      end
    end
    $display("bench: traffic done, %0d events received, %0d lost to resets, %0d cut at %0t",
             u_receiver.events_received, u_receiver.skipped, u_receiver.cuts, $time);
  endtask

  // Poll STATUS until IDLE
  task automatic wait_idle();
    logic [31:0] data;
    logic error;

    for (int i = 0; i < 200; i++) begin
      u_apb.read_word(ADDR_STATUS, data, error);
      if (!error && data[0]) begin
        return;
      end
    end
    fail("STATUS.IDLE did not rise after the traffic");
  endtask

  // Compare counters with the case
  logic [43:0] counter_lines [256];

  task automatic check_counters(input string dir);
    string path;
    int checked;

    path = {dir, "/counters.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    for (int i = 0; i < 256; i++) begin
      counter_lines[i] = '1;
    end
    $readmemh(path, counter_lines);
    checked = 0;
    for (int i = 0; i < 256; i++) begin
      if (counter_lines[i] == 44'hFFFFFFFFFFF) begin
        break;
      end
      u_apb.read_expect(counter_lines[i][43:32], counter_lines[i][31:0]);
      checked++;
    end
    $display("bench: %0d registers compared with counters.hex", checked);
  endtask

  // Compare EVENTS with the events received since the last core reset
  int events_since_reset;
  int events_seen;

  always @(posedge clk) begin
    if (core_in_reset) begin
      events_since_reset <= 0;
      events_seen <= u_receiver.events_received;
    end
    else if (u_receiver.events_received != events_seen) begin
      events_since_reset <= events_since_reset + (u_receiver.events_received - events_seen);
      events_seen <= u_receiver.events_received;
    end
  end

  task automatic check_event_counter();
    u_apb.read_expect(ADDR_EVENTS, 32'(events_since_reset));
  endtask

  // Check that the configuration survived an APB reset
  task automatic check_config_kept();
    u_apb.read_expect(ADDR_CTRL, shadow[ADDR_CTRL]);
    u_apb.read_expect(ADDR_D0_MIN, shadow[ADDR_D0_MIN]);
    u_apb.read_expect(ADDR_CHI2_CUT, shadow[ADDR_CHI2_CUT]);
    u_apb.read_expect(ADDR_MIN_TRACKS, shadow[ADDR_MIN_TRACKS]);
  endtask

  // Set the shadow to the reset values of the configuration
  function automatic void reset_shadow();
    for (int a = 0; a <= 12'h02C; a++) begin
      shadow[a] = '0;
    end
    shadow[ADDR_MIN_TRACKS] = 32'd2;
  endfunction

  // After rst_n, check the reset values and write the configuration again.
  // The first read starts in the first pclk cycle after rst_n ends.
  task automatic restore_after_core_reset(input string dir);
    quiet_check = 1'b1;
    reset_shadow();
    u_apb.read_expect(ADDR_CTRL, 32'h0);
    u_apb.read_expect(ADDR_D0_MIN, 32'h0);
    u_apb.read_expect(ADDR_CHI2_CUT, 32'h0);
    u_apb.read_expect(ADDR_MIN_TRACKS, 32'd2);
    u_apb.read_expect(ADDR_EVENTS, 32'h0);
    load_config(dir);
    quiet_check = 1'b0;
  endtask

  // Mean cycles between vertex trailers after the first
  function automatic real trailer_interval(input int first);
    int last;

    last = u_receiver.events_received - 1;
    if (last - first < 1) begin
      return 0.0;
    end
    return real'(u_receiver.trailer_cycle[last] - u_receiver.trailer_cycle[first]) / real'(last - first);
  endfunction

  // Run one case from start to end
  task automatic run_case(input string dir, input int ready_mode);
    setup_case(dir);
    start_traffic(dir, ready_mode);
    finish_traffic(20000);
    wait_idle();
    check_event_counter();
    check_counters(dir);
  endtask

  // Runs

  task automatic test_workload();
    real interval;

    run_case(case_root, 0);
    interval = trailer_interval(1);
    if (u_receiver.events_received < 4) begin
      fail("workload gave too few events for a sustained figure");
    end
    $display("FIGURE event_cycles %0d", int'(interval + 0.5));
    if (interval > real'(EVENT_BUDGET)) begin
      fail($sformatf("mean event interval %.1f cycles is over %0d", interval, EVENT_BUDGET));
    end
  endtask

  task automatic test_full_rate();
    real interval;

    run_case(case_root, 0);
    interval = trailer_interval(1);
    $display("bench: mean event interval %.1f cycles", interval);
    if (interval > real'(EVENT_BUDGET)) begin
      fail($sformatf("mean event interval %.1f cycles is over %0d", interval, EVENT_BUDGET));
    end
  endtask

  // Index of a received event by number, or -1
  function automatic int received_index(input int number);
    for (int i = 0; i < u_receiver.events_received; i++) begin
      if (u_receiver.received_event[i] == number) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Same targets after two histories, each half under its own vtx_tready pattern.
  // Events 0x0201 to 0x0204 repeat as 0x0206 to 0x0209 and must give the same
  // beats, the trailer's event number aside.
  task automatic test_order();
    setup_case(case_root);
    start_traffic(case_root, 1);
    while (u_receiver.events_received < 5 && !u_receiver.finished) begin
      @(posedge clk);
    end
    $display("bench: second half under a bursty vtx_tready at %0t", $time);
    u_receiver.set_mode(2, seed);
    finish_traffic(20000);
    wait_idle();
    check_event_counter();
    check_counters(case_root);

    for (int k = 0; k < 4; k++) begin
      int first;
      int second;

      first = received_index(16'h0201 + k);
      second = received_index(16'h0206 + k);
      if (first < 0 || second < 0) begin
        fail($sformatf("repeated target %0d was not received twice", k));
      end
      else if (u_receiver.received_length[first] != u_receiver.received_length[second]) begin
        fail($sformatf("repeated target %0d gave %0d and %0d beats", k,
                       u_receiver.received_length[first], u_receiver.received_length[second]));
      end
      else begin
        for (int b = 0; b < u_receiver.received_length[first]; b++) begin
          logic [63:0] one;
          logic [63:0] two;

          one = u_receiver.received[u_receiver.received_start[first] + b];
          two = u_receiver.received[u_receiver.received_start[second] + b];
          if (b == u_receiver.received_length[first] - 1) begin
            one[15:0] = '0;
            two[15:0] = '0;
          end
          if (one !== two) begin
            fail($sformatf("repeated target %0d differs at beat %0d: %0h and %0h", k, b, one, two));
          end
        end
      end
    end
    $display("bench: four repeated targets compared with each other");
  endtask

  task automatic test_backpressure();
    setup_case(case_root);
    start_traffic(case_root, 3);
    fork
      begin
        // Hold vtx_tready low across a long stretch so that the engines and the links back up
        while (u_receiver.events_received < 2) begin
          @(posedge clk);
        end
        u_receiver.hold_low = 1'b1;
        repeat (6000) @(posedge clk);
        u_receiver.hold_low = 1'b0;
      end
    join_none
    finish_traffic(20000);
    wait_idle();
    check_event_counter();
    check_counters(case_root);
  endtask

  task automatic test_generic(input int ready_mode);
    run_case(case_root, ready_mode);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic error;
    logic [11:0] configuration [7] = '{ADDR_D0_MIN, ADDR_DUP_BAND, ADDR_CHI2_CUT, ADDR_Z_WINDOW,
                                       ADDR_SEED_VAR, ADDR_MIN_TRACKS, ADDR_COV_FLOOR};
    logic [11:0] unmapped [15] = '{12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h0C4, 12'h0D0, 12'h100, 12'h3FC,
                                   12'hC00, 12'hFFC, 12'h001, 12'h006, 12'h013, 12'h402, 12'h801};

    $display("bench: register map after reset");
    u_apb.read_expect(ADDR_ID, 32'h48560001);
    u_apb.read_expect(ADDR_STATUS, 32'h1);
    u_apb.read_expect(ADDR_EVENTS, 32'h0);
    for (int l = 0; l < 4; l++) begin
      for (int group = 0; group < 7; group++) begin
        u_apb.read_expect(12'h040 + 12'(16 * group) + 12'(4 * l), 32'h0);
      end
      u_apb.read_expect(12'h0B0 + 12'(4 * l), 32'h0);
    end

    $display("bench: unused bits, MIN_TRACKS saturation and COV_FLOOR_K");
    apb_write(ADDR_CTRL, 32'h0);
    foreach (configuration[i]) begin
      apb_write(configuration[i], 32'hFFFFFFFF);
      u_apb.read_expect(configuration[i], read_value(configuration[i], 32'hFFFFFFFF));
    end
    for (int value = 0; value < 4; value++) begin
      apb_write(ADDR_MIN_TRACKS, 32'(value));
      u_apb.read_expect(ADDR_MIN_TRACKS, value < 2 ? 32'd2 : 32'(value));
    end
    apb_write(ADDR_MIN_TRACKS, 32'd31);
    u_apb.read_expect(ADDR_MIN_TRACKS, 32'd31);
    apb_write(ADDR_MIN_TRACKS, 32'h20);
    u_apb.read_expect(ADDR_MIN_TRACKS, 32'd2);
    apb_write(ADDR_COV_FLOOR, 32'h5);
    u_apb.read_expect(ADDR_COV_FLOOR, 32'h0);

    $display("bench: refused accesses");
    foreach (unmapped[i]) begin
      u_apb.read_refused(unmapped[i]);
      u_apb.write_refused(unmapped[i], 32'h1, 4'hF);
    end
    apb_write(ADDR_D0_MIN, 32'h1234);
    u_apb.write_refused(ADDR_D0_MIN, 32'h5678, 4'h3);
    u_apb.write_refused(ADDR_D0_MIN, 32'h5678, 4'h0);
    u_apb.write_refused(ADDR_D0_MIN, 32'h5678, 4'hE);
    u_apb.read_expect(ADDR_D0_MIN, 32'h1234);
    u_apb.write_refused(ADDR_ID, 32'h0, 4'hF);
    u_apb.write_refused(ADDR_STATUS, 32'h0, 4'hF);
    u_apb.write_refused(ADDR_EVENTS, 32'h5, 4'hF);
    u_apb.write_refused(12'h040, 32'h5, 4'hF);
    u_apb.write_refused(12'h0BC, 32'h5, 4'hF);
    u_apb.read_expect(ADDR_ID, 32'h48560001);
    u_apb.read_expect(12'h040, 32'h0);

    $display("bench: table load and readback");
    setup_case(case_root);
    apb_write(ADDR_CTRL, 32'h0);
    check_table({case_root, "/sincos.hex"}, ADDR_SINCOS);
    check_table({case_root, "/recip.hex"}, ADDR_RECIP);
    apb_write(ADDR_CTRL, shadow[ADDR_CTRL] | 32'h1);

    $display("bench: refused accesses while ENABLE is 1");
    u_apb.write_refused(ADDR_D0_MIN, shadow[ADDR_D0_MIN] ^ 32'h5, 4'hF);
    u_apb.read_expect(ADDR_D0_MIN, shadow[ADDR_D0_MIN]);
    u_apb.write_refused(ADDR_MIN_TRACKS, 32'h7, 4'hF);
    u_apb.read_expect(ADDR_MIN_TRACKS, shadow[ADDR_MIN_TRACKS]);
    u_apb.write_refused(ADDR_COV_FLOOR, 32'h3, 4'hF);
    u_apb.read_refused(ADDR_SINCOS + 12'h10);
    u_apb.write_refused(ADDR_SINCOS + 12'h10, 32'h0, 4'hF);
    u_apb.read_refused(ADDR_RECIP + 12'h20);
    u_apb.write_refused(ADDR_RECIP + 12'h20, 32'h0, 4'hF);

    $display("bench: traffic");
    start_traffic(case_root, 0);

    // Stop the output once the links are in, so that the block stays busy
    while (!links_done()) begin
      @(posedge clk);
    end
    u_receiver.hold_low = 1'b1;
    apb_write(ADDR_CTRL, 32'h0);
    u_apb.read_word(ADDR_STATUS, data, error);
    if (error || data[0]) begin
      fail("STATUS.IDLE is not 0 with an event held in the block");
    end
    u_apb.write_refused(ADDR_D0_MIN, shadow[ADDR_D0_MIN] ^ 32'h5, 4'hF);
    u_apb.read_refused(ADDR_RECIP);
    u_apb.write_refused(ADDR_SINCOS, 32'h0, 4'hF);
    u_apb.read_word(ADDR_STATUS, data, error);
    if (error || data[0]) begin
      fail("STATUS.IDLE rose while vtx_tready was held low");
    end
    u_apb.read_expect(ADDR_D0_MIN, shadow[ADDR_D0_MIN]);
    u_receiver.hold_low = 1'b0;
    finish_traffic(20000);
    wait_idle();
    check_event_counter();
    check_counters(case_root);
    check_table({case_root, "/sincos.hex"}, ADDR_SINCOS);

    $display("bench: accesses while rst_n is in effect");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    u_apb.read_refused(ADDR_ID);
    u_apb.read_refused(ADDR_D0_MIN);
    u_apb.write_refused(ADDR_D0_MIN, 32'h77, 4'hF);
    u_apb.read_refused(ADDR_EVENTS);
    u_apb.read_refused(ADDR_SINCOS);
    @(negedge clk);
    rst_n = 1'b1;
    restore_after_core_reset(case_root);
    u_apb.read_expect(12'h040, 32'h0);
    test_counter_saturation();
  endtask

  // Drive the link and quadrant counters with the bench's own events:
  // CUT_DROP of every link and QUAD_DROP of quadrant 0 past 0xFFFF, and the
  // other counters to values that set many of their bits. Every event comes
  // out as a trailer alone, with the overflow bit and its trailer errors.
  task automatic test_counter_saturation();
    localparam logic [15:0] FIRST = 16'h1000;
    localparam int EVENTS = 360;
    int quadrant_events [4];
    int trailer_errors [4];
    logic [3:0] flags;

    $display("bench: counters with %0d events of 255 tracks on every link", EVENTS);
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_D0_MIN, 32'h0100);
    apb_write(ADDR_CTRL, 32'h1);
    u_receiver.clear_expected();
    quadrant_events = '{0, 0, 0, 0};
    trailer_errors = '{0, 0, 0, 0};
    for (int e = 0; e < EVENTS; e++) begin
      for (int l = 0; l < 4; l++) begin
        flags[l] = u_link0.counter_trailer_error(e, l);
        trailer_errors[l] += int'(flags[l]);
      end
      quadrant_events[u_link0.counter_quadrant(e)]++;
      u_receiver.expect_trailer({35'h0, 1'b1, flags, 3'h0, 5'h0, FIRST + 16'(e)});
    end
    u_receiver.set_mode(0, seed);
    quiet_check = 1'b0;
    fork
      u_link0.send_counter_events(FIRST, EVENTS);
      u_link1.send_counter_events(FIRST, EVENTS);
      u_link2.send_counter_events(FIRST, EVENTS);
      u_link3.send_counter_events(FIRST, EVENTS);
    join_none
    #1.0;
    finish_traffic(20000);
    wait_idle();
    for (int l = 0; l < 4; l++) begin
      u_apb.read_expect(12'h040 + 12'(4 * l), 32'(EVENTS * (l + 1)));
      u_apb.read_expect(12'h050 + 12'(4 * l), 32'hFFFF);
      u_apb.read_expect(12'h060 + 12'(4 * l), 32'(EVENTS * (l + 1)));
      u_apb.read_expect(12'h070 + 12'(4 * l), 32'h0);
      u_apb.read_expect(12'h080 + 12'(4 * l), 32'h0);
      u_apb.read_expect(12'h090 + 12'(4 * l), 32'h0);
      u_apb.read_expect(12'h0A0 + 12'(4 * l), 32'(trailer_errors[l]));
      u_apb.read_expect(12'h0B0 + 12'(4 * l), (240 * quadrant_events[l] > 32'hFFFF) ? 32'hFFFF : 32'(240 * quadrant_events[l]));
    end
    u_apb.read_expect(ADDR_EVENTS, 32'(EVENTS));
  endtask
  // Wait until link 0, the busiest link of the reset cases, has sent some trailers
  task automatic wait_trailers(input int trailers, input int cycles);
    longint start;

    start = clk_cycles;
    while (u_link0.trailers < trailers && clk_cycles - start < 200000) begin
      @(posedge clk);
    end
    repeat (cycles) @(posedge clk);
  endtask

  // Wait until the vertex stream is inside an event
  task automatic wait_vertex_cut();
    longint start;

    start = clk_cycles;
    while (u_receiver.partial_count < 6 && clk_cycles - start < 200000) begin
      @(posedge clk);
    end
  endtask

  // Core reset inside an event of link 0, then again inside a vertex event
  task automatic test_reset_core();
    setup_case(case_root);
    start_traffic(case_root, 1);
    for (int point = 0; point < 2; point++) begin
      if (point == 0) begin
        wait_trailers(4, 17);
      end
      else begin
        wait_vertex_cut();
      end
      $display("bench: rst_n asserted after %0d link beats and %0d events at %0t",
               link_beats_sent(), u_receiver.events_received, $time);
      pulse_core_reset();
      restore_after_core_reset(case_root);
    end
    finish_traffic(20000);
    if (u_receiver.cuts == 0) begin
      fail("no vertex event was cut by the reset");
    end
    wait_idle();
    check_event_counter();
    check_counters(case_root);

    // Leave SEED_VAR at its reset value after a further rst_n
    $display("bench: rst_n between cases, then %s/seed_default without SEED_VAR", case_root);
    pulse_core_reset();
    restore_after_core_reset({case_root, "/seed_default"});
    u_apb.read_expect(ADDR_SEED_VAR, 32'h0);
    start_traffic({case_root, "/seed_default"}, 1);
    finish_traffic(20000);
    wait_idle();
    check_event_counter();
    check_counters({case_root, "/seed_default"});

    reset_sweep({case_root, "/relay"});
  endtask

  // Wait until every link has sent a number of trailers
  task automatic wait_all_trailers(input int trailers);
    longint start;

    start = clk_cycles;
    while (!(u_link0.trailers >= trailers && u_link1.trailers >= trailers &&
             u_link2.trailers >= trailers && u_link3.trailers >= trailers)) begin
      @(posedge clk);
      if (clk_cycles - start > 20000) begin
        fail($sformatf("the links did not send %0d trailers each", trailers));
        return;
      end
    end
  endtask

  // Assert rst_n 0, 1, 2 and more cycles after the last trailer of each
  // sweep event, so that some reset meets trk_last in the relays between
  // the router and an engine and another meets a trk_credit pulse on its
  // way back. Each sweep event is followed by an empty event that the
  // links discard after the reset. The last four events must come out.
  task automatic reset_sweep(input string dir);
    int steps;

    pulse_core_reset();
    restore_after_core_reset(dir);
    start_traffic(dir, 0);
    steps = (u_receiver.event_count - 4) / 2;
    $display("bench: rst_n swept over %0d cycles after the last trailer of an event", steps);
    for (int offset = 0; offset < steps; offset++) begin
      wait_all_trailers(2 * offset + 2);
      repeat (offset) @(posedge clk);
      pulse_core_reset();
      restore_after_core_reset(dir);
    end
    finish_traffic(20000);
    wait_idle();
    check_event_counter();
    check_counters(dir);
    if (events_since_reset != 4) begin
      fail($sformatf("%0d events came out after the last reset of the sweep, expected 4", events_since_reset));
    end
  endtask

  // One access with a reset asserted a given number of pclk cycles into it
  task automatic reset_during_access(input logic core, input logic write, input int offset, input logic [31:0] value);
    logic [31:0] data;
    logic [31:0] previous;
    logic error;
    logic completed;

    #1.1;
    fork
      u_apb.access(write, ADDR_D0_MIN, value ^ 32'hFF, 4'hF, data, error, completed);
      begin
        @(posedge pclk);
        repeat (offset) @(posedge pclk);
        #2.3;
        if (core) begin
          rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
        end
        else begin
          presetn = 1'b0;
          #(10.0 * APB_RESET_CYCLES);
          presetn = 1'b1;
        end
      end
    join

    // Check the data of an interrupted read that ended normally
    if (!write && completed && !error && data !== shadow[ADDR_D0_MIN]) begin
      fail($sformatf("read of D0_MIN across a reset gave 0x%08h, expected 0x%08h", data, shadow[ADDR_D0_MIN]));
    end
    previous = shadow[ADDR_D0_MIN];
    if (core) begin
      reset_shadow();
    end

    // Read what an interrupted write left, in the first pclk cycle after
    // the reset ends. A core reset clears D0_MIN whether or not the clk side
    // had taken the write, so a write served again after the reset shows
    // here. After an APB reset D0_MIN holds its old value, or the new one
    // when the clk side had taken the write.
    if (write) begin
      u_apb.read_word(ADDR_D0_MIN, data, error);
      if (error) begin
        fail("read of D0_MIN after a reset ended with PSLVERR");
      end
      else if (core ? (data !== 32'h0) : (data !== previous && data !== read_value(ADDR_D0_MIN, value ^ 32'hFF))) begin
        fail($sformatf("D0_MIN is 0x%08h after %s in a write of 0x%08h", data, core ? "rst_n" : "presetn",
                       read_value(ADDR_D0_MIN, value ^ 32'hFF)));
      end
    end

    // Write in the first pclk cycle after the reset ends, or after the read
    u_apb.write_ok(ADDR_D0_MIN, value);
    u_apb.read_expect(ADDR_D0_MIN, value);
    shadow[ADDR_D0_MIN] = read_value(ADDR_D0_MIN, value);
  endtask

  task automatic bridge_reset_loop(input logic core);
    int length;

    u_apb.write_ok(ADDR_D0_MIN, shadow[ADDR_D0_MIN]);
    length = u_apb.last_cycles + 1;
    $display("bench: %s in each of the %0d pclk cycles of an access and one after",
             core ? "rst_n" : "presetn", length);
    for (int offset = 0; offset <= length; offset++) begin
      reset_during_access(core, 1'b1, offset, 32'h100 + 32'(offset));
      reset_during_access(core, 1'b0, offset, 32'h200 + 32'(offset));
    end
  endtask

  // APB reset in mid-traffic, then both resets across the bridge
  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;
    logic completed;

    setup_case(case_root);
    start_traffic(case_root, 0);
    wait_link_beats(link_beats_total() / 2);
    $display("bench: presetn asserted during an access after %0d link beats at %0t", link_beats_sent(), $time);
    #1.1;
    fork
      u_apb.access(1'b0, ADDR_CHI2_CUT, 32'h0, 4'h0, data, error, completed);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2.3;
        presetn = 1'b0;
        #(10.0 * APB_RESET_CYCLES);
        presetn = 1'b1;
      end
    join
    check_config_kept();
    finish_traffic(20000);
    wait_idle();
    check_event_counter();
    check_counters(case_root);

    apb_write(ADDR_CTRL, 32'h0);
    bridge_reset_loop(1'b0);
    check_config_kept();
    bridge_reset_loop(1'b1);
    u_apb.read_expect(ADDR_CTRL, 32'h0);
    u_apb.read_expect(ADDR_MIN_TRACKS, 32'd2);
  endtask

  // Both resets together, after a random start
  task automatic test_reset_both();
    setup_case(case_root);
    start_traffic(case_root, 1);
    wait_trailers(8, 91);
    $display("bench: rst_n and presetn asserted after %0d link beats and %0d events at %0t",
             link_beats_sent(), u_receiver.events_received, $time);
    pulse_both_resets();
    restore_after_core_reset(case_root);
    finish_traffic(20000);
    wait_idle();
    check_event_counter();
    check_counters(case_root);
  endtask

  // First event after rst_n, one case per cycle of link 3's header against
  // link 0's bad headers
  localparam int FIRST_EVENT_CASES = 8;

  function automatic string first_event_case(input int index);
    case (index)
      0:       return "two_before";
      1:       return "one_before";
      2:       return "same_cycle";
      3:       return "one_after";
      4:       return "two_after";
      5:       return "tie_ahead";
      6:       return "tie_clean";
      default: return "tie_tlast";
    endcase
  endfunction

  // Each case starts after its own rst_n. The links start together, so
  // every beat reaches its port in the cycle that its idle counts give.
  task automatic test_first_event();
    string dir;
    int first;
    int skipped;
    int number;
    int flags;
    int vertices;
    int tracks;
    logic [63:0] beat;
    logic [31:0] data;
    logic [31:0] header_errors [4];
    logic [31:0] discards [4];
    logic error;

    dir = {case_root, "/", first_event_case(0)};
    $display("bench: loading tables from %s", dir);
    apb_write(ADDR_CTRL, 32'h0);
    load_table({dir, "/sincos.hex"}, ADDR_SINCOS);
    load_table({dir, "/recip.hex"}, ADDR_RECIP);

    for (int i = 0; i < FIRST_EVENT_CASES; i++) begin
      dir = {case_root, "/", first_event_case(i)};
      $display("bench: rst_n, then %s", dir);
      pulse_core_reset();
      restore_after_core_reset(dir);
      first = u_receiver.events_received;
      skipped = u_receiver.skipped;
      start_traffic(dir, 0);
      finish_traffic(20000);
      wait_idle();
      check_event_counter();
      check_counters(dir);

      // Check that the first event listed is the first to come out
      if (u_receiver.events_received == first) begin
        fail($sformatf("%s: no event came out", dir));
      end
      else if (u_receiver.received_event[first] != u_receiver.event_number[0] || u_receiver.skipped != skipped) begin
        fail($sformatf("%s: first event 0x%04h came out, expected 0x%04h", dir,
                       u_receiver.received_event[first], u_receiver.event_number[0]));
      end

      // Report the first event and the counters of its rules
      beat = u_receiver.received[u_receiver.received_start[first]];
      number = u_receiver.received_event[first];
      flags = u_receiver.received_flags[first];
      vertices = (u_receiver.received_length[first] - 1) / 2;
      tracks = (vertices > 0) ? int'(beat[52:48]) : 0;
      for (int l = 0; l < 4; l++) begin
        u_apb.read_word(12'h090 + 12'(4 * l), data, error);
        header_errors[l] = data;
        u_apb.read_word(12'h080 + 12'(4 * l), data, error);
        discards[l] = data;
      end
      $display("bench: %s: first event 0x%04h, link flags %04b, %0d vertices, %0d tracks in the first",
               first_event_case(i), number[15:0], flags[3:0], vertices, tracks);
      $display("bench: %s: HDR_ERR %0d %0d %0d %0d, DISCARD %0d %0d %0d %0d", first_event_case(i),
               header_errors[0], header_errors[1], header_errors[2], header_errors[3],
               discards[0], discards[1], discards[2], discards[3]);
    end
  endtask

  // Split +test at commas into runs that follow each other
  function automatic void split_runs();
    int start;

    run_count = 0;
    start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        if (run_count < 4) begin
          runs[run_count] = test.substr(start, i - 1);
        end
        run_count++;
        start = i + 1;
      end
    end
  endfunction

  // Initial state and run selection
  initial begin
    errors = 0;
    armed = 1'b0;
    apb_edges = 0;
    quiet_check = 1'b1;
    clk_cycles = 0;
    events_since_reset = 0;
    events_seen = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reset_shadow();
    clk_period = 1.0396;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0396;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    split_runs();
    $display("bench: test %s, clk period %.4f ns, seed %0d", test, clk_period, seed);
  end

  initial begin
    longint limit_ns;

    // Watchdog
    limit_ns = 1000000;
    #(limit_ns);
    $display("BENCH FAIL: watchdog expired after %0d ns in test %s", limit_ns, test);
    $finish;
  end

  initial begin
    // Power-up reset of both domains at their minimum lengths
    #0.1;
    repeat (3) @(posedge clk);
    armed = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(10.0 * APB_RESET_CYCLES);
        presetn = 1'b1;
      end
    join
    repeat (8) @(posedge clk);

    // Run each test in turn, a later one after an rst_n of its own. An if
    // chain selects the run, because Icarus compares strings in a case
    // statement by their widths.
    if (run_count > 4) begin
      fail($sformatf("+test names %0d runs, at most 4", run_count));
      run_count = 0;
    end
    for (int r = 0; r < run_count; r++) begin
      case_root = {"tests/cases/top/", runs[r]};
      if (r > 0) begin
        $display("bench: rst_n before run %s", runs[r]);
        pulse_core_reset();
        quiet_check = 1'b1;
      end
      if (runs[r] == "workload") begin
        test_workload();
      end
      else if (runs[r] == "full_rate") begin
        test_full_rate();
      end
      else if (runs[r] == "order") begin
        test_order();
      end
      else if (runs[r] == "edges") begin
        test_generic(1);
      end
      else if (runs[r] == "select") begin
        test_generic(0);
      end
      else if (runs[r] == "errors") begin
        test_generic(1);
      end
      else if (runs[r] == "align") begin
        test_generic(2);
      end
      else if (runs[r] == "backpressure") begin
        test_backpressure();
      end
      else if (runs[r] == "apb") begin
        test_apb();
      end
      else if (runs[r] == "reset_core") begin
        test_reset_core();
      end
      else if (runs[r] == "reset_apb") begin
        test_reset_apb();
      end
      else if (runs[r] == "reset_both") begin
        test_reset_both();
      end
      else if (runs[r] == "first_event") begin
        test_first_event();
      end
      else begin
        fail($sformatf("unknown test %s", runs[r]));
      end
    end

    errors += u_apb.errors + u_receiver.errors;
    errors += u_link0.errors + u_link1.errors + u_link2.errors + u_link3.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    end
    $finish;
  end

endmodule
