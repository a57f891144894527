// ------------------------------------------------------------------
// capture_lock.sv: pointer crossing, frame lock and arrival check
// ------------------------------------------------------------------
module capture_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  gray_pointer,
  input  logic        pointer_parity,
  input  logic        reset_level,
  input  logic        lock_enable,
  input  logic        edge_select,
  input  logic        seq_run,
  input  logic [8:0]  seq_frame_cycle,
  input  logic [23:0] seq_block,
  output logic        frame_sync,
  output logic        frame_start,
  output logic        frame_run,
  output logic [8:0]  first_address,
  output logic        adc_reset,
  output logic [3:0]  lock_samples,
  output logic        lock_edge,
  output logic        lock_event,
  output logic        slip,
  output logic        arrival_early,
  output logic        arrival_late
);

  // ------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------
  // The selected sample of a write in cycle n is compared in cycle n+3 and the lock is
  // taken at the end of that cycle. frame_sync in cycle n+782 puts frame cycle 0 of block 0
  // at n+784. The write of sample 128(k+2) is compared in frame k at cycle 243.
  localparam logic [9:0] START_COUNT = 10'd778;
  localparam logic [8:0] ARRIVAL_CYCLE = 9'd243;

  // ------------------------------------------------------------------
  // Crossing
  // ------------------------------------------------------------------
  logic [8:0] gray_synced;
  logic       parity_falling;
  logic       parity_synced;
  logic       level_synced;

  synchronizer #(
    .WIDTH (9)
  ) u_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (gray_pointer),
    .data_out (gray_synced)
  );

  // Falling-edge sample of the pointer's lowest bit. It is half a period older than the
  // rising-edge sample and arrives in the same cycle, for the lock edge selection.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_falling <= 1'b0;
    end else begin
      parity_falling <= pointer_parity;
    end
  end

  synchronizer #(
    .WIDTH (1)
  ) u_parity_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (parity_falling),
    .data_out (parity_synced)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_level_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (reset_level),
    .data_out (level_synced)
  );

  // ------------------------------------------------------------------
  // Decoded pointer and its previous value
  // ------------------------------------------------------------------
  logic [8:0] pointer_binary;
  logic [8:0] pointer_previous;
  logic       falling_bit;
  logic       falling_previous;
  logic       watching;
  logic [8:0] decoded;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      decoded[bit_index] = ^(gray_synced >> bit_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_binary <= '0;
      pointer_previous <= '0;
      falling_bit <= 1'b0;
      falling_previous <= 1'b0;
      adc_reset <= 1'b1;
      watching <= 1'b0;
    end else begin
      pointer_binary <= decoded;
      pointer_previous <= pointer_binary;
      falling_bit <= parity_synced;
      falling_previous <= falling_bit;
      adc_reset <= level_synced;
      watching <= ~adc_reset;
    end
  end

  // ------------------------------------------------------------------
  // Change detection
  // ------------------------------------------------------------------
  logic [8:0] pointer_step;
  logic       step_valid;
  logic       rising_change;
  logic       falling_change;
  logic       selected_change;
  logic       restart;

  assign pointer_step = pointer_binary - pointer_previous;
  assign step_valid = pointer_step == 9'd0 || pointer_step == 9'd1;
  assign rising_change = pointer_binary[0] ^ pointer_previous[0];
  assign falling_change = falling_bit ^ falling_previous;
  assign selected_change = edge_select ? falling_change : rising_change;

  // the pointer is ignored while the adc reset level is set
  assign restart = adc_reset | ~watching | ~lock_enable | ~step_valid;

  // ------------------------------------------------------------------
  // Lock
  // ------------------------------------------------------------------
  logic [9:0] start_count;
  logic       take_lock;

  assign take_lock = ~frame_run & selected_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_run <= 1'b0;
      start_count <= '0;
      frame_sync <= 1'b0;
      frame_start <= 1'b0;
      lock_event <= 1'b0;
    end else begin
      frame_start <= frame_sync;
      frame_sync <= 1'b0;
      lock_event <= 1'b0;
      if (restart) begin
        frame_run <= 1'b0;
        start_count <= '0;
      end else if (take_lock) begin
        frame_run <= 1'b1;
        start_count <= START_COUNT;
        lock_event <= 1'b1;
      end else if (start_count != 10'd0) begin
        start_count <= start_count - 10'd1;
        frame_sync <= start_count == 10'd1;
      end
    end
  end

  // sample 0 of block 0 is the write just detected
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_address <= '0;
      lock_samples <= '0;
      lock_edge <= 1'b0;
    end else if (!restart && take_lock) begin
      first_address <= pointer_binary - 9'd1;
      lock_samples <= {pointer_previous[0], falling_previous, pointer_binary[0], falling_bit};
      lock_edge <= edge_select;
    end
  end

  // ------------------------------------------------------------------
  // Arrival check, once per frame
  // ------------------------------------------------------------------
  logic [8:0] expected_pointer;
  logic [1:0] expected_block;
  logic       in_window;
  logic       window_last;
  logic       arrived;
  logic       arrived_early;
  logic       arrival;

  assign expected_block = seq_block[1:0] + 2'd2;
  assign in_window = seq_run
                   && seq_frame_cycle >= ARRIVAL_CYCLE - 9'd1
                   && seq_frame_cycle <= ARRIVAL_CYCLE + 9'd1;
  assign window_last = seq_frame_cycle == ARRIVAL_CYCLE + 9'd1;
  assign arrival = in_window && selected_change && pointer_binary == expected_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_pointer <= '0;
    end else if (seq_frame_cycle == 9'd0) begin
      expected_pointer <= first_address + {expected_block, 7'd0} + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      arrived_early <= 1'b0;
      slip <= 1'b0;
      arrival_early <= 1'b0;
      arrival_late <= 1'b0;
    end else begin
      slip <= 1'b0;
      arrival_early <= 1'b0;
      arrival_late <= 1'b0;
      if (!in_window) begin
        arrived <= 1'b0;
        arrived_early <= 1'b0;
      end else if (window_last) begin
        slip <= ~arrived & ~arrival;
        arrival_early <= arrived_early;
        arrival_late <= ~arrived & arrival;
      end else if (arrival) begin
        arrived <= 1'b1;
        arrived_early <= seq_frame_cycle != ARRIVAL_CYCLE;
      end
    end
  end

endmodule
