// CONFIGURATION SEEN BY THE MODEL
bit [5:0]    slice_id = 6'd0;
bit          repl_en = 1'b0;
int          pwt_entries = 16;

// HOME DIRECTORY
localparam bit [1:0] STATE_INVALID = 2'd0;
localparam bit [1:0] STATE_VALID = 2'd1;
localparam bit [1:0] STATE_POISONED = 2'd2;

typedef struct packed {
  bit [1:0]  error;                          // stored fault: 0 none, 1 single, 2 double
  bit        lost;                           // bit 56: a holder list of this set was lost
  bit        overflow;
  bit [23:0] pointers;
  bit [3:0]  pointer_valid;
  bit [24:0] tag;
  bit [1:0]  state;
} dir_entry_t;

dir_entry_t directory [512][8];
int         victim_pointer = 0;              // one round-robin pointer for the whole directory

// REQUESTS IN ARRIVAL ORDER, NOT YET DECIDED BY THE MODEL
typedef struct {
  int        id;
  bit        replica_read;
  bit [5:0]  source;
  bit [39:0] line;
  bit [7:0]  fill_tag;
  bit [12:0] request_id;
  longint    sent;
} request_t;

request_t home_queue [$];
int       requests_sent = 0;
int       requests_decided = 0;

// PENDING WRITES AND RECALLS
typedef struct {
  bit [39:0] line;
  bit        recall;
  bit        needs_invalidate;
  int        invalidate;                      // observed INVALIDATE record, -1 until matched
  int        predecessor;
  bit        granted;
  longint    granted_cycle;
  bit        known_freed;                     // a later REPLICA_READ of the line was granted
} token_t;

token_t tokens [int];
int     token_count = 0;
int     live_tokens [$];

// INVALIDATES OBSERVED ON MESH_OUT
typedef struct {
  bit [39:0] line;
  bit [4:0]  index;
  bit [63:0] mask;
  int        remaining;                       // acks not yet on mesh_in
  longint    last_ack;
  longint    seen;
  int        token;
} invalidate_t;

invalidate_t invalidates [int];
int          invalidate_count = 0;

// EXPECTED AND OBSERVED FWD FLITS OF THE HOME
typedef struct {
  int        count;
  bit [95:0] flit0;
  bit [63:0] mask0;
  bit        done0;
  int        token0;
  bit [95:0] flit1;
  bit [63:0] mask1;
  bit        done1;
  int        token1;
  int        request;
} fwd_group_t;

typedef struct {
  bit [95:0] flit;
  bit [63:0] mask;
  longint    cycle;
  int        invalidate;
} fwd_seen_t;

fwd_group_t fwd_expected [$];
fwd_seen_t  fwd_observed [$];

// EXPECTED AND OBSERVED LLC COMMANDS
typedef struct {
  int        order;
  bit [71:0] cmd;
  bit        directory_order;                 // decided by the directory, so ordered against its other commands
  int        token;
  bit        matched;
} llc_expect_t;

typedef struct {
  bit [71:0] cmd;
  longint    first;
  longint    taken;
} llc_seen_t;

llc_expect_t home_llc_expected [$];
llc_seen_t   home_llc_observed [$];
int          home_llc_sequence = 0;

// FAST-PATH LATENCY AND INTERVAL TRACKING
longint write_sent_cycle [int];               // keyed by request ID
int     latency_worst = 0;
int     latency_samples = 0;
bit     latency_enable = 1'b0;
longint grant_first_cycles [$];
bit     interval_enable = 1'b0;

// REPLICA TAG BANK
bit [31:0] replica_tags [1024][2];
bit        replica_round_robin [4];          // one bit per replica tag macro, set bits 1:0

typedef struct {
  bit [95:0] flit;
  longint    sent;
} fwd_in_t;

fwd_in_t holder_queue [$];

typedef struct {
  bit [95:0] flit;
  int        commands_before;                 // replica tag bank commands that must be taken first
} rsp_expect_t;

typedef struct {
  bit [95:0] flit;
  bit [63:0] mask;
  longint    cycle;
  int        taken_before;
} rsp_seen_t;

bit [71:0]   rtb_llc_expected [$];
llc_seen_t   rtb_llc_observed [$];
rsp_expect_t rsp_expected [$];
rsp_seen_t   rsp_observed [$];
int          rtb_commands_expected = 0;
int          rtb_commands_taken = 0;
longint      rtb_taken_cycle [$];

