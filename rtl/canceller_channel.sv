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

  // the saved state is restored in the inverse slot, after the last sample
  // of either channel has left the pipeline
  localparam logic [8:0] PREPARE_CYCLE = 9'd384;

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------
  logic        busy_after;
  logic        active_after;
  logic        carrier_record_next;
  logic        code_record_next;
  logic        start_hit;
  logic        stop_hit;
  logic        carrier_hit;
  logic        code_hit;
  logic        bits_hit;
  logic        first_code;
  logic        first_start;
  logic [31:0] count_now;
  logic [31:0] position;
  logic [31:0] next_unread;
  logic [31:0] lead_unread;
  logic        first_read;
  logic        locked;
  logic        bit_value;
  logic [31:0] nco_phase;
  logic [31:0] nco_frequency;
  logic [13:0] nco_chip;
  logic [23:0] nco_fraction;
  logic        aided_mode;
  logic        dll_enable;
  logic        fll_enable;
  logic [13:0] length_less_one;
  logic [9:0]  hold;
  logic [16:0] reciprocal;
  logic [4:0]  dll_shift;
  logic [4:0]  fll_shift;
  logic [12:0] threshold;
  logic [23:0] rate_base;
  logic [31:0] start_at;
  logic [31:0] stop_at;
  logic [31:0] stop_at_next;
  logic [31:0] carrier_count;
  logic [31:0] carrier_frequency;
  logic [31:0] carrier_phase;
  logic [31:0] code_count;
  logic [23:0] code_rate;
  logic [31:0] code_phase;
  logic [31:0] bit_count;
  logic [31:0] bit_word;
  logic        start_armed;
  logic        stop_armed;
  logic        carrier_armed;
  logic        code_armed;
  logic        bits_armed;
  logic        code_arm;
  logic        write_phase;
  logic        write_frequency;
  logic        write_chip;
  logic        write_fraction;
  logic        code_write;
  logic [8:0]  code_address;
  logic [31:0] write_data;
  logic        invalidate;

  canceller_registers #(
    .CHANNEL (CHANNEL)
  ) u_registers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .seq_restart         (seq_restart),
    .reg_write           (reg_write),
    .reg_read            (reg_read),
    .reg_address         (reg_address),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_error           (reg_error),
    .first_read          (first_read),
    .next_unread         (next_unread),
    .lead_unread         (lead_unread),
    .busy_after          (busy_after),
    .active_after        (active_after),
    .carrier_record      (carrier_record_next),
    .code_record         (code_record_next),
    .start_hit           (start_hit),
    .stop_hit            (stop_hit),
    .carrier_hit         (carrier_hit),
    .code_hit            (code_hit),
    .bits_hit            (bits_hit),
    .code_applied        (first_code),
    .start_applied       (first_start),
    .start_applied_count (count_now[30:0]),
    .locked              (locked),
    .bit_value           (bit_value),
    .nco_phase           (nco_phase),
    .nco_frequency       (nco_frequency),
    .nco_chip            (nco_chip),
    .nco_fraction        (nco_fraction),
    .aided_mode          (aided_mode),
    .dll_enable          (dll_enable),
    .fll_enable          (fll_enable),
    .length_less_one     (length_less_one),
    .hold                (hold),
    .reciprocal          (reciprocal),
    .dll_shift           (dll_shift),
    .fll_shift           (fll_shift),
    .threshold           (threshold),
    .rate_base           (rate_base),
    .start_at            (start_at),
    .stop_at             (stop_at),
    .stop_at_next        (stop_at_next),
    .carrier_count       (carrier_count),
    .carrier_frequency   (carrier_frequency),
    .carrier_phase       (carrier_phase),
    .code_count          (code_count),
    .code_rate           (code_rate),
    .code_phase          (code_phase),
    .bit_count           (bit_count),
    .bit_word            (bit_word),
    .start_armed         (start_armed),
    .stop_armed          (stop_armed),
    .carrier_armed       (carrier_armed),
    .code_armed          (code_armed),
    .bits_armed          (bits_armed),
    .code_arm            (code_arm),
    .write_phase         (write_phase),
    .write_frequency     (write_frequency),
    .write_chip          (write_chip),
    .write_fraction      (write_fraction),
    .code_write          (code_write),
    .code_address        (code_address),
    .write_data          (write_data),
    .invalidate          (invalidate)
  );

  // ------------------------------------------------------------------
  // Read type and sample count
  // ------------------------------------------------------------------
  // first reads are contiguous in sample count, across block boundaries
  // too, so the count of the next one is kept in a register rather than
  // derived from the block number
  logic        replay;
  logic        snapshot;
  logic        restore;

  assign first_read = in_valid & in_index[7];
  assign replay = in_valid & ~in_index[7];
  assign snapshot = first_read & (in_index == 8'd128);
  assign restore = (seq_frame_cycle == PREPARE_CYCLE);
  assign count_now = next_unread;
  assign position = first_read ? next_unread + 32'd1 : next_unread;

  // the count 16 samples ahead serves the lead checks of the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_unread <= 32'd128;
      lead_unread <= 32'd144;
    end
    else if (seq_restart) begin
      next_unread <= 32'd128;
      lead_unread <= 32'd144;
    end
    else if (first_read) begin
      next_unread <= next_unread + 32'd1;
      lead_unread <= lead_unread + 32'd1;
    end
  end

  // ------------------------------------------------------------------
  // Armed counts, compared one sample ahead
  // ------------------------------------------------------------------
  // a first read always follows the sample before it in the previous
  // cycle, so its count is compared in that cycle and the match waits in
  // a register
  logic equal_start;
  logic equal_stop;
  logic equal_carrier;
  logic equal_code;
  logic equal_bits;

  always_ff @(posedge clk) begin
    equal_start <= (position == start_at);
    equal_stop <= (position == stop_at_next);
    equal_carrier <= (position == carrier_count);
    equal_code <= (position == code_count);
    equal_bits <= (position == bit_count);
  end

  assign start_hit = first_read & equal_start & start_armed;
  assign stop_hit = first_read & equal_stop & stop_armed;
  assign carrier_hit = first_read & equal_carrier & carrier_armed;
  assign code_hit = first_read & equal_code & code_armed;
  assign bits_hit = first_read & equal_bits & bits_armed;

  // ------------------------------------------------------------------
  // Records of the first read, replayed on the re-read
  // ------------------------------------------------------------------
  logic               update_record;
  logic [6:0]         update_index;
  logic signed [11:0] update_amplitude_i;
  logic signed [11:0] update_amplitude_q;
  logic               update_flip;
  logic [31:0]        update_frequency;
  logic [23:0]        update_rate;
  logic               carrier_record;
  logic [6:0]         carrier_index;
  logic               code_record;
  logic [6:0]         code_index;
  logic               start_record;
  logic [6:0]         start_index;
  logic               stop_record;
  logic [6:0]         stop_index;
  logic               update_match;
  logic               carrier_match;
  logic               code_match;
  logic               start_match;
  logic               stop_match;

  assign update_match = replay & update_record & (in_index[6:0] == update_index);
  assign carrier_match = replay & carrier_record & (in_index[6:0] == carrier_index);
  assign code_match = replay & code_record & (in_index[6:0] == code_index);
  assign start_match = replay & start_record & (in_index[6:0] == start_index);
  assign stop_match = replay & stop_record & (in_index[6:0] == stop_index);

  // ------------------------------------------------------------------
  // Events of the present sample
  // ------------------------------------------------------------------
  logic active;
  logic start_now;
  logic stop_now;
  logic active_sample;
  logic carrier_now;
  logic code_now;
  logic bits_now;
  logic update_now;
  logic event_now;
  logic held_now;
  logic wrap_now;
  logic partial_now;
  logic pending_valid;

  assign start_now = start_hit | start_match;
  assign stop_now = stop_hit | stop_match;
  assign active_sample = in_valid & (active | start_now) & ~stop_now;
  assign carrier_now = active_sample & (carrier_hit | carrier_match);
  assign code_now = active_sample & (code_hit | code_match);
  assign bits_now = active_sample & bits_hit;
  assign first_code = first_read & code_now;
  assign first_start = first_read & start_now;

  // one update per half-block, because the record holds one
  always_comb begin
    if (first_read) begin
      update_now = active_sample & event_now & pending_valid
                 & (~update_record | snapshot);
    end
    else begin
      update_now = active_sample & update_match;
    end
  end

  // ------------------------------------------------------------------
  // Running state, restored for the re-read
  // ------------------------------------------------------------------
  logic saved_active;
  logic half_active_first;
  logic half_active_first_next;

  assign active_after = in_valid ? ((active | start_now) & ~stop_now) : active;
  assign half_active_first_next = snapshot ? active_sample
                                           : (half_active_first | (first_read & active_sample));
  // a half-block with active samples keeps the channel busy until its
  // re-read has ended, which is when the next first read begins
  assign busy_after = active_after | half_active_first_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      saved_active <= 1'b0;
      half_active_first <= 1'b0;
    end
    else if (seq_restart) begin
      active <= 1'b0;
      saved_active <= 1'b0;
      half_active_first <= 1'b0;
    end
    else if (restore) begin
      active <= saved_active;
    end
    else begin
      active <= active_after;
      half_active_first <= half_active_first_next;
      if (snapshot) begin
        saved_active <= active_sample;
      end
    end
  end

  // ------------------------------------------------------------------
  // Record writes
  // ------------------------------------------------------------------
  logic pending_flip;
  logic signed [11:0] pending_amplitude_i;
  logic signed [11:0] pending_amplitude_q;
  logic [31:0] pending_frequency;
  logic [23:0] pending_rate;
  logic        first_update;
  logic        first_carrier;
  logic        first_stop;
  logic        record_clear;

  assign first_update = first_read & update_now;
  assign first_carrier = first_read & carrier_now;
  assign first_stop = first_read & stop_now;
  assign record_clear = snapshot;
  assign carrier_record_next = first_carrier | (carrier_record & ~record_clear);
  assign code_record_next = first_code | (code_record & ~record_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_record <= 1'b0;
      carrier_record <= 1'b0;
      code_record <= 1'b0;
      start_record <= 1'b0;
      stop_record <= 1'b0;
    end
    else if (seq_restart) begin
      update_record <= 1'b0;
      carrier_record <= 1'b0;
      code_record <= 1'b0;
      start_record <= 1'b0;
      stop_record <= 1'b0;
    end
    else begin
      update_record <= first_update | (update_record & ~record_clear);
      carrier_record <= carrier_record_next;
      code_record <= code_record_next;
      start_record <= first_start | (start_record & ~record_clear);
      stop_record <= first_stop | (stop_record & ~record_clear);
    end
  end

  always_ff @(posedge clk) begin
    if (first_update) begin
      update_index <= in_index[6:0];
      update_amplitude_i <= pending_amplitude_i;
      update_amplitude_q <= pending_amplitude_q;
      update_frequency <= pending_frequency;
      update_rate <= pending_rate;
    end
    if (first_carrier) begin
      carrier_index <= in_index[6:0];
    end
    if (first_code) begin
      code_index <= in_index[6:0];
    end
    if (first_start) begin
      start_index <= in_index[6:0];
    end
    if (first_stop) begin
      stop_index <= in_index[6:0];
    end
  end

  // ------------------------------------------------------------------
  // Carrier and code NCOs
  // ------------------------------------------------------------------
  logic [7:0]  phase_index;
  logic [13:0] chip_now;
  logic [23:0] fraction_now;

  canceller_carrier_nco u_carrier_nco (
    .clk              (clk),
    .rst_n            (rst_n),
    .step             (active_sample),
    .snapshot         (snapshot),
    .restore          (restore),
    .aid              (carrier_now),
    .aid_phase        (carrier_phase),
    .aid_frequency    (carrier_frequency),
    .update           (update_now),
    .update_frequency (first_read ? pending_frequency : update_frequency),
    .write_phase      (write_phase),
    .write_frequency  (write_frequency),
    .write_data       (write_data),
    .phase_index      (phase_index),
    .phase            (nco_phase),
    .frequency        (nco_frequency)
  );

  // the re-read of a start takes the present base rate even after a code
  // aiding in that half-block changed it, because the replica stays zero
  // until the first update and the aiding sets phase and rate again
  canceller_code_nco u_code_nco (
    .clk             (clk),
    .rst_n           (rst_n),
    .length_less_one (length_less_one),
    .hold            (hold),
    .step            (active_sample),
    .snapshot        (snapshot),
    .restore         (restore),
    .start           (start_now),
    .start_rate      (rate_base),
    .aid             (code_now),
    .aid_chip        (code_phase[31:18]),
    .aid_fraction    ({code_phase[17:0], 6'd0}),
    .aid_rate        (code_rate),
    .update          (update_now),
    .update_rate     (first_read ? pending_rate : update_rate),
    .write_chip      (write_chip),
    .write_fraction  (write_fraction),
    .write_data      (write_data),
    .chip_now        (chip_now),
    .fraction_now    (fraction_now),
    .held_now        (held_now),
    .wrap_now        (wrap_now),
    .event_now       (event_now),
    .partial_now     (partial_now),
    .chip            (nco_chip),
    .fraction        (nco_fraction)
  );

  // ------------------------------------------------------------------
  // Code memory and chips
  // ------------------------------------------------------------------
  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic        early_chip;
  logic        late_chip;
  logic        prompt_chip;
  logic        refreshed;
  logic        jump_ready;

  canceller_code_chips u_code_chips (
    .clk               (clk),
    .rst_n             (rst_n),
    .length_less_one   (length_less_one),
    .sample            (active_sample),
    .chip_now          (chip_now),
    .fraction_now      (fraction_now),
    .jump              (code_now),
    .chip              (nco_chip),
    .fraction          (nco_fraction),
    .invalidate        (invalidate | restore | seq_restart),
    .jump_arm          (code_arm),
    .jump_wanted       (code_armed),
    .jump_chip         (code_phase[31:18]),
    .jump_fraction     ({code_phase[17:0], 6'd0}),
    .code_write        (code_write),
    .code_address      (code_address),
    .code_data         (write_data),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_address    (memory_address),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data),
    .early_chip        (early_chip),
    .late_chip         (late_chip),
    .prompt_chip       (prompt_chip),
    .refreshed         (refreshed),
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
  // Period state of the first read
  // ------------------------------------------------------------------
  logic        primed;
  logic        reached;
  logic        first_active;
  logic        latch;
  logic        process_now;
  logic        decide_now;
  logic [31:0] queue;
  logic [31:0] queue_base;
  logic [31:0] queue_now;
  logic        take;
  logic [27:0] period_last;

  assign first_active = first_read & active_sample;
  assign latch = first_active & wrap_now;
  assign process_now = primed & reached;
  assign decide_now = first_active & partial_now & primed;
  assign queue_base = first_start ? 32'd1 : queue;
  assign queue_now = bits_now ? ((bit_word > 32'd1) ? bit_word : 32'd1) : queue_base;
  assign take = decide_now & aided_mode & (queue_now > 32'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      reached <= 1'b0;
      queue <= 32'd1;
    end
    else if (seq_restart) begin
      primed <= 1'b0;
      reached <= 1'b0;
      queue <= 32'd1;
    end
    else if (first_active) begin
      if (first_start) begin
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
    else if (first_start) begin
      queue <= 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (latch) begin
      period_last <= count_now[27:0] - 28'd1;
    end
  end

  // ------------------------------------------------------------------
  // Sample pipeline
  // ------------------------------------------------------------------
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic        valid_5;
  logic [7:0]  index_1;
  logic [7:0]  index_2;
  logic [7:0]  index_3;
  logic [7:0]  index_4;
  logic [7:0]  index_5;
  logic [31:0] data_1;
  logic [31:0] data_2;
  logic [31:0] data_3;
  logic [31:0] data_4;
  logic [31:0] data_5;
  logic        replica_on_1;
  logic        replica_on_2;
  logic        replica_on_3;
  logic        replica_on_4;
  logic        update_1;
  logic        update_2;
  logic        update_3;
  logic        first_1;
  logic        first_2;
  logic        first_3;
  logic        start_1;
  logic        start_2;
  logic        start_3;
  logic        snapshot_1;
  logic        snapshot_2;
  logic        snapshot_3;
  logic        accumulate_1;
  logic        accumulate_2;
  logic        accumulate_3;
  logic        accumulate_4;
  logic        wrap_1;
  logic        wrap_2;
  logic        wrap_3;
  logic        wrap_4;
  logic        process_1;
  logic        process_2;
  logic        process_3;
  logic        process_4;
  logic        decide_1;
  logic        decide_2;
  logic        decide_3;
  logic        decide_4;
  logic        take_1;
  logic        take_2;
  logic        take_3;
  logic        take_4;
  logic        take_bit_1;
  logic        take_bit_2;
  logic        take_bit_3;
  logic        take_bit_4;
  logic [7:0]  phase_index_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      replica_on_1 <= 1'b0;
      replica_on_2 <= 1'b0;
      replica_on_3 <= 1'b0;
      replica_on_4 <= 1'b0;
      update_1 <= 1'b0;
      update_2 <= 1'b0;
      update_3 <= 1'b0;
      start_1 <= 1'b0;
      start_2 <= 1'b0;
      start_3 <= 1'b0;
      snapshot_1 <= 1'b0;
      snapshot_2 <= 1'b0;
      snapshot_3 <= 1'b0;
      accumulate_1 <= 1'b0;
      accumulate_2 <= 1'b0;
      accumulate_3 <= 1'b0;
      accumulate_4 <= 1'b0;
      decide_1 <= 1'b0;
      decide_2 <= 1'b0;
      decide_3 <= 1'b0;
      decide_4 <= 1'b0;
    end
    else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      replica_on_1 <= active_sample & ~held_now;
      replica_on_2 <= replica_on_1;
      replica_on_3 <= replica_on_2;
      replica_on_4 <= replica_on_3;
      update_1 <= update_now;
      update_2 <= update_1;
      update_3 <= update_2;
      start_1 <= start_now;
      start_2 <= start_1;
      start_3 <= start_2;
      snapshot_1 <= snapshot;
      snapshot_2 <= snapshot_1;
      snapshot_3 <= snapshot_2;
      accumulate_1 <= first_active;
      accumulate_2 <= accumulate_1;
      accumulate_3 <= accumulate_2;
      accumulate_4 <= accumulate_3;
      decide_1 <= decide_now;
      decide_2 <= decide_1;
      decide_3 <= decide_2;
      decide_4 <= decide_3;
    end
  end

  always_ff @(posedge clk) begin
    index_1 <= in_index;
    index_2 <= index_1;
    index_3 <= index_2;
    index_4 <= index_3;
    index_5 <= index_4;
    data_1 <= in_data;
    data_2 <= data_1;
    data_3 <= data_2;
    data_4 <= data_3;
    data_5 <= data_4;
    first_1 <= first_read;
    first_2 <= first_1;
    first_3 <= first_2;
    wrap_1 <= wrap_now;
    wrap_2 <= wrap_1;
    wrap_3 <= wrap_2;
    wrap_4 <= wrap_3;
    process_1 <= process_now;
    process_2 <= process_1;
    process_3 <= process_2;
    process_4 <= process_3;
    take_1 <= take;
    take_2 <= take_1;
    take_3 <= take_2;
    take_4 <= take_3;
    take_bit_1 <= queue_now[0];
    take_bit_2 <= take_bit_1;
    take_bit_3 <= take_bit_2;
    take_bit_4 <= take_bit_3;
    phase_index_1 <= phase_index;
  end

  // ------------------------------------------------------------------
  // Replica amplitude and sign, loaded one stage before their use
  // ------------------------------------------------------------------
  logic signed [11:0] amplitude_i;
  logic signed [11:0] amplitude_q;
  logic signed [11:0] amplitude_next_i;
  logic signed [11:0] amplitude_next_q;
  logic signed [11:0] saved_amplitude_i;
  logic signed [11:0] saved_amplitude_q;
  logic               sign;
  logic               sign_next;
  logic               saved_sign;

  always_comb begin
    amplitude_next_i = amplitude_i;
    amplitude_next_q = amplitude_q;
    if (start_1) begin
      amplitude_next_i = '0;
      amplitude_next_q = '0;
    end
    else if (update_1) begin
      amplitude_next_i = update_amplitude_i;
      amplitude_next_q = update_amplitude_q;
    end
  end

  always_comb begin
    sign_next = sign;
    if (start_3) begin
      sign_next = 1'b0;
    end
    else if (update_3) begin
      sign_next = first_3 ? pending_flip : update_flip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_i <= '0;
      amplitude_q <= '0;
      saved_amplitude_i <= '0;
      saved_amplitude_q <= '0;
      sign <= 1'b0;
      saved_sign <= 1'b0;
    end
    else if (restore) begin
      amplitude_i <= saved_amplitude_i;
      amplitude_q <= saved_amplitude_q;
      sign <= saved_sign;
    end
    else begin
      amplitude_i <= amplitude_next_i;
      amplitude_q <= amplitude_next_q;
      sign <= sign_next;
      if (snapshot_1) begin
        saved_amplitude_i <= amplitude_i;
        saved_amplitude_q <= amplitude_q;
      end
      if (snapshot_3) begin
        saved_sign <= sign;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_3 && first_3) begin
      update_flip <= pending_flip;
    end
  end

  // ------------------------------------------------------------------
  // Carrier, mixer and replica multipliers
  // ------------------------------------------------------------------
  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;
  logic signed [12:0] mixed_i;
  logic signed [12:0] mixed_q;
  logic signed [12:0] rotated_i;
  logic signed [12:0] rotated_q;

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
    .index  (phase_index_1),
    .cosine (cosine),
    .sine   (sine)
  );

  canceller_complex_multiplier #(
    .CONJUGATE (1'b1)
  ) u_mixer (
    .clk      (clk),
    .value_i  (limit(data_2[31:16])),
    .value_q  (limit(data_2[15:0])),
    .cosine   (cosine),
    .sine     (sine),
    .result_i (mixed_i),
    .result_q (mixed_q)
  );

  canceller_complex_multiplier #(
    .CONJUGATE (1'b0)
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
  logic signed [31:0] running_prompt_i;
  logic signed [31:0] prompt_i;
  logic signed [31:0] prompt_q;
  logic [32:0]        early_magnitude;
  logic [32:0]        late_magnitude;
  logic signed [18:0] partial_i;
  logic signed [18:0] partial_q;
  logic               loop_clear;
  logic               loop_busy;
  logic               decision_busy;

  canceller_despreader u_despreader (
    .clk              (clk),
    .enable           (accumulate_4),
    .period_start     (wrap_4),
    .partial          (decide_4),
    .mixed_i          (mixed_i),
    .mixed_q          (mixed_q),
    .early_chip       (early_chip),
    .prompt_chip      (prompt_chip),
    .late_chip        (late_chip),
    .running_prompt_i (running_prompt_i),
    .prompt_i         (prompt_i),
    .prompt_q         (prompt_q),
    .early_magnitude  (early_magnitude),
    .late_magnitude   (late_magnitude),
    .partial_i        (partial_i),
    .partial_q        (partial_q)
  );

  assign loop_clear = seq_restart | first_start;

  canceller_loop_filter u_loop_filter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (loop_clear),
    .latch               (latch),
    .reciprocal          (reciprocal),
    .dll_shift           (dll_shift),
    .fll_shift           (fll_shift),
    .threshold           (threshold),
    .dll_enable          (dll_enable),
    .fll_enable          (fll_enable),
    .rate_base           (rate_base),
    .rate_aid            (first_code),
    .aid_rate            (code_rate),
    .period_end          (accumulate_4 & wrap_4 & process_4),
    .period_last         (period_last),
    .running_prompt_i    (running_prompt_i),
    .prompt_i            (prompt_i),
    .prompt_q            (prompt_q),
    .early_magnitude     (early_magnitude),
    .late_magnitude      (late_magnitude),
    .decide              (accumulate_4 & decide_4),
    .take                (take_4),
    .take_bit            (take_bit_4),
    .partial_i           (partial_i),
    .partial_q           (partial_q),
    .consume             (first_update),
    .pending_valid       (pending_valid),
    .pending_amplitude_i (pending_amplitude_i),
    .pending_amplitude_q (pending_amplitude_q),
    .pending_frequency   (pending_frequency),
    .pending_rate        (pending_rate),
    .pending_flip        (pending_flip),
    .locked              (locked),
    .bit_value           (bit_value),
    .period_busy         (loop_busy),
    .decision_busy       (decision_busy),
    .report_valid        (report_valid),
    .report_data         (report_data)
  );

  // ------------------------------------------------------------------
  // Replica and output
  // ------------------------------------------------------------------
  logic signed [12:0] replica_i;
  logic signed [12:0] replica_q;
  logic signed [17:0] difference_i;
  logic signed [17:0] difference_q;

  always_ff @(posedge clk) begin
    if (!replica_on_4) begin
      replica_i <= '0;
      replica_q <= '0;
    end
    else if (sign ^ prompt_chip) begin
      replica_i <= -rotated_i;
      replica_q <= -rotated_q;
    end
    else begin
      replica_i <= rotated_i;
      replica_q <= rotated_q;
    end
  end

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

  assign difference_i = 18'($signed(data_5[31:16])) - 18'(replica_i);
  assign difference_q = 18'($signed(data_5[15:0])) - 18'(replica_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_data <= '0;
    end
    else begin
      out_valid <= valid_5;
      if (valid_5) begin
        out_index <= index_5;
        out_data <= {saturate(difference_i), saturate(difference_q)};
      end
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  property first_read_follows;
    @(posedge clk) disable iff (!rst_n)
      first_read |-> $past(in_valid) && ($past(in_index) == in_index - 8'd1);
  endproperty

  property count_matches_block;
    @(posedge clk) disable iff (!rst_n)
      first_read |-> (count_now == {1'b0, seq_block, 7'd0} + {24'd0, in_index});
  endproperty

  property update_ready;
    @(posedge clk) disable iff (!rst_n)
      (first_active && event_now) |-> !loop_busy;
  endproperty

  property decision_ready;
    @(posedge clk) disable iff (!rst_n)
      (update_3 && first_3) |-> !decision_busy;
  endproperty

  property start_refreshed;
    @(posedge clk) disable iff (!rst_n)
      (start_now && active_sample) |-> refreshed;
  endproperty

  property jump_fetched;
    @(posedge clk) disable iff (!rst_n)
      code_now |-> jump_ready;
  endproperty

  property restore_idle;
    @(posedge clk) disable iff (!rst_n)
      restore |-> !in_valid && !valid_1 && !valid_2 && !valid_3 && !valid_4 && !valid_5;
  endproperty

  assert property (first_read_follows);
  assert property (count_matches_block);
  assert property (update_ready);
  assert property (decision_ready);
  assert property (start_refreshed);
  assert property (jump_fetched);
  assert property (restore_idle);

endmodule
