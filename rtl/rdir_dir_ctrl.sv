// Home directory pipeline: issue, way pairs, hit and victim resolve, update and bypass.
module rdir_dir_ctrl #(
  parameter int PWT_ENTRIES = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // macro sweep
  input  logic                   sweep_active,
  input  logic [7:0]             sweep_addr,

  // REQ buffer head
  input  logic                   req_valid,
  input  logic                   req_type,
  input  logic [5:0]             req_source,
  input  logic [39:0]            req_line,
  input  logic [7:0]             req_fill_tag,
  input  logic [12:0]            req_id,
  output logic                   req_pop,

  // FWD outbound queue
  input  logic                   fwd_space,
  output logic                   fwd_reserve,
  output logic                   fwd_release,
  output logic [1:0]             fwd_push,
  output logic [95:0]            fwd_flit0,
  output logic [63:0]            fwd_mask0,
  output logic [95:0]            fwd_flit1,
  output logic [63:0]            fwd_mask1,

  // LLC home queue
  input  logic                   home_space,
  output logic                   home_reserve,
  output logic                   home_release,
  output logic                   home_push,
  output logic [71:0]            home_cmd,

  // configuration
  input  logic [5:0]             slice_id,
  input  logic                   repl_en,
  input  logic                   inject_arm,
  input  logic                   inject_double,
  input  logic [5:0]             inject_bit_a,
  input  logic [5:0]             inject_bit_b,
  input  logic [2:0]             inject_way,
  output logic                   inject_done,
  input  logic                   poison_req,
  input  logic [8:0]             poison_set,
  input  logic [2:0]             poison_way,
  output logic                   poison_done,

  // error events
  output logic [3:0]             ecc_single_count,
  output logic [3:0]             ecc_double_count,
  output logic                   ecc_log_valid,
  output logic [8:0]             ecc_log_set,
  output logic [2:0]             ecc_log_way,
  output logic                   ecc_log_double,

  // pending-write table
  output logic                   pwt_reserve,
  output logic                   pwt_release,
  output logic                   pwt_alloc,
  output logic                   pwt_alloc_recall,
  output logic [39:0]            pwt_alloc_line,
  output logic [63:0]            pwt_alloc_mask,
  output logic [5:0]             pwt_alloc_slice,
  output logic [12:0]            pwt_alloc_req_id,
  output logic                   pwt_alloc_linked,
  output logic [4:0]             pwt_alloc_pred,
  output logic                   pwt_lookup,
  output logic [39:0]            pwt_lookup_line,
  input  logic                   pwt_space,
  input  logic [4:0]             pwt_alloc_index,
  input  logic [PWT_ENTRIES-1:0] pwt_match,
  input  logic [PWT_ENTRIES-1:0] pwt_valid
);

  localparam logic [1:0] CLASS_FWD = 2'd1;
  localparam logic [1:0] TYPE_INVALIDATE = 2'd0;
  localparam logic [1:0] TYPE_GRANT = 2'd1;
  localparam logic [1:0] TYPE_DENY = 2'd2;
  localparam logic [2:0] OP_WRITE_GRANT = 3'd0;
  localparam logic [2:0] OP_REPLICA_SEND = 3'd2;

  // SLOT PHASE
  // Requests issue only when phase is 0; the falling edge of a phase-1 cycle is a read slot.
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ISSUE
  logic poison_started;
  logic poison_pending;
  logic can_issue;
  logic issue_poison;
  logic issue_request;
  logic issue_any;
  logic [8:0] issue_set;

  assign poison_pending = poison_req & ~poison_started;
  assign can_issue = ~phase & ~rst & ~sweep_active;
  assign issue_poison = can_issue & poison_pending;
  assign issue_request = can_issue & ~poison_pending & req_valid & fwd_space & home_space & pwt_space;
  assign issue_any = issue_poison | issue_request;
  assign issue_set = poison_pending ? poison_set : req_line[14:6];

  assign req_pop = issue_request;
  assign fwd_reserve = issue_request;
  assign home_reserve = issue_request;
  assign pwt_reserve = issue_request;

  // The register keeps busy until the done pulse, so a started clear is not issued twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      poison_started <= 1'b0;
    end else if (issue_poison) begin
      poison_started <= 1'b1;
    end else if (!poison_req) begin
      poison_started <= 1'b0;
    end
  end

  // ISSUE REGISTER
  logic        i_clock;
  logic        i_valid;
  logic        i_poison;
  logic        i_type;
  logic [5:0]  i_source;
  logic [39:0] i_line;
  logic [7:0]  i_fill_tag;
  logic [12:0] i_req_id;
  logic [2:0]  i_poison_way;
  logic        bypass_write;

  // pipeline stages handled below
  logic        m_valid;
  logic [39:0] m_line;

  rdir_clock_gate issue_gate (
    .clk         (clk),
    .enable      (rst | issue_any),
    .test_enable (scan_en),
    .gated_clk   (i_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      i_valid <= 1'b0;
      bypass_write <= 1'b0;
    end else if (!phase) begin
      i_valid <= issue_any;
      bypass_write <= issue_any & m_valid & (issue_set == m_line[14:6]);
    end
  end

  always_ff @(posedge i_clock) begin
    i_poison <= issue_poison;
    i_type <= req_type;
    i_source <= req_source;
    i_line <= poison_pending ? {25'd0, poison_set, 6'd0} : req_line;
    i_fill_tag <= req_fill_tag;
    i_req_id <= req_id;
    i_poison_way <= poison_way;
  end

  // A REGISTER
  logic        m_clock;
  logic        m_poison;
  logic        m_type;
  logic [5:0]  m_source;
  logic [7:0]  m_fill_tag;
  logic [12:0] m_req_id;
  logic [2:0]  m_poison_way;
  logic        bypass_update;

  rdir_clock_gate middle_gate (
    .clk         (clk),
    .enable      (rst | (~phase & i_valid)),
    .test_enable (scan_en),
    .gated_clk   (m_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
      bypass_update <= 1'b0;
    end else if (!phase) begin
      m_valid <= i_valid;
      bypass_update <= i_valid & m_valid & (i_line[14:6] == m_line[14:6]);
    end
  end

  always_ff @(posedge m_clock) begin
    m_poison <= i_poison;
    m_type <= i_type;
    m_source <= i_source;
    m_line <= i_line;
    m_fill_tag <= i_fill_tag;
    m_req_id <= i_req_id;
    m_poison_way <= i_poison_way;
  end

  // U REGISTER FIELDS
  logic        u_valid;
  logic        u_poison;
  logic [39:0] u_line;
  logic [5:0]  u_source;
  logic [7:0]  u_fill_tag;
  logic [12:0] u_req_id;
  logic [7:0]  u_update_way;    // ways written with the update, 0 when none
  logic [63:0] u_update_entry;
  logic [63:0] u_store_entry;
  logic        u_inject;
  logic        u_invalidate;
  logic        u_reply;
  logic        u_reply_grant;
  logic        u_home;
  logic        u_home_send;
  logic        u_alloc;
  logic        u_recall;
  logic        u_alloc_linked;
  logic [4:0]  u_alloc_pred;
  logic [3:0]  u_pointer_valid;
  logic [23:0] u_pointers;
  logic        u_broadcast;
  logic [24:0] u_victim_tag;
  logic        u_victim_taken;
  logic [7:0]  u_victim;
  logic [7:0]  u_single;
  logic [7:0]  u_double;
  logic        u_fire;
  logic [39:0] u_target_line;

  assign u_fire = phase & u_valid;
  assign u_target_line = u_recall ? {u_victim_tag, u_line[14:0]} : u_line;

  // WAY PAIRS
  logic        update_valid;
  logic [7:0]  update_way;
  logic [63:0] update_entry;
  logic        u_load;

  // way w sits in pair w/2, half w%2, so flat vectors index by way directly
  logic [511:0] way_entry;
  logic [7:0]   way_hit;
  logic [7:0]   way_valid;
  logic [7:0]   way_poisoned;
  logic [7:0]   way_lost;
  logic [7:0]   way_single;
  logic [7:0]   way_double;
  logic [7:0]   way_listed;
  logic [31:0]  way_free;
  logic [47:0]  way_holders;

  assign u_load = ~phase & m_valid;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    rdir_way_pair way_pair (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .phase          (phase),
      .sweep_active   (sweep_active),
      .sweep_addr     (sweep_addr),
      .read_valid     (i_valid),
      .read_set       (i_line[14:6]),
      .a_load         (~phase & i_valid),
      .bypass_write   (bypass_write),
      .c_load         (phase & m_valid),
      .bypass_update  (bypass_update),
      .request_tag    (m_line[39:15]),
      .request_source (m_source),
      .u_load         (u_load),
      .u_valid        (u_valid),
      .u_set          (u_line[14:6]),
      .own_update     (u_update_way[2*p +: 2]),
      .update_entry   (u_update_entry),
      .store_entry    (u_store_entry),
      .entry          (way_entry[128*p +: 128]),
      .hit            (way_hit[2*p +: 2]),
      .valid          (way_valid[2*p +: 2]),
      .poisoned       (way_poisoned[2*p +: 2]),
      .lost           (way_lost[2*p +: 2]),
      .single_error   (way_single[2*p +: 2]),
      .double_error   (way_double[2*p +: 2]),
      .listed         (way_listed[2*p +: 2]),
      .free_pointer   (way_free[8*p +: 8]),
      .holders        (way_holders[12*p +: 12])
    );
  end

  // C STAGE
  // The PWT line lookup is registered in the PWT; the entry allocated by the request one slot ahead
  // is not in that lookup, so its line is compared here.
  logic       c_prev_alloc;
  logic [4:0] c_prev_index;
  logic       c_self;

  assign pwt_lookup = phase & m_valid & ~m_poison;
  assign pwt_lookup_line = m_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_prev_alloc <= 1'b0;
    end else if (phase) begin
      c_prev_alloc <= u_valid & u_alloc & (u_target_line == m_line);
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      c_prev_index <= pwt_alloc_index;
      c_self <= m_source == slice_id;
    end
  end

  // ENTRY ENCODINGS
  // New entries are encoded as the old codeword XOR the codeword of the change, so the encoder
  // works on request fields alone and stays off the resolve path.
  logic [63:0] overflow_word;
  logic [63:0] alloc_word;
  logic [255:0] pointer_word;

  rdir_ecc_enc overflow_encoder (
    .data     (57'(1) << 55),
    .codeword (overflow_word)
  );

  // Bit 56 marks a set whose holder list of some line was lost to a double-bit error. Every entry that a
  // request frees, allocates or clears in a set so marked stores the mark, so the set stays marked until
  // the reset sweep; a new entry there also starts overflowed.
  logic [63:0] lost_word;
  logic [63:0] lost_alloc_word;

  rdir_ecc_enc lost_encoder (
    .data     (57'(1) << 56),
    .codeword (lost_word)
  );

  rdir_ecc_enc lost_alloc_encoder (
    .data     (57'(3) << 55),
    .codeword (lost_alloc_word)
  );

  rdir_ecc_enc alloc_encoder (
    .data     ({20'd0, m_source, 4'b0001, 2'b01, m_line[39:15]}),
    .codeword (alloc_word)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : g_pointer
    logic [56:0] change;
    logic [63:0] word;

    always_comb begin
      change = '0;
      change[27 + slot] = 1'b1;
      change[31 + 6 * slot +: 6] = m_source;
    end

    rdir_ecc_enc pointer_encoder (
      .data     (change),
      .codeword (word)
    );

    assign pointer_word[64*slot +: 64] = word;
  end

  // VICTIM
  logic [7:0] way_invalid;
  logic [7:0] lowest_invalid;
  logic [5:0] class_present;
  logic [5:0] class_first;
  logic [7:0] candidate;
  logic [7:0] candidate_after;
  logic [7:0] victim;
  logic [7:0] rr_mask;          // ways at or after the round-robin pointer
  logic       any_invalid;
  logic       victim_has_holders;

  assign way_invalid = ~way_valid & ~way_poisoned;
  assign any_invalid = |way_invalid;

  function automatic logic [7:0] lowest_one(input logic [7:0] bits);
    logic [7:0] result;
    for (int w = 0; w < 8; w++) begin
      result[w] = bits[w] & ~|(bits & 8'((9'd1 << w) - 9'd1));
    end
    return result;
  endfunction

  assign lowest_invalid = lowest_one(way_invalid);

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      class_present[c] = 1'b0;
      for (int w = 0; w < 8; w++) begin
        class_present[c] = class_present[c] | way_holders[6*w + c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      class_first[c] = class_present[c];
      for (int lower = 0; lower < 6; lower++) begin
        if (lower < c) begin
          class_first[c] = class_first[c] & ~class_present[lower];
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      candidate[w] = |(way_holders[6*w +: 6] & class_first);
    end
  end

  assign candidate_after = candidate & rr_mask;
  assign victim = |candidate_after ? lowest_one(candidate_after) : lowest_one(candidate);
  assign victim_has_holders = ~class_present[0];

  // HIT
  logic        any_hit;
  logic [63:0] hit_entry;
  logic [63:0] victim_entry;
  logic [3:0]  hit_free;
  logic        hit_has_holders;
  logic        hit_listed;
  logic        hit_full;
  logic        set_lost;
  logic        all_poisoned;
  logic [63:0] add_word;

  assign any_hit = |way_hit;
  assign set_lost = |way_lost;
  assign all_poisoned = &way_poisoned;

  always_comb begin
    hit_entry = '0;
    victim_entry = '0;
    hit_free = '0;
    hit_has_holders = 1'b0;
    hit_listed = 1'b0;
    for (int w = 0; w < 8; w++) begin
      hit_entry = hit_entry | (way_hit[w] ? way_entry[64*w +: 64] : 64'd0);
      victim_entry = victim_entry | (victim[w] ? way_entry[64*w +: 64] : 64'd0);
      hit_free = hit_free | (way_hit[w] ? way_free[4*w +: 4] : 4'd0);
      hit_has_holders = hit_has_holders | (way_hit[w] & ~way_holders[6*w]);
      hit_listed = hit_listed | (way_hit[w] & way_listed[w]);
    end
  end

  assign hit_full = ~|hit_free;

  always_comb begin
    add_word = '0;
    for (int k = 0; k < 4; k++) begin
      add_word = add_word | (hit_free[k] ? pointer_word[64*k +: 64] : 64'd0);
    end
    if (hit_full) begin
      add_word = overflow_word;
    end
  end

  // PENDING WRITES
  // Entries freed since the lookup drop out here; one freed later is handled by the PWT at allocation.
  logic [PWT_ENTRIES-1:0] pwt_live;
  logic                   pending;
  logic [4:0]             pending_index;

  assign pwt_live = pwt_match & pwt_valid;
  assign pending = |pwt_live | c_prev_alloc;

  always_comb begin
    pending_index = c_prev_index;
    if (!c_prev_alloc) begin
      pending_index = '0;
      for (int e = 0; e < PWT_ENTRIES; e++) begin
        if (pwt_live[e]) begin
          pending_index = 5'(e);
        end
      end
    end
  end

  // DECISION
  logic is_request;
  logic is_write;
  logic is_read;
  logic write_link;
  logic write_invalidate;
  logic write_grant;
  logic read_deny;
  logic read_hit;
  logic read_miss;
  logic read_add;
  logic recall;
  logic victim_taken;
  logic [7:0] poison_onehot;
  logic poison_target;

  assign is_request = m_valid & ~m_poison;
  assign is_write = is_request & ~m_type;
  assign is_read = is_request & m_type;

  assign write_link = is_write & pending;
  assign write_invalidate = is_write & ~pending & (any_hit ? hit_has_holders : set_lost);
  assign write_grant = is_write & ~pending & ~write_invalidate;

  assign read_deny = is_read & (~repl_en | c_self | pending | (~any_hit & all_poisoned));
  assign read_hit = is_read & ~read_deny & any_hit;
  assign read_miss = is_read & ~read_deny & ~any_hit;
  assign read_add = read_hit & ~hit_listed & ~(hit_full & hit_entry[55]);
  assign victim_taken = read_miss & ~any_invalid;
  assign recall = victim_taken & victim_has_holders;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      poison_onehot[w] = m_poison_way == 3'(w);
    end
  end

  assign poison_target = |(poison_onehot & way_poisoned);

  assign update_valid = m_poison ? m_valid & poison_target : (write_invalidate & any_hit) | read_add | read_miss;

  always_comb begin
    if (m_poison) begin
      update_way = poison_onehot;
    end else if (any_hit) begin
      update_way = way_hit;
    end else if (any_invalid) begin
      update_way = lowest_invalid;
    end else begin
      update_way = victim;
    end
  end

  always_comb begin
    if (m_poison || !m_type) begin
      update_entry = set_lost ? lost_word : 64'd0;
    end else if (!any_hit) begin
      update_entry = alloc_word ^ (set_lost ? lost_alloc_word : 64'd0);
    end else begin
      update_entry = hit_entry ^ add_word;
    end
  end

  // INJECTION
  // The stored word is registered with the error already in it, so the write data register, half a cycle
  // after U and up to 150 um away, sees only the merge mux. The late inject select picks between two words.
  logic [63:0] inject_flip;
  logic        inject_next;
  logic [63:0] store_entry;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      inject_flip[b] = (inject_bit_a == 6'(b)) | (inject_double & (inject_bit_b == 6'(b)));
    end
  end

  assign inject_next = inject_arm & update_valid & update_way[inject_way];
  assign store_entry = inject_next ? update_entry ^ inject_flip : update_entry;

  // ROUND ROBIN
  // The pointer moves in the U cycle from the registered victim, which is still before the next U stage.
  logic [7:0] victim_after;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      victim_after[w] = u_victim[7] | |(u_victim & 8'((9'd1 << w) - 9'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_mask <= '1;
    end else if (u_fire && u_victim_taken) begin
      rr_mask <= victim_after;
    end
  end

  // U REGISTER
  logic u_clock;

  rdir_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | u_load),
    .test_enable (scan_en),
    .gated_clk   (u_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      u_valid <= 1'b0;
    end else if (!phase) begin
      u_valid <= m_valid;
    end
  end

  always_ff @(posedge u_clock) begin
    if (rst) begin
      u_update_way <= '0;
    end else begin
      u_update_way <= update_valid ? update_way : 8'd0;
    end
  end

  always_ff @(posedge u_clock) begin
    u_poison <= m_poison;
    u_line <= m_line;
    u_source <= m_source;
    u_fill_tag <= m_fill_tag;
    u_req_id <= m_req_id;
    u_update_entry <= update_entry;
    u_store_entry <= store_entry;
    u_inject <= inject_next;
    u_invalidate <= write_invalidate | recall;
    u_reply <= is_read;
    u_reply_grant <= ~read_deny;
    u_home <= write_grant | read_hit | read_miss;
    u_home_send <= is_read;
    u_alloc <= write_link | write_invalidate | recall;
    u_recall <= recall;
    u_alloc_linked <= write_link;
    u_alloc_pred <= pending_index;
    u_pointer_valid <= any_hit ? hit_entry[30:27] : victim_entry[30:27];
    u_pointers <= any_hit ? hit_entry[54:31] : victim_entry[54:31];
    u_broadcast <= any_hit ? hit_entry[55] : (victim_entry[55] | ~m_type);
    u_victim_tag <= victim_entry[24:0];
    u_victim_taken <= victim_taken;
    u_victim <= victim;
    u_single <= way_single;
    u_double <= way_double;
  end

  // U CYCLE OUTPUTS
  logic [63:0] invalidate_mask;

  rdir_mcast mcast (
    .slice_id      (slice_id),
    .pointer_valid (u_pointer_valid),
    .pointers      (u_pointers),
    .broadcast     (u_broadcast),
    .mask          (invalidate_mask)
  );

  assign fwd_release = u_fire & ~u_poison;
  assign home_release = u_fire & ~u_poison;
  assign pwt_release = u_fire & ~u_poison;

  assign fwd_push[0] = u_fire & ~u_poison & u_invalidate;
  assign fwd_push[1] = u_fire & ~u_poison & u_reply;

  always_comb begin
    fwd_flit0 = '0;
    fwd_flit0[1:0] = CLASS_FWD;
    fwd_flit0[3:2] = TYPE_INVALIDATE;
    fwd_flit0[9:4] = slice_id;
    fwd_flit0[55:16] = u_target_line;
    fwd_flit0[60:56] = pwt_alloc_index;
  end

  assign fwd_mask0 = invalidate_mask;

  always_comb begin
    fwd_flit1 = '0;
    fwd_flit1[1:0] = CLASS_FWD;
    fwd_flit1[3:2] = u_reply_grant ? TYPE_GRANT : TYPE_DENY;
    fwd_flit1[9:4] = slice_id;
    fwd_flit1[15:10] = u_source;
    fwd_flit1[55:16] = u_line;
    fwd_flit1[68:61] = u_fill_tag;
  end

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      fwd_mask1[s] = u_source == 6'(s);
    end
  end

  assign home_push = u_fire & ~u_poison & u_home;

  always_comb begin
    home_cmd = '0;
    home_cmd[2:0] = u_home_send ? OP_REPLICA_SEND : OP_WRITE_GRANT;
    home_cmd[42:3] = u_line;
    home_cmd[48:43] = u_source;
    if (u_home_send) begin
      home_cmd[56:49] = u_fill_tag;
    end else begin
      home_cmd[69:57] = u_req_id;
    end
  end

  assign pwt_alloc = u_fire & ~u_poison & u_alloc;
  assign pwt_alloc_recall = u_recall;
  assign pwt_alloc_line = u_target_line;
  assign pwt_alloc_mask = u_alloc_linked ? 64'd0 : invalidate_mask;
  assign pwt_alloc_slice = u_recall ? 6'd0 : u_source;
  assign pwt_alloc_req_id = u_recall ? 13'd0 : u_req_id;
  assign pwt_alloc_linked = u_alloc_linked;
  assign pwt_alloc_pred = u_alloc_pred;

  assign inject_done = u_fire & u_inject;
  assign poison_done = u_fire & u_poison;

  // ERROR EVENTS
  // A double error is logged ahead of a single one, and the lowest way ahead of higher ones.
  logic [7:0] log_ways;
  logic [7:0] log_first;

  always_comb begin
    ecc_single_count = '0;
    ecc_double_count = '0;
    if (u_fire) begin
      for (int w = 0; w < 8; w++) begin
        ecc_single_count = ecc_single_count + 4'(u_single[w]);
        ecc_double_count = ecc_double_count + 4'(u_double[w]);
      end
    end
  end

  assign log_ways = |u_double ? u_double : u_single;
  assign log_first = lowest_one(log_ways);
  assign ecc_log_valid = u_fire & |log_ways;
  assign ecc_log_set = u_line[14:6];
  assign ecc_log_double = |u_double;

  always_comb begin
    ecc_log_way = '0;
    for (int w = 0; w < 8; w++) begin
      if (log_first[w]) begin
        ecc_log_way = 3'(w);
      end
    end
  end

endmodule
