// ------------------------------------------------------------------
// canceller_registers.sv: channel registers, arming and refusals
// ------------------------------------------------------------------
module canceller_registers
  import agraffe_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seq_restart,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        first_read,
  input  logic [19:0] next_unread,
  input  logic        busy_after,
  input  logic        active_after,
  input  logic        active,
  input  logic        half_active,
  input  logic        start_hit,
  input  logic        stop_hit,
  input  logic        carrier_hit,
  input  logic        code_hit,
  input  logic        bits_hit,
  input  logic        code_applied,
  input  logic        bit_value,
  input  logic [23:0] amplitude,
  input  logic [31:0] nco_phase,
  input  logic [31:0] nco_frequency,
  input  logic [13:0] nco_chip,
  input  logic [23:0] nco_fraction,
  output logic        aided_mode,
  output logic        dll_enable,
  output logic        fll_enable,
  output logic [13:0] length,
  output logic [9:0]  hold,
  output logic [16:0] reciprocal,
  output logic [4:0]  dll_shift,
  output logic [4:0]  fll_shift,
  output logic [23:0] rate_base,
  output logic [19:0] event_next,
  output logic        start_armed,
  output logic        stop_armed,
  output logic [19:0] carrier_count,
  output logic [23:0] carrier_frequency,
  output logic [15:0] carrier_phase,
  output logic        carrier_armed,
  output logic [19:0] code_count,
  output logic [23:0] code_rate,
  output logic [25:0] code_phase,
  output logic        code_armed,
  output logic [19:0] bit_count,
  output logic [15:0] bit_word,
  output logic        bits_armed,
  output logic        code_arm,
  output logic        write_phase,
  output logic        write_frequency,
  output logic        write_chip,
  output logic        write_fraction,
  output logic        code_write,
  output logic        invalidate
);

  // ------------------------------------------------------------------
  // Offsets
  // ------------------------------------------------------------------
  localparam logic [11:0] OFFSET_CONTROL = 12'h000;
  localparam logic [11:0] OFFSET_STATUS = 12'h001;
  localparam logic [11:0] OFFSET_CODE_LENGTH = 12'h002;
  localparam logic [11:0] OFFSET_CARRIER_FREQUENCY = 12'h003;
  localparam logic [11:0] OFFSET_CARRIER_PHASE = 12'h004;
  localparam logic [11:0] OFFSET_CODE_RATE = 12'h005;
  localparam logic [11:0] OFFSET_CODE_CHIP = 12'h006;
  localparam logic [11:0] OFFSET_CODE_FRACTION = 12'h007;
  localparam logic [11:0] OFFSET_HOLD = 12'h008;
  localparam logic [11:0] OFFSET_RECIPROCAL = 12'h009;
  localparam logic [11:0] OFFSET_DLL_SHIFT = 12'h00A;
  localparam logic [11:0] OFFSET_FLL_SHIFT = 12'h00B;
  localparam logic [11:0] OFFSET_AMPLITUDE = 12'h00E;
  localparam logic [11:0] OFFSET_START_AT = 12'h0F0;
  localparam logic [11:0] OFFSET_START_NOW = 12'h0F1;
  localparam logic [11:0] OFFSET_STOP_AT = 12'h0F2;
  localparam logic [11:0] OFFSET_STOP_NOW = 12'h0F3;
  localparam logic [11:0] OFFSET_CARRIER_COUNT = 12'h0F4;
  localparam logic [11:0] OFFSET_CARRIER_AID_FREQUENCY = 12'h0F5;
  localparam logic [11:0] OFFSET_CARRIER_AID_PHASE = 12'h0F6;
  localparam logic [11:0] OFFSET_CODE_COUNT = 12'h0F8;
  localparam logic [11:0] OFFSET_CODE_AID_RATE = 12'h0F9;
  localparam logic [11:0] OFFSET_CODE_AID_PHASE = 12'h0FA;
  localparam logic [11:0] OFFSET_BIT_COUNT = 12'h0FC;
  localparam logic [11:0] OFFSET_BIT_WORD = 12'h0FD;

  localparam logic [13:0] MAXIMUM_LENGTH = 14'd14336;

  // ------------------------------------------------------------------
  // Request, taken in the cycle of the bus pulse
  // ------------------------------------------------------------------
  // A write acts on the state after the sample read in its own cycle, and
  // a read returns that state one cycle later, so both see the same count.
  logic        selected;
  logic        writing;
  logic        reading;
  logic [11:0] offset;
  logic [19:0] position;

  assign selected = (reg_address[15:12] == 4'(UNIT_CHANNEL0 + 4'(CHANNEL)));
  assign writing = reg_write & selected;
  assign reading = reg_read & selected;
  assign offset = reg_address[11:0];
  assign position = next_unread + 20'(first_read);

  // ------------------------------------------------------------------
  // Write acceptance
  // ------------------------------------------------------------------
  logic        code_window;
  logic        start_armed_after;
  logic        stop_armed_after;
  logic        carrier_armed_after;
  logic        code_armed_after;
  logic        bits_armed_after;
  logic        busy_now;
  logic [19:0] compared;
  logic [19:0] ahead;
  logic [19:0] code_reach;
  logic        accept;

  assign code_window = (offset[11:9] == 3'b100);
  assign start_armed_after = start_armed & ~start_hit;
  assign stop_armed_after = stop_armed & ~stop_hit;
  assign carrier_armed_after = carrier_armed & ~carrier_hit;
  assign code_armed_after = code_armed & ~code_hit;
  assign bits_armed_after = bits_armed & ~bits_hit;
  assign busy_now = busy_after | start_armed_after;

  // Counts are kept modulo 2^20, and one that lies 2^19 or more ahead
  // counts as already read. One subtraction serves the count of the write.
  always_comb begin
    case (offset)
      OFFSET_CARRIER_AID_PHASE: compared = carrier_count;
      OFFSET_CODE_AID_PHASE: compared = code_count;
      OFFSET_BIT_WORD: compared = bit_count;
      default: compared = reg_wdata[19:0];
    endcase
  end

  assign ahead = compared - position;
  assign code_reach = ahead + {13'd0, position[6:0]};

  always_comb begin
    accept = 1'b0;
    if (code_window) begin
      accept = ~busy_now & (offset[8:6] != 3'b111);
    end
    else begin
      case (offset)
        OFFSET_CONTROL, OFFSET_DLL_SHIFT, OFFSET_FLL_SHIFT, OFFSET_STOP_NOW: begin
          accept = 1'b1;
        end
        // a last code word of a single chip would need two memory reads in
        // consecutive samples at the wrap, so such lengths are refused
        OFFSET_CODE_LENGTH: begin
          accept = ~busy_now & (reg_wdata[13:0] != 14'd0) & (reg_wdata[13:0] <= MAXIMUM_LENGTH)
                 & ((reg_wdata[4:0] != 5'd1) | (reg_wdata[13:5] == 9'd0));
        end
        OFFSET_CARRIER_FREQUENCY, OFFSET_CARRIER_PHASE, OFFSET_CODE_RATE, OFFSET_CODE_CHIP,
        OFFSET_CODE_FRACTION, OFFSET_RECIPROCAL, OFFSET_START_NOW: begin
          accept = ~busy_now;
        end
        OFFSET_HOLD: begin
          accept = ~busy_now & (reg_wdata[9:4] != 6'd0);
        end
        OFFSET_START_AT: begin
          accept = ~busy_now & ~ahead[19] & (ahead[18:4] != 15'd0);
        end
        OFFSET_STOP_AT: begin
          accept = ~ahead[19];
        end
        OFFSET_CARRIER_COUNT, OFFSET_CARRIER_AID_FREQUENCY: begin
          accept = ~carrier_armed_after;
        end
        OFFSET_CARRIER_AID_PHASE: begin
          accept = ~carrier_armed_after & ~ahead[19];
        end
        OFFSET_CODE_COUNT, OFFSET_CODE_AID_RATE: begin
          accept = ~code_armed_after;
        end
        OFFSET_CODE_AID_PHASE: begin
          accept = ~code_armed_after & ~ahead[19] & (code_reach[19:7] != 13'd0);
        end
        OFFSET_BIT_COUNT: begin
          accept = ~bits_armed_after;
        end
        OFFSET_BIT_WORD: begin
          accept = ~bits_armed_after & ~ahead[19];
        end
        default: begin
          accept = 1'b0;
        end
      endcase
    end
  end

  logic written;

  assign written = writing & accept;

  function automatic logic hit(input logic [11:0] value, input logic [11:0] target);
    hit = (value == target);
  endfunction

  assign code_write = written & code_window;
  assign write_phase = written & hit(offset, OFFSET_CARRIER_PHASE);
  assign write_frequency = written & hit(offset, OFFSET_CARRIER_FREQUENCY);
  assign write_chip = written & hit(offset, OFFSET_CODE_CHIP);
  assign write_fraction = written & hit(offset, OFFSET_CODE_FRACTION);
  assign code_arm = written & hit(offset, OFFSET_CODE_AID_PHASE);
  assign invalidate = write_chip | write_fraction | code_write
                    | (written & hit(offset, OFFSET_CODE_LENGTH));

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------
  // Settings, the event count and the aiding values load only on writes.
  // The gate also opens under reset, because the length and hold reset to
  // values other than zero and a simulator that starts with the reset
  // already low sees no reset edge.
  logic write_clock;

  register_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (written | ~rst_n),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      aided_mode <= 1'b0;
      dll_enable <= 1'b0;
      fll_enable <= 1'b0;
      length <= 14'd1023;
      hold <= 10'd64;
      reciprocal <= '0;
      dll_shift <= '0;
      fll_shift <= '0;
    end
    else begin
      case (offset)
        OFFSET_CONTROL: begin
          aided_mode <= reg_wdata[0];
          dll_enable <= reg_wdata[1];
          fll_enable <= reg_wdata[2];
        end
        OFFSET_CODE_LENGTH: begin
          length <= reg_wdata[13:0];
        end
        OFFSET_HOLD: begin
          hold <= reg_wdata[9:0];
        end
        OFFSET_RECIPROCAL: begin
          reciprocal <= reg_wdata[16:0];
        end
        OFFSET_DLL_SHIFT: begin
          dll_shift <= reg_wdata[4:0];
        end
        OFFSET_FLL_SHIFT: begin
          fll_shift <= reg_wdata[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // a code aiding that takes effect becomes the base of the code rate
  logic rate_written;
  logic rate_clock;

  assign rate_written = written & hit(offset, OFFSET_CODE_RATE);

  register_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_written | code_applied),
    .test_enable (scan_en),
    .gated_clock (rate_clock)
  );

  always_ff @(posedge rate_clock or negedge rst_n) begin
    if (!rst_n) begin
      rate_base <= '0;
    end
    else if (rate_written) begin
      rate_base <= reg_wdata[23:0];
    end
    else begin
      rate_base <= code_rate;
    end
  end

  // ------------------------------------------------------------------
  // Start, stop and aiding
  // ------------------------------------------------------------------
  // a stop can fall on the very next sample, so the count comparison of
  // the stream takes the value being written
  logic [19:0] event_count;

  always_comb begin
    event_next = event_count;
    if (written) begin
      case (offset)
        OFFSET_START_AT, OFFSET_STOP_AT: begin
          event_next = reg_wdata[19:0];
        end
        OFFSET_START_NOW: begin
          event_next = position + 20'd16;
        end
        OFFSET_STOP_NOW: begin
          event_next = position;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
    end
    else begin
      event_count <= event_next;
    end
  end

  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      carrier_count <= '0;
      carrier_frequency <= '0;
      carrier_phase <= '0;
      code_count <= '0;
      code_rate <= '0;
      code_phase <= '0;
      bit_count <= '0;
      bit_word <= '0;
    end
    else begin
      case (offset)
        OFFSET_CARRIER_COUNT: begin
          carrier_count <= reg_wdata[19:0];
        end
        OFFSET_CARRIER_AID_FREQUENCY: begin
          carrier_frequency <= reg_wdata[31:8];
        end
        OFFSET_CARRIER_AID_PHASE: begin
          carrier_phase <= reg_wdata[31:16];
        end
        OFFSET_CODE_COUNT: begin
          code_count <= reg_wdata[19:0];
        end
        OFFSET_CODE_AID_RATE: begin
          code_rate <= reg_wdata[23:0];
        end
        OFFSET_CODE_AID_PHASE: begin
          code_phase <= reg_wdata[31:6];
        end
        OFFSET_BIT_COUNT: begin
          bit_count <= reg_wdata[19:0];
        end
        OFFSET_BIT_WORD: begin
          bit_word <= reg_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  logic start_written;
  logic stop_written;

  assign start_written = written & (hit(offset, OFFSET_START_AT) | hit(offset, OFFSET_START_NOW));
  assign stop_written = written & (hit(offset, OFFSET_STOP_AT) | hit(offset, OFFSET_STOP_NOW));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
      stop_armed <= 1'b0;
      carrier_armed <= 1'b0;
      code_armed <= 1'b0;
      bits_armed <= 1'b0;
    end
    else if (seq_restart) begin
      start_armed <= 1'b0;
      stop_armed <= 1'b0;
      carrier_armed <= 1'b0;
      code_armed <= 1'b0;
      bits_armed <= 1'b0;
    end
    else begin
      start_armed <= (start_armed_after | start_written) & ~stop_written;
      stop_armed <= stop_written ? active_after : (stop_armed_after & ~start_written);
      carrier_armed <= carrier_armed_after | (written & hit(offset, OFFSET_CARRIER_AID_PHASE));
      code_armed <= code_armed_after | code_arm;
      bits_armed <= bits_armed_after | (written & hit(offset, OFFSET_BIT_WORD));
    end
  end

  // ------------------------------------------------------------------
  // Read data and refusal, two cycles after the request
  // ------------------------------------------------------------------
  typedef enum logic [3:0] {
    READ_ZERO,
    READ_CONTROL,
    READ_STATUS,
    READ_LENGTH,
    READ_FREQUENCY,
    READ_PHASE,
    READ_RATE,
    READ_CHIP,
    READ_FRACTION,
    READ_HOLD,
    READ_RECIPROCAL,
    READ_DLL_SHIFT,
    READ_FLL_SHIFT,
    READ_AMPLITUDE,
    READ_EVENT
  } read_t;

  read_t select_now;
  logic  known;
  read_t select;
  logic  read_pending;
  logic  error_pending;

  always_comb begin
    known = 1'b1;
    case (offset)
      OFFSET_CONTROL: select_now = READ_CONTROL;
      OFFSET_STATUS: select_now = READ_STATUS;
      OFFSET_CODE_LENGTH: select_now = READ_LENGTH;
      OFFSET_CARRIER_FREQUENCY: select_now = READ_FREQUENCY;
      OFFSET_CARRIER_PHASE: select_now = READ_PHASE;
      OFFSET_CODE_RATE: select_now = READ_RATE;
      OFFSET_CODE_CHIP: select_now = READ_CHIP;
      OFFSET_CODE_FRACTION: select_now = READ_FRACTION;
      OFFSET_HOLD: select_now = READ_HOLD;
      OFFSET_RECIPROCAL: select_now = READ_RECIPROCAL;
      OFFSET_DLL_SHIFT: select_now = READ_DLL_SHIFT;
      OFFSET_FLL_SHIFT: select_now = READ_FLL_SHIFT;
      OFFSET_AMPLITUDE: select_now = READ_AMPLITUDE;
      OFFSET_START_AT, OFFSET_STOP_AT: select_now = READ_EVENT;
      OFFSET_START_NOW, OFFSET_STOP_NOW, OFFSET_CARRIER_COUNT, OFFSET_CARRIER_AID_FREQUENCY,
      OFFSET_CARRIER_AID_PHASE, OFFSET_CODE_COUNT, OFFSET_CODE_AID_RATE, OFFSET_CODE_AID_PHASE,
      OFFSET_BIT_COUNT, OFFSET_BIT_WORD: select_now = READ_ZERO;
      default: begin
        select_now = READ_ZERO;
        known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= READ_ZERO;
      read_pending <= 1'b0;
      error_pending <= 1'b0;
    end
    else begin
      select <= select_now;
      read_pending <= reading & known;
      error_pending <= (reading & ~known) | (writing & ~accept);
    end
  end

  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {23'd0, bit_value, 1'b0, bits_armed, code_armed, carrier_armed, stop_armed,
                   start_armed, active, start_armed | active | half_active};

  always_comb begin
    case (select)
      READ_CONTROL: read_value = {29'd0, fll_enable, dll_enable, aided_mode};
      READ_STATUS: read_value = status;
      READ_LENGTH: read_value = {18'd0, length};
      READ_FREQUENCY: read_value = nco_frequency;
      READ_PHASE: read_value = nco_phase;
      READ_RATE: read_value = {8'd0, rate_base};
      READ_CHIP: read_value = {18'd0, nco_chip};
      READ_FRACTION: read_value = {8'd0, nco_fraction};
      READ_HOLD: read_value = {22'd0, hold};
      READ_RECIPROCAL: read_value = {15'd0, reciprocal};
      READ_DLL_SHIFT: read_value = {27'd0, dll_shift};
      READ_FLL_SHIFT: read_value = {27'd0, fll_shift};
      READ_AMPLITUDE: read_value = {{4{amplitude[23]}}, amplitude[23:12],
                                    {4{amplitude[11]}}, amplitude[11:0]};
      READ_EVENT: read_value = {12'd0, event_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end
    else begin
      reg_rdata <= read_pending ? read_value : 32'd0;
      reg_error <= error_pending;
    end
  end

endmodule
