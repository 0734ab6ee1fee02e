// Shift-and-add accumulators and result buffer

module core_xbar_out (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             array_rst_n,
  input  logic             test_mode,

  // Beats from the ADC FIFO
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic [127:0]     beat_code,
  output logic             beat_pop,

  // MVM control
  input  logic             mvm_start,
  input  logic             stream_done,
  output logic             mvm_busy,
  input  logic             move_allow,
  output logic             move_done,
  output logic             mvm_error,
  output logic [3:0]       mvm_error_code,
  output logic [7:0]       stray_beats,

  // Result buffer
  output logic [63:0][17:0] result
);

  import huasco_pkg::*;

  localparam int BEATS   = 32;
  localparam int BLOCKS  = 4;
  localparam int COLUMNS = 16;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    RUNNING,
    COMPLETE
  } state_t;

  state_t       state;
  logic [4:0]   beat_count;
  logic         timer_running;
  logic [7:0]   timer;

  logic         waiting;
  logic         expired;
  logic         take;
  logic         completing;
  logic         first_error;
  logic         timeout_error;
  logic         accepted;
  logic         stray;
  logic         move;
  logic [4:0]   beat_index;

  // Beat being added
  logic         add_valid;
  logic [2:0]   add_plane;
  logic [1:0]   add_block;
  logic [127:0] add_code;
  logic         add_clk;

  // Accumulators: a running sum and the low bits already final
  logic [COLUMNS-1:0][10:0] addend;
  logic [COLUMNS-1:0][10:0] operand;
  logic [COLUMNS-1:0][10:0] sum;
  logic [COLUMNS-1:0][BLOCKS-1:0][10:0] running;

  // Take every beat, except while the array is in reset
  assign beat_pop = beat_valid && array_rst_n;

  // Frame the beats of the waiting MVM
  assign waiting     = state == ARMED || state == RUNNING;
  assign expired     = timer_running && timer == 8'(ADC_TIMEOUT);
  assign take        = beat_pop && (state == ARMED ? beat_first : state == RUNNING && !beat_first);
  assign completing  = take && state == RUNNING && beat_count == 5'(BEATS - 1);
  assign first_error = beat_pop && state == RUNNING && beat_first;
  assign timeout_error = waiting && expired && !completing && !first_error;
  assign accepted    = take && !timeout_error;
  assign stray       = beat_pop && !accepted && !first_error;
  assign beat_index  = state == ARMED ? 5'd0 : beat_count;

  // Move once the last add has landed
  assign move = state == COMPLETE && !add_valid && move_allow;

  // Track the MVM
  always_ff @(posedge clk) begin
    if (!rst_n || !array_rst_n) begin
      state      <= IDLE;
      beat_count <= '0;
    end else if (mvm_start) begin
      state      <= ARMED;
      beat_count <= '0;
    end else if (first_error || timeout_error) begin
      state <= IDLE;
    end else if (accepted) begin
      beat_count <= beat_count + 5'd1;
      if (completing) begin
        state <= COMPLETE;
      end else begin
        state <= RUNNING;
      end
    end else if (move) begin
      state <= IDLE;
    end
  end

  // Count core cycles from the last DAC beat
  always_ff @(posedge clk) begin
    if (!rst_n || !array_rst_n || mvm_start) begin
      timer_running <= 1'b0;
      timer         <= '0;
    end else if (stream_done && waiting) begin
      timer_running <= 1'b1;
      timer         <= 8'd1;
    end else if (timer_running && !expired) begin
      timer <= timer + 8'd1;
    end
  end

  // Report the end of the MVM
  always_ff @(posedge clk) begin
    if (!rst_n || !array_rst_n) begin
      move_done <= 1'b0;
      mvm_error <= 1'b0;
    end else begin
      move_done <= move;
      mvm_error <= first_error || timeout_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mvm_error_code <= ERR_NONE;
    end else if (first_error) begin
      mvm_error_code <= ERR_ADC_FIRST;
    end else if (timeout_error) begin
      mvm_error_code <= ERR_ADC_TIMEOUT;
    end
  end

  assign mvm_busy = state != IDLE;

  // Count dropped beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_beats <= '0;
    end else if (stray && stray_beats != 8'hff) begin
      stray_beats <= stray_beats + 8'd1;
    end
  end

  // Register the accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n || !array_rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    add_plane <= beat_index[4:2];
    add_block <= beat_index[1:0];
  end

  huasco_clock_gate u_add_gate (
    .clk       (clk),
    .enable    (accepted),
    .test_mode (test_mode),
    .gated_clk (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_code <= beat_code;
  end

  // Add each code to half the running sum, and subtract plane 7
  // Planes arrive least significant first, so each beat halves the running sum of its
  // column and shifts the bit that has become final into the low part. This needs no
  // shifter and only an 11-bit adder, and after plane 7 the two parts form the 18-bit
  // sum. Plane 0 starts from zero, so arming an MVM needs no clear.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [7:0]  code;
    logic [10:0] previous;

    assign code     = add_code[8*column +: 8];
    assign previous = running[column][add_block];
    assign addend[column]  = add_plane == 3'd7 ? -11'(code) : 11'(code);
    assign operand[column] = add_plane == 3'd0 ? 11'd0 : previous >> 1;
    assign sum[column]     = operand[column] + addend[column];
  end

  // Accumulate into one block of 16 columns a beat
  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic accumulator_clk;
    logic result_clk;

    huasco_clock_gate u_accumulator_gate (
      .clk       (clk),
      .enable    (add_valid && add_block == 2'(block)),
      .test_mode (test_mode),
      .gated_clk (accumulator_clk)
    );

    huasco_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (move),
      .test_mode (test_mode),
      .gated_clk (result_clk)
    );

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic [10:0] high;
      logic [6:0]  low;
      logic [17:0] copy;

      always_ff @(posedge accumulator_clk) begin
        high <= sum[column];
        low  <= {high[0], low[6:1]};
      end

      assign running[column][block] = high;

      // Copy the column into the result buffer
      always_ff @(posedge result_clk) begin
        copy <= {high, low};
      end

      assign result[COLUMNS*block + column] = copy;
    end
  end

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  // Check the command sequence
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !array_rst_n || test_mode || checks_off)
    !(mvm_start && mvm_busy));

  add_within_mvm: assert property (@(posedge clk) disable iff (!rst_n || !array_rst_n || test_mode || checks_off)
    !(add_valid && state == IDLE));

endmodule
