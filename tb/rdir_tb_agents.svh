// MESH STOP STATE
typedef struct {
  bit [95:0] flit;
  longint    not_before;
  int        invalidate;                      // ack of this INVALIDATE record, -1 for other flits
  bit        drop_expected;                   // ack that the block must drop and count
} tx_t;

tx_t       request_tx [$];
tx_t       forward_tx [$];
tx_t       response_tx [$];
tx_t       ack_pool [$];
tx_t       held_acks [$];
tx_t       stale_acks [$];                    // acks left over from before a core reset
bit [39:0] hold_lines [$];
bit        hold_all_acks = 0;
int        ack_delay_min = 1;
int        ack_delay_max = 12;
longint    ack_source_ready [64];

int        inbound_credit [3];
bit        requests_first = 0;
int        arbiter_start = 0;
int        request_flits_sent = 0;
int        request_credit_returns = 0;
longint    request_credit_cycles [$];
longint    request_empty_cycles [$];
bit        record_request_credits = 0;

// outbound credits granted to the block
int        outbound_initial [2] = '{8, 8};
int        outbound_given [2];
int        outbound_used [2];
longint    outbound_return [2][$];
bit        outbound_pulse [2];
bit        outbound_hold [2];
int        outbound_delay_min = 0;
int        outbound_delay_max = 3;
bit        outbound_started = 0;
bit [1:0]  mesh_out_credit_force = 2'b00;     // pulses the bench does not count, for reset tests
bit        mesh_in_force = 0;                 // flits while the core is held in reset or sweeping
int        ignored_flits = 0;

// LLC pipeline model
int        llc_ready_percent = 100;
longint    llc_block_until = 0;
bit        llc_was_waiting = 0;
bit [71:0] llc_previous_data = '0;
longint    llc_first_cycle = 0;
bit        llc_hold_after_grant = 0;
bit [39:0] llc_hold_line = '0;
llc_seen_t write_grants [$];                  // every WRITE_GRANT taken, for checks made apart from the model

// reset tracking
bit        block_ready = 0;
int        reset_low_cycles = 0;
longint    release_cycle = 0;
int        credit_burst = 0;
bit        credit_burst_done = 0;
longint    last_activity = 0;
longint    cycle_limit = 400000;
bit        trace = 0;
bit        abort_run = 0;

// INBOUND FLITS
function automatic void queue_request(bit replica_read, bit [5:0] source, bit [39:0] line, bit [7:0] fill_tag,
                                      bit [12:0] request_id, longint not_before);
  tx_t item;
  item.flit = make_flit(CLASS_REQ, replica_read ? TYPE_REPLICA_READ : TYPE_WRITE, source, slice_id, line, 5'd0,
                        replica_read ? fill_tag : 8'd0, replica_read ? 13'd0 : request_id);
  item.not_before = not_before;
  item.invalidate = -1;
  item.drop_expected = 0;
  request_tx.push_back(item);
endfunction

function automatic void queue_forward(bit [1:0] msg_type, bit [39:0] line, bit [7:0] fill_tag, bit [4:0] index,
                                      longint not_before);
  tx_t item;
  item.flit = make_flit(CLASS_FWD, msg_type, line[5:0], slice_id, line, msg_type == TYPE_INVALIDATE ? index : 5'd0,
                        msg_type == TYPE_INVALIDATE ? 8'd0 : fill_tag, 13'd0);
  item.not_before = not_before;
  item.invalidate = -1;
  item.drop_expected = 0;
  forward_tx.push_back(item);
endfunction

function automatic void queue_bogus_ack(bit [5:0] source, bit [39:0] line, bit [4:0] index, longint not_before);
  tx_t item;
  item.flit = make_flit(CLASS_RSP, TYPE_INV_ACK, source, slice_id, line, index, 8'd0, 13'd0);
  item.not_before = not_before;
  item.invalidate = -1;
  item.drop_expected = 1;
  response_tx.push_back(item);
endfunction

function automatic bit line_held(bit [39:0] line);
  foreach (hold_lines[i])
    if (hold_lines[i] == line)
      return 1;
  return 0;
endfunction

function automatic void schedule_ack(tx_t item, longint now);
  bit [5:0] source;
  longint   ready;
  source = flit_source(item.flit);
  ready = now + random_range(ack_delay_min, ack_delay_max);
  if (ready < ack_source_ready[source])
    ready = ack_source_ready[source];
  ack_source_ready[source] = ready;
  item.not_before = ready;
  ack_pool.push_back(item);
