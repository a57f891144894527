// ------------------------------------------------------------------
// command_parser.sv: command packet parser and register bus master
// ------------------------------------------------------------------
module command_parser
  import agraffe_pkg::*;
#(
  parameter int NUM_CHANNELS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        word_valid,
  output logic        word_take,

  output logic        reg_write,
  output logic        reg_read,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  output logic        read_request,
  output logic [31:0] read_header,
  input  logic        read_grant,
  output logic        read_word_valid,
  output logic [31:0] read_word_data,
  output logic        read_word_last,
  input  logic        queue_space,

  output logic        error_request,
  output logic [31:0] error_word,
  input  logic        error_grant
);

  // ------------------------------------------------------------------
  // Packet fields
  // ------------------------------------------------------------------
  localparam logic [3:0] OPCODE_NO_OPERATION = 4'h0;
  localparam logic [3:0] OPCODE_REGISTER_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_REGISTER_READ = 4'h2;
  localparam logic [3:0] OPCODE_CODE_LOAD = 4'h3;
  localparam logic [3:0] OPCODE_CHANNEL_START = 4'h4;
  localparam logic [3:0] OPCODE_CHANNEL_STOP = 4'h5;
  localparam logic [3:0] OPCODE_CARRIER_AIDING = 4'h6;
  localparam logic [3:0] OPCODE_CODE_AIDING = 4'h7;
  localparam logic [3:0] OPCODE_BIT_AIDING = 4'h8;

  localparam logic [3:0] RESPONSE_READ_DATA = 4'h1;
  localparam logic [3:0] RESPONSE_ERROR = 4'h2;

  localparam logic [3:0] ERROR_NONE = 4'h0;
  localparam logic [3:0] ERROR_UNKNOWN_OPCODE = 4'h1;
  localparam logic [3:0] ERROR_BAD_LENGTH = 4'h2;
  localparam logic [3:0] ERROR_BAD_ADDRESS = 4'h3;
  localparam logic [3:0] ERROR_REFUSED = 4'h4;

  localparam logic [11:0] MAXIMUM_WRITE_LENGTH = 12'd321;
  localparam logic [15:0] MAXIMUM_READ_COUNT = 16'd512;
  localparam logic [11:0] COMMAND_LAST_REGISTER = 12'h004;
  localparam logic [3:0]  LAST_UNIT = UNIT_CHANNEL0 + 4'(NUM_CHANNELS - 1);

  typedef enum logic [3:0] {
    STATE_DROP,
    STATE_HEADER,
    STATE_PAYLOAD,
    STATE_WRITE_WAIT,
    STATE_READ_REQUEST,
    STATE_READ_ISSUE,
    STATE_READ_WAIT,
    STATE_READ_FILL,
    STATE_ERROR
  } state_t;

  function automatic logic address_present(input logic [15:0] address);
    if (address[15:12] == UNIT_COMMAND) begin
      return address[11:0] <= COMMAND_LAST_REGISTER;
    end
    return address[15:12] <= LAST_UNIT;
  endfunction

  state_t      state;
  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [7:0]  tag;
  logic [8:0]  length;
  logic [8:0]  position;
  logic [15:0] address;
  logic [9:0]  remaining;
  logic        word_was_last;
  logic [3:0]  error_code;
  logic        drop_after_error;
  logic [2:0]  response_delay;
  logic [31:0] response_data;
  logic        response_error;
  logic        response_valid;
  logic        response_clock;

  // ------------------------------------------------------------------
  // Header decode
  // ------------------------------------------------------------------
  logic [3:0]  header_opcode;
  logic [3:0]  header_target;
  logic [11:0] header_length;
  logic        header_known;
  logic        header_channel;
  logic [11:0] header_minimum;
  logic [11:0] header_maximum;
  logic [7:0]  header_control;
  logic [3:0]  header_error;
  logic [15:0] header_address;

  assign header_opcode = word_data[31:28];
  assign header_target = word_data[27:24];
  assign header_length = word_data[11:0];

  always_comb begin
    header_known = 1'b1;
    header_channel = 1'b1;
    header_minimum = 12'd0;
    header_maximum = 12'd0;
    header_control = 8'h00;
    case (header_opcode)
      OPCODE_NO_OPERATION: begin
        header_channel = 1'b0;
      end
      OPCODE_REGISTER_WRITE: begin
        header_channel = 1'b0;
        header_minimum = 12'd2;
        header_maximum = MAXIMUM_WRITE_LENGTH;
      end
      OPCODE_REGISTER_READ: begin
        header_channel = 1'b0;
        header_minimum = 12'd1;
        header_maximum = 12'd1;
      end
      OPCODE_CODE_LOAD: begin
        header_minimum = 12'd2;
        header_maximum = MAXIMUM_WRITE_LENGTH;
      end
      OPCODE_CHANNEL_START: begin
        header_maximum = 12'd1;
        header_control = 8'hF0;
      end
      OPCODE_CHANNEL_STOP: begin
        header_maximum = 12'd1;
        header_control = 8'hF2;
      end
      OPCODE_CARRIER_AIDING: begin
        header_minimum = 12'd3;
        header_maximum = 12'd3;
        header_control = 8'hF4;
      end
      OPCODE_CODE_AIDING: begin
        header_minimum = 12'd3;
        header_maximum = 12'd3;
        header_control = 8'hF8;
      end
      OPCODE_BIT_AIDING: begin
        header_minimum = 12'd2;
        header_maximum = 12'd2;
        header_control = 8'hFC;
      end
      default: begin
        header_known = 1'b0;
        header_channel = 1'b0;
      end
    endcase
  end

  always_comb begin
    header_error = ERROR_NONE;
    if (!header_known) begin
      header_error = ERROR_UNKNOWN_OPCODE;
    end
    else if (header_length < header_minimum || header_length > header_maximum) begin
      header_error = ERROR_BAD_LENGTH;
    end
    else if (word_last != (header_length == 12'd0)) begin
      header_error = ERROR_BAD_LENGTH;
    end
    else if (header_channel && header_target >= 4'(NUM_CHANNELS)) begin
      header_error = ERROR_BAD_ADDRESS;
    end
  end

  // channel control base, plus one for the at-once variants of start and stop
  assign header_address = {UNIT_CHANNEL0[3:1], header_target[0], 4'h0,
                           header_control[7:1], header_control[0] | (header_length == 12'd0)};

  // ------------------------------------------------------------------
  // Payload decode
  // ------------------------------------------------------------------
  logic        payload_first;
  logic [15:0] payload_count;
  logic        payload_present;
  logic [3:0]  payload_error;

  assign payload_first = (position == 9'd1) && (opcode == OPCODE_REGISTER_WRITE ||
                                                opcode == OPCODE_REGISTER_READ ||
                                                opcode == OPCODE_CODE_LOAD);
  assign payload_count = word_data[31:16];

  // the code memory ends at offset 511, where address bit 9 would carry
  assign payload_present = address_present(address) && !(opcode == OPCODE_CODE_LOAD && address[9]);

  always_comb begin
    payload_error = ERROR_NONE;
    if (word_last != (position == length)) begin
      payload_error = ERROR_BAD_LENGTH;
    end
    else if (payload_first) begin
      case (opcode)
        OPCODE_REGISTER_READ: begin
          if (payload_count == 16'd0 || payload_count > MAXIMUM_READ_COUNT) begin
            payload_error = ERROR_BAD_LENGTH;
          end
        end
        OPCODE_REGISTER_WRITE: begin
          if (word_data[31:16] != 16'd0) begin
            payload_error = ERROR_BAD_ADDRESS;
          end
        end
        default: begin
          if (word_data[31:9] != 23'd0) begin
            payload_error = ERROR_BAD_ADDRESS;
          end
        end
      endcase
    end
    else if (!payload_present) begin
      payload_error = ERROR_BAD_ADDRESS;
    end
  end

  // ------------------------------------------------------------------
  // Register bus response, two cycles after the access
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_delay <= 3'b000;
    end
    else begin
      response_delay <= {response_delay[1:0], reg_write | reg_read};
    end
  end

  register_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_delay[1]),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= reg_rdata;
    response_error <= reg_error;
  end

  assign response_valid = response_delay[2];

  // ------------------------------------------------------------------
  // Word handshake and response requests
  // ------------------------------------------------------------------
  assign word_take = word_valid && (state == STATE_DROP || state == STATE_HEADER ||
                                    state == STATE_PAYLOAD);

  assign read_request = state == STATE_READ_REQUEST;
  assign read_header = {RESPONSE_READ_DATA, target, tag, 4'h0, 2'b00, remaining};

  always_comb begin
    read_word_valid = 1'b0;
    read_word_data = 32'd0;
    if (state == STATE_READ_WAIT) begin
      read_word_valid = response_valid;
      read_word_data = response_error ? 32'd0 : response_data;
    end
    else if (state == STATE_READ_FILL) begin
      read_word_valid = queue_space;
    end
  end

  assign read_word_last = remaining == 10'd1;

  assign error_request = state == STATE_ERROR;
  assign error_word = {RESPONSE_ERROR, target, tag, error_code, 12'd0};

  // ------------------------------------------------------------------
  // Loads of the header, address and bus registers
  // ------------------------------------------------------------------
  logic header_load;
  logic address_load;
  logic write_issue;
  logic read_issue;
  logic header_clock;
  logic address_clock;
  logic bus_address_clock;
  logic bus_data_clock;

  always_comb begin
    header_load = 1'b0;
    address_load = 1'b0;
    write_issue = 1'b0;
    read_issue = 1'b0;
    case (state)
      STATE_HEADER: begin
        header_load = word_valid;
        address_load = word_valid;
        write_issue = word_valid && header_error == ERROR_NONE && header_length == 12'd0 &&
                      header_channel;
      end
      STATE_PAYLOAD: begin
        address_load = word_valid && payload_error == ERROR_NONE;
        write_issue = word_valid && payload_error == ERROR_NONE && !payload_first;
      end
      STATE_READ_ISSUE: begin
        read_issue = address_present(address) && queue_space;
      end
      STATE_READ_WAIT: begin
        address_load = response_valid;
      end
      default: ;
    endcase
  end

  // ------------------------------------------------------------------
  // Header fields
  // ------------------------------------------------------------------
  register_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      opcode <= OPCODE_NO_OPERATION;
      target <= 4'h0;
      tag <= 8'h00;
      length <= 9'd0;
    end
    else begin
      opcode <= header_opcode;
      target <= header_target;
      tag <= word_data[23:16];
      length <= header_length[8:0];
    end
  end

  // ------------------------------------------------------------------
  // Packet address
  // ------------------------------------------------------------------
  register_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      address <= 16'h0000;
    end
    else if (state == STATE_HEADER) begin
      address <= header_address;
    end
    else if (state == STATE_PAYLOAD && payload_first && opcode == OPCODE_CODE_LOAD) begin
      address <= {UNIT_CHANNEL0[3:1], target[0], 3'b100, word_data[8:0]};
    end
    else if (state == STATE_PAYLOAD && payload_first) begin
      address <= word_data[15:0];
    end
    else begin
      address <= address + 16'd1;
    end
  end

  // ------------------------------------------------------------------
  // Register bus address and write data
  // ------------------------------------------------------------------
  register_clock_gate u_bus_address_gate (
    .clk         (clk),
    .enable      (write_issue || read_issue),
    .test_enable (scan_en),
    .gated_clock (bus_address_clock)
  );

  always_ff @(posedge bus_address_clock or negedge rst_n) begin
    if (!rst_n) begin
      reg_address <= 16'h0000;
    end
    else if (state == STATE_HEADER) begin
      reg_address <= header_address;
    end
    else begin
      reg_address <= address;
    end
  end

  register_clock_gate u_bus_data_gate (
    .clk         (clk),
    .enable      (write_issue),
    .test_enable (scan_en),
    .gated_clock (bus_data_clock)
  );

  always_ff @(posedge bus_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      reg_wdata <= 32'd0;
    end
    else if (state == STATE_HEADER) begin
      reg_wdata <= 32'd0;
    end
    else begin
      reg_wdata <= word_data;
    end
  end

  // ------------------------------------------------------------------
  // Parser state
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_DROP;
      position <= 9'd0;
      remaining <= 10'd0;
      word_was_last <= 1'b0;
      error_code <= ERROR_NONE;
      drop_after_error <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
    end
    else begin
      reg_write <= write_issue;
      reg_read <= read_issue;
      case (state)

        // drop to the end of the packet
        STATE_DROP: begin
          if (word_valid && word_last) begin
            state <= STATE_HEADER;
          end
        end

        // header word
        STATE_HEADER: begin
          if (word_valid) begin
            position <= 9'd1;
            if (header_error != ERROR_NONE) begin
              error_code <= header_error;
              drop_after_error <= !word_last;
              state <= STATE_ERROR;
            end
            else if (header_length != 12'd0) begin
              state <= STATE_PAYLOAD;
            end
            else if (header_channel) begin
              word_was_last <= 1'b1;
              state <= STATE_WRITE_WAIT;
            end
          end
        end

        // payload words
        STATE_PAYLOAD: begin
          if (word_valid) begin
            position <= position + 9'd1;
            if (payload_error != ERROR_NONE) begin
              error_code <= payload_error;
              drop_after_error <= !word_last;
              state <= STATE_ERROR;
            end
            else if (payload_first) begin
              if (opcode == OPCODE_REGISTER_READ) begin
                remaining <= payload_count[9:0];
                state <= STATE_READ_REQUEST;
              end
            end
            else begin
              word_was_last <= word_last;
              state <= STATE_WRITE_WAIT;
            end
          end
        end

        // refusal known before the next word
        STATE_WRITE_WAIT: begin
          if (response_valid) begin
            if (response_error) begin
              error_code <= ERROR_REFUSED;
              drop_after_error <= !word_was_last;
              state <= STATE_ERROR;
            end
            else if (word_was_last) begin
              state <= STATE_HEADER;
            end
            else begin
              state <= STATE_PAYLOAD;
            end
          end
        end

        // read data header queued
        STATE_READ_REQUEST: begin
          if (read_grant) begin
            state <= STATE_READ_ISSUE;
          end
        end

        // one read at a time, each with a queue entry kept free for it
        STATE_READ_ISSUE: begin
          if (!address_present(address)) begin
            error_code <= ERROR_BAD_ADDRESS;
            drop_after_error <= 1'b0;
            state <= STATE_READ_FILL;
          end
          else if (queue_space) begin
            state <= STATE_READ_WAIT;
          end
        end

        STATE_READ_WAIT: begin
          if (response_valid) begin
            remaining <= remaining - 10'd1;
            if (response_error) begin
              error_code <= ERROR_REFUSED;
              drop_after_error <= 1'b0;
            end
            if (remaining == 10'd1) begin
              state <= response_error ? STATE_ERROR : STATE_HEADER;
            end
            else begin
              state <= response_error ? STATE_READ_FILL : STATE_READ_ISSUE;
            end
          end
        end

        // zero words after a failed read
        STATE_READ_FILL: begin
          if (queue_space) begin
            remaining <= remaining - 10'd1;
            if (remaining == 10'd1) begin
              state <= STATE_ERROR;
            end
          end
        end

        STATE_ERROR: begin
          if (error_grant) begin
            state <= drop_after_error ? STATE_DROP : STATE_HEADER;
          end
        end

        default: begin
          state <= STATE_DROP;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(reg_write && reg_read))
    else $error("register write and read in one cycle");

endmodule
