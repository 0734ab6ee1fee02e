// Decode, scoreboard and scalar registers

module core_decode
  import huasco_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Instruction from fetch
  input  logic [63:0] instruction,
  input  logic [7:0]  instruction_pc,
  input  logic        advance,
  input  logic        run,
  input  logic        fire,

  // Issue stage
  output logic        issue_valid,
  output logic [7:0]  issue_pc,
  output logic [3:0]  issue_funct,
  output logic [15:0] issue_immediate,
  output logic        issue_sync,
  output logic [5:0]  issue_last,
  output logic [6:0]  issue_count,
  output logic [3:0]  issue_fifo,
  output logic [4:0]  issue_shift,
  output logic [1:0]  issue_activation,
  output logic        issue_mvm,
  output logic        issue_vec,
  output logic        issue_alu,
  output logic        issue_alui,
  output logic        issue_load,
  output logic        issue_store,
  output logic        issue_copy,
  output logic        issue_send,
  output logic        issue_receive,
  output logic        issue_branch,
  output logic        issue_jump,
  output logic        issue_halt,
  output logic        issue_illegal,
  output logic        blocked,
  output logic [5:0]  issue_word,
  output logic        reads_clear,

  // Scalar registers
  output logic [15:0] operand_a,
  output logic [15:0] operand_b,
  input  logic        result_write,
  input  logic [15:0] result,

  // Units
  input  logic        memory_busy,
  input  logic        load_busy,
  input  logic [5:0]  load_base,
  input  logic [5:0]  load_last,
  input  logic        dma_busy,
  input  logic        copy_busy,
  input  logic        stream_busy,
  input  logic        vector_start,
  input  logic        vector_busy,
  input  logic        buffer_read_done,
  input  logic        mvm_busy,
  input  logic        move_done,
  input  logic        mvm_error,
  input  logic        array_rst_n,
  output logic        mvm_pending,
  output logic        move_allow,

  // Register-file words of the running operations
  output logic [5:0]  memory_base,
  output logic [5:0]  memory_last,
  output logic [5:0]  copy_base,
  output logic        vector_source_rf,
  output logic [5:0]  vector_source,
  output logic [5:0]  vector_scale,
  output logic [5:0]  vector_bias,
  output logic [5:0]  vector_dest,
  output logic        vector_running
);

  // Classify the opcode ahead of the issue stage
  logic [4:0]  opcode;
  logic [2:0]  rd;
  logic [49:0] issue_instruction;

  assign opcode = instruction[63:59];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (!run) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= 1'b1;
    end else if (fire) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_pc          <= instruction_pc;
      rd                <= instruction[58:56];
      issue_instruction <= instruction[49:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_mvm         <= 1'b0;
      issue_vec         <= 1'b0;
      issue_alu         <= 1'b0;
      issue_alui        <= 1'b0;
      issue_load        <= 1'b0;
      issue_store       <= 1'b0;
      issue_copy        <= 1'b0;
      issue_send        <= 1'b0;
      issue_receive     <= 1'b0;
      issue_branch      <= 1'b0;
      issue_jump        <= 1'b0;
      issue_halt        <= 1'b0;
      issue_illegal     <= 1'b0;
    end else if (advance) begin
      issue_mvm         <= opcode == OP_MVM;
      issue_vec         <= opcode == OP_VEC;
      issue_alu         <= opcode == OP_ALU;
      issue_alui        <= opcode == OP_ALUI;
      issue_load        <= opcode == OP_LOAD;
      issue_store       <= opcode == OP_STORE;
      issue_copy        <= opcode == OP_COPY;
      issue_send        <= opcode == OP_SEND;
      issue_receive     <= opcode == OP_RECEIVE;
      issue_branch      <= opcode == OP_BRANCH;
      issue_jump        <= opcode == OP_JUMP;
      issue_halt        <= opcode == OP_HALT;
      issue_illegal     <= opcode > OP_HALT;
    end
  end

  // Fields of the instruction at issue
  assign issue_funct      = issue_instruction[49:46];
  assign issue_immediate  = issue_instruction[15:0];
  assign issue_sync       = issue_instruction[39];
  assign issue_last       = issue_instruction[38:33];
  assign issue_count      = issue_instruction[32:26];
  assign issue_fifo       = issue_instruction[25:22];
  assign issue_shift      = issue_instruction[17:13];
  assign issue_activation = issue_instruction[19:18];

  logic [5:0] rf_word;
  logic       source_rf;
  logic [5:0] last_offset;
  logic [5:0] scale_word;
  logic [5:0] bias_word;

  assign rf_word     = issue_instruction[45:40];
  assign source_rf   = issue_instruction[39];
  assign last_offset = issue_instruction[38:33];
  assign scale_word  = issue_instruction[31:26];
  assign bias_word   = issue_instruction[25:20];

  // Scalar registers
  logic [15:0] scalar [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        scalar[index] <= '0;
      end
    end else if (result_write) begin
      scalar[rd] <= result;
    end
  end

  // Read the operands ahead of issue, bypassing the result being written
  logic [2:0] next_rs1;
  logic [2:0] next_rs2;

  assign next_rs1 = instruction[55:53];
  assign next_rs2 = instruction[52:50];

  always_ff @(posedge clk) begin
    if (advance) begin
      operand_a <= result_write && rd == next_rs1 ? result : scalar[next_rs1];
      operand_b <= result_write && rd == next_rs2 ? result : scalar[next_rs2];
    end
  end

  // Register-file words of running operations, as first word and last
  // offset; the units take their word addresses from here
  logic memory_load;

  assign vector_running = vector_start || vector_busy;

  // Take the ranges while the unit is idle, so that only the busy flags
  // wait for the issue decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_base      <= '0;
      memory_last      <= '0;
      memory_load      <= 1'b0;
      copy_base        <= '0;
      vector_source    <= '0;
      vector_source_rf <= 1'b0;
      vector_scale     <= '0;
      vector_bias      <= '0;
      vector_dest      <= '0;
    end else if (issue_valid) begin
      if ((issue_load || issue_store) && !memory_busy) begin
        memory_base <= rf_word;
        memory_last <= last_offset;
        memory_load <= issue_load;
      end
      if (issue_copy && !copy_busy) begin
        copy_base <= rf_word;
      end
      if (issue_vec && !vector_running) begin
        vector_source    <= last_offset;
        vector_source_rf <= source_rf;
        vector_scale     <= scale_word;
        vector_bias      <= bias_word;
        vector_dest      <= rf_word;
      end
    end
  end

  // Two circular word ranges overlap when either starts inside the other
  function automatic logic overlap(
    input logic [5:0] base_a,
    input logic [5:0] last_a,
    input logic [5:0] base_b,
    input logic [5:0] last_b
  );
    logic [5:0] b_from_a;
    logic [5:0] a_from_b;
    b_from_a = base_b - base_a;
    a_from_b = base_a - base_b;
    return b_from_a <= last_a || a_from_b <= last_b;
  endfunction

  // Words that the instruction at issue writes and reads
  logic       writes;
  logic [5:0] write_last;
  logic       reads_first;
  logic [5:0] read_base;
  logic [5:0] read_last;
  logic       reads_source;

  assign writes       = issue_load || issue_vec;
  assign write_last   = issue_load ? last_offset : 6'd7;
  assign reads_first  = issue_store || issue_copy || issue_vec;
  assign read_base    = issue_vec ? scale_word : rf_word;
  assign read_last    = issue_store ? last_offset : 6'd15;
  assign reads_source = issue_vec && source_rf;

  // Hold a write while a running operation still reads or writes those
  // words, and a read while one still writes them
  logic write_hazard;
  logic read_hazard;

  assign write_hazard = writes && (
      (memory_busy && overlap(rf_word, write_last, memory_base, memory_last))
    || (load_busy && overlap(rf_word, write_last, load_base, load_last))
    || (copy_busy && overlap(rf_word, write_last, copy_base, 6'd15))
    || (vector_running && vector_source_rf && overlap(rf_word, write_last, vector_source, 6'd7))
    || (vector_running && overlap(rf_word, write_last, vector_scale, 6'd15))
    || (vector_running && overlap(rf_word, write_last, vector_bias, 6'd15))
    || (vector_running && overlap(rf_word, write_last, vector_dest, 6'd7)));

  assign read_hazard =
       (reads_first && memory_busy && memory_load && overlap(read_base, read_last, memory_base, memory_last))
    || (reads_first && load_busy && overlap(read_base, read_last, load_base, load_last))
    || (reads_first && vector_running && overlap(read_base, read_last, vector_dest, 6'd7))
    || (issue_vec && memory_busy && memory_load && overlap(bias_word, 6'd15, memory_base, memory_last))
    || (issue_vec && load_busy && overlap(bias_word, 6'd15, load_base, load_last))
    || (reads_source && memory_busy && memory_load && overlap(last_offset, 6'd7, memory_base, memory_last))
    || (reads_source && load_busy && overlap(last_offset, 6'd7, load_base, load_last));

  // Hold an instruction until its unit is free. A load also waits until the
  // words of the last load are in the register file, because the engine
  // keeps one load range for the scoreboard.
  logic unit_hazard;

  assign unit_hazard =
       ((issue_load || issue_store || issue_send || issue_receive) && (memory_busy || dma_busy))
    || (issue_load && load_busy)
    || (issue_copy && (copy_busy || stream_busy))
    || (issue_mvm && (mvm_pending || mvm_busy || copy_busy || stream_busy))
    || (issue_vec && (vector_running || (!source_rf && mvm_pending && !move_done)));

  assign blocked = unit_hazard || write_hazard || read_hazard;

  // A store that only waits for its unit or for the memory order may read
  // its words early, because no running operation writes them any more and
  // nothing behind it issues before it
  assign issue_word  = rf_word;
  assign reads_clear = !read_hazard;

  // MVM in flight and readers of the result buffer; a vec from the result
  // buffer may issue in the cycle of the move, because the vector unit
  // sees its start one cycle later
  logic reader_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mvm_pending    <= 1'b0;
      reader_pending <= 1'b0;
    end else begin
      if (fire && issue_mvm) begin
        mvm_pending <= 1'b1;
      end else if (move_done || mvm_error || !array_rst_n) begin
        mvm_pending <= 1'b0;
      end
      if (fire && issue_vec && !source_rf) begin
        reader_pending <= 1'b1;
      end else if (buffer_read_done) begin
        reader_pending <= 1'b0;
      end
    end
  end

  assign move_allow = !reader_pending;

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  // Check the scoreboard
  a_move_expected: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    move_done -> mvm_pending && move_allow);
  a_read_done_expected: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    buffer_read_done -> reader_pending);
  a_one_mvm: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    fire && issue_mvm -> !mvm_pending);
  a_vector_busy_follows: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    $past(vector_start) -> vector_busy);
  a_reader_done_first: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    $past(vector_busy) && !vector_busy -> !reader_pending);

endmodule
