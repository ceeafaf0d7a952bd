// STIMULUS HELPERS
int     next_request_id = 0;
longint first_credit_cycle = 0;

function automatic bit [39:0] home_line(int set, int tag);
  bit [39:0] line;
  line[39:15] = 25'h0150000 + 25'(tag);
  line[14:6] = set[8:0];
  line[5:0] = slice_id;
  return line;
endfunction

function automatic bit [5:0] other_slice(int k);
  return 6'((int'(slice_id) + 1 + (k % 63)) % 64);
endfunction

// A line homed in another slice, for this slice's own replicas.
function automatic bit [39:0] remote_line(int set, int tag);
  bit [39:0] line;
  line[39:16] = 24'h3a0000 + 24'(tag * 7);
  line[15:6] = set[9:0];
  line[5:0] = other_slice(tag * 5 + 2);
  return line;
endfunction

function automatic bit [12:0] new_request_id();
  next_request_id = (next_request_id + 1) % 8192;
  return 13'(next_request_id);
endfunction

function automatic void write_request(bit [5:0] writer, bit [39:0] line, longint not_before = 0);
  queue_request(0, writer, line, 8'd0, new_request_id(), not_before);
endfunction

function automatic void read_request(bit [5:0] reader, bit [39:0] line, longint not_before = 0);
  queue_request(1, reader, line, 8'(random_word()), 13'd0, not_before);
endfunction

function automatic int find_invalidate(bit [39:0] line);
  int found;
  found = -1;
  foreach (invalidates[i])
    if (invalidates[i].line == line && invalidates[i].token != -2)
      found = i;
  return found;
endfunction

function automatic int way_of(bit [39:0] line);
  for (int w = 0; w < 8; w++)
    if (directory[line[14:6]][w].state == STATE_VALID && directory[line[14:6]][w].tag == line[39:15])
      return w;
  return -1;
endfunction

// TIME
task automatic tick(int n = 1);
  repeat (n) @(negedge clk);
endtask

task automatic wait_idle(string what, int timeout = 30000);
  longint start;
  start = current_cycle;
  while (!bench_idle()) begin
    tick(1);
    if (current_cycle - start > timeout) begin
      fail($sformatf("%s: traffic not finished after %0d cycles", what, timeout));
      abort_run = 1;
      tick(2);
    end
  end
  tick(2);
endtask

task automatic wait_invalidate(bit [39:0] line, output int id);
  longint start;
  start = current_cycle;
  id = find_invalidate(line);
  while (id < 0) begin
    tick(1);
    id = find_invalidate(line);
    if (current_cycle - start > 3000) begin
      fail($sformatf("no INVALIDATE for %h", line));
      finish_run();
    end
  end
endtask

task automatic wait_request_credits(int stuck, int timeout);
  longint start;
  start = current_cycle;
  while (request_flits_sent - request_credit_returns > stuck && current_cycle - start < timeout)
    tick(1);
endtask

// REGISTER PORT
function automatic int cfg_post(bit write, bit [7:0] address, bit [31:0] data, int hold = 0);
  cfg_op_t op;
  op.write = write;
  op.address = address;
  op.data = data;
  op.hold = hold;
  cfg_ops.push_back(op);
  return cfg_posted++;
endfunction

task automatic cfg_finish(int ticket, output bit [31:0] data, output bit abandoned);
  wait (cfg_completed > ticket);
  data = cfg_results[ticket];
  abandoned = cfg_abandoned[ticket];
endtask

function automatic void model_register_write(bit [7:0] address, bit [31:0] data);
  case (address)
    REG_CONTROL: begin
      slice_id = data[5:0];
      repl_en = data[8];
    end
    REG_STATUS: begin
      if (data[1])
        sticky_single = 0;
      if (data[2])
        sticky_double = 0;
      if (data[4])
        sticky_ack_drop = 0;
      if (data[5])
        sticky_parity = 0;
    end
    REG_ECC_SINGLE: count_ecc_single = 0;
    REG_ECC_DOUBLE: count_ecc_double = 0;
    REG_ECC_LOG: begin
      log_valid = 0;
      log_entry = 0;
    end
    REG_ACK_DROP: count_ack_drop = 0;
    REG_RTB_PARITY: count_rtb_parity = 0;
    REG_INJECT: begin
      inject_armed = data[0];
      inject_double = data[1];
      inject_bit_a = data[7:2];
      inject_bit_b = data[13:8];
      inject_way = data[16:14];
      inject_rtb = data[17];
    end
    REG_POISON_CLEAR: poison_clear_slot(int'(data[8:0]), int'(data[11:9]));
    default: ;
  endcase
endfunction

task automatic reg_write(bit [7:0] address, bit [31:0] data);
  bit [31:0] unused;
  bit        abandoned;
  int        ticket;
  ticket = cfg_post(1, address, data, random_range(0, 5));
  cfg_finish(ticket, unused, abandoned);
  if (abandoned)
    fail($sformatf("register write to %h abandoned", address));
  model_register_write(address, data);
endtask

task automatic reg_read(bit [7:0] address, output bit [31:0] data);
  bit abandoned;
  int ticket;
  ticket = cfg_post(0, address, 32'd0, random_range(0, 5));
  cfg_finish(ticket, data, abandoned);
  if (abandoned)
    fail($sformatf("register read of %h abandoned", address));
endtask

task automatic reg_expect(bit [7:0] address, bit [31:0] mask, bit [31:0] expected, string what);
  bit [31:0] data;
  reg_read(address, data);
  if ((data & mask) !== (expected & mask))
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
endtask

function automatic bit [31:0] saturated(int count);
  return count > 65535 ? 32'hffff : 32'(count);
endfunction

task automatic check_registers(string when);
  bit [31:0] data;
  reg_expect(REG_STATUS, 32'h3f, {26'd0, sticky_parity, sticky_ack_drop, 1'b0, sticky_double, sticky_single, 1'b1},
             {when, ", STATUS"});
  reg_expect(REG_POISON_CLEAR, 32'h80000000, 32'h0, {when, ", POISON_CLEAR busy"});
  reg_expect(REG_ECC_SINGLE, 32'hffff, saturated(count_ecc_single), {when, ", ECC_SINGLE_COUNT"});
  reg_expect(REG_ECC_DOUBLE, 32'hffff, saturated(count_ecc_double), {when, ", ECC_DOUBLE_COUNT"});
  reg_expect(REG_ACK_DROP, 32'hffff, saturated(count_ack_drop), {when, ", ACK_DROP_COUNT"});
  reg_expect(REG_RTB_PARITY, 32'hffff, saturated(count_rtb_parity), {when, ", RTB_PARITY_COUNT"});
  reg_expect(REG_CONTROL, 32'h13f, {23'd0, repl_en, 2'd0, slice_id}, {when, ", CONTROL"});
  reg_expect(REG_INJECT, 32'h1, {31'd0, inject_armed}, {when, ", INJECT ARM"});
  reg_read(REG_ECC_LOG, data);
  if (data[31] !== log_valid)
    fail($sformatf("%s, ECC_LOG valid is %b, expected %b", when, data[31], log_valid));
  if (log_valid && data[12:0] !== log_entry)
    fail($sformatf("%s, ECC_LOG %h, expected set %0d way %0d double %b", when, data, log_entry[8:0],
                   log_entry[11:9], log_entry[12]));
endtask

task automatic configure(bit [5:0] id, bit enable);
  reg_write(REG_CONTROL, {23'd0, enable, 2'd0, id});
endtask

// RESETS
// Traffic and llc_ready run on up to the reset, so flits, credits and LLC handshakes may cross the ports in
// the last working cycles. The mesh stop and LLC side drop their state as rst_n falls.
task automatic core_reset_assert();
  rst_n = 0;
  reset_bench_side();
endtask

task automatic core_reset_release(int low_cycles);
  tick(low_cycles);
  rst_n = 1;
endtask

task automatic wait_ready();
  longint start;
  start = current_cycle;
  while (!block_ready) begin
    tick(1);
    if (current_cycle - start > 2000) begin
      fail("no credit returned within 2000 cycles of reset");
      finish_run();
    end
  end
  first_credit_cycle = current_cycle - 1;
endtask

// A WRITE and an INVALIDATE wait at the mesh stop, so they go in the first cycles after the credits return.
function automatic void queue_first_accesses();
  queue_request(0, 6'd5, {25'h0000123, 9'd17, 6'd0}, 8'd0, new_request_id(), 0);
  queue_forward(TYPE_INVALIDATE, remote_line(5, 1), 8'd0, 5'd3, 0);
endfunction

task automatic check_first_access();
  longint start;
  start = current_cycle;
  while (request_flits_sent == 0 && current_cycle - start < 20)
    tick(1);
  if (requests_sent == 0 || request_flits_sent == 0)
    fail("first REQ after reset not sent");
endtask

task automatic start_run();
  bit [31:0] id;
  bit [31:0] status;
  bit        abandoned;
  int        ticket;
  rst_n = 0;
  cfg_rst_n = 0;
  reset_bench_side();
  tick(20);
  cfg_rst_n = 1;
  queue_first_accesses();
  ticket = cfg_post(0, REG_STATUS, 32'd0);
  tick(10);
  rst_n = 1;
  wait_ready();
  check_first_access();
  cfg_finish(ticket, status, abandoned);
  if (status[5:0] !== 6'b000001)
    fail($sformatf("STATUS %h read across the reset, expected only INIT_DONE", status));
  wait_idle("first accesses after reset");
  reg_read(REG_ID, id);
  if (id[15:8] !== 8'h01)
    fail($sformatf("ID revision %h", id[15:8]));
  if (id[7:0] < 8 || id[7:0] > 24)
    fail($sformatf("ID PWT_ENTRIES %0d out of 8 to 24", id[7:0]));
  pwt_entries = int'(id[7:0]);
  check_registers("after power-up");
  configure(6'(random_range(1, 62)), 1);
endtask

task automatic end_test(string what);
  wait_idle(what);
  tick(60);
  if (!bench_idle()) begin
    fail($sformatf("%s: output after the traffic had finished", what));
    report_model_leftovers();
  end
  for (int c = 0; c < 3; c++)
    if (inbound_credit[c] != 4)
      fail($sformatf("%s: mesh stop holds %0d credits of class %0d, expected 4", what, inbound_credit[c], c));
  if (pending_token_count() != 0)
    fail($sformatf("%s: %0d pending writes never granted", what, pending_token_count()));
  check_registers(what);
  note($sformatf("%s: %0d REQs, %0d INVALIDATEs out, %0d replica tag commands, %0d register accesses", what,
                 requests_sent, invalidate_count, rtb_commands_taken, cfg_completed));
endtask

bit finished = 0;

task automatic finish_run();
  if (finished)
    return;
  finished = 1;
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
  $finish;
endtask

// TRAFFIC
int hot_sets [3] = '{33, 34, 35};

function automatic void random_request(int readers, int self_percent);
  bit [39:0] line;
  if (chance(55))
    line = home_line(hot_sets[random_word() % 3], int'(random_word() % 11));
  else
    line = home_line(200 + int'(random_word() % 24), 50 + int'(random_word() % 2));
  if (chance(45)) begin
    if (chance(self_percent))
      read_request(slice_id, line);
    else
      read_request(other_slice(int'(random_word() % readers)), line);
  end else begin
    write_request(chance(10) ? slice_id : other_slice(int'(random_word() % 63)), line);
  end
endfunction

function automatic void random_forward();
  bit [39:0] line;
  int        pick;
  line = remote_line(300 + int'(random_word() % 6), int'(random_word() % 4));
  pick = int'(random_word() % 100);
  if (pick < 45)
    queue_forward(TYPE_GRANT, line, 8'(random_word()), 5'd0, 0);
  else if (pick < 80)
    queue_forward(TYPE_INVALIDATE, line, 8'd0, 5'(random_word()), 0);
  else
    queue_forward(TYPE_DENY, line, 8'(random_word()), 5'd0, 0);
endfunction

task automatic mixed_traffic(int requests, int forwards, int readers);
  int sent_requests;
  int sent_forwards;
  sent_requests = 0;
  sent_forwards = 0;
  while (sent_requests < requests || sent_forwards < forwards) begin
    while (request_tx.size() < 6 && sent_requests < requests) begin
      random_request(readers, 4);
      sent_requests++;
    end
    while (forward_tx.size() < 3 && sent_forwards < forwards) begin
      random_forward();
      sent_forwards++;
    end
    tick(1);
  end
endtask

// Mean cycles between the first and the last of a list of cycles.
function automatic real mean_interval(longint cycles [$]);
  if (cycles.size() < 2)
    return 0.0;
  return real'(cycles[cycles.size() - 1] - cycles[0]) / real'(cycles.size() - 1);
endfunction

// WORKLOAD
task automatic test_workload();
  real    by_grants;
  real    by_credits;
  longint first;
  longint last;

  // fast-path writes with the REQ buffer kept full
  requests_first = 1;
  grant_first_cycles.delete();
  request_credit_cycles.delete();
  interval_enable = 1;
  record_request_credits = 1;
  for (int k = 0; k < 400; k++)
    write_request(other_slice(int'(random_word())), home_line(k % 512, 1000 + k / 512));
  wait_idle("fast-path writes");
  interval_enable = 0;
  record_request_credits = 0;
  by_grants = mean_interval(grant_first_cycles);
  by_credits = mean_interval(request_credit_cycles);
  if (grant_first_cycles.size() != 400)
    fail($sformatf("%0d fast-path grants counted, expected 400", grant_first_cycles.size()));
  first = grant_first_cycles[0];
  last = grant_first_cycles[grant_first_cycles.size() - 1];
  foreach (request_empty_cycles[i])
    if (request_empty_cycles[i] > first && request_empty_cycles[i] < last - 8)
      fail($sformatf("REQ buffer ran empty in cycle %0d of the interval measurement", request_empty_cycles[i]));
  $display("FIGURE request_interval_cycles %.2f", by_grants);
  note($sformatf("fast-path writes: %.3f cycles per request from grants, %.3f from REQ credits", by_grants,
                 by_credits));
  if (by_grants > 2.005)
    fail($sformatf("request interval %.3f cycles, the specification allows 2.0", by_grants));

  // again with FWD traffic at full rate
  grant_first_cycles.delete();
  request_credit_cycles.delete();
  interval_enable = 1;
  record_request_credits = 1;
  for (int k = 0; k < 300; k++) begin
    write_request(other_slice(int'(random_word())), home_line(k % 512, 2000 + k / 512));
    random_forward();
  end
  wait_idle("fast-path writes with FWD traffic");
  interval_enable = 0;
  record_request_credits = 0;
  by_grants = mean_interval(grant_first_cycles);
  by_credits = mean_interval(request_credit_cycles);
  note($sformatf("with FWD traffic: %.3f cycles per request from grants, %.3f from REQ credits", by_grants,
                 by_credits));
  if (by_credits > 2.005)
    fail($sformatf("request interval %.3f cycles with FWD traffic at full rate", by_credits));
  requests_first = 0;

  // sustained mixed traffic
  llc_ready_percent = 90;
  ack_delay_min = 1;
  ack_delay_max = 24;
  mixed_traffic(1500, 700, 6);
  end_test("workload");
endtask

// LATENCY
task automatic test_latency();
  latency_enable = 1;
  for (int k = 0; k < 24; k++) begin
    tick(random_range(3, 11));
    write_request(other_slice(k), home_line(100 + k, 7), current_cycle + 1);
    wait_idle("isolated fast-path write");
  end
  latency_enable = 0;
  if (latency_samples != 24)
    fail($sformatf("%0d latency samples, expected 24", latency_samples));
  $display("FIGURE write_latency_cycles %0d", latency_worst);
  if (latency_worst > 8)
    fail($sformatf("fast-path latency %0d cycles, the specification allows 8", latency_worst));
  end_test("latency");
endtask

// BACK-TO-BACK REQUESTS TO ONE SET
task automatic test_bypass();
  bit [39:0] a;
  bit [39:0] b;
  bit [39:0] c;
  longint    at;
  ack_delay_min = 1;
  ack_delay_max = 4;

  // fixed patterns, each sent back to back
  a = home_line(77, 0);
  b = home_line(77, 1);
  c = home_line(77, 2);
  at = current_cycle + 4;
  read_request(other_slice(1), a, at);
  read_request(other_slice(2), a, at);
  read_request(other_slice(3), a, at);
  write_request(other_slice(9), a, at);
  read_request(other_slice(4), b, at);
  write_request(other_slice(9), b, at);
  read_request(other_slice(5), b, at);
  read_request(other_slice(1), c, at);
  read_request(other_slice(2), b, at);
  read_request(other_slice(2), c, at);
  write_request(other_slice(9), c, at);
  write_request(other_slice(9), b, at);
  wait_idle("back-to-back patterns");

  // the same with every gap from 0 to 4 cycles
  for (int gap = 0; gap <= 4; gap++) begin
    at = current_cycle + 4;
    read_request(other_slice(1), a, at);
    read_request(other_slice(2), a, at + gap);
    write_request(other_slice(9), a, at + 2 * gap);
    read_request(other_slice(3), a, at + 3 * gap);
    read_request(other_slice(4), a, at + 4 * gap);
    write_request(other_slice(9), a, at + 5 * gap);
    wait_idle("gap patterns");
  end

  // random requests to two sets with random gaps
  at = current_cycle + 4;
  for (int k = 0; k < 500; k++) begin
    bit [39:0] line;
    line = home_line(chance(80) ? 77 : 78, int'(random_word() % 10));
    at += random_range(0, 4);
    if (chance(55))
      read_request(other_slice(int'(random_word() % 5)), line, at);
    else
      write_request(other_slice(int'(random_word() % 63)), line, at);
  end
  end_test("bypass");
endtask

// OVERFLOW AND BROADCAST RECALL
task automatic test_overflow();
  bit [39:0] line;
  bit [39:0] victim;
  int        id;
  bit [5:0]  own;
  ack_delay_min = 0;
  ack_delay_max = 6;

  // five readers overflow the pointers, so the write broadcasts
  line = home_line(40, 1);
  for (int k = 0; k < 5; k++)
    read_request(other_slice(k), line);
  wait_idle("overflow readers");
  write_request(other_slice(30), line);
  wait_idle("broadcast write");

  // every slice in every pointer position, named by the write's INVALIDATE, under two slice numbers
  own = slice_id;
  for (int pass = 0; pass < 2; pass++) begin
    if (pass == 1)
      configure(6'((int'(own) + 31) % 62 + 1), 1);
    for (int j = 0; j < 63; j++)
      for (int k = 0; k < 4; k++)
        read_request(other_slice(j + 16 * k), home_line(160 + j % 32, 10 + j / 32));
    wait_idle("four holders per line");
    for (int j = 0; j < 63; j++)
      write_request(other_slice(62), home_line(160 + j % 32, 10 + j / 32));
    wait_idle("holder masks");
  end
  configure(own, 1);

  // one slice asking five times stays one pointer
  line = home_line(41, 1);
  for (int k = 0; k < 5; k++)
    read_request(other_slice(9), line);
  wait_idle("repeated reader");
  write_request(other_slice(30), line);
  wait_idle("unicast write");

  // replicas refused to this slice and with replication off
  read_request(slice_id, home_line(41, 2));
  wait_idle("own slice");
  configure(slice_id, 0);
  read_request(other_slice(3), home_line(41, 3));
  wait_idle("replication off");
  configure(slice_id, 1);

  // eight overflowed ways, then a miss recalls one by broadcast
  for (int t = 0; t < 8; t++)
    for (int k = 0; k < 5; k++)
      read_request(other_slice(k + t), home_line(42, t));
  wait_idle("overflowed set");
  hold_all_acks = 1;
  read_request(other_slice(40), home_line(42, 8));
  begin
    longint start;
    start = current_cycle;
    id = -1;
    while (id < 0 && current_cycle - start < 2000) begin
      for (int t = 0; t < 8; t++)
        if (find_invalidate(home_line(42, t)) >= 0 && invalidates[find_invalidate(home_line(42, t))].remaining > 0)
          id = find_invalidate(home_line(42, t));
      tick(1);
    end
  end
  if (id < 0) begin
    fail("no broadcast recall seen");
    finish_run();
  end
  victim = invalidates[id].line;
  if ($countones(invalidates[id].mask) != 63)
    fail($sformatf("recall of an overflowed line names %0d slices", $countones(invalidates[id].mask)));
  tick(40);
  read_request(other_slice(50), victim);
  write_request(other_slice(51), victim);
  tick(80);
  release_all_acks();
  wait_idle("broadcast recall");
  end_test("overflow");
endtask

// EVICTION RECALL
task automatic test_eviction();
  int counts [8] = '{3, 2, 4, 1, 2, 3, 4, 2};
  bit [39:0] line;
  int        id;
  ack_delay_min = 1;
  ack_delay_max = 8;

  // sets that differ in one address bit of the directory macros hold the same tags apart
  for (int low = 0; low < 2; low++) begin
    for (int t = 0; t < 8; t++)
      read_request(other_slice(t), home_line(low, 300 + t));
    wait_idle("full set");
    for (int a = 1; a < 9; a++)
      for (int t = 0; t < 8; t++)
        write_request(other_slice(9), home_line(low + (1 << a), 300 + t));
    wait_idle("misses in the other sets");
    for (int t = 0; t < 8; t++)
      write_request(other_slice(9), home_line(low, 300 + t));
    wait_idle("free the set");
  end

  // unique victim with the fewest holders
  for (int t = 0; t < 8; t++)
    for (int k = 0; k < counts[t]; k++)
      read_request(other_slice(k + 3 * t), home_line(60, t));
  wait_idle("fill set");
  read_request(other_slice(20), home_line(60, 8));
  wait_idle("unique victim");
  if (way_of(home_line(60, 3)) >= 0 || way_of(home_line(60, 8)) != 3)
    fail("model: victim was not the way with one holder");

  // ties broken by the round-robin pointer
  read_request(other_slice(21), home_line(60, 8));
  read_request(other_slice(22), home_line(60, 8));
  wait_idle("even the counts");
  for (int t = 9; t < 14; t++) begin
    read_request(other_slice(t), home_line(60, t));
    wait_idle("tied victims");
  end

  // requests to a line whose recall is pending
  hold_all_acks = 1;
  read_request(other_slice(30), home_line(60, 20));
  tick(60);
  id = -1;
  foreach (invalidates[i])
    if (invalidates[i].remaining > 0 && invalidates[i].token != -2)
      id = i;
  if (id < 0) begin
    fail("no recall seen");
    finish_run();
  end
  line = invalidates[id].line;
  read_request(other_slice(31), line);
  write_request(other_slice(32), line);
  read_request(other_slice(33), line);
  tick(60);
  release_all_acks();
  wait_idle("recall pending");

  // freed entry read back
  write_request(other_slice(5), home_line(60, 20));
  wait_idle("free an entry");
  read_request(other_slice(6), home_line(60, 21));
  wait_idle("reuse the freed way");

  // one round-robin pointer for the whole directory, moved only when a valid victim is taken
  for (int set = 66; set < 68; set++)
    for (int t = 0; t < 8; t++)
      read_request(other_slice(t), home_line(set, t));
  read_request(other_slice(1), home_line(68, 0));
  wait_idle("two full sets");
  for (int k = 0; k < 12; k++) begin
    read_request(other_slice(40 + k), home_line(66 + k % 2, 30 + k));
    case (k % 4)
      0: read_request(other_slice(2), home_line(68, 1 + k));
      1: read_request(slice_id, home_line(67, 60 + k));
      2: read_request(other_slice(3), home_line(66 + k % 2, 30 + k));
      default: write_request(other_slice(4), home_line(69, k));
    endcase
    wait_idle("shared victim pointer");
  end

  // back-to-back recalling misses while INVALIDATEs arrive
  for (int s = 61; s < 65; s++)
    for (int t = 0; t < 8; t++)
      read_request(other_slice(s + t), home_line(s, t));
  wait_idle("fill four sets");
  for (int k = 0; k < 24; k++) begin
    read_request(other_slice(k), home_line(61 + k % 4, 100 + k));
    queue_forward(TYPE_INVALIDATE, remote_line(310 + k % 3, k % 4), 8'd0, 5'(k), 0);
    if (k % 3 == 0)
      queue_forward(TYPE_GRANT, remote_line(310 + k % 3, k % 4), 8'(k), 5'd0, 0);
  end
  end_test("eviction");
endtask

// PENDING-WRITE TABLE
task automatic test_pwt();
  bit [39:0] line;
  bit [39:0] extra;
  int        id;
  ack_delay_min = 1;
  ack_delay_max = 6;

  // fill the table, then one more request must wait
  for (int k = 0; k < pwt_entries; k++)
    read_request(other_slice(k), home_line(90 + k, 3));
  wait_idle("holders for a full table");
  hold_all_acks = 1;
  for (int k = 0; k < pwt_entries; k++)
    write_request(other_slice(40), home_line(90 + k, 3));
  extra = home_line(150, 9);
  write_request(other_slice(41), extra);
  tick(300);
  if (request_flits_sent - request_credit_returns != 1)
    fail($sformatf("with the table full, %0d REQs wait in the buffer, expected 1",
                   request_flits_sent - request_credit_returns));
  if (home_llc_observed.size() != 0 || home_llc_expected.size() != pwt_entries + 1)
    fail("a command left while the table was full and no ack had returned");
  hold_all_acks = 0;
  release_acks(home_line(90, 3), -1);
  wait_request_credits(0, 400);
  if (request_flits_sent - request_credit_returns != 0)
    fail("the waiting REQ did not issue once an entry was freed");
  tick(30);
  release_all_acks();
  wait_idle("full table");

  // three writes to one held line, llc_ready low for a cycle after the first grant
  line = home_line(95, 4);
  read_request(other_slice(1), line);
  read_request(other_slice(2), line);
  wait_idle("holders");
  hold_lines.push_back(line);
  write_request(other_slice(10), line);
  write_request(other_slice(11), line);
  write_request(other_slice(12), line);
  wait_invalidate(line, id);
  tick(30);
  llc_hold_line = line;
  llc_hold_after_grant = 1;
  release_acks(line, -1);
  wait_idle("three writes to one line");

  // a third write decided just as the first is freed, over a sweep of arrival times
  for (int d = 0; d < 14; d++) begin
    line = home_line(96 + d, 5);
    read_request(other_slice(d), line);
    wait_idle("holder");
    hold_lines.push_back(line);
    write_request(other_slice(10), line);
    write_request(other_slice(11), line);
    wait_invalidate(line, id);
    tick(20);
    ack_delay_min = 0;
    ack_delay_max = 0;
    release_acks(line, -1);
    write_request(other_slice(12), line, current_cycle + d);
    wait_idle("freed predecessor");
    ack_delay_min = 1;
    ack_delay_max = 6;
  end

  // the second write linked behind an entry being freed
  for (int d = 0; d < 14; d++) begin
    line = home_line(120 + d, 6);
    read_request(other_slice(d), line);
    wait_idle("holder");
    hold_lines.push_back(line);
    write_request(other_slice(10), line);
    wait_invalidate(line, id);
    tick(20);
    ack_delay_min = 0;
    ack_delay_max = 0;
    write_request(other_slice(11), line, current_cycle + d);
    tick(6);
    release_acks(line, -1);
    wait_idle("write behind a freed entry");
    ack_delay_min = 1;
    ack_delay_max = 6;
  end

  // a replica read and a write after a grant that waits in the LLC queue
  line = home_line(140, 1);
  read_request(other_slice(3), line);
  wait_idle("holder");
  hold_lines.push_back(line);
  write_request(other_slice(10), line);
  wait_invalidate(line, id);
  tick(10);
  llc_block_until = current_cycle + 120;
  release_acks(line, -1);
  tick(30);
  read_request(other_slice(4), line);
  write_request(other_slice(11), line);
  read_request(other_slice(5), line);
  wait_idle("grant waiting in the LLC queue");

  // a write linked behind an entry that waits for acks, at every index of the table
  for (int round = 0; round < 2; round++) begin
    for (int j = 0; j < pwt_entries / 2; j++)
      read_request(other_slice(j), home_line(200 + j, 7 + round));
    read_request(other_slice(20), home_line(199, 7 + round));
    wait_idle("holders");
    hold_all_acks = 1;
    if (round == 1)
      write_request(other_slice(40), home_line(199, 8));
    for (int j = 0; j < pwt_entries / 2 - round; j++) begin
      write_request(other_slice(40), home_line(200 + j, 7 + round));
      write_request(other_slice(41), home_line(200 + j, 7 + round));
    end
    tick(200);
    release_all_acks();
    wait_idle("linked writes");
  end
  read_request(other_slice(1), home_line(197, 9));
  read_request(other_slice(2), home_line(198, 9));
  wait_idle("two holders");
  hold_lines.push_back(home_line(197, 9));
  hold_lines.push_back(home_line(198, 9));
  write_request(other_slice(40), home_line(197, 9));
  write_request(other_slice(41), home_line(198, 9));
  wait_invalidate(home_line(198, 9), id);
  release_acks(home_line(197, 9), -1);
  tick(60);
  write_request(other_slice(42), home_line(198, 9));
  tick(100);
  release_acks(home_line(198, 9), -1);
  wait_idle("linked write in the lowest index");

  // acks that must be dropped
  line = home_line(141, 1);
  read_request(other_slice(3), line);
  read_request(other_slice(4), line);
  wait_idle("two holders");
  queue_bogus_ack(other_slice(3), line, 5'(pwt_entries - 1), 0);
  wait_idle("ack for a free entry");
  hold_lines.push_back(line);
  write_request(other_slice(10), line);
  wait_invalidate(line, id);
  queue_bogus_ack(other_slice(3), home_line(142, 1), invalidates[id].index, current_cycle + 2);
  tick(40);
  release_acks(line, int'(other_slice(3)));
  tick(40);
  queue_bogus_ack(other_slice(3), line, invalidates[id].index, current_cycle + 2);
  tick(60);
  if (invalidates[id].token >= 0 && tokens[invalidates[id].token].granted)
    fail("write granted with one holder's ack outstanding");
  release_acks(line, -1);
  end_test("pwt");
endtask

// ECC
task automatic inject(bit double, int bit_a, int bit_b, int way, bit rtb);
  reg_write(REG_INJECT, {14'd0, rtb, 3'(way), 6'(bit_b), 6'(bit_a), double, 1'b1});
endtask

task automatic poison_clear(int set, int way);
  bit [31:0] data;
  longint    start;
  reg_write(REG_POISON_CLEAR, {20'd0, 3'(way), 9'(set)});
  start = current_cycle;
  data = 32'h80000000;
  while (data[31] && current_cycle - start < 3000)
    reg_read(REG_POISON_CLEAR, data);
  if (data[31])
    fail("POISON_CLEAR stayed busy");
  if (data[11:0] !== {3'(way), 9'(set)})
    fail($sformatf("POISON_CLEAR reads %h", data));
endtask

task automatic test_ecc();
  bit [39:0] line;
  bit [31:0] data;
  ack_delay_min = 0;
  ack_delay_max = 4;

  // single error corrected and written back
  line = home_line(120, 1);
  read_request(other_slice(1), line);
  wait_idle("allocate");
  inject(0, 5, 0, 0, 0);
  read_request(other_slice(2), line);
  wait_idle("store a single error");
  tick(10);
  write_request(other_slice(9), home_line(120, 2));
  wait_idle("read the single error");
  write_request(other_slice(9), home_line(120, 3));
  wait_idle("read the corrected word");
  write_request(other_slice(9), line);
  wait_idle("write to the corrected line");
  check_registers("single error");

  // single errors in the overall parity bit and in a check bit
  read_request(other_slice(1), home_line(121, 1));
  read_request(other_slice(1), home_line(121, 2));
  read_request(other_slice(1), home_line(121, 3));
  wait_idle("allocate three ways");
  inject(0, 63, 0, 1, 0);
  read_request(other_slice(2), home_line(121, 2));
  wait_idle("error in bit 63");
  tick(10);
  write_request(other_slice(9), home_line(121, 9));
  wait_idle("read the bit 63 error");
  inject(0, 58, 0, 2, 0);
  read_request(other_slice(3), home_line(121, 3));
  wait_idle("error in a check bit");
  tick(10);
  write_request(other_slice(9), home_line(121, 2));
  wait_idle("read the check bit error");
  check_registers("parity and check bit errors");

  // counters, log and sticky bit clear by writes
  reg_write(REG_ECC_SINGLE, 32'h1234);
  reg_write(REG_ECC_LOG, 32'h0);
  reg_write(REG_STATUS, 32'h2);
  check_registers("cleared");

  // double error poisons the way, and a write to the lost line broadcasts
  line = home_line(122, 1);
  read_request(other_slice(1), line);
  read_request(other_slice(2), line);
  wait_idle("two holders");
  inject(1, 3, 40, 0, 0);
  read_request(other_slice(3), line);
  wait_idle("store a double error");
  tick(10);
  write_request(other_slice(9), line);
  wait_idle("write to the lost line");
  read_request(other_slice(4), home_line(122, 2));
  wait_idle("new entry in a poisoned set");
  write_request(other_slice(9), home_line(122, 2));
  wait_idle("write to an overflowed entry");
  write_request(other_slice(9), home_line(122, 5));
  wait_idle("miss in a poisoned set");
  check_registers("double error");

  // poison cleared, and the set stays lost
  poison_clear(122, 0);
  read_request(other_slice(5), home_line(122, 3));
  wait_idle("entry after the clear");
  write_request(other_slice(9), home_line(122, 3));
  wait_idle("broadcast after the clear");
  read_request(other_slice(6), home_line(122, 4));
  wait_idle("valid entry");
  poison_clear(122, way_of(home_line(122, 4)));
  write_request(other_slice(9), home_line(122, 4));
  wait_idle("clear of a valid entry leaves it");

  // INJECT goes to an entry that a request allocates, changes or frees, or that a clear empties
  line = home_line(124, 1);
  read_request(other_slice(1), line);
  read_request(other_slice(1), home_line(124, 2));
  wait_idle("two entries");
  inject(0, 12, 0, 0, 0);
  read_request(other_slice(1), line);
  write_request(other_slice(9), home_line(124, 3));
  wait_idle("listed reader and a fast-path write");
  check_registers("injection kept past unchanged entries");
  read_request(other_slice(2), line);
  wait_idle("new pointer takes the injection");
  tick(10);
  inject(1, 4, 20, 0, 0);
  write_request(other_slice(9), home_line(124, 4));
  wait_idle("corrected entry written back");
  check_registers("injection kept past a corrected write-back");
  write_request(other_slice(9), line);
  wait_idle("freed entry takes the injection");
  tick(10);
  inject(0, 50, 0, 0, 0);
  read_request(other_slice(3), home_line(124, 2));
  wait_idle("newly poisoned entry written back");
  check_registers("injection kept past a newly poisoned entry");
  poison_clear(124, 1);
  check_registers("injection kept past the clear of a valid entry");
  poison_clear(124, 0);
  tick(10);
  poison_clear(124, 1);
  check_registers("injected error found by a clear slot");
  read_request(other_slice(5), home_line(124, 7));
  wait_idle("set after the clears");

  // a single error in every bit of every way, corrected in the decision and in the write-back
  for (int t = 0; t < 8; t++)
    for (int k = 0; k < 3; k++)
      read_request(other_slice(k), home_line(125, t));
  wait_idle("eight entries with three holders");
  for (int b = 0; b < 64; b++)
    for (int w = 0; w < 8; w++) begin
      line = home_line(125, w);
      inject(0, b, 0, w, 0);
      read_request(other_slice(3 + b % 8), line);
      wait_idle("entry with a single error");
      tick(8);
      write_request(other_slice(9), home_line(125, 100 + b));
      wait_idle("corrected write-back");
      tick(8);
      write_request(other_slice(9), line);
      wait_idle("corrected entry used");
      for (int k = 0; k < 3; k++)
        read_request(other_slice(k), line);
      wait_idle("entry allocated again");
    end
  check_registers("single error in every bit");

  // every way poisoned: replicas refused, writes broadcast
  for (int t = 0; t < 8; t++)
    read_request(other_slice(t), home_line(123, t));
  wait_idle("fill a set");
  for (int t = 0; t < 8; t++) begin
    inject(1, 10 + t, 30 + t, t, 0);
    read_request(other_slice(t + 10), home_line(123, t));
    wait_idle("poison a way");
    tick(10);
  end
  write_request(other_slice(9), home_line(123, 20));
  wait_idle("read the last double error");
  read_request(other_slice(20), home_line(123, 21));
  wait_idle("all ways poisoned");
  reg_read(REG_ECC_DOUBLE, data);

  // two errors found by one read, logged by priority
  two_errors(126, 33, 0, 61, 0);
  two_errors(127, 5, 1, 3, 40);
  poison_clear(127, 2);
  end_test("ecc");
endtask

// Keeps fast-path writes to one set queued, so that each issues within two slots of the one before.
task automatic stream_writes(int set, inout int tag, input int cycles, input int ticket = -1);
  longint stop;
  stop = current_cycle + cycles;
  while (current_cycle < stop || (ticket >= 0 && cfg_completed <= ticket)) begin
    while (request_tx.size() < 6)
      write_request(other_slice(9), home_line(set, tag++));
    tick(1);
  end
endtask

// A request within two slots of the last one to its set takes the set from the bypass and leaves the array unread.
// A stream of requests to one set therefore keeps a stored error unread while the second one is armed and stored.
task automatic two_errors(int set, int bit_first, bit second_double, int bit_second_a, int bit_second_b);
  bit [31:0] value;
  bit [31:0] unused;
  bit        abandoned;
  int        ticket;
  int        tag;
  longint    gap;

  // Ways 0 and 1 are filled first, so the second error goes to way 2. A write to way 1 would rewrite all of way
  // pair 0 from the bypass and remove the first error.
  read_request(other_slice(1), home_line(set, 0));
  read_request(other_slice(1), home_line(set, 1));
  wait_idle("two entries");
  inject(0, bit_first, 0, 0, 0);

  // way 0 takes the first error, way 2 the second, with no gap of three slots to the set in between
  requests_first = 1;
  request_credit_cycles.delete();
  record_request_credits = 1;
  unread_set = set;
  tag = 100;
  read_request(other_slice(2), home_line(set, 0));
  stream_writes(set, tag, 20);
  value = {14'd0, 1'b0, 3'd2, 6'(bit_second_b), 6'(bit_second_a), second_double, 1'b1};
  ticket = cfg_post(1, REG_INJECT, value, random_range(0, 5));
  stream_writes(set, tag, 0, ticket);
  cfg_finish(ticket, unused, abandoned);
  model_register_write(REG_INJECT, value);
  read_request(other_slice(3), home_line(set, 2));
  stream_writes(set, tag, 12);
  wait_idle("stream to one set");
  unread_set = -1;
  record_request_credits = 0;
  requests_first = 0;
  for (int i = 1; i < request_credit_cycles.size(); i++) begin
    gap = request_credit_cycles[i] - request_credit_cycles[i - 1];
    if (gap > 4)
      fail($sformatf("bench: %0d cycles between requests of the stream to set %0d, so the array was read", gap, set));
  end

  // one read finds both
  tick(10);
  write_request(other_slice(9), home_line(set, tag++));
  wait_idle("two errors in one read");
  reg_expect(REG_ECC_LOG, 32'hffffffff, {1'b1, 18'd0, second_double, second_double ? 3'd2 : 3'd0, 9'(set)},
             "ECC_LOG after two errors in one read");
  check_registers("two errors in one read");
  write_request(other_slice(9), home_line(set, 0));
  write_request(other_slice(9), home_line(set, 2));
  wait_idle("writes to the corrected entries");
endtask

// LOST HOLDER LISTS
// These checks read the ports and registers alone, so they do not lean on the model's own view of a lost set.
function automatic int invalidate_since(bit [39:0] line, longint since);
  foreach (invalidates[i])
    if (invalidates[i].line == line && invalidates[i].seen >= since)
      return i;
  return -1;
endfunction

function automatic int write_grant_since(bit [39:0] line, longint since);
  foreach (write_grants[i])
    if (cmd_line(write_grants[i].cmd) == line && write_grants[i].first >= since)
      return i;
  return -1;
endfunction

// The acks of every slice but `last` return first, and the grant must wait for that one too.
task automatic broadcast_write(bit [5:0] writer, bit [39:0] line, bit [5:0] last, string what);
  longint since;
  int     id;
  int     grant;
  since = current_cycle;
  hold_lines.push_back(line);
  write_request(writer, line);
  id = -1;
  while (id < 0 && current_cycle - since < 200) begin
    tick(1);
    id = invalidate_since(line, since);
  end

  // checked before the model can stall on a wrong outcome
  grant = write_grant_since(line, since);
  if (id < 0 && grant >= 0) begin
    fail($sformatf("%s: WRITE %h granted in cycle %0d with no INVALIDATE (every slice but %0d expected)", what,
                   line, write_grants[grant].first, slice_id));
  end else if (id < 0) begin
    fail($sformatf("%s: WRITE %h sent no INVALIDATE (every slice but %0d expected)", what, line, slice_id));
  end else begin
    if (invalidates[id].mask != ~one_hot(slice_id))
      fail($sformatf("%s: INVALIDATE %h names %h, expected every slice but %0d", what, line, invalidates[id].mask,
                     slice_id));
    for (int s = 0; s < 64; s++)
      if (s != int'(last))
        release_acks(line, s);
    tick(60);
    if (write_grant_since(line, since) >= 0)
      fail($sformatf("%s: WRITE_GRANT %h left with the INV_ACK of slice %0d outstanding", what, line, last));
  end
  release_acks(line, -1);
  wait_idle(what);

  grant = write_grant_since(line, since);
  if (id >= 0 && grant < 0)
    fail($sformatf("%s: no WRITE_GRANT %h", what, line));
  else if (id >= 0 && (invalidates[id].remaining > 0 || write_grants[grant].first <= invalidates[id].last_ack))
    fail($sformatf("%s: WRITE_GRANT %h in cycle %0d, before the last INV_ACK in cycle %0d", what, line,
                   write_grants[grant].first, invalidates[id].last_ack));
endtask

// Way 0 of the line's set takes two holders, the second stored with two flipped bits, and then a WRITE of
// another line of the set reads the double error.
task automatic lose_holders(bit [39:0] line, bit [5:0] first, bit [5:0] second, string what);
  bit [39:0] missing;
  missing = {line[39:15] ^ 25'h1000001, line[14:0]};
  reg_write(REG_ECC_DOUBLE, 32'd0);
  read_request(first, line);
  wait_idle({what, ": first holder"});
  if (way_of(line) != 0)
    fail($sformatf("bench: %h allocated in way %0d, not way 0", line, way_of(line)));
  inject(1, 3, 40, 0, 0);
  read_request(second, line);
  wait_idle({what, ": second holder"});
  reg_expect(REG_INJECT, 32'h1, 32'h0, {what, ": INJECT ARM after the second holder"});
  broadcast_write(6'd9, missing, 6'd62, {what, ": WRITE that reads the double error"});
  reg_expect(REG_ECC_DOUBLE, 32'hffff, 32'd1, {what, ": ECC_DOUBLE_COUNT"});
endtask

task automatic test_poison_lost();
  bit [39:0] line;
  ack_delay_min = 0;
  ack_delay_max = 4;

  // after the clear a WRITE of the lost line still broadcasts
  configure(6'd21, 1);
  line = 40'h49a0e2b6d5;
  lose_holders(line, 6'd41, 6'd7, "lost set 219");
  poison_clear(219, 0);
  broadcast_write(6'd9, line, 6'd41, "lost line after the clear");

  // a new entry after the clear starts overflowed
  read_request(6'd33, line);
  wait_idle("new entry after the clear");
  broadcast_write(6'd10, line, 6'd33, "new entry after the clear");
  read_request(6'd34, line);
  read_request(6'd35, line);
  wait_idle("two readers after the clear");
  broadcast_write(6'd11, line, 6'd35, "two readers after the clear");
  end_test("poison_lost, set 219");

  start_run();
  configure(6'd44, 1);
  line = 40'h39d4eb7cec;
  lose_holders(line, 6'd3, 6'd50, "lost set 499");
  poison_clear(499, 0);
  read_request(6'd24, line);
  wait_idle("new entry after the clear");
  broadcast_write(6'd9, line, 6'd24, "new entry after the clear");

  // the clear slot itself finds the double error
  line = home_line(300, 1);
  reg_write(REG_ECC_DOUBLE, 32'd0);
  read_request(6'd5, line);
  wait_idle("first holder");
  inject(1, 3, 40, 0, 0);
  read_request(6'd6, line);
  wait_idle("second holder");
  poison_clear(300, 0);
  reg_expect(REG_ECC_DOUBLE, 32'hffff, 32'd1, "double error found by the clear slot: ECC_DOUBLE_COUNT");
  broadcast_write(6'd9, line, 6'd6, "lost line after a clear that found the error");
  read_request(6'd7, line);
  wait_idle("new entry after the clear");
  broadcast_write(6'd9, line, 6'd7, "new entry after a clear that found the error");
  end_test("poison_lost");
endtask

// CORE RESET ALONE
task automatic test_reset_core();
  bit [39:0] a;
  bit [39:0] b;
  bit [39:0] d;
  bit [39:0] held;
  bit [31:0] data;
  bit [31:0] value;
  bit        abandoned;
  bit        strict;
  int        id;
  int        ticket;
  bit [5:0]  own;
  own = slice_id;

  // INVALIDATEs outstanding and traffic in flight when rst_n falls
  a = home_line(30, 1);
  b = home_line(31, 1);
  read_request(other_slice(1), a);
  read_request(other_slice(2), b);
  read_request(other_slice(3), b);
  held = remote_line(7, 1);
  queue_forward(TYPE_GRANT, held, 8'h44, 5'd0, 0);
  wait_idle("holders");
  hold_lines.push_back(a);
  hold_lines.push_back(b);
  write_request(other_slice(9), a);
  write_request(other_slice(9), b);
  wait_invalidate(b, id);
  llc_ready_percent = 60;
  for (int k = 0; k < 12; k++)
    random_request(6, 0);
  tick(14);

  // grants queued behind withheld FWD credits leave in the last working cycles
  outbound_hold[0] = 1;
  for (int k = 0; k < 10; k++)
    read_request(other_slice(20 + k % 4), home_line(32 + k, 1));
  begin
    longint start;
    start = current_cycle;
    while (!(outbound_used[0] == outbound_given[0] && fwd_expected.size() >= 2) && current_cycle - start < 400)
      tick(1);
  end
  outbound_hold[0] = 0;
  tick(3);
  core_reset_assert();
  queue_first_accesses();
  // Credits and flits sent during reset and sweep are lost, so the block may only use the credits sent afterwards.
  outbound_initial = '{2, 2};
  outbound_delay_min = 40;
  outbound_delay_max = 40;
  mesh_in_force = 1;
  for (int k = 0; k < 8; k++) begin
    mesh_out_credit_force = 2'b11;
    tick(1);
  end
  mesh_out_credit_force = 2'b00;
  mesh_in_force = 0;
  core_reset_release(10);
  wait_ready();
  check_first_access();
  llc_ready_percent = 100;
  wait_idle("first accesses after the core reset");
  check_registers("after the core reset");

  // old acks arrive after the reset and must be dropped, also by a new entry in the same index
  configure(own, 1);
  d = home_line(30, 2);
  read_request(other_slice(1), d);
  for (int k = 0; k < 6; k++)
    read_request(other_slice(k + 10), home_line(140 + k, 1));
  wait_idle("new holders");
  hold_lines.push_back(d);
  write_request(other_slice(9), d);
  wait_invalidate(d, id);
  if (stale_acks.size() != 3)
    fail($sformatf("bench: %0d acks from before the reset, expected 3", stale_acks.size()));
  release_stale_acks();
  tick(120);
  if (invalidates[id].token >= 0 && tokens[invalidates[id].token].granted)
    fail("a write was granted by an ack from before the core reset");
  release_acks(d, -1);
  // the replica tag bank was cleared, so the old replica is not dropped again
  queue_forward(TYPE_INVALIDATE, held, 8'd0, 5'd4, 0);
  wait_idle("old acks");
  outbound_initial = '{8, 8};
  outbound_delay_min = 0;
  outbound_delay_max = 3;
  check_registers("old acks dropped");

  // rst_n while a register write is crossing
  for (int late = 0; late < 2; late++) begin
    value = {23'd0, 1'b1, 2'd0, 6'(own + 1 + late)};
    ticket = cfg_post(1, REG_CONTROL, value);
    wait (cfg_phase == 1);
    tick(late ? 18 : 2);
    strict = cfg_phase == 1;
    core_reset_assert();
    core_reset_release(8);
    cfg_finish(ticket, data, abandoned);
    wait_ready();
    wait_idle("reset during a write");
    reg_read(REG_CONTROL, data);
    if (strict && data[8:0] !== value[8:0])
      fail($sformatf("CONTROL %h after a reset during its write, expected %h", data[8:0], value[8:0]));
    if (!strict && data[8:0] !== value[8:0] && data[8:0] !== 9'd0)
      fail($sformatf("CONTROL %h after a reset as its write was acknowledged", data[8:0]));
    model_register_write(REG_CONTROL, data);
    configure(own, 1);
  end

  // a write that waits through the reset and sweep keeps every data bit
  core_reset_assert();
  ticket = cfg_post(1, REG_INJECT, 32'h3fffe);
  core_reset_release(8);
  cfg_finish(ticket, data, abandoned);
  wait_ready();
  model_register_write(REG_INJECT, 32'h3fffe);
  reg_expect(REG_INJECT, 32'h3ffff, 32'h3fffe, "INJECT written across a core reset");
  reg_write(REG_INJECT, 32'h0);
  configure(own, 1);

  // rst_n while a read is crossing
  ticket = cfg_post(0, REG_ID, 32'd0);
  wait (cfg_phase == 1);
  tick(3);
  core_reset_assert();
  core_reset_release(8);
  cfg_finish(ticket, data, abandoned);
  if (data[15:0] !== {8'h01, 8'(pwt_entries)})
    fail($sformatf("ID read across a core reset returned %h", data));
  wait_ready();
  wait_idle("reset during a read");

  // rst_n with cfg_ack high and cfg_req still high, then an access in the first cfg_clk cycle after
  configure(own, 1);
  ticket = cfg_post(1, REG_CONTROL, {23'd0, 1'b1, 2'd0, 6'(own + 5)}, 2);
  wait (cfg_phase == 2);
  core_reset_assert();
  core_reset_release(40);
  id = cfg_post(0, REG_ID, 32'd0);
  cfg_finish(ticket, data, abandoned);
  cfg_finish(id, data, abandoned);
  if (data[15:0] !== {8'h01, 8'(pwt_entries)})
    fail($sformatf("ID read right after a core reset returned %h", data));
  wait_ready();
  wait_idle("reset with cfg_ack high");
  reg_read(REG_CONTROL, data);
  if (data[8:0] !== 9'd0 && data[8:0] !== {1'b1, 2'd0, 6'(own + 5)})
    fail($sformatf("CONTROL %h after a reset at the acknowledge", data[8:0]));
  model_register_write(REG_CONTROL, data);

  // rst_n with cfg_req low and cfg_ack still high; credits pulsed during the sweep must be lost
  configure(own, 1);
  ticket = cfg_post(0, REG_CONTROL, 32'd0);
  wait (cfg_phase == 3);
  core_reset_assert();
  outbound_initial = '{2, 2};
  outbound_delay_min = 40;
  outbound_delay_max = 40;
  core_reset_release(8);
  mesh_in_force = 1;
  for (int k = 0; k < 100; k++) begin
    mesh_out_credit_force = 2'b11;
    tick(1);
  end
  mesh_out_credit_force = 2'b00;
  mesh_in_force = 0;
  id = cfg_post(0, REG_STATUS, 32'd0);
  cfg_finish(ticket, data, abandoned);
  if (data[8:0] !== {1'b1, 2'd0, own})
    fail($sformatf("CONTROL read %h before a reset", data[8:0]));
  cfg_finish(id, data, abandoned);
  if (data[5:0] !== 6'b000001)
    fail($sformatf("STATUS %h right after a core reset", data));
  wait_ready();
  wait_idle("reset as cfg_ack falls");
  configure(own, 1);
  note("traffic with 2 credits of each class, after credits were pulsed during the sweep");
  mixed_traffic(100, 40, 6);
  wait_idle("traffic after the sweep pulses");
  outbound_initial = '{8, 8};
  outbound_delay_min = 0;
  outbound_delay_max = 3;
  end_test("reset_core");
endtask

// REGISTER PORT RESET ALONE
task automatic cfg_reset_pulse(int cycles);
  cfg_rst_n = 0;
  repeat (cycles) @(posedge cfg_clk);
  @(negedge cfg_clk);
  cfg_rst_n = 1;
endtask

task automatic test_reset_cfg();
  bit [31:0] data;
  bit        abandoned;
  int        ticket;
  int        next;
  bit [31:0] control;
  control = {23'd0, 1'b1, 2'd0, slice_id};

  queue_bogus_ack(other_slice(1), home_line(10, 1), 5'd2, 0);
  wait_idle("one dropped ack");
  for (int k = 0; k < 400; k++)
    random_request(6, 4);
  for (int k = 0; k < 150; k++)
    random_forward();

  // reset while a write waits for its acknowledge
  ticket = cfg_post(1, REG_CONTROL, control);
  wait (cfg_phase == 1);
  cfg_reset_pulse(3);
  next = cfg_post(0, REG_ID, 32'd0);
  cfg_finish(ticket, data, abandoned);
  if (!abandoned)
    note("write completed before the register port reset took hold");
  cfg_finish(next, data, abandoned);
  if (abandoned || data[15:0] !== {8'h01, 8'(pwt_entries)})
    fail($sformatf("ID read in the first cycle after a register port reset returned %h", data));

  // reset with cfg_ack high
  ticket = cfg_post(0, REG_ID, 32'd0, 6);
  wait (cfg_phase == 2);
  cfg_reset_pulse(2);
  next = cfg_post(0, REG_CONTROL, 32'd0);
  cfg_finish(ticket, data, abandoned);
  cfg_finish(next, data, abandoned);
  if (abandoned || data[8:0] !== control[8:0])
    fail($sformatf("CONTROL read %h after a register port reset", data));

  // reset with cfg_req low and cfg_ack high
  ticket = cfg_post(0, REG_ID, 32'd0);
  wait (cfg_phase == 3);
  cfg_reset_pulse(4);
  next = cfg_post(0, REG_ACK_DROP, 32'd0);
  cfg_finish(ticket, data, abandoned);
  cfg_finish(next, data, abandoned);
  if (abandoned || data[15:0] !== 16'd1)
    fail($sformatf("ACK_DROP_COUNT %h after a register port reset, the core keeps its count", data));

  // long reset with the request held, then back-to-back accesses
  ticket = cfg_post(0, REG_STATUS, 32'd0);
  wait (cfg_phase == 1);
  cfg_reset_pulse(12);
  for (int k = 0; k < 6; k++)
    reg_expect(REG_ID, 32'hffff, {16'd0, 8'h01, 8'(pwt_entries)}, "ID after a register port reset");
  end_test("reset_cfg");
endtask

// REGISTERS
task automatic test_regs();
  bit [31:0] data;
  bit [31:0] control;
  bit [7:0]  unlisted [12] = '{8'h0a, 8'h0b, 8'h0f, 8'h10, 8'h11, 8'h18, 8'h19, 8'h3c, 8'h81, 8'h88, 8'hfe, 8'hff};
  control = {23'd0, 1'b1, 2'd0, slice_id};

  reg_expect(REG_ID, 32'hffff, {16'd0, 8'h01, 8'(pwt_entries)}, "ID");
  reg_write(REG_ID, 32'hffffffff);
  reg_expect(REG_ID, 32'hffff, {16'd0, 8'h01, 8'(pwt_entries)}, "ID after a write");

  reg_write(REG_CONTROL, 32'hffffffff);
  reg_expect(REG_CONTROL, 32'h13f, 32'h13f, "CONTROL all ones");
  reg_write(REG_CONTROL, 32'h0);
  reg_expect(REG_CONTROL, 32'h13f, 32'h0, "CONTROL zero");
  reg_write(REG_CONTROL, control);

  // unlisted addresses read 0 and ignore writes, with no alias of a listed one
  foreach (unlisted[i]) begin
    cfg_access_write(unlisted[i], 32'hffffffff);
    reg_expect(unlisted[i], 32'hffffffff, 32'h0, $sformatf("unlisted address %h", unlisted[i]));
  end
  check_registers("after writes to unlisted addresses");

  // INJECT and POISON_CLEAR read back
  reg_write(REG_INJECT, {14'd0, 1'b1, 3'd5, 6'd33, 6'd17, 1'b1, 1'b0});
  reg_expect(REG_INJECT, 32'h3ffff, {14'd0, 1'b1, 3'd5, 6'd33, 6'd17, 1'b1, 1'b0}, "INJECT");
  reg_write(REG_INJECT, 32'h3fffe);
  reg_expect(REG_INJECT, 32'h3ffff, 32'h3fffe, "INJECT fields all ones");
  reg_write(REG_INJECT, 32'h0);
  reg_expect(REG_INJECT, 32'h3ffff, 32'h0, "INJECT cleared");
  poison_clear(9'h155, 3);
  poison_clear(9'h0aa, 4);
  poison_clear(9'h1ff, 7);

  // sticky bit and counter of dropped acks
  queue_bogus_ack(other_slice(1), home_line(10, 1), 5'd2, 0);
  wait_idle("dropped ack");
  check_registers("one dropped ack");
  reg_write(REG_STATUS, 32'hffffffc9);
  check_registers("STATUS write of zeros to the sticky bits");
  reg_write(REG_STATUS, 32'h10);
  check_registers("STATUS bit 4 cleared");
  reg_write(REG_ACK_DROP, 32'h0);
  check_registers("ACK_DROP_COUNT cleared");

  // the 16-bit count saturates and a write clears it
  drop_acks(65534);
  reg_expect(REG_ACK_DROP, 32'hffffffff, 32'hfffe, "ACK_DROP_COUNT one below saturation");
  drop_acks(3);
  reg_expect(REG_ACK_DROP, 32'hffffffff, 32'hffff, "ACK_DROP_COUNT saturated");
  check_registers("ACK_DROP_COUNT saturated");
  reg_write(REG_ACK_DROP, 32'h0);
  check_registers("saturated ACK_DROP_COUNT cleared");

  // accesses during traffic
  for (int k = 0; k < 200; k++)
    random_request(6, 4);
  for (int k = 0; k < 10; k++)
    reg_expect(REG_ID, 32'hffff, {16'd0, 8'h01, 8'(pwt_entries)}, "ID during traffic");
  end_test("regs");
endtask

// INV_ACKs for free entries, one per cycle
task automatic drop_acks(int count);
  int queued;
  queued = 0;
  while (queued < count) begin
    while (response_tx.size() < 8 && queued < count) begin
      queue_bogus_ack(other_slice(queued % 63), home_line(10, 1), 5'(queued % pwt_entries), 0);
      queued++;
    end
    tick(1);
  end
  wait_idle("dropped acks");
endtask

task automatic cfg_access_write(bit [7:0] address, bit [31:0] data);
  bit [31:0] unused;
  bit        abandoned;
  int        ticket;
  ticket = cfg_post(1, address, data);
  cfg_finish(ticket, unused, abandoned);
endtask

// INJECT WRITE AGAINST THE DONE PULSE
// A second INJECT write goes in while a request takes the first arming, at every offset from the rise of
// cfg_req. The model takes no part in the race and is told the outcome that INJECT shows, once it is checked.
typedef struct {
  int took_old;
  int took_new;
  int single;
  int double;
  int tag_parity;
} race_tally_t;

task automatic race_check_inject(bit [31:0] second, string what, inout race_tally_t tally, output bit [31:0] data);
  bit took_old;
  reg_read(REG_INJECT, data);
  took_old = data[0];
  if (data[17:1] !== second[17:1])
    fail($sformatf("%s: INJECT reads %h, its fields not the new ones of %h", what, data, second));
  if (took_old)
    tally.took_old++;
  else
    tally.took_new++;
  model_register_write(REG_INJECT, took_old ? second : second & ~32'd1);
endtask

// The count is taken as read afterwards, so that one wrong offset gives its own errors alone.
task automatic race_count(bit [7:0] address, inout int count, input bit [31:0] inject_value, input string what);
  bit [31:0] data;
  int        increment;
  reg_read(address, data);
  increment = address == REG_ECC_DOUBLE ? int'(!inject_value[0]) : int'(inject_value[0]);
  if (data[15:0] !== 16'(count + increment))
    fail($sformatf("%s: INJECT read %h, so the %s arming was used, and register %h counts %0d errors, expected %0d",
                   what, inject_value, inject_value[0] ? "old" : "new", address, int'(data[15:0]) - count,
                   increment));
  count = int'(data[15:0]);
endtask

// The pipelines decide every other cycle, so the write can meet a decision only if it reaches the core in such
// a cycle, which the cfg_clk edge that starts the access sets. Two cfg_clk cycles take 17 core cycles and a
// little more, so an edge two after another falls in a core cycle of the other parity. Each pass of a sweep
// starts its writes on edges of one parity, and one of the two passes meets the decisions.
task automatic post_inject_on_parity(bit edge_parity, bit [31:0] value, output int ticket);
  bit earlier_parity;
  forever begin
    @(posedge cfg_clk);
    earlier_parity = current_cycle[0];
    @(posedge cfg_clk);
    if (earlier_parity != edge_parity)
      break;
  end
  @(negedge cfg_clk);
  ticket = cfg_post(1, REG_INJECT, value, random_range(0, 5));
endtask

task automatic race_directory(bit edge_parity, int offset, inout race_tally_t tally);
  bit [39:0] line;
  bit [31:0] second;
  bit [31:0] unused;
  bit        abandoned;
  bit [31:0] inject_value;
  int        ticket;
  int        set;
  string     what;
  set = 260 + 40 * edge_parity + offset;
  line = home_line(set, 1);
  second = {14'd0, 1'b0, 3'd0, 6'd47, 6'd11, 1'b1, 1'b1};
  what = $sformatf("directory race, edge parity %0d, offset %0d", edge_parity, offset);

  read_request(other_slice(1), line);
  wait_idle("holder in way 0");
  inject(0, 5, 0, 0, 0);
  inject_armed = 0;
  post_inject_on_parity(edge_parity, second, ticket);
  wait (cfg_req);
  tick(offset);
  read_request(other_slice(2), line, current_cycle);
  cfg_finish(ticket, unused, abandoned);
  wait_idle("second holder");
  race_check_inject(second, what, tally, inject_value);
  directory[set][0].error = inject_value[0] ? 2'd1 : 2'd2;

  // A REPLICA_READ of a new line reads way 0 and gets the same answers for either error, so a wrong outcome
  // shows in the counts and cannot stall the model.
  tick(10);
  read_request(other_slice(3), home_line(set, 2));
  wait_idle("read of the race set");
  race_count(REG_ECC_SINGLE, tally.single, inject_value, {what, ", ECC_SINGLE_COUNT"});
  race_count(REG_ECC_DOUBLE, tally.double, inject_value, {what, ", ECC_DOUBLE_COUNT"});
  if (inject_value[0])
    reg_write(REG_INJECT, 32'd0);
endtask

task automatic race_replica(bit edge_parity, int offset, inout race_tally_t tally);
  bit [39:0] line;
  bit [31:0] second;
  bit [31:0] unused;
  bit        abandoned;
  bit [31:0] inject_value;
  int        ticket;
  int        set;
  string     what;
  set = 600 + 40 * edge_parity + offset;
  line = remote_line(set, 1);
  second = {14'd0, 1'b1, 3'd0, 6'd27, 6'd11, 1'b1, 1'b1};
  what = $sformatf("replica tag race, edge parity %0d, offset %0d", edge_parity, offset);

  queue_forward(TYPE_GRANT, line, 8'h70, 5'd0, 0);
  wait_idle("replica in way 0");
  inject(0, 5, 0, 0, 1);
  inject_armed = 0;
  post_inject_on_parity(edge_parity, second, ticket);
  wait (cfg_req);
  tick(offset);
  queue_forward(TYPE_GRANT, line, 8'h71, 5'd0, current_cycle);
  cfg_finish(ticket, unused, abandoned);
  wait_idle("replica granted again");
  race_check_inject(second, what, tally, inject_value);
  replica_tags[set][0] ^= inject_value[0] ? 32'h20 : 32'h08000800;

  // a grant of another line reads both ways
  queue_forward(TYPE_GRANT, remote_line(set, 2), 8'h72, 5'd0, 0);
  wait_idle("grant into the race set");
  race_count(REG_RTB_PARITY, tally.tag_parity, inject_value, {what, ", RTB_PARITY_COUNT"});
  if (inject_value[0])
    reg_write(REG_INJECT, 32'd0);
endtask

task automatic test_inject_race();
  race_tally_t directory_tally;
  race_tally_t replica_tally;
  directory_tally = '{0, 0, 0, 0, 0};
  replica_tally = '{0, 0, 0, 0, 0};
  reg_write(REG_ECC_SINGLE, 32'd0);
  reg_write(REG_ECC_DOUBLE, 32'd0);
  reg_write(REG_RTB_PARITY, 32'd0);
  for (int edge_parity = 0; edge_parity < 2; edge_parity++)
    for (int offset = 0; offset < 40; offset++)
      race_directory(edge_parity[0], offset, directory_tally);
  for (int edge_parity = 0; edge_parity < 2; edge_parity++)
    for (int offset = 0; offset < 40; offset++)
      race_replica(edge_parity[0], offset, replica_tally);
  note($sformatf("INJECT race: directory took the old arming %0d times and the new %0d, replica tag bank %0d and %0d",
                 directory_tally.took_old, directory_tally.took_new, replica_tally.took_old, replica_tally.took_new));
  if (directory_tally.took_old == 0 || directory_tally.took_new == 0 || replica_tally.took_old == 0 ||
      replica_tally.took_new == 0)
    fail("bench: an offset sweep did not straddle the INJECT write");
  end_test("inject_race");
endtask

// BACK-PRESSURE
task automatic test_backpressure();
  bit [39:0] line;
  ack_delay_min = 1;
  ack_delay_max = 8;

  // llc_ready low for 50 cycles while an INVALIDATE hits
  line = remote_line(400, 1);
  queue_forward(TYPE_GRANT, line, 8'h21, 5'd0, 0);
  wait_idle("install");
  llc_block_until = current_cycle + 52;
  queue_forward(TYPE_INVALIDATE, line, 8'd0, 5'd9, current_cycle + 1);
  queue_forward(TYPE_INVALIDATE, remote_line(401, 1), 8'd0, 5'd10, current_cycle + 1);
  tick(50);
  if (rsp_observed.size() != 0 || rsp_expected.size() != 2)
    fail("INV_ACK left while its REPLICA_DROP waited for llc_ready");
  wait_idle("drop under back-pressure");

  // llc_ready low for a long time under traffic
  llc_block_until = current_cycle + 400;
  for (int k = 0; k < 60; k++)
    random_request(6, 4);
  for (int k = 0; k < 30; k++)
    random_forward();
  wait_idle("llc_ready held low");

  // outbound credits withheld
  outbound_hold[0] = 1;
  outbound_hold[1] = 1;
  for (int k = 0; k < 80; k++)
    random_request(6, 4);
  for (int k = 0; k < 40; k++)
    random_forward();
  tick(400);
  outbound_hold[0] = 0;
  outbound_hold[1] = 0;
  wait_idle("credits withheld");

  // slow credit returns and a slow LLC
  outbound_delay_min = 10;
  outbound_delay_max = 30;
  llc_ready_percent = 30;
  for (int k = 0; k < 200; k++)
    random_request(6, 4);
  for (int k = 0; k < 100; k++)
    random_forward();
  end_test("backpressure");
endtask

// REPLICA TAG BANK
task automatic test_rtb();
  bit [39:0] r [6];
  for (int k = 0; k < 6; k++)
    r[k] = remote_line(500, k);

  // grant, regrant, replacement, deny, hit and miss
  queue_forward(TYPE_GRANT, r[0], 8'h10, 5'd0, 0);
  queue_forward(TYPE_GRANT, r[1], 8'h11, 5'd0, 0);
  queue_forward(TYPE_GRANT, r[0], 8'h12, 5'd0, 0);
  queue_forward(TYPE_GRANT, r[2], 8'h13, 5'd0, 0);
  queue_forward(TYPE_DENY, r[3], 8'h14, 5'd0, 0);
  queue_forward(TYPE_INVALIDATE, r[2], 8'd0, 5'd1, 0);
  queue_forward(TYPE_INVALIDATE, r[4], 8'd0, 5'd2, 0);
  queue_forward(TYPE_GRANT, r[5], 8'h15, 5'd0, 0);
  queue_forward(TYPE_GRANT, r[4], 8'h16, 5'd0, 0);
  queue_forward(TYPE_INVALIDATE, r[5], 8'd0, 5'd3, 0);
  queue_forward(TYPE_INVALIDATE, r[4], 8'd0, 5'd4, 0);
  wait_idle("replica basics");

  // parity error in a tag bit: the INVALIDATE drops the way
  inject(0, 7, 0, 0, 1);
  queue_forward(TYPE_GRANT, remote_line(501, 1), 8'h20, 5'd0, 0);
  wait_idle("store a tag parity error");
  queue_forward(TYPE_DENY, remote_line(501, 1), 8'h26, 5'd0, 0);
  queue_forward(TYPE_DENY, remote_line(501, 2), 8'h27, 5'd0, 0);
  wait_idle("denials read no tag");
  check_registers("denials over a tag parity error");
  queue_forward(TYPE_INVALIDATE, remote_line(501, 1), 8'd0, 5'd5, 0);
  wait_idle("drop a tag with a parity error");

  // parity error in the valid bit of way 1, found by an INVALIDATE of way 0's line
  queue_forward(TYPE_GRANT, remote_line(502, 1), 8'h21, 5'd0, 0);
  wait_idle("way 0");
  inject(0, 30, 0, 1, 1);
  queue_forward(TYPE_GRANT, remote_line(502, 2), 8'h22, 5'd0, 0);
  wait_idle("store a valid-bit error");
  queue_forward(TYPE_INVALIDATE, remote_line(502, 1), 8'd0, 5'd6, 0);
  wait_idle("drop both ways");

  // parity bit itself, found by an INVALIDATE of another line
  inject(0, 31, 0, 0, 1);
  queue_forward(TYPE_GRANT, remote_line(503, 1), 8'h23, 5'd0, 0);
  wait_idle("store a parity-bit error");
  queue_forward(TYPE_INVALIDATE, remote_line(503, 2), 8'd0, 5'd7, 0);
  wait_idle("drop on another line's INVALIDATE");

  // two flipped tag bits keep the parity, so the line is missed
  inject(1, 2, 9, 0, 1);
  queue_forward(TYPE_GRANT, remote_line(504, 1), 8'h24, 5'd0, 0);
  wait_idle("store a double tag error");
  queue_forward(TYPE_INVALIDATE, remote_line(504, 1), 8'd0, 5'd8, 0);
  queue_forward(TYPE_GRANT, remote_line(504, 2), 8'h25, 5'd0, 0);
  wait_idle("double tag error");
  check_registers("tag parity");

  // a grant counts a tag parity error and replaces that way
  queue_forward(TYPE_GRANT, remote_line(505, 1), 8'h30, 5'd0, 0);
  wait_idle("way 0");
  inject(0, 20, 0, 1, 1);
  queue_forward(TYPE_GRANT, remote_line(505, 2), 8'h31, 5'd0, 0);
  wait_idle("way 1 with a parity error");
  queue_forward(TYPE_GRANT, remote_line(505, 3), 8'h32, 5'd0, 0);
  wait_idle("grant over a parity error");
  check_registers("grant over a tag parity error");

  // one round-robin bit per replica tag macro: sets 520 and 524 share one, 521 and 522 have their own
  for (int k = 0; k < 2; k++) begin
    queue_forward(TYPE_GRANT, remote_line(520, k), 8'h40, 5'd0, 0);
    queue_forward(TYPE_GRANT, remote_line(524, k), 8'h41, 5'd0, 0);
    queue_forward(TYPE_GRANT, remote_line(521, k), 8'h42, 5'd0, 0);
    queue_forward(TYPE_GRANT, remote_line(522, k), 8'h43, 5'd0, 0);
  end
  wait_idle("fill four sets");
  for (int k = 2; k < 9; k++) begin
    queue_forward(TYPE_GRANT, remote_line(k % 3 == 0 ? 521 : 520 + 4 * (k % 2), k), 8'(k), 5'd0, 0);
    if (k == 5) begin
      queue_forward(TYPE_GRANT, remote_line(520, k - 1), 8'h50, 5'd0, 0);
      queue_forward(TYPE_DENY, remote_line(524, 40), 8'h51, 5'd0, 0);
      queue_forward(TYPE_GRANT, remote_line(522, 1), 8'h52, 5'd0, 0);
    end
  end
  queue_forward(TYPE_GRANT, remote_line(522, 9), 8'h53, 5'd0, 0);
  wait_idle("replacements");

  // sets that differ in one address bit of one replica tag macro hold the same tag apart
  for (int bank = 0; bank < 4; bank++)
    for (int a = 0; a < 8; a++) begin
      queue_forward(TYPE_GRANT, remote_line(bank, 9), 8'h60, 5'd0, 0);
      wait_idle("tag written");
      queue_forward(TYPE_INVALIDATE, remote_line(bank + (4 << a), 9), 8'd0, 5'(a), 0);
      queue_forward(TYPE_INVALIDATE, remote_line(bank, 9), 8'd0, 5'(a), 0);
    end
  wait_idle("replica tag macro addresses");

  // full-rate FWD traffic with a slow LLC
  llc_ready_percent = 60;
  for (int k = 0; k < 300; k++)
    random_forward();
  end_test("rtb");
endtask

// TEST SELECTION
// A run holds one or more tests, each from its own reset, because the bench is held to twelve runs.
task automatic run_test();
  string tests [$];
  case (test_name)
    "ecc": tests = '{"ecc", "poison_lost"};
    "regs": tests = '{"regs", "inject_race"};
    default: tests = '{test_name};
  endcase
  case (test_name)
    "backpressure": begin
      outbound_initial = '{4, 4};
    end
    default: ;
  endcase
  foreach (tests[i]) begin
    start_run();
    case (tests[i])
      "workload": test_workload();
      "latency": test_latency();
      "bypass": test_bypass();
      "overflow": test_overflow();
      "eviction": test_eviction();
      "pwt": test_pwt();
      "ecc": test_ecc();
      "poison_lost": test_poison_lost();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "regs": test_regs();
      "inject_race": test_inject_race();
      "backpressure": test_backpressure();
      "rtb": test_rtb();
      default: fail($sformatf("unknown test %s", tests[i]));
    endcase
  end
  finish_run();
endtask
