// Testbench helpers

// Report progress
function automatic void note(input string message);
  $display("[%0d] %s: %s", cycle, test_name, message);
endfunction

// End the run with its verdict
function automatic void finish_run();
  $display("%s: %0d checks, %0d errors", test_name, checks, errors);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %s", first_error);
  $finish;
endfunction

// Record a failed check
function automatic void fail(input string what);
  errors++;
  if (step != "")
    what = {what, " (", step, ")"};
  if (errors == 1)
    first_error = what;
  if (errors <= 30)
    $display("ERROR [%0d] %s: %s", cycle, test_name, what);
  if (errors == 200) begin
    $display("%s: stopping after %0d errors", test_name, errors);
    finish_run();
  end
endfunction

function automatic void check(input bit condition, input string what);
  checks++;
  if (!condition)
    fail(what);
endfunction

// Draw a pseudo-random word (xorshift32)
function automatic logic [31:0] random_word();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

function automatic int random_below(input int limit);
  return int'(random_word() % limit);
endfunction

// Case files

function automatic string case_name(input int index);
  case (index)
    RANDOM_SMALL:     return "random_small";
    RANDOM_FULL:      return "random_full";
    IMPULSE:          return "impulse";
    FULL_SCALE:       return "full_scale";
    SATURATE:         return "saturate";
    TWIDDLE_OVERFLOW: return "twiddle_overflow";
    TABLE_B:          return "table_b";
    PEAK_THRESHOLD:   return "peak_threshold";
    default:          return "quiet";
  endcase
endfunction

// Read one hex file into file_values, skipping // comments
function automatic void read_hex_file(input string path, output bit found, output string header);
  int fd;
  int position;
  string line;
  logic [127:0] value;

  file_values.delete();
  header = "";
  found = 0;
  fd = $fopen(path, "r");
  if (fd == 0)
    return;
  found = 1;
  while ($fgets(line, fd)) begin
    while (line.len() > 0 && (line.getc(line.len() - 1) == "\n" || line.getc(line.len() - 1) == "\r"))
      line = line.substr(0, line.len() - 2);
    position = 0;
    while (position + 1 < line.len() && !(line.getc(position) == "/" && line.getc(position + 1) == "/"))
      position++;
    if (position + 1 < line.len()) begin
      if (header == "" && position + 3 < line.len())
        header = line.substr(position + 3, line.len() - 1);
      line = (position == 0) ? "" : line.substr(0, position - 1);
    end
    if ($sscanf(line, "%h", value) == 1)
      file_values.push_back(value);
  end
  $fclose(fd);
endfunction

// Load the four files of one case, or end the run
function automatic void load_case(input int index);
  string folder;
  string header;
  bit found;

  folder = {"tests/cases/", case_name(index), "/"};

  read_hex_file({folder, "grid_in.hex"}, found, header);
  if (!found || file_values.size() != BEATS) begin
    fail($sformatf("%sgrid_in.hex: %0s, expected %0d beats", folder,
                   found ? $sformatf("%0d values", file_values.size()) : "missing", BEATS));
    finish_run();
  end
  foreach (file_values[beat])
    grid_beats[index][beat] = file_values[beat];
  note($sformatf("case %s: %s", case_name(index), header));

  read_hex_file({folder, "pot_out.hex"}, found, header);
  if (!found || file_values.size() != BEATS) begin
    fail($sformatf("%spot_out.hex: %0s, expected %0d beats", folder,
                   found ? $sformatf("%0d values", file_values.size()) : "missing", BEATS));
    finish_run();
  end
  foreach (file_values[beat])
    pot_beats[index][beat] = file_values[beat];

  read_hex_file({folder, "table.hex"}, found, header);
  if (!found || file_values.size() < SLOTS) begin
    fail($sformatf("%stable.hex: %0s, expected %0d slots", folder,
                   found ? $sformatf("%0d values", file_values.size()) : "missing", SLOTS));
    finish_run();
  end
  for (int slot = 0; slot < SLOTS; slot++)
    table_slots[index][slot] = file_values[slot][31:0];

  read_hex_file({folder, "exponent.hex"}, found, header);
  if (!found || file_values.size() < 1 || file_values[0] > 25) begin
    fail($sformatf("%sexponent.hex: missing or not an exponent of 0 to 25", folder));
    finish_run();
  end
  case_exponent[index] = file_values[0][5:0];
