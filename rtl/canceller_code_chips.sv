// ------------------------------------------------------------------
// canceller_code_chips.sv: early, prompt and late chips from the code memory
// ------------------------------------------------------------------
module canceller_code_chips (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] length_less_one,
  input  logic        sample,
  input  logic [13:0] chip_now,
  input  logic [23:0] fraction_now,
  input  logic        jump,
  input  logic [13:0] chip,
  input  logic [23:0] fraction,
  input  logic        invalidate,
  input  logic        jump_arm,
  input  logic        jump_wanted,
  input  logic [13:0] jump_chip,
  input  logic [23:0] jump_fraction,
  input  logic        code_write,
  input  logic [8:0]  code_address,
  input  logic [31:0] code_data,
  output logic        memory_enable,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic [31:0] memory_read_data,
  output logic        early_chip,
  output logic        late_chip,
  output logic        prompt_chip,
  output logic        refreshed,
  output logic        jump_ready
);

  // ------------------------------------------------------------------
  // Late and early chip index of a code phase
  // ------------------------------------------------------------------
  // the late chip is the one half a chip behind the phase, the early chip
  // the one after it, both modulo the code length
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

  logic [13:0] sample_late;
  logic [13:0] sample_early;
  logic [13:0] resting_late;
  logic [13:0] resting_early;
  logic [13:0] target_late;

  assign sample_late = late_index(chip_now, fraction_now, length_less_one);
  assign sample_early = early_index(chip_now, fraction_now, length_less_one);
  assign resting_late = late_index(chip, fraction, length_less_one);
  assign resting_early = early_index(chip, fraction, length_less_one);
  assign target_late = late_index(jump_chip, jump_fraction, length_less_one);

  // ------------------------------------------------------------------
  // Access choice: bus write, sample miss, jump prefetch, refresh
  // ------------------------------------------------------------------
  // the early chip of a jump sample comes through the cache like any other,
  // so only its late chip, which has no sample before it, is fetched ahead
  localparam logic [1:0] ACCESS_NONE = 2'd0;
  localparam logic [1:0] ACCESS_SAMPLE = 2'd1;
  localparam logic [1:0] ACCESS_LATE = 2'd2;
  localparam logic [1:0] ACCESS_WORD = 2'd3;

  logic [8:0]  cache_address;
  logic [13:0] previous_late;
  logic [1:0]  refresh_left;
  logic        jump_needed;
  logic        jump_refetch;
  logic        miss;
  logic        advance;
  logic [1:0]  access;
  logic        jump_access;
  logic        refresh_access;
  logic [8:0]  access_address;
  logic [4:0]  access_bit;

  assign jump_refetch = jump_arm | ((invalidate | code_write) & jump_wanted);
  assign miss = sample & (sample_early[13:5] != cache_address);
  assign advance = ~jump & (sample_late != previous_late);

  // samples never meet a bus write, because code writes are refused while
  // the channel runs
  always_comb begin
    access = ACCESS_NONE;
    jump_access = 1'b0;
    refresh_access = 1'b0;
    access_address = sample_early[13:5];
    access_bit = target_late[4:0];
    if (code_write) begin
      access = ACCESS_NONE;
    end
    else if (miss) begin
      access = ACCESS_SAMPLE;
    end
    else if (jump_needed) begin
      access = ACCESS_LATE;
      jump_access = 1'b1;
      access_address = target_late[13:5];
    end
    else if (!sample && refresh_left == 2'd2) begin
      access = ACCESS_LATE;
      refresh_access = 1'b1;
      access_address = resting_late[13:5];
      access_bit = resting_late[4:0];
    end
    else if (!sample && refresh_left == 2'd1) begin
      access = ACCESS_WORD;
      refresh_access = 1'b1;
      access_address = resting_early[13:5];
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
      memory_enable <= code_write | (access != ACCESS_NONE);
      memory_write <= code_write;
      memory_address <= code_write ? code_address : access_address;
    end
  end

  always_ff @(posedge clk) begin
    if (code_write) begin
      memory_write_data <= code_data;
    end
  end

  // ------------------------------------------------------------------
  // Issue-side state
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cache_address <= '0;
      previous_late <= '0;
      refresh_left <= 2'd2;
      jump_needed <= 1'b0;
    end
    else begin
      if (sample) begin
        previous_late <= sample_late;
      end
      else if (refresh_access && access == ACCESS_LATE) begin
        previous_late <= resting_late;
      end

      if (access == ACCESS_SAMPLE || access == ACCESS_WORD) begin
        cache_address <= access_address;
      end

      if (invalidate || code_write) begin
        refresh_left <= 2'd2;
      end
      else if (refresh_access) begin
        refresh_left <= refresh_left - 2'd1;
      end

      if (jump_refetch) begin
        jump_needed <= 1'b1;
      end
      else if (jump_access) begin
        jump_needed <= 1'b0;
      end
    end
  end

  assign refreshed = (refresh_left == 2'd0);

  // ------------------------------------------------------------------
  // Access and sample pipelines to the read data
  // ------------------------------------------------------------------
  logic [1:0]  access_1;
  logic [1:0]  access_2;
  logic [1:0]  access_3;
  logic        jump_access_1;
  logic        jump_access_2;
  logic        jump_access_3;
  logic [4:0]  access_bit_1;
  logic [4:0]  access_bit_2;
  logic [4:0]  access_bit_3;
  logic        sample_1;
  logic        sample_2;
  logic        sample_3;
  logic [4:0]  early_bit_1;
  logic [4:0]  early_bit_2;
  logic [4:0]  early_bit_3;
  logic        jump_1;
  logic        jump_2;
  logic        jump_3;
  logic        advance_1;
  logic        advance_2;
  logic        advance_3;
  logic        select_1;
  logic        select_2;
  logic        select_3;
  logic [31:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_1 <= ACCESS_NONE;
      access_2 <= ACCESS_NONE;
      access_3 <= ACCESS_NONE;
      jump_access_1 <= 1'b0;
      jump_access_2 <= 1'b0;
      jump_access_3 <= 1'b0;
      sample_1 <= 1'b0;
      sample_2 <= 1'b0;
      sample_3 <= 1'b0;
    end
    else begin
      access_1 <= access;
      access_2 <= access_1;
      access_3 <= access_2;
      jump_access_1 <= jump_access;
      jump_access_2 <= jump_access_1;
      jump_access_3 <= jump_access_2;
      sample_1 <= sample;
      sample_2 <= sample_1;
      sample_3 <= sample_2;
    end
  end

  always_ff @(posedge clk) begin
    access_bit_1 <= access_bit;
    access_bit_2 <= access_bit_1;
    access_bit_3 <= access_bit_2;
    early_bit_1 <= sample_early[4:0];
    early_bit_2 <= early_bit_1;
    early_bit_3 <= early_bit_2;
    jump_1 <= jump;
    jump_2 <= jump_1;
    jump_3 <= jump_2;
    advance_1 <= advance;
    advance_2 <= advance_1;
    advance_3 <= advance_2;
    select_1 <= fraction_now[23];
    select_2 <= select_1;
    select_3 <= select_2;
  end

  always_ff @(posedge clk) begin
    if (access_2 != ACCESS_NONE) begin
      read_word <= memory_read_data;
    end
  end

  // ------------------------------------------------------------------
  // Chip selection
  // ------------------------------------------------------------------
  logic [31:0] cache_word;
  logic        jump_late;
  logic        early_history;
  logic        late_history;
  logic [31:0] sample_word;
  logic        early_now;
  logic        late_now;
  logic        access_chip;

  assign sample_word = (access_3 == ACCESS_SAMPLE) ? read_word : cache_word;
  assign early_now = sample_word[early_bit_3];
  assign late_now = jump_3 ? jump_late : (advance_3 ? early_history : late_history);
  assign access_chip = read_word[access_bit_3];

  always_ff @(posedge clk) begin
    if (access_3 == ACCESS_SAMPLE || access_3 == ACCESS_WORD) begin
      cache_word <= read_word;
    end
    if (jump_access_3) begin
      jump_late <= access_chip;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_3) begin
      early_history <= early_now;
      late_history <= late_now;
    end
    else if (access_3 == ACCESS_LATE && !jump_access_3) begin
      late_history <= access_chip;
    end
  end

  always_ff @(posedge clk) begin
    early_chip <= early_now;
    late_chip <= late_now;
    prompt_chip <= select_3 ? late_now : early_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_ready <= 1'b0;
    end
    else if (jump_refetch) begin
      jump_ready <= 1'b0;
    end
    else if (jump_access_3 && !jump_needed) begin
      jump_ready <= 1'b1;
    end
  end

endmodule
