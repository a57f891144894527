// ------------------------------------------------------------------
// canceller_code_chips.sv: code memory port, chips and replica store
// ------------------------------------------------------------------
module canceller_code_chips (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [13:0] length,
  input  logic        sample,
  input  logic [13:0] chip_now,
  input  logic [23:0] fraction_now,
  input  logic        advance,
  input  logic        jump,
  input  logic        force_fetch,
  input  logic        invalidate,
  input  logic        jump_arm,
  input  logic        jump_wanted,
  input  logic [13:0] jump_chip,
  input  logic [23:0] jump_fraction,
  input  logic        code_write,
  input  logic [8:0]  code_address,
  input  logic [31:0] code_data,
  input  logic        stream,
  input  logic        replay_read,
  input  logic [6:0]  replay_index,
  input  logic        valid_3,
  input  logic        sample_3,
  input  logic        half_start_3,
  input  logic        first_3,
  input  logic        replay_3,
  input  logic        store_enable,
  input  logic        on_3,
  input  logic        sign_3,
  input  logic [7:0]  phase_3,
  output logic        memory_enable,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic [31:0] memory_read_data,
  output logic        early_3,
  output logic        late_3,
  output logic        prompt_3,
  output logic        replica_on_3,
  output logic        replica_neg_3,
  output logic [7:0]  replica_phase_3,
  output logic        jump_ready
);

  // the replica store takes words 448 to 490, so the code has at most
  // 448 words
  localparam logic [8:0] STORE_BASE = 9'd448;

  // ------------------------------------------------------------------
  // Late and early chip index of a code phase
  // ------------------------------------------------------------------
  logic [13:0] length_less_one;

  assign length_less_one = length - 14'd1;

  function automatic logic [13:0] late_index(input logic [13:0] index, input logic [23:0] part,
                                             input logic [13:0] last);
    if (part[23]) begin
      late_index = index;
    end
    else if (index == 14'd0) begin
      late_index = last;
    end
    else begin
      late_index = index - 14'd1;
    end
  endfunction

  function automatic logic [13:0] early_index(input logic [13:0] index, input logic [23:0] part,
                                              input logic [13:0] last);
    if (!part[23]) begin
      early_index = index;
    end
    else if (index >= last) begin
      early_index = 14'd0;
    end
    else begin
      early_index = index + 14'd1;
    end
  endfunction

  logic [13:0] sample_early;
  logic [13:0] target_late;
  logic [13:0] target_early;

  assign sample_early = early_index(chip_now, fraction_now, length_less_one);
  assign target_late = late_index(jump_chip, jump_fraction, length_less_one);
  assign target_early = early_index(jump_chip, jump_fraction, length_less_one);

  // ------------------------------------------------------------------
  // Replica store position, counted at cycle 3
  // ------------------------------------------------------------------
  // Word m of the store holds the entries of samples 3m to 3m + 2 of a
  // half-block, and the half-block ends with word 42 after two entries. An
  // entry holds the replica switch, its sign and the carrier index.
  logic [9:0] entry;
  logic [1:0] slot;
  logic [5:0] word;
  logic [1:0] slot_now;
  logic [5:0] word_now;
  logic       word_end;
  logic       completing;
  logic       store_pending;

  assign entry = {on_3, sign_3 ^ prompt_3, phase_3};
  assign slot_now = half_start_3 ? 2'd0 : slot;
  assign word_now = half_start_3 ? 6'd0 : word;
  assign word_end = (slot_now == 2'd2) | ((word_now == 6'd42) & (slot_now == 2'd1));
  assign completing = valid_3 & first_3 & store_enable & word_end;

  // re-read position n takes word n / 3, here as (171 n) / 512, which is
  // exact for n below 128
  logic [14:0] replay_scaled;
  logic [5:0]  replay_word;
  logic        replay_first;

  assign replay_scaled = 15'(replay_index) * 15'd171;
  assign replay_word = replay_scaled[14:9];
  assign replay_first = (7'(replay_word) * 7'd3 == replay_index);

  // ------------------------------------------------------------------
  // Access choice: bus write, sample miss, store, jump prefetch
  // ------------------------------------------------------------------
  // A sample reads the word of its early chip when the early chip enters a
  // new word, and at every forced fetch. Store reads and prefetches land in
  // the same word register, so prefetches wait for the inverse slot and
  // the first sample of every first read fetches its word again. Every
  // code word holds at least two chips and the rate is below one chip, so
  // at most two sample misses fall into any three cycles, which leaves
  // every store word a free cycle among the three after it is complete.
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_JUMP_LATE = 2'd1;
  localparam logic [1:0] KIND_JUMP_EARLY = 2'd2;

  logic       after_jump;
  logic       jump_late_pending;
  logic       jump_early_pending;
  logic       jump_refetch;
  logic       miss;
  logic       access_read;
  logic       access_write;
  logic [1:0] kind;
  logic [5:0] store_word;
  logic [8:0] access_address;

  assign jump_refetch = jump_arm | (invalidate & jump_wanted);
  assign store_word = completing ? word_now : word - 6'd1;
  assign miss = sample & ~jump
              & (force_fetch | after_jump | (advance & (sample_early[4:0] == 5'd0)));

  always_comb begin
    access_read = 1'b0;
    access_write = 1'b0;
    kind = KIND_NONE;
    access_address = sample_early[13:5];
    if (code_write) begin
      access_write = 1'b1;
      access_address = code_address;
    end
    else if (miss) begin
      access_read = 1'b1;
    end
    else if (replay_read && replay_first) begin
      access_read = 1'b1;
      access_address = STORE_BASE + 9'(replay_word);
    end
    else if (completing || store_pending) begin
      access_write = 1'b1;
      access_address = STORE_BASE + 9'(store_word);
    end
    else if (!stream && jump_late_pending) begin
      access_read = 1'b1;
      kind = KIND_JUMP_LATE;
      access_address = target_late[13:5];
    end
    else if (!stream && jump_early_pending) begin
      access_read = 1'b1;
      kind = KIND_JUMP_EARLY;
      access_address = target_early[13:5];
    end
  end

  // ------------------------------------------------------------------
  // Memory port registers
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
    end
    else begin
      memory_enable <= access_read | access_write;
      memory_write <= access_write;
      memory_address <= access_address;
    end
  end

  logic [19:0] builder;
  logic        write_data_clock;

  register_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (code_write | completing),
    .test_enable (scan_en),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    if (code_write) begin
      memory_write_data <= code_data;
    end
    else begin
      memory_write_data <= {2'd0, (slot_now == 2'd2) ? entry : 10'd0,
                            (slot_now == 2'd2) ? builder[19:10] : entry, builder[9:0]};
    end
  end

  // ------------------------------------------------------------------
  // Pending accesses
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_late_pending <= 1'b0;
      jump_early_pending <= 1'b0;
      after_jump <= 1'b0;
      store_pending <= 1'b0;
    end
    else begin
      if (jump_refetch) begin
        jump_late_pending <= 1'b1;
        jump_early_pending <= 1'b1;
      end
      else begin
        if (kind == KIND_JUMP_LATE) begin
          jump_late_pending <= 1'b0;
        end
        if (kind == KIND_JUMP_EARLY) begin
          jump_early_pending <= 1'b0;
        end
      end

      if (sample) begin
        after_jump <= jump;
      end

      store_pending <= (completing | store_pending) & ~access_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      word <= '0;
    end
    else if (valid_3) begin
      slot <= word_end ? 2'd0 : slot_now + 2'd1;
      word <= word_end ? word_now + 6'd1 : word_now;
    end
  end

  // entries of the first two slots wait here for the third
  logic builder_clock;

  register_clock_gate u_builder_gate (
    .clk         (clk),
    .enable      (valid_3 & first_3 & ((slot_now == 2'd0) | (slot_now == 2'd1))),
    .test_enable (scan_en),
    .gated_clock (builder_clock)
  );

  always_ff @(posedge builder_clock) begin
    if (slot_now == 2'd0) begin
      builder[9:0] <= entry;
    end
    else begin
      builder[19:10] <= entry;
    end
  end

  // ------------------------------------------------------------------
  // Access and sample pipelines to the read data
  // ------------------------------------------------------------------
  logic       read_1;
  logic       read_2;
  logic [1:0] kind_1;
  logic [1:0] kind_2;
  logic [1:0] kind_3;
  logic       jump_1;
  logic       jump_2;
  logic       jump_3;
  logic       advance_1;
  logic       advance_2;
  logic       advance_3;
  logic       select_1;
  logic       select_2;
  logic       select_3;
  logic [4:0] early_bit_1;
  logic [4:0] early_bit_2;
  logic [4:0] early_bit_3;
  logic [31:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      kind_1 <= KIND_NONE;
      kind_2 <= KIND_NONE;
      kind_3 <= KIND_NONE;
    end
    else begin
      read_1 <= access_read;
      read_2 <= read_1;
      kind_1 <= kind;
      kind_2 <= kind_1;
      kind_3 <= kind_2;
    end
  end

  always_ff @(posedge clk) begin
    jump_1 <= jump;
    jump_2 <= jump_1;
    jump_3 <= jump_2;
    advance_1 <= advance;
    advance_2 <= advance_1;
    advance_3 <= advance_2;
    select_1 <= fraction_now[23];
    select_2 <= select_1;
    select_3 <= select_2;
    early_bit_1 <= sample_early[4:0];
    early_bit_2 <= early_bit_1;
    early_bit_3 <= early_bit_2;
  end

  logic read_word_clock;

  register_clock_gate u_read_word_gate (
    .clk         (clk),
    .enable      (read_2),
    .test_enable (scan_en),
    .gated_clock (read_word_clock)
  );

  always_ff @(posedge read_word_clock) begin
    read_word <= memory_read_data;
  end

  // ------------------------------------------------------------------
  // Chips and store entries at cycle 3
  // ------------------------------------------------------------------
  logic       early_history;
  logic       late_history;
  logic       jump_late;
  logic       jump_early;
  logic [9:0] stored;

  assign early_3 = jump_3 ? jump_early : read_word[early_bit_3];
  assign late_3 = jump_3 ? jump_late : (advance_3 ? early_history : late_history);
  assign prompt_3 = select_3 ? late_3 : early_3;

  assign stored = read_word[10 * slot_now +: 10];
  assign replica_on_3 = replay_3 ? stored[9] : on_3;
  assign replica_neg_3 = replay_3 ? stored[8] : entry[8];
  assign replica_phase_3 = replay_3 ? stored[7:0] : phase_3;

  // After a write of the code phase or the code, the histories are stale
  // until the late index first moves on. This is never seen: a start
  // resets the amplitude to zero, its period is not integrated, and the
  // late chip serves as prompt only from a half chip on, after the move.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_history <= 1'b0;
      late_history <= 1'b0;
    end
    else if (sample_3) begin
      early_history <= early_3;
      late_history <= late_3;
    end
  end

  always_ff @(posedge clk) begin
    if (kind_3 == KIND_JUMP_LATE) begin
      jump_late <= read_word[target_late[4:0]];
    end
    if (kind_3 == KIND_JUMP_EARLY) begin
      jump_early <= read_word[target_early[4:0]];
    end
  end

  assign jump_ready = ~jump_late_pending & ~jump_early_pending
                    & (kind_1 == KIND_NONE) & (kind_2 == KIND_NONE) & (kind_3 == KIND_NONE);

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  property store_written_in_time;
    @(posedge clk) disable iff (!rst_n)
      completing |-> !store_pending;
  endproperty

  property no_bus_write_while_storing;
    @(posedge clk) disable iff (!rst_n)
      code_write |-> !store_pending && !completing;
  endproperty

  assert property (store_written_in_time);
  assert property (no_bus_write_while_storing);

endmodule
