// Gyeongju-PME testbench

`timescale 1ns / 1ps

module pme_tb;

  // Sizes and fixed counts
  localparam int BEATS = 1024;
  localparam int SLOTS = 729;
  localparam int TABLE_WORDS = 1024;
  localparam int TURNAROUND = 26940;
  localparam int CONV_CYCLES = 28986;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;

  // Phase offsets from the edge that accepts the last input beat, with the load pipeline of up to 8 cycles
  localparam int SPECTRAL_START = 12432;
  localparam int SPECTRAL_DONE = 12432 + 2068 + 8;

  // Access time limits in cfg_clk cycles
  localparam int REGISTER_LIMIT = 24;
  localparam int ACCESS_LIMIT = 1200;

  // Acknowledge bounds in cfg_clk cycles, from the request edge to the edge that samples cfg_ack at 1
  localparam int REGISTER_ACK = 5;
  localparam int TABLE_READ_ACK_FEWEST = 5;
  localparam int TABLE_READ_ACK_MOST = 6;
  localparam int TABLE_WRITE_ACK = 6;
  localparam int SPECTRAL_ACK_MOST = 491;
  localparam int CUT_ACK_MOST = 492;
  localparam int REGISTER_AFTER_CORE_RESET = 4;
  localparam int TABLE_AFTER_CORE_RESET = 5;
  localparam int PORT_READY_EDGE = 3;

  // Edges after the one that accepts the last input beat at which the table is busy with the
  // spectral pass. The end takes a few cycles more for a table access that a control reset cut.
  localparam int TABLE_BUSY_FIRST = 12422;
  localparam int TABLE_BUSY_LAST = 14493;
  localparam int TABLE_BUSY_MARGIN = 8;

  // Table writes left to go out while a grid loads, about 11,500 cycles of its 13,400 before the spectral pass
  localparam int LATE_SLOTS = 300;

  // Registers
  localparam logic [11:0] ADDR_CONTROL = 12'h800;
  localparam logic [11:0] ADDR_STATUS = 12'h801;
  localparam logic [11:0] ADDR_DROPPED = 12'h802;
  localparam logic [11:0] ADDR_GRIDS = 12'h803;
  localparam logic [11:0] ADDR_EXPONENT = 12'h804;

  // Cases
  localparam int CASES = 9;
  localparam int RANDOM_SMALL = 0;
  localparam int RANDOM_FULL = 1;
  localparam int IMPULSE = 2;
  localparam int FULL_SCALE = 3;
  localparam int SATURATE = 4;
  localparam int TWIDDLE_OVERFLOW = 5;
  localparam int TABLE_B = 6;
  localparam int QUIET = 7;
  localparam int PEAK_THRESHOLD = 8;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          acknowledged;
    longint      issued;
    longint      answered;
    int          latency;
    logic [31:0] model_issued;
    logic [31:0] model_answered;
  } access_t;

  typedef struct {
    int     index;
    longint first_in;
    longint last_in;
  } grid_t;

  // Ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 0;
  logic         grid_in_valid;
  logic [127:0] grid_in_data;
  logic         grid_in_grant;
  logic         pot_out_valid;
  logic [127:0] pot_out_data;
  logic [5:0]   pot_out_exp;
  logic         cfg_req = 0;
  logic         cfg_we = 0;
  logic [11:0]  cfg_addr = 0;
  logic [31:0]  cfg_wdata = 0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 0;
  logic [8:0]   scan_in = 0;
  logic [8:0]   scan_out;

  gyeongju_pme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .grid_in_valid (grid_in_valid),
    .grid_in_data  (grid_in_data),
    .grid_in_grant (grid_in_grant),
    .pot_out_valid (pot_out_valid),
    .pot_out_data  (pot_out_data),
    .pot_out_exp   (pot_out_exp),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string  test_name = "";
  int     checks = 0;
  int     errors = 0;
  string  first_error = "";
  string  step = "";
  logic [31:0] random_state = 32'h1234_5678;
  longint cycle = 0;
  longint deadline = 0;

  // Case data
  logic [127:0] grid_beats [CASES][BEATS];
  logic [127:0] pot_beats [CASES][BEATS];
  logic [31:0]  table_slots [CASES][SLOTS];
  logic [5:0]   case_exponent [CASES];
  logic [127:0] file_values [$];

  // Device models
  logic [31:0] table_shadow [TABLE_WORDS];
  bit          table_known [TABLE_WORDS];
  logic [31:0] table_other [TABLE_WORDS];
  bit          table_has_other [TABLE_WORDS];
  bit          hold_value = 0;
  bit          hold_known = 0;
  bit          hold_has_other = 0;
  int          dropped_model = 0;
  int          grids_model = 0;
  int          exponent_model = 0;
  longint      table_free_cycle = 0;

  // Control master
  access_t     batch [$];
  access_t     late_writes [$];
  access_t     last_access;
  bit          master_busy = 0;
  bit          batch_aborted = 0;
  bit          idle_fields_fixed = 0;
  bit          idle_we = 0;
  logic [11:0] idle_address = 0;
  logic [31:0] idle_data = 0;

  // Producer
  bit           prod_armed = 0;
  int           prod_case = 0;
  int           prod_beat = 0;
  bit           prod_gaps = 0;
  bit           prod_gap = 0;
  int           gap_left = 0;
  int           stray_budget = 0;
  logic [127:0] idle_beat = 0;
  int           grids_loaded = 0;
  longint       first_in_cycle = 0;
  bit           first_beat_at_rise = 0;
  longint       last_in_cycle = 0;

  // Output checker
  grid_t  expected_grids [$];
  int     out_beat = 0;
  int     out_mismatches = 0;
  bit     out_orphan = 0;

  // Reset tracking, in edges of each clock that sampled the pin low or high
  int  core_low = 0;
  int  core_high = 0;
  int  beats_at_reset = 0;
  longint core_rise_cycle = 0;
  bit  core_monitoring = 0;
  bit  grant_seen = 0;
  bit  grant_before = 0;
  int  cfg_low = 0;
  bit  cfg_monitoring = 0;
  bit  ack_before = 0;
  int  acks_seen = 0;
  logic [31:0] last_ack_data = 0;
  int  cfg_high = 0;

  // Acknowledge timing of the request in progress
  longint      cfg_edge = 0;
  longint      request_edge = -1;
  longint      request_cycle = 0;
  bit          request_write = 0;
  logic [11:0] request_address = 0;
  bit          request_met_core_reset = 0;
  real         request_core_ready_ns = -1.0;
  longint      request_core_ready_edge = -1;
  longint      port_ready_edge = 0;
  bit          table_access_cut = 0;
  bit          ack_bound_narrow = 0;
  longint      busy_origin = -1;

  // Acknowledge times seen, by kind of access
  localparam int ACK_KINDS = 5;
  int          ack_timed [ACK_KINDS] = '{default: 0};
  int          ack_fewest_seen [ACK_KINDS] = '{default: 1000000};
  int          ack_most_seen [ACK_KINDS] = '{default: 0};

  `include "tb/pme_tb_tasks.svh"

  // Clocks
  real period_ns = 0.937;
  real cfg_period_ns = 4.0;
  int  cfg_phase_ps = 0;

  task automatic start_clocks();
    int period_ps;
    int seed;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int position = 0; position < test_name.len(); position++)
      seed = seed * 31 + int'(test_name.getc(position));
    random_state = 32'(seed) ^ 32'h9e37_79b9;
    void'(random_word());

    // cfg_clk starts at a phase that differs between runs
    cfg_phase_ps = 100 + random_below(3800);
    void'($value$plusargs("cfg_phase_ps=%d", cfg_phase_ps));
    ack_bound_narrow = $test$plusargs("cfg_ack_narrow");
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);

    fork
      forever begin
        #((period_ps - period_ps / 2) / 1000.0) clk = 1;
        #((period_ps / 2) / 1000.0) clk = 0;
      end
      begin
        #(cfg_phase_ps / 1000.0);
        forever begin
          #(cfg_period_ns / 2.0) cfg_clk = 1;
          #(cfg_period_ns / 2.0) cfg_clk = 0;
        end
      end
    join_none
  endtask

  // Producer: beats follow the grant combinationally, stray beats are sent only while it is low
  wire producer_beat = prod_armed && grid_in_grant && !prod_gap;
  wire stray_beat = stray_budget != 0 && !grid_in_grant;

  assign grid_in_valid = producer_beat || stray_beat;
  assign grid_in_data = producer_beat ? grid_beats[prod_case][prod_beat] : idle_beat;

  // Core-side monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    idle_beat <= {random_word(), random_word(), random_word(), random_word()};

    track_core_reset();
    follow_core_reset_for_request();
    if (core_monitoring) begin
      check_grant();
      count_beats();
      check_output();
    end
    grant_before = grid_in_grant;

    if (deadline != 0 && cycle >= deadline) begin
      fail($sformatf("watchdog: run not finished by clk cycle %0d", deadline));
      finish_run();
    end
  end

  task automatic track_core_reset();
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_high < 1000000)
        core_high++;
      core_low = 0;
    end

    // start judging once the first reset has acted
    if (core_low == 4)
      core_monitoring = 1;

    // clear the status models as the reset does
    if (core_low == 1) begin
      dropped_model = 0;
      grids_model = 0;
      exponent_model = 0;
    end

    // drop what was in flight once the outputs must be quiet
    if (core_low == 4) begin
      beats_at_reset = out_beat;
      if (expected_grids.size() != 0 || out_beat != 0)
        note($sformatf("core reset drops %0d grid(s) in flight, output stopped at beat %0d",
                       expected_grids.size(), out_beat));
      expected_grids.delete();
      busy_origin = -1;
      out_beat = 0;
      out_mismatches = 0;
      out_orphan = 0;
      prod_beat <= 0;
      gap_left = 0;
    end
    if (core_high == 1 && cycle > 0) begin
      grant_seen = 0;
      core_rise_cycle = cycle;
    end
  endtask

  function automatic bit core_quiet();
    return core_low >= 4 || (core_low == 0 && core_high <= 3);
  endfunction

  // the core samples beats normally again from the third edge after rst_n rises
  function automatic bit core_in_reset();
    return core_low >= 1 || core_high <= 2;
  endfunction

  task automatic check_grant();
    if (core_quiet()) begin
      checks += 2;
      if (grid_in_grant)
        fail($sformatf("grid_in_grant high %s", reset_position()));
      if (pot_out_valid)
        fail($sformatf("pot_out_valid high %s", reset_position()));
    end
    if (grid_in_grant)
      grant_seen = 1;

    // the grant returns within 32 cycles of the reset ending
    if (core_low == 0 && core_high == 36 && hold_known && !hold_value && !hold_has_other && cfg_rst_n)
      check(grant_seen, "grid_in_grant not raised within 32 cycles of the core reset ending");

    if (grid_in_grant && (expected_grids.size() != 0 || out_beat != 0) && !core_in_reset())
      fail("grid_in_grant high while a grid is in flight");
    if (grid_in_grant && !grant_before && hold_known && hold_value && !hold_has_other)
      fail("grid_in_grant raised while HOLD is 1");
  endtask

  function automatic string reset_position();
    if (core_low != 0)
      return $sformatf("%0d cycles after rst_n fell", core_low - 1);
    return $sformatf("%0d cycles after rst_n rose", core_high - 1);
  endfunction

  task automatic count_beats();
    grid_t grid;
    string timing;

    if (grid_in_valid && grid_in_grant) begin
      if (!producer_beat) begin
        fail("beat accepted that the producer did not send");
      end else begin
        if (prod_beat == 0) begin
          first_in_cycle = cycle;
          first_beat_at_rise = !grant_before;
        end
        if (prod_beat == BEATS - 1) begin
          last_in_cycle = cycle;
          busy_origin = cycle;
          grid.index = prod_case;
          grid.first_in = first_in_cycle;
          grid.last_in = cycle;
          expected_grids.push_back(grid);
          grids_loaded++;
          prod_armed <= 0;
          prod_beat <= 0;
          timing = "";
          if (first_beat_at_rise)
            timing = ", beat 0 in the first cycle after the grant rose";
          note($sformatf("grid %0d (%s) loaded, %0d cycles from first to last beat%s", grids_loaded,
                         case_name(prod_case), cycle - first_in_cycle, timing));
        end else begin
          prod_beat <= prod_beat + 1;
        end
      end
    end

    // a grant that falls before the last beat aborts the grid
    if (!grid_in_grant && grant_before && prod_armed && prod_beat != 0) begin
      if (!core_in_reset())
        fail($sformatf("grid_in_grant fell after beat %0d outside a core reset", prod_beat - 1));
      note($sformatf("grid aborted after %0d beats, producer restarts from beat 0", prod_beat));
      prod_beat <= 0;
    end

    // beats while the grant is low are dropped and counted, except in reset
    if (grid_in_valid && !grid_in_grant) begin
      if (!core_in_reset() && dropped_model < 65535)
        dropped_model++;
      if (stray_budget > 0)
        stray_budget <= stray_budget - 1;
    end

    // gaps: about one cycle in three, and one long gap in the middle of the grid
    if (prod_gaps && prod_armed) begin
      if (gap_left > 0) begin
        gap_left--;
        prod_gap <= 1;
      end else if (producer_beat && prod_beat == 511) begin
        gap_left = 777;
        prod_gap <= 1;
      end else begin
        prod_gap <= random_below(3) == 0;
      end
    end else begin
      prod_gap <= 0;
    end
  endtask

  task automatic check_output();
    grid_t grid;
    int conv;

    if (!pot_out_valid) begin
      checks++;
      if (pot_out_data != 0 || pot_out_exp != 0)
        fail($sformatf("pot_out_data %h, pot_out_exp %0d while pot_out_valid is 0", pot_out_data, pot_out_exp));
      if (out_beat != 0 && !core_quiet())
        fail($sformatf("pot_out_valid fell after %0d beats of a grid, %s", out_beat, reset_position()));
      if (out_beat != 0 && core_quiet()) begin
        out_beat = 0;
        void'(expected_grids.pop_front());
      end
      out_orphan = 0;
      return;
    end

    if (expected_grids.size() == 0) begin
      if (!out_orphan)
        fail("pot_out_valid high with no grid in flight");
      out_orphan = 1;
      return;
    end

    grid = expected_grids[0];
    if (out_beat == 0) begin
      out_mismatches = 0;
      $display("FIGURE turnaround_cycles %0d", cycle - grid.last_in);
      check(cycle - grid.last_in == TURNAROUND,
            $sformatf("first output beat %0d cycles after the last input beat, expected %0d",
                      cycle - grid.last_in, TURNAROUND));
      exponent_model = case_exponent[grid.index];
    end

    // report the first mismatch of a grid as an error and print the next three
    checks++;
    if (pot_out_exp != case_exponent[grid.index] || pot_out_data != pot_beats[grid.index][out_beat]) begin
      out_mismatches++;
      if (out_mismatches == 1)
        fail($sformatf("%s beat %0d: expected exp %0d data %h, got exp %0d data %h", case_name(grid.index), out_beat,
                       case_exponent[grid.index], pot_beats[grid.index][out_beat], pot_out_exp, pot_out_data));
      else if (out_mismatches <= 4)
        $display("  %s beat %0d: expected exp %0d data %h, got exp %0d data %h", case_name(grid.index),
                 out_beat, case_exponent[grid.index], pot_beats[grid.index][out_beat], pot_out_exp, pot_out_data);
    end
    out_beat++;

    if (out_beat == BEATS) begin
      conv = int'(cycle - grid.first_in);
      if (grid.last_in - grid.first_in == BEATS - 1) begin
        $display("FIGURE conv_cycles %0d", conv);
        check(conv == CONV_CYCLES, $sformatf("convolution took %0d cycles, expected %0d", conv, CONV_CYCLES));
      end
      note($sformatf("output of %s checked, exponent %0d, %0d of %0d beats differ, %0d cycles from first input beat",
                     case_name(grid.index), case_exponent[grid.index], out_mismatches, BEATS, conv));
      void'(expected_grids.pop_front());
      out_beat = 0;
      grids_model = (grids_model + 1) % 65536;
    end
  endtask

  // Control-side monitor
  always @(posedge cfg_clk) begin
    cfg_edge++;
    if (!cfg_rst_n) begin
      cfg_low++;
      cfg_high = 0;
    end else begin
      cfg_low = 0;
      if (cfg_high < 1000000)
        cfg_high++;
    end
    if (cfg_low == 4)
      cfg_monitoring = 1;
    if (cfg_monitoring)
      time_control_access();

    // HOLD is cleared by the control reset
    if (cfg_low == 1) begin
      hold_value = 0;
      hold_known = 1;
      hold_has_other = 0;
    end

    if (cfg_monitoring) begin
      checks++;
      if (!cfg_ack) begin
        if (cfg_rdata != 0)
          fail($sformatf("cfg_rdata %08h while cfg_ack is 0", cfg_rdata));
      end else begin
        acks_seen++;
        last_ack_data = cfg_rdata;
        if (ack_before)
          fail("cfg_ack high for two cycles in a row");
        if (cfg_low >= 4)
          fail($sformatf("cfg_ack high %0d cfg_clk cycles into a control reset", cfg_low - 1));
        else if (!cfg_req && !(cfg_low >= 1 && cfg_low <= 3))
          fail("cfg_ack with no request");
      end
    end
    ack_before = cfg_ack;
  end

  // Time every control access from its request edge. The port takes a request at an edge where
  // cfg_req is 1, from the third edge after cfg_rst_n rises and the third after the edge that
  // samples the previous cfg_ack at 1.
  task automatic time_control_access();
    if (request_edge >= 0 && request_core_ready_ns >= 0.0 && request_core_ready_edge < 0
        && $realtime > request_core_ready_ns)
      request_core_ready_edge = cfg_edge;

    if (cfg_ack) begin
      if (request_edge >= 0)
        check_ack_time(int'(cfg_edge - request_edge));
      request_edge = -1;
      port_ready_edge = cfg_edge + PORT_READY_EDGE;
    end

    // the control reset acts from the third edge with the pin low and cuts the request
    if (cfg_low >= 3) begin
      if (request_edge >= 0 && request_address < 12'h400)
        table_access_cut = 1;
      request_edge = -1;
    end

    if (request_edge < 0 && cfg_req && cfg_low == 0 && cfg_high >= PORT_READY_EDGE && cfg_edge >= port_ready_edge) begin
      request_edge = cfg_edge;
      request_cycle = cycle;
      request_write = cfg_we;
      request_address = cfg_addr;
      request_met_core_reset = 0;
      request_core_ready_ns = -1.0;
      request_core_ready_edge = -1;
    end
  endtask

  // Note a core reset that meets the request, and the first edge at which the core is out of it
  task automatic follow_core_reset_for_request();
    if (request_edge < 0)
      return;
    if (core_in_reset()) begin
      request_met_core_reset = 1;
      request_core_ready_ns = -1.0;
      request_core_ready_edge = -1;
    end else if (request_met_core_reset && core_high == 3) begin
      request_core_ready_ns = $realtime;
    end
  endtask

  // Compare one acknowledge time with the bounds of its kind of access
  task automatic check_ack_time(input int taken);
    bit    table_slot;
    bit    spectral;
    int    kind;
    int    fewest;
    int    most;
    int    after_reset;
    int    since_ready;
    string name;
    string expected;

    table_slot = request_address < 12'h400;
    spectral = table_slot && busy_origin >= 0 && cycle >= busy_origin + TABLE_BUSY_FIRST
               && request_cycle <= busy_origin + TABLE_BUSY_LAST + TABLE_BUSY_MARGIN;

    if (!table_slot) begin
      if (request_write)
        name = $sformatf("write of %s", register_name(request_address));
      else
        name = $sformatf("read of %s", register_name(request_address));
      fewest = REGISTER_ACK;
      most = REGISTER_ACK;
      after_reset = REGISTER_AFTER_CORE_RESET;
      kind = 0;
    end else if (!request_write) begin
      name = $sformatf("table read of slot %0d", request_address);
      fewest = TABLE_READ_ACK_FEWEST;
      most = TABLE_READ_ACK_MOST;
      after_reset = TABLE_AFTER_CORE_RESET;
      kind = 1;
    end else begin
      name = $sformatf("table write to slot %0d", request_address);
      fewest = TABLE_WRITE_ACK;
      most = TABLE_WRITE_ACK;
      after_reset = TABLE_AFTER_CORE_RESET;
      kind = 2;
    end
    if (spectral) begin
      most = table_access_cut ? CUT_ACK_MOST : SPECTRAL_ACK_MOST;
      kind = 3;
    end
    if (table_slot)
      table_access_cut = 0;

    // the narrowed bound shows that the check fails
    if (ack_bound_narrow) begin
      most--;
      after_reset--;
    end

    checks++;
    if (request_met_core_reset) begin
      kind = 4;
      since_ready = request_core_ready_edge >= 0 ? int'(cfg_edge - request_core_ready_edge) : -1;
      if (taken > most && !(since_ready >= 0 && since_ready <= after_reset))
        fail($sformatf("cfg_ack of a %s held across a core reset came %0d cfg_clk cycles after the request edge, expected at most %0d, or %0d after the core left reset (%0d)",
                       name, taken, most, after_reset, since_ready));
    end else if (taken < fewest || taken > most) begin
      expected = fewest == most ? $sformatf("%0d", fewest) : $sformatf("%0d to %0d", fewest, most);
      if (spectral)
        expected = {expected, " as it meets the spectral pass"};
      fail($sformatf("cfg_ack of a %s came %0d cfg_clk cycles after the request edge, expected %s",
                     name, taken, expected));
    end

    ack_timed[kind]++;
    if (taken < ack_fewest_seen[kind])
      ack_fewest_seen[kind] = taken;
    if (taken > ack_most_seen[kind])
      ack_most_seen[kind] = taken;
  endtask

  // Report the acknowledge times seen, and fail a run that timed no access
  function automatic void report_ack_times();
    string kinds [ACK_KINDS] = '{"register accesses", "table reads", "table writes",
                                 "table accesses in the spectral pass", "accesses held across a core reset"};
    int total;

    total = 0;
    for (int kind = 0; kind < ACK_KINDS; kind++) begin
      total += ack_timed[kind];
      if (ack_timed[kind] != 0)
        note($sformatf("%0d %s acknowledged in %0d to %0d cfg_clk cycles", ack_timed[kind], kinds[kind],
                       ack_fewest_seen[kind], ack_most_seen[kind]));
    end
    check(total != 0, "no control access was timed");
  endfunction

  // Control master. It presents the requests of a batch back to back, holding cfg_req high across
  // each acknowledge. A control reset makes it drop the request, as its own logic is reset with the port.
  bit batch_requested = 0;
  bit batch_present_now = 0;

  initial begin
    int waited;
    bit answered;

    forever begin
      wait (batch_requested);
      batch_aborted = 0;
      if (!batch_present_now)
        @(negedge cfg_clk);

      for (int index = 0; index < batch.size(); index++) begin
        cfg_req = 1;
        cfg_we = batch[index].write;
        cfg_addr = batch[index].address;
        cfg_wdata = batch[index].write ? batch[index].data : random_word();
        batch[index].issued = cycle;
        batch[index].model_issued = model_value(batch[index].address);
        batch[index].acknowledged = 0;
        waited = 0;
        answered = 0;

        // the core may act on a HOLD change before the acknowledge returns
        if (batch[index].write && batch[index].address == ADDR_CONTROL && batch[index].data[0] != hold_value)
          hold_has_other = 1;

        while (!answered && !batch_aborted) begin
          @(posedge cfg_clk);
          waited++;
          if (cfg_ack) begin
            answered = 1;
            batch[index].acknowledged = 1;
            batch[index].answered = cycle;
            batch[index].latency = waited;
            batch[index].model_answered = model_value(batch[index].address);
            if (!batch[index].write)
              batch[index].data = cfg_rdata;
          end else if (!cfg_rst_n) begin
            batch_aborted = 1;
          end else if (waited > ACCESS_LIMIT) begin
            fail($sformatf("control access to 0x%03h not acknowledged within %0d cfg_clk cycles",
                           batch[index].address, ACCESS_LIMIT));
            batch_aborted = 1;
          end
        end

        if (answered) begin
          if (batch[index].write)
            record_write(batch[index]);
          else
            check_read(batch[index]);
        end else if (batch[index].write) begin
          record_lost_write(batch[index]);
        end
        @(negedge cfg_clk);
        if (batch_aborted)
          break;
      end

      cfg_req = 0;
      cfg_we = idle_fields_fixed ? idle_we : random_word() % 2 == 1;
      cfg_addr = idle_fields_fixed ? idle_address : random_word();
      cfg_wdata = idle_fields_fixed ? idle_data : random_word();
      batch_requested = 0;
    end
  end

  // Tests

  // Sustained workload: back-to-back grids, back-to-back beats
  task automatic test_workload();
    deadline = 200000;
    load_case(RANDOM_FULL);
    load_case(IMPULSE);
    load_case(FULL_SCALE);
    load_case(TWIDDLE_OVERFLOW);
    power_up();

    // the last three cases share one table, so their grids follow each other at once
    stream_grid(RANDOM_FULL, 0);
    stream_grid(IMPULSE, 0);
    stream_grid(FULL_SCALE, 0);
    stream_grid(TWIDDLE_OVERFLOW, 0);
    wait_outputs();

    cfg_expect(ADDR_GRIDS, 4, "after four grids");
    cfg_expect(ADDR_EXPONENT, 32'(case_exponent[TWIDDLE_OVERFLOW]), "after four grids");
    cfg_expect(ADDR_DROPPED, 0, "after four grids");
  endtask

  // Beats with random gaps, and a grant left waiting before the first beat
  task automatic test_gaps();
    deadline = 100000;
    load_case(RANDOM_SMALL);
    power_up();
    upload_table(RANDOM_SMALL, 0);

    note("grant left high for 200 cycles before the first beat");
    wait_clk(200);
    check(grid_in_grant == 1, "grid_in_grant fell with no beat sent");

    stream_grid(RANDOM_SMALL, 1);
    wait_outputs();
    cfg_expect(ADDR_GRIDS, 1, "after a grid with gaps");
    cfg_expect(ADDR_DROPPED, 0, "after a grid with gaps");
  endtask

  // Full-scale, saturating and twiddle-overflow grids, and one at the peak threshold
  task automatic test_extremes();
    deadline = 200000;
    load_case(FULL_SCALE);
    load_case(SATURATE);
    load_case(TWIDDLE_OVERFLOW);
    load_case(PEAK_THRESHOLD);
    power_up();

    stream_grid(SATURATE, 0);
    stream_grid(FULL_SCALE, 0);
    stream_grid(TWIDDLE_OVERFLOW, 0);
    stream_grid(PEAK_THRESHOLD, 0);
    wait_outputs();
    cfg_expect(ADDR_EXPONENT, 32'(case_exponent[PEAK_THRESHOLD]), "after the extreme grids");
  endtask

  // Register map, table access and table changes around a running grid
  task automatic test_table();
    logic [31:0] data;
    logic [11:0] unused [$];
    int word_base;
    int reads;
    int slot;
    int late_count;
    int changed [$];
    longint loaded;
    logic [31:0] value;

    deadline = 200000;
    load_case(RANDOM_SMALL);
    load_case(TABLE_B);
    power_up();

    // reset values
    note("register reset values");
    cfg_expect(ADDR_CONTROL, 0, "after reset");
    expect_core_reset_values("after reset");
    expect_status(status_word(1), "granted and waiting");

    // table slots written and read back, four of one word among them
    note("table slots written and read back");
    word_base = 4 * random_below(256);
    claim_master();
    batch.delete();
    for (int part = 0; part < 4; part++)
      batch.push_back(make_access(1, 12'(word_base + part), random_word()));
    batch.push_back(make_access(1, 12'd0, random_word()));
    batch.push_back(make_access(1, 12'd728, random_word()));
    batch.push_back(make_access(1, 12'd729, random_word()));
    batch.push_back(make_access(1, 12'd1023, random_word()));
    for (int count = 0; count < 12; count++)
      batch.push_back(make_access(1, 12'(random_below(1024)), random_word()));
    run_batch();
    claim_master();
    for (int index = 0; index < batch.size(); index++)
      batch[index].write = 0;
    run_batch();
    foreach (batch[index])
      check(batch[index].acknowledged, $sformatf("table read of slot %0d not acknowledged", batch[index].address));

    // unused addresses read 0 and ignore writes
    note("unused addresses");
    unused = '{12'h400, 12'(12'h400 + word_base), 12'h7FF, 12'h805, 12'h807, 12'h80F, 12'h810, 12'h880,
               12'h900, 12'hA00, 12'hC00, 12'hC01, 12'hC04, 12'hFFF};
    claim_master();
    batch.delete();
    foreach (unused[index])
      batch.push_back(make_access(1, unused[index], 32'hFFFF_FFFF));
    run_batch();
    claim_master();
    batch.delete();
    foreach (unused[index])
      batch.push_back(make_access(0, unused[index], 0));
    batch.push_back(make_access(0, 12'(word_base), 0));
    batch.push_back(make_access(0, ADDR_CONTROL, 0));
    run_batch();
    check(grid_in_grant == 1, "grid_in_grant fell after writes to unused addresses");

    // read-only registers ignore writes
    note("read-only registers");
    claim_master();
    batch.delete();
    for (logic [11:0] address = ADDR_STATUS; address <= ADDR_EXPONENT; address++)
      batch.push_back(make_access(1, address, 32'hFFFF_FFFF));
    run_batch();
    expect_core_reset_values("after writes to read-only registers");
    expect_status(status_word(1), "after writes to read-only registers");

    // CONTROL holds HOLD only, and HOLD does not withdraw a raised grant
    note("CONTROL");
    cfg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    cfg_expect(ADDR_CONTROL, 0, "after writing all bits but HOLD");
    cfg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    cfg_expect(ADDR_CONTROL, 1, "after writing all bits");
    wait_clk(100);
    check(grid_in_grant == 1, "HOLD withdrew a grant that was already raised");
    expect_status(status_word(1), "granted with HOLD set");
    cfg_write(ADDR_CONTROL, 0);

    // back-to-back requests with cfg_req held high across cfg_ack
    note("back-to-back requests");
    claim_master();
    batch.delete();
    batch.push_back(make_access(1, 12'd1000, random_word()));
    batch.push_back(make_access(0, 12'd1000, 0));
    batch.push_back(make_access(1, 12'd1001, random_word()));
    batch.push_back(make_access(1, 12'd1002, random_word()));
    batch.push_back(make_access(0, 12'd1001, 0));
    batch.push_back(make_access(0, 12'd1002, 0));
    batch.push_back(make_access(0, ADDR_STATUS, 0));
    batch.push_back(make_access(0, ADDR_CONTROL, 0));
    run_batch();
    foreach (batch[index])
      check(batch[index].acknowledged && batch[index].latency <= REGISTER_LIMIT,
            $sformatf("back-to-back request %0d to 0x%03h: acknowledged %0d after %0d cfg_clk cycles", index,
                      batch[index].address, batch[index].acknowledged, batch[index].latency));

    // first grid, with accesses in each phase
    upload_table(RANDOM_SMALL, 0);
    arm_grid(RANDOM_SMALL, 0);
    wait_loaded(1);
    loaded = last_in_cycle;

    wait_until(loaded + 3000);
    expect_status(status_word(2), "forward transform");
    cfg_write(12'd1003, random_word());
    check(last_access.latency <= REGISTER_LIMIT,
          $sformatf("table write in the forward transform took %0d cfg_clk cycles", last_access.latency));

    wait_until(loaded + SPECTRAL_START + 600);
    expect_status(status_word(3), "spectral pass");

    // a table read and write in the spectral pass wait until the pass has read its last bin
    slot = 0;
    value = ~table_slots[RANDOM_SMALL][slot];
    note($sformatf("table read of slot 7 and write to slot %0d during the spectral pass", slot));
    claim_master();
    batch.delete();
    batch.push_back(make_access(0, 12'd7, 0));
    batch.push_back(make_access(1, 12'(slot), value));
    run_batch();
    foreach (batch[index])
      check(batch[index].acknowledged && batch[index].answered >= loaded + SPECTRAL_START + 2040,
            $sformatf("table access to slot %0d in the spectral pass acknowledged %0d cycles after the last input beat",
                      batch[index].address, batch[index].answered - loaded));
    note($sformatf("table read waited %0d cfg_clk cycles, acknowledged %0d cycles after the last input beat",
                   batch[0].latency, batch[0].answered - loaded));
    expect_status(status_word(4), "inverse transform");
    cfg_expect(12'(slot), value, "slot written during the spectral pass");

    // hold the next grant for a table change
    cfg_write(ADDR_CONTROL, 1);
    wait_until(loaded + TURNAROUND + 300);
    expect_status(status_word(5), "unload");
    cfg_expect(ADDR_EXPONENT, 32'(case_exponent[RANDOM_SMALL]), "output started");
    wait_outputs();

    // read STATUS until IDLE, as the table procedure says
    reads = 0;
    do begin
      cfg_read(ADDR_STATUS, data);
      reads++;
    end while (!data[0] && reads < 20);
    check(data == status_word(0), $sformatf("STATUS %08h after the grid with HOLD set, expected %08h", data,
                                            status_word(0)));
    cfg_expect(ADDR_GRIDS, 1, "after the first grid");

    // change half of the table while idle and the rest while the next grid is in its forward transform
    for (int index = 0; index < SLOTS; index++)
      if (table_shadow[index] != table_slots[TABLE_B][index])
        changed.push_back(index);
    check(changed.size() > 1, "table_b changes fewer than two slots");
    late_count = changed.size() / 2;
    if (late_count > 120)
      late_count = 120;
    claim_master();
    batch.delete();
    for (int index = 0; index < changed.size() - late_count; index++)
      batch.push_back(make_access(1, 12'(changed[index]), table_slots[TABLE_B][changed[index]]));
    run_batch();
    note($sformatf("%0d table slots changed while idle, %0d left for the next grid in flight",
                   changed.size() - late_count, late_count));

    wait_clk(50);
    check(grid_in_grant == 0, "grid_in_grant raised while HOLD is 1");
    cfg_write(ADDR_CONTROL, 0);
    wait_grant(100, "after HOLD was cleared");
    arm_grid(TABLE_B, 0);
    wait_loaded(2);
    loaded = last_in_cycle;

    wait_until(loaded + 200);
    claim_master();
    batch.delete();
    for (int index = changed.size() - late_count; index < changed.size(); index++)
      batch.push_back(make_access(1, 12'(changed[index]), table_slots[TABLE_B][changed[index]]));
    run_batch();
    check(cycle < loaded + SPECTRAL_START,
          $sformatf("table writes in flight ended %0d cycles after the last input beat, after the spectral pass began",
                    cycle - loaded));
    foreach (batch[index])
      check(batch[index].acknowledged && batch[index].latency <= REGISTER_LIMIT,
            $sformatf("table write to slot %0d in the forward transform: acknowledged %0d after %0d cfg_clk cycles",
                      batch[index].address, batch[index].acknowledged, batch[index].latency));
    note($sformatf("%0d table slots written in the forward transform", late_count));
    wait_outputs();

    cfg_expect(ADDR_GRIDS, 2, "after the table_b grid");
    cfg_expect(ADDR_EXPONENT, 32'(case_exponent[TABLE_B]), "after the table_b grid");
  endtask

  // Present an access in the first cfg_clk cycle after the core has left reset
  task automatic expect_after_core_reset(input logic [11:0] address, input logic [31:0] expected, input string what);
    wait_until(core_rise_cycle + 3);
    @(negedge cfg_clk);
    cfg_expect(address, expected, what, 1);
  endtask

  // Send a grid and pull rst_n so that the core's first reset edge is the edge that would present
  // output beat number beat. The grid is lost and GRIDS reads 0.
  task automatic reset_at_output_beat(input int index, input int beat);
    stream_grid(index, 0);
    wait_until(last_in_cycle + TURNAROUND + beat - 4);
    @(negedge clk);
    note($sformatf("core reset whose first reset edge would present output beat %0d", beat));
    pulse_core_reset(CORE_RESET_CYCLES);
    wait_clk(4);
    check(beats_at_reset == beat, $sformatf("%0d output beats before the core's first reset edge, expected %0d",
                                            beats_at_reset, beat));
    table_free_cycle = 0;
    cfg_expect(ADDR_GRIDS, 0, $sformatf("after a core reset at output beat %0d", beat));
    wait_grant(40, $sformatf("after a core reset at output beat %0d", beat));
  endtask

  // Core reset in each phase of a grid, and the grid after each one
  task automatic test_reset_core();
    longint loaded;
    int acks_before;
    logic [31:0] value;

    deadline = 310000;
    load_case(IMPULSE);
    load_case(FULL_SCALE);
    load_case(TWIDDLE_OVERFLOW);
    load_case(QUIET);
    power_up();
    upload_table(IMPULSE, 0);

    // mid-load, with a control write presented during the reset
    arm_grid(IMPULSE, 0);
    wait (prod_beat >= 500);
    note("core reset at input beat 500");
    value = random_word();
    acks_before = acks_seen;
    fork
      begin
        @(negedge clk);
        pulse_core_reset(CORE_RESET_CYCLES);
      end
      begin
        wait_clk(4);
        cfg_write(12'd1000, value);
      end
    join
    check(last_access.acknowledged && last_access.answered > core_rise_cycle + 2,
          $sformatf("control write held across the core reset: acknowledged %0d at cycle %0d, core left reset at %0d",
                    last_access.acknowledged, last_access.answered, core_rise_cycle + 2));
    check(acks_seen - acks_before == 1,
          $sformatf("control write held across the core reset acknowledged %0d times", acks_seen - acks_before));
    cfg_expect(12'd1000, value, "write held across the core reset");

    // the producer restarts the grid from beat 0; reset it in mid-unload
    wait_loaded(1);
    loaded = last_in_cycle;
    wait (out_beat >= 100);
    cfg_expect(ADDR_EXPONENT, 32'(case_exponent[IMPULSE]), "during unload");
    wait (out_beat >= 500);
    note("core reset at output beat 500");
    fork
      begin
        @(negedge clk);
        pulse_core_reset(CORE_RESET_CYCLES);
      end
      begin
        wait_clk(2);
        cfg_expect(ADDR_CONTROL, 0, "read held across the core reset");
      end
    join
    expect_core_reset_values("after a core reset in mid-unload");
    table_free_cycle = 0;

    // full grid after the mid-unload reset
    stream_grid(FULL_SCALE, 0);
    wait_outputs();
    cfg_expect(ADDR_GRIDS, 1, "after the full_scale grid");

    // the core's first reset edge is the one that would present the first, then the last beat
    reset_at_output_beat(IMPULSE, 0);
    reset_at_output_beat(FULL_SCALE, BEATS - 1);

    // mid-pass, then an access in the first cycle after the reset
    stream_grid(TWIDDLE_OVERFLOW, 0);
    loaded = last_in_cycle;
    wait_until(loaded + 5000);
    note("core reset in forward pass 4");
    @(negedge clk);
    pulse_core_reset(CORE_RESET_CYCLES);
    expect_after_core_reset(ADDR_GRIDS, 0, "first access after a core reset in mid-pass");
    cfg_expect(ADDR_EXPONENT, 0, "after a core reset in mid-pass");
    table_free_cycle = 0;

    // full grid after the mid-pass reset
    stream_grid(TWIDDLE_OVERFLOW, 0);
    wait_outputs();

    // mid-spectral with HOLD set; CONTROL survives the core reset
    stream_grid(FULL_SCALE, 0);
    loaded = last_in_cycle;
    wait_until(loaded + 1000);
    cfg_write(ADDR_CONTROL, 1);
    wait_until(loaded + SPECTRAL_START + 1000);
    note("core reset in the spectral pass, HOLD set");
    @(negedge clk);
    pulse_core_reset(CORE_RESET_CYCLES);
    table_free_cycle = 0;
    wait_clk(100);
    check(grid_in_grant == 0, "grid_in_grant raised after a core reset with HOLD set");
    cfg_expect(ADDR_CONTROL, 1, "after a core reset");
    cfg_write(ADDR_CONTROL, 0);
    wait_grant(100, "after HOLD was cleared");

    // a STATUS read held across a core reset is taken in the cycle in which the grant rises again
    note("STATUS read held across a core reset with HOLD clear");
    fork
      begin
        @(negedge clk);
        pulse_core_reset(CORE_RESET_CYCLES + 40);
      end
      begin
        wait_clk(2);
        cfg_read(ADDR_STATUS, value);
        check(last_access.acknowledged && last_access.answered > core_rise_cycle + 2,
              $sformatf("STATUS read held across the core reset: acknowledged %0d at cycle %0d, core left reset at %0d",
                        last_access.acknowledged, last_access.answered, core_rise_cycle + 2));
        note($sformatf("STATUS read held across the core reset returned %08h", value));
      end
    join

    // full grid after the mid-spectral reset, small enough that no stage halves
    stream_grid(QUIET, 0);
    wait_outputs();
    cfg_expect(ADDR_GRIDS, 1, "after the last grid");
  endtask

  // Read STATUS and pull cfg_rst_n a number of cfg_clk cycles before the edge that samples the
  // acknowledge, at a random point in the cycle. An acknowledge that still comes carries the data.
  task automatic read_at_cfg_reset(input int cycles_before, input logic [31:0] expected);
    int acks_before;
    logic [31:0] data;

    repeat (6) @(negedge cfg_clk);
    acks_before = acks_seen;
    fork
      cfg_read(ADDR_STATUS, data);
      begin
        wait (cfg_req);
        @(negedge cfg_clk);
        while (request_edge < 0)
          @(negedge cfg_clk);
        repeat (REGISTER_ACK - cycles_before) @(posedge cfg_clk);
        #(0.05 + random_below(3900) / 1000.0);
        pulse_cfg_reset(CFG_RESET_CYCLES + 1);
      end
    join
    if (acks_seen != acks_before)
      check(last_ack_data == expected,
            $sformatf("STATUS read with cfg_rst_n falling %0d cfg_clk cycles before its acknowledge returned %08h, expected %08h",
                      cycles_before, last_ack_data, expected));
  endtask

  // Control reset alone, with a grid running
  task automatic test_reset_cfg();
    logic [31:0] data;
    longint loaded;
    int acks_before;
    int reads_acknowledged;
    int slot;
    logic [31:0] value;

    deadline = 120000;
    load_case(RANDOM_SMALL);
    power_up();
    upload_table(RANDOM_SMALL, 0);
    cfg_write(ADDR_CONTROL, 1);
    arm_grid(RANDOM_SMALL, 0);
    wait_loaded(1);
    loaded = last_in_cycle;

    // control reset in the middle of back-to-back reads
    wait_until(loaded + 2000);
    note("control reset during back-to-back reads");
    claim_master();
    batch.delete();
    for (int index = 0; index < 8; index++)
      batch.push_back(make_access(0, 12'(index * 37), 0));
    acks_before = acks_seen;
    fork
      run_batch();
      begin
        wait (acks_seen >= acks_before + 3);
        @(negedge cfg_clk);
        pulse_cfg_reset(CFG_RESET_CYCLES);
      end
    join
    reads_acknowledged = 0;
    foreach (batch[index])
      reads_acknowledged += batch[index].acknowledged;
    check(reads_acknowledged < 8, "a control reset did not stop the reads in progress");
    cfg_expect(ADDR_CONTROL, 0, "first access after a control reset, HOLD cleared", 1);
    expect_status(status_word(2), "forward transform after a control reset");

    // a read acknowledged as cfg_rst_n falls carries its data
    note("control resets one to three cfg_clk cycles before a STATUS read is acknowledged");
    for (int trial = 0; trial < 24; trial++)
      read_at_cfg_reset(1 + trial % 3, status_word(2));

    // a table write waiting for the spectral pass, cut by a control reset; the bus then carries another slot
    wait_until(loaded + SPECTRAL_START + 300);
    slot = 5;
    value = ~table_slots[RANDOM_SMALL][slot];
    idle_fields_fixed = 1;
    idle_we = 1;
    idle_address = 12'd6;
    idle_data = ~table_slots[RANDOM_SMALL][6];
    note($sformatf("control reset while a table write to slot %0d waits for the spectral pass", slot));
    fork
      cfg_write(12'(slot), value);
      begin
        repeat (30) @(negedge cfg_clk);
        pulse_cfg_reset(CFG_RESET_CYCLES);
      end
    join
    check(!last_access.acknowledged, "table write in the spectral pass acknowledged before the pass ended");

    // read slot 6 at once, which the cut write to slot 5 must leave alone
    cfg_expect(12'd6, table_slots[RANDOM_SMALL][6], "slot 6 read while a cut write to slot 5 waits", 1);
    wait_until(loaded + SPECTRAL_DONE + 500);
    idle_fields_fixed = 0;

    // the grid completes with the old table
    wait_outputs();
    wait_grant(400, "after the grid, HOLD having been cleared by the control reset");
    cfg_read(12'(slot), data);
    note($sformatf("slot %0d holds the %s value after its write was cut", slot, data == value ? "new" : "old"));
    cfg_expect(12'd6, table_slots[RANDOM_SMALL][6], "slot on the bus after the control reset");
    cfg_expect(ADDR_GRIDS, 1, "after a control reset");
    cfg_expect(ADDR_DROPPED, 0, "after a control reset");
    cfg_expect(ADDR_EXPONENT, 32'(case_exponent[RANDOM_SMALL]), "after a control reset");
  endtask

  // Random control traffic that stops when traffic_on falls
  bit traffic_on = 0;
  int traffic_accesses = 0;

  task automatic run_traffic();
    int kind;
    logic [11:0] address;

    while (traffic_on) begin
      kind = random_below(6);
      address = kind == 0 ? ADDR_STATUS
              : kind == 1 ? 12'(ADDR_DROPPED + random_below(3))
              : kind == 2 ? ADDR_CONTROL
              : kind == 3 ? 12'(random_below(SLOTS))
              : 12'(SLOTS + random_below(TABLE_WORDS - SLOTS));
      claim_master();
      batch.delete();
      batch.push_back(make_access(kind == 5, address, kind == 5 ? random_word() : 0));
      run_batch();
      traffic_accesses++;
      repeat (random_below(8)) @(negedge cfg_clk);
    end
  endtask

  // Both resets together in mid-pass, then full traffic
  task automatic test_reset_both();
    longint loaded;
    logic [31:0] data;

    deadline = 140000;
    load_case(IMPULSE);
    load_case(FULL_SCALE);
    load_case(TWIDDLE_OVERFLOW);
    power_up();
    upload_table(IMPULSE, 0);
    arm_grid(IMPULSE, 0);
    wait_loaded(1);
    loaded = last_in_cycle;

    wait_until(loaded + 3000);
    note("both resets with a table read in flight");
    fork
      cfg_read(12'd5, data);
      begin
        repeat (2) @(negedge cfg_clk);
        pulse_both_resets();
      end
    join
    if (last_access.acknowledged)
      note("read at both resets completed");
    else
      note("read at both resets dropped");
    table_free_cycle = 0;
    cfg_expect(ADDR_CONTROL, 0, "first access after both resets", 1);
    expect_core_reset_values("after both resets");

    // two grids back to back with control traffic throughout
    note("two grids with control traffic");
    traffic_on = 1;
    fork
      run_traffic();
    join_none
    stream_grid(FULL_SCALE, 0);
    stream_grid(TWIDDLE_OVERFLOW, 0);
    wait_outputs();
    traffic_on = 0;
    while (master_busy)
      @(master_busy);
    note($sformatf("%0d control accesses during the two grids", traffic_accesses));
    cfg_expect(ADDR_GRIDS, 2, "after two grids with traffic");
  endtask

  // One reset at a given offset into a control access, then the port is checked
  task automatic sweep_trial(input int kind, input int offset, input bit write, input bit on_control);
    int acks_before;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    string where;

    string kind_name;
    string clock_name;
    string access_name;

    kind_name = kind == 0 ? "core" : "";
    kind_name = kind == 1 ? "control" : kind_name;
    kind_name = kind == 2 ? "both" : kind_name;
    clock_name = kind == 0 ? "clk" : "cfg_clk";
    access_name = write ? "write" : "read";
    where = $sformatf("%s reset %0d %s cycles into a %s of %s", kind_name, offset, clock_name, access_name,
                      on_control ? "CONTROL" : "a table slot");
    address = on_control ? ADDR_CONTROL : 12'(SLOTS + random_below(TABLE_WORDS - SLOTS));
    value = on_control ? {random_word() & 32'hFFFF_FFFE} | 32'(!hold_value) : random_word();
    step = where;
    claim_master();
    batch.delete();
    batch.push_back(make_access(write, address, value));
    acks_before = acks_seen;

    fork
      run_batch();
      begin
        wait (cfg_req);
        if (kind == 0) begin
          repeat (offset + 1) @(negedge clk);
          pulse_core_reset(CORE_RESET_CYCLES);
        end else begin
          repeat (offset) @(negedge cfg_clk);
          if (kind == 1)
            pulse_cfg_reset(CFG_RESET_CYCLES);
          else
            pulse_both_resets();
        end
      end
    join
    last_access = batch[0];

    // a core reset alone leaves the request to complete once
    if (kind == 0) begin
      check(last_access.acknowledged, "request not acknowledged");
      check(acks_seen - acks_before == 1, $sformatf("%0d acknowledges for one request", acks_seen - acks_before));
      wait_until(core_rise_cycle + 3);
    end else begin
      check(acks_seen - acks_before <= 1, $sformatf("%0d acknowledges for one request", acks_seen - acks_before));
      if (acks_seen != acks_before && !last_access.acknowledged && !write && !on_control && table_known[address])
        check(last_ack_data == table_shadow[address] || (table_has_other[address] && last_ack_data == table_other[address]),
              $sformatf("late acknowledge with data %08h, expected %08h", last_ack_data, table_shadow[address]));
    end

    // the port works right after: read, write, read back, and read again later
    cfg_read(address, data, kind != 0);
    check(last_access.acknowledged, "first access after the reset not acknowledged");
    claim_master();
    batch.delete();
    batch.push_back(make_access(1, address, on_control ? 32'(random_below(2)) : random_word()));
    batch.push_back(make_access(0, address, 0));
    run_batch();
    check(batch[0].acknowledged && batch[1].acknowledged, "write and read back not acknowledged");
    wait_clk(40);
    cfg_read(address, data);
    step = "";
  endtask

  task automatic test_handshake_sweep();
    logic [31:0] data;
    int span;
    int clk_span;
    int trials;

    deadline = 120000;
    power_up();

    // measure a plain access
    cfg_read(ADDR_CONTROL, data);
    span = last_access.latency + 6;
    clk_span = $rtoi(span * cfg_period_ns / period_ns) + 2;
    note($sformatf("a register read takes %0d cfg_clk cycles; resets swept over %0d cfg_clk and %0d clk cycles",
                   last_access.latency, span, clk_span));

    trials = 0;
    for (int offset = 0; offset <= clk_span; offset++) begin
      sweep_trial(0, offset, offset % 2 == 0, offset % 4 >= 2);
      trials++;
    end
    note($sformatf("%0d core reset trials done", trials));
    for (int offset = 0; offset <= span; offset++) begin
      for (int write = 0; write < 2; write++) begin
        sweep_trial(1, offset, write == 1, offset % 2 == 1);
        sweep_trial(2, offset, write == 0, offset % 2 == 0);
        trials += 2;
      end
    end
    note($sformatf("%0d trials done", trials));
  endtask

  // Beats while the grant is low: counted, saturating, and not counted in reset
  task automatic test_grant_low();
    logic [31:0] data;

    deadline = 200000;
    load_case(IMPULSE);
    load_case(FULL_SCALE);
    power_up();
    upload_table(IMPULSE, 0);
    cfg_write(ADDR_CONTROL, 1);
    arm_grid(IMPULSE, 0);
    wait_loaded(1);

    note("100 beats while the grid is in flight");
    send_strays(100);
    cfg_expect(ADDR_DROPPED, 100, "after 100 dropped beats");

    note("dropped beats up to one below saturation");
    send_strays(65534 - 100);
    cfg_expect(ADDR_DROPPED, 65534, "one below saturation");
    send_strays(1);
    cfg_expect(ADDR_DROPPED, 65535, "at saturation");
    send_strays(100);
    cfg_expect(ADDR_DROPPED, 65535, "past saturation");
    wait_outputs();

    // beats through a core reset and up to the second edge after rst_n rises are not counted
    note("beats through a core reset");
    step = "beats sent until the second edge after rst_n rose";
    strays_through_reset(2);
    cfg_read(ADDR_DROPPED, data);
    check(data == 0, $sformatf("beats from rst_n falling to the second edge after it rose: DROPPED read %0d, expected 0", data));
    dropped_model = data;

    // the core leaves reset at the third rising edge after rst_n rises, so the beat sampled there is counted
    step = "beats sent until the third edge after rst_n rose";
    strays_through_reset(3);
    cfg_read(ADDR_DROPPED, data);
    check(data == 1, $sformatf("beats from rst_n falling to the third edge after it rose: DROPPED read %0d, expected 1", data));
    dropped_model = data;
    step = "";

    send_strays(7);
    cfg_expect(ADDR_DROPPED, data + 7, "7 beats after the core reset");

    // a grid after the drops
    cfg_write(ADDR_CONTROL, 0);
    wait_grant(100, "after HOLD was cleared");
    stream_grid(FULL_SCALE, 0);
    wait_outputs();
    cfg_expect(ADDR_DROPPED, data + 7, "after a grid");
    cfg_expect(ADDR_GRIDS, 1, "after a grid");
  endtask

  // Send beats from 5 cycles before a core reset until a number of rising edges after rst_n rises
  task automatic strays_through_reset(input int edges_after);
    @(negedge clk);
    stray_budget = 1000000;
    repeat (5) @(negedge clk);
    pulse_core_reset(CORE_RESET_CYCLES);
    repeat (edges_after) @(negedge clk);
    stray_budget = 0;
    wait_clk(20);
  endtask

  // Run the test that +test names, each in its own process
  bit started = 0;
  bit test_done = 0;

  initial begin
    for (int slot = 0; slot < TABLE_WORDS; slot++) begin
      table_known[slot] = 0;
      table_has_other[slot] = 0;
    end
    start_clocks();
    note($sformatf("clk %0.3f ns, cfg_clk %0.1f ns starting at %0d ps", period_ns, cfg_period_ns, cfg_phase_ps));
    if (test_name != "workload" && test_name != "gaps" && test_name != "extremes" && test_name != "table"
        && test_name != "reset_core" && test_name != "reset_cfg" && test_name != "reset_both"
        && test_name != "handshake_sweep" && test_name != "grant_low") begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
    started = 1;
    wait (test_done);
    @(negedge clk);
    report_ack_times();
    finish_run();
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "gaps") begin
      test_gaps();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "extremes") begin
      test_extremes();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "table") begin
      test_table();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_cfg") begin
      test_reset_cfg();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "handshake_sweep") begin
      test_handshake_sweep();
      test_done = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "grant_low") begin
      test_grant_low();
      test_done = 1;
    end
  end

endmodule
