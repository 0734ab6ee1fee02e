// Core

module huasco_core #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             array_rst_n,
  input  logic             adc_clk,
  input  logic             adc_rst_n,
  input  logic             test_mode,

  // Array interface
  output logic             dac_valid,
  output logic             dac_first,
  output logic [63:0]      dac_data,
  input  logic             adc_valid,
  input  logic             adc_first,
  input  logic [127:0]     adc_code,

  // Instruction load and run control
  input  logic             imem_write,
  input  logic [7:0]       imem_address,
  input  logic [63:0]      imem_data,
  input  logic             start,
  input  logic [7:0]       start_pc,
  input  logic             halt,

  // Status
  output logic             running,
  output logic [3:0]       error_code,
  output logic [7:0]       pc,
  output logic [7:0]       stray_beats,

  // Shared-memory requests, one port per bank
  output logic [1:0]       smem_req_valid,
  input  logic [1:0]       smem_req_ready,
  output logic [1:0]       smem_req_write,
  output logic [1:0]       smem_req_sync,
  output logic [1:0][8:0]  smem_req_index,
  output logic [1:0][63:0] smem_req_wdata,
  output logic [1:0][6:0]  smem_req_count,
  output logic [1:0][5:0]  smem_req_tag,
  input  logic [1:0]       smem_rsp_valid,
  input  logic [1:0]       smem_rsp_ok,
  input  logic [1:0][5:0]  smem_rsp_tag,
  input  logic [1:0][63:0] smem_rsp_rdata,

  // Send and receive commands to the network DMA
  output logic             send_valid,
  input  logic             send_ready,
  output logic [9:0]       send_address,
  output logic [6:0]       send_length,
  output logic             send_sync,
  output logic [6:0]       send_tile,
  output logic [3:0]       send_fifo,
  input  logic             send_busy,
  output logic             receive_valid,
  input  logic             receive_ready,
  output logic [9:0]       receive_address,
  output logic             receive_sync,
  output logic [6:0]       receive_count,
  output logic [3:0]       receive_fifo,
  input  logic             receive_busy
);

  // Fetch
  logic        run;
  logic        launch;
  logic        redirect;
  logic [7:0]  redirect_pc;
  logic        advance;
  logic        instruction_valid;
  logic [7:0]  instruction_pc;
  logic [63:0] instruction;

  core_fetch u_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .imem_write        (imem_write),
    .imem_address      (imem_address),
    .imem_data         (imem_data),
    .run               (run),
    .launch            (launch),
    .launch_pc         (start_pc),
    .redirect          (redirect),
    .redirect_pc       (redirect_pc),
    .advance           (advance),
    .instruction_valid (instruction_valid),
    .instruction_pc    (instruction_pc),
    .instruction       (instruction)
  );

  // Decode and scoreboard
  logic        issue_valid;
  logic [7:0]  issue_pc;
  logic [3:0]  issue_funct;
  logic [15:0] issue_immediate;
  logic        issue_sync;
  logic [5:0]  issue_last;
  logic [6:0]  issue_count;
  logic [3:0]  issue_fifo;
  logic [4:0]  issue_shift;
  logic [1:0]  issue_activation;
  logic        issue_mvm;
  logic        issue_vec;
  logic        issue_alu;
  logic        issue_alui;
  logic        issue_load;
  logic        issue_store;
  logic        issue_copy;
  logic        issue_send;
  logic        issue_receive;
  logic        issue_branch;
  logic        issue_jump;
  logic        issue_halt;
  logic        issue_illegal;
  logic        blocked;
  logic [5:0]  issue_word;
  logic        reads_clear;
  logic        fire;
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic        result_write;
  logic [15:0] result;
  logic        memory_busy;
  logic        load_busy;
  logic [5:0]  load_base;
  logic [5:0]  load_last;
  logic        dma_busy;
  logic        copy_busy;
  logic        stream_busy;
  logic        vector_start;
  logic        vector_busy;
  logic        buffer_read_done;
  logic        mvm_busy;
  logic        move_done;
  logic        move_allow;
  logic        mvm_error;
  logic [3:0]  mvm_error_code;
  logic        mvm_pending;
  logic [5:0]  memory_base;
  logic [5:0]  memory_last;
  logic [5:0]  copy_base;
  logic        vector_source_rf;
  logic [5:0]  vector_source;
  logic [5:0]  vector_scale;
  logic [5:0]  vector_bias;
  logic [5:0]  vector_dest;
  logic        vector_running;

  core_decode u_decode (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .instruction       (instruction),
    .instruction_pc    (instruction_pc),
    .advance           (advance),
    .run               (run),
    .fire              (fire),
    .issue_valid       (issue_valid),
    .issue_pc          (issue_pc),
    .issue_funct       (issue_funct),
    .issue_immediate   (issue_immediate),
    .issue_sync        (issue_sync),
    .issue_last        (issue_last),
    .issue_count       (issue_count),
    .issue_fifo        (issue_fifo),
    .issue_shift       (issue_shift),
    .issue_activation  (issue_activation),
    .issue_mvm         (issue_mvm),
    .issue_vec         (issue_vec),
    .issue_alu         (issue_alu),
    .issue_alui        (issue_alui),
    .issue_load        (issue_load),
    .issue_store       (issue_store),
    .issue_copy        (issue_copy),
    .issue_send        (issue_send),
    .issue_receive     (issue_receive),
    .issue_branch      (issue_branch),
    .issue_jump        (issue_jump),
    .issue_halt        (issue_halt),
    .issue_illegal     (issue_illegal),
    .blocked           (blocked),
    .issue_word        (issue_word),
    .reads_clear       (reads_clear),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .result_write      (result_write),
    .result            (result),
    .memory_busy       (memory_busy),
    .load_busy         (load_busy),
    .load_base         (load_base),
    .load_last         (load_last),
    .dma_busy          (dma_busy),
    .copy_busy         (copy_busy),
    .stream_busy       (stream_busy),
    .vector_start      (vector_start),
    .vector_busy       (vector_busy),
    .buffer_read_done  (buffer_read_done),
    .mvm_busy          (mvm_busy),
    .move_done         (move_done),
    .mvm_error         (mvm_error),
    .array_rst_n       (array_rst_n),
    .mvm_pending       (mvm_pending),
    .move_allow        (move_allow),
    .memory_base       (memory_base),
    .memory_last       (memory_last),
    .copy_base         (copy_base),
    .vector_source_rf  (vector_source_rf),
    .vector_source     (vector_source),
    .vector_scale      (vector_scale),
    .vector_bias       (vector_bias),
    .vector_dest       (vector_dest),
    .vector_running    (vector_running)
  );

  // Issue
  logic        memory_start;
  logic [9:0]  memory_address;
  logic        copy_start;
  logic        stream_start;
  logic [4:0]  vector_shift;
  logic [1:0]  vector_activation;

  core_issue u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .start             (start),
    .start_pc          (start_pc),
    .halt              (halt),
    .running           (running),
    .error_code        (error_code),
    .pc                (pc),
    .run               (run),
    .launch            (launch),
    .redirect          (redirect),
    .redirect_pc       (redirect_pc),
    .advance           (advance),
    .instruction_valid (instruction_valid),
    .issue_valid       (issue_valid),
    .issue_pc          (issue_pc),
    .funct             (issue_funct),
    .immediate         (issue_immediate),
    .sync              (issue_sync),
    .last_offset       (issue_last),
    .count             (issue_count),
    .fifo              (issue_fifo),
    .shift             (issue_shift),
    .activation        (issue_activation),
    .issue_mvm         (issue_mvm),
    .issue_vec         (issue_vec),
    .issue_alu         (issue_alu),
    .issue_alui        (issue_alui),
    .issue_load        (issue_load),
    .issue_store       (issue_store),
    .issue_copy        (issue_copy),
    .issue_send        (issue_send),
    .issue_receive     (issue_receive),
    .issue_branch      (issue_branch),
    .issue_jump        (issue_jump),
    .issue_halt        (issue_halt),
    .issue_illegal     (issue_illegal),
    .blocked           (blocked),
    .fire              (fire),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .result_write      (result_write),
    .result            (result),
    .mvm_error         (mvm_error),
    .mvm_error_code    (mvm_error_code),
    .mvm_pending       (mvm_pending),
    .vector_running    (vector_running),
    .array_rst_n       (array_rst_n),
    .memory_start      (memory_start),
    .memory_address    (memory_address),
    .copy_start        (copy_start),
    .stream_start      (stream_start),
    .vector_start      (vector_start),
    .vector_shift      (vector_shift),
    .vector_activation (vector_activation),
    .dma_busy          (dma_busy),
    .send_valid        (send_valid),
    .send_ready        (send_ready),
    .send_address      (send_address),
    .send_length       (send_length),
    .send_sync         (send_sync),
    .send_tile         (send_tile),
    .send_fifo         (send_fifo),
    .send_busy         (send_busy),
    .receive_valid     (receive_valid),
    .receive_ready     (receive_ready),
    .receive_address   (receive_address),
    .receive_sync      (receive_sync),
    .receive_count     (receive_count),
    .receive_fifo      (receive_fifo),
    .receive_busy      (receive_busy)
  );

  // Load, store and copy engine with the register file
  logic        input_write;
  logic [3:0]  input_word;
  logic [63:0] input_data;
  logic        vector_read_valid;
  logic [5:0]  vector_read_address;
  logic        vector_read_grant;
  logic [63:0] vector_read_data;
  logic        vector_write_valid;
  logic [5:0]  vector_write_address;
  logic [63:0] vector_write_data;
  logic        vector_write_grant;

  core_mu u_mu (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .prepare              (issue_valid && (issue_load || issue_store)),
    .start                (memory_start),
    .store                (issue_store),
    .address              (memory_address),
    .sync                 (issue_sync),
    .count                (issue_count),
    .last_offset          (issue_last),
    .word                 (issue_word),
    .reads_clear          (reads_clear),
    .base_word            (memory_base),
    .final_offset         (memory_last),
    .busy                 (memory_busy),
    .load_busy            (load_busy),
    .load_base            (load_base),
    .load_last            (load_last),
    .copy_start           (copy_start),
    .copy_base            (copy_base),
    .copy_busy            (copy_busy),
    .input_write          (input_write),
    .input_word           (input_word),
    .input_data           (input_data),
    .vector_read_valid    (vector_read_valid),
    .vector_read_address  (vector_read_address),
    .vector_read_grant    (vector_read_grant),
    .vector_read_data     (vector_read_data),
    .vector_write_valid   (vector_write_valid),
    .vector_write_address (vector_write_address),
    .vector_write_data    (vector_write_data),
    .vector_write_grant   (vector_write_grant),
    .smem_req_valid       (smem_req_valid),
    .smem_req_ready       (smem_req_ready),
    .smem_req_write       (smem_req_write),
    .smem_req_sync        (smem_req_sync),
    .smem_req_index       (smem_req_index),
    .smem_req_wdata       (smem_req_wdata),
    .smem_req_count       (smem_req_count),
    .smem_req_tag         (smem_req_tag),
    .smem_rsp_valid       (smem_rsp_valid),
    .smem_rsp_ok          (smem_rsp_ok),
    .smem_rsp_tag         (smem_rsp_tag),
    .smem_rsp_rdata       (smem_rsp_rdata)
  );

  // Input register and DAC streamer
  logic mvm_start;
  logic stream_done;

  core_xbar_in u_xbar_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .array_rst_n  (array_rst_n),
    .test_mode    (test_mode),
    .input_write  (input_write),
    .input_word   (input_word),
    .input_data   (input_data),
    .stream_start (stream_start),
    .stream_busy  (stream_busy),
    .mvm_start    (mvm_start),
    .stream_done  (stream_done),
    .dac_valid    (dac_valid),
    .dac_first    (dac_first),
    .dac_data     (dac_data)
  );

  // ADC capture, cleared while either reset of the core side is asserted
  logic         beat_valid;
  logic         beat_first;
  logic [127:0] beat_code;
  logic         beat_pop;

  core_adc_rx u_adc_rx (
    .adc_clk    (adc_clk),
    .adc_rst_n  (adc_rst_n),
    .adc_valid  (adc_valid),
    .adc_first  (adc_first),
    .adc_code   (adc_code),
    .clk        (clk),
    .rst_n      (rst_n && array_rst_n),
    .test_mode  (test_mode),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_code  (beat_code),
    .beat_pop   (beat_pop)
  );

  // Accumulators and result buffer
  logic [63:0][17:0] mvm_result;

  core_xbar_out u_xbar_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .array_rst_n    (array_rst_n),
    .test_mode      (test_mode),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_code      (beat_code),
    .beat_pop       (beat_pop),
    .mvm_start      (mvm_start),
    .stream_done    (stream_done),
    .mvm_busy       (mvm_busy),
    .move_allow     (move_allow),
    .move_done      (move_done),
    .mvm_error      (mvm_error),
    .mvm_error_code (mvm_error_code),
    .stray_beats    (stray_beats),
    .result         (mvm_result)
  );

  // Vector unit
  core_vfu #(
    .LANES (LANES)
  ) u_vfu (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .start            (vector_start),
    .source_rf        (vector_source_rf),
    .source_word      (vector_source),
    .dest_word        (vector_dest),
    .scale_word       (vector_scale),
    .bias_word        (vector_bias),
    .shift            (vector_shift),
    .activation       (vector_activation),
    .busy             (vector_busy),
    .buffer_read_done (buffer_read_done),
    .result           (mvm_result),
    .rf_read_valid    (vector_read_valid),
    .rf_read_address  (vector_read_address),
    .rf_read_grant    (vector_read_grant),
    .rf_read_data     (vector_read_data),
    .rf_write_valid   (vector_write_valid),
    .rf_write_address (vector_write_address),
    .rf_write_data    (vector_write_data),
    .rf_write_grant   (vector_write_grant)
  );

  // Check the units against the scoreboard
  function automatic logic inside_range(
    input logic [5:0] word,
    input logic [5:0] base,
    input logic [5:0] last
  );
    logic [5:0] offset;
    offset = word - base;
    return offset <= last;
  endfunction

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  a_error_pulse: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    mvm_error -> mvm_pending);
  a_mvm_idle_at_start: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    mvm_start -> !mvm_busy);
  a_vector_write_owned: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    vector_write_valid -> inside_range(vector_write_address, vector_dest, 6'd7));
  a_load_write_outside_copy: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    u_mu.load_write_grant && copy_busy
      -> !inside_range(u_mu.rf_write_address, copy_base, 6'd15));
  a_load_write_outside_vector: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    u_mu.load_write_grant && vector_running
      -> !inside_range(u_mu.rf_write_address, vector_scale, 6'd15)
       && !inside_range(u_mu.rf_write_address, vector_bias, 6'd15)
       && !inside_range(u_mu.rf_write_address, vector_dest, 6'd7)
       && !(vector_source_rf && inside_range(u_mu.rf_write_address, vector_source, 6'd7)));
  a_vector_write_outside_memory: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    vector_write_valid && memory_busy
      -> !inside_range(vector_write_address, memory_base, memory_last));
  a_vector_write_outside_load: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    vector_write_valid && load_busy
      -> !inside_range(vector_write_address, load_base, load_last));
  a_load_write_inside_load: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    u_mu.load_write_grant -> load_busy && inside_range(u_mu.rf_write_address, load_base, load_last));

endmodule