// REGISTER MODEL
int        count_ecc_single = 0;
int        count_ecc_double = 0;
int        count_ack_drop = 0;
int        count_rtb_parity = 0;
bit        sticky_single = 0;
bit        sticky_double = 0;
bit        sticky_ack_drop = 0;
bit        sticky_parity = 0;
bit        log_valid = 0;
bit [12:0] log_entry = 0;
bit        inject_armed = 0;
bit        inject_double = 0;
bit [5:0]  inject_bit_a = 0;
bit [5:0]  inject_bit_b = 0;
bit [2:0]  inject_way = 0;
bit        inject_rtb = 0;
int        unread_set = -1;                  // set streamed within the bypass window, so its array is not read

// DIRECTORY HELPERS
function automatic bit [5:0] pointer_of(dir_entry_t entry, int p);
  return entry.pointers[6 * p +: 6];
endfunction

function automatic int holder_count(dir_entry_t entry);
  if (entry.overflow)
    return 5;
  return $countones(entry.pointer_valid);
endfunction

function automatic bit [63:0] holder_mask(dir_entry_t entry);
  bit [63:0] mask;
  mask = '0;
  if (entry.overflow)
    return ~one_hot(slice_id);
  for (int p = 0; p < 4; p++)
    if (entry.pointer_valid[p])
      mask |= one_hot(pointer_of(entry, p));
  return mask;
endfunction

function automatic bit [39:0] entry_line(dir_entry_t entry, int set);
  bit [39:0] line;
  line = '0;
  line[39:15] = entry.tag;
  line[14:6] = set[8:0];
  line[5:0] = slice_id;
  return line;
endfunction

function automatic bit same_entry(dir_entry_t a, dir_entry_t b);
  return a.state == b.state && a.tag == b.tag && a.pointer_valid == b.pointer_valid &&
         a.pointers == b.pointers && a.overflow == b.overflow && a.lost == b.lost;
endfunction

function automatic void clear_model_directory();
  for (int s = 0; s < 512; s++)
    for (int w = 0; w < 8; w++)
      directory[s][w] = '0;
  for (int s = 0; s < 1024; s++) begin
    replica_tags[s][0] = '0;
    replica_tags[s][1] = '0;
  end
endfunction

// TOKEN STATUS FOR A REQUEST
// 0: no entry of the line was live when the request arrived, 1: one may have been freed before the decision,
// 2: one was certainly still pending at cycle `by`.
function automatic bit token_pending_at(int id, longint by);
  int walk;
  walk = id;
  while (walk >= 0 && tokens.exists(walk)) begin
    if (tokens[walk].needs_invalidate) begin
      if (tokens[walk].invalidate < 0)
        return 1;
      if (invalidates[tokens[walk].invalidate].remaining > 0 || invalidates[tokens[walk].invalidate].last_ack >= by)
        return 1;
    end
    walk = tokens[walk].predecessor;
  end
  return 0;
endfunction

function automatic int token_status(request_t request, longint by, output int youngest);
  int status;
  status = 0;
  youngest = -1;
  foreach (live_tokens[i]) begin
    int id;
    id = live_tokens[i];
    if (tokens[id].line != request.line)
      continue;
    if (tokens[id].known_freed || (tokens[id].granted && tokens[id].granted_cycle < request.sent))
      continue;
    youngest = id;
    if (by >= 0 && token_pending_at(id, by))
      status = 2;
    else if (status == 0)
      status = 1;
  end
  return status;
endfunction

function automatic int new_token(bit [39:0] line, bit recall, bit needs_invalidate, int predecessor);
  int id;
  id = token_count++;
  tokens[id].line = line;
  tokens[id].recall = recall;
  tokens[id].needs_invalidate = needs_invalidate;
  tokens[id].invalidate = -1;
  tokens[id].predecessor = predecessor;
  tokens[id].granted = 0;
  tokens[id].granted_cycle = 0;
  tokens[id].known_freed = 0;
  live_tokens.push_back(id);
  return id;
endfunction

function automatic void prune_tokens();
  longint oldest;
  oldest = home_queue.size() > 0 ? home_queue[0].sent : current_cycle;
  for (int i = live_tokens.size() - 1; i >= 0; i--)
    if (tokens[live_tokens[i]].granted && tokens[live_tokens[i]].granted_cycle < oldest)
      live_tokens.delete(i);
