// Issue, scalar ALU and run control

module core_issue
  import huasco_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Run control
  input  logic        start,
  input  logic [7:0]  start_pc,
  input  logic        halt,
  output logic        running,
  output logic [3:0]  error_code,
  output logic [7:0]  pc,

  // Fetch control
  output logic        run,
  output logic        launch,
  output logic        redirect,
  output logic [7:0]  redirect_pc,
  output logic        advance,
  input  logic        instruction_valid,

  // Instruction at issue
  input  logic        issue_valid,
  input  logic [7:0]  issue_pc,
  input  logic [3:0]  funct,
  input  logic [15:0] immediate,
  input  logic        sync,
  input  logic [5:0]  last_offset,
  input  logic [6:0]  count,
  input  logic [3:0]  fifo,
  input  logic [4:0]  shift,
  input  logic [1:0]  activation,
  input  logic        issue_mvm,
  input  logic        issue_vec,
  input  logic        issue_alu,
  input  logic        issue_alui,
  input  logic        issue_load,
  input  logic        issue_store,
  input  logic        issue_copy,
  input  logic        issue_send,
  input  logic        issue_receive,
  input  logic        issue_branch,
  input  logic        issue_jump,
  input  logic        issue_halt,
  input  logic        issue_illegal,
  input  logic        blocked,
  output logic        fire,

  // Scalar registers
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic        result_write,
  output logic [15:0] result,

  // Errors
  input  logic        mvm_error,
  input  logic [3:0]  mvm_error_code,
  input  logic        mvm_pending,
  input  logic        vector_running,
  input  logic        array_rst_n,

  // Load, store and copy
  output logic        memory_start,
  output logic [9:0]  memory_address,
  output logic        copy_start,

  // MVM and vector pass
  output logic        stream_start,
  output logic        vector_start,
  output logic [4:0]  vector_shift,
  output logic [1:0]  vector_activation,

  // Network DMA
  output logic        dma_busy,
  output logic        send_valid,
  input  logic        send_ready,
  output logic [9:0]  send_address,
  output logic [6:0]  send_length,
  output logic        send_sync,
  output logic [6:0]  send_tile,
  output logic [3:0]  send_fifo,
  input  logic        send_busy,
  output logic        receive_valid,
  input  logic        receive_ready,
  output logic [9:0]  receive_address,
  output logic        receive_sync,
  output logic [6:0]  receive_count,
  output logic [3:0]  receive_fifo,
  input  logic        receive_busy
);

  // Scalar ALU
  logic [15:0] operand_second;
  logic [3:0]  shift_amount;

  assign operand_second = issue_alui ? immediate : operand_b;
  assign shift_amount   = operand_second[3:0];

  always_comb begin
    case (funct)
      ALU_ADD: result = operand_a + operand_second;
      ALU_SUB: result = operand_a - operand_second;
      ALU_AND: result = operand_a & operand_second;
      ALU_OR:  result = operand_a | operand_second;
      ALU_XOR: result = operand_a ^ operand_second;
      ALU_SHL: result = operand_a << shift_amount;
      ALU_SHR: result = operand_a >> shift_amount;
      ALU_SRA: result = 16'($signed(operand_a) >>> shift_amount);
      ALU_SLT: result = {15'd0, $signed(operand_a) < $signed(operand_second)};
      ALU_MOV: result = operand_second;
      default: result = '0;
    endcase
  end

  // Branch compare
  logic taken;

  always_comb begin
    case (funct)
      BR_EQ:   taken = operand_a == operand_b;
      BR_NE:   taken = operand_a != operand_b;
      BR_LT:   taken = $signed(operand_a) < $signed(operand_b);
      BR_GE:   taken = $signed(operand_a) >= $signed(operand_b);
      default: taken = 1'b0;
    endcase
  end

  // Stop on a halt, an error or an array reset; the instruction at issue
  // does not issue in that cycle
  logic array_error;
  logic illegal;
  logic allowed;
  logic stop;

  assign array_error = !array_rst_n;
  assign illegal     = running && issue_valid && issue_illegal;
  assign allowed     = running && issue_valid && !halt && !mvm_error && array_rst_n;
  assign fire        = allowed && !issue_illegal && !blocked;
  assign stop        = running && (halt || mvm_error || !array_rst_n || illegal || (allowed && issue_halt));
  assign launch      = start && !running;
  assign run         = launch || (running && !stop);

  // Redirect fetch on a jump or a taken branch; neither is ever blocked, so
  // the redirect does not wait for the hazard checks
  assign redirect    = allowed && (issue_jump || (issue_branch && taken));
  assign redirect_pc = immediate[7:0];
  assign advance     = instruction_valid && running && !stop && !redirect && (!issue_valid || fire);

  // Run state, error code and the address of the next instruction to issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      error_code <= ERR_NONE;
      pc         <= '0;
    end else begin
      running <= run;
      if (array_error && (error_code == ERR_NONE || launch)) begin
        error_code <= ERR_ARRAY_RESET;
      end else if (mvm_error && (error_code == ERR_NONE || launch)) begin
        error_code <= mvm_error_code;
      end else if (illegal && error_code == ERR_NONE) begin
        error_code <= ERR_ILLEGAL;
      end else if (launch) begin
        error_code <= ERR_NONE;
      end
      if (launch) begin
        pc <= start_pc;
      end else if (fire) begin
        pc <= redirect ? redirect_pc : issue_pc + 8'd1;
      end
    end
  end

  assign result_write = allowed && (issue_alu || issue_alui);

  // Hand the instruction to its unit
  assign memory_start   = fire && (issue_load || issue_store);
  assign memory_address = operand_a[9:0] + immediate[9:0];
  assign copy_start     = fire && issue_copy;
  assign stream_start   = fire && issue_mvm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_start <= 1'b0;
    end else begin
      vector_start <= fire && issue_vec;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_shift      <= '0;
      vector_activation <= '0;
    end else if (issue_valid && issue_vec && !vector_running) begin
      vector_shift      <= shift;
      vector_activation <= activation;
    end
  end

  // Send and receive commands wait for the engine, which is busy from the
  // cycle after it takes a command until the transfer is complete. The
  // fields follow the instruction at issue until the command is valid.
  logic send_wait;
  logic receive_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid   <= 1'b0;
      send_wait    <= 1'b0;
      send_address <= '0;
      send_length  <= '0;
      send_sync    <= 1'b0;
      send_tile    <= '0;
      send_fifo    <= '0;
    end else begin
      if (issue_valid && issue_send && !send_valid) begin
        send_address <= memory_address;
        send_length  <= 7'(last_offset) + 7'd1;
        send_sync    <= sync;
        send_tile    <= count;
        send_fifo    <= fifo;
      end
      if (fire && issue_send) begin
        send_valid <= 1'b1;
      end else if (send_ready) begin
        send_valid <= 1'b0;
      end
      if (send_valid && send_ready) begin
        send_wait <= 1'b1;
      end else if (!send_busy) begin
        send_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_valid   <= 1'b0;
      receive_wait    <= 1'b0;
      receive_address <= '0;
      receive_sync    <= 1'b0;
      receive_count   <= '0;
      receive_fifo    <= '0;
    end else begin
      if (issue_valid && issue_receive && !receive_valid) begin
        receive_address <= memory_address;
        receive_sync    <= sync;
        receive_count   <= count;
        receive_fifo    <= fifo;
      end
      if (fire && issue_receive) begin
        receive_valid <= 1'b1;
      end else if (receive_ready) begin
        receive_valid <= 1'b0;
      end
      if (receive_valid && receive_ready) begin
        receive_wait <= 1'b1;
      end else if (!receive_busy) begin
        receive_wait <= 1'b0;
      end
    end
  end

  // Let the next memory instruction go in the cycle in which the engine
  // drops busy
  assign dma_busy = send_valid || (send_wait && send_busy) || receive_valid || (receive_wait && receive_busy);

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  // Check run control
  a_pc_at_issue: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    running && issue_valid -> issue_pc == pc);
  a_send_busy_follows: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    $past(send_valid && send_ready) -> send_busy);
  a_receive_busy_follows: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    $past(receive_valid && receive_ready) -> receive_busy);

endmodule
