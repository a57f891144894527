// ------------------------------------------------------------------
// canceller_channel.sv: spread interferer canceller on the read stream
// ------------------------------------------------------------------
module canceller_channel
  import agraffe_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         seq_run,
  input  logic         seq_restart,
  input  logic [8:0]   seq_frame_cycle,
  input  logic [23:0]  seq_block,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic [7:0]   in_index,
  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic [7:0]   out_index,
  output logic         report_valid,
  output logic [127:0] report_data,
  input  logic         reg_write,
  input  logic         reg_read,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_error
);

  // ------------------------------------------------------------------
  // Read type and sample count
  // ------------------------------------------------------------------
  // First reads are contiguous in sample count, across block boundaries
  // too, so the count of the next one is kept in a register rather than
  // derived from the block number. Like every count, it wraps at 2^20.
  logic        first_read;
  logic        replay;
  logic        half_start;
  logic [19:0] next_unread;
  logic [19:0] position;

  assign first_read = in_valid & in_index[7];
  assign replay = in_valid & ~in_index[7];
  assign half_start = first_read & (in_index[6:0] == 7'd0);
  assign position = next_unread + 20'(first_read);

  // This gate and the period gate also open under reset, because their
  // reset values are not zero and a simulator that starts with the reset
  // already low sees no reset edge.
  logic unread_clock;

  register_clock_gate u_unread_gate (
    .clk         (clk),
    .enable      (seq_restart | first_read | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (unread_clock)
  );

  // Past the restart only a first read opens the gate, so position is the
  // count plus one. Taking it shares the adder of the count compares.
  always_ff @(posedge unread_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_unread <= 20'd128;
    end
    else if (seq_restart) begin
      next_unread <= 20'd128;
    end
    else begin
      next_unread <= position;
    end
  end

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  logic        busy_after;
  logic        active_after;
  logic        active;
  logic        half_active;
  logic        start_hit;
  logic        stop_hit;
  logic        carrier_hit;
  logic        code_hit;
  logic        bits_hit;
  logic        code_now;
  logic        bit_value;
  logic signed [11:0] amplitude_i;
  logic signed [11:0] amplitude_q;
  logic [31:0] nco_phase;
  logic [31:0] nco_frequency;
  logic [13:0] nco_chip;
  logic [23:0] nco_fraction;
  logic        aided_mode;
  logic        dll_enable;
  logic        fll_enable;
  logic [13:0] length;
  logic [9:0]  hold;
  logic [16:0] reciprocal;
  logic [4:0]  dll_shift;
  logic [4:0]  fll_shift;
  logic [23:0] rate_base;
  logic [19:0] event_next;
  logic        start_armed;
  logic        stop_armed;
  logic [19:0] carrier_count;
  logic [23:0] carrier_frequency;
  logic [15:0] carrier_phase;
  logic        carrier_armed;
  logic [19:0] code_count;
  logic [23:0] code_rate;
  logic [25:0] code_phase;
  logic        code_armed;
  logic [19:0] bit_count;
  logic [15:0] bit_word;
  logic        bits_armed;
  logic        code_arm;
  logic        write_phase;
  logic        write_frequency;
  logic        write_chip;
  logic        write_fraction;
  logic        code_write;
  logic        invalidate;

  canceller_registers #(
    .CHANNEL (CHANNEL)
  ) u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .seq_restart       (seq_restart),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .first_read        (first_read),
    .next_unread       (next_unread),
    .busy_after        (busy_after),
    .active_after      (active_after),
    .active            (active),
    .half_active       (half_active),
    .start_hit         (start_hit),
    .stop_hit          (stop_hit),
    .carrier_hit       (carrier_hit),
    .code_hit          (code_hit),
    .bits_hit          (bits_hit),
    .code_applied      (code_now),
    .bit_value         (bit_value),
    .amplitude         ({amplitude_i, amplitude_q}),
    .nco_phase         (nco_phase),
    .nco_frequency     (nco_frequency),
    .nco_chip          (nco_chip),
    .nco_fraction      (nco_fraction),
    .aided_mode        (aided_mode),
    .dll_enable        (dll_enable),
    .fll_enable        (fll_enable),
    .length            (length),
    .hold              (hold),
    .reciprocal        (reciprocal),
    .dll_shift         (dll_shift),
    .fll_shift         (fll_shift),
    .rate_base         (rate_base),
    .event_next        (event_next),
    .start_armed       (start_armed),
    .stop_armed        (stop_armed),
    .carrier_count     (carrier_count),
    .carrier_frequency (carrier_frequency),
    .carrier_phase     (carrier_phase),
    .carrier_armed     (carrier_armed),
    .code_count        (code_count),
    .code_rate         (code_rate),
    .code_phase        (code_phase),
    .code_armed        (code_armed),
    .bit_count         (bit_count),
    .bit_word          (bit_word),
    .bits_armed        (bits_armed),
    .code_arm          (code_arm),
    .write_phase       (write_phase),
    .write_frequency   (write_frequency),
    .write_chip        (write_chip),
    .write_fraction    (write_fraction),
    .code_write        (code_write),
    .invalidate        (invalidate)
  );

  // ------------------------------------------------------------------
  // Armed counts, compared one sample ahead
  // ------------------------------------------------------------------
  // a first read always follows the sample before it in the previous
  // cycle, so its count is compared in that cycle and the match waits in
  // a register
  logic equal_event;
  logic equal_carrier;
  logic equal_code;
  logic equal_bits;

  always_ff @(posedge clk) begin
    equal_event <= (position == event_next);
    equal_carrier <= (position == carrier_count);
    equal_code <= (position == code_count);
    equal_bits <= (position == bit_count);
  end

  assign start_hit = first_read & equal_event & start_armed;
  assign stop_hit = first_read & equal_event & stop_armed;
  assign carrier_hit = first_read & equal_carrier & carrier_armed;
  assign code_hit = first_read & equal_code & code_armed;
  assign bits_hit = first_read & equal_bits & bits_armed;

  // ------------------------------------------------------------------
  // Events of the present sample
  // ------------------------------------------------------------------
  logic active_sample;
  logic carrier_now;
  logic bits_now;
  logic update_now;
  logic pending_valid;
  logic held_now;
  logic wrap_now;
  logic event_now;
  logic partial_now;
  logic half_active_next;

  assign active_sample = first_read & (active | start_hit) & ~stop_hit;
  assign carrier_now = active_sample & carrier_hit;
  assign code_now = active_sample & code_hit;
  assign bits_now = active_sample & bits_hit;

  // the update of a period end takes effect at the first sample of the
  // half-block that follows it, so that both reads of a half-block see
  // one amplitude
  assign update_now = active_sample & half_start & pending_valid & ~start_hit;

  assign active_after = first_read ? ((active | start_hit) & ~stop_hit) : active;
  assign half_active_next = half_start ? active_sample : (half_active | active_sample);

  // a half-block with active samples keeps the channel busy until its
  // re-read has ended, which is when the next first read begins
  assign busy_after = active_after | half_active_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half_active <= 1'b0;
    end
    else if (seq_restart) begin
      active <= 1'b0;
      half_active <= 1'b0;
    end
    else begin
      active <= active_after;
      half_active <= half_active_next;
    end
  end

  // ------------------------------------------------------------------
  // Carrier and code NCOs, stepped on first reads only
  // ------------------------------------------------------------------
  logic [7:0]  phase_index;
  logic [13:0] chip_now;
  logic [23:0] fraction_now;
  logic        advance;
  logic [23:0] pending_frequency;
  logic        rate_write;
  logic [23:0] rate_value;

  canceller_carrier_nco u_carrier_nco (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .step             (active_sample),
    .aid              (carrier_now),
    .aid_phase        (carrier_phase),
    .aid_frequency    ({carrier_frequency, 8'd0}),
    .update           (update_now),
    .update_frequency (pending_frequency),
    .write_phase      (write_phase),
    .write_frequency  (write_frequency),
    .write_data       (reg_wdata),
    .phase_index      (phase_index),
    .phase            (nco_phase),
    .frequency        (nco_frequency)
  );

  canceller_code_nco u_code_nco (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .length         (length),
    .hold           (hold),
    .step           (active_sample),
    .start          (start_hit),
    .start_rate     (rate_base),
    .aid            (code_now),
    .aid_chip       (code_phase[25:12]),
    .aid_fraction   ({code_phase[11:0], 12'd0}),
    .aid_rate       (code_rate),
    .rate_write     (rate_write),
    .rate_value     (rate_value),
    .write_chip     (write_chip),
    .write_fraction (write_fraction),
    .write_data     (reg_wdata),
    .chip_now       (chip_now),
    .fraction_now   (fraction_now),
    .advance        (advance),
    .held_now       (held_now),
    .wrap_now       (wrap_now),
    .event_now      (event_now),
    .partial_now    (partial_now),
    .chip           (nco_chip),
    .fraction       (nco_fraction)
  );

  // ------------------------------------------------------------------
  // Period state of the first read
  // ------------------------------------------------------------------
  logic        primed;
  logic        reached;
  logic        first_active;
  logic        latch;
  logic        decide_now;
  logic [15:0] queue;
  logic [15:0] queue_base;
  logic [15:0] queue_now;
  logic        take;

  assign first_active = active_sample;
  assign latch = first_active & wrap_now;
  assign decide_now = first_active & partial_now & primed;
  assign queue_base = start_hit ? 16'd1 : queue;
  assign queue_now = bits_now ? ((bit_word > 16'd1) ? bit_word : 16'd1) : queue_base;
  assign take = decide_now & aided_mode & (queue_now > 16'd1);

  logic period_clock;

  register_clock_gate u_period_gate (
    .clk         (clk),
    .enable      (seq_restart | first_active | start_hit | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (period_clock)
  );

  // the last branch is a start on the sample of a stop
  always_ff @(posedge period_clock or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      reached <= 1'b0;
      queue <= 16'd1;
    end
    else if (seq_restart) begin
      primed <= 1'b0;
      reached <= 1'b0;
      queue <= 16'd1;
    end
    else if (first_active) begin
      if (start_hit) begin
        primed <= 1'b0;
        reached <= 1'b0;
      end
      else if (wrap_now) begin
        primed <= 1'b1;
        reached <= 1'b0;
      end
      else if (event_now) begin
        reached <= 1'b1;
      end
      queue <= take ? (queue_now >> 1) : queue_now;
    end
    else begin
      queue <= 16'd1;
    end
  end

  // the period end and the bit decision wait for their sample to reach
  // the accumulators, five and six cycles later
  logic [2:0] end_delay;
  logic       end_process;
  logic [2:0] decide_delay;
  logic       restart_5;
  logic       period_end;
  logic       decide_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_delay <= '0;
      end_process <= 1'b0;
      decide_delay <= '0;
    end
    else if (seq_restart) begin
      end_delay <= '0;
      end_process <= 1'b0;
      decide_delay <= '0;
    end
    else begin
      if (latch) begin
        end_delay <= 3'd5;
        end_process <= primed & reached;
      end
      else if (end_delay != 3'd0) begin
        end_delay <= end_delay - 3'd1;
      end
      if (decide_now) begin
        decide_delay <= 3'd6;
      end
      else if (decide_delay != 3'd0) begin
        decide_delay <= decide_delay - 3'd1;
      end
    end
  end

  assign restart_5 = (end_delay == 3'd1);
  assign period_end = restart_5 & end_process;
  assign decide_6 = (decide_delay == 3'd1);

  // ------------------------------------------------------------------
  // Sample pipeline
  // ------------------------------------------------------------------
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        valid_5;
  logic [31:0] data_1;
  logic [31:0] data_2;
  logic [31:0] data_3;
  logic [31:0] data_4;
  logic [31:0] data_5;
  logic        first_1;
  logic        first_2;
  logic        first_3;
  logic        first_4;
  logic        accumulate_1;
  logic        accumulate_2;
  logic        accumulate_3;
  logic        accumulate_4;
  logic        accumulate_5;
  logic        on_1;
  logic        on_2;
  logic        on_3;
  logic        replay_1;
  logic        replay_2;
  logic        replay_3;
  logic [7:0]  phase_1;
  logic [7:0]  phase_2;
  logic [7:0]  phase_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
      first_4 <= 1'b0;
      accumulate_1 <= 1'b0;
      accumulate_2 <= 1'b0;
      accumulate_3 <= 1'b0;
      accumulate_4 <= 1'b0;
      accumulate_5 <= 1'b0;
      on_1 <= 1'b0;
      on_2 <= 1'b0;
      on_3 <= 1'b0;
      replay_1 <= 1'b0;
      replay_2 <= 1'b0;
      replay_3 <= 1'b0;
    end
    else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      first_1 <= first_read;
      first_2 <= first_1;
      first_3 <= first_2;
      first_4 <= first_3;
      accumulate_1 <= first_active;
      accumulate_2 <= accumulate_1;
      accumulate_3 <= accumulate_2;
      accumulate_4 <= accumulate_3;
      accumulate_5 <= accumulate_4;
      on_1 <= first_active & ~held_now;
      on_2 <= on_1;
      on_3 <= on_2;
      replay_1 <= replay & half_active;
      replay_2 <= replay_1;
      replay_3 <= replay_2;
    end
  end

  always_ff @(posedge clk) begin
    data_1 <= in_data;
    data_2 <= data_1;
    data_3 <= data_2;
    data_4 <= data_3;
    data_5 <= data_4;
    phase_1 <= phase_index;
    phase_2 <= phase_1;
    phase_3 <= phase_2;
  end

  // ------------------------------------------------------------------
  // Replica amplitude and bit of the amplitude's period
  // ------------------------------------------------------------------
  // The amplitude is used at cycle 4 and the sign at cycle 3, so an update
  // loads each one cycle before that stage of its sample, and the update
  // is taken from the pending values at cycle 3. A start clears both at
  // once, because the samples ahead of it carry no replica. The valid flag
  // marks an amplitude from an update. A half-block that is started part
  // way has words of the store that were never written, and its amplitude
  // stays zero until the next half-block.
  logic               half_start_3;
  logic               update_2;
  logic               update_3;
  logic signed [11:0] pending_amplitude_i;
  logic signed [11:0] pending_amplitude_q;
  logic               report_bit;
  logic               amplitude_bit;
  logic               amplitude_valid;

  // a sample after a gap and a first read after a re-read begin a
  // half-block
  assign half_start_3 = valid_3 & (~valid_4 | (first_3 & ~first_4));
  assign update_2 = first_2 & ~first_3 & accumulate_2 & pending_valid;
  assign update_3 = first_3 & ~first_4 & accumulate_3 & pending_valid;

  logic amplitude_clock;

  register_clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (seq_restart | start_hit | update_3),
    .test_enable (scan_en),
    .gated_clock (amplitude_clock)
  );

  always_ff @(posedge amplitude_clock or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_i <= '0;
      amplitude_q <= '0;
      amplitude_valid <= 1'b0;
    end
    else if (seq_restart || start_hit) begin
      amplitude_i <= '0;
      amplitude_q <= '0;
      amplitude_valid <= 1'b0;
    end
    else begin
      amplitude_i <= pending_amplitude_i;
      amplitude_q <= pending_amplitude_q;
      amplitude_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_bit <= 1'b0;
    end
    else if (seq_restart || start_hit) begin
      amplitude_bit <= 1'b0;
    end
    else if (update_2) begin
      amplitude_bit <= report_bit;
    end
  end

  // ------------------------------------------------------------------
  // Code memory, chips and replica store
  // ------------------------------------------------------------------
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic        early_3;
  logic        late_3;
  logic        prompt_3;
  logic        replica_on_3;
  logic        replica_neg_3;
  logic [7:0]  replica_phase_3;
  logic        jump_ready;

  canceller_code_chips u_code_chips (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .length            (length),
    .sample            (active_sample),
    .chip_now          (chip_now),
    .fraction_now      (fraction_now),
    .advance           (advance),
    .jump              (code_now),
    .force_fetch       (half_start | start_hit),
    .invalidate        (invalidate),
    .jump_arm          (code_arm),
    .jump_wanted       (code_armed),
    .jump_chip         (code_phase[25:12]),
    .jump_fraction     ({code_phase[11:0], 12'd0}),
    .code_write        (code_write),
    .code_address      (reg_address[8:0]),
    .code_data         (reg_wdata),
    .stream            (in_valid),
    .replay_read       (replay & half_active),
    .replay_index      (in_index[6:0]),
    .valid_3           (valid_3),
    .sample_3          (accumulate_3),
    .half_start_3      (half_start_3),
    .first_3           (first_3),
    .replay_3          (replay_3),
    .store_enable      (half_active),
    .on_3              (on_3),
    .sign_3            (bit_value ^ amplitude_bit),
    .phase_3           (phase_3),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data),
    .early_3           (early_3),
    .late_3            (late_3),
    .prompt_3          (prompt_3),
    .replica_on_3      (replica_on_3),
    .replica_neg_3     (replica_neg_3),
    .replica_phase_3   (replica_phase_3),
    .jump_ready        (jump_ready)
  );

  sram_1p_512x32 u_code_buffer (
    .clk          (clk),
    .enable       (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .read_data    (memory_read_data),
    .scan_en      (scan_en)
  );

  // ------------------------------------------------------------------
  // Carrier, mixer and replica multipliers
  // ------------------------------------------------------------------
  logic               on_4;
  logic               on_5;
  logic               neg_4;
  logic               neg_5;
  logic               prompt_4;
  logic               prompt_5;
  logic               early_4;
  logic               early_5;
  logic               late_4;
  logic               late_5;
  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic signed [12:0] mixed_i;
  logic signed [12:0] mixed_q;
  logic signed [12:0] rotated_i;
  logic signed [12:0] rotated_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      on_4 <= 1'b0;
      on_5 <= 1'b0;
    end
    else begin
      on_4 <= replica_on_3 & (amplitude_valid | ~replay_3);
      on_5 <= on_4;
    end
  end

  always_ff @(posedge clk) begin
    neg_4 <= replica_neg_3;
    neg_5 <= neg_4;
    prompt_4 <= prompt_3;
    prompt_5 <= prompt_4;
    early_4 <= early_3;
    early_5 <= early_4;
    late_4 <= late_3;
    late_5 <= late_4;
  end

  // the mixer takes the sample saturated to 12 bits, ample for the ADC's
  // 10 bits after a channel in front, and the subtraction takes it whole
  function automatic logic signed [11:0] limit(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      limit = 12'sd2047;
    end
    else if (value < -16'sd2048) begin
      limit = -12'sd2048;
    end
    else begin
      limit = value[11:0];
    end
  endfunction

  canceller_sine_table u_sine_table (
    .clk    (clk),
    .index  (replica_phase_3),
    .cosine (cosine),
    .sine   (sine)
  );

  // the mixer takes the carrier rounded down to 8 bits, which is ample for
  // the correlation, while the replica takes all 10
  canceller_complex_multiplier #(
    .CONJUGATE    (1'b1),
    .CARRIER_BITS (8)
  ) u_mixer (
    .clk      (clk),
    .value_i  (limit(data_4[31:16])),
    .value_q  (limit(data_4[15:0])),
    .cosine   (cosine[9:2]),
    .sine     (sine[9:2]),
    .result_i (mixed_i),
    .result_q (mixed_q)
  );

  canceller_complex_multiplier #(
    .CONJUGATE    (1'b0),
    .CARRIER_BITS (10)
  ) u_replica (
    .clk      (clk),
    .value_i  (amplitude_i),
    .value_q  (amplitude_q),
    .cosine   (cosine),
    .sine     (sine),
    .result_i (rotated_i),
    .result_q (rotated_q)
  );

  // ------------------------------------------------------------------
  // Despreader and loop filter, first reads only
  // ------------------------------------------------------------------
  logic signed [29:0] prompt_i;
  logic signed [29:0] prompt_q;
  logic signed [30:0] error;
  logic               have_previous;
  logic               period_flip;
  logic               reference_i;
  logic               reference_q;
  logic               take_bit;

  assign take_bit = queue_now[0];

  canceller_despreader u_despreader (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (accumulate_5),
    .restart     (restart_5),
    .mixed_i     (mixed_i),
    .mixed_q     (mixed_q),
    .prompt_chip (prompt_5),
    .early_chip  (early_5),
    .late_chip   (late_5),
    .error_gate  (on_5 & have_previous),
    .reference_i (reference_i ^ period_flip),
    .reference_q (reference_q ^ period_flip),
    .prompt_i    (prompt_i),
    .prompt_q    (prompt_q),
    .error       (error)
  );

  canceller_loop_filter u_loop_filter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .clear               (seq_restart | start_hit),
    .latch               (latch),
    .first_read          (first_read),
    .next_unread         (next_unread),
    .reciprocal          (reciprocal),
    .dll_shift           (dll_shift),
    .fll_shift           (fll_shift),
    .dll_enable          (dll_enable),
    .fll_enable          (fll_enable),
    .rate_base           (rate_base),
    .rate_aid            (code_now),
    .period_end          (period_end),
    .prompt_i            (prompt_i),
    .prompt_q            (prompt_q),
    .error               (error),
    .decide_start        (decide_now),
    .decide              (decide_6),
    .take                (take),
    .take_bit            (take_bit),
    .amplitude_i         (amplitude_i),
    .amplitude_q         (amplitude_q),
    .consume             (update_3),
    .pending_valid       (pending_valid),
    .pending_amplitude_i (pending_amplitude_i),
    .pending_amplitude_q (pending_amplitude_q),
    .pending_frequency   (pending_frequency),
    .report_bit          (report_bit),
    .bit_value           (bit_value),
    .period_flip         (period_flip),
    .have_previous       (have_previous),
    .reference_i         (reference_i),
    .reference_q         (reference_q),
    .rate_write          (rate_write),
    .rate_value          (rate_value),
    .report_valid        (report_valid),
    .report_data         (report_data)
  );

  // ------------------------------------------------------------------
  // Replica and output
  // ------------------------------------------------------------------
  // the replica sign is folded into the subtraction, which adds ~m + 1 or m
  // through the same adder
  logic signed [12:0] operand_i;
  logic signed [12:0] operand_q;
  logic               carry;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;

  assign operand_i = !on_5 ? 13'sd0 : (neg_5 ? rotated_i : ~rotated_i);
  assign operand_q = !on_5 ? 13'sd0 : (neg_5 ? rotated_q : ~rotated_q);
  assign carry = on_5 & ~neg_5;
  assign difference_i = 18'($signed(data_5[31:16])) + 18'(operand_i) + 18'(carry);
  assign difference_q = 18'($signed(data_5[15:0])) + 18'(operand_q) + 18'(carry);

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7FFF;
    end
    else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end
    else begin
      saturate = value[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= valid_5;
    end
  end

  logic output_clock;

  register_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_5),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  // out_index counts the positions of the slot, whose samples always come
  // in order from position 0
  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= '0;
      out_data <= '0;
    end
    else begin
      out_index <= out_valid ? out_index + 8'd1 : 8'd0;
      out_data <= {saturate(difference_i), saturate(difference_q)};
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  property index_follows;
    @(posedge clk) disable iff (!rst_n)
      in_valid |-> ($past(in_valid) ? (in_index == $past(in_index) + 8'd1) : (in_index == 8'd0));
  endproperty

  // the sequencer clears the block number as soon as the frame stops, while
  // the last samples of a block may still be on the stream
  property count_matches_block;
    @(posedge clk) disable iff (!rst_n)
      (first_read && seq_run) |-> (next_unread == 20'({seq_block, 7'd0} + {24'd0, in_index}));
  endproperty

  property jump_fetched;
    @(posedge clk) disable iff (!rst_n)
      code_now |-> jump_ready;
  endproperty

  property update_in_gap;
    @(posedge clk) disable iff (!rst_n)
      rate_write |-> !first_read;
  endproperty

  assert property (index_follows);
  assert property (count_matches_block);
  assert property (jump_fetched);
  assert property (update_in_gap);

endmodule
