// ------------------------------------------------------------------
// command_arbiter.sv: response packet priority and queue writer
// ------------------------------------------------------------------
module command_arbiter #(
  parameter int NUM_CHANNELS = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [4:0]                  queue_count,
  output logic                        queue_space,
  output logic                        write_valid,
  output logic [31:0]                 write_data,
  output logic                        write_last,

  input  logic                        read_request,
  input  logic [31:0]                 read_header,
  output logic                        read_grant,
  input  logic                        read_word_valid,
  input  logic [31:0]                 read_word_data,
  input  logic                        read_word_last,

  input  logic                        error_request,
  input  logic [31:0]                 error_word,
  output logic                        error_grant,

  input  logic [NUM_CHANNELS-1:0]     report_valid,
  input  logic [NUM_CHANNELS*128-1:0] report_data,
  input  logic                        capture_slip,
  input  logic                        seq_restart,
  output logic [2:0]                  report_drops
);

  localparam logic [31:0] WORD_FILLER = 32'h0000_0000;
  localparam logic [31:0] WORD_REPORT = 32'h3000_0004;
  localparam logic [31:0] WORD_SLIP = 32'h4000_0000;
  localparam logic [31:0] WORD_RESTART = 32'h5000_0000;
  localparam logic [31:0] WORD_RESET = 32'h6000_0000;

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_RESET,
    WRITER_READ,
    WRITER_REPORT
  } writer_t;

  writer_t                 writer;
  logic                    reset_pending;
  logic                    restart_pending;
  logic                    slip_pending;
  logic [NUM_CHANNELS-1:0] report_pending;
  logic [127:0]            report_buffer;
  logic [1:0]              report_word;
  logic                    report_clock;

  logic                    room_one;
  logic                    room_two;
  logic                    room_report;
  logic                    reset_grant;
  logic                    restart_grant;
  logic                    slip_grant;
  logic [NUM_CHANNELS-1:0] report_grant;
  logic                    report_granted;
  logic [3:0]              report_channel;

  // ------------------------------------------------------------------
  // Room in the queue, counted from the registered fill level
  // ------------------------------------------------------------------
  assign room_one = queue_count <= 5'd15;
  assign room_two = queue_count <= 5'd14;
  assign room_report = queue_count <= 5'd11;

  // the parser checks for room before each read, and nothing else is written until its data
  // word arrives, because the read owns the write port for the whole packet
  assign queue_space = room_one;

  // ------------------------------------------------------------------
  // Grant in priority order, at packet boundaries only
  // ------------------------------------------------------------------
  always_comb begin
    reset_grant = 1'b0;
    read_grant = 1'b0;
    error_grant = 1'b0;
    restart_grant = 1'b0;
    slip_grant = 1'b0;
    report_grant = '0;
    report_granted = 1'b0;
    report_channel = 4'h0;
    if (writer == WRITER_IDLE) begin
      if (reset_pending && room_two) begin
        reset_grant = 1'b1;
      end
      else if (read_request && room_one) begin
        read_grant = 1'b1;
      end
      else if (error_request && room_one) begin
        error_grant = 1'b1;
      end
      else if (restart_pending && room_one) begin
        restart_grant = 1'b1;
      end
      else if (slip_pending && room_one) begin
        slip_grant = 1'b1;
      end
      else if (room_report && !seq_restart) begin
        // a report is not taken in the cycle of its own report_valid, while report_data changes
        for (int channel = NUM_CHANNELS - 1; channel >= 0; channel--) begin
          if (report_pending[channel] && !report_valid[channel]) begin
            report_grant = '0;
            report_grant[channel] = 1'b1;
            report_granted = 1'b1;
            report_channel = 4'(channel);
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Queue write port
  // ------------------------------------------------------------------
  always_comb begin
    write_valid = 1'b0;
    write_data = WORD_FILLER;
    write_last = 1'b1;
    case (writer)
      WRITER_IDLE: begin
        write_valid = reset_grant | read_grant | error_grant | restart_grant | slip_grant |
                      report_granted;
        if (read_grant) begin
          write_data = read_header;
          write_last = 1'b0;
        end
        else if (error_grant) begin
          write_data = error_word;
        end
        else if (restart_grant) begin
          write_data = WORD_RESTART;
        end
        else if (slip_grant) begin
          write_data = WORD_SLIP;
        end
        else if (report_granted) begin
          write_data = WORD_REPORT | {4'h0, report_channel, 24'h00_0000};
          write_last = 1'b0;
        end
      end
      WRITER_RESET: begin
        write_valid = 1'b1;
        write_data = WORD_RESET;
      end
      WRITER_READ: begin
        write_valid = read_word_valid;
        write_data = read_word_data;
        write_last = read_word_last;
      end
      default: begin
        write_valid = 1'b1;
        write_data = report_buffer[32*report_word +: 32];
        write_last = report_word == 2'd3;
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Writer state
  // ------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer <= WRITER_IDLE;
      report_word <= 2'd0;
    end
    else begin
      case (writer)
        WRITER_IDLE: begin
          report_word <= 2'd0;
          if (reset_grant) begin
            writer <= WRITER_RESET;
          end
          else if (read_grant) begin
            writer <= WRITER_READ;
          end
          else if (report_granted) begin
            writer <= WRITER_REPORT;
          end
        end
        WRITER_RESET: begin
          writer <= WRITER_IDLE;
        end
        WRITER_READ: begin
          if (read_word_valid && read_word_last) begin
            writer <= WRITER_IDLE;
          end
        end
        default: begin
          report_word <= report_word + 2'd1;
          if (report_word == 2'd3) begin
            writer <= WRITER_IDLE;
          end
        end
      endcase
    end
  end

  register_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_granted),
    .test_enable (scan_en),
    .gated_clock (report_clock)
  );

  always_ff @(posedge report_clock) begin
    report_buffer <= report_data[128*report_channel +: 128];
  end

  // ------------------------------------------------------------------
  // Waiting events
  // ------------------------------------------------------------------
  // later relocks and slips merge into the notice that is still waiting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
      restart_pending <= 1'b0;
      slip_pending <= 1'b0;
      report_pending <= '0;
    end
    else begin
      if (reset_grant) begin
        reset_pending <= 1'b0;
      end
      restart_pending <= seq_restart | (restart_pending & !restart_grant);
      slip_pending <= capture_slip | (slip_pending & !slip_grant);
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        report_pending[channel] <= !seq_restart &
                                   (report_valid[channel] |
                                    (report_pending[channel] & !report_grant[channel]));
      end
    end
  end

  // a waiting report is lost when its channel reports again, and every waiting or new report is
  // lost at a relock
  always_comb begin
    report_drops = 3'd0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (report_pending[channel] && (report_valid[channel] || seq_restart)) begin
        report_drops = report_drops + 3'd1;
      end
      if (report_valid[channel] && seq_restart) begin
        report_drops = report_drops + 3'd1;
      end
    end
  end

endmodule