endfunction

// Waits on clk

task automatic wait_clk(input int count);
  repeat (count) @(posedge clk);
endtask

task automatic wait_until(input longint target);
  while (cycle < target)
    @(posedge clk);
endtask

// Resets. A pulse starts at once, so call it on a falling edge of the reset's own clock
// to keep the low time exact.

task automatic pulse_core_reset(input int length);
  rst_n = 0;
  repeat (length) @(negedge clk);
  rst_n = 1;
endtask

task automatic pulse_cfg_reset(input int length);
  cfg_rst_n = 0;
  repeat (length) @(negedge cfg_clk);
  cfg_rst_n = 1;
endtask

// Assert both resets within one clk cycle of each other
task automatic pulse_both_resets();
  cfg_rst_n = 0;
  fork
    begin
      repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
      cfg_rst_n = 1;
    end
    begin
      @(negedge clk);
      pulse_core_reset(CORE_RESET_CYCLES);
    end
  join
endtask

// Wait for the core to leave reset and raise the grant
task automatic wait_grant(input int limit, input string after);
  int waited;

  waited = 0;
  while (!grid_in_grant && waited < limit) begin
    @(posedge clk);
    waited++;
  end
  check(grid_in_grant == 1, $sformatf("grid_in_grant not raised within %0d cycles %s", limit, after));
endtask

// Power-up: both resets at their minimum lengths from a random start
task automatic power_up();
  fork
    begin
      repeat (CORE_RESET_CYCLES) @(negedge clk);
      rst_n = 1;
    end
    begin
      repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
      cfg_rst_n = 1;
    end
  join
  hold_value = 0;
  hold_known = 1;
  wait_grant(40, "after power-up");
  note("out of reset, grant high");
endtask

// Control port access

// Values of the core-side models that a read may return
function automatic logic [31:0] model_value(input logic [11:0] address);
  case (address)
    ADDR_DROPPED:  return 32'(dropped_model);
    ADDR_GRIDS:    return 32'(grids_model);
    ADDR_EXPONENT: return 32'(exponent_model);
    default:       return 0;
  endcase
endfunction

