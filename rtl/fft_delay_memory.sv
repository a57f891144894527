// ------------------------------------------------------------------
// fft_delay_memory.sv: delay line in a single-port SRAM
// ------------------------------------------------------------------
module fft_delay_memory #(
  parameter int DELAY = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [7:0]  in_index,
  input  logic [31:0] delay_input,
  output logic [31:0] delay_output,
  output logic        memory_enable,
  output logic        memory_write_enable,
  output logic [5:0]  memory_address,
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data
);

  localparam int ADDRESS_BITS = $clog2(DELAY / 2);

  // ------------------------------------------------------------------
  // Write side, two samples a word
  // ------------------------------------------------------------------
  logic [31:0] newest;
  logic [31:0] older;

  always_ff @(posedge clk) begin
    newest <= delay_input;
    older <= newest;
  end

  assign memory_write_data = {newest, older};

  // ------------------------------------------------------------------
  // Port schedule
  // ------------------------------------------------------------------
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;

  // the word of samples n and n + 1 (n even) is requested for writing two cycles
  // after sample n is formed and for reading DELAY - 3 cycles after it
  assign write_address = in_index[ADDRESS_BITS:1];
  assign read_address = in_index[ADDRESS_BITS:1] + ADDRESS_BITS'(2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write_enable <= 1'b0;
      memory_address <= '0;
    end else begin
      memory_enable <= run;
      memory_write_enable <= run && in_index[0];
      memory_address <= 6'(in_index[0] ? write_address : read_address);
    end
  end

  // ------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------
  logic [63:0] read_word;
  logic [31:0] read_second;

  // the second sample is held in its own register, so that no sample is taken
  // from the macro output after a write
  always_ff @(posedge clk) begin
    read_word <= memory_read_data;
    read_second <= read_word[63:32];
    delay_output <= in_index[0] ? read_word[31:0] : read_second;
  end

endmodule
