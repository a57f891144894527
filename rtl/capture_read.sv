// ------------------------------------------------------------------
// capture_read.sv: block read schedule and output stream
// ------------------------------------------------------------------
module capture_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seq_run,
  input  logic [8:0]  seq_frame_cycle,
  input  logic [23:0] seq_block,
  input  logic        frame_start,
  input  logic [8:0]  first_address,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [7:0]  out_index
);

  // ------------------------------------------------------------------
  // Read address, one sample per cycle in frame cycles 0 to 255
  // ------------------------------------------------------------------
  logic [7:0] read_index;
  logic [1:0] next_block;
  logic       frame_end;
  logic       read_step;
  logic       address_clock;

  assign next_block = seq_block[1:0] + 2'd1;
  assign frame_end = seq_run && seq_frame_cycle == 9'd511;
  assign read_step = seq_run && read_enable && read_index != 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else if (frame_start || frame_end) begin
      read_enable <= 1'b1;
    end else if (!read_step) begin
      read_enable <= 1'b0;
    end
  end

  register_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (frame_start || frame_end || read_step),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_index <= '0;
    end else if (frame_start) begin
      read_address <= first_address;
      read_index <= '0;
    end else if (frame_end) begin
      read_address <= first_address + {next_block, 7'd0};
      read_index <= '0;
    end else begin
      read_address <= read_address + 9'd1;
      read_index <= read_index + 8'd1;
    end
  end

  // ------------------------------------------------------------------
  // Read data register and transport register
  // ------------------------------------------------------------------
  logic [31:0] data_register;
  logic        access_valid;
  logic [7:0]  access_index;
  logic        data_valid;
  logic [7:0]  data_index;

  always_ff @(posedge clk) begin
    data_register <= read_data;
    out_data <= data_register;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_index <= '0;
      data_valid <= 1'b0;
      data_index <= '0;
      out_valid <= 1'b0;
      out_index <= '0;
    end else begin
      access_valid <= read_enable;
      access_index <= read_index;
      data_valid <= access_valid;
      data_index <= access_index;
      out_valid <= data_valid;
      out_index <= data_index;
    end
  end

endmodule