endfunction

// Acks of one line, or of one source of that line, leave the hold list.
function automatic void release_acks(bit [39:0] line, int source);
  for (int i = 0; i < held_acks.size(); i++) begin
    if (flit_line(held_acks[i].flit) == line && (source < 0 || flit_source(held_acks[i].flit) == source)) begin
      schedule_ack(held_acks[i], current_cycle);
      held_acks.delete(i);
      i--;
    end
  end
  if (source < 0)
    foreach (hold_lines[i])
      if (hold_lines[i] == line) begin
        hold_lines.delete(i);
        break;
      end
endfunction

function automatic void release_stale_acks();
  foreach (stale_acks[i])
    schedule_ack(stale_acks[i], current_cycle);
  stale_acks.delete();
endfunction

function automatic void release_all_acks();
  foreach (held_acks[i])
    schedule_ack(held_acks[i], current_cycle);
  held_acks.delete();
  hold_lines.delete();
  hold_all_acks = 0;
endfunction

function automatic int count_held_acks(bit [39:0] line);
  int n;
  n = 0;
  foreach (held_acks[i])
    if (flit_line(held_acks[i].flit) == line)
      n++;
  return n;
endfunction

// Multicast delivery: every named slice answers with its own INV_ACK.
function automatic void deliver_invalidate(bit [95:0] flit, bit [63:0] mask, longint now);
  int id;
  id = invalidate_count++;
  invalidates[id].line = flit_line(flit);
  invalidates[id].index = flit_index(flit);
  invalidates[id].mask = mask;
  invalidates[id].remaining = $countones(mask);
  invalidates[id].last_ack = now;
  invalidates[id].seen = now;
  invalidates[id].token = -1;

  if (flit_destination(flit) != 0)
    fail($sformatf("multicast INVALIDATE with destination %0d", flit_destination(flit)));
  if (mask == 0)
    fail("INVALIDATE with an empty mask");
  if (mask[slice_id])
    fail("INVALIDATE names this slice");
  if (int'(flit_index(flit)) >= pwt_entries)
    fail($sformatf("INVALIDATE PWT index %0d out of range", flit_index(flit)));
  foreach (invalidates[j])
    if (j != id && invalidates[j].remaining > 0 && invalidates[j].index == flit_index(flit) && invalidates[j].token != -2)
      fail($sformatf("PWT index %0d reused while the INVALIDATE of %h still waits for acks", flit_index(flit),
                     invalidates[j].line));

  for (int s = 0; s < 64; s++) begin
    if (mask[s]) begin
      tx_t item;
      item.flit = make_flit(CLASS_RSP, TYPE_INV_ACK, s[5:0], slice_id, flit_line(flit), flit_index(flit), 8'd0, 13'd0);
      item.invalidate = id;
      item.drop_expected = 0;
      item.not_before = 0;
      if (hold_all_acks || line_held(flit_line(flit)))
        held_acks.push_back(item);
      else
        schedule_ack(item, now);
    end
  end
  fwd_observed.push_back(fwd_seen_t'{flit, mask, now, id});
endfunction

// A WRITE, an INVALIDATE, a REPLICA_GRANT and an INV_ACK, each of which leaves a trace if the block takes it.
function automatic bit [95:0] ignored_flit(int k);
  bit [39:0] line;
  line = {25'h1c0000 + 25'(k), 9'(k * 3), 6'd0};
  case (k % 4)
    0: return make_flit(CLASS_REQ, TYPE_WRITE, 6'd3, 6'd0, line, 5'd0, 8'd0, 13'(k));
    1: return make_flit(CLASS_FWD, TYPE_INVALIDATE, 6'd4, 6'd0, {line[39:6], 6'd4}, 5'(k), 8'd0, 13'd0);
    2: return make_flit(CLASS_FWD, TYPE_GRANT, 6'd5, 6'd0, {line[39:6], 6'd5}, 5'd0, 8'(k), 13'd0);
    default: return make_flit(CLASS_RSP, TYPE_INV_ACK, 6'd6, 6'd0, line, 5'(k), 8'd0, 13'd0);
  endcase
endfunction

// RESET OF THE MESH STOP AND LLC SIDE
function automatic void reset_bench_side();
  request_tx.delete();
  forward_tx.delete();
  response_tx.delete();
  // Acks that were on their way now belong to nobody, so the block must drop them.
  foreach (held_acks[i])
    stale_acks.push_back(held_acks[i]);
  foreach (ack_pool[i])
    stale_acks.push_back(ack_pool[i]);
  foreach (stale_acks[i]) begin
    stale_acks[i].invalidate = -1;
    stale_acks[i].drop_expected = 1;
  end
  held_acks.delete();
  ack_pool.delete();
  hold_lines.delete();
  hold_all_acks = 0;
  for (int c = 0; c < 3; c++)
    inbound_credit[c] = 0;
  for (int c = 0; c < 2; c++) begin
    outbound_given[c] = 0;
    outbound_used[c] = 0;
    outbound_return[c].delete();
    outbound_hold[c] = 0;
  end
  outbound_started = 0;
  request_flits_sent = 0;
  request_credit_returns = 0;
  for (int s = 0; s < 64; s++)
    ack_source_ready[s] = 0;
  block_ready = 0;
  credit_burst = 0;
  credit_burst_done = 0;
  llc_was_waiting = 0;
  write_grants.delete();
  reset_model();
endfunction

// CORE-SIDE MONITOR AND DRIVER
always @(posedge clk) begin
  longint now;
  now = current_cycle;

  // RESET
  // The core takes the reset on the third edge that samples rst_n low, so its outputs may still move up to that
  // edge. The mesh stop and LLC side reset as rst_n falls and drop whatever crosses the ports after it.
  if (!rst_n) begin
    reset_low_cycles++;
    if (reset_low_cycles >= 4) begin
      if (mesh_in_credit !== 3'b000)
        fail($sformatf("mesh_in_credit %b during core reset", mesh_in_credit));
      if (mesh_out_valid !== 1'b0)
        fail("mesh_out_valid during core reset");
      if (llc_valid !== 1'b0)
        fail("llc_valid during core reset");
    end
    if (reset_low_cycles <= 3 && trace)
      $display("TRACE %0d lost with the reset: credit %b mesh_out %b llc %b/%b", now, mesh_in_credit, mesh_out_valid,
               llc_valid, llc_ready);
    release_cycle = now + 1;
  end else begin
    reset_low_cycles = 0;
  end

  if (rst_n && reset_low_cycles == 0 && !block_ready) begin
    if (mesh_out_valid !== 1'b0)
      fail("mesh_out_valid before the macro sweep ended");
    if (llc_valid !== 1'b0)
      fail("llc_valid before the macro sweep ended");
    if (mesh_in_credit !== 3'b000) begin
      // two edges through the synchronizer, then one macro word per cycle
      if (now - release_cycle < 258)
        fail($sformatf("credit returned %0d cycles after reset, before the 256-cycle sweep could end",
                       now - release_cycle));
      if (mesh_in_credit !== 3'b111)
        fail($sformatf("first credits after reset are %b, not 3'b111", mesh_in_credit));
      block_ready = 1;
      credit_burst = 0;
      credit_burst_done = 0;
    end
  end

  if (rst_n && block_ready) begin
    // INBOUND CREDITS
    bit in_burst;
    in_burst = !credit_burst_done;
    if (!credit_burst_done) begin
      if (mesh_in_credit !== 3'b111)
        fail($sformatf("credit burst after reset broken in cycle %0d of 4: %b", credit_burst, mesh_in_credit));
      credit_burst++;
      if (credit_burst == 4)
        credit_burst_done = 1;
    end
    for (int c = 0; c < 3; c++) begin
      if (mesh_in_credit[c] === 1'b1) begin
        inbound_credit[c]++;
        if (trace)
          $display("TRACE %0d credit %0d", now, c);
        last_activity = now;
        if (c == 0 && !in_burst) begin
          request_credit_returns++;
          if (record_request_credits)
            request_credit_cycles.push_back(now);
        end
        if (inbound_credit[c] > 4)
          fail($sformatf("inbound credit of class %0d returned with the buffer already empty", c));
      end else if (mesh_in_credit[c] !== 1'b0) begin
        fail($sformatf("mesh_in_credit[%0d] unknown", c));
      end
    end
    if (interval_enable && inbound_credit[0] == 4 && request_tx.size() > 0)
      request_empty_cycles.push_back(now);

    // MESH OUT
    if (mesh_out_valid === 1'b1) begin
      bit [95:0] flit;
      bit [63:0] mask;
      int        c;
      flit = mesh_out_flit;
      mask = mesh_out_mask;
      last_activity = now;
      if (trace)
        $display("TRACE %0d mesh_out %s", now, flit_text(flit, mask));
      c = flit_class(flit) == CLASS_RSP ? 1 : 0;
      if (flit_class(flit) != CLASS_FWD && flit_class(flit) != CLASS_RSP)
        fail($sformatf("mesh_out flit of class %0d", flit_class(flit)));
      if (flit_source(flit) != slice_id)
        fail($sformatf("mesh_out flit source %0d, SLICE_ID is %0d", flit_source(flit), slice_id));
      if (flit[95:69] != 0)
        fail("mesh_out request ID or reserved bits not 0");
      if (outbound_used[c] >= outbound_given[c])
        fail($sformatf("mesh_out %s flit sent without a credit", c == 1 ? "RSP" : "FWD"));
      outbound_used[c]++;
      outbound_return[c].push_back(now + random_range(outbound_delay_min, outbound_delay_max));
      if (flit_class(flit) == CLASS_FWD) begin
        if (flit_type(flit) == TYPE_INVALIDATE) begin
          deliver_invalidate(flit, mask, now);
        end else begin
          if (mask != one_hot(flit_destination(flit)))
            fail($sformatf("unicast FWD mask %h does not name destination %0d", mask, flit_destination(flit)));
          fwd_observed.push_back(fwd_seen_t'{flit, mask, now, -1});
        end
      end else if (flit_class(flit) == CLASS_RSP) begin
        rsp_observed.push_back(rsp_seen_t'{flit, mask, now, rtb_commands_taken});
      end
    end else if (mesh_out_valid !== 1'b0) begin
      fail("mesh_out_valid unknown");
    end

    // LLC
    if (llc_valid === 1'b1) begin
      if (!llc_was_waiting)
        llc_first_cycle = now;
      else if (llc_data !== llc_previous_data)
        fail($sformatf("llc_data changed from %s to %s before it was taken", cmd_text(llc_previous_data),
                       cmd_text(llc_data)));
      if (llc_hold_after_grant && !llc_was_waiting && cmd_opcode(llc_data) == OP_WRITE_GRANT &&
          cmd_line(llc_data) == llc_hold_line) begin
        // one cycle of llc_ready low right after the first grant of the line
        llc_block_until = now + 2;
        llc_hold_after_grant = 0;
      end
      if (llc_ready) begin
        llc_seen_t seen;
        seen.cmd = llc_data;
        seen.first = llc_first_cycle;
        seen.taken = now;
        last_activity = now;
        if (trace)
          $display("TRACE %0d llc %s (first %0d)", now, cmd_text(llc_data), llc_first_cycle);
        if (cmd_opcode(llc_data) == OP_WRITE_GRANT)
          write_grants.push_back(seen);
        case (cmd_opcode(llc_data))
          OP_WRITE_GRANT, OP_RECALL_DONE, OP_SEND: home_llc_observed.push_back(seen);
          OP_INSTALL, OP_DROP, OP_DENIED: begin
            rtb_llc_observed.push_back(seen);
            rtb_commands_taken++;
          end
          default: fail($sformatf("LLC opcode %0d", cmd_opcode(llc_data)));
        endcase
      end
      llc_was_waiting = !llc_ready;
      llc_previous_data = llc_data;
    end else begin
      if (llc_was_waiting)
        fail("llc_valid fell before the command was taken");
      if (llc_valid !== 1'b0)
        fail("llc_valid unknown");
      llc_was_waiting = 0;
    end

    // SCOREBOARDS
    model_pump();

    // OUTBOUND CREDITS
    for (int c = 0; c < 2; c++)
      if (outbound_pulse[c])
        outbound_given[c]++;
    if (!outbound_started) begin
      outbound_started = 1;
      for (int c = 0; c < 2; c++)
        for (int k = 0; k < outbound_initial[c]; k++)
          outbound_return[c].push_back(now + 1);
    end
    for (int c = 0; c < 2; c++) begin
      outbound_pulse[c] = 0;
      if (!outbound_hold[c] && outbound_return[c].size() > 0 && outbound_return[c][0] <= now + 1) begin
        outbound_pulse[c] = 1;
        void'(outbound_return[c].pop_front());
      end
    end

    // INBOUND FLIT FOR THE NEXT CYCLE
    for (int i = 0; i < ack_pool.size(); i++)
      if (ack_pool[i].not_before <= now + 1) begin
        response_tx.push_back(ack_pool[i]);
        ack_pool.delete(i);
        i--;
      end
    begin
      int chosen;
      bit ready [3];
      chosen = -1;
      ready[0] = inbound_credit[0] > 0 && request_tx.size() > 0 && request_tx[0].not_before <= now + 1;
      ready[1] = inbound_credit[1] > 0 && forward_tx.size() > 0 && forward_tx[0].not_before <= now + 1;
      ready[2] = inbound_credit[2] > 0 && response_tx.size() > 0 &&
                 response_tx[0].not_before <= now + 1;
      if (requests_first && ready[0])
        chosen = 0;
      else
        for (int k = 0; k < 3; k++)
          if (chosen < 0 && ready[(arbiter_start + k) % 3])
            chosen = (arbiter_start + k) % 3;
      arbiter_start = (arbiter_start + 1) % 3;
      if (chosen >= 0) begin
        tx_t item;
        case (chosen)
          0: item = request_tx.pop_front();
          1: item = forward_tx.pop_front();
          default: item = response_tx.pop_front();
        endcase
        inbound_credit[chosen]--;
        if (trace)
          $display("TRACE %0d mesh_in %s", now + 1, flit_text(item.flit, '0));
        mesh_in_valid <= 1'b1;
        mesh_in_flit <= {random_word(), item.flit};
        case (chosen)
          0: begin
            request_t request;
            request.id = requests_sent++;
            request.replica_read = flit_type(item.flit) == TYPE_REPLICA_READ;
            request.source = flit_source(item.flit);
            request.line = flit_line(item.flit);
            request.fill_tag = flit_tag(item.flit);
            request.request_id = item.flit[81:69];
            request.sent = now + 1;
            home_queue.push_back(request);
            request_flits_sent++;
          end
          1: holder_queue.push_back(fwd_in_t'{item.flit, now + 1});
          default: begin
            if (item.drop_expected) begin
              count_ack_drop++;
              sticky_ack_drop = 1;
            end else if (item.invalidate >= 0) begin
              invalidates[item.invalidate].remaining--;
              invalidates[item.invalidate].last_ack = now + 1;
            end
          end
        endcase
      end else begin
        mesh_in_valid <= 1'b0;
        mesh_in_flit <= {random_word(), random_word(), random_word(), random_word()};
      end
    end
  end else begin
    // Flits that reach the block from the edge the reset takes hold until INIT_DONE must be ignored.
    if (mesh_in_force && (rst_n || reset_low_cycles >= 2)) begin
      mesh_in_valid <= 1'b1;
      mesh_in_flit <= {random_word(), ignored_flit(ignored_flits++)};
    end else begin
      mesh_in_valid <= 1'b0;
    end
    for (int c = 0; c < 2; c++)
      outbound_pulse[c] = 0;
  end

  mesh_out_credit <= {outbound_pulse[1], outbound_pulse[0]} | mesh_out_credit_force;
  llc_ready <= (now + 1 < llc_block_until) ? 1'b0 : (llc_ready_percent >= 100 ? 1'b1 : chance(llc_ready_percent));

  // WATCHDOG
  if (now > cycle_limit) begin
    fail("watchdog: cycle limit reached");
    finish_run();
  end
  // Idle time with only register accesses does not count towards the watchdog.
  if (bench_idle())
    last_activity = now;
  if (block_ready && now - last_activity > 4000) begin
    fail("watchdog: no progress for 4000 cycles");
    report_model_leftovers();
    finish_run();
  end
  if (abort_run) begin
    report_model_leftovers();
    finish_run();
  end
  if (errors > 40)
    finish_run();

  current_cycle = now + 1;
end

function automatic bit bench_idle();
  bit acks_open;
  acks_open = 0;
  foreach (invalidates[i])
    if (invalidates[i].remaining > 0 && invalidates[i].token != -2)
      acks_open = 1;
  return model_idle() && request_tx.size() == 0 && forward_tx.size() == 0 && response_tx.size() == 0 &&
         ack_pool.size() == 0 && held_acks.size() == 0 && !acks_open && !llc_was_waiting;
endfunction

// REGISTER PORT AGENT
typedef struct {
  bit        write;
  bit [7:0]  address;
  bit [31:0] data;
  int        hold;                            // cfg_clk cycles that cfg_req stays high after cfg_ack
} cfg_op_t;

cfg_op_t   cfg_ops [$];
cfg_op_t   cfg_current;
int        cfg_posted = 0;
int        cfg_completed = 0;
bit [31:0] cfg_results [int];
bit        cfg_abandoned [int];
int        cfg_phase = 0;                     // 0 idle, 1 request, 2 acknowledged, 3 request low
int        cfg_wait = 0;
int        cfg_hold_left = 0;
bit [31:0] cfg_captured = 0;
int        cfg_reset_cycles = 0;
int        core_not_ready_cycles = 0;
bit        cfg_idle_ack_ok = 0;

always @(posedge cfg_clk) begin
  core_not_ready_cycles = block_ready ? 0 : core_not_ready_cycles + 1;
  if (!cfg_rst_n) begin
    cfg_reset_cycles++;
    // The port's reset takes hold on the third edge that samples cfg_rst_n low.
    if (cfg_reset_cycles >= 4 && cfg_ack !== 1'b0)
      fail("cfg_ack high during register port reset");
    if (cfg_ack !== 1'b0)
      cfg_idle_ack_ok = 1;
    if (cfg_phase != 0) begin
      cfg_abandoned[cfg_completed] = 1;
      cfg_results[cfg_completed] = '0;
      cfg_completed++;
    end
    cfg_phase = 0;
    cfg_req <= 1'b0;
    cfg_we <= 1'b0;
  end else begin
    cfg_reset_cycles = 0;
    if (cfg_ack === 1'b1 && core_not_ready_cycles > 6)
      fail("cfg_ack high while the core is in reset or sweeping");
    case (cfg_phase)
      0: begin
        if (cfg_ack !== 1'b0 && !cfg_idle_ack_ok)
          fail("cfg_ack high with no access");
        if (cfg_ack === 1'b0)
          cfg_idle_ack_ok = 0;
        if (cfg_ops.size() > 0 && cfg_ack === 1'b0) begin
          cfg_current = cfg_ops.pop_front();
          cfg_req <= 1'b1;
          cfg_we <= cfg_current.write;
          cfg_addr <= cfg_current.address;
          cfg_wdata <= cfg_current.data;
          cfg_phase = 1;
          cfg_wait = 0;
        end else begin
          cfg_addr <= 8'(random_word());
          cfg_wdata <= random_word();
        end
      end
      1: begin
        if (cfg_ack === 1'b1) begin
          if (core_not_ready_cycles > 4)
            fail("cfg_ack rose while the core is in reset or sweeping");
          cfg_captured = cfg_rdata;
          cfg_hold_left = cfg_current.hold;
          if (cfg_hold_left == 0) begin
            cfg_req <= 1'b0;
            cfg_phase = 3;
          end else begin
            cfg_phase = 2;
          end
          cfg_wait = 0;
        end else begin
          cfg_wait++;
          if (block_ready && core_not_ready_cycles == 0 && cfg_wait > 80) begin
            fail($sformatf("register access to %h not acknowledged", cfg_current.address));
            cfg_wait = -100000;
          end
        end
      end
      2: begin
        if (cfg_ack === 1'b1 && cfg_rdata !== cfg_captured)
          fail("cfg_rdata changed while cfg_ack was high");
        if (cfg_ack !== 1'b1 && block_ready && core_not_ready_cycles == 0)
          fail("cfg_ack fell while cfg_req was still high");
        cfg_hold_left--;
        if (cfg_hold_left <= 0) begin
          cfg_req <= 1'b0;
          cfg_phase = 3;
        end
      end
      default: begin
        if (cfg_ack === 1'b0) begin
          cfg_results[cfg_completed] = cfg_captured;
          cfg_abandoned[cfg_completed] = 0;
          cfg_completed++;
          cfg_phase = 0;
        end else begin
          if (cfg_rdata !== cfg_captured)
            fail("cfg_rdata changed while cfg_ack was high");
          cfg_wait++;
          if (cfg_wait > 60) begin
            fail("cfg_ack did not fall after cfg_req fell");
            cfg_wait = -100000;
          end
        end
      end
    endcase
  end
end
