// Datapath beside one pair of directory macros (ways 2p and 2p+1 of both banks).
module rdir_way_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase,             // 1: read slot at this falling edge, 0: write slot

  // macro sweep
  input  logic         sweep_active,
  input  logic [7:0]   sweep_addr,

  // issue register
  input  logic         read_valid,
  input  logic [8:0]   read_set,

  // A stage
  input  logic         a_load,
  input  logic         bypass_write,      // same set as the request two slots ahead

  // C stage
  input  logic         c_load,
  input  logic         bypass_update,     // same set as the request one slot ahead
  input  logic [24:0]  request_tag,
  input  logic [5:0]   request_source,

  // U register
  input  logic         u_load,            // the U register loads at the end of this cycle
  input  logic         u_valid,
  input  logic [8:0]   u_set,
  input  logic [1:0]   own_update,        // this pair's ways written with the update
  input  logic [63:0]  update_entry,      // as meant, for the bypasses
  input  logic [63:0]  store_entry,       // as stored, with any injected error

  // resolved entries to the U stage
  output logic [127:0] entry,
  output logic [1:0]   hit,
  output logic [1:0]   valid,
  output logic [1:0]   poisoned,
  output logic [1:0]   lost,              // poisoned, or bit 56 (holders lost in this set) set
  output logic [1:0]   single_error,
  output logic [1:0]   double_error,
  output logic [1:0]   listed,
  output logic [7:0]   free_pointer,      // per way, one-hot lowest free pointer, 0 when full
  output logic [11:0]  holders            // per way, one-hot 0..4 holders or overflow, 0 unless valid
);

  localparam logic [1:0] STATE_VALID = 2'd1;

  logic [63:0] poison_entry;

  rdir_ecc_enc poison_encoder (
    .data     (57'(1) << 26),
    .codeword (poison_entry)
  );

  // MACRO INPUT REGISTERS
  // Every macro input comes straight from a falling-edge register, which gives the macro's hold half a cycle.
  logic [7:0]   macro_addr;
  logic         macro_we;
  logic [1:0]   macro_ce;
  logic [127:0] macro_wd;
  logic         write_pending;
  logic [1:0][127:0] bank_read;

  always_ff @(negedge clk) begin
    if (rst) begin
      macro_we <= 1'b0;
      macro_ce <= 2'b00;
    end else if (sweep_active) begin
      macro_addr <= sweep_addr;
      macro_we <= 1'b1;
      macro_ce <= 2'b11;
    end else if (phase) begin
      macro_addr <= read_set[8:1];
      macro_we <= 1'b0;
      macro_ce[0] <= read_valid & ~read_set[0];
      macro_ce[1] <= read_valid & read_set[0];
    end else begin
      macro_addr <= u_set[8:1];
      macro_we <= write_pending;
      macro_ce[0] <= write_pending & ~u_set[0];
      macro_ce[1] <= write_pending & u_set[0];
    end
  end

  // WRITE DATA
  // The write data is taken half a cycle after the U register loads, while the C register still holds
  // the same request, so no second copy of the resolved entries is kept for the write slot.
  logic         write_clock;
  logic [127:0] merged;
  logic         write_needed;

  rdir_clock_gate write_gate (
    .clk         (clk),
    .enable      (rst | sweep_active | u_load),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  assign merged[63:0] = own_update[0] ? store_entry : entry[63:0];
  assign merged[127:64] = own_update[1] ? store_entry : entry[127:64];
  assign write_needed = u_valid & (|own_update | |single_error | |double_error);

  // The sweep writes 0 from this register. Reset clears the C entries and the U update ways, so the merge
  // gives 0 until the first request, and the register needs no clear on its half-cycle path.
  always_ff @(negedge write_clock) begin
    macro_wd <= merged;
  end

  always_ff @(negedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (phase) begin
      write_pending <= write_needed;
    end
  end

  // MACROS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    rdir_sram_dir sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce_in   (macro_ce[b]),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wd),
      .rd_out  (bank_read[b])
    );
  end

  // A STAGE
  // The request two slots ahead has not written yet; its word is taken from the write register, and its
  // updated entry from the U register, which carries it without an injected error.
  logic         a_clock;
  logic [127:0] array_word;
  logic [127:0] a_word_next;
  logic [1:0][5:0] read_syndrome;
  logic [1:0]   read_parity;
  logic [127:0] a_word;
  logic [1:0][5:0] a_syndrome;
  logic [1:0]   a_parity;

  rdir_clock_gate a_gate (
    .clk         (clk),
    .enable      (rst | a_load),
    .test_enable (scan_en),
    .gated_clk   (a_clock)
  );

  assign array_word = read_set[0] ? bank_read[1] : bank_read[0];

  for (genvar h = 0; h < 2; h++) begin : g_a_half
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] recomputed;
    /* verilator lint_on UNUSEDSIGNAL */

    rdir_ecc_enc check_encoder (
      .data     (array_word[64*h +: 57]),
      .codeword (recomputed)
    );

    assign read_syndrome[h] = recomputed[62:57] ^ array_word[64*h + 57 +: 6];
    assign read_parity[h] = recomputed[63] ^ array_word[64*h + 63] ^ ^read_syndrome[h];

    always_comb begin
      if (!bypass_write) begin
        a_word_next[64*h +: 64] = array_word[64*h +: 64];
      end else if (own_update[h]) begin
        a_word_next[64*h +: 64] = update_entry;
      end else begin
        a_word_next[64*h +: 64] = macro_wd[64*h +: 64];
      end
    end

    always_ff @(posedge a_clock) begin
      a_word[64*h +: 64] <= a_word_next[64*h +: 64];
      a_syndrome[h] <= bypass_write ? 6'd0 : read_syndrome[h];
      a_parity[h] <= ~bypass_write & read_parity[h];
    end
  end

  // C STAGE
  // The request one slot ahead is in U, so its resolved entries are still in the C register.
  logic         c_clock;
  logic [1:0]   corrected_single;
  logic [1:0]   corrected_double;
  logic [127:0] c_entry;
  logic [1:0]   c_single;
  logic [1:0]   c_double;

  rdir_clock_gate c_gate (
    .clk         (clk),
    .enable      (rst | c_load),
    .test_enable (scan_en),
    .gated_clk   (c_clock)
  );

  for (genvar h = 0; h < 2; h++) begin : g_c_half
    logic [63:0] fixed;
    logic [63:0] resolved;
    logic [1:0]  state;
    logic [3:0]  pointer_valid;
    logic        overflow;
    logic [3:0]  pointer_match;
    logic [2:0]  holder_count;
    logic        is_valid;

    rdir_ecc_dec corrector (
      .stored_word    (a_word[64*h +: 64]),
      .syndrome       (a_syndrome[h]),
      .parity         (a_parity[h]),
      .corrected_word (fixed),
      .single_error   (corrected_single[h]),
      .double_error   (corrected_double[h])
    );

    always_comb begin
      if (!bypass_update) begin
        resolved = corrected_double[h] ? poison_entry : fixed;
      end else if (own_update[h]) begin
        resolved = update_entry;
      end else begin
        resolved = entry[64*h +: 64];
      end
    end

    // entry fields
    assign state = resolved[26:25];
    assign pointer_valid = resolved[30:27];
    assign overflow = resolved[55];
    assign is_valid = state == STATE_VALID;

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        pointer_match[k] = pointer_valid[k] & (resolved[31 + 6*k +: 6] == request_source);
      end
    end

    assign holder_count = 3'(pointer_valid[0]) + 3'(pointer_valid[1]) + 3'(pointer_valid[2]) + 3'(pointer_valid[3]);

    always_ff @(posedge c_clock) begin
      if (rst) begin
        c_entry[64*h +: 64] <= '0;
      end else begin
        c_entry[64*h +: 64] <= resolved;
      end
      c_single[h] <= ~bypass_update & corrected_single[h];
      c_double[h] <= ~bypass_update & corrected_double[h];
      hit[h] <= is_valid & (resolved[24:0] == request_tag);
      valid[h] <= is_valid;
      poisoned[h] <= state[1];
      lost[h] <= state[1] | resolved[56];
      listed[h] <= |pointer_match;
      free_pointer[4*h +: 4] <= ~pointer_valid & {&pointer_valid[2:0], &pointer_valid[1:0], pointer_valid[0], 1'b1};
      for (int c = 0; c < 5; c++) begin
        holders[6*h + c] <= is_valid & ~overflow & (holder_count == 3'(c));
      end
      holders[6*h + 5] <= is_valid & overflow;
    end
  end

  assign entry = c_entry;
  assign single_error = c_single;
  assign double_error = c_double;

endmodule
