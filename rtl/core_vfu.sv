// Vector unit

module core_vfu #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Pass command
  input  logic             start,
  input  logic             source_rf,
  input  logic [5:0]       source_word,
  input  logic [5:0]       dest_word,
  input  logic [5:0]       scale_word,
  input  logic [5:0]       bias_word,
  input  logic [4:0]       shift,
  input  logic [1:0]       activation,
  output logic             busy,
  output logic             buffer_read_done,

  // Result buffer
  input  logic [63:0][17:0] result,

  // Register-file read port; data the cycle after the grant
  output logic             rf_read_valid,
  output logic [5:0]       rf_read_address,
  input  logic             rf_read_grant,
  input  logic [63:0]      rf_read_data,

  // Register-file write port
  output logic             rf_write_valid,
  output logic [5:0]       rf_write_address,
  output logic [63:0]      rf_write_data,
  input  logic             rf_write_grant
);

  localparam int ELEMENTS     = 64;
  localparam int GROUPS       = ELEMENTS / LANES;
  localparam int RESULT_STAGE = 8;

  // Operand buffers
  localparam int SOURCE = 0;
  localparam int SCALE  = 1;
  localparam int BIAS   = 2;

  // Pass settings
  logic       source_rf_held;
  logic [5:0] source_word_held;
  logic [5:0] dest_word_held;
  logic [5:0] scale_word_held;
  logic [5:0] bias_word_held;
  logic [4:0] shift_held;
  logic [1:0] activation_held;

  // Operand fetch
  logic [3:0] fetch_block;
  logic [1:0] fetch_kind;
  logic       fetch_done;
  logic       fetch_grant;
  logic       fetch_last;
  logic [3:0] fetch_block_next;
  logic       arrive_valid;
  logic [1:0] arrive_kind;
  logic [5:0] source_address;
  logic [5:0] scale_address;
  logic [5:0] bias_address;

  logic [2:0]       buffer_reserve;
  logic [2:0]       buffer_fill;
  logic [2:0]       buffer_release;
  logic [2:0]       buffer_room;
  logic [2:0]       buffer_ready;
  logic [2:0][63:0] buffer_head;

  // Issue
  logic [GROUPS-1:0]       issue_select;
  logic                    issue_done;
  logic [2:0]              issue_offset;
  logic                    issue_last;
  logic                    operands_ready;
  logic                    issue;
  logic [RESULT_STAGE:1]   stage_valid;
  logic                    freeze;
  logic                    lane_enable;

  logic [LANES-1:0][17:0] lane_input;
  logic [LANES-1:0][15:0] lane_scale;
  logic [LANES-1:0][15:0] lane_bias;
  logic [LANES-1:0][7:0]  lane_result;

  // Result words
  logic        word_clk;
  logic [63:0] word;
  logic        word_full;
  logic [2:0]  result_offset;
  logic        word_complete;
  logic [2:0]  words_written;
  logic        write_done;

  // Hold the command for the pass
  always_ff @(posedge clk) begin
    if (start) begin
      source_rf_held   <= source_rf;
      source_word_held <= source_word;
      dest_word_held   <= dest_word;
      scale_word_held  <= scale_word;
      bias_word_held   <= bias_word;
      shift_held       <= shift;
      activation_held  <= activation;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (write_done) begin
      busy <= 1'b0;
    end
  end

  // Fetch words in the order of use: source, scale and bias of each block of 4 elements
  assign fetch_grant      = rf_read_valid && rf_read_grant;
  assign fetch_last       = fetch_block == 4'd15;
  assign fetch_block_next = fetch_block + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_done  <= 1'b1;
      fetch_block <= '0;
      fetch_kind  <= 2'(SCALE);
    end else if (start) begin
      fetch_done  <= 1'b0;
      fetch_block <= '0;
      fetch_kind  <= source_rf ? 2'(SOURCE) : 2'(SCALE);
    end else if (fetch_grant) begin
      case (fetch_kind)
        2'(SOURCE): begin
          fetch_kind <= 2'(SCALE);
        end
        2'(SCALE): begin
          fetch_kind <= 2'(BIAS);
        end
        default: begin
          fetch_done  <= fetch_last;
          fetch_block <= fetch_block_next;
          fetch_kind  <= source_rf_held && !fetch_block_next[0] ? 2'(SOURCE) : 2'(SCALE);
        end
      endcase
    end
  end

  assign rf_read_valid = !fetch_done && buffer_room[fetch_kind];

  assign source_address = source_word_held + 6'(fetch_block >> 1);
  assign scale_address  = scale_word_held + 6'(fetch_block);
  assign bias_address   = bias_word_held + 6'(fetch_block);
  assign rf_read_address = fetch_kind == 2'(SOURCE) ? source_address :
                           fetch_kind == 2'(SCALE)  ? scale_address : bias_address;

  // Capture the read data in its buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    arrive_kind <= fetch_kind;
  end

  for (genvar kind = 0; kind < 3; kind++) begin : g_buffer
    assign buffer_reserve[kind] = fetch_grant && fetch_kind == 2'(kind);
    assign buffer_fill[kind]    = arrive_valid && arrive_kind == 2'(kind);

    core_vfu_buffer u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .reserve      (buffer_reserve[kind]),
      .fill         (buffer_fill[kind]),
      .data         (rf_read_data),
      .release_word (buffer_release[kind]),
      .room         (buffer_room[kind]),
      .ready        (buffer_ready[kind]),
      .head         (buffer_head[kind])
    );
  end

  // Issue a group of LANES elements once its words are in
  // Issues are at least two cycles apart, and none falls on the cycle in which the
  // group issued five cycles earlier loads its interpolation, so the multiplier takes
  // one operation a cycle and each clamp register is read before it is reloaded.
  assign issue_last     = issue_select[GROUPS-1];
  assign operands_ready = buffer_ready[SCALE] && buffer_ready[BIAS] &&
                          (buffer_ready[SOURCE] || !source_rf_held);
  assign issue = busy && !issue_done && operands_ready && !stage_valid[1] &&
                 !stage_valid[5] && !freeze;

  // Count groups one-hot, so each select bit drives only its own result entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_select <= GROUPS'(1);
      issue_offset <= '0;
      issue_done   <= 1'b1;
    end else if (start) begin
      issue_select <= GROUPS'(1);
      issue_offset <= '0;
      issue_done   <= 1'b0;
    end else if (issue) begin
      issue_select <= {issue_select[GROUPS-2:0], issue_select[GROUPS-1]};
      issue_offset <= issue_offset + 3'(LANES);
      issue_done   <= issue_last;
    end
  end

  // Free each word after the last element that uses it
  assign buffer_release[SCALE]  = issue && issue_offset[1:0] + 2'(LANES) == 2'd0;
  assign buffer_release[BIAS]   = buffer_release[SCALE];
  assign buffer_release[SOURCE] = issue && source_rf_held &&
                                  issue_offset + 3'(LANES) == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read_done <= 1'b0;
    end else begin
      buffer_read_done <= issue && issue_last && !source_rf_held;
    end
  end

  // Track the groups in flight
  // The whole lane pipeline waits while a finished result cannot enter the word
  // register, so no result is lost when the write port is held off.
  assign freeze = stage_valid[RESULT_STAGE] && word_full && !rf_write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (!freeze) begin
      stage_valid <= {stage_valid[RESULT_STAGE-1:1], issue};
    end
  end

  assign lane_enable = (issue || |stage_valid) && !freeze;

  // Pick the operands of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [17:0] buffer_entry;
    logic [1:0]  halfword;
    logic [2:0]  byte_index;
    logic [7:0]  source_byte;

    always_comb begin
      buffer_entry = '0;
      for (int group = 0; group < GROUPS; group++) begin
        buffer_entry = buffer_entry | ({18{issue_select[group]}} & result[group * LANES + lane]);
      end
    end

    assign halfword    = issue_offset[1:0] + 2'(lane);
    assign byte_index  = issue_offset + 3'(lane);
    assign source_byte = buffer_head[SOURCE][8*byte_index +: 8];

    assign lane_input[lane] = source_rf_held ? 18'(signed'(source_byte)) : buffer_entry;
    assign lane_scale[lane] = buffer_head[SCALE][16*halfword +: 16];
    assign lane_bias[lane]  = buffer_head[BIAS][16*halfword +: 16];

    core_vfu_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .enable            (lane_enable),
      .shift             (shift_held),
      .activation        (activation_held),
      .interpolate_issue (stage_valid[5]),
      .interpolate_tree  (stage_valid[6]),
      .clamp_load        (stage_valid[3]),
      .result_valid      (stage_valid[RESULT_STAGE]),
      .input_value       (lane_input[lane]),
      .scale             (lane_scale[lane]),
      .bias              (lane_bias[lane]),
      .result            (lane_result[lane])
    );
  end

  // Shift the results into the word register, lowest element first
  assign word_complete = stage_valid[RESULT_STAGE] && !freeze &&
                         result_offset == 3'(8 - LANES);

  huasco_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (stage_valid[RESULT_STAGE] && !freeze),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= {lane_result, word[63:8*LANES]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      result_offset <= '0;
    end else if (stage_valid[RESULT_STAGE] && !freeze) begin
      result_offset <= result_offset + 3'(LANES);
    end
  end

  // Write each word once all its bytes are in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_full <= 1'b0;
    end else if (word_complete) begin
      word_full <= 1'b1;
    end else if (rf_write_grant) begin
      word_full <= 1'b0;
    end
  end

  assign rf_write_valid   = word_full;
  assign rf_write_address = dest_word_held + 6'(words_written);
  assign rf_write_data    = word;
  assign write_done       = word_full && rf_write_grant && words_written == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      words_written <= '0;
    end else if (word_full && rf_write_grant) begin
      words_written <= words_written + 3'd1;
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

  // Check the handshakes
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    !(start && busy));

  start_with_empty_buffers: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    !(start && (|buffer_ready || |stage_valid || word_full)));

  write_only_when_busy: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    !(rf_write_valid && !busy));

  freeze_only_on_full_word: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    !(freeze && !word_full));

endmodule
