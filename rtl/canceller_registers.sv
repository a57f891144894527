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
  input  logic        seq_restart,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        first_read,
  input  logic [31:0] next_unread,
  input  logic [31:0] lead_unread,
  input  logic        busy_after,
  input  logic        active_after,
  input  logic        carrier_record,
  input  logic        code_record,
  input  logic        start_hit,
  input  logic        stop_hit,
  input  logic        carrier_hit,
  input  logic        code_hit,
  input  logic        bits_hit,
  input  logic        code_applied,
  input  logic        start_applied,
  input  logic [30:0] start_applied_count,
  input  logic        locked,
  input  logic        bit_value,
  input  logic [31:0] nco_phase,
  input  logic [31:0] nco_frequency,
  input  logic [13:0] nco_chip,
  input  logic [23:0] nco_fraction,
  output logic        aided_mode,
  output logic        dll_enable,
  output logic        fll_enable,
  output logic [13:0] length_less_one,
  output logic [9:0]  hold,
  output logic [16:0] reciprocal,
  output logic [4:0]  dll_shift,
  output logic [4:0]  fll_shift,
  output logic [12:0] threshold,
  output logic [23:0] rate_base,
  output logic [31:0] start_at,
  output logic [31:0] stop_at,
  output logic [31:0] stop_at_next,
  output logic [31:0] carrier_count,
  output logic [31:0] carrier_frequency,
  output logic [31:0] carrier_phase,
  output logic [31:0] code_count,
  output logic [23:0] code_rate,
  output logic [31:0] code_phase,
  output logic [31:0] bit_count,
  output logic [31:0] bit_word,
  output logic        start_armed,
  output logic        stop_armed,
  output logic        carrier_armed,
  output logic        code_armed,
  output logic        bits_armed,
  output logic        code_arm,
  output logic        write_phase,
  output logic        write_frequency,
  output logic        write_chip,
  output logic        write_fraction,
  output logic        code_write,
  output logic [8:0]  code_address,
  output logic [31:0] write_data,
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
  localparam logic [11:0] OFFSET_LOCK_THRESHOLD = 12'h00C;
  localparam logic [11:0] OFFSET_START_COUNT = 12'h00D;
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

  // A count is late when it has been read: below next_unread, or equal
  // to it while that sample is read in this cycle. Starts and code aidings
  // must lie 16 samples further, beyond lead_unread in the same way.

  // ------------------------------------------------------------------
  // Request register
  // ------------------------------------------------------------------
  logic        request_write;
  logic        request_read;
  logic [11:0] request_offset;
  logic [31:0] request_data;
  logic        selected;

  assign selected = (reg_address[15:12] == 4'(UNIT_CHANNEL0 + 4'(CHANNEL)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_read <= 1'b0;
    end
    else begin
      request_write <= reg_write & selected;
      request_read <= reg_read & selected;
    end
  end

  always_ff @(posedge clk) begin
    if ((reg_write || reg_read) && selected) begin
      request_offset <= reg_address[11:0];
      request_data <= reg_wdata;
    end
  end

  assign write_data = request_data;
  assign code_address = request_offset[8:0];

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
  logic        carrier_idle;
  logic        code_idle;
  logic        accept;

  assign code_window = (request_offset[11:9] == 3'b100);
  assign start_armed_after = start_armed & ~start_hit;
  assign stop_armed_after = stop_armed & ~stop_hit;
  assign carrier_armed_after = carrier_armed & ~carrier_hit;
  assign code_armed_after = code_armed & ~code_hit;
  assign bits_armed_after = bits_armed & ~bits_hit;
  assign busy_now = busy_after | start_armed_after;
  assign carrier_idle = ~carrier_armed_after & ~carrier_record;
  assign code_idle = ~code_armed_after & ~code_record;

  function automatic logic unread(input logic [31:0] count, input logic [31:0] limit,
                                  input logic taken);
    unread = (count >= limit) & ~(taken & (count == limit));
  endfunction

  always_comb begin
    accept = 1'b0;
    if (code_window) begin
      accept = ~busy_now;
    end
    else begin
      case (request_offset)
        OFFSET_CONTROL, OFFSET_RECIPROCAL, OFFSET_DLL_SHIFT, OFFSET_FLL_SHIFT,
        OFFSET_LOCK_THRESHOLD: begin
          accept = 1'b1;
        end
        OFFSET_CODE_LENGTH: begin
          accept = ~busy_now & (request_data[13:0] != 14'd0);
        end
        OFFSET_CARRIER_FREQUENCY, OFFSET_CARRIER_PHASE, OFFSET_CODE_RATE, OFFSET_CODE_CHIP,
        OFFSET_CODE_FRACTION: begin
          accept = ~busy_now;
        end
        OFFSET_HOLD: begin
          accept = ~busy_now & (request_data[9:0] >= 10'd16);
        end
        OFFSET_START_AT: begin
          accept = ~busy_now & unread(request_data, lead_unread, first_read);
        end
        OFFSET_START_NOW: begin
          accept = ~busy_now;
        end
        OFFSET_STOP_AT: begin
          accept = unread(request_data, next_unread, first_read);
        end
        OFFSET_STOP_NOW: begin
          accept = 1'b1;
        end
        OFFSET_CARRIER_COUNT, OFFSET_CARRIER_AID_FREQUENCY: begin
          accept = carrier_idle;
        end
        OFFSET_CARRIER_AID_PHASE: begin
          accept = carrier_idle & unread(carrier_count, next_unread, first_read);
        end
        OFFSET_CODE_COUNT, OFFSET_CODE_AID_RATE: begin
          accept = code_idle;
        end
        OFFSET_CODE_AID_PHASE: begin
          accept = code_idle & unread(code_count, lead_unread, first_read);
        end
        OFFSET_BIT_COUNT: begin
          accept = ~bits_armed_after;
        end
        OFFSET_BIT_WORD: begin
          accept = ~bits_armed_after & unread(bit_count, next_unread, first_read);
        end
        default: begin
          accept = 1'b0;
        end
      endcase
    end
  end

  logic written;

  assign written = request_write & accept;

  function automatic logic hit(input logic [11:0] offset, input logic [11:0] target);
    hit = (offset == target);
  endfunction

  assign code_write = written & code_window;
  assign write_phase = written & hit(request_offset, OFFSET_CARRIER_PHASE);
  assign write_frequency = written & hit(request_offset, OFFSET_CARRIER_FREQUENCY);
  assign write_chip = written & hit(request_offset, OFFSET_CODE_CHIP);
  assign write_fraction = written & hit(request_offset, OFFSET_CODE_FRACTION);
  assign code_arm = written & hit(request_offset, OFFSET_CODE_AID_PHASE);
  assign invalidate = write_chip | write_fraction
                    | (written & hit(request_offset, OFFSET_CODE_LENGTH));

  // ------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------
  logic [13:0] length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aided_mode <= 1'b0;
      dll_enable <= 1'b0;
      fll_enable <= 1'b0;
      length <= 14'd1023;
      length_less_one <= 14'd1022;
      hold <= 10'd64;
      reciprocal <= '0;
      dll_shift <= '0;
      fll_shift <= '0;
      threshold <= '0;
    end
    else if (written) begin
      case (request_offset)
        OFFSET_CONTROL: begin
          aided_mode <= request_data[0];
          dll_enable <= request_data[1];
          fll_enable <= request_data[2];
        end
        OFFSET_CODE_LENGTH: begin
          length <= request_data[13:0];
          length_less_one <= request_data[13:0] - 14'd1;
        end
        OFFSET_HOLD: begin
          hold <= request_data[9:0];
        end
        OFFSET_RECIPROCAL: begin
          reciprocal <= request_data[16:0];
        end
        OFFSET_DLL_SHIFT: begin
          dll_shift <= request_data[4:0];
        end
        OFFSET_FLL_SHIFT: begin
          fll_shift <= request_data[4:0];
        end
        OFFSET_LOCK_THRESHOLD: begin
          threshold <= request_data[12:0];
        end
        default: begin
        end
      endcase
    end
  end

  // a code aiding that takes effect becomes the base of the code rate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_base <= '0;
    end
    else if (written && request_offset == OFFSET_CODE_RATE) begin
      rate_base <= request_data[23:0];
    end
    else if (code_applied) begin
      rate_base <= code_rate;
    end
  end

  logic [30:0] start_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
    end
    else if (start_applied) begin
      start_count <= start_applied_count;
    end
  end

  // ------------------------------------------------------------------
  // Start, stop and aiding
  // ------------------------------------------------------------------
  // a stop can fall on the very next sample, so the count comparison of
  // the stream takes the value being written
  always_comb begin
    stop_at_next = stop_at;
    if (written && request_offset == OFFSET_STOP_AT) begin
      stop_at_next = request_data;
    end
    else if (written && request_offset == OFFSET_STOP_NOW) begin
      stop_at_next = next_unread + 32'(first_read);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_at <= '0;
    end
    else begin
      stop_at <= stop_at_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_at <= '0;
      carrier_count <= '0;
      carrier_frequency <= '0;
      carrier_phase <= '0;
      code_count <= '0;
      code_rate <= '0;
      code_phase <= '0;
      bit_count <= '0;
      bit_word <= '0;
    end
    else if (written) begin
      case (request_offset)
        OFFSET_START_AT: begin
          start_at <= request_data;
        end
        OFFSET_START_NOW: begin
          start_at <= lead_unread + 32'(first_read);
        end
        OFFSET_CARRIER_COUNT: begin
          carrier_count <= request_data;
        end
        OFFSET_CARRIER_AID_FREQUENCY: begin
          carrier_frequency <= request_data;
        end
        OFFSET_CARRIER_AID_PHASE: begin
          carrier_phase <= request_data;
        end
        OFFSET_CODE_COUNT: begin
          code_count <= request_data;
        end
        OFFSET_CODE_AID_RATE: begin
          code_rate <= request_data[23:0];
        end
        OFFSET_CODE_AID_PHASE: begin
          code_phase <= request_data;
        end
        OFFSET_BIT_COUNT: begin
          bit_count <= request_data;
        end
        OFFSET_BIT_WORD: begin
          bit_word <= request_data;
        end
        default: begin
        end
      endcase
    end
  end

  logic start_written;
  logic stop_written;

  assign start_written = written & (hit(request_offset, OFFSET_START_AT)
                                    | hit(request_offset, OFFSET_START_NOW));
  assign stop_written = written & (hit(request_offset, OFFSET_STOP_AT)
                                   | hit(request_offset, OFFSET_STOP_NOW));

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
      carrier_armed <= carrier_armed_after
                     | (written & hit(request_offset, OFFSET_CARRIER_AID_PHASE));
      code_armed <= code_armed_after | code_arm;
      bits_armed <= bits_armed_after | (written & hit(request_offset, OFFSET_BIT_WORD));
    end
  end

  // ------------------------------------------------------------------
  // Read data and refusal, two cycles after the request
  // ------------------------------------------------------------------
  logic [31:0] status;
  logic [31:0] read_value;
  logic        read_known;

  assign status = {23'd0, bit_value, locked, bits_armed_after, ~code_idle, ~carrier_idle,
                   stop_armed_after, start_armed_after, active_after, busy_now};

  always_comb begin
    read_known = 1'b1;
    case (request_offset)
      OFFSET_CONTROL: read_value = {29'd0, fll_enable, dll_enable, aided_mode};
      OFFSET_STATUS: read_value = status;
      OFFSET_CODE_LENGTH: read_value = {18'd0, length};
      OFFSET_CARRIER_FREQUENCY: read_value = nco_frequency;
      OFFSET_CARRIER_PHASE: read_value = nco_phase;
      OFFSET_CODE_RATE: read_value = {8'd0, rate_base};
      OFFSET_CODE_CHIP: read_value = {18'd0, nco_chip};
      OFFSET_CODE_FRACTION: read_value = {8'd0, nco_fraction};
      OFFSET_HOLD: read_value = {22'd0, hold};
      OFFSET_RECIPROCAL: read_value = {15'd0, reciprocal};
      OFFSET_DLL_SHIFT: read_value = {27'd0, dll_shift};
      OFFSET_FLL_SHIFT: read_value = {27'd0, fll_shift};
      OFFSET_LOCK_THRESHOLD: read_value = {19'd0, threshold};
      OFFSET_START_COUNT: read_value = {1'b0, start_count};
      OFFSET_START_AT: read_value = start_at;
      OFFSET_STOP_AT: read_value = stop_at;
      OFFSET_START_NOW, OFFSET_STOP_NOW: read_value = 32'd0;
      OFFSET_CARRIER_COUNT: read_value = carrier_count;
      OFFSET_CARRIER_AID_FREQUENCY: read_value = carrier_frequency;
      OFFSET_CARRIER_AID_PHASE: read_value = carrier_phase;
      OFFSET_CODE_COUNT: read_value = code_count;
      OFFSET_CODE_AID_RATE: read_value = {8'd0, code_rate};
      OFFSET_CODE_AID_PHASE: read_value = code_phase;
      OFFSET_BIT_COUNT: read_value = bit_count;
      OFFSET_BIT_WORD: read_value = bit_word;
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end
    else begin
      reg_rdata <= (request_read && read_known) ? read_value : 32'd0;
      reg_error <= (request_read & ~read_known) | (request_write & ~accept);
    end
  end

endmodule