endfunction

function automatic int pending_token_count();
  int n;
  n = 0;
  foreach (live_tokens[i])
    if (!tokens[live_tokens[i]].granted)
      n++;
  return n;
endfunction

function automatic void expect_home_cmd(bit [71:0] cmd, bit directory_order, int token);
  llc_expect_t e;
  e.order = home_llc_sequence++;
  e.cmd = cmd;
  e.directory_order = directory_order;
  e.token = token;
  e.matched = 0;
  home_llc_expected.push_back(e);
endfunction

function automatic void expect_fwd(bit [95:0] flit0, bit [63:0] mask0, int token0, int count, bit [95:0] flit1,
                                   bit [63:0] mask1, int token1, int request);
  fwd_group_t g;
  g.count = count;
  g.flit0 = flit0;
  g.mask0 = mask0;
  g.done0 = 0;
  g.token0 = token0;
  g.flit1 = flit1;
  g.mask1 = mask1;
  g.done1 = 0;
  g.token1 = token1;
  g.request = request;
  fwd_expected.push_back(g);
endfunction

function automatic bit [95:0] invalidate_flit(bit [39:0] line);
  return make_flit(CLASS_FWD, TYPE_INVALIDATE, slice_id, 6'd0, line, 5'd0, 8'd0, 13'd0);
endfunction

function automatic bit [95:0] grant_flit(bit [5:0] requester, bit [39:0] line, bit [7:0] fill_tag);
  return make_flit(CLASS_FWD, TYPE_GRANT, slice_id, requester, line, 5'd0, fill_tag, 13'd0);
endfunction

function automatic bit [95:0] deny_flit(bit [5:0] requester, bit [39:0] line, bit [7:0] fill_tag);
  return make_flit(CLASS_FWD, TYPE_DENY, slice_id, requester, line, 5'd0, fill_tag, 13'd0);
endfunction

// Peek at the next FWD flit of the home once every earlier expectation is met.
function automatic bit next_fwd_ready();
  return fwd_expected.size() == 0 && fwd_observed.size() > 0;
endfunction

