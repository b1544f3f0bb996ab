// Core reset crossing testbench

module reset_cross_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CorePeriodNs = 8.316;
  localparam real ApbPeriodNs = 25.0;
  localparam real ShiftPeriodNs = 40.0;
  localparam real DeadlineNs = 2.0e7;
  localparam int ApbWaitLimit = 200;
  localparam real ResetCheckNs = 3.0;
  localparam int ResetEdges = 4;
  localparam int PrintedErrors = 25;
  localparam int NumTests = 4;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrLayerEnable = 12'h010;
  localparam logic [11:0] AddrUnmapped = 12'h07C;
  localparam logic [11:0] AddrBandMap = 12'h800;
  localparam logic [31:0] IdBase = 32'h4154_5200;
  localparam logic [31:0] LayerEnableReset = 32'h0000_00FF;
  localparam logic [31:0] LayerEnableWritten = 32'h0000_005A;

  // Memory arrays of the kit's behavioral SRAM models
`define RESET_CROSS_BAND_MAP dut.u_band_map.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory
`define RESET_CROSS_BUFFER(l) dut.u_charge[l].u_buffer
`define RESET_CROSS_BUFFER_WORDS(l) dut.u_charge[l].u_buffer.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic [319:0] pad_data = '0;
  logic [7:0]   pad_valid = '0;
  logic         pad_sof = 1'b0;
  logic [7:0]   strip_valid = '0;
  logic [55:0]  strip_group = '0;
  logic [191:0] strip_charge = '0;
  logic [95:0]  strip_bcid = '0;
  wire          cand_valid;
  wire  [53:0]  cand_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  ananas_trg dut (.*);

  // Run state
  string test_names [NumTests] = '{"apb_completion", "test_mode_band_map", "band_map_late_reset",
                                   "charge_buffer_late_reset"};
  bit test_selected [NumTests];
  bit test_done [NumTests];
  int test_failures [NumTests];
  string test_name = "setup";
  int errors = 0;
  int test_errors = 0;
  int printed = 0;
  int seed = 1;

  function automatic void fail(input string message);
    errors++;
    test_errors++;
    if (printed < PrintedErrors) begin
      $display("ERROR %0.1f ns: %s: %s", $realtime, test_name, message);
    end else if (printed == PrintedErrors) begin
      $display("ERROR %0.1f ns: %s: more errors follow, counted but not printed", $realtime, test_name);
    end
    printed++;
  endfunction

  function automatic void progress(input string message);
    $display("%0.1f ns: %s: %s", $realtime, test_name, message);
  endfunction

  // Random numbers from the seed, the same in every simulator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void finish_run();
    int ran;
    bit complete;
    ran = 0;
    complete = 1'b1;
    for (int t = 0; t < NumTests; t++) begin
      if (!test_selected[t]) begin
        continue;
      end
      if (test_done[t]) begin
        ran++;
        if (test_failures[t] == 0) begin
          $display("%s: passed", test_names[t]);
        end else begin
          $display("%s: failed with %0d errors", test_names[t], test_failures[t]);
        end
      end else begin
        complete = 1'b0;
        $display("%s: did not finish", test_names[t]);
      end
    end
    if (errors == 0 && complete && ran > 0) begin
      $display("RESET CROSS PASS");
      $finish;
    end else begin
      $display("FAIL reset cross: %0d errors, %0d tests finished", errors, ran);
      $fatal(1, "reset cross check failed");
    end
  endfunction

  // Clocks, stopped low and restarted so that every point of a sweep sees the same phase
  real core_period_ns = CorePeriodNs;
  real apb_period_ns = ApbPeriodNs;
  real apb_phase_ns = 3.1;
  bit clocks_on = 1'b0;
  bit core_parked = 1'b1;
  bit apb_parked = 1'b1;
  realtime epoch = 0.0;

  initial begin
    forever begin
      wait (clocks_on);
      core_parked = 1'b0;
      while (clocks_on) begin
        #(core_period_ns / 2.0);
        clk = 1'b1;
        #(core_period_ns / 2.0);
        clk = 1'b0;
      end
      core_parked = 1'b1;
    end
  end

  initial begin
    forever begin
      wait (clocks_on);
      apb_parked = 1'b0;
      #(apb_phase_ns);
      while (clocks_on) begin
        #(apb_period_ns / 2.0);
        apb_clk = 1'b1;
        #(apb_period_ns / 2.0);
        apb_clk = 1'b0;
      end
      apb_parked = 1'b1;
    end
  end

  function automatic bit same_time(input realtime a, input realtime b);
    return (a - b < 0.001) && (b - a < 0.001);
  endfunction

  task automatic restart_clocks(input real core_ns, input real apb_ns);
    clocks_on = 1'b0;
    wait (core_parked && apb_parked);
    #20;
    core_period_ns = core_ns;
    apb_period_ns = apb_ns;
    epoch = $realtime;
    clocks_on = 1'b1;
  endtask

  // Watchdog
  initial begin
    #(DeadlineNs);
    fail($sformatf("watchdog: no verdict after %0.0f ns", DeadlineNs));
    finish_run();
  end

  // APB master, driving at falling edges of apb_clk and sampling at rising edges
  bit watch_ready = 1'b1;
  realtime ready_rise = 0.0;

  always @(posedge apb_pready) begin
    ready_rise = $realtime;
  end

  // A completion is apb_pready high at an edge that closes an access cycle
  always @(posedge apb_clk) begin
    if (watch_ready && apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
      fail("apb_pready high outside an access phase");
    end
  end

  // Errors only with a completion
  string bus_point = "";

  always @(posedge apb_clk) begin
    if (watch_ready && apb_pslverr === 1'b1 && apb_pready !== 1'b1) begin
      fail($sformatf("apb_pslverr high while apb_pready is %b%s", apb_pready, bus_point));
    end
  end

  // Look again shortly after a reset falls. The delay is longer than the largest skew that apb_completion gives
  // the APB domain's copy of the core reset, so that copy has fallen too.
  always @(negedge rst_n or negedge apb_rst_n) begin
    #(ResetCheckNs);
    if (apb_pslverr !== 1'b0 && apb_pready !== 1'b1) begin
      fail($sformatf("apb_pslverr is %b with apb_pready %b %0.1f ns after a reset%s", apb_pslverr, apb_pready,
                     ResetCheckNs, bus_point));
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit completed);
    int waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
      if (apb_pready !== 1'b0 && apb_pready !== 1'b1) begin
        fail($sformatf("apb_pready is %b in a transfer to 0x%03h", apb_pready, addr));
      end
    end while (apb_pready !== 1'b1 && waits < ApbWaitLimit);
    completed = (apb_pready === 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_idle_inputs();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  // Both resets, the APB domain released first
  task automatic reset_both();
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_idle_inputs();
    repeat (ResetEdges) @(posedge clk);
    repeat (ResetEdges) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    repeat (ResetEdges) @(posedge clk);
    repeat (ResetEdges) @(posedge apb_clk);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit completed;
    apb_transfer(1'b1, addr, data, rdata, error, completed);
    if (!completed) begin
      fail($sformatf("write 0x%03h: no apb_pready after %0d cycles", addr, ApbWaitLimit));
      reset_both();
    end else if (error !== 1'b0) begin
      fail($sformatf("write 0x%03h: apb_pslverr is %b", addr, error));
    end
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    bit error;
    bit completed;
    apb_transfer(1'b0, addr, 32'h0, data, error, completed);
    ok = completed && error === 1'b0;
    if (!completed) begin
      fail($sformatf("read 0x%03h: no apb_pready after %0d cycles", addr, ApbWaitLimit));
      reset_both();
    end else if (error !== 1'b0) begin
      fail($sformatf("read 0x%03h: apb_pslverr is %b", addr, error));
    end
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit ok;
    read_reg(addr, data, ok);
    if (ok && data !== expected) begin
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    end
  endtask

  task automatic check_id(input string what);
    logic [31:0] data;
    bit ok;
    read_reg(AddrId, data, ok);
    if (ok && data[31:1] !== IdBase[31:1]) begin
      fail($sformatf("%s: ID reads 0x%08h", what, data));
    end
  endtask

  // Band map entries
  function automatic logic [11:0] entry_low(input logic [7:0] index);
    return AddrBandMap + {index, 3'b000};
  endfunction

  function automatic logic [11:0] entry_high(input logic [7:0] index);
    return AddrBandMap + {index, 3'b100};
  endfunction

  task automatic write_entry(input logic [7:0] index, input logic [63:0] word);
    write_reg(entry_low(index), word[31:0]);
    write_reg(entry_high(index), {2'b00, word[61:32]});
  endtask

  task automatic read_entry(input logic [7:0] index, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    bit ok;
    read_reg(entry_low(index), low, ok);
    read_reg(entry_high(index), high, ok);
    word = {high, low};
  endtask

  // Copies of the SRAM arrays
  logic [63:0] band_map_copy [256];
  logic [31:0] buffer_copy [8][512];

  function automatic void copy_band_map();
    for (int i = 0; i < 256; i++) begin
      band_map_copy[i] = `RESET_CROSS_BAND_MAP[i];
    end
  endfunction

  // Compare the band map with its copy, except the exempt entries, and return the number of entries that differ
  bit band_map_exempt [256];

  function automatic int compare_band_map(input string what);
    int changed;
    changed = 0;
    for (int i = 0; i < 256; i++) begin
      if (!band_map_exempt[i] && `RESET_CROSS_BAND_MAP[i] !== band_map_copy[i]) begin
        changed++;
        fail($sformatf("%s: band map entry 0x%02h changed from 0x%016h to 0x%016h", what, i, band_map_copy[i],
                       `RESET_CROSS_BAND_MAP[i]));
      end
    end
    return changed;
  endfunction

  function automatic logic [31:0] buffer_word(input int layer, input int address);
    case (layer)
      0: return `RESET_CROSS_BUFFER_WORDS(0)[address];
      1: return `RESET_CROSS_BUFFER_WORDS(1)[address];
      2: return `RESET_CROSS_BUFFER_WORDS(2)[address];
      3: return `RESET_CROSS_BUFFER_WORDS(3)[address];
      4: return `RESET_CROSS_BUFFER_WORDS(4)[address];
      5: return `RESET_CROSS_BUFFER_WORDS(5)[address];
      6: return `RESET_CROSS_BUFFER_WORDS(6)[address];
      default: return `RESET_CROSS_BUFFER_WORDS(7)[address];
    endcase
  endfunction

  function automatic void copy_buffers();
    for (int l = 0; l < 8; l++) begin
      for (int a = 0; a < 512; a++) begin
        buffer_copy[l][a] = buffer_word(l, a);
      end
    end
  endfunction

  // Writes at port A of each charge buffer
  int buffer_writes [8];

  for (genvar l = 0; l < 8; l++) begin : g_buffer_writes
    always @(posedge clk) begin
      if (`RESET_CROSS_BUFFER(l).u_sram.u_macro.A_MEN === 1'b1) begin
        buffer_writes[l]++;
      end
    end
  end

  // Hold a core reset low for four core edges and release it between a falling and a rising edge of clk
  task automatic hold_core_reset();
    repeat (ResetEdges) @(posedge clk);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // The core reset pulse of a completion point, with the APB domain's copy of it late by the skew
  task automatic core_reset_apb_late(input realtime at, input real skew_ns);
    #(at - $realtime);
    rst_n = 1'b0;
    if (skew_ns > 0.0) begin
      force dut.u_apb.core_apb_rst_n = 1'b1;
      fork
        begin
          #(skew_ns);
          release dut.u_apb.core_apb_rst_n;
        end
        hold_core_reset();
      join
    end else begin
      hold_core_reset();
    end
  endtask

  // Write LAYER_ENABLE, then read the register under test
  task automatic completion_transfers(input logic [11:0] addr, output logic [31:0] rdata, output bit error,
                                      output bit completed, output realtime write_ready);
    logic [31:0] unused;
    bit write_error;
    bit write_completed;
    apb_transfer(1'b1, AddrLayerEnable, LayerEnableWritten, unused, write_error, write_completed);
    write_ready = ready_rise - epoch;
    if (!write_completed || write_error !== 1'b0) begin
      fail($sformatf("the LAYER_ENABLE write before the read failed (completed %b, apb_pslverr %b)", write_completed,
                     write_error));
    end
    repeat (2) @(negedge apb_clk);
    apb_transfer(1'b0, addr, 32'h0, rdata, error, completed);
  endtask

  // Test apb_completion: a core reset shortly before the APB side takes the acknowledge, or in the cycle after it
  // while apb_pready is high
  task automatic test_apb_completion();
    real offsets_ns [25] = '{-0.1, -0.3, -0.6, -0.8, -1.0, -1.5, -2.0, -3.0, -5.0, -8.0, -12.0, -20.0, -30.0,
                             -40.0, -60.0, 0.3, 1.0, 3.0, 6.0, 10.0, 12.0, 13.0, 16.0, 20.0, 24.0};
    real skews_ns [3] = '{0.7, 0.0, 2.0};
    logic [11:0] addresses [2] = '{AddrLayerEnable, AddrUnmapped};
    logic [11:0] addr;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit error;
    bit completed;
    realtime write_ready;
    realtime write_reference;
    realtime edge_k;
    string point;
    bit good;
    int answered;
    int repeated;

    restart_clocks(CorePeriodNs, ApbPeriodNs);
    reset_both();
    for (int a = 0; a < 2; a++) begin
      addr = addresses[a];
      expected = (addr == AddrLayerEnable) ? LayerEnableWritten : 32'h0;
      answered = 0;
      repeated = 0;

      // Find edge K in an undisturbed read
      restart_clocks(CorePeriodNs, ApbPeriodNs);
      completion_transfers(addr, rdata, error, completed, write_reference);
      edge_k = ready_rise - epoch;
      if (!completed || rdata !== expected || error !== (addr == AddrUnmapped)) begin
        fail($sformatf("undisturbed read of 0x%03h: completed %b, 0x%08h, apb_pslverr %b", addr, completed, rdata, error));
      end
      progress($sformatf("read of 0x%03h: apb_pready rises at edge K, %0.3f ns after the clocks start", addr, edge_k));

      for (int s = 0; s < 3; s++) begin
        for (int o = 0; o < 25; o++) begin
          point = $sformatf("read 0x%03h, skew %0.1f ns, core reset %0.1f ns %s edge K", addr, skews_ns[s],
                            (offsets_ns[o] < 0.0) ? -offsets_ns[o] : offsets_ns[o],
                            (offsets_ns[o] < 0.0) ? "before" : "after");
          bus_point = {", ", point};
          restart_clocks(CorePeriodNs, ApbPeriodNs);
          fork
            completion_transfers(addr, rdata, error, completed, write_ready);
            core_reset_apb_late(epoch + edge_k + offsets_ns[o], skews_ns[s]);
          join
          if (!same_time(write_ready, write_reference)) begin
            fail($sformatf("%s: the clocks' phase differs from the undisturbed read", point));
          end

          // One answer, from before the reset or from the access made again after it
          if (!completed) begin
            fail($sformatf("%s: no apb_pready after %0d cycles", point, ApbWaitLimit));
            reset_both();
            continue;
          end
          if (addr == AddrLayerEnable) begin
            good = (error === 1'b0) && (rdata === LayerEnableWritten || rdata === LayerEnableReset);
          end else begin
            good = (error === 1'b1) && (rdata === 32'h0);
          end
          if (!good) begin
            fail($sformatf("%s: completes with 0x%08h, apb_pslverr %b", point, rdata, error));
          end else if (ready_rise - epoch > edge_k + 1.0) begin
            repeated++;
            progress($sformatf("%s: 0x%08h, apb_pslverr %b, made again after the reset", point, rdata, error));
          end else begin
            answered++;
            progress($sformatf("%s: 0x%08h, apb_pslverr %b, answered at edge K", point, rdata, error));
          end

          // Transfers after the reset
          check_reg(AddrLayerEnable, LayerEnableReset, {point, ", next read"});
          check_id({point, ", next read"});
        end
      end
      bus_point = "";
      progress($sformatf("read of 0x%03h: %0d points answered at edge K, %0d made again after the reset", addr,
                         answered, repeated));
    end
  endtask

  // Test test_mode_band_map: scan_en and both resets fall together while a HIGH write waits
  localparam logic [7:0] ModeEntry = 8'h05;
  localparam logic [63:0] ModeWord = 64'h0162_8A28_A28A_28A2;
  localparam logic [31:0] ModeLow = 32'h2812_3BC9;
  localparam logic [31:0] ModeHigh = 32'hD093_8CB3;

  task automatic test_mode_reset();
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_idle_inputs();
    repeat (ResetEdges) @(posedge clk);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
  endtask

  task automatic mode_request_sweep();
    logic [63:0] loaded_word;
    logic [63:0] now;
    int changed;

    for (int n = 0; n <= 13; n++) begin
      read_entry(ModeEntry, loaded_word);
      if (loaded_word[61:0] !== ModeWord[61:0]) begin
        write_entry(ModeEntry, ModeWord);
        read_entry(ModeEntry, loaded_word);
      end
      copy_band_map();

      write_reg(entry_low(ModeEntry), ModeLow);
      @(negedge apb_clk);
      scan_en = 1'b1;

      // Request the HIGH write, then abandon it with the APB reset
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_pwrite = 1'b1;
      apb_paddr = entry_high(ModeEntry);
      apb_pwdata = ModeHigh;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      @(posedge apb_clk);
      repeat (n) @(posedge clk);
      #1;
      scan_en = 1'b0;
      rst_n = 1'b0;
      apb_rst_n = 1'b0;
      apb_idle_inputs();
      hold_core_reset();
      apb_rst_n = 1'b1;
      repeat (2) @(posedge apb_clk);

      read_entry(ModeEntry, now);
      changed = compare_band_map($sformatf("%0d core edges after the request", n));
      if (now !== loaded_word) begin
        fail($sformatf("%0d core edges after the request: entry 0x%02h reads 0x%016h, before the LOW write 0x%016h", n,
                       ModeEntry, now, loaded_word));
      end else begin
        progress($sformatf("%0d core edges after the request: entry 0x%02h reads 0x%016h, %0d entries changed", n,
                           ModeEntry, now, changed));
      end
    end
  endtask

  // Shift with every input random, then leave shift with both resets
  localparam int ShiftRounds = 96;
  int shift_changes = 0;

  task automatic mode_random_shift(input int round, input logic [7:0] entries [16]);
    int cycles;
    real drop_ns;
    int changed;
    int buffer_changes;
    logic [63:0] now;

    cycles = 200 + (round * 53) % 150;
    drop_ns = 2.0 + real'((round * 7) % 17);
    copy_band_map();
    copy_buffers();
    apb_phase_ns = real'((seed * 13 + round * 11) % 40);
    restart_clocks(ShiftPeriodNs, ShiftPeriodNs);
    watch_ready = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      scan_in = 8'(next_random());
      for (int w = 0; w < 10; w++) begin
        pad_data[32*w +: 32] = next_random();
      end
      pad_valid = 8'(next_random());
      pad_sof = 1'(next_random());
      strip_valid = 8'(next_random());
      strip_group = {next_random(), next_random()};
      for (int w = 0; w < 6; w++) begin
        strip_charge[32*w +: 32] = next_random();
      end
      strip_bcid = {next_random(), next_random(), next_random()};
      apb_psel = 1'(next_random());
      apb_penable = 1'(next_random());
      apb_pwrite = 1'(next_random());
      apb_paddr = 12'(next_random());
      apb_pwdata = next_random();
    end
    #(drop_ns);
    scan_en = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_idle_inputs();
    scan_in = '0;
    pad_data = '0;
    pad_valid = '0;
    pad_sof = 1'b0;
    strip_valid = '0;
    strip_group = '0;
    strip_charge = '0;
    strip_bcid = '0;
    hold_core_reset();
    apb_rst_n = 1'b1;
    watch_ready = 1'b1;

    apb_phase_ns = 3.1;
    restart_clocks(CorePeriodNs, ApbPeriodNs);
    repeat (2) @(posedge apb_clk);
    changed = 0;
    for (int e = 0; e < 16; e++) begin
      read_entry(entries[e], now);
      if (now !== band_map_copy[entries[e]]) begin
        changed++;
        fail($sformatf("shift %0d: entry 0x%02h reads 0x%016h, before the shift 0x%016h", round, entries[e], now,
                       band_map_copy[entries[e]]));
      end
    end
    for (int e = 0; e < 16; e++) begin
      band_map_exempt[entries[e]] = 1'b1;
    end
    changed += compare_band_map($sformatf("shift %0d", round));
    band_map_exempt = '{default: 1'b0};
    buffer_changes = 0;
    for (int l = 0; l < 8; l++) begin
      for (int a = 0; a < 512; a++) begin
        if (buffer_word(l, a) !== buffer_copy[l][a]) begin
          buffer_changes++;
          fail($sformatf("shift %0d: charge buffer %0d word 0x%03h changed from 0x%08h to 0x%08h", round, l, a,
                         buffer_copy[l][a], buffer_word(l, a)));
        end
      end
    end
    if (changed + buffer_changes > 0) begin
      shift_changes++;
    end
    progress($sformatf("shift %0d: %0d cycles, resets %0.1f ns after a falling edge of clk, %0d band map and %0d charge buffer words changed",
                       round, cycles, drop_ns, changed, buffer_changes));
  endtask

  task automatic test_mode_band_map();
    logic [7:0] entries [16];
    logic [63:0] word;

    // Power-up in test mode
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    apb_phase_ns = 3.1;
    restart_clocks(CorePeriodNs, ApbPeriodNs);
    test_mode_reset();

    // Load entry 5 and its neighbours
    write_entry(ModeEntry, ModeWord);
    write_entry(8'h04, 64'h0123_4567_89AB_CDEF);
    write_entry(8'h06, 64'h3EDC_BA98_7654_3210);
    write_entry(8'h85, 64'h1A5A_5A5A_A5A5_A5A5);
    read_entry(ModeEntry, word);
    if (word[61:0] !== ModeWord[61:0]) begin
      fail($sformatf("entry 0x%02h reads 0x%016h after loading 0x%016h", ModeEntry, word, ModeWord));
    end
    progress($sformatf("entry 0x%02h loaded, reads 0x%016h", ModeEntry, word));
    mode_request_sweep();

    // Random shifts
    for (int e = 0; e < 16; e++) begin
      entries[e] = 8'(e * 16 + (e * 5) % 16);
      write_entry(entries[e], {2'b00, 30'(next_random()), next_random()});
    end
    shift_changes = 0;
    for (int round = 0; round < ShiftRounds; round++) begin
      mode_random_shift(round, entries);
    end
    progress($sformatf("%0d of %0d shifts changed a memory word", shift_changes, ShiftRounds));

    // Back to functional mode
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    reset_both();
  endtask

  // Late reset models. Some simulators join a module's input port with the net that feeds it, so a force on
  // one instance's reset port can reach the whole core reset. The bench therefore delays the core reset on
  // its own net and makes chosen registers take their reset values at once.
  logic [7:0]  early_address;
  logic [7:0]  held_address;
  logic        held_request;
  logic        held_write;
  logic [63:0] held_wdata;

  task automatic band_map_late(input realtime at, input int variant, input real delay_ns);
    #(at - $realtime);
    copy_band_map();
    held_request = dut.u_band_map.bm_req;
    held_write = dut.u_band_map.bm_write;
    held_address = dut.u_band_map.bm_addr;
    held_wdata = dut.u_band_map.bm_wdata;
    if (variant == 0) begin
      held_address[7] = early_address[7];
    end else if (variant == 1) begin
      held_address = early_address;
    end
    rst_n = 1'b0;

    // Address first and the rest of the core late, or the configuration's outputs late
    if (variant < 2) begin
      force dut.core_rst_n = 1'b1;
      force dut.u_band_map.bm_addr = held_address;
    end else begin
      force dut.u_band_map.bm_req = held_request;
      force dut.u_band_map.bm_write = held_write;
      force dut.u_band_map.bm_addr = held_address;
      force dut.u_band_map.bm_wdata = held_wdata;
    end
    fork
      begin
        #(delay_ns);
        if (variant < 2) begin
          release dut.core_rst_n;
          release dut.u_band_map.bm_addr;
        end else begin
          release dut.u_band_map.bm_req;
          release dut.u_band_map.bm_write;
          release dut.u_band_map.bm_addr;
          release dut.u_band_map.bm_wdata;
        end
      end
      hold_core_reset();
    join
  endtask

  // Sample the band map's address input twice in a plain core reset
  task automatic band_map_plain_reset(input realtime at);
    logic [7:0] first;
    #(at - $realtime);
    copy_band_map();
    rst_n = 1'b0;
    fork
      begin
        @(negedge clk);
        first = dut.u_band_map.bm_addr;
        repeat (2) @(negedge clk);
        early_address = dut.u_band_map.bm_addr;
        if (first !== early_address) begin
          fail($sformatf("the band map's address input moves in reset (0x%02h, then 0x%02h)", first, early_address));
        end
      end
      hold_core_reset();
    join
  endtask

  function automatic string band_map_model(input int variant, input real delay_ns);
    case (variant)
      0: return $sformatf("address bit 7 first, the rest of the core %0.1f ns late", delay_ns);
      1: return $sformatf("address first, the rest of the core %0.1f ns late", delay_ns);
      default: return $sformatf("the configuration's band map outputs %0.1f ns late", delay_ns);
    endcase
  endfunction

  // Stage LOW of entry 0xB5, then write HIGH, which a core reset sends again
  localparam logic [7:0] LateEntry = 8'hB5;

  task automatic late_entry_write(input int point, output realtime low_ready);
    logic [31:0] unused;
    bit error;
    bit completed;
    write_reg(entry_low(LateEntry), 32'h6B6B_0000 + 32'(point));
    low_ready = ready_rise - epoch;
    apb_transfer(1'b1, entry_high(LateEntry), 32'h0B5B_5000 + 32'(point), unused, error, completed);
    if (!completed) begin
      fail($sformatf("point %0d: the HIGH write hangs", point));
      reset_both();
    end else if (error !== 1'b0) begin
      fail($sformatf("point %0d: the HIGH write completes with apb_pslverr %b", point, error));
    end
  endtask

  // Find the edge at which the band map's pin registers load the host write
  realtime load_edge = 0.0;
  bit watch_load = 1'b0;

  always @(negedge clk) begin
    if (watch_load && dut.u_band_map.host_issue === 1'b1) begin
      load_edge = $realtime + core_period_ns / 2.0 - epoch;
      watch_load = 1'b0;
    end
  end

  // Test band_map_late_reset: the reset reaches the band map and its SRAM wrapper later than other registers
  task automatic test_band_map_late_reset();
    logic [7:0] loaded [8] = '{8'h35, 8'hB5, 8'h00, 8'h34, 8'h36, 8'hB4, 8'hB7, 8'hF5};
    real delays_ns [4] = '{0.5, 1.0, 2.0, 3.0};
    realtime low_reference;
    realtime low_ready;
    realtime start;
    int points;
    int failed;
    int point;

    restart_clocks(CorePeriodNs, ApbPeriodNs);
    reset_both();
    band_map_exempt[LateEntry] = 1'b1;
    for (int e = 0; e < 8; e++) begin
      write_entry(loaded[e], {2'b00, 6'(e), 24'(e * 24'h13579), 32'hC0DE_0000 + 32'(e * 32'h1111)});
    end

    // Undisturbed write
    restart_clocks(CorePeriodNs, ApbPeriodNs);
    watch_load = 1'b1;
    late_entry_write(0, low_reference);
    if (watch_load) begin
      fail("host_issue never rose in the HIGH write");
      watch_load = 1'b0;
      return;
    end
    progress($sformatf("the pin registers load the HIGH write at the core edge %0.3f ns after the clocks start",
                       load_edge));

    // Plain core reset one cycle before that edge
    restart_clocks(CorePeriodNs, ApbPeriodNs);
    fork
      late_entry_write(1, low_ready);
      band_map_plain_reset(epoch + load_edge - CorePeriodNs);
    join
    void'(compare_band_map("plain core reset"));
    progress($sformatf("the band map's address input reads 0x%02h in reset", early_address));
    if (early_address == LateEntry) begin
      progress("the address holds its value in reset, so the address-first models clear nothing");
    end

    point = 2;
    for (int v = 0; v < 3; v++) begin
      for (int d = 0; d < 4; d++) begin
        points = 0;
        failed = 0;
        for (real offset = -1.5 * CorePeriodNs; offset <= 1.5 * CorePeriodNs; offset += 0.25) begin
          restart_clocks(CorePeriodNs, ApbPeriodNs);
          start = epoch + load_edge + offset;
          fork
            late_entry_write(point, low_ready);
            band_map_late(start, v, delays_ns[d]);
          join
          if (!same_time(low_ready, low_reference)) begin
            fail($sformatf("point %0d: the clocks' phase differs from the undisturbed write", point));
          end
          repeat (4) @(posedge apb_clk);
          if (compare_band_map($sformatf("%s, core reset %0.2f ns from the load edge", band_map_model(v, delays_ns[d]),
                                         offset)) > 0) begin
            failed++;
          end
          points++;
          point++;
        end
        progress($sformatf("%s: %0d points, %0d with another entry changed", band_map_model(v, delays_ns[d]), points,
                           failed));
      end
    end
    band_map_exempt[LateEntry] = 1'b0;
  endtask

  // Pad frames and strips for the charge buffers
  function automatic logic [7:0] crc8(input logic [111:0] bits);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 111; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [119:0] empty_frame(input logic [11:0] bcid);
    logic [119:0] frame;
    frame = '0;
    frame[119:116] = 4'hA;
    frame[19:8] = bcid;
    frame[7:0] = crc8(frame[119:8]);
    return frame;
  endfunction

  typedef struct {
    realtime at;
    int layer;
    logic [8:0] address;
    logic [31:0] word;
  } strip_t;

  strip_t strips [$];
  bit frames_on = 1'b0;

  // Crossings every three cycles, and on every layer a strip in every cycle with the BCID of the latest crossing
  task automatic run_traffic(input int cycles, input int first_bcid, input int point);
    logic [119:0] frame;
    logic [11:0] bcid;
    int crossing;
    int group;
    strip_t strip;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (frames_on) begin
        frame = empty_frame(12'(first_bcid + c / 3));
        pad_sof = (c % 3 == 0);
        pad_valid = '1;
        for (int l = 0; l < 8; l++) begin
          pad_data[40*l +: 40] = frame[119 - 40 * (c % 3) -: 40];
        end
      end else begin
        pad_sof = 1'b0;
        pad_valid = '0;
        pad_data = '0;
      end
      crossing = (c < 2) ? 0 : (c - 2) / 3;
      bcid = 12'(first_bcid + crossing);
      strip_valid = '1;
      for (int l = 0; l < 8; l++) begin
        group = 1 + (c * 5 + l * 17 + point) % 127;
        strip_group[7*l +: 7] = 7'(group);
        strip_bcid[12*l +: 12] = bcid;
        strip_charge[24*l +: 24] = 24'(next_random());
        strip.at = $realtime + core_period_ns / 2.0;
        strip.layer = l;
        strip.address = {bcid[1:0], 7'(group)};
        strip.word = {bcid[9:2], strip_charge[24*l +: 24]};
        strips.push_back(strip);
      end
    end
    @(negedge clk);
    strip_valid = '0;
    pad_sof = 1'b0;
    pad_valid = '0;
    pad_data = '0;
  endtask

  // Force every layer's port registers
  logic [6:0] early_group [8];

  task automatic force_port_valid();
    force `RESET_CROSS_BUFFER(0).port_valid = 1'b1;
    force `RESET_CROSS_BUFFER(1).port_valid = 1'b1;
    force `RESET_CROSS_BUFFER(2).port_valid = 1'b1;
    force `RESET_CROSS_BUFFER(3).port_valid = 1'b1;
    force `RESET_CROSS_BUFFER(4).port_valid = 1'b1;
    force `RESET_CROSS_BUFFER(5).port_valid = 1'b1;
    force `RESET_CROSS_BUFFER(6).port_valid = 1'b1;
    force `RESET_CROSS_BUFFER(7).port_valid = 1'b1;
  endtask

  task automatic clear_port_valid();
    force `RESET_CROSS_BUFFER(0).port_valid = 1'b0;
    force `RESET_CROSS_BUFFER(1).port_valid = 1'b0;
    force `RESET_CROSS_BUFFER(2).port_valid = 1'b0;
    force `RESET_CROSS_BUFFER(3).port_valid = 1'b0;
    force `RESET_CROSS_BUFFER(4).port_valid = 1'b0;
    force `RESET_CROSS_BUFFER(5).port_valid = 1'b0;
    force `RESET_CROSS_BUFFER(6).port_valid = 1'b0;
    force `RESET_CROSS_BUFFER(7).port_valid = 1'b0;
  endtask

  task automatic release_port_valid();
    release `RESET_CROSS_BUFFER(0).port_valid;
    release `RESET_CROSS_BUFFER(1).port_valid;
    release `RESET_CROSS_BUFFER(2).port_valid;
    release `RESET_CROSS_BUFFER(3).port_valid;
    release `RESET_CROSS_BUFFER(4).port_valid;
    release `RESET_CROSS_BUFFER(5).port_valid;
    release `RESET_CROSS_BUFFER(6).port_valid;
    release `RESET_CROSS_BUFFER(7).port_valid;
  endtask

  task automatic force_port_group();
    force `RESET_CROSS_BUFFER(0).port_group = early_group[0];
    force `RESET_CROSS_BUFFER(1).port_group = early_group[1];
    force `RESET_CROSS_BUFFER(2).port_group = early_group[2];
    force `RESET_CROSS_BUFFER(3).port_group = early_group[3];
    force `RESET_CROSS_BUFFER(4).port_group = early_group[4];
    force `RESET_CROSS_BUFFER(5).port_group = early_group[5];
    force `RESET_CROSS_BUFFER(6).port_group = early_group[6];
    force `RESET_CROSS_BUFFER(7).port_group = early_group[7];
  endtask

  task automatic release_port_group();
    release `RESET_CROSS_BUFFER(0).port_group;
    release `RESET_CROSS_BUFFER(1).port_group;
    release `RESET_CROSS_BUFFER(2).port_group;
    release `RESET_CROSS_BUFFER(3).port_group;
    release `RESET_CROSS_BUFFER(4).port_group;
    release `RESET_CROSS_BUFFER(5).port_group;
    release `RESET_CROSS_BUFFER(6).port_group;
    release `RESET_CROSS_BUFFER(7).port_group;
  endtask

  function automatic logic [55:0] port_groups();
    return {`RESET_CROSS_BUFFER(7).port_group, `RESET_CROSS_BUFFER(6).port_group, `RESET_CROSS_BUFFER(5).port_group,
            `RESET_CROSS_BUFFER(4).port_group, `RESET_CROSS_BUFFER(3).port_group, `RESET_CROSS_BUFFER(2).port_group,
            `RESET_CROSS_BUFFER(1).port_group, `RESET_CROSS_BUFFER(0).port_group};
  endfunction

  // The core reset of a charge buffer point. Variant 0 holds port_valid at 1 for the delay, variant 1 delays the
  // core reset and clears the group registers at once, and variant 2 is a plain reset that samples them.
  bit groups_reset = 1'b0;

  task automatic buffer_late(input realtime at, input int variant, input real delay_ns);
    logic [55:0] first;
    logic [55:0] second;
    #(at - $realtime);
    copy_buffers();
    frames_on = 1'b0;
    rst_n = 1'b0;
    if (variant == 0) begin
      force_port_valid();
    end else if (variant == 1) begin
      force dut.core_rst_n = 1'b1;
      force_port_group();
    end
    fork
      case (variant)
        0: begin
          #(delay_ns);
          clear_port_valid();
          @(posedge clk);
          @(negedge clk);
          release_port_valid();
        end
        1: begin
          #(delay_ns);
          release dut.core_rst_n;
          release_port_group();
        end
        default: begin
          @(negedge clk);
          first = port_groups();
          repeat (2) @(negedge clk);
          second = port_groups();
          groups_reset = (first === second);
          for (int l = 0; l < 8; l++) begin
            early_group[l] = second[7*l +: 7];
          end
        end
      endcase
      hold_core_reset();
    join
  endtask

  // Check the buffers against their copy: a word may change only to the word of a strip sampled in the last three
  // core cycles before the reset
  function automatic int compare_buffers(input realtime at, input string what);
    int changed;
    bit allowed;
    logic [31:0] now;
    changed = 0;
    for (int l = 0; l < 8; l++) begin
      for (int a = 0; a < 512; a++) begin
        now = buffer_word(l, a);
        if (now === buffer_copy[l][a]) begin
          continue;
        end
        allowed = 1'b0;
        foreach (strips[s]) begin
          if (strips[s].layer == l && strips[s].address == 9'(a) && strips[s].at < at
              && strips[s].at > at - 3.0 * core_period_ns && strips[s].word === now) begin
            allowed = 1'b1;
          end
        end
        if (!allowed) begin
          changed++;
          fail($sformatf("%s: charge buffer %0d word 0x%03h changed from 0x%08h to 0x%08h", what, l, a,
                         buffer_copy[l][a], now));
        end
      end
    end
    return changed;
  endfunction

  function automatic string buffer_model(input int variant, input real delay_ns);
    if (variant == 0) begin
      return $sformatf("port_valid %0.1f ns late", delay_ns);
    end
    return $sformatf("group registers first, the rest of the core %0.1f ns late", delay_ns);
  endfunction

  // Test charge_buffer_late_reset: the same for port A of the charge buffers. A port_valid held alone is dropped
  // by the arrival window, whose registers clear at once, so that model guards the behaviour rather than finding
  // a fault. The group model runs only where the group registers take the core reset.
  localparam int TrafficCycles = 48;

  task automatic test_charge_buffer_late_reset();
    real delays_ns [4] = '{0.5, 1.0, 2.0, 3.0};
    int writes;
    int points;
    int failed;
    int point;
    realtime reset_edge;
    realtime start;

    restart_clocks(CorePeriodNs, ApbPeriodNs);
    reset_both();

    // A plain reset, where the group registers show their reset values
    reset_edge = (TrafficCycles - 10) * CorePeriodNs + CorePeriodNs / 2.0;
    point = 0;
    restart_clocks(CorePeriodNs, ApbPeriodNs);
    strips.delete();
    frames_on = 1'b1;
    buffer_writes = '{default: 0};
    fork
      run_traffic(TrafficCycles, 100, point);
      buffer_late(epoch + reset_edge - 2.0, 2, 0.0);
    join
    writes = 0;
    for (int l = 0; l < 8; l++) begin
      writes += buffer_writes[l];
      if (buffer_writes[l] == 0) begin
        fail($sformatf("charge buffer %0d was never written, the strips were not accepted", l));
      end
    end
    void'(compare_buffers(epoch + reset_edge - 2.0, "plain core reset"));
    if (groups_reset) begin
      progress($sformatf("plain core reset: %0d strip writes before it, the group registers hold their values in reset",
                         writes));
    end else begin
      progress($sformatf("plain core reset: %0d strip writes before it, the group registers move in reset", writes));
    end

    for (int v = 0; v < 2; v++) begin
      if (v == 1 && !groups_reset) begin
        progress("group registers first: skipped, the group registers take no reset");
        continue;
      end
      for (int d = 0; d < 4; d++) begin
        points = 0;
        failed = 0;
        for (real offset = -CorePeriodNs; offset <= CorePeriodNs; offset += 0.5) begin
          point++;
          restart_clocks(CorePeriodNs, ApbPeriodNs);
          strips.delete();
          frames_on = 1'b1;
          buffer_writes = '{default: 0};
          start = epoch + reset_edge + offset;
          fork
            run_traffic(TrafficCycles, 100 + 8 * (point % 400), point);
            buffer_late(start, v, delays_ns[d]);
          join
          for (int l = 0; l < 8; l++) begin
            if (buffer_writes[l] == 0) begin
              fail($sformatf("point %0d: charge buffer %0d was never written", point, l));
            end
          end
          if (compare_buffers(start, $sformatf("%s, core reset %0.2f ns from a core edge", buffer_model(v, delays_ns[d]),
                                               offset)) > 0) begin
            failed++;
          end
          points++;
        end
        progress($sformatf("%s: %0d points, %0d with a word changed that no recent strip addressed",
                           buffer_model(v, delays_ns[d]), points, failed));
      end
    end
  endtask

  // Run the tests named by +test, all by default
  initial begin
    string selection;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    selection = "";
    void'($value$plusargs("test=%s", selection));
    for (int t = 0; t < NumTests; t++) begin
      test_selected[t] = (selection == "" || selection == "all" || selection == test_names[t]);
    end
    if (selection == "") begin
      selection = "all";
    end
    $display("%0.1f ns: seed %0d, tests %s", $realtime, seed, selection);

    restart_clocks(CorePeriodNs, ApbPeriodNs);
    reset_both();
    for (int t = 0; t < NumTests; t++) begin
      if (!test_selected[t]) begin
        continue;
      end
      test_name = test_names[t];
      test_errors = 0;
      printed = 0;
      progress("starts");
      case (t)
        0: test_apb_completion();
        1: test_mode_band_map();
        2: test_band_map_late_reset();
        default: test_charge_buffer_late_reset();
      endcase
      test_failures[t] = test_errors;
      test_done[t] = 1'b1;
      progress($sformatf("ends with %0d errors", test_errors));
    end
    test_name = "summary";
    finish_run();
  end

`undef RESET_CROSS_BAND_MAP
`undef RESET_CROSS_BUFFER
`undef RESET_CROSS_BUFFER_WORDS

endmodule
