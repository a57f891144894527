// ------------------------------------------------------------------
// scan_shift_tb.sv: shift a pattern through every scan chain
// ------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------
  // bits shifted beyond the longest chain in each half of the run
  parameter int MARGIN = 64;

  // a reset pin toggles after every this many shift cycles
  parameter int RESET_TOGGLE_CYCLES = 37;

  localparam int  CHAIN_PORTS = 8;
  localparam real DSP_HALF_PERIOD = 4.069;
  localparam real ADC_HALF_PERIOD = 8.138;
  localparam real ADC_PHASE = 2.917;
  localparam real SHIFT_HALF_PERIOD = 20.0;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------
  logic        clk_dsp = 1'b0;
  logic        clk_adc = 1'b0;
  logic        clk_shift = 1'b0;
  logic        dsp_rst_n = 1'b1;
  logic        adc_rst_n = 1'b1;
  logic [31:0] cmd_data = '0;
  logic        test_mode = 1'b0;
  logic        test_trigger = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        cmd_ready;
  logic [31:0] rsp_data;
  logic        rsp_last;
  logic        rsp_valid;
  logic [7:0]  out_i;
  logic [7:0]  out_q;
  logic        out_valid;

`ifdef AGRAFFE_ISU_2CH
  agraffe_isu_2ch dut (
`else
  agraffe_isu dut (
`endif
    .clk_dsp      (clk_dsp),
    .clk_adc      (clk_adc),
    .clk_shift    (clk_shift),
    .dsp_rst_n    (dsp_rst_n),
    .adc_rst_n    (adc_rst_n),
    .adc_data     (10'd0),
    .adc_q        (1'b0),
    .cmd_data     (cmd_data),
    .cmd_last     (1'b0),
    .cmd_valid    (1'b0),
    .cmd_ready    (cmd_ready),
    .rsp_data     (rsp_data),
    .rsp_last     (rsp_last),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (1'b1),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_valid    (out_valid),
    .test_mode    (test_mode),
    .test_trigger (test_trigger),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ------------------------------------------------------------------
  // Functional clocks
  // ------------------------------------------------------------------
  // Both run during shift, because the controllers retime their mode on them.
  always #(DSP_HALF_PERIOD) clk_dsp = ~clk_dsp;

  initial begin
    #(ADC_PHASE);
    forever begin
      clk_adc = 1'b1;
      #(ADC_HALF_PERIOD);
      clk_adc = 1'b0;
      #(ADC_HALF_PERIOD);
    end
  end

  // ------------------------------------------------------------------
  // Chain description
  // ------------------------------------------------------------------
  // One line per chain: chain index, scan_in bit, scan_out bit, length.
  // Lines that start with # are comments.
  int chain_count = 0;
  int chain_in [CHAIN_PORTS];
  int chain_out [CHAIN_PORTS];
  int chain_length [CHAIN_PORTS];
  int longest = 0;

  task automatic read_chains(input string path);
    int    file;
    int    fields;
    int    index;
    int    in_bit;
    int    out_bit;
    int    length;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "CHECK FAIL scan_shift_tb: cannot open the chain description %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%d scan_in[%d] scan_out[%d] %d", index, in_bit, out_bit, length);
      if (fields != 4 || index != chain_count || index >= CHAIN_PORTS
          || in_bit < 0 || in_bit >= CHAIN_PORTS || out_bit < 0 || out_bit >= CHAIN_PORTS || length < 1) begin
        $fatal(1, "CHECK FAIL scan_shift_tb: unparsed chain line: %s", line);
      end
      for (int other = 0; other < chain_count; other++) begin
        if (chain_in[other] == in_bit || chain_out[other] == out_bit) begin
          $fatal(1, "CHECK FAIL scan_shift_tb: chain %0d shares a scan pin with chain %0d", index, other);
        end
      end
      chain_in[index] = in_bit;
      chain_out[index] = out_bit;
      chain_length[index] = length;
      if (length > longest) begin
        longest = length;
      end
      chain_count++;
    end
    $fclose(file);
    if (chain_count != CHAIN_PORTS) begin
      $fatal(1, "CHECK FAIL scan_shift_tb: %0d chains in %s, not %0d", chain_count, path, CHAIN_PORTS);
    end
  endtask

  // ------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("CHECK FAIL: %0t: %s", $time, message);
    end
  endfunction

  // ------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------
  // Each chain gets its own 32-bit LFSR sequence, so that a chain that is
  // one cell longer or shorter than described, or swapped with another,
  // shows mismatches.
  logic [31:0] lfsr [CHAIN_PORTS];
  logic        history [CHAIN_PORTS][$];

  function automatic logic next_bit(input int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // ------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------
  // scan_in changes and scan_out is sampled in the middle of the low phase,
  // clear of the falling edge at which a leading falling-edge cell loads.
  // After j rising edges the last cell of a chain of length L holds bit j - L.
  int shifted = 0;
  int compared [CHAIN_PORTS];
  int mismatches [CHAIN_PORTS];

  // mismatches by the part of the run in which the bit was shifted in
  localparam int PARTS = 4;
  localparam string PART_NAMES [PARTS] = '{"adc_rst_n toggling", "first flush", "dsp_rst_n and test_trigger toggling",
                                           "second flush"};
  int part = 0;
  int bit_part [$];
  int part_mismatches [PARTS] = '{0, 0, 0, 0};

  task automatic shift_cycle();
    #(SHIFT_HALF_PERIOD / 2);
    for (int chain = 0; chain < chain_count; chain++) begin
      logic observed;
      observed = scan_out[chain_out[chain]];
      if (shifted >= chain_length[chain]) begin
        compared[chain]++;
        if (observed !== history[chain][shifted - chain_length[chain]]) begin
          mismatches[chain]++;
          part_mismatches[bit_part[shifted - chain_length[chain]]]++;
          fail($sformatf("chain %0d, shift %0d: scan_out[%0d] %b, expected %b", chain, shifted,
                         chain_out[chain], observed, history[chain][shifted - chain_length[chain]]));
        end
      end
      history[chain].push_back(next_bit(chain));
      scan_in[chain_in[chain]] = history[chain][shifted];
    end
    bit_part.push_back(part);
    #(SHIFT_HALF_PERIOD / 2);
    clk_shift = 1'b1;
    #(SHIFT_HALF_PERIOD);
    clk_shift = 1'b0;
    shifted++;
  endtask

  // ------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------
  string chains_path;
  int    total_compared = 0;

  initial begin
    if (!$value$plusargs("chains=%s", chains_path)) begin
      $fatal(1, "CHECK FAIL scan_shift_tb: no +chains=FILE given");
    end
    read_chains(chains_path);
    for (int chain = 0; chain < CHAIN_PORTS; chain++) begin
      lfsr[chain] = 32'h1234_5677 + 32'h0101_0101 * chain;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // reset the controllers, then enter shift mode under reset
    #(1.0);
    dsp_rst_n = 1'b0;
    adc_rst_n = 1'b0;
    #(8 * 2 * DSP_HALF_PERIOD);
    test_mode = 1'b1;
    #(8 * 2 * DSP_HALF_PERIOD);
    scan_en = 1'b1;
    #(8 * 2 * DSP_HALF_PERIOD);
    dsp_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    #(40 * 2 * DSP_HALF_PERIOD);

    // Each part with toggling pins is flushed out before the next, so that
    // a mismatch tells which pins disturbed the chains.
    for (part = 0; part < PARTS; part++) begin
      repeat (part % 2 == 0 ? longest + MARGIN : longest) begin
        if (part % 2 == 0 && shifted % RESET_TOGGLE_CYCLES == RESET_TOGGLE_CYCLES - 1) begin
          fork
            begin
              #(SHIFT_HALF_PERIOD * 0.37 * (shifted % 5 + 1));
              if (part == 0) begin
                adc_rst_n = ~adc_rst_n;
              end else begin
                dsp_rst_n = ~dsp_rst_n;
                test_trigger = ~test_trigger;
              end
            end
          join_none
        end
        shift_cycle();
      end
      #(SHIFT_HALF_PERIOD);
      adc_rst_n = 1'b1;
      dsp_rst_n = 1'b1;
      test_trigger = 1'b0;
    end

    // ------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------
    for (int chain = 0; chain < chain_count; chain++) begin
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], length %0d, %0d bits compared, %0d mismatches",
               chain, chain_in[chain], chain_out[chain], chain_length[chain], compared[chain], mismatches[chain]);
      if (compared[chain] != shifted - chain_length[chain]) begin
        fail($sformatf("chain %0d: only %0d bits compared", chain, compared[chain]));
      end
      total_compared += compared[chain];
    end
    $display("%0d shift cycles, %0d bits compared in all chains", shifted, total_compared);
    for (int index = 0; index < PARTS; index++) begin
      $display("mismatches of bits shifted in during %s: %0d", PART_NAMES[index], part_mismatches[index]);
    end
    if (errors != 0) begin
      $fatal(1, "CHECK FAIL scan_shift_tb: %0d errors", errors);
    end
    $display("CHECK PASS scan_shift_tb");
    $finish;
  end

endmodule