// ARRAY ERRORS
// Counts and corrects the errors of one set read, and logs a double ahead of a single, then the lowest way.
function automatic void read_errors(int set, inout dir_entry_t ways [8]);
  int logged;
  logged = -1;
  if (set == unread_set)
    return;
  for (int w = 0; w < 8; w++) begin
    if (ways[w].error == 2'd2) begin
      count_ecc_double++;
      sticky_double = 1;
      if (logged < 0) begin
        log_entry = {1'b1, w[2:0], set[8:0]};
        logged = w;
      end
      ways[w] = '0;
      ways[w].state = STATE_POISONED;
    end
  end
  for (int w = 0; w < 8; w++) begin
    if (ways[w].error == 2'd1) begin
      count_ecc_single++;
      sticky_single = 1;
      if (logged < 0) begin
        log_entry = {1'b0, w[2:0], set[8:0]};
        logged = w;
      end
      ways[w].error = 0;
    end
  end
  if (logged >= 0)
    log_valid = 1;
endfunction

function automatic void inject_entry(inout dir_entry_t entry);
  entry.error = inject_double ? 2'd2 : 2'd1;
  inject_armed = 0;
endfunction

// HOME DECISION
// Returns 0 when the outcome is not yet known from the ports and the request must wait.
function automatic bit home_decide(request_t request);
  dir_entry_t ways [8];
  dir_entry_t original [8];                  // after correction, before the decision
  int         set;
  int         hit_way;
  bit         poisoned_set;                  // a way is poisoned or carries the lost mark
  int         status;
  int         youngest;
  bit         deny;
  int         token;
  longint     response_cycle;

  set = int'(request.line[14:6]);
  for (int w = 0; w < 8; w++)
    ways[w] = directory[set][w];

  read_errors(set, ways);
  for (int w = 0; w < 8; w++)
    original[w] = ways[w];

  hit_way = -1;
  poisoned_set = 0;
  for (int w = 0; w < 8; w++) begin
    if (ways[w].state == STATE_VALID && ways[w].tag == request.line[39:15])
      hit_way = w;
    if (ways[w].state == STATE_POISONED || ways[w].lost)
      poisoned_set = 1;
  end

  if (!request.replica_read) begin
    // WRITE
    status = token_status(request, -1, youngest);
    if (status != 0) begin
      if (poisoned_set || (hit_way >= 0 && holder_count(ways[hit_way]) > 0))
        fail($sformatf("bench: write to %h meets a freeing entry in a set that would invalidate", request.line));
      token = new_token(request.line, 0, 0, youngest);
      expect_home_cmd(make_cmd(OP_WRITE_GRANT, request.line, request.source, 8'd0, request.request_id, 2'd0), 0,
                      token);
    end else if ((hit_way >= 0 && holder_count(ways[hit_way]) > 0) || (hit_way < 0 && poisoned_set)) begin
      bit [63:0] mask;
      mask = hit_way >= 0 ? holder_mask(ways[hit_way]) : ~one_hot(slice_id);
      token = new_token(request.line, 0, 1, -1);
      expect_fwd(invalidate_flit(request.line), mask, token, 1, '0, '0, -1, request.id);
      expect_home_cmd(make_cmd(OP_WRITE_GRANT, request.line, request.source, 8'd0, request.request_id, 2'd0), 0,
                      token);
      if (hit_way >= 0) begin
        ways[hit_way] = '0;
        ways[hit_way].lost = poisoned_set;
      end
    end else begin
      expect_home_cmd(make_cmd(OP_WRITE_GRANT, request.line, request.source, 8'd0, request.request_id, 2'd0), 1,
                      -1);
      if (latency_enable && !write_sent_cycle.exists(request.request_id))
        write_sent_cycle[request.request_id] = request.sent;
    end
  end else begin
    // REPLICA_READ
    deny = !repl_en || request.source == slice_id;
    if (!deny) begin
      status = token_status(request, -1, youngest);
      if (status != 0) begin
        if (!next_fwd_ready())
          return 0;
        response_cycle = fwd_observed[0].cycle;
        status = token_status(request, response_cycle, youngest);
        if (status == 2) begin
          deny = 1;
          if (fwd_observed[0].flit != deny_flit(request.source, request.line, request.fill_tag))
            fail($sformatf("REPLICA_READ %h from %0d: a write of the line was still pending, REPLICA_DENY expected",
                           request.line, request.source));
        end else begin
          deny = fwd_observed[0].flit == deny_flit(request.source, request.line, request.fill_tag);
        end
        // Granted, so every earlier entry of the line was freed before this decision.
        if (!deny)
          foreach (live_tokens[i])
            if (tokens[live_tokens[i]].line == request.line)
              tokens[live_tokens[i]].known_freed = 1;
      end
    end

    if (!deny && hit_way >= 0) begin
      bit listed;
      int free_pointer;
      listed = 0;
      free_pointer = -1;
      for (int p = 3; p >= 0; p--) begin
        if (ways[hit_way].pointer_valid[p] && pointer_of(ways[hit_way], p) == request.source)
          listed = 1;
        if (!ways[hit_way].pointer_valid[p])
          free_pointer = p;
      end
      if (!ways[hit_way].overflow && !listed) begin
        if (free_pointer >= 0) begin
          ways[hit_way].pointer_valid[free_pointer] = 1;
          ways[hit_way].pointers[6 * free_pointer +: 6] = request.source;
        end else begin
          ways[hit_way].overflow = 1;
        end
      end
      expect_fwd(grant_flit(request.source, request.line, request.fill_tag), one_hot(request.source), -1, 1, '0, '0,
                 -1, request.id);
      expect_home_cmd(make_cmd(OP_SEND, request.line, request.source, request.fill_tag, 13'd0, 2'd0), 1, -1);
    end else if (!deny) begin
      int target;
      int victim;
      target = -1;
      for (int w = 7; w >= 0; w--)
        if (ways[w].state == STATE_INVALID)
          target = w;
      victim = -1;
      if (target < 0) begin
        int fewest;
        int candidates [$];
        fewest = 99;
        for (int w = 0; w < 8; w++)
          if (ways[w].state == STATE_VALID && holder_count(ways[w]) < fewest)
            fewest = holder_count(ways[w]);
        for (int w = 0; w < 8; w++)
          if (ways[w].state == STATE_VALID && holder_count(ways[w]) == fewest)
            candidates.push_back(w);
        if (candidates.size() == 0) begin
          deny = 1;
        end else begin
          for (int k = 0; k < 8 && victim < 0; k++)
            foreach (candidates[i])
              if (candidates[i] == (victim_pointer + k) % 8)
                victim = candidates[i];
          victim_pointer = (victim + 1) % 8;
        end
        target = victim;
      end

      if (!deny) begin
        dir_entry_t fresh;
        if (victim >= 0) begin
          bit [39:0] victim_line;
          victim_line = entry_line(ways[victim], set);
          token = new_token(victim_line, 1, 1, -1);
          expect_fwd(invalidate_flit(victim_line), holder_mask(ways[victim]), token, 2,
                     grant_flit(request.source, request.line, request.fill_tag), one_hot(request.source), -1,
                     request.id);
          expect_home_cmd(make_cmd(OP_RECALL_DONE, victim_line, 6'd0, 8'd0, 13'd0, 2'd0), 0, token);
        end else begin
          expect_fwd(grant_flit(request.source, request.line, request.fill_tag), one_hot(request.source), -1, 1, '0,
                     '0, -1, request.id);
        end
        expect_home_cmd(make_cmd(OP_SEND, request.line, request.source, request.fill_tag, 13'd0, 2'd0), 1, -1);
        fresh = '0;
        fresh.state = STATE_VALID;
        fresh.tag = request.line[39:15];
        fresh.pointer_valid = 4'b0001;
        fresh.pointers[5:0] = request.source;
        fresh.overflow = poisoned_set;
        fresh.lost = poisoned_set;
        ways[target] = fresh;
      end
    end

    if (deny)
      expect_fwd(deny_flit(request.source, request.line, request.fill_tag), one_hot(request.source), -1, 1, '0, '0,
                 -1, request.id);
  end

  // commit with the injection, which only a changed entry takes
  if (inject_armed && !inject_rtb && !same_entry(ways[inject_way], original[inject_way]))
    inject_entry(ways[inject_way]);
  for (int w = 0; w < 8; w++)
    directory[set][w] = ways[w];
  requests_decided++;
  return 1;
endfunction

// POISON CLEAR SLOT
// The slot reads the set like a request, then writes the named way empty with the lost mark if it is poisoned.
function automatic void poison_clear_slot(int set, int way);
  dir_entry_t ways [8];
  for (int w = 0; w < 8; w++)
    ways[w] = directory[set][w];
  read_errors(set, ways);
  if (ways[way].state == STATE_POISONED) begin
    ways[way] = '0;
    ways[way].lost = 1;
    if (inject_armed && !inject_rtb && inject_way == way)
      inject_entry(ways[way]);
  end
  for (int w = 0; w < 8; w++)
    directory[set][w] = ways[w];
endfunction

// FWD MATCHING
function automatic bit fwd_flit_matches(bit [95:0] expected, bit [95:0] seen);
  bit [95:0] a;
  bit [95:0] b;
  a = expected;
  b = seen;
  if (flit_class(expected) == CLASS_FWD && flit_type(expected) == TYPE_INVALIDATE) begin
    a[60:56] = 0;
    b[60:56] = 0;
  end
  return a == b;
endfunction

function automatic void bind_invalidate(int token, fwd_seen_t seen);
  if (token < 0)
    return;
  tokens[token].invalidate = seen.invalidate;
  invalidates[seen.invalidate].token = token;
endfunction

function automatic bit fwd_step();
  fwd_seen_t  seen;
  fwd_group_t group;
  bit         matched;
  if (fwd_expected.size() == 0 && fwd_observed.size() > 0 && home_queue.size() == 0) begin
    seen = fwd_observed.pop_front();
    fail($sformatf("unexpected home FWD flit %s", flit_text(seen.flit, seen.mask)));
    return 1;
  end
  if (fwd_expected.size() == 0 || fwd_observed.size() == 0)
    return 0;
  seen = fwd_observed.pop_front();
  group = fwd_expected[0];
  matched = 0;
  if (!group.done0 && fwd_flit_matches(group.flit0, seen.flit) && group.mask0 == seen.mask) begin
    group.done0 = 1;
    matched = 1;
    bind_invalidate(group.token0, seen);
  end else if (group.count > 1 && !group.done1 && fwd_flit_matches(group.flit1, seen.flit) &&
               group.mask1 == seen.mask) begin
    group.done1 = 1;
    matched = 1;
    bind_invalidate(group.token1, seen);
  end
  if (!matched) begin
    fail($sformatf("home FWD flit not the next expected: saw %s", flit_text(seen.flit, seen.mask)));
    if (!group.done0)
      $display("      expected %s", flit_text(group.flit0, group.mask0));
    if (group.count > 1 && !group.done1)
      $display("      or       %s", flit_text(group.flit1, group.mask1));
    // Drop the group so that one fault gives one message.
    void'(fwd_expected.pop_front());
    return 1;
  end
  if (group.done0 && (group.count < 2 || group.done1))
    void'(fwd_expected.pop_front());
  else
    fwd_expected[0] = group;
  return 1;
endfunction

// HOME LLC MATCHING
function automatic bit home_llc_step();
  llc_seen_t seen;
  int        found;
  if (home_llc_observed.size() == 0)
    return 0;
  seen = home_llc_observed[0];
  found = -1;
  foreach (home_llc_expected[i])
    if (!home_llc_expected[i].matched && home_llc_expected[i].cmd == seen.cmd) begin
      found = i;
      break;
    end
  if (found < 0) begin
    if (home_queue.size() > 0)
      return 0;
    fail($sformatf("unexpected home LLC command %s", cmd_text(seen.cmd)));
    void'(home_llc_observed.pop_front());
    return 1;
  end
  void'(home_llc_observed.pop_front());

  for (int j = 0; j < found; j++) begin
    if (home_llc_expected[j].matched)
      continue;
    if (cmd_line(home_llc_expected[j].cmd) == cmd_line(seen.cmd))
      fail($sformatf("LLC order: %s passed the older %s of the same line", cmd_text(seen.cmd),
                     cmd_text(home_llc_expected[j].cmd)));
    else if (home_llc_expected[found].directory_order && home_llc_expected[j].directory_order)
      fail($sformatf("LLC order: directory command %s passed the older %s", cmd_text(seen.cmd),
                     cmd_text(home_llc_expected[j].cmd)));
  end

  if (home_llc_expected[found].token >= 0) begin
    int id;
    id = home_llc_expected[found].token;
    if (tokens[id].needs_invalidate) begin
      if (tokens[id].invalidate < 0)
        fail($sformatf("%s given before its INVALIDATE left", cmd_text(seen.cmd)));
      else if (invalidates[tokens[id].invalidate].remaining > 0)
        fail($sformatf("%s given with %0d INV_ACKs still outstanding", cmd_text(seen.cmd),
                       invalidates[tokens[id].invalidate].remaining));
      else if (invalidates[tokens[id].invalidate].last_ack >= seen.first)
        fail($sformatf("%s given in cycle %0d, not after its last INV_ACK in cycle %0d", cmd_text(seen.cmd),
                       seen.first, invalidates[tokens[id].invalidate].last_ack));
    end
    tokens[id].granted = 1;
    tokens[id].granted_cycle = seen.first;
  end

  if (home_llc_expected[found].directory_order && cmd_opcode(seen.cmd) == OP_WRITE_GRANT) begin
    bit [12:0] request_id;
    request_id = seen.cmd[69:57];
    if (write_sent_cycle.exists(request_id)) begin
      int latency;
      latency = int'(seen.first - write_sent_cycle[request_id]);
      if (latency > latency_worst)
        latency_worst = latency;
      latency_samples++;
      write_sent_cycle.delete(request_id);
    end
    if (interval_enable)
      grant_first_cycles.push_back(seen.first);
  end

  home_llc_expected[found].matched = 1;
  while (home_llc_expected.size() > 0 && home_llc_expected[0].matched)
    void'(home_llc_expected.pop_front());
  return 1;
endfunction

// HOLDER SIDE (REPLICA TAG BANK)
function automatic bit [31:0] tag_word(bit [39:0] line, bit valid);
  bit [31:0] word;
  word = '0;
  word[29:0] = {line[39:16], line[5:0]};
  word[30] = valid;
  word[31] = ^word[30:0];
  return word;
endfunction

function automatic bit tag_bad(bit [31:0] word);
  return ^word;
endfunction

function automatic bit tag_holds(bit [31:0] word, bit [39:0] line);
  return !tag_bad(word) && word[30] && word[29:0] == {line[39:16], line[5:0]};
endfunction

function automatic void write_tag(int set, int way, bit [31:0] word);
  if (inject_armed && inject_rtb && inject_way[0] == way[0]) begin
    word[inject_bit_a[4:0]] = !word[inject_bit_a[4:0]];
    if (inject_double)
      word[inject_bit_b[4:0]] = !word[inject_bit_b[4:0]];
    inject_armed = 0;
  end
  replica_tags[set][way] = word;
endfunction

function automatic void expect_rtb_cmd(bit [71:0] cmd);
  rtb_llc_expected.push_back(cmd);
  rtb_commands_expected++;
endfunction

function automatic bit holder_decide(fwd_in_t item);
  bit [39:0] line;
  bit [5:0]  home;
  int        set;
  bit [7:0]  fill_tag;
  line = flit_line(item.flit);
  home = flit_source(item.flit);
  fill_tag = flit_tag(item.flit);
  set = int'(line[15:6]);
  case (flit_type(item.flit))
    TYPE_GRANT: begin
      int way;
      int bad;
      way = -1;
      bad = 0;
      for (int w = 0; w < 2; w++)
        if (tag_bad(replica_tags[set][w]))
          bad++;
      for (int w = 1; w >= 0; w--)
        if (tag_holds(replica_tags[set][w], line))
          way = w;
      if (way < 0)
        for (int w = 1; w >= 0; w--)
          if (tag_bad(replica_tags[set][w]) || !replica_tags[set][w][30])
            way = w;
      if (way < 0) begin
        way = replica_round_robin[set % 4];
        replica_round_robin[set % 4] = !replica_round_robin[set % 4];
      end
      count_rtb_parity += bad;
      if (bad > 0)
        sticky_parity = 1;
      write_tag(set, way, tag_word(line, 1));
      expect_rtb_cmd(make_cmd(OP_INSTALL, line, 6'd0, fill_tag, 13'd0, way == 1 ? 2'b10 : 2'b01));
    end
    TYPE_DENY: begin
      expect_rtb_cmd(make_cmd(OP_DENIED, line, 6'd0, fill_tag, 13'd0, 2'b00));
    end
    default: begin
      bit [1:0]    cleared;
      rsp_expect_t ack;
      cleared = 0;
      for (int w = 0; w < 2; w++) begin
        if (tag_bad(replica_tags[set][w])) begin
          cleared[w] = 1;
          count_rtb_parity++;
          sticky_parity = 1;
        end else if (tag_holds(replica_tags[set][w], line)) begin
          cleared[w] = 1;
        end
      end
      for (int w = 0; w < 2; w++)
        if (cleared[w])
          write_tag(set, w, 32'd0);
      if (cleared != 0)
        expect_rtb_cmd(make_cmd(OP_DROP, line, 6'd0, 8'd0, 13'd0, cleared));
      ack.flit = make_flit(CLASS_RSP, TYPE_INV_ACK, slice_id, home, line, flit_index(item.flit), 8'd0, 13'd0);
      ack.commands_before = rtb_commands_expected;
      rsp_expected.push_back(ack);
    end
  endcase
  return 1;
endfunction

function automatic bit rtb_llc_step();
  llc_seen_t seen;
  if (rtb_llc_observed.size() > 0 && rtb_llc_expected.size() == 0 && holder_queue.size() == 0) begin
    seen = rtb_llc_observed.pop_front();
    fail($sformatf("unexpected replica tag bank LLC command %s", cmd_text(seen.cmd)));
    return 1;
  end
  if (rtb_llc_observed.size() == 0 || rtb_llc_expected.size() == 0)
    return 0;
  seen = rtb_llc_observed.pop_front();
  if (seen.cmd != rtb_llc_expected[0])
    fail($sformatf("replica tag bank LLC command %s, expected %s", cmd_text(seen.cmd),
                   cmd_text(rtb_llc_expected[0])));
  void'(rtb_llc_expected.pop_front());
  return 1;
endfunction

function automatic bit rsp_step();
  rsp_seen_t   seen;
  rsp_expect_t expected;
  if (rsp_observed.size() > 0 && rsp_expected.size() == 0 && holder_queue.size() == 0) begin
    seen = rsp_observed.pop_front();
    fail($sformatf("unexpected INV_ACK %s", flit_text(seen.flit, seen.mask)));
    return 1;
  end
  if (rsp_observed.size() == 0 || rsp_expected.size() == 0)
    return 0;
  seen = rsp_observed.pop_front();
  expected = rsp_expected.pop_front();
  if (seen.flit != expected.flit || seen.mask != one_hot(flit_destination(expected.flit)))
    fail($sformatf("INV_ACK %s, expected %s", flit_text(seen.flit, seen.mask),
                   flit_text(expected.flit, one_hot(flit_destination(expected.flit)))));
  if (seen.taken_before < expected.commands_before)
    fail($sformatf("INV_ACK for %h left before its REPLICA_DROP or an earlier replica command was taken (%0d of %0d)",
                   flit_line(seen.flit), seen.taken_before, expected.commands_before));
  return 1;
endfunction

// MODEL PUMP
function automatic void model_pump();
  bit progress;
  do begin
    progress = 0;
    while (fwd_step())
      progress = 1;
    while (home_queue.size() > 0 && home_decide(home_queue[0])) begin
      void'(home_queue.pop_front());
      progress = 1;
    end
    while (fwd_step())
      progress = 1;
    while (home_llc_step())
      progress = 1;
    while (holder_queue.size() > 0 && holder_decide(holder_queue[0])) begin
      void'(holder_queue.pop_front());
      progress = 1;
    end
    while (rtb_llc_step())
      progress = 1;
    while (rsp_step())
      progress = 1;
  end while (progress);
  prune_tokens();
endfunction

function automatic bit model_idle();
  return home_queue.size() == 0 && fwd_expected.size() == 0 && fwd_observed.size() == 0 &&
         home_llc_expected.size() == 0 && home_llc_observed.size() == 0 && holder_queue.size() == 0 &&
         rtb_llc_expected.size() == 0 && rtb_llc_observed.size() == 0 && rsp_expected.size() == 0 &&
         rsp_observed.size() == 0;
endfunction

function automatic void report_model_leftovers();
  foreach (home_queue[i])
    $display("      undecided request %0d line %h", home_queue[i].id, home_queue[i].line);
  foreach (fwd_expected[i])
    $display("      missing FWD %s", flit_text(fwd_expected[i].flit0, fwd_expected[i].mask0));
  foreach (home_llc_expected[i])
    if (!home_llc_expected[i].matched)
      $display("      missing LLC %s", cmd_text(home_llc_expected[i].cmd));
  foreach (home_llc_observed[i])
    $display("      unmatched LLC %s", cmd_text(home_llc_observed[i].cmd));
  foreach (rtb_llc_expected[i])
    $display("      missing replica LLC %s", cmd_text(rtb_llc_expected[i]));
  foreach (rsp_expected[i])
    $display("      missing INV_ACK %s", flit_text(rsp_expected[i].flit, '0));
  foreach (holder_queue[i])
    $display("      undecided FWD %s", flit_text(holder_queue[i].flit, '0));
  foreach (invalidates[i])
    if (invalidates[i].remaining > 0 && invalidates[i].token != -2)
      $display("      INVALIDATE of %h waits for %0d acks", invalidates[i].line, invalidates[i].remaining);
endfunction

// Everything in flight is lost with a core reset.
function automatic void reset_model();
  clear_model_directory();
  home_queue.delete();
  tokens.delete();
  live_tokens.delete();
  fwd_expected.delete();
  fwd_observed.delete();
  home_llc_expected.delete();
  home_llc_observed.delete();
  holder_queue.delete();
  rtb_llc_expected.delete();
  rtb_llc_observed.delete();
  rsp_expected.delete();
  rsp_observed.delete();
  rtb_commands_expected = 0;
  rtb_commands_taken = 0;
  write_sent_cycle.delete();
  foreach (invalidates[i])
    invalidates[i].token = invalidates[i].remaining > 0 ? -2 : -1;
  count_ecc_single = 0;
  count_ecc_double = 0;
  count_ack_drop = 0;
  count_rtb_parity = 0;
  sticky_single = 0;
  sticky_double = 0;
  sticky_ack_drop = 0;
  sticky_parity = 0;
  log_valid = 0;
  log_entry = 0;
  victim_pointer = 0;
  replica_round_robin = '{0, 0, 0, 0};
  inject_armed = 0;
  inject_rtb = 0;
  unread_set = -1;
  slice_id = 0;
  repl_en = 0;
endfunction
