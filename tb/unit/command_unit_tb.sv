// ------------------------------------------------------------------
// command_unit_tb.sv: command unit testbench with register stand-ins
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module command_unit_tb;

  parameter int NUM_CHANNELS = 2;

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
  localparam logic [3:0] RESPONSE_CHANNEL_REPORT = 4'h3;
  localparam logic [3:0] RESPONSE_SLIP = 4'h4;
  localparam logic [3:0] RESPONSE_RESTART = 4'h5;
  localparam logic [3:0] RESPONSE_RESET = 4'h6;

  localparam logic [3:0] ERROR_UNKNOWN_OPCODE = 4'h1;
  localparam logic [3:0] ERROR_BAD_LENGTH = 4'h2;
  localparam logic [3:0] ERROR_BAD_ADDRESS = 4'h3;
  localparam logic [3:0] ERROR_REFUSED = 4'h4;

  localparam logic [31:0] IDENTITY = 32'h4147_0100 | 32'(NUM_CHANNELS);
  localparam logic [15:0] LAST_CHANNEL_END = 16'h4FFF + 16'(16'h1000 * (NUM_CHANNELS - 1));

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // ------------------------------------------------------------------
  // Clock, reset and device
  // ------------------------------------------------------------------
  logic                        clk = 1'b0;
  logic                        rst_n = 1'b1;
  logic [31:0]                 cmd_data = '0;
  logic                        cmd_last = 1'b0;
  logic                        cmd_valid = 1'b0;
  logic                        cmd_ready;
  logic [31:0]                 rsp_data;
  logic                        rsp_last;
  logic                        rsp_valid;
  logic                        rsp_ready = 1'b0;
  logic                        reg_write;
  logic                        reg_read;
  logic [15:0]                 reg_address;
  logic [31:0]                 reg_wdata;
  logic [31:0]                 reg_rdata = '0;
  logic                        reg_error = 1'b0;
  logic [NUM_CHANNELS-1:0]     report_valid = '0;
  logic [NUM_CHANNELS*128-1:0] report_data = '0;
  logic                        capture_slip = 1'b0;
  logic                        seq_restart = 1'b0;

  always #4 clk = !clk;

  command_unit #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_data     (cmd_data),
    .cmd_last     (cmd_last),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .rsp_data     (rsp_data),
    .rsp_last     (rsp_last),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .reg_write    (reg_write),
    .reg_read     (reg_read),
    .reg_address  (reg_address),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .report_valid (report_valid),
    .report_data  (report_data),
    .capture_slip (capture_slip),
    .seq_restart  (seq_restart)
  );

  int failures = 0;
  int cycle = 0;
  int trace = 0;

  // stimulus changes just after the rising edge and monitors sample at the falling edge, so the
  // bench has no race with the device in either simulator
  always @(posedge clk) begin
    cycle++;
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // ------------------------------------------------------------------
  // Register bus stand-ins
  // ------------------------------------------------------------------
  // Units 1 to 3 are plain register files that refuse reads at offset 0xFFE and writes at
  // offset 0xFFF. Channels refuse code writes while running and aiding whose sample count is
  // below sample_now, at the write of the packet's last word.
  logic [31:0] unit_memory [16][4096];
  bit          running [2];
  logic [31:0] sample_now = 32'd1000;
  logic [31:0] stage_rdata = '0;
  logic        stage_error = 1'b0;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
  } access_t;

  access_t access_log [$];
  access_t access_expected [$];

  function automatic bit address_present(input logic [15:0] address);
    if (address[15:12] == 4'h0) begin
      return address[11:0] <= 12'h004;
    end
    return address[15:12] <= 4'(3 + NUM_CHANNELS);
  endfunction

  function automatic bit unit_refuses(input bit write, input logic [15:0] address);
    logic [3:0]  unit;
    logic [11:0] offset;
    int          channel;
    unit = address[15:12];
    offset = address[11:0];
    channel = int'(unit) - 4;
    if (unit >= 4'h1 && unit <= 4'h3) begin
      return write ? offset == 12'hFFF : offset == 12'hFFE;
    end
    if (unit >= 4'h4 && write) begin
      if (offset >= 12'h800 && offset <= 12'h9FF) begin
        return running[channel];
      end
      if (offset == 12'h0F6 || offset == 12'h0FA || offset == 12'h0FD) begin
        return unit_memory[unit][offset - 12'(offset == 12'h0FD ? 1 : 2)] < sample_now;
      end
    end
    return 1'b0;
  endfunction

  logic [31:0] delay_rdata = '0;
  logic        delay_error = 1'b0;

  always @(negedge clk) begin
    stage_rdata = '0;
    stage_error = 1'b0;
    if (!rst_n) begin
      running[0] = 1'b0;
      running[1] = 1'b0;
    end
    else begin
      check(!(reg_write && reg_read), "register write and read together");
      if (reg_write || reg_read) begin
        access_log.push_back('{reg_write, reg_address, reg_write ? reg_wdata : 32'd0});
        if (trace != 0) begin
          $fdisplay(trace, "A %0d %04x %08x", reg_write, reg_address, reg_wdata);
        end
        check(address_present(reg_address), $sformatf("access to absent address %04x",
                                                      reg_address));
        if (reg_address[15:12] != 4'h0) begin
          if (unit_refuses(reg_write, reg_address)) begin
            stage_error = 1'b1;
            stage_rdata = reg_read ? 32'hDEAD_0000 | 32'(reg_address) : '0;
            if (trace != 0) begin
              $fdisplay(trace, "F");
            end
          end
          else if (reg_write) begin
            unit_memory[reg_address[15:12]][reg_address[11:0]] = reg_wdata;
            if (reg_address[15:12] >= 4'h4 && reg_address[11:0] >= 12'h0F0 &&
                reg_address[11:0] <= 12'h0F3) begin
              running[reg_address[12]] = reg_address[11:0] <= 12'h0F1;
            end
          end
          else begin
            stage_rdata = unit_memory[reg_address[15:12]][reg_address[11:0]];
            if (trace != 0) begin
              $fdisplay(trace, "D %08x", stage_rdata);
            end
          end
        end
      end
    end
  end

  // a request seen in cycle t is answered in cycle t + 2
  always @(posedge clk) begin
    #1;
    reg_rdata = rst_n ? delay_rdata : '0;
    reg_error = rst_n ? delay_error : 1'b0;
    delay_rdata = stage_rdata;
    delay_error = stage_error;
  end

  task automatic expect_access(input bit write, input logic [15:0] address,
                               input logic [31:0] data);
    access_expected.push_back('{write, address, write ? data : 32'd0});
  endtask

  task automatic check_accesses(input string name);
    check(access_log.size() == access_expected.size(),
          $sformatf("%s: %0d register accesses, expected %0d", name, access_log.size(),
                    access_expected.size()));
    for (int index = 0; index < access_log.size() && index < access_expected.size(); index++) begin
      check(access_log[index].write == access_expected[index].write &&
            access_log[index].address == access_expected[index].address &&
            access_log[index].data == access_expected[index].data,
            $sformatf("%s: access %0d is %0d %04x %08x, expected %0d %04x %08x", name, index,
                      access_log[index].write, access_log[index].address,
                      access_log[index].data, access_expected[index].write,
                      access_expected[index].address, access_expected[index].data));
    end
    access_log.delete();
    access_expected.delete();
  endtask

  // ------------------------------------------------------------------
  // Command stream driver
  // ------------------------------------------------------------------
  logic [32:0] send_queue [$];
  logic [32:0] packet [$];
  int          accepted_cycle [$];
  int          accepted_total = 0;
  bit          abort_on_reset = 1'b0;

  always @(negedge clk) begin
    if (cmd_valid && cmd_ready) begin
      accepted_cycle.push_back(cycle);
      accepted_total++;
      if (trace != 0) begin
        $fdisplay(trace, "C %0d %08x", cmd_last, cmd_data);
      end
      void'(send_queue.pop_front());
    end
  end

  always @(posedge clk) begin
    #1;
    if (send_queue.size() != 0) begin
      cmd_valid = 1'b1;
      cmd_data = send_queue[0][31:0];
      cmd_last = send_queue[0][32];
    end
    else begin
      cmd_valid = 1'b0;
      cmd_data = 32'hx;
      cmd_last = 1'bx;
    end
  end

  // a processor that gives up its packet at a reset
  always @(negedge rst_n) begin
    if (abort_on_reset) begin
      send_queue.delete();
    end
  end

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [3:0] target,
                                         input logic [7:0] tag, input logic [11:0] length);
    return {opcode, target, tag, 4'h0, length};
  endfunction

  task automatic word(input logic [31:0] data, input bit last = 1'b0);
    packet.push_back({last, data});
  endtask

  task automatic send();
    foreach (packet[index]) begin
      send_queue.push_back(packet[index]);
    end
    packet.delete();
  endtask

  task automatic wait_sent(input int settle = 40);
    int limit;
    limit = 0;
    while (send_queue.size() != 0 && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    check(send_queue.size() == 0, "command words not taken");
    repeat (settle) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Response stream monitor
  // ------------------------------------------------------------------
  logic [32:0] received [$];
  logic [32:0] expected [$];
  int          ready_mode = READY_ALWAYS;

  always @(negedge clk) begin
    if (rst_n && rsp_valid && rsp_ready) begin
      received.push_back({rsp_last, rsp_data});
      if (trace != 0) begin
        $fdisplay(trace, "R %0d %08x", rsp_last, rsp_data);
      end
    end
  end

  always @(posedge clk) begin
    #1;
    case (ready_mode)
      READY_ALWAYS: rsp_ready = 1'b1;
      READY_RANDOM: rsp_ready = 1'($urandom_range(0, 1));
      default: rsp_ready = 1'b0;
    endcase
  end

  // no port may hand over a word while the unit is in reset
  always @(negedge clk) begin
    if (!rst_n) begin
      check(!cmd_ready, "cmd_ready high in reset");
      check(!rsp_valid, "rsp_valid high in reset");
    end
  end

  always @(negedge rst_n) begin
    #0.1;
    check(!cmd_ready && !rsp_valid, "handshake not dropped at the reset edge");
  end

  function automatic logic [31:0] response(input logic [3:0] kind, input logic [3:0] source,
                                           input logic [7:0] tag, input logic [3:0] code,
                                           input logic [11:0] length);
    return {kind, source, tag, code, length};
  endfunction

  task automatic expect_word(input logic [31:0] data, input bit last = 1'b0);
    expected.push_back({last, data});
  endtask

  task automatic expect_error(input logic [3:0] target, input logic [7:0] tag,
                              input logic [3:0] code);
    expect_word(response(RESPONSE_ERROR, target, tag, code, 12'd0), 1'b1);
  endtask

  // read response from the stand-ins, failing like the unit at the first bad word
  task automatic expect_read(input logic [7:0] tag, input logic [15:0] address, input int count);
    logic [3:0] code;
    code = 4'h0;
    expect_word(response(RESPONSE_READ_DATA, 4'h0, tag, 4'h0, 12'(count)));
    for (int index = 0; index < count; index++) begin
      logic [15:0] current;
      current = address + 16'(index);
      if (code == 4'h0 && !address_present(current)) begin
        code = ERROR_BAD_ADDRESS;
      end
      if (code == 4'h0) begin
        expect_access(1'b0, current, 32'd0);
        if (unit_refuses(1'b0, current)) begin
          code = ERROR_REFUSED;
        end
      end
      expect_word(code != 4'h0 ? 32'd0 : unit_memory[current[15:12]][current[11:0]],
                  index == count - 1);
    end
    if (code != 4'h0) begin
      expect_error(4'h0, tag, code);
    end
  endtask

  task automatic check_responses(input string name, input int limit = 100000);
    int waited;
    waited = 0;
    while (received.size() < expected.size() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    check(received.size() == expected.size(),
          $sformatf("%s: %0d response words, expected %0d", name, received.size(),
                    expected.size()));
    for (int index = 0; index < received.size() && index < expected.size(); index++) begin
      check(received[index] === expected[index],
            $sformatf("%s: response word %0d is %0d %08x, expected %0d %08x", name, index,
                      received[index][32], received[index][31:0], expected[index][32],
                      expected[index][31:0]));
    end
    received.delete();
    expected.delete();
  endtask

  // ------------------------------------------------------------------
  // Events from the rest of the block
  // ------------------------------------------------------------------
  task automatic pulse_report(input int channel, input logic [127:0] data);
    step();
    report_data[128*channel +: 128] = data;
    report_valid[channel] = 1'b1;
    step();
    report_valid[channel] = 1'b0;
  endtask

  task automatic expect_report(input int channel, input logic [127:0] data);
    expect_word(response(RESPONSE_CHANNEL_REPORT, 4'(channel), 8'h00, 4'h0, 12'd4));
    for (int index = 0; index < 4; index++) begin
      expect_word(data[32*index +: 32], index == 3);
    end
  endtask

  task automatic pulse_slip();
    step();
    capture_slip = 1'b1;
    step();
    capture_slip = 1'b0;
  endtask

  task automatic pulse_restart();
    step();
    seq_restart = 1'b1;
    running[0] = 1'b0;
    running[1] = 1'b0;
    step();
    seq_restart = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Reset sequences
  // ------------------------------------------------------------------
  // the reset is asserted and released just after a clock edge, like the clock-aligned copy
  int release_cycle;

  task automatic assert_reset(input int length = 3);
    step();
    rst_n = 1'b0;
    if (trace != 0) begin
      $fdisplay(trace, "X");
    end
    repeat (length) step();
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic expect_reset_notice();
    expect_word(32'h0000_0000, 1'b1);
    expect_word(response(RESPONSE_RESET, 4'h0, 8'h00, 4'h0, 12'd0), 1'b1);
  endtask

  task automatic no_operation();
    word(header(OPCODE_NO_OPERATION, 4'h0, 8'h00, 12'd0), 1'b1);
    send();
  endtask

  task automatic read_packet(input logic [7:0] tag, input logic [15:0] address, input int count);
    word(header(OPCODE_REGISTER_READ, 4'h0, tag, 12'd1));
    word({16'(count), address}, 1'b1);
    send();
  endtask

  task automatic write_packet(input logic [7:0] tag, input logic [15:0] address,
                              input logic [31:0] data []);
    word(header(OPCODE_REGISTER_WRITE, 4'h0, tag, 12'(data.size() + 1)));
    word({16'h0000, address});
    foreach (data[index]) begin
      word(data[index], index == data.size() - 1);
    end
    send();
  endtask

  task automatic read_own(input logic [7:0] tag, input logic [11:0] offset,
                          input logic [31:0] value);
    read_packet(tag, {4'h0, offset}, 1);
    expect_access(1'b0, {4'h0, offset}, 32'd0);
    expect_word(response(RESPONSE_READ_DATA, 4'h0, tag, 4'h0, 12'd1));
    expect_word(value, 1'b1);
  endtask

  task automatic write_own(input logic [7:0] tag, input logic [11:0] offset,
                           input logic [31:0] value);
    write_packet(tag, {4'h0, offset}, '{value});
    expect_access(1'b1, {4'h0, offset}, value);
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------
  task automatic test_first_reset();
    // the unit drops the no-operation packet offered in the first cycle after the reset
    no_operation();
    assert_reset(4);
    wait_sent();
    check(accepted_cycle.size() == 1 && accepted_cycle[0] == release_cycle,
          "first word after the reset not taken in the first cycle");
    expect_reset_notice();
    check_responses("first reset");
    check_accesses("first reset");
  endtask

  task automatic test_own_registers();
    read_own(8'h01, 12'h000, IDENTITY);
    read_own(8'h02, 12'h001, 32'h0000_0002);
    write_own(8'h03, 12'h001, 32'h0000_0002);
    read_own(8'h04, 12'h001, 32'h0000_0000);
    write_own(8'h05, 12'h000, 32'hFFFF_FFFF);
    read_own(8'h06, 12'h000, IDENTITY);
    wait_sent();
    check_responses("own registers");
    check_accesses("own registers");

    // a read that runs into an unused offset
    read_packet(8'h07, 16'h0003, 3);
    expect_access(1'b0, 16'h0003, 32'd0);
    expect_access(1'b0, 16'h0004, 32'd0);
    expect_word(response(RESPONSE_READ_DATA, 4'h0, 8'h07, 4'h0, 12'd3));
    expect_word(32'd0);
    expect_word(32'd0);
    expect_word(32'd0, 1'b1);
    expect_error(4'h0, 8'h07, ERROR_BAD_ADDRESS);
    write_packet(8'h08, 16'h0005, '{32'h1});
    expect_error(4'h0, 8'h08, ERROR_BAD_ADDRESS);
    write_packet(8'h09, 16'h0FFF, '{32'h1});
    expect_error(4'h0, 8'h09, ERROR_BAD_ADDRESS);
    read_own(8'h0A, 12'h004, 32'd3);
    read_own(8'h0B, 12'h001, 32'h0000_0008);
    write_own(8'h0C, 12'h004, 32'd0);
    write_own(8'h0D, 12'h001, 32'h0000_001F);
    read_own(8'h0E, 12'h004, 32'd0);
    read_own(8'h0F, 12'h001, 32'd0);
    wait_sent();
    check_responses("own register errors");
    check_accesses("own register errors");
  endtask

  task automatic test_write_read();
    logic [31:0] data [];
    data = new[6];
    foreach (data[index]) begin
      data[index] = $urandom;
      expect_access(1'b1, 16'h2010 + 16'(index), data[index]);
    end
    write_packet(8'h21, 16'h2010, data);
    wait_sent();
    check_accesses("register write");
    foreach (data[index]) begin
      check(unit_memory[2][12'h010 + 12'(index)] == data[index], "register write data");
    end
    check_responses("register write");

    read_packet(8'h22, 16'h2010, 6);
    expect_read(8'h22, 16'h2010, 6);
    read_packet(8'h23, 16'h1FFC, 4);
    expect_read(8'h23, 16'h1FFC, 4);
    read_packet(8'h24, LAST_CHANNEL_END - 16'd1, 3);
    expect_read(8'h24, LAST_CHANNEL_END - 16'd1, 3);
    read_packet(8'h25, 16'h3000, 512);
    expect_read(8'h25, 16'h3000, 512);
    wait_sent();
    check_responses("register read");
    check_accesses("register read");

    // one word of each unit
    for (int unit = 1; unit <= 3 + NUM_CHANNELS; unit++) begin
      write_packet(8'h30 + 8'(unit), {4'(unit), 12'h123}, '{32'h5A00_0000 + unit});
      expect_access(1'b1, {4'(unit), 12'h123}, 32'h5A00_0000 + unit);
      read_packet(8'h40 + 8'(unit), {4'(unit), 12'h123}, 1);
      expect_access(1'b0, {4'(unit), 12'h123}, 32'd0);
      expect_word(response(RESPONSE_READ_DATA, 4'h0, 8'h40 + 8'(unit), 4'h0, 12'd1));
      expect_word(32'h5A00_0000 + unit, 1'b1);
    end
    wait_sent();
    check_responses("each unit");
    check_accesses("each unit");
  endtask

  task automatic test_code_load();
    logic [31:0] code [320];
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      logic [3:0] unit;
      unit = 4'(4 + channel);
      word(header(OPCODE_CODE_LOAD, 4'(channel), 8'h50, 12'd321));
      word(32'd0);
      foreach (code[index]) begin
        code[index] = $urandom;
        word(code[index], index == 319);
        expect_access(1'b1, {unit, 12'h800 + 12'(index)}, code[index]);
      end
      send();
      wait_sent();
      check_accesses("code load");
      foreach (code[index]) begin
        check(unit_memory[unit][12'h800 + 12'(index)] == code[index], "code word");
      end

      // the last words of the memory, then one past its end
      word(header(OPCODE_CODE_LOAD, 4'(channel), 8'h51, 12'd13));
      word(32'd500);
      for (int index = 0; index < 12; index++) begin
        word(32'hC0DE_0000 + index, index == 11);
        expect_access(1'b1, {unit, 12'h800 + 12'(500 + index)}, 32'hC0DE_0000 + index);
      end
      send();
      word(header(OPCODE_CODE_LOAD, 4'(channel), 8'h52, 12'd13));
      word(32'd505);
      for (int index = 0; index < 12; index++) begin
        word(32'hC1DE_0000 + index, index == 11);
        if (index < 7) begin
          expect_access(1'b1, {unit, 12'h800 + 12'(505 + index)}, 32'hC1DE_0000 + index);
        end
      end
      send();
      expect_error(4'(channel), 8'h52, ERROR_BAD_ADDRESS);
      word(header(OPCODE_CODE_LOAD, 4'(channel), 8'h53, 12'd2));
      word(32'd512);
      word(32'h1, 1'b1);
      send();
      expect_error(4'(channel), 8'h53, ERROR_BAD_ADDRESS);
      wait_sent();
      check_accesses("code load limits");
      check_responses("code load limits");
    end
  endtask

  task automatic test_channel_control();
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      logic [3:0] unit;
      unit = 4'(4 + channel);
      word(header(OPCODE_CHANNEL_START, 4'(channel), 8'h60, 12'd1));
      word(32'd4096, 1'b1);
      send();
      expect_access(1'b1, {unit, 12'h0F0}, 32'd4096);
      word(header(OPCODE_CHANNEL_STOP, 4'(channel), 8'h61, 12'd0), 1'b1);
      send();
      expect_access(1'b1, {unit, 12'h0F3}, 32'd0);
      word(header(OPCODE_CHANNEL_STOP, 4'(channel), 8'h62, 12'd1));
      word(32'd8192, 1'b1);
      send();
      expect_access(1'b1, {unit, 12'h0F2}, 32'd8192);
      word(header(OPCODE_CHANNEL_START, 4'(channel), 8'h63, 12'd0), 1'b1);
      send();
      expect_access(1'b1, {unit, 12'h0F1}, 32'd0);
      wait_sent();
      check(running[channel], "channel not started");

      // refused code load into the running channel, the rest dropped
      word(header(OPCODE_CODE_LOAD, 4'(channel), 8'h64, 12'd4));
      word(32'd10);
      word(32'hBAD0_0001);
      word(32'hBAD0_0002);
      word(32'hBAD0_0003, 1'b1);
      send();
      expect_access(1'b1, {unit, 12'h80A}, 32'hBAD0_0001);
      expect_error(4'(channel), 8'h64, ERROR_REFUSED);

      // aiding on time and late
      word(header(OPCODE_CARRIER_AIDING, 4'(channel), 8'h65, 12'd3));
      word(sample_now + 32'd100);
      word(32'h0123_4567);
      word(32'h89AB_CDEF, 1'b1);
      send();
      expect_access(1'b1, {unit, 12'h0F4}, sample_now + 32'd100);
      expect_access(1'b1, {unit, 12'h0F5}, 32'h0123_4567);
      expect_access(1'b1, {unit, 12'h0F6}, 32'h89AB_CDEF);
      word(header(OPCODE_CODE_AIDING, 4'(channel), 8'h66, 12'd3));
      word(sample_now);
      word(32'h1111_2222);
      word(32'h3333_4444, 1'b1);
      send();
      expect_access(1'b1, {unit, 12'h0F8}, sample_now);
      expect_access(1'b1, {unit, 12'h0F9}, 32'h1111_2222);
      expect_access(1'b1, {unit, 12'h0FA}, 32'h3333_4444);
      word(header(OPCODE_BIT_AIDING, 4'(channel), 8'h67, 12'd2));
      word(sample_now + 32'd5);
      word(32'h0000_00A5, 1'b1);
      send();
      expect_access(1'b1, {unit, 12'h0FC}, sample_now + 32'd5);
      expect_access(1'b1, {unit, 12'h0FD}, 32'h0000_00A5);
      word(header(OPCODE_CARRIER_AIDING, 4'(channel), 8'h68, 12'd3));
      word(sample_now - 32'd1);
      word(32'h5555_5555);
      word(32'h6666_6666, 1'b1);
      send();
      expect_access(1'b1, {unit, 12'h0F4}, sample_now - 32'd1);
      expect_access(1'b1, {unit, 12'h0F5}, 32'h5555_5555);
      expect_access(1'b1, {unit, 12'h0F6}, 32'h6666_6666);
      expect_error(4'(channel), 8'h68, ERROR_REFUSED);
      word(header(OPCODE_BIT_AIDING, 4'(channel), 8'h69, 12'd2));
      word(32'd0);
      word(32'h0000_0001, 1'b1);
      send();
      expect_access(1'b1, {unit, 12'h0FC}, 32'd0);
      expect_access(1'b1, {unit, 12'h0FD}, 32'h0000_0001);
      expect_error(4'(channel), 8'h69, ERROR_REFUSED);
      word(header(OPCODE_CHANNEL_STOP, 4'(channel), 8'h6A, 12'd0), 1'b1);
      send();
      expect_access(1'b1, {unit, 12'h0F3}, 32'd0);
      wait_sent();
      check(!running[channel], "channel not stopped");
      check_accesses("channel control");
      check_responses("channel control");
    end
  endtask

  task automatic test_errors();
    // unknown opcodes, with and without payload
    for (int opcode = 9; opcode <= 15; opcode++) begin
      word(header(4'(opcode), 4'h3, 8'h70 + 8'(opcode), 12'd0), 1'b1);
      send();
      expect_error(4'h3, 8'h70 + 8'(opcode), ERROR_UNKNOWN_OPCODE);
      word(header(4'(opcode), 4'h1, 8'h80 + 8'(opcode), 12'd3));
      word({4'h1, 28'h0}, 1'b0);
      word(header(OPCODE_REGISTER_WRITE, 4'h0, 8'h00, 12'd2));
      word(32'h0000_1000, 1'b1);
      send();
      expect_error(4'h1, 8'h80 + 8'(opcode), ERROR_UNKNOWN_OPCODE);
    end

    // lengths out of range and disagreeing with cmd_last
    word(header(OPCODE_NO_OPERATION, 4'h0, 8'h90, 12'd1));
    word(32'h0000_0000, 1'b1);
    send();
    expect_error(4'h0, 8'h90, ERROR_BAD_LENGTH);
    word(header(OPCODE_REGISTER_WRITE, 4'h0, 8'h91, 12'd1));
    word(32'h0000_2000, 1'b1);
    send();
    expect_error(4'h0, 8'h91, ERROR_BAD_LENGTH);
    word(header(OPCODE_REGISTER_WRITE, 4'h0, 8'h92, 12'd322));
    word(32'h0000_2000);
    for (int index = 0; index < 321; index++) begin
      word(32'h9200_0000 + index, index == 320);
    end
    send();
    expect_error(4'h0, 8'h92, ERROR_BAD_LENGTH);
    word(header(OPCODE_CODE_LOAD, 4'h0, 8'h9C, 12'd322));
    word(32'd0);
    for (int index = 0; index < 321; index++) begin
      word(32'h9C00_0000 + index, index == 320);
    end
    send();
    expect_error(4'h0, 8'h9C, ERROR_BAD_LENGTH);
    word(header(OPCODE_REGISTER_READ, 4'h0, 8'h93, 12'd2));
    word(32'h0001_2000);
    word(32'h0000_0000, 1'b1);
    send();
    expect_error(4'h0, 8'h93, ERROR_BAD_LENGTH);
    word(header(OPCODE_REGISTER_WRITE, 4'h0, 8'h94, 12'd3), 1'b1);
    send();
    expect_error(4'h0, 8'h94, ERROR_BAD_LENGTH);
    word(header(OPCODE_NO_OPERATION, 4'h0, 8'h95, 12'd0));
    word(32'h0000_0000, 1'b1);
    send();
    expect_error(4'h0, 8'h95, ERROR_BAD_LENGTH);
    word(header(OPCODE_CARRIER_AIDING, 4'h0, 8'h96, 12'd2));
    word(32'd0);
    word(32'd0, 1'b1);
    send();
    expect_error(4'h0, 8'h96, ERROR_BAD_LENGTH);
    word(header(OPCODE_CHANNEL_START, 4'h0, 8'h97, 12'd2));
    word(32'd0);
    word(32'd0, 1'b1);
    send();
    expect_error(4'h0, 8'h97, ERROR_BAD_LENGTH);

    // cmd_last early: the words before it take effect
    word(header(OPCODE_REGISTER_WRITE, 4'h0, 8'h98, 12'd5));
    word(32'h0000_2100);
    word(32'hEA51_0001);
    word(32'hEA51_0002, 1'b1);
    send();
    expect_access(1'b1, 16'h2100, 32'hEA51_0001);
    expect_error(4'h0, 8'h98, ERROR_BAD_LENGTH);

    // cmd_last missing on the last word: that word and the rest are dropped
    word(header(OPCODE_REGISTER_WRITE, 4'h0, 8'h99, 12'd3));
    word(32'h0000_2200);
    word(32'hEA52_0001);
    word(32'hEA52_0002);
    word(32'hEA52_0003);
    word(32'hEA52_0004, 1'b1);
    send();
    expect_access(1'b1, 16'h2200, 32'hEA52_0001);
    expect_error(4'h0, 8'h99, ERROR_BAD_LENGTH);

    // read counts out of range
    read_packet(8'h9A, 16'h2000, 0);
    expect_error(4'h0, 8'h9A, ERROR_BAD_LENGTH);
    read_packet(8'h9B, 16'h2000, 513);
    expect_error(4'h0, 8'h9B, ERROR_BAD_LENGTH);

    // addresses with no unit behind them
    write_packet(8'hA0, 16'h6000, '{32'h1, 32'h2});
    expect_error(4'h0, 8'hA0, ERROR_BAD_ADDRESS);
    write_packet(8'hA1, 16'hF123, '{32'h1});
    expect_error(4'h0, 8'hA1, ERROR_BAD_ADDRESS);
    write_packet(8'hA2, LAST_CHANNEL_END, '{32'hA2A2_0001, 32'hA2A2_0002, 32'hA2A2_0003});
    expect_access(1'b1, LAST_CHANNEL_END, 32'hA2A2_0001);
    expect_error(4'h0, 8'hA2, ERROR_BAD_ADDRESS);
    read_packet(8'hA3, 16'h7000, 2);
    expect_read(8'hA3, 16'h7000, 2);
    word(header(OPCODE_REGISTER_WRITE, 4'h0, 8'hA4, 12'd2));
    word(32'h0001_2000);
    word(32'h1, 1'b1);
    send();
    expect_error(4'h0, 8'hA4, ERROR_BAD_ADDRESS);
    word(header(OPCODE_CHANNEL_START, 4'(NUM_CHANNELS), 8'hA5, 12'd0), 1'b1);
    send();
    expect_error(4'(NUM_CHANNELS), 8'hA5, ERROR_BAD_ADDRESS);
    word(header(OPCODE_CODE_LOAD, 4'hF, 8'hA6, 12'd2));
    word(32'd0);
    word(32'h1, 1'b1);
    send();
    expect_error(4'hF, 8'hA6, ERROR_BAD_ADDRESS);
    word(header(OPCODE_BIT_AIDING, 4'(NUM_CHANNELS), 8'hA7, 12'd2));
    word(32'd0);
    word(32'h1, 1'b1);
    send();
    expect_error(4'(NUM_CHANNELS), 8'hA7, ERROR_BAD_ADDRESS);

    // refused by the unit, on the first and on a later word
    write_packet(8'hA8, 16'h1FFF, '{32'h1, 32'h2});
    expect_access(1'b1, 16'h1FFF, 32'h1);
    expect_error(4'h0, 8'hA8, ERROR_REFUSED);
    write_packet(8'hA9, 16'h3FFD, '{32'hA9A9_0001, 32'hA9A9_0002, 32'hA9A9_0003, 32'hA9A9_0004});
    expect_access(1'b1, 16'h3FFD, 32'hA9A9_0001);
    expect_access(1'b1, 16'h3FFE, 32'hA9A9_0002);
    expect_access(1'b1, 16'h3FFF, 32'hA9A9_0003);
    expect_error(4'h0, 8'hA9, ERROR_REFUSED);

    // back in step
    wait_sent();
    read_packet(8'hAA, 16'h2100, 1);
    expect_read(8'hAA, 16'h2100, 1);
    wait_sent();
    check_accesses("errors");
    check_responses("errors");
    check(unit_memory[2][12'h101] !== 32'hEA51_0002, "word after an early cmd_last written");
    check(unit_memory[2][12'h201] !== 32'hEA52_0002, "word without its cmd_last written");
  endtask

  // back-pressure during errors: no error is lost and the command stream stalls
  task automatic test_error_backpressure();
    int taken;
    ready_mode = READY_LOW;
    write_own(8'hB0, 12'h004, 32'd0);
    wait_sent();
    for (int index = 0; index < 30; index++) begin
      word(header(4'hC, 4'h2, 8'(index), 12'd1));
      word(32'h0000_0000, 1'b1);
      expect_error(4'h2, 8'(index), ERROR_UNKNOWN_OPCODE);
    end
    send();
    repeat (300) @(posedge clk);
    taken = accepted_total;
    repeat (100) @(posedge clk);
    check(send_queue.size() > 0, "command stream did not stall on a full response queue");
    check(accepted_total == taken, "command words taken while the error queue is full");
    check(!cmd_ready, "cmd_ready high while stalled");
    ready_mode = READY_RANDOM;
    wait_sent();
    check_responses("error back-pressure");
    read_own(8'hB1, 12'h004, 32'd30);
    wait_sent();
    check_responses("error count");
    check_accesses("error back-pressure");
    ready_mode = READY_ALWAYS;
  endtask

  // a read longer than the queue waits for room word by word and stalls the command stream
  task automatic test_read_backpressure();
    int taken;
    ready_mode = READY_LOW;
    read_packet(8'hB8, 16'h2000, 64);
    expect_read(8'hB8, 16'h2000, 64);
    read_packet(8'hB9, 16'h2040, 2);
    expect_read(8'hB9, 16'h2040, 2);
    for (int index = 0; index < 4; index++) begin
      word(header(4'hE, 4'h0, 8'hBA + 8'(index), 12'd0), 1'b1);
      expect_error(4'h0, 8'hBA + 8'(index), ERROR_UNKNOWN_OPCODE);
    end
    send();
    repeat (300) step();
    taken = accepted_total;
    check(access_log.size() == 16, $sformatf("%0d reads issued against a full queue",
                                             access_log.size()));
    repeat (100) step();
    check(accepted_total == taken && send_queue.size() > 0,
          "command stream not stalled behind a read");
    ready_mode = READY_RANDOM;
    wait_sent();
    check_responses("read back-pressure");
    check_accesses("read back-pressure");
    ready_mode = READY_ALWAYS;
  endtask

  // fill the queue with 17 errors and leave an 18th waiting in the parser
  task automatic fill_response_queue(input logic [7:0] first_tag);
    for (int index = 0; index < 18; index++) begin
      word(header(4'hD, 4'h0, first_tag + 8'(index), 12'd0), 1'b1);
      expect_error(4'h0, first_tag + 8'(index), ERROR_UNKNOWN_OPCODE);
    end
    send();
    wait_sent(60);
  endtask

  task automatic test_reports();
    logic [127:0] first;
    logic [127:0] second;
    first = {$urandom, $urandom, $urandom, $urandom};
    second = {$urandom, $urandom, $urandom, $urandom};
    write_own(8'hC0, 12'h003, 32'd0);
    write_own(8'hC1, 12'h001, 32'h1F);
    wait_sent();
    check_accesses("report setup");

    pulse_report(0, first);
    expect_report(0, first);
    check_responses("report");
    if (NUM_CHANNELS == 2) begin
      step();
      report_data = {second, first};
      report_valid = 2'b11;
      step();
      report_valid = 2'b00;
      expect_report(0, first);
      expect_report(1, second);
      check_responses("two reports in one cycle");
    end

    // a waiting report is replaced by the next one of its channel
    ready_mode = READY_LOW;
    fill_response_queue(8'h00);
    pulse_report(0, 128'h1);
    repeat (5) @(posedge clk);
    pulse_report(0, 128'h2);
    repeat (5) @(posedge clk);
    pulse_report(0, first);
    if (NUM_CHANNELS == 2) begin
      pulse_report(1, second);
    end
    repeat (5) @(posedge clk);
    ready_mode = READY_RANDOM;
    expect_report(0, first);
    if (NUM_CHANNELS == 2) begin
      expect_report(1, second);
    end
    check_responses("dropped reports");
    read_own(8'hC2, 12'h003, 32'd2);
    read_own(8'hC3, 12'h001, 32'h0000_000C);
    wait_sent();
    check_responses("drop count");
    check_accesses("drop count");

    // waiting reports are dropped at a relock, and so is one in the cycle of the relock
    ready_mode = READY_LOW;
    fill_response_queue(8'h20);
    pulse_report(0, first);
    step();
    report_data[127:0] = second;
    report_valid[0] = 1'b1;
    seq_restart = 1'b1;
    step();
    report_valid[0] = 1'b0;
    seq_restart = 1'b0;
    repeat (5) @(posedge clk);
    ready_mode = READY_ALWAYS;
    expect_word(response(RESPONSE_RESTART, 4'h0, 8'h00, 4'h0, 12'd0), 1'b1);
    check_responses("reports at a relock");
    read_own(8'hC4, 12'h003, 32'd4);
    read_own(8'hC5, 12'h001, 32'h0000_001C);
    write_own(8'hC6, 12'h001, 32'h1F);
    wait_sent();
    check_responses("relock drop count");
    check_accesses("relock drop count");
  endtask

  task automatic test_slip_and_restart();
    write_own(8'hD0, 12'h002, 32'd0);
    wait_sent();
    pulse_slip();
    expect_word(response(RESPONSE_SLIP, 4'h0, 8'h00, 4'h0, 12'd0), 1'b1);
    check_responses("slip report");
    read_own(8'hD1, 12'h002, 32'd1);
    read_own(8'hD2, 12'h001, 32'h0000_0001);
    wait_sent();
    check_responses("slip count");

    // slips against a full queue merge into one report
    ready_mode = READY_LOW;
    fill_response_queue(8'h40);
    pulse_slip();
    pulse_slip();
    repeat (3) @(posedge clk);
    pulse_slip();
    ready_mode = READY_RANDOM;
    expect_word(response(RESPONSE_SLIP, 4'h0, 8'h00, 4'h0, 12'd0), 1'b1);
    check_responses("merged slips");
    read_own(8'hD3, 12'h002, 32'd4);
    wait_sent();
    check_responses("merged slip count");

    // a read in the cycle of a slip returns the count before it
    read_packet(8'hD4, 16'h0002, 1);
    fork
      begin
        @(negedge clk);
        while (!(reg_read && reg_address == 16'h0002)) begin
          @(negedge clk);
        end
        capture_slip = 1'b1;
        step();
        capture_slip = 1'b0;
      end
    join_none
    expect_access(1'b0, 16'h0002, 32'd0);
    expect_word(response(RESPONSE_READ_DATA, 4'h0, 8'hD4, 4'h0, 12'd1));
    expect_word(32'd4, 1'b1);
    expect_word(response(RESPONSE_SLIP, 4'h0, 8'h00, 4'h0, 12'd0), 1'b1);
    wait_sent();
    check_responses("read during a slip");
    read_own(8'hD5, 12'h002, 32'd5);
    wait_sent();
    check_responses("count after the slip");

    // relock
    write_own(8'hD6, 12'h001, 32'h1F);
    wait_sent();
    pulse_restart();
    expect_word(response(RESPONSE_RESTART, 4'h0, 8'h00, 4'h0, 12'd0), 1'b1);
    check_responses("restart notice");
    read_own(8'hD7, 12'h001, 32'h0000_0010);
    wait_sent();
    check_responses("restart status");
    check_accesses("slip and restart");
  endtask

  // a status bit set in the cycle of its clearing write stays set
  task automatic test_clear_during_event();
    write_own(8'hF0, 12'h001, 32'h1F);
    wait_sent();
    write_own(8'hF1, 12'h001, 32'h1F);
    fork
      begin
        @(negedge clk);
        while (!(reg_write && reg_address == 16'h0001)) begin
          @(negedge clk);
        end
        capture_slip = 1'b1;
        step();
        capture_slip = 1'b0;
      end
    join_none
    wait_sent();
    expect_word(response(RESPONSE_SLIP, 4'h0, 8'h00, 4'h0, 12'd0), 1'b1);
    read_own(8'hF2, 12'h001, 32'h0000_0001);
    wait_sent();
    check_responses("clear during a slip");
    check_accesses("clear during a slip");
  endtask

  // a report arriving while the previous one of its channel is about to be queued: either the
  // waiting one is replaced and counted, or both are sent, never the new one twice
  task automatic test_report_collision();
    int drops;
    logic [127:0] older;
    logic [127:0] newer;
    drops = 0;
    write_own(8'hF3, 12'h003, 32'd0);
    wait_sent();
    check_accesses("collision setup");
    for (int delay = 0; delay < 16; delay++) begin
      older = {$urandom, $urandom, $urandom, $urandom};
      newer = {$urandom, $urandom, $urandom, $urandom};
      ready_mode = READY_LOW;
      fill_response_queue(8'h00);
      pulse_report(0, older);
      ready_mode = READY_ALWAYS;
      repeat (delay) step();
      pulse_report(0, newer);
      repeat (200) step();
      check(received.size() == expected.size() + 5 || received.size() == expected.size() + 10,
            $sformatf("collision %0d: %0d response words", delay, received.size()));
      if (received.size() == expected.size() + 5) begin
        drops++;
      end
      else begin
        expect_report(0, older);
      end
      expect_report(0, newer);
      check_responses($sformatf("collision %0d", delay));
    end
    check(drops > 0 && drops < 16, "collision sweep did not reach the grant cycle");
    read_own(8'hF4, 12'h003, 32'(drops));
    wait_sent();
    check_responses("collision drop count");
    check_accesses("collision drop count");
  endtask

  // counters stop at their maximum
  task automatic test_saturation();
    write_own(8'hF5, 12'h002, 32'd0);
    wait_sent();
    step();
    capture_slip = 1'b1;
    repeat (65540) step();
    capture_slip = 1'b0;
    repeat (10) step();
    received.delete();
    read_own(8'hF6, 12'h002, 32'h0000_FFFF);
    write_own(8'hF7, 12'h002, 32'd0);
    read_own(8'hF8, 12'h002, 32'd0);
    write_own(8'hF9, 12'h001, 32'h1F);
    wait_sent();
    check_responses("slip count saturation");
    check_accesses("slip count saturation");
  endtask

  // responses that meet at a full queue leave in priority order
  task automatic test_priority();
    write_own(8'h5F, 12'h003, 32'd0);
    wait_sent();
    ready_mode = READY_LOW;
    fill_response_queue(8'h60);
    pulse_slip();
    repeat (2) @(posedge clk);
    pulse_report(0, 128'hAAAA);
    if (NUM_CHANNELS == 2) begin
      pulse_report(1, 128'hBBBB);
    end
    pulse_restart();
    repeat (5) @(posedge clk);
    ready_mode = READY_ALWAYS;
    expect_word(response(RESPONSE_RESTART, 4'h0, 8'h00, 4'h0, 12'd0), 1'b1);
    expect_word(response(RESPONSE_SLIP, 4'h0, 8'h00, 4'h0, 12'd0), 1'b1);
    check_responses("priority");
    read_own(8'h5E, 12'h003, 32'(NUM_CHANNELS));
    wait_sent();
    check_responses("reports dropped at the relock");

    // a slip and a report waiting together
    ready_mode = READY_LOW;
    fill_response_queue(8'h80);
    pulse_report(0, 128'hCCCC);
    pulse_slip();
    ready_mode = READY_RANDOM;
    expect_word(response(RESPONSE_SLIP, 4'h0, 8'h00, 4'h0, 12'd0), 1'b1);
    expect_report(0, 128'hCCCC);
    check_responses("slip ahead of a report");
    write_own(8'h9F, 12'h001, 32'h1F);
    wait_sent();
    check_responses("priority status");
    check_accesses("priority");
    ready_mode = READY_ALWAYS;
  endtask

  // dsp reset in mid-packet, the processor continuing the cut packet
  task automatic test_reset_mid_packet();
    logic [31:0] code [320];
    int          written;
    int          start_total;
    for (int index = 0; index < 320; index++) begin
      unit_memory[4][12'h800 + 12'(index)] = 32'h0;
    end
    word(header(OPCODE_CODE_LOAD, 4'h0, 8'hE0, 12'd321));
    word(32'd0);
    foreach (code[index]) begin
      code[index] = $urandom | 32'h1;
      word(code[index], index == 319);
    end
    send();
    start_total = accepted_total;
    while (accepted_total < start_total + 100) begin
      @(posedge clk);
    end
    assert_reset(3);
    step();
    check(accepted_cycle[accepted_cycle.size() - 1] == release_cycle,
          "word offered in the first cycle after the reset not taken");
    wait_sent();

    // the writes before the reset are the start of the packet, none after it
    written = access_log.size();
    check(written >= 90 && written <= 100, $sformatf("%0d code writes before the reset",
                                                     written));
    for (int index = 0; index < written; index++) begin
      expect_access(1'b1, 16'h4800 + 16'(index), code[index]);
    end
    check_accesses("reset in mid-packet");
    for (int index = written; index < 320; index++) begin
      check(unit_memory[4][12'h800 + 12'(index)] == 32'h0, "code written after the reset");
    end
    expect_reset_notice();
    check_responses("reset notice in mid-packet");

    no_operation();
    read_own(8'hE1, 12'h001, 32'h0000_0002);
    read_packet(8'hE2, 16'h4800 + 16'(written - 2), 4);
    expect_read(8'hE2, 16'h4800 + 16'(written - 2), 4);
    wait_sent();
    check_responses("after the reset in mid-packet");
    check_accesses("after the reset in mid-packet");
  endtask

  // dsp reset in mid-packet, the processor giving up the packet and starting again
  task automatic test_reset_abort();
    abort_on_reset = 1'b1;
    word(header(OPCODE_REGISTER_WRITE, 4'h0, 8'hE8, 12'd101));
    word(32'h0000_2300);
    for (int index = 0; index < 100; index++) begin
      word(32'hE800_0000 + index, index == 99);
    end
    send();
    repeat (60) @(posedge clk);
    fork
      assert_reset(2);
      begin
        wait (!rst_n);
        #1;
        no_operation();
      end
    join
    step();
    check(accepted_cycle[accepted_cycle.size() - 1] == release_cycle,
          "no-operation packet not taken in the first cycle after the reset");
    abort_on_reset = 1'b0;
    for (int index = 0; index < access_log.size(); index++) begin
      expect_access(1'b1, 16'h2300 + 16'(index), 32'hE800_0000 + index);
    end
    check(access_log.size() > 5, "no writes before the reset");
    wait_sent();
    check_accesses("reset with a new packet");
    expect_reset_notice();
    read_packet(8'hE9, 16'h2300, 2);
    expect_read(8'hE9, 16'h2300, 2);
    wait_sent();
    check_responses("reset with a new packet");
    check_accesses("read after the abort");
  endtask

  // dsp reset between packets, with a real packet first that must be dropped
  task automatic test_reset_between_packets();
    fork
      assert_reset(1);
      begin
        wait (!rst_n);
        #1;
        write_packet(8'hEA, 16'h2400, '{32'h1, 32'h2});
        no_operation();
      end
    join
    wait_sent();
    check(accepted_cycle[accepted_cycle.size() - 5] == release_cycle,
          "packet offered in the first cycle after the reset not taken");
    check_accesses("packet dropped after the reset");
    expect_reset_notice();
    check_responses("reset between packets");
    read_own(8'hEB, 12'h000, IDENTITY);
    wait_sent();
    check_responses("identity after reset");
    check_accesses("identity after reset");
  endtask

  // dsp reset during a read response and with a waiting error
  task automatic test_reset_mid_response();
    int cut;
    ready_mode = READY_RANDOM;
    read_packet(8'hEC, 16'h1000, 64);
    while (received.size() < 12) begin
      @(posedge clk);
    end
    assert_reset(2);
    cut = received.size();
    check(cut < 65, "read response complete before the reset");
    for (int index = 0; index < cut; index++) begin
      check(!received[index][32], "rsp_last inside the cut read response");
    end
    received.delete();
    access_log.delete();
    no_operation();
    expect_reset_notice();
    check_responses("reset during a response");

    ready_mode = READY_LOW;
    fill_response_queue(8'h00);
    received.delete();
    expected.delete();
    assert_reset(2);
    no_operation();
    ready_mode = READY_ALWAYS;
    expect_reset_notice();
    check_responses("reset with a full queue");
    read_own(8'hED, 12'h004, 32'd0);
    wait_sent();
    check_responses("error count after reset");
    check_accesses("reset during a response");
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------
  initial begin
    string trace_name;
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace = $fopen(trace_name, "w");
    end
    for (int unit = 0; unit < 16; unit++) begin
      for (int offset = 0; offset < 4096; offset++) begin
        unit_memory[unit][offset] = {4'(unit), 12'(offset), 16'(offset * 40503)};
      end
    end
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);

    test_first_reset();
    test_own_registers();
    ready_mode = READY_RANDOM;
    test_write_read();
    test_code_load();
    test_channel_control();
    test_errors();
    ready_mode = READY_ALWAYS;
    test_error_backpressure();
    test_read_backpressure();
    test_reports();
    test_slip_and_restart();
    test_priority();
    test_clear_during_event();
    test_report_collision();
    test_saturation();
    test_reset_mid_packet();
    test_reset_abort();
    test_reset_between_packets();
    test_reset_mid_response();

    if (trace != 0) begin
      $fclose(trace);
    end
    if (failures != 0) begin
      $error("command unit testbench: %0d failures", failures);
    end
    else begin
      $display("command unit testbench: PASS");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("command unit testbench: time-out");
    $finish;
  end

endmodule