// Check the data of one acknowledged read
function automatic void check_read(input access_t access);
  logic [31:0] low;
  logic [31:0] high;
  int slot;
  string where;

  where = $sformatf("read of 0x%03h", access.address);
  if (access.address < 12'h400) begin
    slot = access.address;
    if (table_known[slot])
      check(access.data == table_shadow[slot] || (table_has_other[slot] && access.data == table_other[slot]),
            $sformatf("%s returned %08h, expected %08h", where, access.data, table_shadow[slot]));
    table_shadow[slot] = access.data;
    table_known[slot] = 1;
    table_has_other[slot] = 0;
  end else if (access.address == ADDR_CONTROL) begin
    if (hold_known)
      check(access.data == 32'(hold_value) || (hold_has_other && access.data == 32'(!hold_value)),
            $sformatf("CONTROL read %08h, expected %08h", access.data, 32'(hold_value)));
    else
      check(access.data[31:1] == 0, $sformatf("CONTROL read %08h, unused bits set", access.data));
    hold_value = access.data[0];
    hold_known = 1;
    hold_has_other = 0;
  end else if (access.address == ADDR_STATUS) begin
    check(access.data[31:7] == 0 && access.data[3:2] == 0,
          $sformatf("STATUS read %08h, unused bits set", access.data));
    check(access.data[6:4] <= 5, $sformatf("STATUS read %08h, PHASE above 5", access.data));
    check(access.data[0] == (access.data[6:4] == 0),
          $sformatf("STATUS read %08h, IDLE does not match PHASE", access.data));
    check(!access.data[1] || access.data[6:4] == 1,
          $sformatf("STATUS read %08h, GRANT 1 with PHASE %0d", access.data, access.data[6:4]));
  end else if (access.address >= ADDR_DROPPED && access.address <= ADDR_EXPONENT) begin
    low = access.model_issued < access.model_answered ? access.model_issued : access.model_answered;
    high = access.model_issued < access.model_answered ? access.model_answered : access.model_issued;
    check(access.data >= low && access.data <= high,
          $sformatf("%s returned %0d, expected %0d%s", register_name(access.address), access.data, low,
                    low == high ? "" : $sformatf(" to %0d", high)));
  end else begin
    check(access.data == 0, $sformatf("%s (unused) returned %08h, expected 0", where, access.data));
  end
endfunction

function automatic string register_name(input logic [11:0] address);
  case (address)
    ADDR_CONTROL:  return "CONTROL";
    ADDR_STATUS:   return "STATUS";
    ADDR_DROPPED:  return "DROPPED";
    ADDR_GRIDS:    return "GRIDS";
    ADDR_EXPONENT: return "EXPONENT";
    default:       return $sformatf("address 0x%03h", address);
  endcase
endfunction

// Note the effect of an acknowledged write
function automatic void record_write(input access_t access);
  if (access.address < 12'h400) begin
    table_shadow[access.address] = access.data;
    table_known[access.address] = 1;
    table_has_other[access.address] = 0;
  end else if (access.address == ADDR_CONTROL) begin
    hold_value = access.data[0];
    hold_known = 1;
    hold_has_other = 0;
  end
endfunction

// Note a write that a control reset may or may not have let through
function automatic void record_lost_write(input access_t access);
  if (access.address < 12'h400 && table_known[access.address] && table_shadow[access.address] != access.data) begin
    table_other[access.address] = access.data;
    table_has_other[access.address] = 1;
  end
endfunction

// Claim the control master before building a batch, so that no other process changes it
task automatic claim_master();
  while (master_busy)
    @(master_busy);
  master_busy = 1;
endtask

// Hand the claimed batch to the control master and wait until it is done. With present_now the
// first request is presented in the current time step, which must be a falling edge of cfg_clk.
task automatic run_batch(input bit present_now = 0);
  batch_present_now = present_now;
  batch_requested = 1;
  wait (!batch_requested);
  master_busy = 0;
endtask

function automatic access_t make_access(input bit write, input logic [11:0] address, input logic [31:0] data);
  access_t access;

  access.write = write;
  access.address = address;
  access.data = data;
  access.acknowledged = 0;
  access.issued = 0;
  access.answered = 0;
  access.latency = 0;
  access.model_issued = 0;
  access.model_answered = 0;
  return access;
endfunction

task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, input bit present_now = 0);
  claim_master();
  batch.delete();
  batch.push_back(make_access(1, address, data));
  run_batch(present_now);
  last_access = batch[0];
endtask

task automatic cfg_read(input logic [11:0] address, output logic [31:0] data, input bit present_now = 0);
  claim_master();
  batch.delete();
  batch.push_back(make_access(0, address, 0));
  run_batch(present_now);
  last_access = batch[0];
  data = batch[0].data;
endtask

task automatic cfg_expect(input logic [11:0] address, input logic [31:0] expected, input string what,
                         input bit present_now = 0);
  logic [31:0] data;

  cfg_read(address, data, present_now);
  if (!last_access.acknowledged)
    fail($sformatf("%s: %s read not acknowledged", what, register_name(address)));
  else
    check(data == expected, $sformatf("%s: %s read %08h, expected %08h", what, register_name(address), data, expected));
endtask

// Read STATUS and compare it with an exact value
task automatic expect_status(input logic [31:0] expected, input string what);
  logic [31:0] data;

  cfg_read(ADDR_STATUS, data);
  check(data == expected, $sformatf("%s: STATUS read %08h, expected %08h (PHASE %0d)", what, data, expected,
                                    expected[6:4]));
  check(last_access.latency <= REGISTER_LIMIT,
        $sformatf("%s: STATUS read took %0d cfg_clk cycles", what, last_access.latency));
endtask

function automatic logic [31:0] status_word(input int phase);
  return {25'b0, 3'(phase), 2'b0, phase == 1, phase == 0};
endfunction

// Write the slots where the case table differs from what the device holds. With hold_back the
// last LATE_SLOTS of them are left in late_writes, to be written while the grid loads.
task automatic upload_table(input int index, input bit hold_back);
  access_t changes [$];
  longint started;

  wait_until(table_free_cycle);
  late_writes.delete();
  for (int slot = 0; slot < SLOTS; slot++)
    if (!table_known[slot] || table_has_other[slot] || table_shadow[slot] != table_slots[index][slot])
      changes.push_back(make_access(1, 12'(slot), table_slots[index][slot]));
  while (hold_back && late_writes.size() < LATE_SLOTS && changes.size() != 0)
    late_writes.push_front(changes.pop_back());
  if (changes.size() == 0)
    return;

  started = cycle;
  claim_master();
  batch = changes;
  run_batch();
  foreach (batch[position])
    if (!batch[position].acknowledged)
      fail($sformatf("table write to slot %0d not acknowledged", batch[position].address));
  note($sformatf("table of %s: %0d slots written in %0d cycles, %0d left for the load", case_name(index),
                 changes.size(), cycle - started, late_writes.size()));
endtask

// Grid producer

// Arm the producer with a case; it sends beat 0 in the first cycle the grant is high.
// Tests change producer state on the falling edge because the monitor updates it on the rising edge.
task automatic arm_grid(input int index, input bit with_gaps);
  while (prod_armed)
    @(prod_armed);
  @(negedge clk);
  prod_case = index;
  prod_gaps = with_gaps;
  prod_beat = 0;
  prod_armed = 1;
endtask

// Send a number of beats while the grant is low and let the count settle
task automatic send_strays(input int count);
  @(negedge clk);
  stray_budget = count;
  wait (stray_budget == 0);
  wait_clk(10);
endtask

task automatic wait_loaded(input int count);
  wait (grids_loaded >= count);
endtask

task automatic wait_outputs();
  wait (expected_grids.size() == 0 && out_beat == 0);
  @(posedge clk);
endtask

// Load the table for a case and send its grid. The last table writes go out while the grid loads,
// which the device must finish before the spectral pass.
task automatic stream_grid(input int index, input bit with_gaps);
  int target;
  longint late_done;

  target = grids_loaded + 1;
  upload_table(index, 1);
  arm_grid(index, with_gaps);

  late_done = 0;
  if (late_writes.size() != 0) begin
    claim_master();
    batch = late_writes;
    run_batch();
    late_done = cycle;
    foreach (batch[position])
      check(batch[position].acknowledged && batch[position].latency <= REGISTER_LIMIT,
            $sformatf("table write to slot %0d while a grid loads: acknowledged %0d after %0d cfg_clk cycles",
                      batch[position].address, batch[position].acknowledged, batch[position].latency));
  end

  wait_loaded(target);
  if (late_done != 0)
    check(late_done < last_in_cycle + SPECTRAL_START,
          $sformatf("table writes for %s ended %0d cycles after its last input beat, in the spectral pass",
                    case_name(index), late_done - last_in_cycle));
  table_free_cycle = last_in_cycle + SPECTRAL_DONE + 100;
endtask

// Check the registers that a core reset clears
task automatic expect_core_reset_values(input string what);
  cfg_expect(ADDR_DROPPED, 0, what);
  cfg_expect(ADDR_GRIDS, 0, what);
  cfg_expect(ADDR_EXPONENT, 0, what);
endtask
